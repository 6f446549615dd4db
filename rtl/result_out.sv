module result_out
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
  input  logic                     in_empty,
  input  logic [2:0]               in_pass,
  input  logic [SUM_BITS-1:0]      in_sum,
  input  logic [4*CONE_TRACKS-1:0] in_order,
  output logic                     res_valid,
  output logic                     res_empty,
  output logic [2:0]               res_cone,
  output logic [2:0]               res_pass,
  output logic [SUM_BITS-1:0]      res_sum,
  output logic [4*CONE_TRACKS-1:0] res_order,
  output logic                     event_done,
  output logic                     busy
);

  // rst keeps the data still too, so that no port changes without res_valid
  logic deliver;

  assign deliver = en & in_valid & ~rst;

  always_ff @(posedge clk) begin
    res_valid <= deliver;
    event_done <= deliver & in_last_of_event;
  end

  pipe_reg #(.WIDTH(1 + 3 + 3 + SUM_BITS + 4 * CONE_TRACKS)) u_result (
    .clk        (clk),
    .load       (deliver),
    .test_enable(scan_en),
    .d          ({in_empty, in_cone, in_pass, in_sum, in_order}),
    .q          ({res_empty, res_cone, res_pass, res_sum, res_order})
  );

  // the strobe is the only valid bit, and it never holds a result in flight
  assign busy = 1'b0;

endmodule
