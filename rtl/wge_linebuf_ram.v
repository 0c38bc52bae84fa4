// ============================================================================
// wge_linebuf_ram.v  Line buffer macro, 256 words of two pixels
// ============================================================================

module wge_linebuf_ram (
    input         clk,
    input         scan_en,
    input         ce,
    input         we,
    input  [7:0]  address,
    input  [31:0] write_data,
    output [31:0] read_data
);

    // The macro's chip enable is held low in scan shift, so that a load
    // neither reads nor writes the macro. The write enable needs no gate,
    // since the macro does nothing without its chip enable. In functional
    // mode scan_en is 0 and the enable is the sequencer's.
    fakeram7_256x32 u_macro (
        .clk     (clk),
        .ce_in   (ce & ~scan_en),
        .we_in   (we),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

endmodule
