// Lane array
module lane_array #(
  parameter int LANES = 6
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  output logic                quiet,
  input  logic                backend_enable,

  input  logic                group_start,
  input  logic [LANES-1:0]    group_lanes,
  input  logic [15:0]         frame_threshold,
  output logic                group_done,

  input  logic                node_valid,
  input  logic [2:0]          node_index,
  input  logic [7:0]          node_threshold,
  input  logic [2:0]          node_column,
  input  logic                node_parity,
  input  logic [2:0]          node_row,
  input  logic [1:0]          node_leaf_low,
  input  logic [63:0]         node_set_even,
  input  logic [63:0]         node_set_odd,
  input  logic [63:0]         node_leaf_high,

  output logic [LANES-1:0]    result_valid,
  output logic [LANES-1:0]    result_detect,
  output logic [LANES*10-1:0] result_trees,
  output logic [LANES*19-1:0] result_margin
);

  logic        array_clk;

  // Broadcast register
  logic        broadcast_valid;
  logic [2:0]  broadcast_node;
  logic [7:0]  broadcast_threshold;
  logic [2:0]  broadcast_column;
  logic        broadcast_parity;
  logic [2:0]  broadcast_row;
  logic [63:0] broadcast_set [2];
  logic [63:0] leaves;

  // Row weights
  logic        row_negative;
  logic        row_double;
  logic        row_zero;
  logic        even_negative;
  logic        even_double;

  // Partial sums
  logic [18:0] partial_base [2];
  logic [18:0] partial_ac20 [2];
  logic [18:0] partial_column [2];
  logic        partial_valid;
  logic [2:0]  partial_node;
  logic        partial_zero;
  logic [9:0]  candidates;

  // Group state
  logic [LANES-1:0] lanes;
  logic [9:0]       tree_count;
  logic [18:0]      threshold_negated;
  logic             tree_end;
  logic             tree_add;
  logic             tree_added;
  logic [LANES-1:0] running;
  logic [LANES-1:0] rejected;

  clock_gate u_gate (
    .clk     (clk),
    .en      (backend_enable),
    .test_en (scan_en),
    .gclk    (array_clk)
  );

  // The lanes' running flags hold until the next group start
  assign quiet = ~backend_enable & ~|running & ~group_start;

  // Register the broadcast next to the lanes
  always_ff @(posedge array_clk or negedge rst_n) begin
    if (!rst_n) begin
      broadcast_valid <= 1'b0;
    end else begin
      broadcast_valid <= node_valid & ~group_done;
    end
  end

  always_ff @(posedge array_clk) begin
    if (node_valid) begin
      broadcast_node <= node_index;
      broadcast_threshold <= node_threshold;
      broadcast_column <= node_column;
      broadcast_parity <= node_parity;
      broadcast_row <= node_row;
      broadcast_set[0] <= node_set_even;
      broadcast_set[1] <= node_set_odd;
    end
  end

  // Take the leaves with the last node of each tree
  always_ff @(posedge array_clk) begin
    if (node_valid & (node_index == 3'd6)) begin
      leaves <= {node_leaf_high[61:0], node_leaf_low};
    end
  end

  // Decode the row weights B1[y] and B2[y]
  assign row_negative = broadcast_row >= 3'd5;
  assign row_double = (broadcast_row <= 3'd1) | (broadcast_row >= 3'd6);
  assign row_zero = (broadcast_row == 3'd3) | (broadcast_row == 3'd4);
  assign even_negative = (broadcast_row >= 3'd2) & (broadcast_row <= 3'd5);
  assign even_double = (broadcast_row == 3'd0) | (broadcast_row == 3'd3)
                     | (broadcast_row == 3'd4) | (broadcast_row == 3'd7);

  // Form three partial sums for each bank, in nineteen bits, which hold n - 256*t for every set
  // within the specification's ranges
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic [15:0] dc;
    logic [11:0] ac01;
    logic [11:0] ac10;
    logic [11:0] ac20;
    logic [11:0] ac11;
    logic [18:0] scaled10;
    logic [18:0] scaled20;
    logic [18:0] scaled11;
    logic [18:0] wide01;
    logic [18:0] high10;
    logic [18:0] low10;
    logic [18:0] high11;
    logic [18:0] low11;
    logic [18:0] term20;

    assign dc = broadcast_set[b][15:0];
    assign ac01 = broadcast_set[b][27:16];
    assign ac10 = broadcast_set[b][39:28];
    assign ac20 = broadcast_set[b][51:40];
    assign ac11 = broadcast_set[b][63:52];

    // Scale by the magnitude of the row weight
    assign scaled10 = row_zero ? 19'd0 : row_double ? {{6{ac10[11]}}, ac10, 1'b0} : {{7{ac10[11]}}, ac10};
    assign scaled11 = row_zero ? 19'd0 : row_double ? {{6{ac11[11]}}, ac11, 1'b0} : {{7{ac11[11]}}, ac11};
    assign scaled20 = even_double ? {{6{ac20[11]}}, ac20, 1'b0} : {{7{ac20[11]}}, ac20};
    assign wide01 = {{7{ac01[11]}}, ac01};

    // Swap the shift-add operands to negate 14*AC10 and 6*AC11
    assign high10 = row_negative ? scaled10 << 1 : scaled10 << 4;
    assign low10 = row_negative ? scaled10 << 4 : scaled10 << 1;
    assign high11 = row_negative ? scaled11 << 1 : scaled11 << 3;
    assign low11 = row_negative ? scaled11 << 3 : scaled11 << 1;

    // Negate 13*AC20 as 13*~a + 13
    assign term20 = even_negative ? ~scaled20 : scaled20;

    always_ff @(posedge array_clk) begin
      if (broadcast_valid) begin
        partial_base[b] <= {1'b0, dc, 2'd0} - {3'd0, broadcast_threshold, 8'd0} + high10 - low10;
        partial_ac20[b] <= (term20 << 3) + (term20 << 2) + term20 + (even_negative ? 19'd13 : 19'd0);
        partial_column[b] <= (wide01 << 4) - (wide01 << 1) + high11 - low11;
      end
    end

    // The lanes of a group differ only in B1[x], so compare n - 256*t with zero once for each of its
    // five values and let every lane pick its bit. A clamped n >> 8 reaches t exactly when
    // n >= 256*t or t is 0.
    for (genvar k = 0; k < 5; k++) begin : g_weight
      logic [18:0] total;

      if (k < 2) begin : g_negative
        assign total = partial_base[b] + partial_ac20[b] - (partial_column[b] << (1 - k));
      end else if (k == 2) begin : g_zero
        assign total = partial_base[b] + partial_ac20[b];
      end else begin : g_positive
        assign total = partial_base[b] + partial_ac20[b] + (partial_column[b] << (k - 3));
      end

      assign candidates[5 * b + k] = partial_zero | ($signed(total) >= 19'sd0);
    end
  end

  always_ff @(posedge array_clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= broadcast_valid & ~group_done;
    end
  end

  always_ff @(posedge array_clk) begin
    if (broadcast_valid) begin
      partial_node <= broadcast_node;
      partial_zero <= broadcast_threshold == 8'd0;
    end
  end

  // Mark the leaf pick after the last node result of a tree, then the leaf add
  always_ff @(posedge array_clk or negedge rst_n) begin
    if (!rst_n) begin
      tree_end <= 1'b0;
      tree_add <= 1'b0;
      tree_added <= 1'b0;
    end else begin
      tree_end <= partial_valid & (partial_node == 3'd6) & ~group_done;
      tree_add <= tree_end;
      tree_added <= tree_add;
    end
  end

  // Count the trees of the group
  always_ff @(posedge array_clk or negedge rst_n) begin
    if (!rst_n) begin
      tree_count <= '0;
    end else if (group_start) begin
      tree_count <= '0;
    end else if (tree_add) begin
      tree_count <= tree_count + 10'd1;
    end
  end

  // Hold the group's lanes and negated threshold
  always_ff @(posedge array_clk) begin
    if (group_start) begin
      lanes <= group_lanes;
      threshold_negated <= -{{3{frame_threshold[15]}}, frame_threshold};
    end
  end

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    lane u_lane (
      .clk               (array_clk),
      .rst_n             (rst_n),
      .scan_en           (scan_en),
      .position          (3'(i)),
      .group_start       (group_start),
      .window_valid      (group_lanes[i]),
      .decode_load       (broadcast_valid),
      .node_column       (broadcast_column),
      .node_parity       (broadcast_parity),
      .result_load       (partial_valid),
      .result_node       (partial_node),
      .candidates        (candidates),
      .tree_end          (tree_end),
      .leaves            (leaves),
      .tree_add          (tree_add),
      .first_tree        (tree_count == 10'd0),
      .last_tree         (tree_count == 10'd511),
      .tree_count        (tree_count + 10'd1),
      .threshold_negated (threshold_negated),
      .running           (running[i]),
      .rejected          (rejected[i]),
      .trees             (result_trees[10*i +: 10]),
      .margin            (result_margin[19*i +: 19])
    );
  end

  // End the group once no lane runs after a tree
  assign group_done = tree_added & ~|running;
  assign result_valid = lanes;
  assign result_detect = ~rejected;

endmodule
