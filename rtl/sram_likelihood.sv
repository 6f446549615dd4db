module sram_likelihood (
  input  logic         clk,
  input  logic         rst,
  input  logic         en,
  input  logic         scan_en,
  input  logic         lane_read,
  input  logic [7:0]   lane_addr,
  output logic [127:0] lane_data,
  input  logic         table_select,
  input  logic         table_ce,
  input  logic         table_we,
  input  logic [7:0]   table_addr,
  input  logic [127:0] table_wdata,
  output logic [127:0] table_rdata
);

  // port selection
  logic         read;
  logic         ce;
  logic         we;
  logic [7:0]   addr;
  logic [127:0] ram_data;

  assign read = lane_read & en & ~table_select;
  assign ce = table_select ? table_ce : read;
  assign we = table_select & table_we;
  assign addr = table_select ? table_addr : lane_addr;

  fakeram_256x128 u_ram (
    .rd_out (ram_data),
    .addr_in(addr),
    .we_in  (we),
    .wd_in  (table_wdata),
    .clk    (clk),
    .ce_in  (ce)
  );

  assign table_rdata = ram_data;

  // The macro output lasts one cycle. When the edge after a lane read is idle,
  // the data is kept here and replaces the macro output until the next enabled edge.
  logic         read_done;
  logic         held;
  logic [127:0] hold_data;

  always_ff @(posedge clk) begin
    read_done <= ~rst & read;
    held <= ~rst & ~en & (held | read_done);
  end

  pipe_reg #(.WIDTH(128)) u_hold (
    .clk        (clk),
    .load       (read_done & ~en),
    .test_enable(scan_en),
    .d          (ram_data),
    .q          (hold_data)
  );

  assign lane_data = held ? hold_data : ram_data;

endmodule
