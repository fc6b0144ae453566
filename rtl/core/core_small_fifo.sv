// Small synchronous FIFO in distributed RAM or flops, head word read combinationally
module core_small_fifo #(
  parameter int    WIDTH = 16,
  parameter int    DEPTH = 16,
  parameter string STYLE = "distributed",
  localparam int AW = $clog2(DEPTH)
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             empty,
  output logic             full,
  output logic [AW:0]      level
);

  (* ram_style = STYLE *) logic [WIDTH-1:0] mem [DEPTH];

  // Pointers carry a wrap bit, so the flags are compares of flops and the push
  // and pop only enable the pointers. The level is their difference, which
  // every user registers, so a late pop never reaches an adder.
  logic [AW:0] wr_ptr, rd_ptr;

  always_ff @(posedge clk)
    if (push) mem[wr_ptr[AW-1:0]] <= push_data;

  assign head  = mem[rd_ptr[AW-1:0]];
  assign empty = wr_ptr == rd_ptr;
  assign full  = wr_ptr == {!rd_ptr[AW], rd_ptr[AW-1:0]};
  assign level = wr_ptr - rd_ptr;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      wr_ptr <= '0;
      rd_ptr <= '0;
    end else if (clear) begin
      wr_ptr <= '0;
      rd_ptr <= '0;
    end else begin
      if (push) wr_ptr <= wr_ptr + 1'b1;
      if (pop)  rd_ptr <= rd_ptr + 1'b1;
    end

endmodule
