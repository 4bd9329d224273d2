// The 256x128 macro behind its wrapper, twice: as built and with the mutant at
// the macro's address pin, on the same inputs
module sram_pair (
    input clk,
    input ce,
    input we,
    input [7:0] addr,
    input [127:0] wdata
);

    // Any address. The proof follows its row, which the mutant keeps at the
    // address with bit 1 inverted.
    (* anyconst *) reg [7:0] watched;

    wire [127:0] rdata;
    wire [127:0] mutant_rdata;
    wire [127:0] row;
    wire [127:0] mutant_row;

    ebu_sram_256x128 u_sram (
        .clk(clk),
        .ce(ce),
        .we(we),
        .addr(addr),
        .wdata(wdata),
        .rdata(rdata),
        .probe_addr(watched),
        .probe_row(row)
    );

    ebu_sram_256x128_mutant u_mutant_sram (
        .clk(clk),
        .ce(ce),
        .we(we),
        .addr(addr),
        .wdata(wdata),
        .rdata(mutant_rdata),
        .probe_addr({watched[7:2], ~watched[1], watched[0]}),
        .probe_row(mutant_row)
    );

    // Power-up: the contents are unknown, so the two copies may start with
    // rows that correspond, and with the same output register
    reg started = 1'b0;

    always @(posedge clk)
        started <= 1'b1;

    always @(*)
        if (!started)
            assume(row == mutant_row && rdata == mutant_rdata);

    // Output register last loaded from another row
    reg other_read = 1'b0;

    always @(posedge clk)
        if (ce)
            other_read <= addr != watched;

    always @(*) begin
        assert(row == mutant_row);
        if (!other_read)
            assert(rdata == mutant_rdata);
    end

endmodule
