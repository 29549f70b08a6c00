// Astilbe-SSU checks: the clock gate as the gate-level runs simulate it (the behavioural model of
// checks/sim/seq_models.py), against its function in the kit's Liberty: a latch open while
// CLK is low holds ENA | SE; GCLK = CLK & latch. Checked: a rising edge passes only when ENA or SE
// was high before it; ENA falling or rising while CLK is high leaves GCLK as it is (no glitch,
// no clipped pulse); flavours L and SL behave as R.
module chk_icg_tb;
  timeunit 1ns;
  timeprecision 1ps;
  logic clk = 0, ena = 0, se = 0;
  wire  g_r, g_l, g_sl;
  int   errors = 0, checks = 0;
  ICGx1_ASAP7_75t_R  u_r  (.GCLK(g_r),  .ENA(ena), .SE(se), .CLK(clk));
  ICGx2_ASAP7_75t_L  u_l  (.GCLK(g_l),  .ENA(ena), .SE(se), .CLK(clk));
  ICGx1_ASAP7_75t_SL u_sl (.GCLK(g_sl), .ENA(ena), .SE(se), .CLK(clk));

  task automatic want(input logic v, input string what);
    checks++;
    if (g_r !== v || g_l !== v || g_sl !== v) begin
      errors++;
      $display("CHK ICG mismatch at %0t: %s: GCLK R/L/SL %b%b%b, expected %b", $realtime, what, g_r, g_l, g_sl, v);
    end
  endtask

  initial begin
    // Enabled by ENA before the edge: the pulse passes, whole.
    #1 ena = 1;
    #4 clk = 1; #0.1 want(1, "ENA=1 before the edge: edge passes");
    #1 ena = 0; #0.1 want(1, "ENA falls while CLK high: pulse not clipped");
    #3.8 clk = 0; #0.1 want(0, "CLK low");
    // Disabled: no edge; ENA rising while CLK high does not open it mid-pulse.
    #4.9 clk = 1; #0.1 want(0, "ENA=0 before the edge: edge blocked");
    #1 ena = 1; #0.1 want(0, "ENA rises while CLK high: no glitch");
    #3.8 clk = 0; #0.1 want(0, "CLK low");
    #4.9 clk = 1; #0.1 want(1, "ENA=1 latched in the low phase: next edge passes");
    #4.9 clk = 0; ena = 0;
    // Test enable alone opens it.
    #1 se = 1;
    #4 clk = 1; #0.1 want(1, "SE=1, ENA=0: edge passes");
    #4.9 clk = 0; se = 0;
    #5 clk = 1; #0.1 want(0, "SE=0, ENA=0: edge blocked");
    #4.9 clk = 0;
    $display("chk_icg_tb: %0d checks of the clock gate model (R, L, SL), %0d errors", checks, errors);
    if (errors == 0) $display("CHK ICG PASS");
    else $display("CHK ICG FAIL");
    $finish;
  end
endmodule
