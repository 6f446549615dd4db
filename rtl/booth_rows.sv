module booth_rows #(
  parameter int MULTIPLICAND_WIDTH = 16,
  parameter int MULTIPLIER_WIDTH = 16,
  parameter int WIDTH = 32,
  parameter bit NEGATE = 1'b0
) (
  input  logic [MULTIPLICAND_WIDTH-1:0]              multiplicand,
  input  logic [MULTIPLIER_WIDTH-1:0]                multiplier,
  output logic [(MULTIPLIER_WIDTH+1)/2:0][WIDTH-1:0] rows
);

  // The rows add up, modulo 2^WIDTH, to multiplicand * multiplier, or to its
  // negative when NEGATE is set. The negation bit of a digit sits in the next
  // row, and the last row holds the sign constant and the last digit's negation bit.
  localparam int DIGITS = (MULTIPLIER_WIDTH + 1) / 2;
  localparam int SPAN = MULTIPLICAND_WIDTH + 1;

  // each row carries its inverted sign bit, which leaves -2^(SPAN-1) per row
  function automatic logic [WIDTH-1:0] sign_constant();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      total = total + (WIDTH'(1) << (MULTIPLICAND_WIDTH + 2 * digit));
    end
    return -total;
  endfunction

  // multiplier with a zero below bit 0, sign-extended to whole digits
  logic [2*DIGITS:0] window;

  assign window[0] = 1'b0;

  for (genvar position = 0; position < 2 * DIGITS; position++) begin : gen_window
    if (position < MULTIPLIER_WIDTH) begin : gen_bit
      assign window[position+1] = multiplier[position];
    end else begin : gen_sign
      assign window[position+1] = multiplier[MULTIPLIER_WIDTH-1];
    end
  end

  logic [SPAN-1:0] single;
  logic [SPAN-1:0] double;

  assign single = {multiplicand[MULTIPLICAND_WIDTH-1], multiplicand};
  assign double = {multiplicand, 1'b0};

  logic [DIGITS-1:0] negative;

  for (genvar digit = 0; digit < DIGITS; digit++) begin : gen_digit
    logic            high;
    logic            middle;
    logic            low;
    logic            one;
    logic            two;
    logic [SPAN-1:0] product;

    // recoding
    assign high = window[2*digit+2];
    assign middle = window[2*digit+1];
    assign low = window[2*digit];
    assign one = middle ^ low;
    assign two = (high & ~middle & ~low) | (~high & middle & low);
    assign negative[digit] = high ^ NEGATE;

    // selection, inverted for a negative digit
    assign product = (({SPAN{one}} & single) | ({SPAN{two}} & double)) ^ {SPAN{negative[digit]}};

    if (digit == 0) begin : gen_first
      assign rows[digit] = WIDTH'({~product[SPAN-1], product[SPAN-2:0]});
    end else begin : gen_next
      assign rows[digit] = (WIDTH'({~product[SPAN-1], product[SPAN-2:0]}) << (2 * digit))
                         | (WIDTH'(negative[digit-1]) << (2 * digit - 2));
    end
  end

  assign rows[DIGITS] = sign_constant() | (WIDTH'(negative[DIGITS-1]) << (2 * DIGITS - 2));

endmodule
