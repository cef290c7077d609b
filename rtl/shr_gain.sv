// Gain curves and masks

module shr_gain #(
    parameter int LOG_BITS = 10
) (
    input  logic                clk,
    input  logic                rst,
    input  logic                scan_en,
    input  logic                advance,
    input  logic [11:0]         cfg_shadow_knee,
    input  logic [7:0]          cfg_shadow_slope,
    input  logic [11:0]         cfg_highlight_knee,
    input  logic [7:0]          cfg_highlight_slope,
    input  logic                in_valid,
    input  logic [LOG_BITS-1:0] b,
    input  logic                grid_valid,
    input  logic                tbl_access,
    input  logic [1:0]          tbl_we,
    input  logic [7:0]          tbl_addr,
    input  logic [31:0]         tbl_wdata,
    output logic [63:0]         tbl_rdata,
    output logic                out_valid,
    output logic [15:0]         t
);

    localparam int L = LOG_BITS;
    localparam int K = L - 8;

    // Stage valid bits
    logic [21:16] valid;

    always_ff @(posedge clk) begin
        if (rst)
            valid <= '0;
        else if (advance)
            valid <= {valid[20:16], in_valid};
    end

    assign out_valid = valid[21];

    // Stage clocks
    logic [21:16] stage_enable;
    logic [21:16] gclk;

    assign stage_enable = {6{advance}} & {valid[20:16], in_valid};

    for (genvar stage = 16; stage <= 21; stage++) begin : g_gate
        shr_clock_gate u_gate (
            .clk     (clk),
            .enable  (stage_enable[stage]),
            .scan_en (scan_en),
            .gclk    (gclk[stage])
        );
    end

    // Stage 16: base luma
    logic [L-1:0] b_s16;
    logic         grid_valid_s16;

    always_ff @(posedge gclk[16]) begin
        b_s16          <= b;
        grid_valid_s16 <= grid_valid;
    end

    // Table address
    // The tables capture the address at the stage-16 edge, so while the pipe
    // is stalled they re-read the index held in stage 16. Their read data is
    // valid only in the cycle after a read.
    logic [7:0]  pipe_addr;
    logic [7:0]  table_addr;
    logic [31:0] shadow_word;
    logic [31:0] highlight_word;

    assign pipe_addr  = advance ? b[L-1 -: 8] : b_s16[L-1 -: 8];
    assign table_addr = tbl_access ? tbl_addr : pipe_addr;

    shr_sram_256x32 u_shadow_table (
        .clk   (clk),
        .ce    (1'b1),
        .we    (tbl_access & tbl_we[0]),
        .addr  (table_addr),
        .wdata (tbl_wdata),
        .rdata (shadow_word)
    );

    shr_sram_256x32 u_highlight_table (
        .clk   (clk),
        .ce    (1'b1),
        .we    (tbl_access & tbl_we[1]),
        .addr  (table_addr),
        .wdata (tbl_wdata),
        .rdata (highlight_word)
    );

    assign tbl_rdata = {highlight_word, shadow_word};

    // Mask distances in Q4.8
    logic [15:0] b_q412;
    logic [11:0] b_q48;
    logic [12:0] shadow_diff;
    logic [12:0] highlight_diff;

    assign b_q412         = {b_s16, {(16 - L){1'b0}}};
    assign b_q48          = b_q412[15:4];
    assign shadow_diff    = {1'b0, cfg_shadow_knee} - {1'b0, b_q48};
    assign highlight_diff = {1'b0, b_q48} - {1'b0, cfg_highlight_knee};

    // Stage 17: table words and mask distances
    logic [31:0]  shadow_word_s17;
    logic [31:0]  highlight_word_s17;
    logic [K-1:0] frac_s17;
    logic [11:0]  shadow_dist_s17;
    logic [11:0]  highlight_dist_s17;
    logic         grid_valid_s17;

    always_ff @(posedge gclk[17]) begin
        shadow_word_s17    <= shadow_word;
        highlight_word_s17 <= highlight_word;
        frac_s17           <= b_s16[K-1:0];
        shadow_dist_s17    <= shadow_diff[12] ? 12'd0 : shadow_diff[11:0];
        highlight_dist_s17 <= highlight_diff[12] ? 12'd0 : highlight_diff[11:0];
        grid_valid_s17     <= grid_valid_s16;
    end

    // Split each mask product at distance bit 6
    logic [13:0] shadow_part_high;
    logic [13:0] shadow_part_low;
    logic [13:0] highlight_part_high;
    logic [13:0] highlight_part_low;

    assign shadow_part_high    = shadow_dist_s17[11:6] * cfg_shadow_slope;
    assign shadow_part_low     = shadow_dist_s17[5:0] * cfg_shadow_slope;
    assign highlight_part_high = highlight_dist_s17[11:6] * cfg_highlight_slope;
    assign highlight_part_low  = highlight_dist_s17[5:0] * cfg_highlight_slope;

    // Split each slope product at fraction bit H
    localparam int H = K / 2;

    logic [K-H:0] frac_high;
    logic [H:0]   frac_low;

    assign frac_high = {1'b0, frac_s17[K-1:H]};
    assign frac_low  = {1'b0, frac_s17[H-1:0]};

    // Stage 18: slope parts and mask parts
    logic signed [16+K-H:0] shadow_step_high_s18;
    logic signed [16+H:0]   shadow_step_low_s18;
    logic signed [16+K-H:0] highlight_step_high_s18;
    logic signed [16+H:0]   highlight_step_low_s18;
    logic signed [15:0]     shadow_value_s18;
    logic signed [15:0]     highlight_value_s18;
    logic                   shadow_full_s18;
    logic [7:0]             shadow_high_s18;
    logic [7:0]             shadow_low_s18;
    logic                   highlight_full_s18;
    logic [7:0]             highlight_high_s18;
    logic [7:0]             highlight_low_s18;
    logic                   grid_valid_s18;

    always_ff @(posedge gclk[18]) begin
        shadow_step_high_s18    <= $signed(shadow_word_s17[31:16]) * $signed(frac_high);
        shadow_step_low_s18     <= $signed(shadow_word_s17[31:16]) * $signed(frac_low);
        highlight_step_high_s18 <= $signed(highlight_word_s17[31:16]) * $signed(frac_high);
        highlight_step_low_s18  <= $signed(highlight_word_s17[31:16]) * $signed(frac_low);
        shadow_value_s18        <= shadow_word_s17[15:0];
        highlight_value_s18     <= highlight_word_s17[15:0];
        shadow_full_s18         <= |shadow_part_high[13:8];
        shadow_high_s18         <= shadow_part_high[7:0];
        shadow_low_s18          <= shadow_part_low[13:6];
        highlight_full_s18      <= |highlight_part_high[13:8];
        highlight_high_s18      <= highlight_part_high[7:0];
        highlight_low_s18       <= highlight_part_low[13:6];
        grid_valid_s18          <= grid_valid_s17;
    end

    // Masks, saturated to 255
    logic [8:0] shadow_sum;
    logic [8:0] highlight_sum;
    logic [7:0] shadow_mask;
    logic [7:0] highlight_mask;

    assign shadow_sum     = shadow_high_s18 + shadow_low_s18;
    assign highlight_sum  = highlight_high_s18 + highlight_low_s18;
    assign shadow_mask    = (shadow_full_s18 | shadow_sum[8]) ? 8'hFF : shadow_sum[7:0];
    assign highlight_mask = (highlight_full_s18 | highlight_sum[8]) ? 8'hFF : highlight_sum[7:0];

    // Curves in units of 2^-(12 + K)
    logic signed [16+K:0] shadow_scaled;
    logic signed [16+K:0] highlight_scaled;

    assign shadow_scaled    = (17+K)'(signed'({shadow_value_s18, K'(0)})) + ((17+K)'(shadow_step_high_s18) <<< H) + (17+K)'(shadow_step_low_s18);
    assign highlight_scaled = (17+K)'(signed'({highlight_value_s18, K'(0)})) + ((17+K)'(highlight_step_high_s18) <<< H) + (17+K)'(highlight_step_low_s18);

    // Stage 19: interpolated curves and masks
    logic signed [16:0] shadow_curve_s19;
    logic signed [16:0] highlight_curve_s19;
    logic [7:0]         shadow_mask_s19;
    logic [7:0]         highlight_mask_s19;
    logic               grid_valid_s19;

    always_ff @(posedge gclk[19]) begin
        shadow_curve_s19    <= shadow_scaled[16+K:K];
        highlight_curve_s19 <= highlight_scaled[16+K:K];
        shadow_mask_s19     <= shadow_mask;
        highlight_mask_s19  <= highlight_mask;
        grid_valid_s19      <= grid_valid_s18;
    end

    // Stage 20: products by mask nibble
    logic signed [20:0] shadow_high_s20;
    logic signed [20:0] shadow_low_s20;
    logic signed [20:0] highlight_high_s20;
    logic signed [20:0] highlight_low_s20;
    logic               grid_valid_s20;

    always_ff @(posedge gclk[20]) begin
        shadow_high_s20    <= shadow_curve_s19 * $signed({1'b0, shadow_mask_s19[7:4]});
        shadow_low_s20     <= shadow_curve_s19 * $signed({1'b0, shadow_mask_s19[3:0]});
        highlight_high_s20 <= highlight_curve_s19 * $signed({1'b0, highlight_mask_s19[7:4]});
        highlight_low_s20  <= highlight_curve_s19 * $signed({1'b0, highlight_mask_s19[3:0]});
        grid_valid_s20     <= grid_valid_s19;
    end

    // Total in units of 2^-20
    logic signed [25:0] total;
    logic               total_over;
    logic [15:0]        t_next;

    assign total      = ((26'(shadow_high_s20) + 26'(highlight_high_s20)) <<< 4) + 26'(shadow_low_s20) + 26'(highlight_low_s20);
    assign total_over = (total[25:23] != 3'b000) && (total[25:23] != 3'b111);

    // Saturate to Q4.12 and force t to 0 last, so that unknown table contents never reach it
    always_comb begin
        if (!grid_valid_s20)
            t_next = 16'h0000;
        else if (total_over)
            t_next = total[25] ? 16'h8000 : 16'h7FFF;
        else
            t_next = total[23:8];
    end

    // Stage 21: log gain
    always_ff @(posedge gclk[21]) begin
        t <= t_next;
    end

endmodule
