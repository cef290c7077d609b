// Gain step limiter

module shr_gain_limit (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,
    input  logic        advance,
    input  logic [11:0] cfg_step,
    input  logic        in_valid,
    input  logic        first,
    input  logic [15:0] t0,
    input  logic [15:0] t1,
    output logic        out_valid,
    output logic [15:0] g0,
    output logic [15:0] g1
);

    // Report whether a + b - c is negative. One carry-save level ahead of a
    // single carry chain keeps every comparison as short as one adder.
    function automatic logic negative(input logic [17:0] a, input logic [17:0] b, input logic [17:0] c);
        logic [17:0] sum_bits;
        logic [17:0] carry_bits;
        logic [17:0] total;
        sum_bits   = a ^ b ^ ~c;
        carry_bits = {(a[16:0] & b[16:0]) | (a[16:0] & ~c[16:0]) | (b[16:0] & ~c[16:0]), 1'b1};
        total      = sum_bits + carry_bits;
        return total[17];
    endfunction

    // Stage valid bit
    logic valid;

    always_ff @(posedge clk) begin
        if (rst)
            valid <= 1'b0;
        else if (advance)
            valid <= in_valid;
    end

    assign out_valid = valid;

    // Stage clock
    logic gclk;

    shr_clock_gate u_gate (
        .clk     (clk),
        .enable  (advance & in_valid),
        .scan_en (scan_en),
        .gclk    (gclk)
    );

    // Step copy, loaded every cycle
    // A commit changes the step only while the pipe is empty, so the copy is
    // current long before the next pair reaches this stage.
    logic [11:0] step_copy;

    always_ff @(posedge clk) begin
        step_copy <= cfg_step;
    end

    // Operands in 18 bits, wide enough for every sum below
    logic [17:0] gain;
    logic [17:0] target0;
    logic [17:0] target1;
    logic [17:0] step;
    logic [17:0] step2;

    assign gain    = {{2{g1[15]}}, g1};
    assign target0 = {{2{t0[15]}}, t0};
    assign target1 = {{2{t1[15]}}, t1};
    assign step    = {6'd0, step_copy};
    assign step2   = {5'd0, step_copy, 1'b0};

    // Outcome of the first clamp
    logic first_low;
    logic first_high;

    assign first_low  = !first && negative(target0, step, gain);
    assign first_high = !first && negative(gain, step, target0);

    // Lane 0 gain
    logic [15:0] gain_down;
    logic [15:0] gain_up;
    logic [15:0] g0_next;

    assign gain_down = g1 - step[15:0];
    assign gain_up   = g1 + step[15:0];
    assign g0_next   = first_low ? gain_down : (first_high ? gain_up : t0);

    // Lane 1 candidate after a low first clamp
    logic [15:0] gain_down2;
    logic [15:0] low_next;

    assign gain_down2 = g1 - step2[15:0];

    always_comb begin
        if (negative(gain, 18'd0, target1))
            low_next = g1;
        else if (negative(target1, step2, gain))
            low_next = gain_down2;
        else
            low_next = t1;
    end

    // Lane 1 candidate after a high first clamp
    logic [15:0] gain_up2;
    logic [15:0] high_next;

    assign gain_up2 = g1 + step2[15:0];

    always_comb begin
        if (negative(target1, 18'd0, gain))
            high_next = g1;
        else if (negative(gain, step2, target1))
            high_next = gain_up2;
        else
            high_next = t1;
    end

    // Lane 1 candidate when lane 0 keeps its target
    logic [15:0] target_down;
    logic [15:0] target_up;
    logic [15:0] pass_next;

    assign target_down = t0 - step[15:0];
    assign target_up   = t0 + step[15:0];

    always_comb begin
        if (negative(target1, step, target0))
            pass_next = target_down;
        else if (negative(target0, step, target1))
            pass_next = target_up;
        else
            pass_next = t1;
    end

    // Select by the first outcome
    logic [15:0] g1_next;

    assign g1_next = first_low ? low_next : (first_high ? high_next : pass_next);

    // Stage 22: limited gains
    always_ff @(posedge gclk) begin
        g0 <= g0_next;
        g1 <= g1_next;
    end

endmodule
