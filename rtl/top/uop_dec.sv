// Astilbe-SSU top: micro-op decode, configuration and status registers,
// status return (specification 3, 4; ungated, 10.3).
//
// Micro-ops reach this unit through uop_buf, the two-entry buffer at the west
// edge (2.2, 3.2). This unit decodes and executes the buffer's head and pops
// it:
// - CFG_READ, the other CFG_WRITEs and unknown op codes execute in the
//   head's first cycle and pop it in that cycle;
// - a store is taken when seq accepts it (store_ack_i: fewer than two open,
//   wake lead of 7.1);
// - CFG_WRITE of CREDIT_DEPTH is taken in the first cycle with no store open
//   (barrier);
// - BIST_START requests BIST in the first cycle with no store open and is
//   taken when bist_ctl reports its end (bist_ack_i, 11.1).
// The cycle in which a store, the depth write or BIST_START is taken is
// registered in exe_q, which masks the request and pops the head in the next
// cycle: seq, bist_ctl and the credit counter reach the buffer's pop, and so
// uop_ready, only through that flop.
// st_valid and st_data are registers loaded in the executing cycle, so a
// CFG_READ that executes in cycle e returns in cycle e + 1 (in cycle a + 2
// for one accepted in cycle a into an empty buffer).
//
// Packet fields (3): store NF-1 [6:4], EEW [8:7], IEW [10:9], VL [19:11],
// base [67:20], stride [115:68]; CFG register address [11:4], CFG_WRITE data
// [43:12]; bits [127:116] are reserved and not read. VL 0 is taken as 1 and,
// outside the specification's 1-256, a VL above 256 is taken as 256. IEW code
// 3 is passed on as code 2 (32 bits).
//
// Registers (4): CAP, STATUS, CREDIT_DEPTH (held in lw_out), CREDIT_STATE,
// BIST_RESULT (from bist_ctl) and the performance monitors, which live here
// in the ungated domain so that a clear-on-write is never lost to a closed
// datapath gate. The 16-bit monitors saturate at 0xFFFF.
module uop_dec
  import ssu_pkg::*;
#(
  parameter int unsigned MergePorts = 4
) (
  input  logic         clk_i,
  input  logic         rst_ni,
  // head of the micro-op buffer (uop_buf)
  input  logic         head_v_i,
  input  logic [115:0] head_i,
  output logic         pop_o,
  // status port
  output logic         st_valid_o,
  output logic [31:0]  st_data_o,
  // store to seq
  output logic         store_req_o,
  output logic         store_indexed_o,
  output logic [2:0]   store_nf_o,
  output logic [1:0]   store_eew_o,
  output logic [1:0]   store_iew_o,
  output logic [8:0]   store_vl_o,
  output logic [47:0]  store_base_o,
  output logic [47:0]  store_stride_o,
  input  logic         store_ack_i,
  input  logic         open_any_i,
  // credit registers (lw_out)
  output logic         depth_we_o,
  output logic [5:0]   depth_wdata_o,
  input  logic [5:0]   depth_i,
  input  logic [5:0]   credit_w_i,
  input  logic [5:0]   credit_avail_i,
  input  logic         credit_err_i,
  // BIST (bist_ctl)
  output logic         bist_req_o,
  input  logic         bist_ack_i,
  input  logic         bist_running_i,
  input  logic         bist_done_i,
  input  logic         bist_pass_i,
  input  logic [31:0]  bist_result_i,
  // performance monitor events
  input  logic         pm_lat_valid_i,
  input  logic [7:0]   pm_lat_i,
  input  logic         pm_store_done_i,
  input  logic [15:0]  pm_store_cycles_i,
  input  logic         pm_line_i,
  input  logic         pm_busy_i,
  input  logic         pm_stall_i,
  // slice sticky lane errors
  input  logic [7:0]   sub_err_i
);

  localparam int unsigned EntryW = 116;

  // ---------------------------------------------------------------- head
  logic [EntryW-1:0] ent;
  logic              run;     // a head not yet taken
  logic              exe_d;   // the head is taken by seq, the depth write or bist_ctl
  logic              exe_q;   // taken in the previous cycle: pop now
  logic              imm;     // executes in its first head cycle

  assign ent = head_i;
  assign run = head_v_i & ~exe_q;

  // ---------------------------------------------------------------- decode
  logic [3:0]  op;
  logic [7:0]  cfg_addr;
  logic [5:0]  cfg_wdata;   // CFG_WRITE data [43:12]: only CREDIT_DEPTH [5:0] is writable
  logic        is_store;
  logic        is_cfgw;
  logic        is_cfgr;
  logic        is_bist;
  logic        is_bad;
  logic        depth_write;

  assign op        = ent[3:0];
  assign cfg_addr  = ent[11:4];
  assign cfg_wdata = ent[17:12];

  assign is_store = (op == OpStoreStrided) | (op == OpStoreIndexed);
  assign is_cfgw  = (op == OpCfgWrite);
  assign is_cfgr  = (op == OpCfgRead);
  assign is_bist  = (op == OpBistStart);
  assign is_bad   = ~is_store & ~is_cfgw & ~is_cfgr & ~is_bist;

  assign depth_write = is_cfgw & (cfg_addr == RegCreditDepth);

  assign imm   = ~is_store & ~depth_write & ~is_bist;   // CFG_READ, other CFG_WRITE, bad op
  assign exe_d = (store_req_o & store_ack_i) | depth_we_o | (run & is_bist & bist_ack_i);

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      exe_q <= 1'b0;
    end else begin
      exe_q <= exe_d;
    end
  end

  assign pop_o = exe_q | (run & imm);

  // store fields to seq
  logic [8:0] vl_raw;
  assign vl_raw = ent[19:11];

  assign store_req_o     = run & is_store;
  assign store_indexed_o = (op == OpStoreIndexed);
  assign store_nf_o      = ent[6:4];
  assign store_eew_o     = ent[8:7];
  assign store_iew_o     = (ent[10:9] == 2'd3) ? 2'd2 : ent[10:9];
  assign store_vl_o      = (vl_raw == 9'd0)   ? 9'd1   :
                           (vl_raw > 9'd256)  ? 9'd256 : vl_raw;
  assign store_base_o    = ent[67:20];
  assign store_stride_o  = ent[115:68];

  // barriers
  assign bist_req_o    = run & is_bist & ~open_any_i;
  assign depth_we_o    = run & depth_write & ~open_any_i;
  assign depth_wdata_o = cfg_wdata;

  // clear-on-write strobes
  logic wr_exec;
  logic clr_lat;
  logic clr_lines;
  logic clr_busy;
  logic clr_stall;

  assign wr_exec   = run & is_cfgw;
  assign clr_lat   = wr_exec & (cfg_addr == RegPmLatMax);
  assign clr_lines = wr_exec & (cfg_addr == RegPmLines);
  assign clr_busy  = wr_exec & (cfg_addr == RegPmBusy);
  assign clr_stall = wr_exec & (cfg_addr == RegPmCreditStall);

  // ---------------------------------------------------------------- sticky status
  logic       bad_op_q;
  logic [7:0] sub_err_q;   // landing flops of the slices' sticky lane errors

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      bad_op_q  <= 1'b0;
      sub_err_q <= '0;
    end else begin
      sub_err_q <= sub_err_i;
      if (run & is_bad) bad_op_q <= 1'b1;
    end
  end

  // ---------------------------------------------------------------- performance monitors
  logic [7:0]  pm_lat_max_q;
  logic [15:0] pm_store_cyc_q;
  logic [15:0] pm_lines_q;
  logic [15:0] pm_busy_q;
  logic [15:0] pm_stall_q;

  function automatic logic [15:0] sat_inc(input logic [15:0] v, input logic inc);
    return (inc && v != 16'hFFFF) ? v + 16'd1 : v;
  endfunction

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      pm_lat_max_q   <= '0;
      pm_store_cyc_q <= '0;
      pm_lines_q     <= '0;
      pm_busy_q      <= '0;
      pm_stall_q     <= '0;
    end else begin
      if (clr_lat) begin
        pm_lat_max_q <= pm_lat_valid_i ? pm_lat_i : 8'd0;
      end else if (pm_lat_valid_i && pm_lat_i > pm_lat_max_q) begin
        pm_lat_max_q <= pm_lat_i;
      end
      if (pm_store_done_i) pm_store_cyc_q <= pm_store_cycles_i;
      pm_lines_q <= clr_lines ? {15'd0, pm_line_i}  : sat_inc(pm_lines_q, pm_line_i);
      pm_busy_q  <= clr_busy  ? {15'd0, pm_busy_i}  : sat_inc(pm_busy_q, pm_busy_i);
      pm_stall_q <= clr_stall ? {15'd0, pm_stall_i} : sat_inc(pm_stall_q, pm_stall_i);
    end
  end

  // ---------------------------------------------------------------- read mux
  logic [31:0] cap;
  logic [31:0] status;
  logic [31:0] rdata;

  assign cap = {Version, 8'(CreditDefault), 8'(NumSrams), 4'(NumSlices), 4'(MergePorts)};

  assign status = {25'd0, credit_err_i, |sub_err_q, bad_op_q, bist_pass_i, bist_done_i,
                   bist_running_i, open_any_i};

  always_comb begin
    unique case (cfg_addr)
      RegCap:           rdata = cap;
      RegStatus:        rdata = status;
      RegCreditDepth:   rdata = {26'd0, depth_i};
      RegCreditState:   rdata = {18'd0, credit_avail_i, 2'd0, credit_w_i};
      RegBistResult:    rdata = bist_result_i;
      RegPmLatMax:      rdata = {24'd0, pm_lat_max_q};
      RegPmStoreCyc:    rdata = {16'd0, pm_store_cyc_q};
      RegPmLines:       rdata = {16'd0, pm_lines_q};
      RegPmBusy:        rdata = {16'd0, pm_busy_q};
      RegPmCreditStall: rdata = {16'd0, pm_stall_q};
      default:          rdata = 32'd0;
    endcase
  end

  // ---------------------------------------------------------------- status port
  logic        st_valid_q;
  logic [31:0] st_data_q;

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      st_valid_q <= 1'b0;
      st_data_q  <= '0;
    end else begin
      st_valid_q <= run & is_cfgr;
      if (run & is_cfgr) st_data_q <= rdata;
    end
  end

  assign st_valid_o = st_valid_q;
  assign st_data_o  = st_data_q;

  // ---------------------------------------------------------------- assertions
`ifndef SYNTHESIS
  // Judged only once the internal reset has acted: flops start unknown in
  // simulation (random or all ones), so rst_ni may be low for one edge by
  // chance before the reset pipeline (10.2) brings the real reset. Every flop
  // of the unit has been reset once rst_ni is low at two consecutive edges of
  // its clock (the datapath gate opens a cycle after the reset force, 10.4).
  // a_rst_low and a_rst_seen are assertion code only.
  bit a_rst_low;
  bit a_rst_seen;
  initial begin
    a_rst_low  = 1'b0;
    a_rst_seen = 1'b0;
  end
  always_ff @(posedge clk_i) begin
    a_rst_low  <= !rst_ni;
    a_rst_seen <= a_rst_seen | (a_rst_low & !rst_ni);
  end

  // A head is taken once and popped in the next cycle; one that executes at
  // once is popped in its first cycle.
  assert property (@(posedge clk_i) disable iff (!rst_ni || !a_rst_seen) !exe_q || head_v_i);
  assert property (@(posedge clk_i) disable iff (!rst_ni || !a_rst_seen) !exe_d || !imm);
`endif

endmodule
