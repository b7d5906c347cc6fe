# ----------------------------------------------------------------------------
# synth.tcl  Synthesis of the askim level at the slow corner
# ----------------------------------------------------------------------------

# Usage: gatesyn tools/synth.tcl sources=LIST sdc=FILE out=DIR [top= tail_depth= threads= stem=]

array set option {
    top        askim_chip
    tail_depth 2
    threads    4
    stem       askim_synth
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

# The first Liberty sets the units, so the cells come before the macros.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Without the LEFs the estimate falls back on the wire load model, which
# roughly doubles the netlist on this kit.
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# Pads would otherwise serve as buffers. Clock gates come only from the RTL's
# own wrappers, because an inferred gate would have no scan enable. Scan
# flip-flops are swapped in after the floorplan.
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

if {$option(top) eq "askim_chip"} {
    read_rtl -top $option(top) -parameter TAIL_DEPTH=$option(tail_depth) $sources
} else {
    read_rtl -top $option(top) $sources
}

# Registers pair one to one with the RTL for the equivalence and RTL checks.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

link_design

# Clock gates, clock muxes and the ADC pin gates and test muxes stay as
# instantiated, even where an enable or a select is constant.
set kept [get_cells -hierarchical -filter {ref_name == sg13g2_slgcp_1 || ref_name == sg13g2_mux2_2 || ref_name == sg13g2_and2_1 || ref_name == sg13g2_mux2_1}]
if {[llength $kept]} { set_dont_touch $kept }

read_sdc $option(sdc)

# Synthesis takes every clock as ideal, so the forwarded evt_clk lacks its own
# pad delay and the event port would read 1.5 ns short, pulling the whole core
# clock off its aim. These paths are a register, a test mux and a pad, and are
# timed in layout with the clock propagated.
if {[llength [get_clocks -quiet evt_clk]]} {
    set_false_path -to [get_ports evt_data*]
}

# ============================================================================
# Synthesis
# ============================================================================

synthesize -effort medium -stages $out/stages

write_netlist $out/$option(stem).v

# The layout reads one constraint file, so sourced files are written inline,
# down to any depth.
proc write_inline {copy path {nested 0}} {
    set folder [file dirname [file normalize $path]]
    set file [open $path]
    set text [read $file]
    if {$nested} {
        set text [string trimright $text]
    }
    foreach line [split $text \n] {
        if {[regexp {^source .*?([\w.]+\.sdc)\]?\s*$} $line -> shared]} {
            write_inline $copy [file join $folder $shared] 1
        } else {
            puts $copy $line
        }
    }
    close $file
}

set copy [open $out/$option(stem).sdc w]
write_inline $copy $option(sdc)
close $copy

# ============================================================================
# Reports
# ============================================================================

report_results > $out/$option(stem).results.txt
report_estimate -path_count 4 > $out/$option(stem).estimate.txt
report_cell_usage -flat > $out/$option(stem).cells.txt
report_checks -path_count 20 > $out/$option(stem).paths.txt
report_checks -path_count 1000 -format end > $out/$option(stem).endpoints.txt
report_wns >> $out/$option(stem).paths.txt
report_tns >> $out/$option(stem).paths.txt

# Cells as the size limit counts them: macros and unconnected supply pads
# aside, then buffers, ties and pads aside for the logic figure.
set every 0
set logic 0
foreach cell [get_cells *] {
    if {[get_property $cell is_macro]} continue
    if {![llength [get_pins -quiet -of_objects $cell]]} continue
    incr every
    set name [get_property $cell ref_name]
    if {[get_property $cell is_buffer] || [string match sg13g2_tie* $name]} continue
    if {[string match sg13g2_IOPad* $name]} continue
    incr logic
}
set count [open $out/$option(stem).count.txt w]
puts $count "top          $option(top)"
puts $count "tail_depth   $option(tail_depth)"
puts $count "logic_cells  $logic"
puts $count "all_cells    $every"
puts $count "worst_slack  [format %.3f [worst_slack -max]]"
close $count
