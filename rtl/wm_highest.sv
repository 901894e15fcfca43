// Highest received number: the newest accepted number of each lane, scanned one lane at a time.
module wm_highest #(
  parameter int LANES = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic window_clear,
  input  logic [LANES-1:0] accept,
  input  logic [12*LANES-1:0] accept_seq,
  input  logic [11:0] drain,
  output logic [11:0] highest
);

  logic [12*LANES-1:0] lane_high_q;
  logic [2:0] scan_lane_q;
  logic [11:0] candidate_q;
  logic [11:0] candidate_rel_q;
  logic [11:0] highest_rel_q;
  logic [11:0] drain_ref_q;

  // NEWEST PER LANE
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [11:0] seq;
    logic [11:0] distance;

    assign seq = accept_seq[12*lane +: 12];
    assign distance = seq - lane_high_q[12*lane +: 12];

    always_ff @(posedge clk) begin
      if (!rst_n || window_clear) begin
        lane_high_q[12*lane +: 12] <= 12'd4095;
      end else if (accept[lane] && !distance[11] && distance != 12'd0) begin
        lane_high_q[12*lane +: 12] <= seq;
      end
    end
  end

  // SCAN
  // Distances are taken from drain - 1, so that drain - 1 counts as 0 and a value above 2048 means
  // behind the drain pointer. A lane is read, measured and compared in three cycles, and the
  // next lane only after that, so each compare sees the result of the one before.
  logic [1:0] scan_phase_q;
  logic candidate_valid;
  logic highest_behind;

  assign candidate_valid = candidate_rel_q <= 12'd2048;
  assign highest_behind = highest_rel_q > 12'd2048;

  always_ff @(posedge clk) begin
    if (!rst_n || window_clear) begin
      scan_lane_q <= '0;
      scan_phase_q <= '0;
      highest <= 12'd4095;
    end else begin
      scan_phase_q <= (scan_phase_q == 2'd2) ? 2'd0 : scan_phase_q + 2'd1;
      if (scan_phase_q == 2'd2) begin
        scan_lane_q <= (scan_lane_q == 3'(LANES - 1)) ? 3'd0 : scan_lane_q + 3'd1;
        if (candidate_valid && (highest_behind || candidate_rel_q > highest_rel_q)) begin
          highest <= candidate_q;
        end else if (highest_behind) begin
          highest <= drain_ref_q;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (scan_phase_q == 2'd0) begin
      candidate_q <= lane_high_q[12*scan_lane_q +: 12];
      drain_ref_q <= drain - 12'd1;
    end
    if (scan_phase_q == 2'd1) begin
      candidate_rel_q <= candidate_q - drain_ref_q;
      highest_rel_q <= highest - drain_ref_q;
    end
  end

endmodule
