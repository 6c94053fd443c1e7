# Slice scan capture mode

# core clock
create_clock -name clk -period 1176 [get_ports clk]

# Hold test_mode high and scan_en low, so that the flops capture their functional inputs on the core clock.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

set constraints [file dirname [info script]]
source $constraints/common.sdc
source $constraints/core_ports.sdc
