# ----------------------------------------------------------------------------
# spare_list.tcl  Spare cells of a layout with their places
# ----------------------------------------------------------------------------

# The table is written only if every spare is fixed, held and unloaded.

read_db $::env(SPARE_DB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set misses {}

proc miss {text} {
  global misses
  lappend misses $text
  puts "MISS $text"
}

# DEF names of the orientations
array set def_orient {
  R0 N  R90 W  R180 S  R270 E  MY FN  MYR90 FE  MX FS  MXR90 FW
}

# ---------------------------------------------------------------- spares
set rows {}
set clusters {}
set flops 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {![regexp {^spare_(\d+_\d+)_\w+$} $name -> cluster]} {
    miss "$name is not named spare_<column>_<row>_<kind>"
    set cluster ?
  }
  lassign [$inst getLocation] x y
  lappend rows [list $name $master [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
    $def_orient([$inst getOrient]) $cluster]
  dict incr clusters $cluster
  if {[string match sg13g2_sdfrbp* $master]} {
    incr flops
  }

  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    miss "$name is [$inst getPlacementStatus], not FIXED"
  }
  if {![$inst isDoNotTouch]} {
    miss "$name is not held (dont_touch)"
  }

  # Tie outputs may reach spare pins only, every other output nothing
  set tie [regexp {^sg13g2_tie(lo|hi)$} $master]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      if {$net eq "NULL"} {
        miss "$name has no supply on [[$iterm getMTerm] getName]"
      }
      continue
    }
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    set loads [llength [$net getBTerms]]
    foreach other [$net getITerms] {
      if {$other eq $iterm} {
        continue
      }
      if {!$tie || ![string match spare_* [[$other getInst] getName]]} {
        incr loads
      }
    }
    if {$loads > 0} {
      miss "$name drives loads on [$net getName] ($loads)"
    }
  }
}

# ---------------------------------------------------------------- table
set count_line [format "spares: %d cells in %d clusters, %d flops" \
  [llength $rows] [dict size $clusters] $flops]
puts $count_line
if {[llength $rows] == 0} {
  miss "no spare cell in $::env(SPARE_DB)"
}
if {[llength $misses] > 0} {
  puts "spare list: [llength $misses] misses, no table written"
  exit 1
}

set channel [open $::env(SPARE_OUT) w]
puts $channel [format "# %-26s %-17s %9s %9s %-6s %s" instance cell "x um" "y um" orient cluster]
foreach row [lsort -dictionary -index 0 $rows] {
  lassign $row name master x y orient cluster
  puts $channel [format "  %-26s %-17s %9.3f %9.3f %-6s %s" $name $master $x $y $orient $cluster]
}
puts $channel "# $count_line"
close $channel
puts "spare list: [llength $rows] cells written to $::env(SPARE_OUT)"
