// Detection lane
module lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [2:0]  position,
  input  logic        group_start,
  input  logic        window_valid,
  input  logic        decode_load,
  input  logic [2:0]  node_column,
  input  logic        node_parity,
  input  logic        result_load,
  input  logic [2:0]  result_node,
  input  logic [9:0]  candidates,
  input  logic        tree_end,
  input  logic [63:0] leaves,
  input  logic        tree_add,
  input  logic        first_tree,
  input  logic        last_tree,
  input  logic [9:0]  tree_count,
  input  logic [18:0] threshold_negated,
  output logic        running,
  output logic        rejected,
  output logic [9:0]  trees,
  output logic [18:0] margin
);

  logic        lane_clk;
  logic [3:0]  column;
  logic [2:0]  weight;
  logic [3:0]  select_next;
  logic [3:0]  select;
  logic [6:0]  results;
  logic        level1;
  logic        level2;
  logic [2:0]  leaf_index;
  logic [7:0]  leaf;
  logic [18:0] base;
  logic [18:0] sum;

  // Hold the running flag on the array clock, since a group start is not known a cycle ahead
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else if (group_start) begin
      running <= window_valid;
    end else if (tree_add & running) begin
      running <= ~(sum[18] | last_tree);
    end
  end

  clock_gate u_gate (
    .clk     (clk),
    .en      (running),
    .test_en (scan_en),
    .gclk    (lane_clk)
  );

  // Find this lane's bank and column weight
  assign column = {1'b0, node_column} + {1'b0, position};

  always_comb begin
    case (column[2:0])
      3'd0, 3'd1: weight = 3'd4;
      3'd2: weight = 3'd3;
      3'd5: weight = 3'd1;
      3'd6, 3'd7: weight = 3'd0;
      default: weight = 3'd2;
    endcase
  end

  // Candidate bits 0-4 hold the even bank, 5-9 the odd bank
  assign select_next = (node_parity ^ column[3]) ? {1'b0, weight} + 4'd5 : {1'b0, weight};

  always_ff @(posedge lane_clk) begin
    if (decode_load) begin
      select <= select_next;
    end
  end

  // Keep the node results
  always_ff @(posedge lane_clk) begin
    if (result_load) begin
      results[result_node] <= candidates[select];
    end
  end

  // Pick the leaf a cycle before adding it, to keep the leaf select out of the adder's cycle
  assign level1 = results[0] ? results[2] : results[1];
  assign level2 = results[{1'b0, results[0], level1} + 3'd3];
  assign leaf_index = {results[0], level1, level2};

  always_ff @(posedge lane_clk) begin
    if (tree_end) begin
      leaf <= leaves[{leaf_index, 3'd0} +: 8];
    end
  end

  // Add the leaf to the margin over the cascade threshold
  assign base = first_tree ? threshold_negated : margin;
  assign sum = base + {{11{leaf[7]}}, leaf};

  always_ff @(posedge lane_clk) begin
    if (tree_add) begin
      margin <= sum;
      trees <= tree_count;
      rejected <= sum[18];
    end
  end

endmodule
