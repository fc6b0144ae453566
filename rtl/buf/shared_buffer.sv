// Shared cell buffer
//
// Twelve banks of 1K x 144, each eight 1K x 18 EBRs, hold 12,288 words. Each 64-bit half of a
// word is stored with eight Hsiao check bits, encoded on the way in and corrected on the way out.
// Writes reach the banks through a register tree (input, encode, group, bank) and reads take the
// same four stages to the banks, so a read issued in any cycle after a write sees its data. Read
// data is registered beside each bank, merged per group of three banks and then across the four
// groups, with a register after each step, and decoded in two more stages.
module shared_buffer
  import olt_pkg::*;
  import secded_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         wr_en,
  input  buf_addr_t    wr_addr,
  input  logic [127:0] wr_data,
  input  logic [1:0]   inject,

  input  logic         rd_en,
  input  buf_addr_t    rd_addr,
  input  logic [1:0]   rd_tag,
  output logic         rd_valid,
  output logic [1:0]   rd_tag_out,
  output logic [127:0] rd_data,
  output logic         rd_corrected,
  output logic         rd_uncorrectable
);

  localparam int GROUPS      = 4;
  localparam int GROUP_BANKS = 3;
  localparam int CODE_BITS   = 144;

  // input, encode, group, bank, RAM, bank output, group merge, final merge, syndrome, correct
  localparam int RD_LATENCY = 10;

  typedef logic [CODE_BITS-1:0] code_t;
  typedef logic [9:0]           row_t;

  // Control flops carry power-up values because the buffer has no reset port. The datapath
  // flops behind them need none.
  /* verilator lint_off PROCASSINIT */

  // ECC error injection
  logic [1:0] inject_last  = '0;
  logic [1:0] inject_armed = '0;
  wire  [1:0] inject_now   = inject_armed | (inject & ~inject_last);

  // A core or board reset drops a flip that no write has taken. The reset is held
  // for at least 16 cycles, so a synchronous clear of the flop is enough.
  always_ff @(posedge core_clk) begin  /* verilator lint_off SYNCASYNCNET */
    inject_last  <= inject;
    inject_armed <= wr_en || !core_rst_n ? 2'b00 : inject_now;
  end  /* verilator lint_on SYNCASYNCNET */

  function automatic code_t flip_mask(input logic [1:0] flip);
    code_t mask;
    mask = '0;
    if (flip[1]) begin
      mask[1:0]   = 2'b11;
      mask[73:72] = 2'b11;
    end else if (flip[0]) begin
      mask[0]  = 1'b1;
      mask[72] = 1'b1;
    end
    return mask;
  endfunction

  function automatic logic in_group(input logic [3:0] bank, input int group);
    logic hit;
    hit = 1'b0;
    for (int k = 0; k < GROUP_BANKS; k++)
      hit |= bank == 4'(group * GROUP_BANKS + k);
    return hit;
  endfunction

  // Write: input stage
  logic         wr1_en = 1'b0;
  buf_addr_t    wr1_addr;
  logic [127:0] wr1_data;
  logic [1:0]   wr1_flip;

  always_ff @(posedge core_clk) begin
    wr1_en   <= wr_en;
    wr1_addr <= wr_addr;
    wr1_data <= wr_data;
    wr1_flip <= wr_en ? inject_now : 2'b00;
  end

  // Write: encode stage
  logic [GROUPS-1:0] wr2_grp  = '0;
  logic [BANKS-1:0]  wr2_bank = '0;
  row_t              wr2_row;
  code_t             wr2_code;

  always_ff @(posedge core_clk) begin
    for (int b = 0; b < BANKS; b++)
      wr2_bank[b] <= wr1_en && wr1_addr[13:10] == 4'(b);
    for (int g = 0; g < GROUPS; g++)
      wr2_grp[g] <= wr1_en && in_group(wr1_addr[13:10], g);
    wr2_row  <= wr1_addr[9:0];
    wr2_code <= {encode(wr1_data[127:64]), encode(wr1_data[63:0])} ^ flip_mask(wr1_flip);
  end

  // Read: input and alignment stages
  logic              rd1_en = 1'b0;
  buf_addr_t         rd1_addr;
  logic [GROUPS-1:0] rd2_grp  = '0;
  logic [BANKS-1:0]  rd2_bank = '0;
  row_t              rd2_row;

  always_ff @(posedge core_clk) begin
    rd1_en   <= rd_en;
    rd1_addr <= rd_addr;
    for (int b = 0; b < BANKS; b++)
      rd2_bank[b] <= rd1_en && rd1_addr[13:10] == 4'(b);
    for (int g = 0; g < GROUPS; g++)
      rd2_grp[g] <= rd1_en && in_group(rd1_addr[13:10], g);
    rd2_row <= rd1_addr[9:0];
  end

  // Group fan-out
  // Each copy loads only when its own group is addressed. The enables keep synthesis from
  // merging the copies back into one register, which it does even with a keep attribute.
  logic [BANKS-1:0]   bank_wsel = '0;
  logic [BANKS-1:0]   bank_rsel = '0;
  row_t  [GROUPS-1:0] grp_waddr;
  row_t  [GROUPS-1:0] grp_raddr;
  code_t [GROUPS-1:0] grp_code;

  always_ff @(posedge core_clk) begin
    bank_wsel <= wr2_bank;
    bank_rsel <= rd2_bank;
    for (int g = 0; g < GROUPS; g++) begin
      if (wr2_grp[g]) begin
        grp_waddr[g] <= wr2_row;
        grp_code[g]  <= wr2_code;
      end
      if (rd2_grp[g])
        grp_raddr[g] <= rd2_row;
    end
  end

  // Banks
  // The EBR output is registered beside the bank with nothing in between, because its
  // clock-to-output delay takes most of the cycle. The synchronous clear zeroes banks not read.
  code_t [BANKS-1:0] bank_out;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    localparam int G = b / GROUP_BANKS;

    logic  we  = 1'b0;
    logic  re  = 1'b0;
    logic  hit = 1'b0;
    row_t  waddr;
    row_t  raddr;
    code_t wdata;
    code_t q;

    always_ff @(posedge core_clk) begin
      we  <= bank_wsel[b];
      re  <= bank_rsel[b];
      hit <= re;
      if (bank_wsel[b]) begin
        waddr <= grp_waddr[G];
        wdata <= grp_code[G];
      end
      if (bank_rsel[b])
        raddr <= grp_raddr[G];
      if (hit) bank_out[b] <= q;
      else     bank_out[b] <= '0;
    end

    ram_sdp_nocheck #(
      .WIDTH (CODE_BITS),
      .DEPTH (BANK_WORDS)
    ) u_ram (
      .clk   (core_clk),
      .we    (we),
      .waddr (waddr),
      .wdata (wdata),
      .re    (re),
      .raddr (raddr),
      .rdata (q)
    );
  end

  // Read merge tree
  code_t [GROUPS-1:0] grp_q;
  code_t              mux_q;

  always_ff @(posedge core_clk) begin
    for (int g = 0; g < GROUPS; g++)
      grp_q[g] <= bank_out[g * GROUP_BANKS] | bank_out[g * GROUP_BANKS + 1] |
                  bank_out[g * GROUP_BANKS + 2];
    mux_q <= grp_q[0] | grp_q[1] | grp_q[2] | grp_q[3];
  end

  // Syndrome
  logic [127:0] dec_data;
  logic [15:0]  dec_syndrome;

  always_ff @(posedge core_clk) begin
    dec_data     <= {mux_q[135:72], mux_q[63:0]};
    dec_syndrome <= {syndrome(mux_q[143:72]), syndrome(mux_q[71:0])};
  end

  // Correction
  decoded_t fixed_hi, fixed_lo;

  assign fixed_hi = correct(dec_data[127:64], dec_syndrome[15:8]);
  assign fixed_lo = correct(dec_data[63:0], dec_syndrome[7:0]);

  always_ff @(posedge core_clk) begin
    rd_data          <= {fixed_hi.data, fixed_lo.data};
    rd_corrected     <= fixed_hi.corrected || fixed_lo.corrected;
    rd_uncorrectable <= fixed_hi.uncorrectable || fixed_lo.uncorrectable;
  end

  // Answer marking
  logic [RD_LATENCY-1:0]      valid_pipe = '0;
  logic [RD_LATENCY-1:0][1:0] tag_pipe;

  always_ff @(posedge core_clk) begin
    valid_pipe <= {valid_pipe[RD_LATENCY-2:0], rd_en};
    tag_pipe   <= {tag_pipe[RD_LATENCY-2:0], rd_tag};
  end

  assign rd_valid   = valid_pipe[RD_LATENCY-1];
  assign rd_tag_out = tag_pipe[RD_LATENCY-1];
  /* verilator lint_on PROCASSINIT */

endmodule
