// Configuration ring segment
module spu_ring (
    input  wire        core_clk,
    input  wire        ring_clk,
    input  wire        scan_en,
    input  wire        core_reset,
    input  wire        ring_rst_n,
    input  wire        ring_in,
    input  wire        ring_shift,
    input  wire        ring_capture,
    input  wire        ring_update,
    output wire        ring_out,
    input  wire [14:0] status,
    output wire        cfg_run,
    output wire        cfg_clear_errors
);

    // Ring reset
    wire ring_rst_sync;
    reg ring_reset_q;

    spu_sync u_ring_rst_sync (
        .clk (ring_clk),
        .d   (ring_rst_n),
        .q   (ring_rst_sync)
    );

    always @(posedge ring_clk) begin
        ring_reset_q <= ~ring_rst_sync;
    end

    // Ignore ring controls for three cycles after reset
    reg [1:0] ring_wait_q;

    always @(posedge ring_clk) begin
        if (ring_reset_q) begin
            ring_wait_q <= 2'd3;
        end else if (ring_wait_q != 2'd0) begin
            ring_wait_q <= ring_wait_q - 2'd1;
        end
    end

    wire ring_live = ~ring_reset_q & (ring_wait_q == 2'd0);

    // Shift register
    reg [16:0] sr_q;
    reg [1:0] cfg_ring_q;
    reg [14:0] status_ring_q;
    wire sr_clk;

    spu_clock_gate u_cg_sr (
        .clk         (ring_clk),
        .enable      (ring_reset_q | (ring_live & (ring_capture | ring_shift))),
        .test_enable (scan_en),
        .gclk        (sr_clk)
    );

    always @(posedge sr_clk) begin
        if (ring_reset_q) begin
            sr_q <= 17'b0;
        end else if (ring_capture) begin
            sr_q <= {status_ring_q, cfg_ring_q};
        end else begin
            sr_q <= {ring_in, sr_q[16:1]};
        end
    end

    assign ring_out = sr_q[0];

    // Ring configuration
    wire cfg_ring_clk;

    spu_clock_gate u_cg_cfg_ring (
        .clk         (ring_clk),
        .enable      (ring_reset_q | (ring_live & ring_update)),
        .test_enable (scan_en),
        .gclk        (cfg_ring_clk)
    );

    always @(posedge cfg_ring_clk) begin
        if (ring_reset_q) begin
            cfg_ring_q <= 2'b01;
        end else begin
            cfg_ring_q <= sr_q[1:0];
        end
    end

    // Configuration request, ring side
    // Reset the request toggle to a constant rather than to the inverted acknowledge,
    // so that a simulation that starts from X does not stay X. The force flag then
    // sends the reset configuration once.
    reg [1:0] cfg_xfer_q;
    reg cfg_req_q;
    reg cfg_force_q;
    reg cfg_ack_q;
    wire cfg_ack_sync;
    wire cfg_xfer_clk;

    spu_sync u_cfg_ack_sync (
        .clk (ring_clk),
        .d   (cfg_ack_q),
        .q   (cfg_ack_sync)
    );

    wire cfg_start = (cfg_req_q == cfg_ack_sync) & ((cfg_xfer_q != cfg_ring_q) | cfg_force_q);

    always @(posedge ring_clk) begin
        if (ring_reset_q) begin
            cfg_req_q <= 1'b0;
            cfg_force_q <= 1'b1;
        end else if (cfg_start) begin
            cfg_req_q <= ~cfg_req_q;
            cfg_force_q <= 1'b0;
        end
    end

    spu_clock_gate u_cg_cfg_xfer (
        .clk         (ring_clk),
        .enable      (ring_reset_q | cfg_start),
        .test_enable (scan_en),
        .gclk        (cfg_xfer_clk)
    );

    always @(posedge cfg_xfer_clk) begin
        if (ring_reset_q) begin
            cfg_xfer_q <= 2'b01;
        end else begin
            cfg_xfer_q <= cfg_ring_q;
        end
    end

    // Configuration capture, core side
    // In reset the acknowledge is held opposite to the request, so the first cycle after
    // reset captures the word. A reset of three ring cycles or more also holds the ring
    // off meanwhile. After a shorter one, a transfer that starts just before the release
    // is captured again on its own toggle, which the extra request flop never misses.
    reg [1:0] cfg_core_q;
    reg cfg_req_seen_q;
    wire cfg_req_sync;

    spu_sync u_cfg_req_sync (
        .clk (core_clk),
        .d   (cfg_req_q),
        .q   (cfg_req_sync)
    );

    wire cfg_capture = (cfg_req_sync != cfg_ack_q) | (cfg_req_sync != cfg_req_seen_q);

    always @(posedge core_clk) begin
        cfg_ack_q <= core_reset ? ~cfg_req_sync : cfg_req_sync;
        cfg_req_seen_q <= cfg_req_sync;
    end

    // Use a plain enable here, because a clock gate with an unknown enable would
    // load X into the configuration before the ring has left its own reset.
    always @(posedge core_clk) begin
        if (core_reset) begin
            cfg_core_q <= 2'b01;
        end else if (cfg_capture) begin
            cfg_core_q <= cfg_xfer_q;
        end
    end

    assign cfg_run = cfg_core_q[0];
    assign cfg_clear_errors = cfg_core_q[1];

    // Status request, core side
    // Request again whenever the acknowledge has caught up. This refreshes the status
    // continuously, in reset too, so a core reset needs no handling here.
    reg [14:0] st_xfer_q;
    reg st_req_q;
    reg st_ack_q;
    wire st_ack_sync;
    wire st_xfer_clk;

    spu_sync u_st_ack_sync (
        .clk (core_clk),
        .d   (st_ack_q),
        .q   (st_ack_sync)
    );

    always @(posedge core_clk) begin
        st_req_q <= ~st_ack_sync;
    end

    spu_clock_gate u_cg_st_xfer (
        .clk         (core_clk),
        .enable      (st_req_q == st_ack_sync),
        .test_enable (scan_en),
        .gclk        (st_xfer_clk)
    );

    always @(posedge st_xfer_clk) begin
        st_xfer_q <= status;
    end

    // Status capture, ring side
    // Clear the acknowledge in reset instead of letting it follow the request. This
    // gives the handshake a known state and leaves a transfer pending at release.
    wire st_req_sync;
    wire status_ring_clk;

    spu_sync u_st_req_sync (
        .clk (ring_clk),
        .d   (st_req_q),
        .q   (st_req_sync)
    );

    wire st_capture = ~ring_reset_q & (st_req_sync != st_ack_q);

    always @(posedge ring_clk) begin
        if (ring_reset_q) begin
            st_ack_q <= 1'b0;
        end else begin
            st_ack_q <= st_req_sync;
        end
    end

    spu_clock_gate u_cg_status_ring (
        .clk         (ring_clk),
        .enable      (ring_reset_q | st_capture),
        .test_enable (scan_en),
        .gclk        (status_ring_clk)
    );

    always @(posedge status_ring_clk) begin
        if (ring_reset_q) begin
            status_ring_q <= 15'd0;
        end else begin
            status_ring_q <= st_xfer_q;
        end
    end

endmodule
