// Hsiao SECDED(72,64) code of the shared buffer
package secded_pkg;

  typedef struct packed {
    logic [7:0]  check;
    logic [63:0] data;
  } codeword_t;

  // Data bits 0 to 55 take the 56 weight-3 columns in ascending order, bits 56 to 63 the eight
  // rotations of 8'h1F. Every row then covers exactly 26 data bits, so all eight check trees
  // have the same depth. The tables are flat vectors (column i at 8i, row r at 64r) because
  // Icarus does not take packed array parameters.
  function automatic logic [511:0] build_columns();
    logic [511:0] columns;
    int           next;
    next = 0;
    for (int value = 0; value < 256; value++)
      if ($countones(value) == 3) begin
        columns[8 * next +: 8] = 8'(value);
        next++;
      end
    for (int k = 0; k < 8; k++)
      columns[8 * (56 + k) +: 8] = 8'((16'h1F1F << k) >> 8);
    return columns;
  endfunction

  function automatic logic [511:0] build_rows(input logic [511:0] columns);
    logic [511:0] rows;
    for (int r = 0; r < 8; r++)
      for (int i = 0; i < 64; i++)
        rows[64 * r + i] = columns[8 * i + r];
    return rows;
  endfunction

  localparam logic [511:0] COLUMNS = build_columns();
  localparam logic [511:0] ROWS    = build_rows(COLUMNS);

  function automatic codeword_t encode(input logic [63:0] data);
    logic [7:0] check;
    for (int r = 0; r < 8; r++)
      check[r] = ^(data & ROWS[64 * r +: 64]);
    return {check, data};
  endfunction

  function automatic logic [7:0] syndrome(input codeword_t word);
    logic [7:0] result;
    logic [7:0] check;
    check = word.check;
    for (int r = 0; r < 8; r++)
      result[r] = ^(word.data & ROWS[64 * r +: 64]) ^ check[r];
    return result;
  endfunction

  typedef struct packed {
    logic [63:0] data;
    logic        corrected;
    logic        uncorrectable;
  } decoded_t;

  // Syndromes of a single-bit error: the 64 data columns and the eight check bits
  function automatic logic [255:0] build_single();
    logic [255:0] single;
    single = '0;
    for (int r = 0; r < 8; r++) single[1 << r] = 1'b1;
    for (int i = 0; i < 64; i++) single[COLUMNS[8 * i +: 8]] = 1'b1;
    return single;
  endfunction

  localparam logic [255:0] SINGLE = build_single();

  // The flags are looked up from the eight syndrome bits rather than ORed from the 64 column
  // matches, because the OR put them on the critical path. The lookup is a shift, not an index:
  // Yosys made the index a ROM and merged the syndrome register into its read port, which put
  // the syndrome trees and the lookup into one cycle (11 levels instead of 5 and 7). Any nonzero
  // syndrome that is not a single-bit one is uncorrectable, and the data is then passed on as
  // stored.
  function automatic decoded_t correct(input logic [63:0] data, input logic [7:0] syn);
    decoded_t    result;
    logic [63:0] fixed;
    logic        single;
    fixed = data;
    for (int i = 0; i < 64; i++)
      if (syn == COLUMNS[8 * i +: 8]) fixed[i] = ~data[i];
    result.data          = fixed;
    single               = 1'((SINGLE >> syn) & 256'd1);
    result.corrected     = single;
    result.uncorrectable = syn != 8'd0 && !single;
    return result;
  endfunction

endpackage
