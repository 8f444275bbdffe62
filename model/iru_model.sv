package iru_model_pkg;

  typedef struct packed {
    logic [47:0] addr;
    logic [7:0]  gvec;
    logic [7:0]  nvec;
    logic [31:0] dest;
    logic [7:0]  flags;
    logic [15:0] did;
  } irq_t;

  typedef struct packed {
    logic       is_irq;
    logic [3:0] reason;
    irq_t       irq;
  } outcome_t;

  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;
  localparam logic [1:0] RESP_DECERR = 2'd3;

  typedef struct {
    int unsigned  ver;
    logic [127:0] data;
    logic [1:0]   resp;
    logic         last;
  } word_t;

  typedef struct packed {
    logic [15:0]       valid;
    logic [15:0][15:0] did;
    logic [15:0][19:0] gtb;
    logic [15:0][35:0] s2b;
    logic [35:0]       htb;
  } config_t;

  typedef struct {
    int unsigned ver;
    config_t     cfg;
  } config_rec_t;

  typedef struct {
    int unsigned serial;
    logic [15:0] did;
    logic [15:0] index;
    logic [15:0] rid;
    logic        malformed;
    logic [15:0] fault_index;
    real         accepted_ns;
    logic        required;
    real         orphan_until;
  } msi_t;

  // kind 3 completion, kind 4 command error
  typedef struct {
    int          kind;
    logic [15:0] value;
    int unsigned floor;
  } cmd_event_t;

  // way is -1 where any way below ways is accepted
  typedef struct {
    int array;
    int row;
    int ways;
    int way;
  } parity_expect_t;

  function automatic logic [15:0] msi_index(logic [63:0] addr, logic [31:0] data);
    logic [15:0] handle;
    handle = {addr[2], addr[19:5]};
    if (addr[3])
      return handle + data[15:0];
    return handle;
  endfunction

  function automatic logic msi_malformed(logic [63:0] addr);
    return addr[63:32] != 32'h0 || addr[31:20] != 12'hFEE || addr[4] != 1'b1 || addr[1:0] != 2'b00;
  endfunction

  class iru_model;

    int unsigned cur_ver;
    int unsigned floor_ver;
    word_t       mem[logic [47:0]][$];
    config_rec_t cfg_hist[$];
    outcome_t    memo[logic [79:0]];

    msi_t           pend[$];
    cmd_event_t     cmd_events[$];
    parity_expect_t parity_expects[$];
    parity_expect_t parity_allowed[$];
    int             ctx_fault_tokens[logic [31:0]];

    int unsigned serial;
    int          errors;
    int          error_prints;
    int          msis;
    int          irqs;
    int          faults[16];
    int          completions;
    int          command_errors;
    int          parity_reports;
    int          parity_last_way;
    int          parity_last_row;
    real         last_completion_ns;
    real         reset_grace_until;
    real         reset_edge_ns = -1.0;
    int unsigned floor_before_reset;
    int unsigned ver_before_reset;

    // keys {did, index} of the interrupts in the order they were taken
    logic        record_irq_keys;
    logic [31:0] irq_keys[$];

    function new();
      config_rec_t empty;
      empty.ver = 0;
      empty.cfg = '0;
      cfg_hist.push_back(empty);
    endfunction

    function void error(string text);
      errors++;
      if (error_prints < 40) begin
        error_prints++;
        $display("[%0t] ERROR: %s", $time, text);
      end
    endfunction

    // versions

    function void bump();
      cur_ver++;
    endfunction

    function void mem_write(logic [47:0] addr, logic [127:0] data, logic [1:0] resp = RESP_OKAY, logic last = 1'b1);
      word_t rec;
      logic [47:0] beat;
      beat = {addr[47:4], 4'h0};
      rec.ver = cur_ver;
      rec.data = data;
      rec.resp = resp;
      rec.last = last;
      if (mem.exists(beat) && mem[beat].size() > 0 && mem[beat][$].ver == cur_ver)
        mem[beat][$] = rec;
      else
        mem[beat].push_back(rec);
      memo.delete();
    endfunction

    function word_t mem_read(logic [47:0] addr, int unsigned ver);
      word_t rec;
      logic [47:0] beat;
      beat = {addr[47:4], 4'h0};
      rec.ver = 0;
      rec.data = '0;
      rec.resp = RESP_OKAY;
      rec.last = 1'b1;
      if (mem.exists(beat))
        for (int i = mem[beat].size() - 1; i >= 0; i--)
          if (mem[beat][i].ver <= ver)
            return mem[beat][i];
      return rec;
    endfunction

    function config_t config_at(int unsigned ver);
      for (int i = cfg_hist.size() - 1; i >= 0; i--)
        if (cfg_hist[i].ver <= ver)
          return cfg_hist[i].cfg;
      return cfg_hist[0].cfg;
    endfunction

    function config_t config_now();
      return cfg_hist[$].cfg;
    endfunction

    function void config_push(config_t cfg);
      config_rec_t rec;
      bump();
      rec.ver = cur_ver;
      rec.cfg = cfg;
      cfg_hist.push_back(rec);
      memo.delete();
    endfunction

    // outcome of one MSI against the tables of one version

    function outcome_t fault(logic [3:0] reason);
      outcome_t o;
      o = '0;
      o.reason = reason;
      return o;
    endfunction

    function outcome_t compute(logic [15:0] did, logic [15:0] index, logic [15:0] rid, int unsigned ver);
      config_t     cfg;
      int          slot;
      logic [31:0] gpa;
      logic [19:0] page;
      logic [47:0] addr;
      logic [63:0] desc;
      logic [127:0] guest;
      logic [127:0] host;
      logic [15:0] hidx;
      logic [1:0]  svt;
      logic [15:0] sid;
      word_t       rec;
      outcome_t    o;

      cfg = config_at(ver);
      slot = -1;
      for (int s = 0; s < 16; s++)
        if (slot < 0 && cfg.valid[s] && cfg.did[s] == did)
          slot = s;
      if (slot < 0)
        return fault(4'd2);

      gpa = {cfg.gtb[slot], 12'h0} + {12'h0, index, 4'h0};
      page = gpa[31:12];
      addr = {cfg.s2b[slot], 12'h0} + {25'h0, page, 3'h0};
      rec = mem_read(addr, ver);
      if (rec.resp != RESP_OKAY || !rec.last)
        return fault(4'd9);
      desc = page[0] ? rec.data[127:64] : rec.data[63:0];
      if (!desc[0])
        return fault(4'd3);

      addr = {desc[47:12], gpa[11:0]};
      rec = mem_read(addr, ver);
      if (rec.resp != RESP_OKAY || !rec.last)
        return fault(4'd9);
      guest = rec.data;
      if (!guest[0])
        return fault(4'd4);
      if (guest[7:1] != 0 || guest[31:28] != 0 || guest[127:50] != 0 || guest[49:48] == 2'd3)
        return fault(4'd5);

      hidx = {slot[3:0], guest[27:16]};
      addr = {cfg.htb, 12'h0} + {28'h0, hidx, 4'h0};
      rec = mem_read(addr, ver);
      if (rec.resp != RESP_OKAY || !rec.last)
        return fault(4'd9);
      host = rec.data;
      if (!host[0])
        return fault(4'd6);
      if (host[7:2] != 0 || host[69:48] != 0 || host[127:112] != 0)
        return fault(4'd8);

      svt = guest[49:48];
      sid = guest[47:32];
      if ((svt == 2'd1 && rid != sid) || (svt == 2'd2 && rid[15:8] != sid[15:8]))
        return fault(4'd7);

      o = '0;
      o.is_irq = 1'b1;
      o.irq.addr = {host[111:70], 6'h0};
      o.irq.gvec = guest[15:8];
      o.irq.nvec = host[15:8];
      o.irq.dest = host[47:16];
      o.irq.flags = {7'h0, host[1]};
      o.irq.did = did;
      return o;
    endfunction

    function outcome_t outcome(logic [15:0] did, logic [15:0] index, logic [15:0] rid, int unsigned ver);
      logic [79:0] key;
      key = {did, index, rid, ver[31:0]};
      if (!memo.exists(key))
        memo[key] = compute(did, index, rid, ver);
      return memo[key];
    endfunction

    function outcome_t outcome_now(logic [15:0] did, logic [15:0] index, logic [15:0] rid);
      return outcome(did, index, rid, cur_ver);
    endfunction

    // stimulus seen at the ports

    function void msi_accepted(logic [63:0] addr, logic [31:0] data, logic [15:0] rid, logic [15:0] did, logic required = 1'b1);
      msi_t m;
      serial++;
      msis++;
      m.serial = serial;
      m.did = did;
      m.rid = rid;
      m.malformed = msi_malformed(addr);
      m.index = msi_index(addr, data);
      m.fault_index = addr[19:4];
      m.accepted_ns = $realtime;
      m.required = required;
      m.orphan_until = 0.0;
      pend.push_back(m);
    endfunction

    // commands enter the model when queued, so that the version and floor of
    // a wait cover every table change made before it
    function void cmd_queued(logic [127:0] cmd);
      config_t    cfg;
      cmd_event_t ev;
      int         slot;
      case (cmd[3:0])
        4'd1, 4'd2, 4'd3, 4'd10: ;
        4'd4: begin
          ev.kind = 3;
          ev.value = cmd[31:16];
          ev.floor = cur_ver;
          cmd_events.push_back(ev);
        end
        4'd8: begin
          cfg = config_now();
          slot = cmd[11:8];
          cfg.valid[slot] = cmd[12];
          cfg.did[slot] = cmd[31:16];
          cfg.gtb[slot] = cmd[51:32];
          cfg.s2b[slot] = cmd[99:64];
          config_push(cfg);
        end
        4'd9: begin
          cfg = config_now();
          cfg.htb = cmd[99:64];
          config_push(cfg);
        end
        default: begin
          ev.kind = 4;
          ev.value = {12'h0, cmd[3:0]};
          ev.floor = 0;
          cmd_events.push_back(ev);
        end
      endcase
    endfunction

    function void expect_parity(int array, int row, int ways, int way = -1);
      parity_expect_t p;
      p.array = array;
      p.row = row;
      p.ways = ways;
      p.way = way;
      parity_expects.push_back(p);
    endfunction

    // a report that may come or not, as when an install overwrites a bad
    // tag around the lookup that reads it
    function void allow_parity(int array, int row, int ways);
      parity_expect_t p;
      p.array = array;
      p.row = row;
      p.ways = ways;
      p.way = -1;
      parity_allowed.push_back(p);
    endfunction

    function void allow_ctx_fault(logic [15:0] did, logic [15:0] index);
      ctx_fault_tokens[{did, index}] = ctx_fault_tokens.exists({did, index}) ? ctx_fault_tokens[{did, index}] + 1 : 1;
    endfunction

    // resets

    function void purge_orphans();
      for (int i = pend.size() - 1; i >= 0; i--)
        if (pend[i].orphan_until > 0.0 && $realtime > pend[i].orphan_until)
          pend.delete(i);
    endfunction

    // a core reset forgets every MSI, command and walk, and empties the
    // configuration; outcomes may still leave in the first cycle of the reset
    function void core_reset(real grace_ns);
      config_t cfg;
      reset_edge_ns = $realtime;
      floor_before_reset = floor_ver;
      ver_before_reset = cur_ver;
      cfg = '0;
      config_push(cfg);
      floor_ver = cur_ver;
      foreach (pend[i])
        if (pend[i].orphan_until == 0.0)
          pend[i].orphan_until = $realtime + grace_ns;
      reset_grace_until = $realtime + grace_ns;
      cmd_events.delete();
      parity_expects.delete();
      parity_allowed.delete();
      ctx_fault_tokens.delete();
    endfunction

    // a fabric reset empties the FIFO; MSIs taken before keep_ns ago have
    // been read and must still complete
    function void fab_reset(real keep_ns);
      foreach (pend[i])
        if (pend[i].accepted_ns > $realtime - keep_ns)
          pend[i].required = 1'b0;
    endfunction

    // When the bench lowers rst_n in the time step of a clock edge, an outcome
    // taken at that edge was sampled before the pin fell. It is judged by the
    // floor and versions from before the reset, so it may carry data that only
    // an invalidation still in progress covers.
    function void versions_now(output int unsigned low, output int unsigned high);
      if ($realtime == reset_edge_ns) begin
        low = floor_before_reset;
        high = ver_before_reset;
      end else begin
        low = floor_ver;
        high = cur_ver;
      end
    endfunction

    // outputs

    function string irq_text(irq_t x);
      return $sformatf("addr=%h gvec=%h nvec=%h dest=%h flags=%h did=%h", x.addr, x.gvec, x.nvec, x.dest, x.flags, x.did);
    endfunction

    function string outcome_text(outcome_t o);
      if (o.is_irq)
        return {"interrupt ", irq_text(o.irq)};
      return $sformatf("fault %0d", o.reason);
    endfunction

    function void irq_seen(irq_t x);
      outcome_t    o;
      int unsigned low;
      int unsigned high;
      versions_now(low, high);
      purge_orphans();
      // MSIs that must complete are matched ahead of those that may be lost
      for (int pass = 0; pass < 2; pass++)
      foreach (pend[i]) begin
        if (pend[i].malformed || pend[i].did != x.did || (pass == 0) != (pend[i].required && pend[i].orphan_until == 0.0))
          continue;
        for (int unsigned v = low; v <= high; v++) begin
          o = outcome(pend[i].did, pend[i].index, pend[i].rid, v);
          if (o.is_irq && o.irq == x) begin
            if (record_irq_keys)
              irq_keys.push_back({pend[i].did, pend[i].index});
            pend.delete(i);
            irqs++;
            return;
          end
        end
      end
      error({"unexpected interrupt ", irq_text(x), $sformatf(" (versions %0d..%0d)", low, high)});
      foreach (pend[i])
        if (!pend[i].malformed && pend[i].did == x.did && i < 4)
          $display("    pending did=%h index=%h rid=%h expects %s", pend[i].did, pend[i].index, pend[i].rid,
                   outcome_text(outcome(pend[i].did, pend[i].index, pend[i].rid, cur_ver)));
    endfunction

    function void fault_seen(logic [63:0] e);
      logic [3:0]  reason;
      logic [15:0] did;
      logic [15:0] index;
      logic [15:0] rid;
      outcome_t    o;
      int unsigned low;
      int unsigned high;
      versions_now(low, high);
      reason = e[59:56];
      did = e[55:40];
      index = e[39:24];
      rid = e[23:8];
      if (e[7:0] != 0)
        error($sformatf("fault record %h has nonzero bits 7:0", e));
      purge_orphans();
      for (int pass = 0; pass < 2; pass++)
      foreach (pend[i]) begin
        if (pend[i].did != did || pend[i].rid != rid || (pass == 0) != (pend[i].required && pend[i].orphan_until == 0.0))
          continue;
        if (pend[i].malformed) begin
          if (reason == 4'd1 && pend[i].fault_index == index) begin
            pend.delete(i);
            faults[1]++;
            return;
          end
          continue;
        end
        if (pend[i].index != index)
          continue;
        if (reason == 4'd10) begin
          if (ctx_fault_tokens.exists({did, index}) && ctx_fault_tokens[{did, index}] > 0) begin
            ctx_fault_tokens[{did, index}]--;
            pend.delete(i);
            faults[10]++;
            return;
          end
          continue;
        end
        for (int unsigned v = low; v <= high; v++) begin
          o = outcome(did, index, rid, v);
          if (!o.is_irq && o.reason == reason) begin
            pend.delete(i);
            faults[reason]++;
            return;
          end
        end
      end
      error($sformatf("unexpected fault record reason %0d did=%h index=%h rid=%h (versions %0d..%0d)",
                      reason, did, index, rid, low, high));
      foreach (pend[i])
        if (pend[i].did == did && pend[i].index == index)
          $display("    pending rid=%h malformed=%0d expects %s", pend[i].rid, pend[i].malformed,
                   outcome_text(outcome(did, index, pend[i].rid, cur_ver)));
    endfunction

    function void evt_seen(logic [63:0] e);
      cmd_event_t ev;
      // records already queued when a core reset began may still leave in its first cycle
      if (e[63:60] != 4'd1 && $realtime <= reset_grace_until)
        return;
      case (e[63:60])
        4'd1: fault_seen(e);
        4'd2: begin
          parity_reports++;
          parity_last_way = e[55:48];
          parity_last_row = e[39:32];
          if (e[47:40] != 0 || e[31:0] != 0)
            error($sformatf("parity report %h has nonzero reserved bits", e));
          foreach (parity_expects[i])
            if (parity_expects[i].array == e[59:56]
                && (parity_expects[i].row < 0 || parity_expects[i].row == e[39:32])
                && e[55:48] < parity_expects[i].ways
                && (parity_expects[i].way < 0 || parity_expects[i].way == e[55:48])) begin
              parity_expects.delete(i);
              return;
            end
          foreach (parity_allowed[i])
            if (parity_allowed[i].array == e[59:56] && parity_allowed[i].row == e[39:32] && e[55:48] < parity_allowed[i].ways)
              return;
          error($sformatf("unexpected parity report array %0d way %0d row %0d", e[59:56], e[55:48], e[39:32]));
        end
        4'd3, 4'd4: begin
          if (cmd_events.size() == 0) begin
            error($sformatf("unexpected command event %h", e));
            return;
          end
          ev = cmd_events.pop_front();
          if (e[63:60] == 4'd3) begin
            if (ev.kind != 3 || e[59:32] != 0 || e[15:0] != 0 || e[31:16] != ev.value)
              error($sformatf("completion %h, expected %s %h", e, ev.kind == 3 ? "completion of tag" : "command error opcode", ev.value));
            else begin
              completions++;
              last_completion_ns = $realtime;
              if (ev.floor > floor_ver)
                floor_ver = ev.floor;
            end
          end else begin
            if (ev.kind != 4 || e[59:4] != 0 || e[3:0] != ev.value[3:0])
              error($sformatf("command error %h, expected %s %h", e, ev.kind == 3 ? "completion of tag" : "command error opcode", ev.value));
            else
              command_errors++;
          end
        end
        default: error($sformatf("event %h of unknown type", e));
      endcase
    endfunction

    // what is still owed

    function int required_pending();
      int n;
      purge_orphans();
      n = 0;
      foreach (pend[i])
        if (pend[i].required && pend[i].orphan_until == 0.0)
          n++;
      return n;
    endfunction

    function int owed();
      int n;
      n = required_pending() + cmd_events.size() + parity_expects.size();
      foreach (ctx_fault_tokens[k])
        n += ctx_fault_tokens[k];
      return n;
    endfunction

    function void final_check();
      int shown;
      purge_orphans();
      shown = 0;
      foreach (pend[i])
        if (pend[i].required && pend[i].orphan_until == 0.0) begin
          if (shown < 8)
            error($sformatf("MSI did=%h index=%h rid=%h malformed=%0d got no outcome, expected %s",
                            pend[i].did, pend[i].index, pend[i].rid, pend[i].malformed,
                            pend[i].malformed ? "fault 1" : outcome_text(outcome(pend[i].did, pend[i].index, pend[i].rid, cur_ver))));
          else
            errors++;
          shown++;
        end
      foreach (cmd_events[i])
        error($sformatf("command event kind %0d value %h never arrived", cmd_events[i].kind, cmd_events[i].value));
      foreach (parity_expects[i])
        error($sformatf("parity report of array %0d row %0d never arrived", parity_expects[i].array, parity_expects[i].row));
      foreach (ctx_fault_tokens[k])
        if (ctx_fault_tokens[k] > 0)
          error($sformatf("walk-context fault for key %h never arrived", k));
    endfunction

  endclass

endpackage
