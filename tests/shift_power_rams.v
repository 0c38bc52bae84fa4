// ============================================================================
// shift_power_rams.v  SRAM stand-ins for the shift power run
// ============================================================================

// The models under models/ drive their read data unknown after a cycle
// without an access, which would spread X through the logic behind each
// macro and leave its toggles uncounted. These hold the last word instead,
// as the macro's latch does, and start from random contents so that a read
// before any write returns known data.

`timescale 1ns/1ps

module fakeram7_256x32 (
    rd_out,
    addr_in,
    we_in,
    wd_in,
    clk,
    ce_in
);

    output reg [31:0] rd_out;
    input      [7:0]  addr_in;
    input             we_in;
    input      [31:0] wd_in;
    input             clk;
    input             ce_in;

    reg     [31:0] memory [0:255];
    integer        seed;
    integer        word;

    initial begin
        seed = 32'h5EED_0032;
        for (word = 0; word < 256; word = word + 1)
            memory[word] = $random(seed);
        rd_out = $random(seed);
    end

    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in)
                memory[addr_in] <= wd_in;
            rd_out <= memory[addr_in];
        end
    end

endmodule

module fakeram_256x64 (
    rd_out,
    addr_in,
    we_in,
    wd_in,
    clk,
    ce_in
);

    output reg [63:0] rd_out;
    input      [7:0]  addr_in;
    input             we_in;
    input      [63:0] wd_in;
    input             clk;
    input             ce_in;

    reg     [63:0] memory [0:255];
    integer        seed;
    integer        word;

    initial begin
        seed = 32'h5EED_0064;
        for (word = 0; word < 256; word = word + 1)
            memory[word] = {$random(seed), $random(seed)};
        rd_out = {$random(seed), $random(seed)};
    end

    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in)
                memory[addr_in] <= wd_in;
            rd_out <= memory[addr_in];
        end
    end

endmodule
