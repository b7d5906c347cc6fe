# ----------------------------------------------------------------------------
# cts_netlist.tcl  Netlist of the clock tree stage for the checks
# ----------------------------------------------------------------------------

read_db $::env(CTS_DB)
write_verilog -remove_cells {bondpad_70x70 sg13g2_Corner sg13g2_Filler* sg13g2_fill_*} $::env(CTS_NETLIST)
