# LAYOUT THROUGH DETAILED PLACEMENT
# The router is run as $(PNR), from the tool settings; pictures come from OpenROAD.

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT_DIR := $(abspath $(FLOW_DIR)/..)
BUILD ?= $(ROOT_DIR)/build
BUILD := $(abspath $(BUILD))
PYTHON ?= python3
OPENROAD ?= openroad
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PNR_THREADS ?= 4
PNR_VT ?= R L SL
PNR_SEED ?= 1

LAYOUT_LEVELS := grd_slice grd_kernel grd_top

# PER LEVEL
SLICE_BANK ?= fakeram7_256x32
MACROS_grd_slice := $(SLICE_BANK)
MACROS_grd_kernel := fakeregfile_64x64 fakeram7_64x256
TOP_LAYER_grd_slice := M6
TOP_LAYER_grd_kernel := M6
TOP_LAYER_grd_top := M7
SCAN_CHAINS_grd_slice := clk:4
SCAN_CHAINS_grd_kernel := clk:8
SCAN_CHAINS_grd_top := clk:4 reg_clk:1
# Spare clusters go beside the sequencer, the coordinate split (its registered window starts)
# and the sticky status bit.
SPARE_CLUSTERS_grd_kernel ?= u_sequencer.* start_c2* u_regs.fill_len_err*
# Global placement's target density. The top's logic lies in a spine 12 um high, where it
# is spread further so that its routing stays within the spine's tracks.
DENSITY_grd_slice := 0.62
DENSITY_grd_kernel := 0.62
DENSITY_grd_top := 0.45
# Room kept in the top's spine on either side of each landing strap's via stack.
LANDING_CLEARANCE_grd_top ?= 0.3
# Where the landing straps' via stacks put their intermediate vias: where the via rule puts
# them (stock), or on the routing tracks (ongrid), where each pad takes one track.
LANDING_VIAS_grd_top ?= stock
# The floorplan DEF whose pins a level takes one for one; by default it places its own.
PINS_FROM_grd_top ?=
# Height of the band along the spine's top edge, under the slices' pins, that global
# placement keeps clear; none by default.
SPINE_PIN_CLEARANCE_grd_top ?= 0
# Spares' share of the cell area at global placement; the spare script's own by default.
SPARE_SHARE_grd_top ?=
# Synchronizer first stages stay off the chains.
SCAN_EXCLUDE ?= *meta*

macro_lefs = $(foreach m,$(MACROS_$(1)),$(PLATFORM_DIR)/lef/$(m).lef) \
  $(if $(filter grd_top,$(1)),$(BUILD)/grd_kernel/views/grd_kernel.lef $(BUILD)/grd_slice/views/grd_slice.lef)
macro_libs = $(foreach m,$(MACROS_$(1)),$(PLATFORM_DIR)/lib/NLDM/$(m).lib) \
  $(if $(filter grd_top,$(1)),$(BUILD)/grd_kernel/views/grd_kernel_ss.lib $(BUILD)/grd_slice/views/grd_slice_ss.lib)
pnr_netlist = $(BUILD)/$(1)/synth/netlist.v
# Both partitions share one height, which is set from the areas of both. A stepping that keeps
# A0's outlines sizes its partitions from A0's netlists (FLOORPLAN_BUILD, A0's build folder); the
# top's die follows from the partitions alone.
FLOORPLAN_BUILD ?= $(BUILD)
floorplan_netlist = $(if $(filter grd_top,$(1)),$(call pnr_netlist,$(1)),$(abspath $(FLOORPLAN_BUILD))/$(1)/synth/netlist.v)
floorplan_netlists = $(if $(filter grd_top,$(1)),$(call pnr_netlist,$(1)),$(foreach level,grd_kernel grd_slice,$(call floorplan_netlist,$(level))))
floorplan_lefs = $(if $(filter grd_top,$(1)),$(call macro_lefs,$(1)),$(foreach level,grd_kernel grd_slice,$(call macro_lefs,$(level))))
# A stepping in a smaller outline gives the partitions' core rows and the top's die area goal,
# from which the floorplan script derives every outline; none by default.
FLOORPLAN_ROWS ?=
FLOORPLAN_DIE_AREA ?=
# A partition that keeps an earlier stepping's floorplan (LEVEL=FLOORPLAN_JSON), and a slice bank
# other than the 256x32, are passed on as well; none by default.
FLOORPLAN_KEEP ?=
floorplan_recovery = $(if $(FLOORPLAN_ROWS),--rows $(FLOORPLAN_ROWS) --die-area $(FLOORPLAN_DIE_AREA))$(if \
  $(FLOORPLAN_KEEP), --keep $(FLOORPLAN_KEEP))$(if $(filter-out fakeram7_256x32,$(SLICE_BANK)), --slice-bank $(SLICE_BANK))
floorplan_kept = $(foreach item,$(FLOORPLAN_KEEP),$(lastword $(subst =, ,$(item))))
# The level's constraints, as synthesis reads them.
SDC_DIR ?= $(ROOT_DIR)/constraints
pnr_sdc = $(if $(level_sdc),$(addprefix $(ROOT_DIR)/,$(call level_sdc,$(1))),$(SDC_DIR)/$(1).sdc)

# Each stage reruns only when the content of its inputs or settings changes: the
# .inputs file is rewritten only when its digest differs.
digest = { md5sum $(2); echo '$(3)'; } > $(1).new && \
  if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi

pnr_env = LEVEL=$(1) PNR_DIR=$(BUILD)/$(1)/pnr FLOW_DIR=$(FLOW_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
  PNR_THREADS=$(PNR_THREADS) PNR_VT='$(PNR_VT)' PNR_SEED=$(PNR_SEED) \
  PNR_MACRO_LEFS='$(call macro_lefs,$(1))' PNR_MACRO_LIBS='$(call macro_libs,$(1))' \
  PNR_NETLIST=$(call pnr_netlist,$(1)) PNR_SDC='$(call pnr_sdc,$(1))' PNR_TOP_LAYER=$(TOP_LAYER_$(1)) \
  PNR_SCAN_CHAINS='$(SCAN_CHAINS_$(1))' PNR_SCAN_EXCLUDE='$(SCAN_EXCLUDE)' \
  PNR_SPARE_CLUSTERS='$(SPARE_CLUSTERS_$(1))' PNR_DENSITY=$(DENSITY_$(1)) PNR_LANDING_CLEARANCE=$(or $(LANDING_CLEARANCE_$(1)),0) PNR_LANDING_VIAS=$(or $(LANDING_VIAS_$(1)),stock) PNR_PINS_FROM=$(PINS_FROM_$(1)) PNR_SPINE_PIN_CLEARANCE=$(or $(SPINE_PIN_CLEARANCE_$(1)),0) PNR_SPARE_SHARE=$(SPARE_SHARE_$(1)) PNR_VIEWS=$(BUILD)/$(1)/views

run_stage = cd $(BUILD)/$(1)/pnr && $(pnr_env) PNR_STAGE=$(2) $(PNR) -exit $(FLOW_DIR)/run_stage.tcl > $(3).log 2>&1 \
  || { tail -30 $(3).log; echo "stage $(3) of $(1) failed, see $(BUILD)/$(1)/pnr/$(3).log"; exit 1; }

define layout_level
$(1)_dir := $(BUILD)/$(1)/pnr
$(1)_settings := $(PNR_VT) $(PNR_SEED) $(TOP_LAYER_$(1)) $(SCAN_CHAINS_$(1)) $(SCAN_EXCLUDE) $(SPARE_CLUSTERS_$(1)) $(DENSITY_$(1)) $(LANDING_CLEARANCE_$(1)) $(LANDING_VIAS_$(1))$(if $(filter-out 0,$(SPINE_PIN_CLEARANCE_$(1))), $(SPINE_PIN_CLEARANCE_$(1)))$(if $(SPARE_SHARE_$(1)), spares $(SPARE_SHARE_$(1)))
$(1)_common := $(FLOW_DIR)/run_stage.tcl $(FLOW_DIR)/common.tcl $(FLOW_DIR)/sdc_strict.tcl $(FLOW_DIR)/checks.tcl \
  $(call pnr_sdc,$(1)) $(call macro_lefs,$(1)) $(call macro_libs,$(1))

$$($(1)_dir)/floorplan_generated.tcl: $$($(1)_dir)/0_floorplan.inputs
	cd $$($(1)_dir) && $(PYTHON) $(FLOW_DIR)/floorplan.py --level $(1) --netlist $(call floorplan_netlist,$(1)) \
	  --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	    $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(call floorplan_lefs,$(1)) \
	  $(if $(filter grd_top,$(1)),--partition $(BUILD)/grd_kernel/pnr/floorplan.json $(BUILD)/grd_slice/pnr/floorplan.json,\
	    --row $(foreach level,grd_kernel grd_slice,$(level)=$(call floorplan_netlist,$(level))) $(floorplan_recovery)) \
	  --tcl floorplan_generated.tcl --json floorplan.json

$$($(1)_dir)/0_floorplan.inputs: $(call floorplan_netlists,$(1)) FORCE
	mkdir -p $$($(1)_dir) $(BUILD)/$(1)/views
	@$$(call digest,$$@,$(FLOW_DIR)/floorplan.py $(call floorplan_netlists,$(1)) $(call floorplan_lefs,$(1)) \
	  $(if $(filter grd_top,$(1)),$(BUILD)/grd_kernel/pnr/floorplan.json $(BUILD)/grd_slice/pnr/floorplan.json,$(floorplan_kept)),$(1)$(if $(floorplan_recovery), $(floorplan_recovery)))

$$($(1)_dir)/1_floorplan.inputs: $$($(1)_dir)/floorplan_generated.tcl $(call pnr_netlist,$(1)) FORCE
	@$$(call digest,$$@,$$($(1)_common) $(FLOW_DIR)/floorplan.tcl $$< $(call pnr_netlist,$(1)) $(PINS_FROM_$(1)),$$($(1)_settings))
$$($(1)_dir)/1_floorplan.odb: $$($(1)_dir)/1_floorplan.inputs
	$$(call run_stage,$(1),floorplan,1_floorplan)

$$($(1)_dir)/2_pdn.inputs: $$($(1)_dir)/1_floorplan.odb FORCE
	@$$(call digest,$$@,$$($(1)_common) $(FLOW_DIR)/pdn.tcl $(if $(filter grd_top,$(1)),$(FLOW_DIR)/pdn_top.tcl) $$<,$$($(1)_settings))
$$($(1)_dir)/2_pdn.odb: $$($(1)_dir)/2_pdn.inputs
	$$(call run_stage,$(1),pdn,2_pdn)

$$($(1)_dir)/3_scan_swap.inputs: $$($(1)_dir)/2_pdn.odb FORCE
	@$$(call digest,$$@,$$($(1)_common) $(FLOW_DIR)/scan_swap.tcl $$<,$$($(1)_settings))
$$($(1)_dir)/3_scan_swap.odb: $$($(1)_dir)/3_scan_swap.inputs
	$$(call run_stage,$(1),scan_swap,3_scan_swap)

$$($(1)_dir)/4_gpl.inputs: $$($(1)_dir)/3_scan_swap.odb FORCE
	@$$(call digest,$$@,$$($(1)_common) $(FLOW_DIR)/global_place.tcl $(FLOW_DIR)/scan_stitch.tcl \
	  $(FLOW_DIR)/spares.tcl $$<,$$($(1)_settings))
$$($(1)_dir)/4_gpl.odb: $$($(1)_dir)/4_gpl.inputs
	$$(call run_stage,$(1),global_place,4_gpl)

$$($(1)_dir)/5_dpl.inputs: $$($(1)_dir)/4_gpl.odb FORCE
	@$$(call digest,$$@,$$($(1)_common) $(FLOW_DIR)/detail_place.tcl $$<,$$($(1)_settings))
$$($(1)_dir)/5_dpl.odb: $$($(1)_dir)/5_dpl.inputs
	$$(call run_stage,$(1),detail_place,5_dpl)

$$($(1)_dir)/$(1).png: $$($(1)_dir)/5_dpl.odb $(FLOW_DIR)/image.tcl
	cd $$($(1)_dir) && QT_QPA_PLATFORM=offscreen $(pnr_env) $(OPENROAD) -exit $(FLOW_DIR)/image.tcl > image.log 2>&1 \
	  || { tail -20 image.log; exit 1; }

floorplan-$(1): $$($(1)_dir)/1_floorplan.odb
pdn-$(1): $$($(1)_dir)/2_pdn.odb
gpl-$(1): $$($(1)_dir)/4_gpl.odb
place-$(1): $$($(1)_dir)/5_dpl.odb
image-$(1): $$($(1)_dir)/$(1).png
check-floorplan-$(1): $$($(1)_dir)/5_dpl.odb
	$(PYTHON) $(FLOW_DIR)/check_floorplan.py --plan $$($(1)_dir)/floorplan.json \
	  --floorplan $$($(1)_dir)/1_floorplan.def --placed $$($(1)_dir)/5_dpl.def --settings $$($(1)_dir)/settings.json \
	  $(if $(FLOORPLAN_UTILIZATION_$(1)),--utilization $(FLOORPLAN_UTILIZATION_$(1))) \
	  --lef $(foreach vt,$(PNR_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(call macro_lefs,$(1))

.PHONY: floorplan-$(1) pdn-$(1) gpl-$(1) place-$(1) image-$(1) check-floorplan-$(1)
endef

$(foreach level,$(LAYOUT_LEVELS),$(eval $(call layout_level,$(level))))

# CLOCK TREE, ROUTING AND FINISH OF THE PARTITIONS
BACKEND_LEVELS := grd_slice grd_kernel
KLAYOUT ?= klayout
# Hold is repaired at the fast corner with the slow one loaded, as sign-off times both.
REPAIR_CORNERS ?= SS FF
VIEW_CORNERS := SS TT FF
CELL_GDS = $(foreach vt,$(PNR_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
# The kit ships no layout for its SRAMs, which stay empty cells in the merged GDS.
GDS_ALLOW_EMPTY ?= fake.*

# Registers clocked one stage ahead of the tree: the fill lane's first registers sit
# between the late fill budget at SS and hold at FF.
EARLY_REGISTERS_grd_slice ?= fill_data_c1*
EARLY_REGISTERS_grd_kernel ?=
# Router markers that a level may keep, each with its reason; none by default.
ROUTE_MARKERS_ALLOWED_grd_slice ?= 0
ROUTE_MARKERS_ALLOWED_grd_kernel ?= 0

run_backend = cd $(BUILD)/$(1)/pnr && $(pnr_env) $(4) PNR_STAGE=$(2) $(PNR) -exit $(FLOW_DIR)/run_stage.tcl > $(3).log 2>&1 \
  || { tail -30 $(3).log; echo "stage $(3) of $(1) failed, see $(BUILD)/$(1)/pnr/$(3).log"; exit 1; }

define backend_level
$(1)_repair_env := PNR_CORNERS='$(REPAIR_CORNERS)' PNR_EARLY_REGISTERS='$(EARLY_REGISTERS_$(1))'
$(1)_backend_settings := $$($(1)_settings) $(REPAIR_CORNERS) $(EARLY_REGISTERS_$(1))

$$($(1)_dir)/6_cts.inputs: $$($(1)_dir)/5_dpl.odb FORCE
	@$$(call digest,$$@,$$($(1)_common) $(FLOW_DIR)/cts.tcl $$<,$$($(1)_backend_settings))
$$($(1)_dir)/6_cts.odb: $$($(1)_dir)/6_cts.inputs
	$$(call run_backend,$(1),cts,6_cts,$$($(1)_repair_env))

$$($(1)_dir)/7_grt.inputs: $$($(1)_dir)/6_cts.odb FORCE
	@$$(call digest,$$@,$$($(1)_common) $(FLOW_DIR)/route.tcl $$<,$$($(1)_backend_settings))
$$($(1)_dir)/7_grt.odb: $$($(1)_dir)/7_grt.inputs
	$$(call run_backend,$(1),route,7_grt,$$($(1)_repair_env) PNR_ROUTE_STEP=global)

$$($(1)_dir)/8_drt.inputs: $$($(1)_dir)/7_grt.odb FORCE
	@$$(call digest,$$@,$$($(1)_common) $(FLOW_DIR)/route.tcl $$<,$$($(1)_backend_settings) $(ROUTE_MARKERS_ALLOWED_$(1)))
$$($(1)_dir)/8_drt.odb: $$($(1)_dir)/8_drt.inputs
	$$(call run_backend,$(1),route,8_drt,$$($(1)_repair_env) PNR_ROUTE_STEP=detail \
	  PNR_ROUTE_MARKERS_ALLOWED=$(ROUTE_MARKERS_ALLOWED_$(1)))

$$($(1)_dir)/8_eco.inputs: $$($(1)_dir)/8_drt.odb FORCE
	@$$(call digest,$$@,$$($(1)_common) $(FLOW_DIR)/route.tcl $$< $$($(1)_dir)/8_drt.spef,$$($(1)_backend_settings) $(ROUTE_MARKERS_ALLOWED_$(1)))
$$($(1)_dir)/8_eco.odb: $$($(1)_dir)/8_eco.inputs
	$$(call run_backend,$(1),route,8_eco,$$($(1)_repair_env) PNR_ROUTE_STEP=eco \
	  PNR_ROUTE_MARKERS_ALLOWED=$(ROUTE_MARKERS_ALLOWED_$(1)))

$$($(1)_dir)/9_final.inputs: $$($(1)_dir)/8_eco.odb FORCE
	@$$(call digest,$$@,$$($(1)_common) $(FLOW_DIR)/final.tcl $$<,$$($(1)_backend_settings))
$$($(1)_dir)/9_final.odb: $$($(1)_dir)/9_final.inputs
	$$(call run_backend,$(1),final,9_final,$$($(1)_repair_env) PNR_FINAL_FROM=8_eco)

# GDS
# The technology file names the LEFs relative to the DEF's folder, so it is written there.
# The DEF's own vias take the level's name, so that they stay apart in the top's GDS.
$$($(1)_dir)/9_final_gds.inputs: $$($(1)_dir)/9_final.odb FORCE
	@$$(call digest,$$@,$$($(1)_dir)/9_final.def $(FLOW_DIR)/def_unique_vias.py $(PLATFORM_DIR)/KLayout/asap7.lyt $(CELL_GDS),$(GDS_ALLOW_EMPTY))
$$($(1)_dir)/9_final.gds: $$($(1)_dir)/9_final_gds.inputs
	$(PYTHON) $(FLOW_DIR)/def_unique_vias.py --prefix $(1) $$($(1)_dir)/9_final.def $$($(1)_dir)/9_final_gds.def
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $$($(1)_dir)/klayout.lyt --reference-dir $$($(1)_dir) --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  $(foreach vt,$(PNR_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(call macro_lefs,$(1))
	cd $$($(1)_dir) && GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' $(KLAYOUT) -zz -rd design_name=$(1) -rd in_def=9_final_gds.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=9_final.new.gds -rd tech_file=klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > 9_final_gds.log 2>&1 \
	  || { tail -20 9_final_gds.log; echo "GDS merge of $(1) failed, see $$($(1)_dir)/9_final_gds.log"; exit 1; }
	mv $$($(1)_dir)/9_final.new.gds $$@

# VIEWS
$$($(1)_dir)/views.inputs: $$($(1)_dir)/9_final.odb FORCE
	@$$(call digest,$$@,$$($(1)_common) $(FLOW_DIR)/views.tcl $$<,$$($(1)_settings) $(VIEW_CORNERS))
$(BUILD)/$(1)/views/$(1).lef: $$($(1)_dir)/views.inputs
	mkdir -p $(BUILD)/$(1)/views
	$$(foreach corner,$(VIEW_CORNERS),$$(call run_backend,$(1),views,views_$$(corner),PNR_CORNERS=$$(corner) PNR_VIEWS_FROM=9_final) && ) true

cts-$(1): $$($(1)_dir)/6_cts.odb
grt-$(1): $$($(1)_dir)/7_grt.odb
route-$(1): $$($(1)_dir)/8_drt.odb
eco-$(1): $$($(1)_dir)/8_eco.odb
final-$(1): $$($(1)_dir)/9_final.odb
gds-$(1): $$($(1)_dir)/9_final.gds
views-$(1): $(BUILD)/$(1)/views/$(1).lef
.PHONY: cts-$(1) grt-$(1) route-$(1) eco-$(1) final-$(1) gds-$(1) views-$(1)
endef

$(foreach level,$(BACKEND_LEVELS),$(eval $(call backend_level,$(level))))

# The top floorplan is sized from both partitions, and places their views.
$(grd_top_dir)/0_floorplan.inputs: $(grd_kernel_dir)/1_floorplan.odb $(grd_slice_dir)/1_floorplan.odb \
  $(BUILD)/grd_kernel/views/grd_kernel.lef $(BUILD)/grd_slice/views/grd_slice.lef
$(grd_top_dir)/1_floorplan.inputs: $(BUILD)/grd_kernel/views/grd_kernel.lef $(BUILD)/grd_slice/views/grd_slice.lef

# The last netlist of the flow through global placement, with the chains stitched.
LAYOUT_NETLIST_grd_slice := $(grd_slice_dir)/4_gpl.v
$(LAYOUT_NETLIST_grd_slice): $(grd_slice_dir)/4_gpl.odb

place: $(foreach level,$(LAYOUT_LEVELS),place-$(level))
ci-layout: gpl-grd_slice check-floorplan-grd_slice

.PHONY: place ci-layout FORCE
FORCE:
include $(FLOW_DIR)/top.mk
