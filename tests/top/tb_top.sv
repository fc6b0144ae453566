// Top-level testbench of marettimo_top, driven and checked at the pins
`timescale 1ps / 1ps

module tb_top;

  import "DPI-C" function void tb_init(input int seed);
  import "DPI-C" function void tb_port_setup(input int port, input int rate_permille, input int frag_min,
                                             input int frag_max, input int interleave);
  import "DPI-C" function void tb_port_hold(input int port, input int hold);
  import "DPI-C" function int tb_port_busy(input int port);
  import "DPI-C" function int tb_queue_frame(input int port, input int port_id, input int bytes);
  import "DPI-C" function void tb_inject_hec(input int port, input int bits);
  import "DPI-C" function void tb_inject_presync(input int port, input int idle_index);
  import "DPI-C" function void tb_inject_mode(input int port, input int first_only, input int quiet_idles,
                                              input int end_next);
  import "DPI-C" function int tb_frame_sent(input int frame);
  import "DPI-C" function longint tb_frame_first_ps(input int frame);
  import "DPI-C" function int tb_port_in_fragment(input int port);
  import "DPI-C" function void tb_cfg_write(input int address, input int data, input longint time_ps);
  import "DPI-C" function void tb_port_event(input int kind, input int port_mask, input longint start_ps,
                                             input longint before_ps, input longint window_to_ps);
  import "DPI-C" function void tb_link_event(input int link_mask, input longint start_ps);
  import "DPI-C" function void tb_pause_edge(input int link, input int level, input longint time_ps);
  import "DPI-C" function void tb_congested(input int tcont, input longint from_ps, input longint to_ps);
  import "DPI-C" function void tb_adm_check(input int on);
  import "DPI-C" function int tb_adm_in_use(input int tcont);
  import "DPI-C" function int tb_link_trained(input int link);
  import "DPI-C" function int tb_link_train_words(input int link);
  import "DPI-C" function int tb_received_count();
  import "DPI-C" function void tb_note_error(input string text);
  import "DPI-C" function int tb_finish(input string scenario, input longint latency_limit_ps);
  import "DPI-C" function int tb_adm_model_avg(input int tcont);
  import "DPI-C" function int tb_adm_counts(input int which);
  import "DPI-C" function void tb_counter(input int which, input int index, input longint value, input int at_end);
  import "DPI-C" function void tb_counter_value(input int address, input longint value);
  import "DPI-C" function int tb_configured_context(input int i);
  import "DPI-C" function int tb_touched_tcont(input int i);
  import "DPI-C" function void tb_frame_plan(input int frame, input int size);
  import "DPI-C" function void tb_expect_ecc(input int frame, input int kind);
  import "DPI-C" function void tb_mark_overrun(input int frame);
  import "DPI-C" function void tb_context_abort(input int ctx, input int reason, input longint time_ps);
  import "DPI-C" function longint tb_frame_last_ps(input int frame);
  import "DPI-C" function int tb_frame_progress(input int frame);
  import "DPI-C" function int tb_frame_done_bytes(input int frame);
  import "DPI-C" function longint tb_fragment_start_ps(input int frame, input int index);
  import "DPI-C" function int tb_link_headers(input int link);
  import "DPI-C" function longint tb_link_header_ps(input int link);
  import "DPI-C" function longint tb_link_train_start_ps(input int link);
  import "DPI-C" function int tb_link_cut_count(input int link);
  import "DPI-C" function int tb_link_wire_cuts(input int link);
  import "DPI-C" function int tb_link_frame_bytes(input int link);
  import "DPI-C" function int tb_link_good_count(input int link);
  import "DPI-C" function int tb_received_from(input int port, input int port_id);
  import "DPI-C" function void tb_port_lost(input int port, input longint from_ps, input longint to_ps);
  import "DPI-C" function int tb_adm_tcont_drops(input int tcont, input int reason);
  import "DPI-C" function longint tb_frame_out_ps(input int frame);
  import "DPI-C" function int tb_frame_out_link(input int frame);
  import "DPI-C" function longint tb_link_other_bytes(input int link, input longint from_ps, input longint to_ps,
                                                      input int port, input int port_id);
  import "DPI-C" function longint tb_link_context_bytes(input int link, input longint from_ps, input longint to_ps,
                                                        input int port, input int port_id);

  localparam int EV_RESYNC = 1, EV_DEVICE = 2, EV_CORE_RESET = 3, EV_OVERLOAD = 4;
  localparam longint US = 1_000_000;
  localparam longint NS = 1_000;

  // pins
  logic       ref_clk = 1'b0;
  logic       reset_n = 1'b0;
  wire        mac_a_clk, mac_b_clk;
  wire  [7:0] mac_a_data, mac_b_data;
  wire        sw0_clk, sw1_clk;
  wire  [7:0] sw0_data, sw1_data;
  logic [1:0] sw_pause = 2'b00;
  wire        spi_sclk, spi_cs_n, spi_mosi, spi_miso;
  wire        irq_n;
  wire  [3:0] status;

  always #20000 ref_clk = ~ref_clk;

  marettimo_top dut (
    .ref_clk, .reset_n,
    .mac_a_clk, .mac_a_data, .mac_b_clk, .mac_b_data,
    .sw0_clk, .sw0_data, .sw1_clk, .sw1_data, .sw_pause,
    .spi_sclk, .spi_cs_n, .spi_mosi, .spi_miso,
    .irq_n, .status
  );

  tb_mac #(.DEVICE(0)) mac_a (.clk_pin(mac_a_clk), .data_pin(mac_a_data));
  tb_mac #(.DEVICE(1)) mac_b (.clk_pin(mac_b_clk), .data_pin(mac_b_data));
  tb_sw_rx #(.LINK(0)) link0 (.clk_pin(sw0_clk), .data_pin(sw0_data));
  tb_sw_rx #(.LINK(1)) link1 (.clk_pin(sw1_clk), .data_pin(sw1_data));
  tb_spi spi (.sclk(spi_sclk), .cs_n(spi_cs_n), .mosi(spi_mosi), .miso(spi_miso));

  // contexts used on every port: low byte, Port-ID high nibble, T-CONT within the port, color
  localparam int CONTEXTS_PER_PORT = 3;
  localparam logic [7:0] LOW_BYTE [CONTEXTS_PER_PORT] = '{8'h10, 8'h11, 8'h12};

  function automatic logic [31:0] context_word(input int port_id, input int tcont, input int color, input bit valid);
    return (32'(valid) << 17) | (32'((port_id >> 8) & 15) << 13) | (32'(tcont & 63) << 7) | (32'(color & 3) << 5);
  endfunction

  function automatic logic [31:0] tcont_word(input int tcont, input int limit, input int profile);
    return (32'(link_of_tcont(tcont)) << 15) | (32'(profile & 7) << 12) | 32'(limit & 12'hFFF);
  endfunction

  function automatic int port_id_of(input int port, input int k);
    return (((port + k) % 16) << 8) | int'(LOW_BYTE[k]);
  endfunction

  function automatic int tcont_of(input int port, input int k);
    return port * 64 + k % 2;
  endfunction

  function automatic int link_of_tcont(input int tcont);
    return ((tcont >> 6) + (tcont & 1)) % 2;
  endfunction

  string  scenario;
  int     seed = 1;
  longint latency_limit_ps = 0;

  // register access

  // A maximum frame length write is logged at its last SCLK edge, from which
  // the interface measures its window.
  task automatic reg_write(input int address, input int data);
    bit ok;
    spi.write(16'(address), 32'(data), ok);
    if (!ok) tb_note_error($sformatf("register write %04x refused", address));
    tb_cfg_write(address, data, address >= 32'h1C00 && address < 32'h1E00 ? spi.last_rise_ps : $time);
  endtask

  task automatic reg_write_burst(input int address, input logic [31:0] data []);
    bit ok;
    spi.write_burst(16'(address), data, ok);
    foreach (data[i]) tb_cfg_write(address + i, int'(data[i]), $time);
  endtask

  // Writes report a refusal or time-out only in ACCESS_STATUS.
  task automatic check_access_status(input string where);
    int value;
    reg_read(32'h0007, value);
    if (value[3:0] != 0)
      tb_note_error($sformatf("%s: ACCESS_STATUS %08x, last failed address %04x", where, value, value >>> 16));
    if (value[3:0] != 0) reg_write(32'h0007, 15);
  endtask

  task automatic reg_read(input int address, output int data);
    bit ok;
    logic [31:0] value;
    spi.read(16'(address), value, ok);
    if (!ok) tb_note_error($sformatf("register read %04x refused", address));
    data = int'(value);
  endtask

  task automatic wait_status(input logic [3:0] mask, input longint timeout_ps, input string what);
    longint limit = $time + timeout_ps;
    while ((status & mask) != mask && $time < limit) #(10 * NS);
    if ((status & mask) != mask)
      tb_note_error($sformatf("%s: status %b after %0d us", what, status, timeout_ps / US));
  endtask

  task automatic wait_links_trained(input longint timeout_ps);
    longint limit = $time + timeout_ps;
    while (!(tb_link_trained(0) && tb_link_trained(1)) && $time < limit) #(100 * NS);
    if (!(tb_link_trained(0) && tb_link_trained(1)))
      tb_note_error("switch links never trained");

    // The receiver needs eight training words to find the nibble phase
    // before it hands words on, so 1,016 of the 1,024 reach the parser. The
    // pins also carry TRAIN while the link is held in reset, and the pins
    // cannot tell when that ends, so only the lower bound is checked.
    for (int l = 0; l < 2; l++) begin
      $display("link %0d: %0d training words seen", l, tb_link_train_words(l));
      if (tb_link_train_words(l) < 1016)
        tb_note_error($sformatf("link %0d: %0d training words seen, at least 1,016 expected", l,
                                tb_link_train_words(l)));
    end
  endtask

  // configuration

  task automatic write_context(input int port, input int low, input int port_id, input int tcont, input int color,
                               input bit valid);
    reg_write(32'h1000 + port * 256 + low, int'(context_word(port_id, tcont, color, valid)));
  endtask

  task automatic write_tcont(input int tcont, input int limit, input int profile);
    reg_write(32'h1800 + tcont, int'(tcont_word(tcont, limit, profile)));
  endtask

  // Profile 0 never drops: min and max at 4,095 cells lie above any occupancy.
  task automatic configure();
    logic [31:0] words [];
    reg_write(32'h0010, 128);
    words = '{32'h0FFF_0FFF, 32'h0FFF_0FFF, 32'h0FFF_0FFF, 32'd4};
    reg_write_burst(32'h1A00, words);
    for (int p = 0; p < 8; p++) begin
      words = '{tcont_word(p * 64, 4095, 0), tcont_word(p * 64 + 1, 4095, 0)};
      reg_write_burst(32'h1800 + p * 64, words);
      words = new[CONTEXTS_PER_PORT];
      for (int k = 0; k < CONTEXTS_PER_PORT; k++) words[k] = context_word(port_id_of(p, k), k % 2, k % 3, 1'b1);
      reg_write_burst(32'h1000 + p * 256 + int'(LOW_BYTE[0]), words);
    end
    check_access_status("configuration");
  endtask

  task automatic boot();
    reset_n = 1'b0;
    #(2 * US);
    reset_n = 1'b1;
    wait_status(4'b0001, 200 * US, "initialization");
    configure();
    wait_status(4'b0111, 400 * US, "receive alignment");
    wait_links_trained(100 * US);
  endtask

  // traffic

  task automatic setup_all(input int rate, input int frag_min, input int frag_max, input int interleave);
    for (int p = 0; p < 8; p++) tb_port_setup(p, rate, frag_min, frag_max, interleave);
  endtask

  task automatic queue_random(input int port, input int count, input int min_bytes, input int max_bytes);
    for (int i = 0; i < count; i++) begin
      int k = $urandom_range(CONTEXTS_PER_PORT - 1);
      void'(tb_queue_frame(port, port_id_of(port, k), $urandom_range(max_bytes, min_bytes)));
    end
  endtask

  task automatic queue_all(input int count, input int min_bytes, input int max_bytes);
    for (int p = 0; p < 8; p++) queue_random(p, count, min_bytes, max_bytes);
  endtask

  function automatic bit generators_busy();
    for (int p = 0; p < 8; p++)
      if (tb_port_busy(p) != 0) return 1'b1;
    return 1'b0;
  endfunction

  task automatic wait_sent(input longint timeout_ps);
    longint limit = $time + timeout_ps;
    while (generators_busy() && $time < limit) #(200 * NS);
    if (generators_busy()) tb_note_error("generators still busy at the time limit");
  endtask

  // Quiet means no new frame on a link for the given time.
  task automatic wait_quiet(input longint quiet_ps, input longint timeout_ps);
    longint limit = $time + timeout_ps;
    int     seen = tb_received_count();
    longint since = $time;
    while ($time < limit && $time - since < quiet_ps) begin
      #(500 * NS);
      if (tb_received_count() != seen) begin
        seen  = tb_received_count();
        since = $time;
      end
    end
  endtask

  task automatic hold_all(input bit hold);
    for (int p = 0; p < 8; p++) tb_port_hold(p, int'(hold));
  endtask

  task automatic set_pause(input int link, input bit level);
    sw_pause[link] = level;
    tb_pause_edge(link, int'(level), $time);
  endtask

  task automatic pulse_reset(input int mask, input int cycles);
    reg_write(32'h0003, (cycles << 16) | mask);
  endtask

  // Epoch advance of a device or the core, with the window in which
  // fragments may have been lost.
  // STATUS is polled meanwhile. A port that reads out of SYNC forwards
  // nothing, so the reference takes every fragment that arrives well inside
  // such a stretch as lost.
  task automatic device_outage(input int port_mask, input int kind, input longint start_ps, input longint before_ps,
                               input logic [3:0] back_mask);
    longint down_from [8], down_to [8];
    longint limit = $time + 400 * US;
    longint read_start;
    int     value;
    bit     done = 1'b0;
    for (int p = 0; p < 8; p++) begin
      down_from[p] = -1;
      down_to[p] = -1;
    end
    while (!done && $time < limit) begin
      read_start = $time;
      reg_read(32'h0004, value);
      done = 1'b1;
      for (int p = 0; p < 8; p++)
        if ((port_mask >> p) & 1) begin
          if (!value[3 + p]) begin
            if (down_from[p] < 0) down_from[p] = $time;
            down_to[p] = read_start;
            done = 1'b0;
          end else if (down_from[p] < 0 && $time < start_ps + 30 * US) begin
            done = 1'b0;
          end
        end
    end

    wait_status(back_mask, 400 * US, "recovery");
    #(1 * US);
    tb_port_event(kind, port_mask, start_ps, before_ps, $time);
    for (int p = 0; p < 8; p++)
      if (down_from[p] >= 0 && down_to[p] > down_from[p]) tb_port_lost(p, down_from[p], down_to[p]);
  endtask

  // statistics counters, low word then high word
  task automatic read_counter(input int address, output longint value);
    int low, high;
    reg_read(address, low);
    reg_read(address + 1, high);
    value = (longint'(high & 15) << 32) | longint'(unsigned'(low));
  endtask

  // +dump_counters prints every counter read at the end, to compare runs
  task automatic note_counter(input int address, input longint value);
    tb_counter_value(address, value);
    if ($test$plusargs("dump_counters")) $display("counter %04x %0d", address, value);
  endtask

  // Counters read zero after configuration, so only the end of a run is read:
  // every counter of every configured context and all 64 global counters.
  // Frame and fragment counts cannot reach 2^32 in a run, so their high words
  // are read only for global counter 0, and the bytes counters always.
  task automatic read_counters(input int at_end);
    longint value;
    if (at_end == 0) return;
    for (int i = 0; tb_configured_context(i) >= 0; i++)
      for (int f = 0; f < 4; f++) begin
        int address = 32'h4000 + 8 * tb_configured_context(i) + 2 * f;
        if (f == 1) read_counter(address, value);
        else read_low(address, value);
        note_counter(address, value);
      end
    for (int i = 0; i < 64; i++) begin
      if (i == 0) read_counter(32'h0100 + 2 * i, value);
      else read_low(32'h0100 + 2 * i, value);
      note_counter(32'h0100 + 2 * i, value);
    end

    // oversize counters of the T-CONTs the run used
    for (int i = 0; tb_touched_tcont(i) >= 0; i++) begin
      if (i == 0) read_counter(32'h2000 + 2 * tb_touched_tcont(i), value);
      else read_low(32'h2000 + 2 * tb_touched_tcont(i), value);
      note_counter(32'h2000 + 2 * tb_touched_tcont(i), value);
    end
  endtask

  task automatic read_low(input int address, output longint value);
    int low;
    reg_read(address, low);
    value = longint'(unsigned'(low));
  endtask

  // scenarios

  task automatic run_short_interleave();
    setup_all(700, 5, 40, 4);
    queue_all(24, 64, 300);
    for (int p = 0; p < 8; p++) begin
      void'(tb_queue_frame(p, port_id_of(p, 0), 40));
      void'(tb_queue_frame(p, port_id_of(p, 1), 63));
    end
    queue_all(8, 64, 200);
    wait_sent(300 * US);
  endtask

  task automatic run_pause_both();
    setup_all(600, 5, 60, 3);
    queue_all(40, 64, 400);
    #(15 * US);
    set_pause(0, 1'b1);
    #(3 * US);
    set_pause(1, 1'b1);
    #(20 * US);
    set_pause(0, 1'b0);
    #(4 * US);
    set_pause(1, 1'b0);
    wait_sent(300 * US);
  endtask

  task automatic run_hec_errors();
    setup_all(600, 8, 60, 3);
    queue_all(30, 64, 300);
    for (int i = 0; i < 12; i++) begin
      #(2 * US);
      tb_inject_hec(i % 8, 1 + i % 2);
    end
    #(3 * US);
    tb_inject_mode(2, 0, 12, 0);
    tb_inject_hec(2, 3);
    #(4 * US);
    tb_inject_mode(6, 0, 12, 0);
    tb_inject_hec(6, 3);
    wait_sent(300 * US);
  endtask

  task automatic run_resets();
    longint start;
    setup_all(600, 8, 60, 3);
    queue_all(20, 64, 300);
    #(15 * US);

    // core reset in mid-traffic
    start = $time;
    pulse_reset(5'b10000, 100);
    device_outage(8'hFF, EV_CORE_RESET, start, 2 * US, 4'b0111);
    queue_all(10, 64, 300);
    #(20 * US);

    // tx reset of link 0 alone, which starts when the SPI word ends
    pulse_reset(5'b00100, 50);
    tb_link_event(1, $time);
    queue_all(10, 64, 300);
    wait_sent(300 * US);
  endtask

  task automatic run_dr1_full_rate();
    mac_a.ppm = 200.0;
    mac_b.ppm = 200.0;
    latency_limit_ps = 2 * US;
    setup_all(750, 5, 5, 8);
    queue_all(30, 64, 96);
    #(20 * US);
    tb_inject_mode(3, 0, 12, 0);
    tb_inject_hec(3, 3);
    wait_sent(400 * US);
  endtask

  task automatic run_dr2_first_fragment();
    setup_all(500, 8, 40, 3);
    queue_all(12, 64, 300);
    #(10 * US);
    tb_inject_mode(1, 1, 12, 0);
    tb_inject_hec(1, 3);
    #(6 * US);
    tb_inject_mode(5, 0, 3, 1);
    tb_inject_hec(5, 3);
    wait_sent(300 * US);
  endtask

  task automatic run_dr2_reset_and_clock();
    longint start;
    setup_all(600, 8, 60, 3);
    queue_all(24, 64, 300);
    #(12 * US);
    start = $time;
    pulse_reset(5'b10000, 100);
    device_outage(8'hFF, EV_CORE_RESET, start, 2 * US, 4'b0111);
    #(10 * US);
    start = $time;
    mac_b.stop();
    #(3 * US);
    mac_b.restart(777);
    device_outage(8'hF0, EV_DEVICE, start, 2 * US, 4'b0101);
    queue_all(6, 64, 300);
    wait_sent(300 * US);
  endtask

  task automatic run_dr3_rx_resets();
    longint start;
    setup_all(600, 8, 60, 3);
    queue_all(30, 64, 300);
    #(10 * US);
    foreach (dr3_lengths[i]) begin
      int device = i % 2;

      // back-to-back fragments on the device, so one is in flight when the reset ends
      for (int p = 4 * device; p < 4 * device + 4; p++) tb_port_setup(p, 1000, 8, 60, 3);
      start = $time;
      pulse_reset(device ? 5'b00010 : 5'b00001, dr3_lengths[i]);
      #(2 * US);
      for (int p = 4 * device; p < 4 * device + 4; p++) tb_port_setup(p, 600, 8, 60, 3);
      device_outage(device ? 8'hF0 : 8'h0F, EV_DEVICE, start, 2 * US, device ? 4'b0101 : 4'b0011);
      #(5 * US);
    end
    wait_sent(400 * US);
  endtask

  // 30 and 50 core cycles lie under the monitor's 64-cycle detection time, 200 and 400 above it.
  int dr3_lengths [4] = '{30, 50, 200, 400};

  task automatic run_dr4_clock_stop();
    longint start;
    setup_all(600, 20, 200, 3);
    queue_all(30, 64, 600);
    #(15 * US);
    while (!tb_port_in_fragment(0)) #(8 * NS);
    start = $time;
    mac_a.stop();
    #(10 * US);
    mac_a.restart(1234);
    device_outage(8'h0F, EV_DEVICE, start, 2 * US, 4'b0011);
    queue_random(0, 6, 64, 300);
    wait_sent(400 * US);
  endtask

  // One frame N waits in its queue behind a pause, the next frame N+1 of
  // the same context commits while N is read. The pause release moves in
  // 8 ns steps across N+1's commit.
  task automatic run_dr5_commit_offsets(input int steps, input int step_ns);
    int     tcont = tcont_of(0, 0);
    int     link = link_of_tcont(tcont);
    tb_shared::watch_queue = tcont;
    tb_port_setup(0, 1000, 4095, 4095, 1);
    for (int i = 0; i < steps; i++) begin
      int     first = tb_queue_frame(0, port_id_of(0, 0), 256);
      int     second;
      longint release_at;
      set_pause(link, 1'b1);
      while (tb_frame_sent(first) == 0) #(8 * NS);
      #(3 * US);

      // N is queued by now, so the probe takes the done of N and the enqueue of N+1
      tb_shared::watch_enq = -1;
      tb_shared::watch_done = -1;
      second = tb_queue_frame(0, port_id_of(0, 0), 64);
      while (tb_frame_first_ps(second) < 0) #(2 * NS);

      // N+1 is one 69-byte GEM frame, so its last byte is 552 ns after its first
      release_at = tb_frame_first_ps(second) + 552 * NS + longint'(i - steps / 2) * step_ns * NS;
      if (release_at > $time) #(release_at - $time);
      set_pause(link, 1'b0);
      #(3 * US);
      if (tb_shared::watch_enq >= 0 && tb_shared::watch_done >= 0)
        $display("dr5 step %0d: release %0d ns from the last byte of N+1, enqueue of N+1 minus done of N %0d core cycles",
                 i, (i - steps / 2) * step_ns, tb_shared::watch_enq - tb_shared::watch_done);
    end
  endtask

  task automatic run_dr7_remap();
    int f, g, h;
    setup_all(300, 20, 40, 2);
    write_context(2, 8'h34, 12'h134, 0, 0, 1'b1);
    #(2 * US);
    void'(tb_queue_frame(2, 12'h134, 64));
    f = tb_queue_frame(2, 12'h134, 400);
    while (tb_frame_sent(f) == 0) #(8 * NS);
    tb_port_hold(2, 1);
    while (tb_port_in_fragment(2)) #(8 * NS);
    #(1 * US);
    write_context(2, 8'h34, 12'h234, 0, 0, 1'b1);
    #(1 * US);
    g = tb_queue_frame(2, 12'h234, 200);
    h = tb_queue_frame(2, 12'h234, 120);
    tb_port_hold(2, 0);
    wait_sent(200 * US);
  endtask

  task automatic run_remap_waiting();
    int f;
    int link = link_of_tcont(tcont_of(2, 0));
    setup_all(300, 20, 200, 1);
    write_context(2, 8'h34, 12'h134, 0, 0, 1'b1);
    #(2 * US);
    void'(tb_queue_frame(2, 12'h134, 64));
    wait_sent(50 * US);
    #(5 * US);
    set_pause(link, 1'b1);
    #(1 * US);
    f = tb_queue_frame(2, 12'h134, 300);
    wait_sent(50 * US);
    #(3 * US);
    write_context(2, 8'h34, 12'h234, 0, 0, 1'b1);
    #(2 * US);
    set_pause(link, 1'b0);
    #(5 * US);
  endtask

  // Profile 1 on T-CONT (1,0): W 1 halves the distance to q at every update,
  // so a few sweep slots (437 us apart) bring the average from well above
  // max back under min.
  task automatic run_avg_decay(input int silent_sweeps);
    int     tcont = tcont_of(1, 0);
    int     link = link_of_tcont(tcont);
    longint congested_from, congested_to;
    reg_write(32'h1A08 + 0, (24 << 16) | 12);
    reg_write(32'h1A08 + 1, (20 << 16) | 10);
    reg_write(32'h1A08 + 2, (16 << 16) | 8);
    reg_write(32'h1A08 + 3, 1);
    reg_write(32'h1A08 + 4, 48);
    reg_write(32'h1A08 + 5, 40);
    reg_write(32'h1A08 + 6, 32);
    write_tcont(tcont, 4095, 1);
    tb_adm_check(1);
    tb_port_setup(1, 750, 128, 128, 1);
    #(2 * US);

    congested_from = $time;
    set_pause(link, 1'b1);
    for (int i = 0; i < 60; i++) void'(tb_queue_frame(1, port_id_of(1, 0), 128));
    wait_sent(100 * US);
    set_pause(link, 1'b0);
    #(10 * US);
    congested_to = $time;
    tb_congested(tcont, congested_from, congested_to);
    $display("avg_decay: model average %0d/4096 cells after the pause", tb_adm_model_avg(tcont));

    #(longint'(silent_sweeps) * 437 * US);
    $display("avg_decay: model average %0d/4096 cells after the silence", tb_adm_model_avg(tcont));
    for (int i = 0; i < 10; i++) void'(tb_queue_frame(1, port_id_of(1, 0), 128));
    wait_sent(100 * US);
  endtask

  // Frames alternate 65 and 73 bytes, one fragment each, 74 bytes on the
  // line with the GEM header on average.
  task automatic queue_dr8(input longint line_us, input int rate_permille);
    int count = int'(line_us) * rate_permille / 8 / 74 + 1;
    for (int p = 0; p < 8; p++)
      for (int i = 0; i < count; i++)
        void'(tb_queue_frame(p, port_id_of(p, i % CONTEXTS_PER_PORT), (i % 2) ? 73 : 65));
  endtask

  // A 65-byte frame takes 76 link bytes and a 73-byte one 84, so two
  // saturated links carry 6.9 Gb/s of these frames. We ask for 90 % of that
  // while the backlog of the pause drains.
  localparam real DR8_DRAIN_GBPS = 6.2;

  task automatic run_dr8_rates(input longint phase_us);
    real gbps;
    setup_all(750, 60, 73, 8);

    // 6 Gb/s in, then both links paused while it goes on, then the drain at 8 Gb/s out
    queue_dr8(2 * phase_us + 20, 750);
    #(5 * US);
    slot_report("6 Gb/s in", phase_us, gbps);
    set_pause(0, 1'b1);
    set_pause(1, 1'b1);
    #(longint'(phase_us / 2) * US);
    set_pause(0, 1'b0);
    set_pause(1, 1'b0);
    slot_report("drain after the pause", 10, gbps);
    if (gbps < DR8_DRAIN_GBPS)
      tb_note_error($sformatf("dr8: %0.2f Gb/s of frames out while draining, %0.1f needed", gbps, DR8_DRAIN_GBPS));
    wait_sent(longint'(phase_us) * 4 * US);
    wait_quiet(5 * US, 200 * US);

    // 93.75 us burst at 1 Gb/s on every port
    setup_all(1000, 60, 73, 8);
    queue_dr8(94, 1000);
    #(1 * US);
    slot_report("1 Gb/s burst", 90, gbps);
    wait_sent(longint'(phase_us) * 4 * US);
  endtask

  // frames out counted at 69 bytes, the mean of 65 and 73
  task automatic slot_report(input string phase, input longint length_us, output real gbps);
    longint w0 = tb_shared::buffer_writes, r0 = tb_shared::buffer_reads, c0 = tb_shared::core_cycles;
    int     f0 = tb_received_count();
    #(length_us * US);
    $display("dr8 %s: write slots %0.1f %%, read slots %0.1f %% over %0d core cycles, %0.2f Gb/s of frames out",
             phase,
             100.0 * real'(tb_shared::buffer_writes - w0) / real'(tb_shared::core_cycles - c0 + 1),
             100.0 * real'(tb_shared::buffer_reads - r0) / real'(tb_shared::core_cycles - c0 + 1),
             tb_shared::core_cycles - c0, real'(tb_received_count() - f0) * 69.0 * 8.0 / real'(length_us * 1000));
    gbps = real'(tb_received_count() - f0) * 69.0 * 8.0 / real'(length_us * 1000);
  endtask

  // Both links paused while every port sends, so admission drops by WRED on
  // profiles 1 and 2, by the hard limit of T-CONT (2, 0) and by the reserve.
  // Context (7, 0x12) uses color code 3, which counts as red.
  task automatic run_congestion();
    logic [31:0] words [];

    // profile 1, W 2: green 30 to 90 cells, yellow 20 to 60, red 10 to 40
    words = '{(90 << 16) | 30, (60 << 16) | 20, (40 << 16) | 10, 2, 240, 80, 30};
    reg_write_burst(32'h1A08, words);

    // profile 2, W 3: green 50 to 150, yellow 30 to 100, red 15 to 50
    words = '{(150 << 16) | 50, (100 << 16) | 30, (50 << 16) | 15, 3, 400, 140, 35};
    reg_write_burst(32'h1A10, words);
    for (int p = 3; p < 8; p++) begin
      write_tcont(p * 64, 4095, p < 6 ? 1 : 2);
      write_tcont(p * 64 + 1, 4095, p < 6 ? 1 : 2);
    end
    write_tcont(2 * 64, 40, 0);
    write_context(7, 8'h12, port_id_of(7, 2), 0, 3, 1'b1);
    reg_write(32'h0013, 2200);
    check_access_status("congestion setup");

    setup_all(750, 60, 400, 3);
    set_pause(0, 1'b1);
    set_pause(1, 1'b1);
    queue_all(36, 100, 1200);
    #(220 * US);
    set_pause(0, 1'b0);
    set_pause(1, 1'b0);
    wait_sent(400 * US);

    // every admission reason and every color must have dropped
    begin
      longint by_reason [5] = '{0, 0, 0, 0, 0};
      longint by_color [3] = '{0, 0, 0};
      longint value;
      for (int c = 0; c < 3; c++)
        for (int r = 1; r < 5; r++) begin
          read_low(32'h0100 + 2 * (16 * c + r), value);
          by_reason[r] += value;
          by_color[c] += value;
        end
      $display("congestion: drops WRED_RANDOM %0d, WRED_MAX %0d, TCONT_LIMIT %0d, RESERVE %0d; green %0d, yellow %0d, red %0d",
               by_reason[1], by_reason[2], by_reason[3], by_reason[4], by_color[0], by_color[1], by_color[2]);
      for (int r = 1; r < 5; r++)
        if (by_reason[r] == 0) tb_note_error($sformatf("congestion: no drop with reason %0d", r));
      for (int c = 0; c < 3; c++)
        if (by_color[c] == 0) tb_note_error($sformatf("congestion: no drop of color %0d", c));
    end
  endtask

  // 48 frames of 63 cells fill 3,024 cells behind a pause. The victim then
  // takes 1 cell and 16 per fragment: free goes 48, 47, 31, 15, and its fourth
  // fragment finds 15 free cells for 16 and aborts the frame.
  task automatic run_no_buffer();
    int victim, after;
    reg_write(32'h0013, 16);
    setup_all(750, 4095, 4095, 1);
    for (int p = 0; p < 8; p++)
      for (int k = 0; k < CONTEXTS_PER_PORT; k++) void'(tb_queue_frame(p, port_id_of(p, k), 64));
    wait_sent(50 * US);
    #(5 * US);

    set_pause(0, 1'b1);
    set_pause(1, 1'b1);
    for (int i = 0; i < 48; i++) void'(tb_queue_frame(i % 6, port_id_of(i % 6, (i / 6) % 3), 4032));
    wait_sent(600 * US);
    #(5 * US);

    tb_port_setup(6, 750, 5, 4095, 1);
    victim = tb_queue_frame(6, port_id_of(6, 0), 64 + 5 * 1024);
    tb_frame_plan(victim, 64);
    for (int i = 0; i < 5; i++) tb_frame_plan(victim, 1024);
    after = tb_queue_frame(6, port_id_of(6, 0), 300);
    wait_sent(100 * US);
    #(5 * US);
    if (tb_adm_counts(2) != 1)
      tb_note_error($sformatf("no_buffer: %0d aborts by admission, the victim alone expected", tb_adm_counts(2)));
    set_pause(0, 1'b0);
    set_pause(1, 1'b0);
    wait_quiet(10 * US, 400 * US);
  endtask

  // With AGE_TICK 20,000 (200 us) and AGE_LIMIT 1 a stalled frame is aborted
  // between 200 and 564 us after its last fragment. Port 4 sends one frame
  // over the 9,216-byte limit.
  localparam int AGE_TICK_CYCLES = 20000;

  task automatic run_ageing();
    int     frame, ctx, oversize;
    longint last_ps, polled_ps, seen_ps, value;
    longint tick_ps = longint'(AGE_TICK_CYCLES) * 10 * NS;
    reg_write(32'h0011, AGE_TICK_CYCLES);
    reg_write(32'h0012, 1);
    ctx = 3 * 256 + int'(LOW_BYTE[0]);
    tb_port_setup(3, 600, 100, 300, 1);
    tb_port_setup(4, 750, 1000, 3000, 1);
    void'(tb_queue_frame(3, port_id_of(3, 0), 64));
    void'(tb_queue_frame(4, port_id_of(4, 0), 64));
    wait_sent(50 * US);
    #(5 * US);

    frame = tb_queue_frame(3, port_id_of(3, 0), 1200);
    tb_frame_plan(frame, 200);
    while (tb_frame_progress(frame) == 0) #(8 * NS);
    tb_port_hold(3, 1);
    while (tb_port_in_fragment(3)) #(8 * NS);
    last_ps = $time;

    oversize = tb_queue_frame(4, port_id_of(4, 0), 9300);
    void'(tb_queue_frame(4, port_id_of(4, 0), 700));

    // poll the frames-dropped counter of the context
    polled_ps = $time;
    seen_ps = -1;
    while (seen_ps < 0 && $time - last_ps < 2 * tick_ps + 400 * US) begin
      polled_ps = $time;
      read_low(32'h4000 + 8 * ctx + 4, value);
      if (value != 0) seen_ps = $time;
      else #(5 * US);
    end
    if (seen_ps < 0) begin
      tb_note_error("ageing: the stalled frame was never aborted");
      seen_ps = $time;
    end else begin
      $display("ageing: abort seen %0.1f us after the last fragment", real'(seen_ps - last_ps) / 1.0e6);
      if (seen_ps - last_ps < tick_ps)
        tb_note_error($sformatf("ageing: aborted within %0.1f us, one tick is %0.1f us",
                                real'(seen_ps - last_ps) / 1.0e6, real'(tick_ps) / 1.0e6));
      if (polled_ps - last_ps > 2 * tick_ps + 164 * US)
        tb_note_error($sformatf("ageing: not aborted %0.1f us after the last fragment",
                                real'(polled_ps - last_ps) / 1.0e6));
    end
    tb_context_abort(ctx, 8, seen_ps);

    tb_port_hold(3, 0);
    void'(tb_queue_frame(3, port_id_of(3, 0), 500));
    wait_sent(200 * US);
  endtask

  // One frame per case, each alone in the buffer, so the armed error hits
  // its first word (bytes 0 to 15).
  task automatic run_secded();
    int value, received_before;
    setup_all(600, 20, 400, 1);
    void'(tb_queue_frame(0, port_id_of(0, 0), 64));
    void'(tb_queue_frame(1, port_id_of(1, 0), 64));
    wait_sent(50 * US);
    #(5 * US);
    reg_write(32'h0005, 16'hFFFF);

    for (int i = 0; i < 6; i++) begin
      int port = i / 3;
      int kind = (i % 3 == 0) ? 1 : (i % 3 == 1) ? 2 : 0;
      int frame;
      if (kind != 0) reg_write(32'h0015, kind);
      received_before = tb_received_count();
      frame = tb_queue_frame(port, port_id_of(port, 0), 200 + 40 * i);
      tb_expect_ecc(frame, kind);
      wait_sent(50 * US);
      wait_quiet(3 * US, 50 * US);
      if (tb_received_count() == received_before) tb_note_error($sformatf("secded: case %0d, no frame out", i));
      reg_read(32'h0005, value);
      if (value[8] != (kind == 1) || value[9] != (kind == 2))
        tb_note_error($sformatf("secded: case %0d (inject %0d), IRQ_STATUS %04x", i, kind, value));
      reg_write(32'h0005, 16'h0300);
    end
  endtask

  // The core takes no payload of port 2 while frame F arrives. Its 1,000-byte
  // first fragment leaves 262 free words, enough for the 1,500-byte end
  // fragment to be forwarded, whose 375 words then overflow the FIFO.
  task automatic run_dr19_overrun();
    int frame;
    tb_port_setup(2, 750, 5, 4095, 1);
    void'(tb_queue_frame(2, port_id_of(2, 0), 64));
    wait_sent(50 * US);
    #(5 * US);

    // The flat netlist keeps no pay_valid net to force, so the scenario fails there.
`ifdef TB_NETLIST
    tb_note_error("dr19_overrun forces pay_valid, which the netlist does not keep");
`else
    force dut.pay_valid[2] = 1'b0;
`endif
    frame = tb_queue_frame(2, port_id_of(2, 0), 2500);
    tb_frame_plan(frame, 1000);
    tb_frame_plan(frame, 1500);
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

    tb_port_hold(2, 0);
    void'(tb_queue_frame(2, port_id_of(2, 0), 300));
    void'(tb_queue_frame(2, port_id_of(2, 0), 400));
    wait_sent(100 * US);
  endtask

  // Ten frames of context (0, 0x20) wait behind the pause of link 0 when the
  // core is reset, with traffic on every port. Their commits stay counted,
  // and nothing counts them as dropped or forwarded.
  task automatic run_dr17_queued();
    longint start;
    int     last;
    write_context(0, 8'h20, 12'h020, 0, 0, 1'b1);
    setup_all(500, 8, 60, 3);
    void'(tb_queue_frame(0, 12'h020, 64));
    queue_all(6, 64, 300);
    wait_sent(100 * US);
    wait_quiet(5 * US, 100 * US);

    set_pause(0, 1'b1);
    #(2 * US);
    for (int i = 0; i < 10; i++) last = tb_queue_frame(0, 12'h020, 100 + 20 * i);
    while (tb_frame_sent(last) != 2) #(100 * NS);
    #(5 * US);
    queue_all(10, 64, 300);
    #(10 * US);

    start = $time;
    pulse_reset(5'b10000, 100);
    device_outage(8'hFF, EV_CORE_RESET, start, 2 * US, 4'b0111);
    #(5 * US);
    set_pause(0, 1'b0);
    queue_all(6, 64, 300);
    wait_sent(300 * US);
    wait_quiet(10 * US, 200 * US);
    if (tb_received_from(0, 12'h020) != 0)
      tb_note_error($sformatf("dr17: %0d frames of context (0, 0x20) left after the core reset emptied the queues",
                              tb_received_from(0, 12'h020)));
  endtask

  // A tx reset of link 1 lands around the END word of a 2,000-byte frame.
  // The delay from the last SPI edge to TRAIN at the pins is measured on the
  // idle link first, then the reset moves across the END in steps.
  task automatic arm_spi(input longint at_ps);
    spi.fire_at_ps = at_ps;
  endtask

  task automatic write_tx_reset(input int link);
    bit ok;
    spi.write_at(16'h0003, (32'd20 << 16) | (32'd4 << link), ok);
  endtask

  task automatic fire_tx_reset(input int link, input longint at_ps);
    bit ok;
    arm_spi(at_ps);
    spi.write_at(16'h0003, (32'd20 << 16) | (32'd4 << link), ok);
    tb_cfg_write(32'h0003, (20 << 16) | (4 << link), $time);
    tb_link_event(1 << link, at_ps);
  endtask

  task automatic run_dr18_tx_reset_end(input int steps, input int step_ps);
    int     link = 1;
    int     ctx = 1 * 256 + int'(LOW_BYTE[0]);
    int     port_id = port_id_of(1, 0);
    int     tcont = tcont_of(1, 0);
    longint latency_ps, end_ps, fired_ps;
    int     seen_end = 0, seen_cut = 0, cut_forwarded = 0;
    if (link_of_tcont(tcont) != link) tb_note_error("dr18: context (1, 0x10) is not on link 1");
    tb_port_setup(1, 750, 4095, 4095, 1);
    void'(tb_queue_frame(1, port_id, 64));
    wait_sent(50 * US);
    #(5 * US);

    fired_ps = $time + 3 * US;
    fork fire_tx_reset(link, fired_ps); join_none
    while (tb_link_train_start_ps(link) < fired_ps && $time < fired_ps + 20 * US) #(1 * NS);
    latency_ps = tb_link_train_start_ps(link) - fired_ps;
    $display("dr18: TRAIN at the pins %0d ns after the SPI edge", latency_ps / NS);
    #(12 * US);

    for (int i = 0; i < steps; i++) begin
      int     frame, header_count, good_count, cut_count;
      longint fwd0, drop0, ctx0, fwd1, drop1, ctx1, offset_ps;
      set_pause(link, 1'b1);
      frame = tb_queue_frame(1, port_id, 2000);
      while (tb_frame_sent(frame) != 2) #(100 * NS);
      #(3 * US);
      read_low(32'h0100 + 2 * 49, fwd0);
      read_low(32'h0100 + 2 * 13, drop0);
      read_low(32'h4000 + 8 * ctx + 4, ctx0);
      header_count = tb_link_headers(link);
      good_count = tb_link_good_count(link);
      cut_count = tb_link_cut_count(link);

      // The SPI word is shifted while the frame starts, and its last edge
      // is placed once the header is seen.
      offset_ps = longint'(i - steps / 2) * step_ps;
      arm_spi(-1);
      fork write_tx_reset(link); join_none
      set_pause(link, 1'b0);
      while (tb_link_headers(link) == header_count) #(1 * NS);
      end_ps = tb_link_header_ps(link) + 501 * 8 * NS;
      fired_ps = end_ps - latency_ps + offset_ps;
      arm_spi(fired_ps);
      while ($time < fired_ps + 100 * NS) #(10 * NS);
      tb_cfg_write(32'h0003, (20 << 16) | (4 << link), $time);
      tb_link_event(1 << link, fired_ps);
      #(12 * US);

      read_low(32'h0100 + 2 * 49, fwd1);
      read_low(32'h0100 + 2 * 13, drop1);
      read_low(32'h4000 + 8 * ctx + 4, ctx1);
      if (tb_link_good_count(link) > good_count) begin
        seen_end++;
        if (fwd1 - fwd0 != 1 || drop1 != drop0 || ctx1 != ctx0)
          tb_note_error($sformatf("dr18 step %0d: END at the pins, forwarded +%0d, TX_RESET drops +%0d, context drops +%0d",
                                  i, fwd1 - fwd0, drop1 - drop0, ctx1 - ctx0));
      end else if (tb_link_cut_count(link) > cut_count) begin
        seen_cut++;
        if (fwd1 - fwd0 == 1 && drop1 == drop0 && ctx1 == ctx0) cut_forwarded++;
        else if (fwd1 != fwd0 || drop1 - drop0 != 1 || ctx1 - ctx0 != 1)
          tb_note_error($sformatf("dr18 step %0d: frame cut, forwarded +%0d, TX_RESET drops +%0d, context drops +%0d",
                                  i, fwd1 - fwd0, drop1 - drop0, ctx1 - ctx0));
      end else begin
        tb_note_error($sformatf("dr18 step %0d: the frame neither ended nor was cut at the pins", i));
      end
      $display("dr18 step %0d: reset %0d ps from the END slot, %s, forwarded +%0d, TX_RESET drops +%0d",
               i, offset_ps, tb_link_good_count(link) > good_count ? "END seen" : "cut", fwd1 - fwd0, drop1 - drop0);
    end

    // Only a reset within two tx cycles of the END may leave a cut frame counted as forwarded.
    $display("dr18: %0d steps with the END at the pins, %0d cut, %0d of them counted as forwarded",
             seen_end, seen_cut, cut_forwarded);
    if (seen_end == 0 || seen_cut == 0) tb_note_error("dr18: the steps did not cross the END word");
    if (longint'(cut_forwarded) * step_ps > 16 * NS + step_ps)
      tb_note_error($sformatf("dr18: %0d cut frames counted as forwarded, more than two tx cycles of steps", cut_forwarded));
  endtask

  // COUNTER_CLEAR of both groups and single-counter clears in mid-traffic.
  // The statistics port monitor checks every counter read against the
  // events the unit took up to the cycle of the request.
  task automatic run_stats_clear();
    int     value;
    longint count;
    longint limit;
    int     ctx = 2 * 256 + int'(LOW_BYTE[1]);
    setup_all(650, 20, 200, 3);
    queue_all(40, 64, 500);
    #(20 * US);

    // reads while the counters update
    for (int p = 0; p < 8; p++) begin
      read_low(32'h4000 + 8 * (p * 256 + int'(LOW_BYTE[0])) + 2, count);
      read_low(32'h4000 + 8 * (p * 256 + int'(LOW_BYTE[1])), count);
    end
    read_counter(32'h4000 + 8 * ctx + 2, count);
    if (count >= (longint'(1) << 32))
      tb_note_error($sformatf("stats_clear: bytes committed of context %03x reads %0d", ctx, count));

    // One counter cleared by a write to its low word. The write to a high
    // word must change nothing.
    reg_write(32'h4000 + 8 * ctx, 0);
    reg_write(32'h4000 + 8 * ctx + 3, -1);
    read_low(32'h4000 + 8 * ctx, count);
    reg_write(32'h0100 + 2 * 48, 0);

    // The context sweep takes at least 2,048 cycles, so it still runs when
    // the read comes. A second command restarts it with the globals added.
    reg_write(32'h01F0, 1);
    reg_read(32'h01F0, value);
    if (value != 1) tb_note_error($sformatf("stats_clear: COUNTER_CLEAR reads %0x during the context sweep", value));
    read_low(32'h4000 + 8 * ctx + 2, count);
    reg_write(32'h01F0, 3);
    limit = $time + 300 * US;
    do reg_read(32'h01F0, value); while (value != 0 && $time < limit);
    if (value != 0) tb_note_error($sformatf("stats_clear: COUNTER_CLEAR still reads %0x after 300 us", value));
    for (int p = 0; p < 8; p++) read_low(32'h4000 + 8 * (p * 256 + int'(LOW_BYTE[2])), count);

    queue_all(10, 64, 500);
    #(20 * US);
    reg_write(32'h01F0, 2);
    limit = $time + 100 * US;
    do reg_read(32'h01F0, value); while (value != 0 && $time < limit);
    if (value != 0) tb_note_error($sformatf("stats_clear: COUNTER_CLEAR still reads %0x after 100 us", value));
    wait_sent(300 * US);
  endtask

  // frames on the contexts of link 0 only
  task automatic queue_link0(input int count, input int min_bytes, input int max_bytes);
    for (int p = 0; p < 8; p++)
      for (int i = 0; i < count; i++) void'(tb_queue_frame(p, port_id_of(p, p % 2), $urandom_range(max_bytes, min_bytes)));
  endtask

  // Link 0 drains a backlog, so the frames behind the one on the wire wait
  // in its egress FIFO. A second pause holds them there, and a tx reset or
  // a flush discards them.
  task automatic run_tx_backlog();
    int     wide, marked, long_frame, headers;
    longint start, tx_at;
    bit     core_sent, ok;
    setup_all(750, 100, 1500, 2);
    for (int p = 0; p < 8; p++)
      for (int k = 0; k < CONTEXTS_PER_PORT; k++) void'(tb_queue_frame(p, port_id_of(p, k), 64));
    wait_sent(50 * US);
    wait_quiet(5 * US, 50 * US);

    // The marked frame follows a long one in the queue of T-CONT (0, 0), so
    // it is read into the FIFO while the long one is on the wire. Nothing
    // else is written to the buffer between ECC_INJECT and its first word.
    set_pause(0, 1'b1);
    wide = tb_queue_frame(0, port_id_of(0, 0), 2000);
    while (tb_frame_sent(wide) != 2) #(100 * NS);
    #(3 * US);
    reg_write(32'h0015, 2);
    marked = tb_queue_frame(0, port_id_of(0, 0), 1200);
    tb_expect_ecc(marked, 2);
    while (tb_frame_sent(marked) != 2) #(100 * NS);
    #(3 * US);

    // The reader runs 2.4 Gb/s ahead of the link, so after 15 us of the
    // drain the FIFO holds frames that have not started.
    queue_all(16, 300, 2000);
    #(20 * US);
    set_pause(0, 1'b0);
    #(15 * US);
    set_pause(0, 1'b1);
    #(6 * US);

    // tx reset with the FIFO held, pause released and asserted again in training
    pulse_reset(5'b00100, 50);
    tb_link_event(1, $time);
    #(3 * US);
    set_pause(0, 1'b0);
    #(2 * US);
    set_pause(0, 1'b1);
    #(8 * US);
    set_pause(0, 1'b0);
    wait_sent(300 * US);
    wait_quiet(5 * US, 200 * US);

    // Core reset with frames held in the FIFO of link 0 and a 9,000-byte
    // frame on the wire of link 1. A tx reset of link 1 lands while the
    // transmitter pads the cut frame.
    set_pause(1, 1'b1);
    long_frame = tb_queue_frame(1, port_id_of(1, 0), 9000);
    while (tb_frame_sent(long_frame) != 2) #(100 * NS);
    queue_link0(8, 300, 2000);
    #(10 * US);
    set_pause(0, 1'b1);
    #(20 * US);
    set_pause(0, 1'b0);
    #(2 * US);
    set_pause(0, 1'b1);
    #(4 * US);

    headers = tb_link_headers(1);
    arm_spi(-1);
    core_sent = 1'b0;
    fork begin
      spi.write_at(16'h0003, (32'd100 << 16) | 32'h10, ok);
      core_sent = 1'b1;
    end join_none
    #(3 * US);
    set_pause(1, 1'b0);
    while (tb_link_headers(1) == headers) #(1 * NS);
    start = $time + 2 * US;
    arm_spi(start);
    wait (core_sent);
    tb_cfg_write(32'h0003, (100 << 16) | 32'h10, start);

    tx_at = start + 5 * US;
    arm_spi(tx_at);
    spi.write_at(16'h0002, 32'h8, ok);
    tb_cfg_write(32'h0002, 32'h8, tx_at);
    tb_link_event(2, tx_at);
    #(2 * US);
    reg_write(32'h0002, 0);
    device_outage(8'hFF, EV_CORE_RESET, start, 2 * US, 4'b0111);
    set_pause(0, 1'b0);
    queue_all(4, 64, 600);
    wait_sent(300 * US);
  endtask

  // Lane skews and delineation corners. Ports 1 and 5 have lane 1 a nibble
  // late and ports 2 and 6 a nibble early from the start. Port 4 loses SYNC
  // and PRESYNC then meets a header with a bit error. Port 3 gets a skew of
  // two nibbles, which no candidate fits, for more than one lap of the
  // search, and then a skew of one.
  task automatic run_rx_corners();
    longint start;
    setup_all(600, 8, 100, 3);
    queue_all(20, 64, 400);
    #(20 * US);

    tb_inject_mode(4, 0, 12, 0);
    tb_inject_presync(4, 1);
    tb_inject_hec(4, 3);
    #(20 * US);

    tb_port_hold(3, 1);
    while (tb_port_in_fragment(3)) #(8 * NS);
    start = $time;
    mac_a.lane1_skew[3] = 2;
    #(80 * US);
    mac_a.lane1_skew[3] = -1;
    wait_status(4'b0011, 200 * US, "port 3 back in SYNC");
    #(1 * US);
    tb_port_event(EV_RESYNC, 1 << 3, start, 0, $time);
    tb_port_hold(3, 0);
    queue_all(6, 64, 400);
    wait_sent(300 * US);
  endtask

  // 1-byte fragments at 1 Gb/s on every port outrun the classifier, so the
  // header FIFOs fill and the ports resync. Traffic inside the contract must
  // then pass again.
  task automatic run_rx_overload();
    longint start, value, resyncs = 0;
    longint limit;
    bit     drained;
    for (int p = 0; p < 8; p++) write_context(p, 8'h20, 12'h020, 0, 0, 1'b1);
    setup_all(1000, 1, 1, 2);
    start = $time;
    queue_all(30, 64, 128);
    wait_sent(400 * US);

    // Resync records wait for sweep laps once more than ten advances are
    // outstanding, so the core works off the backlog for several laps. A
    // probe context per port shows when it has, since a port is served in
    // order. A probe is sent every 50 us until one leaves, because a probe
    // that meets a full FIFO is lost and a stale context discards one.
    setup_all(600, 20, 200, 1);
    limit = $time + 3000 * US;
    do begin
      drained = 1'b1;
      for (int p = 0; p < 8; p++)
        if (tb_received_from(p, 12'h020) == 0) begin
          void'(tb_queue_frame(p, 12'h020, 64));
          drained = 1'b0;
        end
      if (!drained) #(50 * US);
    end while (!drained && $time < limit);
    if (!drained) tb_note_error("rx_overload: a probe frame never left after the overload");
    wait_status(4'b0111, 100 * US, "ports back in SYNC after the overload");
    #(20 * US);
    tb_port_event(EV_OVERLOAD, 8'hFF, start, 0, $time);
    $display("rx_overload: window from %0.1f to %0.1f us", real'(start) / 1.0e6, real'($time) / 1.0e6);

    for (int c = 0; c < 3; c++) begin
      read_low(32'h0100 + 2 * (16 * c + 6), value);
      resyncs += value;
    end
    $display("rx_overload: %0d frames dropped with RESYNC", resyncs);
    if (resyncs == 0) tb_note_error("rx_overload: no frame was dropped with RESYNC");

    setup_all(600, 20, 200, 3);
    queue_all(10, 64, 400);
    wait_sent(300 * US);
  endtask

  // MAC A's clock stops, and a one-cycle rx_a reset request lands at a
  // later offset from the restart in every step, so it meets each state of
  // the recovery sequence.
  task automatic run_rx_recovery(input int steps, input int first_ns, input int step_ns);
    longint stop_at, fire_at;
    bit     sent, ok;
    setup_all(600, 8, 100, 3);
    for (int i = 0; i < steps; i++) begin
      queue_all(2, 64, 300);
      #(3 * US);
      stop_at = $time;
      mac_a.stop();
      arm_spi(-1);
      sent = 1'b0;
      fork begin
        spi.write_at(16'h0003, (32'd1 << 16) | 32'h1, ok);
        sent = 1'b1;
      end join_none
      #(3 * US);
      mac_a.restart(0);
      fire_at = $time + longint'(first_ns + i * step_ns) * NS;
      arm_spi(fire_at);
      wait (sent);
      tb_cfg_write(32'h0003, (1 << 16) | 32'h1, fire_at);
      device_outage(8'h0F, EV_DEVICE, stop_at, 2 * US, 4'b0011);
    end
    wait_sent(400 * US);
  endtask

  // end of run: drain, then the cell accounting invariant

  task automatic finish_run();
    int free_register;
    int errors;
    hold_all(1'b1);
    wait_quiet(20 * US, 2000 * US);
    #(5 * US);

    read_counters(1);
    check_access_status("end of run");
    reg_read(32'h0014, free_register);
    if (free_register != 3072)
      tb_note_error($sformatf("FREE_CELLS reads %0d with every frame gone, not 3072", free_register));
    if (tb_shared::free_cells >= 0 && tb_shared::free_cells != 3072)
      tb_note_error($sformatf("cell manager holds %0d free cells, not 3072", tb_shared::free_cells));
    if (tb_adm_in_use(-1) != 0)
      tb_note_error($sformatf("admission counts %0d cells in use in total, the buffer none", tb_adm_in_use(-1)));
    for (int t = 0; t < 512; t++)
      if (tb_adm_in_use(t) != 0)
        tb_note_error($sformatf("T-CONT %0d: allocated minus freed is %0d, cells in use 0", t, tb_adm_in_use(t)));
    if (tb_shared::fifo_overflows != 0)
      tb_note_error($sformatf("%0d FIFO overflows", tb_shared::fifo_overflows));
    $display("invariant: FREE_CELLS %0d, cell manager %0d, admission in use %0d", free_register,
             tb_shared::free_cells, tb_adm_in_use(-1));

    errors = tb_finish(scenario, latency_limit_ps);
    if (errors == 0) $display("tb_top %s PASSED", scenario);
    else $display("tb_top %s FAILED with %0d errors", scenario, errors);
    $finish;
  endtask

  // Every scenario runs in initial blocks of its own, which Verilator emits
  // as C++ functions of their own. Called from one process, the scenarios
  // made one function that g++ took 15 to 20 minutes to compile with
  // optimization. A long scenario is cut into steps, each in its own block.
  // The blocks of the scenario named by the plusarg start once boot is over,
  // in step order, and the main block then ends the run.
  int scenario_steps = 0, scenario_step = 0;

`define TB_SCENARIO_STEP(NAME, STEP, CALL) \
  initial begin \
    string wanted; \
    if ($value$plusargs("scenario=%s", wanted) && wanted == NAME) begin \
      scenario_steps++; \
      wait (scenario_step == STEP); \
      CALL; \
      scenario_step++; \
    end \
  end

`define TB_SCENARIO(NAME, CALL) `TB_SCENARIO_STEP(NAME, 1, CALL)

  `TB_SCENARIO("short_interleave", run_short_interleave())
  `TB_SCENARIO("pause_both", run_pause_both())
  `TB_SCENARIO("hec_errors", run_hec_errors())
  `TB_SCENARIO("resets", run_resets())
  `TB_SCENARIO("dr1_full_rate", run_dr1_full_rate())
  `TB_SCENARIO("dr2_first_fragment", run_dr2_first_fragment())
  `TB_SCENARIO("dr2_reset_and_clock", run_dr2_reset_and_clock())
  `TB_SCENARIO("dr3_rx_resets", run_dr3_rx_resets())
  `TB_SCENARIO("dr4_clock_stop", run_dr4_clock_stop())
  `TB_SCENARIO("dr5_commit_offsets", run_dr5_commit_offsets(24, 40))
  `TB_SCENARIO("dr5_commit_sweep", run_dr5_commit_offsets(151, 8))
  `TB_SCENARIO("dr7_remap", run_dr7_remap())
  `TB_SCENARIO("remap_waiting", run_remap_waiting())
  `TB_SCENARIO("avg_decay", run_avg_decay(4))
  `TB_SCENARIO("dr8_rates", run_dr8_rates(100))
  `TB_SCENARIO("dr8_short", run_dr8_rates(30))
  `TB_SCENARIO("congestion", run_congestion())
  `TB_SCENARIO("no_buffer", run_no_buffer())
  `TB_SCENARIO("ageing", run_ageing())
  `TB_SCENARIO("secded", run_secded())
  `TB_SCENARIO("dr19_overrun", run_dr19_overrun())
  `TB_SCENARIO("dr17_queued", run_dr17_queued())
  `TB_SCENARIO("dr18_tx_reset_end", run_dr18_tx_reset_end(16, 8000))
  `TB_SCENARIO("dr18_tx_reset_sweep", run_dr18_tx_reset_end(64, 2000))
  `TB_SCENARIO("stats_clear", run_stats_clear())
  `TB_SCENARIO("tx_backlog", run_tx_backlog())
  `TB_SCENARIO("rx_corners", run_rx_corners())
  `TB_SCENARIO("rx_overload", run_rx_overload())
  `TB_SCENARIO("rx_recovery", run_rx_recovery(24, 200, 40))
  `TB_SCENARIO("rx_recovery_sweep", run_rx_recovery(100, 200, 10))

  // register map, collision and per-domain reset scenarios
  `include "tb_scenarios_regs.svh"

  // full-length rate runs
  `include "tb_scenarios_rates.svh"

  // express class
  `include "tb_scenarios_express.svh"

  // maximum frame length per T-CONT
`ifndef TB_NETLIST
  `include "tb_scenarios_maxlen.svh"
`endif

  // Scenarios for line coverage alone. They use the register helpers of
  // tb_scenarios_regs.svh, which the netlist build replaces with a stand-in.
`ifndef TB_NETLIST
  `include "tb_scenarios_cover.svh"
`endif

  // receive delay training
`ifndef TB_NETLIST
  `include "tb_scenarios_eye.svh"
`endif

  // sweep laps in bursts, first-byte latency of small fragments, ECC_INJECT across a board reset
`ifndef TB_NETLIST
  `include "tb_scenarios_lap.svh"
`endif

  // first byte with a frame of the other device ending just after
`ifndef TB_NETLIST
  `include "tb_scenarios_order.svh"
`endif

  // first byte of a frame that ends in a run of cell-adding fragments
`ifndef TB_NETLIST
  `include "tb_scenarios_burst.svh"
`endif

  // Receive budget at the preset on every pair (+rx_budget=1). The grade 7
  // pin window (352 ps), the duty cycle (80 ps) and the jitter (50 ps) become
  // jitter on every data edge, and the MAC clock placement (200 ps), the board
  // skew (50 ps) and the MAC B bridge residual (100 ps) a skew per pair at its
  // bound, late and early in turn. A sample then stays at least 268 ps (MAC A)
  // or 168 ps (MAC B) from every edge, the margins of the budget. A scenario
  // with an eye of its own keeps it. +rx_budget_old_clock leaves the clock
  // where release 1.1 had it, where the budget cannot be met.
  localparam int BUDGET_JITTER_PS = 352 + 80 + 50;
  localparam int BUDGET_SKEW_PS [2] = '{200 + 50, 200 + 50 + 100};
  int rx_budget = 0;

  task automatic apply_rx_budget();
    bit old_clock = $test$plusargs("rx_budget_old_clock");
    bit own_a = mac_a.eye_model(), own_b = mac_b.eye_model();
    if (!own_a) begin
      mac_a.jitter_ps = BUDGET_JITTER_PS;
      mac_a.base_ps = BUDGET_JITTER_PS + BUDGET_SKEW_PS[0];
      foreach (mac_a.skew_ps[k]) mac_a.skew_ps[k] = k % 2 ? -BUDGET_SKEW_PS[0] : BUDGET_SKEW_PS[0];
      mac_a.insertion_on = !old_clock;
    end
    if (!own_b) begin
      mac_b.jitter_ps = BUDGET_JITTER_PS;
      mac_b.base_ps = BUDGET_JITTER_PS + BUDGET_SKEW_PS[1];
      foreach (mac_b.skew_ps[k]) mac_b.skew_ps[k] = k % 2 ? BUDGET_SKEW_PS[1] : -BUDGET_SKEW_PS[1];
      mac_b.insertion_on = !old_clock;
    end
    $display("rx_budget: jitter %0d ps, skews %0d and %0d ps, applied on MAC A %0d and MAC B %0d, old clock %0d",
             BUDGET_JITTER_PS, BUDGET_SKEW_PS[0], BUDGET_SKEW_PS[1], !own_a, !own_b, old_clock);
  endtask

  longint timeout_us = 3000;

  initial begin
    void'($value$plusargs("scenario=%s", scenario));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("timeout_us=%d", timeout_us));
    void'($value$plusargs("rx_budget=%d", rx_budget));
    void'($urandom(seed));
    tb_init(seed);
    setup_all(0, 5, 40, 1);
    $display("tb_top %s seed %0d", scenario, seed);

    // after the eye set-up of the scenarios, before the first MAC edge
    if (rx_budget != 0) begin
      #1;
      apply_rx_budget();
    end

    if (scenario == "rx_corners") begin
      mac_a.lane1_skew[1] = 1;
      mac_a.lane1_skew[2] = -1;
      mac_b.lane1_skew[1] = 1;
      mac_b.lane1_skew[2] = -1;
    end
    boot();
    if (scenario_steps == 0) tb_note_error($sformatf("no scenario named '%s'", scenario));
    scenario_step = 1;
    wait (scenario_step > scenario_steps);
    finish_run();
  end

  initial begin
    #1;
    #(timeout_us * US);
    tb_note_error($sformatf("time limit of %0d us reached", timeout_us));
    void'(tb_finish(scenario, latency_limit_ps));
    $display("tb_top %s FAILED at the time limit", scenario);
    $finish;
  end

endmodule
