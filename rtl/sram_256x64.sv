// 256x64 SRAM wrapper
module sram_256x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic        quiet,
  input  logic        req,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  output logic [63:0] rdata
);

  logic        request_q;
  logic        write_q;
  logic        capture_q;
  logic [7:0]  address_q;
  logic [63:0] data_q;
  logic [63:0] mask_q;
  logic [63:0] dout;
  logic        active;
  logic        gated_clk;

  // Clock the wrapper only around an access
  // Every register here holds its value without a request, and the three
  // flags fall back to zero within two cycles of the last one.
  assign active = req | request_q | capture_q;
  assign quiet = ~active;

  clock_gate u_gate (
    .clk     (clk),
    .en      (active),
    .test_en (scan_en),
    .gclk    (gated_clk)
  );

  // Register the access next to the macro
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_q <= 1'b0;
      write_q <= 1'b0;
      capture_q <= 1'b0;
    end else begin
      request_q <= req;
      write_q <= req & we;
      capture_q <= request_q & ~write_q;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (req) begin
      address_q <= addr;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (req & we) begin
      data_q <= wdata;
      mask_q <= wmask;
    end
  end

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (request_q),
    .A_WEN       (write_q),
    .A_REN       (request_q & ~write_q),
    .A_ADDR      (address_q),
    .A_DIN       (data_q),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        (mask_q),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0)
  );

  // Capture DOUT in the cycle after the read edge, since clock-to-DOUT fills that cycle
  always_ff @(posedge gated_clk) begin
    if (capture_q) begin
      rdata <= dout;
    end
  end

endmodule
