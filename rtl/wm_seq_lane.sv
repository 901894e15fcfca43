// Lane of a sequence number, the number modulo LANES.
module wm_seq_lane #(
  parameter int LANES = 8
) (
  input  logic [11:0] seq,
  output logic [2:0] lane
);

  if ((LANES & (LANES - 1)) == 0) begin : g_wiring
    assign lane = 3'(seq & 12'(LANES - 1));
  end else begin : g_residue
    // seq = 64 * high + low, so the residue combines the residues of the two halves
    localparam int HIGH_WEIGHT = 64 % LANES;

    logic [2:0] high_residue;
    logic [2:0] low_residue;
    logic [5:0] combined;

    assign high_residue = 3'(seq[11:6] % 6'(LANES));
    assign low_residue = 3'(seq[5:0] % 6'(LANES));
    assign combined = 6'(high_residue) * 6'(HIGH_WEIGHT) + 6'(low_residue);
    assign lane = 3'(combined % 6'(LANES));
  end

endmodule
