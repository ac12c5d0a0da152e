// ----------------------------------------------------------------------------
// acb_bg_bank.sv: one bank with arbiter, pipeline and updater
// ----------------------------------------------------------------------------

module acb_bg_bank
  import acb_pkg::*;
(
  input  logic                          clk,
  input  logic                          in_reset,
  input  logic                          scan_en,
  input  logic                          group_mirror,

  // Lane requests in G1, by port
  input  logic [LANES-1:0]              lane_here,
  input  logic [LANES-1:0][ROW_W-1:0]   lane_row,
  input  logic [LANES-1:0][WARP_W-1:0]  lane_warp,
  input  logic [LANES-1:0][WORD_W-1:0]  lane_data,
  input  logic [LANES-1:0][MASK_W-1:0]  lane_mask,
  input  logic [LANES-1:0]              lane_load,
  input  logic [LANES-1:0]              lane_wait,
  input  logic [LANES-1:0]              lane_write,
  input  logic [LANES-1:0]              lane_merge,
  input  logic [LANES-1:0]              lane_update,
  input  logic [LANES-1:0]              lane_arrive,
  input  logic [LANES-1:0]              lane_kill,
  input  logic [LANES-1:0]              lane_stall,
  output logic [LANES-1:0]              lane_granted,

  // Sector write in G1
  input  logic                          sector_here,
  input  logic [ROW_W-1:0]              sector_row,
  input  logic [WORD_W-1:0]             sector_word,

  // Copy barrier update in G1
  input  logic                          update_here,
  input  logic [ROW_W-1:0]              update_row,
  input  logic [BYTES_W-1:0]            update_bytes,
  output logic                          update_granted,

  // Return in G3
  output logic                          return_valid,
  output logic [LANES-1:0]              return_port,
  output logic [WORD_W-1:0]             return_data,

  // Oldest event
  output logic                          event_valid,
  output logic [EV_KIND_W-1:0]          event_kind,
  output logic [ROW_W-1:0]              event_row,
  output logic                          event_phase,
  output logic [WARP_W-1:0]             event_warp,
  input  logic                          event_pop
);

  localparam int EVENT_DEPTH = 4;
  localparam int CREDIT_W    = $clog2(EVENT_DEPTH + 1);

  // Pipeline state, declared ahead of the arbiter that reads it
  logic                 g2_valid;
  logic                 g2_rmw;
  logic                 g3_valid;
  logic                 g3_rmw;
  logic                 g3_return;
  logic                 wb_valid;
  logic [WORD_W-1:0]    wb_data;
  logic [ROW_W-1:0]     flight_row;
  logic [CREDIT_W-1:0]  credits;

  // --------------------------------------------------------------------------
  // In-flight word
  // --------------------------------------------------------------------------

  // Every RMW in G2, G3 and the write-back register is to the one word in
  // flight_row, which changes only while nothing is in flight.
  logic              in_flight;
  logic [LANES-1:0]  lane_match;
  logic              update_match;
  logic              sector_match;
  logic              credits_empty;

  assign in_flight     = g2_rmw || g3_rmw || wb_valid;
  assign update_match  = update_row == flight_row;
  assign sector_match  = sector_row == flight_row;
  assign credits_empty = credits == '0;

  always_comb begin
    for (int p = 0; p < LANES; p++) begin
      lane_match[p] = lane_row[p] == flight_row;
    end
  end

  // --------------------------------------------------------------------------
  // Grant conditions
  // --------------------------------------------------------------------------

  // A request waits when it is an RMW to another word than the one in
  // flight, when it needs the port while the write-back is pending, or when
  // it is a barrier op and the event queue has no room reserved for it.
  logic [LANES-1:0] lane_ok;
  logic             update_ok;

  always_comb begin
    for (int p = 0; p < LANES; p++) begin
      lane_ok[p] = !((lane_merge[p] || lane_update[p]) && in_flight && !lane_match[p])
                && !(wb_valid && !lane_match[p])
                && !((lane_update[p] || lane_wait[p]) && credits_empty);
    end
  end

  assign update_ok = !(in_flight && !update_match) && !credits_empty;

  // Request flags, formed ahead of the arbiter
  logic [LANES-1:0] lane_to_word;
  logic [LANES-1:0] lane_rmw;
  logic [LANES-1:0] lane_enter;
  logic [LANES-1:0] lane_read;
  logic [LANES-1:0] lane_port_write;
  logic [LANES-1:0] lane_event;
  logic             update_to_word;
  logic             sector_to_word;

  assign lane_to_word    = {LANES{in_flight}} & lane_match;
  assign lane_rmw        = lane_merge | lane_update | (lane_write & lane_to_word);
  assign lane_enter      = lane_load | lane_wait | lane_rmw;
  assign lane_read       = ~lane_write & ~lane_to_word;
  assign lane_port_write = lane_write & ~lane_to_word;
  assign lane_event      = lane_update | lane_wait;
  assign update_to_word  = in_flight && update_match;
  assign sector_to_word  = in_flight && sector_match;

  // --------------------------------------------------------------------------
  // Fixed-priority arbiter
  // --------------------------------------------------------------------------

  // The sector write wins over the copy update, which wins over every lane,
  // and lanes win by true number. Both lane orders are encoded and the strap
  // selects the result, to keep the mirror off the request path. The highest
  // requester wins even when it cannot be granted, so no lower one is
  // granted in its place.
  logic             higher;
  logic [LANES-1:0] win_straight;
  logic [LANES-1:0] win_mirrored;
  logic [LANES-1:0] lane_win;
  logic             update_win;
  logic             sector_win;

  always_comb begin
    higher = sector_here || update_here;
    for (int p = LANES - 1; p >= 0; p--) begin
      win_straight[p] = lane_here[p] && !higher;
      higher          = higher || lane_here[p];
    end
    higher = sector_here || update_here;
    for (int p = 0; p < LANES; p++) begin
      win_mirrored[p] = lane_here[p] && !higher;
      higher          = higher || lane_here[p];
    end
  end

  assign lane_win   = group_mirror ? win_mirrored : win_straight;
  assign update_win = update_here && !sector_here;
  assign sector_win = sector_here;

  // Kill arrives late, so it only cancels the final enables. A stalled
  // request is kept through the kill that its own stall raised.
  logic             win_ok;
  logic [LANES-1:0] win_killable;
  logic             win_killed;
  logic             fire;

  assign lane_granted   = lane_win & lane_ok;
  assign update_granted = update_win && update_ok;
  assign win_ok         = sector_win || update_granted || |lane_granted;
  assign win_killable   = lane_win & ~lane_stall;
  assign win_killed     = |(win_killable & lane_kill);
  assign fire           = win_ok && !win_killed;

  // --------------------------------------------------------------------------
  // Request crossbar
  // --------------------------------------------------------------------------

  logic [WORD_W-1:0]  update_addend;
  logic [ROW_W-1:0]   pick_row;
  logic [WARP_W-1:0]  pick_warp;
  logic [WORD_W-1:0]  pick_data;
  logic [MASK_W-1:0]  pick_mask;
  logic               pick_to_word;
  logic               pick_load;
  logic               pick_wait;
  logic               pick_update;
  logic               pick_arrive;

  // The copy update subtracts its bytes from tx_count
  assign update_addend = {{(WORD_W-32){1'b0}}, 32'd0 - 32'(update_bytes)};

  // Words of the winning lane through a mux tree, flags through the one-hot
  localparam int LANE_WORD_W = ROW_W + WARP_W + MASK_W + WORD_W;

  logic [LANES-1:0][LANE_WORD_W-1:0] lane_word;
  logic [LANE_WORD_W-1:0]            lane_picked;

  always_comb begin
    for (int p = 0; p < LANES; p++) begin
      lane_word[p] = {lane_row[p], lane_warp[p], lane_mask[p], lane_data[p]};
    end
  end

  acb_bg_priority_mux #(
    .WIDTH (LANE_WORD_W)
  ) u_lane_mux (
    .group_mirror (group_mirror),
    .here         (lane_here),
    .word         (lane_word),
    .picked       (lane_picked)
  );

  always_comb begin
    if (sector_win) begin
      pick_row  = sector_row;
      pick_warp = '0;
      pick_mask = '1;
      pick_data = sector_word;
    end else if (update_win) begin
      pick_row  = update_row;
      pick_warp = '0;
      pick_mask = '1;
      pick_data = update_addend;
    end else begin
      {pick_row, pick_warp, pick_mask, pick_data} = lane_picked;
    end
  end

  always_comb begin
    pick_to_word = (sector_win && sector_to_word) || (update_win && update_to_word);
    pick_load    = 1'b0;
    pick_wait    = 1'b0;
    pick_update  = update_win;
    pick_arrive  = 1'b0;
    for (int p = 0; p < LANES; p++) begin
      pick_to_word = pick_to_word || (lane_win[p] && lane_to_word[p]);
      pick_load    = pick_load || (lane_win[p] && lane_load[p]);
      pick_wait    = pick_wait || (lane_win[p] && lane_wait[p]);
      pick_update  = pick_update || (lane_win[p] && lane_update[p]);
      pick_arrive  = pick_arrive || (lane_win[p] && lane_arrive[p]);
    end
  end

  // --------------------------------------------------------------------------
  // SRAM port
  // --------------------------------------------------------------------------

  // The write-back goes in any cycle without a sector write to this bank.
  // Other requests that need the port are held off by lane_ok meanwhile.
  // A read for a killed request is harmless, so only the write enable
  // waits for the kill.
  logic               port_read;
  logic               port_write;
  logic               wb_write;
  logic               sram_ce;
  logic               sram_we;
  logic [ROW_W-1:0]   sram_addr;
  logic [WORD_W-1:0]  sram_wdata;
  logic [WORD_W-1:0]  sram_rdata;

  assign port_read  = (update_granted && !update_to_word) || |(lane_granted & lane_read);
  assign port_write = (sector_win && !sector_to_word) || |(lane_granted & lane_port_write);
  assign wb_write   = wb_valid && !sector_here;
  assign sram_ce    = wb_write || port_read || port_write;
  assign sram_we    = wb_write || (port_write && !win_killed);
  assign sram_addr  = wb_write ? flight_row : pick_row;
  assign sram_wdata = wb_write ? wb_data : pick_data;

  acb_bank_sram u_sram (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sram_wdata),
    .rdata (sram_rdata)
  );

  // --------------------------------------------------------------------------
  // G2
  // --------------------------------------------------------------------------

  // A full write to the word in flight goes down the pipeline as a merge
  // with every byte selected, so it lands behind the older RMWs.
  logic              enter_rmw;
  logic              enter_g2;
  logic              g2_clk;
  logic              g2_forward;
  logic              g2_load;
  logic              g2_wait;
  logic              g2_update;
  logic              g2_arrive;
  logic [LANES-1:0]  g2_port;
  logic [WARP_W-1:0] g2_warp;
  logic [ROW_W-1:0]  g2_row;
  logic [WORD_W-1:0] g2_data;
  logic [MASK_W-1:0] g2_mask;

  assign enter_rmw = (sector_win && sector_to_word) || update_granted || |(lane_granted & lane_rmw);
  assign enter_g2  = (sector_win && sector_to_word) || update_granted || |(lane_granted & lane_enter);

  always_ff @(posedge clk) begin
    if (in_reset) begin
      g2_valid <= 1'b0;
      g2_rmw   <= 1'b0;
    end else begin
      g2_valid <= enter_g2 && !win_killed;
      g2_rmw   <= enter_rmw && !win_killed;
    end
  end

  always_ff @(posedge clk) begin
    if (!in_flight) begin
      flight_row <= pick_row;
    end
  end

  acb_clock_gate u_g2_gate (
    .clk         (clk),
    .enable      (win_ok),
    .test_enable (scan_en),
    .gated_clk   (g2_clk)
  );

  always_ff @(posedge g2_clk) begin
    g2_forward <= pick_to_word;
    g2_load    <= pick_load;
    g2_wait    <= pick_wait;
    g2_update  <= pick_update;
    g2_arrive  <= pick_arrive;
    g2_port    <= lane_win;
    g2_warp    <= pick_warp;
    g2_row     <= pick_row;
    g2_data    <= pick_data;
    g2_mask    <= pick_mask;
  end

  // --------------------------------------------------------------------------
  // G3
  // --------------------------------------------------------------------------

  logic              g3_clk;
  logic              g3_load;
  logic              g3_wait;
  logic              g3_update;
  logic              g3_arrive;
  logic [LANES-1:0]  g3_port;
  logic [WARP_W-1:0] g3_warp;
  logic [ROW_W-1:0]  g3_row;
  logic [WORD_W-1:0] g3_data;
  logic [MASK_W-1:0] g3_mask;
  logic [WORD_W-1:0] read_data;
  logic [WORD_W-1:0] new_word;
  logic              complete;
  logic              passed;

  always_ff @(posedge clk) begin
    if (in_reset) begin
      g3_valid  <= 1'b0;
      g3_rmw    <= 1'b0;
      g3_return <= 1'b0;
    end else begin
      g3_valid  <= g2_valid;
      g3_rmw    <= g2_rmw;
      g3_return <= g2_valid && (g2_load || g2_wait);
    end
  end

  acb_clock_gate u_g3_gate (
    .clk         (clk),
    .enable      (g2_valid),
    .test_enable (scan_en),
    .gated_clk   (g3_clk)
  );

  // Forwarding is resolved at the end of G2, so the updater loop starts at
  // a register. The write-back register in G3 will hold the result of the
  // op now in G3 if that is an RMW, or keeps its value otherwise.
  logic [WORD_W-1:0] forward_data;

  assign forward_data = g3_rmw ? new_word : wb_data;

  always_ff @(posedge g3_clk) begin
    read_data  <= g2_forward ? forward_data : sram_rdata;
    g3_load    <= g2_load;
    g3_wait    <= g2_wait;
    g3_update  <= g2_update;
    g3_arrive  <= g2_arrive;
    g3_port    <= g2_port;
    g3_warp    <= g2_warp;
    g3_row     <= g2_row;
    g3_data    <= g2_data;
    g3_mask    <= g2_mask;
  end

  // --------------------------------------------------------------------------
  // Updater and write-back register
  // --------------------------------------------------------------------------

  logic              wb_clk;

  acb_bg_updater u_updater (
    .old_word (read_data),
    .operand  (g3_data),
    .mask     (g3_mask),
    .update   (g3_update),
    .arrive   (g3_arrive),
    .new_word (new_word),
    .complete (complete),
    .passed   (passed)
  );

  always_ff @(posedge clk) begin
    if (in_reset) begin
      wb_valid <= 1'b0;
    end else begin
      wb_valid <= g3_rmw || (wb_valid && !wb_write);
    end
  end

  acb_clock_gate u_wb_gate (
    .clk         (clk),
    .enable      (g3_rmw),
    .test_enable (scan_en),
    .gated_clk   (wb_clk)
  );

  always_ff @(posedge wb_clk) begin
    wb_data <= new_word;
  end

  // --------------------------------------------------------------------------
  // Return
  // --------------------------------------------------------------------------

  assign return_valid = g3_return;
  assign return_port  = g3_port;
  assign return_data  = g3_load ? read_data : WORD_W'(passed);

  // --------------------------------------------------------------------------
  // Events
  // --------------------------------------------------------------------------

  logic                 push_event;
  logic [EV_KIND_W-1:0] push_kind;
  logic                 push_phase;
  logic                 credit_ready;
  logic                 credit_back;

  assign push_event = g3_valid && (g3_wait || (g3_update && complete));
  assign push_phase = g3_wait ? g3_data[0] : read_data[BAR_PHASE];

  always_comb begin
    if (!g3_wait) begin
      push_kind = EV_COMPLETE;
    end else if (passed) begin
      push_kind = EV_PASSED;
    end else begin
      push_kind = EV_REGISTERED;
    end
  end

  acb_bg_event_queue #(
    .DEPTH (EVENT_DEPTH)
  ) u_event_queue (
    .clk        (clk),
    .in_reset   (in_reset),
    .push_load  (g3_valid && (g3_wait || g3_update)),
    .push_valid (push_event),
    .push_kind  (push_kind),
    .push_row   (g3_row),
    .push_phase (push_phase),
    .push_warp  (g3_warp),
    .head_valid (event_valid),
    .head_kind  (event_kind),
    .head_row   (event_row),
    .head_phase (event_phase),
    .head_warp  (event_warp),
    .pop        (event_pop)
  );

  // A barrier op takes a credit at grant and gives it back when its event
  // leaves the queue, or in G3 when it has no event.
  assign credit_ready = update_granted || |(lane_granted & lane_event);
  assign credit_back  = g3_valid && g3_update && !complete;

  // The credit is taken before the kill is known. A killed op gets it back
  // one cycle later, which keeps the kill off the counter.
  logic                credit_refund;
  logic [CREDIT_W-1:0] credits_back;

  assign credits_back = CREDIT_W'(event_pop) + CREDIT_W'(credit_back) + CREDIT_W'(credit_refund);

  always_ff @(posedge clk) begin
    if (in_reset) begin
      credits       <= CREDIT_W'(EVENT_DEPTH);
      credit_refund <= 1'b0;
    end else begin
      credits       <= credits - CREDIT_W'(credit_ready) + credits_back;
      credit_refund <= credit_ready && win_killed;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

`ifndef SYNTHESIS
  // Checks start at the first reset, because the flops start at random
  // values in simulation
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (in_reset === 1'b1) begin
      reset_seen <= 1'b1;
    end
  end

  one_word_in_g2: assert property (@(posedge clk) disable iff (in_reset || !reset_seen) g2_rmw |-> g2_row == flight_row);

  one_word_in_g3: assert property (@(posedge clk) disable iff (in_reset || !reset_seen) g3_rmw |-> g3_row == flight_row);

  one_port_user: assert property (@(posedge clk) disable iff (in_reset || !reset_seen) !(wb_write && (port_read || port_write)));

  sector_never_waits: assert property (@(posedge clk) disable iff (in_reset || !reset_seen) sector_here |-> fire);

  credits_in_range: assert property (@(posedge clk) disable iff (in_reset || !reset_seen) credits <= CREDIT_W'(EVENT_DEPTH));
`endif

endmodule
