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

# The top's constraints time the flat design; each level alone takes its own.
flat_sdc = $(FLAT_ROOT)/constraints/$(if $(filter flat,$(1)),grd_top,$(1))$(if $(filter shift,$(2)),.shift,$(stepping_suffix)).sdc \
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
