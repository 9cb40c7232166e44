# Tool commands and their rules

THREADS ?= 4

SYNTH ?= gatesyn
SYNTH_SCRIPT := tools/synth.tcl
LAYOUT ?= laypnr
LAYOUT_FLAGS := -threads $(THREADS) -no_splash -exit
LAYOUT_HOOKS := tools/layout_hooks.tcl
SIMULATOR ?= poppy
EQUIVALENCE ?= eqcheck

# netlist of one level, with the stages kept for the equivalence check
$(BUILD)/%/synth.v: $(BUILD)/%/synth.stamp
	@mkdir -p $(@D)/logs
	$(SYNTH) $(SYNTH_SCRIPT) -top $(or $($*_TOP),$*) -out $(@D) -threads $(THREADS) \
	  -sdc $($*_SDC) -sdc_dir $(SDC_DIR) $(addprefix -lib ,$(SLOW_LIBS)) \
	  $(addprefix -lef ,$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)) \
	  $(foreach cell,$(DONT_USE),-dont_use '$(cell)') $(addprefix -parameter ,$($*_PARAMETERS)) $(addprefix -define ,$(RTL_DEFINES)) \
	  $(addprefix -blackbox ,$($*_BLACKBOXES)) $(addprefix -rtl ,$($*_RTL)) \
	  2>&1 | tee $(@D)/logs/synth.log

# one layout stage: the script is flow/LEVEL/STAGE.tcl
define run_layout
@mkdir -p $(@D)/logs
SDC_FILE=$($(1)_SDC) LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(LAYOUT) $(LAYOUT_FLAGS) -log $(@D)/logs/$(2).log flow/$($(1)_FLOW)/$(3).tcl
endef

$(BUILD)/%/1_floorplan.odb: $(BUILD)/%/1_floorplan.stamp
	$(call run_layout,$*,1_floorplan,floorplan)

$(BUILD)/%/2_pdn.odb: $(BUILD)/%/2_pdn.stamp
	$(call run_layout,$*,2_pdn,pdn)

$(BUILD)/%/3_place.odb: $(BUILD)/%/3_place.stamp
	$(call run_layout,$*,3_place,place)

$(BUILD)/%/abstract.lef: $(BUILD)/%/abstract.stamp
	$(call run_layout,$*,abstract,abstract)

$(BUILD)/%/4_cts.odb: $(BUILD)/%/4_cts.stamp
	$(call run_layout,$*,4_cts,cts)

$(BUILD)/%/final.odb: $(BUILD)/%/final.stamp
	$(call run_layout,$*,5_route,route)

# the top's global route, its trunk and signal routes, and its final layout
$(TOP)/5_global.odb: $(TOP)/5_global.stamp
	@mkdir -p $(@D)/logs
	BALANCE_AIM=$(PROBE)/window_aim.tcl SDC_FILE=$(divrx_SDC) LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
	  $(LAYOUT) $(LAYOUT_FLAGS) -log $(@D)/logs/5_global.log flow/top/route.tcl

$(TOP)/5_spliced.def: $(TOP)/5_spliced.stamp
	LAYOUT='$(LAYOUT)' LAYOUT_FLAGS='$(LAYOUT_FLAGS)' PYTHON=$(PYTHON) SDC_FILE=$(divrx_SDC) LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
	  tools/trunk_route.sh $(TOP) flow/top/settings.tcl

$(TOP)/final.odb: $(TOP)/final.stamp
	$(call run_layout,divrx,6_finish,finish)

# views of a level: the abstract, then one session for each corner's timing view
define run_views
@mkdir -p $(BUILD)/$(1)/logs
SDC_FILE=$(BUILD)/$(1)/views/sdc/$(notdir $($(1)_SDC)) VIEW_KIND=lef \
  $(LAYOUT) $(LAYOUT_FLAGS) -log $(BUILD)/$(1)/logs/views_lef.log flow/$($(1)_FLOW)/views.tcl
$(foreach corner,$(VIEW_CORNERS),SDC_FILE=$(BUILD)/$(1)/views/sdc/$(notdir $($(1)_SDC)) VIEW_KIND=lib \
  VIEW_CORNER=$(corner) VIEW_LIBS='$($(corner)_LIBS)' VIEW_RC_SCALE=$($(corner)_RC) \
  $(LAYOUT) $(LAYOUT_FLAGS) -log $(BUILD)/$(1)/logs/views_$(corner).log flow/$($(1)_FLOW)/views.tcl
)
endef

# floorplan and scan check on a placed level
define run_check
@mkdir -p $(BUILD)/$(1)/logs
SDC_FILE=$($(1)_SDC) CHECK_LEVEL=$(1) CHECK_DEF=$(2) $(LAYOUT) $(LAYOUT_FLAGS) -log $(BUILD)/$(1)/logs/check_floorplan.log scripts/check_floorplan.tcl
endef

# a netlist of a level against its RTL: LEVEL, NETLIST, scan or plain
define run_equiv
SYNTH=$(SYNTH) EQUIVALENCE=$(EQUIVALENCE) tools/equiv.sh $(BUILD)/$(1)/equiv_$(basename $(notdir $(2))) $(1) $(2) $(BUILD)/$(1)/synth_stages \
  '$($(1)_CLOCKS)' $(3) '$(SLOW_LIBS)' -- $(addprefix -G ,$($(1)_PARAMETERS)) $(addprefix -D ,$(RTL_DEFINES)) \
  $(addprefix --blackbox ,$($(1)_BLACKBOXES)) $($(1)_RTL)
endef

# Read a hand-off SDC back on its netlist in a fresh session: LEVEL, SDC,
# NETLIST, LEF files, Liberty files, log. A query that matches nothing is
# only a warning to the reader, so any warning in the log fails the check.
define run_sdc_readback
SDC_FILE=$(2) READBACK_LEVEL=$(1) READBACK_NETLIST=$(3) READBACK_LEFS='$(strip $(4))' READBACK_LIBS='$(strip $(5))' \
  $(LAYOUT) $(LAYOUT_FLAGS) -log $(6) flow/handoff_sdc_check.tcl
if grep -n 'WARNING' $(6); then echo "$(2): FAIL, warnings on reading it back, see $(6)"; exit 1; fi
endef

# top clock arrivals on the balance's estimate and on the final extraction,
# at the corners' capacitance and at nominal
TRACE := $(TOP)/reports/clock_trace
define run_clock_trace
SDC_FILE=$(divrx_SDC) LAYOUT_HOOKS=$(LAYOUT_HOOKS) TRACE_SOURCE=$(1) TRACE_NOMINAL=$(2) TRACE_OUT=$(TRACE)_$(3).txt \
  $(LAYOUT) $(LAYOUT_FLAGS) -log $(TOP)/logs/clock_trace_$(3).log flow/top/clock_trace.tcl
endef
clock-trace-top: $(TOP)/final.odb
	@mkdir -p $(TOP)/reports $(TOP)/logs
	$(call run_clock_trace,global,0,estimate)
	$(call run_clock_trace,final,1,nominal)
	$(call run_clock_trace,final,0,extracted)
	$(PYTHON) scripts/clock_trace.py --estimate $(TRACE)_estimate.txt \
	  --extracted nominal=$(TRACE)_nominal.txt extracted=$(TRACE)_extracted.txt | tee $(TRACE).txt
.PHONY: clock-trace-top

# The probe's route of the top, in its own folder from the top's clock tree
define run_probe
@mkdir -p $(PROBE)/logs
LAYOUT_DIR=$(PROBE) SDC_FILE=$(divrx_SDC) LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(LAYOUT) $(LAYOUT_FLAGS) -log $(PROBE)/logs/$(1).log flow/top/$(2).tcl
endef
$(PROBE)/5_global.odb: $(PROBE)/4_cts.odb
	$(call run_probe,5_global,route)

$(PROBE)/5_spliced.def: $(PROBE)/5_spliced.stamp
	LAYOUT='$(LAYOUT)' LAYOUT_FLAGS='$(LAYOUT_FLAGS)' PYTHON=$(PYTHON) SDC_FILE=$(divrx_SDC) LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
	  LAYOUT_DIR=$(PROBE) tools/trunk_route.sh $(PROBE) flow/top/settings.tcl

$(PROBE)/final.odb: $(PROBE)/final.stamp
	$(call run_probe,6_finish,finish)

# a routed top's clock window at one flow corner, timed flat
define window_timing
$(1)/window/%.txt: $(1)/window/divrx.spef $(COMB)/window/divrx_comb.spef $(WINDOW_FILES) \
    $(SLOW_LIBS) $(FAST_LIBS) $(FAST_AGED_LIBS) $(divrx_SDC_FILES)
	SDC_FILE=$(divrx_SDC) LAYOUT_HOOKS=$(LAYOUT_HOOKS) WINDOW_CORNER=$$* WINDOW_TOP=$(1)/final.v \
	  WINDOW_TOP_SPEF=$(1)/window/divrx.spef WINDOW_PARTITION_SPEF=$(COMB)/window/divrx_comb.spef WINDOW_OUT=$$@ \
	  $(LAYOUT) $(LAYOUT_FLAGS) -log $(1)/window/$$*.log flow/top/window.tcl
endef
$(eval $(call window_timing,$(TOP)))
$(eval $(call window_timing,$(PROBE)))
