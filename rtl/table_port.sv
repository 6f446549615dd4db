module table_port (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         access_req,
  input  logic         access_write,
  input  logic [15:0]  access_addr,
  input  logic [127:0] access_wdata,
  output logic         access_ack,
  output logic [31:0]  access_rdata,
  output logic         clk_reset_flag,
  input  logic         halt_request,
  output logic         halted,
  input  logic         commit_req,
  output logic         commit_ack,
  input  logic [15:0]  beam_var_cfg,
  input  logic [17:0]  threshold0_cfg,
  input  logic [17:0]  threshold1_cfg,
  input  logic [17:0]  threshold2_cfg,
  output logic         halt_active,
  input  logic         busy,
  output logic [15:0]  beam_var,
  output logic [17:0]  threshold0,
  output logic [17:0]  threshold1,
  output logic [17:0]  threshold2,
  input  logic         vtx_drop,
  input  logic         evt_drop,
  input  logic         cone_drop,
  input  logic         evt_done,
  output logic         table_select,
  output logic [1:0]   bs_ce,
  output logic [1:0]   lr_ce,
  output logic         table_we,
  output logic [7:0]   table_addr,
  output logic [127:0] table_wdata,
  input  logic [63:0]  bs_rdata0,
  input  logic [63:0]  bs_rdata1,
  input  logic [127:0] lr_rdata0,
  input  logic [127:0] lr_rdata1
);

  // requests from hclk
  // rst clears none of these, so a request that is up across a reset is still seen as up
  logic access_seen;
  logic commit_seen;

  sync_bit u_access_sync (
    .clk  (clk),
    .clear(1'b0),
    .d    (access_req),
    .q    (access_seen)
  );

  sync_bit u_commit_sync (
    .clk  (clk),
    .clear(1'b0),
    .d    (commit_req),
    .q    (commit_seen)
  );

  sync_bit u_halt_sync (
    .clk  (clk),
    .clear(1'b0),
    .d    (halt_request),
    .q    (halt_active)
  );

  // reset flag
  // It is held one cycle past rst, so the first request sample that can clear it was taken
  // at the last reset edge: a request raised before that edge is never taken as new.
  logic reset_tail;

  always_ff @(posedge clk) begin
    reset_tail <= rst;
    if (rst || reset_tail) begin
      clk_reset_flag <= 1'b1;
    end else begin
      clk_reset_flag <= clk_reset_flag & (access_seen | commit_seen);
    end
  end

  // halted status
  always_ff @(posedge clk) begin
    halted <= ~rst & halt_active & ~busy;
  end

  assign table_select = halted;

  // access capture
  logic         take;
  logic         taken;
  logic         pending;
  logic         issue;
  logic         operate;
  logic         deliver;
  logic [15:2]  held_addr;

  assign take = access_seen & ~taken & ~clk_reset_flag & ~rst;

  pipe_reg #(.WIDTH(1 + 14 + 128)) u_held (
    .clk        (clk),
    .load       (take),
    .test_enable(scan_en),
    .d          ({access_write, access_addr[15:2], access_wdata}),
    .q          ({table_we, held_addr, table_wdata})
  );

  // address decode
  logic       counter_access;
  logic       beamspot;
  logic       likelihood;
  logic       lane;
  logic [1:0] word;

  assign counter_access = held_addr[15:12] == 4'h0;
  assign beamspot = held_addr[15:12] == 4'h1;
  assign likelihood = held_addr[15:13] == 3'b001;
  assign lane = beamspot ? held_addr[11] : held_addr[12];
  assign word = beamspot ? {1'b0, held_addr[2]} : held_addr[3:2];
  assign table_addr = beamspot ? held_addr[10:3] : held_addr[11:4];

  // access sequence
  // A table access waits for halted, which returns within two cycles of a reset; a counter read
  // goes at once. The macro sees the enable at the edge after issue, and its data one edge later.
  assign issue = pending & access_seen & (halted | counter_access);

  always_ff @(posedge clk) begin
    if (rst) begin
      taken <= 1'b0;
      pending <= 1'b0;
      operate <= 1'b0;
      deliver <= 1'b0;
      access_ack <= 1'b0;
      bs_ce <= 2'b00;
      lr_ce <= 2'b00;
    end else begin
      taken <= access_seen & (taken | take);
      pending <= access_seen & (take | (pending & ~issue));
      operate <= issue;
      deliver <= operate;
      access_ack <= access_seen & (access_ack | deliver);
      bs_ce <= {issue & beamspot & lane, issue & beamspot & ~lane};
      lr_ce <= {issue & likelihood & lane, issue & likelihood & ~lane};
    end
  end

  // status counters
  logic [15:0] vtx_drop_count;
  logic [15:0] evt_drop_count;
  logic [15:0] cone_drop_count;
  logic [15:0] evt_done_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      vtx_drop_count <= '0;
      evt_drop_count <= '0;
      cone_drop_count <= '0;
      evt_done_count <= '0;
    end else begin
      vtx_drop_count <= vtx_drop_count + 16'(vtx_drop);
      evt_drop_count <= evt_drop_count + 16'(evt_drop);
      cone_drop_count <= cone_drop_count + 16'(cone_drop);
      evt_done_count <= evt_done_count + 16'(evt_done);
    end
  end

  // read data
  logic [127:0] entry;
  logic [15:0]  count;
  logic [31:0]  read_value;

  always_comb begin
    if (likelihood) begin
      entry = lane ? lr_rdata1 : lr_rdata0;
    end else begin
      entry = {64'b0, lane ? bs_rdata1 : bs_rdata0};
    end
    case (held_addr[3:2])
      2'd0:    count = vtx_drop_count;
      2'd1:    count = evt_drop_count;
      2'd2:    count = cone_drop_count;
      default: count = evt_done_count;
    endcase
    read_value = counter_access ? {16'b0, count} : entry[32 * word +: 32];
  end

  pipe_reg #(.WIDTH(32)) u_read (
    .clk        (clk),
    .load       (deliver & ~table_we),
    .test_enable(scan_en),
    .d          (read_value),
    .q          (access_rdata)
  );

  // commit
  // the shadows have no reset, so a reset of clk alone keeps the committed configuration
  logic commit_take;

  assign commit_take = commit_seen & ~commit_ack & ~clk_reset_flag & halted & ~rst;

  always_ff @(posedge clk) begin
    commit_ack <= ~rst & commit_seen & (commit_ack | commit_take);
  end

  pipe_reg #(.WIDTH(16 + 3 * 18)) u_shadow (
    .clk        (clk),
    .load       (commit_take),
    .test_enable(scan_en),
    .d          ({beam_var_cfg, threshold0_cfg, threshold1_cfg, threshold2_cfg}),
    .q          ({beam_var, threshold0, threshold1, threshold2})
  );

endmodule
