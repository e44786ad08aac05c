// ============================================================================
// power_float.sv : profile power float conversion functions
// ============================================================================

package power_float;

  // Fixed-point power with 11 fractional bits. The largest float,
  // 4095 << 30, fits in 42 bits.
  localparam int POWER_WIDTH = 42;

  typedef struct packed {
    logic [5:0]  exponent;
    logic [10:0] fraction;
    logic        round;
  } power_normal_t;

  // --------------------------------------------------------------------------
  // Decode
  // --------------------------------------------------------------------------

  function automatic logic [POWER_WIDTH-1:0] power_decode(input logic [15:0] value);
    logic [4:0] exponent;
    exponent = value[15:11];
    if (exponent == 5'd0) begin
      return POWER_WIDTH'(value[10:0]);
    end
    return POWER_WIDTH'({1'b1, value[10:0]}) << (exponent - 5'd1);
  endfunction

  // --------------------------------------------------------------------------
  // Encode, leading one
  // --------------------------------------------------------------------------

  // Right shift that brings the leading one to bit 11. Values below 4096
  // need none and keep bit 11 as the exponent.
  function automatic logic [5:0] power_lead(input logic [43:0] value);
    logic [5:0] shift;
    shift = 6'd0;
    for (int i = 12; i < 44; i++) begin
      if (value[i]) begin
        shift = 6'(i - 11);
      end
    end
    return shift;
  endfunction

  // --------------------------------------------------------------------------
  // Encode, alignment
  // --------------------------------------------------------------------------

  // The last bit shifted out is kept for rounding.
  function automatic power_normal_t power_align(input logic [43:0] value, input logic [5:0] shift);
    power_normal_t normal;
    logic [11:0]   shifted;

    shifted = 12'({value, 1'b0} >> shift);
    normal.fraction = shifted[11:1];
    normal.round    = shifted[0];
    if (shift == 6'd0) begin
      normal.exponent = {5'd0, value[11]};
    end else begin
      normal.exponent = shift + 6'd1;
    end
    return normal;
  endfunction

  // --------------------------------------------------------------------------
  // Encode, rounding
  // --------------------------------------------------------------------------

  // A rounding carry out of the fraction leaves it zero and moves the
  // exponent up by one.
  function automatic logic [15:0] power_round(input power_normal_t normal);
    logic [11:0] rounded;
    logic [5:0]  exponent;

    rounded  = {1'b0, normal.fraction} + 12'(normal.round);
    exponent = normal.exponent + 6'(rounded[11]);
    if (exponent > 6'd31) begin
      return 16'hFFFF;
    end
    return {exponent[4:0], rounded[10:0]};
  endfunction

endpackage
