module leading_one #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0]         value,
  output logic [$clog2(WIDTH)+1:0] logarithm
);

  // position of the leading one and the two bits below it (zero below bit 0)
  localparam int LEVELS = $clog2(WIDTH);

  function automatic logic [WIDTH-1:0] position_mask(int index_bit);
    logic [WIDTH-1:0] mask;
    for (int position = 0; position < WIDTH; position++) begin
      mask[position] = 1'((position >> index_bit) & 1);
    end
    return mask;
  endfunction

  // ones above each bit, as a prefix from the top
  logic [WIDTH-1:0] above [LEVELS+1];

  assign above[0] = {1'b0, value[WIDTH-1:1]};

  for (genvar level = 0; level < LEVELS; level++) begin : gen_level
    assign above[level+1] = above[level] | (above[level] >> (1 << level));
  end

  logic [WIDTH-1:0]  first;
  logic [LEVELS-1:0] position;
  logic [1:0]        mantissa;

  assign first = value & ~above[LEVELS];

  for (genvar index_bit = 0; index_bit < LEVELS; index_bit++) begin : gen_encode
    assign position[index_bit] = |(first & position_mask(index_bit));
  end

  assign mantissa[1] = |(first[WIDTH-1:1] & value[WIDTH-2:0]);
  assign mantissa[0] = |(first[WIDTH-1:2] & value[WIDTH-3:0]);

  assign logarithm = {position, mantissa};

endmodule
