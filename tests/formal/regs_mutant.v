// Register file against its table-read mutant under the clock ratio rule

module regs_mutant #(
    parameter RULE = 1
) (
    input wire        clk,
    input wire        rst,
    input wire        req,
    input wire        req_write,
    input wire [15:0] req_addr,
    input wire [31:0] req_wdata,
    input wire        frame_in_progress,
    input wire        sof_held,
    input wire        sof_wait,
    input wire        sof_in_stage1,
    input wire        pipe_empty,
    input wire        grid_idle,
    input wire        fetch_ready,
    input wire        rd_bank_valid,
    input wire        rd_bank,
    input wire        ev_short_line,
    input wire        ev_long_line,
    input wire        ev_early_sof,
    input wire        ev_long_frame,
    input wire        ev_frame_good,
    input wire [63:0] tbl_rdata
);

    // Start from a core reset
    reg started = 1'b0;

    always @(posedge clk)
        started <= 1'b1;

    always @*
        if (!started)
            assume (rst);

    // Follow the request through a copy of the unit's synchronizer
    reg req_stage;
    reg req_seen;

    always @(posedge clk) begin
        if (rst) begin
            req_stage <= 1'b0;
            req_seen  <= 1'b0;
        end else begin
            req_stage <= req;
            req_seen  <= req_stage;
        end
    end

    // Hold every synchronized request that no core reset cuts for four cycles
    reg [2:0] request_cycles;

    always @(posedge clk) begin
        if (rst || !req_seen)
            request_cycles <= 3'd0;
        else if (request_cycles != 3'd4)
            request_cycles <= request_cycles + 3'd1;
    end

    always @*
        if (RULE && !rst && !req_seen && (request_cycles != 3'd0))
            assume (request_cycles == 3'd4);

    // Change the request fields only while the handshake is idle, as the ring node does
    wire        busy;
    wire        ack;
    reg         fields_known;
    reg  [48:0] fields_before;
    wire [48:0] fields;

    assign fields = {req_write, req_addr, req_wdata};

    always @(posedge clk) begin
        fields_known  <= 1'b1;
        fields_before <= fields;
    end

    always @*
        if (fields_known && (req || req_stage || req_seen || busy || ack))
            assume (fields == fields_before);

    // Both copies
    wire        ack_m;
    wire        busy_m;
    wire [1:0]  rsp_status, rsp_status_m;
    wire [31:0] rsp_rdata, rsp_rdata_m;
    wire        gate_open, gate_open_m;
    wire        commit_apply, commit_apply_m;
    wire        geometry_changed, geometry_changed_m;
    wire [88:0] cfg, cfg_m;
    wire        tbl_access, tbl_access_m;
    wire [1:0]  tbl_we, tbl_we_m;
    wire [7:0]  tbl_addr, tbl_addr_m;
    wire [31:0] tbl_wdata, tbl_wdata_m;

    shr_regs u_regs (
        .clk (clk), .rst (rst), .req (req), .req_write (req_write), .req_addr (req_addr), .req_wdata (req_wdata),
        .ack (ack), .busy (busy), .rsp_status (rsp_status), .rsp_rdata (rsp_rdata),
        .frame_in_progress (frame_in_progress), .sof_held (sof_held), .sof_wait (sof_wait),
        .sof_in_stage1 (sof_in_stage1), .pipe_empty (pipe_empty),
        .grid_idle (grid_idle), .fetch_ready (fetch_ready), .rd_bank_valid (rd_bank_valid), .rd_bank (rd_bank),
        .ev_short_line (ev_short_line), .ev_long_line (ev_long_line), .ev_early_sof (ev_early_sof),
        .ev_long_frame (ev_long_frame), .ev_frame_good (ev_frame_good),
        .gate_open (gate_open), .commit_apply (commit_apply), .geometry_changed (geometry_changed),
        .cfg_width_cells (cfg[5:0]), .cfg_height (cfg[18:6]), .cfg_sim_shift (cfg[20:19]),
        .cfg_beta_base (cfg[28:21]), .cfg_beta_slope (cfg[36:29]), .cfg_shadow_knee (cfg[48:37]),
        .cfg_shadow_slope (cfg[56:49]), .cfg_highlight_knee (cfg[68:57]), .cfg_highlight_slope (cfg[76:69]),
        .cfg_step (cfg[88:77]),
        .tbl_access (tbl_access), .tbl_we (tbl_we), .tbl_addr (tbl_addr), .tbl_wdata (tbl_wdata),
        .tbl_rdata (tbl_rdata)
    );

    shr_regs_mutant u_mutant (
        .clk (clk), .rst (rst), .req (req), .req_write (req_write), .req_addr (req_addr), .req_wdata (req_wdata),
        .ack (ack_m), .busy (busy_m), .rsp_status (rsp_status_m), .rsp_rdata (rsp_rdata_m),
        .frame_in_progress (frame_in_progress), .sof_held (sof_held), .sof_wait (sof_wait),
        .sof_in_stage1 (sof_in_stage1), .pipe_empty (pipe_empty),
        .grid_idle (grid_idle), .fetch_ready (fetch_ready), .rd_bank_valid (rd_bank_valid), .rd_bank (rd_bank),
        .ev_short_line (ev_short_line), .ev_long_line (ev_long_line), .ev_early_sof (ev_early_sof),
        .ev_long_frame (ev_long_frame), .ev_frame_good (ev_frame_good),
        .gate_open (gate_open_m), .commit_apply (commit_apply_m), .geometry_changed (geometry_changed_m),
        .cfg_width_cells (cfg_m[5:0]), .cfg_height (cfg_m[18:6]), .cfg_sim_shift (cfg_m[20:19]),
        .cfg_beta_base (cfg_m[28:21]), .cfg_beta_slope (cfg_m[36:29]), .cfg_shadow_knee (cfg_m[48:37]),
        .cfg_shadow_slope (cfg_m[56:49]), .cfg_highlight_knee (cfg_m[68:57]), .cfg_highlight_slope (cfg_m[76:69]),
        .cfg_step (cfg_m[88:77]),
        .tbl_access (tbl_access_m), .tbl_we (tbl_we_m), .tbl_addr (tbl_addr_m), .tbl_wdata (tbl_wdata_m),
        .tbl_rdata (tbl_rdata)
    );

    // Compare every output as its reader takes it
    // The ring node takes the response only while ack is high, and the read data only for a read,
    // and the tables take address and data only with an access.
    always @* begin
        if (started) begin
            assert (ack == ack_m);
            assert (busy == busy_m);
            assert (gate_open == gate_open_m);
            assert (commit_apply == commit_apply_m);
            assert (geometry_changed == geometry_changed_m);
            assert (cfg == cfg_m);
            assert (tbl_access == tbl_access_m);
            assert (tbl_we == tbl_we_m);
            if (ack)
                assert (rsp_status == rsp_status_m);
            if (ack && !req_write)
                assert (rsp_rdata == rsp_rdata_m);
            if (tbl_access)
                assert ((tbl_addr == tbl_addr_m) && (tbl_wdata == tbl_wdata_m));
        end
    end

endmodule
