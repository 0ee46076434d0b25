// Hypothesis table and issue sequencer
module spu_hypothesis #(
    parameter LANES = 16
) (
    input  wire             clk,
    input  wire             scan_en,
    input  wire             reset,

    input  wire             desc_load,
    input  wire [149:0]     desc_data,
    input  wire [1:0]       desc_slot,
    output wire             engine_accept_ok,

    output wire             err_mask,
    output wire             err_index,
    output wire             err_size,

    output reg              rd_valid,
    output wire             rd_set,
    output reg              rd_l0,
    output reg              rd_l1,
    output reg              rd_tpl,
    output wire [5:0]       addr_l0_even,
    output wire [5:0]       addr_l0_odd,
    output wire [5:0]       addr_l1_even,
    output wire [5:0]       addr_l1_odd,
    output wire [5:0]       tpl_addr,
    output wire             rd_line,
    output wire [1:0]       rd_m0,
    output reg              block_done,
    output wire [1:0]       done_slot,

    output wire [LANES-1:0] lane_enable_early,

    output reg              r_valid,
    output reg  [1:0]       r_mode,
    output reg  [3:0]       r_along0,
    output reg  [3:0]       r_across0,
    output reg  [3:0]       r_along1,
    output reg  [3:0]       r_across1,
    output reg  [3:0]       r_h,
    output reg              r_seg_first,
    output reg              r_seg_last,
    output reg              r_block_last,
    output reg              r_half,

    input  wire             o_half,
    output wire [3:0]       o_cidx,
    output wire [3:0]       o_hyp_last,
    output wire [3:0]       o_act,
    output wire [16:0]      o_mag0,
    output wire [16:0]      o_mag1,
    output wire [16:0]      o_mag2,
    output wire [16:0]      o_mag3
);

    localparam ENTRY = 125;
    localparam ISSUE = 53;
    localparam RESULT = 80;

    // Split the descriptor
    wire [3:0] pred0 = desc_data[3:0];
    wire [3:0] pred1 = desc_data[21:18];
    wire [3:0] pred2 = desc_data[39:36];
    wire [3:0] pred3 = desc_data[57:54];
    wire [16:0] mag0 = desc_data[88:72];
    wire [16:0] mag1 = desc_data[105:89];
    wire [16:0] mag2 = desc_data[122:106];
    wire [16:0] mag3 = desc_data[139:123];
    wire [1:0] wcode = desc_data[141:140];
    wire [1:0] hcode = desc_data[143:142];
    wire [1:0] mask = desc_data[145:144];
    wire [3:0] cidx = desc_data[149:146];

    // Decode active components and hypothesis count
    wire [3:0] act;
    assign act[0] = mask[0] & (|mag0);
    assign act[1] = mask[0] & (|mag1);
    assign act[2] = mask[1] & (|mag2);
    assign act[3] = mask[1] & (|mag3);

    wire [1:0] pos1 = {1'b0, act[0]};
    wire [1:0] pos2 = pos1 + {1'b0, act[1]};
    wire [1:0] pos3 = pos2 + {1'b0, act[2]};
    wire [2:0] count = {1'b0, pos3} + {2'b00, act[3]};
    wire [3:0] hyp_last = ~(4'b1111 << count);

    // Compute filter phases for both signs
    wire [15:0] phase_pos;
    wire [15:0] phase_neg;
    assign phase_pos[3:0] = pred0 + mag0[3:0];
    assign phase_pos[7:4] = pred1 + mag1[3:0];
    assign phase_pos[11:8] = pred2 + mag2[3:0];
    assign phase_pos[15:12] = pred3 + mag3[3:0];
    assign phase_neg[3:0] = pred0 - mag0[3:0];
    assign phase_neg[7:4] = pred1 - mag1[3:0];
    assign phase_neg[11:8] = pred2 - mag2[3:0];
    assign phase_neg[15:12] = pred3 - mag3[3:0];

    // Count issue cycles of the block
    wire [3:0] segments = 4'd4 + {2'b00, wcode[1], 1'b0} + {2'b00, hcode[1], 1'b0};
    wire [7:0] block_length = {4'b0000, segments} << count;

    // Flag descriptor errors
    assign err_mask = desc_load & (mask == 2'b00);
    assign err_index = desc_load & (cidx > hyp_last);
    assign err_size = desc_load & ((wcode == 2'b11) | (hcode == 2'b11));

    // Pack table entry
    wire [ENTRY-1:0] decoded = {
        mag3, mag2, mag1, mag0, cidx,
        hyp_last, act, desc_slot, mask, pos3, pos2, pos1[0],
        hcode[1], wcode[1], (hcode != 2'b00), (wcode != 2'b00),
        phase_neg, phase_pos
    };

    // Write table half on D
    reg write_half;
    wire write_enable0 = desc_load & ~write_half;
    wire write_enable1 = desc_load & write_half;
    wire table_clk0;
    wire table_clk1;

    spu_clock_gate u_cg_table0 (
        .clk         (clk),
        .enable      (write_enable0),
        .test_enable (scan_en),
        .gclk        (table_clk0)
    );

    spu_clock_gate u_cg_table1 (
        .clk         (clk),
        .enable      (write_enable1),
        .test_enable (scan_en),
        .gclk        (table_clk1)
    );

    reg [ENTRY-1:0] entry0;
    reg [ENTRY-1:0] entry1;

    always @(posedge table_clk0) begin
        entry0 <= decoded;
    end

    always @(posedge table_clk1) begin
        entry1 <= decoded;
    end

    always @(posedge clk) begin
        if (reset) begin
            write_half <= 1'b0;
        end else if (desc_load) begin
            write_half <= ~write_half;
        end
    end

    // Read result fields for the sorter
    wire [RESULT-1:0] result_fields = o_half ? entry1[ENTRY-1:ENTRY-RESULT] : entry0[ENTRY-1:ENTRY-RESULT];
    assign {o_mag3, o_mag2, o_mag1, o_mag0, o_cidx, o_hyp_last, o_act} = result_fields;

    // Count remaining issues
    reg [7:0] remaining;
    wire issuing = (remaining != 8'd0);
    wire issue_last = (remaining == 8'd1);

    assign engine_accept_ok = ~desc_load & (remaining[7:2] == 6'd0);

    always @(posedge clk) begin
        if (reset) begin
            remaining <= 8'd0;
        end else if (desc_load) begin
            remaining <= block_length;
        end else if (issuing) begin
            remaining <= remaining - 8'd1;
        end
    end

    // Read issuing block from its half
    reg issue_half;
    wire [ISSUE-1:0] issue_fields = issue_half ? entry1[ISSUE-1:0] : entry0[ISSUE-1:0];
    wire [3:0] t_hyp_last;
    wire [3:0] t_act;
    wire [1:0] t_slot;
    wire [1:0] t_mask;
    wire [1:0] t_pos3;
    wire [1:0] t_pos2;
    wire t_pos1;
    wire t_halves_left;
    wire t_halves_above;
    wire t_wide_left;
    wire t_wide_above;
    wire [15:0] t_phase_neg;
    wire [15:0] t_phase_pos;
    assign {t_hyp_last, t_act, t_slot, t_mask, t_pos3, t_pos2, t_pos1,
            t_halves_left, t_halves_above, t_wide_left, t_wide_above,
            t_phase_neg, t_phase_pos} = issue_fields;

    // Track the issue position
    reg [3:0] hyp;
    reg [2:0] seg;
    reg part;
    reg line;
    reg line_half;
    wire position_enable = desc_load | issuing;
    wire position_clk;

    spu_clock_gate u_cg_position (
        .clk         (clk),
        .enable      (position_enable),
        .test_enable (scan_en),
        .gclk        (position_clk)
    );

    wire hyp_wrap = (hyp == t_hyp_last);
    wire line_end = part ? (line_half == t_halves_left) : (line_half == t_halves_above);
    wire seg_last = part & line & line_end;

    // Step through the hypotheses, then the segments
    always @(posedge position_clk) begin
        if (desc_load) begin
            issue_half <= write_half;
            hyp <= 4'd0;
            seg <= 3'd0;
            part <= 1'b0;
            line <= 1'b0;
            line_half <= 1'b0;
        end else if (~hyp_wrap) begin
            hyp <= hyp + 4'd1;
        end else begin
            hyp <= 4'd0;
            seg <= seg + 3'd1;
            if (~line_end) begin
                line_half <= 1'b1;
            end else begin
                line_half <= 1'b0;
                line <= ~line;
                if (line) begin
                    part <= 1'b1;
                end
            end
        end
    end

    // Select signs and phases
    wire [3:0] sign;
    assign sign[0] = t_act[0] & hyp[0];
    assign sign[1] = t_act[1] & hyp[{1'b0, t_pos1}];
    assign sign[2] = t_act[2] & hyp[t_pos2];
    assign sign[3] = t_act[3] & hyp[t_pos3];

    wire [3:0] phase0 = sign[0] ? t_phase_neg[3:0] : t_phase_pos[3:0];
    wire [3:0] phase1 = sign[1] ? t_phase_neg[7:4] : t_phase_pos[7:4];
    wire [3:0] phase2 = sign[2] ? t_phase_neg[11:8] : t_phase_pos[11:8];
    wire [3:0] phase3 = sign[3] ? t_phase_neg[15:12] : t_phase_pos[15:12];

    // Read first occurrence of each motion vector only
    wire [3:0] l0_rest = hyp >> t_pos2;
    wire [1:0] l1_low = hyp[1:0] & ~(2'b11 << t_pos2);
    wire read_l0 = issuing & t_mask[0] & (l0_rest == 4'd0);
    wire read_l1 = issuing & t_mask[1] & (l1_low == 2'b00);
    wire read_tpl = issuing & (hyp == 4'd0);

    // Register read enables
    always @(posedge clk) begin
        if (reset) begin
            rd_valid <= 1'b0;
            rd_l0 <= 1'b0;
            rd_l1 <= 1'b0;
            rd_tpl <= 1'b0;
            block_done <= 1'b0;
        end else begin
            rd_valid <= issuing;
            rd_l0 <= read_l0;
            rd_l1 <= read_l1;
            rd_tpl <= read_tpl;
            block_done <= issue_last;
        end
    end

    // Register addresses and tags
    reg m1_region;
    reg m1_set;
    reg [1:0] m1_m0;
    reg [1:0] m1_m1;
    reg m1_part;
    reg m1_line;
    reg m1_line_half;
    reg [2:0] m1_seg;
    reg m1_wide;
    reg [1:0] m1_mode;
    reg [3:0] m1_along0;
    reg [3:0] m1_across0;
    reg [3:0] m1_along1;
    reg [3:0] m1_across1;
    reg [3:0] m1_h;
    reg m1_seg_last;
    reg m1_half;
    wire issue_enable = issuing | reset;
    wire issue_clk;

    spu_clock_gate u_cg_issue (
        .clk         (clk),
        .enable      (issue_enable),
        .test_enable (scan_en),
        .gclk        (issue_clk)
    );

    // Clear the tags in reset so that nothing downstream starts from X.
    always @(posedge issue_clk) begin
        if (reset) begin
            m1_region <= 1'b0;
            m1_set <= 1'b0;
            m1_m0 <= 2'b00;
            m1_m1 <= 2'b00;
            m1_part <= 1'b0;
            m1_line <= 1'b0;
            m1_line_half <= 1'b0;
            m1_seg <= 3'd0;
            m1_wide <= 1'b0;
            m1_mode <= 2'b00;
            m1_along0 <= 4'd0;
            m1_across0 <= 4'd0;
            m1_along1 <= 4'd0;
            m1_across1 <= 4'd0;
            m1_h <= 4'd0;
            m1_seg_last <= 1'b0;
            m1_half <= 1'b0;
        end else begin
            m1_region <= t_slot[1];
            m1_set <= t_slot[0];
            m1_m0 <= sign[1:0];
            m1_m1 <= sign[3:2];
            m1_part <= part;
            m1_line <= line;
            m1_line_half <= line_half;
            m1_seg <= seg;
            m1_wide <= part ? t_wide_left : t_wide_above;
            m1_mode <= t_mask;
            m1_along0 <= part ? phase1 : phase0;
            m1_across0 <= part ? phase0 : phase1;
            m1_along1 <= part ? phase3 : phase2;
            m1_across1 <= part ? phase2 : phase3;
            m1_h <= hyp;
            m1_seg_last <= seg_last;
            m1_half <= issue_half;
        end
    end

    // Form bank addresses
    assign rd_set = m1_set;
    assign rd_line = m1_line;
    assign rd_m0 = m1_m0;
    assign addr_l0_even = {m1_region, m1_m0, m1_part, m1_line, m1_line_half};
    assign addr_l0_odd = {m1_region, m1_m0, m1_part, 1'b0, m1_line_half};
    assign addr_l1_even = {m1_region, m1_m1, m1_part, m1_line, m1_line_half};
    assign addr_l1_odd = {m1_region, m1_m1, m1_part, 1'b0, m1_line_half};
    assign tpl_addr = {m1_region, 2'b00, m1_seg};
    assign done_slot = {m1_region, m1_set};

    // Delay tags to M2
    reg m2_valid;
    reg m2_wide;
    reg [1:0] m2_mode;
    reg [3:0] m2_along0;
    reg [3:0] m2_across0;
    reg [3:0] m2_along1;
    reg [3:0] m2_across1;
    reg [3:0] m2_h;
    reg m2_seg_first;
    reg m2_seg_last;
    reg m2_block_last;
    reg m2_half;

    always @(posedge clk) begin
        if (reset) begin
            m2_valid <= 1'b0;
        end else begin
            m2_valid <= rd_valid;
        end
    end

    always @(posedge clk) begin
        m2_wide <= m1_wide;
        m2_mode <= m1_mode;
        m2_along0 <= m1_along0;
        m2_across0 <= m1_across0;
        m2_along1 <= m1_along1;
        m2_across1 <= m1_across1;
        m2_h <= m1_h;
        m2_seg_first <= (m1_seg == 3'd0);
        m2_seg_last <= m1_seg_last;
        m2_block_last <= block_done;
        m2_half <= m1_half;
    end

    // Enable lanes of the issue in M2
    genvar i;
    generate
        for (i = 0; i < LANES; i = i + 1) begin : gen_enable
            if (i < LANES / 2) begin : gen_low
                assign lane_enable_early[i] = m2_valid;
            end else begin : gen_high
                assign lane_enable_early[i] = m2_valid & m2_wide;
            end
        end
    endgenerate

    // Delay tags to R
    always @(posedge clk) begin
        if (reset) begin
            r_valid <= 1'b0;
        end else begin
            r_valid <= m2_valid;
        end
    end

    always @(posedge clk) begin
        r_mode <= m2_mode;
        r_along0 <= m2_along0;
        r_across0 <= m2_across0;
        r_along1 <= m2_along1;
        r_across1 <= m2_across1;
        r_h <= m2_h;
        r_seg_first <= m2_seg_first;
        r_seg_last <= m2_seg_last;
        r_block_last <= m2_block_last;
        r_half <= m2_half;
    end

endmodule
