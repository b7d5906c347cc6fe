# ----------------------------------------------------------------------------
# power_report.tcl  Power of one workload from simulated activity
# ----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# ============================================================================
# Views at the typical corner
# ============================================================================

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef
foreach macro [list $buffer_master $table_master] {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
foreach macro [list $buffer_master $table_master] {
  read_liberty $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}

# ============================================================================
# Layout, constraints and parasitics
# ============================================================================

read_def $::env(POWER_DEF)
read_sdc $::env(POWER_SDC)

source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  set parasitics "extracted, [file tail $::env(POWER_SPEF)]"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# ============================================================================
# Activity
# ============================================================================

read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)

sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
puts $annotation

# ============================================================================
# Power
# ============================================================================

sta::redirect_string_begin
report_power -digits 6
set power [sta::redirect_string_end]
puts $power

# Standard cells are the sequential, combinational and clock groups, so
# SRAMs and pads stay out of the ratios.
set groups {}
foreach line [split $power "\n"] {
  if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} \
         $line -> group internal switching leakage total]} {
    dict set groups $group $total
  }
}
foreach group {Sequential Combinational Clock Macro Pad Total} {
  if {![dict exists $groups $group]} {
    puts "POWER unread: no $group row in the power report"
    exit 1
  }
}
set cells [expr {[dict get $groups Sequential] + [dict get $groups Combinational] + [dict get $groups Clock]}]

# The clock group holds the tree buffers and the clock gates. The gates are
# summed from their own rows, and the tree is the rest of the group. Register
# clock pins stay in the sequential group, because the report gives no power
# per pin.
set gate_cells [get_cells -quiet -filter "ref_name =~ sg13g2_*lgcp*" *]
if {[llength $gate_cells] == 0} {
  puts "POWER unread: no clock gate in the design"
  exit 1
}
sta::redirect_string_begin
report_power -instances $gate_cells -digits 8
set gate_report [sta::redirect_string_end]

set gate_rows 0
set clock_gates 0.0
foreach line [split $gate_report "\n"] {
  if {[regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$} $line -> internal switching leakage total name]
      && [string is double -strict $total]} {
    set clock_gates [expr {$clock_gates + $total}]
    incr gate_rows
  }
}
if {$gate_rows != [llength $gate_cells]} {
  puts "POWER unread: $gate_rows rows for [llength $gate_cells] clock gates"
  exit 1
}
set clock_tree [expr {[dict get $groups Clock] - $clock_gates}]
if {$clock_tree < 0.0} {
  puts "POWER unread: clock gates outside the clock group"
  exit 1
}

# The annotation report gives a row of pins read from the activity file,
# left out where there are none, and one of pins left without activity.
set read_pins 0
set unread_pins -1
foreach line [split $annotation "\n"] {
  regexp {^vcd\s+(\d+)\s*$} $line -> read_pins
  regexp {^unannotated\s+(\d+)\s*$} $line -> unread_pins
}
if {$unread_pins < 0} {
  puts "POWER unread: no annotation counts"
  exit 1
}

# ============================================================================
# Summary
# ============================================================================

set summary [open $::env(POWER_OUT) w]
puts $summary "workload          $::env(POWER_WORKLOAD)"
puts $summary "parasitics        $parasitics"
puts $summary "cells_w           [format %.6e $cells]"
foreach group {Sequential Combinational Clock Macro Pad Total} {
  puts $summary "[format %-17s [string tolower $group]_w] [dict get $groups $group]"
}
puts $summary "clock_gates_w     [format %.6e $clock_gates]"
puts $summary "clock_tree_w      [format %.6e $clock_tree]"
puts $summary "clock_gate_count  [llength $gate_cells]"
puts $summary "vcd_pins          $read_pins"
puts $summary "unannotated_pins  $unread_pins"
close $summary

# ============================================================================
# Power by instance
# ============================================================================

# With POWER_INSTANCES set, every instance's power is written with the
# instances that its outputs drive, so that power can be summed by unit.
if {[info exists ::env(POWER_INSTANCES)] && $::env(POWER_INSTANCES) ne ""} {
  set instances [get_cells *]
  sta::redirect_string_begin
  report_power -instances $instances -digits 9
  set instance_report [sta::redirect_string_end]

  set dump [open $::env(POWER_INSTANCES).new w]
  set rows 0
  foreach line [split $instance_report "\n"] {
    if {[regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$} $line -> internal switching leakage total name]
        && [string is double -strict $total]} {
      puts $dump "power $name $total"
      incr rows
    }
  }
  if {$rows != [llength $instances]} {
    puts "POWER unread: $rows rows for [llength $instances] instances"
    exit 1
  }

  foreach inst [[ord::get_db_block] getInsts] {
    set loads {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend loads "[[$load getInst] getName]/[[$load getMTerm] getName]"
        }
      }
    }
    puts $dump "inst [$inst getName] [[$inst getMaster] getName] $loads"
  }
  close $dump
  file rename -force $::env(POWER_INSTANCES).new $::env(POWER_INSTANCES)
}
