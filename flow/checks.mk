# ----------------------------------------------------------------------------
# checks.mk  Own checks on RTL and the latest netlist
# ----------------------------------------------------------------------------

# ============================================================================
# Inputs
# ============================================================================

# The latest netlist and its layout: routed where the routing stages have
# written theirs, else stitched.
FINAL_DIR     ?= $(BUILD)/final
CHECK_NETLIST ?= $(firstword $(wildcard $(FINAL_DIR)/askim_final.v) $(BUILD)/stitch/askim_stitch.v)
CHECK_DEF     ?= $(firstword $(wildcard $(FINAL_DIR)/askim_final.def) $(BUILD)/stitch/askim_stitch.def)
CHECK_SPEF    ?= $(if $(findstring $(FINAL_DIR),$(CHECK_NETLIST)),$(FINAL_DIR)/askim_final_fill_ground.spef)

CHECKS_DIR := $(BUILD)/checks
CHECK_SEED ?= 1
KIT        := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_VIEWS := $(KIT)/sg13g2_sram/verilog
CELL_VIEWS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
              $(KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib

# The design list and sign-off configuration give the bench and the extra
# benches, so that a revision with patched benches can point at its own.
DESIGN         ?= design.json
SIGNOFF_CONFIG ?= signoff/askim.toml

SIM_SCRIPTS := scripts/netlist_sim.py scripts/scan_shift.py $(DESIGN)
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["bench"]["files"]))')

# Revision field of the ID register that the unknown-output bench reads
CHIP_REVISION ?= 1

# Seeded failures: XCHECK_INJECT=1 drives the data of one ring frame
# unknown, SRAM_FORCE_NS=T forces one SRAM enable on at T in the idle run,
# BIST_STRAY=1 holds one SRAM output bit at 1 in the bist run, and
# GATE_STRAY=RUN does the same in that run of gate_runs.
XCHECK_INJECT ?=
SRAM_FORCE_NS ?=
BIST_STRAY    ?=
GATE_STRAY    ?=

.PHONY: own_checks xcheck power power_noise power_cts sram_idle bist_netlist rtl_runs gate_runs

own_checks: xcheck power sram_idle bist_netlist gate_runs

# ============================================================================
# Simulation sources
# ============================================================================

# The layout is read through a content stamp, so the checks never start the
# layout stages. Build the netlist first (make place stitch). The routed
# layout is read with the parasitics of its grounded fill, which are made
# from the final GDS where missing.
$(CHECKS_DIR)/layout.md5: FORCE $(CHECK_SPEF)
	$(call write_stamp,$(CHECK_NETLIST) $(CHECK_DEF) $(CHECK_SPEF),)

# The checks read a copy, because the routing stages may rewrite the layout
# while the runs go on. A copy that differs from the stamp was taken during
# such a write.
LAYOUT_COPY  := $(CHECKS_DIR)/layout
LAYOUT_FILES := $(CHECK_NETLIST) $(CHECK_DEF) $(CHECK_SPEF)
SIM_NETLIST  := $(LAYOUT_COPY)/$(notdir $(CHECK_NETLIST))
SIM_DEF      := $(LAYOUT_COPY)/$(notdir $(CHECK_DEF))
SIM_SPEF     := $(if $(CHECK_SPEF),$(LAYOUT_COPY)/$(notdir $(CHECK_SPEF)))

$(LAYOUT_COPY)/copied: $(CHECKS_DIR)/layout.md5
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@cp $(LAYOUT_FILES) $(@D)/
	@cmp -s <(md5sum $(addprefix $(@D)/,$(notdir $(LAYOUT_FILES))) | cut -d' ' -f1) \
	  <(grep -E '^[0-9a-f]{32}  ' $< | cut -d' ' -f1) \
	  || { echo "FAIL the layout was being written; run again"; rm -f $<; exit 1; }
	@touch $@

# $(call sim_sources,OUT_DIR,EXTRA_OPTIONS)
sim_sources = python3 scripts/netlist_sim.py build --design $(DESIGN) $(addprefix --liberty ,$(CELL_VIEWS)) \
              --sram-dir $(SRAM_VIEWS) --out $(1) $(2) | tee $(1).log

$(CHECKS_DIR)/gate/sim.f: $(LAYOUT_COPY)/copied $(SIM_SCRIPTS)
	@mkdir -p $(@D)
	@$(call sim_sources,$(@D),--netlist $(SIM_NETLIST))

$(CHECKS_DIR)/rtl/sim.f: $(RTL) $(SIM_SCRIPTS)
	@mkdir -p $(@D)
	@$(call sim_sources,$(@D),)

$(CHECKS_DIR)/xcheck_gate/sim.f: $(LAYOUT_COPY)/copied $(SIM_SCRIPTS) scripts/xcheck.sv
	@mkdir -p $(@D)
	@$(call sim_sources,$(@D),--netlist $(SIM_NETLIST) --bench scripts/xcheck.sv --top xcheck_tb)

$(CHECKS_DIR)/xcheck_rtl/sim.f: $(RTL) $(SIM_SCRIPTS) scripts/xcheck.sv
	@mkdir -p $(@D)
	@$(call sim_sources,$(@D),--bench scripts/xcheck.sv --top xcheck_tb)

# ============================================================================
# Testbench runs
# ============================================================================

# A run's log keeps the simulator's exit status on its last line, so that a
# failed run is judged by its checker and not lost to make. PREFIX goes in
# front of the simulator's command (a time limit, say).
# $(call bench_run,LIST,LOG,TOP[,PREFIX])
define bench_run
	status=0; $(4) $(call simulate,$(1),$(3),$(CHECK_SEED)) > $(2) 2>&1 || status=$$?; \
	  echo "STATUS $$status" >> $(2)
endef

GATE_TESTS      := workload idle partial
RTL_TESTS       := idle
POWER_WORKLOADS := workload idle partial

$(GATE_TESTS:%=$(CHECKS_DIR)/gate/%.log): $(CHECKS_DIR)/gate/%.log: \
  $(CHECKS_DIR)/gate/sim.f $(BENCH_FILES)
	@python3 scripts/netlist_sim.py run --list $< --test $* --out $(@D)/$*.f
	@$(call bench_run,$(@D)/$*.f,$@,askim_tb)

$(RTL_TESTS:%=$(CHECKS_DIR)/rtl/%.log): $(CHECKS_DIR)/rtl/%.log: \
  $(CHECKS_DIR)/rtl/sim.f $(BENCH_FILES)
	@python3 scripts/netlist_sim.py run --list $< --test $* --out $(@D)/$*.f
	@$(call bench_run,$(@D)/$*.f,$@,askim_tb)

# The BIST runs take the seed of the bench's own bist run. The fault run adds
# the stuck cells that the fault bench binds into the SRAMs.
BIST_SEED ?= $(shell python3 -c 'import json, re; print(next(re.search(r"seed=(\d+)", entry).group(1) \
               for entry in json.load(open("$(DESIGN)"))["bench"]["plusargs"] if "test=bist " in entry + " "))')
FAULT_BENCH  ?= tb/sram_fault.sv
FAULT_RUN     = --test bist --plusarg +seed=$(BIST_SEED) --plusarg +sram_faults --source $(FAULT_BENCH)

$(CHECKS_DIR)/gate/bist.log $(CHECKS_DIR)/rtl/bist.log: $(CHECKS_DIR)/%/bist.log: \
  $(CHECKS_DIR)/%/sim.f $(BENCH_FILES)
	@test -n "$(BIST_SEED)" || { echo "FAIL bist netlist: $(DESIGN) has no seed for the bist run"; exit 1; }
	@python3 scripts/netlist_sim.py run --list $< --test bist --plusarg +seed=$(BIST_SEED) --out $(@D)/bist.f
	@$(call bench_run,$(@D)/bist.f,$@,askim_tb)

$(CHECKS_DIR)/gate/bist_faults.log $(CHECKS_DIR)/rtl/bist_faults.log: $(CHECKS_DIR)/%/bist_faults.log: \
  $(CHECKS_DIR)/%/sim.f $(BENCH_FILES) $(FAULT_BENCH)
	@test -n "$(BIST_SEED)" || { echo "FAIL bist netlist: $(DESIGN) has no seed for the bist run"; exit 1; }
	@python3 scripts/netlist_sim.py run --list $< $(FAULT_RUN) --out $(@D)/bist_faults.f
	@$(call bench_run,$(@D)/bist_faults.f,$@,askim_tb)

# Second run of a workload, dumping its activity over the window that the
# first run printed
# $(call activity_run,OPTIONS)
define activity_run
	@mkdir -p $(@D)
	@python3 scripts/netlist_sim.py run --list $(CHECKS_DIR)/gate/sim.f --test $* $(1) --window $< \
	  --activity $(@D)/$*.vcd --out $(@D)/$*.f
	@$(call bench_run,$(@D)/$*.f,$@,askim_tb)
endef

$(POWER_WORKLOADS:%=$(CHECKS_DIR)/gate/activity/%.log): $(CHECKS_DIR)/gate/activity/%.log: \
  $(CHECKS_DIR)/gate/%.log
	$(call activity_run,)

run_status = $$(sed -n 's/^STATUS //p' $(1))

# ============================================================================
# Unknown control outputs
# ============================================================================

xcheck: $(CHECKS_DIR)/xcheck_rtl/sim.f $(CHECKS_DIR)/xcheck_gate/sim.f
	@for view in rtl gate; do \
	  python3 scripts/netlist_sim.py run --list $(CHECKS_DIR)/xcheck_$$view/sim.f \
	    $(if $(XCHECK_INJECT),--plusarg +inject_x) --plusarg +revision=$(CHIP_REVISION) \
	    --out $(CHECKS_DIR)/xcheck_$$view/run.f; \
	  $(call bench_run,$(CHECKS_DIR)/xcheck_$$view/run.f,$(CHECKS_DIR)/xcheck_$$view/run.log,xcheck_tb); \
	done
	@python3 scripts/xcheck.py \
	  --log rtl=$(CHECKS_DIR)/xcheck_rtl/run.log \
	  --status rtl=$(call run_status,$(CHECKS_DIR)/xcheck_rtl/run.log) \
	  --log netlist=$(CHECKS_DIR)/xcheck_gate/run.log \
	  --status netlist=$(call run_status,$(CHECKS_DIR)/xcheck_gate/run.log) \
	  | tee $(CHECKS_DIR)/xcheck.txt

# ============================================================================
# Power of the three workloads
# ============================================================================

POWER_INPUTS := $(LAYOUT_COPY)/copied scripts/power_report.tcl scripts/vcd_ids.py flow/settings.tcl \
                $(FUNC_SDC)

define read_power
	@python3 scripts/vcd_ids.py $(@D)/activity/$*.vcd $(@D)/activity/$*.read.vcd
	@POWER_DEF=$(SIM_DEF) POWER_SPEF=$(SIM_SPEF) POWER_SDC=$(SDC_STEM)_func.sdc \
	  POWER_VCD=$(@D)/activity/$*.read.vcd POWER_SCOPE=askim_tb/dut POWER_WORKLOAD=$* POWER_OUT=$@.new \
	  POWER_INSTANCES=$(@D)/$*.instances \
	  openroad -exit -no_splash -no_init -threads $(THREADS) scripts/power_report.tcl \
	  > $@.log 2>&1 || { tail -n 20 $@.log; exit 1; }
	@mv $@.new $@
endef

$(POWER_WORKLOADS:%=$(CHECKS_DIR)/gate/%.power): $(CHECKS_DIR)/gate/%.power: \
  $(CHECKS_DIR)/gate/activity/%.log $(POWER_INPUTS)
	$(read_power)

power: $(POWER_WORKLOADS:%=$(CHECKS_DIR)/gate/%.power)
	@python3 scripts/power_groups.py $(foreach workload,$(POWER_WORKLOADS),$(workload)=$(CHECKS_DIR)/gate/$(workload).instances) \
	  --detail 0.05 --first idle > $(CHECKS_DIR)/power_groups.txt
	@python3 scripts/power_report.py --dir $(CHECKS_DIR)/gate --netlist $(CHECK_NETLIST) \
	  | tee $(CHECKS_DIR)/power.txt

# ============================================================================
# Power of the three workloads with ADC noise
# ============================================================================

# The same runs with a uniform offset of up to NOISE_LSB codes on every
# sample. The trigger compares y[n] - y[n-2] with the threshold (100), so the
# noise moves that difference by at most 2 x NOISE_LSB and must stay under
# half the threshold. The ratios are given against full load with and
# without noise, and the targets are not judged.
NOISE_DIR   ?= $(CHECKS_DIR)/gate_noise
NOISE_BENCH ?= tb/adc_noise.sv
NOISE_LSB   ?= 2
NOISE_SEED  ?= 1
NOISE_RUN   := --source $(NOISE_BENCH) --plusarg +adc_noise=$(NOISE_LSB) --plusarg +adc_noise_seed=$(NOISE_SEED)

$(POWER_WORKLOADS:%=$(NOISE_DIR)/%.log): $(NOISE_DIR)/%.log: \
  $(CHECKS_DIR)/gate/sim.f $(BENCH_FILES) $(NOISE_BENCH)
	@mkdir -p $(@D)
	@python3 scripts/netlist_sim.py run --list $< --test $* $(NOISE_RUN) --out $(@D)/$*.f
	@$(call bench_run,$(@D)/$*.f,$@,askim_tb)

$(POWER_WORKLOADS:%=$(NOISE_DIR)/activity/%.log): $(NOISE_DIR)/activity/%.log: \
  $(NOISE_DIR)/%.log
	$(call activity_run,$(NOISE_RUN))

$(POWER_WORKLOADS:%=$(NOISE_DIR)/%.power): $(NOISE_DIR)/%.power: \
  $(NOISE_DIR)/activity/%.log $(POWER_INPUTS)
	$(read_power)

power_noise: $(POWER_WORKLOADS:%=$(NOISE_DIR)/%.power) $(POWER_WORKLOADS:%=$(CHECKS_DIR)/gate/%.log) \
  $(CHECKS_DIR)/gate/workload.power
	@python3 scripts/power_report.py --dir $(NOISE_DIR) --noisy --reference $(CHECKS_DIR)/gate \
	  --netlist $(CHECK_NETLIST) | tee $(NOISE_DIR)/power.txt

# ============================================================================
# Power with the clock tree, before routing
# ============================================================================

# The clock tree stage writes no netlist, so one is written from its database,
# and power is read with wires estimated from placement.
CTS_CHECKS_DIR := $(BUILD)/checks_cts
CTS_NETLIST    := $(CTS_CHECKS_DIR)/askim_cts.v

$(CTS_NETLIST): $(LAYOUT_DIR)/cts/$(NICK)_cts.odb scripts/cts_netlist.tcl
	@mkdir -p $(@D)
	@CTS_DB=$< CTS_NETLIST=$@ \
	  $(call place_and_route,scripts/cts_netlist.tcl,$(CTS_CHECKS_DIR)/netlist.log) > /dev/null \
	  || { tail -n 20 $(CTS_CHECKS_DIR)/netlist.log; exit 1; }

power_cts: $(CTS_NETLIST)
	@$(MAKE) --no-print-directory power CHECK_NETLIST=$(CTS_NETLIST) \
	  CHECK_DEF=$(LAYOUT_DIR)/cts/$(NICK)_cts.def CHECK_SPEF= CHECKS_DIR=$(CTS_CHECKS_DIR)

# ============================================================================
# SRAM enables in the idle run
# ============================================================================

ifneq ($(SRAM_FORCE_NS),)
sram_idle: $(CHECKS_DIR)/gate/sim.f
	@python3 scripts/netlist_sim.py run --list $< --test idle --force-enable $(SRAM_FORCE_NS) \
	  --out $(CHECKS_DIR)/gate/idle_forced.f
	@$(call bench_run,$(CHECKS_DIR)/gate/idle_forced.f,$(CHECKS_DIR)/gate/idle_forced.log,askim_tb)
	@python3 scripts/sram_idle.py --log $(CHECKS_DIR)/gate/idle_forced.log \
	  --status $(call run_status,$(CHECKS_DIR)/gate/idle_forced.log)
else
sram_idle: $(CHECKS_DIR)/gate/idle.log
	@python3 scripts/sram_idle.py --log $< --status $(call run_status,$<) | tee $(CHECKS_DIR)/sram_idle.txt
endif

# ============================================================================
# BIST on the netlist
# ============================================================================

# $(call bist_logs,DIR)
bist_logs = --log pass=$(1)/bist.log --status pass=$(call run_status,$(1)/bist.log) \
            --log fault=$(1)/bist_faults.log --status fault=$(call run_status,$(1)/bist_faults.log)

ifneq ($(BIST_STRAY),)
bist_netlist: $(CHECKS_DIR)/gate/sim.f $(FAULT_BENCH)
	@python3 scripts/netlist_sim.py run --list $< $(FAULT_RUN) --stray-fault --out $(CHECKS_DIR)/gate/bist_stray.f
	@$(call bench_run,$(CHECKS_DIR)/gate/bist_stray.f,$(CHECKS_DIR)/gate/bist_stray.log,askim_tb)
	@python3 scripts/bist_netlist.py --log stray=$(CHECKS_DIR)/gate/bist_stray.log \
	  --status stray=$(call run_status,$(CHECKS_DIR)/gate/bist_stray.log) --netlist $(CHECK_NETLIST)
else
bist_netlist: $(CHECKS_DIR)/gate/bist.log $(CHECKS_DIR)/gate/bist_faults.log
	@python3 scripts/bist_netlist.py $(call bist_logs,$(CHECKS_DIR)/gate) --netlist $(CHECK_NETLIST) \
	  | tee $(CHECKS_DIR)/bist_netlist.txt
endif

# ============================================================================
# Every testbench run on the netlist
# ============================================================================

# The runs of the design list's bench take the gate sources above. Each run
# of an extra bench in the sign-off configuration has sources of its own,
# built with that bench's top and files. A missing bench file is left to the
# simulator, so that it fails its own runs and no others.
GATE_RUNS_DIR    := $(CHECKS_DIR)/gate_runs
GATE_RUNS_TOOL   := python3 scripts/gate_runs.py --design $(DESIGN) --config $(SIGNOFF_CONFIG)
GATE_BENCH_RUNS  := $(shell $(GATE_RUNS_TOOL) names bench)
GATE_EXTRA_RUNS  := $(shell $(GATE_RUNS_TOOL) names extra)
GATE_EXTRA_FILES := $(wildcard $(shell $(GATE_RUNS_TOOL) files))
GATE_RUN_LOGS    := $(foreach run,$(GATE_BENCH_RUNS) $(GATE_EXTRA_RUNS),$(GATE_RUNS_DIR)/$(run).log)

# Each run takes its share of THREADS by the make -j count. The simulator
# keeps a busy main thread beside the threads it is given, so the runs are
# also held to THREADS processors. The wall-clock limit is about twenty times
# the longest run.
JOB_COUNT        := $(or $(patsubst -j%,%,$(filter -j%,$(MAKEFLAGS))),$(if $(filter -j,$(MAKEFLAGS)),$(THREADS),1))
GATE_RUN_THREADS := $(shell jobs=$(JOB_COUNT); echo $$(( $(THREADS) / (jobs < $(THREADS) ? jobs : $(THREADS)) )))
GATE_CPU_COUNT   := $(THREADS)
GATE_RUN_CPUS     = $(shell python3 -c 'import os; print(",".join(str(cpu) for cpu in sorted(os.sched_getaffinity(0))[:$(GATE_CPU_COUNT)]))')
GATE_RUN_SECONDS ?= 300
GATE_RUN_PREFIX   = taskset -c $(GATE_RUN_CPUS) timeout -k 10 $(GATE_RUN_SECONDS)

# The run lists and the settings are replaced only when they change, so that
# new plusargs or a seeded fault restart that run alone.
$(GATE_RUNS_DIR)/settings: FORCE
	@mkdir -p $(@D)
	@echo "GATE_RUN_SECONDS=$(GATE_RUN_SECONDS) CHECK_SEED=$(CHECK_SEED)" > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

# $(call gate_run_list,SOURCES)
define gate_run_list
	@mkdir -p $(@D)
	@plusargs=$$($(GATE_RUNS_TOOL) plusargs $*); \
	  python3 scripts/netlist_sim.py run --list $(1) $$plusargs $(if $(filter $*,$(GATE_STRAY)),--stray-fault) \
	    --out $(@D)/$*.next.f
	@if cmp -s $(@D)/$*.next.f $@; then rm -f $(@D)/$*.next.f; else mv $(@D)/$*.next.f $@; fi
endef

define gate_run
	@top=$$($(GATE_RUNS_TOOL) top $*); start=$$(date +%s.%N); \
	  $(call bench_run,$<,$@,$$top,$(GATE_RUN_PREFIX)); \
	  echo "$$start $$(date +%s.%N)" | awk '{ printf "%.1f\n", $$2 - $$1 }' > $(@D)/$*.seconds
endef

$(GATE_BENCH_RUNS:%=$(GATE_RUNS_DIR)/%.f): $(GATE_RUNS_DIR)/%.f: $(CHECKS_DIR)/gate/sim.f FORCE
	$(call gate_run_list,$<)

$(GATE_BENCH_RUNS:%=$(GATE_RUNS_DIR)/%.log): $(GATE_RUNS_DIR)/%.log: \
  $(GATE_RUNS_DIR)/%.f $(CHECKS_DIR)/gate/sim.f $(BENCH_FILES) $(GATE_RUNS_DIR)/settings
	$(gate_run)

$(GATE_EXTRA_RUNS:%=$(GATE_RUNS_DIR)/sources/%/sim.f): $(GATE_RUNS_DIR)/sources/%/sim.f: \
  $(LAYOUT_COPY)/copied $(SIM_SCRIPTS) scripts/gate_runs.py $(SIGNOFF_CONFIG) $(GATE_EXTRA_FILES)
	@mkdir -p $(@D)
	@sources=$$($(GATE_RUNS_TOOL) sources $*); \
	  $(call sim_sources,$(@D),--netlist $(SIM_NETLIST) $$sources)

$(GATE_EXTRA_RUNS:%=$(GATE_RUNS_DIR)/%.f): $(GATE_RUNS_DIR)/%.f: $(GATE_RUNS_DIR)/sources/%/sim.f FORCE
	$(call gate_run_list,$<)

$(GATE_EXTRA_RUNS:%=$(GATE_RUNS_DIR)/%.log): $(GATE_RUNS_DIR)/%.log: \
  $(GATE_RUNS_DIR)/%.f $(GATE_RUNS_DIR)/sources/%/sim.f $(GATE_EXTRA_FILES) $(GATE_RUNS_DIR)/settings
	$(gate_run)

$(GATE_RUN_LOGS): override THREADS := $(GATE_RUN_THREADS)

# The runs are made with -k, so that every run gets its verdict. A log older
# than the layout stamp or its run list is left from an earlier call and
# fails. With no run listed, the configuration could not be read, and the
# report says why. The shared gate sources are built first, so that checks
# started beside this one under make -j never write them at the same time.
gate_runs: $(CHECKS_DIR)/gate/sim.f
	@$(if $(filter-out $(GATE_BENCH_RUNS) $(GATE_EXTRA_RUNS),$(GATE_STRAY)),echo "FAIL gate runs: no run named $(GATE_STRAY)"; exit 1)
	@mkdir -p $(GATE_RUNS_DIR)
	@status=0; $(if $(GATE_RUN_LOGS),$(MAKE) --no-print-directory -k $(GATE_RUN_LOGS) || status=$$?;) \
	  $(GATE_RUNS_TOOL) report --dir $(GATE_RUNS_DIR) --after $(CHECKS_DIR)/layout.md5 \
	    --build-status $$status | tee $(CHECKS_DIR)/gate_runs.txt

# ============================================================================
# The same runs on RTL, for comparison
# ============================================================================

rtl_runs: $(CHECKS_DIR)/rtl/idle.log $(CHECKS_DIR)/rtl/bist.log $(CHECKS_DIR)/rtl/bist_faults.log
	@python3 scripts/sram_idle.py --log $(CHECKS_DIR)/rtl/idle.log \
	  --status $(call run_status,$(CHECKS_DIR)/rtl/idle.log) || true
	@python3 scripts/bist_netlist.py $(call bist_logs,$(CHECKS_DIR)/rtl) --netlist RTL || true

# ============================================================================
# Datapath reset walk
# ============================================================================

# The bench's dpreset run on RTL at both core periods, for seed 9 and seeds
# 13 to 23, with the count of resets on each word of an event and between
# events. A probe inside the output unit gives the word that each reset
# reached, which must be the one that the bench read at the port. The fault check runs it on a copy of the RTL in which an event is
# cut when the reset falls on its first word, a fault that only a reset on
# word 0 shows: every run must fail, and only on its resets on word 0.
DPRESET_DIR     := $(CHECKS_DIR)/dpreset
DPRESET_SEEDS   ?= 9 13 14 15 16 17 18 19 20 21 22 23
DPRESET_LISTS   := design design_150
DPRESET_PERIOD   = $(shell python3 -c 'import json; print(json.load(open("$(1).json"))["clocks"][0]["period_ns"])')
DPRESET_SOURCES := rtl model tb design.json design_150.json

.PHONY: dpreset_walk dpreset_fault

# $(call dpreset_runs,ROOT,OUT_DIR,SEEDS) builds a source list per level and
# runs the seeds; the logs are named LEVEL_SEED.log
define dpreset_runs
	@for list in $(DPRESET_LISTS); do \
	  python3 scripts/netlist_sim.py build --root $(1) --design $$list.json \
	    $(addprefix --liberty ,$(CELL_VIEWS)) --sram-dir $(SRAM_VIEWS) --out $(2)/$$list > $(2)/$$list.log || exit 1; \
	  for seed in $(3); do \
	    python3 scripts/netlist_sim.py run --list $(2)/$$list/sim.f --test dpreset --plusarg +seed=$$seed \
	      --source scripts/dpreset_probe.sv --out $(2)/$${list}_$$seed.f || exit 1; \
	    $(call bench_run,$(2)/$${list}_$$seed.f,$(2)/$${list}_$$seed.log,askim_tb); \
	  done; \
	done
endef

dpreset_walk:
	@rm -rf $(DPRESET_DIR)/walk
	@mkdir -p $(DPRESET_DIR)/walk
	$(call dpreset_runs,.,$(DPRESET_DIR)/walk,$(DPRESET_SEEDS))
	@python3 scripts/dpreset_walk.py walk --table $(DPRESET_DIR)/walk/table.txt \
	  $(foreach list,$(DPRESET_LISTS),$(foreach seed,$(DPRESET_SEEDS),\
	    $(call DPRESET_PERIOD,$(list)):$(seed):$(DPRESET_DIR)/walk/$(list)_$(seed).log))

dpreset_fault:
	@rm -rf $(DPRESET_DIR)/fault
	@mkdir -p $(DPRESET_DIR)/fault/root
	@cp -r $(DPRESET_SOURCES) $(DPRESET_DIR)/fault/root/
	@patch -s -d $(DPRESET_DIR)/fault/root -p1 < scripts/dpreset_word0.patch
	$(call dpreset_runs,$(DPRESET_DIR)/fault/root,$(DPRESET_DIR)/fault,9)
	@python3 scripts/dpreset_walk.py fault --table $(DPRESET_DIR)/fault/table.txt \
	  $(foreach list,$(DPRESET_LISTS),$(call DPRESET_PERIOD,$(list)):9:$(DPRESET_DIR)/fault/$(list)_9.log)
