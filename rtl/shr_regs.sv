// Register file and frame control

module shr_regs #(
    parameter int LOG_BITS = 10
) (
    input  logic        clk,
    input  logic        rst,

    input  logic        req,
    input  logic        req_write,
    input  logic [15:0] req_addr,
    input  logic [31:0] req_wdata,
    output logic        ack,
    output logic        busy,
    output logic [1:0]  rsp_status,
    output logic [31:0] rsp_rdata,

    input  logic        frame_in_progress,
    input  logic        sof_held,
    input  logic        sof_wait,
    input  logic        sof_in_stage1,
    input  logic        pipe_empty,
    input  logic        grid_idle,
    input  logic        fetch_ready,
    input  logic        rd_bank_valid,
    input  logic        rd_bank,

    input  logic        ev_short_line,
    input  logic        ev_long_line,
    input  logic        ev_early_sof,
    input  logic        ev_long_frame,
    input  logic        ev_frame_good,

    output logic        gate_open,
    output logic        commit_apply,
    output logic        geometry_changed,

    output logic [5:0]  cfg_width_cells,
    output logic [12:0] cfg_height,
    output logic [1:0]  cfg_sim_shift,
    output logic [7:0]  cfg_beta_base,
    output logic [7:0]  cfg_beta_slope,
    output logic [11:0] cfg_shadow_knee,
    output logic [7:0]  cfg_shadow_slope,
    output logic [11:0] cfg_highlight_knee,
    output logic [7:0]  cfg_highlight_slope,
    output logic [11:0] cfg_step,

    output logic        tbl_access,
    output logic [1:0]  tbl_we,
    output logic [7:0]  tbl_addr,
    output logic [31:0] tbl_wdata,
    input  logic [63:0] tbl_rdata
);

    // Register addresses
    localparam logic [15:0] ADDR_ID           = 16'h0000;
    localparam logic [15:0] ADDR_CONTROL      = 16'h0001;
    localparam logic [15:0] ADDR_STATUS       = 16'h0002;
    localparam logic [15:0] ADDR_LINE_ERRORS  = 16'h0003;
    localparam logic [15:0] ADDR_FRAME_ERRORS = 16'h0004;
    localparam logic [15:0] ADDR_FRAME_COUNT  = 16'h0005;
    localparam logic [15:0] ADDR_WIDTH        = 16'h0010;
    localparam logic [15:0] ADDR_HEIGHT       = 16'h0011;
    localparam logic [15:0] ADDR_SIMILARITY   = 16'h0012;
    localparam logic [15:0] ADDR_LEVEL2       = 16'h0013;
    localparam logic [15:0] ADDR_SHADOW       = 16'h0014;
    localparam logic [15:0] ADDR_HIGHLIGHT    = 16'h0015;
    localparam logic [15:0] ADDR_STEP         = 16'h0016;
    localparam logic [6:0]  TABLE_PAGE        = 7'h08;

    localparam logic [31:0] ID_VALUE = {24'h4B5300, 8'(LOG_BITS)};

    // Core status codes
    localparam logic [1:0] CORE_DONE     = 2'd0;
    localparam logic [1:0] CORE_NOT_DONE = 2'd1;
    localparam logic [1:0] CORE_ERROR    = 2'd2;

    // Setting limits and defaults
    localparam logic [5:0]  WIDTH_MIN  = 6'd2;
    localparam logic [5:0]  WIDTH_MAX  = 6'd60;
    localparam logic [12:0] HEIGHT_MIN = 13'd128;
    localparam logic [12:0] HEIGHT_MAX = 13'd4352;

    localparam logic [5:0]  DEFAULT_WIDTH           = 6'd60;
    localparam logic [12:0] DEFAULT_HEIGHT          = 13'd4320;
    localparam logic [1:0]  DEFAULT_SIM_SHIFT       = 2'd0;
    localparam logic [7:0]  DEFAULT_BETA_BASE       = 8'd64;
    localparam logic [7:0]  DEFAULT_BETA_SLOPE      = 8'd0;
    localparam logic [11:0] DEFAULT_SHADOW_KNEE     = 12'h400;
    localparam logic [7:0]  DEFAULT_SHADOW_SLOPE    = 8'd0;
    localparam logic [11:0] DEFAULT_HIGHLIGHT_KNEE  = 12'hA00;
    localparam logic [7:0]  DEFAULT_HIGHLIGHT_SLOPE = 8'd0;
    localparam logic [11:0] DEFAULT_STEP            = 12'hFFF;

    // Synchronize the ring request
    logic req_sync;

    shr_sync #(.WIDTH(1)) u_sync (
        .clk      (clk),
        .rst      (rst),
        .async_in (req),
        .sync_out (req_sync)
    );

    // Decode the address
    // The request fields come from the ring clock domain and are stable from before req rises until
    // this side drops busy, so they are used here without a local copy.
    logic sel_id;
    logic sel_control;
    logic sel_status;
    logic sel_line_errors;
    logic sel_frame_errors;
    logic sel_frame_count;
    logic sel_width;
    logic sel_height;
    logic sel_similarity;
    logic sel_level2;
    logic sel_shadow;
    logic sel_highlight;
    logic sel_step;
    logic sel_table;
    logic read_only;
    logic mapped;

    assign sel_id           = req_addr == ADDR_ID;
    assign sel_control      = req_addr == ADDR_CONTROL;
    assign sel_status       = req_addr == ADDR_STATUS;
    assign sel_line_errors  = req_addr == ADDR_LINE_ERRORS;
    assign sel_frame_errors = req_addr == ADDR_FRAME_ERRORS;
    assign sel_frame_count  = req_addr == ADDR_FRAME_COUNT;
    assign sel_width        = req_addr == ADDR_WIDTH;
    assign sel_height       = req_addr == ADDR_HEIGHT;
    assign sel_similarity   = req_addr == ADDR_SIMILARITY;
    assign sel_level2       = req_addr == ADDR_LEVEL2;
    assign sel_shadow       = req_addr == ADDR_SHADOW;
    assign sel_highlight    = req_addr == ADDR_HIGHLIGHT;
    assign sel_step         = req_addr == ADDR_STEP;
    assign sel_table        = req_addr[15:9] == TABLE_PAGE;

    assign read_only = sel_id || sel_status || sel_frame_count;
    assign mapped    = read_only || sel_control || sel_line_errors || sel_frame_errors || sel_width || sel_height || sel_similarity || sel_level2 || sel_shadow || sel_highlight || sel_step;

    // Handshake sequence
    logic execute;
    logic table_read;
    logic window;
    logic table_go;
    logic reg_write;

    assign table_go  = execute && sel_table && window;
    assign reg_write = execute && req_write && !sel_table;

    always_ff @(posedge clk) begin
        if (rst) begin
            busy       <= 1'b0;
            execute    <= 1'b0;
            table_read <= 1'b0;
            ack        <= 1'b0;
        end else begin
            execute    <= req_sync && !busy;
            table_read <= tbl_access && (tbl_we == 2'b00);

            if (req_sync && !busy)
                busy <= 1'b1;
            else if (ack && !req_sync)
                busy <= 1'b0;

            if ((execute && !(table_go && !req_write)) || table_read)
                ack <= 1'b1;
            else if (!req_sync)
                ack <= 1'b0;
        end
    end

    // Drive the table port
    // The port is used one cycle after the registered window, which is safe because a pair that
    // enters stage 2 in that time reaches the tables 14 stages later.
    always_ff @(posedge clk) begin
        if (rst) begin
            tbl_access <= 1'b0;
            tbl_we     <= 2'b00;
        end else begin
            tbl_access <= table_go;
            tbl_we     <= {2{table_go && req_write}} & {req_addr[8], !req_addr[8]};
        end
    end

    always_ff @(posedge clk) begin
        if (table_go) begin
            tbl_addr  <= req_addr[7:0];
            tbl_wdata <= req_wdata;
        end
    end

    // Staging copy
    logic [5:0]  staging_width_cells;
    logic [12:0] staging_height;
    logic [1:0]  staging_sim_shift;
    logic [7:0]  staging_beta_base;
    logic [7:0]  staging_beta_slope;
    logic [11:0] staging_shadow_knee;
    logic [7:0]  staging_shadow_slope;
    logic [11:0] staging_highlight_knee;
    logic [7:0]  staging_highlight_slope;
    logic [11:0] staging_step;

    // Saturate the frame size
    logic [5:0]  width_limited;
    logic [12:0] height_limited;

    always_comb begin
        if (req_wdata[5:0] < WIDTH_MIN)
            width_limited = WIDTH_MIN;
        else if (req_wdata[5:0] > WIDTH_MAX)
            width_limited = WIDTH_MAX;
        else
            width_limited = req_wdata[5:0];
    end

    always_comb begin
        if (req_wdata[12:0] < HEIGHT_MIN)
            height_limited = HEIGHT_MIN;
        else if (req_wdata[12:0] > HEIGHT_MAX)
            height_limited = HEIGHT_MAX;
        else
            height_limited = req_wdata[12:0];
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            staging_width_cells     <= DEFAULT_WIDTH;
            staging_height          <= DEFAULT_HEIGHT;
            staging_sim_shift       <= DEFAULT_SIM_SHIFT;
            staging_beta_base       <= DEFAULT_BETA_BASE;
            staging_beta_slope      <= DEFAULT_BETA_SLOPE;
            staging_shadow_knee     <= DEFAULT_SHADOW_KNEE;
            staging_shadow_slope    <= DEFAULT_SHADOW_SLOPE;
            staging_highlight_knee  <= DEFAULT_HIGHLIGHT_KNEE;
            staging_highlight_slope <= DEFAULT_HIGHLIGHT_SLOPE;
            staging_step            <= DEFAULT_STEP;
        end else if (reg_write) begin
            if (sel_width)
                staging_width_cells <= width_limited;
            if (sel_height)
                staging_height <= height_limited;
            if (sel_similarity)
                staging_sim_shift <= req_wdata[1:0];
            if (sel_level2) begin
                staging_beta_base  <= req_wdata[7:0];
                staging_beta_slope <= req_wdata[15:8];
            end
            if (sel_shadow) begin
                staging_shadow_knee  <= req_wdata[11:0];
                staging_shadow_slope <= req_wdata[23:16];
            end
            if (sel_highlight) begin
                staging_highlight_knee  <= req_wdata[11:0];
                staging_highlight_slope <= req_wdata[23:16];
            end
            if (sel_step)
                staging_step <= req_wdata[11:0];
        end
    end

    // Control bits
    logic pause;
    logic commit_pending;
    logic commit_window;
    logic apply;

    // Apply a commit only after the gate has been closed for a full cycle, so that no start of
    // frame can enter stage 2 at the edge that changes the active copy.
    assign apply = commit_pending && !commit_apply && commit_window && !gate_open;

    always_ff @(posedge clk) begin
        if (rst) begin
            pause          <= 1'b0;
            commit_pending <= 1'b0;
        end else begin
            if (reg_write && sel_control)
                pause <= req_wdata[0];

            if (reg_write && sel_control && req_wdata[1])
                commit_pending <= 1'b1;
            else if (commit_apply)
                commit_pending <= 1'b0;
        end
    end

    // Sample the frame state
    always_ff @(posedge clk) begin
        if (rst) begin
            window        <= 1'b0;
            commit_window <= 1'b0;
            gate_open     <= 1'b0;
        end else begin
            window        <= pipe_empty && !sof_in_stage1 && (!frame_in_progress || sof_wait);
            commit_window <= pipe_empty && !sof_in_stage1 && (!frame_in_progress || sof_wait) && grid_idle && !gate_open;
            gate_open     <= grid_idle && fetch_ready && !commit_pending && !pause;
        end
    end

    // Active copy
    always_ff @(posedge clk) begin
        if (rst) begin
            cfg_width_cells     <= DEFAULT_WIDTH;
            cfg_height          <= DEFAULT_HEIGHT;
            cfg_sim_shift       <= DEFAULT_SIM_SHIFT;
            cfg_beta_base       <= DEFAULT_BETA_BASE;
            cfg_beta_slope      <= DEFAULT_BETA_SLOPE;
            cfg_shadow_knee     <= DEFAULT_SHADOW_KNEE;
            cfg_shadow_slope    <= DEFAULT_SHADOW_SLOPE;
            cfg_highlight_knee  <= DEFAULT_HIGHLIGHT_KNEE;
            cfg_highlight_slope <= DEFAULT_HIGHLIGHT_SLOPE;
            cfg_step            <= DEFAULT_STEP;
        end else if (apply) begin
            cfg_width_cells     <= staging_width_cells;
            cfg_height          <= staging_height;
            cfg_sim_shift       <= staging_sim_shift;
            cfg_beta_base       <= staging_beta_base;
            cfg_beta_slope      <= staging_beta_slope;
            cfg_shadow_knee     <= staging_shadow_knee;
            cfg_shadow_slope    <= staging_shadow_slope;
            cfg_highlight_knee  <= staging_highlight_knee;
            cfg_highlight_slope <= staging_highlight_slope;
            cfg_step            <= staging_step;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            commit_apply     <= 1'b0;
            geometry_changed <= 1'b0;
        end else begin
            commit_apply     <= apply;
            geometry_changed <= apply && ((staging_width_cells != cfg_width_cells) || (staging_height != cfg_height));
        end
    end

    // Error and frame counters
    logic [15:0] short_lines;
    logic [15:0] long_lines;
    logic [15:0] early_starts;
    logic [15:0] long_frames;
    logic [31:0] frame_count;

    always_ff @(posedge clk) begin
        if (rst) begin
            short_lines <= '0;
            long_lines  <= '0;
        end else if (reg_write && sel_line_errors) begin
            short_lines <= 16'(ev_short_line);
            long_lines  <= 16'(ev_long_line);
        end else begin
            if (ev_short_line && (short_lines != 16'hFFFF))
                short_lines <= short_lines + 16'd1;
            if (ev_long_line && (long_lines != 16'hFFFF))
                long_lines <= long_lines + 16'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            early_starts <= '0;
            long_frames  <= '0;
        end else if (reg_write && sel_frame_errors) begin
            early_starts <= 16'(ev_early_sof);
            long_frames  <= 16'(ev_long_frame);
        end else begin
            if (ev_early_sof && (early_starts != 16'hFFFF))
                early_starts <= early_starts + 16'd1;
            if (ev_long_frame && (long_frames != 16'hFFFF))
                long_frames <= long_frames + 16'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst)
            frame_count <= '0;
        else if (ev_frame_good)
            frame_count <= frame_count + 32'd1;
    end

    // Select read data
    logic [31:0] read_data;

    always_comb begin
        read_data = '0;
        if (sel_id)
            read_data = ID_VALUE;
        if (sel_control)
            read_data[1:0] = {commit_pending, pause};
        if (sel_status)
            read_data[7:0] = {commit_pending, grid_idle, rd_bank, rd_bank_valid, window, pipe_empty, sof_held, frame_in_progress};
        if (sel_line_errors)
            read_data = {long_lines, short_lines};
        if (sel_frame_errors)
            read_data = {long_frames, early_starts};
        if (sel_frame_count)
            read_data = frame_count;
        if (sel_width)
            read_data[5:0] = staging_width_cells;
        if (sel_height)
            read_data[12:0] = staging_height;
        if (sel_similarity)
            read_data[1:0] = staging_sim_shift;
        if (sel_level2)
            read_data[15:0] = {staging_beta_slope, staging_beta_base};
        if (sel_shadow)
            read_data[23:0] = {staging_shadow_slope, 4'd0, staging_shadow_knee};
        if (sel_highlight)
            read_data[23:0] = {staging_highlight_slope, 4'd0, staging_highlight_knee};
        if (sel_step)
            read_data[11:0] = staging_step;
    end

    // Hold the result for the ring
    always_ff @(posedge clk) begin
        if (execute) begin
            rsp_rdata <= read_data;
            if (sel_table)
                rsp_status <= window ? CORE_DONE : CORE_NOT_DONE;
            else if (!mapped || (req_write && read_only))
                rsp_status <= CORE_ERROR;
            else
                rsp_status <= CORE_DONE;
        end else if (table_read) begin
            rsp_rdata <= req_addr[8] ? tbl_rdata[63:32] : tbl_rdata[31:0];
        end
    end

`ifndef SYNTHESIS
    // Count the cycles of each synchronized request
    // A request that is already high when the core reset ends can be cut by a ring reset one
    // rng_clk period after it rose, so the run that starts as soon as the synchronizer refills
    // is not checked.
    logic [1:0] cycles_after_reset;
    logic [2:0] request_cycles;
    logic       request_checked;

    always_ff @(posedge clk) begin
        if (rst) begin
            cycles_after_reset <= 2'd0;
            request_cycles     <= 3'd0;
            request_checked    <= 1'b0;
        end else begin
            if (cycles_after_reset != 2'd3)
                cycles_after_reset <= cycles_after_reset + 2'd1;

            if (!req_sync)
                request_cycles <= 3'd0;
            else if (request_cycles != 3'd4)
                request_cycles <= request_cycles + 3'd1;

            if (req_sync && (request_cycles == 3'd0))
                request_checked <= (cycles_after_reset == 2'd3);
        end
    end

    // Check the request length of the clock ratio rule
    always @(posedge clk) begin
        if (!rst && !req_sync && request_checked && (request_cycles != 3'd0))
            assert (request_cycles == 3'd4);
    end
`endif

endmodule
