# STEPPING E1
# E1 is E0 respun in metal. Its RTL is E0's with the patches below, applied to a copy in its
# own build folder; rtl/, steppings/ and E0's build are unchanged. The bench's E1 tests are a
# patch too, applied to a copy of tb/, so that tb/ stays as the specification locked it.
E1_PATCHES := $(ECO_DIR)/e1_late_release.patch $(ECO_DIR)/e1_saturation_flag.patch $(ECO_DIR)/e1_revision.patch \
  $(ECO_DIR)/e1_sample_ready.patch $(ECO_DIR)/e1_fill_ready.patch $(ECO_DIR)/e1_core_state_sync.patch
E1_BENCH_PATCHES := $(wildcard $(ECO_DIR)/e1_bench*.patch)
E1_FAULT_PATCHES := $(wildcard tests/cases/fault_*.patch) $(wildcard $(ECO_DIR)/e1_fault_*.patch)
E1_BUILD = $(abspath $(BUILD))/e1
E1_RTL = $(E1_BUILD)/rtl
E1_TB = $(E1_BUILD)/tb

$(E1_BUILD)/rtl.sha: $(E0_RTL)/.patched FORCE
	@$(call stamp,$@,$(E0_RTL)/*.sv $(E1_PATCHES) $(E1_FAULT_PATCHES),e1)

$(E1_RTL)/.patched: $(E1_BUILD)/rtl.sha
	@rm -rf $(E1_RTL) $(E1_BUILD)/patch && mkdir -p $(E1_BUILD)/patch
	@cp -r $(E0_RTL) $(E1_BUILD)/patch/rtl && rm -f $(E1_BUILD)/patch/rtl/.patched
	@for patch in $(E1_PATCHES); do \
	  patch -p1 -s -d $(E1_BUILD)/patch --no-backup-if-mismatch < $$patch \
	    || { echo "E1: $$patch does not apply"; exit 1; }; \
	done
	@mv $(E1_BUILD)/patch/rtl $(E1_RTL) && rmdir $(E1_BUILD)/patch
	@rm -rf $(E1_BUILD)/faults && mkdir -p $(E1_BUILD)/faults
	@for patch in $(E1_FAULT_PATCHES); do \
	  sed -e 's#^--- a/rtl/#--- a/build/e1/rtl/#' -e 's#^+++ b/rtl/#+++ b/build/e1/rtl/#' $$patch \
	    > $(E1_BUILD)/faults/$$(basename $$patch); \
	done
	@touch $@
	@echo "E1 RTL in $(E1_RTL)"

$(E1_BUILD)/tb.sha: FORCE
	@$(call stamp,$@,$(shell find tb -type f | sort) $(E1_BENCH_PATCHES),e1)

$(E1_TB)/.patched: $(E1_BUILD)/tb.sha
	@rm -rf $(E1_TB) $(E1_BUILD)/tb_patch && mkdir -p $(E1_BUILD)/tb_patch
	@cp -r tb $(E1_BUILD)/tb_patch/tb
	@for patch in $(E1_BENCH_PATCHES); do \
	  patch -p1 -s -d $(E1_BUILD)/tb_patch --no-backup-if-mismatch < $$patch \
	    || { echo "E1: $$patch does not apply"; exit 1; }; \
	done
	@mv $(E1_BUILD)/tb_patch/tb $(E1_TB) && rmdir $(E1_BUILD)/tb_patch
	@touch $@
	@echo "E1 bench in $(E1_TB)"

e1-rtl: $(E1_RTL)/.patched $(E1_TB)/.patched

.PHONY: e1-rtl
