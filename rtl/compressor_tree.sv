module compressor_tree #(
  parameter int ROWS = 8,
  parameter int WIDTH = 32
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  // Binary tree of [4 : 2] compressors after Fahmy, "Computer Arithmetic: The big
  // summation", sections "The [4 : 2] compressor" and "Binary trees". Three rows
  // left over at a level take a row of 3:2 counters. Bits above WIDTH are
  // dropped, so the tree adds modulo 2^WIDTH.
  function automatic int next_count(int count);
    return 2 * (count / 4) + ((count % 4 == 3) ? 2 : count % 4);
  endfunction

  function automatic int count_at(int level);
    int count = ROWS;
    for (int step = 0; step < level; step++) begin
      count = next_count(count);
    end
    return count;
  endfunction

  function automatic int level_total();
    int levels = 0;
    int count = ROWS;
    while (count > 2) begin
      count = next_count(count);
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_total();

  logic [ROWS-1:0][WIDTH-1:0] level_rows [LEVELS+1];

  assign level_rows[0] = rows;

  for (genvar level = 0; level < LEVELS; level++) begin : gen_level
    localparam int COUNT = count_at(level);
    localparam int NEXT = count_at(level + 1);
    localparam int GROUPS = COUNT / 4;
    localparam int LEFT = COUNT % 4;

    logic [ROWS-1:0][WIDTH-1:0] result;

    for (genvar group = 0; group < GROUPS; group++) begin : gen_group
      compressor_4to2 #(.WIDTH(WIDTH)) u_compressor (
        .operand(level_rows[level][4*group+3:4*group]),
        .sum    (result[2*group]),
        .carry  (result[2*group+1])
      );
    end

    if (LEFT == 3) begin : gen_counter
      logic [WIDTH-1:0] first;
      logic [WIDTH-1:0] second;
      logic [WIDTH-1:0] third;
      logic [WIDTH-1:0] majority;

      assign first = level_rows[level][4*GROUPS];
      assign second = level_rows[level][4*GROUPS+1];
      assign third = level_rows[level][4*GROUPS+2];
      assign majority = (first & second) | (third & (first ^ second));

      assign result[2*GROUPS] = first ^ second ^ third;
      assign result[2*GROUPS+1] = {majority[WIDTH-2:0], 1'b0};
    end else begin : gen_pass
      for (genvar row = 0; row < LEFT; row++) begin : gen_row
        assign result[2*GROUPS+row] = level_rows[level][4*GROUPS+row];
      end
    end

    for (genvar row = NEXT; row < ROWS; row++) begin : gen_unused
      assign result[row] = '0;
    end

    assign level_rows[level+1] = result;
  end

  assign sum = level_rows[LEVELS][0];

  if (count_at(LEVELS) == 2) begin : gen_carry
    assign carry = level_rows[LEVELS][1];
  end else begin : gen_no_carry
    assign carry = '0;
  end

endmodule
