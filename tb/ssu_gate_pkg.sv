// Astilbe-SSU: bench checks of the root and bank clock gates (specification
// 10.2-10.6; architecture plan 4; design review DR-3, DR-4, DR-5): the
// package of the checks, their rules and their summary, and the datapath
// gate's checker that the bench instantiates. The monitors that read the
// gates' enables inside the design are bound by tb/ssu_gate_checks.sv, the
// top of the extra bench ssu_gate_tb: the bench itself may not reach inside
// the design, so in ssu_tb alone the summary says the enables were not
// checked.
//
// In ssu_gate_tb the gates' enables are read at the kit ICG cells themselves:
// ssu_icg_mon is bound to every ICGx1_ASAP7_75t_R and publishes its ENA and SE pins in
// ssu_gate_pkg, under the gate its instance path names (u_slice_<s> and
// u_root_icg or g_half[<h>].u_bank_icg; u_dp_icg). The rules are judged at
// each rising clk edge, from the enable latched in the low phase before it
// (ENA is driven by flops only, so the value at the falling edge is the one
// the ICG latch holds at the rising edge) and from port values:
//   - ssu_slice_gate_chk, bound to every ssu_slice, judges that slice's root
//     and bank gates against the slice's own ports;
//   - ssu_top_gate_chk (below), instantiated by the bench, judges the top's
//     datapath gate against the top's ports and the slices' sub_* and ctl_*
//     ports (published by the slice checkers).
//
// Cycle figures. The specification gives the reset force (10.4: while the
// internal reset is asserted and for 2 cycles after), the reset pipeline
// (10.2) and the terms of each enable (10.3), but no figure for how soon a
// gate must close after the unit falls idle or open after a wake term. The
// figures below are the tightest that 10.3 and the RTL together give: each
// enable is one flop (slice_ctl gate_en_q, clk_rst dp_en_q) over its terms,
// and the slice's wake terms are registered once more (10.3, "registered").
// Edges are counted as in 10.2: the rules name the pre-edge values.
//
// Slice s (ports of ssu_slice; rst_n is the top's internal reset):
//   S-F  root and both banks open at every edge while the slice's rst_n was
//        low at the previous edge, and at the 2 edges after the first edge
//        that samples it high (10.4: the slice registers rst_n, then forces
//        the enables for 2 cycles).
//   S-C  root closed at an edge when ctl_wake and lane_valid were low at the
//        2 edges before it (10.3: no store open and no beat waiting: nothing
//        is held, 5.3, 8.1), from the 4th edge after the first edge that
//        samples the slice's rst_n high on (the enable flop holds its reset
//        value 1 one edge past the force).
//   S-W  root open 2 edges after an edge that samples ctl_wake or lane_valid
//        high outside the reset force (the wake term's landing flop, then the
//        enable flop; DR-4; the force holds the landing flops in reset).
//   S-O  root open at every edge with ctl_desc_valid, ctl_bist_start,
//        ctl_grant, lane_ready, sub_valid or sub_avalid high: a descriptor, a
//        BIST start, a grant or a lane beat needs the gated flops, and no
//        output may change while gated (10.6, 5.3, 7.1).
//   S-B  banks: outside S-F, a bank is open only at the edge after an
//        accepted index beat (lane tag 8), at most one at a time, and exactly
//        one when that beat was taken (sub_err not raised by it, 5.2).
//   S-T  each gate's test enable equals scan_en (10.5).
// Top (ports of ssu_top):
//   T-F  datapath gate open at every edge from the 5th that samples rst_n low
//        (10.2: the internal reset reaches the top's flops at edge 4, and the
//        enable flop opens the gate from the second cycle of the internal
//        reset) up to the 5th edge after the first edge that samples rst_n
//        high (the 2-flop reset pipeline, 2 cycles of force, the enable flop).
//   T-C  closed at an edge when, at the edge before it, lw_valid was low and
//        every store the bench has handed over was complete (its last line
//        write seen), from the 6th edge after the first edge that samples
//        rst_n high on.
//   T-O  open at every edge with lw_valid, any slice's sub_avalid, sub_valid,
//        ctl_grant or ctl_desc_valid high, and at every edge between a
//        store's descriptor and its last line write (10.3, 10.6).
//   T-T  test enable equals scan_en.
//
// Visibility. In RTL runs of ssu_gate_tb, and in the mutants check's
// flattened RTL, every gate is a kit cell instance and all rules run; an
// ssu_clk_gate wrapper whose cell is not seen is an error. In gate-level
// netlists as sign-off simulates them the cells are flattened into latch
// statements: the gates of that level are not visible, and the summary line
// says which were checked. The mutants check of ssu_top flattens the whole
// top: there the cells are seen but ssu_slice is no module of its own, so the
// slice rules and the slice-port terms of T-O do not run (the summary says
// so; the slice's own mutants check runs them all). A run of ssu_gate_tb in
// which no gate is visible fails.
//
// Each miss prints a line that starts with %Error and counts in
// ssu_gate_pkg::errors; the bench adds them to its own count (BENCH FAIL).

package ssu_gate_pkg;

  localparam int NumSlices = 8;
  localparam int NumGates  = 3 * NumSlices + 1;   // roots 0-7, banks 8-23, datapath 24
  localparam int DpGate    = 3 * NumSlices;
  localparam int MaxShown  = 20;

  // published by ssu_icg_mon (continuous copies of the cell pins)
  bit ena     [NumGates];
  bit se      [NumGates];
  int cells   [NumGates];      // cell monitors found at each gate
  int wrapped [NumGates];      // ssu_clk_gate wrappers found at each gate (RTL only)
  int unknown_cells;

  // published by ssu_slice_gate_chk (continuous copies of slice ports)
  int checkers [NumSlices];
  bit sl_sub   [NumSlices];    // sub_avalid | sub_valid
  bit sl_grant [NumSlices];
  bit sl_desc  [NumSlices];
  int top_checkers;
  bit bound;                   // set by ssu_gate_tb, the bench that binds the monitors

  // counts
  int errors;
  longint n_force_edges;
  longint n_root_close_ev, n_root_close_edges, n_root_open_ev, n_root_open_edges;
  longint n_bank_close_edges, n_bank_open_ev;
  longint n_dp_close_ev, n_dp_close_edges, n_dp_open_ev, n_dp_open_edges;

  function automatic int find(input string s, input string sub, input int from = 0);
    for (int i = from; i + sub.len() <= s.len(); i++)
      if (s.substr(i, i + sub.len() - 1) == sub) return i;
    return -1;
  endfunction

  // the gate an instance path names: 0-7 root of slice s, 8 + 2s + h bank h, 24 datapath, -1 none
  function automatic int gate_of(input string path);
    int p, s, h;
    if (find(path, "u_dp_icg") >= 0) return DpGate;
    p = find(path, "u_slice_");
    if (p < 0 || p + 8 >= path.len()) return -1;
    s = int'(path.getc(p + 8)) - int'("0");
    if (s < 0 || s >= NumSlices) return -1;
    if (find(path, "u_root_icg", p) >= 0) return s;
    p = find(path, "g_half", p);
    if (p >= 0 && find(path, "u_bank_icg", p) >= 0) begin
      // g_half[h] in RTL, g_half[h] inside an escaped name in flattened netlists
      h = -1;
      for (int i = p + 6; i < path.len() && i < p + 12; i++)
        if (path.getc(i) == "0" || path.getc(i) == "1") begin
          h = int'(path.getc(i)) - int'("0");
          break;
        end
      if (h >= 0) return NumSlices + 2 * s + h;
    end
    return -1;
  endfunction

  function automatic string gate_name(input int g);
    if (g == DpGate) return "datapath gate";
    if (g < NumSlices) return $sformatf("slice %0d root gate", g);
    return $sformatf("slice %0d bank %0d gate", (g - NumSlices) / 2, (g - NumSlices) % 2);
  endfunction

  function automatic bit visible(input int g);
    return cells[g] == 1;
  endfunction

  function automatic void miss(input string rule, input string msg);
    errors++;
    if (errors <= MaxShown) $display("%%Error: ssu_gate %s at %0t: %s", rule, $time, msg);
  endfunction

  // Summary of the run: prints what was checked and returns the errors.
  function automatic int finish(input string test);
    int n_root, n_bank, n_dp, n_flat;
    string seen;
    n_root = 0; n_bank = 0; n_dp = 0;
    if (!bound) begin
      // this bench may not reach inside the design: the enables are judged by ssu_gate_tb
      for (int g = 0; g < NumGates; g++)
        if (cells[g] != 0) miss("setup", $sformatf("%s: a cell monitor without ssu_gate_tb", gate_name(g)));
      $display("ssu_gate %s: clock-gate enables not checked in this bench (no reach into the design); the extra bench ssu_gate_tb (tb/ssu_gate_checks.sv) binds the monitors and runs the same runs; %0d errors",
               test, errors);
      return errors;
    end
    for (int g = 0; g < NumGates; g++) begin
      if (cells[g] > 1) miss("setup", $sformatf("%s: %0d cells found, expected one", gate_name(g), cells[g]));
      if (wrapped[g] != 0 && cells[g] == 0)
        miss("setup", $sformatf("%s: its ssu_clk_gate is in the design but no ICG cell is seen: not checked", gate_name(g)));
      if (visible(g)) begin
        if (g == DpGate) n_dp++;
        else if (g < NumSlices) n_root++;
        else n_bank++;
      end
    end
    if (unknown_cells != 0) miss("setup", $sformatf("%0d ICG cells at no known gate", unknown_cells));
    // A slice with no checker: an error where its gates are RTL (ssu_clk_gate stands there);
    // where the whole top is flattened (the mutants check of ssu_top) ssu_slice is no module
    // of its own, its ports are nets of the top, and its rules cannot run.
    n_flat = 0;
    for (int s = 0; s < NumSlices; s++) begin
      if (checkers[s] > 1) miss("setup", $sformatf("slice %0d: %0d gate checkers bound, expected one", s, checkers[s]));
      else if (checkers[s] == 0) begin
        if (wrapped[s] != 0 || wrapped[NumSlices + 2 * s] != 0)
          miss("setup", $sformatf("slice %0d: its gates are RTL but no gate checker is bound to its ssu_slice", s));
        else if (visible(s)) n_flat++;
        else miss("setup", $sformatf("slice %0d: no gate checker and no gate seen", s));
      end
    end
    if (top_checkers != 1) miss("setup", $sformatf("%0d top gate checkers, expected one", top_checkers));
    if ((n_root != 0 && n_root != NumSlices) || (n_bank != 0 && n_bank != 2 * NumSlices))
      miss("setup", $sformatf("%0d of %0d root and %0d of %0d bank gates visible", n_root, NumSlices, n_bank, 2 * NumSlices));
    if (n_flat != 0 && n_flat != NumSlices)
      miss("setup", $sformatf("%0d of %0d slices flattened", n_flat, NumSlices));
    if (n_flat != 0) begin
      n_root = 0;
      n_bank = 0;
    end
    if (n_root + n_bank + n_dp == 0) miss("setup", "no clock gate visible: nothing checked");
    if (n_flat != 0)
      seen = "the slices are flattened into the top: their ports are not visible, so the slice rules and the slice-port terms of T-O do not run";
    else if (n_root == 0 && n_dp == 0) seen = "none visible";
    else if (n_root == 0) seen = "the slices' gates are not visible in this netlist";
    else if (n_dp == 0) seen = "the datapath gate is not visible in this netlist";
    else seen = "all gates";
    $display("ssu_gate %s: gates checked: %0d slice root, %0d bank, %0d datapath (%s); reset force %0d gate-edges; root gate-close %0d events (%0d edges), gate-open %0d events (%0d edges); bank gate-close %0d edges, gate-open %0d index writes; datapath gate-close %0d events (%0d edges), gate-open %0d events (%0d edges); %0d errors",
             test, n_root, n_bank, n_dp, seen,
             n_force_edges, n_root_close_ev, n_root_close_edges, n_root_open_ev, n_root_open_edges,
             n_bank_close_edges, n_bank_open_ev, n_dp_close_ev, n_dp_close_edges, n_dp_open_ev, n_dp_open_edges, errors);
    return errors;
  endfunction

endpackage

// ---------------------------------------------------------------- datapath gate
// Instantiated by the bench: stores_open is high while a store that the bench
// has handed to uop_* has not had its last line write; stores_done counts the
// stores whose last line write the bench has seen (or that a reset ended).
// The window of T-O runs from a store's descriptor to its last line write, by
// count: descriptors seen since the reset against stores done since then
// (ctl_desc_valid is high one cycle a store, 7.1), so a store handed over and
// still waiting at the buffer's head (behind BIST_START or a CREDIT_DEPTH
// write, 3.2) does not stretch the window of the store before it.
module ssu_top_gate_chk (
  input logic clk,
  input logic rst_n,
  input logic lw_valid,
  input logic scan_en,
  input logic stores_open,
  input int   stores_done
);
  import ssu_gate_pkg::*;

  initial top_checkers++;

  bit en_dp, se_dp, n_lw, n_sub, n_grant, n_desc, n_scan_en;
  always @(negedge clk) begin
    en_dp = ena[DpGate];
    se_dp = ssu_gate_pkg::se[DpGate];
    n_lw  = lw_valid;
    n_scan_en = scan_en;
    n_sub = 0; n_grant = 0; n_desc = 0;
    for (int s = 0; s < NumSlices; s++) begin
      n_sub   |= sl_sub[s];
      n_grant |= sl_grant[s];
      n_desc  |= sl_desc[s];
    end
  end

  bit armed = 0;
  int lo_run = 0, hi_run = 0, lo_last = 0;
  bit lw_1 = 0, open_1 = 0;
  int desc_n = 0;                  // descriptors seen since the reset
  int done_0 = 0;                  // stores_done at the reset
  bit closing = 0, opening = 0;

  always @(posedge clk) begin
    bit force_on, close_dp, need, win;
    if (armed && visible(DpGate)) begin
      force_on = (lo_run >= 4) || (lo_run == 0 && lo_last >= 2 && hi_run >= 1 && hi_run <= 5);
      if (se_dp != n_scan_en) miss("T-T", "datapath gate test enable differs from scan_en");
      if (force_on) begin
        n_force_edges++;
        if (!en_dp) miss("T-F", $sformatf("datapath gate closed during the reset force (lo %0d hi %0d)", lo_run, hi_run));
      end
      close_dp = !force_on && lo_run == 0 && hi_run >= 6 && !lw_1 && !open_1;
      if (close_dp) begin
        n_dp_close_edges++;
        if (!closing) n_dp_close_ev++;
        if (en_dp) miss("T-C", "datapath gate open a cycle after the last line write with no store open");
      end
      closing = close_dp;
      win = desc_n > stores_done - done_0;
      need = !force_on && lo_run == 0 && (n_lw || n_sub || n_grant || n_desc || win);
      if (need && !opening) n_dp_open_ev++;
      opening = need;
      if (need) begin
        n_dp_open_edges++;
        if (!en_dp) miss("T-O", $sformatf("datapath gate closed: lw_valid %0d sub %0d grant %0d desc %0d store open %0d",
                                          n_lw, n_sub, n_grant, n_desc, win));
      end
    end
    if (n_desc) desc_n++;
    lw_1 = n_lw;
    open_1 = stores_open;
    if (!rst_n) begin
      lo_run = (lo_run < 1000) ? lo_run + 1 : lo_run;
      if (lo_run >= 2) armed = 1;
      hi_run = 0;
      desc_n = 0;
      done_0 = stores_done;
    end else begin
      if (lo_run != 0) lo_last = lo_run;
      lo_run = 0;
      hi_run = (hi_run < 1000) ? hi_run + 1 : hi_run;
    end
  end
endmodule
