// =============================================================================
// cpc_pkg.sv
// Message encodings, widths and map types
// =============================================================================

package cpc_pkg;

  // ---------------------------------------------------------------------------
  // Address widths
  // ---------------------------------------------------------------------------
  localparam int SECTOR_ADDR_W = 34;   // addr[39:6]
  localparam int LINE_ADDR_W   = 33;   // addr[39:7]
  localparam int TAG_W         = 23;   // addr[39:17]
  localparam int SET_W         = 8;    // addr[16:9]
  localparam int BANK_W        = 2;    // addr[8:7]
  localparam int SCOPE_W       = 5;
  localparam int SCOPES        = 32;

  localparam int DATA_W        = 512;
  localparam int BE_W          = 64;
  localparam int HOST_ID_W     = 8;
  localparam int L2_TAG_W      = 8;
  localparam int RECALL_ID_W   = 3;
  localparam int RECALLS       = 8;
  localparam int SLOT_W        = 6;
  localparam int SLOTS         = 64;
  localparam int SLOT_RESERVE  = 2;

  localparam int WAYS          = 4;
  localparam int SETS          = 256;
  localparam int BANKS         = 4;
  localparam int ENTRY_W       = 32;
  localparam int SET_DATA_W    = WAYS * ENTRY_W;

  // ---------------------------------------------------------------------------
  // Host link op codes
  // ---------------------------------------------------------------------------
  localparam logic [1:0] REQ_RD_SHR   = 2'd0;
  localparam logic [1:0] REQ_RD_OWN   = 2'd1;
  localparam logic [1:0] REQ_WR       = 2'd2;
  localparam logic [1:0] REQ_EVICT    = 2'd3;

  localparam logic [1:0] RSP_GO_WR    = 2'd0;
  localparam logic [1:0] RSP_CMP      = 2'd1;

  localparam logic [1:0] RXD_DATA_S   = 2'd0;
  localparam logic [1:0] RXD_DATA_E   = 2'd1;

  localparam logic [1:0] TXD_WR_DATA  = 2'd0;
  localparam logic [1:0] TXD_WB       = 2'd1;
  localparam logic [1:0] TXD_SNP_DATA = 2'd2;

  localparam logic [1:0] SNP_INV      = 2'd0;
  localparam logic [1:0] SNP_SHR      = 2'd1;

  localparam logic [1:0] SRSP_I       = 2'd0;
  localparam logic [1:0] SRSP_S       = 2'd1;
  localparam logic [1:0] SRSP_I_DATA  = 2'd2;

  // ---------------------------------------------------------------------------
  // L2 op codes
  // ---------------------------------------------------------------------------
  localparam logic [2:0] CMD_READ       = 3'd0;
  localparam logic [2:0] CMD_READ_OWN   = 3'd1;
  localparam logic [2:0] CMD_WRITE      = 3'd2;
  localparam logic [2:0] CMD_FLUSH      = 3'd3;
  localparam logic [2:0] CMD_INVAL      = 3'd4;
  localparam logic [2:0] CMD_FENCE      = 3'd5;
  localparam logic [2:0] CMD_WRITE_LINE = 3'd6;
  localparam logic [2:0] CMD_WRITE_BACK = 3'd7;

  localparam logic [1:0] RCD_DATA     = 2'd0;
  localparam logic [1:0] RCD_ACK      = 2'd1;

  localparam logic [1:0] CPL_WRITE_DONE = 2'd0;
  localparam logic [1:0] CPL_FLUSH_DONE = 2'd1;
  localparam logic [1:0] CPL_INVAL_DONE = 2'd2;
  localparam logic [1:0] CPL_FENCE_DONE = 2'd3;

  // ---------------------------------------------------------------------------
  // Credits
  // ---------------------------------------------------------------------------
  localparam int FILL_CREDIT_W = 8;

  // ---------------------------------------------------------------------------
  // Host transaction IDs
  // ---------------------------------------------------------------------------
  // Request entry:  {1'b0, entry[5:0], sector}
  // Recall entry:   {1'b1, 3'b000, recall[2:0], sector}

  function automatic logic [HOST_ID_W-1:0] request_id(input logic [5:0] entry, input logic sector);
    return {1'b0, entry, sector};
  endfunction

  function automatic logic [HOST_ID_W-1:0] recall_host_id(input logic [2:0] recall, input logic sector);
    return {1'b1, 3'b000, recall, sector};
  endfunction

  // ---------------------------------------------------------------------------
  // Map entry
  // ---------------------------------------------------------------------------
  localparam logic [1:0] SECTOR_INV = 2'd0;
  localparam logic [1:0] SECTOR_PND = 2'd1;
  localparam logic [1:0] SECTOR_OWN = 2'd2;

  typedef struct packed {
    logic [TAG_W-1:0]   tag;
    logic [1:0]         state1;
    logic [1:0]         state0;
    logic [SCOPE_W-1:0] scope;
  } map_entry_t;

  function automatic logic [BANK_W-1:0] line_bank(input logic [LINE_ADDR_W-1:0] line);
    return line[1:0];
  endfunction

  function automatic logic [SET_W-1:0] line_set(input logic [LINE_ADDR_W-1:0] line);
    return line[9:2];
  endfunction

  function automatic logic [TAG_W-1:0] line_tag(input logic [LINE_ADDR_W-1:0] line);
    return line[32:10];
  endfunction

  // ---------------------------------------------------------------------------
  // Request entry
  // ---------------------------------------------------------------------------
  localparam int ENTRY_INDEX_W = 6;
  localparam int ENTRY_SPACE   = 1 << ENTRY_INDEX_W;

  localparam logic [1:0] KIND_READ     = 2'd0;
  localparam logic [1:0] KIND_READ_OWN = 2'd1;
  localparam logic [1:0] KIND_WRITE    = 2'd2;

  localparam logic [3:0] PHASE_IDLE       = 4'd0;
  localparam logic [3:0] PHASE_REQ        = 4'd1;
  localparam logic [3:0] PHASE_SENT       = 4'd2;
  localparam logic [3:0] PHASE_GRANT      = 4'd3;
  localparam logic [3:0] PHASE_SNOOP_WAIT = 4'd4;
  localparam logic [3:0] PHASE_MERGE      = 4'd5;
  localparam logic [3:0] PHASE_WB_READY   = 4'd6;
  localparam logic [3:0] PHASE_WB_SENT    = 4'd7;
  localparam logic [3:0] PHASE_CMP_WAIT   = 4'd8;

  // ---------------------------------------------------------------------------
  // Recall entry
  // ---------------------------------------------------------------------------
  localparam logic [1:0] RECALL_SNOOP   = 2'd0;
  localparam logic [1:0] RECALL_REPLACE = 2'd1;
  localparam logic [1:0] RECALL_FLUSH   = 2'd2;
  localparam logic [1:0] RECALL_INVAL   = 2'd3;

  localparam logic [2:0] RSTATE_NONE        = 3'd0;
  localparam logic [2:0] RSTATE_WAIT        = 3'd1;
  localparam logic [2:0] RSTATE_HANDED      = 3'd2;
  localparam logic [2:0] RSTATE_WB_READY    = 3'd3;
  localparam logic [2:0] RSTATE_WB_SENT     = 3'd4;
  localparam logic [2:0] RSTATE_CMP_WAIT    = 3'd5;
  localparam logic [2:0] RSTATE_EVICT_READY = 3'd6;
  localparam logic [2:0] RSTATE_EVICT_SENT  = 3'd7;

  // ---------------------------------------------------------------------------
  // Error codes
  // ---------------------------------------------------------------------------
  localparam logic [7:0] ERR_NONE            = 8'h00;
  localparam logic [7:0] ERR_PARTIAL_WRITE   = 8'h01;
  localparam logic [7:0] ERR_PARTIAL_RECALL  = 8'h02;
  localparam logic [7:0] ERR_CMD_OP          = 8'h03;
  localparam logic [7:0] ERR_RCD_UNEXPECTED  = 8'h04;
  localparam logic [7:0] ERR_RCD_NOT_OWNED   = 8'h05;
  localparam logic [7:0] ERR_RSP_UNEXPECTED  = 8'h06;
  localparam logic [7:0] ERR_RXD_UNEXPECTED  = 8'h07;
  localparam logic [7:0] ERR_SNP_OP          = 8'h08;
  localparam logic [7:0] ERR_RXD_SHARED_OWN  = 8'h09;

endpackage
