# ----------------------------------------------------------------------------
# clock_wires.tcl  Routed shapes of the clock nets for the fill
# ----------------------------------------------------------------------------

read_db $::env(WIRES_DB)
set block [ord::get_db_block]

# ---------------------------------------------------------------- capture tree
# The ADC capture tree is traced from the capture registers' clock pins up
# through buffers, inverters and clock gates to the ADC clock mux.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set capture_nets [dict create]
set registers 0
foreach inst [$block getInsts] {
  if {![string match {u_core.u_adc_capture.g_pins*half*} [$inst getName]]} {
    continue
  }
  incr registers
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL" && ![dict exists $capture_nets [$net getName]]} {
    dict set capture_nets [$net getName] 1
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      set net [[[$driver getInst] findITerm A] getNet]
    } elseif {[string match sg13g2_*lgcp_* $master]} {
      set net [[[$driver getInst] findITerm CLK] getNet]
    } else {
      break
    }
  }
}
if {$registers != 96} {
  error "clock_wires: $registers ADC capture registers, 96 expected"
}

# The rest of the ADC clock tree is traced down from the ADC clock mux,
# since sign-off counts the capture registers from the mean arrival of all
# its registers.
set adc_nets [dict create]
set mux [$block findInst u_core.u_clock_ctrl.u_adc_mux.u_cell]
if {$mux eq "NULL"} {
  error "clock_wires: no ADC clock mux"
}
set front [list [[$mux findITerm X] getNet]]
while {[llength $front] > 0} {
  set net [lindex $front 0]
  set front [lrange $front 1 end]
  if {[dict exists $adc_nets [$net getName]]} {
    continue
  }
  dict set adc_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]
        || [string match sg13g2_*lgcp_* $master]} {
      set output [[[$iterm getInst] findITerm [expr {[string match *lgcp* $master] ? "GCLK" : [string match *inv* $master] ? "Y" : "X"}]] getNet]
      if {$output ne "NULL"} {
        lappend front $output
      }
    }
  }
}

# ---------------------------------------------------------------- shapes
# Every net of the trees, gated branches included, carries the CLOCK type;
# the forwarded evt_clk is data up to its pad.
set shape [odb::new_dbShape]
set walker [odb::new_dbWireShapeItr]
set nets 0
set count 0
set dump [open $::env(WIRES_OUT).part w]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr nets
  set kind clock
  if {[dict exists $capture_nets [$net getName]]} {
    set kind capture
  } elseif {[dict exists $adc_nets [$net getName]]} {
    set kind adc
  }
  $walker begin $wire
  while {[$walker next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    puts $dump "[[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $kind"
    incr count
  }
}
close $dump
file rename -force $::env(WIRES_OUT).part $::env(WIRES_OUT)

if {$nets == 0} {
  error "clock_wires: no routed clock net in $::env(WIRES_DB)"
}
puts "clock_wires: $count shapes on $nets clock nets, [dict size $adc_nets] in the ADC clock tree,\
  [dict size $capture_nets] of them to the capture registers"
