// Round-robin pick

module slice_round_robin #(
  parameter int WIDTH = 128
) (
  input  logic [WIDTH-1:0]         bits,
  input  logic [$clog2(WIDTH)-1:0] start,
  output logic                     found,
  output logic [$clog2(WIDTH)-1:0] index
);

  localparam int INDEX_W = $clog2(WIDTH);

  logic [WIDTH-1:0]   upper;
  logic               upper_found;
  logic [INDEX_W-1:0] upper_index;
  logic [INDEX_W-1:0] any_index;

  // mark the positions at or above the start
  assign upper = {WIDTH{1'b1}} << start;

  // prefer the first bit from the start, else wrap to the lowest
  slice_find_first #(.WIDTH(WIDTH)) u_upper (
    .bits  (bits & upper),
    .found (upper_found),
    .index (upper_index)
  );

  slice_find_first #(.WIDTH(WIDTH)) u_any (
    .bits  (bits),
    .found (found),
    .index (any_index)
  );

  assign index = upper_found ? upper_index : any_index;

endmodule
