# Slice settings

PARAMETERS_rtu_slice =
BLACKBOXES_rtu_slice =
CLOCKS_rtu_slice = clk scan_clk
