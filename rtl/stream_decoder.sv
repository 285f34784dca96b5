// Stream decoder
module stream_decoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic        quiet,

  input  logic        beat_valid,
  output logic        beat_ready,
  input  logic [7:0]  beat_data,
  input  logic [1:0]  beat_dest,
  input  logic        beat_user,
  input  logic        beat_last,
  input  logic        pixel_reset,

  input  logic        backend_idle,
  input  logic        frame_closed,

  output logic        px_valid,
  input  logic        px_ready,
  output logic        px_kind,
  output logic [7:0]  px_data,
  output logic        px_sof,
  output logic        px_eol,
  output logic [7:0]  px_flags,
  output logic [15:0] px_frame_no,
  output logic [2:0]  px_width_code,
  output logic [63:0] px_gain,
  output logic [15:0] px_threshold,
  output logic        px_record_all,
  output logic        px_model_valid,

  output logic        tree_wr_valid,
  output logic [1:0]  tree_wr_sel,
  output logic [8:0]  tree_wr_addr,
  output logic [63:0] tree_wr_data
);

  localparam logic [1:0] RUN = 2'd0;
  localparam logic [1:0] PAD = 2'd1;
  localparam logic [1:0] END = 2'd2;

  localparam logic [1:0] DEST_PIXELS = 2'd0;
  localparam logic [1:0] DEST_SIZE = 2'd1;
  localparam logic [1:0] DEST_REGISTERS = 2'd2;
  localparam logic [1:0] DEST_MODEL = 2'd3;

  localparam int FLAG_PADDED = 0;
  localparam int FLAG_SURPLUS = 1;
  localparam int FLAG_SHORT_FRAME = 2;
  localparam int FLAG_STRAY = 3;
  localparam int FLAG_MODEL_IN_FRAME = 4;
  localparam int FLAG_BAD_SIZE = 5;
  localparam int FLAG_NO_MODEL = 6;
  localparam int FLAG_CORE_RESET = 7;

  logic        gated_clk;
  logic        active;
  logic        active_next;
  logic [1:0]  frames_in_front;

  // Register file and frame state
  logic        record_all;
  logic [15:0] threshold;
  logic [63:0] gain;
  logic [2:0]  size_width_code;
  logic [3:0]  size_height;
  logic        model_valid;
  logic [15:0] frame_no;

  logic [1:0]  state;
  logic        in_frame;
  logic [2:0]  frame_width_code;
  logic [3:0]  frame_height;
  logic [8:0]  line;
  logic [9:0]  column;
  logic        cut_pending;
  logic [7:0]  frame_flags;
  logic [7:0]  pending_flags;

  logic        packet_open;
  logic [1:0]  packet_dest;
  logic [2:0]  packet_count;
  logic        packet_dropped;
  logic [23:0] packet_bytes;
  logic [63:0] model_bytes;
  logic [4:0]  model_byte;
  logic [8:0]  model_tree;
  logic        model_full;

  // Next state
  logic [15:0] threshold_next;
  logic [63:0] gain_next;
  logic        record_all_next;
  logic [2:0]  size_width_code_next;
  logic [3:0]  size_height_next;
  logic        model_valid_next;
  logic [1:0]  state_next;
  logic        in_frame_next;
  logic [2:0]  frame_width_code_next;
  logic [3:0]  frame_height_next;
  logic [8:0]  line_next;
  logic [9:0]  column_next;
  logic        cut_pending_next;
  logic [7:0]  frame_flags_next;
  logic [7:0]  pending_flags_next;
  logic        packet_open_next;
  logic [1:0]  packet_dest_next;
  logic [2:0]  packet_count_next;
  logic        packet_dropped_next;
  logic [23:0] packet_bytes_next;
  logic        model_shift;
  logic [4:0]  model_byte_next;
  logic [8:0]  model_tree_next;
  logic        model_full_next;
  logic        tree_write_next;
  logic        emit;
  logic        emit_kind;
  logic [7:0]  emit_data;
  logic        emit_sof;
  logic        emit_eol;
  logic [7:0]  emit_flags;
  logic        frame_opened;

  logic        px_free;
  logic        take;
  logic        hold_model;
  logic [7:0]  raise;
  logic [9:0]  last_column;
  logic [8:0]  last_line;
  logic [9:0]  filled;
  logic [15:0] size_width;
  logic [15:0] size_height_bytes;
  logic        size_legal;
  logic        pixels_left;

  // Gate the decoder whenever it has nothing to do
  assign active_next = beat_valid | px_valid | tree_wr_valid | (state != RUN) | cut_pending
                     | (pixel_reset & (in_frame | packet_open));

  // Keep the gate open in reset. A reset that is low from power-up has no falling
  // edge, so the flops behind the gate see it only on clock edges.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b1;
    end else begin
      active <= active_next;
    end
  end

  clock_gate u_gate (
    .clk     (clk),
    .en      (active),
    .test_en (scan_en),
    .gclk    (gated_clk)
  );

  // Hold the gate and the frame count while nothing is due
  assign quiet = ~active & ~active_next & ~frame_closed;

  // Count the frames in the front end on the free clock. The close pulse may come
  // while the decoder's clock is stopped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frames_in_front <= '0;
    end else if (active & frame_opened & ~frame_closed) begin
      frames_in_front <= frames_in_front + 2'd1;
    end else if (frame_closed & ~(active & frame_opened)) begin
      frames_in_front <= frames_in_front - 2'd1;
    end
  end

  // Decode only into an empty output register, so that px_ready reaches no decoding
  // logic. One pixel every two cycles is twice the rate the channel unit needs.
  assign px_free = ~px_valid;
  assign last_column = {frame_width_code, 7'd0} - 10'd1;
  assign last_line = {frame_height, 5'd0} - 9'd1;
  assign filled = (column <= last_column) ? column + 10'd1 : column;
  assign pixels_left = filled <= last_column;
  assign size_width = packet_bytes[15:0];
  assign size_height_bytes = {beat_data, packet_bytes[23:16]};
  assign size_legal = (size_width[6:0] == 7'd0) & (size_width[15:10] == 6'd0)
                    & (size_width[9:7] != 3'd0) & (size_width[9:7] <= 3'd5)
                    & (size_height_bytes[4:0] == 5'd0) & (size_height_bytes[15:9] == 7'd0)
                    & (size_height_bytes[8:5] >= 4'd2);
  assign hold_model = beat_user & (beat_dest == DEST_MODEL) & ~in_frame
                    & (~backend_idle | (frames_in_front != 2'd0));

  always_comb begin
    threshold_next = threshold;
    gain_next = gain;
    record_all_next = record_all;
    size_width_code_next = size_width_code;
    size_height_next = size_height;
    model_valid_next = model_valid;
    state_next = state;
    in_frame_next = in_frame;
    frame_width_code_next = frame_width_code;
    frame_height_next = frame_height;
    line_next = line;
    column_next = column;
    cut_pending_next = cut_pending | (pixel_reset & in_frame);
    frame_flags_next = frame_flags;
    pending_flags_next = pending_flags;
    packet_open_next = packet_open & ~pixel_reset;
    packet_dest_next = packet_dest;
    packet_count_next = packet_count;
    packet_dropped_next = packet_dropped;
    packet_bytes_next = packet_bytes;
    model_shift = 1'b0;
    model_byte_next = model_byte;
    model_tree_next = model_tree;
    model_full_next = model_full;
    tree_write_next = 1'b0;
    emit = 1'b0;
    emit_kind = 1'b0;
    emit_data = beat_data;
    emit_sof = 1'b0;
    emit_eol = 1'b0;
    emit_flags = frame_flags;
    frame_opened = 1'b0;
    take = 1'b0;
    raise = '0;

    case (state)
      PAD: begin
        // Pad a short line with zero pixels
        if (px_free) begin
          emit = 1'b1;
          emit_data = 8'd0;
          emit_eol = column == last_column;
          column_next = column + 10'd1;
          if (column == last_column) begin
            column_next = '0;
            line_next = line + 9'd1;
            state_next = (line == last_line) ? END : RUN;
          end
        end
      end

      END: begin
        // Send the frame end after its last complete line
        if (px_free) begin
          emit = 1'b1;
          emit_kind = 1'b1;
          in_frame_next = 1'b0;
          frame_flags_next = '0;
          state_next = RUN;
        end
      end

      default: begin
        if (cut_pending) begin
          // End a frame cut by the pixel-side reset
          cut_pending_next = 1'b0;
          if (in_frame) begin
            frame_flags_next[FLAG_SHORT_FRAME] = 1'b1;
            state_next = END;
          end
        end else if (beat_valid & px_free & ~pixel_reset) begin
          take = 1'b1;

          // Close a packet cut by a new first beat
          if (beat_user & packet_open) begin
            packet_open_next = 1'b0;
            if ((packet_dest == DEST_SIZE) & ~packet_dropped) begin
              raise[FLAG_BAD_SIZE] = 1'b1;
            end
          end

          if (beat_dest == DEST_PIXELS) begin
            if (beat_user & in_frame) begin
              // End the frame early and keep the beat for the next one
              take = 1'b0;
              frame_flags_next = frame_flags_next | raise;
              raise = '0;
              frame_flags_next[FLAG_SHORT_FRAME] = 1'b1;
              state_next = END;
            end else if (beat_user | in_frame) begin
              if (beat_user) begin
                // Open a frame with the current size
                in_frame_next = 1'b1;
                frame_opened = 1'b1;
                frame_width_code_next = size_width_code;
                frame_height_next = size_height;
                line_next = '0;
                frame_flags_next = pending_flags | raise;
                frame_flags_next[FLAG_NO_MODEL] = ~model_valid;
                pending_flags_next = '0;
                raise = '0;
              end

              // Take a pixel, or drop it past the line width
              if (beat_user | (column <= last_column)) begin
                emit = 1'b1;
                emit_sof = beat_user;
                emit_eol = ~beat_user & (column == last_column);
              end else begin
                raise[FLAG_SURPLUS] = 1'b1;
              end
              column_next = beat_user ? 10'd1 : filled;

              // End the line at TLAST
              if (beat_last) begin
                if (beat_user ? 1'b1 : pixels_left) begin
                  raise[FLAG_PADDED] = 1'b1;
                  state_next = PAD;
                end else begin
                  column_next = '0;
                  line_next = line + 9'd1;
                  if (line == last_line) begin
                    state_next = END;
                  end
                end
              end
            end else begin
              raise[FLAG_STRAY] = 1'b1;
            end
          end else if (beat_user) begin
            // Open a configuration packet
            packet_open_next = 1'b1;
            packet_dest_next = beat_dest;
            packet_count_next = 3'd1;
            packet_dropped_next = 1'b0;
            packet_bytes_next[7:0] = beat_data;
            if (beat_dest == DEST_MODEL) begin
              if (in_frame) begin
                packet_dropped_next = 1'b1;
                raise[FLAG_MODEL_IN_FRAME] = 1'b1;
              end else if (hold_model) begin
                // Hold the model until every earlier frame is decided
                take = 1'b0;
                packet_open_next = 1'b0;
              end else begin
                model_valid_next = 1'b0;
                model_shift = 1'b1;
                model_byte_next = 5'd1;
                model_tree_next = '0;
                model_full_next = 1'b0;
              end
            end
            if (beat_last & take) begin
              packet_open_next = 1'b0;
              if (beat_dest == DEST_SIZE) begin
                raise[FLAG_BAD_SIZE] = 1'b1;
              end
            end
          end else if (packet_open & (packet_dest == beat_dest)) begin
            case (beat_dest)
              DEST_SIZE: begin
                // Collect the four size bytes
                if (packet_count == 3'd1) begin
                  packet_bytes_next[15:8] = beat_data;
                end
                if (packet_count == 3'd2) begin
                  packet_bytes_next[23:16] = beat_data;
                end
                if (packet_count != 3'd5) begin
                  packet_count_next = packet_count + 3'd1;
                end
                if (beat_last) begin
                  if ((packet_count == 3'd3) & size_legal) begin
                    size_width_code_next = size_width[9:7];
                    size_height_next = size_height_bytes[8:5];
                  end else begin
                    raise[FLAG_BAD_SIZE] = 1'b1;
                  end
                end
              end

              DEST_REGISTERS: begin
                // Write the register named by the previous byte
                packet_count_next = {2'd0, ~packet_count[0]};
                packet_bytes_next[7:0] = beat_data;
                if (packet_count[0]) begin
                  case (packet_bytes[7:0])
                    8'h00: record_all_next = beat_data[0];
                    8'h01: threshold_next[7:0] = beat_data;
                    8'h02: threshold_next[15:8] = beat_data;
                    8'h10: gain_next[7:0] = beat_data;
                    8'h11: gain_next[15:8] = beat_data;
                    8'h12: gain_next[23:16] = beat_data;
                    8'h13: gain_next[31:24] = beat_data;
                    8'h14: gain_next[39:32] = beat_data;
                    8'h15: gain_next[47:40] = beat_data;
                    8'h16: gain_next[55:48] = beat_data;
                    8'h17: gain_next[63:56] = beat_data;
                    default: ;
                  endcase
                end
              end

              default: begin
                // Write the model, eight bytes to a table word
                if (~packet_dropped & ~model_full) begin
                  model_shift = 1'b1;
                  tree_write_next = model_byte[2:0] == 3'd7;
                  model_byte_next = (model_byte == 5'd23) ? 5'd0 : model_byte + 5'd1;
                  if (model_byte == 5'd23) begin
                    model_tree_next = model_tree + 9'd1;
                    model_full_next = model_tree == 9'd511;
                  end
                end
                if (beat_last & ~packet_dropped) begin
                  model_valid_next = ~model_full & (model_tree == 9'd511) & (model_byte == 5'd23);
                end
              end
            endcase
            if (beat_last) begin
              packet_open_next = 1'b0;
            end
          end else begin
            raise[FLAG_STRAY] = 1'b1;
          end

          // File the flags with the frame in flight, else with the next one
          if (in_frame_next) begin
            frame_flags_next = frame_flags_next | raise;
          end else begin
            pending_flags_next = pending_flags_next | raise;
          end
        end
      end
    endcase
  end

  assign beat_ready = active & take;

  // Register the decoder state
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      record_all <= 1'b0;
      threshold <= 16'hFF80;
      gain <= {{7{8'h89}}, 8'h80};
      size_width_code <= 3'd5;
      size_height <= 4'd15;
      model_valid <= 1'b0;
      frame_no <= '0;
      state <= RUN;
      in_frame <= 1'b0;
      frame_width_code <= 3'd5;
      frame_height <= 4'd15;
      line <= '0;
      column <= '0;
      cut_pending <= 1'b0;
      frame_flags <= '0;
      pending_flags <= 8'd1 << FLAG_CORE_RESET;
      packet_open <= 1'b0;
      packet_dest <= DEST_PIXELS;
      packet_count <= '0;
      packet_dropped <= 1'b0;
      model_byte <= '0;
      model_tree <= '0;
      model_full <= 1'b0;
      px_valid <= 1'b0;
      px_kind <= 1'b0;
      px_sof <= 1'b0;
      px_eol <= 1'b0;
      tree_wr_valid <= 1'b0;
      tree_wr_sel <= '0;
      tree_wr_addr <= '0;
    end else begin
      record_all <= record_all_next;
      threshold <= threshold_next;
      gain <= gain_next;
      size_width_code <= size_width_code_next;
      size_height <= size_height_next;
      model_valid <= model_valid_next;
      if (px_valid & px_ready & px_sof & ~px_kind) begin
        frame_no <= frame_no + 16'd1;
      end
      state <= state_next;
      in_frame <= in_frame_next;
      frame_width_code <= frame_width_code_next;
      frame_height <= frame_height_next;
      line <= line_next;
      column <= column_next;
      cut_pending <= cut_pending_next;
      frame_flags <= frame_flags_next;
      pending_flags <= pending_flags_next;
      packet_open <= packet_open_next;
      packet_dest <= packet_dest_next;
      packet_count <= packet_count_next;
      packet_dropped <= packet_dropped_next;
      model_byte <= model_byte_next;
      model_tree <= model_tree_next;
      model_full <= model_full_next;
      if (emit) begin
        px_valid <= 1'b1;
      end else if (px_ready) begin
        px_valid <= 1'b0;
      end
      if (emit) begin
        px_kind <= emit_kind;
        px_sof <= emit_sof;
        px_eol <= emit_eol;
      end
      tree_wr_valid <= tree_write_next;
      if (tree_write_next) begin
        tree_wr_sel <= model_byte[4:3];
        tree_wr_addr <= model_tree;
      end
    end
  end

  // Register the wide fields without reset
  always_ff @(posedge gated_clk) begin
    if (emit) begin
      px_data <= emit_data;
      px_flags <= emit_flags;
    end
    if (take) begin
      packet_bytes <= packet_bytes_next;
    end
    if (model_shift) begin
      model_bytes <= {beat_data, model_bytes[63:8]};
    end
  end

  assign tree_wr_data = model_bytes;

  // Hand the live registers over with the first pixel
  assign px_frame_no = frame_no;
  assign px_width_code = size_width_code;
  assign px_gain = gain;
  assign px_threshold = threshold;
  assign px_record_all = record_all;
  assign px_model_valid = model_valid;

endmodule
