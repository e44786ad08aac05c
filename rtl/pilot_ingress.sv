// ============================================================================
// pilot_ingress.sv : pilot input register and block framing
// ============================================================================

module pilot_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         configured,
  input  logic [15:0]  nid0,
  input  logic [15:0]  nid1,

  input  logic         pilot_valid,
  output logic         pilot_ready,
  input  logic [255:0] pilot_data,
  input  logic         pilot_first,
  input  logic         pilot_last,
  input  logic [29:0]  pilot_user,

  input  logic         advance,
  input  logic         advance_next,

  output logic         beat_valid,
  output logic         beat_pad,
  output logic         beat_last,
  output logic [2:0]   beat_tile,
  output logic [2:0]   beat_local,
  output logic         beat_flagged,
  output logic [255:0] beat_data,
  output logic [15:0]  beat_signs [4],

  input  logic [7:0]   tag_space,
  output logic         tag_reserve,
  output logic [2:0]   tag_reserve_tile,
  output logic         tag_write,
  output logic [2:0]   tag_write_tile,
  output logic [30:0]  tag_value
);

  localparam logic [6:0] FINAL_BEAT = 7'd127;

  // ==========================================================================
  // State
  // ==========================================================================

  logic         offer_valid;
  logic         offer_first;
  logic [29:0]  offer_user;
  logic         dropping;

  logic         open;
  logic [6:0]   count;
  logic         header_pending;
  logic         need_reserve;
  logic [29:0]  block_header;

  logic         s1_valid;
  logic [255:0] s1_data;
  logic         s1_start;
  logic         s1_last;
  logic         s1_ends;
  logic         s1_broken;
  logic [6:0]   s1_index;
  logic         s1_hold;
  logic         s1_move;
  logic         s1_free;

  logic [7:0]   pad_count;
  logic         pad_emit;
  logic [29:0]  closing_header;

  logic         gold_start;
  logic         gold_loaded;
  logic [15:0]  gold_signs [4];

  // ==========================================================================
  // Port events
  // ==========================================================================

  logic         take;
  logic         middle_first;
  logic         restart_pending;
  logic         restart;
  logic         capture_idle;
  logic         final_beat;

  assign take           = pilot_valid && pilot_ready && !dropping;
  assign middle_first   = take && open && pilot_first;
  assign final_beat     = count == FINAL_BEAT;
  assign capture_idle   = !open && !header_pending && !s1_valid && configured
                          && offer_valid && offer_first;
  assign restart        = restart_pending && configured;
  assign gold_start     = capture_idle || restart;

  // Offered beats are seen a cycle late, while pilot_ready is low. A block
  // cut short by pilot_first restarts from the header copy, so the port does
  // not reach the Gold load. The restart waits for CTRL.configured, and the
  // copy is held until then.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_valid     <= 1'b0;
      restart_pending <= 1'b0;
    end else begin
      offer_valid <= pilot_valid && !pilot_ready;
      if (middle_first) begin
        restart_pending <= 1'b1;
      end else if (configured) begin
        restart_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    offer_first <= pilot_first;
    if (!restart_pending) begin
      offer_user <= pilot_user;
    end
  end

  // ==========================================================================
  // Header and Gold sequence
  // ==========================================================================

  logic header_bad;

  assign header_bad = (block_header[7:6] == 2'd3)
                      || (block_header[14:10] > 5'd19)
                      || (block_header[18:15] > 4'd13)
                      || block_header[19]
                      || (block_header[29:19] > 11'd1024);

  assign tag_reserve      = need_reserve && tag_space[block_header[2:0]];
  assign tag_reserve_tile = block_header[2:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      need_reserve   <= 1'b0;
      header_pending <= 1'b0;
    end else begin
      if (gold_start) begin
        need_reserve <= 1'b1;
      end else if (tag_reserve) begin
        need_reserve <= 1'b0;
      end
      if (capture_idle) begin
        header_pending <= 1'b1;
      end else if (take) begin
        header_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (gold_start) begin
      block_header <= offer_user;
    end
  end

  gold_sequence u_gold_sequence (
    .clk    (clk),
    .rst_n  (rst_n),
    .start  (gold_start),
    .header (offer_user),
    .nid0   (nid0),
    .nid1   (nid1),
    .step   (s1_move),
    .loaded (gold_loaded),
    .signs  (gold_signs)
  );

  // ==========================================================================
  // Framing counter
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open  <= 1'b0;
      count <= 7'd0;
    end else if (take) begin
      if (!open || pilot_first) begin
        open  <= !pilot_last;
        count <= 7'd1;
      end else begin
        open  <= !pilot_last && !final_beat;
        count <= count + 7'd1;
      end
    end
  end

  // ==========================================================================
  // Input register
  // ==========================================================================

  // A block's first beat waits here for the padding of the block before it,
  // for its Gold sequence and for a tag entry.
  assign s1_hold  = s1_start && (pad_count != 8'd0 || !gold_loaded || need_reserve || restart_pending);
  assign s1_move  = advance && s1_valid && !s1_hold;
  assign s1_free  = !s1_valid || s1_move;
  assign pad_emit = advance && pad_count != 8'd0 && !(s1_valid && !s1_hold);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_start <= 1'b0;
      s1_last  <= 1'b0;
      s1_ends  <= 1'b0;
    end else if (take) begin
      s1_valid <= 1'b1;
      s1_start <= !open || pilot_first;
      s1_last  <= open && !pilot_first && final_beat;
      s1_ends  <= pilot_last && !(open && !pilot_first && final_beat);
    end else if (s1_move) begin
      s1_valid <= 1'b0;
      s1_start <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_free) begin
      s1_data <= pilot_data;
    end
    if (take) begin
      s1_index  <= (!open || pilot_first) ? 7'd0 : count;
      s1_broken <= open && !pilot_first && final_beat && !pilot_last;
    end
  end

  // ==========================================================================
  // Padding
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pad_count <= 8'd0;
    end else if (middle_first) begin
      pad_count <= 8'd128 - {1'b0, count};
    end else if (s1_move && s1_ends) begin
      pad_count <= {1'b0, FINAL_BEAT - s1_index};
    end else if (pad_emit) begin
      pad_count <= pad_count - 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (middle_first || (s1_move && s1_ends)) begin
      closing_header <= block_header;
    end
  end

  // ==========================================================================
  // Beats to the separator
  // ==========================================================================

  logic [29:0] beat_header;

  assign beat_header  = s1_move ? block_header : closing_header;
  assign beat_valid   = s1_move || pad_emit;
  assign beat_pad     = !s1_move;
  assign beat_last    = s1_move ? s1_last : pad_count == 8'd1;
  assign beat_flagged = s1_move ? header_bad || s1_broken : 1'b1;
  assign beat_tile    = beat_header[2:0];
  assign beat_local   = beat_header[5:3];
  assign beat_data    = s1_data;
  assign beat_signs   = gold_signs;

  // The tag is written a cycle after the last beat, because its enable and
  // value otherwise run from the padding count into every entry of the tag
  // store. The segment needs its tag thousands of cycles later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_write <= 1'b0;
    end else begin
      tag_write <= beat_valid && beat_last;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid && beat_last) begin
      tag_write_tile <= beat_tile;
      tag_value      <= {beat_flagged, beat_header};
    end
  end

  // ==========================================================================
  // Ready
  // ==========================================================================

  logic ready_next;
  logic drop_next;
  logic pads_done_next;
  logic s1_waits_next;
  logic reserve_done_next;

  assign pads_done_next    = pad_count == 8'd0 || (pad_count == 8'd1 && pad_emit);
  assign reserve_done_next = !need_reserve || tag_reserve;
  assign s1_waits_next     = s1_valid && !s1_move && s1_start
                             && (!pads_done_next || !gold_loaded || !reserve_done_next || restart_pending);
  assign drop_next         = !open && !header_pending && !capture_idle && configured
                             && offer_valid && !offer_first && !dropping && !pilot_ready;

  // Port inputs reach this flop through a few gates only
  always_comb begin
    if (take) begin
      if (!open) begin
        ready_next = !pilot_last && pads_done_next && advance_next;
      end else begin
        ready_next = !pilot_last && !pilot_first && !final_beat && advance_next;
      end
    end else if (open) begin
      ready_next = advance_next && !s1_waits_next;
    end else begin
      ready_next = drop_next
                   || (header_pending && gold_loaded && reserve_done_next && configured
                       && !(s1_valid && !s1_move));
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n || !rst_n) begin
      pilot_ready <= 1'b0;
      dropping    <= 1'b0;
    end else begin
      pilot_ready <= ready_next;
      dropping    <= !take && !open && drop_next;
    end
  end

  // Checks start at the first reset, because a random start state can show
  // any request pattern before it.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(take && !s1_free))
        else $error("pilot_ingress: beat taken while the input register is held");
    end
  end

endmodule
