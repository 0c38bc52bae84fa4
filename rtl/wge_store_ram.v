// ============================================================================
// wge_store_ram.v  Gradient store macro for one kernel row
// ============================================================================

module wge_store_ram (
    input         clk,
    input         ce,
    input         we,
    input  [7:0]  address,
    input  [63:0] write_data,
    output [63:0] read_data
);

    fakeram_256x64 u_macro (
        .clk     (clk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

endmodule
