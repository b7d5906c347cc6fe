# ----------------------------------------------------------------------------
# spares.tcl  Spare cell clusters on a grid over the core
# ----------------------------------------------------------------------------

# Sourced by place.tcl ahead of global placement, with block, dbu, core and
# the ADC capture regions in place. SPARE_PITCH gives the grid in um.

set spare_pitch $::env(SPARE_PITCH)
if {![string is double -strict $spare_pitch] || $spare_pitch <= 0.0} {
  error "spares: SPARE_PITCH $spare_pitch is not a pitch in um"
}

# ---------------------------------------------------------------- cluster
# Each cluster is two rows of 39 sites. The flop sits in reset with its
# clock and scan pins low, so every output of the cluster is a constant and
# no clock tree, scan chain or timing path reaches it. Three ties keep each
# tie net within the Liberty fanout limit of 8.
#                 net     master        pin   row
set spare_ties {
                  reset   sg13g2_tielo  L_LO  0
                  low     sg13g2_tielo  L_LO  1
                  high    sg13g2_tiehi  L_HI  1
}
#                 kind    master            row  tie    inputs
set spare_gates {
                  flop    sg13g2_sdfrbpq_1  0    reset  {D SCD SCE CLK RESET_B}
                  nand2   sg13g2_nand2_1    1    low    {A B}
                  nor2    sg13g2_nor2_1     1    low    {A B}
                  inv     sg13g2_inv_1      1    low    {A}
                  buf     sg13g2_buf_2      1    low    {A}
                  a21oi   sg13g2_a21oi_1    1    high   {A1 A2 B1}
                  mux2    sg13g2_mux2_1     1    high   {A0 A1 S}
}

# Left to right in each row, gates ahead of the ties: kind, master, row,
# offset and the tie net of each input
set spare_db [ord::get_db]
set spare_layout {}
array set spare_row_width {0 0 1 0}
foreach {kind master row tie inputs} $spare_gates {
  lappend spare_layout [list $kind $master $row $spare_row_width($row) [lmap pin $inputs {list $pin $tie}]]
  incr spare_row_width($row) [[$spare_db findMaster $master] getWidth]
}
foreach {net master pin row} $spare_ties {
  lappend spare_layout [list tie_$net $master $row $spare_row_width($row) [list [list $pin $net]]]
  incr spare_row_width($row) [[$spare_db findMaster $master] getWidth]
}
set spare_width [expr {max($spare_row_width(0), $spare_row_width(1))}]

# ---------------------------------------------------------------- rows
# Row pieces by origin y, as cut around the SRAM halos
set spare_rows [dict create]
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  set site [[$row getSite] getWidth]
  set length [expr {[$row getSiteCount] * [$row getSpacing]}]
  dict lappend spare_rows $y [list $x [expr {$x + $length}] [$row getOrient] $site]
  set spare_row_height [[$row getSite] getHeight]
}
set spare_row_base [tcl::mathfunc::min {*}[dict keys $spare_rows]]
set spare_height [expr {2 * $spare_row_height}]

proc spare_row_piece {y x0 x1} {
  global spare_rows
  if {![dict exists $spare_rows $y]} {
    return ""
  }
  foreach piece [dict get $spare_rows $y] {
    lassign $piece low high
    if {$low <= $x0 && $x1 <= $high} {
      return $piece
    }
  }
  return ""
}

# ---------------------------------------------------------------- obstacles
# SRAM halos, placement blockages, the capture regions and any cell that is
# already placed in the core
set spare_halo [expr {round($macro_halo * $dbu)}]
set spare_obstacles {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set status [$inst getPlacementStatus]
  if {[[$inst getMaster] isBlock]} {
    lappend spare_obstacles [list [expr {[$box xMin] - $spare_halo}] [expr {[$box yMin] - $spare_halo}] \
                                  [expr {[$box xMax] + $spare_halo}] [expr {[$box yMax] + $spare_halo}]]
  } elseif {$status in {PLACED FIRM LOCKED FIXED COVER} && [$box xMax] > [$core xMin] && [$box xMin] < [$core xMax]
             && [$box yMax] > [$core yMin] && [$box yMin] < [$core yMax]} {
    lappend spare_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend spare_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend spare_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc spare_clear {x0 y0 x1 y1} {
  global spare_obstacles
  foreach box $spare_obstacles {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
      return 0
    }
  }
  return 1
}

# ---------------------------------------------------------------- grid
# Clusters take every other point of a grid centred on the core, in a
# checkerboard. Every point of the core is then within one pitch of wire
# (x plus y) of a cluster centre, as on the full grid, with half the cells.
# A point whose cluster does not fit takes the nearest legal place within a
# third of the pitch, in steps of ten sites and one row, or stays empty.
set spare_step  [expr {round($spare_pitch * $dbu)}]
set spare_reach [expr {$spare_step / 3}]
set spare_columns [expr {int(floor([$core dx] / double($spare_step)))}]
set spare_lines   [expr {int(floor([$core dy] / double($spare_step)))}]
set spare_x0 [expr {[$core xMin] + ([$core dx] - ($spare_columns - 1) * $spare_step) / 2}]
set spare_y0 [expr {[$core yMin] + ([$core dy] - ($spare_lines - 1) * $spare_step) / 2}]

set spare_offsets {}
set spare_site [lindex [dict get $spare_rows $spare_row_base] 0 3]
set spare_x_step [expr {10 * $spare_site}]
set spare_reach_rows  [expr {$spare_reach / $spare_row_height}]
set spare_reach_steps [expr {$spare_reach / $spare_x_step}]
for {set dy -$spare_reach_rows} {$dy <= $spare_reach_rows} {incr dy} {
  for {set dx -$spare_reach_steps} {$dx <= $spare_reach_steps} {incr dx} {
    lappend spare_offsets [list [expr {abs($dx * $spare_x_step) + abs($dy * $spare_row_height)}] \
                                [expr {$dx * $spare_x_step}] $dy]
  }
}
set spare_offsets [lsort -integer -index 0 $spare_offsets]

set spare_sites {}
set spare_moved 0
set spare_empty {}
for {set line 0} {$line < $spare_lines} {incr line} {
  for {set column 0} {$column < $spare_columns} {incr column} {
    if {($column + $line) % 2} {
      continue
    }
    set centre_x [expr {$spare_x0 + $column * $spare_step}]
    set centre_y [expr {$spare_y0 + $line * $spare_step}]
    set base_row [expr {round(($centre_y - $spare_height / 2.0 - $spare_row_base) / double($spare_row_height))}]
    set found ""
    foreach offset $spare_offsets {
      lassign $offset distance dx dy
      set y [expr {$spare_row_base + ($base_row + $dy) * $spare_row_height}]
      if {![dict exists $spare_rows $y]} {
        continue
      }
      set origin [lindex [dict get $spare_rows $y] 0 0]
      set x [expr {$origin + round(($centre_x - $spare_width / 2.0 + $dx - $origin) / double($spare_site)) * $spare_site}]
      set lower [spare_row_piece $y $x [expr {$x + $spare_width}]]
      set upper [spare_row_piece [expr {$y + $spare_row_height}] $x [expr {$x + $spare_width}]]
      if {$lower eq "" || $upper eq ""} {
        continue
      }
      if {![spare_clear $x $y [expr {$x + $spare_width}] [expr {$y + $spare_height}]]} {
        continue
      }
      set found [list $column $line $x $y [lindex $lower 2] [lindex $upper 2] $distance]
      break
    }
    if {$found eq ""} {
      lappend spare_empty "${column}_$line"
      continue
    }
    lappend spare_sites $found
    if {[lindex $found end] > 0} {
      incr spare_moved
    }
    lappend spare_obstacles [list [lindex $found 2] [lindex $found 3] \
      [expr {[lindex $found 2] + $spare_width}] [expr {[lindex $found 3] + $spare_height}]]
  }
}

# ---------------------------------------------------------------- insert
set spare_design_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match CORE* [$master getType]] && ![regexp {_(fill|decap|tap)} [$master getName]]} {
    incr spare_design_cells
  }
}

array set spare_def_orient {R0 N  MX FS  R180 S  MY FN}
set spare_report [open $reports/spares.rpt w]
puts $spare_report [format "# %-26s %-17s %9s %9s %-6s %s" instance cell "x um" "y um" orient cluster]
set spare_held {}
foreach site $spare_sites {
  lassign $site column line x y lower_orient upper_orient
  set prefix spare_${column}_$line
  foreach {net master pin row} $spare_ties {
    set tie_net($net) [odb::dbNet_create $block ${prefix}_$net]
    lappend spare_held $tie_net($net)
  }
  foreach cell $spare_layout {
    lassign $cell kind master row offset connections
    set inst [odb::dbInst_create $block [$spare_db findMaster $master] ${prefix}_$kind]
    foreach connection $connections {
      lassign $connection pin net
      [$inst findITerm $pin] connect $tie_net($net)
    }
    set orient [expr {$row ? $upper_orient : $lower_orient}]
    set cell_x [expr {$x + $offset}]
    set cell_y [expr {$y + $row * $spare_row_height}]
    $inst setOrient $orient
    $inst setLocation $cell_x $cell_y
    $inst setPlacementStatus FIRM
    lappend spare_held $inst
    puts $spare_report [format "  %-26s %-17s %9.3f %9.3f %-6s %s" [$inst getName] $master \
      [expr {$cell_x / double($dbu)}] [expr {$cell_y / double($dbu)}] $spare_def_orient($orient) ${column}_$line]
  }
}

# ---------------------------------------------------------------- supplies and hold
global_connect
foreach item $spare_held {
  $item setDoNotTouch 1
}

set spare_cells [expr {[llength $spare_sites] * [llength $spare_layout]}]
set spare_share [expr {100.0 * $spare_cells / $spare_design_cells}]
set spare_line [format "spares: %d clusters of %d cells on a %.0f um grid, %d moved, %d points empty, %d cells (%.2f%% of %d)" \
  [llength $spare_sites] [llength $spare_layout] $spare_pitch $spare_moved [llength $spare_empty] \
  $spare_cells $spare_share $spare_design_cells]
puts $spare_report "# $spare_line"
puts $spare_report "# empty points: $spare_empty"
close $spare_report
puts $spare_line
