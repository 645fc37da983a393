// =============================================================================
// cpc_tb_pkg.sv
// Message records of the testbench agents
// =============================================================================

package cpc_tb_pkg;

  import cpc_ref_pkg::*;

  // One message that the home sends to the converter
  class host_message;
    int      op;
    int      id;
    sector_t sector;
    data_t   data;
    longint  due;
    bit      from_memory;
    bit      probe;
  endclass

  // One request that the home holds for the converter
  class host_request;
    int      op;
    int      id;
    sector_t sector;
    longint  accepted;
    bit      go_sent;
  endclass

  // One snoop on behalf of another host agent
  class host_snoop;
    int      op;
    int      id;
    sector_t sector;
    longint  due;
    longint  delivered;
    longint  answered;
    int      answer;
    bit      answer_seen;
    bit      data_seen;
    bit      timed;
    bit      timed_plain;
    bit      owned;
    int      recall_open;
    longint  recall_end;
    longint  taken;
    string   crossed[$];
  endclass

  // One beat of write data on l2_wd
  class l2_write_beat;
    data_t   data;
    mask_t   mask;
  endclass

  // One command that the L2 sends, with its write data (two beats for a
  // line write)
  class l2_command;
    int      op;
    int      tag;
    sector_t sector;
    int      scope;
    data_t   data;
    mask_t   mask;
    data_t   data_high;
    mask_t   mask_high;
    longint  due;
    cpc_command record;
  endclass

  // One recall response beat. The last beat of a RECALL frees its ID.
  class l2_recall_beat;
    int      op;
    int      id;
    bit      sector_bit;
    bit      last;
    data_t   data;
    mask_t   mask;
  endclass

endpackage
