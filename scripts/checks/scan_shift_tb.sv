`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam real PERIOD = 5.0;

  logic               clk = 1'b0;
  logic [CHAINS-1:0]  scan_in = '0;
  wire  [CHAINS-1:0]  scan_out;
  int                 cycles;
  int                 seed = 1;
  logic [31:0]        draw;
  string              applied [CHAINS];
  string              observed [CHAINS];

  always #(PERIOD / 2.0) clk = ~clk;

  function automatic string level(input logic value);
    if (value === 1'b1) return "1";
    if (value === 1'b0) return "0";
    if (value === 1'bz) return "z";
    return "x";
  endfunction

  // shift mode, both clocks from one source and the functional inputs held
  melaleuca_ipt dut (
    .clk          (clk),
    .rst_n        (1'b0),
    .trk_valid    (1'b0),
    .trk_header   (1'b0),
    .trk_last     (1'b0),
    .trk_data     ('0),
    .trk_ovf_event(),
    .trk_ovf_cone (),
    .vtx_valid    (1'b0),
    .vtx_z        ('0),
    .vtx_zvar     ('0),
    .vtx_tag      ('0),
    .res_valid    (),
    .res_empty    (),
    .res_cone     (),
    .res_pass     (),
    .res_sum      (),
    .res_order    (),
    .hclk         (clk),
    .hresetn      (1'b0),
    .ahb_sel      (1'b0),
    .ahb_addr     ('0),
    .ahb_trans    ('0),
    .ahb_write    (1'b0),
    .ahb_size     ('0),
    .ahb_burst    ('0),
    .ahb_prot     ('0),
    .ahb_wdata    ('0),
    .ahb_ready    (1'b1),
    .ahb_readyout (),
    .ahb_rdata    (),
    .ahb_resp     (),
    .scan_en      (1'b1),
    .scan_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // scan_out is read before each falling edge's new scan_in, so it shows the state after the rising edges so far
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "no +cycles given");
    end
    void'($value$plusargs("seed=%d", seed));
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      draw = $random(seed);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain] = {observed[chain], level(scan_out[chain])};
        applied[chain] = {applied[chain], level(draw[chain])};
      end
      scan_in = draw[CHAINS-1:0];
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d in %s", chain, applied[chain]);
      $display("chain %0d out %s", chain, observed[chain]);
    end
    $display("SHIFT DONE %0d cycles", cycles);
    $finish;
  end

endmodule
