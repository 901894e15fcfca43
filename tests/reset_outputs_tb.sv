`timescale 1ns/1ps
module reset_outputs_tb;

  localparam int LANES = 8;
  localparam real CORE_PERIOD_NS = 0.66667;
  localparam real RX_PERIOD_NS = 0.6666;
  localparam real PCLK_PERIOD_NS = 10.0;
  localparam int CORE_RESET_CYCLES = 64;  // minimum reset lengths of the specification
  localparam int RX_RESET_CYCLES = 16;
  localparam int APB_RESET_CYCLES = 4;
  localparam int CHECK_CYCLES = 400;      // core cycles watched after the last reset ends

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic [LANES-1:0] rx_clk = '0;
  logic [LANES-1:0] rx_rst_n = '0;
  logic [32*LANES-1:0] rx_data = '1;
  logic [32*LANES-1:0] tx_data;
  logic [223:0] link_in_data = '0;
  logic link_in_valid = 1'b0;
  logic link_in_credit;
  logic [223:0] link_out_data;
  logic link_out_valid;
  logic link_out_credit = 1'b0;
  logic pclk = 1'b0;
  logic presetn = 1'b0;
  logic [11:0] paddr = '0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic scan_clk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [16+LANES:0] scan_in = '0;
  logic [16+LANES:0] scan_out;

  ogma_llr dut (.*);

  // CLOCKS
  // Each lane clock starts at its own phase, since the lanes are asynchronous to the core and to each other.
  always #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;
  always #(PCLK_PERIOD_NS / 2) pclk = ~pclk;
  for (genvar lane = 0; lane < LANES; lane++) begin : g_rx_clock
    initial begin
      #(0.071 * (lane + 1));
      forever #(RX_PERIOD_NS / 2) rx_clk[lane] = ~rx_clk[lane];
    end
  end

  // RESETS
  // All resets are asserted from time zero, with the design in X, and each ends after its minimum length.
  logic resets_done = 1'b0;

  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_rx_reset
    initial begin
      repeat (RX_RESET_CYCLES) @(posedge rx_clk[lane]);
      @(negedge rx_clk[lane]);
      rx_rst_n[lane] = 1'b1;
    end
  end

  initial begin
    repeat (APB_RESET_CYCLES) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
  end

  initial begin
    wait (core_rst_n && presetn && &rx_rst_n);
    resets_done = 1'b1;
  end

  // CHECK
  // Control outputs must never be unknown once every reset has ended. Data outputs are only reported.
  int control_errors = 0;
  int data_unknown_cycles = 0;

  function automatic bit unknown_control();
    return $isunknown({link_in_credit, link_out_valid, pready, pslverr, scan_out});
  endfunction

  // A four-state run starts with the output registers unknown; a run that does not is no test.
  initial begin
    #0.1;
    if (!$isunknown({link_in_credit, link_out_valid, pready, pslverr, tx_data})) begin
      $error("XCHECK FAIL: outputs known before the first clock edge, so the run is not four-state");
    end
  end

  initial begin
    wait (resets_done);
    $display("resets ended at %0.3f ns", $realtime);
    repeat (CHECK_CYCLES) begin
      @(negedge core_clk);
      if (unknown_control()) begin
        control_errors++;
        if (control_errors <= 10) begin
          $display("XCHECK unknown control output at %0.3f ns: link_in_credit %b link_out_valid %b pready %b pslverr %b scan_out %b",
                   $realtime, link_in_credit, link_out_valid, pready, pslverr, scan_out);
        end
      end
      if ($isunknown({tx_data, link_out_data, prdata})) begin
        data_unknown_cycles++;
      end
    end
    $display("data outputs with unknown bits in %0d of %0d cycles (tx_data %0d bits, link_out_data %0d bits, prdata %0d bits at the end)",
             data_unknown_cycles, CHECK_CYCLES, count_unknown(tx_data), count_unknown(link_out_data),
             count_unknown(prdata));
    if (control_errors == 0) begin
      $display("XCHECK PASS: no control output unknown in %0d core cycles after reset", CHECK_CYCLES);
    end else begin
      $error("XCHECK FAIL: control outputs unknown in %0d core cycles after reset", control_errors);
    end
    $finish;
  end

  function automatic int count_unknown(logic [255:0] value);
    int count = 0;
    for (int bit_index = 0; bit_index < 256; bit_index++) begin
      count += $isunknown(value[bit_index]);
    end
    return count;
  endfunction

  // Watchdog
  initial begin
    #(100_000);
    $error("XCHECK FAIL: watchdog, resets never ended");
    $finish;
  end

endmodule
