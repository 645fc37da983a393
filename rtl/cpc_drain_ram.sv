// =============================================================================
// cpc_drain_ram.sv
// Drain macro wrapper, 64 x 64 one read one write
// =============================================================================

module cpc_drain_ram (
    input  logic        clk,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic        write,
    input  logic [5:0]  waddr,
    input  logic [63:0] wdata,
    input  logic        read,
    input  logic [5:0]  raddr,
    output logic [63:0] rdata
);

    logic write_clk;
    logic read_clk;

    cpc_clock_gate u_write_gate (
        .clk         (clk),
        .enable      (write),
        .test_enable (test_mode | scan_en),
        .gclk        (write_clk)
    );

    cpc_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read),
        .test_enable (test_mode | scan_en),
        .gclk        (read_clk)
    );

    // Byte enables are kept in flops beside the macro, so the bit mask is unused
    fakeregfile_64x64 u_ram (
        .wclk      (write_clk),
        .wen_in    (write),
        .waddr_in  (waddr),
        .wdata_in  (wdata),
        .wmask_in  ({64{1'b1}}),
        .rclk      (read_clk),
        .ren_in    (read),
        .raddr_in  (raddr),
        .rdata_out (rdata)
    );

endmodule
