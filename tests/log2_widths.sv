// Log2 of luma at every LOG_BITS

`timescale 1ns / 1ps

module log2_widths;

    localparam int FIRST = 10;
    localparam int WIDTHS = 4;
    localparam int INPUTS = 4096;

    logic clk = 1'b0;
    logic rst = 1'b1;
    int   turn = 0;
    int   done = 0;

    always #0.5 clk = ~clk;

    // Stream every input through one input stage per width
    // Lane 1 carries the inputs in falling order, so both lanes see every value.
    for (genvar g = 0; g < WIDTHS; g++) begin : g_width
        localparam int L = FIRST + g;

        int           sent = 0;
        int           taken = 0;
        logic [11:0]  luma;
        logic         valid;
        logic         ready;
        logic         s3_valid;
        logic [L-1:0] s3_log0;
        logic [L-1:0] s3_log1;
        logic [15:0]  lane0 [INPUTS];
        logic [15:0]  lane1 [INPUTS];

        assign luma  = 12'(sent);
        assign valid = !rst && sent < INPUTS;

        shr_input #(
            .LOG_BITS (L)
        ) u_input (
            .clk               (clk),
            .rst               (rst),
            .scan_en           (1'b0),
            .s_axis_tdata      ({24'd0, 12'(INPUTS - 1) - luma, 24'd0, luma}),
            .s_axis_tvalid     (valid),
            .s_axis_tready     (ready),
            .s_axis_tuser      (1'b0),
            .s_axis_tlast      (1'b0),
            .advance           (1'b1),
            .gate_open         (1'b1),
            .cfg_width_cells   (6'd2),
            .cfg_height        (13'd128),
            .s1_go             (),
            .s1_sof            (),
            .s1_first          (),
            .s1_x              (),
            .s1_y              (),
            .s1_tdata          (),
            .s1_tuser          (),
            .s1_tlast          (),
            .pipe_enter        (),
            .sof_held          (),
            .sof_wait          (),
            .s23_empty         (),
            .frame_in_progress (),
            .s3_valid          (s3_valid),
            .s3_log0           (s3_log0),
            .s3_log1           (s3_log1),
            .s3_x              (),
            .s3_y              (),
            .s3_grid_en        (),
            .s3_frame_last     (),
            .s3_frame_ok       (),
            .ev_short_line     (),
            .ev_long_line      (),
            .ev_early_sof      (),
            .ev_long_frame     (),
            .ev_frame_good     ()
        );

        // Count accepted inputs and collect the outputs in order
        always @(posedge clk) begin
            if (valid && ready === 1'b1)
                sent <= sent + 1;
            if (!rst && s3_valid === 1'b1 && taken < INPUTS) begin
                lane0[taken] = s3_log0;
                lane1[INPUTS - 1 - taken] = s3_log1;
                taken = taken + 1;
                if (taken == INPUTS)
                    done = done + 1;
            end
        end

        // Print the results once it is this width's turn
        initial begin
            wait (done == WIDTHS && turn == g);
            $display("WIDTH %0d", L);
            for (int y = 0; y < INPUTS; y++)
                $display("LOG %0d %0d %0d %0d", L, y, lane0[y], lane1[y]);
            $display("END %0d %0d", L, taken);
            turn = turn + 1;
        end
    end

    initial begin
        repeat (4) @(negedge clk);
        rst = 1'b0;
        wait (turn == WIDTHS);
        $finish;
    end

    // Stop a run that hangs
    initial begin
        #(20 * INPUTS);
        $display("TIMEOUT %0d of %0d widths complete", done, WIDTHS);
        $finish;
    end

endmodule
