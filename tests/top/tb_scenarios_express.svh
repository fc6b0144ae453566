// express class scenarios of the top-level testbench

localparam int EXPRESS_BIT = 28;

// frames queued on express contexts, in order
int express_frames [$];
bit express_feeding = 1'b0;

function automatic logic [31:0] class_word(input int tcont, input int limit, input int quantum, input bit express);
  return tcont_word(tcont, limit, 0) | (32'(quantum & 12'hFFF) << 16) | (32'(express) << EXPRESS_BIT);
endfunction

task automatic write_class(input int tcont, input int limit, input int quantum, input bit express);
  reg_write(32'h1800 + tcont, int'(class_word(tcont, limit, quantum, express)));
endtask

// Many normal queues on one link: on every port the T-CONTs from 2 up whose
// link bit gives that link, each fed by a context of its own at low byte
// 0x40 + T-CONT. Their quanta are never written.
function automatic int spread_tcont(input int port, input int link, input int i);
  return 2 + 2 * i + (port + link) % 2;
endfunction

function automatic int spread_port_id(input int port, input int tcont);
  return (((port + 4) % 16) << 8) | (8'h40 + tcont);
endfunction

// The other link's T-CONTs of the range are written too, with their contexts left invalid.
task automatic spread_queues(input int link, input int per_port);
  logic [31:0] words [];
  for (int p = 0; p < 8; p++) begin
    words = new[2 * per_port];
    foreach (words[j]) words[j] = tcont_word(p * 64 + 2 + j, 4095, 0);
    reg_write_burst(32'h1800 + p * 64 + 2, words);
    foreach (words[j]) words[j] = context_word(spread_port_id(p, 2 + j), 2 + j, 0, (p + 2 + j) % 2 == link);
    reg_write_burst(32'h1000 + p * 256 + 8'h42, words);
  end
endtask

// Keeps every port a few frames ahead. The express port also sends express
// frames of 64 to 1,518 bytes, whose bytes take the given share of its own.
task automatic spread_feed(input int link, input int per_port, input int normal_bytes, input int express_port,
                           input int express_port_id, input int express_permille, input int normal_permille);
  int     next [8];
  longint normal_queued = 0, express_queued = 0;
  foreach (next[p]) next[p] = 0;
  while (express_feeding) begin
    for (int p = 0; p < 8; p++)
      while (tb_port_busy(p) < 4) begin
        if (p == express_port && express_queued * normal_permille <= normal_queued * express_permille) begin
          int bytes = $urandom_range(1518, 64);
          express_frames.push_back(tb_queue_frame(p, express_port_id, bytes));
          express_queued += bytes;
        end else begin
          void'(tb_queue_frame(p, spread_port_id(p, spread_tcont(p, link, next[p])), normal_bytes));
          next[p] = (next[p] + 1) % per_port;
          if (p == express_port) normal_queued += normal_bytes;
        end
      end
    #(1 * US);
  end
endtask

// Time from the last fragment in to the header out, over the express frames
// whose last fragment came in after from_ps. Every one of them must leave.
task automatic express_latency(input string name, input longint from_ps, input longint bound_ps, input bit checked);
  longint worst = 0, total = 0, latency;
  int     count = 0, late = 0;
  foreach (express_frames[i]) begin
    int frame = express_frames[i];
    if (tb_frame_last_ps(frame) < from_ps) continue;
    if (tb_frame_out_ps(frame) < 0) begin
      tb_note_error($sformatf("%s: express frame %0d never left", name, frame));
      continue;
    end
    latency = tb_frame_out_ps(frame) - tb_frame_last_ps(frame);
    if (latency > worst) worst = latency;
    total += latency;
    count++;
    if (latency > bound_ps) late++;
  end
  if (count == 0) begin
    tb_note_error($sformatf("%s: no express frame to measure", name));
    return;
  end
  $display("%s: express latency over %0d frames, worst %0.3f us, mean %0.3f us, %0d above %0.1f us", name, count,
           real'(worst) / 1.0e6, real'(total) / real'(count) / 1.0e6, late, real'(bound_ps) / 1.0e6);
  if (checked && late > 0)
    tb_note_error($sformatf("%s: %0d express frames left more than %0.1f us after their last fragment, worst %0.3f us",
                            name, late, real'(bound_ps) / 1.0e6, real'(worst) / 1.0e6));
endtask

// Link 0 backlogged by normal queues at the quantum after configuration and
// T-CONT (7, 1) on the same link sending 100 Mb/s. The backlog is built
// behind a pause at 6 Gb/s in. The ports then send a little under the link
// rate, so the link stays busy and the buffer never fills. With express
// clear the same traffic gives the figure of release 1.2.
localparam int SPREAD_PERMILLE = 480;
localparam int SPREAD_EXPRESS_PERMILLE = 100;
localparam longint SPREAD_MEASURE_US = 1500;

task automatic run_express_latency(input int normal_bytes, input int per_port, input longint pause_us,
                                   input longint bound_ps, input bit express);
  int     link = 0;
  int     express_port = 7;
  int     express_tcont = 7 * 64 + 1;
  int     express_port_id = port_id_of(7, 1);
  string  name = $sformatf("express_latency_%0d", normal_bytes);
  longint from_ps;
  if (!express) name = {name, "_before"};
  if (link_of_tcont(express_tcont) != link) tb_note_error($sformatf("%s: T-CONT (7, 1) is not on link 0", name));
  spread_queues(link, per_port);
  write_class(express_tcont, 4095, 0, express);
  check_access_status(name);

  // first frame of every context is discarded
  setup_all(750, 4095, 4095, 1);
  for (int p = 0; p < 8; p++)
    for (int i = 0; i < per_port; i++) void'(tb_queue_frame(p, spread_port_id(p, spread_tcont(p, link, i)), 64));
  void'(tb_queue_frame(express_port, express_port_id, 64));
  wait_sent(100 * US);
  wait_quiet(5 * US, 100 * US);

  // backlog behind a pause
  set_pause(link, 1'b1);
  express_feeding = 1'b1;
  fork
    spread_feed(link, per_port, normal_bytes, express_port, express_port_id, SPREAD_EXPRESS_PERMILLE,
                SPREAD_PERMILLE);
  join_none
  #(pause_us * US);

  // about the link rate in, not paused
  for (int p = 0; p < 8; p++)
    tb_port_setup(p, SPREAD_PERMILLE + (p == express_port ? SPREAD_EXPRESS_PERMILLE : 0), 4095, 4095, 1);
  set_pause(link, 1'b0);
  #(30 * US);
  from_ps = $time;
  #(SPREAD_MEASURE_US * US);
  express_feeding = 1'b0;
  wait_sent(1000 * US);
  wait_quiet(10 * US, 1000 * US);
  express_latency(name, from_ps, bound_ps, express);
endtask

// DR-39. Both links paused while ports 0 to 5 fill the buffer with normal
// frames, six at a time on each port in fragments of 20 to 120 bytes, so the
// frames in progress always want more than the headroom. T-CONTs (7, 1) on
// link 0 and (6, 1) on link 1 are express with hard limits of 48 cells, their
// frames come whole in one fragment and their contexts are the only red ones,
// so a headroom of 96 cells, with RESERVE at 96 too, keeps buffer for all of
// them. The normal T-CONTs get quantum 24, so DRR always has a frame that fits.
localparam int HEADROOM_LIMIT = 48;
localparam int HEADROOM_EXPRESS_BYTES = 192;
localparam longint HEADROOM_PAUSE_US = 420;
localparam int HEADROOM_CONTEXTS = 6;
int headroom_free_least = 3072;

// Frames of the express class sent during the pause, in microseconds from
// its start. The buffer is full from about 330 us on.
longint headroom_times [14] = '{40, 100, 160, 220, 345, 350, 355, 360, 365, 370, 375, 380, 385, 390};

// contexts 0x10 and 0x11 of the port, then four more at 0x20 on T-CONTs 0 and 1
function automatic int headroom_port_id(input int port, input int i);
  return i < 2 ? port_id_of(port, i) : (((port + i) % 16) << 8) | (8'h20 + i - 2);
endfunction

task automatic headroom_feed();
  while (express_feeding) begin
    for (int p = 0; p < 6; p++)
      while (tb_port_busy(p) < 8)
        void'(tb_queue_frame(p, headroom_port_id(p, $urandom_range(HEADROOM_CONTEXTS - 1)), $urandom_range(1518, 600)));
    #(1 * US);
  end
endtask

// FREE_CELLS while the buffer is full
task automatic headroom_poll(input longint pause_ps);
  int free_cells;
  #(300 * US);
  while ($time < pause_ps + HEADROOM_PAUSE_US * US - 10 * US) begin
    reg_read(32'h0014, free_cells);
    if (free_cells < headroom_free_least) headroom_free_least = free_cells;
  end
endtask

task automatic run_express_headroom();
  int     express_port [2] = '{7, 6};
  int     express_tcont [2], express_port_id [2];
  int     headroom = 2 * HEADROOM_LIMIT;
  int     reserve_drops = 0, no_buffer_aborts = 0;
  longint pause_ps, release_ps, last_out, ahead;
  longint allowed = 4096 + 32 + 2 * (4 * ((1518 + 3) / 4) + 8);

  for (int l = 0; l < 2; l++) begin
    express_tcont[l] = express_port[l] * 64 + 1;
    express_port_id[l] = port_id_of(express_port[l], 1);
    if (link_of_tcont(express_tcont[l]) != l) tb_note_error($sformatf("express_headroom: T-CONT %0d is not on link %0d",
                                                                      express_tcont[l], l));
    write_class(express_tcont[l], HEADROOM_LIMIT, 0, 1'b1);
    write_context(express_port[l], int'(LOW_BYTE[1]), express_port_id[l], 1, 2, 1'b1);
  end
  for (int p = 0; p < 6; p++) begin
    write_class(p * 64, 4095, 24, 1'b0);
    write_class(p * 64 + 1, 4095, 24, 1'b0);
    for (int i = 2; i < HEADROOM_CONTEXTS; i++) write_context(p, 8'h20 + i - 2, headroom_port_id(p, i), i % 2, i % 2, 1'b1);
  end
  reg_write(32'h0016, headroom);
  reg_write(32'h0013, headroom);
  check_access_status("express_headroom setup");

  // first frame of every context in use is discarded
  for (int p = 0; p < 6; p++) tb_port_setup(p, 750, 20, 120, HEADROOM_CONTEXTS);
  tb_port_setup(6, 750, 4095, 4095, 1);
  tb_port_setup(7, 750, 4095, 4095, 1);
  for (int p = 0; p < 6; p++)
    for (int i = 0; i < HEADROOM_CONTEXTS; i++) void'(tb_queue_frame(p, headroom_port_id(p, i), 64));
  for (int l = 0; l < 2; l++) void'(tb_queue_frame(express_port[l], express_port_id[l], 64));
  wait_sent(50 * US);
  wait_quiet(5 * US, 50 * US);

  // normal traffic fills the buffer behind the pause, express frames arrive throughout
  set_pause(0, 1'b1);
  set_pause(1, 1'b1);
  pause_ps = $time;
  express_feeding = 1'b1;
  fork
    headroom_feed();
  join_none
  fork
    headroom_poll(pause_ps);
  join_none
  foreach (headroom_times[i]) begin
    if (pause_ps + headroom_times[i] * US > $time) #(pause_ps + headroom_times[i] * US - $time);
    for (int l = 0; l < 2; l++)
      express_frames.push_back(tb_queue_frame(express_port[l], express_port_id[l],
                                              $urandom_range(HEADROOM_EXPRESS_BYTES, 64)));
  end
  if (pause_ps + HEADROOM_PAUSE_US * US > $time) #(pause_ps + HEADROOM_PAUSE_US * US - $time);
  express_feeding = 1'b0;
  release_ps = $time;
  set_pause(0, 1'b0);
  set_pause(1, 1'b0);
  wait_sent(200 * US);
  wait_quiet(10 * US, 400 * US);

  // no express frame lacks buffer, normal frames meet the reserve and head-drop
  for (int t = 0; t < 512; t++) begin
    if (t == express_tcont[0] || t == express_tcont[1]) continue;
    reserve_drops += tb_adm_tcont_drops(t, 4);
    no_buffer_aborts += tb_adm_tcont_drops(t, 5);
  end
  $display("express_headroom: FREE_CELLS %0d at least while full, normal frames %0d RESERVE drops and %0d NO_BUFFER aborts",
           headroom_free_least, reserve_drops, no_buffer_aborts);
  if (headroom_free_least > 2 * headroom)
    tb_note_error($sformatf("express_headroom: the buffer never filled, FREE_CELLS %0d at least", headroom_free_least));
  if (reserve_drops == 0 || no_buffer_aborts == 0)
    tb_note_error($sformatf("express_headroom: normal frames met %0d RESERVE drops and %0d NO_BUFFER aborts, both expected",
                            reserve_drops, no_buffer_aborts));
  for (int l = 0; l < 2; l++) begin
    int lack = tb_adm_tcont_drops(express_tcont[l], 4) + tb_adm_tcont_drops(express_tcont[l], 5);
    if (lack != 0)
      tb_note_error($sformatf("express_headroom: %0d express frames of T-CONT %0d dropped for lack of buffer (RESERVE %0d, NO_BUFFER %0d)",
                              lack, express_tcont[l], tb_adm_tcont_drops(express_tcont[l], 4),
                              tb_adm_tcont_drops(express_tcont[l], 5)));
  end

  foreach (express_frames[i])
    if (tb_frame_out_ps(express_frames[i]) < 0)
      tb_note_error($sformatf("express_headroom: express frame %0d never left", express_frames[i]));

  // After the release every express frame queued in the pause goes before
  // the normal frames, behind at most the egress FIFO, the reader and the slot.
  for (int l = 0; l < 2; l++) begin
    int queued = 0;
    last_out = release_ps;
    foreach (express_frames[i]) begin
      int frame = express_frames[i];
      if (tb_frame_out_link(frame) != l || tb_frame_last_ps(frame) > release_ps - 2 * US) continue;
      queued++;
      if (tb_frame_out_ps(frame) > last_out) last_out = tb_frame_out_ps(frame);
    end
    ahead = tb_link_other_bytes(l, release_ps, last_out, express_port[l], express_port_id[l]);
    $display("express_headroom: link %0d, %0d express frames queued at the release, the last out %0.3f us after it, %0d bytes of normal frames ahead",
             l, queued, real'(last_out - release_ps) / 1.0e6, ahead);
    if (queued == 0) tb_note_error($sformatf("express_headroom: no express frame queued on link %0d at the release", l));
    if (ahead > allowed)
      tb_note_error($sformatf("express_headroom: link %0d: %0d bytes of normal frames left after the release ahead of the queued express frames, %0d allowed",
                              l, ahead, allowed));
  end
endtask

// Class writes both ways under traffic on T-CONTs (0, 0) and (1, 0), a
// class change of (2, 0) while its queue waits behind a pause of link 0 with
// six more frames sent after the write,
// and express traffic of (3, 1) through a tx reset of link 0 and a core
// reset. The reference bounds the express counters of frames near a write.
task automatic run_express_class_change();
  int     toggled [2] = '{0, 64};
  int     backlogged = 2 * 64;
  int     steady = 3 * 64 + 1;
  longint start;
  if (link_of_tcont(backlogged) != 0 || link_of_tcont(steady) != 0)
    tb_note_error("express_class_change: T-CONTs (2, 0) and (3, 1) are not on link 0");
  write_class(steady, 4095, 0, 1'b1);
  check_access_status("express_class_change setup");
  rate_ports(500, 8, 60, 3);
  rate_feeding = 1'b1;
  fork
    rate_feed(64, 600);
  join_none
  #(30 * US);

  // both ways under traffic
  for (int i = 0; i < 6; i++) begin
    foreach (toggled[j]) write_class(toggled[j], 4095, 0, i % 2 == 0);
    #(20 * US);
  end

  // A backlogged queue moved to express and back. The frames sent after the
  // write wait behind the pause, so they must count as express.
  set_pause(0, 1'b1);
  #(30 * US);
  write_class(backlogged, 4095, 0, 1'b1);
  for (int i = 0; i < 6; i++) void'(tb_queue_frame(2, port_id_of(2, 0), 300));
  #(60 * US);
  set_pause(0, 1'b0);
  #(150 * US);
  write_class(backlogged, 4095, 0, 1'b0);
  #(20 * US);

  // express traffic through a tx reset of link 0 and a core reset
  pulse_reset(5'b00100, 50);
  tb_link_event(1, $time);
  #(30 * US);
  start = $time;
  pulse_reset(5'b10000, 100);
  device_outage(8'hFF, EV_CORE_RESET, start, 2 * US, 4'b0111);
  #(20 * US);
  rate_feeding = 1'b0;
  wait_sent(300 * US);
endtask

// Two normal queues of link 0, (0, 0) of 1,518-byte frames at quantum 24 and
// (2, 0) of 65-byte frames at quantum 96, backlogged behind a pause, then
// drained while T-CONT (7, 1) sends 65-byte express frames at 750 Mb/s, so
// express takes keep landing inside the long rounds of (2, 0). Over a run of
// takes each queue gets its quantum n or n + 1 times and its deficit lies in
// [0, L + Q), so with r = 4 the short-frame bytes S and the long-frame bytes
// L_bytes keep |S - r L_bytes| within Q_s + (65 + Q_s) + r (1,518 + Q_l),
// whatever the express takes do.
localparam int SHARE_LONG_QUANTUM = 24;
localparam int SHARE_SHORT_QUANTUM = 96;
localparam longint SHARE_PAUSE_US = 400;
bit share_express = 1'b0;

task automatic share_feed(input int long_id, input int short_id, input int express_id);
  while (express_feeding) begin
    while (tb_port_busy(0) < 4) void'(tb_queue_frame(0, long_id, 1518));
    while (tb_port_busy(2) < 8) void'(tb_queue_frame(2, short_id, 65));
    while (share_express && tb_port_busy(7) < 8) express_frames.push_back(tb_queue_frame(7, express_id, 65));
    #(1 * US);
  end
endtask

task automatic run_express_drr_share();
  int     long_tcont = 0, short_tcont = 2 * 64, express_tcont = 7 * 64 + 1;
  int     long_id = port_id_of(0, 0), short_id = port_id_of(2, 0), express_id = port_id_of(7, 1);
  int     ratio = SHARE_SHORT_QUANTUM / SHARE_LONG_QUANTUM;
  longint release_ps, from_ps, to_ps, long_bytes, short_bytes, express_bytes, offset;
  longint short_q = 64 * SHARE_SHORT_QUANTUM, long_q = 64 * SHARE_LONG_QUANTUM;
  longint tolerance = short_q + (65 + short_q) + ratio * (1518 + long_q);
  if (link_of_tcont(long_tcont) != 0 || link_of_tcont(short_tcont) != 0 || link_of_tcont(express_tcont) != 0)
    tb_note_error("express_drr_share: a T-CONT is not on link 0");
  write_class(long_tcont, 4095, SHARE_LONG_QUANTUM, 1'b0);
  write_class(short_tcont, 4095, SHARE_SHORT_QUANTUM, 1'b0);
  write_class(express_tcont, 4095, 0, 1'b1);
  check_access_status("express_drr_share setup");

  // first frame of each context is discarded
  tb_port_setup(0, 750, 4095, 4095, 1);
  tb_port_setup(2, 750, 4095, 4095, 1);
  tb_port_setup(7, 750, 4095, 4095, 1);
  void'(tb_queue_frame(0, long_id, 64));
  void'(tb_queue_frame(2, short_id, 64));
  void'(tb_queue_frame(7, express_id, 64));
  wait_sent(50 * US);
  wait_quiet(5 * US, 50 * US);

  // backlog behind a pause, then the drain beside express traffic
  set_pause(0, 1'b1);
  express_feeding = 1'b1;
  fork
    share_feed(long_id, short_id, express_id);
  join_none
  #(SHARE_PAUSE_US * US);
  share_express = 1'b1;
  release_ps = $time;
  set_pause(0, 1'b0);
  #(140 * US);
  share_express = 1'b0;
  express_feeding = 1'b0;
  wait_sent(200 * US);
  wait_quiet(10 * US, 400 * US);

  from_ps = release_ps + 10 * US;
  to_ps = release_ps + 130 * US;
  long_bytes = tb_link_context_bytes(0, from_ps, to_ps, 0, long_id);
  short_bytes = tb_link_context_bytes(0, from_ps, to_ps, 2, short_id);
  express_bytes = tb_link_context_bytes(0, from_ps, to_ps, 7, express_id);
  offset = short_bytes - ratio * long_bytes;
  $display("express_drr_share: from %0.1f to %0.1f us after the release, %0d bytes of 1,518-byte frames, %0d of 65-byte frames, %0d express, %0d off the 1:%0d share",
           real'(from_ps - release_ps) / 1.0e6, real'(to_ps - release_ps) / 1.0e6, long_bytes, short_bytes, express_bytes,
           offset, ratio);
  if (long_bytes == 0 || short_bytes == 0 || express_bytes == 0)
    tb_note_error("express_drr_share: a queue sent nothing in the window");
  if (offset > tolerance || -offset > tolerance)
    tb_note_error($sformatf("express_drr_share: queues of quanta %0d and %0d sent %0d and %0d bytes beside express traffic, %0d off the share, %0d at most",
                            SHARE_LONG_QUANTUM, SHARE_SHORT_QUANTUM, long_bytes, short_bytes, offset, tolerance));
endtask

`TB_SCENARIO("express_latency_1518", run_express_latency(1518, 8, 200, 20 * US, 1'b1))
`TB_SCENARIO("express_latency_1518_before", run_express_latency(1518, 8, 200, 20 * US, 1'b0))
`TB_SCENARIO("express_latency_9216", run_express_latency(9216, 2, 140, 47_200 * NS, 1'b1))
`TB_SCENARIO("express_latency_9216_before", run_express_latency(9216, 2, 140, 47_200 * NS, 1'b0))
`TB_SCENARIO("express_headroom", run_express_headroom())
`TB_SCENARIO("express_class_change", run_express_class_change())
`TB_SCENARIO("express_drr_share", run_express_drr_share())
