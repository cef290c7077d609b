// Grid fetch and position weights for both lanes

module shr_fetch #(
    parameter int LOG_BITS = 10
) (
    input  logic                       clk,
    input  logic                       rst,
    input  logic                       scan_en,
    input  logic                       advance,
    input  logic [5:0]                 cfg_width_cells,
    input  logic [12:0]                cfg_height,
    input  logic [7:0]                 cfg_beta_base,
    input  logic [7:0]                 cfg_beta_slope,
    input  logic                       s1_go,
    input  logic                       s1_sof,
    input  logic                       s1_first,
    input  logic [12:0]                s1_x,
    input  logic [12:0]                s1_y,
    input  logic                       pipe_enter,
    input  logic                       swap,
    input  logic                       commit_apply,
    input  logic                       rd_bank_valid,
    input  logic                       frame_in_progress,
    output logic                       l1_rd_en,
    output logic [10:0]                l1_rd_addr,
    input  logic [38:0]                l1_rd_data,
    output logic                       l2_rd_en,
    output logic [7:0]                 l2_rd_addr,
    input  logic [33:0]                l2_rd_data,
    output logic                       fetch_ready,
    output logic                       f3_grid_valid,
    output logic [4*(39-LOG_BITS)-1:0] f3_cells,
    output logic [31:0]                f6_dw0,
    output logic [31:0]                f6_dw1,
    output logic [LOG_BITS-1:0]        f13_b2_0,
    output logic [LOG_BITS-1:0]        f13_b2_1,
    output logic [7:0]                 f13_beta0,
    output logic [7:0]                 f13_beta1
);

    localparam int L = LOG_BITS;
    localparam int F = L - 4;
    localparam int CW = 39 - L;

    // Grid size
    logic [5:0] height_cells;
    logic [5:0] width2;
    logic [5:0] height2;

    assign height_cells = 6'((14'(cfg_height) + 14'd127) >> 7);
    assign width2 = (cfg_width_cells + 6'd3) >> 2;
    assign height2 = (height_cells + 6'd3) >> 2;

    // Stage valid bits and clock gates
    logic [12:1] valid;
    logic [13:2] gclk;

    assign valid[1] = s1_go;

    for (genvar stage = 2; stage <= 12; stage++) begin : g_valid
        logic stage_valid;

        always_ff @(posedge clk) begin
            if (rst)
                stage_valid <= 1'b0;
            else if (advance)
                stage_valid <= valid[stage-1];
        end

        assign valid[stage] = stage_valid;
    end

    for (genvar stage = 2; stage <= 13; stage++) begin : g_gate
        shr_clock_gate u_gate (
            .clk     (clk),
            .enable  (advance & valid[stage-1]),
            .scan_en (scan_en),
            .gclk    (gclk[stage])
        );
    end

    // Restart the first-line prefetch for a new bank or new settings
    logic restart;

    assign restart = swap | commit_apply;

    // Grid size for the windows, loaded every cycle
    // A read picked with a stale copy in the cycle of commit_apply is never
    // issued, because the restart cancels it, so every read after a commit
    // uses the new grid size.
    logic [5:0] level1_columns;
    logic [5:0] level1_rows;
    logic [5:0] level2_columns;
    logic [5:0] level2_rows;
    logic [5:0] level1_last_band;
    logic [5:0] level2_last_band;

    always_ff @(posedge clk) begin
        level1_columns <= cfg_width_cells;
        level1_rows <= height_cells;
        level2_columns <= width2;
        level2_rows <= height2;
        level1_last_band <= 6'((14'(cfg_height) + 14'd63) >> 7);
        level2_last_band <= 6'((14'(cfg_height) + 14'd255) >> 9);
    end

    // Regions of the pair in stage 1
    logic [13:0] x1_offset;
    logic [13:0] x2_offset;
    logic [6:0]  region1;
    logic [4:0]  region2;
    logic        same1;
    logic        same2;

    assign x1_offset = {1'b0, s1_x} + 14'd64;
    assign x2_offset = {1'b0, s1_x} + 14'd256;
    assign region1 = x1_offset[13:7];
    assign region2 = x2_offset[13:9];
    assign same1 = (region1 == 7'd0) || (region1 == {1'b0, cfg_width_cells});
    assign same2 = (region2 == 5'd0) || ({1'b0, region2} == width2);

    // Stage 2: position
    logic [8:1] s2_x;
    logic [8:0] s2_y;
    logic       s2_same1;
    logic       s2_same2;

    always_ff @(posedge gclk[2]) begin
        s2_x <= s1_x[8:1];
        s2_y <= s1_y[8:0];
        s2_same1 <= same1;
        s2_same2 <= same2;
    end

    // Grid valid flag of the frame in stage 2
    logic frame_grid_valid;

    always_ff @(posedge clk) begin
        if (rst)
            frame_grid_valid <= 1'b0;
        else if (pipe_enter && s1_sof)
            frame_grid_valid <= rd_bank_valid;
        else if (pipe_enter && !frame_in_progress)
            frame_grid_valid <= 1'b0;
    end

    // Step the cell windows only on pairs of a frame
    // A line outside a frame would retag the prefetched first line of the next frame, which
    // the frame gate then takes as ready.
    logic frame_enter;

    assign frame_enter = pipe_enter & (s1_sof | frame_in_progress);

    // Level-1 and level-2 cell windows
    logic [CW-1:0]  level1_cell [4];
    logic [2*L-1:0] level2_cell [4];
    logic           level1_ready;
    logic           level2_ready;

    shr_fetch_window #(
        .WORD   (CW),
        .ADDR   (11),
        .STRIDE (60),
        .SIZE   (7)
    ) u_level1 (
        .clk        (clk),
        .rst        (rst),
        .scan_en    (scan_en),
        .restart    (restart),
        .columns    (level1_columns),
        .rows       (level1_rows),
        .last_band  (level1_last_band),
        .s1_x       (s1_x),
        .s1_y       (s1_y),
        .s1_first   (s1_first),
        .pipe_enter (frame_enter),
        .s2_same    (s2_same1),
        .s2_cell    (level1_cell),
        .rd_en      (l1_rd_en),
        .rd_addr    (l1_rd_addr),
        .rd_word    ({l1_rd_data[38:2*L], l1_rd_data[L-1:0]}),
        .ready      (level1_ready)
    );

    shr_fetch_window #(
        .WORD   (2 * L),
        .ADDR   (8),
        .STRIDE (16),
        .SIZE   (9)
    ) u_level2 (
        .clk        (clk),
        .rst        (rst),
        .scan_en    (scan_en),
        .restart    (restart),
        .columns    (level2_columns),
        .rows       (level2_rows),
        .last_band  (level2_last_band),
        .s1_x       (s1_x),
        .s1_y       (s1_y),
        .s1_first   (s1_first),
        .pipe_enter (frame_enter),
        .s2_same    (s2_same2),
        .s2_cell    (level2_cell),
        .rd_en      (l2_rd_en),
        .rd_addr    (l2_rd_addr),
        .rd_word    (l2_rd_data[2*L-1:0]),
        .ready      (level2_ready)
    );

    assign fetch_ready = level1_ready & level2_ready;

    // Stage 3: cells
    logic [2*L-1:0] s3_level2 [4];
    logic [8:1]     s3_x;
    logic [8:0]     s3_y;

    always_ff @(posedge gclk[3]) begin
        f3_grid_valid <= frame_grid_valid;
        f3_cells <= {level1_cell[3], level1_cell[2], level1_cell[1], level1_cell[0]};
        for (int q = 0; q < 4; q++) begin
            s3_level2[q] <= level2_cell[q];
        end
        s3_x <= s2_x;
        s3_y <= s2_y;
    end

    // Level-2 interpolation along y, quantities mean 0, mean 1, spread 0, spread 1
    logic [L-1:0]        s4_start [4];
    logic signed [L:0]   s4_step [4];
    logic [8:1]          s4_x;
    logic [9:0]          s4_weight_y;
    logic [6:0]          s4_level1_y;

    always_ff @(posedge gclk[4]) begin
        for (int a = 0; a < 2; a++) begin
            s4_start[a] <= s3_level2[a][L-1:0];
            s4_start[a+2] <= s3_level2[a][2*L-1:L];
            s4_step[a] <= $signed({1'b0, s3_level2[a+2][L-1:0]}) - $signed({1'b0, s3_level2[a][L-1:0]});
            s4_step[a+2] <= $signed({1'b0, s3_level2[a+2][2*L-1:L]}) - $signed({1'b0, s3_level2[a][2*L-1:L]});
        end
        s4_x <= s3_x;
        s4_weight_y <= {~s3_y[8], s3_y[7:0], 1'b1};
        s4_level1_y <= {~s3_y[6], s3_y[5:0]};
    end

    logic [L-1:0]        s5_start [4];
    logic signed [L+5:0] s5_low [4];
    logic signed [L+5:0] s5_high [4];
    logic [8:1]          s5_x;
    logic [15:0]         s5_corner [2];
    logic [5:0]          s5_level1_x;
    logic [7:0]          s5_level1_wy;

    // Level-1 corner products, lane 1 weight is lane 0 weight plus 2
    logic [7:0] level1_wx [2];
    logic [7:0] level1_wy;

    assign level1_wx[0] = {~s4_x[6], s4_x[5:1], 2'b01};
    assign level1_wx[1] = {~s4_x[6], s4_x[5:1], 2'b11};
    assign level1_wy = {s4_level1_y, 1'b1};

    always_ff @(posedge gclk[5]) begin
        for (int q = 0; q < 4; q++) begin
            s5_start[q] <= s4_start[q];
            s5_low[q] <= s4_step[q] * $signed({1'b0, s4_weight_y[4:0]});
            s5_high[q] <= s4_step[q] * $signed({1'b0, s4_weight_y[9:5]});
        end
        s5_x <= s4_x;
        for (int lane = 0; lane < 2; lane++) begin
            s5_corner[lane] <= level1_wx[lane] * level1_wy;
        end
        s5_level1_x <= {~s4_x[6], s4_x[5:1]};
        s5_level1_wy <= level1_wy;
    end

    // Level-1 distance weights of the four cells
    logic [16:0] corner_sum [2][4];
    logic [7:0]  wx_high [2];

    always_comb begin
        for (int lane = 0; lane < 2; lane++) begin
            wx_high[lane] = {s5_level1_x, lane[0], 1'b1};
            corner_sum[lane][3] = 17'(s5_corner[lane]) + 17'd128;
            corner_sum[lane][1] = {1'b0, wx_high[lane], 8'd0} - 17'(s5_corner[lane]) + 17'd128;
            corner_sum[lane][2] = {1'b0, s5_level1_wy, 8'd0} - 17'(s5_corner[lane]) + 17'd128;
            corner_sum[lane][0] = 17'h10000 - {1'b0, wx_high[lane], 8'd0} - {1'b0, s5_level1_wy, 8'd0}
                                + 17'(s5_corner[lane]) + 17'd128;
        end
    end

    always_ff @(posedge gclk[6]) begin
        for (int k = 0; k < 4; k++) begin
            f6_dw0[8*k +: 8] <= corner_sum[0][k][15:8];
            f6_dw1[8*k +: 8] <= corner_sum[1][k][15:8];
        end
    end

    logic [L-1:0]        s6_column [4];
    logic [8:1]          s6_x;

    logic signed [L+10:0] column_sum [4];

    always_comb begin
        for (int q = 0; q < 4; q++) begin
            column_sum[q] = (L+11)'(s5_low[q]) + ((L+11)'(s5_high[q]) <<< 5) + $signed({1'b0, s5_start[q], 10'd512});
        end
    end

    always_ff @(posedge gclk[6]) begin
        for (int q = 0; q < 4; q++) begin
            s6_column[q] <= column_sum[q][L+9:10];
        end
        s6_x <= s5_x;
    end

    // Level-2 interpolation along x, quantities mean and spread
    logic [L-1:0]        s7_start [2];
    logic signed [L:0]   s7_step [2];
    logic [9:2]          s7_weight_x;

    always_ff @(posedge gclk[7]) begin
        for (int q = 0; q < 2; q++) begin
            s7_start[q] <= s6_column[2*q];
            s7_step[q] <= $signed({1'b0, s6_column[2*q+1]}) - $signed({1'b0, s6_column[2*q]});
        end
        s7_weight_x <= {~s6_x[8], s6_x[7:1]};
    end

    // Split the product at weight bit 6. The two lowest weight bits are 01, so the
    // step is added once for lane 0 and three times for lane 1, whose weight is larger by 2.
    logic signed [L+4:0]  s8_low [2];
    logic signed [L+4:0]  s8_high [2];
    logic signed [L+10:0] s8_base [2][2];

    logic signed [L+10:0] start_base [2];
    logic signed [L+10:0] step_wide [2];

    always_comb begin
        for (int q = 0; q < 2; q++) begin
            start_base[q] = $signed({1'b0, s7_start[q], 10'd512});
            step_wide[q] = (L+11)'(s7_step[q]);
        end
    end

    always_ff @(posedge gclk[8]) begin
        for (int q = 0; q < 2; q++) begin
            s8_low[q] <= s7_step[q] * $signed({1'b0, s7_weight_x[5:2]});
            s8_high[q] <= s7_step[q] * $signed({1'b0, s7_weight_x[9:6]});
            s8_base[0][q] <= start_base[q] + step_wide[q];
            s8_base[1][q] <= start_base[q] + step_wide[q] + (step_wide[q] <<< 1);
        end
    end

    // Product by the upper weight bits
    logic signed [L+10:0] s9_product [2];
    logic signed [L+10:0] s9_base [2][2];

    always_ff @(posedge gclk[9]) begin
        for (int q = 0; q < 2; q++) begin
            s9_product[q] <= ((L+11)'(s8_high[q]) <<< 6) + ((L+11)'(s8_low[q]) <<< 2);
            for (int lane = 0; lane < 2; lane++) begin
                s9_base[lane][q] <= s8_base[lane][q];
            end
        end
    end

    // Interpolated level-2 mean and spread of each lane
    logic [L-1:0]         s10_value [2][2];

    logic signed [L+10:0] lane_sum [2][2];

    always_comb begin
        for (int lane = 0; lane < 2; lane++) begin
            for (int q = 0; q < 2; q++) begin
                lane_sum[lane][q] = s9_product[q] + s9_base[lane][q];
            end
        end
    end

    always_ff @(posedge gclk[10]) begin
        for (int lane = 0; lane < 2; lane++) begin
            for (int q = 0; q < 2; q++) begin
                s10_value[lane][q] <= lane_sum[lane][q][L+9:10];
            end
        end
    end

    // Blend weight from level-2 spread
    logic [L-1:0]   s11_mean [2];
    logic [L+7:0]   s11_spread [2];

    always_ff @(posedge gclk[11]) begin
        for (int lane = 0; lane < 2; lane++) begin
            s11_mean[lane] <= s10_value[lane][0];
            s11_spread[lane] <= s10_value[lane][1] * cfg_beta_slope;
        end
    end

    logic [L-1:0]   s12_mean [2];
    logic [7:0]     s12_beta [2];

    logic signed [13:0] beta_sum [2];

    always_comb begin
        for (int lane = 0; lane < 2; lane++) begin
            beta_sum[lane] = $signed({6'd0, cfg_beta_base}) - $signed(14'(s11_spread[lane] >> F));
        end
    end

    always_ff @(posedge gclk[12]) begin
        for (int lane = 0; lane < 2; lane++) begin
            s12_mean[lane] <= s11_mean[lane];
            s12_beta[lane] <= (beta_sum[lane] < 0) ? 8'd0 : beta_sum[lane][7:0];
        end
    end

    always_ff @(posedge gclk[13]) begin
        f13_b2_0 <= s12_mean[0];
        f13_b2_1 <= s12_mean[1];
        f13_beta0 <= s12_beta[0];
        f13_beta1 <= s12_beta[1];
    end

endmodule
