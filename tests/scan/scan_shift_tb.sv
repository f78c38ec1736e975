// Shifts a random pattern through every scan chain of the stitched netlist and compares it at the scan outputs.
`timescale 1ns/1ps
module scan_shift_tb;

    `include "chains.svh"

    localparam int PATTERN_BITS = 256;
    localparam int CORE_CHAINS = 7;

    // PORTS
    logic        clk = 1'b0;
    logic        cfg_clk = 1'b0;
    logic [7:0]  scan_in = '0;
    wire  [7:0]  scan_out;
    wire         trk_ready;
    wire         vtx_ready;
    wire         cand_valid;
    wire  [45:0] cand_data;
    wire         reg_ack;
    wire  [31:0] reg_rdata;

    tenorite_cpf dut (
        .clk        (clk),
        .rst_n      (1'b1),
        .cfg_clk    (cfg_clk),
        .cfg_rst_n  (1'b1),
        .trk_valid  (1'b0),
        .trk_ready  (trk_ready),
        .trk_data   (64'd0),
        .trk_sector (3'd7),
        .trk_eoe    (1'b0),
        .vtx_valid  (1'b0),
        .vtx_ready  (vtx_ready),
        .vtx_z      (12'd0),
        .vtx_last   (1'b0),
        .cand_valid (cand_valid),
        .cand_ready (1'b0),
        .cand_data  (cand_data),
        .reg_req    (1'b0),
        .reg_write  (1'b0),
        .reg_addr   (16'd0),
        .reg_wdata  (32'd0),
        .reg_ack    (reg_ack),
        .reg_rdata  (reg_rdata),
        .test_mode  (1'b1),
        .scan_en    (1'b1),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    bit sent [8][$];
    int compared [8];
    int mismatches [8];
    int moved [8];
    int failures = 0;
    logic [7:0] last_out;

    // Before shift j, a chain of length L shows the bit sent before shift j - L at its output.
    task automatic shift(input int first, input int last, ref logic clock);
        for (int chain = 0; chain < 8; chain++) begin
            if (chain < first || chain > last) begin
                if (scan_out[chain] !== last_out[chain]) moved[chain]++;
                continue;
            end
            if (sent[chain].size() >= CHAIN_LENGTH[chain]) begin
                compared[chain]++;
                if (scan_out[chain] !== (sent[chain][sent[chain].size() - CHAIN_LENGTH[chain]] ^ CHAIN_INVERTED[chain])) begin
                    mismatches[chain]++;
                    if (mismatches[chain] <= 3)
                        $display("chain %0d: shift %0d gave %b", chain, sent[chain].size(), scan_out[chain]);
                end
            end
            sent[chain].push_back(1'($urandom));
            scan_in[chain] = sent[chain][$];
        end
        #5 clock = 1'b1;
        #5 clock = 1'b0;
        last_out = scan_out;
    endtask

    int shifts;
    int flops;
    int bits;
    int wrong;

    initial begin
        #20;
        last_out = scan_out;

        // CORE CHAINS ON CLK
        shifts = 0;
        for (int chain = 0; chain < CORE_CHAINS; chain++)
            if (CHAIN_LENGTH[chain] > shifts) shifts = CHAIN_LENGTH[chain];
        repeat (shifts + PATTERN_BITS) shift(0, CORE_CHAINS - 1, clk);

        // REGISTER PORT CHAIN ON CFG_CLK
        repeat (CHAIN_LENGTH[7] + PATTERN_BITS) shift(7, 7, cfg_clk);

        for (int chain = 0; chain < 8; chain++) begin
            if (compared[chain] < PATTERN_BITS || mismatches[chain] != 0 || moved[chain] != 0) failures++;
            flops += CHAIN_LENGTH[chain];
            bits += compared[chain];
            wrong += mismatches[chain] + moved[chain];
            $display("chain %0d: length %0d, inverted %0d, %0d bits compared, %0d mismatches, %0d changes off its clock",
                     chain, CHAIN_LENGTH[chain], CHAIN_INVERTED[chain], compared[chain], mismatches[chain], moved[chain]);
        end
        if (failures) begin
            $display("FAIL scan_shift: %0d of 8 chains wrong, %0d bad of %0d bits through %0d flops", failures, wrong, bits, flops);
            $error("scan shift failed");
        end else
            $display("PASS scan_shift: 8 chains, %0d bits through %0d flops, none wrong", bits, flops);
        $finish;
    end

endmodule
