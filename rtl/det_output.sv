// Detection output
module det_output #(
  parameter int LANES = 6
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  output logic                quiet,
  input  logic                backend_enable,

  input  logic                group_start,
  output logic                out_room,
  input  logic                group_done,
  input  logic [LANES-1:0]    result_valid,
  input  logic [LANES-1:0]    result_detect,
  input  logic [LANES*10-1:0] result_trees,
  input  logic [LANES*19-1:0] result_margin,
  input  logic [1:0]          active_octave,
  input  logic [7:0]          active_wx,
  input  logic [6:0]          active_wy,

  input  logic [15:0]         frame_no,
  input  logic [15:0]         frame_threshold,
  input  logic                frame_record_all,
  input  logic                trailer_valid,
  output logic                trailer_ready,
  input  logic [21:0]         trailer_busy,
  input  logic [7:0]          trailer_flags,

  output logic [63:0]         det_tdata,
  output logic                det_tlast,
  output logic                det_tvalid,
  input  logic                det_tready
);

  // The FIFO and the two port entries together hold 2*LANES+2 records
  localparam int DEPTH = 2 * LANES;
  localparam int ROOM = DEPTH + 2;
  localparam int POINTER = $clog2(DEPTH);
  localparam int COUNT = $clog2(ROOM + 1);

  logic               awake;
  logic               awake_next;
  logic               output_clk;

  // Group drain
  logic               draining;
  logic [2:0]         step;
  logic [LANES-1:0]   wanted;
  logic [1:0]         drain_octave;
  logic [7:0]         drain_wx;
  logic [6:0]         drain_wy;
  logic               taken;
  logic               taken_push;
  logic               taken_detection;
  logic [9:0]         taken_trees;
  logic [17:0]        taken_margin;
  logic [7:0]         taken_wx;
  logic [17:0]        score;
  logic [63:0]        record;

  // Trailer
  logic               trailer_push;
  logic [15:0]        detections;

  // Record FIFO
  logic [63:0]        entries [DEPTH];
  logic [POINTER-1:0] write_pointer;
  logic [POINTER-1:0] read_pointer;
  logic [COUNT-1:0]   count;
  logic               push;
  logic               pop;
  logic [63:0]        push_data;
  logic [COUNT-1:0]   reserved;
  logic [COUNT-1:0]   reserved_next;
  logic [COUNT-1:0]   held_next;
  logic [COUNT-1:0]   free;
  logic [COUNT-1:0]   free_next;

  // Port buffer
  logic               skid_valid;
  logic [63:0]        skid_data;
  logic               port_load;

  // Stay awake while anything is held or due
  assign awake_next = draining | taken | group_done | trailer_valid | (count != '0) | skid_valid | det_tvalid;
  assign quiet = ~awake & ~awake_next & ~backend_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      awake <= 1'b0;
    end else begin
      awake <= awake_next;
    end
  end

  clock_gate u_gate (
    .clk     (clk),
    .en      (awake | backend_enable),
    .test_en (scan_en),
    .gclk    (output_clk)
  );

  // Take the lane results of a finished group, which the lanes hold until their next tree ends
  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      draining <= 1'b0;
      step <= '0;
    end else if (group_done) begin
      draining <= 1'b1;
      step <= '0;
    end else if (draining) begin
      draining <= step != 3'(LANES - 1);
      step <= step + 3'd1;
    end
  end

  always_ff @(posedge output_clk) begin
    if (group_done) begin
      wanted <= result_valid & (result_detect | {LANES{frame_record_all}});
      drain_octave <= active_octave;
      drain_wx <= active_wx;
      drain_wy <= active_wy;
    end
  end

  // Take one lane a cycle in lane order, then format its record in the next cycle
  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      taken <= 1'b0;
      taken_push <= 1'b0;
    end else begin
      taken <= draining;
      taken_push <= draining & wanted[step];
    end
  end

  always_ff @(posedge output_clk) begin
    if (draining) begin
      taken_detection <= result_detect[step];
      taken_trees <= result_trees[10*step +: 10];
      taken_margin <= result_margin[19*step +: 18];
      taken_wx <= drain_wx + {5'd0, step};
    end
  end

  assign score = taken_margin + {{2{frame_threshold[15]}}, frame_threshold};
  assign record = {1'b0, ~taken_detection, drain_octave, taken_wx, drain_wy, taken_trees, score, 1'b0,
                   frame_no};

  // Send the trailer once the last group's records are in
  assign free = COUNT'(ROOM) - count - COUNT'(skid_valid) - COUNT'(det_tvalid) - reserved;
  assign trailer_ready = (awake | backend_enable) & ~draining & ~taken & (free != '0);
  assign trailer_push = trailer_valid & trailer_ready;

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      detections <= '0;
    end else if (trailer_push) begin
      detections <= '0;
    end else if (taken_push & taken_detection) begin
      detections <= detections + 16'd1;
    end
  end

  assign push = taken_push | trailer_push;
  assign push_data = trailer_push ? {2'b11, trailer_busy, trailer_flags, detections, frame_no} : record;

  // Keep the records
  always_ff @(posedge output_clk) begin
    if (push) begin
      entries[write_pointer] <= push_data;
    end
  end

  assign pop = (count != '0) & ~skid_valid;

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + COUNT'(push) - COUNT'(pop);
    end
  end

  // Reserve room for a group's records at its start and release it one lane a cycle
  assign reserved_next = reserved + (group_start ? COUNT'(LANES) : '0) - COUNT'(taken);
  // Leave det_tready out of the count, so that room shows a cycle late rather than lengthen its path
  assign held_next = count + COUNT'(push) + COUNT'(skid_valid) + COUNT'(det_tvalid);
  assign free_next = COUNT'(ROOM) - held_next - reserved_next;

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= '0;
      out_room <= 1'b1;
    end else begin
      reserved <= reserved_next;
      out_room <= free_next >= COUNT'(LANES + 1);
    end
  end

  // Drive the port from a two-entry buffer, so that det_tready reaches flops only
  assign port_load = ~det_tvalid | det_tready;

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      det_tvalid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (port_load) begin
        det_tvalid <= skid_valid | pop;
        skid_valid <= 1'b0;
      end else if (pop) begin
        skid_valid <= 1'b1;
      end
    end
  end

  // Reset the port data too, so that no output is unknown after reset
  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      det_tdata <= '0;
      det_tlast <= 1'b0;
    end else if (port_load & skid_valid) begin
      det_tdata <= skid_data;
      det_tlast <= skid_data[63:62] == 2'b11;
    end else if (port_load & pop) begin
      det_tdata <= entries[read_pointer];
      det_tlast <= entries[read_pointer][63:62] == 2'b11;
    end
  end

  always_ff @(posedge output_clk) begin
    if (~port_load & pop) begin
      skid_data <= entries[read_pointer];
    end
  end

endmodule
