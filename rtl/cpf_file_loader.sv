// File loader: reads an event's sectors from the banks into the track register file.
module cpf_file_loader (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  scan_en,
    input  logic                  stall,

    input  logic                  event_start,
    input  logic [1:0]            start_slot,
    input  logic                  start_event,
    input  logic [3:0][5:0][4:0]  slot_positive,
    input  logic [3:0][5:0][4:0]  slot_negative,
    output logic                  slot_release,
    output logic [1:0]            slot_release_index,

    output logic [5:0]            bank_read_enable,
    output logic [5:0]            bank_read_address,
    input  logic [5:0][63:0]      bank_read_data,

    output logic                  file_write_enable,
    output logic [3:0]            file_write_entry,
    output logic [63:0]           file_write_data,

    output logic                  record_post,
    output logic                  record_epoch,
    output logic [2:0]            record_sector,
    output logic [4:0]            record_positive,
    output logic [4:0]            record_negative,
    output logic                  record_last,
    output logic                  record_empty,
    output logic                  record_event,
    output logic                  arrival,           // a word enters the first load stage
    output logic                  arrival_epoch,
    input  logic                  scheduler_epoch,
    input  logic                  scheduler_near_done
);

    // EVENT REGISTERS
    logic                  loading;
    logic                  first_sector;
    logic [1:0]            event_slot;
    logic                  event_bit;
    logic [5:0][4:0]       positive_count;
    logic [5:0][4:0]       negative_count;
    logic [5:0]            pending;

    // SECTOR READ STATE
    logic       reading;
    logic [4:0] read_positive;
    logic [4:0] read_negative;
    logic [4:0] positive_index;
    logic [4:0] negative_index;
    logic       negative_turn;
    logic [4:0] reads_left;
    logic       post_epoch;

    // EVENT VIEW
    // The first sector launches in the start cycle itself, from the writer's counts of the slot.
    logic [5:0][4:0] view_positive;
    logic [5:0][4:0] view_negative;
    logic [5:0]      view_pending;
    logic            view_loading;
    logic            view_first;
    logic            view_event;

    always_comb begin
        if (event_start) begin
            view_positive = slot_positive[start_slot];
            view_negative = slot_negative[start_slot];
            for (int s = 0; s < 6; s++) begin
                view_pending[s] = (view_positive[s] != '0) && (view_negative[s] != '0);
            end
        end else begin
            view_positive = positive_count;
            view_negative = negative_count;
            view_pending  = pending;
        end
    end

    assign view_loading = event_start || loading;
    assign view_first   = event_start || first_sector;
    assign view_event   = event_start ? start_event : event_bit;

    // NEXT SECTOR
    logic [2:0] next_sector;
    logic [5:0] pending_after;
    logic [4:0] next_positive;
    logic [4:0] next_negative;

    always_comb begin
        next_sector = '0;
        for (int s = 5; s >= 0; s--) begin
            if (view_pending[s]) begin
                next_sector = 3'(s);
            end
        end
    end

    always_comb begin
        next_positive = '0;
        next_negative = '0;
        pending_after = view_pending;
        for (int s = 0; s < 6; s++) begin
            if (next_sector == 3'(s)) begin
                next_positive    = view_positive[s];
                next_negative    = view_negative[s];
                pending_after[s] = 1'b0;
            end
        end
    end

    // LAUNCH
    // A sector after the first starts while the scheduler still issues the previous one.
    // The launch rule keeps its first file write after the previous sector's last issue.
    logic advance;
    logic launch;
    logic finish_empty;
    logic take_negative;
    logic last_read;

    assign advance      = !stall && view_loading && !reading;
    assign launch       = advance && (view_pending != '0) &&
                          (view_first || ((scheduler_epoch != post_epoch) && scheduler_near_done));
    assign finish_empty = advance && (view_pending == '0);

    assign take_negative = (positive_index == read_positive) ||
                           (negative_turn && (negative_index != read_negative));
    assign last_read     = reading && (reads_left == 5'd1);

    // ISSUE REGISTERS
    logic       issue_valid;
    logic [2:0] issue_sector;
    logic [3:0] issue_entry;
    logic       issue_epoch;

    // SLOT RELEASE
    // The release waits with the issue register through a stall: the writer reopens the slot in the cycle in
    // which the event's last bank read is performed, so no word of a later event is written at an address that
    // a held read has still to read.
    logic release_held;

    assign slot_release = release_held && !stall;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            loading      <= 1'b0;
            first_sector <= 1'b0;
            reading      <= 1'b0;
            pending      <= '0;
            post_epoch   <= 1'b0;
            issue_valid  <= 1'b0;
            release_held <= 1'b0;
            record_post  <= 1'b0;
        end else begin
            if (slot_release) begin
                release_held <= 1'b0;
            end
            record_post  <= 1'b0;
            if (event_start) begin
                loading      <= 1'b1;
                first_sector <= 1'b1;
                pending      <= view_pending;
            end
            if (!stall) begin
                issue_valid <= reading || launch;
            end
            if (finish_empty) begin
                loading      <= 1'b0;
                release_held <= 1'b1;
                record_post  <= 1'b1;
                post_epoch   <= !post_epoch;
            end
            if (launch) begin
                first_sector <= 1'b0;
                reading      <= 1'b1;
                pending      <= pending_after;
                record_post  <= 1'b1;
                post_epoch   <= !post_epoch;
            end
            if (!stall && last_read) begin
                reading <= 1'b0;
                if (pending == '0) begin
                    loading      <= 1'b0;
                    release_held <= 1'b1;
                end
            end
        end
    end

    // The event's counts take a clock only at its start.
    logic event_clk;

    cpf_clock_gate u_event_gate (
        .clk         (clk),
        .enable      (event_start),
        .test_enable (scan_en),
        .gated_clk   (event_clk)
    );

    always_ff @(posedge event_clk) begin
        event_slot     <= start_slot;
        event_bit      <= start_event;
        positive_count <= view_positive;
        negative_count <= view_negative;
    end

    always_ff @(posedge clk) begin
        if (launch) begin
            read_positive  <= next_positive;
            read_negative  <= next_negative;
            positive_index <= 5'd1;
            negative_index <= '0;
            negative_turn  <= 1'b1;
            reads_left     <= next_positive + next_negative - 5'd1;
            issue_sector   <= next_sector;
            issue_entry    <= '0;
            issue_epoch    <= post_epoch;
        end else if (!stall && reading) begin
            reads_left    <= reads_left - 5'd1;
            negative_turn <= !take_negative;
            if (take_negative) begin
                negative_index <= negative_index + 5'd1;
                issue_entry    <= ~negative_index[3:0];
            end else begin
                positive_index <= positive_index + 5'd1;
                issue_entry    <= positive_index[3:0];
            end
        end
    end

    // SECTOR RECORD
    always_ff @(posedge clk) begin
        if (launch || finish_empty) begin
            record_epoch    <= post_epoch;
            record_sector   <= next_sector;
            record_positive <= next_positive;
            record_negative <= next_negative;
            record_last     <= (pending_after == '0);
            record_empty    <= finish_empty;
            record_event    <= view_event;
        end
    end

    // Both conditions need a cycle without a stall, in which a waiting release is performed, so the index holds
    // while a release waits.
    always_ff @(posedge clk) begin
        if (finish_empty || (!stall && last_read)) begin
            slot_release_index <= event_start ? start_slot : event_slot;
        end
    end

    // BANK READ
    always_comb begin
        for (int s = 0; s < 6; s++) begin
            bank_read_enable[s] = issue_valid && !stall && (issue_sector == 3'(s));
        end
    end

    assign bank_read_address = {event_slot, issue_entry};

    // LOAD STAGES
    logic        read_valid;
    logic [2:0]  read_bank;
    logic [3:0]  read_entry;
    logic        read_epoch;
    logic        first_valid;
    logic [3:0]  first_entry;
    logic [63:0] first_data;
    logic        second_valid;
    logic [3:0]  second_entry;
    logic [63:0] second_data;
    logic [63:0] bank_word;
    logic        first_clk;
    logic        second_clk;

    always_comb begin
        bank_word = '0;
        for (int s = 0; s < 6; s++) begin
            if (read_bank == 3'(s)) begin
                bank_word = bank_read_data[s];
            end
        end
    end

    assign arrival       = read_valid && !stall;
    assign arrival_epoch = read_epoch;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_valid   <= 1'b0;
            first_valid  <= 1'b0;
            second_valid <= 1'b0;
        end else if (!stall) begin
            read_valid   <= issue_valid;
            first_valid  <= read_valid;
            second_valid <= first_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (!stall && issue_valid) begin
            read_bank  <= issue_sector;
            read_entry <= issue_entry;
            read_epoch <= issue_epoch;
        end
    end

    cpf_clock_gate u_first_gate (
        .clk         (clk),
        .enable      (read_valid && !stall),
        .test_enable (scan_en),
        .gated_clk   (first_clk)
    );

    cpf_clock_gate u_second_gate (
        .clk         (clk),
        .enable      (first_valid && !stall),
        .test_enable (scan_en),
        .gated_clk   (second_clk)
    );

    always_ff @(posedge first_clk) begin
        first_entry <= read_entry;
        first_data  <= bank_word;
    end

    always_ff @(posedge second_clk) begin
        second_entry <= first_entry;
        second_data  <= first_data;
    end

    // FILE WRITE
    assign file_write_enable = second_valid && !stall;
    assign file_write_entry  = second_entry;
    assign file_write_data   = second_data;

endmodule
