// Releases both resets at their minimum length from an unknown start and watches the control outputs for X.
`timescale 1ns/1ps
module reset_x_tb;

    localparam int CORE_RESET_CYCLES = 8;
    localparam int PORT_RESET_CYCLES = 4;
    localparam int TIMEOUT_CYCLES = 4000;
    localparam logic [15:0] ADDR_TANG_TOL = 16'h0002;
    localparam logic [15:0] ADDR_SCRATCH = 16'h0009;
    localparam int REGISTERS = 10;
    localparam int READS = 2 * REGISTERS + 1;

    // Register map at reset, ID to SCRATCH
    localparam logic [31:0] RESET_VALUES [REGISTERS] = '{
        32'h4350_4601, 32'd0, 32'd64, 32'd32, 32'd256, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0
    };
    localparam string REGISTER_NAMES [REGISTERS] = '{
        "ID", "CTRL", "TANG_TOL", "Z_WINDOW", "MISS_MAX", "EVENTS", "CANDS", "TRK_DROPS", "VTX_DROPS", "SCRATCH"
    };

    // PORTS
    logic        clk = 1'b0;
    logic        cfg_clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        cfg_rst_n = 1'b0;
    logic        trk_valid = 1'b0;
    logic [63:0] trk_data = '0;
    logic [2:0]  trk_sector = 3'd7;
    logic        trk_eoe = 1'b0;
    logic        vtx_valid = 1'b0;
    logic [11:0] vtx_z = 12'h800;
    logic        vtx_last = 1'b0;
    logic        cand_ready = 1'b1;
    logic        reg_req = 1'b0;
    logic        reg_write = 1'b0;
    logic [15:0] reg_addr = '0;
    logic [31:0] reg_wdata = '0;
    wire         trk_ready;
    wire         vtx_ready;
    wire         cand_valid;
    wire  [45:0] cand_data;
    wire         reg_ack;
    wire  [31:0] reg_rdata;
    wire  [7:0]  scan_out;

    tenorite_cpf dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .cfg_clk    (cfg_clk),
        .cfg_rst_n  (cfg_rst_n),
        .trk_valid  (trk_valid),
        .trk_ready  (trk_ready),
        .trk_data   (trk_data),
        .trk_sector (trk_sector),
        .trk_eoe    (trk_eoe),
        .vtx_valid  (vtx_valid),
        .vtx_ready  (vtx_ready),
        .vtx_z      (vtx_z),
        .vtx_last   (vtx_last),
        .cand_valid (cand_valid),
        .cand_ready (cand_ready),
        .cand_data  (cand_data),
        .reg_req    (reg_req),
        .reg_write  (reg_write),
        .reg_addr   (reg_addr),
        .reg_wdata  (reg_wdata),
        .reg_ack    (reg_ack),
        .reg_rdata  (reg_rdata),
        .test_mode  (1'b0),
        .scan_en    (1'b0),
        .scan_in    (8'd0),
        .scan_out   (scan_out)
    );

    // CLOCKS
    always #0.5 clk = ~clk;
    initial begin
        #0.3;
        forever #4 cfg_clk = ~cfg_clk;
    end

    // MONITORS
    bit core_released;
    bit port_released;
    bit reading;
    bit requesting;
    int core_samples;
    int port_samples;
    int unknown_samples;
    int words_taken;
    int reads_done;
    int wrong_reads;
    int stray_acks;
    bit readback_done;

    task automatic report_unknown(input string name, input logic [63:0] value);
        unknown_samples++;
        if (unknown_samples <= 10) $display("%0.1f ns: %s is %h", $realtime, name, value);
    endtask

    always @(negedge clk) begin
        if (core_released) begin
            core_samples++;
            if ($isunknown(trk_ready)) report_unknown("trk_ready", 64'(trk_ready));
            if ($isunknown(vtx_ready)) report_unknown("vtx_ready", 64'(vtx_ready));
            if ($isunknown(cand_valid)) report_unknown("cand_valid", 64'(cand_valid));
            if (cand_valid === 1'b1 && $isunknown(cand_data)) report_unknown("cand_data", 64'(cand_data));
        end
    end

    always @(negedge cfg_clk) begin
        if (port_released) begin
            port_samples++;
            if ($isunknown(reg_ack)) report_unknown("reg_ack", 64'(reg_ack));
            if (reg_ack === 1'b1 && reading && $isunknown(reg_rdata)) report_unknown("reg_rdata", 64'(reg_rdata));
            if (reg_ack === 1'b1 && !requesting) begin
                stray_acks++;
                if (stray_acks <= 10) $display("%0.1f ns: reg_ack high with no request", $realtime);
            end
        end
    end

    always @(posedge clk) begin
        if (cand_valid === 1'b1 && cand_ready) words_taken++;
    end

    // RESETS
    initial begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        core_released = 1'b1;
    end

    initial begin
        repeat (PORT_RESET_CYCLES) @(posedge cfg_clk);
        @(negedge cfg_clk);
        cfg_rst_n = 1'b1;
        port_released = 1'b1;
    end

    // TRAFFIC
    task automatic register_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                                   output logic [31:0] read_data);
        @(negedge cfg_clk);
        reg_write = write;
        reg_addr = address;
        reg_wdata = data;
        reading = !write;
        requesting = 1'b1;
        reg_req = 1'b1;
        while (reg_ack !== 1'b1) @(negedge cfg_clk);
        read_data = reg_rdata;
        reg_req = 1'b0;
        while (reg_ack !== 1'b0) @(negedge cfg_clk);
        if (!write) reads_done++;
        reading = 1'b0;
        requesting = 1'b0;
    endtask

    task automatic read_expect(input logic [15:0] address, input string name, input logic [31:0] expected);
        logic [31:0] value;
        register_access(1'b0, address, '0, value);
        if (value !== expected) begin
            wrong_reads++;
            $display("%0.1f ns: %s (0x%04h) reads %h, expected %h", $realtime, name, address, value, expected);
        end
    endtask

    initial begin
        wait (readback_done);
        @(negedge clk);
        trk_sector = 3'd7;
        trk_eoe = 1'b1;
        trk_valid = 1'b1;
        do @(posedge clk); while (trk_ready !== 1'b1);
        #0.1 trk_valid = 1'b0;
    end

    initial begin
        wait (readback_done);
        @(negedge clk);
        vtx_z = 12'h800;
        vtx_last = 1'b1;
        vtx_valid = 1'b1;
        do @(posedge clk); while (vtx_ready !== 1'b1);
        #0.1 vtx_valid = 1'b0;
    end

    // BOTH RESETS DURING A WRITE
    // The write is accepted at the first cfg_clk edge after both pins fall, before the port's reset takes effect,
    // so it reaches the core in reset and is still pending in the port when the core reset ends. The requester
    // lets go of reg_req before the port leaves reset, so the write must be dropped and no reg_ack may come.
    localparam logic [31:0] DROPPED_WRITE = 32'h0000_1234;

    task automatic resets_during_write();
        @(negedge cfg_clk);
        reg_write = 1'b1;
        reg_addr = ADDR_TANG_TOL;
        reg_wdata = DROPPED_WRITE;
        reg_req = 1'b1;
        rst_n = 1'b0;
        cfg_rst_n = 1'b0;
        fork
            begin
                repeat (CORE_RESET_CYCLES) @(posedge clk);
                @(negedge clk);
                rst_n = 1'b1;
            end
            begin
                repeat (PORT_RESET_CYCLES) @(posedge cfg_clk);
                @(negedge cfg_clk);
                reg_req = 1'b0;
                cfg_rst_n = 1'b1;
            end
        join
    endtask

    // READ-BACK
    task automatic read_back();
        for (int k = 0; k < REGISTERS; k++) read_expect(16'(k), REGISTER_NAMES[k], RESET_VALUES[k]);
    endtask

    initial begin
        logic [31:0] unused;
        wait (port_released && core_released);
        read_back();

        // The empty event waits for the first read-back, since its trailer counts in EVENTS.
        readback_done = 1'b1;
        register_access(1'b1, ADDR_SCRATCH, 32'h5a5a_0ff0, unused);
        read_expect(ADDR_SCRATCH, "SCRATCH", 32'h5a5a_0ff0);

        wait (words_taken > 0);
        resets_during_write();
        read_back();
    end

    // VERDICT
    string check_name = "reset_x";

    initial begin
        void'($value$plusargs("name=%s", check_name));
        fork
            wait (words_taken > 0 && reads_done == READS);
            repeat (TIMEOUT_CYCLES) @(posedge clk);
        join_any
        repeat (20) @(posedge clk);
        if (unknown_samples == 0 && wrong_reads == 0 && stray_acks == 0 && words_taken > 0 && reads_done == READS)
            $display("PASS %s: %0d clk and %0d cfg_clk samples after reset, no unknown output, %0d word(s), %0d reads right",
                     check_name, core_samples, port_samples, words_taken, reads_done);
        else begin
            $display("FAIL %s: %0d unknown samples, %0d wrong reads, %0d stray acknowledges, %0d word(s) and %0d of %0d reads after %0d clk cycles",
                     check_name, unknown_samples, wrong_reads, stray_acks, words_taken, reads_done, READS, core_samples);
            $error("reset X check failed");
        end
        $finish;
    end

endmodule
