`timescale 1ns/1ps

module x_after_reset_tb;

  localparam int CLK_RESET_CYCLES = 24;
  localparam int HCLK_RESET_CYCLES = 6;
  localparam int OBSERVED_CYCLES = 96;
  localparam int CONTROLS = 5;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic trk_ovf_event;
  logic trk_ovf_cone;
  logic res_valid;
  logic ahb_readyout;
  logic ahb_resp;
  logic [CONTROLS-1:0] control;
  string names [CONTROLS] = '{"trk_ovf_event", "trk_ovf_cone", "res_valid", "ahb_readyout", "ahb_resp"};
  int first_unknown [CONTROLS];
  logic [CONTROLS-1:0] level_at_first;

  // 943 ps and 4.0 ns
  initial begin
    forever begin
      #0.471 clk = 1'b1;
      #0.472 clk = 1'b0;
    end
  end

  always #2.0 hclk = ~hclk;

  // idle link and bus with every qualified field unknown
  melaleuca_ipt dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .trk_valid    (1'b0),
    .trk_header   (1'bx),
    .trk_last     (1'bx),
    .trk_data     ({128{1'bx}}),
    .trk_ovf_event(trk_ovf_event),
    .trk_ovf_cone (trk_ovf_cone),
    .vtx_valid    (1'b0),
    .vtx_z        ({16{1'bx}}),
    .vtx_zvar     ({16{1'bx}}),
    .vtx_tag      ({8{1'bx}}),
    .res_valid    (res_valid),
    .res_empty    (),
    .res_cone     (),
    .res_pass     (),
    .res_sum      (),
    .res_order    (),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .ahb_sel      (1'b0),
    .ahb_addr     ({16{1'bx}}),
    .ahb_trans    (2'b00),
    .ahb_write    (1'bx),
    .ahb_size     ({3{1'bx}}),
    .ahb_burst    ({3{1'bx}}),
    .ahb_prot     ({4{1'bx}}),
    .ahb_wdata    ({32{1'bx}}),
    .ahb_ready    (1'b1),
    .ahb_readyout (ahb_readyout),
    .ahb_rdata    (),
    .ahb_resp     (ahb_resp),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      ({16{1'bx}}),
    .scan_out     ()
  );

  assign control = {ahb_resp, ahb_readyout, res_valid, trk_ovf_cone, trk_ovf_event};

  initial begin
    fork
      begin
        repeat (HCLK_RESET_CYCLES) @(negedge hclk);
        hresetn = 1'b1;
      end
      begin
        repeat (CLK_RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
      end
    join
    for (int i = 0; i < CONTROLS; i++) begin
      first_unknown[i] = -1;
    end

    // every control output known on each cycle after both resets
    for (int cycle = 0; cycle < OBSERVED_CYCLES; cycle++) begin
      @(negedge clk);
      for (int i = 0; i < CONTROLS; i++) begin
        if ($isunknown(control[i]) && first_unknown[i] < 0) begin
          first_unknown[i] = cycle;
          level_at_first[i] = control[i];
        end
      end
    end
    for (int i = 0; i < CONTROLS; i++) begin
      if (first_unknown[i] < 0) begin
        $display("control %s known for %0d cycles", names[i], OBSERVED_CYCLES);
      end else begin
        $display("control %s unknown (%b) at cycle %0d after reset", names[i], level_at_first[i], first_unknown[i]);
      end
    end
    $display("X CHECK DONE");
    $finish;
  end

endmodule
