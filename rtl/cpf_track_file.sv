// Track register file: sixteen track words in flip-flops, read into the lane input registers.
module cpf_track_file #(
    parameter int LANES = 2
) (
    input  logic                     clk,
    input  logic                     rst_n,
    input  logic                     scan_en,
    input  logic                     stall,

    input  logic                     write_enable,
    input  logic [3:0]               write_entry,
    input  logic [63:0]              write_data,

    input  logic [LANES-1:0]         issue_valid,
    input  logic [LANES-1:0]         issue_marker,
    input  logic [LANES-1:0]         issue_event,
    input  logic [LANES-1:0][2:0]    issue_sector,
    input  logic [LANES-1:0][3:0]    issue_positive,
    input  logic [LANES-1:0][3:0]    issue_negative,

    output logic [LANES-1:0]         lane_valid,
    output logic [LANES-1:0]         lane_marker,
    output logic [LANES-1:0]         lane_event,
    output logic [LANES-1:0][2:0]    lane_sector,
    output logic [LANES-1:0][3:0]    lane_pos_rank,
    output logic [LANES-1:0][3:0]    lane_neg_rank,
    output logic [LANES-1:0][63:0]   lane_track_a,
    output logic [LANES-1:0][63:0]   lane_track_b
);

    // ENTRIES
    logic [15:0][63:0] entry_word;

    for (genvar e = 0; e < 16; e++) begin : g_entry
        logic        entry_clk;
        logic [63:0] word;

        cpf_clock_gate u_gate (
            .clk         (clk),
            .enable      (write_enable && (write_entry == 4'(e))),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            word <= write_data;
        end

        assign entry_word[e] = word;
    end

    // READ PORTS
    // A read of the entry being written returns the new word.
    for (genvar l = 0; l < LANES; l++) begin : g_port
        logic [63:0] read_a;
        logic [63:0] read_b;
        logic        payload_clk;

        assign read_a = (write_enable && (write_entry == issue_positive[l])) ? write_data
                                                                             : entry_word[issue_positive[l]];
        assign read_b = (write_enable && (write_entry == issue_negative[l])) ? write_data
                                                                             : entry_word[issue_negative[l]];

        cpf_clock_gate u_gate (
            .clk         (clk),
            .enable      (issue_valid[l] && !stall),
            .test_enable (scan_en),
            .gated_clk   (payload_clk)
        );

        logic [2:0]  sector;
        logic [3:0]  pos_rank;
        logic [3:0]  neg_rank;
        logic [63:0] track_a;
        logic [63:0] track_b;
        logic        valid;
        logic        marker;
        logic        event_bit;

        always_ff @(posedge payload_clk) begin
            sector   <= issue_sector[l];
            pos_rank <= issue_positive[l];
            neg_rank <= ~issue_negative[l];
            track_a  <= read_a;
            track_b  <= read_b;
        end

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                valid     <= 1'b0;
                marker    <= 1'b0;
                event_bit <= 1'b0;
            end else if (!stall) begin
                valid     <= issue_valid[l];
                marker    <= issue_marker[l];
                event_bit <= issue_event[l];
            end
        end

        assign lane_valid[l]    = valid;
        assign lane_marker[l]   = marker;
        assign lane_event[l]    = event_bit;
        assign lane_sector[l]   = sector;
        assign lane_pos_rank[l] = pos_rank;
        assign lane_neg_rank[l] = neg_rank;
        assign lane_track_a[l]  = track_a;
        assign lane_track_b[l]  = track_b;
    end

endmodule
