// async_fifo against a behavioural model, with random traffic and resets
`timescale 1ns / 1ps

module fifo_lane #(
  parameter int  DEPTH   = 16,
  parameter real WR_HALF = 4.0,
  parameter real RD_HALF = 5.17,
  parameter int  ROUNDS  = 4,
  parameter bit  SPLIT   = 1'b0,
  localparam int AW = $clog2(DEPTH)
) (
  output int errors,
  output int writes,
  output int reads,
  output int fulls,
  output int excess_max,
  output bit done
);

  // Reads can land in the write cycles that the level lags only this often,
  // which bounds how far the level may run ahead of the fill.
  localparam int LAG          = SPLIT ? 2 : 1;
  localparam int EXCESS_LIMIT = int'($floor(LAG * WR_HALF / RD_HALF)) + 1;

  logic wr_clk = 1'b0, rd_clk = 1'b0;
  always #(WR_HALF) wr_clk = ~wr_clk;
  always #(RD_HALF) rd_clk = ~rd_clk;

  logic wr_rst_n = 1'b0, rd_rst_n = 1'b0;
  int   write_chance = 50, read_chance = 50;

  // stimulus
  logic        wr_en = 1'b0, rd_en = 1'b0;
  logic [35:0] wr_data = '0;

  always @(posedge wr_clk) begin
    wr_en   <= $urandom % 100 < write_chance;
    wr_data <= {$urandom, $urandom};
  end

  always @(posedge rd_clk)
    rd_en <= $urandom % 100 < read_chance;

  // design under test
  logic          wr_full, rd_valid;
  logic [AW:0]   wr_level;
  logic [35:0]   rd_data;

  async_fifo #(.WIDTH(36), .DEPTH(DEPTH), .SPLIT_DECODE(SPLIT)) dut (
    .wr_clk, .wr_rst_n, .wr_en, .wr_data, .wr_full, .wr_level,
    .rd_clk, .rd_rst_n, .rd_en, .rd_data, .rd_valid
  );

  // model, write side
  // Counts run modulo twice the depth like the pointers, so that a read side
  // held in reset under traffic gives the same arithmetic.
  logic [35:0] words [$];
  logic [AW:0] model_writes, model_reads;
  logic [AW:0] reads_meta, reads_sync, reads_seen;
  logic        model_full;
  logic [AW:0] fill, excess;

  wire model_push = wr_en && !model_full;

  assign fill   = model_writes - reads_sync;
  assign excess = wr_level - fill;

  always @(posedge wr_clk or negedge wr_rst_n)
    if (!wr_rst_n) begin
      model_writes <= '0;
      reads_meta   <= '0;
      reads_sync   <= '0;
      reads_seen   <= '0;
      model_full   <= 1'b0;
      words.delete();
    end else begin
      // While the read side is held, its count falls back to zero and the
      // level may drop under the fill. That content is lost anyway, so only
      // the full flag is checked then.
      if (wr_full !== model_full || (rd_rst_n && (wr_level < fill || int'(excess) > EXCESS_LIMIT))) begin
        errors++;
        if (errors < 10)
          $display("%t depth %0d: full %b, model %b, level %0d, fill %0d", $time, DEPTH,
                   wr_full, model_full, wr_level, fill);
      end
      if (rd_rst_n && wr_level >= fill && int'(excess) > excess_max) excess_max = int'(excess);
      fulls  += int'(model_full);
      writes += int'(model_push);

      reads_meta <= model_reads;
      reads_sync <= reads_meta;
      reads_seen <= reads_sync;
      model_full <= model_writes + (AW+1)'(model_push) - reads_sync == (AW+1)'(DEPTH);
      if (model_push) begin
        model_writes <= model_writes + 1'b1;
        words.push_back(wr_data);
      end
    end

  // model, read side
  // A word is fetched once the synchronized write count shows it, into a
  // stage register behind the RAM, and moves to the output when that is free.
  logic [AW:0] writes_meta, writes_sync;
  logic [35:0] stage_data, out_data;
  logic        stage_valid, out_valid;

  wire model_empty = model_reads == writes_sync;
  wire advance     = stage_valid && (!out_valid || rd_en);
  wire fetch       = !model_empty && (!stage_valid || advance);

  always @(posedge rd_clk or negedge rd_rst_n)
    if (!rd_rst_n) begin
      model_reads <= '0;
      writes_meta <= '0;
      writes_sync <= '0;
      stage_valid <= 1'b0;
      out_valid   <= 1'b0;
    end else begin
      if (rd_valid !== out_valid || (out_valid && rd_data !== out_data)) begin
        errors++;
        if (errors < 10)
          $display("%t depth %0d: valid %b, model %b, data %h, model %h", $time, DEPTH,
                   rd_valid, out_valid, rd_data, out_data);
      end
      reads += int'(rd_en && out_valid);

      writes_meta <= model_writes;
      writes_sync <= writes_meta;
      if (fetch) begin
        model_reads <= model_reads + 1'b1;
        if (words.size() == 0) begin
          errors++;
          $display("%t depth %0d: model fetch with no word written", $time, DEPTH);
        end else begin
          stage_data <= words.pop_front();
        end
      end
      if (fetch)        stage_valid <= 1'b1;
      else if (advance) stage_valid <= 1'b0;
      if (advance) out_data <= stage_data;
      if (advance)    out_valid <= 1'b1;
      else if (rd_en) out_valid <= 1'b0;
    end

  // traffic phases and resets
  task automatic phase(input int write_percent, input int read_percent, input int cycles);
    write_chance = write_percent;
    read_chance  = read_percent;
    repeat (cycles) @(posedge wr_clk);
  endtask

  // The read side is always asserted first. Once both are held, both
  // pointers are zero, so the release order is free and we alternate it.
  task automatic reset_both(input bit write_first);
    @(negedge rd_clk) rd_rst_n = 1'b0;
    repeat ($urandom % 12) @(posedge wr_clk);
    @(negedge wr_clk) wr_rst_n = 1'b0;
    repeat (1 + $urandom % 6) @(posedge wr_clk);
    if (write_first) begin
      @(negedge wr_clk) wr_rst_n = 1'b1;
      repeat ($urandom % 12) @(posedge rd_clk);
      @(negedge rd_clk) rd_rst_n = 1'b1;
    end else begin
      @(negedge rd_clk) rd_rst_n = 1'b1;
      repeat ($urandom % 12) @(posedge wr_clk);
      @(negedge wr_clk) wr_rst_n = 1'b1;
    end
  endtask

  initial begin
    errors = 0;
    writes = 0;
    reads = 0;
    fulls = 0;
    excess_max = 0;
    done = 1'b0;

    repeat (4) @(posedge wr_clk);
    wr_rst_n = 1'b1;
    repeat (3) @(posedge rd_clk);
    rd_rst_n = 1'b1;

    for (int round = 0; round < ROUNDS; round++) begin
      phase(90, 10, 6 * DEPTH + 1000);
      phase(50, 50, 3000);
      phase(10, 90, 6 * DEPTH + 1000);
      phase(100, 100, 2000);

      // resets in mid-traffic, with writes offered from the first cycle after
      phase(70, 30, 2 * DEPTH);
      phase(100, 100, 0);
      reset_both(round % 2 == 0);
    end

    phase(0, 100, 4 * DEPTH + 100);
    if (words.size() != 0 || out_valid || stage_valid) begin
      errors++;
      $display("depth %0d: %0d words left after the drain", DEPTH, words.size());
    end
    done = 1'b1;
  end

endmodule

module tb_async_fifo;

  // read side slower than the write side (rx into core), then faster (adm into core),
  // then the receive FIFOs with the split decode
  localparam int LANES = 6;

  int errors [LANES], writes [LANES], reads [LANES], fulls [LANES], excess_max [LANES];
  bit done [LANES];

  fifo_lane #(.DEPTH(16),  .WR_HALF(4.0),  .RD_HALF(5.17)) slow_16 (
    errors[0], writes[0], reads[0], fulls[0], excess_max[0], done[0]);
  fifo_lane #(.DEPTH(512), .WR_HALF(4.0),  .RD_HALF(5.17)) slow_512 (
    errors[1], writes[1], reads[1], fulls[1], excess_max[1], done[1]);
  fifo_lane #(.DEPTH(16),  .WR_HALF(6.67), .RD_HALF(4.93)) fast_16 (
    errors[2], writes[2], reads[2], fulls[2], excess_max[2], done[2]);
  fifo_lane #(.DEPTH(512), .WR_HALF(6.67), .RD_HALF(4.93)) fast_512 (
    errors[3], writes[3], reads[3], fulls[3], excess_max[3], done[3]);
  fifo_lane #(.DEPTH(512), .WR_HALF(4.0),  .RD_HALF(5.17), .SPLIT(1'b1)) split_slow_512 (
    errors[4], writes[4], reads[4], fulls[4], excess_max[4], done[4]);
  fifo_lane #(.DEPTH(16),  .WR_HALF(6.67), .RD_HALF(4.93), .SPLIT(1'b1)) split_fast_16 (
    errors[5], writes[5], reads[5], fulls[5], excess_max[5], done[5]);

  initial begin
    int total;
    total = 0;
    wait (done[0] && done[1] && done[2] && done[3] && done[4] && done[5]);
    for (int i = 0; i < LANES; i++) begin
      $display("lane %0d: %0d writes, %0d reads, %0d write cycles full, level ahead by up to %0d",
               i, writes[i], reads[i], fulls[i], excess_max[i]);
      total += errors[i];
      if (fulls[i] == 0 || writes[i] < 10000) begin
        total++;
        $display("lane %0d: full flag or writes not covered", i);
      end
    end
    if (total == 0) $display("PASSED");
    else            $display("FAILED: %0d errors", total);
    $finish;
  end

endmodule
