// Astilbe-SSU: four-state bench of ssu_top (Icarus Verilog, every flop starts unknown).
//
// What it checks, every cycle from the fifth rising edge of clk on (the first edge samples rst_n
// low; specification 10.2 has the slices' outputs settled from edge 5):
//   - no control output is X or Z: lane_ready[7:0], uop_ready, lw_valid, st_valid (the handshake
//     and valid outputs that another unit acts on in the same cycle) and scan_out[39:0];
//   - no control state inside is X or Z: the datapath root gate's enable flop
//     (u_clk_rst.dp_en_q), each slice's root gate enable (u_slice_<s>.icg_en), since an unknown
//     enable gives every flop behind the gate an unknown clock; the store-queue credit state
//     (u_lw_out: outstanding writes w_q, depth d_q, credit_in_q, credit_ok_o: credits decide
//     whether a line issues);
//   - data that a valid qualifies is known while it is high: lw_data, lw_mask, lw_addr with
//     lw_valid; st_data with st_valid.
// Data that no valid qualifies is driven unknown: uop_data while uop_valid is low, lane_data and
// lane_tag of a lane while its lane_valid is low, so a control output that reads data it should
// not is found too.
// Function, against the reference model (tb/fourstate/stimulus.py writes the files from
// model/ssu_model.py): CFG_READ CAP and STATUS answered 2 cycles after acceptance with the model's
// words (3.2, 4); one strided store over three lines with two crossing segments, whose line writes
// must give the model's memory image byte for byte, each at a line address with bits 5:0 zero and
// bytes outside the mask 0 (2).
//
// Plusargs: +dir=PATH (the stimulus files), +rst_cycles=N (rst_n low for N rising edges,
// default 4, one short of the specification's least, 5 cycles, 10.2), +timeout=N (cycles for the store, default 400).
// Inputs are driven and outputs sampled at the falling edge of clk. The last line is
// FOURSTATE PASS or FOURSTATE FAIL.
`timescale 1ns/1ps

module fourstate_top_tb;

  // ---------------------------------------------------------------- DUT
  reg          clk;
  reg          scan_clk;
  reg          rst_n;
  reg  [7:0]   lane_valid;
  wire [7:0]   lane_ready;
  reg  [511:0] lane_data;
  reg  [31:0]  lane_tag;
  reg          uop_valid;
  wire         uop_ready;
  reg  [127:0] uop_data;
  wire         lw_valid;
  wire [511:0] lw_data;
  wire [63:0]  lw_mask;
  wire [47:0]  lw_addr;
  reg          lw_credit;
  wire         st_valid;
  wire [31:0]  st_data;
  reg          scan_mode;
  reg          scan_en;
  reg  [39:0]  scan_in;
  wire [39:0]  scan_out;

  ssu_top dut (
    .clk (clk), .scan_clk (scan_clk), .rst_n (rst_n),
    .lane_valid (lane_valid), .lane_ready (lane_ready), .lane_data (lane_data), .lane_tag (lane_tag),
    .uop_valid (uop_valid), .uop_ready (uop_ready), .uop_data (uop_data),
    .lw_valid (lw_valid), .lw_data (lw_data), .lw_mask (lw_mask), .lw_addr (lw_addr),
    .lw_credit (lw_credit), .st_valid (st_valid), .st_data (st_data),
    .scan_mode (scan_mode), .scan_en (scan_en), .scan_in (scan_in), .scan_out (scan_out)
  );

  // Control state inside (names of the elaborated RTL, tb/fourstate/elab.tcl: flat, dotted).
  wire       dp_en      = dut.\u_clk_rst.dp_en_q ;
  wire [7:0] slice_icg  = {dut.\u_slice_7.icg_en , dut.\u_slice_6.icg_en , dut.\u_slice_5.icg_en ,
                           dut.\u_slice_4.icg_en , dut.\u_slice_3.icg_en , dut.\u_slice_2.icg_en ,
                           dut.\u_slice_1.icg_en , dut.\u_slice_0.icg_en };
  wire [5:0] credit_w   = dut.\u_lw_out.w_q ;
  wire [5:0] credit_d   = dut.\u_lw_out.d_q ;
  wire       credit_in  = dut.\u_lw_out.credit_in_q ;
  wire       credit_ok  = dut.\u_lw_out.credit_ok_o ;

  localparam integer CheckFrom   = 5;    // first checked edge (specification 10.2)
  localparam integer MaxShown    = 20;
  localparam integer CreditDelay = 3;    // cycles from a line write to its credit

  // ---------------------------------------------------------------- stimulus files
  reg [167:0] uops   [0:15];      // {1, kind, expected, uop}
  reg [75:0]  beats  [0:255];     // {1, lane, tag, data}
  reg [59:0]  image  [0:1023];    // {1, address, value}
  reg [1023:0] img_seen;
  integer n_uops, n_beats, n_image;

  string  dir;
  integer rst_cycles, timeout;

  // ---------------------------------------------------------------- run state
  integer cyc;             // rising edges so far
  integer errors, shown;
  integer n_checked;       // cycles in which the control signals were checked
  integer n_lw, n_reads, n_beats_taken, n_bytes;
  integer ptr [0:7];       // next beat of each lane (index into beats)
  reg     lanes_go;
  reg [7:0] taken;         // the beat driven on a lane is taken at the next edge
  integer rd_cyc;          // cycle of the pending read's acceptance, -1 none
  reg [31:0] rd_exp;
  integer credit_due [0:63];
  integer cd_head, cd_tail;

  task automatic err(input string msg);
    begin
      errors = errors + 1;
      if (shown < MaxShown) begin
        $display("%%Error: cycle %0d: %0s", cyc, msg);
        shown = shown + 1;
      end
    end
  endtask

  // next beat of lane l at or after index i, or -1
  function automatic integer next_beat(input integer l, input integer i);
    integer k;
    begin
      next_beat = -1;
      for (k = n_beats - 1; k >= i; k = k - 1)
        if (beats[k][71:68] == l[3:0]) next_beat = k;
    end
  endfunction

  // ---------------------------------------------------------------- clocks
  initial clk = 1'b0;
  always #0.625 clk = ~clk;

  always @(posedge clk) cyc = cyc + 1;

  // ---------------------------------------------------------------- checks, every cycle
  task automatic check_known;
    begin
      n_checked = n_checked + 1;
      if (^lane_ready === 1'bx) err($sformatf("lane_ready = %b", lane_ready));
      if (^uop_ready  === 1'bx) err($sformatf("uop_ready = %b", uop_ready));
      if (^lw_valid   === 1'bx) err($sformatf("lw_valid = %b", lw_valid));
      if (^st_valid   === 1'bx) err($sformatf("st_valid = %b", st_valid));
      if (^scan_out   === 1'bx) err($sformatf("scan_out = %h", scan_out));
      if (^dp_en      === 1'bx) err($sformatf("datapath gate enable u_clk_rst.dp_en_q = %b", dp_en));
      if (^slice_icg  === 1'bx) err($sformatf("slice root gate enables icg_en[7:0] = %b", slice_icg));
      if (^{credit_w, credit_d, credit_in, credit_ok} === 1'bx)
        err($sformatf("credit state w %b d %b in %b ok %b", credit_w, credit_d, credit_in, credit_ok));
      if (lw_valid === 1'b1 && ^{lw_data, lw_mask, lw_addr} === 1'bx)
        err($sformatf("line write with unknown data, mask or address (mask %h, address %h)", lw_mask, lw_addr));
      if (st_valid === 1'b1 && ^st_data === 1'bx) err($sformatf("st_data = %h with st_valid", st_data));
    end
  endtask

  // line writes against the model's image (specification 2, 8.4)
  task automatic check_line;
    integer b, k, hit;
    reg [47:0] a;
    begin
      n_lw = n_lw + 1;
      if (lw_addr[5:0] !== 6'd0) err($sformatf("line address %h not line aligned", lw_addr));
      for (b = 0; b < 64; b = b + 1) begin
        if (lw_mask[b] !== 1'b1) begin
          if (lw_data[8*b +: 8] !== 8'h00) err($sformatf("byte %0d outside the mask is %h, not 0", b, lw_data[8*b +: 8]));
        end else begin
          a = {lw_addr[47:6], 6'd0} + b;
          hit = -1;
          for (k = 0; k < n_image; k = k + 1) if (image[k][55:8] == a) hit = k;
          if (hit < 0) err($sformatf("byte written at %h, which the store does not write", a));
          else if (image[hit][7:0] !== lw_data[8*b +: 8])
            err($sformatf("byte at %h is %h, the model gives %h", a, lw_data[8*b +: 8], image[hit][7:0]));
          else if (!img_seen[hit]) begin
            img_seen[hit] = 1'b1;
            n_bytes = n_bytes + 1;
          end
        end
      end
    end
  endtask

  // ---------------------------------------------------------------- drivers and monitors
  integer l, nb;
  always @(negedge clk) begin
    if (cyc >= CheckFrom) check_known;
    // lanes: the beat driven now is taken at the next rising edge when lane_ready is high now
    for (l = 0; l < 8; l = l + 1) begin
      if (taken[l]) begin
        ptr[l] = next_beat(l, ptr[l]) + 1;
        n_beats_taken = n_beats_taken + 1;
        taken[l] = 1'b0;
      end
      nb = next_beat(l, ptr[l]);
      if (lanes_go && nb >= 0) begin
        lane_valid[l]          = 1'b1;
        lane_data[64*l +: 64]  = beats[nb][63:0];
        lane_tag[4*l +: 4]     = beats[nb][67:64];
        taken[l]               = (lane_ready[l] === 1'b1);
      end else begin
        lane_valid[l]          = 1'b0;
        lane_data[64*l +: 64]  = {64{1'bx}};
        lane_tag[4*l +: 4]     = 4'bxxxx;
      end
    end
    // status words: exactly 2 cycles after the accepting cycle (3.2)
    if (st_valid === 1'b1) begin
      if (rd_cyc < 0 || cyc != rd_cyc + 2) err($sformatf("st_valid with no read due (read accepted in cycle %0d)", rd_cyc));
      else begin
        n_reads = n_reads + 1;
        if (st_data !== rd_exp) err($sformatf("status word %h, the model gives %h", st_data, rd_exp));
        rd_cyc = -1;
      end
    end else if (rd_cyc >= 0 && cyc > rd_cyc + 2) begin
      err($sformatf("CFG_READ accepted in cycle %0d not answered in cycle %0d", rd_cyc, rd_cyc + 2));
      rd_cyc = -1;
    end
    // line writes and their credits
    lw_credit = 1'b0;
    if (cd_head != cd_tail && credit_due[cd_head % 64] <= cyc) begin
      lw_credit = 1'b1;
      cd_head = cd_head + 1;
    end
    if (lw_valid === 1'b1) begin
      check_line;
      credit_due[cd_tail % 64] = cyc + CreditDelay;
      cd_tail = cd_tail + 1;
    end
  end

  // one micro-op, held until accepted; returns the accepting cycle
  task automatic send_uop(input [127:0] w, output integer acc);
    begin
      @(negedge clk);
      uop_valid = 1'b1;
      uop_data  = w;
      acc = -1;
      while (acc < 0) begin
        #0.01;
        if (uop_ready === 1'b1) acc = cyc;
        @(negedge clk);
      end
      uop_valid = 1'b0;
      uop_data  = {128{1'bx}};
    end
  endtask

  // ---------------------------------------------------------------- sequence
  integer k, acc, t0, quiet;
  initial begin
    cyc = 0; errors = 0; shown = 0; n_checked = 0; n_lw = 0; n_reads = 0; n_beats_taken = 0;
    n_bytes = 0; lanes_go = 1'b0; taken = 8'd0; rd_cyc = -1; cd_head = 0; cd_tail = 0; img_seen = 0;
    for (k = 0; k < 8; k = k + 1) ptr[k] = 0;
    scan_clk = 1'b0; scan_mode = 1'b0; scan_en = 1'b0; scan_in = 40'd0;
    lw_credit = 1'b0; uop_valid = 1'b0; uop_data = {128{1'bx}};
    lane_valid = 8'd0; lane_data = {512{1'bx}}; lane_tag = {32{1'bx}};
    rst_n = 1'b0;
    if (!$value$plusargs("dir=%s", dir)) begin
      $display("%%Error: no +dir=PATH for the stimulus files");
      $display("FOURSTATE FAIL");
      $finish;
    end
    if (!$value$plusargs("rst_cycles=%d", rst_cycles)) rst_cycles = 4;
    if (!$value$plusargs("timeout=%d", timeout)) timeout = 400;
    for (k = 0; k < 16; k = k + 1) uops[k] = 0;
    for (k = 0; k < 256; k = k + 1) beats[k] = 0;
    for (k = 0; k < 1024; k = k + 1) image[k] = 0;
    $readmemh($sformatf("%0s/uops.hex", dir), uops);
    $readmemh($sformatf("%0s/beats.hex", dir), beats);
    $readmemh($sformatf("%0s/image.hex", dir), image);
    n_uops = 0; n_beats = 0; n_image = 0;
    for (k = 0; k < 16; k = k + 1)   if (uops[k][167:164] == 4'h1 && n_uops == k) n_uops = k + 1;
    for (k = 0; k < 256; k = k + 1)  if (beats[k][75:72] == 4'h1 && n_beats == k) n_beats = k + 1;
    for (k = 0; k < 1024; k = k + 1) if (image[k][59:56] == 4'h1 && n_image == k) n_image = k + 1;
    if (n_uops == 0 || n_beats == 0 || n_image == 0) begin
      $display("%%Error: stimulus files in %0s empty or unread (%0d uops, %0d beats, %0d bytes)",
               dir, n_uops, n_beats, n_image);
      $display("FOURSTATE FAIL");
      $finish;
    end
    $display("fourstate_top: %0d micro-ops, %0d lane beats, %0d image bytes; rst_n low for %0d edges",
             n_uops, n_beats, n_image, rst_cycles);

    // reset: rst_n low for rst_cycles rising edges from the start
    repeat (rst_cycles) @(posedge clk);
    @(negedge clk) rst_n = 1'b1;
    repeat (10) @(negedge clk);

    for (k = 0; k < n_uops; k = k + 1) begin
      if (uops[k][163:160] == 4'h2) begin
        rd_exp = uops[k][159:128];
        send_uop(uops[k][127:0], acc);
        rd_cyc = acc;
        repeat (4) @(negedge clk);
      end else begin
        lanes_go = 1'b1;
        send_uop(uops[k][127:0], acc);
        t0 = cyc;
        quiet = 0;
        while (cyc - t0 < timeout && !(n_bytes == n_image && quiet >= 16)) begin
          @(negedge clk);
          quiet = (lw_valid === 1'b1) ? 0 : quiet + 1;
        end
        if (n_bytes != n_image)
          err($sformatf("store accepted in cycle %0d: %0d of %0d bytes written after %0d cycles", acc, n_bytes, n_image, timeout));
        lanes_go = 1'b0;
      end
    end
    // idle: the slices' and the datapath's root gates close (10.3), outputs stay known
    repeat (100) @(negedge clk);

    if (n_beats_taken != n_beats) err($sformatf("%0d of %0d lane beats taken", n_beats_taken, n_beats));
    if (cd_head != cd_tail) err($sformatf("%0d credits not returned at the end", cd_tail - cd_head));
    $display("fourstate_top: checked %0d cycles from edge %0d (control outputs, gate enables, credit state); %0d line writes, %0d of %0d bytes as the model, %0d status words",
             n_checked, CheckFrom, n_lw, n_bytes, n_image, n_reads);
    if (errors == 0 && n_checked > 0 && n_reads == 2) $display("FOURSTATE PASS");
    else begin
      if (n_reads != 2) $display("%%Error: %0d of 2 status words read", n_reads);
      $display("fourstate_top: %0d errors", errors);
      $display("FOURSTATE FAIL");
    end
    $finish;
  end

endmodule
