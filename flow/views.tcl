# ----------------------------------------------------------------------------
# views.tcl  Hand-off views of the finished chip
# ----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] setup.tcl]

set views $::env(VIEWS_DIR)
set step  $::env(VIEWS_STEP)
set name  $::env(DESIGN_NICKNAME)
file mkdir $views/work

# Parasitics and timing models come from the copy whose fill is the wiring
# of a ground net, since the extractor passes over fill shapes.
if {$step eq "corner" && $::env(VIEWS_FILL_DEF) ne ""} {
  read_def $::env(VIEWS_FILL_DEF)
} else {
  read_db $::env(VIEWS_DB)
}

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
  # at each corner. Sourced files are copied inline, at any depth.
  proc copy_inline {copy path} {
    set file [open $path]
    set text [read $file]
    close $file
    foreach row [split $text \n] {
      if {[regexp {^source .*?([\w.]+\.sdc)\]?\s*$} $row -> shared]} {
        copy_inline $copy [file join [file dirname $path] $shared]
      } elseif {![string match set_driving_cell* [string trim $row]]} {
        puts $copy $row
      }
    }
  }

  set model_sdc $views/work/model_$corner.sdc
  set copy [open $model_sdc w]
  copy_inline $copy [file normalize $::env(VIEWS_SDC)]
  close $copy

  set ::clock_tree_built 1
  read_sdc $model_sdc
  set_propagated_clock [all_clocks]

  # ---------------------------------------------------------------- parasitics
  # The kit's extraction rules hold one process corner, so every corner gets
  # the same resistance and capacitance.
  #
  # Once Liberty is loaded, the extractor prices the shapes of a load pin
  # without capacitance as wire of its net. The bond pad has no Liberty view,
  # so its 70 um squares on six layers put 1.6 pF on each pad port net. A
  # view that gives its pin 1e-12 pF keeps those shapes a pin and leaves the
  # other nets as they were. With that value and no area, the timing model
  # comes out as before.
  set bond_lib $views/work/bondpad_70x70.lib
  set channel [open $bond_lib w]
  puts $channel {library (bondpad_70x70) {
    delay_model : table_lookup;
    time_unit : "1ns";
    voltage_unit : "1V";
    current_unit : "1uA";
    pulling_resistance_unit : "1kohm";
    capacitive_load_unit (1,pf);
    nom_process : 1;
    nom_temperature : 25;
    nom_voltage : 1.2;
    input_threshold_pct_rise : 50;
    input_threshold_pct_fall : 50;
    output_threshold_pct_rise : 50;
    output_threshold_pct_fall : 50;
    slew_lower_threshold_pct_rise : 10;
    slew_lower_threshold_pct_fall : 10;
    slew_upper_threshold_pct_rise : 90;
    slew_upper_threshold_pct_fall : 90;
    cell (bondpad_70x70) {
      area : 0;
      dont_use : true;
      dont_touch : true;
      pin (pad) {
        direction : input;
        capacitance : 1e-12;
      }
    }
  }}
  close $channel
  read_liberty -corner $corner $bond_lib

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
