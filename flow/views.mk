# ----------------------------------------------------------------------------
# views.mk  Hand-off views written from the final layout
# ----------------------------------------------------------------------------

VIEWS_DIR    ?= build/views
VIEW_CORNERS := slow typ fast

# Each mode needs constraints/askim_<mode>.sdc.
VIEW_MODES ?= func scan capture bist

VIEW_SDC := $(foreach mode,$(VIEW_MODES),constraints/askim_$(mode).sdc)

VIEW_FILES := $(NICK).gds $(NICK).lef $(NICK).v $(NICK)_pg.v \
              $(foreach corner,$(VIEW_CORNERS),$(NICK)_$(corner).lib $(NICK)_$(corner).spef) \
              $(foreach mode,$(VIEW_MODES),$(NICK)_$(mode).sdc)

# ============================================================================
# Views
# ============================================================================

$(LAYOUT_STAMPS)/views.md5: $(FINAL).odb FORCE
	$(call write_stamp,$(LAYOUT_STAMPS)/final.md5 flow/views.tcl $(FUNC_SDC) $(VIEW_SDC),$(VIEW_CORNERS) $(VIEW_MODES))

# One session a corner, since a second corner loaded beside the first would
# lend its delays to the other's model. A session fails on its exit code or
# on an ERROR line in its log, and the target on any view that is missing or
# empty.
$(VIEWS_DIR)/views.txt: $(LAYOUT_STAMPS)/views.md5
	@rm -rf $(VIEWS_DIR)
	@mkdir -p $(VIEWS_DIR)/logs
	@start=$$(date +%s); status=0; \
	  session() { \
	    local log=$(VIEWS_DIR)/logs/$$1.log; shift; \
	    env VIEWS_DIR=$(VIEWS_DIR) "$$@" $(call place_and_route,flow/views.tcl,$$log) > /dev/null \
	      || { echo "views: $$log failed"; tail -n 20 $$log; status=1; }; \
	    if grep -E '^(\[ERROR|ERROR|Error:)' $$log; then echo "views: errors in $$log"; status=1; fi; \
	  }; \
	  cp $(FINAL).gds $(VIEWS_DIR)/$(NICK).gds; \
	  session chip VIEWS_STEP=chip CORNERS=slow; \
	  for corner in $(VIEW_CORNERS); do \
	    session $$corner VIEWS_STEP=corner CORNERS=$$corner VIEWS_SDC=constraints/askim_func.sdc; \
	  done; \
	  for mode in $(VIEW_MODES); do \
	    session $$mode VIEWS_STEP=mode CORNERS=slow VIEWS_MODE=$$mode VIEWS_SDC=constraints/askim_$$mode.sdc; \
	  done; \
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
# Pad table of the integration document
# ============================================================================

.PHONY: pad_table
pad_table: doc/pad_table.inc

doc/pad_table.inc: $(FINAL).def scripts/pad_table.py
	python3 scripts/pad_table.py $< --out $@
