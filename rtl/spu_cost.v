// Hypothesis cost accumulator

module spu_cost #(
  parameter LANES = 16
) (
  input clk,
  input scan_en,
  input reset,
  input [LANES*10-1:0] lane_diff,
  input r_valid,
  input [3:0] r_h,
  input r_seg_first,
  input r_seg_last,
  input r_block_last,
  input r_half,
  output reg c_valid,
  output reg [16:0] c_cost,
  output reg [3:0] c_h,
  output reg c_block_last,
  output reg c_half,
  output busy
);

  localparam GROUPS = LANES / 4;
  localparam DEPTH = 8;
  localparam TAG = 8;

  // delay the issue tags from R to A
  // Stage k of the pipes holds the tag k + 1 cycles after R: L1..L5, T1, T2, A.
  reg [DEPTH-1:0] valid_pipe;
  reg [DEPTH*TAG-1:0] tag_pipe;

  always @(posedge clk) begin
    if (reset)
      valid_pipe <= {DEPTH{1'b0}};
    else
      valid_pipe <= {valid_pipe[DEPTH-2:0], r_valid};
  end

  always @(posedge clk)
    tag_pipe <= {tag_pipe[(DEPTH-1)*TAG-1:0], r_h, r_seg_first, r_seg_last, r_block_last, r_half};

  assign busy = (|valid_pipe) | c_valid;

  // pick the stage valid bits and the tag at A
  wire partial_valid;
  wire total_valid;
  wire a_valid;
  wire [3:0] a_h;
  wire a_seg_first;
  wire a_seg_last;
  wire a_block_last;
  wire a_half;

  assign partial_valid = valid_pipe[5];
  assign total_valid = valid_pipe[6];
  assign a_valid = valid_pipe[7];
  assign {a_h, a_seg_first, a_seg_last, a_block_last, a_half} = tag_pipe[DEPTH*TAG-1:(DEPTH-1)*TAG];

  // gate the sum and output registers
  wire partial_clk;
  wire total_clk;
  wire output_clk;

  spu_clock_gate u_cg_partial (
    .clk(clk),
    .enable(partial_valid),
    .test_enable(scan_en),
    .gclk(partial_clk)
  );

  spu_clock_gate u_cg_total (
    .clk(clk),
    .enable(total_valid),
    .test_enable(scan_en),
    .gclk(total_clk)
  );

  spu_clock_gate u_cg_output (
    .clk(clk),
    .enable(a_valid & a_seg_last),
    .test_enable(scan_en),
    .gclk(output_clk)
  );

  // T1: sum groups of four lanes
  wire [12*GROUPS-1:0] partial_next;
  reg [12*GROUPS-1:0] partial;

  genvar g;
  generate
    for (g = 0; g < GROUPS; g = g + 1) begin : gen_group
      assign partial_next[12*g+:12] = {2'b0, lane_diff[40*g+:10]}
        + {2'b0, lane_diff[40*g+10+:10]}
        + {2'b0, lane_diff[40*g+20+:10]}
        + {2'b0, lane_diff[40*g+30+:10]};
    end
  endgenerate

  always @(posedge partial_clk)
    partial <= partial_next;

  // T2: sum the groups
  reg [13:0] total;
  reg [13:0] group_sum;
  integer k;

  always @(*) begin
    group_sum = 14'd0;
    for (k = 0; k < GROUPS; k = k + 1)
      group_sum = group_sum + {2'b0, partial[12*k+:12]};
  end

  always @(posedge total_clk)
    total <= group_sum;

  // A: accumulate into the hypothesis entry
  wire [17*16-1:0] cost_table;
  wire [16:0] cost_base;
  wire [16:0] cost_next;

  assign cost_base = a_seg_first ? 17'd0 : cost_table[17*a_h+:17];

  assign cost_next = cost_base + {3'b0, total};

  genvar h;
  generate
    for (h = 0; h < 16; h = h + 1) begin : gen_entry
      wire entry_clk;
      reg [16:0] cost;

      spu_clock_gate u_cg_entry (
        .clk(clk),
        .enable(a_valid & (a_h == h)),
        .test_enable(scan_en),
        .gclk(entry_clk)
      );

      always @(posedge entry_clk)
        cost <= cost_next;

      assign cost_table[17*h+:17] = cost;
    end
  endgenerate

  // send the finished cost to the sorter
  always @(posedge clk) begin
    if (reset)
      c_valid <= 1'b0;
    else
      c_valid <= a_valid & a_seg_last;
  end

  always @(posedge output_clk) begin
    c_cost <= cost_next;
    c_h <= a_h;
    c_block_last <= a_block_last;
    c_half <= a_half;
  end

endmodule
