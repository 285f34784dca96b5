// Window scheduler
module window_scheduler #(
  parameter int LANES = 6
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  output logic             quiet,

  input  logic             ev_valid,
  output logic             ev_ready,
  input  logic [1:0]       ev_kind,
  input  logic [1:0]       ev_octave,
  input  logic [3:0]       ev_block_row,
  input  logic [15:0]      ev_frame_no,
  input  logic [2:0]       ev_width_code,
  input  logic [15:0]      ev_threshold,
  input  logic             ev_record_all,
  input  logic             ev_model_valid,
  input  logic [7:0]       ev_flags,
  input  logic [6:0]       ev_n0,
  input  logic [5:0]       ev_n1,
  input  logic [4:0]       ev_n2,

  input  logic [2:0]       ring_req,
  output logic [2:0]       ring_grant,
  output logic             backend_idle,

  output logic             backend_enable,
  output logic             group_start,
  output logic [1:0]       group_octave,
  output logic [7:0]       group_wx,
  output logic [6:0]       group_wy,
  output logic [1:0]       group_slot,
  output logic [LANES-1:0] group_lanes,
  input  logic             group_done,

  output logic [15:0]      frame_no,
  output logic [15:0]      frame_threshold,
  output logic             frame_record_all,

  input  logic             out_room,
  output logic             trailer_valid,
  input  logic             trailer_ready,
  output logic [21:0]      trailer_busy,
  output logic [7:0]       trailer_flags
);

  localparam logic [1:0] EVENT_START = 2'd0;
  localparam logic [1:0] EVENT_ROW = 2'd1;
  localparam logic [1:0] EVENT_END = 2'd2;

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] WAIT = 3'd1;
  localparam logic [2:0] WALK = 3'd2;
  localparam logic [2:0] CLOSE = 3'd3;
  localparam logic [2:0] DRAIN = 3'd4;
  localparam logic [2:0] FREE = 3'd5;
  localparam logic [2:0] TRAILER = 3'd6;

  logic             awake;
  logic             awake_next;
  logic             backend_idle_next;
  logic [2:0]       ring_steady;
  logic             scheduler_clk;

  // Event queue and frame contexts
  logic [7:0]       queue [8];
  logic [2:0]       queue_write;
  logic [2:0]       queue_read;
  logic [3:0]       queue_count;
  logic [36:0]      start_context [3];
  logic [1:0]       start_write;
  logic [1:0]       start_read;
  logic [1:0]       start_count;
  logic [25:0]      end_context [3];
  logic [1:0]       end_write;
  logic [1:0]       end_read;
  logic [1:0]       end_count;
  logic             accept;
  logic             pop;
  logic             frame_done;
  logic             frame_open;
  logic [1:0]       head_kind;
  logic [1:0]       head_octave;
  logic [3:0]       head_block_row;

  // Current frame
  logic [2:0]       width_code;
  logic             model_valid;
  logic [6:0]       cell_rows [3];
  logic [3:0]       block_rows [3];
  logic [7:0]       columns [3];

  // Walk
  logic [2:0]       state;
  logic [2:0]       state_next;
  logic [1:0]       walk_octave;
  logic [6:0]       walk_last;
  logic [7:0]       walk_column;
  logic             walk_closing;
  logic [1:0]       close_octave;
  logic [6:0]       next_row [3];
  logic [1:0]       row_slot [3];
  logic [6:0]       row;
  logic [7:0]       remaining;
  logic             row_last_group;
  logic             prepare;
  logic             advance;
  logic [6:0]       event_last;

  // Prepared and active groups
  logic             prepared;
  logic             prepared_last;
  logic             active;
  logic             active_last;
  logic [1:0]       active_octave;
  logic [2:0]       active_offset;
  logic             start;
  logic             prepared_next;
  logic             active_next;

  // Ring
  logic [3:0]       freed [3];
  logic [1:0]       base_slot [3];
  logic [2:0]       free;
  logic [2:0]       ring_seen;
  logic [1:0]       credits [3];
  logic [21:0]      busy;

  // Wake the scheduler for any event or work in hand
  assign awake_next = ev_valid | (queue_count != 4'd0) | ((state != IDLE) & (state != WAIT)) | active | prepared;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      awake <= 1'b0;
    end else begin
      awake <= awake_next;
    end
  end

  clock_gate u_gate (
    .clk     (clk),
    .en      (awake),
    .test_en (scan_en),
    .gclk    (scheduler_clk)
  );

  // Take events into the queue, frame contexts into their own three-entry queues.
  // The third entry lets a frame without cell rows pass while the frame before it
  // is still decided, so the frame after it starts at once.
  assign ev_ready = awake & (queue_count != 4'd8) & (start_count != 2'd3) & (end_count != 2'd3);
  assign accept = ev_valid & ev_ready;

  always_ff @(posedge scheduler_clk) begin
    if (accept) begin
      queue[queue_write] <= {ev_kind, ev_octave, ev_block_row};
    end
    if (accept & (ev_kind == EVENT_START)) begin
      start_context[start_write] <= {ev_frame_no, ev_width_code, ev_threshold, ev_record_all, ev_model_valid};
    end
    if (accept & (ev_kind == EVENT_END)) begin
      end_context[end_write] <= {ev_flags, ev_n0, ev_n1, ev_n2};
    end
  end

  assign {head_kind, head_octave, head_block_row} = queue[queue_read];
  assign pop = (queue_count != 4'd0) & ((state == IDLE) | (state == WAIT));
  assign frame_open = pop & (state == IDLE) & (head_kind == EVENT_START);
  assign frame_done = (state == TRAILER) & trailer_ready;

  always_ff @(posedge scheduler_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
      start_write <= '0;
      start_read <= '0;
      start_count <= '0;
      end_write <= '0;
      end_read <= '0;
      end_count <= '0;
    end else begin
      if (accept) begin
        queue_write <= queue_write + 3'd1;
      end
      if (pop) begin
        queue_read <= queue_read + 3'd1;
      end
      queue_count <= queue_count + {3'd0, accept} - {3'd0, pop};

      if (accept & (ev_kind == EVENT_START)) begin
        start_write <= (start_write == 2'd2) ? 2'd0 : start_write + 2'd1;
      end
      if (frame_done) begin
        start_read <= (start_read == 2'd2) ? 2'd0 : start_read + 2'd1;
      end
      start_count <= start_count + {1'b0, accept & (ev_kind == EVENT_START)} - {1'b0, frame_done};

      if (accept & (ev_kind == EVENT_END)) begin
        end_write <= (end_write == 2'd2) ? 2'd0 : end_write + 2'd1;
      end
      if (frame_done) begin
        end_read <= (end_read == 2'd2) ? 2'd0 : end_read + 2'd1;
      end
      end_count <= end_count + {1'b0, accept & (ev_kind == EVENT_END)} - {1'b0, frame_done};
    end
  end

  // Read the frame at the head of the context queues
  assign {frame_no, width_code, frame_threshold, frame_record_all, model_valid} = start_context[start_read];
  assign trailer_flags = end_context[end_read][25:18];
  assign cell_rows[0] = end_context[end_read][17:11];
  assign cell_rows[1] = {1'b0, end_context[end_read][10:5]};
  assign cell_rows[2] = {2'b0, end_context[end_read][4:0]};
  assign trailer_busy = busy;
  assign trailer_valid = state == TRAILER;

  for (genvar o = 0; o < 3; o++) begin : g_octave
    assign block_rows[o] = 4'((cell_rows[o] + 7'd7) >> 3);
    assign columns[o] = 8'({width_code, 5'd0} >> o) - 8'd7;
  end

  // Walk the rows of the range, one group at a time
  assign row = next_row[walk_octave];
  assign remaining = columns[walk_octave] - walk_column;
  assign row_last_group = remaining <= 8'(LANES);
  assign prepare = (state == WALK) & model_valid & ~prepared;
  assign advance = (state == WALK) & (~model_valid | (prepare & row_last_group));
  assign event_last = {head_block_row - 4'd1, 3'd0};

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (frame_open) begin
          state_next = WAIT;
        end
      end
      WAIT: begin
        if (pop & (head_kind == EVENT_END)) begin
          state_next = CLOSE;
        end else if (pop & (head_kind == EVENT_ROW) & (head_block_row != 4'd0)
                     & (next_row[head_octave] <= event_last)) begin
          state_next = WALK;
        end
      end
      WALK: begin
        if (advance & (row == walk_last)) begin
          state_next = walk_closing ? CLOSE : WAIT;
        end
      end
      CLOSE: begin
        if (close_octave == 2'd3) begin
          state_next = DRAIN;
        end else if ((cell_rows[close_octave] >= 7'd16)
                     & (next_row[close_octave] <= cell_rows[close_octave] - 7'd16)) begin
          state_next = WALK;
        end
      end
      DRAIN: begin
        if (~prepared & ~active) begin
          state_next = FREE;
        end
      end
      FREE: begin
        if (free == 3'd0) begin
          state_next = TRAILER;
        end
      end
      default: begin
        if (trailer_ready) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge scheduler_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      close_octave <= '0;
      walk_closing <= 1'b0;
    end else begin
      state <= state_next;
      if (state == WAIT) begin
        close_octave <= '0;
        walk_closing <= 1'b0;
      end else if ((state == CLOSE) & (close_octave != 2'd3)) begin
        close_octave <= close_octave + 2'd1;
        walk_closing <= 1'b1;
      end
    end
  end

  // Open a row range from an event or from the frame end
  always_ff @(posedge scheduler_clk) begin
    if (pop & (state == WAIT)) begin
      walk_octave <= head_octave;
      walk_last <= event_last;
    end else if ((state == CLOSE) & (close_octave != 2'd3)) begin
      walk_octave <= close_octave;
      walk_last <= cell_rows[close_octave] - 7'd16;
    end
  end

  always_ff @(posedge scheduler_clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_column <= '0;
    end else if (state != WALK) begin
      walk_column <= '0;
    end else if (advance) begin
      walk_column <= '0;
    end else if (prepare) begin
      walk_column <= walk_column + 8'(LANES);
    end
  end

  // Step each octave's next row and its ring slot
  for (genvar o = 0; o < 3; o++) begin : g_row
    always_ff @(posedge scheduler_clk or negedge rst_n) begin
      if (!rst_n) begin
        next_row[o] <= '0;
        row_slot[o] <= '0;
      end else if (frame_open) begin
        next_row[o] <= '0;
        row_slot[o] <= base_slot[o];
      end else if (advance & (walk_octave == 2'(o))) begin
        next_row[o] <= row + 7'd1;
        if (row[2:0] == 3'd7) begin
          row_slot[o] <= (row_slot[o] == 2'd2) ? 2'd0 : row_slot[o] + 2'd1;
        end
      end
    end
  end

  // Prepare the next group
  always_ff @(posedge scheduler_clk) begin
    if (prepare) begin
      group_octave <= walk_octave;
      group_wx <= walk_column;
      group_wy <= row;
      group_slot <= row_slot[walk_octave];
      prepared_last <= row_last_group;
      for (int i = 0; i < LANES; i++) begin
        group_lanes[i] <= remaining > 8'(i);
      end
    end
  end

  // Start a group when the lanes are free and the output has room for its records
  assign start = prepared & out_room & (~active | group_done);
  assign group_start = start;
  assign prepared_next = prepare | (prepared & ~start);
  assign active_next = start | (active & ~group_done);

  always_ff @(posedge scheduler_clk or negedge rst_n) begin
    if (!rst_n) begin
      prepared <= 1'b0;
      active <= 1'b0;
    end else begin
      prepared <= prepared_next;
      active <= active_next;
    end
  end

  always_ff @(posedge scheduler_clk) begin
    if (start) begin
      active_octave <= group_octave;
      active_offset <= group_wy[2:0];
      active_last <= prepared_last;
    end
  end

  // Free a block row after its last window row, and the rest at the frame end
  for (genvar o = 0; o < 3; o++) begin : g_free
    assign free[o] = awake
                   & ((group_done & active_last & (active_octave == 2'(o)) & (active_offset == 3'd7))
                     | (advance & ~model_valid & (walk_octave == 2'(o)) & (row[2:0] == 3'd7))
                     | ((state == FREE) & (freed[o] != block_rows[o])));

    always_ff @(posedge scheduler_clk or negedge rst_n) begin
      if (!rst_n) begin
        freed[o] <= '0;
        base_slot[o] <= '0;
      end else begin
        if (frame_open) begin
          freed[o] <= '0;
        end else if (free[o]) begin
          freed[o] <= freed[o] + 4'd1;
        end
        if (free[o]) begin
          base_slot[o] <= (base_slot[o] == 2'd2) ? 2'd0 : base_slot[o] + 2'd1;
        end
      end
    end
  end

  // Count the cycles in which the lanes hold a group of this frame
  always_ff @(posedge scheduler_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= '0;
    end else if (frame_open) begin
      busy <= '0;
    end else if (active & (busy != '1)) begin
      busy <= busy + 22'd1;
    end
  end

  // Keep the ring on the free clock, since ring_req can fall while the scheduler sleeps
  for (genvar o = 0; o < 3; o++) begin : g_ring
    logic written;
    logic [1:0] credits_next;

    assign written = ring_seen[o] & ~ring_req[o];
    assign credits_next = credits[o] - {1'b0, written} + {1'b0, free[o]};
    assign ring_steady[o] = (ring_seen[o] == ring_req[o]) & (credits_next == credits[o]) & (ring_grant[o] == (credits_next != 2'd0));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        ring_seen[o] <= 1'b0;
        credits[o] <= 2'd3;
        ring_grant[o] <= 1'b1;
      end else begin
        ring_seen[o] <= ring_req[o];
        credits[o] <= credits_next;
        ring_grant[o] <= credits_next != 2'd0;
      end
    end
  end

  // Enable the fetch and the lanes a cycle ahead of a start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      backend_enable <= 1'b0;
      backend_idle <= 1'b1;
    end else begin
      backend_enable <= awake ? (prepared_next | active_next) : (prepared | active);
      backend_idle <= backend_idle_next;
    end
  end

  // Hold every free-clock register while nothing is due
  assign backend_idle_next = (state == IDLE) & (queue_count == 4'd0) & ~ev_valid;
  assign quiet = ~awake & ~awake_next & ~backend_enable & (backend_idle == backend_idle_next) & (&ring_steady);

endmodule
