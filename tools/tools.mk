# Synthesis, layout, simulation and equivalence tools

SYNTH = gatesyn
PNR = laypnr -threads $(THREADS) -no_splash -exit
SIM = poppy sim
EQUIV = eqcheck

# Synthesis
# The script takes its settings from the environment that the stage exports.
SYNTH_RUN = $(SYNTH) tools/synth.tcl

# Scan shift simulation of a placed netlist, to which the script appends its file list
# The kit's cell models run without their timing blocks, which only hold zero delays and checks.
SCAN_SIM = $(SIM) -nospecify --top scan_shift_tb -f

# Gate-level workload runs for the IR-drop activity
# The IR script fills in the file list, and for a run that records activity the scope and the window in ps.
IR_SIM = $(SIM) -nospecify --threads $(THREADS) --top rtu_tb -f {files}
IR_ACTIVITY = --activity {saif} --activity-scope {scope} --activity-from {begin_ps} -timeout {end_ps}

# Memory BIST run of the routed unit
# The script fills in its run folder, which holds the probe include, the top or configuration and the file list.
# For a planted fault it appends BIST_FAULT, which compiles the faulty model copy into a library of its own.
BIST_SIM = $(SIM) -nospecify --threads $(THREADS) +incdir+{work} --top {top} -f {files}
BIST_FAULT = -work {library} {model}

# Layout checks stop at a constraint that matches nothing
PNR_CHECK = laypnr -threads $(THREADS) -no_splash --no-guess -exit
CHECK_HOOK = tools/check_hook.tcl

# Extra placement reports of the layout tool
PLACE_REPORT_HOOK = tools/place_reports.tcl

# Equivalence of the netlist of stage $(2) (1_synth if none is given) with the RTL of level $(1)
# The checker refuses inputs behind a link or in its working folder, so the job runs in the real
# folder and its inputs lie one folder below.
# $(3) holds inputs at constants (such as scan_en: 0), and $(4) names outputs that the RTL ties off and the
# netlist drives, such as stitched scan outputs. They are taken off the reference and off a copy of the netlist,
# since the checker refuses a port that only one side has.
EQUIV_LIBERTY = $(foreach flavor,$(VT_FLAVORS),\
    $(wildcard $(ASAP7)/lib/NLDM/asap7sc7p5t_*_$(flavor)_SS_nldm_2*.lib*)) \
    $(foreach master,$(SRAM_MASTERS),$(ASAP7)/lib/NLDM/$(master).lib)

define EQUIV_RUN
	@rm -rf $(BUILD)/$(1)/equiv && mkdir -p $(BUILD)/$(1)/equiv/in
	@$(SYNTH) ref --top $(1) $(foreach lib,$(EQUIV_LIBERTY),--lib $(lib)) \
	    $(foreach box,$(BLACKBOXES_$(1)),--blackbox $(box)) $(foreach dir,$(INC_$(1)),-I $(dir)) \
	    $(foreach parameter,$(PARAMETERS_$(1)),-G $(parameter)) $(foreach port,$(4),--remove-port $(port)) --threads $(THREADS) \
	    --findings $(BUILD)/$(1)/equiv/in/ref.findings -o $(BUILD)/$(1)/equiv/in/ref.v $(RTL_$(1)) \
	    > $(BUILD)/$(1)/logs/equiv_ref.log 2>&1 || { tail -n 20 $(BUILD)/$(1)/logs/equiv_ref.log; exit 1; }
	@sed -z -E -e '' $(foreach port,$(4),-e 's/,\s*$(port)\b([^[_0-9A-Za-z])/\1/' \
	    -e 's/\n(\s*)output(\s*\[[0-9]+:[0-9]+\])?\s+$(port);/\n\1wire\2 $(port);/') \
	    $(BUILD)/$(1)/$(or $(2),1_synth).v > $(BUILD)/$(1)/equiv/in/net.v
	@cp -r $(BUILD)/$(1)/stages $(BUILD)/$(1)/equiv/in/stages
	@sed -e 's|@TOP@|$(1)|' -e 's|@THREADS@|$(THREADS)|' \
	    -e "s|@LIBERTY@|$(subst $(space),$(comma) ,$(strip $(foreach lib,$(EQUIV_LIBERTY),'$(lib)')))|" \
	    -e "s|@CLOCKS@|$(subst $(space),$(comma) ,$(strip $(foreach clock,$(CLOCKS_$(1)),'$(clock)')))|" \
	    tools/equiv.yaml.in > $(BUILD)/$(1)/equiv/job.yaml
	@$(if $(3),echo 'constants: {$(3)}' >> $(BUILD)/$(1)/equiv/job.yaml,true)
	@echo "equiv: $(1) $(or $(2),1_synth).v against the RTL$(if $(3), with $(3) held)"
	@cd $$(realpath $(BUILD)/$(1)/equiv) && $(EQUIV) --config job.yaml > equiv.out 2>&1 \
	    || { tail -n 30 equiv.out; echo "equiv: $(1) is not proved equal to its RTL"; exit 1; }
	@tail -n 1 $(BUILD)/$(1)/equiv/equiv.out
endef

# Tools that CI needs on the machine
TOOL_COMMANDS = gatesyn laypnr eqcheck poppy openroad verilator signoff

tools-check:
	@for tool in $(TOOL_COMMANDS); do \
	    command -v $$tool > /dev/null || { echo "tools: $$tool is not installed on this machine"; exit 1; }; \
	done
	@echo "tools: all present"

# Steps of the layout tool after placement, which the stage scripts source
ROUTE_STEPS = tools/route_steps.tcl
