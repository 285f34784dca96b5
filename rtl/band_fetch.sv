// Band and tree fetch
module band_fetch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        backend_enable,

  input  logic        group_start,
  input  logic [1:0]  group_octave,
  input  logic [7:0]  group_wx,
  input  logic [6:0]  group_wy,
  input  logic [1:0]  group_slot,
  input  logic        group_done,
  output logic [1:0]  active_octave,
  output logic [7:0]  active_wx,
  output logic [6:0]  active_wy,

  input  logic        coef_wr_valid,
  input  logic        coef_wr_bank,
  input  logic [8:0]  coef_wr_addr,
  input  logic [63:0] coef_wr_data,
  input  logic        tree_wr_valid,
  input  logic [1:0]  tree_wr_sel,
  input  logic [8:0]  tree_wr_addr,
  input  logic [63:0] tree_wr_data,

  output logic        coef0_req,
  output logic        coef0_we,
  output logic [8:0]  coef0_addr,
  output logic [63:0] coef0_wdata,
  output logic [63:0] coef0_wmask,
  input  logic [63:0] coef0_rdata,
  output logic        coef1_req,
  output logic        coef1_we,
  output logic [8:0]  coef1_addr,
  output logic [63:0] coef1_wdata,
  output logic [63:0] coef1_wmask,
  input  logic [63:0] coef1_rdata,
  output logic        tree0_req,
  output logic        tree0_we,
  output logic [8:0]  tree0_addr,
  output logic [63:0] tree0_wdata,
  output logic [63:0] tree0_wmask,
  input  logic [63:0] tree0_rdata,
  output logic        tree1_req,
  output logic        tree1_we,
  output logic [8:0]  tree1_addr,
  output logic [63:0] tree1_wdata,
  output logic [63:0] tree1_wmask,
  input  logic [63:0] tree1_rdata,
  output logic        tree2_req,
  output logic        tree2_we,
  output logic [8:0]  tree2_addr,
  output logic [63:0] tree2_wdata,
  output logic [63:0] tree2_wmask,
  input  logic [63:0] tree2_rdata,

  output logic        node_valid,
  output logic [2:0]  node_index,
  output logic [7:0]  node_threshold,
  output logic [2:0]  node_column,
  output logic        node_parity,
  output logic [2:0]  node_row,
  output logic [1:0]  node_leaf_low,
  output logic [63:0] node_set_even,
  output logic [63:0] node_set_odd,
  output logic [63:0] node_leaf_high
);

  logic        fetch_clk;

  // Group
  logic [1:0]  octave;
  logic [7:0]  wx;
  logic [6:0]  wy;
  logic [1:0]  slot;

  // Tree word
  logic        fetching;
  logic [8:0]  tree;
  logic [2:0]  node;
  logic        word_ready;
  logic [1:0]  word_pending;
  logic [37:0] tail;
  logic [8:0]  leaf_tree;
  logic        word_read;
  logic [17:0] field;
  logic [3:0]  column_sum;
  logic [4:0]  row_sum;
  logic        pick;

  // Node register
  logic        pick_valid;
  logic [2:0]  pick_node;
  logic [2:0]  pick_channel;
  logic        pick_carry;
  logic [2:0]  pick_column;
  logic [1:0]  pick_offset;
  logic [2:0]  pick_row;
  logic [7:0]  pick_threshold;
  logic [1:0]  pick_leaf_low;
  logic        address;

  // Address register
  logic [4:0]  block_column;
  logic [3:0]  even_index;
  logic [3:0]  odd_index;
  logic [2:0]  slot_sum;
  logic [1:0]  ring_slot;
  logic [5:0]  ring_base;
  logic        issue_valid;
  logic [8:0]  issue_address [2];
  logic [2:0]  issue_node;
  logic [2:0]  issue_column;
  logic        issue_parity;
  logic [2:0]  issue_row;
  logic [7:0]  issue_threshold;
  logic [1:0]  issue_leaf_low;
  logic        issue;

  // Read delay
  logic        delay_valid [3];
  logic [2:0]  delay_node [3];
  logic [2:0]  delay_column [3];
  logic        delay_parity [3];
  logic [2:0]  delay_row [3];
  logic [7:0]  delay_threshold [3];
  logic [1:0]  delay_leaf_low [3];

  // Memory ports
  logic        coef_write [2];
  logic        tree_write [3];
  logic        leaf_read;

  clock_gate u_gate (
    .clk     (clk),
    .en      (backend_enable),
    .test_en (scan_en),
    .gclk    (fetch_clk)
  );

  // Hold the group
  always_ff @(posedge fetch_clk) begin
    if (group_start) begin
      octave <= group_octave;
      wx <= group_wx;
      wy <= group_wy;
      slot <= group_slot;
    end
  end

  assign active_octave = octave;
  assign active_wx = wx;
  assign active_wy = wy;

  // Select the node, taking nodes 5 and 6 from the tail copy
  always_comb begin
    case (node)
      3'd0: field = tree0_rdata[17:0];
      3'd1: field = tree0_rdata[35:18];
      3'd2: field = tree0_rdata[53:36];
      3'd3: field = {tree1_rdata[7:0], tree0_rdata[63:54]};
      3'd4: field = tree1_rdata[25:8];
      3'd5: field = tail[17:0];
      default: field = tail[35:18];
    endcase
  end

  // Locate the feature cell from the group's first window
  assign column_sum = {1'b0, wx[2:0]} + {1'b0, field[14:12]};
  assign row_sum = {2'b0, wy[2:0]} + {1'b0, field[11:8]};

  assign address = pick_valid & (~issue_valid | issue);
  assign pick = fetching & ((node >= 3'd5) | word_ready) & (~pick_valid | address);

  // Read the next tree word once node 4 has left it, so that it lands as node 0 is due
  assign word_read = group_start | (pick & (node == 3'd4) & (tree != 9'd511));

  always_ff @(posedge fetch_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetching <= 1'b0;
      tree <= '0;
      node <= '0;
      word_ready <= 1'b0;
      word_pending <= '0;
    end else if (group_start) begin
      fetching <= 1'b1;
      tree <= '0;
      node <= '0;
      word_ready <= 1'b0;
      word_pending <= 2'b01;
    end else if (group_done) begin
      fetching <= 1'b0;
      word_ready <= 1'b0;
      word_pending <= '0;
    end else begin
      word_pending <= {word_pending[0], word_read};
      if (word_pending[1]) begin
        word_ready <= 1'b1;
      end else if (word_read) begin
        word_ready <= 1'b0;
      end
      if (pick) begin
        node <= (node == 3'd6) ? 3'd0 : node + 3'd1;
        if (node == 3'd6) begin
          tree <= tree + 9'd1;
          fetching <= tree != 9'd511;
        end
      end
    end
  end

  always_ff @(posedge fetch_clk) begin
    if (pick & (node == 3'd4)) begin
      tail <= tree1_rdata[63:26];
    end
  end

  // Register the picked node
  always_ff @(posedge fetch_clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
    end else if (group_done | group_start) begin
      pick_valid <= 1'b0;
    end else if (pick) begin
      pick_valid <= 1'b1;
    end else if (address) begin
      pick_valid <= 1'b0;
    end
  end

  always_ff @(posedge fetch_clk) begin
    if (pick) begin
      pick_node <= node;
      pick_channel <= field[17:15];
      pick_carry <= column_sum[3];
      pick_column <= column_sum[2:0];
      pick_offset <= row_sum[4:3];
      pick_row <= row_sum[2:0];
      pick_threshold <= field[7:0];
      pick_leaf_low <= tail[37:36];
    end
  end

  // Find the block column pair and the ring slot
  assign block_column = wx[7:3] + {4'd0, pick_carry};
  assign even_index = 4'((block_column + 5'd1) >> 1);
  assign odd_index = block_column[4:1];
  assign slot_sum = {1'b0, slot} + {1'b0, pick_offset};
  assign ring_slot = (slot_sum >= 3'd3) ? 2'(slot_sum - 3'd3) : slot_sum[1:0];

  // Look up the ring base in units of eight words
  always_comb begin
    case ({octave, ring_slot})
      4'b00_00: ring_base = 6'd0;
      4'b00_01: ring_base = 6'd10;
      4'b00_10: ring_base = 6'd20;
      4'b01_00: ring_base = 6'd30;
      4'b01_01: ring_base = 6'd35;
      4'b01_10: ring_base = 6'd40;
      4'b10_00: ring_base = 6'd45;
      4'b10_01: ring_base = 6'd48;
      default: ring_base = 6'd51;
    endcase
  end

  // Register the two addresses
  always_ff @(posedge fetch_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else if (group_done | group_start) begin
      issue_valid <= 1'b0;
    end else if (address) begin
      issue_valid <= 1'b1;
    end else if (issue) begin
      issue_valid <= 1'b0;
    end
  end

  always_ff @(posedge fetch_clk) begin
    if (address) begin
      issue_address[0] <= {ring_base + {2'd0, even_index}, pick_channel};
      issue_address[1] <= {ring_base + {2'd0, odd_index}, pick_channel};
      issue_node <= pick_node;
      issue_column <= pick_column;
      issue_parity <= block_column[0];
      issue_row <= pick_row;
      issue_threshold <= pick_threshold;
      issue_leaf_low <= pick_leaf_low;
    end
  end

  // Give way to a compressor write on either bank and read both banks again next cycle
  assign issue = issue_valid & ~coef_wr_valid;
  assign leaf_read = issue & (issue_node == 3'd6);

  always_ff @(posedge fetch_clk or negedge rst_n) begin
    if (!rst_n) begin
      leaf_tree <= '0;
    end else if (group_start) begin
      leaf_tree <= '0;
    end else if (leaf_read) begin
      leaf_tree <= leaf_tree + 9'd1;
    end
  end

  // Carry the node fields alongside the three-cycle read
  always_ff @(posedge fetch_clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_valid[0] <= 1'b0;
      delay_valid[1] <= 1'b0;
      delay_valid[2] <= 1'b0;
    end else if (group_done) begin
      delay_valid[0] <= 1'b0;
      delay_valid[1] <= 1'b0;
      delay_valid[2] <= 1'b0;
    end else begin
      delay_valid[0] <= issue;
      delay_valid[1] <= delay_valid[0];
      delay_valid[2] <= delay_valid[1];
    end
  end

  always_ff @(posedge fetch_clk) begin
    if (issue) begin
      delay_node[0] <= issue_node;
      delay_column[0] <= issue_column;
      delay_parity[0] <= issue_parity;
      delay_row[0] <= issue_row;
      delay_threshold[0] <= issue_threshold;
      delay_leaf_low[0] <= issue_leaf_low;
    end
    for (int i = 1; i < 3; i++) begin
      if (delay_valid[i - 1]) begin
        delay_node[i] <= delay_node[i - 1];
        delay_column[i] <= delay_column[i - 1];
        delay_parity[i] <= delay_parity[i - 1];
        delay_row[i] <= delay_row[i - 1];
        delay_threshold[i] <= delay_threshold[i - 1];
        delay_leaf_low[i] <= delay_leaf_low[i - 1];
      end
    end
  end

  assign node_valid = delay_valid[2];
  assign node_index = delay_node[2];
  assign node_threshold = delay_threshold[2];
  assign node_column = delay_column[2];
  assign node_parity = delay_parity[2];
  assign node_row = delay_row[2];
  assign node_leaf_low = delay_leaf_low[2];
  assign node_set_even = coef0_rdata;
  assign node_set_odd = coef1_rdata;
  assign node_leaf_high = tree2_rdata;

  // Drive the coefficient banks
  assign coef_write[0] = coef_wr_valid & ~coef_wr_bank;
  assign coef_write[1] = coef_wr_valid & coef_wr_bank;

  assign coef0_req = coef_write[0] | issue;
  assign coef0_we = coef_write[0];
  assign coef0_addr = coef_write[0] ? coef_wr_addr : issue_address[0];
  assign coef0_wdata = coef_wr_data;
  assign coef0_wmask = '1;

  assign coef1_req = coef_write[1] | issue;
  assign coef1_we = coef_write[1];
  assign coef1_addr = coef_write[1] ? coef_wr_addr : issue_address[1];
  assign coef1_wdata = coef_wr_data;
  assign coef1_wmask = '1;

  // Drive the tree table, which the decoder writes only while the back end is idle
  assign tree_write[0] = tree_wr_valid & (tree_wr_sel == 2'd0);
  assign tree_write[1] = tree_wr_valid & (tree_wr_sel == 2'd1);
  assign tree_write[2] = tree_wr_valid & (tree_wr_sel == 2'd2);

  assign tree0_req = tree_write[0] | word_read;
  assign tree0_we = tree_write[0];
  assign tree0_addr = tree_write[0] ? tree_wr_addr : (group_start ? 9'd0 : tree + 9'd1);
  assign tree0_wdata = tree_wr_data;
  assign tree0_wmask = '1;

  assign tree1_req = tree_write[1] | word_read;
  assign tree1_we = tree_write[1];
  assign tree1_addr = tree_write[1] ? tree_wr_addr : (group_start ? 9'd0 : tree + 9'd1);
  assign tree1_wdata = tree_wr_data;
  assign tree1_wmask = '1;

  assign tree2_req = tree_write[2] | leaf_read;
  assign tree2_we = tree_write[2];
  assign tree2_addr = tree_write[2] ? tree_wr_addr : leaf_tree;
  assign tree2_wdata = tree_wr_data;
  assign tree2_wmask = '1;

endmodule
