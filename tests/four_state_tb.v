// ============================================================================
// four_state_tb.v  Control outputs of wge_top stay known after reset
// ============================================================================

`timescale 1ns/1ps

module four_state_tb;

    localparam [1:0] NODE       = 2'd1;
    localparam       WIDTH      = 4;
    localparam       HEIGHT     = 3;
    localparam       PIXELS     = WIDTH * HEIGHT;
    localparam       WORDS      = 54;
    localparam       IDLE       = 300;
    localparam       POLL_LIMIT = 200;

    localparam [8:0] WIDTH_FIELD  = WIDTH - 1;
    localparam [9:0] HEIGHT_FIELD = HEIGHT - 1;

    // ========================================================================
    // Design
    // ========================================================================

    reg          clk           = 1'b0;
    reg          rst_n         = 1'b0;
    reg          act_tvalid    = 1'b0;
    wire         act_tready;
    reg  [15:0]  act_tdata     = 16'd0;
    reg          act_tlast     = 1'b0;
    reg          grad_tvalid   = 1'b0;
    wire         grad_tready;
    reg  [191:0] grad_tdata    = 192'd0;
    reg          grad_tlast    = 1'b0;
    wire         rd_tvalid;
    reg          rd_tready     = 1'b0;
    wire [63:0]  rd_tdata;
    wire         rd_tlast;
    reg          ring_clk      = 1'b0;
    reg          ring_rst_n    = 1'b0;
    reg          ring_in_valid = 1'b0;
    reg  [43:0]  ring_in_data  = 44'd0;
    wire         ring_out_valid;
    wire [43:0]  ring_out_data;
    reg  [1:0]   ring_id       = NODE;
    reg          scan_en       = 1'b0;
    reg  [15:0]  scan_in       = 16'd0;
    wire [15:0]  scan_out;

    wge_top dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .act_tvalid     (act_tvalid),
        .act_tready     (act_tready),
        .act_tdata      (act_tdata),
        .act_tlast      (act_tlast),
        .grad_tvalid    (grad_tvalid),
        .grad_tready    (grad_tready),
        .grad_tdata     (grad_tdata),
        .grad_tlast     (grad_tlast),
        .rd_tvalid      (rd_tvalid),
        .rd_tready      (rd_tready),
        .rd_tdata       (rd_tdata),
        .rd_tlast       (rd_tlast),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .ring_id        (ring_id),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // The ring clock starts at an odd offset so that its edges drift
    // against clk
    always #0.5555 clk = ~clk;

    initial begin
        #3.7;
        forever #5.0 ring_clk = ~ring_clk;
    end

    // ========================================================================
    // Four-state monitors
    // ========================================================================

    reg     core_checked = 1'b0;
    reg     ring_checked = 1'b0;
    integer core_samples = 0;
    integer ring_samples = 0;
    integer core_unknown = 0;
    integer ring_unknown = 0;

    // Outputs change after a rising edge, so they are sampled on the
    // falling edge
    always @(negedge clk) begin
        if (core_checked) begin
            core_samples = core_samples + 1;
            if (^{act_tready, grad_tready, rd_tvalid, rd_tlast} === 1'bx) begin
                core_unknown = core_unknown + 1;
                if (core_unknown <= 5)
                    $display("[%0t] unknown: act_tready %b grad_tready %b rd_tvalid %b rd_tlast %b",
                             $realtime, act_tready, grad_tready, rd_tvalid, rd_tlast);
            end
        end
    end

    always @(negedge ring_clk) begin
        if (ring_checked) begin
            ring_samples = ring_samples + 1;
            if (ring_out_valid !== 1'b0 && ring_out_valid !== 1'b1) begin
                ring_unknown = ring_unknown + 1;
                if (ring_unknown <= 5)
                    $display("[%0t] unknown: ring_out_valid %b", $realtime, ring_out_valid);
            end
        end
    end

    // ========================================================================
    // Ring access
    // ========================================================================

    reg [31:0] response;
    reg        answered;

    // One request, answered in place by the node one ring cycle later
    task ring_access;
        input        write;
        input [7:0]  address;
        input [31:0] data;
        begin
            @(negedge ring_clk);
            ring_in_valid = 1'b1;
            ring_in_data  = {1'b0, write, NODE, address, data};
            @(negedge ring_clk);
            ring_in_valid = 1'b0;
            ring_in_data  = 44'd0;
            answered = ring_out_valid === 1'b1 && ring_out_data[43] === 1'b1
                       && ring_out_data[42:32] === {write, NODE, address};
            response = ring_out_data[31:0];
            if (!answered)
                $display("[%0t] request %h not answered (%b %h)", $realtime,
                         {1'b0, write, NODE, address, data}, ring_out_valid, ring_out_data);
        end
    endtask

    // ========================================================================
    // Streams
    // ========================================================================

    integer act_sent  = 0;
    integer grad_sent = 0;
    integer words     = 0;
    integer last_word = -1;
    integer index;

    // Ready is read right after the edge, before the design updates it, so
    // it is the value that the design sampled
    task send_activation;
        begin
            while (act_sent < PIXELS) begin
                act_tvalid <= 1'b1;
                act_tdata  <= {1'b0, 8'd127 + act_sent[1:0], act_sent[6:0]};
                act_tlast  <= act_sent == PIXELS - 1;
                @(posedge clk);
                if (act_tready === 1'b1)
                    act_sent = act_sent + 1;
            end
            act_tvalid <= 1'b0;
            act_tlast  <= 1'b0;
        end
    endtask

    task send_gradient;
        begin
            while (grad_sent < PIXELS) begin
                grad_tvalid <= 1'b1;
                for (index = 0; index < 12; index = index + 1)
                    grad_tdata[16 * index +: 16] <= {index[0], 8'd126 + grad_sent[1:0], index[2:0], grad_sent[3:0]};
                grad_tlast  <= grad_sent == PIXELS - 1;
                @(posedge clk);
                if (grad_tready === 1'b1)
                    grad_sent = grad_sent + 1;
            end
            grad_tvalid <= 1'b0;
            grad_tlast  <= 1'b0;
        end
    endtask

    // rd_tready follows a fixed pattern, two of every three cycles
    integer ready_phase = 0;

    always @(posedge clk) begin
        if (rd_tvalid === 1'b1 && rd_tready === 1'b1) begin
            words = words + 1;
            if (rd_tlast === 1'b1 && last_word < 0)
                last_word = words;
        end
        ready_phase = (ready_phase + 1) % 3;
        rd_tready  <= ready_phase != 0;
    end

    // ========================================================================
    // Sequence
    // ========================================================================

    reg [31:0] pass_command;
    reg [31:0] readout_command;
    reg [31:0] status;
    reg        pass_accepted    = 1'b0;
    reg        readout_accepted = 1'b0;
    integer    polls;
    integer    errors = 0;

    initial begin
        pass_command    = {2'd1, 4'd0, WIDTH_FIELD, HEIGHT_FIELD, 7'd0};
        readout_command = {2'd2, 4'd0, 4'd0, 22'd0};

        // Both resets, well over three ring cycles
        #200.0;
        @(negedge ring_clk);
        rst_n      = 1'b1;
        ring_rst_n = 1'b1;

        // The core leaves reset on its fourth rising edge, the ring on its third
        fork
            begin
                repeat (4) @(posedge clk);
                core_checked = 1'b1;
            end
            begin
                repeat (3) @(posedge ring_clk);
                ring_checked = 1'b1;
            end
        join

        // Idle
        repeat (IDLE) @(posedge clk);

        // One pass in overwrite mode into channel 0
        ring_access(1'b1, 8'h00, pass_command);
        pass_accepted = answered && response === 32'd1;
        if (!pass_accepted)
            $display("[%0t] pass command %h refused (response %h)", $realtime, pass_command, response);

        if (pass_accepted) begin
            fork
                send_activation;
                send_gradient;
            join
        end

        polls  = 0;
        status = 32'd0;
        while (pass_accepted && status[7:0] !== 8'd1 && polls < POLL_LIMIT) begin
            repeat (4) @(negedge ring_clk);
            ring_access(1'b0, 8'h01, 32'd0);
            status = response;
            polls  = polls + 1;
        end
        if (status[7:0] !== 8'd1) begin
            $display("[%0t] the pass never folded (STATUS %h after %0d reads)", $realtime, status, polls);
            errors = errors + 1;
        end

        // Read channel 0 back
        ring_access(1'b1, 8'h00, readout_command);
        readout_accepted = answered && response === 32'd1;
        if (!readout_accepted)
            $display("[%0t] readout command %h refused (response %h)", $realtime, readout_command, response);

        polls = 0;
        while (readout_accepted && status[15:8] !== 8'd1 && polls < POLL_LIMIT) begin
            repeat (4) @(negedge ring_clk);
            ring_access(1'b0, 8'h01, 32'd0);
            status = response;
            polls  = polls + 1;
        end
        if (status[15:8] !== 8'd1) begin
            $display("[%0t] the readout never completed (STATUS %h after %0d reads)", $realtime, status, polls);
            errors = errors + 1;
        end
        if (words != WORDS || last_word != WORDS) begin
            $display("[%0t] readout gave %0d words, rd_tlast on word %0d, not %0d", $realtime, words, last_word, WORDS);
            errors = errors + 1;
        end

        // Idle again
        repeat (IDLE) @(posedge clk);

        // ====================================================================
        // Verdict
        // ====================================================================

        if (!pass_accepted || !readout_accepted)
            errors = errors + 1;
        if (act_sent != PIXELS || grad_sent != PIXELS) begin
            $display("%0d activation and %0d gradient beats sent, not %0d", act_sent, grad_sent, PIXELS);
            errors = errors + 1;
        end
        if (core_samples == 0 || ring_samples == 0)
            errors = errors + 1;

        $display("core cycles checked %0d, unknown %0d", core_samples, core_unknown);
        $display("ring cycles checked %0d, unknown %0d", ring_samples, ring_unknown);
        $display("pass %0dx%0d beats %0d/%0d, readout words %0d", WIDTH, HEIGHT, act_sent, grad_sent, words);
        if (errors == 0 && core_unknown == 0 && ring_unknown == 0)
            $display("four_state: PASS");
        else
            $display("four_state: FAIL, %0d unknown samples, %0d other errors",
                     core_unknown + ring_unknown, errors);
        $finish;
    end

    initial begin
        #100000.0;
        $display("four_state: FAIL, time-out at %0t", $realtime);
        $finish;
    end

endmodule
