# STEPPING B1 OF THE KERNEL
# B1 is made on A0's routed kernel by rewiring spare cells. Its RTL comes from eco/b1.mk.
B1_KERNEL := $(B1_DIR)/grd_kernel
B1_SYNTH := $(B1_KERNEL)/synth
B1_PNR := $(B1_KERNEL)/pnr
B1_VIEWS := $(B1_KERNEL)/views
A0_KERNEL_PNR := $(abspath $(BUILD))/grd_kernel/pnr
B1_KERNEL_FILES = $(patsubst rtl/%,$(B1_RTL)/%,$(call design_files,grd_kernel))
YOSYS ?= yosys

# SYNTHESIS
# The same settings as A0's kernel, on the patched RTL. Its netlist is the reference for
# sign-off, never the layout's.
b1_synth_env = $(grd_kernel_synth_env) SYNTH_FILES='$(B1_KERNEL_FILES)'

$(B1_SYNTH)/inputs.sha: $(B1_RTL)/.patched FORCE
	@$(call stamp,$@,$(B1_KERNEL_FILES) $(filter-out $(call design_files,grd_kernel),$(grd_kernel_synth_inputs)),$(b1_synth_env))

$(B1_SYNTH)/netlist.v: $(B1_SYNTH)/inputs.sha
	@echo "synthesis of grd_kernel B1"
	@rm -rf $(B1_SYNTH)/stages
	@$(b1_synth_env) $(SYNTH_RUN) grd_kernel $(B1_SYNTH) > $(B1_SYNTH)/synth.log 2>&1 \
	  || { tail -30 $(B1_SYNTH)/synth.log; echo "synthesis of grd_kernel B1 failed, see $(B1_SYNTH)/synth.log"; exit 1; }
	@$(PYTHON) tools/cell_count.py $(B1_SYNTH)/cells.txt --level grd_kernel | tee $(B1_SYNTH)/count.txt

synth-b1: $(B1_SYNTH)/netlist.v

# PLAN
# A0's databases are read as they lie and never remade from here, so that nothing of B1
# can start a rebuild of A0: make gds-grd_kernel first.
# The nets of the changed logic are found in A0's routed netlist by their function, the
# new logic is mapped onto the spare gates and each gate takes the nearest free spare.
$(B1_PNR)/eco_plan.inputs: FORCE
	@mkdir -p $(B1_PNR)
	@$(call digest,$@,$(A0_KERNEL_PNR)/9_final.v $(A0_KERNEL_PNR)/9_final.def $(FLOW_DIR)/eco_plan.py \
	  $(ROOT_DIR)/checks/netlist.py $(KIT_LIBS),$(KIT_LIBS))

$(B1_PNR)/eco_plan.tcl: $(B1_PNR)/eco_plan.inputs
	$(PYTHON) $(FLOW_DIR)/eco_plan.py --netlist $(A0_KERNEL_PNR)/9_final.v --def $(A0_KERNEL_PNR)/9_final.def \
	  --liberty $(KIT_LIBS) --yosys $(YOSYS) --work $(B1_PNR)/eco_map --tcl $@.new --json $(B1_PNR)/eco_plan.json
	mv $@.new $@

# EDIT AND INCREMENTAL ROUTE
b1_pnr_env = $(call pnr_env,grd_kernel) PNR_DIR=$(B1_PNR) PNR_VIEWS=$(B1_VIEWS)

$(B1_PNR)/9_final.inputs: $(B1_PNR)/eco_plan.tcl FORCE
	@$(call digest,$@,$(grd_kernel_common) $(FLOW_DIR)/eco.tcl $(A0_KERNEL_PNR)/9_final.odb $<,$(grd_kernel_backend_settings))

$(B1_PNR)/9_final.odb: $(B1_PNR)/9_final.inputs
	cd $(B1_PNR) && $(b1_pnr_env) PNR_CORNERS='$(REPAIR_CORNERS)' ECO_FROM=$(A0_KERNEL_PNR)/9_final.odb \
	  ECO_PLAN=$(B1_PNR)/eco_plan.tcl PNR_STAGE=eco ECO_STEPPING=b1 $(PNR) -exit $(FLOW_DIR)/run_stage.tcl > 9_final.log 2>&1 \
	  || { tail -30 9_final.log; echo "B1 ECO of grd_kernel failed, see $(B1_PNR)/9_final.log"; exit 1; }
	@grep -E "^(eco|router|corner|worst slack)" $(B1_PNR)/9_final.log

# GDS
# Made exactly as A0's, in the B1 folder.
$(B1_PNR)/9_final_gds.inputs: $(B1_PNR)/9_final.odb FORCE
	@$(call digest,$@,$(B1_PNR)/9_final.def $(FLOW_DIR)/def_unique_vias.py $(PLATFORM_DIR)/KLayout/asap7.lyt $(CELL_GDS),$(GDS_ALLOW_EMPTY))

$(B1_PNR)/9_final.gds: $(B1_PNR)/9_final_gds.inputs
	$(PYTHON) $(FLOW_DIR)/def_unique_vias.py --prefix grd_kernel $(B1_PNR)/9_final.def $(B1_PNR)/9_final_gds.def
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(B1_PNR)/klayout.lyt --reference-dir $(B1_PNR) --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  $(foreach vt,$(PNR_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(call macro_lefs,grd_kernel)
	cd $(B1_PNR) && GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' $(KLAYOUT) -zz -rd design_name=grd_kernel -rd in_def=9_final_gds.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=9_final.new.gds -rd tech_file=klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > 9_final_gds.log 2>&1 \
	  || { tail -20 9_final_gds.log; echo "GDS merge of grd_kernel B1 failed, see $(B1_PNR)/9_final_gds.log"; exit 1; }
	mv $(B1_PNR)/9_final.new.gds $@

# VIEWS
# One corner a session, as for A0.
$(B1_PNR)/views.inputs: $(B1_PNR)/9_final.odb FORCE
	@$(call digest,$@,$(grd_kernel_common) $(FLOW_DIR)/views.tcl $<,$(grd_kernel_settings) $(VIEW_CORNERS))

$(B1_VIEWS)/grd_kernel.lef: $(B1_PNR)/views.inputs
	mkdir -p $(B1_VIEWS)
	$(foreach corner,$(VIEW_CORNERS),cd $(B1_PNR) && $(b1_pnr_env) PNR_CORNERS=$(corner) PNR_VIEWS_FROM=9_final \
	  PNR_STAGE=views $(PNR) -exit $(FLOW_DIR)/run_stage.tcl > views_$(corner).log 2>&1 \
	  || { tail -30 views_$(corner).log; echo "views of grd_kernel B1 failed, see $(B1_PNR)/views_$(corner).log"; exit 1; } && ) true

# SPARE COUNT
# Each change is known by the registers that its spares feed.
eco_count = $(PYTHON) $(ROOT_DIR)/checks/eco_count.py --before $(A0_KERNEL_PNR)/9_final.v --after $(B1_PNR)/9_final.v \
  --models $(CELL_MODELS) --change tile_overlap=u_sequencer.* --change halo_flag=u_regs.*

check-eco-b1: $(B1_PNR)/9_final.odb $(CELL_MODELS)
	$(eco_count)

# With the gate limit set one below the larger change's count, the count must fail: the
# comparison that fails a change of 31 gates against the limit of 30.
check-eco-b1-selftest: $(B1_PNR)/9_final.odb $(CELL_MODELS)
	@mkdir -p $(B1_KERNEL)/eco_count_selftest
	@$(eco_count) > $(B1_KERNEL)/eco_count_selftest/count.log || { cat $(B1_KERNEL)/eco_count_selftest/count.log; exit 1; }
	@most=$$(awk 'NF == 3 && ($$1 == "tile_overlap" || $$1 == "halo_flag") { if ($$2 + 0 > m + 0) m = $$2 + 0 } END { print m + 0 }' \
	  $(B1_KERNEL)/eco_count_selftest/count.log); limit=$$((most - 1)); \
	  [ $$most -gt 0 ] || { echo "eco count self-test: no change count was read"; exit 1; }; \
	  $(eco_count) --max-gates $$limit > $(B1_KERNEL)/eco_count_selftest/over.log 2>&1; status=$$?; \
	  grep "^FAIL" $(B1_KERNEL)/eco_count_selftest/over.log; \
	  [ $$status -eq 1 ] && grep -q "spare gates, over $$limit" $(B1_KERNEL)/eco_count_selftest/over.log \
	  || { echo "eco count self-test: $$most gates against a limit of $$limit gave exit $$status"; exit 1; }
	@echo "eco count self-test passed: a change over its gate limit fails"

# EQUIVALENCE
# The router's B1 netlist against the patched RTL, guided by B1's synthesis. The checker
# pairs registers by name first, so the spare flop of the halo flag takes the name of
# u_regs.halo in a copy of the netlist; without it the search finds no pairing at all.
b1_equiv := $(B1_KERNEL)/equiv
b1_equiv_netlist := $(B1_KERNEL)/equiv_netlist.v
b1_equiv_env = EQUIV_LIBS='$(KIT_LIBS) $(call sram_libs,grd_kernel)' EQUIV_FILES='$(B1_KERNEL_FILES)' \
  EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) SYNTH=$(SYNTH) EQUIV=$(EQUIV)

$(b1_equiv).sha: $(B1_PNR)/9_final.odb $(B1_SYNTH)/netlist.v FORCE
	@$(call stamp,$@,$(B1_KERNEL_FILES) $(B1_PNR)/9_final.v $(B1_PNR)/eco_plan.json $(B1_SYNTH)/inputs.sha \
	  $(FLOW_DIR)/eco_names.py $(EQUIV_SCRIPT) tools/remove_ports.py tools/tools.mk,$(b1_equiv_env))

$(b1_equiv).proved: $(b1_equiv).sha
	@echo "equivalence of grd_kernel B1: $(B1_PNR)/9_final.v against the patched RTL"
	@rm -f $@ && rm -rf $(b1_equiv) && mkdir -p $(b1_equiv)
	@$(PYTHON) $(FLOW_DIR)/eco_names.py --plan $(B1_PNR)/eco_plan.json --reference $(B1_SYNTH)/netlist.v \
	  --netlist $(B1_PNR)/9_final.v --out $(b1_equiv_netlist)
	@$(b1_equiv_env) $(EQUIV_RUN) grd_kernel $(b1_equiv_netlist) $(B1_SYNTH)/stages $(b1_equiv)
	@touch $@

eco-b1: $(B1_PNR)/9_final.gds $(B1_VIEWS)/grd_kernel.lef $(B1_SYNTH)/netlist.v
eq-b1: $(b1_equiv).proved
gds-b1: $(B1_PNR)/9_final.gds
views-b1: $(B1_VIEWS)/grd_kernel.lef

.PHONY: synth-b1 eco-b1 eq-b1 gds-b1 views-b1 check-eco-b1 check-eco-b1-selftest

# FLAT TIMING OF B1
# The flat design with the B1 kernel: A0's top and slices and the B1 kernel, linked into a
# tree of their own and timed as A0's (make flat-timing), crossing skew included.
B1_FLAT_TREE := $(B1_DIR)/flat_tree
flat-timing-b1: $(B1_PNR)/9_final.odb $(B1_VIEWS)/grd_kernel.lef
	@rm -rf $(B1_FLAT_TREE) && mkdir -p $(B1_FLAT_TREE)
	@ln -s $(abspath $(BUILD))/grd_top $(B1_FLAT_TREE)/grd_top
	@ln -s $(abspath $(BUILD))/grd_slice $(B1_FLAT_TREE)/grd_slice
	@ln -s $(B1_KERNEL) $(B1_FLAT_TREE)/grd_kernel
	@$(MAKE) --no-print-directory flat-timing FLAT_BUILD=$(B1_FLAT_TREE) FLAT_DIR=$(B1_DIR)/flat

.PHONY: flat-timing-b1
