// Unit testbench of the shared buffer
module shared_buffer_tb;
  import olt_pkg::*;
  import secded_pkg::*;

  localparam int WORDS       = BANKS * BANK_WORDS;
  localparam int MAX_DISTANCE = 24;
  localparam int MIN_HITS     = 40;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         wr_en = 1'b0;
  buf_addr_t    wr_addr = '0;
  logic [127:0] wr_data = '0;
  logic [1:0]   inject = '0;
  logic         rd_en = 1'b0;
  buf_addr_t    rd_addr = '0;
  logic [1:0]   rd_tag = '0;
  logic         rd_valid;
  logic [1:0]   rd_tag_out;
  logic [127:0] rd_data;
  logic         rd_corrected;
  logic         rd_uncorrectable;

  always #5 core_clk = ~core_clk;

  shared_buffer dut (.*);

  localparam int LATENCY = 10;

  // Reference contents and outstanding reads
  typedef enum { CLEAN, SINGLE, DOUBLE, ANY } expect_t;

  logic [127:0] model [WORDS];
  expect_t      state [WORDS];

  typedef struct {
    int           issued;
    buf_addr_t    addr;
    logic [1:0]   tag;
    logic [127:0] data;
    expect_t      flags;
  } pending_t;

  pending_t pending [$];
  int       cycle;
  int       errors;
  int       answers;
  int       distance_hits [MAX_DISTANCE + 1];
  int       bank_reads [BANKS];
  int       bank_writes [BANKS];
  int       last_write [WORDS];

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // Answer check
  always @(posedge core_clk) begin
    if (rd_valid) begin
      if (pending.size() == 0) fail("answer without a read");
      else begin
        pending_t p;
        p = pending.pop_front();
        answers++;
        if (cycle - p.issued != LATENCY)
          fail($sformatf("latency %0d, expected %0d", cycle - p.issued, LATENCY));
        if (rd_tag_out !== p.tag)
          fail($sformatf("tag %0d, expected %0d", rd_tag_out, p.tag));
        case (p.flags)
          CLEAN, SINGLE: begin
            if (rd_data !== p.data)
              fail($sformatf("address %h data %h, expected %h", p.addr, rd_data, p.data));
            if (rd_uncorrectable !== 1'b0)
              fail($sformatf("address %h flagged uncorrectable", p.addr));
            if (rd_corrected !== (p.flags == SINGLE))
              fail($sformatf("address %h corrected %b", p.addr, rd_corrected));
          end
          DOUBLE:
            if (rd_uncorrectable !== 1'b1 || rd_corrected !== 1'b0)
              fail($sformatf("address %h double error not flagged (%b %b)",
                             p.addr, rd_corrected, rd_uncorrectable));
          default: ;
        endcase
      end
    end
    cycle <= cycle + 1;
  end

  // One cycle of stimulus, applied away from the clock edge
  task automatic step(input bit do_write, input buf_addr_t waddr, input logic [127:0] wdata,
                      input bit do_read, input buf_addr_t raddr, input logic [1:0] inject_level,
                      input expect_t written_as);
    pending_t p;
    @(negedge core_clk);
    wr_en   = do_write;
    wr_addr = waddr;
    wr_data = wdata;
    rd_en   = do_read;
    rd_addr = raddr;
    rd_tag  = 2'($urandom);
    inject  = inject_level;
    if (do_read) begin
      p.issued = cycle;
      p.addr   = raddr;
      p.tag    = rd_tag;
      p.data   = model[raddr];
      p.flags  = state[raddr];
      pending.push_back(p);
      bank_reads[raddr[13:10]]++;
      if (cycle - last_write[raddr] <= MAX_DISTANCE)
        distance_hits[cycle - last_write[raddr]]++;
    end
    if (do_write) begin
      model[waddr]      = wdata;
      state[waddr]      = written_as;
      last_write[waddr] = cycle;
      bank_writes[waddr[13:10]]++;
    end
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) step(0, '0, '0, 0, '0, '0, CLEAN);
  endtask

  task automatic drain();
    idle(LATENCY + 2);
    if (pending.size() != 0) fail($sformatf("%0d reads never answered", pending.size()));
  endtask

  function automatic buf_addr_t random_address();
    return buf_addr_t'($urandom_range(WORDS - 1));
  endfunction

  function automatic logic [127:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // Code tables, every single and double error of one half
  task automatic check_code();
    codeword_t word, bad;
    decoded_t  result;
    logic [71:0] flat;
    int columns_seen [256];
    for (int i = 0; i < 64; i++) begin
      if ($countones(COLUMNS[8 * i +: 8]) % 2 != 1) fail($sformatf("column %0d has even weight", i));
      if (columns_seen[COLUMNS[8 * i +: 8]] != 0) fail($sformatf("column %0d repeated", i));
      columns_seen[COLUMNS[8 * i +: 8]] = 1;
    end
    for (int trial = 0; trial < 4; trial++) begin
      word = encode({$urandom, $urandom});
      result = correct(word.data, syndrome(word));
      if (result.corrected || result.uncorrectable || result.data !== word.data)
        fail("clean word flagged");
      for (int i = 0; i < 72; i++) begin
        flat = word;
        flat[i] = ~flat[i];
        bad = flat;
        result = correct(bad.data, syndrome(bad));
        if (!result.corrected || result.uncorrectable || result.data !== word.data)
          fail($sformatf("single error at bit %0d not corrected", i));
        for (int j = i + 1; j < 72; j++) begin
          flat = word;
          flat[i] = ~flat[i];
          flat[j] = ~flat[j];
          bad = flat;
          result = correct(bad.data, syndrome(bad));
          if (result.corrected || !result.uncorrectable)
            fail($sformatf("double error at bits %0d, %0d not detected", i, j));
        end
      end
    end
  endtask

  // Flip stored bits behind the pipeline, for the error positions that injection does not reach
  task automatic flip_stored(input buf_addr_t addr, input int position);
    case (addr[13:10])
      4'd0:  dut.g_bank[0].u_ram.mem[addr[9:0]][position]  ^= 1'b1;
      4'd1:  dut.g_bank[1].u_ram.mem[addr[9:0]][position]  ^= 1'b1;
      4'd2:  dut.g_bank[2].u_ram.mem[addr[9:0]][position]  ^= 1'b1;
      4'd3:  dut.g_bank[3].u_ram.mem[addr[9:0]][position]  ^= 1'b1;
      4'd4:  dut.g_bank[4].u_ram.mem[addr[9:0]][position]  ^= 1'b1;
      4'd5:  dut.g_bank[5].u_ram.mem[addr[9:0]][position]  ^= 1'b1;
      4'd6:  dut.g_bank[6].u_ram.mem[addr[9:0]][position]  ^= 1'b1;
      4'd7:  dut.g_bank[7].u_ram.mem[addr[9:0]][position]  ^= 1'b1;
      4'd8:  dut.g_bank[8].u_ram.mem[addr[9:0]][position]  ^= 1'b1;
      4'd9:  dut.g_bank[9].u_ram.mem[addr[9:0]][position]  ^= 1'b1;
      4'd10: dut.g_bank[10].u_ram.mem[addr[9:0]][position] ^= 1'b1;
      default: dut.g_bank[11].u_ram.mem[addr[9:0]][position] ^= 1'b1;
    endcase
  endtask

  initial begin
    buf_addr_t addr, other;
    int        distance;
    buf_addr_t recent [32];
    bit        recent_valid [32];

    if (dut.RD_LATENCY != LATENCY) fail($sformatf("RD_LATENCY is %0d", dut.RD_LATENCY));
    for (int a = 0; a < WORDS; a++) last_write[a] = -1000;
    check_code();
    idle(4);

    // Fill every word, then read every word
    for (int a = 0; a < WORDS; a++) step(1, buf_addr_t'(a), random_word(), 0, '0, '0, CLEAN);
    for (int a = 0; a < WORDS; a++) step(0, '0, '0, 1, buf_addr_t'(a), '0, CLEAN);
    drain();

    // Read after write at each distance, back to back
    for (int d = 1; d <= MAX_DISTANCE; d++)
      for (int n = 0; n < 4; n++) begin
        addr = random_address();
        for (int t = 0; t < d; t++) begin
          if (t == 0) step(1, addr, random_word(), 0, '0, '0, CLEAN);
          else begin
            do other = random_address(); while (other == addr);
            step(1, other, random_word(), 0, '0, '0, CLEAN);
          end
        end
        step(0, '0, '0, 1, addr, '0, CLEAN);
        if (n == 3) drain();
      end

    // Two words rewritten in turn, each read in the cycle after its write
    addr = random_address();
    other = addr ^ 14'h2A5;
    step(1, other, random_word(), 0, '0, '0, CLEAN);
    for (int t = 0; t < 40; t++)
      if (t % 2 == 0) step(1, addr, random_word(), 1, other, '0, CLEAN);
      else            step(1, other, random_word(), 1, addr, '0, CLEAN);
    drain();

    // Random traffic, reads biased towards recent writes
    for (int t = 0; t < 30000; t++) begin
      automatic bit        do_write = $urandom_range(99) < 70;
      automatic bit        do_read  = $urandom_range(99) < 70;
      automatic buf_addr_t waddr    = random_address();
      automatic buf_addr_t raddr    = random_address();
      distance = $urandom_range(MAX_DISTANCE, 1);
      if ($urandom_range(99) < 70 && t >= distance && recent_valid[(t - distance) % 32])
        raddr = recent[(t - distance) % 32];
      if (do_read && raddr == waddr) do_write = 0;
      recent[t % 32]       = waddr;
      recent_valid[t % 32] = do_write;
      step(do_write, waddr, random_word(), do_read, raddr, '0, CLEAN);
    end
    drain();

    // Injection through the write path, one and two flips per half, in every bank
    for (int b = 0; b < BANKS; b++) begin
      addr = buf_addr_t'({4'(b), 10'($urandom)});
      step(1, addr, random_word(), 0, '0, 2'b01, SINGLE);
      step(0, '0, '0, 1, addr, 2'b00, CLEAN);
      other = addr ^ 14'd1;
      step(1, other, random_word(), 0, '0, 2'b10, DOUBLE);
      step(0, '0, '0, 1, other, 2'b00, CLEAN);
      drain();
      step(1, addr, random_word(), 1, other, 2'b00, CLEAN);
      step(0, '0, '0, 1, addr, 2'b00, CLEAN);
      drain();
    end

    // An armed flip waits for the next write, and a held level corrupts one write only
    addr = random_address();
    other = addr ^ 14'd2;
    step(0, '0, '0, 0, '0, 2'b01, CLEAN);
    idle(5);
    step(1, addr, random_word(), 0, '0, 2'b00, SINGLE);
    step(1, other, random_word(), 1, addr, 2'b10, DOUBLE);
    step(1, addr, random_word(), 1, other, 2'b10, CLEAN);
    step(1, other ^ 14'd4, random_word(), 1, addr, 2'b10, CLEAN);
    drain();

    // Every single-bit position and a sample of double errors behind the pipeline
    for (int position = 0; position < 144; position++) begin
      addr = random_address();
      step(1, addr, random_word(), 0, '0, '0, CLEAN);
      idle(LATENCY);
      flip_stored(addr, position);
      state[addr] = SINGLE;
      step(0, '0, '0, 1, addr, '0, CLEAN);
    end
    drain();
    for (int n = 0; n < 400; n++) begin
      automatic int half  = $urandom_range(1);
      automatic int first = $urandom_range(71);
      automatic int second;
      do second = $urandom_range(71); while (second == first);
      addr = random_address();
      step(1, addr, random_word(), 0, '0, '0, CLEAN);
      idle(LATENCY);
      flip_stored(addr, 72 * half + first);
      flip_stored(addr, 72 * half + second);
      state[addr] = DOUBLE;
      step(0, '0, '0, 1, addr, '0, CLEAN);
    end
    drain();

    // Coverage
    for (int d = 1; d <= MAX_DISTANCE; d++)
      if (distance_hits[d] < MIN_HITS)
        fail($sformatf("read after write at distance %0d seen %0d times", d, distance_hits[d]));
    for (int b = 0; b < BANKS; b++)
      if (bank_reads[b] < 100 || bank_writes[b] < 100)
        fail($sformatf("bank %0d saw %0d writes, %0d reads", b, bank_writes[b], bank_reads[b]));

    $display("shared_buffer_tb: %0d reads answered, latency %0d, distance 1 seen %0d times, %0d errors",
             answers, LATENCY, distance_hits[1], errors);
    if (errors != 0) $fatal(1, "shared_buffer_tb FAILED");
    $display("shared_buffer_tb PASSED");
    $finish;
  end

endmodule
