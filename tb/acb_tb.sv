// ----------------------------------------------------------------------------
// acb_tb.sv: self-checking top-level testbench of the unit
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module acb_tb;

  import acb_pkg::*;
  import acb_model_pkg::*;

  // ==========================================================================
  // Clocks and pins
  // ==========================================================================

  real period_ns     = 0.888;
  real cfg_period_ns = 10.0;

  logic clk       = 1'b0;
  logic cfg_clk   = 1'b0;
  logic rst_n     = 1'b0;
  logic cfg_rst_n = 1'b0;

  logic                    scan_en      = 1'b0;
  logic [TOP_CHAINS-1:0]   scan_in      = '0;
  logic [TOP_CHAINS-1:0]   scan_out;

  logic [LANES-1:0]        ls_req_valid = '0;
  logic [LANES*OP_W-1:0]   ls_req_op    = '0;
  logic [LANES*WARP_W-1:0] ls_req_warp  = '0;
  logic [LANES*ADDR_W-1:0] ls_req_addr  = '0;
  logic [LANES*WORD_W-1:0] ls_req_data  = '0;
  logic [LANES*MASK_W-1:0] ls_req_mask  = '0;
  logic [LANES-1:0]        ls_req_ready;
  logic [LANES-1:0]        ls_ret_valid;
  logic [LANES*WORD_W-1:0] ls_ret_data;

  logic                    cmd_valid    = 1'b0;
  logic [CMD_W-1:0]        cmd_data     = '0;
  logic                    cmd_ready;

  logic                    fab_rd_valid;
  logic [FAB_ADDR_W-1:0]   fab_rd_addr;
  logic [TAG_W-1:0]        fab_rd_tag;
  logic                    fab_rd_ready  = 1'b0;
  logic                    fab_rsp_valid = 1'b0;
  logic [TAG_W-1:0]        fab_rsp_tag   = '0;
  logic [SECTOR_W-1:0]     fab_rsp_data  = '0;
  logic                    fab_rsp_credit;

  logic                    wake_valid;
  logic [WARPS-1:0]        wake_mask;

  logic                    cfg_req   = 1'b0;
  logic                    cfg_write = 1'b0;
  logic [CFG_ADDR_W-1:0]   cfg_addr  = '0;
  logic [CFG_DATA_W-1:0]   cfg_wdata = '0;
  logic                    cfg_ack;
  logic [CFG_DATA_W-1:0]   cfg_rdata;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.888;
    end
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // The register clock starts at an odd offset so that its edges walk across clk
  initial begin
    #3.137;
    forever begin
      #(cfg_period_ns / 2.0);
      cfg_clk = ~cfg_clk;
    end
  end

  acb dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .ls_req_valid   (ls_req_valid),
    .ls_req_op      (ls_req_op),
    .ls_req_warp    (ls_req_warp),
    .ls_req_addr    (ls_req_addr),
    .ls_req_data    (ls_req_data),
    .ls_req_mask    (ls_req_mask),
    .ls_req_ready   (ls_req_ready),
    .ls_ret_valid   (ls_ret_valid),
    .ls_ret_data    (ls_ret_data),
    .cmd_valid      (cmd_valid),
    .cmd_data       (cmd_data),
    .cmd_ready      (cmd_ready),
    .fab_rd_valid   (fab_rd_valid),
    .fab_rd_addr    (fab_rd_addr),
    .fab_rd_tag     (fab_rd_tag),
    .fab_rd_ready   (fab_rd_ready),
    .fab_rsp_valid  (fab_rsp_valid),
    .fab_rsp_tag    (fab_rsp_tag),
    .fab_rsp_data   (fab_rsp_data),
    .fab_rsp_credit (fab_rsp_credit),
    .wake_valid     (wake_valid),
    .wake_mask      (wake_mask),
    .cfg_req        (cfg_req),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  localparam int CHK_NONE   = 0;
  localparam int CHK_EXACT  = 1;
  localparam int CHK_MODEL  = 2;
  localparam int CHK_UPTO   = 3;
  localparam int CHK_AGENT  = 4;
  localparam int CHK_EITHER = 5;

  localparam int WS_NONE     = 0;
  localparam int WS_INFLIGHT = 1;
  localparam int WS_REG      = 2;

  localparam int RESET_IGNORE = 6;
  localparam int FORGET_SPAN  = 4000;
  localparam int WAIT_LIMIT   = 2000;
  localparam int WAIT_SPACING = 7;
  localparam int LOGGED       = 4;

  // Row plan: lane-owned data, copy destinations, barriers
  localparam int OWN_ROWS  = 192;
  localparam int COPY_ROW0 = 192;
  localparam int BAR_ROW0  = 224;

  typedef struct {
    logic [2:0]  op;
    logic [5:0]  warp;
    logic [12:0] addr;
    logic [63:0] data;
    logic [7:0]  mask;
    bit          model;
    int          check;
    logic [63:0] want;
    logic [63:0] alt;
    int          aux;
    int          measure;
    int          issue_tick;
  } lreq_t;

  typedef struct {
    int          tag;
    logic [47:0] addr;
    int          due;
    int          copy_id;
    bit          hold;
    bit          keep;
    bit          desc;
    bit          inject;
    logic [SECTOR_W-1:0] data;
  } rsp_t;

  typedef struct {
    int          lane;
    int          warp;
    logic [2:0]  op;
    logic [12:0] addr;
    int          taken;
    int          returned;
    logic [63:0] data;
  } ret_rec_t;

  typedef struct {
    int    offset;
    int    lane;
    lreq_t req;
  } timed_t;

  acb_model model;
  copy_rec  copies[$];

  string test_name;
  int    seed;
  int    cycle;
  int    watchdog_limit;

  // Lanes
  lreq_t lane_q[LANES][$];
  lreq_t urgent_q[LANES][$];
  lreq_t ret_q[LANES][$];
  lreq_t cur[LANES];
  bit    cur_valid[LANES];
  int    gap[LANES];
  int    lane_gap_pct;
  int    issued_count[LANES];
  int    return_count[LANES];
  logic [12:0] write_hist_addr[$];
  int          write_hist_tick[$];

  // Random lane traffic
  bit    rnd_on[LANES];
  int    rnd_row_lo;
  int    rnd_row_hi;
  logic [31:0] rnd_banks;
  int    rnd_load_pct;
  int    rnd_full_pct;
  int    rnd_part_pct;

  // Same-cycle burst values for the priority checks
  logic [63:0] burst_value[LANES];

  // Waits and wakes
  int    wstate[WARPS];
  bit    woken_early[WARPS];
  int    wake_count[WARPS];
  int    wake_tick[WARPS];
  int    wake_cycles;
  bit    wake_free[WARPS];
  ret_rec_t order_log[$];

  // Warp agents: arrive and wait loops on barriers
  int    ag_bar[WARPS];
  int    ag_expected[WARPS];
  int    ag_round[WARPS];
  int    ag_rounds_left[WARPS];
  int    ag_state[WARPS];
  int    ag_since[WARPS];
  bit    ag_woken[WARPS];
  int    ag_next[LANES];
  int    ag_arrivals[int];
  int    ag_last_arrival[int];

  // Copy waiters
  int    waiter_bar[WARPS];
  int    wake_latency_max;
  int    wake_latency_count;

  // Fabric
  int    credits;
  bit    tag_out[512];
  int    exp_reads[logic [47:0]];
  rsp_t  pend[$];
  rsp_t  inject_q[$];
  int    fab_lat_min;
  int    fab_lat_max;
  bit    fab_pair_mode;
  int    fab_ready_pct;
  int    fab_read_count;
  int    fab_pair_count;
  bit    rd_hold;
  logic [47:0] rd_hold_addr;
  logic [8:0]  rd_hold_tag;
  int    rd_freed_tick;
  bit    rd_behind_check;
  logic [47:0] hold_addr[$];
  bit    hold_all;
  bit    hold_data;
  int    data_read_count;
  int    data_rsp_count;
  int    drop_rsp_count;
  int    first_rsp_tick;
  int    last_rsp_tick;
  int    rsp_bytes;
  bit    meas_copy;
  int    credit_pulses;
  int    used_tags[$];

  // Commands
  cmd_t  cmd_q[$];
  bit    cmd_cur_valid;
  cmd_t  cmd_cur;
  int    copy_seq;
  int    cmd_accept_tick;

  // Resets
  int    forget_span;
  int    rst_fall_tick;
  int    rst_rise_tick;
  bit    in_reset;
  int    quiet_end_tick;

  // Load-store window figures
  bit    meas_ls;
  int    ls_xfers;
  int    ls_first;
  int    ls_last;
  int    load_latency_max;
  int    lat_by_lane[LANES];

  // ==========================================================================
  // Failure and request records
  // ==========================================================================

  function automatic void fail(string reason);
    $display("BENCH FAIL %s (test %s, cycle %0d, time %0t)", reason, test_name, cycle, $time);
    $fatal(1, "BENCH FAIL");
  endfunction

  function automatic lreq_t mk(logic [2:0] op, int warp, logic [12:0] addr, logic [63:0] data, logic [7:0] mask);
    lreq_t r;
    r.op         = op;
    r.warp       = 6'(warp);
    r.addr       = addr;
    r.data       = data;
    r.mask       = mask;
    r.model      = 1;
    r.check      = CHK_MODEL;
    r.want       = '0;
    r.alt        = '0;
    r.aux        = 0;
    r.measure    = 0;
    r.issue_tick = 0;
    return r;
  endfunction

  function automatic lreq_t mk_exact(logic [2:0] op, int warp, logic [12:0] addr, logic [63:0] data, logic [63:0] want);
    lreq_t r;
    r        = mk(op, warp, addr, data, 8'hFF);
    r.model  = 0;
    r.check  = CHK_EXACT;
    r.want = want;
    return r;
  endfunction

  function automatic bit op_returns(logic [2:0] op);
    return (op == OP_LOAD) || (op == OP_BAR_WAIT);
  endfunction

  function automatic bit op_writes(logic [2:0] op, logic [7:0] mask);
    return (op == OP_STORE && mask != 8'h00) || op == OP_BAR_INIT || op == OP_BAR_ARRIVE || op == OP_BAR_EXPECT_TX;
  endfunction

  function automatic void push(int lane, lreq_t r);
    lane_q[lane].push_back(r);
  endfunction

  function automatic void push_urgent(int lane, lreq_t r);
    urgent_q[lane].push_back(r);
  endfunction

  function automatic bit lanes_idle();
    for (int l = 0; l < LANES; l++) begin
      if (cur_valid[l] || lane_q[l].size() != 0 || urgent_q[l].size() != 0 || ret_q[l].size() != 0) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic bit copies_idle();
    foreach (copies[i]) begin
      if (!copies[i].done && !copies[i].lost) begin
        return 0;
      end
    end
    return cmd_q.size() == 0 && !cmd_cur_valid;
  endfunction

  function automatic bit agents_idle();
    for (int w = 0; w < WARPS; w++) begin
      if (ag_bar[w] >= 0 && (ag_rounds_left[w] > 0 || ag_state[w] != 0)) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic int ag_key(int bar, int round);
    return bar * 4096 + round;
  endfunction

  // ==========================================================================
  // Issue side: a request transfers at the next edge
  // ==========================================================================

  function automatic void issue(int lane, lreq_t r);
    bit          has_ret;
    logic [63:0] ret;
    bit          complete;
    int          key;
    int          w;

    r.issue_tick = cycle;
    issued_count[lane]++;
    w = int'(r.warp);

    if (meas_ls) begin
      if (ls_xfers == 0) begin
        ls_first = cycle;
      end
      ls_xfers++;
      ls_last = cycle;
    end

    if (op_writes(r.op, r.mask)) begin
      write_hist_addr.push_back(r.addr);
      write_hist_tick.push_back(cycle);
    end

    if (r.model) begin
      bit was_known;
      was_known = model.known[r.addr];
      model.apply(r.op, r.addr, r.data, r.mask, has_ret, ret, complete);
      if (r.op == OP_STORE && r.mask != 8'h00 && r.mask != 8'hFF && !was_known) begin
        model.forget(r.addr);
      end
      if (r.op == OP_STORE && r.mask == 8'hFF) begin
        model.known[r.addr] = 1;
      end
      if (r.check == CHK_MODEL) begin
        r.check  = (has_ret && was_known) ? CHK_EXACT : CHK_NONE;
        r.want = ret;
      end
    end else if (op_writes(r.op, r.mask)) begin
      model.forget(r.addr);
    end

    if (r.op == OP_BAR_ARRIVE && r.check == CHK_AGENT) begin
      key = ag_key(int'(r.addr), r.aux);
      if (ag_arrivals.exists(key)) begin
        ag_arrivals[key]++;
      end else begin
        ag_arrivals[key] = 1;
      end
      ag_last_arrival[key] = cycle;
    end

    if (r.op == OP_BAR_WAIT) begin
      wstate[w]      = WS_INFLIGHT;
      woken_early[w] = 0;
    end

    if (op_returns(r.op)) begin
      ret_q[lane].push_back(r);
    end
  endfunction

  // ==========================================================================
  // Return side
  // ==========================================================================

  function automatic void agent_advance(int w);
    ag_round[w]++;
    ag_rounds_left[w]--;
    ag_state[w] = 0;
    ag_woken[w] = 0;
  endfunction

  function automatic void take_return(int lane, logic [63:0] data);
    lreq_t r;
    int    w;
    int    latency;
    int    key;

    if (ret_q[lane].size() == 0) begin
      fail($sformatf("lane %0d returned 0x%016h with no load or wait outstanding", lane, data));
    end
    r = ret_q[lane].pop_front();
    return_count[lane]++;
    latency = cycle - r.issue_tick;
    w = int'(r.warp);

    if (r.measure == 1 && latency > load_latency_max) begin
      load_latency_max = latency;
    end
    if (r.measure == 2) begin
      lat_by_lane[lane] = latency;
    end
    if (r.measure == 3 && latency != r.aux) begin
      fail($sformatf("lane %0d load of 0x%04h returned after %0d cycles, expected %0d with nothing at its bank",
                     lane, r.addr, latency, r.aux));
    end
    if (r.measure == LOGGED) begin
      order_log.push_back('{lane: lane, warp: w, op: r.op, addr: r.addr, taken: r.issue_tick, returned: cycle,
                            data: data});
    end

    case (r.check)
      CHK_EXACT: begin
        if (data !== r.want) begin
          fail($sformatf("lane %0d op %0d addr 0x%04h issued at %0d returned 0x%016h, expected 0x%016h",
                         lane, r.op, r.addr, r.issue_tick, data, r.want));
        end
      end
      CHK_EITHER: begin
        if (data !== r.want && data !== r.alt) begin
          fail($sformatf("lane %0d load of 0x%04h after a core reset returned 0x%016h, neither the new 0x%016h nor the old 0x%016h",
                         lane, r.addr, data, r.want, r.alt));
        end
      end
      CHK_UPTO: begin
        bit found;
        found = 0;
        for (int j = 0; j <= int'(r.want); j++) begin
          if (data === burst_value[j]) begin
            found = 1;
          end
        end
        if (!found) begin
          fail($sformatf("lane %0d load of 0x%04h returned 0x%016h, not a store of lane %0d or lower",
                         lane, r.addr, data, r.want));
        end
      end
      default: begin
      end
    endcase

    if (r.op == OP_BAR_WAIT) begin
      if (data !== 64'd0 && data !== 64'd1) begin
        fail($sformatf("wait of warp %0d on 0x%04h returned 0x%016h", w, r.addr, data));
      end
      if (data == 64'd1) begin
        if (woken_early[w]) begin
          fail($sformatf("warp %0d was woken although its wait on 0x%04h passed", w, r.addr));
        end
        wstate[w] = WS_NONE;
      end else begin
        wstate[w] = woken_early[w] ? WS_NONE : WS_REG;
      end
      woken_early[w] = 0;

      if (r.check == CHK_AGENT) begin
        key = ag_key(int'(r.addr), r.aux);
        if (data == 64'd1) begin
          if (!ag_arrivals.exists(key) || ag_arrivals[key] != ag_expected[w]) begin
            fail($sformatf("warp %0d wait on 0x%04h round %0d passed before all arrivals were issued",
                           w, r.addr, r.aux));
          end
          agent_advance(w);
        end else if (ag_woken[w]) begin
          agent_advance(w);
        end
      end
    end
  endfunction

  function automatic void take_wake(int w);
    int key;

    wake_count[w]++;
    wake_tick[w] = cycle;

    case (wstate[w])
      WS_REG: begin
        wstate[w] = WS_NONE;
      end
      WS_INFLIGHT: begin
        woken_early[w] = 1;
      end
      default: begin
        if (!wake_free[w]) begin
          fail($sformatf("warp %0d woken with no wait registered", w));
        end
      end
    endcase

    if (ag_bar[w] >= 0 && ag_state[w] == 1) begin
      key = ag_key(ag_bar[w], ag_round[w]);
      if (!ag_arrivals.exists(key) || ag_arrivals[key] != ag_expected[w]) begin
        fail($sformatf("warp %0d woken on 0x%04h round %0d before all arrivals were issued",
                       w, ag_bar[w], ag_round[w]));
      end
      if (wstate[w] == WS_NONE) begin
        agent_advance(w);
      end else begin
        ag_woken[w] = 1;
      end
    end

    if (waiter_bar[w] >= 0) begin
      copy_phase_done(w);
    end
  endfunction

  // ==========================================================================
  // Copies
  // ==========================================================================

  function automatic copy_rec copy_by_id(int id);
    foreach (copies[i]) begin
      if (copies[i].id == id) begin
        return copies[i];
      end
    end
    return null;
  endfunction

  // The phase of a copy barrier completed: its sectors must all be at the pins
  // already, and loads issued from now on must see the data
  function automatic void copy_phase_done(int w);
    int          bar;
    int          latency;
    int          lane;
    int          last;
    bit          complete;
    logic [47:0] last_sector;
    copy_rec     c;

    bar = waiter_bar[w];
    waiter_bar[w] = -1;
    lane = 0;
    last = -1;
    foreach (copies[i]) begin
      c = copies[i];
      if (!c.done && !c.lost && int'(c.cmd.barrier) == bar && c.last_rsp_tick > last) begin
        last = c.last_rsp_tick;
      end
    end
    latency = cycle - last;
    if (latency > wake_latency_max) begin
      wake_latency_max = latency;
    end
    wake_latency_count++;
    foreach (copies[i]) begin
      c = copies[i];
      if (c.done || c.lost || int'(c.cmd.barrier) != bar) begin
        continue;
      end
      if (c.rsp_left != 0) begin
        fail($sformatf("copy %0d phase on 0x%04h completed with %0d sector responses still at the fabric",
                       c.id, bar, c.rsp_left));
      end
      c.done = 1;
      model.copy_land(c);
      model.copy_update(13'(bar), c.bytes, complete);

      // Words of the last sector first, then the rest
      last_sector = c.sectors[c.sectors.size() - 1];
      for (int k = 0; k < c.dst_words.size(); k++) begin
        if (c.src_bytes[k][47:6] == c.last_sector_addr[47:6]) begin
          push_urgent(lane, mk(OP_LOAD, 0, c.dst_words[k], '0, 8'h00));
          lane = (lane + 1) % LANES;
        end
      end
      for (int k = 0; k < c.dst_words.size(); k++) begin
        if (c.src_bytes[k][47:6] != c.last_sector_addr[47:6]) begin
          push_urgent(lane, mk(OP_LOAD, 0, c.dst_words[k], '0, 8'h00));
          lane = (lane + 1) % LANES;
        end
      end
    end
  endfunction

  function automatic void accept_cmd(cmd_t c);
    copy_rec     rec;
    bit          miss;
    logic [47:0] line_addr;

    if (!model.desc_mem.exists(c.line)) begin
      fail($sformatf("bench sent a command naming line 0x%011h with no descriptor", c.line));
    end
    miss = model.desc_lookup(c.line);
    rec = new(copy_seq, c, model.desc_of(c.line));
    copy_seq++;
    rec.desc_miss   = miss;
    rec.accept_tick = cycle;
    cmd_accept_tick = cycle;
    if (miss) begin
      line_addr = {c.line, 6'd0};
      exp_reads[line_addr] = exp_reads.exists(line_addr) ? exp_reads[line_addr] + 1 : 1;
    end
    foreach (rec.sectors[i]) begin
      exp_reads[rec.sectors[i]] = exp_reads.exists(rec.sectors[i]) ? exp_reads[rec.sectors[i]] + 1 : 1;
    end
    copies.push_back(rec);
  endfunction

  // ==========================================================================
  // Fabric
  // ==========================================================================

  // Pair mode swaps each two data reads: the second returns one cycle
  // before the first, so the stream stays full and no latency exceeds TAGS
  function automatic int fab_latency(bit desc);
    if (fab_pair_mode && !desc) begin
      fab_pair_count++;
      return (fab_pair_count % 2 == 1) ? TAGS : TAGS - 2;
    end
    if (fab_pair_mode) begin
      return TAGS;
    end
    return $urandom_range(fab_lat_max, fab_lat_min);
  endfunction

  function automatic void take_read(logic [47:0] addr, logic [8:0] tag);
    rsp_t        r;
    copy_rec     c;
    bit          found;

    if (int'(tag) >= ALL_TAGS) begin
      fail($sformatf("fabric read with tag %0d, above the %0d tags", tag, ALL_TAGS));
    end
    if (tag_out[tag]) begin
      fail($sformatf("fabric read reuses tag %0d while its read is outstanding", tag));
    end
    used_tags.push_back(int'(tag));
    if (!exp_reads.exists(addr) || exp_reads[addr] == 0) begin
      fail($sformatf("unexpected fabric read of 0x%012h", addr));
    end
    exp_reads[addr]--;
    tag_out[tag] = 1;

    r.tag     = int'(tag);
    r.addr    = addr;
    r.desc    = model.desc_mem.exists(addr[47:6]);
    r.due     = cycle + fab_latency(r.desc);
    r.copy_id = -1;
    r.hold    = hold_all || (hold_data && !r.desc);
    r.keep    = 0;
    r.inject  = 0;
    r.data    = '0;
    foreach (hold_addr[i]) begin
      if (hold_addr[i] == addr) begin
        r.hold = 1;
      end
    end
    if (!r.desc) begin
      found = 0;
      foreach (copies[i]) begin
        c = copies[i];
        if (!found && !c.done && !c.lost && c.reads_due.exists(addr) && c.reads_due[addr] > 0) begin
          c.reads_due[addr]--;
          c.reads_left--;
          r.copy_id = c.id;
          found = 1;
        end
      end
      if (!found) begin
        fail($sformatf("fabric read of 0x%012h matches no copy in flight", addr));
      end
    end
    fab_read_count++;
    if (!r.desc) begin
      data_read_count++;
    end
    pend.push_back(r);
  endfunction

  function automatic void send_response();
    int      best;
    rsp_t    r;
    copy_rec c;

    fab_rsp_valid = 1'b0;
    if (credits == 0) begin
      return;
    end

    if (inject_q.size() != 0) begin
      r = inject_q.pop_front();
      fab_rsp_valid = 1'b1;
      fab_rsp_tag   = 9'(r.tag);
      fab_rsp_data  = r.data;
      credits--;
      drop_rsp_count++;
      return;
    end

    best = -1;
    foreach (pend[i]) begin
      if (!pend[i].hold && pend[i].due <= cycle && (best < 0 || pend[i].due < pend[best].due)) begin
        best = i;
      end
    end
    if (best < 0) begin
      return;
    end
    r = pend[best];
    pend.delete(best);

    fab_rsp_valid = 1'b1;
    fab_rsp_tag   = 9'(r.tag);
    fab_rsp_data  = model.sector_data(r.addr);
    credits--;
    tag_out[r.tag] = 0;
    if (r.keep) begin
      drop_rsp_count++;
      return;
    end
    if (!r.desc) begin
      data_rsp_count++;
      c = copy_by_id(r.copy_id);
      c.rsp_left--;
      c.last_rsp_tick    = cycle;
      c.last_sector_addr = r.addr;
      if (meas_copy) begin
        if (first_rsp_tick < 0) begin
          first_rsp_tick = cycle;
        end
        last_rsp_tick = cycle;
        rsp_bytes += 64;
      end
    end
  endfunction

  // ==========================================================================
  // Agents and random traffic
  // ==========================================================================

  function automatic bit agent_issue(int lane);
    int w;
    for (int k = 0; k < WARPS / LANES; k++) begin
      w = lane + LANES * ((ag_next[lane] + k) % (WARPS / LANES));
      if (ag_bar[w] >= 0 && ag_state[w] == 0 && ag_rounds_left[w] > 0) begin
        lreq_t a;
        lreq_t b;
        a       = mk(OP_BAR_ARRIVE, w, 13'(ag_bar[w]), 64'd0, 8'hFF);
        a.check = CHK_AGENT;
        a.aux   = ag_round[w];
        b       = mk(OP_BAR_WAIT, w, 13'(ag_bar[w]), 64'(ag_round[w] % 2), 8'hFF);
        b.model = 0;
        b.check = CHK_AGENT;
        b.aux   = ag_round[w];
        lane_q[lane].push_back(a);
        lane_q[lane].push_back(b);
        ag_state[w]   = 1;
        ag_since[w]   = cycle;
        ag_next[lane] = (ag_next[lane] + k + 1) % (WARPS / LANES);
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic lreq_t random_request(int lane);
    int          row;
    int          bank;
    int          pick;
    logic [12:0] a;
    lreq_t       r;

    do begin
      bank = $urandom_range(31, 0);
    end while (!rnd_banks[bank]);
    do begin
      row = $urandom_range(rnd_row_hi, rnd_row_lo);
    end while (row % LANES != lane);
    a = {8'(row), 5'(bank)};

    pick = $urandom_range(99, 0);
    if (pick < rnd_load_pct) begin
      r = mk(OP_LOAD, lane, a, '0, 8'h00);
    end else if (pick < rnd_load_pct + rnd_full_pct) begin
      r = mk(OP_STORE, lane, a, mix64({cycle, 32'(lane)}), 8'hFF);
    end else if (pick < rnd_load_pct + rnd_full_pct + rnd_part_pct) begin
      r = mk(OP_STORE, lane, a, mix64({32'(lane), cycle}), 8'($urandom_range(254, 1)));
    end else if (pick < 98) begin
      r = mk(OP_STORE, lane, a, mix64({cycle, 32'hA5A5}), 8'h00);
    end else begin
      r = mk(3'($urandom_range(7, 6)), lane, a, '1, 8'hFF);
    end
    return r;
  endfunction

  // ==========================================================================
  // Per-cycle process: sample what the next edge sees, then drive it
  // ==========================================================================

  always @(negedge clk) begin
    cycle++;
    if (cycle > watchdog_limit) begin
      fail($sformatf("watchdog: run still going after %0d cycles", watchdog_limit));
    end

    if (in_reset && (cycle - rst_fall_tick) >= RESET_IGNORE) begin
      if (ls_req_ready !== '0 || cmd_ready !== 1'b0 || fab_rd_valid !== 1'b0 || fab_rsp_credit !== 1'b0 ||
          ls_ret_valid !== '0 || wake_valid !== 1'b0) begin
        fail($sformatf("outputs active in reset: ready %b cmd_ready %b fab_rd %b credit %b ret %b wake %b",
                       ls_req_ready, cmd_ready, fab_rd_valid, fab_rsp_credit, ls_ret_valid, wake_valid));
      end
    end
    if (!in_reset) begin
      sample_outputs();
    end
    drive_inputs();
  end

  function automatic void sample_outputs();
    // Returns
    for (int l = 0; l < LANES; l++) begin
      if (ls_ret_valid[l] === 1'b1) begin
        take_return(l, ls_ret_data[WORD_W*l +: WORD_W]);
      end else if (ls_ret_valid[l] !== 1'b0) begin
        fail($sformatf("ls_ret_valid[%0d] is unknown", l));
      end
    end

    // Wakes
    if (wake_valid === 1'b1) begin
      wake_cycles++;
      for (int w = 0; w < WARPS; w++) begin
        if (wake_mask[w]) begin
          take_wake(w);
        end
      end
    end else if (wake_valid !== 1'b0) begin
      fail("wake_valid is unknown");
    end

    // Credits
    if (fab_rsp_credit === 1'b1) begin
      credits++;
      credit_pulses++;
      if (credits > FAB_CREDITS) begin
        fail($sformatf("fab_rsp_credit pulsed with all %0d credits already at the fabric", FAB_CREDITS));
      end
    end else if (fab_rsp_credit !== 1'b0) begin
      fail("fab_rsp_credit is unknown");
    end

    // A read that waited behind a stalled one follows it at once
    if (rd_behind_check) begin
      if (fab_rd_valid !== 1'b1) begin
        fail($sformatf("no fabric read in the cycle after a stalled read was taken, with a tag freed %0d cycles before",
                       cycle - 1 - rd_freed_tick));
      end
      rd_behind_check = 0;
      rd_freed_tick   = -1;
    end

    // Fabric reads: held stable while not taken
    if (fab_rd_valid === 1'b1) begin
      if (fab_rd_addr[5:0] != 6'd0) begin
        fail($sformatf("fabric read address 0x%012h is not 64-byte aligned", fab_rd_addr));
      end
      if (rd_hold && (fab_rd_addr !== rd_hold_addr || fab_rd_tag !== rd_hold_tag)) begin
        fail($sformatf("fabric read changed while waiting for ready: 0x%012h tag %0d became 0x%012h tag %0d",
                       rd_hold_addr, rd_hold_tag, fab_rd_addr, fab_rd_tag));
      end
      if (cycle < quiet_end_tick) begin
        fail($sformatf("fabric read in the quiet window, %0d cycles after reset", cycle - rst_rise_tick));
      end
    end else if (fab_rd_valid !== 1'b0) begin
      fail("fab_rd_valid is unknown");
    end else if (rd_hold) begin
      fail($sformatf("fab_rd_valid fell before ready for 0x%012h tag %0d", rd_hold_addr, rd_hold_tag));
    end

    if (ls_req_ready === 'x || cmd_ready === 1'bx) begin
      fail("ready output is unknown");
    end
  endfunction

  function automatic void drive_inputs();
    bit present;

    // Fabric read ready for the next edge, then the read itself
    fab_rd_ready = (!in_reset && $urandom_range(99, 0) < fab_ready_pct) ? 1'b1 : 1'b0;
    if (!in_reset && fab_rd_valid === 1'b1) begin
      if (fab_rd_ready) begin
        if (rd_hold && read_behind_stall(rd_freed_tick, cycle)) begin
          rd_behind_check = 1;
        end
        take_read(fab_rd_addr, fab_rd_tag);
        rd_hold = 0;
      end else begin
        rd_hold      = 1;
        rd_hold_addr = fab_rd_addr;
        rd_hold_tag  = fab_rd_tag;
      end
    end

    // Fabric response
    if (!in_reset) begin
      send_response();
    end else begin
      fab_rsp_valid = 1'b0;
    end

    // Copy commands
    if (!cmd_cur_valid && cmd_q.size() != 0 && !in_reset) begin
      cmd_cur       = cmd_q.pop_front();
      cmd_cur_valid = 1;
    end
    cmd_valid = cmd_cur_valid;
    cmd_data  = cmd_cur_valid ? cmd_bits(cmd_cur) : '0;
    if (cmd_cur_valid && cmd_ready === 1'b1 && !in_reset) begin
      accept_cmd(cmd_cur);
      cmd_cur_valid = 0;
    end

    // Lanes, highest first so that the model sees the banks' order
    for (int l = LANES - 1; l >= 0; l--) begin
      if (!cur_valid[l] && !in_reset) begin
        if (gap[l] > 0) begin
          gap[l]--;
        end else begin
          if (urgent_q[l].size() != 0) begin
            cur[l]       = urgent_q[l].pop_front();
            cur_valid[l] = 1;
          end else begin
            if (lane_q[l].size() == 0) begin
              void'(agent_issue(l));
            end
            if (lane_q[l].size() == 0 && rnd_on[l]) begin
              lane_q[l].push_back(random_request(l));
            end
            if (lane_q[l].size() != 0) begin
              cur[l]       = lane_q[l].pop_front();
              cur_valid[l] = 1;
            end
          end
        end
      end
      present = cur_valid[l];
      ls_req_valid[l]                    = present;
      ls_req_op[OP_W*l +: OP_W]          = present ? cur[l].op : '0;
      ls_req_warp[WARP_W*l +: WARP_W]    = present ? cur[l].warp : '0;
      ls_req_addr[ADDR_W*l +: ADDR_W]    = present ? cur[l].addr : '0;
      ls_req_data[WORD_W*l +: WORD_W]    = present ? cur[l].data : '0;
      ls_req_mask[MASK_W*l +: MASK_W]    = present ? cur[l].mask : '0;
      if (present && ls_req_ready[l] === 1'b1) begin
        issue(l, cur[l]);
        cur_valid[l] = 0;
        if (lane_gap_pct > 0 && $urandom_range(99, 0) < lane_gap_pct) begin
          gap[l] = $urandom_range(3, 1);
        end
      end
    end

    // Agents that wait too long have lost a wake
    for (int w = 0; w < WARPS; w++) begin
      if (ag_bar[w] >= 0 && ag_state[w] == 1 && cycle - ag_since[w] > WAIT_LIMIT) begin
        fail($sformatf("warp %0d on barrier 0x%04h round %0d not released after %0d cycles (state %0d)",
                       w, ag_bar[w], ag_round[w], WAIT_LIMIT, wstate[w]));
      end
    end
  endfunction

  // ==========================================================================
  // Register port
  // ==========================================================================

  bit cfg_req_at_edge;
  bit cfg_ack_prev;
  logic [31:0] cfg_rdata_prev;
  int cfg_reset_tick;
  int cfg_reset_start;
  int cfg_cycle;

  always @(posedge cfg_clk) begin
    cfg_req_at_edge <= cfg_req;
  end

  // Four-phase rules at the pins, judged on the falling edge of cfg_clk
  always @(negedge cfg_clk) begin
    cfg_cycle++;
    if (!cfg_rst_n) begin
      if (cfg_reset_tick != cfg_cycle - 1) begin
        cfg_reset_start = cfg_cycle;
      end
      cfg_reset_tick = cfg_cycle;
      if (cfg_cycle - cfg_reset_start >= 5 && cfg_ack !== 1'b0) begin
        fail("cfg_ack high during register-port reset");
      end
    end
    if (cfg_cycle - cfg_reset_tick > 4) begin
      if (cfg_ack === 1'bx) begin
        fail("cfg_ack is unknown");
      end
      if (cfg_ack && !cfg_ack_prev && !cfg_req_at_edge) begin
        fail("cfg_ack rose with no request");
      end
      if (!cfg_ack && cfg_ack_prev && cfg_req_at_edge) begin
        fail("cfg_ack fell while cfg_req was still high");
      end
      if (cfg_ack && cfg_ack_prev && cfg_rdata !== cfg_rdata_prev) begin
        fail($sformatf("cfg_rdata changed from 0x%08h to 0x%08h while cfg_ack was high", cfg_rdata_prev, cfg_rdata));
      end
    end
    cfg_ack_prev   = (cfg_ack === 1'b1);
    cfg_rdata_prev = cfg_rdata;
  end

  // One access, from request to the fall of the acknowledge
  task automatic cfg_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata, output logic [31:0] rdata);
    int n;
    @(negedge cfg_clk);
    n = 0;
    while (cfg_ack !== 1'b0) begin
      @(negedge cfg_clk);
      n++;
      if (n > 1000) begin
        fail("cfg_ack never fell before a new request");
      end
    end
    cfg_write = write;
    cfg_addr  = addr;
    cfg_wdata = wdata;
    cfg_req   = 1'b1;
    n = 0;
    while (cfg_ack !== 1'b1) begin
      @(negedge cfg_clk);
      n++;
      if (n > 1000) begin
        fail($sformatf("no cfg_ack for %s of register 0x%02h", write ? "write" : "read", addr));
      end
    end
    rdata = cfg_rdata;
    @(negedge cfg_clk);
    cfg_req = 1'b0;
    n = 0;
    while (cfg_ack !== 1'b0) begin
      @(negedge cfg_clk);
      n++;
      if (n > 1000) begin
        fail("cfg_ack did not fall after cfg_req fell");
      end
    end
  endtask

  task automatic reg_write(logic [7:0] addr, logic [31:0] value);
    logic [31:0] unused;
    cfg_access(1'b1, addr, value, unused);
  endtask

  task automatic reg_read(logic [7:0] addr, output logic [31:0] value);
    cfg_access(1'b0, addr, '0, value);
  endtask

  task automatic reg_expect(logic [7:0] addr, logic [31:0] value, string what);
    logic [31:0] got;
    reg_read(addr, got);
    if (got !== value) begin
      fail($sformatf("register 0x%02h (%s) reads 0x%08h, expected 0x%08h", addr, what, got, value));
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Forget what reset may have cut short, and restart the fabric
  function automatic void core_reset_model();
    copy_rec c;
    for (int i = 0; i < write_hist_addr.size(); i++) begin
      if (cycle - write_hist_tick[i] < forget_span) begin
        model.forget(write_hist_addr[i]);
      end
    end
    write_hist_addr.delete();
    write_hist_tick.delete();
    for (int l = 0; l < LANES; l++) begin
      if (cur_valid[l]) begin
        cur_valid[l] = 0;
      end
      lane_q[l].delete();
      urgent_q[l].delete();
      ret_q[l].delete();
      rnd_on[l] = 0;
      gap[l]    = 0;
    end
    for (int w = 0; w < WARPS; w++) begin
      wstate[w]      = WS_NONE;
      woken_early[w] = 0;
      ag_bar[w]      = -1;
      ag_state[w]    = 0;
      ag_rounds_left[w] = 0;
      waiter_bar[w]  = -1;
    end
    foreach (copies[i]) begin
      c = copies[i];
      if (!c.done) begin
        c.lost = 1;
        if (c.rsp_left != c.sectors.size()) begin
          foreach (c.dst_words[k]) begin
            model.forget(c.dst_words[k]);
          end
          model.forget(c.cmd.barrier);
        end
      end
    end
    for (int i = pend.size() - 1; i >= 0; i--) begin
      if (!pend[i].keep) begin
        pend.delete(i);
      end
    end
    model.drop_held_writes();
    exp_reads.delete();
    for (int t = 0; t < 512; t++) begin
      tag_out[t] = 0;
    end
    cmd_q.delete();
    cmd_cur_valid   = 0;
    rd_hold         = 0;
    rd_freed_tick   = -1;
    rd_behind_check = 0;
    credits         = FAB_CREDITS;
    wake_cycles     = 0;
    model.invalidate();
  endfunction

  // Assert rst_n at a point inside the clk period, hold, and release
  task automatic core_reset(int hold_cycles, real phase, int first_loads = 0);
    @(negedge clk);
    #(period_ns * phase);
    rst_n    = 1'b0;
    in_reset = 1;
    rst_fall_tick = cycle;
    core_reset_model();
    if (first_loads == 1) begin
      first_after_reset();
    end
    if (first_loads == 2) begin
      spray_after_reset();
    end
    repeat (hold_cycles) @(negedge clk);
    #(period_ns * phase);
    rst_n = 1'b1;
    @(negedge clk);
    in_reset       = 0;
    rst_rise_tick  = cycle;
    quiet_end_tick = cycle + QUIET_CYCLES;
    credits        = FAB_CREDITS;
  endtask

  task automatic wait_ready();
    int n;
    n = 0;
    while (ls_req_ready !== '1 || cmd_ready !== 1'b1) begin
      @(posedge clk);
      n++;
      if (n > 64) begin
        fail($sformatf("ready not back %0d cycles after reset (ls_req_ready %b, cmd_ready %b)", n, ls_req_ready, cmd_ready));
      end
    end
  endtask

  task automatic cfg_reset(int hold_cycles);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    cfg_req   = 1'b0;
    repeat (hold_cycles) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
  endtask

  // ==========================================================================
  // Common steps
  // ==========================================================================

  task automatic ticks(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_lanes(int limit);
    int n;
    n = 0;
    while (!lanes_idle()) begin
      @(posedge clk);
      n++;
      if (n > limit) begin
        for (int l = 0; l < LANES; l++) begin
          $display("lane %0d: presented %0d queued %0d urgent %0d returns due %0d", l, cur_valid[l],
                   lane_q[l].size(), urgent_q[l].size(), ret_q[l].size());
        end
        fail($sformatf("lanes not idle after %0d cycles", limit));
      end
    end
  endtask

  task automatic wait_agents(int limit);
    int n;
    n = 0;
    while (!agents_idle()) begin
      @(posedge clk);
      n++;
      if (n > limit) begin
        fail($sformatf("barrier loops not finished after %0d cycles", limit));
      end
    end
  endtask

  task automatic wait_copies(int limit);
    int n;
    n = 0;
    while (!copies_idle()) begin
      @(posedge clk);
      n++;
      if (n > limit) begin
        foreach (copies[i]) begin
          if (!copies[i].done && !copies[i].lost) begin
            $display("copy %0d: reads left %0d responses left %0d barrier 0x%04h", copies[i].id,
                     copies[i].reads_left, copies[i].rsp_left, copies[i].cmd.barrier);
          end
        end
        fail($sformatf("copies not finished after %0d cycles", limit));
      end
    end
  endtask

  task automatic wait_warp(int w, int limit);
    int n;
    n = 0;
    while (wstate[w] != WS_NONE) begin
      @(posedge clk);
      n++;
      if (n > limit) begin
        fail($sformatf("warp %0d not woken after %0d cycles", w, limit));
      end
    end
  endtask

  // A wake counted since wake_count was cleared, whatever the wait state says
  task automatic wait_wake(int w, int limit);
    int n;
    n = 0;
    while (wake_count[w] == 0) begin
      @(posedge clk);
      n++;
      if (n > limit) begin
        fail($sformatf("warp %0d not woken after %0d cycles", w, limit));
      end
    end
  endtask

  task automatic wait_registered(int w, int limit);
    int n;
    n = 0;
    while (wstate[w] != WS_REG) begin
      @(posedge clk);
      n++;
      if (n > limit) begin
        fail($sformatf("wait of warp %0d not registered after %0d cycles", w, limit));
      end
    end
  endtask

  // A request whose return goes to the order log
  function automatic lreq_t logged(lreq_t r);
    r.measure = LOGGED;
    return r;
  endfunction

  // Each request is presented from its offset in edges after the call, and
  // held until its lane takes it
  task automatic send_timed(timed_t plan[$]);
    int last;
    last = 0;
    foreach (plan[i]) begin
      if (plan[i].offset > last) begin
        last = plan[i].offset;
      end
    end
    for (int e = 0; e <= last; e++) begin
      foreach (plan[i]) begin
        if (plan[i].offset == e) begin
          push(plan[i].lane, plan[i].req);
        end
      end
      ticks(1);
    end
  endtask

  // Every request taken and every return in within the limit, else a
  // failure that lists what is missing
  task automatic wait_returns(int limit, string what);
    int n;
    int missing;
    int waiting;
    n = 0;
    while (!lanes_idle()) begin
      @(posedge clk);
      n++;
      if (n > limit) begin
        missing = 0;
        waiting = 0;
        for (int l = 0; l < LANES; l++) begin
          missing += ret_q[l].size();
          waiting += lane_q[l].size() + urgent_q[l].size() + (cur_valid[l] ? 1 : 0);
          foreach (ret_q[l][i]) begin
            $display("lane %0d: op %0d of warp %0d on 0x%04h taken at cycle %0d has not returned", l,
                     ret_q[l][i].op, ret_q[l][i].warp, ret_q[l][i].addr, ret_q[l][i].issue_tick);
          end
        end
        fail($sformatf("%s: %0d returns due and %0d requests not taken after %0d cycles", what, missing, waiting,
                       limit));
      end
    end
  endtask

  // Everything outstanding has finished: credits home, nothing expected
  task automatic drain(int limit);
    wait_lanes(limit);
    wait_agents(limit);
    wait_copies(limit);
    wait_lanes(limit);
    ticks(16);
    if (!lanes_idle()) begin
      fail("lane traffic after drain");
    end
    foreach (exp_reads[a]) begin
      if (exp_reads[a] != 0) begin
        fail($sformatf("expected fabric read of 0x%012h never came", a));
      end
    end
    if (pend.size() != 0) begin
      fail($sformatf("%0d fabric responses still pending after drain", pend.size()));
    end
    if (credits != FAB_CREDITS) begin
      fail($sformatf("%0d of %0d fabric credits returned after drain", credits, FAB_CREDITS));
    end
    for (int w = 0; w < WARPS; w++) begin
      if (wstate[w] != WS_NONE) begin
        fail($sformatf("warp %0d still waiting (state %0d) after drain", w, wstate[w]));
      end
    end
  endtask

  // Stores over every word, 8 lanes, one bank per lane in every cycle
  function automatic logic [12:0] sweep_addr(int lane, int n);
    return {8'((n / 32) * 8 + lane), 5'((4 * lane + n) % 32)};
  endfunction

  task automatic fill_memory(int fill_seed, bit with_loads, int measure);
    lreq_t r;
    for (int n = 0; n < 1024; n++) begin
      for (int l = 0; l < LANES; l++) begin
        r = mk(OP_STORE, l, sweep_addr(l, n), fill_word(sweep_addr(l, n), fill_seed), 8'hFF);
        push(l, r);
      end
    end
    if (with_loads) begin
      for (int n = 0; n < 1024; n++) begin
        for (int l = 0; l < LANES; l++) begin
          r = mk(OP_LOAD, l, sweep_addr(l, n), '0, 8'h00);
          r.measure = measure;
          push(l, r);
        end
      end
    end
    wait_lanes(8000);
  endtask

  task automatic start_run();
    model = new();
    copies.delete();
    cycle = 0;
    for (int l = 0; l < LANES; l++) begin
      cur_valid[l]    = 0;
      gap[l]          = 0;
      rnd_on[l]       = 0;
      ag_next[l]      = 0;
      issued_count[l] = 0;
      return_count[l] = 0;
      lat_by_lane[l]  = 0;
      burst_value[l]  = '0;
    end
    for (int w = 0; w < WARPS; w++) begin
      wstate[w]         = WS_NONE;
      woken_early[w]    = 0;
      wake_count[w]     = 0;
      wake_tick[w]      = 0;
      wake_free[w]      = 0;
      ag_bar[w]         = -1;
      ag_expected[w]    = 0;
      ag_round[w]       = 0;
      ag_rounds_left[w] = 0;
      ag_state[w]       = 0;
      ag_since[w]       = 0;
      ag_woken[w]       = 0;
      waiter_bar[w]     = -1;
    end
    for (int t = 0; t < 512; t++) begin
      tag_out[t] = 0;
    end
    lane_gap_pct       = 0;
    forget_span        = FORGET_SPAN;
    rnd_row_lo         = 0;
    rnd_row_hi         = OWN_ROWS - 1;
    rnd_banks          = '1;
    rnd_load_pct       = 40;
    rnd_full_pct       = 25;
    rnd_part_pct       = 25;
    wake_cycles        = 0;
    wake_latency_max   = 0;
    wake_latency_count = 0;
    credits            = FAB_CREDITS;
    fab_lat_min        = 1;
    fab_lat_max        = 256;
    fab_pair_mode      = 0;
    fab_ready_pct      = 100;
    fab_read_count     = 0;
    fab_pair_count     = 0;
    rd_hold            = 0;
    rd_freed_tick      = -1;
    rd_behind_check    = 0;
    hold_all           = 0;
    hold_data          = 0;
    data_read_count    = 0;
    data_rsp_count     = 0;
    drop_rsp_count     = 0;
    first_rsp_tick     = -1;
    last_rsp_tick      = -1;
    rsp_bytes          = 0;
    meas_copy          = 0;
    credit_pulses      = 0;
    cmd_cur_valid      = 0;
    copy_seq           = 0;
    meas_ls            = 0;
    ls_xfers           = 0;
    load_latency_max   = 0;
    cfg_reset_tick     = 0;
    cfg_reset_start    = 0;
    cfg_cycle          = 0;
    cfg_ack_prev       = 0;

    // Both resets from time zero: nothing is judged until they have acted
    rst_n          = 1'b0;
    cfg_rst_n      = 1'b0;
    in_reset       = 1;
    rst_fall_tick  = 0;
    quiet_end_tick = 0;
    repeat (6) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    repeat (4) @(negedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    @(negedge clk);
    in_reset       = 0;
    rst_rise_tick  = cycle;
    quiet_end_tick = cycle + QUIET_CYCLES;
    wait_ready();
  endtask

  // ==========================================================================
  // Descriptors, copies and barriers
  // ==========================================================================

  function automatic void put_desc(logic [41:0] line, logic [47:0] base, int row_pitch, int plane_pitch,
                                   int width, int rows, int planes);
    desc_t d;
    d.base        = base;
    d.row_pitch   = 32'(row_pitch);
    d.plane_pitch = 32'(plane_pitch);
    d.width       = width;
    d.rows        = rows;
    d.planes      = planes;
    model.desc_mem[line] = desc_bits(d);
  endfunction

  function automatic cmd_t mk_cmd(logic [41:0] line, int x, int y, int z, int dst, int bar);
    cmd_t c;
    c.line    = line;
    c.x       = x;
    c.y       = y;
    c.z       = z;
    c.dst     = 13'(dst);
    c.barrier = 13'(bar);
    return c;
  endfunction

  function automatic int cmd_bytes(cmd_t c);
    desc_t d;
    d = model.desc_of(c.line);
    return d.width * d.rows * d.planes * 8;
  endfunction

  // Barrier set up on lane 0 so that the copy completes the phase, with a
  // registered waiter; the command goes out once the wait is registered
  task automatic copy_with_waiter(cmd_t c, int bytes, int warp, int lane, bit send = 1);
    lreq_t r;
    push_urgent(lane, mk(OP_BAR_INIT, warp, c.barrier, 64'd1, 8'hFF));
    push_urgent(lane, mk(OP_BAR_ARRIVE, warp, c.barrier, 64'(bytes), 8'hFF));
    r = mk_exact(OP_BAR_WAIT, warp, c.barrier, 64'd0, 64'd0);
    push_urgent(lane, r);
    wait_registered(warp, 2000);
    waiter_bar[warp] = int'(c.barrier);
    if (send) begin
      cmd_q.push_back(c);
    end
  endtask

  function automatic bit copy_busy_on(int bar, int first_word, int last_word);
    copy_rec c;
    foreach (copies[i]) begin
      c = copies[i];
      if (c.done || c.lost) begin
        continue;
      end
      if (int'(c.cmd.barrier) == bar) begin
        return 1;
      end
      foreach (c.dst_words[k]) begin
        if (int'(c.dst_words[k]) >= first_word && int'(c.dst_words[k]) <= last_word) begin
          return 1;
        end
      end
    end
    foreach (cmd_q[i]) begin
      if (int'(cmd_q[i].barrier) == bar) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // A waiter warp, a barrier and a 128-word destination slot that no copy in
  // flight holds; returns 0 when none is free
  function automatic bit pick_copy(int n, output int warp, output int bar, output int dst);
    int slot;
    warp = -1;
    for (int w = 40; w < WARPS; w++) begin
      if (warp < 0 && waiter_bar[w] < 0 && wstate[w] == WS_NONE) begin
        warp = w;
      end
    end
    if (warp < 0) begin
      return 0;
    end
    for (int k = 0; k < 8; k++) begin
      slot = (n + k) % 8;
      bar  = int'(word_addr(BAR_ROW0 + 2 + slot % 4, (n + k) % 4, (3 * n + k) % 8));
      dst  = COPY_ROW0 * 32 + 128 * slot;
      if (!copy_busy_on(bar, dst, dst + 127)) begin
        dst = dst + 1 + n % 7;
        return 1;
      end
    end
    return 0;
  endfunction

  // Copy number n has been accepted and all its reads are at the fabric
  function automatic bit reads_issued(int n);
    if (copies.size() <= n) begin
      return 0;
    end
    return copies[n].reads_left == 0;
  endfunction

  function automatic int copies_in_flight();
    int n;
    n = 0;
    foreach (copies[i]) begin
      if (!copies[i].done && !copies[i].lost) begin
        n++;
      end
    end
    return n + cmd_q.size() + (cmd_cur_valid ? 1 : 0);
  endfunction

  function automatic void start_agents(int first_warp, int last_warp, int bar_row, int group, int bars, int rounds);
    int b;
    int count[8];
    ag_arrivals.delete();
    ag_last_arrival.delete();
    for (int i = 0; i < 8; i++) begin
      count[i] = 0;
    end
    for (int w = first_warp; w <= last_warp; w++) begin
      b = ((w / LANES) + w) % bars;
      count[b]++;
    end
    for (int w = first_warp; w <= last_warp; w++) begin
      b = ((w / LANES) + w) % bars;
      ag_bar[w]         = int'(word_addr(bar_row, group, b));
      ag_expected[w]    = count[b];
      ag_round[w]       = 0;
      ag_rounds_left[w] = rounds;
      ag_state[w]       = 2;
    end
  endfunction

  // Barriers are initialised on lane 0 before the loops begin
  task automatic init_agents(int first_warp, int last_warp);
    bit done[int];
    for (int w = first_warp; w <= last_warp; w++) begin
      if (!done.exists(ag_bar[w])) begin
        push_urgent(0, mk(OP_BAR_INIT, w, 13'(ag_bar[w]), 64'(ag_expected[w]), 8'hFF));
        done[ag_bar[w]] = 1;
      end
    end
    wait_lanes(2000);
    for (int w = first_warp; w <= last_warp; w++) begin
      ag_state[w] = 0;
      ag_since[w] = cycle;
    end
  endtask

  task automatic check_agent_barriers(int first_warp, int last_warp, int rounds);
    bit done[int];
    lreq_t r;
    for (int w = first_warp; w <= last_warp; w++) begin
      if (!done.exists(ag_bar[w])) begin
        r = mk_exact(OP_LOAD, 0, 13'(ag_bar[w]), '0,
                     bar_word(1'(rounds % 2), ag_expected[w], ag_expected[w], 32'd0));
        push(w % LANES, r);
        done[ag_bar[w]] = 1;
      end
    end
    wait_lanes(4000);
    for (int w = first_warp; w <= last_warp; w++) begin
      ag_bar[w] = -1;
    end
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  task automatic test_workload();
    cmd_t c;
    int   bytes_per_bar[4];
    int   warp;
    real  ls_bpc;
    real  copy_bpc;
    int   made;
    int   start_ns;
    int   bar;
    int   dst;

    // Window 1: conflict-free stores over all words, then loads of them
    meas_ls = 1;
    fill_memory(1, 1, 1);
    meas_ls = 0;
    if (ls_xfers != 2 * 8192) begin
      fail($sformatf("load-store window moved %0d requests, expected %0d", ls_xfers, 2 * 8192));
    end
    ls_bpc = 8.0 * real'(ls_xfers) / real'(ls_last - ls_first + 1);
    $display("FIGURE ls_bytes_per_cycle %0.2f", ls_bpc);
    $display("FIGURE load_latency_cycles %0d", load_latency_max);

    // Window 2: aligned copies at TAGS cycles of fabric latency, pairs of
    // responses swapped
    put_desc(42'h40_0000, 48'h0001_0000_0000, 4096, 0, 64, 16, 1);
    fab_pair_mode = 1;
    fab_ready_pct = 100;
    while (cycle < quiet_end_tick) begin
      ticks(1);
    end
    for (int b = 0; b < 4; b++) begin
      bytes_per_bar[b] = 0;
    end
    for (int i = 0; i < 7; i++) begin
      bytes_per_bar[i % 4] += 64 * 16 * 8;
    end
    for (int b = 0; b < 4; b++) begin
      warp = 40 + b;
      push_urgent(0, mk(OP_BAR_INIT, warp, word_addr(BAR_ROW0, b, b), 64'd1, 8'hFF));
      push_urgent(0, mk(OP_BAR_ARRIVE, warp, word_addr(BAR_ROW0, b, b), 64'(bytes_per_bar[b]), 8'hFF));
      push_urgent(0, mk_exact(OP_BAR_WAIT, warp, word_addr(BAR_ROW0, b, b), 64'd0, 64'd0));
    end
    for (int b = 0; b < 4; b++) begin
      wait_registered(40 + b, 2000);
      waiter_bar[40 + b] = int'(word_addr(BAR_ROW0, b, b));
    end
    meas_copy = 1;
    for (int i = 0; i < 7; i++) begin
      cmd_q.push_back(mk_cmd(42'h40_0000, 0, 16 * i, 0, 1024 * i, int'(word_addr(BAR_ROW0, i % 4, i % 4))));
    end
    wait_copies(8000);
    meas_copy = 0;
    wait_lanes(4000);
    copy_bpc = real'(rsp_bytes) / real'(last_rsp_tick - first_rsp_tick + 1);
    $display("FIGURE copy_bytes_per_cycle %0.2f", copy_bpc);
    if (copy_bpc < 63.5) begin
      fail($sformatf("aligned copies at %0d cycles of fabric latency moved %0.2f bytes a cycle, below 64", TAGS, copy_bpc));
    end
    fab_pair_mode = 0;

    // Window 3: copies, lane traffic, arrivals and waits together
    wake_latency_max   = 0;
    wake_latency_count = 0;
    start_ns = int'($realtime);
    $display("FIGURE mixed_window_start_ns %0d", start_ns);
    put_desc(42'h41_0001, 48'h0002_0000_0028, 1000, 0, 13, 6, 1);
    put_desc(42'h41_0002, 48'h0003_0000_0008, 264, 4096 + 72, 9, 3, 3);
    put_desc(42'h41_0003, 48'h0004_0000_0000, 512, 0, 20, 4, 1);
    fab_lat_min   = 16;
    fab_lat_max   = 256;
    fab_ready_pct = 90;
    lane_gap_pct  = 20;
    rnd_row_lo    = 0;
    rnd_row_hi    = OWN_ROWS - 1;
    start_agents(0, 23, BAR_ROW0 + 8, 1, 4, 12);
    init_agents(0, 23);
    for (int l = 1; l < LANES; l++) begin
      rnd_on[l] = 1;
    end
    made = 0;
    while (made < 12) begin
      if (copies_in_flight() < 4 && pick_copy(made, warp, bar, dst)) begin
        c = mk_cmd(42'h41_0001 + 42'(made % 3), made % 5, 2 * made, made % 2, dst, bar);
        copy_with_waiter(c, cmd_bytes(c), warp, 0);
        made++;
      end else begin
        ticks(1);
      end
    end
    wait_copies(12000);
    for (int l = 0; l < LANES; l++) begin
      rnd_on[l] = 0;
    end
    wait_agents(12000);
    drain(8000);
    $display("FIGURE mixed_window_end_ns %0d", int'($realtime));
    check_agent_barriers(0, 23, 12);
    if (wake_latency_count != 12) begin
      fail($sformatf("%0d copy phases woke their warps in the mixed window, expected 12", wake_latency_count));
    end
    $display("FIGURE wake_latency_cycles %0d", wake_latency_max);
  endtask

  // ==========================================================================
  // Run: conflicts
  // ==========================================================================

  task automatic same_cycle_loads(logic [12:0] addrs[LANES], int base_latency);
    lreq_t r;
    int    t7;
    wait_lanes(2000);
    ticks(2);
    for (int l = 0; l < LANES; l++) begin
      r = mk(OP_LOAD, l, addrs[l], '0, 8'h00);
      r.measure = 2;
      push(l, r);
    end
    wait_lanes(2000);
    t7 = lat_by_lane[7];
    if (t7 > base_latency) begin
      fail($sformatf("highest lane waited %0d cycles in a bank conflict, conflict-free is %0d", t7, base_latency));
    end
    for (int l = 0; l < LANES; l++) begin
      if (lat_by_lane[l] != t7 + (7 - l)) begin
        fail($sformatf("lane %0d returned after %0d cycles in an 8-lane bank conflict, expected %0d",
                       l, lat_by_lane[l], t7 + (7 - l)));
      end
    end
  endtask

  task automatic test_conflicts();
    logic [12:0] addrs[LANES];
    lreq_t       r;
    int          base;
    int          w;

    fill_memory(3, 0, 0);

    // Conflict-free reference latency
    wait_lanes(100);
    r = mk(OP_LOAD, 0, word_addr(5, 0, 0), '0, 8'h00);
    r.measure = 2;
    push(0, r);
    wait_lanes(100);
    base = lat_by_lane[0];

    // Eight lanes on one word, then on one bank with different rows
    for (int l = 0; l < LANES; l++) begin
      addrs[l] = word_addr(9, 2, 5);
    end
    same_cycle_loads(addrs, base);
    for (int l = 0; l < LANES; l++) begin
      addrs[l] = word_addr(8 * l + 1, 1, 3);
    end
    same_cycle_loads(addrs, base);

    // Stores to one word in one cycle: lane 0 is granted last
    for (int l = 0; l < LANES; l++) begin
      burst_value[l] = mix64(64'(1000 + l));
    end
    wait_lanes(100);
    ticks(2);
    for (int l = 0; l < LANES; l++) begin
      r = mk(OP_STORE, l, word_addr(200, 3, 6), burst_value[l], 8'hFF);
      r.model = 0;
      push(l, r);
      r = mk(OP_LOAD, l, word_addr(200, 3, 6), '0, 8'h00);
      r.model  = 0;
      r.check  = CHK_UPTO;
      r.want = 64'(l);
      push(l, r);
    end
    wait_lanes(200);
    model.set(word_addr(200, 3, 6), burst_value[0]);
    push(5, mk(OP_LOAD, 5, word_addr(200, 3, 6), '0, 8'h00));
    wait_lanes(100);

    // Lane order across groups: lane 0 stalls in group 0 behind lanes 1 to 7
    for (int rep = 0; rep < 4; rep++) begin
      wait_lanes(500);
      ticks(2);
      for (int l = 1; l < LANES; l++) begin
        push(l, mk(OP_LOAD, l, word_addr(8 * 3 + l, 0, 5), '0, 8'h00));
        push(l, mk(OP_LOAD, l, word_addr(8 * 4 + l, 0, 5), '0, 8'h00));
      end
      push(0, mk(OP_LOAD, 0, word_addr(8 * 5, 0, 5), '0, 8'h00));
      push(0, mk(OP_STORE, 0, word_addr(8 * 6, 1, rep), mix64(64'(rep)), 8'hFF));
      push(0, mk(OP_LOAD, 0, word_addr(8 * 6, 1, rep), '0, 8'h00));
      push(0, mk(OP_LOAD, 0, word_addr(8 * 7, 2, 1), '0, 8'h00));
      push(0, mk(OP_STORE, 0, word_addr(8 * 8, 3, 2), mix64(64'(rep + 7)), 8'h0F));
      push(0, mk(OP_LOAD, 0, word_addr(8 * 8, 3, 2), '0, 8'h00));
      push(0, mk(OP_LOAD, 0, word_addr(8 * 9, 1, 4), '0, 8'h00));
    end
    wait_lanes(500);

    // A store stalled in one group, then the same lane's arrival completes a
    // phase in another; the woken warp must see the store
    for (int rep = 0; rep < 3; rep++) begin
      logic [12:0] bar;
      logic [12:0] x;
      w   = 30 + rep;
      bar = word_addr(BAR_ROW0 + 1, 1, rep);
      x   = word_addr(8 * (10 + rep) + 3, 0, 2);
      push(1, mk(OP_BAR_INIT, w, bar, 64'd1, 8'hFF));
      push(1, mk_exact(OP_BAR_WAIT, w, bar, 64'd0, 64'd0));
      wait_lanes(200);
      ticks(2);
      for (int l = 4; l < LANES; l++) begin
        push(l, mk(OP_LOAD, l, word_addr(8 * (12 + rep) + l, 0, 2), '0, 8'h00));
        push(l, mk(OP_LOAD, l, word_addr(8 * (13 + rep) + l, 0, 2), '0, 8'h00));
      end
      push(3, mk(OP_STORE, 3, x, mix64(64'(77 + rep)), 8'hFF));
      push(3, mk(OP_BAR_ARRIVE, 3, bar, 64'd0, 8'hFF));
      wait_warp(w, 500);
      push(6, mk(OP_LOAD, 6, x, '0, 8'h00));
      wait_lanes(200);
    end

    sector_on_idle_row(base);
    no_ops_beside_loads(base);

    // Random traffic crowded on two banks of each group
    rnd_banks    = 32'h0101_0101 | 32'h2020_2020;
    rnd_load_pct = 40;
    rnd_full_pct = 20;
    rnd_part_pct = 30;
    lane_gap_pct = 10;
    for (int l = 0; l < LANES; l++) begin
      rnd_on[l] = 1;
    end
    ticks(2500);
    for (int l = 0; l < LANES; l++) begin
      rnd_on[l] = 0;
    end
    wait_lanes(2000);

    // Uncrowded random traffic over all banks
    rnd_banks = '1;
    for (int l = 0; l < LANES; l++) begin
      rnd_on[l] = 1;
    end
    ticks(1000);
    for (int l = 0; l < LANES; l++) begin
      rnd_on[l] = 0;
    end
    drain(2000);
  endtask

  // An idle bank of group 0 takes the row at port 0 as its in-flight row,
  // and an idle port shows the row of lane 0's send slot, which holds the
  // oldest of its three queue entries. Lane 0 therefore loads the row three
  // times, so every entry names it. A sector write to that row of an idle
  // bank must still write the SRAM at once, so loads of other rows of the
  // bank that follow it see no conflict.
  task automatic sector_on_idle_row(int base);
    cmd_t  c;
    lreq_t r;
    int    first;
    int    due;

    while (cycle < quiet_end_tick) begin
      ticks(1);
    end
    put_desc(42'h58_0001, 48'h0015_0000_0000, 64, 0, 1, 1, 1);
    for (int rep = 0; rep < 4; rep++) begin
      wait_lanes(200);
      for (int k = 0; k < 3; k++) begin
        push(0, mk(OP_LOAD, 0, word_addr(COPY_ROW0 + 20 + rep, 0, 5), '0, 8'h00));
      end
      wait_lanes(200);
      hold_data = 1;
      first     = copies.size();
      c = mk_cmd(42'h58_0001, 0, rep, 0, int'(word_addr(COPY_ROW0 + 20 + rep, 0, 0)),
                 int'(word_addr(BAR_ROW0 + 15, 1, rep)));
      copy_with_waiter(c, cmd_bytes(c), 30 + rep, 1);
      while (!reads_issued(first) || pend.size() == 0) begin
        ticks(1);
      end
      ticks(2);
      hold_data = 0;
      due       = cycle + 4;
      foreach (pend[i]) begin
        pend[i].hold = 0;
        pend[i].due  = due;
      end
      while (cycle < due + 2 + rep % 2) begin
        ticks(1);
      end
      for (int k = 0; k < 8; k++) begin
        r = mk(OP_LOAD, 2, word_addr(k + 1, 0, 0), '0, 8'h00);
        r.measure = 3;
        r.aux     = base;
        push_urgent(2, r);
        ticks(1);
      end
      wait_copies(2000);
      wait_lanes(500);
    end
  endtask

  // A store with mask 0 and the codes 6 and 7 do not take the bank, so a
  // load of a lower lane to that bank in the same cycle is not delayed. Each
  // lane sends every kind into every group, because each group port drops
  // them on its own.
  task automatic no_ops_beside_loads(int base);
    lreq_t r;
    for (int g = 0; g < GROUPS; g++) begin
      for (int h = 1; h < LANES; h++) begin
        for (int kind = 0; kind < 3; kind++) begin
          wait_lanes(200);
          ticks(2);
          case (kind)
            0:       push(h, mk(3'd6, h, word_addr(40 + h, g, h), '1, 8'hFF));
            1:       push(h, mk(3'd7, h, word_addr(40 + h, g, h), '1, 8'h00));
            default: push(h, mk(OP_STORE, h, word_addr(40 + h, g, h), '1, 8'h00));
          endcase
          r = mk(OP_LOAD, 0, word_addr(48 + h, g, h), '0, 8'h00);
          r.measure = 3;
          r.aux     = base;
          push(0, r);
        end
      end
    end
    wait_lanes(200);
  endtask

  // ==========================================================================
  // Run: hazards
  // ==========================================================================

  task automatic test_hazards();
    logic [12:0] a;
    logic [12:0] b;
    logic [12:0] bar;
    lreq_t       r;
    int          first;
    int          w;

    fill_memory(4, 0, 0);

    // Stores and loads to one word on consecutive cycles from one lane
    a = word_addr(17, 2, 3);
    push(2, mk(OP_STORE, 2, a, 64'h1111_2222_3333_4444, 8'hFF));
    push(2, mk(OP_STORE, 2, a, 64'hAAAA_BBBB_CCCC_DDDD, 8'h0F));
    push(2, mk(OP_LOAD, 2, a, '0, 8'h00));
    for (int i = 0; i < 8; i++) begin
      push(2, mk(OP_STORE, 2, a, 64'(i + 1) << (8 * i), 8'(1 << i)));
    end
    push(2, mk(OP_LOAD, 2, a, '0, 8'h00));
    push(2, mk(OP_STORE, 2, a, 64'h0F0F_0F0F_0F0F_0F0F, 8'h33));
    push(2, mk(OP_STORE, 2, a, 64'h5555_6666_7777_8888, 8'hFF));
    push(2, mk(OP_LOAD, 2, a, '0, 8'h00));
    push(2, mk(OP_STORE, 2, a, 64'hDEAD_BEEF_0000_0000, 8'hC0));
    push(2, mk(OP_STORE, 2, a, 64'h0, 8'h00));
    push(2, mk(OP_LOAD, 2, a, '0, 8'h00));
    wait_lanes(200);

    // Two partial stores to different words of one bank, back to back
    a = word_addr(34, 1, 6);
    b = word_addr(66, 1, 6);
    for (int i = 0; i < 4; i++) begin
      push(2, mk(OP_STORE, 2, a, mix64(64'(i)), 8'(8'h03 << (2 * i))));
      push(2, mk(OP_STORE, 2, b, mix64(64'(i + 9)), 8'(8'hC0 >> (2 * i))));
    end
    push(2, mk(OP_LOAD, 2, a, '0, 8'h00));
    push(2, mk(OP_LOAD, 2, b, '0, 8'h00));
    wait_lanes(200);

    // Same, from two lanes in the same cycle, then loads of both
    ticks(2);
    push(5, mk(OP_STORE, 5, word_addr(37, 3, 1), 64'h0102_0304_0506_0708, 8'hF0));
    push(4, mk(OP_STORE, 4, word_addr(68, 3, 1), 64'h1112_1314_1516_1718, 8'h0F));
    push(5, mk(OP_LOAD, 5, word_addr(37, 3, 1), '0, 8'h00));
    push(4, mk(OP_LOAD, 4, word_addr(68, 3, 1), '0, 8'h00));
    push(3, mk(OP_LOAD, 3, word_addr(37, 3, 1), '0, 8'h00));
    push(3, mk(OP_LOAD, 3, word_addr(68, 3, 1), '0, 8'h00));
    wait_lanes(200);

    // A write-back held off by lane traffic to other words of the bank
    a = word_addr(41, 0, 4);
    ticks(2);
    push(1, mk(OP_STORE, 1, a, 64'h7777_0000_0000_7777, 8'h81));
    for (int k = 0; k < 24; k++) begin
      for (int l = 2; l < LANES; l++) begin
        push(l, mk(OP_LOAD, l, word_addr(8 * (k % 20) + l, 0, 4), '0, 8'h00));
      end
    end
    push(1, mk(OP_LOAD, 1, word_addr(49, 0, 4), '0, 8'h00));
    push(1, mk(OP_STORE, 1, word_addr(57, 0, 4), 64'h0000_4444_4444_0000, 8'h3C));
    push(1, mk(OP_LOAD, 1, a, '0, 8'h00));
    push(1, mk(OP_LOAD, 1, word_addr(57, 0, 4), '0, 8'h00));
    wait_lanes(500);
    push(0, mk(OP_LOAD, 0, a, '0, 8'h00));
    wait_lanes(100);

    // Barrier operations, one word, consecutive cycles, exact results
    bar = word_addr(BAR_ROW0 + 3, 2, 2);
    w   = 12;
    push(2, mk(OP_BAR_INIT, w, bar, 64'h0000_7FFF, 8'hFF));
    push(2, mk(OP_LOAD, w, bar, '0, 8'h00));
    push(2, mk(OP_BAR_INIT, w, bar, 64'hFFFF_8001, 8'hFF));
    push(2, mk(OP_LOAD, w, bar, '0, 8'h00));
    push(2, mk(OP_BAR_ARRIVE, w, bar, 64'd0, 8'hFF));
    push(2, mk_exact(OP_BAR_WAIT, w, bar, 64'd0, 64'd1));
    push(2, mk(OP_LOAD, w, bar, '0, 8'h00));
    push(2, mk(OP_BAR_INIT, w, bar, 64'd1, 8'hFF));
    push(2, mk(OP_BAR_EXPECT_TX, w, bar, 64'd64, 8'hFF));
    push(2, mk(OP_BAR_ARRIVE, w, bar, 64'd0, 8'hFF));
    push(2, mk_exact(OP_BAR_WAIT, w, bar, 64'd0, 64'd0));
    push(2, mk(OP_BAR_EXPECT_TX, w, bar, -64'sd64, 8'hFF));
    push(2, mk(OP_LOAD, w, bar, '0, 8'h00));
    wait_warp(w, 200);

    // Arrival at zero pending, count completion by EXPECT_TX alone
    push(2, mk(OP_BAR_INIT, w, bar, 64'd0, 8'hFF));
    push(2, mk(OP_BAR_ARRIVE, w, bar, 64'd5, 8'hFF));
    push(2, mk(OP_LOAD, w, bar, '0, 8'h00));
    push(2, mk(OP_BAR_EXPECT_TX, w, bar, -64'sd5, 8'hFF));
    push(2, mk(OP_LOAD, w, bar, '0, 8'h00));

    // Saturation both ways, and the reserved bit cleared by an update
    push(2, mk(OP_BAR_INIT, w, bar, 64'd2, 8'hFF));
    push(2, mk(OP_BAR_EXPECT_TX, w, bar, 64'h7FFF_FFF0, 8'hFF));
    push(2, mk(OP_BAR_EXPECT_TX, w, bar, 64'h0000_0100, 8'hFF));
    push(2, mk(OP_LOAD, w, bar, '0, 8'h00));
    push(2, mk(OP_BAR_INIT, w, bar, 64'd2, 8'hFF));
    push(2, mk(OP_BAR_EXPECT_TX, w, bar, 64'h8000_0010, 8'hFF));
    push(2, mk(OP_BAR_ARRIVE, w, bar, 64'hFFFF_FF00, 8'hFF));
    push(2, mk(OP_LOAD, w, bar, '0, 8'h00));
    push(2, mk(OP_STORE, w, bar, 64'h4000_0001_0000_0003, 8'hFF));
    push(2, mk(OP_BAR_EXPECT_TX, w, bar, 64'hFFFF_FFFF, 8'hFF));
    push(2, mk(OP_LOAD, w, bar, '0, 8'h00));
    push(2, mk(OP_BAR_EXPECT_TX, w, bar, 64'hFFFF_FFFF, 8'hFF));
    push(2, mk(OP_LOAD, w, bar, '0, 8'h00));
    push(2, mk(3'd6, w, bar, '1, 8'hFF));
    push(2, mk(3'd7, w, bar, '1, 8'hFF));
    push(2, mk(OP_LOAD, w, bar, '0, 8'h00));
    wait_lanes(300);

    // Arrival and wait on one barrier in one cycle: the higher lane goes first
    bar = word_addr(BAR_ROW0 + 4, 3, 5);
    w   = 21;
    push(0, mk(OP_BAR_INIT, 0, bar, 64'd1, 8'hFF));
    wait_lanes(100);
    ticks(2);
    push(6, mk(OP_BAR_ARRIVE, 6, bar, 64'd0, 8'hFF));
    push(3, mk_exact(OP_BAR_WAIT, w, bar, 64'd0, 64'd1));
    wait_lanes(100);
    push(0, mk(OP_BAR_INIT, 0, bar, 64'd1, 8'hFF));
    wait_lanes(100);
    ticks(2);
    push(3, mk(OP_BAR_ARRIVE, 3, bar, 64'd0, 8'hFF));
    push(6, mk_exact(OP_BAR_WAIT, w, bar, 64'd0, 64'd0));
    wait_lanes(100);
    wait_warp(w, 100);

    // One arrival per cycle on one barrier: 48 arrivals, 8 lanes
    bar = word_addr(BAR_ROW0 + 5, 0, 7);
    w   = 47;
    push(0, mk(OP_BAR_INIT, 0, bar, 64'd48, 8'hFF));
    push(0, mk_exact(OP_BAR_WAIT, w, bar, 64'd0, 64'd0));
    wait_lanes(100);
    wait_registered(w, 100);
    ticks(2);
    first = cycle + 1;
    for (int k = 0; k < 6; k++) begin
      for (int l = 0; l < LANES; l++) begin
        push(l, mk(OP_BAR_ARRIVE, l, bar, 64'd0, 8'hFF));
      end
    end
    wait_warp(w, 400);
    if (wake_tick[w] - first > 48 + 13 || wake_tick[w] - first < 47) begin
      fail($sformatf("48 arrivals from 8 lanes on one barrier woke the waiter after %0d cycles, expected 47 to 61",
                     wake_tick[w] - first));
    end
    push(1, mk(OP_LOAD, 1, bar, '0, 8'h00));
    wait_lanes(100);

    // The same from one lane, one arrival every cycle
    push(0, mk(OP_BAR_INIT, 0, bar, 64'd48, 8'hFF));
    push(0, mk_exact(OP_BAR_WAIT, w, bar, 64'd0, 64'd0));
    wait_lanes(100);
    wait_registered(w, 100);
    ticks(2);
    first = cycle + 1;
    for (int k = 0; k < 48; k++) begin
      push(4, mk(OP_BAR_ARRIVE, 4, bar, 64'd0, 8'hFF));
    end
    wait_warp(w, 400);
    if (wake_tick[w] - first > 48 + 13 || wake_tick[w] - first < 47) begin
      fail($sformatf("48 arrivals from one lane woke the waiter after %0d cycles, expected 47 to 61",
                     wake_tick[w] - first));
    end
    push(1, mk(OP_LOAD, 1, bar, '0, 8'h00));
    wait_lanes(100);

    // A warp's older registration reaching the wait table after its newer
    // one: either order may stand, but the warp is woken exactly once
    begin
      logic [12:0] x;
      logic [12:0] y;
      x = word_addr(BAR_ROW0 + 6, 0, 1);
      y = word_addr(BAR_ROW0 + 6, 2, 4);
      w = 33;
      push(0, mk(OP_BAR_INIT, 0, x, 64'd1, 8'hFF));
      push(0, mk(OP_BAR_INIT, 0, y, 64'd1, 8'hFF));
      wait_lanes(100);
      ticks(2);
      for (int l = 3; l < LANES; l++) begin
        push(l, mk(OP_LOAD, l, word_addr(8 * 20 + l, 0, 1), '0, 8'h00));
        push(l, mk(OP_LOAD, l, word_addr(8 * 21 + l, 0, 1), '0, 8'h00));
      end
      push(2, mk_exact(OP_BAR_WAIT, w, x, 64'd0, 64'd0));
      push(1, mk(OP_LOAD, 1, word_addr(8 * 22 + 1, 3, 0), '0, 8'h00));
      push(1, mk_exact(OP_BAR_WAIT, w, y, 64'd0, 64'd0));
      wait_lanes(200);
      wake_count[w] = 0;
      wake_free[w]  = 1;
      push(5, mk(OP_BAR_ARRIVE, 5, x, 64'd0, 8'hFF));
      wait_lanes(100);
      ticks(30);
      push(6, mk(OP_BAR_ARRIVE, 6, y, 64'd0, 8'hFF));
      wait_lanes(100);
      ticks(30);
      if (wake_count[w] != 1) begin
        fail($sformatf("warp %0d with two registrations was woken %0d times, expected once", w, wake_count[w]));
      end
      wake_free[w] = 0;
      wstate[w]    = WS_NONE;
    end

    // The same from one lane, where request order makes the wait on y the
    // newer one: completing x must not wake the warp, completing y must. The
    // higher lanes queue registrations on z in the bank of x, so that the
    // event of x reaches the top late.
    begin
      logic [12:0] x;
      logic [12:0] y;
      logic [12:0] z;
      x = word_addr(BAR_ROW0 + 6, 0, 1);
      y = word_addr(BAR_ROW0 + 6, 2, 4);
      z = word_addr(BAR_ROW0 + 8, 0, 1);
      w = 34;
      push(0, mk(OP_BAR_INIT, 0, x, 64'd1, 8'hFF));
      push(0, mk(OP_BAR_INIT, 0, y, 64'd1, 8'hFF));
      push(0, mk(OP_BAR_INIT, 0, z, 64'd1, 8'hFF));
      wait_lanes(100);
      ticks(2);
      for (int l = 3; l < LANES; l++) begin
        push(l, mk_exact(OP_BAR_WAIT, 10 + l, z, 64'd0, 64'd0));
        push(l, mk_exact(OP_BAR_WAIT, 20 + l, z, 64'd0, 64'd0));
      end
      push(2, mk_exact(OP_BAR_WAIT, w, x, 64'd0, 64'd0));
      push(2, mk_exact(OP_BAR_WAIT, w, y, 64'd0, 64'd0));
      wait_lanes(200);
      ticks(20);
      wake_count[w] = 0;
      push(5, mk(OP_BAR_ARRIVE, 5, x, 64'd0, 8'hFF));
      wait_lanes(100);
      ticks(30);
      if (wake_count[w] != 0) begin
        fail($sformatf("warp %0d woken by the barrier of its older wait, after a newer wait replaced it", w));
      end
      push(6, mk(OP_BAR_ARRIVE, 6, y, 64'd0, 8'hFF));
      wait_warp(w, 100);
      push(4, mk(OP_BAR_ARRIVE, 4, z, 64'd0, 8'hFF));
      for (int l = 3; l < LANES; l++) begin
        wait_warp(10 + l, 100);
        wait_warp(20 + l, 100);
      end
    end

    // Stores, loads, arrivals and waits mixed over a few words from all lanes
    for (int rep = 0; rep < 3; rep++) begin
      start_agents(0, 47, BAR_ROW0 + 7, rep, 8, 6);
      init_agents(0, 47);
      rnd_banks = 32'h0000_00FF << (8 * rep);
      for (int l = 0; l < LANES; l++) begin
        rnd_on[l] = 1;
      end
      wait_agents(6000);
      for (int l = 0; l < LANES; l++) begin
        rnd_on[l] = 0;
      end
      wait_lanes(1000);
      check_agent_barriers(0, 47, 6);
    end
    drain(2000);
  endtask

  // ==========================================================================
  // Run: events
  // ==========================================================================

  task automatic test_events();
    fill_memory(5, 0, 0);
    for (int g = 0; g < GROUPS; g += 3) begin
      start_agents(0, 47, BAR_ROW0 + 9, g, 8, 24);
      init_agents(0, 47);
      wait_agents(20000);
      wait_lanes(1000);
      check_agent_barriers(0, 47, 24);
    end
    start_agents(0, 47, BAR_ROW0 + 10, 2, 3, 16);
    init_agents(0, 47);
    wait_agents(20000);
    wait_lanes(1000);
    check_agent_barriers(0, 47, 16);
    reg_expect(REG_WAKE_COUNT, 32'(wake_cycles), "WAKE_COUNT");
    drain(2000);
  endtask

  // ==========================================================================
  // Run: copies
  // ==========================================================================

  task automatic test_copies();
    cmd_t        c;
    logic [31:0] value;
    int          accepted_before;
    int          made;
    int          n_copies;
    int          warp;
    int          bar;
    int          dst;

    fill_memory(6, 0, 0);
    while (cycle < quiet_end_tick) begin
      ticks(1);
    end
    reg_write(REG_COPY_COUNT, 0);
    reg_write(REG_SECTOR_COUNT, 0);

    // One aligned copy: both counters exact, busy while in flight
    put_desc(42'h50_0007, 48'h0005_0000_0000, 512, 0, 8, 4, 1);
    hold_all = 1;
    c = mk_cmd(42'h50_0007, 0, 0, 0, COPY_ROW0 * 32, int'(word_addr(BAR_ROW0, 0, 0)));
    copy_with_waiter(c, cmd_bytes(c), 40, 0);
    ticks(300);
    reg_expect(REG_CE_STATUS, 32'h1, "CE_STATUS busy");
    hold_all = 0;
    foreach (pend[i]) begin
      pend[i].hold = 0;
    end
    wait_copies(2000);
    wait_lanes(1000);
    ticks(20);
    reg_expect(REG_COPY_COUNT, 32'd1, "COPY_COUNT");
    reg_expect(REG_SECTOR_COUNT, 32'd4, "SECTOR_COUNT");
    reg_expect(REG_CE_STATUS, 32'h0, "CE_STATUS idle");

    // Unaligned 2-D and 3-D tiles with partial stores and arrivals on the
    // destination banks, responses out of order up to 256 cycles
    put_desc(42'h50_0041, 48'h0006_0000_0048, 1000, 0, 11, 7, 1);
    put_desc(42'h50_0081, 48'h0007_0000_0010, 264, 4096 + 72, 5, 4, 3);
    put_desc(42'h50_00C1, 48'h0008_0000_0038, 72, 72 * 9, 17, 3, 2);
    put_desc(42'h51_0001, 48'h0009_0000_0000, 4096, 0, 40, 3, 1);
    fab_lat_min   = 1;
    fab_lat_max   = 256;
    fab_ready_pct = 70;
    lane_gap_pct  = 30;
    rnd_row_lo    = 0;
    rnd_row_hi    = OWN_ROWS - 1;
    rnd_load_pct  = 30;
    rnd_full_pct  = 10;
    rnd_part_pct  = 50;
    start_agents(0, 23, BAR_ROW0 + 12, 0, 8, 10);
    init_agents(0, 23);
    for (int l = 1; l < LANES; l++) begin
      rnd_on[l] = 1;
    end
    made     = 0;
    n_copies = 14;
    while (made < n_copies) begin
      if (copies_in_flight() < 4 && pick_copy(made, warp, bar, dst)) begin
        logic [41:0] line;
        case (made % 5)
          0: line = 42'h50_0041;
          1: line = 42'h50_0081;
          2: line = 42'h50_00C1;
          3: line = 42'h51_0001;
          default: line = 42'h50_0081;
        endcase
        c = mk_cmd(line, (made * 7) % 9, made % 3, made % 2, dst, bar);
        copy_with_waiter(c, cmd_bytes(c), warp, 0);
        made++;
      end else begin
        ticks(1);
      end
    end
    wait_copies(20000);
    for (int l = 0; l < LANES; l++) begin
      rnd_on[l] = 0;
    end
    wait_agents(10000);
    wait_lanes(2000);
    check_agent_barriers(0, 23, 10);
    ticks(20);
    reg_read(REG_SECTOR_COUNT, value);
    if (value != 32'(data_rsp_count)) begin
      fail($sformatf("SECTOR_COUNT reads %0d after %0d data responses", value, data_rsp_count));
    end
    reg_expect(REG_COPY_COUNT, 32'(1 + n_copies), "COPY_COUNT");

    // Copy engine disabled: commands wait, then go when enabled again
    reg_write(REG_CE_CONTROL, 32'h0);
    reg_expect(REG_CE_CONTROL, 32'h0, "CE_CONTROL disabled");
    accepted_before = copies.size();
    c = mk_cmd(42'h50_0007, 0, 4, 0, COPY_ROW0 * 32 + 512, int'(word_addr(BAR_ROW0, 1, 1)));
    copy_with_waiter(c, cmd_bytes(c), 41, 0);
    ticks(200);
    if (copies.size() != accepted_before || !cmd_cur_valid) begin
      fail("copy command accepted while CE_CONTROL.enable was 0");
    end
    reg_write(REG_CE_CONTROL, 32'hFFFF_FFFD);
    reg_expect(REG_CE_CONTROL, 32'h1, "CE_CONTROL enabled");
    wait_copies(2000);
    disable_with_queue();

    // Outdated descriptor: changed in memory, invalidated, then used again
    put_desc(42'h50_0007, 48'h000A_0000_0018, 128, 0, 6, 5, 1);
    reg_write(REG_CE_CONTROL, 32'h3);
    model.invalidate();
    reg_expect(REG_CE_CONTROL, 32'h1, "CE_CONTROL after invalidate");
    c = mk_cmd(42'h50_0007, 1, 1, 0, COPY_ROW0 * 32 + 700, int'(word_addr(BAR_ROW0, 2, 3)));
    copy_with_waiter(c, cmd_bytes(c), 42, 0);
    wait_copies(2000);

    // Field extremes: 256 words a row, 200 rows, 150 planes, large x, y and z
    put_desc(42'h54_0001, 48'h0010_0000_0000, 4096, 0, 256, 2, 1);
    put_desc(42'h54_0002, 48'h0011_0000_0008, 72, 0, 1, 200, 1);
    put_desc(42'h54_0003, 48'h0012_0000_0010, 64, 4096, 2, 1, 150);
    put_desc(42'h54_0004, 48'h0013_0000_0000, 8, 8, 3, 2, 2);
    c = mk_cmd(42'h54_0001, 0, 1, 0, COPY_ROW0 * 32 + 5, int'(word_addr(BAR_ROW0 + 5, 1, 2)));
    copy_with_waiter(c, cmd_bytes(c), 44, 0);
    wait_copies(4000);
    c = mk_cmd(42'h54_0002, 3, 0, 0, COPY_ROW0 * 32 + 600, int'(word_addr(BAR_ROW0 + 5, 2, 3)));
    copy_with_waiter(c, cmd_bytes(c), 44, 0);
    wait_copies(4000);
    c = mk_cmd(42'h54_0003, 0, 0, 1, COPY_ROW0 * 32 + 17, int'(word_addr(BAR_ROW0 + 5, 3, 4)));
    copy_with_waiter(c, cmd_bytes(c), 44, 0);
    wait_copies(4000);
    c = mk_cmd(42'h54_0004, 16'h9000, 16'h8001, 16'hC000, COPY_ROW0 * 32 + 400, int'(word_addr(BAR_ROW0 + 5, 0, 5)));
    copy_with_waiter(c, cmd_bytes(c), 44, 0);
    wait_copies(4000);

    // Two descriptors in one cache entry evict each other
    put_desc(42'h52_0007, 48'h000B_0000_0000, 256, 0, 4, 2, 1);
    for (int i = 0; i < 4; i++) begin
      c = mk_cmd((i % 2 == 0) ? 42'h52_0007 : 42'h50_0007, 0, i, 0, COPY_ROW0 * 32 + 800 + 40 * i,
                 int'(word_addr(BAR_ROW0 + 3, i, i)));
      copy_with_waiter(c, cmd_bytes(c), 43 + i, 0);
    end
    wait_copies(4000);

    // Invalidate while a descriptor fetch is at the fabric: the fetched
    // descriptor serves its command but is not kept
    put_desc(42'h53_0011, 48'h000C_0000_0008, 200, 0, 7, 3, 1);
    hold_addr.push_back({42'h53_0011, 6'd0});
    c = mk_cmd(42'h53_0011, 0, 0, 0, COPY_ROW0 * 32 + 960, int'(word_addr(BAR_ROW0 + 4, 1, 6)));
    copy_with_waiter(c, cmd_bytes(c), 47, 0);
    accepted_before = 0;
    while (!exp_reads.exists({42'h53_0011, 6'd0}) || exp_reads[{42'h53_0011, 6'd0}] != 0) begin
      ticks(1);
      accepted_before++;
      if (accepted_before > 2000) begin
        fail("descriptor fetch never issued");
      end
    end
    reg_write(REG_CE_CONTROL, 32'h3);
    model.invalidate();
    hold_addr.delete();
    foreach (pend[i]) begin
      pend[i].hold = 0;
    end
    wait_copies(2000);
    c = mk_cmd(42'h53_0011, 1, 0, 0, COPY_ROW0 * 32 + 990, int'(word_addr(BAR_ROW0 + 4, 2, 6)));
    copy_with_waiter(c, cmd_bytes(c), 47, 0);
    wait_copies(2000);
    slots_full();
    update_queue_burst();
    drain(2000);
  endtask

  // Five commands whose descriptors are not cached are taken back to back
  // with the fabric at 150 cycles, and CE_CONTROL.enable is written 0 while
  // they are still queued. A command taken before the write must still be
  // performed, so every copy lands and COPY_COUNT counts all five.
  task automatic disable_with_queue();
    cmd_t        c[5];
    logic [12:0] bar;
    logic [31:0] count_before;
    logic [31:0] count;
    logic [31:0] status;
    int          latency_min;
    int          latency_max;
    int          ready_pct;
    int          first;
    int          n;

    ticks(20);
    reg_read(REG_COPY_COUNT, count_before);
    latency_min   = fab_lat_min;
    latency_max   = fab_lat_max;
    ready_pct     = fab_ready_pct;
    fab_lat_min   = 150;
    fab_lat_max   = 150;
    fab_ready_pct = 100;

    for (int i = 0; i < 5; i++) begin
      put_desc(42'h57_0010 + 42'(i), 48'h0022_0000_0000 + 48'(4096 * i), 512, 0, 8, 2, 1);
      bar  = word_addr(BAR_ROW0 + 16, i % GROUPS, (3 * i) % BANKS);
      c[i] = mk_cmd(42'h57_0010 + 42'(i), 0, 0, 0, COPY_ROW0 * 32 + 300 + 16 * i, int'(bar));
      push(0, mk(OP_BAR_INIT, 0, bar, 64'd0, 8'hFF));
      push(0, mk(OP_BAR_EXPECT_TX, 0, bar, 64'd128, 8'hFF));
      push(0, mk(OP_LOAD, 0, bar, '0, 8'h00));
      push(0, mk_exact(OP_BAR_WAIT, 40 + i, bar, 64'd0, 64'd0));
    end
    wait_lanes(500);
    for (int i = 0; i < 5; i++) begin
      wait_registered(40 + i, 200);
      waiter_bar[40 + i] = int'(c[i].barrier);
    end

    first = copies.size();
    for (int i = 0; i < 5; i++) begin
      cmd_q.push_back(c[i]);
    end
    n = 0;
    while (copies.size() < first + 5) begin
      ticks(1);
      n++;
      if (n > 1000) begin
        fail($sformatf("%0d of five copy commands taken after %0d cycles", copies.size() - first, n));
      end
    end
    $display("BENCH NOTE five commands taken at cycles %0d to %0d", copies[first].accept_tick,
             copies[first + 4].accept_tick);
    reg_write(REG_CE_CONTROL, 32'h0);

    n = 0;
    while (!copies_idle()) begin
      ticks(1);
      n++;
      if (n > 3000) begin
        reg_read(REG_COPY_COUNT, count);
        reg_read(REG_CE_STATUS, status);
        fail($sformatf("copies taken before CE_CONTROL.enable fell not done %0d cycles later: %0d of 5 counted, CE_STATUS 0x%08h",
                       n, count - count_before, status));
      end
    end
    wait_lanes(1000);
    ticks(20);
    reg_expect(REG_COPY_COUNT, count_before + 32'd5, "COPY_COUNT after a disable with five commands queued");
    reg_expect(REG_CE_STATUS, 32'h0, "CE_STATUS idle after a disable with five commands queued");
    reg_write(REG_CE_CONTROL, 32'h1);
    fab_lat_min   = latency_min;
    fab_lat_max   = latency_max;
    fab_ready_pct = ready_pct;
  endtask

  // Row of a held sector within copies first to first + 3, and which copy
  function automatic int held_row(rsp_t r, int first, output int copy);
    for (copy = 0; copy < 4; copy++) begin
      if (copies[first + copy].id == r.copy_id) begin
        foreach (copies[first + copy].sectors[k]) begin
          if (copies[first + copy].sectors[k] == r.addr) begin
            return k;
          end
        end
      end
    end
    return -1;
  endfunction

  // Four copies of nine aligned sectors count into four barriers of group 1,
  // and rows 0, 4 and 8 of each land in group 1. With every other row
  // written, each slot is one sector short of an update. Rows 4 and then 8
  // of the four copies follow on eight consecutive cycles, so every slot
  // sends an update on its fourth sector and a flush on its last while the
  // sector writes hold every bank of the group. The group's update queue
  // then takes more than update_full's four entries.
  task automatic update_queue_burst();
    cmd_t    c;
    int      first;
    int      copy;
    int      row;
    int      n;

    put_desc(42'h56_0009, 48'h001D_0000_0000, 512, 0, 8, 9, 1);
    hold_data = 1;
    first     = copies.size();
    for (int i = 0; i < 4; i++) begin
      c = mk_cmd(42'h56_0009, 0, 16 * i, 0, int'(word_addr(COPY_ROW0 + 3 * i, 1, 0)),
                 int'(word_addr(BAR_ROW0 + 9, 1, 2 * i)));
      copy_with_waiter(c, cmd_bytes(c), 40 + i, 0);
    end
    n = 0;
    while (!reads_issued(first + 3)) begin
      ticks(1);
      n++;
      if (n > 2000) begin
        fail("reads of the four held copies not all issued");
      end
    end
    hold_data = 0;

    // Every row but 4 and 8
    n = 0;
    foreach (pend[j]) begin
      row = held_row(pend[j], first, copy);
      if (row < 0) begin
        fail($sformatf("held response of 0x%012h belongs to none of the four copies", pend[j].addr));
      end
      if (row != 4 && row != 8) begin
        pend[j].hold = 0;
        pend[j].due  = cycle + 2 + 2 * n;
        n++;
      end
    end
    n = 0;
    while (pend.size() > 8) begin
      ticks(1);
      n++;
      if (n > 2000) begin
        fail($sformatf("%0d responses of the four held copies still at the fabric", pend.size() - 8));
      end
    end
    ticks(30);

    // Rows 4, then rows 8, one a cycle
    n = cycle + 2;
    foreach (pend[j]) begin
      row = held_row(pend[j], first, copy);
      pend[j].hold = 0;
      pend[j].due  = n + copy + ((row == 8) ? 4 : 0);
    end
    wait_copies(2000);
    wait_lanes(1000);
    for (int i = 0; i < 4; i++) begin
      push(i, mk(OP_LOAD, 0, word_addr(BAR_ROW0 + 9, 1, 2 * i), '0, 8'h00));
    end
    wait_lanes(200);
  endtask

  // Four barriers hold every slot while their data is held at the fabric. A
  // fifth command on the first barrier must join its slot and be walked, and
  // no command may count as finished before its sectors are written.
  task automatic slots_full();
    cmd_t        c;
    logic [31:0] count_before;
    logic [31:0] value;
    int          first;
    int          n;

    ticks(20);
    reg_read(REG_COPY_COUNT, count_before);
    put_desc(42'h55_0003, 48'h0014_0000_0000, 512, 0, 8, 2, 1);
    hold_data = 1;
    first     = copies.size();
    for (int i = 0; i < 4; i++) begin
      c = mk_cmd(42'h55_0003, 0, 2 * i, 0, COPY_ROW0 * 32 + 64 * i, int'(word_addr(BAR_ROW0 + 14, i, i)));
      copy_with_waiter(c, cmd_bytes(c) * ((i == 0) ? 2 : 1), 40 + i, 0);
    end
    c = mk_cmd(42'h55_0003, 0, 8, 0, COPY_ROW0 * 32 + 256, int'(word_addr(BAR_ROW0 + 14, 0, 0)));
    cmd_q.push_back(c);

    n = 0;
    while (!reads_issued(first + 4)) begin
      ticks(1);
      n++;
      if (n > 1000) begin
        fail("a command on the barrier of a busy slot was not walked while the other slots were busy");
      end
    end
    foreach (copies[i]) begin
      if (i >= first && copies[i].reads_left != 0) begin
        fail($sformatf("copy %0d still has %0d reads to issue with every slot busy", copies[i].id, copies[i].reads_left));
      end
    end
    ticks(20);
    reg_read(REG_COPY_COUNT, value);
    if (value != count_before) begin
      fail($sformatf("COPY_COUNT went from %0d to %0d while every data response was held", count_before, value));
    end

    hold_data = 0;
    foreach (pend[i]) begin
      pend[i].hold = 0;
    end
    wait_copies(2000);
    wait_lanes(1000);
    ticks(20);
    reg_expect(REG_COPY_COUNT, count_before + 32'd5, "COPY_COUNT after the slots drained");
  endtask

  // ==========================================================================
  // Run: tags
  // ==========================================================================

  function automatic void inject(int tag, logic [SECTOR_W-1:0] data);
    rsp_t r;
    r.tag     = tag;
    r.addr    = '0;
    r.due     = 0;
    r.copy_id = -1;
    r.hold    = 0;
    r.keep    = 0;
    r.desc    = 0;
    r.inject  = 1;
    r.data    = data;
    inject_q.push_back(r);
  endfunction

  task automatic wait_credits(int limit);
    int n;
    n = 0;
    while (credits != FAB_CREDITS || inject_q.size() != 0) begin
      ticks(1);
      n++;
      if (n > limit) begin
        fail($sformatf("%0d of %0d credits back %0d cycles after dropped responses", credits, FAB_CREDITS, limit));
      end
    end
  endtask

  task automatic check_region(int first_word, int words);
    for (int k = 0; k < words; k++) begin
      push(k % LANES, mk(OP_LOAD, 0, 13'(first_word + k), '0, 8'h00));
    end
    wait_lanes(2000);
  endtask

  // With every tag held at the fabric the engine has no read to issue. One
  // response frees a tag, and its read then waits at the pins while the
  // fabric stalls with the engine idle. A second response frees another tag
  // during the stall, and that read must follow the first at the next edge
  // once the fabric takes it.
  task automatic stalled_read_pair();
    cmd_t c;
    int   n;

    put_desc(42'h62_0005, 48'h000E_2000_0000, 64, 0, 1, 140, 1);
    c = mk_cmd(42'h62_0005, 0, 0, 0, COPY_ROW0 * 32 + 300, int'(word_addr(BAR_ROW0 + 12, 2, 4)));
    hold_data = 1;
    copy_with_waiter(c, cmd_bytes(c), 41, 0);
    n = 0;
    while (pend.size() < ALL_TAGS) begin
      ticks(1);
      n++;
      if (n > 2000) begin
        fail($sformatf("only %0d reads of the held copy at the fabric", pend.size()));
      end
    end
    ticks(20);

    fab_ready_pct = 0;
    pend[0].hold = 0;
    pend[0].due  = cycle;
    n = 0;
    while (!rd_hold) begin
      ticks(1);
      n++;
      if (n > 100) begin
        fail("no fabric read for the tag freed by one response");
      end
    end
    ticks(8);
    pend[0].hold  = 0;
    pend[0].due   = cycle;
    rd_freed_tick = cycle + 1;
    ticks(20);
    fab_ready_pct = 100;
    n = 0;
    while (rd_freed_tick >= 0) begin
      ticks(1);
      n++;
      if (n > 20) begin
        fail("the stalled read was not taken");
      end
    end

    hold_data = 0;
    foreach (pend[i]) begin
      pend[i].hold = 0;
    end
    wait_copies(4000);
    wait_lanes(2000);
  endtask

  task automatic test_tags();
    cmd_t        c;
    int          dropped;
    int          kept;
    int          region;
    int          warp;
    int          bar;
    int          dst;

    fill_memory(7, 0, 0);
    while (cycle < quiet_end_tick) begin
      ticks(1);
    end

    // Tags that were never issued, inside and above the tag range
    inject(7, {8{64'hBAD0_0000_0000_0007}});
    inject(264, {8{64'hBAD0_0000_0000_0108}});
    inject(300, {8{64'hBAD0_0000_0000_012C}});
    inject(511, {8{64'hBAD0_0000_0000_01FF}});
    wait_credits(200);
    dropped = 4;
    reg_expect(REG_UNKNOWN_TAGS, 32'(dropped), "UNKNOWN_TAGS");
    reg_expect(REG_ERROR_STATUS, 32'h1, "ERROR_STATUS");
    reg_write(REG_ERROR_STATUS, 32'hFFFF_FFFE);
    reg_expect(REG_ERROR_STATUS, 32'h1, "ERROR_STATUS after writing 0 to bit 0");
    reg_write(REG_ERROR_STATUS, 32'h1);
    reg_expect(REG_ERROR_STATUS, 32'h0, "ERROR_STATUS after clearing");
    check_region(0, 64);

    // The first copy after reset takes tag 0 for its descriptor, then tags
    // 0 to 102 again for 103 sectors, all held, so the next free tag is 103.
    // Once every response is back the engine must read idle.
    put_desc(42'h61_0001, 48'h000E_1000_0000, 64, 0, 8, 103, 1);
    c = mk_cmd(42'h61_0001, 0, 0, 0, COPY_ROW0 * 32, int'(word_addr(BAR_ROW0 + 13, 0, 1)));
    hold_data = 1;
    kept      = copies.size();
    copy_with_waiter(c, cmd_bytes(c), 40, 0);
    while (!reads_issued(kept)) begin
      ticks(1);
    end
    ticks(10);
    hold_data = 0;
    foreach (pend[i]) begin
      pend[i].hold = 0;
    end
    wait_copies(4000);
    wait_lanes(4000);
    ticks(20);
    reg_expect(REG_CE_STATUS, 32'h0, "CE_STATUS after tags 0 to 102 came back");

    // One copy to completion, then every tag it used sent again with other
    // data, while nothing is in flight
    put_desc(42'h60_0001, 48'h000D_0000_0000, 2048, 0, 32, 8, 1);
    region = COPY_ROW0 * 32;
    c = mk_cmd(42'h60_0001, 0, 0, 0, region, int'(word_addr(BAR_ROW0, 1, 1)));
    fab_lat_min = 1;
    fab_lat_max = 64;
    used_tags.delete();
    copy_with_waiter(c, cmd_bytes(c), 40, 0);
    wait_copies(2000);
    wait_lanes(2000);
    ticks(20);
    foreach (used_tags[i]) begin
      inject(used_tags[i], {8{mix64(64'(i))}});
    end
    dropped += used_tags.size();
    inject(used_tags[0], '1);
    inject(used_tags[0] ^ 1, '1);
    dropped += 2;
    wait_credits(400);
    check_region(region, 256);
    reg_expect(REG_UNKNOWN_TAGS, 32'(dropped), "UNKNOWN_TAGS after duplicates");
    reg_write(REG_UNKNOWN_TAGS, 32'h1234);
    reg_expect(REG_UNKNOWN_TAGS, 32'h0, "UNKNOWN_TAGS after clearing");
    dropped = 0;

    // Copies through the whole free list, with out-of-range tags mixed in
    fab_lat_min = 100;
    fab_lat_max = 256;
    put_desc(42'h60_0002, 48'h000D_0001_0000, 2048, 0, 16, 8, 1);
    for (int i = 0; i < 20; i++) begin
      while (copies_in_flight() >= 3 || !pick_copy(i, warp, bar, dst)) begin
        ticks(1);
      end
      c = mk_cmd(42'h60_0002, 0, 8 * i, 0, dst - 1 - i % 7, bar);
      copy_with_waiter(c, cmd_bytes(c), warp, 0);
      if (i % 3 == 0) begin
        inject(264 + 13 * i, '1);
        dropped++;
      end
    end
    wait_copies(8000);
    wait_lanes(2000);
    wait_credits(400);
    reg_expect(REG_UNKNOWN_TAGS, 32'(dropped), "UNKNOWN_TAGS after out-of-range tags");

    // A read issued while the fabric stalls the one ahead of it
    stalled_read_pair();

    // Responses from before a core reset, sent in the quiet window after it
    region = COPY_ROW0 * 32 + 768;
    c = mk_cmd(42'h60_0001, 0, 0, 0, region, int'(word_addr(BAR_ROW0 + 2, 2, 2)));
    hold_all = 1;
    kept     = copies.size();
    copy_with_waiter(c, cmd_bytes(c), 44, 0);
    while (copies.size() == kept || copies[kept].reads_left > 0) begin
      ticks(1);
    end
    ticks(4);
    foreach (pend[i]) begin
      pend[i].keep = 1;
    end
    kept = pend.size();
    if (kept < FAB_CREDITS) begin
      fail($sformatf("only %0d responses held across the reset", kept));
    end
    core_reset(6, 0.41);
    hold_all = 0;

    // A command accepted in the quiet window, read only after it
    c = mk_cmd(42'h60_0001, 0, 16, 0, region - 256, int'(word_addr(BAR_ROW0 + 2, 3, 3)));
    copy_with_waiter(c, cmd_bytes(c), 45, 0);
    ticks(4);
    if (cmd_cur_valid || cmd_q.size() != 0) begin
      fail("command not accepted in the quiet window");
    end
    reg_expect(REG_CE_STATUS, 32'h3, "CE_STATUS with a command in the quiet window");
    foreach (pend[i]) begin
      pend[i].hold = 0;
      pend[i].due  = 0;
    end
    while (cycle < quiet_end_tick - 100 && pend.size() != 0) begin
      ticks(1);
    end
    if (pend.size() != 0) begin
      fail($sformatf("%0d late responses still unsent near the end of the quiet window", pend.size()));
    end
    reg_expect(REG_UNKNOWN_TAGS, 32'(kept), "UNKNOWN_TAGS after late responses");
    reg_expect(REG_ERROR_STATUS, 32'h1, "ERROR_STATUS after late responses");
    check_region(region, 256);
    wait_copies(4000);
    wait_lanes(4000);
    reg_expect(REG_CE_STATUS, 32'h0, "CE_STATUS after the quiet window");
    drain(2000);
  endtask

  // ==========================================================================
  // Run: registers
  // ==========================================================================

  task automatic test_registers();
    logic [31:0] value;
    int          wakes_before;

    // Reset values, in the quiet window
    reg_expect(REG_CE_STATUS, 32'h2, "CE_STATUS after reset");
    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_expect(REG_CE_CONTROL, 32'h1, "CE_CONTROL after reset");
    reg_expect(REG_ERROR_STATUS, 32'h0, "ERROR_STATUS after reset");
    reg_expect(REG_UNKNOWN_TAGS, 32'h0, "UNKNOWN_TAGS after reset");
    reg_expect(REG_COPY_COUNT, 32'h0, "COPY_COUNT after reset");
    reg_expect(REG_SECTOR_COUNT, 32'h0, "SECTOR_COUNT after reset");
    reg_expect(REG_WAKE_COUNT, 32'h0, "WAKE_COUNT after reset");
    reg_expect(REG_SCRATCH, 32'h0, "SCRATCH after reset");

    // Access rules
    reg_write(REG_SCRATCH, 32'hFFFF_FFFF);
    reg_expect(REG_SCRATCH, 32'hFFFF_FFFF, "SCRATCH");
    reg_write(REG_SCRATCH, 32'hA5A5_5A5A);
    reg_expect(REG_SCRATCH, 32'hA5A5_5A5A, "SCRATCH");
    reg_write(REG_SCRATCH, 32'h5A5A_A5A5);
    reg_expect(REG_SCRATCH, 32'h5A5A_A5A5, "SCRATCH");
    reg_write(REG_ID, 32'h0);
    reg_expect(REG_ID, ID_VALUE, "ID after a write");
    reg_write(8'h09, 32'hFFFF_FFFF);
    reg_write(8'h88, 32'h1234_5678);
    reg_write(8'hFF, 32'hFFFF_FFFF);
    reg_expect(8'h09, 32'h0, "unmapped 0x09");
    reg_expect(8'h88, 32'h0, "unmapped 0x88");
    reg_expect(8'hFF, 32'h0, "unmapped 0xFF");
    reg_expect(8'h48, 32'h0, "unmapped 0x48");
    reg_expect(REG_SCRATCH, 32'h5A5A_A5A5, "SCRATCH after unmapped writes");
    reg_write(REG_CE_CONTROL, 32'hFFFF_FFFE);
    reg_expect(REG_CE_CONTROL, 32'h0, "CE_CONTROL bits above enable");
    reg_write(REG_CE_CONTROL, 32'h1);
    reg_expect(REG_CE_CONTROL, 32'h1, "CE_CONTROL enable");
    while (cycle < quiet_end_tick + 10) begin
      ticks(1);
    end
    reg_write(REG_CE_STATUS, 32'hFFFF_FFFF);
    reg_expect(REG_CE_STATUS, 32'h0, "CE_STATUS after the quiet window");

    // Counters clear on write
    inject(400, '0);
    inject(401, '0);
    wait_credits(200);
    reg_expect(REG_UNKNOWN_TAGS, 32'd2, "UNKNOWN_TAGS");
    reg_expect(REG_ERROR_STATUS, 32'h1, "ERROR_STATUS");
    reg_write(REG_ERROR_STATUS, 32'h0);
    reg_expect(REG_ERROR_STATUS, 32'h1, "ERROR_STATUS after writing 0");
    reg_write(REG_UNKNOWN_TAGS, 32'h0);
    reg_expect(REG_UNKNOWN_TAGS, 32'd0, "UNKNOWN_TAGS after clearing");
    reg_expect(REG_ERROR_STATUS, 32'h1, "ERROR_STATUS after clearing the count");
    reg_write(REG_ERROR_STATUS, 32'h1);
    reg_expect(REG_ERROR_STATUS, 32'h0, "ERROR_STATUS after writing 1");

    fill_memory(8, 0, 0);
    put_desc(42'h70_0003, 48'h000E_0000_0000, 1024, 0, 16, 2, 1);
    copy_with_waiter(mk_cmd(42'h70_0003, 0, 0, 0, COPY_ROW0 * 32, int'(word_addr(BAR_ROW0, 0, 1))), 256, 40, 0);
    wait_copies(2000);
    wait_lanes(1000);
    ticks(20);
    reg_expect(REG_COPY_COUNT, 32'd1, "COPY_COUNT");
    reg_expect(REG_SECTOR_COUNT, 32'd4, "SECTOR_COUNT");
    reg_expect(REG_WAKE_COUNT, 32'(wake_cycles), "WAKE_COUNT");
    reg_write(REG_COPY_COUNT, 32'hFFFF_FFFF);
    reg_write(REG_SECTOR_COUNT, 32'h0);
    reg_write(REG_WAKE_COUNT, 32'h0);
    wakes_before = wake_cycles;
    reg_expect(REG_COPY_COUNT, 32'd0, "COPY_COUNT after clearing");
    reg_expect(REG_SECTOR_COUNT, 32'd0, "SECTOR_COUNT after clearing");
    reg_expect(REG_WAKE_COUNT, 32'd0, "WAKE_COUNT after clearing");

    // Register-port reset alone, in mid-access and in mid-traffic
    start_agents(0, 15, BAR_ROW0 + 2, 2, 4, 40);
    init_agents(0, 15);
    for (int l = 0; l < LANES; l++) begin
      rnd_on[l] = 1;
    end
    lane_gap_pct = 20;
    for (int k = 0; k < 3; k++) begin
      @(negedge cfg_clk);
      cfg_write = 1'b1;
      cfg_addr  = REG_SCRATCH;
      cfg_wdata = 32'hC0DE_0000 + 32'(k);
      @(negedge cfg_clk);
      cfg_req = 1'b1;
      repeat (k) @(negedge cfg_clk);
      if (k == 2) begin
        while (cfg_ack !== 1'b1) begin
          @(negedge cfg_clk);
        end
      end
      cfg_reset(8);
      reg_read(REG_SCRATCH, value);
      if (value != 32'h5A5A_A5A5 && value != 32'hC0DE_0000 + 32'(k)) begin
        fail($sformatf("SCRATCH reads 0x%08h after a register-port reset in a write", value));
      end
      reg_write(REG_SCRATCH, 32'h5A5A_A5A5);
    end
    cfg_reset(6);
    reg_expect(REG_SCRATCH, 32'h5A5A_A5A5, "SCRATCH after a register-port reset");
    for (int l = 0; l < LANES; l++) begin
      rnd_on[l] = 0;
    end
    wait_agents(20000);
    wait_lanes(2000);
    check_agent_barriers(0, 15, 40);
    reg_expect(REG_WAKE_COUNT, 32'(wake_cycles - wakes_before), "WAKE_COUNT after traffic");
    drain(2000);
  endtask

  // ==========================================================================
  // Run: resets
  // ==========================================================================

  task automatic traffic_on(int rounds);
    start_agents(0, 15, BAR_ROW0 + 2, 1, 4, rounds);
    init_agents(0, 15);
    for (int l = 0; l < LANES; l++) begin
      rnd_on[l] = 1;
    end
  endtask

  // Requests presented at the end of reset: the first one after it
  function automatic void first_after_reset();
    for (int l = 0; l < LANES; l++) begin
      push_urgent(l, mk(OP_LOAD, l, word_addr(COPY_ROW0 + 31, l % 4, l), '0, 8'h00));
    end
  endfunction

  task automatic restore_words();
    for (int k = 0; k < MEM_WORDS; k++) begin
      if (!model.known[k]) begin
        push(k % LANES, mk(OP_STORE, 0, 13'(k), fill_word(13'(k), 9), 8'hFF));
      end
    end
    wait_lanes(4000);
  endtask

  task automatic test_resets();
    cmd_t        c;
    logic [31:0] value;

    fill_memory(9, 0, 0);
    while (cycle < quiet_end_tick) begin
      ticks(1);
    end
    put_desc(42'h80_0005, 48'h000F_0000_0020, 640, 0, 20, 6, 1);
    fab_lat_min   = 20;
    fab_lat_max   = 200;
    fab_ready_pct = 80;
    lane_gap_pct  = 20;

    for (int rep = 0; rep < 2; rep++) begin
      // Mid-traffic core reset, with a register write in flight
      reg_write(REG_SCRATCH, 32'h1357_9BDF);
      traffic_on(1000);
      for (int i = 0; i < 2; i++) begin
        c = mk_cmd(42'h80_0005, i, i, 0, COPY_ROW0 * 32 + 200 * i, int'(word_addr(BAR_ROW0 + 3, i, 2 + i)));
        copy_with_waiter(c, cmd_bytes(c), 40 + i, 0);
      end
      ticks(150 + 60 * rep);
      fork
        reg_read(REG_ID, value);
        begin
          ticks(7 + 11 * rep);
          core_reset(12, 0.23 + 0.5 * rep, 1);
        end
      join
      if (value != ID_VALUE) begin
        fail($sformatf("ID reads 0x%08h across a core reset", value));
      end
      wait_lanes(200);
      c = mk_cmd(42'h80_0005, 0, 0, 0, COPY_ROW0 * 32 + 500, int'(word_addr(BAR_ROW0 + 3, 3, 7)));
      copy_with_waiter(c, cmd_bytes(c), 43, 0);
      ticks(4);
      if (cmd_cur_valid || cmd_q.size() != 0) begin
        fail("command not accepted in the quiet window");
      end
      reg_expect(REG_CE_STATUS, 32'h3, "CE_STATUS with a command in the quiet window");
      reg_expect(REG_SCRATCH, 32'h0, "SCRATCH after core reset");
      reg_expect(REG_CE_CONTROL, 32'h1, "CE_CONTROL after core reset");
      reg_expect(REG_COPY_COUNT, 32'h0, "COPY_COUNT after core reset");
      reg_expect(REG_WAKE_COUNT, 32'h0, "WAKE_COUNT after core reset");
      wait_copies(4000);
      restore_words();
    end

    // Register-port reset alone in mid-traffic: the core side runs on exactly
    reg_write(REG_SCRATCH, 32'h2468_ACE0);
    traffic_on(12);
    c = mk_cmd(42'h80_0005, 2, 3, 0, COPY_ROW0 * 32 + 700, int'(word_addr(BAR_ROW0 + 4, 0, 0)));
    copy_with_waiter(c, cmd_bytes(c), 42, 0);
    fork
      begin
        @(negedge cfg_clk);
        cfg_write = 1'b0;
        cfg_addr  = REG_ID;
        @(negedge cfg_clk);
        cfg_req = 1'b1;
      end
    join
    cfg_reset(8);
    reg_expect(REG_SCRATCH, 32'h2468_ACE0, "SCRATCH read in the first cycle after a register-port reset");
    for (int l = 0; l < LANES; l++) begin
      rnd_on[l] = 0;
    end
    wait_copies(4000);
    wait_agents(10000);
    wait_lanes(2000);
    check_agent_barriers(0, 15, 12);
    drain(2000);
  endtask

  // ==========================================================================
  // Run: reset sweep around a register acknowledge
  // ==========================================================================

  task automatic test_reset_sweep();
    logic [31:0] value;
    logic [31:0] wdata;
    bit          ack_before;
    int          n;
    int          offset;
    int          ack_latency;
    int          acked_first;
    int          req_tick;

    // Acknowledge latency of an undisturbed write, in clk cycles
    @(negedge cfg_clk);
    while (cfg_ack !== 1'b0) begin
      @(negedge cfg_clk);
    end
    cfg_write = 1'b1;
    cfg_addr  = REG_SCRATCH;
    cfg_wdata = 32'h0;
    cfg_req   = 1'b1;
    req_tick  = cycle;
    while (cfg_ack !== 1'b1) begin
      @(negedge cfg_clk);
      if (cycle - req_tick > 2000) begin
        fail("no cfg_ack for the reference write");
      end
    end
    ack_latency = cycle - req_tick;
    @(negedge cfg_clk);
    cfg_req = 1'b0;
    while (cfg_ack !== 1'b0) begin
      @(negedge cfg_clk);
    end

    // Offsets from the rise of cfg_req to past the acknowledge, then four
    // resets that are already asserted when cfg_req rises
    acked_first = 0;
    for (int i = 0; i < ack_latency + 16; i++) begin
      if (i >= ack_latency + 12) begin
        offset = i - ack_latency - 16;
      end else begin
        offset = i;
      end
      wdata  = 32'h5A00_0000 + 32'(i);
      ack_before = 0;

      fork
        begin
          @(negedge cfg_clk);
          cfg_write = 1'b1;
          cfg_addr  = REG_SCRATCH;
          cfg_wdata = wdata;
          @(negedge cfg_clk);
          cfg_req = 1'b1;
          n = 0;
          while (cfg_ack !== 1'b1) begin
            @(negedge cfg_clk);
            n++;
            if (n > 400) begin
              fail($sformatf("no cfg_ack with core reset at offset %0d", offset));
            end
          end
          @(negedge cfg_clk);
          cfg_req = 1'b0;
          n = 0;
          while (cfg_ack !== 1'b0) begin
            @(negedge cfg_clk);
            n++;
            if (n > 400) begin
              fail($sformatf("cfg_ack stuck with core reset at offset %0d", offset));
            end
          end
        end
        begin
          if (offset < 0) begin
            @(negedge cfg_clk);
            #(cfg_period_ns * 0.1);
            rst_n    = 1'b0;
            in_reset = 1;
            rst_fall_tick = cycle;
            core_reset_model();
            repeat (-offset * 6) @(negedge clk);
          end else begin
            @(posedge cfg_req);
            repeat (offset) @(negedge clk);
            #(period_ns * 0.37);
            ack_before = (cfg_ack === 1'b1);
            rst_n    = 1'b0;
            in_reset = 1;
            rst_fall_tick = cycle;
            core_reset_model();
          end
          repeat (10) @(negedge clk);
          #(period_ns * 0.37);
          rst_n = 1'b1;
          @(negedge clk);
          in_reset       = 0;
          rst_rise_tick  = cycle;
          quiet_end_tick = cycle + QUIET_CYCLES;
        end
      join
      wait_ready();
      reg_read(REG_SCRATCH, value);
      if (offset < 0 && value != wdata) begin
        fail($sformatf("write raised in core reset (offset %0d) left SCRATCH 0x%08h, expected 0x%08h", offset, value, wdata));
      end
      if (ack_before) begin
        acked_first++;
      end
      if (ack_before && value != 32'h0) begin
        fail($sformatf("write acknowledged before core reset (offset %0d) left SCRATCH 0x%08h", offset, value));
      end
      if (value != 32'h0 && value != wdata) begin
        fail($sformatf("SCRATCH 0x%08h after a write cut by core reset at offset %0d", value, offset));
      end
    end

    if (acked_first < 3) begin
      fail($sformatf("only %0d of the resets came after cfg_ack rose (acknowledge latency %0d cycles)",
                     acked_first, ack_latency));
    end
    $display("reset sweep: acknowledge after %0d cycles, %0d offsets, %0d after the acknowledge",
             ack_latency, ack_latency + 16, acked_first);

    // Lanes and registers still work after the sweep
    fill_memory(10, 0, 0);
    reg_write(REG_SCRATCH, 32'h0F0F_F0F0);
    reg_expect(REG_SCRATCH, 32'h0F0F_F0F0, "SCRATCH after the sweep");
    drain(1000);
  endtask

  // ==========================================================================
  // Run: barriers
  // ==========================================================================

  function automatic bit phase_of(logic [12:0] a);
    return model.mem[a][BAR_PHASE];
  endfunction

  // Every barrier op, op codes 6 and 7, a store with mask 0 and both
  // saturation limits, from every lane into every bank
  task automatic barrier_ops();
    logic [12:0] a;
    int          u;
    int          d;
    for (int k = 0; k < GROUPS * BANKS; k++) begin
      for (int l = 0; l < LANES; l++) begin
        u = (k + 4 * l) % (GROUPS * BANKS);
        a = word_addr(96 + l, u / BANKS, u % BANKS);
        d = 8 * (l + 1) + u;
        push(l, mk(OP_BAR_INIT, l, a, 64'd1, 8'hFF));
        push(l, mk(OP_BAR_EXPECT_TX, l, a, 64'(d), 8'hFF));
        push(l, mk(OP_LOAD, l, a, '0, 8'h00));
        push(l, mk(OP_BAR_ARRIVE, l, a, 64'd0, 8'hFF));
        push(l, mk(OP_LOAD, l, a, '0, 8'h00));
        push(l, mk(OP_BAR_EXPECT_TX, l, a, -64'(d), 8'hFF));
        push(l, mk(OP_LOAD, l, a, '0, 8'h00));
        push(l, mk(3'd6, l, a, '1, 8'hFF));
        push(l, mk(3'd7, l, a, '1, 8'h00));
        push(l, mk(OP_STORE, l, a, '1, 8'h00));
        push(l, mk(3'd7, l, a, 64'h0123_4567_89AB_CDEF, 8'h0F));
        push(l, mk(OP_LOAD, l, a, '0, 8'h00));

        push(l, mk(OP_BAR_EXPECT_TX, l, a, 64'h7FFF_FFF0, 8'hFF));
        push(l, mk(OP_BAR_EXPECT_TX, l, a, 64'(32'h100 + 32'(d)), 8'hFF));
        push(l, mk(OP_LOAD, l, a, '0, 8'h00));
        push(l, mk(OP_BAR_EXPECT_TX, l, a, 64'h7FFF_FFFF, 8'hFF));
        push(l, mk(OP_BAR_EXPECT_TX, l, a, 64'hFFFF_FFFF, 8'hFF));
        push(l, mk(OP_LOAD, l, a, '0, 8'h00));
        push(l, mk(OP_BAR_INIT, l, a, 64'd3, 8'hFF));
        push(l, mk(OP_BAR_EXPECT_TX, l, a, 64'h8000_0010, 8'hFF));
        push(l, mk(OP_BAR_ARRIVE, l, a, 64'(32'hFFFF_FF00 - 32'(d)), 8'hFF));
        push(l, mk(OP_LOAD, l, a, '0, 8'h00));
        push(l, mk(OP_BAR_EXPECT_TX, l, a, 64'h8000_0000, 8'hFF));
        push(l, mk(OP_BAR_ARRIVE, l, a, 64'd1, 8'hFF));
        push(l, mk(OP_LOAD, l, a, '0, 8'h00));
      end
    end
    wait_lanes(20000);
  endtask

  // One barrier in every bank, each with a waiter, over rows of varied bits;
  // every lane completes one barrier of a group in the same cycle
  task automatic barrier_spread();
    logic [12:0] bar[GROUPS * BANKS];
    int          warp[GROUPS * BANKS];
    int          row;
    for (int r = 0; r < 6; r++) begin
      if (r % 2 == 0) begin
        for (int u = 0; u < GROUPS * BANKS; u++) begin
          case (r / 2)
            0:       row = 8 * (u % BANKS) + u / BANKS;
            1:       row = 255 - 8 * (u % BANKS) - u / BANKS;
            default: row = (37 * u + 101) % 256;
          endcase
          bar[u] = word_addr(row, u / BANKS, u % BANKS);
          push(u % LANES, mk(OP_BAR_INIT, 0, bar[u], 64'd1, 8'hFF));
        end
        wait_lanes(2000);
      end
      for (int u = 0; u < GROUPS * BANKS; u++) begin
        warp[u] = (13 * u + 7 * r) % WARPS;
        push((u + r) % LANES, mk_exact(OP_BAR_WAIT, warp[u], bar[u], 64'(phase_of(bar[u])), 64'd0));
      end
      wait_lanes(2000);
      for (int u = 0; u < GROUPS * BANKS; u++) begin
        wait_registered(warp[u], 200);
      end
      ticks(2);
      for (int g = 0; g < GROUPS; g++) begin
        for (int l = 0; l < LANES; l++) begin
          push(l, mk(OP_BAR_ARRIVE, l, bar[BANKS * g + (l + r) % BANKS], 64'd0, 8'hFF));
        end
      end
      wait_lanes(2000);
      for (int u = 0; u < GROUPS * BANKS; u++) begin
        wait_warp(warp[u], 200);
      end
      for (int u = 0; u < GROUPS * BANKS; u++) begin
        push(u % LANES, mk(OP_LOAD, 0, bar[u], '0, 8'h00));
      end
      wait_lanes(2000);
    end
  endtask

  // Completions, registrations and passes in one bank at once, while the
  // other banks of the group keep the event merge busy with completions.
  // Barrier k: kind k % 3 is 0 (waiter registered before, arrival in the
  // burst), 1 (wait registered in the burst) or 2 (wait passes in the burst).
  task automatic event_storm(int g, int x);
    logic [12:0] bar[24];
    logic [12:0] noise[BANKS];
    int          warp[24];
    int          l;

    for (int k = 0; k < 24; k++) begin
      bar[k]  = word_addr((37 * k + 11 * x + 3 * g + 13) % 256, g, x);
      warp[k] = (29 * k + 7 * x + g) % WARPS;
      push(k % LANES, mk(OP_BAR_INIT, 0, bar[k], 64'd1, 8'hFF));
    end
    for (int b = 0; b < BANKS; b++) begin
      noise[b] = word_addr((8 * x + b + 200) % 256, g, b);
      if (b != x) begin
        push(b, mk(OP_BAR_INIT, 0, noise[b], 64'd1, 8'hFF));
      end
    end
    wait_lanes(2000);
    for (int k = 1; k < 24; k += 2) begin
      push(k % LANES, mk(OP_BAR_ARRIVE, 0, bar[k], 64'd0, 8'hFF));
    end
    wait_lanes(2000);
    for (int k = 0; k < 24; k += 3) begin
      push(k % LANES, mk_exact(OP_BAR_WAIT, warp[k], bar[k], 64'(phase_of(bar[k])), 64'd0));
    end
    wait_lanes(2000);
    for (int k = 0; k < 24; k += 3) begin
      wait_registered(warp[k], 200);
    end

    // Burst
    ticks(2);
    for (int k = 0; k < 24; k++) begin
      l = k % LANES;
      case (k % 3)
        0:       push(l, mk(OP_BAR_ARRIVE, l, bar[k], 64'd0, 8'hFF));
        1:       push(l, mk_exact(OP_BAR_WAIT, warp[k], bar[k], 64'(phase_of(bar[k])), 64'd0));
        default: push(l, mk_exact(OP_BAR_WAIT, warp[k], bar[k], 64'(!phase_of(bar[k])), 64'd1));
      endcase
      for (int j = 0; j < 4; j++) begin
        push(l, mk(OP_BAR_ARRIVE, l, noise[(x + 1 + (k + j) % 7) % BANKS], 64'd0, 8'hFF));
      end
    end
    wait_lanes(4000);
    for (int k = 0; k < 24; k += 3) begin
      wait_warp(warp[k], 500);
    end
    for (int k = 1; k < 24; k += 3) begin
      if (wstate[warp[k]] != WS_REG) begin
        fail($sformatf("wait of warp %0d on 0x%04h in the burst is not registered (state %0d)",
                       warp[k], bar[k], wstate[warp[k]]));
      end
    end

    // Release the burst's registrations
    for (int k = 1; k < 24; k += 3) begin
      push(k % LANES, mk(OP_BAR_ARRIVE, 0, bar[k], 64'd0, 8'hFF));
    end
    wait_lanes(2000);
    for (int k = 1; k < 24; k += 3) begin
      wait_warp(warp[k], 500);
    end
    for (int k = 0; k < 24; k++) begin
      push(k % LANES, mk(OP_LOAD, 0, bar[k], '0, 8'h00));
    end
    for (int b = 0; b < BANKS; b++) begin
      if (b != x) begin
        push(b, mk(OP_LOAD, 0, noise[b], '0, 8'h00));
      end
    end
    wait_lanes(2000);
  endtask

  // Four barriers of bank 0 in group 0, of alternating parity, complete one
  // after another behind filler completions of that bank, while the other
  // banks of the group fill the event merge with completions. The events
  // wait together in the bank's event queue, and each completion must still
  // carry its own old phase and wake its own warp exactly once.
  task automatic queued_parities();
    logic [12:0] bar[4];
    logic [12:0] filler;
    logic [12:0] noise[BANKS];
    int          warp[4];
    int          n;

    filler = word_addr(240, 0, 0);
    push(0, mk(OP_BAR_INIT, 0, filler, 64'd1, 8'hFF));
    for (int k = 0; k < 4; k++) begin
      bar[k]  = word_addr(241 + k, 0, 0);
      warp[k] = 40 + k;
      push(0, mk(OP_BAR_INIT, 0, bar[k], 64'd1, 8'hFF));
      if (k % 2 == 1) begin
        push(0, mk(OP_BAR_ARRIVE, 0, bar[k], 64'd0, 8'hFF));
      end
    end
    for (int b = 1; b < BANKS; b++) begin
      noise[b] = word_addr(240, 0, b);
      push(b, mk(OP_BAR_INIT, 0, noise[b], 64'd1, 8'hFF));
    end
    wait_lanes(500);
    for (int k = 0; k < 4; k++) begin
      push(0, mk_exact(OP_BAR_WAIT, warp[k], bar[k], 64'(phase_of(bar[k])), 64'd0));
    end
    wait_lanes(500);
    for (int k = 0; k < 4; k++) begin
      wait_registered(warp[k], 200);
      wake_count[warp[k]] = 0;
    end

    // Burst
    for (int b = 1; b < BANKS; b++) begin
      for (int j = 0; j < 16; j++) begin
        push(b, mk(OP_BAR_ARRIVE, b, noise[b], 64'd0, 8'hFF));
      end
    end
    ticks(4);
    for (int j = 0; j < 4; j++) begin
      push(0, mk(OP_BAR_ARRIVE, 0, filler, 64'd0, 8'hFF));
    end
    for (int k = 0; k < 4; k++) begin
      push(0, mk(OP_BAR_ARRIVE, 0, bar[k], 64'd0, 8'hFF));
    end
    wait_lanes(1000);
    n = 0;
    while (n < 200 && (wake_count[warp[0]] == 0 || wake_count[warp[1]] == 0 || wake_count[warp[2]] == 0
                       || wake_count[warp[3]] == 0)) begin
      ticks(1);
      n++;
    end
    ticks(30);
    for (int k = 0; k < 4; k++) begin
      if (wake_count[warp[k]] != 1) begin
        fail($sformatf("warp %0d woken %0d times by the completion of 0x%04h on parity %0d, queued in group 0 bank 0 between completions of the other parity, expected once",
                       warp[k], wake_count[warp[k]], bar[k], k % 2));
      end
    end
  endtask

  // A warp waits from lane l on x, whose group g is crowded with completions,
  // then one cycle later from another lane on y in group 3. The second wait is
  // held until the first one's event is applied, so y stands and x no longer
  // wakes. A first wait that passes must not end the registration on y. The
  // crowding arrivals carry noise_warp, or their lane number when it is
  // negative.
  task automatic held_wait(int w, int l, int second, int g, int bank, int row, int noise_warp, bit passes = 0);
    logic [12:0] x;
    logic [12:0] y;
    logic [12:0] noise[BANKS];

    x = word_addr(150 + row, g, bank);
    y = word_addr(160 + row, 3, (row + 2) % BANKS);
    push(0, mk(OP_BAR_INIT, 0, x, 64'd1, 8'hFF));
    push(1, mk(OP_BAR_INIT, 0, y, 64'd1, 8'hFF));
    for (int b = 0; b < BANKS; b++) begin
      noise[b] = word_addr(170, g, b);
      push(b, mk(OP_BAR_INIT, 0, noise[b], 64'd1, 8'hFF));
    end
    wait_lanes(200);
    ticks(2);
    for (int m = 0; m < LANES; m++) begin
      if (m != l && m != second) begin
        for (int j = 0; j < 6; j++) begin
          push(m, mk(OP_BAR_ARRIVE, (noise_warp < 0) ? m : noise_warp, noise[(m + j + 1 + bank) % BANKS],
                     64'd0, 8'hFF));
        end
      end
    end
    ticks(3);
    push(l, mk_exact(OP_BAR_WAIT, w, x, 64'(passes), 64'(passes)));
    ticks(1);
    push(second, mk_exact(OP_BAR_WAIT, w, y, 64'd0, 64'd0));
    wait_lanes(500);
    ticks(10);
    wake_count[w] = 0;
    push(l, mk(OP_BAR_ARRIVE, l, x, 64'd0, 8'hFF));
    wait_lanes(100);
    ticks(30);
    if (wake_count[w] != 0) begin
      fail($sformatf("warp %0d woken by its wait from lane %0d on 0x%04h, which its wait from lane %0d replaced",
                     w, l, x, second));
    end
    push(second, mk(OP_BAR_ARRIVE, second, y, 64'd0, 8'hFF));
    wait_wake(w, 200);
    wait_warp(w, 200);
    wait_lanes(100);
  endtask

  task automatic held_waits();
    for (int l = 0; l < LANES; l++) begin
      for (int v = 0; v < 2; v++) begin
        held_wait((v == 0) ? 16 + l : 40 + l, l, (l + 1 + 2 * v) % LANES, 1, (l + v) % BANKS, l, -1);
      end
    end

    // Warps and lanes that the cases above leave out. Warps 21 and 10 wait
    // first on a parity that passes, because a pass applied late would end
    // the newer registration. Warps 18 and 44 wait in group 2 behind
    // completions that carry their own warp number, which must not end the
    // hold.
    held_wait(21, 7, 4, 1, 3, 8, -1, 1);
    held_wait(10, 2, 6, 1, 5, 9, -1, 1);
    held_wait(18, 5, 1, 2, 2, 10, 18);
    held_wait(44, 3, 0, 2, 6, 11, 44);
  endtask

  // Warp 3 is registered on a, then waits on b in a group crowded with
  // completions while a completes in an idle group in the same cycle. The
  // entry keeps a until the event of b is applied, so the completion of a
  // must wake the warp. The wait on b then stands and wakes it again.
  task automatic replaced_registration();
    logic [12:0] a;
    logic [12:0] b;
    logic [12:0] noise[BANKS];
    int          w;

    w = 3;
    a = word_addr(180, 3, 1);
    b = word_addr(181, 1, 4);
    push(0, mk(OP_BAR_INIT, 0, a, 64'd1, 8'hFF));
    push(1, mk(OP_BAR_INIT, 0, b, 64'd1, 8'hFF));
    for (int k = 0; k < BANKS; k++) begin
      noise[k] = word_addr(182, 1, k);
      push(k, mk(OP_BAR_INIT, 0, noise[k], 64'd1, 8'hFF));
    end
    wait_lanes(200);
    push(2, mk_exact(OP_BAR_WAIT, w, a, 64'd0, 64'd0));
    wait_registered(w, 200);
    ticks(2);

    wake_free[w]  = 1;
    wake_count[w] = 0;
    for (int m = 0; m < LANES; m++) begin
      if (m != 2 && m != 7) begin
        for (int j = 0; j < 6; j++) begin
          push(m, mk(OP_BAR_ARRIVE, m, noise[(m + j + 5) % BANKS], 64'd0, 8'hFF));
        end
      end
    end
    ticks(3);
    push(7, mk_exact(OP_BAR_WAIT, w, b, 64'd0, 64'd0));
    push(2, mk(OP_BAR_ARRIVE, 2, a, 64'd0, 8'hFF));
    wait_lanes(500);
    ticks(10);
    if (wake_count[w] != 1) begin
      fail($sformatf("warp %0d woken %0d times by the completion of 0x%04h before its wait on 0x%04h was applied, expected once",
                     w, wake_count[w], a, b));
    end

    wake_count[w] = 0;
    push(7, mk(OP_BAR_ARRIVE, 7, b, 64'd0, 8'hFF));
    wait_wake(w, 200);
    wait_lanes(100);
    ticks(30);
    if (wake_count[w] != 1) begin
      fail($sformatf("warp %0d woken %0d times by the completion of 0x%04h, expected once", w, wake_count[w], b));
    end
    wake_free[w] = 0;
    wstate[w]    = WS_NONE;
  endtask

  // The waits of warp w in the order log return in the order they were
  // taken, the earlier edge first and the lower lane first within an edge,
  // each at least WAIT_SPACING cycles after the one before
  function automatic void check_wait_order(int w, string what);
    ret_rec_t waits[$];
    string    seen;
    int       apart;

    foreach (order_log[i]) begin
      if (order_log[i].warp == w && order_log[i].op == OP_BAR_WAIT) begin
        waits.push_back(order_log[i]);
      end
    end
    waits.sort() with (item.taken * LANES + item.lane);
    seen = "";
    foreach (waits[i]) begin
      seen = {seen, $sformatf(" lane %0d taken %0d returned %0d;", waits[i].lane, waits[i].taken, waits[i].returned)};
    end
    $display("BENCH NOTE %s, warp %0d:%s", what, w, seen);

    for (int i = 1; i < waits.size(); i++) begin
      apart = waits[i].returned - waits[i - 1].returned;
      if (apart < 0) begin
        fail($sformatf("%s: the newer wait of warp %0d, from lane %0d, returned %0d cycles before the older one from lane %0d",
                       what, w, waits[i].lane, -apart, waits[i - 1].lane));
      end else if (apart < WAIT_SPACING) begin
        fail($sformatf("%s: the newer wait of warp %0d, from lane %0d, returned %0d cycles after the older one, expected %0d or more",
                       what, w, waits[i].lane, apart, WAIT_SPACING));
      end
    end
  endfunction

  // Three passing waits of warp 38 from lane 2, two edges and then one edge
  // apart, and a load behind them. Each wait is held until the event of the
  // one before is applied, and a later wait of the warp from another lane
  // must not be held for ever either.
  task automatic waits_in_one_lane();
    logic [12:0] a;
    timed_t      plan[$];
    int          w;

    a = 13'h123;
    w = 38;
    push(0, mk(OP_BAR_INIT, 0, a, 64'd1, 8'hFF));
    wait_lanes(200);
    ticks(4);
    order_log.delete();
    plan.push_back('{0, 2, logged(mk_exact(OP_BAR_WAIT, w, a, 64'd1, 64'd1))});
    plan.push_back('{2, 2, logged(mk_exact(OP_BAR_WAIT, w, a, 64'd1, 64'd1))});
    plan.push_back('{3, 2, logged(mk_exact(OP_BAR_WAIT, w, a, 64'd1, 64'd1))});
    plan.push_back('{4, 2, logged(mk(OP_LOAD, 0, a, '0, 8'h00))});
    send_timed(plan);
    wait_returns(300, "three waits of warp 38 and a load from lane 2");
    check_wait_order(w, "three waits from lane 2");

    push(6, mk_exact(OP_BAR_WAIT, w, a, 64'd0, 64'd0));
    wait_returns(200, "a wait of warp 38 from lane 6 after its three waits from lane 2");
    push(6, mk(OP_BAR_ARRIVE, 6, a, 64'd0, 8'hFF));
    wait_warp(w, 200);
    wait_lanes(100);
  endtask

  // The waits of warp w in the order log were taken at the given cycle
  // offsets from the first, and each returns exactly WAIT_SPACING cycles
  // after the one before: a wait held by the warp's earlier wait launches in
  // the cycle after that wait's event is applied
  function automatic void check_wait_spacing(int w, int taken_apart[$], string what);
    ret_rec_t waits[$];
    string    seen;

    foreach (order_log[i]) begin
      if (order_log[i].warp == w && order_log[i].op == OP_BAR_WAIT) begin
        waits.push_back(order_log[i]);
      end
    end
    waits.sort() with (item.taken * LANES + item.lane);
    seen = "";
    foreach (waits[i]) begin
      seen = {seen, $sformatf(" lane %0d taken %0d returned %0d;", waits[i].lane, waits[i].taken, waits[i].returned)};
    end
    $display("BENCH NOTE %s, warp %0d:%s", what, w, seen);

    if (waits.size() != taken_apart.size()) begin
      fail($sformatf("%s: %0d waits of warp %0d in the order log, expected %0d", what, waits.size(), w,
                     taken_apart.size()));
      return;
    end
    for (int i = 1; i < waits.size(); i++) begin
      if (waits[i].taken - waits[0].taken != taken_apart[i]) begin
        fail($sformatf("%s: wait %0d of warp %0d taken %0d cycles after the first, the input asks %0d",
                       what, i, w, waits[i].taken - waits[0].taken, taken_apart[i]));
      end else if (waits[i].returned - waits[i - 1].returned != WAIT_SPACING) begin
        fail($sformatf("%s: wait %0d of warp %0d, from lane %0d, returned %0d cycles after the one before, expected exactly %0d",
                       what, i, w, waits[i].lane, waits[i].returned - waits[i - 1].returned, WAIT_SPACING));
      end
    end
  endfunction

  // A warp's held waits launch one every WAIT_SPACING cycles, from one lane
  // and across lanes. Input A: three passing waits of warp 5 from lane 2 at
  // consecutive edges. Input B: a passing wait of warp 6 from lane 1 and one
  // from lane 4 an edge later. Each input starts from idle.
  task automatic wait_spacing_exact();
    logic [12:0] a;
    timed_t      plan[$];

    a = 13'h123;
    push(0, mk(OP_BAR_INIT, 0, a, 64'd1, 8'hFF));
    wait_lanes(200);
    ticks(20);
    order_log.delete();
    plan.push_back('{0, 2, logged(mk_exact(OP_BAR_WAIT, 5, a, 64'd1, 64'd1))});
    plan.push_back('{1, 2, logged(mk_exact(OP_BAR_WAIT, 5, a, 64'd1, 64'd1))});
    plan.push_back('{2, 2, logged(mk_exact(OP_BAR_WAIT, 5, a, 64'd1, 64'd1))});
    send_timed(plan);
    wait_returns(300, "input A: three waits of warp 5 from lane 2 at consecutive edges");
    check_wait_spacing(5, '{0, 1, 2}, "input A, three waits from lane 2");

    ticks(20);
    order_log.delete();
    plan.delete();
    plan.push_back('{0, 1, logged(mk_exact(OP_BAR_WAIT, 6, a, 64'd1, 64'd1))});
    plan.push_back('{1, 4, logged(mk_exact(OP_BAR_WAIT, 6, a, 64'd1, 64'd1))});
    send_timed(plan);
    wait_returns(300, "input B: waits of warp 6 from lanes 1 and 4 an edge apart");
    check_wait_spacing(6, '{0, 1}, "input B, waits from lanes 1 and 4");

    // Input C: two waits of warp 5 and then one of warp 9 from lane 2 at
    // consecutive edges. The held second wait launches 7 cycles after the
    // first, and the wait of warp 9, which nothing holds, two cycles after
    // the second: the release follows the warp that was held, not the one
    // that the lane presents next.
    ticks(20);
    order_log.delete();
    plan.delete();
    plan.push_back('{0, 2, logged(mk_exact(OP_BAR_WAIT, 5, a, 64'd1, 64'd1))});
    plan.push_back('{1, 2, logged(mk_exact(OP_BAR_WAIT, 5, a, 64'd1, 64'd1))});
    plan.push_back('{2, 2, logged(mk_exact(OP_BAR_WAIT, 9, a, 64'd1, 64'd1))});
    send_timed(plan);
    wait_returns(300, "input C: two waits of warp 5 and one of warp 9 from lane 2 at consecutive edges");
    check_wait_spacing(5, '{0, 1}, "input C, two waits of warp 5 from lane 2");
    begin
      int second;
      int third;
      second = -1;
      third  = -1;
      foreach (order_log[i]) begin
        if (order_log[i].warp == 5) begin
          second = order_log[i].returned;
        end else if (order_log[i].warp == 9) begin
          third = order_log[i].returned;
        end
      end
      $display("BENCH NOTE input C, wait of warp 9 from lane 2 returned at %0d, the second wait of warp 5 at %0d",
               third, second);
      if (third - second != 2) begin
        fail($sformatf("input C: the wait of warp 9 returned %0d cycles after the second wait of warp 5, expected exactly 2",
                       third - second));
      end
    end
    wait_lanes(100);
  endtask

  // Every lane registers a wait of its own warp in its own bank of group 0
  // in one edge, and lane 7 waits again on a barrier of group 1 at the next
  // edge. Both of lane 7's waits return, and the newer one stands: the
  // completion of the older barrier does not wake warp 7, that of the newer
  // one does.
  task automatic waits_across_lanes();
    logic [12:0] first[LANES];
    logic [12:0] second;
    timed_t      plan[$];
    string       seen;

    for (int l = 0; l < LANES; l++) begin
      first[l] = 13'h140 + 13'(l);
      push(l, mk(OP_BAR_INIT, 0, first[l], 64'd1, 8'hFF));
    end
    second = 13'h16F;
    push(0, mk(OP_BAR_INIT, 0, second, 64'd1, 8'hFF));
    wait_lanes(200);
    ticks(4);
    order_log.delete();
    for (int l = 0; l < LANES; l++) begin
      plan.push_back('{0, l, logged(mk_exact(OP_BAR_WAIT, l, first[l], 64'd0, 64'd0))});
    end
    plan.push_back('{1, 7, logged(mk_exact(OP_BAR_WAIT, 7, second, 64'd0, 64'd0))});
    send_timed(plan);
    wait_returns(300, "waits of warps 0 to 7 from every lane and a second wait of warp 7");
    seen = "";
    foreach (order_log[i]) begin
      seen = {seen, $sformatf(" lane %0d at %0d;", order_log[i].lane, order_log[i].returned)};
    end
    $display("BENCH NOTE waits from every lane taken at cycle %0d, returned:%s", order_log[0].taken, seen);
    check_wait_order(7, "two waits from lane 7");

    wake_count[7] = 0;
    push(0, mk(OP_BAR_ARRIVE, 0, first[7], 64'd0, 8'hFF));
    wait_lanes(100);
    ticks(30);
    if (wake_count[7] != 0) begin
      fail($sformatf("warp 7 woken by the completion of 0x%04h, which its newer wait on 0x%04h replaced",
                     first[7], second));
    end
    push(1, mk(OP_BAR_ARRIVE, 1, second, 64'd0, 8'hFF));
    wait_wake(7, 200);
    for (int l = 0; l < LANES - 1; l++) begin
      push(l, mk(OP_BAR_ARRIVE, l, first[l], 64'd0, 8'hFF));
    end
    wait_lanes(200);
    for (int l = 0; l < LANES; l++) begin
      wait_warp(l, 200);
    end
  endtask

  localparam int ORDER_ROW = 146;

  typedef struct {
    int warp;
    int slow;
    int slow_rival;
    int other;
    int other_rival;
    int gap;
    bit newer_registers;
    int banks;
  } order_case_t;

  function automatic logic [12:0] unit_word(int unit, int row);
    return word_addr(row, unit / BANKS, unit % BANKS);
  endfunction

  // Two waits of one warp from two lanes. Lane slow loads a bank at edge 0
  // beside its rival, a higher lane, so it loses the bank and replays its
  // loads of edges 1 and 2 and its wait of edge 3. Lane other waits at edge
  // 3 + gap, after the same pattern when it has a rival (other_rival not
  // negative). One wait registers on the barrier done_bar and the other
  // passes on pass_bar; newer_registers says which, in take order. The older
  // wait must be applied first, so the newer one decides the warp's entry,
  // and the completion of done_bar wakes the warp exactly when that one
  // registered. The eight banks come from the banks number.
  task automatic wait_order_round(order_case_t t, string what);
    int          unit[8];
    int          step;
    logic [12:0] done_bar;
    logic [12:0] pass_bar;
    timed_t      plan[$];
    ret_rec_t    waits[$];
    bit          slow_older;
    int          done_lane;
    bit          wake_expected;

    step = 2 * ((t.banks / 32) % 16) + 1;
    for (int k = 0; k < 8; k++) begin
      unit[k] = (t.banks + k * step) % 32;
    end
    done_bar   = unit_word(unit[6], ORDER_ROW);
    pass_bar   = unit_word(unit[7], ORDER_ROW);
    slow_older = (t.gap > 0) || (t.gap == 0 && t.slow < t.other);
    if (t.newer_registers) begin
      done_lane = slow_older ? t.other : t.slow;
    end else begin
      done_lane = slow_older ? t.slow : t.other;
    end

    wait_lanes(200);
    ticks(4);
    order_log.delete();
    plan.push_back('{0, t.slow, logged(mk(OP_LOAD, 0, unit_word(unit[0], 40), '0, 8'h00))});
    plan.push_back('{0, t.slow_rival, mk(OP_LOAD, 0, unit_word(unit[0], 41), '0, 8'h00)});
    plan.push_back('{1, t.slow, mk(OP_LOAD, 0, unit_word(unit[2], 42), '0, 8'h00)});
    plan.push_back('{2, t.slow, mk(OP_LOAD, 0, unit_word(unit[3], 43), '0, 8'h00)});
    if (t.other_rival >= 0) begin
      plan.push_back('{0, t.other, mk(OP_LOAD, 0, unit_word(unit[1], 44), '0, 8'h00)});
      plan.push_back('{0, t.other_rival, mk(OP_LOAD, 0, unit_word(unit[1], 45), '0, 8'h00)});
      plan.push_back('{1, t.other, mk(OP_LOAD, 0, unit_word(unit[4], 46), '0, 8'h00)});
      plan.push_back('{2, t.other, mk(OP_LOAD, 0, unit_word(unit[5], 47), '0, 8'h00)});
    end
    for (int k = 0; k < 2; k++) begin
      int lane;
      lane = (k == 0) ? t.slow : t.other;
      if (lane == done_lane) begin
        plan.push_back('{3 + ((k == 0) ? 0 : t.gap), lane,
                         logged(mk_exact(OP_BAR_WAIT, t.warp, done_bar, 64'(phase_of(done_bar)), 64'd0))});
      end else begin
        plan.push_back('{3 + ((k == 0) ? 0 : t.gap), lane,
                         logged(mk_exact(OP_BAR_WAIT, t.warp, pass_bar, 64'(!phase_of(pass_bar)), 64'd1))});
      end
    end
    send_timed(plan);
    wait_returns(300, what);
    check_wait_order(t.warp, what);

    // The newer wait in take order decides the wake
    foreach (order_log[i]) begin
      if (order_log[i].warp == t.warp && order_log[i].op == OP_BAR_WAIT) begin
        waits.push_back(order_log[i]);
      end
    end
    waits.sort() with (item.taken * LANES + item.lane);
    wake_expected = (waits[waits.size() - 1].addr == done_bar);

    wake_free[t.warp]  = 1;
    wake_count[t.warp] = 0;
    push(t.slow_rival, mk(OP_BAR_ARRIVE, t.slow_rival, done_bar, 64'd0, 8'hFF));
    wait_lanes(100);
    ticks(30);
    if (wake_expected && wake_count[t.warp] != 1) begin
      fail($sformatf("%s: warp %0d woken %0d times when 0x%04h completed, where its newer wait registered",
                     what, t.warp, wake_count[t.warp], done_bar));
    end
    if (!wake_expected && wake_count[t.warp] != 0) begin
      fail($sformatf("%s: warp %0d woken when 0x%04h completed, although its newer wait passed on 0x%04h",
                     what, t.warp, done_bar, pass_bar));
    end
    wake_free[t.warp] = 0;
    wstate[t.warp]    = WS_NONE;
  endtask

  task automatic init_order_barriers();
    for (int u = 0; u < GROUPS * BANKS; u++) begin
      push(u % LANES, mk(OP_BAR_INIT, 0, unit_word(u, ORDER_ROW), 64'd1, 8'hFF));
    end
    wait_lanes(500);
  endtask

  // The directed rounds: lane 3 replays behind lane 7, and lane 1 or 5
  // waits in the same edge or later, with either wait registering
  task automatic wait_order_cases();
    init_order_barriers();
    wait_order_round('{26, 3, 7, 1, -1, 1, 1, 128}, "lane 1 an edge after replaying lane 3, newer registers");
    wait_order_round('{26, 3, 7, 1, -1, 1, 0, 128}, "lane 1 an edge after replaying lane 3, older registers");
    wait_order_round('{26, 3, 7, 5, -1, 0, 1, 128}, "lane 5 with replaying lane 3, newer registers");
    wait_order_round('{26, 3, 7, 5, -1, 0, 0, 128}, "lane 5 with replaying lane 3, older registers");
    wait_order_round('{26, 3, 7, 1, -1, 0, 1, 128}, "lane 1 with replaying lane 3, newer registers");
    wait_order_round('{26, 3, 7, 1, -1, 2, 1, 128}, "lane 1 two edges after replaying lane 3, newer registers");
    wait_order_round('{26, 3, 7, 1, 6, 1, 1, 128}, "replaying lane 1 an edge after replaying lane 3, newer registers");
  endtask

  // Rounds of the same pattern with lanes, rivals, gaps, roles, warps and
  // banks drawn from a fixed sequence
  task automatic wait_order_random(int rounds);
    order_case_t t;
    logic [63:0] draw;
    int          slow_older;
    int          same_edge;

    init_order_barriers();
    slow_older = 0;
    same_edge  = 0;
    for (int n = 0; n < rounds; n++) begin
      draw          = mix64(64'(32'h0DE7_0000 + n));
      t.warp        = 24 + int'(draw[31:28]);
      t.slow        = int'(draw[2:0]) % 7;
      t.slow_rival  = t.slow + 1 + int'(draw[7:4]) % (7 - t.slow);
      t.other       = int'(draw[11:8]) % LANES;
      while (t.other == t.slow || t.other == t.slow_rival) begin
        t.other = (t.other + 1) % LANES;
      end
      t.other_rival = -1;
      if (draw[13:12] == 2'd0) begin
        for (int l = LANES - 1; l > t.other; l--) begin
          if (t.other_rival < 0 && l != t.slow && l != t.slow_rival) begin
            t.other_rival = l;
          end
        end
      end
      t.gap             = (t.other_rival >= 0) ? int'(draw[21:20]) : int'(draw[24:22]) % 6 - 2;
      t.newer_registers = draw[25];
      t.banks           = int'(draw[40:32]);
      if (t.gap > 0 || (t.gap == 0 && t.slow < t.other)) begin
        slow_older++;
      end
      if (t.gap == 0) begin
        same_edge++;
      end
      wait_order_round(t, $sformatf("round %0d: lanes %0d (rival %0d) and %0d (rival %0d), gap %0d, %s registers",
                                    n, t.slow, t.slow_rival, t.other, t.other_rival, t.gap,
                                    t.newer_registers ? "newer" : "older"));
    end
    $display("BENCH NOTE wait order: %0d rounds, the replaying lane's wait older in %0d, both in one edge in %0d",
             rounds, slow_older, same_edge);
  endtask

  // In each trial the banks of one subset complete a barrier with a waiter
  // and the other banks register a wait, all in one cycle
  task automatic merge_patterns(int g, int trials);
    logic [12:0] done_bar[BANKS];
    logic [12:0] reg_bar[BANKS];
    int          warp[BANKS];
    logic [7:0]  subset;
    int          lane;

    for (int t = 0; t < trials; t++) begin
      subset = 8'(mix64(64'(100 * g + t)));
      for (int b = 0; b < BANKS; b++) begin
        done_bar[b] = word_addr((29 * t + 3 * b + g) % 128, g, b);
        reg_bar[b]  = word_addr(128 + (29 * t + 5 * b + g) % 128, g, b);
        warp[b]     = subset[b] ? (5 * b + t) % 24 : 24 + (5 * b + t) % 24;
        push(b, mk(OP_BAR_INIT, 0, subset[b] ? done_bar[b] : reg_bar[b], 64'd1, 8'hFF));
      end
      wait_lanes(200);
      for (int b = 0; b < BANKS; b++) begin
        if (subset[b]) begin
          push(b, mk_exact(OP_BAR_WAIT, warp[b], done_bar[b], 64'(phase_of(done_bar[b])), 64'd0));
        end
      end
      wait_lanes(200);
      for (int b = 0; b < BANKS; b++) begin
        if (subset[b]) begin
          wait_registered(warp[b], 200);
        end
      end
      ticks(2);
      for (int b = 0; b < BANKS; b++) begin
        lane = (b + t) % LANES;
        if (subset[b]) begin
          push(lane, mk(OP_BAR_ARRIVE, lane, done_bar[b], 64'd0, 8'hFF));
        end else begin
          push(lane, mk_exact(OP_BAR_WAIT, warp[b], reg_bar[b], 64'(phase_of(reg_bar[b])), 64'd0));
        end
      end
      wait_lanes(200);
      for (int b = 0; b < BANKS; b++) begin
        if (subset[b]) begin
          wait_warp(warp[b], 200);
        end else begin
          wait_registered(warp[b], 200);
          push(b, mk(OP_BAR_ARRIVE, 0, reg_bar[b], 64'd0, 8'hFF));
        end
      end
      wait_lanes(200);
      for (int b = 0; b < BANKS; b++) begin
        wait_warp(warp[b], 200);
      end
    end
  endtask

  // Two banks of each group complete a phase in one cycle. Both events leave
  // in one cycle of the group's two slots, so both warps wake together.
  // Every pair of banks is taken at eight offsets of the merge's rotation.
  task automatic pair_completions();
    logic [12:0] bar[GROUPS][2];
    int          warp[GROUPS][2];
    int          pair;
    int          first;
    int          second;

    for (int t = 0; t < 28 * 8; t++) begin
      for (int g = 0; g < GROUPS; g++) begin
        pair   = (t / 8 + 7 * g) % 28;
        first  = 0;
        second = pair;
        while (second >= 7 - first) begin
          second -= 7 - first;
          first++;
        end
        second += first + 1;
        for (int j = 0; j < 2; j++) begin
          bar[g][j]  = word_addr(120 + t % 8, g, (j == 0) ? first : second);
          warp[g][j] = 32 + 2 * g + j;
          push(2 * g + j, mk(OP_BAR_INIT, 0, bar[g][j], 64'd1, 8'hFF));
          push(2 * g + j, mk_exact(OP_BAR_WAIT, warp[g][j], bar[g][j], 64'd0, 64'd0));
        end
      end
      wait_lanes(500);
      for (int g = 0; g < GROUPS; g++) begin
        for (int j = 0; j < 2; j++) begin
          wait_registered(warp[g][j], 200);
        end
      end
      ticks(2 + t % 8);
      for (int g = 0; g < GROUPS; g++) begin
        for (int j = 0; j < 2; j++) begin
          push(2 * g + j, mk(OP_BAR_ARRIVE, 2 * g + j, bar[g][j], 64'd0, 8'hFF));
        end
      end
      wait_lanes(500);
      for (int g = 0; g < GROUPS; g++) begin
        for (int j = 0; j < 2; j++) begin
          wait_warp(warp[g][j], 200);
        end
        if (wake_tick[warp[g][0]] != wake_tick[warp[g][1]]) begin
          fail($sformatf("completions of 0x%04h and 0x%04h in one cycle woke their warps at cycles %0d and %0d",
                         bar[g][0], bar[g][1], wake_tick[warp[g][0]], wake_tick[warp[g][1]]));
        end
      end
    end
  endtask

  // Arrivals whose warp field names warp w, two banks of every group in one
  // cycle, so w stands in both event slots of every group
  task automatic named_completions(logic [12:0] noise[GROUPS][BANKS]);
    for (int w = 0; w < WARPS; w++) begin
      for (int g = 0; g < GROUPS; g++) begin
        push(2 * g, mk(OP_BAR_ARRIVE, w, noise[g][w % BANKS], 64'd0, 8'hFF));
        push(2 * g + 1, mk(OP_BAR_ARRIVE, w, noise[g][(w + 3) % BANKS], 64'd0, 8'hFF));
      end
    end
    wait_lanes(1000);
    ticks(20);
  endtask

  // A completion carries the warp field of the arrival that made it, which
  // the wait table must ignore. Every warp is registered while completions
  // naming it pass through both slots of every group, and must still be
  // woken once. With every warp idle, the same completions must not
  // register a warp, so two more completions of its old barrier, the second
  // on its old parity, must not wake it.
  task automatic warp_named_completions();
    logic [12:0] bar[WARPS];
    logic [12:0] noise[GROUPS][BANKS];

    for (int g = 0; g < GROUPS; g++) begin
      for (int b = 0; b < BANKS; b++) begin
        noise[g][b] = word_addr(190, g, b);
        push(b, mk(OP_BAR_INIT, 0, noise[g][b], 64'd1, 8'hFF));
      end
    end
    for (int w = 0; w < WARPS; w++) begin
      bar[w] = word_addr(191 + w / 32, w % GROUPS, (w / GROUPS) % BANKS);
      push(w % LANES, mk(OP_BAR_INIT, 0, bar[w], 64'd1, 8'hFF));
    end
    wait_lanes(500);
    for (int w = 0; w < WARPS; w++) begin
      push(w % LANES, mk_exact(OP_BAR_WAIT, w, bar[w], 64'(phase_of(bar[w])), 64'd0));
    end
    wait_lanes(500);
    for (int w = 0; w < WARPS; w++) begin
      wait_registered(w, 200);
    end

    // Registered warps
    named_completions(noise);
    for (int w = 0; w < WARPS; w++) begin
      wake_count[w] = 0;
      push(w % LANES, mk(OP_BAR_ARRIVE, 0, bar[w], 64'd0, 8'hFF));
    end
    wait_lanes(500);
    for (int w = 0; w < WARPS; w++) begin
      wait_warp(w, 200);
    end
    ticks(20);
    for (int w = 0; w < WARPS; w++) begin
      if (wake_count[w] != 1) begin
        fail($sformatf("warp %0d woken %0d times by the completion of 0x%04h, expected once", w, wake_count[w], bar[w]));
      end
    end

    // Idle warps
    named_completions(noise);
    for (int w = 0; w < WARPS; w++) begin
      push(w % LANES, mk(OP_BAR_ARRIVE, 0, bar[w], 64'd0, 8'hFF));
      push(w % LANES, mk(OP_BAR_ARRIVE, 0, bar[w], 64'd0, 8'hFF));
    end
    wait_lanes(500);
    ticks(30);
  endtask

  task automatic test_barriers();
    fill_memory(11, 0, 0);
    barrier_ops();
    barrier_spread();
    for (int g = 0; g < GROUPS; g++) begin
      for (int x = 0; x < BANKS; x++) begin
        event_storm(g, x);
      end
    end
    queued_parities();
    held_waits();
    replaced_registration();
    waits_in_one_lane();
    waits_across_lanes();
    wait_spacing_exact();
    wait_order_cases();
    wait_order_random(40);
    for (int g = 0; g < GROUPS; g++) begin
      merge_patterns(g, 12);
    end
    pair_completions();
    warp_named_completions();
    drain(2000);
  endtask

  // ==========================================================================
  // Run: pressure
  // ==========================================================================

  function automatic logic [7:0] spray_mask(int n);
    case (n)
      0:       return 8'h01;
      1:       return 8'h02;
      2:       return 8'h05;
      3:       return 8'h10;
      4:       return 8'h41;
      default: return 8'h54;
    endcase
  endfunction

  // A one-sector copy whose eight destination words take partial stores of
  // their own copy bytes all the while, so the sector write lands on words
  // under read-modify-write and the result is the copy data in any order.
  // The stores never touch bytes 3, 5 and 7, which only the sector writes.
  task automatic sector_spray(int g, int t);
    cmd_t        c;
    logic [12:0] dst;
    logic [12:0] bar;
    logic [47:0] src;
    int          n;

    dst = word_addr(COPY_ROW0 + t, g, 0);
    bar = word_addr(BAR_ROW0 + 1 + t % 4, (g + 1) % GROUPS, (3 * t + g) % BANKS);
    src = 48'h0015_0000_0000 + 48'(t * 512);
    c   = mk_cmd(42'h90_0002, 0, t, 0, int'(dst), int'(bar));
    copy_with_waiter(c, cmd_bytes(c), 40, 0);
    lane_gap_pct = (t % 2 == 1) ? 40 : 0;
    n = 0;
    while (copies_in_flight() != 0) begin
      for (int l = 0; l < LANES; l++) begin
        if (lane_q[l].size() < 2) begin
          push(l, mk(OP_STORE, l, dst + 13'(l), global_word(src + 48'(8 * l)), spray_mask((n + l) % 6)));
        end
      end
      ticks(1);
      n++;
      if (n > 3000) begin
        fail($sformatf("one-sector copy to 0x%04h not finished after %0d cycles", dst, n));
      end
    end
    lane_gap_pct = 0;
    wait_lanes(2000);
    for (int l = 0; l < LANES; l++) begin
      push(l, mk(OP_LOAD, l, dst + 13'(l), '0, 8'h00));
    end
    wait_lanes(200);
  endtask

  // Four copies count into bank x of group g while the lanes fill that bank's
  // event queue with registrations and keep the group's merge busy with
  // completions, so the updates wait for room and pile up in the group. The
  // flood outlasts the copies, so the completing update meets a full queue.
  task automatic flood_copies(int g, int x);
    cmd_t        c[4];
    logic [12:0] bar[4];
    logic [12:0] reg_bar[6];
    logic [12:0] noise[BANKS];
    int          warp[6];

    for (int i = 0; i < 4; i++) begin
      bar[i] = word_addr(100 + 7 * i + x, g, x);
      c[i]   = mk_cmd(42'h90_0005, 3 + i, 8 * i + x, 0, COPY_ROW0 * 32 + 256 * i + 1 + i, int'(bar[i]));
    end
    for (int j = 0; j < 6; j++) begin
      reg_bar[j] = word_addr(130 + 11 * j, g, x);
      warp[j]    = (5 * j + x + 8 * g) % 40;
      push(j, mk(OP_BAR_INIT, 0, reg_bar[j], 64'd1, 8'hFF));
    end
    for (int b = 0; b < BANKS; b++) begin
      noise[b] = word_addr(170 + b, g, b);
      if (b != x) begin
        push(b, mk(OP_BAR_INIT, 0, noise[b], 64'd1, 8'hFF));
      end
    end
    wait_lanes(500);
    for (int i = 0; i < 4; i++) begin
      copy_with_waiter(c[i], cmd_bytes(c[i]) + 32, 40 + i, 0, 0);
    end

    // Completions first, then registrations that the merge leaves queued
    for (int l = 0; l < 6; l++) begin
      for (int n = 0; n < 80; n++) begin
        push(l, mk(OP_BAR_ARRIVE, l, noise[(x + 1 + (l + n) % 7) % BANKS], 64'd0, 8'hFF));
        if (n % 9 == 0) begin
          push(l, mk(OP_STORE, l, word_addr(60 + l, g, x), mix64(64'(n + 100 * l)), 8'(8'h81 >> (n % 8))));
        end
        if (l < 4 && n % 5 == 2 && n < 20) begin
          push(l, mk(OP_BAR_EXPECT_TX, l, bar[l], -64'sd8, 8'hFF));
        end
      end
    end
    for (int i = 0; i < 4; i++) begin
      cmd_q.push_back(c[i]);
    end
    ticks(6);
    for (int j = 0; j < 6; j++) begin
      push(6 + j % 2, mk_exact(OP_BAR_WAIT, warp[j], reg_bar[j], 64'(phase_of(reg_bar[j])), 64'd0));
    end
    wait_copies(8000);
    wait_lanes(4000);
    for (int j = 0; j < 6; j++) begin
      if (wstate[warp[j]] != WS_REG) begin
        fail($sformatf("wait of warp %0d on 0x%04h is not registered after the flood", warp[j], reg_bar[j]));
      end
      push(j, mk(OP_BAR_ARRIVE, 0, reg_bar[j], 64'd0, 8'hFF));
    end
    wait_lanes(500);
    for (int j = 0; j < 6; j++) begin
      wait_warp(warp[j], 500);
    end
    for (int i = 0; i < 4; i++) begin
      push(i, mk(OP_LOAD, 0, bar[i], '0, 8'h00));
    end
    for (int b = 0; b < BANKS; b++) begin
      push(b, mk(OP_LOAD, 0, noise[b], '0, 8'h00));
    end
    wait_lanes(500);
  endtask

  // Eight one-sector copies, each completing its barrier in bank x with its
  // only update, while waits and completing arrivals with waiters keep that
  // bank's event queue full and the other banks crowd the group's merge. A
  // completing update let in without room would lose an event and a wake.
  task automatic update_overflow(int g, int x);
    cmd_t        c[8];
    logic [12:0] pair_bar[16];
    logic [12:0] noise[BANKS];
    int          warp[16];

    for (int k = 0; k < 16; k++) begin
      pair_bar[k] = word_addr((19 * k + 5 * x + g + 7) % 128, g, x);
      warp[k]     = (7 * k + x) % 40;
      push(k % LANES, mk(OP_BAR_INIT, 0, pair_bar[k], 64'd1, 8'hFF));
    end
    for (int b = 0; b < BANKS; b++) begin
      noise[b] = word_addr(180 + b, g, b);
      if (b != x) begin
        push(b, mk(OP_BAR_INIT, 0, noise[b], 64'd1, 8'hFF));
      end
    end
    wait_lanes(500);
    for (int i = 0; i < 8; i++) begin
      c[i] = mk_cmd(42'h90_0002, 0, 64 + 8 * x + i, 0, int'(word_addr(COPY_ROW0 + 16 + i, (g + 1) % GROUPS, 0)),
                    int'(word_addr(128 + 13 * i + x, g, x)));
      copy_with_waiter(c[i], cmd_bytes(c[i]), 40 + i, 0, 0);
    end

    for (int l = 0; l < LANES; l++) begin
      for (int n = 0; n < 48; n++) begin
        if (n == 6 || n == 18) begin
          int k;
          k = 2 * l + n / 18;
          push(l, mk_exact(OP_BAR_WAIT, warp[k], pair_bar[k], 64'(phase_of(pair_bar[k])), 64'd0));
          push(l, mk(OP_BAR_ARRIVE, l, pair_bar[k], 64'd0, 8'hFF));
        end
        push(l, mk(OP_BAR_ARRIVE, l, noise[(x + 1 + (l + n) % 7) % BANKS], 64'd0, 8'hFF));
      end
    end
    ticks(10);
    for (int i = 0; i < 8; i++) begin
      cmd_q.push_back(c[i]);
    end
    wait_copies(4000);
    wait_lanes(4000);
    for (int k = 0; k < 16; k++) begin
      wait_warp(warp[k], 500);
    end
    for (int k = 0; k < 16; k++) begin
      push(k % LANES, mk(OP_LOAD, 0, pair_bar[k], '0, 8'h00));
    end
    wait_lanes(500);
  endtask

  // A one-sector copy completes its barrier in bank x while banks x and y are
  // flooded with registrations and six other banks crowd the merge with
  // completions, so x rarely pops and its queue holds no room. The response
  // is released at a chosen offset into the flood. An update let in there
  // pushes into a full queue, or lets later waits in, and a wake is lost.
  task automatic update_at_full_queue(int g, int x, int offset);
    cmd_t        c;
    logic [12:0] wait_bar[2][16];
    logic [12:0] noise[BANKS];
    int          warp[2][16];
    int          bank[2];
    int          first;
    int          due;
    int          l;
    int          waited;

    bank[0] = x;
    bank[1] = (x + 3) % BANKS;
    for (int s = 0; s < 2; s++) begin
      for (int k = 0; k < 16; k++) begin
        wait_bar[s][k] = word_addr(100 + 16 * s + k, g, bank[s]);
        warp[s][k]     = 16 * s + k;
        push(k % LANES, mk(OP_BAR_INIT, 0, wait_bar[s][k], 64'd1, 8'hFF));
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      noise[b] = word_addr(140, g, b);
      if (b != bank[0] && b != bank[1]) begin
        push(b, mk(OP_BAR_INIT, 0, noise[b], 64'd1, 8'hFF));
      end
    end
    wait_lanes(500);

    // Copy held at the fabric until the flood is under way
    c = mk_cmd(42'h90_0002, 0, 96 + 8 * x + offset, 0, int'(word_addr(COPY_ROW0 + 24, (g + 1) % GROUPS, 0)),
               int'(word_addr(150 + offset, g, x)));
    hold_data = 1;
    first     = copies.size();
    copy_with_waiter(c, cmd_bytes(c), 40, 0);
    waited = 0;
    while (!reads_issued(first) || pend.size() == 0) begin
      ticks(1);
      waited++;
      if (waited > 2000) begin
        fail($sformatf("read of the held copy on 0x%04h not issued", c.barrier));
      end
    end
    ticks(2);

    // Flood: lanes 0 to 5 complete noise barriers, lanes 6 and 7 register
    l = 0;
    for (int b = 0; b < BANKS; b++) begin
      if (b != bank[0] && b != bank[1]) begin
        for (int n = 0; n < 60; n++) begin
          push(l, mk(OP_BAR_ARRIVE, l, noise[b], 64'd0, 8'hFF));
        end
        l++;
      end
    end
    for (int s = 0; s < 2; s++) begin
      for (int k = 0; k < 16; k++) begin
        push(6 + s, mk_exact(OP_BAR_WAIT, warp[s][k], wait_bar[s][k], 64'(phase_of(wait_bar[s][k])), 64'd0));
      end
    end
    ticks(14);
    hold_data = 0;
    due       = cycle + offset;
    foreach (pend[i]) begin
      pend[i].hold = 0;
      pend[i].due  = due;
    end
    wait_copies(2000);
    wait_lanes(2000);

    for (int s = 0; s < 2; s++) begin
      for (int k = 0; k < 16; k++) begin
        if (wstate[warp[s][k]] != WS_REG) begin
          fail($sformatf("wait of warp %0d on 0x%04h is not registered after the flood", warp[s][k], wait_bar[s][k]));
        end
        push(k % LANES, mk(OP_BAR_ARRIVE, 0, wait_bar[s][k], 64'd0, 8'hFF));
      end
    end
    wait_lanes(500);
    for (int s = 0; s < 2; s++) begin
      for (int k = 0; k < 16; k++) begin
        wait_warp(warp[s][k], 500);
      end
    end
  endtask

  // A copy barrier rewritten by a full store after its last read-modify-write,
  // so a copy update that took the bank's older in-flight value would miss
  task automatic stale_update(int g, int b);
    cmd_t        c;
    logic [12:0] bar;
    int          bytes;
    bar   = word_addr(BAR_ROW0 + 5, g, b);
    c     = mk_cmd(42'h90_0002, 0, 40 + b, 0, int'(word_addr(COPY_ROW0 + 8 + b, (g + 2) % GROUPS, 0)), int'(bar));
    bytes = cmd_bytes(c);
    push_urgent(0, mk(OP_BAR_INIT, 40, bar, 64'd1, 8'hFF));
    push_urgent(0, mk(OP_BAR_ARRIVE, 40, bar, 64'(bytes + 24), 8'hFF));
    wait_lanes(200);
    ticks(12);
    push_urgent(0, mk(OP_STORE, 40, bar, bar_word(0, 1, 0, 32'(bytes)), 8'hFF));
    push_urgent(0, mk_exact(OP_BAR_WAIT, 40, bar, 64'd0, 64'd0));
    wait_registered(40, 2000);
    waiter_bar[40] = int'(bar);
    ticks(12);
    cmd_q.push_back(c);
    wait_copies(2000);
    wait_lanes(500);
    push(1, mk(OP_LOAD, 0, bar, '0, 8'h00));
    wait_lanes(200);
  endtask

  // Six copies on six barriers at once: two wait in the command queue for a
  // free barrier slot
  task automatic slot_contention(int rep);
    cmd_t        c[6];
    logic [12:0] bar;
    for (int i = 0; i < 6; i++) begin
      bar  = word_addr(BAR_ROW0 + 2 + i % 4, (i + rep) % GROUPS, (3 * i + rep) % BANKS);
      c[i] = mk_cmd(42'h90_0003, i % 5, 4 * i + rep, 0, COPY_ROW0 * 32 + 128 * i + 2 + rep, int'(bar));
      copy_with_waiter(c[i], cmd_bytes(c[i]), 40 + i, 0, 0);
    end
    for (int i = 0; i < 6; i++) begin
      cmd_q.push_back(c[i]);
    end
    wait_copies(8000);
    wait_lanes(2000);
  endtask

  // Nine identical copies on one barrier, queued back to back, so the slot
  // never drains between them and more than 64 KB counts through it
  task automatic long_stream();
    cmd_t        c;
    logic [12:0] bar;
    int          bytes;
    bar   = word_addr(BAR_ROW0 + 6, 2, 5);
    c     = mk_cmd(42'h90_0004, 0, 0, 0, COPY_ROW0 * 32, int'(bar));
    bytes = 9 * cmd_bytes(c);
    push_urgent(0, mk(OP_BAR_INIT, 40, bar, 64'd1, 8'hFF));
    push_urgent(0, mk(OP_BAR_ARRIVE, 40, bar, 64'(bytes), 8'hFF));
    push_urgent(0, mk_exact(OP_BAR_WAIT, 40, bar, 64'd0, 64'd0));
    wait_registered(40, 2000);
    waiter_bar[40] = int'(bar);
    for (int i = 0; i < 9; i++) begin
      cmd_q.push_back(c);
    end
    wait_copies(12000);
    wait_lanes(4000);
    push(3, mk(OP_LOAD, 0, bar, '0, 8'h00));
    wait_lanes(200);
  endtask

  // Descriptor lines whose cache index differs in bit 5 alone, used in turn
  task automatic descriptor_pairs();
    cmd_t c;
    for (int p = 0; p < 3; p++) begin
      for (int i = 0; i < 4; i++) begin
        c = mk_cmd((i % 2 == 0) ? 42'h91_0000 + 42'(p * 31) : 42'h91_0020 + 42'(p * 31), 0, i, 0,
                   COPY_ROW0 * 32 + 64 * i + p, int'(word_addr(BAR_ROW0 + 4, i, p + 2)));
        copy_with_waiter(c, cmd_bytes(c), 40 + i, 0);
      end
      wait_copies(4000);
      wait_lanes(1000);
    end
  endtask

  // With every response held, reads go out until no tag is free, so exactly
  // TAGS + 8 reach the fabric. The second copy finds every tag freed again.
  task automatic tag_capacity();
    cmd_t c;
    int   reads_before;
    for (int i = 0; i < 2; i++) begin
      c = mk_cmd(42'h90_0006, 0, 20 * i, 0, 64 * i, int'(word_addr(BAR_ROW0 + 7, 1, 3 + i)));
      hold_data    = 1;
      reads_before = data_read_count;
      copy_with_waiter(c, cmd_bytes(c), 40, 0);
      ticks(500);
      if (data_read_count - reads_before != ALL_TAGS) begin
        fail($sformatf("%0d reads at the fabric with every response held, expected %0d", data_read_count - reads_before, ALL_TAGS));
      end
      hold_data = 0;
      foreach (pend[k]) begin
        pend[k].hold = 0;
      end
      wait_copies(4000);
      wait_lanes(2000);
    end
  endtask

  // A one-sector copy completes its barrier in bank 5 of group g while lane 5
  // floods that bank with completions and lane 6 with registrations, and six
  // other banks crowd the merge with completions. Bank 5 pops in pairs a few
  // cycles apart and its arrivals leave the pipeline in between, so the
  // update can meet the bank with no credit, no pop and no read-modify-write
  // in flight. An update let in there pushes into a full queue, and the
  // copy's completion or a registration is lost.
  task automatic update_without_credit(int g, int offset);
    cmd_t        c;
    logic [12:0] wait_bar[16];
    logic [12:0] noise[BANKS];
    int          warp[16];
    int          first;
    int          due;
    int          waited;

    for (int k = 0; k < 16; k++) begin
      wait_bar[k] = word_addr(100 + k, g, 5);
      warp[k]     = k;
      push(k % LANES, mk(OP_BAR_INIT, 0, wait_bar[k], 64'd1, 8'hFF));
    end
    for (int b = 0; b < BANKS; b++) begin
      noise[b] = word_addr(140, g, b);
      push(b, mk(OP_BAR_INIT, 0, noise[b], 64'd1, 8'hFF));
    end
    wait_lanes(500);

    c = mk_cmd(42'h90_0002, 0, 160 + 8 * g + offset, 0, int'(word_addr(COPY_ROW0 + 26, (g + 1) % GROUPS, 0)),
               int'(word_addr(150 + offset, g, 5)));
    hold_data = 1;
    first     = copies.size();
    copy_with_waiter(c, cmd_bytes(c), 40, 0);
    waited = 0;
    while (!reads_issued(first) || pend.size() == 0) begin
      ticks(1);
      waited++;
      if (waited > 2000) begin
        fail($sformatf("read of the held copy on 0x%04h not issued", c.barrier));
      end
    end
    ticks(2);

    for (int l = 0; l < LANES; l++) begin
      if (l != 6) begin
        for (int n = 0; n < 24; n++) begin
          push(l, mk(OP_BAR_ARRIVE, l, noise[l], 64'd0, 8'hFF));
        end
      end
    end
    for (int k = 0; k < 16; k++) begin
      push(6, mk_exact(OP_BAR_WAIT, warp[k], wait_bar[k], 64'(phase_of(wait_bar[k])), 64'd0));
    end
    ticks(14);
    hold_data = 0;
    due       = cycle + offset;
    foreach (pend[i]) begin
      pend[i].hold = 0;
      pend[i].due  = due;
    end
    wait_copies(2000);
    wait_lanes(2000);

    for (int k = 0; k < 16; k++) begin
      if (wstate[warp[k]] != WS_REG) begin
        fail($sformatf("wait of warp %0d on 0x%04h is not registered after the flood", warp[k], wait_bar[k]));
      end
      push(k % LANES, mk(OP_BAR_ARRIVE, 0, wait_bar[k], 64'd0, 8'hFF));
    end
    wait_lanes(500);
    for (int k = 0; k < 16; k++) begin
      wait_warp(warp[k], 500);
    end
  endtask

  task automatic test_pressure();
    fill_memory(12, 0, 0);
    while (cycle < quiet_end_tick) begin
      ticks(1);
    end
    put_desc(42'h90_0001, 48'h0014_0000_0000, 4096, 0, 8, 24, 1);
    put_desc(42'h90_0002, 48'h0015_0000_0000, 512, 0, 8, 1, 1);
    put_desc(42'h90_0003, 48'h0016_0000_0008, 1024, 0, 25, 5, 1);
    put_desc(42'h90_0004, 48'h0017_0000_0000, 512, 0, 64, 16, 1);
    put_desc(42'h90_0005, 48'h001A_0000_0000, 4096, 0, 8, 8, 1);
    put_desc(42'h90_0006, 48'h001B_0000_0000, 512, 0, 64, 18, 1);
    for (int p = 0; p < 3; p++) begin
      put_desc(42'h91_0000 + 42'(p * 31), 48'h0018_0000_0000 + 48'(p * 4096), 256, 0, 6, 3, 1);
      put_desc(42'h91_0020 + 42'(p * 31), 48'h0019_0000_0040 + 48'(p * 4096), 512, 0, 5, 4, 1);
    end
    fab_lat_min   = 1;
    fab_lat_max   = 24;
    fab_ready_pct = 100;

    for (int g = 0; g < GROUPS; g++) begin
      for (int t = 0; t < 4; t++) begin
        sector_spray(g, 4 * g + t);
      end
    end
    for (int g = 1; g >= 0; g--) begin
      for (int x = 0; x < BANKS; x++) begin
        flood_copies(g, x);
      end
    end
    for (int g = 0; g < 2; g++) begin
      for (int b = 0; b < BANKS; b++) begin
        stale_update(g, b);
      end
    end
    for (int g = 0; g < 2; g++) begin
      for (int x = 0; x < BANKS; x++) begin
        update_overflow(g, x);
      end
    end
    for (int x = 0; x < BANKS; x++) begin
      for (int offset = 0; offset < 8; offset++) begin
        update_at_full_queue(x % 2, x, offset);
      end
    end
    for (int g = 0; g < GROUPS; g++) begin
      for (int offset = 0; offset < 4; offset++) begin
        update_without_credit(g, offset);
      end
    end

    fab_lat_min = 40;
    fab_lat_max = 256;
    for (int rep = 0; rep < 3; rep++) begin
      slot_contention(rep);
    end
    fab_lat_min = 100;
    fab_lat_max = 160;
    long_stream();
    fab_lat_min = 1;
    fab_lat_max = 64;
    descriptor_pairs();
    tag_capacity();
    drain(4000);
  endtask

  // ==========================================================================
  // Run: reset_rmw
  // ==========================================================================

  logic [12:0] spray_addr[$];
  logic [63:0] spray_old[$];
  logic [63:0] spray_new[$];

  // A word hit by a request in flight holds its old or its new value
  function automatic void spray_after_reset();
    lreq_t r;
    int    l;
    for (int i = 0; i < spray_addr.size(); i++) begin
      if (!model.known[spray_addr[i]]) begin
        l = i % LANES;
        r = mk(OP_LOAD, l, spray_addr[i], '0, 8'h00);
        r.model = 0;
        r.check = CHK_EITHER;
        r.want  = spray_new[i];
        r.alt   = spray_old[i];
        push_urgent(l, r);
        push_urgent(l, mk(OP_STORE, l, spray_addr[i], mix64(64'(i)), 8'h3C));
        push_urgent(l, mk(OP_STORE, l, spray_addr[i], fill_word(spray_addr[i], 14), 8'hFF));
        push_urgent(l, mk(OP_LOAD, l, spray_addr[i], '0, 8'h00));
      end
    end
  endfunction

  // A core reset while every bank of group g holds queued registrations and
  // completions: no event from before the reset may reach the wait table
  task automatic event_leak(int g, int rep);
    logic [12:0] bar[24];
    logic [12:0] noise[BANKS];
    for (int k = 0; k < 24; k++) begin
      bar[k] = word_addr((41 * k + 7 * rep + 5) % 256, g, k % BANKS);
      push(k % LANES, mk(OP_BAR_INIT, 0, bar[k], 64'd1, 8'hFF));
    end
    for (int b = 0; b < BANKS; b++) begin
      noise[b] = word_addr(190 + b, g, b);
      push(b, mk(OP_BAR_INIT, 0, noise[b], 64'd1, 8'hFF));
    end
    wait_lanes(500);
    ticks(4);
    write_hist_addr.delete();
    write_hist_tick.delete();
    for (int l = 0; l < LANES; l++) begin
      for (int n = 0; n < 8; n++) begin
        push(l, mk(OP_BAR_ARRIVE, l, noise[(l + n) % BANKS], 64'd0, 8'hFF));
      end
    end
    for (int k = 0; k < 24; k++) begin
      push(k % LANES, mk_exact(OP_BAR_WAIT, (7 * k + rep) % WARPS, bar[k], 64'd0, 64'd0));
    end
    ticks(10 + 3 * rep);
    forget_span = 100;
    core_reset(3, 0.4 + 0.2 * rep);
    forget_span = FORGET_SPAN;
    wait_ready();

    // Every barrier completes again; any wake now is a leaked registration
    for (int k = 0; k < 24; k++) begin
      push(k % LANES, mk(OP_BAR_INIT, 0, bar[k], 64'd1, 8'hFF));
      push(k % LANES, mk(OP_BAR_ARRIVE, 0, bar[k], 64'd0, 8'hFF));
    end
    for (int b = 0; b < BANKS; b++) begin
      push(b, mk(OP_BAR_INIT, 0, noise[b], 64'd1, 8'hFF));
    end
    wait_lanes(1000);
    ticks(40);
    for (int k = 0; k < 24; k++) begin
      push(k % LANES, mk(OP_LOAD, 0, bar[k], '0, 8'h00));
    end
    wait_lanes(500);
  endtask

  // A partial store from lane 0 puts a word of bank 6 of group 0 in flight,
  // and aligned sectors into group 0 reach its banks in every cycle from
  // the next one until the core reset, so the bank's write-back never gets
  // the port. The sector of row 5 writes that word and joins the
  // write-back. The reset clears it, and the word must load its value from
  // before the store.
  task automatic sector_held_word(int rep);
    cmd_t        c;
    logic [12:0] word;
    int          first;
    int          n;
    int          k;

    while (cycle < quiet_end_tick) begin
      ticks(1);
    end
    wait_lanes(1000);
    put_desc(42'h70_0001, 48'h000C_0000_0000, 256, 0, 32, 16, 1);
    c = mk_cmd(42'h70_0001, 0, 0, 0, int'(word_addr(COPY_ROW0 + 16 * rep, 0, 0)),
               int'(word_addr(BAR_ROW0 + 12, 1, 3)));
    word      = word_addr(COPY_ROW0 + 16 * rep + 5, 0, 6);
    hold_data = 1;
    first     = copies.size();
    copy_with_waiter(c, cmd_bytes(c), 40, 1);
    n = 0;
    while (!reads_issued(first) || pend.size() < 64) begin
      ticks(1);
      n++;
      if (n > 2000) begin
        fail("reads of the held copy not all at the fabric");
      end
    end
    ticks(20);
    if (!model.known[word]) begin
      fail($sformatf("word 0x%04h is not known before the held write-back", word));
    end

    // Group 0's sectors, one a cycle in row order, from the next edge
    foreach (pend[i]) begin
      if (pend[i].addr[7:6] == 2'd0) begin
        pend[i].hold = 0;
        pend[i].due  = cycle + 1 + int'(pend[i].addr[11:8]);
      end
    end
    ticks(1);
    model.hold_word(word);
    push_urgent(0, mk(OP_STORE, 0, word, mix64(64'(700 + rep)), 8'h0F));
    ticks(8);
    core_reset(6, 0.3 + 0.4 * rep);
    wait_ready();
    hold_data = 0;

    for (int r = 0; r < 16; r++) begin
      k = r % LANES;
      push(k, mk(OP_LOAD, k, word_addr(COPY_ROW0 + 16 * rep + r, 0, 6), '0, 8'h00));
    end
    wait_lanes(1000);
    push(0, mk(OP_STORE, 0, word, fill_word(word, 13), 8'hFF));
    wait_lanes(200);
  endtask

  task automatic test_reset_rmw();
    logic [12:0] a;
    logic [63:0] data;
    logic [63:0] value;
    logic [7:0]  mask;
    bit          complete;
    int          u;

    fill_memory(13, 0, 0);
    for (int rep = 0; rep < 3; rep++) begin
      wait_lanes(1000);
      ticks(8);
      write_hist_addr.delete();
      write_hist_tick.delete();
      spray_addr.delete();
      spray_old.delete();
      spray_new.delete();

      // One request a word, every lane on its own bank in each cycle
      for (int s = 0; s < 48; s++) begin
        for (int l = 0; l < LANES; l++) begin
          u    = (4 * l + s) % (GROUPS * BANKS);
          a    = word_addr(64 * rep + s + 8, u / BANKS, u % BANKS);
          data = mix64(64'(1000 * rep + 10 * s + l));
          mask = 8'(8'h0F << ((s + l) % 5));
          case ((s + l) % 4)
            0: begin
              value = merge_bytes(model.mem[a], data, mask);
              push(l, mk(OP_STORE, l, a, data, mask));
            end
            1: begin
              value = data;
              push(l, mk(OP_STORE, l, a, data, 8'hFF));
            end
            2: begin
              value = bar_update(model.mem[a], 0, data[31:0], complete);
              push(l, mk(OP_BAR_EXPECT_TX, l, a, data, 8'hFF));
            end
            default: begin
              value = bar_update(model.mem[a], 1, data[31:0], complete);
              push(l, mk(OP_BAR_ARRIVE, l, a, data, 8'hFF));
            end
          endcase
          spray_addr.push_back(a);
          spray_old.push_back(model.mem[a]);
          spray_new.push_back(value);
        end
      end
      forget_span = 100;
      ticks(18 + 9 * rep);
      core_reset(8, 0.3 + 0.25 * rep, 2);
      forget_span = FORGET_SPAN;
      wait_ready();
      wait_lanes(4000);
      check_region(0, MEM_WORDS);
    end
    for (int rep = 0; rep < 4; rep++) begin
      event_leak(rep % GROUPS, rep);
    end
    for (int rep = 0; rep < 2; rep++) begin
      sector_held_word(rep);
    end
    drain(2000);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    case (test_name)
      "workload":    watchdog_limit = 16000;
      "reset_sweep": watchdog_limit = 30000;
      "barriers":    watchdog_limit = 60000;
      "pressure":    watchdog_limit = 60000;
      "reset_rmw":   watchdog_limit = 30000;
      default:       watchdog_limit = 24000;
    endcase

    start_run();
    case (test_name)
      "workload":    test_workload();
      "conflicts":   test_conflicts();
      "hazards":     test_hazards();
      "events":      test_events();
      "copies":      test_copies();
      "tags":        test_tags();
      "registers":   test_registers();
      "resets":      test_resets();
      "reset_sweep": test_reset_sweep();
      "barriers":    test_barriers();
      "pressure":    test_pressure();
      "reset_rmw":   test_reset_rmw();
      default:       fail($sformatf("no run named %s", test_name));
    endcase
    $display("cycles %0d, lane requests %0d", cycle, issued_count.sum());
    $display("BENCH PASS");
    $finish;
  end

endmodule
