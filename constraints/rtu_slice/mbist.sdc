# Slice memory BIST mode

# core clock
create_clock -name clk -period 1176 [get_ports clk]

# Hold the test inputs low and the BIST select high, so that the BIST engine's paths into the memories are timed.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports bist_mode]

set constraints [file dirname [info script]]
source $constraints/common.sdc
source $constraints/core_ports.sdc
