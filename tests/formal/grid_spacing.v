// Line-write spacing proof of the grid builder

module grid_spacing #(
    parameter LOG_BITS = 10,
    parameter SPACED   = 1
) (
    input wire        rst,
    input wire        advance,
    input wire        s3_valid,
    input wire [LOG_BITS-1:0] s3_log0,
    input wire [LOG_BITS-1:0] s3_log1,
    input wire [12:0] s3_x,
    input wire [12:0] s3_y,
    input wire        s3_grid_en,
    input wire        s3_frame_last,
    input wire        s3_frame_ok,
    input wire        sof_wait,
    input wire        s23_empty,
    input wire        sof_take,
    input wire        geometry_changed,
    input wire [5:0]  cfg_width_cells,
    input wire [12:0] cfg_height,
    input wire        l1_rd_en,
    input wire [10:0] l1_rd_addr,
    input wire        l2_rd_en,
    input wire [7:0]  l2_rd_addr
);

    // Toggle the clock on every solver step
    reg clk = 1'b0;

    always @($global_clock)
        clk <= !clk;

    // Start from a core reset
    reg started = 1'b0;

    always @(posedge clk)
        started <= 1'b1;

    always @*
        if (!started)
            assume (rst);

    // Number the grid pairs of a line from 0, one pair per cycle at most
    // A pair held in stage 3 by a stall is counted once, when it advances.
    wire       presented;
    reg  [5:0] last_index;
    reg        line_open;

    assign presented = s3_valid && advance && s3_grid_en;

    always @(posedge clk) begin
        if (rst) begin
            line_open <= 1'b0;
        end else if (presented) begin
            line_open  <= 1'b1;
            last_index <= s3_x[6:1];
        end
    end

    always @*
        if (SPACED && presented && !rst)
            assume ((s3_x[6:1] == 6'd0) || (line_open && (s3_x[6:1] == last_index + 6'd1)));

    shr_grid u_grid (
        .clk              (clk),
        .rst              (rst),
        .scan_en          (1'b0),
        .advance          (advance),
        .cfg_width_cells  (cfg_width_cells),
        .cfg_height       (cfg_height),
        .s3_valid         (s3_valid),
        .s3_log0          (s3_log0),
        .s3_log1          (s3_log1),
        .s3_x             (s3_x),
        .s3_y             (s3_y),
        .s3_grid_en       (s3_grid_en),
        .s3_frame_last    (s3_frame_last),
        .s3_frame_ok      (s3_frame_ok),
        .sof_wait         (sof_wait),
        .s23_empty        (s23_empty),
        .sof_take         (sof_take),
        .geometry_changed (geometry_changed),
        .l1_rd_en         (l1_rd_en),
        .l1_rd_addr       (l1_rd_addr),
        .l1_rd_data       (),
        .l2_rd_en         (l2_rd_en),
        .l2_rd_addr       (l2_rd_addr),
        .l2_rd_data       (),
        .rd_bank_valid    (),
        .rd_bank          (),
        .swap             (),
        .grid_idle        ()
    );

endmodule
