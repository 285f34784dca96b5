// Scan shift testbench

`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = 8;
  localparam int CHECKED_BITS = 256;
  localparam int MAX_LENGTH = 4096;
  localparam real SHIFT_PERIOD = 40.0;

  logic shift_clock = 1'b0;
  logic [7:0] scan_in = 8'h00;
  wire [7:0] scan_out;
  wire pix_tready;
  wire [63:0] det_tdata;
  wire det_tlast;
  wire det_tvalid;

  // Shift mode, with both clock ports on the tester's clock and both resets released
  pde dut (
    .clk_core   (shift_clock),
    .clk_pix    (shift_clock),
    .rst_core_n (1'b1),
    .rst_pix_n  (1'b1),
    .pix_tdata  (8'h00),
    .pix_tdest  (2'd0),
    .pix_tuser  (1'b0),
    .pix_tlast  (1'b0),
    .pix_tvalid (1'b0),
    .pix_tready (pix_tready),
    .det_tdata  (det_tdata),
    .det_tlast  (det_tlast),
    .det_tvalid (det_tvalid),
    .det_tready (1'b0),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  int length [CHAINS];
  bit inverted [CHAINS];
  bit pattern [CHAINS][MAX_LENGTH + CHECKED_BITS];
  int errors [CHAINS];
  int first_error [CHAINS];
  int cycles;
  int longest;
  int shortest;
  int unsigned state;
  bit failed;

  task automatic shift_chains();
    // Take each chain's length and inversion from the netlist trace
    longest = 0;
    shortest = MAX_LENGTH;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value) || value < 1 || value > MAX_LENGTH) begin
        $display("no valid +length%0d given", chain);
        failed = 1'b1;
        return;
      end
      length[chain] = value;
      if (!$value$plusargs($sformatf("inverted%0d=%%d", chain), value)) begin
        $display("no +inverted%0d given", chain);
        failed = 1'b1;
        return;
      end
      inverted[chain] = value != 0;
      errors[chain] = 0;
      first_error[chain] = -1;
      if (length[chain] > longest)
        longest = length[chain];
      if (length[chain] < shortest)
        shortest = length[chain];
    end
    cycles = longest + CHECKED_BITS;

    // Draw a pattern for every chain
    state = 32'h1F2E_3D4C;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < cycles; bit_index++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        pattern[chain][bit_index] = state[0];
      end
    end
    $display("Shifting %0d cycles at %0.1f ns, chains of %0d to %0d flops", cycles, SHIFT_PERIOD,
             shortest, longest);

    // Shift, comparing each scan_out before driving the next bit
    for (int edges = 0; edges < cycles; edges++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        int position;
        position = edges - length[chain];
        if (position >= 0 && position < CHECKED_BITS) begin
          if (scan_out[chain] !== (pattern[chain][position] ^ inverted[chain])) begin
            errors[chain]++;
            if (first_error[chain] < 0)
              first_error[chain] = edges;
          end
        end
        scan_in[chain] = pattern[chain][edges];
      end
      #(SHIFT_PERIOD / 2.0);
      shift_clock = 1'b1;
      #(SHIFT_PERIOD / 2.0);
      shift_clock = 1'b0;
      if ((edges + 1) % 256 == 0)
        $display("%0d shift cycles", edges + 1);
    end

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0)
        $display("Chain %0d: %0d flops, %0d bits out after %0d shifts each", chain, length[chain], CHECKED_BITS,
                 length[chain]);
      else begin
        $display("Chain %0d: %0d flops, %0d of %0d bits wrong, first after %0d shifts", chain, length[chain],
                 errors[chain], CHECKED_BITS, first_error[chain]);
        failed = 1'b1;
      end
    end
  endtask

  initial begin
    failed = 1'b0;
    shift_chains();
    if (failed)
      $display("SCAN FAIL");
    else
      $display("SCAN PASS");
    $finish;
  end

endmodule
