// Lopperon-SPU sign predictor top
module lopperon_spu #(
    parameter LANES = 16
) (
    input  wire         core_clk,
    input  wire         ring_clk,
    input  wire         core_rst_n,
    input  wire         ring_rst_n,

    input  wire         win_valid,
    output reg          win_ready,
    input  wire [2:0]   win_bank,
    input  wire [5:0]   win_addr,
    input  wire         win_last,
    input  wire [255:0] win_data,

    input  wire         tpl_valid,
    output reg          tpl_ready,
    input  wire         tpl_last,
    input  wire [159:0] tpl_data,

    input  wire         desc_valid,
    output reg          desc_ready,
    input  wire [159:0] desc_data,

    output wire         res_valid,
    input  wire         res_ready,
    output wire [71:0]  res_data,

    input  wire         ring_in,
    output wire         ring_out,
    input  wire         ring_shift,
    input  wire         ring_capture,
    input  wire         ring_update,

    input  wire         scan_en,
    input  wire [8:0]   scan_in,
    output wire [8:0]   scan_out
);

    localparam WIN_BITS = 10 * LANES + 10;
    localparam TPL_BITS = 10 * LANES;
    localparam WIN_WORD = WIN_BITS + 10;
    localparam TPL_WORD = TPL_BITS + 7;

    // Tie off scan, which the layout stitches
    assign scan_out = 9'b0;

    // Synchronize the core reset
    wire core_rst_sync;
    reg core_reset_q;

    spu_sync u_core_rst_sync (
        .clk (core_clk),
        .d   (core_rst_n),
        .q   (core_rst_sync)
    );

    wire port_reset = ~core_rst_sync;
    wire ready_clear = port_reset | core_reset_q;

    always @(posedge core_clk) begin
        core_reset_q <= port_reset;
    end

    // Register the window port
    wire win_accept = win_valid & win_ready;
    wire win_port_clk;
    reg win_port_valid;
    reg [WIN_WORD-1:0] win_port_word;

    spu_clock_gate u_cg_win_port (
        .clk         (core_clk),
        .enable      (win_accept),
        .test_enable (scan_en),
        .gclk        (win_port_clk)
    );

    always @(posedge win_port_clk) begin
        win_port_word <= {win_last, win_bank, win_addr, win_data[WIN_BITS-1:0]};
    end

    // Queue window words
    wire ww_valid;
    wire ww_pull;
    wire [2:0] ww_bank;
    wire [5:0] ww_addr;
    wire ww_last;
    wire [WIN_BITS-1:0] ww_data;
    reg [1:0] win_count;
    reg win_write_ptr;
    reg win_read_ptr;
    reg [WIN_WORD-1:0] win_entry0;
    reg [WIN_WORD-1:0] win_entry1;
    wire win_entry0_clk;
    wire win_entry1_clk;

    wire win_pop = ww_pull;
    wire win_push = win_port_valid & (~win_count[1] | win_pop);
    wire [1:0] win_count_next = win_count + {1'b0, win_push} - {1'b0, win_pop};
    wire win_port_valid_next = win_accept | (win_port_valid & ~win_push);

    spu_clock_gate u_cg_win_entry0 (
        .clk         (core_clk),
        .enable      (win_push & ~win_write_ptr),
        .test_enable (scan_en),
        .gclk        (win_entry0_clk)
    );

    spu_clock_gate u_cg_win_entry1 (
        .clk         (core_clk),
        .enable      (win_push & win_write_ptr),
        .test_enable (scan_en),
        .gclk        (win_entry1_clk)
    );

    always @(posedge win_entry0_clk) begin
        win_entry0 <= win_port_word;
    end

    always @(posedge win_entry1_clk) begin
        win_entry1 <= win_port_word;
    end

    always @(posedge core_clk) begin
        if (core_reset_q) begin
            win_port_valid <= 1'b0;
            win_count <= 2'd0;
            win_write_ptr <= 1'b0;
            win_read_ptr <= 1'b0;
        end else begin
            win_port_valid <= win_port_valid_next;
            win_count <= win_count_next;
            win_write_ptr <= win_write_ptr ^ win_push;
            win_read_ptr <= win_read_ptr ^ win_pop;
        end
    end

    // Admit a window word while fewer than three are held
    always @(posedge core_clk) begin
        if (ready_clear) begin
            win_ready <= 1'b0;
        end else begin
            win_ready <= ~(win_port_valid_next & win_count_next[1]);
        end
    end

    assign ww_valid = (win_count != 2'd0);
    assign {ww_last, ww_bank, ww_addr, ww_data} = win_read_ptr ? win_entry1 : win_entry0;

    // Number template beats per slot
    // A ninth or later beat of a block is marked for drop, so it only counts toward the slot.
    wire tpl_accept = tpl_valid & tpl_ready;
    reg [1:0] tpl_slot;
    reg [3:0] tpl_beat;

    always @(posedge core_clk) begin
        if (core_reset_q) begin
            tpl_slot <= 2'd0;
            tpl_beat <= 4'd0;
        end else if (tpl_accept) begin
            if (tpl_last) begin
                tpl_slot <= tpl_slot + 2'd1;
                tpl_beat <= 4'd0;
            end else if (~tpl_beat[3]) begin
                tpl_beat <= tpl_beat + 4'd1;
            end
        end
    end

    // Register the template port
    wire tpl_port_clk;
    reg tpl_port_valid;
    reg [TPL_WORD-1:0] tpl_port_word;

    spu_clock_gate u_cg_tpl_port (
        .clk         (core_clk),
        .enable      (tpl_accept),
        .test_enable (scan_en),
        .gclk        (tpl_port_clk)
    );

    always @(posedge tpl_port_clk) begin
        tpl_port_word <= {tpl_beat[3], tpl_last, tpl_beat[2:0], tpl_slot, tpl_data[TPL_BITS-1:0]};
    end

    // Queue template beats
    wire tw_valid;
    wire tw_pull;
    wire tw_drop;
    wire tw_last;
    wire [2:0] tw_beat;
    wire [1:0] tw_slot;
    wire [TPL_BITS-1:0] tw_data;
    reg [1:0] tpl_count;
    reg tpl_write_ptr;
    reg tpl_read_ptr;
    reg [TPL_WORD-1:0] tpl_entry0;
    reg [TPL_WORD-1:0] tpl_entry1;
    wire tpl_entry0_clk;
    wire tpl_entry1_clk;

    wire tpl_pop = tw_pull;
    wire tpl_push = tpl_port_valid & (~tpl_count[1] | tpl_pop);
    wire [1:0] tpl_count_next = tpl_count + {1'b0, tpl_push} - {1'b0, tpl_pop};
    wire tpl_port_valid_next = tpl_accept | (tpl_port_valid & ~tpl_push);

    spu_clock_gate u_cg_tpl_entry0 (
        .clk         (core_clk),
        .enable      (tpl_push & ~tpl_write_ptr),
        .test_enable (scan_en),
        .gclk        (tpl_entry0_clk)
    );

    spu_clock_gate u_cg_tpl_entry1 (
        .clk         (core_clk),
        .enable      (tpl_push & tpl_write_ptr),
        .test_enable (scan_en),
        .gclk        (tpl_entry1_clk)
    );

    always @(posedge tpl_entry0_clk) begin
        tpl_entry0 <= tpl_port_word;
    end

    always @(posedge tpl_entry1_clk) begin
        tpl_entry1 <= tpl_port_word;
    end

    always @(posedge core_clk) begin
        if (core_reset_q) begin
            tpl_port_valid <= 1'b0;
            tpl_count <= 2'd0;
            tpl_write_ptr <= 1'b0;
            tpl_read_ptr <= 1'b0;
        end else begin
            tpl_port_valid <= tpl_port_valid_next;
            tpl_count <= tpl_count_next;
            tpl_write_ptr <= tpl_write_ptr ^ tpl_push;
            tpl_read_ptr <= tpl_read_ptr ^ tpl_pop;
        end
    end

    // Admit a template beat while fewer than three are held
    always @(posedge core_clk) begin
        if (ready_clear) begin
            tpl_ready <= 1'b0;
        end else begin
            tpl_ready <= ~(tpl_port_valid_next & tpl_count_next[1]);
        end
    end

    assign tw_valid = (tpl_count != 2'd0);
    assign {tw_drop, tw_last, tw_beat, tw_slot, tw_data} = tpl_read_ptr ? tpl_entry1 : tpl_entry0;

    // Register the descriptor
    wire desc_accept = desc_valid & desc_ready;
    wire desc_port_clk;
    reg desc_load;
    reg [1:0] desc_slot;
    reg [1:0] desc_port_slot;
    reg [149:0] desc_port_data;

    spu_clock_gate u_cg_desc_port (
        .clk         (core_clk),
        .enable      (desc_accept),
        .test_enable (scan_en),
        .gclk        (desc_port_clk)
    );

    always @(posedge desc_port_clk) begin
        desc_port_data <= desc_data[149:0];
        desc_port_slot <= desc_slot;
    end

    always @(posedge core_clk) begin
        if (core_reset_q) begin
            desc_load <= 1'b0;
            desc_slot <= 2'd0;
        end else begin
            desc_load <= desc_accept;
            desc_slot <= desc_slot + {1'b0, desc_accept};
        end
    end

    // Count descriptors whose result is still owed
    wire res_taken;
    reg [1:0] reserved;
    wire [1:0] reserved_next = reserved + {1'b0, desc_accept} - {1'b0, res_taken};

    always @(posedge core_clk) begin
        if (core_reset_q) begin
            reserved <= 2'd0;
        end else begin
            reserved <= reserved_next;
        end
    end

    // Track slots whose windows and template are resident
    wire win_written;
    wire [1:0] win_written_slot;
    wire tpl_written;
    wire [1:0] tpl_written_slot;
    wire block_done;
    wire [1:0] done_slot;
    reg [3:0] win_complete;
    reg [3:0] tpl_complete;

    wire [3:0] win_fill;
    wire [3:0] tpl_fill;
    wire [3:0] slot_release;

    genvar slot;
    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : gen_slot
            assign win_fill[slot] = win_written & (win_written_slot == slot);
            assign tpl_fill[slot] = tpl_written & (tpl_written_slot == slot);
            assign slot_release[slot] = block_done & (done_slot == slot);
        end
    endgenerate

    always @(posedge core_clk) begin
        if (core_reset_q) begin
            win_complete <= 4'd0;
            tpl_complete <= 4'd0;
        end else begin
            win_complete <= (win_complete & ~slot_release) | win_fill;
            tpl_complete <= (tpl_complete & ~slot_release) | tpl_fill;
        end
    end

    // Admit a descriptor once its slot is resident and the engine can take it
    wire cfg_run;
    wire cfg_clear_errors;
    wire engine_accept_ok;
    wire slot_ok = win_complete[desc_slot] & tpl_complete[desc_slot];

    always @(posedge core_clk) begin
        if (ready_clear) begin
            desc_ready <= 1'b0;
        end else begin
            desc_ready <= cfg_run & ~desc_accept & engine_accept_ok & slot_ok & ~reserved_next[1];
        end
    end

    // Hold error flags
    wire desc_err_mask;
    wire desc_err_index;
    wire desc_err_size;
    reg err_mask;
    reg err_index;
    reg err_size;
    reg err_template;

    always @(posedge core_clk) begin
        if (core_reset_q | cfg_clear_errors) begin
            err_mask <= 1'b0;
            err_index <= 1'b0;
            err_size <= 1'b0;
            err_template <= 1'b0;
        end else begin
            err_mask <= err_mask | desc_err_mask;
            err_index <= err_index | desc_err_index;
            err_size <= err_size | desc_err_size;
            err_template <= err_template | (tpl_accept & tpl_beat[3]);
        end
    end

    // Count results taken
    reg [7:0] results_taken;

    always @(posedge core_clk) begin
        if (core_reset_q) begin
            results_taken <= 8'd0;
        end else if (res_taken) begin
            results_taken <= results_taken + 8'd1;
        end
    end

    // Report status to the ring
    wire idle = (reserved == 2'd0);
    wire [14:0] status = {results_taken, idle, err_template, err_size, err_index, err_mask, cfg_clear_errors, cfg_run};

    // Decode and issue hypotheses
    wire rd_valid;
    wire rd_set;
    wire rd_l0;
    wire rd_l1;
    wire rd_tpl;
    wire [5:0] addr_l0_even;
    wire [5:0] addr_l0_odd;
    wire [5:0] addr_l1_even;
    wire [5:0] addr_l1_odd;
    wire [5:0] tpl_addr;
    wire rd_line;
    wire [1:0] rd_m0;
    wire [LANES-1:0] lane_enable_early;
    wire r_valid;
    wire [1:0] r_mode;
    wire [3:0] r_along0;
    wire [3:0] r_across0;
    wire [3:0] r_along1;
    wire [3:0] r_across1;
    wire [3:0] r_h;
    wire r_seg_first;
    wire r_seg_last;
    wire r_block_last;
    wire r_half;
    wire o_half;
    wire [3:0] o_cidx;
    wire [3:0] o_hyp_last;
    wire [3:0] o_act;
    wire [16:0] o_mag0;
    wire [16:0] o_mag1;
    wire [16:0] o_mag2;
    wire [16:0] o_mag3;

    spu_hypothesis #(
        .LANES (LANES)
    ) u_hypothesis (
        .clk               (core_clk),
        .scan_en           (scan_en),
        .reset             (core_reset_q),
        .desc_load         (desc_load),
        .desc_data         (desc_port_data),
        .desc_slot         (desc_port_slot),
        .engine_accept_ok  (engine_accept_ok),
        .err_mask          (desc_err_mask),
        .err_index         (desc_err_index),
        .err_size          (desc_err_size),
        .rd_valid          (rd_valid),
        .rd_set            (rd_set),
        .rd_l0             (rd_l0),
        .rd_l1             (rd_l1),
        .rd_tpl            (rd_tpl),
        .addr_l0_even      (addr_l0_even),
        .addr_l0_odd       (addr_l0_odd),
        .addr_l1_even      (addr_l1_even),
        .addr_l1_odd       (addr_l1_odd),
        .tpl_addr          (tpl_addr),
        .rd_line           (rd_line),
        .rd_m0             (rd_m0),
        .block_done        (block_done),
        .done_slot         (done_slot),
        .lane_enable_early (lane_enable_early),
        .r_valid           (r_valid),
        .r_mode            (r_mode),
        .r_along0          (r_along0),
        .r_across0         (r_across0),
        .r_along1          (r_along1),
        .r_across1         (r_across1),
        .r_h               (r_h),
        .r_seg_first       (r_seg_first),
        .r_seg_last        (r_seg_last),
        .r_block_last      (r_block_last),
        .r_half            (r_half),
        .o_half            (o_half),
        .o_cidx            (o_cidx),
        .o_hyp_last        (o_hyp_last),
        .o_act             (o_act),
        .o_mag0            (o_mag0),
        .o_mag1            (o_mag1),
        .o_mag2            (o_mag2),
        .o_mag3            (o_mag3)
    );

    // Gate the window read path
    wire read_busy;
    wire read_clk;

    spu_clock_gate u_cg_read (
        .clk         (core_clk),
        .enable      (rd_valid | read_busy | core_reset_q),
        .test_enable (scan_en),
        .gclk        (read_clk)
    );

    // Buffer windows and templates
    wire [WIN_BITS-1:0] r_l0_top;
    wire [WIN_BITS-1:0] r_l0_bot;
    wire [WIN_BITS-1:0] r_l1_top;
    wire [WIN_BITS-1:0] r_l1_bot;
    wire [TPL_BITS-1:0] r_tpl;

    spu_window_buffer #(
        .LANES (LANES)
    ) u_window_buffer (
        .clk              (core_clk),
        .read_clk         (read_clk),
        .scan_en          (scan_en),
        .reset            (core_reset_q),
        .ww_valid         (ww_valid),
        .ww_bank          (ww_bank),
        .ww_addr          (ww_addr),
        .ww_last          (ww_last),
        .ww_data          (ww_data),
        .ww_pull          (ww_pull),
        .tw_valid         (tw_valid),
        .tw_slot          (tw_slot),
        .tw_beat          (tw_beat),
        .tw_last          (tw_last),
        .tw_drop          (tw_drop),
        .tw_data          (tw_data),
        .tw_pull          (tw_pull),
        .win_complete     (win_complete),
        .tpl_complete     (tpl_complete),
        .rd_valid         (rd_valid),
        .rd_set           (rd_set),
        .rd_l0            (rd_l0),
        .rd_l1            (rd_l1),
        .rd_tpl           (rd_tpl),
        .addr_l0_even     (addr_l0_even),
        .addr_l0_odd      (addr_l0_odd),
        .addr_l1_even     (addr_l1_even),
        .addr_l1_odd      (addr_l1_odd),
        .tpl_addr         (tpl_addr),
        .rd_line          (rd_line),
        .rd_m0            (rd_m0),
        .win_written      (win_written),
        .win_written_slot (win_written_slot),
        .tpl_written      (tpl_written),
        .tpl_written_slot (tpl_written_slot),
        .read_busy        (read_busy),
        .r_l0_top         (r_l0_top),
        .r_l0_bot         (r_l0_bot),
        .r_l1_top         (r_l1_top),
        .r_l1_bot         (r_l1_bot),
        .r_tpl            (r_tpl)
    );

    // Gate the lanes
    wire [LANES-1:0] lane_busy;
    wire lanes_clk;

    spu_clock_gate u_cg_lanes (
        .clk         (core_clk),
        .enable      (lane_enable_early[0] | (|lane_busy) | core_reset_q),
        .test_enable (scan_en),
        .gclk        (lanes_clk)
    );

    // Interpolate and compare
    wire [LANES*10-1:0] lane_diff;

    genvar i;
    generate
        for (i = 0; i < LANES; i = i + 1) begin : gen_lane
            spu_lane u_lane (
                .clk          (lanes_clk),
                .scan_en      (scan_en),
                .reset        (core_reset_q),
                .enable_early (lane_enable_early[i]),
                .l0_a         (r_l0_top[10*i+:10]),
                .l0_b         (r_l0_top[10*i+10+:10]),
                .l0_c         (r_l0_bot[10*i+:10]),
                .l0_d         (r_l0_bot[10*i+10+:10]),
                .l1_a         (r_l1_top[10*i+:10]),
                .l1_b         (r_l1_top[10*i+10+:10]),
                .l1_c         (r_l1_bot[10*i+:10]),
                .l1_d         (r_l1_bot[10*i+10+:10]),
                .tpl          (r_tpl[10*i+:10]),
                .mode         (r_mode),
                .along0       (r_along0),
                .across0      (r_across0),
                .along1       (r_along1),
                .across1      (r_across1),
                .diff         (lane_diff[10*i+:10]),
                .busy         (lane_busy[i])
            );
        end
    endgenerate

    // Gate the cost unit
    wire cost_busy;
    wire cost_clk;

    spu_clock_gate u_cg_cost (
        .clk         (core_clk),
        .enable      (r_valid | cost_busy | core_reset_q),
        .test_enable (scan_en),
        .gclk        (cost_clk)
    );

    // Accumulate costs
    wire c_valid;
    wire [16:0] c_cost;
    wire [3:0] c_h;
    wire c_block_last;
    wire c_half;

    spu_cost #(
        .LANES (LANES)
    ) u_cost (
        .clk          (cost_clk),
        .scan_en      (scan_en),
        .reset        (core_reset_q),
        .lane_diff    (lane_diff),
        .r_valid      (r_valid),
        .r_h          (r_h),
        .r_seg_first  (r_seg_first),
        .r_seg_last   (r_seg_last),
        .r_block_last (r_block_last),
        .r_half       (r_half),
        .c_valid      (c_valid),
        .c_cost       (c_cost),
        .c_h          (c_h),
        .c_block_last (c_block_last),
        .c_half       (c_half),
        .busy         (cost_busy)
    );

    // Gate the sorter
    // Keep it clocked while results wait and during a port reset, because the queue
    // and res_valid sit behind this gate.
    wire sorter_busy;
    wire sorter_clk;

    spu_clock_gate u_cg_sorter (
        .clk         (core_clk),
        .enable      (c_valid | sorter_busy | port_reset | core_reset_q),
        .test_enable (scan_en),
        .gclk        (sorter_clk)
    );

    // Sort and queue results
    spu_sorter u_sorter (
        .clk          (sorter_clk),
        .scan_en      (scan_en),
        .reset        (core_reset_q),
        .port_reset   (port_reset),
        .c_valid      (c_valid),
        .c_cost       (c_cost),
        .c_h          (c_h),
        .c_block_last (c_block_last),
        .c_half       (c_half),
        .o_half       (o_half),
        .o_cidx       (o_cidx),
        .o_hyp_last   (o_hyp_last),
        .o_act        (o_act),
        .o_mag0       (o_mag0),
        .o_mag1       (o_mag1),
        .o_mag2       (o_mag2),
        .o_mag3       (o_mag3),
        .res_ready    (res_ready),
        .res_valid    (res_valid),
        .res_data     (res_data),
        .res_taken    (res_taken),
        .busy         (sorter_busy)
    );

    // Connect the configuration ring
    spu_ring u_ring (
        .core_clk         (core_clk),
        .ring_clk         (ring_clk),
        .scan_en          (scan_en),
        .core_reset       (core_reset_q),
        .ring_rst_n       (ring_rst_n),
        .ring_in          (ring_in),
        .ring_shift       (ring_shift),
        .ring_capture     (ring_capture),
        .ring_update      (ring_update),
        .ring_out         (ring_out),
        .status           (status),
        .cfg_run          (cfg_run),
        .cfg_clear_errors (cfg_clear_errors)
    );

endmodule
