module replay
  import melaleuca_pkg::*;
#(
  parameter int CONE_TRACKS = 16
) (
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  en,
  input  logic                                  scan_en,
  input  logic                                  vtx_valid,
  input  logic [15:0]                           vtx_z,
  input  logic [15:0]                           vtx_zvar,
  input  logic [7:0]                            vtx_tag,
  input  logic                                  halt_active,
  input  logic [1:0]                            buffer_full,
  input  logic [2*8-1:0]                        buffer_tag,
  input  logic [2*CONES*COUNT_BITS-1:0]         buffer_count,
  input  logic [2*CONES*32-1:0]                 buffer_axis,
  output logic [1:0]                            replay_start,
  output logic [1:0]                            replay_done,
  output logic [1:0]                            read_enable,
  output logic [ADDR_BITS-1:0]                  read_addr,
  input  logic [2*256-1:0]                      read_data,
  output logic [7:0]                            lane_info,
  output logic [1:0]                            lane_valid,
  output logic [2*128-1:0]                      lane_track,
  output logic [1:0]                            lane_sign_phi,
  output logic [1:0]                            lane_sign_tanl,
  output logic                                  lane_set,
  output logic [15:0]                           z_pv0,
  output logic [15:0]                           z_pv1,
  output logic [15:0]                           zvar0,
  output logic [15:0]                           zvar1,
  output logic                                  vtx_drop,
  output logic                                  busy
);

  localparam int WORDS_PER_CONE = (CONE_TRACKS + 1) / 2;
  localparam int REPLAY_WORDS = CONES * WORDS_PER_CONE;

  // vertex port registers
  logic        vertex_valid;
  logic [15:0] vertex_z;
  logic [15:0] vertex_zvar;
  logic [7:0]  vertex_tag;

  always_ff @(posedge clk) begin
    vertex_valid <= vtx_valid;
    vertex_z <= vtx_z;
    vertex_zvar <= vtx_zvar;
    vertex_tag <= vtx_tag;
  end

  // pending vertex
  logic        pending;
  logic [15:0] pending_z;
  logic [15:0] pending_zvar;
  logic [7:0]  pending_tag;

  always_ff @(posedge clk) begin
    pending <= ~rst & ~en & (pending | vertex_valid);
  end

  pipe_reg #(.WIDTH(40)) u_pending (
    .clk        (clk),
    .load       (vertex_valid & ~pending & ~en),
    .test_enable(scan_en),
    .d          ({vertex_tag, vertex_zvar, vertex_z}),
    .q          ({pending_tag, pending_zvar, pending_z})
  );

  // acceptance
  logic        candidate_valid;
  logic [15:0] candidate_z;
  logic [15:0] candidate_zvar;
  logic [7:0]  candidate_tag;
  logic [1:0]  tag_match;
  logic        active;
  logic        accept;
  logic        start_buffer;

  assign candidate_valid = pending | vertex_valid;
  assign candidate_z = pending ? pending_z : vertex_z;
  assign candidate_zvar = pending ? pending_zvar : vertex_zvar;
  assign candidate_tag = pending ? pending_tag : vertex_tag;

  assign tag_match[0] = buffer_full[0] & (buffer_tag[7:0] == candidate_tag);
  assign tag_match[1] = buffer_full[1] & (buffer_tag[15:8] == candidate_tag);
  assign accept = en & candidate_valid & ~halt_active & ~active & (|tag_match);
  assign start_buffer = tag_match[1];

  assign replay_start[0] = accept & ~start_buffer;
  assign replay_start[1] = accept & start_buffer;

  // drop pulses
  // a refused pending vertex and a second strobe can meet at one edge, and the second pulse follows a cycle later
  logic second_drop;
  logic refused_drop;
  logic drop_owed;

  assign second_drop = pending & vertex_valid;
  assign refused_drop = en & candidate_valid & ~accept;

  always_ff @(posedge clk) begin
    vtx_drop <= ~rst & (second_drop | refused_drop | drop_owed);
    drop_owed <= ~rst & ((second_drop & refused_drop) | (drop_owed & (second_drop | refused_drop)));
  end

  // vertex operand sets
  logic current_set;

  pipe_reg #(.WIDTH(32)) u_set0 (
    .clk        (clk),
    .load       (accept & current_set),
    .test_enable(scan_en),
    .d          ({candidate_zvar, candidate_z}),
    .q          ({zvar0, z_pv0})
  );

  pipe_reg #(.WIDTH(32)) u_set1 (
    .clk        (clk),
    .load       (accept & ~current_set),
    .test_enable(scan_en),
    .d          ({candidate_zvar, candidate_z}),
    .q          ({zvar1, z_pv1})
  );

  // read addressing
  logic                 replay_buffer;
  logic [ADDR_BITS-1:0] word_addr;
  logic [2:0]           cone_index;
  logic [2:0]           word_index;
  logic                 read;
  logic                 last_read;
  logic                 cone_end;

  assign read = active & en;
  assign last_read = word_addr == ADDR_BITS'(REPLAY_WORDS - 1);
  assign cone_end = word_index == 3'(WORDS_PER_CONE - 1);

  assign read_enable[0] = read & ~replay_buffer;
  assign read_enable[1] = read & replay_buffer;
  assign read_addr = word_addr;
  assign replay_done[0] = read & last_read & ~replay_buffer;
  assign replay_done[1] = read & last_read & replay_buffer;

  logic                 replay_buffer_next;
  logic [ADDR_BITS-1:0] word_addr_next;
  logic [2:0]           cone_index_next;
  logic [2:0]           word_index_next;

  always_comb begin
    replay_buffer_next = replay_buffer;
    word_addr_next = word_addr;
    cone_index_next = cone_index;
    word_index_next = word_index;
    if (accept) begin
      replay_buffer_next = start_buffer;
      word_addr_next = '0;
      cone_index_next = '0;
      word_index_next = '0;
    end else if (active) begin
      word_addr_next = word_addr + 1'b1;
      cone_index_next = cone_end ? cone_index + 1'b1 : cone_index;
      word_index_next = cone_end ? 3'd0 : word_index + 1'b1;
    end
  end

  pipe_reg #(.WIDTH(1 + ADDR_BITS + 3 + 3)) u_address (
    .clk        (clk),
    .load       (accept | read),
    .test_enable(scan_en),
    .d          ({replay_buffer_next, word_addr_next, cone_index_next, word_index_next}),
    .q          ({replay_buffer, word_addr, cone_index, word_index})
  );

  // fetch stage: the buffer captures the word
  logic       fetch_active;
  logic       fetch_last;
  logic [2:0] fetch_cone;
  logic [2:0] fetch_word;
  logic       fetch_buffer;
  logic       fetch_set;

  pipe_reg #(.WIDTH(3)) u_control (
    .clk        (clk),
    .load       (en | rst),
    .test_enable(scan_en),
    .d          (rst ? 3'b001 : {accept | (active & ~last_read), active, current_set ^ accept}),
    .q          ({active, fetch_active, current_set})
  );

  pipe_reg #(.WIDTH(9)) u_fetch (
    .clk        (clk),
    .load       (en & active),
    .test_enable(scan_en),
    .d          ({last_read, cone_index, word_index, replay_buffer, current_set}),
    .q          ({fetch_last, fetch_cone, fetch_word, fetch_buffer, fetch_set})
  );

  // check stage: read data, slot valid bits and signs against the cone axis
  logic [255:0]          fetch_data;
  logic [31:0]           fetch_axis;
  logic [COUNT_BITS-1:0] fetch_count;
  logic [1:0]            fetch_valid;
  logic [1:0]            fetch_sign_phi;
  logic [1:0]            fetch_sign_tanl;

  assign fetch_data = fetch_buffer ? read_data[511:256] : read_data[255:0];
  assign fetch_axis = buffer_axis[32*{fetch_buffer, fetch_cone}+:32];
  assign fetch_count = buffer_count[COUNT_BITS*{fetch_buffer, fetch_cone}+:COUNT_BITS];

  for (genvar k = 0; k < 2; k++) begin : gen_slot
    localparam int TRACK_LOW = 128 * k;
    localparam logic PARITY = 1'(k);

    logic [15:0] phi;
    logic [15:0] tanl;
    logic [15:0] phi_difference;
    logic [16:0] tanl_difference;

    assign phi = fetch_data[TRACK_LOW+TRK_PHI+:16];
    assign tanl = fetch_data[TRACK_LOW+TRK_TANL+:16];
    assign phi_difference = phi - fetch_axis[HDR_PHI+:16];
    assign tanl_difference = {tanl[15], tanl} - {fetch_axis[HDR_TANL+15], fetch_axis[HDR_TANL+:16]};

    assign fetch_valid[PARITY] = fetch_active & (COUNT_BITS'({fetch_word, PARITY}) < fetch_count);
    assign fetch_sign_phi[PARITY] = phi_difference[15];
    assign fetch_sign_tanl[PARITY] = tanl_difference[16];
  end

  logic         check_active;
  logic [1:0]   check_valid;
  logic         check_last;
  logic [2:0]   check_cone;
  logic [2:0]   check_word;
  logic         check_set;
  logic [1:0]   check_sign_phi;
  logic [1:0]   check_sign_tanl;
  logic [255:0] check_data;

  pipe_reg #(.WIDTH(3)) u_check_valid (
    .clk        (clk),
    .load       (en | rst),
    .test_enable(scan_en),
    .d          (rst ? 3'b000 : {fetch_active, fetch_valid}),
    .q          ({check_active, check_valid})
  );

  pipe_reg #(.WIDTH(12)) u_check_side (
    .clk        (clk),
    .load       (en & fetch_active),
    .test_enable(scan_en),
    .d          ({fetch_last, fetch_cone, fetch_word, fetch_set, fetch_sign_phi, fetch_sign_tanl}),
    .q          ({check_last, check_cone, check_word, check_set, check_sign_phi, check_sign_tanl})
  );

  pipe_reg #(.WIDTH(256)) u_check_data (
    .clk        (clk),
    .load       (en & fetch_active),
    .test_enable(scan_en),
    .d          (fetch_data),
    .q          (check_data)
  );

  // lane input registers
  logic       input_active;
  logic       input_last;
  logic [2:0] input_cone;
  logic [2:0] input_word;

  pipe_reg #(.WIDTH(3)) u_input_valid (
    .clk        (clk),
    .load       (en | rst),
    .test_enable(scan_en),
    .d          (rst ? 3'b000 : {check_active, check_valid}),
    .q          ({input_active, lane_valid})
  );

  pipe_reg #(.WIDTH(12)) u_input_side (
    .clk        (clk),
    .load       (en & check_active),
    .test_enable(scan_en),
    .d          ({check_last, check_cone, check_word, check_set, check_sign_phi, check_sign_tanl}),
    .q          ({input_last, input_cone, input_word, lane_set, lane_sign_phi, lane_sign_tanl})
  );

  pipe_reg #(.WIDTH(256)) u_input_data (
    .clk        (clk),
    .load       (en & check_active),
    .test_enable(scan_en),
    .d          (check_data),
    .q          (lane_track)
  );

  assign lane_info = {input_active, input_last, input_cone, input_word};
  assign busy = active | fetch_active | check_active | input_active;

endmodule
