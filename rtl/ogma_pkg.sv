// Flit format, type codes and the CRC-16 shared by every unit.
package ogma_pkg;

  // FLIT TYPES
  localparam logic [3:0] TYPE_DATA = 4'h1;
  localparam logic [3:0] TYPE_REPLAY = 4'h2;
  localparam logic [3:0] TYPE_CONTROL = 4'h3;
  localparam logic [3:0] TYPE_INIT = 4'h4;

  localparam logic [31:0] SKIP_WORD = 32'hFFFF_FFFF;

  // CONTROL PAYLOAD FIELDS
  localparam int CTL_CUM_ACK = 0;
  localparam int CTL_HIGHEST = 12;
  localparam int CTL_NAK_BASE = 24;
  localparam int CTL_NAK_MAP = 36;
  localparam int CTL_LANE_OPEN = 100;
  localparam int CTL_INCARNATION = 108;
  localparam int CTL_DRAIN_MISSING = 112;
  localparam int CTL_ECHO = 113;

  // INIT PAYLOAD FIELDS
  localparam int INIT_INCARNATION = 0;
  localparam int INIT_ECHO = 4;
  localparam int INIT_ECHO_VALID = 8;
  localparam int INIT_MARK = 9;           // the sender's life mark
  localparam int INIT_ECHO_MARK = 41;     // the receiver's life mark as the sender recorded it
  localparam int MARK_W = 32;
  localparam int INIT_FIELDS_W = INIT_ECHO_MARK + MARK_W;

  function automatic logic type_valid(input logic [3:0] flit_type);
    return (flit_type == TYPE_DATA) || (flit_type == TYPE_REPLAY) ||
           (flit_type == TYPE_CONTROL) || (flit_type == TYPE_INIT);
  endfunction

  // CRC-16, polynomial 0x1021, most significant bit first
  function automatic logic [15:0] crc16_next32(input logic [15:0] crc, input logic [31:0] data);
    logic [15:0] state;
    logic feedback;
    state = crc;
    for (int bit_index = 31; bit_index >= 0; bit_index--) begin
      feedback = state[15] ^ data[bit_index];
      state = {state[14:0], 1'b0};
      if (feedback) begin
        state = state ^ 16'h1021;
      end
    end
    return state;
  endfunction

  function automatic logic [15:0] crc16_next16(input logic [15:0] crc, input logic [15:0] data);
    logic [15:0] state;
    logic feedback;
    state = crc;
    for (int bit_index = 15; bit_index >= 0; bit_index--) begin
      feedback = state[15] ^ data[bit_index];
      state = {state[14:0], 1'b0};
      if (feedback) begin
        state = state ^ 16'h1021;
      end
    end
    return state;
  endfunction

  localparam logic [15:0] CRC_SEED = 16'hFFFF;

  // word k of a flit, k = 0 to 7, CRC field left zero
  function automatic logic [31:0] flit_word(input logic [3:0] flit_type, input logic [11:0] seq,
                                            input logic [223:0] payload, input int index);
    if (index == 0) begin
      return {flit_type, seq, payload[15:0]};
    end
    if (index == 7) begin
      return {payload[223:208], 16'h0000};
    end
    return payload[16 + 32 * (index - 1) +: 32];
  endfunction

endpackage
