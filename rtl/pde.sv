// Pedestrian detection engine
module pde #(
  parameter int LANES = 6
) (
  input  logic        clk_core,
  input  logic        clk_pix,
  input  logic        rst_core_n,
  input  logic        rst_pix_n,

  input  logic [7:0]  pix_tdata,
  input  logic [1:0]  pix_tdest,
  input  logic        pix_tuser,
  input  logic        pix_tlast,
  input  logic        pix_tvalid,
  output logic        pix_tready,

  output logic [63:0] det_tdata,
  output logic        det_tlast,
  output logic        det_tvalid,
  input  logic        det_tready,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic                core_rst_n;
  logic                pix_rst_n;

  // Core clock stop
  logic                clk_core_gated;
  logic                core_quiet;
  logic                fifo_quiet;
  logic                decoder_quiet;
  logic                channel_quiet;
  logic                compressor_quiet;
  logic                scheduler_quiet;
  logic                lanes_quiet;
  logic                output_quiet;
  logic                luma_quiet;
  logic                psum_quiet;
  logic                dctacc_quiet;
  logic                coef0_quiet;
  logic                coef1_quiet;
  logic                tree0_quiet;
  logic                tree1_quiet;
  logic                tree2_quiet;

  // Stream into the decoder
  logic                beat_valid;
  logic                beat_ready;
  logic [7:0]          beat_data;
  logic [1:0]          beat_dest;
  logic                beat_user;
  logic                beat_last;
  logic                pixel_reset;

  // Decoder to channel unit
  logic                px_valid;
  logic                px_ready;
  logic                px_kind;
  logic [7:0]          px_data;
  logic                px_sof;
  logic                px_eol;
  logic [7:0]          px_flags;
  logic [15:0]         px_frame_no;
  logic [2:0]          px_width_code;
  logic [63:0]         px_gain;
  logic [15:0]         px_threshold;
  logic                px_record_all;
  logic                px_model_valid;

  // Channel unit to compressor
  logic                cell_valid;
  logic                cell_ready;
  logic [1:0]          cell_kind;
  logic [1:0]          cell_octave;
  logic [7:0]          cell_x;
  logic [6:0]          cell_y;
  logic [63:0]         cell_data;
  logic [15:0]         cell_frame_no;
  logic [2:0]          cell_width_code;
  logic [15:0]         cell_threshold;
  logic                cell_record_all;
  logic                cell_model_valid;
  logic [7:0]          cell_flags;
  logic [6:0]          cell_n0;
  logic [5:0]          cell_n1;
  logic [4:0]          cell_n2;

  // Compressor to scheduler and band fetch
  logic                ev_valid;
  logic                ev_ready;
  logic [1:0]          ev_kind;
  logic [1:0]          ev_octave;
  logic [3:0]          ev_block_row;
  logic [15:0]         ev_frame_no;
  logic [2:0]          ev_width_code;
  logic [15:0]         ev_threshold;
  logic                ev_record_all;
  logic                ev_model_valid;
  logic [7:0]          ev_flags;
  logic [6:0]          ev_n0;
  logic [5:0]          ev_n1;
  logic [4:0]          ev_n2;
  logic                frame_closed;
  logic [2:0]          ring_req;
  logic [2:0]          ring_grant;
  logic                coef_wr_valid;
  logic                coef_wr_bank;
  logic [8:0]          coef_wr_addr;
  logic [63:0]         coef_wr_data;
  logic                tree_wr_valid;
  logic [1:0]          tree_wr_sel;
  logic [8:0]          tree_wr_addr;
  logic [63:0]         tree_wr_data;
  logic                backend_idle;

  // Back end
  logic                backend_enable;
  logic                group_start;
  logic [1:0]          group_octave;
  logic [7:0]          group_wx;
  logic [6:0]          group_wy;
  logic [1:0]          group_slot;
  logic [LANES-1:0]    group_lanes;
  logic                group_done;
  logic [1:0]          active_octave;
  logic [7:0]          active_wx;
  logic [6:0]          active_wy;
  logic [15:0]         frame_no;
  logic [15:0]         frame_threshold;
  logic                frame_record_all;
  logic                out_room;
  logic                trailer_valid;
  logic                trailer_ready;
  logic [21:0]         trailer_busy;
  logic [7:0]          trailer_flags;
  logic                node_valid;
  logic [2:0]          node_index;
  logic [7:0]          node_threshold;
  logic [2:0]          node_column;
  logic                node_parity;
  logic [2:0]          node_row;
  logic [1:0]          node_leaf_low;
  logic [63:0]         node_set_even;
  logic [63:0]         node_set_odd;
  logic [63:0]         node_leaf_high;
  logic [LANES-1:0]    result_valid;
  logic [LANES-1:0]    result_detect;
  logic [LANES*10-1:0] result_trees;
  logic [LANES*19-1:0] result_margin;

  // SRAM ports
  logic                luma_req;
  logic                luma_we;
  logic [7:0]          luma_addr;
  logic [63:0]         luma_wdata;
  logic [63:0]         luma_rdata;
  logic                psum_req;
  logic                psum_we;
  logic [8:0]          psum_addr;
  logic [63:0]         psum_wdata;
  logic [63:0]         psum_wmask;
  logic [63:0]         psum_rdata;
  logic                dctacc_req;
  logic                dctacc_we;
  logic [8:0]          dctacc_addr;
  logic [63:0]         dctacc_wdata;
  logic [63:0]         dctacc_rdata;
  logic                coef0_req;
  logic                coef0_we;
  logic [8:0]          coef0_addr;
  logic [63:0]         coef0_wdata;
  logic [63:0]         coef0_wmask;
  logic [63:0]         coef0_rdata;
  logic                coef1_req;
  logic                coef1_we;
  logic [8:0]          coef1_addr;
  logic [63:0]         coef1_wdata;
  logic [63:0]         coef1_wmask;
  logic [63:0]         coef1_rdata;
  logic                tree0_req;
  logic                tree0_we;
  logic [8:0]          tree0_addr;
  logic [63:0]         tree0_wdata;
  logic [63:0]         tree0_wmask;
  logic [63:0]         tree0_rdata;
  logic                tree1_req;
  logic                tree1_we;
  logic [8:0]          tree1_addr;
  logic [63:0]         tree1_wdata;
  logic [63:0]         tree1_wmask;
  logic [63:0]         tree1_rdata;
  logic                tree2_req;
  logic                tree2_we;
  logic [8:0]          tree2_addr;
  logic [63:0]         tree2_wdata;
  logic [63:0]         tree2_wmask;
  logic [63:0]         tree2_rdata;

  // Chains are stitched after placement
  assign scan_out = '0;

  // Resets
  reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_pix_reset (
    .clk       (clk_pix),
    .rst_n     (rst_pix_n),
    .test_mode (test_mode),
    .rst_out_n (pix_rst_n)
  );

  // Stop the core clock tree while every unit and memory is quiet
  assign core_quiet = fifo_quiet & decoder_quiet & channel_quiet & compressor_quiet & scheduler_quiet
                    & lanes_quiet & output_quiet & luma_quiet & psum_quiet & dctacc_quiet
                    & coef0_quiet & coef1_quiet & tree0_quiet & tree1_quiet & tree2_quiet;

  core_sleep u_core_sleep (
    .clk     (clk_core),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .quiet   (core_quiet),
    .gclk    (clk_core_gated)
  );

  // Front end
  pix_fifo u_pix_fifo (
    .clk_pix        (clk_pix),
    .rst_pix_n      (pix_rst_n),
    .clk_core       (clk_core),
    .clk_core_gated (clk_core_gated),
    .rst_core_n     (core_rst_n),
    .scan_en        (scan_en),
    .quiet          (fifo_quiet),
    .pix_tdata      (pix_tdata),
    .pix_tdest      (pix_tdest),
    .pix_tuser      (pix_tuser),
    .pix_tlast      (pix_tlast),
    .pix_tvalid     (pix_tvalid),
    .pix_tready     (pix_tready),
    .beat_valid     (beat_valid),
    .beat_ready     (beat_ready),
    .beat_data      (beat_data),
    .beat_dest      (beat_dest),
    .beat_user      (beat_user),
    .beat_last      (beat_last),
    .pixel_reset    (pixel_reset)
  );

  stream_decoder u_decoder (
    .clk            (clk_core_gated),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .quiet          (decoder_quiet),
    .beat_valid     (beat_valid),
    .beat_ready     (beat_ready),
    .beat_data      (beat_data),
    .beat_dest      (beat_dest),
    .beat_user      (beat_user),
    .beat_last      (beat_last),
    .pixel_reset    (pixel_reset),
    .backend_idle   (backend_idle),
    .frame_closed   (frame_closed),
    .px_valid       (px_valid),
    .px_ready       (px_ready),
    .px_kind        (px_kind),
    .px_data        (px_data),
    .px_sof         (px_sof),
    .px_eol         (px_eol),
    .px_flags       (px_flags),
    .px_frame_no    (px_frame_no),
    .px_width_code  (px_width_code),
    .px_gain        (px_gain),
    .px_threshold   (px_threshold),
    .px_record_all  (px_record_all),
    .px_model_valid (px_model_valid),
    .tree_wr_valid  (tree_wr_valid),
    .tree_wr_sel    (tree_wr_sel),
    .tree_wr_addr   (tree_wr_addr),
    .tree_wr_data   (tree_wr_data)
  );

  channel_unit u_channel (
    .clk              (clk_core_gated),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .quiet            (channel_quiet),
    .px_valid         (px_valid),
    .px_ready         (px_ready),
    .px_kind          (px_kind),
    .px_data          (px_data),
    .px_sof           (px_sof),
    .px_eol           (px_eol),
    .px_flags         (px_flags),
    .px_frame_no      (px_frame_no),
    .px_width_code    (px_width_code),
    .px_gain          (px_gain),
    .px_threshold     (px_threshold),
    .px_record_all    (px_record_all),
    .px_model_valid   (px_model_valid),
    .luma_req         (luma_req),
    .luma_we          (luma_we),
    .luma_addr        (luma_addr),
    .luma_wdata       (luma_wdata),
    .luma_rdata       (luma_rdata),
    .psum_req         (psum_req),
    .psum_we          (psum_we),
    .psum_addr        (psum_addr),
    .psum_wdata       (psum_wdata),
    .psum_wmask       (psum_wmask),
    .psum_rdata       (psum_rdata),
    .cell_valid       (cell_valid),
    .cell_ready       (cell_ready),
    .cell_kind        (cell_kind),
    .cell_octave      (cell_octave),
    .cell_x           (cell_x),
    .cell_y           (cell_y),
    .cell_data        (cell_data),
    .cell_frame_no    (cell_frame_no),
    .cell_width_code  (cell_width_code),
    .cell_threshold   (cell_threshold),
    .cell_record_all  (cell_record_all),
    .cell_model_valid (cell_model_valid),
    .cell_flags       (cell_flags),
    .cell_n0          (cell_n0),
    .cell_n1          (cell_n1),
    .cell_n2          (cell_n2)
  );

  compressor u_compressor (
    .clk              (clk_core_gated),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .quiet            (compressor_quiet),
    .cell_valid       (cell_valid),
    .cell_ready       (cell_ready),
    .cell_kind        (cell_kind),
    .cell_octave      (cell_octave),
    .cell_x           (cell_x),
    .cell_y           (cell_y),
    .cell_data        (cell_data),
    .cell_frame_no    (cell_frame_no),
    .cell_width_code  (cell_width_code),
    .cell_threshold   (cell_threshold),
    .cell_record_all  (cell_record_all),
    .cell_model_valid (cell_model_valid),
    .cell_flags       (cell_flags),
    .cell_n0          (cell_n0),
    .cell_n1          (cell_n1),
    .cell_n2          (cell_n2),
    .dctacc_req       (dctacc_req),
    .dctacc_we        (dctacc_we),
    .dctacc_addr      (dctacc_addr),
    .dctacc_wdata     (dctacc_wdata),
    .dctacc_rdata     (dctacc_rdata),
    .coef_wr_valid    (coef_wr_valid),
    .coef_wr_bank     (coef_wr_bank),
    .coef_wr_addr     (coef_wr_addr),
    .coef_wr_data     (coef_wr_data),
    .ring_req         (ring_req),
    .ring_grant       (ring_grant),
    .ev_valid         (ev_valid),
    .ev_ready         (ev_ready),
    .ev_kind          (ev_kind),
    .ev_octave        (ev_octave),
    .ev_block_row     (ev_block_row),
    .ev_frame_no      (ev_frame_no),
    .ev_width_code    (ev_width_code),
    .ev_threshold     (ev_threshold),
    .ev_record_all    (ev_record_all),
    .ev_model_valid   (ev_model_valid),
    .ev_flags         (ev_flags),
    .ev_n0            (ev_n0),
    .ev_n1            (ev_n1),
    .ev_n2            (ev_n2),
    .frame_closed     (frame_closed)
  );

  // Back end
  window_scheduler #(
    .LANES (LANES)
  ) u_scheduler (
    .clk              (clk_core_gated),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .quiet            (scheduler_quiet),
    .ev_valid         (ev_valid),
    .ev_ready         (ev_ready),
    .ev_kind          (ev_kind),
    .ev_octave        (ev_octave),
    .ev_block_row     (ev_block_row),
    .ev_frame_no      (ev_frame_no),
    .ev_width_code    (ev_width_code),
    .ev_threshold     (ev_threshold),
    .ev_record_all    (ev_record_all),
    .ev_model_valid   (ev_model_valid),
    .ev_flags         (ev_flags),
    .ev_n0            (ev_n0),
    .ev_n1            (ev_n1),
    .ev_n2            (ev_n2),
    .ring_req         (ring_req),
    .ring_grant       (ring_grant),
    .backend_idle     (backend_idle),
    .backend_enable   (backend_enable),
    .group_start      (group_start),
    .group_octave     (group_octave),
    .group_wx         (group_wx),
    .group_wy         (group_wy),
    .group_slot       (group_slot),
    .group_lanes      (group_lanes),
    .group_done       (group_done),
    .frame_no         (frame_no),
    .frame_threshold  (frame_threshold),
    .frame_record_all (frame_record_all),
    .out_room         (out_room),
    .trailer_valid    (trailer_valid),
    .trailer_ready    (trailer_ready),
    .trailer_busy     (trailer_busy),
    .trailer_flags    (trailer_flags)
  );

  band_fetch u_band_fetch (
    .clk            (clk_core_gated),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .backend_enable (backend_enable),
    .group_start    (group_start),
    .group_octave   (group_octave),
    .group_wx       (group_wx),
    .group_wy       (group_wy),
    .group_slot     (group_slot),
    .group_done     (group_done),
    .active_octave  (active_octave),
    .active_wx      (active_wx),
    .active_wy      (active_wy),
    .coef_wr_valid  (coef_wr_valid),
    .coef_wr_bank   (coef_wr_bank),
    .coef_wr_addr   (coef_wr_addr),
    .coef_wr_data   (coef_wr_data),
    .tree_wr_valid  (tree_wr_valid),
    .tree_wr_sel    (tree_wr_sel),
    .tree_wr_addr   (tree_wr_addr),
    .tree_wr_data   (tree_wr_data),
    .coef0_req      (coef0_req),
    .coef0_we       (coef0_we),
    .coef0_addr     (coef0_addr),
    .coef0_wdata    (coef0_wdata),
    .coef0_wmask    (coef0_wmask),
    .coef0_rdata    (coef0_rdata),
    .coef1_req      (coef1_req),
    .coef1_we       (coef1_we),
    .coef1_addr     (coef1_addr),
    .coef1_wdata    (coef1_wdata),
    .coef1_wmask    (coef1_wmask),
    .coef1_rdata    (coef1_rdata),
    .tree0_req      (tree0_req),
    .tree0_we       (tree0_we),
    .tree0_addr     (tree0_addr),
    .tree0_wdata    (tree0_wdata),
    .tree0_wmask    (tree0_wmask),
    .tree0_rdata    (tree0_rdata),
    .tree1_req      (tree1_req),
    .tree1_we       (tree1_we),
    .tree1_addr     (tree1_addr),
    .tree1_wdata    (tree1_wdata),
    .tree1_wmask    (tree1_wmask),
    .tree1_rdata    (tree1_rdata),
    .tree2_req      (tree2_req),
    .tree2_we       (tree2_we),
    .tree2_addr     (tree2_addr),
    .tree2_wdata    (tree2_wdata),
    .tree2_wmask    (tree2_wmask),
    .tree2_rdata    (tree2_rdata),
    .node_valid     (node_valid),
    .node_index     (node_index),
    .node_threshold (node_threshold),
    .node_column    (node_column),
    .node_parity    (node_parity),
    .node_row       (node_row),
    .node_leaf_low  (node_leaf_low),
    .node_set_even  (node_set_even),
    .node_set_odd   (node_set_odd),
    .node_leaf_high (node_leaf_high)
  );

  lane_array #(
    .LANES (LANES)
  ) u_lanes (
    .clk             (clk_core_gated),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .quiet           (lanes_quiet),
    .backend_enable  (backend_enable),
    .group_start     (group_start),
    .group_lanes     (group_lanes),
    .frame_threshold (frame_threshold),
    .group_done      (group_done),
    .node_valid      (node_valid),
    .node_index      (node_index),
    .node_threshold  (node_threshold),
    .node_column     (node_column),
    .node_parity     (node_parity),
    .node_row        (node_row),
    .node_leaf_low   (node_leaf_low),
    .node_set_even   (node_set_even),
    .node_set_odd    (node_set_odd),
    .node_leaf_high  (node_leaf_high),
    .result_valid    (result_valid),
    .result_detect   (result_detect),
    .result_trees    (result_trees),
    .result_margin   (result_margin)
  );

  det_output #(
    .LANES (LANES)
  ) u_output (
    .clk              (clk_core_gated),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .quiet            (output_quiet),
    .backend_enable   (backend_enable),
    .group_start      (group_start),
    .out_room         (out_room),
    .group_done       (group_done),
    .result_valid     (result_valid),
    .result_detect    (result_detect),
    .result_trees     (result_trees),
    .result_margin    (result_margin),
    .active_octave    (active_octave),
    .active_wx        (active_wx),
    .active_wy        (active_wy),
    .frame_no         (frame_no),
    .frame_threshold  (frame_threshold),
    .frame_record_all (frame_record_all),
    .trailer_valid    (trailer_valid),
    .trailer_ready    (trailer_ready),
    .trailer_busy     (trailer_busy),
    .trailer_flags    (trailer_flags),
    .det_tdata        (det_tdata),
    .det_tlast        (det_tlast),
    .det_tvalid       (det_tvalid),
    .det_tready       (det_tready)
  );

  // Memories
  sram_256x64 u_luma (
    .clk   (clk_core_gated),
    .rst_n (core_rst_n),
    .scan_en (scan_en),
    .quiet   (luma_quiet),
    .req   (luma_req),
    .we    (luma_we),
    .addr  (luma_addr),
    .wdata (luma_wdata),
    .wmask ('1),
    .rdata (luma_rdata)
  );

  sram_512x64 u_psum (
    .clk   (clk_core_gated),
    .rst_n (core_rst_n),
    .scan_en (scan_en),
    .quiet   (psum_quiet),
    .req   (psum_req),
    .we    (psum_we),
    .addr  (psum_addr),
    .wdata (psum_wdata),
    .wmask (psum_wmask),
    .rdata (psum_rdata)
  );

  sram_512x64 u_dctacc (
    .clk   (clk_core_gated),
    .rst_n (core_rst_n),
    .scan_en (scan_en),
    .quiet   (dctacc_quiet),
    .req   (dctacc_req),
    .we    (dctacc_we),
    .addr  (dctacc_addr),
    .wdata (dctacc_wdata),
    .wmask ('1),
    .rdata (dctacc_rdata)
  );

  sram_512x64 u_coef0 (
    .clk   (clk_core_gated),
    .rst_n (core_rst_n),
    .scan_en (scan_en),
    .quiet   (coef0_quiet),
    .req   (coef0_req),
    .we    (coef0_we),
    .addr  (coef0_addr),
    .wdata (coef0_wdata),
    .wmask (coef0_wmask),
    .rdata (coef0_rdata)
  );

  sram_512x64 u_coef1 (
    .clk   (clk_core_gated),
    .rst_n (core_rst_n),
    .scan_en (scan_en),
    .quiet   (coef1_quiet),
    .req   (coef1_req),
    .we    (coef1_we),
    .addr  (coef1_addr),
    .wdata (coef1_wdata),
    .wmask (coef1_wmask),
    .rdata (coef1_rdata)
  );

  sram_512x64 u_tree0 (
    .clk   (clk_core_gated),
    .rst_n (core_rst_n),
    .scan_en (scan_en),
    .quiet   (tree0_quiet),
    .req   (tree0_req),
    .we    (tree0_we),
    .addr  (tree0_addr),
    .wdata (tree0_wdata),
    .wmask (tree0_wmask),
    .rdata (tree0_rdata)
  );

  sram_512x64 u_tree1 (
    .clk   (clk_core_gated),
    .rst_n (core_rst_n),
    .scan_en (scan_en),
    .quiet   (tree1_quiet),
    .req   (tree1_req),
    .we    (tree1_we),
    .addr  (tree1_addr),
    .wdata (tree1_wdata),
    .wmask (tree1_wmask),
    .rdata (tree1_rdata)
  );

  sram_512x64 u_tree2 (
    .clk   (clk_core_gated),
    .rst_n (core_rst_n),
    .scan_en (scan_en),
    .quiet   (tree2_quiet),
    .req   (tree2_req),
    .we    (tree2_we),
    .addr  (tree2_addr),
    .wdata (tree2_wdata),
    .wmask (tree2_wmask),
    .rdata (tree2_rdata)
  );

endmodule
