# ----------------------------------------------------------------------------
# askim.toml  Sign-off configuration of the askim level
# ----------------------------------------------------------------------------

include = ["signoff/askim.limits.toml", "signoff/askim.frozen.toml"]
design  = "eco/design_mend_a.json"

# Revision A is release 1.4's routed database with the baseline mend made by
# ECO, finished and filled in build/mend_a. The DEF carries the GDS's metal
# fill as FILLS, which the extractor passes over, so timing with fill is read
# from a copy in which the fill is the wiring of a ground net
# (-D layout_def=build/mend_a/final/askim_final_fill_ground.def), and without
# fill from build/mend_a/final/askim_final.def. -D layout=FOLDER points every
# layout file at another copy.
[vars]
layout     = "build/mend_a"
layout_def = "$layout/final/askim_final_fill.def"

[files]
synth = "$layout/synth/askim_synth.v"
def   = "$layout_def"
gds   = "$layout/final/askim_final.gds"

# ---------------------------------------------------------------- views
# The layout is built on the PDK's own technology LEF, whose TopMetal2
# spacing table and via rules the database uses.
[platform]
lef = [
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef",
]

# ---------------------------------------------------------------- pad views
[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ---------------------------------------------------------------- macros
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# ---------------------------------------------------------------- fault bench
# The stuck cells are bound into the SRAM macros, which the main bench must
# not reach, so BIST failure detection is a bench of its own.
[[extra_bench]]
top      = "askim_tb"
files    = ["build/mend_a/src/model/askim_model.sv", "build/mend_a/src/tb/sram_fault_pkg.sv",
            "build/mend_a/src/tb/sram_fault.sv", "build/mend_a/src/tb/askim_tb.sv"]
plusargs = ["+test=bist +seed=5 +sram_faults"]

# ---------------------------------------------------------------- baseline bench
# Isolated pulses at the reset settings, each within 0.5% of its integral, and
# BASELINE within a code of a flat input under pulses at 0.5 Mcps on every
# channel. The main bench holds the twelve runs that sign-off allows.
[[extra_bench]]
top      = "askim_tb"
files    = ["build/mend_a/src/model/askim_model.sv", "build/mend_a/src/tb/sram_fault_pkg.sv", "build/mend_a/src/tb/askim_tb.sv"]
plusargs = ["+test=baseline_pulses +seed=13"]

# ---------------------------------------------------------------- release and threshold bench
# The main bench learns each timestamp origin from the first event after a
# restart, and it moves the threshold of one channel and reads none back. It
# sees neither the datapath release to the clk_core cycle nor a lost
# THRESHOLD write on the other channels. This bench checks both at the chip
# ports.
#
# Three mutants of the release 1.0 draw and one of the release 1.1 draw change
# no output while scan_en is 0,
# as in every functional run and on the netlist, where scan_en = 1 shifts the
# scan chains. They stay survivors because the mutant proof leaves scan_en
# free, and scan_en = 1 opens every clock gate of the RTL. The proofs for
# scan_en = 0 follow.
#
# channel.in_mark never reset (channel 0). in_mark is read only by restart and
# by the front gate enable (input_moves). restart reaches registers only
# through enables and data qualified by accept, and an accept needs a capture
# one cycle earlier, because sample_taken is the FIFO strobe one flop later
# under the same reset and enabled_q follows enabled by one cycle. A capture
# leaves in_sample and in_mark equal to the word in both designs, so in_mark
# can differ only up to the first capture after a reset, before any accept.
# There the only other effect is front_load, a term of the unit gate enable
# (active) and of any_load. accept is 0 and recheck still holds its reset
# value 1 in that cycle, and every other gate of the channel is shut or has
# its enable among the terms of active, so a missing or extra unit clock
# pulse changes no register.
#
# channel.step_extend stuck at 1 (channel 6). step_extend is read only by the
# integrator gate enable, step_valid & (step_start | step_extend). The mutant
# adds integrator clocks on restart steps, the only steps with neither start
# nor extend. A restarting sample is blocked and sees no open window, so it
# starts and pushes nothing and clears window_open. The integral is read next
# at a push of a window that opened with step_start after the restart, and
# that step loads the integrator from the delayed sample alone. A miter of
# the channel against this mutant is also proved equivalent by ABC from a
# start of zeros.
#
# config_regs 'table_req && table_done' stuck at 1 for resp_rdata. resp_valid
# is unchanged, and resp_rdata differs only after clk_config edges that take
# neither response branch. It is read only by ring_if.read_data, whose gate
# opens only while resp_valid = 1. resp_valid is 1 only in the cycle after an
# edge that took one of the two branches, which load the same value in both
# designs, and read_data takes that value at the next edge, before a reload
# of resp_rdata can show. read_data, and so ring_dout, is unchanged.
#
# sample_fifo g_entry[i].mark never reset (entry 4, a mutant of the release 1.1
# draw). An entry's mark is read only through rd_mark, which the channels take
# with the strobe of that entry. A reset of the read side also resets the
# write side through read_alive, so both pointers restart at 0 and no entry
# is strobed before the write side has written it. A write-side reset alone
# leaves the entries and the read pointer as they are, and a later write
# loads mark with the rest of the entry. The reset value of a mark is
# therefore never strobed, and rd_mark differs only while no strobe is high.
[[extra_bench]]
top      = "askim_ext_tb"
files    = ["build/mend_a/src/tb/askim_ext_tb.sv"]
plusargs = ["+test=release", "+test=threshold"]

# ---------------------------------------------------------------- fresh sample bench
# A channel whose input moved while it was inactive and the ring was quiet
# must take only fresh words once it is active. With P = 0, H = 0 and the
# new input as BASE_PRESET it then gives no event and reads back the preset.
# The later runs cover the shortest legal frame, an input that ramps through
# the enable, channels enabled around BIST and 96-edge chained frames.
[[extra_bench]]
top      = "askim_wake_tb"
files    = ["build/mend_a/src/tb/askim_wake_tb.sv"]
plusargs = ["+test=enable_phase", "+test=run_enabled", "+test=resets", "+test=short_frame",
            "+test=ring_pause", "+test=reset_frame", "+test=two_edge", "+test=enable_ramp",
            "+test=bist_enable", "+test=chained"]

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/askim_func.sdc"]

[[mode]]
name = "scan"
sdc  = ["constraints/askim_scan.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/askim_bist.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/askim_capture.sdc"]

# ---------------------------------------------------------------- board load
# The output pads' Liberty limits lie below the board's 10 pF, while their
# tables reach 10 to 30 pF, so the outside pins are held to the tables.
[[timing.macro_pin]]
name   = ["u_pad_w*_evt_data*/pad", "u_pad_w24_evt_clk/pad", "u_pad_s07_ring_dout/pad"]
reason = "10 pF board load on every output pad, within the pad's delay tables"

# ---------------------------------------------------------------- structure
[[allow]]
what   = "latch"
names  = ["scan_lockup_0", "scan_lockup_1"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

# ---------------------------------------------------------------- crossings
# FIFO entries are written on adc_dclk but cleared by the read side's reset,
# so that an ADC reset never corrupts the word being delivered. Their release
# cannot meet a write, because the write side restarts only after it has seen
# the read side out of reset through its own synchronizer.
[[crossing]]
scheme = "other"
from   = ["u_core.u_reset_ctrl.u_datapath_sync.held"]
to     = ["u_core.u_sample_fifo.g_entry[*].mark", "u_core.u_sample_fifo.g_entry[*].g_lane[*].value"]
reason = "read-side reset of the FIFO entries, released only while the write side is held"

# The reset entries hold in the mission modes only. In shift and capture the
# tester holds rst_n high and test_mode masks the soft resets, so those modes
# have no reset crossing and need no entry of their own.
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func", "bist"]
reason = "pad reset, asserted asynchronously and released by a synchronizer in each domain"

[[crossing]]
scheme = "reset"
from   = ["u_core.u_config_regs.adc_reset", "u_core.u_reset_ctrl.u_adc_sync.held", "u_core.u_reset_ctrl.u_datapath_sync.held"]
modes  = ["func", "bist"]
reason = "ADC soft reset and each FIFO side's reset, into reset synchronizers of the other domain"

[[crossing]]
scheme = "synchroniser"
from   = ["evt_hold"]
reason = "asynchronous hold request from the board"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_ring_if.request_toggle", "u_core.u_ring_if.acknowledge_toggle"]
reason = "toggle request and acknowledge of the register ring"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_sample_fifo.write_gray", "u_core.u_sample_fifo.read_gray"]
reason = "Gray-coded pointers of the sample FIFO"

# A ring frame opens the ADC lanes of every channel from its first shift edge
# until it has been acknowledged, so that no channel becomes active behind
# closed lanes.
[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_ring_if.frame_open", "u_core.u_ring_if.u_frame_sync.q"]
reason = "frame-in-progress flag, ring domain to clk_core and clk_core to adc_dclk"

# RUN and ENABLE are taken into the ADC domain only at the edge after the
# frame flag has fallen there. They change only at a ring write, which comes
# after the flag has risen and before it falls, so they are stable when taken.
[[crossing]]
scheme = "qualified"
from   = ["u_core.u_config_regs.run", "u_core.u_config_regs.enable"]
to     = ["u_core.u_adc_capture.chan_seen"]
reason = "channel state held stable from its ring write until the frame flag has fallen and crossed"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_ring_if.frame"]
reason = "ring frame held stable until its request toggle has crossed"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_ring_if.read_data"]
reason = "read data held stable until its acknowledge toggle has crossed"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_sample_fifo.g_entry[*].mark", "u_core.u_sample_fifo.g_entry[*].g_lane[*].value"]
reason = "FIFO words read only after the write pointer has crossed"

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
stage  = "layout"
reason = "scan flops, chains, lockup latches and the evt_data scan muxes are added by the layout flow, and compare in functional mode"

# ---------------------------------------------------------------- frozen
# The mend is a functional ECO on release 1.4's routed database. Its pads,
# outline, placement and clock tree stay as they are, but for the cells that
# signoff/askim.frozen.toml names, which is written from the netlist patch
# (make frozen_mend) along with the bounds on its size.
[frozen]
start = "build/askim/final/askim_final.def"
keep  = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# No cell of the start moves
[[goal]]
figure = "cells_moved"
max    = 0
