// ============================================================================
// wge_linebuf_ram.v  Line buffer macro, 256 words of two pixels
// ============================================================================

module wge_linebuf_ram (
    input         clk,
    input         ce,
    input         we,
    input  [7:0]  address,
    input  [31:0] write_data,
    output [31:0] read_data
);

    fakeram7_256x32 u_macro (
        .clk     (clk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

endmodule
