# CLOCK TREE, ROUTING AND FINISH OF THE TOP
# The top is timed by each partition's view of the corner at hand, so the views
# are passed by pattern and read once a corner; the slow views of PNR_MACRO_LIBS
# would otherwise stand for the fast corner too.
TOP_VIEW_LIBS := $(BUILD)/grd_kernel/views/grd_kernel_%.lib $(BUILD)/grd_slice/views/grd_slice_%.lib
TOP_VIEW_FILES := $(foreach corner,ss ff,$(subst %,$(corner),$(TOP_VIEW_LIBS))) \
  $(BUILD)/grd_kernel/views/grd_kernel.lef $(BUILD)/grd_slice/views/grd_slice.lef \
  $(BUILD)/grd_kernel/views/grd_kernel_clock.txt $(BUILD)/grd_slice/views/grd_slice_clock.txt
# Router markers that the top may keep, each with its reason; none by default.
ROUTE_MARKERS_ALLOWED_grd_top ?= 0
TOP_PARTITION_GDS := $(BUILD)/grd_kernel/pnr/9_final.gds $(BUILD)/grd_slice/pnr/9_final.gds

# Each partition's median clock latency from its pin, written with its views, sets the
# delay in front of its clock pin at the top.
TOP_PARTITION_CLOCK := grd_kernel=$(BUILD)/grd_kernel/views/grd_kernel_clock.txt \
  grd_slice=$(BUILD)/grd_slice/views/grd_slice_clock.txt

PNR_TOP_SETTINGS ?= $(ROOT_DIR)/tools/pnr_top.tcl
grd_top_backend_env := PNR_CORNERS='$(REPAIR_CORNERS)' PNR_MACRO_LIBS= PNR_VIEW_LIBS='$(TOP_VIEW_LIBS)' \
  PNR_TOP_SETTINGS=$(PNR_TOP_SETTINGS) PNR_PARTITION_CLOCK='$(TOP_PARTITION_CLOCK)'
grd_top_backend_settings := $(grd_top_settings) $(REPAIR_CORNERS)
grd_top_backend_common := $(grd_top_common) $(FLOW_DIR)/common_top.tcl $(PNR_TOP_SETTINGS) $(TOP_VIEW_FILES)

$(grd_top_dir)/6_cts.inputs: $(grd_top_dir)/5_dpl.odb FORCE
	@$(call digest,$@,$(grd_top_backend_common) $(FLOW_DIR)/cts_top.tcl $<,$(grd_top_backend_settings))
$(grd_top_dir)/6_cts.odb: $(grd_top_dir)/6_cts.inputs
	$(call run_backend,grd_top,cts_top,6_cts,$(grd_top_backend_env))

$(grd_top_dir)/7_grt.inputs: $(grd_top_dir)/6_cts.odb FORCE
	@$(call digest,$@,$(grd_top_backend_common) $(FLOW_DIR)/route_top.tcl $<,$(grd_top_backend_settings))
$(grd_top_dir)/7_grt.odb: $(grd_top_dir)/7_grt.inputs
	$(call run_backend,grd_top,route_top,7_grt,$(grd_top_backend_env) PNR_ROUTE_STEP=global)

$(grd_top_dir)/8_drt.inputs: $(grd_top_dir)/7_grt.odb FORCE
	@$(call digest,$@,$(grd_top_backend_common) $(FLOW_DIR)/route_top.tcl $<,$(grd_top_backend_settings) $(ROUTE_MARKERS_ALLOWED_grd_top))
$(grd_top_dir)/8_drt.odb: $(grd_top_dir)/8_drt.inputs
	$(call run_backend,grd_top,route_top,8_drt,$(grd_top_backend_env) PNR_ROUTE_STEP=detail \
	  PNR_ROUTE_MARKERS_ALLOWED=$(ROUTE_MARKERS_ALLOWED_grd_top))

$(grd_top_dir)/9_final.inputs: $(grd_top_dir)/8_drt.odb FORCE
	@$(call digest,$@,$(grd_top_backend_common) $(FLOW_DIR)/final_top.tcl $<,$(grd_top_backend_settings))
$(grd_top_dir)/9_final.odb: $(grd_top_dir)/9_final.inputs
	$(call run_backend,grd_top,final_top,9_final,$(grd_top_backend_env))
$(grd_top_dir)/9_final.def: $(grd_top_dir)/9_final.odb

# GDS
# The partitions' merged GDS go in as cells, beside the kit's. Like every stage it reruns when
# the content of its inputs changes: the DEF is rewritten by the final stage without a rule of
# its own, so a date alone would leave a GDS of the previous layout.
$(grd_top_dir)/9_final_gds.inputs: $(grd_top_dir)/9_final.odb $(TOP_PARTITION_GDS) FORCE
	@$(call digest,$@,$(grd_top_dir)/9_final.def $(FLOW_DIR)/def_unique_vias.py $(PLATFORM_DIR)/KLayout/asap7.lyt $(CELL_GDS) $(TOP_PARTITION_GDS),$(GDS_ALLOW_EMPTY))
$(grd_top_dir)/9_final.gds: $(grd_top_dir)/9_final_gds.inputs
	$(PYTHON) $(FLOW_DIR)/def_unique_vias.py --prefix grd_top $(grd_top_dir)/9_final.def $(grd_top_dir)/9_final_gds.def
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(grd_top_dir)/klayout.lyt --reference-dir $(grd_top_dir) --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  $(foreach vt,$(PNR_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(call macro_lefs,grd_top)
	cd $(grd_top_dir) && GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' $(KLAYOUT) -zz -rd design_name=grd_top -rd in_def=9_final_gds.def \
	  -rd in_files="$(CELL_GDS) $(TOP_PARTITION_GDS)" -rd seal_file="" -rd out_file=9_final.new.gds -rd tech_file=klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > 9_final_gds.log 2>&1 \
	  || { tail -20 9_final_gds.log; echo "GDS merge of grd_top failed, see $(grd_top_dir)/9_final_gds.log"; exit 1; }
	mv $(grd_top_dir)/9_final.new.gds $@

# PICTURE
$(grd_top_dir)/grd_top_final.png: $(grd_top_dir)/9_final.def $(FLOW_DIR)/image_top.tcl
	cd $(grd_top_dir) && QT_QPA_PLATFORM=offscreen $(call pnr_env,grd_top) $(OPENROAD) -exit $(FLOW_DIR)/image_top.tcl \
	  > image_final.log 2>&1 || { tail -20 image_final.log; exit 1; }

cts-grd_top: $(grd_top_dir)/6_cts.odb
grt-grd_top: $(grd_top_dir)/7_grt.odb
route-grd_top: $(grd_top_dir)/8_drt.odb
final-grd_top: $(grd_top_dir)/9_final.odb
gds-grd_top: $(grd_top_dir)/9_final.gds
image-final-grd_top: $(grd_top_dir)/grd_top_final.png
.PHONY: cts-grd_top grt-grd_top route-grd_top final-grd_top gds-grd_top image-final-grd_top
