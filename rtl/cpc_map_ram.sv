// =============================================================================
// cpc_map_ram.sv
// Map macro wrapper, 256 x 64 single port
// =============================================================================

module cpc_map_ram (
    input  logic        clk,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic        enable,
    input  logic        write,
    input  logic [7:0]  addr,
    input  logic [63:0] wdata,
    output logic [63:0] rdata
);

    logic macro_clk;

    cpc_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (test_mode | scan_en),
        .gclk        (macro_clk)
    );

    fakeram_256x64 u_ram (
        .clk     (macro_clk),
        .ce_in   (enable),
        .we_in   (write),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (rdata)
    );

endmodule
