// Grid builder and grid banks

module shr_grid #(
    parameter int LOG_BITS = 10
) (
    input  logic                clk,
    input  logic                rst,
    input  logic                scan_en,
    input  logic                advance,
    input  logic [5:0]          cfg_width_cells,
    input  logic [12:0]         cfg_height,

    input  logic                s3_valid,
    input  logic [LOG_BITS-1:0] s3_log0,
    input  logic [LOG_BITS-1:0] s3_log1,
    input  logic [12:0]         s3_x,
    input  logic [12:0]         s3_y,
    input  logic                s3_grid_en,
    input  logic                s3_frame_last,
    input  logic                s3_frame_ok,

    input  logic                sof_wait,
    input  logic                s23_empty,
    input  logic                sof_take,
    input  logic                geometry_changed,

    input  logic                l1_rd_en,
    input  logic [10:0]         l1_rd_addr,
    output logic [38:0]         l1_rd_data,
    input  logic                l2_rd_en,
    input  logic [7:0]          l2_rd_addr,
    output logic [33:0]         l2_rd_data,

    output logic                rd_bank_valid,
    output logic                rd_bank,
    output logic                swap,
    output logic                grid_idle
);

    localparam int L  = LOG_BITS;
    localparam int QD = (3 * L > 36) ? 3 * L - 36 : 0;
    localparam int H  = L / 2;
    localparam int PW = 2 * L - QD;
    localparam int SW = L + 14;
    localparam int QW = 50 - L;

    // Frame state
    logic frame_open;
    logic last_seen;
    logic frame_ok;
    logic take;
    logic take_last;

    assign take      = s3_valid && advance && s3_grid_en && frame_open;
    assign take_last = s3_valid && advance && s3_frame_last && frame_open;

    // Locate the pair in its span and band
    logic first_pair;
    logic last_pair;
    logic first_line;
    logic frame_line_last;
    logic band_line_last;

    assign first_pair      = (s3_x[6:1] == 6'd0);
    assign last_pair       = (s3_x[6:1] == 6'd63);
    assign first_line      = (s3_y[6:0] == 7'd0);
    assign frame_line_last = (s3_y == cfg_height - 13'd1);
    assign band_line_last  = (&s3_y[6:0]) || frame_line_last;

    // Form partial products of both squares
    logic         p1_valid;
    logic         p1_first;
    logic         p1_last;
    logic         p1_gclk;
    logic [L+H-1:0]     p1_low0;
    logic [2*L-H-1:0]   p1_high0;
    logic [L+H-1:0]     p1_low1;
    logic [2*L-H-1:0]   p1_high1;
    logic [L:0]         p1_sum;

    shr_clock_gate u_gate_p1 (
        .clk     (clk),
        .enable  (take),
        .scan_en (scan_en),
        .gclk    (p1_gclk)
    );

    always_ff @(posedge p1_gclk) begin
        p1_low0  <= s3_log0 * s3_log0[H-1:0];
        p1_high0 <= s3_log0 * s3_log0[L-1:H];
        p1_low1  <= s3_log1 * s3_log1[H-1:0];
        p1_high1 <= s3_log1 * s3_log1[L-1:H];
        p1_sum   <= {1'b0, s3_log0} + {1'b0, s3_log1};
    end

    // Complete the squares and drop their low bits
    logic         p2_valid;
    logic         p2_first;
    logic         p2_last;
    logic         p2_gclk;
    logic [2*L-1:0] square0;
    logic [2*L-1:0] square1;
    logic [PW-1:0]  p2_square0;
    logic [PW-1:0]  p2_square1;
    logic [L:0]     p2_sum;

    assign square0 = {p1_high0, {H{1'b0}}} + (2*L)'(p1_low0);
    assign square1 = {p1_high1, {H{1'b0}}} + (2*L)'(p1_low1);

    shr_clock_gate u_gate_p2 (
        .clk     (clk),
        .enable  (p1_valid),
        .scan_en (scan_en),
        .gclk    (p2_gclk)
    );

    always_ff @(posedge p2_gclk) begin
        p2_square0 <= square0[2*L-1:QD];
        p2_square1 <= square1[2*L-1:QD];
        p2_sum     <= p1_sum;
    end

    // Add the squares of the pair
    logic         p3_valid;
    logic         p3_first;
    logic         p3_last;
    logic         p3_gclk;
    logic [PW:0]  p3_sum_sq;
    logic [L:0]   p3_sum;

    shr_clock_gate u_gate_p3 (
        .clk     (clk),
        .enable  (p2_valid),
        .scan_en (scan_en),
        .gclk    (p3_gclk)
    );

    always_ff @(posedge p3_gclk) begin
        p3_sum_sq <= {1'b0, p2_square0} + {1'b0, p2_square1};
        p3_sum    <= p2_sum;
    end

    // Sum the 64 pairs of a cell span
    logic           span_done;
    logic           span_gclk;
    logic [L+6:0]   span_sum;
    logic [PW+6:0]  span_sum_sq;

    shr_clock_gate u_gate_span (
        .clk     (clk),
        .enable  (p3_valid),
        .scan_en (scan_en),
        .gclk    (span_gclk)
    );

    always_ff @(posedge span_gclk) begin
        if (p3_first) begin
            span_sum    <= (L+7)'(p3_sum);
            span_sum_sq <= (PW+7)'(p3_sum_sq);
        end else begin
            span_sum    <= span_sum + (L+7)'(p3_sum);
            span_sum_sq <= span_sum_sq + (PW+7)'(p3_sum_sq);
        end
    end

    // Pair pipe control
    always_ff @(posedge clk) begin
        if (rst) begin
            p1_valid  <= 1'b0;
            p2_valid  <= 1'b0;
            p3_valid  <= 1'b0;
            span_done <= 1'b0;
            p1_first  <= 1'b0;
            p1_last   <= 1'b0;
            p2_first  <= 1'b0;
            p2_last   <= 1'b0;
            p3_first  <= 1'b0;
            p3_last   <= 1'b0;
        end else begin
            p1_valid  <= take;
            p2_valid  <= p1_valid;
            p3_valid  <= p2_valid;
            span_done <= p3_valid && p3_last;
            p1_first  <= take && first_pair;
            p1_last   <= take && last_pair;
            p2_first  <= p1_first;
            p2_last   <= p1_last;
            p3_first  <= p2_first;
            p3_last   <= p2_last;
        end
    end

    // Hold the cell to read back
    logic [5:0] read_cell;
    logic       read_needed;

    always_ff @(posedge clk) begin
        if (take && first_pair) begin
            read_cell   <= s3_x[12:7];
            read_needed <= !first_line;
        end
    end

    // Hold the cell to close
    logic       cell_gclk;
    logic [5:0] cell_column;
    logic       cell_last_line;
    logic [6:0] cell_lines_m1;
    logic [10:0] cell_l1_addr;
    logic [7:0] cell_l2_addr;
    logic       cell_l2_read;
    logic       cell_l2_final;
    logic [8:0] cell_l2_lines_m1;
    logic [1:0] cell_l2_cols_m1;
    logic       last_column;

    assign last_column = (s3_x[12:7] == cfg_width_cells - 6'd1);

    shr_clock_gate u_gate_cell (
        .clk     (clk),
        .enable  (take && last_pair),
        .scan_en (scan_en),
        .gclk    (cell_gclk)
    );

    always_ff @(posedge cell_gclk) begin
        cell_column      <= s3_x[12:7];
        cell_last_line   <= band_line_last;
        cell_lines_m1    <= s3_y[6:0];
        cell_l1_addr     <= 11'(s3_y[12:7]) * 11'd60 + 11'(s3_x[12:7]);
        cell_l2_addr     <= {s3_y[12:9], s3_x[12:9]};
        cell_l2_read     <= (s3_y[8:7] != 2'd0) || (s3_x[8:7] != 2'd0);
        cell_l2_final    <= ((s3_y[8:7] == 2'd3) || frame_line_last) && ((s3_x[8:7] == 2'd3) || last_column);
        cell_l2_lines_m1 <= s3_y[8:0];
        cell_l2_cols_m1  <= s3_x[8:7];
    end

    // Give the line pipe the row accumulator port ahead of the finalizer
    logic        read_pending;
    logic        read_done;
    logic        cell_valid;
    logic        line_write;
    logic        line_read;
    logic        acc_ce;
    logic        acc_we;
    logic [6:0]  acc_addr;
    logic [63:0] acc_wdata;
    logic [63:0] acc_rdata;
    logic        fin_rd_req;
    logic        fin_wr_req;
    logic [6:0]  fin_addr;
    logic [63:0] fin_wdata;
    logic        fin_grant;
    logic [SW-1:0] cell_sum;
    logic [QW-1:0] cell_sum_sq;

    assign line_write = cell_valid && !cell_last_line;
    assign line_read  = read_pending && !line_write;
    assign fin_grant  = !line_write && !line_read;

    assign acc_ce    = line_write || line_read || (fin_grant && (fin_rd_req || fin_wr_req));
    assign acc_we    = line_write || (fin_grant && fin_wr_req);
    assign acc_addr  = line_write ? {1'b0, cell_column} : (line_read ? {1'b0, read_cell} : fin_addr);
    assign acc_wdata = line_write ? {cell_sum_sq, cell_sum} : fin_wdata;

    shr_sram_128x64 u_row_acc (
        .clk   (clk),
        .ce    (acc_ce),
        .we    (acc_we),
        .addr  (acc_addr),
        .wdata (acc_wdata),
        .rdata (acc_rdata)
    );

    always_ff @(posedge clk) begin
        if (rst) begin
            read_pending <= 1'b0;
            read_done    <= 1'b0;
            cell_valid   <= 1'b0;
        end else begin
            // Request the read-back only after the previous cell sum is taken, because old_sum holds one cell at a time.
            read_pending <= (p3_valid && p3_first && read_needed) || (read_pending && !line_read);
            read_done    <= line_read;
            cell_valid   <= span_done;
        end
    end

    // Load earlier lines of the band, zero on its first line
    logic          old_gclk;
    logic [SW-1:0] old_sum;
    logic [QW-1:0] old_sum_sq;
    logic          old_clear;

    assign old_clear = p3_valid && p3_first && !read_needed;

    shr_clock_gate u_gate_old (
        .clk     (clk),
        .enable  (read_done || old_clear),
        .scan_en (scan_en),
        .gclk    (old_gclk)
    );

    always_ff @(posedge old_gclk) begin
        if (read_done) begin
            old_sum    <= acc_rdata[SW-1:0];
            old_sum_sq <= acc_rdata[63:SW];
        end else begin
            old_sum    <= '0;
            old_sum_sq <= '0;
        end
    end

    // Add the span to the cell
    logic sum_gclk;

    shr_clock_gate u_gate_sum (
        .clk     (clk),
        .enable  (span_done),
        .scan_en (scan_en),
        .gclk    (sum_gclk)
    );

    always_ff @(posedge sum_gclk) begin
        cell_sum    <= old_sum + SW'(span_sum);
        cell_sum_sq <= old_sum_sq + QW'(span_sum_sq);
    end

    // Finalize the cells of the last line of a band
    logic        fin_busy;
    logic        l1_wr_en;
    logic [10:0] l1_wr_addr;
    logic [38:0] l1_wr_data;
    logic        l2_wr_en;
    logic [7:0]  l2_wr_addr;
    logic [33:0] l2_wr_data;

    shr_grid_finalize #(.LOG_BITS(L)) u_finalize (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .start       (cell_valid && cell_last_line),
        .sum         (cell_sum[SW-1:7]),
        .sum_sq      (cell_sum_sq[QW-1:7]),
        .lines_m1    (cell_lines_m1),
        .l1_addr     (cell_l1_addr),
        .l2_addr     (cell_l2_addr),
        .l2_read     (cell_l2_read),
        .l2_final    (cell_l2_final),
        .l2_lines_m1 (cell_l2_lines_m1),
        .l2_cols_m1  (cell_l2_cols_m1),
        .acc_rd_req  (fin_rd_req),
        .acc_wr_req  (fin_wr_req),
        .acc_addr    (fin_addr),
        .acc_wdata   (fin_wdata),
        .acc_grant   (fin_grant),
        .acc_rdata   (acc_rdata[2*L+21:0]),
        .l1_wr_en    (l1_wr_en),
        .l1_wr_addr  (l1_wr_addr),
        .l1_wr_data  (l1_wr_data),
        .l2_wr_en    (l2_wr_en),
        .l2_wr_addr  (l2_wr_addr),
        .l2_wr_data  (l2_wr_data),
        .busy        (fin_busy)
    );

    // Swap banks when the frame is finished
    logic builder_idle;
    logic done_normal;
    logic done_early;

    assign builder_idle = !(p1_valid || p2_valid || p3_valid || span_done || cell_valid || read_pending || read_done || fin_busy);
    assign done_normal  = frame_open && last_seen && builder_idle;
    assign done_early   = frame_open && !last_seen && sof_wait && s23_empty && builder_idle;

    always_ff @(posedge clk) begin
        if (rst) begin
            frame_open    <= 1'b0;
            last_seen     <= 1'b0;
            frame_ok      <= 1'b0;
            swap          <= 1'b0;
            rd_bank       <= 1'b0;
            rd_bank_valid <= 1'b0;
        end else begin
            swap <= done_normal || done_early;

            if (sof_take)
                frame_open <= 1'b1;
            else if (done_normal || done_early)
                frame_open <= 1'b0;

            if (take_last) begin
                last_seen <= 1'b1;
                frame_ok  <= s3_frame_ok;
            end else if (done_normal || done_early) begin
                last_seen <= 1'b0;
            end

            if (done_normal || done_early)
                rd_bank <= !rd_bank;

            if (geometry_changed)
                rd_bank_valid <= 1'b0;
            else if (done_normal)
                rd_bank_valid <= frame_ok;
            else if (done_early)
                rd_bank_valid <= 1'b0;
        end
    end

    assign grid_idle = !frame_open;

    // Write one bank and read the other
    logic        wr_bank;
    logic        rd_bank_data;
    logic [38:0] l1_rdata [2];
    logic [33:0] l2_rdata [2];

    assign wr_bank = !rd_bank;

    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
        logic is_write;

        assign is_write = (wr_bank == 1'(bank));

        shr_sram_2048x39 u_level1 (
            .clk   (clk),
            .ce    (is_write ? l1_wr_en : l1_rd_en),
            .we    (is_write && l1_wr_en),
            .addr  (is_write ? l1_wr_addr : l1_rd_addr),
            .wdata (l1_wr_data),
            .rdata (l1_rdata[bank])
        );

        shr_sram_256x34 u_level2 (
            .clk   (clk),
            .ce    (is_write ? l2_wr_en : l2_rd_en),
            .we    (is_write && l2_wr_en),
            .addr  (is_write ? l2_wr_addr : l2_rd_addr),
            .wdata (l2_wr_data),
            .rdata (l2_rdata[bank])
        );
    end

    // Select read data by the bank that was read, across a swap
    always_ff @(posedge clk) begin
        rd_bank_data <= rd_bank;
    end

    assign l1_rd_data = l1_rdata[rd_bank_data];
    assign l2_rd_data = l2_rdata[rd_bank_data];

`ifndef SYNTHESIS
    // Check the line-write spacing rule
    always @(posedge clk) begin
        if (!rst)
            assert (!(line_write && (fin_rd_req || fin_wr_req)));
    end
`endif

endmodule
