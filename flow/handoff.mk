# HAND-OFF VIEWS
# Every view of every stepping goes to build/handoff/<stepping>. Layouts and the partitions'
# views are read as they lie and never remade from here, so that a hand-off can't start a
# rebuild: build the layouts, the B1 kernel, C0, D0 and E0 first.
HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF)/logs
HANDOFF_STEPPINGS := a0 b1 c0 d0 e0 e1 f0
HANDOFF_LEVELS := grd_slice grd_kernel grd_top
HANDOFF_PARTITIONS := grd_kernel grd_slice
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
XOR_THREADS ?= 4

# SOURCES BY STEPPING
# B1 changes the kernel alone. Its top is A0's layout, timed with the B1 kernel's views and
# merged with the B1 kernel's GDS. C0, D0 and E0 are laid out anew at every level, each in a build
# folder of its own, and are timed by their own functional constraints.
B1_TOP := $(B1_DIR)/grd_top/pnr
C0_DIR := $(BUILD)/c0
D0_DIR := $(BUILD)/d0
E0_DIR := $(BUILD)/e0
is_b1_kernel = $(and $(filter b1,$(1)),$(filter grd_kernel,$(2)))
E1_DIR := $(BUILD)/e1
F0_DIR := $(BUILD)/f0
stepping_build = $(if $(filter c0,$(1)),$(C0_DIR),$(if $(filter d0,$(1)),$(D0_DIR),$(if $(filter e0,$(1)),$(E0_DIR),$(if \
  $(filter e1,$(1)),$(E1_DIR),$(if $(filter f0,$(1)),$(F0_DIR),$(BUILD))))))
handoff_layout = $(if $(call is_b1_kernel,$(1),$(2)),$(B1_DIR)/grd_kernel/pnr,$(call stepping_build,$(1))/$(2)/pnr)
handoff_views = $(if $(call is_b1_kernel,$(1),$(2)),$(B1_DIR)/grd_kernel/views,$(call stepping_build,$(1))/$(2)/views)
handoff_gds = $(if $(and $(filter b1,$(1)),$(filter-out grd_slice,$(2))),$(B1_DIR)/$(2)/pnr/9_final.gds,$(call stepping_build,$(1))/$(2)/pnr/9_final.gds)
# A metal-only stepping maps its spares against the layout it was made from: B1 against A0's,
# E1 against E0's, with each used spare under the change of E1's ECO plan. C0, D0 and E0 place
# spares of their own, so each map is taken against the stepping's own DEF and floorplan and
# shows none used.
handoff_reference = $(if $(filter e1,$(1)),$(E0_DIR),$(call stepping_build,$(1)))/$(2)/pnr
handoff_plan = $(if $(and $(filter e1,$(1)),$(filter-out grd_slice,$(2))),--plan $(E1_DIR)/$(2)/pnr/eco_plan.json)
partition_views = $(foreach p,$(HANDOFF_PARTITIONS),$(call handoff_views,$(1),$(p))/$(p).lef \
  $(foreach c,$(HANDOFF_CORNERS),$(call handoff_views,$(1),$(p))/$(p)_$(c).lib))
upper = $(subst s,S,$(subst t,T,$(subst f,F,$(1))))
# F0's slice has shift constraints of its own, for its 256x34 banks.
mode_sdc = $(ROOT_DIR)/constraints/$(1)$(if $(filter shift,$(2)),$(if $(wildcard $(ROOT_DIR)/constraints/$(1)_$(3).shift.sdc),_$(3)).shift,$(if \
  $(filter c0 d0 e0 e1 f0,$(3)),_$(3))).sdc $(ROOT_DIR)/constraints/$(2).sdc

# A missing source is a failure that names what to build.
handoff_require = for file in $(1); do test -s $$file && continue; \
  case $$file in $(B1_DIR)/grd_kernel/*) echo "B1 kernel not built: $$file is missing";; \
  $(C0_DIR)/*) echo "C0 not built: $$file is missing";; \
  $(D0_DIR)/*) echo "D0 not built: $$file is missing";; \
  $(E0_DIR)/*) echo "E0 not built: $$file is missing";; \
  $(E1_DIR)/*) echo "E1 not built: $$file is missing";; \
  $(F0_DIR)/*) echo "F0 not built: $$file is missing";; \
  *) echo "hand-off: $$file is missing";; esac; exit 1; done

# A GDS must have been merged from the DEF that the hand-off reads: the merge records the digest
# of its DEF beside the GDS.
handoff_gds_fresh = sum=$$(md5sum < $(2) | cut -c1-32); grep -q "^$$sum " $(dir $(1))9_final_gds.inputs \
  || { echo "hand-off: $(1) was not merged from $(2): rebuild that GDS"; exit 1; }

handoff_files = $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(HANDOFF)/$(1)/$(level),.gds .v .lef _spares.csv \
  $(foreach c,$(HANDOFF_CORNERS),_$(c).lib _$(c).spef) $(foreach m,$(HANDOFF_MODES),.$(m).sdc)))

# The top is timed by the partitions' views of the corner at hand, as in its own flow.
handoff_env = $(call pnr_env,$(2)) $(if $(and $(filter f0,$(1)),$(filter grd_slice,$(2))),$(F0_SLICE_MACROS)) \
  PNR_DIR=$(call handoff_layout,$(1),$(2)) HANDOFF_DIR=$(HANDOFF)/$(1) \
  HANDOFF_WORK=$(HANDOFF_WORK)/$(1) $(if $(filter grd_top,$(2)),PNR_MACRO_LIBS= PNR_TOP_SETTINGS=$(PNR_TOP_SETTINGS) \
  PNR_MACRO_LEFS='$(foreach p,$(HANDOFF_PARTITIONS),$(call handoff_views,$(1),$(p))/$(p).lef)' \
  PNR_VIEW_LIBS='$(foreach p,$(HANDOFF_PARTITIONS),$(call handoff_views,$(1),$(p))/$(p)_%.lib)')

# F0's slice holds the 256x34 banks.
F0_SLICE_MACROS = PNR_MACRO_LEFS=$(PLATFORM_DIR)/lef/fakeram7_256x34.lef PNR_MACRO_LIBS=$(PLATFORM_DIR)/lib/NLDM/fakeram7_256x34.lib

# $(1) stepping, $(2) level, $(3) corner, $(4) view, $(5) mode, $(6) log name
handoff_session = cd $(HANDOFF_WORK)/$(1) && $(call handoff_env,$(1),$(2)) PNR_CORNERS=$(3) HANDOFF_VIEW=$(4) \
  HANDOFF_MODE=$(5) PNR_SDC='$(call mode_sdc,$(2),$(5),$(1))' PNR_STAGE=handoff_views $(PNR) -exit $(FLOW_DIR)/run_stage.tcl \
  > $(6).log 2>&1 || { tail -20 $(6).log; echo "hand-off $(4) of $(2) $(1) failed, see $(HANDOFF_WORK)/$(1)/$(6).log"; exit 1; }

# B1 TOP GDS
# A0's top layout merged again, with the B1 kernel's GDS in place of A0's. The B1 top's
# database is a copy of A0's DEF, which its sign-off compares with A0's own.
B1_TOP_PARTITION_GDS := $(B1_DIR)/grd_kernel/pnr/9_final.gds $(BUILD)/grd_slice/pnr/9_final.gds
B1_TOP_LEFS := $(B1_DIR)/grd_kernel/views/grd_kernel.lef $(BUILD)/grd_slice/views/grd_slice.lef

$(B1_TOP)/9_final_gds.inputs: FORCE
	@$(call handoff_require,$(grd_top_dir)/9_final.def $(B1_TOP_PARTITION_GDS) $(B1_TOP_LEFS))
	@mkdir -p $(B1_TOP)
	@$(call digest,$@,$(grd_top_dir)/9_final.def $(FLOW_DIR)/def_unique_vias.py $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(CELL_GDS) $(B1_TOP_PARTITION_GDS) $(B1_TOP_LEFS),$(GDS_ALLOW_EMPTY))

$(B1_TOP)/9_final.gds: $(B1_TOP)/9_final_gds.inputs
	cp $(grd_top_dir)/9_final.def $(B1_TOP)/9_final.def
	$(PYTHON) $(FLOW_DIR)/def_unique_vias.py --prefix grd_top $(B1_TOP)/9_final.def $(B1_TOP)/9_final_gds.def
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(B1_TOP)/klayout.lyt --reference-dir $(B1_TOP) --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  $(foreach vt,$(PNR_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(B1_TOP_LEFS)
	cd $(B1_TOP) && GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' $(KLAYOUT) -zz -rd design_name=grd_top -rd in_def=9_final_gds.def \
	  -rd in_files="$(CELL_GDS) $(B1_TOP_PARTITION_GDS)" -rd seal_file="" -rd out_file=9_final.new.gds -rd tech_file=klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > 9_final_gds.log 2>&1 \
	  || { tail -20 9_final_gds.log; echo "GDS merge of grd_top B1 failed, see $(B1_TOP)/9_final_gds.log"; exit 1; }
	mv $(B1_TOP)/9_final.new.gds $@

gds-b1-top: $(B1_TOP)/9_final.gds

# EACH LEVEL OF EACH STEPPING
define handoff_level
$(1)_$(2)_stamp := $(HANDOFF_WORK)/$(1)/$(2).inputs
$(1)_$(2)_sources := $(addprefix $(call handoff_layout,$(1),$(2))/9_final.,odb def v) $(call handoff_gds,$(1),$(2)) \
  $(call handoff_reference,$(1),$(2))/9_final.def $(call handoff_reference,$(1),$(2))/floorplan.json \
  $(if $(filter grd_top,$(2)),$(call partition_views,$(1)),$(call handoff_views,$(1),$(2))/$(2).lef \
    $(foreach c,$(HANDOFF_CORNERS),$(call handoff_views,$(1),$(2))/$(2)_$(c).lib))
$(1)_$(2)_scripts := $(FLOW_DIR)/handoff_views.tcl $(FLOW_DIR)/common.tcl $(FLOW_DIR)/common_top.tcl \
  $(FLOW_DIR)/sdc_strict.tcl $(FLOW_DIR)/spare_map.py $(FLOW_DIR)/handoff_lef_bands.py $(PNR_TOP_SETTINGS) \
  $(foreach m,$(HANDOFF_MODES),$(call mode_sdc,$(2),$(m),$(1)))

$$($(1)_$(2)_stamp): $(if $(and $(filter b1,$(1)),$(filter grd_top,$(2))),$(B1_TOP)/9_final.gds) FORCE \
  $(if $(filter b1,$(1)),| b1-kernel-built)
	@$$(call handoff_require,$$($(1)_$(2)_sources))
	@$$(call handoff_gds_fresh,$(call handoff_gds,$(1),$(2)),$(call handoff_layout,$(1),$(2))/9_final.def)
	@mkdir -p $(HANDOFF)/$(1) $(HANDOFF_WORK)/$(1)
	@$$(call digest,$$@,$$(sort $$($(1)_$(2)_sources)) $$($(1)_$(2)_scripts),$(PNR_VT))

$(HANDOFF)/$(1)/$(2).gds: $$($(1)_$(2)_stamp)
	cp $(call handoff_gds,$(1),$(2)) $$@

$(HANDOFF)/$(1)/$(2).v: $$($(1)_$(2)_stamp)
	cp $(call handoff_layout,$(1),$(2))/9_final.v $$@

$(HANDOFF)/$(1)/$(2)_spares.csv: $$($(1)_$(2)_stamp)
	$(PYTHON) $(FLOW_DIR)/spare_map.py --def $(call handoff_layout,$(1),$(2))/9_final.def \
	  --a0-def $(call handoff_reference,$(1),$(2))/9_final.def --floorplan $(call handoff_reference,$(1),$(2))/floorplan.json \
	  $(call handoff_plan,$(1),$(2)) --out $$@

$(foreach c,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(2)_$(c).spef) &: $$($(1)_$(2)_stamp)
	$$(call handoff_session,$(1),$(2),SS,parasitics,func,$(2)_parasitics)

$(foreach m,$(HANDOFF_MODES),
$(HANDOFF)/$(1)/$(2).$(m).sdc: $(HANDOFF)/$(1)/$(2)_ss.spef
	$$(call handoff_session,$(1),$(2),SS,sdc,$(m),$(2)_sdc_$(m))
)
endef

# Partitions: their own views, as the layout wrote them.
define handoff_partition
$(HANDOFF)/$(1)/$(2).lef: $$($(1)_$(2)_stamp)
	cp $(call handoff_views,$(1),$(2))/$(2).lef $$@

$(foreach c,$(HANDOFF_CORNERS),
$(HANDOFF)/$(1)/$(2)_$(c).lib: $$($(1)_$(2)_stamp)
	cp $(call handoff_views,$(1),$(2))/$(2)_$(c).lib $$@
)
endef

# Top: its abstract with the reserved M7 bands cut out of the obstruction, and a timing
# model a corner, each in a session of its own.
define handoff_top
$(HANDOFF)/$(1)/grd_top_ss.lib $(HANDOFF_WORK)/$(1)/grd_top.abstract.lef &: $(HANDOFF)/$(1)/grd_top_ss.spef
	$$(call handoff_session,$(1),grd_top,SS,liberty,func,grd_top_liberty_ss)

$(foreach c,tt ff,
$(HANDOFF)/$(1)/grd_top_$(c).lib: $(HANDOFF)/$(1)/grd_top_$(c).spef
	$$(call handoff_session,$(1),grd_top,$(call upper,$(c)),liberty,func,grd_top_liberty_$(c))
)

$(HANDOFF)/$(1)/grd_top.lef: $(HANDOFF_WORK)/$(1)/grd_top.abstract.lef
	$(PYTHON) $(FLOW_DIR)/handoff_lef_bands.py $$< --floorplan $(call handoff_reference,$(1),grd_top)/floorplan.json --out $$@
endef

$(foreach s,$(HANDOFF_STEPPINGS),$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(s),$(level)))))
$(foreach s,$(HANDOFF_STEPPINGS),$(foreach p,$(HANDOFF_PARTITIONS),$(eval $(call handoff_partition,$(s),$(p)))))
$(foreach s,$(HANDOFF_STEPPINGS),$(eval $(call handoff_top,$(s))))

# COMPLETE SETS
# A set is complete only with every view present and not empty; its checksums are written last.
handoff_complete = missing=0; for file in $(call handoff_files,$(1)); do \
  test -s $$file || { echo "hand-off $(1): $$file is missing"; missing=$$((missing + 1)); }; done; \
  [ $$missing -eq 0 ] || { echo "hand-off $(1) is incomplete: $$missing views missing"; exit 1; }

b1-kernel-built:
	@$(call handoff_require,$(addprefix $(B1_DIR)/grd_kernel/pnr/9_final.,odb def v gds) \
	  $(B1_DIR)/grd_kernel/views/grd_kernel.lef $(foreach c,$(HANDOFF_CORNERS),$(B1_DIR)/grd_kernel/views/grd_kernel_$(c).lib))

define handoff_set
handoff-$(1): $(if $(filter b1,$(1)),b1-kernel-built) $(call handoff_files,$(1))
	@$$(call handoff_complete,$(1))
	@cd $(HANDOFF)/$(1) && sha256sum $(notdir $(call handoff_files,$(1))) > SHA256SUMS
	@echo "hand-off $(1): $(words $(call handoff_files,$(1))) views in $(HANDOFF)/$(1)"

check-handoff-$(1):
	@$$(call handoff_complete,$(1))
endef

$(foreach s,$(HANDOFF_STEPPINGS),$(eval $(call handoff_set,$(s))))

handoff: $(foreach s,$(HANDOFF_STEPPINGS),handoff-$(s))

# BASE LAYER XOR
# A0 against B1 on every layer up to M1. The slice is the same in both steppings, and is
# compared all the same. The GDS merge puts a DEF's placement blockages on 31/0, which the
# kit leaves unnamed; they belong to placement and are compared too.
XOR_OPTIONS := --layers $(PLATFORM_DIR)/KLayout/asap7.lyp --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
  --layer-name 31/0=placement_blockage --threads $(XOR_THREADS)
XOR_SELFTEST := $(BUILD)/checks/base_xor

define xor_level
check-xor-$(1): $(if $(filter grd_top,$(1)),$(B1_TOP)/9_final.gds)
	@$$(call handoff_require,$(BUILD)/$(1)/pnr/9_final.gds $(call handoff_gds,b1,$(1)))
	@$$(call handoff_gds_fresh,$(BUILD)/$(1)/pnr/9_final.gds,$(BUILD)/$(1)/pnr/9_final.def)
	@$$(call handoff_gds_fresh,$(call handoff_gds,b1,$(1)),$(call handoff_layout,b1,$(1))/9_final.def)
	$(PYTHON) $(ROOT_DIR)/checks/base_xor.py $(BUILD)/$(1)/pnr/9_final.gds $(call handoff_gds,b1,$(1)) $(XOR_OPTIONS)
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call xor_level,$(level))))

check-xor: $(foreach level,$(HANDOFF_LEVELS),check-xor-$(level))

# UNCHANGED LEVELS
# B1 changes the kernel alone: the slice's and the top's netlists, the top's DEF and the
# slice's GDS are the same files in both steppings, so their equality is an identity of
# bytes. The kernel's netlists must differ, or the comparison would prove nothing.
B1_UNCHANGED := grd_slice.v grd_slice.gds grd_top.v
check-b1-unchanged: handoff-a0 handoff-b1
	@for file in $(B1_UNCHANGED); do \
	  cmp -s $(HANDOFF)/a0/$$file $(HANDOFF)/b1/$$file \
	    || { echo "B1 unchanged levels: $$file differs between A0 and B1"; exit 1; }; \
	  echo "B1 unchanged levels: $$file identical in A0 and B1"; done
	@cmp -s $(grd_top_dir)/9_final.def $(B1_TOP)/9_final.def \
	  || { echo "B1 unchanged levels: the B1 top's DEF differs from A0's"; exit 1; }
	@echo "B1 unchanged levels: the top's DEF identical in A0 and B1"
	@! cmp -s $(HANDOFF)/a0/grd_kernel.v $(HANDOFF)/b1/grd_kernel.v \
	  || { echo "B1 unchanged levels: the kernel's netlists are identical, so B1 was not built"; exit 1; }
	@echo "B1 unchanged levels: grd_kernel.v differs, as the ECO changes it"

# A copy of the slice with one cell moved must fail, and a missing file must not pass.
check-xor-selftest:
	@$(call handoff_require,$(BUILD)/grd_slice/pnr/9_final.gds)
	@mkdir -p $(XOR_SELFTEST)
	@$(PYTHON) $(FLOW_DIR)/handoff_moved_cell.py $(BUILD)/grd_slice/pnr/9_final.gds $(XOR_SELFTEST)/moved.gds
	@$(PYTHON) $(ROOT_DIR)/checks/base_xor.py $(BUILD)/grd_slice/pnr/9_final.gds $(XOR_SELFTEST)/moved.gds $(XOR_OPTIONS) \
	  > $(XOR_SELFTEST)/moved.log 2>&1; status=$$?; tail -1 $(XOR_SELFTEST)/moved.log; \
	  [ $$status -eq 1 ] && grep -q "^base XOR FAILED" $(XOR_SELFTEST)/moved.log \
	  || { echo "base XOR self-test: a moved cell gave exit $$status and no failed layer"; exit 1; }
	@$(PYTHON) $(ROOT_DIR)/checks/base_xor.py $(BUILD)/grd_slice/pnr/9_final.gds $(XOR_SELFTEST)/absent.gds $(XOR_OPTIONS) \
	  > $(XOR_SELFTEST)/absent.log 2>&1; status=$$?; tail -1 $(XOR_SELFTEST)/absent.log; \
	  [ $$status -eq 2 ] || { echo "base XOR self-test: a missing file gave exit $$status, not 2"; exit 1; }
	@echo "base XOR self-test passed"

.PHONY: gds-b1-top b1-kernel-built check-b1-unchanged handoff $(foreach s,$(HANDOFF_STEPPINGS),handoff-$(s) check-handoff-$(s)) \
  check-xor check-xor-selftest $(foreach level,$(HANDOFF_LEVELS),check-xor-$(level))
