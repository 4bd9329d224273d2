// Simulation model of the 256x128 SRAM macro. A write replaces the row, a read
// in the same cycle returns the old row, and with ce_in low the output holds.
module fakeram_256x128 (
    output reg [127:0] rd_out,
    input      [7:0]   addr_in,
    input              we_in,
    input      [127:0] wd_in,
    input              clk,
    input              ce_in
);

    reg [127:0] rows [0:255];

    always @(posedge clk) begin
        if (ce_in) begin
            rd_out <= rows[addr_in];
            if (we_in) begin
                rows[addr_in] <= wd_in;
            end
        end
    end

endmodule
