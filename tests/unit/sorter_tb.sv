`timescale 1ns / 1ps

module sorter_tb;

  parameter int CONE_TRACKS = 16;

  localparam int ORDER_BITS = 4 * CONE_TRACKS;
  localparam int STIM_LINES = 8192;
  localparam int RESULT_LINES = 1024;
  localparam int FIELD_BITS = 1 + 3 + 3 + 18 + ORDER_BITS + 1;

  logic clk = 1'b0;
  logic rst = 1'b0;
  logic en = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] info = '0;
  logic [19:0] key_even = '0;
  logic [19:0] key_odd = '0;
  logic [17:0] threshold [3];

  always #0.5 clk = ~clk;

  // units in the order of the datapath
  logic                  sort_valid;
  logic                  sort_last;
  logic [2:0]            sort_cone;
  logic [19:0]           sort_key0;
  logic [19:0]           sort_key1;
  logic [19:0]           sort_key2;
  logic [ORDER_BITS-1:0] sort_order;
  logic                  sort_busy;
  logic                  comb_valid;
  logic                  comb_last;
  logic [2:0]            comb_cone;
  logic                  comb_empty;
  logic [2:0]            comb_pass;
  logic [17:0]           comb_sum;
  logic [ORDER_BITS-1:0] comb_order;
  logic                  comb_busy;
  logic                  res_valid;
  logic                  res_empty;
  logic [2:0]            res_cone;
  logic [2:0]            res_pass;
  logic [17:0]           res_sum;
  logic [ORDER_BITS-1:0] res_order;
  logic                  event_done;
  logic                  result_busy;

  sorter #(.CONE_TRACKS(CONE_TRACKS)) u_sorter (
    .clk              (clk),
    .rst              (rst),
    .en               (en),
    .scan_en          (scan_en),
    .in_info          (info),
    .key_even         (key_even),
    .key_odd          (key_odd),
    .out_valid        (sort_valid),
    .out_last_of_event(sort_last),
    .out_cone         (sort_cone),
    .out_key0         (sort_key0),
    .out_key1         (sort_key1),
    .out_key2         (sort_key2),
    .out_order        (sort_order),
    .busy             (sort_busy)
  );

  combiner #(.CONE_TRACKS(CONE_TRACKS)) u_combiner (
    .clk              (clk),
    .rst              (rst),
    .en               (en),
    .scan_en          (scan_en),
    .in_valid         (sort_valid),
    .in_last_of_event (sort_last),
    .in_cone          (sort_cone),
    .in_key0          (sort_key0),
    .in_key1          (sort_key1),
    .in_key2          (sort_key2),
    .in_order         (sort_order),
    .threshold0       (threshold[0]),
    .threshold1       (threshold[1]),
    .threshold2       (threshold[2]),
    .out_valid        (comb_valid),
    .out_last_of_event(comb_last),
    .out_cone         (comb_cone),
    .out_empty        (comb_empty),
    .out_pass         (comb_pass),
    .out_sum          (comb_sum),
    .out_order        (comb_order),
    .busy             (comb_busy)
  );

  result_out #(.CONE_TRACKS(CONE_TRACKS)) u_result (
    .clk             (clk),
    .rst             (rst),
    .en              (en),
    .scan_en         (scan_en),
    .in_valid        (comb_valid),
    .in_last_of_event(comb_last),
    .in_cone         (comb_cone),
    .in_empty        (comb_empty),
    .in_pass         (comb_pass),
    .in_sum          (comb_sum),
    .in_order        (comb_order),
    .res_valid       (res_valid),
    .res_empty       (res_empty),
    .res_cone        (res_cone),
    .res_pass        (res_pass),
    .res_sum         (res_sum),
    .res_order       (res_order),
    .event_done      (event_done),
    .busy            (result_busy)
  );

  // case files
  byte         stim_kind [STIM_LINES];
  logic [19:0] stim_value [STIM_LINES][3];
  int          stim_count = 0;
  int          result_edge [RESULT_LINES];
  logic [FIELD_BITS-1:0] result_fields [RESULT_LINES];
  int          result_count = 0;
  int          window_low [RESULT_LINES];
  int          window_high [RESULT_LINES];
  int          window_count = 0;
  string       case_path;

  task automatic read_cases();
    int file;
    int fields;
    string line;
    byte kind;
    int a;
    int b;
    int c;
    int d;
    int g;
    logic [19:0] x;
    logic [19:0] y;
    logic [19:0] z;
    logic [63:0] order;

    file = $fopen({case_path, "/stim.txt"}, "r");
    if (file == 0)
      $fatal(1, "BENCH FAIL cannot open %s/stim.txt", case_path);
    while ($fgets(line, file) > 0) begin
      if (line.len() < 2 || line[0] == "#")
        continue;
      kind = line[0];
      x = '0;
      y = '0;
      z = '0;
      if (kind == "K" || kind == "T")
        fields = $sscanf(line, "%c %h %h %h", kind, x, y, z);
      else
        fields = $sscanf(line, "%c %d", kind, x);
      if (fields < 2)
        $fatal(1, "BENCH FAIL bad stim line: %s", line);
      stim_kind[stim_count] = kind;
      stim_value[stim_count][0] = x;
      stim_value[stim_count][1] = y;
      stim_value[stim_count][2] = z;
      stim_count++;
    end
    $fclose(file);

    file = $fopen({case_path, "/expect.txt"}, "r");
    if (file == 0)
      $fatal(1, "BENCH FAIL cannot open %s/expect.txt", case_path);
    while ($fgets(line, file) > 0) begin
      if (line.len() < 2 || line[0] == "#")
        continue;
      if (line[0] == "R") begin
        fields = $sscanf(line, "R %d %d %d %d %h %h %d", a, b, c, d, x, order, g);
        if (fields != 7)
          $fatal(1, "BENCH FAIL bad expect line: %s", line);
        result_edge[result_count] = a;
        result_fields[result_count] = {b[0], c[2:0], d[2:0], x[17:0], order[ORDER_BITS-1:0], g[0]};
        result_count++;
      end else if (line[0] == "B") begin
        fields = $sscanf(line, "B %d %d", a, b);
        if (fields != 2)
          $fatal(1, "BENCH FAIL bad expect line: %s", line);
        window_low[window_count] = a;
        window_high[window_count] = b;
        window_count++;
      end
    end
    $fclose(file);

    if (stim_count == 0 || result_count == 0)
      $fatal(1, "BENCH FAIL empty case %s", case_path);
  endtask

  // idle = N leaves one idle cycle in N, and 0 draws them at random
  int idle = 16;
  int cycle = 0;

  function automatic logic idle_cycle();
    if (idle == 0)
      return ($urandom % 3) == 0;
    return (cycle % idle) == idle - 1;
  endfunction

  // lanes as seen by the sorter, driven at the falling edge to keep clear of the gated clocks
  int index;

  initial begin
    int seed;

    if (!$value$plusargs("case=%s", case_path))
      case_path = "tests/cases/sorter/ct16";
    void'($value$plusargs("idle=%d", idle));
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    threshold[0] = '0;
    threshold[1] = '0;
    threshold[2] = '0;
    read_cases();

    index = 0;
    @(negedge clk);
    while (index < stim_count) begin
      case (stim_kind[index])
        "T": begin
          threshold[0] = stim_value[index][0][17:0];
          threshold[1] = stim_value[index][1][17:0];
          threshold[2] = stim_value[index][2][17:0];
          index++;
        end
        "X": begin
          en = 1'b0;
          rst = 1'b1;
          repeat (int'(stim_value[index][0])) begin
            @(negedge clk);
            info = '0;
            cycle++;
          end
          rst = 1'b0;
          index++;
        end
        "K": begin
          en = !idle_cycle();
          @(negedge clk);
          if (en) begin
            info = stim_value[index][0][7:0];
            key_even = stim_value[index][1];
            key_odd = stim_value[index][2];
            index++;
          end
          cycle++;
        end
        default: $fatal(1, "BENCH FAIL unknown command %c", stim_kind[index]);
      endcase
    end
    en = 1'b0;
    repeat (20)
      @(negedge clk);
    finish_run();
  end

  // enabled edges
  int   edge_count = 0;
  logic enabled_before = 1'b0;
  logic post_reset = 1'b0;
  logic checking = 1'b0;

  always @(posedge clk) begin
    enabled_before <= en;
    if (en === 1'b1) begin
      edge_count <= edge_count + 1;
      post_reset <= 1'b0;
    end
    if (rst === 1'b1) begin
      post_reset <= 1'b1;
      checking <= 1'b1;
    end
  end

  // result port
  int errors = 0;
  int checked = 0;
  int result_index = 0;
  int window_index = 0;
  logic [FIELD_BITS-2:0] held = 'x;

  task automatic fail(string message);
    errors++;
    if (errors <= 10)
      $display("ERROR %0t ns edge %0d: %s", $time, edge_count, message);
  endtask

  always @(negedge clk) begin
    logic [FIELD_BITS-1:0] seen;
    logic [FIELD_BITS-1:0] expected;
    logic        busy_expected;

    seen = {res_empty, res_cone, res_pass, res_sum, res_order, event_done};
    if (checking) begin
      if ((^{res_valid, event_done, sort_busy, comb_busy, result_busy}) === 1'bx)
        fail("strobe or busy unknown");

      if (res_valid === 1'b1) begin
        if (!enabled_before)
          fail("res_valid loaded at an edge with en low");
        if (result_index >= result_count) begin
          fail("extra result");
        end else begin
          if (result_edge[result_index] != edge_count)
            fail($sformatf("result %0d at edge %0d, expected at %0d", result_index, edge_count,
                           result_edge[result_index]));
          expected = result_fields[result_index];
          if (seen !== expected)
            fail($sformatf("result %0d: empty cone pass sum order done %b %0d %b %05h %h %b, expected %b %0d %b %05h %h %b",
                           result_index, seen[FIELD_BITS-1], seen[FIELD_BITS-2 -: 3], seen[FIELD_BITS-5 -: 3],
                           seen[FIELD_BITS-8 -: 18], seen[ORDER_BITS:1], seen[0],
                           expected[FIELD_BITS-1], expected[FIELD_BITS-2 -: 3], expected[FIELD_BITS-5 -: 3],
                           expected[FIELD_BITS-8 -: 18], expected[ORDER_BITS:1], expected[0]));
          result_index++;
          checked++;
        end
      end else begin
        if (event_done !== 1'b0)
          fail("event_done without res_valid");
        if (seen[FIELD_BITS-1:1] !== held)
          fail("result ports changed without res_valid");
        if (result_index < result_count && result_edge[result_index] <= edge_count)
          fail($sformatf("result %0d missing at edge %0d", result_index, result_edge[result_index]));
      end

      while (window_index < window_count && window_high[window_index] < edge_count)
        window_index++;
      busy_expected = !post_reset && window_index < window_count
                      && window_low[window_index] <= edge_count;
      if ((sort_busy | comb_busy | result_busy) !== busy_expected)
        fail($sformatf("busy %b, expected %b", sort_busy | comb_busy | result_busy, busy_expected));
    end
    held = seen[FIELD_BITS-1:1];
  end

  task automatic finish_run();
    if (result_index != result_count)
      fail($sformatf("%0d of %0d results seen", result_index, result_count));
    $display("%0d results checked over %0d enabled edges and %0d cycles, CONE_TRACKS %0d, idle %0d",
             checked, edge_count, cycle, CONE_TRACKS, idle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  initial begin
    #1000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
