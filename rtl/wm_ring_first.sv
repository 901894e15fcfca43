// First set request at or after a start index, wrapping round to index 0.
module wm_ring_first #(
  parameter int WIDTH = 32,
  parameter int INDEX_W = 5
) (
  input  logic [WIDTH-1:0] request,
  input  logic [WIDTH-1:0] upper_mask,   // positions at or above the start index
  output logic found,
  output logic wrapped,
  output logic [INDEX_W-1:0] index,
  output logic [WIDTH-1:0] onehot
);

  localparam int SIZE = 1 << INDEX_W;       // WIDTH rounded up to a power of two
  localparam int LEVELS = INDEX_W + 1;

  // lowest set bit, with a logarithmic prefix OR
  function automatic logic [WIDTH-1:0] lowest(input logic [WIDTH-1:0] vector);
    logic [WIDTH-1:0] below;
    below = vector << 1;
    for (int shift = 1; shift < WIDTH; shift = shift * 2) begin
      below = below | (below << shift);
    end
    return vector & ~below;
  endfunction

  logic [WIDTH-1:0] upper;
  logic found_upper;

  assign upper = request & upper_mask;
  assign found_upper = |upper;
  assign found = |request;
  assign wrapped = found && !found_upper;
  assign onehot = found_upper ? lowest(upper) : lowest(request);

  // ENCODE
  // The index comes from its own priority tree over the upper positions followed by all
  // positions, rather than from the one-hot vector, to keep the search shallow.
  logic [2*SIZE-1:0] doubled;
  logic [2*SIZE-1:0] node_valid [LEVELS+1];
  logic [LEVELS-1:0] node_index [LEVELS+1][2*SIZE];

  assign doubled = {(2*SIZE)'(request) << SIZE} | (2*SIZE)'(upper);

  always_comb begin
    for (int level = 0; level <= LEVELS; level++) begin
      node_valid[level] = '0;
      for (int node = 0; node < 2 * SIZE; node++) begin
        node_index[level][node] = '0;
      end
    end
    node_valid[0] = doubled;
    for (int level = 0; level < LEVELS; level++) begin
      for (int node = 0; node < (2 * SIZE) >> (level + 1); node++) begin
        node_valid[level + 1][node] = node_valid[level][2 * node] || node_valid[level][2 * node + 1];
        if (node_valid[level][2 * node]) begin
          node_index[level + 1][node] = node_index[level][2 * node];
        end else begin
          node_index[level + 1][node] = node_index[level][2 * node + 1] | (LEVELS'(1) << level);
        end
      end
    end
  end

  assign index = found ? node_index[LEVELS][0][INDEX_W-1:0] : '0;

endmodule
