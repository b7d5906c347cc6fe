# ----------------------------------------------------------------------------
# place.tcl  Global placement and placed timing at the slow corner
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
load_stage grid

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set reports $::env(REPORTS_DIR)
file mkdir $reports

set_routing_layers -signal $signal_layers

# ---------------------------------------------------------------- pads
# No buffer goes between a port and its pad. The core side of each pad is
# left to repair like any other net, since it carries the clocks and resets.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[lsearch -exact $signal_masters $master] < 0} {
    continue
  }
  set port_net [[$inst findITerm pad] getNet]
  set_dont_touch [get_nets [$port_net getName]]
  set pad_by_port([$port_net getName]) $inst
}

# ---------------------------------------------------------------- ADC capture
# The pin gate and the first registers behind each ADC data pad, through
# buffers, inverters and delay cells, are held in a small region of the core right in
# front of that pad. In a band along the whole edge the adc_dclk net pulls
# them towards the FIFO, hundreds of microns away from their pads.
proc capture_registers {net} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 5 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {dfrbp|dll|dlh} $master]} {
          lappend found $iterm
        } elseif {[regexp {_(buf|dlygate|inv)_} $master] || [string match *g_pin_gate* [$inst getName]]} {
          if {[string match *g_pin_gate* [$inst getName]]} {
            lappend ::pin_gates $inst
          }
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
foreach edge {north east} {
  set members 0
  foreach item $pad_order($edge) {
    if {![string match adc_data* $item]} {
      continue
    }
    set pad $pad_by_port($item)
    set box [$pad getBBox]
    if {$edge eq "north"} {
      set low  [expr {max([$box xMin] / double($dbu), $core_x0)}]
      set high [expr {min([$box xMax] / double($dbu), $core_x1)}]
      set area [list $low [expr {$core_y1 - $capture_depth}] $high $core_y1]
    } else {
      set low  [expr {max([$box yMin] / double($dbu), $core_y0)}]
      set high [expr {min([$box yMax] / double($dbu), $core_y1)}]
      set area [list [expr {$core_x1 - $capture_depth}] $low $core_x1 $high]
    }
    set region [odb::dbRegion_create $block capture_[$pad getName]]
    odb::dbBox_create $region {*}[lmap value $area {expr {round($value * $dbu)}}]
    set net [[$pad findITerm p2c] getNet]
    set ::pin_gates {}
    set registers [capture_registers $net]
    foreach inst $::pin_gates {
      $region addInst $inst
    }
    foreach iterm $registers {
      set inst [$iterm getInst]
      $region addInst $inst
      lappend capture_pins $edge [$inst getName]/[[$iterm getMTerm] getName]
      incr members
    }
  }
  puts "capture $edge: $members registers"
}

# ---------------------------------------------------------------- spares
if {[info exists ::env(SPARE_PITCH)] && $::env(SPARE_PITCH) ne "" && $::env(SPARE_PITCH) != 0} {
  source [file join [file dirname [info script]] spares.tcl]
}

# ---------------------------------------------------------------- placement
set timing_driven {}
if {$::env(GPL_TIMING_DRIVEN)} {
  set timing_driven -timing_driven
}
set routability_driven {}
if {$::env(GPL_ROUTABILITY_DRIVEN)} {
  set routability_driven -routability_driven
}
global_placement -density $::env(PLACE_DENSITY) {*}$timing_driven {*}$routability_driven

# ---------------------------------------------------------------- ADC lane state
# The lane state registers run on adc_dclk but take their inputs from the
# ring and configuration logic, which pulls them hundreds of microns from the
# rest of the ADC domain. The tree builder then balances them with extra
# levels on every adc_dclk edge. They go beside the FIFO write pointer.
set anchor_x 0
set anchor_y 0
set anchors 0
foreach inst [$block getInsts] {
  if {[string match *u_sample_fifo.write_gray* [$inst getName]]} {
    lassign [$inst getLocation] x y
    set anchor_x [expr {$anchor_x + $x}]
    set anchor_y [expr {$anchor_y + $y}]
    incr anchors
  }
}
if {$anchors == 0} {
  error "place: no FIFO write pointer to hold the ADC lane state beside"
}
set lane_state_patterns {*u_adc_capture.u_frame_sync.* *u_adc_capture.frame_delay* *u_adc_capture.chan_seen*
  *u_adc_capture.u_state_gate.* *u_reset_ctrl.u_adc_chip_sync.*}
set moved 0
foreach inst [$block getInsts] {
  foreach pattern $lane_state_patterns {
    if {[string match $pattern [$inst getName]]} {
      $inst setLocation [expr {$anchor_x / $anchors}] [expr {$anchor_y / $anchors}]
      incr moved
      break
    }
  }
}
puts "lane state: $moved cells beside the FIFO write pointer"

estimate_parasitics -placement
repair_design
detailed_placement
global_connect
check_placement

# ---------------------------------------------------------------- timing
# Ideal clocks with 5% on-chip variation, at the slow corner
set_timing_derate -early [expr {1.0 - $::env(TIMING_DERATE)}]
set_timing_derate -late  [expr {1.0 + $::env(TIMING_DERATE)}]
estimate_parasitics -placement

set timing $reports/timing_place.rpt
report_checks -corner slow -path_delay max -group_path_count 10 \
  -fields {slew cap fanout} -digits 3 > $timing
report_checks -corner slow -path_delay min -group_path_count 5 -digits 3 >> $timing
report_wns >> $timing
report_tns >> $timing
report_worst_slack -max
report_wns
report_tns

# ---------------------------------------------------------------- ADC window
# With ideal clocks the capture clock arrives at time zero. A tree of
# insertion T (pad included) takes 1.05 T from hold slack and gives 0.95 T
# to setup slack, which bounds T from both sides for each clock edge.
set channel [open $reports/adc_capture.rpt w]
set late  [expr {1.0 + $::env(TIMING_DERATE)}]
set early [expr {1.0 - $::env(TIMING_DERATE)}]
foreach {side pin} $capture_pins {
  foreach delay {max min} {
    set path_end [lindex [find_timing_paths -to [get_pins $pin] -path_delay $delay -corner slow] 0]
    if {$path_end eq ""} {
      continue
    }
    set edge [string map {^ rise v fall} [[$path_end target_clk_edge] transition]]
    set slack [sta::time_sta_ui [$path_end slack]]
    set key $delay,$edge
    if {![info exists worst($key)] || $slack < $worst($key)} {
      set worst($key) $slack
      set worst_pin($key) "$side $pin"
    }
  }
}
foreach key [lsort [array names worst]] {
  lassign [split $key ,] delay edge
  if {$delay eq "max"} {
    set bound [format "insertion at least %6.3f ns" [expr {max(0.0, -$worst($key) / $early)}]]
  } else {
    set bound [format "insertion at most  %6.3f ns" [expr {$worst($key) / $late}]]
  }
  set line [format "%-4s %-5s slack %7.3f ns  %s  %s" $delay $edge $worst($key) $bound $worst_pin($key)]
  puts $channel $line
  puts "adc $line"
}
close $channel

# The adc_dclk pad's own rise and fall delays count into that insertion.
set clock_pad [$pad_by_port(adc_dclk) getName]
report_dcalc -from [get_pins $clock_pad/pad] -to [get_pins $clock_pad/p2c] \
  -corner slow -digits 3 >> $reports/adc_capture.rpt

# ---------------------------------------------------------------- results
set base $::env(RESULTS_ROOT)/place/$::env(DESIGN_NICKNAME)_place
write_db $base.odb
write_def $base.def
# Bond pads, pad ring corners and fillers hold no logic, and a bond pad's
# pin has no direction, which equivalence checking takes for a driver.
write_verilog -remove_cells {bondpad_70x70 sg13g2_Corner sg13g2_Filler*} $base.v
write_sdc $base.sdc
