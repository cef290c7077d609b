// Pixel input stage

module shr_input #(
    parameter int LOG_BITS = 10
) (
    input  logic                clk,
    input  logic                rst,
    input  logic                scan_en,

    input  logic [71:0]         s_axis_tdata,
    input  logic                s_axis_tvalid,
    output logic                s_axis_tready,
    input  logic                s_axis_tuser,
    input  logic                s_axis_tlast,

    input  logic                advance,
    input  logic                gate_open,
    input  logic [5:0]          cfg_width_cells,
    input  logic [12:0]         cfg_height,

    output logic                s1_go,
    output logic                s1_sof,
    output logic                s1_first,
    output logic [12:0]         s1_x,
    output logic [12:0]         s1_y,
    output logic [71:0]         s1_tdata,
    output logic                s1_tuser,
    output logic                s1_tlast,
    output logic                pipe_enter,
    output logic                sof_held,
    output logic                sof_wait,
    output logic                sof_in_stage1,
    output logic                s23_empty,
    output logic                frame_in_progress,

    output logic                s3_valid,
    output logic [LOG_BITS-1:0] s3_log0,
    output logic [LOG_BITS-1:0] s3_log1,
    output logic [12:0]         s3_x,
    output logic [12:0]         s3_y,
    output logic                s3_grid_en,
    output logic                s3_frame_last,
    output logic                s3_frame_ok,

    output logic                ev_short_line,
    output logic                ev_long_line,
    output logic                ev_early_sof,
    output logic                ev_long_frame,
    output logic                ev_frame_good
);

    localparam int L = LOG_BITS;
    localparam int F = LOG_BITS - 4;

    // Mantissa correction at each sixteenth in units of 2^-12, nine bits each, entry 0 lowest
    localparam logic [152:0] CORRECTION = {
        9'd0,
        9'd68,  9'd131, 9'd186, 9'd235, 9'd276, 9'd309, 9'd333, 9'd348,
        9'd353, 9'd346, 9'd327, 9'd295, 9'd248, 9'd184, 9'd102, 9'd0
    };

    // Fold the rounding of the correction into the start of each sixteenth
    localparam int SHIFT = 12 - F;

    function automatic logic [143:0] segment_starts();
        segment_starts = '0;
        for (int k = 0; k < 16; k++)
            segment_starts[9*k +: 9] = 9'(CORRECTION[9*k +: 9] + (1 << (SHIFT - 1)));
    endfunction

    // Rise of the correction across each sixteenth, signed
    function automatic logic [127:0] segment_steps();
        segment_steps = '0;
        for (int k = 0; k < 16; k++)
            segment_steps[8*k +: 8] = 8'(CORRECTION[9*(k+1) +: 9] - CORRECTION[9*k +: 9]);
    endfunction

    localparam logic [143:0] STARTS = segment_starts();
    localparam logic [127:0] STEPS  = segment_steps();

    // Stage 1 registers
    logic        v1;
    logic [11:0] s1_pair;
    logic        s1_col_over;
    logic        s1_row_over;
    logic        s1_last_col;
    logic        s1_last_row;

    // Frame gate and handshake
    // The gate acts at the port: a TUSER pair is refused until the gate is open, so that a
    // start of frame waits before its transfer and every transferred pair leaves after the
    // pipeline's fixed latency. A TUSER pair taken at the port goes on into stage 2 as soon as
    // the pipe advances. gate_open is registered from the grid's state, which changes only one
    // cycle after a TUSER pair enters stage 2, so a TUSER pair in stage 1 or one that entered
    // stage 2 in the last cycle also refuses the next one.
    logic sof_entered;
    logic sof_go;
    logic sof_port;

    assign sof_in_stage1 = v1 & s1_tuser;
    assign sof_go        = gate_open & !sof_in_stage1 & !sof_entered;
    assign s1_go         = v1;

    // Apply advance last, because the stall flop's path to this port crosses the block
    logic ready_base;
    logic accept;

    assign ready_base    = !rst & (sof_go | !(s_axis_tvalid & s_axis_tuser));
    assign s_axis_tready = advance & ready_base;
    assign accept        = s_axis_tvalid & s_axis_tready;
    assign pipe_enter    = s1_go & advance;

    // A TUSER pair refused in the last cycle is still presented, since the source holds a pair
    // until its transfer. sof_held marks one that the gate refused, and sof_wait one that waits
    // with stage 1 empty, which lets the grid end an unfinished frame and the table window open.
    always_ff @(posedge clk) begin
        if (rst) begin
            sof_entered <= 1'b0;
            sof_port    <= 1'b0;
            sof_held    <= 1'b0;
        end else begin
            sof_entered <= pipe_enter & s1_tuser;
            sof_port    <= s_axis_tvalid & s_axis_tuser & !s_axis_tready;
            sof_held    <= s_axis_tvalid & s_axis_tuser & !sof_go;
        end
    end

    assign sof_wait = sof_port & !v1;

    // Frame limits, loaded every cycle
    // A copy lags the active settings by one cycle. The frame gate refuses every
    // start of frame for at least two cycles after a commit, so only a pair
    // outside a frame can be placed with the previous limits.
    logic [11:0] last_pair;
    logic [12:0] last_line;
    logic [12:0] line_before_last;

    always_ff @(posedge clk) begin
        last_pair <= {cfg_width_cells - 6'd1, 6'h3F};
        last_line <= cfg_height - 13'd1;
        line_before_last <= cfg_height - 13'd2;
    end

    // Step the position of the last accepted pair
    logic [11:0] pair_step;
    logic [12:0] line_step;
    logic        col_over_step;
    logic        row_over_step;
    logic        last_col_step;
    logic        last_row_step;

    assign pair_step     = s1_pair + 12'd1;
    assign line_step     = s1_y + 13'd1;
    assign col_over_step = s1_pair >= last_pair;
    assign row_over_step = s1_row_over | (s1_y >= last_line);
    assign last_col_step = (s1_pair[11:1] == last_pair[11:1]) & !s1_pair[0];
    assign last_row_step = !row_over_step & (s1_y == line_before_last);

    // Select the position of the arriving pair
    logic [11:0] pair_next;
    logic [12:0] line_next;
    logic        first_next;
    logic        col_over_next;
    logic        row_over_next;
    logic        last_col_next;
    logic        last_row_next;

    always_comb begin
        if (s_axis_tuser) begin
            pair_next     = '0;
            line_next     = '0;
            first_next    = 1'b1;
            col_over_next = 1'b0;
            row_over_next = 1'b0;
            last_col_next = 1'b0;
            last_row_next = 1'b0;
        end else if (s1_tlast) begin
            pair_next     = '0;
            line_next     = row_over_step ? last_line : line_step;
            first_next    = 1'b1;
            col_over_next = 1'b0;
            row_over_next = row_over_step;
            last_col_next = 1'b0;
            last_row_next = last_row_step;
        end else begin
            pair_next     = col_over_step ? last_pair : pair_step;
            line_next     = s1_y;
            first_next    = 1'b0;
            col_over_next = col_over_step;
            row_over_next = s1_row_over;
            last_col_next = last_col_step;
            last_row_next = s1_last_row;
        end
    end

    // Reset stage 1 to the state that follows a frame, so pairs before the first TUSER are placed on the last row outside the grid
    always_ff @(posedge clk) begin
        if (rst) begin
            v1          <= 1'b0;
            s1_tlast    <= 1'b1;
            s1_row_over <= 1'b1;
        end else begin
            if (accept)
                v1 <= 1'b1;
            else if (pipe_enter)
                v1 <= 1'b0;
            if (accept) begin
                s1_tlast    <= s_axis_tlast;
                s1_row_over <= row_over_next;
            end
        end
    end

    // Stage 1 data
    logic gclk1;

    shr_clock_gate u_gate1 (
        .clk     (clk),
        .enable  (accept),
        .scan_en (scan_en),
        .gclk    (gclk1)
    );

    always_ff @(posedge gclk1) begin
        s1_tdata    <= s_axis_tdata;
        s1_tuser    <= s_axis_tuser;
        s1_pair     <= pair_next;
        s1_y        <= line_next;
        s1_first    <= first_next;
        s1_col_over <= col_over_next;
        s1_last_col <= last_col_next;
        s1_last_row <= last_row_next;
    end

    assign s1_sof = s1_tuser;
    assign s1_x   = {s1_pair, 1'b0};

    // Classify the pair in stage 1
    logic short_line;
    logic long_line;
    logic long_frame;
    logic early_sof;
    logic frame_last;
    logic frame_good;
    logic frame_error;
    logic long_frame_seen;

    assign short_line = s1_tlast & !s1_last_col & !s1_col_over;
    assign long_line  = s1_last_col & !s1_tlast;
    assign long_frame = s1_row_over & !long_frame_seen;
    assign early_sof  = s1_tuser & frame_in_progress;
    assign frame_last = s1_last_col & s1_last_row;
    assign frame_good = frame_last & s1_tlast & !frame_error & frame_in_progress;

    // Keep a pair outside a frame away from the grid
    // After a commit that raised the height, such a pair can stand on the last row, and the
    // builder would take its frame end for the frame that starts right behind it.
    logic in_frame;

    assign in_frame = frame_in_progress | s1_tuser;

    // Frame state and events at entry to stage 2
    always_ff @(posedge clk) begin
        if (rst) begin
            frame_in_progress <= 1'b0;
            frame_error       <= 1'b0;
            long_frame_seen   <= 1'b0;
            ev_short_line     <= 1'b0;
            ev_long_line      <= 1'b0;
            ev_early_sof      <= 1'b0;
            ev_long_frame     <= 1'b0;
            ev_frame_good     <= 1'b0;
        end else begin
            ev_short_line <= pipe_enter & short_line;
            ev_long_line  <= pipe_enter & long_line;
            ev_early_sof  <= pipe_enter & early_sof;
            ev_long_frame <= pipe_enter & long_frame;
            ev_frame_good <= pipe_enter & frame_good;
            if (pipe_enter) begin
                if (s1_tuser)
                    frame_in_progress <= 1'b1;
                else if (frame_last)
                    frame_in_progress <= 1'b0;
                frame_error     <= (frame_error & !s1_tuser) | short_line | long_line | long_frame;
                long_frame_seen <= (long_frame_seen & !s1_tuser) | long_frame;
            end
        end
    end

    // Normalize the luma of each lane and interpolate its correction
    logic [11:0]  luma [2];
    logic [3:0]   exponent [2];
    logic [F-1:0] mantissa [2];
    logic [F-4:0] correction [2];

    assign luma[0] = s1_tdata[11:0];
    assign luma[1] = s1_tdata[47:36];

    for (genvar lane = 0; lane < 2; lane++) begin : g_normalize
        logic [3:0]          zeros;
        logic [11:0]         shift8;
        logic [11:0]         shift4;
        logic [11:0]         shift2;
        logic [11:0]         shift1;
        logic [3:0]          segment;
        logic [F-5:0]        position;
        logic [8:0]          start;
        logic signed [7:0]   step;
        logic signed [F+4:0] product;
        logic [8:0]          interpolated;

        assign zeros[3] = luma[lane][11:4] == 8'd0;
        assign shift8   = zeros[3] ? {luma[lane][3:0], 8'd0} : luma[lane];
        assign zeros[2] = shift8[11:8] == 4'd0;
        assign shift4   = zeros[2] ? {shift8[7:0], 4'd0} : shift8;
        assign zeros[1] = shift4[11:10] == 2'd0;
        assign shift2   = zeros[1] ? {shift4[9:0], 2'd0} : shift4;
        assign zeros[0] = !shift2[11];
        assign shift1   = zeros[0] ? {shift2[10:0], 1'b0} : shift2;

        // Interpolate within the sixteenth, with the product floored
        assign segment      = shift1[10:7];
        assign position     = shift1[6:11-F];
        assign start        = STARTS[9*segment +: 9];
        assign step         = STEPS[8*segment +: 8];
        assign product      = step * $signed({1'b0, position});
        assign interpolated = start + 9'(product >>> (F - 4));

        // Force exponent and correction to zero for a zero sample, so its log is zero
        assign exponent[lane]   = shift1[11] ? 4'd11 - zeros : 4'd0;
        assign mantissa[lane]   = shift1[10:11-F];
        assign correction[lane] = shift1[11] ? interpolated[8:SHIFT] : '0;
    end

    // Stage 2 registers
    logic         v2;
    logic [3:0]   s2_exponent [2];
    logic [F-1:0] s2_mantissa [2];
    logic [F-4:0] s2_correction [2];
    logic [11:0]  s2_pair;
    logic [12:0]  s2_y;
    logic         s2_grid_en;
    logic         s2_frame_last;
    logic         s2_frame_ok;
    logic         gclk2;

    shr_clock_gate u_gate2 (
        .clk     (clk),
        .enable  (pipe_enter),
        .scan_en (scan_en),
        .gclk    (gclk2)
    );

    always_ff @(posedge gclk2) begin
        for (int lane = 0; lane < 2; lane++) begin
            s2_exponent[lane]   <= exponent[lane];
            s2_mantissa[lane]   <= mantissa[lane];
            s2_correction[lane] <= correction[lane];
        end
        s2_pair       <= s1_pair;
        s2_y          <= s1_y;
        s2_grid_en    <= in_frame & !s1_col_over & !s1_row_over;
        s2_frame_last <= in_frame & frame_last;
        s2_frame_ok   <= frame_good;
    end

    // Add the correction
    logic [L-1:0] log_luma [2];

    for (genvar lane = 0; lane < 2; lane++) begin : g_correct
        assign log_luma[lane] = {s2_exponent[lane], s2_mantissa[lane]} + L'(s2_correction[lane]);
    end

    // Stage 3 registers
    logic [11:0] s3_pair;
    logic        gclk3;

    shr_clock_gate u_gate3 (
        .clk     (clk),
        .enable  (advance & v2),
        .scan_en (scan_en),
        .gclk    (gclk3)
    );

    always_ff @(posedge gclk3) begin
        s3_log0       <= log_luma[0];
        s3_log1       <= log_luma[1];
        s3_pair       <= s2_pair;
        s3_y          <= s2_y;
        s3_grid_en    <= s2_grid_en;
        s3_frame_last <= s2_frame_last;
        s3_frame_ok   <= s2_frame_ok;
    end

    assign s3_x = {s3_pair, 1'b0};

    // Valid bits
    always_ff @(posedge clk) begin
        if (rst) begin
            v2       <= 1'b0;
            s3_valid <= 1'b0;
        end else if (advance) begin
            v2       <= s1_go;
            s3_valid <= v2;
        end
    end

    assign s23_empty = !v2 & !s3_valid;

endmodule
