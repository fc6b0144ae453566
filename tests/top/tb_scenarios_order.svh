// first byte of a frame that meets its link idle with a frame of the other device ending just after it

import "DPI-C" function void tb_port_release_at(input int port, input longint time_ps);
import "DPI-C" function longint tb_port_unit_start_ps(input int port);
import "DPI-C" function int tb_port_unit_bytes(input int port);
import "DPI-C" function longint tb_frame_first_byte_ps(input int frame);
import "DPI-C" function void tb_idle_latency_frames(input int count);

localparam int ORDER_OFFSETS_NS [7] = '{10, 20, 30, 58, 80, 110, 150};

// The two devices drift apart by 80 ppm, about 9 ns over the lead of a
// pair, so every placement is worked out from the rate of each device.
localparam real ORDER_PPM_A = 35.0;
localparam real ORDER_PPM_B = -45.0;

// Units begin 40 ns apart on an idle port, so MAC A is slewed by up to
// 20 ns before each pair. At 200 ppm that takes up to 100 us, which the lead
// covers along with the 30 us of idle link ahead of the pair.
localparam real ORDER_SLEW_PPM = 200.0;
localparam longint ORDER_LEAD_PS = 110 * US;
localparam longint ORDER_IDLE_PS = 30 * US;
localparam longint ORDER_OFFSET_TOLERANCE_PS = 2 * NS;

function automatic real order_byte_ps(input int port);
  return 4.0 * (port < 4 ? mac_a.bit_ps() : mac_b.bit_ps());
endfunction

// next unit boundary of a port that sends idle frames
function automatic real order_next_unit(input int port);
  return real'(tb_port_unit_start_ps(port)) + real'(tb_port_unit_bytes(port)) * order_byte_ps(port);
endfunction

// first unit boundary at or after time_ps
function automatic real order_unit_after(input int port, input real time_ps);
  real first = order_next_unit(port);
  real unit_ps = 5.0 * order_byte_ps(port);
  if (time_ps <= first) return first;
  return first + $ceil((time_ps - first) / unit_ps) * unit_ps;
endfunction

// unit boundary nearest to time_ps
function automatic real order_unit_near(input int port, input real time_ps);
  real first = order_next_unit(port);
  real unit_ps = 5.0 * order_byte_ps(port);
  if (time_ps <= first) return first;
  return first + $floor((time_ps - first) / unit_ps + 0.5) * unit_ps;
endfunction

// A frame of one GEM port of the port cut as planned. Bytes counts the
// headers too, every byte slot from the first header byte to the last one.
task automatic order_queue(input int port, input int sizes [$], output int frame, output int bytes,
                           input int context_index = 0);
  int payload = 0;
  foreach (sizes[i]) payload += sizes[i];
  frame = tb_queue_frame(port, port_id_of(port, context_index), payload);
  foreach (sizes[i]) tb_frame_plan(frame, sizes[i]);
  bytes = payload + 5 * sizes.size();
endtask

// One pair: port 4 ends first and finds link 0 idle, and port 0 ends
// offset_ns later at the pins.
task automatic order_pair(input int offset_ns, input int first_sizes [$], input int later_sizes [$]);
  int     first_frame, later_frame, first_bytes, later_bytes;
  real    first_span, later_span, first_start, later_start, error_ps, achieved_ps;
  longint earliest, limit, first_latency, later_latency, last_header;

  hold_all(1'b1);
  if (tb_port_busy(0) != 0 || tb_port_busy(4) != 0)
    tb_note_error($sformatf("%s: ports 0 and 4 still busy before the pair at %0d ns", scenario, offset_ns));
  order_queue(4, first_sizes, first_frame, first_bytes);
  order_queue(0, later_sizes, later_frame, later_bytes);
  first_span = real'(first_bytes - 1) * order_byte_ps(4);
  later_span = real'(later_bytes - 1) * order_byte_ps(0);

  // start of each frame
  earliest = $time + ORDER_LEAD_PS;
  first_start = order_unit_after(4, real'(earliest) + (later_span > first_span + real'(offset_ns * NS) ?
                                                       later_span - first_span - real'(offset_ns * NS) : 0.0));
  later_start = first_start + first_span + real'(offset_ns * NS) - later_span;

  // MAC A onto the start of the port 0 frame
  error_ps = order_unit_near(0, later_start) - later_start;
  for (int pass = 0; pass < 3 && (error_ps > 100.0 || error_ps < -100.0) && error_ps < 20.5e3 && error_ps > -20.5e3;
       pass++) begin
    mac_a.slew(-error_ps, ORDER_SLEW_PPM);
    #(100 * NS);
    error_ps = order_unit_near(0, later_start) - later_start;
  end
  if (error_ps > 500.0 || error_ps < -500.0)
    tb_note_error($sformatf("%s: MAC A slewed to %0.3f ns off the start of the port 0 frame", scenario,
                            error_ps / 1000.0));
  if (real'($time) > first_start - real'(US) || real'($time) > later_start - real'(US))
    tb_note_error($sformatf("%s: slew of MAC A ended at %0.3f us, after the start of a frame", scenario,
                            real'($time) / 1.0e6));
  last_header = tb_link_header_ps(0);
  if (real'(last_header) + real'(4 * US + ORDER_IDLE_PS) > first_start + first_span)
    tb_note_error($sformatf("%s: link 0 idle for less than 30 us before the pair", scenario));

  tb_port_release_at(4, longint'(first_start) - 20 * NS);
  tb_port_release_at(0, longint'(later_start) - 20 * NS);

  limit = longint'(later_start + later_span) + 50 * US;
  while ((tb_frame_out_ps(first_frame) < 0 || tb_frame_out_ps(later_frame) < 0) && $time < limit) #(100 * NS);
  #(5 * US);

  // offset at the pins and the first byte of both frames
  achieved_ps = real'(tb_frame_last_ps(later_frame) - tb_frame_last_ps(first_frame));
  first_latency = tb_frame_first_byte_ps(first_frame);
  later_latency = tb_frame_first_byte_ps(later_frame);
  $display("%s: end offset %0d ns asked, %0.3f ns at the pins; first byte of port 4 %0.3f us, of port 0 %0.3f us, %s",
           scenario, offset_ns, achieved_ps / 1000.0, real'(first_latency) / 1.0e6, real'(later_latency) / 1.0e6,
           tb_frame_out_ps(later_frame) < tb_frame_out_ps(first_frame) ? "port 0 out first" : "port 4 out first");
  if (achieved_ps - real'(offset_ns * NS) > real'(ORDER_OFFSET_TOLERANCE_PS) ||
      real'(offset_ns * NS) - achieved_ps > real'(ORDER_OFFSET_TOLERANCE_PS))
    tb_note_error($sformatf("%s: end offset %0.3f ns at the pins, %0d ns asked", scenario, achieved_ps / 1000.0,
                            offset_ns));
  if (first_latency < 0 || later_latency < 0)
    tb_note_error($sformatf("%s: a frame of the pair at %0d ns never left", scenario, offset_ns));
endtask

// Port 4 on T-CONT 256 and port 0 on T-CONT 0, both on link 0 with hard
// limit 4,095 and profile 0. Port 4 sends a 581-byte frame whose last
// fragment adds a cell, or a 1,600-byte frame longer than the quantum.
task automatic run_latency_order(input bit long_head, input bit quantum_written);
  int first_sizes [$], later_sizes [$];

  tb_idle_latency_bound(FIRST_BYTE_BOUND_PS);
  tb_idle_latency_frames($size(ORDER_OFFSETS_NS));
  mac_a.ppm = ORDER_PPM_A;
  mac_b.ppm = ORDER_PPM_B;
  if (quantum_written) begin
    reg_write(32'h1800, int'(tcont_word(0, 4095, 0) | (32'd24 << 16)));
    reg_write(32'h1800 + 256, int'(tcont_word(256, 4095, 0) | (32'd24 << 16)));
    check_access_status("quantum of T-CONTs 0 and 256");
  end

  if (long_head) begin
    repeat (15) first_sizes.push_back(100);
    first_sizes.push_back(90);
  end else begin
    repeat (5) first_sizes.push_back(100);
    first_sizes.push_back(71);
  end
  first_sizes.push_back(10);
  repeat (10) later_sizes.push_back(100);
  later_sizes.push_back(14);
  later_sizes.push_back(10);

  // the first frame of each context is discarded
  tb_port_setup(0, 1000, 5, 100, 1);
  tb_port_setup(4, 1000, 5, 100, 1);
  tb_frame_plan(tb_queue_frame(0, port_id_of(0, 0), 65), 65);
  tb_frame_plan(tb_queue_frame(4, port_id_of(4, 0), 65), 65);
  wait_sent(50 * US);
  hold_all(1'b1);
  #(1 * US);

  foreach (ORDER_OFFSETS_NS[i]) order_pair(ORDER_OFFSETS_NS[i], first_sizes, later_sizes);
endtask

`TB_SCENARIO("latency_end_cell", run_latency_order(1'b0, 1'b1))
`TB_SCENARIO("latency_long_head", run_latency_order(1'b1, 1'b1))
`TB_SCENARIO("latency_long_head_default_quantum", run_latency_order(1'b1, 1'b0))

// Pairs whose last fragments end 8 to 12 ns apart, the resolution of the end
// stamps, each at five places against core_clk

localparam int CLOSE_PORTS [3] = '{0, 1, 4};
localparam int CLOSE_OFFSETS_NS [4] = '{8, 9, 10, 12};
localparam int CLOSE_PHASES = 5;
localparam real CLOSE_PHASE_FIRST_PS = 300.0;
localparam real CLOSE_PHASE_STEP_PS = 2400.0;
localparam real CLOSE_RESOLUTION_PS = 8000.0;

// MAC A runs slow, so one byte slot of ports 0 and 1 is a little over 8 ns.
localparam real CLOSE_PPM_A = -35.0;
localparam real CLOSE_PPM_B = 45.0;

// Neither device is slewed by more than 5 ns before a pair, and both slew at
// once, which takes at most 25 us at 200 ppm.
localparam longint CLOSE_LEAD_PS = 40 * US;

// A pair of two devices is placed 3 ps beyond the asked offset, so that the
// 1 ps rounding of the MAC edges cannot take it below.
localparam real CLOSE_MARGIN_PS = 3.0;
localparam real CLOSE_SLACK_PS = 100.0;

// the pair of latency_close_ends_bit_late
localparam int CLOSE_BIT_LATE_PS = 2000;

real close_edge_ps, close_period_ps;
int  close_checked = 0, close_inverted = 0;

function automatic real close_abs(input real value);
  return value < 0.0 ? -value : value;
endfunction

// time after the last rising edge of core_clk
function automatic real close_phase(input real time_ps);
  real cycles = (time_ps - close_edge_ps) / close_period_ps;
  return (cycles - $floor(cycles)) * close_period_ps;
endfunction

// into (-period / 2, period / 2]
function automatic real close_fold(input real value);
  return value - $ceil(value / close_period_ps - 0.5) * close_period_ps;
endfunction

task automatic close_core_edges();
  longint first;
  @(posedge dut.core_clk);
  first = $time;
  @(posedge dut.core_clk);
  close_period_ps = real'($time - first);
  close_edge_ps = real'($time);
endtask

// delay of the port's data edges at the pins after the byte slots of the model
function automatic int close_pin_delay(input int port);
  return port < 4 ? mac_a.base_ps + mac_a.skew_ps[2 * port] : mac_b.base_ps + mac_b.skew_ps[2 * port - 8];
endfunction

// The frame that ends first has 581 bytes (five of 100, 71, 10), and its last
// fragment takes it from 9 to 10 cells. The later one has 1,024 bytes (ten of
// 100, 14, 10), and its last fragment adds no cell. Up to 4 bytes are taken
// off the first fragment of port 0, to bring a start onto a unit of its port.
task automatic close_sizes(input bit ends_first, input int trim, output int sizes [$]);
  sizes = {};
  repeat (ends_first ? 5 : 10) sizes.push_back(100);
  sizes[0] -= trim;
  sizes.push_back(ends_first ? 71 : 14);
  sizes.push_back(10);
endtask

function automatic int close_slots(input bit ends_first, input int trim);
  return ends_first ? 581 + 7 * 5 - trim : 1024 + 12 * 5 - trim;
endfunction

// One pair: first_port ends first and later_port offset_ns after it at the
// pins, with the end of the first frame phase_index steps after a rising edge
// of core_clk. Across the devices MAC B is slewed onto the phase and MAC A
// onto the offset. On MAC A alone the offset is whole byte slots plus the pin
// delays, the trim brings the later start onto a unit, and MAC A is slewed
// onto the phase.
task automatic close_pair(input int first_port, input int later_port, input int offset_ns, input int phase_index);
  int     port [2];
  int     frame [2], slots [2], trim, anchor, follower;
  int     sizes [$];
  bit     one_device;
  real    byte_ps [2], start [2], end_ps [2], first_byte [2];
  real    offset_ps, phase_ps, want_ps, anchor_unit, anchor_end, follow_start, shift, error, best_shift, best_error;
  real    reached_ps;
  longint earliest, limit, last_header, out [2];

  port[0] = first_port;
  port[1] = later_port;
  one_device = (first_port < 4) == (later_port < 4);
  anchor = one_device || first_port == 4 ? 0 : 1;
  follower = 1 - anchor;
  phase_ps = CLOSE_PHASE_FIRST_PS + real'(phase_index) * CLOSE_PHASE_STEP_PS;

  hold_all(1'b1);
  if (tb_port_busy(first_port) != 0 || tb_port_busy(later_port) != 0)
    tb_note_error($sformatf("%s: ports %0d and %0d still busy before the pair at %0d ns", scenario, first_port,
                            later_port, offset_ns));
  foreach (port[r]) byte_ps[r] = order_byte_ps(port[r]);
  if (one_device) begin
    real skew = real'(close_pin_delay(later_port) - close_pin_delay(first_port));
    offset_ps = $floor((real'(offset_ns * NS) - skew) / byte_ps[0] + 0.5) * byte_ps[0] + skew;
  end else begin
    offset_ps = real'(offset_ns * NS) + CLOSE_MARGIN_PS;
  end
  want_ps = phase_ps + (anchor == 0 ? 0.0 : offset_ps);

  // trim and slews
  close_core_edges();
  earliest = $time + CLOSE_LEAD_PS;
  anchor_unit = order_unit_after(port[anchor], real'(earliest));
  best_error = 1.0e9;
  best_shift = 0.0;
  trim = 0;
  for (int t = 0; t < 5; t++) begin
    foreach (port[r]) slots[r] = close_slots(r == 0, port[r] == 0 ? t : 0);
    anchor_end = anchor_unit + real'(slots[anchor] - 1) * byte_ps[anchor] +
                 real'(8 * NS + close_pin_delay(port[anchor]));
    shift = close_fold(want_ps - close_phase(anchor_end));
    follow_start = anchor_end + shift + (anchor == 0 ? offset_ps : -offset_ps) -
                   real'(8 * NS + close_pin_delay(port[follower])) - real'(slots[follower] - 1) * byte_ps[follower];

    // on one device the follower's units move with the anchor's
    if (one_device) follow_start -= shift;
    error = order_unit_near(port[follower], follow_start) - follow_start;
    if (close_abs(error) < close_abs(best_error)) begin
      trim = t;
      best_shift = shift;
      best_error = error;
    end
  end
  foreach (port[r]) begin
    close_sizes(r == 0, port[r] == 0 ? trim : 0, sizes);
    order_queue(port[r], sizes, frame[r], slots[r], port[r] == 1 ? 1 : 0);
  end

  fork
    if (port[anchor] < 4) mac_a.slew(best_shift, ORDER_SLEW_PPM);
    else mac_b.slew(best_shift, ORDER_SLEW_PPM);
    if (!one_device) mac_a.slew(-best_error, ORDER_SLEW_PPM);
  join
  #(100 * NS);

  // to within 2 ps
  anchor_unit = order_unit_near(port[anchor], anchor_unit + best_shift);
  for (int pass = 0; pass <= 5; pass++) begin
    anchor_end = anchor_unit + real'(slots[anchor] - 1) * byte_ps[anchor] +
                 real'(8 * NS + close_pin_delay(port[anchor]));
    shift = close_fold(want_ps - close_phase(anchor_end));
    follow_start = anchor_end + (anchor == 0 ? offset_ps : -offset_ps) -
                   real'(8 * NS + close_pin_delay(port[follower])) - real'(slots[follower] - 1) * byte_ps[follower];
    error = order_unit_near(port[follower], follow_start) - follow_start;
    if (pass == 5) break;
    if (close_abs(shift) > 2.0) begin
      if (port[anchor] < 4) mac_a.slew(shift, ORDER_SLEW_PPM);
      else mac_b.slew(shift, ORDER_SLEW_PPM);
    end else if (!one_device && close_abs(error) > 2.0) begin
      mac_a.slew(-error, ORDER_SLEW_PPM);
    end else begin
      break;
    end
    #(100 * NS);
    anchor_unit = order_unit_near(port[anchor], anchor_unit + (close_abs(shift) > 2.0 ? shift : 0.0));
  end
  if (close_abs(shift) > CLOSE_SLACK_PS || close_abs(error) > CLOSE_SLACK_PS)
    tb_note_error($sformatf("%s: pair of ports %0d and %0d at %0d ns %0.3f ns off its phase, %0.3f ns off a unit",
                            scenario, first_port, later_port, offset_ns, shift / 1000.0, error / 1000.0));
  start[anchor] = anchor_unit;
  start[follower] = order_unit_near(port[follower], follow_start);

  if (real'($time) > start[0] - real'(US) || real'($time) > start[1] - real'(US))
    tb_note_error($sformatf("%s: slews ended at %0.3f us, after the start of a frame", scenario,
                            real'($time) / 1.0e6));
  last_header = tb_link_header_ps(0);
  if (real'(last_header) + real'(4 * US + ORDER_IDLE_PS) > start[0] + real'(slots[0] - 1) * byte_ps[0])
    tb_note_error($sformatf("%s: link 0 idle for less than 30 us before the pair", scenario));

  foreach (port[r]) tb_port_release_at(port[r], longint'(start[r]) - 20 * NS);
  limit = earliest + 60 * US;
  while ((tb_frame_out_ps(frame[0]) < 0 || tb_frame_out_ps(frame[1]) < 0) && $time < limit) #(100 * NS);
  #(5 * US);

  // offset and phase at the pins, order and first bytes
  foreach (port[r]) begin
    end_ps[r] = real'(tb_frame_last_ps(frame[r]) + 8 * NS + close_pin_delay(port[r]));
    first_byte[r] = real'(tb_frame_first_byte_ps(frame[r]) - close_pin_delay(port[r]));
    out[r] = tb_frame_out_ps(frame[r]);
  end
  reached_ps = end_ps[1] - end_ps[0];
  $display("%s: port %0d then port %0d, end offset %0d ns asked, %0.3f ns reached, phase %0.3f ns (%0.3f asked); %s",
           scenario, first_port, later_port, offset_ns, reached_ps / 1000.0, close_phase(end_ps[0]) / 1000.0,
           phase_ps / 1000.0, $sformatf("first byte of port %0d %0.3f us, of port %0d %0.3f us, port %0d out first",
                                        first_port, first_byte[0] / 1.0e6, later_port, first_byte[1] / 1.0e6,
                                        out[1] >= 0 && out[1] < out[0] ? later_port : first_port));
  if (out[0] < 0 || out[1] < 0) begin
    tb_note_error($sformatf("%s: a frame of the pair of ports %0d and %0d at %0d ns never left", scenario, first_port,
                            later_port, offset_ns));
    return;
  end
  if (reached_ps < real'(offset_ns * NS) || reached_ps > real'(offset_ns * NS) + CLOSE_SLACK_PS)
    tb_note_error($sformatf("%s: end offset %0.3f ns at the pins, %0d ns asked", scenario, reached_ps / 1000.0,
                            offset_ns));
  if (close_abs(close_fold(close_phase(end_ps[0]) - phase_ps)) > CLOSE_SLACK_PS)
    tb_note_error($sformatf("%s: end of port %0d at %0.3f ns after a core_clk edge, %0.3f ns asked", scenario,
                            first_port, close_phase(end_ps[0]) / 1000.0, phase_ps / 1000.0));
  if (reached_ps < CLOSE_RESOLUTION_PS) return;
  close_checked++;
  if (out[1] < out[0]) begin
    close_inverted++;
    tb_note_error($sformatf("%s: port %0d ended %0.3f ns after port %0d at phase %0.3f ns and left first", scenario,
                            later_port, reached_ps / 1000.0, first_port, close_phase(end_ps[0]) / 1000.0));
  end
endtask

// Lane offsets of ports 0 and 1 as aligned. With bit_late, port 1 must sit
// one bit from port 0 in both lanes, or its pairs did not reach the receiver
// one bit late.
task automatic close_lane_offsets(input bit bit_late);
  logic [5:0] candidate [2];
  candidate[0] = dut.rx_a.g_port[0].port.candidate;
  candidate[1] = dut.rx_a.g_port[1].port.candidate;
  $display("%s: lane offsets %0d and %0d on port 0, %0d and %0d on port 1, nibble skews %0d and %0d", scenario,
           candidate[0][1:0], candidate[0][3:2], candidate[1][1:0], candidate[1][3:2], candidate[0][5:4],
           candidate[1][5:4]);
  if (!bit_late) return;
  for (int lane = 0; lane < 2; lane++)
    if (2'(candidate[1][2 * lane +: 2] - candidate[0][2 * lane +: 2]) inside {2'd0, 2'd2})
      tb_note_error($sformatf("%s: lane %0d of port 1 is not one bit from port 0", scenario, lane));
  if (candidate[1][5:4] != candidate[0][5:4])
    tb_note_error($sformatf("%s: ports 0 and 1 aligned with different nibble skews", scenario));
endtask

// Ports 0 and 4 in both orders at every offset and phase, and ports 0 and 1
// at 8 ns. With bit_late, port 1's two pairs are one bit late at the pins,
// and ports 0 and 1 end 10 ns apart. T-CONTs 0 and 256 and port 1's T-CONT 65
// are on link 0 at quantum 24.
task automatic run_latency_close(input bit bit_late);
  int pairs = bit_late ? CLOSE_PHASES : (2 * $size(CLOSE_OFFSETS_NS) + 1) * CLOSE_PHASES;

  tb_idle_latency_bound(FIRST_BYTE_BOUND_PS);
  tb_idle_latency_frames(pairs);
  mac_a.ppm = CLOSE_PPM_A;
  mac_b.ppm = CLOSE_PPM_B;
  reg_write(32'h1800, int'(tcont_word(0, 4095, 0) | (32'd24 << 16)));
  reg_write(32'h1800 + 65, int'(tcont_word(65, 4095, 0) | (32'd24 << 16)));
  reg_write(32'h1800 + 256, int'(tcont_word(256, 4095, 0) | (32'd24 << 16)));
  check_access_status("quantum of T-CONTs 0, 65 and 256");

  // the first frame of each context is discarded
  foreach (CLOSE_PORTS[i]) begin
    tb_port_setup(CLOSE_PORTS[i], 1000, 5, 100, 1);
    tb_frame_plan(tb_queue_frame(CLOSE_PORTS[i], port_id_of(CLOSE_PORTS[i], CLOSE_PORTS[i] == 1 ? 1 : 0), 65), 65);
  end
  wait_sent(50 * US);
  hold_all(1'b1);
  #(1 * US);
  close_lane_offsets(bit_late);

  if (bit_late) begin
    for (int k = 0; k < CLOSE_PHASES; k++) close_pair(0, 1, 10, k);
  end else begin
    foreach (CLOSE_OFFSETS_NS[i])
      for (int k = 0; k < CLOSE_PHASES; k++) begin
        close_pair(4, 0, CLOSE_OFFSETS_NS[i], k);
        close_pair(0, 4, CLOSE_OFFSETS_NS[i], k);
      end
    for (int k = 0; k < CLOSE_PHASES; k++) close_pair(0, 1, 8, k);
  end

  $display("%s: %0d pairs checked, %0d left in the order they ended, %0d inverted", scenario, close_checked,
           close_checked - close_inverted, close_inverted);
  if (close_checked != pairs)
    tb_note_error($sformatf("%s: %0d of %0d pairs checked", scenario, close_checked, pairs));
endtask

// port 1's pairs are delayed before the first edge, so the port aligns to them at boot
initial begin
  string wanted;
  if ($value$plusargs("scenario=%s", wanted) && wanted == "latency_close_ends_bit_late") begin
    mac_a.skew_ps[2] = CLOSE_BIT_LATE_PS;
    mac_a.skew_ps[3] = CLOSE_BIT_LATE_PS;
  end
end

`TB_SCENARIO("latency_close_ends", run_latency_close(1'b0))
`TB_SCENARIO("latency_close_ends_bit_late", run_latency_close(1'b1))
