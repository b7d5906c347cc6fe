# ----------------------------------------------------------------------------
# eco_b_netlist.mk  Revision B synthesis, netlist patch and equivalence
# ----------------------------------------------------------------------------

# Revision B is synthesized exactly as revision A, from the patched copy of
# the sources. The design list, the build folder and the source stamp can be
# pointed elsewhere to try the machinery on a hand-made copy.
ECO_B_DESIGN ?= eco/design_b.json
ECO_B_ROOT   ?= build/askim_b
ECO_B_READY  ?= build/askim_b/src/applied

ECO_B_RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_B_DESIGN))

ECO_B_STAMPS        := $(ECO_B_ROOT)/stamps
ECO_B_SYNTH_DIR     := $(ECO_B_ROOT)/synth
ECO_B_SYNTH_NETLIST := $(ECO_B_SYNTH_DIR)/askim_synth.v
ECO_B_SOURCE_LIST   := $(ECO_B_SYNTH_DIR)/askim.f

.PHONY: eco_b_synth eco_b_netlist eco_b_equiv

# ============================================================================
# Synthesis
# ============================================================================

eco_b_synth: $(ECO_B_SYNTH_NETLIST)

$(ECO_B_STAMPS)/synth.md5: $(ECO_B_READY) FORCE
	$(call write_stamp,$(ECO_B_RTL) $(FUNC_SDC) $(SYNTH_SCRIPT) tools/tools.mk,TOP=$(TOP) TAIL_DEPTH=$(TAIL_DEPTH))

$(ECO_B_SYNTH_NETLIST) &: $(ECO_B_STAMPS)/synth.md5
	rm -rf $(ECO_B_SYNTH_DIR)
	mkdir -p $(ECO_B_SYNTH_DIR)
	printf '%s\n' $(ECO_B_RTL) > $(ECO_B_SOURCE_LIST)
	$(call synthesize,$(ECO_B_SOURCE_LIST),constraints/askim_func.sdc,$(ECO_B_SYNTH_DIR),$(TAIL_DEPTH)) \
	  > $(ECO_B_SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(ECO_B_SYNTH_DIR)/synth.log; exit 1; }
	cat $(ECO_B_SYNTH_DIR)/askim_synth.count.txt

# ============================================================================
# Netlist patch
# ============================================================================

# The routed database of revision A is read through its netlist, which the
# final stage writes beside it. The patch is a script of network edits for
# that database once its fillers are removed.
ECO_B_BASE_NETLIST ?= build/askim/final/askim_final.v
ECO_B_NETLIST_DIR  := $(ECO_B_ROOT)/eco_netlist
ECO_B_EDITS        := $(ECO_B_NETLIST_DIR)/edits.tcl

eco_b_netlist: $(ECO_B_EDITS)

$(ECO_B_STAMPS)/eco_netlist.md5: $(ECO_B_SYNTH_NETLIST) FORCE
	$(call write_stamp,$(ECO_B_SYNTH_NETLIST) $(SYNTH_NETLIST) $(ECO_B_BASE_NETLIST) scripts/eco_cones.py,)

$(ECO_B_EDITS): $(ECO_B_STAMPS)/eco_netlist.md5
	rm -rf $(ECO_B_NETLIST_DIR)
	mkdir -p $(ECO_B_NETLIST_DIR)
	python3 scripts/eco_cones.py --old-synth $(SYNTH_NETLIST) --new-synth $(ECO_B_SYNTH_NETLIST) \
	  --base $(ECO_B_BASE_NETLIST) --out $(ECO_B_NETLIST_DIR) > $(ECO_B_NETLIST_DIR)/cones.log 2>&1 \
	  || { tail -n 30 $(ECO_B_NETLIST_DIR)/cones.log; exit 1; }
	cat $(ECO_B_NETLIST_DIR)/summary.txt

# ============================================================================
# Equivalence
# ============================================================================

# The layout netlist of revision B is proved against its RTL as revision A's
# is, in functional mode and with the stages of the new synthesis as hints.
ECO_B_EQUIV_NETLIST ?= $(ECO_B_ROOT)/final/askim_final.v
ECO_B_EQUIV_DIR     ?= $(ECO_B_ROOT)/equiv

eco_b_equiv: $(ECO_B_EQUIV_DIR)/passed

$(ECO_B_EQUIV_DIR)/equiv.md5: $(ECO_B_EQUIV_NETLIST) $(ECO_B_SYNTH_NETLIST) FORCE
	$(call write_stamp,$(ECO_B_EQUIV_NETLIST) $(ECO_B_SYNTH_DIR)/stages/ladder.txt $(ECO_B_RTL) $(EQUIV_SCRIPT) tools/tools.mk,TOP=$(TOP) TAIL_DEPTH=$(TAIL_DEPTH) CLOCKS=$(CLOCKS))

$(ECO_B_EQUIV_DIR)/passed: $(ECO_B_EQUIV_DIR)/equiv.md5
	rm -f $@
	$(call prove,$(ECO_B_EQUIV_NETLIST),$(ECO_B_SYNTH_DIR)/stages,$(ECO_B_SOURCE_LIST),$(ECO_B_EQUIV_DIR),$(TOP),$(TAIL_DEPTH),$(CLOCKS))
	cp $< $@
