module prefix_adder #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  // Han-Carlson carry tree
  localparam int LEVELS = $clog2(WIDTH);

  function automatic logic [WIDTH-1:0] odd_mask();
    logic [WIDTH-1:0] mask;
    for (int position = 0; position < WIDTH; position++) begin
      mask[position] = 1'(position % 2);
    end
    return mask;
  endfunction

  localparam logic [WIDTH-1:0] ODD = odd_mask();

  logic [WIDTH-1:0] half_sum;
  logic [WIDTH-1:0] group_generate [LEVELS+2];
  logic [WIDTH-1:0] group_propagate [LEVELS+1];

  assign half_sum = a ^ b;

  // the carry-in joins the generate of bit 0
  assign group_generate[0] = (a & b) | {{(WIDTH-1){1'b0}}, half_sum[0] & carry_in};
  assign group_propagate[0] = half_sum;

  for (genvar level = 0; level < LEVELS; level++) begin : gen_level
    localparam int DISTANCE = (level == 0) ? 1 : 1 << level;

    assign group_generate[level+1] = group_generate[level]
        | (ODD & group_propagate[level] & (group_generate[level] << DISTANCE));
    assign group_propagate[level+1] = group_propagate[level]
        & ~(ODD & ~(group_propagate[level] << DISTANCE));
  end

  assign group_generate[LEVELS+1] = group_generate[LEVELS]
      | (~ODD & group_propagate[LEVELS] & (group_generate[LEVELS] << 1));

  assign sum = half_sum ^ {group_generate[LEVELS+1][WIDTH-2:0], carry_in};

endmodule
