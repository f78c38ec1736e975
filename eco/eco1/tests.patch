--- a/tb/tenorite_cpf_tb.sv
+++ b/tb/tenorite_cpf_tb.sv
@@ -27,6 +27,7 @@
     localparam int CADENCE_WAIT_MAX = 64;  // source cycles held off per event in a cadence run
     localparam int REG_TIMEOUT = 400;      // cfg_clk cycles for one handshake phase
     localparam int REG_RELEASE = 6;        // cfg_clk cycles from reg_req falling to reg_ack falling
+    localparam int REPLAY_DELAY = 6;       // cfg_clk cycles from a replay's aligned edge to its first request
     localparam real CFG_PERIOD = 8.0;
 
     // DUT PORTS
@@ -123,6 +124,7 @@
     bit  vtx_gaps;
     int  cadence;
     int  cadence_base;
+    int  source_events;         // events offered before the sources hold, 0 for no limit
     int  ready_mode;            // 0 high, 1 mostly high, 2 random spans
 
     // per-event records, indexed by event number modulo MAX_EVENTS
@@ -147,6 +149,13 @@
     bit          hold_pending;
     logic [45:0] hold_data;
 
+    // Counts seen at the ports before the last clear of each counter, at least and at most.
+    // A word may be counted anywhere between the end of its event's input and its own port edge.
+    longint      cleared_low  [4];
+    longint      cleared_high [4];
+    bit          clear_open   [4];
+    int          clear_ack_cycle [4];
+
     // register port
     bit          reg_busy;
     bit          reg_abort;
@@ -155,6 +164,9 @@
     int          reg_hold_max;   // cfg_clk cycles reg_req stays high after reg_ack, at most
     bit          reg_read_seen;
     logic [31:0] reg_read_value;
+    int          access_edge;    // clk edge at which the core performs the latest request
+    bit          request_taken;
+    bit          reg_acked;      // the latest request saw reg_ack
 
     // FAILURE AND PRNG
     // The caller stops here, so that nothing more runs in the time step that $finish ends.
@@ -233,7 +245,9 @@
     bit  trk_done;
 
     function automatic bit cadence_open(input int event_index, input bit first_word);
-        if (cadence == 0 || !first_word) return 1;
+        if (!first_word) return 1;
+        if (source_events > 0 && event_index >= source_events) return 0;
+        if (cadence == 0) return 1;
         return cycle >= cadence_base + cadence * event_index;
     endfunction
 
@@ -429,6 +443,54 @@
         end
     endtask
 
+    // COUNTER CLEARS
+    function automatic int input_end(input int event_index);
+        int slot;
+        if (event_index < 0) return 0;
+        slot = event_index % MAX_EVENTS;
+        return trk_last_cycle[slot] > vtx_last_cycle[slot] ? trk_last_cycle[slot] : vtx_last_cycle[slot];
+    endfunction
+
+    function automatic longint counter_total(input int index);
+        case (index)
+            0:       return out_event;
+            1:       return out_cands + got_n;
+            2:       return out_trk_drops;
+            default: return out_vtx_drops;
+        endcase
+    endfunction
+
+    // A word whose count may fall before the clear's edge may have been cleared with the rest.
+    task automatic note_counted(input int index, input longint amount, input int earliest);
+        if (clear_open[index] || earliest <= clear_ack_cycle[index]) cleared_high[index] += amount;
+    endtask
+
+    task automatic clear_started(input int index);
+        clear_open[index]   = 1;
+        cleared_low[index]  = counter_total(index);
+        cleared_high[index] = counter_total(index);
+    endtask
+
+    task automatic clear_ended(input int index);
+        clear_open[index]      = 0;
+        clear_ack_cycle[index] = cycle;
+    endtask
+
+    // After a quiet read the counter's value is known, whichever way a free outcome went.
+    task automatic clear_settled(input int index, input logic [31:0] value);
+        clear_open[index]   = 0;
+        cleared_low[index]  = counter_total(index) - longint'(value);
+        cleared_high[index] = cleared_low[index];
+    endtask
+
+    task automatic forget_clears();
+        for (int i = 0; i < 4; i++) begin
+            cleared_low[i]     = 0;
+            cleared_high[i]    = 0;
+            clear_ack_cycle[i] = -1;
+        end
+    endtask
+
     task automatic take_word(input logic [45:0] word);
         int limit;
         if (!word[45]) begin
@@ -438,6 +500,7 @@
             end
             got[got_n] = word;
             got_n++;
+            note_counted(1, 1, input_end(out_event));
             if (compare_on) begin
                 if (out_event >= n_events) begin
                     fail($sformatf("candidate %012h after the last expected event", word));
@@ -471,6 +534,9 @@
             end
         end
 
+        note_counted(0, 1, input_end(out_event));
+        note_counted(2, word[19:12], input_end(out_event - 1));
+        note_counted(3, word[11:8], input_end(out_event - 1));
         trailer_cycle[out_event % MAX_EVENTS] = cycle + 1;
         out_cands     += got_n;
         out_trk_drops += word[19:12];
@@ -517,6 +583,7 @@
             drops_saturated = 0;
             got_n           = 0;
             hold_pending    = 0;
+            forget_clears();
         end
     end
 
@@ -571,20 +638,35 @@
         end
     end
 
+    // The core performs a request at the third clk rising edge after the cfg_clk edge that accepts it.
+    // The port accepts at the first cfg_clk edge that sees reg_req, when no reset or earlier request is in the way.
+    always @(posedge cfg_clk) begin : access_monitor
+        if (!reg_req || !cfg_rst_n) begin
+            request_taken = 0;
+        end else if (!request_taken && !reg_ack) begin
+            request_taken = 1;
+            access_edge   = cycle + 3;
+        end
+    end
+
     // REGISTER ACCESS
     task automatic register_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                                    output logic [31:0] read_data, output bit aborted, input bit immediate);
         int waited;
         int hold;
+        bit clear;
         while (reg_busy) @(negedge cfg_clk);
         reg_busy = 1;
         aborted  = 0;
+        reg_acked = 0;
         read_data = '0;
         if (!immediate) @(negedge cfg_clk);
         reg_write = write;
         reg_addr  = address;
         reg_wdata = write ? data : random_word();
         reg_req   = 1'b1;
+        clear = write && address >= ADDR_EVENTS && address <= ADDR_VTX_DROPS;
+        if (clear) clear_started(int'(address - ADDR_EVENTS));
 
         waited = 0;
         do begin
@@ -595,6 +677,8 @@
                 fail($sformatf("no reg_ack for %s of %04h after %0d cfg_clk cycles",
                                write ? "write" : "read", address, REG_TIMEOUT));
         end while (!aborted && reg_ack !== 1'b1);
+        reg_acked = !aborted;
+        if (clear) clear_ended(int'(address - ADDR_EVENTS));
 
         // Some runs hold reg_req after the acknowledge, so an early fall of reg_ack shows.
         if (!aborted) begin
@@ -669,16 +753,25 @@
         register_expect(ADDR_SCRATCH,   32'd0,    context_text);
     endtask
 
+    // Once the traffic has drained, each counter holds what the ports saw since its last clear.
+    // A clear leaves a range where words met it in flight.
     task automatic expect_counters(input string context_text);
+        string names [4] = '{"EVENTS", "CANDS", "TRK_DROPS", "VTX_DROPS"};
         logic [31:0] value;
-        register_expect(ADDR_EVENTS, 32'(out_event), context_text);
-        register_expect(ADDR_CANDS,  32'(out_cands), context_text);
-        register_read(ADDR_TRK_DROPS, value);
-        if (drops_saturated ? value < 32'(out_trk_drops) : value !== 32'(out_trk_drops))
-            fail($sformatf("%s: TRK_DROPS reads %0d, trailers add up to %0d", context_text, value, out_trk_drops));
-        register_read(ADDR_VTX_DROPS, value);
-        if (drops_saturated ? value < 32'(out_vtx_drops) : value !== 32'(out_vtx_drops))
-            fail($sformatf("%s: VTX_DROPS reads %0d, trailers add up to %0d", context_text, value, out_vtx_drops));
+        longint low, high;
+        for (int i = 0; i < 4; i++) begin
+            register_read(ADDR_EVENTS + 16'(i), value);
+            low  = counter_total(i) - cleared_high[i];
+            high = counter_total(i) - cleared_low[i];
+            if (i >= 2 && drops_saturated) high = 64'h7fff_ffff;
+            if (longint'(value) < low || longint'(value) > high) begin
+                if (low == high)
+                    fail($sformatf("%s: %s reads %0d, the ports saw %0d", context_text, names[i], value, low));
+                else
+                    fail($sformatf("%s: %s reads %0d, the ports saw %0d to %0d since its last clear",
+                                   context_text, names[i], value, low, high));
+            end
+        end
     endtask
 
     // RESETS
@@ -925,6 +1018,7 @@
         vtx_gaps = 0;
         cadence = 0;
         cadence_base = 0;
+        source_events = 0;
         ready_mode = 0;
         ready_span = 0;
         compare_on = 0;
@@ -943,6 +1037,11 @@
         reg_hold_max = 0;
         reg_read_seen = 0;
         reg_read_value = '0;
+        access_edge = 0;
+        request_taken = 0;
+        reg_acked = 0;
+        for (int i = 0; i < 4; i++) clear_open[i] = 0;
+        forget_clears();
         trk_pos = 0;
         trk_event = 0;
         trk_idle = 0;
@@ -977,12 +1076,13 @@
     // REGISTER MAP RUN
     task automatic run_registers();
         logic [15:0] rw_regs [5] = '{ADDR_CTRL, ADDR_TANG_TOL, ADDR_Z_WINDOW, ADDR_MISS_MAX, ADDR_SCRATCH};
-        logic [15:0] ro_regs [5] = '{ADDR_ID, ADDR_EVENTS, ADDR_CANDS, ADDR_TRK_DROPS, ADDR_VTX_DROPS};
+        logic [15:0] counter_regs [4] = '{ADDR_EVENTS, ADDR_CANDS, ADDR_TRK_DROPS, ADDR_VTX_DROPS};
         logic [15:0] unmapped [12] = '{16'h000a, 16'h000b, 16'h000f, 16'h0010, 16'h0011, 16'h0019,
                                       16'h0100, 16'h0209, 16'h1001, 16'h8000, 16'h8009, 16'hffff};
         logic [31:0] shadow [16];
         logic [31:0] value;
         logic [31:0] counters_seen [4];
+        bit          cleared;
 
         // reset values
         expect_defaults("after reset");
@@ -1010,13 +1110,23 @@
         end
         foreach (rw_regs[i]) register_expect(rw_regs[i], shadow[rw_regs[i]], "distinct values", 1);
 
-        // read-only and unmapped writes are acknowledged and ignored
-        foreach (ro_regs[i]) register_write(ro_regs[i], 32'hffff_ffff);
+        // ID and unmapped writes are acknowledged and ignored
+        register_write(ADDR_ID, 32'hffff_ffff);
+        register_write(ADDR_ID, 32'h0, 1);
         foreach (unmapped[i]) register_write(unmapped[i], 32'hffff_ffff, 1);
-        foreach (ro_regs[i]) register_expect(ro_regs[i], shadow[ro_regs[i]], "read-only write");
+        register_expect(ADDR_ID, ID_VALUE, "ID write");
         foreach (rw_regs[i]) register_expect(rw_regs[i], shadow[rw_regs[i]], "unmapped write");
         foreach (unmapped[i]) register_expect(unmapped[i], 32'h0, "unmapped read after write");
 
+        // clears leave every other register alone
+        foreach (counter_regs[i]) begin
+            register_write(counter_regs[i], 32'hffff_ffff);
+            register_write(counter_regs[i], random_word(), 1);
+        end
+        foreach (counter_regs[i]) register_expect(counter_regs[i], 32'h0, "counter after clears");
+        foreach (rw_regs[i]) register_expect(rw_regs[i], shadow[rw_regs[i]], "after clears", 1);
+        register_expect(ADDR_ID, ID_VALUE, "ID after clears", 1);
+
         // back-to-back writes and reads at the shortest spacing
         for (int i = 0; i < 12; i++) begin
             value = random_word();
@@ -1032,7 +1142,7 @@
         register_write(ADDR_Z_WINDOW, 32'd32);
         register_write(ADDR_MISS_MAX, 32'd256);
 
-        // counters under traffic never step back and end at the trailer sums
+        // counters under traffic never step back and end at the trailer sums since their clears
         load_case("basic");
         ready_mode = 1;
         vtx_gaps   = 1;
@@ -1040,8 +1150,17 @@
         compare_on = 1;
         start_sources(0, 0);
         for (int i = 0; i < 4; i++) counters_seen[i] = 0;
+        cleared = 0;
         while (out_event < n_events) begin
             for (int i = 0; i < 4; i++) begin
+                // every counter cleared once in mid-traffic and read right after
+                if (!cleared && out_event >= 2) begin
+                    foreach (counter_regs[j]) begin
+                        register_write(counter_regs[j], random_word(), 1);
+                        register_read(counter_regs[j], counters_seen[j], 1);
+                    end
+                    cleared = 1;
+                end
                 register_read(ADDR_EVENTS + 16'(i), value, 1);
                 if (value < counters_seen[i])
                     fail($sformatf("counter %04h stepped back from %0d to %0d", ADDR_EVENTS + 16'(i),
@@ -1320,6 +1439,272 @@
         finish_with_reset_case("after both minimum resets");
     endtask
 
+    // COUNTER CLEARS IN THE DROPS RUN
+    // The counters after the drops case are all different, so a clear shows which one it reached.
+    task automatic clear_each_counter();
+        logic [15:0] cut_regs [4] = '{ADDR_CTRL, ADDR_TANG_TOL, ADDR_Z_WINDOW, ADDR_MISS_MAX};
+        logic [31:0] clear_data [4] = '{32'hffff_ffff, 32'h0, 32'h0000_0001, 32'h8000_0000};
+        int          order [4] = '{2, 0, 3, 1};
+        logic [31:0] counts [4];
+        logic [31:0] cuts [4];
+        logic [31:0] scratch;
+
+        for (int i = 0; i < 4; i++) register_read(ADDR_EVENTS + 16'(i), counts[i]);
+        for (int i = 0; i < 4; i++) begin
+            if (counts[i] == 0) fail($sformatf("counter %0d reads 0 after the drops case", i));
+            for (int j = 0; j < i; j++)
+                if (counts[i] == counts[j])
+                    fail($sformatf("counters %0d and %0d both read %0d after the drops case", j, i, counts[i]));
+        end
+        foreach (cut_regs[i]) begin
+            cuts[i] = random_word() & register_mask(cut_regs[i]);
+            register_write(cut_regs[i], cuts[i]);
+        end
+        scratch = random_word();
+        register_write(ADDR_SCRATCH, scratch);
+
+        foreach (order[k]) begin
+            register_write(ADDR_EVENTS + 16'(order[k]), clear_data[k], 1);
+            counts[order[k]] = 0;
+            for (int i = 0; i < 4; i++)
+                register_expect(ADDR_EVENTS + 16'(i), counts[i], $sformatf("after a clear of counter %0d", order[k]), 1);
+        end
+        foreach (cut_regs[i]) register_expect(cut_regs[i], cuts[i], "cut register after the clears", 1);
+        register_expect(ADDR_SCRATCH, scratch, "SCRATCH after the clears", 1);
+        register_expect(ADDR_ID, ID_VALUE, "ID after the clears", 1);
+        for (int i = 0; i < 4; i++) clear_settled(i, 32'd0);
+    endtask
+
+    // Replays the start of the drops case after a core reset. The sources start a chosen number of clk cycles
+    // after a cfg_clk edge and the accesses to one counter follow back to back from a fixed cfg_clk edge.
+    // With cand_ready high and no vertex gaps the traffic repeats cycle for cycle, so passes that differ only
+    // in their clears meet every increment at the same edge. Edges are counted from the start of the sources.
+    task automatic replay_traffic(input int events, input int lead, input int index, input bit clears [5],
+                                  input int accesses, output logic [31:0] values [5], output int edges [5],
+                                  output longint totals [4]);
+        bit aborted;
+        int start;
+        core_reset_pulse(8);
+        repeat (4) @(posedge clk);
+        ready_mode    = 0;
+        vtx_gaps      = 0;
+        compare_on    = 1;
+        source_events = events;
+        @(posedge cfg_clk);
+        fork
+            begin
+                repeat (lead) @(posedge clk);
+                start_sources(0, 0);
+            end
+            begin
+                repeat (REPLAY_DELAY) @(negedge cfg_clk);
+                for (int k = 0; k < accesses; k++) begin
+                    register_access(clears[k], ADDR_EVENTS + 16'(index), random_word(), values[k], aborted, 1);
+                    edges[k] = access_edge;
+                end
+            end
+        join
+        start = cycle;
+        while (out_event < events) begin
+            @(posedge clk);
+            if (cycle - start > 4000) fail($sformatf("replay: %0d of %0d events came out", out_event, events));
+        end
+        repeat (20) @(posedge clk);
+        if (got_n != 0) fail($sformatf("replay: %0d candidate words after the last trailer", got_n));
+        stop_sources();
+        register_read(ADDR_EVENTS + 16'(index), values[accesses]);
+        for (int k = 0; k < accesses; k++) edges[k] -= cadence_base;
+        for (int i = 0; i < 4; i++) totals[i] = counter_total(i);
+    endtask
+
+    task automatic expect_same_replay(input int edges [5], input int other_edges [5], input longint totals [4],
+                                      input longint other_totals [4], input int accesses);
+        for (int k = 0; k < accesses; k++)
+            if (edges[k] != other_edges[k])
+                fail($sformatf("replay: access %0d at edge %0d, %0d in the first pass", k, other_edges[k], edges[k]));
+        for (int i = 0; i < 4; i++)
+            if (totals[i] != other_totals[i])
+                fail($sformatf("replay: counter %0d saw %0d, %0d in the first pass", i, other_totals[i], totals[i]));
+    endtask
+
+    // Clear, read, clear, clear in mid-traffic, against reads at the same edges in an identical pass
+    task automatic clear_while_counting(input int index, input int lead);
+        bit          reads_only [5] = '{0, 0, 0, 0, 0};
+        bit          pattern    [5] = '{1, 0, 1, 1, 0};
+        logic [31:0] reads [5];
+        logic [31:0] cleared [5];
+        int          read_edges [5];
+        int          clear_edges [5];
+        longint      read_totals [4];
+        longint      clear_totals [4];
+
+        replay_traffic(3, lead, index, reads_only, 4, reads, read_edges, read_totals);
+        clear_over_cfg_reset(index, 2 * index + random_range(0, 1), read_totals);
+        replay_traffic(3, lead, index, pattern, 4, cleared, clear_edges, clear_totals);
+        expect_same_replay(read_edges, clear_edges, read_totals, clear_totals, 4);
+        $display("counter %0d under traffic: reads %0d %0d %0d %0d, %0d at the end; after clears %0d, %0d at the end",
+                 index, reads[0], reads[1], reads[2], reads[3], reads[4], cleared[1], cleared[4]);
+
+        if (longint'(reads[4]) != read_totals[index])
+            fail($sformatf("counter %0d reads %0d after the replay, the ports saw %0d", index, reads[4], read_totals[index]));
+        for (int k = 0; k < 4; k++)
+            if (reads[k] > reads[k + 1]) fail($sformatf("counter %0d stepped back from %0d to %0d", index, reads[k], reads[k + 1]));
+        if (reads[0] == reads[4])
+            fail($sformatf("counter %0d did not count after the first clear; the replay needs another lead", index));
+        if (cleared[1] !== reads[1] - reads[0])
+            fail($sformatf("counter %0d reads %0d right after a clear, %0d increments fell between the two edges",
+                           index, cleared[1], reads[1] - reads[0]));
+        if (cleared[4] !== reads[4] - reads[3])
+            fail($sformatf("counter %0d reads %0d after back-to-back clears, %0d increments fell from the second on",
+                           index, cleared[4], reads[4] - reads[3]));
+        clear_over_core_reset((index + 1) % 4, 12 * index + random_range(0, 11));
+    endtask
+
+    // A clear and a read at the same edge share every increment between them. The sweep moves that edge
+    // across the count of the dropped 17th track that ends the first event.
+    task automatic clear_at_increment(input int first_lead, input int leads);
+        bit          reads_only [5] = '{0, 0, 0, 0, 0};
+        bit          clear_first [5] = '{1, 0, 0, 0, 0};
+        logic [31:0] reads [5];
+        logic [31:0] cleared [5];
+        int          read_edges [5];
+        int          clear_edges [5];
+        longint      read_totals [4];
+        longint      clear_totals [4];
+        int          offset, clear_offset;
+        bit          seen_before, seen_after;
+
+        seen_before = 0;
+        seen_after  = 0;
+        for (int step = 0; step < leads; step++) begin
+            replay_traffic(1, first_lead + step, 2, reads_only, 1, reads, read_edges, read_totals);
+            offset = read_edges[0] - (trk_last_cycle[0] - cadence_base);
+            clear_over_cfg_reset(step % 3, step, read_totals);
+            replay_traffic(1, first_lead + step, 2, clear_first, 1, cleared, clear_edges, clear_totals);
+            clear_offset = clear_edges[0] - (trk_last_cycle[0] - cadence_base);
+            expect_same_replay(read_edges, clear_edges, read_totals, clear_totals, 1);
+            if (offset != clear_offset)
+                fail($sformatf("replay: dropped word %0d edges before the clear, %0d before the read", clear_offset, offset));
+            $display("clear %0d edges after the dropped word moved: read %0d, count after the clear %0d, dropped %0d",
+                     offset, reads[0], cleared[1], read_totals[2]);
+            if (longint'(reads[0]) + longint'(cleared[1]) != read_totals[2])
+                fail($sformatf("a read and a clear %0d edges after the dropped word see %0d and %0d of %0d drops",
+                               offset, reads[0], cleared[1], read_totals[2]));
+            if (reads[0] == 0) seen_before = 1;
+            if (longint'(reads[0]) == read_totals[2]) seen_after = 1;
+            clear_over_both_resets(step % 4, step % 8);
+        end
+        if (!seen_before || !seen_after || read_totals[2] == 0)
+            fail("the sweep of the clear did not cross the drop count");
+    endtask
+
+    // COLLISIONS OF A CLEAR WITH RESETS
+    // Run after a replay, with the traffic drained and the counters known.
+    task automatic clear_over_cfg_reset(input int index, input int offset, input longint counts [4]);
+        logic [31:0] value, scratch;
+        bit aborted;
+        int next;
+
+        scratch = random_word();
+        register_write(ADDR_SCRATCH, scratch);
+        fork
+            register_access(1, ADDR_EVENTS + 16'(index), random_word(), value, aborted, 0);
+            begin
+                wait (reg_req === 1'b1);
+                repeat (offset) @(posedge cfg_clk);
+                cfg_reset_pulse(random_range(4, 6), cfg_reset_phase());
+            end
+        join
+
+        // cleared or not when no reg_ack came, and nothing else moved
+        register_read(ADDR_EVENTS + 16'(index), value, 1);
+        if (reg_acked ? value !== 32'd0 : value !== 32'd0 && longint'(value) != counts[index])
+            fail($sformatf("counter %0d reads %0d after a register port reset %0d cycles into its clear (%0d before)",
+                           index, value, offset, counts[index]));
+        counts[index] = value;
+        clear_settled(index, value);
+        for (int i = 0; i < 4; i++)
+            if (i != index) register_expect(ADDR_EVENTS + 16'(i), 32'(counts[i]), "other counter after a register port reset", 1);
+        register_expect(ADDR_SCRATCH, scratch, "SCRATCH after a clear and a register port reset", 1);
+        register_expect(ADDR_TANG_TOL, 32'd64, "cut register after a clear and a register port reset", 1);
+
+        // a clear as the first access after a register port reset
+        next = counts[(index + 1) % 4] != 0 ? (index + 1) % 4 : (index + 2) % 4;
+        cfg_reset_pulse(4, cfg_reset_phase());
+        register_write(ADDR_EVENTS + 16'(next), random_word(), 1);
+        register_expect(ADDR_EVENTS + 16'(next), 32'd0, "clear as the first access after a register port reset", 1);
+        clear_settled(next, 32'd0);
+    endtask
+
+    task automatic clear_over_core_reset(input int index, input int offset);
+        logic [31:0] value;
+        bit aborted;
+
+        fork
+            register_access(1, ADDR_EVENTS + 16'(index), random_word(), value, aborted, 0);
+            begin
+                wait (reg_req === 1'b1);
+                repeat (offset) @(posedge clk);
+                core_reset_pulse(random_range(8, 16));
+            end
+        join
+        if (!reg_acked) fail("a clear in flight over a core reset saw no reg_ack");
+        for (int i = 0; i < 4; i++)
+            register_expect(ADDR_EVENTS + 16'(i), 32'd0, $sformatf("after a core reset %0d cycles into a clear", offset), 1);
+        register_expect(ADDR_SCRATCH, 32'd0, "SCRATCH after a core reset over a clear", 1);
+        register_expect(ADDR_MISS_MAX, 32'd256, "cut register after a core reset over a clear", 1);
+
+        // a clear as the first access after a core reset
+        fork
+            core_reset_pulse(8);
+            begin
+                @(negedge rst_n);
+                wait (rst_n === 1'b1);
+                register_write(ADDR_EVENTS + 16'(index), random_word(), 1);
+            end
+        join
+        register_expect(ADDR_EVENTS + 16'(index), 32'd0, "clear as the first access after a core reset", 1);
+    endtask
+
+    task automatic clear_over_both_resets(input int index, input int offset);
+        logic [31:0] value;
+        bit aborted;
+
+        fork
+            register_access(1, ADDR_EVENTS + 16'(index), random_word(), value, aborted, 0);
+            begin
+                wait (reg_req === 1'b1);
+                repeat (offset) @(posedge cfg_clk);
+                fork
+                    cfg_reset_pulse(4, cfg_reset_phase());
+                    begin
+                        repeat (random_range(0, 12)) @(posedge clk);
+                        core_reset_pulse(8);
+                    end
+                join
+            end
+        join
+
+        // a clear as the first access after both resets, then every counter at 0
+        register_write(ADDR_EVENTS + 16'((index + 2) % 4), random_word(), 1);
+        for (int i = 0; i < 4; i++)
+            register_expect(ADDR_EVENTS + 16'(i), 32'd0, $sformatf("after both resets %0d cycles into a clear", offset), 1);
+        register_expect(ADDR_Z_WINDOW, 32'd32, "cut register after both resets over a clear", 1);
+    endtask
+
+    task automatic run_drops();
+        run_case("drops", 1, 1, 0, "");
+        clear_each_counter();
+        // Leads that put increments between the clears. For EVENTS, CANDS and VTX_DROPS the last clear meets an
+        // increment at its edge: these are the leads at which the read there first misses that increment.
+        clear_while_counting(0, 9);
+        clear_while_counting(1, 26);
+        clear_while_counting(2, 0);
+        clear_while_counting(3, 101);
+        clear_at_increment(18, 8);
+        source_events = 0;
+    endtask
+
     // MAIN
     initial begin
         test_name = "basic";
@@ -1352,7 +1737,7 @@
                 core_reset_pulse(16);
                 run_case("edges", 2, 1, 0, "");
             end
-            "drops":         run_case("drops",     1, 1, 0,       "");
+            "drops":         run_drops();
             "cuts": begin
                 run_case("cuts", 0, 0, 0, "");
                 core_reset_pulse(16);
