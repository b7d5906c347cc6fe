# ----------------------------------------------------------------------------
# grade.mk  The 150 MHz grade, level askim-150
# ----------------------------------------------------------------------------

# The grade is revision A's RTL laid out afresh at a 6.666 ns core clock. A
# second make runs revision A's rules on the grade's folder, design list,
# constraints and configuration, so every stage and own check is the same
# rule at its own values. The routed layout is then repaired on sign-off's
# parasitics of its grounded-fill copy, and a third make finishes and checks
# the repaired layout as a given final database, as revision B's is.
G150_DIR     ?= build/askim_150
G150_ECO_DIR ?= build/askim_150_eco
G150_CONFIG  := signoff/askim_150.toml
G150_DESIGN  := design_150.json

# Sign-off's timing of the routed layout, which the repair reads, and of the
# repaired one
G150_ROUTED_TIMING ?= build/signoff/fill_ground_150_routed
G150_FILL_TIMING   ?= build/signoff/fill_ground_150

# Spare cell clusters on this grid (um), for metal-only changes
G150_SPARE_PITCH ?= 150

# Route stage settings of the grade that differ from release 1.4's. On the
# grade's first layouts, sign-off's grounded-fill timing read the ring
# read-back 0.39 ns and the SRAM pins' hold 0.12 ns worse than the route
# stage's extraction, and hold repair spent the read-back's setup on delay
# cells. Setup repair on extracted routes therefore aims at 0.25 ns, hold
# repair keeps 0.55 ns of setup in hand (the gap and the aim of 0.15 ns), and
# the SRAM pins' hold is repaired 0.2 ns over the uncertainty
# (runs/grade_150.rst).
G150_SETTINGS ?= ROUTE_REPAIR_SETUP=0.25 ROUTE_SETUP_MARGIN=0.55 ROUTE_SRAM_HOLD=0.2

# The paths that the first make exports are given again, since the second
# would take them from its environment.
g150_common = --no-print-directory DESIGN=$(G150_DESIGN) SDC_STEM=constraints/askim_150 \
  FLOW_SDC=constraints/askim_150_func.sdc SCAN_SDC=constraints/askim_150_scan.sdc \
  CAPTURE_SDC=constraints/askim_150_capture.sdc SIGNOFF_CONFIG=$(G150_CONFIG) LEVEL_SUFFIX=_150 \
  SPARE_PITCH=$(G150_SPARE_PITCH) $(G150_SETTINGS)

g150_vars = $(g150_common) BUILD=$(G150_DIR) LAYOUT_DIR=$(G150_DIR) \
  SYNTH_NETLIST_FILES=$(G150_DIR)/synth/askim_synth.v SDC_FILE=$(G150_DIR)/synth/askim_synth.sdc \
  REPORTS_DIR=$(G150_DIR)/place/reports FILL_TIMING=$(G150_ROUTED_TIMING) \
  SIGNOFF_DEFINES='-D layout=$(G150_DIR)' VIEWS_DIR=$(G150_DIR)/views

# The scan checks read the repaired netlist and the layout's chain list in
# place of the stitched ones, through links in a folder of their own.
G150_FINAL      := $(G150_ECO_DIR)/final/$(NICK)_final
G150_STITCH_DIR := $(G150_ECO_DIR)/checks/stitch

g150_final_vars = $(g150_common) FINAL_GIVEN=1 BUILD=$(G150_ECO_DIR) LAYOUT_DIR=$(G150_ECO_DIR) \
  SYNTH_DIR=$(G150_DIR)/synth LAYOUT_STAMPS=$(G150_ECO_DIR)/stamps/finish FILL_TIMING=$(G150_FILL_TIMING) \
  VIEWS_DIR=$(G150_ECO_DIR)/views STITCH_DIR=$(G150_STITCH_DIR)

G150_OWN_CHECKS  = $(OWN_CHECKS) adc_window

.PHONY: grade_150 routed_150 eco_150 final_150 own_checks_150 release_150 ci_150
.PHONY: $(addsuffix _150,$(sort $(G150_OWN_CHECKS) synth place stitch cts route early signoff-bench \
          timing_fill tree_report power_noise pictures))

# ============================================================================
# Routed layout
# ============================================================================

# Stages of the routed layout, as NAME_150
$(addsuffix _150,synth place stitch cts route early signoff-bench):
	@$(MAKE) $(g150_vars) $(@:_150=)

# The routed and filled layout, its grounded-fill copy and sign-off's
# timing of that copy. The timing may fail, since the repair mends what it
# shows.
routed_150:
	@$(MAKE) $(g150_vars) final $(G150_DIR)/final/$(NICK)_final_fill_ground.def
	@$(MAKE) $(g150_vars) timing_fill \
	  || echo "150 MHz grade: timing of the routed layout failed; the repair reads its parasitics"

# ============================================================================
# Repair on sign-off's parasitics
# ============================================================================

# Setup and hold slack (ns) that the repair aims at, and the setup that hold
# repair keeps in hand. Rerouted nets read up to 0.065 ns worse in sign-off's
# timing than in the repair's estimate, so setup aims at twice the 0.15 ns
# aim (runs/grade_150.rst).
G150_ECO_SETUP ?= 0.3
G150_ECO_HOLD  ?= 0.12
G150_ECO_KEEP  ?= 0.3

G150_ROUTED     := $(G150_DIR)/final/$(NICK)_final
G150_ECO_STAMP  := $(G150_ECO_DIR)/stamps/eco_signoff.md5
G150_ECO_INPUTS  = $(G150_ROUTED).odb $(G150_DIR)/synth/askim_synth.sdc $(G150_DIR)/stitch/scan_chains.txt \
                   $(wildcard $(G150_ROUTED_TIMING)/parasitics/*.spef) flow/eco_signoff.tcl flow/settings.tcl \
                   $(wildcard constraints/*.sdc)

$(G150_ECO_STAMP): FORCE
	$(call write_stamp,$(G150_ECO_INPUTS),$(G150_ECO_SETUP) $(G150_ECO_HOLD) $(G150_ECO_KEEP) $(ROUTE_TIME_LIMIT))

$(G150_FINAL).odb: $(G150_ECO_STAMP)
	@test -s $(G150_ROUTED_TIMING).status || { echo "eco_150: no timing of the routed layout"; exit 1; }
	@mkdir -p $(G150_ECO_DIR)/eco/reports
	@echo "layout: eco_signoff"
	@start=$$(date +%s); \
	  RESULTS_ROOT=$(G150_ECO_DIR) DESIGN_NICKNAME=$(NICK) NUM_CORES=$(THREADS) ECO_ROUTE_THREADS=$(THREADS) \
	  REPORTS_DIR=$(G150_ECO_DIR)/eco/reports ECO_FROM=$(G150_ROUTED).odb ECO_TIMING=$(G150_ROUTED_TIMING) \
	  ECO_CHAINS=$(G150_DIR)/stitch/scan_chains.txt SDC_FILE=$(G150_DIR)/synth/askim_synth.sdc \
	  FLOW_SDC=constraints/askim_150_func.sdc SCAN_SDC=constraints/askim_150_scan.sdc \
	  CAPTURE_SDC=constraints/askim_150_capture.sdc BIST_SDC=constraints/askim_150_bist.sdc \
	  ECO_SETUP_MARGIN=$(G150_ECO_SETUP) ECO_HOLD_MARGIN=$(G150_ECO_HOLD) ECO_SETUP_KEEP=$(G150_ECO_KEEP) \
	  $(call place_and_route,flow/eco_signoff.tcl,$(G150_ECO_DIR)/eco/eco_signoff.log) > /dev/null \
	  || { tail -n 30 $(G150_ECO_DIR)/eco/eco_signoff.log; exit 1; }; \
	  grep -E '^eco_signoff' $(G150_ECO_DIR)/eco/eco_signoff.log; \
	  echo "layout: eco_signoff took $$(( $$(date +%s) - start )) s"

eco_150: $(G150_FINAL).odb

# ============================================================================
# Finished layout
# ============================================================================

# GDS with fill, the fill in the DEF, the grounded-fill copy and its
# parasitics, as revision A's final stage has them
final_150: eco_150
	@mkdir -p $(G150_STITCH_DIR)
	@ln -sfn $(abspath $(G150_FINAL).odb) $(G150_STITCH_DIR)/$(NICK)_stitch.odb
	@ln -sfn $(abspath $(G150_FINAL).def) $(G150_STITCH_DIR)/$(NICK)_stitch.def
	@ln -sfn $(abspath $(G150_FINAL).v) $(G150_STITCH_DIR)/$(NICK)_stitch.v
	@ln -sfn $(abspath $(G150_ECO_DIR)/final/scan_chains.txt) $(G150_STITCH_DIR)/scan_chains.txt
	@$(MAKE) $(g150_final_vars) $(G150_FINAL).gds $(G150_FINAL)_fill.def $(G150_FINAL)_fill_ground.def \
	  $(G150_FINAL)_fill_ground.spef

grade_150: routed_150
	@$(MAKE) --no-print-directory final_150

# Own checks and finishing rules of the repaired layout, as NAME_150
$(addsuffix _150,$(sort $(G150_OWN_CHECKS) timing_fill tree_report power_noise pictures)): final_150
	@$(MAKE) $(g150_final_vars) $(@:_150=)

# Every own check runs, each in its own make, and the target fails if any
# did.
own_checks_150: final_150
	@status=0; \
	  for check in $(G150_OWN_CHECKS); do \
	    $(MAKE) $(g150_final_vars) $$check || { echo "own check failed on the 150 MHz grade: $$check"; status=1; }; \
	  done; \
	  exit $$status

# ============================================================================
# Sign-off
# ============================================================================

# The grade is signed off on its mended layout (signoff_mend_150 in
# flow/mend.mk).

# The grade from its sources, which gives grade-3c's layout, then the
# baseline mend by ECO on it, with its own checks and sign-off
# (flow/mend.mk)
release_150:
	@$(MAKE) --no-print-directory grade_150
	@$(MAKE) --no-print-directory release_mend_150

# The grade's bench at its clock, and its constraints and taps on the placed
# layout
ci_150: signoff-bench_150 early_150
