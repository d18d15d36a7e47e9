module dce_sram_256x64 (
    input clock,
    input scan_mode,
    input chip_enable,
    input write_enable,
    input [7:0] address,
    input [63:0] write_data,
    output [63:0] read_data
);

    // idle in test mode
    wire macro_enable = chip_enable & ~scan_mode;

    fakeram_256x64 u_macro (
        .clk(clock),
        .ce_in(macro_enable),
        .we_in(write_enable),
        .addr_in(address),
        .wd_in(write_data),
        .rd_out(read_data)
    );

endmodule
