module melaleuca_ipt_bench #(
  parameter int CONE_TRACKS = 16
) (
  output logic                     clk,
  output logic                     rst_n,
  output logic                     hclk,
  output logic                     hresetn,
  output logic                     trk_valid,
  output logic                     trk_header,
  output logic                     trk_last,
  output logic [127:0]             trk_data,
  input  logic                     trk_ovf_event,
  input  logic                     trk_ovf_cone,
  output logic                     vtx_valid,
  output logic [15:0]              vtx_z,
  output logic [15:0]              vtx_zvar,
  output logic [7:0]               vtx_tag,
  input  logic                     res_valid,
  input  logic                     res_empty,
  input  logic [2:0]               res_cone,
  input  logic [2:0]               res_pass,
  input  logic [17:0]              res_sum,
  input  logic [4*CONE_TRACKS-1:0] res_order,
  output logic                     ahb_sel,
  output logic [15:0]              ahb_addr,
  output logic [1:0]               ahb_trans,
  output logic                     ahb_write,
  output logic [2:0]               ahb_size,
  output logic [2:0]               ahb_burst,
  output logic [3:0]               ahb_prot,
  output logic [31:0]              ahb_wdata,
  output logic                     ahb_ready,
  input  logic                     ahb_readyout,
  input  logic [31:0]              ahb_rdata,
  input  logic                     ahb_resp,
  output logic                     scan_en,
  output logic                     scan_mode,
  output logic [15:0]              scan_in
);

  localparam int WORDS_PER_CONE = (CONE_TRACKS + 1) / 2;
  localparam int REPLAY_WORDS = 8 * WORDS_PER_CONE;
  localparam int LATENCY = 4 + (REPLAY_WORDS - 1) + 14 + 5 + 2 + 1;
  localparam int ORDER_BITS = 4 * CONE_TRACKS;
  localparam int MAX_LINES = 16384;
  localparam int MAX_VERTICES = 4096;
  localparam int MAX_ERRORS = 20;
  localparam real HCLK_PERIOD = 4.0;
  localparam int AHB_WAIT_LIMIT = 64;
  localparam int POLL_LIMIT = 2000;
  localparam real WATCHDOG_NS = 50000.0;

  localparam int RESP_OKAY = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_RESET = 2;

  localparam logic [1:0] TRANS_IDLE = 2'b00;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [2:0] SIZE_WORD = 3'b010;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0004;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_BEAM_VAR = 16'h000C;
  localparam logic [15:0] ADDR_THRESH0 = 16'h0010;
  localparam logic [15:0] ADDR_THRESH1 = 16'h0014;
  localparam logic [15:0] ADDR_THRESH2 = 16'h0018;
  localparam logic [15:0] ADDR_VTX_DROP = 16'h0020;
  localparam logic [15:0] ADDR_EVT_DROP = 16'h0024;
  localparam logic [15:0] ADDR_CONE_DROP = 16'h0028;
  localparam logic [15:0] ADDR_EVT_DONE = 16'h002C;
  localparam logic [15:0] ADDR_BS0 = 16'h1000;
  localparam logic [15:0] ADDR_BS1 = 16'h1800;
  localparam logic [15:0] ADDR_LR0 = 16'h2000;
  localparam logic [15:0] ADDR_LR1 = 16'h3000;
  localparam logic [31:0] ID_VALUE = 32'h4D495054;

  localparam int IDLE_16 = 0;
  localparam int IDLE_4 = 1;
  localparam int IDLE_BURST = 2;

  // run settings
  string case_name = "";
  string cases_dir = "tests/cases";
  string test_name = "";
  string idle_name = "16";
  int    idle_mode = IDLE_16;
  real   clk_period = 0.943;
  real   clk_high = 0.472;
  real   clk_low = 0.471;
  real   hclk_phase = 0.0;
  int    seed = 0;
  logic  settings_ready = 1'b0;

  int unsigned pattern_state = 32'h1;
  int unsigned junk_state = 32'h2;
  int unsigned bus_state = 32'h3;
  int unsigned event_state = 32'h4;
  logic burst_open [0:4095];

  // errors
  int    error_count = 0;
  string first_error = "";
  real   last_progress = 0.0;

  // link and vertex driving
  int unsigned cycle = 0;
  int          words_presented = 0;
  logic        force_word = 1'b0;
  int unsigned hold_until = 0;
  int          vertex_phase = 0;
  int          armed_count = 0;
  int          armed_head = 0;
  int unsigned armed_cycle [0:15];
  logic [7:0]  armed_tag [0:15];
  logic [15:0] armed_z [0:15];
  logic [15:0] armed_zvar [0:15];

  // link as the dut sees it
  logic sampled_valid = 1'b0;
  int   sampled_word = 0;
  logic processed_valid = 1'b0;
  int   processed_word = 0;
  int   words_sampled = 0;
  logic monitor_on = 1'b0;
  logic held_known = 1'b0;
  int   vertex_seen = 0;
  int   vertex_idle = 0;
  logic [15:0] vertex_phases = '0;
  int   vertex_word [0:MAX_VERTICES-1];

  // expected port events
  int              res_count = 0;
  int              res_head = 0;
  int              res_word [0:MAX_LINES-1];
  logic            res_empty_exp [0:MAX_LINES-1];
  logic [2:0]      res_cone_exp [0:MAX_LINES-1];
  logic [2:0]      res_pass_exp [0:MAX_LINES-1];
  logic [17:0]     res_sum_exp [0:MAX_LINES-1];
  logic [63:0]     res_order_exp [0:MAX_LINES-1];
  int              ove_count = 0;
  int              ove_head = 0;
  int              ove_word [0:MAX_LINES-1];
  int              ovc_count = 0;
  int              ovc_head = 0;
  int              ovc_word [0:MAX_LINES-1];
  int              lat_count = 0;
  int              lat_head = 0;
  int              lat_word [0:MAX_LINES-1];
  int              lat_cycles [0:MAX_LINES-1];

  // result port between strobes
  logic            held_empty = 1'b0;
  logic [2:0]      held_cone = '0;
  logic [2:0]      held_pass = '0;
  logic [17:0]     held_sum = '0;
  logic [ORDER_BITS-1:0] held_order = '0;

  // figures
  int latency_max = 0;
  int event_cycles_max = 0;
  int cone0_word = -1;
  int results_matched = 0;

  // ahb bus
  logic       dummy_phase = 1'b0;
  logic       dummy_ready = 1'b1;
  int         dummy_left = 0;
  int         dummy_waits = 0;
  logic       bus_ours = 1'b0;
  int         hreset_edges = 0;
  logic       hready_on_release = 1'b1;
  real        address_time = 0.0;
  int         address_waits = 0;

  // directed events
  logic signed [15:0] class_value [0:7];
  int                 track_class [0:7][0:15];
  int                 cone_stored [0:7];
  int                 plan_tracks [0:7];
  int                 plan_class [0:15];
  logic signed [17:0] threshold [0:2];

  assign ahb_ready = dummy_phase ? dummy_ready : ahb_readyout;
  assign scan_en = 1'b0;
  assign scan_mode = 1'b0;
  assign scan_in = '0;

  function automatic int unsigned shuffle(input int unsigned state);
    int unsigned value;
    value = state ^ (state << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // one stream each for the idle pattern, idle inputs, the bus and the directed events
  function automatic int unsigned pattern_random();
    pattern_state = shuffle(pattern_state);
    return pattern_state;
  endfunction

  function automatic int unsigned junk_random();
    junk_state = shuffle(junk_state);
    return junk_state;
  endfunction

  function automatic int unsigned bus_random();
    bus_state = shuffle(bus_state);
    return bus_state;
  endfunction

  function automatic int unsigned event_random();
    event_state = shuffle(event_state);
    return event_state;
  endfunction

  function automatic int unsigned string_hash(input string text);
    int unsigned hash = 32'h811C9DC5;
    for (int i = 0; i < text.len(); i++) begin
      hash = (hash ^ int'(text[i])) * 32'h01000193;
    end
    return hash;
  endfunction

  task automatic report_error(input string text);
    error_count++;
    if (error_count == 1) begin
      first_error = text;
    end
    $display("[%0t] error: %s", $realtime, text);
    if (error_count >= MAX_ERRORS) begin
      $display("BENCH FAIL %s (%0d errors, stopped)", first_error, error_count);
      $finish;
    end
  endtask

  task automatic stop_fail(input string text);
    $display("[%0t] error: %s", $realtime, text);
    if (error_count == 0) begin
      first_error = text;
    end
    $display("BENCH FAIL %s", first_error);
    $finish;
  endtask

  // clocks
  initial begin
    clk = 1'b0;
    wait (settings_ready);
    forever begin
      #(clk_low) clk = 1'b1;
      #(clk_high) clk = 1'b0;
    end
  end

  initial begin
    hclk = 1'b0;
    wait (settings_ready);
    #(hclk_phase);
    forever begin
      #(HCLK_PERIOD / 2.0) hclk = 1'b1;
      #(HCLK_PERIOD / 2.0) hclk = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // watchdog
  initial begin
    wait (settings_ready);
    forever begin
      #(WATCHDOG_NS / 10.0);
      if ($realtime - last_progress > WATCHDOG_NS) begin
        stop_fail($sformatf("watchdog: no progress for %0.0f ns", WATCHDOG_NS));
      end
    end
  end

  task automatic progress();
    last_progress = $realtime;
  endtask

  // idle pattern of the link
  function automatic logic slot_open(input int unsigned at);
    if (idle_mode == IDLE_16) begin
      return (at % 16) != 15;
    end
    if (idle_mode == IDLE_4) begin
      return (at % 4) != 3;
    end
    return burst_open[at % 4096];
  endfunction

  task automatic build_burst_pattern();
    int position = 0;
    int run;
    int gap;
    while (position < 4096) begin
      run = 1 + int'(pattern_random() % 12);
      gap = 1 + int'(pattern_random() % 5);
      for (int i = 0; i < run && position < 4096; i++) begin
        burst_open[position] = 1'b1;
        position++;
      end
      for (int i = 0; i < gap && position < 4096; i++) begin
        burst_open[position] = 1'b0;
        position++;
      end
    end
  endtask

  // Inputs change at falling edges, half a cycle away from the edges that sample them. Idle inputs carry
  // random values, so that logic which uses them without their valid bit shows.
  task automatic next_cycle();
    @(negedge clk);
    trk_valid = 1'b0;
    trk_header = junk_random() % 2 == 0;
    trk_last = junk_random() % 2 == 0;
    trk_data = {junk_random(), junk_random(), junk_random(), junk_random()};
    vtx_valid = 1'b0;
    vtx_z = junk_random() % 65536;
    vtx_zvar = junk_random() % 65536;
    vtx_tag = junk_random() % 256;
    emit_vertex_if_due();
  endtask

  task automatic emit_vertex_if_due();
    if (armed_count > 0 && armed_cycle[armed_head] == cycle) begin
      vtx_valid = 1'b1;
      vtx_tag = armed_tag[armed_head];
      vtx_z = armed_z[armed_head];
      vtx_zvar = armed_zvar[armed_head];
      armed_head = (armed_head + 1) % 16;
      armed_count--;
    end
  endtask

  task automatic link_word(input logic header, input logic last, input logic [127:0] data);
    while (!(force_word || (slot_open(cycle) && cycle >= hold_until))) begin
      next_cycle();
    end
    force_word = 1'b0;
    trk_valid = 1'b1;
    trk_header = header;
    trk_last = last;
    trk_data = data;
    words_presented++;
    next_cycle();
  endtask

  // the strobe lands on a swept phase of the idle pattern, sometimes ahead of the word
  task automatic arm_vertex(input logic [7:0] tag, input logic [15:0] zvar, input logic [15:0] z);
    int unsigned period;
    int unsigned target;
    int slot;
    if (armed_count >= 16) begin
      stop_fail("more than 16 vertex strobes before one link word");
    end
    period = idle_mode == IDLE_16 ? 16 : idle_mode == IDLE_4 ? 4 : 6;
    target = cycle;
    if (!force_word && idle_mode == IDLE_BURST) begin
      target = cycle + vertex_phase % 6;
    end else if (!force_word) begin
      while (target % period != vertex_phase % period) begin
        target++;
      end
    end
    if (armed_count > 0) begin
      slot = (armed_head + armed_count - 1) % 16;
      if (target <= armed_cycle[slot]) begin
        target = armed_cycle[slot] + 1;
      end
    end
    slot = (armed_head + armed_count) % 16;
    armed_cycle[slot] = target;
    armed_tag[slot] = tag;
    armed_z[slot] = z;
    armed_zvar[slot] = zvar;
    armed_count++;
    hold_until = force_word ? 0 : target + (vertex_phase / period) % 3;
    vertex_phase++;
    emit_vertex_if_due();
  endtask

  task automatic flush_vertices();
    while (armed_count > 0) begin
      next_cycle();
    end
    hold_until = 0;
  endtask

  task automatic pulse_clk_reset(input int length);
    flush_vertices();
    rst_n = 1'b0;
    cone0_word = -1;
    repeat (length) begin
      next_cycle();
    end
    rst_n = 1'b1;
    force_word = 1'b1;
  endtask

  // port monitor of the clk domain
  always @(posedge clk) begin
    if (monitor_on) begin
      check_outputs();
    end
    processed_valid = sampled_valid;
    processed_word = sampled_word;
    sampled_valid = trk_valid;
    sampled_word = words_sampled;
    if (vtx_valid) begin
      vertex_phases[cycle % (idle_mode == IDLE_4 ? 4 : 16)] = 1'b1;
      if (!trk_valid) begin
        vertex_idle++;
      end
      if (vertex_seen < MAX_VERTICES) begin
        vertex_word[vertex_seen] = words_sampled;
      end
      vertex_seen++;
    end
    if (trk_valid) begin
      words_sampled++;
    end
  end

  task automatic check_outputs();
    logic [63:0] order_seen;
    order_seen = '0;
    order_seen[ORDER_BITS-1:0] = res_order;
    if (^{res_valid, trk_ovf_event, trk_ovf_cone} === 1'bx) begin
      report_error($sformatf("unknown strobe after word %0d: res_valid %b, trk_ovf_event %b, trk_ovf_cone %b", processed_word,
                             res_valid, trk_ovf_event, trk_ovf_cone));
    end

    if (!processed_valid) begin
      if (res_valid === 1'b1) begin
        report_error($sformatf("res_valid loaded at an edge without a link word (after word %0d): held or repeated result", processed_word));
      end
      if (trk_ovf_event === 1'b1) begin
        report_error($sformatf("trk_ovf_event loaded at an edge without a link word (after word %0d)", processed_word));
      end
      if (trk_ovf_cone === 1'b1) begin
        report_error($sformatf("trk_ovf_cone loaded at an edge without a link word (after word %0d)", processed_word));
      end
    end else begin
      check_result(processed_word, order_seen);
      check_overflow(processed_word, trk_ovf_event === 1'b1, 1'b1);
      check_overflow(processed_word, trk_ovf_cone === 1'b1, 1'b0);
    end

    if (res_valid === 1'b1) begin
      held_empty = res_empty;
      held_cone = res_cone;
      held_pass = res_pass;
      held_sum = res_sum;
      held_order = res_order;
    end else if (!held_known || {res_empty, res_cone, res_pass, res_sum, res_order} !== {held_empty, held_cone, held_pass, held_sum, held_order}) begin
      if (held_known) begin
        report_error($sformatf("result ports changed without res_valid (after word %0d)", processed_word));
      end
      held_empty = res_empty;
      held_cone = res_cone;
      held_pass = res_pass;
      held_sum = res_sum;
      held_order = res_order;
    end
    held_known = 1'b1;
  endtask

  function automatic string result_text(input logic empty, input logic [2:0] cone, input logic [2:0] pass,
                                        input logic [17:0] sum, input logic [63:0] order);
    return $sformatf("empty %0d cone %0d pass %0d sum %05h order %h", empty, cone, pass, sum, order[ORDER_BITS-1:0]);
  endfunction

  task automatic check_result(input int word, input logic [63:0] order_seen);
    while (res_head < res_count && res_word[res_head] < word) begin
      report_error($sformatf("case %s: missing RES %0d %s", case_name, res_word[res_head],
                             result_text(res_empty_exp[res_head], res_cone_exp[res_head], res_pass_exp[res_head],
                                         res_sum_exp[res_head], res_order_exp[res_head])));
      res_head++;
    end
    if (res_valid === 1'b1) begin
      if (res_head < res_count && res_word[res_head] == word) begin
        if (res_empty !== res_empty_exp[res_head] || res_cone !== res_cone_exp[res_head]
            || res_pass !== res_pass_exp[res_head] || res_sum !== res_sum_exp[res_head]
            || order_seen[ORDER_BITS-1:0] !== res_order_exp[res_head][ORDER_BITS-1:0]) begin
          report_error($sformatf("case %s: word %0d: expected RES %s, got %s", case_name, word,
                                 result_text(res_empty_exp[res_head], res_cone_exp[res_head], res_pass_exp[res_head],
                                             res_sum_exp[res_head], res_order_exp[res_head]),
                                 result_text(res_empty, res_cone, res_pass, res_sum, order_seen)));
        end
        result_figures(word, res_cone);
        results_matched++;
        res_head++;
      end else begin
        report_error($sformatf("case %s: word %0d: unexpected result %s", case_name, word,
                               result_text(res_empty, res_cone, res_pass, res_sum, order_seen)));
      end
    end else if (res_head < res_count && res_word[res_head] == word) begin
      report_error($sformatf("case %s: word %0d: missing RES %s", case_name, word,
                             result_text(res_empty_exp[res_head], res_cone_exp[res_head], res_pass_exp[res_head],
                                         res_sum_exp[res_head], res_order_exp[res_head])));
      res_head++;
    end
  endtask

  task automatic check_overflow(input int word, input logic strobe, input logic event_kind);
    string name;
    int head;
    int count;
    name = event_kind ? "OVE" : "OVC";
    head = event_kind ? ove_head : ovc_head;
    count = event_kind ? ove_count : ovc_count;
    while (head < count && (event_kind ? ove_word[head] : ovc_word[head]) < word) begin
      report_error($sformatf("case %s: missing %s %0d", case_name, name, event_kind ? ove_word[head] : ovc_word[head]));
      head++;
    end
    if (head < count && (event_kind ? ove_word[head] : ovc_word[head]) == word) begin
      if (!strobe) begin
        report_error($sformatf("case %s: missing %s %0d", case_name, name, word));
      end
      head++;
    end else if (strobe) begin
      report_error($sformatf("case %s: word %0d: unexpected %s strobe", case_name, word, name));
    end
    if (event_kind) begin
      ove_head = head;
    end else begin
      ovc_head = head;
    end
  endtask

  // latency from the vertex strobe, event length at the result port
  task automatic result_figures(input int word, input logic [2:0] cone);
    int vertex_index;
    int latency;
    logic found;
    if (cone == 3'd0) begin
      cone0_word = word;
    end
    if (cone != 3'd7) begin
      return;
    end
    if (cone0_word >= 0) begin
      if (word - cone0_word + WORDS_PER_CONE > event_cycles_max) begin
        event_cycles_max = word - cone0_word + WORDS_PER_CONE;
      end
    end
    cone0_word = -1;
    while (lat_head < lat_count && lat_word[lat_head] < word) begin
      lat_head++;
    end
    latency = LATENCY;
    if (lat_head < lat_count && lat_word[lat_head] == word) begin
      latency = lat_cycles[lat_head];
      lat_head++;
    end
    if (latency != LATENCY) begin
      report_error($sformatf("case %s: LAT %0d %0d differs from the specified latency %0d", case_name, word, latency, LATENCY));
    end
    vertex_index = word - latency + 1;
    found = 1'b0;
    for (int i = 0; i < vertex_seen && i < MAX_VERTICES; i++) begin
      if (vertex_word[i] == vertex_index) begin
        found = 1'b1;
      end
    end
    if (!found) begin
      report_error($sformatf("case %s: cone 7 result at word %0d has no vertex strobe %0d words before it", case_name, word, latency));
    end else if (latency > latency_max) begin
      latency_max = latency;
    end
  endtask

  task automatic push_result(input int word, input logic empty, input logic [2:0] cone, input logic [2:0] pass,
                             input logic [17:0] sum, input logic [63:0] order);
    if (res_count >= MAX_LINES) begin
      stop_fail("too many expected results");
    end
    res_word[res_count] = word;
    res_empty_exp[res_count] = empty;
    res_cone_exp[res_count] = cone;
    res_pass_exp[res_count] = pass;
    res_sum_exp[res_count] = sum;
    res_order_exp[res_count] = order;
    res_count++;
  endtask

  task automatic push_overflow(input int word, input logic event_kind);
    if (ove_count >= MAX_LINES || ovc_count >= MAX_LINES) begin
      stop_fail("too many expected overflow strobes");
    end
    if (event_kind) begin
      ove_word[ove_count] = word;
      ove_count++;
    end else begin
      ovc_word[ovc_count] = word;
      ovc_count++;
    end
  endtask

  task automatic read_expect(input string path);
    int file;
    int line_number;
    int fields;
    int word;
    int value;
    int empty;
    int cone;
    int pass;
    logic [17:0] sum;
    logic [63:0] order;
    string line;
    string kind;
    file = $fopen(path, "r");
    if (file == 0) begin
      stop_fail($sformatf("cannot open %s", path));
    end
    line_number = 0;
    while ($fgets(line, file) != 0) begin
      line_number++;
      kind = "";
      fields = $sscanf(line, "%s", kind);
      if ($sscanf(line, "# cone_tracks %d", value) == 1 && value != CONE_TRACKS) begin
        stop_fail($sformatf("%s is written for CONE_TRACKS %0d, the bench and the design have %0d", path, value, CONE_TRACKS));
      end
      if (fields < 1 || kind.len() == 0 || kind.substr(0, 0) == "#") begin
        continue;
      end
      if (kind == "RES") begin
        fields = $sscanf(line, "RES %d %d %d %d %h %h", word, empty, cone, pass, sum, order);
        if (fields != 6) begin
          stop_fail($sformatf("%s line %0d: malformed RES", path, line_number));
        end
        push_result(word, empty[0], cone[2:0], pass[2:0], sum, order);
      end else if (kind == "OVE" || kind == "OVC") begin
        fields = $sscanf(line.substr(3, line.len() - 1), "%d", word);
        if (fields != 1) begin
          stop_fail($sformatf("%s line %0d: malformed %s", path, line_number, kind));
        end
        push_overflow(word, kind == "OVE");
      end else if (kind == "LAT") begin
        fields = $sscanf(line, "LAT %d %d", word, value);
        if (fields != 2) begin
          stop_fail($sformatf("%s line %0d: malformed LAT", path, line_number));
        end
        lat_word[lat_count] = word;
        lat_cycles[lat_count] = value;
        lat_count++;
      end else begin
        stop_fail($sformatf("%s line %0d: unknown line %s", path, line_number, kind));
      end
    end
    $fclose(file);
  endtask

  // ahb bus monitor and a second slave that inserts wait states
  always @(posedge hclk) begin
    if (!hresetn) begin
      hreset_edges = 0;
      bus_ours <= 1'b0;
      dummy_phase <= 1'b0;
      dummy_ready <= 1'b1;
    end else begin
      if (hreset_edges == 0) begin
        hready_on_release = ahb_readyout;
      end
      if (hreset_edges >= 2 && !bus_ours && (ahb_readyout !== 1'b1 || ahb_resp !== 1'b0)) begin
        report_error($sformatf("ahb_readyout %0d, ahb_resp %0d without a transfer of this slave", ahb_readyout, ahb_resp));
      end
      if (hreset_edges < 1000) begin
        hreset_edges++;
      end
      if (dummy_phase && !dummy_ready) begin
        dummy_left = dummy_left - 1;
        dummy_ready <= dummy_left <= 0;
      end else if (ahb_ready) begin
        bus_ours <= ahb_sel && ahb_trans[1];
        dummy_phase <= !ahb_sel && ahb_trans[1];
        dummy_ready <= !(!ahb_sel && ahb_trans[1] && dummy_waits > 0);
        dummy_left = dummy_waits;
      end
    end
  end

  task automatic bus_idle();
    ahb_sel = bus_random() % 4 == 0;
    ahb_trans = TRANS_IDLE;
    ahb_write = bus_random() % 2 == 0;
    ahb_addr = bus_random() % 65536;
    ahb_wdata = bus_random();
  endtask

  // A call with at_edge set is made at a falling edge of hclk, and its address phase goes out at once,
  // with no transfer to the other slave in front.
  task automatic ahb_transfer(input logic write, input logic [15:0] addr, input logic [31:0] wdata, input logic [2:0] size,
                              input logic at_edge, output int resp, output logic [31:0] rdata, output int waits);
    resp = RESP_RESET;
    rdata = '0;
    waits = 0;
    address_waits = 0;
    if (!at_edge) begin
      @(negedge hclk);
    end
    if (!hresetn) begin
      return;
    end

    if (!at_edge && bus_random() % 4 == 0) begin
      ahb_sel = 1'b0;
      ahb_trans = TRANS_NONSEQ;
      ahb_addr = bus_random() % 65536;
      ahb_write = 1'b0;
      dummy_waits = 1 + int'(bus_random() % 3);
      do begin
        @(posedge hclk);
        if (!hresetn) begin
          return;
        end
      end while (!ahb_ready);
      @(negedge hclk);
      if (!hresetn) begin
        return;
      end
    end

    ahb_sel = 1'b1;
    ahb_trans = TRANS_NONSEQ;
    ahb_addr = addr;
    ahb_write = write;
    ahb_size = size;
    ahb_burst = 3'b000;
    ahb_prot = 4'b0011;
    forever begin
      @(posedge hclk);
      if (!hresetn) begin
        return;
      end
      if (ahb_ready) begin
        break;
      end
      address_waits++;
      if (address_waits > AHB_WAIT_LIMIT) begin
        stop_fail($sformatf("ahb: address phase of %04h not taken within %0d cycles", addr, AHB_WAIT_LIMIT));
      end
    end
    address_time = $realtime;

    @(negedge hclk);
    if (!hresetn) begin
      return;
    end
    bus_idle();
    if (write) begin
      ahb_wdata = wdata;
    end
    ahb_data_phase(addr, resp, rdata, waits);
  endtask

  // data phase of a transfer whose address phase was taken at the last rising edge
  task automatic ahb_data_phase(input logic [15:0] addr, output int resp, output logic [31:0] rdata, output int waits);
    logic error_first;
    resp = RESP_RESET;
    rdata = '0;
    waits = 0;
    error_first = 1'b0;
    forever begin
      @(posedge hclk);
      if (!hresetn) begin
        return;
      end
      if (^{ahb_readyout, ahb_resp} === 1'bx) begin
        report_error($sformatf("ahb: unknown response %b%b to %04h", ahb_readyout, ahb_resp, addr));
      end
      if (ahb_readyout === 1'b1) begin
        rdata = ahb_rdata;
        if (ahb_resp === 1'b1) begin
          if (!error_first) begin
            report_error($sformatf("ahb: one-cycle ERROR response to %04h", addr));
          end
          resp = RESP_ERROR;
        end else begin
          if (error_first) begin
            report_error($sformatf("ahb: ERROR response to %04h completed as OKAY", addr));
          end
          resp = RESP_OKAY;
        end
        return;
      end
      if (ahb_resp === 1'b1) begin
        if (error_first) begin
          report_error($sformatf("ahb: first ERROR cycle to %04h repeated", addr));
        end
        error_first = 1'b1;
      end else if (error_first) begin
        report_error($sformatf("ahb: ERROR response to %04h withdrawn", addr));
      end
      waits++;
      if (waits > AHB_WAIT_LIMIT) begin
        stop_fail($sformatf("ahb: bus hang, ahb_readyout low for %0d cycles on %04h", AHB_WAIT_LIMIT, addr));
      end
    end
  endtask

  // two transfers back to back, the second address phase held through the first data phase
  task automatic ahb_pair(input logic first_write, input logic [15:0] first_addr, input logic [31:0] first_data,
                          input logic second_write, input logic [15:0] second_addr, input logic [31:0] second_data,
                          output int first_resp, output int second_resp, output logic [31:0] first_rdata,
                          output logic [31:0] second_rdata, output int second_waits);
    int first_waits;
    @(negedge hclk);
    ahb_sel = 1'b1;
    ahb_trans = TRANS_NONSEQ;
    ahb_addr = first_addr;
    ahb_write = first_write;
    ahb_size = SIZE_WORD;
    do begin
      @(posedge hclk);
    end while (!ahb_ready);
    @(negedge hclk);
    ahb_addr = second_addr;
    ahb_write = second_write;
    ahb_wdata = first_write ? first_data : bus_random();
    ahb_data_phase(first_addr, first_resp, first_rdata, first_waits);
    @(negedge hclk);
    bus_idle();
    ahb_wdata = second_write ? second_data : bus_random();
    ahb_data_phase(second_addr, second_resp, second_rdata, second_waits);
  endtask

  // wait states of an OKAY response, -1 where the handshake sets them
  function automatic int allowed_waits(input logic write, input logic [15:0] addr, input logic [31:0] wdata);
    if (write && addr == ADDR_CTRL) begin
      return wdata[1] ? -1 : 1;
    end
    if (addr < 16'h0020) begin
      return 0;
    end
    if (write && addr >= ADDR_BS0 && addr < ADDR_LR0) begin
      return addr[2:0] == 3'd0 ? 0 : -1;
    end
    if (write && addr >= ADDR_LR0 && addr < 16'h4000) begin
      return addr[3:0] != 4'd12 ? 0 : -1;
    end
    return -1;
  endfunction

  task automatic ahb_expect(input logic write, input logic [15:0] addr, input logic [31:0] data, input int expected,
                            input logic check_data);
    int resp;
    int waits;
    logic [31:0] rdata;
    ahb_transfer(write, addr, data, SIZE_WORD, 1'b0, resp, rdata, waits);
    if (resp != expected) begin
      report_error($sformatf("case %s: %s %04h: expected %s, got %s", case_name, write ? "write" : "read", addr,
                             expected == RESP_OKAY ? "OKAY" : "ERROR",
                             resp == RESP_OKAY ? "OKAY" : resp == RESP_ERROR ? "ERROR" : "reset"));
    end else if (resp == RESP_OKAY && !write && check_data && rdata !== data) begin
      report_error($sformatf("case %s: read %04h: expected %08h, got %08h", case_name, addr, data, rdata));
    end
    if (resp == RESP_OKAY && allowed_waits(write, addr, data) >= 0 && waits != allowed_waits(write, addr, data)) begin
      report_error($sformatf("case %s: %s %04h: %0d wait states, the interface gives %0d", case_name,
                             write ? "write" : "read", addr, waits, allowed_waits(write, addr, data)));
    end
  endtask

  task automatic ahb_read(input logic [15:0] addr, output int resp, output logic [31:0] rdata);
    int waits;
    ahb_transfer(1'b0, addr, 32'h0, SIZE_WORD, 1'b0, resp, rdata, waits);
  endtask

  task automatic wait_status(input int bit_index, input logic value);
    int resp;
    logic [31:0] status;
    for (int poll = 0; poll < POLL_LIMIT; poll++) begin
      ahb_read(ADDR_STATUS, resp, status);
      if (resp != RESP_OKAY) begin
        report_error($sformatf("case %s: STATUS read answered ERROR", case_name));
      end else if (status[bit_index] == value) begin
        return;
      end
    end
    stop_fail($sformatf("case %s: STATUS.%s did not read %0d within %0d polls", case_name,
                        bit_index == 0 ? "HALTED" : "CLK_RESET", value, POLL_LIMIT));
  endtask

  task automatic clk_settle(input int cycles);
    repeat (cycles) begin
      next_cycle();
    end
  endtask

  // stim.txt
  task automatic run_stim(input string path);
    int file;
    int line_number;
    int fields;
    int header;
    int last;
    int count;
    logic [127:0] data;
    logic [31:0] value;
    logic [15:0] addr;
    logic [15:0] z;
    logic [15:0] zvar;
    logic [7:0] tag;
    string line;
    string kind;
    file = $fopen(path, "r");
    if (file == 0) begin
      stop_fail($sformatf("cannot open %s", path));
    end
    line_number = 0;
    while ($fgets(line, file) != 0) begin
      line_number++;
      kind = "";
      fields = $sscanf(line, "%s", kind);
      if (fields < 1 || kind.len() == 0 || kind.substr(0, 0) == "#") begin
        continue;
      end
      progress();
      fields = 0;
      if (kind == "W") begin
        fields = $sscanf(line, "W %d %d %h", header, last, data);
        if (fields == 3) begin
          link_word(header[0], last[0], data);
        end
      end else if (kind == "V") begin
        fields = $sscanf(line, "V %h %h %h", tag, zvar, z);
        if (fields == 3) begin
          arm_vertex(tag, zvar, z);
        end
      end else if (kind == "A" || kind == "E" || kind == "R") begin
        fields = $sscanf(line.substr(1, line.len() - 1), "%h %h", addr, value);
        if (fields == 2) begin
          flush_vertices();
          ahb_expect(kind != "R", addr, value, kind == "E" ? RESP_ERROR : RESP_OKAY, 1'b1);
          if (kind != "R" && addr == ADDR_CTRL) begin
            clk_settle(8);
          end
          next_cycle();
        end
      end else if (kind == "F") begin
        fields = $sscanf(line, "F %h", addr);
        if (fields == 1) begin
          flush_vertices();
          ahb_expect(1'b0, addr, 32'h0, RESP_ERROR, 1'b0);
          next_cycle();
        end
      end else if (kind == "H" || kind == "Q") begin
        fields = 1;
        flush_vertices();
        wait_status(kind == "H" ? 0 : 1, kind == "H");
        next_cycle();
      end else if (kind == "P") begin
        fields = $sscanf(line, "P %d", count);
        if (fields == 1) begin
          flush_vertices();
          clk_settle(count);
        end
      end else if (kind == "X") begin
        fields = $sscanf(line, "X %d", count);
        if (fields == 1) begin
          pulse_clk_reset(count);
        end
      end else if (kind == "Y") begin
        fields = $sscanf(line, "Y %d", count);
        if (fields == 1) begin
          flush_vertices();
          pulse_ahb_reset(count);
          clk_settle(8);
        end
      end else begin
        stop_fail($sformatf("%s line %0d: unknown command %s", path, line_number, kind));
      end
      if (fields == 0) begin
        stop_fail($sformatf("%s line %0d: malformed command %s", path, line_number, kind));
      end
    end
    $fclose(file);
    flush_vertices();
  endtask

  task automatic pulse_ahb_reset(input int length);
    @(negedge hclk);
    hresetn = 1'b0;
    bus_idle();
    repeat (length) begin
      @(negedge hclk);
    end
    hresetn = 1'b1;
    repeat (4) begin
      @(negedge hclk);
    end
  endtask

  // beamspot entries of the reset trials, the only ones that the directed tracks address
  localparam int TRIAL_ENTRIES = 32;
  logic [63:0] beamspot_value [0:1][0:TRIAL_ENTRIES-1];

  function automatic logic [15:0] beamspot_address(input int lane, input int entry, input int word);
    return (lane == 0 ? ADDR_BS0 : ADDR_BS1) + 16'(8 * entry + 4 * word);
  endfunction

  function automatic logic [15:0] likelihood_address(input int lane, input int entry, input int word);
    return (lane == 0 ? ADDR_LR0 : ADDR_LR1) + 16'(16 * entry + 4 * word);
  endfunction

  task automatic read_beamspot(input int lane, input int entry, output logic [63:0] value, output logic okay);
    int resp;
    logic [31:0] rdata;
    okay = 1'b1;
    value = '0;
    for (int word = 0; word < 2; word++) begin
      ahb_read(beamspot_address(lane, entry, word), resp, rdata);
      if (resp != RESP_OKAY) begin
        okay = 1'b0;
      end
      value[32*word +: 32] = rdata;
    end
  endtask

  task automatic recover_halted();
    wait_status(1, 1'b0);
    wait_status(0, 1'b1);
  endtask

  // rst_n pulse of length clk cycles, offset clk cycles after the transfer is started (before it when negative)
  task automatic clk_reset_trial(input logic write, input int lane, input int entry, input int length, input int offset);
    logic [63:0] old_value;
    logic [63:0] new_value;
    logic [63:0] read_back;
    logic [31:0] rdata;
    logic okay;
    int resp;
    int waits;
    int word;
    real reset_start;
    real reset_end;
    real access_start;
    real access_end;
    string trial;

    old_value = beamspot_value[lane][entry];
    new_value = {event_random(), event_random()};
    word = write ? 1 : int'(event_random() % 2);
    trial = $sformatf("rst_n trial: %s lane %0d entry %0d, %0d cycles at offset %0d", write ? "write" : "read",
                      lane, entry, length, offset);
    if (write) begin
      ahb_expect(1'b1, beamspot_address(lane, entry, 0), new_value[31:0], RESP_OKAY, 1'b0);
    end
    resp = RESP_RESET;
    reset_start = 0.0;
    reset_end = 0.0;
    access_end = 0.0;
    @(negedge clk);
    fork
      begin
        if (offset < 0) begin
          repeat (-offset) @(negedge clk);
        end
        ahb_transfer(write, beamspot_address(lane, entry, word), new_value[63:32], SIZE_WORD, 1'b0, resp, rdata, waits);
        access_end = $realtime;
      end
      begin
        if (offset > 0) begin
          repeat (offset) @(negedge clk);
        end
        rst_n = 1'b0;
        reset_start = $realtime;
        repeat (length) @(negedge clk);
        rst_n = 1'b1;
        reset_end = $realtime;
      end
    join
    access_start = address_time;
    progress();

    recover_halted();
    read_beamspot(lane, entry, read_back, okay);
    if (!okay) begin
      report_error({trial, ": read-back answered ERROR after recovery"});
      return;
    end
    if (access_end < reset_start && resp != RESP_OKAY) begin
      report_error({trial, ": ERROR for an access that ended before the reset"});
    end
    if (write) begin
      if (resp == RESP_OKAY && read_back !== new_value) begin
        report_error($sformatf("%s: OKAY but the entry reads %016h, written %016h", trial, read_back, new_value));
      end else if (resp == RESP_ERROR && access_start > reset_end + clk_period && read_back !== old_value) begin
        report_error($sformatf("%s: ERROR after the reset had ended, but the entry changed to %016h (was %016h)",
                               trial, read_back, old_value));
      end else if (read_back !== old_value && read_back !== new_value) begin
        report_error($sformatf("%s: entry reads %016h, neither old %016h nor new %016h", trial, read_back,
                               old_value, new_value));
      end
      beamspot_value[lane][entry] = read_back;
    end else begin
      if (resp == RESP_OKAY && rdata !== old_value[32*word +: 32]) begin
        report_error($sformatf("%s: read data %08h, entry holds %08h", trial, rdata, old_value[32*word +: 32]));
      end
      if (read_back !== old_value) begin
        report_error($sformatf("%s: a read changed the entry to %016h (was %016h)", trial, read_back, old_value));
        beamspot_value[lane][entry] = read_back;
      end
    end
  endtask

  // hresetn pulse of length hclk cycles, offset hclk cycles after the transfer is started, and a CTRL write or
  // a staging write in the first cycle with hresetn high
  task automatic ahb_reset_trial(input logic write, input int lane, input int entry, input int length, input int offset);
    logic [63:0] old_value;
    logic [63:0] new_value;
    logic [63:0] read_back;
    logic [63:0] other_value;
    logic [31:0] rdata;
    logic [31:0] first_rdata;
    logic okay;
    int resp;
    int first_resp;
    int waits;
    int first_waits;
    int first_address_waits;
    int word;
    int other;
    logic staging_first;
    logic [127:0] staged;
    logic [127:0] likelihood;
    string trial;

    old_value = beamspot_value[lane][entry];
    new_value = {event_random(), event_random()};
    staged = {event_random(), event_random(), event_random(), event_random()};
    word = write ? 1 : int'(event_random() % 2);
    staging_first = offset % 2 == 1;
    trial = $sformatf("hresetn trial: %s lane %0d entry %0d, %0d cycles at offset %0d", write ? "write" : "read",
                      lane, entry, length, offset);
    if (staging_first) begin
      ahb_expect(1'b1, likelihood_address(lane, entry, 2), staged[63:32], RESP_OKAY, 1'b0);
    end
    if (write) begin
      ahb_expect(1'b1, beamspot_address(lane, entry, 0), new_value[31:0], RESP_OKAY, 1'b0);
    end
    first_resp = RESP_RESET;
    @(negedge hclk);
    fork
      begin
        ahb_transfer(write, beamspot_address(lane, entry, word), new_value[63:32], SIZE_WORD, 1'b1, resp, rdata, waits);
      end
      begin
        repeat (offset) @(negedge hclk);
        hresetn = 1'b0;
        bus_idle();
        repeat (length) @(negedge hclk);
        hresetn = 1'b1;
        if (staging_first) begin
          ahb_transfer(1'b1, likelihood_address(lane, entry, 2), staged[95:64], SIZE_WORD, 1'b1, first_resp, first_rdata,
                       first_waits);
        end else begin
          ahb_transfer(1'b1, ADDR_CTRL, 32'h0, SIZE_WORD, 1'b1, first_resp, first_rdata, first_waits);
        end
        first_address_waits = address_waits;
      end
    join
    progress();

    if (!hready_on_release) begin
      report_error({trial, ": ahb_readyout low in the first cycle after hresetn"});
    end
    if (staging_first) begin
      // the slave waits two cycles before a staging write that follows any hresetn
      if (first_resp == RESP_RESET || first_address_waits != 0 || (first_resp == RESP_OKAY && first_waits != 0 && first_waits != 2)) begin
        report_error($sformatf("%s: staging write in the first cycle after hresetn: %s, address phase held %0d cycles, %0d wait states",
                               trial, first_resp == RESP_OKAY ? "OKAY" : first_resp == RESP_ERROR ? "ERROR" : "reset",
                               first_address_waits, first_waits));
      end
      recover_halted();
      ahb_expect(1'b1, likelihood_address(lane, entry, 0), staged[31:0], RESP_OKAY, 1'b0);
      ahb_expect(1'b1, likelihood_address(lane, entry, 1), staged[63:32], RESP_OKAY, 1'b0);
      ahb_expect(1'b1, likelihood_address(lane, entry, 3), staged[127:96], RESP_OKAY, 1'b0);
      if (first_resp != RESP_OKAY) begin
        staged[95:64] = staged[63:32];
      end
      for (int position = 0; position < 4; position++) begin
        ahb_read(likelihood_address(lane, entry, position), first_resp, first_rdata);
        likelihood[32*position +: 32] = first_rdata;
      end
      if (likelihood !== staged) begin
        report_error($sformatf("%s: likelihood entry reads %032h, staged and written %032h", trial, likelihood, staged));
      end
    end else begin
      if (first_resp != RESP_OKAY || first_waits != 1 || first_address_waits != 0) begin
        report_error($sformatf("%s: CTRL write in the first cycle after hresetn: %s, address phase held %0d cycles, %0d wait states",
                               trial, first_resp == RESP_OKAY ? "OKAY" : first_resp == RESP_ERROR ? "ERROR" : "reset",
                               first_address_waits, first_waits));
      end
      ahb_expect(1'b0, ADDR_CTRL, 32'h0, RESP_OKAY, 1'b1);
      ahb_expect(1'b1, ADDR_CTRL, 32'h1, RESP_OKAY, 1'b0);
      recover_halted();
    end

    read_beamspot(lane, entry, read_back, okay);
    if (!okay) begin
      report_error({trial, ": read-back answered ERROR after recovery"});
      return;
    end
    if (resp == RESP_OKAY && write && read_back !== new_value) begin
      report_error($sformatf("%s: OKAY but the entry reads %016h, written %016h", trial, read_back, new_value));
    end else if (resp == RESP_OKAY && !write && rdata !== old_value[32*word +: 32]) begin
      report_error($sformatf("%s: read data %08h, entry holds %08h", trial, rdata, old_value[32*word +: 32]));
    end
    if (read_back !== old_value && (!write || read_back !== new_value)) begin
      report_error($sformatf("%s: entry reads %016h, old %016h, new %016h", trial, read_back, old_value, new_value));
    end
    beamspot_value[lane][entry] = read_back;

    other = (entry + 1) % TRIAL_ENTRIES;
    read_beamspot(lane, other, other_value, okay);
    if (!okay || other_value !== beamspot_value[lane][other]) begin
      report_error($sformatf("%s: next access to entry %0d reads %016h, holds %016h", trial, other, other_value,
                             beamspot_value[lane][other]));
    end
  endtask

  // pipelined pairs, among them a staging write right after an SRAM access
  task automatic back_to_back_checks();
    int first_resp;
    int second_resp;
    int second_waits;
    logic [31:0] first_rdata;
    logic [31:0] second_rdata;
    logic [63:0] value;
    logic [63:0] written;
    logic okay;
    string pair;

    for (int kind = 0; kind < 6; kind++) begin
      written = {event_random(), event_random()};
      case (kind)
        0: begin
          pair = "SRAM read, then staging write";
          ahb_pair(1'b0, beamspot_address(0, 0, 1), 32'h0, 1'b1, beamspot_address(0, 1, 0), written[31:0],
                   first_resp, second_resp, first_rdata, second_rdata, second_waits);
          if (first_rdata !== beamspot_value[0][0][63:32]) begin
            report_error($sformatf("%s: read %08h, entry holds %08h", pair, first_rdata, beamspot_value[0][0][63:32]));
          end
          ahb_expect(1'b1, beamspot_address(0, 1, 1), written[63:32], RESP_OKAY, 1'b0);
          beamspot_value[0][1] = written;
        end
        1: begin
          pair = "SRAM write, then staging write";
          ahb_expect(1'b1, beamspot_address(1, 2, 0), written[31:0], RESP_OKAY, 1'b0);
          ahb_pair(1'b1, beamspot_address(1, 2, 1), written[63:32], 1'b1, beamspot_address(1, 3, 0), ~written[31:0],
                   first_resp, second_resp, first_rdata, second_rdata, second_waits);
          ahb_expect(1'b1, beamspot_address(1, 3, 1), ~written[63:32], RESP_OKAY, 1'b0);
          beamspot_value[1][2] = written;
          beamspot_value[1][3] = ~written;
        end
        2: begin
          pair = "staging write, then SRAM write";
          ahb_pair(1'b1, beamspot_address(0, 4, 0), written[31:0], 1'b1, beamspot_address(0, 4, 1), written[63:32],
                   first_resp, second_resp, first_rdata, second_rdata, second_waits);
          beamspot_value[0][4] = written;
        end
        3: begin
          pair = "SRAM read, then SRAM read";
          ahb_pair(1'b0, beamspot_address(1, 5, 0), 32'h0, 1'b0, beamspot_address(0, 6, 1), 32'h0,
                   first_resp, second_resp, first_rdata, second_rdata, second_waits);
          if (first_rdata !== beamspot_value[1][5][31:0] || second_rdata !== beamspot_value[0][6][63:32]) begin
            report_error($sformatf("%s: read %08h and %08h, entries hold %08h and %08h", pair, first_rdata, second_rdata,
                                   beamspot_value[1][5][31:0], beamspot_value[0][6][63:32]));
          end
        end
        4: begin
          pair = "ID read, then SRAM read";
          ahb_pair(1'b0, ADDR_ID, 32'h0, 1'b0, beamspot_address(1, 7, 1), 32'h0,
                   first_resp, second_resp, first_rdata, second_rdata, second_waits);
          if (first_rdata !== ID_VALUE || second_rdata !== beamspot_value[1][7][63:32]) begin
            report_error($sformatf("%s: read %08h and %08h", pair, first_rdata, second_rdata));
          end
        end
        default: begin
          pair = "unmapped read, then ID read";
          ahb_pair(1'b0, 16'h0030, 32'h0, 1'b0, ADDR_ID, 32'h0,
                   first_resp, second_resp, first_rdata, second_rdata, second_waits);
          if (second_rdata !== ID_VALUE) begin
            report_error($sformatf("%s: ID reads %08h", pair, second_rdata));
          end
        end
      endcase
      if (first_resp != (kind == 5 ? RESP_ERROR : RESP_OKAY) || second_resp != RESP_OKAY) begin
        report_error($sformatf("%s: responses %0d and %0d", pair, first_resp, second_resp));
      end
      if ((kind == 0 || kind == 1 || kind == 5) && second_waits != 0) begin
        report_error($sformatf("%s: %0d wait states on the second transfer, the interface gives 0", pair, second_waits));
      end
    end

    for (int entry = 0; entry < 8; entry++) begin
      for (int lane = 0; lane < 2; lane++) begin
        read_beamspot(lane, entry, value, okay);
        if (!okay || value !== beamspot_value[lane][entry]) begin
          report_error($sformatf("after the pipelined pairs, beamspot lane %0d entry %0d reads %016h, holds %016h", lane,
                                 entry, value, beamspot_value[lane][entry]));
        end
      end
    end
  endtask

  task automatic measure_access(input logic write, output int clk_cycles, output int hclk_cycles);
    int resp;
    int waits;
    logic [31:0] rdata;
    real start;
    ahb_expect(1'b1, beamspot_address(0, 0, 0), beamspot_value[0][0][31:0], RESP_OKAY, 1'b0);
    @(negedge clk);
    start = $realtime;
    ahb_transfer(write, beamspot_address(0, 0, 1), beamspot_value[0][0][63:32], SIZE_WORD, 1'b0, resp, rdata, waits);
    if (resp != RESP_OKAY) begin
      report_error("undisturbed table access answered ERROR");
    end
    clk_cycles = int'(($realtime - start) / clk_period) + 1;
    hclk_cycles = int'(($realtime - start) / HCLK_PERIOD) + 1;
  endtask

  // likelihood of each class in the directed events, and the expected results
  function automatic int track_key(input int cone, input int slot);
    if (slot >= cone_stored[cone]) begin
      return 0;
    end
    return (1 << 19) | ((8 * int'(class_value[track_class[cone][slot]]) + 262144) & 32'h7FFFF);
  endfunction

  function automatic int saturate(input int value);
    if (value > 131071) begin
      return 131071;
    end
    if (value < -131072) begin
      return -131072;
    end
    return value;
  endfunction

  task automatic expected_cone(input int cone, output logic empty, output logic [2:0] pass, output logic [17:0] sum,
                               output logic [63:0] order);
    int key [0:15];
    int slot [0:15];
    int swap;
    int total;
    int likelihood;
    int prefix [0:2];
    for (int t = 0; t < 16; t++) begin
      slot[t] = t;
      key[t] = t < CONE_TRACKS ? track_key(cone, t) : 0;
    end
    for (int p = 1; p < CONE_TRACKS; p = p * 2) begin
      for (int k = p; k >= 1; k = k / 2) begin
        for (int j = k % p; j <= CONE_TRACKS - 1 - k; j = j + 2 * k) begin
          for (int i = 0; i <= k - 1 && i <= CONE_TRACKS - j - k - 1; i++) begin
            if ((i + j) / (2 * p) == (i + j + k) / (2 * p)) begin
              if (key[i + j + k] > key[i + j]) begin
                swap = key[i + j];
                key[i + j] = key[i + j + k];
                key[i + j + k] = swap;
                swap = slot[i + j];
                slot[i + j] = slot[i + j + k];
                slot[i + j + k] = swap;
              end
            end
          end
        end
      end
    end
    order = '0;
    for (int r = 0; r < CONE_TRACKS; r++) begin
      order[4*r +: 4] = slot[r][3:0];
    end
    empty = cone_stored[cone] == 0;
    total = 0;
    for (int r = 0; r < 3; r++) begin
      likelihood = key[r] == 0 ? 0 : 8 * int'(class_value[track_class[cone][slot[r]]]);
      total = total + likelihood;
      prefix[r] = saturate(total);
    end
    pass = '0;
    sum = '0;
    if (!empty) begin
      for (int i = 0; i < 3; i++) begin
        pass[i] = prefix[i] > int'(threshold[i]);
      end
      sum = prefix[2][17:0];
    end
  endtask

  function automatic logic [127:0] track_of_class(input int track_class_index);
    logic [127:0] word;
    int magnitude;
    logic [15:0] rinv;
    logic [15:0] tanl;
    word = {event_random(), event_random(), event_random(), event_random()};
    magnitude = track_class_index / 2;
    if (magnitude == 3) begin
      rinv = event_random() % 8 == 0 ? 16'h8000 : 16'(12288 + event_random() % 20480);
    end else begin
      rinv = 16'(magnitude * 4096 + event_random() % 4096);
    end
    if (track_class_index % 2 == 1) begin
      tanl = event_random() % 8 == 0 ? 16'h8000 : 16'(4096 + event_random() % 28672);
    end else begin
      tanl = 16'(event_random() % 4096);
    end
    if (rinv != 16'h8000 && event_random() % 2 == 0) begin
      rinv = -rinv;
    end
    if (tanl != 16'h8000 && event_random() % 2 == 0) begin
      tanl = -tanl;
    end
    word[79:64] = rinv;
    word[31:16] = tanl;
    word[15:13] = 3'd0;
    return word;
  endfunction

  function automatic logic [127:0] header_word(input logic [7:0] tag, input int cone, input logic first);
    logic [127:0] word;
    word = {event_random(), event_random(), event_random(), event_random()};
    word[39:32] = tag;
    word[42:40] = cone[2:0];
    word[43] = first;
    return word;
  endfunction

  // plan_tracks of -1 leaves the cone without a header, and plan_class of -1 draws the class
  task automatic directed_event(input logic [7:0] tag);
    int last_cone;
    int track_class_index;
    logic first;
    logic last;
    last_cone = -1;
    for (int c = 0; c < 8; c++) begin
      if (plan_tracks[c] >= 0) begin
        last_cone = c;
      end
    end
    first = 1'b1;
    for (int c = 0; c < 8; c++) begin
      cone_stored[c] = 0;
      if (plan_tracks[c] < 0) begin
        continue;
      end
      last = c == last_cone && plan_tracks[c] == 0;
      link_word(1'b1, last, header_word(tag, c, first));
      first = 1'b0;
      for (int t = 0; t < plan_tracks[c]; t++) begin
        track_class_index = plan_class[t % 16] >= 0 ? plan_class[t % 16] : int'(event_random() % 8);
        if (t >= CONE_TRACKS) begin
          push_overflow(words_presented, 1'b0);
        end else begin
          track_class[c][t] = track_class_index;
          cone_stored[c]++;
        end
        last = c == last_cone && t == plan_tracks[c] - 1;
        link_word(1'b0, last, track_of_class(track_class_index));
      end
    end
  endtask

  task automatic expect_replay(input int vertex_word_index);
    logic empty;
    logic [2:0] pass;
    logic [17:0] sum;
    logic [63:0] order;
    for (int c = 0; c < 8; c++) begin
      expected_cone(c, empty, pass, sum, order);
      push_result(vertex_word_index + LATENCY - 1 - (7 - c) * WORDS_PER_CONE, empty, c[2:0], pass, sum, order);
    end
  endtask

  task automatic filler_words(input int count, input logic strobe);
    if (strobe) begin
      push_overflow(words_presented, 1'b1);
    end
    repeat (count) begin
      link_word(1'b0, 1'b0, {event_random(), event_random(), event_random(), event_random()});
    end
  endtask

  task automatic expect_counters(input int vertex_drops, input int event_drops, input int cone_drops, input int events_done);
    wait_status(1, 1'b0);
    ahb_expect(1'b0, ADDR_VTX_DROP, vertex_drops, RESP_OKAY, 1'b1);
    ahb_expect(1'b0, ADDR_EVT_DROP, event_drops, RESP_OKAY, 1'b1);
    ahb_expect(1'b0, ADDR_CONE_DROP, cone_drops, RESP_OKAY, 1'b1);
    ahb_expect(1'b0, ADDR_EVT_DONE, events_done, RESP_OKAY, 1'b1);
    next_cycle();
  endtask

  task automatic run_async();
    int resp;
    int waits;
    int access_clk;
    int access_hclk;
    int trial;
    int vertex_a;
    int vertex_b;
    logic [31:0] rdata;
    logic [63:0] value;
    logic okay;

    // registers after reset
    case_name = "async";
    ahb_expect(1'b0, ADDR_ID, ID_VALUE, RESP_OKAY, 1'b1);
    ahb_expect(1'b0, ADDR_CTRL, 32'h1, RESP_OKAY, 1'b1);
    wait_status(1, 1'b0);
    wait_status(0, 1'b1);

    // responses of the slave
    ahb_transfer(1'b0, ADDR_ID, 32'h0, 3'b001, 1'b0, resp, rdata, waits);
    if (resp != RESP_ERROR) begin
      report_error("halfword read of ID not answered ERROR");
    end
    ahb_transfer(1'b1, ADDR_THRESH0, 32'h5, 3'b000, 1'b0, resp, rdata, waits);
    if (resp != RESP_ERROR) begin
      report_error("byte write of THRESH0 not answered ERROR");
    end
    ahb_expect(1'b0, 16'h0002, 32'h0, RESP_ERROR, 1'b0);
    ahb_expect(1'b1, 16'h1006, 32'h0, RESP_ERROR, 1'b0);
    ahb_expect(1'b0, 16'h001C, 32'h0, RESP_ERROR, 1'b0);
    ahb_expect(1'b0, 16'h0030, 32'h0, RESP_ERROR, 1'b0);
    ahb_expect(1'b0, 16'h0800, 32'h0, RESP_ERROR, 1'b0);
    ahb_expect(1'b1, 16'h4000, 32'h0, RESP_ERROR, 1'b0);
    ahb_expect(1'b0, 16'hFFFC, 32'h0, RESP_ERROR, 1'b0);
    ahb_expect(1'b1, ADDR_ID, 32'h0, RESP_ERROR, 1'b0);
    ahb_expect(1'b1, ADDR_STATUS, 32'h0, RESP_ERROR, 1'b0);
    ahb_expect(1'b1, ADDR_EVT_DONE, 32'h0, RESP_ERROR, 1'b0);
    ahb_expect(1'b0, ADDR_THRESH0, 32'h0, RESP_OKAY, 1'b1);
    ahb_expect(1'b1, ADDR_THRESH0, 32'hFFFE_0001, RESP_OKAY, 1'b0);
    ahb_expect(1'b0, ADDR_THRESH0, 32'hFFFE_0001, RESP_OKAY, 1'b1);
    ahb_expect(1'b1, ADDR_THRESH1, 32'h0001_FFFF, RESP_OKAY, 1'b0);
    ahb_expect(1'b0, ADDR_THRESH1, 32'h0001_FFFF, RESP_OKAY, 1'b1);
    ahb_expect(1'b1, ADDR_THRESH2, 32'hFFF4_0000, RESP_OKAY, 1'b0);
    ahb_expect(1'b0, ADDR_THRESH2, 32'h0000_0000, RESP_OKAY, 1'b1);
    ahb_expect(1'b1, ADDR_BEAM_VAR, 32'hABCD_1234, RESP_OKAY, 1'b0);
    ahb_expect(1'b0, ADDR_BEAM_VAR, 32'h0000_1234, RESP_OKAY, 1'b1);
    ahb_expect(1'b0, ADDR_CTRL, 32'h1, RESP_OKAY, 1'b1);
    progress();

    // entries of the reset trials
    for (int lane = 0; lane < 2; lane++) begin
      for (int entry = 0; entry < TRIAL_ENTRIES; entry++) begin
        beamspot_value[lane][entry] = {event_random(), event_random()};
        ahb_expect(1'b1, beamspot_address(lane, entry, 0), beamspot_value[lane][entry][31:0], RESP_OKAY, 1'b0);
        ahb_expect(1'b1, beamspot_address(lane, entry, 1), beamspot_value[lane][entry][63:32], RESP_OKAY, 1'b0);
      end
      for (int entry = 0; entry < TRIAL_ENTRIES; entry++) begin
        read_beamspot(lane, entry, value, okay);
        if (!okay || value !== beamspot_value[lane][entry]) begin
          report_error($sformatf("beamspot lane %0d entry %0d reads %016h, written %016h", lane, entry, value,
                                 beamspot_value[lane][entry]));
        end
      end
      progress();
    end

    back_to_back_checks();
    progress();

    // rst_n across table reads and writes
    measure_access(1'b1, access_clk, access_hclk);
    $display("table write takes %0d clk cycles, %0d hclk cycles", access_clk, access_hclk);
    trial = 0;
    for (int length = 1; length <= 2; length++) begin
      for (int write = 0; write < 2; write++) begin
        for (int offset = -(length + 6); offset <= access_clk + 6; offset++) begin
          clk_reset_trial(write[0], trial % 2, trial % TRIAL_ENTRIES, length, offset);
          trial++;
        end
      end
    end
    $display("%0d rst_n trials", trial);

    // hresetn across table reads and writes
    trial = 0;
    for (int length = 1; length <= 2; length++) begin
      for (int write = 0; write < 2; write++) begin
        for (int offset = 0; offset <= access_hclk + 2; offset++) begin
          ahb_reset_trial(write[0], trial % 2, (trial * 7) % TRIAL_ENTRIES, length, offset);
          trial++;
        end
      end
    end
    $display("%0d hresetn trials", trial);

    // likelihood tables by class, thresholds
    class_value[0] = -16'sd7500;
    class_value[1] = 16'sd8750;
    class_value[2] = 16'sd32767;
    class_value[3] = -16'sd32768;
    class_value[4] = 16'sd0;
    class_value[5] = 16'sd1;
    class_value[6] = -16'sd1;
    class_value[7] = 16'sd4000;
    threshold[0] = 18'sd70000;
    threshold[1] = -18'sd5000;
    threshold[2] = 18'sd80000;
    for (int lane = 0; lane < 2; lane++) begin
      for (int entry = 0; entry < 256; entry++) begin
        for (int word = 0; word < 4; word++) begin
          ahb_expect(1'b1, (lane == 0 ? ADDR_LR0 : ADDR_LR1) + 16'(16 * entry + 4 * word),
                     {class_value[2 * word + 1], class_value[2 * word]}, RESP_OKAY, 1'b0);
        end
      end
      progress();
    end
    for (int i = 0; i < 3; i++) begin
      ahb_expect(1'b1, ADDR_THRESH0 + 16'(4 * i), 32'(threshold[i]), RESP_OKAY, 1'b0);
    end
    ahb_expect(1'b1, ADDR_CTRL, 32'h3, RESP_OKAY, 1'b0);
    ahb_expect(1'b1, ADDR_CTRL, 32'h0, RESP_OKAY, 1'b0);
    wait_status(0, 1'b0);

    // accesses refused while running
    ahb_expect(1'b1, ADDR_THRESH0, 32'h1, RESP_ERROR, 1'b0);
    ahb_expect(1'b0, ADDR_THRESH0, 32'(threshold[0]), RESP_OKAY, 1'b1);
    ahb_expect(1'b1, ADDR_LR0 + 16'd12, 32'h0, RESP_ERROR, 1'b0);
    ahb_expect(1'b0, ADDR_LR1, 32'h0, RESP_ERROR, 1'b0);
    ahb_expect(1'b1, ADDR_CTRL, 32'h2, RESP_ERROR, 1'b0);
    ahb_expect(1'b1, ADDR_CTRL, 32'h3, RESP_ERROR, 1'b0);
    ahb_expect(1'b0, ADDR_CTRL, 32'h0, RESP_OKAY, 1'b1);
    ahb_expect(1'b0, ADDR_STATUS, 32'h0, RESP_OKAY, 1'b1);
    progress();

    // vertex in the first cycle after rst_n, dropped and counted
    next_cycle();
    pulse_clk_reset(1);
    force_word = 1'b0;
    vtx_valid = 1'b1;
    vtx_tag = 8'h11;
    clk_settle(4);
    filler_words(3, 1'b1);
    clk_settle(4);
    expect_counters(1, 1, 0, 0);
    progress();

    // header in the first cycle after rst_n, with short and overflowing cones
    pulse_clk_reset(2);
    plan_tracks = '{3, -1, 0, 1, -1, CONE_TRACKS + 2, -1, 2};
    plan_class = '{1, 1, 0, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1};
    directed_event(8'h5A);
    vertex_a = words_presented;
    arm_vertex(8'h5A, 16'h0400, 16'h0010);
    expect_replay(vertex_a);
    filler_words(LATENCY + 4, 1'b1);
    expect_counters(0, 1, 2, 1);
    progress();

    // full event, then a short one whose vertex comes right after the replay
    for (int c = 0; c < 8; c++) begin
      plan_tracks[c] = CONE_TRACKS;
    end
    for (int t = 0; t < 16; t++) begin
      plan_class[t] = -1;
    end
    directed_event(8'hA0);
    vertex_a = words_presented;
    arm_vertex(8'hA0, 16'h0200, 16'hFFF0);
    expect_replay(vertex_a);
    plan_tracks = '{2, -1, -1, 5, -1, -1, -1, 0};
    plan_class = '{3, 3, 3, 2, 2, 7, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1};
    directed_event(8'hA1);
    filler_words(vertex_a + REPLAY_WORDS + 1 - words_presented, 1'b1);
    vertex_b = words_presented;
    arm_vertex(8'hA1, 16'h0300, 16'h0020);
    expect_replay(vertex_b);
    filler_words(LATENCY + 4, 1'b0);
    expect_counters(0, 2, 2, 3);
    progress();

    // nothing written while running
    ahb_expect(1'b1, ADDR_CTRL, 32'h1, RESP_OKAY, 1'b0);
    wait_status(0, 1'b1);
    ahb_expect(1'b0, ADDR_LR0 + 16'd12, {class_value[7], class_value[6]}, RESP_OKAY, 1'b1);
    ahb_expect(1'b0, ADDR_LR1, {class_value[1], class_value[0]}, RESP_OKAY, 1'b1);
    next_cycle();
  endtask

  // run
  initial begin
    int unsigned seed_value;
    rst_n = 1'b0;
    hresetn = 1'b0;
    trk_valid = 1'b0;
    trk_header = 1'b0;
    trk_last = 1'b0;
    trk_data = '0;
    vtx_valid = 1'b0;
    vtx_z = '0;
    vtx_zvar = '0;
    vtx_tag = '0;
    ahb_sel = 1'b0;
    ahb_addr = '0;
    ahb_trans = TRANS_IDLE;
    ahb_write = 1'b0;
    ahb_size = SIZE_WORD;
    ahb_burst = 3'b000;
    ahb_prot = 4'b0011;
    ahb_wdata = '0;

    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "";
    end
    if (!$value$plusargs("cases=%s", cases_dir)) begin
      cases_dir = "tests/cases";
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
    end
    if (!$value$plusargs("idle=%s", idle_name)) begin
      idle_name = "16";
    end
    if (!$value$plusargs("period_ns=%f", clk_period)) begin
      clk_period = 0.943;
    end
    if (test_name == "workload" && case_name == "") begin
      case_name = "workload";
    end
    if (idle_name == "16") begin
      idle_mode = IDLE_16;
    end else if (idle_name == "4") begin
      idle_mode = IDLE_4;
    end else if (idle_name == "burst") begin
      idle_mode = IDLE_BURST;
    end else begin
      stop_fail($sformatf("unknown idle pattern %s", idle_name));
    end
    if ($value$plusargs("seed=%d", seed_value)) begin
      seed = int'(seed_value);
    end else begin
      seed_value = string_hash({test_name, "/", case_name, "/", idle_name});
      seed = int'(seed_value);
    end

    // every stream gets its own nonzero state
    pattern_state = seed_value ^ 32'h9E3779B9;
    junk_state = seed_value ^ 32'h85EBCA6B;
    bus_state = seed_value ^ 32'hC2B2AE35;
    event_state = seed_value ^ 32'h27D4EB2F;
    if (pattern_state == 0) pattern_state = 1;
    if (junk_state == 0) junk_state = 1;
    if (bus_state == 0) bus_state = 1;
    if (event_state == 0) event_state = 1;
    vertex_phase = int'(seed_value % 48);
    build_burst_pattern();

    clk_high = $floor(clk_period * 500.0 + 0.5) / 1000.0;
    clk_low = clk_period - clk_high;
    hclk_phase = real'(seed_value % 4000) / 1000.0;
    $display("test %s case %s in %s idle %s seed %0d: clk %0.3f ns, hclk %0.1f ns at +%0.3f ns, CONE_TRACKS %0d",
             test_name, case_name, cases_dir, idle_name, seed_value, clk_period, HCLK_PERIOD, hclk_phase,
             CONE_TRACKS);
    if (test_name != "async") begin
      read_expect({cases_dir, "/", case_name, "/expect.txt"});
    end
    settings_ready = 1'b1;
    progress();

    // both resets, then the monitors
    repeat (8) @(negedge clk);
    repeat (4) @(negedge hclk);
    monitor_on = 1'b1;
    next_cycle();
    rst_n = 1'b1;
    @(negedge hclk);
    hresetn = 1'b1;
    repeat (8) @(negedge hclk);
    next_cycle();

    if (test_name == "async") begin
      run_async();
    end else if (case_name == "") begin
      stop_fail("no +case given");
    end else begin
      run_stim({cases_dir, "/", case_name, "/stim.txt"});
    end
    clk_settle(8);

    // every expected line must have been seen
    for (int i = res_head; i < res_count; i++) begin
      report_error($sformatf("case %s: missing RES %0d %s (never reached)", case_name, res_word[i],
                             result_text(res_empty_exp[i], res_cone_exp[i], res_pass_exp[i], res_sum_exp[i], res_order_exp[i])));
    end
    for (int i = ove_head; i < ove_count; i++) begin
      report_error($sformatf("case %s: missing OVE %0d (never reached)", case_name, ove_word[i]));
    end
    for (int i = ovc_head; i < ovc_count; i++) begin
      report_error($sformatf("case %s: missing OVC %0d (never reached)", case_name, ovc_word[i]));
    end
    $display("%0d words, %0d vertex strobes, %0d results, %0d OVE, %0d OVC checked", words_sampled, vertex_seen,
             results_matched, ove_count, ovc_count);
    $display("vertex strobes on %0d idle cycles, at %0d of %0d phases of the idle pattern (mask %h)", vertex_idle,
             $countones(vertex_phases), idle_mode == IDLE_4 ? 4 : 16, vertex_phases);
    if (test_name == "workload") begin
      if (latency_max == 0 || event_cycles_max == 0) begin
        report_error("workload run measured no full event");
      end
      $display("FIGURE latency_cycles %0d", latency_max);
      $display("FIGURE event_cycles %0d", event_cycles_max);
    end
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s (%0d errors)", first_error, error_count);
    end
    $finish;
  end

endmodule

module melaleuca_ipt_tb;

  localparam int CONE_TRACKS = 10;

  logic                     clk;
  logic                     rst_n;
  logic                     hclk;
  logic                     hresetn;
  logic                     trk_valid;
  logic                     trk_header;
  logic                     trk_last;
  logic [127:0]             trk_data;
  logic                     trk_ovf_event;
  logic                     trk_ovf_cone;
  logic                     vtx_valid;
  logic [15:0]              vtx_z;
  logic [15:0]              vtx_zvar;
  logic [7:0]               vtx_tag;
  logic                     res_valid;
  logic                     res_empty;
  logic [2:0]               res_cone;
  logic [2:0]               res_pass;
  logic [17:0]              res_sum;
  logic [4*CONE_TRACKS-1:0] res_order;
  logic                     ahb_sel;
  logic [15:0]              ahb_addr;
  logic [1:0]               ahb_trans;
  logic                     ahb_write;
  logic [2:0]               ahb_size;
  logic [2:0]               ahb_burst;
  logic [3:0]               ahb_prot;
  logic [31:0]              ahb_wdata;
  logic                     ahb_ready;
  logic                     ahb_readyout;
  logic [31:0]              ahb_rdata;
  logic                     ahb_resp;
  logic                     scan_en;
  logic                     scan_mode;
  logic [15:0]              scan_in;
  logic [15:0]              scan_out;

  melaleuca_ipt_bench #(
    .CONE_TRACKS(CONE_TRACKS)
  ) bench (
    .*
  );

  melaleuca_ipt dut (
    .*
  );

endmodule
