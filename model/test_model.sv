// ============================================================================
// test_model.sv  Self-test of the reference model
// ============================================================================

module test_model;

    import wge_model::*;

    int checked = 0;
    int failed  = 0;

    task automatic check(input string label, input logic [63:0] got, input logic [63:0] expected);
        checked++;
        if (got !== expected) begin
            failed++;
            if (failed <= 20)
                $display("mismatch %s: got %h, expected %h", label, got, expected);
        end
    endtask

    // ------------------------------------------------------------------------
    // Vector files
    // ------------------------------------------------------------------------

    task automatic check_file(input string path, input bit product);
        int          file;
        int          count;
        string       line;
        logic [31:0] left;
        logic [31:0] right;
        logic [31:0] expected;
        logic [31:0] got;

        file  = $fopen(path, "r");
        count = 0;
        if (file == 0) begin
            $display("cannot open %s", path);
            failed++;
            return;
        end

        while ($fgets(line, file)) begin
            if (line.len() < 2 || line[0] == "#")
                continue;
            if ($sscanf(line, "%h %h %h", left, right, expected) != 3) begin
                $display("unreadable line in %s: %s", path, line);
                failed++;
                continue;
            end
            got = product ? bf16_mul(left[15:0], right[15:0]) : fp32_add(left, right);
            check($sformatf("%s line %0d (%h, %h)", path, count + 2, left, right), {32'd0, got}, {32'd0, expected});
            count++;
        end
        $fclose(file);

        if (count == 0) begin
            $display("no vectors in %s", path);
            failed++;
        end
        $display("%0d vectors from %s", count, path);
    endtask

    // ------------------------------------------------------------------------
    // Hand-worked cases
    // ------------------------------------------------------------------------

    logic [15:0]  act  [];
    logic [191:0] grad [];
    string        mul_path;
    string        add_path;

    initial begin

        // FP32 sums
        check("tie to even, stays",       fp32_add(32'h3F800000, 32'h33800000), 32'h3F800000);
        check("tie to even, rounds up",   fp32_add(32'h3F800001, 32'h33800000), 32'h3F800002);
        check("x + (-x)",                 fp32_add(32'h40490FDB, 32'hC0490FDB), 32'h00000000);
        check("(-0) + (-0)",              fp32_add(32'h80000000, 32'h80000000), 32'h80000000);
        check("(+0) + (-0)",              fp32_add(32'h00000000, 32'h80000000), 32'h00000000);
        check("Inf + -Inf",               fp32_add(32'h7F800000, 32'hFF800000), 32'h7FC00000);
        check("Inf + 1",                  fp32_add(32'h7F800000, 32'h3F800000), 32'h7F800000);
        check("sum below 2^-126, neg",    fp32_add(32'h80800001, 32'h00800000), 32'h80000000);
        check("sum overflows",            fp32_add(32'h7F7FFFFF, 32'h7F7FFFFF), 32'h7F800000);
        check("max + half place",         fp32_add(32'h7F7FFFFF, 32'h73000000), 32'h7F800000);
        check("subnormal operand",        fp32_add(32'h80400000, 32'h00000000), 32'h00000000);
        check("NaN operand",              fp32_add(32'hFF800001, 32'h3F800000), 32'h7FC00000);
        check("1 - 2^-24, exact",         fp32_add(32'h3F800000, 32'hB3800000), 32'h3F7FFFFF);

        // BF16 products
        check("1.5 x 1.5",                bf16_mul(16'h3FC0, 16'h3FC0), 32'h40100000);
        check("3.140625 x -3.140625",     bf16_mul(16'h4049, 16'hC049), 32'hC11DD100);
        check("max x 1",                  bf16_mul(16'h7F7F, 16'h3F80), 32'h7F7F0000);
        check("product underflows",       bf16_mul(16'h0080, 16'h3F00), 32'h00000000);
        check("product underflows, neg",  bf16_mul(16'h8080, 16'h3F00), 32'h80000000);
        check("product overflows",        bf16_mul(16'h7F00, 16'h4000), 32'h7F800000);
        check("product overflows, neg",   bf16_mul(16'h7F00, 16'hC000), 32'hFF800000);
        check("subnormal input",          bf16_mul(16'h0040, 16'h3F80), 32'h00000000);
        check("subnormal input, neg",     bf16_mul(16'h8001, 16'h4000), 32'h80000000);
        check("subnormal x Inf",          bf16_mul(16'h0040, 16'h7F80), 32'h7FC00000);
        check("Inf x -2",                 bf16_mul(16'h7F80, 16'hC000), 32'hFF800000);
        check("signalling NaN input",     bf16_mul(16'hFF81, 16'h3F80), 32'h7FC00000);

        // 1x1 pass: a = 2, g0 = -3, g5 = +Inf
        act     = new[1];
        grad    = new[1];
        act[0]  = 16'h4000;
        grad[0] = {96'd0, 16'h7F80, 64'd0, 16'hC040};
        check("1x1 centre",               element_pass(act, grad, 1, 1, 0, 1, 1), 32'hC0C00000);
        check("1x1 padding x -3",         element_pass(act, grad, 1, 1, 0, 0, 0), 32'h00000000);
        check("1x1 centre x Inf",         element_pass(act, grad, 1, 1, 5, 1, 1), 32'h7F800000);
        check("1x1 padding x Inf",        element_pass(act, grad, 1, 1, 5, 2, 0), 32'h7FC00000);

        // 2x2 pass: a = [1 2; 3 4], g0 = [1 -1; 0.5 2], g1 = 1
        act  = new[4];
        grad = new[4];
        act  = '{16'h3F80, 16'h4000, 16'h4040, 16'h4080};
        grad = '{{160'd0, 16'h3F80, 16'h3F80},
                 {160'd0, 16'h3F80, 16'hBF80},
                 {160'd0, 16'h3F80, 16'h3F00},
                 {160'd0, 16'h3F80, 16'h4000}};
        check("2x2 g0 (1,1)",             element_pass(act, grad, 2, 2, 0, 1, 1), 32'h41080000);
        check("2x2 g0 (0,0)",             element_pass(act, grad, 2, 2, 0, 0, 0), 32'h40000000);
        check("2x2 g0 (2,2)",             element_pass(act, grad, 2, 2, 0, 2, 2), 32'h40800000);
        check("2x2 g0 (1,0)",             element_pass(act, grad, 2, 2, 0, 1, 0), 32'h40A00000);
        check("2x2 g0 (0,1)",             element_pass(act, grad, 2, 2, 0, 0, 1), 32'h40900000);
        check("2x2 g1 (1,1)",             element_pass(act, grad, 2, 2, 1, 1, 1), 32'h41200000);
        check("2x2 g2 (1,1), zero grad",  element_pass(act, grad, 2, 2, 2, 1, 1), 32'h00000000);
        check("2x2 g1 (1,0)",             element_pass(act, grad, 2, 2, 1, 1, 0), 32'h40800000);
        check("2x2 word 0 of row 1",      pass_word(act, grad, 2, 2, 1, 0), 64'h40800000_40A00000);
        check("2x2 word 1 of row 1",      pass_word(act, grad, 2, 2, 1, 1), 64'h41080000_00000000);
        check("2x2 word 2 of row 1",      pass_word(act, grad, 2, 2, 1, 2), 64'h00000000_41200000);

        // 5x1 pass: position 4 joins s0, so 2^24 + 1 ties back to 2^24 and s2 + s3 = 2 survives
        act  = new[5];
        grad = new[5];
        act  = '{16'h4B80, 16'h0000, 16'h3F80, 16'h3F80, 16'h3F80};
        foreach (grad[position])
            grad[position] = {176'd0, 16'h3F80};
        check("5x1 partial sums",         element_pass(act, grad, 5, 1, 0, 1, 1), 32'h4B800001);

        // store update
        check("accumulate",               store_word_update(64'h3F800000_C0000000, 64'h3F800000_40000000, 1'b0),
                                          64'h40000000_00000000);
        check("overwrite",                store_word_update(64'h7FC00000_7F800000, 64'h3F800000_80000000, 1'b1),
                                          64'h3F800000_80000000);

        // store map and readout order
        check("address of c13 w17",       store_address(13, 17), 251);
        check("output of result 35",      result_output(35), 11);
        check("column of result 35",      result_column(35), 2);
        check("output of result 13",      result_output(13), 4);
        check("column of result 13",      result_column(13), 1);
        check("readout 3..6 length",      readout_length(3, 6), 216);
        check("readout index 60 channel", readout_channel(3, 60), 4);
        check("readout index 60 row",     readout_row(60), 0);
        check("readout index 89 row",     readout_row(89), 1);
        check("readout index 89 word",    readout_word(89), 17);

        $display("%0d hand-worked checks", checked);

        // generated vectors
        if (!$value$plusargs("mul_vectors=%s", mul_path))
            mul_path = "tests/cases/fp_mul.txt";
        if (!$value$plusargs("add_vectors=%s", add_path))
            add_path = "tests/cases/fp_add.txt";
        check_file(mul_path, 1'b1);
        check_file(add_path, 1'b0);

        $display("%0d checks, %0d failed", checked, failed);
        if (failed == 0)
            $display("MODEL PASS");
        else
            $display("MODEL FAIL");
        $finish;
    end

endmodule
