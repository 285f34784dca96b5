// Core clock stop check

`timescale 1ps/1ps

// A netlist keeps the gate's hierarchical name as one escaped identifier
`ifdef NETLIST
`define STOP_GATE bench.dut.\u_core_sleep.u_gate.u_cell
`else
`define STOP_GATE bench.dut.u_core_sleep.u_gate.u_cell
`endif

module clock_stop_tb;

  pde_tb bench ();

  real limit_pct = 0.0;
  bit counting = 1'b0;
  longint core_edges = 0;
  longint passed_edges = 0;
  real passed_pct;

  // Count from the first trailer, so that the window holds what follows a frame
  initial begin
    if (!$value$plusargs("limit_pct=%f", limit_pct)) begin
      $display("CLOCK STOP FAIL the check needs +limit_pct=PERCENT");
      $finish;
    end
    wait (bench.trailers_received >= 1);
    counting = 1'b1;
    $display("%10.1f us  counting core clock edges from the first trailer", $realtime / 1.0e6);
  end

  always @(posedge bench.clk_core)
    if (counting)
      core_edges++;

  always @(posedge `STOP_GATE .GCLK)
    if (counting)
      passed_edges++;

  // Judge the share of edges that passed the stop
  final begin
    if (core_edges == 0) begin
      $display("CLOCK STOP FAIL no core clock edge after the first trailer");
    end else begin
      passed_pct = 100.0 * real'(passed_edges) / real'(core_edges);
      $display("FIGURE clock_stop_passed_pct %.1f", passed_pct);
      if (passed_pct > limit_pct)
        $display("CLOCK STOP FAIL %0d of %0d core clock edges passed the stop (%.1f%%, limit %.1f%%)",
                 passed_edges, core_edges, passed_pct, limit_pct);
      else
        $display("CLOCK STOP PASS %0d of %0d core clock edges passed the stop (%.1f%%, limit %.1f%%)",
                 passed_edges, core_edges, passed_pct, limit_pct);
    end
  end

endmodule
