# ----------------------------------------------------------------------------
# views.mk  Hand-off views written from the final layout
# ----------------------------------------------------------------------------

VIEWS_DIR    ?= build/views
VIEWS_STAMP  := $(VIEWS_DIR).md5
VIEWS_DB     ?= $(FINAL).odb
VIEWS_FILL_DEF ?= $(FINAL)_fill_ground.def
VIEW_CORNERS := slow typ fast

# Each mode needs its SDC_STEM_<mode>.sdc.
VIEW_MODES ?= func scan capture bist

VIEW_SDC := $(foreach mode,$(VIEW_MODES),$(SDC_STEM)_$(mode).sdc)

# Board load on evt_clk at which the event port arcs are taken, as the
# Askim-DPP Integration Datasheet gives it in section 4.3 (pF)
EVT_CLK_LOAD := 10

# Signal pads of the chip, and the capacitance above which a pad port net in
# a written SPEF is taken for an extraction fault (pF). Such a net has no
# wire and extracts to about 0.024 pF.
PAD_PORT_NETS  := 75
PAD_NET_MAX_PF := 0.1

VIEW_FILES := $(NICK).gds $(NICK).lef $(NICK).v $(NICK)_pg.v \
              $(foreach corner,$(VIEW_CORNERS),$(NICK)_$(corner).lib $(NICK)_$(corner).spef) \
              $(foreach mode,$(VIEW_MODES),$(NICK)_$(mode).sdc)

# A layout with spare cells lists them with their cells and places.
ifneq ($(SPARE_PITCH),)
VIEW_FILES += $(NICK)_spares.txt
endif

# ============================================================================
# Views
# ============================================================================

# The stamp lies beside its views folder, so that a second folder never
# touches the layout's own stamps.
$(VIEWS_STAMP): $(VIEWS_DB) $(VIEWS_FILL_DEF) FORCE
	$(call write_stamp,$(LAYOUT_STAMPS)/final.md5 $(VIEWS_DB) $(VIEWS_FILL_DEF) flow/views.tcl scripts/model_arcs.py scripts/spef_pad_nets.py $(FUNC_SDC) $(VIEW_SDC) \
	  $(if $(SPARE_PITCH),scripts/spare_list.tcl),$(VIEW_CORNERS) $(VIEW_MODES) $(EVT_CLK_LOAD) $(PAD_PORT_NETS) $(PAD_NET_MAX_PF))

# One session a corner, since a second corner loaded beside the first would
# lend its delays to the other's model. Each model then gets its output
# derates and event port arcs. A session fails on its exit code or on an
# ERROR line in its log, a SPEF on any pad port net above PAD_NET_MAX_PF, and
# the target on any view that is missing or empty.
$(VIEWS_DIR)/views.txt: $(VIEWS_STAMP)
	@rm -rf $(VIEWS_DIR)
	@mkdir -p $(VIEWS_DIR)/logs
	@start=$$(date +%s); status=0; \
	  session() { \
	    local log=$(VIEWS_DIR)/logs/$$1.log; shift; \
	    env VIEWS_DIR=$(VIEWS_DIR) VIEWS_DB=$(VIEWS_DB) VIEWS_FILL_DEF=$(VIEWS_FILL_DEF) "$$@" $(call place_and_route,flow/views.tcl,$$log) > /dev/null \
	      || { echo "views: $$log failed"; tail -n 20 $$log; status=1; }; \
	    if grep -E '^(\[ERROR|ERROR|Error:)' $$log; then echo "views: errors in $$log"; status=1; fi; \
	  }; \
	  cp $(FINAL).gds $(VIEWS_DIR)/$(NICK).gds; \
	  session chip VIEWS_STEP=chip CORNERS=slow; \
	  for corner in $(VIEW_CORNERS); do \
	    session $$corner VIEWS_STEP=corner CORNERS=$$corner VIEWS_SDC=$(SDC_STEM)_func.sdc; \
	    python3 scripts/spef_pad_nets.py $(VIEWS_DIR)/$(NICK)_$$corner.spef --max-pf $(PAD_NET_MAX_PF) \
	      --expect $(PAD_PORT_NETS) --show adc_dclk evt_clk 'adc_data0[0]' >> $(VIEWS_DIR)/logs/$$corner.log 2>&1 \
	      || { echo "views: pad nets of $(NICK)_$$corner.spef"; tail -n 4 $(VIEWS_DIR)/logs/$$corner.log; status=1; }; \
	    python3 scripts/model_arcs.py $(VIEWS_DIR)/$(NICK)_$$corner.lib \
	      --sdc $(VIEWS_DIR)/work/model_$$corner.sdc --forwarded evt_clk --data evt_data \
	      --clock-load $(EVT_CLK_LOAD) >> $(VIEWS_DIR)/logs/$$corner.log 2>&1 \
	      || { echo "views: model arcs of $$corner failed"; tail -n 5 $(VIEWS_DIR)/logs/$$corner.log; status=1; }; \
	  done; \
	  for mode in $(VIEW_MODES); do \
	    session $$mode VIEWS_STEP=mode CORNERS=slow VIEWS_MODE=$$mode VIEWS_SDC=$(SDC_STEM)_$$mode.sdc; \
	  done; \
	  $(if $(SPARE_PITCH),SPARE_DB=$(VIEWS_DB) SPARE_OUT=$(VIEWS_DIR)/$(NICK)_spares.txt \
	    $(call place_and_route,scripts/spare_list.tcl,$(VIEWS_DIR)/logs/spares.log) > /dev/null \
	    || { echo "views: spare list failed"; grep -E '^MISS' $(VIEWS_DIR)/logs/spares.log; status=1; };) \
	  for view in $(VIEW_FILES); do \
	    test -s $(VIEWS_DIR)/$$view || { echo "views: $$view missing or empty"; status=1; }; \
	  done; \
	  [ $$status -eq 0 ] || exit 1; \
	  cd $(VIEWS_DIR) && ls -l $(VIEW_FILES) | awk '{printf "%-22s %12d\n", $$9, $$5}' > views.txt.new; \
	  echo "views: written in $$(( $$(date +%s) - start )) s" >> views.txt.new; \
	  mv views.txt.new views.txt

.PHONY: views
views: $(VIEWS_DIR)/views.txt
	@cat $<

# ============================================================================
# Read-back of the models
# ============================================================================

# OpenROAD's timer reads the abstract and each model in a fresh session, as a
# board's timer would, and times the board conditions of the datasheet. Each
# figure is a port group and the clock edge that it is timed at. The target
# fails on a failed session, on an ERROR line, and on any figure that is
# missing, unreadable or negative. It reads the views as they lie, so that
# VIEWS_DIR can point it at another folder.
READBACK_FIGURES := adc/rise adc/fall evt/rise ring_in/rise ring_out/rise
READBACK_TIMER   := openroad -exit -no_init -no_splash -threads $(THREADS)
READBACK_WALL_S  ?= 600

.PHONY: view_readback
view_readback:
	@mkdir -p $(VIEWS_DIR)/readback
	@status=0; \
	  for corner in $(VIEW_CORNERS); do \
	    log=$(VIEWS_DIR)/readback/$$corner.log; rm -f $$log; \
	    env VIEWS_DIR=$(VIEWS_DIR) CORNER=$$corner CORE_PERIOD=$(CORE_PERIOD_NS) READBACK_FIGURES="$(READBACK_FIGURES)" \
	      timeout $(READBACK_WALL_S) $(READBACK_TIMER) scripts/view_readback.tcl > $$log 2>&1 \
	      || { echo "view_readback: $$log failed"; tail -n 5 $$log; status=1; }; \
	    if grep -E '^(\[ERROR|ERROR|Error:)' $$log; then echo "view_readback: errors in $$log"; status=1; fi; \
	    for figure in $(READBACK_FIGURES); do \
	      awk -v group=$${figure%/*} -v edge=$${figure#*/} -v corner=$$corner ' \
	        $$1 == "readback" && $$2 == group && $$3 == edge && $$4 == corner { \
	          found++; number = "^-?[0-9]+[.][0-9]+$$"; \
	          read = NF == 8 && $$5 == "setup" && $$7 == "hold" && $$6 ~ number && $$8 ~ number; \
	          setup = $$6; hold = $$8 } \
	        END { \
	          verdict = found == 1 && read && setup >= 0 && hold >= 0 ? "PASS" : "FAIL"; \
	          if (found != 1 || !read) { setup = "-"; hold = "-" } \
	          printf "view_readback  %-8s %-4s %-4s  setup %8s  hold %8s  %s\n", group, edge, corner, setup, hold, verdict; \
	          exit verdict != "PASS" }' $$log || status=1; \
	    done; \
	  done; \
	  [ $$status -eq 0 ] && echo "view_readback: PASS" || { echo "view_readback: FAIL"; exit 1; }

# ============================================================================
# Pad table of the integration document
# ============================================================================

.PHONY: pad_table
pad_table: doc/pad_table.inc

doc/pad_table.inc: $(FINAL).def scripts/pad_table.py
	python3 scripts/pad_table.py $< --out $@
