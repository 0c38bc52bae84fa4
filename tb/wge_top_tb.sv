// ============================================================================
// wge_top_tb.sv  Self-checking testbench of wge_top
// ============================================================================

module wge_top_tb;

    timeunit 1ns;
    timeprecision 1ps;

    import wge_model::*;

    // ========================================================================
    // Ports and design
    // ========================================================================

    localparam logic [1:0] NODE = 2'd2;

    logic         clk            = 1'b0;
    logic         rst_n          = 1'b0;
    wire          act_tvalid;
    wire          act_tready;
    wire  [15:0]  act_tdata;
    wire          act_tlast;
    wire          grad_tvalid;
    wire          grad_tready;
    wire  [191:0] grad_tdata;
    wire          grad_tlast;
    wire          rd_tvalid;
    logic         rd_tready      = 1'b0;
    wire  [63:0]  rd_tdata;
    wire          rd_tlast;
    logic         ring_clk       = 1'b0;
    logic         ring_rst_n     = 1'b0;
    logic         ring_in_valid  = 1'b0;
    logic [43:0]  ring_in_data   = 44'd0;
    wire          ring_out_valid;
    wire  [43:0]  ring_out_data;
    logic [1:0]   ring_id        = NODE;
    logic         scan_en        = 1'b0;
    logic [15:0]  scan_in        = 16'd0;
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

    real   period_ns    = 1.111;
    string test_name    = "workload";
    int    seed         = 1;

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 1.111;
        forever #(period_ns / 2.0) clk = ~clk;
    end

    // The ring clock starts at an odd offset so that its edges stay clear of clk edges.
    initial begin
        #3.7;
        forever #5.0 ring_clk = ~ring_clk;
    end

    // ========================================================================
    // Verdict
    // ========================================================================

    int error_count    = 0;
    int words_compared = 0;
    int words_skipped  = 0;

    task automatic finish_run();
        $display("readout words compared %0d, undefined and skipped %0d", words_compared, words_skipped);
        if (error_count == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL (%0d errors)", error_count);
        $finish;
    endtask

    function automatic void report(input string message);
        error_count++;
        $display("[%0t] error: %s", $realtime, message);
        if (error_count >= 10) begin
            $display("BENCH FAIL (%0d errors)", error_count);
            $finish;
        end
    endfunction

    // ========================================================================
    // Records
    // ========================================================================

    localparam int ACT      = 0;
    localparam int GRAD     = 1;
    localparam int CHANNELS = 14;

    localparam int FAULT_NONE    = 0;
    localparam int FAULT_MISSING = 1;
    localparam int FAULT_EARLY   = 2;

    localparam int DATA_NORMAL        = 0;
    localparam int DATA_ZERO          = 1;
    localparam int DATA_RANGE         = 2;
    localparam int DATA_NONFINITE     = 3;
    localparam int DATA_CANCEL        = 4;
    localparam int DATA_ZERO_PIXELS   = 5;
    localparam int DATA_CARRY         = 6;
    localparam int DATA_NEGATIVE_ZERO = 7;
    localparam int DATA_EXPONENT_FOUR = 8;
    localparam int DATA_STICKY        = 9;
    localparam int DATA_ROUND_CARRY   = 10;
    localparam int DATA_NAN_PIXEL     = 11;
    localparam int DATA_LOW_CARRY     = 12;

    localparam int READY_ALWAYS = 0;
    localparam int READY_TOGGLE = 1;
    localparam int READY_RANDOM = 2;

    typedef struct packed {
        logic [31:0]  pass;
        logic         first;
        logic         closing;
        logic         last;
        logic         fault;
        logic [191:0] data;
    } beat_t;

    typedef struct packed {
        logic [31:0] readout;
        logic [31:0] index;
        logic        known;
        logic        last;
        logic [63:0] data;
    } word_t;

    class PassRecord;
        int           id;
        bit           overwrite;
        int           channel;
        int           width;
        int           height;
        int           fault [2];
        logic [15:0]  act [];
        logic [191:0] grad [];
        logic [63:0]  result [3][STORE_WORDS];
        logic [31:0]  target [OUTPUTS];
        int           readouts_before;
        realtime      command_time;
        realtime      first_time [2];
        longint       first_cycle [2];
        longint       final_cycle [2];

        function new(input bit overwrite, input int channel, input int width, input int height);
            this.overwrite    = overwrite;
            this.channel      = channel;
            this.width        = width;
            this.height       = height;
            this.fault        = '{FAULT_NONE, FAULT_NONE};
            this.command_time = -1.0;
            this.first_time   = '{-1.0, -1.0};
            this.first_cycle  = '{-1, -1};
            this.final_cycle  = '{-1, -1};
        endfunction

        // planes
        function logic [15:0] random_value(input int low, input int high);
            return {1'($urandom), 8'($urandom_range(high, low)), 7'($urandom)};
        endfunction

        function logic [15:0] random_zero();
            case ($urandom_range(3, 0))
                0:       return 16'h0000;
                1:       return 16'h8000;
                default: return {1'($urandom), 8'h00, 7'($urandom)};
            endcase
        endfunction

        function logic [15:0] random_nonfinite();
            case ($urandom_range(4, 0))
                0:       return 16'h7F80;
                1:       return 16'hFF80;
                2:       return 16'h7FC0;
                3:       return 16'hFFC1;
                default: return {1'($urandom), 8'hFF, 7'($urandom_range(127, 1))};
            endcase
        endfunction

        function logic [15:0] data_value(input int kind, input bit gradient);
            int roll;

            roll = $urandom_range(99, 0);
            case (kind)
                DATA_ZERO:
                    return roll < (gradient ? 30 : 45) ? random_zero() : random_value(118, 136);
                DATA_RANGE:
                    if (roll < 30)
                        return random_value(1, 24);
                    else if (roll < 36)
                        return random_value(200, 254);
                    else
                        return random_value(110, 144);
                DATA_NONFINITE:
                    return roll < 10 ? random_zero() : random_value(118, 136);
                default:
                    return random_value(118, 136);
            endcase
        endfunction

        // Steps of one partial sum in a directed plane. In a round carry plane
        // every partial sum reaches 2^(exponent - 126) through rounding carries.
        function logic [15:0] step_value(input int kind, input int partial, input int step, input logic sign,
                                         input logic [7:0] scale, input logic [6:0] fraction, input int exponent);
            case (kind)
                DATA_EXPONENT_FOUR:
                    case (step)
                        0:       return {sign, 8'd5, 1'b1, fraction[5:0]};
                        1:       return {~sign, 8'd5, 7'd0};
                        default: ;
                    endcase
                DATA_STICKY:
                    case (step)
                        0:       return {sign, scale, 7'd0};
                        1:       return {sign, scale - 8'd18, 7'd0};
                        2:       return {sign, scale - 8'd23, 7'd0};
                        3:       return {sign, scale + 8'd6, 7'd0};
                        default: ;
                    endcase
                DATA_ROUND_CARRY:
                    if (partial < 2 || exponent < 26) begin
                        case (step)
                            0:       return {sign, 8'(exponent + 1), 7'd0};
                            1:       return {~sign, 8'(exponent - 23), 7'd0};
                            2:       return {sign, 8'(exponent - 24), fraction};
                            default: ;
                        endcase
                    end else begin
                        case (step)
                            0:       return {sign, 8'(exponent + 1), 7'd0};
                            1, 2:    return {~sign, 8'(exponent - 25), fraction};
                            default: ;
                        endcase
                    end
                DATA_LOW_CARRY:
                    case (step)
                        0:       return {sign, 8'd138, 7'd58};
                        1:       return {sign, 8'd132, 7'd87};
                        2:       return {sign, 8'd126, 7'd81};
                        default: ;
                    endcase
                default: ;
            endcase
            return 16'h0000;
        endfunction

        // Gradient words are built in locals because Verilator mishandles a
        // variable part-select written straight into a dynamic array of wide words.
        function void fill(input int kind, input int exponent = 0);
            int           pixels;
            int           position;
            int           channel;
            int           steps [4];
            logic [15:0]  value;
            logic [191:0] word;
            logic [191:0] pair;
            logic [11:0]  signs;
            logic [7:0]   scale [OUTPUTS];
            logic [6:0]   fraction [OUTPUTS];

            pixels = width * height;
            act    = new[pixels];
            grad   = new[pixels];
            for (int n = 0; n < pixels; n++) begin
                act[n] = data_value(kind, 1'b0);
                for (int o = 0; o < OUTPUTS; o++)
                    word[16 * o +: 16] = data_value(kind, 1'b1);
                grad[n] = word;
            end

            // one non-finite activation in a corner, and one in each half of the gradient channels
            if (kind == DATA_NONFINITE) begin
                if ($urandom_range(1, 0) == 1)
                    act[0] = random_nonfinite();
                else
                    act[pixels - 1] = random_nonfinite();
                for (int half = 0; half < 2; half++) begin
                    position                 = $urandom_range(pixels - 1, 0);
                    channel                  = half * OUTPUTS / 2 + $urandom_range(OUTPUTS / 2 - 1, 0);
                    word                     = grad[position];
                    word[16 * channel +: 16] = random_nonfinite();
                    grad[position]           = word;
                end
            end

            // Positions n and n + 4 share a partial sum, so opposite gradients
            // under equal activations cancel exactly.
            if (kind == DATA_CANCEL) begin
                for (int n = 0; n < pixels; n++)
                    act[n] = {1'b0, 8'($urandom_range(127, 126)), 7'd0};
                for (int y = 0; y < height; y++) begin
                    for (int x = 0; x + 4 < width; x++) begin
                        position = y * width + x;
                        if (x % 8 < 4) begin
                            act[position + 4] = act[position];
                            word = grad[position];
                            for (int o = 0; o < OUTPUTS; o++) begin
                                value = word[16 * o +: 16];
                                if (o >= OUTPUTS / 2)
                                    value = {value[15], 8'($urandom_range(190, 150)), value[6:0]};
                                word[16 * o +: 16] = value;
                                pair[16 * o +: 16] = value ^ 16'h8000;
                            end
                            grad[position]     = word;
                            grad[position + 4] = pair;
                        end
                    end
                end
            end

            // Zero and subnormal pixels against gradients of 2.0 or more. A zero
            // pixel read as a tiny normal would give a product in the normal range.
            if (kind == DATA_ZERO_PIXELS) begin
                for (int n = 0; n < pixels; n++) begin
                    act[n] = random_zero();
                    for (int o = 0; o < OUTPUTS; o++)
                        word[16 * o +: 16] = random_value(128, 254);
                    grad[n] = word;
                end
            end

            // Groups of four positions alternate between gradients of +-1.0 and
            // opposite ones below 2^-26, so a partial sum of 1.0 or 2.0 minus such
            // a product rounds back up with a carry out of the significand.
            if (kind == DATA_CARRY) begin
                signs = 12'($urandom);
                for (int n = 0; n < pixels; n++) begin
                    act[n] = 16'h3F80;
                    for (int o = 0; o < OUTPUTS; o++) begin
                        if ((n / 4) % 2 == 0)
                            word[16 * o +: 16] = {signs[o], 8'd127, 7'd0};
                        else
                            word[16 * o +: 16] = {~signs[o], 8'($urandom_range(100, 87)), 7'($urandom)};
                    end
                    grad[n] = word;
                end
            end

            // Positions n and n + 4 of a row carry -(1 + f) * 2^-126 and a smaller
            // +(1 + g) * 2^-126 under pixels of 1.0, so each partial sum of the
            // centre element ends as a negative subnormal flushed to -0.0.
            if (kind == DATA_NEGATIVE_ZERO) begin
                for (int n = 0; n < pixels; n++) begin
                    act[n]  = 16'h3F80;
                    grad[n] = {OUTPUTS{16'h8000}};
                end
                for (int y = 0; y < height; y++) begin
                    for (int x = 0; x + 4 < width; x++) begin
                        position = y * width + x;
                        if (x % 8 < 4) begin
                            for (int o = 0; o < OUTPUTS; o++) begin
                                value              = 16'($urandom_range(127, 1));
                                word[16 * o +: 16] = {1'b1, 8'd1, value[6:0]};
                                value              = 16'($urandom_range(int'(value) - 1, 0));
                                pair[16 * o +: 16] = {1'b0, 8'd1, value[6:0]};
                            end
                            grad[position]     = word;
                            grad[position + 4] = pair;
                        end
                    end
                end
            end

            // One pixel value, and gradients of zero except inside the plane, so
            // every element of every tile forms the same sums. The interior
            // positions of each partial sum carry its steps in raster order.
            if (kind == DATA_EXPONENT_FOUR || kind == DATA_STICKY || kind == DATA_ROUND_CARRY || kind == DATA_LOW_CARRY) begin
                signs = 12'($urandom);
                steps = '{0, 0, 0, 0};
                for (int o = 0; o < OUTPUTS; o++) begin
                    scale[o]    = 8'($urandom_range(180, 60));
                    fraction[o] = 7'($urandom);
                end
                // The low carry plane uses pixels of 173 * 2^-133 against gradients
                // of 186 * 2^4, 215 * 2^-2 and 209 * 2^-8, whose products sum to
                // 2^-114 - 3 * 2^-141, so the rounding carry starts from exponent field 12.
                for (int n = 0; n < pixels; n++) begin
                    act[n]  = kind == DATA_LOW_CARRY ? 16'h00AD : 16'h3F80;
                    grad[n] = '0;
                end
                for (int y = 1; y + 1 < height; y++) begin
                    for (int x = 1; x + 1 < width; x++) begin
                        position = y * width + x;
                        for (int o = 0; o < OUTPUTS; o++) begin
                            if (kind == DATA_ROUND_CARRY)
                                fraction[o] = 7'($urandom);
                            word[16 * o +: 16] = step_value(kind, position % 4, steps[position % 4], signs[o],
                                                            scale[o], fraction[o], exponent);
                        end
                        grad[position] = word;
                        steps[position % 4]++;
                    end
                end
                for (int o = 0; o < OUTPUTS; o++) begin
                    case (kind)
                        DATA_EXPONENT_FOUR: target[o] = {signs[o], 8'd6, fraction[o][5:0], 17'd0};
                        DATA_STICKY:        target[o] = {signs[o], scale[o] + 8'd8, 23'h02_0001};
                        DATA_LOW_CARRY:     target[o] = {signs[o], 8'd15, 23'd0};
                        default:            target[o] = {signs[o], 8'(exponent + 3), 23'd0};
                    endcase
                end
            end

            // One NaN pixel inside the plane, so every element takes exactly one
            // NaN product, and that against a finite nonzero gradient.
            if (kind == DATA_NAN_PIXEL) begin
                position      = $urandom_range(height - 2, 1) * width + $urandom_range(width - 2, 1);
                act[position] = {1'($urandom), 8'hFF, 7'($urandom_range(127, 1))};
                for (int o = 0; o < OUTPUTS; o++)
                    target[o] = CANONICAL_NAN;
            end
        endfunction

        function void compute();
            for (int ky = 0; ky < 3; ky++)
                for (int w = 0; w < STORE_WORDS; w++)
                    result[ky][w] = pass_word(act, grad, width, height, ky, w);
        endfunction

        // beat n of one stream, with its tlast fault if any
        function beat_t beat(input int s, input int n);
            beat_t value;
            int    pixels;

            pixels        = width * height;
            value         = '0;
            value.pass    = 32'(id);
            value.first   = n == 0;
            value.closing = n == pixels - 1;
            value.last    = n == pixels - 1;
            value.data    = s == ACT ? {176'd0, act[n]} : grad[n];
            if (fault[s] == FAULT_MISSING && n == pixels - 1) begin
                value.last  = 1'b0;
                value.fault = 1'b1;
            end
            if (fault[s] == FAULT_EARLY && n == pixels / 2 && n != pixels - 1) begin
                value.last  = 1'b1;
                value.fault = 1'b1;
            end
            return value;
        endfunction
    endclass

    // Expected store, by input channel, kernel row and word. A word is known
    // once an overwrite pass has written it.
    class StoreImage;
        logic [63:0] word  [CHANNELS][3][STORE_WORDS];
        bit          known [CHANNELS][3][STORE_WORDS];

        function new();
            foreach (known[c, ky, w]) begin
                known[c][ky][w] = 1'b0;
                word[c][ky][w]  = 64'd0;
            end
        endfunction

        function void apply(input PassRecord pass);
            for (int ky = 0; ky < 3; ky++) begin
                for (int w = 0; w < STORE_WORDS; w++) begin
                    if (pass.overwrite) begin
                        word[pass.channel][ky][w]  = pass.result[ky][w];
                        known[pass.channel][ky][w] = 1'b1;
                    end else if (known[pass.channel][ky][w]) begin
                        word[pass.channel][ky][w] = store_word_update(word[pass.channel][ky][w], pass.result[ky][w], 1'b0);
                    end
                end
            end
        endfunction

        function StoreImage copy();
            StoreImage image;

            image       = new;
            image.word  = word;
            image.known = known;
            return image;
        endfunction
    endclass

    class ReadoutRecord;
        int     id;
        int     first;
        int     last;
        int     hold_at;
        int     hold_cycles;
        bit     hold_done;
        int     mode_before;
        int     mode_after;
        longint first_valid_cycle;
        longint done_cycle;

        function new(input int first, input int last);
            this.first             = first;
            this.last              = last;
            this.hold_at           = -1;
            this.hold_cycles       = 0;
            this.hold_done         = 1'b0;
            this.mode_before       = READY_ALWAYS;
            this.mode_after        = READY_ALWAYS;
            this.first_valid_cycle = -1;
            this.done_cycle        = -1;
        endfunction
    endclass

    PassRecord    passes [int];
    ReadoutRecord readouts [int];
    int           next_pass    = 0;
    int           next_readout = 0;

    StoreImage    expected = new;

    // expected core status since the last core reset
    int           passes_accepted   = 0;
    int           readouts_accepted = 0;
    bit           fault_sent [2]    = '{1'b0, 1'b0};
    logic [31:0]  last_command      = 32'd0;
    realtime      core_rise_time    = 0.0;
    longint       ring_rise_edge    = 0;

    // ========================================================================
    // Core clock domain
    // ========================================================================

    longint core_cycle       = 0;
    int     core_rise_edges  = 0;
    int     core_fall_edges  = 0;
    int     core_quiet       = 0;
    bit     core_started     = 1'b0;

    // Outputs are not judged before the first reset has acted.
    always @(posedge clk) begin
        core_cycle++;
        if (!rst_n) begin
            core_fall_edges++;
            core_rise_edges = 0;
            if (core_fall_edges >= 4)
                core_started = 1'b1;
        end else begin
            core_rise_edges++;
            core_fall_edges = 0;
        end
    end

    // The core is in reset from the fourth edge after rst_n falls until the
    // fourth edge after it rises. The first three edges after the fall are
    // left unchecked because the reset is synchronized and then copied into
    // each region.
    function automatic bit core_in_reset();
        return core_fall_edges >= 4 || (core_rise_edges >= 1 && core_rise_edges <= 3);
    endfunction

    // ------------------------------------------------------------------------
    // Activation and gradient streams
    // ------------------------------------------------------------------------

    beat_t  stream_queue [2][$];
    beat_t  stream_beat [2];
    logic   stream_valid [2]      = '{1'b0, 1'b0};
    bit     stream_probing [2]    = '{1'b0, 1'b0};
    bit     stream_sent [2]       = '{1'b0, 1'b0};
    bit     stream_hold [2]       = '{1'b0, 1'b0};
    int     stream_stall [2]      = '{0, 0};
    longint stream_beats [2]      = '{0, 0};
    longint last_final_grad_cycle = -1;
    int     closed_pass           = -1;

    initial begin
        stream_beat[ACT]  = '0;
        stream_beat[GRAD] = '0;
    end

    assign act_tvalid  = stream_valid[ACT];
    assign act_tdata   = stream_beat[ACT].data[15:0];
    assign act_tlast   = stream_beat[ACT].last;
    assign grad_tvalid = stream_valid[GRAD];
    assign grad_tdata  = stream_beat[GRAD].data;
    assign grad_tlast  = stream_beat[GRAD].last;

    function automatic string stream_name(input int s);
        if (s == ACT)
            return "activation";
        return "gradient";
    endfunction

    function automatic void check_command_order(input PassRecord pass);
        for (int s = 0; s < 2; s++) begin
            if (pass.command_time >= 0.0 && pass.first_time[s] >= 0.0 && pass.first_time[s] <= pass.command_time)
                report($sformatf("pass %0d: %s stream took its first beat at %0t, before the ring sampled its command at %0t",
                                 pass.id, stream_name(s), pass.first_time[s], pass.command_time));
        end
    endfunction

    // Bookkeeping for a beat that transfers on the coming edge
    function automatic void beat_taken(input int s, input beat_t beat);
        PassRecord pass;
        longint    cycle;

        pass  = passes[int'(beat.pass)];
        cycle = core_cycle + 1;
        stream_beats[s]++;
        if (beat.fault)
            fault_sent[s] = 1'b1;

        if (beat.first) begin
            pass.first_cycle[s] = cycle;
            pass.first_time[s]  = $realtime + period_ns / 2.0;
            check_command_order(pass);
            if (s == GRAD && last_final_grad_cycle >= 0 && cycle - last_final_grad_cycle < 16)
                report($sformatf("pass %0d: first gradient beat %0d cycles after the previous pass took its last position, under 16",
                                 pass.id, cycle - last_final_grad_cycle));
        end

        if (beat.closing) begin
            pass.final_cycle[s] = cycle;
            if (s == GRAD) begin
                last_final_grad_cycle = cycle;
                closed_pass           = pass.id;
            end

            // Both streams stop one beat short while an earlier readout is waiting or running.
            if (pass.readouts_before > 0) begin
                ReadoutRecord earlier;
                earlier = readouts[pass.readouts_before - 1];
                if (earlier.done_cycle < 0 || earlier.done_cycle >= cycle)
                    report($sformatf("pass %0d took its last %s beat while readout %0d was still waiting or running",
                                     pass.id, stream_name(s), earlier.id));
            end
        end
    endfunction

    task automatic drive_stream(input int s, input logic ready);
        bit choose;

        // An offered beat stays until it transfers. A probe may be replaced.
        choose = !stream_valid[s] || stream_probing[s] || stream_sent[s];
        stream_sent[s] = 1'b0;
        if (choose) begin
            if (core_quiet > 0 || stream_hold[s]) begin
                stream_valid[s]   = 1'b0;
                stream_probing[s] = 1'b0;
            end else if (stream_queue[s].size() > 0) begin
                if ($urandom_range(99, 0) < stream_stall[s]) begin
                    stream_valid[s]   = 1'b0;
                    stream_probing[s] = 1'b0;
                end else begin
                    stream_beat[s]    = stream_queue[s][0];
                    stream_valid[s]   = 1'b1;
                    stream_probing[s] = 1'b0;
                end
            end else begin
                // junk that the engine must never take
                if (!stream_probing[s]) begin
                    stream_beat[s]      = '0;
                    stream_beat[s].data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
                    stream_beat[s].last = 1'($urandom);
                end
                stream_valid[s]   = 1'b1;
                stream_probing[s] = 1'b1;
            end
        end

        // transfer on the coming edge
        if (stream_valid[s] && ready === 1'b1) begin
            stream_sent[s] = 1'b1;
            if (stream_probing[s]) begin
                if (core_started)
                    report($sformatf("%s stream took a beat with no pass command for it",
                                     stream_name(s)));
                stream_probing[s] = 1'b0;
            end else begin
                void'(stream_queue[s].pop_front());
                beat_taken(s, stream_beat[s]);
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Readout
    // ------------------------------------------------------------------------

    word_t       readout_queue [$];
    int          ready_default     = READY_RANDOM;
    int          ready_hold        = 0;
    bit          rd_waiting        = 1'b0;
    logic [64:0] rd_offered        = 65'd0;
    bit          rd_stray_reported = 1'b0;

    function automatic logic choose_ready(input int mode);
        case (mode)
            READY_ALWAYS: return 1'b1;
            READY_TOGGLE: return !rd_tready;
            default:      return 1'($urandom_range(99, 0) < 60);
        endcase
    endfunction

    task automatic monitor_readout();
        ReadoutRecord record;
        bit           outstanding;
        word_t        expected;
        logic         ready;
        int           mode;

        outstanding = readout_queue.size() > 0;
        if (outstanding)
            record = readouts[int'(readout_queue[0].readout)];

        // held word
        if (rd_waiting && (rd_tvalid !== 1'b1 || {rd_tlast, rd_tdata} !== rd_offered))
            report($sformatf("readout word %h (last %b) changed or was withdrawn before it transferred",
                             rd_offered[63:0], rd_offered[64]));

        // stray word
        if (rd_tvalid === 1'b1 && !outstanding && core_quiet == 0 && core_started && !rd_stray_reported) begin
            report($sformatf("rd_tvalid high with no readout outstanding (data %h)", rd_tdata));
            rd_stray_reported = 1'b1;
        end

        // ready pattern
        mode = ready_default;
        if (outstanding) begin
            if (rd_tvalid === 1'b1 && record.first_valid_cycle < 0 && readout_queue[0].index == 0)
                record.first_valid_cycle = core_cycle;
            if (rd_tvalid === 1'b1 && !record.hold_done && int'(readout_queue[0].index) == record.hold_at) begin
                record.hold_done = 1'b1;
                ready_hold       = record.hold_cycles;
            end
            mode = (record.hold_at >= 0 && int'(readout_queue[0].index) >= record.hold_at) ? record.mode_after
                                                                                          : record.mode_before;
        end
        if (core_quiet > 0) begin
            ready = 1'b0;
        end else if (ready_hold > 0) begin
            ready = 1'b0;
            ready_hold--;
        end else begin
            ready = choose_ready(mode);
        end
        rd_tready = ready;

        // transfer on the coming edge
        rd_waiting = rd_tvalid === 1'b1 && !ready && core_started && core_quiet == 0;
        rd_offered = {rd_tlast, rd_tdata};
        if (rd_tvalid === 1'b1 && ready && outstanding) begin
            expected = readout_queue.pop_front();
            if (rd_tlast !== expected.last)
                report($sformatf("readout %0d word %0d: rd_tlast %b, expected %b",
                                 record.id, expected.index, rd_tlast, expected.last));
            if (expected.known) begin
                words_compared++;
                if (rd_tdata !== expected.data)
                    report($sformatf("readout %0d word %0d (channel %0d, row %0d, word %0d): got %h, expected %h",
                                     record.id, expected.index,
                                     readout_channel(record.first, int'(expected.index)),
                                     readout_row(int'(expected.index)), readout_word(int'(expected.index)),
                                     rd_tdata, expected.data));
            end else begin
                words_skipped++;
            end
            if (expected.last) begin
                record.done_cycle = core_cycle + 1;
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Core clock process
    // ------------------------------------------------------------------------

    // Inputs change and outputs are read on the falling edge, so every
    // transfer below is the one that happens on the next rising edge.
    always @(negedge clk) begin
        if (core_in_reset()) begin
            if (act_tready !== 1'b0 || grad_tready !== 1'b0 || rd_tvalid !== 1'b0)
                report($sformatf("core in reset, but act_tready %b, grad_tready %b, rd_tvalid %b",
                                 act_tready, grad_tready, rd_tvalid));
        end
        monitor_readout();
        drive_stream(ACT, act_tready);
        drive_stream(GRAD, grad_tready);
        if (core_quiet > 0)
            core_quiet--;
    end

    // ========================================================================
    // Ring clock domain
    // ========================================================================

    localparam int RING_ACTIVE = 0;
    localparam int RING_RESET  = 1;
    localparam int RING_UNSURE = 2;

    longint      ring_edge           = 0;
    int          ring_rise_edges     = 0;
    int          ring_fall_edges     = 0;
    int          ring_core_fall      = 0;
    logic [44:0] ring_sampled        = 45'd0;
    int          ring_sampled_state  = RING_UNSURE;
    bit          ring_sampled_core   = 1'b0;
    realtime     ring_sampled_time   = 0.0;
    int          ring_filler_percent = 25;

    always @(posedge ring_clk) begin
        ring_edge++;
        if (!ring_rst_n) begin
            ring_fall_edges++;
            ring_rise_edges = 0;
        end else begin
            ring_rise_edges++;
            ring_fall_edges = 0;
        end
        ring_core_fall = rst_n ? 0 : ring_core_fall + 1;

        ring_sampled      = {ring_in_valid, ring_in_data};
        ring_sampled_time = $realtime;
        ring_sampled_core = ring_core_fall >= 3;
        if (!ring_rst_n)
            ring_sampled_state = ring_fall_edges >= 3 ? RING_RESET : RING_UNSURE;
        else if (ring_rise_edges <= 2)
            ring_sampled_state = RING_RESET;
        else if (ring_rise_edges == 3)
            ring_sampled_state = RING_UNSURE;
        else
            ring_sampled_state = RING_ACTIVE;
    end

    // ------------------------------------------------------------------------
    // Ring output check
    // ------------------------------------------------------------------------

    function automatic void check_ring_output();
        logic [43:0] packet;

        packet = ring_sampled[43:0];
        case (ring_sampled_state)
            RING_ACTIVE: begin
                if (!ring_sampled[44]) begin
                    if (ring_out_valid !== 1'b0)
                        report("ring_out_valid high one cycle after an empty ring cycle");
                end else if (!packet[43] && packet[41:40] == NODE) begin
                    if (ring_out_valid !== 1'b1 || ring_out_data[43] !== 1'b1 || ring_out_data[42:32] !== packet[42:32])
                        report($sformatf("request %h answered as %b/%h", packet, ring_out_valid, ring_out_data));
                end else begin
                    if (ring_out_valid !== 1'b1 || ring_out_data !== packet)
                        report($sformatf("packet %h not passed on unchanged (got %b/%h)", packet, ring_out_valid, ring_out_data));
                end
            end
            RING_RESET: begin
                if (ring_out_valid !== 1'b0)
                    report($sformatf("ring_out_valid high after a packet that arrived in ring reset (got %h)", ring_out_data));
            end
            default: ;
        endcase
    endfunction

    // ------------------------------------------------------------------------
    // Ring master
    // ------------------------------------------------------------------------

    bit          request_pending = 1'b0;
    logic [43:0] request_packet  = 44'd0;
    bit          request_retry   = 1'b0;
    longint      request_edge    = 0;
    bit          request_flight  = 1'b0;
    bit          request_done    = 1'b0;
    int          request_tries   = 0;
    int          request_limit   = 3000;
    logic        reply_valid     = 1'b0;
    logic [43:0] reply_packet    = 44'd0;
    realtime     reply_time      = 0.0;
    longint      ring_ready_edge = 1 << 30;
    bit          filler_block    = 1'b0;

    function automatic logic [43:0] filler_packet();
        logic [43:0] packet;

        packet = {12'($urandom), $urandom};
        if (!packet[43] && packet[41:40] == NODE)
            packet[41:40] = NODE ^ 2'd1;
        return packet;
    endfunction

    function automatic bit filler_allowed();
        if (filler_block)
            return 1'b0;
        if (!ring_rst_n)
            return ring_fall_edges >= 3;
        return ring_edge + 1 >= ring_ready_edge;
    endfunction

    always @(negedge ring_clk) begin
        bit resend;

        check_ring_output();

        // reply to the request sampled on the last edge
        resend = 1'b0;
        if (request_flight) begin
            request_flight = 1'b0;
            request_tries++;
            if (ring_sampled_core && request_packet[42] && request_packet[39:32] == 8'h00 &&
                ring_out_valid === 1'b1 && ring_out_data[31:0] !== 32'd0)
                report("CMD write accepted while rst_n was low");
            if (request_retry && ring_out_valid === 1'b1 && ring_out_data[31:0] === 32'd0 && request_tries < request_limit)
                resend = 1'b1;
            else begin
                reply_valid  = ring_out_valid;
                reply_packet = ring_out_data;
                reply_time   = ring_sampled_time;
                request_done = 1'b1;
            end
        end

        // drive the next cycle
        ring_in_valid = 1'b0;
        ring_in_data  = filler_packet();
        if (resend) begin
            ring_in_valid  = 1'b1;
            ring_in_data   = request_packet;
            request_flight = 1'b1;
        end else if (request_pending && request_edge != 0 && ring_edge + 1 > request_edge) begin
            report($sformatf("ring request missed its edge %0d", request_edge));
            request_pending = 1'b0;
            reply_valid     = 1'b0;
            request_done    = 1'b1;
        end else if (request_pending && ring_rst_n &&
                     (request_edge != 0 ? ring_edge + 1 == request_edge : ring_edge + 1 >= ring_ready_edge)) begin
            ring_in_valid   = 1'b1;
            ring_in_data    = request_packet;
            request_pending = 1'b0;
            request_flight  = 1'b1;
        end else if (filler_allowed() && $urandom_range(99, 0) < ring_filler_percent) begin
            ring_in_valid = 1'b1;
        end
    end

    // The host side is one class, so that each of its tasks is compiled once
    // instead of being copied into every caller.
    class Host;

        // ====================================================================
        // Register access
        // ====================================================================

        localparam logic [7:0] CMD    = 8'h00;
        localparam logic [7:0] STATUS = 8'h01;

        task ring_transfer(input logic [43:0] packet, input bit retry, input longint at_edge,
                           output bit answered, output logic [31:0] data);
            request_packet  = packet;
            request_retry   = retry;
            request_edge    = at_edge;
            request_tries   = 0;
            request_done    = 1'b0;
            request_pending = 1'b1;
            wait (request_done);
            answered = reply_valid === 1'b1 && reply_packet[43] === 1'b1;
            data     = reply_packet[31:0];
        endtask

        function logic [43:0] request(input bit write, input logic [7:0] address, input logic [31:0] data);
            return {1'b0, write, NODE, address, data};
        endfunction

        task register_read(input logic [7:0] address, output logic [31:0] data);
            bit answered;

            ring_transfer(request(1'b0, address, 32'd0), 1'b0, 0, answered, data);
            if (!answered)
                report($sformatf("no response to a read of address %h", address));
        endtask

        task register_write(input logic [7:0] address, input logic [31:0] value, output logic [31:0] data);
            bit answered;

            ring_transfer(request(1'b1, address, value), 1'b0, 0, answered, data);
            if (!answered)
                report($sformatf("no response to a write of address %h", address));
        endtask

        task check_command_register();
            logic [31:0] data;

            register_read(CMD, data);
            if (data !== last_command)
                report($sformatf("CMD reads %h, last accepted command was %h", data, last_command));
        endtask

        // one CMD write, no retry
        task command_try(input logic [31:0] word, output bit accepted);
            logic [31:0] data;

            register_write(CMD, word, data);
            if (data !== 32'd0 && data !== 32'd1)
                report($sformatf("CMD write of %h answered %h, neither 0 nor 1", word, data));
            accepted = data === 32'd1;
            if (accepted)
                last_command = word;
        endtask

        // CMD write, repeated each ring cycle until accepted
        task command_issue(input logic [31:0] word);
            bit          answered;
            logic [31:0] data;

            ring_transfer(request(1'b1, CMD, word), 1'b1, 0, answered, data);
            if (!answered || data !== 32'd1) begin
                report($sformatf("command %h not accepted after %0d tries", word, request_tries));
                finish_run();
            end
            last_command = word;
        endtask

        task read_status(output logic [31:0] status);
            register_read(STATUS, status);
            if (status[30:20] != 11'd0)
                report($sformatf("STATUS %h has bits 30:20 set", status));
            if (!status[31] && (status[17:0] != 18'd0 || status[19]))
                report($sformatf("STATUS %h is not valid but has bits 17:0 or 19 set", status));
            if (status[31]) begin
                if (int'(status[7:0]) > passes_accepted % 256 && passes_accepted < 256)
                    report($sformatf("STATUS shows %0d folded passes, only %0d were accepted", status[7:0], passes_accepted));
                if (int'(status[15:8]) > readouts_accepted % 256 && readouts_accepted < 256)
                    report($sformatf("STATUS shows %0d readouts, only %0d were accepted", status[15:8], readouts_accepted));
                if (status[16] && !fault_sent[ACT])
                    report("STATUS activation tlast flag set with no faulty beat sent");
                if (status[17] && !fault_sent[GRAD])
                    report("STATUS gradient tlast flag set with no faulty beat sent");
            end
        endtask

        // Poll STATUS until every accepted command has completed
        task wait_idle(input real limit_us);
            logic [31:0] status;
            realtime     limit;

            limit = $realtime + limit_us * 1000.0;
            forever begin
                read_status(status);
                if (status[31] && status[7:0] == 8'(passes_accepted) && status[15:8] == 8'(readouts_accepted) &&
                    !status[18] && !status[19] && stream_queue[ACT].size() == 0 && stream_queue[GRAD].size() == 0 &&
                    readout_queue.size() == 0)
                    break;
                if ($realtime > limit) begin
                    report($sformatf("engine not idle after %0.1f us: STATUS %h, %0d passes and %0d readouts accepted, %0d/%0d beats and %0d words left",
                                     limit_us, status, passes_accepted, readouts_accepted,
                                     stream_queue[ACT].size(), stream_queue[GRAD].size(), readout_queue.size()));
                    finish_run();
                end
            end
            if (status[16] !== fault_sent[ACT] || status[17] !== fault_sent[GRAD])
                report($sformatf("STATUS tlast flags %b%b, beats with a tlast fault sent %b%b",
                                 status[17], status[16], fault_sent[GRAD], fault_sent[ACT]));
        endtask

        // Poll STATUS until a bit reaches a value
        task wait_status_bit(input int index, input bit value, input real limit_us);
            logic [31:0] status;
            realtime     limit;

            limit = $realtime + limit_us * 1000.0;
            forever begin
                read_status(status);
                if (status[index] === value)
                    break;
                if ($realtime > limit) begin
                    report($sformatf("STATUS bit %0d not %b after %0.1f us (STATUS %h)", index, value, limit_us, status));
                    break;
                end
            end
        endtask

        // ====================================================================
        // Commands
        // ====================================================================

        function logic [31:0] pass_command(input PassRecord pass);
            return {pass.overwrite ? 2'd1 : 2'd0, 4'(pass.channel), 9'(pass.width - 1), 10'(pass.height - 1), 7'd0};
        endfunction

        function logic [31:0] readout_command(input int first, input int last);
            return {2'd2, 4'(first), 4'(last), 22'd0};
        endfunction

        function PassRecord make_pass(input bit overwrite, input int channel, input int width,
                                      input int height, input int kind, input int exponent = 0);
            PassRecord pass;

            pass = new(overwrite, channel, width, height);
            pass.fill(kind, exponent);
            return pass;
        endfunction

        // Results and beats of a pass, queued before its command is sent
        function void prepare_pass(input PassRecord pass);
            pass.id         = next_pass++;
            passes[pass.id] = pass;
            pass.compute();
            for (int s = 0; s < 2; s++)
                for (int n = 0; n < pass.width * pass.height; n++)
                    stream_queue[s].push_back(pass.beat(s, n));
        endfunction

        task run_pass(input PassRecord pass);
            prepare_pass(pass);
            pass.readouts_before = next_readout;
            command_issue(pass_command(pass));
            pass.command_time = reply_time;
            check_command_order(pass);
            passes_accepted++;
            expected.apply(pass);
        endtask

        function void prepare_readout(input ReadoutRecord record);
            word_t word;
            int    channel;
            int    row;
            int    index;

            record.id          = next_readout++;
            readouts[record.id] = record;
            for (index = 0; index < readout_length(record.first, record.last); index++) begin
                channel      = readout_channel(record.first, index);
                row          = readout_row(index);
                word         = '0;
                word.readout = 32'(record.id);
                word.index   = 32'(index);
                word.known   = expected.known[channel][row][readout_word(index)];
                word.data    = expected.word[channel][row][readout_word(index)];
                word.last    = index == readout_length(record.first, record.last) - 1;
                readout_queue.push_back(word);
            end
        endfunction

        task run_readout(input ReadoutRecord record);
            prepare_readout(record);
            command_issue(readout_command(record.first, record.last));
            readouts_accepted++;
        endtask

        task readout(input int first, input int last);
            ReadoutRecord record;

            record = new(first, last);
            record.mode_before = ready_default;
            record.mode_after  = ready_default;
            run_readout(record);
        endtask

        // One result of a kernel row, by kernel column and output channel
        function logic [31:0] row_result(input logic [63:0] words [STORE_WORDS], input int kx, input int output_channel);
            int index;

            index = 9 * (output_channel / 3) + 3 * kx + output_channel % 3;
            return words[index / 2][32 * (index % 2) +: 32];
        endfunction

        // Every result of a directed plane must be the one that it was built for.
        function void check_target(input PassRecord pass, input string name);
            logic [31:0] entry;

            for (int ky = 0; ky < 3; ky++) begin
                for (int kx = 0; kx < 3; kx++) begin
                    for (int o = 0; o < OUTPUTS; o++) begin
                        entry = row_result(pass.result[ky], kx, o);
                        if (entry !== pass.target[o])
                            report($sformatf("%s plane gives %h for kernel row %0d, column %0d, output channel %0d, built for %h",
                                             name, entry, ky, kx, o, pass.target[o]));
                    end
                end
            end
        endfunction

        // A pass behind a held readout must come to its last activation beat
        // while the readout still holds it. A pass one pixel wide must come to
        // its last gradient beat as well, because that stream is only two
        // beats behind.
        task run_held_pass(input ReadoutRecord record, input PassRecord pass);
            int grad_left;

            grad_left = pass.width == 1 ? 1 : pass.width * pass.height;
            run_pass(pass);
            wait ((stream_queue[ACT].size() <= 1 && stream_queue[GRAD].size() <= grad_left) || record.done_cycle >= 0);
            if (record.done_cycle >= 0)
                report($sformatf("readout %0d ended before pass %0d behind it reached its last beats, so the held case was not reached",
                                 record.id, pass.id));
        endtask

        // Drop a readout that never ran
        function void drop_readout(input ReadoutRecord record);
            while (readout_queue.size() > 0 && int'(readout_queue[$].readout) == record.id)
                void'(readout_queue.pop_back());
            record.done_cycle = core_cycle;
            readouts_accepted--;
        endfunction

        task wait_beats(input int s, input longint count);
            wait (stream_beats[s] >= count);
        endtask

        // ====================================================================
        // Resets
        // ====================================================================

        // The store is kept, so the caller restores the expected store itself.
        task core_reset_pulse(input real low_ns);
            @(negedge clk);
            rst_n      = 1'b0;
            core_quiet = 4;
            stream_queue[ACT].delete();
            stream_queue[GRAD].delete();
            stream_valid[ACT]  = 1'b0;
            stream_valid[GRAD] = 1'b0;
            foreach (readouts[id])
                if (readouts[id].done_cycle < 0)
                    readouts[id].done_cycle = core_cycle;
            readout_queue.delete();
            rd_waiting            = 1'b0;
            passes_accepted       = 0;
            readouts_accepted     = 0;
            fault_sent            = '{1'b0, 1'b0};
            last_final_grad_cycle = -1;

            #(low_ns);
            @(negedge clk);
            rst_n          = 1'b1;
            core_rise_time = $realtime;
        endtask

        // No packet may reach the ring before the fourth edge after the release,
        // so filler traffic stops one cycle ahead of it.
        task ring_release();
            filler_block = 1'b1;
            @(negedge ring_clk);
            ring_rst_n      = 1'b1;
            ring_rise_edge  = ring_edge;
            ring_ready_edge = ring_edge + 4;
            last_command    = 32'd0;
            filler_block    = 1'b0;
        endtask

        task ring_reset_pulse(input int low_cycles);
            @(negedge ring_clk);
            ring_rst_n      = 1'b0;
            ring_ready_edge = 1 << 30;
            repeat (low_cycles - 1) @(negedge ring_clk);
            ring_release();
        endtask

        // ====================================================================
        // Tests
        // ====================================================================

        // --------------------------------------------------------------------
        // workload
        // --------------------------------------------------------------------

        task test_workload();
            PassRecord    pass [4];
            ReadoutRecord record;
            longint       pass_cycles;

            stream_stall  = '{0, 0};
            ready_default = READY_ALWAYS;

            pass[0] = make_pass(1'b1, 3, 56, 56, DATA_NORMAL);
            pass[1] = make_pass(1'b0, 3, 56, 56, DATA_NORMAL);
            pass[2] = make_pass(1'b1, 4, 56, 56, DATA_NORMAL);
            pass[3] = make_pass(1'b0, 4, 56, 56, DATA_NORMAL);
            for (int i = 0; i < 4; i++)
                run_pass(pass[i]);
            record = new(3, 4);
            run_readout(record);
            if (pass[3].final_cycle[GRAD] >= 0)
                report("workload readout was commanded after its pass had ended");
            wait_idle(30.0);

            for (int i = 1; i < 4; i++)
                if (pass[i].first_cycle[ACT] - pass[i - 1].first_cycle[ACT] > 56 * 56 + 57)
                    $display("note: pass %0d started %0d cycles after pass %0d", i,
                             pass[i].first_cycle[ACT] - pass[i - 1].first_cycle[ACT], i - 1);
            pass_cycles = record.first_valid_cycle - pass[3].first_cycle[ACT];
            $display("FIGURE pass_cycles %0d", pass_cycles);
            $display("FIGURE slots %0d", pass[3].first_cycle[ACT] - pass[2].first_cycle[ACT]);
            if (pass_cycles > 3291 || pass_cycles <= 0)
                report($sformatf("pass_cycles %0d over the limit of 3291", pass_cycles));
        endtask

        // --------------------------------------------------------------------
        // stalls
        // --------------------------------------------------------------------

        task test_stalls();
            int sizes [5][2] = '{'{5, 7}, '{13, 4}, '{24, 6}, '{3, 3}, '{9, 9}};

            stream_stall  = '{35, 50};
            ready_default = READY_RANDOM;
            for (int i = 0; i < 5; i++)
                run_pass(make_pass(1'b1, i, sizes[i][0], sizes[i][1], DATA_NORMAL));
            readout(0, 2);
            stream_stall = '{60, 10};
            for (int i = 0; i < 5; i++)
                run_pass(make_pass(1'b0, 4 - i, sizes[i][1], sizes[i][0], DATA_NORMAL));
            stream_stall = '{10, 70};
            run_pass(make_pass(1'b0, 2, 17, 5, DATA_NORMAL));
            readout(0, 4);
            wait_idle(15.0);
        endtask

        // --------------------------------------------------------------------
        // modes
        // --------------------------------------------------------------------

        task test_modes();
            ready_default = READY_RANDOM;
            stream_stall  = '{5, 5};

            // one channel: overwrite, accumulate, overwrite, accumulate
            run_pass(make_pass(1'b1, 5, 8, 6, DATA_NORMAL));
            run_pass(make_pass(1'b0, 5, 8, 6, DATA_NORMAL));
            readout(5, 5);
            run_pass(make_pass(1'b1, 5, 6, 5, DATA_NORMAL));
            readout(5, 5);
            run_pass(make_pass(1'b0, 5, 7, 7, DATA_NORMAL));

            // back to back, each on another channel or mode
            stream_stall = '{0, 0};
            run_pass(make_pass(1'b1, 6, 16, 8, DATA_NORMAL));
            run_pass(make_pass(1'b0, 5, 9, 9, DATA_NORMAL));
            run_pass(make_pass(1'b1, 7, 30, 3, DATA_NORMAL));
            run_pass(make_pass(1'b0, 6, 16, 4, DATA_NORMAL));
            run_pass(make_pass(1'b1, 8, 20, 6, DATA_NORMAL));
            run_pass(make_pass(1'b0, 7, 12, 5, DATA_NORMAL));
            run_pass(make_pass(1'b0, 8, 15, 15, DATA_NORMAL));
            run_pass(make_pass(1'b1, 5, 15, 15, DATA_NORMAL));
            readout(5, 8);
            wait_idle(15.0);
        endtask

        // --------------------------------------------------------------------
        // backpressure
        // --------------------------------------------------------------------

        task test_backpressure();
            ReadoutRecord record;

            ready_default = READY_ALWAYS;
            run_pass(make_pass(1'b1, 8, 6, 6, DATA_NORMAL));
            run_pass(make_pass(1'b1, 9, 5, 4, DATA_NORMAL));
            run_pass(make_pass(1'b1, 10, 4, 7, DATA_NORMAL));
            wait_idle(20.0);

            // toggling, then low for 1,000 cycles, then random
            record             = new(8, 10);
            record.mode_before = READY_TOGGLE;
            record.hold_at     = 41;
            record.hold_cycles = 1000;
            record.mode_after  = READY_RANDOM;
            run_readout(record);
            wait_idle(20.0);

            // low before the first word, then toggling, with a pass behind it
            record             = new(9, 10);
            record.mode_before = READY_ALWAYS;
            record.hold_at     = 0;
            record.hold_cycles = 300;
            record.mode_after  = READY_TOGGLE;
            run_readout(record);
            run_held_pass(record, make_pass(1'b0, 9, 5, 5, DATA_NORMAL));

            // long stall in the middle of the last channel, with a narrow pass behind it
            record             = new(10, 10);
            record.mode_before = READY_RANDOM;
            record.hold_at     = 20;
            record.hold_cycles = 1000;
            record.mode_after  = READY_ALWAYS;
            run_readout(record);
            run_held_pass(record, make_pass(1'b1, 11, 1, 65, DATA_NORMAL));
            readout(9, 11);
            wait_idle(20.0);
        endtask

        // --------------------------------------------------------------------
        // small
        // --------------------------------------------------------------------

        task test_small();
            ReadoutRecord record;

            ready_default = READY_ALWAYS;
            run_pass(make_pass(1'b1, 0, 1, 1, DATA_NORMAL));
            run_pass(make_pass(1'b1, 1, 2, 2, DATA_NORMAL));

            // readout held for 1,000 cycles with small passes behind it
            record             = new(0, 1);
            record.hold_at     = 0;
            record.hold_cycles = 1000;
            run_readout(record);
            run_pass(make_pass(1'b1, 2, 4, 4, DATA_NORMAL));
            run_pass(make_pass(1'b1, 3, 7, 7, DATA_NORMAL));
            run_pass(make_pass(1'b0, 1, 2, 2, DATA_NORMAL));
            run_pass(make_pass(1'b0, 2, 4, 4, DATA_NORMAL));
            readout(0, 3);

            // back-to-back 7x7 and 1x1
            run_pass(make_pass(1'b0, 3, 7, 7, DATA_NORMAL));
            run_pass(make_pass(1'b0, 3, 1, 1, DATA_NORMAL));
            run_pass(make_pass(1'b0, 0, 7, 7, DATA_NORMAL));
            run_pass(make_pass(1'b0, 0, 1, 1, DATA_NORMAL));
            run_pass(make_pass(1'b1, 2, 1, 1, DATA_NORMAL));
            run_pass(make_pass(1'b0, 2, 7, 7, DATA_NORMAL));
            run_pass(make_pass(1'b0, 1, 2, 2, DATA_NORMAL));
            run_pass(make_pass(1'b0, 1, 1, 1, DATA_NORMAL));
            readout(0, 3);
            wait_idle(15.0);
        endtask

        // --------------------------------------------------------------------
        // wide
        // --------------------------------------------------------------------

        task test_wide();
            ready_default = READY_RANDOM;
            stream_stall  = '{3, 3};
            run_pass(make_pass(1'b1, 9, 1, 3, DATA_NORMAL));
            run_pass(make_pass(1'b1, 10, 7, 2, DATA_NORMAL));
            run_pass(make_pass(1'b1, 11, 511, 2, DATA_NORMAL));
            run_pass(make_pass(1'b1, 12, 512, 2, DATA_NORMAL));
            run_pass(make_pass(1'b0, 9, 1, 2, DATA_NORMAL));
            run_pass(make_pass(1'b0, 10, 7, 3, DATA_NORMAL));
            run_pass(make_pass(1'b0, 11, 511, 3, DATA_NORMAL));
            run_pass(make_pass(1'b1, 13, 33, 2, DATA_NORMAL));
            readout(9, 13);
            wait_idle(15.0);
        endtask

        // --------------------------------------------------------------------
        // core_reset
        // --------------------------------------------------------------------

        task test_core_reset();
            PassRecord   pass;
            PassRecord   waiting;
            StoreImage   saved;
            logic [31:0] status;
            logic [31:0] word;
            bit          answered;
            logic [31:0] data;

            ready_default = READY_RANDOM;
            run_pass(make_pass(1'b1, 1, 6, 5, DATA_NORMAL));
            run_pass(make_pass(1'b1, 2, 5, 4, DATA_NORMAL));
            readout(1, 2);
            wait_idle(20.0);

            // rst_n alone in mid-pass
            saved        = expected.copy();
            stream_stall = '{20, 20};
            pass = make_pass(1'b0, 2, 12, 10, DATA_NORMAL);
            run_pass(pass);
            wait_beats(GRAD, stream_beats[GRAD] + 40);
            core_reset_pulse(50.0);
            expected    = saved.copy();
            repeat (300) @(negedge clk);
            wait_idle(10.0);
            check_command_register();

            // rst_n alone in mid-handshake, behind a pass that holds the core
            stream_hold = '{1'b1, 1'b1};
            run_pass(make_pass(1'b1, 3, 4, 4, DATA_NORMAL));
            waiting = make_pass(1'b0, 1, 5, 5, DATA_NORMAL);
            run_pass(waiting);
            wait_status_bit(18, 1'b1, 5.0);
            core_reset_pulse(45.0);
            expected    = saved.copy();
            stream_hold = '{1'b0, 1'b0};
            repeat (300) @(negedge clk);
            wait_idle(10.0);

            // rst_n alone just after the ring took a command from an idle core
            stream_hold = '{1'b1, 1'b1};
            pass = make_pass(1'b1, 4, 3, 3, DATA_NORMAL);
            fork
                begin
                    wait (request_flight);
                    @(posedge ring_clk);
                    #1.0;
                    core_reset_pulse(40.0);
                end
            join_none
            ring_transfer(request(1'b1, CMD, pass_command(pass)), 1'b0, 0, answered, data);
            if (!answered || data !== 32'd1)
                report($sformatf("CMD write to an idle engine answered %b/%h", answered, data));
            else
                last_command = pass_command(pass);
            wait (rst_n === 1'b0);
            wait (rst_n === 1'b1);
            stream_hold = '{1'b0, 1'b0};
            repeat (300) @(negedge clk);
            wait_idle(10.0);

            // The first command after rst_n rises is retried each ring cycle from the
            // fourth ring edge of the reset on, when the crossing is surely in reset.
            pass = make_pass(1'b1, 5, 6, 6, DATA_NORMAL);
            fork
                core_reset_pulse(60.0);
            join_none
            wait (rst_n === 1'b0);
            repeat (4) @(negedge ring_clk);
            stream_stall = '{0, 0};
            prepare_pass(pass);
            pass.readouts_before = next_readout;
            ring_transfer(request(1'b1, CMD, pass_command(pass)), 1'b1, 0, answered, data);
            if (!answered || data !== 32'd1) begin
                report("first CMD write after a core reset never accepted");
                finish_run();
            end
            if (reply_time < core_rise_time)
                report("CMD write accepted before rst_n rose");
            else
                $display("first CMD write after the core reset accepted %0.3f ns after rst_n rose", reply_time - core_rise_time);
            if (reply_time - core_rise_time > 40.0 + 3.0 * period_ns)
                report($sformatf("first CMD write after rst_n rose accepted %0.3f ns later, over four ring cycles and the core synchronizer",
                                 reply_time - core_rise_time));
            last_command      = pass_command(pass);
            pass.command_time = reply_time;
            check_command_order(pass);
            passes_accepted++;
            expected.apply(pass);

            // a normal pass and a readout after it
            run_pass(make_pass(1'b1, 6, 7, 5, DATA_NORMAL));
            readout(1, 6);
            wait_idle(20.0);
            read_status(status);
            register_read(CMD, word);
            if (word !== last_command)
                report($sformatf("CMD reads %h after the core resets, last accepted %h", word, last_command));
        endtask

        // --------------------------------------------------------------------
        // ring_reset
        // --------------------------------------------------------------------

        task test_ring_reset();
            PassRecord    pass;
            ReadoutRecord record;
            logic [31:0]  data;
            bit           answered;
            int           offsets [4] = '{0, 25, 50, 75};
            int           pass_id;

            ready_default = READY_RANDOM;
            run_pass(make_pass(1'b1, 9, 6, 6, DATA_NORMAL));
            wait_idle(20.0);

            // ring_rst_n alone in mid-pass
            stream_stall = '{30, 30};
            run_pass(make_pass(1'b0, 9, 16, 12, DATA_NORMAL));
            wait_beats(ACT, stream_beats[ACT] + 50);
            ring_reset_pulse(6);
            if (stream_queue[GRAD].size() == 0)
                report("pass ended before the ring reset, so the mid-pass case was not reached");
            ring_transfer(request(1'b0, CMD, 32'd0), 1'b0, ring_rise_edge + 4, answered, data);
            if (!answered)
                report("no response to the first packet on the fourth edge after ring_rst_n rose");
            else if (data !== 32'd0)
                report($sformatf("CMD reads %h after a ring reset", data));
            wait_idle(20.0);
            readout(9, 9);
            wait_idle(20.0);

            // ring_rst_n alone while a readout waits behind a held pass
            stream_stall = '{0, 0};
            stream_hold  = '{1'b1, 1'b1};
            run_pass(make_pass(1'b1, 10, 5, 5, DATA_NORMAL));
            record = new(9, 10);
            run_readout(record);
            wait_status_bit(18, 1'b1, 5.0);
            ring_reset_pulse(5);
            drop_readout(record);
            ring_transfer(request(1'b0, STATUS, 32'd0), 1'b0, ring_rise_edge + 4, answered, data);
            if (!answered)
                report("no response to the first packet on the fourth edge after ring_rst_n rose");
            else if (data[18])
                report($sformatf("STATUS %h shows a waiting command after a ring reset", data));
            check_command_register();
            stream_hold = '{1'b0, 1'b0};
            wait_idle(20.0);
            repeat (400) @(negedge clk);
            wait_idle(10.0);
            readout(9, 10);
            wait_idle(20.0);

            // ring_rst_n alone close to the end of a fold
            foreach (offsets[i]) begin
                pass = make_pass(1'b1, 11, 4, 4, DATA_NORMAL);
                run_pass(pass);
                pass_id = pass.id;
                wait (closed_pass >= pass_id);
                #(offsets[i]);
                ring_reset_pulse(4);
                ring_transfer(request(1'b0, STATUS, 32'd0), 1'b0, ring_rise_edge + 4, answered, data);
                if (!answered)
                    report("no response to the first packet on the fourth edge after ring_rst_n rose");
                wait_idle(10.0);
            end
            readout(9, 11);
            wait_idle(20.0);
        endtask

        // --------------------------------------------------------------------
        // commands
        // --------------------------------------------------------------------

        task test_commands();
            logic [7:0]   unused [6] = '{8'h02, 8'h03, 8'h10, 8'h7F, 8'h80, 8'hFF};
            logic [31:0]  data;
            logic [31:0]  status_before;
            logic [31:0]  status_after;
            bit           accepted;
            PassRecord    pass;
            PassRecord    refused;
            ReadoutRecord record;

            ready_default = READY_RANDOM;
            wait_idle(10.0);

            // unused addresses
            foreach (unused[i]) begin
                register_read(unused[i], data);
                if (data !== 32'd0)
                    report($sformatf("read of unused address %h returned %h", unused[i], data));
                register_write(unused[i], $urandom, data);
                if (data !== 32'd0)
                    report($sformatf("write to unused address %h answered %h", unused[i], data));
            end

            // STATUS write
            read_status(status_before);
            register_write(STATUS, 32'hFFFF_FFFF, data);
            if (data !== 32'd0)
                report($sformatf("STATUS write answered %h", data));
            read_status(status_after);
            if (status_after !== status_before)
                report($sformatf("STATUS write changed STATUS from %h to %h", status_before, status_after));
            check_command_register();

            // refused on an idle engine
            command_try({2'd3, 30'($urandom)}, accepted);
            if (accepted)
                report("operation 3 accepted");
            command_try(readout_command(5, 4), accepted);
            if (accepted)
                report("readout with last channel below the first accepted");
            command_try(readout_command(15, 0), accepted);
            if (accepted)
                report("readout of channels 15 to 0 accepted");
            command_try(readout_command(13, 14), accepted);
            if (accepted)
                report("readout up to channel 14 accepted");
            command_try(readout_command(14, 15), accepted);
            if (accepted)
                report("readout from channel 14 accepted");
            for (int channel = 14; channel < 16; channel++) begin
                refused = new(1'b1, channel, 2, 2);
                command_try(pass_command(refused), accepted);
                if (accepted)
                    report($sformatf("pass on input channel %0d accepted", channel));
            end
            check_command_register();
            repeat (200) @(negedge clk);

            // ignored fields
            pass = make_pass(1'b1, 6, 5, 4, DATA_NORMAL);
            prepare_pass(pass);
            pass.readouts_before = next_readout;
            command_issue(pass_command(pass) | 32'h0000_007F);
            pass.command_time = reply_time;
            check_command_order(pass);
            passes_accepted++;
            expected.apply(pass);
            check_command_register();
            run_pass(make_pass(1'b1, 7, 4, 3, DATA_NORMAL));
            wait_idle(10.0);

            // a write while one command waits
            stream_hold = '{1'b1, 1'b1};
            run_pass(make_pass(1'b0, 6, 5, 4, DATA_NORMAL));
            pass = make_pass(1'b1, 7, 6, 3, DATA_NORMAL);
            run_pass(pass);
            wait_status_bit(18, 1'b1, 5.0);
            refused = make_pass(1'b1, 6, 2, 2, DATA_NORMAL);
            command_try(pass_command(refused), accepted);
            if (accepted)
                report("CMD write accepted while another command waited");
            command_try(readout_command(0, 13), accepted);
            if (accepted)
                report("readout accepted while another command waited");
            command_try({2'd3, 30'd0}, accepted);
            if (accepted)
                report("operation 3 accepted while another command waited");
            check_command_register();
            stream_hold = '{1'b0, 1'b0};
            wait_idle(10.0);

            // readout with ignored fields set
            record = new(6, 7);
            prepare_readout(record);
            command_issue(readout_command(6, 7) | 32'h003F_FFFF);
            readouts_accepted++;
            check_command_register();
            wait_idle(10.0);

            // a readout behind a running readout holds the crossing
            record             = new(6, 7);
            record.hold_at     = 0;
            record.hold_cycles = 800;
            run_readout(record);
            readout(6, 6);
            pass = make_pass(1'b1, 8, 3, 3, DATA_NORMAL);
            command_try(pass_command(pass), accepted);
            if (accepted)
                report("CMD write accepted behind a readout that waits for a running readout");
            wait_status_bit(18, 1'b1, 2.0);
            run_pass(pass);
            check_command_register();
            readout(8, 8);
            wait_idle(20.0);

            // a burst of packets for other nodes and of responses
            ring_filler_percent = 100;
            repeat (60) @(negedge ring_clk);
            ring_filler_percent = 25;
            check_command_register();
        endtask

        // --------------------------------------------------------------------
        // malformed
        // --------------------------------------------------------------------

        task test_malformed();
            PassRecord pass;

            ready_default = READY_RANDOM;
            stream_stall  = '{10, 10};
            run_pass(make_pass(1'b1, 10, 6, 5, DATA_NORMAL));
            wait_idle(10.0);

            // activation tlast missing on the last beat
            pass = make_pass(1'b1, 11, 6, 5, DATA_NORMAL);
            pass.fault[ACT] = FAULT_MISSING;
            run_pass(pass);
            run_pass(make_pass(1'b1, 12, 5, 5, DATA_NORMAL));
            wait_idle(10.0);
            core_reset_pulse(45.0);
            repeat (50) @(negedge clk);
            wait_idle(10.0);

            // gradient tlast early
            pass = make_pass(1'b0, 10, 5, 5, DATA_NORMAL);
            pass.fault[GRAD] = FAULT_EARLY;
            run_pass(pass);
            run_pass(make_pass(1'b0, 12, 5, 5, DATA_NORMAL));
            wait_idle(10.0);
            core_reset_pulse(45.0);
            repeat (50) @(negedge clk);
            wait_idle(10.0);

            // activation early and gradient missing, then a clean pass behind them
            pass = make_pass(1'b0, 11, 7, 4, DATA_NORMAL);
            pass.fault[ACT]  = FAULT_EARLY;
            pass.fault[GRAD] = FAULT_MISSING;
            run_pass(pass);
            pass = make_pass(1'b0, 12, 4, 6, DATA_NORMAL);
            pass.fault[ACT]  = FAULT_MISSING;
            pass.fault[GRAD] = FAULT_EARLY;
            run_pass(pass);
            run_pass(make_pass(1'b1, 13, 6, 6, DATA_NORMAL));
            readout(10, 13);
            wait_idle(10.0);
        endtask

        // --------------------------------------------------------------------
        // special
        // --------------------------------------------------------------------

        task test_special();
            PassRecord   negative;
            PassRecord   zeros;
            PassRecord   carry;
            PassRecord   directed [9];
            int          exponents [5] = '{25, 31, 38, 66, 128};
            logic [31:0] entry;
            int          nan_count  = 0;
            int          inf_count  = 0;
            int          zero_count = 0;

            ready_default = READY_RANDOM;
            stream_stall  = '{10, 10};
            run_pass(make_pass(1'b1, 0, 5, 4, DATA_ZERO));
            run_pass(make_pass(1'b1, 1, 6, 3, DATA_RANGE));
            run_pass(make_pass(1'b1, 2, 5, 5, DATA_NONFINITE));
            run_pass(make_pass(1'b1, 3, 8, 3, DATA_CANCEL));
            run_pass(make_pass(1'b1, 4, 16, 2, DATA_CANCEL));
            run_pass(make_pass(1'b1, 5, 4, 4, DATA_ZERO));
            readout(0, 5);
            run_pass(make_pass(1'b0, 0, 4, 3, DATA_ZERO));
            run_pass(make_pass(1'b0, 1, 4, 4, DATA_RANGE));
            run_pass(make_pass(1'b0, 3, 8, 2, DATA_CANCEL));
            run_pass(make_pass(1'b0, 5, 5, 5, DATA_NONFINITE));
            run_pass(make_pass(1'b0, 4, 7, 3, DATA_RANGE));
            readout(0, 5);
            wait_idle(20.0);

            // mix of result classes
            for (int c = 0; c < 6; c++) begin
                for (int ky = 0; ky < 3; ky++) begin
                    for (int w = 0; w < STORE_WORDS; w++) begin
                        for (int half = 0; half < 2; half++) begin
                            entry = expected.word[c][ky][w][32 * half +: 32];
                            if (fp32_is_nan(entry))
                                nan_count++;
                            else if (fp32_is_inf(entry))
                                inf_count++;
                            else if (fp32_is_zero(entry))
                                zero_count++;
                        end
                    end
                end
            end
            $display("special results: %0d NaN, %0d infinite, %0d zero of %0d", nan_count, inf_count, zero_count, 6 * 3 * OUTPUTS * 3);

            // directed planes, overwritten
            negative = make_pass(1'b1, 6, 8, 2, DATA_NEGATIVE_ZERO);
            zeros    = make_pass(1'b1, 7, 6, 5, DATA_ZERO_PIXELS);
            carry    = make_pass(1'b1, 8, 4, 4, DATA_CARRY);
            run_pass(negative);
            run_pass(zeros);
            run_pass(carry);
            run_pass(make_pass(1'b1, 9, 8, 3, DATA_CARRY));
            readout(6, 9);

            // The planes must give the results that they were built for, or the
            // readouts above test nothing in particular.
            for (int o = 0; o < OUTPUTS; o++) begin
                entry = row_result(negative.result[1], 1, o);
                if (entry !== 32'h8000_0000)
                    report($sformatf("negative zero plane gives %h for output channel %0d", entry, o));
                entry = row_result(carry.result[1], 1, o);
                if (entry[30:0] !== 31'h4100_0000)
                    report($sformatf("rounding carry plane gives %h for output channel %0d, magnitude not 8.0", entry, o));
            end
            for (int ky = 0; ky < 3; ky++)
                for (int w = 0; w < STORE_WORDS; w++)
                    if (zeros.result[ky][w] !== 64'd0)
                        report($sformatf("zero pixel plane gives %h in row %0d word %0d", zeros.result[ky][w], ky, w));

            // directed planes, accumulated
            run_pass(make_pass(1'b0, 6, 8, 2, DATA_NEGATIVE_ZERO));
            run_pass(make_pass(1'b0, 8, 6, 5, DATA_ZERO_PIXELS));
            run_pass(make_pass(1'b0, 7, 8, 4, DATA_CARRY));
            run_pass(make_pass(1'b0, 9, 4, 6, DATA_CARRY));
            readout(6, 9);
            for (int o = 0; o < OUTPUTS; o++) begin
                entry = row_result(expected.word[6][1], 1, o);
                if (entry !== 32'h8000_0000)
                    report($sformatf("-0.0 plus -0.0 stored as %h for output channel %0d", entry, o));
            end
            wait_idle(20.0);

            // directed planes of the tile arithmetic
            directed[0] = make_pass(1'b1, 10, 6, 4, DATA_EXPONENT_FOUR);
            directed[1] = make_pass(1'b1, 11, 6, 6, DATA_STICKY);
            directed[2] = make_pass(1'b1, 12, 5, 4, DATA_NAN_PIXEL);
            directed[3] = make_pass(1'b1, 13, 6, 5, DATA_ROUND_CARRY, exponents[0]);
            for (int i = 1; i < 5; i++)
                directed[3 + i] = make_pass(1'b1, 9 + i, 6, 5, DATA_ROUND_CARRY, exponents[i]);
            directed[8] = make_pass(1'b1, 9, 6, 5, DATA_LOW_CARRY);
            for (int i = 0; i < 4; i++)
                run_pass(directed[i]);
            run_pass(directed[8]);
            readout(9, 13);
            for (int i = 4; i < 8; i++)
                run_pass(directed[i]);
            readout(10, 13);
            check_target(directed[0], "exponent four");
            check_target(directed[1], "sticky");
            check_target(directed[2], "NaN pixel");
            for (int i = 3; i < 8; i++)
                check_target(directed[i], $sformatf("round carry %0d", exponents[i - 3]));
            check_target(directed[8], "low carry");
            wait_idle(20.0);
        endtask

    endclass

    Host host = new;

    // ========================================================================
    // Watchdog
    // ========================================================================

    // The workload runs for about 15 us and every other test for under 8 us.
    task automatic watchdog(input real limit_us);
        #(limit_us * 1000.0);
        $display("[%0t] error: watchdog time-out in test %s: %0d passes and %0d readouts accepted, %0d/%0d beats and %0d words left, %0d/%0d beats taken",
                 $realtime, test_name, passes_accepted, readouts_accepted, stream_queue[ACT].size(),
                 stream_queue[GRAD].size(), readout_queue.size(), stream_beats[ACT], stream_beats[GRAD]);
        $display("BENCH FAIL");
        $finish;
    endtask

    // ========================================================================
    // Main
    // ========================================================================

    initial begin
        $timeformat(-9, 3, " ns", 0);
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        void'($urandom(seed));
        fork
            watchdog(test_name == "workload" ? 50.0 : 25.0);
        join_none

        // both resets low together, released apart
        rst_n      = 1'b0;
        ring_rst_n = 1'b0;
        #60.0;
        @(negedge clk);
        rst_n          = 1'b1;
        core_rise_time = $realtime;
        host.ring_release();

        $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
        case (test_name)
            "workload":     host.test_workload();
            "stalls":       host.test_stalls();
            "modes":        host.test_modes();
            "backpressure": host.test_backpressure();
            "small":        host.test_small();
            "wide":         host.test_wide();
            "core_reset":   host.test_core_reset();
            "ring_reset":   host.test_ring_reset();
            "commands":     host.test_commands();
            "malformed":    host.test_malformed();
            "special":      host.test_special();
            default: begin
                report($sformatf("unknown test %s", test_name));
            end
        endcase

        host.wait_idle(20.0);
        repeat (20) @(negedge clk);
        if (words_compared == 0)
            report("no readout word was compared");
        finish_run();
    end

endmodule
