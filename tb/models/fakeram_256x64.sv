// =============================================================================
// fakeram_256x64.sv
// Simulation model of the 256 x 64 map macro
// =============================================================================

module fakeram_256x64 (
    input  logic        clk,
    input  logic        ce_in,
    input  logic        we_in,
    input  logic [7:0]  addr_in,
    input  logic [63:0] wd_in,
    output logic [63:0] rd_out
);

    logic [63:0] mem [256];

    // A write replaces the word, and the read port returns the old word.
    // Unknown controls spoil the array, so a four-state run shows the misuse.
    always_ff @(posedge clk) begin
        if ($isunknown(ce_in) || (ce_in && $isunknown({we_in, addr_in}))) begin
            for (int word = 0; word < 256; word++) begin
                mem[word] <= 'x;
            end
            rd_out <= 'x;
        end else if (ce_in) begin
            if (we_in) begin
                mem[addr_in] <= wd_in;
            end
            rd_out <= mem[addr_in];
        end
    end

endmodule
