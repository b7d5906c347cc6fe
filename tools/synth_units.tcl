# ----------------------------------------------------------------------------
# synth_units.tcl  Synthesis with each unit kept, for counts
# ----------------------------------------------------------------------------

# Usage: gatesyn tools/synth_units.tcl sources=LIST sdc=FILE out=DIR [tail_depth= threads=]

array set option {
    tail_depth 1
    threads    4
}
foreach word $argv {
    set at [string first = $word]
    set option([string range $word 0 [expr {$at - 1}]]) [string range $word [expr {$at + 1}] end]
}
set out $option(out)
file mkdir $out

# ============================================================================
# Libraries
# ============================================================================

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}

set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf*}
set_thread_count $option(threads)

# ============================================================================
# Design
# ============================================================================

set sources {}
set list [open $option(sources)]
foreach line [split [read $list] \n] {
    if {[string trim $line] ne ""} { lappend sources [string trim $line] }
}
close $list

read_rtl -top askim_chip -parameter TAIL_DEPTH=$option(tail_depth) $sources

# Every module keeps its cells, but logic is still optimised across the
# borders, so the total stays close to the flat build of make synth.
set_keep_hierarchy -all -across

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

link_design

set kept [get_cells -hierarchical -filter {ref_name == sg13g2_slgcp_1 || ref_name == sg13g2_mux2_2 || ref_name == sg13g2_and2_1 || ref_name == sg13g2_mux2_1}]
if {[llength $kept]} { set_dont_touch $kept }

read_sdc $option(sdc)
if {[llength [get_clocks -quiet evt_clk]]} {
    set_false_path -to [get_ports evt_data*]
}

# ============================================================================
# Synthesis and reports
# ============================================================================

synthesize -effort medium

# Made-up cell names carry the path of their module, so every cell can be
# counted to its unit from the flat netlist.
write_netlist -flat -paths $out/askim_units.v
report_cell_usage > $out/askim_units.modules.txt
report_cell_usage -flat > $out/askim_units.cells.txt
