# ----------------------------------------------------------------------------
# eco_b.mk  Revision B layout on release 1.4's routed database
# ----------------------------------------------------------------------------

ECO_B_ROOT   ?= build/askim_b
ECO_B_STAMPS := $(ECO_B_ROOT)/stamps
ECO_B_FINAL  := $(ECO_B_ROOT)/final/askim_final

# The routed and filled release 1.4 is the frozen start. The netlist edits
# come from the netlist stage of revision B.
ECO_B_START  ?= build/askim/final/askim_final.odb
ECO_B_CHAINS ?= build/askim/stitch/scan_chains.txt
ECO_B_EDITS  ?= $(ECO_B_ROOT)/eco_netlist/edits.tcl
ECO_B_SDC    ?= build/askim/synth/askim_synth.sdc

# Routing takes 8 threads, every other step 4.
ECO_B_THREADS       := 4
ECO_B_ROUTE_THREADS := 8

# ============================================================================
# Settings
# ============================================================================

# ---------------------------------------------------------------- edits
# Gate of the clock that the new registers share and the fanout limit of
# its leaves and of the reset and scan enable nets. What a leaf of SRAM
# clocks or of clock gates costs over one of flops alone, and the reach in
# um beyond which a new flop gets a reset or scan enable buffer of its own.
export ECO_CLOCK_GATE  ?= u_core.u_clock_ctrl.u_buffer_gate.u_cell
export ECO_MAX_FANOUT  ?= 8
export ECO_SRAM_LEAF   ?= 1000
export ECO_GATE_LEAF   ?= 3000
export ECO_REACH       ?= 80
export ECO_TREE_BUFFER ?= sg13g2_buf_2

# Reach in um beyond which the loads of a new flop that also drives near
# ones get a buffer of their own
export ECO_SPLIT ?= 300

# Buffer for the far new loads of a start flop
export ECO_START_TAP_BUFFER ?= sg13g2_buf_4

# Free sites kept on each side of a new cell, and the new flops that one
# scan chain may take
export ECO_PADDING      ?= 1
export ECO_CHAIN_GROWTH ?= 12

eco_b_knobs = $(ECO_CLOCK_GATE) $(ECO_MAX_FANOUT) $(ECO_SRAM_LEAF) $(ECO_GATE_LEAF) \
              $(ECO_REACH) $(ECO_TREE_BUFFER) $(ECO_SPLIT) $(ECO_START_TAP_BUFFER) $(ECO_PADDING) $(ECO_CHAIN_GROWTH) $(ROUTE_TIME_LIMIT)

# ---------------------------------------------------------------- repair
# Setup and hold slack (ns) that the repair of the changed paths aims at.
# The first repair, on the flow's own extraction, keeps more in hand for
# sign-off's max and min RC and the fill. The second reads sign-off's
# parasitics of the grounded-fill copy from its timing run of revision B.
ECO_B_TIMING         ?= build/signoff/fill_ground_b
ECO_B_PAD_SPEF       ?= build/askim/final/reports/pad_nets.spef
ECO_FIRST_SETUP      ?= 1.6
ECO_FIRST_HOLD       ?= 0.15
ECO_SIGNOFF_SETUP    ?= 0.2
ECO_SIGNOFF_HOLD     ?= 0.12
export BIST_SDC      ?= constraints/askim_bist.sdc

# Area that setup repair may spend for one percent of the period
export ECO_AREA_PER_PERIOD ?= 20

eco_b_repair_knobs = $(ECO_SLEW_MARGIN) $(ECO_CAP_MARGIN) $(ECO_AREA_PER_PERIOD) $(ROUTE_TIME_LIMIT)

# ============================================================================
# Stages
# ============================================================================

eco_b_common := flow/setup.tcl flow/settings.tcl $(FUNC_SDC) $(SCAN_SDC) $(CAPTURE_SDC) $(BIST_SDC)

# $(call eco_b_run,SCRIPT,LOG,ENVIRONMENT)
define eco_b_run
	@mkdir -p $(dir $(2))reports $(ECO_B_ROOT)/final
	@start=$$(date +%s); \
	  RESULTS_ROOT=$(ECO_B_ROOT) SDC_FILE=$(ECO_B_SDC) NUM_CORES=$(ECO_B_THREADS) \
	  ECO_ROUTE_THREADS=$(ECO_B_ROUTE_THREADS) REPORTS_DIR=$(dir $(2))reports $(3) \
	  $(call place_and_route,$(1),$(2)) > /dev/null \
	  || { tail -n 30 $(2); exit 1; }; \
	  grep -E '^eco_b' $(2); \
	  echo "layout: $(notdir $(basename $(1))) took $$(( $$(date +%s) - start )) s"
endef

ECO_B_EDITED := $(ECO_B_ROOT)/eco/askim_eco.odb

# ---------------------------------------------------------------- edits, place, route
$(ECO_B_STAMPS)/eco_b.md5: FORCE
	$(call write_stamp,$(ECO_B_START) $(ECO_B_CHAINS) $(ECO_B_EDITS) $(ECO_B_SDC) flow/eco_b.tcl $(eco_b_common),$(eco_b_knobs))

$(ECO_B_EDITED): $(ECO_B_STAMPS)/eco_b.md5
	@echo "layout: eco_b"
	$(call eco_b_run,flow/eco_b.tcl,$(ECO_B_ROOT)/eco/eco_b.log,\
	  ECO_START=$(ECO_B_START) ECO_CHAINS=$(ECO_B_CHAINS) ECO_EDITS=$(ECO_B_EDITS))

$(ECO_B_ROOT)/eco/touched_nets.txt $(ECO_B_ROOT)/eco/start_cells.txt $(ECO_B_ROOT)/eco/start_fill.txt \
  $(ECO_B_ROOT)/eco/scan_chains.txt: \
  $(ECO_B_EDITED) ;

# ---------------------------------------------------------------- first repair
$(ECO_B_STAMPS)/eco_b_first.md5: $(ECO_B_STAMPS)/eco_b.md5 FORCE
	$(call write_stamp,$< flow/eco_b_repair.tcl $(ECO_B_PAD_SPEF),$(eco_b_repair_knobs) $(ECO_FIRST_SETUP) $(ECO_FIRST_HOLD))

$(ECO_B_FINAL).odb: $(ECO_B_STAMPS)/eco_b_first.md5 $(ECO_B_EDITED)
	@echo "layout: eco_b first repair"
	$(call eco_b_run,flow/eco_b_repair.tcl,$(ECO_B_ROOT)/eco_first/eco_b_first.log,\
	  ECO_FROM=$(ECO_B_EDITED) ECO_FROM_CHAINS=$(ECO_B_ROOT)/eco/scan_chains.txt \
	  ECO_TOUCHED=$(ECO_B_ROOT)/eco/touched_nets.txt ECO_TIMING= ECO_PAD_SPEF=$(ECO_B_PAD_SPEF) \
	  ECO_START_FILL=$(ECO_B_ROOT)/eco/start_fill.txt ECO_START_CELLS=$(ECO_B_ROOT)/eco/start_cells.txt \
	  ECO_REPAIRED=$(ECO_B_ROOT)/eco_first \
	  ECO_SETUP_MARGIN=$(ECO_FIRST_SETUP) ECO_HOLD_MARGIN=$(ECO_FIRST_HOLD))

$(ECO_B_FINAL).def $(ECO_B_FINAL).v $(ECO_B_FINAL).sdc $(ECO_B_ROOT)/final/touched_nets.txt \
  $(ECO_B_ROOT)/final/scan_chains.txt: $(ECO_B_FINAL).odb ;

# ---------------------------------------------------------------- repair on sign-off's parasitics
# Sign-off's timing run of the grounded-fill copy of the final layout. The
# layout that it timed is kept aside, and a repair always starts from it,
# so that a second call with the same parasitics gives the same result.
ECO_B_SPEF := $(wildcard $(ECO_B_TIMING)/parasitics/slow_*.spef $(ECO_B_TIMING)/parasitics/fast_*.spef)
ECO_B_TIMED := $(ECO_B_ROOT)/eco_repair/askim_timed.odb

$(ECO_B_STAMPS)/timed.md5: FORCE
	@test -n "$(ECO_B_SPEF)" || { echo "eco_b_repair: no parasitics in $(ECO_B_TIMING)/parasitics"; exit 1; }
	$(call write_stamp,$(ECO_B_SPEF),)

$(ECO_B_TIMED): $(ECO_B_STAMPS)/timed.md5
	@mkdir -p $(@D)
	@for spef in $(ECO_B_SPEF); do \
	  test $(ECO_B_FINAL).odb -ot $$spef \
	  || { echo "eco_b_repair: $(ECO_B_FINAL).odb is newer than $$spef"; exit 1; }; \
	done
	cp $(ECO_B_FINAL).odb $@
	cp $(ECO_B_ROOT)/final/touched_nets.txt $(ECO_B_ROOT)/eco_repair/touched_timed.txt
	cp $(ECO_B_ROOT)/final/scan_chains.txt $(ECO_B_ROOT)/eco_repair/scan_chains_timed.txt

$(ECO_B_STAMPS)/eco_b_repair.md5: $(ECO_B_STAMPS)/timed.md5 FORCE
	$(call write_stamp,$< flow/eco_b_repair.tcl $(ECO_B_PAD_SPEF),$(eco_b_repair_knobs) $(ECO_SIGNOFF_SETUP) $(ECO_SIGNOFF_HOLD))

$(ECO_B_ROOT)/eco_repair/done: $(ECO_B_STAMPS)/eco_b_repair.md5 $(ECO_B_TIMED)
	@echo "layout: eco_b_repair"
	$(call eco_b_run,flow/eco_b_repair.tcl,$(ECO_B_ROOT)/eco_repair/eco_b_repair.log,\
	  ECO_FROM=$(ECO_B_TIMED) ECO_FROM_CHAINS=$(ECO_B_ROOT)/eco_repair/scan_chains_timed.txt \
	  ECO_TOUCHED=$(ECO_B_ROOT)/eco_repair/touched_timed.txt \
	  ECO_TIMING=$(ECO_B_TIMING) ECO_PAD_SPEF=$(ECO_B_PAD_SPEF) ECO_START_FILL=$(ECO_B_ROOT)/eco/start_fill.txt \
	  ECO_START_CELLS=$(ECO_B_ROOT)/eco/start_cells.txt \
	  ECO_REPAIRED=$(ECO_B_ROOT)/eco_repair \
	  ECO_SETUP_MARGIN=$(ECO_SIGNOFF_SETUP) ECO_HOLD_MARGIN=$(ECO_SIGNOFF_HOLD))
	@cp $< $@

# ============================================================================
# Targets
# ============================================================================

.PHONY: eco_b eco_b_repair

eco_b:        $(ECO_B_FINAL).def $(ECO_B_FINAL).v $(ECO_B_FINAL).sdc $(ECO_B_ROOT)/final/scan_chains.txt
eco_b_repair: $(ECO_B_ROOT)/eco_repair/done
