# STEPPING C0
# C0 carries B1's function and is laid out anew on every layer at 1.12 GHz, in A0's outlines
# and with A0's pins. Its RTL is B1's (eco/b1.mk) with the patches below applied after B1's.
# A0's faults are planted in C0's sign-off on the C0 RTL: copies of their patches with
# the C0 paths go to the C0 build folder beside it.
# Its levels are built by this same flow in a build folder of their own, with STEPPING=c0
# (the C0 design descriptions and constraints) and the partitions sized from A0's netlists.
C0_PATCHES :=
C0_BUILD = $(abspath $(BUILD))/c0
C0_RTL = $(C0_BUILD)/rtl

C0_FAULT_PATCHES := $(wildcard tests/cases/fault_*.patch)

$(C0_BUILD)/rtl.sha: $(B1_RTL)/.patched FORCE
	@$(call stamp,$@,$(B1_RTL)/*.sv $(C0_PATCHES) $(C0_FAULT_PATCHES),c0)

$(C0_RTL)/.patched: $(C0_BUILD)/rtl.sha
	@rm -rf $(C0_RTL) $(C0_BUILD)/patch && mkdir -p $(C0_BUILD)/patch
	@cp -r $(B1_RTL) $(C0_BUILD)/patch/rtl && rm -f $(C0_BUILD)/patch/rtl/.patched
	@for patch in $(C0_PATCHES); do \
	  patch -p1 -s -d $(C0_BUILD)/patch --no-backup-if-mismatch < $$patch \
	    || { echo "C0: $$patch does not apply"; exit 1; }; \
	done
	@mv $(C0_BUILD)/patch/rtl $(C0_RTL) && rmdir $(C0_BUILD)/patch
	@rm -rf $(C0_BUILD)/faults && mkdir -p $(C0_BUILD)/faults
	@for patch in $(C0_FAULT_PATCHES); do \
	  sed -e 's#^--- a/rtl/#--- a/build/c0/rtl/#' -e 's#^+++ b/rtl/#+++ b/build/c0/rtl/#' $$patch \
	    > $(C0_BUILD)/faults/$$(basename $$patch); \
	done
	@touch $@
	@echo "C0 RTL in $(C0_RTL)"

c0-rtl: $(C0_RTL)/.patched

# Any target of the flow, for C0: make c0-gds-grd_top, make c0-place-grd_slice, ...
# The top takes A0's pins, and its landing stacks put their vias on the routing tracks.
C0_SETTINGS := LANDING_VIAS_grd_top=ongrid PINS_FROM_grd_top=$(abspath $(BUILD))/grd_top/pnr/1_floorplan.def
C0_MAKE = $(MAKE) --no-print-directory BUILD=$(C0_BUILD) STEPPING=c0 FLOORPLAN_BUILD=$(abspath $(BUILD)) \
  SIGNOFF_BUILD=$(abspath $(BUILD)) $(C0_SETTINGS)

c0-%: c0-rtl $(BUILD)/grd_kernel/synth/netlist.v $(BUILD)/grd_slice/synth/netlist.v
	@$(C0_MAKE) $*

.PHONY: c0-rtl

# Every level of C0 to GDS and views, the partitions side by side.
c0-partitions: c0-rtl $(BUILD)/grd_kernel/synth/netlist.v $(BUILD)/grd_slice/synth/netlist.v
	@$(C0_MAKE) -j 2 gds-grd_slice views-grd_slice gds-grd_kernel views-grd_kernel

c0-layout: c0-partitions
	@$(C0_MAKE) gds-grd_top

.PHONY: c0-partitions c0-layout
