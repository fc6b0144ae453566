// scenarios for cases of the register bus, resets and traffic that no other scenario reaches

// A RESET_PULSE of length 0 still gives one cycle, which retrains link 0.
task automatic check_pulse_of_zero();
  int     checked = tb_check_shared::trainings_checked[0];
  longint limit;

  clear_irq();
  pulse_reset(5'b00100, 0);
  limit = $time + 5 * US;
  while (status[3] && $time < limit) #(10 * NS);
  if (status[3]) tb_note_error("link 0 stays trained after a pulse of length 0");
  wait_status(4'b1000, 50 * US, "link 0 training after a pulse of length 0");
  #(2 * US);

  expect_read(32'h0003, 32'h0000_0004, '1, "RESET_PULSE after a write of length 0");
  expect_irq(16'h0010, 16'h00EF, "pulse of length 0");
  if (tb_link_train_words(0) < 1016)
    tb_note_error($sformatf("link 0: %0d training words after a pulse of length 0", tb_link_train_words(0)));
  if (tb_check_shared::trainings_checked[0] < checked + 1)
    tb_note_error("link 0: training after a pulse of length 0 not compared pair by pair");
  clear_irq();
endtask

// Loss of PLL lock from a stopped oscillator. Both PLLs unlock and stop core_clk,
// adm_clk and tx_clk, and the design goes through a board reset except for
// IRQ_STATUS bit 6 and the memories.
task automatic check_pll_loss();
  logic [7:0]  code;
  logic [31:0] data;
  int          checked [2];
  longint      start;

  // settings that must return to their reset values, and RESERVE, which must not
  reg_write(32'h0006, 32'h0000_0200);
  reg_write(32'h0012, 5);
  reg_write(32'h0013, 100);
  clear_irq();
  for (int l = 0; l < 2; l++) checked[l] = tb_check_shared::trainings_checked[l];

  // The transmit clocks stop at any bit of a word, so the switch receivers
  // take the nibble phase afresh from the training that follows.
  link0.phase = -1;
  link1.phase = -1;
  start = $time;
  force ref_clk = 1'b0;
  #(1 * US);
  if (status != 4'b0000 || irq_n != 1'b1)
    tb_note_error($sformatf("PLLs unlocked: status pins %b, irq_n %b", status, irq_n));
  raw_read(32'h0000, code, data);
  if (code == SPI_VALID) tb_note_error("a read is answered while the PLLs are unlocked");
  #(3 * US);
  release ref_clk;
  tb_port_event(EV_CORE_RESET, 8'hFF, start, 2 * US, $time + 2 * US);

  // Bit 6 and the restart bit, nothing else. The mask is back at zero, so irq_n stays high.
  wait_status(4'b0001, 200 * US, "initialization after the loss of lock");
  expect_irq(16'h00C0, 16'hFF3F, "after the loss of lock");
  expect_read(32'h0004, 32'h0000_0007, 32'h0000_0007, "STATUS after the loss of lock");
  expect_read(32'h0002, 0, '1, "RESET_CTRL after the loss of lock");
  expect_read(32'h0003, 0, '1, "RESET_PULSE after the loss of lock");
  expect_read(32'h0006, 0, '1, "IRQ_MASK after the loss of lock");
  expect_read(32'h0007, 0, '1, "ACCESS_STATUS after the loss of lock");
  expect_read(32'h0010, 16384, '1, "ALIGN_DWELL after the loss of lock");
  expect_read(32'h0011, 100000, '1, "AGE_TICK after the loss of lock");
  expect_read(32'h0012, 20, '1, "AGE_LIMIT after the loss of lock");
  expect_read(32'h0013, 100, '1, "RESERVE across the loss of lock");
  expect_read(32'h0014, 3072, '1, "FREE_CELLS after the loss of lock");
  #(100 * NS);
  if (irq_n !== 1'b1) tb_note_error("irq_n low after the loss of lock with IRQ_MASK zero");

  // bit 6 drives irq_n once unmasked, and only a one written to it clears it
  reg_write(32'h0006, 32'h0000_0040);
  #(100 * NS);
  if (irq_n !== 1'b0) tb_note_error("irq_n high with IRQ_STATUS bit 6 set and unmasked");
  reg_write(32'h0005, 32'hFFFF_FFBF);
  expect_irq(16'h0040, 16'hFFBF, "IRQ_STATUS after clearing every bit but 6");
  if (irq_n !== 1'b0) tb_note_error("irq_n high after a clear that leaves bit 6 set");

  // A board reset from reset_n keeps bit 6. It is dropped on a tx_clk edge, as in regs_map.
  @(posedge dut.tx_clk);
  reset_n = 1'b0;
  #(1 * US);
  reset_n = 1'b1;
  wait_status(4'b0001, 200 * US, "initialization after the board reset");
  expect_irq(16'h00C0, 16'hFF3F, "board reset after the loss of lock");
  if (irq_n !== 1'b1) tb_note_error("irq_n low after the board reset with IRQ_MASK zero");
  reg_write(32'h0005, 32'h0000_0040);
  expect_irq(16'h0080, 16'hFF7F, "IRQ_STATUS after clearing bit 6");

  // back to the configuration of the run
  reg_write(32'h0012, 20);
  reg_write(32'h0013, 64);
  configure();
  wait_status(4'b0111, 400 * US, "receive alignment after the loss of lock");
  wait_status(4'b1111, 100 * US, "links after the loss of lock");
  #(2 * US);
  for (int l = 0; l < 2; l++) begin
    if (tb_link_train_words(l) < 1016)
      tb_note_error($sformatf("link %0d: %0d training words after the loss of lock", l, tb_link_train_words(l)));
    if (tb_check_shared::trainings_checked[l] < checked[l] + 1)
      tb_note_error($sformatf("link %0d: training after the loss of lock not compared pair by pair", l));
  end
  clear_irq();
endtask

// Frames pass after both restarts, through contexts that start discarding.
task automatic run_pll_lock_loss();
  check_pulse_of_zero();
  check_pll_loss();
  setup_all(600, 8, 60, 3);
  queue_all(8, 64, 300);
  wait_sent(200 * US);
  #(10 * US);
  expect_read(32'h0014, 3072, '1, "FREE_CELLS after traffic");
endtask

// Core resets while both links drain a backlog, so the reader, the scheduler
// and the egress FIFO are busy when the tx flush arrives. The offsets into
// the drain differ, so the flush meets the egress state machines in several
// states.
task automatic run_drain_core_reset();
  int     offsets [] = '{12, 27, 41, 3, 6, 9};
  longint start, drops_before, drops_after;

  setup_all(750, 100, 1500, 2);
  for (int p = 0; p < 8; p++)
    for (int k = 0; k < CONTEXTS_PER_PORT; k++) void'(tb_queue_frame(p, port_id_of(p, k), 64));
  wait_sent(50 * US);
  wait_quiet(5 * US, 50 * US);

  foreach (offsets[i]) begin
    // The first drains run with the configured quantum of 64 bytes. For the
    // early resets it is 2,048 bytes, so that every queue sends in its first
    // round and the readers are busy at once. With 64 bytes nothing reached
    // egress in the first 6 us.
    if (i == 3)
      for (int p = 0; p < 8; p++)
        for (int k = 0; k < 2; k++)
          reg_write(32'h1800 + p * 64 + k, int'(tcont_word(p * 64 + k, 4095, 0) | (32'd32 << 16)));

    set_pause(0, 1'b1);
    set_pause(1, 1'b1);
    queue_all(10, 300, 2000);
    wait_sent(300 * US);
    #(5 * US);
    read_drops(RSN_CODE_CORE_RESET, drops_before);
    clear_irq();
    set_pause(0, 1'b0);
    set_pause(1, 1'b0);
    #(longint'(offsets[i]) * US);

    start = $time;
    pulse_reset(5'b10000, 100);
    device_outage(8'hFF, EV_CORE_RESET, start, 2 * US, 4'b0111);

    // The links stay trained through a core reset, and the queues are empty after it.
    expect_irq(16'h0088, 16'h0076, "core reset in a drain");
    expect_read(32'h0014, 3072, '1, "FREE_CELLS after a core reset in a drain");
    read_drops(RSN_CODE_CORE_RESET, drops_after);
    if (drops_after <= drops_before)
      tb_note_error($sformatf("core reset %0d us into a drain counted no CORE_RESET drop", offsets[i]));
    $display("drain_core_reset: reset %0d us into the drain, %0d CORE_RESET drops", offsets[i],
             drops_after - drops_before);
    clear_irq();
  end

  queue_all(6, 64, 600);
  wait_sent(300 * US);
endtask

// Corners of the classifier, egress and the cell manager at the pins: a frame
// that passes 9,216 bytes before its end fragment, a remap of a context whose
// port has resynced since its frame started, T-CONT writes across the
// activations of their queue, and a buffer filled to its last cell with
// RESERVE 0.
localparam int RSN_CODE_RESYNC = 6, RSN_CODE_OVERSIZE = 11;

task automatic check_oversize_early();
  int     ctx = 4 * 256 + int'(LOW_BYTE[0]);
  int     frame;
  longint dropped, discarded, oversize, value;

  read_counter(32'h4000 + 8 * ctx + 2 * 2, dropped);
  read_counter(32'h4000 + 8 * ctx + 2 * 3, discarded);
  read_global(RSN_CODE_OVERSIZE, oversize);

  // 12,000 bytes in fragments of 4,000, 4,000, 2,000 and 2,000: the third passes the limit
  tb_port_setup(4, 750, 1000, 3000, 1);
  frame = tb_queue_frame(4, port_id_of(4, 0), 12000);
  tb_frame_plan(frame, 4000);
  tb_frame_plan(frame, 4000);
  tb_frame_plan(frame, 2000);
  tb_frame_plan(frame, 2000);
  void'(tb_queue_frame(4, port_id_of(4, 0), 700));
  wait_sent(300 * US);
  #(5 * US);

  read_counter(32'h4000 + 8 * ctx + 2 * 2, value);
  if (value != dropped + 1) tb_note_error($sformatf("oversize frame: frames dropped %0d, %0d expected", value, dropped + 1));
  read_counter(32'h4000 + 8 * ctx + 2 * 3, value);
  if (value != discarded + 1)
    tb_note_error($sformatf("oversize frame: fragments discarded %0d, %0d expected", value, discarded + 1));
  read_global(RSN_CODE_OVERSIZE, value);
  if (value != oversize + 1) tb_note_error($sformatf("green OVERSIZE drops %0d, %0d expected", value, oversize + 1));
endtask

task automatic check_remap_stale();
  int     port = 7;
  int     low = 8'hF0;
  int     ctx = port * 256 + low;
  int     frame;
  longint dropped, resyncs, remaps, value;

  write_context(port, low, 12'h7F0, 0, 0, 1'b1);
  tb_port_setup(port, 500, 200, 200, 1);
  void'(tb_queue_frame(port, 12'h7F0, 64));
  wait_sent(20 * US);
  #(2 * US);
  read_counter(32'h4000 + 8 * ctx + 2 * 2, dropped);
  read_global(RSN_CODE_RESYNC, resyncs);
  read_global(RSN_CODE_REMAP, remaps);

  // The second fragment of the frame carries an uncorrectable header, and
  // the remap follows at once. Context 0x7F0 is among the last of a sweep lap,
  // so the remap finds it active with a stale epoch.
  frame = tb_queue_frame(port, 12'h7F0, 1200);
  while (tb_frame_progress(frame) == 0) #(8 * NS);
  tb_port_hold(port, 1);
  while (tb_port_in_fragment(port)) #(8 * NS);
  tb_inject_mode(port, 0, 12, 0);
  tb_inject_hec(port, 3);
  tb_port_hold(port, 0);
  while (tb_frame_progress(frame) <= 200) #(8 * NS);
  tb_port_hold(port, 1);
  while (tb_port_in_fragment(port)) #(8 * NS);
  write_context(port, low, 12'h6F0, 0, 0, 1'b1);
  #(30 * US);

  // The frame counts once, with the reason of the resync.
  read_counter(32'h4000 + 8 * ctx + 2 * 2, value);
  if (value != dropped + 1) tb_note_error($sformatf("stale remap: frames dropped %0d, %0d expected", value, dropped + 1));
  read_global(RSN_CODE_RESYNC, value);
  if (value != resyncs + 1) tb_note_error($sformatf("stale remap: green RESYNC drops %0d, %0d expected", value, resyncs + 1));
  read_global(RSN_CODE_REMAP, value);
  if (value != remaps) tb_note_error($sformatf("stale remap: green REMAP drops %0d, %0d expected", value, remaps));

  // The rest of the frame misses the table, and the new Port-ID discards up
  // to its first end. The resync left the other contexts of the port stale,
  // so their next frames are discarded as well.
  tb_port_hold(port, 0);
  void'(tb_queue_frame(port, 12'h6F0, 150));
  void'(tb_queue_frame(port, 12'h6F0, 150));
  for (int k = 0; k < CONTEXTS_PER_PORT; k++) void'(tb_queue_frame(port, port_id_of(port, k), 64));
  wait_sent(50 * US);
  #(5 * US);
endtask

task automatic check_buffer_full();
  logic [31:0] value;
  int          received;
  longint      limit;

  // 48 frames of 4,096 bytes take all 3,072 cells behind a pause.
  reg_write(32'h0013, 0);
  set_pause(0, 1'b1);
  set_pause(1, 1'b1);
  setup_all(750, 1000, 3000, 1);
  for (int p = 0; p < 8; p++)
    for (int i = 0; i < 6; i++) void'(tb_queue_frame(p, port_id_of(p, i % CONTEXTS_PER_PORT), 4096));
  wait_sent(400 * US);
  #(5 * US);
  expect_read(32'h0014, 0, '1, "FREE_CELLS with 48 frames of 64 cells waiting");

  // With the quantum at 64 bytes and eight queues per link, every queue takes
  // 64 rounds before its first frame fits, so the drain starts about 50 us late.
  received = tb_received_count();
  limit = $time + 600 * US;
  set_pause(0, 1'b0);
  set_pause(1, 1'b0);
  while (tb_received_count() < received + 48 && $time < limit) #(1 * US);
  if (tb_received_count() < received + 48)
    tb_note_error($sformatf("%0d of the 48 frames of the full buffer left", tb_received_count() - received));
  #(2 * US);
  expect_read(32'h0014, 3072, '1, "FREE_CELLS after the full buffer drained");
  reg_write(32'h0013, 64);
  read_value(32'h0007, value);
  if (value[3:0] != 0) tb_note_error($sformatf("ACCESS_STATUS %08x after the full buffer", value));
endtask

// T-CONT writes swept in 10 ns steps across the activation of a lone queue,
// so that one lands in the cycle in which egress reads the queue's word for
// the activation or for the quantum of its round. Only the spare bits
// change, and they must read back.
task automatic check_table_write_sweep();
  int          tcont = 2 * 64;
  int          frame;
  longint      at;
  logic [31:0] word;
  bit          sent, ok;

  tb_port_setup(2, 750, 1000, 3000, 1);
  for (int i = 0; i < 64; i++) begin
    word = tcont_word(tcont, 4095, 0) | (32'(i % 15 + 1) << 28);
    arm_spi(-1);
    sent = 1'b0;
    fork begin
      spi.write_at(16'(32'h1800 + tcont), word, ok);
      sent = 1'b1;
    end join_none

    // The SPI word is shifted in while the frame arrives, and its last edge waits.
    #(1500 * NS);
    frame = tb_queue_frame(2, port_id_of(2, 0), 200);
    while (tb_frame_sent(frame) != 2) #(10 * NS);
    at = tb_frame_last_ps(frame) + 300 * NS + longint'(i) * 10 * NS;
    arm_spi(at);
    wait (sent);
    tb_cfg_write(32'h1800 + tcont, int'(word), at);
    wait_quiet(2 * US, 50 * US);
  end
  expect_read(32'h1800 + tcont, word, '1, "T-CONT word after the writes across activations");
  write_tcont(tcont, 4095, 0);
  check_access_status("T-CONT writes across activations");
endtask

task automatic run_traffic_corners();
  setup_all(500, 100, 300, 1);
  for (int p = 0; p < 8; p++)
    for (int k = 0; k < CONTEXTS_PER_PORT; k++) void'(tb_queue_frame(p, port_id_of(p, k), 64));
  wait_sent(50 * US);
  #(5 * US);
  check_oversize_early();
  check_remap_stale();
  check_table_write_sweep();
  check_buffer_full();
endtask

`TB_SCENARIO("pll_lock_loss", run_pll_lock_loss())
`TB_SCENARIO("drain_core_reset", run_drain_core_reset())
`TB_SCENARIO("traffic_corners", run_traffic_corners())
