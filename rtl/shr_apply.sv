// Gain apply

module shr_apply #(
    parameter int LOG_BITS = 10
) (
    input  logic                clk,
    input  logic                rst,
    input  logic                scan_en,
    input  logic                advance,
    input  logic                in_valid,
    input  logic [15:0]         g,
    input  logic [LOG_BITS-1:0] l,
    input  logic [11:0]         y,
    input  logic [11:0]         cb,
    input  logic [11:0]         cr,
    output logic                out_valid,
    output logic [11:0]         out_y,
    output logic [11:0]         out_cb,
    output logic [11:0]         out_cr
);

    localparam int L = LOG_BITS;

    // Stage valid bits
    logic [28:23] valid;

    always_ff @(posedge clk) begin
        if (rst)
            valid <= '0;
        else if (advance)
            valid <= {valid[27:23], in_valid};
    end

    assign out_valid = valid[28];

    // Stage clocks
    logic [28:23] stage_enable;
    logic [28:23] gclk;

    assign stage_enable = {6{advance}} & {valid[27:23], in_valid};

    for (genvar stage = 23; stage <= 28; stage++) begin : g_gate
        shr_clock_gate u_gate (
            .clk     (clk),
            .enable  (stage_enable[stage]),
            .scan_en (scan_en),
            .gclk    (gclk[stage])
        );
    end

    // Luma ceiling
    // Limit the gain to 49151 - l in Q4.12, so that log2 of the output luma
    // stays below 12. The ceiling is held at 0 or above because the log of a
    // full-scale luma can exceed 12.0, and a gain of 0 must pass the pixel.
    logic [15:0] l_q412;
    logic        luma_high;
    logic [17:0] luma_sum;
    logic        gain_positive;
    logic        over_ceiling;
    logic [15:0] ceiling;
    logic [15:0] gain_limited;

    assign l_q412        = {l, {(16 - L){1'b0}}};
    assign luma_high     = &l_q412[15:14];
    assign luma_sum      = {{2{g[15]}}, g} + {2'b00, l_q412};
    assign gain_positive = !g[15] && (g != 16'h0000);
    assign over_ceiling  = luma_high ? gain_positive : (!luma_sum[17] && (luma_sum[16:14] >= 3'd3));
    assign ceiling       = luma_high ? 16'h0000 : 16'd49151 - l_q412;
    assign gain_limited  = over_ceiling ? ceiling : g;

    // Mantissa table of 2^x on 64 segments, {delta, base - 1.0} in 1.14
    logic [22:0] exp2_entry;

    always_comb begin
        case (gain_limited[11:6])
            6'd0:   exp2_entry = {9'd178, 14'd0};
            6'd1:   exp2_entry = {9'd181, 14'd178};
            6'd2:   exp2_entry = {9'd182, 14'd359};
            6'd3:   exp2_entry = {9'd184, 14'd541};
            6'd4:   exp2_entry = {9'd187, 14'd725};
            6'd5:   exp2_entry = {9'd188, 14'd912};
            6'd6:   exp2_entry = {9'd190, 14'd1100};
            6'd7:   exp2_entry = {9'd193, 14'd1290};
            6'd8:   exp2_entry = {9'd194, 14'd1483};
            6'd9:   exp2_entry = {9'd197, 14'd1677};
            6'd10:  exp2_entry = {9'd199, 14'd1874};
            6'd11:  exp2_entry = {9'd201, 14'd2073};
            6'd12:  exp2_entry = {9'd203, 14'd2274};
            6'd13:  exp2_entry = {9'd205, 14'd2477};
            6'd14:  exp2_entry = {9'd208, 14'd2682};
            6'd15:  exp2_entry = {9'd210, 14'd2890};
            6'd16:  exp2_entry = {9'd212, 14'd3100};
            6'd17:  exp2_entry = {9'd215, 14'd3312};
            6'd18:  exp2_entry = {9'd216, 14'd3527};
            6'd19:  exp2_entry = {9'd220, 14'd3743};
            6'd20:  exp2_entry = {9'd221, 14'd3963};
            6'd21:  exp2_entry = {9'd224, 14'd4184};
            6'd22:  exp2_entry = {9'd227, 14'd4408};
            6'd23:  exp2_entry = {9'd228, 14'd4635};
            6'd24:  exp2_entry = {9'd232, 14'd4863};
            6'd25:  exp2_entry = {9'd234, 14'd5095};
            6'd26:  exp2_entry = {9'd236, 14'd5329};
            6'd27:  exp2_entry = {9'd239, 14'd5565};
            6'd28:  exp2_entry = {9'd242, 14'd5804};
            6'd29:  exp2_entry = {9'd244, 14'd6046};
            6'd30:  exp2_entry = {9'd247, 14'd6290};
            6'd31:  exp2_entry = {9'd249, 14'd6537};
            6'd32:  exp2_entry = {9'd253, 14'd6786};
            6'd33:  exp2_entry = {9'd255, 14'd7039};
            6'd34:  exp2_entry = {9'd258, 14'd7294};
            6'd35:  exp2_entry = {9'd260, 14'd7552};
            6'd36:  exp2_entry = {9'd264, 14'd7812};
            6'd37:  exp2_entry = {9'd266, 14'd8076};
            6'd38:  exp2_entry = {9'd269, 14'd8342};
            6'd39:  exp2_entry = {9'd273, 14'd8611};
            6'd40:  exp2_entry = {9'd275, 14'd8884};
            6'd41:  exp2_entry = {9'd278, 14'd9159};
            6'd42:  exp2_entry = {9'd281, 14'd9437};
            6'd43:  exp2_entry = {9'd284, 14'd9718};
            6'd44:  exp2_entry = {9'd288, 14'd10002};
            6'd45:  exp2_entry = {9'd290, 14'd10290};
            6'd46:  exp2_entry = {9'd294, 14'd10580};
            6'd47:  exp2_entry = {9'd296, 14'd10874};
            6'd48:  exp2_entry = {9'd301, 14'd11170};
            6'd49:  exp2_entry = {9'd303, 14'd11471};
            6'd50:  exp2_entry = {9'd306, 14'd11774};
            6'd51:  exp2_entry = {9'd310, 14'd12080};
            6'd52:  exp2_entry = {9'd314, 14'd12390};
            6'd53:  exp2_entry = {9'd317, 14'd12704};
            6'd54:  exp2_entry = {9'd320, 14'd13021};
            6'd55:  exp2_entry = {9'd323, 14'd13341};
            6'd56:  exp2_entry = {9'd328, 14'd13664};
            6'd57:  exp2_entry = {9'd330, 14'd13992};
            6'd58:  exp2_entry = {9'd335, 14'd14322};
            6'd59:  exp2_entry = {9'd338, 14'd14657};
            6'd60:  exp2_entry = {9'd341, 14'd14995};
            6'd61:  exp2_entry = {9'd346, 14'd15336};
            6'd62:  exp2_entry = {9'd349, 14'd15682};
            6'd63:  exp2_entry = {9'd353, 14'd16031};
        endcase
    end

    // Stage 23: table entry, segment offset and shift
    // The right shift of the product is 7 minus the integer part of the gain.
    logic [8:0]  delta_s23;
    logic [13:0] base_s23;
    logic [5:0]  offset_s23;
    logic [3:0]  shift_s23;
    logic [11:0] y_s23;
    logic [11:0] cb_s23;
    logic [11:0] cr_s23;

    always_ff @(posedge gclk[23]) begin
        delta_s23  <= exp2_entry[22:14];
        base_s23   <= exp2_entry[13:0];
        offset_s23 <= gain_limited[5:0];
        shift_s23  <= {gain_limited[15], ~gain_limited[14:12]};
        y_s23      <= y;
        cb_s23     <= cb;
        cr_s23     <= cr;
    end

    // Stage 24: mantissa fraction
    logic [13:0] mantissa_s24;
    logic [3:0]  shift_s24;
    logic [11:0] y_s24;
    logic [11:0] cb_s24;
    logic [11:0] cr_s24;

    always_ff @(posedge gclk[24]) begin
        mantissa_s24 <= 14'(({base_s23, 6'd0} + 20'(delta_s23 * offset_s23)) >> 6);
        shift_s24    <= shift_s23;
        y_s24        <= y_s23;
        cb_s24       <= cb_s23;
        cr_s24       <= cr_s23;
    end

    // Split each sample into 3-bit parts, chroma offset to signed
    logic [14:0] mantissa;
    logic [11:0] cb_signed;
    logic [11:0] cr_signed;

    assign mantissa  = {1'b1, mantissa_s24};
    assign cb_signed = {~cb_s24[11], cb_s24[10:0]};
    assign cr_signed = {~cr_s24[11], cr_s24[10:0]};

    // Stage 25: partial products by sample part
    logic [17:0]        y_part_s25 [4];
    logic signed [17:0] cb_high_s25;
    logic [17:0]        cb_part_s25 [3];
    logic signed [17:0] cr_high_s25;
    logic [17:0]        cr_part_s25 [3];
    logic [3:0]         shift_s25;

    always_ff @(posedge gclk[25]) begin
        for (int n = 0; n < 4; n++) begin
            y_part_s25[n] <= y_s24[3*n +: 3] * mantissa;
        end
        cb_high_s25 <= $signed(cb_signed[11:9]) * $signed({1'b0, mantissa});
        cr_high_s25 <= $signed(cr_signed[11:9]) * $signed({1'b0, mantissa});
        for (int n = 0; n < 3; n++) begin
            cb_part_s25[n] <= cb_signed[3*n +: 3] * mantissa;
            cr_part_s25[n] <= cr_signed[3*n +: 3] * mantissa;
        end
        shift_s25 <= shift_s24;
    end

    // Full products, of which bits below 2^6 never reach the result
    logic [26:0] y_full;
    logic [26:0] cb_full;
    logic [26:0] cr_full;

    assign y_full  = (27'(y_part_s25[3]) << 9) + (27'(y_part_s25[2]) << 6) + (27'(y_part_s25[1]) << 3) + 27'(y_part_s25[0]);
    assign cb_full = (27'(cb_high_s25) << 9) + (27'(cb_part_s25[2]) << 6) + (27'(cb_part_s25[1]) << 3) + 27'(cb_part_s25[0]);
    assign cr_full = (27'(cr_high_s25) << 9) + (27'(cr_part_s25[2]) << 6) + (27'(cr_part_s25[1]) << 3) + 27'(cr_part_s25[0]);

    // Stage 26: products in units of 2^-8 and rounding bit
    logic [20:0]        y_product_s26;
    logic signed [20:0] cb_product_s26;
    logic signed [20:0] cr_product_s26;
    logic [15:0]        round_bit_s26;
    logic [3:0]         shift_s26;

    always_ff @(posedge gclk[26]) begin
        y_product_s26  <= y_full[26:6];
        cb_product_s26 <= cb_full[26:6];
        cr_product_s26 <= cr_full[26:6];
        round_bit_s26  <= 16'd1 << shift_s25;
        shift_s26      <= shift_s25;
    end

    // Stage 27: rounded products in units of 2^-7
    logic [20:0]        y_product_s27;
    logic signed [20:0] cb_product_s27;
    logic signed [20:0] cr_product_s27;
    logic [3:0]         shift_s27;

    always_ff @(posedge gclk[27]) begin
        y_product_s27  <= 21'((22'(y_product_s26) + 22'(round_bit_s26)) >> 1);
        cb_product_s27 <= 21'((22'(cb_product_s26) + $signed({6'd0, round_bit_s26})) >>> 1);
        cr_product_s27 <= 21'((22'(cr_product_s26) + $signed({6'd0, round_bit_s26})) >>> 1);
        shift_s27      <= shift_s26;
    end

    // Shift and clamp
    logic [20:0]        y_scaled;
    logic signed [20:0] cb_scaled;
    logic signed [20:0] cr_scaled;
    logic [11:0]        y_next;
    logic [11:0]        cb_next;
    logic [11:0]        cr_next;

    assign y_scaled  = y_product_s27 >> shift_s27;
    assign cb_scaled = cb_product_s27 >>> shift_s27;
    assign cr_scaled = cr_product_s27 >>> shift_s27;

    assign y_next  = (y_scaled > 21'd4095) ? 12'hFFF : y_scaled[11:0];
    assign cb_next = (cb_scaled > 21'sd2047) ? 12'hFFF : ((cb_scaled < -21'sd2048) ? 12'h000 : {~cb_scaled[11], cb_scaled[10:0]});
    assign cr_next = (cr_scaled > 21'sd2047) ? 12'hFFF : ((cr_scaled < -21'sd2048) ? 12'h000 : {~cr_scaled[11], cr_scaled[10:0]});

    // Stage 28: output pixel
    always_ff @(posedge gclk[28]) begin
        out_y  <= y_next;
        out_cb <= cb_next;
        out_cr <= cr_next;
    end

endmodule
