// ============================================================================
// link_transmitter.sv : working buffer out onto the link
// ============================================================================

module link_transmitter (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         drain_start,
  input  logic         drain_start_bank,
  input  logic [15:0]  drain_start_floor,
  output logic         drain_idle,
  output logic         drain_release,
  output logic [7:0]   drain_count,

  output logic         drain_bank,
  output logic         drain_read,
  output logic [6:0]   drain_address,
  input  logic [63:0]  drain_data_0,
  input  logic [63:0]  drain_data_1,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic [15:0]  out_floor
);

  localparam int DEPTH = 5;

  // ==========================================================================
  // Reads
  // ==========================================================================

  // A read is issued only when its beat has a place in the queue, counting
  // the three reads that can be in flight through the buffer. The count
  // ignores a pop in the same cycle, which keeps out_ready off the read
  // path, so the queue holds five beats to keep one beat a cycle.
  logic       reading;
  logic [2:0] flight;
  logic [2:0] flight_half;
  logic [2:0] held;
  logic [15:0] floor_value;
  logic       pop;
  logic       issue;

  assign issue         = reading && held < 3'(DEPTH);
  assign drain_read    = issue;
  assign drain_address = drain_count[6:0];
  assign drain_release = issue && drain_count == 8'd127;
  assign drain_idle    = !reading && flight == 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading     <= 1'b0;
      drain_count <= '0;
      drain_bank  <= 1'b0;
      flight      <= '0;
      held        <= '0;
    end else begin
      if (drain_start) begin
        reading     <= 1'b1;
        drain_count <= '0;
        drain_bank  <= drain_start_bank;
      end else if (issue) begin
        drain_count <= drain_count + 8'd1;
        if (drain_count == 8'd127) begin
          reading <= 1'b0;
        end
      end
      flight <= {flight[1:0], issue};
      held   <= held + 3'(issue) - 3'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (drain_start) begin
      floor_value <= drain_start_floor;
    end
    flight_half <= {flight_half[1:0], ^drain_count[6:0]};
  end

  // ==========================================================================
  // Beat queue
  // ==========================================================================

  logic [127:0] queue_data  [DEPTH];
  logic [15:0]  queue_floor [DEPTH];
  logic [2:0]   write_pointer;
  logic [2:0]   read_pointer;
  logic [2:0]   queued;

  assign pop = queued != 3'd0 && (!out_valid || out_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      queued        <= '0;
      out_valid     <= 1'b0;
    end else begin
      if (flight[2]) begin
        write_pointer <= (write_pointer == 3'(DEPTH - 1)) ? 3'd0 : write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == 3'(DEPTH - 1)) ? 3'd0 : read_pointer + 3'd1;
      end
      queued    <= queued + 3'(flight[2]) - 3'(pop);
      out_valid <= pop || (out_valid && !out_ready);
    end
  end

  // estimates 4w and 4w+1 come from the half of parity(w)
  always_ff @(posedge clk) begin
    if (flight[2]) begin
      queue_data[write_pointer]  <= flight_half[2] ? {drain_data_0, drain_data_1} : {drain_data_1, drain_data_0};
      queue_floor[write_pointer] <= floor_value;
    end
    if (pop) begin
      out_data  <= queue_data[read_pointer];
      out_floor <= queue_floor[read_pointer];
    end
  end

endmodule
