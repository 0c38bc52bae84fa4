// ============================================================================
// sram_bench.vh  Common harness of the SRAM scan benches
// ============================================================================

    localparam [1:0] NODE        = 2'd1;
    localparam       SHIFT_HALF  = 5.0;
    localparam       CORE_HALF   = 0.5555;
    localparam       RING_HALF   = 5.0;
    localparam       LAG         = 0.1;
    localparam       MACROS      = 5;
    localparam       CHAINS      = 16;
    localparam       MAX_CYCLES  = 4096;
    localparam       MAX_LOADS   = 3;
    localparam       WIDTH       = 4;
    localparam       HEIGHT      = 3;
    localparam       PIXELS      = WIDTH * HEIGHT;
    localparam       WORDS       = 54;
    localparam       WAIT_LIMIT  = 4000;
    localparam       RESET_HOLD  = 40;

    localparam       ROLE_ENABLE = 0;
    localparam       ROLE_FIRST  = 1;
    localparam       ROLE_SECOND = 2;
    localparam       ROLE_REGION = 3;
    localparam       ROLE_TILE   = 4;

    localparam [8:0] WIDTH_FIELD  = WIDTH - 1;
    localparam [9:0] HEIGHT_FIELD = HEIGHT - 1;

    // ========================================================================
    // Clocks
    // ========================================================================

    // The design's clocks lag the bench's by LAG. The bench samples on its
    // own rising edge, which sees each pin as the design's edge will, and
    // drives on its falling edge.
    reg functional   = 1'b1;
    reg shift_source = 1'b0;
    reg core_source  = 1'b0;
    reg ring_source  = 1'b0;

    always #(SHIFT_HALF) shift_source = ~shift_source;
    always #(CORE_HALF)  core_source  = ~core_source;

    initial begin
        #3.7;
        forever #(RING_HALF) ring_source = ~ring_source;
    end

    // Both clocks run from the shift source in scan, as no chain mixes them
    wire bench_clk  = functional ? core_source : shift_source;
    wire bench_ring = functional ? ring_source : shift_source;
    wire clk;
    wire ring_clk;

    assign #(LAG) clk      = bench_clk;
    assign #(LAG) ring_clk = bench_ring;

    // Sources change over only while all three are low, so no clock glitches
    task set_mode;
        input value;
        begin
            wait (!shift_source && !core_source && !ring_source);
            functional = value;
        end
    endtask

    // ========================================================================
    // Design
    // ========================================================================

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
    reg          ring_rst_n    = 1'b0;
    reg          ring_in_valid = 1'b0;
    reg  [43:0]  ring_in_data  = 44'd0;
    wire         ring_out_valid;
    wire [43:0]  ring_out_data;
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
        .ring_id        (NODE),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // Enable and reset flops of the netlist, written by scripts/sram_scan.py
    `include "sram_targets.vh"

    wire [MACROS-1:0] ce_in = {dut.\u_store2.u_macro .ce_in,
                               dut.\u_store1.u_macro .ce_in,
                               dut.\u_store0.u_macro .ce_in,
                               dut.\u_linebuf1.u_macro .ce_in,
                               dut.\u_linebuf0.u_macro .ce_in};

    function [8*18:1] macro_name;
        input integer index;
        begin
            case (index)
                0:       macro_name = "u_linebuf0.u_macro";
                1:       macro_name = "u_linebuf1.u_macro";
                2:       macro_name = "u_store0.u_macro";
                3:       macro_name = "u_store1.u_macro";
                default: macro_name = "u_store2.u_macro";
            endcase
        end
    endfunction

    // ========================================================================
    // Run inputs
    // ========================================================================

    reg [15:0]     vectors  [0:MAX_LOADS*MAX_CYCLES-1];
    reg [1:0]      expected [0:MAX_LOADS*TARGETS-1];
    reg [31:0]     length   [0:CHAINS-1];
    reg [8*1024:1] file_name;
    integer        cycles;
    integer        load_count;
    integer        errors = 0;

    task read_inputs;
        begin
            if (!$value$plusargs("cycles=%d", cycles) || cycles > MAX_CYCLES) begin
                $display("%0s: FAIL, no usable +cycles", TEST);
                $finish;
            end
            if (!$value$plusargs("load_count=%d", load_count) || load_count > MAX_LOADS) begin
                $display("%0s: FAIL, no usable +load_count", TEST);
                $finish;
            end
            if (!$value$plusargs("loads=%s", file_name)) begin
                $display("%0s: FAIL, no +loads file", TEST);
                $finish;
            end
            $readmemh(file_name, vectors, 0, load_count * cycles - 1);
            if (!$value$plusargs("expected=%s", file_name)) begin
                $display("%0s: FAIL, no +expected file", TEST);
                $finish;
            end
            $readmemb(file_name, expected, 0, load_count * TARGETS - 1);
            if (!$value$plusargs("lengths=%s", file_name)) begin
                $display("%0s: FAIL, no +lengths file", TEST);
                $finish;
            end
            $readmemh(file_name, length);
            if (^vectors[load_count * cycles - 1] === 1'bx || ^length[CHAINS-1] === 1'bx) begin
                $display("%0s: FAIL, the load or length files are short", TEST);
                $finish;
            end
        end
    endtask

    // ========================================================================
    // SRAM enable monitor
    // ========================================================================

    // Counted per macro at every rising clk edge: ce_in 1 or unknown while
    // scan_en is 1, anything but 0 inside the watched window, and accesses
    // in functional mode
    integer shift_edges  = 0;
    integer window_edges = 0;
    integer shift_ones    [0:MACROS-1];
    integer shift_unknown [0:MACROS-1];
    integer window_hits   [0:MACROS-1];
    integer accesses      [0:MACROS-1];
    reg     window = 1'b0;
    integer macro;

    initial begin
        for (macro = 0; macro < MACROS; macro = macro + 1) begin
            shift_ones[macro]    = 0;
            shift_unknown[macro] = 0;
            window_hits[macro]   = 0;
            accesses[macro]      = 0;
        end
    end

    always @(posedge bench_clk) begin : enable_monitor
        integer m;
        if (scan_en === 1'b1)
            shift_edges = shift_edges + 1;
        if (window)
            window_edges = window_edges + 1;
        for (m = 0; m < MACROS; m = m + 1) begin
            if (scan_en === 1'b1 && ce_in[m] === 1'b1)
                shift_ones[m] = shift_ones[m] + 1;
            if (scan_en === 1'b1 && ce_in[m] !== 1'b1 && ce_in[m] !== 1'b0)
                shift_unknown[m] = shift_unknown[m] + 1;
            if (window && ce_in[m] !== 1'b0) begin
                window_hits[m] = window_hits[m] + 1;
                if (window_hits[m] <= 3)
                    $display("[%0t] %0s ce_in %b at a watched edge, scan_en %b", $realtime,
                             macro_name(m), ce_in[m], scan_en);
            end
            if (scan_en === 1'b0 && ce_in[m] === 1'b1)
                accesses[m] = accesses[m] + 1;
        end
    end

    task report_enables;
        begin
            $display("== report");
            $display("macro               shift_edges  ce_in_1  ce_in_x  watched_edges  watched_hits  functional_accesses");
            for (macro = 0; macro < MACROS; macro = macro + 1)
                $display("%-18s  %11d  %7d  %7d  %13d  %12d  %19d", macro_name(macro), shift_edges,
                         shift_ones[macro], shift_unknown[macro], window_edges, window_hits[macro],
                         accesses[macro]);
        end
    endtask

    // ========================================================================
    // Scan
    // ========================================================================

    integer compared   [0:CHAINS-1];
    integer mismatches [0:CHAINS-1];
    integer load_errors = 0;
    reg     mark_last   = 1'b0;

    initial begin : clear_chains
        integer chain;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            compared[chain]   = 0;
            mismatches[chain] = 0;
        end
    end

    // After edge e of a load, the last stage of a chain of length L holds the
    // bit driven for edge e - L + 1, inverted once per flop
    task check_scan_out;
        input integer load;
        input integer edge_index;
        integer chain;
        reg     want;
        begin
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (edge_index >= length[chain]) begin
                    want = vectors[load * cycles + edge_index - length[chain]][chain] ^ length[chain][0];
                    compared[chain] = compared[chain] + 1;
                    if (scan_out[chain] !== want)
                        mismatches[chain] = mismatches[chain] + 1;
                end
            end
        end
    endtask

    // Shifts one load in, from a falling edge of a scan-mode clock to the
    // falling edge after the last shift edge. With mark_last set, the watched
    // window opens before the last shift edge.
    task scan_load;
        input integer load;
        input         compare;
        integer t;
        begin
            for (t = 0; t < cycles; t = t + 1) begin
                scan_in = vectors[load * cycles + t];
                if (mark_last && t == cycles - 1)
                    window = 1'b1;
                @(negedge bench_clk);
                if (compare)
                    check_scan_out(load, t + 1);
            end
            scan_in = 16'd0;
        end
    endtask

    // Every pinned flop must hold its stored value once the load is in
    task check_load;
        input integer load;
        integer   k;
        reg       stored;
        reg [1:0] want;
        begin
            for (k = 0; k < TARGETS; k = k + 1) begin
                stored = ~target_qn[k];
                want   = expected[load * TARGETS + k];
                if (want[1] && stored !== want[0]) begin
                    load_errors = load_errors + 1;
                    $display("[%0t] load %0d left %0s at %b, not %b", $realtime, load,
                             target_name(k), stored, want[0]);
                end
            end
        end
    endtask

    // One capture edge on both clocks, from falling edge to falling edge
    task capture;
        begin
            scan_en = 1'b0;
            @(negedge bench_clk);
            scan_en = 1'b1;
        end
    endtask

    // ========================================================================
    // Ring access
    // ========================================================================

    reg [31:0] response;
    reg        answered;
    real       command_time;

    // One request, sampled on the next rising ring edge and answered on the
    // one after
    task ring_access;
        input        write;
        input [7:0]  address;
        input [31:0] data;
        begin
            @(negedge bench_ring);
            ring_in_valid = 1'b1;
            ring_in_data  = {1'b0, write, NODE, address, data};
            @(posedge bench_ring);
            command_time = $realtime;
            @(negedge bench_ring);
            ring_in_valid = 1'b0;
            ring_in_data  = 44'd0;
            answered = ring_out_valid === 1'b1 && ring_out_data[43] === 1'b1
                       && ring_out_data[42:32] === {write, NODE, address};
            response = ring_out_data[31:0];
        end
    endtask

    // A refused write is tried again, a few times
    task send_command;
        input  [31:0] word;
        input  integer tries;
        output        accepted;
        integer       attempt;
        begin
            accepted = 1'b0;
            for (attempt = 0; attempt < tries && !accepted; attempt = attempt + 1) begin
                ring_access(1'b1, 8'h00, word);
                accepted = answered && response === 32'd1;
            end
            if (!accepted)
                $display("[%0t] command %h refused %0d times (response %h)", $realtime, word, tries, response);
        end
    endtask

    function [31:0] pass_command;
        input [3:0] channel;
        begin
            pass_command = {2'd1, channel, WIDTH_FIELD, HEIGHT_FIELD, 7'd0};
        end
    endfunction

    function [31:0] readout_command;
        input [3:0] first;
        input [3:0] last;
        begin
            readout_command = {2'd2, first, last, 22'd0};
        end
    endfunction

    // ========================================================================
    // Plane data and expected store words
    // ========================================================================

    // Small positive integers, so that every product and sum is exact in
    // FP32 and the order of the additions does not matter
    function integer activation;
        input integer pass;
        input integer y;
        input integer x;
        begin
            if (y < 0 || y >= HEIGHT || x < 0 || x >= WIDTH)
                activation = 0;
            else
                activation = 1 + ((3 * y + 5 * x + 7 * pass) % 11);
        end
    endfunction

    function integer gradient;
        input integer pass;
        input integer o;
        input integer y;
        input integer x;
        begin
            gradient = 1 + ((o + 2 * y + 3 * x + pass) % 9);
        end
    endfunction

    function integer result;
        input integer pass;
        input integer o;
        input integer ky;
        input integer kx;
        integer y;
        integer x;
        begin
            result = 0;
            for (y = 0; y < HEIGHT; y = y + 1)
                for (x = 0; x < WIDTH; x = x + 1)
                    result = result + activation(pass, y + ky - 1, x + kx - 1) * gradient(pass, o, y, x);
        end
    endfunction

    function integer top_bit;
        input integer value;
        integer k;
        begin
            top_bit = 0;
            for (k = 0; k < 31; k = k + 1)
                if (value >= (1 << k))
                    top_bit = k;
        end
    endfunction

    function [15:0] bf16;
        input integer value;
        integer    e;
        reg [31:0] fraction;
        begin
            e        = top_bit(value);
            fraction = value << (7 - e);
            bf16     = {1'b0, 8'd127 + e[7:0], fraction[6:0]};
        end
    endfunction

    function [31:0] fp32;
        input integer value;
        integer e;
        reg [31:0] mantissa;
        begin
            if (value == 0) begin
                fp32 = 32'd0;
            end else begin
                e        = top_bit(value);
                mantissa = value << (23 - e);
                fp32     = {1'b0, 8'd127 + e[7:0], mantissa[22:0]};
            end
        end
    endfunction

    // Result v = 9t + 3kx + lane of a kernel row belongs to output channel
    // 3t + lane; word w holds results 2w and 2w + 1
    function [31:0] result_bits;
        input integer pass;
        input integer ky;
        input integer v;
        begin
            result_bits = fp32(result(pass, 3 * (v / 9) + v % 3, ky, (v % 9) / 3));
        end
    endfunction

    function [63:0] store_word;
        input integer pass;
        input integer index;
        integer ky;
        integer w;
        begin
            ky = index / 18;
            w  = index % 18;
            store_word = {result_bits(pass, ky, 2 * w + 1), result_bits(pass, ky, 2 * w)};
        end
    endfunction

    // ========================================================================
    // Streams
    // ========================================================================

    integer act_sent       = 0;
    integer grad_sent      = 0;
    real    act_first_time = -1.0;
    real    grad_first_time = -1.0;

    task send_activation;
        input integer pass;
        integer waited;
        begin
            act_sent       = 0;
            act_first_time = -1.0;
            waited         = 0;
            while (act_sent < PIXELS && waited < WAIT_LIMIT) begin
                @(negedge bench_clk);
                act_tvalid = 1'b1;
                act_tdata  = bf16(activation(pass, act_sent / WIDTH, act_sent % WIDTH));
                act_tlast  = act_sent == PIXELS - 1;
                @(posedge bench_clk);
                waited = waited + 1;
                if (act_tready === 1'b1) begin
                    if (act_sent == 0)
                        act_first_time = $realtime;
                    act_sent = act_sent + 1;
                end
            end
            @(negedge bench_clk);
            act_tvalid = 1'b0;
            act_tlast  = 1'b0;
        end
    endtask

    task send_gradient;
        input integer pass;
        integer waited;
        integer o;
        begin
            grad_sent       = 0;
            grad_first_time = -1.0;
            waited          = 0;
            while (grad_sent < PIXELS && waited < WAIT_LIMIT) begin
                @(negedge bench_clk);
                grad_tvalid = 1'b1;
                for (o = 0; o < 12; o = o + 1)
                    grad_tdata[16 * o +: 16] = bf16(gradient(pass, o, grad_sent / WIDTH, grad_sent % WIDTH));
                grad_tlast = grad_sent == PIXELS - 1;
                @(posedge bench_clk);
                waited = waited + 1;
                if (grad_tready === 1'b1) begin
                    if (grad_sent == 0)
                        grad_first_time = $realtime;
                    grad_sent = grad_sent + 1;
                end
            end
            @(negedge bench_clk);
            grad_tvalid = 1'b0;
            grad_tlast  = 1'b0;
        end
    endtask

    // ========================================================================
    // Readout
    // ========================================================================

    reg [63:0] words [0:2*WORDS-1];
    integer    word_count = 0;
    integer    last_word  = -1;

    always @(posedge bench_clk) begin
        if (functional && rd_tvalid === 1'b1 && rd_tready === 1'b1) begin
            if (word_count < 2 * WORDS)
                words[word_count] = rd_tdata;
            word_count = word_count + 1;
            if (rd_tlast === 1'b1 && last_word < 0)
                last_word = word_count;
        end
    end

    // Waits for a readout already requested, then a little longer for any
    // word too many
    task collect;
        input integer count;
        integer waited;
        begin
            waited = 0;
            while (word_count < count && waited < WAIT_LIMIT) begin
                @(posedge bench_clk);
                waited = waited + 1;
            end
            repeat (20) @(posedge bench_clk);
            if (word_count != count || last_word != count) begin
                $display("[%0t] readout gave %0d words, rd_tlast on word %0d, not %0d", $realtime,
                         word_count, last_word, count);
                errors = errors + 1;
            end
        end
    endtask

    task start_readout;
        input [3:0] first;
        input [3:0] last;
        reg         accepted;
        begin
            word_count = 0;
            last_word  = -1;
            rd_tready  = 1'b1;
            send_command(readout_command(first, last), 8, accepted);
            if (!accepted)
                errors = errors + 1;
        end
    endtask

    // Compares words[offset...] with the store image of a pass
    function integer word_errors;
        input integer offset;
        input integer pass;
        integer index;
        begin
            word_errors = 0;
            for (index = 0; index < WORDS; index = index + 1)
                if (words[offset + index] !== store_word(pass, index))
                    word_errors = word_errors + 1;
        end
    endfunction

    task show_word_errors;
        input integer offset;
        input integer pass;
        integer index;
        integer shown;
        begin
            shown = 0;
            for (index = 0; index < WORDS; index = index + 1)
                if (words[offset + index] !== store_word(pass, index) && shown < 4) begin
                    $display("  word %0d: %h, expected %h", offset + index, words[offset + index],
                             store_word(pass, index));
                    shown = shown + 1;
                end
        end
    endtask

    // ========================================================================
    // Power-on and reset
    // ========================================================================

    // Both resets well over three ring cycles, released on a falling ring
    // edge; the first packet may go on the fourth rising ring edge after it
    task power_on;
        begin
            functional = 1'b1;
            rst_n      = 1'b0;
            ring_rst_n = 1'b0;
            scan_en    = 1'b0;
            #60.0;
            @(negedge bench_ring);
            rst_n      = 1'b1;
            ring_rst_n = 1'b1;
            repeat (3) @(posedge bench_ring);
        end
    endtask

    // The senders run as processes of their own, so that no task forks.
    // The caller marks them busy before raising the request.
    reg     streams_request = 1'b0;
    integer streams_pass    = 0;
    reg     act_busy        = 1'b0;
    reg     grad_busy       = 1'b0;

    always @(posedge streams_request) begin
        send_activation(streams_pass);
        act_busy = 1'b0;
    end

    always @(posedge streams_request) begin
        send_gradient(streams_pass);
        grad_busy = 1'b0;
    end

    task start_streams;
        input integer pass;
        begin
            streams_pass    = pass;
            act_busy        = 1'b1;
            grad_busy       = 1'b1;
            streams_request = 1'b1;
        end
    endtask

    task finish_streams;
        begin
            wait (!act_busy && !grad_busy);
            streams_request = 1'b0;
        end
    endtask

    // One plane in overwrite mode. The streams are offered before the
    // command, so the first beats show when the pass starts.
    real    start_latency;
    reg     pass_accepted;

    task run_pass;
        input integer pass;
        input [3:0]   channel;
        begin
            start_streams(pass);
            send_command(pass_command(channel), 1, pass_accepted);
            if (!pass_accepted)
                errors = errors + 1;
            finish_streams;
            if (act_sent != PIXELS || grad_sent != PIXELS) begin
                $display("[%0t] pass %0d took %0d activation and %0d gradient beats, not %0d",
                         $realtime, pass, act_sent, grad_sent, PIXELS);
                errors = errors + 1;
            end
            start_latency = (act_first_time - command_time) / (2.0 * CORE_HALF);
            if (act_first_time < command_time || grad_first_time < command_time) begin
                $display("[%0t] pass %0d took a beat before its command", $realtime, pass);
                errors = errors + 1;
            end
        end
    endtask
