# A stepping laid out anew on every layer (STEPPING=c0, d0 or e0) takes its own design descriptions and
# constraints; without it, A0's.
STEPPING ?=
stepping_suffix := $(if $(STEPPING),_$(STEPPING))
# The slice's grid bank; derivative F0 takes the 256x34 with its two parity bits.
SLICE_BANK ?= fakeram7_256x32

# Each level is timed by its own constraints and those of the functional mode.
level_sdc = constraints/$(1)$(stepping_suffix).sdc constraints/func.sdc

include tools/tools.mk
-include flow/flow.mk
include checks/checks.mk
include checks/flat.mk
include eco/b1.mk
include flow/eco.mk
include flow/handoff.mk
include flow/c0.mk
include flow/d0.mk
include flow/e0.mk
include eco/e1.mk
include flow/e1.mk
include eco/e1_proof.mk
include flow/f0.mk

BUILD ?= build
PYTHON ?= python3
SIGNOFF ?= signoff
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SIGNOFF_SDC_DIR ?= /opt/signoff

LEVELS := grd_slice grd_kernel grd_top

# LIBRARIES
# Slow corner of the kit in three thresholds, for synthesis.
SYNTH_VT ?= RVT LVT SLVT
KIT_LIB_GROUPS := AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz \
  SEQ_%_SS_nldm_220123.lib SIMPLE_%_SS_nldm_211120.lib.gz
KIT_LIBS := $(foreach vt,$(SYNTH_VT),$(foreach group,$(KIT_LIB_GROUPS),\
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(subst %,$(vt),$(group))))

SRAMS_grd_slice := $(SLICE_BANK)
SRAMS_grd_kernel := fakeregfile_64x64 fakeram7_64x256
SRAMS_grd_top :=
sram_libs = $(foreach sram,$(SRAMS_$(1)),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib)

# The top takes the partitions as black boxes, timed by their slow views, so the partitions are
# laid out first. A top synthesized without them comes out with other cells and another layout.
BLACKBOXES_grd_top := grd_kernel grd_slice
view_libs = $(if $(filter grd_top,$(1)),$(foreach box,$(BLACKBOXES_grd_top),$(BUILD)/$(box)/views/$(box)_ss.lib))

# SOURCES
design_json = designs/$(1)$(stepping_suffix).json
design_files = $(if $(wildcard $(call design_json,$(1))),$(shell $(PYTHON) -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(call design_json,$(1))))
# Each stage reruns when the content of its inputs or settings changes, not their dates: the stamp
# is rewritten only when its digest differs.
stamp = mkdir -p $(dir $(1)) && { sha256sum $(2); echo '$(3)'; } > $(1).new && \
  if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi

# SYNTHESIS
define synth_level
$(1)_synth := $(BUILD)/$(1)/synth
$(1)_synth_inputs := $(call design_json,$(1)) $(call design_files,$(1)) $(call level_sdc,$(1)) constraints/crossing.tcl \
  $(SYNTH_SCRIPT) tools/tools.mk $(KIT_LIBS) $(call sram_libs,$(1)) $(call view_libs,$(1))
$(1)_synth_env := SYNTH_LIBS='$(KIT_LIBS)' SYNTH_MACRO_LIBS='$(call sram_libs,$(1)) $(call view_libs,$(1))' \
  SYNTH_FILES='$(call design_files,$(1))' SYNTH_BLACKBOXES='$(BLACKBOXES_$(1))' SYNTH_SDC='$(call level_sdc,$(1))' \
  SYNTH_THREADS=$(SYNTH_THREADS) SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR)

$$($(1)_synth)/inputs.sha: FORCE
	@$$(call stamp,$$@,$$($(1)_synth_inputs),$$($(1)_synth_env))

$$($(1)_synth)/netlist.v: $$($(1)_synth)/inputs.sha
	@echo "synthesis of $(1)"
	@rm -rf $$($(1)_synth)/stages
	@$$($(1)_synth_env) $(SYNTH_RUN) $(1) $$($(1)_synth) > $$($(1)_synth)/synth.log 2>&1 \
	  || { tail -30 $$($(1)_synth)/synth.log; echo "synthesis of $(1) failed, see $$($(1)_synth)/synth.log"; exit 1; }
	@$(PYTHON) tools/cell_count.py $$($(1)_synth)/cells.txt --level $(1) | tee $$($(1)_synth)/count.txt

synth-$(1): $$($(1)_synth)/netlist.v
.PHONY: synth-$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call synth_level,$(level))))

$(grd_top_synth)/inputs.sha: $(call view_libs,grd_top)
$(foreach box,$(BLACKBOXES_grd_top),$(eval $(BUILD)/$(box)/views/$(box)_ss.lib: $(BUILD)/$(box)/views/$(box).lef))

synth: $(foreach level,$(LEVELS),synth-$(level))

# EQUIVALENCE
# The last netlist of the slice's flow: the placed one where the layout names it, else the synthesized one.
SLICE_EQUIV_NETLIST ?= $(or $(LAYOUT_NETLIST_grd_slice),$(grd_slice_synth)/netlist.v)
slice_equiv := $(BUILD)/grd_slice/equiv

slice_equiv_inputs := $(call design_files,grd_slice) $(KIT_LIBS) $(call sram_libs,grd_slice) \
  $(EQUIV_SCRIPT) tools/remove_ports.py tools/tools.mk
slice_equiv_env := EQUIV_LIBS='$(KIT_LIBS) $(call sram_libs,grd_slice)' EQUIV_FILES='$(call design_files,grd_slice)' \
  EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) SYNTH=$(SYNTH) EQUIV=$(EQUIV)

$(slice_equiv).sha: $(SLICE_EQUIV_NETLIST) $(grd_slice_synth)/netlist.v FORCE
	@$(call stamp,$@,$(slice_equiv_inputs) $(SLICE_EQUIV_NETLIST) $(grd_slice_synth)/inputs.sha,$(slice_equiv_env))

$(slice_equiv).proved: $(slice_equiv).sha
	@echo "equivalence of grd_slice: $(SLICE_EQUIV_NETLIST) against the RTL"
	@rm -f $@ && rm -rf $(slice_equiv) && mkdir -p $(slice_equiv)
	@$(slice_equiv_env) $(EQUIV_RUN) grd_slice $(SLICE_EQUIV_NETLIST) $(grd_slice_synth)/stages $(slice_equiv)
	@touch $@

eq-grd_slice: $(slice_equiv).proved

# ROUTED NETLISTS
# Each level's routed netlist against its RTL, guided by its synthesis; the top keeps the
# partitions as black boxes, as its synthesis does. C0 and D0 prove every level so (make c0-eq-routed).
define routed_equiv
$(1)_routed_equiv := $(BUILD)/$(1)/equiv_routed
$(1)_routed_equiv_env := EQUIV_LIBS='$(KIT_LIBS) $(call sram_libs,$(1))' EQUIV_FILES='$(call design_files,$(1))' \
  EQUIV_BLACKBOXES='$(BLACKBOXES_$(1))' EQUIV_CLOCKS='$(or $(EQUIV_CLOCKS_$(1)),clk)' \
  EQUIV_CROSSINGS=$(or $(EQUIV_CROSSINGS_$(1)),refused) EQUIV_CONTROL_RULE=$(or $(EQUIV_CONTROL_RULE_$(1)),on) EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) \
  SYNTH=$(SYNTH) EQUIV=$(EQUIV)

$$($(1)_routed_equiv).sha: FORCE
	@$$(call require_file,$(BUILD)/$(1)/pnr/9_final.v $$($(1)_synth)/inputs.sha)
	@$$(call stamp,$$@,$(call design_files,$(1)) $(KIT_LIBS) $(call sram_libs,$(1)) $(EQUIV_SCRIPT) tools/remove_ports.py \
	  tools/tools.mk $(BUILD)/$(1)/pnr/9_final.v $$($(1)_synth)/inputs.sha,$$($(1)_routed_equiv_env))

$$($(1)_routed_equiv).proved: $$($(1)_routed_equiv).sha
	@echo "equivalence of $(1): $(BUILD)/$(1)/pnr/9_final.v against the RTL"
	@rm -f $$@ && rm -rf $$($(1)_routed_equiv) && mkdir -p $$($(1)_routed_equiv)
	@$$($(1)_routed_equiv_env) $(EQUIV_RUN) $(1) $(BUILD)/$(1)/pnr/9_final.v $$($(1)_synth)/stages $$($(1)_routed_equiv)
	@touch $$@

eq-routed-$(1): $$($(1)_routed_equiv).proved
.PHONY: eq-routed-$(1)
endef

# The top's register port runs on reg_clk, and its crossing into the core is judged best effort
# here, without the rule against pulses on clocks and resets, which finds no partner for the
# read data's word register; sign-off's crossing and structure checks judge both in full.
EQUIV_CLOCKS_grd_top := clk reg_clk
EQUIV_CROSSINGS_grd_top := best_effort
EQUIV_CONTROL_RULE_grd_top := off

# The equivalence reads what the layout has left and never rebuilds it.
require_file = for file in $(1); do test -f $$file || { echo "equivalence: $$file is missing"; exit 1; }; done

$(foreach level,$(LEVELS),$(eval $(call routed_equiv,$(level))))

eq-routed: $(foreach level,$(LEVELS),eq-routed-$(level))

# EARLY SIGN-OFF
# Each level is judged on its placed DEF where the layout has written one, else on its synthesized netlist.
EARLY_DEF_grd_slice ?= $(BUILD)/grd_slice/pnr/5_dpl.def
EARLY_DEF_grd_kernel ?= $(BUILD)/grd_kernel/pnr/5_dpl.def
EARLY_DEF_grd_top ?= $(BUILD)/grd_top/pnr/5_dpl.def

define early_level
early-$(1): $$($(1)_synth)/netlist.v
	$(SIGNOFF) run signoff/$(1).toml --early $$(firstword $$(wildcard $$(EARLY_DEF_$(1))) $$($(1)_synth)/netlist.v) \
	  --out $(BUILD)/signoff/$(1).early
.PHONY: early-$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call early_level,$(level))))

early: $(foreach level,$(LEVELS),early-$(level))

# SLICE IR AT EACH POSITION
# The slices sit at four offsets to the top's M7 straps. The slice's drop is judged with the
# landing points of each instance, from the routed top and slice.
SLICE_INSTANCES := u_slice0 u_slice1 u_slice2 u_slice3
# The folder that the configurations' build paths start from; a stepping's own build lies below it.
SIGNOFF_BUILD ?= $(BUILD)
# The slice's sign-off configuration, whose feed points are replaced; a stepping that keeps its
# slice from another names that one's.
IR_SLICE_CONFIG ?= signoff/grd_slice$(stepping_suffix).toml

ir-slices:
	@mkdir -p $(BUILD)/ir
	@for instance in $(SLICE_INSTANCES); do \
	  $(PYTHON) flow/partition_feed_points.py --top-def $(BUILD)/grd_top/pnr/9_final.def --instance $$instance \
	    --partition-def $(BUILD)/grd_slice/pnr/9_final.def --config $(IR_SLICE_CONFIG) \
	    --out $(BUILD)/ir/grd_slice_$$instance.toml || exit 1; \
	done
	@status=0; for instance in $(SLICE_INSTANCES); do \
	  $(SIGNOFF) run $(BUILD)/ir/grd_slice_$$instance.toml -j 2 --only ir -v -D build=$(SIGNOFF_BUILD) \
	    --out $(BUILD)/signoff/grd_slice.ir_$$instance > $(BUILD)/ir/$$instance.log 2>&1; \
	  grep -E "^(PASS|FAIL) +ir|drop/" $(BUILD)/ir/$$instance.log | sed "s/^/$$instance: /"; \
	  grep -q "^PASS  *ir" $(BUILD)/ir/$$instance.log || status=1; \
	done; exit $$status

# SPINE TRACKS
# Nets whose M4 or M6 wires cross each cut of the routed top's spine, for the plan's track count.
spine-tracks:
	$(PYTHON) flow/spine_tracks.py --def $(BUILD)/grd_top/pnr/9_final.def --plan $(BUILD)/grd_top/pnr/floorplan.json

# SIGN-OFF EXCERPTS
# The committed excerpt of a level's last whole run: make excerpt-grd_top RUN=name-in-the-run-table
excerpt-%:
	@test -n "$(RUN)" || { echo "excerpt: name the run with RUN="; exit 1; }
	$(PYTHON) flow/signoff_excerpt.py $(BUILD)/signoff/$*/report.json --run $(RUN) > doc/signoff/$*.txt

# BENCH
BENCH_CHECKS ?= lock,design,bench,mutants,coverage

bench:
	$(SIGNOFF) run signoff/grd_top.toml --only $(BENCH_CHECKS) --out $(BUILD)/signoff/grd_top.bench

# The E1 bench on the E1 RTL; its mutants run in the E1 sign-off.
bench-e1: e1-rtl
	$(SIGNOFF) run signoff/grd_top_e1.toml --only lock,design,bench --out $(BUILD)/signoff/grd_top_e1.bench

# The reference model's own tests, of every stepping.
model:
	$(PYTHON) model/test_model.py

# The F0 bench on the F0 RTL; its mutants run in the F0 sign-off.
bench-f0: f0-rtl
	$(SIGNOFF) run signoff/grd_top_f0.toml --only lock,design,bench --out $(BUILD)/signoff/grd_top_f0.bench

# WHOLE SIGN-OFF
# Every level rebuilt to GDS, the sign-off command on each configuration, then the project's
# own checks; one line a level and a check in build/signoff/summary.txt.
SIGNOFF_THREADS ?= 3
SIGNOFF_TOP_THREADS ?= 5
# Lanes of own checks that run at once beside the tops' runs. A top's run averaged under two
# cores at -j 5 (grd_top_e0, 109 CPU minutes in 59 min). An own check averages one to three, runs
# four threads at most (the gating check six proofs at once, for a minute) and peaked at 0.4 to
# 1.2 GB where measured. Three lanes bring the 15 cores to about full, and a fourth would overload them.
SIGNOFF_CHECK_JOBS ?= 3
SIGNOFF_FLAGS ?=
SIGNOFF_PARTITIONS := grd_slice grd_kernel
SIGNOFF_PARTITION_CONFIGS := grd_slice grd_kernel grd_kernel_b1 grd_slice_c0 grd_kernel_c0 grd_slice_d0 grd_kernel_d0 \
  grd_slice_e0 grd_kernel_e0 grd_kernel_e1 grd_slice_f0 grd_kernel_f0
SIGNOFF_TOP_CONFIGS := grd_top grd_top_b1 grd_top_c0 grd_top_d0 grd_top_e0 grd_top_e1 grd_top_f0
# Stepping B1: the kernel's ECO starts from A0's routed kernel, the top's GDS from A0's top.
# Steppings C0, D0 and E0 are laid out anew at every level, each in its own build folder; their
# tops take the pins of A0's top floorplan, E0's in their order in its own outline. E1 is an ECO
# on E0's routed kernel and top, made once E0's layout stands.
SIGNOFF_PARTITION_STEPPING_BUILDS := b1-rtl eco-b1 c0-partitions d0-partitions e0-partitions f0-partitions
SIGNOFF_TOP_STEPPING_BUILDS := gds-b1-top c0-layout d0-layout e0-layout e1-layout f0-layout
SIGNOFF_LEVEL_CHECKS := checks flat-timing ir-slices $(foreach level,$(LEVELS),check-routed-$(level)) \
  $(foreach level,$(LEVELS),check-floorplan-$(level))
SIGNOFF_OWN_CHECKS := $(SIGNOFF_LEVEL_CHECKS) eq-b1 check-eco-b1 check-eco-b1-selftest \
  check-xor check-xor-selftest handoff check-b1-unchanged flat-timing-b1 \
  $(addprefix c0-,$(SIGNOFF_LEVEL_CHECKS) eq-routed) check-c0-pins check-c0-pins-selftest \
  $(addprefix d0-,$(SIGNOFF_LEVEL_CHECKS) eq-routed) check-d0-pins check-d0-pins-selftest \
  check-d0-gating check-d0-gating-selftest \
  $(addprefix e0-,$(SIGNOFF_LEVEL_CHECKS) eq-routed) check-e0-pins check-e0-pins-selftest check-e0-gating \
  $(addprefix e1-,$(E1_LEVEL_CHECKS) eq-routed mutant-proof mutant-proof-selftest) check-eco-e1 check-eco-e1-selftest \
  check-xor-e1 check-xor-e1-selftest \
  $(addprefix f0-,$(SIGNOFF_LEVEL_CHECKS) eq-routed) check-f0-pins check-f0-pins-selftest check-f0-gating \
  check-f0-gating-selftest

signoff:
	@BUILD=$(BUILD) BUILD_RELATIVE=build MAKE="$(MAKE)" SIGNOFF="$(SIGNOFF)" SIGNOFF_THREADS=$(SIGNOFF_THREADS) \
	  SIGNOFF_TOP_THREADS=$(SIGNOFF_TOP_THREADS) SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" PNR_THREADS=$(PNR_THREADS) \
	  PARTITIONS="$(SIGNOFF_PARTITIONS)" PARTITION_CONFIGS="$(SIGNOFF_PARTITION_CONFIGS)" \
	  TOP_CONFIGS="$(SIGNOFF_TOP_CONFIGS)" PARTITION_STEPPING_BUILDS="$(SIGNOFF_PARTITION_STEPPING_BUILDS)" \
	  TOP_STEPPING_BUILDS="$(SIGNOFF_TOP_STEPPING_BUILDS)" OWN_CHECKS="$(SIGNOFF_OWN_CHECKS)" \
	  CHECK_JOBS=$(SIGNOFF_CHECK_JOBS) CHECK_INPUTS="$(B1_RTL)/.patched $(C0_RTL)/.patched $(D0_RTL)/.patched \
	  $(E0_RTL)/.patched $(E1_RTL)/.patched $(E1_TB)/.patched $(F0_RTL)/.patched $(F0_TB)/.patched $(grd_kernel_synth)/netlist.v $(grd_slice_synth)/netlist.v $(CELL_MODELS) $(B1_TOP)/9_final.gds" \
	  bash flow/signoff_all.sh

# CI
# The layout provides the slice's flow through global placement and the floorplan check.
CI_LAYOUT ?= ci-layout

CI_STEPS := tools model bench bench-e1 bench-f0 synth $(CI_LAYOUT) checks-ci eq-grd_slice early

# Every step runs even after one fails, so that a run shows all that is broken.
ci:
	@passed=0; failed=0; for step in $(CI_STEPS); do \
	  echo "ci: $$step"; \
	  if $(MAKE) -k --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else echo "ci: $$step failed"; failed=$$((failed + 1)); fi; \
	done; echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

.PHONY: synth eq-grd_slice eq-routed early ir-slices spine-tracks model bench bench-e1 bench-f0 signoff ci FORCE
FORCE:
