// Register ring node

module shr_ring (
    input  logic        rng_clk,
    input  logic        rng_rst,
    input  logic [3:0]  rng_node_id,
    input  logic        rng_in_valid,
    input  logic [55:0] rng_in_data,
    output logic        rng_out_valid,
    output logic [55:0] rng_out_data,

    output logic        req,
    output logic        req_write,
    output logic [15:0] req_addr,
    output logic [31:0] req_wdata,
    input  logic        ack,
    input  logic        busy,
    input  logic [1:0]  rsp_status,
    input  logic [31:0] rsp_rdata
);

    localparam logic [1:0] KIND_RESPONSE = 2'd2;
    localparam logic [1:0] STATUS_RETRY  = 2'd1;
    localparam logic [1:0] CORE_NOT_DONE = 2'd1;

    // Flit fields
    logic [1:0]  in_kind;
    logic [3:0]  in_node;
    logic [15:0] in_addr;
    logic [31:0] in_data;

    assign in_kind = rng_in_data[55:54];
    assign in_node = rng_in_data[53:50];
    assign in_addr = rng_in_data[47:32];
    assign in_data = rng_in_data[31:0];

    // Core handshake levels
    // The synchronizers have no reset, so that they still show the core's ack and busy when the
    // node leaves its own reset.
    logic ack_sync;
    logic busy_sync;

    shr_sync #(.WIDTH(2)) u_sync (
        .clk      (rng_clk),
        .rst      (1'b0),
        .async_in ({busy, ack}),
        .sync_out ({busy_sync, ack_sync})
    );

    // Access state
    logic        pending;
    logic        result_valid;
    logic [1:0]  result_status;
    logic [31:0] result_rdata;

    // Decode a request for this node
    logic hit;
    logic same;
    logic collect;
    logic relaunch;
    logic launch;

    assign hit      = rng_in_valid && !in_kind[1] && (in_node == rng_node_id);
    assign same     = (in_kind[0] == req_write) && (in_addr == req_addr) && (!in_kind[0] || (in_data == req_wdata));
    assign collect  = hit && !pending && result_valid && same && (result_status != CORE_NOT_DONE);
    assign relaunch = hit && !pending && result_valid && same && (result_status == CORE_NOT_DONE);
    assign launch   = hit && !pending && !(result_valid && same);

    // Build the response for this slot
    logic [1:0]  answer_status;
    logic [31:0] answer_data;

    assign answer_status = collect ? result_status : STATUS_RETRY;
    assign answer_data   = (collect && !in_kind[0]) ? result_rdata : in_data;

    // Forward or answer every flit
    always_ff @(posedge rng_clk) begin
        if (rng_rst)
            rng_out_valid <= 1'b0;
        else
            rng_out_valid <= rng_in_valid;
    end

    always_ff @(posedge rng_clk) begin
        if (hit)
            rng_out_data <= {KIND_RESPONSE, in_node, answer_status, in_addr, answer_data};
        else
            rng_out_data <= rng_in_data;
    end

    // Load the access
    always_ff @(posedge rng_clk) begin
        if (!rng_rst && launch) begin
            req_write <= in_kind[0];
            req_addr  <= in_addr;
            req_wdata <= in_data;
        end
    end

    // Track the outstanding access
    // A result is given out once, so that polling the same register sees fresh data. A lost answer
    // only repeats the access, which is harmless because every access is idempotent.
    // A new request is raised only after the core has dropped ack and busy, so that a late ack of
    // an access cut by a ring reset is never taken for it.
    logic take;

    assign take = req && ack_sync;

    always_ff @(posedge rng_clk) begin
        if (rng_rst) begin
            pending      <= 1'b0;
            req          <= 1'b0;
            result_valid <= 1'b0;
        end else begin
            if (launch || relaunch) begin
                pending      <= 1'b1;
                result_valid <= 1'b0;
            end else if (take) begin
                pending      <= 1'b0;
                result_valid <= 1'b1;
            end else if (collect) begin
                result_valid <= 1'b0;
            end

            if (take)
                req <= 1'b0;
            else if (pending && !ack_sync && !busy_sync)
                req <= 1'b1;
        end
    end

    // Capture the core result
    always_ff @(posedge rng_clk) begin
        if (take) begin
            result_status <= rsp_status;
            result_rdata  <= rsp_rdata;
        end
    end

endmodule
