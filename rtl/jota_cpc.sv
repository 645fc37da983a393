// =============================================================================
// jota_cpc.sv
// Host coherence protocol converter, top level
// =============================================================================

module jota_cpc
  import cpc_pkg::*;
#(
  parameter int TABLE_DEPTH = 32
) (
  input  logic           core_clk,
  input  logic           core_rst_n,
  input  logic           fabric_clk,
  input  logic           fabric_rst_n,
  input  logic           test_mode,
  input  logic           scan_en,
  input  logic [15:0]    scan_in,
  output logic [15:0]    scan_out,

  output logic [1:0]     host_req_valid,
  input  logic [1:0]     host_req_ready,
  output logic [3:0]     host_req_op,
  output logic [15:0]    host_req_id,
  output logic [67:0]    host_req_addr,
  input  logic           host_rsp_valid,
  output logic           host_rsp_ready,
  input  logic [1:0]     host_rsp_op,
  input  logic [7:0]     host_rsp_id,
  input  logic           host_rxd_valid,
  output logic           host_rxd_ready,
  input  logic [1:0]     host_rxd_op,
  input  logic [7:0]     host_rxd_id,
  input  logic [511:0]   host_rxd_data,
  output logic           host_txd_valid,
  input  logic           host_txd_ready,
  output logic [1:0]     host_txd_op,
  output logic [7:0]     host_txd_id,
  output logic [33:0]    host_txd_addr,
  output logic [511:0]   host_txd_data,
  input  logic           host_snp_valid,
  output logic           host_snp_ready,
  input  logic [1:0]     host_snp_op,
  input  logic [7:0]     host_snp_id,
  input  logic [33:0]    host_snp_addr,
  output logic           host_srsp_valid,
  input  logic           host_srsp_ready,
  output logic [1:0]     host_srsp_op,
  output logic [7:0]     host_srsp_id,

  output logic           l2_cpc_up,
  input  logic           l2_peer_up,
  input  logic           l2_cmd_valid,
  input  logic [2:0]     l2_cmd_op,
  input  logic [7:0]     l2_cmd_tag,
  input  logic [33:0]    l2_cmd_addr,
  input  logic [4:0]     l2_cmd_scope,
  output logic           l2_cmd_credit,
  input  logic           l2_wd_valid,
  input  logic [511:0]   l2_wd_data,
  input  logic [63:0]    l2_wd_be,
  output logic           l2_wd_credit,
  output logic           l2_rcl_valid,
  output logic [2:0]     l2_rcl_id,
  output logic [32:0]    l2_rcl_addr,
  input  logic           l2_rcl_credit,
  input  logic           l2_rcd_valid,
  input  logic [1:0]     l2_rcd_op,
  input  logic [2:0]     l2_rcd_id,
  input  logic           l2_rcd_sector,
  input  logic [511:0]   l2_rcd_data,
  input  logic [63:0]    l2_rcd_be,
  output logic           l2_rcd_credit,
  output logic           l2_fill_valid,
  output logic [7:0]     l2_fill_tag,
  output logic           l2_fill_sector,
  output logic [511:0]   l2_fill_data,
  input  logic           l2_fill_credit,
  output logic           l2_cpl_valid,
  output logic [1:0]     l2_cpl_op,
  output logic [7:0]     l2_cpl_tag,
  output logic           l2_cpl_error,
  input  logic           l2_cpl_credit,

  input  logic           ahb_hsel,
  input  logic [11:0]    ahb_haddr,
  input  logic [1:0]     ahb_htrans,
  input  logic           ahb_hwrite,
  input  logic [2:0]     ahb_hsize,
  input  logic [31:0]    ahb_hwdata,
  input  logic           ahb_hready,
  output logic           ahb_hreadyout,
  output logic           ahb_hresp,
  output logic [31:0]    ahb_hrdata,
  output logic           ahb_irq
);

  localparam int DEPTH = TABLE_DEPTH;

  // Chains are stitched after synthesis
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  logic core_rst_sync_n;
  logic fabric_rst_sync_n;

  cpc_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (core_rst_sync_n)
  );

  cpc_reset_sync u_fabric_reset (
    .clk       (fabric_clk),
    .rst_n_in  (fabric_rst_n),
    .rst_n_out (fabric_rst_sync_n)
  );

  // ---------------------------------------------------------------------------
  // Core-side channel bundles
  // ---------------------------------------------------------------------------
  logic [1:0]                   req_valid;
  logic [1:0]                   req_ready;
  logic [3:0]                   req_op;
  logic [15:0]                  req_id;
  logic [67:0]                  req_addr;
  logic                         rsp_valid;
  logic                         rsp_ready;
  logic [1:0]                   rsp_op;
  logic [HOST_ID_W-1:0]         rsp_id;
  logic                         rxd_valid;
  logic                         rxd_ready;
  logic [1:0]                   rxd_op;
  logic [HOST_ID_W-1:0]         rxd_id;
  logic [DATA_W-1:0]            rxd_data;
  logic                         txd_valid;
  logic                         txd_ready;
  logic [1:0]                   txd_op;
  logic [HOST_ID_W-1:0]         txd_id;
  logic [SECTOR_ADDR_W-1:0]     txd_addr;
  logic [DATA_W-1:0]            txd_data;
  logic                         snp_valid;
  logic                         snp_ready;
  logic [1:0]                   snp_op;
  logic [HOST_ID_W-1:0]         snp_id;
  logic [SECTOR_ADDR_W-1:0]     snp_addr;
  logic                         srsp_valid;
  logic                         srsp_ready;
  logic [1:0]                   srsp_op;
  logic [HOST_ID_W-1:0]         srsp_id;
  logic                         srsp_sent;
  logic [1:0]                   srsp_sent_op;
  logic                         txd_sent;
  logic [1:0]                   txd_sent_op;

  logic                         link_up;
  logic                         link_lost;
  logic                         release_done;
  logic                         release_valid;
  logic                         walk_idle;
  logic                         cmd_valid;
  logic                         cmd_ready;
  logic [2:0]                   cmd_op;
  logic [L2_TAG_W-1:0]          cmd_tag;
  logic [SECTOR_ADDR_W-1:0]     cmd_addr;
  logic [SCOPE_W-1:0]           cmd_scope;
  logic                         wd_valid;
  logic                         wd_ready;
  logic [DATA_W-1:0]            wd_data;
  logic [BE_W-1:0]              wd_be;
  logic                         wd_be_full;
  logic                         rcl_valid;
  logic                         rcl_ready;
  logic [RECALL_ID_W-1:0]       rcl_id;
  logic [LINE_ADDR_W-1:0]       rcl_addr;
  logic                         rcd_valid;
  logic                         rcd_ready;
  logic [1:0]                   rcd_op;
  logic [RECALL_ID_W-1:0]       rcd_id;
  logic                         rcd_sector;
  logic [DATA_W-1:0]            rcd_data;
  logic [BE_W-1:0]              rcd_be;
  logic                         rcd_be_full;
  logic                         fill_valid;
  logic                         fill_ready;
  logic [L2_TAG_W-1:0]          fill_tag;
  logic                         fill_sector;
  logic [DATA_W-1:0]            fill_data;
  logic                         fill_credit_return;
  logic                         cpl_valid;
  logic                         cpl_ready;
  logic [1:0]                   cpl_op;
  logic [L2_TAG_W-1:0]          cpl_tag;
  logic                         cpl_error;

  // ---------------------------------------------------------------------------
  // Port enable
  // ---------------------------------------------------------------------------
  logic map_ready;
  logic port_enable;

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      port_enable <= 1'b0;
    end else begin
      port_enable <= map_ready;
    end
  end

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------
  cpc_host_port u_host_port (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .port_enable     (port_enable),
    .host_req_valid  (host_req_valid),
    .host_req_ready  (host_req_ready),
    .host_req_op     (host_req_op),
    .host_req_id     (host_req_id),
    .host_req_addr   (host_req_addr),
    .host_rsp_valid  (host_rsp_valid),
    .host_rsp_ready  (host_rsp_ready),
    .host_rsp_op     (host_rsp_op),
    .host_rsp_id     (host_rsp_id),
    .host_rxd_valid  (host_rxd_valid),
    .host_rxd_ready  (host_rxd_ready),
    .host_rxd_op     (host_rxd_op),
    .host_rxd_id     (host_rxd_id),
    .host_rxd_data   (host_rxd_data),
    .host_txd_valid  (host_txd_valid),
    .host_txd_ready  (host_txd_ready),
    .host_txd_op     (host_txd_op),
    .host_txd_id     (host_txd_id),
    .host_txd_addr   (host_txd_addr),
    .host_txd_data   (host_txd_data),
    .host_snp_valid  (host_snp_valid),
    .host_snp_ready  (host_snp_ready),
    .host_snp_op     (host_snp_op),
    .host_snp_id     (host_snp_id),
    .host_snp_addr   (host_snp_addr),
    .host_srsp_valid (host_srsp_valid),
    .host_srsp_ready (host_srsp_ready),
    .host_srsp_op    (host_srsp_op),
    .host_srsp_id    (host_srsp_id),
    .req_valid       (req_valid),
    .req_ready       (req_ready),
    .req_op          (req_op),
    .req_id          (req_id),
    .req_addr        (req_addr),
    .rsp_valid       (rsp_valid),
    .rsp_ready       (rsp_ready),
    .rsp_op          (rsp_op),
    .rsp_id          (rsp_id),
    .rxd_valid       (rxd_valid),
    .rxd_ready       (rxd_ready),
    .rxd_op          (rxd_op),
    .rxd_id          (rxd_id),
    .rxd_data        (rxd_data),
    .txd_valid       (txd_valid),
    .txd_ready       (txd_ready),
    .txd_op          (txd_op),
    .txd_id          (txd_id),
    .txd_addr        (txd_addr),
    .txd_data        (txd_data),
    .txd_sent        (txd_sent),
    .txd_sent_op     (txd_sent_op),
    .snp_valid       (snp_valid),
    .snp_ready       (snp_ready),
    .snp_op          (snp_op),
    .snp_id          (snp_id),
    .snp_addr        (snp_addr),
    .srsp_valid      (srsp_valid),
    .srsp_ready      (srsp_ready),
    .srsp_op         (srsp_op),
    .srsp_id         (srsp_id),
    .srsp_sent       (srsp_sent),
    .srsp_sent_op    (srsp_sent_op)
  );

  cpc_l2_port u_l2_port (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .port_enable        (port_enable),
    .release_done       (release_done),
    .link_up            (link_up),
    .link_lost          (link_lost),
    .l2_cpc_up          (l2_cpc_up),
    .l2_peer_up         (l2_peer_up),
    .l2_cmd_valid       (l2_cmd_valid),
    .l2_cmd_op          (l2_cmd_op),
    .l2_cmd_tag         (l2_cmd_tag),
    .l2_cmd_addr        (l2_cmd_addr),
    .l2_cmd_scope       (l2_cmd_scope),
    .l2_cmd_credit      (l2_cmd_credit),
    .l2_wd_valid        (l2_wd_valid),
    .l2_wd_data         (l2_wd_data),
    .l2_wd_be           (l2_wd_be),
    .l2_wd_credit       (l2_wd_credit),
    .l2_rcl_valid       (l2_rcl_valid),
    .l2_rcl_id          (l2_rcl_id),
    .l2_rcl_addr        (l2_rcl_addr),
    .l2_rcl_credit      (l2_rcl_credit),
    .l2_rcd_valid       (l2_rcd_valid),
    .l2_rcd_op          (l2_rcd_op),
    .l2_rcd_id          (l2_rcd_id),
    .l2_rcd_sector      (l2_rcd_sector),
    .l2_rcd_data        (l2_rcd_data),
    .l2_rcd_be          (l2_rcd_be),
    .l2_rcd_credit      (l2_rcd_credit),
    .l2_fill_valid      (l2_fill_valid),
    .l2_fill_tag        (l2_fill_tag),
    .l2_fill_sector     (l2_fill_sector),
    .l2_fill_data       (l2_fill_data),
    .l2_fill_credit     (l2_fill_credit),
    .l2_cpl_valid       (l2_cpl_valid),
    .l2_cpl_op          (l2_cpl_op),
    .l2_cpl_tag         (l2_cpl_tag),
    .l2_cpl_error       (l2_cpl_error),
    .l2_cpl_credit      (l2_cpl_credit),
    .cmd_valid          (cmd_valid),
    .cmd_ready          (cmd_ready),
    .cmd_op             (cmd_op),
    .cmd_tag            (cmd_tag),
    .cmd_addr           (cmd_addr),
    .cmd_scope          (cmd_scope),
    .wd_valid           (wd_valid),
    .wd_ready           (wd_ready),
    .wd_data            (wd_data),
    .wd_be              (wd_be),
    .wd_be_full         (wd_be_full),
    .rcl_valid          (rcl_valid),
    .rcl_ready          (rcl_ready),
    .rcl_id             (rcl_id),
    .rcl_addr           (rcl_addr),
    .rcd_valid          (rcd_valid),
    .rcd_ready          (rcd_ready),
    .rcd_op             (rcd_op),
    .rcd_id             (rcd_id),
    .rcd_sector         (rcd_sector),
    .rcd_data           (rcd_data),
    .rcd_be             (rcd_be),
    .rcd_be_full        (rcd_be_full),
    .fill_valid         (fill_valid),
    .fill_ready         (fill_ready),
    .fill_tag           (fill_tag),
    .fill_sector        (fill_sector),
    .fill_data          (fill_data),
    .fill_credit_return (fill_credit_return),
    .cpl_valid          (cpl_valid),
    .cpl_ready          (cpl_ready),
    .cpl_op             (cpl_op),
    .cpl_tag            (cpl_tag),
    .cpl_error          (cpl_error)
  );

  logic link_up_q;
  logic link_down;
  logic l2_absent;

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      link_up_q <= 1'b0;
    end else begin
      link_up_q <= link_up;
    end
  end

  assign link_down = link_up_q && !link_up;
  assign l2_absent = !link_up;

  // ---------------------------------------------------------------------------
  // Dirty-line map
  // ---------------------------------------------------------------------------
  // Requesters: 0 snoop lookup, 1 command pipeline, 2 grant writer, 3 to 6
  // the walker's bank walkers
  localparam int REQUESTERS = 7;

  logic [REQUESTERS-1:0]                   map_read_valid;
  logic [REQUESTERS-1:0][LINE_ADDR_W-1:0]  map_read_line;
  logic [REQUESTERS-1:0]                   map_read_yield;
  logic [REQUESTERS-1:0]                   map_read_grant;
  logic [REQUESTERS-1:0]                   map_result_valid;
  logic [REQUESTERS-1:0][SET_DATA_W-1:0]   map_result_data;
  logic [REQUESTERS-1:0]                   map_update_valid;
  logic [REQUESTERS-1:0][SET_DATA_W-1:0]   map_update_data;

  // The snoop lookup and the command pipeline yield while they replay
  assign map_read_yield[2]   = 1'b0;
  assign map_read_yield[6:3] = '0;

  cpc_map #(
    .REQUESTERS (REQUESTERS)
  ) u_map (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .ready        (map_ready),
    .read_valid   (map_read_valid),
    .read_line    (map_read_line),
    .read_yield   (map_read_yield),
    .read_grant   (map_read_grant),
    .result_valid (map_result_valid),
    .result_data  (map_result_data),
    .update_valid (map_update_valid),
    .update_data  (map_update_data)
  );

  // ---------------------------------------------------------------------------
  // Transaction table
  // ---------------------------------------------------------------------------
  logic [1:0][LINE_ADDR_W-1:0]          match_line;
  logic [1:0]                           match_req_hit;
  logic [1:0][ENTRY_INDEX_W-1:0]        match_req_index;
  logic [1:0]                           match_recall_hit;
  logic [1:0][RECALL_ID_W-1:0]          match_recall_index;
  logic                                 lock_req_valid;
  logic [ENTRY_INDEX_W-1:0]             lock_req_index;
  logic                                 lock_recall_valid;
  logic [RECALL_ID_W-1:0]               lock_recall_index;
  logic [ENTRY_SPACE-1:0]               lock_req_early;
  logic [RECALLS-1:0]                   lock_recall_early;
  logic                                 match_claim;

  logic [ENTRY_SPACE-1:0]                     req_valid_entry;
  logic [ENTRY_SPACE-1:0][LINE_ADDR_W-1:0]    req_line;
  logic [ENTRY_SPACE-1:0][1:0]                req_kind;
  logic [ENTRY_SPACE-1:0]                     req_orphan;
  logic [ENTRY_SPACE-1:0][1:0][3:0]           req_phase;
  logic [ENTRY_SPACE-1:0][1:0]                req_partial;
  logic [ENTRY_SPACE-1:0][1:0][L2_TAG_W-1:0]  req_tag;
  logic [ENTRY_SPACE-1:0][1:0][SCOPE_W-1:0]   req_scope;
  logic [ENTRY_SPACE-1:0][1:0]                req_epoch;
  logic [ENTRY_SPACE-1:0][1:0]                req_bound;
  logic [ENTRY_SPACE-1:0][1:0][SLOT_W-1:0]    req_slot;
  logic [ENTRY_SPACE-1:0][1:0]                req_held;
  logic [ENTRY_SPACE-1:0][1:0]                req_recalled;
  logic                                 req_free_valid;
  logic [ENTRY_INDEX_W-1:0]             req_free_index;
  logic                                 reuse_valid;
  logic [ENTRY_INDEX_W-1:0]             reuse_index;
  logic [6:0]                           req_count;
  logic                                 txd_candidate_valid;
  logic [ENTRY_INDEX_W-1:0]             txd_candidate_index;
  logic                                 grant_candidate_valid;
  logic [ENTRY_INDEX_W-1:0]             grant_candidate_index;

  logic                                 tbl_cmd_try;
  logic                                 tbl_cmd_try_alloc;
  logic [1:0]                           tbl_cmd_try_mask;
  logic                                 tbl_cmd_valid;
  logic                                 tbl_cmd_alloc;
  logic [ENTRY_INDEX_W-1:0]             tbl_cmd_index;
  logic [LINE_ADDR_W-1:0]               tbl_cmd_line;
  logic [1:0]                           tbl_cmd_kind;
  logic [1:0]                           tbl_cmd_mask;
  logic [1:0][3:0]                      tbl_cmd_phase;
  logic [1:0]                           tbl_cmd_partial;
  logic [L2_TAG_W-1:0]                  tbl_cmd_tag;
  logic [SCOPE_W-1:0]                   tbl_cmd_scope;
  logic                                 tbl_cmd_epoch;
  logic                                 tbl_cmd_bound;
  logic [1:0][SLOT_W-1:0]               tbl_cmd_slot;

  logic [1:0]                           issue_valid;
  logic [1:0][ENTRY_INDEX_W-1:0]        issue_index;
  logic [1:0]                           issue_sector;
  logic                                 tbl_rxd_valid;
  logic [ENTRY_INDEX_W-1:0]             tbl_rxd_index;
  logic                                 tbl_rxd_sector;
  logic                                 go_valid;
  logic [ENTRY_INDEX_W-1:0]             go_index;
  logic                                 go_sector;
  logic                                 cmp_valid;
  logic [ENTRY_INDEX_W-1:0]             cmp_index;
  logic                                 cmp_sector;
  logic                                 grant_issue_valid;
  logic [ENTRY_INDEX_W-1:0]             grant_issue_index;
  logic                                 grant_done_valid;
  logic [ENTRY_INDEX_W-1:0]             grant_done_index;
  logic [1:0]                           grant_done_mask;
  logic                                 merge_done_valid;
  logic [ENTRY_INDEX_W-1:0]             merge_done_index;
  logic                                 merge_done_sector;
  logic                                 txd_pick_valid;
  logic [ENTRY_INDEX_W-1:0]             txd_pick_index;
  logic                                 txd_pick_sector;
  logic                                 snoop_take_valid;
  logic [ENTRY_INDEX_W-1:0]             snoop_take_index;
  logic                                 snoop_take_sector;
  logic                                 answers_settled;

  logic [RECALLS-1:0]                       recall_valid;
  logic [RECALLS-1:0][LINE_ADDR_W-1:0]      recall_line;
  logic [RECALLS-1:0][SCOPE_W-1:0]          recall_scope;
  logic [RECALLS-1:0]                       recall_send;
  logic [RECALLS-1:0][1:0][2:0]             recall_state;
  logic [RECALLS-1:0][1:0][SLOT_W-1:0]      recall_slot;
  logic [RECALLS-1:0][1:0]                  recall_wait;
  logic [RECALLS-1:0][1:0]                  recall_asked;
  logic [RECALLS-1:0][1:0]                  recall_pending;
  logic [RECALLS-1:0][1:0][HOST_ID_W-1:0]   recall_snoop_id;
  logic [RECALLS-1:0][1:0]                  recall_answer_pending;
  logic [RECALLS-1:0][1:0]                  recall_answer_data;
  logic [RECALLS-1:0][1:0]                  recall_answer_open;
  logic [2:0]                               recall_free_valid;
  logic [3:0]                               recall_count;

  logic [2:0]                               alloc_try;
  logic [2:0]                               alloc_valid;
  logic [2:0][LINE_ADDR_W-1:0]              alloc_line;
  logic [2:0][1:0]                          alloc_kind;
  logic [2:0][SCOPE_W-1:0]                  alloc_scope;
  logic [2:0]                               alloc_epoch;
  logic [2:0][1:0]                          alloc_owned;
  logic                                     alloc_hold_sector;
  logic [HOST_ID_W-1:0]                     alloc_hold_id;
  logic [1:0]                               alloc_pending;
  logic [ENTRY_INDEX_W-1:0]                 alloc_entry;
  logic [1:0]                               walk_alloc_pending;

  logic                                     recall_sent_valid;
  logic [RECALL_ID_W-1:0]                   recall_sent_index;
  logic                                     tbl_rcd_valid;
  logic [RECALL_ID_W-1:0]                   tbl_rcd_index;
  logic                                     tbl_rcd_sector;
  logic                                     tbl_rcd_data;
  logic [SLOT_W-1:0]                        tbl_rcd_slot;
  logic [1:0]                               handover_valid;
  logic [RECALL_ID_W-1:0]                   handover_index;
  logic [1:0][SLOT_W-1:0]                   handover_slot;
  logic [1:0]                               handed_release;
  logic                                     snoop_recall_try;
  logic                                     snoop_recall_valid;
  logic [RECALL_ID_W-1:0]                   snoop_recall_index;
  logic                                     snoop_recall_sector;
  logic [HOST_ID_W-1:0]                     snoop_recall_id;
  logic                                     answer_taken_valid;
  logic [RECALL_ID_W-1:0]                   answer_taken_index;
  logic                                     answer_taken_sector;
  logic                                     answer_tie_valid;
  logic [RECALL_ID_W-1:0]                   answer_tie_index;
  logic                                     answer_tie_sector;
  logic                                     recall_pick_valid;
  logic [RECALL_ID_W-1:0]                   recall_pick_index;
  logic                                     recall_pick_sector;
  logic                                     evict_sent_valid;
  logic [RECALL_ID_W-1:0]                   evict_sent_index;
  logic                                     evict_sent_sector;
  logic                                     recall_cmp_valid;
  logic [RECALL_ID_W-1:0]                   recall_cmp_index;
  logic                                     recall_cmp_sector;
  logic [RECALLS-1:0]                       recall_epoch;
  logic                                     drop_valid;
  logic [SCOPE_W-1:0]                       drop_scope;
  logic                                     drop_epoch;
  logic                                     drop_bound;

  assign alloc_kind[0] = RECALL_SNOOP;
  assign alloc_kind[1] = RECALL_REPLACE;

  cpc_txn_table #(
    .DEPTH (DEPTH)
  ) u_table (
    .clk                   (core_clk),
    .rst_n                 (core_rst_sync_n),
    .link_down             (link_down),
    .l2_absent             (l2_absent),
    .match_line            (match_line),
    .match_req_hit         (match_req_hit),
    .match_req_index       (match_req_index),
    .match_recall_hit      (match_recall_hit),
    .match_recall_index    (match_recall_index),
    .lock_req_valid        (lock_req_valid),
    .lock_req_index        (lock_req_index),
    .lock_recall_valid     (lock_recall_valid),
    .lock_recall_index     (lock_recall_index),
    .lock_req_early        (lock_req_early),
    .lock_recall_early     (lock_recall_early),
    .match_claim           (match_claim),
    .req_valid             (req_valid_entry),
    .req_line              (req_line),
    .req_kind              (req_kind),
    .req_orphan            (req_orphan),
    .req_phase             (req_phase),
    .req_partial           (req_partial),
    .req_tag               (req_tag),
    .req_scope             (req_scope),
    .req_epoch             (req_epoch),
    .req_bound             (req_bound),
    .req_slot              (req_slot),
    .req_held              (req_held),
    .req_recalled          (req_recalled),
    .req_free_valid        (req_free_valid),
    .req_free_index        (req_free_index),
    .reuse_valid           (reuse_valid),
    .reuse_index           (reuse_index),
    .req_count             (req_count),
    .txd_candidate_valid   (txd_candidate_valid),
    .txd_candidate_index   (txd_candidate_index),
    .grant_candidate_valid (grant_candidate_valid),
    .grant_candidate_index (grant_candidate_index),
    .cmd_try               (tbl_cmd_try),
    .cmd_try_alloc         (tbl_cmd_try_alloc),
    .cmd_try_mask          (tbl_cmd_try_mask),
    .cmd_valid             (tbl_cmd_valid),
    .cmd_alloc             (tbl_cmd_alloc),
    .cmd_index             (tbl_cmd_index),
    .cmd_line              (tbl_cmd_line),
    .cmd_kind              (tbl_cmd_kind),
    .cmd_mask              (tbl_cmd_mask),
    .cmd_phase             (tbl_cmd_phase),
    .cmd_partial           (tbl_cmd_partial),
    .cmd_tag               (tbl_cmd_tag),
    .cmd_scope             (tbl_cmd_scope),
    .cmd_epoch             (tbl_cmd_epoch),
    .cmd_bound             (tbl_cmd_bound),
    .cmd_slot              (tbl_cmd_slot),
    .issue_valid           (issue_valid),
    .issue_index           (issue_index),
    .issue_sector          (issue_sector),
    .rxd_valid             (tbl_rxd_valid),
    .rxd_index             (tbl_rxd_index),
    .rxd_sector            (tbl_rxd_sector),
    .go_valid              (go_valid),
    .go_index              (go_index),
    .go_sector             (go_sector),
    .cmp_valid             (cmp_valid),
    .cmp_index             (cmp_index),
    .cmp_sector            (cmp_sector),
    .grant_issue_valid     (grant_issue_valid),
    .grant_issue_index     (grant_issue_index),
    .grant_done_valid      (grant_done_valid),
    .grant_done_index      (grant_done_index),
    .grant_done_mask       (grant_done_mask),
    .merge_done_valid      (merge_done_valid),
    .merge_done_index      (merge_done_index),
    .merge_done_sector     (merge_done_sector),
    .txd_pick_valid        (txd_pick_valid),
    .txd_pick_index        (txd_pick_index),
    .txd_pick_sector       (txd_pick_sector),
    .snoop_take_valid      (snoop_take_valid),
    .snoop_take_index      (snoop_take_index),
    .snoop_take_sector     (snoop_take_sector),
    .answers_settled       (answers_settled),
    .recall_valid          (recall_valid),
    .recall_line           (recall_line),
    .recall_scope          (recall_scope),
    .recall_epoch          (recall_epoch),
    .recall_send           (recall_send),
    .recall_state          (recall_state),
    .recall_slot           (recall_slot),
    .recall_wait           (recall_wait),
    .recall_asked          (recall_asked),
    .recall_snoop_id       (recall_snoop_id),
    .recall_answer_pending (recall_answer_pending),
    .recall_answer_data    (recall_answer_data),
    .recall_pending        (recall_pending),
    .recall_answer_open    (recall_answer_open),
    .recall_free_valid     (recall_free_valid),
    .recall_count          (recall_count),
    .alloc_try             (alloc_try),
    .alloc_valid           (alloc_valid),
    .alloc_line            (alloc_line),
    .alloc_kind            (alloc_kind),
    .alloc_scope           (alloc_scope),
    .alloc_epoch           (alloc_epoch),
    .alloc_owned           (alloc_owned),
    .alloc_hold            (3'b001),
    .alloc_hold_sector     ({2'b00, alloc_hold_sector}),
    .alloc_hold_id         ({16'd0, alloc_hold_id}),
    .snoop_alloc_pending   (alloc_pending),
    .snoop_alloc_entry     (alloc_entry),
    .walk_alloc_pending    (walk_alloc_pending),
    .recall_sent_valid     (recall_sent_valid),
    .recall_sent_index     (recall_sent_index),
    .rcd_valid             (tbl_rcd_valid),
    .rcd_index             (tbl_rcd_index),
    .rcd_sector            (tbl_rcd_sector),
    .rcd_data              (tbl_rcd_data),
    .rcd_slot              (tbl_rcd_slot),
    .handover_valid        (handover_valid),
    .handover_index        (handover_index),
    .handover_slot         (handover_slot),
    .handed_release        (handed_release),
    .snoop_recall_try      (snoop_recall_try),
    .snoop_recall_valid    (snoop_recall_valid),
    .snoop_recall_index    (snoop_recall_index),
    .snoop_recall_sector   (snoop_recall_sector),
    .snoop_recall_id       (snoop_recall_id),
    .answer_taken_valid    (answer_taken_valid),
    .answer_taken_index    (answer_taken_index),
    .answer_taken_sector   (answer_taken_sector),
    .answer_tie_valid      (answer_tie_valid),
    .answer_tie_index      (answer_tie_index),
    .answer_tie_sector     (answer_tie_sector),
    .recall_pick_valid     (recall_pick_valid),
    .recall_pick_index     (recall_pick_index),
    .recall_pick_sector    (recall_pick_sector),
    .evict_sent_valid      (evict_sent_valid),
    .evict_sent_index      (evict_sent_index),
    .evict_sent_sector     (evict_sent_sector),
    .recall_cmp_valid      (recall_cmp_valid),
    .recall_cmp_index      (recall_cmp_index),
    .recall_cmp_sector     (recall_cmp_sector),
    .drop_valid            (drop_valid),
    .drop_scope            (drop_scope),
    .drop_epoch            (drop_epoch),
    .drop_bound            (drop_bound)
  );

  // ---------------------------------------------------------------------------
  // Drain buffer
  // ---------------------------------------------------------------------------
  logic                   drain_alloc_valid;
  logic                   drain_alloc_take;
  logic [SLOT_W-1:0]      drain_alloc_slot;
  logic [6:0]             drain_free_count;
  logic                   drain_write_valid;
  logic [SLOT_W-1:0]      drain_write_slot;
  logic [DATA_W-1:0]      drain_write_data;
  logic [BE_W-1:0]        drain_write_be;
  logic                   drain_read_valid;
  logic [SLOT_W-1:0]      drain_read_slot;
  logic                   drain_read_merge;
  logic [DATA_W-1:0]      drain_read_merge_data;
  logic                   drain_out_valid;
  logic [DATA_W-1:0]      drain_out_data;
  logic                   drain_free_valid;
  logic [SLOT_W-1:0]      drain_free_slot;
  logic                   merge_write_valid;
  logic [SLOT_W-1:0]      merge_write_slot;
  logic [DATA_W-1:0]      merge_write_data;
  logic                   drop_free_valid;
  logic [SLOT_W-1:0]      drop_free_slot;
  logic                   drop_free_taken;

  cpc_drain_buffer u_drain (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .alloc_valid     (drain_alloc_valid),
    .alloc_take      (drain_alloc_take),
    .alloc_slot      (drain_alloc_slot),
    .free_count      (drain_free_count),
    .write_valid     (drain_write_valid),
    .write_slot      (drain_write_slot),
    .write_data      (drain_write_data),
    .write_be        (drain_write_be),
    .read_valid      (drain_read_valid),
    .read_slot       (drain_read_slot),
    .read_merge      (drain_read_merge),
    .read_merge_data (drain_read_merge_data),
    .read_tag        (8'd0),
    .out_valid       (drain_out_valid),
    .out_data        (drain_out_data),
    .out_be_full     (),
    .out_tag         (),
    .free_valid      (drain_free_valid),
    .free_slot       (drain_free_slot)
  );

  // ---------------------------------------------------------------------------
  // Scope walker and fence counters
  // ---------------------------------------------------------------------------
  logic [SCOPES-1:0]           epoch;
  logic                        snoop_data_pending;
  logic                        park_full;
  logic                        fence_valid;
  logic                        walk_valid;
  logic                        walk_inval;
  logic [SCOPE_W-1:0]          walk_scope;
  logic [L2_TAG_W-1:0]         walk_tag;
  logic                        walk_block;
  logic [1:0]                  write_inc_valid;
  logic [1:0][SCOPE_W-1:0]     write_inc_scope;
  logic [1:0]                  write_inc_epoch;
  logic [1:0]                  write_inc_bound;
  logic [SCOPES-1:0]           walk_active;
  logic [1:0]                  host_dec_valid;
  logic [1:0][SCOPE_W-1:0]     host_dec_scope;
  logic [1:0]                  host_dec_epoch;
  logic [1:0]                  host_dec_bound;
  logic                        walker_cpl_valid;
  logic [1:0]                  walker_cpl_op;
  logic [L2_TAG_W-1:0]         walker_cpl_tag;
  logic                        walker_cpl_taken;

  // Writes count on the fence counters. Recalls count while their entries
  // are live, which the walker reads from the table.
  logic [2:0]                  dec_valid;
  logic [2:0][SCOPE_W-1:0]     dec_scope;
  logic [2:0]                  dec_epoch;
  logic [2:0]                  dec_bound;

  assign dec_valid = {drop_valid, host_dec_valid};
  assign dec_scope = {drop_scope, host_dec_scope};
  assign dec_epoch = {drop_epoch, host_dec_epoch};
  assign dec_bound = {drop_bound, host_dec_bound};

  cpc_scope_walker #(
    .INCS (2),
    .DECS (3)
  ) u_walker (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .epoch            (epoch),
    .inc_valid        (write_inc_valid),
    .inc_scope        (write_inc_scope),
    .inc_epoch        (write_inc_epoch),
    .inc_bound        (write_inc_bound),
    .dec_valid        (dec_valid),
    .dec_scope        (dec_scope),
    .dec_epoch        (dec_epoch),
    .dec_bound        (dec_bound),
    .walk_active      (walk_active),
    .fence_valid      (fence_valid),
    .park_full        (park_full),
    .walk_valid       (walk_valid),
    .walk_inval       (walk_inval),
    .walk_scope       (walk_scope),
    .walk_tag         (walk_tag),
    .walk_block       (walk_block),
    .release_valid    (release_valid),
    .walk_idle        (walk_idle),
    .map_read_valid   (map_read_valid[6:3]),
    .map_read_line    (map_read_line[6:3]),
    .map_read_grant   (map_read_grant[6:3]),
    .map_result_valid (map_result_valid[6:3]),
    .map_result_data  (map_result_data[6:3]),
    .map_update_valid (map_update_valid[6:3]),
    .map_update_data  (map_update_data[6:3]),
    .recall_free      (recall_free_valid[2]),
    .alloc_try        (alloc_try[2]),
    .alloc_valid      (alloc_valid[2]),
    .alloc_line       (alloc_line[2]),
    .alloc_kind       (alloc_kind[2]),
    .alloc_scope      (alloc_scope[2]),
    .alloc_epoch      (alloc_epoch[2]),
    .alloc_owned      (alloc_owned[2]),
    .alloc_pending    (walk_alloc_pending),
    .snoop_data_pending (snoop_data_pending),
    .recall_valid     (recall_valid),
    .recall_scope     (recall_scope),
    .recall_epoch     (recall_epoch),
    .cpl_valid        (walker_cpl_valid),
    .cpl_op           (walker_cpl_op),
    .cpl_tag          (walker_cpl_tag),
    .cpl_taken        (walker_cpl_taken)
  );

  // ---------------------------------------------------------------------------
  // Protocol engines
  // ---------------------------------------------------------------------------
  logic                     read_queue_room;
  logic                     read_queue_push;
  logic [ENTRY_INDEX_W-1:0] read_queue_index;
  logic [1:0]               read_queue_mask;
  logic                     read_queue_fill;
  logic [1:0]               read_queue_kind;
  logic [LINE_ADDR_W-1:0]   queue_line;
  logic                     write_queue_room;
  logic                     write_queue_push;
  logic [ENTRY_INDEX_W-1:0] write_queue_index;
  logic [1:0]               write_queue_mask;

  logic                     evt_to_host_sector;
  logic                     evt_to_l2_sector;
  logic                     evt_snoop;
  logic                     evt_recall;
  logic                     evt_fence;

  logic [2:0]                    host_error_valid;
  logic [2:0][7:0]               host_error_code;
  logic [SECTOR_ADDR_W-1:0]      host_error_addr;
  logic [1:0]                    l2_error_valid;
  logic [1:0][7:0]               l2_error_code;
  logic [1:0][SECTOR_ADDR_W-1:0] l2_error_addr;

  cpc_host_engine u_host_engine (
    .clk                   (core_clk),
    .rst_n                 (core_rst_sync_n),
    .link_up               (link_up),
    .fill_credit_pulse     (fill_credit_return),
    .req_valid             (req_valid),
    .req_ready             (req_ready),
    .req_op                (req_op),
    .req_id                (req_id),
    .req_addr              (req_addr),
    .rsp_valid             (rsp_valid),
    .rsp_ready             (rsp_ready),
    .rsp_op                (rsp_op),
    .rsp_id                (rsp_id),
    .rxd_valid             (rxd_valid),
    .rxd_ready             (rxd_ready),
    .rxd_op                (rxd_op),
    .rxd_id                (rxd_id),
    .rxd_data              (rxd_data),
    .txd_valid             (txd_valid),
    .txd_ready             (txd_ready),
    .txd_op                (txd_op),
    .txd_id                (txd_id),
    .txd_addr              (txd_addr),
    .txd_data              (txd_data),
    .txd_sent              (txd_sent),
    .txd_sent_op           (txd_sent_op),
    .snp_valid             (snp_valid),
    .snp_ready             (snp_ready),
    .snp_op                (snp_op),
    .snp_id                (snp_id),
    .snp_addr              (snp_addr),
    .srsp_valid            (srsp_valid),
    .srsp_ready            (srsp_ready),
    .srsp_op               (srsp_op),
    .srsp_id               (srsp_id),
    .srsp_sent             (srsp_sent),
    .srsp_sent_op          (srsp_sent_op),
    .fill_valid            (fill_valid),
    .fill_ready            (fill_ready),
    .fill_tag              (fill_tag),
    .fill_sector           (fill_sector),
    .fill_data             (fill_data),
    .map_read_valid        ({map_read_valid[2], map_read_valid[0]}),
    .map_read_line         ({map_read_line[2], map_read_line[0]}),
    .map_read_yield        (map_read_yield[0]),
    .map_read_grant        ({map_read_grant[2], map_read_grant[0]}),
    .map_result_valid      ({map_result_valid[2], map_result_valid[0]}),
    .map_result_data       ({map_result_data[2], map_result_data[0]}),
    .map_update_valid      ({map_update_valid[2], map_update_valid[0]}),
    .map_update_data       ({map_update_data[2], map_update_data[0]}),
    .match_line            (match_line[0]),
    .match_req_hit         (match_req_hit[0]),
    .match_req_index       (match_req_index[0]),
    .match_recall_hit      (match_recall_hit[0]),
    .match_recall_index    (match_recall_index[0]),
    .lock_req_valid        (lock_req_valid),
    .lock_req_index        (lock_req_index),
    .lock_recall_valid     (lock_recall_valid),
    .lock_recall_index     (lock_recall_index),
    .lock_req_early        (lock_req_early),
    .lock_recall_early     (lock_recall_early),
    .req_valid_entry       (req_valid_entry),
    .req_line              (req_line),
    .req_kind              (req_kind),
    .req_orphan            (req_orphan),
    .req_phase             (req_phase),
    .req_partial           (req_partial),
    .req_tag               (req_tag),
    .req_scope             (req_scope),
    .req_epoch             (req_epoch),
    .req_bound             (req_bound),
    .req_slot              (req_slot),
    .req_held              (req_held),
    .req_recalled          (req_recalled),
    .txd_candidate_valid   (txd_candidate_valid),
    .txd_candidate_index   (txd_candidate_index),
    .grant_candidate_valid (grant_candidate_valid),
    .grant_candidate_index (grant_candidate_index),
    .issue_valid           (issue_valid),
    .issue_index           (issue_index),
    .issue_sector          (issue_sector),
    .tbl_rxd_valid         (tbl_rxd_valid),
    .tbl_rxd_index         (tbl_rxd_index),
    .tbl_rxd_sector        (tbl_rxd_sector),
    .go_valid              (go_valid),
    .go_index              (go_index),
    .go_sector             (go_sector),
    .cmp_valid             (cmp_valid),
    .cmp_index             (cmp_index),
    .cmp_sector            (cmp_sector),
    .grant_issue_valid     (grant_issue_valid),
    .grant_issue_index     (grant_issue_index),
    .grant_done_valid      (grant_done_valid),
    .grant_done_index      (grant_done_index),
    .grant_done_mask       (grant_done_mask),
    .merge_done_valid      (merge_done_valid),
    .merge_done_index      (merge_done_index),
    .merge_done_sector     (merge_done_sector),
    .txd_pick_valid        (txd_pick_valid),
    .txd_pick_index        (txd_pick_index),
    .txd_pick_sector       (txd_pick_sector),
    .snoop_take_valid      (snoop_take_valid),
    .snoop_take_index      (snoop_take_index),
    .snoop_take_sector     (snoop_take_sector),
    .answers_settled       (answers_settled),
    .recall_valid          (recall_valid),
    .recall_line           (recall_line),
    .recall_state          (recall_state),
    .recall_slot           (recall_slot),
    .recall_snoop_id       (recall_snoop_id),
    .recall_answer_pending (recall_answer_pending),
    .recall_answer_data    (recall_answer_data),
    .recall_pending        (recall_pending),
    .recall_free           (recall_free_valid[0]),
    .recall_count          (recall_count),
    .alloc_try             (alloc_try[0]),
    .alloc_valid           (alloc_valid[0]),
    .alloc_line            (alloc_line[0]),
    .alloc_scope           (alloc_scope[0]),
    .alloc_epoch           (alloc_epoch[0]),
    .alloc_owned           (alloc_owned[0]),
    .alloc_hold_sector     (alloc_hold_sector),
    .alloc_hold_id         (alloc_hold_id),
    .alloc_pending         (alloc_pending),
    .alloc_entry           (alloc_entry),
    .snoop_recall_try      (snoop_recall_try),
    .snoop_recall_valid    (snoop_recall_valid),
    .snoop_recall_index    (snoop_recall_index),
    .snoop_recall_sector   (snoop_recall_sector),
    .snoop_recall_id       (snoop_recall_id),
    .answer_taken_valid    (answer_taken_valid),
    .answer_taken_index    (answer_taken_index),
    .answer_taken_sector   (answer_taken_sector),
    .answer_tie_valid      (answer_tie_valid),
    .answer_tie_index      (answer_tie_index),
    .answer_tie_sector     (answer_tie_sector),
    .recall_pick_valid     (recall_pick_valid),
    .recall_pick_index     (recall_pick_index),
    .recall_pick_sector    (recall_pick_sector),
    .evict_sent_valid      (evict_sent_valid),
    .evict_sent_index      (evict_sent_index),
    .evict_sent_sector     (evict_sent_sector),
    .recall_cmp_valid      (recall_cmp_valid),
    .recall_cmp_index      (recall_cmp_index),
    .recall_cmp_sector     (recall_cmp_sector),
    .read_queue_room       (read_queue_room),
    .read_queue_push       (read_queue_push),
    .read_queue_index      (read_queue_index),
    .read_queue_mask       (read_queue_mask),
    .read_queue_fill       (read_queue_fill),
    .queue_line            (queue_line),
    .read_queue_kind       (read_queue_kind),
    .write_queue_room      (write_queue_room),
    .write_queue_push      (write_queue_push),
    .write_queue_index     (write_queue_index),
    .write_queue_mask      (write_queue_mask),
    .drain_read_valid      (drain_read_valid),
    .drain_read_slot       (drain_read_slot),
    .drain_read_merge      (drain_read_merge),
    .drain_read_merge_data (drain_read_merge_data),
    .drain_out_valid       (drain_out_valid),
    .drain_out_data        (drain_out_data),
    .drain_free_valid      (drain_free_valid),
    .drain_free_slot       (drain_free_slot),
    .drop_free_valid       (drop_free_valid),
    .drop_free_slot        (drop_free_slot),
    .drop_free_taken       (drop_free_taken),
    .merge_write_valid     (merge_write_valid),
    .merge_write_slot      (merge_write_slot),
    .merge_write_data      (merge_write_data),
    .epoch                 (epoch),
    .dec_valid             (host_dec_valid),
    .dec_scope             (host_dec_scope),
    .dec_epoch             (host_dec_epoch),
    .dec_bound             (host_dec_bound),
    .snoop_data_pending    (snoop_data_pending),
    .evt_to_host_sector    (evt_to_host_sector),
    .evt_to_l2_sector      (evt_to_l2_sector),
    .evt_snoop             (evt_snoop),
    .error_valid           (host_error_valid),
    .error_code            (host_error_code),
    .error_addr            (host_error_addr)
  );

  cpc_l2_engine u_l2_engine (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .link_up            (link_up),
    .link_lost          (link_lost),
    .release_done       (release_done),
    .cmd_valid          (cmd_valid),
    .cmd_ready          (cmd_ready),
    .cmd_op             (cmd_op),
    .cmd_tag            (cmd_tag),
    .cmd_addr           (cmd_addr),
    .cmd_scope          (cmd_scope),
    .wd_valid           (wd_valid),
    .wd_ready           (wd_ready),
    .wd_data            (wd_data),
    .wd_be              (wd_be),
    .wd_be_full         (wd_be_full),
    .rcl_valid          (rcl_valid),
    .rcl_ready          (rcl_ready),
    .rcl_id             (rcl_id),
    .rcl_addr           (rcl_addr),
    .rcd_valid          (rcd_valid),
    .rcd_ready          (rcd_ready),
    .rcd_op             (rcd_op),
    .rcd_id             (rcd_id),
    .rcd_sector         (rcd_sector),
    .rcd_data           (rcd_data),
    .rcd_be             (rcd_be),
    .rcd_be_full        (rcd_be_full),
    .cpl_valid          (cpl_valid),
    .cpl_ready          (cpl_ready),
    .cpl_op             (cpl_op),
    .cpl_tag            (cpl_tag),
    .cpl_error          (cpl_error),
    .map_read_valid     (map_read_valid[1]),
    .map_read_line      (map_read_line[1]),
    .map_read_yield     (map_read_yield[1]),
    .map_read_grant     (map_read_grant[1]),
    .map_result_valid   (map_result_valid[1]),
    .map_result_data    (map_result_data[1]),
    .map_update_valid   (map_update_valid[1]),
    .map_update_data    (map_update_data[1]),
    .match_line         (match_line[1]),
    .match_claim        (match_claim),
    .match_req_hit      (match_req_hit[1]),
    .match_req_index    (match_req_index[1]),
    .match_recall_hit   (match_recall_hit[1]),
    .match_recall_index (match_recall_index[1]),
    .req_kind           (req_kind),
    .req_phase          (req_phase),
    .req_free_valid     (req_free_valid),
    .req_free_index     (req_free_index),
    .reuse_valid        (reuse_valid),
    .reuse_index        (reuse_index),
    .req_count          (req_count),
    .tbl_cmd_try        (tbl_cmd_try),
    .tbl_cmd_try_alloc  (tbl_cmd_try_alloc),
    .tbl_cmd_try_mask   (tbl_cmd_try_mask),
    .tbl_cmd_valid      (tbl_cmd_valid),
    .tbl_cmd_alloc      (tbl_cmd_alloc),
    .tbl_cmd_index      (tbl_cmd_index),
    .tbl_cmd_line       (tbl_cmd_line),
    .tbl_cmd_kind       (tbl_cmd_kind),
    .tbl_cmd_mask       (tbl_cmd_mask),
    .tbl_cmd_phase      (tbl_cmd_phase),
    .tbl_cmd_partial    (tbl_cmd_partial),
    .tbl_cmd_tag        (tbl_cmd_tag),
    .tbl_cmd_scope      (tbl_cmd_scope),
    .tbl_cmd_epoch      (tbl_cmd_epoch),
    .tbl_cmd_bound      (tbl_cmd_bound),
    .tbl_cmd_slot       (tbl_cmd_slot),
    .recall_valid       (recall_valid),
    .recall_line        (recall_line),
    .recall_send        (recall_send),
    .recall_state       (recall_state),
    .recall_wait        (recall_wait),
    .recall_asked       (recall_asked),
    .recall_answer_open (recall_answer_open),
    .recall_free        (recall_free_valid[1]),
    .alloc_try          (alloc_try[1]),
    .alloc_valid        (alloc_valid[1]),
    .alloc_line         (alloc_line[1]),
    .alloc_scope        (alloc_scope[1]),
    .alloc_epoch        (alloc_epoch[1]),
    .alloc_owned        (alloc_owned[1]),
    .recall_sent_valid  (recall_sent_valid),
    .recall_sent_index  (recall_sent_index),
    .tbl_rcd_valid      (tbl_rcd_valid),
    .tbl_rcd_index      (tbl_rcd_index),
    .tbl_rcd_sector     (tbl_rcd_sector),
    .tbl_rcd_data       (tbl_rcd_data),
    .tbl_rcd_slot       (tbl_rcd_slot),
    .handover_valid     (handover_valid),
    .handover_index     (handover_index),
    .handover_slot      (handover_slot),
    .handed_release     (handed_release),
    .read_queue_room    (read_queue_room),
    .read_queue_push    (read_queue_push),
    .read_queue_index   (read_queue_index),
    .read_queue_mask    (read_queue_mask),
    .read_queue_fill    (read_queue_fill),
    .read_queue_kind    (read_queue_kind),
    .queue_line         (queue_line),
    .write_queue_room   (write_queue_room),
    .write_queue_push   (write_queue_push),
    .write_queue_index  (write_queue_index),
    .write_queue_mask   (write_queue_mask),
    .drain_alloc_valid  (drain_alloc_valid),
    .drain_alloc_slot   (drain_alloc_slot),
    .drain_free_count   (drain_free_count),
    .drain_alloc_take   (drain_alloc_take),
    .drain_write_valid  (drain_write_valid),
    .drain_write_slot   (drain_write_slot),
    .drain_write_data   (drain_write_data),
    .drain_write_be     (drain_write_be),
    .drop_free_valid    (drop_free_valid),
    .drop_free_slot     (drop_free_slot),
    .drop_free_taken    (drop_free_taken),
    .merge_write_valid  (merge_write_valid),
    .merge_write_slot   (merge_write_slot),
    .merge_write_data   (merge_write_data),
    .epoch              (epoch),
    .walk_active        (walk_active),
    .park_full          (park_full),
    .walk_block         (walk_block),
    .fence_valid        (fence_valid),
    .walk_valid         (walk_valid),
    .walk_inval         (walk_inval),
    .walk_scope         (walk_scope),
    .walk_tag           (walk_tag),
    .walk_idle          (walk_idle),
    .release_valid      (release_valid),
    .inc_valid          (write_inc_valid),
    .inc_scope          (write_inc_scope),
    .inc_epoch          (write_inc_epoch),
    .inc_bound          (write_inc_bound),
    .walker_cpl_valid   (walker_cpl_valid),
    .walker_cpl_op      (walker_cpl_op),
    .walker_cpl_tag     (walker_cpl_tag),
    .walker_cpl_taken   (walker_cpl_taken),
    .evt_recall         (evt_recall),
    .evt_fence          (evt_fence),
    .error_valid        (l2_error_valid),
    .error_code         (l2_error_code),
    .error_addr         (l2_error_addr)
  );

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------
  logic [2:0]               evt_error_count;
  logic [7:0]               evt_error_code;
  logic [SECTOR_ADDR_W-1:0] evt_error_addr;
  logic [31:0]              cfg_control;
  logic                     access_valid;
  logic                     access_write;
  logic [4:0]               access_index;
  logic [31:0]              access_wdata;
  logic                     access_done;
  logic                     access_error;
  logic [31:0]              access_rdata;
  logic                     core_available;
  logic                     core_in_reset;
  logic                     error_pending;

  // The engines' error outputs are registered as they come, because the
  // error decode sits at the end of their longest decisions. CONTROL bit n
  // masks error code n in the second register.
  localparam int ERROR_SOURCES = 5;

  logic [ERROR_SOURCES-1:0]                    error_q;
  logic [2:0][SECTOR_ADDR_W-1:0]               error_addr_q;
  logic [ERROR_SOURCES-1:0][SECTOR_ADDR_W-1:0] source_addr;

  // Sources in capture order: l2_cmd, l2_rcd, host_rsp, host_rxd, host_snp.
  // host_rsp and host_rxd carry no address.
  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      error_q <= '0;
    end else begin
      error_q <= {host_error_valid, l2_error_valid};
    end
  end

  always_ff @(posedge core_clk) begin
    error_addr_q <= {host_error_addr, l2_error_addr};
  end

  assign source_addr = {error_addr_q[2], {(2 * SECTOR_ADDR_W){1'b0}}, error_addr_q[1:0]};

  // Error codes
  // Each source reports one to three codes, so only the bits that tell them
  // apart are registered and the code is rebuilt after the register
  logic                          command_code_q;
  logic [1:0]                    recall_code_q;
  logic                          data_code_q;
  logic [ERROR_SOURCES-1:0][7:0] error_code;

  always_ff @(posedge core_clk) begin
    command_code_q <= l2_error_code[0][1];
    recall_code_q  <= {l2_error_code[1][2], l2_error_code[1][0]};
    data_code_q    <= host_error_code[1][3];
  end

  always_comb begin
    error_code[0] = command_code_q ? ERR_CMD_OP : ERR_PARTIAL_WRITE;
    error_code[1] = ERR_PARTIAL_RECALL;
    if (recall_code_q[1]) begin
      error_code[1] = recall_code_q[0] ? ERR_RCD_NOT_OWNED : ERR_RCD_UNEXPECTED;
    end
    error_code[2] = ERR_RSP_UNEXPECTED;
    error_code[3] = data_code_q ? ERR_RXD_SHARED_OWN : ERR_RXD_UNEXPECTED;
    error_code[4] = ERR_SNP_OP;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst_sync_n) begin
      assert (!l2_error_valid[0] || l2_error_code[0] inside {ERR_PARTIAL_WRITE, ERR_CMD_OP})
        else $error("l2_cmd error code %0h has no compact form", l2_error_code[0]);
      assert (!l2_error_valid[1] || l2_error_code[1] inside {ERR_PARTIAL_RECALL, ERR_RCD_UNEXPECTED, ERR_RCD_NOT_OWNED})
        else $error("l2_rcd error code %0h has no compact form", l2_error_code[1]);
      assert (!host_error_valid[0] || host_error_code[0] == ERR_RSP_UNEXPECTED)
        else $error("host_rsp error code %0h has no compact form", host_error_code[0]);
      assert (!host_error_valid[1] || host_error_code[1] inside {ERR_RXD_UNEXPECTED, ERR_RXD_SHARED_OWN})
        else $error("host_rxd error code %0h has no compact form", host_error_code[1]);
      assert (!host_error_valid[2] || host_error_code[2] == ERR_SNP_OP)
        else $error("host_snp error code %0h has no compact form", host_error_code[2]);
    end
  end

  // Every unmasked error counts, and the first in source order is captured
  logic [ERROR_SOURCES-1:0] error_unmasked;
  logic [2:0]               error_count;
  logic [7:0]               first_error_code;
  logic [SECTOR_ADDR_W-1:0] first_error_addr;

  always_comb begin
    error_count      = '0;
    first_error_code = ERR_NONE;
    first_error_addr = '0;
    for (int source = ERROR_SOURCES - 1; source >= 0; source--) begin
      error_unmasked[source] = error_q[source]
                               && !(error_code[source] < 8'd32 && cfg_control[error_code[source][4:0]]);
      error_count            = error_count + 3'(error_unmasked[source]);
      if (error_unmasked[source]) begin
        first_error_code = error_code[source];
        first_error_addr = source_addr[source];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      evt_error_count <= '0;
    end else begin
      evt_error_count <= error_count;
    end
  end

  always_ff @(posedge core_clk) begin
    evt_error_code <= first_error_code;
    evt_error_addr <= first_error_addr;
  end

  cpc_regs u_regs (
    .clk            (fabric_clk),
    .rst_n          (fabric_rst_sync_n),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_irq        (ahb_irq),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_index   (access_index),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_error   (access_error),
    .access_rdata   (access_rdata),
    .core_available (core_available),
    .core_in_reset  (core_in_reset),
    .error_pending  (error_pending)
  );

  cpc_reg_cdc u_reg_cdc (
    .fabric_clk         (fabric_clk),
    .fabric_rst_n       (fabric_rst_sync_n),
    .access_valid       (access_valid),
    .access_write       (access_write),
    .access_index       (access_index),
    .access_wdata       (access_wdata),
    .access_done        (access_done),
    .access_error       (access_error),
    .access_rdata       (access_rdata),
    .core_available     (core_available),
    .core_in_reset      (core_in_reset),
    .error_pending      (error_pending),
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_sync_n),
    .cfg_control        (cfg_control),
    .cfg_error_clear    (),
    .cfg_counter_clear  (),
    .evt_to_host_sector (evt_to_host_sector),
    .evt_to_l2_sector   (evt_to_l2_sector),
    .evt_snoop          (evt_snoop),
    .evt_recall         (evt_recall),
    .evt_fence          (evt_fence),
    .evt_error_count    (evt_error_count),
    .evt_error_code     (evt_error_code),
    .evt_error_addr     (evt_error_addr),
    .stat_table_count   (req_count),
    .stat_recall_count  (recall_count),
    .stat_drain_free    (drain_free_count),
    .stat_map_ready     (map_ready),
    .stat_link_up       (link_up)
  );

endmodule
