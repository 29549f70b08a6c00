// Astilbe-SSU: four-state bench of ssu_slice (Icarus Verilog, every flop starts unknown).
//
// The bench plays the top's part of the slice-top protocol (specification 7): ctl_wake 2 cycles
// ahead of a descriptor (7.1), grants for sent address entries at most every second cycle and
// never in the cycle an entry is sent (7.2, 7.3), then a BIST run (7.5, 11).
// What it checks, every cycle from the fifth rising edge of clk on (the first edge samples rst_n
// low; specification 10.2):
//   - no control output is X or Z: lane_ready, sub_avalid, sub_valid (the handshake and valid
//     outputs the top acts on), sub_err, bist_done, bist_pass (status that the top gathers into
//     STATUS and BIST_RESULT) and scan_out[3:0];
//   - no control state inside is X or Z: the root clock gate's enable (icg_en: unknown, it gives
//     every gated flop an unknown clock) and the descriptor queue's valid bits (u_ctl.q_v, which
//     decide the slice's wake and every unit's work);
//   - data that a valid qualifies is known while it is high: sub_aline, sub_aoff, sub_aid with
//     sub_avalid; sub_data with sub_valid; bist_fail_info with bist_done.
// Inputs that no valid qualifies are unknown: ctl_desc_* until the first descriptor (afterwards
// they hold, 6.2), lane_data and lane_tag while lane_valid is low.
// Function, against the reference model (tb/fourstate/stimulus.py, model/ssu_model.py): each
// address entry's line, offset and store parity in slot order (7.2); each sub-line word in cycle 4
// after its grant's cycle 0, exactly, with the model's bytes at (offset + i) mod 64 and other
// bytes 0 (6, 7.4, 9); BIST pass and first-miscompare info as the model's March C- (11.2).
//
// Plusargs: +dir=PATH (stimulus files), +lane=N (ctl_lane, default 3: the stimulus' lane),
// +rst_cycles=N (default 4). Inputs are driven and outputs sampled at the falling edge of clk.
// The last line is FOURSTATE PASS or FOURSTATE FAIL.
`timescale 1ns/1ps

module fourstate_slice_tb;

  // ---------------------------------------------------------------- DUT
  reg          clk;
  reg          rst_n;
  reg          lane_valid;
  wire         lane_ready;
  reg  [63:0]  lane_data;
  reg  [3:0]   lane_tag;
  reg  [2:0]   ctl_lane;
  reg          ctl_wake;
  reg          ctl_desc_valid;
  reg          ctl_desc_indexed;
  reg  [2:0]   ctl_desc_nf;
  reg  [1:0]   ctl_desc_eew;
  reg  [1:0]   ctl_desc_iew;
  reg  [8:0]   ctl_desc_vl;
  reg  [47:0]  ctl_desc_base;
  reg  [47:0]  ctl_desc_stride;
  reg          ctl_grant;
  reg          ctl_bist_start;
  wire         sub_avalid;
  wire [41:0]  sub_aline;
  wire [5:0]   sub_aoff;
  wire         sub_aid;
  wire         sub_valid;
  wire [511:0] sub_data;
  wire         sub_err;
  wire         bist_done;
  wire         bist_pass;
  wire [7:0]   bist_fail_info;
  reg          scan_en;
  reg  [3:0]   scan_in;
  wire [3:0]   scan_out;

  ssu_slice dut (
    .clk (clk), .rst_n (rst_n),
    .lane_valid (lane_valid), .lane_ready (lane_ready), .lane_data (lane_data), .lane_tag (lane_tag),
    .ctl_lane (ctl_lane), .ctl_wake (ctl_wake), .ctl_desc_valid (ctl_desc_valid),
    .ctl_desc_indexed (ctl_desc_indexed), .ctl_desc_nf (ctl_desc_nf), .ctl_desc_eew (ctl_desc_eew),
    .ctl_desc_iew (ctl_desc_iew), .ctl_desc_vl (ctl_desc_vl), .ctl_desc_base (ctl_desc_base),
    .ctl_desc_stride (ctl_desc_stride), .ctl_grant (ctl_grant), .ctl_bist_start (ctl_bist_start),
    .sub_avalid (sub_avalid), .sub_aline (sub_aline), .sub_aoff (sub_aoff), .sub_aid (sub_aid),
    .sub_valid (sub_valid), .sub_data (sub_data), .sub_err (sub_err),
    .bist_done (bist_done), .bist_pass (bist_pass), .bist_fail_info (bist_fail_info),
    .scan_en (scan_en), .scan_in (scan_in), .scan_out (scan_out)
  );

  // Control state inside (names of the elaborated RTL, tb/fourstate/elab.tcl: flat, dotted).
  wire       icg_en = dut.icg_en;
  wire [1:0] q_v    = dut.\u_ctl.q_v ;

  localparam integer CheckFrom = 5;    // first checked edge (specification 10.2)
  localparam integer MaxShown  = 20;
  localparam integer SubDelay  = 5;    // grant in cycle g, cycle 0 in g + 1, sub_valid in cycle 4 (7.3, 7.4)

  // ---------------------------------------------------------------- stimulus files
  reg [131:0] desc    [0:0];      // {1, uop}
  reg [75:0]  beats   [0:63];     // {1, lane, tag, data}
  reg [63:0]  entries [0:63];     // {1, line (48), offset (8), parity (4)}
  reg [515:0] words   [0:63];     // {1, sub_data}
  reg [15:0]  bist    [0:0];      // {1, pass, info}
  integer n_beats, n_entries;
  string  dir;
  integer rst_cycles, lane;

  // ---------------------------------------------------------------- run state
  integer cyc, errors, shown, n_checked;
  integer ptr, n_beats_taken;
  reg     taken, lanes_go, grants_go;
  integer n_sent, n_granted, n_words, last_grant;
  integer sent_cyc [0:63];        // cycle each address entry was sent
  integer due [0:63];             // cycle each granted word is due
  integer bist_cycles;

  task automatic err(input string msg);
    begin
      errors = errors + 1;
      if (shown < MaxShown) begin
        $display("%%Error: cycle %0d: %0s", cyc, msg);
        shown = shown + 1;
      end
    end
  endtask

  initial clk = 1'b0;
  always #0.625 clk = ~clk;
  always @(posedge clk) cyc = cyc + 1;

  task automatic check_known;
    begin
      n_checked = n_checked + 1;
      if (^lane_ready === 1'bx) err($sformatf("lane_ready = %b", lane_ready));
      if (^sub_avalid === 1'bx) err($sformatf("sub_avalid = %b", sub_avalid));
      if (^sub_valid  === 1'bx) err($sformatf("sub_valid = %b", sub_valid));
      if (^sub_err    === 1'bx) err($sformatf("sub_err = %b", sub_err));
      if (^bist_done  === 1'bx) err($sformatf("bist_done = %b", bist_done));
      if (^bist_pass  === 1'bx) err($sformatf("bist_pass = %b", bist_pass));
      if (^scan_out   === 1'bx) err($sformatf("scan_out = %b", scan_out));
      if (^icg_en     === 1'bx) err($sformatf("root gate enable icg_en = %b", icg_en));
      if (^q_v        === 1'bx) err($sformatf("descriptor queue valid bits u_ctl.q_v = %b", q_v));
      if (sub_avalid === 1'b1 && ^{sub_aline, sub_aoff, sub_aid} === 1'bx)
        err($sformatf("address entry with unknown fields: line %h offset %h parity %b", sub_aline, sub_aoff, sub_aid));
      if (sub_valid === 1'b1 && ^sub_data === 1'bx) err("sub-line word with unknown bytes");
      if (bist_done === 1'b1 && ^bist_fail_info === 1'bx) err($sformatf("bist_fail_info = %b with bist_done", bist_fail_info));
    end
  endtask

  // ---------------------------------------------------------------- drivers and monitors
  integer k;
  always @(negedge clk) begin
    if (cyc >= CheckFrom) check_known;
    // lane: the beat driven now is taken at the next rising edge when lane_ready is high now
    if (taken) begin
      ptr = ptr + 1;
      n_beats_taken = n_beats_taken + 1;
      taken = 1'b0;
    end
    if (lanes_go && ptr < n_beats) begin
      lane_valid = 1'b1;
      lane_data  = beats[ptr][63:0];
      lane_tag   = beats[ptr][67:64];
      taken      = (lane_ready === 1'b1);
    end else begin
      lane_valid = 1'b0;
      lane_data  = {64{1'bx}};
      lane_tag   = 4'bxxxx;
    end
    // address entries, in slot order (7.2)
    if (sub_avalid === 1'b1) begin
      if (n_sent >= n_entries) err("address entry beyond the store's slots");
      else if ({sub_aline, sub_aoff, sub_aid} !== {entries[n_sent][53:12], entries[n_sent][9:4], entries[n_sent][0]})
        err($sformatf("entry %0d: line %h offset %h parity %b, the model gives %h %h %b", n_sent, sub_aline,
                      sub_aoff, sub_aid, entries[n_sent][53:12], entries[n_sent][9:4], entries[n_sent][0]));
      sent_cyc[n_sent] = cyc;
      n_sent = n_sent + 1;
    end
    // sub-line words: exactly SubDelay cycles after their grant (7.4)
    if (sub_valid === 1'b1) begin
      if (n_words >= n_granted || cyc != due[n_words])
        err($sformatf("sub_valid with no word due (word %0d due in cycle %0d)", n_words, n_words < n_granted ? due[n_words] : -1));
      else if (sub_data !== words[n_words][511:0])
        err($sformatf("word %0d: sub_data %h, the model gives %h", n_words, sub_data, words[n_words][511:0]));
      n_words = n_words + 1;
    end else if (n_words < n_granted && cyc > due[n_words]) begin
      err($sformatf("word %0d not on sub_valid in cycle %0d", n_words, due[n_words]));
      n_words = n_words + 1;
    end
    // grants: an entry sent in an earlier cycle, at most every second cycle (7.3)
    ctl_grant = 1'b0;
    if (grants_go && n_granted < n_sent && cyc > sent_cyc[n_granted] && cyc >= last_grant + 2) begin
      ctl_grant = 1'b1;
      due[n_granted] = cyc + SubDelay;
      n_granted = n_granted + 1;
      last_grant = cyc;
    end
  end

  // ---------------------------------------------------------------- sequence
  reg [127:0] u;
  integer t0;
  initial begin
    cyc = 0; errors = 0; shown = 0; n_checked = 0; ptr = 0; n_beats_taken = 0; taken = 1'b0;
    lanes_go = 1'b0; grants_go = 1'b0; n_sent = 0; n_granted = 0; n_words = 0;
    last_grant = -10; bist_cycles = -1;
    rst_n = 1'b0; lane_valid = 1'b0; lane_data = {64{1'bx}}; lane_tag = 4'bxxxx;
    ctl_wake = 1'b0; ctl_desc_valid = 1'b0; ctl_grant = 1'b0; ctl_bist_start = 1'b0;
    {ctl_desc_indexed, ctl_desc_nf, ctl_desc_eew, ctl_desc_iew, ctl_desc_vl, ctl_desc_base, ctl_desc_stride} = {113{1'bx}};
    scan_en = 1'b0; scan_in = 4'd0;
    if (!$value$plusargs("dir=%s", dir)) begin
      $display("%%Error: no +dir=PATH for the stimulus files");
      $display("FOURSTATE FAIL");
      $finish;
    end
    if (!$value$plusargs("rst_cycles=%d", rst_cycles)) rst_cycles = 4;
    if (!$value$plusargs("lane=%d", lane)) lane = 3;
    ctl_lane = lane[2:0];
    desc[0] = 0; bist[0] = 0;
    for (k = 0; k < 64; k = k + 1) begin beats[k] = 0; entries[k] = 0; words[k] = 0; end
    $readmemh($sformatf("%0s/desc.hex", dir), desc);
    $readmemh($sformatf("%0s/lane_beats.hex", dir), beats);
    $readmemh($sformatf("%0s/entries.hex", dir), entries);
    $readmemh($sformatf("%0s/words.hex", dir), words);
    $readmemh($sformatf("%0s/bist.hex", dir), bist);
    n_beats = 0; n_entries = 0;
    for (k = 0; k < 64; k = k + 1) begin
      if (beats[k][75:72] == 4'h1 && n_beats == k) n_beats = k + 1;
      if (entries[k][63:60] == 4'h1 && words[k][515:512] == 4'h1 && n_entries == k) n_entries = k + 1;
    end
    if (desc[0][131:128] != 4'h1 || bist[0][15:12] != 4'h1 || n_beats == 0 || n_entries == 0
        || beats[0][71:68] != lane[3:0]) begin
      $display("%%Error: stimulus files in %0s empty, unread or for another lane (%0d beats, %0d entries)",
               dir, n_beats, n_entries);
      $display("FOURSTATE FAIL");
      $finish;
    end
    $display("fourstate_slice: lane %0d, %0d lane beats, %0d address entries; rst_n low for %0d edges",
             lane, n_beats, n_entries, rst_cycles);

    repeat (rst_cycles) @(posedge clk);
    @(negedge clk) rst_n = 1'b1;
    repeat (10) @(negedge clk);

    // the store: wake, 2 cycles later the descriptor for one cycle (7.1); fields then hold (6.2)
    u = desc[0][127:0];
    ctl_wake = 1'b1;
    repeat (2) @(negedge clk);
    ctl_desc_valid   = 1'b1;
    ctl_desc_indexed = (u[3:0] == 4'd2);
    ctl_desc_nf      = u[6:4];
    ctl_desc_eew     = u[8:7];
    ctl_desc_iew     = u[10:9];
    ctl_desc_vl      = u[19:11];
    ctl_desc_base    = u[67:20];
    ctl_desc_stride  = u[115:68];
    lanes_go = 1'b1;
    grants_go = 1'b1;
    @(negedge clk) ctl_desc_valid = 1'b0;
    t0 = cyc;
    while (cyc - t0 < 200 && !(n_words == n_entries && n_beats_taken == n_beats)) @(negedge clk);
    if (n_words != n_entries || n_beats_taken != n_beats)
      err($sformatf("after 200 cycles: %0d of %0d beats taken, %0d entries sent, %0d of %0d words", n_beats_taken,
                    n_beats, n_sent, n_words, n_entries));
    lanes_go = 1'b0;
    repeat (8) @(negedge clk);
    if (q_v !== 2'b00) err($sformatf("descriptor still held after its last word (q_v = %b)", q_v));

    // BIST from idle (7.5, 11): wake, start 2 cycles later, done within 700 cycles
    ctl_wake = 1'b0;
    repeat (20) @(negedge clk);
    ctl_wake = 1'b1;
    repeat (2) @(negedge clk);
    ctl_bist_start = 1'b1;
    t0 = cyc;
    @(negedge clk) ctl_bist_start = 1'b0;
    while (cyc - t0 < 700 && bist_done !== 1'b1) @(negedge clk);
    bist_cycles = cyc - t0;
    if (bist_done !== 1'b1) err("bist_done not high 700 cycles after ctl_bist_start");
    else if ({bist_pass, bist_fail_info} !== {bist[0][8], bist[0][7:0]})
      err($sformatf("BIST pass %b info %h, the model gives %b %h", bist_pass, bist_fail_info, bist[0][8], bist[0][7:0]));
    ctl_wake = 1'b0;
    // idle: the root gate closes (10.3), outputs stay known
    repeat (100) @(negedge clk);

    $display("fourstate_slice: checked %0d cycles from edge %0d (control outputs, root gate enable, queue valid bits); %0d of %0d beats, %0d entries, %0d words as the model; BIST done %0d cycles after start, pass %b",
             n_checked, CheckFrom, n_beats_taken, n_beats, n_sent, n_words, bist_cycles, bist_pass);
    if (n_sent != n_entries) err($sformatf("%0d address entries sent, the model gives %0d", n_sent, n_entries));
    if (errors == 0 && n_checked > 0) $display("FOURSTATE PASS");
    else begin
      $display("fourstate_slice: %0d errors", errors);
      $display("FOURSTATE FAIL");
    end
    $finish;
  end

endmodule
