`timescale 1ns/1fs
module lanes_tb #(
  parameter int LANES = 8
);

  logic core_clk;
  logic core_rst_n;
  logic [LANES-1:0] rx_clk;
  logic [LANES-1:0] rx_rst_n;
  logic [32*LANES-1:0] rx_data;
  logic [32*LANES-1:0] tx_data;
  logic [223:0] link_in_data;
  logic link_in_valid;
  logic link_in_credit;
  logic [223:0] link_out_data;
  logic link_out_valid;
  logic link_out_credit;
  logic pclk;
  logic presetn;
  logic [11:0] paddr;
  logic psel;
  logic penable;
  logic pwrite;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic scan_clk;
  logic test_mode;
  logic scan_en;
  logic [16+LANES:0] scan_in;
  logic [16+LANES:0] scan_out;

  ogma_llr #(.LANES(LANES)) dut (.*);

  ogma_bench_env #(.LANES(LANES)) env (.*);

endmodule
