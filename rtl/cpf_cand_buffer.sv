// Candidate buffer: builds trailers, queues output words in the candidate RAM and drives the output stream.
module cpf_cand_buffer (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 scan_en,

    input  logic                 point_valid,
    input  logic                 point_trailer,
    input  logic                 point_event,
    input  logic [45:0]          point_word,

    input  logic [15:0]          event_number,
    input  logic [1:0][7:0]      trk_drops_slot,
    input  logic [1:0][6:0]      tracks_slot,
    input  logic [1:0][3:0]      vtx_drops,
    input  logic [3:0]           vtx_count_slot0,
    input  logic [3:0]           vtx_count_slot1,

    output logic [5:0]           buffer_free,
    output logic                 buffer_write,      // a token left the pointing path
    output logic                 vertex_release,
    output logic                 vertex_release_index,
    output logic                 candidate_written,
    output logic                 trailer_written,

    output logic                 cand_valid,
    input  logic                 cand_ready,
    output logic [45:0]          cand_data
);

    // TRAILER
    logic [8:0]  event_count;
    logic [3:0]  vtx_count;
    logic [45:0] trailer_word;
    logic [45:0] word_in;

    assign vtx_count = point_event ? vtx_count_slot1 : vtx_count_slot0;

    assign trailer_word = {1'b1,
                           event_number,
                           event_count,
                           trk_drops_slot[point_event],
                           vtx_drops[point_event],
                           vtx_count == '0,
                           tracks_slot[point_event]};

    assign word_in = point_trailer ? trailer_word : point_word;

    // The trailer takes the event number before its own count, so the counter steps in this cycle.
    assign candidate_written = point_valid && !point_trailer;
    assign trailer_written   = point_valid && point_trailer;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            event_count <= '0;
        end else if (point_valid) begin
            event_count <= point_trailer ? '0 : event_count + 9'd1;
        end
    end

    // STATE
    logic        write_valid;
    logic        write_trailer;
    logic        write_event;
    logic [45:0] write_word;
    logic [4:0]  write_address;
    logic [4:0]  read_address;
    logic [5:0]  stored;
    logic        read_pending;
    logic [45:0] read_data;
    logic        out_valid;
    logic [1:0]  skid_count;
    logic        take;

    // PATH SELECT
    // A word goes straight to the output registers while nothing older waits in the write register,
    // the RAM or a RAM read. Otherwise it queues through the write register and the RAM.
    logic room;
    logic direct;
    logic bypass;
    logic ram_write;
    logic read_issue;

    // The room test ignores cand_ready, so the input port reaches no RAM pin.
    assign take       = !out_valid || cand_ready;
    assign room       = !(out_valid && (skid_count == 2'd2));
    assign direct     = point_valid && !write_valid && (stored == '0) && !read_pending && room;
    assign bypass     = write_valid && (stored == '0) && !read_pending && room;
    assign ram_write  = write_valid && !bypass;

    assign read_issue = (stored != '0) &&
                        (3'(out_valid) + 3'(skid_count) + 3'(read_pending) <= 3'd2);

    assign buffer_free          = 6'd32 - stored;
    assign buffer_write         = direct || write_valid;
    assign vertex_release       = (direct && point_trailer) || (write_valid && write_trailer);
    assign vertex_release_index = direct ? point_event : write_event;

    // WRITE REGISTER
    logic write_clk;

    cpf_clock_gate u_write_gate (
        .clk         (clk),
        .enable      (point_valid && !direct),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
        write_word    <= word_in;
        write_trailer <= point_trailer;
        write_event   <= point_event;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
        end else begin
            write_valid <= point_valid && !direct;
        end
    end

    // RAM FIFO
    cpf_cand_ram u_ram (
        .clk           (clk),
        .scan_en       (scan_en),
        .read_enable   (read_issue),
        .read_address  (read_address),
        .read_data     (read_data),
        .write_enable  (ram_write),
        .write_address (write_address),
        .write_data    (write_word)
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_address <= '0;
            read_address  <= '0;
            stored        <= '0;
            read_pending  <= 1'b0;
        end else begin
            if (ram_write) begin
                write_address <= write_address + 5'd1;
            end
            if (read_issue) begin
                read_address <= read_address + 5'd1;
            end
            stored       <= stored + 6'(ram_write) - 6'(read_issue);
            read_pending <= read_issue;
        end
    end

    // OUTPUT AND SKID REGISTERS
    logic        arrive;
    logic [45:0] arrive_word;
    logic [45:0] skid_head;
    logic [45:0] skid_tail;

    assign arrive = read_pending || bypass || direct;

    always_comb begin
        if (read_pending) begin
            arrive_word = read_data;
        end else if (bypass) begin
            arrive_word = write_word;
        end else begin
            arrive_word = word_in;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            out_valid  <= 1'b0;
            skid_count <= '0;
        end else begin
            if (take) begin
                out_valid <= (skid_count != '0) || arrive;
            end
            if (take && (skid_count != '0)) begin
                skid_count <= skid_count - 2'd1 + 2'(arrive);
            end else if (!take && arrive) begin
                skid_count <= skid_count + 2'd1;
            end
        end
    end

    // CLOCK GATES
    // cand_ready reaches the data registers only through these enables.
    logic output_clk;
    logic head_clk;
    logic tail_clk;

    cpf_clock_gate u_output_gate (
        .clk         (clk),
        .enable      (take && ((skid_count != '0) || arrive)),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    cpf_clock_gate u_head_gate (
        .clk         (clk),
        .enable      (take ? (skid_count != '0) : (arrive && (skid_count == '0))),
        .test_enable (scan_en),
        .gated_clk   (head_clk)
    );

    cpf_clock_gate u_tail_gate (
        .clk         (clk),
        .enable      (arrive && (skid_count != '0)),
        .test_enable (scan_en),
        .gated_clk   (tail_clk)
    );

    always_ff @(posedge output_clk) begin
        cand_data <= (skid_count != '0) ? skid_head : arrive_word;
    end

    always_ff @(posedge head_clk) begin
        skid_head <= (skid_count == 2'd2) ? skid_tail : arrive_word;
    end

    always_ff @(posedge tail_clk) begin
        skid_tail <= arrive_word;
    end

    assign cand_valid = out_valid;

endmodule
