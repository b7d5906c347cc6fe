# ----------------------------------------------------------------------------
# Makefile  Build, check and sign-off of the askim level
# ----------------------------------------------------------------------------

SHELL       := bash
.SHELLFLAGS := -eo pipefail -c

include tools/tools.mk
include tools/units.mk

# ============================================================================
# Design
# ============================================================================

# TAIL_DEPTH comes nearest the planned 31,000 cells at 1 (runs/cells.rst).
TOP        := askim_chip
TAIL_DEPTH ?= 1
CLOCKS     := clk_core adc_dclk ring_clk

DESIGN ?= design.json
RTL    := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')

# The core clock of the design list, which the bench runs at
CORE_PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN)"))["clocks"][0]["period_ns"])')

BUILD  ?= build/askim
STAMPS := $(BUILD)/stamps

SYNTH_DIR     := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/askim_synth.v
SYNTH_SDC     := $(SYNTH_DIR)/askim_synth.sdc
SOURCE_LIST   := $(SYNTH_DIR)/askim.f

PLACE_DIR     := $(BUILD)/place
PLACE_DEF     := $(PLACE_DIR)/askim_place.def
PLACE_NETLIST := $(PLACE_DIR)/askim_place.v

# A speed grade reads its constraints from SDC_STEM_<mode>.sdc, which set its
# periods and source the 133 MHz files.
export SDC_STEM ?= constraints/askim
FUNC_SDC := $(sort $(SDC_STEM)_func.sdc constraints/askim_func.sdc constraints/askim_mission.sdc)

.PHONY: all synth cells floorplan place equiv early check ci signoff-bench signoff timing_fill sdc_periods final_md5 clean FORCE
all: synth

# ============================================================================
# Content stamps
# ============================================================================

# A stamp holds the md5 of a stage's inputs and is rewritten only when that
# changes, so a stage restarts on new content and never on a new date.
# $(call write_stamp,FILES,SETTINGS)
# Makes that run side by side may write the same stamp, so each writes a
# copy of its own first.
define write_stamp
	@mkdir -p $(@D)
	@new=$@.new.$$$$; { md5sum $(1); echo "$(2)"; $(tool_versions); } > $$new; \
	  if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; fi
endef

FORCE:

# ============================================================================
# Synthesis
# ============================================================================

synth: $(SYNTH_NETLIST) $(SYNTH_SDC)

$(STAMPS)/synth.md5: FORCE
	$(call write_stamp,$(RTL) $(FUNC_SDC) $(SYNTH_SCRIPT) tools/tools.mk,TOP=$(TOP) TAIL_DEPTH=$(TAIL_DEPTH))

$(SYNTH_NETLIST) $(SYNTH_SDC) &: $(STAMPS)/synth.md5
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	printf '%s\n' $(RTL) > $(SOURCE_LIST)
	$(call synthesize,$(SOURCE_LIST),$(SDC_STEM)_func.sdc,$(SYNTH_DIR),$(TAIL_DEPTH)) \
	  > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	cat $(SYNTH_DIR)/askim_synth.count.txt

# ---------------------------------------------------------------- cells by unit
# A second synthesis keeps every module, so that each cell can be counted to
# its unit. It reruns whenever make synth would, and its total lies a little
# above the flat build.
UNITS_DIR := $(BUILD)/units

cells: $(UNITS_DIR)/cells.txt
	@cat $<

$(UNITS_DIR)/cells.txt: $(STAMPS)/synth.md5 $(UNITS_SCRIPT) tools/units.mk scripts/unit_cells.py
	rm -rf $(UNITS_DIR)
	mkdir -p $(UNITS_DIR)
	printf '%s\n' $(RTL) > $(UNITS_DIR)/askim.f
	$(call synthesize_units,$(UNITS_DIR)/askim.f,$(SDC_STEM)_func.sdc,$(UNITS_DIR),$(TAIL_DEPTH)) \
	  > $(UNITS_DIR)/synth.log 2>&1 || { tail -n 30 $(UNITS_DIR)/synth.log; exit 1; }
	python3 scripts/unit_cells.py $(UNITS_DIR)/askim_units.v > $@.new
	mv $@.new $@

# ============================================================================
# Layout
# ============================================================================

# Floorplan, scan, placement and stitching (targets floorplan and place, and
# the placed DEF and netlist above) come from the flow's own make include.
-include flow/flow.mk
-include flow/route.mk
-include flow/views.mk

# Revision B: the patched copy and the ECO stages on revision A's routed
# database. A make that finishes a given final database (FINAL_GIVEN, see
# flow/route.mk) leaves the ECO stages out, so that it never rewrites them.
-include eco/eco.mk
-include eco/mend.mk
ifeq ($(FINAL_GIVEN),)
-include flow/eco_b_netlist.mk
-include flow/eco_b.mk
endif

# ============================================================================
# Equivalence
# ============================================================================

# The last netlist of the flow, as far as its make include goes: stitched,
# else placed, else synthesized.
ifneq ($(STITCH_NETLIST),)
EQUIV_NETLIST := $(STITCH_NETLIST)
else ifneq ($(wildcard flow/flow.mk),)
EQUIV_NETLIST := $(PLACE_NETLIST)
else
EQUIV_NETLIST := $(SYNTH_NETLIST)
endif
EQUIV_DIR     := $(BUILD)/equiv

equiv: $(EQUIV_DIR)/passed

$(STAMPS)/equiv.md5: $(EQUIV_NETLIST) $(SYNTH_NETLIST) FORCE
	$(call write_stamp,$(EQUIV_NETLIST) $(SYNTH_DIR)/stages/ladder.txt $(RTL) $(EQUIV_SCRIPT) tools/tools.mk,TOP=$(TOP) TAIL_DEPTH=$(TAIL_DEPTH) CLOCKS=$(CLOCKS))

$(EQUIV_DIR)/passed: $(STAMPS)/equiv.md5
	rm -f $@
	$(call prove,$(EQUIV_NETLIST),$(SYNTH_DIR)/stages,$(SOURCE_LIST),$(EQUIV_DIR),$(TOP),$(TAIL_DEPTH),$(CLOCKS))
	cp $< $@

# ============================================================================
# Sign-off
# ============================================================================

# A second level writes its sign-off folders with its own suffix.
LEVEL_SUFFIX ?=

early: $(PLACE_DEF) mend_src
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DEF) --out build/signoff/early$(LEVEL_SUFFIX)

SIGNOFF_JOBS  ?= 8
SIGNOFF_FLAGS ?=

signoff-bench: mend_src
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
	  --out build/signoff/function$(LEVEL_SUFFIX)

check: signoff-bench equiv early check_floorplan scan_shift sdc_periods dpreset_walk dpreset_fault baseline_unmended \
       baseline_holdoff_mutant

# Each level's core period and crossing bound, with the constraints of both
# levels read in one interpreter, grade first
sdc_periods:
	tclsh scripts/sdc_periods.tcl constraints/askim_150_func.sdc 6.666 6.6 constraints/askim_func.sdc 7.518 7.5 \
	  constraints/askim_bist.sdc 7.518 7.5 constraints/askim_150_bist.sdc 6.666 6.6

# Whole sign-off of each level's mended layout with the project's own checks
# beside it (flow/mend.mk). Every check runs even when an earlier one fails,
# and the target fails if any did. A release run records its figures with
# SIGNOFF_FLAGS=--record.
OWN_CHECKS := scan_shift check_floorplan timing_fill clock_report tm2_spacing fill_compare xcheck power \
              sram_idle bist_netlist gate_runs views view_readback

# Sign-off's timing checks on the copy of the layout whose fill is the wiring
# of a ground net, since its extraction passes over the DEF's fill. Grounded
# fill adds at least the capacitance of floating fill, so these figures bound
# the chip's (runs/fill_2.rst). The run is kept with its exit status and
# repeated when the copy, the configuration or the constraints change; its
# parasitics, max RC at slow and min RC at fast, are those that the clock
# report reads.
SIGNOFF_CONFIG  ?= signoff/askim.toml
SIGNOFF_DEFINES ?=

# A whole sign-off run of a level needs up to 9 GB, its DRC jobs more; three
# side by side exceeded this machine's 47 GB. The whole runs of the levels
# therefore take turns on one lock, while the layouts build beside them.
SIGNOFF_LOCK := build/signoff/whole_run.lock
signoff_whole = mkdir -p build/signoff && flock $(SIGNOFF_LOCK) signoff run

$(LAYOUT_STAMPS)/timing_fill.md5: $(FINAL)_fill_ground.def FORCE
	$(call write_stamp,$(FINAL)_fill_ground.def $(SIGNOFF_CONFIG) $(wildcard signoff/*.limits.toml) $(wildcard constraints/*.sdc),$(SIGNOFF_DEFINES))

$(FILL_TIMING).status: $(LAYOUT_STAMPS)/timing_fill.md5
	@rm -f $@
	@mkdir -p $(@D)
	@status=0; signoff run $(SIGNOFF_CONFIG) --only timing -j $(SIGNOFF_JOBS) $(SIGNOFF_DEFINES) \
	  -D layout_def=$(FINAL)_fill_ground.def --out $(FILL_TIMING) > $(FILL_TIMING).log 2>&1 || status=$$?; \
	  echo $$status > $@

timing_fill: $(FILL_TIMING).status
	@cat $(FILL_TIMING).log
	@exit $$(cat $<)

# Revision A's routed database (release 1.4) takes the baseline mend by ECO
# and is then finished, checked and signed off in build/mend_a
# (flow/mend.mk). Revision B is built on the same database and takes the
# mend on its own, and the 150 MHz grade is laid out from its sources and
# takes it too. Both run beside revision A, with their output in
# build/signoff/revision_b.log and grade_150.log, and the start layouts are
# then compared with their releases.
signoff: final
	@mkdir -p build/signoff
	@status=0; \
	  $(MAKE) --no-print-directory revision_b > build/signoff/revision_b.log 2>&1 & revision_b=$$!; \
	  $(MAKE) --no-print-directory release_150 > build/signoff/grade_150.log 2>&1 & grade=$$!; \
	  $(MAKE) --no-print-directory release_mend_a || { echo "revision A failed"; status=1; }; \
	  wait $$revision_b || { echo "revision B failed"; status=1; }; \
	  wait $$grade || { echo "150 MHz grade failed"; status=1; }; \
	  cat build/signoff/revision_b.log build/signoff/grade_150.log; \
	  $(MAKE) --no-print-directory final_md5 || { echo "a final DEF differs from its recorded layout"; status=1; }; \
	  exit $$status

# The starts must rebuild to the final DEFs of their releases (release 1.4
# for revision A, release 1.5 for revision B, grade-3c for the 150 MHz grade),
# and the mended layouts to those of mend-1, whose md5 sums runs/final_md5.txt
# holds.
final_md5:
	@md5sum -c runs/final_md5.txt

ci: check ci_b ci_150

# ============================================================================
# Housekeeping
# ============================================================================

clean:
	rm -rf $(BUILD) $(ECO_B_DIR) $(G150_DIR) $(G150_ECO_DIR) build/mend_a build/mend_b build/mend_150 build/mend_checks \
	  build/signoff

# ============================================================================
# Own checks on the latest netlist
# ============================================================================

-include flow/checks.mk
-include flow/checks_b.mk
-include flow/mend_checks.mk

# ============================================================================
# 150 MHz grade
# ============================================================================

# Laid out afresh from revision A's RTL, with rules named after the own
# checks above
-include flow/grade.mk

# ============================================================================
# Baseline mend
# ============================================================================

# ECO of every level's routed database with the mend's patched sources
ifeq ($(FINAL_GIVEN),)
-include flow/mend.mk
endif
