// One Horner step over two stages: the carry-save product with its addend, then the add and truncation.
module fjc_horner_step
  import fjc_pkg::*;
#(
  parameter int STATE_IN_BITS = STATE_BITS,
  parameter int SHIFT = 8,
  parameter int ADDEND_LOW = 0,     // addend bits below this are zero
  parameter int RESULT_LOW = 0      // result bits below this are not used
) (
  input  logic                                   clk_product,   // gated by the valid entering the first stage
  input  logic                                   clk_sum,       // gated by the valid entering the second stage
  input  logic [STATE_IN_BITS-1:0]               state_in,      // two's complement
  input  logic [MU_BITS-1:0]                     mu,
  input  logic [SHIFT+STATE_BITS-1:ADDEND_LOW]   addend,        // two's complement, aligned to the product
  output logic [STATE_BITS-1:RESULT_LOW]         state_out
);

  // The sum is kept modulo 2^WIDTH. Only bits SHIFT and up are kept, and the
  // result is known to fit in STATE_BITS, so the higher bits are never needed.
  localparam int WIDTH = SHIFT + STATE_BITS;
  localparam int ROWS = MU_BITS + 1;
  localparam int TOP = STATE_IN_BITS - 1;

  // Each partial product has its sign bit inverted instead of being sign
  // extended. The constants that this leaves add up to -2^(TOP+8), and they ride
  // in the unused high bits of row 0. Row 0 holds its own sign as b at TOP and ~b
  // at TOP+1, which takes its share of the constant.
  localparam logic [WIDTH-1:0] SIGN_CONSTANT = WIDTH'((64'd1 << WIDTH) - (64'd1 << (TOP + MU_BITS)));

  // CARRY-SAVE TREE
  // Nine rows reduce to two in four levels of full adders.
  function automatic logic [1:0][WIDTH-1:0] compress(logic [WIDTH-1:0] a, logic [WIDTH-1:0] b, logic [WIDTH-1:0] c);
    logic [WIDTH-1:0] sum;
    logic [WIDTH-1:0] carry;
    sum = a ^ b ^ c;
    carry = (a & b) | (a & c) | (b & c);
    return {carry << 1, sum};
  endfunction

  function automatic logic [1:0][WIDTH-1:0] reduce(logic [ROWS-1:0][WIDTH-1:0] rows);
    logic [5:0][WIDTH-1:0] level_1;
    logic [3:0][WIDTH-1:0] level_2;
    logic [2:0][WIDTH-1:0] level_3;
    level_1[1:0] = compress(rows[0], rows[1], rows[2]);
    level_1[3:2] = compress(rows[3], rows[4], rows[5]);
    level_1[5:4] = compress(rows[6], rows[7], rows[8]);
    level_2[1:0] = compress(level_1[0], level_1[1], level_1[2]);
    level_2[3:2] = compress(level_1[3], level_1[4], level_1[5]);
    level_3[1:0] = compress(level_2[0], level_2[1], level_2[2]);
    level_3[2] = level_2[3];
    return compress(level_3[0], level_3[1], level_3[2]);
  endfunction

  // KEPT COLUMNS
  // Below the lowest column that can receive a carry the two rows never
  // produce one, so those columns are not stored. The search follows the tree
  // above on masks of the columns that can hold a one.
  function automatic logic [1:0][WIDTH-1:0] occupy(logic [WIDTH-1:0] a, logic [WIDTH-1:0] b, logic [WIDTH-1:0] c);
    return {((a & b) | (a & c) | (b & c)) << 1, a | b | c};
  endfunction

  function automatic int lowest_carry();
    logic [ROWS-1:0][WIDTH-1:0] rows;
    logic [5:0][WIDTH-1:0]      level_1;
    logic [3:0][WIDTH-1:0]      level_2;
    logic [2:0][WIDTH-1:0]      level_3;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [1:0][WIDTH-1:0]      level_4;   // only the carry row is searched
    /* verilator lint_on UNUSEDSIGNAL */
    for (int j = 0; j < MU_BITS; j++) begin
      rows[j] = WIDTH'(((64'd1 << STATE_IN_BITS) - 1) << j);
    end
    rows[0] = rows[0] | WIDTH'(64'd1 << (TOP + 1)) | SIGN_CONSTANT;
    rows[MU_BITS] = WIDTH'(((64'd1 << WIDTH) - 1) & ~((64'd1 << ADDEND_LOW) - 1));
    level_1[1:0] = occupy(rows[0], rows[1], rows[2]);
    level_1[3:2] = occupy(rows[3], rows[4], rows[5]);
    level_1[5:4] = occupy(rows[6], rows[7], rows[8]);
    level_2[1:0] = occupy(level_1[0], level_1[1], level_1[2]);
    level_2[3:2] = occupy(level_1[3], level_1[4], level_1[5]);
    level_3[1:0] = occupy(level_2[0], level_2[1], level_2[2]);
    level_3[2] = level_2[3];
    level_4 = occupy(level_3[0], level_3[1], level_3[2]);
    for (int column = 0; column < WIDTH; column++) begin
      if (level_4[1][column])
        return column;
    end
    return WIDTH;
  endfunction

  localparam int LOW = lowest_carry();

  // PARTIAL PRODUCTS
  logic [ROWS-1:0][WIDTH-1:0] rows;

  always_comb begin
    logic [STATE_IN_BITS-1:0] product;
    for (int j = 0; j < MU_BITS; j++) begin
      product = mu[j] ? state_in : '0;
      rows[j] = '0;
      if (j == 0) begin
        rows[j][TOP:0] = product;
        rows[j][TOP+1] = ~product[TOP];
        rows[j] = rows[j] | SIGN_CONSTANT;
      end else begin
        rows[j][j +: STATE_IN_BITS] = {~product[TOP], product[TOP-1:0]};
      end
    end
    rows[MU_BITS] = '0;
    rows[MU_BITS][WIDTH-1:ADDEND_LOW] = addend;
  end

  // FIRST STAGE
  logic [1:0][WIDTH-1:0] reduced;
  logic [WIDTH-1:LOW]    partial_sum;
  logic [WIDTH-1:LOW]    partial_carry;

  assign reduced = reduce(rows);

  always_ff @(posedge clk_product) begin
    partial_sum <= (WIDTH-LOW)'(reduced[0] >> LOW);
    partial_carry <= (WIDTH-LOW)'(reduced[1] >> LOW);
  end

  // SECOND STAGE
  always_ff @(posedge clk_sum) begin
    state_out <= (STATE_BITS-RESULT_LOW)'((partial_sum + partial_carry) >> (SHIFT - LOW + RESULT_LOW));
  end

endmodule
