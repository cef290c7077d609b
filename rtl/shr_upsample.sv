// Bilateral upsampler of one lane

module shr_upsample #(
    parameter int LOG_BITS = 10
) (
    input  logic                             clk,
    input  logic                             rst,
    input  logic                             scan_en,
    input  logic                             advance,
    input  logic [1:0]                       cfg_sim_shift,
    input  logic                             in_valid,
    input  logic [LOG_BITS-1:0]              l,
    input  logic [4*(39-LOG_BITS)-1:0]       cells,
    input  logic [31:0]                      dw,
    input  logic [LOG_BITS-1:0]              b2,
    input  logic [7:0]                       beta,
    output logic                             out_valid,
    output logic [LOG_BITS-1:0]              b
);

    localparam int L = LOG_BITS;
    localparam int R = 39 - 2 * L;
    localparam int CW = L + R;
    localparam int K = 28 - L;
    localparam int ML = L + 13;

    // Stage valid bits and clock gates
    logic [15:3] valid;
    logic [15:4] gclk;

    assign valid[3] = in_valid;

    for (genvar stage = 4; stage <= 15; stage++) begin : g_stage
        logic stage_valid;

        always_ff @(posedge clk) begin
            if (rst)
                stage_valid <= 1'b0;
            else if (advance)
                stage_valid <= valid[stage-1];
        end

        assign valid[stage] = stage_valid;

        shr_clock_gate u_gate (
            .clk     (clk),
            .enable  (advance & valid[stage-1]),
            .scan_en (scan_en),
            .gclk    (gclk[stage])
        );
    end

    assign out_valid = valid[15];

    // Fixed tables
    function automatic logic [7:0] similarity(input logic [4:0] index);
        case (index)
            5'd0:    similarity = 8'd255;
            5'd1:    similarity = 8'd253;
            5'd2:    similarity = 8'd247;
            5'd3:    similarity = 8'd238;
            5'd4:    similarity = 8'd225;
            5'd5:    similarity = 8'd210;
            5'd6:    similarity = 8'd192;
            5'd7:    similarity = 8'd174;
            5'd8:    similarity = 8'd155;
            5'd9:    similarity = 8'd135;
            5'd10:   similarity = 8'd117;
            5'd11:   similarity = 8'd99;
            5'd12:   similarity = 8'd83;
            5'd13:   similarity = 8'd68;
            5'd14:   similarity = 8'd55;
            5'd15:   similarity = 8'd44;
            5'd16:   similarity = 8'd35;
            5'd17:   similarity = 8'd27;
            5'd18:   similarity = 8'd20;
            5'd19:   similarity = 8'd15;
            5'd20:   similarity = 8'd11;
            5'd21:   similarity = 8'd8;
            5'd22:   similarity = 8'd6;
            5'd23:   similarity = 8'd4;
            5'd24:   similarity = 8'd3;
            5'd25:   similarity = 8'd2;
            5'd26:   similarity = 8'd1;
            5'd27:   similarity = 8'd1;
            5'd28:   similarity = 8'd1;
            default: similarity = 8'd0;
        endcase
    endfunction

    function automatic logic [9:0] reciprocal(input logic [6:0] index);
        logic [9:0] table_value [128];
        table_value = '{
            10'd1020, 10'd1012, 10'd1004, 10'd997, 10'd989, 10'd982, 10'd975, 10'd967,
            10'd960, 10'd953, 10'd946, 10'd940, 10'd933, 10'd926, 10'd920, 10'd913,
            10'd907, 10'd901, 10'd895, 10'd889, 10'd883, 10'd877, 10'd871, 10'd865,
            10'd859, 10'd854, 10'd848, 10'd843, 10'd838, 10'd832, 10'd827, 10'd822,
            10'd817, 10'd812, 10'd807, 10'd802, 10'd797, 10'd792, 10'd787, 10'd783,
            10'd778, 10'd773, 10'd769, 10'd764, 10'd760, 10'd755, 10'd751, 10'd747,
            10'd743, 10'd738, 10'd734, 10'd730, 10'd726, 10'd722, 10'd718, 10'd714,
            10'd710, 10'd707, 10'd703, 10'd699, 10'd695, 10'd692, 10'd688, 10'd684,
            10'd681, 10'd677, 10'd674, 10'd670, 10'd667, 10'd664, 10'd660, 10'd657,
            10'd654, 10'd650, 10'd647, 10'd644, 10'd641, 10'd638, 10'd635, 10'd632,
            10'd629, 10'd626, 10'd623, 10'd620, 10'd617, 10'd614, 10'd611, 10'd608,
            10'd605, 10'd603, 10'd600, 10'd597, 10'd594, 10'd592, 10'd589, 10'd586,
            10'd584, 10'd581, 10'd579, 10'd576, 10'd574, 10'd571, 10'd569, 10'd566,
            10'd564, 10'd561, 10'd559, 10'd557, 10'd554, 10'd552, 10'd550, 10'd547,
            10'd545, 10'd543, 10'd541, 10'd538, 10'd536, 10'd534, 10'd532, 10'd530,
            10'd527, 10'd525, 10'd523, 10'd521, 10'd519, 10'd517, 10'd515, 10'd513
        };
        reciprocal = table_value[index];
    endfunction

    // Stage 4: distance to each mean, deviation of each mean from cell 0, and the
    // reciprocal spread and its triple, both scaled by the similarity shift
    logic [L-1:0]        s4_distance [4];
    logic [R+2:0]        s4_rs [4];
    logic [R+4:0]        s4_rs3 [4];
    logic signed [L:0]   s4_deviation [3];
    logic [L-1:0]        s4_mean0;
    logic [L-1:0]        s4_l;

    logic [L-1:0]        cell_mean [4];
    logic [R-1:0]        cell_rs [4];
    logic [L:0]          above [4];
    logic [L:0]          below [4];
    logic [R+1:0]        rs3 [4];

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            cell_mean[k] = cells[k*CW +: L];
            cell_rs[k] = cells[k*CW+L +: R];
            above[k] = {1'b0, l} - {1'b0, cell_mean[k]};
            below[k] = {1'b0, cell_mean[k]} - {1'b0, l};
            rs3[k] = {2'b00, cell_rs[k]} + {1'b0, cell_rs[k], 1'b0};
        end
    end

    always_ff @(posedge gclk[4]) begin
        for (int k = 0; k < 4; k++) begin
            s4_distance[k] <= above[k][L] ? below[k][L-1:0] : above[k][L-1:0];
            s4_rs[k] <= (R+3)'(cell_rs[k]) << cfg_sim_shift;
            s4_rs3[k] <= (R+5)'(rs3[k]) << cfg_sim_shift;
        end
        for (int k = 0; k < 3; k++) begin
            s4_deviation[k] <= $signed({1'b0, cell_mean[k+1]}) - $signed({1'b0, cell_mean[0]});
        end
        s4_mean0 <= cell_mean[0];
        s4_l <= l;
    end

    // Stage 5: partial products of distance and reciprocal spread, one row per
    // distance bit pair selecting 0, 1, 2 or 3 times the reciprocal spread
    localparam int HD = (L - 5) / 2;

    logic [R+8:0]        s5_low [4];
    logic [R+L-4:0]      s5_high [4];
    logic signed [L:0]   s5_deviation [3];
    logic [L-1:0]        s5_mean0;
    logic [L-1:0]        s5_l;

    logic [R+4:0]        rs_multiple [4][4];
    logic [2*HD-1:0]     distance_high [4];
    logic [R+8:0]        low_sum [4];
    logic [R+L-4:0]      high_sum [4];

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            rs_multiple[k][0] = '0;
            rs_multiple[k][1] = (R+5)'(s4_rs[k]);
            rs_multiple[k][2] = (R+5)'(s4_rs[k]) << 1;
            rs_multiple[k][3] = s4_rs3[k];
            distance_high[k] = (2*HD)'(s4_distance[k][L-1:6]);
            low_sum[k] = '0;
            for (int j = 0; j < 3; j++) begin
                low_sum[k] = low_sum[k] + ((R+9)'(rs_multiple[k][s4_distance[k][2*j +: 2]]) << (2 * j));
            end
            high_sum[k] = '0;
            for (int j = 0; j < HD; j++) begin
                high_sum[k] = high_sum[k] + ((R+L-3)'(rs_multiple[k][distance_high[k][2*j +: 2]]) << (2 * j));
            end
        end
    end

    always_ff @(posedge gclk[5]) begin
        for (int k = 0; k < 4; k++) begin
            s5_low[k] <= low_sum[k];
            s5_high[k] <= high_sum[k];
        end
        for (int k = 0; k < 3; k++) begin
            s5_deviation[k] <= s4_deviation[k];
        end
        s5_mean0 <= s4_mean0;
        s5_l <= s4_l;
    end

    // Stage 6: normalized distance and similarity weight
    logic [7:0]          s6_similarity [4];
    logic signed [L:0]   s6_deviation [3];
    logic [L-1:0]        s6_mean0;
    logic [L-1:0]        s6_l;

    logic [L+R+2:0]      normalized [4];
    logic [L+R+2:0]      scaled [4];
    logic [4:0]          sim_index [4];

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            normalized[k] = (L+R+3)'(s5_low[k]) + ((L+R+3)'(s5_high[k]) << 6);
            scaled[k] = normalized[k] >> K;
            sim_index[k] = (scaled[k] > 31) ? 5'd31 : scaled[k][4:0];
        end
    end

    always_ff @(posedge gclk[6]) begin
        for (int k = 0; k < 4; k++) begin
            s6_similarity[k] <= similarity(sim_index[k]);
        end
        for (int k = 0; k < 3; k++) begin
            s6_deviation[k] <= s5_deviation[k];
        end
        s6_mean0 <= s5_mean0;
        s6_l <= s5_l;
    end

    // Stage 7: similarity times distance weight
    logic [9:0]          s7_weight [4];
    logic signed [L:0]   s7_deviation [3];
    logic [L-1:0]        s7_mean0;
    logic [L-1:0]        s7_l;

    logic [15:0]         weight_product [4];

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            weight_product[k] = s6_similarity[k] * dw[8*k +: 8];
        end
    end

    always_ff @(posedge gclk[7]) begin
        for (int k = 0; k < 4; k++) begin
            s7_weight[k] <= weight_product[k][15:6];
        end
        for (int k = 0; k < 3; k++) begin
            s7_deviation[k] <= s6_deviation[k];
        end
        s7_mean0 <= s6_mean0;
        s7_l <= s6_l;
    end

    // Stage 8: weight sum, partial products of weights and deviations
    logic [11:0]         s8_total;
    logic signed [L+5:0] s8_low [3];
    logic signed [L+5:0] s8_high [3];
    logic [L-1:0]        s8_mean0;
    logic [L-1:0]        s8_l;

    always_ff @(posedge gclk[8]) begin
        s8_total <= 12'(s7_weight[0]) + 12'(s7_weight[1]) + 12'(s7_weight[2]) + 12'(s7_weight[3]);
        for (int k = 0; k < 3; k++) begin
            s8_low[k] <= s7_deviation[k] * $signed({1'b0, s7_weight[k+1][4:0]});
            s8_high[k] <= s7_deviation[k] * $signed({1'b0, s7_weight[k+1][9:5]});
        end
        s8_mean0 <= s7_mean0;
        s8_l <= s7_l;
    end

    // Stage 9: weighted deviation sum, leading-zero normalize of the weight sum
    logic signed [ML-1:0] s9_moment;
    logic [3:0]           s9_shift;
    logic [6:0]           s9_index;
    logic                 s9_zero;
    logic [L-1:0]         s9_mean0;
    logic [L-1:0]         s9_l;

    logic signed [ML-1:0] moment;
    logic [3:0]           lead_zeros;
    logic [11:0]          total_normalized;

    always_comb begin
        moment = '0;
        for (int k = 0; k < 3; k++) begin
            moment = moment + ML'(s8_low[k]) + (ML'(s8_high[k]) <<< 5);
        end
        lead_zeros = 4'd0;
        for (int i = 0; i < 12; i++) begin
            if (s8_total[i])
                lead_zeros = 4'(11 - i);
        end
        total_normalized = s8_total << lead_zeros;
    end

    always_ff @(posedge gclk[9]) begin
        s9_moment <= moment;
        s9_shift <= lead_zeros;
        s9_index <= total_normalized[10:4];
        s9_zero <= (s8_total == 12'd0);
        s9_mean0 <= s8_mean0;
        s9_l <= s8_l;
    end

    // Stage 10: reciprocal table, moment normalize and its triple
    logic signed [ML-1:0] s10_moment;
    logic signed [ML+1:0] s10_moment3;
    logic [9:0]           s10_reciprocal;
    logic                 s10_zero;
    logic [L-1:0]         s10_mean0;
    logic [L-1:0]         s10_l;

    logic signed [ML-1:0] moment_normalized;

    assign moment_normalized = s9_moment <<< s9_shift;

    always_ff @(posedge gclk[10]) begin
        s10_moment <= moment_normalized;
        s10_moment3 <= (ML+2)'(moment_normalized) + ((ML+2)'(moment_normalized) <<< 1);
        s10_reciprocal <= reciprocal(s9_index);
        s10_zero <= s9_zero;
        s10_mean0 <= s9_mean0;
        s10_l <= s9_l;
    end

    // Stage 11: partial products of moment and reciprocal, one row per
    // reciprocal bit pair selecting 0, 1, 2 or 3 times the moment
    logic signed [ML+5:0] s11_low;
    logic signed [ML+5:0] s11_high;
    logic                 s11_zero;
    logic [L-1:0]         s11_mean0;
    logic [L-1:0]         s11_l;

    logic signed [ML+1:0] moment_multiple [4];
    logic signed [ML+5:0] quotient_low;
    logic signed [ML+5:0] quotient_high;

    always_comb begin
        moment_multiple[0] = '0;
        moment_multiple[1] = (ML+2)'(s10_moment);
        moment_multiple[2] = (ML+2)'(s10_moment) <<< 1;
        moment_multiple[3] = s10_moment3;
        quotient_low = '0;
        for (int j = 0; j < 3; j++) begin
            quotient_low = quotient_low + ((ML+6)'(moment_multiple[s10_reciprocal[2*j +: 2]]) <<< (2 * j));
        end
        quotient_high = '0;
        for (int j = 0; j < 2; j++) begin
            quotient_high = quotient_high + ((ML+6)'(moment_multiple[s10_reciprocal[6+2*j +: 2]]) <<< (2 * j));
        end
    end

    always_ff @(posedge gclk[11]) begin
        s11_low <= quotient_low;
        s11_high <= quotient_high;
        s11_zero <= s10_zero;
        s11_mean0 <= s10_mean0;
        s11_l <= s10_l;
    end

    // Stage 12: rounded quotient
    logic signed [L+2:0]  s12_quotient;
    logic                 s12_zero;
    logic [L-1:0]         s12_mean0;
    logic [L-1:0]         s12_l;

    logic signed [ML+10:0] quotient_sum;

    assign quotient_sum = (ML+11)'(s11_low) + ((ML+11)'(s11_high) <<< 6) + (ML+11)'(1 << 20);

    always_ff @(posedge gclk[12]) begin
        s12_quotient <= quotient_sum[ML+10:21];
        s12_zero <= s11_zero;
        s12_mean0 <= s11_mean0;
        s12_l <= s11_l;
    end

    // Stage 13: level-1 base with saturation
    logic [L-1:0]        s13_base;

    logic signed [L+3:0] base_sum;

    assign base_sum = $signed({4'b0, s12_mean0}) + (L+4)'(s12_quotient);

    always_ff @(posedge gclk[13]) begin
        if (s12_zero)
            s13_base <= s12_l;
        else if (base_sum < 0)
            s13_base <= '0;
        else if (base_sum > $signed((L+4)'((1 << L) - 1)))
            s13_base <= '1;
        else
            s13_base <= base_sum[L-1:0];
    end

    // Stage 14: blend products
    logic [L+7:0]        s14_level2;
    logic [L+7:0]        s14_level1;
    logic [L-1:0]        s14_base;

    always_ff @(posedge gclk[14]) begin
        s14_level2 <= b2 * beta;
        s14_level1 <= s13_base * beta;
        s14_base <= s13_base;
    end

    // Stage 15: blended base
    // The sum cannot go negative because beta is at most 255.
    logic [L+8:0]        blend_sum;

    assign blend_sum = {1'b0, s14_base, 8'b0} + (L+9)'(s14_level2) - (L+9)'(s14_level1);

    always_ff @(posedge gclk[15]) begin
        b <= blend_sum[L+7:8];
    end

endmodule
