// Astilbe-SSU: top level, the block (specification 2, 7, 8, 9, 10, 12).
//
// Eight ssu_slice partitions u_slice_0..u_slice_7 under the top units:
// clk_rst (root clock mux, datapath root gate, reset pipeline), uop_buf (the
// micro-op buffer at the west edge), uop_dec (micro-op decode, registers,
// status), seq (store acceptance, descriptors, wake), bist_ctl (BIST barrier
// and results), and the east-end datapath: addr_q (one a slice), merge_plan,
// steer, merge_data and lw_out.
//
// Port rules (2.2, 6.1). uop_valid and uop_data land on uop_buf's entry and
// occupancy flops, with only the handshake AND before them, and uop_ready
// leaves from its flop; lw_credit and rst_n land on top flops; every
// top output except lane_ready and scan_out leaves from a top flop. Every
// ctl_* slice input is driven by a top flop and every sub_* and bist_*
// slice output lands on a top flop. The lane streams are the exception that
// 2.2 makes: their receiving unit is the slice, so lane_valid, lane_data and
// lane_tag go straight to the slice, which lands them on its own flops, and
// lane_ready comes straight from the slice's ungated lane_ready flop (5.3);
// a top register in between would break the valid/ready handshake. clk,
// scan_clk and scan_mode feed the root clock mux, scan_en the test enable of
// every clock gate, and scan_in/scan_out the chains (12.2): slice s chain c
// is scan_in[4s+c] / scan_out[4s+c]; the top's own chains, scan_in[39:32],
// are not read in the RTL and scan_out[39:32] is tied low until the flow
// stitches the chains.
//
// Clock domains (10.3). Ungated, on the root clock: uop_buf, uop_dec, seq,
// bist_ctl, the credit counter and its input flop (lw_out), the reset
// pipeline and the datapath gate enable. Gated by the datapath root gate:
// addr_q, merge_plan (with ctl_grant), steer, merge_data and the line-write
// register of lw_out. The gate's enable is a store open or waiting, or any
// datapath state not idle, or the reset force; so it closes only with
// lw_valid, the grants and every valid bit at 0 (10.6).
module ssu_top #(
  parameter int unsigned MERGE_PORTS = 4   // merge ports, 2-4 (requirements 3)
) (
  input  logic         clk,
  input  logic         scan_clk,
  input  logic         rst_n,
  // lane streams
  input  logic [7:0]   lane_valid,
  output logic [7:0]   lane_ready,
  input  logic [511:0] lane_data,
  input  logic [31:0]  lane_tag,
  // micro-ops
  input  logic         uop_valid,
  output logic         uop_ready,
  input  logic [127:0] uop_data,
  // line writes
  output logic         lw_valid,
  output logic [511:0] lw_data,
  output logic [63:0]  lw_mask,
  output logic [47:0]  lw_addr,
  input  logic         lw_credit,
  // status
  output logic         st_valid,
  output logic [31:0]  st_data,
  // test
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [39:0]  scan_in,
  output logic [39:0]  scan_out
);

  import ssu_pkg::*;

  localparam int unsigned NS = NumSlices;
  localparam int unsigned NC = NumCols;

  // ---------------------------------------------------------------- nets
  logic clk_root;
  logic clk_dp;
  logic rst_int_n;
  logic dp_busy;

  // slice ports
  logic                       ctl_wake;
  logic                       ctl_desc_valid;
  logic                       ctl_desc_indexed;
  logic [2:0]                 ctl_desc_nf;
  logic [1:0]                 ctl_desc_eew;
  logic [1:0]                 ctl_desc_iew;
  logic [8:0]                 ctl_desc_vl;
  logic [47:0]                ctl_desc_base;
  logic [47:0]                ctl_desc_stride;
  logic [NS-1:0]              ctl_grant;
  logic                       ctl_bist_start;
  logic [NS-1:0]              sub_avalid;
  logic [NS-1:0][LineW-1:0]   sub_aline;
  logic [NS-1:0][5:0]         sub_aoff;
  logic [NS-1:0]              sub_aid;
  logic [NS-1:0]              sub_valid;
  logic [NS-1:0][511:0]       sub_data;
  logic [NS-1:0]              sub_err;
  logic [NS-1:0]              bist_done;
  logic [NS-1:0]              bist_pass;
  logic [NS-1:0][7:0]         bist_fail_info;

  // uop_buf - uop_dec
  logic         uop_head_v;
  logic [115:0] uop_head;
  logic         uop_pop;
  logic         unused_uop_reserved;
  // uop_dec - seq
  logic        store_req;
  logic        store_indexed;
  logic [2:0]  store_nf;
  logic [1:0]  store_eew;
  logic [1:0]  store_iew;
  logic [8:0]  store_vl;
  logic [47:0] store_base;
  logic [47:0] store_stride;
  logic        store_ack;
  logic        open_any;
  // uop_dec - lw_out
  logic        depth_we;
  logic [5:0]  depth_wdata;
  logic [5:0]  depth;
  logic [5:0]  credit_w;
  logic [5:0]  credit_avail;
  logic        credit_err;
  // uop_dec - bist_ctl
  logic        bist_req;
  logic        bist_ack;
  logic        bist_running;
  logic        bist_done_st;
  logic        bist_pass_st;
  logic [31:0] bist_result;
  logic        bist_wake;
  logic        wake_ok;
  // monitors
  logic        pm_lat_valid;
  logic [7:0]  pm_lat;
  logic        pm_store_done;
  logic [15:0] pm_store_cycles;
  logic        pm_line;
  logic        pm_busy;
  logic        pm_stall;
  // seq - merge_plan
  logic            plan_start;
  logic            plan_start_id;
  logic [1:0]      plan_pend;
  logic [1:0][8:0] plan_vl;
  logic [1:0][6:0] plan_size;
  // lw_out
  logic        lw_done;
  logic        lw_done_id;
  logic        credit_ok;
  logic        issue_plan;
  logic        lw_busy;
  // address queues
  logic [NS-1:0]            pop;
  logic [NS-1:0]            hd_v;
  logic [NS-1:0][LineW-1:0] hd_line;
  logic [NS-1:0][5:0]       hd_off;
  logic [NS-1:0]            hd_id;
  logic [NS-1:0][LineW-1:0] hn_line;
  logic [NS-1:0]            hn_cross;
  logic [NS-1:0]            aq_busy;
  // plan record
  logic [NC-1:0]            st_col_v;
  logic [NC-1:0]            st_col_sel;
  logic [NC-1:0]            md_col_v;
  logic [NC-1:0][5:0]       md_col_off;
  logic [NC-1:0]            md_col_ina;
  logic [NC-1:0]            md_col_inb;
  logic [1:0]               md_rank0;
  logic [6:0]               md_size;
  logic                     md_issue;
  logic [LineW-1:0]         md_line;
  logic [7:0]               md_ts;
  logic                     md_last;
  logic                     md_id;
  logic                     md_dly;
  logic [15:0]              cnt;
  logic [1:0][15:0]         ts_first;
  logic                     plan_busy;
  // column port registers
  logic [NC-1:0]            col_v;
  logic [NC-1:0][511:0]     col_data;
  // merge_data - lw_out
  logic                     iss_valid;
  logic [511:0]             iss_data;
  logic [63:0]              iss_mask;
  logic [LineW-1:0]         iss_line;
  logic [7:0]               iss_ts;
  logic                     iss_lat_ok;
  logic                     iss_last;
  logic                     iss_id;
  logic                     md_busy;

  // ---------------------------------------------------------------- clocks and reset
  assign dp_busy = open_any | store_req | plan_busy | (|aq_busy) | (|col_v) | md_busy | lw_busy;

  clk_rst u_clk_rst (
    .clk        (clk),
    .scan_clk   (scan_clk),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .rst_n      (rst_n),
    .dp_busy_i  (dp_busy),
    .clk_root_o (clk_root),
    .clk_dp_o   (clk_dp),
    .rst_no     (rst_int_n)
  );

  // ---------------------------------------------------------------- west end
  // uop_data[127:116] are reserved in every packet (specification 3) and not read.
  uop_buf #(
    .Width (116)
  ) u_uop_buf (
    .clk_i       (clk_root),
    .rst_ni      (rst_int_n),
    .uop_valid_i (uop_valid),
    .uop_ready_o (uop_ready),
    .uop_data_i  (uop_data[115:0]),
    .head_v_o    (uop_head_v),
    .head_o      (uop_head),
    .pop_i       (uop_pop)
  );

  assign unused_uop_reserved = ^uop_data[127:116];

  uop_dec #(
    .MergePorts (MERGE_PORTS)
  ) u_uop_dec (
    .clk_i             (clk_root),
    .rst_ni            (rst_int_n),
    .head_v_i          (uop_head_v),
    .head_i            (uop_head),
    .pop_o             (uop_pop),
    .st_valid_o        (st_valid),
    .st_data_o         (st_data),
    .store_req_o       (store_req),
    .store_indexed_o   (store_indexed),
    .store_nf_o        (store_nf),
    .store_eew_o       (store_eew),
    .store_iew_o       (store_iew),
    .store_vl_o        (store_vl),
    .store_base_o      (store_base),
    .store_stride_o    (store_stride),
    .store_ack_i       (store_ack),
    .open_any_i        (open_any),
    .depth_we_o        (depth_we),
    .depth_wdata_o     (depth_wdata),
    .depth_i           (depth),
    .credit_w_i        (credit_w),
    .credit_avail_i    (credit_avail),
    .credit_err_i      (credit_err),
    .bist_req_o        (bist_req),
    .bist_ack_i        (bist_ack),
    .bist_running_i    (bist_running),
    .bist_done_i       (bist_done_st),
    .bist_pass_i       (bist_pass_st),
    .bist_result_i     (bist_result),
    .pm_lat_valid_i    (pm_lat_valid),
    .pm_lat_i          (pm_lat),
    .pm_store_done_i   (pm_store_done),
    .pm_store_cycles_i (pm_store_cycles),
    .pm_line_i         (pm_line),
    .pm_busy_i         (pm_busy),
    .pm_stall_i        (pm_stall),
    .sub_err_i         (sub_err)
  );

  seq u_seq (
    .clk_i              (clk_root),
    .rst_ni             (rst_int_n),
    .store_req_i        (store_req),
    .store_indexed_i    (store_indexed),
    .store_nf_i         (store_nf),
    .store_eew_i        (store_eew),
    .store_iew_i        (store_iew),
    .store_vl_i         (store_vl),
    .store_base_i       (store_base),
    .store_stride_i     (store_stride),
    .store_ack_o        (store_ack),
    .open_any_o         (open_any),
    .bist_wake_i        (bist_wake),
    .wake_ok_o          (wake_ok),
    .lw_done_i          (lw_done),
    .lw_done_id_i       (lw_done_id),
    .plan_start_i       (plan_start),
    .plan_start_id_i    (plan_start_id),
    .plan_pend_o        (plan_pend),
    .plan_vl_o          (plan_vl),
    .plan_size_o        (plan_size),
    .ctl_wake_o         (ctl_wake),
    .ctl_desc_valid_o   (ctl_desc_valid),
    .ctl_desc_indexed_o (ctl_desc_indexed),
    .ctl_desc_nf_o      (ctl_desc_nf),
    .ctl_desc_eew_o     (ctl_desc_eew),
    .ctl_desc_iew_o     (ctl_desc_iew),
    .ctl_desc_vl_o      (ctl_desc_vl),
    .ctl_desc_base_o    (ctl_desc_base),
    .ctl_desc_stride_o  (ctl_desc_stride)
  );

  bist_ctl u_bist_ctl (
    .clk_i            (clk_root),
    .rst_ni           (rst_int_n),
    .bist_req_i       (bist_req),
    .bist_ack_o       (bist_ack),
    .bist_wake_o      (bist_wake),
    .wake_ok_i        (wake_ok),
    .ctl_bist_start_o (ctl_bist_start),
    .bist_done_i      (bist_done),
    .bist_pass_i      (bist_pass),
    .bist_fail_info_i (bist_fail_info),
    .running_o        (bist_running),
    .done_o           (bist_done_st),
    .pass_o           (bist_pass_st),
    .result_o         (bist_result)
  );

  // ---------------------------------------------------------------- east end
  for (genvar s = 0; s < int'(NS); s++) begin : g_addr_q
    addr_q u_addr_q (
      .clk_i        (clk_dp),
      .rst_ni       (rst_int_n),
      .sub_avalid_i (sub_avalid[s]),
      .sub_aline_i  (sub_aline[s]),
      .sub_aoff_i   (sub_aoff[s]),
      .sub_aid_i    (sub_aid[s]),
      .size_i       (plan_size),
      .pop_i        (pop[s]),
      .hd_v_o       (hd_v[s]),
      .hd_line_o    (hd_line[s]),
      .hd_off_o     (hd_off[s]),
      .hd_id_o      (hd_id[s]),
      .hn_line_o    (hn_line[s]),
      .hn_cross_o   (hn_cross[s]),
      .busy_o       (aq_busy[s])
    );
  end

  merge_plan #(
    .MergePorts (MERGE_PORTS)
  ) u_merge_plan (
    .clk_i           (clk_dp),
    .rst_ni          (rst_int_n),
    .hd_v_i          (hd_v),
    .hd_line_i       (hd_line),
    .hd_off_i        (hd_off),
    .hd_id_i         (hd_id),
    .hn_line_i       (hn_line),
    .hn_cross_i      (hn_cross),
    .pop_o           (pop),
    .plan_pend_i     (plan_pend),
    .plan_vl_i       (plan_vl),
    .plan_size_i     (plan_size),
    .plan_start_o    (plan_start),
    .plan_start_id_o (plan_start_id),
    .credit_ok_i     (credit_ok),
    .issue_o         (issue_plan),
    .ctl_grant_o     (ctl_grant),
    .st_col_v_o      (st_col_v),
    .st_col_sel_o    (st_col_sel),
    .md_col_v_o      (md_col_v),
    .md_col_off_o    (md_col_off),
    .md_col_ina_o    (md_col_ina),
    .md_col_inb_o    (md_col_inb),
    .md_rank0_o      (md_rank0),
    .md_size_o       (md_size),
    .md_issue_o      (md_issue),
    .md_line_o       (md_line),
    .md_ts_o         (md_ts),
    .md_last_o       (md_last),
    .md_id_o         (md_id),
    .md_dly_o        (md_dly),
    .cnt_o           (cnt),
    .ts_first_o      (ts_first),
    .pm_busy_o       (pm_busy),
    .pm_stall_o      (pm_stall),
    .busy_o          (plan_busy)
  );

  steer u_steer (
    .clk_i       (clk_dp),
    .rst_ni      (rst_int_n),
    .sub_valid_i (sub_valid),
    .sub_data_i  (sub_data),
    .col_v_i     (st_col_v),
    .col_sel_i   (st_col_sel),
    .col_v_o     (col_v),
    .col_data_o  (col_data)
  );

  merge_data u_merge_data (
    .clk_i        (clk_dp),
    .rst_ni       (rst_int_n),
    .col_v_i      (col_v),
    .col_data_i   (col_data),
    .rec_v_i      (md_col_v),
    .rec_off_i    (md_col_off),
    .rec_ina_i    (md_col_ina),
    .rec_inb_i    (md_col_inb),
    .rec_rank0_i  (md_rank0),
    .rec_size_i   (md_size),
    .rec_issue_i  (md_issue),
    .rec_line_i   (md_line),
    .rec_ts_i     (md_ts),
    .rec_last_i   (md_last),
    .rec_id_i     (md_id),
    .rec_dly_i    (md_dly),
    .iss_valid_o  (iss_valid),
    .iss_data_o   (iss_data),
    .iss_mask_o   (iss_mask),
    .iss_line_o   (iss_line),
    .iss_ts_o     (iss_ts),
    .iss_lat_ok_o (iss_lat_ok),
    .iss_last_o   (iss_last),
    .iss_id_o     (iss_id),
    .busy_o       (md_busy)
  );

  lw_out u_lw_out (
    .clk_dp_i          (clk_dp),
    .clk_i             (clk_root),
    .rst_ni            (rst_int_n),
    .iss_valid_i       (iss_valid),
    .iss_data_i        (iss_data),
    .iss_mask_i        (iss_mask),
    .iss_line_i        (iss_line),
    .iss_ts_i          (iss_ts),
    .iss_lat_ok_i      (iss_lat_ok),
    .iss_last_i        (iss_last),
    .iss_id_i          (iss_id),
    .lw_valid_o        (lw_valid),
    .lw_data_o         (lw_data),
    .lw_mask_o         (lw_mask),
    .lw_addr_o         (lw_addr),
    .lw_credit_i       (lw_credit),
    .issue_plan_i      (issue_plan),
    .credit_ok_o       (credit_ok),
    .depth_we_i        (depth_we),
    .depth_wdata_i     (depth_wdata),
    .depth_o           (depth),
    .credit_w_o        (credit_w),
    .credit_avail_o    (credit_avail),
    .credit_err_o      (credit_err),
    .cnt_i             (cnt),
    .ts_first_i        (ts_first),
    .lw_done_o         (lw_done),
    .lw_done_id_o      (lw_done_id),
    .pm_line_o         (pm_line),
    .pm_lat_valid_o    (pm_lat_valid),
    .pm_lat_o          (pm_lat),
    .pm_store_cycles_o (pm_store_cycles),
    .busy_o            (lw_busy)
  );

  assign pm_store_done = lw_done;

  // ---------------------------------------------------------------- slices
  ssu_slice u_slice_0 (
    .clk              (clk_root),
    .rst_n            (rst_int_n),
    .lane_valid       (lane_valid[0]),
    .lane_ready       (lane_ready[0]),
    .lane_data        (lane_data[63:0]),
    .lane_tag         (lane_tag[3:0]),
    .ctl_lane         (3'd0),
    .ctl_wake         (ctl_wake),
    .ctl_desc_valid   (ctl_desc_valid),
    .ctl_desc_indexed (ctl_desc_indexed),
    .ctl_desc_nf      (ctl_desc_nf),
    .ctl_desc_eew     (ctl_desc_eew),
    .ctl_desc_iew     (ctl_desc_iew),
    .ctl_desc_vl      (ctl_desc_vl),
    .ctl_desc_base    (ctl_desc_base),
    .ctl_desc_stride  (ctl_desc_stride),
    .ctl_grant        (ctl_grant[0]),
    .ctl_bist_start   (ctl_bist_start),
    .sub_avalid       (sub_avalid[0]),
    .sub_aline        (sub_aline[0]),
    .sub_aoff         (sub_aoff[0]),
    .sub_aid          (sub_aid[0]),
    .sub_valid        (sub_valid[0]),
    .sub_data         (sub_data[0]),
    .sub_err          (sub_err[0]),
    .bist_done        (bist_done[0]),
    .bist_pass        (bist_pass[0]),
    .bist_fail_info   (bist_fail_info[0]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[3:0]),
    .scan_out         (scan_out[3:0])
  );

  ssu_slice u_slice_1 (
    .clk              (clk_root),
    .rst_n            (rst_int_n),
    .lane_valid       (lane_valid[1]),
    .lane_ready       (lane_ready[1]),
    .lane_data        (lane_data[127:64]),
    .lane_tag         (lane_tag[7:4]),
    .ctl_lane         (3'd1),
    .ctl_wake         (ctl_wake),
    .ctl_desc_valid   (ctl_desc_valid),
    .ctl_desc_indexed (ctl_desc_indexed),
    .ctl_desc_nf      (ctl_desc_nf),
    .ctl_desc_eew     (ctl_desc_eew),
    .ctl_desc_iew     (ctl_desc_iew),
    .ctl_desc_vl      (ctl_desc_vl),
    .ctl_desc_base    (ctl_desc_base),
    .ctl_desc_stride  (ctl_desc_stride),
    .ctl_grant        (ctl_grant[1]),
    .ctl_bist_start   (ctl_bist_start),
    .sub_avalid       (sub_avalid[1]),
    .sub_aline        (sub_aline[1]),
    .sub_aoff         (sub_aoff[1]),
    .sub_aid          (sub_aid[1]),
    .sub_valid        (sub_valid[1]),
    .sub_data         (sub_data[1]),
    .sub_err          (sub_err[1]),
    .bist_done        (bist_done[1]),
    .bist_pass        (bist_pass[1]),
    .bist_fail_info   (bist_fail_info[1]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[7:4]),
    .scan_out         (scan_out[7:4])
  );

  ssu_slice u_slice_2 (
    .clk              (clk_root),
    .rst_n            (rst_int_n),
    .lane_valid       (lane_valid[2]),
    .lane_ready       (lane_ready[2]),
    .lane_data        (lane_data[191:128]),
    .lane_tag         (lane_tag[11:8]),
    .ctl_lane         (3'd2),
    .ctl_wake         (ctl_wake),
    .ctl_desc_valid   (ctl_desc_valid),
    .ctl_desc_indexed (ctl_desc_indexed),
    .ctl_desc_nf      (ctl_desc_nf),
    .ctl_desc_eew     (ctl_desc_eew),
    .ctl_desc_iew     (ctl_desc_iew),
    .ctl_desc_vl      (ctl_desc_vl),
    .ctl_desc_base    (ctl_desc_base),
    .ctl_desc_stride  (ctl_desc_stride),
    .ctl_grant        (ctl_grant[2]),
    .ctl_bist_start   (ctl_bist_start),
    .sub_avalid       (sub_avalid[2]),
    .sub_aline        (sub_aline[2]),
    .sub_aoff         (sub_aoff[2]),
    .sub_aid          (sub_aid[2]),
    .sub_valid        (sub_valid[2]),
    .sub_data         (sub_data[2]),
    .sub_err          (sub_err[2]),
    .bist_done        (bist_done[2]),
    .bist_pass        (bist_pass[2]),
    .bist_fail_info   (bist_fail_info[2]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[11:8]),
    .scan_out         (scan_out[11:8])
  );

  ssu_slice u_slice_3 (
    .clk              (clk_root),
    .rst_n            (rst_int_n),
    .lane_valid       (lane_valid[3]),
    .lane_ready       (lane_ready[3]),
    .lane_data        (lane_data[255:192]),
    .lane_tag         (lane_tag[15:12]),
    .ctl_lane         (3'd3),
    .ctl_wake         (ctl_wake),
    .ctl_desc_valid   (ctl_desc_valid),
    .ctl_desc_indexed (ctl_desc_indexed),
    .ctl_desc_nf      (ctl_desc_nf),
    .ctl_desc_eew     (ctl_desc_eew),
    .ctl_desc_iew     (ctl_desc_iew),
    .ctl_desc_vl      (ctl_desc_vl),
    .ctl_desc_base    (ctl_desc_base),
    .ctl_desc_stride  (ctl_desc_stride),
    .ctl_grant        (ctl_grant[3]),
    .ctl_bist_start   (ctl_bist_start),
    .sub_avalid       (sub_avalid[3]),
    .sub_aline        (sub_aline[3]),
    .sub_aoff         (sub_aoff[3]),
    .sub_aid          (sub_aid[3]),
    .sub_valid        (sub_valid[3]),
    .sub_data         (sub_data[3]),
    .sub_err          (sub_err[3]),
    .bist_done        (bist_done[3]),
    .bist_pass        (bist_pass[3]),
    .bist_fail_info   (bist_fail_info[3]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[15:12]),
    .scan_out         (scan_out[15:12])
  );

  ssu_slice u_slice_4 (
    .clk              (clk_root),
    .rst_n            (rst_int_n),
    .lane_valid       (lane_valid[4]),
    .lane_ready       (lane_ready[4]),
    .lane_data        (lane_data[319:256]),
    .lane_tag         (lane_tag[19:16]),
    .ctl_lane         (3'd4),
    .ctl_wake         (ctl_wake),
    .ctl_desc_valid   (ctl_desc_valid),
    .ctl_desc_indexed (ctl_desc_indexed),
    .ctl_desc_nf      (ctl_desc_nf),
    .ctl_desc_eew     (ctl_desc_eew),
    .ctl_desc_iew     (ctl_desc_iew),
    .ctl_desc_vl      (ctl_desc_vl),
    .ctl_desc_base    (ctl_desc_base),
    .ctl_desc_stride  (ctl_desc_stride),
    .ctl_grant        (ctl_grant[4]),
    .ctl_bist_start   (ctl_bist_start),
    .sub_avalid       (sub_avalid[4]),
    .sub_aline        (sub_aline[4]),
    .sub_aoff         (sub_aoff[4]),
    .sub_aid          (sub_aid[4]),
    .sub_valid        (sub_valid[4]),
    .sub_data         (sub_data[4]),
    .sub_err          (sub_err[4]),
    .bist_done        (bist_done[4]),
    .bist_pass        (bist_pass[4]),
    .bist_fail_info   (bist_fail_info[4]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[19:16]),
    .scan_out         (scan_out[19:16])
  );

  ssu_slice u_slice_5 (
    .clk              (clk_root),
    .rst_n            (rst_int_n),
    .lane_valid       (lane_valid[5]),
    .lane_ready       (lane_ready[5]),
    .lane_data        (lane_data[383:320]),
    .lane_tag         (lane_tag[23:20]),
    .ctl_lane         (3'd5),
    .ctl_wake         (ctl_wake),
    .ctl_desc_valid   (ctl_desc_valid),
    .ctl_desc_indexed (ctl_desc_indexed),
    .ctl_desc_nf      (ctl_desc_nf),
    .ctl_desc_eew     (ctl_desc_eew),
    .ctl_desc_iew     (ctl_desc_iew),
    .ctl_desc_vl      (ctl_desc_vl),
    .ctl_desc_base    (ctl_desc_base),
    .ctl_desc_stride  (ctl_desc_stride),
    .ctl_grant        (ctl_grant[5]),
    .ctl_bist_start   (ctl_bist_start),
    .sub_avalid       (sub_avalid[5]),
    .sub_aline        (sub_aline[5]),
    .sub_aoff         (sub_aoff[5]),
    .sub_aid          (sub_aid[5]),
    .sub_valid        (sub_valid[5]),
    .sub_data         (sub_data[5]),
    .sub_err          (sub_err[5]),
    .bist_done        (bist_done[5]),
    .bist_pass        (bist_pass[5]),
    .bist_fail_info   (bist_fail_info[5]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[23:20]),
    .scan_out         (scan_out[23:20])
  );

  ssu_slice u_slice_6 (
    .clk              (clk_root),
    .rst_n            (rst_int_n),
    .lane_valid       (lane_valid[6]),
    .lane_ready       (lane_ready[6]),
    .lane_data        (lane_data[447:384]),
    .lane_tag         (lane_tag[27:24]),
    .ctl_lane         (3'd6),
    .ctl_wake         (ctl_wake),
    .ctl_desc_valid   (ctl_desc_valid),
    .ctl_desc_indexed (ctl_desc_indexed),
    .ctl_desc_nf      (ctl_desc_nf),
    .ctl_desc_eew     (ctl_desc_eew),
    .ctl_desc_iew     (ctl_desc_iew),
    .ctl_desc_vl      (ctl_desc_vl),
    .ctl_desc_base    (ctl_desc_base),
    .ctl_desc_stride  (ctl_desc_stride),
    .ctl_grant        (ctl_grant[6]),
    .ctl_bist_start   (ctl_bist_start),
    .sub_avalid       (sub_avalid[6]),
    .sub_aline        (sub_aline[6]),
    .sub_aoff         (sub_aoff[6]),
    .sub_aid          (sub_aid[6]),
    .sub_valid        (sub_valid[6]),
    .sub_data         (sub_data[6]),
    .sub_err          (sub_err[6]),
    .bist_done        (bist_done[6]),
    .bist_pass        (bist_pass[6]),
    .bist_fail_info   (bist_fail_info[6]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[27:24]),
    .scan_out         (scan_out[27:24])
  );

  ssu_slice u_slice_7 (
    .clk              (clk_root),
    .rst_n            (rst_int_n),
    .lane_valid       (lane_valid[7]),
    .lane_ready       (lane_ready[7]),
    .lane_data        (lane_data[511:448]),
    .lane_tag         (lane_tag[31:28]),
    .ctl_lane         (3'd7),
    .ctl_wake         (ctl_wake),
    .ctl_desc_valid   (ctl_desc_valid),
    .ctl_desc_indexed (ctl_desc_indexed),
    .ctl_desc_nf      (ctl_desc_nf),
    .ctl_desc_eew     (ctl_desc_eew),
    .ctl_desc_iew     (ctl_desc_iew),
    .ctl_desc_vl      (ctl_desc_vl),
    .ctl_desc_base    (ctl_desc_base),
    .ctl_desc_stride  (ctl_desc_stride),
    .ctl_grant        (ctl_grant[7]),
    .ctl_bist_start   (ctl_bist_start),
    .sub_avalid       (sub_avalid[7]),
    .sub_aline        (sub_aline[7]),
    .sub_aoff         (sub_aoff[7]),
    .sub_aid          (sub_aid[7]),
    .sub_valid        (sub_valid[7]),
    .sub_data         (sub_data[7]),
    .sub_err          (sub_err[7]),
    .bist_done        (bist_done[7]),
    .bist_pass        (bist_pass[7]),
    .bist_fail_info   (bist_fail_info[7]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[31:28]),
    .scan_out         (scan_out[31:28])
  );

  // ---------------------------------------------------------------- scan
  assign scan_out[39:32] = '0;

  logic unused_scan_in;
  assign unused_scan_in = ^scan_in[39:32];

  // ---------------------------------------------------------------- assertions
  // The merge-port count is in its accepted range (requirements 3).
  assert property (@(posedge clk_root) MERGE_PORTS >= 2 && MERGE_PORTS <= 4)
    else $error("ssu_top: MERGE_PORTS %0d outside 2-4", MERGE_PORTS);

endmodule
