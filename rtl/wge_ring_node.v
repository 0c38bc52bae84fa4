// ============================================================================
// wge_ring_node.v  Register ring node, CMD and STATUS
// ============================================================================

module wge_ring_node (
    input             ring_clk,
    input             rst_n,
    input      [1:0]  ring_id,

    // ring
    input             in_valid,
    input      [43:0] in_data,
    output reg        out_valid,
    output reg [43:0] out_data,

    // command crossing
    input             cmd_ready,
    input             cmd_pending,
    output            cmd_load,

    // status crossing
    input             status_valid,
    input      [18:0] status_copy
);

    localparam [7:0] CMD    = 8'h00;
    localparam [7:0] STATUS = 8'h01;

    // ------------------------------------------------------------------------
    // Request decode
    // ------------------------------------------------------------------------

    wire        request = rst_n & in_valid & ~in_data[43] & (in_data[41:40] == ring_id);
    wire        write   = in_data[42];
    wire [7:0]  address = in_data[39:32];
    wire [31:0] data    = in_data[31:0];

    // The store holds channels 0 to 13. Operation 3 is reserved.
    wire [3:0] channel      = data[29:26];
    wire [3:0] last_channel = data[25:22];
    wire       pass_valid   = (channel <= 4'd13);
    wire       range_valid  = pass_valid & (last_channel <= 4'd13) & (last_channel >= channel);

    wire command_valid = data[31] ? (data[30] == 1'b0) & range_valid : pass_valid;

    assign cmd_load = request & write & (address == CMD) & cmd_ready & command_valid;

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    reg  [31:0] last_command;
    wire [31:0] status = {status_valid,
                          11'd0,
                          status_valid & status_copy[18],
                          cmd_pending,
                          status_copy[17:0] & {18{status_valid}}};

    always @(posedge ring_clk) begin
        if (!rst_n) begin
            last_command <= 32'd0;
        end else if (cmd_load) begin
            last_command <= data;
        end
    end

    reg [31:0] response;

    always @(*) begin
        response = 32'd0;
        if (write) begin
            response[0] = cmd_load;
        end else if (address == CMD) begin
            response = last_command;
        end else if (address == STATUS) begin
            response = status;
        end
    end

    // ------------------------------------------------------------------------
    // Forward or answer
    // ------------------------------------------------------------------------

    always @(posedge ring_clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_data  <= 44'd0;
        end else begin
            out_valid <= in_valid;
            if (request) begin
                out_data <= {1'b1, in_data[42:32], response};
            end else begin
                out_data <= in_data;
            end
        end
    end

endmodule
