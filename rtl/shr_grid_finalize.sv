// Grid cell finalizer

module shr_grid_finalize #(
    parameter int LOG_BITS = 10
) (
    input  logic                    clk,
    input  logic                    rst,
    input  logic                    scan_en,

    input  logic                    start,
    input  logic [LOG_BITS+6:0]     sum,
    input  logic [42-LOG_BITS:0]    sum_sq,
    input  logic [6:0]              lines_m1,
    input  logic [10:0]             l1_addr,
    input  logic [7:0]              l2_addr,
    input  logic                    l2_read,
    input  logic                    l2_final,
    input  logic [8:0]              l2_lines_m1,
    input  logic [1:0]              l2_cols_m1,

    output logic                    acc_rd_req,
    output logic                    acc_wr_req,
    output logic [6:0]              acc_addr,
    output logic [63:0]             acc_wdata,
    input  logic                    acc_grant,
    input  logic [2*LOG_BITS+21:0]  acc_rdata,

    output logic                    l1_wr_en,
    output logic [10:0]             l1_wr_addr,
    output logic [38:0]             l1_wr_data,
    output logic                    l2_wr_en,
    output logic [7:0]              l2_wr_addr,
    output logic [33:0]             l2_wr_data,
    output logic                    busy
);

    localparam int L   = LOG_BITS;
    localparam int QD  = (3 * L > 36) ? 3 * L - 36 : 0;
    localparam int R   = 39 - 2 * L;
    localparam int N2  = 2 * L - QD;
    localparam int W2  = L + 11;
    localparam int A_LAST = N2 + 1 + L;

    // Sequence phase A (mean, second moment, variance, square root)
    // Each phase finishes within one cell span, so a new cell never finds its phase busy and no handshake is needed.
    logic       a_busy;
    logic       a_done;
    logic [5:0] a_count;

    always_ff @(posedge clk) begin
        if (rst) begin
            a_busy  <= 1'b0;
            a_done  <= 1'b0;
            a_count <= '0;
        end else begin
            a_done <= a_busy && (a_count == 6'(A_LAST));
            if (start) begin
                a_busy  <= 1'b1;
                a_count <= 6'd1;
            end else if (a_busy) begin
                a_busy  <= (a_count != 6'(A_LAST));
                a_count <= a_count + 6'd1;
            end
        end
    end

    logic         a_gclk;
    logic [7:0]   a_lines;
    logic [6:0]   a_rem_mean;
    logic [L-1:0] a_dividend_mean;
    logic [L-1:0] a_mean;
    logic [6:0]   a_rem_moment;
    logic [N2-1:0] a_moment;
    logic [2*L-1:0] a_square;
    logic [L:0]   a_rem_root;
    logic [L-1:0] a_root;
    logic [10:0]  a_l1_addr;
    logic [7:0]   a_l2_addr;
    logic         a_l2_read;
    logic         a_l2_final;
    logic [8:0]   a_l2_lines_m1;
    logic [1:0]   a_l2_cols_m1;

    shr_clock_gate u_gate_a (
        .clk     (clk),
        .enable  (start | a_busy),
        .scan_en (scan_en),
        .gclk    (a_gclk)
    );

    // Divide by the line count (at most 128)
    // The remainder starts from the bits above the quotient, which stay below the divisor because every quotient fits its field.
    logic [7:0] mean_trial;
    logic [8:0] mean_diff;
    logic [7:0] moment_trial;
    logic [8:0] moment_diff;

    assign mean_trial   = {a_rem_mean, a_dividend_mean[L-1]};
    assign mean_diff    = {1'b0, mean_trial} - {1'b0, a_lines};
    assign moment_trial = {a_rem_moment, a_moment[N2-1]};
    assign moment_diff  = {1'b0, moment_trial} - {1'b0, a_lines};

    // Square the mean as its bits arrive, (2m + b)^2 = 4m^2 + b(4m + 1)
    logic [2*L-1:0] square_step;

    assign square_step = a_mean[0] ? {{(L-1){1'b0}}, a_mean[L-1:1], 2'b01} : '0;

    // Floor the variance at zero
    logic [2*L:0] moment_scaled;
    logic [2*L:0] var_diff;

    assign moment_scaled = (2*L+1)'(a_moment) << QD;
    assign var_diff      = moment_scaled - {1'b0, a_square};

    // Take the square root two radicand bits per step
    logic [L+2:0] root_trial;
    logic [L+3:0] root_diff;

    assign root_trial = {a_rem_root, a_square[2*L-1:2*L-2]};
    assign root_diff  = {1'b0, root_trial} - {2'b0, a_root, 2'b01};

    always_ff @(posedge a_gclk) begin
        if (start) begin
            a_lines         <= {1'b0, lines_m1} + 8'd1;
            a_rem_mean      <= sum[L+6:L];
            a_dividend_mean <= sum[L-1:0];
            a_mean          <= '0;
            a_rem_moment    <= 7'(sum_sq[42-L:N2]);
            a_moment        <= sum_sq[N2-1:0];
            a_square        <= '0;
            a_l1_addr       <= l1_addr;
            a_l2_addr       <= l2_addr;
            a_l2_read       <= l2_read;
            a_l2_final      <= l2_final;
            a_l2_lines_m1   <= l2_lines_m1;
            a_l2_cols_m1    <= l2_cols_m1;
        end else begin
            if (a_count <= 6'(L)) begin
                a_dividend_mean <= a_dividend_mean << 1;
                a_mean          <= {a_mean[L-2:0], !mean_diff[8]};
                a_rem_mean      <= mean_diff[8] ? mean_trial[6:0] : mean_diff[6:0];
            end

            if (a_count <= 6'(N2)) begin
                a_moment     <= {a_moment[N2-2:0], !moment_diff[8]};
                a_rem_moment <= moment_diff[8] ? moment_trial[6:0] : moment_diff[6:0];
            end

            if (a_count >= 6'd2 && a_count <= 6'(L + 1))
                a_square <= (a_square << 2) + square_step;

            if (a_count == 6'(N2 + 1)) begin
                a_square   <= var_diff[2*L] ? '0 : var_diff[2*L-1:0];
                a_rem_root <= '0;
                a_root     <= '0;
            end

            if (a_count >= 6'(N2 + 2)) begin
                a_square   <= a_square << 2;
                a_root     <= {a_root[L-2:0], !root_diff[L+3]};
                a_rem_root <= root_diff[L+3] ? root_trial[L:0] : root_diff[L:0];
            end
        end
    end

    // Sequence phase B (reciprocal spread, level-2 sums)
    typedef enum logic [2:0] {
        L2_IDLE,
        L2_PRODUCT,
        L2_READ,
        L2_LOAD,
        L2_SUM,
        L2_WRITE,
        L2_DIVIDE,
        L2_STORE
    } l2_state_t;

    logic      b_busy;
    logic [4:0] b_count;
    l2_state_t l2_state;
    logic [3:0] l2_count;

    logic         b_gclk;
    logic [L-1:0] b_mean;
    logic [L-1:0] b_spread;
    logic [L-1:0] b_divisor;
    logic [L:0]   b_rem_rs;
    logic [R:0]   b_rs;
    logic [7:0]   b_lines;
    logic [L+6:0] b_mean_product;
    logic [L+6:0] b_spread_product;
    logic [10:0]  b_rem_mean2;
    logic [L-1:0] b_mean2;
    logic [10:0]  b_rem_spread2;
    logic [L-1:0] b_spread2;
    logic [11:0]  b_weight;
    logic [10:0]  b_l1_addr;
    logic [7:0]   b_l2_addr;
    logic         b_l2_read;
    logic         b_l2_final;
    logic [8:0]   b_l2_lines_m1;
    logic [1:0]   b_l2_cols_m1;

    assign acc_rd_req = (l2_state == L2_READ);
    assign acc_wr_req = (l2_state == L2_WRITE);
    assign acc_addr   = {3'b100, b_l2_addr[3:0]};
    assign acc_wdata  = {{(64-2*W2){1'b0}}, b_rem_spread2, b_spread2, b_rem_mean2, b_mean2};

    always_ff @(posedge clk) begin
        if (rst) begin
            b_busy   <= 1'b0;
            b_count  <= '0;
            l2_state <= L2_IDLE;
            l2_count <= '0;
            l1_wr_en <= 1'b0;
            l2_wr_en <= 1'b0;
        end else begin
            l1_wr_en <= b_busy && (b_count == 5'(R + 1));
            l2_wr_en <= (l2_state == L2_DIVIDE) && (l2_count == 4'(L));

            if (a_done) begin
                b_busy  <= 1'b1;
                b_count <= 5'd1;
            end else if (b_busy && b_count != 5'(R + 2)) begin
                b_count <= b_count + 5'd1;
            end else if (l2_state == L2_IDLE) begin
                b_busy <= 1'b0;
            end

            case (l2_state)
                L2_IDLE: begin
                    if (a_done)
                        l2_state <= L2_PRODUCT;
                end
                L2_PRODUCT: begin
                    if (b_count == 5'd8 && b_l2_read)
                        l2_state <= L2_READ;
                    else if (b_count == 5'd8)
                        l2_state <= L2_SUM;
                end
                L2_READ: begin
                    if (acc_grant)
                        l2_state <= L2_LOAD;
                end
                L2_LOAD: begin
                    l2_state <= L2_SUM;
                end
                L2_SUM: begin
                    if (b_l2_final)
                        l2_state <= L2_DIVIDE;
                    else
                        l2_state <= L2_WRITE;
                    l2_count <= 4'd1;
                end
                L2_WRITE: begin
                    if (acc_grant)
                        l2_state <= L2_IDLE;
                end
                L2_DIVIDE: begin
                    l2_count <= l2_count + 4'd1;
                    if (l2_count == 4'(L))
                        l2_state <= L2_STORE;
                end
                default: begin
                    l2_state <= L2_IDLE;
                end
            endcase
        end
    end

    shr_clock_gate u_gate_b (
        .clk     (clk),
        .enable  (a_done | b_busy),
        .scan_en (scan_en),
        .gclk    (b_gclk)
    );

    // Divide 2^(R + L - 8) by the spread
    logic [L:0]   rs_trial;
    logic [L+1:0] rs_diff;

    assign rs_trial = b_rem_rs << 1;
    assign rs_diff  = {1'b0, rs_trial} - {2'b0, b_divisor};

    // Divide the level-2 sums by their line count (at most 2048)
    logic [11:0] mean2_trial;
    logic [12:0] mean2_diff;
    logic [11:0] spread2_trial;
    logic [12:0] spread2_diff;

    assign mean2_trial   = {b_rem_mean2, b_mean2[L-1]};
    assign mean2_diff    = {1'b0, mean2_trial} - {1'b0, b_weight};
    assign spread2_trial = {b_rem_spread2, b_spread2[L-1]};
    assign spread2_diff  = {1'b0, spread2_trial} - {1'b0, b_weight};

    // Weigh the level-2 cell by its columns times its lines
    logic [9:0]  l2_lines;
    logic [11:0] l2_weight;

    assign l2_lines = {1'b0, b_l2_lines_m1} + 10'd1;

    always_comb begin
        case (b_l2_cols_m1)
            2'd0:    l2_weight = {2'b0, l2_lines};
            2'd1:    l2_weight = {1'b0, l2_lines, 1'b0};
            2'd2:    l2_weight = {2'b0, l2_lines} + {1'b0, l2_lines, 1'b0};
            default: l2_weight = {l2_lines, 2'b0};
        endcase
    end

    always_ff @(posedge b_gclk) begin
        if (a_done) begin
            b_mean           <= a_mean;
            b_spread         <= a_root;
            b_divisor        <= (a_root[L-1:L-8] == 8'd0) ? L'(1 << (L - 8)) : a_root;
            b_rem_rs         <= (L+1)'(1 << (L - 9));
            b_rs             <= '0;
            b_lines          <= a_lines;
            b_mean_product   <= '0;
            b_spread_product <= '0;
            b_l1_addr        <= a_l1_addr;
            b_l2_addr        <= a_l2_addr;
            b_l2_read        <= a_l2_read;
            b_l2_final       <= a_l2_final;
            b_l2_lines_m1    <= a_l2_lines_m1;
            b_l2_cols_m1     <= a_l2_cols_m1;

            // Start the level-2 sums from zero, so the first level-1 cell of a level-2 cell needs no clear pass
            {b_rem_mean2, b_mean2}     <= '0;
            {b_rem_spread2, b_spread2} <= '0;
        end else begin
            if (b_count <= 5'(R + 1)) begin
                b_rs     <= {b_rs[R-1:0], !rs_diff[L+1]};
                b_rem_rs <= rs_diff[L+1] ? rs_trial : rs_diff[L:0];
            end

            if (l2_state == L2_PRODUCT) begin
                b_lines          <= b_lines << 1;
                b_mean_product   <= (b_mean_product << 1) + (b_lines[7] ? (L+7)'(b_mean) : '0);
                b_spread_product <= (b_spread_product << 1) + (b_lines[7] ? (L+7)'(b_spread) : '0);
            end

            // Take the partial sums read back from the row accumulator into the quotient registers a cycle
            // before the add, because the macro's clock-to-output leaves no time for the adder behind it.
            if (l2_state == L2_LOAD) begin
                {b_rem_mean2, b_mean2}     <= acc_rdata[W2-1:0];
                {b_rem_spread2, b_spread2} <= acc_rdata[2*W2-1:W2];
            end

            // Add the cell to its level-2 sums
            if (l2_state == L2_SUM) begin
                {b_rem_mean2, b_mean2}     <= {b_rem_mean2, b_mean2} + W2'(b_mean_product);
                {b_rem_spread2, b_spread2} <= {b_rem_spread2, b_spread2} + W2'(b_spread_product);
                b_weight                   <= l2_weight;
            end

            if (l2_state == L2_DIVIDE) begin
                b_mean2       <= {b_mean2[L-2:0], !mean2_diff[12]};
                b_rem_mean2   <= mean2_diff[12] ? mean2_trial[10:0] : mean2_diff[10:0];
                b_spread2     <= {b_spread2[L-2:0], !spread2_diff[12]};
                b_rem_spread2 <= spread2_diff[12] ? spread2_trial[10:0] : spread2_diff[10:0];
            end
        end
    end

    // Word writes
    assign l1_wr_addr = b_l1_addr;
    assign l1_wr_data = {b_rs[R] ? {R{1'b1}} : b_rs[R-1:0], b_spread, b_mean};
    assign l2_wr_addr = b_l2_addr;
    assign l2_wr_data = {{(34-2*L){1'b0}}, b_spread2, b_mean2};

    assign busy = start | a_busy | a_done | b_busy | l1_wr_en | l2_wr_en;

endmodule
