`timescale 1ps / 1ps

module ahb_tb;

  localparam int CLK_HIGH = 471;
  localparam int CLK_LOW = 472;
  localparam int HCLK_HALF = 2000;
  localparam int DRIVE = 600;
  localparam int WAIT_LIMIT = 300;
  localparam int LIST_MAX = 16;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0004;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_BEAM_VAR = 16'h000C;
  localparam logic [15:0] ADDR_THRESH0 = 16'h0010;
  localparam logic [15:0] ADDR_VTX_DROP = 16'h0020;
  localparam logic [15:0] ADDR_EVT_DROP = 16'h0024;
  localparam logic [15:0] ADDR_CONE_DROP = 16'h0028;
  localparam logic [15:0] ADDR_EVT_DONE = 16'h002C;
  localparam logic [2:0] WORD = 3'd2;

  // clocks
  // 4000 ps against 943 ps never lines up, so the edges of the two clocks slide through every phase
  logic clk = 1'b0;
  logic hclk = 1'b0;

  initial begin
    forever begin
      #CLK_LOW clk = 1'b1;
      #CLK_HIGH clk = 1'b0;
    end
  end

  // +seed also moves the first hclk edge, which shifts every phase between the clocks
  int seed = 0;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    #(1300 + (seed * 137) % 943);
    forever #HCLK_HALF hclk = ~hclk;
  end

  // stimulus
  logic        rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic        busy = 1'b0;
  logic        vtx_drop = 1'b0;
  logic        evt_drop = 1'b0;
  logic        cone_drop = 1'b0;
  logic        evt_done = 1'b0;
  logic        ahb_sel = 1'b0;
  logic [15:0] ahb_addr = 16'd0;
  logic [1:0]  ahb_trans = 2'b00;
  logic        ahb_write = 1'b0;
  logic [2:0]  ahb_size = WORD;
  logic [31:0] ahb_wdata = 32'd0;

  // design
  logic         rst;
  logic         hrst;
  logic         ahb_readyout;
  logic [31:0]  ahb_rdata;
  logic         ahb_resp;
  logic         access_req;
  logic         access_write;
  logic [15:0]  access_addr;
  logic [127:0] access_wdata;
  logic         access_ack;
  logic [31:0]  access_rdata;
  logic         clk_reset_flag;
  logic         halt_request;
  logic         halted;
  logic         commit_req;
  logic         commit_ack;
  logic [15:0]  beam_var_cfg;
  logic [17:0]  threshold0_cfg;
  logic [17:0]  threshold1_cfg;
  logic [17:0]  threshold2_cfg;
  logic         halt_active;
  logic [15:0]  beam_var;
  logic [17:0]  threshold0;
  logic [17:0]  threshold1;
  logic [17:0]  threshold2;
  logic         table_select;
  logic [1:0]   bs_ce;
  logic [1:0]   lr_ce;
  logic         table_we;
  logic [7:0]   table_addr;
  logic [127:0] table_wdata;
  logic [63:0]  bs_rdata0;
  logic [63:0]  bs_rdata1;
  logic [127:0] lr_rdata0;
  logic [127:0] lr_rdata1;

  reset_sync u_rst_sync (
    .clk    (clk),
    .reset_n(rst_n),
    .reset  (rst)
  );

  reset_sync u_hrst_sync (
    .clk    (hclk),
    .reset_n(hresetn),
    .reset  (hrst)
  );

  ahb_slave u_ahb (
    .hclk          (hclk),
    .hrst          (hrst),
    .scan_en       (1'b0),
    .ahb_sel       (ahb_sel),
    .ahb_addr      (ahb_addr),
    .ahb_trans     (ahb_trans),
    .ahb_write     (ahb_write),
    .ahb_size      (ahb_size),
    .ahb_burst     (3'd0),
    .ahb_prot      (4'd0),
    .ahb_wdata     (ahb_wdata),
    .ahb_ready     (ahb_readyout),
    .ahb_readyout  (ahb_readyout),
    .ahb_rdata     (ahb_rdata),
    .ahb_resp      (ahb_resp),
    .access_req    (access_req),
    .access_write  (access_write),
    .access_addr   (access_addr),
    .access_wdata  (access_wdata),
    .access_ack    (access_ack),
    .access_rdata  (access_rdata),
    .clk_reset_flag(clk_reset_flag),
    .halt_request  (halt_request),
    .halted        (halted),
    .commit_req    (commit_req),
    .commit_ack    (commit_ack),
    .beam_var_cfg  (beam_var_cfg),
    .threshold0_cfg(threshold0_cfg),
    .threshold1_cfg(threshold1_cfg),
    .threshold2_cfg(threshold2_cfg)
  );

  table_port u_table_port (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .access_req    (access_req),
    .access_write  (access_write),
    .access_addr   (access_addr),
    .access_wdata  (access_wdata),
    .access_ack    (access_ack),
    .access_rdata  (access_rdata),
    .clk_reset_flag(clk_reset_flag),
    .halt_request  (halt_request),
    .halted        (halted),
    .commit_req    (commit_req),
    .commit_ack    (commit_ack),
    .beam_var_cfg  (beam_var_cfg),
    .threshold0_cfg(threshold0_cfg),
    .threshold1_cfg(threshold1_cfg),
    .threshold2_cfg(threshold2_cfg),
    .halt_active   (halt_active),
    .busy          (busy),
    .beam_var      (beam_var),
    .threshold0    (threshold0),
    .threshold1    (threshold1),
    .threshold2    (threshold2),
    .vtx_drop      (vtx_drop),
    .evt_drop      (evt_drop),
    .cone_drop     (cone_drop),
    .evt_done      (evt_done),
    .table_select  (table_select),
    .bs_ce         (bs_ce),
    .lr_ce         (lr_ce),
    .table_we      (table_we),
    .table_addr    (table_addr),
    .table_wdata   (table_wdata),
    .bs_rdata0     (bs_rdata0),
    .bs_rdata1     (bs_rdata1),
    .lr_rdata0     (lr_rdata0),
    .lr_rdata1     (lr_rdata1)
  );

  // lane tables
  // the lanes would mux their own pipeline in while table_select is low; here the macros stay idle then.
  // A beamspot entry is staging position 0 and the last-word position 3, as in the lane.
  fakeram_256x64 u_bs0 (
    .rd_out (bs_rdata0),
    .addr_in(table_addr),
    .we_in  (table_we),
    .wd_in  ({table_wdata[127:96], table_wdata[31:0]}),
    .clk    (clk),
    .ce_in  (table_select & bs_ce[0])
  );

  fakeram_256x64 u_bs1 (
    .rd_out (bs_rdata1),
    .addr_in(table_addr),
    .we_in  (table_we),
    .wd_in  ({table_wdata[127:96], table_wdata[31:0]}),
    .clk    (clk),
    .ce_in  (table_select & bs_ce[1])
  );

  fakeram_256x128 u_lr0 (
    .rd_out (lr_rdata0),
    .addr_in(table_addr),
    .we_in  (table_we),
    .wd_in  (table_wdata),
    .clk    (clk),
    .ce_in  (table_select & lr_ce[0])
  );

  fakeram_256x128 u_lr1 (
    .rd_out (lr_rdata1),
    .addr_in(table_addr),
    .we_in  (table_we),
    .wd_in  (table_wdata),
    .clk    (clk),
    .ce_in  (table_select & lr_ce[1])
  );

  // results
  int failures = 0;
  int transfers = 0;
  int okay_count = 0;
  int error_count = 0;
  int scenario_count = 0;
  int outcome [0:2];
  int bus_reset_outcome [0:1];
  int early_flags = 0;

  task automatic fail(input string message);
    failures++;
    $display("FAIL %0t ps: %s", $time, message);
  endtask

  // table model
  logic [127:0] model [0:1023];

  function automatic logic [127:0] mem_entry(input int table_id, input int entry);
    case (table_id)
      0:       mem_entry = {64'd0, u_bs0.mem[entry]};
      1:       mem_entry = {64'd0, u_bs1.mem[entry]};
      2:       mem_entry = u_lr0.mem[entry];
      default: mem_entry = u_lr1.mem[entry];
    endcase
  endfunction

  function automatic int words_of(input int table_id);
    words_of = (table_id < 2) ? 2 : 4;
  endfunction

  function automatic logic [15:0] entry_addr(input int table_id, input int entry, input int word);
    case (table_id)
      0:       entry_addr = 16'h1000 + 16'(entry * 8 + word * 4);
      1:       entry_addr = 16'h1800 + 16'(entry * 8 + word * 4);
      2:       entry_addr = 16'h2000 + 16'(entry * 16 + word * 4);
      default: entry_addr = 16'h3000 + 16'(entry * 16 + word * 4);
    endcase
  endfunction

  function automatic logic [127:0] random_entry(input int table_id);
    logic [127:0] value;
    value = {$urandom, $urandom, $urandom, $urandom};
    if (table_id < 2) begin
      value[127:64] = 64'd0;
    end
    random_entry = value;
  endfunction

  initial begin
    for (int entry = 0; entry < 256; entry++) begin
      u_bs0.mem[entry] = {$urandom, $urandom};
      u_bs1.mem[entry] = {$urandom, $urandom};
      u_lr0.mem[entry] = {$urandom, $urandom, $urandom, $urandom};
      u_lr1.mem[entry] = {$urandom, $urandom, $urandom, $urandom};
    end
    for (int index = 0; index < 1024; index++) begin
      model[index] = mem_entry(index / 256, index % 256);
    end
  end

  task automatic compare_tables(input string what);
    int bad;
    bad = 0;
    for (int index = 0; index < 1024; index++) begin
      if (mem_entry(index / 256, index % 256) !== model[index]) begin
        if (bad < 4) begin
          fail($sformatf("%s: table %0d entry %0d holds %h, expected %h", what, index / 256,
                         index % 256, mem_entry(index / 256, index % 256), model[index]));
        end
        bad++;
      end
    end
  endtask

  // monitors
  longint write_time [0:1023];
  int     write_count [0:1023];
  int     total_writes = 0;
  longint reset_edge_time = 0;
  longint shadow_time = 0;
  logic   reset_last = 1'b0;
  logic   error_first = 1'b0;

  always @(posedge clk) begin
    if (table_select & table_we) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (bs_ce[lane]) begin
          write_time[lane * 256 + table_addr] = $time;
          write_count[lane * 256 + table_addr]++;
          total_writes++;
        end
        if (lr_ce[lane]) begin
          write_time[(2 + lane) * 256 + table_addr] = $time;
          write_count[(2 + lane) * 256 + table_addr]++;
          total_writes++;
        end
      end
    end
    if ((|bs_ce | |lr_ce) & ~table_select) begin
      fail("table enable while the tables belong to the lanes");
    end
    if (rst && !reset_last) begin
      reset_edge_time = $time;
    end
    reset_last = rst;
  end

  always @(beam_var or threshold0 or threshold1 or threshold2) begin
    shadow_time = $time;
  end

  // a reset flag that the slave sees in its first cycles of waiting
  always @(posedge hclk) begin
    if (u_ahb.state == 3'd4 && u_ahb.clk_reset_seen && u_ahb.age != 2'd3) begin
      early_flags++;
    end
  end

  // two-cycle ERROR, and HREADYOUT high in reset
  always @(negedge hclk) begin
    if (hrst === 1'b1) begin
      if (ahb_readyout !== 1'b1 || ahb_resp !== 1'b0) begin
        fail("response during hresetn");
      end
      error_first = 1'b0;
    end else if (hrst === 1'b0) begin
      if (error_first && !(ahb_resp && ahb_readyout)) begin
        fail("ERROR without its second cycle");
      end
      if (!error_first && ahb_resp && ahb_readyout) begin
        fail("ERROR without its first cycle");
      end
      error_first = ahb_resp & ~ahb_readyout;
    end
  end

  // four-phase rules: a request rises only after clk has seen the last one fall and dropped its acknowledge
  always @(posedge access_req) begin
    if (access_ack !== 1'b0 || commit_ack !== 1'b0 || u_table_port.taken !== 1'b0) begin
      fail("access request raised before the last handshake returned to zero");
    end
  end

  always @(posedge commit_req) begin
    if (access_ack !== 1'b0 || commit_ack !== 1'b0) begin
      fail("commit request raised before the last handshake returned to zero");
    end
  end

  // clk acts only on a request that rose after its last reset edge
  // settle is the window in which tests/unit/sync_bit_jitter.sv may take either value
  longint settle = 150;
  longint access_raise_time = 0;
  longint commit_raise_time = 0;
  longint last_reset_time = 0;

  always @(posedge clk) begin
    if (rst) begin
      last_reset_time = $time;
    end
  end

  always @(posedge access_req) begin
    access_raise_time = $time;
  end

  always @(posedge commit_req) begin
    commit_raise_time = $time;
  end

  always @(posedge access_ack) begin
    if (last_reset_time > access_raise_time + settle) begin
      fail("clk acknowledged an access raised before its reset ended");
    end
  end

  always @(posedge commit_ack) begin
    if (last_reset_time > commit_raise_time + settle) begin
      fail("clk acknowledged a commit raised before its reset ended");
    end
  end

  // held data may change only while clk does not see the request
  always @(access_write or access_addr or access_wdata) begin
    if (u_table_port.access_seen === 1'b1) begin
      fail("access address or data changed while clk sees the request");
    end
  end

  always @(beam_var_cfg or threshold0_cfg or threshold1_cfg or threshold2_cfg) begin
    if (u_table_port.commit_seen === 1'b1) begin
      fail("configuration copy changed while clk sees the commit");
    end
  end

  // bus master
  // Transfers run from a list, pipelined as AHB-Lite allows. Every task starts and ends
  // DRIVE after an hclk edge. A master in reset abandons its list.
  int          list_length;
  logic        list_sel [0:LIST_MAX-1];
  logic [1:0]  list_trans [0:LIST_MAX-1];
  logic        list_write [0:LIST_MAX-1];
  logic [15:0] list_addr [0:LIST_MAX-1];
  logic [31:0] list_wdata [0:LIST_MAX-1];
  logic [2:0]  list_size [0:LIST_MAX-1];
  logic [31:0] got_rdata [0:LIST_MAX-1];
  logic        got_error [0:LIST_MAX-1];
  int          got_waits [0:LIST_MAX-1];
  logic        got_abandoned [0:LIST_MAX-1];

  task automatic list_clear();
    list_length = 0;
  endtask

  task automatic list_add(input logic write, input logic [15:0] addr, input logic [31:0] wdata);
    list_sel[list_length] = 1'b1;
    list_trans[list_length] = 2'b10;
    list_write[list_length] = write;
    list_addr[list_length] = addr;
    list_wdata[list_length] = wdata;
    list_size[list_length] = WORD;
    list_length++;
  endtask

  task automatic drive_address(input int item);
    if (item < list_length) begin
      ahb_sel = list_sel[item];
      ahb_trans = list_trans[item];
      ahb_write = list_write[item];
      ahb_addr = list_addr[item];
      ahb_size = list_size[item];
    end else begin
      ahb_sel = 1'b0;
      ahb_trans = 2'b00;
      ahb_write = 1'b0;
    end
  endtask

  task automatic run_bus();
    int          addressed;
    int          current;
    int          waits;
    logic        ready;
    logic        resp;
    logic [31:0] rdata;
    logic        done;

    addressed = 0;
    current = -1;
    waits = 0;
    done = 1'b0;
    for (int item = 0; item < list_length; item++) begin
      got_abandoned[item] = 1'b1;
      got_error[item] = 1'b0;
      got_waits[item] = 0;
      got_rdata[item] = 32'hDEAD_BEEF;
    end
    drive_address(addressed);

    while (!done) begin
      @(negedge hclk);
      ready = ahb_readyout;
      resp = ahb_resp;
      rdata = ahb_rdata;
      @(posedge hclk);
      if (!hresetn) begin
        #DRIVE;
        drive_address(LIST_MAX);
        done = 1'b1;
      end else if (ready) begin
        if (current >= 0) begin
          got_rdata[current] = rdata;
          got_error[current] = resp;
          got_waits[current] = waits;
          got_abandoned[current] = 1'b0;
          transfers++;
          if (resp) begin
            error_count++;
          end else begin
            okay_count++;
          end
        end
        current = -1;
        if (addressed < list_length) begin
          if (list_sel[addressed] && list_trans[addressed][1]) begin
            current = addressed;
          end else begin
            got_abandoned[addressed] = 1'b0;
          end
          addressed++;
        end
        waits = 0;
        #DRIVE;
        if (current >= 0) begin
          ahb_wdata = list_wdata[current];
        end
        drive_address(addressed);
        done = (current < 0) && (addressed >= list_length);
      end else begin
        // the first cycle of an ERROR is part of the response, not a wait state
        if (!resp) begin
          waits++;
        end
        if (waits > WAIT_LIMIT) begin
          fail("bus hang: HREADYOUT low for too long");
          $display("AHB UNIT FAIL");
          $finish;
        end
      end
    end
  endtask

  task automatic bus_single(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                            input logic [2:0] size);
    list_clear();
    list_add(write, addr, wdata);
    list_size[0] = size;
    run_bus();
  endtask

  task automatic expect_read(input logic [15:0] addr, input logic [31:0] value, input string what);
    bus_single(1'b0, addr, 32'd0, WORD);
    if (got_error[0] || got_rdata[0] !== value) begin
      fail($sformatf("%s: read %h gave %h (error %0d), expected %h", what, addr, got_rdata[0],
                     got_error[0], value));
    end
  endtask

  task automatic expect_write(input logic [15:0] addr, input logic [31:0] value, input string what);
    bus_single(1'b1, addr, value, WORD);
    if (got_error[0]) begin
      fail($sformatf("%s: write %h to %h gave ERROR", what, value, addr));
    end
  endtask

  task automatic expect_error(input logic write, input logic [15:0] addr, input logic [31:0] value,
                              input logic [2:0] size, input string what);
    bus_single(write, addr, value, size);
    if (!got_error[0]) begin
      fail($sformatf("%s: %s %h (size %0d) was not refused", what, write ? "write" : "read", addr,
                     size));
    end
  endtask

  task automatic expect_waits(input int low, input int high, input string what);
    if (got_waits[0] < low || got_waits[0] > high) begin
      fail($sformatf("%s: %0d wait states, expected %0d to %0d", what, got_waits[0], low, high));
    end
  endtask

  task automatic hclk_cycles(input int count);
    repeat (count) @(posedge hclk);
    #DRIVE;
  endtask

  task automatic wait_status(input logic [31:0] value, input int limit, input string what);
    int polls;
    polls = 0;
    bus_single(1'b0, ADDR_STATUS, 32'd0, WORD);
    while (got_rdata[0] !== value && polls < limit) begin
      polls++;
      bus_single(1'b0, ADDR_STATUS, 32'd0, WORD);
    end
    if (got_rdata[0] !== value) begin
      fail($sformatf("%s: STATUS reads %h, expected %h", what, got_rdata[0], value));
    end
  endtask

  // tables through the bus
  task automatic stage_entry(input int table_id, input int entry, input logic [127:0] value);
    list_clear();
    for (int word = 0; word < words_of(table_id) - 1; word++) begin
      list_add(1'b1, entry_addr(table_id, entry, word), value[32 * word +: 32]);
    end
    run_bus();
    for (int item = 0; item < list_length; item++) begin
      if (got_error[item] || got_abandoned[item]) begin
        fail($sformatf("staging write %h refused", list_addr[item]));
      end
    end
  endtask

  task automatic write_entry(input int table_id, input int entry, input logic [127:0] value);
    int last;
    last = words_of(table_id) - 1;
    stage_entry(table_id, entry, value);
    expect_write(entry_addr(table_id, entry, last), value[32 * last +: 32], "entry write");
    model[table_id * 256 + entry] = value;
  endtask

  task automatic read_entry(input int table_id, input int entry);
    list_clear();
    for (int word = 0; word < words_of(table_id); word++) begin
      list_add(1'b0, entry_addr(table_id, entry, word), 32'd0);
    end
    run_bus();
    for (int word = 0; word < words_of(table_id); word++) begin
      if (got_error[word] || got_rdata[word] !== model[table_id * 256 + entry][32 * word +: 32]) begin
        fail($sformatf("table %0d entry %0d word %0d read %h (error %0d), expected %h", table_id,
                       entry, word, got_rdata[word], got_error[word],
                       model[table_id * 256 + entry][32 * word +: 32]));
      end
    end
  endtask

  // configuration model
  logic [15:0] config_beam_var;
  logic [17:0] config_threshold [0:2];
  logic [15:0] committed_beam_var;
  logic [17:0] committed_threshold [0:2];

  task automatic write_config(input logic [15:0] beam, input logic [17:0] first,
                              input logic [17:0] second, input logic [17:0] third);
    list_clear();
    list_add(1'b1, ADDR_BEAM_VAR, {16'hA5A5, beam});
    list_add(1'b1, ADDR_THRESH0, {14'h2AAA, first});
    list_add(1'b1, ADDR_THRESH0 + 16'd4, {14'h1555, second});
    list_add(1'b1, ADDR_THRESH0 + 16'd8, {14'h3FFF, third});
    run_bus();
    for (int item = 0; item < 4; item++) begin
      if (got_error[item] || got_waits[item] != 0) begin
        fail($sformatf("config write %h: error %0d, %0d wait states", list_addr[item],
                       got_error[item], got_waits[item]));
      end
    end
    config_beam_var = beam;
    config_threshold[0] = first;
    config_threshold[1] = second;
    config_threshold[2] = third;
  endtask

  task automatic check_config(input string what);
    list_clear();
    list_add(1'b0, ADDR_BEAM_VAR, 32'd0);
    for (int index = 0; index < 3; index++) begin
      list_add(1'b0, ADDR_THRESH0 + 16'(4 * index), 32'd0);
    end
    run_bus();
    if (got_error[0] || got_rdata[0] !== {16'd0, config_beam_var}) begin
      fail($sformatf("%s: BEAM_VAR reads %h", what, got_rdata[0]));
    end
    for (int index = 0; index < 3; index++) begin
      if (got_error[index + 1] || got_rdata[index + 1] !==
          {{14{config_threshold[index][17]}}, config_threshold[index]}) begin
        fail($sformatf("%s: THRESH%0d reads %h", what, index, got_rdata[index + 1]));
      end
    end
  endtask

  function automatic logic shadows_are(input logic [15:0] beam, input logic [17:0] first,
                                       input logic [17:0] second, input logic [17:0] third);
    shadows_are = (beam_var === beam) && (threshold0 === first) && (threshold1 === second)
                  && (threshold2 === third);
  endfunction

  task automatic check_shadows(input string what);
    if (!shadows_are(committed_beam_var, committed_threshold[0], committed_threshold[1],
                     committed_threshold[2])) begin
      fail($sformatf("%s: shadows %h %h %h %h, expected %h %h %h %h", what, beam_var, threshold0,
                     threshold1, threshold2, committed_beam_var, committed_threshold[0],
                     committed_threshold[1], committed_threshold[2]));
    end
  endtask

  task automatic commit(input logic halt_after);
    bus_single(1'b1, ADDR_CTRL, {30'd0, 1'b1, halt_after}, WORD);
    if (got_error[0]) begin
      fail("COMMIT refused while halted");
    end else begin
      committed_beam_var = config_beam_var;
      for (int index = 0; index < 3; index++) begin
        committed_threshold[index] = config_threshold[index];
      end
    end
    expect_waits(4, 40, "COMMIT");
    check_shadows("after COMMIT");
  endtask

  // clk-domain stimulus
  task automatic clk_reset(input int cycles);
    @(posedge clk);
    #100;
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #100;
    rst_n = 1'b1;
  endtask

  task automatic pulse(input int which, input int count);
    repeat (count) begin
      @(posedge clk);
      #100;
      case (which)
        0:       vtx_drop = 1'b1;
        1:       evt_drop = 1'b1;
        2:       cone_drop = 1'b1;
        default: evt_done = 1'b1;
      endcase
      @(posedge clk);
      #100;
      vtx_drop = 1'b0;
      evt_drop = 1'b0;
      cone_drop = 1'b0;
      evt_done = 1'b0;
    end
  endtask

  task automatic recover(input string what);
    hclk_cycles(2);
    wait_status(32'h1, 20, what);
  endtask

  // a table write's last word, with rst_n pulsed after clk_offset clk cycles
  task automatic write_under_clk_reset(input int table_id, input int entry, input int clk_offset,
                                       input int length);
    logic [127:0] old_value;
    logic [127:0] new_value;
    logic [127:0] now_value;
    int           count_before;
    int           total_before;
    int           last;

    scenario_count++;
    last = words_of(table_id) - 1;
    old_value = model[table_id * 256 + entry];
    new_value = random_entry(table_id);
    stage_entry(table_id, entry, new_value);
    count_before = write_count[table_id * 256 + entry];
    total_before = total_writes;
    reset_edge_time = 0;

    fork
      begin
        hclk_cycles(4);
        bus_single(1'b1, entry_addr(table_id, entry, last), new_value[32 * last +: 32], WORD);
      end
      begin
        repeat (clk_offset) @(posedge clk);
        clk_reset(length);
      end
    join

    now_value = mem_entry(table_id, entry);
    if (got_abandoned[0]) begin
      fail("write abandoned without hresetn");
    end else if (!got_error[0]) begin
      outcome[0]++;
      if (now_value !== new_value || write_count[table_id * 256 + entry] != count_before + 1) begin
        fail($sformatf("OKAY write (offset %0d, length %0d) left %h after %0d writes", clk_offset,
                       length, now_value, write_count[table_id * 256 + entry] - count_before));
      end
    end else if (now_value === new_value) begin
      outcome[1]++;
      if (write_time[table_id * 256 + entry] > reset_edge_time) begin
        fail($sformatf("ERROR write (offset %0d, length %0d) was performed after the reset",
                       clk_offset, length));
      end
    end else begin
      outcome[2]++;
      if (now_value !== old_value || write_count[table_id * 256 + entry] != count_before) begin
        fail($sformatf("ERROR write (offset %0d, length %0d) left %h", clk_offset, length,
                       now_value));
      end
    end
    if (total_writes - total_before > 1) begin
      fail("more than one macro write for one transfer");
    end

    recover("after a reset during a write");
    hclk_cycles(10);
    if (mem_entry(table_id, entry) !== now_value) begin
      fail($sformatf("entry changed after the response (offset %0d, length %0d)", clk_offset,
                     length));
    end
    model[table_id * 256 + entry] = now_value;
  endtask

  task automatic read_under_clk_reset(input int table_id, input int entry, input int word,
                                      input int clk_offset, input int length);
    scenario_count++;
    fork
      begin
        hclk_cycles(4);
        bus_single(1'b0, entry_addr(table_id, entry, word), 32'd0, WORD);
      end
      begin
        repeat (clk_offset) @(posedge clk);
        clk_reset(length);
      end
    join
    if (got_abandoned[0]) begin
      fail("read abandoned without hresetn");
    end else if (!got_error[0] && got_rdata[0] !== model[table_id * 256 + entry][32 * word +: 32]) begin
      fail($sformatf("OKAY read (offset %0d, length %0d) returned %h, expected %h", clk_offset,
                     length, got_rdata[0], model[table_id * 256 + entry][32 * word +: 32]));
    end
    recover("after a reset during a read");
  endtask

  task automatic commit_under_clk_reset(input int clk_offset, input int length);
    logic [15:0] beam;
    logic [17:0] first;
    logic [17:0] second;
    logic [17:0] third;

    scenario_count++;
    beam = 16'($urandom);
    first = 18'($urandom);
    second = 18'($urandom);
    third = 18'($urandom);
    write_config(beam, first, second, third);
    reset_edge_time = 0;
    fork
      begin
        hclk_cycles(4);
        bus_single(1'b1, ADDR_CTRL, 32'h3, WORD);
      end
      begin
        repeat (clk_offset) @(posedge clk);
        clk_reset(length);
      end
    join
    if (!got_error[0]) begin
      committed_beam_var = beam;
      committed_threshold[0] = first;
      committed_threshold[1] = second;
      committed_threshold[2] = third;
      check_shadows("OKAY commit under rst_n");
    end else if (shadows_are(beam, first, second, third)) begin
      if (shadow_time > reset_edge_time) begin
        fail($sformatf("ERROR commit (offset %0d, length %0d) loaded the shadows after the reset",
                       clk_offset, length));
      end
      committed_beam_var = beam;
      committed_threshold[0] = first;
      committed_threshold[1] = second;
      committed_threshold[2] = third;
    end else begin
      check_shadows("ERROR commit under rst_n");
    end
    recover("after a reset during a commit");
    hclk_cycles(10);
    check_shadows("some time after a commit under rst_n");
  endtask

  // hresetn during a transfer, then a transfer in the first cycle with hresetn high
  // kind: 0 table write, 1 table read, 2 commit, 3 counter read
  task automatic transfer_under_bus_reset(input int kind, input int table_id, input int entry,
                                          input int hclk_offset, input int length);
    logic [127:0] old_value;
    logic [127:0] new_value;
    logic [127:0] now_value;
    int           count_before;
    int           last;
    logic [15:0]  beam;
    logic [17:0]  first;
    logic [17:0]  second;
    logic [17:0]  third;
    logic [15:0]  old_beam;
    logic [17:0]  old_first;
    logic [17:0]  old_second;
    logic [17:0]  old_third;

    scenario_count++;
    last = words_of(table_id) - 1;
    old_value = model[table_id * 256 + entry];
    new_value = random_entry(table_id);
    old_beam = committed_beam_var;
    old_first = committed_threshold[0];
    old_second = committed_threshold[1];
    old_third = committed_threshold[2];
    beam = 16'($urandom);
    first = 18'($urandom);
    second = 18'($urandom);
    third = 18'($urandom);
    if (kind == 0) begin
      stage_entry(table_id, entry, new_value);
    end
    if (kind == 2) begin
      write_config(beam, first, second, third);
    end
    count_before = write_count[table_id * 256 + entry];

    list_clear();
    case (kind)
      0:       list_add(1'b1, entry_addr(table_id, entry, last), new_value[32 * last +: 32]);
      1:       list_add(1'b0, entry_addr(table_id, entry, entry % 2), 32'd0);
      2:       list_add(1'b1, ADDR_CTRL, 32'h3);
      default: list_add(1'b0, ADDR_EVT_DONE, 32'd0);
    endcase
    fork
      run_bus();
      begin
        hclk_cycles(hclk_offset);
        hresetn = 1'b0;
        hclk_cycles(1);
      end
    join
    hclk_cycles(length - 1);
    hresetn = 1'b1;

    // first cycle with hresetn high
    list_clear();
    case (hclk_offset % 4)
      0: list_add(1'b0, ADDR_ID, 32'd0);
      1: list_add(1'b0, entry_addr(table_id, (entry + 1) % 256, 0), 32'd0);
      2: list_add(1'b1, ADDR_BEAM_VAR, 32'h0000_1234);
      default: list_add(1'b0, ADDR_VTX_DROP, 32'd0);
    endcase
    list_add(1'b0, ADDR_CTRL, 32'd0);
    list_add(1'b0, ADDR_THRESH0, 32'd0);
    run_bus();
    if (got_error[0] || got_abandoned[0]) begin
      fail($sformatf("first transfer after hresetn (offset %0d) refused", hclk_offset));
    end
    case (hclk_offset % 4)
      0: if (got_rdata[0] !== 32'h4D49_5054) fail("ID after hresetn");
      1: if (got_rdata[0] !== model[table_id * 256 + (entry + 1) % 256][31:0]) begin
        fail("table read in the first cycle after hresetn");
      end
      2: if (got_waits[0] != 0) fail("config write after hresetn had wait states");
      default: if (got_rdata[0] !== 32'd0) fail("VTX_DROP after hresetn");
    endcase
    if (got_rdata[1] !== 32'h1 || got_rdata[2] !== 32'd0) begin
      fail("CTRL or THRESH0 not at reset values after hresetn");
    end
    config_beam_var = (hclk_offset % 4 == 2) ? 16'h1234 : 16'd0;
    for (int index = 0; index < 3; index++) begin
      config_threshold[index] = 18'd0;
    end

    hclk_cycles(20);
    now_value = mem_entry(table_id, entry);
    case (kind)
      0: begin
        if (!((now_value === old_value && write_count[table_id * 256 + entry] == count_before)
              || (now_value === new_value && write_count[table_id * 256 + entry] == count_before + 1))) begin
          fail($sformatf("write under hresetn (offset %0d) left %h after %0d writes", hclk_offset,
                         now_value, write_count[table_id * 256 + entry] - count_before));
        end
        model[table_id * 256 + entry] = now_value;
      end
      2: begin
        if (shadows_are(beam, first, second, third)) begin
          committed_beam_var = beam;
          committed_threshold[0] = first;
          committed_threshold[1] = second;
          committed_threshold[2] = third;
        end else if (!shadows_are(old_beam, old_first, old_second, old_third)) begin
          fail($sformatf("commit under hresetn (offset %0d) left mixed shadows", hclk_offset));
        end
      end
      default: begin
        if (now_value !== old_value) begin
          fail("entry changed by a read under hresetn");
        end
      end
    endcase
    check_config("after hresetn");
    check_shadows("after hresetn");
    wait_status(32'h1, 20, "after hresetn");
  endtask

  // hresetn during the last word of a table write, from the hclk_offset-th falling edge after its
  // address phase goes out. A master in reset drives junk on HWDATA, so a word taken from the bus
  // then shows in the entry.
  task automatic write_under_bus_reset(input int table_id, input int entry, input int hclk_offset,
                                       input int length);
    logic [127:0] old_value;
    logic [127:0] new_value;
    logic [127:0] now_value;
    int           count_before;
    int           last;
    longint       raise_before;
    logic         raised;

    scenario_count++;
    last = words_of(table_id) - 1;
    old_value = model[table_id * 256 + entry];
    new_value = random_entry(table_id);
    stage_entry(table_id, entry, new_value);
    count_before = write_count[table_id * 256 + entry];
    raise_before = access_raise_time;

    list_clear();
    list_add(1'b1, entry_addr(table_id, entry, last), new_value[32 * last +: 32]);
    fork
      run_bus();
      begin
        repeat (hclk_offset) @(negedge hclk);
        hresetn = 1'b0;
        ahb_trans = 2'b00;
        ahb_wdata = ~new_value[32 * last +: 32];
        repeat (length) @(negedge hclk);
        hresetn = 1'b1;
      end
    join
    hclk_cycles(1);
    config_beam_var = 16'd0;
    for (int index = 0; index < 3; index++) begin
      config_threshold[index] = 18'd0;
    end

    hclk_cycles(20);
    now_value = mem_entry(table_id, entry);
    raised = access_raise_time != raise_before;
    if (raised && (now_value !== new_value || write_count[table_id * 256 + entry] != count_before + 1)) begin
      fail($sformatf("write raised under hresetn (offset %0d, length %0d) left %h after %0d writes, new %h",
                     hclk_offset, length, now_value, write_count[table_id * 256 + entry] - count_before,
                     new_value));
    end
    if (!raised && (now_value !== old_value || write_count[table_id * 256 + entry] != count_before)) begin
      fail($sformatf("write not raised under hresetn (offset %0d, length %0d) left %h, old %h",
                     hclk_offset, length, now_value, old_value));
    end
    if (!got_abandoned[0] && !got_error[0] && now_value !== new_value) begin
      fail($sformatf("OKAY write before hresetn (offset %0d) left %h", hclk_offset, now_value));
    end
    model[table_id * 256 + entry] = now_value;
    bus_reset_outcome[raised]++;
    wait_status(32'h1, 20, "after hresetn during a write");
  endtask

  // watchdog
  initial begin
    #200_000_000;
    fail("watchdog");
    $display("AHB UNIT FAIL");
    $finish;
  end

  // sequence
  int          counts [0:3];
  logic [31:0] expected;

  initial begin
    void'($value$plusargs("settle=%d", settle));
    if (seed != 0) begin
      void'($urandom(seed));
    end
    for (int index = 0; index < 3; index++) begin
      outcome[index] = 0;
    end
    bus_reset_outcome[0] = 0;
    bus_reset_outcome[1] = 0;
    config_beam_var = 16'd0;
    committed_beam_var = 16'd0;
    for (int index = 0; index < 3; index++) begin
      config_threshold[index] = 18'd0;
      committed_threshold[index] = 18'd0;
    end
    for (int index = 0; index < 1024; index++) begin
      write_time[index] = 0;
      write_count[index] = 0;
    end

    // both resets
    repeat (6) @(posedge hclk);
    #DRIVE;
    rst_n = 1'b1;
    hresetn = 1'b1;

    // reset values, and the first address phase with hresetn high
    expect_read(ADDR_ID, 32'h4D49_5054, "ID in the first cycle after reset");
    expect_waits(0, 0, "ID read");
    expect_read(ADDR_CTRL, 32'h1, "CTRL reset");
    expect_read(ADDR_BEAM_VAR, 32'h0, "BEAM_VAR reset");
    expect_read(ADDR_THRESH0, 32'h0, "THRESH0 reset");
    expect_read(ADDR_THRESH0 + 16'd4, 32'h0, "THRESH1 reset");
    expect_read(ADDR_THRESH0 + 16'd8, 32'h0, "THRESH2 reset");
    wait_status(32'h1, 10, "halted after reset");
    expect_read(ADDR_VTX_DROP, 32'h0, "VTX_DROP reset");
    expect_read(ADDR_EVT_DROP, 32'h0, "EVT_DROP reset");
    expect_read(ADDR_CONE_DROP, 32'h0, "CONE_DROP reset");
    expect_read(ADDR_EVT_DONE, 32'h0, "EVT_DONE reset");
    if (!halt_active || !table_select) begin
      fail("halt not active after reset");
    end

    // shadows are unknown until the first commit
    write_config(16'h0000, 18'h00000, 18'h00000, 18'h00000);
    commit(1'b1);

    // refused transfers
    expect_error(1'b0, ADDR_ID, 32'd0, 3'd0, "byte read");
    expect_error(1'b0, ADDR_ID, 32'd0, 3'd1, "halfword read");
    expect_error(1'b0, ADDR_ID, 32'd0, 3'd3, "doubleword read");
    expect_error(1'b1, ADDR_BEAM_VAR, 32'h7777, 3'd1, "halfword write");
    expect_error(1'b0, ADDR_CTRL + 16'd1, 32'd0, WORD, "unaligned read");
    expect_error(1'b1, ADDR_BEAM_VAR + 16'd2, 32'h7777, WORD, "unaligned write");
    expect_error(1'b1, 16'h1000 + 16'd3, 32'h7777, WORD, "unaligned table write");
    expect_error(1'b0, 16'h001C, 32'd0, WORD, "unmapped 0x1C");
    expect_error(1'b0, 16'h0030, 32'd0, WORD, "unmapped 0x30");
    expect_error(1'b0, 16'h003C, 32'd0, WORD, "unmapped 0x3C");
    expect_error(1'b0, 16'h0040, 32'd0, WORD, "unmapped 0x40");
    expect_error(1'b1, 16'h0FFC, 32'd0, WORD, "unmapped 0xFFC");
    expect_error(1'b0, 16'h4000, 32'd0, WORD, "unmapped 0x4000");
    expect_error(1'b1, 16'hFFFC, 32'd0, WORD, "unmapped 0xFFFC");
    expect_error(1'b1, ADDR_ID, 32'd0, WORD, "ID write");
    expect_error(1'b1, ADDR_STATUS, 32'd0, WORD, "STATUS write");
    expect_error(1'b1, ADDR_VTX_DROP, 32'd0, WORD, "VTX_DROP write");
    expect_error(1'b1, ADDR_EVT_DONE, 32'd0, WORD, "EVT_DONE write");
    expect_read(ADDR_BEAM_VAR, 32'h0, "BEAM_VAR after refused writes");
    compare_tables("after refused transfers");

    // IDLE, BUSY and unselected transfers do nothing
    list_clear();
    list_add(1'b1, ADDR_BEAM_VAR, 32'h1111);
    list_trans[0] = 2'b00;
    list_add(1'b1, ADDR_BEAM_VAR, 32'h2222);
    list_trans[1] = 2'b01;
    list_add(1'b1, ADDR_BEAM_VAR, 32'h3333);
    list_sel[2] = 1'b0;
    list_add(1'b1, ADDR_STATUS, 32'h4444);
    list_sel[3] = 1'b0;
    list_add(1'b0, ADDR_BEAM_VAR, 32'd0);
    run_bus();
    if (got_error[4] || got_rdata[4] !== 32'd0) begin
      fail("idle, busy or unselected transfer took effect");
    end

    // configuration registers
    write_config(16'h2345, 18'h20001, 18'h1FFFF, 18'h3FFFF);
    check_config("config read back");
    check_shadows("shadows before COMMIT");
    commit(1'b1);
    write_config(16'hFFFF, 18'h00000, 18'h20000, 18'h00005);
    commit(1'b1);
    check_config("config after COMMIT");

    // running: config and tables refused, counters readable
    bus_single(1'b1, ADDR_CTRL, 32'h0, WORD);
    expect_waits(1, 1, "CTRL write");
    expect_read(ADDR_CTRL, 32'h0, "CTRL after clearing HALT");
    wait_status(32'h0, 10, "running");
    if (halt_active || table_select) begin
      fail("halt still active");
    end
    expect_error(1'b1, ADDR_BEAM_VAR, 32'h5555, WORD, "config write while running");
    expect_error(1'b1, ADDR_THRESH0, 32'h5555, WORD, "threshold write while running");
    expect_error(1'b1, entry_addr(0, 3, 0), 32'h5555, WORD, "staging write while running");
    expect_error(1'b1, entry_addr(2, 3, 3), 32'h5555, WORD, "table write while running");
    expect_error(1'b0, entry_addr(1, 3, 0), 32'h0, WORD, "table read while running");
    expect_error(1'b1, ADDR_CTRL, 32'h3, WORD, "COMMIT while running");
    expect_read(ADDR_CTRL, 32'h0, "CTRL after a refused COMMIT");
    expect_read(ADDR_VTX_DROP, 32'h0, "counter read while running");
    check_config("config after refused writes");
    check_shadows("shadows after a refused COMMIT");
    compare_tables("tables after refused writes");

    // halt waits for busy
    busy = 1'b1;
    expect_write(ADDR_CTRL, 32'h1, "set HALT");
    hclk_cycles(30);
    expect_read(ADDR_STATUS, 32'h0, "HALTED while busy");
    if (!halt_active || table_select) begin
      fail("halt_active or table_select wrong while busy");
    end
    expect_error(1'b1, ADDR_BEAM_VAR, 32'h5555, WORD, "config write while busy");
    expect_error(1'b1, ADDR_CTRL, 32'h3, WORD, "COMMIT while busy");
    expect_error(1'b0, entry_addr(3, 0, 0), 32'h0, WORD, "table read while busy");
    @(posedge clk);
    #100;
    busy = 1'b0;
    hclk_cycles(1);
    wait_status(32'h1, 10, "halted once idle");

    // COMMIT with HALT cleared in the same write
    write_config(16'h0042, 18'h00100, 18'h00200, 18'h00300);
    commit(1'b0);
    expect_read(ADDR_CTRL, 32'h0, "CTRL after COMMIT and resume");
    wait_status(32'h0, 10, "running after COMMIT and resume");
    expect_write(ADDR_CTRL, 32'h1, "halt again");
    wait_status(32'h1, 10, "halted again");

    // tables
    for (int table_id = 0; table_id < 4; table_id++) begin
      for (int step = 0; step < 6; step++) begin
        int entry;
        entry = (step == 0) ? 0 : (step == 1) ? 255 : int'($urandom % 256);
        write_entry(table_id, entry, random_entry(table_id));
        read_entry(table_id, entry);
      end
    end
    compare_tables("after table writes");

    // staging words are shared, so an entry takes whatever is staged at its positions; the last
    // word of a beamspot entry (CAFE0001) is not a staging word and leaves position 1 as it was
    stage_entry(2, 17, 128'h0);
    write_entry(0, 17, 128'h0000_0000_0000_0000_CAFE_0001_CAFE_0002);
    expect_write(entry_addr(2, 17, 3), 32'h1234_5678, "likelihood last word");
    model[2 * 256 + 17] = 128'h1234_5678_0000_0000_0000_0000_CAFE_0002;
    read_entry(2, 17);

    // pipelined mix: staging with no wait state, the last word, reads and registers
    list_clear();
    list_add(1'b1, entry_addr(3, 9, 0), 32'h0900_0000);
    list_add(1'b1, entry_addr(3, 9, 1), 32'h0900_0001);
    list_add(1'b1, entry_addr(3, 9, 2), 32'h0900_0002);
    list_add(1'b1, entry_addr(3, 9, 3), 32'h0900_0003);
    list_add(1'b0, entry_addr(3, 9, 2), 32'd0);
    list_add(1'b0, ADDR_ID, 32'd0);
    list_add(1'b1, entry_addr(1, 9, 0), 32'h1900_0000);
    list_add(1'b1, entry_addr(1, 9, 1), 32'h1900_0001);
    list_add(1'b0, entry_addr(1, 9, 1), 32'd0);
    list_add(1'b0, ADDR_CTRL, 32'd0);
    run_bus();
    model[3 * 256 + 9] = 128'h0900_0003_0900_0002_0900_0001_0900_0000;
    model[1 * 256 + 9] = {64'd0, 64'h1900_0001_1900_0000};
    for (int item = 0; item < 10; item++) begin
      if (got_error[item] || got_abandoned[item]) begin
        fail($sformatf("pipelined transfer %0d refused", item));
      end
    end
    if (got_waits[0] != 0 || got_waits[1] != 0 || got_waits[2] != 0 || got_waits[6] != 0) begin
      fail("staging write had wait states");
    end
    if (got_waits[3] < 4 || got_waits[4] < 4) begin
      fail("table access without the handshake's wait states");
    end
    if (got_rdata[4] !== 32'h0900_0002 || got_rdata[5] !== 32'h4D49_5054
        || got_rdata[8] !== 32'h1900_0001 || got_rdata[9] !== 32'h1) begin
      fail("pipelined reads returned wrong data");
    end
    compare_tables("after the pipelined mix");

    // counters
    counts[0] = 3;
    counts[1] = 7;
    counts[2] = 11;
    counts[3] = 13;
    for (int which = 0; which < 4; which++) begin
      pulse(which, counts[which]);
    end
    hclk_cycles(1);
    for (int which = 0; which < 4; which++) begin
      expect_read(ADDR_VTX_DROP + 16'(4 * which), 32'(counts[which]), "counter");
    end
    @(posedge clk);
    #100;
    vtx_drop = 1'b1;
    repeat (65536 + 2) @(posedge clk);
    #100;
    vtx_drop = 1'b0;
    hclk_cycles(1);
    expect_read(ADDR_VTX_DROP, 32'(counts[0] + 2), "VTX_DROP after wrapping");

    // rst_n alone clears the counters and keeps the shadows and tables
    fork
      clk_reset(3);
      hclk_cycles(3);
    join
    recover("after rst_n");
    for (int which = 0; which < 4; which++) begin
      expect_read(ADDR_VTX_DROP + 16'(4 * which), 32'h0, "counter after rst_n");
    end
    check_shadows("after rst_n");
    check_config("after rst_n");
    compare_tables("after rst_n");

    // CLK_RESET clears within four hclk cycles of the release when nothing is in progress
    for (int length = 1; length <= 8; length++) begin
      hclk_cycles(1);
      fork
        clk_reset(length);
        hclk_cycles(1);
      join
      hclk_cycles(4);
      expect_read(ADDR_STATUS, 32'h1, "STATUS four hclk cycles after rst_n");
    end

    // rst_n during table writes and reads at every phase, down to one clk cycle
    // The transfer starts about 17 clk cycles in, so the first offsets reset clk just before it.
    for (int length = 1; length <= 4; length = length * 2) begin
      for (int clk_offset = 0; clk_offset < 72; clk_offset++) begin
        write_under_clk_reset(clk_offset % 4, int'($urandom % 256), clk_offset, length);
      end
    end
    compare_tables("after writes under rst_n");
    $display("writes under rst_n: %0d OKAY, %0d ERROR after the write, %0d ERROR without it",
             outcome[0], outcome[1], outcome[2]);
    $display("cycles with the reset flag seen early in a wait: %0d", early_flags);

    for (int length = 1; length <= 4; length = length * 3) begin
      for (int clk_offset = 0; clk_offset < 72; clk_offset++) begin
        read_under_clk_reset(clk_offset % 4, int'($urandom % 256), clk_offset % 2, clk_offset,
                             length);
      end
    end

    // a one-cycle rst_n at each phase of a write, placed by clk cycles from the write's start
    for (int clk_offset = 0; clk_offset < 40; clk_offset++) begin
      int table_id;
      int entry;
      logic [127:0] value;
      table_id = clk_offset % 4;
      entry = int'($urandom % 256);
      value = random_entry(table_id);
      stage_entry(table_id, entry, value);
      scenario_count++;
      reset_edge_time = 0;
      fork
        bus_single(1'b1, entry_addr(table_id, entry, words_of(table_id) - 1),
                   value[32 * (words_of(table_id) - 1) +: 32], WORD);
        begin
          repeat (clk_offset) @(posedge clk);
          #100;
          rst_n = 1'b0;
          @(posedge clk);
          #100;
          rst_n = 1'b1;
        end
      join
      if (!got_error[0] && mem_entry(table_id, entry) !== value) begin
        fail($sformatf("OKAY write with a one-cycle rst_n at %0d not performed", clk_offset));
      end
      if (got_error[0] && mem_entry(table_id, entry) === value
          && write_time[table_id * 256 + entry] > reset_edge_time) begin
        fail($sformatf("ERROR write with a one-cycle rst_n at %0d performed after it", clk_offset));
      end
      model[table_id * 256 + entry] = mem_entry(table_id, entry);
      recover("after a one-cycle rst_n");
    end
    compare_tables("after one-cycle resets");

    // commit under rst_n
    for (int clk_offset = 0; clk_offset < 72; clk_offset++) begin
      commit_under_clk_reset(clk_offset, 1 + clk_offset % 3);
    end

    // counter read under rst_n
    for (int clk_offset = 0; clk_offset < 32; clk_offset++) begin
      pulse(3, 5);
      scenario_count++;
      fork
        begin
          hclk_cycles(1);
          bus_single(1'b0, ADDR_EVT_DONE, 32'd0, WORD);
        end
        begin
          repeat (clk_offset) @(posedge clk);
          clk_reset(1 + clk_offset % 2);
        end
      join
      if (!got_error[0] && got_rdata[0] !== 32'd5 && got_rdata[0] !== 32'd0) begin
        fail($sformatf("counter read under rst_n returned %h", got_rdata[0]));
      end
      recover("after a counter read under rst_n");
    end

    // while clk is held in reset, everything that needs it is refused at once
    fork
      clk_reset(400);
      begin
        hclk_cycles(8);
        expect_error(1'b0, entry_addr(2, 5, 1), 32'd0, WORD, "table read in clk reset");
        expect_waits(0, 0, "table read in clk reset");
        expect_error(1'b0, ADDR_CONE_DROP, 32'd0, WORD, "counter read in clk reset");
        expect_error(1'b1, ADDR_CTRL, 32'h3, WORD, "COMMIT in clk reset");
        expect_error(1'b1, ADDR_THRESH0, 32'h1, WORD, "config write in clk reset");
        expect_error(1'b1, entry_addr(0, 5, 0), 32'h1, WORD, "staging write in clk reset");
        expect_read(ADDR_STATUS, 32'h2, "STATUS in clk reset");
        expect_read(ADDR_ID, 32'h4D49_5054, "ID in clk reset");
      end
    join
    recover("after a long rst_n");
    compare_tables("after a long rst_n");
    check_shadows("after a long rst_n");

    // a transfer in the first hclk cycle after rst_n
    for (int length = 1; length <= 6; length++) begin
      scenario_count++;
      hclk_cycles(1);
      clk_reset(length);
      @(posedge hclk);
      #DRIVE;
      bus_single(1'b0, entry_addr(length % 4, length, 0), 32'd0, WORD);
      if (!got_error[0] && got_rdata[0] !== model[(length % 4) * 256 + length][31:0]) begin
        fail("table read in the first cycle after rst_n returned wrong data");
      end
      recover("after a read in the first cycle after rst_n");
      read_entry(length % 4, length);
    end
    compare_tables("after resets of clk");
    check_shadows("after resets of clk");

    // hresetn alone during each kind of transfer
    for (int kind = 0; kind < 4; kind++) begin
      for (int hclk_offset = 0; hclk_offset < 14; hclk_offset++) begin
        transfer_under_bus_reset(kind, (kind + hclk_offset) % 4, int'($urandom % 256),
                                 hclk_offset, 1 + hclk_offset % 3);
      end
    end
    compare_tables("after resets of hclk");

    // hresetn at every hclk cycle of a table write, with junk on HWDATA from the reset on
    for (int length = 1; length <= 2; length++) begin
      for (int table_id = 0; table_id < 4; table_id++) begin
        for (int hclk_offset = 1; hclk_offset <= 13; hclk_offset++) begin
          write_under_bus_reset(table_id, int'($urandom % 256), hclk_offset, length);
        end
      end
    end
    compare_tables("after writes under hresetn");
    $display("writes under hresetn: %0d raised and performed, %0d not raised", bus_reset_outcome[1],
             bus_reset_outcome[0]);

    // both resets at once, overlapping a table write
    for (int step = 0; step < 24; step++) begin
      int           table_id;
      int           entry;
      logic [127:0] old_value;
      logic [127:0] value;
      scenario_count++;
      table_id = step % 4;
      entry = int'($urandom % 256);
      old_value = model[table_id * 256 + entry];
      value = random_entry(table_id);
      stage_entry(table_id, entry, value);
      list_clear();
      list_add(1'b1, entry_addr(table_id, entry, words_of(table_id) - 1),
               value[32 * (words_of(table_id) - 1) +: 32]);
      fork
        run_bus();
        begin
          hclk_cycles(1 + step % 6);
          hresetn = 1'b0;
          hclk_cycles(1);
        end
        begin
          repeat (step) @(posedge clk);
          clk_reset(1 + step % 5);
        end
      join
      hclk_cycles(step % 3);
      hresetn = 1'b1;
      config_beam_var = 16'd0;
      for (int index = 0; index < 3; index++) begin
        config_threshold[index] = 18'd0;
      end
      hclk_cycles(2);
      wait_status(32'h1, 20, "after both resets");
      if (mem_entry(table_id, entry) !== old_value && mem_entry(table_id, entry) !== value) begin
        fail("write under both resets left a mixed entry");
      end
      model[table_id * 256 + entry] = mem_entry(table_id, entry);
      read_entry(table_id, entry);
    end
    compare_tables("after both resets");
    check_config("after both resets");

    // both tables and shadows survived everything
    for (int table_id = 0; table_id < 4; table_id++) begin
      read_entry(table_id, 0);
      read_entry(table_id, 255);
    end
    check_shadows("at the end");

    hclk_cycles(4);
    $display("transfers %0d (OKAY %0d, ERROR %0d), reset scenarios %0d, macro writes %0d",
             transfers, okay_count, error_count, scenario_count, total_writes);
    if (failures == 0) begin
      $display("AHB UNIT PASS");
    end else begin
      $display("AHB UNIT FAIL (%0d failures)", failures);
    end
    $finish;
  end

endmodule
