// ============================================================================
// fft_engine.sv : in-place 512-point DFT engine, two lanes
// ============================================================================

module fft_engine
  import fft_tables::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         start,
  input  logic         start_bank,
  output logic         done,

  output logic         ram_bank,
  output logic         ram_read,
  output logic [6:0]   ram_read_address_0,
  output logic [6:0]   ram_read_address_1,
  input  logic [63:0]  ram_read_data_0,
  input  logic [63:0]  ram_read_data_1,
  output logic         ram_write_0,
  output logic         ram_write_1,
  output logic [6:0]   ram_write_address_0,
  output logic [6:0]   ram_write_address_1,
  output logic [63:0]  ram_write_data_0,
  output logic [63:0]  ram_write_data_1,

  output logic         pw_valid,
  output logic [6:0]   pw_word,
  output logic [127:0] pw_data,
  input  logic         tap_done,
  output logic [6:0]   mask_word,
  input  logic [3:0]   mask_bits
);

  localparam int LANES = 2;

  // ==========================================================================
  // Pass sequence
  // ==========================================================================

  // Pass 0 windows the edges, passes 1 to 9 are the inverse DFT, 10 to 18
  // the forward DFT and pass 19 removes the window. The edge passes reuse
  // the butterfly multipliers on the 32 edge samples, which costs 48 cycles
  // a segment and saves a separate set of eight multipliers.
  localparam logic [4:0] POWER_PASS = 5'd9;
  localparam logic [4:0] LAST_PASS  = 5'd19;

  typedef struct packed {
    logic       inverse;
    logic       scale;
    logic       power;
    logic       mask;
    logic       adjacent;
    logic [6:0] last_item;
    logic [8:0] low_mask;
    logic [6:0] span_word;
    logic [3:0] twiddle_shift;
  } pass_t;

  function automatic pass_t pass_settings(input logic [4:0] number);
    logic [3:0] level;
    level = (number <= POWER_PASS) ? 4'(POWER_PASS - number) : 4'(number - 5'd10);
    pass_settings.inverse       = number <= POWER_PASS;
    pass_settings.scale         = number == 5'd0 || number == LAST_PASS;
    pass_settings.power         = number == POWER_PASS;
    pass_settings.mask          = number == 5'd10;
    pass_settings.adjacent      = level == 4'd0;
    pass_settings.last_item     = pass_settings.scale ? 7'd15 : 7'd127;
    pass_settings.low_mask      = 9'((10'd1 << level) - 10'd1);
    pass_settings.span_word     = (level < 4'd2) ? 7'd0 : 7'(8'd1 << (level - 4'd2));
    pass_settings.twiddle_shift = 4'd8 - level;
  endfunction

  typedef enum logic [1:0] {
    IDLE,
    ISSUE,
    FLUSH,
    WAIT_TAPS
  } phase_t;

  phase_t     phase;
  pass_t      settings;
  logic [4:0] pass;
  logic [6:0] item;
  logic       busy;
  logic       taps_ready;
  logic       write_valid;
  logic [6:0] write_item;
  logic       write_last;

  assign write_last = write_valid && (write_item == settings.last_item);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase      <= IDLE;
      settings   <= '0;
      pass       <= '0;
      item       <= '0;
      busy       <= 1'b0;
      taps_ready <= 1'b0;
      done       <= 1'b0;
      ram_bank   <= 1'b0;
    end else begin
      done <= 1'b0;
      if (tap_done) begin
        taps_ready <= 1'b1;
      end

      case (phase)
        IDLE: begin
          if (start) begin
            phase      <= ISSUE;
            settings   <= pass_settings(5'd0);
            pass       <= 5'd0;
            item       <= '0;
            busy       <= 1'b1;
            taps_ready <= 1'b0;
            ram_bank   <= start_bank;
          end
        end

        ISSUE: begin
          item <= item + 7'd1;
          if (item == settings.last_item) begin
            item  <= '0;
            phase <= FLUSH;
          end
        end

        // the next pass reads only after the last write-back of this one
        FLUSH: begin
          if (write_last) begin
            if (pass == LAST_PASS) begin
              phase <= IDLE;
              busy  <= 1'b0;
              done  <= 1'b1;
            end else if (pass == POWER_PASS && !taps_ready && !tap_done) begin
              phase <= WAIT_TAPS;
            end else begin
              phase    <= ISSUE;
              settings <= pass_settings(pass + 5'd1);
              pass     <= pass + 5'd1;
            end
          end
        end

        WAIT_TAPS: begin
          if (taps_ready) begin
            phase    <= ISSUE;
            settings <= pass_settings(POWER_PASS + 5'd1);
            pass     <= POWER_PASS + 5'd1;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Datapath clock
  // ==========================================================================

  logic engine_clk;

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (busy),
    .test_mode (test_mode),
    .gated_clk (engine_clk)
  );

  // ==========================================================================
  // Read requests
  // ==========================================================================

  // Item c serves butterflies i and i + 1, where i is {c, 0} with a zero
  // opened at bit log2(span). Span 1 takes the four samples of word c. An
  // edge pass item takes the two samples of one word in one half, words 0 to
  // 3 and 124 to 127 of both halves.
  typedef struct packed {
    logic [6:0] item;
    logic       single;
    logic       macro_a;
    logic [6:0] address_a;
    logic [6:0] address_b;
    logic [3:0] edge_0;
    logic [3:0] edge_1;
  } item_t;

  logic       request;
  logic [8:0] spread;
  logic [8:0] base;
  logic [6:0] edge_address;
  item_t      request_item;
  logic [7:0] request_twiddle_0;
  logic [7:0] request_twiddle_1;

  assign request      = phase == ISSUE;
  assign spread       = {1'b0, item, 1'b0};
  assign base         = ((spread & ~settings.low_mask) << 1) | (spread & settings.low_mask);
  assign edge_address = {{5{item[3]}}, item[2:1]};

  always_comb begin
    request_item      = '0;
    request_item.item = item;
    if (settings.scale) begin
      request_item.single    = 1'b1;
      request_item.macro_a   = ^edge_address ^ item[0];
      request_item.address_a = edge_address;
      request_item.address_b = edge_address;
      request_item.edge_0    = item[3] ? {~item[2:0], 1'b1} : {item[2:0], 1'b0};
      request_item.edge_1    = item[3] ? {~item[2:0], 1'b0} : {item[2:0], 1'b1};
    end else begin
      request_item.macro_a   = ^base[8:1];
      request_item.address_a = base[8:2];
      request_item.address_b = base[8:2] | settings.span_word;
    end
  end

  assign request_twiddle_0 = 8'({base[8:1], 1'b0} << settings.twiddle_shift);
  assign request_twiddle_1 = 8'({base[8:1], 1'b1} << settings.twiddle_shift);

  assign ram_read           = request;
  assign ram_read_address_0 = request_item.macro_a ? request_item.address_b : request_item.address_a;
  assign ram_read_address_1 = request_item.macro_a ? request_item.address_a : request_item.address_b;

  // ==========================================================================
  // Item pipeline
  // ==========================================================================

  // Stage names follow an item from the address register at the macro to
  // the buffer output register, the butterfly's four stages and the
  // write-back register.
  logic  fetch_valid;
  logic  read_valid;
  logic  capture_valid;
  logic  operand_valid;
  logic  product_valid;
  logic  reduce_valid;
  logic  sum_valid;

  item_t fetch_item;
  item_t read_item;
  item_t capture_item;
  item_t operand_item;
  item_t product_item;
  item_t reduce_item;
  item_t sum_item;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid   <= 1'b0;
      read_valid    <= 1'b0;
      capture_valid <= 1'b0;
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
      reduce_valid  <= 1'b0;
      sum_valid     <= 1'b0;
      pw_valid      <= 1'b0;
    end else begin
      fetch_valid   <= request;
      read_valid    <= fetch_valid;
      capture_valid <= read_valid;
      operand_valid <= capture_valid;
      product_valid <= operand_valid;
      reduce_valid  <= product_valid;
      sum_valid     <= reduce_valid;
      pw_valid      <= reduce_valid && settings.power;
    end
  end

  always_ff @(posedge engine_clk) begin
    fetch_item   <= request_item;
    read_item    <= fetch_item;
    capture_item <= read_item;
    operand_item <= capture_item;
    product_item <= operand_item;
    reduce_item  <= product_item;
    sum_item     <= reduce_item;
    mask_word    <= item;
  end

  // ==========================================================================
  // Twiddles and edge gains
  // ==========================================================================

  function automatic logic [31:0] twiddle(input logic [7:0] index);
    logic [29:0] entry;
    logic [15:0] cos_part;
    logic [15:0] sin_part;
    entry    = twiddle_quarter(index[6:0]);
    cos_part = {1'b0, entry[14:0]};
    sin_part = {1'b0, entry[29:15]};
    if (index[7]) begin
      return {cos_part, 16'(-$signed(sin_part))};
    end
    return {sin_part, cos_part};
  endfunction

  // an edge pass takes its gain as the cosine, with a zero sine
  function automatic logic [31:0] coefficient(input logic       inverse,
                                              input logic       scale,
                                              input logic [7:0] index,
                                              input logic [3:0] edge_index);
    if (!scale) begin
      return twiddle(index);
    end
    if (inverse) begin
      return {16'd0, window_gain(edge_index)};
    end
    return {16'd0, unwindow_gain(edge_index)};
  endfunction

  logic [7:0]  fetch_twiddle_0;
  logic [7:0]  fetch_twiddle_1;
  logic [31:0] read_coefficient [LANES];
  logic [15:0] capture_cos      [LANES];
  logic [15:0] capture_sin_re   [LANES];
  logic [15:0] capture_sin_im   [LANES];

  // The sine enters the real part negated in the inverse DFT and the
  // imaginary part negated in the forward DFT. The negation is exact because
  // no table entry is -32768.
  always_ff @(posedge engine_clk) begin
    fetch_twiddle_0     <= request_twiddle_0;
    fetch_twiddle_1     <= request_twiddle_1;
    read_coefficient[0] <= coefficient(settings.inverse, settings.scale, fetch_twiddle_0, fetch_item.edge_0);
    read_coefficient[1] <= coefficient(settings.inverse, settings.scale, fetch_twiddle_1, fetch_item.edge_1);
    for (int lane = 0; lane < LANES; lane++) begin
      capture_cos[lane] <= read_coefficient[lane][15:0];
      if (settings.inverse) begin
        capture_sin_re[lane] <= -read_coefficient[lane][31:16];
        capture_sin_im[lane] <= read_coefficient[lane][31:16];
      end else begin
        capture_sin_re[lane] <= read_coefficient[lane][31:16];
        capture_sin_im[lane] <= -read_coefficient[lane][31:16];
      end
    end
  end

  // ==========================================================================
  // Butterfly lanes
  // ==========================================================================

  // Each lane operand is one of the four buffer halves, or zero for a
  // rejected tap, and its one-hot select is decoded a stage early from the
  // item, the pass and the mask. Halves are numbered {macro, upper}. Word a
  // is the word in macro macro_a, and mask bit {word b, upper} keeps a tap.
  function automatic logic [3:0] half_select(input logic macro_a,
                                             input logic word_b,
                                             input logic upper,
                                             input logic [3:0] keep);
    if (!keep[{word_b, upper}]) begin
      return 4'd0;
    end
    return 4'(1) << {macro_a ^ word_b, upper};
  endfunction

  function automatic logic [31:0] pick(input logic [3:0]  select,
                                       input logic [31:0] choice_0,
                                       input logic [31:0] choice_1,
                                       input logic [31:0] choice_2,
                                       input logic [31:0] choice_3);
    return ({32{select[0]}} & choice_0) | ({32{select[1]}} & choice_1)
         | ({32{select[2]}} & choice_2) | ({32{select[3]}} & choice_3);
  endfunction

  logic [3:0]  read_keep;
  logic [3:0]  select_a [LANES];
  logic [3:0]  select_b [LANES];
  logic [31:0] lane_a   [LANES];
  logic [31:0] lane_b   [LANES];

  // rejected taps are zeroed on the first forward pass
  assign read_keep = settings.mask ? mask_bits : 4'b1111;

  // an edge pass scales the two samples of word a as operand b
  always_ff @(posedge engine_clk) begin
    select_a[0] <= half_select(read_item.macro_a, 1'b0, 1'b0, read_keep);
    if (settings.scale) begin
      select_b[0] <= half_select(read_item.macro_a, 1'b0, 1'b0, read_keep);
      select_a[1] <= half_select(read_item.macro_a, 1'b0, 1'b1, read_keep);
      select_b[1] <= half_select(read_item.macro_a, 1'b0, 1'b1, read_keep);
    end else if (settings.adjacent) begin
      select_b[0] <= half_select(read_item.macro_a, 1'b0, 1'b1, read_keep);
      select_a[1] <= half_select(read_item.macro_a, 1'b1, 1'b0, read_keep);
      select_b[1] <= half_select(read_item.macro_a, 1'b1, 1'b1, read_keep);
    end else begin
      select_b[0] <= half_select(read_item.macro_a, 1'b1, 1'b0, read_keep);
      select_a[1] <= half_select(read_item.macro_a, 1'b0, 1'b1, read_keep);
      select_b[1] <= half_select(read_item.macro_a, 1'b1, 1'b1, read_keep);
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_a[lane] = pick(select_a[lane], ram_read_data_0[31:0], ram_read_data_0[63:32],
                          ram_read_data_1[31:0], ram_read_data_1[63:32]);
      lane_b[lane] = pick(select_b[lane], ram_read_data_0[31:0], ram_read_data_0[63:32],
                          ram_read_data_1[31:0], ram_read_data_1[63:32]);
    end
  end

  logic [31:0] result_a [LANES];
  logic [31:0] result_b [LANES];
  logic [31:0] power_a [LANES];
  logic [31:0] power_b [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    fft_butterfly u_butterfly (
      .clk            (engine_clk),
      .inverse        (settings.inverse),
      .power_pass     (settings.power),
      .scale_pass     (settings.scale),
      .sample_a       (lane_a[lane]),
      .sample_b       (lane_b[lane]),
      .twiddle_cos    (capture_cos[lane]),
      .twiddle_sin_re (capture_sin_re[lane]),
      .twiddle_sin_im (capture_sin_im[lane]),
      .result_a       (result_a[lane]),
      .result_b       (result_b[lane]),
      .power_a        (power_a[lane]),
      .power_b        (power_b[lane])
    );
  end

  // The tap power sweep rides on the last inverse pass, whose items write
  // words 0 to 127 in order. Lane 0 holds storage addresses 4w and 4w+1.
  assign pw_word = sum_item.item;
  assign pw_data = {power_b[1], power_a[1], power_b[0], power_a[0]};

  // ==========================================================================
  // Write-back
  // ==========================================================================

  // Each half of the write data is one of the four lane results, picked by
  // a one-hot select decoded in the reduce stage. Results are numbered
  // {lane, b}. An edge pass writes the scaled samples back to both halves of
  // word a, and macro_a swaps the words between the macros.
  function automatic logic [3:0] result_select(input logic scale,
                                               input logic adjacent,
                                               input logic macro_a,
                                               input logic macro,
                                               input logic upper);
    logic word_b;
    word_b = macro ^ macro_a;
    if (scale) begin
      return 4'(1) << {upper, 1'b1};
    end
    if (adjacent) begin
      return 4'(1) << {word_b, upper};
    end
    return 4'(1) << {upper, word_b};
  endfunction

  logic [3:0] write_select [4];

  always_ff @(posedge engine_clk) begin
    for (int half = 0; half < 4; half++) begin
      write_select[half] <= result_select(settings.scale, settings.adjacent, reduce_item.macro_a,
                                          1'(half / 2), 1'(half % 2));
    end
  end

  // The write data is registered once more in the engine, because the
  // buffer's own input registers stand at the macros, too far from the lanes
  // for the saturation and the selection to reach them in the cycle. This
  // costs one cycle a pass.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      ram_write_0 <= 1'b0;
      ram_write_1 <= 1'b0;
    end else begin
      write_valid <= sum_valid;
      ram_write_0 <= sum_valid && (!sum_item.single || !sum_item.macro_a);
      ram_write_1 <= sum_valid && (!sum_item.single || sum_item.macro_a);
    end
  end

  always_ff @(posedge engine_clk) begin
    write_item          <= sum_item.item;
    ram_write_address_0 <= sum_item.macro_a ? sum_item.address_b : sum_item.address_a;
    ram_write_address_1 <= sum_item.macro_a ? sum_item.address_a : sum_item.address_b;
    ram_write_data_0    <= {pick(write_select[1], result_a[0], result_b[0], result_a[1], result_b[1]),
                            pick(write_select[0], result_a[0], result_b[0], result_a[1], result_b[1])};
    ram_write_data_1    <= {pick(write_select[3], result_a[0], result_b[0], result_a[1], result_b[1]),
                            pick(write_select[2], result_a[0], result_b[0], result_a[1], result_b[1])};
  end

endmodule
