# DERIVATIVE F0
# F0 is E1 with parity-protected tile buffers on the 256x34 bank, laid out anew on every layer.
# Its RTL is E1's with the patches below, applied to a copy in its own build folder; rtl/,
# steppings' earlier builds and E1's are unchanged. Its bench is E1's with F0's own patch on top.
F0_PATCHES := $(abspath steppings/f0_revision.patch steppings/f0_tile_parity.patch)
F0_BENCH_PATCHES := $(wildcard $(abspath steppings)/f0_bench*.patch)
F0_FAULT_PATCHES := $(wildcard tests/cases/fault_*.patch) $(wildcard $(ECO_DIR)/e1_fault_*.patch) \
  $(wildcard steppings/f0_fault_*.patch)
F0_BUILD = $(abspath $(BUILD))/f0
F0_RTL = $(F0_BUILD)/rtl
F0_TB = $(F0_BUILD)/tb

$(F0_BUILD)/rtl.sha: $(E1_RTL)/.patched FORCE
	@$(call stamp,$@,$(E1_RTL)/*.sv $(F0_PATCHES) $(F0_FAULT_PATCHES),f0)

$(F0_RTL)/.patched: $(F0_BUILD)/rtl.sha
	@rm -rf $(F0_RTL) $(F0_BUILD)/patch && mkdir -p $(F0_BUILD)/patch
	@cp -r $(E1_RTL) $(F0_BUILD)/patch/rtl && rm -f $(F0_BUILD)/patch/rtl/.patched
	@for patch in $(F0_PATCHES); do \
	  patch -p1 -s -d $(F0_BUILD)/patch --no-backup-if-mismatch < $$patch \
	    || { echo "F0: $$patch does not apply"; exit 1; }; \
	done
	@mv $(F0_BUILD)/patch/rtl $(F0_RTL) && rmdir $(F0_BUILD)/patch
	@rm -rf $(F0_BUILD)/faults && mkdir -p $(F0_BUILD)/faults
	@for patch in $(F0_FAULT_PATCHES); do \
	  sed -e 's#^--- a/rtl/#--- a/build/f0/rtl/#' -e 's#^+++ b/rtl/#+++ b/build/f0/rtl/#' $$patch \
	    > $(F0_BUILD)/faults/$$(basename $$patch); \
	done
	@touch $@
	@echo "F0 RTL in $(F0_RTL)"

$(F0_BUILD)/tb.sha: $(E1_TB)/.patched FORCE
	@$(call stamp,$@,$(shell find $(E1_TB) -type f | sort) $(F0_BENCH_PATCHES),f0)

$(F0_TB)/.patched: $(F0_BUILD)/tb.sha
	@rm -rf $(F0_TB) $(F0_BUILD)/tb_patch && mkdir -p $(F0_BUILD)/tb_patch
	@cp -r $(E1_TB) $(F0_BUILD)/tb_patch/tb && rm -f $(F0_BUILD)/tb_patch/tb/.patched
	@for patch in $(F0_BENCH_PATCHES); do \
	  patch -p1 -s -d $(F0_BUILD)/tb_patch --no-backup-if-mismatch < $$patch \
	    || { echo "F0: $$patch does not apply"; exit 1; }; \
	done
	@mv $(F0_BUILD)/tb_patch/tb $(F0_TB) && rmdir $(F0_BUILD)/tb_patch
	@touch $@
	@echo "F0 bench in $(F0_TB)"

f0-rtl: $(F0_RTL)/.patched $(F0_TB)/.patched

# LAYOUT
# Any target of the flow, for F0: make f0-gds-grd_top, make f0-place-grd_slice, ...
# Partition cores of 374 rows and a top of at most 42,300 um2 (Smithsonite-GRD architecture,
# Derivative F0). The kernel keeps E0's floorplan, and the slices share the width that the die
# area goal leaves. The top takes E0's pins in their order along each edge, moved into its own
# outline, and E0's settings for its landing stacks, spine band and spares.
F0_SETTINGS = SLICE_BANK=fakeram7_256x34 FLOORPLAN_ROWS=374 FLOORPLAN_DIE_AREA=42300 \
  FLOORPLAN_KEEP=grd_kernel=$(E0_BUILD)/grd_kernel/pnr/floorplan.json \
  LANDING_VIAS_grd_top=ongrid SPINE_PIN_CLEARANCE_grd_top=2.16 LANDING_CLEARANCE_grd_top=0.75 \
  SPARE_SHARE_grd_top=0.025 PINS_ORDER_FROM=$(E0_BUILD)/grd_top/pnr \
  PINS_FROM_grd_top=$(F0_BUILD)/grd_top/pnr/pins_in_order.def \
  FLOORPLAN_UTILIZATION_grd_slice=0.651 FLOORPLAN_UTILIZATION_grd_kernel=0.594 SRAM_MODELS=$(F0_TB)/macros
F0_MAKE = $(MAKE) --no-print-directory BUILD=$(F0_BUILD) STEPPING=f0 SIGNOFF_BUILD=$(abspath $(BUILD)) $(F0_SETTINGS)

f0-%: f0-rtl
	@$(F0_MAKE) $*

# Every level of F0 to GDS and views, the partitions side by side. E0's kernel floorplan and
# top floorplan are read as they lie: make e0-layout first.
f0-partitions: f0-rtl
	@$(F0_MAKE) -j 2 gds-grd_slice views-grd_slice gds-grd_kernel views-grd_kernel

f0-layout: f0-partitions
	@$(F0_MAKE) gds-grd_top

.PHONY: f0-rtl f0-partitions f0-layout

# PICTURES
# Each partition's placement and the top's routed wiring on M4, M6 and M7 over the partitions.
f0-images: f0-rtl
	@$(F0_MAKE) image-grd_slice image-grd_kernel image-final-grd_top
	@mkdir -p doc/f0
	cp $(F0_BUILD)/grd_slice/pnr/grd_slice.png $(F0_BUILD)/grd_kernel/pnr/grd_kernel.png doc/f0/
	cp $(F0_BUILD)/grd_top/pnr/grd_top_final.png doc/f0/grd_top.png

.PHONY: f0-images
