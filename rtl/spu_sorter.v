// Hypothesis sorter and result queue

module spu_sorter (
  input clk,
  input scan_en,
  input reset,
  input port_reset,
  input c_valid,
  input [16:0] c_cost,
  input [3:0] c_h,
  input c_block_last,
  input c_half,
  output o_half,
  input [3:0] o_cidx,
  input [3:0] o_hyp_last,
  input [3:0] o_act,
  input [16:0] o_mag0,
  input [16:0] o_mag1,
  input [16:0] o_mag2,
  input [16:0] o_mag3,
  input res_ready,
  output reg res_valid,
  output reg [71:0] res_data,
  output res_taken,
  output busy
);

  // S1: capture the finished cost
  wire insert_clk;
  reg insert_valid;
  reg [16:0] insert_cost;
  reg [3:0] insert_h;
  reg insert_last;
  reg insert_half;

  spu_clock_gate u_cg_insert (
    .clk(clk),
    .enable(c_valid),
    .test_enable(scan_en),
    .gclk(insert_clk)
  );

  always @(posedge clk) begin
    if (reset)
      insert_valid <= 1'b0;
    else
      insert_valid <= c_valid;
  end

  always @(posedge insert_clk) begin
    insert_cost <= c_cost;
    insert_h <= c_h;
    insert_last <= c_block_last;
    insert_half <= c_half;
  end

  // S2: insert into the sorted list
  // Hypothesis 0 opens a new list, so the entries need no reset. An equal
  // cost stays ahead of the new entry, which keeps ties in hypothesis order.
  wire keep_list;
  wire valid_clk;
  reg [15:0] entry_valid;
  wire [15:0] entry_open;
  wire [17*16-1:0] cost_table;
  wire [4*16-1:0] h_table;

  assign keep_list = insert_h != 4'd0;

  spu_clock_gate u_cg_valid (
    .clk(clk),
    .enable(insert_valid),
    .test_enable(scan_en),
    .gclk(valid_clk)
  );

  always @(posedge valid_clk) begin
    if (keep_list)
      entry_valid <= {entry_valid[14:0], 1'b1};
    else
      entry_valid <= 16'd1;
  end

  genvar i;
  generate
    for (i = 0; i < 16; i = i + 1) begin : gen_entry
      wire entry_load;
      wire entry_clk;
      wire [16:0] cost_in;
      wire [3:0] h_in;
      reg [16:0] cost;
      reg [3:0] h;

      assign entry_open[i] = !entry_valid[i] | (cost_table[17*i+:17] > insert_cost);

      if (i == 0) begin : gen_head
        assign entry_load = insert_valid & (entry_open[0] | !keep_list);
        assign cost_in = insert_cost;
        assign h_in = insert_h;
      end else begin : gen_rest
        assign entry_load = insert_valid & keep_list & entry_open[i] & entry_valid[i-1];
        assign cost_in = entry_open[i-1] ? cost_table[17*(i-1)+:17] : insert_cost;
        assign h_in = entry_open[i-1] ? h_table[4*(i-1)+:4] : insert_h;
      end

      spu_clock_gate u_cg_entry (
        .clk(clk),
        .enable(entry_load),
        .test_enable(scan_en),
        .gclk(entry_clk)
      );

      always @(posedge entry_clk) begin
        cost <= cost_in;
        h <= h_in;
      end

      assign cost_table[17*i+:17] = cost;
      assign h_table[4*i+:4] = h;
    end
  endgenerate

  // mark the block's last insertion for O
  reg select_valid;
  reg select_half;

  always @(posedge clk) begin
    if (reset)
      select_valid <= 1'b0;
    else
      select_valid <= insert_valid & insert_last;
  end

  always @(posedge clk)
    select_half <= insert_half;

  assign o_half = select_half;

  // O: pick the hypothesis at the coded rank
  wire [3:0] rank;
  wire [3:0] chosen;

  assign rank = (o_cidx < o_hyp_last) ? o_cidx : o_hyp_last;

  assign chosen = h_table[4*rank+:4];

  // map hypothesis bits to component signs
  wire [1:0] position1;
  wire [1:0] position2;
  wire [1:0] position3;
  wire [3:0] negative;

  assign position1 = {1'b0, o_act[0]};
  assign position2 = {1'b0, o_act[0]} + {1'b0, o_act[1]};
  assign position3 = {1'b0, o_act[0]} + {1'b0, o_act[1]} + {1'b0, o_act[2]};

  assign negative[0] = chosen[0];
  assign negative[1] = chosen[position1];
  assign negative[2] = chosen[position2];
  assign negative[3] = chosen[position3];

  // form the signed differences
  wire [16:0] magnitude [0:3];
  wire [71:0] result;

  assign magnitude[0] = o_mag0;
  assign magnitude[1] = o_mag1;
  assign magnitude[2] = o_mag2;
  assign magnitude[3] = o_mag3;

  genvar j;
  generate
    for (j = 0; j < 4; j = j + 1) begin : gen_component
      wire [17:0] plain;

      assign plain = {1'b0, magnitude[j]};

      assign result[18*j+:18] = !o_act[j] ? 18'd0 : negative[j] ? 18'd0 - plain : plain;
    end
  endgenerate

  // queue the result, head first
  // The head registers drive the port directly. The top admits a descriptor
  // only while fewer than two results are owed, so a push never meets a full queue.
  wire push;
  wire head_free;
  wire head_load;
  wire tail_load;
  wire head_clk;
  wire tail_clk;
  reg tail_valid;
  reg [71:0] tail_data;

  assign push = select_valid;
  assign res_taken = res_valid & res_ready;
  assign head_free = !res_valid | res_ready;
  assign head_load = head_free & (tail_valid | push);
  assign tail_load = push & !head_free;

  spu_clock_gate u_cg_head (
    .clk(clk),
    .enable(head_load),
    .test_enable(scan_en),
    .gclk(head_clk)
  );

  spu_clock_gate u_cg_tail (
    .clk(clk),
    .enable(tail_load),
    .test_enable(scan_en),
    .gclk(tail_clk)
  );

  always @(posedge clk) begin
    if (reset | port_reset) begin
      res_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      res_valid <= tail_valid | push | !head_free;
      tail_valid <= tail_load | (tail_valid & !head_free);
    end
  end

  always @(posedge head_clk)
    res_data <= tail_valid ? tail_data : result;

  always @(posedge tail_clk)
    tail_data <= result;

  // check the queue bound
  always @(posedge clk)
    if (!reset)
      assert (!(push & res_valid & tail_valid));

  assign busy = insert_valid | select_valid | res_valid;

endmodule
