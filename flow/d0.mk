# STEPPING D0
# D0 is C0 with its memory clocks gated: B1's RTL with the patch below applied after B1's,
# laid out anew on every layer at 1.12 GHz in A0's outlines and with A0's pins, as C0 is.
# A0's faults are planted in D0's sign-off on copies of their patches with the D0 paths.
D0_PATCHES := $(abspath steppings/d0_macro_clock_gates.patch)
D0_BUILD = $(abspath $(BUILD))/d0
D0_RTL = $(D0_BUILD)/rtl

D0_FAULT_PATCHES := $(wildcard tests/cases/fault_*.patch)

$(D0_BUILD)/rtl.sha: $(B1_RTL)/.patched FORCE
	@$(call stamp,$@,$(B1_RTL)/*.sv $(D0_PATCHES) $(D0_FAULT_PATCHES),d0)

$(D0_RTL)/.patched: $(D0_BUILD)/rtl.sha
	@rm -rf $(D0_RTL) $(D0_BUILD)/patch && mkdir -p $(D0_BUILD)/patch
	@cp -r $(B1_RTL) $(D0_BUILD)/patch/rtl && rm -f $(D0_BUILD)/patch/rtl/.patched
	@for patch in $(D0_PATCHES); do \
	  patch -p1 -s -d $(D0_BUILD)/patch --no-backup-if-mismatch < $$patch \
	    || { echo "D0: $$patch does not apply"; exit 1; }; \
	done
	@mv $(D0_BUILD)/patch/rtl $(D0_RTL) && rmdir $(D0_BUILD)/patch
	@rm -rf $(D0_BUILD)/faults && mkdir -p $(D0_BUILD)/faults
	@for patch in $(D0_FAULT_PATCHES); do \
	  sed -e 's#^--- a/rtl/#--- a/build/d0/rtl/#' -e 's#^+++ b/rtl/#+++ b/build/d0/rtl/#' $$patch \
	    > $(D0_BUILD)/faults/$$(basename $$patch); \
	done
	@touch $@
	@echo "D0 RTL in $(D0_RTL)"

d0-rtl: $(D0_RTL)/.patched

# Any target of the flow, for D0: make d0-gds-grd_top, make d0-place-grd_slice, ...
# The top takes A0's pins, and its landing stacks put their vias on the routing tracks, as C0's.
# Global placement keeps the spine's top 2.16 um (eight rows) under the slices' pins clear,
# where C0's top kept its last global route overflow.
D0_SETTINGS := LANDING_VIAS_grd_top=ongrid PINS_FROM_grd_top=$(abspath $(BUILD))/grd_top/pnr/1_floorplan.def \
  SPINE_PIN_CLEARANCE_grd_top=2.16
D0_MAKE = $(MAKE) --no-print-directory BUILD=$(D0_BUILD) STEPPING=d0 FLOORPLAN_BUILD=$(abspath $(BUILD)) \
  SIGNOFF_BUILD=$(abspath $(BUILD)) $(D0_SETTINGS)

d0-%: d0-rtl $(BUILD)/grd_kernel/synth/netlist.v $(BUILD)/grd_slice/synth/netlist.v
	@$(D0_MAKE) $*


# Every level of D0 to GDS and views, the partitions side by side.
d0-partitions: d0-rtl $(BUILD)/grd_kernel/synth/netlist.v $(BUILD)/grd_slice/synth/netlist.v
	@$(D0_MAKE) -j 2 gds-grd_slice views-grd_slice gds-grd_kernel views-grd_kernel

d0-layout: d0-partitions
	@$(D0_MAKE) gds-grd_top

.PHONY: d0-partitions d0-layout

.PHONY: d0-rtl
