// Unit testbench of the statistics unit
module statistics_tb;
  import olt_pkg::*;

  localparam int HOT_CONTEXTS = 8;

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        core_stat_valid = 1'b0;
  logic        core_stat_ready;
  stat_event_t core_stat_ev = '0;
  logic        egr_stat_valid = 1'b0;
  logic        egr_stat_ready;
  stat_event_t egr_stat_ev = '0;
  logic        cfg_req = 1'b0;
  logic        cfg_we = 1'b0;
  logic [15:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;

  always #5 core_clk = ~core_clk;

  statistics dut (.*);

  // Reference counters
  typedef logic [35:0] counter_t;

  counter_t ctx_model [CONTEXTS][4];
  counter_t glb_model [64];
  counter_t ovs_model [TCONTS];
  counter_t expected;
  logic     expected_valid;
  int       errors;
  int       cycle;
  int       core_taken_count, egr_taken_count, express_taken_count;
  bit       core_taken, egr_taken;
  bit       traffic_on;
  bit       hot_only;
  bit       directed, directed_egress;
  int       rate_percent = 60;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  function automatic int drop_index(input stat_event_t ev);
    return (ev.color == 2'd3 ? 2 : int'(ev.color)) * 16 + int'(ev.reason);
  endfunction

  function automatic bit express_forward(input stat_event_t ev);
    return ev.kind == STK_FORWARD && ev.color[1];
  endfunction

  task automatic count(input stat_event_t ev);
    int drop = drop_index(ev);
    int forward = 48 + (ev.reason == RSN_ECC_BAD ? 2 : 0) + int'(ev.color[0]);
    int express = 52 + int'(ev.color[0]);
    int unknown = 56 + int'(ev.ctx[10:8]);
    case (ev.kind)
      STK_COMMIT: begin
        ctx_model[ev.ctx][0] += 1;
        ctx_model[ev.ctx][1] += counter_t'(ev.bytes);
      end
      STK_DROP: begin
        ctx_model[ev.ctx][2] += 1;
        glb_model[drop] += 1;
        if (ev.reason == RSN_OVERSIZE) ovs_model[{ev.ctx[10:8], ev.tcont}] += 1;
      end
      STK_DISCARD: ctx_model[ev.ctx][3] += 1;
      STK_FORWARD: begin
        glb_model[forward] += 1;
        if (ev.color[1]) glb_model[express] += 1;
      end
      STK_UNKNOWN: glb_model[unknown] += 1;
      default: ;
    endcase
  endtask

  function automatic bit oversize_address(input logic [15:0] addr);
    return addr[15:10] == 6'b001000;
  endfunction

  function automatic counter_t model_value(input logic [15:0] addr);
    if (addr[15:14] == 2'b01) return ctx_model[addr[13:3]][addr[2:1]];
    if (oversize_address(addr)) return ovs_model[addr[9:1]];
    return glb_model[addr[6:1]];
  endfunction

  // Clear sweep mirror
  // The model clears each word in the cycle in which the unit issues its sweep step, because a word
  // that the sweep has not reached keeps counting. The step is taken from the unit, and the order
  // and range of the steps are checked against the command.
  bit sweep_ctx_on, sweep_glb_on;
  int sweep_next;
  int express_cycle = -100;
  int express_sweeps;

  task automatic sweep_step(input int index);
    if (!sweep_ctx_on && !sweep_glb_on) begin
      fail($sformatf("sweep step %0d without a clear command", index));
      return;
    end
    if (index != sweep_next) fail($sformatf("sweep step %0d, expected %0d", index, sweep_next));
    if (dut.sweep_ctx != sweep_ctx_on || dut.sweep_glb != sweep_glb_on)
      fail($sformatf("sweep groups %b%b, commanded %b%b", dut.sweep_glb, dut.sweep_ctx, sweep_glb_on,
                     sweep_ctx_on));
    if (sweep_ctx_on) for (int k = 0; k < 4; k++) ctx_model[index][k] = '0;
    if (sweep_glb_on && index < 64) glb_model[index] = '0;
    if (sweep_glb_on && (index == 52 || index == 53) && cycle - express_cycle <= 3) express_sweeps++;
    if (sweep_glb_on && index >= 64 && index < 64 + TCONTS) ovs_model[index - 64] = '0;
    sweep_next = index + 1;
    if (index == (sweep_ctx_on ? CONTEXTS - 1 : 64 + TCONTS - 1)) begin
      sweep_ctx_on = 1'b0;
      sweep_glb_on = 1'b0;
    end
  endtask

  // Monitor: transfers, request snapshots, clears, and quiet ports in reset
  // Both readies must stay low in the slot after an OVERSIZE drop of the core or an express FORWARD,
  // which the second operation takes.
  bit second_due;

  always @(posedge core_clk) begin
    core_taken = 1'b0;
    egr_taken  = 1'b0;
    if (!core_rst_n) begin
      if (core_stat_ready || egr_stat_ready || cfg_ack)
        fail("port active in reset");
      sweep_ctx_on = 1'b0;
      sweep_glb_on = 1'b0;
      second_due   = 1'b0;
    end else begin
      if (second_due && (core_stat_ready || egr_stat_ready))
        fail("event taken in the slot of a second operation");
      second_due = 1'b0;
      if (dut.take_sweep) sweep_step(int'(dut.sweep_index));
      if (core_stat_valid && core_stat_ready) begin
        count(core_stat_ev);
        core_taken = 1'b1;
        core_taken_count++;
        if (express_forward(core_stat_ev) ||
            (core_stat_ev.kind == STK_DROP && core_stat_ev.reason == RSN_OVERSIZE)) second_due = 1'b1;
        if (express_forward(core_stat_ev)) express_cycle = cycle;
      end
      if (egr_stat_valid && egr_stat_ready) begin
        count(egr_stat_ev);
        egr_taken = 1'b1;
        egr_taken_count++;
        if (express_forward(egr_stat_ev)) begin
          second_due = 1'b1;
          express_cycle = cycle;
          express_taken_count++;
        end
      end
      if (cfg_req) begin
        if (!cfg_we && (cfg_addr[15:14] == 2'b01 || cfg_addr[15:7] == 9'h002 || oversize_address(cfg_addr)) &&
            !cfg_addr[0]) begin
          expected       = model_value(cfg_addr);
          expected_valid = 1'b1;
        end
        if (cfg_we && cfg_addr[15:14] == 2'b01 && !cfg_addr[0])
          ctx_model[cfg_addr[13:3]][cfg_addr[2:1]] = '0;
        if (cfg_we && cfg_addr[15:7] == 9'h002 && !cfg_addr[0])
          glb_model[cfg_addr[6:1]] = '0;
        if (cfg_we && oversize_address(cfg_addr) && !cfg_addr[0])
          ovs_model[cfg_addr[9:1]] = '0;
        if (cfg_we && cfg_addr == 16'h01F0 && cfg_wdata[1:0] != 2'b00) begin
          sweep_ctx_on |= cfg_wdata[0];
          sweep_glb_on |= cfg_wdata[1];
          sweep_next = 0;
        end
      end
    end
    cycle++;
  end

  // Event sources
  function automatic stat_event_t random_event(input bit from_egress);
    stat_event_t ev;
    ev.ctx    = hot_only ? ctx_t'($urandom_range(HOT_CONTEXTS - 1)) : ctx_t'($urandom);
    ev.color  = color_t'($urandom);
    ev.reason = reason_t'($urandom);
    ev.bytes  = frame_len_t'($urandom_range(MAX_FRAME_BYTES));
    ev.tcont  = '0;
    if (from_egress) begin
      ev.kind = $urandom_range(3) == 0 ? STK_DROP : STK_FORWARD;
      if (ev.kind == STK_FORWARD && $urandom_range(1) == 0) ev.reason = RSN_ECC_BAD;
      // egress never drops a frame as OVERSIZE
      if (ev.kind == STK_DROP && ev.reason == RSN_OVERSIZE) ev.reason = RSN_TX_RESET;
    end else begin
      ev.kind = stat_kind_t'($urandom_range(7));
      // one drop in four is OVERSIZE, the only event that carries a T-CONT
      if (ev.kind == STK_DROP && $urandom_range(3) == 0) ev.reason = RSN_OVERSIZE;
      if (ev.kind == STK_DROP && ev.reason == RSN_OVERSIZE) ev.tcont = 6'($urandom_range(hot_only ? 3 : 63));
    end
    return ev;
  endfunction

  always @(negedge core_clk) begin
    if (!directed && (core_taken || !core_stat_valid)) begin
      core_stat_valid = traffic_on && $urandom_range(99) < rate_percent;
      core_stat_ev    = random_event(1'b0);
    end
    if (!directed_egress && (egr_taken || !egr_stat_valid)) begin
      egr_stat_valid = traffic_on && $urandom_range(99) < rate_percent / 2;
      egr_stat_ev    = random_event(1'b1);
    end
  end

  // Register accesses
  task automatic access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, input bit immediate = 1'b0);
    int waited;
    if (!immediate) @(negedge core_clk);
    cfg_req   = 1'b1;
    cfg_we    = write;
    cfg_addr  = addr;
    cfg_wdata = wdata;
    @(negedge core_clk);
    cfg_req = 1'b0;
    waited  = 0;
    while (!cfg_ack) begin
      @(negedge core_clk);
      if (++waited > 40) begin
        fail($sformatf("no answer at %h", addr));
        break;
      end
    end
    rdata = cfg_rdata;
  endtask

  function automatic logic [15:0] context_address(input ctx_t ctx, input int k);
    return 16'h4000 + 16'(ctx) * 16'd8 + 16'(2 * k);
  endfunction

  function automatic logic [15:0] global_address(input int index);
    return 16'h0100 + 16'(2 * index);
  endfunction

  function automatic logic [15:0] oversize_counter_address(input int tcont);
    return 16'h2000 + 16'(2 * tcont);
  endfunction

  task automatic check_counter(input logic [15:0] addr);
    logic [31:0] low, high;
    counter_t    snapshot;
    expected_valid = 1'b0;
    access(0, addr, '0, low);
    snapshot = expected;
    if (!expected_valid) fail("no snapshot");
    access(0, addr | 16'd1, '0, high);
    if ({high, low} !== {28'd0, snapshot})
      fail($sformatf("counter %h read %h_%h, expected %h", addr, high[3:0], low, snapshot));
  endtask

  // Poll COUNTER_CLEAR until both groups are done, then check that the sweep went to its last step
  task automatic wait_sweep();
    logic [31:0] status;
    int          polls;
    polls = 0;
    do begin
      access(0, 16'h01F0, '0, status);
      polls++;
    end while (status[1:0] != 2'b00 && polls < 10000);
    if (status[1:0] != 2'b00) fail("clear sweep never finished");
    if (sweep_ctx_on || sweep_glb_on) fail($sformatf("clear sweep ended before step %0d", sweep_next));
  endtask

  task automatic clear_all();
    logic [31:0] status;
    access(1, 16'h01F0, 32'd3, status);
    wait_sweep();
  endtask

  task automatic check_all_hot();
    for (int c = 0; c < HOT_CONTEXTS; c++)
      for (int k = 0; k < 4; k++) check_counter(context_address(ctx_t'(c), k));
    for (int g = 0; g < 64; g++) check_counter(global_address(g));
    for (int t = 0; t < 4; t++) check_counter(oversize_counter_address(t));
  endtask

  task automatic check_all_oversize();
    for (int t = 0; t < TCONTS; t++) check_counter(oversize_counter_address(t));
  endtask

  // One OVERSIZE drop from the core stream, offered from this negedge and held
  // until taken. Returns the cycle in which it was taken.
  task automatic oversize_drop(input tcont_t tcont, input color_t color, output int taken_at);
    core_stat_ev        = '0;
    core_stat_ev.kind   = STK_DROP;
    core_stat_ev.reason = RSN_OVERSIZE;
    core_stat_ev.color  = color;
    core_stat_ev.ctx    = {tcont[8:6], 8'($urandom)};
    core_stat_ev.tcont  = tcont[5:0];
    core_stat_ev.bytes  = 14'd2000;
    core_stat_valid     = 1'b1;
    do @(negedge core_clk); while (!core_taken);
    taken_at = cycle - 1;
    core_stat_valid = 1'b0;
  endtask

  // Two OVERSIZE drops offered in consecutive cycles, and unless read_offset is
  // negative a read of the counter of read_tcont whose cfg_req lands read_offset
  // cycles after the first drop is offered. The read covers exactly the drops taken
  // up to and including its own cycle.
  task automatic oversize_pair(input tcont_t first, input tcont_t second, input tcont_t read_tcont,
                               input int read_offset, output int gap);
    int at_first, at_second;
    logic [31:0] low;
    wait_quiet();
    directed = 1'b1;
    @(negedge core_clk);
    fork
      begin
        oversize_drop(first, 2'd0, at_first);
        oversize_drop(second, 2'd3, at_second);
      end
      if (read_offset >= 0) begin
        expected_valid = 1'b0;
        repeat (read_offset) @(negedge core_clk);
        access(0, oversize_counter_address(int'(read_tcont)), '0, low, 1'b1);
        if (!expected_valid) fail("no snapshot of the oversize read");
        else if (low !== expected[31:0])
          fail($sformatf("oversize counter %0d read %h at offset %0d, expected %h", read_tcont, low, read_offset,
                         expected[31:0]));
      end
    join
    directed = 1'b0;
    gap = at_second - at_first;
  endtask

  task automatic oversize_cases();
    int gap;
    logic [31:0] status;
    tcont_t near, far;
    counter_t near_before, far_before;

    near = 9'h105;
    far  = 9'h1C5;
    near_before = ovs_model[near];
    far_before  = ovs_model[far];

    // two drops of one T-CONT and of two T-CONTs, alone
    oversize_pair(near, near, near, -1, gap);
    if (gap > 2) fail($sformatf("second OVERSIZE drop of one T-CONT taken %0d cycles after the first", gap));
    $display("statistics_tb: second OVERSIZE drop of one T-CONT taken %0d cycles after the first", gap);
    oversize_pair(near, far, near, -1, gap);
    if (gap > 2) fail($sformatf("OVERSIZE drop of a second T-CONT taken %0d cycles after the first", gap));
    $display("statistics_tb: OVERSIZE drop of a second T-CONT taken %0d cycles after the first", gap);
    check_counter(oversize_counter_address(int'(near)));
    check_counter(oversize_counter_address(int'(far)));

    // the same pairs with a read of either counter landing across them
    for (int offset = 0; offset <= 6; offset++) begin
      oversize_pair(near, near, near, offset, gap);
      oversize_pair(near, far, near, offset, gap);
      oversize_pair(near, far, far, offset, gap);
    end
    wait_quiet();
    check_counter(oversize_counter_address(int'(near)));
    check_counter(oversize_counter_address(int'(far)));
    check_counter(global_address(int'(RSN_OVERSIZE)));
    check_counter(global_address(32 + int'(RSN_OVERSIZE)));
    if (ovs_model[near] - near_before != 36'd31 || ovs_model[far] - far_before != 36'd15)
      fail($sformatf("oversize drops counted %0d and %0d, expected 31 and 15", ovs_model[near] - near_before,
                     ovs_model[far] - far_before));

    // a low-word write clears one counter and no other
    access(1, oversize_counter_address(int'(far)), 32'hFFFF_FFFF, status);
    check_counter(oversize_counter_address(int'(far)));
    check_counter(oversize_counter_address(int'(near)));

    // COUNTER_CLEAR bit 1 sweeps the globals and all 512 oversize counters
    wait_quiet();
    directed = 1'b1;
    @(negedge core_clk);
    for (int t = 0; t < TCONTS; t += 37) oversize_drop(tcont_t'(t), 2'd1, gap);
    directed = 1'b0;
    wait_quiet();
    check_all_oversize();
    access(1, 16'h01F0, 32'd2, status);
    access(0, 16'h01F0, '0, status);
    if (!status[1]) fail("COUNTER_CLEAR bit 1 not set during its sweep");
    wait_sweep();
    check_all_oversize();
    for (int g = 0; g < 64; g++) check_counter(global_address(g));
    foreach (ovs_model[t])
      if (ovs_model[t] != '0) fail($sformatf("model of oversize counter %0d not cleared", t));
  endtask

  // One FORWARD from the egress stream, offered from this negedge and held until taken. Returns the
  // cycle in which it was taken.
  task automatic egress_forward(input bit express, input bit link, input bit bad, output int taken_at);
    egr_stat_ev        = '0;
    egr_stat_ev.kind   = STK_FORWARD;
    egr_stat_ev.reason = bad ? RSN_ECC_BAD : RSN_NONE;
    egr_stat_ev.color  = {express, link};
    egr_stat_ev.ctx    = ctx_t'($urandom);
    egr_stat_ev.bytes  = 14'd1518;
    egr_stat_valid     = 1'b1;
    do @(negedge core_clk); while (!egr_taken);
    taken_at = cycle - 1;
    egr_stat_valid = 1'b0;
  endtask

  function automatic int forward_counter(input bit link, input bit bad);
    return 48 + 2 * int'(bad) + int'(link);
  endfunction

  function automatic int express_counter(input bit link);
    return 52 + int'(link);
  endfunction

  task automatic check_forward_counters();
    for (int g = 48; g < 56; g++) check_counter(global_address(g));
  endtask

  // An express FORWARD on link and an OVERSIZE drop of tcont offered offset cycles apart (the drop
  // first when offset is negative), and a read of global counter read_global, or of the oversize
  // counter of tcont when read_global is negative, whose cfg_req lands read_offset cycles after the
  // first of the two is offered. The read covers exactly the events taken up to its own cycle.
  task automatic express_beside_oversize(input bit link, input tcont_t tcont, input int offset,
                                         input int read_global, input int read_offset);
    int          at_express, at_oversize;
    logic [31:0] low;
    wait_quiet();
    directed        = 1'b1;
    directed_egress = 1'b1;
    @(negedge core_clk);
    fork
      begin
        repeat (offset > 0 ? offset : 0) @(negedge core_clk);
        egress_forward(1'b1, link, 1'b0, at_express);
      end
      begin
        repeat (offset < 0 ? -offset : 0) @(negedge core_clk);
        oversize_drop(tcont, 2'd0, at_oversize);
      end
      begin
        expected_valid = 1'b0;
        repeat (read_offset) @(negedge core_clk);
        if (read_global >= 0) access(0, global_address(read_global), '0, low, 1'b1);
        else                  access(0, oversize_counter_address(int'(tcont)), '0, low, 1'b1);
        if (!expected_valid) fail("no snapshot of the read beside the second operations");
        else if (low !== expected[31:0])
          fail($sformatf("counter %0d read %h at offset %0d beside OVERSIZE, expected %h", read_global, low,
                         read_offset, expected[31:0]));
      end
    join
    directed        = 1'b0;
    directed_egress = 1'b0;
    if (at_express == at_oversize || at_express == at_oversize + 1 || at_oversize == at_express + 1)
      fail($sformatf("express FORWARD at %0d and OVERSIZE drop at %0d share a second slot", at_express,
                     at_oversize));
  endtask

  task automatic express_cases();
    int          at [8];
    counter_t    previous [64];
    logic [31:0] status;
    tcont_t      tcont;

    // good and bad on both links, alone
    wait_quiet();
    foreach (glb_model[g]) previous[g] = glb_model[g];
    directed        = 1'b1;
    directed_egress = 1'b1;
    @(negedge core_clk);
    for (int link = 0; link < 2; link++)
      for (int bad = 0; bad < 2; bad++) begin
        egress_forward(1'b1, link[0], bad[0], at[0]);
        repeat (4) @(negedge core_clk);
      end
    directed        = 1'b0;
    directed_egress = 1'b0;
    wait_quiet();
    for (int g = 48; g < 56; g++)
      if (glb_model[g] - previous[g] != (g < 52 ? 36'd1 : g < 54 ? 36'd2 : 36'd0))
        fail($sformatf("model counted %0d express FORWARDs in global %0d", glb_model[g] - previous[g], g));
    check_forward_counters();

    // back to back: every express FORWARD holds the next slot, a normal one does not
    wait_quiet();
    directed        = 1'b1;
    directed_egress = 1'b1;
    @(negedge core_clk);
    egress_forward(1'b1, 1'b0, 1'b0, at[0]);
    egress_forward(1'b1, 1'b1, 1'b1, at[1]);
    egress_forward(1'b1, 1'b1, 1'b0, at[2]);
    egress_forward(1'b0, 1'b1, 1'b0, at[3]);
    egress_forward(1'b1, 1'b0, 1'b1, at[4]);
    egress_forward(1'b0, 1'b0, 1'b0, at[5]);
    egress_forward(1'b0, 1'b1, 1'b1, at[6]);
    egress_forward(1'b1, 1'b0, 1'b0, at[7]);
    directed        = 1'b0;
    directed_egress = 1'b0;
    for (int n = 1; n < 8; n++) begin
      int want = n == 4 || n == 6 || n == 7 ? 1 : 2;
      if (at[n] - at[n - 1] != want)
        fail($sformatf("FORWARD %0d taken %0d cycles after the one before, expected %0d", n, at[n] - at[n - 1],
                       want));
    end
    $display("statistics_tb: back-to-back FORWARDs taken at +%0d +%0d +%0d +%0d +%0d +%0d +%0d cycles",
             at[1] - at[0], at[2] - at[1], at[3] - at[2], at[4] - at[3], at[5] - at[4], at[6] - at[5],
             at[7] - at[6]);
    wait_quiet();
    check_forward_counters();

    // next to the second operation of an OVERSIZE drop, with reads landing across both
    tcont = 9'h0C7;
    for (int offset = -2; offset <= 2; offset++)
      for (int read_offset = 0; read_offset <= 6; read_offset++) begin
        express_beside_oversize(offset[0], tcont, offset, express_counter(offset[0]), read_offset);
        express_beside_oversize(offset[0], tcont, offset, -1, read_offset);
        express_beside_oversize(offset[0], tcont, offset, forward_counter(offset[0], 1'b0), read_offset);
      end
    wait_quiet();
    check_forward_counters();
    check_counter(oversize_counter_address(int'(tcont)));
    check_counter(global_address(int'(RSN_OVERSIZE)));

    // with both random streams at full load around directed ones
    rate_percent = 100;
    traffic_on   = 1'b1;
    repeat (200) @(negedge core_clk);
    directed_egress = 1'b1;
    @(negedge core_clk);
    for (int n = 0; n < 64; n++) egress_forward(1'b1, n[0], n[2], at[0]);
    directed_egress = 1'b0;
    repeat (200) @(negedge core_clk);
    wait_quiet();
    check_all_hot();

    // a low-word write clears one express counter and no other
    access(1, global_address(52), 32'h0, status);
    check_forward_counters();

    // a global clear sweep under back-to-back express FORWARDs and a full core stream, then both
    // sweeps under random traffic on both streams
    traffic_on = 1'b1;
    repeat (100) @(negedge core_clk);
    begin
      bit swept;
      swept = 1'b0;
      directed_egress = 1'b1;
      @(negedge core_clk);
      fork
        while (!swept) egress_forward(1'b1, $urandom_range(1), $urandom_range(1), at[0]);
        begin
          access(1, 16'h01F0, 32'd2, status);
          wait_sweep();
          swept = 1'b1;
        end
      join
      directed_egress = 1'b0;
    end
    if (express_sweeps == 0) fail("no sweep step of counter 52 or 53 next to an express FORWARD");
    $display("statistics_tb: %0d sweep steps of counters 52 and 53 within 3 cycles of an express FORWARD",
             express_sweeps);
    repeat (100) @(negedge core_clk);
    access(1, 16'h01F0, 32'd3, status);
    repeat (50) @(negedge core_clk);
    wait_sweep();
    wait_quiet();
    check_all_hot();
    check_all_oversize();

    // and quiet: counters 52 and 53 read zero after a sweep of bit 1 alone
    directed_egress = 1'b1;
    @(negedge core_clk);
    for (int n = 0; n < 6; n++) egress_forward(1'b1, n[0], 1'b0, at[0]);
    directed_egress = 1'b0;
    wait_quiet();
    check_forward_counters();
    access(1, 16'h01F0, 32'd2, status);
    wait_sweep();
    for (int link = 0; link < 2; link++) begin
      access(0, global_address(express_counter(link[0])), '0, status);
      if (status !== 32'd0) fail($sformatf("express counter %0d reads %0d after the global sweep",
                                           express_counter(link[0]), status));
    end
    check_forward_counters();
  endtask

  task automatic wait_quiet();
    traffic_on = 1'b0;
    repeat (12) @(negedge core_clk);
  endtask

  // Back door: preload a counter just below a 32-bit carry
  task automatic preload(input ctx_t ctx, input int k, input counter_t value);
    logic [143:0] word;
    word = dut.context_store.mem[ctx];
    word[36 * k +: 36] = value;
    dut.context_store.mem[ctx] = word;
    ctx_model[ctx][k] = value;
  endtask

  initial begin
    logic [31:0] data;

    hot_only = 1'b1;
    repeat (5) @(negedge core_clk);
    core_rst_n = 1'b1;

    // Start from zero
    clear_all();
    for (int c = 0; c < 64; c++) check_counter(context_address(ctx_t'(c * 31), c % 4));
    check_all_hot();

    // Hot contexts with both streams busy, reads and clears in between
    traffic_on = 1'b1;
    for (int n = 0; n < 400; n++) begin
      int k = $urandom_range(3);
      if ($urandom_range(9) == 0)
        access(1, context_address(ctx_t'($urandom_range(HOT_CONTEXTS - 1)), k), '0, data);
      else if ($urandom_range(9) == 0)
        access(1, global_address($urandom_range(63)), '0, data);
      else if ($urandom_range(1) == 0)
        check_counter(context_address(ctx_t'($urandom_range(HOT_CONTEXTS - 1)), k));
      else
        check_counter(global_address($urandom_range(63)));
    end
    wait_quiet();
    check_all_hot();

    // Full load on the core stream alone, then both
    rate_percent = 100;
    traffic_on = 1'b1;
    repeat (2000) @(negedge core_clk);
    wait_quiet();
    check_all_hot();

    // Carry into the top four bits
    preload(ctx_t'(3), 1, 36'h0_FFFF_F000);
    preload(ctx_t'(5), 0, 36'h0_FFFF_FFFE);
    preload(ctx_t'(6), 2, 36'hF_FFFF_FFFF);
    traffic_on = 1'b1;
    repeat (3000) @(negedge core_clk);
    wait_quiet();
    check_all_hot();

    // Reset while idle keeps every count, and a read in the first cycle after reset is served
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (3) @(negedge core_clk);
    core_rst_n = 1'b1;
    begin
      logic [31:0] low;
      expected_valid = 1'b0;
      access(0, context_address(ctx_t'(3), 1), '0, low, 1'b1);
      if (!expected_valid || low !== expected[31:0]) fail("read in the first cycle after reset");
    end
    check_all_hot();

    // Reset in mid-traffic: updates still in flight may be lost, so re-read the hot set
    // afterwards and only check contexts that were not touched near the reset
    rate_percent = 60;
    traffic_on = 1'b1;
    repeat (500) @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (4) @(negedge core_clk);
    traffic_on = 1'b0;
    core_rst_n = 1'b1;
    begin
      logic [31:0] low, high;
      for (int c = 0; c < HOT_CONTEXTS; c++)
        for (int k = 0; k < 4; k++) begin
          access(0, context_address(ctx_t'(c), k), '0, low);
          access(0, context_address(ctx_t'(c), k) | 16'd1, '0, high);
          if ({high[3:0], low} > ctx_model[c][k])
            fail($sformatf("context %0d counter %0d above the model after reset", c, k));
          ctx_model[c][k] = {high[3:0], low};
        end
      for (int g = 0; g < 64; g++) begin
        access(0, global_address(g), '0, low);
        access(0, global_address(g) | 16'd1, '0, high);
        if ({high[3:0], low} > glb_model[g]) fail($sformatf("global %0d above the model after reset", g));
        glb_model[g] = {high[3:0], low};
      end
    end
    traffic_on = 1'b1;
    repeat (1000) @(negedge core_clk);
    wait_quiet();
    check_all_hot();

    // A clear sweep with traffic behind it on contexts it has already passed
    access(1, 16'h01F0, 32'd3, data);
    repeat (100) @(negedge core_clk);
    traffic_on = 1'b1;
    wait_sweep();
    wait_quiet();
    check_all_hot();
    for (int c = 0; c < 32; c++) check_counter(context_address(ctx_t'(CONTEXTS - 1 - c * 17), c % 4));

    // Random contexts
    hot_only = 1'b0;
    traffic_on = 1'b1;
    repeat (3000) @(negedge core_clk);
    wait_quiet();
    for (int n = 0; n < 200; n++) check_counter(context_address(ctx_t'($urandom), $urandom_range(3)));
    check_all_hot();

    // OVERSIZE drops in consecutive cycles, reads between them, clears
    oversize_cases();
    traffic_on = 1'b1;
    repeat (1000) @(negedge core_clk);
    wait_quiet();
    check_all_hot();
    for (int t = 0; t < TCONTS; t += 5) check_counter(oversize_counter_address(t));

    // Express FORWARDs alone, back to back, beside OVERSIZE drops and under clear sweeps
    express_cases();

    // Other addresses of the range answer zero
    access(0, 16'h0180, '0, data);
    if (data !== 32'd0) fail("0x0180 not zero");

    $display("statistics_tb: %0d core and %0d egress events, %0d of them express FORWARDs, %0d errors",
             core_taken_count, egr_taken_count, express_taken_count, errors);
    if (core_taken_count < 5000 || egr_taken_count < 1000 || express_taken_count < 500) fail("too few events");
    if (errors != 0) $fatal(1, "statistics_tb FAILED");
    $display("statistics_tb PASSED");
    $finish;
  end

endmodule
