// First set request at or after a start index, wrapping round to index 0.
module wm_ring_first #(
  parameter int WIDTH = 32,
  parameter int INDEX_W = 5
) (
  input  logic [WIDTH-1:0] request,
  input  logic [INDEX_W-1:0] start,
  output logic found,
  output logic wrapped,
  output logic [INDEX_W-1:0] index,
  output logic [WIDTH-1:0] onehot
);

  // lowest set bit, with a logarithmic prefix OR
  function automatic logic [WIDTH-1:0] lowest(input logic [WIDTH-1:0] vector);
    logic [WIDTH-1:0] below;
    below = vector << 1;
    for (int shift = 1; shift < WIDTH; shift = shift * 2) begin
      below = below | (below << shift);
    end
    return vector & ~below;
  endfunction

  logic [WIDTH-1:0] upper_mask;
  logic [WIDTH-1:0] upper;
  logic found_upper;

  always_comb begin
    for (int position = 0; position < WIDTH; position++) begin
      upper_mask[position] = INDEX_W'(position) >= start;
    end
  end

  assign upper = request & upper_mask;
  assign found_upper = |upper;
  assign found = |request;
  assign wrapped = found && !found_upper;
  assign onehot = found_upper ? lowest(upper) : lowest(request);

  // ENCODE
  always_comb begin
    index = '0;
    for (int position = 0; position < WIDTH; position++) begin
      if (onehot[position]) begin
        index = index | INDEX_W'(position);
      end
    end
  end

endmodule
