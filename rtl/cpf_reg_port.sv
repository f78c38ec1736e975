// Register port: the four-phase handshake on cfg_clk and its crossing into the core.
module cpf_reg_port (
    input  logic        cfg_clk,
    input  logic        cfg_rst_n,

    input  logic        reg_req,
    input  logic        reg_write,
    input  logic [15:0] reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,

    output logic        request_pending,
    output logic        request_write,
    output logic [15:0] request_address,
    output logic [31:0] request_wdata,
    input  logic        core_ack,
    input  logic [31:0] core_rdata
);

    // ACKNOWLEDGE SYNCHRONIZER
    logic ack_synced;

    cpf_sync u_ack_sync (
        .clk      (cfg_clk),
        .data_in  (core_ack),
        .data_out (ack_synced)
    );

    // REQUEST
    // A new request waits until the core has dropped the acknowledge of the last one.
    logic accept;

    assign accept = reg_req && !request_pending && !reg_ack && !ack_synced;

    always_ff @(posedge cfg_clk) begin
        if (!cfg_rst_n) begin
            request_pending <= 1'b0;
            reg_ack         <= 1'b0;
        end else begin
            if (accept) begin
                request_pending <= 1'b1;
            end else if (ack_synced) begin
                request_pending <= 1'b0;
            end
            if (ack_synced && request_pending) begin
                reg_ack <= 1'b1;
            end else if (!reg_req && !ack_synced) begin
                reg_ack <= 1'b0;
            end
        end
    end

    // The captured request keeps its value through cfg_rst_n, so an access already seen by the core
    // finishes on stable flops.
    always_ff @(posedge cfg_clk) begin
        if (accept) begin
            request_write   <= reg_write;
            request_address <= reg_addr;
            request_wdata   <= reg_wdata;
        end
    end

    // READ DATA
    always_ff @(posedge cfg_clk) begin
        if (!cfg_rst_n) begin
            reg_rdata <= '0;
        end else if (ack_synced && request_pending && !request_write) begin
            reg_rdata <= core_rdata;
        end
    end

endmodule
