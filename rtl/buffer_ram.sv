// ============================================================================
// buffer_ram.sv : working buffer, two banks of two register files
// ============================================================================

module buffer_ram (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        engine_bank,
  input  logic        engine_read,
  input  logic [6:0]  engine_read_address_0,
  input  logic [6:0]  engine_read_address_1,
  output logic [63:0] engine_read_data_0,
  output logic [63:0] engine_read_data_1,
  input  logic        engine_write_0,
  input  logic        engine_write_1,
  input  logic [6:0]  engine_write_address_0,
  input  logic [6:0]  engine_write_address_1,
  input  logic [63:0] engine_write_data_0,
  input  logic [63:0] engine_write_data_1,

  input  logic        load_bank,
  input  logic        load_write,
  input  logic [6:0]  load_address,
  input  logic [63:0] load_data_0,
  input  logic [63:0] load_data_1,

  input  logic        drain_bank,
  input  logic        drain_read,
  input  logic [6:0]  drain_address,
  output logic [63:0] drain_data_0,
  output logic [63:0] drain_data_1
);

  // Macro 2b + q is half q of bank b. Every macro input is driven straight
  // from a register and every output is registered before use, because the
  // macros need 50 ps of input hold and are slow to their outputs.
  logic        read_enable   [4];
  logic [6:0]  read_address  [4];
  logic        write_enable  [4];
  logic [6:0]  write_address [4];
  logic [63:0] write_data    [4];
  logic [63:0] macro_data    [4];
  logic [63:0] engine_data   [2];
  logic [63:0] drain_data    [2];

  // ==========================================================================
  // Macro input registers
  // ==========================================================================

  logic       engine_write;
  logic [1:0] engine_writes;

  assign engine_writes = {engine_write_1, engine_write_0};
  assign engine_write  = engine_write_0 || engine_write_1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int macro = 0; macro < 4; macro++) begin
        read_enable[macro]  <= 1'b0;
        write_enable[macro] <= 1'b0;
      end
    end else begin
      for (int macro = 0; macro < 4; macro++) begin
        read_enable[macro]  <= (engine_read && engine_bank == 1'(macro / 2))
                            || (drain_read && drain_bank == 1'(macro / 2));
        write_enable[macro] <= (engine_writes[macro % 2] && engine_bank == 1'(macro / 2))
                            || (load_write && load_bank == 1'(macro / 2));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int macro = 0; macro < 4; macro++) begin
      if (engine_read && engine_bank == 1'(macro / 2)) begin
        read_address[macro] <= (macro % 2 == 1) ? engine_read_address_1 : engine_read_address_0;
      end else begin
        read_address[macro] <= drain_address;
      end

      if (engine_write && engine_bank == 1'(macro / 2)) begin
        write_address[macro] <= (macro % 2 == 1) ? engine_write_address_1 : engine_write_address_0;
        write_data[macro]    <= (macro % 2 == 1) ? engine_write_data_1 : engine_write_data_0;
      end else begin
        write_address[macro] <= load_address;
        write_data[macro]    <= (macro % 2 == 1) ? load_data_1 : load_data_0;
      end
    end
  end

  // ==========================================================================
  // Macros
  // ==========================================================================

  fakeregfile_128x64 u_macro_0 (
    .rdata_out (macro_data[0]),
    .wdata_in  (write_data[0]),
    .raddr_in  (read_address[0]),
    .waddr_in  (write_address[0]),
    .wmask_in  ({64{1'b1}}),
    .wen_in    (write_enable[0]),
    .ren_in    (read_enable[0]),
    .wclk      (clk),
    .rclk      (clk)
  );

  fakeregfile_128x64 u_macro_1 (
    .rdata_out (macro_data[1]),
    .wdata_in  (write_data[1]),
    .raddr_in  (read_address[1]),
    .waddr_in  (write_address[1]),
    .wmask_in  ({64{1'b1}}),
    .wen_in    (write_enable[1]),
    .ren_in    (read_enable[1]),
    .wclk      (clk),
    .rclk      (clk)
  );

  fakeregfile_128x64 u_macro_2 (
    .rdata_out (macro_data[2]),
    .wdata_in  (write_data[2]),
    .raddr_in  (read_address[2]),
    .waddr_in  (write_address[2]),
    .wmask_in  ({64{1'b1}}),
    .wen_in    (write_enable[2]),
    .ren_in    (read_enable[2]),
    .wclk      (clk),
    .rclk      (clk)
  );

  fakeregfile_128x64 u_macro_3 (
    .rdata_out (macro_data[3]),
    .wdata_in  (write_data[3]),
    .raddr_in  (read_address[3]),
    .waddr_in  (write_address[3]),
    .wmask_in  ({64{1'b1}}),
    .wen_in    (write_enable[3]),
    .ren_in    (read_enable[3]),
    .wclk      (clk),
    .rclk      (clk)
  );

  // ==========================================================================
  // Output registers
  // ==========================================================================

  // The bank is chosen ahead of the output registers, which leaves the
  // engine's operand selection a full cycle. Each bank select follows its
  // read through fetch, and a bank change therefore never mixes in the data
  // of a read still in flight.
  logic [1:0] engine_select;
  logic [1:0] drain_select;

  always_ff @(posedge clk) begin
    engine_select <= {engine_select[0], engine_bank};
    drain_select  <= {drain_select[0], drain_bank};
    for (int half = 0; half < 2; half++) begin
      engine_data[half] <= engine_select[1] ? macro_data[2 + half] : macro_data[half];
      drain_data[half]  <= drain_select[1] ? macro_data[2 + half] : macro_data[half];
    end
  end

  assign engine_read_data_0 = engine_data[0];
  assign engine_read_data_1 = engine_data[1];
  assign drain_data_0       = drain_data[0];
  assign drain_data_1       = drain_data[1];

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Checks start at the first reset, because a random start state can show
  // any request pattern before it.
  logic reset_seen;

  initial reset_seen = 1'b0;

  // The engine never shares a bank with the receiver or the transmitter
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (rst_n && reset_seen) begin
      assert (!(engine_write && load_write && engine_bank == load_bank));
      assert (!(engine_read && drain_read && engine_bank == drain_bank));
    end
  end

endmodule
