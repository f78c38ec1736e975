// Candidate buffer store: one 32 x 46 register-file macro on the core clock.
module cpf_cand_ram (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        read_enable,
    input  logic [4:0]  read_address,
    output logic [45:0] read_data,
    input  logic        write_enable,
    input  logic [4:0]  write_address,
    input  logic [45:0] write_data
);

    // CLOCK GATES
    // The macro's clock pins take most of its power on every edge, so each port is clocked only when it is used.
    logic read_clk, write_clk;

    cpf_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_enable),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    cpf_clock_gate u_write_gate (
        .clk         (clk),
        .enable      (write_enable),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    // MACRO
    fakeregfile_32x46 u_macro (
        .rclk      (read_clk),
        .ren_in    (read_enable),
        .raddr_in  (read_address),
        .rdata_out (read_data),
        .wclk      (write_clk),
        .wen_in    (write_enable),
        .waddr_in  (write_address),
        .wdata_in  (write_data),
        .wmask_in  ({46{1'b1}})
    );

endmodule
