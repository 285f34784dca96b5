// Channel unit
module channel_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic        quiet,

  input  logic        px_valid,
  output logic        px_ready,
  input  logic        px_kind,
  input  logic [7:0]  px_data,
  input  logic        px_sof,
  input  logic        px_eol,
  input  logic [7:0]  px_flags,
  input  logic [15:0] px_frame_no,
  input  logic [2:0]  px_width_code,
  input  logic [63:0] px_gain,
  input  logic [15:0] px_threshold,
  input  logic        px_record_all,
  input  logic        px_model_valid,

  output logic        luma_req,
  output logic        luma_we,
  output logic [7:0]  luma_addr,
  output logic [63:0] luma_wdata,
  input  logic [63:0] luma_rdata,

  output logic        psum_req,
  output logic        psum_we,
  output logic [8:0]  psum_addr,
  output logic [63:0] psum_wdata,
  output logic [63:0] psum_wmask,
  input  logic [63:0] psum_rdata,

  output logic        cell_valid,
  input  logic        cell_ready,
  output logic [1:0]  cell_kind,
  output logic [1:0]  cell_octave,
  output logic [7:0]  cell_x,
  output logic [6:0]  cell_y,
  output logic [63:0] cell_data,
  output logic [15:0] cell_frame_no,
  output logic [2:0]  cell_width_code,
  output logic [15:0] cell_threshold,
  output logic        cell_record_all,
  output logic        cell_model_valid,
  output logic [7:0]  cell_flags,
  output logic [6:0]  cell_n0,
  output logic [5:0]  cell_n1,
  output logic [4:0]  cell_n2
);

  localparam logic [1:0] KIND_CELL = 2'd0;
  localparam logic [1:0] KIND_START = 2'd1;
  localparam logic [1:0] KIND_END = 2'd2;

  localparam logic [1:0] CELL_IDLE = 2'd0;
  localparam logic [1:0] CELL_SUM = 2'd1;
  localparam logic [1:0] CELL_FLUSH = 2'd2;
  localparam logic [1:0] CELL_MARK = 2'd3;

  localparam logic [2:0] EMIT_IDLE = 3'd0;
  localparam logic [2:0] EMIT_BASE = 3'd1;
  localparam logic [2:0] EMIT_TOP = 3'd2;
  localparam logic [2:0] EMIT_WAIT = 3'd3;
  localparam logic [2:0] EMIT_GAIN = 3'd4;
  localparam logic [2:0] EMIT_CELL = 3'd5;
  localparam logic [2:0] EMIT_END = 3'd6;

  logic        gated_clk;
  logic        active;
  logic        busy;

  // Frame context
  logic [63:0] gain;
  logic [2:0]  width_code;
  logic [7:0]  last_cell;
  logic [6:0]  last_group;
  logic [63:0] next_gain;
  logic [15:0] next_frame_no;
  logic [15:0] next_threshold;
  logic        next_record_all;
  logic        next_model_valid;
  logic [2:0]  next_width_code;
  logic [15:0] later_frame_no;
  logic [15:0] later_threshold;
  logic        later_record_all;
  logic        later_model_valid;
  logic [2:0]  later_width_code;
  logic [1:0]  start_count;
  logic        start_pending;
  logic        start_push;
  logic        ending;
  logic        start_load;
  logic        end_queued;
  logic [7:0]  queued_flags;
  logic        queue_end;
  logic        end_handover;
  logic        mark_pending;

  // Pixel engine
  logic [9:0]  x;
  logic [8:0]  y;
  logic [7:0]  left;
  logic [63:0] row1;
  logic [63:0] row1_next;
  logic [7:0]  row1_prev;
  logic [63:0] row2;
  logic [55:0] line_word;
  logic        row2_read;
  logic [2:0]  row1_return;
  logic [2:0]  k;
  logic [6:0]  group;
  logic        last_group_now;
  logic [7:0]  up;
  logic [7:0]  up_left2;
  logic [7:0]  up2_left;
  logic        take_pixel;
  logic        take_end;
  logic        advance;
  logic        drained;
  logic        open_ok;

  // Gradient pipeline
  logic        valid1;
  logic        first1;
  logic        last1;
  logic [7:0]  luma1;
  logic [8:0]  gx;
  logic [8:0]  gy;
  logic        valid2;
  logic        first2;
  logic        last2;
  logic [7:0]  luma2;
  logic [7:0]  ax;
  logic [7:0]  ay;
  logic        negative;
  logic [7:0]  magnitude2;
  logic        valid3;
  logic        first3;
  logic        last3;
  logic [7:0]  luma3;
  logic [7:0]  magnitude3;
  logic [2:0]  bin;
  logic [79:0] hsum;
  logic [79:0] hsum_next;
  logic [8:0]  gx_abs;
  logic [8:0]  gy_abs;
  logic        flip;
  logic        folded_negative;
  logic [14:0] ay_scaled;
  logic [14:0] ax_37;
  logic [14:0] ax_111;
  logic [1:0]  sector;

  // Cell jobs
  logic        job_valid;
  logic        job_end;
  logic [79:0] job_hsum;
  logic [7:0]  job_i;
  logic [8:0]  job_y;
  logic [7:0]  next_i;
  logic [8:0]  next_y;
  logic [7:0]  end_cells;
  logic        end_flush;
  logic        flush_needed;
  logic [6:0]  n0;
  logic [7:0]  flags;

  // Cell engine
  logic [1:0]  cell_state;
  logic [2:0]  step;
  logic [7:0]  flush_i;
  logic [6:0]  flush_row;
  logic [63:0] part;
  logic [8:0]  base_word;
  logic [8:0]  word_a;
  logic [8:0]  word_b;
  logic [8:0]  word_value;
  logic [95:0] partial;
  logic [95:0] partial_sum;
  logic [95:0] partial_first;
  logic [63:0] cell_value;
  logic        job_line0;
  logic        job_emit;
  logic        cell_port;
  logic        value_read;
  logic [8:0]  value_word;
  logic [2:0]  value_return;
  logic        cell_done;
  logic [2:0]  last_step;
  logic [8:0]  flush_word;
  logic [2:0]  flush_width;
  logic        flush_open;
  logic        job_ok;

  // Emission engine
  logic [2:0]  emit_state;
  logic        emit_valid;
  logic        emit_pending;
  logic        emit_end;
  logic [63:0] emit_value;
  logic [7:0]  emit_i;
  logic [6:0]  emit_row;
  logic        emit_free;
  logic        level;
  logic [6:0]  pair_column;
  logic [6:0]  pair_row;
  logic [63:0] average;
  logic [63:0] prev0;
  logic [63:0] prev1;
  logic [71:0] pair_sum;
  logic [63:0] result;
  logic [16:0] product_even;
  logic [16:0] product_odd;
  logic [2:0]  gain_step;
  logic [15:0] gain_pair;
  logic [1:0]  gain_done;
  logic [1:0]  gain_ahead;
  logic [63:0] pair_average;
  logic [8:0]  top_word;
  logic        bottom_row;
  logic        emit_port;
  logic        emit_release;
  logic [2:0]  top_return;
  logic [8:0]  rounded_even;
  logic [8:0]  rounded_odd;

  // Output register
  logic        out_load;
  logic [1:0]  out_kind;
  logic [1:0]  out_octave;
  logic [7:0]  out_x;
  logic [6:0]  out_y;
  logic [63:0] out_data;

  // Gate the unit's clock a cycle ahead
  assign busy = valid1 | valid2 | valid3 | job_valid | (cell_state != CELL_IDLE) | emit_valid
              | emit_pending | (emit_state != EMIT_IDLE) | cell_valid | row2_read | (row1_return != 3'd0)
              | start_pending | ending | end_queued | mark_pending;

  // Keep the gate open in reset. A reset that is low from power-up has no falling
  // edge, so the flops behind the gate see it only on clock edges.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b1;
    end else begin
      active <= px_valid | busy;
    end
  end

  clock_gate u_gate (
    .clk     (clk),
    .en      (active),
    .test_en (scan_en),
    .gclk    (gated_clk)
  );

  assign quiet = ~active & ~px_valid & ~busy;

  assign last_cell = {width_code, 5'd0} - 8'd1;
  assign last_group = {width_code, 4'd0} - 7'd1;

  // Accept a first pixel once the previous frame's pixels are through the pipeline.
  // Its cell row flush and end record overlap the new frame's first lines. A second
  // start can wait behind a frame whose end is queued.
  assign drained = ~valid1 & ~valid2 & ~valid3 & ~job_valid;
  assign open_ok = drained & (~start_pending | (end_queued & ~start_count[1]));
  assign advance = ~(valid3 & last3 & job_valid);
  assign take_pixel = active & px_valid & ~px_kind & advance & (~px_sof | open_ok);

  // Take a frame end once the previous end record has left and the start is out. A
  // frame that ends inside its first cell row has no cells and no flush, so its end
  // is queued behind its start instead, and the next frame goes on at once.
  assign take_end = active & px_valid & px_kind & drained & ~end_queued
                  & (start_pending ? (y[8:2] == 7'd0) : ~ending);
  assign queue_end = take_end & start_pending;
  assign px_ready = take_pixel | take_end;

  // Pick the neighbours of pixel x from the line words
  assign k = x[2:0];
  assign group = x[9:3];
  assign last_group_now = group == last_group;

  always_comb begin
    if (k == 3'd0) begin
      up = row1_next[7:0];
      up_left2 = row1[55:48];
      up2_left = row2[63:56];
    end else begin
      up = row1[8 * k +: 8];
      up_left2 = (k == 3'd1) ? row1_prev : row1[8 * (k - 3'd2) +: 8];
      up2_left = row2[8 * (k - 3'd1) +: 8];
    end
  end

  // Read the next group's two line words, then write this group's word
  always_comb begin
    luma_req = 1'b0;
    luma_we = 1'b0;
    luma_addr = '0;
    luma_wdata = {px_data, line_word};
    if (row2_read) begin
      luma_req = 1'b1;
      luma_addr = last_group_now ? (y[0] ? 8'd0 : 8'd80) : ((y[0] ? 8'd80 : 8'd0) + {1'b0, group} + 8'd1);
    end else if (take_pixel & (k == 3'd4)) begin
      luma_req = 1'b1;
      luma_addr = last_group_now ? (y[0] ? 8'd80 : 8'd0) : ((y[0] ? 8'd0 : 8'd80) + {1'b0, group} + 8'd1);
    end else if (take_pixel & (k == 3'd7)) begin
      luma_req = 1'b1;
      luma_we = 1'b1;
      luma_addr = (y[0] ? 8'd80 : 8'd0) + {1'b0, group};
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      x <= '0;
      y <= '0;
      row2_read <= 1'b0;
      row1_return <= '0;
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      job_valid <= 1'b0;
      job_end <= 1'b0;
      job_i <= '0;
      job_y <= '0;
    end else begin
      row2_read <= take_pixel & (k == 3'd4);
      row1_return <= {row1_return[1:0], take_pixel & (k == 3'd4)};

      // Count pixels and lines, from zero again after a frame end
      if (take_end) begin
        x <= '0;
        y <= '0;
      end else if (take_pixel) begin
        x <= px_eol ? 10'd0 : x + 10'd1;
        if (px_eol) begin
          y <= y + 9'd1;
        end
      end

      // Step the gradient pipeline
      if (advance) begin
        valid1 <= take_pixel;
        valid2 <= valid1;
        valid3 <= valid2;
      end

      // Hand a finished cell or the frame end to the cell engine
      if (advance & valid3 & last3) begin
        job_valid <= 1'b1;
        job_end <= 1'b0;
        job_i <= next_i;
        job_y <= next_y;
      end else if (take_end & ~queue_end) begin
        job_valid <= 1'b1;
        job_end <= 1'b1;
      end else if (cell_done | ((cell_state == CELL_IDLE) & job_end)) begin
        job_valid <= 1'b0;
      end

      // Start the cell positions one before the first cell
      if (take_pixel & px_sof) begin
        job_i <= {px_width_code, 5'd0} - 8'd1;
        job_y <= '1;
      end
    end
  end

  // Step the cell position
  assign next_i = (job_i == last_cell) ? 8'd0 : job_i + 8'd1;
  assign next_y = (job_i == last_cell) ? job_y + 9'd1 : job_y;

  // Load the line words and the gradient operands
  always_ff @(posedge gated_clk) begin
    if (row1_return[2]) begin
      row1_next <= luma_rdata;
    end
    if (take_pixel) begin
      left <= px_data;
    end

    // Store the pixel in its byte of the line word. Constant selects are used because a
    // variable part-select on the left is written back by Yosys as a select from a negative
    // offset, which Verilator reads as offset zero.
    for (int i = 0; i < 7; i++) begin
      if (take_pixel & (k == 3'(i))) begin
        line_word[8 * i +: 8] <= px_data;
      end
    end

    if (take_pixel & (k == 3'd0)) begin
      row1 <= row1_next;
      row1_prev <= row1[63:56];
      row2 <= luma_rdata;
    end
    if (advance & take_pixel) begin
      luma1 <= px_data;
      first1 <= k[1:0] == 2'd0;
      last1 <= k[1:0] == 2'd3;
      if ((x < 10'd2) | (y < 9'd2)) begin
        gx <= '0;
        gy <= '0;
      end else begin
        gx <= {1'b0, up} - {1'b0, up_left2};
        gy <= {1'b0, left} - {1'b0, up2_left};
      end
    end
  end

  // Fold the orientation and form the magnitude
  assign flip = gx[8] | ((gx == 9'd0) & gy[8]);
  assign gx_abs = gx[8] ? -gx : gx;
  assign gy_abs = gy[8] ? -gy : gy;
  assign folded_negative = flip ? (~gy[8] & (gy != 9'd0)) : gy[8];

  always_ff @(posedge gated_clk) begin
    if (advance & valid1) begin
      luma2 <= luma1;
      first2 <= first1;
      last2 <= last1;
      ax <= gx_abs[7:0];
      ay <= gy_abs[7:0];
      negative <= folded_negative;
      magnitude2 <= 8'((gx_abs + gy_abs) >> 1);
    end
  end

  // Compare with tan 30 and tan 60 (37/64 and 111/64)
  assign ay_scaled = {1'b0, ay, 6'd0};
  assign ax_37 = {2'd0, ax, 5'd0} + {5'd0, ax, 2'd0} + {7'd0, ax};
  assign ax_111 = {1'b0, ax, 6'd0} + {2'd0, ax, 5'd0} + {4'd0, ax, 3'd0}
                + {5'd0, ax, 2'd0} + {6'd0, ax, 1'd0} + {7'd0, ax};
  assign sector = (ay_scaled < ax_37) ? 2'd0 : ((ay_scaled < ax_111) ? 2'd1 : 2'd2);

  always_ff @(posedge gated_clk) begin
    if (advance & valid2) begin
      luma3 <= luma2;
      first3 <= first2;
      last3 <= last2;
      magnitude3 <= magnitude2;
      bin <= negative ? 3'd5 - {1'b0, sector} : {1'b0, sector};
    end
  end

  // Add the pixel's eight channels into the cell's line sums
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      logic [7:0] channel;
      if (c == 0) begin
        channel = luma3;
      end else if (c == 1) begin
        channel = magnitude3;
      end else begin
        channel = (bin == 3'(c - 2)) ? magnitude3 : 8'd0;
      end
      hsum_next[10 * c +: 10] = (first3 ? 10'd0 : hsum[10 * c +: 10]) + {2'd0, channel};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (advance & valid3) begin
      if (last3) begin
        job_hsum <= hsum_next;
      end else begin
        hsum <= hsum_next;
      end
    end
  end

  // Keep the frame context and the frame end fields
  assign end_cells = x[9:2];
  assign end_flush = (y[1:0] == 2'd0) & (y[8:2] != 7'd0);

  // Queue up to two frame contexts until their start records go out. The second
  // follows a frame with a queued end, which has no cells, so the newer gain can
  // replace that frame's gain.
  assign start_push = take_pixel & px_sof;
  assign start_pending = start_count != 2'd0;
  assign end_handover = start_load & (end_queued | queue_end);

  always_ff @(posedge gated_clk) begin
    if (start_push) begin
      width_code <= px_width_code;
      next_gain <= px_gain;
    end
    if (start_load ? start_push : (start_push & ~start_pending)) begin
      next_width_code <= px_width_code;
      next_frame_no <= px_frame_no;
      next_threshold <= px_threshold;
      next_record_all <= px_record_all;
      next_model_valid <= px_model_valid;
    end else if (start_load) begin
      next_width_code <= later_width_code;
      next_frame_no <= later_frame_no;
      next_threshold <= later_threshold;
      next_record_all <= later_record_all;
      next_model_valid <= later_model_valid;
    end
    if (start_push & start_pending & ~start_load) begin
      later_width_code <= px_width_code;
      later_frame_no <= px_frame_no;
      later_threshold <= px_threshold;
      later_record_all <= px_record_all;
      later_model_valid <= px_model_valid;
    end
    if (start_load) begin
      gain <= next_gain;
      cell_width_code <= next_width_code;
      cell_frame_no <= next_frame_no;
      cell_threshold <= next_threshold;
      cell_record_all <= next_record_all;
      cell_model_valid <= next_model_valid;
    end

    // Keep the end fields, or queue the flags of an end that waits for its start
    if (take_end & ~queue_end) begin
      n0 <= y[8:2];
      flags <= px_flags;
      flush_needed <= end_flush;
      flush_row <= y[8:2] - 7'd1;
      flush_width <= width_code;
    end else if (end_handover) begin
      n0 <= '0;
      flags <= end_queued ? queued_flags : px_flags;
    end
    if (queue_end) begin
      queued_flags <= px_flags;
    end
  end

  // Track the start records and the end records in flight
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      start_count <= '0;
      ending <= 1'b0;
      end_queued <= 1'b0;
    end else begin
      start_count <= start_count + {1'b0, start_push} - {1'b0, start_load};
      if ((take_end & ~queue_end) | end_handover) begin
        ending <= 1'b1;
      end else if (cell_valid & cell_ready & (cell_kind == KIND_END)) begin
        ending <= 1'b0;
      end
      if (start_load) begin
        end_queued <= 1'b0;
      end else if (queue_end) begin
        end_queued <= 1'b1;
      end
    end
  end
  assign cell_flags = flags;
  assign cell_n0 = n0;
  assign cell_n1 = n0[6:1];
  assign cell_n2 = n0[6:2];

  // Place the cell's partial sums: two cells share three words
  assign base_word = {job_i[7:1], 1'b0} + {1'b0, job_i[7:1]};
  assign word_a = job_i[0] ? base_word + 9'd1 : base_word;
  assign word_b = job_i[0] ? base_word + 9'd2 : base_word + 9'd1;
  assign word_value = job_i[0] ? base_word + 9'd2 : base_word;
  assign job_line0 = job_y[1:0] == 2'd0;
  assign job_emit = job_line0 & (job_y[8:2] != 7'd0);
  assign partial = job_i[0] ? {psum_rdata, part[63:32]} : {psum_rdata[31:0], part};

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      partial_first[12 * c +: 12] = {2'd0, job_hsum[10 * c +: 10]};
      partial_sum[12 * c +: 12] = partial[12 * c +: 12] + {2'd0, job_hsum[10 * c +: 10]};
      cell_value[8 * c +: 8] = partial_sum[12 * c + 4 +: 8];
    end
  end

  assign flush_word = {flush_i[7:1], 1'b0} + {1'b0, flush_i[7:1]} + (flush_i[0] ? 9'd2 : 9'd0);
  assign value_word = (cell_state == CELL_FLUSH) ? flush_word : word_value;
  assign emit_free = ~emit_valid & ~emit_pending;
  assign last_step = job_line0 ? 3'd2 : ((job_y[1:0] == 2'd3) ? 3'd4 : 3'd5);
  assign cell_done = (cell_state == CELL_SUM) & (step == last_step);

  // Let a new frame's cell write a slot only after the flush has read it, and let
  // its first emitting cell wait for its start record
  assign job_ok = (~job_emit | (emit_free & ~start_pending)) & (~flush_open | (job_i < flush_i));

  // Drive the cell engine's accesses, which have the port first
  always_comb begin
    cell_port = 1'b0;
    value_read = 1'b0;
    psum_req = 1'b0;
    psum_we = 1'b0;
    psum_addr = word_a;
    psum_wdata = '0;
    psum_wmask = '1;
    emit_port = 1'b0;
    if (cell_state == CELL_SUM) begin
      if (job_line0) begin
        // Read the finished value of the cell above before its slot is overwritten
        if (step == 3'd0) begin
          value_read = job_emit;
          cell_port = job_emit;
          psum_addr = value_word;
        end else if (step == 3'd1) begin
          cell_port = 1'b1;
          psum_we = 1'b1;
          psum_addr = word_a;
          psum_wdata = job_i[0] ? {partial_first[31:0], 32'd0} : partial_first[63:0];
          psum_wmask = job_i[0] ? {{32{1'b1}}, 32'd0} : '1;
        end else begin
          cell_port = 1'b1;
          psum_we = 1'b1;
          psum_addr = word_b;
          psum_wdata = job_i[0] ? partial_first[95:32] : {32'd0, partial_first[95:64]};
          psum_wmask = job_i[0] ? '1 : {32'd0, {32{1'b1}}};
        end
      end else begin
        case (step)
          3'd0: begin
            cell_port = 1'b1;
            psum_addr = word_a;
          end
          3'd1: begin
            cell_port = 1'b1;
            psum_addr = word_b;
          end
          3'd4: begin
            cell_port = 1'b1;
            psum_we = 1'b1;
            if (job_y[1:0] == 2'd3) begin
              psum_addr = word_value;
              psum_wdata = cell_value;
            end else begin
              psum_addr = word_a;
              psum_wdata = job_i[0] ? {partial_sum[31:0], 32'd0} : partial_sum[63:0];
              psum_wmask = job_i[0] ? {{32{1'b1}}, 32'd0} : '1;
            end
          end
          3'd5: begin
            cell_port = 1'b1;
            psum_we = 1'b1;
            psum_addr = word_b;
            psum_wdata = part;
            psum_wmask = job_i[0] ? '1 : {32'd0, {32{1'b1}}};
          end
          default: ;
        endcase
      end
    end else if ((cell_state == CELL_FLUSH) & emit_free) begin
      value_read = 1'b1;
      cell_port = 1'b1;
      psum_addr = value_word;
    end
    psum_req = cell_port;

    // Give the emission engine the cycles left over
    if (~cell_port & (emit_state == EMIT_TOP)) begin
      emit_port = 1'b1;
      psum_req = 1'b1;
      psum_we = ~bottom_row;
      psum_addr = top_word;
      psum_wdata = average;
      psum_wmask = '1;
    end
  end

  // Step the cell engine
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_state <= CELL_IDLE;
      step <= '0;
      value_return <= '0;
      flush_open <= 1'b0;
      mark_pending <= 1'b0;
    end else begin
      value_return <= {value_return[1:0], value_read};
      if (end_handover) begin
        mark_pending <= 1'b1;
      end
      case (cell_state)
        CELL_IDLE: begin
          step <= '0;
          if (job_valid & job_end) begin
            cell_state <= flush_needed ? CELL_FLUSH : CELL_MARK;
            flush_open <= flush_needed;
          end else if (mark_pending) begin
            cell_state <= CELL_MARK;
            mark_pending <= 1'b0;
          end else if (job_valid & job_ok) begin
            cell_state <= CELL_SUM;
          end
        end
        CELL_SUM: begin
          step <= step + 3'd1;
          if (cell_done) begin
            cell_state <= flush_open ? CELL_FLUSH : CELL_IDLE;
          end
        end
        CELL_FLUSH: begin
          step <= '0;
          if (emit_free & (flush_i == {flush_width, 5'd0} - 8'd1)) begin
            cell_state <= CELL_MARK;
            flush_open <= 1'b0;
          end else if (job_valid & ~job_end & job_ok) begin
            cell_state <= CELL_SUM;
          end
        end
        default: begin
          if (emit_free) begin
            cell_state <= CELL_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge gated_clk) begin
    if (take_end & ~queue_end) begin
      flush_i <= end_cells;
    end else if ((cell_state == CELL_FLUSH) & emit_free) begin
      flush_i <= flush_i + 8'd1;
    end

    // Keep word A, then the half of the sum written last
    if ((cell_state == CELL_SUM) & ~job_line0 & (step == 3'd3)) begin
      part <= psum_rdata;
    end
    if ((cell_state == CELL_SUM) & ~job_line0 & (step == 3'd4)) begin
      part <= job_i[0] ? partial_sum[95:32] : {32'd0, partial_sum[95:64]};
    end
  end

  // Take the previous cell row's values into the emission engine
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      emit_valid <= 1'b0;
      emit_pending <= 1'b0;
      emit_end <= 1'b0;
    end else begin
      if (value_read) begin
        emit_pending <= 1'b1;
      end else if (value_return[2]) begin
        emit_pending <= 1'b0;
      end
      if (value_return[2]) begin
        emit_valid <= 1'b1;
        emit_end <= 1'b0;
      end else if ((cell_state == CELL_MARK) & emit_free) begin
        emit_valid <= 1'b1;
        emit_end <= 1'b1;
      end else if (emit_release) begin
        emit_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (value_read) begin
      emit_i <= (cell_state == CELL_FLUSH) ? flush_i : job_i;
      emit_row <= (cell_state == CELL_FLUSH) ? flush_row : job_y[8:2] - 7'd1;
    end
    if (value_return[2]) begin
      emit_value <= psum_rdata;
    end
  end

  // Pair the cells of two columns
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      logic [8:0] pair;
      pair = (emit_state == EMIT_CELL) ? {1'b0, prev1[8 * c +: 8]} + {1'b0, result[8 * c +: 8]}
                                       : {1'b0, prev0[8 * c +: 8]} + {1'b0, emit_value[8 * c +: 8]};
      pair_average[8 * c +: 8] = 8'(pair >> 1);
    end
  end

  assign top_word = level ? 9'd320 + {3'd0, pair_column[6:1]} : 9'd240 + {2'd0, pair_column};
  assign bottom_row = level ? pair_row[1] : pair_row[0];

  // Scale two pair sums a cycle by their gains, rounding half up
  assign rounded_even = 9'((product_even + 17'd128) >> 8);
  assign rounded_odd = 9'((product_odd + 17'd128) >> 8);
  assign gain_done = gain_step[1:0] - 2'd1;
  assign gain_ahead = gain_step[1:0] + 2'd1;

  // Free the input slot once its cell has left, so the next read overlaps the decimation
  assign emit_release = ((emit_state == EMIT_BASE) | (emit_state == EMIT_END)) & out_load;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      emit_state <= EMIT_IDLE;
      top_return <= '0;
      gain_step <= '0;
      level <= 1'b0;
    end else begin
      top_return <= {top_return[1:0], emit_port & bottom_row};
      case (emit_state)
        EMIT_IDLE: begin
          if (emit_valid) begin
            emit_state <= emit_end ? EMIT_END : EMIT_BASE;
          end
          level <= 1'b0;
        end
        EMIT_BASE: begin
          if (out_load) begin
            emit_state <= emit_i[0] ? EMIT_TOP : EMIT_IDLE;
            pair_column <= emit_i[7:1];
            pair_row <= emit_row;
          end
        end
        EMIT_TOP: begin
          if (emit_port) begin
            emit_state <= bottom_row ? EMIT_WAIT : EMIT_IDLE;
          end
        end
        EMIT_WAIT: begin
          gain_step <= '0;
          if (top_return[2]) begin
            emit_state <= EMIT_GAIN;
          end
        end
        EMIT_GAIN: begin
          gain_step <= gain_step + 3'd1;
          if (gain_step == 3'd4) begin
            emit_state <= EMIT_CELL;
          end
        end
        EMIT_CELL: begin
          if (out_load) begin
            if (~level & pair_column[0]) begin
              level <= 1'b1;
              emit_state <= EMIT_TOP;
            end else begin
              emit_state <= EMIT_IDLE;
            end
          end
        end
        default: begin
          if (out_load) begin
            emit_state <= EMIT_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge gated_clk) begin
    if ((emit_state == EMIT_BASE) & out_load & ~emit_i[0]) begin
      prev0 <= emit_value;
    end
    if ((emit_state == EMIT_BASE) & out_load & emit_i[0]) begin
      average <= pair_average;
    end
    if ((emit_state == EMIT_CELL) & out_load & ~level & ~pair_column[0]) begin
      prev1 <= result;
    end
    if ((emit_state == EMIT_CELL) & out_load & ~level & pair_column[0]) begin
      average <= pair_average;
    end

    // Add the stored top row to the bottom row
    if ((emit_state == EMIT_WAIT) & top_return[2]) begin
      for (int c = 0; c < 8; c++) begin
        pair_sum[9 * c +: 9] <= {1'b0, psum_rdata[8 * c +: 8]} + {1'b0, average[8 * c +: 8]};
      end
    end
    if ((emit_state == EMIT_WAIT) & top_return[2]) begin
      gain_pair <= gain[15:0];
    end

    // Shift the operands into place, so no select sits in front of the multipliers
    if ((emit_state == EMIT_GAIN) & ~gain_step[2]) begin
      product_even <= pair_sum[8:0] * gain_pair[7:0];
      product_odd <= pair_sum[17:9] * gain_pair[15:8];
      pair_sum <= pair_sum >> 18;
      gain_pair <= gain[16 * gain_ahead +: 16];
    end

    // Write the scaled pair into its result bytes
    for (int i = 0; i < 4; i++) begin
      if ((emit_state == EMIT_GAIN) & (gain_step != 3'd0) & (gain_done == 2'(i))) begin
        result[16 * i +: 8] <= rounded_even[8] ? 8'd255 : rounded_even[7:0];
        result[16 * i + 8 +: 8] <= rounded_odd[8] ? 8'd255 : rounded_odd[7:0];
      end
    end
  end

  // Load the output register
  assign start_load = out_load & (out_kind == KIND_START);

  always_comb begin
    out_load = 1'b0;
    out_kind = KIND_CELL;
    out_octave = 2'd0;
    out_x = emit_i;
    out_y = emit_row;
    out_data = emit_value;
    if (~cell_valid | cell_ready) begin
      if (start_pending & ~ending) begin
        out_load = 1'b1;
        out_kind = KIND_START;
      end else if (emit_state == EMIT_BASE) begin
        out_load = 1'b1;
      end else if (emit_state == EMIT_CELL) begin
        out_load = 1'b1;
        out_octave = level ? 2'd2 : 2'd1;
        out_x = level ? {2'd0, pair_column[6:1]} : {1'b0, pair_column};
        out_y = level ? {2'd0, pair_row[6:2]} : {1'b0, pair_row[6:1]};
        out_data = result;
      end else if (emit_state == EMIT_END) begin
        out_load = 1'b1;
        out_kind = KIND_END;
      end
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_valid <= 1'b0;
      cell_kind <= KIND_CELL;
    end else begin
      if (out_load) begin
        cell_valid <= 1'b1;
        cell_kind <= out_kind;
      end else if (cell_ready) begin
        cell_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (out_load) begin
      cell_octave <= out_octave;
      cell_x <= out_x;
      cell_y <= out_y;
      cell_data <= out_data;
    end
  end

endmodule
