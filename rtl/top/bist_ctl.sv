// Astilbe-SSU top: memory BIST control and results (specification 4, 7.5,
// 11; ungated, 10.3; design review DR-8).
//
// BIST_START is a barrier (11.1): uop_dec raises bist_req_i only when no
// store is open. bist_ctl then requests ctl_wake (through seq) and, once
// ctl_wake has been high for 2 cycles (wake_ok_i, as for descriptors, 7.1),
// sends one ctl_bist_start to every slice. It waits until every slice has
// dropped its bist_done for the new run and raised it again, then
// acknowledges, and uop_dec pops the micro-op from the head of uop_buf (the
// buffer takes one more micro-op behind it and then holds uop_ready low). The
// slices' bist_* outputs land on flops here.
//
// BIST_RESULT (4): [7:0] fail per slice, [8] done, [9] pass, [17:16] first
// failing slice's SRAM, [23:18] its address, [26:24] first failing slice
// (the lowest-numbered). STATUS: bist_running, bist_done (every slice done,
// none running), bist_pass.
module bist_ctl
  import ssu_pkg::*;
(
  input  logic                        clk_i,
  input  logic                        rst_ni,
  input  logic                        bist_req_i,
  output logic                        bist_ack_o,
  output logic                        bist_wake_o,
  input  logic                        wake_ok_i,
  output logic                        ctl_bist_start_o,
  input  logic [NumSlices-1:0]        bist_done_i,
  input  logic [NumSlices-1:0]        bist_pass_i,
  input  logic [NumSlices-1:0][7:0]   bist_fail_info_i,
  output logic                        running_o,
  output logic                        done_o,
  output logic                        pass_o,
  output logic [31:0]                 result_o
);

  localparam int unsigned NS = NumSlices;

  typedef enum logic [1:0] {
    StIdle = 2'd0,
    StWake = 2'd1,
    StRun  = 2'd2
  } state_e;

  state_e                  state_q;
  logic                    start_q;
  logic [NS-1:0]           armed_q;     // slice's done seen low since the start
  logic [NS-1:0]           done_q;
  logic [NS-1:0]           pass_q;
  logic [NS-1:0][7:0]      info_q;
  logic                    finish;

  // landing flops of the slices' BIST outputs
  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      done_q <= '0;
      pass_q <= '0;
      info_q <= '0;
    end else begin
      done_q <= bist_done_i;
      pass_q <= bist_pass_i;
      info_q <= bist_fail_info_i;
    end
  end

  assign finish = (state_q == StRun) & (&(armed_q & done_q));

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      state_q <= StIdle;
      start_q <= 1'b0;
      armed_q <= '0;
    end else begin
      start_q <= 1'b0;
      unique case (state_q)
        StIdle: begin
          if (bist_req_i) state_q <= StWake;
        end
        StWake: begin
          if (wake_ok_i) begin
            start_q <= 1'b1;
            armed_q <= '0;
            state_q <= StRun;
          end
        end
        StRun: begin
          armed_q <= armed_q | ~done_q;
          if (finish) state_q <= StIdle;
        end
        default: state_q <= StIdle;
      endcase
    end
  end

  assign bist_ack_o       = finish;
  assign bist_wake_o      = (state_q != StIdle);
  assign ctl_bist_start_o = start_q;
  assign running_o        = (state_q != StIdle);
  assign done_o           = (state_q == StIdle) & (&done_q);
  assign pass_o           = done_o & (&pass_q);

  // results
  logic [NS-1:0] fail;
  logic [2:0]    first;
  logic [7:0]    first_info;

  always_comb begin
    fail       = done_q & ~pass_q;
    first      = '0;
    first_info = '0;
    for (int s = int'(NS) - 1; s >= 0; s--) begin
      if (fail[s]) begin
        first      = 3'(s);
        first_info = info_q[s];
      end
    end
  end

  assign result_o = {5'd0, first, first_info[5:0], first_info[7:6], 6'd0, pass_o, done_o, fail};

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

  // The start goes out while the slices' wake is still requested, and the
  // run ends only on a completed slice report.
  assert property (@(posedge clk_i) disable iff (!rst_ni || !a_rst_seen) !start_q || bist_wake_o);
  assert property (@(posedge clk_i) disable iff (!rst_ni || !a_rst_seen) !finish || (&done_q));
`endif

endmodule
