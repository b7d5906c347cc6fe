# ----------------------------------------------------------------------------
# route.mk  Layout stages from the clock tree to the final GDS
# ----------------------------------------------------------------------------

LAYOUT_DIR    ?= build/askim
LAYOUT_STAMPS ?= $(LAYOUT_DIR)/stamps
NICK          := askim

# The tree starts from the stitched scan chains where that stage exists.
CTS_FROM ?= $(if $(shell grep -l 'stitch' flow/flow.mk),stitch,place)

export FLOW_SDC    ?= $(SDC_STEM)_func.sdc
export SCAN_SDC    ?= $(SDC_STEM)_scan.sdc
export CAPTURE_SDC ?= $(SDC_STEM)_capture.sdc

# ============================================================================
# Settings by stage
# ============================================================================

# ---------------------------------------------------------------- cts
# Trunk cell and the most microns between trunk buffers; the rule of double
# width and spacing for clock nets above the leaves (none to leave it off);
# the cell under each ADC capture gate; rounds and bands (ns) of the balance
# pass; and the cells that the tree builder may use (runs/trees_2.rst).
export SETUP_SLACK_MARGIN ?= 0.05
export HOLD_SLACK_MARGIN  ?= 0.12
export CTS_TRUNK_CELL     ?= sg13g2_buf_8
export CTS_TRUNK_STEP     ?= 550
export CTS_NDR            ?= clock_wide
export CTS_CAPTURE_LEAF   ?= sg13g2_buf_4
export CTS_BALANCE_ROUNDS ?= 4
export CTS_BALANCE_LATE   ?= 0.06
export CTS_BALANCE_EARLY  ?= 0.03
export CTS_BUF_LIST       ?= sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16

# ---------------------------------------------------------------- route
# Slew kept below the Liberty limit on global routes (percent), the setup
# margin of the repair on extracted routes, and the hold margin, setup kept
# in hand and extra SRAM clock hold uncertainty (ns) of the hold repair
# there (runs/trees_2.rst, section 6)
export ROUTE_START_SLACK  ?= 0.5
export ROUTE_TIME_LIMIT   ?= 7200
export ROUTE_SLEW_MARGIN  ?= 60
export ROUTE_REPAIR_SETUP ?= 0.0
export ROUTE_HOLD_MARGIN  ?= 0.14
export ROUTE_SETUP_MARGIN ?= 0.3
export ROUTE_SRAM_HOLD    ?= 0.08

route_knobs  = $(SETUP_SLACK_MARGIN) $(HOLD_SLACK_MARGIN) $(CTS_TRUNK_CELL) $(CTS_TRUNK_STEP) $(CTS_NDR) \
               $(CTS_CAPTURE_LEAF) $(CTS_BALANCE_ROUNDS) $(CTS_BALANCE_LATE) $(CTS_BALANCE_EARLY) \
               $(CTS_BUF_LIST) $(ROUTE_START_SLACK) $(ROUTE_TIME_LIMIT)
repair_knobs = $(ROUTE_SLEW_MARGIN) $(ROUTE_HOLD_MARGIN) $(ROUTE_SETUP_MARGIN) $(ROUTE_SRAM_HOLD) $(ROUTE_REPAIR_SETUP)

# ---------------------------------------------------------------- eco
# Percent of each slew and capacitance limit kept in hand (runs/eco.rst). The
# fill and sign-off's max RC add about a quarter to the load of a long net,
# and two nets broke the capacitance limit with 15% (runs/trees_2.rst).
export ECO_SLEW_MARGIN ?= 15
export ECO_CAP_MARGIN  ?= 25

eco_knobs = $(ECO_SLEW_MARGIN) $(ECO_CAP_MARGIN) $(HOLD_SLACK_MARGIN) $(ROUTE_TIME_LIMIT)

# ============================================================================
# Stages
# ============================================================================

route_common := flow/setup.tcl flow/settings.tcl flow/modes.tcl $(FUNC_SDC) $(SCAN_SDC) $(CAPTURE_SDC)

# $(call route_stage,STAGE,SCRIPT,INPUTS,KNOBS,PREVIOUS)
define route_stage
$(LAYOUT_STAMPS)/$(1).md5: $(3) FORCE
	$$(call write_stamp,$(3),$(4))

$(LAYOUT_DIR)/$(1)/$(NICK)_$(1).odb: $(LAYOUT_STAMPS)/$(1).md5 $(5)
	@mkdir -p $(LAYOUT_DIR)/$(1)/reports
	@echo "layout: $(1)"
	@start=$$$$(date +%s); \
	  CTS_FROM=$(CTS_FROM) REPORTS_DIR=$(LAYOUT_DIR)/$(1)/reports \
	  $$(call place_and_route,$(2),$(LAYOUT_DIR)/$(1)/$(1).log) > /dev/null \
	  || { tail -n 30 $(LAYOUT_DIR)/$(1)/$(1).log; exit 1; }; \
	  echo "layout: $(1) took $$$$(( $$$$(date +%s) - start )) s"
endef

# FINAL_GIVEN=1 takes a final database that was written elsewhere, such as
# by an ECO on a routed copy. Its files are then stamped as they lie, and the
# stages that would rebuild them are left undefined, so that nothing after
# the final stage can start them.
FINAL_GIVEN ?=

ifeq ($(FINAL_GIVEN),)
$(eval $(call route_stage,cts,flow/cts.tcl,\
  $(LAYOUT_STAMPS)/$(CTS_FROM).md5 $(route_common) flow/cts.tcl,$(route_knobs),\
  $(LAYOUT_DIR)/$(CTS_FROM)/$(NICK)_$(CTS_FROM).odb))

$(eval $(call route_stage,route,flow/route.tcl,\
  $(LAYOUT_STAMPS)/cts.md5 $(route_common) flow/route.tcl,$(route_knobs) $(repair_knobs),\
  $(LAYOUT_DIR)/cts/$(NICK)_cts.odb))

$(eval $(call route_stage,eco,flow/eco.tcl,\
  $(LAYOUT_STAMPS)/route.md5 $(route_common) flow/eco.tcl,$(eco_knobs),\
  $(LAYOUT_DIR)/route/$(NICK)_route.odb))

$(eval $(call route_stage,final,flow/finish.tcl,\
  $(LAYOUT_STAMPS)/eco.md5 $(route_common) flow/finish.tcl,,\
  $(LAYOUT_DIR)/eco/$(NICK)_eco.odb))
endif

FINAL := $(LAYOUT_DIR)/final/$(NICK)_final

ifneq ($(FINAL_GIVEN),)
$(LAYOUT_STAMPS)/final.md5: $(FINAL).odb $(FINAL).def $(FINAL).v FORCE
	$(call write_stamp,$(FINAL).odb $(FINAL).def $(FINAL).v scripts/final_gds.tcl,)

# The sealed GDS with TopMetal fill, which the final stage writes itself
$(LAYOUT_DIR)/final/top_metal_fill.gds: $(LAYOUT_STAMPS)/final.md5
	@echo "layout: sealed GDS"
	@start=$$(date +%s); \
	  GDS_DEF=$(FINAL).def GDS_DIR=$(LAYOUT_DIR)/final CORNERS=slow \
	  $(call place_and_route,scripts/final_gds.tcl,$(LAYOUT_DIR)/final/final_gds.log) > /dev/null \
	  || { tail -n 20 $(LAYOUT_DIR)/final/final_gds.log; exit 1; }; \
	  echo "layout: sealed GDS took $$(( $$(date +%s) - start )) s"

$(FINAL).gds: $(LAYOUT_DIR)/final/top_metal_fill.gds
endif

$(FINAL).def $(FINAL).v: $(FINAL).odb ;

# ---------------------------------------------------------------- fill
# Activ, GatPoly and Metal1 to Metal5 fill on the sealed GDS of the final
# stage, which holds the TopMetal fill already. The fill keeps a wider space
# from the clock nets, whose routed shapes are read from the database.
$(LAYOUT_STAMPS)/fill.md5: $(LAYOUT_STAMPS)/final.md5 scripts/fill.py scripts/clock_wires.tcl FORCE
	$(call write_stamp,$(LAYOUT_STAMPS)/final.md5 scripts/fill.py scripts/clock_wires.tcl,)

$(FINAL).gds: $(LAYOUT_STAMPS)/fill.md5 $(FINAL).odb
	@echo "layout: fill"
	@start=$$(date +%s); \
	  WIRES_DB=$(FINAL).odb WIRES_OUT=$(LAYOUT_DIR)/final/clock_wires.txt \
	  $(call place_and_route,scripts/clock_wires.tcl,$(LAYOUT_DIR)/final/clock_wires.log) > /dev/null \
	  || { tail -n 20 $(LAYOUT_DIR)/final/clock_wires.log; exit 1; }; \
	  python3 scripts/fill.py --threads $(THREADS) --clock-wires $(LAYOUT_DIR)/final/clock_wires.txt \
	    $(LAYOUT_DIR)/final/top_metal_fill.gds $@ > $(LAYOUT_DIR)/final/fill.log 2>&1 \
	  || { tail -n 30 $(LAYOUT_DIR)/final/fill.log; exit 1; }; \
	  echo "layout: fill took $$(( $$(date +%s) - start )) s"

# ---------------------------------------------------------------- fill in the DEF
# The metal fill of the GDS, Metal1 to TopMetal2, copied into the DEF that
# sign-off reads. Activ and GatPoly fill stay in the GDS alone.
$(LAYOUT_STAMPS)/fill_def.md5: $(LAYOUT_STAMPS)/fill.md5 scripts/fill_def.py FORCE
	$(call write_stamp,$(LAYOUT_STAMPS)/fill.md5 scripts/fill_def.py,)

$(FINAL)_fill.def: $(LAYOUT_STAMPS)/fill_def.md5 $(FINAL).gds
	@echo "layout: fill into the DEF"
	@start=$$(date +%s); \
	  python3 scripts/fill_def.py $(FINAL).gds $(FINAL).def $@ > $(LAYOUT_DIR)/final/fill_def.log 2>&1 \
	  || { tail -n 30 $(LAYOUT_DIR)/final/fill_def.log; exit 1; }; \
	  echo "layout: fill into the DEF took $$(( $$(date +%s) - start )) s"

# Timing copy in which the fill is the wiring of a ground net, since the
# extractor passes over fill shapes (runs/fill_2.rst).
$(FINAL)_fill_ground.def: $(LAYOUT_STAMPS)/fill_def.md5 $(FINAL).gds
	@python3 scripts/fill_def.py --ground fill_ground $(FINAL).gds $(FINAL).def $@ \
	  > $(LAYOUT_DIR)/final/fill_ground.log 2>&1 \
	  || { tail -n 30 $(LAYOUT_DIR)/final/fill_ground.log; exit 1; }

# Parasitics of that copy, extracted as the final stage extracts its own
FILL_SPEF := $(FINAL)_fill_ground.spef

$(FILL_SPEF): $(FINAL)_fill_ground.def flow/fill_extract.tcl
	@echo "layout: extraction with grounded fill"
	@start=$$(date +%s); \
	  EXTRACT_DEF=$< EXTRACT_SPEF=$@ \
	  $(call place_and_route,flow/fill_extract.tcl,$(LAYOUT_DIR)/final/fill_extract.log) > /dev/null \
	  || { tail -n 30 $(LAYOUT_DIR)/final/fill_extract.log; exit 1; }; \
	  echo "layout: extraction with grounded fill took $$(( $$(date +%s) - start )) s"

# The database's fill, read back from the DEF, against the GDS fill
FILL_DEF ?= $(FINAL)_fill.def

fill_compare: $(FILL_DEF) $(FINAL).gds scripts/fill_dump.tcl scripts/fill_compare.py
	@FILL_DEF=$(FILL_DEF) FILL_DUMP=$(LAYOUT_DIR)/final/fill_dump.txt CORNERS=typ \
	  $(call place_and_route,scripts/fill_dump.tcl,$(LAYOUT_DIR)/final/fill_dump.log) > /dev/null \
	  || { tail -n 20 $(LAYOUT_DIR)/final/fill_dump.log; exit 1; }
	@grep '^fill_dump' $(LAYOUT_DIR)/final/fill_dump.log
	python3 scripts/fill_compare.py $(FINAL).gds $(LAYOUT_DIR)/final/fill_dump.txt

# ============================================================================
# Checks of the final layout
# ============================================================================

# Clock insertion and skew, one session per corner and mode
CLOCK_CORNERS := slow fast
CLOCK_MODES   := func scan bist

# The trees are timed with sign-off's own parasitics of the layout with
# grounded fill, max RC at slow and min RC at fast, from its timing run
# (make timing_fill). CLOCK_SPEF_DIR= CLOCK_SPEF=FILE reads one file at
# every corner instead.
FILL_TIMING    ?= build/signoff/fill_ground
CLOCK_SPEF_DIR ?= $(FILL_TIMING)/parasitics
CLOCK_SPEF     ?=
CLOCK_INPUTS   := $(if $(CLOCK_SPEF_DIR),$(FILL_TIMING).status,$(CLOCK_SPEF))

clock_report: $(FINAL).odb $(CLOCK_INPUTS) scripts/clock_report.tcl
	@status=0; \
	  for corner in $(CLOCK_CORNERS); do for mode in $(CLOCK_MODES); do \
	    CLOCK_DB=$(FINAL).odb CLOCK_SPEF_DIR=$(CLOCK_SPEF_DIR) CLOCK_SPEF=$(CLOCK_SPEF) \
	    CLOCK_CORNER=$$corner CLOCK_MODE=$$mode CORNERS=$$corner \
	    $(call place_and_route,scripts/clock_report.tcl,$(LAYOUT_DIR)/final/clock_$${corner}_$${mode}.log) \
	      > /dev/null || status=1; \
	    grep -E '^(clock|MISS)' $(LAYOUT_DIR)/final/clock_$${corner}_$${mode}.log || status=1; \
	  done; done; \
	  exit $$status

# Port slack of the adc_data bits on each capture edge at slow and fast,
# with sign-off's parasitics of the grounded-fill copy; each edge must keep
# WINDOW_LIMIT ns of setup and hold (section 12.4 of the specification).
WINDOW_LIMIT ?= 0.3

adc_window: $(FINAL).odb $(FILL_TIMING).status scripts/adc_window.tcl
	@status=0; \
	  for corner in slow fast; do \
	    spef=$$(ls $(FILL_TIMING)/parasitics/$${corner}_*.spef); \
	    WINDOW_DB=$(FINAL).odb WINDOW_SPEF=$$spef WINDOW_CORNER=$$corner WINDOW_LIMIT=$(WINDOW_LIMIT) \
	    CORNERS=$$corner \
	    $(call place_and_route,scripts/adc_window.tcl,$(LAYOUT_DIR)/final/window_$${corner}.log) \
	      > /dev/null || status=1; \
	    grep -E '^(window|MISS)' $(LAYOUT_DIR)/final/window_$${corner}.log || status=1; \
	  done; \
	  exit $$status

# Clock tree buffers above and below the gates, and each reset tree, at slow
# with sign-off's parasitics
tree_report: $(FINAL).odb $(FILL_TIMING).status scripts/tree_report.tcl
	@status=0; \
	  TREE_DB=$(FINAL).odb TREE_SPEF=$(FILL_TIMING)/parasitics/slow_1p08V_125C.spef TREE_CORNER=slow CORNERS=slow \
	  $(call place_and_route,scripts/tree_report.tcl,$(LAYOUT_DIR)/final/tree_slow.log) \
	    > /dev/null || status=1; \
	  grep -E '^(tree|reset|UNREAD)' $(LAYOUT_DIR)/final/tree_slow.log || status=1; \
	  exit $$status

# TopMetal2 spacing of lines wider than 5 um, on the final GDS
tm2_spacing: $(FINAL).gds scripts/tm2_spacing.py
	python3 scripts/tm2_spacing.py $(FINAL).gds

# ============================================================================
# Pictures of the final layout
# ============================================================================

# The units and clock views highlight cells and nets, which OpenROAD does
# only with its window, drawn offscreen here.
# $(call layout_picture_of,VIEW,WIDTH)
layout_picture_of = QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(FINAL).def LAYOUT_PNG=$@ \
  LAYOUT_VIEW=$(1) LAYOUT_WIDTH=$(2) \
  openroad -gui -exit -no_splash -no_init scripts/layout_picture.tcl < /dev/null \
  > $(LAYOUT_DIR)/final/$(notdir $(basename $@)).log 2>&1 \
  || { tail -n 20 $(LAYOUT_DIR)/final/$(notdir $(basename $@)).log; exit 1; }

PICTURES := runs/layout_final$(LEVEL_SUFFIX).png runs/layout_small$(LEVEL_SUFFIX).png runs/layout_units$(LEVEL_SUFFIX).png runs/layout_clock$(LEVEL_SUFFIX).png

layout_final: runs/layout_final$(LEVEL_SUFFIX).png
pictures: $(PICTURES)

runs/layout_final$(LEVEL_SUFFIX).png: $(FINAL).def scripts/layout_picture.tcl
	$(call layout_picture_of,routed,800)

runs/layout_small$(LEVEL_SUFFIX).png: $(FINAL).def scripts/layout_picture.tcl
	$(call layout_picture_of,routed,360)

runs/layout_units$(LEVEL_SUFFIX).png: $(FINAL).def scripts/layout_picture.tcl
	$(call layout_picture_of,units,800)
	@grep '^layout_picture' $(LAYOUT_DIR)/final/layout_units$(LEVEL_SUFFIX).log

runs/layout_clock$(LEVEL_SUFFIX).png: $(FINAL).def scripts/layout_picture.tcl
	$(call layout_picture_of,clock,800)
	@grep '^layout_picture' $(LAYOUT_DIR)/final/layout_clock$(LEVEL_SUFFIX).log

# ============================================================================
# Targets
# ============================================================================

.PHONY: cts route eco final clock_report adc_window tree_report tm2_spacing fill_compare layout_final pictures

cts:   $(LAYOUT_DIR)/cts/$(NICK)_cts.odb
route: $(LAYOUT_DIR)/route/$(NICK)_route.odb
eco:   $(LAYOUT_DIR)/eco/$(NICK)_eco.odb
final: $(FINAL).def $(FINAL).v $(FINAL).gds
