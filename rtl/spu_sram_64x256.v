// Gated 64x256 SRAM bank
module spu_sram_64x256 #(
    parameter USED_BITS = 256
) (
    input  wire                 clk,
    input  wire                 scan_en,
    input  wire                 ce,
    input  wire                 we,
    input  wire [5:0]           addr,
    input  wire [USED_BITS-1:0] wdata,
    output wire [USED_BITS-1:0] rdata
);

    // Clock the macro only when it is accessed
    wire ram_clk;

    spu_clock_gate u_cg (
        .clk         (clk),
        .enable      (ce),
        .test_enable (scan_en),
        .gclk        (ram_clk)
    );

    // Tie off the unused write bits
    wire [255:0] write_word;

    generate
        if (USED_BITS < 256) begin : gen_pad
            assign write_word = {{(256 - USED_BITS){1'b0}}, wdata};
        end else begin : gen_full
            assign write_word = wdata;
        end
    endgenerate

    // Macro
    // verilator lint_off UNUSEDSIGNAL
    wire [255:0] read_word;
    // verilator lint_on UNUSEDSIGNAL

    fakeram7_64x256 u_ram (
        .rd_out  (read_word),
        .addr_in (addr),
        .we_in   (we),
        .wd_in   (write_word),
        .clk     (ram_clk),
        .ce_in   (ce)
    );

    assign rdata = read_word[USED_BITS-1:0];

endmodule
