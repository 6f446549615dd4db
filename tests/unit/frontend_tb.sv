`timescale 1ns / 1ps

module frontend_tb;
  import melaleuca_pkg::*;

  parameter int CONE_TRACKS = 16;

  localparam int WORDS_PER_CONE = (CONE_TRACKS + 1) / 2;
  localparam int REPLAY_WORDS = CONES * WORDS_PER_CONE;
  localparam int RANDOM_EVENTS = 120;

  logic clk = 1'b0;

  always #0.5 clk = ~clk;

  // ports of the front end
  logic         rst = 1'b1;
  logic         scan_en = 1'b0;
  logic         trk_valid = 1'b0;
  logic         trk_header = 1'b0;
  logic         trk_last = 1'b0;
  logic [127:0] trk_data = '0;
  logic         vtx_valid = 1'b0;
  logic [15:0]  vtx_z = '0;
  logic [15:0]  vtx_zvar = '0;
  logic [7:0]   vtx_tag = '0;
  logic         halt_active = 1'b0;

  logic                                  trk_ovf_event;
  logic                                  trk_ovf_cone;
  logic                                  en_link;
  logic                                  en_lane0;
  logic                                  en_lane1;
  logic                                  en_sort;
  logic [1:0]                            replay_start;
  logic [1:0]                            replay_done;
  logic [1:0]                            buffer_full;
  logic [2*8-1:0]                        buffer_tag;
  logic [2*CONES*COUNT_BITS-1:0]         buffer_count;
  logic [2*CONES*32-1:0]                 buffer_axis;
  logic [1:0]                            write_enable;
  logic [ADDR_BITS-1:0]                  write_addr;
  logic [255:0]                          write_data;
  logic [1:0]                            read_enable;
  logic [ADDR_BITS-1:0]                  read_addr;
  logic [2*256-1:0]                      read_data;
  logic                                  evt_drop;
  logic                                  cone_drop;
  logic [7:0]                            lane_info;
  logic [1:0]                            lane_valid;
  logic [2*128-1:0]                      lane_track;
  logic [1:0]                            lane_sign_phi;
  logic [1:0]                            lane_sign_tanl;
  logic                                  lane_set;
  logic [15:0]                           z_pv0;
  logic [15:0]                           z_pv1;
  logic [15:0]                           zvar0;
  logic [15:0]                           zvar1;
  logic                                  vtx_drop;
  logic                                  busy;

  link_in #(.CONE_TRACKS(CONE_TRACKS)) u_link (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .trk_valid    (trk_valid),
    .trk_header   (trk_header),
    .trk_last     (trk_last),
    .trk_data     (trk_data),
    .trk_ovf_event(trk_ovf_event),
    .trk_ovf_cone (trk_ovf_cone),
    .en_link      (en_link),
    .en_lane0     (en_lane0),
    .en_lane1     (en_lane1),
    .en_sort      (en_sort),
    .halt_active  (halt_active),
    .replay_start (replay_start),
    .replay_done  (replay_done),
    .buffer_full  (buffer_full),
    .buffer_tag   (buffer_tag),
    .buffer_count (buffer_count),
    .buffer_axis  (buffer_axis),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   (write_data),
    .evt_drop     (evt_drop),
    .cone_drop    (cone_drop)
  );

  event_buffer u_buf_a (
    .clk       (clk),
    .rst       (rst),
    .en        (en_link),
    .scan_en   (scan_en),
    .write     (write_enable[0]),
    .write_addr(write_addr),
    .write_data(write_data),
    .read      (read_enable[0]),
    .read_addr (read_addr),
    .read_data (read_data[255:0])
  );

  event_buffer u_buf_b (
    .clk       (clk),
    .rst       (rst),
    .en        (en_link),
    .scan_en   (scan_en),
    .write     (write_enable[1]),
    .write_addr(write_addr),
    .write_data(write_data),
    .read      (read_enable[1]),
    .read_addr (read_addr),
    .read_data (read_data[511:256])
  );

  replay #(.CONE_TRACKS(CONE_TRACKS)) u_replay (
    .clk           (clk),
    .rst           (rst),
    .en            (en_link),
    .scan_en       (scan_en),
    .vtx_valid     (vtx_valid),
    .vtx_z         (vtx_z),
    .vtx_zvar      (vtx_zvar),
    .vtx_tag       (vtx_tag),
    .halt_active   (halt_active),
    .buffer_full   (buffer_full),
    .buffer_tag    (buffer_tag),
    .buffer_count  (buffer_count),
    .buffer_axis   (buffer_axis),
    .replay_start  (replay_start),
    .replay_done   (replay_done),
    .read_enable   (read_enable),
    .read_addr     (read_addr),
    .read_data     (read_data),
    .lane_info     (lane_info),
    .lane_valid    (lane_valid),
    .lane_track    (lane_track),
    .lane_sign_phi (lane_sign_phi),
    .lane_sign_tanl(lane_sign_tanl),
    .lane_set      (lane_set),
    .z_pv0         (z_pv0),
    .z_pv1         (z_pv1),
    .zvar0         (zvar0),
    .zvar1         (zvar1),
    .vtx_drop      (vtx_drop),
    .busy          (busy)
  );

  // stimulus commands
  typedef enum int {
    CMD_WORD,
    CMD_VERTEX,
    CMD_DOUBLE,
    CMD_PAUSE,
    CMD_HALT,
    CMD_RESET
  } kind_t;

  typedef struct {
    kind_t        kind;
    logic         header;
    logic         last;
    logic [127:0] data;
    logic [7:0]   tag;
    logic [15:0]  z;
    logic [15:0]  zvar;
    int           count;
  } command_t;

  command_t commands[$];
  int       words_queued = 0;

  function automatic logic [127:0] random_data();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  task automatic put_word(logic header, logic last, logic [127:0] data);
    command_t command;
    command.kind = CMD_WORD;
    command.header = header;
    command.last = last;
    command.data = data;
    command.count = 0;
    commands.push_back(command);
    words_queued++;
  endtask

  task automatic put_header(bit first, int cone, int tag, bit last = 1'b0);
    logic [127:0] data;
    data = random_data();
    data[HDR_FIRST] = first;
    data[HDR_CONE+:3] = 3'(cone);
    data[HDR_TAG+:8] = 8'(tag);
    put_word(1'b1, last, data);
  endtask

  task automatic put_tracks(int count, bit last_on_final = 1'b0);
    for (int i = 0; i < count; i++)
      put_word(1'b0, last_on_final && i == count - 1, random_data());
  endtask

  task automatic put_control(kind_t kind, int count, int tag = 0);
    command_t command;
    command.kind = kind;
    command.count = count;
    command.tag = 8'(tag);
    command.z = 16'($urandom);
    command.zvar = 16'($urandom);
    command.header = 1'b0;
    command.last = 1'b0;
    command.data = '0;
    commands.push_back(command);
  endtask

  task automatic put_vertex(int tag);
    put_control(CMD_VERTEX, 1, tag);
  endtask

  // a strobe held for two cycles, the first with the link paused
  task automatic put_double(int tag);
    put_control(CMD_DOUBLE, 2, tag);
  endtask

  task automatic put_pause(int cycles);
    put_control(CMD_PAUSE, cycles);
  endtask

  task automatic put_halt(bit on);
    put_control(CMD_HALT, int'(on));
  endtask

  task automatic put_reset(int cycles);
    put_control(CMD_RESET, cycles);
  endtask

  // an event whose cone c has sizes[c] tracks, or no header when sizes[c] < 0; trk_last on its final word
  task automatic put_event(int tag, int sizes[CONES]);
    int final_cone;
    bit first;
    final_cone = -1;
    for (int c = 0; c < CONES; c++)
      if (sizes[c] >= 0)
        final_cone = c;
    first = 1'b1;
    for (int c = 0; c < CONES; c++) begin
      if (sizes[c] >= 0) begin
        put_header(first, c, tag, c == final_cone && sizes[c] == 0);
        put_tracks(sizes[c], c == final_cone);
        first = 1'b0;
      end
    end
  endtask

  task automatic pad_to(int index);
    while (words_queued < index)
      put_tracks(1);
  endtask

  // directed cases
  task automatic build_directed();
    int accept_word;

    put_reset(4);

    // words before any first header, then an event of mixed cone sizes
    put_tracks(3);
    put_header(1'b0, 2, 5);
    put_event(1, '{16, 1, 0, 3, -1, 15, 18, 2});
    put_tracks(2);
    put_vertex(1);
    accept_word = words_queued;

    // event 2 fills while event 1 replays, and its vertex arrives during that replay
    put_event(2, '{3, -1, 2, -1, -1, -1, -1, 0});
    put_vertex(2);
    put_pause(7);
    put_event(3, '{4, 4, -1, -1, -1, -1, -1, -1});

    // a first header at the edge of the last read finds no empty buffer
    pad_to(accept_word + REPLAY_WORDS);
    put_header(1'b1, 0, 4);
    put_tracks(5, 1'b1);
    put_vertex(9);
    put_tracks(1);
    put_vertex(2);
    accept_word = words_queued;
    put_tracks(3);

    // a first header with trk_last, then cone overflow headers
    pad_to(accept_word + REPLAY_WORDS + 1);
    put_header(1'b1, 5, 6, 1'b1);
    put_header(1'b1, 1, 7);
    put_tracks(2);
    put_header(1'b0, 3, 7);
    put_tracks(1);
    put_header(1'b0, 2, 7);
    put_tracks(2);
    put_header(1'b0, 4, 7);
    put_tracks(3);
    put_header(1'b0, 4, 7);
    put_header(1'b0, 7, 7);
    put_tracks(4);
    put_header(1'b0, 0, 7);
    put_tracks(1, 1'b1);

    // event 8 completes while 7 is full, with its own vertex on its trk_last edge
    put_header(1'b1, 0, 8);
    put_tracks(6);
    put_vertex(8);
    put_tracks(1, 1'b1);
    put_vertex(7);
    put_tracks(1);
    put_vertex(8);
    accept_word = words_queued;

    // an open event discarded by a first header
    put_header(1'b1, 0, 9);
    put_tracks(5);
    put_header(1'b1, 0, 10);
    put_tracks(4, 1'b1);

    // the vertex of event 10 wins against the completion of event 11
    pad_to(accept_word + REPLAY_WORDS + 1);
    put_header(1'b1, 3, 11);
    put_tracks(4);
    put_vertex(10);
    put_tracks(1, 1'b1);
    accept_word = words_queued;

    // two strobes while pending, then a halt
    pad_to(accept_word + REPLAY_WORDS + 1);
    put_double(11);
    accept_word = words_queued;
    put_event(12, '{-1, 1, -1, 0, 2, -1, -1, -1});
    put_double(40);
    put_tracks(1);
    pad_to(accept_word + REPLAY_WORDS + 1);
    put_halt(1'b1);
    put_vertex(12);
    put_header(1'b1, 0, 13);
    put_tracks(3, 1'b1);
    put_tracks(2);
    put_halt(1'b0);
    put_vertex(12);
    put_tracks(20);
    put_pause(40);
    put_tracks(20);

    // a reset during a replay, then a full event
    put_reset(3);
    put_tracks(2);
    put_event(14, '{16, 16, 16, 16, 16, 16, 16, 16});
    put_vertex(14);
    accept_word = words_queued;

    // tag 15 issued again by the header that cuts event 16, and the early vertex of the new event 15
    pad_to(accept_word + REPLAY_WORDS + 2);
    put_event(15, '{-1, 3, -1, -1, -1, -1, -1, -1});
    put_header(1'b1, 0, 16);
    put_tracks(2);
    put_header(1'b1, 2, 15);
    put_tracks(3);
    put_vertex(15);
    put_tracks(2);
    put_header(1'b0, 6, 15);
    put_tracks(1, 1'b1);
    put_vertex(15);
    accept_word = words_queued;

    // tag 17 issued again while event 18 replays, so the new event can only take the freed buffer
    put_event(18, '{2, -1, -1, -1, -1, -1, -1, 1});
    pad_to(accept_word + REPLAY_WORDS + 2);
    put_vertex(18);
    accept_word = words_queued;
    pad_to(accept_word + REPLAY_WORDS - 8);
    put_event(17, '{-1, -1, -1, 3, -1, -1, -1, -1});
    put_header(1'b1, 1, 17);
    put_tracks(5);
    put_header(1'b0, 4, 17);
    put_vertex(17);
    put_tracks(4);
    put_header(1'b0, 5, 17, 1'b1);
    put_vertex(17);
    accept_word = words_queued;

    // the vertex of event 19 is accepted at the edge of a first header that repeats its tag
    pad_to(accept_word + REPLAY_WORDS + 2);
    put_event(19, '{-1, -1, 4, -1, -1, -1, -1, -1});
    put_tracks(1);
    put_vertex(19);
    accept_word = words_queued;
    put_event(19, '{1, 2, -1, -1, -1, -1, -1, -1});
    pad_to(accept_word + REPLAY_WORDS + 2);
    put_vertex(19);
    accept_word = words_queued;

    // during a halt, one header cuts event 21, discards event 20 and is dropped itself
    pad_to(accept_word + REPLAY_WORDS + 2);
    put_event(20, '{3, -1, -1, -1, -1, -1, -1, -1});
    put_header(1'b1, 0, 21);
    put_tracks(2);
    put_halt(1'b1);
    put_header(1'b1, 1, 20);
    put_tracks(2, 1'b1);
    put_halt(1'b0);
    put_vertex(20);
    put_tracks(3);

    // a first header with trk_last repeats the tag of the full event 22
    put_event(22, '{-1, 2, -1, -1, -1, -1, -1, -1});
    put_header(1'b1, 3, 22, 1'b1);
    put_vertex(22);
    put_tracks(REPLAY_WORDS + 4);
  endtask

  // random traffic
  task automatic build_random();
    int sizes[CONES];
    int tag;
    int choice;
    int cone;
    tag = 0;
    for (int e = 0; e < RANDOM_EVENTS; e++) begin
      // one event in ten repeats the tag of the one before
      if (e == 0 || $urandom_range(9) != 0)
        tag = 32 + e % 200;
      choice = $urandom_range(99);

      if (choice < 8) begin
        // an event cut off by the next first header
        put_header(1'b1, $urandom_range(3), tag);
        put_tracks($urandom_range(9));
        continue;
      end

      if (choice < 16) begin
        // cone overflow headers
        cone = $urandom_range(2);
        put_header(1'b1, cone, tag);
        put_tracks($urandom_range(CONE_TRACKS + 2));
        put_header(1'b0, cone, tag);
        put_tracks($urandom_range(3));
        put_header(1'b0, cone + 1 + $urandom_range(3), tag);
        put_tracks($urandom_range(CONE_TRACKS), 1'b1);
      end else begin
        for (int c = 0; c < CONES; c++) begin
          choice = $urandom_range(99);
          if (choice < 15)
            sizes[c] = -1;
          else if (choice < 45)
            sizes[c] = CONE_TRACKS;
          else if (choice < 55)
            sizes[c] = CONE_TRACKS + 1 + $urandom_range(2);
          else
            sizes[c] = $urandom_range(CONE_TRACKS - 1);
        end
        if (sizes[0] < 0 && $urandom_range(1) == 0)
          sizes[0] = 0;
        cone = -1;
        for (int c = 0; c < CONES; c++)
          if (sizes[c] >= 0)
            cone = c;
        if (cone < 0)
          sizes[0] = 1;
        put_event(tag, sizes);
      end

      // the vertex of the event, or an early or wrong one
      choice = $urandom_range(99);
      if (choice < 70) begin
        if ($urandom_range(3) == 0)
          put_tracks($urandom_range(3));
        put_vertex(tag);
      end else if (choice < 80) begin
        put_vertex(tag + 1);
      end else if (choice < 85) begin
        put_double(tag);
      end

      choice = $urandom_range(99);
      if (choice < 20)
        put_pause($urandom_range(1, 6));
      else if (choice < 23)
        put_pause(35);
      else if (choice < 35)
        put_tracks($urandom_range(1, 40));
      else if (choice < 36)
        put_reset($urandom_range(1, 3));
      else if (choice < 38) begin
        put_halt(1'b1);
        put_tracks($urandom_range(1, 10));
        put_halt(1'b0);
      end
    end
    put_tracks(REPLAY_WORDS + 8);
  endtask

  // driver
  int idle_period = 16;
  int vertex_phase = 0;
  int inject_word = -1;
  int words_sent = 0;
  bit stimulus_done = 1'b0;
  logic [127:0] model_flip = '0;

  initial begin : driver
    int cycle;
    int since_word;
    int seed;
    bit slot;
    bit done;
    bit vertex_now;
    bit word_now;

    void'($value$plusargs("idle=%d", idle_period));
    void'($value$plusargs("vphase=%d", vertex_phase));
    void'($value$plusargs("inject=%d", inject_word));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    build_directed();
    build_random();

    cycle = 0;
    since_word = 1000;
    while (commands.size() > 0) begin
      @(negedge clk);
      rst = 1'b0;
      trk_valid = 1'b0;
      trk_header = 1'($urandom);
      trk_last = 1'($urandom);
      trk_data = random_data();
      vtx_valid = 1'b0;
      vtx_tag = 8'($urandom);
      vtx_z = 16'($urandom);
      vtx_zvar = 16'($urandom);
      model_flip = '0;
      slot = idle_period == 0 || cycle % idle_period != idle_period - 1;
      cycle++;
      since_word++;
      done = 1'b0;
      vertex_now = 1'b0;
      word_now = 1'b0;
      while (!done && commands.size() > 0) begin
        case (commands[0].kind)
          CMD_HALT: begin
            halt_active = commands[0].count != 0;
            void'(commands.pop_front());
          end
          CMD_RESET, CMD_PAUSE: begin
            rst = commands[0].kind == CMD_RESET;
            commands[0].count--;
            if (commands[0].count == 0)
              void'(commands.pop_front());
            done = 1'b1;
          end
          CMD_DOUBLE: begin
            vtx_valid = 1'b1;
            vtx_tag = commands[0].tag;
            vtx_z = commands[0].z;
            vtx_zvar = commands[0].zvar;
            commands[0].count--;
            if (commands[0].count == 0) begin
              vertex_now = 1'b1;
              void'(commands.pop_front());
            end else begin
              done = 1'b1;
            end
          end
          CMD_VERTEX: begin
            if (!vertex_now && (slot || since_word >= 1 + vertex_phase)) begin
              vtx_valid = 1'b1;
              vtx_tag = commands[0].tag;
              vtx_z = commands[0].z;
              vtx_zvar = commands[0].zvar;
              vertex_now = 1'b1;
              void'(commands.pop_front());
            end else begin
              done = 1'b1;
            end
          end
          CMD_WORD: begin
            if (slot) begin
              trk_valid = 1'b1;
              trk_header = commands[0].header;
              trk_last = commands[0].last;
              trk_data = commands[0].data;
              if (words_sent == inject_word)
                model_flip = 128'h8;
              words_sent++;
              word_now = 1'b1;
              void'(commands.pop_front());
            end
            done = 1'b1;
          end
          default: done = 1'b1;
        endcase
      end
      if (word_now)
        since_word = 0;
    end
    @(negedge clk);
    trk_valid = 1'b0;
    rst = 1'b0;
    repeat (8) @(negedge clk);
    stimulus_done = 1'b1;
  end

  // reference of the link, vertex and replay rules, one step at each enabled edge
  typedef enum int {
    EMPTY,
    FILLING,
    FULL,
    REPLAYING
  } state_t;

  typedef enum int {
    OUTSIDE,
    OPEN,
    DROPPED
  } mode_t;

  typedef struct {
    int          due;
    logic [7:0]  info;
    logic [1:0]  valid;
    logic [127:0] track [2];
    logic [1:0]  sign_phi;
    logic [1:0]  sign_tanl;
    logic        set;
    logic [15:0] z;
    logic [15:0] zvar;
  } pair_t;

  typedef struct {
    logic [7:0]  tag;
    logic [15:0] z;
    logic [15:0] zvar;
  } vertex_t;

  state_t       ref_state [2];
  logic [7:0]   ref_tag [2];
  int           ref_count [2][CONES];
  logic [31:0]  ref_axis [2][CONES];
  logic [127:0] ref_track [2][CONES][CONE_TRACKS];
  mode_t        ref_mode;
  bit           ref_run;
  int           ref_fill;
  int           ref_cone;
  bit           ref_cone_dropped;
  bit           ref_active;
  int           ref_buffer;
  int           ref_done_edge;
  bit           ref_set;
  int           edge_count;
  vertex_t      waiting[$];
  pair_t        expected[$];

  // port words sampled at the last edge
  bit           sampled_valid;
  logic         sampled_header;
  logic         sampled_last;
  logic [127:0] sampled_data;

  // expectations for the cycle after an edge
  bit    expect_event;
  bit    expect_cone;
  bit    expect_lane;
  bit    lane_due;
  pair_t lane_pair;
  bit    lane_active;

  int errors = 0;
  int checked_pairs = 0;
  int checked_valid = 0;
  int ref_drops = 0;
  int dut_drops = 0;
  int event_strobes = 0;
  int cone_strobes = 0;

  // scenario counters
  int seen_open_discard = 0;
  int seen_no_buffer = 0;
  int seen_halt_refused = 0;
  int seen_older_discard = 0;
  int seen_stray_run = 0;
  int seen_cone_header = 0;
  int seen_track_overflow = 0;
  int seen_dropped_track = 0;
  int seen_accept = 0;
  int seen_vertex_active = 0;
  int seen_vertex_tag = 0;
  int seen_vertex_halt = 0;
  int seen_vertex_second = 0;
  int seen_two_drops = 0;
  int seen_vertex_own_last = 0;
  int seen_vertex_wins = 0;
  int seen_first_last_read = 0;
  int seen_first_last = 0;
  int seen_even_last = 0;
  int seen_header_flush = 0;
  int seen_reissue = 0;
  int seen_reissue_replaying = 0;
  int seen_reissue_vertex = 0;
  int seen_reissue_halt = 0;
  int seen_reissue_last = 0;
  int seen_three_lost = 0;

  task automatic reference_reset();
    ref_state[0] = EMPTY;
    ref_state[1] = EMPTY;
    ref_mode = OUTSIDE;
    ref_run = 1'b0;
    ref_active = 1'b0;
    ref_set = 1'b1;
    waiting.delete();
    expected.delete();
    lane_active = 1'b0;
  endtask

  task automatic start_replay(int b, vertex_t vertex);
    pair_t pair;
    int    c;
    int    word;
    int    t;
    logic [15:0] phi_difference;
    int    tanl_difference;
    ref_set = !ref_set;
    for (int w = 0; w < REPLAY_WORDS; w++) begin
      c = w / WORDS_PER_CONE;
      word = w % WORDS_PER_CONE;
      pair.due = edge_count + 3 + w;
      pair.info = {1'b1, w == REPLAY_WORDS - 1, 3'(c), 3'(word)};
      pair.set = ref_set;
      pair.z = vertex.z;
      pair.zvar = vertex.zvar;
      for (int k = 0; k < 2; k++) begin
        t = 2 * word + k;
        pair.valid[k] = t < ref_count[b][c];
        pair.track[k] = pair.valid[k] ? ref_track[b][c][t] : 'x;
        phi_difference = pair.track[k][15:0] - ref_axis[b][c][15:0];
        tanl_difference = int'($signed(pair.track[k][31:16])) - int'($signed(ref_axis[b][c][31:16]));
        pair.sign_phi[k] = phi_difference[15];
        pair.sign_tanl[k] = tanl_difference < 0;
      end
      expected.push_back(pair);
    end
    ref_state[b] = REPLAYING;
    ref_active = 1'b1;
    ref_buffer = b;
    ref_done_edge = edge_count + REPLAY_WORDS;
  endtask

  task automatic reference_edge();
    state_t  previous [2];
    vertex_t vertex;
    bit      accept;
    int      accept_buffer;
    bit      done;
    bit      first;
    int      cone;
    int      chosen;
    int      other;
    bit      event_strobe;
    bit      cone_strobe;
    bit      closes_other;
    logic [7:0] tag;

    edge_count++;
    previous = ref_state;
    first = sampled_header && sampled_data[HDR_FIRST];
    cone = int'(sampled_data[HDR_CONE+:3]);
    tag = sampled_data[HDR_TAG+:8];

    // vertex decision
    accept = 1'b0;
    accept_buffer = -1;
    closes_other = ref_mode == OPEN && sampled_last && !first;
    if (waiting.size() > 0) begin
      vertex = waiting[0];
      for (int b = 0; b < 2; b++)
        if (previous[b] == FULL && ref_tag[b] == vertex.tag)
          accept_buffer = b;
      if (!halt_active && !ref_active && accept_buffer >= 0) begin
        accept = 1'b1;
        seen_accept++;
        if (closes_other)
          seen_vertex_wins++;
      end else begin
        ref_drops++;
        if (halt_active)
          seen_vertex_halt++;
        else if (ref_active)
          seen_vertex_active++;
        else
          seen_vertex_tag++;
        if (closes_other && ref_tag[ref_fill] == vertex.tag)
          seen_vertex_own_last++;
      end
      ref_drops += waiting.size() - 1;
      waiting.delete();
    end

    done = ref_active && edge_count == ref_done_edge;

    // link word
    event_strobe = 1'b0;
    cone_strobe = 1'b0;
    if (first) begin
      chosen = -1;
      if (ref_mode == OPEN) begin
        event_strobe = 1'b1;
        seen_open_discard++;
        ref_state[ref_fill] = EMPTY;
      end

      // a repeated tag discards the full event, unless its vertex wins at this edge
      for (int b = 0; b < 2; b++) begin
        if (previous[b] == FULL && ref_tag[b] == tag) begin
          if (accept && accept_buffer == b) begin
            seen_reissue_vertex++;
          end else begin
            ref_state[b] = EMPTY;
            event_strobe = 1'b1;
            seen_reissue++;
            if (previous[1 - b] == REPLAYING)
              seen_reissue_replaying++;
            if (halt_active)
              seen_reissue_halt++;
            if (halt_active && ref_mode == OPEN)
              seen_three_lost++;
            if (sampled_last)
              seen_reissue_last++;
          end
        end
      end

      for (int b = 0; b < 2; b++)
        if (ref_state[b] == EMPTY)
          chosen = b;
      if (chosen >= 0 && !halt_active) begin
        ref_mode = OPEN;
        ref_fill = chosen;
        ref_state[chosen] = FILLING;
        ref_tag[chosen] = tag;
        for (int c = 0; c < CONES; c++)
          ref_count[chosen][c] = 0;
        ref_cone = cone;
        ref_axis[chosen][cone] = sampled_data[31:0];
        ref_cone_dropped = 1'b0;
        if (sampled_last)
          seen_first_last++;
      end else begin
        event_strobe = 1'b1;
        ref_mode = DROPPED;
        if (halt_active)
          seen_halt_refused++;
        else
          seen_no_buffer++;
        if (done && previous[ref_buffer] == REPLAYING)
          seen_first_last_read++;
      end
      ref_run = 1'b0;
    end else if (ref_mode == OPEN) begin
      if (sampled_header) begin
        if (ref_count[ref_fill][ref_cone] % 2 == 1 && !ref_cone_dropped)
          seen_header_flush++;
        if (cone > ref_cone) begin
          ref_cone = cone;
          ref_axis[ref_fill][cone] = sampled_data[31:0];
          ref_cone_dropped = 1'b0;
        end else begin
          cone_strobe = 1'b1;
          ref_cone_dropped = 1'b1;
          seen_cone_header++;
        end
      end else if (ref_cone_dropped) begin
        cone_strobe = 1'b1;
        seen_dropped_track++;
      end else if (ref_count[ref_fill][ref_cone] >= CONE_TRACKS) begin
        cone_strobe = 1'b1;
        seen_track_overflow++;
      end else begin
        ref_track[ref_fill][ref_cone][ref_count[ref_fill][ref_cone]] = sampled_data;
        ref_count[ref_fill][ref_cone]++;
        if (sampled_last && ref_count[ref_fill][ref_cone] % 2 == 1)
          seen_even_last++;
      end
    end else if (ref_mode == OUTSIDE) begin
      if (!ref_run) begin
        event_strobe = 1'b1;
        seen_stray_run++;
      end
      ref_run = 1'b1;
    end

    if (sampled_last) begin
      if (ref_mode == OPEN) begin
        ref_state[ref_fill] = FULL;
        other = 1 - ref_fill;
        if (previous[other] == FULL && !(accept && accept_buffer == other)) begin
          ref_state[other] = EMPTY;
          event_strobe = 1'b1;
          seen_older_discard++;
        end
      end
      ref_mode = OUTSIDE;
    end

    // replay start and end
    if (accept)
      start_replay(accept_buffer, vertex);
    if (done) begin
      ref_state[ref_buffer] = EMPTY;
      ref_active = 1'b0;
    end

    expect_event = event_strobe;
    expect_cone = cone_strobe;

    // lane input loaded at this edge
    lane_due = expected.size() > 0 && expected[0].due == edge_count;
    if (lane_due)
      lane_pair = expected.pop_front();
    lane_active = lane_due;
  endtask

  always @(posedge clk) begin
    expect_event = 1'b0;
    expect_cone = 1'b0;
    expect_lane = 1'b0;
    if (rst) begin
      reference_reset();
    end else if (sampled_valid) begin
      reference_edge();
      expect_lane = 1'b1;
    end
    if (!rst && waiting.size() > 0 && vtx_valid) begin
      ref_drops++;
      seen_vertex_second++;
      if (trk_valid)
        seen_two_drops++;
    end else if (vtx_valid) begin
      waiting.push_back('{vtx_tag, vtx_z, vtx_zvar});
    end
    sampled_valid = trk_valid;
    sampled_header = trk_header;
    sampled_last = trk_last;
    sampled_data = trk_data ^ model_flip;
  end

  // checks in the middle of each cycle
  task automatic fail(string what);
    errors++;
    if (errors <= 20)
      $display("ERROR %0t edge %0d: %s", $time, edge_count, what);
  endtask

  always @(negedge clk) begin
    if (trk_ovf_event !== expect_event)
      fail($sformatf("trk_ovf_event %b, expected %b", trk_ovf_event, expect_event));
    if (trk_ovf_cone !== expect_cone)
      fail($sformatf("trk_ovf_cone %b, expected %b", trk_ovf_cone, expect_cone));
    event_strobes += int'(trk_ovf_event === 1'b1);
    cone_strobes += int'(trk_ovf_cone === 1'b1);
    dut_drops += int'(vtx_drop === 1'b1);
    if (evt_drop !== trk_ovf_event || cone_drop !== trk_ovf_cone)
      fail("drop pulses differ from the strobes");
    if (busy !== (expected.size() > 0 || lane_active))
      fail($sformatf("busy %b with %0d pairs to come", busy, expected.size()));

    if (expect_lane) begin
      if (!lane_due) begin
        if (lane_info[7] !== 1'b0)
          fail($sformatf("lane input active with no pair due, info %h", lane_info));
      end else begin
        checked_pairs++;
        if (lane_info !== lane_pair.info)
          fail($sformatf("info %h, expected %h", lane_info, lane_pair.info));
        if (lane_valid !== lane_pair.valid)
          fail($sformatf("valid %b, expected %b (info %h)", lane_valid, lane_pair.valid, lane_pair.info));
        if (lane_set !== lane_pair.set)
          fail($sformatf("set %b, expected %b", lane_set, lane_pair.set));
        if ((lane_set ? z_pv1 : z_pv0) !== lane_pair.z || (lane_set ? zvar1 : zvar0) !== lane_pair.zvar)
          fail("vertex operands of the pair's set");
        for (int k = 0; k < 2; k++) begin
          if (lane_pair.valid[k]) begin
            checked_valid++;
            if (lane_track[128*k+:128] !== lane_pair.track[k])
              fail($sformatf("track %0d of info %h: %h, expected %h", k, lane_pair.info, lane_track[128*k+:128],
                             lane_pair.track[k]));
            if (lane_sign_phi[k] !== lane_pair.sign_phi[k] || lane_sign_tanl[k] !== lane_pair.sign_tanl[k])
              fail($sformatf("sign bits of track %0d of info %h", k, lane_pair.info));
          end
        end
      end
    end
  end

  // end of run
  task automatic require(int count, string what);
    if (count == 0)
      fail($sformatf("case never reached: %s", what));
  endtask

  initial begin : finish
    fork
      wait (stimulus_done);
      begin
        #200000;
        fail("watchdog");
      end
    join_any
    if (expected.size() != 0)
      fail($sformatf("%0d pairs never reached the lanes", expected.size()));
    if (dut_drops != ref_drops)
      fail($sformatf("%0d vertex drop pulses, expected %0d", dut_drops, ref_drops));
    require(seen_open_discard, "first header while an event is open");
    require(seen_no_buffer, "first header with no empty buffer");
    require(seen_halt_refused, "first header during a halt");
    require(seen_older_discard, "discard of the older full buffer");
    require(seen_stray_run, "words outside an event");
    require(seen_cone_header, "cone overflow header");
    require(seen_track_overflow, "track beyond the cone capacity");
    require(seen_dropped_track, "track of a dropped cone");
    require(seen_vertex_active, "vertex during a replay");
    require(seen_vertex_tag, "vertex with a wrong tag");
    require(seen_vertex_halt, "vertex during a halt");
    require(seen_vertex_second, "second strobe while pending");
    require(seen_two_drops, "second strobe at the edge that decides the first");
    require(seen_vertex_own_last, "vertex at its own trk_last");
    require(seen_vertex_wins, "vertex at the completion of the other event");
    require(seen_first_last_read, "first header at the last read");
    require(seen_first_last, "first header with trk_last");
    require(seen_even_last, "trk_last on an even track");
    require(seen_header_flush, "held track written at a header");
    require(seen_reissue, "first header repeating the tag of the full buffer");
    require(seen_reissue_replaying, "repeated tag while the other buffer replays");
    require(seen_reissue_vertex, "repeated tag at the edge that accepts the full buffer's vertex");
    require(seen_reissue_halt, "repeated tag during a halt");
    require(seen_reissue_last, "repeated tag on a first header with trk_last");
    require(seen_three_lost, "one header losing three events");
    $display("idle 1 in %0d, vertex phase %0d: %0d words, %0d vertices accepted, %0d pairs and %0d tracks checked",
             idle_period, vertex_phase, words_sent, seen_accept, checked_pairs, checked_valid);
    $display("strobes: %0d trk_ovf_event, %0d trk_ovf_cone, %0d vertex drops", event_strobes, cone_strobes,
             dut_drops);
    $display("repeated tags: %0d full events discarded, %0d while the other buffer replayed, %0d vertices won",
             seen_reissue, seen_reissue_replaying, seen_reissue_vertex);
    if (errors == 0)
      $display("FRONTEND PASS");
    else
      $display("FRONTEND FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
