# Slice functional mode

# core clock
create_clock -name clk -period 1176 [get_ports clk]

# Hold the test inputs and the BIST select low, so that the core clock and the functional memory ports are timed.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports bist_mode]

set constraints [file dirname [info script]]
source $constraints/common.sdc
source $constraints/core_ports.sdc
