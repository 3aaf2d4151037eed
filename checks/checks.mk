# OWN CHECKS
# They read what the layout has left in the build folder and never rebuild it, so a level
# that is not placed fails its checks.

CHECKS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
CHECKS_ROOT := $(abspath $(CHECKS_DIR)/..)
include $(CHECKS_ROOT)/tools/sim.mk

BUILD ?= $(CHECKS_ROOT)/build
PYTHON ?= python3
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
CHECKS_BUILD := $(abspath $(BUILD))/checks
CHECK_LEVELS := grd_slice grd_kernel grd_top
CHECK_PARTITIONS := grd_kernel grd_slice

KIT_CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS := $(CHECKS_BUILD)/cells/asap7_cells.v
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
# F0's bench carries the model of its 256x34 bank; F0's own make passes it, and a check called
# with STEPPING=f0 alone takes it from F0's build.
SRAM_MODELS := $(if $(filter f0,$(STEPPING)),$(abspath $(BUILD))/f0/tb/macros,$(CHECKS_ROOT)/tb/macros)
RTL_FILES = $(addprefix $(CHECKS_ROOT)/,$(call design_files,$(1)))

placed_dir = $(abspath $(BUILD))/$(1)/pnr
# Scan is judged on the routed netlist where the layout has been carried through, and on the
# placed one in CI, which places the slice alone.
CHECK_NETLIST_STAGE ?= 9_final
placed_netlist = $(call placed_dir,$(1))/$(CHECK_NETLIST_STAGE).v
placed_def = $(call placed_dir,$(1))/5_dpl.def
placed_settings = $(call placed_dir,$(1))/settings.json
level_inputs = $(call placed_netlist,$(1)) $(call placed_def,$(1)) $(call placed_settings,$(1)) \
  $(if $(filter grd_top,$(1)),$(foreach p,$(CHECK_PARTITIONS),$(call placed_netlist,$(p)) $(call placed_settings,$(p))))
check_lefs = $(CELL_LEFS) $(foreach m,$(MACROS_$(1)),$(PLATFORM_DIR)/lef/$(m).lef) \
  $(if $(filter grd_top,$(1)),$(foreach p,$(CHECK_PARTITIONS),$(abspath $(BUILD))/$(p)/views/$(p).lef))

# A missing input is a failure, never a skip.
require = for file in $(1); do test -f $$file || { echo "$$file is missing: the level is not placed"; exit 1; }; done

# CELL MODELS
# A run-time copy of the kit's models in all three thresholds.
$(CELL_MODELS): $(CHECKS_DIR)/cell_models.py
	$(PYTHON) $(CHECKS_DIR)/cell_models.py --kit $(KIT_CELL_MODELS) --out $@

define check_level
# SCAN SHIFT FLUSH
check-scan-$(1): $(CELL_MODELS)
	@$$(call require,$$(call level_inputs,$(1)))
	@rm -rf $(CHECKS_BUILD)/$(1)/flush && mkdir -p $(CHECKS_BUILD)/$(1)/flush
	@$(PYTHON) $(CHECKS_DIR)/scan_flush.py --netlist $$(call placed_netlist,$(1)) --settings $$(call placed_settings,$(1)) \
	  $(if $(filter grd_top,$(1)),$(foreach p,$(CHECK_PARTITIONS),--partition $(p) $$(call placed_netlist,$(p)) $$(call placed_settings,$(p)))) \
	  --models $(CELL_MODELS) --macros $(SRAM_MODELS) --out $(CHECKS_BUILD)/$(1)/flush
	@cd $(CHECKS_BUILD)/$(1)/flush && $$(call sim_run,files.f,scan_flush,$(CHECKS_DIR)/scan_flush.sv) $(SIM_NETLIST_OPTIONS) \
	  > sim.log 2>&1; status=$$$$?; grep -E "^(FAIL|chain .*(holds|reads)|ERROR)" sim.log | head -20; \
	  grep "scan flush passed" sim.log && [ $$$$status -eq 0 ] \
	  || { echo "$(1): scan flush FAILED, see $(CHECKS_BUILD)/$(1)/flush/sim.log"; exit 1; }

# CHAIN RULES
check-chains-$(1): $(CELL_MODELS)
	@$$(call require,$$(call level_inputs,$(1)))
	@$(PYTHON) $(CHECKS_DIR)/chain_rules.py --level $(1) --netlist $$(call placed_netlist,$(1)) \
	  --settings $$(call placed_settings,$(1)) --models $(CELL_MODELS) --rtl $$(call RTL_FILES,$(1)) \
	  $(if $(filter grd_top,$(1)),$(foreach p,$(CHECK_PARTITIONS),--partition $(p) $$(call placed_settings,$(p))))

# SLVT SHARE, SPARES AND THE M7 RESERVATION
check-layout-$(1):
	@$$(call require,$$(call placed_def,$(1)) $$(call placed_dir,$(1))/floorplan.json $$(call check_lefs,$(1)))
	@mkdir -p $(CHECKS_BUILD)/$(1)
	@$(PYTHON) $(CHECKS_DIR)/layout_targets.py --plan $$(call placed_dir,$(1))/floorplan.json --def $$(call placed_def,$(1)) \
	  --tech-lef $(TECH_LEF) --lef $$(call check_lefs,$(1)) --usage $(CHECKS_BUILD)/$(1)/placed_cells.txt
	@$(PYTHON) $(CHECKS_ROOT)/tools/cell_count.py $(CHECKS_BUILD)/$(1)/placed_cells.txt --level $(1)

# The routed database is judged the same way once routing has written it, the SLVT share on
# its final cells, which the clock tree, timing repair and ECOs add to.
check-routed-$(1):
	@$$(call require,$$(call placed_dir,$(1))/9_final.def $$(call placed_dir,$(1))/floorplan.json $$(call check_lefs,$(1)))
	@mkdir -p $(CHECKS_BUILD)/$(1)
	@$(PYTHON) $(CHECKS_DIR)/layout_targets.py --plan $$(call placed_dir,$(1))/floorplan.json \
	  --def $$(call placed_dir,$(1))/9_final.def --tech-lef $(TECH_LEF) --lef $$(call check_lefs,$(1)) \
	  --usage $(CHECKS_BUILD)/$(1)/routed_cells.txt
	@$(PYTHON) $(CHECKS_ROOT)/tools/cell_count.py $(CHECKS_BUILD)/$(1)/routed_cells.txt --level $(1)

.PHONY: check-scan-$(1) check-chains-$(1) check-layout-$(1) check-routed-$(1)
endef

$(foreach level,$(CHECK_LEVELS),$(eval $(call check_level,$(level))))

# FOUR-STATE RESET
# The RTL top from an unknown state, with its SRAM and clock gate models.
check-reset:
	@rm -rf $(CHECKS_BUILD)/reset && mkdir -p $(CHECKS_BUILD)/reset
	@printf '%s\n' $(call RTL_FILES,grd_top) $(wildcard $(SRAM_MODELS)/*.sv) $(wildcard $(CHECKS_ROOT)/tb/cells/*.sv) \
	  > $(CHECKS_BUILD)/reset/files.f
	@cd $(CHECKS_BUILD)/reset && $(call sim_run,files.f,reset_unknown,$(CHECKS_DIR)/reset_unknown.sv) > sim.log 2>&1; \
	  status=$$?; grep -E "unknown|read 0x|ERROR" sim.log | grep -Ev "warning|passed" | head -12; \
	  grep "reset check passed" sim.log && [ $$status -eq 0 ] \
	  || { echo "reset check FAILED, see $(CHECKS_BUILD)/reset/sim.log"; exit 1; }

# REGISTER CROSSING HANDSHAKE
# The RTL top with register accesses that meet a core reset or a register port reset at any point.
check-crossing:
	@rm -rf $(CHECKS_BUILD)/crossing && mkdir -p $(CHECKS_BUILD)/crossing
	@printf '%s\n' $(call RTL_FILES,grd_top) $(wildcard $(SRAM_MODELS)/*.sv) $(wildcard $(CHECKS_ROOT)/tb/cells/*.sv) \
	  > $(CHECKS_BUILD)/crossing/files.f
	@cd $(CHECKS_BUILD)/crossing && $(call sim_run,files.f,crossing_handshake,$(CHECKS_DIR)/crossing_handshake.sv) > sim.log 2>&1; \
	  status=$$?; grep -E "cross_|command|acknowledge|ERROR" sim.log | grep -v passed | head -12; \
	  grep "crossing check passed" sim.log && [ $$status -eq 0 ] \
	  || { echo "crossing check FAILED, see $(CHECKS_BUILD)/crossing/sim.log"; exit 1; }

# SYNCHRONOUS RESET ASSERTION
# Every synchronous reset is asserted on a clock edge: a reset synchronizer's output reaches one flop alone.
check-reset-assert:
	@$(PYTHON) $(CHECKS_DIR)/reset_assert.py --top grd_top --work $(CHECKS_BUILD)/reset_assert \
	  $(call RTL_FILES,grd_top) $(wildcard $(SRAM_MODELS)/*.sv) $(wildcard $(CHECKS_ROOT)/tb/cells/*.sv)

# C0 TOP IN THE A0 SLOT
# The C0 top's abstract keeps A0's outline and every pin on the same edge at the same position.
# Both abstracts come from the hand-off, and neither target below builds them.
PIN_REFERENCE_LEF ?= $(abspath $(BUILD))/handoff/a0/grd_top.lef
PIN_CANDIDATE_LEF ?= $(abspath $(BUILD))/handoff/c0/grd_top.lef
PIN_SELFTEST_PIN ?= clk
PIN_SELFTEST_DIR ?= $(CHECKS_BUILD)/pins_selftest
require_handoff = for file in $(1); do test -f $$file || { echo "$$file is missing: the hand-off has not written it"; exit 1; }; done

check-c0-pins:
	@$(call require_handoff,$(PIN_REFERENCE_LEF) $(PIN_CANDIDATE_LEF))
	@$(PYTHON) $(CHECKS_DIR)/lef_pins.py --reference $(PIN_REFERENCE_LEF) --candidate $(PIN_CANDIDATE_LEF) --macro grd_top

# The reference must pass against itself and fail against a copy of the candidate with one signal pin
# moved along its edge.
check-c0-pins-selftest:
	@$(call require_handoff,$(PIN_REFERENCE_LEF) $(PIN_CANDIDATE_LEF))
	@rm -rf $(PIN_SELFTEST_DIR) && mkdir -p $(PIN_SELFTEST_DIR)
	@$(PYTHON) $(CHECKS_DIR)/lef_pins.py --reference $(PIN_CANDIDATE_LEF) --macro grd_top \
	  --write-moved '$(PIN_SELFTEST_PIN)' $(PIN_SELFTEST_DIR)/grd_top.lef > $(PIN_SELFTEST_DIR)/move.log \
	  || { cat $(PIN_SELFTEST_DIR)/move.log; echo "pin check self-test FAILED: no moved copy"; exit 1; }
	@$(PYTHON) $(CHECKS_DIR)/lef_pins.py --reference $(PIN_REFERENCE_LEF) --candidate $(PIN_REFERENCE_LEF) \
	  --macro grd_top > $(PIN_SELFTEST_DIR)/same.log 2>&1; status=$$?; cat $(PIN_SELFTEST_DIR)/same.log; \
	  [ $$status -eq 0 ] || { echo "pin check self-test FAILED: the reference does not pass against itself"; exit 1; }
	@$(PYTHON) $(CHECKS_DIR)/lef_pins.py --reference $(PIN_REFERENCE_LEF) --candidate $(PIN_SELFTEST_DIR)/grd_top.lef \
	  --macro grd_top > $(PIN_SELFTEST_DIR)/moved.log 2>&1; status=$$?; cat $(PIN_SELFTEST_DIR)/moved.log; \
	  [ $$status -ne 0 ] && grep -q "^pin check FAILED: 1 difference " $(PIN_SELFTEST_DIR)/moved.log \
	    && grep -Fq "pin $(PIN_SELFTEST_PIN): moved from" $(PIN_SELFTEST_DIR)/moved.log \
	  || { echo "pin check self-test FAILED: the moved pin $(PIN_SELFTEST_PIN) was not caught"; exit 1; }
	@echo "pin check self-test passed: $$(cat $(PIN_SELFTEST_DIR)/move.log), and the check failed on that pin alone"

.PHONY: check-c0-pins check-c0-pins-selftest

# D0 TOP IN THE A0 SLOT
# The same check and self-test on the D0 top's abstract.
D0_PIN_CHECK = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) \
  PIN_CANDIDATE_LEF=$(abspath $(BUILD))/handoff/d0/grd_top.lef PIN_SELFTEST_DIR=$(CHECKS_BUILD)/pins_selftest_d0

check-d0-pins:
	@$(D0_PIN_CHECK) check-c0-pins

check-d0-pins-selftest:
	@$(D0_PIN_CHECK) check-c0-pins-selftest

.PHONY: check-d0-pins check-d0-pins-selftest

# E0 TOP IN A SMALLER OUTLINE
# The E0 top's abstract keeps D0's signal pins, each with its direction and use, on the same edge and
# layers and in the same order along each edge; the positions are not compared. Each lane's fill_tdata
# pins lie above its slice in the E0 top's floorplan plan. The abstracts come from the hand-off and the
# plan from the E0 top's floorplan, and neither target below builds them.
E0_PIN_REFERENCE_LEF ?= $(abspath $(BUILD))/handoff/d0/grd_top.lef
E0_PIN_CANDIDATE_LEF ?= $(abspath $(BUILD))/handoff/e0/grd_top.lef
E0_PIN_PLAN ?= $(abspath $(BUILD))/e0/grd_top/pnr/floorplan.json
E0_PIN_SELFTEST_PIN_A ?= fill_tdata[0]
E0_PIN_SELFTEST_PIN_B ?= fill_tdata[1]
E0_PIN_SELFTEST_DIR ?= $(CHECKS_BUILD)/pins_selftest_e0
e0_pin_order = $(PYTHON) $(CHECKS_DIR)/lef_pin_order.py --macro grd_top --plan $(E0_PIN_PLAN)

check-e0-pins:
	@$(call require_handoff,$(E0_PIN_REFERENCE_LEF) $(E0_PIN_CANDIDATE_LEF))
	@$(call require,$(E0_PIN_PLAN))
	@$(e0_pin_order) --reference $(E0_PIN_REFERENCE_LEF) --candidate $(E0_PIN_CANDIDATE_LEF)

# The candidate must pass against itself and fail against a copy of itself with the shapes of two
# signal pins on one edge and layer exchanged, on those two pins' places alone.
check-e0-pins-selftest:
	@$(call require_handoff,$(E0_PIN_CANDIDATE_LEF))
	@$(call require,$(E0_PIN_PLAN))
	@rm -rf $(E0_PIN_SELFTEST_DIR) && mkdir -p $(E0_PIN_SELFTEST_DIR)
	@$(PYTHON) $(CHECKS_DIR)/lef_pin_order.py --macro grd_top --candidate $(E0_PIN_CANDIDATE_LEF) \
	  --write-swapped '$(E0_PIN_SELFTEST_PIN_A)' '$(E0_PIN_SELFTEST_PIN_B)' $(E0_PIN_SELFTEST_DIR)/grd_top.lef \
	  > $(E0_PIN_SELFTEST_DIR)/swap.log \
	  || { cat $(E0_PIN_SELFTEST_DIR)/swap.log; echo "pin order check self-test FAILED: no swapped copy"; exit 1; }
	@$(e0_pin_order) --reference $(E0_PIN_CANDIDATE_LEF) --candidate $(E0_PIN_CANDIDATE_LEF) \
	  > $(E0_PIN_SELFTEST_DIR)/same.log 2>&1; status=$$?; cat $(E0_PIN_SELFTEST_DIR)/same.log; \
	  [ $$status -eq 0 ] || { echo "pin order check self-test FAILED: the candidate does not pass against itself"; exit 1; }
	@$(e0_pin_order) --reference $(E0_PIN_CANDIDATE_LEF) --candidate $(E0_PIN_SELFTEST_DIR)/grd_top.lef \
	  > $(E0_PIN_SELFTEST_DIR)/swapped.log 2>&1; status=$$?; cat $(E0_PIN_SELFTEST_DIR)/swapped.log; \
	  log=$(E0_PIN_SELFTEST_DIR)/swapped.log; \
	  [ $$status -eq 1 ] && grep -q "^pin order check FAILED: 2 differences$$" $$log \
	    && [ $$(grep -c '^pin [^ ]*: ' $$log) -eq 2 ] && [ $$(grep -c ', reference has it at place ' $$log) -eq 2 ] \
	    && grep -Fq 'pin $(E0_PIN_SELFTEST_PIN_A): on edge ' $$log && grep -Fq 'pin $(E0_PIN_SELFTEST_PIN_B): on edge ' $$log \
	  || { echo "pin order check self-test FAILED: the swap of $(E0_PIN_SELFTEST_PIN_A) and $(E0_PIN_SELFTEST_PIN_B) was not caught alone"; exit 1; }
	@echo "pin order check self-test passed: $$(cat $(E0_PIN_SELFTEST_DIR)/swap.log), and the check failed on those two pins alone"

.PHONY: check-e0-pins check-e0-pins-selftest

# F0 TOP WITH THE WIDER SLICES
# The same check and self-test on the F0 top's abstract against E0's, with the F0 top's plan.
F0_PIN_CHECK = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) \
  E0_PIN_REFERENCE_LEF=$(abspath $(BUILD))/handoff/e0/grd_top.lef E0_PIN_CANDIDATE_LEF=$(abspath $(BUILD))/handoff/f0/grd_top.lef \
  E0_PIN_PLAN=$(abspath $(BUILD))/f0/grd_top/pnr/floorplan.json E0_PIN_SELFTEST_DIR=$(CHECKS_BUILD)/pins_selftest_f0

check-f0-pins:
	@$(F0_PIN_CHECK) check-e0-pins

check-f0-pins-selftest:
	@$(F0_PIN_CHECK) check-e0-pins-selftest

.PHONY: check-f0-pins check-f0-pins-selftest

# D0 MEMORY CLOCK GATES
# Each memory wrapper of D0 against its C0 wrapper, with the macro's and the clock gate's models:
# rdata equal in every cycle, and each macro clock rising only with its pin's access or in test
# mode, both proved by induction. make d0-rtl builds the D0 wrappers; neither target builds them.
GATING_D0_RTL ?= $(abspath $(BUILD))/d0/rtl
GATING_DIR := $(CHECKS_BUILD)/gating
GATING_SELFTEST_DIR := $(GATING_DIR)/selftest
GATING_SELFTEST_KIND ?= grd_sram_256x32
GATING_KINDS ?= grd_sram_256x32 grd_sram_64x256 grd_rf_64x64
GATING_FILES = $(foreach name,$(GATING_KINDS) grd_clock_gate,$(GATING_D0_RTL)/$(name).sv)
require_d0_rtl = for file in $(1); do test -f $$file || { echo "$$file is missing: make d0-rtl has not built it"; exit 1; }; done
gating_run = $(PYTHON) $(CHECKS_DIR)/gated_wrapper.py --c0 $(CHECKS_ROOT)/rtl --d0 $(1) --models $(SRAM_MODELS) \
  --cells $(CHECKS_ROOT)/tb/cells --work $(2)$(if $(filter-out grd_sram_256x32 grd_sram_64x256 grd_rf_64x64,$(GATING_KINDS)), --kinds $(GATING_KINDS))

check-d0-gating:
	@$(call require_d0_rtl,$(GATING_FILES))
	@rm -rf $(GATING_DIR)/d0 && mkdir -p $(GATING_DIR)/d0
	@$(call gating_run,$(GATING_D0_RTL),$(GATING_DIR)/d0)

# The check must fail on a copy of the D0 wrappers whose one clock gate is enabled by ce | we, on
# that kind's pulses alone and with a counterexample.
check-d0-gating-selftest:
	@$(call require_d0_rtl,$(GATING_FILES))
	@rm -rf $(GATING_SELFTEST_DIR) && mkdir -p $(GATING_SELFTEST_DIR)
	@$(PYTHON) $(CHECKS_DIR)/gated_wrapper.py --d0 $(GATING_D0_RTL) --write-widened $(GATING_SELFTEST_KIND) \
	  $(GATING_SELFTEST_DIR)/rtl$(if $(filter-out grd_sram_256x32 grd_sram_64x256 grd_rf_64x64,$(GATING_KINDS)), --kinds $(GATING_KINDS)) \
	  > $(GATING_SELFTEST_DIR)/widen.log 2>&1 \
	  || { cat $(GATING_SELFTEST_DIR)/widen.log; echo "gating check self-test FAILED: no widened copy"; exit 1; }
	@$(call gating_run,$(GATING_SELFTEST_DIR)/rtl,$(GATING_SELFTEST_DIR)) > $(GATING_SELFTEST_DIR)/check.log 2>&1; \
	  status=$$?; cat $(GATING_SELFTEST_DIR)/check.log; log=$(GATING_SELFTEST_DIR)/check.log; \
	  [ $$status -ne 0 ] && [ $$(grep -c '): FAILED' $$log) -eq 1 ] && [ $$(grep -c '): proved by' $$log) -eq 5 ] \
	    && grep -q '^$(GATING_SELFTEST_KIND) pulses (.*): FAILED, counterexample' $$log \
	  || { echo "gating check self-test FAILED: the widened gate of $(GATING_SELFTEST_KIND) was not caught alone"; exit 1; }
	@echo "gating check self-test passed: $$(cat $(GATING_SELFTEST_DIR)/widen.log), and the check failed on its pulses alone"

# E0 carries D0's RTL, made in its own build folder: the same proofs on its wrappers.
check-e0-gating:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-d0-gating \
	  GATING_D0_RTL=$(abspath $(BUILD))/e0/rtl GATING_DIR=$(CHECKS_BUILD)/gating_e0

# F0's banks are the 256x34, whose wrapper is proved against the 256x32 reference two bits
# wider; make f0-rtl builds the F0 wrappers and the F0 bench's models.
F0_GATING = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) GATING_D0_RTL=$(abspath $(BUILD))/f0/rtl \
  GATING_KINDS='grd_sram_256x34 grd_sram_64x256 grd_rf_64x64' GATING_SELFTEST_KIND=grd_sram_256x34

check-f0-gating:
	@$(F0_GATING) GATING_DIR=$(CHECKS_BUILD)/gating_f0 check-d0-gating

check-f0-gating-selftest:
	@$(F0_GATING) GATING_DIR=$(CHECKS_BUILD)/gating_f0 check-d0-gating-selftest

.PHONY: check-d0-gating check-d0-gating-selftest check-e0-gating check-f0-gating check-f0-gating-selftest

# ALL
CHECK_STEPS := check-reset check-reset-assert check-crossing $(foreach level,$(CHECK_LEVELS),check-scan-$(level) check-chains-$(level) check-layout-$(level))
# CI places the slice alone.
CHECK_CI_STEPS := check-reset check-reset-assert check-crossing check-scan-grd_slice check-chains-grd_slice check-layout-grd_slice

# Every step runs even after one fails, so that a run shows all that is broken.
checks checks-ci:
	@passed=0; failed=0; for step in $(if $(filter checks-ci,$@),$(CHECK_CI_STEPS),$(CHECK_STEPS)); do \
	  echo "checks: $$step"; \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$step \
	    $(if $(filter checks-ci,$@),CHECK_NETLIST_STAGE=4_gpl); then passed=$$((passed + 1)); \
	  else echo "checks: $$step failed"; failed=$$((failed + 1)); fi; \
	done; echo "checks: $$passed passed, $$failed failed"; [ $$failed -eq 0 ]

.PHONY: check-reset check-reset-assert check-crossing checks checks-ci
