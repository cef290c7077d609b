// Pipeline delay line

module shr_delay #(
    parameter int WIDTH = 1,
    parameter int DEPTH = 1
) (
    input  logic             clk,
    input  logic             rst,
    input  logic             scan_en,
    input  logic             advance,
    input  logic             in_valid,
    input  logic [WIDTH-1:0] in_data,
    output logic             out_valid,
    output logic [WIDTH-1:0] out_data
);

    logic [DEPTH:0]   valid;
    logic [WIDTH-1:0] data [DEPTH+1];

    assign valid[0] = in_valid;
    assign data[0]  = in_data;

    for (genvar stage = 1; stage <= DEPTH; stage++) begin : g_stage
        logic gclk;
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
            .gclk    (gclk)
        );

        logic [WIDTH-1:0] q;

        always_ff @(posedge gclk) begin
            q <= data[stage-1];
        end

        assign data[stage] = q;
    end

    assign out_valid = valid[DEPTH];
    assign out_data  = data[DEPTH];

endmodule
