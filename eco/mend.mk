# ----------------------------------------------------------------------------
# mend.mk  Patched source copies of the baseline mend
# ----------------------------------------------------------------------------

# The baseline mend leaves a triggering sample out of the baseline update
# (specification, sections 4.2 and 4.3). It is a pair of patches to the RTL
# and the model, applied to copies, so that the sources of the routed
# databases stay as they are:
#   build/mend_a/src  revision A's sources with the mend, for revision A and
#                     the 150 MHz grade (eco/design_mend_a.json and
#                     eco/design_mend_150.json)
#   build/mend_b/src  revision B's sources with the mend
#                     (eco/design_mend_b.json)
MEND_PATCHES := $(wildcard eco/baseline_rtl.patch eco/baseline_model.patch)
MEND_A_SRC   := build/mend_a/src
MEND_B_SRC   := build/mend_b/src

.PHONY: mend_src

mend_src: $(MEND_A_SRC)/applied $(MEND_B_SRC)/applied

# $(call patched_copy,FOLDER,PATCHES): the sources, then each patch in turn
define patched_copy
	rm -rf $(1)
	mkdir -p $(1)
	cp -r rtl model tb $(1)/
	for patch in $(2); do \
	  patch -p1 -s -d $(1) --no-backup-if-mismatch < $$patch || exit 1; \
	done
endef

build/mend_a/stamps/src.md5: FORCE
	$(call write_stamp,$(ECO_B_BASE) $(MEND_PATCHES),)

$(MEND_A_SRC)/applied: build/mend_a/stamps/src.md5
	$(call patched_copy,$(MEND_A_SRC),$(MEND_PATCHES))
	cp $< $@

build/mend_b/stamps/src.md5: FORCE
	$(call write_stamp,$(ECO_B_BASE) $(ECO_B_PATCHES) $(MEND_PATCHES),)

$(MEND_B_SRC)/applied: build/mend_b/stamps/src.md5
	$(call patched_copy,$(MEND_B_SRC),$(ECO_B_PATCHES) $(MEND_PATCHES))
	cp $< $@
