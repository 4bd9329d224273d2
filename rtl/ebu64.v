// One-lane derivative: the pooling unit at 64 elements per cycle, with the
// ports, registers, clocks and modes of the two-lane block.
module ebu64 (
    input clk,
    input rst_n,
    input pclk,
    input presetn,

    input lk_valid,
    output lk_ready,
    input [63:0] lk_data,

    input fill_valid,
    output fill_ready,
    input [9:0] fill_slot,
    input [511:0] fill_data,
    input [31:0] fill_checksum,

    output out_valid,
    input out_ready,
    output [511:0] out_data,
    output [7:0] out_tag,
    output [1:0] out_beat,
    output out_error,

    input apb_psel,
    input apb_penable,
    input apb_pwrite,
    input [11:0] apb_paddr,
    input [31:0] apb_pwdata,
    output [31:0] apb_prdata,
    output apb_pready,
    output apb_pslverr,

    input scan_en,
    input scan_mode,
    input [15:0] scan_in,
    output [15:0] scan_out
);

    ebu #(
        .POOL_ELEMENTS(64)
    ) u_ebu (
        .clk(clk),
        .rst_n(rst_n),
        .pclk(pclk),
        .presetn(presetn),
        .lk_valid(lk_valid),
        .lk_ready(lk_ready),
        .lk_data(lk_data),
        .fill_valid(fill_valid),
        .fill_ready(fill_ready),
        .fill_slot(fill_slot),
        .fill_data(fill_data),
        .fill_checksum(fill_checksum),
        .out_valid(out_valid),
        .out_ready(out_ready),
        .out_data(out_data),
        .out_tag(out_tag),
        .out_beat(out_beat),
        .out_error(out_error),
        .apb_psel(apb_psel),
        .apb_penable(apb_penable),
        .apb_pwrite(apb_pwrite),
        .apb_paddr(apb_paddr),
        .apb_pwdata(apb_pwdata),
        .apb_prdata(apb_prdata),
        .apb_pready(apb_pready),
        .apb_pslverr(apb_pslverr),
        .scan_en(scan_en),
        .scan_mode(scan_mode),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

endmodule
