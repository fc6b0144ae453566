// full-length rate scenarios of the top-level testbench

// Sustained phases must stay under this share of the buffer's write and read
// slots. A plusarg can lower it, to see the check fail.
real rate_ceiling = 70.0;
bit  rate_feeding = 1'b0;

// The mixed set sends frames of both lengths, so its bytes out are counted
// per context and length instead of from the frame count.
bit  rate_mixed = 1'b0;

// The first frame on every context after reset is dropped, up to 50 us of
// each port's traffic with 1,518-byte frames, so phases are measured after it.
localparam longint RATE_SETTLE_US = 60;

// The mixed set drops the first frame of each of its 32 contexts per port,
// about 270 us of a port's traffic at 750 Mb/s.
localparam longint RATE_MIXED_SETTLE_US = 300;

task automatic rate_ports(input int permille, input int frag_min, input int frag_max, input int interleave);
  for (int p = 0; p < 8; p++) tb_port_setup(p, permille, frag_min, frag_max, interleave);
endtask

// Keeps every generator a few frames ahead, so the ports run at their set
// rate until feeding stops.
task automatic rate_feed(input int min_bytes, input int max_bytes);
  while (rate_feeding) begin
    for (int p = 0; p < 8; p++)
      while (tb_port_busy(p) < 8) queue_random(p, 1, min_bytes, max_bytes);
    #(1 * US);
  end
endtask

// DRR quantum of 24 x 64 bytes on every T-CONT in use, one 1,518-byte frame a round
task automatic rate_quantum();
  logic [31:0] words [];
  for (int p = 0; p < 8; p++) begin
    words = '{tcont_word(p * 64, 4095, 0) | (32'd24 << 16), tcont_word(p * 64 + 1, 4095, 0) | (32'd24 << 16)};
    reg_write_burst(32'h1800 + p * 64, words);
  end
  check_access_status("rate quantum");
endtask

// Mixed set: 16 T-CONTs on every port, 64 queues per link, each fed by
// two contexts at low bytes 0x20 to 0x3F, one for 65-byte and one for
// 1,518-byte frames. Every T-CONT word leaves the quantum at 0.
localparam int RATE_MIXED_TCONTS = 16;
localparam int RATE_MIXED_LENGTH [2] = '{65, 1518};

function automatic int rate_mixed_port_id(input int port, input int tcont, input int long_frames);
  return ((port % 16) << 8) | (8'h20 + 2 * tcont + long_frames);
endfunction

task automatic rate_mixed_tconts();
  logic [31:0] words [];
  for (int p = 0; p < 8; p++) begin
    words = new[RATE_MIXED_TCONTS - 2];
    for (int t = 2; t < RATE_MIXED_TCONTS; t++) words[t - 2] = tcont_word(p * 64 + t, 4095, 0);
    reg_write_burst(32'h1800 + p * 64 + 2, words);
    words = new[2 * RATE_MIXED_TCONTS];
    for (int c = 0; c < 2 * RATE_MIXED_TCONTS; c++)
      words[c] = context_word(rate_mixed_port_id(p, c / 2, c % 2), c / 2, 0, 1'b1);
    reg_write_burst(32'h1000 + p * 256 + 8'h20, words);
  end
  check_access_status("rate mixed T-CONTs");
endtask

// frames of one length received from the mixed set so far
function automatic longint rate_mixed_count(input int long_frames);
  longint n = 0;
  for (int p = 0; p < 8; p++)
    for (int t = 0; t < RATE_MIXED_TCONTS; t++) n += tb_received_from(p, rate_mixed_port_id(p, t, long_frames));
  return n;
endfunction

function automatic longint rate_bytes_out(input int frame_bytes);
  if (!rate_mixed) return longint'(tb_received_count()) * frame_bytes;
  return rate_mixed_count(0) * RATE_MIXED_LENGTH[0] + rate_mixed_count(1) * RATE_MIXED_LENGTH[1];
endfunction

// Every port sends to its 16 T-CONTs in turn, 65 or 1,518 bytes at random.
task automatic rate_feed_mixed();
  int next_tcont [8];
  int long_frames;
  for (int p = 0; p < 8; p++) next_tcont[p] = 0;
  while (rate_feeding) begin
    for (int p = 0; p < 8; p++)
      while (tb_port_busy(p) < 8) begin
        long_frames = $urandom_range(1);
        void'(tb_queue_frame(p, rate_mixed_port_id(p, next_tcont[p], long_frames), RATE_MIXED_LENGTH[long_frames]));
        next_tcont[p] = (next_tcont[p] + 1) % RATE_MIXED_TCONTS;
      end
    #(1 * US);
  end
endtask

// Link capacity for the frames of the mixed set counted between two points
function automatic real rate_mixed_link_gbps(input longint short_frames, input longint long_frames);
  return 8.0 * real'(short_frames * RATE_MIXED_LENGTH[0] + long_frames * RATE_MIXED_LENGTH[1]) /
         real'(short_frames * 76 + long_frames * 1528);
endfunction

// Slot use of the shared buffer over one phase, and frames out. A checked
// phase fails above the ceiling.
task automatic rate_phase(input string phase, input longint length_ns, input int frame_bytes, input bit checked,
                          output real gbps);
  longint writes = tb_shared::buffer_writes;
  longint reads = tb_shared::buffer_reads;
  longint cycles = tb_shared::core_cycles;
  int     received = tb_received_count();
  longint bytes_out = rate_bytes_out(frame_bytes);
  real    write_use, read_use;

  #(length_ns * NS);
  cycles    = tb_shared::core_cycles - cycles;
  writes    = tb_shared::buffer_writes - writes;
  reads     = tb_shared::buffer_reads - reads;
  received  = tb_received_count() - received;
  bytes_out = rate_bytes_out(frame_bytes) - bytes_out;
  write_use = 100.0 * real'(writes) / real'(cycles);
  read_use  = 100.0 * real'(reads) / real'(cycles);
  gbps      = real'(bytes_out) * 8.0 / real'(length_ns);

  $display("rates %s: %0d ns, %0d core cycles, write slots %0.1f %%, read slots %0.1f %%, %0d frames out%s",
           phase, length_ns, cycles, write_use, read_use, received,
           frame_bytes > 0 || rate_mixed ? $sformatf(", %0.2f Gb/s of frames", gbps) : "");
  if (checked && write_use > rate_ceiling)
    tb_note_error($sformatf("rates %s: write slots %0.1f %% above %0.1f %%", phase, write_use, rate_ceiling));
  if (checked && read_use > rate_ceiling)
    tb_note_error($sformatf("rates %s: read slots %0.1f %% above %0.1f %%", phase, read_use, rate_ceiling));
endtask

// Eight ports of 64 to 1,518-byte frames in fragments of 5 to 60 payload
// bytes. After 500 us at 750 Mb/s the ports alternate 93.75 us at 1 Gb/s
// with 31.25 us of silence, which is still 750 Mb/s over every 125 us.
task automatic run_rate_fragments();
  real gbps;
  latency_limit_ps = 2 * US;
  rate_quantum();
  rate_ports(750, 5, 60, 3);
  rate_feeding = 1'b1;
  fork
    rate_feed(64, 1518);
  join_none

  #(RATE_SETTLE_US * US);
  rate_phase("750 Mb/s steady", 500_000, 0, 1'b1, gbps);

  rate_ports(0, 5, 60, 3);
  rate_phase("gap", 31_250, 0, 1'b1, gbps);
  for (int i = 1; i <= 7; i++) begin
    rate_ports(1000, 5, 60, 3);
    rate_phase($sformatf("1 Gb/s burst %0d", i), 93_750, 0, 1'b1, gbps);
    rate_ports(0, 5, 60, 3);
    rate_phase($sformatf("gap %0d", i), 31_250, 0, 1'b1, gbps);
  end

  rate_feeding = 1'b0;
  rate_ports(750, 5, 60, 3);
  wait_sent(500 * US);
endtask

// Link capacity for frames of this size, with the header and end words and
// the padding of the last data word.
function automatic real rate_link_gbps(input int frame_bytes);
  return 8.0 * real'(frame_bytes) / real'(4 * ((frame_bytes + 3) / 4) + 8);
endfunction

// Two more T-CONTs on every port, (p, 2) and (p, 3) on contexts 0x13 and
// 0x14, so that each link carries 16 queues. Their words leave the quantum
// at 0, its value after configuration, like those of configure().
function automatic int rate_port_id(input int port, input int tcont);
  return tcont < 2 ? port_id_of(port, tcont) : (((port + tcont) % 16) << 8) | (8'h11 + tcont);
endfunction

task automatic rate_four_tconts();
  logic [31:0] words [];
  for (int p = 0; p < 8; p++) begin
    words = '{tcont_word(p * 64 + 2, 4095, 0), tcont_word(p * 64 + 3, 4095, 0)};
    reg_write_burst(32'h1800 + p * 64 + 2, words);
    words = '{context_word(rate_port_id(p, 2), 2, 2, 1'b1), context_word(rate_port_id(p, 3), 3, 0, 1'b1)};
    reg_write_burst(32'h1000 + p * 256 + 8'h13, words);
  end
  check_access_status("rate T-CONTs");
endtask

// Every port sends to its four T-CONTs in turn.
task automatic rate_feed_four(input int frame_bytes);
  int next_tcont [8];
  for (int p = 0; p < 8; p++) next_tcont[p] = p % 4;
  while (rate_feeding) begin
    for (int p = 0; p < 8; p++)
      while (tb_port_busy(p) < 8) begin
        void'(tb_queue_frame(p, rate_port_id(p, next_tcont[p]), frame_bytes));
        next_tcont[p] = (next_tcont[p] + 1) % 4;
      end
    #(1 * US);
  end
endtask

// Whole frames in one fragment each at 6 Gb/s in. Both links pause while
// the input goes on, and the backlog then drains with both links busy. The
// drain must reach 90 % of what two links carry for this frame size. The
// default set has 8 queues per link with a quantum of 24 x 64 bytes, the
// wide set 16 queues per link at the quantum after configuration, and a
// frame size of 0 picks the mixed set. With express set, T-CONT 1 of ports 0
// and 1, one queue on each link and a twelfth of the traffic, is express.
task automatic run_rate_drain(input int frame_bytes, input longint pause_us, input longint drain_us,
                              input bit wide = 1'b0, input bit express = 1'b0);
  real    gbps, capacity;
  int     free_cells;
  longint short_frames, long_frames;
  rate_mixed = frame_bytes == 0;
  if (rate_mixed) rate_mixed_tconts();
  else if (wide) rate_four_tconts();
  else rate_quantum();
  if (express) begin
    reg_write(32'h1800 + 1, int'(tcont_word(1, 4095, 0) | (32'd24 << 16) | (32'd1 << 28)));
    reg_write(32'h1800 + 64 + 1, int'(tcont_word(64 + 1, 4095, 0) | (32'd24 << 16) | (32'd1 << 28)));
    check_access_status("rate express T-CONTs");
  end
  rate_ports(750, 4095, 4095, 1);
  rate_feeding = 1'b1;
  fork
    if (rate_mixed) rate_feed_mixed();
    else if (wide) rate_feed_four(frame_bytes);
    else rate_feed(frame_bytes, frame_bytes);
  join_none

  #((rate_mixed ? RATE_MIXED_SETTLE_US : RATE_SETTLE_US) * US);
  rate_phase("6 Gb/s in", 100_000, frame_bytes, 1'b1, gbps);

  set_pause(0, 1'b1);
  set_pause(1, 1'b1);
  rate_phase("both links paused", pause_us * 1000, frame_bytes, 1'b1, gbps);
  reg_read(32'h0014, free_cells);
  $display("rates free cells at the end of the pause: %0d of 3072", free_cells);
  set_pause(0, 1'b0);
  set_pause(1, 1'b0);

  #(2 * US);
  short_frames = rate_mixed_count(0);
  long_frames  = rate_mixed_count(1);
  rate_phase("drain", drain_us * 1000, frame_bytes, 1'b1, gbps);
  if (rate_mixed) begin
    short_frames = rate_mixed_count(0) - short_frames;
    long_frames  = rate_mixed_count(1) - long_frames;
    capacity     = rate_mixed_link_gbps(short_frames, long_frames);
    $display("rates drain of the mixed set: %0d frames of 65 and %0d of 1,518 bytes, links carry %0.2f Gb/s of them",
             short_frames, long_frames, capacity);
  end else begin
    capacity = rate_link_gbps(frame_bytes);
  end
  if (gbps < 0.9 * capacity)
    tb_note_error($sformatf("rates drain: %0.2f Gb/s of frames, 90 %% of %0.2f needed", gbps, capacity));

  rate_feeding = 1'b0;
  wait_sent(500 * US);
endtask

initial void'($value$plusargs("rate_ceiling=%f", rate_ceiling));

// 1,518-byte frames at 6 Gb/s in. Three times both links are paused for
// 30 us and released, and a core reset lands 3, 7 and 11 us into the drain
// that follows, while each reader is busy and its slot holds the next frame.
// The queued frames are lost (DR-17), the flush cuts the frame in each reader
// and takes the one in each slot out unread, and the traffic resumes.
task automatic run_rate_pause_reset();
  real    gbps;
  longint start;
  rate_quantum();
  rate_ports(750, 4095, 4095, 1);
  rate_feeding = 1'b1;
  fork
    rate_feed(1518, 1518);
  join_none

  #(RATE_SETTLE_US * US);
  rate_phase("6 Gb/s in", 50_000, 1518, 1'b1, gbps);
  for (int i = 0; i < 3; i++) begin
    set_pause(0, 1'b1);
    set_pause(1, 1'b1);
    rate_phase($sformatf("both links paused %0d", i + 1), 30_000, 1518, 1'b1, gbps);
    set_pause(0, 1'b0);
    set_pause(1, 1'b0);
    #(longint'(3 + 4 * i) * US);
    start = $time;
    pulse_reset(5'b10000, 200);
    device_outage(8'hFF, EV_CORE_RESET, start, 2 * US, 4'b1111);
    rate_phase($sformatf("after core reset %0d", i + 1), 50_000, 1518, 1'b1, gbps);
  end

  rate_feeding = 1'b0;
  wait_sent(500 * US);
endtask

`TB_SCENARIO("rate_fragments", run_rate_fragments())
`TB_SCENARIO("rate_drain_1518", run_rate_drain(1518, 150, 300))
`TB_SCENARIO("rate_drain_65", run_rate_drain(65, 80, 250))
`TB_SCENARIO("rate_drain_default_quantum", run_rate_drain(1518, 150, 300, 1'b1))
`TB_SCENARIO("rate_pause_reset", run_rate_pause_reset())
`TB_SCENARIO("rate_drain_mixed_default_quantum", run_rate_drain(0, 250, 300))
`TB_SCENARIO("rate_drain_express", run_rate_drain(1518, 150, 300, 1'b0, 1'b1))
