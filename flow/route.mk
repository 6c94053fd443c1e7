# Layout stages after placement

# Views that the stages read besides the checkpoint: the fast corner comes in here, and at the top the slice's
ROUTE_INPUTS_rtu_slice = flow/setup.tcl
# The top's tree also takes the slice's own clock insertion from its final summary.
ROUTE_INPUTS_rtu = flow/setup.tcl $(SLICE_VIEWS) $(SLICE_CORNER_VIEWS) $(BUILD)/rtu_slice/reports/final_summary.rpt
ROUTE_SCRIPTS = flow/route_setup.tcl $(ROUTE_STEPS)

# Layouts and views that the final stream takes in
KLAYOUT_TECH = $(ASAP7)/KLayout/asap7.lyt
CELL_LEFS = $(ASAP7)/lef/asap7_tech_1x_201209.lef \
    $(foreach flavor,$(VT_FLAVORS),$(ASAP7)/lef/asap7sc7p5t_28_$(flavor:VT=)_1x_220121a.lef)
CELL_GDS = $(foreach flavor,$(VT_FLAVORS),$(ASAP7)/gds/asap7sc7p5t_28_$(flavor:VT=)_220121a.gds)
STREAM_LEFS_rtu_slice = $(CELL_LEFS) $(foreach master,$(SRAM_MASTERS),$(ASAP7)/lef/$(master).lef)
STREAM_LEFS_rtu = $(STREAM_LEFS_rtu_slice) $(BUILD)/rtu_slice/rtu_slice.lef
STREAM_GDS_rtu_slice = $(CELL_GDS)
STREAM_GDS_rtu = $(CELL_GDS) $(BUILD)/rtu_slice/final.gds

# The SRAMs have no layout of their own, only their LEF views.
STREAM_EMPTY = fake.*

# Run one stage after placement of level $(1) as stage $(2)
define run_route_stage
	@echo "stage: $(1) $(2)"
	@$(call stage_env,$(1)) SDC_FILE=$(LAYOUT_SDC_$(1)) ROUTE_STEPS=$(ROUTE_STEPS) $(3) \
	    > $(BUILD)/$(1)/logs/$(2).log 2>&1 \
	    || { tail -n 30 $(BUILD)/$(1)/logs/$(2).log; echo "stage: $(1) $(2) failed, see $(BUILD)/$(1)/logs/$(2).log"; exit 1; }
	@grep -E '^(cts|groute|droute|final)(_[a-z]+)?: ' $(BUILD)/$(1)/logs/$(2).log || true
endef

# Stage rules of one level
define route_rules
$$(B_$(1))/7_cts.stamp: $$(B_$(1))/6_place.odb $$(ROUTE_INPUTS_$(1)) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^) flow/cts.tcl flow/scan_restitch.tcl $(ROUTE_SCRIPTS) $$(call sdc_files,$(1)))

$$(B_$(1))/7_cts.odb: $$(B_$(1))/7_cts.stamp
	$$(call run_route_stage,$(1),7_cts,$(PNR) flow/cts.tcl)

$$(B_$(1))/8_groute.stamp: $$(B_$(1))/7_cts.odb $$(ROUTE_INPUTS_$(1)) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^) flow/groute.tcl $(ROUTE_SCRIPTS) $$(call sdc_files,$(1)))

$$(B_$(1))/8_groute.odb: $$(B_$(1))/8_groute.stamp
	$$(call run_route_stage,$(1),8_groute,$(PNR) flow/groute.tcl)

$$(B_$(1))/9_droute.stamp: $$(B_$(1))/8_groute.odb $$(ROUTE_INPUTS_$(1)) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^) flow/droute.tcl $(ROUTE_SCRIPTS) $$(call sdc_files,$(1)))

$$(B_$(1))/9_droute.odb: $$(B_$(1))/9_droute.stamp
	$$(call run_route_stage,$(1),9_droute,$(PNR) flow/droute.tcl)

$$(B_$(1))/final.stamp: $$(B_$(1))/9_droute.odb $$(ROUTE_INPUTS_$(1)) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^) flow/finish.tcl $(ROUTE_SCRIPTS) $$(call sdc_files,$(1)))

$$(B_$(1))/final.odb: $$(B_$(1))/final.stamp
	$$(call run_route_stage,$(1),final,$(PNR) flow/finish.tcl)

$$(B_$(1))/final.def $$(B_$(1))/final.v $$(foreach corner,slow typical fast,$$(B_$(1))/final_$$(corner).spef) \
    $$(B_$(1))/reports/final_summary.rpt: $$(B_$(1))/final.odb

$$(B_$(1))/stream.stamp: $$(B_$(1))/final.def FORCE
	$$(call stamp,$$(filter-out FORCE,$$^) $$(STREAM_LEFS_$(1)) $$(STREAM_GDS_$(1)) $(KLAYOUT_TECH) flow/merge_gds.py,$(STREAM_EMPTY))

$$(B_$(1))/final.gds: $$(B_$(1))/stream.stamp
	@echo "stage: $(1) stream"
	@python3 flow/merge_gds.py --tech $(KLAYOUT_TECH) --def $$(B_$(1))/final.def --top $(1) \
	    $$(foreach lef,$$(STREAM_LEFS_$(1)),--lef $$(lef)) $$(foreach gds,$$(STREAM_GDS_$(1)),--gds $$(gds)) \
	    --allow-empty '$(STREAM_EMPTY)' --out $$@ > $$(B_$(1))/logs/stream.log 2>&1 \
	    || { tail -n 20 $$(B_$(1))/logs/stream.log; echo "stage: $(1) stream failed"; exit 1; }
	@grep -E '^merge: wrote' $$(B_$(1))/logs/stream.log

$$(B_$(1))/route_picture.stamp: $$(B_$(1))/final.def $$(ROUTE_INPUTS_$(1)) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^) flow/route_picture.tcl)

$(PICTURES)/$(1)_routed.png: $$(B_$(1))/route_picture.stamp
	@mkdir -p $(PICTURES)
	$$(call run_stage,$(1),route_picture,QT_QPA_PLATFORM=offscreen PICTURE=$$@ openroad -no_splash -exit flow/route_picture.tcl)
endef

$(foreach level,$(LEVELS),$(eval $(call route_rules,$(level))))

# Stages of LEVEL
.PHONY: cts groute droute final
cts: $(BUILD)/$(LEVEL)/7_cts.odb
groute: $(BUILD)/$(LEVEL)/8_groute.odb
droute: $(BUILD)/$(LEVEL)/9_droute.odb
final: $(BUILD)/$(LEVEL)/final.odb $(BUILD)/$(LEVEL)/final.gds $(PICTURES)/$(LEVEL)_routed.png
