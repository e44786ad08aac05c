// ============================================================================
// fft_butterfly.sv : radix-2 butterfly lane with tap power
// ============================================================================

module fft_butterfly (
  input  logic        clk,
  input  logic        inverse,
  input  logic        power_pass,
  input  logic        scale_pass,

  input  logic [31:0] sample_a,
  input  logic [31:0] sample_b,
  input  logic [15:0] twiddle_cos,
  input  logic [15:0] twiddle_sin_re,
  input  logic [15:0] twiddle_sin_im,

  output logic [31:0] result_a,
  output logic [31:0] result_b,
  output logic [31:0] power_a,
  output logic [31:0] power_b
);

  function automatic logic [15:0] sat16(input logic signed [19:0] value);
    if (value > 20'sd32767) begin
      return 16'h7fff;
    end
    if (value < -20'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  // ==========================================================================
  // Pass controls
  // ==========================================================================

  // Each stage takes the pass settings through registers of its own, so that
  // no settings net spans both lanes. The copies lag the settings by a cycle.
  // That is safe because a pass issues its first item only after the last
  // item of the previous pass has written back, and the item reaches the
  // operand stage three cycles later. The keep attribute stops synthesis
  // from merging the copies.
  logic        factor_power;
  logic        factor_difference;
  logic        weight_power;
  logic        operand_sum;
  logic [33:0] rounding;
  logic        result_sum;
  logic        result_difference;
  logic        result_twiddled;
  logic        result_unwindowed;

  (* keep *)
  always_ff @(posedge clk) begin
    factor_power      <= power_pass;
    factor_difference <= inverse && !scale_pass;
    weight_power      <= power_pass;
    operand_sum       <= inverse;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (power_pass) begin
      rounding <= 34'd0;
    end else if (inverse) begin
      rounding <= 34'd16384;
    end else if (scale_pass) begin
      rounding <= 34'd4096;
    end else begin
      rounding <= 34'd8192;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    result_sum        <= inverse || scale_pass;
    result_difference <= !inverse && !scale_pass;
    result_twiddled   <= inverse && !power_pass;
    result_unwindowed <= !inverse && scale_pass;
  end

  // ==========================================================================
  // Operand stage
  // ==========================================================================

  logic signed [15:0] a_re;
  logic signed [15:0] a_im;
  logic signed [15:0] b_re;
  logic signed [15:0] b_im;

  assign a_re = sample_a[15:0];
  assign a_im = sample_a[31:16];
  assign b_re = sample_b[15:0];
  assign b_im = sample_b[31:16];

  logic signed [16:0] difference_re;
  logic signed [16:0] difference_im;
  logic signed [16:0] rounded_re;
  logic signed [16:0] rounded_im;
  logic               full_re;
  logic               full_im;

  // (a - b + 1) >> 1 lies within -32767 and 32768, so the halved difference
  // saturates only for a = 32767 and b = -32768. That case is decoded from
  // the inputs, in parallel with the subtraction.
  assign difference_re = a_re - b_re;
  assign difference_im = a_im - b_im;
  assign rounded_re    = 17'(a_re) - 17'(b_re) + 17'sd1;
  assign rounded_im    = 17'(a_im) - 17'(b_im) + 17'sd1;
  assign full_re       = a_re == 16'sh7fff && b_re == -16'sh8000;
  assign full_im       = a_im == 16'sh7fff && b_im == -16'sh8000;

  // The sum branch rounds halves to even, because rounding them up would
  // collect a bias in tap 0. The difference branch is the output of the last
  // inverse pass, where the twiddle is 1.
  logic [31:0] half_sum;
  logic [31:0] half_difference;

  logic        round_re;
  logic        round_im;
  logic [16:0] even_re;
  logic [16:0] even_im;

  // bit 1 of a + b, known early, is the carry-in that rounds to even
  assign round_re                = a_re[1] ^ b_re[1] ^ (a_re[0] & b_re[0]);
  assign round_im                = a_im[1] ^ b_im[1] ^ (a_im[0] & b_im[0]);
  assign even_re                 = 17'(a_re) + 17'(b_re) + 17'(round_re);
  assign even_im                 = 17'(a_im) + 17'(b_im) + 17'(round_im);
  assign half_sum[15:0]          = even_re[16:1];
  assign half_sum[31:16]         = even_im[16:1];
  assign half_difference[15:0]   = full_re ? 16'h7fff : rounded_re[16:1];
  assign half_difference[31:16]  = full_im ? 16'h7fff : rounded_im[16:1];

  // Products 0 and 1 sum to the real part, 2 and 3 to the imaginary part.
  // The power pass squares both outputs instead, and the edge passes scale
  // sample b by the cosine input with a zero sine.
  logic signed [16:0] factor_next [4];
  logic signed [15:0] weight_next [4];

  always_comb begin
    if (factor_power) begin
      factor_next[0] = 17'($signed(half_sum[15:0]));
      factor_next[1] = 17'($signed(half_sum[31:16]));
      factor_next[2] = 17'($signed(half_difference[15:0]));
      factor_next[3] = 17'($signed(half_difference[31:16]));
    end else if (factor_difference) begin
      factor_next[0] = difference_re;
      factor_next[1] = difference_im;
      factor_next[2] = difference_re;
      factor_next[3] = difference_im;
    end else begin
      factor_next[0] = 17'(b_re);
      factor_next[1] = 17'(b_im);
      factor_next[2] = 17'(b_re);
      factor_next[3] = 17'(b_im);
    end

    if (weight_power) begin
      weight_next[0] = half_sum[15:0];
      weight_next[1] = half_sum[31:16];
      weight_next[2] = half_difference[15:0];
      weight_next[3] = half_difference[31:16];
    end else begin
      weight_next[0] = twiddle_cos;
      weight_next[1] = twiddle_sin_re;
      weight_next[2] = twiddle_sin_im;
      weight_next[3] = twiddle_cos;
    end
  end

  logic signed [16:0] factor [4];
  logic signed [15:0] weight [4];
  logic [31:0]        operand_a;
  logic [31:0]        operand_b;

  always_ff @(posedge clk) begin
    for (int index = 0; index < 4; index++) begin
      factor[index] <= factor_next[index];
      weight[index] <= weight_next[index];
    end
    operand_a <= operand_sum ? half_sum : sample_a;
    operand_b <= half_difference;
  end

  // ==========================================================================
  // Product stage
  // ==========================================================================

  // Each product leaves this stage as a sum and a carry vector. A radix-4
  // Booth array and a carry-save tree fit the cycle, but a carry-propagate
  // adder after them does not, at the slow corner.
  function automatic logic [67:0] booth_product(input logic signed [16:0] factor_value,
                                                input logic signed [15:0] weight_value);
    logic [33:0] row [9];
    logic [33:0] sum_1 [3];
    logic [33:0] carry_1 [3];
    logic [33:0] sum_2 [2];
    logic [33:0] carry_2 [2];
    logic [33:0] sum_3;
    logic [33:0] carry_3;
    logic [33:0] sum_4;
    logic [33:0] carry_4;
    logic [2:0]  digit;
    logic [17:0] multiple;
    logic        negative;

    row[8] = '0;
    for (int index = 0; index < 8; index++) begin
      digit    = {weight_value[2*index+1], weight_value[2*index], (index == 0) ? 1'b0 : weight_value[2*index-1]};
      negative = digit[2] && !(digit[1] && digit[0]);
      case (digit)
        3'b001, 3'b010, 3'b101, 3'b110: multiple = 18'(factor_value);
        3'b011, 3'b100:                 multiple = 18'(factor_value) <<< 1;
        default:                        multiple = '0;
      endcase
      row[index]      = 34'($signed(negative ? ~multiple : multiple)) << (2 * index);
      row[8][2*index] = negative;
    end

    for (int index = 0; index < 3; index++) begin
      {sum_1[index], carry_1[index]} = carry_save(row[3*index], row[3*index+1], row[3*index+2]);
    end
    {sum_2[0], carry_2[0]} = carry_save(sum_1[0], carry_1[0], sum_1[1]);
    {sum_2[1], carry_2[1]} = carry_save(carry_1[1], sum_1[2], carry_1[2]);
    {sum_3, carry_3}       = carry_save(sum_2[0], carry_2[0], sum_2[1]);
    {sum_4, carry_4}       = carry_save(sum_3, carry_3, carry_2[1]);
    return {carry_4, sum_4};
  endfunction

  function automatic logic [67:0] carry_save(input logic [33:0] first,
                                             input logic [33:0] second,
                                             input logic [33:0] third);
    logic [33:0] sum_bits;
    logic [33:0] carry_bits;
    sum_bits   = first ^ second ^ third;
    carry_bits = ((first & second) | (first & third) | (second & third)) << 1;
    return {sum_bits, carry_bits};
  endfunction

  logic [67:0] product [4];
  logic [31:0] product_a;
  logic [31:0] product_b;

  always_ff @(posedge clk) begin
    for (int index = 0; index < 4; index++) begin
      product[index] <= booth_product(factor[index], weight[index]);
    end
    product_a <= operand_a;
    product_b <= operand_b;
  end

  // ==========================================================================
  // Reduce and sum stages
  // ==========================================================================

  // products 0 and 1 form the real part, 2 and 3 the imaginary part
  logic [67:0] partial_re;
  logic [67:0] partial_im;
  logic [67:0] reduced_re;
  logic [67:0] reduced_im;
  logic [31:0] reduced_a;
  logic [31:0] reduced_b;

  always_comb begin
    partial_re = carry_save(product[0][33:0], product[0][67:34], product[1][33:0]);
    partial_re = carry_save(partial_re[67:34], partial_re[33:0], product[1][67:34]);
    partial_re = carry_save(partial_re[67:34], partial_re[33:0], rounding);
    partial_im = carry_save(product[2][33:0], product[2][67:34], product[3][33:0]);
    partial_im = carry_save(partial_im[67:34], partial_im[33:0], product[3][67:34]);
    partial_im = carry_save(partial_im[67:34], partial_im[33:0], rounding);
  end

  always_ff @(posedge clk) begin
    reduced_re <= partial_re;
    reduced_im <= partial_im;
    reduced_a  <= product_a;
    reduced_b  <= product_b;
  end

  logic signed [33:0] sum_re;
  logic signed [33:0] sum_im;
  logic [31:0]        sum_a;
  logic [31:0]        sum_b;

  always_ff @(posedge clk) begin
    sum_re <= reduced_re[67:34] + reduced_re[33:0];
    sum_im <= reduced_im[67:34] + reduced_im[33:0];
    sum_a  <= reduced_a;
    sum_b  <= reduced_b;
  end

  // ==========================================================================
  // Results
  // ==========================================================================

  logic signed [19:0] twiddled_re;
  logic signed [19:0] twiddled_im;
  logic signed [19:0] unwindowed_re;
  logic signed [19:0] unwindowed_im;
  logic signed [19:0] step_re;
  logic signed [19:0] step_im;
  logic signed [15:0] base_re;
  logic signed [15:0] base_im;

  assign twiddled_re   = 20'($signed(sum_re[33:15]));
  assign twiddled_im   = 20'($signed(sum_im[33:15]));
  assign unwindowed_re = sum_re[32:13];
  assign unwindowed_im = sum_im[32:13];
  assign step_re       = sum_re[33:14];
  assign step_im       = sum_im[33:14];
  assign base_re       = sum_a[15:0];
  assign base_im       = sum_a[31:16];

  // The sums and differences come last, so they take the final select.
  always_comb begin
    if (result_sum) begin
      result_a = sum_a;
    end else begin
      result_a = {sat16(20'(base_im) + step_im), sat16(20'(base_re) + step_re)};
    end

    if (result_difference) begin
      result_b = {sat16(20'(base_im) - step_im), sat16(20'(base_re) - step_re)};
    end else if (result_twiddled) begin
      result_b = {sat16(twiddled_im), sat16(twiddled_re)};
    end else if (result_unwindowed) begin
      result_b = {sat16(unwindowed_im), sat16(unwindowed_re)};
    end else begin
      result_b = sum_b;
    end
  end

  assign power_a = sum_re[31:0];
  assign power_b = sum_im[31:0];

endmodule
