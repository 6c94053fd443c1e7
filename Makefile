# Ray traversal unit build

LEVEL ?= rtu_slice
LEVELS = rtu_slice rtu
MODES = func shift capture mbist
CONSTRAINTS = constraints
BUILD = build
THREADS ?= 4
VT_FLAVORS ?= LVT RVT
FLOW_HOME ?= /opt/orfs/flow
ASAP7 = $(FLOW_HOME)/platforms/asap7
SRAM_MASTERS = fakeram_256x128 fakeram7_256x32 fakeregfile_64x64 fakeregfile_128x64 fakeram7_256x256 fakeram_256x64
PICTURES ?= $(BUILD)/pictures

SHELL = bash
.SHELLFLAGS = -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := place

empty :=
space := $(empty) $(empty)
comma := ,

include tools/tools.mk

# Design settings of each level
# Sources come from the level's design description unless given on the command line.
design_list = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get(sys.argv[2]) or []))' designs/$(1).json $(2) 2>/dev/null)

RTL_rtu_slice ?= $(call design_list,rtu_slice,files)
RTL_rtu ?= $(call design_list,rtu,files)
INC_rtu_slice ?= $(call design_list,rtu_slice,inc)
INC_rtu ?= $(call design_list,rtu,inc)
SDC_rtu_slice ?= $(CONSTRAINTS)/rtu_slice/func.sdc
SDC_rtu ?= $(CONSTRAINTS)/rtu/func.sdc

# Constraints of all modes at once, which placement, the stages after it and the slice's views time
# Every mode's paths, shift included, then get their repairs.
LAYOUT_SDC_rtu_slice = $(CONSTRAINTS)/rtu_slice/merged.sdc
LAYOUT_SDC_rtu = $(CONSTRAINTS)/rtu/merged.sdc
include $(foreach level,$(LEVELS),flow/$(level)/config.mk)

# Constraint files of a level, since the mode files source the shared ones
sdc_files = $(wildcard $(CONSTRAINTS)/$(1)/*.sdc) $(SDC_$(1))

# Views of the slice that the top reads, and those of its other corners
# Each corner's Liberty is written from the routed slice with the constraints of all modes at once, so that every
# port has its arcs and every arc the clock tree's insertion.
SLICE_VIEWS = $(BUILD)/rtu_slice/rtu_slice.lef $(BUILD)/rtu_slice/rtu_slice_slow.lib
SLICE_CORNER_VIEWS = $(BUILD)/rtu_slice/rtu_slice_typical.lib $(BUILD)/rtu_slice/rtu_slice_fast.lib

# Views of the slice in one mode each, which the top's check in that mode reads at the slow corner
# A mode's constraints hold the clock multiplexer select and the test inputs, so its view has only the arcs
# that are live in the mode and none on a pin that the top holds there.
slice_mode_views = $(foreach corner,$(2),$(BUILD)/rtu_slice/rtu_slice_$(1)_$(corner).lib)
SLICE_MODE_VIEWS = $(foreach mode,$(MODES),$(call slice_mode_views,$(mode),slow typical fast))
CHECK_VIEWS_rtu = $(foreach mode,$(MODES),$(call slice_mode_views,$(mode),slow))

# Timing views of the hardened blocks that a level's synthesis reads
BLOCK_VIEWS_rtu = $(BUILD)/rtu_slice/rtu_slice_slow.lib

# Environment of a layout stage of level $(1)
stage_env = LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) VT_FLAVORS="$(VT_FLAVORS)" THREADS=$(THREADS) \
    FLOW_HOME=$(FLOW_HOME) SDC_FILE=$(SDC_$(1))

# Rewrite a stamp only when the hash of its inputs and settings changes
# Stages depend on stamps, not on their inputs' dates, so a stage runs again only when content changes.
# $(1) the input files, $(2) the settings
define stamp
	@mkdir -p $(@D)/logs
	@{ echo '$(strip $(2))'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(@F) of $(notdir $(@D)) changed"; fi
endef

# Run one layout script of level $(1) as stage $(2)
define run_stage
	@echo "stage: $(1) $(2)"
	@$(call stage_env,$(1)) $(3) > $(BUILD)/$(1)/logs/$(2).log 2>&1 \
	    || { tail -n 30 $(BUILD)/$(1)/logs/$(2).log; echo "stage: $(1) $(2) failed, see $(BUILD)/$(1)/logs/$(2).log"; exit 1; }
	@grep -E '^(floorplan|scan|pins|pdn|place|abstract|check|picture): ' $(BUILD)/$(1)/logs/$(2).log || true
endef

# Netlist that the equivalence run proves against the RTL, 6_place or 1_synth
# Past synthesis the chains are stitched, so scan_en is held at 0 and the scan outputs, which the RTL ties low,
# are left out, as in the sign-off command's own proof of the later netlists.
EQUIV_STAGE ?= 6_place
EQUIV_HOLD = $(if $(filter 1_synth,$(EQUIV_STAGE)),,scan_en: 0)
EQUIV_REMOVED = $(if $(filter 1_synth,$(EQUIV_STAGE)),,scan_out)

# Stage rules of one level
define level_rules
B_$(1) = $(BUILD)/$(1)
SETUP_$(1) = flow/setup.tcl $(if $(filter rtu,$(1)),$(SLICE_VIEWS))

$$(B_$(1))/1_synth.stamp: $$(BLOCK_VIEWS_$(1)) FORCE
	$$(call stamp,$$(RTL_$(1)) $$(call sdc_files,$(1)) tools/synth.tcl tools/tools.mk flow/$(1)/config.mk $$(BLOCK_VIEWS_$(1)),\
	    $$(PARAMETERS_$(1)) $$(BLACKBOXES_$(1)) $$(VT_FLAVORS) $$(INC_$(1)))

$$(B_$(1))/1_synth.v: $$(B_$(1))/1_synth.stamp
	@echo "stage: $(1) synth"
	@TOP=$(1) RTL_FILES="$$(RTL_$(1))" RTL_INCLUDES="$$(INC_$(1))" RTL_PARAMETERS="$$(PARAMETERS_$(1))" \
	    BLACKBOXES="$$(BLACKBOXES_$(1))" SDC_FILE=$$(SDC_$(1)) OUT_DIR=$$(B_$(1)) THREADS=$(THREADS) \
	    VT_FLAVORS="$(VT_FLAVORS)" MACROS="$(SRAM_MASTERS)" BLOCK_VIEWS="$$(BLOCK_VIEWS_$(1))" FLOW_HOME=$(FLOW_HOME) \
	    $$(SYNTH_RUN) > $$(B_$(1))/logs/synth.log 2>&1 \
	    || { tail -n 30 $$(B_$(1))/logs/synth.log; echo "stage: $(1) synth failed"; exit 1; }
	@grep -E '^synth: |FLOW-040' $$(B_$(1))/logs/synth.log || true

$$(B_$(1))/2_floorplan.stamp: $$(B_$(1))/1_synth.v $$(SETUP_$(1)) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^) flow/$(1)/floorplan.tcl)

$$(B_$(1))/2_floorplan.odb: $$(B_$(1))/2_floorplan.stamp
	$$(call run_stage,$(1),2_floorplan,$(PNR) flow/$(1)/floorplan.tcl)

$$(B_$(1))/3_scan.stamp: $$(B_$(1))/2_floorplan.odb $$(SETUP_$(1)) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^) flow/scan_swap.tcl)

$$(B_$(1))/3_scan.odb: $$(B_$(1))/3_scan.stamp
	$$(call run_stage,$(1),3_scan,$(PNR) flow/scan_swap.tcl)

$$(B_$(1))/4_pins.stamp: $$(B_$(1))/3_scan.odb $$(SETUP_$(1)) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^) $$(wildcard flow/$(1)/pins.tcl flow/$(1)/south_order.txt))

$$(B_$(1))/4_pins.odb: $$(B_$(1))/4_pins.stamp
	$$(call run_stage,$(1),4_pins,$(PNR) flow/$(1)/pins.tcl)

$$(B_$(1))/5_pdn.stamp: $$(B_$(1))/4_pins.odb $$(SETUP_$(1)) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^) flow/$(1)/pdn.tcl)

$$(B_$(1))/5_pdn.odb: $$(B_$(1))/5_pdn.stamp
	$$(call run_stage,$(1),5_pdn,$(PNR) flow/$(1)/pdn.tcl)

$$(B_$(1))/6_place.stamp: $$(B_$(1))/5_pdn.odb $$(SETUP_$(1)) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^) flow/place.tcl flow/scan_stitch.tcl $$(call sdc_files,$(1)) $(PLACE_REPORT_HOOK) $(ROUTE_STEPS))

$$(B_$(1))/6_place.odb: $$(B_$(1))/6_place.stamp
	$$(call run_stage,$(1),6_place,SDC_FILE=$$(LAYOUT_SDC_$(1)) PLACE_REPORT_HOOK=$(PLACE_REPORT_HOOK) ROUTE_STEPS=$(ROUTE_STEPS) $(PNR) flow/place.tcl)

# Placement writes the chains, and the clock tree stage reorders them in place by clock leaf
$$(B_$(1))/6_place.def $$(B_$(1))/6_place.v $$(B_$(1))/scan_chains.tsv: $$(B_$(1))/6_place.odb

$$(B_$(1))/picture.stamp: $$(B_$(1))/6_place.def $$(SETUP_$(1)) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^) flow/picture.tcl)

$(PICTURES)/$(1)_placed.png: $$(B_$(1))/picture.stamp
	@mkdir -p $(PICTURES)
	$$(call run_stage,$(1),picture,QT_QPA_PLATFORM=offscreen PICTURE=$$@ openroad -no_splash -exit flow/picture.tcl)

$$(B_$(1))/check.stamp: $$(B_$(1))/6_place.odb $$(SETUP_$(1)) $$(CHECK_VIEWS_$(1)) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^) flow/check.tcl $(CHECK_HOOK) $$(foreach mode,$(MODES),$(CONSTRAINTS)/$(1)/$$(mode).sdc) $$(call sdc_files,$(1)))

$$(B_$(1))/check.ok: $$(B_$(1))/check.stamp
	@rm -f $$@
	@for mode in $(MODES); do \
	    echo "stage: $(1) check in $$$$mode mode"; \
	    $(call stage_env,$(1)) CHECK_HOOK=$(CHECK_HOOK) MODE=$$$$mode SDC_FILE=$(CONSTRAINTS)/$(1)/$$$$mode.sdc $(PNR_CHECK) flow/check.tcl \
	        > $$(B_$(1))/logs/check_$$$$mode.log 2>&1 \
	        || { tail -n 30 $$(B_$(1))/logs/check_$$$$mode.log; echo "check: $(1) failed in $$$$mode mode"; exit 1; }; \
	    grep -E '^check: ' $$(B_$(1))/logs/check_$$$$mode.log || true; \
	done
	@touch $$@

$$(B_$(1))/equiv.stamp: $$(B_$(1))/$(EQUIV_STAGE).v FORCE
	$$(call stamp,$$(filter-out FORCE,$$^) $$(RTL_$(1)) tools/equiv.yaml.in tools/tools.mk,\
	    $$(CLOCKS_$(1)) $(EQUIV_STAGE) $(EQUIV_HOLD) $(EQUIV_REMOVED))

$$(B_$(1))/equiv.ok: $$(B_$(1))/equiv.stamp
	@rm -f $$@
	@echo "stage: $(1) equivalence of $(EQUIV_STAGE).v"
	$$(call EQUIV_RUN,$(1),$(EQUIV_STAGE),$(EQUIV_HOLD),$(EQUIV_REMOVED))
	@touch $$@
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# Abstract of the routed slice for the top, one corner a session
SLICE_FINAL = $(BUILD)/rtu_slice/final.odb $(foreach corner,slow typical fast,$(BUILD)/rtu_slice/final_$(corner).spef)

$(BUILD)/rtu_slice/abstract.stamp: $(SLICE_FINAL) flow/setup.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^) flow/abstract.tcl $(call sdc_files,rtu_slice))

$(SLICE_VIEWS) &: $(BUILD)/rtu_slice/abstract.stamp
	$(call run_stage,rtu_slice,abstract_slow,CORNER=slow SDC_FILE=$(LAYOUT_SDC_rtu_slice) $(PNR) flow/abstract.tcl)

$(SLICE_CORNER_VIEWS): $(BUILD)/rtu_slice/rtu_slice_%.lib: $(BUILD)/rtu_slice/abstract.stamp
	$(call run_stage,rtu_slice,abstract_$*,CORNER=$* SDC_FILE=$(LAYOUT_SDC_rtu_slice) $(PNR) flow/abstract.tcl)

# Views of each mode, from that mode's constraints
define slice_mode_view_rule
$(call slice_mode_views,$(1),slow typical fast): $(BUILD)/rtu_slice/rtu_slice_$(1)_%.lib: $(BUILD)/rtu_slice/abstract.stamp
	$$(call run_stage,rtu_slice,abstract_$(1)_$$*,MODE=$(1) CORNER=$$* SDC_FILE=$(CONSTRAINTS)/rtu_slice/$(1).sdc $(PNR) flow/abstract.tcl)
endef

$(foreach mode,$(MODES),$(eval $(call slice_mode_view_rule,$(mode))))

# Abstract of the routed top for chip integration, one corner a session
TOP_FINAL = $(BUILD)/rtu/final.odb $(foreach corner,slow typical fast,$(BUILD)/rtu/final_$(corner).spef)
TOP_VIEWS = $(BUILD)/rtu/rtu.lef $(BUILD)/rtu/rtu_slow.lib
TOP_CORNER_VIEWS = $(BUILD)/rtu/rtu_typical.lib $(BUILD)/rtu/rtu_fast.lib

$(BUILD)/rtu/abstract.stamp: $(TOP_FINAL) flow/setup.tcl $(SLICE_VIEWS) $(SLICE_CORNER_VIEWS) FORCE
	$(call stamp,$(filter-out FORCE,$^) flow/abstract.tcl $(call sdc_files,rtu))

$(TOP_VIEWS) &: $(BUILD)/rtu/abstract.stamp
	$(call run_stage,rtu,abstract_slow,CORNER=slow SDC_FILE=$(LAYOUT_SDC_rtu) $(PNR) flow/abstract.tcl)

$(TOP_CORNER_VIEWS): $(BUILD)/rtu/rtu_%.lib: $(BUILD)/rtu/abstract.stamp
	$(call run_stage,rtu,abstract_$*,CORNER=$* SDC_FILE=$(LAYOUT_SDC_rtu) $(PNR) flow/abstract.tcl)

# Hand-off views of both levels: GDS, LEF, Liberty at three corners, netlist, scan chains, parasitics and constraints,
# and the IR maps, with a manifest that names the run (RUN=Rnn) and the commit
# Views that already exist are taken as they are and never rebuilt here, so that the hand-off holds exactly what
# sign-off saw. Only missing ones are made first, and the script refuses a view older than the stage it comes from.
HANDOFF = $(BUILD)/handoff
RUN ?=
HANDOFF_VIEWS = $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.gds $(BUILD)/$(level)/final.v \
    $(BUILD)/$(level)/scan_chains.tsv $(foreach corner,slow typical fast,$(BUILD)/$(level)/final_$(corner).spef)) \
    $(SLICE_VIEWS) $(SLICE_CORNER_VIEWS) $(SLICE_MODE_VIEWS) $(TOP_VIEWS) $(TOP_CORNER_VIEWS)

handoff: $(filter-out $(wildcard $(HANDOFF_VIEWS)),$(HANDOFF_VIEWS)) $(if $(wildcard $(BUILD)/ir/ir_drop.txt),,ir-drop)
	@python3 scripts/handoff.py --build $(BUILD) --constraints $(CONSTRAINTS) --out $(HANDOFF) --run "$(RUN)"

# The same on linked copies of the build with no run name, a stale view, a missing IR map or a missing SDC, each refused
handoff-self-test:
	@python3 scripts/handoff.py --build $(BUILD) --constraints $(CONSTRAINTS) --out $(BUILD)/handoff_self_test --self-test

# Read every hand-off view back: GDS in KLayout, LEF and Liberty in OpenROAD, the chains against the netlists, and
# each mode's timing at SS in OpenSTA
PYTHON_EXE ?= python3
HANDOFF_CHECK = $(PYTHON_EXE) scripts/handoff_check.py --handoff $(HANDOFF) --out $(BUILD)/handoff_check \
    --kit $(ASAP7) --vt-flavors "$(VT_FLAVORS)" --jobs 2

handoff-check:
	@$(HANDOFF_CHECK)

# The same on damaged copies, each of which must fail: a truncated GDS, a missing or edited SDC, a cut clock period,
# a cut Liberty, a LEF short of a pin and a chain through a flop that is not there
handoff-check-self-test:
	@$(HANDOFF_CHECK) --self-test

# Pictures of the README: both routed levels, scaled down, and the IR maps
doc-images: $(PICTURES)/rtu_routed.png $(PICTURES)/rtu_slice_routed.png ir-drop
	convert $(PICTURES)/rtu_routed.png -resize 1000x doc/images/rtu_routed.png
	convert $(PICTURES)/rtu_slice_routed.png -resize 700x doc/images/rtu_slice_routed.png
	cp $(BUILD)/ir/maps/ir_*.png doc/images/

# Scan shift simulation of the placed (SCAN_STAGE=6_place) or routed (SCAN_STAGE=final) netlist of LEVEL
# The top's run takes the slice's netlist and chains as well.
SCAN_STAGE ?= 6_place
SCAN_SIM_INPUTS = $(BUILD)/$(LEVEL)/$(SCAN_STAGE).v $(BUILD)/$(LEVEL)/scan_chains.tsv \
    $(if $(filter rtu,$(LEVEL)),$(BUILD)/rtu_slice/$(SCAN_STAGE).v $(BUILD)/rtu_slice/scan_chains.tsv)

scan-sim: $(SCAN_SIM_INPUTS)
	@echo "stage: $(LEVEL) scan shift simulation of $(SCAN_STAGE).v"
	@python3 scripts/scan_shift.py $(LEVEL) --build $(BUILD) --stage $(SCAN_STAGE) --simulate "$(SCAN_SIM)" --kit $(ASAP7)

# The same with one chain broken, which must fail
scan-sim-self-test: $(SCAN_SIM_INPUTS)
	@echo "stage: $(LEVEL) scan shift simulation self-test on $(SCAN_STAGE).v"
	@python3 scripts/scan_shift.py $(LEVEL) --build $(BUILD) --stage $(SCAN_STAGE) --simulate "$(SCAN_SIM)" --kit $(ASAP7) --self-test

# Memory BIST of all 39 macros through the register ring, on the routed top with the four routed slices
# The netlists are not prerequisites, so that the run never starts the layout stages. A missing netlist fails it.
BIST_RUN = python3 scripts/bist_sim.py --build $(BUILD) --simulate "$(BIST_SIM)" --fault-files "$(BIST_FAULT)" --kit $(ASAP7)

bist-sim bist-sim-self-test: private THREADS = 2

bist-sim:
	@echo "stage: memory BIST simulation of the routed unit"
	@$(BIST_RUN)

# The same with a stuck data bit in the model of one macro, which must fail there and nowhere else
bist-sim-self-test:
	@echo "stage: memory BIST simulation self-test"
	@$(BIST_RUN) --self-test

# Flat timing of the unit, the top with the four routed slices in place, in every mode and corner
# Four sessions run side by side at two threads each.
FLAT_TIMING = $(BUILD)/flat_timing
FLAT_TIMING_INPUTS = $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.v \
    $(foreach corner,slow typical fast,$(BUILD)/$(level)/final_$(corner).spef)) \
    $(foreach corner,slow typical fast,$(BUILD)/rtu_slice/rtu_slice_$(corner).lib)
FLAT_TIMING_RUN = python3 scripts/flat_timing.py --build $(BUILD) --constraints $(CONSTRAINTS)/rtu \
    --layout-tool "$(PNR)" --jobs 4 --threads $(THREADS) --flow-home $(FLOW_HOME) --vt-flavors "$(VT_FLAVORS)"

flat-timing flat-timing-self-test: private THREADS = 2

flat-timing: $(FLAT_TIMING_INPUTS)
	@echo "stage: flat timing of the unit"
	@$(FLAT_TIMING_RUN) --out $(FLAT_TIMING)

# The same with a cut clock period, a worst path report cut short, a late leaf of a shift tree, an unknown port,
# missing parasitics and port budgets read against the flat unit's registers, each of which must fail
flat-timing-self-test: $(FLAT_TIMING_INPUTS)
	@echo "stage: flat timing self-test"
	@$(FLAT_TIMING_RUN) --out $(FLAT_TIMING) --self-test

# Cells that layout added to each level by class and step, the ends that its hold buffers protect, and the worst
# paths of each level's sign-off
# The inputs are not prerequisites, so that the run never starts the layout stages. A missing input fails it.
RECORDS ?= $(BUILD)/records
CELL_GROWTH_RUN = python3 scripts/cell_growth.py --build $(BUILD) --out $(RECORDS) --kit $(ASAP7) \
    --signoff $(BUILD)/signoff --layout-tool "$(PNR)" --threads $(THREADS) --flow-home $(FLOW_HOME) \
    --vt-flavors "$(VT_FLAVORS)"

.PHONY: cell-growth cell-growth-self-test
cell-growth cell-growth-self-test: private THREADS = 2

cell-growth:
	@echo "stage: cell growth of both levels"
	@$(CELL_GROWTH_RUN)

# The same fed a cell of no known origin, a netlist short of a cell, no layout tool and a cut sign-off report,
# each of which must fail
cell-growth-self-test:
	@echo "stage: cell growth self-test"
	@$(CELL_GROWTH_RUN) --self-test

# Clock arrivals and end slacks of one stage of LEVEL on the wires that WIRES names (kit_placement, kit_global,
# rules_placement, rules_global or spef), which scripts/estimate_compare.py compares with those of the extracted wires
STAGE ?= final
WIRES ?= spef
ESTIMATES = $(BUILD)/estimates

.PHONY: estimate-check
estimate-check:
	@mkdir -p $(ESTIMATES)
	@$(call stage_env,$(LEVEL)) SDC_FILE=$(LAYOUT_SDC_$(LEVEL)) ROUTE_STEPS=$(ROUTE_STEPS) STAGE=$(STAGE) WIRES=$(WIRES) \
	    OUT=$(ESTIMATES)/$(LEVEL)_$(STAGE)_$(WIRES) $(PNR) flow/estimate_check.tcl > $(ESTIMATES)/$(LEVEL)_$(STAGE)_$(WIRES).log 2>&1 \
	    || { tail -n 20 $(ESTIMATES)/$(LEVEL)_$(STAGE)_$(WIRES).log; exit 1; }
	@grep -E '^estimate check: ' $(ESTIMATES)/$(LEVEL)_$(STAGE)_$(WIRES).log

# Static IR drop of both levels in the func and shift cases at 1.25 times peak power, with IR maps
IR_INPUTS = $(foreach level,$(LEVELS),$(foreach file,final.odb final.v final_typical.spef,$(BUILD)/$(level)/$(file))) \
    $(BUILD)/rtu/power_sources.toml $(BUILD)/rtu_slice/rtu_slice_typical.lib
IR_DROP = FLOW_HOME=$(FLOW_HOME) VT_FLAVORS="$(VT_FLAVORS)" THREADS=$(THREADS) python3 scripts/ir_drop.py \
    --build $(BUILD) --out $(BUILD)/ir --pnr "$(PNR)" --simulate "$(IR_SIM)" --activity="$(IR_ACTIVITY)" --kit $(ASAP7)

ir-drop: $(IR_INPUTS)
	@$(IR_DROP)

# The same with the slice at ten times its power, which must fail
ir-drop-self-test: $(foreach file,final.odb final.v final_typical.spef,$(BUILD)/rtu_slice/$(file))
	@$(IR_DROP) --self-test

# Targets that sign-off does not measure: result-to-bin latency, SLVT share, utilization and scan chains
TARGETS_INPUTS = $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.v $(BUILD)/$(level)/final.def \
    $(BUILD)/$(level)/scan_chains.tsv) $(BUILD)/rtu_slice/1_synth.v $(SLICE_VIEWS)
TARGETS_RUN = python3 scripts/check_targets.py --build $(BUILD) --out $(BUILD)/targets --simulate "$(SIM)" --kit $(ASAP7)

targets: $(TARGETS_INPUTS)
	@$(TARGETS_RUN)

# The same checks fed bad inputs, each of which must fail
targets-self-test: $(TARGETS_INPUTS)
	@$(TARGETS_RUN) --self-test

# Result-to-bin latency alone, which needs only the RTL
latency:
	@$(TARGETS_RUN) --only latency

# Floorplan and scan targets of each level on its placed and routed DEF, against the flow's settings, and at the top
# against the south pin order and the feed points that the grid stage wrote
# The DEFs are not prerequisites, so that the run never starts the layout stages. A missing input fails it.
FLOORPLAN_LEVELS ?= $(LEVELS)
FLOORPLAN_STAGES ?= 6_place final
FLOORPLAN_INPUTS_rtu_slice = --flow flow
FLOORPLAN_INPUTS_rtu = --flow flow --order flow/rtu/south_order.txt --sources $(BUILD)/rtu/power_sources.toml \
    --lef $(BUILD)/rtu_slice/rtu_slice.lef
floorplan_check = python3 scripts/check_floorplan.py $(1) $(BUILD)/$(1)/$(2).def $(FLOORPLAN_INPUTS_$(1)) \
    $(if $(filter final,$(2)),--routed)

floorplan-check:
	@status=0; $(foreach level,$(FLOORPLAN_LEVELS),$(foreach stage,$(FLOORPLAN_STAGES),\
	    $(call floorplan_check,$(level),$(stage)) || status=1;)) exit $$status

# The stored cases, then copies of each level's routed DEF with one fault each, which must fail: two south pins
# swapped, a west or port edge pin moved north, a signal wire above the level's top layer, a pin above it, a memory
# turned, a chain cut, the nets left out and, at the top, a feed point moved
# The top's routed DEF takes about four minutes, since each copy is read in full.
FLOORPLAN_SELF_TEST_STAGES ?= final

floorplan-check-self-test:
	@status=0; python3 scripts/check_floorplan.py --self-test || status=1; \
	    $(foreach level,$(FLOORPLAN_LEVELS),$(foreach stage,$(FLOORPLAN_SELF_TEST_STAGES),\
	    $(call floorplan_check,$(level),$(stage)) --self-test || status=1;)) exit $$status

# Proofs that the directory wrapper's BIST read, stuck on in a copy, changes no port, each run with a variant
# that must fail
PROOF_SECONDS ?= 300

.PHONY: proofs
proofs:
	@BUILD_DIR=$(BUILD)/formal PROOF_SECONDS=$(PROOF_SECONDS) sh formal/run.sh

# Four-state simulation of the top's RTL: no control output unknown after reset
xcheck:
	@BUILD_DIR=$(BUILD)/xcheck sh tests/xcheck/run.sh

# The same with one control output reset to X, which must fail
xcheck-self-test:
	@BUILD_DIR=$(BUILD)/xcheck sh tests/xcheck/run.sh --self-test

# Stages of LEVEL
ABSTRACT_rtu_slice = $(SLICE_VIEWS) $(SLICE_CORNER_VIEWS) $(SLICE_MODE_VIEWS)
ABSTRACT_rtu = $(TOP_VIEWS) $(TOP_CORNER_VIEWS)
.PHONY: bist-sim bist-sim-self-test floorplan-check floorplan-check-self-test doc-images latency ir-drop ir-drop-self-test flat-timing flat-timing-self-test targets targets-self-test xcheck xcheck-self-test handoff handoff-self-test handoff-check handoff-check-self-test ci tools-check synth floorplan scan pins pdn place picture abstract check equiv scan-sim scan-sim-self-test ci-flow model signoff clean FORCE
synth: $(BUILD)/$(LEVEL)/1_synth.v
floorplan: $(BUILD)/$(LEVEL)/2_floorplan.odb
scan: $(BUILD)/$(LEVEL)/3_scan.odb
pins: $(BUILD)/$(LEVEL)/4_pins.odb
pdn: $(BUILD)/$(LEVEL)/5_pdn.odb
place: $(BUILD)/$(LEVEL)/6_place.odb
picture: $(PICTURES)/$(LEVEL)_placed.png
abstract: $(ABSTRACT_$(LEVEL))
check: $(BUILD)/$(LEVEL)/check.ok
equiv: $(BUILD)/$(LEVEL)/equiv.ok

# Continuous integration, the README's test command
ci:
	THREADS=$(THREADS) BUILD=$(BUILD) bash scripts/ci.sh

# The slice through placement and its checks, its views, which route it, its chains, and the netlist against the RTL
ci-flow:
	$(MAKE) place check abstract scan-sim equiv LEVEL=rtu_slice

# Test inputs from the reference model, and its self-test
model:
	python3 model/rtu_model.py
	python3 model/test_rtu_model.py

# Sign-off of every level: the slice to GDS and its sign-off, the top to GDS and the project's own checks of the
# routed unit beside it (placement checks, chains, four states, targets, flat timing, IR drop, memory BIST), then the
# top's sign-off, whose check of levels needs the slice's verdict when it starts, and the cell growth record
# SIGNOFF_FLAGS=--release applies the release bars, and compares the figures with runs/signoff.csv, which every
# other run writes.
SIGNOFF_FLAGS ?=

signoff:
	THREADS=$(THREADS) BUILD=$(BUILD) SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" bash scripts/signoff.sh

clean:
	rm -rf $(BUILD)/rtu_slice $(BUILD)/rtu $(PICTURES)
-include flow/route.mk
