// =============================================================================
// cpc_ref_model.sv
// Transaction-level reference model of the converter
// =============================================================================

package cpc_ref_pkg;

  typedef logic [33:0]  sector_t;
  typedef logic [32:0]  line_t;
  typedef logic [511:0] data_t;
  typedef logic [63:0]  mask_t;

  // Directory state of one sector as the home sees the converter, and
  // permission of one sector as the L2 holds it.
  typedef enum int {GRANT_NONE, GRANT_SHARED, GRANT_OWNED} grant_e;

  typedef enum int {
    OP_READ,
    OP_READ_OWN,
    OP_WRITE,
    OP_FLUSH,
    OP_INVAL,
    OP_FENCE,
    OP_WRITE_BACK
  } command_e;

  typedef enum int {
    OP_WRITE_DONE,
    OP_FLUSH_DONE,
    OP_INVAL_DONE,
    OP_FENCE_DONE
  } done_e;

  typedef enum int {
    HOST_WR_DATA,
    HOST_WB,
    HOST_SNP_DATA
  } host_write_e;

  function automatic string command_name(command_e op);
    case (op)
      OP_READ:     return "READ";
      OP_READ_OWN: return "READ_OWN";
      OP_WRITE:    return "WRITE";
      OP_FLUSH:    return "FLUSH";
      OP_INVAL:    return "INVAL";
      OP_WRITE_BACK: return "WRITE_BACK";
      default:     return "FENCE";
    endcase
  endfunction

  function automatic string done_name(done_e op);
    case (op)
      OP_WRITE_DONE: return "WRITE_DONE";
      OP_FLUSH_DONE: return "FLUSH_DONE";
      OP_INVAL_DONE: return "INVAL_DONE";
      default:    return "FENCE_DONE";
    endcase
  endfunction

  function automatic done_e done_for(command_e op);
    case (op)
      OP_WRITE:      return OP_WRITE_DONE;
      OP_WRITE_BACK: return OP_WRITE_DONE;
      OP_FLUSH:      return OP_FLUSH_DONE;
      OP_INVAL:      return OP_INVAL_DONE;
      default:       return OP_FENCE_DONE;
    endcase
  endfunction

  // Bytes of update whose enable is set replace those of base
  function automatic data_t merge(data_t base, data_t update, mask_t mask);
    data_t result;
    result = base;
    for (int i = 0; i < 64; i++) begin
      if (mask[i]) begin
        result[8*i +: 8] = update[8*i +: 8];
      end
    end
    return result;
  endfunction

  // Power-on host memory, a fixed pattern of the sector address
  function automatic data_t initial_value(sector_t sector);
    data_t   value;
    logic [31:0] word;
    word = {sector[31:0]} ^ 32'h5a5a_0000;
    for (int i = 0; i < 16; i++) begin
      word = word * 32'd1664525 + 32'd1013904223 + {30'd0, sector[33:32]};
      value[32*i +: 32] = word;
    end
    return value;
  endfunction

  // ---------------------------------------------------------------------------
  // Records
  // ---------------------------------------------------------------------------

  // One predicted write of a sector into host memory. A write command, an L2
  // store to an owned line (seen only when recalled) and another host agent's
  // store all make one.
  class cpc_write;
    int unsigned seq;
    sector_t     sector;
    data_t       data;
    int          scope;
    bit          local_store;
    bit          l2_store;
    bit          landed;
    bit          completed;
    bit          superseded;
    longint      issued;
    longint      finished;
    host_write_e sent_as;
    longint      transfer;
  endclass

  class cpc_command;
    command_e    op;
    int          tag;
    sector_t     sector;
    int          scope;
    longint      issued;
    data_t       data;
    mask_t       mask;
    bit          expect_error;
    bit          fill_seen[2];
    data_t       fill_old[2];
    bit          done;
    longint      completed;
    cpc_write    write;
    cpc_write    write_high;
    cpc_write    fence_waits[$];
  endclass

  // A write that a FENCE waited for and that was still in the host port at
  // FENCE_DONE
  class cpc_fence_late;
    cpc_command  fence;
    cpc_write    write;
    longint      last_transfer;
  endclass

  // ---------------------------------------------------------------------------
  // Model
  // ---------------------------------------------------------------------------

  class cpc_ref_model;

    int unsigned failures;
    int unsigned checks;
    longint      now;
    string       test_name;

    int unsigned write_seq;

    // The coherent value of a sector is what a read must return, and the
    // host value what the home's memory holds. Undefined marks sectors whose
    // latest value was lost to a reset.
    data_t       coherent[sector_t];
    data_t       host[sector_t];
    bit          undefined[sector_t];
    cpc_write    pending[sector_t][$];
    cpc_write    all_writes[$];

    grant_e      home_grant[sector_t];
    grant_e      l2_grant[sector_t];
    int          line_scope[line_t];

    cpc_command  commands[int];
    cpc_write    writeback_waiting[int][$];
    int          host_writes_dropped;

    longint        host_transfers;
    cpc_fence_late fence_late[$];

    function new();
      failures = 0;
      checks = 0;
      write_seq = 0;
      now = 0;
    endfunction

    function void fail(string reason);
      failures++;
      $display("BENCH FAIL %s cycle %0d: %s", test_name, now, reason);
    endfunction

    function string hex_sector(sector_t sector);
      return $sformatf("%09h", {sector, 6'd0});
    endfunction

    // -------------------------------------------------------------------------
    // Memory views
    // -------------------------------------------------------------------------

    function data_t value(sector_t sector);
      if (coherent.exists(sector)) begin
        return coherent[sector];
      end
      return initial_value(sector);
    endfunction

    function data_t host_value(sector_t sector);
      if (host.exists(sector)) begin
        return host[sector];
      end
      return initial_value(sector);
    endfunction

    function grant_e home_view(sector_t sector);
      if (home_grant.exists(sector)) begin
        return home_grant[sector];
      end
      return GRANT_NONE;
    endfunction

    function grant_e l2_view(sector_t sector);
      if (l2_grant.exists(sector)) begin
        return l2_grant[sector];
      end
      return GRANT_NONE;
    endfunction

    // Writes that must still reach host memory
    function bit writes_open();
      for (int i = all_writes.size() - 1; i >= 0; i--) begin
        if (!all_writes[i].landed && !all_writes[i].superseded && !all_writes[i].local_store
            && !undefined.exists(all_writes[i].sector)) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // -------------------------------------------------------------------------
    // Ownership
    // -------------------------------------------------------------------------

    // The L2 may hold a sector with ownership only while the home lists the
    // converter as its owner.
    function void check_owner(sector_t sector, string event_name);
      checks++;
      if (l2_view(sector) == GRANT_OWNED && home_view(sector) != GRANT_OWNED) begin
        fail($sformatf("two owners of sector %s after %s: the L2 holds it owned, the home lists the converter as %s",
                       hex_sector(sector), event_name, home_view(sector).name()));
      end
    endfunction

    function void set_home_grant(sector_t sector, grant_e grant, string event_name);
      home_grant[sector] = grant;
      check_owner(sector, event_name);
    endfunction

    function void set_l2_grant(sector_t sector, grant_e grant, string event_name);
      l2_grant[sector] = grant;
      check_owner(sector, event_name);
    endfunction

    // -------------------------------------------------------------------------
    // Commands from the L2
    // -------------------------------------------------------------------------

    function cpc_command command_issued(command_e op, int tag, sector_t sector, int scope);
      cpc_command command;
      if (commands.exists(tag)) begin
        fail($sformatf("bench reused L2 tag %0d while it is outstanding", tag));
      end
      command = new();
      command.op = op;
      command.tag = tag;
      command.sector = sector;
      command.scope = scope;
      command.issued = now;
      command.fill_old[0] = value({sector[33:1], 1'b0});
      command.fill_old[1] = value({sector[33:1], 1'b1});
      commands[tag] = command;
      if (op == OP_READ_OWN) begin
        line_scope[sector[33:1]] = scope;
      end
      if (op == OP_FLUSH) begin
        flush_issued(command);
      end
      if (op == OP_FENCE) begin
        fence_issued(command);
      end
      return command;
    endfunction

    // A write changes the coherent value in L2 command order. A partial
    // WRITE_BACK of an owned sector is a protocol error and leaves memory
    // unchanged. A WRITE_BACK whose data already left with a recall answer is
    // dropped by the converter, so its predicted write lands exactly once.
    function void write_issued(cpc_command command, data_t data, mask_t mask, bit owned);
      cpc_write write;
      command.data = data;
      command.mask = mask;
      if (owned && mask != '1) begin
        command.expect_error = 1;
        return;
      end
      write = new_write(command.sector, merge(value(command.sector), data, mask), command.scope);
      command.write = write;
    endfunction

    function void open_sector(sector_t sector);
      if (!pending.exists(sector)) begin
        pending[sector] = {};
      end
    endfunction

    // A line write is two sector writes under one tag, with one completion
    // that carries the error of either sector.
    function void line_write_issued(cpc_command command, data_t data_low, mask_t mask_low, bit owned_low,
                                    data_t data_high, mask_t mask_high, bit owned_high);
      sector_t sector;
      sector = {command.sector[33:1], 1'b0};
      command.sector = sector;
      write_issued(command, data_low, mask_low, owned_low);
      if (owned_high && mask_high != '1) begin
        command.expect_error = 1;
        return;
      end
      command.write_high = new_write({sector[33:1], 1'b1}, merge(value({sector[33:1], 1'b1}), data_high, mask_high),
                                     command.scope);
    endfunction

    function cpc_write new_write(sector_t sector, data_t data, int scope);
      cpc_write write;
      write = new();
      write.seq = ++write_seq;
      write.transfer = -1;
      write.sector = sector;
      write.data = data;
      write.scope = scope;
      write.issued = now;
      coherent[sector] = data;
      if (undefined.exists(sector)) begin
        undefined.delete(sector);
      end
      pending[sector].push_back(write);
      all_writes.push_back(write);
      return write;
    endfunction

    // A store by the L2 into a sector that it owns. It reaches the host only
    // through a recall.
    function void local_store(sector_t sector, data_t data);
      cpc_write write;
      int scope;
      scope = line_scope.exists(sector[33:1]) ? line_scope[sector[33:1]] : -1;
      open_sector(sector);
      for (int i = 0; i < pending[sector].size(); i++) begin
        if (pending[sector][i].local_store) begin
          pending[sector][i].superseded = 1;
          pending[sector][i].completed = 1;
          pending[sector].delete(i);
          i--;
        end
      end
      write = new_write(sector, data, scope);
      write.local_store = 1;
      write.l2_store = 1;
    endfunction

    // A store by another host agent, made at the home after a snoop took the
    // sector from the converter.
    function void host_store(sector_t sector, data_t data);
      coherent[sector] = data;
      host[sector] = data;
      if (undefined.exists(sector)) begin
        undefined.delete(sector);
      end
    endfunction

    // A store whose recall data the converter refused as a protocol error is
    // lost, and the sector keeps its host value.
    function void drop_local(sector_t sector);
      open_sector(sector);
      for (int i = 0; i < pending[sector].size(); i++) begin
        if (pending[sector][i].local_store) begin
          pending[sector][i].superseded = 1;
          pending[sector][i].completed = 1;
          pending[sector].delete(i);
          i--;
        end
      end
      coherent[sector] = host_value(sector);
    endfunction

    // -------------------------------------------------------------------------
    // Host memory writes
    // -------------------------------------------------------------------------

    // Every data write that the home applies must match the oldest predicted
    // write of that sector. Writes to one sector reach the host in command
    // order, and only an L2 store to an owned line may be replaced by a newer
    // value before it leaves, even after a FLUSH has claimed it. A
    // write-back completes only at its CMP, and so do the stores it replaces.
    function void host_data(host_write_e kind, sector_t sector, data_t data, int id = -1);
      int index;
      data_t previous;
      checks++;
      previous = host_value(sector);
      host[sector] = data;
      open_sector(sector);
      index = -1;
      for (int i = 0; i < pending[sector].size() && index < 0; i++) begin
        if (pending[sector][i].data == data) begin
          index = i;
        end else if (!pending[sector][i].l2_store) begin
          break;
        end
      end
      if (index < 0) begin
        // The same data again, as SNP_DATA for a write-back already sent
        if (undefined.exists(sector) || data == previous) begin
          return;
        end
        if (pending[sector].size() != 0) begin
          fail($sformatf("%s to sector %s: data %h... is not the oldest pending write %0d (%h...)",
                         kind.name(), hex_sector(sector), data[511:448], pending[sector][0].seq,
                         pending[sector][0].data[511:448]));
        end else if (data != value(sector)) begin
          data_t expected;
          expected = value(sector);
          fail($sformatf("%s to sector %s: data %h... predicted by no write, memory holds %h...",
                         kind.name(), hex_sector(sector), data[511:448], expected[511:448]));
        end
        return;
      end
      for (int i = 0; i <= index; i++) begin
        cpc_write write;
        write = pending[sector].pop_front();
        write.landed = 1;
        write.sent_as = kind;
        write.transfer = host_transfers;
        if (i < index) begin
          write.superseded = 1;
        end
        if (kind == HOST_WB) begin
          writeback_waiting[id].push_back(write);
        end else begin
          write.completed = 1;
          write.finished = now;
        end
      end

      // A following write of the same data is satisfied by this one too
      while (pending[sector].size() != 0 && pending[sector][0].data == data) begin
        cpc_write write;
        write = pending[sector].pop_front();
        write.landed = 1;
        write.sent_as = kind;
        write.transfer = host_transfers;
        if (kind == HOST_WB) begin
          writeback_waiting[id].push_back(write);
        end else begin
          write.completed = 1;
          write.finished = now;
        end
      end
    endfunction

    function void host_complete(int id);
      cpc_write waiting[$];
      if (!writeback_waiting.exists(id)) begin
        return;
      end
      waiting = writeback_waiting[id];
      foreach (waiting[i]) begin
        waiting[i].completed = 1;
        waiting[i].finished = now;
      end
      writeback_waiting.delete(id);
    endfunction

    // The home drops a write-back from an agent that it no longer lists as
    // owner. A write lost that way is caught at the end of the run.
    function void host_data_dropped();
      host_writes_dropped++;
    endfunction

    // -------------------------------------------------------------------------
    // Fills and completions
    // -------------------------------------------------------------------------

    function void fill(int tag, bit sector_bit, data_t data);
      cpc_command command;
      sector_t sector;
      checks++;
      if (!commands.exists(tag)) begin
        fail($sformatf("fill with tag %0d, which no READ is waiting for", tag));
        return;
      end
      command = commands[tag];
      if (command.op != OP_READ && command.op != OP_READ_OWN) begin
        fail($sformatf("fill with tag %0d of a %s", tag, command_name(command.op)));
        return;
      end
      if (command.fill_seen[sector_bit]) begin
        fail($sformatf("second fill of sector %0d for tag %0d", sector_bit, tag));
        return;
      end
      command.fill_seen[sector_bit] = 1;
      sector = {command.sector[33:1], sector_bit};
      if (undefined.exists(sector)) begin
        return;
      end
      if (data != command.fill_old[sector_bit] && data != value(sector)) begin
        data_t expected;
        expected = value(sector);
        fail($sformatf("fill of sector %s for tag %0d: data %h..., expected %h...",
                       hex_sector(sector), tag, data[511:448], expected[511:448]));
      end
    endfunction

    function bit fills_complete(int tag);
      if (!commands.exists(tag)) begin
        return 0;
      end
      return commands[tag].fill_seen[0] && commands[tag].fill_seen[1];
    endfunction

    // Returns the command retired by the completion, or null.
    function cpc_command completion(done_e op, int tag, bit error);
      cpc_command command;
      checks++;
      if (!commands.exists(tag)) begin
        fail($sformatf("%s with tag %0d, which no command is waiting for", done_name(op), tag));
        return null;
      end
      command = commands[tag];
      if (command.op == OP_READ || command.op == OP_READ_OWN || done_for(command.op) != op) begin
        fail($sformatf("%s with tag %0d of a %s", done_name(op), tag, command_name(command.op)));
        return null;
      end
      if (error != command.expect_error) begin
        fail($sformatf("%s for tag %0d (sector %s) with error %0d, expected %0d",
                       done_name(op), tag, hex_sector(command.sector), error, command.expect_error));
      end
      if (op == OP_FENCE_DONE) begin
        fence_check(command);
      end
      command.done = 1;
      command.completed = now;
      commands.delete(tag);
      return command;
    endfunction

    function void read_retired(int tag);
      if (commands.exists(tag)) begin
        commands.delete(tag);
      end
    endfunction

    // -------------------------------------------------------------------------
    // Fences
    // -------------------------------------------------------------------------

    // Stores to owned lines of a flushed scope join the scope's writes, so a
    // later FENCE of that scope waits for their recall data too.
    function void flush_issued(cpc_command flush);
      foreach (all_writes[i]) begin
        if (!all_writes[i].landed && !all_writes[i].superseded && all_writes[i].local_store
            && all_writes[i].scope == flush.scope) begin
          all_writes[i].local_store = 0;
          flush.fence_waits.push_back(all_writes[i]);
        end
      end
    endfunction

    function void fence_issued(cpc_command fence);
      foreach (all_writes[i]) begin
        if (!all_writes[i].completed && !all_writes[i].superseded && !all_writes[i].local_store
            && all_writes[i].scope == fence.scope) begin
          fence.fence_waits.push_back(all_writes[i]);
        end
      end
    endfunction

    // Latest host completion among the writes of a scope that the L2 sent
    // before the given cycle
    function longint last_completion(int scope, longint sent_before);
      longint last;
      last = -1;
      foreach (all_writes[i]) begin
        if (all_writes[i].scope == scope && all_writes[i].issued < sent_before && all_writes[i].completed
            && all_writes[i].finished > last) begin
          last = all_writes[i].finished;
        end
      end
      return last;
    endfunction

    // A write completes for a FENCE once its WR_DATA has left the drain
    // buffer, and the host port can still hold two host_txd messages at
    // FENCE_DONE. An awaited write not yet complete must therefore leave as
    // WR_DATA among the next two host_txd transfers. A WB that has been sent
    // but lacks its CMP fails at once.
    function void fence_check(cpc_command fence);
      foreach (fence.fence_waits[i]) begin
        cpc_write write;
        write = fence.fence_waits[i];
        checks++;
        if (write.completed || undefined.exists(write.sector)) begin
          continue;
        end
        if (write.landed) begin
          fence_fail(fence, write, ", its WB has no CMP");
        end else begin
          cpc_fence_late late;
          late = new();
          late.fence = fence;
          late.write = write;
          late.last_transfer = host_transfers + 2;
          fence_late.push_back(late);
        end
      end
    endfunction

    function void fence_fail(cpc_command fence, cpc_write write, string detail);
      fail($sformatf("FENCE_DONE of scope %0d (tag %0d) before write %0d to sector %s reached the host%s",
                     fence.scope, fence.tag, write.seq, hex_sector(write.sector), detail));
    endfunction

    // Called for every host_txd transfer, before the home takes it
    function void host_transfer();
      host_transfers++;
    endfunction

    // Called after the home has taken a host_txd transfer, and at the end of
    // a run with at_end set
    function void fence_port_check(bit at_end = 0);
      for (int i = 0; i < fence_late.size(); i++) begin
        cpc_fence_late late;
        cpc_write write;
        late = fence_late[i];
        write = late.write;
        if (undefined.exists(write.sector) || write.superseded && !write.landed) begin
          fence_late.delete(i);
          i--;
          continue;
        end
        if (write.landed && !(write.sent_as == HOST_WR_DATA && write.transfer <= late.last_transfer)) begin
          fence_fail(late.fence, late.write, $sformatf(", it left as %s in host_txd transfer %0d after it",
                                                       write.sent_as == HOST_WB ? "WB" : write.sent_as == HOST_SNP_DATA
                                                       ? "SNP_DATA" : "WR_DATA", write.transfer - late.last_transfer + 2));
        end else if (!write.landed && (host_transfers >= late.last_transfer || at_end)) begin
          fence_fail(late.fence, late.write, $sformatf(", nor among the %0d host_txd transfers after it",
                                                       host_transfers - late.last_transfer + 2));
        end else if (!write.landed) begin
          continue;
        end
        fence_late.delete(i);
        i--;
      end
    endfunction

    // -------------------------------------------------------------------------
    // Resets and end of test
    // -------------------------------------------------------------------------

    // A core reset loses whatever the converter and the L2 had not yet
    // written to the host, so those sectors may hold any of their values.
    function void link_reset();
      foreach (pending[sector]) begin
        if (pending[sector].size() != 0) begin
          undefined[sector] = 1;
          coherent[sector] = host_value(sector);
        end
        while (pending[sector].size() != 0) begin
          cpc_write write;
          write = pending[sector].pop_front();
          write.superseded = 1;
        end
      end
      foreach (commands[tag]) begin
        commands[tag].done = 1;
      end
      commands.delete();
      writeback_waiting.delete();
      home_grant.delete();
      l2_grant.delete();
    endfunction

    // The L2 resets alone. Data that only the L2 held is lost, so its stores
    // that have not reached the host are dropped. The commands it had sent
    // are forgotten, so a completion or fill for one of them fails, and the
    // sector of a write among them may end with either value. The host link
    // keeps its state.
    function void l2_reset();
      foreach (commands[tag]) begin
        lose_write(commands[tag].write);
        lose_write(commands[tag].write_high);
      end
      commands.delete();
      foreach (pending[sector]) begin
        for (int i = 0; i < pending[sector].size(); i++) begin
          if (pending[sector][i].l2_store && !pending[sector][i].landed) begin
            pending[sector][i].superseded = 1;
            pending[sector][i].completed = 1;
            pending[sector].delete(i);
            i--;
          end
        end
        if (undefined.exists(sector)) begin
          continue;
        end
        if (pending[sector].size() != 0) begin
          coherent[sector] = pending[sector][pending[sector].size() - 1].data;
        end else begin
          coherent[sector] = host_value(sector);
        end
      end
      l2_grant.delete();
    endfunction

    function void lose_write(cpc_write write);
      if (write == null) begin
        return;
      end
      if (write.landed) begin
        return;
      end
      write.superseded = 1;
      undefined[write.sector] = 1;
      coherent[write.sector] = host_value(write.sector);
      open_sector(write.sector);
      for (int i = 0; i < pending[write.sector].size(); i++) begin
        if (pending[write.sector][i] == write) begin
          pending[write.sector].delete(i);
          break;
        end
      end
    endfunction

    function void final_check();
      int shown;
      fence_port_check(1);
      shown = 0;
      foreach (commands[tag]) begin
        if (shown < 4) begin
          fail($sformatf("%s with tag %0d issued at cycle %0d never completed",
                         command_name(commands[tag].op), tag, commands[tag].issued));
          shown++;
        end
      end
      shown = 0;
      foreach (all_writes[i]) begin
        if (!all_writes[i].landed && !all_writes[i].superseded && !all_writes[i].local_store && shown < 8) begin
          fail($sformatf("write %0d to sector %s issued at cycle %0d never reached host memory",
                         all_writes[i].seq, hex_sector(all_writes[i].sector), all_writes[i].issued));
          shown++;
        end
      end
      foreach (coherent[sector]) begin
        checks++;
        open_sector(sector);
        if (!undefined.exists(sector) && pending[sector].size() == 0 && host_value(sector) != coherent[sector]
            && shown < 8) begin
          fail($sformatf("host memory of sector %s differs from the reference", hex_sector(sector)));
          shown++;
        end
      end
    endfunction

  endclass

endpackage
