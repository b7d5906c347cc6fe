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
# The reject unit (ECO_UNIT) and the logic that feeds only it are placed in
# a region of free rows east of the correction SRAM (ECO_UNIT_BOX, x0 y0 x1
# y1 in um), near the ring interface that sends its requests and takes its
# read data. The specification, section 14.5, derives the box.
export ECO_UNIT        ?= u_core.u_reject_regs
export ECO_UNIT_BOX    ?= 2060 640 2380 880
export ECO_DENSITY     ?= 0.6

# Tree cells within this reach (um) of the box join the unit's region
export ECO_UNIT_REACH  ?= 60

# The unit's clock gate joins the unit gates at the root, and each reject
# strobe a leaf of the buffer unit's clock in its band.
export ECO_UNIT_GATE   ?= u_core.u_clock_ctrl.u_reject_gate.u_cell
export ECO_ROOT_GATES  ?= u_core.u_clock_ctrl.u_buffer_gate.u_cell u_core.u_clock_ctrl.u_config_gate.u_cell \
                          u_core.u_clock_ctrl.u_pipe_gate.u_cell u_core.u_clock_ctrl.u_bist_gate.u_cell
export ECO_GATE_REACH  ?= 20
export ECO_STROBES     ?= u_core.u_buffer_ctrl.reject
export ECO_STROBE_GATE ?= u_core.u_clock_ctrl.u_buffer_gate.u_cell
export ECO_STROBE_REACH ?= 200
export ECO_BANDS       ?= ^u_core\.u_buffer_ctrl\.g_buffer\\?\[(\d)\\?\]\.

# Fanout limit of clock, reset and scan enable nets, and the buffer that
# feeds the unit's reset and scan enable
export ECO_MAX_FANOUT  ?= 8
export ECO_TREE_BUFFER ?= sg13g2_buf_8

# Setup slack (ns) that the repair on the placement keeps in hand
export ECO_PLACE_SETUP ?= 0.5

# Free sites kept on each side of a new cell, and the new flops that one
# scan chain may take
export ECO_PADDING      ?= 1
export ECO_CHAIN_GROWTH ?= 12

eco_b_knobs = $(ECO_UNIT) $(ECO_UNIT_BOX) $(ECO_DENSITY) $(ECO_UNIT_REACH) $(ECO_UNIT_GATE) $(ECO_ROOT_GATES) $(ECO_STROBES) \
              $(ECO_STROBE_GATE) $(ECO_BANDS) $(ECO_GATE_REACH) $(ECO_STROBE_REACH) $(ECO_MAX_FANOUT) $(ECO_TREE_BUFFER) $(ECO_PLACE_SETUP) $(ECO_PADDING) \
              $(ECO_CHAIN_GROWTH) $(CTS_BUF_LIST) $(ROUTE_TIME_LIMIT)

# ---------------------------------------------------------------- repair
# Setup and hold slack (ns) that the repair of the changed paths aims at,
# with sign-off's parasitics of the grounded-fill copy from its timing run of
# revision B. The first round after the edits, on the flow's extraction,
# repairs only slew and capacitance: its timing read about 0.75 ns better
# than sign-off's on the changed paths of eco-b-7.
ECO_B_TIMING         ?= build/signoff/fill_ground_b
ECO_B_PAD_SPEF       ?= build/askim/final/reports/pad_nets.spef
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
	$(call write_stamp,$< flow/eco_b_repair.tcl $(ECO_B_PAD_SPEF),$(eco_b_repair_knobs))

$(ECO_B_FINAL).odb: $(ECO_B_STAMPS)/eco_b_first.md5 $(ECO_B_EDITED)
	@echo "layout: eco_b first repair"
	$(call eco_b_run,flow/eco_b_repair.tcl,$(ECO_B_ROOT)/eco_first/eco_b_first.log,\
	  ECO_FROM=$(ECO_B_EDITED) ECO_FROM_CHAINS=$(ECO_B_ROOT)/eco/scan_chains.txt \
	  ECO_TOUCHED=$(ECO_B_ROOT)/eco/touched_nets.txt ECO_TIMING= ECO_PAD_SPEF=$(ECO_B_PAD_SPEF) \
	  ECO_START_FILL=$(ECO_B_ROOT)/eco/start_fill.txt ECO_START_CELLS=$(ECO_B_ROOT)/eco/start_cells.txt \
	  ECO_REPAIRED=$(ECO_B_ROOT)/eco_first \
	  ECO_REPAIR_TIMING=0)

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
	  ECO_REPAIR_TIMING=1 ECO_SETUP_MARGIN=$(ECO_SIGNOFF_SETUP) ECO_HOLD_MARGIN=$(ECO_SIGNOFF_HOLD))
	@cp $< $@

# ============================================================================
# Targets
# ============================================================================

.PHONY: eco_b eco_b_repair

eco_b:        $(ECO_B_FINAL).def $(ECO_B_FINAL).v $(ECO_B_FINAL).sdc $(ECO_B_ROOT)/final/scan_chains.txt
eco_b_repair: $(ECO_B_ROOT)/eco_repair/done
