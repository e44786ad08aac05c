// ============================================================================
// gold_sequence.sv : DMRS Gold sequence with jump-ahead load
// ============================================================================

module gold_sequence (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic [29:0] header,
  input  logic [15:0] nid0,
  input  logic [15:0] nid1,

  input  logic        step,
  output logic        loaded,
  output logic [15:0] signs [4]
);

  // ==========================================================================
  // Load sequence
  // ==========================================================================

  localparam logic [3:0] PHASE_IDLE    = 4'd0;
  localparam logic [3:0] PHASE_FACTOR  = 4'd1;
  localparam logic [3:0] PHASE_PRODUCT = 4'd2;
  localparam logic [3:0] PHASE_SEED    = 4'd3;
  localparam logic [3:0] PHASE_LAST    = 4'd15;

  // The sequence step of 16 bits a beat is the 2^4 jump
  localparam logic [3:0] BEAT_POWER    = 4'd4;

  // Sequence bits of the odd RE of each OCC pair
  localparam logic [15:0] OCC_BITS     = 16'hCCCC;

  logic [3:0]  phase;
  logic [4:0]  slot;
  logic [3:0]  symbol;
  logic        group_high;
  logic        occ;
  logic        scrambling;
  logic [15:0] identity;
  logic [12:0] distance;
  logic [8:0]  symbol_index;
  logic [13:0] product_low;
  logic [8:0]  product_high;
  logic [30:0] x1;
  logic [30:0] x2;
  logic [30:0] x1_next;
  logic [30:0] x2_next;
  logic        x_load;
  logic [3:0]  power;
  logic [30:0] x1_jumped;
  logic [30:0] x2_jumped;
  logic        jump;

  // n selects N_ID, and is inverted for CDM group 1
  logic        header_scrambling;
  assign header_scrambling = (header[7:6] == 2'd1) ? ~header[9] : header[9];

  // The jump power is registered with the phase. It is 2^1 to 2^12 in
  // phases 4 to 15 and the beat step once loaded, and unused before phase 4.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase  <= PHASE_IDLE;
      loaded <= 1'b0;
      power  <= 4'd0;
    end else if (start) begin
      phase  <= PHASE_FACTOR;
      loaded <= 1'b0;
      power  <= 4'd0;
    end else if (phase == PHASE_LAST) begin
      phase  <= PHASE_IDLE;
      loaded <= 1'b1;
      power  <= BEAT_POWER;
    end else if (phase != PHASE_IDLE) begin
      phase  <= phase + 4'd1;
      power  <= phase - 4'd2;
    end
  end

  // Header fields
  always_ff @(posedge clk) begin
    if (start) begin
      slot       <= header[14:10];
      symbol     <= header[18:15];
      group_high <= header[7];
      occ        <= header[8];
      scrambling <= header_scrambling;
      identity   <= header_scrambling ? nid1 : nid0;
      distance   <= 13'd1600 + {1'b0, header[29:19], 1'b0};
    end
  end

  // c_init bits 30:17 need only the low 14 bits of the product. It is
  // formed in two halves of the symbol index, added when the seed is loaded.
  always_ff @(posedge clk) begin
    if (phase == PHASE_FACTOR) begin
      symbol_index <= 9'd14 * {4'd0, slot} + {5'd0, symbol} + 9'd1;
    end
    if (phase == PHASE_PRODUCT) begin
      product_low  <= {9'd0, symbol_index[4:0]} * {identity[12:0], 1'b1} + {13'd0, group_high};
      product_high <= {5'd0, symbol_index[8:5]} * {identity[7:0], 1'b1};
    end
  end

  // ==========================================================================
  // LFSR state
  // ==========================================================================

  // Phases 4 to 15 apply the jumps 2^1 to 2^12 of the distance
  assign jump = (phase > PHASE_SEED) && distance[power];

  gold_jump u_gold_jump (
    .power     (power),
    .x1        (x1),
    .x2        (x2),
    .x1_jumped (x1_jumped),
    .x2_jumped (x2_jumped)
  );

  always_comb begin
    x_load  = 1'b1;
    x1_next = x1_jumped;
    x2_next = x2_jumped;
    if (phase == PHASE_SEED) begin
      x1_next = 31'd1;
      x2_next = {product_low + {product_high, 5'd0}, identity, scrambling};
    end else if (!(jump || (loaded && step))) begin
      x_load  = 1'b0;
    end
  end

  // The OCC weight is folded into the sequence bits, and four copies are
  // kept (low and high half of the real and imaginary sums). One shared
  // register drove about 40 XOR inputs a bit through a buffer tree. The keep
  // attribute stops synthesis from merging the copies.
  logic [15:0] signs_next;

  assign signs_next = x1_next[15:0] ^ x2_next[15:0] ^ ({16{occ}} & OCC_BITS);

  always_ff @(posedge clk) begin
    if (x_load) begin
      x1 <= x1_next;
      x2 <= x2_next;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (x_load) begin
      signs[0] <= signs_next;
      signs[1] <= signs_next;
      signs[2] <= signs_next;
      signs[3] <= signs_next;
    end
  end

endmodule
