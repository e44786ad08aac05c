// ============================================================================
// clock_gate_check.sv : gated branch stops while its enable is low
// ============================================================================

package clock_gate_check_pkg;

  // set by a harness that holds test_mode at 0
  bit     func_mode    = 0;
  int     gates        = 0;
  int     closed       = 0;
  longint closed_edges = 0;

endpackage

module clock_gate_check (
  input logic clk,
  input logic enable,
  input logic gated_clk
);

  timeunit 1ns;
  timeprecision 1ps;

  bit shut        = 0;
  bit seen_closed = 0;

  initial begin
    clock_gate_check_pkg::gates++;
  end

  // The gate's latch is open while clk is low, and in a zero-delay run the
  // enable settles within the high phase, so the value at the falling edge
  // decides the next rising edge. The mode is taken from the harness, not
  // from the gate's own test pin, so that a pin held high is caught too.
  always @(negedge clk) begin
    shut = clock_gate_check_pkg::func_mode && !enable;
  end

  always @(posedge clk) begin
    if (shut) begin
      clock_gate_check_pkg::closed_edges++;
      if (!seen_closed) begin
        seen_closed = 1;
        clock_gate_check_pkg::closed++;
      end
    end
  end

  always @(posedge gated_clk) begin
    if (shut) begin
      $display("GATE FAIL: %m passed a clock edge at %0.3f ns with its enable low in the func mode", $realtime);
      $fatal(1);
    end
  end

endmodule
