// Start-of-frame latency and frame gate wait

`timescale 1ns / 1ps

module sof_latency;

    // Register map
    localparam logic [15:0] ADDR_ID           = 16'h0000;
    localparam logic [15:0] ADDR_CONTROL      = 16'h0001;
    localparam logic [15:0] ADDR_STATUS       = 16'h0002;
    localparam logic [15:0] ADDR_LINE_ERRORS  = 16'h0003;
    localparam logic [15:0] ADDR_FRAME_ERRORS = 16'h0004;
    localparam logic [15:0] ADDR_FRAME_COUNT  = 16'h0005;
    localparam logic [15:0] ADDR_WIDTH        = 16'h0010;
    localparam logic [15:0] ADDR_HEIGHT       = 16'h0011;
    localparam logic [15:0] ADDR_STEP         = 16'h0016;
    localparam logic [15:0] ADDR_SHADOW_CURVE = 16'h1000;
    localparam logic [15:0] ADDR_HIGH_CURVE   = 16'h1100;

    // Ring flit fields
    localparam logic [1:0] KIND_READ     = 2'd0;
    localparam logic [1:0] KIND_WRITE    = 2'd1;
    localparam logic [1:0] KIND_RESPONSE = 2'd2;
    localparam logic [1:0] STATUS_OK     = 2'd0;
    localparam logic [1:0] STATUS_RETRY  = 2'd1;
    localparam logic [1:0] STATUS_LOST   = 2'd3;
    localparam logic [3:0] NODE          = 4'd5;

    localparam int LATENCY        = 29;
    localparam int PAIRS_PER_CELL = 64;
    localparam int REPORT_LIMIT   = 12;
    localparam int STALL_LIMIT    = 200000;
    localparam longint CYCLE_LIMIT = 40_000_000;

    // Clocks and resets
    logic clk = 1'b0;
    logic rng_clk = 1'b0;
    logic rst_n = 1'b0;
    logic rng_rst_n = 1'b0;

    always #0.5 clk = ~clk;

    initial begin
        #2.37;
        forever #5 rng_clk = ~rng_clk;
    end

    // Ports
    logic        rng_in_valid = 1'b0;
    logic [55:0] rng_in_data = '0;
    logic        rng_out_valid;
    logic [55:0] rng_out_data;
    logic [15:0] scan_out;
    logic [71:0] s_axis_tdata = '0;
    logic        s_axis_tvalid = 1'b0;
    logic        s_axis_tready;
    logic        s_axis_tuser = 1'b0;
    logic        s_axis_tlast = 1'b0;
    logic [71:0] m_axis_tdata;
    logic        m_axis_tvalid;
    logic        m_axis_tuser;
    logic        m_axis_tlast;

    korat_shr dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .rng_clk       (rng_clk),
        .rng_rst_n     (rng_rst_n),
        .rng_node_id   (NODE),
        .rng_in_valid  (rng_in_valid),
        .rng_in_data   (rng_in_data),
        .rng_out_valid (rng_out_valid),
        .rng_out_data  (rng_out_data),
        .scan_en       (1'b0),
        .scan_in       (16'h0000),
        .scan_out      (scan_out),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tready (s_axis_tready),
        .s_axis_tuser  (s_axis_tuser),
        .s_axis_tlast  (s_axis_tlast),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (1'b1),
        .m_axis_tuser  (m_axis_tuser),
        .m_axis_tlast  (m_axis_tlast)
    );

    // Run state
    string  scenario = "start";
    longint cycle = 0;
    int     failures = 0;
    int     scenario_failures = 0;
    int     scenario_reported = 0;

    task automatic fail(input string message);
        failures++;
        scenario_failures++;
        scenario_reported++;
        if (scenario_reported <= REPORT_LIMIT)
            $display("sof_latency: FAIL %s: %s", scenario, message);
        else if (scenario_reported == REPORT_LIMIT + 1)
            $display("sof_latency: FAIL %s: further failures counted only", scenario);
    endtask

    // Pixel source

    typedef struct {
        int pairs;
        int lines;
        int end_pairs;
        int gap;
        bit user;
        int tag;
    } frame_t;

    typedef struct {
        logic [71:0] data;
        bit          user;
        bit          last;
        int          gap;
        int          tag;
        longint      serial;
        longint      present_cycle;
        longint      in_cycle;
        longint      refused_from;
        int          refused;
    } pair_t;

    typedef struct {
        int     tag;
        int     gap;
        int     wait_cycles;
        longint in_cycle;
    } sof_t;

    frame_t frames[$];
    int     source_line = 0;
    int     source_pair = 0;
    longint source_serial = 0;
    bit     source_flush = 1'b0;
    bit     staged = 1'b0;
    pair_t  stage;
    int     gap_left = 0;
    bit     presenting = 1'b0;
    pair_t  presented;
    pair_t  expected[$];
    sof_t   sof_log[$];

    // Counters of the scenario and of the run
    longint pairs_in = 0;
    longint pairs_out = 0;
    longint pairs_lost = 0;
    longint frames_in = 0;
    longint checked = 0;
    longint checked_user = 0;
    longint checked_total = 0;
    int     wait_max = 0;
    int     user_latency_min = 0;
    int     user_latency_max = 0;
    int     latency_min = 0;
    int     latency_max = 0;
    longint last_progress = 0;
    logic [2:0] rst_history = 3'b000;
    longint release_cycle = -1;
    longint last_take = -1;
    longint first_take = -1;

    // Frame of whole lines with a start of frame
    function automatic frame_t frame(input int pairs, input int lines, input int gap, input int tag);
        frame_t f;
        f.pairs = pairs;
        f.lines = lines;
        f.end_pairs = pairs;
        f.gap = gap;
        f.user = 1'b1;
        f.tag = tag;
        return f;
    endfunction

    // Spread the pixel values of each pair over the full sample range
    function automatic logic [71:0] pattern(input longint serial);
        logic [63:0] state;
        logic [71:0] data;
        state = 64'(serial) * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
        state = state ^ (state >> 29);
        state = state * 64'hBF58_476D_1CE4_E5B9;
        state = state ^ (state >> 32);
        data = {state[39:32], state};
        if (serial[3:0] == 4'd0)
            data[11:0] = 12'd0;
        if (serial[3:0] == 4'd1)
            data[47:36] = 12'hFFF;
        return data;
    endfunction

    // Take the next pair from the queued frames
    // The last line of a frame that ends inside a line stops without TLAST.
    function automatic bit pull_pair(output pair_t p);
        frame_t f;
        int     count;
        p = '{default: 0};
        if (frames.size() == 0)
            return 1'b0;
        f = frames[0];
        count = source_line == f.lines - 1 ? f.end_pairs : f.pairs;
        p.data = pattern(source_serial);
        p.serial = source_serial;
        p.user = f.user && source_line == 0 && source_pair == 0;
        p.last = source_pair == count - 1 && (source_line != f.lines - 1 || f.end_pairs == f.pairs);
        p.gap = source_line == 0 && source_pair == 0 ? f.gap : 0;
        p.tag = f.tag;
        source_serial++;
        source_pair++;
        if (source_pair == count) begin
            source_pair = 0;
            source_line++;
            if (source_line == f.lines) begin
                source_line = 0;
                void'(frames.pop_front());
            end
        end
        return 1'b1;
    endfunction

    // Choose the source's next cycle
    // A pair is first presented only where the core will be out of reset, which is two edges
    // after rst_n was sampled high, so a queued pair appears in the first cycle after the reset.
    task automatic drive_source();
        if (source_flush) begin
            frames.delete();
            source_line = 0;
            source_pair = 0;
            staged = 1'b0;
            presenting = 1'b0;
            source_flush = 1'b0;
        end
        if (!rst_n || !rst_history[0]) begin
            if (presenting && presented.refused > 0)
                fail($sformatf("pair %0d without TUSER refused for %0d cycles from cycle %0d, then dropped in a core reset",
                               presented.serial, presented.refused, presented.refused_from));
            presenting = 1'b0;
            s_axis_tvalid <= 1'b0;
            return;
        end
        if (presenting)
            return;
        if (!staged) begin
            if (!pull_pair(stage)) begin
                s_axis_tvalid <= 1'b0;
                return;
            end
            staged = 1'b1;
            gap_left = stage.gap;
        end
        if (gap_left > 0) begin
            gap_left--;
            s_axis_tvalid <= 1'b0;
            return;
        end
        stage.present_cycle = cycle + 1;
        stage.refused = 0;
        presented = stage;
        presenting = 1'b1;
        staged = 1'b0;
        s_axis_tvalid <= 1'b1;
        s_axis_tdata <= stage.data;
        s_axis_tuser <= stage.user;
        s_axis_tlast <= stage.last;
    endtask

    // Record an input transfer
    task automatic take_input();
        pair_t p;
        sof_t  sof;
        p = presented;
        p.in_cycle = cycle;
        presenting = 1'b0;
        if (last_take < release_cycle)
            first_take = cycle;
        last_take = cycle;
        if (p.refused > 0)
            fail($sformatf("pair %0d without TUSER refused for %0d cycles from cycle %0d", p.serial, p.refused,
                           p.refused_from));
        expected.push_back(p);
        pairs_in++;
        last_progress = cycle;
        if (p.user) begin
            frames_in++;
            sof.tag = p.tag;
            sof.gap = p.gap;
            sof.wait_cycles = int'(cycle - p.present_cycle);
            sof.in_cycle = cycle;
            sof_log.push_back(sof);
            if (sof.wait_cycles > wait_max)
                wait_max = sof.wait_cycles;
            $display("%s: start of frame %0d (tag %0d) taken at cycle %0d after waiting %0d cycles at the port",
                     scenario, frames_in, p.tag, cycle, sof.wait_cycles);
        end
        if (expected.size() > LATENCY + 2)
            fail($sformatf("%0d pairs in flight at cycle %0d", expected.size(), cycle));
    endtask

    // Compare an output transfer with its input pair
    task automatic take_output();
        pair_t p;
        int    latency;
        if (expected.size() == 0) begin
            fail($sformatf("output pair at cycle %0d without an input pair (data %h)", cycle, m_axis_tdata));
            return;
        end
        p = expected.pop_front();
        pairs_out++;
        last_progress = cycle;
        latency = int'(cycle - p.in_cycle);
        checked++;
        checked_total++;
        if (p.user) begin
            checked_user++;
            if (checked_user == 1 || latency < user_latency_min)
                user_latency_min = latency;
            if (latency > user_latency_max)
                user_latency_max = latency;
        end else begin
            if (checked - checked_user == 1 || latency < latency_min)
                latency_min = latency;
            if (latency > latency_max)
                latency_max = latency;
        end
        if (latency != LATENCY)
            fail($sformatf("pair %0d (tuser %b, tlast %b) in at cycle %0d, out at cycle %0d, latency %0d cycles, expected %0d",
                           p.serial, p.user, p.last, p.in_cycle, cycle, latency, LATENCY));
        if (m_axis_tuser !== p.user || m_axis_tlast !== p.last)
            fail($sformatf("pair %0d out at cycle %0d with tuser %b tlast %b, sent with %b %b",
                           p.serial, cycle, m_axis_tuser, m_axis_tlast, p.user, p.last));
        if (m_axis_tdata !== p.data)
            fail($sformatf("pair %0d out at cycle %0d with data %h, sent as %h", p.serial, cycle, m_axis_tdata, p.data));
    endtask

    // Stream checks at every clk edge
    // The internal reset follows rst_n by two edges, and m_axis_tvalid falls one edge later.
    always @(posedge clk) begin
        bit in_reset;
        cycle++;
        in_reset = !rst_history[1];

        // Take the output pair
        if (m_axis_tvalid === 1'b1)
            take_output();
        if (!rst_history[2]) begin
            if (m_axis_tvalid !== 1'b0)
                fail($sformatf("m_axis_tvalid high at cycle %0d in core reset", cycle));
            pairs_lost += expected.size();
            expected.delete();
        end

        // Take the input pair, or check why it was refused
        if (in_reset && s_axis_tready !== 1'b0)
            fail($sformatf("s_axis_tready high at cycle %0d in core reset", cycle));
        if (!in_reset && s_axis_tready !== 1'b0 && s_axis_tready !== 1'b1)
            fail($sformatf("s_axis_tready unknown at cycle %0d", cycle));
        if (s_axis_tvalid && s_axis_tready === 1'b1) begin
            take_input();
        end else if (s_axis_tvalid && !in_reset && !s_axis_tuser) begin
            if (presented.refused == 0)
                presented.refused_from = cycle;
            presented.refused++;
        end

        // Present the next pair
        drive_source();

        // Keep the reset history
        if (rst_n && !rst_history[0])
            release_cycle = cycle;
        rst_history = {rst_history[1:0], rst_n};
    end

    // Stop a run that makes no progress or runs too long
    always @(posedge clk) begin
        if (frames.size() == 0 && !staged && !presenting && expected.size() == 0)
            last_progress = cycle;
        if (cycle - last_progress > STALL_LIMIT || cycle > CYCLE_LIMIT) begin
            fail($sformatf("watchdog at cycle %0d: %0d frames queued, %0d pairs in flight, no transfer since cycle %0d",
                           cycle, frames.size(), expected.size(), last_progress));
            finish_all();
        end
    end

    // Print progress
    always @(posedge clk) begin
        if (cycle > 0 && cycle % 500000 == 0)
            $display("%s: cycle %0d, %0d pairs in, %0d out", scenario, cycle, pairs_in, pairs_out);
    end

    // Ring master

    // Send one request and take the node's response one ring cycle later
    // The flit is driven and the response read at falling edges, away from the node's sampling edge.
    task automatic ring_request(input logic [1:0] kind, input logic [15:0] address, input logic [31:0] data,
                                output logic [1:0] status, output logic [31:0] read_data);
        @(negedge rng_clk);
        rng_in_valid = 1'b1;
        rng_in_data = {kind, NODE, 2'd0, address, data};
        @(negedge rng_clk);
        rng_in_valid = 1'b0;
        rng_in_data = '0;
        if (rng_out_valid !== 1'b1 || rng_out_data[55:54] !== KIND_RESPONSE || rng_out_data[53:50] !== NODE ||
            rng_out_data[47:32] !== address) begin
            fail($sformatf("request %h to %h answered with valid %b flit %h", kind, address, rng_out_valid, rng_out_data));
            status = STATUS_LOST;
            read_data = '0;
        end else begin
            status = rng_out_data[49:48];
            read_data = rng_out_data[31:0];
        end
    endtask

    // Repeat a request until it is answered with other than retry
    task automatic ring_access(input logic [1:0] kind, input logic [15:0] address, input logic [31:0] data,
                               output logic [1:0] status, output logic [31:0] read_data);
        int tries;
        tries = 0;
        do begin
            ring_request(kind, address, data, status, read_data);
            tries++;
        end while (status == STATUS_RETRY && tries < 2000);
        if (status != STATUS_OK)
            fail($sformatf("access %0d to %h ended with status %0d after %0d requests", kind, address, status, tries));
    endtask

    task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
        logic [1:0]  status;
        logic [31:0] read_data;
        ring_access(KIND_WRITE, address, data, status, read_data);
    endtask

    task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
        logic [1:0] status;
        ring_access(KIND_READ, address, 32'd0, status, data);
    endtask

    task automatic reg_expect(input logic [15:0] address, input logic [31:0] value, input string what);
        logic [31:0] data;
        reg_read(address, data);
        if (data !== value)
            fail($sformatf("%s reads %h, expected %h", what, data, value));
    endtask

    // Write settings and a commit, then wait until it is applied
    task automatic commit_geometry(input int width_cells, input int height, input bit wait_applied);
        logic [31:0] data;
        reg_write(ADDR_WIDTH, width_cells);
        reg_write(ADDR_HEIGHT, height);
        reg_write(ADDR_CONTROL, 32'h2);
        if (wait_applied) begin
            do
                reg_read(ADDR_CONTROL, data);
            while (data[1]);
        end
    endtask

    // Stream control

    task automatic core_reset(input int cycles);
        @(negedge clk);
        rst_n = 1'b0;
        source_flush = 1'b1;
        repeat (cycles) @(negedge clk);
        rst_n = 1'b1;
    endtask

    task automatic wait_frames_in(input longint count);
        while (frames_in < count)
            @(posedge clk);
    endtask

    task automatic wait_pairs_in(input longint count);
        while (pairs_in < count)
            @(posedge clk);
    endtask

    task automatic drain();
        while (frames.size() > 0 || staged || presenting || expected.size() > 0)
            @(posedge clk);
        repeat (40) @(posedge clk);
        if (m_axis_tvalid !== 1'b0)
            fail("m_axis_tvalid high with no pair in flight");
    endtask

    // Start a scenario from a core reset with the given geometry
    task automatic begin_scenario(input string name, input int width_cells, input int height);
        scenario = name;
        scenario_failures = 0;
        scenario_reported = 0;
        core_reset(100);
        pairs_in = 0;
        pairs_out = 0;
        pairs_lost = 0;
        frames_in = 0;
        checked = 0;
        checked_user = 0;
        wait_max = 0;
        user_latency_min = 0;
        user_latency_max = 0;
        latency_min = 0;
        latency_max = 0;
        sof_log.delete();
        if (width_cells > 0) begin
            $display("%s: core reset, %0d x %0d pixels", scenario, 2 * PAIRS_PER_CELL * width_cells, height);
            commit_geometry(width_cells, height, 1'b1);
        end else begin
            $display("%s: core reset, default geometry", scenario);
        end
    endtask

    task automatic end_scenario();
        drain();
        if (pairs_in != pairs_out + pairs_lost)
            fail($sformatf("%0d pairs in, %0d out, %0d lost in core resets", pairs_in, pairs_out, pairs_lost));
        $display("%s: %0d pairs in, %0d out, %0d lost in core resets, %0d starts of frame", scenario, pairs_in,
                 pairs_out, pairs_lost, frames_in);
        $display("%s: latency checked on %0d pairs, %0d with TUSER, %0d failures", scenario, checked, checked_user,
                 scenario_failures);
        $display("%s: latency %0d to %0d cycles with TUSER, %0d to %0d cycles without", scenario, user_latency_min,
                 user_latency_max, latency_min, latency_max);
        $display("sof_latency: FIGURE %s_wait_max %0d", scenario, wait_max);
    endtask

    // Expect the error counters and the good-frame count of a scenario
    task automatic expect_counters(input logic [31:0] line_errors, input logic [31:0] frame_errors,
                                   input logic [31:0] frame_count);
        reg_expect(ADDR_LINE_ERRORS, line_errors, "LINE_ERRORS");
        reg_expect(ADDR_FRAME_ERRORS, frame_errors, "FRAME_ERRORS");
        reg_expect(ADDR_FRAME_COUNT, frame_count, "FRAME_COUNT");
    endtask

    // Scenarios

    // Frames with no idle cycle between them, narrow and at full width
    task automatic run_back_to_back();
        int wait_wide;
        begin_scenario("back_to_back", 2, 128);
        for (int i = 0; i < 4; i++)
            frames.push_back(frame(2 * PAIRS_PER_CELL, 128, 0, i));
        drain();
        expect_counters(0, 0, 4);
        $display("back_to_back: 256 x 128, wait up to %0d cycles", wait_max);

        $display("back_to_back: core reset, 7680 x 128 pixels");
        core_reset(100);
        commit_geometry(60, 128, 1'b1);
        for (int i = 0; i < 2; i++)
            frames.push_back(frame(60 * PAIRS_PER_CELL, 128, 0, 10 + i));
        frames.push_back(frame(60 * PAIRS_PER_CELL, 4, 0, 12));
        drain();
        expect_counters(0, 0, 2);
        wait_wide = 0;
        foreach (sof_log[i])
            if (sof_log[i].tag >= 10 && sof_log[i].wait_cycles > wait_wide)
                wait_wide = sof_log[i].wait_cycles;
        $display("back_to_back: 7680 x 128, wait up to %0d cycles", wait_wide);
        end_scenario();
    endtask

    // Commits of a new height, then of a new width, each during a frame
    task automatic run_commit();
        logic [31:0] data;
        begin_scenario("commit", 2, 128);
        frames.push_back(frame(128, 128, 0, 0));
        frames.push_back(frame(128, 128, 0, 1));
        frames.push_back(frame(128, 136, 0, 2));
        frames.push_back(frame(128, 136, 0, 3));
        frames.push_back(frame(192, 128, 0, 4));
        frames.push_back(frame(192, 128, 0, 5));

        // Commit HEIGHT 136 in frame 1
        wait_pairs_in(128 * 128 + 128 * 40);
        $display("commit: HEIGHT 136 committed in frame 1");
        reg_write(ADDR_HEIGHT, 136);
        reg_write(ADDR_CONTROL, 32'h2);
        if (frames_in != 2)
            fail($sformatf("commit written with %0d starts of frame taken, expected 2", frames_in));
        wait_frames_in(3);
        reg_read(ADDR_CONTROL, data);
        if (data[1])
            fail("commit still pending in the frame after it");

        // Commit WIDTH 3 and HEIGHT 128 in frame 3
        wait_pairs_in(2 * 128 * 128 + 128 * 136 + 128 * 50);
        $display("commit: WIDTH 3 and HEIGHT 128 committed in frame 3");
        reg_write(ADDR_WIDTH, 3);
        reg_write(ADDR_HEIGHT, 128);
        reg_write(ADDR_CONTROL, 32'h2);
        if (frames_in != 4)
            fail($sformatf("commit written with %0d starts of frame taken, expected 4", frames_in));
        wait_frames_in(5);
        reg_read(ADDR_CONTROL, data);
        if (data[1])
            fail("commit still pending in the frame after it");
        drain();
        expect_counters(0, 0, 6);
        end_scenario();
    endtask

    // Frames after a core reset, whose first start of frame follows the reset directly
    // After a reset the geometry is the default 8K one, so the first frame is cut short by the
    // next start of frame, and the small geometry is committed while it runs.
    task automatic restart_frames(input int tag);
        frame_t first;
        first = frame(128, 24, 0, tag);
        frames.push_back(first);
        wait_frames_in(frames_in + 1);
        $display("%s: first start of frame after the reset presented %0d cycles after rst_n was sampled high, waited %0d cycles",
                 scenario, sof_log[$].in_cycle - sof_log[$].wait_cycles - release_cycle, sof_log[$].wait_cycles);
        commit_geometry(2, 128, 1'b0);
        if (frames.size() == 0)
            fail("short frame after the reset ended before the commit was written");
        frames.push_back(frame(128, 128, 0, tag + 1));
        frames.push_back(frame(128, 128, 0, tag + 2));
    endtask

    task automatic run_core_reset();
        frame_t outside;
        begin_scenario("core_reset", 0, 0);
        restart_frames(0);
        drain();

        // Reset in mid-stream at the minimum length
        frames.push_back(frame(128, 128, 0, 3));
        wait_pairs_in(pairs_in + 128 * 50);
        $display("core_reset: core reset for 64 cycles in mid-frame");
        core_reset(64);
        restart_frames(10);
        drain();

        // Pairs outside a frame from the first cycle after the reset
        $display("core_reset: core reset, then two lines outside a frame");
        core_reset(64);
        outside = frame(128, 2, 0, 20);
        outside.user = 1'b0;
        frames.push_back(outside);
        wait_pairs_in(pairs_in + 1);
        if (first_take != release_cycle + 2)
            fail($sformatf("first pair after the reset taken at cycle %0d, rst_n sampled high at cycle %0d",
                           first_take, release_cycle));
        restart_frames(21);
        drain();
        end_scenario();
    endtask

    // Starts of frame before the last programmed pair
    task automatic run_early_start();
        frame_t f;
        begin_scenario("early_start", 2, 128);
        frames.push_back(frame(128, 128, 0, 0));

        // Cut by lines, by the last pair, and inside a line
        frames.push_back(frame(128, 100, 0, 1));
        f = frame(128, 128, 0, 2);
        f.end_pairs = 127;
        frames.push_back(f);
        f = frame(128, 60, 0, 3);
        f.end_pairs = 40;
        frames.push_back(f);
        frames.push_back(frame(128, 128, 0, 4));

        // Cut after the TUSER pair alone, and after the first line
        f = frame(128, 1, 0, 5);
        f.end_pairs = 1;
        frames.push_back(f);
        frames.push_back(frame(128, 1, 0, 6));
        frames.push_back(frame(128, 128, 0, 7));
        frames.push_back(frame(128, 128, 0, 8));
        drain();
        expect_counters(0, 5, 4);
        end_scenario();
    endtask

    // Table loads in a pause, and a commit while paused
    task automatic wait_window();
        logic [31:0] data;
        int          polls;
        polls = 0;
        do begin
            reg_read(ADDR_STATUS, data);
            polls++;
        end while (!data[3] && polls < 500);
        if (!data[3])
            fail("table window still shut after 500 STATUS reads");
        if (!data[1] || data[0])
            fail($sformatf("STATUS %h with the window open, expected a held start of frame and no frame in progress",
                           data));
        if (!(s_axis_tvalid && s_axis_tuser))
            fail("no start of frame presented while the window is open");
        $display("pause: window open after %0d STATUS reads, %0d pairs in", polls, pairs_in);
    endtask

    task automatic run_pause();
        logic [1:0]  status;
        logic [31:0] data;
        begin_scenario("pause", 2, 128);
        for (int i = 0; i < 6; i++)
            frames.push_back(frame(128, 128, 0, i));

        // Pause in frame 1 and load curve entries
        wait_pairs_in(128 * 128 + 128 * 40);
        $display("pause: pause set in frame 1");
        reg_write(ADDR_CONTROL, 32'h1);
        wait_window();
        if (pairs_in != 2 * 128 * 128)
            fail($sformatf("window open with %0d pairs in, expected %0d", pairs_in, 2 * 128 * 128));
        for (int i = 0; i < 8; i++) begin
            reg_write(ADDR_SHADOW_CURVE + 16'(8 * i), 32'h0100_0200 + i);
            reg_write(ADDR_HIGH_CURVE + 16'(8 * i), 32'hFF00_0300 + i);
        end
        reg_expect(ADDR_SHADOW_CURVE + 16'd56, 32'h0100_0207, "shadow curve entry 56");
        if (frames_in != 2)
            fail($sformatf("%0d starts of frame taken while paused, expected 2", frames_in));
        reg_write(ADDR_CONTROL, 32'h0);
        $display("pause: pause cleared");

        // Pause in frame 3, commit a new step while paused, and write one entry
        wait_pairs_in(3 * 128 * 128 + 128 * 70);
        $display("pause: pause set in frame 3, commit while paused");
        reg_write(ADDR_CONTROL, 32'h1);
        wait_window();
        reg_write(ADDR_STEP, 32'h0000_0080);
        reg_write(ADDR_CONTROL, 32'h3);
        do
            reg_read(ADDR_CONTROL, data);
        while (data[1]);
        if (data[0] !== 1'b1)
            fail("pause bit lost by the commit");
        reg_write(ADDR_HIGH_CURVE + 16'd100, 32'h0001_0010);
        if (frames_in != 4)
            fail($sformatf("%0d starts of frame taken while paused, expected 4", frames_in));
        reg_write(ADDR_CONTROL, 32'h0);
        $display("pause: pause cleared");
        drain();
        expect_counters(0, 0, 6);
        end_scenario();
    endtask

    // Idle cycles between frames swept from 0 until the start of frame is never refused
    task automatic run_idle();
        int     gap;
        int     zeros;
        int     no_wait;
        int     late;
        int     extra[3];
        int     tag;
        sof_t   sof;
        begin_scenario("idle", 2, 128);
        frames.push_back(frame(128, 128, 0, -1));
        frames.push_back(frame(128, 128, 0, -2));
        gap = 0;
        zeros = 0;
        no_wait = -1;
        frames.push_back(frame(128, 128, gap, gap));

        // Queue the next gap once the start of frame of the last one is taken
        while (zeros < 16 && gap < 400) begin
            tag = gap;
            gap++;
            frames.push_back(frame(128, 128, gap, gap));
            do begin
                wait_frames_in(frames_in + 1);
                sof = sof_log[$];
            end while (sof.tag != tag);
            $display("idle: %0d idle cycles, start of frame waited %0d cycles", tag, sof.wait_cycles);
            if (sof.wait_cycles == 0) begin
                if (zeros == 0)
                    no_wait = tag;
                zeros++;
            end else begin
                zeros = 0;
                no_wait = -1;
            end
        end

        // Confirm with longer gaps
        extra = '{no_wait + 40, no_wait + 200, 1000};
        foreach (extra[i])
            frames.push_back(frame(128, 128, extra[i], 1000 + i));
        drain();
        late = 0;
        foreach (sof_log[i]) begin
            if (sof_log[i].tag >= gap)
                $display("idle: %0d idle cycles, start of frame waited %0d cycles", sof_log[i].gap,
                         sof_log[i].wait_cycles);
            if (no_wait >= 0 && sof_log[i].tag >= 0 && sof_log[i].gap >= no_wait && sof_log[i].wait_cycles != 0) begin
                fail($sformatf("start of frame after %0d idle cycles waited %0d cycles", sof_log[i].gap,
                               sof_log[i].wait_cycles));
                late++;
            end
        end
        if (late > 0)
            no_wait = -1;
        if (no_wait < 0)
            fail("no idle count found from which the start of frame is never refused");
        expect_counters(0, 0, frames_in);
        $display("idle: 256 x 128, start of frame never refused from %0d idle cycles on (checked to %0d, and %0d, %0d, %0d)",
                 no_wait, gap, extra[0], extra[1], extra[2]);
        end_scenario();
        $display("sof_latency: FIGURE idle_no_wait %0d", no_wait);
    endtask

    // Main sequence
    string       only;
    int          runs = 0;
    logic [31:0] id;

    function automatic bit selected(input string name);
        return only == "" || only == name;
    endfunction

    task automatic finish_all();
        $display("sof_latency: %0d pairs checked for latency over all scenarios, %0d failures", checked_total,
                 failures);
        if (failures == 0 && runs > 0)
            $display("SOF_LATENCY PASS");
        else
            $display("SOF_LATENCY FAIL");
        $finish;
    endtask

    initial begin
        if (!$value$plusargs("scenario=%s", only))
            only = "";

        // Reset both domains and check the node
        repeat (12) @(posedge rng_clk);
        rng_rst_n = 1'b1;
        @(negedge clk);
        rst_n = 1'b1;
        repeat (8) @(posedge rng_clk);
        reg_read(ADDR_ID, id);
        if (id[31:16] !== 16'h4B53)
            fail($sformatf("ID reads %h", id));

        if (selected("back_to_back")) begin
            run_back_to_back();
            runs++;
        end
        if (selected("commit")) begin
            run_commit();
            runs++;
        end
        if (selected("core_reset")) begin
            run_core_reset();
            runs++;
        end
        if (selected("early_start")) begin
            run_early_start();
            runs++;
        end
        if (selected("pause")) begin
            run_pause();
            runs++;
        end
        if (selected("idle")) begin
            run_idle();
            runs++;
        end
        scenario = "end";
        if (runs == 0)
            fail($sformatf("no scenario named %s", only));
        finish_all();
    end

endmodule
