# ----------------------------------------------------------------------------
# check_floorplan.tcl  Floorplan, pad ring and scan checks on a DEF
# ----------------------------------------------------------------------------

# Usage: openroad -exit scripts/check_floorplan.tcl with CHECK_DEF in the
# environment. Prints one line per miss and exits 1 if there is any.

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef
read_lef $kit/sg13g2_sram/lef/$buffer_master.lef
read_lef $kit/sg13g2_sram/lef/$table_master.lef
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set misses {}

proc miss {text} {
  global misses
  lappend misses $text
  puts "MISS $text"
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# ---------------------------------------------------------------- utilization
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  switch -glob -- [$master getType] {
    CORE* {
      if {![string match *fill* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
      }
    }
    BLOCK* {
      set macro_area [expr {$macro_area + $area}]
    }
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
puts [format "utilization %.3f (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
  $utilization $cell_area $macro_area $core_area]
if {$utilization < $util_min || $utilization > $util_max} {
  miss [format "utilization %.3f outside %.2f to %.2f" $utilization $util_min $util_max]
}

# ---------------------------------------------------------------- macros
proc box_overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

set macros {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  set expected {}
  if {$master eq $buffer_master && [regexp {u_buffer\D*(\d+)} $name -> index]} {
    set expected [list $buffer_x [expr {$buffer_y0 + $index * $buffer_pitch}] $buffer_orient]
  } elseif {$master eq $table_master} {
    foreach {table x y orient} $table_places {
      if {[string match *$table* $name]} {
        set expected [list $x $y $orient]
      }
    }
  } else {
    continue
  }
  set bbox [$inst getBBox]
  set box [list [um [$bbox xMin]] [um [$bbox yMin]] [um [$bbox xMax]] [um [$bbox yMax]]]
  lappend macros $name $box
  set x [expr {[lindex $box 0] - $core_x0}]
  set y [expr {[lindex $box 1] - $core_y0}]
  set orient [$inst getOrient]
  if {$expected eq ""} {
    miss "macro $name has no planned place"
    continue
  }
  lassign $expected want_x want_y want_orient
  if {abs($x - $want_x) > 0.01 || abs($y - $want_y) > 0.01} {
    miss [format "macro %s at %.3f %.3f of the core, planned %.3f %.3f" $name $x $y $want_x $want_y]
  }
  if {$orient ne $want_orient} {
    miss "macro $name is $orient, planned $want_orient"
  }
  if {[$bbox xMin] % 5 != 0 || [$bbox yMin] % 5 != 0} {
    miss "macro $name is off the manufacturing grid"
  }
  if {[$bbox xMin] < [$core xMin] || [$bbox yMin] < [$core yMin] ||
      [$bbox xMax] > [$core xMax] || [$bbox yMax] > [$core yMax]} {
    miss "macro $name leaves the core"
  }
  if {![string match *PLACED* [$inst getPlacementStatus]] &&
      ![string match FIRM [$inst getPlacementStatus]]} {
    miss "macro $name is [$inst getPlacementStatus]"
  }
  foreach {keepout x1 y1 x2 y2} $keepouts {
    set keep [list [expr {$core_x0 + $x1}] [expr {$core_y0 + $y1}] \
                   [expr {$core_x0 + $x2}] [expr {$core_y0 + $y2}]]
    if {[box_overlap $box $keep]} {
      miss "macro $name overlaps the keep-out $keepout"
    }
  }
}
if {[llength $macros] != 20} {
  miss "[expr {[llength $macros] / 2}] SRAMs found, 10 planned"
}
for {set i 0} {$i < [llength $macros]} {incr i 2} {
  for {set j [expr {$i + 2}]} {$j < [llength $macros]} {incr j 2} {
    if {[box_overlap [lindex $macros [expr {$i + 1}]] [lindex $macros [expr {$j + 1}]]]} {
      miss "macros [lindex $macros $i] and [lindex $macros $j] overlap"
    }
  }
}

# ---------------------------------------------------------------- pads
# Each pad is named as in the pad order (port bit or supply kind) and put
# on the edge that its centre is nearest to.
set die_top [um [[$block getDieArea] yMax]]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set token ""
  if {[lsearch -exact $signal_masters $master] >= 0} {
    set token [[[$inst findITerm pad] getNet] getName]
  }
  foreach kind [array names supply_masters] {
    if {$master eq $supply_masters($kind)} {
      set token $kind
    }
  }
  if {$token eq ""} {
    continue
  }
  set bbox [$inst getBBox]
  set cx [expr {([um [$bbox xMin]] + [um [$bbox xMax]]) / 2}]
  set cy [expr {([um [$bbox yMin]] + [um [$bbox yMax]]) / 2}]
  set distances [list \
    north [expr {$die_top - $cy}] south $cy \
    east [expr {$die_top - $cx}] west $cx]
  set edge ""
  set nearest 1e9
  foreach {side distance} $distances {
    if {$distance < $nearest} {
      set nearest $distance
      set edge $side
    }
  }
  switch $edge {
    north { lappend found(north) [list $cx $token] }
    south { lappend found(south) [list $cx $token] }
    east  { lappend found(east)  [list [expr {-$cy}] $token] }
    west  { lappend found(west)  [list [expr {-$cy}] $token] }
  }
}
foreach edge {north east south west} {
  set planned $pad_order($edge)
  set placed {}
  if {[info exists found($edge)]} {
    foreach pair [lsort -real -index 0 $found($edge)] {
      lappend placed [lindex $pair 1]
    }
  }
  foreach token $placed {
    if {[lsearch -exact $planned $token] < 0} {
      miss "pad $token is on the $edge edge"
    }
  }
  foreach token $planned {
    if {[lsearch -exact $placed $token] < 0} {
      miss "pad $token is missing from the $edge edge"
    }
  }
  if {[llength $placed] == [llength $planned] && $placed ne $planned} {
    for {set i 0} {$i < [llength $planned]} {incr i} {
      if {[lindex $placed $i] ne [lindex $planned $i]} {
        miss "pad [lindex $placed $i] is at place $i of the $edge edge, planned [lindex $planned $i]"
      }
    }
  }
}

# ---------------------------------------------------------------- routing layers
# Signal wires stay on Metal1 to Metal5, the supply grid on top of them.
set top_level [[[$block getTech] findLayer $top_signal] getRoutingLevel]
if {[lindex [split $signal_layers -] 1] ne $top_signal} {
  miss "signal layers $signal_layers end above $top_signal"
}
set high_layers {}
foreach layer [[$block getTech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
    lappend high_layers [$layer getName]
  }
}
set high_nets 0
set def [open $::env(CHECK_DEF)]
set in_nets 0
set net_name ""
set counted ""
while {[gets $def line] >= 0} {
  if {[regexp {^NETS } $line]} {
    set in_nets 1
  } elseif {[regexp {^END NETS} $line]} {
    break
  } elseif {$in_nets} {
    regexp {^\s*-\s+(\S+)} $line -> net_name
    foreach layer $high_layers {
      if {[regexp "\\m$layer\\M" $line] && $counted ne $net_name} {
        set counted $net_name
        incr high_nets
      }
    }
  }
}
close $def
if {$high_nets > 0} {
  miss "$high_nets signal nets route above $top_signal"
}

# TopMetal2 lines wider than 5 um keep 5 um from their neighbours where
# they run side by side for over 50 um (TM2.bR).
set tm2 {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "TopMetal2"} {
        continue
      }
      lappend tm2 [list [um [$sbox xMin]] [um [$sbox yMin]] [um [$sbox xMax]] [um [$sbox yMax]] [$net getName]]
    }
  }
}
set tm2_misses 0
for {set i 0} {$i < [llength $tm2]} {incr i} {
  lassign [lindex $tm2 $i] ax1 ay1 ax2 ay2 anet
  set a_width [expr {min($ax2 - $ax1, $ay2 - $ay1)}]
  for {set j [expr {$i + 1}]} {$j < [llength $tm2]} {incr j} {
    lassign [lindex $tm2 $j] bx1 by1 bx2 by2 bnet
    if {$anet eq $bnet} {
      continue
    }
    set b_width [expr {min($bx2 - $bx1, $by2 - $by1)}]
    if {$a_width <= 5.0 && $b_width <= 5.0} {
      continue
    }
    set run_x [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
    set run_y [expr {min($ay2, $by2) - max($ay1, $by1)}]
    set gap_x [expr {max($bx1 - $ax2, $ax1 - $bx2)}]
    set gap_y [expr {max($by1 - $ay2, $ay1 - $by2)}]
    if {($run_x > 50.0 && $gap_y >= 0 && $gap_y < 5.0) ||
        ($run_y > 50.0 && $gap_x >= 0 && $gap_x < 5.0)} {
      incr tm2_misses
      if {$tm2_misses <= 10} {
        miss [format "TopMetal2 %s and %s lines %.2f um apart at %.1f %.1f" \
          $anet $bnet [expr {max($gap_x, $gap_y)}] $ax1 $ay1]
      }
    }
  }
}
puts "TopMetal2 lines checked: [llength $tm2], too close: $tm2_misses"

# ---------------------------------------------------------------- scan
set plain 0
set scan_flops {}
set spares {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]]} {
    lappend spares $inst
  }
  if {[regexp {^sg13g2_dfrbpq?_\d+$} $master]} {
    incr plain
  } elseif {[regexp {^sg13g2_sdfrbpq?_\d+$} $master] && ![string match spare_* [$inst getName]]} {
    lappend scan_flops $inst
  }
}
if {$plain > 0} {
  miss "$plain flops are not scan flops"
}

# A flop whose scan input comes from no other flop heads a chain; before
# stitching every scan input is tied and there is no chain to count. The
# trace follows any number of buffers, inverters, delay cells and lockup
# latches, and stops at a cell seen before.
proc scan_source {inst} {
  set seen [dict create]
  for {set depth 0} {![dict exists $seen $inst]} {incr depth} {
    dict set seen $inst 1
    # Flops are followed from SCD, lockup latches from D, buffers from
    # their only input
    set pin ""
    if {$depth == 0} {
      set pin SCD
    } elseif {[regexp {_(dll|dlh)} [[$inst getMaster] getName]]} {
      set pin D
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && ($pin eq "" || [[$iterm getMTerm] getName] eq $pin)} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1 || [[lindex $inputs 0] getNet] eq "NULL"} {
      return ""
    }
    set driver ""
    foreach iterm [[[lindex $inputs 0] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match *sdfrbp* $master]} {
      return $driver
    }
    if {![regexp {_(buf|dlygate|dll|dlh|inv)} $master]} {
      return ""
    }
    set inst $driver
  }
  return ""
}

set stitched 0
set heads 0
foreach inst $scan_flops {
  set source [scan_source $inst]
  if {$source eq ""} {
    incr heads
    continue
  }
  incr stitched
  if {[string match spare_* [$source getName]]} {
    miss "scan: [$inst getName] takes its scan data from the spare [$source getName]"
  }
}
if {$stitched == 0} {
  puts "scan: [llength $scan_flops] scan flops, chains not stitched yet"
} elseif {$heads != $scan_chains} {
  miss "scan: $heads chains found, $scan_chains planned"
} else {
  puts "scan: [llength $scan_flops] scan flops in $heads chains"
}

# ---------------------------------------------------------------- spares
# Spare cells stay out of the chains: each spare flop has its scan pins on
# a tie and follows no flop, and no spare output has a load.
proc tied {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [regexp {^sg13g2_tie(lo|hi)$} [[[$other getInst] getMaster] getName]]
    }
  }
  return 0
}

set spare_flops 0
foreach inst $spares {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_tie(lo|hi)$} $master]} {
    continue
  }
  if {[regexp {^sg13g2_sdfrbpq?_\d+$} $master]} {
    incr spare_flops
    foreach pin {SCD SCE} {
      if {![tied [$inst findITerm $pin]]} {
        miss "scan: spare $name has $pin off its tie"
      }
    }
    set source [scan_source $inst]
    if {$source ne ""} {
      miss "scan: spare $name follows [$source getName] in a chain"
    }
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    if {$loads > 0} {
      miss "scan: spare $name drives loads on [$net getName] ($loads)"
    }
  }
}
if {[llength $spares] == 0} {
  puts "scan: no spare cells"
} else {
  puts "scan: [llength $spares] spare cells, $spare_flops spare flops"
}

# ---------------------------------------------------------------- verdict
if {[llength $misses] > 0} {
  puts "floorplan check: [llength $misses] misses"
  exit 1
}
puts "floorplan check: clean"
