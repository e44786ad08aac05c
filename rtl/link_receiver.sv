// ============================================================================
// link_receiver.sv : link input into the working buffer
// ============================================================================

module link_receiver (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic [3:0]   in_user,

  input  logic         target_valid,
  input  logic         target_bank,
  input  logic [7:0]   load_limit_0,
  input  logic [7:0]   load_limit_1,

  output logic         load_begin,
  output logic         load_done,
  output logic [2:0]   load_antenna,
  output logic         load_flagged,

  output logic         load_bank,
  output logic         load_write,
  output logic [6:0]   load_address,
  output logic [63:0]  load_data_0,
  output logic [63:0]  load_data_1
);

  // ==========================================================================
  // Beat count and ready
  // ==========================================================================

  logic       accept;
  logic [6:0] beat;
  logic       block_bank;
  logic       beat_bank;
  logic [7:0] target_limit;
  logic [7:0] block_limit;
  logic       start_ready;
  logic       ready_after_accept;
  logic       ready_without_accept;

  assign accept       = in_valid && in_ready;
  assign beat_bank    = (beat == 7'd0) ? target_bank : block_bank;
  assign target_limit = target_bank ? load_limit_1 : load_limit_0;
  assign block_limit  = beat_bank ? load_limit_1 : load_limit_0;
  assign start_ready  = target_valid && target_limit != 8'd0;

  // Beat w may be written only once the transmitter has read word w of a
  // bank that it is still draining. Both outcomes are prepared from
  // registers, so in_valid only selects between them.
  assign ready_after_accept   = (beat == 7'd127) ? start_ready : (8'(beat) + 8'd1 < block_limit);
  assign ready_without_accept = (beat == 7'd0) ? start_ready : (8'(beat) < block_limit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat       <= '0;
      block_bank <= 1'b0;
      in_ready   <= 1'b0;
    end else begin
      in_ready <= accept ? ready_after_accept : ready_without_accept;
      if (accept) begin
        beat       <= beat + 7'd1;
        block_bank <= beat_bank;
      end
    end
  end

  // ==========================================================================
  // Input register
  // ==========================================================================

  logic [127:0] data;
  logic [3:0]   user;
  logic         last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_write <= 1'b0;
    end else begin
      load_write <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      data         <= in_data;
      load_address <= beat;
      load_bank    <= beat_bank;
      last         <= beat == 7'd127;
      if (beat == 7'd127) begin
        user <= in_user;
      end
    end
  end

  // ==========================================================================
  // Buffer write
  // ==========================================================================

  // samples 4w and 4w+1 go to the half of parity(w)
  logic half;

  assign half        = ^load_address;
  assign load_data_0 = half ? data[127:64] : data[63:0];
  assign load_data_1 = half ? data[63:0] : data[127:64];

  assign load_begin   = load_write && load_address == 7'd0;
  assign load_done    = load_write && last;
  assign load_antenna = user[2:0];
  assign load_flagged = user[3];

endmodule
