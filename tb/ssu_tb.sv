// Astilbe-SSU: self-checking bench of ssu_top against the reference model.
//
// Reads tests/cases/vectors/<test>.txt (made by model/gen_vectors.py from
// model/ssu_model.py; format in model/README.md, section 3) and executes its
// commands: micro-ops with valid/ready, lane beats per lane in file order,
// store-queue credits by the run's delay model, resets, BIST faults. Checks,
// each against the specification:
//   - every masked byte of every line write against the model's per-byte
//     list of the oldest open store: pop that byte's entries up to and
//     including the first with the same value (superseded merged writes are
//     allowed, order is kept, nothing is lost); a byte with no match fails;
//   - element order: the lowest element of a line write is not below the
//     highest element of the store's previous line write (8.5);
//   - bytes outside the mask are 0, the address is line aligned (2);
//   - each store ends with every expected entry popped; the exact number of
//     line writes where the model gives it (9.2);
//   - a line write with no open store, or after a reset before a new store;
//   - line writes outstanding never above the store-queue depth (4.2);
//   - uop_ready in every cycle against the bench's model of the micro-op
//     buffer (3.2): high iff at most one micro-op is held, with the head
//     leaving as 3.2, 8.1 and 11.3 give; so the CREDIT_DEPTH and BIST_START
//     barriers (3.2, 11.1) and the BIST duration, exactly as the vector file
//     gives it (11.3);
//   - each CFG_READ answered in the cycle after it executes at the head of
//     the buffer, no other st_valid (3.2); status words against the model or
//     the bench's counts;
//   - a store right behind BIST_START or a CREDIT_DEPTH write, with a
//     CFG_READ right behind it: the cycle in which seq accepts it, as the
//     buffer model gives it by the wake rule (8.1, 11.3), read at the ports
//     from that CFG_READ's answer (3 cycles after the acceptance);
//   - lane_ready high only while the lane's next beat belongs to a store
//     that seq has accepted (5.3, 8.1);
//   - outputs while rst_n is low: no line write after the reset has reached
//     the top, lw_valid, st_valid and uop_ready 0 from cycle 4 and lane_ready
//     0 from cycle 5 after rst_n falls (10.2); uop_ready 0 until the 4th
//     cycle after rst_n rises, and the buffer empty then.
// Each miscompare prints a line that starts with %Error and is counted (the
// simulator's own $error would stop the run at the first one); the last line
// is BENCH PASS or BENCH FAIL.
//
// Plusargs: +test=NAME (the vector file), +period_ns=P (clk period, default
// 1.25). Inputs are driven and outputs sampled at the falling edge of clk.

module ssu_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // ---------------------------------------------------------------- DUT
  logic         clk;
  logic         scan_clk;
  logic         rst_n;
  logic [7:0]   lane_valid;
  logic [7:0]   lane_ready;
  logic [511:0] lane_data;
  logic [31:0]  lane_tag;
  logic         uop_valid;
  logic         uop_ready;
  logic [127:0] uop_data;
  logic         lw_valid;
  logic [511:0] lw_data;
  logic [63:0]  lw_mask;
  logic [47:0]  lw_addr;
  logic         lw_credit;
  logic         st_valid;
  logic [31:0]  st_data;
  logic         scan_mode;
  logic         scan_en;
  logic [39:0]  scan_in;
  logic [39:0]  scan_out;

  ssu_top dut (
    .clk        (clk),
    .scan_clk   (scan_clk),
    .rst_n      (rst_n),
    .lane_valid (lane_valid),
    .lane_ready (lane_ready),
    .lane_data  (lane_data),
    .lane_tag   (lane_tag),
    .uop_valid  (uop_valid),
    .uop_ready  (uop_ready),
    .uop_data   (uop_data),
    .lw_valid   (lw_valid),
    .lw_data    (lw_data),
    .lw_mask    (lw_mask),
    .lw_addr    (lw_addr),
    .lw_credit  (lw_credit),
    .st_valid   (st_valid),
    .st_data    (st_data),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ---------------------------------------------------------------- constants
  localparam int MaxErrorsShown = 25;
  localparam int MaxErrors      = 200;
  // Reset timing at the ports (specification 10.2): rst_n is driven low in bench cycle c, so
  // cycle c + k is sampled after the k-th rising edge that sees it low. The top's flops are reset
  // at edge 4 (landing flop and 2-flop pipeline), the slices' at edge 5 (their own register).
  localparam longint ResetDrain  = 3;    // line writes may still leave in cycles c+1 to c+3
  localparam longint ResetTopCycles   = 4;  // lw_valid, st_valid, uop_ready 0 from cycle c+4
  localparam longint ResetSliceCycles = 5;  // lane_ready 0 from cycle c+5
  localparam longint QuietCycles = 8;

  // ---------------------------------------------------------------- vectors
  string        test;
  real          period_ns;
  longint       watchdog;
  int unsigned  rng_s;

  // commands
  byte          cmd_op   [$];
  int           cmd_i    [$][6];
  logic [127:0] cmd_w    [$];
  string        cmd_mode [$];
  string        cmd_name [$];
  logic [31:0]  cmd_val  [$];
  logic [31:0]  cmd_mask [$];

  // stores, in file order
  logic [127:0] s_uop      [$];
  int           s_lines    [$];
  int           s_pre      [$];
  int           s_el_first [$];
  int           s_el_num   [$];
  int           s_bytes    [$];
  bit           s_acc      [$];
  longint       s_acc_cyc  [$];
  bit           s_done     [$];
  int           s_nlw      [$];
  longint       s_first_lw [$];
  longint       s_last_lw  [$];

  // elements: the per-byte write list in run-length form (address, bytes)
  int           el_e    [$];
  logic [47:0]  el_addr [$];
  int           el_nb   [$];
  logic [511:0] el_data [$];

  // lane beats: {store, tag, data}
  logic [83:0]  lq [8][$];

  // ---------------------------------------------------------------- run state
  longint cyc;
  int     errors;
  bit     finished;
  int     n_stores;
  int     n_acc;              // stores accepted (in order)
  int     released;           // stores whose beats may be presented
  int     cur_store;          // oldest store not complete
  int     last_done;          // last completed store, -1 none since reset

  // expected bytes of the current store: linked lists by byte address
  int           mp_head [logic [47:0]];
  logic [7:0]   en_val  [$];
  int           en_elem [$];
  int           en_next [$];
  int           map_store;
  int           remaining;
  int           prev_max_elem;

  // credits and line counts (since the last reset)
  longint lw_total;
  longint credits_given;
  int     depth_eff;
  string  kmode;
  int     ka, kb;
  longint credit_due [$];
  int     held;
  bit     spurious_now;
  longint lines_since_clear;  // PM_LINES
  longint lat_lines;          // line writes since PM_LAT_MAX was cleared
  longint busy_clear_cyc;     // PM_BUSY window start
  int     lat_max_seen;

  // reads in flight: accept cycle, command, state captured at acceptance
  longint rd_cyc   [$];
  int     rd_cmd   [$];
  longint rd_cap0  [$];
  longint rd_cap1  [$];
  int     rd_pin   [$];        // the store right before the read, if right behind a barrier, else -1
  longint st_stray_cyc;       // the last st_valid with no CFG_READ due, -1 none
  logic [31:0] last_rd [256];
  bit          last_rd_ok [256];

  // figures
  int     merge_ports;
  bit     cap_printed;

  // sequencer
  int     pc;
  int     sq_state;
  longint sq_cnt;
  bit     in_reset;
  longint reset_cyc;
  bit     post_reset_block;
  int     depth_next;         // CREDIT_DEPTH written, held until the stores before it close
  int     depth_wait;
  bit     post_first;         // Z: first cycle after rst_n rose
  bit     quiet_inputs;
  int     drain_cnt;

  // ---- micro-op buffer model (specification 3.2, 8.1, 11.3) ----
  // The bench's copy of the two-entry buffer at uop_* and of the rules that
  // take its head: the micro-ops taken and not yet left, oldest first. Stepped
  // once a cycle, after the handshake, for the next cycle t: the head is the
  // oldest; CFG_READ, other CFG_WRITEs and other op codes execute and leave in
  // t; a store is accepted by seq in t when fewer than two stores are open and
  // ctl_wake is high in t and t - 1 (ctl_wake: a store open, a store at the
  // head or BIST running in the cycle before; 7.1, 8.1), and leaves in t + 1;
  // a CREDIT_DEPTH write executes in the first cycle with no store open and
  // leaves in the next; BIST_START starts BIST in the first cycle c with no
  // store open (the BIST can start in c - 1, 11.3) and leaves n cycles after
  // c - 1, n from its B line. uop_ready is then high in a cycle iff the buffer
  // holds at most one micro-op at its start, and low until the top has left
  // reset (10.2).
  byte    uq_op  [$];         // S store, R read, W write, D CREDIT_DEPTH write, B BIST_START, U other
  int     uq_cmd [$];         // its command
  string  uq_mark [$];        // M lines after it: printed in the cycle it executes
  string  mark_name [$];      // marks due, and the cycle to print them in
  longint mark_cyc [$];
  bit     m_exe;              // the head was taken in the cycle before: it leaves in this one
  bit     m_wake_q;           // ctl_wake in the cycle stepped next, and in the one before
  bit     m_wake_d1;
  int     m_acked;            // stores accepted by seq: store numbers below it
  longint m_bist_from;        // bist_ctl busy from this cycle to m_bist_to
  longint m_bist_to;
  longint m_bist_pop;         // the cycle BIST_START leaves, -1 not started
  longint m_block_to;         // the top's reset acts until this cycle (10.2)
  longint m_rel_cyc;          // the cycle rst_n rose, until the next micro-op is taken (-1)
  longint m_pred_cyc;         // uop_ready is predicted for this cycle
  bit     m_pred;
  longint n_ready_chk, n_exec, n_held;   // n_held: cycles with uop_valid high and uop_ready low
  // A store right behind a barrier (8.1, 11.3): its first head cycle and its acceptance cycle,
  // counted from the barrier's cycle 0: for BIST_START the cycle in which the BIST can start
  // (11.3), for a CREDIT_DEPTH write the cycle before it executes.
  byte    m_left_op;          // the entry that left the head last, the cycle it left, its store
  longint m_left_cyc;         // number (stores) and its cycle 0 (barriers)
  int     m_left_store;
  longint m_left_base;
  bit     m_head_new;         // the head has changed: the next step records its first head cycle
  longint m_head_cyc;         // the head's first head cycle
  byte    m_head_after;       // the entry that left in the cycle before it, else 0
  int     m_head_store;
  longint m_head_base;
  longint m_depth_exe;        // the cycle in which the head's CREDIT_DEPTH write executed
  byte    s_bar      [$];     // per store: "B" or "D" if right behind that barrier, else 0
  longint s_bar_base [$];     // ... the barrier's cycle 0
  longint s_head_cyc [$];     // ... the store's first head cycle
  longint n_bar, n_pin;       // stores right behind a barrier; of them, acceptance read at the ports
  // ---- end of micro-op buffer model declarations ----

  // lanes
  bit     pres [8];
  int     stall_pct [8];

  // counts for the summary
  longint n_lw, n_bytes, n_status, n_beats, n_uops, n_exact, n_bist, n_rst_ready;

  // ---- clock-gate checks (tb/ssu_gate_pkg.sv; specification 10.2-10.6) ----
  // The datapath gate is judged against the top's ports, the stores this bench has
  // handed over (accepted at uop_*, last line write not yet seen) and the count of stores
  // done (stores below cur_store: last line write seen, or ended by a reset); the slices' gates by
  // checkers bound to ssu_slice. The enables are read inside the design, so only the
  // extra bench ssu_gate_tb (tb/ssu_gate_checks.sv) binds them; its misses are added to
  // errors in finish_run, and the summary line says what was checked.
  ssu_top_gate_chk u_gate_chk (
    .clk         (clk),
    .rst_n       (rst_n),
    .lw_valid    (lw_valid),
    .scan_en     (scan_en),
    .stores_open (n_acc != cur_store),
    .stores_done (cur_store)
  );
  // ---- end of clock-gate checks ----

  // ---------------------------------------------------------------- utilities
  function automatic int unsigned rnd();
    rng_s ^= rng_s << 13;
    rng_s ^= rng_s >> 17;
    rng_s ^= rng_s << 5;
    return rng_s;
  endfunction

  task automatic err(input string msg);
    errors++;
    if (errors <= MaxErrorsShown)
      $display("%%Error: ssu_tb %s cycle %0d: %s", test, cyc, msg);
  endtask

  task automatic note(input string msg);
    $display("ssu_tb %s cycle %0d: %s", test, cyc, msg);
  endtask

  // ---------------------------------------------------------------- vector file
  task automatic load_vectors();
    int fd, n, cur_s;
    string line, tok, s1, s2;
    int i0, i1, i2, i3, i4, i5;
    int nb [8];
    logic [127:0] w;
    logic [511:0] d;
    logic [47:0]  a;
    logic [31:0]  v, mk;
    string path;
    path = {"tests/cases/vectors/", test, ".txt"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      err({"cannot open ", path});
      return;
    end
    cur_s = -1;
    while ($fgets(line, fd) > 0) begin
      byte c;
      c = line.getc(0);
      case (c)
        "#", "\n": ;
        "T": n = $sscanf(line, "T %s %d %d", s1, watchdog, rng_s);
        "S": begin
          n = $sscanf(line, "S %d %h %d %d %d %d %d %d %d %d %d %d %d",
                      i0, w, i1, i2, i3, nb[0], nb[1], nb[2], nb[3], nb[4], nb[5], nb[6], nb[7]);
          if (n != 13 || i0 != s_uop.size()) err({"bad store line: ", line});
          cur_s = s_uop.size();
          s_uop.push_back(w);
          s_lines.push_back(i1);
          s_pre.push_back(i2);
          s_el_first.push_back(el_e.size());
          s_el_num.push_back(i3);
          s_bytes.push_back(0);
          push_cmd("S", cur_s, 0, 0, 0, 0, 0, '0, "", "", 0, 0);
        end
        "E": begin
          n = $sscanf(line, "E %d %h %d %h", i0, a, i1, d);
          if (n != 4 || cur_s < 0) err({"bad element line: ", line});
          el_e.push_back(i0);
          el_addr.push_back(a);
          el_nb.push_back(i1);
          el_data.push_back(d);
          s_bytes[cur_s] += i1;
        end
        "L": begin
          n = $sscanf(line, "L %d %h %h", i0, i1, d);
          if (n != 3 || cur_s < 0 || i0 < 0 || i0 > 7) err({"bad lane line: ", line});
          else lq[i0].push_back({cur_s[15:0], i1[3:0], d[63:0]});
        end
        "R": begin
          n = $sscanf(line, "R %h %s %h %h %s", w, s1, v, mk, s2);
          if (n != 5) err({"bad read line: ", line});
          push_cmd("R", 0, 0, 0, 0, 0, 0, w, s1, s2, v, mk);
        end
        "W": begin
          n = $sscanf(line, "W %h", w);
          push_cmd("W", 0, 0, 0, 0, 0, 0, w, "", "", 0, 0);
        end
        "U": begin
          n = $sscanf(line, "U %h", w);
          push_cmd("U", 0, 0, 0, 0, 0, 0, w, "", "", 0, 0);
        end
        "B": begin   // B n: uop_ready rises again exactly n cycles after the BIST could start
          n = $sscanf(line, "B %d", i0);
          if (n != 1 || i0 <= 0) err({"bad BIST line: ", line});
          push_cmd("B", i0, 0, 0, 0, 0, 0, 128'(ssu_pkg::OpBistStart), "", "", 0, 0);
        end
        "I", "Q": begin
          n = $sscanf(line, "%s %d", tok, i0);
          push_cmd(c, i0, 0, 0, 0, 0, 0, '0, "", "", 0, 0);
        end
        "Z": begin   // Z n [post [hold]]: post cycles after rst_n rises (10 if not given)
          i0 = -1;   // fields not given keep these (the count $sscanf returns is not portable here)
          i1 = 10;
          i2 = 0;
          n = $sscanf(line, "Z %d %d %d", i0, i1, i2);
          if (i0 < 2 || i1 < 0 || (i2 != 0 && i1 != 0)) err({"bad reset line: ", line});
          push_cmd("Z", i0, i1, i2, 0, 0, 0, '0, "", "", 0, 0);
        end
        "M": begin
          n = $sscanf(line, "M %s", s2);
          push_cmd(c, 0, 0, 0, 0, 0, 0, '0, "", s2, 0, 0);
        end
        "N": begin   // the rest of the line is the note
          s2 = line.substr(2, line.len() - 1);
          while (s2.len() != 0 && (s2.getc(s2.len() - 1) == "\n" || s2.getc(s2.len() - 1) == "\r"))
            s2 = s2.substr(0, s2.len() - 2);
          push_cmd(c, 0, 0, 0, 0, 0, 0, '0, "", s2, 0, 0);
        end
        "K": begin
          n = $sscanf(line, "K %s %d %d", s1, i0, i1);
          push_cmd("K", i0, i1, 0, 0, 0, 0, '0, s1, "", 0, 0);
        end
        "P": begin
          n = $sscanf(line, "P %d %d", i0, i1);
          push_cmd("P", i0, i1, 0, 0, 0, 0, '0, "", "", 0, 0);
        end
        "F": begin
          n = $sscanf(line, "F %d %d %d %d %d %d", i0, i1, i2, i3, i4, i5);
          push_cmd("F", i0, i1, i2, i3, i4, i5, '0, "", "", 0, 0);
        end
        default: err({"unknown vector line: ", line});
      endcase
    end
    $fclose(fd);
    n_stores = s_uop.size();
    for (int s = 0; s < n_stores; s++) begin
      s_acc.push_back(0);
      s_acc_cyc.push_back(0);
      s_done.push_back(0);
      s_nlw.push_back(0);
      s_first_lw.push_back(0);
      s_last_lw.push_back(0);
      s_bar.push_back(0);
      s_bar_base.push_back(0);
      s_head_cyc.push_back(0);
    end
    note($sformatf("loaded %s: %0d commands, %0d stores, %0d elements, watchdog %0d cycles",
                   path, cmd_op.size(), n_stores, el_e.size(), watchdog));
  endtask

  task automatic push_cmd(input byte op, input int i0, i1, i2, i3, i4, i5,
                          input logic [127:0] w, input string mode, name,
                          input logic [31:0] val, mask);
    int a [6];
    a = '{i0, i1, i2, i3, i4, i5};
    cmd_op.push_back(op);
    cmd_i.push_back(a);
    cmd_w.push_back(w);
    cmd_mode.push_back(mode);
    cmd_name.push_back(name);
    cmd_val.push_back(val);
    cmd_mask.push_back(mask);
  endtask

  // ---------------------------------------------------------------- expected bytes
  task automatic build_map(input int s);
    int tail [logic [47:0]];
    int idx;
    logic [47:0] ad;
    mp_head.delete();
    en_val.delete();
    en_elem.delete();
    en_next.delete();
    for (int k = s_el_first[s]; k < s_el_first[s] + s_el_num[s]; k++) begin
      for (int i = 0; i < el_nb[k]; i++) begin
        ad = el_addr[k] + 48'(i);
        idx = en_val.size();
        en_val.push_back(el_data[k][8*i +: 8]);
        en_elem.push_back(el_e[k]);
        en_next.push_back(-1);
        if (tail.exists(ad)) en_next[tail[ad]] = idx;
        else mp_head[ad] = idx;
        tail[ad] = idx;
      end
    end
    map_store = s;
    remaining = en_val.size();
    prev_max_elem = -1;
  endtask

  task automatic complete_store(input int s);
    s_done[s] = 1;
    if (s_lines[s] >= 0) begin
      n_exact++;
      if (s_nlw[s] != s_lines[s])
        err($sformatf("store %0d: %0d line writes, the model expects exactly %0d",
                      s, s_nlw[s], s_lines[s]));
    end
    last_done = s;
    cur_store = s + 1;
    map_store = -1;
  endtask

  // ---------------------------------------------------------------- monitors
  task automatic mon_lw();
    int s, h, minE, maxE, nbad, e;
    bit matched;
    logic [47:0] ad;
    logic [7:0]  b;
    if (!lw_valid) return;
    if (in_reset && (cyc - reset_cyc) <= ResetDrain) return;  // still leaving the pipeline
    n_lw++;
    if (in_reset || post_reset_block) begin
      err($sformatf("line write at 0x%012h after reset before a new store", lw_addr));
      return;
    end
    if (lw_addr[5:0] != 0) err($sformatf("lw_addr 0x%012h not line aligned", lw_addr));
    if (lw_mask == 0) err($sformatf("line write at 0x%012h with an empty mask", lw_addr));
    nbad = 0;
    for (int i = 0; i < 64; i++)
      if (!lw_mask[i] && lw_data[8*i +: 8] != 0) nbad++;
    if (nbad != 0) err($sformatf("line write at 0x%012h: %0d bytes outside the mask not 0", lw_addr, nbad));
    if (lw_total - credits_given >= longint'(depth_eff))
      err($sformatf("line write with %0d outstanding at depth %0d: more than the credits allow",
                    lw_total - credits_given, depth_eff));
    lw_total++;
    lines_since_clear++;
    lat_lines++;
    credit_for_line();
    if (cur_store >= n_acc) begin
      err($sformatf("line write at 0x%012h with no open store", lw_addr));
      return;
    end
    s = cur_store;
    if (map_store != s) build_map(s);
    if (s_nlw[s] == 0) s_first_lw[s] = cyc;
    s_nlw[s]++;
    s_last_lw[s] = cyc;
    minE = 1 << 30;
    maxE = -1;
    for (int i = 0; i < 64; i++) begin
      if (!lw_mask[i]) continue;
      ad = {lw_addr[47:6], 6'(i)};
      b  = lw_data[8*i +: 8];
      n_bytes++;
      if (!mp_head.exists(ad)) begin
        err($sformatf("store %0d: byte 0x%012h = 0x%02h has no expected write (wrong address, lost order or mixed stores)",
                      s, ad, b));
        continue;
      end
      h = mp_head[ad];
      matched = 0;
      e = -1;
      while (h != -1) begin
        remaining--;
        if (en_val[h] == b) begin
          matched = 1;
          e = en_elem[h];
          h = en_next[h];
          break;
        end
        h = en_next[h];
      end
      if (h == -1) mp_head.delete(ad);
      else mp_head[ad] = h;
      if (!matched) begin
        err($sformatf("store %0d: byte 0x%012h = 0x%02h matches none of its expected writes", s, ad, b));
        continue;
      end
      if (e < minE) minE = e;
      if (e > maxE) maxE = e;
    end
    if (maxE >= 0) begin
      if (minE < prev_max_elem)
        err($sformatf("store %0d: line write at 0x%012h holds element %0d after a line write with element %0d (element order, spec 8.5)",
                      s, lw_addr, minE, prev_max_elem));
      if (maxE > prev_max_elem) prev_max_elem = maxE;
    end
    if (remaining == 0) complete_store(s);
  endtask

  task automatic mon_st();
    if (rd_cyc.size() != 0 && rd_cyc[0] + 2 < cyc) begin
      err($sformatf("no st_valid in the cycle after the CFG_READ of 0x%02h executed in cycle %0d (spec 3.2)",
                    cmd_w[rd_cmd[0]][11:4], rd_cyc[0] + 1));
      if (rd_pin[0] >= 0) check_bar_accept(rd_pin[0], -1);
      void'(rd_cyc.pop_front());
      void'(rd_cmd.pop_front());
      void'(rd_cap0.pop_front());
      void'(rd_cap1.pop_front());
      void'(rd_pin.pop_front());
    end
    if (!st_valid) return;
    if (in_reset && (cyc - reset_cyc) <= ResetDrain) return;  // may still leave (10.2)
    if (rd_cyc.size() == 0 || rd_cyc[0] + 2 != cyc) begin
      err($sformatf("st_valid (0x%08h) with no CFG_READ executed in the cycle before", st_data));
      st_stray_cyc = cyc;
      if (rd_cyc.size() != 0 && rd_pin[0] >= 0) check_bar_accept(rd_pin[0], cyc);
      return;
    end
    check_read(rd_cmd[0], st_data, rd_cap0[0], rd_cap1[0], rd_cyc[0]);
    if (rd_pin[0] >= 0) check_bar_accept(rd_pin[0], cyc);
    void'(rd_cyc.pop_front());
    void'(rd_cmd.pop_front());
    void'(rd_cap0.pop_front());
    void'(rd_cap1.pop_front());
    void'(rd_pin.pop_front());
  endtask

  // Store s was right behind a barrier and a CFG_READ right behind it; the read is answered in
  // cycle ans (-1: not in the cycle the model gives; a st_valid with no read due after the
  // store reached the head is then taken as its answer). The read executes in the cycle after
  // the store leaves, which is the cycle after seq accepts it, so the answer shows the
  // acceptance cycle as ans - 3. Cycles are printed counted from the barrier's cycle 0 (8.1, 11.3).
  task automatic check_bar_accept(input int s, input longint ans);
    string what;
    longint b;
    b = s_bar_base[s];
    if (ans < 0 && st_stray_cyc > s_head_cyc[s] && st_stray_cyc < s_acc_cyc[s] + 3) ans = st_stray_cyc;
    what = (s_bar[s] == "B") ? "BIST_START (cycle 0: the BIST can start, spec 11.3)"
                             : "a CREDIT_DEPTH write (cycle 0: the cycle before it executes)";
    if (ans == s_acc_cyc[s] + 3) begin
      n_pin++;
      note($sformatf("checked: store %0d right behind %s at the buffer's head in cycle %0d, accepted by seq in cycle %0d (wake rule, spec 8.1), the CFG_READ behind it answered in cycle %0d",
                     s, what, s_head_cyc[s] - b, s_acc_cyc[s] - b, ans - b));
    end else if (ans >= 0) begin
      err($sformatf("store %0d right behind %s: the CFG_READ behind it answered in cycle %0d, not %0d, so seq accepted the store in cycle %0d; the model gives %0d (at the head in %0d; wake rule, spec 8.1)",
                    s, what, ans - b, s_acc_cyc[s] + 3 - b, ans - 3 - b, s_acc_cyc[s] - b, s_head_cyc[s] - b));
    end else begin
      err($sformatf("store %0d right behind %s: the CFG_READ behind it not answered in cycle %0d, so seq did not accept the store in cycle %0d as the model gives (at the head in %0d; wake rule, spec 8.1)",
                    s, what, s_acc_cyc[s] + 3 - b, s_acc_cyc[s] - b, s_head_cyc[s] - b));
    end
  endtask

  // cap0/cap1: bench state captured when the read was accepted
  task automatic check_read(input int k, input logic [31:0] d, input longint cap0, cap1, acc);
    logic [7:0]  ad;
    logic [31:0] ex;
    string mode, name;
    longint w, av, win;
    ad   = cmd_w[k][11:4];
    mode = cmd_mode[k];
    name = cmd_name[k];
    n_status++;
    if (mode == "eq") begin
      if ((d & cmd_mask[k]) != (cmd_val[k] & cmd_mask[k]))
        err($sformatf("register 0x%02h = 0x%08h, the model expects 0x%08h (mask 0x%08h)",
                      ad, d, cmd_val[k], cmd_mask[k]));
    end else if (mode == "cap") begin
      if ((d & cmd_mask[k]) != (cmd_val[k] & cmd_mask[k]) || d[3:0] < 2 || d[3:0] > 4)
        err($sformatf("CAP = 0x%08h, the model expects 0x%07hX with MERGE_PORTS 2-4",
                      d, cmd_val[k][31:4]));
      if (cap_printed && d[3:0] != 4'(merge_ports))
        err($sformatf("CAP.MERGE_PORTS changed from %0d to %0d", merge_ports, d[3:0]));
      merge_ports = int'(d[3:0]);
      if (!cap_printed) $display("FIGURE merge_ports %0d", merge_ports);
      cap_printed = 1;
    end else if (mode == "lat") begin
      // PM_LAT_MAX: never above 9 (spec 9.1); at least 6 once lines have left (cycle 6), unless
      // every line since the clear waited for a credit (cmd_val is then 0)
      if (d[7:0] > 9) err($sformatf("PM_LAT_MAX = %0d cycles, above 9 (spec 9.1)", d[7:0]));
      if (cap0 != 0 && d[7:0] < cmd_val[k][7:0])
        err($sformatf("PM_LAT_MAX = %0d after %0d line writes, below %0d", d[7:0], cap0, cmd_val[k][7:0]));
      if (cap0 == 0 && d[7:0] != 0) err($sformatf("PM_LAT_MAX = %0d with no line write since its clear", d[7:0]));
      if (int'(d[7:0]) > lat_max_seen) lat_max_seen = int'(d[7:0]);
    end else if (mode == "lines") begin
      if (d[15:0] != cap0[15:0] || d[31:16] != 0)
        err($sformatf("PM_LINES = %0d, the bench counted %0d line writes", d, cap0[15:0]));
    end else if (mode == "credit") begin
      w  = cap0;
      av = cap1 - w;
      if (av < 0) av = 0;
      ex = {18'b0, 6'(av), 2'b0, 6'(w)};
      if (d != ex)
        err($sformatf("CREDIT_STATE = 0x%08h, expected 0x%08h (W %0d, D %0d)", d, ex, w, cap1));
    end else if (mode == "stcyc") begin
      // cap0: last completed store, -1 none
      if (cap0 < 0) begin
        if (d != 0) err($sformatf("PM_STORE_CYCLES = %0d with no store completed", d));
      end else begin
        // the first line write holds element 0, 6 to 9 cycles after its first staging read (9.1);
        // cmd_val gives the 9 where no credit can have delayed it, else 0 (no upper bound)
        if (longint'(d[15:0]) < s_last_lw[cap0] - s_first_lw[cap0] + 6)
          err($sformatf("PM_STORE_CYCLES = %0d, below first-to-last line write %0d + 6",
                        d[15:0], s_last_lw[cap0] - s_first_lw[cap0]));
        if (cmd_val[k] != 0 && longint'(d[15:0]) > s_last_lw[cap0] - s_first_lw[cap0] + longint'(cmd_val[k]))
          err($sformatf("PM_STORE_CYCLES = %0d, above first-to-last line write %0d + %0d (spec 9.1)",
                        d[15:0], s_last_lw[cap0] - s_first_lw[cap0], cmd_val[k]));
        if (d[31:16] != 0) err($sformatf("PM_STORE_CYCLES = 0x%08h: bits 31:16 set", d));
      end
      if (name != "-") $display("FIGURE %s %0d", name, d[15:0]);
    end else if (mode == "busy") begin
      win = acc - cap0;
      if (longint'(d[15:0]) > win + 1 || d[31:16] != 0)
        err($sformatf("PM_BUSY = %0d over a window of %0d cycles", d, win));
      // cmd_val: the least percentage of busy plan cycles the window must show (DR-7)
      if (win > 0 && (longint'(d[15:0]) * 100) / win < longint'(cmd_val[k]))
        err($sformatf("PM_BUSY = %0d of %0d cycles: below %0d%% of the window (DR-7: every merge port busy)",
                      d[15:0], win, cmd_val[k]));
      if (name != "-") $display("FIGURE %s %0d", name, win > 0 ? (longint'(d[15:0]) * 100) / win : 0);
    end else if (mode == "nz") begin
      if ((d & cmd_mask[k]) == 0) err($sformatf("register 0x%02h = 0x%08h, expected non-zero", ad, d));
    end else if (mode == "same") begin
      if (!last_rd_ok[ad] || d != last_rd[ad])
        err($sformatf("register 0x%02h = 0x%08h changed from 0x%08h (read-only)", ad, d, last_rd[ad]));
    end else if (mode == "info") begin
      note($sformatf("register 0x%02h = 0x%08h", ad, d));
    end else begin
      err({"unknown read mode ", mode});
    end
    last_rd[ad]    = d;
    last_rd_ok[ad] = 1;
  endtask

  task automatic mon_ready();
    logic [83:0] hd;
    int s;
    for (int l = 0; l < 8; l++) begin
      if (!lane_ready[l]) continue;
      if (lq[l].size() == 0) begin
        err($sformatf("lane_ready[%0d] high with no beat due on the lane (spec 5.3)", l));
        continue;
      end
      hd = lq[l][0];
      s = int'(hd[83:68]);
      if (s >= n_acc || !s_acc[s] || s_acc_cyc[s] >= cyc)
        err($sformatf("lane_ready[%0d] high before seq accepts store %0d (spec 5.3, 8.1)", l, s));
    end
  endtask

  // ---- micro-op buffer model (specification 3.2, 8.1, 11.3) ----
  // uop_ready against the model, in every cycle outside the reset (10.2 judges that).
  task automatic mon_uop_ready();
    if (in_reset || m_pred_cyc != cyc) return;
    n_ready_chk++;
    if (uop_ready != m_pred) begin
      if (cyc < m_block_to)
        err($sformatf("uop_ready %0d %0d cycles after rst_n rose, before the top has left reset (spec 10.2)",
                      uop_ready, cyc - m_rel_cyc));
      else
        err($sformatf("uop_ready %0d, the micro-op buffer model gives %0d (spec 3.2)", uop_ready, m_pred));
    end
  endtask

  // Step the model for cycle t = cyc + 1, after this cycle's handshake.
  task automatic uq_step();
    longint t;
    int  open_n, k;
    bit  sreq, take, pop, busy;
    byte op;
    t = cyc + 1;
    m_pred_cyc = t;
    m_pred = (uq_op.size() < 2) && t >= m_block_to;
    if (t < m_block_to) return;
    open_n = m_acked - cur_store;          // accepted before t, last line write before t
    busy = (t >= m_bist_from) && (t <= m_bist_to);
    sreq = 0;
    take = 0;
    pop  = 0;
    if (uq_op.size() != 0) begin
      op = uq_op[0];
      k  = uq_cmd[0];
      if (m_head_new) begin
        m_head_new   = 0;
        m_head_cyc   = t;
        m_head_after = (m_left_cyc == t - 1) ? m_left_op : 8'd0;
        m_head_store = m_left_store;
        m_head_base  = m_left_base;
      end
      if (m_exe) pop = 1;
      else begin
        case (op)
          "R", "W", "U": begin
            on_exec(k, t);
            pop = 1;
          end
          "D": if (open_n == 0) begin
            on_exec(k, t);
            m_depth_exe = t;
            take = 1;
          end
          "S": begin
            sreq = 1;
            if (open_n < 2 && m_wake_q && m_wake_d1) begin
              on_exec(k, t);
              take = 1;
            end
          end
          "B": begin
            if (m_bist_pop < 0 && open_n == 0) begin
              m_bist_from = t + 1;
              m_bist_to   = t + longint'(cmd_i[k][0]) - 2;
              m_bist_pop  = t + longint'(cmd_i[k][0]) - 1;
              note($sformatf("BIST can start in cycle %0d: BIST_START leaves in cycle %0d (spec 11.3)",
                             t - 1, m_bist_pop));
            end
            if (m_bist_pop >= 0 && t == m_bist_pop - 1) take = 1;
          end
          default: err($sformatf("micro-op buffer model: unknown entry %c", op));
        endcase
      end
      if ((take || pop) && uq_mark[0] != "" && (op != "B" || pop)) begin
        mark_name.push_back(uq_mark[0]);
        mark_cyc.push_back(t);
        uq_mark[0] = "";
      end
      if (pop) begin
        m_left_op    = op;
        m_left_cyc   = t;
        m_left_store = (op == "S") ? cmd_i[k][0] : -1;
        m_left_base  = (op == "B") ? m_bist_from - 2 : (op == "D") ? m_depth_exe - 1 : 0;
        m_head_new   = 1;
        if (op == "B") begin
          n_bist++;
          n_exec++;
          m_bist_pop = -1;
        end
        void'(uq_op.pop_front());
        void'(uq_cmd.pop_front());
        void'(uq_mark.pop_front());
      end
    end
    m_exe     = take;
    m_wake_d1 = m_wake_q;
    m_wake_q  = (open_n > 0) || sreq || busy;
  endtask

  // A micro-op executes at the head in cycle t (called in cycle t - 1): the bench state it reads
  // is the state of cycle t - 1, as for a micro-op taken into an empty buffer in that cycle.
  task automatic on_exec(input int k, input longint t);
    logic [7:0] ad;
    int s;
    n_exec++;
    ad = cmd_w[k][11:4];
    case (cmd_op[k])
      "S": begin
        s = cmd_i[k][0];
        s_acc[s] = 1;
        s_acc_cyc[s] = t;
        m_acked = s + 1;
        s_head_cyc[s] = m_head_cyc;
        if (m_head_after == "B" || m_head_after == "D") begin
          s_bar[s] = m_head_after;
          s_bar_base[s] = m_head_base;
          n_bar++;
        end
      end
      "R": begin
        rd_cyc.push_back(t - 1);
        rd_cmd.push_back(k);
        case (cmd_mode[k])
          "lat":    rd_cap0.push_back(lat_lines);
          "lines":  rd_cap0.push_back(lines_since_clear);
          "credit": rd_cap0.push_back(lw_total - credits_given);
          "stcyc":  rd_cap0.push_back(longint'(last_done));
          "busy":   rd_cap0.push_back(busy_clear_cyc);
          default:  rd_cap0.push_back(0);
        endcase
        rd_cap1.push_back(longint'(depth_eff));
        rd_pin.push_back((m_head_after == "S" && s_bar[m_head_store] != 0) ? m_head_store : -1);
      end
      "W": begin
        if (ad == ssu_pkg::RegCreditDepth) begin
          // a barrier (spec 3.2): it executes with no store open, so the new depth holds now
          depth_next = (cmd_w[k][17:12] == 0) ? 1 : int'(cmd_w[k][17:12]);
          depth_wait = cur_store;
        end
        if (ad == ssu_pkg::RegPmLines) lines_since_clear = 0;
        if (ad == ssu_pkg::RegPmLatMax) lat_lines = 0;
        if (ad == ssu_pkg::RegPmBusy) busy_clear_cyc = t - 1;
      end
      default: ;
    endcase
  endtask

  // Z with hold: uop_valid stays high with the next micro-op through the reset. The vectors fill
  // the buffer before it, so uop_ready is low while rst_n is low, and the top holds it low until
  // it has left reset (3.2, 10.2).
  task automatic z_hold(input int z);
    int k;
    k = z + 1;
    if (k >= cmd_op.size() || !(cmd_op[k] inside {"S", "R", "W", "U", "B"})) begin
      err("Z with hold and no micro-op after it");
      return;
    end
    uop_valid = 1;
    uop_data  = (cmd_op[k] == "S") ? s_uop[cmd_i[k][0]] : cmd_w[k];
    if (uop_ready)
      err("uop_ready high with the buffer full or the top in reset, a micro-op held through the reset (spec 3.2, 10.2)");
  endtask
  // ---- end of micro-op buffer model ----

  // Outputs while rst_n is low (specification 10.2): 0 once the reset has reached the
  // flops that drive them, whatever the unit was doing.
  task automatic mon_reset();
    longint k;
    k = cyc - reset_cyc;
    if (k >= ResetTopCycles) begin
      n_rst_ready++;
      if (lw_valid)  err($sformatf("lw_valid high %0d cycles after rst_n fell (spec 10.2: 0 from %0d)", k, ResetTopCycles));
      if (st_valid)  err($sformatf("st_valid high %0d cycles after rst_n fell (spec 10.2: 0 from %0d)", k, ResetTopCycles));
      if (uop_ready) err($sformatf("uop_ready high %0d cycles after rst_n fell (spec 10.2: 0 from %0d)", k, ResetTopCycles));
    end
    if (k >= ResetSliceCycles && lane_ready != 0)
      err($sformatf("lane_ready = %b %0d cycles after rst_n fell (spec 10.2: 0 from %0d)", lane_ready, k, ResetSliceCycles));
  endtask

  // ---------------------------------------------------------------- credits
  task automatic credit_for_line();
    longint due;
    if (kmode == "hold") begin
      held++;
      return;
    end
    if (kmode == "rand") due = cyc + longint'(ka) + longint'(rnd() % 32'(kb - ka + 1));
    else due = cyc + longint'(ka);
    if (credit_due.size() != 0 && due <= credit_due[$]) due = credit_due[$] + 1;
    credit_due.push_back(due);
  endtask

  task automatic drive_credit();
    lw_credit = 0;
    if (in_reset) return;
    if (spurious_now) begin
      lw_credit = 1;          // with nothing outstanding: the DUT sets credit_error and drops it
      spurious_now = 0;
      return;
    end
    if (credit_due.size() != 0 && credit_due[0] <= cyc) begin
      void'(credit_due.pop_front());
      lw_credit = 1;
      credits_given++;
    end
  endtask

  // ---------------------------------------------------------------- sequencer
  function automatic bit all_quiet();
    if (cur_store != n_acc) return 0;
    for (int l = 0; l < 8; l++)
      if (lq[l].size() != 0 && int'(lq[l][0][83:68]) < released) return 0;
    if (rd_cyc.size() != 0 || uq_op.size() != 0) return 0;
    if (kmode != "hold" && credit_due.size() != 0) return 0;
    return 1;
  endfunction

  // A micro-op taken at uop_* goes into the buffer model; it acts when it executes (on_exec).
  task automatic on_accept(input int k);
    byte op;
    n_uops++;
    op = cmd_op[k];
    if (op == "W" && cmd_w[k][11:4] == ssu_pkg::RegCreditDepth) op = "D";
    uq_op.push_back(op);
    uq_cmd.push_back(k);
    uq_mark.push_back("");
    if (m_rel_cyc >= 0) begin
      note($sformatf("first micro-op after the reset taken %0d cycles after rst_n rose", cyc - m_rel_cyc));
      m_rel_cyc = -1;
    end
    if (cmd_op[k] == "S") begin
      n_acc = cmd_i[k][0] + 1;
      post_reset_block = 0;
    end
  endtask

  task automatic flush_for_reset();
    logic [83:0] hd;
    for (int s = cur_store; s < n_acc; s++) s_done[s] = 1;
    cur_store = n_acc;
    map_store = -1;
    last_done = -1;
    for (int l = 0; l < 8; l++) begin
      pres[l] = 0;
      while (lq[l].size() != 0) begin
        hd = lq[l][0];
        if (int'(hd[83:68]) >= n_acc) break;
        void'(lq[l].pop_front());
      end
    end
    credit_due.delete();
    held = 0;
    lw_total = 0;
    credits_given = 0;
    depth_eff = ssu_pkg::CreditDefault;
    depth_next = -1;
    lines_since_clear = 0;
    lat_lines = 0;
    rd_cyc.delete();
    rd_cmd.delete();
    rd_cap0.delete();
    rd_cap1.delete();
    rd_pin.delete();
    uq_flush();
  endtask

  // The buffer model after a reset: empty, nothing taken until the release sets m_block_to.
  task automatic uq_flush();
    uq_op.delete();
    uq_cmd.delete();
    uq_mark.delete();
    m_exe       = 0;
    m_wake_q    = 0;
    m_wake_d1   = 0;
    m_acked     = n_acc;
    m_bist_from = -1;
    m_bist_to   = -2;
    m_bist_pop  = -1;
    m_block_to  = 64'h7fff_ffff_ffff_ffff;
    m_head_new  = 1;
    m_left_op   = 0;
    m_left_cyc  = -1;
  endtask

  task automatic seq_step();
    int guard;
    uop_valid = 0;
    guard = 0;
    while (mark_cyc.size() != 0 && mark_cyc[0] <= cyc) begin
      $display("FIGURE %s %0d", mark_name[0], longint'($realtime));
      void'(mark_name.pop_front());
      void'(mark_cyc.pop_front());
    end
    while (pc < cmd_op.size() && !finished) begin
      byte op;
      op = cmd_op[pc];
      guard++;
      if (guard > 1000) return;
      case (op)
        "S", "R", "W", "U", "B": begin
          if (op == "S" && sq_state == 0) begin
            released = cmd_i[pc][0] + 1;
            sq_cnt = s_pre[cmd_i[pc][0]];
            sq_state = 1;
          end
          if (op == "S" && sq_state == 1) begin
            if (sq_cnt > 0) begin
              sq_cnt--;
              return;
            end
            sq_state = 2;
          end
          uop_valid = 1;
          uop_data  = cmd_w[pc];
          if (op == "S") uop_data = s_uop[cmd_i[pc][0]];
          if (uop_ready) begin
            on_accept(pc);
            pc++;
            sq_state = 0;
          end else begin
            n_held++;
          end
          return;
        end
        "I": begin
          if (sq_state == 0) begin
            sq_cnt = cmd_i[pc][0];
            sq_state = 1;
            quiet_inputs = 1;
          end
          if (sq_cnt > 0) begin
            sq_cnt--;
            return;
          end
          quiet_inputs = 0;
          sq_state = 0;
          pc++;
        end
        "Q": begin
          if (sq_state == 0) begin
            sq_cnt = 0;
            sq_state = 1;
          end
          if (sq_state == 1) begin
            sq_cnt++;
            if (sq_cnt > cmd_i[pc][0]) begin
              err($sformatf("quiescence not reached in %0d cycles: store %0d of %0d accepted open, %0d bytes left",
                            cmd_i[pc][0], cur_store, n_acc, remaining));
              finished = 1;
              return;
            end
            if (!all_quiet()) return;
            sq_state = 2;
            sq_cnt = QuietCycles;
          end
          if (sq_cnt > 0) begin
            sq_cnt--;
            return;
          end
          sq_state = 0;
          pc++;
        end
        "Z": begin
          if (sq_state == 0) begin
            if (cmd_i[pc][2] != 0)
              note($sformatf("reset for %0d cycles, the next micro-op held on uop_* through it", cmd_i[pc][0]));
            else
              note($sformatf("reset for %0d cycles, next command %0d cycles after rst_n rises", cmd_i[pc][0],
                             cmd_i[pc][1]));
            rst_n = 0;
            in_reset = 1;
            reset_cyc = cyc;
            flush_for_reset();
            sq_cnt = cmd_i[pc][0];
            sq_state = 1;
          end
          if (cmd_i[pc][2] != 0) z_hold(pc);
          if (sq_state == 1) begin
            if (sq_cnt > 1) begin
              sq_cnt--;
              return;
            end
            rst_n = 1;
            m_block_to = cyc + ResetTopCycles;   // the top leaves reset at the 4th edge (10.2)
            m_rel_cyc = cyc;
            sq_state = 2;
            sq_cnt = cmd_i[pc][1];
            post_first = 1;
            return;
          end
          if (sq_state == 2) begin
            if (post_first) begin
              in_reset = 0;
              post_reset_block = 1;
              busy_clear_cyc = cyc;
              post_first = 0;
            end
            if (sq_cnt > 0) begin
              sq_cnt--;
              return;
            end
          end
          sq_state = 0;
          pc++;
        end
        "M": begin
          // printed in the cycle the micro-op before it executes (buffer model), now if it has
          if (uq_op.size() == 0) $display("FIGURE %s %0d", cmd_name[pc], longint'($realtime));
          else if (uq_mark[$] == "") uq_mark[$] = cmd_name[pc];
          else err($sformatf("two M lines after one micro-op: %s %s", uq_mark[$], cmd_name[pc]));
          pc++;
        end
        "N": begin
          note(cmd_name[pc]);
          pc++;
        end
        "K": begin
          if (cmd_mode[pc] == "release") begin
            for (int i = 0; i < held; i++)
              credit_due.push_back(cyc + 1 + longint'(i) * longint'(cmd_i[pc][0]));
            held = 0;
            kmode = "imm";
            ka = 1;
          end else if (cmd_mode[pc] == "spurious") begin
            spurious_now = 1;
          end else begin
            kmode = cmd_mode[pc];
            ka = cmd_i[pc][0];
            kb = cmd_i[pc][1];
          end
          pc++;
        end
        "P": begin
          stall_pct[cmd_i[pc][0] & 7] = cmd_i[pc][1];
          pc++;
        end
        "F": begin
          ssu_fault_pkg::fault_en    = cmd_i[pc][0] != 0;
          ssu_fault_pkg::fault_slice = cmd_i[pc][1];
          ssu_fault_pkg::fault_sram  = cmd_i[pc][2];
          ssu_fault_pkg::fault_addr  = cmd_i[pc][3];
          ssu_fault_pkg::fault_bit   = cmd_i[pc][4];
          ssu_fault_pkg::fault_value = cmd_i[pc][5] != 0;
          pc++;
        end
        default: begin
          err($sformatf("unknown command %c", op));
          pc++;
        end
      endcase
    end
  endtask

  // ---------------------------------------------------------------- lanes
  task automatic lanes_step();
    logic [83:0] hd;
    for (int l = 0; l < 8; l++) begin
      if (!pres[l] && !in_reset && lq[l].size() != 0) begin
        hd = lq[l][0];
        if (int'(hd[83:68]) < released && (stall_pct[l] == 0 || int'(rnd() % 100) >= stall_pct[l]))
          pres[l] = 1;
      end
      lane_valid[l] = pres[l];
      if (pres[l]) begin
        hd = lq[l][0];
        lane_tag[4*l +: 4]   = hd[67:64];
        lane_data[64*l +: 64] = hd[63:0];
        if (lane_ready[l]) begin
          void'(lq[l].pop_front());
          pres[l] = 0;
          n_beats++;
        end
      end else if (!quiet_inputs) begin
        lane_tag[4*l +: 4]    = 4'(rnd());
        lane_data[64*l +: 64] = {rnd(), rnd()};
      end
    end
  endtask

  // ---------------------------------------------------------------- end of run
  task automatic finish_run();
    int open_beats;
    if (pc < cmd_op.size()) err($sformatf("run stopped at command %0d of %0d", pc, cmd_op.size()));
    if (n_acc != n_stores) err($sformatf("%0d of %0d stores accepted", n_acc, n_stores));
    if (cur_store != n_acc)
      err($sformatf("store %0d not complete: %0d expected bytes never written", cur_store, remaining));
    open_beats = 0;
    for (int l = 0; l < 8; l++) open_beats += lq[l].size();
    if (open_beats != 0) err($sformatf("%0d lane beats never accepted", open_beats));
    if (rd_cyc.size() != 0) err($sformatf("%0d CFG_READs never answered", rd_cyc.size()));
    if (uq_op.size() != 0) err($sformatf("%0d micro-ops taken and never executed (spec 3.2)", uq_op.size()));
    $display("ssu_tb %s: micro-op buffer: uop_ready checked in %0d cycles (%0d with a micro-op held on uop_valid), %0d micro-ops executed as the model gives",
             test, n_ready_chk, n_held, n_exec);
    $display("ssu_tb %s: stores right behind BIST_START or a CREDIT_DEPTH write: %0d, %0d of them with a CFG_READ right behind that showed their acceptance cycle as the wake rule gives (spec 8.1)",
             test, n_bar, n_pin);
    if (lat_max_seen < 0) err("no PM_LAT_MAX read in this run");
    else $display("FIGURE latency_cycles %0d", lat_max_seen);
    $display("ssu_tb %s: checked %0d line writes, %0d bytes, %0d stores (%0d with exact line counts), %0d status words, %0d BIST durations, %0d reset cycles; %0d lane beats, %0d micro-ops, %0d cycles, %0d errors",
             test, n_lw, n_bytes, n_stores, n_exact, n_status, n_bist, n_rst_ready, n_beats, n_uops, cyc, errors);
    errors += ssu_gate_pkg::finish(test);   // clock-gate checks: summary line and misses
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // ---------------------------------------------------------------- clocks
  initial begin
    clk = 0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    scan_clk = 0;
    #1;
    if (test != "workload")   // held in the power run; 10 ns elsewhere (requirements 5)
      forever #5.0 scan_clk = ~scan_clk;
  end

  // ---------------------------------------------------------------- main
  initial begin
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.25;
    rst_n = 0;
    scan_mode = 0;
    scan_en = 0;
    scan_in = '0;
    lane_valid = '0;
    lane_data = '0;
    lane_tag = '0;
    uop_valid = 0;
    uop_data = '0;
    lw_credit = 0;
    ssu_fault_pkg::fault_en = 0;
    cyc = 0; errors = 0; finished = 0;
    n_acc = 0; released = 0; cur_store = 0; last_done = -1;
    map_store = -1; remaining = 0; prev_max_elem = -1;
    lw_total = 0; credits_given = 0; depth_eff = ssu_pkg::CreditDefault;
    kmode = "imm"; ka = 1; kb = 1; held = 0; spurious_now = 0;
    lines_since_clear = 0; lat_lines = 0; busy_clear_cyc = 0; lat_max_seen = -1;
    merge_ports = 0; cap_printed = 0;
    pc = 0; sq_state = 0; sq_cnt = 0; in_reset = 0; reset_cyc = 0; post_reset_block = 0;
    quiet_inputs = 0; drain_cnt = 0; post_first = 0;
    depth_next = -1; depth_wait = 0;
    uq_flush();
    m_block_to = 0; m_rel_cyc = -1; m_pred_cyc = 1; m_pred = 1; n_ready_chk = 0; n_exec = 0; n_held = 0;
    m_left_store = -1; m_left_base = 0; m_head_cyc = 0; m_head_after = 0; m_head_store = -1; m_head_base = 0;
    m_depth_exe = 0; n_bar = 0; n_pin = 0; st_stray_cyc = -1;
    n_lw = 0; n_bytes = 0; n_status = 0; n_beats = 0; n_uops = 0; n_exact = 0; n_bist = 0; n_rst_ready = 0;
    watchdog = 100000; rng_s = 1;
    for (int l = 0; l < 8; l++) begin
      pres[l] = 0;
      stall_pct[l] = 0;
    end
    for (int a = 0; a < 256; a++) begin
      last_rd[a] = '0;
      last_rd_ok[a] = 0;
    end
    load_vectors();
    if (errors != 0) begin
      $display("BENCH FAIL");
      $finish;
    end
    // reset: 10 cycles low; the outputs are judged from its release on
    repeat (10) @(negedge clk);
    rst_n = 1;
    repeat (4) @(negedge clk);
    busy_clear_cyc = 0;
    forever begin
      @(negedge clk);
      cyc++;
      if (cyc > watchdog) begin
        err($sformatf("watchdog: %0d cycles, at command %0d of %0d", watchdog, pc, cmd_op.size()));
        finished = 1;
      end
      if (errors >= MaxErrors) finished = 1;
      if (depth_next >= 0 && cur_store >= depth_wait) begin
        depth_eff = depth_next;
        depth_next = -1;
      end
      mon_lw();
      mon_st();
      mon_uop_ready();
      if (in_reset) mon_reset();
      if (!in_reset && !post_reset_block) mon_ready();
      else if (post_reset_block && lane_ready != 0) err("lane_ready high after reset before a store");
      drive_credit();
      seq_step();
      uq_step();
      if (!uop_valid && !quiet_inputs) uop_data = {rnd(), rnd(), rnd(), rnd()};
      lanes_step();
      // after the last command: wait for reads, line writes and beats to finish
      if (pc >= cmd_op.size() && !finished) begin
        if (all_quiet()) drain_cnt++;
        else drain_cnt = 0;
        if (drain_cnt > QuietCycles) finished = 1;
      end
      if (finished) finish_run();
    end
  end

endmodule
