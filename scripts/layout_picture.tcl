# ----------------------------------------------------------------------------
# layout_picture.tcl  PNG of a layout from its DEF
# ----------------------------------------------------------------------------

# Usage: openroad -exit scripts/layout_picture.tcl with LAYOUT_DEF and
# LAYOUT_PNG in the environment (QT_QPA_PLATFORM=offscreen without a display).
# LAYOUT_VIEW picks cells (the default), routed, units or clock. The units
# and clock views highlight, which needs openroad -gui.

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef
foreach lef [glob $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x*_c2_bm_bist.lef] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

set view cells
if {[info exists ::env(LAYOUT_VIEW)]} {
  set view $::env(LAYOUT_VIEW)
}
set width 800
if {[info exists ::env(LAYOUT_WIDTH)]} {
  set width $::env(LAYOUT_WIDTH)
}
set block [ord::get_db_block]

# ============================================================================
# Display
# ============================================================================

# Cells, macros and pads; wires, straps and the ring would hide the
# placement. The routed view keeps the signal layers and drops the fill.
set options {}
set hidden {TopMetal1 TopMetal2 TopVia1 TopVia2}
if {$view ne "routed"} {
  lappend hidden Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4
  lappend options -display_option {Nets/Signal false}
}
foreach layer $hidden {
  lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option {Misc/Instances/Names false}
if {$view ne "cells"} {
  lappend options -display_option [list "Instances/Physical/Fill cell" false]
  lappend options -display_option {Nets/Power false}
  lappend options -display_option {Nets/Ground false}
}
if {$view eq "clock"} {
  lappend options -display_option {Nets/Clock false}
}

# ============================================================================
# Units
# ============================================================================

# Registers, clock gates and macros carry their unit in the name. Every
# other cell takes the unit that most of its neighbours have, over signal
# nets of at most 16 pins, in a few passes.
# Names keep their DEF escapes in the database (g_channel\[0\]), so the
# patterns stop ahead of any index.
if {$view eq "units"} {
  set groups {
    {0 {u_core\.g_channel}}
    {1 {u_core\.u_pipeline\.}}
    {2 {u_core\.u_buffer_ctrl\.}}
    {3 {u_core\.(u_ring_if|u_config_regs|u_reset_ctrl|u_clock_ctrl|u_mbist)\.}}
    {4 {u_core\.(u_sample_fifo|u_arbiter)\.}}
    {5 {u_core\.u_output_unit\.}}
    {6 {u_core\.u_adc_capture\.}}
    {7 {(u_core\.u_reject_regs\.|_clk_reject$)}}
  }
  set pending {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_fill_* $master] || [$inst isPad]} continue
    set name [$inst getName]
    foreach group $groups {
      if {[regexp -- [lindex $group 1] $name]} {
        set unit($name) [lindex $group 0]
        break
      }
    }
    if {![info exists unit($name)]} {
      lappend pending $inst
    }
  }

  for {set pass 0} {$pass < 6 && [llength $pending]} {incr pass} {
    set left {}
    set found {}
    foreach inst $pending {
      array unset votes
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set pins [$net getITerms]
        if {[llength $pins] > 16} continue
        foreach other $pins {
          set neighbour [[$other getInst] getName]
          if {[info exists unit($neighbour)]} {
            incr votes($unit($neighbour))
          }
        }
      }
      set best -1
      set most 0
      foreach {group count} [array get votes] {
        if {$count > $most} {
          set best $group
          set most $count
        }
      }
      if {$best < 0} {
        lappend left $inst
      } else {
        lappend found [$inst getName] $best
      }
    }
    array set unit $found
    set pending $left
  }
  puts "layout_picture: [array size unit] cells coloured, [llength $pending] left grey"

  foreach name [array names unit] {
    gui::highlight_inst $name $unit($name)
  }
}

# ============================================================================
# Core clock tree
# ============================================================================

# From the clk_core pad through buffers, inverters and clock gates to the
# sinks. The ADC and ring test muxes end the walk, so their trees stay out.
# Nets that feed further buffers are drawn red over the cyan leaf nets.
if {$view eq "clock"} {
  set pad [$block findInst u_pad_s00_clk_core]
  set queue [list [[$pad findITerm p2c] getNet]]
  set seen {}
  set sinks 0
  set buffers 0
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set group 2
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv|slgcp|lgcp)} $master]} {
        incr buffers
        set group 4
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } else {
        incr sinks
      }
    }
    gui::highlight_net [$net getName] $group
  }
  puts "layout_picture: clk_core has [dict size $seen] nets, $buffers buffers and gates, $sinks sinks"
}

# ============================================================================
# Picture
# ============================================================================

# Under -gui the picture is empty unless its area is given.
set die [$block getDieArea]
set scale [$block getDbUnitsPerMicron]
set area [list [expr {[$die xMin] / double($scale)}] [expr {[$die yMin] / double($scale)}] \
               [expr {[$die xMax] / double($scale)}] [expr {[$die yMax] / double($scale)}]]
save_image {*}$options -area $area -width $width [file normalize $::env(LAYOUT_PNG)]
