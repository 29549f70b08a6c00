// Astilbe-SSU top: store sequencer (specification 7.1, 8.1; ungated, 10.3).
//
// - Acceptance: a store at the head of uop_buf (decoded by uop_dec) is
//   accepted when fewer than two stores are open and ctl_wake has been high in
//   this cycle and the one before, so the descriptor, registered in the
//   accepting cycle, follows at least 2 cycles of ctl_wake (7.1). A store is
//   open from its acceptance until its last line write is on lw_* (lw_done_i),
//   so the slices never hold more than two descriptors.
// - Store n (counted from reset, like the slices' descriptor count) has
//   parity n mod 2; its VL and segment size S = NF x EEW / 8 are kept by
//   parity for merge_plan, with a pending flag that merge_plan clears when it
//   starts the store. Entries on the address channel carry the same parity.
// - ctl_wake: any store open or waiting, or BIST (bist_ctl). One flop,
//   broadcast to the eight slices; ctl_desc_* are one register set, changed
//   only with ctl_desc_valid (6.2).
module seq (
  input  logic        clk_i,
  input  logic        rst_ni,
  // store from uop_dec
  input  logic        store_req_i,
  input  logic        store_indexed_i,
  input  logic [2:0]  store_nf_i,
  input  logic [1:0]  store_eew_i,
  input  logic [1:0]  store_iew_i,
  input  logic [8:0]  store_vl_i,
  input  logic [47:0] store_base_i,
  input  logic [47:0] store_stride_i,
  output logic        store_ack_o,
  output logic        open_any_o,
  // BIST wake request and wake status
  input  logic        bist_wake_i,
  output logic        wake_ok_o,
  // store completion (lw_out)
  input  logic        lw_done_i,
  input  logic        lw_done_id_i,
  // merge_plan store table
  input  logic        plan_start_i,
  input  logic        plan_start_id_i,
  output logic [1:0]  plan_pend_o,
  output logic [1:0][8:0] plan_vl_o,
  output logic [1:0][6:0] plan_size_o,
  // slice control (registered outputs)
  output logic        ctl_wake_o,
  output logic        ctl_desc_valid_o,
  output logic        ctl_desc_indexed_o,
  output logic [2:0]  ctl_desc_nf_o,
  output logic [1:0]  ctl_desc_eew_o,
  output logic [1:0]  ctl_desc_iew_o,
  output logic [8:0]  ctl_desc_vl_o,
  output logic [47:0] ctl_desc_base_o,
  output logic [47:0] ctl_desc_stride_o
);

  logic [1:0]      open_q;
  logic [1:0]      pend_q;
  logic            acc_id_q;     // parity of the next store to accept
  logic [1:0][8:0] vl_q;
  logic [1:0][6:0] size_q;
  logic            wake_q;
  logic            wake_d1_q;
  logic            ack;
  logic [6:0]      size_new;

  assign size_new = 7'({3'd0, store_nf_i} + 4'd1) << store_eew_i;

  assign ack = store_req_i & ~(&open_q) & wake_q & wake_d1_q;

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      open_q    <= '0;
      pend_q    <= '0;
      acc_id_q  <= 1'b0;
      vl_q      <= '0;
      size_q    <= '0;
      wake_q    <= 1'b0;
      wake_d1_q <= 1'b0;
    end else begin
      wake_q    <= (|open_q) | store_req_i | bist_wake_i;
      wake_d1_q <= wake_q;
      if (ack) begin
        acc_id_q         <= ~acc_id_q;
        vl_q[acc_id_q]   <= store_vl_i;
        size_q[acc_id_q] <= size_new;
      end
      for (int p = 0; p < 2; p++) begin
        if (ack && acc_id_q == 1'(p)) begin
          open_q[p] <= 1'b1;
          pend_q[p] <= 1'b1;
        end else begin
          if (lw_done_i && lw_done_id_i == 1'(p)) open_q[p] <= 1'b0;
          if (plan_start_i && plan_start_id_i == 1'(p)) pend_q[p] <= 1'b0;
        end
      end
    end
  end

  // descriptor broadcast registers
  logic        desc_valid_q;
  logic        desc_indexed_q;
  logic [2:0]  desc_nf_q;
  logic [1:0]  desc_eew_q;
  logic [1:0]  desc_iew_q;
  logic [8:0]  desc_vl_q;
  logic [47:0] desc_base_q;
  logic [47:0] desc_stride_q;

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      desc_valid_q   <= 1'b0;
      desc_indexed_q <= 1'b0;
      desc_nf_q      <= '0;
      desc_eew_q     <= '0;
      desc_iew_q     <= '0;
      desc_vl_q      <= '0;
      desc_base_q    <= '0;
      desc_stride_q  <= '0;
    end else begin
      desc_valid_q <= ack;
      if (ack) begin
        desc_indexed_q <= store_indexed_i;
        desc_nf_q      <= store_nf_i;
        desc_eew_q     <= store_eew_i;
        desc_iew_q     <= store_iew_i;
        desc_vl_q      <= store_vl_i;
        desc_base_q    <= store_base_i;
        desc_stride_q  <= store_stride_i;
      end
    end
  end

  assign store_ack_o        = ack;
  assign open_any_o         = |open_q;
  assign wake_ok_o          = wake_q & wake_d1_q;
  assign plan_pend_o        = pend_q;
  assign plan_vl_o          = vl_q;
  assign plan_size_o        = size_q;
  assign ctl_wake_o         = wake_q;
  assign ctl_desc_valid_o   = desc_valid_q;
  assign ctl_desc_indexed_o = desc_indexed_q;
  assign ctl_desc_nf_o      = desc_nf_q;
  assign ctl_desc_eew_o     = desc_eew_q;
  assign ctl_desc_iew_o     = desc_iew_q;
  assign ctl_desc_vl_o      = desc_vl_q;
  assign ctl_desc_base_o    = desc_base_q;
  assign ctl_desc_stride_o  = desc_stride_q;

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

  // A store completes only while open; merge_plan starts only a pending store.
  assert property (@(posedge clk_i) disable iff (!rst_ni || !a_rst_seen)
                   !lw_done_i || open_q[lw_done_id_i]);
  assert property (@(posedge clk_i) disable iff (!rst_ni || !a_rst_seen)
                   !plan_start_i || pend_q[plan_start_id_i]);
  // A descriptor (registered at acceptance) follows at least 2 cycles of
  // ctl_wake (7.1): ctl_wake was high in the accepting cycle and the one before.
  assert property (@(posedge clk_i) disable iff (!rst_ni || !a_rst_seen) !ack || (wake_q && wake_d1_q));
`endif

endmodule
