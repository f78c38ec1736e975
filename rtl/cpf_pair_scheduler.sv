// Pair scheduler: issues every opposite-charge pair of a sector in load order, up to one per lane a cycle.
module cpf_pair_scheduler #(
    parameter int LANES = 2
) (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic                    stall,

    input  logic                    record_post,
    input  logic                    record_epoch,
    input  logic [2:0]              record_sector,
    input  logic [4:0]              record_positive,
    input  logic [4:0]              record_negative,
    input  logic                    record_last,
    input  logic                    record_empty,
    input  logic                    record_event,
    input  logic                    arrival,
    input  logic                    arrival_epoch,
    output logic                    scheduler_epoch,
    output logic                    scheduler_near_done,
    output logic                    event_done,

    output logic [LANES-1:0]        issue_valid,
    output logic [LANES-1:0]        issue_marker,
    output logic [LANES-1:0]        issue_event,
    output logic [LANES-1:0][2:0]   issue_sector,
    output logic [LANES-1:0][3:0]   issue_positive,
    output logic [LANES-1:0][3:0]   issue_negative
);

    // SECTOR RECORDS
    // The loader posts the next sector's record while the current one still issues. It waits in
    // registers of its own, so the current record is never behind a multiplexer.
    logic       epoch;
    logic       consume;
    logic       epoch_next;
    logic       post_current;

    logic       active;
    logic [2:0] sector;
    logic [4:0] total;            // tracks in the sector
    logic [3:0] smaller;          // tracks of the rarer charge
    logic       negative_more;
    logic       last;
    logic       empty;
    logic       event_bit;
    logic [6:0] remaining;        // pairs not yet issued
    logic [4:0] available;        // tracks in the file by the next cycle

    logic       waiting;
    logic [2:0] wait_sector;
    logic [4:0] wait_total;
    logic [3:0] wait_smaller;
    logic       wait_negative_more;
    logic       wait_last;
    logic       wait_empty;
    logic       wait_event;
    logic [6:0] wait_pairs;
    logic [4:0] wait_available;

    logic [4:0] post_total;
    logic [3:0] post_smaller;
    logic       post_negative_more;
    logic [6:0] post_pairs;

    assign post_total         = record_positive + record_negative;
    assign post_smaller       = (record_positive < record_negative) ? record_positive[3:0] : record_negative[3:0];
    assign post_negative_more = record_negative > record_positive;
    assign post_pairs         = 7'(record_positive * record_negative);

    assign epoch_next   = epoch ^ consume;
    assign post_current = record_post && (record_epoch == epoch_next);

    always_ff @(posedge clk) begin
        if (post_current) begin
            sector        <= record_sector;
            total         <= post_total;
            smaller       <= post_smaller;
            negative_more <= post_negative_more;
            last          <= record_last;
            empty         <= record_empty;
            event_bit     <= record_event;
        end else if (consume) begin
            sector        <= wait_sector;
            total         <= wait_total;
            smaller       <= wait_smaller;
            negative_more <= wait_negative_more;
            last          <= wait_last;
            empty         <= wait_empty;
            event_bit     <= wait_event;
        end
    end

    always_ff @(posedge clk) begin
        if (record_post && !post_current) begin
            wait_sector        <= record_sector;
            wait_total         <= post_total;
            wait_smaller       <= post_smaller;
            wait_negative_more <= post_negative_more;
            wait_last          <= record_last;
            wait_empty         <= record_empty;
            wait_event         <= record_event;
            wait_pairs         <= post_pairs;
        end
    end

    // PAIR WALK
    // Track t at load position p has min(ceil(p / 2), smaller) partners loaded before it.
    logic [4:0]          cursor_track;     // load position of the later track
    logic [3:0]          cursor_partner;   // partner index in load order
    logic [LANES:0][4:0] walk_track;
    logic [LANES:0][3:0] walk_partner;
    logic [LANES-1:0]    walk_valid;
    logic [4:0]          step_track;
    logic [3:0]          step_partner;
    logic [4:0]          partners;

    always_comb begin
        step_track   = cursor_track;
        step_partner = cursor_partner;
        for (int l = 0; l <= LANES; l++) begin
            walk_track[l]   = step_track;
            walk_partner[l] = step_partner;
            partners        = (step_track + 5'd1) >> 1;
            if (partners > {1'b0, smaller}) begin
                partners = {1'b0, smaller};
            end
            if ({1'b0, step_partner} + 5'd1 < partners) begin
                step_partner = step_partner + 4'd1;
            end else begin
                step_track   = step_track + 5'd1;
                step_partner = '0;
            end
        end
    end

    always_comb begin
        for (int l = 0; l < LANES; l++) begin
            walk_valid[l] = active && !empty && (walk_track[l] < available);
        end
    end

    logic [$clog2(LANES+1)-1:0] issue_count;
    logic [4:0]                 cursor_track_next;
    logic [3:0]                 cursor_partner_next;

    always_comb begin
        issue_count         = '0;
        cursor_track_next   = walk_track[0];
        cursor_partner_next = walk_partner[0];
        for (int l = 0; l < LANES; l++) begin
            if (walk_valid[l]) begin
                issue_count         = issue_count + 1'b1;
                cursor_track_next   = walk_track[l+1];
                cursor_partner_next = walk_partner[l+1];
            end
        end
    end

    // TRACK ENTRIES
    // Below twice the rarer count the load alternates, positive first. Above it only the other charge is left.
    logic [LANES-1:0][3:0] pair_positive;
    logic [LANES-1:0][3:0] pair_negative;
    logic                  track_negative;
    logic [3:0]            track_rank;

    always_comb begin
        track_negative = 1'b0;
        track_rank     = '0;
        for (int l = 0; l < LANES; l++) begin
            if (walk_track[l] < {smaller, 1'b0}) begin
                track_negative = walk_track[l][0];
                track_rank     = walk_track[l][4:1];
            end else begin
                track_negative = negative_more;
                track_rank     = 4'(walk_track[l] - {1'b0, smaller});
            end
            if (track_negative) begin
                pair_positive[l] = walk_partner[l];
                pair_negative[l] = ~track_rank;
            end else begin
                pair_positive[l] = track_rank;
                pair_negative[l] = ~walk_partner[l];
            end
        end
    end

    // SECTOR END
    logic sector_end;
    logic marker_now;
    logic marker_pending;
    logic marker_event;
    logic arrival_current;
    logic arrival_waiting;

    assign sector_end = !stall && active && !empty && (remaining == 7'(issue_count));
    assign consume    = sector_end || (!stall && active && empty);
    assign marker_now = marker_pending || (active && empty);

    assign arrival_current = arrival && (arrival_epoch == epoch);
    assign arrival_waiting = arrival && (arrival_epoch != epoch);

    assign scheduler_epoch     = epoch;
    assign scheduler_near_done = active && !empty && (available == total) && (remaining <= 7'(3 * LANES));

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            epoch          <= 1'b0;
            active         <= 1'b0;
            waiting        <= 1'b0;
            available      <= '0;
            wait_available <= '0;
            remaining      <= '0;
            cursor_track   <= 5'd1;
            cursor_partner <= '0;
            marker_pending <= 1'b0;
            marker_event   <= 1'b0;
            event_done     <= 1'b0;
        end else begin
            epoch      <= epoch_next;
            event_done <= !stall && marker_now;

            if (post_current) begin
                active    <= 1'b1;
                remaining <= post_pairs;
            end else if (consume) begin
                active    <= waiting;
                remaining <= wait_pairs;
            end else if (!stall && active) begin
                remaining <= remaining - 7'(issue_count);
            end

            if (record_post && !post_current) begin
                waiting <= 1'b1;
            end else if (consume) begin
                waiting <= 1'b0;
            end

            if (consume) begin
                available      <= wait_available + 5'(arrival_waiting);
                wait_available <= '0;
            end else begin
                available      <= available + 5'(arrival_current);
                wait_available <= wait_available + 5'(arrival_waiting);
            end

            if (consume) begin
                cursor_track   <= 5'd1;
                cursor_partner <= '0;
            end else if (!stall && active) begin
                cursor_track   <= cursor_track_next;
                cursor_partner <= cursor_partner_next;
            end

            if (!stall && marker_now) begin
                marker_pending <= 1'b0;
            end
            if (sector_end) begin
                marker_pending <= last;
                marker_event   <= event_bit;
            end
        end
    end

    // ISSUE REGISTERS
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            issue_valid  <= '0;
            issue_marker <= '0;
        end else if (!stall) begin
            for (int l = 0; l < LANES; l++) begin
                issue_valid[l]  <= walk_valid[l] && !marker_pending;
                issue_marker[l] <= marker_now;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!stall) begin
            for (int l = 0; l < LANES; l++) begin
                issue_event[l]    <= marker_pending ? marker_event : event_bit;
                issue_sector[l]   <= sector;
                issue_positive[l] <= pair_positive[l];
                issue_negative[l] <= pair_negative[l];
            end
        end
    end

endmodule
