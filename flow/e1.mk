# STEPPING E1: METAL-ONLY RESPIN OF E0
# E0's routed kernel and top take E1's changes on spare cells. Layers through M1, placement
# and the clock tree stay E0's, and the slice is E0's, file for file. E0's databases are read
# as they lie and never remade from here: make e0-layout first.
E1_KERNEL := $(E1_BUILD)/grd_kernel
E1_TOP := $(E1_BUILD)/grd_top
E1_LEVELS := grd_kernel grd_top
E1_SLICE := $(E1_BUILD)/grd_slice
e1_from = $(E0_BUILD)/$(1)/pnr
e1_pnr = $(E1_BUILD)/$(1)/pnr
e1_views = $(E1_BUILD)/$(1)/views
e1_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1)_e1.json)
e1_sdc = constraints/$(1)_e1.sdc constraints/func.sdc
E1_PARTITION_VIEWS := $(E1_KERNEL)/views/grd_kernel_%.lib $(E1_SLICE)/views/grd_slice_%.lib
E1_PARTITION_LEFS := $(E1_KERNEL)/views/grd_kernel.lef $(E1_SLICE)/views/grd_slice.lef

# The slice is E0's own folder.
$(E1_SLICE):
	@mkdir -p $(E1_BUILD)
	ln -sfn $(E0_BUILD)/grd_slice $@

# SYNTHESIS
# The reference netlists of the E1 RTL for equivalence, with E0's settings; the layout
# never reads them.
e1_synth_env = SYNTH_LIBS='$(KIT_LIBS)' SYNTH_FILES='$(call e1_files,$(1))' SYNTH_SDC='$(call e1_sdc,$(1))' \
  SYNTH_BLACKBOXES='$(BLACKBOXES_$(1))' SYNTH_THREADS=$(SYNTH_THREADS) SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) \
  SYNTH_MACRO_LIBS='$(call sram_libs,$(1)) $(if $(filter grd_top,$(1)),$(subst %,ss,$(E1_PARTITION_VIEWS)))'

define e1_synth
$(E1_BUILD)/$(1)/synth/inputs.sha: $(E1_RTL)/.patched $(if $(filter grd_top,$(1)),$(E1_KERNEL)/views/grd_kernel.lef | $(E1_SLICE)) FORCE
	@$$(call stamp,$$@,designs/$(1)_e1.json $$(call e1_files,$(1)) $(call e1_sdc,$(1)) constraints/crossing.tcl \
	  $$(SYNTH_SCRIPT) tools/tools.mk $$(KIT_LIBS) $$(call sram_libs,$(1)) \
	  $(if $(filter grd_top,$(1)),$(subst %,ss,$(E1_PARTITION_VIEWS))),$$(call e1_synth_env,$(1)))

$(E1_BUILD)/$(1)/synth/netlist.v: $(E1_BUILD)/$(1)/synth/inputs.sha
	@echo "synthesis of $(1) E1"
	@rm -rf $(E1_BUILD)/$(1)/synth/stages
	@$$(call e1_synth_env,$(1)) $$(SYNTH_RUN) $(1) $(E1_BUILD)/$(1)/synth > $(E1_BUILD)/$(1)/synth/synth.log 2>&1 \
	  || { tail -30 $(E1_BUILD)/$(1)/synth/synth.log; echo "synthesis of $(1) E1 failed, see $(E1_BUILD)/$(1)/synth/synth.log"; exit 1; }
	@$$(PYTHON) tools/cell_count.py $(E1_BUILD)/$(1)/synth/cells.txt --level $(1) | tee $(E1_BUILD)/$(1)/synth/count.txt

e1-synth-$(1): $(E1_BUILD)/$(1)/synth/netlist.v
endef

$(foreach level,$(E1_LEVELS),$(eval $(call e1_synth,$(level))))

# PLAN
# The nets of the changed logic are found in E0's routed netlist by their function, the new
# logic is mapped onto spare gates, and each gate takes the nearest free spare.
define e1_plan
$(call e1_pnr,$(1))/eco_plan.inputs: FORCE
	@mkdir -p $(call e1_pnr,$(1))
	@$$(call digest,$$@,$(call e1_from,$(1))/9_final.v $(call e1_from,$(1))/9_final.def $(FLOW_DIR)/eco_plan.py \
	  $(ROOT_DIR)/checks/netlist.py $$(KIT_LIBS),$$(KIT_LIBS) e1 $(1))

$(call e1_pnr,$(1))/eco_plan.tcl: $(call e1_pnr,$(1))/eco_plan.inputs
	$$(PYTHON) $(FLOW_DIR)/eco_plan.py --stepping e1 --level $(1) --netlist $(call e1_from,$(1))/9_final.v \
	  --def $(call e1_from,$(1))/9_final.def --liberty $$(KIT_LIBS) --yosys $$(YOSYS) --work $(call e1_pnr,$(1))/eco_map \
	  --tcl $$@.new --json $(call e1_pnr,$(1))/eco_plan.json > $(call e1_pnr,$(1))/eco_plan.log 2>&1 \
	  || { cat $(call e1_pnr,$(1))/eco_plan.log; exit 1; }
	@grep "^eco:" $(call e1_pnr,$(1))/eco_plan.log
	mv $$@.new $$@
endef

$(foreach level,$(E1_LEVELS),$(eval $(call e1_plan,$(level))))

# EDIT AND INCREMENTAL ROUTE
# The environment of each level's own flow, with E1's folders, constraints and partition views.
e1_pnr_env = $(call pnr_env,$(1)) PNR_DIR=$(call e1_pnr,$(1)) PNR_VIEWS=$(call e1_views,$(1)) \
  PNR_SDC='$(addprefix $(ROOT_DIR)/,$(call e1_sdc,$(1)))' PNR_CORNERS='$(REPAIR_CORNERS)' ECO_STEPPING=e1 \
  $(if $(filter grd_top,$(1)),PNR_MACRO_LEFS='$(E1_PARTITION_LEFS)' PNR_MACRO_LIBS= \
    PNR_VIEW_LIBS='$(E1_PARTITION_VIEWS)' PNR_TOP_SETTINGS=$(PNR_TOP_SETTINGS))
e1_eco_inputs = $(FLOW_DIR)/run_stage.tcl $(FLOW_DIR)/common.tcl $(FLOW_DIR)/sdc_strict.tcl $(FLOW_DIR)/checks.tcl \
  $(FLOW_DIR)/eco.tcl $(call e1_sdc,$(1)) $(call e1_from,$(1))/9_final.odb \
  $(if $(filter grd_top,$(1)),$(FLOW_DIR)/common_top.tcl $(PNR_TOP_SETTINGS) $(E1_PARTITION_LEFS) \
    $(foreach corner,ss ff,$(subst %,$(corner),$(E1_PARTITION_VIEWS))),$(call macro_lefs,$(1)) $(call macro_libs,$(1)))

define e1_eco
$(call e1_pnr,$(1))/9_final.inputs: $(call e1_pnr,$(1))/eco_plan.tcl $(if $(filter grd_top,$(1)),$(E1_KERNEL)/views/grd_kernel.lef | $(E1_SLICE)) FORCE
	@$$(call digest,$$@,$$(call e1_eco_inputs,$(1)) $$<,$$(PNR_VT) $$(PNR_SEED) $(TOP_LAYER_$(1)) $$(REPAIR_CORNERS))

$(call e1_pnr,$(1))/9_final.odb: $(call e1_pnr,$(1))/9_final.inputs
	cd $(call e1_pnr,$(1)) && $$(call e1_pnr_env,$(1)) ECO_FROM=$(call e1_from,$(1))/9_final.odb \
	  ECO_PLAN=$(call e1_pnr,$(1))/eco_plan.tcl PNR_STAGE=eco $$(PNR) -exit $(FLOW_DIR)/run_stage.tcl > 9_final.log 2>&1 \
	  || { tail -30 9_final.log; echo "E1 ECO of $(1) failed, see $(call e1_pnr,$(1))/9_final.log"; exit 1; }
	@grep -E "^(eco|router|corner|worst slack)" $(call e1_pnr,$(1))/9_final.log
$(call e1_pnr,$(1))/9_final.def $(call e1_pnr,$(1))/9_final.v: $(call e1_pnr,$(1))/9_final.odb

# GDS
$(call e1_pnr,$(1))/9_final_gds.inputs: $(call e1_pnr,$(1))/9_final.odb $(if $(filter grd_top,$(1)),$(E1_KERNEL)/pnr/9_final.gds) FORCE
	@$$(call digest,$$@,$(call e1_pnr,$(1))/9_final.def $(FLOW_DIR)/def_unique_vias.py $$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $$(CELL_GDS) $(if $(filter grd_top,$(1)),$(E1_KERNEL)/pnr/9_final.gds $(E0_BUILD)/grd_slice/pnr/9_final.gds),$$(GDS_ALLOW_EMPTY))

$(call e1_pnr,$(1))/9_final.gds: $(call e1_pnr,$(1))/9_final_gds.inputs
	$$(PYTHON) $(FLOW_DIR)/def_unique_vias.py --prefix $(1) $(call e1_pnr,$(1))/9_final.def $(call e1_pnr,$(1))/9_final_gds.def
	$$(PYTHON) $$(FLOW_HOME)/util/generate_klayout_tech.py --template $$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(call e1_pnr,$(1))/klayout.lyt --reference-dir $(call e1_pnr,$(1)) \
	  --lef-files $$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $$(foreach vt,$$(PNR_VT),$$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$$(vt)_1x_220121a.lef) \
	  $(if $(filter grd_top,$(1)),$(E1_PARTITION_LEFS),$$(call macro_lefs,$(1)))
	cd $(call e1_pnr,$(1)) && GDS_ALLOW_EMPTY='$$(GDS_ALLOW_EMPTY)' $$(KLAYOUT) -zz -rd design_name=$(1) -rd in_def=9_final_gds.def \
	  -rd in_files="$$(CELL_GDS) $(if $(filter grd_top,$(1)),$(E1_KERNEL)/pnr/9_final.gds $(E0_BUILD)/grd_slice/pnr/9_final.gds)" \
	  -rd seal_file="" -rd out_file=9_final.new.gds -rd tech_file=klayout.lyt -rd layer_map="" \
	  -r $$(FLOW_HOME)/util/def2stream.py > 9_final_gds.log 2>&1 \
	  || { tail -20 9_final_gds.log; echo "GDS merge of $(1) E1 failed, see $(call e1_pnr,$(1))/9_final_gds.log"; exit 1; }
	mv $(call e1_pnr,$(1))/9_final.new.gds $$@

e1-eco-$(1): $(call e1_pnr,$(1))/9_final.odb
e1-gds-$(1): $(call e1_pnr,$(1))/9_final.gds
endef

$(foreach level,$(E1_LEVELS),$(eval $(call e1_eco,$(level))))

# KERNEL VIEWS
# One corner a session, as for every partition.
$(E1_KERNEL)/pnr/views.inputs: $(E1_KERNEL)/pnr/9_final.odb FORCE
	@$(call digest,$@,$(call e1_eco_inputs,grd_kernel) $(FLOW_DIR)/views.tcl $<,$(PNR_VT) $(VIEW_CORNERS))

$(E1_KERNEL)/views/grd_kernel.lef: $(E1_KERNEL)/pnr/views.inputs
	mkdir -p $(E1_KERNEL)/views
	$(foreach corner,$(VIEW_CORNERS),cd $(E1_KERNEL)/pnr && $(call e1_pnr_env,grd_kernel) PNR_CORNERS=$(corner) \
	  PNR_VIEWS_FROM=9_final PNR_STAGE=views $(PNR) -exit $(FLOW_DIR)/run_stage.tcl > views_$(corner).log 2>&1 \
	  || { tail -30 views_$(corner).log; echo "views of grd_kernel E1 failed, see $(E1_KERNEL)/pnr/views_$(corner).log"; exit 1; } && ) true

e1-views-grd_kernel: $(E1_KERNEL)/views/grd_kernel.lef

# The kernel first, whose views time the top.
e1-layout: e1-rtl $(E1_KERNEL)/pnr/9_final.gds $(E1_KERNEL)/views/grd_kernel.lef $(E1_TOP)/pnr/9_final.gds \
  $(E1_KERNEL)/synth/netlist.v $(E1_TOP)/synth/netlist.v

.PHONY: e1-layout e1-views-grd_kernel $(foreach level,$(E1_LEVELS),e1-synth-$(level) e1-eco-$(level) e1-gds-$(level))

# E0'S FLOORPLAN AND PLACEMENT
# Checks that read a level's floorplan, placement or settings take E0's, which E1 keeps.
E1_KEPT := floorplan.json settings.json 5_dpl.def

define e1_kept
$(call e1_pnr,$(1))/$(2): $(call e1_from,$(1))/$(2)
	@mkdir -p $(call e1_pnr,$(1))
	ln -sfn $$< $$@
endef

$(foreach level,$(E1_LEVELS),$(foreach file,$(E1_KEPT),$(eval $(call e1_kept,$(level),$(file)))))
e1-kept: $(foreach level,$(E1_LEVELS),$(addprefix $(call e1_pnr,$(level))/,$(E1_KEPT))) | $(E1_SLICE)

# CHECKS ON E1 AS ON E0
# Scan flush, chain rules, the four-state reset and crossing simulations, flat timing in both
# modes, IR at the four slice positions and the spares of each routed level, read from E1's
# folder, where the slice is E0's.
E1_MAKE = $(MAKE) --no-print-directory BUILD=$(E1_BUILD) STEPPING=e1 SIGNOFF_BUILD=$(abspath $(BUILD)) \
  IR_SLICE_CONFIG=signoff/grd_slice_e0.toml
E1_LEVEL_CHECKS := checks flat-timing ir-slices $(foreach level,grd_slice $(E1_LEVELS),check-routed-$(level))

$(addprefix e1-,$(E1_LEVEL_CHECKS)): e1-%: e1-kept
	@$(E1_MAKE) $*

# The slice of E1 is E0's own folder, so each of its files is E0's.
check-e1-slice: | $(E1_SLICE)
	@test "$$(readlink -f $(E1_SLICE))" = "$$(readlink -f $(E0_BUILD)/grd_slice)" \
	  || { echo "E1 slice: $(E1_SLICE) is not E0's slice folder"; exit 1; }
	@echo "E1 slice: $(E1_SLICE) is E0's slice folder"

# SPARE COUNT
# Each change is known by the registers that its spares feed.
e1_eco_count = $(PYTHON) $(ROOT_DIR)/checks/eco_count.py --before $(call e1_from,$(1))/9_final.v \
  --after $(call e1_pnr,$(1))/9_final.v --models $(CELL_MODELS) $(E1_CHANGES_$(1))
E1_CHANGES_grd_kernel := --change late_release=u_regs.*,u_sequencer.* --change sample_ready=u_queue.smp_ready
E1_CHANGES_grd_top = --change saturation_flag=u_reg_core.cross_rdata* --change revision=u_reg_port.reg_rdata* \
  --change fill_ready=u_fill.* --change core_state=u_reg_port.u_running_sync.* --blackbox $(BLACKBOXES_grd_top)

check-eco-e1: $(CELL_MODELS)
	@$(foreach level,$(E1_LEVELS),echo "$(level)" && $(call e1_eco_count,$(level)) &&) true

# With the gate limit one below the largest change's count, the count must fail.
check-eco-e1-selftest: $(CELL_MODELS)
	@mkdir -p $(E1_BUILD)/eco_count_selftest
	@$(foreach level,$(E1_LEVELS),$(call e1_eco_count,$(level)) >> $(E1_BUILD)/eco_count_selftest/count.log &&) true \
	  || { cat $(E1_BUILD)/eco_count_selftest/count.log; exit 1; }
	@most=$$(awk 'NF == 3 && $$2 ~ /^[0-9]+$$/ && $$1 != "change" { if ($$2 + 0 > m + 0) m = $$2 + 0 } END { print m + 0 }' \
	  $(E1_BUILD)/eco_count_selftest/count.log); limit=$$((most - 1)); rm -f $(E1_BUILD)/eco_count_selftest/count.log; \
	  [ $$most -gt 0 ] || { echo "eco count self-test: no change count was read"; exit 1; }; \
	  status=0; $(foreach level,$(E1_LEVELS),$(call e1_eco_count,$(level)) --max-gates $$limit \
	    >> $(E1_BUILD)/eco_count_selftest/over.log 2>&1 || status=1;) \
	  grep "^FAIL" $(E1_BUILD)/eco_count_selftest/over.log; rm -f $(E1_BUILD)/eco_count_selftest/over.log; \
	  [ $$status -eq 1 ] || { echo "eco count self-test: $$most gates against a limit of $$limit passed"; exit 1; }
	@echo "eco count self-test passed: a change over its gate limit fails"

# BASE LAYERS
# Layers through M1 of E0 and E1 at every level, the top with its kernel merged.
check-xor-e1: $(E1_KERNEL)/pnr/9_final.gds $(E1_TOP)/pnr/9_final.gds
	@$(foreach level,$(E1_LEVELS),echo "$(level)" && $(PYTHON) $(ROOT_DIR)/checks/base_xor.py \
	  $(call e1_from,$(level))/9_final.gds $(call e1_pnr,$(level))/9_final.gds $(XOR_OPTIONS) &&) true
	@$(MAKE) --no-print-directory check-e1-slice

# The kernel's E1 layout with one NAND moved must fail.
check-xor-e1-selftest: $(E1_KERNEL)/pnr/9_final.gds
	@mkdir -p $(E1_BUILD)/base_xor_selftest
	@$(PYTHON) $(FLOW_DIR)/handoff_moved_cell.py $(E1_KERNEL)/pnr/9_final.gds $(E1_BUILD)/base_xor_selftest/moved.gds
	@$(PYTHON) $(ROOT_DIR)/checks/base_xor.py $(call e1_from,grd_kernel)/9_final.gds $(E1_BUILD)/base_xor_selftest/moved.gds \
	  $(XOR_OPTIONS) > $(E1_BUILD)/base_xor_selftest/moved.log 2>&1; status=$$?; tail -1 $(E1_BUILD)/base_xor_selftest/moved.log; \
	  [ $$status -eq 1 ] && grep -q "^base XOR FAILED" $(E1_BUILD)/base_xor_selftest/moved.log \
	  || { echo "base XOR self-test: a moved cell in E1's kernel gave exit $$status"; exit 1; }
	@echo "base XOR self-test passed on E1's kernel"

# EQUIVALENCE
# Each routed E1 netlist against the E1 RTL, guided by E1's synthesis, with each spare flop
# named after the register it holds; the top keeps its partitions as black boxes and is judged
# as E0's (best effort across the register crossing, without the pulse rule).
e1_equiv_env = EQUIV_LIBS='$(KIT_LIBS) $(call sram_libs,$(1))' EQUIV_FILES='$(call e1_files,$(1))' \
  EQUIV_BLACKBOXES='$(BLACKBOXES_$(1))' EQUIV_CLOCKS='$(or $(EQUIV_CLOCKS_$(1)),clk)' \
  EQUIV_CROSSINGS=$(or $(EQUIV_CROSSINGS_$(1)),refused) EQUIV_CONTROL_RULE=$(or $(EQUIV_CONTROL_RULE_$(1)),on) \
  EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) SYNTH=$(SYNTH) EQUIV=$(EQUIV)

define e1_equiv
$(E1_BUILD)/$(1)/equiv.sha: $(call e1_pnr,$(1))/9_final.odb $(E1_BUILD)/$(1)/synth/netlist.v FORCE
	@$$(call stamp,$$@,$$(call e1_files,$(1)) $(call e1_pnr,$(1))/9_final.v $(call e1_pnr,$(1))/eco_plan.json \
	  $(E1_BUILD)/$(1)/synth/inputs.sha $(FLOW_DIR)/eco_names.py $$(EQUIV_SCRIPT) tools/remove_ports.py tools/tools.mk,$$(call e1_equiv_env,$(1)))

$(E1_BUILD)/$(1)/equiv.proved: $(E1_BUILD)/$(1)/equiv.sha
	@echo "equivalence of $(1) E1: $(call e1_pnr,$(1))/9_final.v against the E1 RTL"
	@rm -f $$@ && rm -rf $(E1_BUILD)/$(1)/equiv && mkdir -p $(E1_BUILD)/$(1)/equiv
	@$$(PYTHON) $(FLOW_DIR)/eco_names.py --plan $(call e1_pnr,$(1))/eco_plan.json --reference $(E1_BUILD)/$(1)/synth/netlist.v \
	  --netlist $(call e1_pnr,$(1))/9_final.v --out $(E1_BUILD)/$(1)/equiv_netlist.v
	@$$(call e1_equiv_env,$(1)) $$(EQUIV_RUN) $(1) $(E1_BUILD)/$(1)/equiv_netlist.v $(E1_BUILD)/$(1)/synth/stages $(E1_BUILD)/$(1)/equiv
	@touch $$@

e1-eq-$(1): $(E1_BUILD)/$(1)/equiv.proved
endef

$(foreach level,$(E1_LEVELS),$(eval $(call e1_equiv,$(level))))
e1-eq-routed: $(foreach level,$(E1_LEVELS),e1-eq-$(level))

.PHONY: e1-kept $(addprefix e1-,$(E1_LEVEL_CHECKS)) check-e1-slice check-eco-e1 check-eco-e1-selftest check-xor-e1 \
  check-xor-e1-selftest e1-eq-routed $(foreach level,$(E1_LEVELS),e1-eq-$(level))

# PICTURES
# The top's routed wiring on M4, M6 and M7 over the partitions, and each partition's placement,
# which E1 keeps from E0.
e1-images: $(E1_TOP)/pnr/9_final.def $(E1_KERNEL)/views/grd_kernel.lef e1-kept
	cd $(E1_TOP)/pnr && QT_QPA_PLATFORM=offscreen $(call e1_pnr_env,grd_top) $(OPENROAD) -exit $(FLOW_DIR)/image_top.tcl \
	  > image_final.log 2>&1 || { tail -20 image_final.log; exit 1; }
	cd $(E1_KERNEL)/pnr && QT_QPA_PLATFORM=offscreen $(call e1_pnr_env,grd_kernel) $(OPENROAD) -exit $(FLOW_DIR)/image.tcl \
	  > image.log 2>&1 || { tail -20 image.log; exit 1; }
	@mkdir -p doc/e1
	cp $(E1_TOP)/pnr/grd_top_final.png doc/e1/grd_top.png
	cp $(E1_KERNEL)/pnr/grd_kernel.png doc/e1/grd_kernel.png

.PHONY: e1-images
