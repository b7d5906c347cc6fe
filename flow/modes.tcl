# ----------------------------------------------------------------------------
# modes.tcl  Timing modes of the repair stages
# ----------------------------------------------------------------------------

# Mission, shift and capture timing are repaired together, each at both
# corners. The mission constraints replace the loaded ones, so the corners
# already defined time them, and the test modes get scenes of their own.
set ::clock_tree_built 1
read_sdc -mode func    $::env(FLOW_SDC)
read_sdc -mode scan    $::env(SCAN_SDC)
read_sdc -mode capture $::env(CAPTURE_SDC)
foreach corner $corners {
  define_scene scan_$corner    -mode scan    -liberty [corner_libs $corner]
  define_scene capture_$corner -mode capture -liberty [corner_libs $corner]
}

set scan_flops [get_cells -hierarchical -filter "ref_name =~ sg13g2_sdfrbp*"]

# ============================================================================
# Shift
# ============================================================================

# Shift takes data only at the scan pins, with rst_n held high, so the
# functional data pins and the reset are left out of the shift mode. Their
# hold checks against the tester's inputs would otherwise pad the ADC
# capture inputs and break the mission-mode window.
set_mode scan
set_propagated_clock [all_clocks]
set_false_path -to [get_pins -of_objects $scan_flops -filter "name == D"]
set_false_path -from [get_ports rst_n]

# ============================================================================
# Capture
# ============================================================================

set_mode capture
set_propagated_clock [all_clocks]
set_false_path -to [get_pins -hierarchical */SCD]

# ============================================================================
# Mission
# ============================================================================

# The scan flops' Liberty puts no condition on SCE, so with scan_en held at 0
# the timer still checks the scan data pins, and the scan inputs reach them
# from the ADC pads with an 8 ns input delay. Repair would chase these paths
# and, with their slack setting the worst, trade setup away elsewhere for
# hold. They are left out of the mission mode here.
set_mode func
set_propagated_clock [all_clocks]
set_false_path -to [get_pins -hierarchical */SCD]
