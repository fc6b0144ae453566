// sweep laps in bursts, first-byte latency of small interleaved fragments, ECC_INJECT across a board reset

import "DPI-C" function void tb_idle_latency_bound(input longint bound_ps);

localparam int AGE_TICK_FAST = 16384;
localparam int AGE_TICK_NEVER = 32'hFFFF_FFFF;
localparam longint FIRST_BYTE_BOUND_PS = 2000 * NS;

// A held port still finishes the fragment it is sending, up to 14 bytes
// (112 ns), so a burst is released for 93.6 us and held for 31.4 us. No
// 125 us window then holds more than 93.75 us of bytes at 1 Gb/s.
localparam longint BURST_ON_PS = 93_600 * NS;
localparam longint BURST_OFF_PS = 31_400 * NS;

// low byte 0x13 is the fourth GEM port of a port, on T-CONT 1
function automatic int lap_port_id(input int port, input int k);
  if (k < CONTEXTS_PER_PORT) return port_id_of(port, k);
  return (((port + k) % 16) << 8) | (8'h10 + k);
endfunction

function automatic int lap_frame_bytes(input int min_bytes, input int max_bytes, input int step);
  return min_bytes + step * $urandom_range((max_bytes - min_bytes) / step);
endfunction

// A frame cut into fragments of frag_min to frag_max bytes, the last one too
task automatic lap_queue(input int port, input int k, input int bytes, input int frag_min, input int frag_max);
  int frame = tb_queue_frame(port, lap_port_id(port, k), bytes);
  int left = bytes;
  while (left > frag_max) begin
    int size = $urandom_range(left - frag_min < frag_max ? left - frag_min : frag_max, frag_min);
    tb_frame_plan(frame, size);
    left -= size;
  end
  tb_frame_plan(frame, left);
endtask

// the first frame of every context after reset is discarded
task automatic lap_prime(input int contexts);
  for (int p = 0; p < 8; p++)
    for (int k = 0; k < contexts; k++) lap_queue(p, k, 65, 5, 5);
  wait_sent(200 * US);
  wait_quiet(5 * US, 100 * US);
endtask

bit lap_feeding = 1'b0;

// keeps eight frames waiting on every port
task automatic lap_feed(input int contexts, input int min_bytes, input int max_bytes, input int step,
                        input int frag_min, input int frag_max);
  while (lap_feeding) begin
    for (int p = 0; p < 8; p++)
      while (tb_port_busy(p) < 8)
        lap_queue(p, $urandom_range(contexts - 1), lap_frame_bytes(min_bytes, max_bytes, step), frag_min, frag_max);
    #(1 * US);
  end
endtask

task automatic contract_period();
  hold_all(1'b0);
  #(BURST_ON_PS);
  hold_all(1'b1);
  #(BURST_OFF_PS);
endtask

// peak fill of the header and payload FIFO of every port over the run, or
// of the first ports alone where the others never receive
task automatic report_rx_fifo_peaks(input string what, input int ports = 8);
  string line = "";
  for (int p = 0; p < ports; p++) begin
    int peak [2];
    for (int f = 0; f < 2; f++) begin
      string name = $sformatf("tb_top.dut.%s.g_port[%0d].%s.fifo_monitor", p < 4 ? "rx_a" : "rx_b", p % 4,
                              f ? "pay_fifo" : "hdr_fifo");
      if (tb_shared::fifo_peak.exists(name)) begin
        peak[f] = tb_shared::fifo_peak[name];
      end else begin
        peak[f] = -1;
        tb_note_error($sformatf("%s: no fill recorded for %s", what, name));
      end
    end
    line = {line, $sformatf(" %0d:%0d/%0d", p, peak[0], peak[1])};
  end
  $display("%s: peak header/payload FIFO fill per port of 512,%s", what, line);
endtask

bit sync_watch = 1'b0, sync_watch_done = 1'b1;

// IRQ_STATUS is polled in traffic, so the first loss of SYNC is placed in
// time. Polling STATUS would miss it, because a port hunts again on its own
// alignment and is back in SYNC within a few headers.
task automatic watch_sync(input string what);
  int     value;
  longint read_ps, last_read_ps = $time;
  bit     seen = 1'b0;
  sync_watch_done = 1'b0;
  while (sync_watch) begin
    read_ps = $time;
    reg_read(32'h0005, value);
    if (!seen && value[3]) begin
      seen = 1'b1;
      tb_note_error($sformatf("%s: a port left SYNC between %0.1f and %0.1f us", what, real'(last_read_ps) / 1.0e6,
                              real'($time) / 1.0e6));
    end
    last_read_ps = read_ps;
    #(5 * US);
  end
  sync_watch_done = 1'b1;
endtask

task automatic stop_watch_sync();
  sync_watch = 1'b0;
  wait (sync_watch_done);
endtask

task automatic expect_in_sync(input string what);
  int value;
  reg_read(32'h0005, value);
  if (value[3]) tb_note_error($sformatf("%s: IRQ_STATUS %04x, a port left SYNC", what, value));
endtask

// Every port sends 5-byte fragments back to back in 93.6 us bursts, and
// sweep laps come every 16,384 cycles, so they visit the contexts of every
// port inside bursts several times.
localparam int LAP_PERIODS = 6;

task automatic run_lap_burst_min();
  reg_write(32'h0011, AGE_TICK_FAST);
  for (int p = 0; p < 8; p++)
    for (int k = 1; k < CONTEXTS_PER_PORT; k++) write_context(p, LOW_BYTE[k], port_id_of(p, k), k % 2, k % 3, 1'b0);
  check_access_status("lap_burst_min setup");
  setup_all(1000, 5, 5, 1);
  lap_prime(1);
  clear_irq();

  hold_all(1'b1);
  lap_feeding = 1'b1;
  sync_watch = 1'b1;
  fork
    lap_feed(1, 65, 300, 5, 5, 5);
    watch_sync(scenario);
  join_none
  for (int i = 0; i < LAP_PERIODS; i++) begin
    if (i == LAP_PERIODS - 1) lap_feeding = 1'b0;
    contract_period();
  end
  hold_all(1'b0);
  wait_sent(100 * US);
  wait_quiet(5 * US, 100 * US);
  stop_watch_sync();
  expect_in_sync(scenario);
  report_rx_fifo_peaks(scenario);
endtask

// Each port sends its frames in bursts at the contract until every one is
// out. Few frames meet their link idle in a burst, about one in twenty, so
// every port sends 200.
localparam int LATENCY_FRAMES = 200;

task automatic latency_run(input int contexts, input int frames, input int min_bytes, input int max_bytes,
                           input int step, input int frag_min, input int frag_max);
  tb_idle_latency_bound(FIRST_BYTE_BOUND_PS);
  setup_all(1000, frag_min, frag_max, contexts);
  lap_prime(contexts);
  clear_irq();

  hold_all(1'b1);
  for (int p = 0; p < 8; p++)
    for (int i = 0; i < frames; i++)
      lap_queue(p, $urandom_range(contexts - 1), lap_frame_bytes(min_bytes, max_bytes, step), frag_min, frag_max);
  sync_watch = 1'b1;
  fork
    watch_sync(scenario);
  join_none
  while (generators_busy()) contract_period();
  hold_all(1'b0);
  wait_quiet(5 * US, 100 * US);
  stop_watch_sync();
  expect_in_sync(scenario);
  report_rx_fifo_peaks(scenario);
endtask

task automatic run_latency_interleave(input int age_tick);
  reg_write(32'h0011, age_tick);
  latency_run(3, LATENCY_FRAMES, 64, 300, 1, 5, 9);
endtask

task automatic run_latency_min_frag();
  reg_write(32'h0011, AGE_TICK_NEVER);
  for (int p = 0; p < 8; p++) write_context(p, 8'h13, lap_port_id(p, 3), 1, 0, 1'b1);
  check_access_status("latency_min_frag setup");
  latency_run(4, LATENCY_FRAMES, 65, 300, 5, 5, 5);
endtask

// ECC_INJECT is written with the buffer never written since power-up, then
// the board reset must clear it. A frame on each of eight contexts follows
// the first one that every context discards after a reset.
task automatic run_ecc_inject_board_reset(input int kind);
  longint start, bad [2];
  clear_irq();
  reg_write(32'h0015, kind);

  @(posedge dut.tx_clk);
  start = $time;
  boot();
  #(1 * US);
  tb_port_event(EV_CORE_RESET, 8'hFF, start, 2 * US, $time);
  clear_irq();

  setup_all(600, 20, 400, 1);
  for (int p = 0; p < 4; p++)
    for (int k = 0; k < 2; k++) void'(tb_queue_frame(p, port_id_of(p, k), 64));
  wait_sent(50 * US);
  wait_quiet(5 * US, 50 * US);
  for (int p = 0; p < 4; p++)
    for (int k = 0; k < 2; k++) void'(tb_queue_frame(p, port_id_of(p, k), 200 + 40 * (2 * p + k)));
  wait_sent(50 * US);
  wait_quiet(5 * US, 50 * US);

  expect_irq(16'h0000, 16'hFFFF, $sformatf("ECC_INJECT %0d before the board reset", kind));
  for (int l = 0; l < 2; l++) begin
    read_low(32'h0100 + 2 * (50 + l), bad[l]);
    if (bad[l] != 0)
      tb_note_error($sformatf("ECC_INJECT %0d before the board reset: %0d frames forwarded bad on link %0d", kind,
                              bad[l], l));
  end
endtask

`TB_SCENARIO("lap_burst_min", run_lap_burst_min())
`TB_SCENARIO("latency_interleave", run_latency_interleave(AGE_TICK_NEVER))
`TB_SCENARIO("latency_interleave_lap", run_latency_interleave(AGE_TICK_FAST))
`TB_SCENARIO("latency_min_frag", run_latency_min_frag())
`TB_SCENARIO("ecc_inject_board_reset", run_ecc_inject_board_reset(2))
`TB_SCENARIO("ecc_inject_board_reset_1", run_ecc_inject_board_reset(1))
