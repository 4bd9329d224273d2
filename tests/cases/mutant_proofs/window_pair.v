// Lookup skid, issue window and fill skid, twice: the RTL and its mutant on the same ports
module window_pair #(
    parameter LANES = 1,
    parameter WINDOW_ENTRIES = 6,
    parameter LOOKUPS_AHEAD = 7
) (
    input clk,
    input rst,
    input lk_valid,
    input [63:0] lk_data,
    input fill_valid,
    input [9:0] fill_slot,
    input credit_return
);

    localparam W = WINDOW_ENTRIES;

    // Reset in the first cycle
    reg started = 1'b0;

    always @(posedge clk)
        started <= 1'b1;

    always @(*)
        if (!started)
            assume(rst);

    // RTL
    wire head_valid;
    wire [55:0] head_data;
    wire [1:0] head_fills_ahead;
    wire head_pop;
    wire [W-1:0] window_used;
    wire skid_older_match;
    wire window_older_match;
    wire [1:0] fill_queued;
    wire [9:0] fill_slot0;
    wire [9:0] fill_slot1;
    wire fill_pop;
    wire [3:0] bank_busy;
    wire [3:0] bank_wanted;
    wire lk_ready;
    wire fill_ready;
    wire push_entry;
    wire [7:0] hold_row;
    wire write_entry;
    wire [3:0] read_request;
    wire [31:0] read_row;
    wire [LANES-1:0] grant_valid;
    wire [2*LANES-1:0] grant_bank;
    wire [8*LANES-1:0] grant_weight;
    wire grant_first;
    wire grant_close;
    wire [7:0] close_tag;

    ebu_lookup_in #(
        .WINDOW_ENTRIES(W),
        .LOOKUPS_AHEAD(LOOKUPS_AHEAD)
    ) u_lookup_in (
        .clk(clk),
        .rst(rst),
        .scan_en(1'b0),
        .lk_valid(lk_valid),
        .lk_data(lk_data),
        .ready(lk_ready),
        .head_valid(head_valid),
        .head_data(head_data),
        .head_fills_ahead(head_fills_ahead),
        .head_pop(head_pop),
        .window_used(window_used),
        .fill_queued(fill_queued),
        .fill_pop(fill_pop),
        .fill_slot(fill_slot0),
        .fill_older_match(skid_older_match)
    );

    ebu_issue #(
        .LANES(LANES),
        .WINDOW_ENTRIES(W)
    ) u_issue (
        .clk(clk),
        .rst(rst),
        .head_valid(head_valid),
        .head_data(head_data),
        .head_fills_ahead(head_fills_ahead),
        .head_pop(head_pop),
        .window_used(window_used),
        .fill_slot0(fill_slot0),
        .fill_slot1(fill_slot1),
        .fill_pop(fill_pop),
        .fill_bank_busy(bank_busy),
        .fill_older_match(window_older_match),
        .bank_wanted(bank_wanted),
        .credit_return(credit_return),
        .read_request(read_request),
        .read_row(read_row),
        .grant_valid(grant_valid),
        .grant_bank(grant_bank),
        .grant_weight(grant_weight),
        .grant_first(grant_first),
        .grant_close(grant_close),
        .close_tag(close_tag)
    );

    ebu_fill_in u_fill_in (
        .clk(clk),
        .rst(rst),
        .fill_valid(fill_valid),
        .fill_slot(fill_slot),
        .ready(fill_ready),
        .push_entry(push_entry),
        .queued(fill_queued),
        .queue_slot0(fill_slot0),
        .queue_slot1(fill_slot1),
        .pop(fill_pop),
        .lookups_older(skid_older_match | window_older_match),
        .bank_wanted(bank_wanted),
        .bank_busy(bank_busy),
        .hold_row(hold_row),
        .write_entry(write_entry)
    );

    // Mutant
    wire mutant_head_valid;
    wire [55:0] mutant_head_data;
    wire [1:0] mutant_head_fills_ahead;
    wire mutant_head_pop;
    wire [W-1:0] mutant_window_used;
    wire mutant_skid_older_match;
    wire mutant_window_older_match;
    wire [1:0] mutant_fill_queued;
    wire [9:0] mutant_fill_slot0;
    wire [9:0] mutant_fill_slot1;
    wire mutant_fill_pop;
    wire [3:0] mutant_bank_busy;
    wire [3:0] mutant_bank_wanted;
    wire mutant_lk_ready;
    wire mutant_fill_ready;
    wire mutant_push_entry;
    wire [7:0] mutant_hold_row;
    wire mutant_write_entry;
    wire [3:0] mutant_read_request;
    wire [31:0] mutant_read_row;
    wire [LANES-1:0] mutant_grant_valid;
    wire [2*LANES-1:0] mutant_grant_bank;
    wire [8*LANES-1:0] mutant_grant_weight;
    wire mutant_grant_first;
    wire mutant_grant_close;
    wire [7:0] mutant_close_tag;

    ebu_lookup_in_mutant #(
        .WINDOW_ENTRIES(W),
        .LOOKUPS_AHEAD(LOOKUPS_AHEAD)
    ) u_mutant_lookup_in (
        .clk(clk),
        .rst(rst),
        .scan_en(1'b0),
        .lk_valid(lk_valid),
        .lk_data(lk_data),
        .ready(mutant_lk_ready),
        .head_valid(mutant_head_valid),
        .head_data(mutant_head_data),
        .head_fills_ahead(mutant_head_fills_ahead),
        .head_pop(mutant_head_pop),
        .window_used(mutant_window_used),
        .fill_queued(mutant_fill_queued),
        .fill_pop(mutant_fill_pop),
        .fill_slot(mutant_fill_slot0),
        .fill_older_match(mutant_skid_older_match)
    );

    ebu_issue_mutant #(
        .LANES(LANES),
        .WINDOW_ENTRIES(W)
    ) u_mutant_issue (
        .clk(clk),
        .rst(rst),
        .head_valid(mutant_head_valid),
        .head_data(mutant_head_data),
        .head_fills_ahead(mutant_head_fills_ahead),
        .head_pop(mutant_head_pop),
        .window_used(mutant_window_used),
        .fill_slot0(mutant_fill_slot0),
        .fill_slot1(mutant_fill_slot1),
        .fill_pop(mutant_fill_pop),
        .fill_bank_busy(mutant_bank_busy),
        .fill_older_match(mutant_window_older_match),
        .bank_wanted(mutant_bank_wanted),
        .credit_return(credit_return),
        .read_request(mutant_read_request),
        .read_row(mutant_read_row),
        .grant_valid(mutant_grant_valid),
        .grant_bank(mutant_grant_bank),
        .grant_weight(mutant_grant_weight),
        .grant_first(mutant_grant_first),
        .grant_close(mutant_grant_close),
        .close_tag(mutant_close_tag)
    );

    ebu_fill_in u_mutant_fill_in (
        .clk(clk),
        .rst(rst),
        .fill_valid(fill_valid),
        .fill_slot(fill_slot),
        .ready(mutant_fill_ready),
        .push_entry(mutant_push_entry),
        .queued(mutant_fill_queued),
        .queue_slot0(mutant_fill_slot0),
        .queue_slot1(mutant_fill_slot1),
        .pop(mutant_fill_pop),
        .lookups_older(mutant_skid_older_match | mutant_window_older_match),
        .bank_wanted(mutant_bank_wanted),
        .bank_busy(mutant_bank_busy),
        .hold_row(mutant_hold_row),
        .write_entry(mutant_write_entry)
    );

    // Everything that leaves the three blocks for the rest of the unit
    wire [85+11*LANES-1:0] leaving = {lk_ready, fill_ready, push_entry, hold_row, write_entry, bank_busy,
        read_request, read_row, grant_valid, grant_bank, grant_weight, grant_first, grant_close, close_tag,
        fill_slot0, fill_slot1, fill_pop, fill_queued};
    wire [85+11*LANES-1:0] mutant_leaving = {mutant_lk_ready, mutant_fill_ready, mutant_push_entry,
        mutant_hold_row, mutant_write_entry, mutant_bank_busy, mutant_read_request, mutant_read_row,
        mutant_grant_valid, mutant_grant_bank, mutant_grant_weight, mutant_grant_first, mutant_grant_close,
        mutant_close_tag, mutant_fill_slot0, mutant_fill_slot1, mutant_fill_pop, mutant_fill_queued};

    always @(*)
        if (started)
            assert(leaving == mutant_leaving);

endmodule
