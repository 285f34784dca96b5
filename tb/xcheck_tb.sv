// Four-state reset testbench

`timescale 1ns/1ps

module xcheck_tb;

  localparam real CORE_PERIOD = 8.333;
  localparam real PIX_PERIOD = 41.667;
  localparam int PRESTART_CYCLES = 4;
  localparam int RESET_CYCLES = 8;
  localparam int SETTLE_CYCLES = 2;
  localparam int RUN_CYCLES = 300;

  logic clk_core = 1'b0;
  logic clk_pix = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_pix_n = 1'b1;
  wire pix_tready;
  wire [63:0] det_tdata;
  wire det_tlast;
  wire det_tvalid;
  wire [7:0] scan_out;

  // Idle inputs in functional mode
  pde dut (
    .clk_core   (clk_core),
    .clk_pix    (clk_pix),
    .rst_core_n (rst_core_n),
    .rst_pix_n  (rst_pix_n),
    .pix_tdata  (8'h00),
    .pix_tdest  (2'd0),
    .pix_tuser  (1'b0),
    .pix_tlast  (1'b0),
    .pix_tvalid (1'b0),
    .pix_tready (pix_tready),
    .det_tdata  (det_tdata),
    .det_tlast  (det_tlast),
    .det_tvalid (det_tvalid),
    .det_tready (1'b1),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (8'h00),
    .scan_out   (scan_out)
  );

  // Clocks with unrelated phases
  initial begin
    #3.1;
    forever begin
      clk_core = 1'b1;
      #(CORE_PERIOD / 2.0);
      clk_core = 1'b0;
      #(CORE_PERIOD / 2.0);
    end
  end

  initial begin
    #7.9;
    forever begin
      clk_pix = 1'b1;
      #(PIX_PERIOD / 2.0);
      clk_pix = 1'b0;
      #(PIX_PERIOD / 2.0);
    end
  end

  bit checking = 1'b0;
  int unknown_pix = 0;
  int unknown_core = 0;
  int samples_pix = 0;
  int samples_core = 0;
  string first_unknown = "";

  // Note the first unknown output
  function automatic void note(input string name, input logic value, input string clock);
    if (first_unknown == "")
      first_unknown = $sformatf("%s is %b at %0.3f us (%s)", name, value, $realtime / 1000.0, clock);
  endfunction

  // Sample the control outputs on every edge of their clock
  always @(posedge clk_pix) begin
    if (checking) begin
      samples_pix++;
      if ($isunknown(pix_tready)) begin
        unknown_pix++;
        note("pix_tready", pix_tready, "clk_pix");
      end
    end
  end

  always @(posedge clk_core) begin
    if (checking) begin
      samples_core++;
      if ($isunknown(det_tvalid)) begin
        unknown_core++;
        note("det_tvalid", det_tvalid, "clk_core");
      end
      if ($isunknown(det_tlast)) begin
        unknown_core++;
        note("det_tlast", det_tlast, "clk_core");
      end
      for (int chain = 0; chain < 8; chain++) begin
        if ($isunknown(scan_out[chain])) begin
          unknown_core++;
          note($sformatf("scan_out[%0d]", chain), scan_out[chain], "clk_core");
        end
      end
    end
  end

  initial begin
    $display("Running clocks from an unknown state");
    repeat (PRESTART_CYCLES) @(posedge clk_pix);

    // Hold both resets for the minimum length
    #(PIX_PERIOD / 3.0);
    rst_core_n = 1'b0;
    rst_pix_n = 1'b0;
    $display("%0.3f us  both resets asserted for %0d clk_pix cycles", $realtime / 1000.0, RESET_CYCLES);
    #(RESET_CYCLES * PIX_PERIOD);
    rst_core_n = 1'b1;
    rst_pix_n = 1'b1;
    $display("%0.3f us  both resets released", $realtime / 1000.0);

    // Check every cycle from shortly after the release
    repeat (SETTLE_CYCLES) @(posedge clk_pix);
    #1.0;
    checking = 1'b1;
    $display("%0.3f us  checking pix_tready, det_tvalid, det_tlast and scan_out", $realtime / 1000.0);
    repeat (RUN_CYCLES) @(posedge clk_pix);
    #1.0;
    checking = 1'b0;

    $display("%0d clk_pix and %0d clk_core samples, %0d and %0d unknown", samples_pix, samples_core,
             unknown_pix, unknown_core);
    if (samples_pix == 0 || samples_core == 0)
      $display("XCHECK FAIL no samples taken");
    else if (unknown_pix + unknown_core > 0)
      $display("XCHECK FAIL first: %s", first_unknown);
    else
      $display("XCHECK PASS pix_tready %b, det_tvalid %b, det_tlast %b, scan_out %b", pix_tready, det_tvalid,
               det_tlast, scan_out);
    $finish;
  end

endmodule
