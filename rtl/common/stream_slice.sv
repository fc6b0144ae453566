// Two-entry register slice of a valid/ready stream
//
// Both sides see only flops: the output valid and data come from the main
// register, and the input ready is low only while the spare register holds a
// word. A word that arrives while the output stalls waits in the spare, so the
// slice takes one word a cycle and the upstream never sees the downstream's
// ready in the same cycle.
module stream_slice #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             main_full, spare_full;
  logic [WIDTH-1:0] main_data, spare_data;

  wire take  = in_valid && !spare_full;
  wire drain = out_ready || !main_full;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      main_full  <= 1'b0;
      spare_full <= 1'b0;
    end else if (drain) begin
      main_full  <= spare_full || take;
      spare_full <= 1'b0;
    end else if (take) begin
      spare_full <= 1'b1;
    end

  always_ff @(posedge clk) begin
    if (drain) main_data <= spare_full ? spare_data : in_data;
    if (!drain && take) spare_data <= in_data;
  end

  assign in_ready  = !spare_full;
  assign out_valid = main_full;
  assign out_data  = main_data;

endmodule
