# ----------------------------------------------------------------------------
# eco.mk  Patched source copy of revision B
# ----------------------------------------------------------------------------

# Revision B is revision A's RTL, model and testbench with the patches of
# eco/ applied to a copy, so that revision A's files stay as they are.
ECO_B_DIR     := build/askim_b
ECO_B_SRC     := $(ECO_B_DIR)/src
ECO_B_PATCHES := $(wildcard eco/rtl.patch eco/model.patch eco/tb.patch)
ECO_B_BASE    := $(wildcard rtl/*.sv model/*.sv tb/*.sv)

.PHONY: eco_b_src

eco_b_src: $(ECO_B_SRC)/applied

$(ECO_B_DIR)/stamps/src.md5: FORCE
	$(call write_stamp,$(ECO_B_BASE) $(ECO_B_PATCHES),)

$(ECO_B_SRC)/applied: $(ECO_B_DIR)/stamps/src.md5
	rm -rf $(ECO_B_SRC)
	mkdir -p $(ECO_B_SRC)
	cp -r rtl model tb $(ECO_B_SRC)/
	for patch in $(ECO_B_PATCHES); do \
	  patch -p1 -s -d $(ECO_B_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	cp $< $@
