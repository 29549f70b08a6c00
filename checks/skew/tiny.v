// Astilbe-SSU checks: small netlist of kit cells for checks/skew/selftest.tcl (checks/lib/skew.tcl).
// One clock through buffers to: flip-flops in the top and in a part instance (u_part_0), a gated
// flop behind a clock gate, a lockup latch one buffer early, and a staging SRAM whose wclk comes
// four buffers late. Flip-flops alone spread little; with the latch and both SRAM clock pins the
// spread is large. skew_tiny_unclocked drives wclk from a flop (no clock reaches it);
// skew_tiny_unknown adds an SRAM of another kind (fakeregfile_32x46), which the procedure must refuse.

module skew_part (clk, d, q);
  input clk, d;
  output q;
  wire cp, qa;
  BUFx2_ASAP7_75t_R bp (.A(clk), .Y(cp));
  DFFHQNx1_ASAP7_75t_R fa (.CLK(cp), .D(d), .QN(qa));
  DFFHQNx1_ASAP7_75t_R fb (.CLK(cp), .D(qa), .QN(q));
endmodule

// Clock: clk -> bc0 -> c0; c0 -> bc1 -> c1 (top flops); c0 -> br -> cr (the SRAM's rclk)
// -> bw1..bw4 -> cw (its wclk).
module skew_tiny (clk, d, en, q);
  input clk, d, en;
  output q;
  wire c0, c1, cr, cw1, cw2, cw3, cw, gc, q1, q2, q3, qp, ql;
  wire [63:0] rd;
  BUFx4_ASAP7_75t_R bc0 (.A(clk), .Y(c0));
  BUFx2_ASAP7_75t_R bc1 (.A(c0), .Y(c1));
  BUFx12f_ASAP7_75t_R br (.A(c0), .Y(cr));
  BUFx4_ASAP7_75t_R bw1 (.A(cr), .Y(cw1));
  BUFx4_ASAP7_75t_R bw2 (.A(cw1), .Y(cw2));
  BUFx4_ASAP7_75t_R bw3 (.A(cw2), .Y(cw3));
  BUFx4_ASAP7_75t_R bw4 (.A(cw3), .Y(cw));
  DFFHQNx1_ASAP7_75t_R f1 (.CLK(c1), .D(d), .QN(q1));
  DFFHQNx1_ASAP7_75t_R f2 (.CLK(c1), .D(q1), .QN(q2));
  ICGx1_ASAP7_75t_R g1 (.CLK(c0), .ENA(en), .SE(d), .GCLK(gc));
  DFFHQNx1_ASAP7_75t_R f3 (.CLK(gc), .D(q2), .QN(q3));
  skew_part u_part_0 (.clk(c0), .d(q3), .q(qp));
  DLLx1_ASAP7_75t_R scan_lockup_0 (.CLK(c0), .D(qp), .Q(ql));
  fakeregfile_64x64 m1 (.rclk(cr), .wclk(cw), .wen_in(ql), .ren_in(ql),
    .raddr_in({ql, ql, ql, ql, ql, ql}), .waddr_in({ql, ql, ql, ql, ql, ql}),
    .wdata_in({q1, q2, q3, qp, q1, q2, q3, qp, q1, q2, q3, qp, q1, q2, q3, qp,
               q1, q2, q3, qp, q1, q2, q3, qp, q1, q2, q3, qp, q1, q2, q3, qp,
               q1, q2, q3, qp, q1, q2, q3, qp, q1, q2, q3, qp, q1, q2, q3, qp,
               q1, q2, q3, qp, q1, q2, q3, qp, q1, q2, q3, qp, q1, q2, q3, qp}),
    .wmask_in({ql, ql, ql, ql, ql, ql, ql, ql, ql, ql, ql, ql, ql, ql, ql, ql,
               ql, ql, ql, ql, ql, ql, ql, ql, ql, ql, ql, ql, ql, ql, ql, ql,
               ql, ql, ql, ql, ql, ql, ql, ql, ql, ql, ql, ql, ql, ql, ql, ql,
               ql, ql, ql, ql, ql, ql, ql, ql, ql, ql, ql, ql, ql, ql, ql, ql}),
    .rdata_out(rd));
  assign q = rd[0];
endmodule

// The SRAM's wclk driven by a flop's output: no clock arrives there.
module skew_tiny_unclocked (clk, d, q);
  input clk, d;
  output q;
  wire c0, q1, q2;
  wire [63:0] rd;
  BUFx4_ASAP7_75t_R bc0 (.A(clk), .Y(c0));
  DFFHQNx1_ASAP7_75t_R f1 (.CLK(c0), .D(d), .QN(q1));
  DFFHQNx1_ASAP7_75t_R f2 (.CLK(c0), .D(q1), .QN(q2));
  fakeregfile_64x64 m1 (.rclk(c0), .wclk(q1), .wen_in(q2), .ren_in(q2),
    .raddr_in({q2, q2, q2, q2, q2, q2}), .waddr_in({q2, q2, q2, q2, q2, q2}),
    .rdata_out(rd));
  assign q = rd[0];
endmodule

// An SRAM of a kind that checks/lib/skew.tcl does not know, on the same clock.
module skew_tiny_unknown (clk, d, q);
  input clk, d;
  output q;
  wire c0, q1, q2;
  wire [45:0] rd;
  BUFx4_ASAP7_75t_R bc0 (.A(clk), .Y(c0));
  DFFHQNx1_ASAP7_75t_R f1 (.CLK(c0), .D(d), .QN(q1));
  DFFHQNx1_ASAP7_75t_R f2 (.CLK(c0), .D(q1), .QN(q2));
  fakeregfile_32x46 m2 (.rclk(c0), .wclk(c0), .wen_in(q2), .ren_in(q2),
    .raddr_in({q2, q2, q2, q2, q2}), .waddr_in({q2, q2, q2, q2, q2}),
    .rdata_out(rd));
  assign q = rd[0];
endmodule
