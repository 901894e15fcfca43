# Drops the reset of the APB error output, which must then be seen as unknown after reset.
/if (pclk_clear) begin/,/end else begin/{
  /pslverr <= 1'b0;/d
}
