// =============================================================================
// cpc_sync.sv
// Multi-flop level synchronizer
// =============================================================================

module cpc_sync #(
    parameter int WIDTH  = 1,
    parameter int STAGES = 2
) (
    input  logic             clk,
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q
);

    // The first stage takes the foreign signal and feeds only the next stage.
    // Scan replacement skips it, so keep its name.
    logic [WIDTH-1:0] sync_first;
    logic [WIDTH-1:0] sync_rest [STAGES-1];

    always_ff @(posedge clk) begin
        sync_first <= d;
    end

    always_ff @(posedge clk) begin
        sync_rest[0] <= sync_first;
    end

    for (genvar stage = 1; stage < STAGES - 1; stage++) begin : g_stage
        always_ff @(posedge clk) begin
            sync_rest[stage] <= sync_rest[stage-1];
        end
    end

    assign q = sync_rest[STAGES-2];

endmodule
