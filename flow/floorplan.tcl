# ----------------------------------------------------------------------------
# floorplan.tcl  Die, pad ring, SRAM placement and keep-outs
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

read_verilog $::env(SYNTH_NETLIST_FILES)
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- die and core
set core_top [expr {$core_margin + $core_size}]
initialize_floorplan \
  -die_area  [list 0 0 $die_size $die_size] \
  -core_area [list $core_margin $core_margin $core_top $core_top] \
  -site      $site_name

# Tracks on the cells' grid rather than the LEF pitches
make_tracks Metal1    -x_offset 0.00 -x_pitch 0.48 -y_offset 0.00 -y_pitch 0.42
make_tracks Metal2    -x_offset 0.00 -x_pitch 0.48 -y_offset 0.00 -y_pitch 0.42
make_tracks Metal3    -x_offset 0.00 -x_pitch 0.48 -y_offset 0.00 -y_pitch 0.42
make_tracks Metal4    -x_offset 0.00 -x_pitch 0.48 -y_offset 0.00 -y_pitch 0.42
make_tracks Metal5    -x_offset 0.00 -x_pitch 0.48 -y_offset 0.00 -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.00 -x_pitch 4.00 -y_offset 2.00 -y_pitch 4.00

# ---------------------------------------------------------------- pad ring
make_io_sites \
  -horizontal_site sg13g2_ioSite \
  -vertical_site   sg13g2_ioSite \
  -corner_site     sg13g2_cornerSite \
  -offset          $io_offset

# Signal pads by the port on their pad pin, supply pads by master
set ring_pads {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[lsearch -exact $signal_masters $master] >= 0} {
    set net [[$inst findITerm pad] getNet]
    set signal_pad([$net getName]) [$inst getName]
    lappend ring_pads [$inst getName]
  }
  foreach kind [array names supply_masters] {
    if {$master eq $supply_masters($kind)} {
      lappend supply_pads($kind) [$inst getName]
      lappend ring_pads [$inst getName]
    }
  }
}
# Supply pads are taken edge by edge in the order north, east, south, west,
# so each one is ordered by the edge letter and number in its name.
foreach kind [array names supply_pads] {
  set ranked {}
  foreach name $supply_pads($kind) {
    regexp {^u_pad_([nesw])([0-9]+)_} $name -> side number
    lappend ranked [list [string first $side nesw] [scan $number %d] $name]
  }
  set ranked [lsort -integer -index 0 [lsort -integer -index 1 $ranked]]
  set supply_pads($kind) {}
  foreach entry $ranked {
    lappend supply_pads($kind) [lindex $entry 2]
  }
}

# Supply pads that would abut get a filler between them. What is left of
# the row is spread evenly over the gaps, so pads keep whole-micron sites.
set row_start [expr {$io_offset + $pad_depth}]
set row_length [expr {$die_size - 2 * $row_start}]
foreach {edge row} {north IO_NORTH east IO_EAST south IO_SOUTH west IO_WEST} {
  set names {}
  set kinds {}
  foreach item $pad_order($edge) {
    if {[info exists supply_masters($item)]} {
      set pads $supply_pads($item)
      if {![string match "u_pad_[string index $edge 0]*" [lindex $pads 0]]} {
        error "supply pad [lindex $pads 0] is not named for the $edge edge"
      }
      lappend names [lindex $pads 0]
      set supply_pads($item) [lrange $pads 1 end]
      lappend kinds supply
    } else {
      lappend names $signal_pad($item)
      lappend kinds signal
    }
  }
  set count [llength $names]
  set gaps [lrepeat [expr {$count + 1}] 0.0]
  for {set i 1} {$i < $count} {incr i} {
    if {[lindex $kinds $i] eq "supply" && [lindex $kinds [expr {$i - 1}]] eq "supply"} {
      lset gaps $i $supply_gap
    }
  }
  set spare [expr {$row_length - $count * $pad_width - [tcl::mathop::+ {*}$gaps]}]
  if {$spare < 0} {
    error "the $edge edge is $spare um short of its pads"
  }
  set share [expr {floor($spare / ($count + 1))}]
  set rest  [expr {int($spare - $share * ($count + 1))}]
  for {set i 0} {$i <= $count} {incr i} {
    lset gaps $i [expr {[lindex $gaps $i] + $share}]
  }
  lset gaps [expr {$count / 2}] [expr {[lindex $gaps [expr {$count / 2}]] + $rest}]

  # East and west rows count from the south, the order from the north
  if {$edge in {east west}} {
    set names [lreverse $names]
    set gaps  [lreverse $gaps]
  }
  set position $row_start
  for {set i 0} {$i < $count} {incr i} {
    set position [expr {$position + [lindex $gaps $i]}]
    place_pad -row $row -location $position [lindex $names $i]
    set position [expr {$position + $pad_width}]
  }
}

# Supply nets by pin name, so that the ring's abutting pins join them
add_global_connection -net VDD   -pin_pattern {^vdd$}   -power
add_global_connection -net VSS   -pin_pattern {^vss$}   -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
add_global_connection -net VDD   -pin_pattern {^VDD$}   -power
add_global_connection -net VSS   -pin_pattern {^VSS$}   -ground
add_global_connection -net VDD   -pin_pattern {^VDD!$}  -power
add_global_connection -net VDD   -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS   -pin_pattern {^VSS!$}  -ground

place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 \
    sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment
place_bondpad -bond bondpad_70x70 -offset [list 5.0 [expr {-$io_offset / 2}]] $ring_pads
remove_io_rows

# ---------------------------------------------------------------- SRAMs
# Plan coordinates count from the core's lower left corner.
set core    [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]

proc place_sram {inst x y orient} {
  global core_x0 core_y0
  set grid 0.005
  set x [expr {round(($core_x0 + $x) / $grid) * $grid}]
  set y [expr {round(($core_y0 + $y) / $grid) * $grid}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
}

set placed_buffers 0
set placed_tables  0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq $buffer_master && [regexp {u_buffer\D*(\d+)} $name -> index]} {
    place_sram $inst $buffer_x [expr {$buffer_y0 + $index * $buffer_pitch}] $buffer_orient
    incr placed_buffers
  }
  if {$master eq $table_master} {
    foreach {table x y orient} $table_places {
      if {[string match *$table* $name]} {
        place_sram $inst $x $y $orient
        incr placed_tables
      }
    }
  }
}
if {$placed_buffers != 8 || $placed_tables != 2} {
  error "placed $placed_buffers buffer and $placed_tables table SRAMs, not 8 and 2"
}

# ---------------------------------------------------------------- rows and keep-outs
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

foreach {name x1 y1 x2 y2} $keepouts {
  create_blockage -region [list \
    [expr {$core_x0 + $x1}] [expr {$core_y0 + $y1}] \
    [expr {$core_x0 + $x2}] [expr {$core_y0 + $y2}]]
}

save_stage floorplan
