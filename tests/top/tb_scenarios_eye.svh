// receive delay training: scenarios of the top-level testbench

localparam int EYE_PRESET [2] = '{11, 29};
localparam int EYE_INSERTION_PS [2] = '{275, 725};
localparam int EYE_TAP_PS = 25;
localparam int EYE_BIT_PS = 2000;

// The jitter bound stands for everything that narrows the eye in the receive
// budget (pin window, duty cycle, jitter), so an eye is 1,100 ps wide as the
// budget predicts. The guard covers the 1 ps rounding of edges and samples.
localparam int EYE_JITTER_PS = 450;
localparam int EYE_GUARD_PS = 50;

localparam int RX_TAP = 32'h0020, RX_SWEEP_A = 32'h0030, RX_SWEEP_B = 32'h0031, RX_SWEEP_STATUS = 32'h0032;
localparam int EYE_MAP = 32'h0200;

// Sweep dwell of the scenarios (+eye_dwell), and an error added to every skew
// the reference predicts from (+eye_skew_error), to see the compare fail.
int eye_dwell = 128;
int eye_skew_error = 0;

bit eye_feeding = 1'b0;
int eye_feed_mask = 0;

logic [7:0] eye_map [2][128];
int         eye_tap [2][8];
bit         eye_found [2][8];
real        eye_centre [2][8];

// model figures

function automatic int eye_skew(input int device, input int pair);
  return device ? mac_b.skew_ps[pair] : mac_a.skew_ps[pair];
endfunction

function automatic int eye_jitter(input int device);
  return device ? mac_b.jitter_ps : mac_a.jitter_ps;
endfunction

// Distance from the sample at tap t to the nearest nominal data edge. The
// clock edge lies half a bit plus the insertion delay after the data edge at
// the pins, and the tap delays the data by 25 ps each.
function automatic int edge_distance(input int device, input int tap, input int skew);
  int phase = (EYE_BIT_PS / 2 + EYE_INSERTION_PS[device] - EYE_TAP_PS * tap - skew) % EYE_BIT_PS;
  if (phase < 0) phase += EYE_BIT_PS;
  return phase < EYE_BIT_PS / 2 ? phase : EYE_BIT_PS - phase;
endfunction

// 1 clean for sure, 0 an error for sure, -1 either. A sample within a quarter
// of the jitter bound of an edge is wrong on at least 3 edges in 8, and a
// dwell of 128 cycles crosses over 250 edges of either lane.
function automatic int predicted_clean(input int device, input int tap, input int skew, input int jitter);
  int distance = edge_distance(device, tap, skew);
  if (distance > jitter + EYE_GUARD_PS) return 1;
  if (jitter >= 100 && distance < jitter / 4) return 0;
  return -1;
endfunction

// Nominal eye centres lie where the sample is half a bit from both edges, at
// (insertion - skew) / 25 plus whole bits. The nearest to the preset within
// -4 to 131 wins, the lower on a tie, as the bring-up rule chooses.
function automatic real predicted_centre(input int device, input int skew);
  real base = real'(EYE_INSERTION_PS[device] - skew) / real'(EYE_TAP_PS);
  real best = 1.0e9;
  for (int m = -3; m <= 3; m++) begin
    real centre = base + 80.0 * m;
    real preset = real'(EYE_PRESET[device]);
    if (centre < -4.0 || centre > 131.0) continue;
    if ((centre - preset) ** 2 < (best - preset) ** 2) best = centre;
  end
  return best;
endfunction

// MAC model

task automatic eye_board(input int jitter, input int base);
  mac_a.jitter_ps = jitter;
  mac_b.jitter_ps = jitter;
  mac_a.base_ps = base;
  mac_b.base_ps = base;
endtask

task automatic eye_skews(input int device, input int skews [8]);
  for (int k = 0; k < 8; k++)
    if (device == 0) mac_a.skew_ps[k] = skews[k];
    else mac_b.skew_ps[k] = skews[k];
endtask

// Idle-only mode of the MAC on the ports of the mask, waited for until every
// such port sends only idle frames.
task automatic eye_idle(input int port_mask, input bit on);
  bit pending = 1'b1;
  longint limit = $time + 200 * US;
  for (int p = 0; p < 8; p++)
    if ((port_mask >> p) & 1) begin
      if (p < 4) mac_a.idle_only[p] = on;
      else mac_b.idle_only[p - 4] = on;
    end
  while (pending && $time < limit) begin
    pending = 1'b0;
    for (int p = 0; p < 8; p++)
      if ((port_mask >> p) & 1)
        if ((p < 4 ? mac_a.idle_now[p] : mac_b.idle_now[p - 4]) != on) pending = 1'b1;
    if (pending) #(40 * NS);
  end
  if (pending) tb_note_error($sformatf("MAC idle-only mode %0d not taken on ports %02x", on, port_mask));
endtask

// sweeps over SPI

task automatic sweep_start(input int device, input int pair_mask, input int dwell);
  reg_write(device ? RX_SWEEP_B : RX_SWEEP_A, (dwell << 16) | (pair_mask & 8'hFF));
endtask

// Waits until the device's sweep is no longer running, and returns the status bits of the device.
task automatic sweep_wait(input int device, input longint timeout_ps, output logic [2:0] bits);
  logic [31:0] value;
  longint limit = $time + timeout_ps;
  do begin
    #(5 * US);
    read_value(RX_SWEEP_STATUS, value);
    bits = device ? value[6:4] : value[2:0];
  end while (bits[0] && $time < limit);
  if (bits[0]) tb_note_error($sformatf("MAC %s sweep still running after %0d us", device ? "B" : "A", timeout_ps / US));
endtask

task automatic read_map(input int device);
  logic [31:0] value;
  for (int t = 0; t < 128; t++) begin
    read_value(EYE_MAP + 128 * device + t, value);
    if (value[31:8] != 0)
      tb_note_error($sformatf("map word %04x reads %08x, bits 31:8 set", EYE_MAP + 128 * device + t, value));
    eye_map[device][t] = value[7:0];
  end
endtask

// Map words read 0 while the device's sweep runs. A word counts only when
// RX_SWEEP_STATUS, read after it, still shows the sweep running.
task automatic expect_map_zero_running(input int device, input int least);
  logic [31:0] word, value;
  int          checked = 0;
  for (int t = 0; t < 128; t += 5) begin
    read_value(EYE_MAP + 128 * device + t, word);
    read_value(RX_SWEEP_STATUS, value);
    if (!(device ? value[4] : value[0])) break;
    checked++;
    if (word != 0)
      tb_note_error($sformatf("map of MAC %s while its sweep runs: %04x reads %08x", device ? "B" : "A",
                              EYE_MAP + 128 * device + t, word));
  end
  $display("eye: %0d map words of MAC %s read while its sweep ran", checked, device ? "B" : "A");
  if (checked < least)
    tb_note_error($sformatf("only %0d map words of MAC %s read while its sweep ran", checked, device ? "B" : "A"));
endtask

// Map words read 0 while a device has no done sweep.
task automatic expect_map_zero(input int device, input string what);
  for (int t = 0; t < 128; t += 9) expect_read(EYE_MAP + 128 * device + t, 0, '1, what);
  expect_read(EYE_MAP + 128 * device + 127, 0, '1, what);
endtask

function automatic string map_text(input int device, input int pair);
  string text = "";
  for (int t = 0; t < 128; t++) text = {text, eye_map[device][t][pair] ? "C" : "x"};
  return text;
endfunction

function automatic string prediction_text(input int device, input int pair, input int skew_error);
  string text = "";
  for (int t = 0; t < 128; t++)
    case (predicted_clean(device, t, eye_skew(device, pair) + skew_error, eye_jitter(device)))
      1: text = {text, "C"};
      0: text = {text, "x"};
      default: text = {text, "."};
    endcase
  return text;
endfunction

// Taps of a pair that contradict the prediction made with the given skew error
function automatic int map_mismatches(input int device, input int pair, input int skew_error);
  int count = 0;
  for (int t = 0; t < 128; t++) begin
    int want = predicted_clean(device, t, eye_skew(device, pair) + skew_error, eye_jitter(device));
    if (want >= 0 && int'(eye_map[device][t][pair]) != want) count++;
  end
  return count;
endfunction

// Every swept pair against the prediction, pairs outside the sweep read 0.
// The same map against a prediction 300 ps off must disagree, which shows
// that the compare can fail.
task automatic check_map(input int device, input int pair_mask);
  for (int k = 0; k < 8; k++) begin
    if (!((pair_mask >> k) & 1)) begin
      for (int t = 0; t < 128; t++)
        if (eye_map[device][t][k]) begin
          tb_note_error($sformatf("MAC %s pair %0d outside the sweep reads clean at tap %0d", device ? "B" : "A", k, t));
          break;
        end
      continue;
    end
    $display("eye MAC %s pair %0d skew %0d ps map  %s", device ? "B" : "A", k, eye_skew(device, k), map_text(device, k));
    $display("eye MAC %s pair %0d predicted       %s", device ? "B" : "A", k, prediction_text(device, k, eye_skew_error));
    if (map_mismatches(device, k, eye_skew_error) != 0)
      tb_note_error($sformatf("eye map: MAC %s pair %0d differs from the prediction at %0d taps", device ? "B" : "A",
                              k, map_mismatches(device, k, eye_skew_error)));
    if (map_mismatches(device, k, eye_skew_error + 300) == 0)
      tb_note_error($sformatf("eye map: MAC %s pair %0d also matches a prediction 300 ps off", device ? "B" : "A", k));
  end
endtask

// Centering rule of the bring-up document: runs of 8 taps or more, at most
// three; the bit width as the mean of the differences of matching edges of
// neighbouring runs, within 60 to 110 taps (else the device's mean, else the
// largest of 80 and the gap plus the longer run of each pair with one gap
// between two cut runs); cut runs completed across the gap; the centre
// nearest the preset within -4 to 131, the lower on a tie; rounded with a
// half towards the preset.
task automatic centre_pairs(input int device, input int pair_mask);
  int  run_start [8][4], run_end [8][4], runs [8];
  real width [8];
  bit  own_width [8];
  real width_sum = 0.0, device_width = 80.0, bound = 80.0;
  int  width_count = 0;
  int  preset = EYE_PRESET[device];

  for (int k = 0; k < 8; k++) begin
    int t = 0;
    runs[k] = 0;
    own_width[k] = 1'b0;
    eye_found[device][k] = 1'b0;
    if (!((pair_mask >> k) & 1)) continue;
    while (t < 128) begin
      if (eye_map[device][t][k]) begin
        int first = t;
        while (t < 128 && eye_map[device][t][k]) t++;
        if (t - first >= 8) begin
          if (runs[k] < 4) begin
            run_start[k][runs[k]] = first;
            run_end[k][runs[k]] = t - 1;
          end
          runs[k]++;
        end
      end else begin
        t++;
      end
    end
    if (runs[k] > 3) begin
      runs[k] = 0;
      continue;
    end
    begin
      real sum = 0.0;
      int  figures = 0;
      for (int i = 0; i + 1 < runs[k]; i++) begin
        if (run_start[k][i] > 0) begin
          sum += real'(run_start[k][i + 1] - run_start[k][i]);
          figures++;
        end
        if (run_end[k][i + 1] < 127) begin
          sum += real'(run_end[k][i + 1] - run_end[k][i]);
          figures++;
        end
      end
      if (figures > 0) begin
        width[k] = sum / real'(figures);
        if (width[k] < 60.0 || width[k] > 110.0) runs[k] = 0;
        else begin
          own_width[k] = 1'b1;
          width_sum += width[k];
          width_count++;
        end
      end
    end
    if (runs[k] == 2 && run_start[k][0] == 0 && run_end[k][1] == 127) begin
      int gap = run_start[k][1] - run_end[k][0] - 1;
      int longer = run_end[k][0] + 1 > 128 - run_start[k][1] ? run_end[k][0] + 1 : 128 - run_start[k][1];
      if (real'(gap + longer) > bound) bound = real'(gap + longer);
    end
  end
  device_width = width_count > 0 ? width_sum / real'(width_count) : bound;

  for (int k = 0; k < 8; k++) begin
    real best = 1.0e9;
    real bit_width = own_width[k] ? width[k] : device_width;
    real rounded;
    if (!((pair_mask >> k) & 1)) continue;
    for (int i = 0; i < runs[k]; i++) begin
      real first = real'(run_start[k][i]);
      real last = real'(run_end[k][i]);
      real centre;
      if (run_start[k][i] == 0 && run_end[k][i] == 127) continue;
      if (run_start[k][i] == 0) begin
        if (i + 1 >= runs[k]) continue;
        first = real'(run_start[k][i + 1]) - bit_width;
      end
      if (run_end[k][i] == 127) begin
        if (i == 0) continue;
        last = real'(run_end[k][i - 1]) + bit_width;
      end
      centre = (first + last) / 2.0;
      if (centre < -4.0 || centre > 131.0) continue;
      if ((centre - preset) ** 2 < (best - preset) ** 2) best = centre;
    end
    if (best > 1.0e8) continue;
    eye_found[device][k] = 1'b1;
    eye_centre[device][k] = best;
    rounded = $floor(best + 0.5);
    if (best - $floor(best) == 0.5 && best > real'(preset)) rounded = $floor(best);
    eye_tap[device][k] = rounded < 0.0 ? 0 : rounded > 127.0 ? 127 : int'(rounded);
  end
endtask

// The chosen tap lies within two taps of the predicted centre, clamped to the delay line.
task automatic check_centres(input int device, input int pair_mask);
  for (int k = 0; k < 8; k++) begin
    real want;
    if (!((pair_mask >> k) & 1)) continue;
    want = predicted_centre(device, eye_skew(device, k) + eye_skew_error);
    if (want < 0.0) want = 0.0;
    if (want > 127.0) want = 127.0;
    if (!eye_found[device][k]) begin
      tb_note_error($sformatf("centering: MAC %s pair %0d has no eye", device ? "B" : "A", k));
      continue;
    end
    $display("eye MAC %s pair %0d: centre %0.1f, tap %0d, predicted centre %0.1f", device ? "B" : "A", k,
             eye_centre[device][k], eye_tap[device][k], want);
    if ((real'(eye_tap[device][k]) - want) ** 2 > 4.0)
      tb_note_error($sformatf("centering: MAC %s pair %0d at tap %0d, the nearer eye's centre is %0.1f",
                              device ? "B" : "A", k, eye_tap[device][k], want));
  end
endtask

task automatic write_taps(input int device, input int pair_mask);
  for (int k = 0; k < 8; k++)
    if (((pair_mask >> k) & 1) && eye_found[device][k]) reg_write(RX_TAP + 8 * device + k, 32'h80 | eye_tap[device][k]);
endtask

// The whole bring-up of one device: sweep, maps, taps, and SYNC again.
task automatic eye_bring_up(input int device, input int pair_mask, input int dwell);
  logic [2:0] bits;
  int port_mask = 0;
  for (int k = 0; k < 8; k++)
    if ((pair_mask >> k) & 1) port_mask |= 1 << (4 * device + k / 2);
  sweep_start(device, pair_mask, dwell);
  sweep_wait(device, longint'(128) * (dwell + 200) * 8 * NS + 200 * US, bits);
  if (bits != 3'b010) tb_note_error($sformatf("MAC %s sweep ended with status %03b", device ? "B" : "A", bits));
  read_map(device);
  check_map(device, pair_mask);
  centre_pairs(device, pair_mask);
  check_centres(device, pair_mask);
  write_taps(device, pair_mask);
  wait_ports_sync(port_mask, 400 * US);
endtask

task automatic wait_ports_sync(input int port_mask, input longint timeout_ps);
  logic [31:0] value;
  longint limit = $time + timeout_ps;
  do begin
    #(2 * US);
    read_value(32'h0004, value);
  end while ((value[10:3] & port_mask[7:0]) != port_mask[7:0] && $time < limit);
  if ((value[10:3] & port_mask[7:0]) != port_mask[7:0])
    tb_note_error($sformatf("ports %02x not in SYNC after the training (STATUS %08x)", port_mask, value));
endtask

// The hold of a sweep or a tap move writes a resync record on a port in SYNC,
// which advances its epoch, so the next frame of every context of the port is
// discarded. The scenarios keep such ports idle around it, and the reference
// takes the advance at this instant.
task automatic eye_resync(input int port_mask);
  tb_port_event(EV_RESYNC, port_mask, $time, 0, $time);
endtask

function automatic int ports_of(input int device, input int pair_mask);
  int mask = 0;
  for (int k = 0; k < 8; k++)
    if ((pair_mask >> k) & 1) mask |= 1 << (4 * device + k / 2);
  return mask;
endfunction

// DELAYF tap of a pair, read in the simulation model
function automatic int delay_tap(input int device, input int pair);
  case (8 * device + pair)
    0: return dut.rx_a_gear.g_delay[0].shift.tap;
    1: return dut.rx_a_gear.g_delay[1].shift.tap;
    2: return dut.rx_a_gear.g_delay[2].shift.tap;
    3: return dut.rx_a_gear.g_delay[3].shift.tap;
    4: return dut.rx_a_gear.g_delay[4].shift.tap;
    5: return dut.rx_a_gear.g_delay[5].shift.tap;
    6: return dut.rx_a_gear.g_delay[6].shift.tap;
    7: return dut.rx_a_gear.g_delay[7].shift.tap;
    8: return dut.rx_b_gear.g_delay[0].shift.tap;
    9: return dut.rx_b_gear.g_delay[1].shift.tap;
    10: return dut.rx_b_gear.g_delay[2].shift.tap;
    11: return dut.rx_b_gear.g_delay[3].shift.tap;
    12: return dut.rx_b_gear.g_delay[4].shift.tap;
    13: return dut.rx_b_gear.g_delay[5].shift.tap;
    14: return dut.rx_b_gear.g_delay[6].shift.tap;
    15: return dut.rx_b_gear.g_delay[7].shift.tap;
    default: return -1;
  endcase
endfunction

// Tap of each DELAYF, read in the model, against the register or the preset
task automatic check_delay_taps(input string what, input int want [2][8]);
  for (int d = 0; d < 2; d++)
    for (int k = 0; k < 8; k++)
      if (delay_tap(d, k) != want[d][k])
        tb_note_error($sformatf("%s: MAC %s pair %0d DELAYF at tap %0d, %0d expected", what, d ? "B" : "A", k,
                                delay_tap(d, k), want[d][k]));
endtask

// Every pair at the tap its register names, or at its preset
task automatic expected_taps(output int want [2][8]);
  logic [31:0] value;
  for (int d = 0; d < 2; d++)
    for (int k = 0; k < 8; k++) begin
      read_value(RX_TAP + 8 * d + k, value);
      want[d][k] = value[7] ? int'(value[6:0]) : EYE_PRESET[d];
    end
endtask

// Header FIFO peaks of the ports in the mask, over the whole run so far
task automatic check_header_peaks(input int port_mask, input int limit);
  int peak [8];
  peak[0] = dut.rx_a.g_port[0].hdr_fifo.fifo_monitor.peak;
  peak[1] = dut.rx_a.g_port[1].hdr_fifo.fifo_monitor.peak;
  peak[2] = dut.rx_a.g_port[2].hdr_fifo.fifo_monitor.peak;
  peak[3] = dut.rx_a.g_port[3].hdr_fifo.fifo_monitor.peak;
  peak[4] = dut.rx_b.g_port[0].hdr_fifo.fifo_monitor.peak;
  peak[5] = dut.rx_b.g_port[1].hdr_fifo.fifo_monitor.peak;
  peak[6] = dut.rx_b.g_port[2].hdr_fifo.fifo_monitor.peak;
  peak[7] = dut.rx_b.g_port[3].hdr_fifo.fifo_monitor.peak;
  for (int p = 0; p < 8; p++)
    if ((port_mask >> p) & 1) begin
      $display("eye: port %0d header FIFO peak %0d", p, peak[p]);
      if (peak[p] > limit) tb_note_error($sformatf("port %0d: header FIFO peak %0d, at most %0d expected", p, peak[p], limit));
    end
endtask

// Keeps six frames queued on every port of the mask until eye_feeding falls.
task automatic eye_feed(input int port_mask);
  eye_feed_mask = port_mask;
  eye_feeding = 1'b1;
  fork
    while (eye_feeding) begin
      for (int p = 0; p < 8; p++)
        if ((eye_feed_mask >> p) & 1)
          while (tb_port_busy(p) < 6) queue_random(p, 1, 64, 600);
      #(1 * US);
    end
  join_none
endtask

// The first frame of a context after its port's epoch advanced is
// discarded, so the second one is timed, from its last fragment at the pins
// to its header on the link.
task automatic first_frame_latency(input int port, input int k, output longint latency_ps);
  int     port_id = port_id_of(port, k);
  int     link = link_of_tcont(tcont_of(port, k));
  int     earlier = tb_received_from(port, port_id);
  int     frame;
  longint limit = $time + 100 * US;
  void'(tb_queue_frame(port, port_id, 64));
  frame = tb_queue_frame(port, port_id, 200);
  while (tb_received_from(port, port_id) == earlier && $time < limit) #(8 * NS);
  if (tb_received_from(port, port_id) == earlier) begin
    tb_note_error($sformatf("port %0d: no frame arrived after the training", port));
    latency_ps = -1;
  end else begin
    latency_ps = tb_link_header_ps(link) - tb_frame_last_ps(frame);
  end
endtask

// Both devices swept at once with eight pairs each, both with a pair of two
// eyes, then trained over SPI by the bring-up rule, and traffic on all ports.
task automatic run_eye_scan();
  logic [2:0]  bits_a, bits_b;
  logic [31:0] value;
  int          want [2][8];
  longint      latency;

  setup_all(600, 8, 60, 3);
  queue_all(8, 64, 300);
  wait_sent(300 * US);
  wait_quiet(5 * US, 100 * US);

  // nothing trained yet: every pair at its preset, maps read 0
  for (int d = 0; d < 2; d++)
    for (int k = 0; k < 8; k++) want[d][k] = EYE_PRESET[d];
  check_delay_taps("before the sweep", want);
  expect_map_zero(0, "map of MAC A before any sweep");
  expect_map_zero(1, "map of MAC B before any sweep");
  expect_read(RX_SWEEP_STATUS, 0, '1, "RX_SWEEP_STATUS before any sweep");

  eye_idle(8'hFF, 1'b1);
  clear_irq();
  sweep_start(0, 8'hFF, eye_dwell);
  sweep_start(1, 8'hFF, eye_dwell);
  eye_resync(8'hFF);

  // both running; a second start is ignored; maps read 0 until done
  expect_read(RX_SWEEP_STATUS, 32'h11, '1, "RX_SWEEP_STATUS with both sweeps running");
  sweep_start(0, 8'h03, 7);
  expect_read(RX_SWEEP_A, (eye_dwell << 16) | 8'hFF, '1, "RX_SWEEP_A after a start during its sweep");
  expect_read(RX_SWEEP_STATUS, 32'h11, '1, "RX_SWEEP_STATUS after a start during a sweep");
  expect_map_zero_running(0, 4);

  // a tap written during the sweep moves in the batch at the sweep's end
  reg_write(RX_TAP + 8 + 6, 32'h80 | 40);
  expect_read(RX_TAP + 8 + 6, 32'h80 | 40, '1, "RX_TAP[14] written during the sweep of MAC B");

  sweep_wait(0, longint'(128) * (eye_dwell + 200) * 8 * NS + 300 * US, bits_a);
  sweep_wait(1, 200 * US, bits_b);
  if (bits_a != 3'b010 || bits_b != 3'b010)
    tb_note_error($sformatf("sweeps ended with status %03b (MAC A) and %03b (MAC B), done expected", bits_a, bits_b));
  expect_irq(16'h0C00, 16'h0000, "IRQ_STATUS after both sweeps");

  // every pair back at its register: presets, and the tap written meanwhile
  #(10 * US);
  want[1][6] = 40;
  check_delay_taps("after the sweeps", want);

  for (int d = 0; d < 2; d++) begin
    read_map(d);
    check_map(d, 8'hFF);
    centre_pairs(d, 8'hFF);
    check_centres(d, 8'hFF);
  end

  // taps of both devices in one write frame
  begin
    logic [31:0] words [] = new[16];
    for (int d = 0; d < 2; d++)
      for (int k = 0; k < 8; k++) words[8 * d + k] = eye_found[d][k] ? 32'h80 | eye_tap[d][k] : 32'h0;
    reg_write_burst(RX_TAP, words);
  end
  eye_resync(8'hFF);
  wait_ports_sync(8'hFF, 400 * US);
  expected_taps(want);
  check_delay_taps("after the training", want);
  for (int d = 0; d < 2; d++)
    for (int k = 0; k < 8; k++)
      if (want[d][k] != eye_tap[d][k])
        tb_note_error($sformatf("RX_TAP of MAC %s pair %0d does not read back the trained tap", d ? "B" : "A", k));

  // the MAC resumes at once: the first frame on port 2, then traffic on every port
  eye_idle(8'hFF, 1'b0);
  first_frame_latency(2, 0, latency);
  $display("eye: first frame after the training, %0d ns from its last fragment to its header out", latency / NS);
  if (latency > 2 * US) tb_note_error($sformatf("first frame after the training took %0d ns", latency / NS));
  latency_limit_ps = 2 * US;
  queue_all(12, 64, 400);
  wait_sent(400 * US);
  check_header_peaks(8'hFF, 8);
endtask

// Pair 5 of MAC B (port 6, lane 1) moved so that its preset samples on the
// bit edge. Untrained, port 6 never reaches SYNC and carries none of its
// frames, and no counter moves for them; after the bring-up it carries
// traffic like the others.
task automatic run_eye_skewed_out();
  logic [31:0] value;
  longint      down_from = -1, down_to = -1, read_start;
  int          frames [$];
  int          arrived = 0;
  bit          seen_sync = 1'b0;
  int          want [2][8];

  setup_all(600, 8, 60, 3);
  queue_all(6, 64, 300);
  wait_sent(300 * US);
  wait_quiet(5 * US, 100 * US);

  // the edge moves onto the preset while port 6 is idle
  clear_irq();
  mac_b.skew_ps[5] = EYE_BIT_PS / 2;
  eye_resync(8'h40);
  #(20 * US);
  expect_irq(16'h0008, 16'h0000, "IRQ_STATUS after port 6 lost SYNC");

  // half one: frames on port 6 and the others, STATUS polled throughout, the
  // first frame well inside the stretch
  read_start = $time;
  read_value(32'h0004, value);
  if (value[3 + 6]) tb_note_error("port 6 reads SYNC with its pair on the bit edge");
  down_from = read_start;
  #(2 * US);
  for (int k = 0; k < CONTEXTS_PER_PORT; k++) arrived -= tb_received_from(6, port_id_of(6, k));
  for (int i = 0; i < 12; i++) frames.push_back(tb_queue_frame(6, port_id_of(6, i % CONTEXTS_PER_PORT), 64 + 40 * i));
  for (int p = 0; p < 8; p++)
    if (p != 6) queue_random(p, 6, 64, 300);
  while (generators_busy()) begin
    read_start = $time;
    read_value(32'h0004, value);
    if (value[3 + 6]) seen_sync = 1'b1;
    else begin
      if (down_from < 0) down_from = read_start;
      down_to = $time;
    end
  end
  #(5 * US);
  read_value(32'h0004, value);
  if (value[3 + 6]) seen_sync = 1'b1;
  down_to = $time;
  if (seen_sync) tb_note_error("port 6 read SYNC with its pair on the bit edge");
  tb_port_lost(6, down_from, down_to);
  wait_quiet(10 * US, 200 * US);
  for (int k = 0; k < CONTEXTS_PER_PORT; k++) arrived += tb_received_from(6, port_id_of(6, k));
  $display("eye: port 6 untrained, %0d of %0d frames arrived, SYNC never seen: %0d", arrived, frames.size(), !seen_sync);
  if (arrived != 0) tb_note_error($sformatf("port 6 carried %0d frames with its pair on the bit edge", arrived));

  // half two: the bring-up of port 6 alone, the other MAC B ports keep their traffic
  eye_idle(8'h40, 1'b1);
  for (int p = 0; p < 8; p++)
    if (p != 6) queue_random(p, 6, 64, 300);
  eye_resync(8'h40);
  eye_bring_up(1, 8'h30, eye_dwell);
  eye_resync(8'h40);
  expected_taps(want);
  check_delay_taps("port 6 trained", want);
  wait_sent(300 * US);

  eye_idle(8'h40, 1'b0);
  arrived = 0;
  for (int k = 0; k < CONTEXTS_PER_PORT; k++) begin
    arrived -= tb_received_from(6, port_id_of(6, k));
    void'(tb_queue_frame(6, port_id_of(6, k), 64));
  end
  queue_all(10, 64, 400);
  wait_sent(400 * US);
  wait_quiet(10 * US, 200 * US);
  for (int k = 0; k < CONTEXTS_PER_PORT; k++) arrived += tb_received_from(6, port_id_of(6, k));
  $display("eye: port 6 trained, %0d of 10 frames arrived after the first frame of each context", arrived);
  if (arrived != 10) tb_note_error($sformatf("port 6 trained: %0d frames arrived, 10 expected", arrived));
endtask

// A sweep of ports 0 and 1 of MAC A while the other six ports run at 750 Mb/s,
// the taps trained, then a second sweep that a clock loss of MAC A ends, a
// start while MAC A is down, and every pair back at its tap or preset.
task automatic run_eye_during_traffic();
  logic [2:0]  bits;
  logic [31:0] value;
  longint      start;
  int          want [2][8];

  setup_all(750, 8, 120, 3);
  eye_idle(8'h03, 1'b1);
  eye_feed(8'hFC);

  // sweep with the six ports at full rate
  #(20 * US);
  clear_irq();
  eye_resync(8'h03);
  eye_bring_up(0, 8'h0F, eye_dwell);
  eye_resync(8'h03);
  expected_taps(want);
  check_delay_taps("ports 0 and 1 trained under traffic", want);
  expect_irq(16'h0400, 16'h0800, "IRQ_STATUS after the sweep of MAC A");

  // a second sweep, ended by a clock loss of MAC A a third of the way through
  clear_irq();
  eye_resync(8'h03);
  sweep_start(0, 8'h0F, eye_dwell);
  #(longint'(43) * (eye_dwell + 24) * 8 * NS);
  expect_read(RX_SWEEP_STATUS, 32'h01, '1, "RX_SWEEP_STATUS in the second sweep");
  start = $time;
  mac_a.stop();
  #(5 * US);
  expect_read(RX_SWEEP_STATUS, 32'h04, '1, "RX_SWEEP_STATUS after MAC A's clock stopped");
  expect_map_zero(0, "map of MAC A after an aborted sweep");

  // a start while the device is down ends at once
  clear_irq();
  sweep_start(0, 8'h0F, eye_dwell);
  #(2 * US);
  expect_read(RX_SWEEP_STATUS, 32'h04, '1, "RX_SWEEP_STATUS after a start with MAC A down");
  expect_irq(16'h0400, 16'h0800, "IRQ_STATUS after a start with MAC A down");
  #(5 * US);
  mac_a.restart(1234);
  device_outage(8'h0F, EV_DEVICE, start, 2 * US, 4'b0011);
  wait_ports_sync(8'h0F, 400 * US);
  eye_resync(8'h03);

  // trained pairs back at their taps, every other pair at its preset (DR-33)
  #(10 * US);
  check_delay_taps("after the clock of MAC A returned", want);

  eye_feeding = 1'b0;
  eye_idle(8'h03, 1'b0);
  for (int p = 0; p < 2; p++)
    for (int k = 0; k < CONTEXTS_PER_PORT; k++) void'(tb_queue_frame(p, port_id_of(p, k), 64));
  queue_random(0, 8, 64, 400);
  queue_random(1, 8, 64, 400);
  wait_sent(400 * US);
endtask

// sweeps that meet a reset or a write of the other device

localparam int IRQ_STATUS = 32'h0005, IRQ_MASK = 32'h0006;

// irq_n at the pin: every edge is counted and the last one timed
int     irq_edges = 0, irq_edges_checked = 0;
longint irq_edge_ps = -1;
bit     irq_watching = 1'b0;

task automatic irq_watch();
  if (irq_watching) return;
  irq_watching = 1'b1;
  irq_edges_checked = irq_edges;
  fork
    forever begin
      @(irq_n);
      irq_edges++;
      irq_edge_ps = $time;
    end
  join_none
endtask

// irq_n must be at the level given and have changed exactly the given number
// of times since the last check, the last time between from_ps and until_ps.
task automatic expect_irq_pin(input logic level, input int edges, input longint from_ps, input longint until_ps,
                              input string what);
  #(200 * NS);
  if (irq_n !== level) tb_note_error($sformatf("%s: irq_n %b, %b expected", what, irq_n, level));
  if (irq_edges - irq_edges_checked != edges)
    tb_note_error($sformatf("%s: irq_n changed %0d times, %0d expected", what, irq_edges - irq_edges_checked, edges));
  else if (edges > 0 && (irq_edge_ps < from_ps || irq_edge_ps > until_ps))
    tb_note_error($sformatf("%s: irq_n changed at %0d ns, outside %0d to %0d ns", what, irq_edge_ps / NS,
                            from_ps / NS, until_ps / NS));
  irq_edges_checked = irq_edges;
endtask

// A write of IRQ_MASK or IRQ_STATUS, and irq_n within 500 ns of its last SCLK edge
task automatic irq_write(input int address, input int data, input logic level, input int edges, input string what);
  longint written;
  reg_write(address, data);
  written = spi.last_rise_ps;
  expect_irq_pin(level, edges, written, written + 500 * NS, what);
endtask

// From a sweep bit set and masked alone, with irq_n low: irq_n follows the
// mask, and a one written to the bit clears it.
task automatic sweep_irq_walk(input int index);
  int    mask = 1 << index;
  string name = $sformatf("IRQ_STATUS bit %0d", index);
  irq_write(IRQ_MASK, 0, 1'b1, 1, {name, " set, mask cleared"});
  irq_write(IRQ_MASK, mask, 1'b0, 1, {name, " set, mask set again"});
  irq_write(IRQ_STATUS, 16'hFFFF & ~mask, 1'b0, 0, {name, " set, every other bit cleared"});
  expect_irq(16'(mask), 16'h0000, {name, " after the other bits were cleared"});
  irq_write(IRQ_STATUS, mask, 1'b1, 1, {name, " cleared"});
  expect_irq(16'h0000, 16'(mask), {name, " after its clear"});
  irq_write(IRQ_MASK, 0, 1'b1, 0, {name, " clear, mask cleared"});
endtask

// Reads RX_SWEEP_STATUS back to back until the device's sweep has ended.
// running_ps is the start of the last read that still showed it running, or
// from_ps if none did, and ended_ps the end of the first read that did not.
task automatic sweep_poll(input int device, input longint from_ps, input longint timeout_ps, output logic [2:0] bits,
                          output longint running_ps, output longint ended_ps);
  logic [31:0] value;
  longint      limit = $time + timeout_ps;
  longint      read_start;
  running_ps = from_ps;
  do begin
    read_start = $time;
    read_value(RX_SWEEP_STATUS, value);
    bits = device ? value[6:4] : value[2:0];
    if (bits[0]) running_ps = read_start;
  end while (bits[0] && $time < limit);
  ended_ps = $time;
  if (bits[0]) tb_note_error($sformatf("MAC %s sweep still running after %0d us", device ? "B" : "A", timeout_ps / US));
endtask

// Pairs of the mask set to the eye centre that their skew predicts, without a sweep
task automatic train_at_centres(input int device, input int pair_mask);
  for (int k = 0; k < 8; k++)
    if ((pair_mask >> k) & 1) reg_write(RX_TAP + 8 * device + k, 32'h80 | centre_tap(device, k));
  eye_resync(ports_of(device, pair_mask));
  wait_ports_sync(ports_of(device, pair_mask), 400 * US);
endtask

function automatic int centre_tap(input int device, input int pair);
  real centre = predicted_centre(device, eye_skew(device, pair));
  int  tap = int'($floor(centre + 0.5));
  return tap < 0 ? 0 : tap > 127 ? 127 : tap;
endfunction

// Swept pairs away from the taps they return to, so that the restore is
// seen. The taps are given, because reading all 16 registers takes 125 us.
task automatic expect_swept_away(input int device, input int pair_mask, input int want [2][8]);
  int away = 0;
  for (int k = 0; k < 8; k++)
    if (((pair_mask >> k) & 1) && delay_tap(device, k) != want[device][k]) away++;
  $display("eye: MAC %s in its sweep at tap %0d, %0d swept pairs away from their taps", device ? "B" : "A",
           delay_tap(device, 0), away);
  if (away == 0) tb_note_error($sformatf("MAC %s: no swept pair away from its tap in the sweep", device ? "B" : "A"));
endtask

// Frames on the ports of the mask after their epoch advanced: the first of
// each context is discarded, and every one of the next count per port must arrive.
task automatic expect_ports_carry(input int port_mask, input int count);
  int arrived = 0;
  for (int p = 0; p < 8; p++)
    if ((port_mask >> p) & 1)
      for (int k = 0; k < CONTEXTS_PER_PORT; k++) begin
        arrived -= tb_received_from(p, port_id_of(p, k));
        void'(tb_queue_frame(p, port_id_of(p, k), 64));
      end
  for (int p = 0; p < 8; p++)
    if ((port_mask >> p) & 1) queue_random(p, count, 64, 400);
  wait_sent(400 * US);
  wait_quiet(10 * US, 200 * US);
  for (int p = 0; p < 8; p++)
    if ((port_mask >> p) & 1)
      for (int k = 0; k < CONTEXTS_PER_PORT; k++) arrived += tb_received_from(p, port_id_of(p, k));
  $display("eye: ports %02x carried %0d frames after the first of each context", port_mask, arrived);
  if (arrived != count * $countones(port_mask[7:0]))
    tb_note_error($sformatf("ports %02x: %0d frames arrived, %0d expected", port_mask, arrived,
                            count * $countones(port_mask[7:0])));
endtask

// MAC B swept with pairs 0 to 3 trained, MAC A in traffic. A receive reset of
// MAC B a third of the way through aborts the sweep, a tap written before it
// is taken on the way back up, and MAC A is untouched.
task automatic run_eye_reset_rx();
  logic [2:0] bits;
  longint     start, fired, running, ended;
  int         want [2][8];

  setup_all(600, 8, 60, 3);
  queue_all(6, 64, 300);
  wait_sent(300 * US);
  wait_quiet(5 * US, 100 * US);
  train_at_centres(1, 8'h0F);
  expected_taps(want);
  check_delay_taps("MAC B pairs 0 to 3 trained", want);

  // MAC A in traffic, MAC B idle, sweep bit 11 masked
  eye_idle(8'hF0, 1'b1);
  eye_feed(8'h0F);
  irq_watch();
  clear_irq();
  irq_write(IRQ_MASK, 32'h0800, 1'b1, 0, "IRQ_MASK bit 11 set before the sweep");
  sweep_start(1, 8'hFF, eye_dwell);
  eye_resync(8'hF0);
  #(longint'(43) * (eye_dwell + 24) * 8 * NS);
  expect_read(RX_SWEEP_STATUS, 32'h10, '1, "RX_SWEEP_STATUS in the sweep of MAC B");

  // a tap written during the sweep, for the batch after it
  reg_write(RX_TAP + 8 + 5, 32'h80 | (centre_tap(1, 5) + 3));
  expect_swept_away(1, 8'hFF, want);
  check_header_peaks(8'hF0, 8);

  // receive reset of MAC B: aborted, bit 11 set, no map
  start = $time;
  pulse_reset(5'b00010, 200);
  fired = spi.last_rise_ps;
  sweep_poll(1, fired, 50 * US, bits, running, ended);
  if (bits != 3'b100) tb_note_error($sformatf("MAC B sweep ended with status %03b at its receive reset, aborted expected", bits));
  $display("eye: MAC B sweep aborted, irq_n fell %0d ns after the reset write", (irq_edge_ps - fired) / NS);
  expect_irq_pin(1'b0, 1, running, ended, "irq_n at the abort of MAC B's sweep");
  expect_irq(16'h0800, 16'h0400, "IRQ_STATUS after the receive reset of MAC B in its sweep");
  expect_read(RX_SWEEP_STATUS, 32'h40, '1, "RX_SWEEP_STATUS after the receive reset of MAC B");
  expect_map_zero(1, "map of MAC B after its sweep was aborted");
  expect_map_zero(0, "map of MAC A, never swept");

  // back up: swept pairs at their registers, the one written in the sweep included
  device_outage(8'hF0, EV_DEVICE, start, 2 * US, 4'b0101);
  wait_ports_sync(8'hF0, 400 * US);
  eye_resync(8'hF0);
  #(10 * US);
  expected_taps(want);
  check_delay_taps("after the receive reset of MAC B in its sweep", want);
  if (want[1][5] != centre_tap(1, 5) + 3) tb_note_error("RX_TAP[13] does not read back the tap written in the sweep");
  sweep_irq_walk(11);
  expect_read(RX_SWEEP_STATUS, 32'h40, '1, "RX_SWEEP_STATUS at the end");

  eye_feeding = 1'b0;
  eye_idle(8'hF0, 1'b0);
  expect_ports_carry(8'hF0, 8);
endtask

// Both devices swept with trained pairs on each, and a core reset a third of
// the way through. Both sweeps abort, and both devices come back with every
// pair at its tap or preset.
task automatic run_eye_reset_core();
  logic [2:0] bits_a, bits_b;
  longint     start, fired, running, ended;
  int         want [2][8];

  setup_all(600, 8, 60, 3);
  queue_all(6, 64, 300);
  wait_sent(300 * US);
  wait_quiet(5 * US, 100 * US);
  train_at_centres(0, 8'h0F);
  train_at_centres(1, 8'hF0);
  expected_taps(want);
  check_delay_taps("MAC A pairs 0 to 3 and MAC B pairs 4 to 7 trained", want);

  // every port idle, only bit 10 masked
  eye_idle(8'hFF, 1'b1);
  irq_watch();
  clear_irq();
  irq_write(IRQ_MASK, 32'h0400, 1'b1, 0, "IRQ_MASK bit 10 set before the sweeps");
  sweep_start(0, 8'hFF, eye_dwell);
  sweep_start(1, 8'hFF, eye_dwell);
  eye_resync(8'hFF);
  #(longint'(43) * (eye_dwell + 24) * 8 * NS);
  expect_read(RX_SWEEP_STATUS, 32'h11, '1, "RX_SWEEP_STATUS with both sweeps running");
  expect_swept_away(0, 8'hFF, want);
  expect_swept_away(1, 8'hFF, want);
  check_header_peaks(8'hFF, 8);

  // core reset: both sweeps aborted
  start = $time;
  pulse_reset(5'b10000, 200);
  fired = spi.last_rise_ps;
  sweep_poll(0, fired, 50 * US, bits_a, running, ended);
  $display("eye: MAC A sweep aborted, irq_n fell %0d ns after the core reset write", (irq_edge_ps - fired) / NS);
  expect_irq_pin(1'b0, 1, running, ended, "irq_n at the abort of MAC A's sweep");
  sweep_poll(1, fired, 50 * US, bits_b, running, ended);
  if (bits_a != 3'b100 || bits_b != 3'b100)
    tb_note_error($sformatf("sweeps ended with status %03b (MAC A) and %03b (MAC B) at a core reset, aborted expected",
                            bits_a, bits_b));
  device_outage(8'hFF, EV_CORE_RESET, start, 2 * US, 4'b0111);
  wait_ports_sync(8'hFF, 400 * US);
  eye_resync(8'hFF);
  #(10 * US);
  expected_taps(want);
  check_delay_taps("after a core reset in the sweeps", want);
  expect_read(RX_SWEEP_STATUS, 32'h44, '1, "RX_SWEEP_STATUS after the core reset");
  expect_irq(16'h0C80, 16'h0000, "IRQ_STATUS after a core reset in both sweeps");
  expect_map_zero(0, "map of MAC A after its sweep was aborted");
  expect_map_zero(1, "map of MAC B after its sweep was aborted");

  // both bits set: irq_n follows each bit under its own mask bit
  irq_write(IRQ_MASK, 32'h0800, 1'b0, 0, "bits 10 and 11 set, mask bit 11");
  irq_write(IRQ_STATUS, 32'h0400, 1'b0, 0, "bit 10 cleared, bit 11 set and masked");
  irq_write(IRQ_MASK, 32'h0400, 1'b1, 1, "bit 11 set, mask bit 10 alone");
  irq_write(IRQ_MASK, 32'h0C00, 1'b0, 1, "bit 11 set, mask bits 10 and 11");
  irq_write(IRQ_STATUS, 32'h0800, 1'b1, 1, "bit 11 cleared");
  expect_irq(16'h0000, 16'h0C00, "IRQ_STATUS after both sweep bits were cleared");
  irq_write(IRQ_MASK, 0, 1'b1, 0, "mask cleared at the end");

  eye_idle(8'hFF, 1'b0);
  expect_ports_carry(8'hFF, 6);
endtask

// MAC A pairs 0 to 3 swept to the end while a tap of MAC B pair 2 (port 5)
// is written. MAC B applies it at once and its other ports keep their
// traffic, and MAC A's sweep runs on and gives its maps.
task automatic run_eye_other_device();
  logic [2:0] bits;
  longint     running, ended;
  int         want [2][8];
  int         swept_tap;

  setup_all(600, 8, 60, 3);
  queue_all(6, 64, 300);
  wait_sent(300 * US);
  wait_quiet(5 * US, 100 * US);

  // ports 0 and 1 idle for the sweep, port 5 for its tap move, the rest in traffic
  eye_idle(8'h03, 1'b1);
  eye_feed(8'hDC);
  irq_watch();
  clear_irq();
  irq_write(IRQ_MASK, 32'h0C00, 1'b1, 0, "IRQ_MASK bits 10 and 11 set before the sweep");
  sweep_start(0, 8'h0F, eye_dwell);
  eye_resync(8'h03);
  #(longint'(43) * (eye_dwell + 24) * 8 * NS);

  // the other device's tap, applied while the sweep runs on
  swept_tap = delay_tap(0, 0);
  reg_write(RX_TAP + 8 + 2, 32'h80 | centre_tap(1, 2));
  eye_resync(8'h20);
  #(20 * US);
  for (int d = 0; d < 2; d++)
    for (int k = 0; k < 8; k++) want[d][k] = d == 0 && k < 4 ? delay_tap(0, 0) : EYE_PRESET[d];
  want[1][2] = centre_tap(1, 2);
  check_delay_taps("MAC B tap written in MAC A's sweep", want);
  $display("eye: MAC B pair 2 at tap %0d, MAC A's sweep from tap %0d to %0d meanwhile", delay_tap(1, 2), swept_tap,
           delay_tap(0, 0));
  if (delay_tap(0, 0) <= swept_tap) tb_note_error("MAC A's sweep did not step on while MAC B moved a pair");
  expect_read(RX_SWEEP_STATUS, 32'h01, '1, "RX_SWEEP_STATUS after a tap write of MAC B in MAC A's sweep");
  wait_ports_sync(8'h20, 100 * US);

  // the sweep ends done with bit 10, its maps as predicted
  sweep_poll(0, $time, longint'(128) * (eye_dwell + 200) * 8 * NS, bits, running, ended);
  if (bits != 3'b010) tb_note_error($sformatf("MAC A sweep ended with status %03b, done expected", bits));
  expect_irq_pin(1'b0, 1, running, ended, "irq_n at the end of MAC A's sweep");
  expect_irq(16'h0400, 16'h0800, "IRQ_STATUS after MAC A's sweep");
  expect_read(RX_SWEEP_STATUS, 32'h02, '1, "RX_SWEEP_STATUS after MAC A's sweep");
  read_map(0);
  check_map(0, 8'h0F);
  expect_map_zero(1, "map of MAC B, never swept");
  wait_ports_sync(8'h03, 400 * US);
  eye_resync(8'h03);
  #(10 * US);
  expected_taps(want);
  check_delay_taps("after MAC A's sweep", want);
  sweep_irq_walk(10);

  eye_feeding = 1'b0;
  eye_idle(8'h03, 1'b0);
  expect_ports_carry(8'h23, 8);
  check_header_peaks(8'h23, 8);
endtask

// delay line model of each device: pairs, skews, jitter and base are set
// before the first edge, so they hold from boot on
initial begin
  string wanted;
  void'($value$plusargs("eye_dwell=%d", eye_dwell));
  void'($value$plusargs("eye_skew_error=%d", eye_skew_error));
  if ($value$plusargs("scenario=%s", wanted)) begin
    if (wanted == "eye_scan" || wanted == "eye_scan_bringup") begin
      if (wanted == "eye_scan_bringup") eye_dwell = 4096;
      eye_board(EYE_JITTER_PS, EYE_JITTER_PS + 350);
      eye_skews(0, '{0, -300, 200, 150, -150, 250, 100, -50});
      eye_skews(1, '{-300, 300, 100, -200, 0, 200, -100, 350});
    end else if (wanted == "eye_skewed_out") begin
      eye_board(EYE_JITTER_PS, EYE_JITTER_PS);
    end else if (wanted == "eye_during_traffic") begin
      eye_board(EYE_JITTER_PS, EYE_JITTER_PS + 350);
      eye_skews(0, '{-200, 300, 150, -350, 0, 0, 0, 0});
    end else if (wanted == "eye_reset_rx") begin
      eye_board(EYE_JITTER_PS, EYE_JITTER_PS + 350);
      eye_skews(1, '{-300, 300, 100, -200, 0, 200, -100, 350});
    end else if (wanted == "eye_reset_core") begin
      eye_board(EYE_JITTER_PS, EYE_JITTER_PS + 350);
      eye_skews(0, '{-200, 100, 150, -250, 0, 0, 0, 0});
      eye_skews(1, '{0, 0, 0, 0, -150, 200, -100, 250});
    end else if (wanted == "eye_other_device") begin
      eye_board(EYE_JITTER_PS, EYE_JITTER_PS + 350);
      eye_skews(0, '{-200, 300, 150, -350, 0, 0, 0, 0});
      eye_skews(1, '{0, 0, -250, 0, 0, 0, 0, 0});
    end
  end
end

`TB_SCENARIO("eye_scan", run_eye_scan())
`TB_SCENARIO("eye_scan_bringup", run_eye_scan())
`TB_SCENARIO("eye_skewed_out", run_eye_skewed_out())
`TB_SCENARIO("eye_during_traffic", run_eye_during_traffic())
`TB_SCENARIO("eye_reset_rx", run_eye_reset_rx())
`TB_SCENARIO("eye_reset_core", run_eye_reset_core())
`TB_SCENARIO("eye_other_device", run_eye_other_device())
