module txiq_multiplier #(
  parameter int unsigned A_WIDTH = 18,
  parameter int unsigned B_WIDTH = 18,
  parameter int unsigned WIDTH = A_WIDTH + B_WIDTH
) (
  input  logic [A_WIDTH-1:0] a,
  input  logic [B_WIDTH-1:0] b,
  input  logic               negate,
  output logic [WIDTH-1:0]   sum,
  output logic [WIDTH-1:0]   carry
);

  // radix-4 Booth rows on b, reduced in carry-save form; sum + carry = (negate ? -a*b : a*b) mod 2^WIDTH
  localparam int unsigned DIGITS = B_WIDTH / 2;
  localparam int unsigned ROWS = DIGITS + 2;

  function automatic int unsigned rows_at(int unsigned level);
    int unsigned count;
    count = ROWS;
    for (int unsigned step = 0; step < level; step++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int unsigned level_count();
    int unsigned count;
    int unsigned levels;
    count = ROWS;
    levels = 0;
    while (count > 2) begin
      count = 2 * (count / 3) + count % 3;
      levels++;
    end
    return levels;
  endfunction

  // each row carries its sign inverted; this constant removes the bias
  function automatic logic [WIDTH-1:0] sign_correction();
    logic [WIDTH-1:0] value;
    value = '0;
    for (int unsigned k = 0; k < DIGITS; k++) begin
      value = value - (WIDTH'(1) << (A_WIDTH + 2 * k));
    end
    return value;
  endfunction

  localparam int unsigned LEVELS = level_count();

  logic [B_WIDTH:0]  b_extended;
  logic [A_WIDTH:0]  a_single;
  logic [A_WIDTH:0]  a_double;
  logic [WIDTH-1:0]  negative_row;
  logic [WIDTH-1:0]  rows [LEVELS+1][ROWS] /* verilator split_var */;

  assign b_extended = {b, 1'b0};
  assign a_single   = {a[A_WIDTH-1], a};
  assign a_double   = {a, 1'b0};

  // partial products
  for (genvar k = 0; k < DIGITS; k++) begin : g_digit
    logic [2:0]       triple;
    logic             one;
    logic             two;
    logic             negative;
    logic [A_WIDTH:0] selected;
    logic [A_WIDTH:0] partial;

    assign triple   = b_extended[2*k+2:2*k];
    assign one      = triple[1] ^ triple[0];
    assign two      = (triple[2] & ~triple[1] & ~triple[0]) | (~triple[2] & triple[1] & triple[0]);
    assign negative = triple[2] ^ negate;
    assign selected = one ? a_single : (two ? a_double : '0);
    assign partial  = selected ^ {(A_WIDTH + 1){negative}};
    assign rows[0][k] = WIDTH'({~partial[A_WIDTH], partial[A_WIDTH-1:0]}) << (2 * k);
    assign negative_row[2*k] = negative;
    assign negative_row[2*k+1] = 1'b0;
  end

  if (WIDTH > 2 * DIGITS) begin : g_negative_top
    assign negative_row[WIDTH-1:2*DIGITS] = '0;
  end

  assign rows[0][DIGITS] = negative_row;
  assign rows[0][DIGITS+1] = sign_correction();

  // carry-save tree
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int unsigned COUNT = rows_at(level);
    localparam int unsigned GROUPS = COUNT / 3;
    localparam int unsigned REST = COUNT % 3;

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [WIDTH-1:0] x;
      logic [WIDTH-1:0] y;
      logic [WIDTH-1:0] z;

      assign x = rows[level][3*group];
      assign y = rows[level][3*group+1];
      assign z = rows[level][3*group+2];
      assign rows[level+1][2*group] = x ^ y ^ z;
      assign rows[level+1][2*group+1] = ((x & y) | (x & z) | (y & z)) << 1;
    end

    for (genvar index = 0; index < REST; index++) begin : g_pass
      assign rows[level+1][2*GROUPS+index] = rows[level][3*GROUPS+index];
    end

    for (genvar index = 2 * GROUPS + REST; index < ROWS; index++) begin : g_unused
      assign rows[level+1][index] = '0;
    end
  end

  assign sum   = rows[LEVELS][0];
  assign carry = rows[LEVELS][1];

endmodule
