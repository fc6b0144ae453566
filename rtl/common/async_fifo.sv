// Gray-pointer FIFO between two clocks, first word falls through.
// Each side has its own reset. Assert the read side first, or both at once,
// so that the read side never compares against a write pointer jumping back
// to zero. Once both are held, either side can be released first.
// The write side keeps the Gray value of the pointer one ahead in a register,
// so the full flag is chosen between two compares of flops and the push never
// reaches it through the increment.
module async_fifo #(
  parameter int    WIDTH = 36,
  parameter int    DEPTH = 512,
  parameter string STYLE = "block",
  parameter bit    SPLIT_DECODE = 1'b0,
  localparam int   AW = $clog2(DEPTH)
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,
  output logic [AW:0]      wr_level,

  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_en,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_valid
);

  function automatic logic [AW:0] to_gray(input logic [AW:0] b);
    return b ^ (b >> 1);
  endfunction

  function automatic logic [AW:0] to_bin(input logic [AW:0] g);
    logic [AW:0] b;
    b[AW] = g[AW];
    for (int i = AW - 1; i >= 0; i--) b[i] = b[i+1] ^ g[i];
    return b;
  endfunction

  (* ram_style = STYLE *) logic [WIDTH-1:0] mem [DEPTH];

  logic [AW:0] wr_bin, wr_gray, wr_gray_ahead, rd_bin_seen, rd_bin, rd_gray;
  (* async_reg = "true" *) logic [AW:0] rd_gray_meta, rd_gray_sync;
  (* async_reg = "true" *) logic [AW:0] wr_gray_meta, wr_gray_sync;

  // write side
  wire        wr_push   = wr_en && !wr_full;
  wire [AW:0] full_gray = {~rd_gray_sync[AW:AW-1], rd_gray_sync[AW-2:0]};
  wire        full_now  = wr_gray == full_gray;
  wire        full_next = wr_gray_ahead == full_gray;

  always_ff @(posedge wr_clk)
    if (wr_push) mem[wr_bin[AW-1:0]] <= wr_data;

  always_ff @(posedge wr_clk or negedge wr_rst_n)
    if (!wr_rst_n) begin
      wr_bin        <= '0;
      wr_gray       <= '0;
      wr_gray_ahead <= to_gray((AW+1)'(1));
      wr_full       <= 1'b0;
      rd_gray_meta  <= '0;
      rd_gray_sync  <= '0;
    end else begin
      rd_gray_meta <= rd_gray;
      rd_gray_sync <= rd_gray_meta;
      wr_full      <= wr_push ? full_next : full_now;
      if (wr_push) begin
        wr_bin        <= wr_bin + 1'b1;
        wr_gray       <= wr_gray_ahead;
        wr_gray_ahead <= to_gray(wr_bin + (AW+1)'(2));
      end
    end

  // The level uses the read pointer one write cycle older than the full flag
  // does, two with SPLIT_DECODE, so it shows the reads of those cycles late
  // and never shows room that is not there.
  if (SPLIT_DECODE) begin : g_split_decode
    // A 10-bit decode was mapped as one chain of six LUTs between two flops on
    // the full chip, so the upper half is decoded a cycle ahead of the lower.
    localparam int LOW = (AW + 1) / 2;

    logic [AW:0] rd_half;

    always_ff @(posedge wr_clk or negedge wr_rst_n)
      if (!wr_rst_n) begin
        rd_half     <= '0;
        rd_bin_seen <= '0;
      end else begin
        for (int i = 0; i <= AW; i++) begin
          rd_half[i]     <= i >= LOW ? ^(rd_gray_sync >> i) : rd_gray_sync[i];
          rd_bin_seen[i] <= i >= LOW ? rd_half[i] : rd_half[LOW] ^ (^(rd_half[LOW-1:0] >> i));
        end
      end
  end else begin : g_decode
    always_ff @(posedge wr_clk or negedge wr_rst_n)
      if (!wr_rst_n) rd_bin_seen <= '0;
      else           rd_bin_seen <= to_bin(rd_gray_sync);
  end

  assign wr_level = wr_bin - rd_bin_seen;

  // read side
  // The RAM output lands in ram_q and moves to rd_data, a fabric register, so
  // that a consumer deciding rd_en from rd_data starts from a flop and not
  // from the EBR clock-to-output delay.
  logic [WIDTH-1:0] ram_q;
  logic             ram_q_valid;

  wire [AW:0] rd_bin_next = rd_bin + 1'b1;
  wire        ram_empty   = rd_gray == wr_gray_sync;
  wire        advance     = ram_q_valid && (!rd_valid || rd_en);
  wire        fetch       = !ram_empty && (!ram_q_valid || advance);

  always_ff @(posedge rd_clk)
    if (fetch) ram_q <= mem[rd_bin[AW-1:0]];

  always_ff @(posedge rd_clk)
    if (advance) rd_data <= ram_q;

  always_ff @(posedge rd_clk or negedge rd_rst_n)
    if (!rd_rst_n) begin
      rd_bin       <= '0;
      rd_gray      <= '0;
      ram_q_valid  <= 1'b0;
      rd_valid     <= 1'b0;
      wr_gray_meta <= '0;
      wr_gray_sync <= '0;
    end else begin
      wr_gray_meta <= wr_gray;
      wr_gray_sync <= wr_gray_meta;
      if (fetch) begin
        rd_bin  <= rd_bin_next;
        rd_gray <= to_gray(rd_bin_next);
      end
      if (fetch)        ram_q_valid <= 1'b1;
      else if (advance) ram_q_valid <= 1'b0;
      if (advance)      rd_valid <= 1'b1;
      else if (rd_en)   rd_valid <= 1'b0;
    end

endmodule
