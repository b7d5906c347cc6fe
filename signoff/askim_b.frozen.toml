# ----------------------------------------------------------------------------
# askim_b.frozen.toml  Cells and nets the ECO may change
# ----------------------------------------------------------------------------

# Written by scripts/frozen_config.py from the netlist patch
# (build/askim_b/eco_netlist/edits.json). make frozen_b rewrites it, and make
# frozen_b_check fails while it differs from the patch.

[frozen]
reason = """the old cones of the reject change are swept from the routed database \
and rebuilt from the new synthesis; the added flops are the reject registers, \
new sinks of the clk_buffer tree"""
except = [
  # added flops (136)
  "u_core.u_reject_regs.*",
  # swept cells (1557)
  "_33293_",
  "_33367_",
  "_33846_",
  "_33847_",
  "_37544_",
  "_37545_",
  "_38381_",
  "_38860_",
  "_39863_",
  "_41472_",
  "_41474_",
  "_41481_",
  "_41483_",
  "_41530_",
  "_41532_",
  "_55803_",
  "_56221_",
  "_56222_",
  "_56223_",
  "_56224_",
  "_56225_",
  "_56227_",
  "_56228_",
  "_56229_",
  "_56259_",
  "_56261_",
  "_56262_",
  "_56266_",
  "_56267_",
  "_56268_",
  "_56271_",
  "_56272_",
  "_56273_",
  "_56274_",
  "_56275_",
  "_56278_",
  "_56279_",
  "_56280_",
  "_56281_",
  "_56282_",
  "_56283_",
  "_56284_",
  "_56285_",
  "_56286_",
  "_56287_",
  "_56288_",
  "_56289_",
  "_56290_",
  "_56291_",
  "_56292_",
  "_56293_",
  "_56294_",
  "_56295_",
  "_56296_",
  "_56297_",
  "_56298_",
  "_56299_",
  "_56300_",
  "_56301_",
  "_56302_",
  "_56303_",
  "_56304_",
  "_56305_",
  "_56306_",
  "_56307_",
  "_56308_",
  "_56309_",
  "_56310_",
  "_56311_",
  "_56312_",
  "_56313_",
  "_56314_",
  "_56315_",
  "_56316_",
  "_56317_",
  "_56318_",
  "_56319_",
  "_56320_",
  "_56321_",
  "_56322_",
  "_56323_",
  "_56324_",
  "_56327_",
  "_56329_",
  "_56330_",
  "_56331_",
  "_56332_",
  "_56333_",
  "_56334_",
  "_56335_",
  "_56336_",
  "_56337_",
  "_56338_",
  "_56339_",
  "_56340_",
  "_56341_",
  "_56342_",
  "_56343_",
  "_56344_",
  "_56345_",
  "_56346_",
  "_56347_",
  "_56348_",
  "_56349_",
  "_56350_",
  "_56351_",
  "_56353_",
  "_56354_",
  "_56355_",
  "_56356_",
  "_56357_",
  "_56358_",
  "_56359_",
  "_56360_",
  "_56361_",
  "_56362_",
  "_56364_",
  "_56365_",
  "_56366_",
  "_56367_",
  "_56368_",
  "_56369_",
  "_56383_",
  "_56384_",
  "_56385_",
  "_56387_",
  "_56396_",
  "_56397_",
  "_56398_",
  "_56399_",
  "_56400_",
  "_56412_",
  "_56417_",
  "_56418_",
  "_56426_",
  "_56430_",
  "_56434_",
  "_56435_",
  "_56442_",
  "_56443_",
  "_56449_",
  "_56455_",
  "_56456_",
  "_56458_",
  "_56461_",
  "_56466_",
  "_56469_",
  "_56470_",
  "_56471_",
  "_56476_",
  "_56480_",
  "_56485_",
  "_56488_",
  "_56489_",
  "_56493_",
  "_56496_",
  "_56500_",
  "_56507_",
  "_56508_",
  "_56517_",
  "_56522_",
  "_56525_",
  "_56529_",
  "_56530_",
  "_56536_",
  "_56541_",
  "_56544_",
  "_56547_",
  "_56548_",
  "_56549_",
  "_56553_",
  "_56556_",
  "_56559_",
  "_56562_",
  "_56563_",
  "_56604_",
  "_56605_",
  "_56606_",
  "_56610_",
  "_56611_",
  "_56613_",
  "_56616_",
  "_56617_",
  "_56621_",
  "_56624_",
  "_56626_",
  "_56629_",
  "_56630_",
  "_56633_",
  "_56636_",
  "_56641_",
  "_56643_",
  "_56644_",
  "_56648_",
  "_56653_",
  "_56654_",
  "_56655_",
  "_56663_",
  "_56664_",
  "_56665_",
  "_56666_",
  "_56667_",
  "_56669_",
  "_56672_",
  "_56673_",
  "_56675_",
  "_56676_",
  "_56678_",
  "_56679_",
  "_56683_",
  "_56685_",
  "_56686_",
  "_56687_",
  "_56688_",
  "_56692_",
  "_56695_",
  "_56698_",
  "_56699_",
  "_56700_",
  "_56701_",
  "_56702_",
  "_56703_",
  "_56704_",
  "_56705_",
  "_56706_",
  "_56708_",
  "_56710_",
  "_56711_",
  "_56712_",
  "_56713_",
  "_56714_",
  "_56715_",
  "_56716_",
  "_56717_",
  "_56718_",
  "_56719_",
  "_56720_",
  "_56721_",
  "_56722_",
  "_56723_",
  "_56724_",
  "_56725_",
  "_56726_",
  "_56727_",
  "_56728_",
  "_56730_",
  "_56731_",
  "_56733_",
  "_56739_",
  "_56740_",
  "_56741_",
  "_56742_",
  "_56743_",
  "_56744_",
  "_56745_",
  "_56747_",
  "_56748_",
  "_56749_",
  "_56750_",
  "_56752_",
  "_56755_",
  "_56756_",
  "_56757_",
  "_56758_",
  "_56760_",
  "_56761_",
  "_56762_",
  "_56763_",
  "_56764_",
  "_56766_",
  "_56767_",
  "_56768_",
  "_56769_",
  "_56770_",
  "_56771_",
  "_56808_",
  "_56809_",
  "_56810_",
  "_56811_",
  "_56866_",
  "_56867_",
  "_56868_",
  "_56871_",
  "_56872_",
  "_56874_",
  "_56875_",
  "_56876_",
  "_56877_",
  "_56878_",
  "_56879_",
  "_56881_",
  "_56882_",
  "_56883_",
  "_56884_",
  "_56885_",
  "_56886_",
  "_56888_",
  "_56889_",
  "_56890_",
  "_56891_",
  "_56892_",
  "_56893_",
  "_56894_",
  "_56895_",
  "_56896_",
  "_56897_",
  "_56898_",
  "_56899_",
  "_56901_",
  "_56902_",
  "_56903_",
  "_56904_",
  "_56905_",
  "_56906_",
  "_56907_",
  "_56908_",
  "_56909_",
  "_56910_",
  "_56911_",
  "_56912_",
  "_56913_",
  "_56914_",
  "_56915_",
  "_56916_",
  "_56917_",
  "_56918_",
  "_56919_",
  "_56920_",
  "_56921_",
  "_56922_",
  "_56923_",
  "_56924_",
  "_56925_",
  "_56926_",
  "_56927_",
  "_56928_",
  "_56929_",
  "_56930_",
  "_56932_",
  "_56933_",
  "_56934_",
  "_56935_",
  "_56936_",
  "_56937_",
  "_56938_",
  "_56939_",
  "_56940_",
  "_56941_",
  "_56943_",
  "_56944_",
  "_56945_",
  "_56946_",
  "_56947_",
  "_56949_",
  "_56950_",
  "_56951_",
  "_56952_",
  "_56953_",
  "_56954_",
  "_56956_",
  "_56957_",
  "_56958_",
  "_56959_",
  "_56960_",
  "_56962_",
  "_56964_",
  "_56965_",
  "_56966_",
  "_56967_",
  "_56968_",
  "_56970_",
  "_56972_",
  "_56973_",
  "_56974_",
  "_56975_",
  "_56976_",
  "_56977_",
  "_56978_",
  "_56979_",
  "_56980_",
  "_56981_",
  "_56982_",
  "_56984_",
  "_56985_",
  "_56986_",
  "_56987_",
  "_56988_",
  "_56989_",
  "_56990_",
  "_56991_",
  "_56992_",
  "_56993_",
  "_56994_",
  "_56995_",
  "_56996_",
  "_56997_",
  "_56998_",
  "_56999_",
  "_57000_",
  "_57002_",
  "_57003_",
  "_57004_",
  "_57005_",
  "_57006_",
  "_57008_",
  "_57009_",
  "_57010_",
  "_57011_",
  "_57012_",
  "_57013_",
  "_57014_",
  "_57015_",
  "_57018_",
  "_57020_",
  "_57022_",
  "_57023_",
  "_57024_",
  "_57025_",
  "_57027_",
  "_57029_",
  "_57030_",
  "_57031_",
  "_57032_",
  "_57033_",
  "_57046_",
  "_57047_",
  "_57048_",
  "_57049_",
  "_57050_",
  "_57052_",
  "_57053_",
  "_57054_",
  "_57055_",
  "_57056_",
  "_57057_",
  "_57058_",
  "_57059_",
  "_57060_",
  "_57061_",
  "_57062_",
  "_57063_",
  "_57064_",
  "_57065_",
  "_57066_",
  "_57067_",
  "_57068_",
  "_57069_",
  "_57070_",
  "_57071_",
  "_57072_",
  "_57073_",
  "_57120_",
  "_57121_",
  "_57122_",
  "_57123_",
  "_57124_",
  "_57125_",
  "_57127_",
  "_57129_",
  "_57131_",
  "_57132_",
  "_57133_",
  "_57134_",
  "_57135_",
  "_57136_",
  "_57137_",
  "_57138_",
  "_57140_",
  "_57141_",
  "_57142_",
  "_57143_",
  "_57144_",
  "_57145_",
  "_57146_",
  "_57147_",
  "_57148_",
  "_57149_",
  "_57150_",
  "_57151_",
  "_57152_",
  "_57153_",
  "_57154_",
  "_57155_",
  "_57156_",
  "_57157_",
  "_57158_",
  "_57159_",
  "_57160_",
  "_57161_",
  "_57162_",
  "_57163_",
  "_57164_",
  "_57165_",
  "_57166_",
  "_57168_",
  "_57169_",
  "_57170_",
  "_57171_",
  "_57173_",
  "_57174_",
  "_57175_",
  "_57176_",
  "_57177_",
  "_57178_",
  "_57179_",
  "_57180_",
  "_57181_",
  "_57182_",
  "_57183_",
  "_57184_",
  "_57185_",
  "_57186_",
  "_57187_",
  "_57188_",
  "_57189_",
  "_57190_",
  "_57191_",
  "_57192_",
  "_57193_",
  "_57194_",
  "_57195_",
  "_57196_",
  "_57197_",
  "_57198_",
  "_57199_",
  "_57200_",
  "_57201_",
  "_57202_",
  "_57203_",
  "_57204_",
  "_57205_",
  "_57206_",
  "_57207_",
  "_57208_",
  "_57209_",
  "_57210_",
  "_57211_",
  "_57212_",
  "_57213_",
  "_57214_",
  "_57215_",
  "_57216_",
  "_57217_",
  "_57218_",
  "_57219_",
  "_57220_",
  "_57221_",
  "_57223_",
  "_57224_",
  "_57225_",
  "_57226_",
  "_57227_",
  "_57228_",
  "_57229_",
  "_57230_",
  "_57231_",
  "_57232_",
  "_57233_",
  "_57234_",
  "_57235_",
  "_57285_",
  "_57286_",
  "_57287_",
  "_57288_",
  "_57289_",
  "_57290_",
  "_57291_",
  "_57292_",
  "_57293_",
  "_57294_",
  "_57295_",
  "_57296_",
  "_57297_",
  "_57298_",
  "_57299_",
  "_57300_",
  "_57301_",
  "_57302_",
  "_57303_",
  "_57304_",
  "_57305_",
  "_57306_",
  "_57307_",
  "_57308_",
  "_57309_",
  "_57310_",
  "_57311_",
  "_57312_",
  "_57313_",
  "_57314_",
  "_57315_",
  "_57316_",
  "_57317_",
  "_57318_",
  "_57319_",
  "_57320_",
  "_57321_",
  "_57322_",
  "_57323_",
  "_57324_",
  "_57325_",
  "_57326_",
  "_57327_",
  "_57328_",
  "_57329_",
  "_57330_",
  "_57331_",
  "_57332_",
  "_57333_",
  "_57334_",
  "_57335_",
  "_57336_",
  "_57337_",
  "_57338_",
  "_57339_",
  "_57340_",
  "_57341_",
  "_57342_",
  "_57343_",
  "_57344_",
  "_59286_",
  "_59288_",
  "_59289_",
  "_59290_",
  "_59291_",
  "_59292_",
  "_59295_",
  "_59296_",
  "_59297_",
  "_59298_",
  "_59299_",
  "_59300_",
  "_59301_",
  "_59302_",
  "_59303_",
  "_59304_",
  "_59305_",
  "_59307_",
  "_59308_",
  "_59310_",
  "_59311_",
  "_59312_",
  "_59313_",
  "_59314_",
  "_59315_",
  "_59316_",
  "_59319_",
  "_59320_",
  "_59323_",
  "_59324_",
  "_59326_",
  "_59327_",
  "_59328_",
  "_59329_",
  "_59330_",
  "_59331_",
  "_59332_",
  "_59333_",
  "_59334_",
  "_59336_",
  "_59337_",
  "_59338_",
  "_59339_",
  "_59340_",
  "_59341_",
  "_59342_",
  "_59343_",
  "_59344_",
  "_59345_",
  "_59346_",
  "_59347_",
  "_59348_",
  "_59351_",
  "_59352_",
  "_59354_",
  "_59356_",
  "_59357_",
  "_59360_",
  "_59361_",
  "_59362_",
  "_59363_",
  "_59364_",
  "_59365_",
  "_59366_",
  "_59367_",
  "_59368_",
  "_59369_",
  "_59370_",
  "_59371_",
  "_59372_",
  "_59373_",
  "_59374_",
  "_59375_",
  "_59376_",
  "_59377_",
  "_59378_",
  "_59379_",
  "_59380_",
  "_59381_",
  "_59382_",
  "_59383_",
  "_59388_",
  "_59389_",
  "_59390_",
  "_59396_",
  "_59397_",
  "_59398_",
  "_59401_",
  "_59402_",
  "_59404_",
  "_59405_",
  "_59406_",
  "_59407_",
  "_59408_",
  "_59409_",
  "_59411_",
  "_59412_",
  "_59413_",
  "_59414_",
  "_59415_",
  "_59417_",
  "_59418_",
  "_59420_",
  "_59421_",
  "_59427_",
  "_59428_",
  "_59430_",
  "_59431_",
  "_59432_",
  "_59433_",
  "_59434_",
  "_59435_",
  "_59436_",
  "_59437_",
  "_59438_",
  "_59439_",
  "_59440_",
  "_59441_",
  "_59442_",
  "_59443_",
  "_59445_",
  "_59446_",
  "_59447_",
  "_59448_",
  "_59449_",
  "_59450_",
  "_59451_",
  "_59452_",
  "_59453_",
  "_59454_",
  "_59455_",
  "_59456_",
  "_59457_",
  "_59461_",
  "_59462_",
  "_59464_",
  "_59465_",
  "_59468_",
  "_59469_",
  "_59472_",
  "_59473_",
  "_59474_",
  "_59475_",
  "_59476_",
  "_59477_",
  "_59478_",
  "_59479_",
  "_59480_",
  "_59481_",
  "_59483_",
  "_59484_",
  "_59485_",
  "_59486_",
  "_59487_",
  "_59488_",
  "_59489_",
  "_59490_",
  "_59491_",
  "_59492_",
  "_59493_",
  "_59495_",
  "_59497_",
  "_59498_",
  "_59499_",
  "_59502_",
  "_59503_",
  "_59504_",
  "_59505_",
  "_59506_",
  "_59507_",
  "_59509_",
  "_59510_",
  "_59513_",
  "_59514_",
  "_59515_",
  "_59516_",
  "_59517_",
  "_59518_",
  "_59519_",
  "_59520_",
  "_59521_",
  "_59522_",
  "_59523_",
  "_59524_",
  "_59527_",
  "_59528_",
  "_59529_",
  "_59530_",
  "_59531_",
  "_59532_",
  "_59533_",
  "_59534_",
  "_59535_",
  "_59536_",
  "_59537_",
  "_59538_",
  "_59539_",
  "_59541_",
  "_59542_",
  "_59543_",
  "_59544_",
  "_59545_",
  "_59546_",
  "_59547_",
  "_59548_",
  "_59549_",
  "_59550_",
  "_59551_",
  "_59552_",
  "_59555_",
  "_59558_",
  "_59559_",
  "_59560_",
  "_59562_",
  "_59563_",
  "_59565_",
  "_59566_",
  "_59567_",
  "_59568_",
  "_59569_",
  "_59570_",
  "_59571_",
  "_59572_",
  "_59573_",
  "_59574_",
  "_59575_",
  "_59576_",
  "_59578_",
  "_59579_",
  "_59580_",
  "_59581_",
  "_59582_",
  "_59583_",
  "_59584_",
  "_59585_",
  "_59586_",
  "_59587_",
  "_59588_",
  "_59591_",
  "_59592_",
  "_59594_",
  "_59596_",
  "_59597_",
  "_59598_",
  "_59601_",
  "_59602_",
  "_59603_",
  "_59604_",
  "_59605_",
  "_59606_",
  "_59607_",
  "_59608_",
  "_59609_",
  "_59611_",
  "_59612_",
  "_59615_",
  "_59616_",
  "_59618_",
  "_59619_",
  "_59620_",
  "_59621_",
  "_59622_",
  "_59623_",
  "_59624_",
  "_59627_",
  "_59628_",
  "_59631_",
  "_59632_",
  "_59633_",
  "_59634_",
  "_59635_",
  "_59636_",
  "_59637_",
  "_59638_",
  "_59639_",
  "_59640_",
  "_59641_",
  "_59642_",
  "_59644_",
  "_59645_",
  "_59646_",
  "_59647_",
  "_59648_",
  "_59649_",
  "_59650_",
  "_59651_",
  "_59652_",
  "_59653_",
  "_59654_",
  "_59665_",
  "_59666_",
  "_59667_",
  "_59671_",
  "_59672_",
  "_59674_",
  "_59675_",
  "_59677_",
  "_59678_",
  "_59679_",
  "_59680_",
  "_59681_",
  "_59682_",
  "_59683_",
  "_59684_",
  "_59685_",
  "_59686_",
  "_59687_",
  "_59688_",
  "_59690_",
  "_59691_",
  "_59692_",
  "_59693_",
  "_59694_",
  "_59695_",
  "_59696_",
  "_59697_",
  "_59698_",
  "_59699_",
  "_59700_",
  "_59702_",
  "_59704_",
  "_59710_",
  "_59711_",
  "_59712_",
  "_59714_",
  "_59715_",
  "_59716_",
  "_59717_",
  "_59718_",
  "_59719_",
  "_59720_",
  "_59721_",
  "_59722_",
  "_59723_",
  "_59724_",
  "_59726_",
  "_59727_",
  "_59728_",
  "_59729_",
  "_59730_",
  "_59731_",
  "_59732_",
  "_59733_",
  "_59734_",
  "_59736_",
  "_59740_",
  "_59741_",
  "_59744_",
  "_59745_",
  "_59746_",
  "_59747_",
  "_59748_",
  "_59749_",
  "_59750_",
  "_59751_",
  "_59752_",
  "_59753_",
  "_59754_",
  "_59755_",
  "_59757_",
  "_59758_",
  "_59759_",
  "_59760_",
  "_59761_",
  "_59762_",
  "_59763_",
  "_59764_",
  "_59765_",
  "_59766_",
  "_59767_",
  "_59768_",
  "_59769_",
  "_59770_",
  "_59773_",
  "_59774_",
  "_59776_",
  "_59777_",
  "_59779_",
  "_59780_",
  "_59781_",
  "_59782_",
  "_59783_",
  "_59784_",
  "_59787_",
  "_59788_",
  "_59789_",
  "_59790_",
  "_59791_",
  "_59792_",
  "_59794_",
  "_59795_",
  "_59796_",
  "_59797_",
  "_59798_",
  "_59799_",
  "_59800_",
  "_59801_",
  "_59802_",
  "_59803_",
  "_59804_",
  "_59806_",
  "_59807_",
  "_59812_",
  "_59813_",
  "_59814_",
  "_59815_",
  "_59817_",
  "_59819_",
  "_59820_",
  "_59822_",
  "_59823_",
  "_59824_",
  "_59825_",
  "_59826_",
  "_59827_",
  "_59828_",
  "_59829_",
  "_59830_",
  "_59832_",
  "_59833_",
  "_59834_",
  "_59835_",
  "_59836_",
  "_59837_",
  "_59838_",
  "_59839_",
  "_59841_",
  "_59842_",
  "_59845_",
  "_59846_",
  "_59848_",
  "_59850_",
  "_59851_",
  "_59852_",
  "_59853_",
  "_59854_",
  "_59855_",
  "_59857_",
  "_59858_",
  "_59859_",
  "_59864_",
  "_59865_",
  "_59866_",
  "_59867_",
  "_59868_",
  "_59871_",
  "_59872_",
  "_59873_",
  "_59874_",
  "_59875_",
  "_59879_",
  "_59880_",
  "_59882_",
  "_59883_",
  "_59885_",
  "_59887_",
  "_59888_",
  "_59889_",
  "_59892_",
  "_59893_",
  "_59895_",
  "_59896_",
  "_59899_",
  "_59900_",
  "_59901_",
  "_59902_",
  "_59903_",
  "_59904_",
  "_59905_",
  "_59906_",
  "_59907_",
  "_59908_",
  "_59909_",
  "_59911_",
  "_59913_",
  "_59916_",
  "_59918_",
  "_59919_",
  "_59920_",
  "_59921_",
  "_59923_",
  "_59924_",
  "_59925_",
  "_59926_",
  "_59927_",
  "_59928_",
  "_59929_",
  "_59930_",
  "_59931_",
  "_59932_",
  "_59933_",
  "_59934_",
  "_59935_",
  "_59936_",
  "_59937_",
  "_59938_",
  "_59939_",
  "_59940_",
  "_59942_",
  "_59943_",
  "_59944_",
  "_59945_",
  "_59946_",
  "_59948_",
  "_59949_",
  "_59950_",
  "_59951_",
  "_59953_",
  "_59954_",
  "_59955_",
  "_59956_",
  "_59957_",
  "_59959_",
  "_59960_",
  "_59961_",
  "_59962_",
  "_59963_",
  "_59964_",
  "_59965_",
  "_59966_",
  "_59969_",
  "_59972_",
  "_59973_",
  "_59975_",
  "_59976_",
  "_59979_",
  "_59980_",
  "_59981_",
  "_59982_",
  "_59983_",
  "_59984_",
  "_59986_",
  "_59987_",
  "_59988_",
  "_59989_",
  "_59990_",
  "_59991_",
  "_59993_",
  "_59994_",
  "_59995_",
  "_59996_",
  "_59997_",
  "_59998_",
  "_59999_",
  "_60000_",
  "_60001_",
  "_60002_",
  "_60003_",
  "_60008_",
  "_60012_",
  "_60013_",
  "_60014_",
  "_60015_",
  "_60016_",
  "_60017_",
  "_60018_",
  "_60019_",
  "_60020_",
  "_60021_",
  "_60022_",
  "_60023_",
  "_60024_",
  "_60026_",
  "_60027_",
  "_60028_",
  "_60030_",
  "_60031_",
  "_60032_",
  "_60033_",
  "_60034_",
  "_60036_",
  "_60037_",
  "_60038_",
  "_60039_",
  "_60042_",
  "_60043_",
  "_60047_",
  "_60048_",
  "_60051_",
  "_60052_",
  "_60053_",
  "_60054_",
  "_60055_",
  "_60057_",
  "_60058_",
  "_60059_",
  "_60060_",
  "_60061_",
  "_60062_",
  "_60063_",
  "_60064_",
  "_60065_",
  "_60066_",
  "_60067_",
  "_60068_",
  "_60069_",
  "_60071_",
  "_60076_",
  "_60077_",
  "_60079_",
  "_60080_",
  "_60082_",
  "_60083_",
  "_60084_",
  "_60085_",
  "_60086_",
  "_60087_",
  "_60088_",
  "_60089_",
  "_60090_",
  "_60091_",
  "_60092_",
  "_60093_",
  "_60095_",
  "_60096_",
  "_60097_",
  "_60098_",
  "_60099_",
  "_60100_",
  "_60101_",
  "_60102_",
  "_60103_",
  "_60104_",
  "_60105_",
  "_64216_",
  "_64217_",
  "_64218_",
  "_64219_",
  "_64220_",
  "_64222_",
  "_64223_",
  "_64224_",
  "_64225_",
  "_64226_",
  "_64227_",
  "_64228_",
  "_64229_",
  "_64230_",
  "_64231_",
  "_64232_",
  "_64233_",
  "_64234_",
  "_64235_",
  "_64237_",
  "_64238_",
  "_64239_",
  "_64240_",
  "_64241_",
  "_64242_",
  "_64243_",
  "_64244_",
  "_64245_",
  "_64246_",
  "_64247_",
  "_64248_",
  "_64249_",
  "_64250_",
  "_64252_",
  "_64253_",
  "_64254_",
  "_64255_",
  "_64256_",
  "_64257_",
  "_64258_",
  "_64259_",
  "_64260_",
  "_64261_",
  "_64262_",
  "_64263_",
  "_64264_",
  "_64266_",
  "_64267_",
  "_64268_",
  "_64269_",
  "_64270_",
  "_64271_",
  "_64272_",
  "_64274_",
  "_64275_",
  "_64276_",
  "_64277_",
  "_64278_",
  "_64279_",
  "_64280_",
  "_64282_",
  "_64284_",
  "_64285_",
  "_64286_",
  "_64287_",
  "_64288_",
  "_64289_",
  "_64290_",
  "_64291_",
  "_64292_",
  "_64293_",
  "_64296_",
  "_64299_",
  "_64300_",
  "_64302_",
  "_64303_",
  "_64304_",
  "_64305_",
  "_64306_",
  "_64307_",
  "_64308_",
  "_64309_",
  "_64310_",
  "_64311_",
  "_64313_",
  "_64314_",
  "_64315_",
  "_64316_",
  "_64317_",
  "_64318_",
  "_64319_",
  "_64320_",
  "_64321_",
  "_64322_",
  "_64323_",
  "_64324_",
  "_64325_",
  "_64326_",
  "_64328_",
  "_64329_",
  "_64330_",
  "_64331_",
  "_64332_",
  "_64333_",
  "_64334_",
  "_64335_",
  "_64336_",
  "_64337_",
  "_64365_",
  "_64366_",
  "_64369_",
  "_64370_",
  "_64374_",
  "_64375_",
  "_64376_",
  "_64377_",
  "_64378_",
  "_64379_",
  "_64380_",
  "_64381_",
  "_64382_",
  "_64383_",
  "_64385_",
  "_64386_",
  "_64387_",
  "_64388_",
  "_64389_",
  "_64390_",
  "_64391_",
  "_64392_",
  "_64393_",
  "_64394_",
  "_64395_",
  "_64396_",
  "_64397_",
  "_64399_",
  "_64400_",
  "_64401_",
  "_64402_",
  "_64403_",
  "_64404_",
  "_64405_",
  "_64406_",
  "_64407_",
  "_64408_",
  "_64409_",
  "_64410_",
  "_64411_",
  "_64415_",
  "_64416_",
  "_64417_",
  "_64418_",
  "_64419_",
  "_64420_",
  "_64421_",
  "_64422_",
  "_64423_",
  "_64424_",
  "_64425_",
  "_64429_",
  "_64430_",
  "_64431_",
  "_64432_",
  "_64433_",
  "_64434_",
  "_64435_",
  "_64437_",
  "_64438_",
  "_64439_",
  "_64440_",
  "_64441_",
  "_64442_",
  "_64443_",
  "_64444_",
  "_64445_",
  "_64447_",
  "_64448_",
  "_64449_",
  "_64451_",
  "_64452_",
  "_64453_",
  "_64454_",
  "_64455_",
  "_64456_",
  "_64457_",
  "_64458_",
  "_64459_",
  "_64460_",
  "_64461_",
  "_64462_",
  "_64463_",
  "_64464_",
  "_64469_",
  "_64470_",
  "_64471_",
  "_64472_",
  "_64473_",
  "_64474_",
  "_64475_",
  "_64476_",
  "_64477_",
  "_64478_",
  "_64479_",
  "_64480_",
  "_64481_",
  "_64482_",
  "_64483_",
  "_64484_",
  "_64505_",
  "fanout14528",
  "fanout14547",
  "fanout14548",
  "fanout14549",
  "fanout14605",
  "fanout14906",
  "fanout14911",
  "fanout14912",
  "fanout14918",
  "load_slew20849",
  "load_slew20854",
  "load_slew20988",
  "rebuffer11757",
  "rebuffer11852",
  "rebuffer11877",
  "rebuffer11949",
  "rebuffer12112",
  "rebuffer12135",
  "rebuffer12453",
  "rebuffer12636",
  "rebuffer12788",
  "rebuffer12791",
  "rebuffer12810",
  "rebuffer13035",
  "rebuffer17171",
  "rebuffer17172",
  "rebuffer17173",
  "rebuffer17333",
  "rebuffer17334",
  "rebuffer17335",
  "rebuffer17358",
  "rebuffer17449",
  "rebuffer18037",
  "rebuffer18054",
  "rebuffer18062",
  "rebuffer18064",
  "rebuffer18101",
  "rebuffer18102",
  "rebuffer18117",
  "rebuffer4306",
  "rebuffer4311",
  "rebuffer4419",
  "rebuffer4442",
  "rebuffer4671",
  "rebuffer4675",
  "rebuffer4733",
  "rebuffer4797",
  "rebuffer5041",
  "rebuffer5089",
  "rebuffer5123",
  "rebuffer6625",
  "rebuffer6990",
  "rebuffer6995",
  "rebuffer7119",
  "rebuffer7120",
  "rebuffer7121",
  "rebuffer7134",
  "rebuffer7135",
  "rebuffer7136",
  "rebuffer7140",
  "rebuffer7142",
  "rebuffer7143",
  "rebuffer7321",
  "rebuffer7501",
  "rebuffer7502",
  "rebuffer7503",
  "rebuffer7558",
  "rebuffer7562",
  "rebuffer7563",
  "rebuffer7565",
  "rebuffer7567",
  "rebuffer7686",
  "rebuffer7687",
  "rebuffer7688",
  "rebuffer7768",
  "rebuffer7769",
  "rebuffer7913",
  "rebuffer7993",
  "rebuffer7994",
  "rebuffer7995",
  "rebuffer7996",
  "rebuffer8001",
  "rebuffer8181",
  "rebuffer8182",
  "rebuffer8346",
  "rebuffer8362",
  "rebuffer8363",
  "rebuffer8364",
  "rebuffer8587",
  "rebuffer8651",
  "rebuffer8666",
  "rebuffer8667",
  "rebuffer8670",
  "rebuffer8671",
  "rebuffer8672",
  "rebuffer8676",
  "rebuffer8678",
  "rebuffer8693",
  "remap17773",
  "remap17791",
  "remap17797",
  "remap17816",
  "remap17824",
  "remap17850",
]

# ---------------------------------------------------------------- size of the change
# The patch is 2777 cells of the new synthesis (gates, ties and
# registers) and touches 5588 nets of the database (its own, those it
# reconnects and those of the swept cells). The layout adds at most one
# repair buffer for every two patch cells, and each buffer splits one net,
# so both figures may reach 1.5 times the patch.
[[goal]]
figure = "cells_added"
max    = 4166

[[goal]]
figure = "nets_rerouted"
max    = 8382
