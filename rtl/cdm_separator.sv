// ============================================================================
// cdm_separator.sv : pilot descrambling and OCC port separation
// ============================================================================

module cdm_separator (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         advance,

  input  logic         beat_valid,
  input  logic         beat_pad,
  input  logic         beat_last,
  input  logic [2:0]   beat_tile,
  input  logic [2:0]   beat_local,
  input  logic         beat_flagged,
  input  logic [255:0] beat_data,
  input  logic [15:0]  beat_signs [4],

  output logic         estimate_valid,
  output logic         estimate_last,
  output logic [2:0]   estimate_tile,
  output logic [2:0]   estimate_local,
  output logic         estimate_flagged,
  output logic [127:0] estimate_data
);

  // ==========================================================================
  // Descrambler stage
  // ==========================================================================

  logic               sum_valid;
  logic               sum_pad;
  logic               sum_last;
  logic [2:0]         sum_tile;
  logic [2:0]         sum_local;
  logic               sum_flagged;
  logic signed [18:0] sum_real [4];
  logic signed [18:0] sum_imag [4];
  logic signed [18:0] next_real [4];
  logic signed [18:0] next_imag [4];

  // Full adder on three vectors, carry shifted up
  function automatic logic [37:0] add_three(input logic [18:0] a, input logic [18:0] b, input logic [18:0] c);
    logic [18:0] sum;
    logic [18:0] carry;
    sum   = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  // Sum of four parts, each inverted on a negative sign, in two carry-save
  // levels. The carry-ins of the inversions go into the free low bits of the
  // carry vectors, and the last two with one extra are added to the result.
  // The sums are thus held one above their true value, so the rounding
  // constant of the scaling stage fits into the free low bits of its largest
  // term (23170 + 9598 = 2^15).
  function automatic logic [18:0] combine(input logic [3:0][18:0] part, input logic [3:0] negative);
    logic [37:0] level_a;
    logic [37:0] level_b;
    logic [18:0] carry_a;
    logic [18:0] carry_b;
    logic [1:0]  rest;

    level_a = add_three(part[0], part[1], part[2]);
    carry_a = {level_a[37:20], negative[0]};
    level_b = add_three(level_a[18:0], carry_a, part[3]);
    carry_b = {level_b[37:20], negative[1]};
    rest    = {1'b0, negative[2]} + {1'b0, negative[3]} + 2'd1;
    return level_b[18:0] + carry_b + 19'(rest);
  endfunction

  // Sign extension and inversion of one part. The low and high bits take
  // their sign from separate register copies to keep the fanout low.
  function automatic logic [18:0] flip(input logic [15:0] value, input logic low, input logic high);
    logic [18:0] wide;
    wide = 19'(signed'(value));
    return {wide[18:8] ^ {11{high}}, wide[7:0] ^ {8{low}}};
  endfunction

  // Sign copies
  logic [15:0] real_low;
  logic [15:0] real_high;
  logic [15:0] imag_low;
  logic [15:0] imag_high;

  assign real_low  = beat_signs[0];
  assign real_high = beat_signs[1];
  assign imag_low  = beat_signs[2];
  assign imag_high = beat_signs[3];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [15:0] in_phase [2];
      logic [15:0] quadrature [2];
      int          a [2];
      int          b [2];
      logic [3:0][18:0] real_part;
      logic [3:0][18:0] imag_part;

      for (int k = 0; k < 2; k++) begin
        in_phase[k]   = beat_data[32 * (2 * i + k) +: 16];
        quadrature[k] = beat_data[32 * (2 * i + k) + 16 +: 16];
        a[k]          = 2 * (2 * i + k);
        b[k]          = 2 * (2 * i + k) + 1;
      end

      real_part[0] = flip(in_phase[0], real_low[a[0]], real_high[a[0]]);
      real_part[1] = flip(in_phase[1], real_low[a[1]], real_high[a[1]]);
      real_part[2] = flip(quadrature[0], real_low[b[0]], real_high[b[0]]);
      real_part[3] = flip(quadrature[1], real_low[b[1]], real_high[b[1]]);
      imag_part[0] = flip(quadrature[0], imag_low[a[0]], imag_high[a[0]]);
      imag_part[1] = flip(quadrature[1], imag_low[a[1]], imag_high[a[1]]);
      imag_part[2] = flip(in_phase[0], ~imag_low[b[0]], ~imag_high[b[0]]);
      imag_part[3] = flip(in_phase[1], ~imag_low[b[1]], ~imag_high[b[1]]);

      next_real[i] = combine(real_part, {real_low[b[1]], real_low[b[0]], real_low[a[1]], real_low[a[0]]});
      next_imag[i] = combine(imag_part, {~imag_low[b[1]], ~imag_low[b[0]], imag_low[a[1]], imag_low[a[0]]});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else if (advance) begin
      sum_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      sum_pad     <= beat_pad;
      sum_last    <= beat_last;
      sum_tile    <= beat_tile;
      sum_local   <= beat_local;
      sum_flagged <= beat_flagged;
      for (int i = 0; i < 4; i++) begin
        sum_real[i] <= next_real[i];
        sum_imag[i] <= next_imag[i];
      end
    end
  end

  // ==========================================================================
  // Scaling stage
  // ==========================================================================

  // Full adder on three vectors, carry shifted up
  function automatic logic [63:0] compress(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    logic [31:0] sum;
    logic [31:0] carry;
    sum   = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  // The product is formed from the six set bits of 23170 (2^14, 2^12, 2^11,
  // 2^9, 2^7, 2^1) in three carry-save levels and one carry-propagate adder.
  // Saturation is decided from the sum alone, in parallel with the product,
  // with thresholds moved by one for the biased sum.
  function automatic logic [15:0] scale(input logic signed [18:0] biased);
    logic [31:0] wide;
    logic [31:0] term [6];
    logic [63:0] level_a;
    logic [63:0] level_b;
    logic [63:0] level_c;
    logic [63:0] level_d;
    logic [31:0] product;
    logic        high;
    logic        low;

    wide    = 32'(biased);
    term[0] = (wide << 14) | 32'd9598;
    term[1] = wide << 12;
    term[2] = wide << 11;
    term[3] = wide << 9;
    term[4] = wide << 7;
    term[5] = wide << 1;

    level_a = compress(term[0], term[1], term[2]);
    level_b = compress(term[3], term[4], term[5]);
    level_c = compress(level_a[31:0], level_a[63:32], level_b[31:0]);
    level_d = compress(level_c[31:0], level_c[63:32], level_b[63:32]);
    product = level_d[31:0] + level_d[63:32];

    high = biased > 19'sd92683;
    low  = biased < -19'sd92684;
    if (high) begin
      return 16'h7fff;
    end
    if (low) begin
      return 16'h8000;
    end
    return product[31:16];
  endfunction

  logic [127:0] next_estimate;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      next_estimate[32 * i +: 16]      = scale(sum_real[i]);
      next_estimate[32 * i + 16 +: 16] = scale(sum_imag[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      estimate_valid <= 1'b0;
    end else if (advance) begin
      estimate_valid <= sum_valid;
    end
  end

  // Padding beats leave as zero estimates
  always_ff @(posedge clk) begin
    if (advance) begin
      estimate_last    <= sum_last;
      estimate_tile    <= sum_tile;
      estimate_local   <= sum_local;
      estimate_flagged <= sum_flagged;
      estimate_data    <= sum_pad ? 128'd0 : next_estimate;
    end
  end

endmodule
