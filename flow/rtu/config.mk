# Top settings

# The slices are placed from their own layout, so the top is built around them.
PARAMETERS_rtu =
BLACKBOXES_rtu = rtu_slice
CLOCKS_rtu = clk ring_clk scan_clk0 scan_clk1 scan_clk2 scan_clk3
