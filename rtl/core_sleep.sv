// Core clock stop
module core_sleep (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic quiet,
  output logic gclk
);

  logic asleep;

  // Stop the tree one cycle after the units report quiet
  // A quiet unit holds every register below this gate in the next cycle,
  // so the edge that the gate removes would have changed nothing. Reset
  // leaves the gate open, as the unit gates below it are.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      asleep <= 1'b0;
    end else begin
      asleep <= quiet;
    end
  end

  clock_gate u_gate (
    .clk     (clk),
    .en      (~asleep),
    .test_en (scan_en),
    .gclk    (gclk)
  );

endmodule
