// first byte of a frame that ends inside a run of fragments that each add a cell, on five ports

import "DPI-C" function void tb_port_in_turn(input int port, input int on);
import "DPI-C" function void tb_idle_latency_require(input int frame);

// Ports 0, 2 and 4 send on link 0, ports 1 and 3 on link 1.
localparam int CELL_BURST_PORTS = 5;

// Each frame is 60 bytes after its head, so the 5-byte fragment after it
// takes the frame into its second cell and needs a decision and a cell.
localparam int CELL_BURST_HEAD = 60;
localparam int CELL_BURST_ADD = 5;
localparam int CELL_BURST_TAIL = 100;
localparam int CELL_BURST_PRIME = 65;
localparam int GEM_HEADER_BYTES = 5;

localparam longint BYTE_SLOT_PS = 8 * NS;
localparam longint IDLE_UNIT_PS = 5 * BYTE_SLOT_PS;
localparam longint CELL_BURST_QUIET_PS = 130 * US;
localparam longint CELL_BURST_TAIL_WAIT_PS = 300 * US;

// The priming and the last fragments are paced by the token bucket. At
// 700 per mille a 125 us window holds at most 10,937 byte slots plus the
// bucket and one unit, under the 11,719 of the contract.
localparam int CELL_BURST_PACED_RATE = 700;

// A port sends at most BURST_ON_PS of bytes in a period of 125 us.
localparam int CELL_BURST_PERIOD_SLOTS = int'(BURST_ON_PS / BYTE_SLOT_PS);

// Frames of the burst, port by port in the order of their GEM ports. One
// flat queue, because Verilator 5.046 pushes onto the wrong queue of an
// array of queues indexed by a loop variable.
int cell_burst_frames [$];
int cell_burst_gem_ports;

// Each port starts 0 to 7 idle frames (40 ns each) after the release, as
// the seed picks, so the ports reach the core in another order in every run.
int cell_burst_delay [CELL_BURST_PORTS];

function automatic int cell_burst_port_id(input int port, input int gem_port);
  return (port << 8) | gem_port;
endfunction

function automatic int cell_burst_frame(input int port, input int gem_port);
  return cell_burst_frames[port * cell_burst_gem_ports + gem_port];
endfunction

// One T-CONT per port at quantum 24 and profile 0, with every GEM port of the
// port on it, written in one SPI burst per port.
task automatic cell_burst_configure(input int gem_ports);
  logic [31:0] words [];
  for (int p = 0; p < CELL_BURST_PORTS; p++) begin
    reg_write(32'h1800 + p * 64, int'(tcont_word(p * 64, 4095, 0) | (32'd24 << 16)));
    words = new[gem_ports];
    foreach (words[g]) words[g] = context_word(cell_burst_port_id(p, g), 0, g % 3, 1'b1);
    reg_write_burst(32'h1000 + p * 256, words);
  end
  check_access_status("cell burst configuration");
endtask

// Releases the five ports and holds each again once fragment `last` of the
// burst order has started, so the port stops after it.
task automatic cell_burst_period(input int gem_ports, input int last);
  int     frame_index = last % gem_ports;
  int     progress = last < gem_ports ? CELL_BURST_HEAD : CELL_BURST_HEAD + CELL_BURST_ADD;
  int     waiting = CELL_BURST_PORTS;
  bit     held [CELL_BURST_PORTS];
  longint limit = $time + 2 * (BURST_ON_PS + BURST_OFF_PS);
  for (int p = 0; p < CELL_BURST_PORTS; p++) begin
    held[p] = 1'b0;
    tb_port_release_at(p, $time + longint'(cell_burst_delay[p]) * IDLE_UNIT_PS);
  end

  // A 5-byte fragment lasts ten byte slots, so a poll every slot holds the
  // port before its next unit starts.
  while (waiting > 0 && $time < limit) begin
    #(BYTE_SLOT_PS);
    for (int p = 0; p < CELL_BURST_PORTS; p++)
      if (!held[p] && tb_frame_progress(cell_burst_frame(p, frame_index)) >= progress) begin
        tb_port_hold(p, 1);
        held[p] = 1'b1;
        waiting--;
      end
  end
  if (waiting > 0)
    tb_note_error($sformatf("%s: %0d ports never reached fragment %0d of the burst", scenario, waiting, last));
endtask

task automatic run_latency_cell_burst(input int gem_ports);
  int     prime_last [CELL_BURST_PORTS];
  int     ending_port [2], ending_index [2], ending_frame [2];
  int     period_last [$];
  int     slots;
  longint quiet_from = 0, run_end = 0, start, limit;

  tb_idle_latency_bound(FIRST_BYTE_BOUND_PS);
  cell_burst_gem_ports = gem_ports;
  cell_burst_configure(gem_ports);

  // priming, the first frame of every context is discarded
  hold_all(1'b1);
  for (int p = 0; p < CELL_BURST_PORTS; p++) begin
    tb_port_setup(p, CELL_BURST_PACED_RATE, 5, CELL_BURST_TAIL, gem_ports);
    tb_port_in_turn(p, 1);
    for (int g = 0; g < gem_ports; g++) begin
      prime_last[p] = tb_queue_frame(p, cell_burst_port_id(p, g), CELL_BURST_PRIME);
      tb_frame_plan(prime_last[p], CELL_BURST_PRIME);
    end
  end
  for (int p = 0; p < CELL_BURST_PORTS; p++) tb_port_hold(p, 0);
  wait_sent(500 * US);
  hold_all(1'b1);
  foreach (prime_last[p])
    if (tb_frame_last_ps(prime_last[p]) > quiet_from) quiet_from = tb_frame_last_ps(prime_last[p]);

  // the frame of each link that ends in the run of 5-byte fragments
  ending_port[0] = 2 * $urandom_range(2);
  ending_port[1] = 1 + 2 * $urandom_range(1);
  foreach (ending_index[l]) ending_index[l] = $urandom_range(gem_ports - 1, gem_ports - 1 - gem_ports / 4);
  foreach (cell_burst_delay[p]) cell_burst_delay[p] = $urandom_range(7);

  for (int p = 0; p < CELL_BURST_PORTS; p++) begin
    tb_port_setup(p, 1000, 5, CELL_BURST_TAIL, gem_ports);
    for (int g = 0; g < gem_ports; g++) begin
      bit ends = ending_port[p % 2] == p && ending_index[p % 2] == g;
      int frame = tb_queue_frame(p, cell_burst_port_id(p, g),
                                 CELL_BURST_HEAD + CELL_BURST_ADD + (ends ? 0 : CELL_BURST_TAIL));
      tb_frame_plan(frame, CELL_BURST_HEAD);
      tb_frame_plan(frame, CELL_BURST_ADD);
      if (!ends) tb_frame_plan(frame, CELL_BURST_TAIL);
      if (ends) ending_frame[p % 2] = frame;
      cell_burst_frames.push_back(frame);
    end
  end
  foreach (ending_frame[l]) tb_idle_latency_require(ending_frame[l]);

  // Every head in turn, then every 5-byte fragment, cut into contract
  // periods. 128 GEM ports fit in one period (76.8 us), 256 take two.
  slots = 0;
  for (int i = 0; i < 2 * gem_ports; i++) begin
    int size = (i < gem_ports ? CELL_BURST_HEAD : CELL_BURST_ADD) + GEM_HEADER_BYTES;
    if (slots + size > CELL_BURST_PERIOD_SLOTS) begin
      period_last.push_back(i - 1);
      slots = 0;
    end
    slots += size;
  end
  period_last.push_back(2 * gem_ports - 1);

  if (quiet_from + CELL_BURST_QUIET_PS > $time) #(quiet_from + CELL_BURST_QUIET_PS - $time);
  foreach (period_last[k]) begin
    start = $time;
    cell_burst_period(gem_ports, period_last[k]);
    if (k + 1 < period_last.size()) #(start + BURST_ON_PS + BURST_OFF_PS - $time);
  end

  // The run of 5-byte fragments must be back to back at 1 Gb/s, 12.5 M
  // decisions a second per port.
  for (int p = 0; p < CELL_BURST_PORTS; p++) begin
    longint unit = longint'(CELL_BURST_ADD + GEM_HEADER_BYTES) * BYTE_SLOT_PS;
    longint run_from = tb_fragment_start_ps(cell_burst_frame(p, 0), 1);
    longint run_to = tb_fragment_start_ps(cell_burst_frame(p, gem_ports - 1), 1) + unit;
    longint span = longint'(gem_ports) * unit;
    $display("%s: port %0d, %0d units late, heads from %0.3f us, %0d fragments of 5 bytes from %0.3f to %0.3f us",
             scenario, p, cell_burst_delay[p], real'(tb_frame_first_ps(cell_burst_frame(p, 0))) / 1.0e6, gem_ports,
             real'(run_from) / 1.0e6, real'(run_to) / 1.0e6);
    if (run_from < 0 || run_to - run_from != span)
      tb_note_error($sformatf("%s: port %0d sent its 5-byte fragments in %0.3f us, not back to back in %0.3f us",
                              scenario, p, real'(run_to - run_from) / 1.0e6, real'(span) / 1.0e6));
    if (run_to > run_end) run_end = run_to;
  end

  limit = $time + 100 * US;
  while ((tb_frame_out_ps(ending_frame[0]) < 0 || tb_frame_out_ps(ending_frame[1]) < 0) && $time < limit)
    #(100 * NS);
  foreach (ending_frame[l])
    $display("%s: link %0d, frame %0d of port %0d at position %0d of %0d ends at %0.3f us, first byte %0.3f us",
             scenario, l, ending_frame[l], ending_port[l], ending_index[l] + 1, gem_ports,
             real'(tb_frame_last_ps(ending_frame[l])) / 1.0e6, real'(tb_frame_first_byte_ps(ending_frame[l])) / 1.0e6);

  foreach (ending_frame[l])
    if (tb_frame_last_ps(ending_frame[l]) < 0)
      tb_note_error($sformatf("%s: frame %0d of link %0d did not end in the run", scenario, ending_frame[l], l));

  // the other frames end with their 100-byte fragments
  if (run_end + CELL_BURST_TAIL_WAIT_PS > $time) #(run_end + CELL_BURST_TAIL_WAIT_PS - $time);
  for (int p = 0; p < CELL_BURST_PORTS; p++)
    if (tb_frame_progress(cell_burst_frame(p, 0)) != CELL_BURST_HEAD + CELL_BURST_ADD)
      tb_note_error($sformatf("%s: port %0d went on after its run of 5-byte fragments", scenario, p));
  for (int p = 0; p < CELL_BURST_PORTS; p++) begin
    tb_port_setup(p, CELL_BURST_PACED_RATE, 5, CELL_BURST_TAIL, gem_ports);
    tb_port_hold(p, 0);
  end
  wait_sent(800 * US);
  report_rx_fifo_peaks(scenario, CELL_BURST_PORTS);
endtask

`TB_SCENARIO("latency_cell_burst", run_latency_cell_burst(128))
`TB_SCENARIO("latency_cell_burst_256", run_latency_cell_burst(256))
