// ============================================================================
// wge_readout.v  Store readout engine and readout stream
// ============================================================================

module wge_readout #(
    parameter DEPTH = 6
) (
    input              clk,
    input              rst_n,
    input              scan_en,

    // command
    input              start,
    input      [3:0]   first,
    input      [3:0]   last,
    output reg         done,

    // store reads through the fold
    output reg         read_valid,
    output reg [1:0]   read_row,
    output reg [7:0]   read_address,
    input      [191:0] store_word,

    // readout stream
    output reg         rd_tvalid,
    input              rd_tready,
    output     [63:0]  rd_tdata,
    output reg         rd_tlast
);

    localparam         CAPACITY = DEPTH + 2;
    localparam [3:0]   LIMIT    = CAPACITY;

    // ------------------------------------------------------------------------
    // Command from the west strip
    // ------------------------------------------------------------------------

    reg       start_q;
    reg [3:0] first_q;
    reg [3:0] last_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            start_q <= 1'b0;
        end else begin
            start_q <= start;
        end
    end

    always @(posedge clk) begin
        first_q <= first;
        last_q  <= last;
    end

    // ------------------------------------------------------------------------
    // Read launch
    // ------------------------------------------------------------------------

    reg        running;
    reg        reading;
    reg  [3:0] channel;
    reg  [1:0] row;
    reg  [4:0] word;
    reg  [7:0] address;
    reg  [3:0] reserved;
    reg        read_last;
    reg        skid_valid;
    wire       fifo_pop;
    wire       fifo_write;

    // Words are reserved from launch until they leave the FIFO, and the two
    // registers at the pins count as well, so no word in flight can be lost.
    wire [3:0] outstanding = reserved + {3'd0, rd_tvalid} + {3'd0, skid_valid};
    wire       launch      = reading & (outstanding < LIMIT);
    wire       row_end     = (word == 5'd17);
    wire       final_word  = (channel == last_q) & (row == 2'd2) & row_end;

    always @(posedge clk) begin
        if (!rst_n) begin
            running    <= 1'b0;
            reading    <= 1'b0;
            read_valid <= 1'b0;
            reserved   <= 4'd0;
        end else begin
            read_valid <= launch;
            reserved   <= reserved + {3'd0, launch} - {3'd0, fifo_pop};
            if (start_q) begin
                running <= 1'b1;
                reading <= 1'b1;
            end else begin
                if (launch & final_word) begin
                    reading <= 1'b0;
                end
                if (done) begin
                    running <= 1'b0;
                end
            end
        end
    end

    // channel c starts at address c * 18 in every macro
    always @(posedge clk) begin
        if (start_q) begin
            channel <= first_q;
            row     <= 2'd0;
            word    <= 5'd0;
            address <= {first_q, 4'd0} + {3'd0, first_q, 1'b0};
        end else if (launch) begin
            if (row_end) begin
                word <= 5'd0;
                if (row == 2'd2) begin
                    row     <= 2'd0;
                    channel <= channel + 4'd1;
                    address <= address + 8'd1;
                end else begin
                    row     <= row + 2'd1;
                    address <= address - 8'd17;
                end
            end else begin
                word    <= word + 5'd1;
                address <= address + 8'd1;
            end
        end
    end

    always @(posedge clk) begin
        read_row     <= row;
        read_address <= address;
        read_last    <= final_word;
    end

    // ------------------------------------------------------------------------
    // Read data toward the pins
    // ------------------------------------------------------------------------

    // The fold registers the request, the macro answers a cycle later and the
    // fold registers the pair, so the tags wait three cycles.
    reg       tag_valid_1;
    reg       tag_valid_2;
    reg       tag_valid_3;
    reg [2:0] tag_1;
    reg [2:0] tag_2;
    reg [2:0] tag_3;

    always @(posedge clk) begin
        if (!rst_n) begin
            tag_valid_1 <= 1'b0;
            tag_valid_2 <= 1'b0;
            tag_valid_3 <= 1'b0;
        end else begin
            tag_valid_1 <= read_valid;
            tag_valid_2 <= tag_valid_1;
            tag_valid_3 <= tag_valid_2;
        end
    end

    always @(posedge clk) begin
        tag_1 <= {read_row, read_last};
        tag_2 <= tag_1;
        tag_3 <= tag_2;
    end

    // select the pair of the addressed kernel row
    reg        select_valid;
    reg [64:0] select_word;

    always @(posedge clk) begin
        if (!rst_n) begin
            select_valid <= 1'b0;
        end else begin
            select_valid <= tag_valid_3;
        end
    end

    always @(posedge clk) begin
        case (tag_3[2:1])
            2'd0:    select_word <= {tag_3[0], store_word[63:0]};
            2'd1:    select_word <= {tag_3[0], store_word[127:64]};
            default: select_word <= {tag_3[0], store_word[191:128]};
        endcase
    end

    // ------------------------------------------------------------------------
    // FIFO
    // ------------------------------------------------------------------------

    reg  [2:0]       fifo_count;
    reg  [DEPTH-1:0] write_select;
    reg  [DEPTH-1:0] read_select;
    wire [64:0]      merged [0:DEPTH];

    assign merged[0]  = 65'd0;
    assign fifo_write = select_valid;
    assign fifo_pop   = (fifo_count != 3'd0) & ~skid_valid;

    genvar k;
    generate
        for (k = 0; k < DEPTH; k = k + 1) begin : entry
            wire        entry_clk;
            wire [64:0] value;

            wge_clock_gate u_gate (
                .clk         (clk),
                .enable      (fifo_write & write_select[k]),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            wge_register #(.WIDTH(65)) u_data (
                .clk (entry_clk),
                .d   (select_word),
                .q   (value)
            );

            assign merged[k+1] = merged[k] | (value & {65{read_select[k]}});
        end
    endgenerate

    wire [64:0] head = merged[DEPTH];

    always @(posedge clk) begin
        if (!rst_n) begin
            fifo_count   <= 3'd0;
            write_select <= {{(DEPTH-1){1'b0}}, 1'b1};
            read_select  <= {{(DEPTH-1){1'b0}}, 1'b1};
        end else begin
            fifo_count <= fifo_count + {2'd0, fifo_write} - {2'd0, fifo_pop};
            if (fifo_write) begin
                write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
            end
            if (fifo_pop) begin
                read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
            end
        end
    end

    // ------------------------------------------------------------------------
    // Output and skid registers
    // ------------------------------------------------------------------------

    // rd_tready reaches only the load enables of these two registers. A word
    // that arrives while the output is stalled waits in the skid register.
    wire        out_load  = ~rd_tvalid | rd_tready;
    wire        out_take  = out_load & (skid_valid | fifo_pop);
    wire        skid_take = ~out_load & fifo_pop;
    wire        out_clk;
    wire        skid_clk;
    wire [64:0] skid_word;
    wire [64:0] next_word = skid_valid ? skid_word : head;

    always @(posedge clk) begin
        if (!rst_n) begin
            rd_tvalid  <= 1'b0;
            rd_tlast   <= 1'b0;
            skid_valid <= 1'b0;
        end else begin
            if (out_take) begin
                rd_tlast <= next_word[64];
            end
            if (out_load) begin
                rd_tvalid  <= skid_valid | fifo_pop;
                skid_valid <= 1'b0;
            end else if (fifo_pop) begin
                skid_valid <= 1'b1;
            end
        end
    end

    wge_clock_gate u_skid_gate (
        .clk         (clk),
        .enable      (skid_take),
        .test_enable (scan_en),
        .gated_clk   (skid_clk)
    );

    wge_register #(.WIDTH(65)) u_skid (
        .clk (skid_clk),
        .d   (head),
        .q   (skid_word)
    );

    wge_clock_gate u_out_gate (
        .clk         (clk),
        .enable      (out_take),
        .test_enable (scan_en),
        .gated_clk   (out_clk)
    );

    wge_register #(.WIDTH(64)) u_out (
        .clk (out_clk),
        .d   (next_word[63:0]),
        .q   (rd_tdata)
    );

    // ------------------------------------------------------------------------
    // Completion
    // ------------------------------------------------------------------------

    // A readout completes when its last word has left the output register.
    always @(posedge clk) begin
        if (!rst_n) begin
            done <= 1'b0;
        end else begin
            done <= running & ~reading & ~start_q & ~done & (reserved == 4'd0) & ~rd_tvalid & ~skid_valid;
        end
    end

endmodule
