# ----------------------------------------------------------------------------
# views.tcl  Hand-off views of the finished chip
# ----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] setup.tcl]

set views $::env(VIEWS_DIR)
set step  $::env(VIEWS_STEP)
set name  $::env(DESIGN_NICKNAME)
file mkdir $views/work

read_db $::env(RESULTS_ROOT)/final/${name}_final.odb

# ============================================================================
# Abstract and netlists
# ============================================================================

if {$step eq "chip"} {
  write_abstract_lef -bloat_occupied_layers $views/$name.lef

  # Same cells left out as in the flow's own netlist
  set dropped {bondpad_70x70 sg13g2_Corner sg13g2_Filler* sg13g2_fill_*}
  write_verilog -remove_cells $dropped $views/$name.v
  write_verilog -include_pwr_gnd -remove_cells $dropped $views/${name}_pg.v
}

# ============================================================================
# Constraints of one mode
# ============================================================================

if {$step eq "mode"} {
  set mode $::env(VIEWS_MODE)
  set ::clock_tree_built 1
  read_sdc $::env(VIEWS_SDC)
  set_propagated_clock [all_clocks]
  write_sdc $views/${name}_$mode.sdc
}

# ============================================================================
# Parasitics and timing model of one corner
# ============================================================================

if {$step eq "corner"} {
  set corner $::env(CORNERS)

  # The model is written without the board's driving cell, because that cell
  # comes from the slow library and would add its delay to every input arc
  # at each corner. Shared files are copied inline.
  set source_sdc [file normalize $::env(VIEWS_SDC)]
  set model_sdc  $views/work/model_$corner.sdc
  set copy [open $model_sdc w]
  set file [open $source_sdc]
  foreach line [split [read $file] \n] {
    if {[regexp {^source .*?([\w.]+\.sdc)\]?\s*$} $line -> shared]} {
      set part [open [file join [file dirname $source_sdc] $shared]]
      set line [read $part]
      close $part
    }
    foreach row [split $line \n] {
      if {![string match set_driving_cell* [string trim $row]]} { puts $copy $row }
    }
  }
  close $file
  close $copy

  set ::clock_tree_built 1
  read_sdc $model_sdc
  set_propagated_clock [all_clocks]

  # ---------------------------------------------------------------- parasitics
  # The kit's extraction rules hold one process corner, so every corner gets
  # the same resistance and capacitance.
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
  write_spef $views/${name}_$corner.spef
  read_spef $views/${name}_$corner.spef
  pad_net_parasitics $views/work/${name}_${corner}_pad_nets.spef

  # ---------------------------------------------------------------- model
  write_timing_model -corner $corner -library_name ${name}_$corner \
    -cell_name $::env(DESIGN_NAME) $views/${name}_$corner.lib
  report_wns
  report_worst_slack -min
}
