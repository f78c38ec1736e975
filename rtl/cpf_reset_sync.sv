// Reset synchronizer: the asynchronous pin becomes a synchronous active-low reset.
module cpf_reset_sync (
    input  logic clk,
    input  logic reset_pin_n,
    input  logic test_mode,
    output logic reset_n
);

    logic synced_n;

    cpf_sync u_sync (
        .clk      (clk),
        .data_in  (reset_pin_n),
        .data_out (synced_n)
    );

    // Test mode hands the reset pin straight to the flops, so that the tester controls reset.
    assign reset_n = test_mode ? reset_pin_n : synced_n;

endmodule
