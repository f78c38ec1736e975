// Register block: performs the captured register access in the core and holds the register map.
module cpf_reg_block (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        port_rst_n,     // the register port's reset pin, synchronized into clk
    input  logic        scan_en,

    input  logic        request_pending,
    input  logic        request_write,
    input  logic [15:0] request_address,
    input  logic [31:0] request_wdata,
    output logic        core_ack,
    output logic [31:0] core_rdata,

    input  logic        trailer_written,
    input  logic        candidate_written,
    input  logic        track_dropped,
    input  logic        vertex_dropped,

    output logic        accept_all,
    output logic [15:0] tang_tol,
    output logic [11:0] z_window,
    output logic [15:0] miss_max,
    output logic [15:0] event_number
);

    localparam logic [31:0] BLOCK_ID = 32'h4350_4601;

    // REQUEST SYNCHRONIZER
    logic pending_synced;

    cpf_sync u_request_sync (
        .clk      (clk),
        .data_in  (request_pending),
        .data_out (pending_synced)
    );

    // ACCESS
    // The acknowledge and read data are kept through a core reset, so that an acknowledged
    // request completes. The access itself waits for the end of the core reset. It is also held off
    // while the port's reset pin is low, which lasts until the port's reset has cleared the pending
    // flag and the cleared flag has crossed, so that a request left in the port's flops at power-up
    // is never performed.
    logic access;
    logic write_access;

    assign access       = pending_synced && !core_ack && rst_n && port_rst_n;
    assign write_access = access && request_write;

    always_ff @(posedge clk) begin
        if (!pending_synced) begin
            core_ack <= 1'b0;
        end else if (access) begin
            core_ack <= 1'b1;
        end
    end

    // REGISTERS
    logic [31:0] scratch;
    logic [31:0] events;
    logic [31:0] candidates;
    logic [31:0] track_drops;
    logic [31:0] vertex_drops;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            accept_all <= 1'b0;
            tang_tol   <= 16'd64;
            z_window   <= 12'd32;
            miss_max   <= 16'd256;
            scratch    <= '0;
        end else if (write_access) begin
            case (request_address)
                16'h0001: accept_all <= request_wdata[0];
                16'h0002: tang_tol   <= request_wdata[15:0];
                16'h0003: z_window   <= request_wdata[11:0];
                16'h0004: miss_max   <= request_wdata[15:0];
                16'h0009: scratch    <= request_wdata;
                default: ;
            endcase
        end
    end

    // STATISTICS
    // Each counter takes a clock only in reset, when it counts and when a write clears it. A clear that
    // meets an increment keeps the increment, so the counts of consecutive runs add up.
    logic [3:0] count_clear;
    logic [3:0] count_enable;
    logic [3:0] count_clk;

    for (genvar k = 0; k < 4; k++) begin : g_count_clear
        assign count_clear[k] = write_access && request_address == 16'(5 + k);
    end

    assign count_enable = {4{!rst_n}} | count_clear | {vertex_dropped, track_dropped, candidate_written, trailer_written};

    for (genvar k = 0; k < 4; k++) begin : g_count_gate
        cpf_clock_gate u_gate (
            .clk         (clk),
            .enable      (count_enable[k]),
            .test_enable (scan_en),
            .gated_clk   (count_clk[k])
        );
    end

    // The trailer's event number counts from the core reset alone, so a clear of EVENTS leaves it.
    always_ff @(posedge count_clk[0]) begin
        if (!rst_n) begin
            events       <= '0;
            event_number <= '0;
        end else begin
            events       <= count_clear[0] ? 32'(trailer_written) : events + 32'(trailer_written);
            event_number <= event_number + 16'(trailer_written);
        end
    end

    always_ff @(posedge count_clk[1]) begin
        if (!rst_n) begin
            candidates <= '0;
        end else begin
            candidates <= count_clear[1] ? 32'(candidate_written) : candidates + 32'(candidate_written);
        end
    end

    always_ff @(posedge count_clk[2]) begin
        if (!rst_n) begin
            track_drops <= '0;
        end else begin
            track_drops <= count_clear[2] ? 32'(track_dropped) : track_drops + 32'(track_dropped);
        end
    end

    always_ff @(posedge count_clk[3]) begin
        if (!rst_n) begin
            vertex_drops <= '0;
        end else begin
            vertex_drops <= count_clear[3] ? 32'(vertex_dropped) : vertex_drops + 32'(vertex_dropped);
        end
    end

    // READ
    logic [31:0] read_value;

    always_comb begin
        case (request_address)
            16'h0000: read_value = BLOCK_ID;
            16'h0001: read_value = {31'd0, accept_all};
            16'h0002: read_value = {16'd0, tang_tol};
            16'h0003: read_value = {20'd0, z_window};
            16'h0004: read_value = {16'd0, miss_max};
            16'h0005: read_value = events;
            16'h0006: read_value = candidates;
            16'h0007: read_value = track_drops;
            16'h0008: read_value = vertex_drops;
            16'h0009: read_value = scratch;
            default:  read_value = '0;
        endcase
    end

    always_ff @(posedge clk) begin
        if (access) begin
            core_rdata <= read_value;
        end
    end

endmodule
