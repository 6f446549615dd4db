`timescale 1ns / 1ps

module lane_tb;

  localparam int STAGES = 14;

  logic         clk = 1'b0;
  logic         rst = 1'b0;
  logic         en = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   in_info = '0;
  logic         in_valid = 1'b0;
  logic [127:0] in_track = '0;
  logic         in_sign_phi = 1'b0;
  logic         in_sign_tanl = 1'b0;
  logic         in_set = 1'b0;
  logic [15:0]  z_pv0 = '0;
  logic [15:0]  z_pv1 = '0;
  logic [15:0]  zvar0 = '0;
  logic [15:0]  zvar1 = '0;
  logic [15:0]  beam_var = '0;
  logic         table_select = 1'b0;
  logic         bs_ce = 1'b0;
  logic         lr_ce = 1'b0;
  logic         table_we = 1'b0;
  logic [7:0]   table_addr = '0;
  logic [127:0] table_wdata = '0;
  logic [63:0]  bs_rdata;
  logic [127:0] lr_rdata;
  logic [7:0]   out_info;
  logic [19:0]  out_key;
  logic         busy;

  always #0.5 clk = ~clk;

  lane dut (
    .clk         (clk),
    .rst         (rst),
    .en          (en),
    .scan_en     (scan_en),
    .in_info     (in_info),
    .in_valid    (in_valid),
    .in_track    (in_track),
    .in_sign_phi (in_sign_phi),
    .in_sign_tanl(in_sign_tanl),
    .in_set      (in_set),
    .z_pv0       (z_pv0),
    .z_pv1       (z_pv1),
    .zvar0       (zvar0),
    .zvar1       (zvar1),
    .beam_var    (beam_var),
    .table_select(table_select),
    .bs_ce       (bs_ce),
    .lr_ce       (lr_ce),
    .table_we    (table_we),
    .table_addr  (table_addr),
    .table_wdata (table_wdata),
    .bs_rdata    (bs_rdata),
    .lr_rdata    (lr_rdata),
    .out_info    (out_info),
    .out_key     (out_key),
    .busy        (busy)
  );

  // expected content of each stage register
  typedef struct packed {
    logic        known;
    logic        active;
    logic [6:0]  info;
    logic [19:0] key;
  } entry_t;

  entry_t       stage [STAGES+1];
  entry_t       presented;
  entry_t       last;
  logic [63:0]  beamspot_mirror [256];
  logic [127:0] likelihood_mirror [256];

  int errors = 0;
  int keys_checked = 0;
  int words_lost = 0;
  int cycles = 0;
  int idle_mode = 0;
  int reset_word = 1500;
  int word_limit = 0;
  int words = 0;
  int bs_idle_once = 0;
  int bs_idle_more = 0;
  int lr_idle_once = 0;
  int lr_idle_more = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR cycle %0d: %s", cycles, message);
    end
  endtask

  function automatic entry_t bubble();
    entry_t word;
    word.known = 1'b1;
    word.active = 1'b0;
    word.info = '0;
    word.key = '0;
    return word;
  endfunction

  // idle patterns in turn, 64 cycles each: none, 1 in 16, 1 in 4 at random, and
  // runs of two to six idle cycles
  int idle_left = 0;

  function automatic logic next_enable();
    idle_mode = (cycles / 64) % 4;
    if (idle_left > 0) begin
      idle_left--;
      return 1'b0;
    end
    case (idle_mode)
      0: return 1'b1;
      1: return cycles % 16 != 15;
      2: return $urandom_range(3) != 0;
      default: begin
        if ($urandom_range(5) == 0) begin
          idle_left = $urandom_range(5, 1);
          return 1'b0;
        end
        return 1'b1;
      end
    endcase
  endfunction

  // idle edges right after a lane read of each table, counted for the report
  logic bs_read_done;
  logic lr_read_done;
  int   bs_idle_run;
  int   lr_idle_run;

  int idle_edges = 0;

  always @(posedge clk) begin
    if (!en) idle_edges++;
    if (bs_read_done && !en) bs_idle_once++;
    if (lr_read_done && !en) lr_idle_once++;
    bs_idle_run = en ? 0 : ((bs_read_done || bs_idle_run > 0) ? bs_idle_run + 1 : 0);
    lr_idle_run = en ? 0 : ((lr_read_done || lr_idle_run > 0) ? lr_idle_run + 1 : 0);
    if (bs_idle_run == 2) bs_idle_more++;
    if (lr_idle_run == 2) lr_idle_more++;
    bs_read_done <= dut.u_bs_table.u_ram.ce_in === 1'b1 && !table_select;
    lr_read_done <= dut.u_lr_table.u_ram.ce_in === 1'b1 && !table_select;
  end

  task automatic check_outputs();
    logic   any_active;
    entry_t word;
    any_active = 1'b0;
    for (int index = 1; index <= STAGES; index++) begin
      word = stage[index];
      any_active |= word.active;
    end
    if (busy !== any_active) begin
      fail($sformatf("busy %b, expected %b", busy, any_active));
    end
    word = stage[STAGES];
    if (out_info[7] !== word.active) begin
      fail($sformatf("out_info[7] %b, expected %b", out_info[7], word.active));
    end
    if (word.known) begin
      if (out_info[6:0] !== word.info) begin
        fail($sformatf("out_info %h, expected %h", out_info[6:0], word.info));
      end
      if (out_key !== word.key) begin
        fail($sformatf("out_key %h, expected %h", out_key, word.key));
      end
    end
  endtask

  // one clock cycle; the model follows the edge, and the outputs are checked after it
  logic taken;

  task automatic next_cycle(input logic enable);
    en = enable;
    @(posedge clk);
    #0.5;
    cycles++;
    if (rst) begin
      for (int index = 1; index <= STAGES; index++) begin
        last = stage[index];
        if (last.known && last.active) words_lost++;
        last.known = 1'b0;
        last.active = 1'b0;
        stage[index] = last;
      end
      if (enable && presented.active) words_lost++;
      taken = taken | enable;
    end else if (enable) begin
      last = stage[STAGES];
      if (last.known && last.active && last.key[19]) keys_checked++;
      for (int index = STAGES; index > 1; index--) begin
        stage[index] = stage[index-1];
      end
      stage[1] = presented;
      taken = 1'b1;
    end
    check_outputs();
  endtask

  // the replay's input register loads a new word at every enabled edge
  task automatic present(input entry_t word, input logic valid, input logic operand_set,
                         input logic sign_phi, input logic sign_tanl,
                         input logic [127:0] track);
    while (!taken) begin
      next_cycle(next_enable());
    end
    presented = word;
    in_info = {word.active, word.info};
    in_valid = valid;
    in_set = operand_set;
    in_sign_phi = sign_phi;
    in_sign_tanl = sign_tanl;
    in_track = track;
    taken = 1'b0;
  endtask

  task automatic present_bubble();
    present(bubble(), 1'b0, 1'b0, 1'b0, 1'b0, {4{$urandom}});
  endtask

  task automatic drain();
    for (int count = 0; count <= STAGES; count++) begin
      present_bubble();
    end
    while (!taken) begin
      next_cycle(next_enable());
    end
  endtask

  // table port: one access a cycle, read data checked in the cycle after
  task automatic table_access(input logic beamspot, input logic write, input logic [7:0] addr,
                              input logic [127:0] data);
    table_select = 1'b1;
    bs_ce = beamspot;
    lr_ce = ~beamspot;
    table_we = write;
    table_addr = addr;
    // a beamspot entry is bits 31:0 and 127:96 of the table data; the bits between carry noise
    table_wdata = beamspot ? {data[63:32], $urandom, $urandom, data[31:0]} : data;
    next_cycle(next_enable());
    bs_ce = 1'b0;
    lr_ce = 1'b0;
    table_we = 1'b0;
    table_wdata = {4{$urandom}};
    if (!write && beamspot && bs_rdata !== beamspot_mirror[addr]) begin
      fail($sformatf("beamspot %h reads %h, expected %h", addr, bs_rdata, beamspot_mirror[addr]));
    end
    if (!write && !beamspot && lr_rdata !== likelihood_mirror[addr]) begin
      fail($sformatf("likelihood %h reads %h, expected %h", addr, lr_rdata,
                     likelihood_mirror[addr]));
    end
  endtask

  // table writes of one run of B and L lines, then a read-back of each
  logic [7:0]   pending_addr [$];
  logic         pending_beamspot [$];

  task automatic flush_tables();
    if (pending_addr.size() == 0) begin
      return;
    end
    for (int index = 0; index < pending_addr.size(); index++) begin
      table_access(pending_beamspot[index], 1'b0, pending_addr[index], '0);
    end
    pending_addr.delete();
    pending_beamspot.delete();
    table_select = 1'b0;
  endtask

  initial begin
    string       case_dir;
    string       line;
    int          file;
    int          code;
    byte         command;
    int          valid;
    int          operand_set;
    int          sign_phi;
    int          sign_tanl;
    logic [7:0]  info;
    logic [127:0] track;
    logic [19:0] key;
    logic [7:0]  addr;
    logic [127:0] data;
    logic [15:0] operand [5];
    entry_t      word;
    int          seed;

    if (!$value$plusargs("case=%s", case_dir)) case_dir = "tests/cases/lane";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    void'($value$plusargs("reset_word=%d", reset_word));
    void'($value$plusargs("words=%d", word_limit));

    file = $fopen({case_dir, "/stream.txt"}, "r");
    if (file == 0) begin
      $display("ERROR cannot open %s/stream.txt", case_dir);
      $display("BENCH FAIL");
      $finish;
    end
    code = $fgets(line, file);

    for (int index = 0; index <= STAGES; index++) begin
      stage[index] = bubble();
    end
    presented = bubble();
    taken = 1'b0;

    // reset with the link idle, so only the forced clock gates let it in
    rst = 1'b1;
    repeat (3) next_cycle(1'b0);
    rst = 1'b0;

    forever begin
      code = $fscanf(file, " %c", command);
      if (code != 1 || (word_limit > 0 && words >= word_limit)) break;
      if (command != "B" && command != "L") begin
        flush_tables();
      end
      case (command)
        "B", "L": begin
          code = $fscanf(file, "%h %h", addr, data);
          if (table_select == 1'b0) drain();
          if (command == "B") beamspot_mirror[addr] = data[63:0];
          else likelihood_mirror[addr] = data;
          table_access(command == "B", 1'b1, addr, data);
          pending_addr.push_back(addr);
          pending_beamspot.push_back(command == "B");
        end
        "S": begin
          code = $fscanf(file, "%h %h %h %h %h", operand[0], operand[1], operand[2], operand[3],
                         operand[4]);
          drain();
          z_pv0 = operand[0];
          z_pv1 = operand[1];
          zvar0 = operand[2];
          zvar1 = operand[3];
          beam_var = operand[4];
        end
        "W": begin
          code = $fscanf(file, "%d %d %d %d %h %h %h", valid, operand_set, sign_phi, sign_tanl,
                         info, track, key);
          word.known = 1'b1;
          word.active = info[7];
          word.info = info[6:0];
          word.key = key;
          present(word, valid[0], operand_set[0], sign_phi[0], sign_tanl[0], track);
          words++;
          // reset in mid-traffic
          if (words == reset_word) begin
            rst = 1'b1;
            next_cycle(1'b1);
            next_cycle(1'b0);
            rst = 1'b0;
          end
        end
        default: begin
          fail($sformatf("unknown command %c", command));
        end
      endcase
    end
    flush_tables();
    drain();
    $fclose(file);

    $display("%0d words, %0d keys checked, %0d lost to the reset, %0d cycles", words,
             keys_checked, words_lost, cycles);
    $display("%0d idle edges, after a beamspot read %0d (%0d of them runs of two or more),",
             idle_edges, bs_idle_once, bs_idle_more);
    $display("after a likelihood read %0d (%0d of them runs of two or more)", lr_idle_once,
             lr_idle_more);
    if (keys_checked == 0 || bs_idle_once == 0 || bs_idle_more == 0 || lr_idle_once == 0
        || lr_idle_more == 0) begin
      fail("a case was not reached");
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #2000000;
    $display("ERROR watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
