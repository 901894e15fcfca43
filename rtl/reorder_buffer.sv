// Reorder buffer: the receive window in eight 256x256 SRAM banks, lane writes and the pipelined drain.
module reorder_buffer #(
  parameter int LANES = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 test_mode,     // only enables the checks
  input  logic                 flush,
  input  logic [LANES-1:0]     lane_valid,
  input  logic [12*LANES-1:0]  lane_seq,
  input  logic [224*LANES-1:0] lane_payload,
  input  logic [LANES-1:0]     lane_accept,
  input  logic                 drain_valid,
  input  logic [11:0]          drain_seq,
  output logic [7:0]           write_landed,
  output logic [63:0]          landed_addr,
  output logic                 link_out_valid,
  output logic [223:0]         link_out_data
);

  localparam int BANKS = 8;

  // Lanes whose numbers share the low bits of gcd(LANES, 8) can meet at one bank
  function automatic int lane_bank_gcd();
    int a;
    int b;
    int r;
    a = LANES;
    b = BANKS;
    while (b != 0) begin
      r = a % b;
      a = b;
      b = r;
    end
    return a;
  endfunction

  localparam int SHARED_GCD = lane_bank_gcd();
  localparam logic [2:0] KNOWN_BITS = 3'(SHARED_GCD - 1);

  // LANE LATCHES
  // A lane's flit is latched at lane_valid and stays until its bank write is issued. The next
  // flit of the lane comes at least 8 cycles later, and the write is issued by then.
  logic [LANES-1:0]         pending;
  logic [LANES-1:0]         request;
  logic [LANES-1:0]         granted;
  logic [LANES-1:0][10:0]   latch_seq;
  logic [LANES-1:0][223:0]  latch_payload;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic         latch_clk;
    logic [10:0]  seq;
    logic [223:0] payload;

    clock_gate u_latch_gate (
      .clk         (clk),
      .enable      (lane_valid[lane]),
      .test_enable (scan_en),
      .gated_clk   (latch_clk)
    );

    always_ff @(posedge latch_clk) begin
      seq <= lane_seq[12*lane +: 11];
      payload <= lane_payload[224*lane +: 224];
    end

    assign latch_seq[lane] = seq;
    assign latch_payload[lane] = payload;
  end

  assign request = (pending | lane_accept) & {LANES{!flush}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      pending <= request & ~granted;
    end
  end

  // BANKS
  logic [BANKS-1:0][LANES-1:0] bank_grant;
  logic [BANKS-1:0]            read_held;
  logic [BANKS-1:0][223:0]     read_term;

  always_comb begin
    granted = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      granted = granted | bank_grant[bank];
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    // LANE-TO-BANK SELECT
    logic [LANES-1:0] want;
    logic [LANES-1:0] grant;
    logic             drain_hit;
    logic             write_go;
    logic [7:0]       write_address;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_want
      if ((lane % SHARED_GCD) == (bank % SHARED_GCD)) begin : g_candidate
        assign want[lane] = request[lane] && (((latch_seq[lane][2:0] ^ 3'(bank)) & ~KNOWN_BITS) == 3'd0);
      end else begin : g_other
        assign want[lane] = 1'b0;
      end
    end

    assign drain_hit = drain_valid && (drain_seq[2:0] == 3'(bank));

    if (LANES / SHARED_GCD <= 1) begin : g_single
      assign grant = drain_hit ? '0 : want;
    end else begin : g_round_robin
      // Round robin among the lanes that share this bank: while a write waits, every other
      // lane is served at most once, and the bank sees at most one drain read in 8 cycles.
      logic [2:0]       last_grant;
      logic [LANES-1:0] grant_above;
      logic [LANES-1:0] grant_lowest;
      logic             found_above;
      logic             found_lowest;

      always_comb begin
        grant_above = '0;
        grant_lowest = '0;
        found_above = 1'b0;
        found_lowest = 1'b0;
        for (int lane = 0; lane < LANES; lane++) begin
          if (want[lane] && (3'(lane) > last_grant) && !found_above) begin
            grant_above[lane] = 1'b1;
            found_above = 1'b1;
          end
          if (want[lane] && !found_lowest) begin
            grant_lowest[lane] = 1'b1;
            found_lowest = 1'b1;
          end
        end
      end

      assign grant = drain_hit ? '0 : (found_above ? grant_above : grant_lowest);

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          last_grant <= 3'd0;
        end else begin
          for (int lane = 0; lane < LANES; lane++) begin
            if (grant[lane]) begin
              last_grant <= 3'(lane);
            end
          end
        end
      end
    end

    assign bank_grant[bank] = grant;
    assign write_go = (grant != '0);

    always_comb begin
      write_address = 8'd0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (grant[lane]) begin
          write_address = write_address | latch_seq[lane][10:3];
        end
      end
    end

    // SRAM INPUT REGISTERS
    // The drain read has priority; a write it meets stays pending in its lane latch.
    logic         sram_ce;
    logic         sram_we;
    logic [7:0]   sram_address;
    logic [223:0] sram_wdata;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        sram_ce <= 1'b0;
        sram_we <= 1'b0;
      end else begin
        sram_ce <= drain_hit || write_go;
        sram_we <= write_go;
      end
    end

    always_ff @(posedge clk) begin
      if (drain_hit) begin
        sram_address <= drain_seq[10:3];
      end else if (write_go) begin
        sram_address <= write_address;
      end
    end

    if (LANES == BANKS) begin : g_direct
      // Lane b writes only bank b, so its latch drives the write data pins
      assign sram_wdata = latch_payload[bank];
    end else begin : g_write_buffer
      logic         wdata_clk;
      logic [223:0] write_payload;

      always_comb begin
        write_payload = 224'd0;
        for (int lane = 0; lane < LANES; lane++) begin
          if (grant[lane]) begin
            write_payload = write_payload | latch_payload[lane];
          end
        end
      end

      clock_gate u_wdata_gate (
        .clk         (clk),
        .enable      (write_go),
        .test_enable (scan_en),
        .gated_clk   (wdata_clk)
      );

      always_ff @(posedge wdata_clk) begin
        sram_wdata <= write_payload;
      end
    end

    assign write_landed[bank] = sram_we;
    assign landed_addr[8*bank +: 8] = sram_address;

    // MACRO
    logic [255:0] rdata;

    sram_256x256 u_sram (
      .clk   (clk),
      .ce    (sram_ce),
      .we    (sram_we),
      .addr  (sram_address),
      .wdata ({32'd0, sram_wdata}),
      .rdata (rdata)
    );

    // READ REGISTER
    // The register holds zero outside its one valid cycle, so the bank gather is a plain OR and
    // read_ready does not fan out to every data bit.
    logic         read_issued;
    logic         read_returned;
    logic         read_ready;
    logic         read_clk;
    logic [223:0] read_data;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_issued <= 1'b0;
        read_returned <= 1'b0;
        read_ready <= 1'b0;
      end else begin
        read_issued <= drain_hit;
        read_returned <= read_issued;
        read_ready <= read_returned;
      end
    end

    clock_gate u_read_gate (
      .clk         (clk),
      .enable      (read_returned || read_ready || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
      if (!rst_n || !read_returned) begin
        read_data <= 224'd0;
      end else begin
        read_data <= rdata[223:0];
      end
    end

    assign read_held[bank] = read_ready;
    assign read_term[bank] = read_data;
  end

  // BANK SELECT REGISTER
  logic         select_valid;
  logic         select_clk;
  logic [223:0] select_data;
  logic [223:0] gather;

  always_comb begin
    gather = 224'd0;
    for (int bank = 0; bank < BANKS; bank++) begin
      gather = gather | read_term[bank];
    end
  end

  clock_gate u_select_gate (
    .clk         (clk),
    .enable      (read_held != '0),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    select_data <= gather;
  end

  // LINK OUT PORT REGISTERS
  logic port_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      link_out_valid <= 1'b0;
    end else begin
      select_valid <= (read_held != '0);
      link_out_valid <= select_valid;
    end
  end

  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (select_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (!rst_n) begin
      link_out_data <= 224'd0;
    end else begin
      link_out_data <= select_data;
    end
  end

  // CHECKS
  // A lane latch is never reloaded while its flit still waits for the bank. test_mode holds rst_n inactive
  // while the flops shift, so the checks also wait for functional mode.
  always_ff @(posedge clk) begin
    if (rst_n && !test_mode) begin
      assert ((lane_valid & request & ~granted) == '0);
      assert ((lane_accept & pending) == '0);
      assert ((read_held & (read_held - 8'd1)) == 8'd0);
    end
  end

endmodule
