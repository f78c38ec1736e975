`timescale 1ns/1ps
module powerup_request_tb;

    localparam int CORE_RESET_PS = 8 * 1000;
    localparam int PORT_RESET_PS = 4 * 8000;
    localparam int TRIALS = 6;
    localparam int TIMEOUT_CYCLES = 60000;
    localparam int REGISTERS = 10;
    localparam logic [15:0] ADDR_CTRL = 16'h0001;
    localparam logic [15:0] ADDR_TANG_TOL = 16'h0002;
    localparam logic [15:0] ADDR_MISS_MAX = 16'h0004;
    localparam logic [15:0] ADDR_SCRATCH = 16'h0009;

    // Register map at reset, ID to SCRATCH
    localparam logic [31:0] RESET_VALUES [REGISTERS] = '{
        32'h4350_4601, 32'd0, 32'd64, 32'd32, 32'd256, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0
    };
    localparam string REGISTER_NAMES [REGISTERS] = '{
        "ID", "CTRL", "TANG_TOL", "Z_WINDOW", "MISS_MAX", "EVENTS", "CANDS", "TRK_DROPS", "VTX_DROPS", "SCRATCH"
    };

    // The write left in the port's flops at power-up
    localparam logic [15:0] STALE_ADDRESS = 16'h0002;
    localparam logic [31:0] STALE_WDATA = 32'h0000_1234;

    typedef enum int {TOGETHER, PORT_LATER, PORT_FIRST, CORE_ALONE} order_t;

    // PORTS
    logic        clk = 1'b0;
    logic        cfg_clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        cfg_rst_n = 1'b0;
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
        .trk_valid  (1'b0),
        .trk_ready  (trk_ready),
        .trk_data   (64'd0),
        .trk_sector (3'd7),
        .trk_eoe    (1'b0),
        .vtx_valid  (1'b0),
        .vtx_ready  (vtx_ready),
        .vtx_z      (12'h800),
        .vtx_last   (1'b0),
        .cand_valid (cand_valid),
        .cand_ready (1'b1),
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
    // Clock edges fall on odd picoseconds and pin changes on even ones, so a pin never moves at a clock edge. A
    // slip stretches one low phase before a trial and moves both clocks against each other and the pins.
    int unsigned clk_slip_ps;
    int unsigned cfg_slip_ps;

    initial begin
        #0;
        forever begin
            if (clk_slip_ps != 0) begin
                #(clk_slip_ps * 1ps);
                clk_slip_ps = 0;
            end
            #0.5 clk = 1'b1;
            #0.5 clk = 1'b0;
        end
    end

    initial begin
        #0;
        forever begin
            if (cfg_slip_ps != 0) begin
                #(cfg_slip_ps * 1ps);
                cfg_slip_ps = 0;
            end
            #4 cfg_clk = 1'b1;
            #4 cfg_clk = 1'b0;
        end
    end

    // POWER-UP STATE
    // The port holds a write that the core has not acknowledged. Before a later trial the pins have been high, so
    // the port's reset synchronizer holds 1, the worst case; the pending flag's and the core reset's synchronizers
    // take random values there.
    bit core_reset_stages [2];
    bit request_stages [2];

    task automatic deposit_request();
        force dut.u_port.request_pending = 1'b1;
        force dut.u_port.request_write = 1'b1;
        force dut.u_port.request_address = STALE_ADDRESS;
        force dut.u_port.request_wdata = STALE_WDATA;
        force dut.u_registers.core_ack = 1'b0;
        #0;
        release dut.u_port.request_pending;
        release dut.u_port.request_write;
        release dut.u_port.request_address;
        release dut.u_port.request_wdata;
        release dut.u_registers.core_ack;
    endtask

    task automatic deposit_synchronizers();
        foreach (core_reset_stages[k]) core_reset_stages[k] = 1'($urandom);
        foreach (request_stages[k]) request_stages[k] = 1'($urandom);
        force dut.u_registers.u_request_sync.stage1 = request_stages[0];
        force dut.u_registers.u_request_sync.stage2 = request_stages[1];
        force dut.u_core_reset.u_sync.stage1 = core_reset_stages[0];
        force dut.u_core_reset.u_sync.stage2 = core_reset_stages[1];
        #0;
        release dut.u_registers.u_request_sync.stage1;
        release dut.u_registers.u_request_sync.stage2;
        release dut.u_core_reset.u_sync.stage1;
        release dut.u_core_reset.u_sync.stage2;
    endtask

    // MONITORS
    // From the third cfg_clk edge of a port reset on, reg_ack may rise only for a request.
    bit ack_watch;
    bit requesting;
    int stray_acks;
    int early_acks;
    int wrong_reads;
    int reads_done;
    string trial_name;

    always @(negedge cfg_clk) begin
        if (ack_watch && reg_ack !== 1'b0 && !requesting) begin
            stray_acks++;
            if (stray_acks <= 10) $display("%0.3f ns, %s: reg_ack is %b with no request", $realtime, trial_name, reg_ack);
        end
    end

    task automatic watch_port_reset();
        repeat (3) @(posedge cfg_clk);
        ack_watch = 1'b1;
    endtask

    // REGISTER ACCESS
    task automatic register_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                                   output logic [31:0] read_data);
        @(negedge cfg_clk);
        reg_write = write;
        reg_addr = address;
        reg_wdata = data;
        requesting = 1'b1;
        reg_req = 1'b1;
        while (reg_ack !== 1'b1) @(negedge cfg_clk);
        read_data = reg_rdata;
        reg_req = 1'b0;
        while (reg_ack !== 1'b0) @(negedge cfg_clk);
        requesting = 1'b0;
    endtask

    task automatic read_expect(input logic [15:0] address, input logic [31:0] expected);
        logic [31:0] value;
        register_access(1'b0, address, '0, value);
        reads_done++;
        if (value !== expected) begin
            wrong_reads++;
            $display("%0.3f ns, %s: %s (0x%04h) reads %h, expected %h", $realtime, trial_name,
                     REGISTER_NAMES[address], address, value, expected);
        end
    endtask

    task automatic write_register(input logic [15:0] address, input logic [31:0] data);
        logic [31:0] unused;
        register_access(1'b1, address, data, unused);
    endtask

    // RESET PULSES
    // Each pin is held low for its minimum length, 8 clk or 4 cfg_clk periods.
    task automatic pulse_core_reset(input int unsigned delay_ps);
        #(delay_ps * 1ps);
        rst_n = 1'b0;
        #(CORE_RESET_PS * 1ps);
        rst_n = 1'b1;
    endtask

    task automatic pulse_port_reset(input int unsigned delay_ps);
        #(delay_ps * 1ps);
        cfg_rst_n = 1'b0;
        fork
            watch_port_reset();
        join_none
        #(PORT_RESET_PS * 1ps);
        cfg_rst_n = 1'b1;
    endtask

    // TRIALS
    // A trial starts on an even picosecond between two clk edges, after a random slip of both clocks.
    task automatic start_trial();
        @(negedge cfg_clk);
        clk_slip_ps = 2 * $urandom_range(1, 499);
        cfg_slip_ps = 2 * $urandom_range(1, 3999);
        repeat (2) @(negedge cfg_clk);
        @(posedge clk);
        #((2 * $urandom_range(0, 249) + 1) * 1ps);
    endtask

    // One pin falls as the trial starts and the other delay_ps later: cfg_rst_n for PORT_LATER, rst_n for PORT_FIRST.
    task automatic power_up(input order_t order, input int unsigned delay_ps);
        ack_watch = 1'b0;
        fork
            deposit_request();
            deposit_synchronizers();
        join
        fork
            pulse_core_reset(order == PORT_FIRST ? delay_ps : 0);
            pulse_port_reset(order == PORT_LATER ? delay_ps : 0);
        join
        for (int k = 0; k < REGISTERS; k++) read_expect(16'(k), RESET_VALUES[k]);
    endtask

    // The request is accepted at the first cfg_clk edge after rst_n falls and reaches the core after its reset
    // has taken effect. It must wait there without reg_ack and be performed after the reset, which clears the
    // writes made before it.
    task automatic core_reset_under_request(input int unsigned core_reset_ps);
        logic [31:0] new_tolerance;

        write_register(ADDR_CTRL, 32'd1);
        write_register(ADDR_MISS_MAX, 32'h0000_0123);
        write_register(ADDR_SCRATCH, 32'ha5a5_5a5a);
        new_tolerance = 32'($urandom_range(1, 16'hffff));
        if (new_tolerance == 32'd64) new_tolerance = 32'd65;
        start_trial();

        @(negedge cfg_clk);
        reg_write = 1'b1;
        reg_addr = ADDR_TANG_TOL;
        reg_wdata = new_tolerance;
        requesting = 1'b1;
        reg_req = 1'b1;
        #((2 * $urandom_range(0, 1499) + 1) * 1ps);
        rst_n = 1'b0;
        fork
            begin
                #(core_reset_ps * 1ps);
                rst_n = 1'b1;
            end
            while (!rst_n) begin
                @(negedge cfg_clk);
                if (reg_ack !== 1'b0 && !rst_n) begin
                    early_acks++;
                    $display("%0.3f ns, %s: reg_ack is %b while rst_n is low", $realtime, trial_name, reg_ack);
                end
            end
        join
        while (reg_ack !== 1'b1) @(negedge cfg_clk);
        reg_req = 1'b0;
        while (reg_ack !== 1'b0) @(negedge cfg_clk);
        requesting = 1'b0;

        for (int k = 0; k < REGISTERS; k++) read_expect(16'(k), k == ADDR_TANG_TOL ? new_tolerance : RESET_VALUES[k]);
    endtask

    int trials_done [4];

    task automatic run_trial(input order_t order, input int index);
        int unsigned delay_ps;
        case (order)
            TOGETHER: delay_ps = 0;
            // The first PORT_LATER trial lets cfg_rst_n fall as rst_n rises. CORE_ALONE takes the reset's length.
            PORT_LATER: delay_ps = index == 0 ? CORE_RESET_PS : 2 * $urandom_range(1, CORE_RESET_PS / 2);
            PORT_FIRST: delay_ps = 2 * $urandom_range(1, 24000);
            CORE_ALONE: delay_ps = CORE_RESET_PS + 2 * $urandom_range(0, 4000);
        endcase
        $sformat(trial_name, "%s trial %0d (%0d ps)", order.name(), index, delay_ps);
        if (order == CORE_ALONE) core_reset_under_request(delay_ps);
        else begin
            start_trial();
            power_up(order, delay_ps);
        end
        trials_done[int'(order)]++;
    endtask

    // SEQUENCE
    // The first trial is the power-up itself: both pins are low from time zero and every other register is
    // unknown.
    int unsigned seed = 1;
    bit sequence_done;

    initial begin
        void'($value$plusargs("seed=%d", seed));
        process::self().srandom(seed);
        clk_slip_ps = 2 * $urandom_range(0, 249) + 1;
        cfg_slip_ps = 2 * $urandom_range(0, 3999) + 1;

        trial_name = "power-up at time zero";
        deposit_request();
        fork
            watch_port_reset();
        join_none
        fork
            begin
                #(CORE_RESET_PS * 1ps);
                rst_n = 1'b1;
            end
            begin
                #(PORT_RESET_PS * 1ps);
                cfg_rst_n = 1'b1;
            end
        join
        for (int k = 0; k < REGISTERS; k++) read_expect(16'(k), RESET_VALUES[k]);

        for (int index = 0; index < TRIALS; index++) begin
            run_trial(TOGETHER, index);
            run_trial(PORT_LATER, index);
            run_trial(PORT_FIRST, index);
            run_trial(CORE_ALONE, index);
        end
        sequence_done = 1'b1;
    end

    // VERDICT
    initial begin
        int expected_reads;
        fork
            wait (sequence_done);
            repeat (TIMEOUT_CYCLES) @(posedge clk);
        join_any
        repeat (20) @(posedge clk);
        expected_reads = (1 + 4 * TRIALS) * REGISTERS;
        if (sequence_done && wrong_reads == 0 && stray_acks == 0 && early_acks == 0 && reads_done == expected_reads)
            $display("PASS powerup_request: seed %0d, %0d power-ups (1 at time zero, %0d together, %0d port later, %0d port first) and %0d core resets under a request, %0d reads right",
                     seed, 1 + TRIALS * 3, trials_done[TOGETHER], trials_done[PORT_LATER], trials_done[PORT_FIRST],
                     trials_done[CORE_ALONE], reads_done);
        else begin
            $display("FAIL powerup_request: seed %0d, %0d wrong of %0d reads (%0d expected), %0d stray and %0d early acknowledges, %s",
                     seed, wrong_reads, reads_done, expected_reads, stray_acks, early_acks,
                     sequence_done ? "all trials run" : $sformatf("timed out in %s", trial_name));
            $error("power-up request test failed");
        end
        $finish;
    end

endmodule
