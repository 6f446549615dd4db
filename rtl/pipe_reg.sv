module pipe_reg #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             load,
  input  logic             test_enable,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // one clock gate for each group of at most 32 flip-flops
  localparam int GROUPS = (WIDTH + 31) / 32;

  for (genvar group = 0; group < GROUPS; group++) begin : gen_group
    localparam int LOW = group * 32;
    localparam int HIGH = (LOW + 31 < WIDTH) ? LOW + 31 : WIDTH - 1;

    logic gated_clk;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (load),
      .test_enable(test_enable),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      q[HIGH:LOW] <= d[HIGH:LOW];
    end
  end

endmodule
