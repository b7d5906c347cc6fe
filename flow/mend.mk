# ----------------------------------------------------------------------------
# mend.mk  Baseline mend by ECO on the routed databases of every level
# ----------------------------------------------------------------------------

# Each level's routed and filled database is the frozen start of the mend:
#   a    revision A, release 1.4's layout (build/askim)
#   b    revision B, release 1.5's layout (build/askim_b)
#   150  the 150 MHz grade, grade-3c's layout (build/askim_150_eco)
# The patched sources are synthesized as the start's were, once as the
# level's netlist and once with the nets of the clear term kept by name. The
# netlist patch puts that term onto each baseline clock gate's routed enable,
# the ECO stage places and routes the new cells, and a repair of slew and
# load finishes the database. A second make then fills, checks and signs off
# the result as a given final database (FINAL_GIVEN), in build/mend_LEVEL.
MEND_LEVELS := a b 150

MEND_a_START   := build/askim/final/askim_final
MEND_a_SYNTH   := build/askim/synth/askim_synth.v
MEND_a_SDC     := build/askim/synth/askim_synth.sdc
MEND_a_CHAINS  := build/askim/stitch/scan_chains.txt
MEND_a_PADS    := build/askim/final/reports/pad_nets.spef
MEND_a_SRC     := $(MEND_A_SRC)
MEND_a_DESIGN  := eco/design_mend_a.json
MEND_a_STEM    := constraints/askim
MEND_a_CONFIG  := signoff/askim.toml

MEND_b_START   := build/askim_b/final/askim_final
MEND_b_SYNTH   := build/askim_b/synth/askim_synth.v
MEND_b_SDC     := build/askim/synth/askim_synth.sdc
MEND_b_CHAINS  := build/askim_b/final/scan_chains.txt
MEND_b_PADS    := build/askim/final/reports/pad_nets.spef
MEND_b_SRC     := $(MEND_B_SRC)
MEND_b_DESIGN  := eco/design_mend_b.json
MEND_b_STEM    := constraints/askim
MEND_b_CONFIG  := signoff/askim_b.toml

MEND_150_START  := build/askim_150_eco/final/askim_final
MEND_150_SYNTH  := build/askim_150/synth/askim_synth.v
MEND_150_SDC    := build/askim_150/synth/askim_synth.sdc
MEND_150_CHAINS := build/askim_150_eco/final/scan_chains.txt
MEND_150_PADS   := build/askim_150/final/reports/pad_nets.spef
MEND_150_SRC    := $(MEND_A_SRC)
MEND_150_DESIGN := eco/design_mend_150.json
MEND_150_STEM   := constraints/askim_150
MEND_150_CONFIG := signoff/askim_150.toml

# The endpoints that the mend reaches: the enable of each channel's
# baseline clock gate. The new enable is the routed one with the triggering
# samples cleared, but while the channel loads its preset. The exact check
# of the netlist patch cannot hold both cones, and its random screen never
# sees the holdoff at 0, so the term is given, and the layout's equivalence
# checks decide it.
MEND_TOUCHED := u_core.g_channel[*].u_channel.u_gate_base.u_cell=GATE
MEND_CLEAR   := u_gate_base.u_cell=trigger&!base_load

# Free sites kept on each side of a new cell, and the setup slack (ns) that
# the repair on the placement keeps in hand for routing and extraction
export ECO_PADDING     ?= 1
export ECO_PLACE_SETUP ?= 0.5

MEND_THREADS       := 4
MEND_ROUTE_THREADS := 8

mend_knobs = $(MEND_TOUCHED) $(ECO_PADDING) $(ECO_PLACE_SETUP) $(ROUTE_TIME_LIMIT) $(ECO_SLEW_MARGIN) $(ECO_CAP_MARGIN)

# ============================================================================
# Stages of one level
# ============================================================================

# $(call mend_stages,LEVEL)
define mend_stages
MEND_$(1)_ROOT := build/mend_$(1)
MEND_$(1)_RTL  := $$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $$(MEND_$(1)_DESIGN))
MEND_$(1)_SDCS := $$(MEND_$(1)_STEM)_func.sdc $$(MEND_$(1)_STEM)_scan.sdc $$(MEND_$(1)_STEM)_capture.sdc \
                  $$(MEND_$(1)_STEM)_bist.sdc

# ---------------------------------------------------------------- synthesis
build/mend_$(1)/stamps/synth.md5: $$(MEND_$(1)_SRC)/applied FORCE
	$$(call write_stamp,$$(MEND_$(1)_RTL) $$(sort $$(MEND_$(1)_STEM)_func.sdc $$(FUNC_SDC)) $$(SYNTH_SCRIPT) tools/tools.mk,TOP=$$(TOP) TAIL_DEPTH=$$(TAIL_DEPTH))

build/mend_$(1)/synth/askim_synth.v: build/mend_$(1)/stamps/synth.md5
	rm -rf build/mend_$(1)/synth
	mkdir -p build/mend_$(1)/synth
	printf '%s\n' $$(MEND_$(1)_RTL) > build/mend_$(1)/synth/askim.f
	$$(call synthesize,build/mend_$(1)/synth/askim.f,$$(MEND_$(1)_STEM)_func.sdc,build/mend_$(1)/synth,$$(TAIL_DEPTH)) \
	  > build/mend_$(1)/synth/synth.log 2>&1 || { tail -n 30 build/mend_$(1)/synth/synth.log; exit 1; }
	cat build/mend_$(1)/synth/askim_synth.count.txt

# ---------------------------------------------------------------- synthesis with the term's nets
# The same sources with the nets of the clear term kept by name, so that the
# netlist patch can take their cones
build/mend_$(1)/eco_synth/askim_synth.v: build/mend_$(1)/stamps/synth.md5
	rm -rf build/mend_$(1)/eco_synth
	mkdir -p build/mend_$(1)/eco_synth
	sed -E 's/^  logic( +)(trigger|base_load);$$$$/  (* keep *) logic\1\2;/' $$(filter %/channel.sv,$$(MEND_$(1)_RTL)) \
	  > build/mend_$(1)/eco_synth/channel.sv
	test "$$$$(grep -c '(\* keep \*)' build/mend_$(1)/eco_synth/channel.sv)" = 2
	printf '%s\n' $$(patsubst %/channel.sv,build/mend_$(1)/eco_synth/channel.sv,$$(MEND_$(1)_RTL)) \
	  > build/mend_$(1)/eco_synth/askim.f
	$$(call synthesize,build/mend_$(1)/eco_synth/askim.f,$$(MEND_$(1)_STEM)_func.sdc,build/mend_$(1)/eco_synth,$$(TAIL_DEPTH)) \
	  > build/mend_$(1)/eco_synth/synth.log 2>&1 || { tail -n 30 build/mend_$(1)/eco_synth/synth.log; exit 1; }

# ---------------------------------------------------------------- netlist patch
build/mend_$(1)/stamps/eco_netlist.md5: build/mend_$(1)/eco_synth/askim_synth.v FORCE
	$$(call write_stamp,build/mend_$(1)/eco_synth/askim_synth.v $$(MEND_$(1)_SYNTH) $$(MEND_$(1)_START).v scripts/eco_cones.py,$$(MEND_TOUCHED) $$(MEND_CLEAR))

build/mend_$(1)/eco_netlist/edits.tcl: build/mend_$(1)/stamps/eco_netlist.md5
	rm -rf build/mend_$(1)/eco_netlist
	mkdir -p build/mend_$(1)/eco_netlist
	python3 scripts/eco_cones.py --old-synth $$(MEND_$(1)_SYNTH) --new-synth build/mend_$(1)/eco_synth/askim_synth.v \
	  --base $$(MEND_$(1)_START).v --out build/mend_$(1)/eco_netlist --prefix mend_ --title 'baseline mend' \
	  --touched '$$(MEND_TOUCHED)' --clear '$$(MEND_CLEAR)' > build/mend_$(1)/eco_netlist/cones.log 2>&1 \
	  || { tail -n 30 build/mend_$(1)/eco_netlist/cones.log; exit 1; }
	cat build/mend_$(1)/eco_netlist/summary.txt

build/mend_$(1)/eco_netlist/edits.json: build/mend_$(1)/eco_netlist/edits.tcl ;

# ---------------------------------------------------------------- edits, place, route
build/mend_$(1)/stamps/eco.md5: build/mend_$(1)/eco_netlist/edits.tcl FORCE
	$$(call write_stamp,$$(MEND_$(1)_START).odb $$(MEND_$(1)_CHAINS) build/mend_$(1)/eco_netlist/edits.tcl \
	  $$(MEND_$(1)_SDC) flow/eco_mend.tcl flow/setup.tcl flow/settings.tcl,$$(mend_knobs))

build/mend_$(1)/eco/askim_eco.odb: build/mend_$(1)/stamps/eco.md5
	@mkdir -p build/mend_$(1)/eco/reports
	@echo "layout: mend $(1)"
	@start=$$$$(date +%s); \
	  RESULTS_ROOT=build/mend_$(1) DESIGN_NICKNAME=$$(NICK) SDC_FILE=$$(MEND_$(1)_SDC) NUM_CORES=$$(MEND_THREADS) \
	  ECO_ROUTE_THREADS=$$(MEND_ROUTE_THREADS) REPORTS_DIR=build/mend_$(1)/eco/reports \
	  ECO_START=$$(MEND_$(1)_START).odb ECO_CHAINS=$$(MEND_$(1)_CHAINS) ECO_EDITS=build/mend_$(1)/eco_netlist/edits.tcl \
	  $$(call place_and_route,flow/eco_mend.tcl,build/mend_$(1)/eco/eco_mend.log) > /dev/null \
	  || { tail -n 30 build/mend_$(1)/eco/eco_mend.log; exit 1; }; \
	  grep -E '^eco_mend' build/mend_$(1)/eco/eco_mend.log; \
	  echo "layout: mend $(1) took $$$$(( $$$$(date +%s) - start )) s"

# ---------------------------------------------------------------- repair of slew and load
build/mend_$(1)/stamps/repair.md5: build/mend_$(1)/stamps/eco.md5 FORCE
	$$(call write_stamp,$$< flow/eco_b_repair.tcl $$(MEND_$(1)_PADS) $$(MEND_$(1)_SDCS),$$(mend_knobs) $$(ECO_AREA_PER_PERIOD))

build/mend_$(1)/final/askim_final.odb: build/mend_$(1)/stamps/repair.md5 build/mend_$(1)/eco/askim_eco.odb
	@mkdir -p build/mend_$(1)/eco_first/reports build/mend_$(1)/final
	@echo "layout: mend $(1) repair"
	@start=$$$$(date +%s); \
	  RESULTS_ROOT=build/mend_$(1) DESIGN_NICKNAME=$$(NICK) SDC_FILE=$$(MEND_$(1)_SDC) NUM_CORES=$$(MEND_THREADS) \
	  ECO_ROUTE_THREADS=$$(MEND_ROUTE_THREADS) REPORTS_DIR=build/mend_$(1)/eco_first/reports \
	  FLOW_SDC=$$(MEND_$(1)_STEM)_func.sdc SCAN_SDC=$$(MEND_$(1)_STEM)_scan.sdc \
	  CAPTURE_SDC=$$(MEND_$(1)_STEM)_capture.sdc BIST_SDC=$$(MEND_$(1)_STEM)_bist.sdc \
	  ECO_FROM=build/mend_$(1)/eco/askim_eco.odb ECO_FROM_CHAINS=build/mend_$(1)/eco/scan_chains.txt \
	  ECO_TOUCHED=build/mend_$(1)/eco/touched_nets.txt ECO_TIMING= ECO_PAD_SPEF=$$(MEND_$(1)_PADS) \
	  ECO_START_FILL=build/mend_$(1)/eco/start_fill.txt ECO_START_CELLS=build/mend_$(1)/eco/start_cells.txt \
	  ECO_REPAIRED=build/mend_$(1)/eco_first ECO_REPAIR_TIMING=0 ECO_SETUP_MARGIN=0 ECO_HOLD_MARGIN=0 \
	  $$(call place_and_route,flow/eco_b_repair.tcl,build/mend_$(1)/eco_first/repair.log) > /dev/null \
	  || { tail -n 30 build/mend_$(1)/eco_first/repair.log; exit 1; }; \
	  grep -E '^eco_b' build/mend_$(1)/eco_first/repair.log; \
	  echo "layout: mend $(1) repair took $$$$(( $$$$(date +%s) - start )) s"

build/mend_$(1)/final/askim_final.def build/mend_$(1)/final/askim_final.v build/mend_$(1)/final/askim_final.sdc \
  build/mend_$(1)/final/scan_chains.txt: build/mend_$(1)/final/askim_final.odb ;

# ---------------------------------------------------------------- finished layout
# The scan checks read the routed netlist and the chain list in place of the
# stitched ones, through links in a folder of their own.
.PHONY: mend_$(1) final_mend_$(1)
mend_$(1): build/mend_$(1)/final/askim_final.odb build/mend_$(1)/synth/askim_synth.v

final_mend_$(1): mend_$(1)
	@mkdir -p build/mend_$(1)/checks/stitch
	@ln -sfn $$(abspath build/mend_$(1)/final/askim_final.odb) build/mend_$(1)/checks/stitch/askim_stitch.odb
	@ln -sfn $$(abspath build/mend_$(1)/final/askim_final.def) build/mend_$(1)/checks/stitch/askim_stitch.def
	@ln -sfn $$(abspath build/mend_$(1)/final/askim_final.v) build/mend_$(1)/checks/stitch/askim_stitch.v
	@ln -sfn $$(abspath build/mend_$(1)/final/scan_chains.txt) build/mend_$(1)/checks/stitch/scan_chains.txt
	@$$(MAKE) $$(mend_vars_$(1)) build/mend_$(1)/final/askim_final.gds build/mend_$(1)/final/askim_final_fill.def \
	  build/mend_$(1)/final/askim_final_fill_ground.def build/mend_$(1)/final/askim_final_fill_ground.spef
endef

$(foreach level,$(MEND_LEVELS),$(eval $(call mend_stages,$(level))))

# ============================================================================
# Second make of each level
# ============================================================================

# The final database is taken as given, with the level's folders, design
# list, constraints and configuration.
mend_common = --no-print-directory FINAL_GIVEN=1 LAYOUT_STAMPS=build/mend_$(1)/stamps/finish \
  BUILD=build/mend_$(1) LAYOUT_DIR=build/mend_$(1) SYNTH_DIR=build/mend_$(1)/synth DESIGN=$(MEND_$(1)_DESIGN) \
  SIGNOFF_CONFIG=$(MEND_$(1)_CONFIG) FILL_TIMING=build/signoff/fill_ground_mend_$(1) \
  SIGNOFF_DEFINES='-D layout=build/mend_$(1)' VIEWS_DIR=build/mend_$(1)/views \
  STITCH_DIR=build/mend_$(1)/checks/stitch FAULT_BENCH=$(MEND_$(1)_SRC)/tb/sram_fault.sv \
  NOISE_BENCH=$(MEND_$(1)_SRC)/tb/adc_noise.sv

mend_vars_a   = $(call mend_common,a)
mend_vars_b   = $(call mend_common,b) CHIP_REVISION=2
mend_vars_150 = $(call mend_common,150) SDC_STEM=constraints/askim_150 FLOW_SDC=constraints/askim_150_func.sdc \
  SCAN_SDC=constraints/askim_150_scan.sdc CAPTURE_SDC=constraints/askim_150_capture.sdc LEVEL_SUFFIX=_150 \
  SPARE_PITCH=$(G150_SPARE_PITCH) $(G150_SETTINGS)

# ============================================================================
# Timing, own checks and sign-off of each level
# ============================================================================

MEND_a_CHECKS   = $(OWN_CHECKS) adc_window
MEND_b_CHECKS   = $(OWN_CHECKS) adc_window reject_saturation reject_saturation_netlist power_reject
MEND_150_CHECKS = $(OWN_CHECKS) adc_window

# Revision B's own rules read its folder and design list by these names.
mend_b_names := B_LAYOUT_DIR=build/mend_b B_DESIGN=eco/design_mend_b.json

MEND_a_SIGNOFF   := build/signoff/askim
MEND_b_SIGNOFF   := build/signoff/askim_b
MEND_150_SIGNOFF := build/signoff/askim_150

# The fill of the start, tile by tile, is the fill of the mended layout but
# where the ECO changed the drawn layers.
MEND_a_START_GDS   := build/askim/final/askim_final.gds
MEND_b_START_GDS   := build/askim_b/final/askim_final.gds
MEND_150_START_GDS := build/askim_150_eco/final/askim_final.gds

# The frozen part of each level's configuration, written from its patch.
# Revision B's holds its own ECO's cells too, since its start is release
# 1.4's database.
MEND_a_FROZEN   := signoff/askim.frozen.toml
MEND_b_FROZEN   := signoff/askim_b.frozen.toml
MEND_150_FROZEN := signoff/askim_150.frozen.toml
MEND_b_FROZEN_FROM := build/askim_b/eco_netlist/edits.json

# $(call mend_checks,LEVEL)
define mend_checks
.PHONY: timing_fill_mend_$(1) own_checks_mend_$(1) pictures_mend_$(1) signoff_mend_$(1) frozen_mend_$(1) frozen_mend_check_$(1) fill_tiles_mend_$(1)

timing_fill_mend_$(1): final_mend_$(1)
	@$$(MAKE) $$(mend_vars_$(1)) timing_fill

frozen_mend_$(1): build/mend_$(1)/eco_netlist/edits.json $$(MEND_$(1)_FROZEN_FROM) scripts/frozen_config.py
	python3 scripts/frozen_config.py $$(MEND_$(1)_FROZEN_FROM) --mend build/mend_$(1)/eco_netlist/edits.json \
	  --out $$(MEND_$(1)_FROZEN)

frozen_mend_check_$(1): build/mend_$(1)/eco_netlist/edits.json $$(MEND_$(1)_FROZEN_FROM) scripts/frozen_config.py
	@python3 scripts/frozen_config.py $$(MEND_$(1)_FROZEN_FROM) --mend build/mend_$(1)/eco_netlist/edits.json \
	  --check $$(MEND_$(1)_FROZEN)

fill_tiles_mend_$(1): final_mend_$(1) scripts/fill_tiles.py
	@python3 scripts/fill_tiles.py --threads $$(THREADS) $$(MEND_$(1)_START_GDS) build/mend_$(1)/final/askim_final.gds \
	  | tee build/mend_$(1)/final/fill_tiles.txt

# Every check runs, each in its own second make, and the target fails if any
# did.
own_checks_mend_$(1): final_mend_$(1)
	@status=0; \
	  for check in $$(MEND_$(1)_CHECKS); do \
	    $$(MAKE) $$(mend_vars_$(1)) $$(if $$(filter b,$(1)),$$(mend_b_names)) $$$$check \
	      || { echo "own check failed on level $(1): $$$$check"; status=1; }; \
	  done; \
	  $$(MAKE) --no-print-directory fill_tiles_mend_$(1) || { echo "own check failed on level $(1): fill_tiles"; status=1; }; \
	  exit $$$$status

# The pictures of the documents, drawn from the mended layout
pictures_mend_$(1): final_mend_$(1)
	@$$(MAKE) $$(mend_vars_$(1)) $$(if $$(filter b,$(1)),$$(mend_b_names) pictures_b,pictures)

signoff_mend_$(1): final_mend_$(1)
	@status=0; \
	  $$(MAKE) --no-print-directory frozen_mend_check_$(1) || status=1; \
	  $$(signoff_whole) $$(MEND_$(1)_CONFIG) -j $$(SIGNOFF_JOBS) $$(SIGNOFF_FLAGS) -D layout=build/mend_$(1) \
	    --out $$(MEND_$(1)_SIGNOFF) || status=1; \
	  exit $$$$status
endef

$(foreach level,$(MEND_LEVELS),$(eval $(call mend_checks,$(level))))

.PHONY: frozen_mend frozen_mend_check
frozen_mend:       $(addprefix frozen_mend_,$(MEND_LEVELS))
frozen_mend_check: $(addprefix frozen_mend_check_,$(MEND_LEVELS))

# ============================================================================
# Release of each level
# ============================================================================

# The finished layout, its own checks beside its whole sign-off, and the
# target fails if either did.
.PHONY: $(addprefix release_mend_,$(MEND_LEVELS))

$(addprefix release_mend_,$(MEND_LEVELS)): release_mend_%:
	@$(MAKE) --no-print-directory final_mend_$*
	@status=0; \
	  $(MAKE) --no-print-directory own_checks_mend_$* > build/mend_$*/own_checks.log 2>&1 & checks=$$!; \
	  $(MAKE) --no-print-directory signoff_mend_$* || { echo "sign-off of level $* failed"; status=1; }; \
	  wait $$checks || { echo "own checks of level $* failed"; status=1; }; \
	  cat build/mend_$*/own_checks.log; \
	  exit $$status
