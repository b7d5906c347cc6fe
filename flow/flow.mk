# ----------------------------------------------------------------------------
# flow.mk  Layout stages from the netlist to global placement
# ----------------------------------------------------------------------------

LAYOUT_DIR ?= build/askim
SYNTH_DIR  ?= $(LAYOUT_DIR)/synth

export DESIGN_NAME         := askim_chip
export DESIGN_NICKNAME     := askim
export SYNTH_NETLIST_FILES ?= $(SYNTH_DIR)/askim_synth.v
export SDC_FILE            ?= $(SYNTH_DIR)/askim_synth.sdc
export RESULTS_ROOT        := $(LAYOUT_DIR)
export NUM_CORES           ?= $(THREADS)
export CORNERS             ?= slow fast

# ============================================================================
# Settings by stage
# ============================================================================

# Floorplan, scan and grid take theirs from flow/settings.tcl and their own
# scripts, so only placement has knobs here.

# ---------------------------------------------------------------- place
export PLACE_DENSITY          ?= 0.60
export GPL_TIMING_DRIVEN      ?= 1
export GPL_ROUTABILITY_DRIVEN ?= 0
export TIMING_DERATE          ?= 0.05
export REPORTS_DIR            ?= $(LAYOUT_DIR)/place/reports

# Spare cell clusters on a grid of this pitch (um) before global placement;
# empty for none
export SPARE_PITCH ?=

place_knobs = $(PLACE_DENSITY) $(GPL_TIMING_DRIVEN) $(GPL_ROUTABILITY_DRIVEN) $(TIMING_DERATE) $(SPARE_PITCH)

# ============================================================================
# Stages
# ============================================================================

# A stage restarts when its content stamp changes. The stamp covers the
# stage's scripts, its knobs and the stamp of the stage before it, so an
# unchanged stage keeps its database.

LAYOUT_STAMPS ?= $(LAYOUT_DIR)/stamps
flow_common   := flow/setup.tcl flow/settings.tcl

# $(call layout_stage,STAGE,SCRIPT,INPUTS,KNOBS,PREVIOUS)
define layout_stage
$(LAYOUT_STAMPS)/$(1).md5: $(3) FORCE
	$$(call write_stamp,$(3),$(4))

$(LAYOUT_DIR)/$(1)/$(DESIGN_NICKNAME)_$(1).odb: $(LAYOUT_STAMPS)/$(1).md5 $(5)
	@mkdir -p $(LAYOUT_DIR)/$(1)
	@echo "layout: $(1)"
	@$$(call place_and_route,$(2),$(LAYOUT_DIR)/$(1)/$(1).log) > /dev/null \
	  || { tail -n 30 $(LAYOUT_DIR)/$(1)/$(1).log; exit 1; }
endef

$(eval $(call layout_stage,floorplan,flow/floorplan.tcl,\
  $(SYNTH_NETLIST_FILES) $(SDC_FILE) $(flow_common) flow/floorplan.tcl,,))

$(eval $(call layout_stage,scan,flow/scan.tcl,\
  $(LAYOUT_STAMPS)/floorplan.md5 $(flow_common) flow/scan.tcl,,\
  $(LAYOUT_DIR)/floorplan/$(DESIGN_NICKNAME)_floorplan.odb))

$(eval $(call layout_stage,grid,flow/pdn.tcl,\
  $(LAYOUT_STAMPS)/scan.md5 $(flow_common) flow/pdn.tcl,,\
  $(LAYOUT_DIR)/scan/$(DESIGN_NICKNAME)_scan.odb))

$(eval $(call layout_stage,place,flow/place.tcl,\
  $(LAYOUT_STAMPS)/grid.md5 $(flow_common) flow/place.tcl $(if $(SPARE_PITCH),flow/spares.tcl),$(place_knobs),\
  $(LAYOUT_DIR)/grid/$(DESIGN_NICKNAME)_grid.odb))

$(LAYOUT_DIR)/place/$(DESIGN_NICKNAME)_place.def $(LAYOUT_DIR)/place/$(DESIGN_NICKNAME)_place.v: \
  $(LAYOUT_DIR)/place/$(DESIGN_NICKNAME)_place.odb ;

# ---------------------------------------------------------------- stitch
STITCH_DIR     := $(LAYOUT_DIR)/stitch
STITCH_NETLIST := $(STITCH_DIR)/$(DESIGN_NICKNAME)_stitch.v
SCAN_CHAINS    := $(STITCH_DIR)/scan_chains.txt

$(eval $(call layout_stage,stitch,flow/stitch.tcl,\
  $(LAYOUT_STAMPS)/place.md5 $(flow_common) flow/stitch.tcl,,\
  $(LAYOUT_DIR)/place/$(DESIGN_NICKNAME)_place.odb))

$(STITCH_DIR)/$(DESIGN_NICKNAME)_stitch.def $(STITCH_NETLIST) $(SCAN_CHAINS): \
  $(STITCH_DIR)/$(DESIGN_NICKNAME)_stitch.odb ;

# Shift test of every chain on the stitched netlist, with cell models
# written from the typical Liberty views
SCAN_SHIFT_DIR := $(LAYOUT_DIR)/scan_shift
SCAN_KIT       := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SCAN_LIBS      := $(SCAN_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                  $(SCAN_KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
                  $(SCAN_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib \
                  $(SCAN_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib

.PHONY: stitch scan_shift
stitch:     $(STITCH_DIR)/$(DESIGN_NICKNAME)_stitch.def $(STITCH_NETLIST) $(SCAN_CHAINS)
scan_shift: $(SCAN_SHIFT_DIR)/passed

# After the shift test the netlist loads a state, takes one capture clock
# and unloads. The RTL, forced to the same state, takes the same clock, and
# every unloaded bit is compared with it. CAPTURE_FLIP=FLOP inverts the
# expected bit of one flop (name without its $_DFF suffix) to see a miss.
CAPTURE_FLIP ?=

$(SCAN_SHIFT_DIR)/passed: $(STITCH_NETLIST) $(SCAN_CHAINS) scripts/scan_shift.py $(RTL) \
  $(if $(CAPTURE_FLIP),FORCE)
	@rm -f $@
	@mkdir -p $(SCAN_SHIFT_DIR)
	@python3 scripts/scan_shift.py build --netlist $(STITCH_NETLIST) --chains $(SCAN_CHAINS) \
	  $(addprefix --liberty ,$(SCAN_LIBS)) $(addprefix --idle-clock ,$(filter-out clk_core,$(CLOCKS))) \
	  --rtl $(RTL) --out $(SCAN_SHIFT_DIR)
	@status=0; reference=0; \
	  $(call simulate,$(SCAN_SHIFT_DIR)/scan_shift.f,scan_shift_tb,1) \
	  > $(SCAN_SHIFT_DIR)/shift.log 2>&1 || status=$$?; \
	  $(call simulate,$(SCAN_SHIFT_DIR)/capture_reference.f,capture_reference_tb,1) \
	  > $(SCAN_SHIFT_DIR)/reference.log 2>&1 || reference=$$?; \
	  python3 scripts/scan_shift.py check --chains $(SCAN_CHAINS) \
	  --log $(SCAN_SHIFT_DIR)/shift.log --status $$status \
	  --reference-log $(SCAN_SHIFT_DIR)/reference.log --reference-status $$reference \
	  $(addprefix --flip-expected ,$(CAPTURE_FLIP)) | tee $(SCAN_SHIFT_DIR)/result.txt
	@touch $@

# ============================================================================
# Targets
# ============================================================================

.PHONY: floorplan scan grid place check_floorplan layout_picture FORCE

floorplan: $(LAYOUT_DIR)/floorplan/$(DESIGN_NICKNAME)_floorplan.odb
scan:      $(LAYOUT_DIR)/scan/$(DESIGN_NICKNAME)_scan.odb
grid:      $(LAYOUT_DIR)/grid/$(DESIGN_NICKNAME)_grid.odb
place:     $(LAYOUT_DIR)/place/$(DESIGN_NICKNAME)_place.def $(LAYOUT_DIR)/place/$(DESIGN_NICKNAME)_place.v

check_floorplan: $(STITCH_DIR)/$(DESIGN_NICKNAME)_stitch.def
	@status=0; \
	  CHECK_DEF=$< $(call place_and_route,scripts/check_floorplan.tcl,$(STITCH_DIR)/check_floorplan.log) \
	  > /dev/null || status=$$?; \
	  grep -E '^(MISS|utilization|TopMetal2|scan|floorplan check)' $(STITCH_DIR)/check_floorplan.log; \
	  exit $$status

layout_picture: runs/layout_place.png

runs/layout_place.png: $(LAYOUT_DIR)/place/$(DESIGN_NICKNAME)_place.def scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< LAYOUT_PNG=$@ LAYOUT_WIDTH=800 \
	  openroad -exit -no_splash -no_init scripts/layout_picture.tcl > $(LAYOUT_DIR)/place/picture.log 2>&1

FORCE:
