// ============================================================================
// wge_reset_cmd_tb.sv  Commands written as the core enters reset
// ============================================================================

module wge_reset_cmd_tb;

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

    localparam int  WIDTH      = 6;
    localparam int  HEIGHT     = 4;
    localparam int  PIXELS     = WIDTH * HEIGHT;
    localparam int  CHANNELS   = 14;
    localparam real RING_NS    = 10.0;
    localparam real LEAD_MIN   = 5.0;
    localparam real LOW_NS     = 40.0;
    localparam real HOLD_NS    = 50.0;
    localparam int  QUIET      = 200;
    localparam int  JUNK_QUIET = 300;
    localparam int  PASS_LIMIT = 2000;

    // fall ahead of the first ring edge, ns
    localparam real LEADS [4]      = '{5.2, 6.6, 8.0, 9.4};
    localparam real RING_LEADS [2] = '{5.2, 8.0};

    real   period_ns = 1.111;
    string test_name = "edges";
    int    seed      = 1;

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 1.111;
        forever #(period_ns / 2.0) clk = ~clk;
    end

    initial begin
        #3.7;
        forever #(RING_NS / 2.0) ring_clk = ~ring_clk;
    end

    // ------------------------------------------------------------------------
    // Edge and cycle counts
    // ------------------------------------------------------------------------

    longint  cycles     = 0;
    int      ring_edges = 0;
    int      rise_edges = 0;
    realtime edge_time  = 0.0;

    always @(posedge clk)
        cycles++;

    always @(posedge ring_clk) begin
        ring_edges++;
        edge_time = $realtime;
    end

    // ========================================================================
    // Verdict
    // ========================================================================

    int error_count = 0;
    bit case_failed = 1'b0;

    // Errors are printed and counted rather than raised with $error, which
    // stops a Verilator run at the first one. The run ends with $fatal once
    // every case has reported.
    task automatic finish_run();
        $display("request toggle: %0d ring_clk edges checked, %0d with the ring end in reset, %0d more in a ring reset, %0d faults",
                 watched_edges, reset_edges, window_edges, request_errors);
        if (error_count != 0)
            $display("errors: %0d from the request toggle, %0d from the other checks",
                     request_errors, error_count - request_errors);
        if (error_count == 0) begin
            $display("BENCH PASS");
            $finish;
        end else begin
            $display("BENCH FAIL (%0d errors)", error_count);
            $fatal(1, "%0d errors in test %s", error_count, test_name);
        end
    endtask

    function automatic void report(input string message);
        error_count++;
        case_failed = 1'b1;
        if (error_count <= 24)
            $display("[%0t] error: %s", $realtime, message);
    endfunction

    task automatic watchdog(input real limit_us);
        #(limit_us * 1000.0);
        $display("[%0t] error: watchdog time-out in test %s", $realtime, test_name);
        $display("BENCH FAIL");
        $fatal(1, "watchdog time-out");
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

    // A withdrawn offer is counted only after the driver has seen it.
    task automatic withdraw();
        allowed = '{0, 0};
        repeat (2) @(negedge clk);
    endtask

    task automatic wait_plane(input int limit, output bit complete);
        for (int c = 0; c < limit; c++) begin
            if (sent[ACT] == PIXELS && sent[GRAD] == PIXELS)
                break;
            @(negedge clk);
        end
        complete = sent[ACT] == PIXELS && sent[GRAD] == PIXELS;
    endtask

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

    int passes_done   = 0;
    int readouts_done = 0;
    int commands_run  = 0;

    function automatic logic [31:0] answer_of(input bit write, input logic [7:0] address);
        if (ring_out_valid !== 1'b1 || ring_out_data[43:32] !== {1'b1, write, NODE, address})
            report($sformatf("no response to a request for address %h (got %b/%h)",
                             address, ring_out_valid, ring_out_data));
        return ring_out_data[31:0];
    endfunction

    task automatic ring_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                               output logic [31:0] answer);
        @(negedge ring_clk);
        ring_in_valid = 1'b1;
        ring_in_data  = {1'b0, write, NODE, address, data};
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_data  = 44'd0;
        answer        = answer_of(write, address);
    endtask

    task automatic command_issue(input logic [31:0] word, input int tries, output bit accepted);
        logic [31:0] answer;

        accepted = 1'b0;
        for (int t = 0; t < tries && !accepted; t++) begin
            ring_access(1'b1, CMD, word, answer);
            accepted = answer === 32'd1;
        end
        if (accepted)
            commands_run++;
        else
            report($sformatf("command %h not accepted in %0d tries", word, tries));
    endtask

    task automatic wait_status(input real limit_us, output logic [31:0] status);
        realtime limit;

        limit = $realtime + limit_us * 1000.0;
        do
            ring_access(1'b0, STATUS, 32'd0, status);
        while (status[31] !== 1'b1 && $realtime < limit);
        if (status[31] !== 1'b1)
            report($sformatf("STATUS not valid %0.1f us after the reset", limit_us));
    endtask

    task automatic wait_idle(input real limit_us, output bit idle);
        logic [31:0] status;
        realtime     limit;

        limit = $realtime + limit_us * 1000.0;
        idle  = 1'b0;
        while (!idle) begin
            ring_access(1'b0, STATUS, 32'd0, status);
            idle = status[31] && status[7:0] == 8'(passes_done) && status[15:8] == 8'(readouts_done) &&
                   !status[18] && !status[19];
            if (!idle && $realtime > limit) begin
                report($sformatf("engine not idle after %0.1f us: STATUS %h, %0d passes and %0d readouts expected",
                                 limit_us, status, passes_done, readouts_done));
                return;
            end
        end
        if (status[17:16] != 2'b00)
            report($sformatf("STATUS %h shows a tlast error", status));
    endtask

    // ========================================================================
    // Request toggle
    // ========================================================================

    // The crossing's ring end must hold its request toggle at 0 through its
    // own reset and never set it from keep across a ring reset, which is
    // checked here because the end-to-end checks would pass by a margin of
    // about two clk cycles even if it did.
    bit    watch_request  = 1'b0;
    string watched_case   = "before the first case";
    int    watched_edges  = 0;
    int    reset_edges    = 0;
    int    window_edges   = 0;
    int    request_errors = 0;

    // The probes reach inside the design, so they are built only against the
    // RTL's hierarchy (scripts/reset_bench.sh). Sign-off runs this bench on a
    // flattened netlist for its mutants, where they cannot be built.
`ifdef WGE_RESET_PROBES
    bit end_in_reset   = 1'b0;
    bit ring_reset_on  = 1'b0;
    bit keep_before    = 1'b0;
    bit load_before    = 1'b0;
    bit node_before    = 1'b0;
    bit request_before = 1'b0;
    bit edge_sampled   = 1'b0;

    // Levels ahead of the edge. The window of a ring reset runs from the
    // first edge that can see ring_rst_n low to the ring end's first edge out
    // of reset, since that is where keep would set the toggle.
    always @(posedge ring_clk) begin
        ring_reset_on  = ring_rst_n !== 1'b1 || dut.node_rst_n !== 1'b1 || (ring_reset_on && end_in_reset);
        end_in_reset   = dut.u_cmd_cdc.ring_rst_n !== 1'b1;
        keep_before    = dut.u_cmd_cdc.keep;
        load_before    = dut.u_cmd_cdc.load;
        node_before    = dut.node_rst_n;
        request_before = dut.u_cmd_cdc.request;
        edge_sampled   = watch_request;
    end

    function automatic void request_fault(input string message);
        request_errors++;
        report($sformatf("%s: %s at the ring_clk edge of %0t (keep %b, load %b, node_rst_n %b)",
                         watched_case, message, edge_time, keep_before, load_before, node_before));
    endfunction

    // toggle after the edge
    always @(negedge ring_clk) begin
        if (edge_sampled) begin
            watched_edges++;
            if (end_in_reset) begin
                reset_edges++;
                if (dut.u_cmd_cdc.request !== 1'b0)
                    request_fault($sformatf("request toggle %b with the crossing's ring end in reset",
                                            dut.u_cmd_cdc.request));
            end else if (ring_reset_on) begin
                window_edges++;
                if (!load_before && dut.u_cmd_cdc.request !== request_before)
                    request_fault($sformatf("request toggle %b to %b with no load during a ring reset",
                                            request_before, dut.u_cmd_cdc.request));
            end
        end
    end
`endif

    // ========================================================================
    // Commands
    // ========================================================================

    function automatic logic [31:0] pass_command(input int channel);
        return {2'd1, 4'(channel), 9'(WIDTH - 1), 10'(HEIGHT - 1), 7'd0};
    endfunction

    function automatic logic [31:0] readout_command(input int channel);
        return {2'd2, 4'(channel), 4'(channel), 22'd0};
    endfunction

    task automatic run_readout(input int channel, output bit complete);
        bit accepted;

        words.delete();
        lasts.delete();
        command_issue(readout_command(channel), 20, accepted);
        complete = 1'b0;
        if (!accepted)
            return;
        readouts_done++;
        wait_idle(5.0, complete);
        if (complete && words.size() != READOUT_WORDS) begin
            report($sformatf("readout of channel %0d gave %0d words, expected %0d",
                             channel, words.size(), READOUT_WORDS));
            complete = 1'b0;
        end
    endtask

    task automatic check_readout(input int channel, input image_t image);
        bit complete;
        int index;
        int wrong;

        run_readout(channel, complete);
        if (!complete)
            return;
        wrong = 0;
        for (int ky = 0; ky < 3; ky++) begin
            for (int w = 0; w < STORE_WORDS; w++) begin
                index = STORE_WORDS * ky + w;
                if (lasts[index] !== (index == READOUT_WORDS - 1))
                    report($sformatf("readout word %0d: rd_tlast %b", index, lasts[index]));
                if (words[index] !== image[ky][w]) begin
                    wrong++;
                    report($sformatf("channel %0d, row %0d, word %0d reads %h, expected %h",
                                     channel, ky, w, words[index], image[ky][w]));
                end
            end
        end
        if (wrong != 0)
            report($sformatf("channel %0d: %0d of %0d words differ from the model", channel, wrong, READOUT_WORDS));
    endtask

    // ========================================================================
    // Core reset
    // ========================================================================

    realtime fall_time  = 0.0;
    int      fall_edges = 0;
    longint  rise_cycle = 0;

    task automatic reset_counts();
        passes_done   = 0;
        readouts_done = 0;
        commands_run  = 0;
    endtask

    // After a failed case the core may hold half a pass, so it is reset
    // before the next case.
    task automatic recover();
        logic [31:0] status;

        withdraw();
        @(negedge clk);
        rst_n = 1'b0;
        #(LOW_NS);
        rst_n = 1'b1;
        reset_counts();
        wait_status(2.0, status);
    endtask

    typedef enum int {NO_REQUEST, CMD_WRITE, STATUS_READ} request_t;

    // Each request in plan is sampled at that ring edge after the fall and its
    // answer read in the cycle after. From quiet_edge on the node is in reset,
    // so it must stay silent whatever is sent.
    task automatic edge_requests(input request_t plan [1:5], input logic [31:0] word, input int quiet_edge,
                                 output logic [31:0] answers [1:5], output realtime first_edge);
        request_t kind;

        for (int e = 1; e <= 6; e++) begin
            @(negedge ring_clk);
            if (ring_edges - fall_edges != e - 1)
                report($sformatf("ring edge %0d after the fall is edge %0d", e, ring_edges - fall_edges + 1));
            if (e == 2)
                first_edge = edge_time;

            if (e > 1 && e - 1 >= quiet_edge) begin
                if (ring_out_valid !== 1'b0)
                    report($sformatf("ring_out_valid %b after ring edge %0d of the ring reset (%h)",
                                     ring_out_valid, e - 1, ring_out_data));
            end else if (e > 1 && plan[e - 1] != NO_REQUEST) begin
                kind           = plan[e - 1];
                answers[e - 1] = answer_of(kind == CMD_WRITE, kind == CMD_WRITE ? CMD : STATUS);
            end

            if (e <= 5 && plan[e] != NO_REQUEST) begin
                kind          = plan[e];
                ring_in_valid = 1'b1;
                ring_in_data  = {1'b0, kind == CMD_WRITE, NODE, kind == CMD_WRITE ? CMD : STATUS,
                                 kind == CMD_WRITE ? word : 32'd0};
            end else begin
                ring_in_valid = 1'b0;
                ring_in_data  = 44'd0;
            end
        end
    endtask

    // ========================================================================
    // Cases
    // ========================================================================

    int accepted_count [1:3] = '{0, 0, 0};
    int refused_count  [1:3] = '{0, 0, 0};

    // crossing toggles to the wanted state
    task automatic set_toggles(input int channel, input bit odd);
        bit complete;

        for (int t = 0; t < 2 && commands_run % 2 != int'(odd); t++) begin
            run_readout((channel + 5) % CHANNELS, complete);
            if (!complete)
                recover();
        end
    endtask

    // The fold is counted once, the readout matches the model, and no beat is
    // taken afterwards without a command.
    task automatic close_pass(input string label, input int channel, input image_t expected, output bit finished);
        bit idle;

        passes_done++;
        wait_idle(5.0, finished);
        if (!finished) begin
            $display("%s: pass did not finish", label);
            return;
        end
        check_readout(channel, expected);

        // no second pass
        new_planes();
        sent    = '{0, 0};
        allowed = '{1, 1};
        repeat (JUNK_QUIET) @(negedge clk);
        withdraw();
        if (sent[ACT] != 0 || sent[GRAD] != 0)
            report($sformatf("%s: %0d activation and %0d gradient beats taken after the pass, with no command",
                             label, sent[ACT], sent[GRAD]));
        wait_idle(1.0, idle);
    endtask

    task automatic run_case(input int index, input int write_edge, input real lead, input bit odd);
        logic [31:0] word;
        logic [31:0] status;
        logic [31:0] held_status;
        logic [31:0] answers [1:5];
        request_t    plan [1:5];
        bit          accepted;
        bit          complete;
        realtime     first_edge;
        realtime     rise_time;
        image_t      expected;
        int          channel;
        string       label;
        string       outcome;
        string       detail;

        case_failed = 1'b0;
        channel     = (3 * index + 1) % CHANNELS;

        set_toggles(channel, odd);
        label = $sformatf("case %0d (edge %0d, fall %0.1f ns ahead, toggles at %0d, commands since reset %0d)",
                          index, write_edge, lead, commands_run % 2, commands_run);
        watched_case = label;

        new_planes();
        expected = pass_image(act_plane, grad_plane);
        word     = pass_command(channel);
        allowed  = '{0, 0};
        sent     = '{0, 0};

        // fall at the chosen lead
        @(posedge ring_clk);
        #(RING_NS - lead);
        rst_n      = 1'b0;
        fall_time  = $realtime;
        fall_edges = ring_edges;

        // The write at edge 4 is a second try while the reset is held, answered
        // 0. STATUS is read at edge 5, so rst_n is held for five ring periods,
        // which keeps its rise at the phase of the fall.
        plan             = '{NO_REQUEST, NO_REQUEST, NO_REQUEST, CMD_WRITE, STATUS_READ};
        plan[write_edge] = CMD_WRITE;
        answers          = '{default: 32'd0};
        fork
            edge_requests(plan, word, 6, answers, first_edge);
            begin
                #(HOLD_NS);
                rst_n      = 1'b1;
                rise_cycle = cycles;
                rise_time  = $realtime;
            end
        join
        if (first_edge - fall_time < LEAD_MIN)
            report($sformatf("%s: rst_n fell %0.3f ns before the first ring edge", label, first_edge - fall_time));
        if (first_edge + 4.0 * RING_NS >= rise_time)
            report($sformatf("%s: STATUS read at ring edge 5 came after rst_n rose", label));

        accepted = answers[write_edge] === 32'd1;
        if (answers[write_edge] !== 32'd0 && !accepted)
            report($sformatf("%s: CMD write answered %h", label, answers[write_edge]));
        if (write_edge >= 3 && accepted)
            report($sformatf("%s: CMD write at edge %0d answered 1", label, write_edge));
        if (answers[4] !== 32'd0)
            report($sformatf("%s: CMD write at edge 4 answered %h", label, answers[4]));

        // kept command shown during the reset
        held_status = {13'd0, accepted, 18'd0};
        if (answers[5] !== held_status)
            report($sformatf("%s: STATUS read during the reset is %h, expected %h", label, answers[5], held_status));

        // plane offered once rst_n is high
        reset_counts();
        allowed = '{PIXELS, PIXELS};

        wait_status(2.0, status);
        if (!accepted && status[18] !== 1'b0)
            report($sformatf("%s: refused, but STATUS %h shows a waiting command", label, status));

        if (accepted) begin
            accepted_count[write_edge]++;
            outcome = "accepted";
            detail  = "its pass ran once";
            commands_run = 1;
            wait_plane(PASS_LIMIT, complete);
            if (!complete) begin
                report($sformatf("%s: CMD write answered 1, but its pass never ran (%0d and %0d of %0d beats taken in %0d cycles)",
                                 label, sent[ACT], sent[GRAD], PIXELS, cycles - rise_cycle));
                $display("%s: accepted, pass lost", label);
                recover();
                return;
            end
        end else begin
            refused_count[write_edge]++;
            outcome = "refused";
            detail  = "nothing waited, the next command ran once";
            while (cycles < rise_cycle + QUIET)
                @(negedge clk);
            if (sent[ACT] != 0 || sent[GRAD] != 0)
                report($sformatf("%s: refused, but %0d activation and %0d gradient beats taken without a command",
                                 label, sent[ACT], sent[GRAD]));

            // The crossing is idle, so the next write is answered 1 at once.
            command_issue(word, 1, complete);
            if (complete)
                wait_plane(PASS_LIMIT, complete);
            if (!complete) begin
                report($sformatf("%s: the pass after the refused write did not run (%0d and %0d beats taken)",
                                 label, sent[ACT], sent[GRAD]));
                $display("%s: refused, later pass lost", label);
                recover();
                return;
            end
        end

        close_pass(label, channel, expected, complete);
        if (!complete) begin
            recover();
            return;
        end

        if (case_failed) begin
            $display("%s: %s, FAILED", label, outcome);
            recover();
        end else begin
            $display("%s: %s, %s, ok", label, outcome, detail);
        end
    endtask

    // ========================================================================
    // Ring reset
    // ========================================================================

    int started_count = 0;
    int dropped_count = 0;

    // first packet at the fourth ring edge after the rise
    task automatic ring_settle();
        while (ring_edges - rise_edges < 3)
            @(posedge ring_clk);
    endtask

    task automatic ring_case(input int index, input int write_edge, input real lead, input bit odd);
        logic [31:0] word;
        logic [31:0] status;
        logic [31:0] answers [1:5];
        request_t    plan [1:5];
        bit          accepted;
        bit          started;
        bit          complete;
        realtime     first_edge;
        image_t      expected;
        int          channel;
        string       label;
        string       outcome;

        case_failed = 1'b0;
        channel     = (3 * index + 1) % CHANNELS;

        // idle engine, empty crossing
        set_toggles(channel, odd);
        wait_idle(1.0, complete);
        label = $sformatf("ring case %0d (edge %0d, ring_rst_n falls %0.1f ns ahead, toggles at %0d)",
                          index, write_edge, lead, commands_run % 2);
        watched_case = label;

        // plane offered throughout, rst_n stays high
        new_planes();
        expected = pass_image(act_plane, grad_plane);
        word     = pass_command(channel);
        sent     = '{0, 0};
        allowed  = '{PIXELS, PIXELS};

        // ring reset at the chosen lead
        @(posedge ring_clk);
        #(RING_NS - lead);
        ring_rst_n = 1'b0;
        fall_time  = $realtime;
        fall_edges = ring_edges;

        // The write at edge 3 is a second try, which the node in reset drops unanswered.
        plan             = '{NO_REQUEST, NO_REQUEST, CMD_WRITE, NO_REQUEST, NO_REQUEST};
        plan[write_edge] = CMD_WRITE;
        answers          = '{default: 32'd0};
        fork
            edge_requests(plan, word, 3, answers, first_edge);
            begin
                #(LOW_NS);
                ring_rst_n = 1'b1;
                rise_cycle = cycles;
                rise_edges = ring_edges;
                started    = sent[ACT] != 0 || sent[GRAD] != 0;
            end
        join
        commands_run = 0;
        if (first_edge - fall_time < LEAD_MIN)
            report($sformatf("%s: ring_rst_n fell %0.3f ns before the first ring edge", label, first_edge - fall_time));

        accepted = answers[write_edge] === 32'd1;
        if (answers[write_edge] !== 32'd0 && !accepted)
            report($sformatf("%s: CMD write answered %h", label, answers[write_edge]));
        label = $sformatf("%s, answered %0d", label, accepted);

        // A pass that the core took before its end of the crossing went into
        // reset draws its first beats within a few cycles, well before the
        // rise. A beat first taken after the rise belongs to a dropped command.
        if (started) begin
            started_count++;
            outcome = "started before the reset reached the core, ran to its end once";
            wait_plane(PASS_LIMIT, complete);
            if (!complete) begin
                report($sformatf("%s: started, but only %0d and %0d of %0d beats taken",
                                 label, sent[ACT], sent[GRAD], PIXELS));
                $display("%s: started, pass cut short", label);
                recover();
                return;
            end
            ring_settle();
            close_pass(label, channel, expected, complete);
            if (!complete) begin
                recover();
                return;
            end
        end else begin
            dropped_count++;
            outcome = "dropped, never started";
            while (cycles < rise_cycle + QUIET)
                @(negedge clk);
            withdraw();
            if (sent[ACT] != 0 || sent[GRAD] != 0) begin
                report($sformatf("%s: dropped, but %0d activation and %0d gradient beats taken after the ring reset",
                                 label, sent[ACT], sent[GRAD]));
                outcome = "dropped, then ran after the ring reset";
            end

            ring_settle();
            wait_status(2.0, status);
            if (status[19:18] !== 2'b00 || status[7:0] != 8'(passes_done) || status[15:8] != 8'(readouts_done))
                report($sformatf("%s: STATUS %h after the ring reset, expected no waiting command, %0d passes and %0d readouts",
                                 label, status, passes_done, readouts_done));
            if (case_failed) begin
                $display("%s: %s, FAILED", label, outcome);
                recover();
                return;
            end
        end

        // fresh command, answered 1 at once
        new_planes();
        expected = pass_image(act_plane, grad_plane);
        sent     = '{0, 0};
        allowed  = '{PIXELS, PIXELS};
        command_issue(word, 1, complete);
        if (complete)
            wait_plane(PASS_LIMIT, complete);
        if (!complete) begin
            report($sformatf("%s: the pass after the ring reset did not run (%0d and %0d beats taken)",
                             label, sent[ACT], sent[GRAD]));
            $display("%s: %s, later pass lost", label, outcome);
            recover();
            return;
        end
        close_pass(label, channel, expected, complete);
        if (!complete) begin
            recover();
            return;
        end

        if (case_failed) begin
            $display("%s: %s, FAILED", label, outcome);
            recover();
        end else begin
            $display("%s: %s, the next command ran once, ok", label, outcome);
        end
    endtask

    task automatic test_edges();
        int index;

        index = 0;
        for (int odd = 0; odd < 2; odd++) begin
            for (int l = 0; l < 4; l++) begin
                for (int write_edge = 1; write_edge <= 2; write_edge++) begin
                    run_case(index, write_edge, LEADS[l], 1'(odd));
                    index++;
                end
            end
            run_case(index, 3, LEADS[odd ? 3 : 0], 1'(odd));
            index++;
        end

        // ring reset alone
        for (int odd = 0; odd < 2; odd++) begin
            for (int l = 0; l < 2; l++) begin
                for (int write_edge = 1; write_edge <= 2; write_edge++) begin
                    ring_case(index, write_edge, RING_LEADS[l], 1'(odd));
                    index++;
                end
            end
        end

        for (int e = 1; e <= 3; e++)
            $display("edge %0d: %0d accepted, %0d refused", e, accepted_count[e], refused_count[e]);
        $display("ring reset: %0d started, %0d dropped", started_count, dropped_count);
    endtask

    // ========================================================================
    // Short ring resets
    // ========================================================================

    localparam int  SHORT_FIRST = 30;
    localparam int  SHORT_LAST  = 40;
    localparam int  PHASES      = 5;
    localparam real PHASE_FIRST = 1.2;
    localparam real PHASE_STEP  = 2.0;
    localparam real SKEW_LEAD   = 0.05;
    localparam int  OFFER_QUIET = 64;

    typedef enum int {NO_SKEW, NODE_FALL, CROSSING_FALL, NODE_RISE, CROSSING_RISE} skew_t;
    typedef enum int {DROPPED, STARTED_ONCE, STARTED_TWICE, STARTED_PARTLY} start_t;

    typedef struct {
        int cases;
        int dropped;
        int once;
        int twice;
        int partly;
        int toggle;
        int end_to_end;
        int failed;
    } tally_t;

    string reset_names [2] = '{"ring_rst_n alone", "ring_rst_n with rst_n"};
    string skew_names  [5] = '{"no skew",
                               "node sync late on the fall",
                               "crossing sync late on the fall",
                               "node sync late on the rise",
                               "crossing sync late on the rise"};

    // ------------------------------------------------------------------------
    // Synchronizer skew
    // ------------------------------------------------------------------------

    function automatic bit skew_on_rise(input skew_t skew);
        return skew == NODE_RISE || skew == CROSSING_RISE;
    endfunction

    // A first stage resolves a cycle late only if the reset edge lands in its
    // aperture, so a skewed edge is put 50 ps ahead of a ring edge. For a
    // skewed rise the fall is placed to suit, which keeps whole-ns lengths.
    function automatic real skew_lead(input skew_t skew, input int low);
        if (!skew_on_rise(skew))
            return SKEW_LEAD;
        return SKEW_LEAD + real'(low % int'(RING_NS));
    endfunction

`ifdef WGE_RESET_PROBES
    // node_rst_n, crossing_ring_rst_n
    function automatic logic [1:0] ring_sync_levels();
        return {dut.node_rst_n, dut.crossing_ring_rst_n};
    endfunction

    // Called between a reset edge and the next ring edge. Forces one first
    // stage to keep its old level through that ring edge, so that it resolves
    // one edge after the other: both sample the same reset and would always
    // resolve together in simulation.
    task automatic late_sample(input skew_t skew);
        logic [1:0] late;
        logic [1:0] settled;
        realtime    reset_edge;

        reset_edge = $realtime;
        case (skew)
            NODE_FALL:     force dut.u_ring_reset.sample          = 1'b1;
            CROSSING_FALL: force dut.u_crossing_ring_reset.sample = 1'b1;
            NODE_RISE:     force dut.u_ring_reset.sample          = 1'b0;
            CROSSING_RISE: force dut.u_crossing_ring_reset.sample = 1'b0;
            default: ;
        endcase
        @(posedge ring_clk);
        if ($realtime - reset_edge < SKEW_LEAD - 0.001 || $realtime - reset_edge > SKEW_LEAD + 0.001)
            report($sformatf("%s: reset edge %0.3f ns ahead of the ring edge, expected %0.3f",
                             watched_case, $realtime - reset_edge, SKEW_LEAD));
        @(negedge ring_clk);
        case (skew)
            NODE_FALL, NODE_RISE:         release dut.u_ring_reset.sample;
            CROSSING_FALL, CROSSING_RISE: release dut.u_crossing_ring_reset.sample;
            default: ;
        endcase

        // one edge apart, then together
        settled = skew_on_rise(skew) ? 2'b11 : 2'b00;
        late    = skew == NODE_FALL || skew == NODE_RISE ? 2'b10 : 2'b01;
        @(negedge ring_clk);
        if (ring_sync_levels() !== (settled ^ late))
            report($sformatf("%s: node and crossing resets %b one edge after the first, expected %b",
                             watched_case, ring_sync_levels(), settled ^ late));
        @(negedge ring_clk);
        if (ring_sync_levels() !== settled)
            report($sformatf("%s: node and crossing resets %b two edges after the first, expected %b",
                             watched_case, ring_sync_levels(), settled));
    endtask
`else
    task automatic late_sample(input skew_t skew);
        report("run ring_skew forces the reset synchronizers and needs WGE_RESET_PROBES");
    endtask
`endif

    // ------------------------------------------------------------------------
    // Cases
    // ------------------------------------------------------------------------

    // With a lead under half a ring period the write goes out on the falling
    // edge before the reset falls. It is still sampled at the chosen edge
    // after the fall.
    task automatic short_reset(input skew_t skew, input bit with_core, input int write_edge, input real low_ns,
                               input real lead, input logic [31:0] word, output logic [31:0] answer,
                               output int answer_edge);
        @(posedge ring_clk);
        fork
            begin
                #(RING_NS - lead);
                ring_rst_n = 1'b0;
                if (with_core)
                    rst_n = 1'b0;
                fall_edges = ring_edges;

                #(low_ns);
                ring_rst_n = 1'b1;
                if (with_core)
                    rst_n = 1'b1;
                rise_edges = ring_edges;
            end
            begin
                repeat (write_edge - 1) @(posedge ring_clk);
                ring_access(1'b1, CMD, word, answer);
                answer_edge = ring_edges - fall_edges;
            end
            if (skew != NO_SKEW) begin
                if (skew_on_rise(skew))
                    @(posedge ring_rst_n);
                else
                    @(negedge ring_rst_n);
                late_sample(skew);
            end
        join
    endtask

    // A reset of the ring side must drop the write it answered, so the plane
    // is offered twice with no command: a command started by the reset takes
    // one plane each time it runs. With may_start set, the core may instead
    // have taken the write just before its end of the crossing went into
    // reset, and then the pass takes the whole plane at the first offer and
    // nothing at the second.
    task automatic short_case(input int index, input skew_t skew, input bit with_core, input bit may_start,
                              input int write_edge, input real low_ns, input real lead, output start_t start);
        logic [31:0] word;
        logic [31:0] answer;
        logic [31:0] status;
        bit          idle;
        bit          complete;
        int          answer_edge;
        int          starts;
        int          taken [2];
        image_t      expected;
        int          channel;
        string       label;

        case_failed = 1'b0;
        starts      = 0;
        start       = DROPPED;
        channel     = (3 * index + 1) % CHANNELS;
        label = $sformatf("short case %0d (%s, edge %0d, low %0.0f ns, fall %0.2f ns ahead%s)",
                          index, reset_names[with_core], write_edge, low_ns, lead,
                          skew == NO_SKEW ? "" : {", ", skew_names[skew]});
        watched_case = label;

        // idle engine, empty crossing
        wait_idle(1.0, idle);

        new_planes();
        word    = pass_command(channel);
        sent    = '{0, 0};
        allowed = '{0, 0};

        short_reset(skew, with_core, write_edge, low_ns, lead, word, answer, answer_edge);
        commands_run = 0;
        if (with_core)
            reset_counts();
        if (answer_edge != write_edge)
            report($sformatf("%s: CMD write sampled at ring edge %0d after the fall", label, answer_edge));
        if (answer !== 32'd1)
            report($sformatf("%s: CMD write answered %h, expected 1", label, answer));

        // first access edge
        ring_settle();
        @(posedge ring_clk);

        // plane offered twice, no command
        for (int n = 0; n < 2; n++) begin
            sent    = '{0, 0};
            allowed = '{PIXELS, PIXELS};
            wait_plane(OFFER_QUIET, complete);
            withdraw();
            taken[n] = sent[ACT] + sent[GRAD];
            if (taken[n] != 0)
                starts++;
        end

        if (starts > 1)
            start = STARTED_TWICE;
        else if (taken[0] == 2 * PIXELS)
            start = STARTED_ONCE;
        else if (starts != 0)
            start = STARTED_PARTLY;

        if (starts != 0 && !may_start) begin
            report($sformatf("%s: the dropped write started %0d times (%0d and %0d beats taken at the two offers)",
                             label, starts, taken[0], taken[1]));
            recover();
            return;
        end
        if (starts != 0 && start != STARTED_ONCE) begin
            report($sformatf("%s: the write started %s (%0d and %0d beats taken at the two offers, %0d in a plane)",
                             label, start == STARTED_TWICE ? "twice" :
                                    taken[0] != 0      ? "and took part of the plane" : "only at the second offer",
                             taken[0], taken[1], 2 * PIXELS));
            recover();
            return;
        end

        if (start == STARTED_ONCE) begin
            // one fold of the started pass, then its readout
            expected = pass_image(act_plane, grad_plane);
            passes_done++;
            wait_idle(1.0, idle);
            if (!idle) begin
                $display("%s: started, its fold not counted once", label);
                recover();
                return;
            end
            check_readout(channel, expected);
            if (case_failed) begin
                recover();
                return;
            end
        end else begin
            // nothing waiting or running
            wait_status(2.0, status);
            if (status[19:18] !== 2'b00 || status[7:0] != 8'(passes_done) || status[15:8] != 8'(readouts_done))
                report($sformatf("%s: STATUS %h after the reset, expected no waiting command, %0d passes and %0d readouts",
                                 label, status, passes_done, readouts_done));
        end

        // The command overwrites its channel, so a pass started by the reset
        // leaves nothing that this model has to carry forward.
        new_planes();
        expected = pass_image(act_plane, grad_plane);
        sent     = '{0, 0};
        allowed  = '{PIXELS, PIXELS};
        command_issue(word, 1, complete);
        if (complete)
            wait_plane(PASS_LIMIT, complete);
        if (!complete) begin
            report($sformatf("%s: the pass after the reset did not run (%0d and %0d beats taken)",
                             label, sent[ACT], sent[GRAD]));
            recover();
            return;
        end

        // The readout follows the pass at once, without the repeat offer of
        // close_pass, which would double the run time. A second run of the
        // pass would hold the readout back, and the next case's offers would
        // take its plane.
        passes_done++;
        check_readout(channel, expected);
        if (case_failed)
            recover();
    endtask

    // Runs one reset, edge and length at each lead and adds a mark per case:
    // '.' dropped, '1' or '2' started that many times, 'p' started with part
    // of the plane or only at the second offer, 'x' dropped or started once
    // but failing a later check, 't' failing only the request toggle check.
    // Without may_start a '1' is itself a failure.
    task automatic short_phases(input skew_t skew, input bit with_core, input bit may_start, input int write_edge,
                                input int low, input int phases, input real first, input real step,
                                inout int index, inout tally_t tally, inout string marks);
        start_t start;
        int     errors_before;
        int     toggles_before;
        bit     toggled;
        bit     broken;

        for (int p = 0; p < phases; p++) begin
            errors_before  = error_count;
            toggles_before = request_errors;
            short_case(index, skew, with_core, may_start, write_edge, real'(low), first + step * p, start);
            toggled = request_errors != toggles_before;
            broken  = error_count - errors_before != request_errors - toggles_before;
            index++;
            tally.cases++;
            case (start)
                DROPPED:       tally.dropped++;
                STARTED_ONCE:  tally.once++;
                STARTED_TWICE: tally.twice++;
                default:       tally.partly++;
            endcase

            if (start == STARTED_TWICE)
                marks = {marks, "2"};
            else if (start == STARTED_PARTLY)
                marks = {marks, "p"};
            else if (start == STARTED_ONCE && !may_start)
                marks = {marks, "1"};
            else if (broken)
                marks = {marks, "x"};
            else if (toggled)
                marks = {marks, "t"};
            else
                marks = {marks, start == STARTED_ONCE ? "1" : "."};
            tally.toggle     += int'(toggled);
            tally.end_to_end += int'(broken);
            tally.failed     += int'(case_failed);
        end
    endtask

    function automatic void add_tally(inout tally_t total, input tally_t tally);
        total.cases      += tally.cases;
        total.dropped    += tally.dropped;
        total.once       += tally.once;
        total.twice      += tally.twice;
        total.partly     += tally.partly;
        total.toggle     += tally.toggle;
        total.end_to_end += tally.end_to_end;
        total.failed     += tally.failed;
    endfunction

    function automatic string tally_line(input tally_t tally);
        return $sformatf("%0d of %0d dropped, %0d started once, %0d twice, %0d partly or late, %0d request toggle faults",
                         tally.dropped, tally.cases, tally.once, tally.twice, tally.partly, tally.toggle);
    endfunction

    function automatic string outcome_line(input tally_t tally);
        return $sformatf("%0d dropped, %0d started once, %0d twice, %0d partly or late",
                         tally.dropped, tally.once, tally.twice, tally.partly);
    endfunction

    function automatic string failed_line(input tally_t tally);
        return $sformatf("%0d cases, %0d failed (%0d by the request toggle check, %0d by the end-to-end checks)",
                         tally.cases, tally.failed, tally.toggle, tally.end_to_end);
    endfunction

    // nothing left to start
    task automatic offer_unasked();
        sent    = '{0, 0};
        allowed = '{PIXELS, PIXELS};
        repeat (OFFER_QUIET) @(negedge clk);
        withdraw();
        if (sent[ACT] != 0 || sent[GRAD] != 0)
            report($sformatf("%0d activation and %0d gradient beats taken after the last case, with no command",
                             sent[ACT], sent[GRAD]));
    endtask

    // one line per reset, edge and length
    task automatic test_ring_short();
        tally_t tally;
        tally_t total;
        string  marks;
        int     index;

        index = 0;
        total = '{default: 0};
        for (int core = 0; core < 2; core++) begin
            for (int write_edge = 1; write_edge <= 2; write_edge++) begin
                for (int low = SHORT_FIRST; low <= SHORT_LAST; low++) begin
                    tally = '{default: 0};
                    marks = "";
                    short_phases(NO_SKEW, 1'(core), 1'b0, write_edge, low, PHASES, PHASE_FIRST, PHASE_STEP, index,
                                 tally, marks);
                    add_tally(total, tally);
                    $display("%-21s  edge %0d  low %0d ns: %s  [%s]",
                             reset_names[core], write_edge, low, tally_line(tally), marks);
                end
            end
        end

        watched_case = "after the last case";
        offer_unasked();
        $display("short ring resets: %s", failed_line(total));
    endtask

    // ========================================================================
    // Skewed short ring resets
    // ========================================================================

    // One line per skew, reset and edge, with a mark per length. The no-skew
    // lines have the fall at the same lead and serve as a reference.
    //
    // With the fall less than about two clk cycles ahead of the write's edge,
    // the core end's request and reset synchronizers can act at the same clk
    // edge, so the core may take the write a cycle before its end of the
    // crossing goes into reset. On a ring reset alone that pass runs once to
    // its end, which is accepted. With rst_n low as well, the core reset
    // abandons whatever the core took, so there the write must be dropped.
    task automatic test_ring_skew();
        tally_t tally;
        tally_t total;
        tally_t all;
        string  marks;
        int     index;

        index = 0;
        all   = '{default: 0};
        $display("map: a mark per length, %0d to %0d ns; the skewed edge, or with no skew the fall, %0.2f ns ahead of a ring edge",
                 SHORT_FIRST, SHORT_LAST, SKEW_LEAD);
        $display("marks: . dropped, 1 started once, 2 twice, p partly or late, x a later check failed, t request toggle fault");

        for (int s = NO_SKEW; s <= CROSSING_RISE; s++) begin
            total = '{default: 0};
            for (int core = 0; core < 2; core++) begin
                for (int write_edge = 1; write_edge <= 2; write_edge++) begin
                    tally = '{default: 0};
                    marks = "";
                    for (int low = SHORT_FIRST; low <= SHORT_LAST; low++)
                        short_phases(skew_t'(s), 1'(core), core == 0, write_edge, low, 1, skew_lead(skew_t'(s), low),
                                     0.0, index, tally, marks);
                    add_tally(total, tally);
                    $display("%-30s  %-21s  edge %0d: %s  [%s]",
                             skew_names[s], reset_names[core], write_edge, tally_line(tally), marks);
                end
            end
            add_tally(all, total);
            $display("%s: %s; %s", skew_names[s], outcome_line(total), failed_line(total));
        end

        watched_case = "after the last case";
        offer_unasked();
        $display("skewed ring resets: %s; %s", outcome_line(all), failed_line(all));
    endtask

    // ========================================================================
    // Main
    // ========================================================================

    initial begin
        $timeformat(-9, 3, " ns", 0);
        if (!$value$plusargs("test=%s", test_name))
            test_name = "edges";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        void'($urandom(seed));
        fork
            watchdog(200.0);
        join_none
        $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

        // both resets low together, released apart
        #60.0;
        @(negedge clk);
        rst_n = 1'b1;
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        repeat (4) @(negedge ring_clk);
        watch_request = 1'b1;

        case (test_name)
            "edges":      test_edges();
            "ring_short": test_ring_short();
            "ring_skew":  test_ring_skew();
            default: report($sformatf("unknown test %s", test_name));
        endcase
        finish_run();
    end

endmodule
