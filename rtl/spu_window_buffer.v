// Window and template buffer
module spu_window_buffer #(
    parameter LANES = 16
) (
    input  wire                  clk,
    input  wire                  read_clk,
    input  wire                  scan_en,
    input  wire                  reset,

    input  wire                  ww_valid,
    input  wire [2:0]            ww_bank,
    input  wire [5:0]            ww_addr,
    input  wire                  ww_last,
    input  wire [10*LANES+9:0]   ww_data,
    output wire                  ww_pull,

    input  wire                  tw_valid,
    input  wire [1:0]            tw_slot,
    input  wire [2:0]            tw_beat,
    input  wire                  tw_last,
    input  wire                  tw_drop,
    input  wire [10*LANES-1:0]   tw_data,
    output wire                  tw_pull,

    input  wire [3:0]            win_complete,
    input  wire [3:0]            tpl_complete,

    input  wire                  rd_valid,
    input  wire                  rd_set,
    input  wire                  rd_l0,
    input  wire                  rd_l1,
    input  wire                  rd_tpl,
    input  wire [5:0]            addr_l0_even,
    input  wire [5:0]            addr_l0_odd,
    input  wire [5:0]            addr_l1_even,
    input  wire [5:0]            addr_l1_odd,
    input  wire [5:0]            tpl_addr,
    input  wire                  rd_line,
    input  wire [1:0]            rd_m0,

    output wire                  win_written,
    output wire [1:0]            win_written_slot,
    output wire                  tpl_written,
    output wire [1:0]            tpl_written_slot,
    output wire                  read_busy,

    output wire [10*LANES+9:0]   r_l0_top,
    output wire [10*LANES+9:0]   r_l0_bot,
    output wire [10*LANES+9:0]   r_l1_top,
    output wire [10*LANES+9:0]   r_l1_bot,
    output wire [10*LANES-1:0]   r_tpl
);

    localparam WIN_BITS = 10 * LANES + 10;
    localparam TPL_BITS = 10 * LANES;

    // Decode bank reads
    // Window banks are numbered {list, parity, set}, template banks by set.
    wire [1:0] set_read = {rd_set, ~rd_set};
    wire [7:0] win_read = {{2{set_read & {2{rd_l1}}}}, {2{set_read & {2{rd_l0}}}}};
    wire [1:0] tpl_read = set_read & {2{rd_tpl}};
    wire [47:0] read_address = {{2{addr_l1_odd}}, {2{addr_l1_even}}, {2{addr_l0_odd}}, {2{addr_l0_even}}};

    // Window write stage
    reg win_write_valid;
    reg [2:0] win_write_bank;
    reg [5:0] win_write_addr;
    reg win_write_last;
    reg [WIN_BITS-1:0] win_write_data;
    wire win_write_clk;

    wire win_write_done = win_write_valid & ~win_read[win_write_bank];
    wire [7:0] win_write = {7'b0, win_write_done} << win_write_bank;

    // Hold the stream while the slot of its head is resident
    wire [1:0] ww_slot = {ww_addr[5], ww_bank[0]};
    assign ww_pull = ww_valid & (~win_write_valid | win_write_done) & ~win_complete[ww_slot];

    spu_clock_gate u_cg_win_write (
        .clk         (clk),
        .enable      (ww_pull | reset),
        .test_enable (scan_en),
        .gclk        (win_write_clk)
    );

    // Clear the bank and address in reset, because the written slot is decoded every cycle
    always @(posedge win_write_clk) begin
        if (reset) begin
            win_write_bank <= 3'd0;
            win_write_addr <= 6'd0;
        end else begin
            win_write_bank <= ww_bank;
            win_write_addr <= ww_addr;
        end
        win_write_last <= ww_last;
        win_write_data <= ww_data;
    end

    always @(posedge clk) begin
        if (reset) begin
            win_write_valid <= 1'b0;
        end else begin
            win_write_valid <= ww_pull | (win_write_valid & ~win_write_done);
        end
    end

    assign win_written = win_write_done & win_write_last;
    assign win_written_slot = {win_write_addr[5], win_write_bank[0]};

    // Template write stage
    // A dropped beat takes no bank cycle but still completes its slot.
    reg tpl_write_valid;
    reg [1:0] tpl_write_slot;
    reg [2:0] tpl_write_beat;
    reg tpl_write_last;
    reg tpl_write_drop;
    reg [TPL_BITS-1:0] tpl_write_data;
    wire tpl_write_clk;

    wire tpl_write_done = tpl_write_valid & (tpl_write_drop | ~tpl_read[tpl_write_slot[0]]);
    wire [1:0] tpl_write = {tpl_write_slot[0], ~tpl_write_slot[0]} & {2{tpl_write_done & ~tpl_write_drop}};
    wire [5:0] tpl_write_addr = {tpl_write_slot[1], 2'b00, tpl_write_beat};

    assign tw_pull = tw_valid & (~tpl_write_valid | tpl_write_done) & ~tpl_complete[tw_slot];

    spu_clock_gate u_cg_tpl_write (
        .clk         (clk),
        .enable      (tw_pull | reset),
        .test_enable (scan_en),
        .gclk        (tpl_write_clk)
    );

    always @(posedge tpl_write_clk) begin
        if (reset) begin
            tpl_write_slot <= 2'd0;
        end else begin
            tpl_write_slot <= tw_slot;
        end
        tpl_write_beat <= tw_beat;
        tpl_write_last <= tw_last;
        tpl_write_drop <= tw_drop;
        tpl_write_data <= tw_data;
    end

    always @(posedge clk) begin
        if (reset) begin
            tpl_write_valid <= 1'b0;
        end else begin
            tpl_write_valid <= tw_pull | (tpl_write_valid & ~tpl_write_done);
        end
    end

    assign tpl_written = tpl_write_done & tpl_write_last;
    assign tpl_written_slot = tpl_write_slot;

    // Bank pins
    // A read issued this cycle takes the bank, and the write waits in its stage.
    wire [7:0] win_ce = win_read | win_write;
    wire [1:0] tpl_ce = tpl_read | tpl_write;
    wire [47:0] win_address;
    wire [11:0] tpl_address;

    genvar b;
    generate
        for (b = 0; b < 8; b = b + 1) begin : gen_win_address
            assign win_address[6*b+:6] = win_read[b] ? read_address[6*b+:6] : win_write_addr;
        end
        for (b = 0; b < 2; b = b + 1) begin : gen_tpl_address
            assign tpl_address[6*b+:6] = tpl_read[b] ? tpl_addr : tpl_write_addr;
        end
    endgenerate

    // Window banks
    wire [8*WIN_BITS-1:0] win_rdata;

    spu_sram_64x256 #(
        .USED_BITS (WIN_BITS)
    ) u_win_bank_0 (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (win_ce[0]),
        .we      (win_write[0]),
        .addr    (win_address[5:0]),
        .wdata   (win_write_data),
        .rdata   (win_rdata[0*WIN_BITS+:WIN_BITS])
    );

    spu_sram_64x256 #(
        .USED_BITS (WIN_BITS)
    ) u_win_bank_1 (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (win_ce[1]),
        .we      (win_write[1]),
        .addr    (win_address[11:6]),
        .wdata   (win_write_data),
        .rdata   (win_rdata[1*WIN_BITS+:WIN_BITS])
    );

    spu_sram_64x256 #(
        .USED_BITS (WIN_BITS)
    ) u_win_bank_2 (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (win_ce[2]),
        .we      (win_write[2]),
        .addr    (win_address[17:12]),
        .wdata   (win_write_data),
        .rdata   (win_rdata[2*WIN_BITS+:WIN_BITS])
    );

    spu_sram_64x256 #(
        .USED_BITS (WIN_BITS)
    ) u_win_bank_3 (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (win_ce[3]),
        .we      (win_write[3]),
        .addr    (win_address[23:18]),
        .wdata   (win_write_data),
        .rdata   (win_rdata[3*WIN_BITS+:WIN_BITS])
    );

    spu_sram_64x256 #(
        .USED_BITS (WIN_BITS)
    ) u_win_bank_4 (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (win_ce[4]),
        .we      (win_write[4]),
        .addr    (win_address[29:24]),
        .wdata   (win_write_data),
        .rdata   (win_rdata[4*WIN_BITS+:WIN_BITS])
    );

    spu_sram_64x256 #(
        .USED_BITS (WIN_BITS)
    ) u_win_bank_5 (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (win_ce[5]),
        .we      (win_write[5]),
        .addr    (win_address[35:30]),
        .wdata   (win_write_data),
        .rdata   (win_rdata[5*WIN_BITS+:WIN_BITS])
    );

    spu_sram_64x256 #(
        .USED_BITS (WIN_BITS)
    ) u_win_bank_6 (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (win_ce[6]),
        .we      (win_write[6]),
        .addr    (win_address[41:36]),
        .wdata   (win_write_data),
        .rdata   (win_rdata[6*WIN_BITS+:WIN_BITS])
    );

    spu_sram_64x256 #(
        .USED_BITS (WIN_BITS)
    ) u_win_bank_7 (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (win_ce[7]),
        .we      (win_write[7]),
        .addr    (win_address[47:42]),
        .wdata   (win_write_data),
        .rdata   (win_rdata[7*WIN_BITS+:WIN_BITS])
    );

    // Template banks
    wire [2*TPL_BITS-1:0] tpl_rdata;

    spu_sram_64x256 #(
        .USED_BITS (TPL_BITS)
    ) u_tpl_bank_0 (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (tpl_ce[0]),
        .we      (tpl_write[0]),
        .addr    (tpl_address[5:0]),
        .wdata   (tpl_write_data),
        .rdata   (tpl_rdata[0*TPL_BITS+:TPL_BITS])
    );

    spu_sram_64x256 #(
        .USED_BITS (TPL_BITS)
    ) u_tpl_bank_1 (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (tpl_ce[1]),
        .we      (tpl_write[1]),
        .addr    (tpl_address[11:6]),
        .wdata   (tpl_write_data),
        .rdata   (tpl_rdata[1*TPL_BITS+:TPL_BITS])
    );

    // M2 flags and tags
    // These need no reset, because the read clock runs in reset and they reload from the I registers.
    reg valid_m2;
    reg [7:0] win_read_m2;
    reg [1:0] tpl_read_m2;
    reg set_m2;
    reg line_m2;
    reg [1:0] m0_m2;

    always @(posedge read_clk) begin
        valid_m2 <= rd_valid;
        win_read_m2 <= win_read;
        tpl_read_m2 <= tpl_read;
        set_m2 <= rd_set;
        line_m2 <= rd_line;
        m0_m2 <= rd_m0;
    end

    // R tags
    reg l0_read_r;
    reg set_r;
    reg line_r;
    reg [1:0] m0_r;

    always @(posedge read_clk) begin
        l0_read_r <= |win_read_m2[1:0];
        set_r <= set_m2;
        line_r <= line_m2;
        m0_r <= m0_m2;
    end

    // Keep the read clock running while an issue is in M2
    // The list-0 store write of a block's last issue may be left pending until the next
    // block's first tick, because every segment reads each list-0 vector before using it.
    assign read_busy = valid_m2;

    // Read registers
    wire [8*WIN_BITS-1:0] win_word;
    wire [2*TPL_BITS-1:0] tpl_word;

    generate
        for (b = 0; b < 8; b = b + 1) begin : gen_win_read
            wire word_clk;
            reg [WIN_BITS-1:0] word_q;

            spu_clock_gate u_cg (
                .clk         (read_clk),
                .enable      (win_read_m2[b]),
                .test_enable (scan_en),
                .gclk        (word_clk)
            );

            always @(posedge word_clk) begin
                word_q <= win_rdata[b*WIN_BITS+:WIN_BITS];
            end

            assign win_word[b*WIN_BITS+:WIN_BITS] = word_q;
        end

        for (b = 0; b < 2; b = b + 1) begin : gen_tpl_read
            wire word_clk;
            reg [TPL_BITS-1:0] word_q;

            spu_clock_gate u_cg (
                .clk         (read_clk),
                .enable      (tpl_read_m2[b]),
                .test_enable (scan_en),
                .gclk        (word_clk)
            );

            always @(posedge word_clk) begin
                word_q <= tpl_rdata[b*TPL_BITS+:TPL_BITS];
            end

            assign tpl_word[b*TPL_BITS+:TPL_BITS] = word_q;
        end
    endgenerate

    // Select the issue's set
    wire [WIN_BITS-1:0] l0_fetch_even = set_r ? win_word[1*WIN_BITS+:WIN_BITS] : win_word[0*WIN_BITS+:WIN_BITS];
    wire [WIN_BITS-1:0] l0_fetch_odd = set_r ? win_word[3*WIN_BITS+:WIN_BITS] : win_word[2*WIN_BITS+:WIN_BITS];
    wire [WIN_BITS-1:0] l1_even = set_r ? win_word[5*WIN_BITS+:WIN_BITS] : win_word[4*WIN_BITS+:WIN_BITS];
    wire [WIN_BITS-1:0] l1_odd = set_r ? win_word[7*WIN_BITS+:WIN_BITS] : win_word[6*WIN_BITS+:WIN_BITS];

    assign r_tpl = set_r ? tpl_word[1*TPL_BITS+:TPL_BITS] : tpl_word[0*TPL_BITS+:TPL_BITS];

    // List-0 store, one entry per list-0 motion vector
    wire [3:0] store_write = {4{l0_read_r}} & (4'b0001 << m0_r);
    wire [4*WIN_BITS-1:0] store_even;
    wire [4*WIN_BITS-1:0] store_odd;

    genvar m;
    generate
        for (m = 0; m < 4; m = m + 1) begin : gen_store
            wire entry_clk;
            reg [WIN_BITS-1:0] even_q;
            reg [WIN_BITS-1:0] odd_q;

            spu_clock_gate u_cg (
                .clk         (read_clk),
                .enable      (store_write[m]),
                .test_enable (scan_en),
                .gclk        (entry_clk)
            );

            always @(posedge entry_clk) begin
                even_q <= l0_fetch_even;
                odd_q <= l0_fetch_odd;
            end

            assign store_even[m*WIN_BITS+:WIN_BITS] = even_q;
            assign store_odd[m*WIN_BITS+:WIN_BITS] = odd_q;
        end
    endgenerate

    // Take list 0 from the store unless this issue read it
    wire [WIN_BITS-1:0] kept_even = store_even[m0_r*WIN_BITS+:WIN_BITS];
    wire [WIN_BITS-1:0] kept_odd = store_odd[m0_r*WIN_BITS+:WIN_BITS];
    wire [WIN_BITS-1:0] l0_even = l0_read_r ? l0_fetch_even : kept_even;
    wire [WIN_BITS-1:0] l0_odd = l0_read_r ? l0_fetch_odd : kept_odd;

    // Order the lines for the template line
    assign r_l0_top = line_r ? l0_odd : l0_even;
    assign r_l0_bot = line_r ? l0_even : l0_odd;
    assign r_l1_top = line_r ? l1_odd : l1_even;
    assign r_l1_bot = line_r ? l1_even : l1_odd;

endmodule
