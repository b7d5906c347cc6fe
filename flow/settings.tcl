# ----------------------------------------------------------------------------
# settings.tcl  Floorplan facts shared by the stages and checks
# ----------------------------------------------------------------------------

# ---------------------------------------------------------------- die and core
# East edge: 27 pads of 80 um, two corners of 180 um, 140 um each side for
# bond pad and seal ring, and one 10 um I/O filler between its VDD and VSS
# pads gives 2160 + 360 + 280 + 10 = 2810 um.
set die_size        2810.0
set io_offset        140.0
set pad_depth        180.0
set pad_width         80.0
set supply_gap        10.0

# The core ring sits in the 35 um between the pads and the core.
set core_margin      355.0
set core_size       2100.0
set site_name       CoreSite

# Utilization of the core by cells and macros. The planned 0.65 mm2 of
# cells and 0.84 mm2 of SRAM fill 34% of the 4.40 mm2 core. Above 53% a
# core at the starting utilization would outgrow the pad ring and set the
# die instead; far below the plan, logic has gone missing.
set util_min           0.28
set util_max           0.53

# ---------------------------------------------------------------- pads
# Each edge lists its pads in order: north and south from west to east,
# east and west from north to south. Signal pads are named by their port
# bit, supply pads by their kind.
set pad_order(north) {
  adc_data0[0] adc_data0[1] adc_data0[2] adc_data0[3] adc_data0[4] adc_data0[5]
  adc_data1[0] adc_data1[1] adc_data1[2] adc_data1[3] adc_data1[4] adc_data1[5]
  VDD VSS
  adc_data2[0] adc_data2[1] adc_data2[2] adc_data2[3] adc_data2[4] adc_data2[5]
  adc_data3[0] adc_data3[1] adc_data3[2] adc_data3[3] adc_data3[4] adc_data3[5]
}
set pad_order(east) {
  adc_dclk
  adc_data4[0] adc_data4[1] adc_data4[2] adc_data4[3] adc_data4[4] adc_data4[5]
  adc_data5[0] adc_data5[1] adc_data5[2] adc_data5[3] adc_data5[4] adc_data5[5]
  VDD VSS
  adc_data6[0] adc_data6[1] adc_data6[2] adc_data6[3] adc_data6[4] adc_data6[5]
  adc_data7[0] adc_data7[1] adc_data7[2] adc_data7[3] adc_data7[4] adc_data7[5]
}
set pad_order(west) {
  IOVDD IOVSS
  evt_data[15] evt_data[14] evt_data[13] evt_data[12] evt_data[11] evt_data[10]
  IOVDD IOVSS
  evt_data[9] evt_data[8] evt_data[7] evt_data[6] evt_data[5]
  VDD VSS
  evt_data[4] evt_data[3] evt_data[2] evt_data[1] evt_data[0]
  IOVDD IOVSS
  evt_clk evt_hold
}
set pad_order(south) {
  clk_core VDD VSS rst_n ring_clk ring_din ring_load ring_dout
  IOVDD IOVSS test_mode scan_en VDD VSS
}

set supply_masters(VDD)   sg13g2_IOPadVdd
set supply_masters(VSS)   sg13g2_IOPadVss
set supply_masters(IOVDD) sg13g2_IOPadIOVdd
set supply_masters(IOVSS) sg13g2_IOPadIOVss
set signal_masters        {sg13g2_IOPadIn sg13g2_IOPadOut16mA}

# ---------------------------------------------------------------- macros
# Boxes count from the core's lower left corner. Buffer k sits at
# y = 270 + 220 k with its pins facing down into the 101 um channel below.
set buffer_master     RM_IHPSG13_1P_256x64_c2_bm_bist
set table_master      RM_IHPSG13_1P_256x32_c2_bm_bist
set buffer_x           20.0
set buffer_y0         270.0
set buffer_pitch      220.0
set buffer_orient     R0

# Correction at the bottom of the pipeline region facing up, shape at its
# top facing down, with the pipeline logic between their pins
#                     name        x        y        orientation
set table_places {
                    correction  1241.68  250.00   MX
                    shape       1241.68  831.22   R0
}

set macro_halo         10.0

# ---------------------------------------------------------------- regions
# The strip between the buffer column and the spine holds no cells, so the
# spine starts clear of the buffer halos. Boxes count from the core corner.
#                     name        x1      y1      x2      y2
set keepouts {
                    spine_gap    805.0   270.0   850.0  1930.0
}

# ADC capture registers sit within this depth of the core edge, in front
# of their pads
set capture_depth     40.0

# ---------------------------------------------------------------- scan
set scan_chains       16

# ---------------------------------------------------------------- routing
set signal_layers   Metal2-Metal5
set top_signal      Metal5
