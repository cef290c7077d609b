// Grid cell window of one level

module shr_fetch_window #(
    parameter int WORD   = 27,
    parameter int ADDR   = 11,
    parameter int STRIDE = 60,
    parameter int SIZE   = 7
) (
    input  logic            clk,
    input  logic            rst,
    input  logic            scan_en,
    input  logic            restart,
    input  logic [5:0]      columns,
    input  logic [5:0]      rows,
    input  logic [5:0]      last_band,
    input  logic [12:0]     s1_x,
    input  logic [12:0]     s1_y,
    input  logic            s1_first,
    input  logic            pipe_enter,
    input  logic            s2_same,
    output logic [WORD-1:0] s2_cell [4],
    output logic            rd_en,
    output logic [ADDR-1:0] rd_addr,
    input  logic [WORD-1:0] rd_word,
    output logic            ready
);

    localparam int HALF = 1 << (SIZE - 1);

    // Running columns (three slots) and the next line's first two columns
    logic [5:0]      base;
    logic [1:0]      base_slot;
    logic [5:0]      slot_column [3];
    logic [5:0]      slot_band;
    logic            slot_active;
    logic [1:0]      slot_loaded [3];
    logic [5:0]      start_band;
    logic [1:0]      start_loaded [2];
    logic [WORD-1:0] slot_word [3][2];
    logic [WORD-1:0] start_word [2][2];

    // Position of the pair in stage 1
    logic [13:0] x_offset;
    logic [13:0] y_offset;
    logic [13:0] y_next_offset;
    logic [6:0]  region;
    logic [6:0]  band_raw;
    logic [6:0]  band_next_raw;
    logic [5:0]  band_now;
    logic [5:0]  band_next;
    logic [5:0]  first_column;
    logic        next_column;
    logic        line_start;
    logic        column_step;
    logic        start_match;
    logic        start_retag;

    assign x_offset = {1'b0, s1_x} + 14'(HALF);
    assign y_offset = {1'b0, s1_y} + 14'(HALF);
    assign y_next_offset = {1'b0, s1_y} + 14'(HALF + 1);
    assign region = 7'(x_offset >> SIZE);
    assign band_raw = 7'(y_offset >> SIZE);
    assign band_next_raw = 7'(y_next_offset >> SIZE);
    assign band_now = (band_raw > {1'b0, rows}) ? rows : band_raw[5:0];

    // Hold the prefetch of the last row on its own band
    // A frame whose last pair never arrives clamps every further line to the last row, and
    // that line start must find its own cells ready because the pipe does not wait for them.
    assign band_next = (band_next_raw > {1'b0, last_band}) ? last_band : band_next_raw[5:0];

    assign first_column = (region == 7'd0) ? 6'd0 : 6'(region - 7'd1);
    assign next_column = (first_column != base);

    assign line_start = pipe_enter & s1_first;
    assign column_step = pipe_enter & ~s1_first & next_column;
    assign start_match = (start_band == band_now);
    assign start_retag = line_start & (band_next != start_band);

    // Read issue and capture descriptors
    logic        issue_valid;
    logic [2:0]  issue_slot;
    logic        issue_row;
    logic [5:0]  issue_column;
    logic [5:0]  issue_band;
    logic        capture_valid;
    logic [2:0]  capture_slot;
    logic        capture_row;
    logic [5:0]  capture_column;
    logic [5:0]  capture_band;

    // Missing words, running slots before the next line's columns
    logic [9:0]  missing;
    logic [9:0]  in_flight;
    logic [9:0]  request;
    logic [3:0]  pick;
    logic        pick_valid;
    logic [2:0]  pick_slot;
    logic        pick_row;
    logic [5:0]  pick_column;
    logic [5:0]  pick_band;
    logic [ADDR-1:0] pick_base;

    // Row bases of both bands ahead of the pick
    logic [5:0]      last_row;
    logic [5:0]      slot_grid_row [2];
    logic [5:0]      start_grid_row [2];
    logic [ADDR-1:0] slot_base [2];
    logic [ADDR-1:0] start_base [2];

    assign last_row = rows - 6'd1;
    assign slot_grid_row[0] = (slot_band == 6'd0) ? 6'd0 : slot_band - 6'd1;
    assign slot_grid_row[1] = (slot_band == rows) ? last_row : slot_band;
    assign start_grid_row[0] = (start_band == 6'd0) ? 6'd0 : start_band - 6'd1;
    assign start_grid_row[1] = (start_band == rows) ? last_row : start_band;

    for (genvar q = 0; q < 2; q++) begin : g_base
        assign slot_base[q] = ADDR'(slot_grid_row[q] * STRIDE);
        assign start_base[q] = ADDR'(start_grid_row[q] * STRIDE);
    end

    always_comb begin
        for (int s = 0; s < 3; s++) begin
            for (int q = 0; q < 2; q++) begin
                missing[2*s+q] = slot_active & ~slot_loaded[s][q] & (slot_column[s] < columns);
            end
        end
        for (int c = 0; c < 2; c++) begin
            for (int q = 0; q < 2; q++) begin
                missing[6+2*c+q] = ~start_loaded[c][q];
            end
        end
        in_flight = '0;
        if (issue_valid)
            in_flight[{issue_slot, issue_row}] = 1'b1;
        if (capture_valid)
            in_flight[{capture_slot, capture_row}] = 1'b1;
        request = missing & ~in_flight;
        pick = 4'd0;
        for (int i = 9; i >= 0; i--) begin
            if (request[i])
                pick = 4'(i);
        end
        pick_valid = |request;
        pick_slot = pick[3:1];
        pick_row = pick[0];
        if (pick_slot < 3'd3) begin
            pick_column = slot_column[pick_slot[1:0]];
            pick_band = slot_band;
            pick_base = slot_base[pick_row];
        end else begin
            pick_column = {5'd0, pick_slot[2]};
            pick_band = start_band;
            pick_base = start_base[pick_row];
        end
    end

    // Issue one read per cycle
    always_ff @(posedge clk) begin
        if (rst | restart) begin
            issue_valid <= 1'b0;
            capture_valid <= 1'b0;
        end else begin
            issue_valid <= pick_valid;
            capture_valid <= issue_valid;
        end
    end

    always_ff @(posedge clk) begin
        issue_slot <= pick_slot;
        issue_row <= pick_row;
        issue_column <= pick_column;
        issue_band <= pick_band;
        rd_addr <= pick_base + ADDR'(pick_column);
        capture_slot <= issue_slot;
        capture_row <= issue_row;
        capture_column <= issue_column;
        capture_band <= issue_band;
    end

    assign rd_en = issue_valid;

    // Accept a capture only while its slot still wants that cell
    logic       capture_slot_hit;
    logic       capture_start_hit;
    logic [2:0] retag;

    always_comb begin
        capture_slot_hit = capture_valid & (capture_slot < 3'd3) & slot_active
                         & (slot_column[capture_slot[1:0]] == capture_column)
                         & (slot_band == capture_band);
        capture_start_hit = capture_valid & (capture_slot >= 3'd3) & (start_band == capture_band);
        retag = '0;
        if (line_start)
            retag = 3'b111;
        else if (column_step)
            retag[base_slot] = 1'b1;
    end

    // Slot tags and loaded flags
    always_ff @(posedge clk) begin
        if (rst | restart) begin
            slot_active <= 1'b0;
            start_band <= 6'd0;
            for (int s = 0; s < 3; s++) begin
                slot_loaded[s] <= 2'b00;
            end
            for (int c = 0; c < 2; c++) begin
                start_loaded[c] <= 2'b00;
            end
            base <= 6'd0;
            base_slot <= 2'd0;
            slot_band <= 6'd0;
            for (int s = 0; s < 3; s++) begin
                slot_column[s] <= 6'(s);
            end
        end else begin
            for (int s = 0; s < 3; s++) begin
                if (capture_slot_hit && capture_slot[1:0] == 2'(s) && !retag[s])
                    slot_loaded[s][capture_row] <= 1'b1;
            end
            for (int c = 0; c < 2; c++) begin
                if (capture_start_hit && capture_slot[2] == c[0] && !start_retag)
                    start_loaded[c][capture_row] <= 1'b1;
            end
            if (line_start) begin
                slot_active <= 1'b1;
                base <= 6'd0;
                base_slot <= 2'd0;
                slot_band <= band_now;
                for (int s = 0; s < 3; s++) begin
                    slot_column[s] <= 6'(s);
                end
                slot_loaded[0] <= start_match ? start_loaded[0] : 2'b00;
                slot_loaded[1] <= start_match ? start_loaded[1] : 2'b00;
                slot_loaded[2] <= 2'b00;
            end else if (column_step) begin
                base <= base + 6'd1;
                base_slot <= (base_slot == 2'd2) ? 2'd0 : base_slot + 2'd1;
                slot_column[base_slot] <= base + 6'd3;
                slot_loaded[base_slot] <= 2'b00;
            end
            if (start_retag) begin
                start_band <= band_next;
                start_loaded[0] <= 2'b00;
                start_loaded[1] <= 2'b00;
            end
        end
    end

    // Cell words, one clock gate per word
    for (genvar s = 0; s < 3; s++) begin : g_slot
        for (genvar q = 0; q < 2; q++) begin : g_row
            logic            copy;
            logic            load;
            logic            gclk;
            logic [WORD-1:0] word;

            assign copy = line_start && (s < 2);
            assign load = capture_slot_hit && capture_slot[1:0] == 2'(s) && capture_row == q[0];

            shr_clock_gate u_gate (
                .clk     (clk),
                .enable  (copy | load),
                .scan_en (scan_en),
                .gclk    (gclk)
            );

            always_ff @(posedge gclk) begin
                word <= copy ? start_word[s%2][q] : rd_word;
            end

            assign slot_word[s][q] = word;
        end
    end

    for (genvar c = 0; c < 2; c++) begin : g_start
        for (genvar q = 0; q < 2; q++) begin : g_row
            logic            gclk;
            logic [WORD-1:0] word;

            shr_clock_gate u_gate (
                .clk     (clk),
                .enable  (capture_start_hit && capture_slot[2] == c[0] && capture_row == q[0]),
                .scan_en (scan_en),
                .gclk    (gclk)
            );

            always_ff @(posedge gclk) begin
                word <= rd_word;
            end

            assign start_word[c][q] = word;
        end
    end

    // Cells of the pair in stage 2, whose first column is always the base
    logic [1:0] second_slot;

    assign second_slot = s2_same ? base_slot : ((base_slot == 2'd2) ? 2'd0 : base_slot + 2'd1);
    assign s2_cell[0] = slot_word[base_slot][0];
    assign s2_cell[1] = slot_word[second_slot][0];
    assign s2_cell[2] = slot_word[base_slot][1];
    assign s2_cell[3] = slot_word[second_slot][1];

    assign ready = (&start_loaded[0]) & (&start_loaded[1]) & ~restart;

endmodule
