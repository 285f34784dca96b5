// Pixel stream FIFO
module pix_fifo (
  input  logic       clk_pix,
  input  logic       rst_pix_n,
  input  logic       clk_core,
  input  logic       clk_core_gated,
  input  logic       rst_core_n,
  input  logic       scan_en,
  output logic       quiet,

  input  logic [7:0] pix_tdata,
  input  logic [1:0] pix_tdest,
  input  logic       pix_tuser,
  input  logic       pix_tlast,
  input  logic       pix_tvalid,
  output logic       pix_tready,

  output logic       beat_valid,
  input  logic       beat_ready,
  output logic [7:0] beat_data,
  output logic [1:0] beat_dest,
  output logic       beat_user,
  output logic       beat_last,
  output logic       pixel_reset
);

  logic [11:0] entries [16];

  // Pixel side
  logic        port_clear_n;
  logic        accepted;
  logic [11:0] input_beat;
  logic [4:0]  write_count;
  logic [4:0]  write_gray;
  logic [4:0]  write_count_next;
  logic        write_open;
  logic        write_open_next;
  logic        ready_next;
  logic        core_released;
  logic [4:0]  read_gray_sync;
  logic [4:0]  read_count_sync;
  logic [4:0]  used;
  logic [5:0]  demand;
  logic        write_clock;

  // Core side
  logic        pix_released;
  logic [4:0]  write_gray_sync;
  logic [4:0]  read_count;
  logic [4:0]  read_gray;
  logic [4:0]  read_count_next;
  logic        load;

  // Carry each reset into the other domain
  sync_bit u_core_released (
    .clk   (clk_pix),
    .rst_n (rst_pix_n),
    .d     (rst_core_n),
    .q     (core_released)
  );

  sync_bit u_pix_released (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (rst_pix_n),
    .q     (pix_released)
  );

  // Carry the Gray pointers across
  for (genvar i = 0; i < 5; i++) begin : g_pointer_sync
    sync_bit u_read (
      .clk   (clk_pix),
      .rst_n (rst_pix_n),
      .d     (read_gray[i]),
      .q     (read_gray_sync[i])
    );

    sync_bit u_write (
      .clk   (clk_core),
      .rst_n (rst_core_n),
      .d     (write_gray[i]),
      .q     (write_gray_sync[i])
    );
  end

  // Close the port at once in either reset. The core reset's release still comes
  // through u_core_released, which holds both flops low for two more edges, so the
  // release edge of rst_core_n never changes them.
  assign port_clear_n = rst_pix_n & rst_core_n;

  // Register the west pins
  always_ff @(posedge clk_pix or negedge port_clear_n) begin
    if (!port_clear_n) begin
      accepted <= 1'b0;
    end else begin
      accepted <= pix_tvalid & pix_tready & core_released;
    end
  end

  always_ff @(posedge clk_pix) begin
    if (pix_tvalid & pix_tready) begin
      input_beat <= {pix_tlast, pix_tuser, pix_tdest, pix_tdata};
    end
  end

  // Count the room left after the beats already accepted
  for (genvar i = 0; i < 5; i++) begin : g_read_count
    assign read_count_sync[i] = ^read_gray_sync[4:i];
  end

  assign used = write_count - read_count_sync;
  assign demand = {1'b0, used} + {5'd0, accepted} + {5'd0, pix_tready};
  assign write_count_next = write_count + {4'd0, accepted};
  assign write_open_next = core_released & (write_open | (write_gray == read_gray_sync));
  assign ready_next = write_open_next & (demand <= 6'd15);

  // Open the write side once the pointers agree after a reset
  always_ff @(posedge clk_pix or negedge rst_pix_n) begin
    if (!rst_pix_n) begin
      write_count <= '0;
      write_gray <= '0;
      write_open <= 1'b0;
    end else if (!core_released) begin
      write_count <= '0;
      write_gray <= '0;
      write_open <= 1'b0;
    end else begin
      write_count <= write_count_next;
      write_gray <= write_count_next ^ (write_count_next >> 1);
      write_open <= write_open_next;
    end
  end

  always_ff @(posedge clk_pix or negedge port_clear_n) begin
    if (!port_clear_n) begin
      pix_tready <= 1'b0;
    end else begin
      pix_tready <= ready_next;
    end
  end

  // Write the entries on a clock that runs only for an accepted beat
  clock_gate u_write_gate (
    .clk     (clk_pix),
    .en      (accepted),
    .test_en (scan_en),
    .gclk    (write_clock)
  );

  always_ff @(posedge write_clock) begin
    entries[write_count[3:0]] <= input_beat;
  end

  // Read into the core-side output register
  assign pixel_reset = ~pix_released;
  assign load = pix_released & (read_gray != write_gray_sync) & (~beat_valid | beat_ready);
  assign read_count_next = read_count + 5'd1;

  // Hold the read side while the FIFO is empty and settled
  // The synchronizers stay on the free clock, so a beat that arrives while
  // the core clock is stopped wakes it one cycle later.
  assign quiet = ~beat_valid & (read_gray == write_gray_sync) & (pix_released | (read_gray == 5'd0));

  always_ff @(posedge clk_core_gated or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_count <= '0;
      read_gray <= '0;
      beat_valid <= 1'b0;
    end else if (!pix_released) begin
      read_count <= '0;
      read_gray <= '0;
      beat_valid <= 1'b0;
    end else begin
      if (load) begin
        read_count <= read_count_next;
        read_gray <= read_count_next ^ (read_count_next >> 1);
      end
      if (load) begin
        beat_valid <= 1'b1;
      end else if (beat_ready) begin
        beat_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core_gated) begin
    if (load) begin
      {beat_last, beat_user, beat_dest, beat_data} <= entries[read_count[3:0]];
    end
  end

endmodule
