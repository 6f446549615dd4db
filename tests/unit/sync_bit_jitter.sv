module sync_bit (
  input  logic clk,
  input  logic clear,
  input  logic d,
  output logic q
);

  // An input that changed less than +settle ps (default 150) before the edge resolves to either value at random,
  // as a metastable first stage would. This model replaces rtl/sync_bit.sv in one bench run.
  timeunit 1ps;
  timeprecision 1ps;

  longint window = 150;
  logic   capture;
  longint changed = 0;

  initial begin
    void'($value$plusargs("settle=%d", window));
  end

  always @(d) begin
    changed = $time;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      capture <= 1'b0;
      q <= 1'b0;
    end else begin
      if (($time - changed < window) && ($urandom % 2 == 1)) begin
        capture <= capture;
      end else begin
        capture <= d;
      end
      q <= capture;
    end
  end

endmodule
