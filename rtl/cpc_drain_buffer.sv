// =============================================================================
// cpc_drain_buffer.sv
// Write-data drain buffer, 64 sector slots
// =============================================================================

module cpc_drain_buffer (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,
    input  logic         scan_en,

    output logic         alloc_valid,
    input  logic         alloc_take,
    output logic [5:0]   alloc_slot,
    output logic [6:0]   free_count,

    input  logic         write_valid,
    input  logic [5:0]   write_slot,
    input  logic [511:0] write_data,
    input  logic [63:0]  write_be,

    input  logic         read_valid,
    input  logic [5:0]   read_slot,
    input  logic         read_merge,
    input  logic [511:0] read_merge_data,
    input  logic [7:0]   read_tag,

    output logic         out_valid,
    output logic [511:0] out_data,
    output logic         out_be_full,
    output logic [7:0]   out_tag,

    input  logic         free_valid,
    input  logic [5:0]   free_slot
);

    localparam int SLOTS = 64;
    localparam int BANKS = 8;

    // -------------------------------------------------------------------------
    // Free list
    // -------------------------------------------------------------------------
    logic [SLOTS-1:0] free_map;
    logic [SLOTS-1:0] free_map_next;
    logic [SLOTS-1:0] take_onehot;
    logic [SLOTS-1:0] return_onehot;
    logic [5:0]       first_free;
    logic             any_free;

    assign take_onehot   = alloc_take ? (SLOTS'(1) << alloc_slot) : '0;
    assign return_onehot = free_valid ? (SLOTS'(1) << free_slot) : '0;
    assign free_map_next = (free_map & ~take_onehot) | return_onehot;

    always_comb begin
        first_free = '0;
        for (int slot = SLOTS - 1; slot >= 0; slot--) begin
            if (free_map_next[slot]) begin
                first_free = 6'(slot);
            end
        end
    end

    assign any_free = |free_map_next;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            free_map    <= '1;
            alloc_valid <= 1'b1;
            alloc_slot  <= '0;
            free_count  <= 7'(SLOTS);
        end else begin
            free_map    <= free_map_next;
            alloc_valid <= any_free;
            alloc_slot  <= first_free;
            free_count  <= free_count - 7'(alloc_take) + 7'(free_valid);
        end
    end

    // -------------------------------------------------------------------------
    // Sector store, eight macros side by side
    // -------------------------------------------------------------------------
    logic [511:0] ram_rdata;

    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
        cpc_drain_ram u_ram (
            .clk       (clk),
            .test_mode (test_mode),
            .scan_en   (scan_en),
            .write     (write_valid),
            .waddr     (write_slot),
            .wdata     (write_data[bank*64 +: 64]),
            .read      (read_valid),
            .raddr     (read_slot),
            .rdata     (ram_rdata[bank*64 +: 64])
        );
    end

    // -------------------------------------------------------------------------
    // Byte-enable store
    // -------------------------------------------------------------------------
    logic [63:0] be_store [SLOTS];

    always_ff @(posedge clk) begin
        if (write_valid) begin
            be_store[write_slot] <= write_be;
        end
    end

    // -------------------------------------------------------------------------
    // Read stage, macro access
    // -------------------------------------------------------------------------
    logic         read_pending;
    logic         read_merge_q;
    logic [7:0]   read_tag_q;
    logic [63:0]  read_be_q;
    logic [511:0] merge_data_q;
    logic         merge_clk;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
        end else begin
            read_pending <= read_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (read_valid) begin
            read_merge_q <= read_merge;
            read_tag_q   <= read_tag;
            read_be_q    <= be_store[read_slot];
        end
    end

    cpc_clock_gate u_merge_gate (
        .clk         (clk),
        .enable      (read_valid & read_merge),
        .test_enable (test_mode | scan_en),
        .gclk        (merge_clk)
    );

    always_ff @(posedge merge_clk) begin
        merge_data_q <= read_merge_data;
    end

    // -------------------------------------------------------------------------
    // Merge and output register
    // -------------------------------------------------------------------------
    logic [511:0] merged_data;
    logic         out_clk;

    for (genvar byte_index = 0; byte_index < 64; byte_index++) begin : g_merge
        assign merged_data[byte_index*8 +: 8] = (read_merge_q && !read_be_q[byte_index])
                                              ? merge_data_q[byte_index*8 +: 8]
                                              : ram_rdata[byte_index*8 +: 8];
    end

    cpc_clock_gate u_out_gate (
        .clk         (clk),
        .enable      (read_pending),
        .test_enable (test_mode | scan_en),
        .gclk        (out_clk)
    );

    always_ff @(posedge out_clk) begin
        out_data <= merged_data;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= read_pending;
        end
    end

    always_ff @(posedge clk) begin
        if (read_pending) begin
            out_tag     <= read_tag_q;
            out_be_full <= &read_be_q;
        end
    end

    // -------------------------------------------------------------------------
    // Usage checks
    // -------------------------------------------------------------------------
    assert property (@(posedge clk) disable iff (!rst_n) alloc_take |-> alloc_valid);
    assert property (@(posedge clk) disable iff (!rst_n) free_valid |-> !free_map[free_slot]);
    assert property (@(posedge clk) disable iff (!rst_n) write_valid && read_valid |-> write_slot != read_slot);

endmodule
