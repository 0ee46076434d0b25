// Interpolation lane

module spu_lane (
  input clk,
  input scan_en,
  input reset,
  input enable_early,
  input [9:0] l0_a,
  input [9:0] l0_b,
  input [9:0] l0_c,
  input [9:0] l0_d,
  input [9:0] l1_a,
  input [9:0] l1_b,
  input [9:0] l1_c,
  input [9:0] l1_d,
  input [9:0] tpl,
  input [1:0] mode,
  input [3:0] along0,
  input [3:0] across0,
  input [3:0] along1,
  input [3:0] across1,
  output [9:0] diff,
  output busy
);

  // Blend two samples of one line: 16 * near + phase * (far - near).
  // Each phase bit picks near or far at its power of two and one more near
  // completes the weight of 16, so the sum needs no subtraction and no sign.
  function [13:0] along;
    input [9:0] near;
    input [9:0] far;
    input [3:0] phase;
    begin
      along = {4'b0, near}
        + {4'b0, phase[0] ? far : near}
        + {3'b0, phase[1] ? far : near, 1'b0}
        + {2'b0, phase[2] ? far : near, 2'b0}
        + {1'b0, phase[3] ? far : near, 3'b0};
    end
  endfunction

  // Blend the two filtered lines the same way, split over two stages.
  // The near half takes the weights 1, 1 and 2, the far half 4, 8 and the
  // rounding constant, so each half fits one stage at the clock.
  function [15:0] across_near;
    input [13:0] upper;
    input [13:0] lower;
    input [1:0] phase;
    begin
      across_near = {2'b0, upper}
        + {2'b0, phase[0] ? lower : upper}
        + {1'b0, phase[1] ? lower : upper, 1'b0};
    end
  endfunction

  function [17:0] across_far;
    input [13:0] upper;
    input [13:0] lower;
    input [1:0] phase;
    begin
      across_far = {2'b0, phase[0] ? lower : upper, 2'b0}
        + {1'b0, phase[1] ? lower : upper, 3'b0}
        + 18'd8;
    end
  endfunction

  // track the stage valid bits
  reg enable_q;
  reg [5:0] stage_valid;

  always @(posedge clk) begin
    if (reset) begin
      enable_q <= 1'b0;
      stage_valid <= 6'b0;
    end else begin
      enable_q <= enable_early;
      stage_valid <= {stage_valid[4:0], enable_q};
    end
  end

  assign busy = enable_q | (|stage_valid);

  // gate each stage register
  wire input_clk;
  wire along_clk;
  wire across_clk;
  wire blend_clk;
  wire average_clk;
  wire diff_clk;

  spu_clock_gate u_cg_input (
    .clk(clk),
    .enable(enable_q),
    .test_enable(scan_en),
    .gclk(input_clk)
  );

  spu_clock_gate u_cg_along (
    .clk(clk),
    .enable(stage_valid[0]),
    .test_enable(scan_en),
    .gclk(along_clk)
  );

  spu_clock_gate u_cg_across (
    .clk(clk),
    .enable(stage_valid[1]),
    .test_enable(scan_en),
    .gclk(across_clk)
  );

  spu_clock_gate u_cg_blend (
    .clk(clk),
    .enable(stage_valid[2]),
    .test_enable(scan_en),
    .gclk(blend_clk)
  );

  spu_clock_gate u_cg_average (
    .clk(clk),
    .enable(stage_valid[3]),
    .test_enable(scan_en),
    .gclk(average_clk)
  );

  spu_clock_gate u_cg_diff (
    .clk(clk),
    .enable(stage_valid[4]),
    .test_enable(scan_en),
    .gclk(diff_clk)
  );

  // R: capture operands
  // Each line gets its own copy of the along phase, which halves the fan-out
  // of the phase bits into the L1 blend.
  reg [9:0] l0_a_r;
  reg [9:0] l0_b_r;
  reg [9:0] l0_c_r;
  reg [9:0] l0_d_r;
  reg [9:0] l1_a_r;
  reg [9:0] l1_b_r;
  reg [9:0] l1_c_r;
  reg [9:0] l1_d_r;
  reg [9:0] tpl_r;
  reg [1:0] mode_r;
  reg [3:0] along0_upper_r;
  reg [3:0] along0_lower_r;
  reg [3:0] across0_r;
  reg [3:0] along1_upper_r;
  reg [3:0] along1_lower_r;
  reg [3:0] across1_r;

  always @(posedge input_clk) begin
    l0_a_r <= l0_a;
    l0_b_r <= l0_b;
    l0_c_r <= l0_c;
    l0_d_r <= l0_d;
    l1_a_r <= l1_a;
    l1_b_r <= l1_b;
    l1_c_r <= l1_c;
    l1_d_r <= l1_d;
    tpl_r <= tpl;
    mode_r <= mode;
    along0_upper_r <= along0;
    along0_lower_r <= along0;
    across0_r <= across0;
    along1_upper_r <= along1;
    along1_lower_r <= along1;
    across1_r <= across1;
  end

  // L1: filter along both lines of both lists
  reg [13:0] upper0_l1;
  reg [13:0] lower0_l1;
  reg [13:0] upper1_l1;
  reg [13:0] lower1_l1;
  reg [9:0] tpl_l1;
  reg [1:0] mode_l1;
  reg [3:0] across0_l1;
  reg [3:0] across1_l1;

  always @(posedge along_clk) begin
    upper0_l1 <= along(l0_a_r, l0_b_r, along0_upper_r);
    lower0_l1 <= along(l0_c_r, l0_d_r, along0_lower_r);
    upper1_l1 <= along(l1_a_r, l1_b_r, along1_upper_r);
    lower1_l1 <= along(l1_c_r, l1_d_r, along1_lower_r);
    tpl_l1 <= tpl_r;
    mode_l1 <= mode_r;
    across0_l1 <= across0_r;
    across1_l1 <= across1_r;
  end

  // L2: filter across the lines, partial sums
  reg [15:0] near0_l2;
  reg [17:0] far0_l2;
  reg [15:0] near1_l2;
  reg [17:0] far1_l2;
  reg [9:0] tpl_l2;
  reg [1:0] mode_l2;

  always @(posedge across_clk) begin
    near0_l2 <= across_near(upper0_l1, lower0_l1, across0_l1[1:0]);
    far0_l2 <= across_far(upper0_l1, lower0_l1, across0_l1[3:2]);
    near1_l2 <= across_near(upper1_l1, lower1_l1, across1_l1[1:0]);
    far1_l2 <= across_far(upper1_l1, lower1_l1, across1_l1[3:2]);
    tpl_l2 <= tpl_l1;
    mode_l2 <= mode_l1;
  end

  // L3: add the halves and round off four bits
  // The sum stays below 2^18.
  wire [17:0] total0;
  wire [17:0] total1;
  reg [13:0] blend0_l3;
  reg [13:0] blend1_l3;
  reg [9:0] tpl_l3;
  reg [1:0] mode_l3;

  assign total0 = {2'b0, near0_l2} + far0_l2;

  assign total1 = {2'b0, near1_l2} + far1_l2;

  always @(posedge blend_clk) begin
    blend0_l3 <= total0[17:4];
    blend1_l3 <= total1[17:4];
    tpl_l3 <= tpl_l2;
    mode_l3 <= mode_l2;
  end

  // L4: average the lists and round to 10 bits
  // Mode 00 takes list 0 like mode 01. The bi path folds both roundings
  // into one: ((P0 + P1 + 1) >> 1 + 8) >> 4 equals (P0 + P1 + 17) >> 5.
  wire [14:0] pair_sum;
  wire [9:0] round0;
  wire [9:0] round1;
  reg [9:0] pred_l4;
  reg [9:0] tpl_l4;

  assign pair_sum = {1'b0, blend0_l3} + {1'b0, blend1_l3} + 15'd17;

  assign round0 = blend0_l3[13:4] + {9'b0, blend0_l3[3]};

  assign round1 = blend1_l3[13:4] + {9'b0, blend1_l3[3]};

  always @(posedge average_clk) begin
    case (mode_l3)
      2'b11: pred_l4 <= pair_sum[14:5];
      2'b10: pred_l4 <= round1;
      default: pred_l4 <= round0;
    endcase
    tpl_l4 <= tpl_l3;
  end

  // L5: take the absolute difference
  wire [10:0] signed_diff;
  reg [9:0] diff_l5;

  assign signed_diff = {1'b0, pred_l4} - {1'b0, tpl_l4};

  always @(posedge diff_clk)
    diff_l5 <= signed_diff[10] ? tpl_l4 - pred_l4 : signed_diff[9:0];

  // drive zero for an issue that skipped this lane
  assign diff = diff_l5 & {10{stage_valid[5]}};

endmodule
