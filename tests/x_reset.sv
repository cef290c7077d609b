// Control outputs after reset

`timescale 1ns / 1ps

module x_reset;

    logic        clk = 1'b0;
    logic        rng_clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        rng_rst_n = 1'b0;
    logic        rng_out_valid;
    logic [55:0] rng_out_data;
    logic [15:0] scan_out;
    logic        s_axis_tready;
    logic [71:0] m_axis_tdata;
    logic        m_axis_tvalid;
    logic        m_axis_tuser;
    logic        m_axis_tlast;
    logic        checking = 1'b0;
    integer      unknown = 0;
    integer      samples = 0;

    korat_shr dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .rng_clk       (rng_clk),
        .rng_rst_n     (rng_rst_n),
        .rng_node_id   (4'd3),
        .rng_in_valid  (1'b0),
        .rng_in_data   (56'd0),
        .rng_out_valid (rng_out_valid),
        .rng_out_data  (rng_out_data),
        .scan_en       (1'b0),
        .scan_in       (16'd0),
        .scan_out      (scan_out),
        .s_axis_tdata  (72'd0),
        .s_axis_tvalid (1'b0),
        .s_axis_tready (s_axis_tready),
        .s_axis_tuser  (1'b0),
        .s_axis_tlast  (1'b0),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (1'b1),
        .m_axis_tuser  (m_axis_tuser),
        .m_axis_tlast  (m_axis_tlast)
    );

    always #0.5 clk = ~clk;

    initial begin
        #2.37;
        forever #5 rng_clk = ~rng_clk;
    end

    // Check every control output at each falling clk edge once both internal resets have asserted
    always @(negedge clk) begin
        if (checking) begin
            samples = samples + 1;
            if (^{s_axis_tready, m_axis_tvalid, m_axis_tuser, m_axis_tlast, rng_out_valid, scan_out} === 1'bx) begin
                unknown = unknown + 1;
                if (unknown <= 5)
                    $display("x_reset: unknown output at %0t: s_axis_tready %b m_axis_tvalid %b m_axis_tuser %b m_axis_tlast %b rng_out_valid %b scan_out %b",
                             $time, s_axis_tready, m_axis_tvalid, m_axis_tuser, m_axis_tlast, rng_out_valid, scan_out);
            end
        end
    end

    initial begin
        $timeformat(-9, 1, " ns", 0);
        $display("x_reset: both resets low from power-up");
        #50;
        checking = 1'b1;
        #50;
        rst_n = 1'b1;
        $display("x_reset: rst_n released after 100 clk cycles");
        #33;
        rng_rst_n = 1'b1;
        $display("x_reset: rng_rst_n released after 13 rng_clk cycles");
        #400;
        $display("x_reset: %0d samples, %0d with an unknown control output", samples, unknown);
        if (unknown == 0)
            $display("X_RESET PASS");
        else
            $display("X_RESET FAIL");
        $finish(0);
    end

endmodule
