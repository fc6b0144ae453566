// Round-robin grant registered for one cycle, so the winner's data can be selected
// from a flop. A port is not picked again while its grant is being used.
module core_grant #(
  parameter int N = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [N-1:0] req,
  input  logic         allow,
  output logic [N-1:0] grant
);

  logic [N-1:0] pick;

  /* verilator lint_off PINCONNECTEMPTY */
  core_rr_arbiter #(.N(N)) arbiter (
    .clk, .rst_n,
    .req   (req & ~grant & {N{allow}}),
    .take  (1'b1),
    .prefer('0),
    .want  ('0),
    .grant (pick),
    .turn  (),
    .index ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) grant <= '0;
    else        grant <= pick;

endmodule
