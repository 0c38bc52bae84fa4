// ============================================================================
// wge_top.v  Tuna-WGE top level, twelve tiles and five SRAMs
// ============================================================================

module wge_top (
    input          clk,
    input          rst_n,
    input          act_tvalid,
    output         act_tready,
    input  [15:0]  act_tdata,
    input          act_tlast,
    input          grad_tvalid,
    output         grad_tready,
    input  [191:0] grad_tdata,
    input          grad_tlast,
    output         rd_tvalid,
    input          rd_tready,
    output [63:0]  rd_tdata,
    output         rd_tlast,
    input          ring_clk,
    input          ring_rst_n,
    input          ring_in_valid,
    input  [43:0]  ring_in_data,
    output         ring_out_valid,
    output [43:0]  ring_out_data,
    input  [1:0]   ring_id,
    input          scan_en,
    input  [15:0]  scan_in,
    output [15:0]  scan_out
);

    // ========================================================================
    // Resets
    // ========================================================================

    // The core reset has a second stage of its own in each region (the west,
    // north and east strips and each tile row), so no reset net spans the die.
    wire       west_rst_n;
    wire       north_rst_n;
    wire       east_rst_n;
    wire [2:0] tile_rst_n;
    wire       node_rst_n;
    wire       crossing_core_rst_n;
    wire       crossing_ring_rst_n;

    wge_reset_sync #(.COPIES(6)) u_core_reset (
        .clk         (clk),
        .async_rst_n (rst_n),
        .rst_n       ({tile_rst_n, east_rst_n, north_rst_n, west_rst_n})
    );

    wge_reset_sync u_ring_reset (
        .clk         (ring_clk),
        .async_rst_n (ring_rst_n),
        .rst_n       (node_rst_n)
    );

    // Both ends of each crossing are reset by either reset, each end through
    // its own synchronizer.
    wire either_rst_n = rst_n & ring_rst_n;

    wge_reset_sync u_crossing_core_reset (
        .clk         (clk),
        .async_rst_n (either_rst_n),
        .rst_n       (crossing_core_rst_n)
    );

    wge_reset_sync u_crossing_ring_reset (
        .clk         (ring_clk),
        .async_rst_n (either_rst_n),
        .rst_n       (crossing_ring_rst_n)
    );

    // ========================================================================
    // Register ring and crossings
    // ========================================================================

    wire        cmd_ready;
    wire        cmd_pending;
    wire        cmd_load;
    wire        cmd_available;
    wire        cmd_take;
    wire [31:7] cmd_word;
    wire        status_valid;
    wire [18:0] status_copy;
    wire [18:0] status;

    wge_ring_node u_ring_node (
        .ring_clk     (ring_clk),
        .rst_n        (node_rst_n),
        .ring_id      (ring_id),
        .in_valid     (ring_in_valid),
        .in_data      (ring_in_data),
        .out_valid    (ring_out_valid),
        .out_data     (ring_out_data),
        .cmd_ready    (cmd_ready),
        .cmd_pending  (cmd_pending),
        .cmd_load     (cmd_load),
        .status_valid (status_valid),
        .status_copy  (status_copy)
    );

    wge_cmd_cdc u_cmd_cdc (
        .scan_en    (scan_en),
        .ring_clk   (ring_clk),
        .ring_rst_n (crossing_ring_rst_n),
        .load       (cmd_load),
        .load_word  (ring_in_data[31:7]),
        .ready      (cmd_ready),
        .pending    (cmd_pending),
        .clk        (clk),
        .rst_n      (crossing_core_rst_n),
        .take       (cmd_take),
        .available  (cmd_available),
        .word       (cmd_word)
    );

    wge_status_cdc u_status_cdc (
        .scan_en    (scan_en),
        .clk        (clk),
        .rst_n      (crossing_core_rst_n),
        .status     (status),
        .ring_clk   (ring_clk),
        .ring_rst_n (crossing_ring_rst_n),
        .valid      (status_valid),
        .copy       (status_copy)
    );

    // ========================================================================
    // Sequencer and activation input
    // ========================================================================

    wire        port_start;
    wire [8:0]  port_last_column;
    wire [9:0]  port_last_row;
    wire        last_ok;
    wire        act_done;
    wire        act_error;
    wire        act_head_valid;
    wire [15:0] act_head_data;
    wire        act_pop;
    wire        grad_done;
    wire        grad_token;
    wire        grad_error;

    wire        slot_valid;
    wire [15:0] slot_pixel;
    wire        slot_first_row;
    wire        slot_read;
    wire        slot_high;
    wire        slot_odd;
    wire        slot_ce;
    wire        slot_we;
    wire [7:0]  slot_address;
    wire        slot_grad;
    wire        slot_first;
    wire        slot_last;
    wire        slot_end;

    wire        fold_load;
    wire [3:0]  fold_channel;
    wire        fold_overwrite;
    wire        fold_done;
    wire        readout_start;
    wire [3:0]  readout_first;
    wire [3:0]  readout_last;
    wire        readout_done;

    wge_stream_in #(.WIDTH(16), .DEPTH(3), .GAP(0)) u_act_in (
        .clk         (clk),
        .rst_n       (west_rst_n),
        .scan_en     (scan_en),
        .tvalid      (act_tvalid),
        .tready      (act_tready),
        .tdata       (act_tdata),
        .tlast       (act_tlast),
        .start       (port_start),
        .last_column (port_last_column),
        .last_row    (port_last_row),
        .last_ok     (last_ok),
        .done        (act_done),
        .error       (act_error),
        .beat        (),
        .head_valid  (act_head_valid),
        .head_data   (act_head_data),
        .pop         (act_pop)
    );

    wge_seq u_seq (
        .clk              (clk),
        .rst_n            (west_rst_n),
        .scan_en          (scan_en),
        .cmd_available    (cmd_available),
        .cmd_word         (cmd_word),
        .cmd_take         (cmd_take),
        .port_start       (port_start),
        .port_last_column (port_last_column),
        .port_last_row    (port_last_row),
        .last_ok          (last_ok),
        .act_done         (act_done),
        .act_error        (act_error),
        .grad_done        (grad_done),
        .grad_token       (grad_token),
        .grad_error       (grad_error),
        .act_valid        (act_head_valid),
        .act_data         (act_head_data),
        .act_pop          (act_pop),
        .slot_valid       (slot_valid),
        .slot_pixel       (slot_pixel),
        .slot_first_row   (slot_first_row),
        .slot_read        (slot_read),
        .slot_high        (slot_high),
        .slot_odd         (slot_odd),
        .slot_ce          (slot_ce),
        .slot_we          (slot_we),
        .slot_address     (slot_address),
        .slot_grad        (slot_grad),
        .slot_first       (slot_first),
        .slot_last        (slot_last),
        .slot_end         (slot_end),
        .fold_load        (fold_load),
        .fold_channel     (fold_channel),
        .fold_overwrite   (fold_overwrite),
        .fold_done        (fold_done),
        .readout_start    (readout_start),
        .readout_first    (readout_first),
        .readout_last     (readout_last),
        .readout_done     (readout_done),
        .status           (status)
    );

    // ========================================================================
    // Line buffers
    // ========================================================================

    wire        line0_valid;
    wire [15:0] line0_pixel;
    wire        line0_first_row;
    wire        line0_read;
    wire        line0_high;
    wire        line0_odd;
    wire        line0_ce;
    wire        line0_we;
    wire [7:0]  line0_address;
    wire [15:0] line1_pixel;

    wire        linebuf0_ce;
    wire        linebuf0_we;
    wire [7:0]  linebuf0_address;
    wire [31:0] linebuf0_write_data;
    wire [31:0] linebuf0_read_data;
    wire        linebuf1_ce;
    wire        linebuf1_we;
    wire [7:0]  linebuf1_address;
    wire [31:0] linebuf1_write_data;
    wire [31:0] linebuf1_read_data;

    // row y, for tile row 1
    wge_linebuf u_line0 (
        .clk            (clk),
        .rst_n          (west_rst_n),
        .scan_en        (scan_en),
        .in_valid       (slot_valid),
        .in_pixel       (slot_pixel),
        .in_first_row   (slot_first_row),
        .in_read        (slot_read),
        .in_high        (slot_high),
        .in_odd         (slot_odd),
        .in_ce          (slot_ce),
        .in_we          (slot_we),
        .in_address     (slot_address),
        .ram_ce         (linebuf0_ce),
        .ram_we         (linebuf0_we),
        .ram_address    (linebuf0_address),
        .ram_write_data (linebuf0_write_data),
        .ram_read_data  (linebuf0_read_data),
        .out_valid      (line0_valid),
        .out_pixel      (line0_pixel),
        .out_first_row  (line0_first_row),
        .out_read       (line0_read),
        .out_high       (line0_high),
        .out_odd        (line0_odd),
        .out_ce         (line0_ce),
        .out_we         (line0_we),
        .out_address    (line0_address)
    );

    wge_linebuf_ram u_linebuf0 (
        .clk        (clk),
        .ce         (linebuf0_ce),
        .we         (linebuf0_we),
        .address    (linebuf0_address),
        .write_data (linebuf0_write_data),
        .read_data  (linebuf0_read_data)
    );

    // row y-1, for tile row 0
    wge_linebuf u_line1 (
        .clk            (clk),
        .rst_n          (west_rst_n),
        .scan_en        (scan_en),
        .in_valid       (line0_valid),
        .in_pixel       (line0_pixel),
        .in_first_row   (line0_first_row),
        .in_read        (line0_read),
        .in_high        (line0_high),
        .in_odd         (line0_odd),
        .in_ce          (line0_ce),
        .in_we          (line0_we),
        .in_address     (line0_address),
        .ram_ce         (linebuf1_ce),
        .ram_we         (linebuf1_we),
        .ram_address    (linebuf1_address),
        .ram_write_data (linebuf1_write_data),
        .ram_read_data  (linebuf1_read_data),
        .out_valid      (),
        .out_pixel      (line1_pixel),
        .out_first_row  (),
        .out_read       (),
        .out_high       (),
        .out_odd        (),
        .out_ce         (),
        .out_we         (),
        .out_address    ()
    );

    wge_linebuf_ram u_linebuf1 (
        .clk        (clk),
        .ce         (linebuf1_ce),
        .we         (linebuf1_we),
        .address    (linebuf1_address),
        .write_data (linebuf1_write_data),
        .read_data  (linebuf1_read_data)
    );

    // ========================================================================
    // Activation feeds of tile column 0
    // ========================================================================

    wire [4:0]   act_valid_r0;
    wire [79:0]  act_data_r0;
    wire [4:0]   sum_valid_r0;
    wire [159:0] sum_data_r0;
    wire [4:0]   sum_last_r0;
    wire [19:0]  scan_r0;

    wire [4:0]   act_valid_r1;
    wire [79:0]  act_data_r1;
    wire [4:0]   sum_valid_r1;
    wire [159:0] sum_data_r1;
    wire [4:0]   sum_last_r1;
    wire [19:0]  scan_r1;

    wire [4:0]   act_valid_r2;
    wire [79:0]  act_data_r2;
    wire [4:0]   sum_valid_r2;
    wire [159:0] sum_data_r2;
    wire [4:0]   sum_last_r2;
    wire [19:0]  scan_r2;

    // Slot control reaches row 0 seven cycles after the slot bundle and each
    // lower row one cycle later. Row 0 gets its pixel from the second line
    // buffer at six cycles and crosses the notch channel in one more.
    wire [1:0] feed_control;
    wire [1:0] feed_control_r0;
    wire [1:0] feed_control_r1;
    wire [1:0] feed_control_r2;

    wge_delay_reset #(.WIDTH(2), .STAGES(6)) u_feed_control (
        .clk   (clk),
        .rst_n (west_rst_n),
        .d     ({slot_valid, slot_valid & slot_end}),
        .q     (feed_control)
    );

    wge_delay_reset #(.WIDTH(2), .STAGES(1)) u_feed_control_r0 (
        .clk   (clk),
        .rst_n (west_rst_n),
        .d     (feed_control),
        .q     (feed_control_r0)
    );

    wge_delay_reset #(.WIDTH(2), .STAGES(2)) u_feed_control_r1 (
        .clk   (clk),
        .rst_n (west_rst_n),
        .d     (feed_control),
        .q     (feed_control_r1)
    );

    wge_delay_reset #(.WIDTH(2), .STAGES(3)) u_feed_control_r2 (
        .clk   (clk),
        .rst_n (west_rst_n),
        .d     (feed_control),
        .q     (feed_control_r2)
    );

    wge_delay #(.WIDTH(16), .STAGES(1)) u_feed_pixel_r0 (
        .clk (clk),
        .d   (line1_pixel),
        .q   (act_data_r0[15:0])
    );

    wge_delay #(.WIDTH(16), .STAGES(5)) u_feed_pixel_r1 (
        .clk (clk),
        .d   (line0_pixel),
        .q   (act_data_r1[15:0])
    );

    wge_delay #(.WIDTH(16), .STAGES(9)) u_feed_pixel_r2 (
        .clk (clk),
        .d   (slot_pixel),
        .q   (act_data_r2[15:0])
    );

    // Column 0 drains an empty stream whose end marker is the last position
    // of the pass.
    assign act_valid_r0[0]   = feed_control_r0[1];
    assign act_valid_r1[0]   = feed_control_r1[1];
    assign act_valid_r2[0]   = feed_control_r2[1];
    assign sum_last_r0[0]    = feed_control_r0[0];
    assign sum_last_r1[0]    = feed_control_r1[0];
    assign sum_last_r2[0]    = feed_control_r2[0];
    assign sum_valid_r0[0]   = 1'b0;
    assign sum_valid_r1[0]   = 1'b0;
    assign sum_valid_r2[0]   = 1'b0;
    assign sum_data_r0[31:0] = 32'd0;
    assign sum_data_r1[31:0] = 32'd0;
    assign sum_data_r2[31:0] = 32'd0;

    // ========================================================================
    // Gradient input and entry, north strip
    // ========================================================================

    wire [3:0]   grad_valid_c0;
    wire [191:0] grad_data_c0;
    wire [3:0]   grad_first_c0;
    wire [3:0]   grad_last_c0;
    wire [3:0]   grad_end_c0;

    wire [3:0]   grad_valid_c1;
    wire [191:0] grad_data_c1;
    wire [3:0]   grad_first_c1;
    wire [3:0]   grad_last_c1;
    wire [3:0]   grad_end_c1;

    wire [3:0]   grad_valid_c2;
    wire [191:0] grad_data_c2;
    wire [3:0]   grad_first_c2;
    wire [3:0]   grad_last_c2;
    wire [3:0]   grad_end_c2;

    wire [3:0]   grad_valid_c3;
    wire [191:0] grad_data_c3;
    wire [3:0]   grad_first_c3;
    wire [3:0]   grad_last_c3;
    wire [3:0]   grad_end_c3;

    wire         grad_start;
    wire [8:0]   grad_last_column;
    wire [9:0]   grad_last_row;
    wire         grad_last_ok;
    wire         grad_pop;
    wire [191:0] grad_head_data;

    wge_stream_in #(.WIDTH(192), .DEPTH(5), .GAP(16)) u_grad_in (
        .clk         (clk),
        .rst_n       (north_rst_n),
        .scan_en     (scan_en),
        .tvalid      (grad_tvalid),
        .tready      (grad_tready),
        .tdata       (grad_tdata),
        .tlast       (grad_tlast),
        .start       (grad_start),
        .last_column (grad_last_column),
        .last_row    (grad_last_row),
        .last_ok     (grad_last_ok),
        .done        (grad_done),
        .error       (grad_error),
        .beat        (grad_token),
        .head_valid  (),
        .head_data   (grad_head_data),
        .pop         (grad_pop)
    );

    wge_grad_entry #(.FEED_STAGES(5)) u_grad_entry (
        .clk              (clk),
        .rst_n            (north_rst_n),
        .scan_en          (scan_en),
        .port_start       (port_start),
        .port_last_column (port_last_column),
        .port_last_row    (port_last_row),
        .port_last_ok     (last_ok),
        .start            (grad_start),
        .last_column      (grad_last_column),
        .last_row         (grad_last_row),
        .last_ok          (grad_last_ok),
        .slot_grad        (slot_grad),
        .slot_first       (slot_first),
        .slot_last        (slot_last),
        .slot_end         (slot_end),
        .pop              (grad_pop),
        .head_data        (grad_head_data),
        .grad_valid       ({grad_valid_c3[0], grad_valid_c2[0], grad_valid_c1[0], grad_valid_c0[0]}),
        .grad_data        ({grad_data_c3[47:0], grad_data_c2[47:0], grad_data_c1[47:0], grad_data_c0[47:0]}),
        .grad_first       ({grad_first_c3[0], grad_first_c2[0], grad_first_c1[0], grad_first_c0[0]}),
        .grad_last        ({grad_last_c3[0], grad_last_c2[0], grad_last_c1[0], grad_last_c0[0]}),
        .grad_end         ({grad_end_c3[0], grad_end_c2[0], grad_end_c1[0], grad_end_c0[0]})
    );

    // ========================================================================
    // Tile array, row 0 north, column 0 west
    // ========================================================================

    wge_tile u_tile_r0_c0 (
        .clk          (clk),
        .rst_n        (tile_rst_n[0]),
        .act_w_valid  (act_valid_r0[0]),
        .act_w_data   (act_data_r0[15:0]),
        .act_e_valid  (act_valid_r0[1]),
        .act_e_data   (act_data_r0[31:16]),
        .grad_n_valid (grad_valid_c0[0]),
        .grad_n_data  (grad_data_c0[47:0]),
        .grad_n_first (grad_first_c0[0]),
        .grad_n_last  (grad_last_c0[0]),
        .grad_n_end   (grad_end_c0[0]),
        .grad_s_valid (grad_valid_c0[1]),
        .grad_s_data  (grad_data_c0[95:48]),
        .grad_s_first (grad_first_c0[1]),
        .grad_s_last  (grad_last_c0[1]),
        .grad_s_end   (grad_end_c0[1]),
        .sum_w_valid  (sum_valid_r0[0]),
        .sum_w_data   (sum_data_r0[31:0]),
        .sum_w_last   (sum_last_r0[0]),
        .sum_e_valid  (sum_valid_r0[1]),
        .sum_e_data   (sum_data_r0[63:32]),
        .sum_e_last   (sum_last_r0[1]),
        .scan_en      (scan_en),
        .scan_in      (scan_r0[3:0]),
        .scan_out     (scan_r0[7:4])
    );

    wge_tile u_tile_r0_c1 (
        .clk          (clk),
        .rst_n        (tile_rst_n[0]),
        .act_w_valid  (act_valid_r0[1]),
        .act_w_data   (act_data_r0[31:16]),
        .act_e_valid  (act_valid_r0[2]),
        .act_e_data   (act_data_r0[47:32]),
        .grad_n_valid (grad_valid_c1[0]),
        .grad_n_data  (grad_data_c1[47:0]),
        .grad_n_first (grad_first_c1[0]),
        .grad_n_last  (grad_last_c1[0]),
        .grad_n_end   (grad_end_c1[0]),
        .grad_s_valid (grad_valid_c1[1]),
        .grad_s_data  (grad_data_c1[95:48]),
        .grad_s_first (grad_first_c1[1]),
        .grad_s_last  (grad_last_c1[1]),
        .grad_s_end   (grad_end_c1[1]),
        .sum_w_valid  (sum_valid_r0[1]),
        .sum_w_data   (sum_data_r0[63:32]),
        .sum_w_last   (sum_last_r0[1]),
        .sum_e_valid  (sum_valid_r0[2]),
        .sum_e_data   (sum_data_r0[95:64]),
        .sum_e_last   (sum_last_r0[2]),
        .scan_en      (scan_en),
        .scan_in      (scan_r0[7:4]),
        .scan_out     (scan_r0[11:8])
    );

    wge_tile u_tile_r0_c2 (
        .clk          (clk),
        .rst_n        (tile_rst_n[0]),
        .act_w_valid  (act_valid_r0[2]),
        .act_w_data   (act_data_r0[47:32]),
        .act_e_valid  (act_valid_r0[3]),
        .act_e_data   (act_data_r0[63:48]),
        .grad_n_valid (grad_valid_c2[0]),
        .grad_n_data  (grad_data_c2[47:0]),
        .grad_n_first (grad_first_c2[0]),
        .grad_n_last  (grad_last_c2[0]),
        .grad_n_end   (grad_end_c2[0]),
        .grad_s_valid (grad_valid_c2[1]),
        .grad_s_data  (grad_data_c2[95:48]),
        .grad_s_first (grad_first_c2[1]),
        .grad_s_last  (grad_last_c2[1]),
        .grad_s_end   (grad_end_c2[1]),
        .sum_w_valid  (sum_valid_r0[2]),
        .sum_w_data   (sum_data_r0[95:64]),
        .sum_w_last   (sum_last_r0[2]),
        .sum_e_valid  (sum_valid_r0[3]),
        .sum_e_data   (sum_data_r0[127:96]),
        .sum_e_last   (sum_last_r0[3]),
        .scan_en      (scan_en),
        .scan_in      (scan_r0[11:8]),
        .scan_out     (scan_r0[15:12])
    );

    wge_tile u_tile_r0_c3 (
        .clk          (clk),
        .rst_n        (tile_rst_n[0]),
        .act_w_valid  (act_valid_r0[3]),
        .act_w_data   (act_data_r0[63:48]),
        .act_e_valid  (act_valid_r0[4]),
        .act_e_data   (act_data_r0[79:64]),
        .grad_n_valid (grad_valid_c3[0]),
        .grad_n_data  (grad_data_c3[47:0]),
        .grad_n_first (grad_first_c3[0]),
        .grad_n_last  (grad_last_c3[0]),
        .grad_n_end   (grad_end_c3[0]),
        .grad_s_valid (grad_valid_c3[1]),
        .grad_s_data  (grad_data_c3[95:48]),
        .grad_s_first (grad_first_c3[1]),
        .grad_s_last  (grad_last_c3[1]),
        .grad_s_end   (grad_end_c3[1]),
        .sum_w_valid  (sum_valid_r0[3]),
        .sum_w_data   (sum_data_r0[127:96]),
        .sum_w_last   (sum_last_r0[3]),
        .sum_e_valid  (sum_valid_r0[4]),
        .sum_e_data   (sum_data_r0[159:128]),
        .sum_e_last   (sum_last_r0[4]),
        .scan_en      (scan_en),
        .scan_in      (scan_r0[15:12]),
        .scan_out     (scan_r0[19:16])
    );

    wge_tile u_tile_r1_c0 (
        .clk          (clk),
        .rst_n        (tile_rst_n[1]),
        .act_w_valid  (act_valid_r1[0]),
        .act_w_data   (act_data_r1[15:0]),
        .act_e_valid  (act_valid_r1[1]),
        .act_e_data   (act_data_r1[31:16]),
        .grad_n_valid (grad_valid_c0[1]),
        .grad_n_data  (grad_data_c0[95:48]),
        .grad_n_first (grad_first_c0[1]),
        .grad_n_last  (grad_last_c0[1]),
        .grad_n_end   (grad_end_c0[1]),
        .grad_s_valid (grad_valid_c0[2]),
        .grad_s_data  (grad_data_c0[143:96]),
        .grad_s_first (grad_first_c0[2]),
        .grad_s_last  (grad_last_c0[2]),
        .grad_s_end   (grad_end_c0[2]),
        .sum_w_valid  (sum_valid_r1[0]),
        .sum_w_data   (sum_data_r1[31:0]),
        .sum_w_last   (sum_last_r1[0]),
        .sum_e_valid  (sum_valid_r1[1]),
        .sum_e_data   (sum_data_r1[63:32]),
        .sum_e_last   (sum_last_r1[1]),
        .scan_en      (scan_en),
        .scan_in      (scan_r1[3:0]),
        .scan_out     (scan_r1[7:4])
    );

    wge_tile u_tile_r1_c1 (
        .clk          (clk),
        .rst_n        (tile_rst_n[1]),
        .act_w_valid  (act_valid_r1[1]),
        .act_w_data   (act_data_r1[31:16]),
        .act_e_valid  (act_valid_r1[2]),
        .act_e_data   (act_data_r1[47:32]),
        .grad_n_valid (grad_valid_c1[1]),
        .grad_n_data  (grad_data_c1[95:48]),
        .grad_n_first (grad_first_c1[1]),
        .grad_n_last  (grad_last_c1[1]),
        .grad_n_end   (grad_end_c1[1]),
        .grad_s_valid (grad_valid_c1[2]),
        .grad_s_data  (grad_data_c1[143:96]),
        .grad_s_first (grad_first_c1[2]),
        .grad_s_last  (grad_last_c1[2]),
        .grad_s_end   (grad_end_c1[2]),
        .sum_w_valid  (sum_valid_r1[1]),
        .sum_w_data   (sum_data_r1[63:32]),
        .sum_w_last   (sum_last_r1[1]),
        .sum_e_valid  (sum_valid_r1[2]),
        .sum_e_data   (sum_data_r1[95:64]),
        .sum_e_last   (sum_last_r1[2]),
        .scan_en      (scan_en),
        .scan_in      (scan_r1[7:4]),
        .scan_out     (scan_r1[11:8])
    );

    wge_tile u_tile_r1_c2 (
        .clk          (clk),
        .rst_n        (tile_rst_n[1]),
        .act_w_valid  (act_valid_r1[2]),
        .act_w_data   (act_data_r1[47:32]),
        .act_e_valid  (act_valid_r1[3]),
        .act_e_data   (act_data_r1[63:48]),
        .grad_n_valid (grad_valid_c2[1]),
        .grad_n_data  (grad_data_c2[95:48]),
        .grad_n_first (grad_first_c2[1]),
        .grad_n_last  (grad_last_c2[1]),
        .grad_n_end   (grad_end_c2[1]),
        .grad_s_valid (grad_valid_c2[2]),
        .grad_s_data  (grad_data_c2[143:96]),
        .grad_s_first (grad_first_c2[2]),
        .grad_s_last  (grad_last_c2[2]),
        .grad_s_end   (grad_end_c2[2]),
        .sum_w_valid  (sum_valid_r1[2]),
        .sum_w_data   (sum_data_r1[95:64]),
        .sum_w_last   (sum_last_r1[2]),
        .sum_e_valid  (sum_valid_r1[3]),
        .sum_e_data   (sum_data_r1[127:96]),
        .sum_e_last   (sum_last_r1[3]),
        .scan_en      (scan_en),
        .scan_in      (scan_r1[11:8]),
        .scan_out     (scan_r1[15:12])
    );

    wge_tile u_tile_r1_c3 (
        .clk          (clk),
        .rst_n        (tile_rst_n[1]),
        .act_w_valid  (act_valid_r1[3]),
        .act_w_data   (act_data_r1[63:48]),
        .act_e_valid  (act_valid_r1[4]),
        .act_e_data   (act_data_r1[79:64]),
        .grad_n_valid (grad_valid_c3[1]),
        .grad_n_data  (grad_data_c3[95:48]),
        .grad_n_first (grad_first_c3[1]),
        .grad_n_last  (grad_last_c3[1]),
        .grad_n_end   (grad_end_c3[1]),
        .grad_s_valid (grad_valid_c3[2]),
        .grad_s_data  (grad_data_c3[143:96]),
        .grad_s_first (grad_first_c3[2]),
        .grad_s_last  (grad_last_c3[2]),
        .grad_s_end   (grad_end_c3[2]),
        .sum_w_valid  (sum_valid_r1[3]),
        .sum_w_data   (sum_data_r1[127:96]),
        .sum_w_last   (sum_last_r1[3]),
        .sum_e_valid  (sum_valid_r1[4]),
        .sum_e_data   (sum_data_r1[159:128]),
        .sum_e_last   (sum_last_r1[4]),
        .scan_en      (scan_en),
        .scan_in      (scan_r1[15:12]),
        .scan_out     (scan_r1[19:16])
    );

    wge_tile u_tile_r2_c0 (
        .clk          (clk),
        .rst_n        (tile_rst_n[2]),
        .act_w_valid  (act_valid_r2[0]),
        .act_w_data   (act_data_r2[15:0]),
        .act_e_valid  (act_valid_r2[1]),
        .act_e_data   (act_data_r2[31:16]),
        .grad_n_valid (grad_valid_c0[2]),
        .grad_n_data  (grad_data_c0[143:96]),
        .grad_n_first (grad_first_c0[2]),
        .grad_n_last  (grad_last_c0[2]),
        .grad_n_end   (grad_end_c0[2]),
        .grad_s_valid (grad_valid_c0[3]),
        .grad_s_data  (grad_data_c0[191:144]),
        .grad_s_first (grad_first_c0[3]),
        .grad_s_last  (grad_last_c0[3]),
        .grad_s_end   (grad_end_c0[3]),
        .sum_w_valid  (sum_valid_r2[0]),
        .sum_w_data   (sum_data_r2[31:0]),
        .sum_w_last   (sum_last_r2[0]),
        .sum_e_valid  (sum_valid_r2[1]),
        .sum_e_data   (sum_data_r2[63:32]),
        .sum_e_last   (sum_last_r2[1]),
        .scan_en      (scan_en),
        .scan_in      (scan_r2[3:0]),
        .scan_out     (scan_r2[7:4])
    );

    wge_tile u_tile_r2_c1 (
        .clk          (clk),
        .rst_n        (tile_rst_n[2]),
        .act_w_valid  (act_valid_r2[1]),
        .act_w_data   (act_data_r2[31:16]),
        .act_e_valid  (act_valid_r2[2]),
        .act_e_data   (act_data_r2[47:32]),
        .grad_n_valid (grad_valid_c1[2]),
        .grad_n_data  (grad_data_c1[143:96]),
        .grad_n_first (grad_first_c1[2]),
        .grad_n_last  (grad_last_c1[2]),
        .grad_n_end   (grad_end_c1[2]),
        .grad_s_valid (grad_valid_c1[3]),
        .grad_s_data  (grad_data_c1[191:144]),
        .grad_s_first (grad_first_c1[3]),
        .grad_s_last  (grad_last_c1[3]),
        .grad_s_end   (grad_end_c1[3]),
        .sum_w_valid  (sum_valid_r2[1]),
        .sum_w_data   (sum_data_r2[63:32]),
        .sum_w_last   (sum_last_r2[1]),
        .sum_e_valid  (sum_valid_r2[2]),
        .sum_e_data   (sum_data_r2[95:64]),
        .sum_e_last   (sum_last_r2[2]),
        .scan_en      (scan_en),
        .scan_in      (scan_r2[7:4]),
        .scan_out     (scan_r2[11:8])
    );

    wge_tile u_tile_r2_c2 (
        .clk          (clk),
        .rst_n        (tile_rst_n[2]),
        .act_w_valid  (act_valid_r2[2]),
        .act_w_data   (act_data_r2[47:32]),
        .act_e_valid  (act_valid_r2[3]),
        .act_e_data   (act_data_r2[63:48]),
        .grad_n_valid (grad_valid_c2[2]),
        .grad_n_data  (grad_data_c2[143:96]),
        .grad_n_first (grad_first_c2[2]),
        .grad_n_last  (grad_last_c2[2]),
        .grad_n_end   (grad_end_c2[2]),
        .grad_s_valid (grad_valid_c2[3]),
        .grad_s_data  (grad_data_c2[191:144]),
        .grad_s_first (grad_first_c2[3]),
        .grad_s_last  (grad_last_c2[3]),
        .grad_s_end   (grad_end_c2[3]),
        .sum_w_valid  (sum_valid_r2[2]),
        .sum_w_data   (sum_data_r2[95:64]),
        .sum_w_last   (sum_last_r2[2]),
        .sum_e_valid  (sum_valid_r2[3]),
        .sum_e_data   (sum_data_r2[127:96]),
        .sum_e_last   (sum_last_r2[3]),
        .scan_en      (scan_en),
        .scan_in      (scan_r2[11:8]),
        .scan_out     (scan_r2[15:12])
    );

    wge_tile u_tile_r2_c3 (
        .clk          (clk),
        .rst_n        (tile_rst_n[2]),
        .act_w_valid  (act_valid_r2[3]),
        .act_w_data   (act_data_r2[63:48]),
        .act_e_valid  (act_valid_r2[4]),
        .act_e_data   (act_data_r2[79:64]),
        .grad_n_valid (grad_valid_c3[2]),
        .grad_n_data  (grad_data_c3[143:96]),
        .grad_n_first (grad_first_c3[2]),
        .grad_n_last  (grad_last_c3[2]),
        .grad_n_end   (grad_end_c3[2]),
        .grad_s_valid (grad_valid_c3[3]),
        .grad_s_data  (grad_data_c3[191:144]),
        .grad_s_first (grad_first_c3[3]),
        .grad_s_last  (grad_last_c3[3]),
        .grad_s_end   (grad_end_c3[3]),
        .sum_w_valid  (sum_valid_r2[3]),
        .sum_w_data   (sum_data_r2[127:96]),
        .sum_w_last   (sum_last_r2[3]),
        .sum_e_valid  (sum_valid_r2[4]),
        .sum_e_data   (sum_data_r2[159:128]),
        .sum_e_last   (sum_last_r2[4]),
        .scan_en      (scan_en),
        .scan_in      (scan_r2[15:12]),
        .scan_out     (scan_r2[19:16])
    );

    // ========================================================================
    // Fold and gradient store, east strip
    // ========================================================================

    wire         read_valid;
    wire [1:0]   read_row;
    wire [7:0]   read_address;
    wire [191:0] store_word;
    wire [2:0]   store_ce;
    wire [2:0]   store_we;
    wire [23:0]  store_address;
    wire [191:0] store_write_data;
    wire [191:0] store_read_data;

    wge_fold u_fold (
        .clk              (clk),
        .rst_n            (east_rst_n),
        .scan_en          (scan_en),
        .fold_load        (fold_load),
        .fold_channel     (fold_channel),
        .fold_overwrite   (fold_overwrite),
        .fold_done        (fold_done),
        .drain_valid      ({sum_valid_r2[4], sum_valid_r1[4], sum_valid_r0[4]}),
        .drain_data       ({sum_data_r2[159:128], sum_data_r1[159:128], sum_data_r0[159:128]}),
        .drain_last       ({sum_last_r2[4], sum_last_r1[4], sum_last_r0[4]}),
        .read_valid       (read_valid),
        .read_row         (read_row),
        .read_address     (read_address),
        .store_word       (store_word),
        .store_ce         (store_ce),
        .store_we         (store_we),
        .store_address    (store_address),
        .store_write_data (store_write_data),
        .store_read_data  (store_read_data)
    );

    wge_store_ram u_store0 (
        .clk        (clk),
        .ce         (store_ce[0]),
        .we         (store_we[0]),
        .address    (store_address[7:0]),
        .write_data (store_write_data[63:0]),
        .read_data  (store_read_data[63:0])
    );

    wge_store_ram u_store1 (
        .clk        (clk),
        .ce         (store_ce[1]),
        .we         (store_we[1]),
        .address    (store_address[15:8]),
        .write_data (store_write_data[127:64]),
        .read_data  (store_read_data[127:64])
    );

    wge_store_ram u_store2 (
        .clk        (clk),
        .ce         (store_ce[2]),
        .we         (store_we[2]),
        .address    (store_address[23:16]),
        .write_data (store_write_data[191:128]),
        .read_data  (store_read_data[191:128])
    );

    wge_readout #(.DEPTH(6)) u_readout (
        .clk          (clk),
        .rst_n        (east_rst_n),
        .scan_en      (scan_en),
        .start        (readout_start),
        .first        (readout_first),
        .last         (readout_last),
        .done         (readout_done),
        .read_valid   (read_valid),
        .read_row     (read_row),
        .read_address (read_address),
        .store_word   (store_word),
        .rd_tvalid    (rd_tvalid),
        .rd_tready    (rd_tready),
        .rd_tdata     (rd_tdata),
        .rd_tlast     (rd_tlast)
    );

    // ========================================================================
    // Scan
    // ========================================================================

    // Chains 0 to 11 run through the tile rows. Chains 12 to 15 hold the
    // top's own flops and are stitched after synthesis.
    //
    // A tile-row chain runs about 250 um from its pins along its tile row
    // and back, which does not fit the port budgets once the tiles'
    // insertion counts. A stage register of the top stands beside each of
    // its pins, so the ports see registers of the top, and each chain is one
    // register longer at each end. In functional mode the tiles ignore
    // scan_in, and scan_out carries whatever the chains hold.
    reg [11:0] scan_in_stage;
    reg [11:0] scan_out_stage;

    always @(posedge clk) begin
        scan_in_stage  <= scan_in[11:0];
        scan_out_stage <= {scan_r2[19:16], scan_r1[19:16], scan_r0[19:16]};
    end

    assign scan_r0[3:0] = scan_in_stage[3:0];
    assign scan_r1[3:0] = scan_in_stage[7:4];
    assign scan_r2[3:0] = scan_in_stage[11:8];

    assign scan_out = {4'd0, scan_out_stage};

endmodule
