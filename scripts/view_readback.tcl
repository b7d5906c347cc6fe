# ----------------------------------------------------------------------------
# view_readback.tcl  Board timing of the chip from its views
# ----------------------------------------------------------------------------

set views   $::env(VIEWS_DIR)
set corner  $::env(CORNER)
set name    $::env(DESIGN_NICKNAME)
set top     $::env(DESIGN_NAME)
set figures $::env(READBACK_FIGURES)

set work $views/readback
file mkdir $work

# ============================================================================
# Views
# ============================================================================

read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $views/$name.lef
read_liberty $views/${name}_$corner.lib

# ---------------------------------------------------------------- pins
# The board is built from the abstract's signal pins, and the model must
# give every one of them with the same direction.
proc lef_pins {file macro} {
  set pins {}
  set inside 0
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      MACRO     { set inside [expr {[lindex $words 1] eq $macro}] }
      PIN       { if {$inside} { set pin [lindex $words 1] } }
      DIRECTION { if {$inside} { dict set pins $pin [string tolower [lindex $words 1]] } }
      USE {
        if {$inside && [lindex $words 1] in {POWER GROUND}} { dict unset pins $pin }
      }
    }
  }
  close $channel
  return $pins
}

set pins [lef_pins $views/$name.lef $top]
if {[dict size $pins] == 0} {
  error "readback: no pins of $top in $name.lef"
}

set model_pins {}
foreach lib_pin [get_lib_pins ${name}_$corner/$top/*] {
  dict set model_pins [get_full_name $lib_pin] [get_property $lib_pin direction]
}
set mismatches 0
dict for {pin direction} $pins {
  if {![dict exists $model_pins $pin]} {
    puts "readback: $pin of the abstract is missing from the model"
    incr mismatches
  } elseif {[dict get $model_pins $pin] ne $direction} {
    puts "readback: $pin is $direction in the abstract, [dict get $model_pins $pin] in the model"
    incr mismatches
  }
}
dict for {pin direction} $model_pins {
  set bits [dict filter $model_pins key "$pin\\\[*"]
  if {[dict size $bits] == 0 && ![dict exists $pins $pin]} {
    puts "readback: $pin of the model is missing from the abstract"
    incr mismatches
  }
}
if {$mismatches > 0} {
  error "readback: abstract and model differ in $mismatches pins"
}

# ============================================================================
# Board
# ============================================================================

# Board nets carry the chip's pin names, buses whole, so that the port
# groups below name the same ports as the chip's own constraints.
set buses {}
dict for {pin direction} $pins {
  if {[regexp {^(\w+)\[(\d+)\]$} $pin -> bus bit]} {
    dict lappend buses $bus $bit
    dict set bus_direction $bus $direction
  } else {
    dict set buses $pin {}
    dict set bus_direction $pin $direction
  }
}

set board ${name}_board
set netlist $work/${board}_$corner.v
set channel [open $netlist w]
puts $channel "module $board ([join [dict keys $buses] {, }]);"
dict for {bus bits} $buses {
  set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
  puts $channel "  [dict get $bus_direction $bus] $range$bus;"
}
set connections {}
foreach bus [dict keys $buses] {
  lappend connections ".$bus\($bus\)"
}
puts $channel "  $top u_chip ([join $connections {, }]);"
puts $channel "endmodule"
close $channel

read_verilog $netlist
link_design $board

# ============================================================================
# Board conditions
# ============================================================================

set_units -time ns -capacitance pF

# ---------------------------------------------------------------- clocks
if {![info exists ::env(CORE_PERIOD)] || ![string is double -strict $::env(CORE_PERIOD)]} {
  error "view_readback: CORE_PERIOD must give the core clock period in ns"
}
set core_period $::env(CORE_PERIOD)
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name adc_dclk -period  20.000 [get_ports adc_dclk]
create_clock -name ring_clk -period 100.000 [get_ports ring_clk]
create_generated_clock -name evt_clk -source [get_ports clk_core] -divide_by 2 \
    [get_pins u_chip/evt_clk]
set_propagated_clock [all_clocks]

# The clocks take the uncertainty of the chip's constraints as their jitter
# on the board. No derate is set, because the models carry the chip's own.
set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold  0.050 [all_clocks]

set_load 10.0 [all_outputs]

# ---------------------------------------------------------------- ADC window
# Valid from 2.0 ns before to 2.0 ns after each edge, so data launched at
# one edge changes 2.0 to 8.0 ns after it.
set adc_pins [get_ports adc_data*]
set_input_delay -clock adc_dclk -max 8.0 $adc_pins
set_input_delay -clock adc_dclk -min 2.0 $adc_pins
set_input_delay -clock adc_dclk -clock_fall -max 8.0 -add_delay $adc_pins
set_input_delay -clock adc_dclk -clock_fall -min 2.0 -add_delay $adc_pins

# ---------------------------------------------------------------- event port
# Setup 3.0 ns and hold 1.0 ns at the rising edge of evt_clk, with no
# exception, since the model's data arcs count from its falling edge.
set_output_delay -clock evt_clk -max  3.0 [get_ports evt_data*]
set_output_delay -clock evt_clk -min -1.0 [get_ports evt_data*]

# ---------------------------------------------------------------- ring
# Inputs change 2.0 to 12.0 ns after the rising edge, and ring_dout must
# change within the same window at the next chip of the chain.
set_input_delay  -clock ring_clk -max 12.0 [get_ports {ring_din ring_load}]
set_input_delay  -clock ring_clk -min  2.0 [get_ports {ring_din ring_load}]
set_output_delay -clock ring_clk -max 88.0 [get_ports ring_dout]
set_output_delay -clock ring_clk -min -2.0 [get_ports ring_dout]

# ============================================================================
# Figures
# ============================================================================

# Worst slack of one port group at one clock edge, or "none" where the
# model times no path at some port of the group. Inputs are taken by the
# edge that captures them, outputs by the edge that their board delay
# counts from, which is the rising one for both output groups.
proc group_slack {group edge delay} {
  switch -- $group {
    adc      { set ports [get_ports adc_data*];            set side from; set clock adc_dclk }
    ring_in  { set ports [get_ports {ring_din ring_load}]; set side from; set clock ring_clk }
    evt      { set ports [get_ports evt_data*];            set side to }
    ring_out { set ports [get_ports ring_dout];            set side to }
    default  { error "readback: unknown port group $group" }
  }
  if {$side eq "to" && $edge ne "rise"} {
    error "readback: $group counts from the rising edge only"
  }
  set worst {}
  foreach port $ports {
    if {$side eq "from"} {
      set ends [list -from $port -${edge}_to [get_clocks $clock]]
    } else {
      set ends [list -to $port]
    }
    set paths [find_timing_paths {*}$ends -path_delay $delay -group_path_count 1]
    if {[llength $paths] == 0} {
      puts "readback: no $delay path at [get_full_name $port]"
      return none
    }
    set slack [get_property [lindex $paths 0] slack]
    if {$worst eq {} || $slack < $worst} {
      set worst $slack
    }
  }
  return [format %.3f $worst]
}

foreach figure $figures {
  lassign [split $figure /] group edge
  set setup [group_slack $group $edge max]
  set hold  [group_slack $group $edge min]
  puts "readback $group $edge $corner setup $setup hold $hold"
}
