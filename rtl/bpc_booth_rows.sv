// Signed multiplication reduced to two carry-save rows, so that a pipeline register can sit
// before the final adder. The multiplier is recoded in radix-4 Booth digits, each selecting a
// partial product of the multiplicand, and a tree of 3:2 compressors adds the partial products.
// The rows add up to the product modulo 2^PRODUCT_WIDTH, plus the addend where ADDEND is set,
// which enters the tree as one more row.
module bpc_booth_rows #(
  parameter int MULTIPLICAND_WIDTH = 16,
  parameter int MULTIPLIER_WIDTH = 16,
  parameter int PRODUCT_WIDTH = 32,
  parameter bit ADDEND = 1'b0
) (
  input  logic [MULTIPLICAND_WIDTH-1:0] multiplicand,
  input  logic [MULTIPLIER_WIDTH-1:0]   multiplier,
  input  logic [PRODUCT_WIDTH-1:0]      addend,
  output logic [PRODUCT_WIDTH-1:0]      sum_row,
  output logic [PRODUCT_WIDTH-1:0]      carry_row
);

  localparam int DIGITS = MULTIPLIER_WIDTH / 2;
  localparam int ROWS = DIGITS + 1 + int'(ADDEND);
  localparam int PARTIAL_WIDTH = MULTIPLICAND_WIDTH + 1;

  function automatic int rows_after(input int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int tree_levels();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  // Each partial product carries an inverted sign bit instead of its sign extension, and this
  // constant takes back the 2^MULTIPLICAND_WIDTH that each inverted bit adds.
  function automatic logic [PRODUCT_WIDTH-1:0] sign_constant();
    logic [PRODUCT_WIDTH-1:0] total;
    total = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      total = total - (PRODUCT_WIDTH'(1) << (MULTIPLICAND_WIDTH + 2 * digit));
    end
    return total;
  endfunction

  localparam int LEVELS = tree_levels();
  localparam logic [PRODUCT_WIDTH-1:0] SIGN_CONSTANT = sign_constant();

  logic [PRODUCT_WIDTH-1:0] partial_rows [ROWS];

  // Booth digits and partial products
  logic [MULTIPLIER_WIDTH:0]  multiplier_padded;
  logic [PARTIAL_WIDTH-1:0]   single;
  logic [PARTIAL_WIDTH-1:0]   double;
  logic [DIGITS-1:0]          negative;
  logic [PRODUCT_WIDTH-1:0]   correction;

  assign multiplier_padded = {multiplier, 1'b0};
  assign single = {multiplicand[MULTIPLICAND_WIDTH-1], multiplicand};
  assign double = {multiplicand, 1'b0};

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic [2:0]               window;
    logic                     one;
    logic                     two;
    logic [PARTIAL_WIDTH-1:0] magnitude;
    logic [PARTIAL_WIDTH-1:0] partial;

    assign window = multiplier_padded[2*digit+2:2*digit];
    assign one = window[1] ^ window[0];
    assign two = window == 3'b100 || window == 3'b011;
    assign negative[digit] = window[2];
    assign magnitude = one ? single : (two ? double : '0);
    assign partial = negative[digit] ? ~magnitude : magnitude;
    assign partial_rows[digit] = PRODUCT_WIDTH'({~partial[PARTIAL_WIDTH-1], partial[PARTIAL_WIDTH-2:0]}) << (2 * digit);
  end

  // The +1 of each negated digit goes below the constant's lowest set bit, which holds while
  // the multiplier is at most one bit wider than the multiplicand.
  always_comb begin
    correction = SIGN_CONSTANT;
    for (int digit = 0; digit < DIGITS; digit++) begin
      correction[2*digit] = negative[digit];
    end
  end

  assign partial_rows[DIGITS] = correction;

  if (ADDEND) begin : g_addend
    assign partial_rows[DIGITS+1] = addend;
  end

  // carry-save tree, one array per level
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after(level);

    logic [PRODUCT_WIDTH-1:0] rows [COUNT];

    if (level == 0) begin : g_partial
      for (genvar row = 0; row < COUNT; row++) begin : g_row
        assign rows[row] = partial_rows[row];
      end
    end else begin : g_compress
      localparam int PREVIOUS = rows_after(level - 1);
      localparam int GROUPS = PREVIOUS / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        logic [PRODUCT_WIDTH-1:0] first;
        logic [PRODUCT_WIDTH-1:0] second;
        logic [PRODUCT_WIDTH-1:0] third;

        assign first = g_level[level-1].rows[3*group];
        assign second = g_level[level-1].rows[3*group+1];
        assign third = g_level[level-1].rows[3*group+2];
        assign rows[2*group] = first ^ second ^ third;
        assign rows[2*group+1] = ((first & second) | (first & third) | (second & third)) << 1;
      end

      for (genvar row = 3 * GROUPS; row < PREVIOUS; row++) begin : g_pass
        assign rows[row-GROUPS] = g_level[level-1].rows[row];
      end
    end
  end

  assign sum_row = g_level[LEVELS].rows[0];
  assign carry_row = g_level[LEVELS].rows[1];

endmodule
