// Korat-SHR shadow-highlight recovery engine

module korat_shr #(
    parameter int LOG_BITS = 10
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        rng_clk,
    input  logic        rng_rst_n,
    input  logic [3:0]  rng_node_id,
    input  logic        rng_in_valid,
    input  logic [55:0] rng_in_data,
    output logic        rng_out_valid,
    output logic [55:0] rng_out_data,

    input  logic        scan_en,
    input  logic [15:0] scan_in,
    output logic [15:0] scan_out,

    input  logic [71:0] s_axis_tdata,
    input  logic        s_axis_tvalid,
    output logic        s_axis_tready,
    input  logic        s_axis_tuser,
    input  logic        s_axis_tlast,

    output logic [71:0] m_axis_tdata,
    output logic        m_axis_tvalid,
    input  logic        m_axis_tready,
    output logic        m_axis_tuser,
    output logic        m_axis_tlast
);

    localparam int L = LOG_BITS;

    // Scan chains are stitched after placement
    assign scan_out = '0;

    // Resets
    logic rst;
    logic rng_rst;

    shr_reset_sync u_core_reset (
        .clk         (clk),
        .rst_n_async (rst_n),
        .rst         (rst)
    );

    shr_reset_sync u_ring_reset (
        .clk         (rng_clk),
        .rst_n_async (rng_rst_n),
        .rst         (rng_rst)
    );

    // Active settings
    logic [5:0]  cfg_width_cells;
    logic [12:0] cfg_height;
    logic [1:0]  cfg_sim_shift;
    logic [7:0]  cfg_beta_base;
    logic [7:0]  cfg_beta_slope;
    logic [11:0] cfg_shadow_knee;
    logic [7:0]  cfg_shadow_slope;
    logic [11:0] cfg_highlight_knee;
    logic [7:0]  cfg_highlight_slope;
    logic [11:0] cfg_step;

    // Flow and frame control
    logic        advance;
    logic        gate_open;
    logic        pipe_enter;
    logic        pipe_empty;
    logic        frame_in_progress;
    logic        sof_held;
    logic        sof_wait;
    logic        sof_in_stage1;
    logic        s23_empty;
    logic        commit_apply;
    logic        geometry_changed;
    logic        grid_idle;
    logic        fetch_ready;
    logic        rd_bank_valid;
    logic        rd_bank;
    logic        swap;

    // Input error events
    logic        ev_short_line;
    logic        ev_long_line;
    logic        ev_early_sof;
    logic        ev_long_frame;
    logic        ev_frame_good;

    // Stage 1
    logic        s1_go;
    logic        s1_sof;
    logic        s1_first;
    logic [12:0] s1_x;
    logic [12:0] s1_y;
    logic [71:0] s1_tdata;
    logic        s1_tuser;
    logic        s1_tlast;

    // Stage 3
    logic        s3_valid;
    logic [L-1:0] s3_log0;
    logic [L-1:0] s3_log1;
    logic [12:0] s3_x;
    logic [12:0] s3_y;
    logic        s3_grid_en;
    logic        s3_frame_last;
    logic        s3_frame_ok;

    shr_input #(.LOG_BITS(L)) u_input (
        .clk               (clk),
        .rst               (rst),
        .scan_en           (scan_en),
        .s_axis_tdata      (s_axis_tdata),
        .s_axis_tvalid     (s_axis_tvalid),
        .s_axis_tready     (s_axis_tready),
        .s_axis_tuser      (s_axis_tuser),
        .s_axis_tlast      (s_axis_tlast),
        .advance           (advance),
        .gate_open         (gate_open),
        .cfg_width_cells   (cfg_width_cells),
        .cfg_height        (cfg_height),
        .s1_go             (s1_go),
        .s1_sof            (s1_sof),
        .s1_first          (s1_first),
        .s1_x              (s1_x),
        .s1_y              (s1_y),
        .s1_tdata          (s1_tdata),
        .s1_tuser          (s1_tuser),
        .s1_tlast          (s1_tlast),
        .pipe_enter        (pipe_enter),
        .sof_held          (sof_held),
        .sof_wait          (sof_wait),
        .sof_in_stage1     (sof_in_stage1),
        .s23_empty         (s23_empty),
        .frame_in_progress (frame_in_progress),
        .s3_valid          (s3_valid),
        .s3_log0           (s3_log0),
        .s3_log1           (s3_log1),
        .s3_x              (s3_x),
        .s3_y              (s3_y),
        .s3_grid_en        (s3_grid_en),
        .s3_frame_last     (s3_frame_last),
        .s3_frame_ok       (s3_frame_ok),
        .ev_short_line     (ev_short_line),
        .ev_long_line      (ev_long_line),
        .ev_early_sof      (ev_early_sof),
        .ev_long_frame     (ev_long_frame),
        .ev_frame_good     (ev_frame_good)
    );

    // Grid memories and builder
    logic        l1_rd_en;
    logic [10:0] l1_rd_addr;
    logic [38:0] l1_rd_data;
    logic        l2_rd_en;
    logic [7:0]  l2_rd_addr;
    logic [33:0] l2_rd_data;

    shr_grid #(.LOG_BITS(L)) u_grid (
        .clk              (clk),
        .rst              (rst),
        .scan_en          (scan_en),
        .advance          (advance),
        .cfg_width_cells  (cfg_width_cells),
        .cfg_height       (cfg_height),
        .s3_valid         (s3_valid),
        .s3_log0          (s3_log0),
        .s3_log1          (s3_log1),
        .s3_x             (s3_x),
        .s3_y             (s3_y),
        .s3_grid_en       (s3_grid_en),
        .s3_frame_last    (s3_frame_last),
        .s3_frame_ok      (s3_frame_ok),
        .sof_wait         (sof_wait),
        .s23_empty        (s23_empty),
        .sof_take         (pipe_enter & s1_sof),
        .geometry_changed (geometry_changed),
        .l1_rd_en         (l1_rd_en),
        .l1_rd_addr       (l1_rd_addr),
        .l1_rd_data       (l1_rd_data),
        .l2_rd_en         (l2_rd_en),
        .l2_rd_addr       (l2_rd_addr),
        .l2_rd_data       (l2_rd_data),
        .rd_bank_valid    (rd_bank_valid),
        .rd_bank          (rd_bank),
        .swap             (swap),
        .grid_idle        (grid_idle)
    );

    // Position-only values for both lanes
    logic         f3_grid_valid;
    logic [4*(39-L)-1:0] f3_cells;
    logic [31:0]  f6_dw0;
    logic [31:0]  f6_dw1;
    logic [L-1:0] f13_b2_0;
    logic [L-1:0] f13_b2_1;
    logic [7:0]   f13_beta0;
    logic [7:0]   f13_beta1;

    shr_fetch #(.LOG_BITS(L)) u_fetch (
        .clk             (clk),
        .rst             (rst),
        .scan_en         (scan_en),
        .advance         (advance),
        .cfg_width_cells (cfg_width_cells),
        .cfg_height      (cfg_height),
        .cfg_beta_base   (cfg_beta_base),
        .cfg_beta_slope  (cfg_beta_slope),
        .s1_go           (s1_go),
        .s1_sof          (s1_sof),
        .s1_first        (s1_first),
        .s1_x            (s1_x),
        .s1_y            (s1_y),
        .pipe_enter      (pipe_enter),
        .swap            (swap),
        .commit_apply    (commit_apply),
        .rd_bank_valid   (rd_bank_valid),
        .frame_in_progress (frame_in_progress),
        .l1_rd_en        (l1_rd_en),
        .l1_rd_addr      (l1_rd_addr),
        .l1_rd_data      (l1_rd_data),
        .l2_rd_en        (l2_rd_en),
        .l2_rd_addr      (l2_rd_addr),
        .l2_rd_data      (l2_rd_data),
        .fetch_ready     (fetch_ready),
        .f3_grid_valid   (f3_grid_valid),
        .f3_cells        (f3_cells),
        .f6_dw0          (f6_dw0),
        .f6_dw1          (f6_dw1),
        .f13_b2_0        (f13_b2_0),
        .f13_b2_1        (f13_b2_1),
        .f13_beta0       (f13_beta0),
        .f13_beta1       (f13_beta1)
    );

    // Upsamplers
    logic         s15_valid;
    logic         s15_valid_unused;
    logic [L-1:0] s15_b0;
    logic [L-1:0] s15_b1;

    shr_upsample #(.LOG_BITS(L)) u_upsample0 (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (scan_en),
        .advance       (advance),
        .cfg_sim_shift (cfg_sim_shift),
        .in_valid      (s3_valid),
        .l             (s3_log0),
        .cells         (f3_cells),
        .dw            (f6_dw0),
        .b2            (f13_b2_0),
        .beta          (f13_beta0),
        .out_valid     (s15_valid),
        .b             (s15_b0)
    );

    shr_upsample #(.LOG_BITS(L)) u_upsample1 (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (scan_en),
        .advance       (advance),
        .cfg_sim_shift (cfg_sim_shift),
        .in_valid      (s3_valid),
        .l             (s3_log1),
        .cells         (f3_cells),
        .dw            (f6_dw1),
        .b2            (f13_b2_1),
        .beta          (f13_beta1),
        .out_valid     (s15_valid_unused),
        .b             (s15_b1)
    );

    // Grid validity from stage 3 to stage 15
    logic s15_grid_valid;
    logic s15_gv_valid_unused;

    shr_delay #(.WIDTH(1), .DEPTH(12)) u_delay_grid_valid (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .advance   (advance),
        .in_valid  (s3_valid),
        .in_data   (f3_grid_valid),
        .out_valid (s15_gv_valid_unused),
        .out_data  (s15_grid_valid)
    );

    // Gain units and their tables
    logic        tbl_access;
    logic [1:0]  tbl_we;
    logic [7:0]  tbl_addr;
    logic [31:0] tbl_wdata;
    logic [63:0] tbl_rdata;
    logic [63:0] tbl_rdata_unused;
    logic        s21_valid;
    logic        s21_valid_unused;
    logic [15:0] s21_t0;
    logic [15:0] s21_t1;

    shr_gain #(.LOG_BITS(L)) u_gain0 (
        .clk                 (clk),
        .rst                 (rst),
        .scan_en             (scan_en),
        .advance             (advance),
        .cfg_shadow_knee     (cfg_shadow_knee),
        .cfg_shadow_slope    (cfg_shadow_slope),
        .cfg_highlight_knee  (cfg_highlight_knee),
        .cfg_highlight_slope (cfg_highlight_slope),
        .in_valid            (s15_valid),
        .b                   (s15_b0),
        .grid_valid          (s15_grid_valid),
        .tbl_access          (tbl_access),
        .tbl_we              (tbl_we),
        .tbl_addr            (tbl_addr),
        .tbl_wdata           (tbl_wdata),
        .tbl_rdata           (tbl_rdata),
        .out_valid           (s21_valid),
        .t                   (s21_t0)
    );

    shr_gain #(.LOG_BITS(L)) u_gain1 (
        .clk                 (clk),
        .rst                 (rst),
        .scan_en             (scan_en),
        .advance             (advance),
        .cfg_shadow_knee     (cfg_shadow_knee),
        .cfg_shadow_slope    (cfg_shadow_slope),
        .cfg_highlight_knee  (cfg_highlight_knee),
        .cfg_highlight_slope (cfg_highlight_slope),
        .in_valid            (s15_valid),
        .b                   (s15_b1),
        .grid_valid          (s15_grid_valid),
        .tbl_access          (tbl_access),
        .tbl_we              (tbl_we),
        .tbl_addr            (tbl_addr),
        .tbl_wdata           (tbl_wdata),
        .tbl_rdata           (tbl_rdata_unused),
        .out_valid           (s21_valid_unused),
        .t                   (s21_t1)
    );

    // Sideband from stage 1 to stage 21
    logic s21_tuser;
    logic s21_tlast;
    logic s21_first;
    logic s21_side_valid_unused;

    shr_delay #(.WIDTH(3), .DEPTH(20)) u_delay_side_a (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .advance   (advance),
        .in_valid  (s1_go),
        .in_data   ({s1_tuser, s1_tlast, s1_first}),
        .out_valid (s21_side_valid_unused),
        .out_data  ({s21_tuser, s21_tlast, s21_first})
    );

    // Gain limiter across both lanes
    logic        s22_valid;
    logic [15:0] s22_g0;
    logic [15:0] s22_g1;

    shr_gain_limit u_gain_limit (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .advance   (advance),
        .cfg_step  (cfg_step),
        .in_valid  (s21_valid),
        .first     (s21_first),
        .t0        (s21_t0),
        .t1        (s21_t1),
        .out_valid (s22_valid),
        .g0        (s22_g0),
        .g1        (s22_g1)
    );

    // Pixels from stage 1 and log luma from stage 3, both to stage 22
    logic [71:0]  s22_tdata;
    logic [L-1:0] s22_log0;
    logic [L-1:0] s22_log1;
    logic         s22_pix_valid_unused;
    logic         s22_log_valid_unused;

    shr_delay #(.WIDTH(72), .DEPTH(21)) u_delay_pixels (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .advance   (advance),
        .in_valid  (s1_go),
        .in_data   (s1_tdata),
        .out_valid (s22_pix_valid_unused),
        .out_data  (s22_tdata)
    );

    shr_delay #(.WIDTH(2 * L), .DEPTH(19)) u_delay_log (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .advance   (advance),
        .in_valid  (s3_valid),
        .in_data   ({s3_log1, s3_log0}),
        .out_valid (s22_log_valid_unused),
        .out_data  ({s22_log1, s22_log0})
    );

    // Apply units
    logic        s28_valid;
    logic        s28_valid_unused;
    logic [35:0] s28_pixel0;
    logic [35:0] s28_pixel1;

    shr_apply #(.LOG_BITS(L)) u_apply0 (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .advance   (advance),
        .in_valid  (s22_valid),
        .g         (s22_g0),
        .l         (s22_log0),
        .y         (s22_tdata[11:0]),
        .cb        (s22_tdata[23:12]),
        .cr        (s22_tdata[35:24]),
        .out_valid (s28_valid),
        .out_y     (s28_pixel0[11:0]),
        .out_cb    (s28_pixel0[23:12]),
        .out_cr    (s28_pixel0[35:24])
    );

    shr_apply #(.LOG_BITS(L)) u_apply1 (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .advance   (advance),
        .in_valid  (s22_valid),
        .g         (s22_g1),
        .l         (s22_log1),
        .y         (s22_tdata[47:36]),
        .cb        (s22_tdata[59:48]),
        .cr        (s22_tdata[71:60]),
        .out_valid (s28_valid_unused),
        .out_y     (s28_pixel1[11:0]),
        .out_cb    (s28_pixel1[23:12]),
        .out_cr    (s28_pixel1[35:24])
    );

    // Sideband from stage 21 to stage 28
    logic s28_tuser;
    logic s28_tlast;
    logic s28_side_valid_unused;

    shr_delay #(.WIDTH(2), .DEPTH(7)) u_delay_side_b (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .advance   (advance),
        .in_valid  (s21_valid),
        .in_data   ({s21_tuser, s21_tlast}),
        .out_valid (s28_side_valid_unused),
        .out_data  ({s28_tuser, s28_tlast})
    );

    // Output skid buffer and stall
    shr_output u_output (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (scan_en),
        .in_valid      (s28_valid),
        .in_data       ({s28_pixel1, s28_pixel0}),
        .in_tuser      (s28_tuser),
        .in_tlast      (s28_tlast),
        .pipe_enter    (pipe_enter),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (m_axis_tready),
        .m_axis_tuser  (m_axis_tuser),
        .m_axis_tlast  (m_axis_tlast),
        .advance       (advance),
        .pipe_empty    (pipe_empty)
    );

    // Ring node and register file
    logic        ring_req;
    logic        ring_req_write;
    logic [15:0] ring_req_addr;
    logic [31:0] ring_req_wdata;
    logic        core_ack;
    logic        core_busy;
    logic [1:0]  core_rsp_status;
    logic [31:0] core_rsp_rdata;

    shr_ring u_ring (
        .rng_clk       (rng_clk),
        .rng_rst       (rng_rst),
        .rng_node_id   (rng_node_id),
        .rng_in_valid  (rng_in_valid),
        .rng_in_data   (rng_in_data),
        .rng_out_valid (rng_out_valid),
        .rng_out_data  (rng_out_data),
        .req           (ring_req),
        .req_write     (ring_req_write),
        .req_addr      (ring_req_addr),
        .req_wdata     (ring_req_wdata),
        .ack           (core_ack),
        .busy          (core_busy),
        .rsp_status    (core_rsp_status),
        .rsp_rdata     (core_rsp_rdata)
    );

    shr_regs #(.LOG_BITS(L)) u_regs (
        .clk                 (clk),
        .rst                 (rst),
        .req                 (ring_req),
        .req_write           (ring_req_write),
        .req_addr            (ring_req_addr),
        .req_wdata           (ring_req_wdata),
        .ack                 (core_ack),
        .busy                (core_busy),
        .rsp_status          (core_rsp_status),
        .rsp_rdata           (core_rsp_rdata),
        .frame_in_progress   (frame_in_progress),
        .sof_held            (sof_held),
        .sof_wait            (sof_wait),
        .sof_in_stage1       (sof_in_stage1),
        .pipe_empty          (pipe_empty),
        .grid_idle           (grid_idle),
        .fetch_ready         (fetch_ready),
        .rd_bank_valid       (rd_bank_valid),
        .rd_bank             (rd_bank),
        .ev_short_line       (ev_short_line),
        .ev_long_line        (ev_long_line),
        .ev_early_sof        (ev_early_sof),
        .ev_long_frame       (ev_long_frame),
        .ev_frame_good       (ev_frame_good),
        .gate_open           (gate_open),
        .commit_apply        (commit_apply),
        .geometry_changed    (geometry_changed),
        .cfg_width_cells     (cfg_width_cells),
        .cfg_height          (cfg_height),
        .cfg_sim_shift       (cfg_sim_shift),
        .cfg_beta_base       (cfg_beta_base),
        .cfg_beta_slope      (cfg_beta_slope),
        .cfg_shadow_knee     (cfg_shadow_knee),
        .cfg_shadow_slope    (cfg_shadow_slope),
        .cfg_highlight_knee  (cfg_highlight_knee),
        .cfg_highlight_slope (cfg_highlight_slope),
        .cfg_step            (cfg_step),
        .tbl_access          (tbl_access),
        .tbl_we              (tbl_we),
        .tbl_addr            (tbl_addr),
        .tbl_wdata           (tbl_wdata),
        .tbl_rdata           (tbl_rdata)
    );

endmodule
