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
  input  logic         beat_occ,
  input  logic [255:0] beat_data,
  input  logic [15:0]  beat_bits,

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

  // Each term is a sign-extended part inverted on a negative sign, and the
  // carry-ins of the two's complement are added as a separate count.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic signed [18:0] in_phase [2];
      logic signed [18:0] quadrature [2];
      logic [1:0]         flip_a;
      logic [1:0]         flip_b;
      logic [2:0]         carry_real;
      logic [2:0]         carry_imag;

      for (int k = 0; k < 2; k++) begin
        int j;
        j = 2 * i + k;
        in_phase[k]   = 19'(signed'(beat_data[32 * j +: 16]));
        quadrature[k] = 19'(signed'(beat_data[32 * j + 16 +: 16]));
        flip_a[k]     = beat_bits[2 * j] ^ (k == 1 && beat_occ);
        flip_b[k]     = beat_bits[2 * j + 1] ^ (k == 1 && beat_occ);
      end

      carry_real = {2'd0, flip_a[0]} + {2'd0, flip_a[1]} + {2'd0, flip_b[0]} + {2'd0, flip_b[1]};
      carry_imag = {2'd0, flip_a[0]} + {2'd0, flip_a[1]} + {2'd0, ~flip_b[0]} + {2'd0, ~flip_b[1]};

      next_real[i] = (in_phase[0]   ^ {19{flip_a[0]}})
                   + (in_phase[1]   ^ {19{flip_a[1]}})
                   + (quadrature[0] ^ {19{flip_b[0]}})
                   + (quadrature[1] ^ {19{flip_b[1]}})
                   + 19'(carry_real);
      next_imag[i] = (quadrature[0] ^ {19{flip_a[0]}})
                   + (quadrature[1] ^ {19{flip_a[1]}})
                   + (in_phase[0]   ^ {19{~flip_b[0]}})
                   + (in_phase[1]   ^ {19{~flip_b[1]}})
                   + 19'(carry_imag);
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

  // 23170 is 5 * (2^12 + 2^7) + 2^11 + 2^1. Sharing the factor 5 takes one
  // adder less than the six-term sum that synthesis builds from a product.
  function automatic logic [15:0] scale(input logic signed [18:0] sum);
    logic signed [21:0] five;
    logic signed [34:0] product;
    logic signed [18:0] shifted;
    five    = (22'(sum) <<< 2) + 22'(sum);
    product = (35'(five) <<< 12) + (35'(five) <<< 7) + (35'(sum) <<< 11) + (35'(sum) <<< 1) + 35'sd32768;
    shifted = 19'(product >>> 16);
    if (shifted > 19'sd32767) begin
      return 16'h7fff;
    end
    if (shifted < -19'sd32768) begin
      return 16'h8000;
    end
    return shifted[15:0];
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
