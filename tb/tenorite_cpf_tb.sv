`timescale 1ns/1ps

module tenorite_cpf_tb;

    // REGISTER MAP
    localparam logic [15:0] ADDR_ID        = 16'h0000;
    localparam logic [15:0] ADDR_CTRL      = 16'h0001;
    localparam logic [15:0] ADDR_TANG_TOL  = 16'h0002;
    localparam logic [15:0] ADDR_Z_WINDOW  = 16'h0003;
    localparam logic [15:0] ADDR_MISS_MAX  = 16'h0004;
    localparam logic [15:0] ADDR_EVENTS    = 16'h0005;
    localparam logic [15:0] ADDR_CANDS     = 16'h0006;
    localparam logic [15:0] ADDR_TRK_DROPS = 16'h0007;
    localparam logic [15:0] ADDR_VTX_DROPS = 16'h0008;
    localparam logic [15:0] ADDR_SCRATCH   = 16'h0009;
    localparam logic [31:0] ID_VALUE       = 32'h43504601;

    // BENCH LIMITS
    localparam int MAX_TRK     = 16384;
    localparam int MAX_VTX     = 4096;
    localparam int MAX_EXP     = 32768;
    localparam int MAX_CFG     = 256;
    localparam int MAX_WR      = 256;
    localparam int MAX_EVENTS  = 2048;
    localparam int MAX_CANDS   = 1024;
    localparam int CADENCE     = 450;
    localparam int CADENCE_WAIT_MAX = 64;  // source cycles held off per event in a cadence run
    localparam int REG_TIMEOUT = 400;      // cfg_clk cycles for one handshake phase
    localparam int REG_RELEASE = 6;        // cfg_clk cycles from reg_req falling to reg_ack falling
    localparam real CFG_PERIOD = 8.0;

    // DUT PORTS
    logic        clk;
    logic        rst_n;
    logic        cfg_clk;
    logic        cfg_rst_n;
    logic        trk_valid;
    logic        trk_ready;
    logic [63:0] trk_data;
    logic [2:0]  trk_sector;
    logic        trk_eoe;
    logic        vtx_valid;
    logic        vtx_ready;
    logic [11:0] vtx_z;
    logic        vtx_last;
    logic        cand_valid;
    logic        cand_ready;
    logic [45:0] cand_data;
    logic        reg_req;
    logic        reg_write;
    logic [15:0] reg_addr;
    logic [31:0] reg_wdata;
    logic        reg_ack;
    logic [31:0] reg_rdata;
    logic        test_mode;
    logic        scan_en;
    logic [7:0]  scan_in;
    logic [7:0]  scan_out;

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
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    // RUN SETTINGS
    string test_name;
    string case_dir;
    string case_name;
    int    seed;
    real   period_ns;
    int    watchdog_cycles;

    // CASE DATA
    logic [71:0] trk_mem  [0:MAX_TRK-1];
    logic [15:0] vtx_mem  [0:MAX_VTX-1];
    logic [47:0] exp_mem  [0:MAX_EXP-1];
    logic [47:0] cfg_mem  [0:MAX_CFG-1];
    logic [63:0] wr_mem   [0:MAX_WR-1];
    logic [31:0] info_mem [0:7];
    int n_events, n_exp, n_trk, n_vtx, n_cfg, n_wr;
    int prim_start [0:MAX_EVENTS-1];
    int prim_len   [0:MAX_EVENTS-1];
    int alt_start  [0:MAX_EVENTS-1];
    int alt_len    [0:MAX_EVENTS-1];

    // SHARED STATE
    int  cycle;                 // clk edges seen so far
    bit  checks_on;             // core outputs judged
    bit  cfg_checks_on;         // register port judged
    int  since_rise;            // clk edges with rst_n high since it was last low
    int  since_fall;            // clk edges with rst_n low since it fell
    int  cfg_low_edges;         // cfg_clk edges with cfg_rst_n low since it fell
    bit  finished;
    int  rng_state;

    // source control
    bit  source_on;
    bit  source_loop;
    bit  vtx_gaps;
    int  cadence;
    int  cadence_base;
    int  ready_mode;            // 0 high, 1 mostly high, 2 random spans

    // per-event records, indexed by event number modulo MAX_EVENTS
    int  trk_last_cycle  [0:MAX_EVENTS-1];
    int  vtx_last_cycle  [0:MAX_EVENTS-1];
    int  trk_wait_cycles [0:MAX_EVENTS-1];
    int  vtx_wait_cycles [0:MAX_EVENTS-1];
    bit  trk_last_offered [0:MAX_EVENTS-1];
    bit  vtx_last_offered [0:MAX_EVENTS-1];
    bit  wr_fired         [0:MAX_EVENTS-1];
    int  trailer_cycle   [0:MAX_EVENTS-1];

    // output checker
    bit          compare_on;
    int          out_event;      // events closed by a trailer since the core reset
    int          out_cands;      // candidate words since the core reset
    longint      out_trk_drops;
    longint      out_vtx_drops;
    bit          drops_saturated;
    logic [45:0] got [0:MAX_CANDS-1];
    int          got_n;
    bit          hold_pending;
    logic [45:0] hold_data;

    // register port
    bit          reg_busy;
    bit          reg_abort;
    int          reg_phase;      // 0 idle, 1 request, 2 acknowledged, 3 release
    int          reg_release;    // samples in the release phase
    int          reg_hold_max;   // cfg_clk cycles reg_req stays high after reg_ack, at most
    bit          reg_read_seen;
    logic [31:0] reg_read_value;

    // FAILURE AND PRNG
    // The caller stops here, so that nothing more runs in the time step that $finish ends.
    event never;

    task automatic fail(input string reason);
        if (!finished) begin
            finished = 1;
            $display("BENCH FAIL: %s (cycle %0d, %0.1f ns)", reason, cycle, $realtime);
            $finish;
        end
        @(never);
    endtask

    function automatic int unsigned random_word();
        int unsigned x;
        x = rng_state;
        x ^= x << 13;
        x ^= x >> 17;
        x ^= x << 5;
        rng_state = x;
        return x;
    endfunction

    function automatic int random_range(input int low, input int high);
        return low + int'(random_word() % (high - low + 1));
    endfunction

    // CLOCKS
    function automatic real clk_period_setting();
        real value;
        value = 1.0;
        void'($value$plusargs("period_ns=%f", value));
        return value > 0.0 ? value : 1.0;
    endfunction

    function automatic int seed_setting();
        int value;
        value = 1;
        void'($value$plusargs("seed=%d", value));
        return value;
    endfunction

    initial begin
        real half;
        clk = 1'b0;
        half = clk_period_setting() / 2.0;
        forever #(half) clk = ~clk;
    end

    // The register clock starts at a seed-dependent phase, because the two clocks are asynchronous.
    initial begin
        real phase;
        cfg_clk = 1'b0;
        phase = 0.29 + 0.61 * (seed_setting() % 11);
        #(phase);
        forever #(CFG_PERIOD / 2.0) cfg_clk = ~cfg_clk;
    end

    always @(posedge clk) cycle <= cycle + 1;

    // WATCHDOG
    initial begin
        watchdog_cycles = 400000;
        wait (clk === 1'b1);
        forever begin
            @(posedge clk);
            if (cycle > watchdog_cycles) fail($sformatf("watchdog: run exceeded %0d clk cycles", watchdog_cycles));
        end
    end

    // TRACK SOURCE
    int  trk_pos;
    int  trk_event;
    int  trk_idle;
    bit  trk_done;

    function automatic bit cadence_open(input int event_index, input bit first_word);
        if (cadence == 0 || !first_word) return 1;
        return cycle >= cadence_base + cadence * event_index;
    endfunction

    task automatic note_last_offered(input int event_index, input bit is_track);
        int slot;
        slot = event_index % MAX_EVENTS;
        if (is_track) trk_last_offered[slot] = 1;
        else          vtx_last_offered[slot] = 1;
        if (trk_last_offered[slot] && vtx_last_offered[slot]) wr_fired[slot] = 1;
    endtask

    task automatic offer_track(input int line);
        trk_valid  = 1'b1;
        trk_data   = trk_mem[line][63:0];
        trk_sector = trk_mem[line][70:68];
        trk_eoe    = trk_mem[line][71];
        if (trk_mem[line][71]) note_last_offered(trk_event, 1);
    endtask

    task automatic idle_track();
        trk_valid  = 1'b0;
        trk_data   = {random_word(), random_word()};
        trk_sector = 3'(random_word());
        trk_eoe    = 1'(random_word());
    endtask

    function automatic bit track_first_word(input int line);
        return line == 0 || trk_mem[line - 1][71];
    endfunction

    // Sources drive on the falling edge. The sampler decides at three quarters of the cycle
    // whether a word moves on the next rising edge, so no read races the DUT's own updates.
    bit trk_taken;
    bit vtx_taken;

    always @(negedge clk) begin : track_source
        if (trk_taken) begin
            if (trk_mem[trk_pos][71]) begin
                trk_last_cycle[trk_event % MAX_EVENTS] = cycle;
                trk_event++;
            end
            trk_pos++;
            if (trk_pos >= n_trk) begin
                if (source_loop) trk_pos = 0;
                else trk_done = 1;
            end
            trk_idle = trk_done ? 0 : int'(trk_mem[trk_pos][67:64]);
        end

        if (!source_on) begin
            if (trk_valid) idle_track();
        end else if (!rst_n) begin
            // Sources restart at an event boundary and keep offering through the reset.
            trk_pos   = 0;
            trk_event = 0;
            trk_done  = 0;
            trk_idle  = 0;
            offer_track(0);
        end else if (trk_done) begin
            if (trk_valid) idle_track();
        end else if (trk_taken) begin
            if (trk_idle == 0 && cadence_open(trk_event, track_first_word(trk_pos))) offer_track(trk_pos);
            else idle_track();
        end else if (trk_valid) begin
            trk_wait_cycles[trk_event % MAX_EVENTS]++;
        end else begin
            if (trk_idle > 0) trk_idle--;
            if (trk_idle == 0 && cadence_open(trk_event, track_first_word(trk_pos))) offer_track(trk_pos);
        end
        trk_taken = 0;
    end

    // VERTEX SOURCE
    int  vtx_pos;
    int  vtx_event;
    int  vtx_idle;
    bit  vtx_done;

    task automatic offer_vertex(input int line);
        vtx_valid = 1'b1;
        vtx_z     = vtx_mem[line][11:0];
        vtx_last  = vtx_mem[line][15];
        if (vtx_mem[line][15]) note_last_offered(vtx_event, 0);
    endtask

    task automatic idle_vertex();
        vtx_valid = 1'b0;
        vtx_z     = 12'(random_word());
        vtx_last  = 1'(random_word());
    endtask

    function automatic bit vertex_first_word(input int line);
        return line == 0 || vtx_mem[line - 1][15];
    endfunction

    always @(negedge clk) begin : vertex_source
        if (vtx_taken) begin
            if (vtx_mem[vtx_pos][15]) begin
                vtx_last_cycle[vtx_event % MAX_EVENTS] = cycle;
                vtx_event++;
            end
            vtx_pos++;
            if (vtx_pos >= n_vtx) begin
                if (source_loop) vtx_pos = 0;
                else vtx_done = 1;
            end
            vtx_idle = (vtx_gaps && random_range(0, 2) == 0) ? random_range(1, 6) : 0;
        end

        if (!source_on) begin
            if (vtx_valid) idle_vertex();
        end else if (!rst_n) begin
            vtx_pos   = 0;
            vtx_event = 0;
            vtx_done  = 0;
            vtx_idle  = 0;
            offer_vertex(0);
        end else if (vtx_done) begin
            if (vtx_valid) idle_vertex();
        end else if (vtx_taken) begin
            if (vtx_idle == 0 && cadence_open(vtx_event, vertex_first_word(vtx_pos))) offer_vertex(vtx_pos);
            else idle_vertex();
        end else if (vtx_valid) begin
            vtx_wait_cycles[vtx_event % MAX_EVENTS]++;
        end else begin
            if (vtx_idle > 0) vtx_idle--;
            if (vtx_idle == 0 && cadence_open(vtx_event, vertex_first_word(vtx_pos))) offer_vertex(vtx_pos);
        end
        vtx_taken = 0;
    end

    // CANDIDATE READY
    int  ready_span;

    always @(negedge clk) begin : ready_source
        case (ready_mode)
            0: cand_ready = 1'b1;
            1: cand_ready = random_range(0, 3) != 0;
            default: begin
                // Low spans long enough to back the stall up into the lanes and the loader.
                if (ready_span > 0) begin
                    ready_span--;
                end else if (cand_ready) begin
                    cand_ready = 1'b0;
                    ready_span = random_range(1, 48);
                end else begin
                    cand_ready = 1'b1;
                    ready_span = random_range(1, 32);
                end
            end
        endcase
    end

    // OUTPUT CHECKER
    function automatic bit block_matches(input int start, input int length, input logic [45:0] trailer);
        bit used [0:MAX_CANDS-1];
        bit found;
        if (length - 1 != got_n) return 0;
        if (exp_mem[start + length - 1][45:0] !== trailer) return 0;
        for (int j = 0; j < got_n; j++) used[j] = 0;
        for (int i = 0; i < got_n; i++) begin
            found = 0;
            for (int j = 0; j < length - 1 && !found; j++) begin
                if (!used[j] && exp_mem[start + j][45:0] === got[i]) begin
                    used[j] = 1;
                    found = 1;
                end
            end
            if (!found) return 0;
        end
        return 1;
    endfunction

    task automatic report_mismatch(input int event_index, input logic [45:0] trailer);
        int start, length;
        bit found;
        start  = prim_start[event_index];
        length = prim_len[event_index];
        $display("event %0d: got %0d candidates and trailer %012h, expected %0d and %012h%s",
                 event_index, got_n, trailer, length - 1, exp_mem[start + length - 1][45:0],
                 alt_len[event_index] > 0 ? " (or its alternative)" : "");
        for (int i = 0; i < got_n; i++) begin
            found = 0;
            for (int j = 0; j < length - 1; j++)
                if (exp_mem[start + j][45:0] === got[i]) found = 1;
            if (!found) $display("  unexpected candidate %012h", got[i]);
        end
        for (int j = 0; j < length - 1; j++) begin
            found = 0;
            for (int i = 0; i < got_n; i++)
                if (exp_mem[start + j][45:0] === got[i]) found = 1;
            if (!found) $display("  missing candidate %012h", exp_mem[start + j][45:0]);
        end
    endtask

    task automatic take_word(input logic [45:0] word);
        int limit;
        if (!word[45]) begin
            if (got_n >= MAX_CANDS) begin
                fail("more candidates in one event than the bench can hold");
                return;
            end
            got[got_n] = word;
            got_n++;
            if (compare_on) begin
                if (out_event >= n_events) begin
                    fail($sformatf("candidate %012h after the last expected event", word));
                    return;
                end
                limit = prim_len[out_event] - 1;
                if (alt_len[out_event] - 1 > limit) limit = alt_len[out_event] - 1;
                if (got_n > limit)
                    fail($sformatf("event %0d: more candidates than expected (%0d), last %012h", out_event, limit, word));
            end
            return;
        end

        // trailer fields are judged in every mode
        if (word[44:29] !== 16'(out_event))
            fail($sformatf("trailer %012h carries event %0d, expected %0d", word, word[44:29], out_event & 16'hffff));
        if (int'(word[28:20]) != got_n)
            fail($sformatf("trailer %012h counts %0d candidates, %0d were sent", word, word[28:20], got_n));
        if (word[6:0] > 7'd96)
            fail($sformatf("trailer %012h stores more than 96 tracks", word));

        if (compare_on) begin
            if (out_event >= n_events) begin
                fail($sformatf("trailer %012h after the last expected event", word));
                return;
            end
            if (!block_matches(prim_start[out_event], prim_len[out_event], word) &&
                !(alt_len[out_event] > 0 && block_matches(alt_start[out_event], alt_len[out_event], word))) begin
                report_mismatch(out_event, word);
                fail($sformatf("event %0d differs from the expected output", out_event));
            end
        end

        trailer_cycle[out_event % MAX_EVENTS] = cycle + 1;
        out_cands     += got_n;
        out_trk_drops += word[19:12];
        out_vtx_drops += word[11:8];
        if (word[19:12] == 8'hff || word[11:8] == 4'hf) drops_saturated = 1;
        out_event++;
        got_n = 0;
    endtask

    always @(negedge clk) begin : output_monitor
        bit quiet;
        #(period_ns / 4.0);
        trk_taken = trk_valid && trk_ready && rst_n;
        vtx_taken = vtx_valid && vtx_ready && rst_n;
        // The synchronized reset holds from the third edge after the pin falls to the second after it
        // rises. Words that move on the first two edges after the fall are discarded with the event.
        since_rise = rst_n ? since_rise + 1 : 0;
        since_fall = rst_n ? 0 : since_fall + 1;
        quiet = rst_n ? since_rise <= 2 : since_fall >= 3;
        if (checks_on && !finished) begin
            if ($isunknown({trk_ready, vtx_ready, cand_valid}))
                fail($sformatf("unknown handshake output trk_ready=%b vtx_ready=%b cand_valid=%b",
                               trk_ready, vtx_ready, cand_valid));
            if (quiet && (trk_ready || vtx_ready || cand_valid))
                fail($sformatf("core reset: trk_ready=%b vtx_ready=%b cand_valid=%b %s",
                               trk_ready, vtx_ready, cand_valid,
                               rst_n ? "within two cycles of rst_n rising" : "while the synchronized reset holds"));
            if (hold_pending && rst_n && !quiet) begin
                if (!cand_valid) fail("cand_valid fell before the word was taken");
                if (cand_data !== hold_data)
                    fail($sformatf("cand_data changed from %012h to %012h before it was taken", hold_data, cand_data));
            end
            if (cand_valid && $isunknown(cand_data)) fail("unknown cand_data while cand_valid is high");
            if (cand_valid && cand_ready && rst_n && !quiet) take_word(cand_data);
            hold_pending = cand_valid && !cand_ready && rst_n && !quiet;
            hold_data    = cand_data;
        end
        if (!rst_n) begin
            // A core reset discards the partial event and restarts the counts.
            out_event       = 0;
            out_cands       = 0;
            out_trk_drops   = 0;
            out_vtx_drops   = 0;
            drops_saturated = 0;
            got_n           = 0;
            hold_pending    = 0;
        end
    end

    // REGISTER PORT MONITOR
    // The port is judged before the requester drives at the falling edge, so every
    // request and acknowledge pair is seen as the DUT sees it on the next rising edge.
    always @(posedge cfg_clk) begin : register_monitor
        cfg_low_edges = cfg_rst_n ? 0 : cfg_low_edges + 1;
        #(CFG_PERIOD * 0.375);
        if (cfg_checks_on && !finished) begin
            if ($isunknown(reg_ack)) fail("reg_ack is unknown");
            if (!cfg_rst_n) begin
                // The port may still finish a step until its synchronized reset holds.
                if (reg_ack && cfg_low_edges >= 2) fail("reg_ack high while the register port reset holds");
                reg_phase = 0;
            end else begin
                case (reg_phase)
                    0: begin
                        if (reg_ack) fail("reg_ack rose without a request");
                        else if (reg_req) reg_phase = 1;
                    end
                    1: begin
                        if (reg_ack) begin
                            if (!reg_req) fail("reg_ack rose after reg_req fell");
                            reg_phase      = 2;
                            reg_read_seen  = !reg_write;
                            reg_read_value = reg_rdata;
                            if (!reg_write && $isunknown(reg_rdata)) fail("unknown reg_rdata on a read");
                        end else if (!reg_req) begin
                            reg_phase = 0;
                        end
                    end
                    2: begin
                        if (reg_req && !reg_ack) fail("reg_ack fell while reg_req is high");
                        if (reg_ack && reg_read_seen && reg_rdata !== reg_read_value)
                            fail($sformatf("reg_rdata changed from %08h to %08h while reg_ack is high",
                                           reg_read_value, reg_rdata));
                        if (!reg_req) reg_phase = reg_ack ? 3 : 0;
                        reg_release = 0;
                    end
                    default: begin
                        if (reg_ack && reg_read_seen && reg_rdata !== reg_read_value)
                            fail($sformatf("reg_rdata changed from %08h to %08h while reg_ack is high",
                                           reg_read_value, reg_rdata));
                        reg_release++;
                        if (reg_ack && reg_release > REG_RELEASE)
                            fail($sformatf("reg_ack still high %0d cfg_clk cycles after reg_req fell", reg_release));
                        if (!reg_ack) reg_phase = reg_req ? 1 : 0;
                    end
                endcase
            end
        end
    end

    // REGISTER ACCESS
    task automatic register_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                                   output logic [31:0] read_data, output bit aborted, input bit immediate);
        int waited;
        int hold;
        while (reg_busy) @(negedge cfg_clk);
        reg_busy = 1;
        aborted  = 0;
        read_data = '0;
        if (!immediate) @(negedge cfg_clk);
        reg_write = write;
        reg_addr  = address;
        reg_wdata = write ? data : random_word();
        reg_req   = 1'b1;

        waited = 0;
        do begin
            @(negedge cfg_clk);
            waited++;
            if (reg_abort) aborted = 1;
            else if (waited > REG_TIMEOUT)
                fail($sformatf("no reg_ack for %s of %04h after %0d cfg_clk cycles",
                               write ? "write" : "read", address, REG_TIMEOUT));
        end while (!aborted && reg_ack !== 1'b1);

        // Some runs hold reg_req after the acknowledge, so an early fall of reg_ack shows.
        if (!aborted) begin
            read_data = reg_rdata;
            hold = reg_hold_max > 0 ? random_range(0, reg_hold_max) : 0;
            for (int step = 0; step < hold && !aborted; step++) begin
                @(negedge cfg_clk);
                if (reg_abort) aborted = 1;
            end
        end

        if (!aborted) begin
            reg_req = 1'b0;
            waited = 0;
            do begin
                @(negedge cfg_clk);
                waited++;
                if (reg_abort) aborted = 1;
                else if (waited > REG_TIMEOUT) fail($sformatf("reg_ack stayed high for %04h", address));
            end while (!aborted && reg_ack !== 1'b0);
        end

        // Address and data may change while reg_req and reg_ack are both low.
        if (!aborted) begin
            reg_addr  = 16'(random_word());
            reg_wdata = random_word();
            reg_write = 1'(random_word());
        end
        reg_busy = 0;
    endtask

    task automatic register_write(input logic [15:0] address, input logic [31:0] data, input bit immediate = 0);
        logic [31:0] unused;
        bit aborted;
        register_access(1, address, data, unused, aborted, immediate);
    endtask

    task automatic register_read(input logic [15:0] address, output logic [31:0] data, input bit immediate = 0);
        bit aborted;
        register_access(0, address, '0, data, aborted, immediate);
    endtask

    task automatic register_expect(input logic [15:0] address, input logic [31:0] expected,
                                   input string context_text, input bit immediate = 0);
        logic [31:0] value;
        register_read(address, value, immediate);
        if (value !== expected)
            fail($sformatf("%s: register %04h reads %08h, expected %08h", context_text, address, value, expected));
    endtask

    function automatic logic [31:0] register_mask(input logic [15:0] address);
        case (address)
            ADDR_CTRL:     return 32'h0000_0001;
            ADDR_TANG_TOL: return 32'h0000_ffff;
            ADDR_Z_WINDOW: return 32'h0000_0fff;
            ADDR_MISS_MAX: return 32'h0000_ffff;
            ADDR_SCRATCH:  return 32'hffff_ffff;
            default:       return 32'h0;
        endcase
    endfunction

    task automatic expect_defaults(input string context_text);
        register_expect(ADDR_ID,        ID_VALUE, context_text);
        register_expect(ADDR_CTRL,      32'd0,    context_text);
        register_expect(ADDR_TANG_TOL,  32'd64,   context_text);
        register_expect(ADDR_Z_WINDOW,  32'd32,   context_text);
        register_expect(ADDR_MISS_MAX,  32'd256,  context_text);
        register_expect(ADDR_EVENTS,    32'd0,    context_text);
        register_expect(ADDR_CANDS,     32'd0,    context_text);
        register_expect(ADDR_TRK_DROPS, 32'd0,    context_text);
        register_expect(ADDR_VTX_DROPS, 32'd0,    context_text);
        register_expect(ADDR_SCRATCH,   32'd0,    context_text);
    endtask

    task automatic expect_counters(input string context_text);
        logic [31:0] value;
        register_expect(ADDR_EVENTS, 32'(out_event), context_text);
        register_expect(ADDR_CANDS,  32'(out_cands), context_text);
        register_read(ADDR_TRK_DROPS, value);
        if (drops_saturated ? value < 32'(out_trk_drops) : value !== 32'(out_trk_drops))
            fail($sformatf("%s: TRK_DROPS reads %0d, trailers add up to %0d", context_text, value, out_trk_drops));
        register_read(ADDR_VTX_DROPS, value);
        if (drops_saturated ? value < 32'(out_vtx_drops) : value !== 32'(out_vtx_drops))
            fail($sformatf("%s: VTX_DROPS reads %0d, trailers add up to %0d", context_text, value, out_vtx_drops));
    endtask

    // RESETS
    task automatic core_reset_pulse(input int cycles);
        @(posedge clk);
        #(period_ns / 4.0);
        rst_n = 1'b0;
        repeat (cycles) @(posedge clk);
        #(period_ns / 4.0);
        rst_n = 1'b1;
    endtask

    // Register port reset edges avoid the bench's own drive and sample points.
    function automatic real cfg_reset_phase();
        int r;
        r = random_range(0, 99);
        return r < 50 ? 0.3 + 2.4 * real'(r) / 50.0 : 4.3 + 3.4 * real'(r - 50) / 50.0;
    endfunction

    task automatic cfg_reset_pulse(input int cycles, input real phase_ns);
        @(posedge cfg_clk);
        #(phase_ns);
        cfg_rst_n = 1'b0;
        reg_abort = 1;
        reg_req   = 1'b0;      // the requester is reset with the port
        repeat (cycles) @(posedge cfg_clk);
        #(phase_ns);
        cfg_rst_n = 1'b1;
        reg_abort = 0;
    endtask

    // CASE FILES
    task automatic load_case(input string name);
        string path;
        int    fd;
        int    trk_ends, vtx_ends, index;
        string suffixes [6] = '{"info", "trk", "vtx", "cfg", "wr", "exp"};

        case_name = name;
        foreach (suffixes[s]) begin
            path = {case_dir, name, ".", suffixes[s]};
            fd = $fopen(path, "r");
            if (fd == 0) fail({"case file missing: ", path});
            $fclose(fd);
        end
        $readmemh({case_dir, name, ".info"}, info_mem);
        n_events = int'(info_mem[0]);
        n_exp    = int'(info_mem[1]);
        n_trk    = int'(info_mem[2]);
        n_vtx    = int'(info_mem[3]);
        n_cfg    = int'(info_mem[4]);
        n_wr     = int'(info_mem[5]);
        if (n_events < 1 || n_events > MAX_EVENTS || n_exp < 1 || n_exp > MAX_EXP || n_trk < 1 || n_trk > MAX_TRK ||
            n_vtx < 1 || n_vtx > MAX_VTX || n_cfg < 1 || n_cfg > MAX_CFG || n_wr < 1 || n_wr > MAX_WR)
            fail($sformatf("case %s: counts out of range in its .info file", name));
        $readmemh({case_dir, name, ".trk"}, trk_mem);
        $readmemh({case_dir, name, ".vtx"}, vtx_mem);
        $readmemh({case_dir, name, ".cfg"}, cfg_mem);
        $readmemh({case_dir, name, ".wr"},  wr_mem);
        $readmemh({case_dir, name, ".exp"}, exp_mem);

        trk_ends = 0;
        vtx_ends = 0;
        for (int i = 0; i < n_trk; i++) begin
            if ($isunknown(trk_mem[i])) fail($sformatf("case %s: track line %0d unreadable", name, i));
            trk_ends += int'(trk_mem[i][71]);
        end
        for (int i = 0; i < n_vtx; i++) begin
            if ($isunknown(vtx_mem[i])) fail($sformatf("case %s: vertex line %0d unreadable", name, i));
            vtx_ends += int'(vtx_mem[i][15]);
        end
        if (trk_ends != n_events || !trk_mem[n_trk - 1][71])
            fail($sformatf("case %s: %0d track events for %0d events", name, trk_ends, n_events));
        if (vtx_ends != n_events || !vtx_mem[n_vtx - 1][15])
            fail($sformatf("case %s: %0d vertex lists for %0d events", name, vtx_ends, n_events));

        // split the expected lines into primary and alternative blocks
        index = 0;
        for (int e = 0; e < n_events; e++) begin
            prim_start[e] = index;
            while (index < n_exp && !exp_mem[index][45]) begin
                if (exp_mem[index][47:46] !== 2'b00) fail($sformatf("case %s: bad expected line %0d", name, index));
                index++;
            end
            if (index >= n_exp || exp_mem[index][47:46] !== 2'b00)
                fail($sformatf("case %s: event %0d has no trailer", name, e));
            index++;
            prim_len[e] = index - prim_start[e];
            alt_start[e] = index;
            alt_len[e] = 0;
            if (index < n_exp && exp_mem[index][47]) begin
                while (index < n_exp && !exp_mem[index][45]) begin
                    if (exp_mem[index][47:46] !== 2'b10) fail($sformatf("case %s: bad alternative line %0d", name, index));
                    index++;
                end
                if (index >= n_exp || exp_mem[index][47:46] !== 2'b10)
                    fail($sformatf("case %s: alternative block of event %0d has no trailer", name, e));
                index++;
                alt_len[e] = index - alt_start[e];
            end
        end
        if (index != n_exp) fail($sformatf("case %s: %0d expected lines, %0d used", name, n_exp, index));
        $display("case %s: %0d events, %0d track words, %0d vertex words, %0d expected lines",
                 name, n_events, n_trk, n_vtx, n_exp);
    endtask

    task automatic apply_case_config();
        for (int i = 0; i < n_cfg; i++) register_write(cfg_mem[i][47:32], cfg_mem[i][31:0]);
    endtask

    // Each .wr write starts when the later of its event's two last words is offered.
    task automatic run_event_writes();
        int k;
        for (int i = 0; i < n_wr; i++) begin
            if (wr_mem[i][63:48] == 16'hffff) continue;
            k = int'(wr_mem[i][63:48]);
            if (k >= n_events) fail($sformatf("case %s: write %0d names event %0d", case_name, i, k));
            while (!wr_fired[k]) @(negedge cfg_clk);
            register_write(wr_mem[i][47:32], wr_mem[i][31:0], 1);
        end
    endtask

    // TRAFFIC CONTROL
    task automatic clear_records();
        for (int i = 0; i < MAX_EVENTS; i++) begin
            trk_last_cycle[i]   = 0;
            vtx_last_cycle[i]   = 0;
            trk_wait_cycles[i]  = 0;
            vtx_wait_cycles[i]  = 0;
            trk_last_offered[i] = 0;
            vtx_last_offered[i] = 0;
            wr_fired[i]         = 0;
            trailer_cycle[i]    = 0;
        end
    endtask

    task automatic start_sources(input bit loop, input int event_spacing);
        @(negedge clk);
        clear_records();
        trk_pos      = 0;
        trk_event    = 0;
        trk_done     = 0;
        trk_idle     = int'(trk_mem[0][67:64]) + 1;
        vtx_pos      = 0;
        vtx_event    = 0;
        vtx_done     = 0;
        vtx_idle     = 1;
        source_loop  = loop;
        cadence      = event_spacing;
        cadence_base = cycle + 1;
        source_on    = 1;
    endtask

    task automatic stop_sources();
        @(negedge clk);
        source_on = 0;
    endtask

    task automatic wait_case_done(input int limit_cycles);
        int start;
        start = cycle;
        while (out_event < n_events) begin
            @(posedge clk);
            if (cycle - start > limit_cycles)
                fail($sformatf("case %s: %0d of %0d events came out within %0d cycles",
                               case_name, out_event, n_events, limit_cycles));
        end
        // stray words after the last trailer are caught by the checker
        repeat (200) @(posedge clk);
        if (got_n != 0) fail($sformatf("%0d candidate words after the last trailer", got_n));
    endtask

    task automatic report_event_cycles(input string figure, input bit check_cadence);
        int worst, worst_event, last_input, span, worst_wait;
        worst = 0;
        worst_event = 0;
        worst_wait = 0;
        for (int e = 0; e < n_events; e++) begin
            last_input = trk_last_cycle[e] > vtx_last_cycle[e] ? trk_last_cycle[e] : vtx_last_cycle[e];
            span = trailer_cycle[e] - last_input;
            if (span > worst) begin
                worst = span;
                worst_event = e;
            end
            if (trk_wait_cycles[e] > worst_wait) worst_wait = trk_wait_cycles[e];
            if (vtx_wait_cycles[e] > worst_wait) worst_wait = vtx_wait_cycles[e];
            if (check_cadence && trailer_cycle[e] - (cadence_base + CADENCE * e) >= 2 * CADENCE)
                fail($sformatf("event %0d trailer %0d cycles after its slot: the block falls behind the %0d-cycle cadence",
                               e, trailer_cycle[e] - (cadence_base + CADENCE * e), CADENCE));
        end
        $display("worst event %0d: %0d cycles from its last input to its trailer; sources held off at most %0d cycles",
                 worst_event, worst, worst_wait);
        if (check_cadence && worst_wait > CADENCE_WAIT_MAX)
            fail($sformatf("sources held off %0d cycles in one event at the %0d-cycle cadence", worst_wait, CADENCE));
        $display("FIGURE %s %0d", figure, worst);
    endtask

    // Runs one case from its start and checks every event and the counters.
    task automatic run_case(input string name, input int mode_of_ready, input bit gaps, input int event_spacing,
                            input string figure);
        load_case(name);
        ready_mode = mode_of_ready;
        vtx_gaps   = gaps;
        apply_case_config();
        compare_on = 1;
        start_sources(0, event_spacing);
        fork
            run_event_writes();
        join_none
        wait_case_done(20000 + 2000 * n_events);
        stop_sources();
        if (figure != "") report_event_cycles(figure, event_spacing != 0);
        expect_counters({"after case ", name});
    endtask

    // START OF EVERY RUN
    task automatic power_up();
        rst_n     = 1'b0;
        cfg_rst_n = 1'b0;
        reg_req   = 1'b0;
        reg_write = 1'b0;
        reg_addr  = '0;
        reg_wdata = '0;
        trk_valid = 1'b0;
        trk_data  = '0;
        trk_sector = '0;
        trk_eoe   = 1'b0;
        vtx_valid = 1'b0;
        vtx_z     = '0;
        vtx_last  = 1'b0;
        cand_ready = 1'b1;
        test_mode = 1'b0;
        scan_en   = 1'b0;
        scan_in   = '0;
        cycle = 0;
        since_rise = 0;
        since_fall = 0;
        cfg_low_edges = 0;
        checks_on = 0;
        cfg_checks_on = 0;
        finished = 0;
        source_on = 0;
        source_loop = 0;
        vtx_gaps = 0;
        cadence = 0;
        cadence_base = 0;
        ready_mode = 0;
        ready_span = 0;
        compare_on = 0;
        out_event = 0;
        out_cands = 0;
        out_trk_drops = 0;
        out_vtx_drops = 0;
        drops_saturated = 0;
        got_n = 0;
        hold_pending = 0;
        hold_data = '0;
        reg_busy = 0;
        reg_abort = 0;
        reg_phase = 0;
        reg_release = 0;
        reg_hold_max = 0;
        reg_read_seen = 0;
        reg_read_value = '0;
        trk_pos = 0;
        trk_event = 0;
        trk_idle = 0;
        trk_done = 1;
        vtx_pos = 0;
        vtx_event = 0;
        vtx_idle = 0;
        vtx_done = 1;
        n_events = 0;
        clear_records();

        // Outputs are judged only once both resets have acted.
        fork
            begin
                repeat (4) @(posedge clk);
                checks_on = 1;
                repeat (20) @(posedge clk);
                #(period_ns / 4.0);
                rst_n = 1'b1;
            end
            begin
                repeat (4) @(posedge cfg_clk);
                cfg_checks_on = 1;
                repeat (2) @(posedge cfg_clk);
                #(1.3);
                cfg_rst_n = 1'b1;
            end
        join
        repeat (8) @(posedge clk);
    endtask

    // REGISTER MAP RUN
    task automatic run_registers();
        logic [15:0] rw_regs [5] = '{ADDR_CTRL, ADDR_TANG_TOL, ADDR_Z_WINDOW, ADDR_MISS_MAX, ADDR_SCRATCH};
        logic [15:0] ro_regs [5] = '{ADDR_ID, ADDR_EVENTS, ADDR_CANDS, ADDR_TRK_DROPS, ADDR_VTX_DROPS};
        logic [15:0] unmapped [12] = '{16'h000a, 16'h000b, 16'h000f, 16'h0010, 16'h0011, 16'h0019,
                                      16'h0100, 16'h0209, 16'h1001, 16'h8000, 16'h8009, 16'hffff};
        logic [31:0] shadow [16];
        logic [31:0] value;
        logic [31:0] counters_seen [4];

        // reset values
        expect_defaults("after reset");
        foreach (unmapped[i]) register_expect(unmapped[i], 32'h0, "unmapped read");

        // read-write registers, every bit both ways
        foreach (rw_regs[i]) begin
            register_write(rw_regs[i], 32'hffff_ffff);
            register_expect(rw_regs[i], register_mask(rw_regs[i]), "all ones");
            register_write(rw_regs[i], 32'h0);
            register_expect(rw_regs[i], 32'h0, "all zeros");
        end
        for (int bit_index = 0; bit_index < 32; bit_index++) begin
            register_write(ADDR_SCRATCH, 32'h1 << bit_index, 1);
            register_expect(ADDR_SCRATCH, 32'h1 << bit_index, "walking one", 1);
        end

        // distinct values, so that a decode fault shows
        for (int i = 0; i < 16; i++) shadow[i] = '0;
        shadow[ADDR_ID] = ID_VALUE;
        foreach (rw_regs[i]) begin
            value = random_word();
            register_write(rw_regs[i], value, 1);
            shadow[rw_regs[i]] = value & register_mask(rw_regs[i]);
        end
        foreach (rw_regs[i]) register_expect(rw_regs[i], shadow[rw_regs[i]], "distinct values", 1);

        // read-only and unmapped writes are acknowledged and ignored
        foreach (ro_regs[i]) register_write(ro_regs[i], 32'hffff_ffff);
        foreach (unmapped[i]) register_write(unmapped[i], 32'hffff_ffff, 1);
        foreach (ro_regs[i]) register_expect(ro_regs[i], shadow[ro_regs[i]], "read-only write");
        foreach (rw_regs[i]) register_expect(rw_regs[i], shadow[rw_regs[i]], "unmapped write");
        foreach (unmapped[i]) register_expect(unmapped[i], 32'h0, "unmapped read after write");

        // back-to-back writes and reads at the shortest spacing
        for (int i = 0; i < 12; i++) begin
            value = random_word();
            register_write(ADDR_SCRATCH, value, 1);
            register_expect(ADDR_SCRATCH, value, "back-to-back", 1);
            register_write(ADDR_TANG_TOL, ~value, 1);
            register_expect(ADDR_TANG_TOL, ~value & 32'hffff, "back-to-back", 1);
        end

        // reset values back before traffic
        register_write(ADDR_CTRL,     32'd0);
        register_write(ADDR_TANG_TOL, 32'd64);
        register_write(ADDR_Z_WINDOW, 32'd32);
        register_write(ADDR_MISS_MAX, 32'd256);

        // counters under traffic never step back and end at the trailer sums
        load_case("basic");
        ready_mode = 1;
        vtx_gaps   = 1;
        apply_case_config();
        compare_on = 1;
        start_sources(0, 0);
        for (int i = 0; i < 4; i++) counters_seen[i] = 0;
        while (out_event < n_events) begin
            for (int i = 0; i < 4; i++) begin
                register_read(ADDR_EVENTS + 16'(i), value, 1);
                if (value < counters_seen[i])
                    fail($sformatf("counter %04h stepped back from %0d to %0d", ADDR_EVENTS + 16'(i),
                                   counters_seen[i], value));
                counters_seen[i] = value;
            end
            value = random_word();
            register_write(ADDR_SCRATCH, value, 1);
            register_expect(ADDR_SCRATCH, value, "scratch under traffic", 1);
            if (cycle > watchdog_cycles / 2) fail("basic case did not finish under register traffic");
        end
        wait_case_done(20000);
        stop_sources();
        expect_counters("after case basic");

        // a core reset clears every written register and the counters
        foreach (rw_regs[i]) register_write(rw_regs[i], ~register_mask(rw_regs[i]) | 32'h5a5a_a5a5);
        core_reset_pulse(16);
        repeat (4) @(posedge clk);
        expect_defaults("after core reset");

        // a register port reset leaves the registers alone
        foreach (rw_regs[i]) begin
            shadow[rw_regs[i]] = random_word() & register_mask(rw_regs[i]);
            register_write(rw_regs[i], shadow[rw_regs[i]]);
        end
        cfg_reset_pulse(6, 2.1);
        foreach (rw_regs[i]) register_expect(rw_regs[i], shadow[rw_regs[i]], "after register port reset");
        register_expect(ADDR_ID, ID_VALUE, "after register port reset");
    endtask

    // BACKGROUND TRAFFIC FOR RESET RUNS
    // Loops the reset case with random cuts and random cand_ready. Outputs are judged by
    // the stream rules and the trailer fields only.
    task automatic start_random_traffic();
        load_case("reset");
        ready_mode = 2;
        vtx_gaps   = 1;
        compare_on = 0;
        start_sources(1, 0);
    endtask

    task automatic write_random_cuts();
        register_write(ADDR_CTRL,     random_word());
        register_write(ADDR_TANG_TOL, random_word());
        register_write(ADDR_Z_WINDOW, random_word());
        register_write(ADDR_MISS_MAX, random_word());
    endtask

    // Final phase of the reset runs: the reset case from a fresh start, compared in full.
    task automatic finish_with_reset_case(input string context_text);
        @(negedge clk);
        source_loop = 0;
        compare_on  = 1;
        ready_mode  = 1;
        wait (rst_n === 1'b1);
        wait_case_done(20000 + 2000 * n_events);
        stop_sources();
        expect_counters(context_text);
        register_expect(ADDR_CTRL,     32'd0,   context_text);
        register_expect(ADDR_TANG_TOL, 32'd64,  context_text);
        register_expect(ADDR_Z_WINDOW, 32'd32,  context_text);
        register_expect(ADDR_MISS_MAX, 32'd256, context_text);
        register_expect(ADDR_ID,       ID_VALUE, context_text);
    endtask

    // CORE RESET RUN
    task automatic run_core_reset();
        logic [31:0] old_value, new_value, value;
        logic [31:0] tolerance;
        bit write_access, aborted;
        int offset, length;

        load_case("reset");
        if (n_cfg != 1 || cfg_mem[0][47:32] != ADDR_ID)
            fail("case reset must start from the reset values of the cuts");
        start_random_traffic();
        write_random_cuts();

        // the reset in every cycle of a transfer, with a write or a read in flight
        for (int step = 0; step < 18; step++) begin
            write_access = step % 2 == 0;
            old_value = random_word() | 32'h1;
            new_value = random_word() | 32'h2;
            tolerance = 32'(random_range(1, 32767)) | 32'h100;
            register_write(ADDR_SCRATCH, old_value);
            register_write(ADDR_TANG_TOL, tolerance);
            repeat (random_range(20, 300)) @(posedge clk);
            offset = step * 6 + random_range(0, 5);
            length = step % 3 == 0 ? 8 : random_range(8, 40);
            fork
                register_access(write_access, write_access ? ADDR_SCRATCH : ADDR_TANG_TOL, new_value, value, aborted, 0);
                begin
                    wait (reg_req === 1'b1);
                    repeat (offset) @(posedge clk);
                    core_reset_pulse(length);
                end
            join
            if (!write_access && value !== tolerance && value !== 32'd64)
                fail($sformatf("read in flight over a core reset returned %08h, expected %08h or 00000040",
                               value, tolerance & 32'hffff));
            register_read(ADDR_SCRATCH, value);
            if (write_access ? (value !== 32'd0 && value !== new_value) : value !== 32'd0)
                fail($sformatf("SCRATCH after a core reset %0d clk cycles into a transfer reads %08h", offset, value));
            register_expect(ADDR_TANG_TOL, 32'd64, "after a core reset in a transfer");
            register_expect(ADDR_CTRL,     32'd0,  "after a core reset in a transfer");
            write_random_cuts();
        end

        // the last reset mid-traffic, with a register access in the first cycle after it
        repeat (random_range(200, 600)) @(posedge clk);
        fork
            core_reset_pulse(8);
            begin
                @(negedge rst_n);
                source_loop = 0;
                compare_on  = 1;
                wait (rst_n === 1'b1);
                register_expect(ADDR_TANG_TOL, 32'd64, "access in the first cycle after a core reset", 1);
            end
        join
        finish_with_reset_case("after core reset");
    endtask

    // REGISTER PORT RESET RUN
    task automatic run_cfg_reset();
        logic [31:0] old_value, new_value, value, tolerance;
        bit write_access, aborted;
        int offset;
        real phase;

        // events run through every reset and are compared in full
        load_case("workload");
        ready_mode = 1;
        vtx_gaps   = 0;
        apply_case_config();
        register_read(ADDR_TANG_TOL, tolerance);
        compare_on = 1;
        start_sources(0, 2 * CADENCE);

        for (int step = 0; step < 20; step++) begin
            write_access = step % 2 == 0;
            old_value = random_word();
            new_value = random_word();
            register_write(ADDR_SCRATCH, old_value);
            offset = step;
            phase  = cfg_reset_phase();
            fork
                register_access(write_access, write_access ? ADDR_SCRATCH : ADDR_TANG_TOL, new_value, value, aborted, 0);
                begin
                    wait (reg_req === 1'b1);
                    repeat (offset) @(posedge cfg_clk);
                    cfg_reset_pulse(step % 3 == 0 ? 4 : random_range(4, 7), phase);
                end
            join
            if (!aborted && !write_access && value !== tolerance)
                fail($sformatf("read finished before the register port reset returned %08h", value));

            // an access in the first cycle after the reset ends
            register_read(ADDR_SCRATCH, value, 1);
            if (write_access ? (value !== old_value && value !== new_value) : value !== old_value)
                fail($sformatf("SCRATCH reads %08h after a register port reset %0d cycles into a transfer", value, offset));
            register_expect(ADDR_SCRATCH, value, "second read after a register port reset", 1);
            register_expect(ADDR_TANG_TOL, tolerance, "cut register after a register port reset", 1);
        end

        wait_case_done(20000 + 2000 * n_events);
        stop_sources();
        expect_counters("after register port resets");
    endtask

    // MINIMUM-LENGTH RESETS FROM A RANDOM STATE
    task automatic random_register_traffic(input int accesses);
        logic [31:0] value;
        for (int i = 0; i < accesses; i++) begin
            case (random_range(0, 3))
                0: register_write(16'(random_range(1, 4)), random_word(), 1);
                1: register_write(ADDR_SCRATCH, random_word(), 1);
                default: register_read(16'(random_range(0, 12)), value, 1);
            endcase
        end
    endtask

    task automatic run_min_resets();
        int kind;
        logic [31:0] value, scratch;
        bit aborted;

        load_case("reset");
        if (n_cfg != 1 || cfg_mem[0][47:32] != ADDR_ID)
            fail("case reset must start from the reset values of the cuts");
        start_random_traffic();

        for (int round = 0; round < 9; round++) begin
            kind = round % 3;          // 0 core alone, 1 register port alone, 2 both
            write_random_cuts();
            fork
                random_register_traffic(random_range(1, 6));
                repeat (random_range(100, 1500)) @(posedge clk);
            join
            scratch = random_word();
            register_write(ADDR_SCRATCH, scratch);

            case (kind)
                0: begin
                    fork
                        register_access(1, ADDR_SCRATCH, ~scratch, value, aborted, 0);
                        begin
                            wait (reg_req === 1'b1);
                            repeat (random_range(0, 100)) @(posedge clk);
                            core_reset_pulse(8);
                        end
                    join
                    register_read(ADDR_SCRATCH, value);
                    if (value !== 32'd0 && value !== ~scratch)
                        fail($sformatf("SCRATCH reads %08h after a minimum core reset", value));
                    register_expect(ADDR_CTRL, 32'd0, "after a minimum core reset");
                    register_expect(ADDR_MISS_MAX, 32'd256, "after a minimum core reset");
                end
                1: begin
                    fork
                        register_access(1, ADDR_SCRATCH, ~scratch, value, aborted, 0);
                        begin
                            wait (reg_req === 1'b1);
                            repeat (random_range(0, 14)) @(posedge cfg_clk);
                            cfg_reset_pulse(4, cfg_reset_phase());
                        end
                    join
                    register_read(ADDR_SCRATCH, value, 1);
                    if (value !== scratch && value !== ~scratch)
                        fail($sformatf("SCRATCH reads %08h after a minimum register port reset", value));
                    register_expect(ADDR_ID, ID_VALUE, "after a minimum register port reset", 1);
                end
                default: begin
                    fork
                        register_access(1, ADDR_SCRATCH, ~scratch, value, aborted, 0);
                        begin
                            wait (reg_req === 1'b1);
                            repeat (random_range(0, 14)) @(posedge cfg_clk);
                            fork
                                begin
                                    repeat (random_range(0, 16)) @(posedge clk);
                                    cfg_reset_pulse(4, cfg_reset_phase());
                                end
                                begin
                                    repeat (random_range(0, 40)) @(posedge clk);
                                    core_reset_pulse(8);
                                end
                            join
                        end
                    join
                    register_read(ADDR_SCRATCH, value, 1);
                    if (value !== 32'd0 && value !== ~scratch)
                        fail($sformatf("SCRATCH reads %08h after both minimum resets", value));
                    register_expect(ADDR_TANG_TOL, 32'd64, "after both minimum resets", 1);
                    register_expect(ADDR_Z_WINDOW, 32'd32, "after both minimum resets", 1);
                end
            endcase
        end

        // both resets once more, then the reset case in full
        repeat (random_range(100, 800)) @(posedge clk);
        fork
            cfg_reset_pulse(4, cfg_reset_phase());
            begin
                repeat (random_range(0, 12)) @(posedge clk);
                core_reset_pulse(8);
            end
            begin
                @(negedge rst_n);
                source_loop = 0;
                compare_on  = 1;
            end
        join
        register_expect(ADDR_SCRATCH, 32'd0, "after both minimum resets", 1);
        finish_with_reset_case("after both minimum resets");
    endtask

    // MAIN
    initial begin
        test_name = "basic";
        case_dir  = "tests/cases/";
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("case_dir=%s", case_dir));
        period_ns = clk_period_setting();
        seed      = seed_setting();
        rng_state = 32'h9e37_79b9 ^ (seed * 32'h0001_0dcd);
        if (rng_state == 0) rng_state = 1;
        $display("run %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

        power_up();
        // Each case expects a core reset before its first event.
        case (test_name)
            "basic": begin
                run_case("basic", 1, 1, 0, "");
                core_reset_pulse(16);
                run_case("mixed", 1, 1, 0, "");
            end
            "workload":      run_case("workload",  0, 0, CADENCE, "event_cycles");
            "clustered":     run_case("clustered", 0, 0, CADENCE, "clustered_event_cycles");
            "allpass": begin
                run_case("allpass", 0, 0, CADENCE, "allpass_event_cycles");
                core_reset_pulse(16);
                run_case("edges", 0, 0, CADENCE, "");
            end
            "allpass_stall": begin
                run_case("allpass", 2, 1, 0, "");
                core_reset_pulse(16);
                run_case("edges", 2, 1, 0, "");
            end
            "drops":         run_case("drops",     1, 1, 0,       "");
            "cuts": begin
                run_case("cuts", 0, 0, 0, "");
                core_reset_pulse(16);
                run_case("tangency", 1, 1, 0, "");
            end
            "regs": begin
                reg_hold_max = 6;
                run_registers();
            end
            "core_reset":    run_core_reset();
            "cfg_reset":     run_cfg_reset();
            "min_resets":    run_min_resets();
            default:         fail({"unknown test ", test_name});
        endcase

        repeat (20) @(posedge clk);
        if (!finished) begin
            finished = 1;
            $display("BENCH PASS");
            $finish;
        end
    end

endmodule
