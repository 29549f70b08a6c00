// Astilbe-SSU: the extra bench ssu_gate_tb, the bench ssu_tb with the clock-
// gate monitors bound inside the design (specification 10.2-10.6; the rules,
// their cycle figures and the summary are in tb/ssu_gate_pkg.sv).
//
// ssu_tb runs unchanged (same vector files, same plusargs, same BENCH PASS /
// BENCH FAIL); here it also finds every gate's enable:
//   - ssu_icg_mon, bound to every kit ICG cell (ICGx1_ASAP7_75t_R), copies
//     the cell's ENA and SE pins into ssu_gate_pkg under the gate that its
//     instance path names;
//   - ssu_icg_wrap_mon, bound to every ssu_clk_gate, marks where an RTL gate
//     stands, so that a gate whose cell is not seen fails the run;
//   - ssu_slice_gate_chk, bound to every ssu_slice, judges that slice's root
//     and bank gates against the slice's ports (rules S-F to S-T) and
//     publishes the slice ports that the datapath gate's rules read.
// The cells keep their instance names in the flattened netlists that the
// mutants check simulates (u_root_icg.u_icg, u_idx_buf.g_half[h].u_bank_icg.
// u_icg, u_clk_rst.u_dp_icg.u_icg), so the monitors bind there too.

module ssu_gate_tb;
  initial ssu_gate_pkg::bound = 1'b1;
  ssu_tb tb ();
endmodule

// ---------------------------------------------------------------- cell monitor
module ssu_icg_mon (
  input logic clk,
  input logic ena,
  input logic se
);
  int g = -1;
  initial begin
    g = ssu_gate_pkg::gate_of($sformatf("%m"));
    if (g < 0) ssu_gate_pkg::unknown_cells++;
    else begin
      ssu_gate_pkg::cells[g]++;
      ssu_gate_pkg::ena[g] = ena;
      ssu_gate_pkg::se[g]  = se;
    end
  end
  always @(ena or se) begin
    if (g >= 0) begin
      ssu_gate_pkg::ena[g] = ena;
      ssu_gate_pkg::se[g]  = se;
    end
  end
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_clk;
  assign unused_clk = clk;
  /* verilator lint_on UNUSEDSIGNAL */
endmodule

// RTL witness: an ssu_clk_gate wrapper stands here, so its cell must be seen.
module ssu_icg_wrap_mon;
  initial begin
    int g;
    g = ssu_gate_pkg::gate_of($sformatf("%m"));
    if (g >= 0) ssu_gate_pkg::wrapped[g]++;
  end
endmodule

bind ICGx1_ASAP7_75t_R ssu_icg_mon u_ssu_icg_mon (.clk(CLK), .ena(ENA), .se(SE));
bind ssu_clk_gate ssu_icg_wrap_mon u_ssu_icg_wrap_mon ();

// ---------------------------------------------------------------- slice gates
module ssu_slice_gate_chk (
  input logic       clk,
  input logic       rst_n,
  input logic       ctl_wake,
  input logic       lane_valid,
  input logic       lane_ready,
  input logic [3:0] lane_tag,
  input logic       ctl_desc_valid,
  input logic       ctl_grant,
  input logic       ctl_bist_start,
  input logic       sub_avalid,
  input logic       sub_valid,
  input logic       sub_err,
  input logic       scan_en
);
  import ssu_gate_pkg::*;

  int s = -1;
  initial begin
    string p;
    int i;
    p = $sformatf("%m");
    i = find(p, "u_slice_");
    if (i >= 0 && i + 8 < p.len()) s = int'(p.getc(i + 8)) - int'("0");
    if (s < 0 || s >= NumSlices) begin
      miss("setup", $sformatf("slice gate checker at %s names no slice", p));
      s = -1;
    end else checkers[s]++;
  end

  // flop-driven values, taken in the low phase before each rising edge
  bit en_r, en_b0, en_b1, se_r, se_b0, se_b1;
  bit n_rst_n, n_wake, n_ready, n_desc, n_grant, n_bist, n_sub_a, n_sub_v, n_err, n_scan_en;
  always @(negedge clk) begin
    if (s >= 0) begin
      en_r  = ena[s];                 se_r  = ssu_gate_pkg::se[s];
      en_b0 = ena[NumSlices + 2 * s]; se_b0 = ssu_gate_pkg::se[NumSlices + 2 * s];
      en_b1 = ena[NumSlices + 2 * s + 1]; se_b1 = ssu_gate_pkg::se[NumSlices + 2 * s + 1];
    end
    n_rst_n = rst_n; n_wake = ctl_wake; n_ready = lane_ready; n_desc = ctl_desc_valid;
    n_grant = ctl_grant; n_bist = ctl_bist_start; n_sub_a = sub_avalid; n_sub_v = sub_valid;
    n_err = sub_err; n_scan_en = scan_en;
  end

  // slice ports for the datapath gate's rules
  always @(sub_avalid or sub_valid or ctl_grant or ctl_desc_valid) begin
    if (s >= 0) begin
      sl_sub[s]   = sub_avalid | sub_valid;
      sl_grant[s] = ctl_grant;
      sl_desc[s]  = ctl_desc_valid;
    end
  end

  // history, updated after each edge's rules
  bit     armed = 0;
  int     lo_run = 0, hi_run = 0;
  bit     rst_prev = 1;
  bit     wake_1 = 0, wake_2 = 0, lv_1 = 0, lv_2 = 0;
  bit     ibeat_1 = 0;           // index beat accepted at the previous edge
  bit     bank_chk = 0;          // a taken beat's bank is judged at this edge
  bit     bank_one = 0;          // exactly one bank was open for it
  bit     err_before = 0;
  bit     closing = 0, opening = 0;
  bit     force_1 = 0, force_2 = 0;  // the reset force at the previous edges

  always @(posedge clk) begin
    bit force_on, close_root, need, wake_need, ibeat;
    // the slice's internal reset: rst_n registered, then 2 cycles (10.4)
    force_on = (lo_run >= 1) || (hi_run == 1) || (hi_run == 2);
    if (s >= 0 && armed && visible(s)) begin
      // S-T
      if (se_r != n_scan_en || (visible(NumSlices + 2 * s) && (se_b0 != n_scan_en || se_b1 != n_scan_en)))
        miss("S-T", $sformatf("slice %0d: a gate's test enable differs from scan_en", s));
      // S-F
      if (force_on) begin
        n_force_edges++;
        if (!en_r) miss("S-F", $sformatf("slice %0d root gate closed during the reset force (lo %0d hi %0d)", s, lo_run, hi_run));
        if (!en_b0 || !en_b1) miss("S-F", $sformatf("slice %0d bank gate closed during the reset force (lo %0d hi %0d)", s, lo_run, hi_run));
      end
      // S-C
      close_root = !force_on && hi_run >= 4 && !wake_1 && !wake_2 && !lv_1 && !lv_2;
      if (close_root) begin
        n_root_close_edges++;
        if (!closing) n_root_close_ev++;
        if (en_r) miss("S-C", $sformatf("slice %0d root gate open with ctl_wake and lane_valid low for 2 cycles", s));
      end
      closing = close_root;
      // S-W: a wake term sampled while the reset force holds the wake flops is not registered
      wake_need = !force_on && !force_2 && (wake_2 || lv_2);
      // S-O
      need = !force_on && (n_desc || n_bist || n_grant || n_ready || n_sub_a || n_sub_v);
      if ((wake_need || need) && !opening) n_root_open_ev++;
      opening = wake_need || need;
      if (wake_need || need) begin
        n_root_open_edges++;
        if (!en_r) miss(need ? "S-O" : "S-W",
          $sformatf("slice %0d root gate closed: wake %0d%0d lane_valid %0d%0d, desc %0d bist %0d grant %0d lane_ready %0d sub %0d%0d",
                    s, wake_2, wake_1, lv_2, lv_1, n_desc, n_bist, n_grant, n_ready, n_sub_a, n_sub_v));
      end
      // S-B
      if (visible(NumSlices + 2 * s) && !force_on) begin
        if (bank_chk && !n_err && !bank_one)
          miss("S-B", $sformatf("slice %0d: a taken index beat had no bank gate open for its write", s));
        bank_chk = 0;
        if (!ibeat_1) begin
          n_bank_close_edges++;
          if (en_b0 || en_b1) miss("S-B", $sformatf("slice %0d bank gate open with no index write (banks %0d%0d)", s, en_b1, en_b0));
        end else begin
          n_bank_open_ev++;
          if (en_b0 && en_b1) miss("S-B", $sformatf("slice %0d: both bank gates open for one index write", s));
          bank_one = en_b0 ^ en_b1;
          bank_chk = !err_before;    // judged at the next edge, once sub_err shows a drop
        end
      end else bank_chk = 0;
    end
    // history (this edge's pre-edge values)
    ibeat = lane_valid && n_ready && (lane_tag == 4'd8);
    err_before = n_err;
    ibeat_1 = ibeat;
    wake_2 = wake_1; wake_1 = n_wake;
    lv_2 = lv_1;     lv_1 = lane_valid;
    if (!n_rst_n) begin
      if (!rst_prev) armed = 1;
      lo_run = (lo_run < 1000) ? lo_run + 1 : lo_run;
      hi_run = 0;
    end else begin
      lo_run = 0;
      hi_run = (hi_run < 1000) ? hi_run + 1 : hi_run;
    end
    rst_prev = n_rst_n;
    force_2 = force_1;
    force_1 = force_on;
  end
endmodule

bind ssu_slice ssu_slice_gate_chk u_ssu_gate_chk (
  .clk            (clk),
  .rst_n          (rst_n),
  .ctl_wake       (ctl_wake),
  .lane_valid     (lane_valid),
  .lane_ready     (lane_ready),
  .lane_tag       (lane_tag),
  .ctl_desc_valid (ctl_desc_valid),
  .ctl_grant      (ctl_grant),
  .ctl_bist_start (ctl_bist_start),
  .sub_avalid     (sub_avalid),
  .sub_valid      (sub_valid),
  .sub_err        (sub_err),
  .scan_en        (scan_en)
);

