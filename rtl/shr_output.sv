// Pixel output stage

module shr_output (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,

    input  logic        in_valid,
    input  logic [71:0] in_data,
    input  logic        in_tuser,
    input  logic        in_tlast,
    input  logic        pipe_enter,

    output logic [71:0] m_axis_tdata,
    output logic        m_axis_tvalid,
    input  logic        m_axis_tready,
    output logic        m_axis_tuser,
    output logic        m_axis_tlast,

    output logic        advance,
    output logic        pipe_empty
);

    // Use the valid bit of the second entry as the stall register, because it is set exactly when both entries are full
    logic        stall_q;
    logic [71:0] skid_data;
    logic        skid_tuser;
    logic        skid_tlast;

    assign advance = !stall_q;

    // Transfers of this cycle
    logic push;
    logic pop;
    logic head_load;
    logic skid_load;

    assign push      = in_valid & advance;
    assign pop       = m_axis_tvalid & m_axis_tready;
    assign head_load = stall_q ? pop : push & (pop | !m_axis_tvalid);
    assign skid_load = push & m_axis_tvalid & !pop;

    // Buffer control
    always_ff @(posedge clk) begin
        if (rst) begin
            m_axis_tvalid <= 1'b0;
            stall_q       <= 1'b0;
            m_axis_tuser  <= 1'b0;
            m_axis_tlast  <= 1'b0;
        end else begin
            if (head_load | pop)
                m_axis_tvalid <= head_load;
            if (skid_load | pop)
                stall_q <= skid_load;
            if (head_load) begin
                m_axis_tuser <= stall_q ? skid_tuser : in_tuser;
                m_axis_tlast <= stall_q ? skid_tlast : in_tlast;
            end
        end
    end

    // Head entry data
    logic gclk_head;

    shr_clock_gate u_gate_head (
        .clk     (clk),
        .enable  (head_load),
        .scan_en (scan_en),
        .gclk    (gclk_head)
    );

    always_ff @(posedge gclk_head) begin
        m_axis_tdata <= stall_q ? skid_data : in_data;
    end

    // Second entry data
    logic gclk_skid;

    shr_clock_gate u_gate_skid (
        .clk     (clk),
        .enable  (skid_load),
        .scan_en (scan_en),
        .gclk    (gclk_skid)
    );

    always_ff @(posedge gclk_skid) begin
        skid_data  <= in_data;
        skid_tuser <= in_tuser;
        skid_tlast <= in_tlast;
    end

    // Count pairs from stage 2 to the output handshake, at most 29 in stages 2 to 28 and both entries
    logic [4:0] in_flight;

    always_ff @(posedge clk) begin
        if (rst)
            in_flight <= '0;
        else if (pipe_enter & !pop)
            in_flight <= in_flight + 5'd1;
        else if (pop & !pipe_enter)
            in_flight <= in_flight - 5'd1;
    end

    assign pipe_empty = in_flight == 5'd0;

endmodule
