// Retry buffer: the send window in eight banks of two 256x128 SRAMs, with write and read pipelines.
module retry_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,         // only enables the checks
  input  logic         flush,
  input  logic         wr_valid,
  input  logic [11:0]  wr_seq,
  input  logic [223:0] wr_payload,
  input  logic         rd_valid,
  input  logic [11:0]  rd_seq,
  output logic         rd_data_valid,
  output logic [11:0]  rd_data_seq,
  output logic [223:0] rd_data_payload,
  output logic [7:0]   bank_rd_valid,
  output logic [1887:0] bank_rd_data       // {seq, payload} of bank b at [236*b +: 236]
);

  localparam int BANKS = 8;

  logic [BANKS-1:0]             read_valid;
  logic [BANKS-1:0][235:0]      read_term;

  // WRITE DATA REGISTER
  // One register drives the write data pins of every bank. A bank writes in the cycle after its
  // write is issued, and the register holds that write for exactly this cycle.
  logic [235:0] write_data;                    // {seq, payload}

  always_ff @(posedge clk) begin
    write_data <= {wr_seq, wr_payload};
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    // REQUESTS AT THIS BANK
    logic write_hit;
    logic read_hit;
    logic issue_read;
    logic read_wait;
    logic [7:0] read_wait_address;
    logic [7:0] read_address;

    assign write_hit = wr_valid && (wr_seq[2:0] == 3'(bank));
    assign read_hit = rd_valid && (rd_seq[2:0] == 3'(bank));

    // The write goes first; a read meeting it waits one cycle in the read request register
    assign issue_read = !write_hit && (read_wait || read_hit) && !flush;
    assign read_address = read_wait ? read_wait_address : rd_seq[10:3];

    always_ff @(posedge clk) begin
      if (!rst_n || flush) begin
        read_wait <= 1'b0;
      end else if (issue_read) begin
        read_wait <= read_wait && read_hit;
      end else begin
        read_wait <= read_wait || read_hit;
      end
    end

    always_ff @(posedge clk) begin
      if (read_hit) begin
        read_wait_address <= rd_seq[10:3];
      end
    end

    // The request register holds one read; reads come at least 4 cycles apart
    always_ff @(posedge clk) begin
      if (rst_n && !test_mode) begin
        assert (!(read_wait && read_hit && write_hit));
      end
    end

    // SRAM INPUT REGISTERS
    logic         sram_ce;
    logic         sram_we;
    logic [7:0]   sram_address;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        sram_ce <= 1'b0;
        sram_we <= 1'b0;
      end else begin
        sram_ce <= write_hit || issue_read;
        sram_we <= write_hit;
      end
    end

    always_ff @(posedge clk) begin
      if (write_hit) begin
        sram_address <= wr_seq[10:3];
      end else if (issue_read) begin
        sram_address <= read_address;
      end
    end

    // MACROS
    logic [127:0] rdata_low;
    logic [127:0] rdata_high;

    sram_256x128 u_sram_low (
      .clk   (clk),
      .ce    (sram_ce),
      .we    (sram_we),
      .addr  (sram_address),
      .wdata (write_data[127:0]),
      .rdata (rdata_low)
    );

    sram_256x128 u_sram_high (
      .clk   (clk),
      .ce    (sram_ce),
      .we    (sram_we),
      .addr  (sram_address),
      .wdata ({20'd0, write_data[235:128]}),
      .rdata (rdata_high)
    );

    // READ PIPELINE
    // Reads in flight are dropped at a flush, so no flit of the old session is replayed.
    logic         read_issued;
    logic         read_returned;
    logic         read_held;
    logic         read_clk;
    logic [235:0] read_data;

    always_ff @(posedge clk) begin
      if (!rst_n || flush) begin
        read_issued <= 1'b0;
        read_returned <= 1'b0;
        read_held <= 1'b0;
      end else begin
        read_issued <= issue_read;
        read_returned <= read_issued;
        read_held <= read_returned;
      end
    end

    clock_gate u_read_gate (
      .clk         (clk),
      .enable      (read_returned),
      .test_enable (scan_en),
      .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
      read_data <= {rdata_high[107:0], rdata_low};
    end

    assign read_valid[bank] = read_held;
    assign bank_rd_valid[bank] = read_held;
    assign bank_rd_data[236*bank +: 236] = read_data;
    assign read_term[bank] = read_held ? read_data : 236'd0;
  end

  // READ DATA
  logic [235:0] read_gather;

  always_comb begin
    read_gather = 236'd0;
    for (int bank = 0; bank < BANKS; bank++) begin
      read_gather = read_gather | read_term[bank];
    end
  end

  assign rd_data_valid = (read_valid != '0);
  assign rd_data_seq = read_gather[235:224];
  assign rd_data_payload = read_gather[223:0];

  // CHECKS
  // test_mode holds rst_n inactive while the flops shift, so the checks also wait for functional mode.
  always_ff @(posedge clk) begin
    if (rst_n && !test_mode) begin
      assert ((read_valid & (read_valid - 8'd1)) == 8'd0);
    end
  end

endmodule
