// maximum frame length per T-CONT: scenarios of the top-level testbench

localparam int RSN_CODE_OVERRUN = 15, RSN_CODE_NO_BUFFER = 5, RSN_CODE_AGEING = 8;

task automatic write_max(input int tcont, input int value);
  reg_write(32'h1C00 + tcont, value);
endtask

function automatic int context_of(input int port, input int k);
  return port * 256 + int'(LOW_BYTE[k]);
endfunction

// A frame of up to four planned fragments, zero sizes left out
function automatic int planned_frame(input int port, input int port_id, input int a, input int b, input int c,
                                     input int d);
  int frame = tb_queue_frame(port, port_id, a + b + c + d);
  if (a > 0) tb_frame_plan(frame, a);
  if (b > 0) tb_frame_plan(frame, b);
  if (c > 0) tb_frame_plan(frame, c);
  if (d > 0) tb_frame_plan(frame, d);
  return frame;
endfunction

// Sends the frame until its fragments that have left the pins hold at least
// the given bytes, and holds the port behind that fragment.
task automatic send_until(input int port, input int frame, input int bytes);
  tb_port_hold(port, 0);
  while (tb_frame_progress(frame) < bytes) #(8 * NS);
  tb_port_hold(port, 1);
  while (tb_frame_done_bytes(frame) < bytes) #(8 * NS);
endtask

// The first frame on every context after reset is discarded.
task automatic warm_up(input int port_mask);
  for (int p = 0; p < 8; p++)
    if ((port_mask >> p) & 1)
      for (int k = 0; k < CONTEXTS_PER_PORT; k++) void'(tb_queue_frame(p, port_id_of(p, k), 64));
  wait_sent(100 * US);
  wait_quiet(5 * US, 100 * US);
endtask

task automatic expect_count(input int address, input longint earlier, input longint added, input string what);
  longint value;
  read_low(address, value);
  if (value != earlier + added)
    tb_note_error($sformatf("%s: %04x reads %0d, %0d expected", what, address, value, earlier + added));
endtask

function automatic int oversize_address(input int tcont);
  return 32'h2000 + 2 * tcont;
endfunction

function automatic int dropped_address(input int ctx);
  return 32'h4000 + 8 * ctx + 4;
endfunction

function automatic int reason_address(input int color, input int reason);
  return 32'h0100 + 2 * (16 * color + reason);
endfunction

// Exactly the maximum passes and one byte more aborts, at every kind of
// fragment, on T-CONTs of one port with different maxima, and the values 0,
// 9,216, above 9,216 and under 64.
task automatic run_maxlen_basic();
  int     value;
  longint earlier [int];
  int     checked [] = '{64, 65, 128, 129, 192};
  int     expected [] = '{1, 2, 1, 1, 1};

  // table words keep bits 13:0
  write_max(511, -1);
  reg_read(32'h1C00 + 511, value);
  if (value != 32'h3FFF) tb_note_error($sformatf("maximum of T-CONT 511 reads %08x after 0xFFFFFFFF", value));
  write_max(511, 0);
  reg_read(32'h1C00 + 511, value);
  if (value != 0) tb_note_error($sformatf("maximum of T-CONT 511 reads %08x after 0", value));

  // port 0: 1,518 on T-CONT 0 and 600 on T-CONT 1, contexts interleaved
  write_max(0, 1518);
  write_max(1, 600);
  reg_read(32'h1C00, value);
  if (value != 1518) tb_note_error($sformatf("maximum of T-CONT 0 reads %0d, 1518 written", value));

  // port 1: 9,216 and 40 (acting as 64); port 2: 9,217 and 0; port 3: 16,383
  write_max(64, 9216);
  write_max(65, 40);
  write_max(128, 9217);
  write_max(129, 700);
  write_max(129, 0);
  write_max(192, 16383);
  reg_read(32'h1C00 + 65, value);
  if (value != 40) tb_note_error($sformatf("maximum of T-CONT 65 reads %0d, 40 written", value));
  check_access_status("maximum frame length writes");

  setup_all(0, 5, 40, 1);
  for (int p = 0; p < 4; p++) tb_port_setup(p, 700, 20, 400, 3);
  warm_up(8'h0F);
  foreach (checked[i]) read_low(oversize_address(checked[i]), earlier[checked[i]]);

  // T-CONT 0: exactly 1,518, one byte more at an end fragment that adds
  // cells and at one that adds none, passed at a middle fragment, at a first
  // fragment alone and at a one-fragment frame
  void'(planned_frame(0, port_id_of(0, 0), 1000, 518, 0, 0));
  void'(planned_frame(0, port_id_of(0, 0), 1000, 519, 0, 0));
  void'(planned_frame(0, port_id_of(0, 0), 1500, 19, 0, 0));
  void'(planned_frame(0, port_id_of(0, 0), 1000, 600, 200, 0));
  void'(planned_frame(0, port_id_of(0, 0), 1600, 100, 0, 0));
  void'(planned_frame(0, port_id_of(0, 0), 1600, 0, 0, 0));
  void'(planned_frame(0, port_id_of(0, 0), 1518, 0, 0, 0));

  // T-CONT 1 beside it, and random frames on both
  void'(planned_frame(0, port_id_of(0, 1), 300, 300, 0, 0));
  void'(planned_frame(0, port_id_of(0, 1), 300, 301, 0, 0));
  for (int i = 0; i < 10; i++) begin
    void'(tb_queue_frame(0, port_id_of(0, 1), $urandom_range(800, 64)));
    void'(tb_queue_frame(0, port_id_of(0, 2), $urandom_range(1700, 64)));
  end

  // 9,216 and 9,217 bytes where the maximum acts as 9,216
  void'(planned_frame(1, port_id_of(1, 0), 4000, 4000, 1216, 0));
  void'(planned_frame(1, port_id_of(1, 2), 4095, 4095, 1027, 0));
  void'(planned_frame(2, port_id_of(2, 0), 3000, 3000, 3216, 0));
  void'(planned_frame(2, port_id_of(2, 0), 3000, 3000, 3217, 0));
  void'(planned_frame(2, port_id_of(2, 1), 4095, 4095, 1027, 0));
  void'(planned_frame(2, port_id_of(2, 1), 2000, 0, 0, 0));
  void'(planned_frame(3, port_id_of(3, 0), 3000, 3000, 3216, 0));
  void'(planned_frame(3, port_id_of(3, 0), 3100, 3100, 3100, 0));

  // 40 acts as 64: 64 bytes pass, 65 do not, in one fragment or two
  void'(planned_frame(1, port_id_of(1, 1), 64, 0, 0, 0));
  void'(planned_frame(1, port_id_of(1, 1), 65, 0, 0, 0));
  void'(planned_frame(1, port_id_of(1, 1), 40, 25, 0, 0));
  void'(planned_frame(1, port_id_of(1, 1), 40, 24, 0, 0));
  wait_sent(600 * US);
  wait_quiet(10 * US, 200 * US);

  // T-CONTs with planned frames only, counted here as well as by the reference
  foreach (checked[i])
    expect_count(oversize_address(checked[i]), earlier[checked[i]], expected[i],
                 $sformatf("oversize count of T-CONT %0d", checked[i]));
endtask

// OVERSIZE against OVERRUN, CLOCK_LOSS, RUNT, NO_BUFFER, AGEING and REMAP:
// every frame is counted once, with the reason that reaches it first.
task automatic run_maxlen_races();
  int     frame, ctx;
  longint over, dropped, reason, start;
  bit     sent, ok;

  setup_all(0, 5, 40, 1);
  for (int p = 0; p < 8; p++) tb_port_setup(p, 750, 4095, 4095, 1);
  warm_up(8'hFF);

  // A full payload FIFO cuts the end fragment that takes the frame past
  // 1,518 bytes: OVERRUN, not OVERSIZE.
  write_max(128, 1518);
  ctx = context_of(2, 0);
  read_low(oversize_address(128), over);
  read_low(dropped_address(ctx), dropped);
  read_low(reason_address(0, RSN_CODE_OVERRUN), reason);
`ifndef TB_NETLIST
  force dut.pay_valid[2] = 1'b0;
`endif
  frame = planned_frame(2, port_id_of(2, 0), 1000, 1500, 0, 0);
  tb_mark_overrun(frame);
  while (tb_frame_sent(frame) != 2) #(8 * NS);
  tb_port_hold(2, 1);
  #(10 * US);
`ifndef TB_NETLIST
  release dut.pay_valid[2];
`endif
  #(2 * US);
  wait_status(4'b0010, 400 * US, "port 2 back in SYNC");
  #(1 * US);
  tb_port_event(EV_RESYNC, 1 << 2, tb_frame_last_ps(frame) + 1, 0, $time);
  expect_count(oversize_address(128), over, 0, "cut fragment past the maximum, OVERSIZE");
  expect_count(dropped_address(ctx), dropped, 1, "cut fragment past the maximum, frames dropped");
  expect_count(reason_address(0, RSN_CODE_OVERRUN), reason, 1, "cut fragment past the maximum, OVERRUN");
  write_max(128, 0);
  tb_port_hold(2, 0);
  warm_up(8'h04);

  // A receive reset of device B while the OVERSIZE entry of a 4,000-byte
  // fragment waits for its payload: CLOCK_LOSS. Ports 5 to 7 are idle.
  write_max(256, 1000);
  ctx = context_of(4, 0);
  read_low(oversize_address(256), over);
  read_low(dropped_address(ctx), dropped);
  read_low(reason_address(0, RSN_CODE_CLOCK_LOSS), reason);
  tb_port_setup(4, 1000, 4095, 4095, 1);
  arm_spi(-1);
  sent = 1'b0;
  fork begin
    spi.write_at(16'h0003, (32'd200 << 16) | 32'h2, ok);
    sent = 1'b1;
  end join_none
  frame = planned_frame(4, port_id_of(4, 0), 500, 4000, 0, 0);
  while (tb_frame_progress(frame) < 4500) #(8 * NS);
  start = $time + 2 * US;
  arm_spi(start);
  wait (sent);
  tb_cfg_write(32'h0003, (200 << 16) | 32'h2, start);
  device_outage(8'hF0, EV_DEVICE, start, 2 * US, 4'b0101);
  expect_count(oversize_address(256), over, 0, "receive reset with an OVERSIZE entry queued, OVERSIZE");
  expect_count(dropped_address(ctx), dropped, 1, "receive reset with an OVERSIZE entry queued, frames dropped");
  expect_count(reason_address(0, RSN_CODE_CLOCK_LOSS), reason, 1,
               "receive reset with an OVERSIZE entry queued, CLOCK_LOSS");
  write_max(256, 0);
  tb_port_setup(4, 750, 4095, 4095, 1);
  warm_up(8'hF0);

  // a maximum of 40 acts as 64: 50-byte frames are runts, 65-byte ones oversize
  write_max(193, 40);
  read_low(oversize_address(193), over);
  read_low(reason_address(1, RSN_CODE_RUNT), reason);
  void'(planned_frame(3, port_id_of(3, 1), 50, 0, 0, 0));
  void'(planned_frame(3, port_id_of(3, 1), 30, 20, 0, 0));
  void'(planned_frame(3, port_id_of(3, 1), 64, 0, 0, 0));
  void'(planned_frame(3, port_id_of(3, 1), 65, 0, 0, 0));
  void'(planned_frame(3, port_id_of(3, 1), 40, 25, 0, 0));
  wait_sent(50 * US);
  #(5 * US);
  expect_count(reason_address(1, RSN_CODE_RUNT), reason, 2, "50-byte frames under a maximum of 40, RUNT");
  expect_count(oversize_address(193), over, 2, "65-byte frames under a maximum of 40, OVERSIZE");
  write_max(193, 0);

  run_maxlen_no_buffer();
  run_maxlen_aged_and_remapped();
endtask

// 48 frames of 63 cells fill the buffer behind a pause with RESERVE 16, as
// in no_buffer. The first victim (maximum 3,200) is aborted with NO_BUFFER
// at its fourth fragment (3,136 bytes), and its fifth passes the maximum
// with the frame already aborted. The second victim (maximum 3,000) passes
// its maximum at the fourth fragment, which then sends no event and so
// meets no NO_BUFFER.
task automatic run_maxlen_no_buffer();
  int     first, second;
  int     first_ctx = context_of(6, 0), second_ctx = context_of(7, 0);
  longint over6, over7, dropped6, dropped7, no_buffer, aborts;
  write_max(384, 3200);
  write_max(448, 3000);
  reg_write(32'h0013, 16);
  read_low(oversize_address(384), over6);
  read_low(oversize_address(448), over7);
  read_low(dropped_address(first_ctx), dropped6);
  read_low(dropped_address(second_ctx), dropped7);
  read_low(reason_address(0, RSN_CODE_NO_BUFFER), no_buffer);
  aborts = tb_adm_counts(2);
  wait_quiet(5 * US, 100 * US);

  set_pause(0, 1'b1);
  set_pause(1, 1'b1);
  for (int i = 0; i < 48; i++) void'(tb_queue_frame(i % 6, port_id_of(i % 6, (i / 6) % 3), 4032));
  wait_sent(600 * US);
  #(5 * US);

  tb_port_setup(6, 750, 5, 4095, 1);
  first = planned_frame(6, port_id_of(6, 0), 64, 1024, 1024, 1024);
  tb_frame_plan(first, 1024);
  tb_frame_plan(first, 1024);
  frames_done(first);
  tb_port_setup(7, 750, 5, 4095, 1);
  second = planned_frame(7, port_id_of(7, 0), 64, 1024, 1024, 1024);
  tb_frame_plan(second, 1024);
  frames_done(second);
  #(5 * US);
  if (tb_adm_counts(2) != aborts + 1)
    tb_note_error($sformatf("maxlen no_buffer: %0d aborts by admission, the first victim alone expected",
                            tb_adm_counts(2) - aborts));
  expect_count(reason_address(0, RSN_CODE_NO_BUFFER), no_buffer, 1, "NO_BUFFER before the maximum");
  expect_count(oversize_address(384), over6, 0, "maximum passed after NO_BUFFER, OVERSIZE");
  expect_count(dropped_address(first_ctx), dropped6, 1, "maximum passed after NO_BUFFER, frames dropped");
  expect_count(oversize_address(448), over7, 1, "maximum passed where NO_BUFFER would come, OVERSIZE");
  expect_count(dropped_address(second_ctx), dropped7, 1, "maximum passed where NO_BUFFER would come, frames dropped");
  set_pause(0, 1'b0);
  set_pause(1, 1'b0);
  wait_quiet(10 * US, 400 * US);
  reg_write(32'h0013, 64);
  write_max(384, 0);
  write_max(448, 0);
endtask

task automatic frames_done(input int frame);
  longint limit = $time + 200 * US;
  while (tb_frame_sent(frame) != 2 && $time < limit) #(100 * NS);
endtask

// A partial frame holds 200 bytes when its maximum is lowered to 100. An
// ageing visit aborts it on one context and a remap on another, each before
// the next fragment, so neither is counted OVERSIZE.
task automatic run_maxlen_aged_and_remapped();
  int     frame, ctx = context_of(3, 0);
  longint over, dropped, ageing, remap, seen_ps, last_ps, value;
  longint tick_ps = 20000 * 10 * NS;

  // ageing, AGE_TICK 200 us and AGE_LIMIT 1
  reg_write(32'h0011, 20000);
  reg_write(32'h0012, 1);
  tb_port_setup(3, 600, 100, 300, 1);
  read_low(oversize_address(192), over);
  read_low(reason_address(0, RSN_CODE_AGEING), ageing);
  frame = planned_frame(3, port_id_of(3, 0), 200, 300, 300, 400);
  send_until(3, frame, 200);
  last_ps = $time;
  write_max(192, 100);
  seen_ps = -1;
  read_low(dropped_address(ctx), dropped);
  while (seen_ps < 0 && $time - last_ps < 2 * tick_ps + 400 * US) begin
    read_low(dropped_address(ctx), value);
    if (value != dropped) seen_ps = $time;
    else #(5 * US);
  end
  if (seen_ps < 0) begin
    tb_note_error("maxlen ageing: the stalled frame over its maximum was never aborted");
    seen_ps = $time;
  end
  tb_context_abort(ctx, RSN_CODE_AGEING, seen_ps);
  tb_port_hold(3, 0);
  wait_sent(50 * US);
  #(5 * US);
  expect_count(oversize_address(192), over, 0, "aged frame over its maximum, OVERSIZE");
  expect_count(reason_address(0, RSN_CODE_AGEING), ageing, 1, "aged frame over its maximum, AGEING");
  write_max(192, 0);
  reg_write(32'h0011, 100000);
  reg_write(32'h0012, 20);

  // remap of context (5, 0x34), T-CONT 1, from Port-ID 0x534 to 0x634
  write_context(5, 8'h34, 12'h534, 1, 0, 1'b1);
  tb_port_setup(5, 600, 100, 300, 1);
  void'(tb_queue_frame(5, 12'h534, 64));
  wait_sent(50 * US);
  #(2 * US);
  read_low(oversize_address(321), over);
  read_low(reason_address(0, RSN_CODE_REMAP), remap);
  frame = planned_frame(5, 12'h534, 200, 200, 0, 0);
  send_until(5, frame, 200);
  write_max(321, 100);
  write_context(5, 8'h34, 12'h634, 1, 0, 1'b1);
  tb_port_hold(5, 0);
  wait_sent(50 * US);
  void'(tb_queue_frame(5, 12'h634, 150));
  void'(tb_queue_frame(5, 12'h634, 90));
  wait_sent(50 * US);
  #(5 * US);
  expect_count(oversize_address(321), over, 0, "remapped frame over its maximum, OVERSIZE");
  expect_count(reason_address(0, RSN_CODE_REMAP), remap, 1, "remapped frame over its maximum, REMAP");
  write_max(321, 0);
endtask

// A maximum lowered and raised between two fragments of a frame, and the
// T-CONT of a context rewritten between two fragments.
task automatic run_maxlen_midframe();
  int     frame;
  int     id = port_id_of(0, 0);
  longint over0, over1;

  setup_all(0, 5, 40, 1);
  tb_port_setup(0, 750, 4095, 4095, 1);
  warm_up(8'h01);
  read_low(oversize_address(0), over0);
  read_low(oversize_address(1), over1);

  // lowered to 800 at 900 bytes: a 10-byte fragment aborts the frame
  write_max(0, 1518);
  frame = planned_frame(0, id, 900, 10, 200, 0);
  send_until(0, frame, 900);
  write_max(0, 800);
  send_until(0, frame, 1110);

  // lowered to 1,000 at 900 bytes: 200 more abort, 50 and 50 pass
  write_max(0, 1518);
  frame = planned_frame(0, id, 900, 200, 0, 0);
  send_until(0, frame, 900);
  write_max(0, 1000);
  send_until(0, frame, 1100);
  frame = planned_frame(0, id, 900, 50, 50, 0);
  send_until(0, frame, 900);
  write_max(0, 1000);
  send_until(0, frame, 1000);

  // raised from 1,000 to 2,000 at 900 bytes: 600 more pass
  frame = planned_frame(0, id, 900, 600, 100, 0);
  send_until(0, frame, 900);
  write_max(0, 2000);
  send_until(0, frame, 1600);

  // lowered to 800 and back to 0 before the next fragment
  frame = planned_frame(0, id, 900, 300, 0, 0);
  send_until(0, frame, 900);
  write_max(0, 800);
  write_max(0, 0);
  send_until(0, frame, 1200);

  // T-CONT 0 at 1,000 and T-CONT 1 at 500 bytes. The context moves to T-CONT 1
  // at 600 bytes and its frame passes on T-CONT 0, then its next frames are
  // checked against 500 and counted under T-CONT 1.
  write_max(0, 1000);
  write_max(1, 500);
  frame = planned_frame(0, id, 600, 200, 0, 0);
  send_until(0, frame, 600);
  write_context(0, LOW_BYTE[0], id, 1, 0, 1'b1);
  send_until(0, frame, 800);
  frame = planned_frame(0, id, 600, 0, 0, 0);
  send_until(0, frame, 600);
  frame = planned_frame(0, id, 400, 200, 0, 0);
  send_until(0, frame, 600);

  // back to T-CONT 0 at 400 bytes: the frame is still checked against 500
  frame = planned_frame(0, id, 400, 200, 0, 0);
  send_until(0, frame, 400);
  write_context(0, LOW_BYTE[0], id, 0, 0, 1'b1);
  send_until(0, frame, 600);
  frame = planned_frame(0, id, 400, 200, 0, 0);
  send_until(0, frame, 600);
  tb_port_hold(0, 0);
  wait_sent(50 * US);
  wait_quiet(5 * US, 50 * US);

  expect_count(oversize_address(0), over0, 2, "maximum changed mid-frame, T-CONT 0");
  expect_count(oversize_address(1), over1, 3, "context moved between T-CONTs mid-frame, T-CONT 1");
  write_max(0, 0);
  write_max(1, 0);
endtask

// The last SCLK edge of a maximum write moves across the header of a frame's
// end fragment in 2 ns steps. The write alternately lowers the maximum of
// T-CONT 0 from 1,518 to 1,000 and raises it back, and the frame of 900 and
// 200 bytes passes only under 1,518. Offsets are the end fragment's header
// start less the edge.
localparam int COLLIDE_MAX_STEPS = 136;
localparam longint COLLIDE_MAX_FIRST_PS = -330 * NS;
localparam longint COLLIDE_MAX_STEP_PS = 2 * NS;
localparam longint MAX_WINDOW_W1_PS = 261 * NS;
localparam longint MAX_WINDOW_W2_PS = -83 * NS;

task automatic run_collide_maxlen();
  int     id = port_id_of(0, 0);
  int     frame, received, new_seen = 0, old_seen = 0, early_new = 0, late_old = 0;
  longint offsets [$];
  longint offset_ps, fire_ps, first_new_ps = 0, last_old_ps = 0;
  bit     lower = 1'b1, sent, ok, saw_new;

  setup_all(0, 5, 40, 1);
  tb_port_setup(0, 1000, 4095, 4095, 1);
  warm_up(8'h01);
  write_max(0, 1518);

  // two steps well outside the window on each side, and the sweep between
  offsets.push_back(-2000 * NS);
  offsets.push_back(-500 * NS);
  for (int i = 0; i < COLLIDE_MAX_STEPS; i++) offsets.push_back(COLLIDE_MAX_FIRST_PS + longint'(i) * COLLIDE_MAX_STEP_PS);
  offsets.push_back(0);
  offsets.push_back(1000 * NS);

  foreach (offsets[i]) begin
    arm_spi(-1);
    sent = 1'b0;
    fork begin
      spi.write_at(16'h1C00, lower ? 32'd1000 : 32'd1518, ok);
      sent = 1'b1;
    end join_none
    #(3 * US);
    received = tb_received_from(0, id);
    frame = planned_frame(0, id, 900, 200, 0, 0);
    while (tb_frame_first_ps(frame) < 0) #(1 * NS);

    // The port runs at 1 Gb/s, so the end fragment follows the 905 bytes of
    // the first one at once. The offset is measured again from the log.
    fire_ps = tb_frame_first_ps(frame) + 905 * 8 * NS - offsets[i];
    arm_spi(fire_ps);
    wait (sent);
    tb_cfg_write(32'h1C00, lower ? 1000 : 1518, spi.last_rise_ps);
    while (tb_frame_sent(frame) != 2) #(100 * NS);
    #(6 * US);
    offset_ps = tb_fragment_start_ps(frame, 1) - spi.last_rise_ps;
    saw_new = (tb_received_from(0, id) > received) != lower;
    if (saw_new) begin
      first_new_ps = new_seen == 0 || offset_ps < first_new_ps ? offset_ps : first_new_ps;
      new_seen++;
      if (offset_ps + 40 * NS < -MAX_WINDOW_W1_PS) early_new++;
    end else begin
      last_old_ps = old_seen == 0 || offset_ps > last_old_ps ? offset_ps : last_old_ps;
      old_seen++;
      if (offset_ps > MAX_WINDOW_W2_PS) late_old++;
    end
    $display("collide_maxlen step %0d: end fragment header %0d ps after the edge, maximum %s, %s value seen", i,
             offset_ps, lower ? "lowered" : "raised", saw_new ? "new" : "old");
    lower = !lower;
  end
  check_access_status("maximum writes across a fragment");

  $display("collide_maxlen: %0d steps saw the new value and %0d the old one, new from %0d ps, old up to %0d ps",
           new_seen, old_seen, first_new_ps, last_old_ps);
  if (early_new != 0) tb_note_error($sformatf("collide_maxlen: %0d steps saw the new value before the window", early_new));
  if (late_old != 0) tb_note_error($sformatf("collide_maxlen: %0d steps saw the old value after the window", late_old));
  if (new_seen == 0 || old_seen == 0) tb_note_error("collide_maxlen: the steps did not cross the window");
  write_max(0, 0);
endtask

// collide_maxlen with MAC A moved against core_clk by a quarter of a core
// cycle for each unit of the seed modulo 4. The two clocks come from one
// oscillator, so their phase is otherwise the same in every run. MAC A runs
// 200 ppm fast before any traffic until it is that far ahead, 1 ps in 5 ns.
task automatic run_collide_maxlen_phase();
  longint shift_ps = longint'(seed % 4) * 2500;
  mac_a.ppm = 200.0;
  #(shift_ps * 5000);
  mac_a.ppm = 0.0;
  $display("collide_maxlen: MAC A %0d ps ahead of its phase at boot", shift_ps);
  run_collide_maxlen();
endtask

// All eight ports at 750 Mb/s with 1 Gb/s bursts, frames of 64 to 1,518
// bytes, and maxima of 1,200 and 1,000 bytes on half the T-CONTs, so about
// one frame in five on those is oversize.
task automatic run_maxlen_full_rate();
  real gbps;
  latency_limit_ps = 2 * US;
  for (int p = 0; p < 8; p++) write_max(p * 64 + (p % 2), p % 4 < 2 ? 1200 : 1000);
  check_access_status("maxima of the full-rate run");
  rate_quantum();
  rate_ports(750, 5, 60, 3);
  rate_feeding = 1'b1;
  fork
    rate_feed(64, 1518);
  join_none

  #(RATE_SETTLE_US * US);
  rate_phase("750 Mb/s with oversize frames", 200_000, 0, 1'b1, gbps);
  for (int burst = 0; burst < 2; burst++) begin
    rate_ports(1000, 5, 60, 3);
    rate_phase("1 Gb/s burst with oversize frames", 93_750, 0, 1'b0, gbps);
    rate_ports(0, 5, 60, 3);
    #(31_250 * NS);
  end
  rate_ports(750, 5, 60, 3);
  #(100 * US);
  rate_feeding = 1'b0;
  wait_sent(300 * US);
endtask

`TB_SCENARIO("maxlen_basic", run_maxlen_basic())
`TB_SCENARIO("maxlen_races", run_maxlen_races())
`TB_SCENARIO("maxlen_midframe", run_maxlen_midframe())
`TB_SCENARIO("collide_maxlen", run_collide_maxlen())
`TB_SCENARIO("collide_maxlen_phase", run_collide_maxlen_phase())
`TB_SCENARIO("maxlen_full_rate", run_maxlen_full_rate())
