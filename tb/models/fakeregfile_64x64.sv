// =============================================================================
// fakeregfile_64x64.sv
// Simulation model of the 64 x 64 drain macro
// =============================================================================

module fakeregfile_64x64 (
    input  logic        rclk,
    input  logic        wclk,
    input  logic [5:0]  raddr_in,
    input  logic [5:0]  waddr_in,
    input  logic        ren_in,
    input  logic        wen_in,
    input  logic [63:0] wdata_in,
    input  logic [63:0] wmask_in,
    output logic [63:0] rdata_out
);

    logic [63:0] mem [64];

    // Write port, bit-masked
    always_ff @(posedge wclk) begin
        if ($isunknown(wen_in) || (wen_in && $isunknown(waddr_in))) begin
            for (int word = 0; word < 64; word++) begin
                mem[word] <= 'x;
            end
        end else if (wen_in) begin
            mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end
    end

    // Read port, registered output
    always_ff @(posedge rclk) begin
        if ($isunknown(ren_in) || (ren_in && $isunknown(raddr_in))) begin
            rdata_out <= 'x;
        end else if (ren_in) begin
            rdata_out <= mem[raddr_in];
        end
    end

endmodule
