# Top memory BIST mode

# core and ring clocks
create_clock -name clk -period 1176 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# Hold the test inputs low, so that both clock multiplexers select the functional clocks.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The shift clocks stand still outside shift. Hold them low, because they also reach the slices' own clock multiplexers.
set_case_analysis 0 [get_ports {scan_clk0 scan_clk1 scan_clk2 scan_clk3}]

# Hold BIST_CTRL.MODE high, so that every memory wrapper takes the accesses of the BIST engine.
# The register is found by name, and a flop with only QN shows its stored value inverted there.
set mode_pin [get_pins -of_objects [get_cells u_registers.bist_mode*] -filter "direction == output"]
set_case_analysis [expr {[string match */QN [get_property $mode_pin full_name]] ? 0 : 1}] $mode_pin

set constraints [file dirname [info script]]
source $constraints/common.sdc
source $constraints/core_ports.sdc
source $constraints/ring_ports.sdc
