// ============================================================================
// wge_sram_hold_tb.sv  SRAM contents kept while scan_en is high
// ============================================================================

module wge_sram_hold_tb;

    timeunit 1ns;
    timeprecision 1ps;

    import wge_model::*;

    // ========================================================================
    // Ports and design
    // ========================================================================

    localparam logic [1:0] NODE = 2'd1;

    logic         clk           = 1'b0;
    logic         rst_n         = 1'b0;
    logic         act_tvalid    = 1'b0;
    wire          act_tready;
    logic [15:0]  act_tdata     = 16'd0;
    logic         act_tlast     = 1'b0;
    logic         grad_tvalid   = 1'b0;
    wire          grad_tready;
    logic [191:0] grad_tdata    = 192'd0;
    logic         grad_tlast    = 1'b0;
    wire          rd_tvalid;
    logic         rd_tready     = 1'b1;
    wire  [63:0]  rd_tdata;
    wire          rd_tlast;
    logic         ring_clk      = 1'b0;
    logic         ring_rst_n    = 1'b0;
    logic         ring_in_valid = 1'b0;
    logic [43:0]  ring_in_data  = 44'd0;
    wire          ring_out_valid;
    wire  [43:0]  ring_out_data;
    logic [1:0]   ring_id       = NODE;
    logic         scan_en       = 1'b0;
    logic [15:0]  scan_in       = 16'd0;
    wire  [15:0]  scan_out;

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

    // ========================================================================
    // Settings and clocks
    // ========================================================================

    localparam int WIDTH      = 8;
    localparam int HEIGHT     = 6;
    localparam int PIXELS     = WIDTH * HEIGHT;
    localparam int STORE_TEST = 5;
    localparam int LINE_TEST  = STORE_TEST + 1;
    localparam int SETTLE     = 24;

    real   period_ns = 1.111;
    string test_name = "shift";
    int    seed      = 1;
    bit    shift     = 1'b1;

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 1.111;
        forever #(period_ns / 2.0) clk = ~clk;
    end

    initial begin
        #3.7;
        forever #5.0 ring_clk = ~ring_clk;
    end

    // ========================================================================
    // Verdict
    // ========================================================================

    int error_count = 0;

    task automatic finish_run();
        if (error_count == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL (%0d errors)", error_count);
        $finish;
    endtask

    function automatic void report(input string message);
        error_count++;
        if (error_count <= 12)
            $display("[%0t] error: %s", $realtime, message);
    endfunction

    task automatic watchdog(input real limit_us);
        #(limit_us * 1000.0);
        $display("[%0t] error: watchdog time-out in test %s", $realtime, test_name);
        $display("BENCH FAIL");
        $finish;
    endtask

    // ========================================================================
    // Streams
    // ========================================================================

    localparam int ACT  = 0;
    localparam int GRAD = 1;

    typedef logic [63:0] image_t [3][STORE_WORDS];

    logic [15:0]  act_plane [];
    logic [191:0] grad_plane [];
    int           allowed [2] = '{0, 0};
    int           sent [2]    = '{0, 0};

    function automatic logic [15:0] random_value();
        return {1'($urandom), 8'($urandom_range(136, 118)), 7'($urandom)};
    endfunction

    function automatic void new_planes();
        logic [191:0] word;

        act_plane  = new[PIXELS];
        grad_plane = new[PIXELS];
        for (int n = 0; n < PIXELS; n++) begin
            act_plane[n] = random_value();
            for (int o = 0; o < OUTPUTS; o++)
                word[16 * o +: 16] = random_value();
            grad_plane[n] = word;
        end
    endfunction

    function automatic image_t pass_image(input logic [15:0] act [], input logic [191:0] grad []);
        image_t image;

        for (int ky = 0; ky < 3; ky++)
            for (int w = 0; w < STORE_WORDS; w++)
                image[ky][w] = pass_word(act, grad, WIDTH, HEIGHT, ky, w);
        return image;
    endfunction

    // The model's element, over a plane given with one row above it
    function automatic logic [31:0] element(input logic [15:0] rows [], input logic [191:0] grad [],
                                            input int output_channel, input int ky, input int kx);
        logic [31:0] partial [4];
        logic [15:0] pixel;
        int          n;
        int          column;

        partial = '{32'd0, 32'd0, 32'd0, 32'd0};
        for (int y = 0; y < HEIGHT; y++) begin
            for (int x = 0; x < WIDTH; x++) begin
                n      = y * WIDTH + x;
                column = x + kx - 1;
                pixel  = 16'h0000;
                if (column >= 0 && column < WIDTH && y + ky <= HEIGHT)
                    pixel = rows[(y + ky) * WIDTH + column];
                partial[n % 4] = fp32_add(partial[n % 4], bf16_mul(pixel, grad[n][16 * output_channel +: 16]));
            end
        end
        return fp32_add(fp32_add(partial[0], partial[1]), fp32_add(partial[2], partial[3]));
    endfunction

    function automatic image_t rows_image(input logic [15:0] rows [], input logic [191:0] grad []);
        image_t image;
        int     v;

        for (int ky = 0; ky < 3; ky++)
            for (int w = 0; w < STORE_WORDS; w++)
                for (int half = 0; half < 2; half++) begin
                    v = 2 * w + half;
                    image[ky][w][32 * half +: 32] = element(rows, grad, result_output(v), ky, result_column(v));
                end
        return image;
    endfunction

    function automatic image_t accumulate(input image_t stored, input image_t result);
        image_t image;

        for (int ky = 0; ky < 3; ky++)
            for (int w = 0; w < STORE_WORDS; w++)
                image[ky][w] = store_word_update(stored[ky][w], result[ky][w], 1'b0);
        return image;
    endfunction

    function automatic int differing(input image_t left, input image_t right);
        int count;

        count = 0;
        for (int ky = 0; ky < 3; ky++)
            for (int w = 0; w < STORE_WORDS; w++)
                if (left[ky][w] !== right[ky][w])
                    count++;
        return count;
    endfunction

    // Beats are offered on the falling edge and transfer on the next rising edge.
    always @(negedge clk) begin
        if (sent[ACT] < allowed[ACT]) begin
            act_tvalid = 1'b1;
            act_tdata  = act_plane[sent[ACT]];
            act_tlast  = sent[ACT] == PIXELS - 1;
            if (act_tready === 1'b1)
                sent[ACT]++;
        end else begin
            act_tvalid = 1'b0;
            act_tlast  = 1'b0;
        end

        if (sent[GRAD] < allowed[GRAD]) begin
            grad_tvalid = 1'b1;
            grad_tdata  = grad_plane[sent[GRAD]];
            grad_tlast  = sent[GRAD] == PIXELS - 1;
            if (grad_tready === 1'b1)
                sent[GRAD]++;
        end else begin
            grad_tvalid = 1'b0;
            grad_tlast  = 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Readout
    // ------------------------------------------------------------------------

    logic [63:0] words [$];
    logic        lasts [$];

    always @(negedge clk) begin
        if (rd_tvalid === 1'b1 && rd_tready) begin
            words.push_back(rd_tdata);
            lasts.push_back(rd_tlast);
        end
    end

    // ========================================================================
    // Register ring
    // ========================================================================

    localparam logic [7:0] CMD    = 8'h00;
    localparam logic [7:0] STATUS = 8'h01;

    logic [31:0] held_word     = 32'd0;
    int          passes_done   = 0;
    int          readouts_done = 0;

    // With scan_en high the command crossing reloads its held word from
    // ring_in_data on every ring_clk edge, and the core reloads its command
    // from that word. Every packet therefore carries the last command in
    // bits 31:7, read requests included, so that the running pass keeps it.
    task automatic ring_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                               output logic [31:0] answer);
        @(negedge ring_clk);
        ring_in_valid = 1'b1;
        ring_in_data  = {1'b0, write, NODE, address, data};
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_data  = {12'd0, held_word};
        if (ring_out_valid !== 1'b1 || ring_out_data[43:32] !== {1'b1, write, NODE, address})
            report($sformatf("no response to a request for address %h (got %b/%h)", address, ring_out_valid, ring_out_data));
        answer = ring_out_data[31:0];
    endtask

    task automatic command_issue(input logic [31:0] word);
        logic [31:0] answer;

        for (int tries = 0; tries < 200; tries++) begin
            ring_access(1'b1, CMD, word, answer);
            if (answer === 32'd1) begin
                held_word    = word;
                ring_in_data = {12'd0, held_word};
                return;
            end
        end
        report($sformatf("command %h refused 200 times", word));
        finish_run();
    endtask

    task automatic wait_idle(input real limit_us);
        logic [31:0] status;
        realtime     limit;

        limit = $realtime + limit_us * 1000.0;
        forever begin
            ring_access(1'b0, STATUS, held_word, status);
            if (status[31] && status[7:0] == 8'(passes_done) && status[15:8] == 8'(readouts_done) &&
                !status[18] && !status[19])
                break;
            if ($realtime > limit) begin
                report($sformatf("engine not idle after %0.1f us: STATUS %h, %0d passes and %0d readouts expected",
                                 limit_us, status, passes_done, readouts_done));
                finish_run();
            end
        end
        if (status[17:16] != 2'b00)
            report($sformatf("STATUS %h shows a tlast error", status));
    endtask

    // ========================================================================
    // Commands
    // ========================================================================

    function automatic logic [31:0] pass_command(input bit overwrite, input int channel);
        return {overwrite ? 2'd1 : 2'd0, 4'(channel), 9'(WIDTH - 1), 10'(HEIGHT - 1), 7'd0};
    endfunction

    task automatic start_pass(input bit overwrite, input int channel);
        allowed = '{0, 0};
        sent    = '{0, 0};
        command_issue(pass_command(overwrite, channel));
        passes_done++;
    endtask

    task automatic run_readout(input int first, input int last);
        words.delete();
        lasts.delete();
        command_issue({2'd2, 4'(first), 4'(last), 22'd0});
        readouts_done++;
        wait_idle(5.0);
    endtask

    // Readout of a range, checked word by word against the images
    task automatic check_readout(input int first, input image_t images [], input string names []);
        int count;
        int index;

        count = images.size();
        run_readout(first, first + count - 1);
        if (words.size() != READOUT_WORDS * count) begin
            report($sformatf("readout of channels %0d to %0d gave %0d words, expected %0d",
                             first, first + count - 1, words.size(), READOUT_WORDS * count));
            return;
        end
        for (int k = 0; k < count; k++) begin
            for (int ky = 0; ky < 3; ky++) begin
                for (int w = 0; w < STORE_WORDS; w++) begin
                    index = READOUT_WORDS * k + STORE_WORDS * ky + w;
                    if (lasts[index] !== (index == words.size() - 1))
                        report($sformatf("readout word %0d: rd_tlast %b", index, lasts[index]));
                    if (words[index] !== images[k][ky][w])
                        report($sformatf("%s: channel %0d, row %0d, word %0d reads %h, expected %h",
                                         names[k], first + k, ky, w, words[index], images[k][ky][w]));
                end
            end
        end
        $display("channels %0d to %0d read back, %0d words compared", first, first + count - 1, words.size());
    endtask

    task automatic set_scan(input logic value);
        @(negedge clk);
        scan_en = value;
    endtask

    // The store keeps its contents through a core reset.
    task automatic core_reset();
        @(negedge clk);
        rst_n = 1'b0;
        #40.0;
        @(negedge clk);
        rst_n         = 1'b1;
        passes_done   = 0;
        readouts_done = 0;
        repeat (8) @(negedge clk);
    endtask

    // ========================================================================
    // Tests
    // ========================================================================

    image_t      kept;
    logic [15:0] last_row [];

    // ------------------------------------------------------------------------
    // Store
    // ------------------------------------------------------------------------

    task automatic test_store();
        image_t first;
        image_t second;

        // known contents
        new_planes();
        first = pass_image(act_plane, grad_plane);
        start_pass(1'b1, STORE_TEST);
        allowed = '{PIXELS, PIXELS};
        wait_idle(5.0);
        check_readout(STORE_TEST, '{first}, '{"first pass"});
        last_row = new[WIDTH];
        for (int x = 0; x < WIDTH; x++)
            last_row[x] = act_plane[PIXELS - WIDTH + x];

        // An accumulate pass makes the fold both read and write the store.
        new_planes();
        second = accumulate(first, pass_image(act_plane, grad_plane));
        if (differing(first, second) == 0)
            report("the second pass leaves the store as it was, so a write under scan_en would go unseen");
        start_pass(1'b0, STORE_TEST);
        set_scan(shift);
        allowed = '{PIXELS, PIXELS};
        wait_idle(5.0);

        // The macros return no data under scan_en, so this readout is not checked.
        run_readout(STORE_TEST, STORE_TEST);
        $display("readout with scan_en %b gave %0d words", scan_en, words.size());
        set_scan(1'b0);

        core_reset();
        kept = shift ? first : second;
        check_readout(STORE_TEST, '{kept}, '{shift ? "store after a pass with scan_en high" : "store after the second pass"});
    endtask

    // ------------------------------------------------------------------------
    // Line buffers
    // ------------------------------------------------------------------------

    // A pass leaves zeros, its padding row below the plane, in the first line
    // buffer, and its last row in the second. With scan_en high over row 0
    // alone, the first buffer keeps those zeros where row 0 belongs and the
    // second keeps that last row where the padding above row 0 belongs, so the
    // pass gives the result of a plane with these two rows on top. No gradient
    // is taken in row 0, so no product is formed while scan_en is high. With
    // scan_en high over the whole second pass of the store test, the last row
    // is that of the first pass.
    task automatic test_line();
        logic [15:0] rows [];
        logic [15:0] stale [];
        image_t      full;
        image_t      held;

        new_planes();
        rows  = new[PIXELS + WIDTH];
        stale = new[PIXELS + WIDTH];
        for (int n = 0; n < PIXELS + WIDTH; n++) begin
            rows[n]  = n < WIDTH ? 16'h0000 : act_plane[n - WIDTH];
            stale[n] = n < WIDTH ? last_row[n] : n < 2 * WIDTH ? 16'h0000 : act_plane[n - WIDTH];
        end
        full = pass_image(act_plane, grad_plane);
        held = rows_image(stale, grad_plane);
        if (differing(full, rows_image(rows, grad_plane)) != 0)
            report("the bench's element differs from the model's");
        if (differing(full, held) == 0)
            report("the stale rows do not change the result, so a line buffer write under scan_en would go unseen");

        start_pass(1'b1, LINE_TEST);
        set_scan(shift);
        allowed[ACT] = WIDTH;
        wait (sent[ACT] == WIDTH);

        // row 0 through both buffers
        repeat (SETTLE) @(negedge clk);
        set_scan(1'b0);
        repeat (2) @(negedge clk);
        allowed = '{PIXELS, PIXELS};
        wait_idle(5.0);
        check_readout(STORE_TEST, '{kept, shift ? held : full},
                      '{"store kept", shift ? "line buffers with row 0 under scan_en" : "line buffers"});
    endtask

    // ========================================================================
    // Main
    // ========================================================================

    initial begin
        $timeformat(-9, 3, " ns", 0);
        if (!$value$plusargs("test=%s", test_name))
            test_name = "shift";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        void'($urandom(seed));
        fork
            watchdog(20.0);
        join_none

        case (test_name)
            "shift":      shift = 1'b1;
            "functional": shift = 1'b0;
            default: begin
                report($sformatf("unknown test %s", test_name));
                finish_run();
            end
        endcase
        $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

        // both resets low together, released apart
        #60.0;
        @(negedge clk);
        rst_n = 1'b1;
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        repeat (4) @(negedge ring_clk);

        test_store();
        test_line();
        finish_run();
    end

endmodule
