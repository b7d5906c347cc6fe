# ----------------------------------------------------------------------------
# mend_checks.mk  Baseline mend checks on the RTL
# ----------------------------------------------------------------------------

# ============================================================================
# Baseline pulse run before and after the mend
# ============================================================================

# The bench's baseline_pulses run on the sources of the routed databases
# (before) and on revision A's mended copy (after), with the plusargs of the
# extra bench that every level's configuration holds. Before the mend the run
# must fail with its own misses alone: event energies away from the codes
# that the pulses hold, and BASELINE away from the input's level. After the
# mend it must pass.
BASELINE_DIR    := build/mend_checks/baseline
BASELINE_BEFORE ?= design.json
BASELINE_AFTER  ?= eco/design_mend_a.json
BASELINE_RUN    := $(shell python3 -c 'import sys, tomllib; config = tomllib.load(open(sys.argv[1], "rb")); \
                     print(next((entry for bench in config.get("extra_bench", []) for entry in bench["plusargs"] \
                     if "+test=baseline_pulses" in entry.split()), ""))' signoff/askim.toml 2>/dev/null)

BASELINE_ENERGY_MISS := ^BENCH ERROR [0-9.]+ ns: pulse [0-9]+ of [0-9]+ codes on channel 0: energy
BASELINE_LEVEL_MISS  := ^BENCH ERROR [0-9.]+ ns: channel [0-7] BASELINE under pulses( at HOLDOFF [0-9]+)?:

baseline_files = $(shell python3 -c 'import json; design = json.load(open("$(1)")); print(" ".join(design["files"] + design["bench"]["files"]))')

.PHONY: baseline_unmended

# $(call baseline_run,DESIGN,OUT_DIR[,ROOT]), with the list's paths taken
# from ROOT
define baseline_run
	@test -n "$(BASELINE_RUN)" || { echo "FAIL baseline_unmended: signoff/askim.toml has no baseline_pulses run"; exit 1; }
	@rm -rf $(2)
	@mkdir -p $(2)
	@python3 scripts/netlist_sim.py build --root $(or $(3),.) --design $(1) $(addprefix --liberty ,$(CELL_VIEWS)) \
	  --sram-dir $(SRAM_VIEWS) --out $(2) > $(2)/build.log
	@python3 scripts/netlist_sim.py run --list $(2)/sim.f $(addprefix --plusarg ,$(BASELINE_RUN)) --out $(2)/run.f
	@$(call bench_run,$(2)/run.f,$(2)/run.log,askim_tb)
endef

# The stamps hold each list, its sources, the run and the simulator, so that
# a change to any of them starts the run again. The mended copy is made
# first, because either list may name it.
$(BASELINE_DIR)/before.md5: $(MEND_A_SRC)/applied FORCE
	$(call write_stamp,$(BASELINE_BEFORE) $(call baseline_files,$(BASELINE_BEFORE)) scripts/netlist_sim.py,$(BASELINE_RUN) SIM=$(SIM))

$(BASELINE_DIR)/after.md5: $(MEND_A_SRC)/applied FORCE
	$(call write_stamp,$(BASELINE_AFTER) $(call baseline_files,$(BASELINE_AFTER)) scripts/netlist_sim.py,$(BASELINE_RUN) SIM=$(SIM))

$(BASELINE_DIR)/before/run.log: $(BASELINE_DIR)/before.md5
	$(call baseline_run,$(BASELINE_BEFORE),$(@D))

$(BASELINE_DIR)/after/run.log: $(BASELINE_DIR)/after.md5
	$(call baseline_run,$(BASELINE_AFTER),$(@D))

# Each log is read for its misses, other errors, verdict and error count.
# Before the mend the errors must be exactly the run's own misses, with at
# least one of each kind.
baseline_unmended: $(BASELINE_DIR)/before/run.log $(BASELINE_DIR)/after/run.log
	@printf '%-7s  %-24s  %-10s  %6s  %8s  %5s  %6s\n' run list verdict energy BASELINE other status
	@failed=0; \
	  for side in before after; do \
	    log=$(BASELINE_DIR)/$$side/run.log; \
	    list=$$([ $$side = before ] && echo $(BASELINE_BEFORE) || echo $(BASELINE_AFTER)); \
	    energy=$$(grep -cE '$(BASELINE_ENERGY_MISS)' $$log || true); \
	    level=$$(grep -cE '$(BASELINE_LEVEL_MISS)' $$log || true); \
	    errors=$$(grep -c '^BENCH ERROR' $$log || true); \
	    other=$$((errors - energy - level)); \
	    verdict=$$(grep -oE '^BENCH (PASS|FAIL)' $$log | tail -n 1 || true); \
	    counted=$$(sed -n 's/^BENCH FAIL (\([0-9]*\) errors)$$/\1/p' $$log | tail -n 1); \
	    status=$$(sed -n 's/^STATUS //p' $$log); \
	    printf '%-7s  %-24s  %-10s  %6s  %8s  %5s  %6s\n' $$side $$list "$${verdict:-BENCH none}" $$energy $$level $$other "$$status"; \
	    if [ $$side = before ]; then \
	      [ "$$verdict" = "BENCH FAIL" ] || { echo "FAIL baseline_unmended: the run before the mend did not end in BENCH FAIL"; failed=1; continue; }; \
	      [ "$$energy" -gt 0 ] || { echo "FAIL baseline_unmended: no energy miss before the mend"; failed=1; }; \
	      [ "$$level" -gt 0 ] || { echo "FAIL baseline_unmended: no BASELINE miss before the mend"; failed=1; }; \
	      [ -n "$$counted" ] || { echo "FAIL baseline_unmended: the run before the mend stopped without its error count"; failed=1; continue; }; \
	      [ "$$other" -eq 0 ] && [ "$$counted" = "$$errors" ] \
	        || { echo "FAIL baseline_unmended: errors other than the run's misses before the mend ($$errors printed, $$counted counted)"; failed=1; }; \
	    else \
	      [ "$$verdict" = "BENCH PASS" ] && [ "$$errors" -eq 0 ] && [ "$$status" = 0 ] \
	        || { echo "FAIL baseline_unmended: the run after the mend did not pass cleanly"; failed=1; }; \
	    fi; \
	  done; \
	  [ $$failed = 0 ] && echo "PASS baseline_unmended: the run fails on its own misses before the mend and passes after it"; \
	  exit $$failed

# ============================================================================
# Holdoff compare mutant
# ============================================================================

# Sign-off's mutant run of the mended RTL drew a holdoff compare with bit 3
# of holdoff_now held at 0, which takes a count of 8 as clear and ends the
# holdoff 8 samples early. The baseline_pulses run must fail on a copy of
# revision A's mended sources with that compare in every channel, and must
# pass on the mended copy itself. The mutated run must also move channel 3's
# BASELINE at the short holdoff away from the mended run's value.
HOLDOFF_DIR      := build/mend_checks/holdoff
HOLDOFF_ROOT     := $(HOLDOFF_DIR)/root
HOLDOFF_DESIGN   := eco/design_mend_a.json
HOLDOFF_MUTATION ?= scripts/holdoff_bit3.patch

.PHONY: baseline_holdoff_mutant

baseline_holdoff_mutant: $(MEND_A_SRC)/applied
	@test -n "$(BASELINE_RUN)" || { echo "FAIL baseline_holdoff_mutant: signoff/askim.toml has no baseline_pulses run"; exit 1; }
	@rm -rf $(HOLDOFF_DIR)
	@mkdir -p $(HOLDOFF_ROOT)/$(MEND_A_SRC) $(HOLDOFF_ROOT)/$(dir $(HOLDOFF_DESIGN))
	@cp -r $(MEND_A_SRC)/. $(HOLDOFF_ROOT)/$(MEND_A_SRC)/
	@cp $(HOLDOFF_DESIGN) $(HOLDOFF_ROOT)/$(HOLDOFF_DESIGN)
	@patch -s -p1 -d $(HOLDOFF_ROOT)/$(MEND_A_SRC) --no-backup-if-mismatch < $(HOLDOFF_MUTATION) \
	  || { echo "FAIL baseline_holdoff_mutant: $(HOLDOFF_MUTATION) does not apply to $(MEND_A_SRC)"; exit 1; }
	$(call baseline_run,$(HOLDOFF_DESIGN),$(HOLDOFF_DIR)/mutated,$(HOLDOFF_ROOT))
	$(call baseline_run,$(HOLDOFF_DESIGN),$(HOLDOFF_DIR)/mended)
	@printf '%-7s  %-48s  %-10s  %6s  %-18s  %6s\n' run copy verdict errors "channel 3 BASELINE" status
	@failed=0; mended_base=$$(sed -n 's/.* channel 3 at HOLDOFF [0-9]*: .* BASELINE \(0x[0-9a-f]*\) .*/\1/p' $(HOLDOFF_DIR)/mended/run.log | tail -n 1); \
	  for side in mutated mended; do \
	    log=$(HOLDOFF_DIR)/$$side/run.log; \
	    copy=$$([ $$side = mutated ] && echo $(HOLDOFF_ROOT)/$(MEND_A_SRC) || echo $(MEND_A_SRC)); \
	    verdict=$$(grep -oE '^BENCH (PASS|FAIL)' $$log | tail -n 1 || true); \
	    counted=$$(sed -n 's/^BENCH FAIL (\([0-9]*\) errors)$$/\1/p' $$log | tail -n 1); \
	    errors=$$(grep -c '^BENCH ERROR' $$log || true); \
	    base=$$(sed -n 's/.* channel 3 at HOLDOFF [0-9]*: .* BASELINE \(0x[0-9a-f]*\) .*/\1/p' $$log | tail -n 1); \
	    status=$$(sed -n 's/^STATUS //p' $$log); \
	    printf '%-7s  %-48s  %-10s  %6s  %-18s  %6s\n' $$side $$copy "$${verdict:-BENCH none}" "$${counted:-$$errors}" "$${base:-none}" "$$status"; \
	    if [ $$side = mutated ]; then \
	      [ "$$verdict" = "BENCH FAIL" ] && [ -n "$$counted" ] \
	        || { echo "FAIL baseline_holdoff_mutant: the run on the mutated copy did not end in BENCH FAIL with its error count"; failed=1; continue; }; \
	      [ -n "$$base" ] && [ -n "$$mended_base" ] && [ "$$base" != "$$mended_base" ] \
	        || { echo "FAIL baseline_holdoff_mutant: channel 3 BASELINE at the short holdoff is not away from the mended copy's"; failed=1; }; \
	    else \
	      [ "$$verdict" = "BENCH PASS" ] && [ "$$errors" -eq 0 ] && [ "$$status" = 0 ] && [ -n "$$base" ] \
	        || { echo "FAIL baseline_holdoff_mutant: the run on the mended copy did not pass cleanly"; failed=1; }; \
	    fi; \
	  done; \
	  [ $$failed = 0 ] && echo "PASS baseline_holdoff_mutant: the run fails on the mutated holdoff compare and passes on the mended copy"; \
	  exit $$failed
