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

// A frame of the port's one GEM port cut as planned. Bytes counts the
// headers too, every byte slot from the first header byte to the last one.
task automatic order_queue(input int port, input int sizes [$], output int frame, output int bytes);
  int payload = 0;
  foreach (sizes[i]) payload += sizes[i];
  frame = tb_queue_frame(port, port_id_of(port, 0), payload);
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
