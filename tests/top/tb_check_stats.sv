// Shadow of every statistics counter, kept from the two event streams, against each register read
`timescale 1ps / 1ps

module tb_check_stats
  import olt_pkg::*;
(
  input logic        core_clk,
  input logic        core_rst_n,
  input logic        core_stat_valid,
  input logic        core_stat_ready,
  input stat_event_t core_stat_ev,
  input logic        egr_stat_valid,
  input logic        egr_stat_ready,
  input stat_event_t egr_stat_ev,
  input logic        cfg_req,
  input logic        cfg_we,
  input logic [15:0] cfg_addr,
  input logic [31:0] cfg_wdata,
  input logic        cfg_ack,
  input logic [31:0] cfg_rdata,
  input logic        sweep_ctx,
  input logic        sweep_glb
);

  import "DPI-C" function void tb_note_error(input string text);

  localparam longint MASK = 64'hF_FFFF_FFFF;
  localparam int GLOBAL_BASE = 2048 * 4;
  localparam int OVERSIZE_BASE = GLOBAL_BASE + 64;
  localparam int COUNTERS = OVERSIZE_BASE + 512;

  // Counters 0 to 8,191 are context counters (4 x ctx + f), then the 64
  // globals and the 512 T-CONT oversize counters, which clear with them.
  longint value [COUNTERS];
  longint last_event [COUNTERS];
  // Slack: -1 exact, otherwise the next read may be up to this much below the shadow (MASK: anything from zero)
  longint slack [COUNTERS];
  logic [3:0] latch = '0;
  bit latch_known = 1'b1;
  longint cycle = 0;
  int failures = 0;
  int answers = 0;

  typedef struct {
    longint due;
    logic [15:0] address;
    bit     write;
    int     latency;
    bit     late_ok;     // a second operation went first, so one cycle more
    int     counter;     // -1 for a word with a fixed answer
    longint want;        // shadow at the request
    longint slack;
    bit     high;
    bit     mask_sweep;  // COUNTER_CLEAR: bits 1:0 depend on the sweep
    logic [31:0] fixed;
  } read_t;
  read_t reads [$];

  // a read waiting to see whether an update of its word follows within three cycles
  int     watched = -1;
  longint watched_at = 0;
  bit     watched_hit = 1'b0;

  initial
    for (int i = 0; i < COUNTERS; i++) begin
      value[i]      = 0;
      last_event[i] = -100;
      slack[i]      = -1;
    end

  function automatic void fail(input string text);
    failures++;
    if (failures <= 10) tb_note_error($sformatf("statistics check: %s at %0t ps", text, $time));
  endfunction

  function automatic int counter_of(input logic [15:0] address);
    if (address[15:14] == 2'b01) return 4 * int'(address[13:3]) + int'(address[2:1]);
    if (address[15:7] == 9'h002) return GLOBAL_BASE + int'(address[6:1]);
    if (address[15:10] == 6'b001000) return OVERSIZE_BASE + int'(address[9:1]);
    return -1;
  endfunction

  function automatic void bump(input int counter, input longint amount);
    value[counter] = (value[counter] + amount) & MASK;
    if (watched == counter && !watched_hit && cycle - watched_at <= 3) watched_hit = 1'b1;
    last_event[counter] = cycle;
  endfunction

  // T-CONT within the port, bits 39:34 of the event
  function automatic int tcont_of_event(input stat_event_t ev);
    logic [63:0] word = 64'(ev);
    return int'(word[39:34]);
  endfunction

  // An OVERSIZE drop and an express FORWARD take a second slot after their own.
  longint second_cycle = -100;

  function automatic void count_event(input stat_event_t ev);
    int ctx = int'(ev.ctx);
    int color = ev.color == 2'd3 ? 2 : int'(ev.color);
    if ((ev.kind == STK_DROP && ev.reason == RSN_OVERSIZE) || (ev.kind == STK_FORWARD && ev.color[1]))
      second_cycle = cycle;
    case (ev.kind)
      STK_COMMIT: begin
        bump(4 * ctx, 1);
        bump(4 * ctx + 1, longint'(ev.bytes));
      end
      STK_DROP: begin
        bump(4 * ctx + 2, 1);
        bump(GLOBAL_BASE + 16 * color + int'(ev.reason), 1);
        if (ev.reason == RSN_OVERSIZE) bump(OVERSIZE_BASE + 64 * int'(ev.ctx[10:8]) + tcont_of_event(ev), 1);
      end
      STK_DISCARD: bump(4 * ctx + 3, 1);
      STK_FORWARD: begin
        bump(GLOBAL_BASE + 48 + (ev.reason == RSN_ECC_BAD ? 2 : 0) + int'(ev.color[0]), 1);
        if (ev.color[1]) bump(GLOBAL_BASE + 52 + int'(ev.color[0]), 1);
      end
      STK_UNKNOWN: bump(GLOBAL_BASE + 56 + int'(ev.ctx[10:8]), 1);
      default: ;
    endcase
  endfunction

  // Loose counters after a clear sweep or a reset: a read within the slack
  // below the shadow is taken as the new value.
  function automatic void loosen(input int from, input int to, input longint amount);
    for (int i = from; i < to; i++) slack[i] = amount < 0 ? MASK : slack[i] + amount;
  endfunction

  bit sweep_ctx_q = 1'b0, sweep_glb_q = 1'b0;
  bit [2:0] recent_valid [6];
  stat_event_t recent [6][2];

  always @(posedge core_clk) begin
    cycle++;

    // a clear sweep that ends leaves each word anywhere between zero and the events since
    if (sweep_ctx_q && !sweep_ctx) loosen(0, GLOBAL_BASE, -1);
    if (sweep_glb_q && !sweep_glb) loosen(GLOBAL_BASE, COUNTERS, -1);
    sweep_ctx_q = sweep_ctx;
    sweep_glb_q = sweep_glb;

    if (core_rst_n) begin
      // events first, then the register access of the same cycle
      for (int i = 5; i > 0; i--) begin
        recent[i] = recent[i-1];
        recent_valid[i] = recent_valid[i-1];
      end
      recent_valid[0] = '0;
      if (core_stat_valid && core_stat_ready) begin
        count_event(core_stat_ev);
        recent[0][0] = core_stat_ev;
        recent_valid[0][0] = 1'b1;
      end
      if (egr_stat_valid && egr_stat_ready) begin
        count_event(egr_stat_ev);
        recent[0][1] = egr_stat_ev;
        recent_valid[0][1] = 1'b1;
      end

      if (cfg_req) begin
        automatic int counter = counter_of(cfg_addr);
        automatic bit low = counter >= 0 && !cfg_addr[0];
        read_t r;
        r.address    = cfg_addr;
        r.write      = cfg_we;
        r.latency    = low ? 6 : 2;
        r.late_ok    = low && cycle - second_cycle <= 1;
        r.due        = cycle + r.latency;
        r.counter    = -1;
        r.high       = 1'b0;
        r.mask_sweep = 1'b0;
        r.fixed      = '0;
        if (cfg_we) begin
          if (low) begin
            latch       = value[counter][35:32];
            latch_known = slack[counter] < 0;
            value[counter] = 0;
            slack[counter] = -1;
          end
          if (cfg_addr == 16'h01F0 && cfg_wdata[0]) loosen(0, GLOBAL_BASE, -1);
          if (cfg_addr == 16'h01F0 && cfg_wdata[1]) loosen(GLOBAL_BASE, COUNTERS, -1);
        end else if (low) begin
          r.counter   = counter;
          r.want      = value[counter];
          r.slack     = slack[counter];
          latch       = value[counter][35:32];
          latch_known = slack[counter] < 0;
          tb_check_shared::counter_reads++;
          if (cycle - last_event[counter] <= 3) tb_check_shared::counter_reads_in_update++;
          else begin
            watched     = counter;
            watched_at  = cycle;
            watched_hit = 1'b0;
          end
        end else if (counter >= 0) begin
          r.high = 1'b1;
        end else begin
          r.mask_sweep = cfg_addr == 16'h01F0;
        end
        reads.push_back(r);
      end
      if (watched >= 0 && cycle - watched_at > 3) begin
        if (watched_hit) tb_check_shared::counter_reads_in_update++;
        watched = -1;
      end

      if (cfg_ack) begin
        answers++;
        if (reads.size() == 0) begin
          fail("answer without a request");
        end else begin
          automatic read_t r = reads.pop_front();
          if (r.due != cycle && !(r.late_ok && r.due + 1 == cycle))
            fail($sformatf("%04x answered %0d cycles after the request, %0d expected", r.address, cycle - r.due + r.latency,
                           r.latency));
          if (r.write) begin
            // the answer to a write carries no data
          end else if (r.counter >= 0) begin
            automatic longint got = longint'(cfg_rdata);
            automatic longint want = r.want & 64'hFFFF_FFFF;
            if (r.slack >= 0) begin
              automatic longint lowest = r.slack >= want ? 0 : want - r.slack;
              automatic bit swept = r.counter < GLOBAL_BASE ? sweep_ctx : sweep_glb;
              if (got > want || got < lowest)
                fail($sformatf("counter %0d reads %0d after a clear or reset, %0d to %0d expected", r.counter, got,
                               lowest, want));
              value[r.counter] = (value[r.counter] - (want - got)) & MASK;
              slack[r.counter] = swept ? MASK : -1;
            end else if (got != want) begin
              fail($sformatf("counter %0d reads %0d, %0d expected", r.counter, got, want));
            end
          end else if (r.high) begin
            if (latch_known && cfg_rdata != {28'd0, latch})
              fail($sformatf("high word reads %08x, latched %0x", cfg_rdata, latch));
          end else if (r.mask_sweep) begin
            if (cfg_rdata[31:2] != 0) fail($sformatf("COUNTER_CLEAR reads %08x", cfg_rdata));
          end else if (cfg_rdata != r.fixed) begin
            fail($sformatf("unmapped statistics word %04x reads %08x", r.address, cfg_rdata));
          end
        end
      end
    end
  end

  // A core reset loses up to four events in flight and abandons a clear sweep.
  always @(negedge core_rst_n) begin
    reads.delete();
    watched = -1;
    for (int i = 0; i < 6; i++)
      for (int s = 0; s < 2; s++)
        if (recent_valid[i][s]) begin
          automatic stat_event_t ev = recent[i][s];
          automatic int ctx = int'(ev.ctx);
          loosen(4 * ctx, 4 * ctx + 4, 1);
          loosen(4 * ctx + 1, 4 * ctx + 2, longint'(ev.bytes));
          loosen(GLOBAL_BASE, COUNTERS, 1);
        end
    if (sweep_ctx) loosen(0, GLOBAL_BASE, -1);
    if (sweep_glb) loosen(GLOBAL_BASE, COUNTERS, -1);
  end

  final $display("statistics check: %0d answers, %0d counter reads, %0d within three cycles of an update of the same word, %0d failures",
                 answers, tb_check_shared::counter_reads, tb_check_shared::counter_reads_in_update, failures);

endmodule

// unit hierarchy, flattened away in the netlist
`ifndef TB_NETLIST
bind statistics tb_check_stats stats_check (.*);
`endif
