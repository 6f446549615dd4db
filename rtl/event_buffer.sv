module event_buffer
  import melaleuca_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 en,
  input  logic                 scan_en,
  input  logic                 write,
  input  logic [ADDR_BITS-1:0] write_addr,
  input  logic [255:0]         write_data,
  input  logic                 read,
  input  logic [ADDR_BITS-1:0] read_addr,
  output logic [255:0]         read_data
);

  logic [255:0] ram_data;
  logic         fresh;
  logic [255:0] held_data;

  fakeram7_64x256 u_ram (
    .rd_out (ram_data),
    .addr_in(write ? write_addr : read_addr),
    .we_in  (write),
    .wd_in  (write_data),
    .clk    (clk),
    .ce_in  (write | read)
  );

  // the macro output lasts one cycle, so a read that the next edge does not consume is held
  always_ff @(posedge clk) begin
    fresh <= ~rst & read;
  end

  pipe_reg #(.WIDTH(256)) u_hold (
    .clk        (clk),
    .load       (fresh & ~en),
    .test_enable(scan_en),
    .d          (ram_data),
    .q          (held_data)
  );

  assign read_data = fresh ? ram_data : held_data;

  always @(posedge clk) begin
    if (!rst) begin
      assert (!(read && write));
    end
  end

endmodule
