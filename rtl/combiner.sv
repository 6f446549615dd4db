module combiner
  import melaleuca_pkg::*;
#(
  parameter int CONE_TRACKS = 16
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     en,
  input  logic                     scan_en,
  input  logic                     in_valid,
  input  logic                     in_last_of_event,
  input  logic [2:0]               in_cone,
  input  logic [KEY_BITS-1:0]      in_key0,
  input  logic [KEY_BITS-1:0]      in_key1,
  input  logic [KEY_BITS-1:0]      in_key2,
  input  logic [4*CONE_TRACKS-1:0] in_order,
  input  logic [SUM_BITS-1:0]      threshold0,
  input  logic [SUM_BITS-1:0]      threshold1,
  input  logic [SUM_BITS-1:0]      threshold2,
  output logic                     out_valid,
  output logic                     out_last_of_event,
  output logic [2:0]               out_cone,
  output logic                     out_empty,
  output logic [2:0]               out_pass,
  output logic [SUM_BITS-1:0]      out_sum,
  output logic [4*CONE_TRACKS-1:0] out_order,
  output logic                     busy
);

  localparam int EXACT_BITS = LLR_BITS + 2;

  function automatic logic signed [LLR_BITS-1:0] likelihood(logic [KEY_BITS-1:0] key);
    return key[KEY_BITS-1] ? {~key[LLR_BITS-1], key[LLR_BITS-2:0]} : '0;
  endfunction

  // the exact sum fits when every bit above the 18-bit sign equals it
  function automatic logic [SUM_BITS-1:0] saturate(logic [EXACT_BITS-1:0] sum);
    logic sign;
    sign = sum[EXACT_BITS-1];
    if (sum[EXACT_BITS-2:SUM_BITS-1] == {(EXACT_BITS - SUM_BITS){sign}})
      return sum[SUM_BITS-1:0];
    return {sign, {(SUM_BITS - 1){~sign}}};
  endfunction

  logic [2:1] valid;

  // exact prefix sums, saturated once
  logic signed [LLR_BITS-1:0]   likelihood0;
  logic signed [LLR_BITS-1:0]   likelihood1;
  logic signed [LLR_BITS-1:0]   likelihood2;
  logic signed [EXACT_BITS-1:0] exact1;
  logic signed [EXACT_BITS-1:0] exact2;
  logic signed [EXACT_BITS-1:0] exact3;
  logic                         empty1;
  logic                         last1;
  logic [2:0]                   cone1;
  logic [SUM_BITS-1:0]          sum1 [3];
  logic [4*CONE_TRACKS-1:0]     order1;

  assign likelihood0 = likelihood(in_key0);
  assign likelihood1 = likelihood(in_key1);
  assign likelihood2 = likelihood(in_key2);
  assign exact1 = EXACT_BITS'(likelihood0);
  assign exact2 = exact1 + EXACT_BITS'(likelihood1);
  assign exact3 = EXACT_BITS'(likelihood0) + EXACT_BITS'(likelihood1) + EXACT_BITS'(likelihood2);

  pipe_reg #(.WIDTH(1 + 1 + 3 + 3 * SUM_BITS + 4 * CONE_TRACKS)) u_stage1 (
    .clk        (clk),
    .load       (en & in_valid),
    .test_enable(scan_en),
    .d          ({~in_key0[KEY_BITS-1], in_last_of_event, in_cone,
                  saturate(exact1), saturate(exact2), saturate(exact3), in_order}),
    .q          ({empty1, last1, cone1, sum1[0], sum1[1], sum1[2], order1})
  );

  // threshold tests
  logic [2:0] pass;

  assign pass[0] = ~empty1 & ($signed(sum1[0]) > $signed(threshold0));
  assign pass[1] = ~empty1 & ($signed(sum1[1]) > $signed(threshold1));
  assign pass[2] = ~empty1 & ($signed(sum1[2]) > $signed(threshold2));

  pipe_reg #(.WIDTH(1 + 1 + 3 + 3 + SUM_BITS + 4 * CONE_TRACKS)) u_stage2 (
    .clk        (clk),
    .load       (en & valid[1]),
    .test_enable(scan_en),
    .d          ({empty1, last1, cone1, pass, sum1[2], order1}),
    .q          ({out_empty, out_last_of_event, out_cone, out_pass, out_sum, out_order})
  );

  // valid bits
  pipe_reg #(.WIDTH(2)) u_valid (
    .clk        (clk),
    .load       (en | rst),
    .test_enable(scan_en),
    .d          (rst ? 2'b00 : {valid[1], in_valid}),
    .q          (valid)
  );

  assign out_valid = valid[2];
  assign busy = |valid;

endmodule
