module sorter
  import melaleuca_pkg::*;
#(
  parameter int CONE_TRACKS = 16
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     en,
  input  logic                     scan_en,
  input  logic [7:0]               in_info,
  input  logic [KEY_BITS-1:0]      key_even,
  input  logic [KEY_BITS-1:0]      key_odd,
  output logic                     out_valid,
  output logic                     out_last_of_event,
  output logic [2:0]               out_cone,
  output logic [KEY_BITS-1:0]      out_key0,
  output logic [KEY_BITS-1:0]      out_key1,
  output logic [KEY_BITS-1:0]      out_key2,
  output logic [4*CONE_TRACKS-1:0] out_order,
  output logic                     busy
);

  localparam int WORDS = (CONE_TRACKS + 1) / 2;
  localparam int STAGES = 5;
  localparam int LEVELS = 2 * STAGES;
  localparam int ENTRY_BITS = KEY_BITS + SLOT_BITS;

  // batcher odd-even merge network, one level for each (p, k) pair
  function automatic int partner(int size, int level, int position);
    int depth;
    int last;
    int result;
    depth = 0;
    result = -1;
    for (int p = 1; p < size; p = 2 * p) begin
      for (int k = p; k >= 1; k = k / 2) begin
        if (depth == level) begin
          for (int j = k % p; j <= size - 1 - k; j = j + 2 * k) begin
            last = (k - 1 < size - j - k - 1) ? k - 1 : size - j - k - 1;
            for (int i = 0; i <= last; i++) begin
              if ((i + j) / (2 * p) == (i + j + k) / (2 * p)) begin
                if (i + j == position)
                  result = i + j + k;
                if (i + j + k == position)
                  result = i + j;
              end
            end
          end
        end
        depth++;
      end
    end
    return result;
  endfunction

  localparam int LANE_SLOT = 2 * (WORDS - 1);

  logic                  enter;
  logic [STAGES:1]       valid;
  logic [STAGES-1:0]     entered;
  logic [STAGES-1:0]     last_of_event;
  logic [2:0]            cone [STAGES];
  logic [ENTRY_BITS-1:0] slots [CONE_TRACKS];

  // the first level only pairs slots 2w and 2w+1, so words 0 to P-2 are sorted
  // on their way into the collection, and only the last word's pair waits for stage 1.
  for (genvar word = 0; word < WORDS - 1; word++) begin : gen_collect
    logic                swap_d;
    logic                swap_q;
    logic [KEY_BITS-1:0] upper;
    logic [KEY_BITS-1:0] lower;

    assign swap_d = key_odd > key_even;

    pipe_reg #(.WIDTH(2 * KEY_BITS + 1)) u_keys (
      .clk        (clk),
      .load       (en & in_info[7] & (in_info[2:0] == 3'(word))),
      .test_enable(scan_en),
      .d          ({swap_d, swap_d ? {key_even, key_odd} : {key_odd, key_even}}),
      .q          ({swap_q, lower, upper})
    );

    assign slots[2*word] = {upper, SLOT_BITS'(2 * word + 32'(swap_q))};
    assign slots[2*word+1] = {lower, SLOT_BITS'(2 * word + 1 - 32'(swap_q))};
  end

  // last word straight from the lanes
  assign slots[LANE_SLOT] = {key_even, SLOT_BITS'(LANE_SLOT)};

  if (LANE_SLOT + 1 < CONE_TRACKS) begin : gen_lane_odd
    logic swap;

    assign swap = key_odd > key_even;
    assign slots[LANE_SLOT+1] = {key_odd, SLOT_BITS'(LANE_SLOT + 1)};
  end

  assign enter = in_info[7] & (in_info[2:0] == 3'(WORDS - 1));
  assign entered = {valid[STAGES-1:1], enter};
  assign last_of_event[0] = in_info[6];
  assign cone[0] = in_info[5:3];

  // two compare and exchange levels a stage
  for (genvar level = 0; level < LEVELS; level++) begin : gen_level
    logic [ENTRY_BITS-1:0] inputs [CONE_TRACKS];
    logic [ENTRY_BITS-1:0] outputs [CONE_TRACKS];

    if (level == 0) begin : gen_first
      assign inputs = slots;
    end else if (level % 2 == 1) begin : gen_chain
      assign inputs = gen_level[level-1].outputs;
    end else begin : gen_register
      localparam int STAGE = level / 2;

      logic [CONE_TRACKS*ENTRY_BITS-1:0] entries_d;
      logic [CONE_TRACKS*ENTRY_BITS-1:0] entries_q;

      for (genvar position = 0; position < CONE_TRACKS; position++) begin : gen_pack
        assign entries_d[position*ENTRY_BITS +: ENTRY_BITS] = gen_level[level-1].outputs[position];
        assign inputs[position] = entries_q[position*ENTRY_BITS +: ENTRY_BITS];
      end

      pipe_reg #(.WIDTH(CONE_TRACKS * ENTRY_BITS + 4)) u_entries (
        .clk        (clk),
        .load       (en & entered[STAGE-1]),
        .test_enable(scan_en),
        .d          ({last_of_event[STAGE-1], cone[STAGE-1], entries_d}),
        .q          ({last_of_event[STAGE], cone[STAGE], entries_q})
      );
    end

    for (genvar position = 0; position < CONE_TRACKS; position++) begin : gen_position
      localparam int OTHER = partner(CONE_TRACKS, level, position);

      if (OTHER < 0 || (level == 0 && OTHER < LANE_SLOT)) begin : gen_pass
        assign outputs[position] = inputs[position];
      end else if (OTHER > position) begin : gen_compare
        logic exchange;

        // lane keys arrive late, so the collected key is compared with both of them
        // and the lane pair's own swap picks the result.
        if (level == 1 && OTHER >= LANE_SLOT && LANE_SLOT + 1 < CONE_TRACKS) begin : gen_ahead
          logic even_greater;
          logic odd_greater;

          assign even_greater = key_even > inputs[position][ENTRY_BITS-1:SLOT_BITS];
          assign odd_greater = key_odd > inputs[position][ENTRY_BITS-1:SLOT_BITS];
          assign exchange = (gen_lane_odd.swap ^ (OTHER == LANE_SLOT)) ? even_greater : odd_greater;
        end else begin : gen_plain
          assign exchange = inputs[OTHER][ENTRY_BITS-1:SLOT_BITS] > inputs[position][ENTRY_BITS-1:SLOT_BITS];
        end

        assign outputs[position] = exchange ? inputs[OTHER] : inputs[position];
        assign outputs[OTHER] = exchange ? inputs[position] : inputs[OTHER];
      end
    end
  end

  // stage 5 keeps the three leading keys and the order
  logic [4*CONE_TRACKS-1:0] order;

  for (genvar position = 0; position < CONE_TRACKS; position++) begin : gen_order
    assign order[4*position +: 4] = gen_level[LEVELS-1].outputs[position][SLOT_BITS-1:0];
  end

  pipe_reg #(.WIDTH(3 * KEY_BITS + 4 * CONE_TRACKS + 4)) u_result (
    .clk        (clk),
    .load       (en & valid[STAGES-1]),
    .test_enable(scan_en),
    .d          ({last_of_event[STAGES-1], cone[STAGES-1],
                  gen_level[LEVELS-1].outputs[0][ENTRY_BITS-1:SLOT_BITS],
                  gen_level[LEVELS-1].outputs[1][ENTRY_BITS-1:SLOT_BITS],
                  gen_level[LEVELS-1].outputs[2][ENTRY_BITS-1:SLOT_BITS],
                  order}),
    .q          ({out_last_of_event, out_cone, out_key0, out_key1, out_key2, out_order})
  );

  // valid bits
  pipe_reg #(.WIDTH(STAGES)) u_valid (
    .clk        (clk),
    .load       (en | rst),
    .test_enable(scan_en),
    .d          (rst ? '0 : entered),
    .q          (valid)
  );

  assign out_valid = valid[STAGES];
  assign busy = |valid;

endmodule
