// Scan shift testbench
`timescale 1ns / 1ps

module scan_shift_tb;

    localparam int CHAINS = 16;
    localparam int MAX_CYCLES = 4096;
    localparam int EXTRA_CYCLES = 160;
    localparam int RESET_CYCLES = 70;

    logic        clk = 1'b0;
    logic        rng_clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        rng_rst_n = 1'b0;
    logic        scan_en = 1'b1;
    logic [15:0] scan_in = '0;
    wire  [15:0] scan_out;
    wire         rng_out_valid;
    wire  [55:0] rng_out_data;
    wire         s_axis_tready;
    wire  [71:0] m_axis_tdata;
    wire         m_axis_tvalid;
    wire         m_axis_tuser;
    wire         m_axis_tlast;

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
        .scan_en       (scan_en),
        .scan_in       (scan_in),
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

    // Shift clocks at 10 ns, with rng_clk offset so that the domains never share an edge
    always #5 clk = ~clk;
    initial begin
        #2.5;
        forever #5 rng_clk = ~rng_clk;
    end

    int lengths [CHAINS];
    int parities [CHAINS];
    bit sent [CHAINS][MAX_CYCLES];
    int compared [CHAINS];
    int errors [CHAINS];
    int cycles;
    int done_domains;

    // Fill every chain's pattern from its own 32-bit LFSR
    task automatic make_patterns();
        logic [31:0] state;
        for (int chain = 0; chain < CHAINS; chain++) begin
            state = 32'hACE1_0001 + 32'h9E37_79B9 * chain;
            for (int cycle = 0; cycle < MAX_CYCLES; cycle++) begin
                sent[chain][cycle] = state[0];
                state = {1'b0, state[31:1]} ^ (state[0] ? 32'hA300_0000 : 32'h0);
            end
        end
    endtask

    // Drive one domain's chains at the falling edge and check the bit that left each chain
    task automatic shift_domain(input int first, input int last, input bit ring);
        for (int cycle = 0; cycle <= cycles; cycle++) begin
            if (ring) @(negedge rng_clk); else @(negedge clk);
            for (int chain = first; chain <= last; chain++) begin
                int position;
                position = cycle - lengths[chain];
                if (cycle > 0 && position >= 0) begin
                    logic expected;
                    expected = sent[chain][position] ^ parities[chain];
                    compared[chain]++;
                    if (scan_out[chain] !== expected) begin
                        if (errors[chain] < 4)
                            $display("scan_shift: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle,
                                     scan_out[chain], expected);
                        errors[chain]++;
                    end
                end
                if (cycle < cycles)
                    scan_in[chain] = sent[chain][cycle];
            end
        end
    endtask

    initial begin
        string table_file;
        int file;
        int chain;
        int length;
        int parity;
        int longest;
        int failures;

        // Read the chains traced from the netlist
        if (!$value$plusargs("chains=%s", table_file)) begin
            $display("scan_shift: no +chains= table");
            $display("SCAN SHIFT FAIL");
            $finish;
        end
        for (int index = 0; index < CHAINS; index++)
            lengths[index] = -1;
        file = $fopen(table_file, "r");
        if (file == 0) begin
            $display("scan_shift: cannot open %s", table_file);
            $display("SCAN SHIFT FAIL");
            $finish;
        end
        while ($fscanf(file, "%d %d %d\n", chain, length, parity) == 3) begin
            lengths[chain] = length;
            parities[chain] = parity;
        end
        $fclose(file);
        longest = 0;
        for (int index = 0; index < CHAINS; index++) begin
            if (lengths[index] < 1) begin
                $display("scan_shift: chain %0d missing from %s", index, table_file);
                $display("SCAN SHIFT FAIL");
                $finish;
            end
            if (lengths[index] > longest)
                longest = lengths[index];
        end
        cycles = longest + EXTRA_CYCLES;
        if (cycles >= MAX_CYCLES) begin
            $display("scan_shift: chains of %0d flops are longer than the testbench allows", longest);
            $display("SCAN SHIFT FAIL");
            $finish;
        end
        make_patterns();

        // Reset both domains in shift mode, then hold both resets inactive
        $display("scan_shift: reset for %0d cycles with scan_en high", RESET_CYCLES);
        repeat (RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
        rng_rst_n = 1'b1;

        // Shift every chain for its length plus the extra cycles
        $display("scan_shift: shifting %0d cycles through chains of up to %0d flops", cycles, longest);
        fork
            shift_domain(0, 14, 1'b0);
            shift_domain(15, 15, 1'b1);
        join

        // Report each chain
        failures = 0;
        for (int index = 0; index < CHAINS; index++) begin
            $display("scan_shift: chain %2d on %s: %4d flops, %4d bits compared, %0d wrong", index,
                     index == 15 ? "rng_clk" : "clk", lengths[index], compared[index], errors[index]);
            if (errors[index] != 0 || compared[index] < EXTRA_CYCLES)
                failures++;
        end
        if (failures == 0)
            $display("SCAN SHIFT PASS");
        else
            $display("SCAN SHIFT FAIL");
        $finish;
    end

endmodule
