# ----------------------------------------------------------------------------
# askim_b.frozen.toml  Cells and nets the ECO and mend may change
# ----------------------------------------------------------------------------

# Written by scripts/frozen_config.py from the netlist patch
# (build/askim_b/eco_netlist/edits.json) and the baseline
# mend's (build/mend_b/eco_netlist/edits.json). make frozen_mend rewrites it, and make
# frozen_mend_check fails while it differs from them.

[frozen]
reason = """the old cones of the reject change are swept from the routed database \
and rebuilt from the new synthesis; the reject unit is added with a clock gate at \
the root and a tree of its own, and the reject strobes are new sinks of leaves of \
the buffer unit's tree; the baseline mend then adds, for each channel, the cone of \
its clear term and a gate at the enable of its baseline clock gate"""
except = [
  # added flops of the reject unit (158), sinks of its own tree
  "u_core.u_reject_regs.*",
  # reject strobes (8), new sinks of leaves of the buffer unit's tree
  "u_core.u_buffer_ctrl.reject[0]$_DFF_PN0_",
  "u_core.u_buffer_ctrl.reject[1]$_DFF_PN0_",
  "u_core.u_buffer_ctrl.reject[2]$_DFF_PN0_",
  "u_core.u_buffer_ctrl.reject[3]$_DFF_PN0_",
  "u_core.u_buffer_ctrl.reject[4]$_DFF_PN0_",
  "u_core.u_buffer_ctrl.reject[5]$_DFF_PN0_",
  "u_core.u_buffer_ctrl.reject[6]$_DFF_PN0_",
  "u_core.u_buffer_ctrl.reject[7]$_DFF_PN0_",
  # clock gate of the reject unit, beside the unit gates at the root
  "u_core.u_clock_ctrl.u_reject_gate.u_cell",
  # cells of the reject unit's tree, below its gate only
  "clkbuf_*_clk_reject",
  # swept cells (905)
  "_33367_",
  "_33846_",
  "_33847_",
  "_41472_",
  "_41474_",
  "_41481_",
  "_41483_",
  "_41532_",
  "_55803_",
  "_59286_",
  "_59288_",
  "_59291_",
  "_59292_",
  "_59295_",
  "_59297_",
  "_59298_",
  "_59299_",
  "_59300_",
  "_59302_",
  "_59303_",
  "_59304_",
  "_59305_",
  "_59306_",
  "_59307_",
  "_59308_",
  "_59310_",
  "_59311_",
  "_59312_",
  "_59313_",
  "_59314_",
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
  "_59389_",
  "_59394_",
  "_59395_",
  "_59396_",
  "_59397_",
  "_59398_",
  "_59401_",
  "_59402_",
  "_59404_",
  "_59405_",
  "_59406_",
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
  "_59423_",
  "_59424_",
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
  "_59498_",
  "_59499_",
  "_59500_",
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
  "_59521_",
  "_59522_",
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
  "_59709_",
  "_59710_",
  "_59711_",
  "_59714_",
  "_59715_",
  "_59716_",
  "_59717_",
  "_59718_",
  "_59720_",
  "_59721_",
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
  "_59737_",
  "_59740_",
  "_59741_",
  "_59743_",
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
  "_59816_",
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
  "_59838_",
  "_59839_",
  "_59841_",
  "_59842_",
  "_59845_",
  "_59846_",
  "_59848_",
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
  "_59886_",
  "_59887_",
  "_59888_",
  "_59889_",
  "_59890_",
  "_59891_",
  "_59892_",
  "_59893_",
  "_59894_",
  "_59895_",
  "_59896_",
  "_59897_",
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
  "_59914_",
  "_59915_",
  "_59919_",
  "_59920_",
  "_59921_",
  "_59923_",
  "_59924_",
  "_59925_",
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
  "_59956_",
  "_59957_",
  "_59959_",
  "_59960_",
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
  "_60045_",
  "_60046_",
  "_60047_",
  "_60048_",
  "_60049_",
  "_60050_",
  "_60051_",
  "_60052_",
  "_60053_",
  "_60054_",
  "_60055_",
  "_60056_",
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
  "_64273_",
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
  "_64294_",
  "_64296_",
  "_64298_",
  "_64299_",
  "_64300_",
  "_64301_",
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
  "_64425_",
  "_64429_",
  "_64430_",
  "_64431_",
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
  "_64465_",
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
  "fanout14549",
  "hold20497",
  "hold20690",
  "hold21654",
  "hold21656",
  "hold21664",
  "hold21667",
  "hold21698",
  "hold21755",
  "hold21819",
  "hold21871",
  "hold21978",
  "hold23647",
  "hold24083",
  "rebuffer12112",
  "rebuffer12135",
  "rebuffer12636",
  "rebuffer12788",
  "rebuffer12810",
  "rebuffer13035",
  "rebuffer17171",
  "rebuffer17334",
  "rebuffer17335",
  "rebuffer17358",
  "rebuffer17448",
  "rebuffer17449",
  "rebuffer18037",
  "rebuffer18054",
  "rebuffer18062",
  "rebuffer18064",
  "rebuffer18101",
  "rebuffer18102",
  "rebuffer18117",
  "rebuffer18119",
  "rebuffer4306",
  "rebuffer5041",
  "rebuffer5089",
  "rebuffer7134",
  "rebuffer7135",
  "rebuffer7136",
  "rebuffer7140",
  "rebuffer7142",
  "rebuffer7143",
  "rebuffer7502",
  "rebuffer7558",
  "rebuffer7562",
  "rebuffer7563",
  "rebuffer7565",
  "rebuffer7567",
  "rebuffer7768",
  "rebuffer7769",
  "rebuffer7993",
  "rebuffer7994",
  "rebuffer7995",
  "rebuffer7996",
  "rebuffer8001",
  "rebuffer8181",
  "rebuffer8182",
  "rebuffer8362",
  "rebuffer8363",
  "rebuffer8364",
  "remap17773",
  "remap17791",
  "remap17797",
  "remap17816",
  "remap17824",
  "remap17850",
  # cells swept by the baseline mend (0)
]


# ---------------------------------------------------------------- size of the change
# The patch is 2002 cells of the new synthesis (gates, ties, registers
# and the clock gate) and touches 3378 nets of the database. The layout
# may add, for a unit of
# 158 flops in leaves of 8:
#   clock tree                  40
#   reset and scan enable       42
#   band nets                  128
#   ring nets                   68
#   fanout and setup           459
# and each added cell splits one net. The router may move
# 20% more nets next to those it reroutes.
# The baseline mend adds a patch of 1065 cells, which touches
# 1572 nets, with one repair buffer for every 4 of them (267).
[[goal]]
figure = "cells_added"
max    = 4071

[[goal]]
figure = "nets_rerouted"
max    = 7145
