# STEPPING B1
# B1 is A0's RTL with the patches of eco/ applied to a copy in the build folder.
ECO_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
B1_PATCHES := $(ECO_DIR)/b1_tile_overlap.patch $(ECO_DIR)/b1_halo_flag.patch
B1_DIR = $(abspath $(BUILD))/b1
B1_RTL = $(B1_DIR)/rtl

$(B1_DIR)/rtl.sha: FORCE
	@$(call stamp,$@,rtl/*.sv $(B1_PATCHES),b1)

$(B1_RTL)/.patched: $(B1_DIR)/rtl.sha
	@rm -rf $(B1_RTL) $(B1_DIR)/patch && mkdir -p $(B1_DIR)/patch
	@cp -r rtl $(B1_DIR)/patch/rtl
	@for patch in $(B1_PATCHES); do \
	  patch -p1 -s -d $(B1_DIR)/patch --no-backup-if-mismatch < $$patch \
	    || { echo "B1: $$patch does not apply"; exit 1; }; \
	done
	@mv $(B1_DIR)/patch/rtl $(B1_RTL) && rmdir $(B1_DIR)/patch
	@touch $@
	@echo "B1 RTL in $(B1_RTL)"

b1-rtl: $(B1_RTL)/.patched

.PHONY: b1-rtl
