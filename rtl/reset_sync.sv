module reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic reset
);

  // the pin is released synchronously by its source, so one port register is enough
  always_ff @(posedge clk) begin
    reset <= ~reset_n;
  end

endmodule
