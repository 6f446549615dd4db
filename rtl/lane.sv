module lane
  import melaleuca_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         en,
  input  logic         scan_en,
  input  logic [7:0]   in_info,
  input  logic         in_valid,
  input  logic [127:0] in_track,
  input  logic         in_sign_phi,
  input  logic         in_sign_tanl,
  input  logic         in_set,
  input  logic [15:0]  z_pv0,
  input  logic [15:0]  z_pv1,
  input  logic [15:0]  zvar0,
  input  logic [15:0]  zvar1,
  input  logic [15:0]  beam_var,
  input  logic         table_select,
  input  logic         bs_ce,
  input  logic         lr_ce,
  input  logic         table_we,
  input  logic [7:0]   table_addr,
  input  logic [127:0] table_wdata,
  output logic [63:0]  bs_rdata,
  output logic [127:0] lr_rdata,
  output logic [7:0]   out_info,
  output logic [19:0]  out_key,
  output logic         busy
);

  localparam int STAGES = 14;

  // Values that ride along are indexed by the stage whose register holds them.
  // The operand sets and beam_var are read by the stage that uses them instead of
  // being carried. A set is rewritten only by the vertex after next, which is
  // accepted once the replay in between has ended, at least 40 enabled edges
  // later, and beam_var changes only while halted.
  logic [STAGES:0]      active;
  logic [13:0]          valid;
  logic [STAGES:0][6:0] info;
  logic [12:0][2:0]     track_class;
  logic [6:0]           set;
  logic [5:0]           sign_phi;
  logic [6:0]           sign_tanl;
  logic [6:0][7:0]      var_d0;
  logic [6:0][7:0]      var_phi;
  logic [6:0][7:0]      var_z0;
  logic [6:0][7:0]      var_tanl;

  // stage valid and active bits
  assign active[0] = in_info[7];
  assign valid[0] = in_valid;

  pipe_reg #(.WIDTH(27)) u_control (
    .clk        (clk),
    .load       (en | rst),
    .test_enable(scan_en),
    .d          (rst ? '0 : {active[STAGES-1:0], valid[12:0]}),
    .q          ({active[STAGES:1], valid[13:1]})
  );

  assign busy = |active[STAGES:1];

  // track fields
  logic [15:0] tanl;
  logic [15:0] d0;
  logic [15:0] z0;
  logic [15:0] rinv;

  assign info[0] = in_info[6:0];
  assign set[0] = in_set;
  assign sign_phi[0] = in_sign_phi;
  assign sign_tanl[0] = in_sign_tanl;
  assign tanl = in_track[TRK_TANL+:16];
  assign d0 = in_track[TRK_D0+:16];
  assign z0 = in_track[TRK_Z0+:16];
  assign rinv = in_track[TRK_RINV+:16];
  assign var_d0[0] = in_track[TRK_VAR_D0+:8];
  assign var_phi[0] = in_track[TRK_VAR_PHI+:8];
  assign var_z0[0] = in_track[TRK_VAR_Z0+:8];
  assign var_tanl[0] = in_track[TRK_VAR_TANL+:8];

  // track class
  logic [15:0] rinv_magnitude;
  logic [15:0] tanl_magnitude;
  logic [1:0]  curvature;

  assign rinv_magnitude = rinv[15] ? -rinv : rinv;
  assign tanl_magnitude = tanl[15] ? -tanl : tanl;
  assign curvature = (rinv_magnitude >= 16'd12288) ? 2'd3 : rinv_magnitude[13:12];
  assign track_class[0] = {curvature, tanl_magnitude >= 16'd4096};

  // stage 1 beamspot read
  logic [63:0] beamspot;
  logic [15:0] tanl_1;
  logic [15:0] d0_1;
  logic [15:0] z0_1;
  logic [7:0]  cov_d0phi_1;
  logic [7:0]  cov_z0tanl_1;

  sram_beamspot u_bs_table (
    .clk         (clk),
    .rst         (rst),
    .en          (en),
    .scan_en     (scan_en),
    .lane_read   (in_valid),
    .lane_addr   (in_track[TRK_PHI+8+:8]),
    .lane_data   (beamspot),
    .table_select(table_select),
    .table_ce    (bs_ce),
    .table_we    (table_we),
    .table_addr  (table_addr),
    .table_wdata ({table_wdata[127:96], table_wdata[31:0]}),
    .table_rdata (bs_rdata)
  );

  pipe_reg #(.WIDTH(109)) u_stage1 (
    .clk        (clk),
    .load       (en),
    .test_enable(scan_en),
    .d          ({info[0], set[0], sign_phi[0], sign_tanl[0], track_class[0], tanl, d0, z0,
                  var_d0[0], var_phi[0], in_track[TRK_COV_D0PHI+:8], var_z0[0], var_tanl[0],
                  in_track[TRK_COV_Z0TANL+:8]}),
    .q          ({info[1], set[1], sign_phi[1], sign_tanl[1], track_class[1], tanl_1, d0_1,
                  z0_1, var_d0[1], var_phi[1], cov_d0phi_1, var_z0[1], var_tanl[1],
                  cov_z0tanl_1})
  );

  // stage 2 Jacobian terms and vertex z
  logic [15:0] z_1;
  logic [16:0] z_offset_1;

  assign z_1 = set[1] ? z_pv1 : z_pv0;
  assign z_offset_1 = {z0_1[15], z0_1} - {z_1[15], z_1};

  logic [15:0] z_2;
  logic [15:0] j0_2;
  logic [15:0] j1_2;
  logic [15:0] j2_2;
  logic [15:0] j3_2;
  logic [15:0] tanl_2;
  logic [15:0] d0_2;
  logic [16:0] z_offset_2;
  logic [7:0]  cov_d0phi_2;
  logic [7:0]  cov_z0tanl_2;

  pipe_reg #(.WIDTH(190)) u_stage2 (
    .clk        (clk),
    .load       (en),
    .test_enable(scan_en),
    .d          ({beamspot, z_1, info[1], set[1], sign_phi[1], sign_tanl[1], track_class[1],
                  tanl_1, d0_1, z_offset_1, var_d0[1], var_phi[1], cov_d0phi_1, var_z0[1],
                  var_tanl[1], cov_z0tanl_1}),
    .q          ({j3_2, j2_2, j1_2, j0_2, z_2, info[2], set[2], sign_phi[2], sign_tanl[2],
                  track_class[2], tanl_2, d0_2, z_offset_2, var_d0[2], var_phi[2], cov_d0phi_2,
                  var_z0[2], var_tanl[2], cov_z0tanl_2})
  );

  // stage 3 trees of bxy and l
  logic [8:0][32:0]     bxy_rows;
  logic [8:0][32:0]     l_rows;
  logic [32:0]          bxy_sum;
  logic [32:0]          bxy_carry;
  logic [32:0]          l_sum;
  logic [32:0]          l_carry;

  booth_rows #(
    .MULTIPLICAND_WIDTH(16),
    .MULTIPLIER_WIDTH  (16),
    .WIDTH             (33)
  ) u_bxy_rows (
    .multiplicand(j1_2),
    .multiplier  (z_2),
    .rows        (bxy_rows)
  );

  compressor_tree #(
    .ROWS (10),
    .WIDTH(33)
  ) u_bxy_tree (
    .rows ({{j0_2[15], j0_2, 16'b0}, bxy_rows}),
    .sum  (bxy_sum),
    .carry(bxy_carry)
  );

  booth_rows #(
    .MULTIPLICAND_WIDTH(16),
    .MULTIPLIER_WIDTH  (16),
    .WIDTH             (33)
  ) u_l_rows (
    .multiplicand(j3_2),
    .multiplier  (z_2),
    .rows        (l_rows)
  );

  compressor_tree #(
    .ROWS (10),
    .WIDTH(33)
  ) u_l_tree (
    .rows ({{j2_2[15], j2_2, 16'b0}, l_rows}),
    .sum  (l_sum),
    .carry(l_carry)
  );

  logic [32:0] bxy_sum_3;
  logic [32:0] bxy_carry_3;
  logic [32:0] l_sum_3;
  logic [32:0] l_carry_3;
  logic [15:0] tanl_3;
  logic [15:0] d0_3;
  logic [16:0] z_offset_3;
  logic [7:0]  cov_d0phi_3;
  logic [7:0]  cov_z0tanl_3;

  pipe_reg #(.WIDTH(242)) u_stage3 (
    .clk        (clk),
    .load       (en),
    .test_enable(scan_en),
    .d          ({bxy_sum, bxy_carry, l_sum, l_carry, info[2], set[2], sign_phi[2],
                  sign_tanl[2], track_class[2], tanl_2, d0_2, z_offset_2, var_d0[2], var_phi[2],
                  cov_d0phi_2, var_z0[2], var_tanl[2], cov_z0tanl_2}),
    .q          ({bxy_sum_3, bxy_carry_3, l_sum_3, l_carry_3, info[3], set[3], sign_phi[3],
                  sign_tanl[3], track_class[3], tanl_3, d0_3, z_offset_3, var_d0[3], var_phi[3],
                  cov_d0phi_3, var_z0[3], var_tanl[3], cov_z0tanl_3})
  );

  // stage 4 adders of bxy and l
  logic [32:0] bxy;
  logic [32:0] l;

  prefix_adder #(.WIDTH(33)) u_bxy_adder (
    .a       (bxy_sum_3),
    .b       (bxy_carry_3),
    .carry_in(1'b0),
    .sum     (bxy)
  );

  prefix_adder #(.WIDTH(33)) u_l_adder (
    .a       (l_sum_3),
    .b       (l_carry_3),
    .carry_in(1'b0),
    .sum     (l)
  );

  logic [32:0] bxy_4;
  logic [32:0] l_4;
  logic [15:0] tanl_4;
  logic [15:0] d0_4;
  logic [16:0] z_offset_4;
  logic [7:0]  cov_d0phi_4;
  logic [7:0]  cov_z0tanl_4;

  pipe_reg #(.WIDTH(176)) u_stage4 (
    .clk        (clk),
    .load       (en),
    .test_enable(scan_en),
    .d          ({bxy, l, info[3], set[3], sign_phi[3], sign_tanl[3], track_class[3], tanl_3,
                  d0_3, z_offset_3, var_d0[3], var_phi[3], cov_d0phi_3, var_z0[3], var_tanl[3],
                  cov_z0tanl_3}),
    .q          ({bxy_4, l_4, info[4], set[4], sign_phi[4], sign_tanl[4], track_class[4],
                  tanl_4, d0_4, z_offset_4, var_d0[4], var_phi[4], cov_d0phi_4, var_z0[4],
                  var_tanl[4], cov_z0tanl_4})
  );

  // copies of l for the stage 5 multipliers
  // l feeds four Booth arrays, whose rows load each bit about 75 times, so every array gets a
  // register of its own and the stage 4 to 5 paths lose the buffer strings on the shared one
  logic [32:0] l_square_4;
  logic [32:0] l_dz_4;
  logic [32:0] l_cov_4;

  pipe_reg #(.WIDTH(99)) u_stage4_copies (
    .clk        (clk),
    .load       (en),
    .test_enable(scan_en),
    .d          ({l, l, l}),
    .q          ({l_square_4, l_dz_4, l_cov_4})
  );

  // stage 5 tree of dz
  logic [8:0][49:0]  dz_rows;
  logic [49:0]       dz_sum;
  logic [49:0]       dz_carry;

  booth_rows #(
    .MULTIPLICAND_WIDTH(33),
    .MULTIPLIER_WIDTH  (16),
    .WIDTH             (50),
    .NEGATE            (1'b1)
  ) u_dz_rows (
    .multiplicand(l_dz_4),
    .multiplier  (tanl_4),
    .rows        (dz_rows)
  );

  compressor_tree #(
    .ROWS (10),
    .WIDTH(50)
  ) u_dz_tree (
    .rows ({{{5{z_offset_4[16]}}, z_offset_4, 28'b0}, dz_rows}),
    .sum  (dz_sum),
    .carry(dz_carry)
  );

  // stage 5 trees of cxy and cz
  logic [4:0][40:0]  cxy_rows;
  logic [4:0][40:0]  cz_rows;
  logic [40:0]       cxy_sum;
  logic [40:0]       cxy_carry;
  logic [40:0]       cz_sum;
  logic [40:0]       cz_carry;

  booth_rows #(
    .MULTIPLICAND_WIDTH(33),
    .MULTIPLIER_WIDTH  (8),
    .WIDTH             (41)
  ) u_cxy_rows (
    .multiplicand(l_cov_4),
    .multiplier  (cov_d0phi_4),
    .rows        (cxy_rows)
  );

  compressor_tree #(
    .ROWS (5),
    .WIDTH(41)
  ) u_cxy_tree (
    .rows (cxy_rows),
    .sum  (cxy_sum),
    .carry(cxy_carry)
  );

  booth_rows #(
    .MULTIPLICAND_WIDTH(33),
    .MULTIPLIER_WIDTH  (8),
    .WIDTH             (41)
  ) u_cz_rows (
    .multiplicand(l_cov_4),
    .multiplier  (cov_z0tanl_4),
    .rows        (cz_rows)
  );

  compressor_tree #(
    .ROWS (5),
    .WIDTH(41)
  ) u_cz_tree (
    .rows (cz_rows),
    .sum  (cz_sum),
    .carry(cz_carry)
  );

  // stage 5 tree of l2
  logic [17:0][65:0] l2_rows;
  logic [65:0]       l2_sum;
  logic [65:0]       l2_carry;

  booth_rows #(
    .MULTIPLICAND_WIDTH(33),
    .MULTIPLIER_WIDTH  (33),
    .WIDTH             (66)
  ) u_l2_rows (
    .multiplicand(l_4),
    .multiplier  (l_square_4),
    .rows        (l2_rows)
  );

  compressor_tree #(
    .ROWS (18),
    .WIDTH(66)
  ) u_l2_tree (
    .rows (l2_rows),
    .sum  (l2_sum),
    .carry(l2_carry)
  );

  // stage 5 dxy
  logic [33:0] dxy;

  prefix_adder #(.WIDTH(34)) u_dxy_adder (
    .a       ({{2{d0_4[15]}}, d0_4, 16'b0}),
    .b       (~{bxy_4[32], bxy_4}),
    .carry_in(1'b1),
    .sum     (dxy)
  );

  logic [49:0] dz_sum_5;
  logic [49:0] dz_carry_5;
  logic [40:0] cxy_sum_5;
  logic [40:0] cxy_carry_5;
  logic [40:0] cz_sum_5;
  logic [40:0] cz_carry_5;
  logic [65:0] l2_sum_5;
  logic [65:0] l2_carry_5;
  logic [33:0] dxy_5;

  pipe_reg #(.WIDTH(475)) u_stage5 (
    .clk        (clk),
    .load       (en),
    .test_enable(scan_en),
    .d          ({dz_sum, dz_carry, cxy_sum, cxy_carry, cz_sum, cz_carry, l2_sum, l2_carry, dxy,
                  info[4], set[4], sign_phi[4], sign_tanl[4], track_class[4], var_d0[4],
                  var_phi[4], var_z0[4], var_tanl[4]}),
    .q          ({dz_sum_5, dz_carry_5, cxy_sum_5, cxy_carry_5, cz_sum_5, cz_carry_5, l2_sum_5,
                  l2_carry_5, dxy_5, info[5], set[5], sign_phi[5], sign_tanl[5],
                  track_class[5], var_d0[5], var_phi[5], var_z0[5], var_tanl[5]})
  );

  // stage 6 adders of dz, cxy, cz and l2
  logic [49:0] dz;
  logic [40:0] cxy;
  logic [40:0] cz;
  logic [65:0] l2;

  prefix_adder #(.WIDTH(50)) u_dz_adder (
    .a       (dz_sum_5),
    .b       (dz_carry_5),
    .carry_in(1'b0),
    .sum     (dz)
  );

  prefix_adder #(.WIDTH(41)) u_cxy_adder (
    .a       (cxy_sum_5),
    .b       (cxy_carry_5),
    .carry_in(1'b0),
    .sum     (cxy)
  );

  prefix_adder #(.WIDTH(41)) u_cz_adder (
    .a       (cz_sum_5),
    .b       (cz_carry_5),
    .carry_in(1'b0),
    .sum     (cz)
  );

  prefix_adder #(.WIDTH(66)) u_l2_adder (
    .a       (l2_sum_5),
    .b       (l2_carry_5),
    .carry_in(1'b0),
    .sum     (l2)
  );

  // stage 6 magnitude and sign of dxy
  logic [33:0] dxy_magnitude;

  prefix_adder #(.WIDTH(34)) u_dxy_magnitude (
    .a       (dxy_5 ^ {34{dxy_5[33]}}),
    .b       ('0),
    .carry_in(dxy_5[33]),
    .sum     (dxy_magnitude)
  );

  logic [10:5] sign_xy;

  assign sign_xy[5] = dxy_5[33] ^ sign_phi[5];

  logic [49:0] dz_6;
  logic [40:0] cxy_6;
  logic [40:0] cz_6;
  logic [65:0] l2_6;
  logic [33:0] dxy_magnitude_6;

  pipe_reg #(.WIDTH(277)) u_stage6 (
    .clk        (clk),
    .load       (en),
    .test_enable(scan_en),
    .d          ({dz, cxy, cz, l2, dxy_magnitude, sign_xy[5], info[5], set[5], sign_tanl[5],
                  track_class[5], var_d0[5], var_phi[5], var_z0[5], var_tanl[5]}),
    .q          ({dz_6, cxy_6, cz_6, l2_6, dxy_magnitude_6, sign_xy[6], info[6], set[6],
                  sign_tanl[6], track_class[6], var_d0[6], var_phi[6], var_z0[6], var_tanl[6]})
  );

  // stage 7 tree of var_xy
  // var_d0 goes into the constant row, which is empty from bit 9 to 65
  logic [5:0][74:0] var_xy_rows;
  logic [74:0]      var_xy_sum;
  logic [74:0]      var_xy_carry;

  booth_rows #(
    .MULTIPLICAND_WIDTH(66),
    .MULTIPLIER_WIDTH  (9),
    .WIDTH             (75)
  ) u_var_xy_rows (
    .multiplicand(l2_6),
    .multiplier  ({1'b0, var_phi[6]}),
    .rows        (var_xy_rows)
  );

  compressor_tree #(
    .ROWS (8),
    .WIDTH(75)
  ) u_var_xy_tree (
    .rows ({{35'b0, beam_var, 24'b0}, {{17{cxy_6[40]}}, cxy_6, 17'b0},
            var_xy_rows[5] | {39'b0, var_d0[6], 28'b0}, var_xy_rows[4:0]}),
    .sum  (var_xy_sum),
    .carry(var_xy_carry)
  );

  // stage 7 tree of var_z
  logic [15:0]      zvar_6;
  logic [5:0][74:0] var_z_rows;
  logic [74:0]      var_z_sum;
  logic [74:0]      var_z_carry;

  assign zvar_6 = set[6] ? zvar1 : zvar0;

  booth_rows #(
    .MULTIPLICAND_WIDTH(66),
    .MULTIPLIER_WIDTH  (9),
    .WIDTH             (75)
  ) u_var_z_rows (
    .multiplicand(l2_6),
    .multiplier  ({1'b0, var_tanl[6]}),
    .rows        (var_z_rows)
  );

  compressor_tree #(
    .ROWS (8),
    .WIDTH(75)
  ) u_var_z_tree (
    .rows ({{35'b0, zvar_6, 24'b0}, {{17{cz_6[40]}}, cz_6, 17'b0},
            var_z_rows[5] | {39'b0, var_z0[6], 28'b0}, var_z_rows[4:0]}),
    .sum  (var_z_sum),
    .carry(var_z_carry)
  );

  // stage 7 magnitude and sign of dz, lg of dxy
  logic [49:0] dz_magnitude;
  logic [7:0]  lg_dxy;

  prefix_adder #(.WIDTH(50)) u_dz_magnitude (
    .a       (dz_6 ^ {50{dz_6[49]}}),
    .b       ('0),
    .carry_in(dz_6[49]),
    .sum     (dz_magnitude)
  );

  logic [10:6] sign_z;

  assign sign_z[6] = dz_6[49] ^ sign_tanl[6];

  leading_one #(.WIDTH(34)) u_lg_dxy (
    .value    (dxy_magnitude_6),
    .logarithm(lg_dxy)
  );

  logic [74:0] var_xy_sum_7;
  logic [74:0] var_xy_carry_7;
  logic [74:0] var_z_sum_7;
  logic [74:0] var_z_carry_7;
  logic [49:0] dz_magnitude_7;
  logic [7:0]  lg_dxy_7;

  pipe_reg #(.WIDTH(370)) u_stage7 (
    .clk        (clk),
    .load       (en),
    .test_enable(scan_en),
    .d          ({var_xy_sum, var_xy_carry, var_z_sum, var_z_carry, dz_magnitude, lg_dxy,
                  sign_xy[6], sign_z[6], info[6], track_class[6]}),
    .q          ({var_xy_sum_7, var_xy_carry_7, var_z_sum_7, var_z_carry_7, dz_magnitude_7,
                  lg_dxy_7, sign_xy[7], sign_z[7], info[7], track_class[7]})
  );

  // stage 8 variance adders, lg of dz
  logic [74:0] var_xy;
  logic [74:0] var_z;
  logic [7:0]  lg_dz;

  prefix_adder #(.WIDTH(75)) u_var_xy_adder (
    .a       (var_xy_sum_7),
    .b       (var_xy_carry_7),
    .carry_in(1'b0),
    .sum     (var_xy)
  );

  prefix_adder #(.WIDTH(75)) u_var_z_adder (
    .a       (var_z_sum_7),
    .b       (var_z_carry_7),
    .carry_in(1'b0),
    .sum     (var_z)
  );

  leading_one #(.WIDTH(50)) u_lg_dz (
    .value    (dz_magnitude_7),
    .logarithm(lg_dz)
  );

  logic [74:0] var_xy_8;
  logic [74:0] var_z_8;
  logic [7:0]  lg_dxy_8;
  logic [7:0]  lg_dz_8;

  pipe_reg #(.WIDTH(178)) u_stage8 (
    .clk        (clk),
    .load       (en),
    .test_enable(scan_en),
    .d          ({var_xy, var_z, lg_dxy_7, lg_dz, sign_xy[7], sign_z[7], info[7],
                  track_class[7]}),
    .q          ({var_xy_8, var_z_8, lg_dxy_8, lg_dz_8, sign_xy[8], sign_z[8], info[8],
                  track_class[8]})
  );

  // stage 9 lg of the variances
  // a negative variance counts as 0
  logic [8:0] lg_var_xy;
  logic [8:0] lg_var_z;

  leading_one #(.WIDTH(74)) u_lg_var_xy (
    .value    (var_xy_8[73:0] & {74{~var_xy_8[74]}}),
    .logarithm(lg_var_xy)
  );

  leading_one #(.WIDTH(74)) u_lg_var_z (
    .value    (var_z_8[73:0] & {74{~var_z_8[74]}}),
    .logarithm(lg_var_z)
  );

  logic [7:0] lg_dxy_9;
  logic [7:0] lg_dz_9;
  logic [8:0] lg_var_xy_9;
  logic [8:0] lg_var_z_9;

  pipe_reg #(.WIDTH(46)) u_stage9 (
    .clk        (clk),
    .load       (en),
    .test_enable(scan_en),
    .d          ({lg_dxy_8, lg_dz_8, lg_var_xy, lg_var_z, sign_xy[8], sign_z[8], info[8],
                  track_class[8]}),
    .q          ({lg_dxy_9, lg_dz_9, lg_var_xy_9, lg_var_z_9, sign_xy[9], sign_z[9], info[9],
                  track_class[9]})
  );

  // stage 10 log significances
  logic [10:0] g_xy;
  logic [10:0] g_z;

  assign g_xy = {2'b0, lg_dxy_9, 1'b0} - {2'b0, lg_var_xy_9} + 11'd8;
  assign g_z = {2'b0, lg_dz_9, 1'b0} - {2'b0, lg_var_z_9} - 11'd88;

  logic [10:3] g_xy_10;
  logic [10:3] g_z_10;

  pipe_reg #(.WIDTH(28)) u_stage10 (
    .clk        (clk),
    .load       (en),
    .test_enable(scan_en),
    .d          ({g_xy[10:3], g_z[10:3], sign_xy[9], sign_z[9], info[9], track_class[9]}),
    .q          ({g_xy_10, g_z_10, sign_xy[10], sign_z[10], info[10], track_class[10]})
  );

  // stage 11 significance bins
  logic [2:0] magnitude_xy;
  logic [2:0] magnitude_z;

  assign magnitude_xy = g_xy_10[10] ? 3'd0 : ((|g_xy_10[9:6]) ? 3'd7 : g_xy_10[5:3]);
  assign magnitude_z = g_z_10[10] ? 3'd0 : ((|g_z_10[9:6]) ? 3'd7 : g_z_10[5:3]);

  logic [7:0] likelihood_addr;

  pipe_reg #(.WIDTH(18)) u_stage11 (
    .clk        (clk),
    .load       (en),
    .test_enable(scan_en),
    .d          ({sign_xy[10], magnitude_xy, sign_z[10], magnitude_z, info[10],
                  track_class[10]}),
    .q          ({likelihood_addr, info[11], track_class[11]})
  );

  // stage 12 likelihood read
  logic [127:0] likelihood;

  sram_likelihood u_lr_table (
    .clk         (clk),
    .rst         (rst),
    .en          (en),
    .scan_en     (scan_en),
    .lane_read   (valid[11]),
    .lane_addr   (likelihood_addr),
    .lane_data   (likelihood),
    .table_select(table_select),
    .table_ce    (lr_ce),
    .table_we    (table_we),
    .table_addr  (table_addr),
    .table_wdata (table_wdata),
    .table_rdata (lr_rdata)
  );

  pipe_reg #(.WIDTH(10)) u_stage12 (
    .clk        (clk),
    .load       (en),
    .test_enable(scan_en),
    .d          ({info[11], track_class[11]}),
    .q          ({info[12], track_class[12]})
  );

  // stage 13 entry of the track class
  logic [15:0] entry;
  logic [15:0] entry_13;

  assign entry = likelihood[16*track_class[12]+:16];

  pipe_reg #(.WIDTH(23)) u_stage13 (
    .clk        (clk),
    .load       (en),
    .test_enable(scan_en),
    .d          ({entry, info[12]}),
    .q          ({entry_13, info[13]})
  );

  // stage 14 sort key
  logic [19:0] key;

  assign key = valid[13] ? {1'b1, ~entry_13[15], entry_13[14:0], 3'b000} : '0;

  pipe_reg #(.WIDTH(27)) u_stage14 (
    .clk        (clk),
    .load       (en),
    .test_enable(scan_en),
    .d          ({key, info[13]}),
    .q          ({out_key, info[14]})
  );

  assign out_info = {active[STAGES], info[STAGES]};

endmodule
