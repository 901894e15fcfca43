`timescale 1ns/1ps
module scan_shift_tb;

  localparam int LANES = 8;
  `include "scan_chains.svh"
  localparam real SCAN_PERIOD_NS = 10.0;
  localparam int EXTRA_CYCLES = 100;      // bits checked at the end of the longest chain

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic [LANES-1:0] rx_clk = '0;
  logic [LANES-1:0] rx_rst_n = '1;
  logic [32*LANES-1:0] rx_data = '0;
  logic [32*LANES-1:0] tx_data;
  logic [223:0] link_in_data = '0;
  logic link_in_valid = 1'b0;
  logic link_in_credit;
  logic [223:0] link_out_data;
  logic link_out_valid;
  logic link_out_credit = 1'b0;
  logic pclk = 1'b0;
  logic presetn = 1'b1;
  logic [11:0] paddr = '0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic scan_clk = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [16+LANES:0] scan_in = '0;
  logic [16+LANES:0] scan_out;

  ogma_llr dut (.*);

  // PATTERN
  function automatic int longest_chain();
    int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;
    end
    return longest;
  endfunction

  localparam int CYCLES = longest_chain() + EXTRA_CYCLES;

  // Bit of chain at a shift cycle, from a hash so that neighbouring chains and cycles differ
  function automatic logic pattern_bit(int chain, int cycle);
    logic [31:0] value;
    value = (cycle * 32'h9E37_79B1) ^ (chain * 32'h85EB_CA6B) ^ 32'h5BD1_E995;
    value = value ^ (value >> 15);
    value = value * 32'h2C1B_3C6D;
    return value[17];
  endfunction

  // SHIFT
  int checked [CHAINS];
  int mismatches = 0;

  initial begin
    if ($bits(scan_in) != CHAINS) begin
      $fatal(1, "SCAN FAIL: the netlist has %0d chains, the port has %0d", CHAINS, $bits(scan_in));
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      checked[chain] = 0;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern_bit(chain, cycle);
      end
      #(SCAN_PERIOD_NS / 2);
      scan_clk = 1'b1;
      #(SCAN_PERIOD_NS / 2);
      scan_clk = 1'b0;

      // After the rising edge of this cycle, scan_out shows the bit that entered length - 1 cycles before.
      for (int chain = 0; chain < CHAINS; chain++) begin
        int entered;
        logic expected;
        entered = cycle - CHAIN_LENGTH[chain] + 1;
        if (entered >= 0) begin
          expected = pattern_bit(chain, entered) ^ CHAIN_INVERTS[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches++;
            if (mismatches <= 10) begin
              $display("SCAN MISMATCH chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle,
                       scan_out[chain], expected);
            end
          end
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %s, %0d bits checked", chain, CHAIN_LENGTH[chain],
               CHAIN_INVERTS[chain] ? "inverting" : "not inverting", checked[chain]);
    end
    if (mismatches == 0) begin
      $display("SCAN PASS: %0d chains, %0d shift cycles", CHAINS, CYCLES);
    end else begin
      $fatal(1, "SCAN FAIL: %0d mismatches", mismatches);
    end
    $finish;
  end

endmodule
