module compressor_4to2 #(
  parameter int WIDTH = 32
) (
  input  logic [3:0][WIDTH-1:0] operand,
  output logic [WIDTH-1:0]      sum,
  output logic [WIDTH-1:0]      carry
);

  // row of [4 : 2] compressors, each two 3:2 counters
  // carry_out does not depend on carry_in, so nothing ripples along the row
  logic [WIDTH-1:0] first_pair;
  logic [WIDTH-1:0] all_four;
  logic [WIDTH-1:0] carry_out;
  logic [WIDTH-1:0] carry_in;
  logic [WIDTH-1:0] column_carry;

  assign first_pair = operand[0] ^ operand[1];
  assign all_four = first_pair ^ operand[2] ^ operand[3];
  assign carry_out = (first_pair & operand[2]) | (~first_pair & operand[0]);
  assign carry_in = {carry_out[WIDTH-2:0], 1'b0};

  assign sum = all_four ^ carry_in;
  assign column_carry = (all_four & carry_in) | (~all_four & operand[3]);
  assign carry = {column_carry[WIDTH-2:0], 1'b0};

endmodule
