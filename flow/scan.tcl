# ----------------------------------------------------------------------------
# scan.tcl  Replacement of every flop by its scan twin
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
load_stage floorplan

set db    [ord::get_db]
set block [ord::get_db_block]

# ---------------------------------------------------------------- scan enable
# The core side of the scan_en pad, found through the port on its pad pin
set scan_enable ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_IOPadIn"} {
    continue
  }
  if {[[[$inst findITerm pad] getNet] getName] eq "scan_en"} {
    set scan_enable [[$inst findITerm p2c] getNet]
  }
}
if {$scan_enable eq ""} {
  error "no core net behind the scan_en pad"
}

# ---------------------------------------------------------------- swap
# Scan data stays tied low until the chains are stitched after placement.
# One tie cell serves up to 16 flops of one module.
set tie_master [$db findMaster sg13g2_tielo]
set tie_fanout 16
set swapped 0
set ties 0

proc tie_net {module} {
  global block tie_master tie_fanout tie_use tie_nets ties
  if {![info exists tie_use($module)] || $tie_use($module) >= $tie_fanout} {
    set tie [odb::dbInst_create $block $tie_master scan_tie_$ties]
    set net [odb::dbNet_create $block scan_tie_net_$ties]
    incr ties
    [$tie findITerm L_LO] connect $net
    set tie_nets($module) $net
    set tie_use($module) 0
  }
  incr tie_use($module)
  return $tie_nets($module)
}

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^sg13g2_(dfrbpq?_\d+)$} $master_name -> flop]} {
    continue
  }
  set scan_master [$db findMaster sg13g2_s$flop]
  if {$scan_master eq "NULL"} {
    error "no scan flop for $master_name"
  }

  set name [$inst getName]
  set scan_inst [odb::dbInst_create $block $scan_master ${name}__scan]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  regsub {\.[^.]*$} $name "" module
  [$scan_inst findITerm SCD] connect [tie_net $module]

  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}

global_connect
puts "scan: $swapped flops swapped, $ties tie cells"

save_stage scan
