// =============================================================================
// cpc_reset_sync.sv
// Reset synchronizer
// =============================================================================

module cpc_reset_sync (
    input  logic clk,
    input  logic rst_n_in,
    output logic rst_n_out
);

    // The kit's scan flops have no reset pin, so the chain is cleared
    // synchronously. Every stage takes the raw reset, so the output falls at the
    // first edge after rst_n_in falls and rises three edges after it rises.
    logic       sync_first;
    logic [1:0] sync_rest;

    always_ff @(posedge clk) begin
        if (!rst_n_in) begin
            sync_first <= 1'b0;
        end else begin
            sync_first <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n_in) begin
            sync_rest <= 2'b00;
        end else begin
            sync_rest <= {sync_rest[0], sync_first};
        end
    end

    // No scan bypass: the later stages are scan flops, so scan sets the reset
    // that the logic sees, and the raw pin reaches only this chain.
    assign rst_n_out = sync_rest[1];

endmodule
