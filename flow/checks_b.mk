# ----------------------------------------------------------------------------
# checks_b.mk  Finishing, own checks and sign-off of revision B
# ----------------------------------------------------------------------------

# Revision B's final database is written by the ECO on revision A's routed
# layout. Revision A's rules fill it, write its views and check it in a
# second make, with the folders, design list and configuration pointed at
# revision B. B_LAYOUT_DIR=build/askim_b_standin runs them on a copy of
# revision A's final stage (with B_FILL_TIMING and B_SIGNOFF_DIR set apart).
B_LAYOUT_DIR  ?= build/askim_b
B_FINAL       := $(B_LAYOUT_DIR)/final/$(NICK)_final
B_STAMPS      := $(B_LAYOUT_DIR)/stamps/finish
B_CONFIG      := signoff/askim_b.toml
B_DESIGN      ?= eco/design_b.json
B_FILL_TIMING ?= build/signoff/fill_ground_b
B_SIGNOFF_DIR ?= build/signoff/askim_b
B_SCAN_CHAINS := $(B_LAYOUT_DIR)/final/scan_chains.txt

B_OWN_CHECKS := $(OWN_CHECKS) adc_window reject_saturation reject_saturation_netlist power_reject

# ============================================================================
# Second make
# ============================================================================

# The final database is taken as given (FINAL_GIVEN), so that no rule of the
# second make can start a layout stage. The scan checks read the routed
# netlist and the layout's chain list in place of the stitched ones, through
# links in a folder of their own.
B_STITCH_DIR := $(B_LAYOUT_DIR)/checks/stitch

b_vars = --no-print-directory FINAL_GIVEN=1 BUILD=$(B_LAYOUT_DIR) LAYOUT_DIR=$(B_LAYOUT_DIR) \
  LAYOUT_STAMPS=$(B_STAMPS) DESIGN=$(B_DESIGN) SIGNOFF_CONFIG=$(B_CONFIG) FILL_TIMING=$(B_FILL_TIMING) \
  SIGNOFF_DEFINES='-D layout=$(B_LAYOUT_DIR)' VIEWS_DIR=$(B_LAYOUT_DIR)/views STITCH_DIR=$(B_STITCH_DIR) \
  FAULT_BENCH=$(ECO_B_SRC)/tb/sram_fault.sv NOISE_BENCH=$(ECO_B_SRC)/tb/adc_noise.sv CHIP_REVISION=2

.PHONY: b_inputs final_b own_checks_b fill_tiles_b revision_b ci_b pictures_b
.PHONY: $(addsuffix _b,$(B_OWN_CHECKS) tree_report power_noise)

# Missing final files fail here, by name, before the second make starts.
b_inputs: eco_b_src
	@status=0; \
	  for file in $(B_FINAL).odb $(B_FINAL).def $(B_FINAL).v $(B_FINAL).sdc $(B_SCAN_CHAINS); do \
	    test -s $$file || { echo "FAIL revision B: $$file missing"; status=1; }; \
	  done; \
	  exit $$status
	@mkdir -p $(B_STITCH_DIR)
	@ln -sfn $(abspath $(B_FINAL).odb) $(B_STITCH_DIR)/$(NICK)_stitch.odb
	@ln -sfn $(abspath $(B_FINAL).def) $(B_STITCH_DIR)/$(NICK)_stitch.def
	@ln -sfn $(abspath $(B_FINAL).v) $(B_STITCH_DIR)/$(NICK)_stitch.v
	@ln -sfn $(abspath $(B_SCAN_CHAINS)) $(B_STITCH_DIR)/scan_chains.txt

# ============================================================================
# Finishing
# ============================================================================

# GDS with fill, the fill in the DEF, the grounded-fill copy and its
# parasitics, as revision A's final stage has them
final_b: b_inputs
	@$(MAKE) $(b_vars) $(B_FINAL).gds $(B_FINAL)_fill.def $(B_FINAL)_fill_ground.def $(B_FINAL)_fill_ground.spef

# ---------------------------------------------------------------- fill by tile
# The fill of revision B against revision A's, tile by tile. A tile whose
# drawn layers the ECO changed (within the fill's reach of its edge) may
# differ. Any other difference fails. FILL_TILES_DROP=IX,IY drops one fill
# square of that tile from revision B's copy, to see the check fail.
FILL_TILES_DROP ?=

fill_tiles_b: final_b scripts/fill_tiles.py
	@python3 scripts/fill_tiles.py --threads $(THREADS) $(if $(FILL_TILES_DROP),--drop $(FILL_TILES_DROP)) \
	  $(FINAL).gds $(B_FINAL).gds | tee $(B_LAYOUT_DIR)/final/fill_tiles.txt

# ============================================================================
# Own checks
# ============================================================================

# ---------------------------------------------------------------- reject counter saturation
# Over 65,535 rejects on every channel at the chip ports, on revision B's RTL.
# The run takes about 11 ms of chip time, too long for sign-off's bench, so
# it is made here with a time limit of its own. SATURATION_DESIGN=LIST runs
# it on the RTL and bench of another design list.
SATURATION_DESIGN  ?= $(B_DESIGN)
SATURATION_DIR     ?= $(ECO_B_DIR)/checks/reject_saturation
SATURATION_RUN     := --test reject_saturate --plusarg +seed=18
SATURATION_SECONDS ?= 900

.PHONY: reject_saturation

reject_saturation: eco_b_src
	@rm -rf $(SATURATION_DIR)
	@mkdir -p $(SATURATION_DIR)
	@python3 scripts/netlist_sim.py build --design $(SATURATION_DESIGN) $(addprefix --liberty ,$(CELL_VIEWS)) \
	  --sram-dir $(SRAM_VIEWS) --out $(SATURATION_DIR) > $(SATURATION_DIR)/sources.log \
	  || { cat $(SATURATION_DIR)/sources.log; exit 1; }
	@python3 scripts/netlist_sim.py run --list $(SATURATION_DIR)/sim.f $(SATURATION_RUN) --out $(SATURATION_DIR)/run.f
	@start=$$(date +%s); \
	  $(call bench_run,$(SATURATION_DIR)/run.f,$(SATURATION_DIR)/run.log,askim_tb,timeout -k 10 $(SATURATION_SECONDS)); \
	  echo "reject saturation: $$(( $$(date +%s) - start )) s, log $(SATURATION_DIR)/run.log"
	@log=$(SATURATION_DIR)/run.log; status=$(call run_status,$(SATURATION_DIR)/run.log); \
	  grep -E '^ *[0-9.]+ ns  rejected|^BENCH' $$log | awk 'NR <= 6 || /^BENCH [PF]/' || true; \
	  if [ "$$status" = 124 ]; then echo "FAIL reject saturation: stopped at the limit of $(SATURATION_SECONDS) s"; exit 1; fi; \
	  if [ "$$status" != 0 ]; then echo "FAIL reject saturation: the simulator ended with status $$status"; exit 1; fi; \
	  if grep -q '^BENCH FAIL' $$log || [ "$$(grep '^BENCH' $$log | tail -n 1)" != "BENCH PASS" ]; then \
	    echo "FAIL reject saturation: the run did not end with BENCH PASS"; exit 1; fi; \
	  echo "PASS reject saturation"

# ---------------------------------------------------------------- reject counter saturation on the netlist
# The same run on revision B's routed ECO netlist, with the kit's cell and
# SRAM views. Its design list is revision B's with the netlist as the only
# design file, so the bench and its files stay those of the RTL run.
NETLIST_SATURATION_DIR     ?= $(ECO_B_DIR)/checks/reject_saturation_netlist
NETLIST_SATURATION_SECONDS ?= 2700

.PHONY: reject_saturation_netlist

reject_saturation_netlist:
	@test -s $(B_FINAL).v || { echo "FAIL reject saturation on the netlist: $(B_FINAL).v missing"; exit 1; }
	@rm -rf $(NETLIST_SATURATION_DIR)
	@mkdir -p $(NETLIST_SATURATION_DIR)
	@python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); design["files"] = [sys.argv[2]]; \
	  json.dump(design, open(sys.argv[3], "w"), indent=2)' $(B_DESIGN) $(B_FINAL).v $(NETLIST_SATURATION_DIR)/design.json
	@$(MAKE) --no-print-directory reject_saturation SATURATION_DESIGN=$(NETLIST_SATURATION_DIR)/design.json \
	  SATURATION_DIR=$(NETLIST_SATURATION_DIR)/run SATURATION_SECONDS=$(NETLIST_SATURATION_SECONDS) \
	  || { echo "FAIL reject saturation on the netlist $(B_FINAL).v"; exit 1; }

$(addsuffix _b,$(B_OWN_CHECKS) tree_report power_noise): %_b: final_b
	@$(MAKE) $(b_vars) $*

# ---------------------------------------------------------------- power with rejection
# Full load with PILEUP_REJECT set in every channel, for information: the
# bench sets it before the traffic starts, and no target is judged.
REJECT_POWER_DIR := $(CHECKS_DIR)/gate_reject
REJECT_POWER_RUN := --plusarg +reject_all

$(REJECT_POWER_DIR)/workload.log: $(CHECKS_DIR)/gate/sim.f $(BENCH_FILES)
	@mkdir -p $(@D)
	@python3 scripts/netlist_sim.py run --list $< --test workload $(REJECT_POWER_RUN) --out $(@D)/workload.f
	@$(call bench_run,$(@D)/workload.f,$@,askim_tb)

$(REJECT_POWER_DIR)/activity/workload.log: $(REJECT_POWER_DIR)/activity/%.log: $(REJECT_POWER_DIR)/%.log
	$(call activity_run,$(REJECT_POWER_RUN))

$(REJECT_POWER_DIR)/workload.power: $(REJECT_POWER_DIR)/%.power: $(REJECT_POWER_DIR)/activity/%.log $(POWER_INPUTS)
	$(read_power)

.PHONY: power_reject

power_reject: $(REJECT_POWER_DIR)/workload.power $(CHECKS_DIR)/gate/workload.power
	@log=$(REJECT_POWER_DIR)/workload.log; \
	  if [ "$$(grep '^BENCH' $$log | tail -n 1)" != "BENCH PASS" ]; then \
	    echo "FAIL power with rejection: the run did not end with BENCH PASS"; exit 1; fi
	@awk '$$1 == "cells_w" { printf "full load, rejection off: %.3f mW\n", $$2 * 1000 }' $(CHECKS_DIR)/gate/workload.power
	@awk '$$1 == "cells_w" { printf "full load, rejection on in every channel: %.3f mW\n", $$2 * 1000 }' \
	  $(REJECT_POWER_DIR)/workload.power | tee $(REJECT_POWER_DIR)/power.txt

# Every check runs, each in its own second make, then the fill by tile, and
# the target fails if any did.
own_checks_b: final_b
	@status=0; \
	  for check in $(B_OWN_CHECKS); do \
	    $(MAKE) $(b_vars) $$check || { echo "own check failed on revision B: $$check"; status=1; }; \
	  done; \
	  $(MAKE) --no-print-directory fill_tiles_b || { echo "own check failed on revision B: fill_tiles"; status=1; }; \
	  exit $$status

# ============================================================================
# Frozen cells and sign-off
# ============================================================================

# The cells that the ECO sweeps and adds are listed by name in a part of the
# configuration that is written from the netlist patch, together with the
# baseline mend's, and the level is signed off on the mended layout
# (frozen_mend_b and signoff_mend_b in flow/mend.mk).

# Revision B from its sources: the netlist patch and the ECO, sign-off's
# timing of the finished layout and the ECO's repair on its parasitics
# (B_REPAIR, empty to leave it out), which give release 1.5's layout. The
# timing run before the repair may fail, since the repair mends what it
# shows. The baseline mend then follows by ECO on that layout, with its own
# checks and sign-off (flow/mend.mk).
B_REPAIR ?= eco_b_repair

revision_b:
	@$(MAKE) --no-print-directory eco_b_netlist eco_b
	$(if $(B_REPAIR),@$(MAKE) --no-print-directory timing_fill_b \
	  || echo "revision B: timing before the repair failed; the repair reads its parasitics")
	$(if $(B_REPAIR),@$(MAKE) --no-print-directory $(B_REPAIR))
	@$(MAKE) --no-print-directory final_b
	@$(MAKE) --no-print-directory release_mend_b

# ============================================================================
# Picture
# ============================================================================

# Revision B's cells by unit from its final layout, the reject unit's
# registers and clock tree in its region among them
pictures_b: b_inputs
	@$(MAKE) $(b_vars) LEVEL_SUFFIX=_b runs/layout_units_b.png

# ============================================================================
# Continuous integration
# ============================================================================

ci_b: eco_b_src mend_src
	signoff run $(B_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/function_b
