# FLAT TIMING
# Like the other own checks it reads what the layout has left and never rebuilds it.
FLAT_CHECKS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLAT_ROOT := $(abspath $(FLAT_CHECKS_DIR)/..)
FLAT_BUILD ?= $(abspath $(BUILD))
FLAT_DIR ?= $(FLAT_BUILD)/flat
FLAT_LEVELS := grd_top grd_kernel grd_slice
FLAT_VIEWS := flat $(FLAT_LEVELS)
FLAT_CORNERS := SS FF
FLAT_MODES := func shift

# The top's constraints time the flat design; each level alone takes its own. A level's shift
# constraints are shared by the steppings, but for F0's slice, which has its own.
flat_base = $(if $(filter flat,$(1)),grd_top,$(1))
flat_sdc = $(FLAT_ROOT)/constraints/$(flat_base)$(if $(filter shift,$(2)),$(if \
  $(wildcard $(FLAT_ROOT)/constraints/$(flat_base)$(stepping_suffix).shift.sdc),$(stepping_suffix)).shift,$(stepping_suffix)).sdc \
  $(FLAT_ROOT)/constraints/$(2).sdc

flat_session = FLAT_VIEW=$(1) FLAT_CORNER=$(2) FLAT_BUILD=$(FLAT_BUILD) FLAT_SPEF_DIR=$(FLAT_DIR) \
  PLATFORM_DIR=$(PLATFORM_DIR) FLAT_SDC='$(call flat_sdc,$(1),$(3))' FLAT_OUT=$(FLAT_DIR)/$(1)_$(2)_$(3).txt \
  $(PNR) -exit $(FLAT_CHECKS_DIR)/flat_timing.tcl > $(FLAT_DIR)/$(1)_$(2)_$(3).log 2>&1 \
  || { tail -5 $(FLAT_DIR)/$(1)_$(2)_$(3).log; echo "flat timing: $(1) $(2) $(3) failed"; exit 1; }

flat-timing:
	@rm -rf $(FLAT_DIR) && mkdir -p $(FLAT_DIR)
	@$(foreach level,$(FLAT_LEVELS),FLAT_ODB=$(FLAT_BUILD)/$(level)/pnr/9_final.odb FLAT_SPEF=$(FLAT_DIR)/$(level).spef \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(PNR) -exit $(FLAT_CHECKS_DIR)/flat_spef.tcl > $(FLAT_DIR)/spef_$(level).log 2>&1 \
	  || { tail -5 $(FLAT_DIR)/spef_$(level).log; echo "flat timing: no parasitics of $(level)"; exit 1; } ;)
	@$(foreach view,$(FLAT_VIEWS),$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),\
	  $(call flat_session,$(view),$(corner),$(mode)) ;)))
	@$(PYTHON) $(FLAT_CHECKS_DIR)/flat_compare.py --dir $(FLAT_DIR) --corners $(FLAT_CORNERS) --modes $(FLAT_MODES) \
	  > $(FLAT_DIR)/summary.txt; status=$$?; cat $(FLAT_DIR)/summary.txt; exit $$status

.PHONY: flat-timing

# SRAM PIN TIMING
# Setup and hold at every macro's pins and at the enables of the clock gates in front of
# them, at SS and FF, from the parasitics that flat-timing writes (run it first). A report for
# the run records, not a pass or fail: make macro-pins, make c0-macro-pins, make d0-macro-pins.
MACRO_PIN_LEVELS := grd_slice grd_kernel
MACRO_PIN_DIR := $(FLAT_BUILD)/macro_pins
macro_pins_session = MACRO_PINS_LEVEL=$(1) MACRO_PINS_CORNER=$(2) PLATFORM_DIR=$(PLATFORM_DIR) \
  MACRO_PINS_NETLIST=$(FLAT_BUILD)/$(1)/pnr/9_final.v MACRO_PINS_SPEF=$(FLAT_DIR)/$(1).spef \
  MACRO_PINS_SDC='$(call flat_sdc,$(1),func)' MACRO_PINS_OUT=$(MACRO_PIN_DIR)/$(1)_$(2).txt \
  $(PNR) -exit $(FLAT_ROOT)/flow/macro_pins.tcl > $(MACRO_PIN_DIR)/$(1)_$(2).log 2>&1 \
  || { tail -5 $(MACRO_PIN_DIR)/$(1)_$(2).log; echo "macro pins: $(1) $(2) failed"; exit 1; }

macro-pins:
	@rm -rf $(MACRO_PIN_DIR) && mkdir -p $(MACRO_PIN_DIR)
	@$(foreach level,$(MACRO_PIN_LEVELS),$(foreach corner,$(FLAT_CORNERS),$(call macro_pins_session,$(level),$(corner)) &&)) true
	@cat $(MACRO_PIN_DIR)/*.txt

.PHONY: macro-pins
