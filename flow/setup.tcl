# ----------------------------------------------------------------------------
# setup.tcl  Technology, libraries and corners for every stage
# ----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] settings.tcl]

set_thread_count $::env(NUM_CORES)

# ---------------------------------------------------------------- views
set kit       $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef  $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef  $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set io_lef    $kit/sg13g2_io/lef/sg13g2_io.lef
set sram_lefs [list \
  $kit/sg13g2_sram/lef/$buffer_master.lef \
  $kit/sg13g2_sram/lef/$table_master.lef]

# The bond pad view comes with the open flow's platform, not with the PDK.
set bond_lef  $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef

# Corner name, standard cells, pads, SRAMs (the SRAM corners are named
# differently in the PDK, so they are listed with their own suffix)
array set corner_views {
  slow {slow_1p08V_125C  slow_1p08V_3p0V_125C  slow_1p08V_125C}
  typ  {typ_1p20V_25C    typ_1p2V_3p3V_25C     typ_1p20V_25C}
  fast {fast_1p32V_m40C  fast_1p32V_3p6V_m40C  fast_1p32V_m55C}
}

proc corner_libs {corner} {
  global kit corner_views
  lassign $corner_views($corner) cells pads srams
  set libs [list \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib \
    $kit/sg13g2_io/lib/sg13g2_io_$pads.lib]
  foreach macro [list $::buffer_master $::table_master] {
    lappend libs $kit/sg13g2_sram/lib/${macro}_$srams.lib
  }
  return $libs
}

# ---------------------------------------------------------------- read
read_lef $tech_lef
read_lef $cell_lef
read_lef $io_lef
read_lef $bond_lef
foreach lef $sram_lefs {
  read_lef $lef
}

set corners [split $::env(CORNERS)]
define_corners {*}$corners
foreach corner $corners {
  foreach lib [corner_libs $corner] {
    read_liberty -corner $corner $lib
  }
}

# ---------------------------------------------------------------- cells
# Pads never serve as buffers, clock gates come only from the netlist, and
# the bus holder and antenna cells are no logic.
set_dont_use {sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_antennanp}

# ---------------------------------------------------------------- design load
proc load_stage {stage} {
  read_db $::env(RESULTS_ROOT)/$stage/$::env(DESIGN_NICKNAME)_$stage.odb
  read_sdc $::env(SDC_FILE)

  # Wire values of the open flow's platform for this kit
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
}

proc save_stage {stage} {
  set base $::env(RESULTS_ROOT)/$stage/$::env(DESIGN_NICKNAME)_$stage
  write_db $base.odb
  write_def $base.def
}

# ---------------------------------------------------------------- pad nets
# Each pad port net joins its port, the bond pad and the pad's own pin by
# abutment, with no wire. The extractor nonetheless hangs about 1.6 pF on
# every such net once Liberty is loaded (23 fF on the same shapes without
# it), while sign-off extraction gives them no metal at all. After each
# extraction the pad nets are therefore read again without capacitance,
# as sign-off times them, so that repair does not pad the ADC inputs
# against a falling pad edge that sign-off never sees.
proc pad_net_parasitics {file} {
  set block [ord::get_db_block]
  set channel [open $file w]
  puts $channel "*SPEF \"ieee 1481-1999\""
  puts $channel "*DESIGN \"[$block getName]\""
  puts $channel "*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"\"\n*VERSION \"\""
  puts $channel "*DESIGN_FLOW \"NAME_SCOPE LOCAL\" \"PIN_CAP NONE\""
  puts $channel "*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[\]"
  puts $channel "*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n"
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[string match sg13g2_IOPad* [$master getName]] || [$master getType] eq "COVER"} {
        lappend pins $iterm
      }
    }
    if {[llength $pins] == 0} {
      continue
    }
    set port [$bterm getName]
    puts $channel "*D_NET $port 0\n*CONN"
    puts $channel "*P $port [expr {[$bterm getIoType] eq "OUTPUT" ? "O" : "I"}]"
    foreach iterm $pins {
      set direction [expr {[$iterm getIoType] eq "INOUT" ? "B" : "I"}]
      puts $channel "*I [[$iterm getInst] getName]:[[$iterm getMTerm] getName] $direction"
    }
    puts $channel "*RES"
    set index 0
    foreach iterm $pins {
      puts $channel "[incr index] $port [[$iterm getInst] getName]:[[$iterm getMTerm] getName] 0.01"
    }
    puts $channel "*END\n"
    incr count
  }
  close $channel
  read_spef $file
  puts "pad nets: $count read without metal"
}

