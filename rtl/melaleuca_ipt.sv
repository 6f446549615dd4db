module melaleuca_ipt
  import melaleuca_pkg::*;
#(
  parameter int CONE_TRACKS = 10
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     trk_valid,
  input  logic                     trk_header,
  input  logic                     trk_last,
  input  logic [127:0]             trk_data,
  output logic                     trk_ovf_event,
  output logic                     trk_ovf_cone,
  input  logic                     vtx_valid,
  input  logic [15:0]              vtx_z,
  input  logic [15:0]              vtx_zvar,
  input  logic [7:0]               vtx_tag,
  output logic                     res_valid,
  output logic                     res_empty,
  output logic [2:0]               res_cone,
  output logic [2:0]               res_pass,
  output logic [17:0]              res_sum,
  output logic [4*CONE_TRACKS-1:0] res_order,
  input  logic                     hclk,
  input  logic                     hresetn,
  input  logic                     ahb_sel,
  input  logic [15:0]              ahb_addr,
  input  logic [1:0]               ahb_trans,
  input  logic                     ahb_write,
  input  logic [2:0]               ahb_size,
  input  logic [2:0]               ahb_burst,
  input  logic [3:0]               ahb_prot,
  input  logic [31:0]              ahb_wdata,
  input  logic                     ahb_ready,
  output logic                     ahb_readyout,
  output logic [31:0]              ahb_rdata,
  output logic                     ahb_resp,
  input  logic                     scan_en,
  input  logic                     scan_mode,
  input  logic [15:0]              scan_in,
  output logic [15:0]              scan_out
);

  // chains are stitched after placement
  assign scan_out = '0;

  // resets
  logic rst;
  logic hrst;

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

  // link and event buffers
  logic                                  en_link;
  logic                                  en_lane0;
  logic                                  en_lane1;
  logic                                  en_sort;
  logic                                  halt_active;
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

  // replay
  logic [7:0]   lane_info;
  logic [1:0]   lane_valid;
  logic [255:0] lane_track;
  logic [1:0]   lane_sign_phi;
  logic [1:0]   lane_sign_tanl;
  logic         lane_set;
  logic [15:0]  z_pv0;
  logic [15:0]  z_pv1;
  logic [15:0]  zvar0;
  logic [15:0]  zvar1;
  logic         vtx_drop;
  logic         replay_busy;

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
    .busy          (replay_busy)
  );

  // lanes
  logic [15:0]   beam_var;
  logic          table_select;
  logic [1:0]    bs_ce;
  logic [1:0]    lr_ce;
  logic          table_we;
  logic [7:0]    table_addr;
  logic [127:0]  table_wdata;
  logic [63:0]   bs_rdata0;
  logic [63:0]   bs_rdata1;
  logic [127:0]  lr_rdata0;
  logic [127:0]  lr_rdata1;
  logic [7:0]    key_info;
  logic [19:0]   key_even;
  logic [19:0]   key_odd;
  logic          lane0_busy;
  logic          lane1_busy;

  lane u_lane0 (
    .clk         (clk),
    .rst         (rst),
    .en          (en_lane0),
    .scan_en     (scan_en),
    .in_info     (lane_info),
    .in_valid    (lane_valid[0]),
    .in_track    (lane_track[127:0]),
    .in_sign_phi (lane_sign_phi[0]),
    .in_sign_tanl(lane_sign_tanl[0]),
    .in_set      (lane_set),
    .z_pv0       (z_pv0),
    .z_pv1       (z_pv1),
    .zvar0       (zvar0),
    .zvar1       (zvar1),
    .beam_var    (beam_var),
    .table_select(table_select),
    .bs_ce       (bs_ce[0]),
    .lr_ce       (lr_ce[0]),
    .table_we    (table_we),
    .table_addr  (table_addr),
    .table_wdata (table_wdata),
    .bs_rdata    (bs_rdata0),
    .lr_rdata    (lr_rdata0),
    .out_info    (key_info),
    .out_key     (key_even),
    .busy        (lane0_busy)
  );

  lane u_lane1 (
    .clk         (clk),
    .rst         (rst),
    .en          (en_lane1),
    .scan_en     (scan_en),
    .in_info     (lane_info),
    .in_valid    (lane_valid[1]),
    .in_track    (lane_track[255:128]),
    .in_sign_phi (lane_sign_phi[1]),
    .in_sign_tanl(lane_sign_tanl[1]),
    .in_set      (lane_set),
    .z_pv0       (z_pv0),
    .z_pv1       (z_pv1),
    .zvar0       (zvar0),
    .zvar1       (zvar1),
    .beam_var    (beam_var),
    .table_select(table_select),
    .bs_ce       (bs_ce[1]),
    .lr_ce       (lr_ce[1]),
    .table_we    (table_we),
    .table_addr  (table_addr),
    .table_wdata (table_wdata),
    .bs_rdata    (bs_rdata1),
    .lr_rdata    (lr_rdata1),
    .out_info    (),
    .out_key     (key_odd),
    .busy        (lane1_busy)
  );

  // sorter, combiner and result registers
  logic                     sort_valid;
  logic                     sort_last_of_event;
  logic [2:0]               sort_cone;
  logic [19:0]              sort_key0;
  logic [19:0]              sort_key1;
  logic [19:0]              sort_key2;
  logic [4*CONE_TRACKS-1:0] sort_order;
  logic                     sorter_busy;
  logic [17:0]              threshold0;
  logic [17:0]              threshold1;
  logic [17:0]              threshold2;
  logic                     sum_valid;
  logic                     sum_last_of_event;
  logic [2:0]               sum_cone;
  logic                     sum_empty;
  logic [2:0]               sum_pass;
  logic [17:0]              sum_value;
  logic [4*CONE_TRACKS-1:0] sum_order;
  logic                     combiner_busy;
  logic                     evt_done;
  logic                     result_busy;

  sorter #(.CONE_TRACKS(CONE_TRACKS)) u_sorter (
    .clk              (clk),
    .rst              (rst),
    .en               (en_sort),
    .scan_en          (scan_en),
    .in_info          (key_info),
    .key_even         (key_even),
    .key_odd          (key_odd),
    .out_valid        (sort_valid),
    .out_last_of_event(sort_last_of_event),
    .out_cone         (sort_cone),
    .out_key0         (sort_key0),
    .out_key1         (sort_key1),
    .out_key2         (sort_key2),
    .out_order        (sort_order),
    .busy             (sorter_busy)
  );

  combiner #(.CONE_TRACKS(CONE_TRACKS)) u_combiner (
    .clk              (clk),
    .rst              (rst),
    .en               (en_sort),
    .scan_en          (scan_en),
    .in_valid         (sort_valid),
    .in_last_of_event (sort_last_of_event),
    .in_cone          (sort_cone),
    .in_key0          (sort_key0),
    .in_key1          (sort_key1),
    .in_key2          (sort_key2),
    .in_order         (sort_order),
    .threshold0       (threshold0),
    .threshold1       (threshold1),
    .threshold2       (threshold2),
    .out_valid        (sum_valid),
    .out_last_of_event(sum_last_of_event),
    .out_cone         (sum_cone),
    .out_empty        (sum_empty),
    .out_pass         (sum_pass),
    .out_sum          (sum_value),
    .out_order        (sum_order),
    .busy             (combiner_busy)
  );

  result_out #(.CONE_TRACKS(CONE_TRACKS)) u_result (
    .clk             (clk),
    .rst             (rst),
    .en              (en_sort),
    .scan_en         (scan_en),
    .in_valid        (sum_valid),
    .in_last_of_event(sum_last_of_event),
    .in_cone         (sum_cone),
    .in_empty        (sum_empty),
    .in_pass         (sum_pass),
    .in_sum          (sum_value),
    .in_order        (sum_order),
    .res_valid       (res_valid),
    .res_empty       (res_empty),
    .res_cone        (res_cone),
    .res_pass        (res_pass),
    .res_sum         (res_sum),
    .res_order       (res_order),
    .event_done      (evt_done),
    .busy            (result_busy)
  );

  // crossings and configuration
  logic         busy;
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

  assign busy = replay_busy | lane0_busy | lane1_busy | sorter_busy | combiner_busy | result_busy;

  table_port u_table_port (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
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

  ahb_slave u_ahb (
    .hclk          (hclk),
    .hrst          (hrst),
    .scan_en       (scan_en),
    .ahb_sel       (ahb_sel),
    .ahb_addr      (ahb_addr),
    .ahb_trans     (ahb_trans),
    .ahb_write     (ahb_write),
    .ahb_size      (ahb_size),
    .ahb_burst     (ahb_burst),
    .ahb_prot      (ahb_prot),
    .ahb_wdata     (ahb_wdata),
    .ahb_ready     (ahb_ready),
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

endmodule
