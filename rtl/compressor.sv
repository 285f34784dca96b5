// Block compressor
module compressor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic        quiet,

  input  logic        cell_valid,
  output logic        cell_ready,
  input  logic [1:0]  cell_kind,
  input  logic [1:0]  cell_octave,
  input  logic [7:0]  cell_x,
  input  logic [6:0]  cell_y,
  input  logic [63:0] cell_data,
  input  logic [15:0] cell_frame_no,
  input  logic [2:0]  cell_width_code,
  input  logic [15:0] cell_threshold,
  input  logic        cell_record_all,
  input  logic        cell_model_valid,
  input  logic [7:0]  cell_flags,
  input  logic [6:0]  cell_n0,
  input  logic [5:0]  cell_n1,
  input  logic [4:0]  cell_n2,

  output logic        dctacc_req,
  output logic        dctacc_we,
  output logic [8:0]  dctacc_addr,
  output logic [63:0] dctacc_wdata,
  input  logic [63:0] dctacc_rdata,

  output logic        coef_wr_valid,
  output logic        coef_wr_bank,
  output logic [8:0]  coef_wr_addr,
  output logic [63:0] coef_wr_data,

  output logic [2:0]  ring_req,
  input  logic [2:0]  ring_grant,

  output logic        ev_valid,
  input  logic        ev_ready,
  output logic [1:0]  ev_kind,
  output logic [1:0]  ev_octave,
  output logic [3:0]  ev_block_row,
  output logic [15:0] ev_frame_no,
  output logic [2:0]  ev_width_code,
  output logic [15:0] ev_threshold,
  output logic        ev_record_all,
  output logic        ev_model_valid,
  output logic [7:0]  ev_flags,
  output logic [6:0]  ev_n0,
  output logic [5:0]  ev_n1,
  output logic [4:0]  ev_n2,

  output logic        frame_closed
);

  localparam logic [1:0] KIND_CELL = 2'd0;
  localparam logic [1:0] KIND_START = 2'd1;

  localparam logic [1:0] EVENT_START = 2'd0;
  localparam logic [1:0] EVENT_BLOCK_ROW = 2'd1;
  localparam logic [1:0] EVENT_END = 2'd2;

  localparam logic [2:0] TAKE = 3'd0;
  localparam logic [2:0] START_SEND = 3'd1;
  localparam logic [2:0] START_TAKE = 3'd2;
  localparam logic [2:0] CLOSE = 3'd3;
  localparam logic [2:0] END_SEND = 3'd4;

  logic        gated_clk;
  logic        active;
  logic        busy;

  logic [2:0]  state;
  logic [2:0]  width_code;
  logic [87:0] acc_s0 [3];
  logic [95:0] acc_s1 [3];
  logic [87:0] row_s0;
  logic [95:0] row_s1;
  logic [2:0]  cx;
  logic        take_cell;
  logic        take_end;

  // Flush buffer and engine
  logic        buffer_valid;
  logic        buffer_close;
  logic [1:0]  buffer_octave;
  logic [4:0]  buffer_bx;
  logic [2:0]  buffer_cy;
  logic [3:0]  buffer_by;
  logic [87:0] buffer_s0;
  logic [95:0] buffer_s1;
  logic        running;
  logic [4:0]  step;
  logic        to_coef;
  logic        last_block;
  logic [4:0]  block_count;
  logic [2:0]  granted;
  logic [1:0]  slot [3];
  logic        engine_start;
  logic        engine_finish;
  logic [2:0]  read_channel;
  logic [2:0]  write_channel;
  logic        read_now;
  logic        write_now;
  logic [8:0]  dctacc_base;
  logic [8:0]  coef_base;
  logic [63:0] terms;
  logic signed [13:0] s0;
  logic signed [13:0] s1;
  logic signed [13:0] b1_s0;
  logic signed [13:0] b2_s0;
  logic signed [13:0] b1_s1;
  logic [63:0] terms_next;
  logic [63:0] set_next;
  logic [63:0] partial_set;

  // Frame end close
  logic [7:0]  end_flags;
  logic [6:0]  end_n0;
  logic [5:0]  end_n1;
  logic [4:0]  end_n2;
  logic [1:0]  close_octave;
  logic [4:0]  close_bx;
  logic [6:0]  close_rows;
  logic [4:0]  close_blocks;
  logic        close_needed;

  // Gate the compressor a cycle ahead
  assign busy = (state != TAKE) | buffer_valid | running | ev_valid | coef_wr_valid | frame_closed;

  // Keep the gate open in reset. A reset that is low from power-up has no falling
  // edge, so the flops behind the gate see it only on clock edges.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b1;
    end else begin
      active <= cell_valid | busy;
    end
  end

  clock_gate u_gate (
    .clk     (clk),
    .en      (active),
    .test_en (scan_en),
    .gclk    (gated_clk)
  );

  assign quiet = ~active & ~cell_valid & ~busy;

  // Transform the cell row of each block on the fly
  assign cx = cell_x[2:0];

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      logic [11:0] value;
      logic [11:0] weighted;
      value = {4'd0, cell_data[8 * c +: 8]};
      case (cx)
        3'd0, 3'd1: weighted = value << 1;
        3'd2: weighted = value;
        3'd5: weighted = -value;
        3'd6, 3'd7: weighted = -(value << 1);
        default: weighted = '0;
      endcase
      row_s0[11 * c +: 11] = (cx == 3'd0 ? 11'd0 : acc_s0[cell_octave][11 * c +: 11]) + value[10:0];
      row_s1[12 * c +: 12] = (cx == 3'd0 ? 12'd0 : acc_s1[cell_octave][12 * c +: 12]) + weighted;
    end
  end

  assign take_cell = active & cell_valid & (state == TAKE) & (cell_kind == KIND_CELL)
                   & ((cx != 3'd7) | ~buffer_valid);
  assign take_end = active & cell_valid & (state == TAKE) & cell_kind[1] & ~buffer_valid & ~running & ~ev_valid;
  assign cell_ready = take_cell | take_end | (active & (state == START_TAKE));

  always_ff @(posedge gated_clk) begin
    if (take_cell & (cx != 3'd7)) begin
      acc_s0[cell_octave] <= row_s0;
      acc_s1[cell_octave] <= row_s1;
    end
  end

  // Close each octave's partial last block row at the frame end
  always_comb begin
    case (close_octave)
      2'd0: close_rows = end_n0;
      2'd1: close_rows = {1'b0, end_n1};
      default: close_rows = {2'd0, end_n2};
    endcase
  end

  assign close_blocks = {width_code, 2'd0} >> close_octave;
  assign close_needed = close_rows[2:0] != 3'd0;

  // Step the frame sequence
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= TAKE;
      width_code <= 3'd5;
      close_octave <= '0;
      close_bx <= '0;
      buffer_valid <= 1'b0;
      buffer_close <= 1'b0;
      ev_valid <= 1'b0;
      ev_kind <= EVENT_START;
      ev_octave <= '0;
      ev_block_row <= '0;
      frame_closed <= 1'b0;
    end else begin
      frame_closed <= ev_valid & ev_ready & (ev_kind == EVENT_END);
      if (ev_valid & ev_ready) begin
        ev_valid <= 1'b0;
      end

      case (state)
        TAKE: begin
          if (active & cell_valid & (cell_kind == KIND_START) & ~ev_valid) begin
            ev_valid <= 1'b1;
            ev_kind <= EVENT_START;
            state <= START_SEND;
          end
          if (take_end) begin
            close_octave <= '0;
            close_bx <= '0;
            state <= CLOSE;
          end
        end

        START_SEND: begin
          if (ev_ready) begin
            state <= START_TAKE;
          end
        end

        START_TAKE: begin
          width_code <= cell_width_code;
          state <= TAKE;
        end

        CLOSE: begin
          // Feed each block of a partial block row through the flush engine
          if (~close_needed | (close_bx == close_blocks)) begin
            close_bx <= '0;
            if (close_octave == 2'd2) begin
              state <= END_SEND;
            end else begin
              close_octave <= close_octave + 2'd1;
            end
          end else if (~buffer_valid) begin
            close_bx <= close_bx + 5'd1;
          end
        end

        default: begin
          if (~buffer_valid & ~ev_valid) begin
            ev_valid <= 1'b1;
            ev_kind <= EVENT_END;
            state <= TAKE;
          end
        end
      endcase

      // Load the flush buffer at a block's last cell or for a close
      if (take_cell & (cx == 3'd7)) begin
        buffer_valid <= 1'b1;
        buffer_close <= 1'b0;
      end else if ((state == CLOSE) & close_needed & (close_bx != close_blocks) & ~buffer_valid) begin
        buffer_valid <= 1'b1;
        buffer_close <= 1'b1;
      end else if (engine_finish) begin
        buffer_valid <= 1'b0;
      end

      // Report a finished block row after its last write
      if (engine_finish & to_coef & last_block & ~buffer_close) begin
        ev_valid <= 1'b1;
        ev_kind <= EVENT_BLOCK_ROW;
        ev_octave <= buffer_octave;
        ev_block_row <= buffer_by;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (take_cell & (cx == 3'd7)) begin
      buffer_octave <= cell_octave;
      buffer_bx <= cell_x[7:3];
      buffer_cy <= cell_y[2:0];
      buffer_by <= cell_y[6:3];
      buffer_s0 <= row_s0;
      buffer_s1 <= row_s1;
    end else if (running & ~step[0] & (step != 5'd0) & (step <= 5'd16)) begin
      // Shift the next channel into place, so no select sits in front of the terms
      buffer_s0 <= buffer_s0 >> 11;
      buffer_s1 <= buffer_s1 >> 12;
    end else if ((state == CLOSE) & close_needed & (close_bx != close_blocks) & ~buffer_valid) begin
      buffer_octave <= close_octave;
      buffer_bx <= close_bx;
      buffer_cy <= 3'd7;
      buffer_by <= close_rows[6:3];
    end
    if (take_end) begin
      end_flags <= cell_flags;
      end_n0 <= cell_n0;
      end_n1 <= cell_n1;
      end_n2 <= cell_n2;
    end
  end

  // Ask for the ring slot before the first write of a block row
  assign to_coef = buffer_close | (buffer_cy == 3'd7);
  assign block_count = {width_code, 2'd0} >> buffer_octave;
  assign last_block = buffer_bx == block_count - 5'd1;
  assign engine_start = buffer_valid & ~running & ~(to_coef & ~granted[buffer_octave]);
  assign engine_finish = running & (step == 5'd18) & ~(to_coef & last_block & ~buffer_close & ev_valid);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      step <= '0;
      ring_req <= '0;
      granted <= '0;
      slot[0] <= '0;
      slot[1] <= '0;
      slot[2] <= '0;
    end else begin
      if (buffer_valid & ~running & to_coef & ~granted[buffer_octave]) begin
        ring_req[buffer_octave] <= 1'b1;
        if (ring_req[buffer_octave] & ring_grant[buffer_octave]) begin
          granted[buffer_octave] <= 1'b1;
        end
      end
      if (engine_start) begin
        running <= 1'b1;
        step <= '0;
      end else if (engine_finish) begin
        running <= 1'b0;
      end else if (running & (step != 5'd18)) begin
        step <= step + 5'd1;
      end

      // Free the slot's request after the block row's last write
      if (engine_finish & to_coef & last_block) begin
        ring_req[buffer_octave] <= 1'b0;
        granted[buffer_octave] <= 1'b0;
        slot[buffer_octave] <= (slot[buffer_octave] == 2'd2) ? 2'd0 : slot[buffer_octave] + 2'd1;
      end
    end
  end

  // Read a partial set every other step and write it three steps later
  assign read_channel = step[3:1];
  assign write_channel = 3'(step[4:1] - 4'd1);
  assign read_now = running & ~step[0] & (step <= 5'd14) & ((buffer_cy != 3'd0) | buffer_close);
  assign write_now = running & step[0] & (step >= 5'd3) & (step <= 5'd17);

  always_comb begin
    case (buffer_octave)
      2'd0: dctacc_base = 9'd0;
      2'd1: dctacc_base = 9'd160;
      default: dctacc_base = 9'd240;
    endcase
    case (buffer_octave)
      2'd0: coef_base = 9'd0 + 9'd80 * {7'd0, slot[0]};
      2'd1: coef_base = 9'd240 + 9'd40 * {7'd0, slot[1]};
      default: coef_base = 9'd360 + 9'd24 * {7'd0, slot[2]};
    endcase
  end

  // Weight the row sums by the basis values of the cell row
  always_comb begin
    s0 = {3'd0, buffer_s0[10:0]};
    s1 = {{2{buffer_s1[11]}}, buffer_s1[11:0]};
    case (buffer_cy)
      3'd0, 3'd1: b1_s0 = s0 << 1;
      3'd2: b1_s0 = s0;
      3'd5: b1_s0 = -s0;
      3'd6, 3'd7: b1_s0 = -(s0 << 1);
      default: b1_s0 = '0;
    endcase
    case (buffer_cy)
      3'd0, 3'd7: b2_s0 = s0 << 1;
      3'd1, 3'd6: b2_s0 = s0;
      3'd2, 3'd5: b2_s0 = -s0;
      default: b2_s0 = -(s0 << 1);
    endcase
    case (buffer_cy)
      3'd0, 3'd1: b1_s1 = s1 << 1;
      3'd2: b1_s1 = s1;
      3'd5: b1_s1 = -s1;
      3'd6, 3'd7: b1_s1 = -(s1 << 1);
      default: b1_s1 = '0;
    endcase
  end

  // Truncate each term before it joins its column sum
  always_comb begin
    terms_next[15:0] = {2'd0, s0};
    terms_next[27:16] = 12'(s1 >>> 3);
    terms_next[39:28] = 12'(b1_s0 >>> 3);
    terms_next[51:40] = 12'(b2_s0 >>> 3);
    terms_next[63:52] = 12'(b1_s1 >>> 3);
    if (buffer_close) begin
      terms_next = '0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (running & ~step[0]) begin
      terms <= terms_next;
    end
  end

  // Add the terms field by field, the first cell row of a block starting from zero
  assign partial_set = ((buffer_cy == 3'd0) & ~buffer_close) ? 64'd0 : dctacc_rdata;
  assign set_next[15:0] = partial_set[15:0] + terms[15:0];
  assign set_next[27:16] = partial_set[27:16] + terms[27:16];
  assign set_next[39:28] = partial_set[39:28] + terms[39:28];
  assign set_next[51:40] = partial_set[51:40] + terms[51:40];
  assign set_next[63:52] = partial_set[63:52] + terms[63:52];

  always_comb begin
    dctacc_req = 1'b0;
    dctacc_we = 1'b0;
    dctacc_addr = dctacc_base + {1'b0, buffer_bx, read_channel};
    dctacc_wdata = set_next;
    if (read_now) begin
      dctacc_req = 1'b1;
    end else if (write_now & ~to_coef) begin
      dctacc_req = 1'b1;
      dctacc_we = 1'b1;
      dctacc_addr = dctacc_base + {1'b0, buffer_bx, write_channel};
    end
  end

  // Register the finished sets toward the COEF banks
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_wr_valid <= 1'b0;
    end else begin
      coef_wr_valid <= write_now & to_coef;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (write_now & to_coef) begin
      coef_wr_bank <= buffer_bx[0];
      coef_wr_addr <= coef_base + {1'b0, buffer_bx[4:1], write_channel};
      coef_wr_data <= set_next;
    end
  end

  // Pass the context through with the frame start
  assign ev_frame_no = cell_frame_no;
  assign ev_width_code = cell_width_code;
  assign ev_threshold = cell_threshold;
  assign ev_record_all = cell_record_all;
  assign ev_model_valid = cell_model_valid;
  assign ev_flags = end_flags;
  assign ev_n0 = end_n0;
  assign ev_n1 = end_n1;
  assign ev_n2 = end_n2;

endmodule
