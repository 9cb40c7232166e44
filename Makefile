# DIVRX build

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SECONDEXPANSION:
.SECONDARY:
.DEFAULT_GOAL := ci-flow

BUILD := build
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk

# kit views
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM := RM_IHPSG13_2P_256x32_c2_bm_bist
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
SRAM_LEF := $(KIT_DIR)/sg13g2_sram/lef/$(SRAM).lef

# slow aged corner
SLOW_LIBS := $(BUILD)/lib/sg13g2_stdcell_slow_1p08V_125C_aged.lib \
  $(BUILD)/lib/$(SRAM)_slow_1p08V_125C_aged.lib

# fast corners, for hold repair beside the slow aged one
FAST_LIBS := $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(KIT_DIR)/sg13g2_sram/lib/$(SRAM)_fast_1p32V_m55C.lib
FAST_AGED_LIBS := $(BUILD)/lib/sg13g2_stdcell_fast_1p32V_m40C_aged.lib \
  $(BUILD)/lib/$(SRAM)_fast_1p32V_m55C_aged.lib

# Corners of the timing views: Liberty files, and the capacitance scale of
# the corner's parasitics against the kit's extraction rules. The kit has
# no SRAM view at -40 C, so the fast corners take the one at -55 C.
VIEW_CORNERS := slow_1p08V_125C slow_1p08V_125C_aged typ_1p20V_25C fast_1p32V_m40C fast_1p32V_m40C_aged
slow_1p08V_125C_LIBS := $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT_DIR)/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib
slow_1p08V_125C_aged_LIBS := $(SLOW_LIBS)
typ_1p20V_25C_LIBS := $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(KIT_DIR)/sg13g2_sram/lib/$(SRAM)_typ_1p20V_25C.lib
fast_1p32V_m40C_LIBS := $(FAST_LIBS)
fast_1p32V_m40C_aged_LIBS := $(FAST_AGED_LIBS)
slow_1p08V_125C_RC := 1.12
slow_1p08V_125C_aged_RC := 1.12
typ_1p20V_25C_RC := 1.0
fast_1p32V_m40C_RC := 0.88
fast_1p32V_m40C_aged_RC := 0.88
EXTRACTION_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# cell and macro layouts for the GDS
CELL_GDS := $(KIT_DIR)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
SRAM_GDS := $(KIT_DIR)/sg13g2_sram/gds/$(SRAM).gds
PYTHON_EXE ?= /opt/eda/bin/python

# Cells that no step may add: pads, fill and decap, antenna diodes, the
# kit's hold cell, clock gates outside their wrapper, the platform's barred
# flop, scan flops before the swap and three-state drivers.
DONT_USE := sg13g2_IOPad* sg13g2_Filler* sg13g2_fill_* sg13g2_decap_* \
  sg13g2_antennanp sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2 \
  sg13g2_sdf* sg13g2_ebufn_* sg13g2_einvn_*

# folder of the sign-off procedures that the constraints source
SDC_DIR ?= /opt/signoff

export TECH_LEF CELL_LEF SRAM_LEF SLOW_LIBS FAST_LIBS FAST_AGED_LIBS DONT_USE FLOW_HOME PDK_ROOT EXTRACTION_RULES

# sources in package-first order
sources = $(filter %_pkg.sv,$(1)) $(filter-out %_pkg.sv,$(1))

# values per cycle into each partition, for every file of both levels
LANES ?= 3
RTL_DEFINES := DIVRX_LANES=$(LANES)

# partition
COMB := $(BUILD)/divrx_comb
divrx_comb_FLOW := comb
divrx_comb_RTL := $(call sources,$(sort $(wildcard rtl/lib/*.sv rtl/comb/*.sv)))
divrx_comb_CLOCKS := core_clk
divrx_comb_SDC := constraints/divrx_comb.func.sdc
divrx_comb_SDC_FILES := $(divrx_comb_SDC) constraints/divrx_comb.common.sdc

# top, with the partition as a black box
TOP := $(BUILD)/divrx
divrx_FLOW := top
divrx_RTL := $(call sources,$(sort $(wildcard rtl/lib/*.sv rtl/top/*.sv rtl/comb/divrx_comb_pkg.sv rtl/comb/divrx_comb.sv)))
divrx_BLACKBOXES := divrx_comb
divrx_CLOCKS := core_clk fec_clk
divrx_SDC := constraints/divrx.func.sdc
divrx_SDC_FILES := $(divrx_SDC) constraints/divrx.common.sdc
divrx_VIEWS = $(COMB_VIEWS) $(COMB)/final.v
divrx_GDS := $(COMB)/final.gds
divrx_STAGE_FILES := flow/top/clock.tcl flow/top/scan.tcl flow/top/routing.tcl
TRUNK_ROUTE_FILES := tools/trunk_route.sh scripts/trunk_wiring.py scripts/hold_nets_def.py flow/top/trunk_route.tcl \
  flow/top/signal_route.tcl flow/top/routing.tcl flow/top/route_check.tcl
# the probe's route of the top, and the clock window's corners, the balance
# corner first
PROBE := $(TOP)/probe
WINDOW_CORNERS := slow fast fast_aged
WINDOW_FILES := flow/top/settings.tcl flow/top/routing.tcl flow/top/window_extract.tcl flow/top/window.tcl

include tools/tools.mk

# Stamps hold the hashes of a stage's inputs and are rewritten only when
# these change, so a stage is redone on new content, never on a new date.
define stamp
@mkdir -p $(@D)
@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

$(BUILD)/lib/aged.stamp: scripts/age_liberty.py FORCE
	$(call stamp)

$(SLOW_LIBS) $(FAST_AGED_LIBS) &: $(BUILD)/lib/aged.stamp
	$(PYTHON) scripts/age_liberty.py --out $(BUILD)/lib

$(BUILD)/%/synth.stamp: $$($$*_RTL) $$($$*_SDC_FILES) $(SLOW_LIBS) $(SYNTH_SCRIPT) FORCE
	$(call stamp,$($*_PARAMETERS) $(RTL_DEFINES) $($*_BLACKBOXES) $(DONT_USE) $(THREADS))

$(BUILD)/%/1_floorplan.stamp: $(BUILD)/%/synth.v $$($$*_SDC_FILES) $$($$*_VIEWS) $(SLOW_LIBS) flow/common.tcl \
    flow/$$($$*_FLOW)/settings.tcl flow/$$($$*_FLOW)/floorplan.tcl flow/$$($$*_FLOW)/scan.tcl FORCE
	$(call stamp,$(DONT_USE))

$(BUILD)/%/2_pdn.stamp: $(BUILD)/%/1_floorplan.def $$($$*_SDC_FILES) $$($$*_VIEWS) $(SLOW_LIBS) flow/common.tcl \
    flow/$$($$*_FLOW)/settings.tcl flow/$$($$*_FLOW)/pdn.tcl FORCE
	$(call stamp)

$(BUILD)/%/3_place.stamp: $(BUILD)/%/2_pdn.def $$($$*_SDC_FILES) $$($$*_VIEWS) $(SLOW_LIBS) flow/common.tcl \
    flow/$$($$*_FLOW)/settings.tcl flow/$$($$*_FLOW)/place.tcl flow/$$($$*_FLOW)/scan.tcl FORCE
	$(call stamp)

$(BUILD)/%/abstract.stamp: $(BUILD)/%/3_place.def flow/common.tcl \
    flow/$$($$*_FLOW)/settings.tcl flow/$$($$*_FLOW)/abstract.tcl FORCE
	$(call stamp)

$(BUILD)/%/4_cts.stamp: $(BUILD)/%/3_place.def $$($$*_SDC_FILES) $$($$*_VIEWS) $(SLOW_LIBS) $(FAST_LIBS) $(FAST_AGED_LIBS) flow/common.tcl \
    flow/$$($$*_FLOW)/settings.tcl flow/$$($$*_FLOW)/cts.tcl $$($$*_STAGE_FILES) FORCE
	$(call stamp)

$(BUILD)/%/final.stamp: $(BUILD)/%/4_cts.def $$($$*_SDC_FILES) $$($$*_VIEWS) $(SLOW_LIBS) $(FAST_LIBS) $(FAST_AGED_LIBS) flow/common.tcl \
    flow/$$($$*_FLOW)/settings.tcl flow/$$($$*_FLOW)/route.tcl $$($$*_STAGE_FILES) $(LAYOUT_HOOKS) FORCE
	$(call stamp)

# The top is routed globally and repaired on the global routes; its trunks
# are then routed alone and held while the signal nets route
# (tools/trunk_route.sh), and the spliced layout is filled and timed. This is
# done twice from the clock tree: first in the probe's folder with the
# branch aimed as the settings say, then in the top's with the aim that the
# probe's window, timed flat on sign-off's extraction, gives
# (scripts/window_aim.py).
TOP_ROUTE_INPUTS := $(divrx_SDC_FILES) $(divrx_VIEWS) $(SLOW_LIBS) $(FAST_LIBS) $(FAST_AGED_LIBS) flow/common.tcl \
  flow/top/settings.tcl flow/top/route.tcl $(divrx_STAGE_FILES) $(LAYOUT_HOOKS)
TOP_SPLICE_INPUTS := $(divrx_VIEWS) flow/common.tcl flow/top/settings.tcl $(TRUNK_ROUTE_FILES) $(LAYOUT_HOOKS)
TOP_FINISH_INPUTS := $(divrx_SDC_FILES) $(divrx_VIEWS) $(SLOW_LIBS) $(FAST_LIBS) $(FAST_AGED_LIBS) flow/common.tcl \
  flow/top/settings.tcl flow/top/finish.tcl $(divrx_STAGE_FILES) $(LAYOUT_HOOKS)

$(TOP)/5_global.stamp: $(TOP)/4_cts.def $(PROBE)/window_aim.tcl $(TOP_ROUTE_INPUTS) FORCE
	$(call stamp)

$(PROBE)/5_global.stamp: $(TOP)/4_cts.def $(TOP_ROUTE_INPUTS) FORCE
	$(call stamp)

$(PROBE)/4_cts.odb: $(PROBE)/5_global.stamp
	cp $(TOP)/4_cts.odb $@

$(TOP)/5_spliced.stamp $(PROBE)/5_spliced.stamp: %/5_spliced.stamp: %/5_global.def $(TOP_SPLICE_INPUTS) FORCE
	$(call stamp)

$(TOP)/final.stamp $(PROBE)/final.stamp: %/final.stamp: %/5_spliced.def $(TOP_FINISH_INPUTS) FORCE
	$(call stamp)

# The clock window of a routed top: each level extracted as sign-off does,
# and timed flat at each flow corner (tools/tools.mk)
define window_extraction
@mkdir -p $(@D)
SDC_FILE=$(divrx_SDC) EXTRACT_DEF=$(1) EXTRACT_LEFS='$(2)' EXTRACT_OUT=$@ \
  $(OPENROAD) -threads $(THREADS) -no_splash -exit -log $@.log flow/top/window_extract.tcl
endef
$(COMB)/window/divrx_comb.spef: $(COMB)/final.def $(WINDOW_FILES)
	$(call window_extraction,$<,$(call level_lefs,divrx_comb))
$(TOP)/window/divrx.spef $(PROBE)/window/divrx.spef: %/window/divrx.spef: %/final.def $(WINDOW_FILES) $(divrx_VIEWS)
	$(call window_extraction,$<,$(TOP_LEFS))

$(PROBE)/window_aim.tcl: $(foreach corner,$(WINDOW_CORNERS),$(PROBE)/window/$(corner).txt) $(PROBE)/5_global.odb scripts/window_aim.py
	@mkdir -p $(PROBE)/reports
	$(PYTHON) scripts/window_aim.py $(foreach corner,$(WINDOW_CORNERS),--corner $(corner)=$(PROBE)/window/$(corner).txt) \
	  --balance $(PROBE)/reports/5_global_balance.txt --aim $@ --report $(PROBE)/reports/window.txt

$(TOP)/reports/window.txt: $(foreach corner,$(WINDOW_CORNERS),$(TOP)/window/$(corner).txt) scripts/window_aim.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/window_aim.py $(foreach corner,$(WINDOW_CORNERS),--corner $(corner)=$(TOP)/window/$(corner).txt) \
	  --report $@
window-top: $(TOP)/reports/window.txt
.PHONY: window-top

# Timing views read the constraints without the driving cell, which would
# otherwise count into every arc of the model.
$(BUILD)/%/views/sdc/stamp: $$($$*_SDC_FILES) FORCE
	$(call stamp)

$(BUILD)/%/views/sdc/done: $(BUILD)/%/views/sdc/stamp
	for file in $($*_SDC_FILES); do sed '/^set_driving_cell/d' $$file > $(@D)/$$(basename $$file); done
	! grep -l set_driving_cell $(@D)/*.sdc
	touch $@

$(BUILD)/%/views.stamp: $(BUILD)/%/final.def $(BUILD)/%/views/sdc/done $(SLOW_LIBS) $(FAST_AGED_LIBS) flow/common.tcl \
    flow/$$($$*_FLOW)/settings.tcl flow/$$($$*_FLOW)/views.tcl FORCE
	$(call stamp,$(VIEW_CORNERS) $(foreach corner,$(VIEW_CORNERS),$($(corner)_LIBS) $($(corner)_RC)))

# GDS: the routed DEF streamed over the cells' and the banks' layouts, and
# at the top over the partition's own GDS
$(BUILD)/%/final.gds: $(BUILD)/%/final.def scripts/merge_gds.py $$($$*_GDS)
	$(PYTHON_EXE) scripts/merge_gds.py --def $< --out $@ --lef $(call level_lefs,$*) \
	  --gds $(CELL_GDS) $(SRAM_GDS) $($*_GDS) --map $(PLATFORM_DIR)/sg13g2.map --top $*

# the stage rules in tools/tools.mk make the database and its DEF together,
# and the abstract with its timing model
$(BUILD)/%.def: $(BUILD)/%.odb ;
$(BUILD)/%/abstract.lib: $(BUILD)/%/abstract.lef ;

# partition views for the top
COMB_VIEWS := $(COMB)/views/divrx_comb.lef $(foreach corner,$(VIEW_CORNERS),$(COMB)/views/divrx_comb_$(corner).lib \
  $(COMB)/views/divrx_comb_$(corner).clock)
$(COMB_VIEWS) &: $(COMB)/views.stamp
	$(call run_views,divrx_comb)

# Release 1.2 rebuilt from the repository's history: the tree of its release
# commit is read into a folder of the build, which rebuilds release 1.1's
# top and then the functional ECO on it with the scripts of that commit.
# Each final.def is held to its released SHA-256. The closing word is in
# rtl/ since release 1.3, so the tree of this commit cannot make either.
RELEASE_1_2_COMMIT := 71c78ba
RELEASE_1_1_TOP_SHA256 := 866b198a1bfbe4471772654d078f97c820cebaf4a8068af0d5cb86203bfd3353
RELEASE_1_2_TOP_SHA256 := 5fd91e8fc680b8066a906315add0dfe834406197ce59ceb2aabc66c6ec418618
RELEASE_1_2 := $(BUILD)/release_1_2
rebuild-1.2:
	rm -rf $(RELEASE_1_2)
	mkdir -p $(RELEASE_1_2)/src
	git archive --format=tar $(RELEASE_1_2_COMMIT) | tar -x -C $(RELEASE_1_2)/src
	$(MAKE) --no-print-directory -C $(RELEASE_1_2)/src layout-comb layout-top THREADS=$(THREADS)
	$(MAKE) --no-print-directory -C $(RELEASE_1_2)/src layout-eco THREADS=$(THREADS)
	echo "$(RELEASE_1_1_TOP_SHA256)  $(RELEASE_1_2)/src/build/divrx/final.def" | sha256sum -c
	echo "$(RELEASE_1_2_TOP_SHA256)  $(RELEASE_1_2)/src/build/divrx_eco/final.def" | sha256sum -c
	@echo "rebuild-1.2: PASS, release 1.1's top and release 1.2's ECO top as released"

.PHONY: rebuild-1.2

# Release 1.3 rebuilt from its release commit's tree in the same way: both
# levels laid out there, each final.def held to its released SHA-256. The
# inner make is given BUILD=build because a BUILD on the command line would
# reach it through MAKEFLAGS and move its layouts out of the tree.
RELEASE_1_3_COMMIT := c91bd9b
RELEASE_1_3_COMB_SHA256 := 7e1deecce9e1926b5e1261cf5d808bdffda1665b95761cb679a91e5e963da990
RELEASE_1_3_TOP_SHA256 := 6fc104bdad648159f22668617c566fa8469172719f8a0f3ed12bacf59ffd46a4
RELEASE_1_3 := $(BUILD)/release_1_3
rebuild-1.3:
	rm -rf $(RELEASE_1_3)
	mkdir -p $(RELEASE_1_3)/src
	git archive --format=tar $(RELEASE_1_3_COMMIT) | tar -x -C $(RELEASE_1_3)/src
	$(MAKE) --no-print-directory -C $(RELEASE_1_3)/src layout-comb layout-top BUILD=build THREADS=$(THREADS)
	echo "$(RELEASE_1_3_COMB_SHA256)  $(RELEASE_1_3)/src/build/divrx_comb/final.def" | sha256sum -c
	echo "$(RELEASE_1_3_TOP_SHA256)  $(RELEASE_1_3)/src/build/divrx/final.def" | sha256sum -c
	@echo "rebuild-1.3: PASS, both levels of release 1.3 as released"

.PHONY: rebuild-1.3

# Release 2.0 rebuilt from its release commit's tree in the same way, both
# levels held to their released SHA-256.
RELEASE_2_0_COMMIT := 3d9a767
RELEASE_2_0_COMB_SHA256 := 4c42707cb94980af0ed84772d302d8cb46c55ae97f3545d22f069f9984b23814
RELEASE_2_0_TOP_SHA256 := e0ff098781b54e13fd4c267a8e64431a17d8e0ce6f59aaee3cd98696e9cfacdd
RELEASE_2_0 := $(BUILD)/release_2_0
rebuild-2.0:
	rm -rf $(RELEASE_2_0)
	mkdir -p $(RELEASE_2_0)/src
	git archive --format=tar $(RELEASE_2_0_COMMIT) | tar -x -C $(RELEASE_2_0)/src
	$(MAKE) --no-print-directory -C $(RELEASE_2_0)/src layout-comb layout-top BUILD=build THREADS=$(THREADS)
	echo "$(RELEASE_2_0_COMB_SHA256)  $(RELEASE_2_0)/src/build/divrx_comb/final.def" | sha256sum -c
	echo "$(RELEASE_2_0_TOP_SHA256)  $(RELEASE_2_0)/src/build/divrx/final.def" | sha256sum -c
	@echo "rebuild-2.0: PASS, both levels of release 2.0 as released"

.PHONY: rebuild-2.0

# Release 2.1, the 133 MHz product, rebuilt from its release commit's tree in
# the same way, both levels held to their released SHA-256. Its top's signal
# route has a wall-time limit (runs/release.rst, release 3.0), so it is run
# alone on a quiet machine.
RELEASE_2_1_COMMIT := a907e67
RELEASE_2_1_COMB_SHA256 := 02a60a94bd619941423f44510dd54d4e218cfcb35e3bd758ce648853a8d7e139
RELEASE_2_1_TOP_SHA256 := 40f22c5ed7b8c93a87ca7a5925d728f14fb7eaaefe633392e6bbed50e33d4050
RELEASE_2_1 := $(BUILD)/release_2_1
rebuild-2.1:
	rm -rf $(RELEASE_2_1)
	mkdir -p $(RELEASE_2_1)/src
	git archive --format=tar $(RELEASE_2_1_COMMIT) | tar -x -C $(RELEASE_2_1)/src
	$(MAKE) --no-print-directory -C $(RELEASE_2_1)/src layout-comb layout-top BUILD=build THREADS=$(THREADS)
	echo "$(RELEASE_2_1_COMB_SHA256)  $(RELEASE_2_1)/src/build/divrx_comb/final.def" | sha256sum -c
	echo "$(RELEASE_2_1_TOP_SHA256)  $(RELEASE_2_1)/src/build/divrx/final.def" | sha256sum -c
	@echo "rebuild-2.1: PASS, both levels of release 2.1 (133 MHz) as released"

.PHONY: rebuild-2.1

# layout picture for the documents
image_target = $(if $(filter divrx,$(1)),image-top,image-comb)
doc/images/%.png: $(BUILD)/%/final.def flow/image.tcl scripts/tag_png.py
	@mkdir -p $(@D)
	IMAGE_DEF=$< IMAGE_PNG=$@ IMAGE_LEFS='$(call level_lefs,$*)' \
	  QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_splash -exit flow/image.tcl
	$(PYTHON) scripts/tag_png.py $@ "Generated by flow/image.tcl (make $(call image_target,$*)) from $<"

# targets
libs: $(SLOW_LIBS)

synth-comb: $(COMB)/synth.v
synth-top: $(TOP)/synth.v

floorplan-comb: $(COMB)/1_floorplan.odb
pdn-comb: $(COMB)/2_pdn.odb
place-comb: $(COMB)/3_place.odb
abstract-comb: $(COMB)/abstract.lef
cts-comb: $(COMB)/4_cts.odb
route-comb: $(COMB)/final.odb
gds-comb: $(COMB)/final.gds
views-comb: $(COMB_VIEWS)
image-comb: doc/images/divrx_comb.png
layout-comb: gds-comb views-comb

floorplan-top: $(TOP)/1_floorplan.odb
pdn-top: $(TOP)/2_pdn.odb
place-top: $(TOP)/3_place.odb
cts-top: $(TOP)/4_cts.odb
route-top: $(TOP)/final.odb
gds-top: $(TOP)/final.gds
image-top: doc/images/divrx.png
layout-top: gds-top window-top

check-comb-place: $(COMB)/3_place.odb
	$(call run_check,divrx_comb,$(COMB)/3_place.def)

check-comb: $(COMB)/final.odb
	$(call run_check,divrx_comb,$(COMB)/final.def)

check-top-place: $(TOP)/3_place.odb
	$(call run_check,divrx,$(TOP)/3_place.def)

check-top: $(TOP)/final.odb
	$(call run_check,divrx,$(TOP)/final.def)

# synthesized and placed netlists against the RTL
# The check takes the scan outputs off, so their port buffers are stated as
# assignments in the placed netlist's copy.
$(COMB)/3_place_equiv.v: $(COMB)/3_place.odb scripts/port_buffers_as_assigns.py
	$(PYTHON) scripts/port_buffers_as_assigns.py $(COMB)/3_place.v --ports scan_out --out $@

equiv-comb: $(COMB)/synth.v $(COMB)/3_place_equiv.v
	$(call run_equiv,divrx_comb,$(COMB)/synth.v,plain)
	$(call run_equiv,divrx_comb,$(COMB)/3_place_equiv.v,scan)

equiv-top: $(TOP)/synth.v
	$(call run_equiv,divrx,$(TOP)/synth.v,plain)

# partition through routing, with the floorplan and scan check
ci-flow: check-comb equiv-comb

FORCE:

.PHONY: FORCE libs synth-comb synth-top floorplan-comb pdn-comb place-comb abstract-comb \
  cts-comb route-comb gds-comb views-comb image-comb layout-comb check-comb-place floorplan-top pdn-top place-top \
  cts-top route-top gds-top image-top layout-top check-comb check-top-place check-top equiv-comb equiv-top ci-flow

# simulation checks: scan flush of a netlist, reset from an unknown state,
# and the latencies at the SRAM pins
CHECKS := $(BUILD)/checks
SCAN_STAGE ?= 3_place
check_env = SIMULATOR=$(SIMULATOR) THREADS=$(THREADS) PDK_ROOT=$(PDK_ROOT)

scan-flush-comb: $(COMB)/$(SCAN_STAGE).odb
	$(check_env) $(PYTHON) scripts/scan_flush.py $(COMB)/$(SCAN_STAGE).v --work $(CHECKS)/scan_flush_comb

scan-flush-top: $(TOP)/$(SCAN_STAGE).odb $(COMB)/$(SCAN_STAGE).odb
	$(check_env) $(PYTHON) scripts/scan_flush.py $(TOP)/$(SCAN_STAGE).v $(COMB)/$(SCAN_STAGE).v --work $(CHECKS)/scan_flush_top

# global-route congestion along the SRAM pin edges of a level (runs/release.rst)
pin-edge-congestion-%: $(BUILD)/%/final.odb
	@mkdir -p $(CHECKS)/$*
	CONG_ODB=$(BUILD)/$*/5_1_global_route.odb CONG_OUT=$(CHECKS)/$*/pin_edge_congestion.txt \
	  $(LAYOUT) $(LAYOUT_FLAGS) -log $(CHECKS)/$*/pin_edge_congestion.log scripts/pin_edge_congestion.tcl
	cat $(CHECKS)/$*/pin_edge_congestion.txt

# memory test with SRAM faults on the stitched top, flags read by an unload
bist-unload: $(TOP)/$(SCAN_STAGE).odb $(COMB)/$(SCAN_STAGE).odb
	$(check_env) $(PYTHON) scripts/bist_unload.py $(TOP)/$(SCAN_STAGE).v $(COMB)/$(SCAN_STAGE).v --work $(CHECKS)/bist_unload

.PHONY: bist-unload

reset-xcheck:
	$(check_env) $(PYTHON) scripts/reset_xcheck.py --work $(CHECKS)/reset_xcheck

reset-test-mode:
	$(check_env) $(PYTHON) scripts/reset_test_mode.py --work $(CHECKS)/reset_test_mode

latency-check:
	$(check_env) $(PYTHON) scripts/latency_check.py --work $(CHECKS)/latency

.PHONY: scan-flush-comb scan-flush-top reset-xcheck reset-test-mode latency-check

# Layout and timing checks beyond sign-off, on the final layouts. LAYOUT_DEF
# names another layout of the level. Timing reads the netlists and
# parasitics of each level's sign-off run, or with CHECK_SOURCE=flow the
# flow's netlists with an extraction of their layouts.
SIGNOFF_OUT_divrx_comb ?= $(BUILD)/signoff/divrx_comb
SIGNOFF_OUT_divrx ?= $(BUILD)/signoff/divrx
timing_source = CHECK_SOURCE=$(or $(CHECK_SOURCE),signoff) \
  CHECK_SIGNOFF_divrx_comb=$(SIGNOFF_OUT_divrx_comb) CHECK_SIGNOFF_divrx=$(SIGNOFF_OUT_divrx)
TOP_LEFS = $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) $(COMB)/views/divrx_comb.lef

# The checks run in OpenROAD, as sign-off's timing does: the constraints'
# port reference is a register there, and can be an SRAM clock pin in the
# router's timer, which moved port slack by 0.2 ns at the top.
OPENROAD ?= openroad
define run_layout_check
@mkdir -p $(BUILD)/checks_layout/$(1)
CHECK_LEVEL=$(1) CHECK_TOOL=$(OPENROAD) THREADS=$(THREADS) $(3) \
  $(OPENROAD) -threads $(THREADS) -no_splash -exit -log $(BUILD)/checks_layout/$(1)/$(basename $(notdir $(2))).log $(2)
endef
level_lefs = $(if $(filter divrx,$(1)),$(TOP_LEFS),$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF))
# the top's layout folder that the checks read
CHECK_TOP ?= $(TOP)
level_dir = $(if $(filter divrx,$(1)),$(CHECK_TOP),$(BUILD)/$(1))
check_layout = $(or $(LAYOUT_DEF),$(call level_dir,$(1))/final.def)

check-clock-slew-%:
	$(call run_layout_check,$*,scripts/clock_slew.tcl,CHECK_DEF=$(call check_layout,$*))

trunk-report-%:
	$(PYTHON) scripts/trunk_report.py --level $* --def $(call check_layout,$*) \
	  --lef $(call level_lefs,$*) --out $(if $(LAYOUT_DEF),$(BUILD)/checks_layout/$*/trunks.txt,$(call level_dir,$*)/reports/trunks.txt)

# A setting of a level's flow, braces dropped. The settings read the
# environment of a layout run, so they are read here as text, not sourced.
flow_setting = $$(awk -v name=$(2) '$$1 == "set" && $$2 == name {found = 1; $$1 = $$2 = ""} \
  found {text = text " " $$0; if (gsub(/[{]/, "&", text) == gsub(/[}]/, "&", text)) {gsub(/[{}]/, "", text); print text; exit}}' \
  flow/$($(1)_FLOW)/settings.tcl)
spare_rule = --mix "$(call flow_setting,$(1),spare_cluster)" --distance "$(call flow_setting,$(1),spare_distance)"

# spare clusters of each level against its cluster mix and distance rule
spare-map-%:
	$(PYTHON) scripts/spare_map.py --level $* --def $(call check_layout,$*) --lef $(CELL_LEF) $(call spare_rule,$*) \
	  --out $(if $(LAYOUT_DEF),$(BUILD)/checks_layout/$*/spares.txt,$(call level_dir,$*)/reports/spares.txt)

tm2-spacing:
	$(PYTHON) scripts/tm2_spacing.py $(or $(LAYOUT_DEF),$(CHECK_TOP)/final.gds) --top divrx \
	  --lef $(TOP_LEFS) --map $(PLATFORM_DIR)/sg13g2.map

flat-timing:
	$(call run_layout_check,divrx,scripts/flat_timing.tcl,$(timing_source))

# the kit's antenna deck with diodes counted only where they join a layer's
# own metal, on each level's final GDS
strict-antenna-%:
	$(PYTHON) scripts/strict_antenna.py --gds $(call level_dir,$*)/final.gds --top $* --work $(BUILD)/checks/strict_antenna

timing-aging-%:
	$(call run_layout_check,$*,scripts/timing_aging.tcl,$(timing_source))

timing-aging: timing-aging-divrx_comb timing-aging-divrx

# endpoints that each timing exception of the top covers
exception-endpoints:
	$(call run_layout_check,divrx,scripts/exception_endpoints.tcl,$(timing_source))

ir-summary:
	$(PYTHON) scripts/ir_summary.py --top $(SIGNOFF_OUT_divrx)/report.json \
	  --partition $(SIGNOFF_OUT_divrx_comb)/report.json

# power of a level's sign-off run by unit, with its SRAM accesses, clock
# gates and clock tree, traced on the level's final netlist; the partition's
# valids are also taken at their duty in the top's run
power-breakdown-%:
	$(PYTHON) scripts/power_breakdown.py --run $(SIGNOFF_OUT_$*) --netlist $(call level_dir,$*)/final.v \
	  $(if $(filter divrx_comb,$*),--workload $(SIGNOFF_OUT_divrx)) --out $(CHECKS)/$*/power_breakdown.txt

# Flat power of both levels on the top bench's workload run, with both final
# netlists simulated together and each level's sign-off parasitics at the
# typical corner. It reads what is built and builds nothing. BUILD and
# SIGNOFF_OUT_LEVEL can name another build.
flat-power:
	$(check_env) OPENROAD=$(OPENROAD) $(PYTHON) scripts/flat_power.py --top-netlist $(TOP)/final.v \
	  --partition-netlist $(COMB)/final.v --top-spef $(SIGNOFF_OUT_divrx)/parasitics/typ_1p20V_25C.spef \
	  --partition-spef $(SIGNOFF_OUT_divrx_comb)/parasitics/typ_1p20V_25C.spef --lanes $(LANES) --work $(CHECKS)/flat_power

.PHONY: flat-power

# The same on the vectors run, over the 50 core cycles that the bench waits
# with the function idle before its memory test, and over the memory test
# (from the first edge that sees bist_start to the one that sets bist_done),
# both found by the lines that the bench prints at the test's start and end.
FLAT_POWER_VECTORS = $(check_env) OPENROAD=$(OPENROAD) $(PYTHON) scripts/flat_power.py --top-netlist $(TOP)/final.v \
  --partition-netlist $(COMB)/final.v --top-spef $(SIGNOFF_OUT_divrx)/parasitics/typ_1p20V_25C.spef \
  --partition-spef $(SIGNOFF_OUT_divrx_comb)/parasitics/typ_1p20V_25C.spef --lanes $(LANES) \
  --plusargs "+test=vectors +seed=4" --from-log "memory test with the function idle"

flat-power-idle:
	$(FLAT_POWER_VECTORS) --from-offset -50 --to-log "memory test with the function idle" --work $(CHECKS)/flat_power_idle

flat-power-bist:
	$(FLAT_POWER_VECTORS) --from-offset 1 --to-log "memory test done after" --to-offset -1 --work $(CHECKS)/flat_power_bist

.PHONY: flat-power-idle flat-power-bist

# Cut of each line of the power breakdown from an earlier build to this
# one, both measured by the flat power run. CUT_FROM names the earlier
# build, laid out as BUILD is, with its sign-off runs' typical parasitics
# under signoff/LEVEL.
CUT := $(CHECKS)/power_cut
$(if $(filter power-cut,$(MAKECMDGOALS)),$(if $(CUT_FROM),,$(error power-cut: give the earlier build as CUT_FROM)))
power-cut: flat-power
	$(check_env) OPENROAD=$(OPENROAD) $(PYTHON) scripts/flat_power.py --top-netlist $(CUT_FROM)/divrx/final.v \
	  --partition-netlist $(CUT_FROM)/divrx_comb/final.v --top-spef $(CUT_FROM)/signoff/divrx/parasitics/typ_1p20V_25C.spef \
	  --partition-spef $(CUT_FROM)/signoff/divrx_comb/parasitics/typ_1p20V_25C.spef --lanes $(LANES) --work $(CUT)/from
	$(PYTHON) scripts/power_breakdown.py --flat $(CUT)/from --netlist $(CUT_FROM)/divrx/final.v \
	  --partition-netlist $(CUT_FROM)/divrx_comb/final.v --out $(CUT)/from/breakdown.txt
	$(PYTHON) scripts/power_breakdown.py --flat $(CHECKS)/flat_power --netlist $(TOP)/final.v \
	  --partition-netlist $(COMB)/final.v --out $(CUT)/to/breakdown.txt
	$(PYTHON) scripts/power_cut.py $(CUT)/from/breakdown.json $(CUT)/to/breakdown.json --out $(CUT)/power_cut.txt

.PHONY: power-cut

# every one of them, with the failures named at the end
SIGNOFF_SCRIPTS ?= check-clock-slew-divrx_comb check-clock-slew-divrx trunk-report-divrx_comb trunk-report-divrx \
  spare-map-divrx_comb spare-map-divrx \
  tm2-spacing flat-timing timing-aging ir-summary strict-antenna-divrx_comb strict-antenna-divrx flat-power

signoff-scripts:
	failed=""; for target in $(SIGNOFF_SCRIPTS); do $(MAKE) -k --no-print-directory $$target || failed="$$failed $$target"; done; \
	if [ -n "$$failed" ]; then echo "signoff scripts: FAIL:$$failed"; exit 1; fi; \
	echo "signoff scripts: PASS"

.PHONY: tm2-spacing flat-timing timing-aging exception-endpoints ir-summary signoff-scripts

# continuous integration: the README's test command
ci:
	scripts/ci.sh

# every level to GDS, sign-off and the project's own checks
signoff:
	scripts/signoff.sh

.PHONY: ci signoff

# Hand-off for chip integration: the views of both levels from the final
# layouts and their sign-off runs, plain constraints read back on the
# netlists, timing with and without aging, the trunk reports, the spare maps
# and a manifest
HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_work
HANDOFF_RUNS := $(SIGNOFF_OUT_divrx_comb) $(SIGNOFF_OUT_divrx)
# the top's layout folder
HANDOFF_TOP ?= $(TOP)
HANDOFF_SDCS := $(foreach level,divrx_comb divrx,$(foreach mode,func shift,$(HANDOFF)/$(level)/$(level).$(mode).sdc))
HANDOFF_TRUNKS := $(HANDOFF)/reports/trunks_divrx_comb.txt $(HANDOFF)/reports/trunks_divrx.txt
HANDOFF_SPARES := $(HANDOFF)/reports/spares_divrx_comb.txt $(HANDOFF)/reports/spares_divrx.txt
handoff_level = $(firstword $(subst ., ,$(notdir $(1))))
handoff_mode = $(lastword $(subst ., ,$(1)))
handoff_lefs = $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) $(if $(filter divrx,$(1)),$(HANDOFF)/divrx_comb/divrx_comb.lef)
handoff_libs = $(SLOW_LIBS) $(if $(filter divrx,$(1)),$(HANDOFF)/divrx_comb/divrx_comb_slow_1p08V_125C_aged.lib)

# layouts, abstract, timing views, netlists and parasitics, each checked
# against the inputs of its sign-off run
$(HANDOFF_WORK)/collected: scripts/handoff.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/handoff.py collect --build $(BUILD) --signoff $(HANDOFF_RUNS) --out $(HANDOFF) --top-dir $(HANDOFF_TOP)
	touch $@

# clock references of the port budgets, with all five corners in one session
$(HANDOFF_WORK)/%.reference: $(HANDOFF_WORK)/collected scripts/handoff_reference.tcl scripts/layout_checks.tcl
	CHECK_LEVEL=$(call handoff_level,$*) CHECK_MODE=$(call handoff_mode,$*) HANDOFF_REFERENCE=$@.new $(timing_source) \
	  $(OPENROAD) -threads $(THREADS) -no_splash -exit -log $(HANDOFF_WORK)/$*.reference.log scripts/handoff_reference.tcl
	mv $@.new $@

# plain constraints of a level and mode, read back on the hand-off netlist
$(HANDOFF)/%.sdc: $(HANDOFF_WORK)/$$(notdir $$*).reference scripts/handoff_sdc.tcl flow/handoff_sdc_check.tcl \
    constraints/$$(notdir $$*).sdc constraints/$$(call handoff_level,$$*).common.sdc $(SLOW_LIBS)
	tclsh scripts/handoff_sdc.tcl constraints/$(notdir $*).sdc $< '$(shell git describe --always --dirty)' $@.new
	$(call run_sdc_readback,$(call handoff_level,$*),$@.new,$(HANDOFF)/$(call handoff_level,$*)/$(call handoff_level,$*).v,\
	  $(call handoff_lefs,$(call handoff_level,$*)),$(call handoff_libs,$(call handoff_level,$*)),$(HANDOFF_WORK)/$(notdir $*).readback.log)
	mv $@.new $@

$(HANDOFF)/reports/sdc_readback.txt: $(HANDOFF_SDCS)
	@mkdir -p $(@D)
	{ echo "Hand-off constraints read back on their netlists"; \
	  echo "Generated by make handoff from the read-back logs in $(HANDOFF_WORK); every query matched and no warning was given."; \
	  echo; for sdc in $^; do grep -h '^constraints read-back:' $(HANDOFF_WORK)/$$(basename $$sdc .sdc).readback.log; done; } \
	  | sed 's/\.sdc\.new /.sdc /' > $@

# Timing with and without aging, at each level and flat. The checks fail on
# negative slack, which the table reports, so only a session that did not run
# or a missing input stops the hand-off.
handoff_timing_target = $(if $(filter flat,$(1)),flat-timing,timing-aging-$(1))
handoff_timing_folder = $(if $(filter flat,$(1)),$(BUILD)/checks_layout/divrx/flat_timing,$(BUILD)/checks_layout/$(1)/aging)
$(HANDOFF_WORK)/timing_%.done: $(HANDOFF_WORK)/collected scripts/timing_aging.tcl scripts/flat_timing.tcl scripts/layout_checks.tcl
	rm -rf $(call handoff_timing_folder,$*)
	{ $(MAKE) --no-print-directory $(call handoff_timing_target,$*) 2>&1 | tee $(HANDOFF_WORK)/timing_$*.log; } \
	  || ! grep -E 'cannot run|did not run' $(HANDOFF_WORK)/timing_$*.log
	touch $@

$(HANDOFF)/timing/timing.csv $(HANDOFF)/timing/divrx_comb.rpt $(HANDOFF)/timing/divrx.rpt $(HANDOFF)/timing/flat.rpt &: \
    $(HANDOFF_WORK)/timing_divrx_comb.done $(HANDOFF_WORK)/timing_divrx.done $(HANDOFF_WORK)/timing_flat.done scripts/handoff_timing.py
	$(PYTHON) scripts/handoff_timing.py --out $(@D) \
	  --level divrx_comb $(call handoff_timing_folder,divrx_comb) $(SIGNOFF_OUT_divrx_comb) \
	  --level divrx $(call handoff_timing_folder,divrx) $(SIGNOFF_OUT_divrx) \
	  --level flat $(call handoff_timing_folder,flat) '$(SIGNOFF_OUT_divrx) $(SIGNOFF_OUT_divrx_comb)'

# The trunk report's own verdict is part of the hand-off, so only a report
# that could not be written stops it.
$(HANDOFF)/reports/trunks_%.txt: $(HANDOFF_WORK)/collected scripts/trunk_report.py
	{ $(PYTHON) scripts/trunk_report.py --level $* --def $(if $(filter divrx,$*),$(HANDOFF_TOP),$(BUILD)/$*)/final.def \
	  --lef $(call level_lefs,$*) --out $@ \
	  2>&1 | tee $(HANDOFF_WORK)/trunks_$*.log; } || tail -n 1 $(HANDOFF_WORK)/trunks_$*.log | grep -qx 'trunk report: FAIL'
	test -s $@

# Spares that break their rule need a new layout before integration, so a
# failing spare map stops the hand-off.
$(HANDOFF)/reports/spares_%.txt: $(HANDOFF_WORK)/collected scripts/spare_map.py flow/$$($$*_FLOW)/settings.tcl
	$(PYTHON) scripts/spare_map.py --level $* --def $(if $(filter divrx,$*),$(HANDOFF_TOP),$(BUILD)/$*)/final.def \
	  --lef $(CELL_LEF) $(call spare_rule,$*) --out $@ 2>&1 | tee $(HANDOFF_WORK)/spares_$*.log

$(HANDOFF)/MANIFEST.csv: $(HANDOFF_WORK)/collected $(HANDOFF_SDCS) $(HANDOFF)/reports/sdc_readback.txt \
    $(HANDOFF)/timing/timing.csv $(HANDOFF_TRUNKS) $(HANDOFF_SPARES) scripts/handoff.py
	$(PYTHON_EXE) scripts/handoff.py manifest --build $(BUILD) --signoff $(HANDOFF_RUNS) --out $(HANDOFF) --top-dir $(HANDOFF_TOP)

# every time from the start, so that no file of an earlier hand-off remains
handoff:
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	$(MAKE) --no-print-directory $(HANDOFF)/MANIFEST.csv
	@echo "handoff: PASS, $$(($$(wc -l < $(HANDOFF)/MANIFEST.csv) - 1)) files in $(HANDOFF), listed in $(HANDOFF)/MANIFEST.csv"

.PHONY: handoff
