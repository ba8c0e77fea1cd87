// Polyphase filter of one beam. Each pixel is Booth-recoded in radix 4, and
// the five rows of every tap go with one constant row through a single
// carry-save tree whose two output rows are registered. The next stage adds
// them, drops the fraction and clamps, and two plain stages then bring the
// output register to the specified pixel latency.
module bpc_interpolator #(
  parameter int TAPS = 4,
  parameter int COEFFICIENT_WIDTH = 16
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic [TAPS-1:0][7:0]                pixel,
  input  logic [TAPS*COEFFICIENT_WIDTH-1:0]   coefficient,
  input  logic                                coefficient_valid,
  input  logic                                output_enable,
  input  logic                                beam_off,
  output logic [7:0]                          result
);

  localparam int CW = COEFFICIENT_WIDTH;
  localparam int SUM_WIDTH = CW + 8 + $clog2(TAPS);
  localparam int FRACTION = CW - 2;
  localparam int ROUNDED_WIDTH = SUM_WIDTH - FRACTION;
  localparam int ROWS = 5 * TAPS + 1;

  // Each row's sign bit is inverted, which adds 2^(CW+2j) for Booth row j
  // and 2^(CW+7) for the last row, 213 * 2^CW per tap. The constant row takes
  // that back and adds the rounding.
  localparam logic [SUM_WIDTH-1:0] CONSTANT_ROW =
    SUM_WIDTH'((1 << (FRACTION - 1)) - TAPS * 213 * (1 << CW));

  function automatic int rows_at(int level);
    int rows = ROWS;
    for (int l = 0; l < level; l++) begin
      rows = rows - rows / 3;
    end
    return rows;
  endfunction

  function automatic int tree_levels();
    int levels = 0;
    while (rows_at(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = tree_levels();

  // partial products and carry-save tree
  logic [SUM_WIDTH-1:0] tree [ROWS];
  logic [SUM_WIDTH-1:0] reduced [ROWS];

  always_comb begin
    for (int k = 0; k < TAPS; k++) begin
      logic [CW-1:0] multiplicand;
      logic [8:0]    extended;
      logic [3:0]    negative;

      multiplicand = coefficient[k*CW +: CW];
      extended = {pixel[k], 1'b0};

      // Booth rows 0 to 3 take pixel bits 2j+1, 2j and 2j-1. A negative row
      // is inverted, and its +1 sits in a free low bit of the next row.
      for (int j = 0; j < 4; j++) begin
        logic [2:0]  bits;
        logic        one;
        logic        two;
        logic [CW:0] row;

        bits = extended[2*j +: 3];
        one = bits[1] ^ bits[0];
        two = bits == 3'b011 || bits == 3'b100;
        negative[j] = bits[2];
        row = two ? {multiplicand, 1'b0} : one ? {multiplicand[CW-1], multiplicand} : '0;
        row = row ^ {(CW+1){negative[j]}};
        row[CW] = !row[CW];
        tree[5*k + j] = SUM_WIDTH'(row) << (2*j);
        if (j > 0) begin
          tree[5*k + j][2*j-2] = negative[j-1];
        end
      end

      // pixel bit 7 adds the coefficient once more at weight 256
      begin
        logic [CW-1:0] row;

        row = multiplicand & {CW{pixel[k][7]}};
        row[CW-1] = !row[CW-1];
        tree[5*k + 4] = SUM_WIDTH'(row) << 8;
        tree[5*k + 4][6] = negative[3];
      end
    end
    tree[ROWS-1] = CONSTANT_ROW;

    // 3:2 compressors, level by level
    for (int level = 0; level < LEVELS; level++) begin
      int groups;
      groups = rows_at(level) / 3;
      reduced = tree;
      for (int g = 0; g < ROWS / 3; g++) begin
        if (g < groups) begin
          reduced[2*g] = tree[3*g] ^ tree[3*g+1] ^ tree[3*g+2];
          reduced[2*g+1] = ((tree[3*g] & tree[3*g+1]) | (tree[3*g] & tree[3*g+2]) | (tree[3*g+1] & tree[3*g+2])) << 1;
        end
      end
      for (int t = 0; t < 2; t++) begin
        if (t < rows_at(level) - 3 * groups) begin
          reduced[2*groups + t] = tree[3*groups + t];
        end
      end
      tree = reduced;
    end
  end

  logic [SUM_WIDTH-1:0] sum_row;
  logic [SUM_WIDTH-1:0] carry_row;
  logic                 rows_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_row <= '0;
      carry_row <= '0;
      rows_valid <= 1'b0;
    end else begin
      sum_row <= tree[0];
      carry_row <= tree[1];
      rows_valid <= coefficient_valid;
    end
  end

  // Add, round and clamp. A phase whose coefficients were never written
  // counts as all zero, which gives 0.
  logic [ROUNDED_WIDTH-1:0] rounded;
  logic [7:0]               clamped;

  assign rounded = ROUNDED_WIDTH'((sum_row + carry_row) >> FRACTION);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clamped <= '0;
    end else if (!rows_valid || rounded[ROUNDED_WIDTH-1]) begin
      clamped <= '0;
    end else if (|rounded[ROUNDED_WIDTH-2:8]) begin
      clamped <= 8'hff;
    end else begin
      clamped <= rounded[7:0];
    end
  end

  // latency padding and output register
  logic [7:0] delayed [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delayed[0] <= '0;
      delayed[1] <= '0;
      result <= '0;
    end else begin
      delayed[0] <= clamped;
      delayed[1] <= delayed[0];
      result <= output_enable && !beam_off ? delayed[1] : 8'd0;
    end
  end

endmodule
