// scenarios for register bus and reset cases that no other scenario reaches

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

task automatic run_cover_scenario(input string name, output bit found);
  found = 1'b1;
  case (name)
    "pll_lock_loss": run_pll_lock_loss();
    default:         found = 1'b0;
  endcase
endtask
