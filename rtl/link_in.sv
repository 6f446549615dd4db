module link_in
  import melaleuca_pkg::*;
#(
  parameter int CONE_TRACKS = 16
) (
  input  logic                                   clk,
  input  logic                                   rst,
  input  logic                                   scan_en,
  input  logic                                   trk_valid,
  input  logic                                   trk_header,
  input  logic                                   trk_last,
  input  logic [127:0]                           trk_data,
  output logic                                   trk_ovf_event,
  output logic                                   trk_ovf_cone,
  output logic                                   en_link,
  output logic                                   en_lane0,
  output logic                                   en_lane1,
  output logic                                   en_sort,
  input  logic                                   halt_active,
  input  logic [1:0]                             replay_start,
  input  logic [1:0]                             replay_done,
  output logic [1:0]                             buffer_full,
  output logic [2*8-1:0]                         buffer_tag,
  output logic [2*CONES*COUNT_BITS-1:0]          buffer_count,
  output logic [2*CONES*32-1:0]                  buffer_axis,
  output logic [1:0]                             write_enable,
  output logic [ADDR_BITS-1:0]                   write_addr,
  output logic [255:0]                           write_data,
  output logic                                   evt_drop,
  output logic                                   cone_drop
);

  localparam int WORDS_PER_CONE = (CONE_TRACKS + 1) / 2;

  localparam logic [1:0] EMPTY = 2'd0;
  localparam logic [1:0] FILLING = 2'd1;
  localparam logic [1:0] FULL = 2'd2;
  localparam logic [1:0] REPLAYING = 2'd3;

  function automatic logic [1:0] state_of(logic [3:0] states, logic buffer);
    return buffer ? states[3:2] : states[1:0];
  endfunction

  // enable copies, one for each region
  // keep goes on the process as well, because a keep on the wires alone lets synthesis merge the flops
  (* keep *) logic enable_link;
  (* keep *) logic enable_lane0;
  (* keep *) logic enable_lane1;
  (* keep *) logic enable_sort;

  (* keep *)
  always_ff @(posedge clk) begin
    enable_link <= trk_valid;
    enable_lane0 <= trk_valid;
    enable_lane1 <= trk_valid;
    enable_sort <= trk_valid;
  end

  assign en_link = enable_link;
  assign en_lane0 = enable_lane0;
  assign en_lane1 = enable_lane1;
  assign en_sort = enable_sort;

  // port registers
  logic         word_header;
  logic         word_last;
  logic [127:0] word_data;

  always_ff @(posedge clk) begin
    word_header <= trk_header;
    word_last <= trk_last;
    word_data <= trk_data;
  end

  logic       header_first;
  logic [2:0] header_cone;
  logic [7:0] header_tag;

  assign header_first = word_data[HDR_FIRST];
  assign header_cone = word_data[HDR_CONE+:3];
  assign header_tag = word_data[HDR_TAG+:8];

  // link state
  logic                  event_open;
  logic                  event_dropped;
  logic                  outside_run;
  logic                  held_valid;
  logic                  cone_dropped;
  logic                  fill_buffer;
  logic [3:0]            buffer_state;
  logic [2:0]            cone_current;
  logic [COUNT_BITS-1:0] track_count;
  logic [127:0]          held_track;

  // event opening
  logic       first_header;
  logic [1:0] buffer_empty;
  logic [7:0] full_tag;
  logic       tag_reissued;
  logic       buffer_free;
  logic       new_buffer;
  logic       event_opens;
  logic       event_refused;
  logic       open_discarded;

  assign first_header = word_header & header_first;
  assign buffer_empty[0] = buffer_state[1:0] == EMPTY;
  assign buffer_empty[1] = buffer_state[3:2] == EMPTY;

  // a full buffer whose tag is issued again is discarded, unless a vertex starts it at this edge
  assign full_tag = buffer_full[1] ? buffer_tag[15:8] : buffer_tag[7:0];
  assign tag_reissued = first_header & (|buffer_full) & (full_tag == header_tag) & ~(|replay_start);

  // the link gives the buffer it frees, an open event's or a reissued tag's, to the new event
  // an empty buffer is preferred, and the full one is taken only when tag_reissued frees it, never at a vertex start
  assign buffer_free = event_open | (|buffer_empty) | tag_reissued;
  assign new_buffer = event_open ? fill_buffer : ~buffer_empty[0] & (buffer_empty[1] | buffer_full[1]);
  assign event_opens = first_header & buffer_free & ~halt_active;
  assign event_refused = first_header & ~event_opens;
  assign open_discarded = first_header & event_open;

  // words of the open event
  logic in_event;
  logic cone_opens;
  logic cone_refused;
  logic track_word;
  logic track_stored;
  logic track_refused;

  assign in_event = event_open & ~first_header;
  assign cone_opens = in_event & word_header & (header_cone > cone_current);
  assign cone_refused = in_event & word_header & ~cone_opens;
  assign track_word = in_event & ~word_header;
  assign track_stored = track_word & ~cone_dropped & (track_count < COUNT_BITS'(CONE_TRACKS));
  assign track_refused = track_word & ~track_stored;

  // words outside any event
  logic stray_word;

  assign stray_word = ~event_open & ~event_dropped & ~first_header;

  // event close and discard of the older full buffer
  logic event_closes;
  logic current_buffer;
  logic other_buffer;
  logic other_discarded;

  assign event_closes = word_last & (in_event | event_opens);
  assign current_buffer = event_opens ? new_buffer : fill_buffer;
  assign other_buffer = ~current_buffer;
  assign other_discarded = event_closes & (state_of(buffer_state, other_buffer) == FULL)
                         & ~replay_start[other_buffer];

  // pair writes
  logic pair_write;
  logic last_write;
  logic held_write;
  logic buffer_write;

  assign pair_write = track_stored & track_count[0];
  assign last_write = track_stored & ~track_count[0] & word_last;
  assign held_write = held_valid & in_event & ~track_stored;
  assign buffer_write = en_link & (pair_write | last_write | held_write);

  assign write_enable[0] = buffer_write & ~fill_buffer;
  assign write_enable[1] = buffer_write & fill_buffer;
  assign write_addr = ADDR_BITS'(cone_current * WORDS_PER_CONE) + ADDR_BITS'(track_count[COUNT_BITS-1:1]);
  assign write_data = {word_data, last_write ? word_data : held_track};

  // next link state
  logic                  event_open_next;
  logic                  event_dropped_next;
  logic                  held_valid_next;
  logic                  cone_dropped_next;
  logic                  fill_buffer_next;
  logic [3:0]            buffer_state_next;
  logic [2:0]            cone_current_next;
  logic [COUNT_BITS-1:0] track_count_next;
  logic                  cone_starts;

  assign cone_starts = event_opens | cone_opens;

  assign event_open_next = (event_opens | in_event) & ~word_last;
  assign event_dropped_next = (event_refused | (event_dropped & ~first_header)) & ~word_last;
  assign held_valid_next = track_stored & ~track_count[0] & ~word_last;
  assign cone_dropped_next = cone_starts ? 1'b0 : cone_dropped | cone_refused;
  assign fill_buffer_next = event_opens ? new_buffer : fill_buffer;
  assign cone_current_next = cone_starts ? header_cone : cone_current;
  assign track_count_next = cone_starts ? '0 : track_count + COUNT_BITS'(track_stored);

  pipe_reg #(.WIDTH(10)) u_state (
    .clk        (clk),
    .load       (en_link | rst),
    .test_enable(scan_en),
    .d          (rst ? 10'd0 : {event_open_next, event_dropped_next, stray_word, held_valid_next,
                                cone_dropped_next, fill_buffer_next, buffer_state_next}),
    .q          ({event_open, event_dropped, outside_run, held_valid,
                  cone_dropped, fill_buffer, buffer_state})
  );

  pipe_reg #(.WIDTH(3 + COUNT_BITS)) u_cone (
    .clk        (clk),
    .load       (en_link & (cone_starts | track_stored)),
    .test_enable(scan_en),
    .d          ({cone_current_next, track_count_next}),
    .q          ({cone_current, track_count})
  );

  pipe_reg #(.WIDTH(128)) u_held (
    .clk        (clk),
    .load       (en_link & track_stored & ~track_count[0]),
    .test_enable(scan_en),
    .d          (word_data),
    .q          (held_track)
  );

  // state, tag, track counts and axes of each buffer
  for (genvar b = 0; b < 2; b++) begin : gen_buffer
    localparam logic INDEX = 1'(b);
    localparam int STATE_LOW = 2 * b;
    localparam int TAG_LOW = 8 * b;
    localparam int COUNT_LOW = CONES * COUNT_BITS * b;

    logic [1:0]                  state;
    logic [1:0]                  state_next;
    logic                        opens_here;
    logic                        stores_here;
    logic                        tag_load;
    logic                        count_load;
    logic [7:0]                  tag;
    logic [CONES*COUNT_BITS-1:0] count;
    logic [CONES*COUNT_BITS-1:0] count_next;

    assign state = buffer_state[STATE_LOW+:2];
    assign opens_here = event_opens & (new_buffer == INDEX);
    assign stores_here = track_stored & (fill_buffer == INDEX);

    always_comb begin
      state_next = state;
      if (open_discarded && fill_buffer == INDEX)
        state_next = EMPTY;
      if (tag_reissued && state == FULL)
        state_next = EMPTY;
      if (opens_here)
        state_next = FILLING;
      if (event_closes && current_buffer == INDEX)
        state_next = FULL;
      if (other_discarded && other_buffer == INDEX)
        state_next = EMPTY;
      if (replay_start[b])
        state_next = REPLAYING;
      if (replay_done[b])
        state_next = EMPTY;
    end

    assign buffer_state_next[STATE_LOW+:2] = state_next;
    assign buffer_full[b] = state == FULL;

    always_comb begin
      count_next = count;
      for (int cone = 0; cone < CONES; cone++) begin
        if (cone == int'(cone_current))
          count_next[cone*COUNT_BITS+:COUNT_BITS] = track_count + 1'b1;
      end
      if (opens_here)
        count_next = '0;
    end

    assign tag_load = en_link & opens_here;
    assign count_load = en_link & (opens_here | stores_here);

    pipe_reg #(.WIDTH(8)) u_tag (
      .clk        (clk),
      .load       (tag_load),
      .test_enable(scan_en),
      .d          (header_tag),
      .q          (tag)
    );

    pipe_reg #(.WIDTH(CONES * COUNT_BITS)) u_count (
      .clk        (clk),
      .load       (count_load),
      .test_enable(scan_en),
      .d          (count_next),
      .q          (count)
    );

    assign buffer_tag[TAG_LOW+:8] = tag;
    assign buffer_count[COUNT_LOW+:CONES*COUNT_BITS] = count;

    for (genvar c = 0; c < CONES; c++) begin : gen_cone
      localparam int AXIS_LOW = 32 * (CONES * b + c);

      logic        axis_load;
      logic [31:0] axis;

      assign axis_load = en_link & cone_starts & (current_buffer == INDEX) & (header_cone == 3'(c));

      pipe_reg #(.WIDTH(32)) u_axis (
        .clk        (clk),
        .load       (axis_load),
        .test_enable(scan_en),
        .d          (word_data[31:0]),
        .q          (axis)
      );

      assign buffer_axis[AXIS_LOW+:32] = axis;
    end
  end

  // overflow strobes
  logic event_strobe;
  logic cone_strobe;

  assign event_strobe = open_discarded | tag_reissued | event_refused | (stray_word & ~outside_run) | other_discarded;
  assign cone_strobe = cone_refused | track_refused;

  always_ff @(posedge clk) begin
    trk_ovf_event <= ~rst & en_link & event_strobe;
    trk_ovf_cone <= ~rst & en_link & cone_strobe;
  end

  assign evt_drop = trk_ovf_event;
  assign cone_drop = trk_ovf_cone;

  // two full buffers never coexist, a full buffer's tag is unique, and only a filling buffer is written
  always @(posedge clk) begin
    if (!rst) begin
      assert (buffer_full != 2'b11);
      assert (!(event_open && (|buffer_full) && buffer_tag[15:8] == buffer_tag[7:0]));
      assert (!buffer_write || state_of(buffer_state, fill_buffer) == FILLING);
    end
  end

endmodule
