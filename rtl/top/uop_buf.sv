// Astilbe-SSU top: micro-op buffer at the west edge (specification 2.2, 3.2;
// ungated, 10.3).
//
// Two entries, A and B. uop_data lands only on A, whose enable is the
// handshake AND (uop_valid & uop_ready); uop_valid reaches nothing else but
// the occupancy flags and uop_ready. B loads from A. The head is B while B
// holds a micro-op, else A; uop_dec executes the head and pops it with
// pop_i, which it forms from the head and its own flops only.
//
// Each cycle the micro-op in A moves to B unless A is the head and pops, or
// B holds one that stays; so A is free at the end of every cycle that starts
// with at most one micro-op held, and a micro-op taken in cycle a is the head
// in cycle a + 1 when it is the only one then.
//
// uop_ready is a flop: high in a cycle iff the buffer holds at most one
// micro-op at its start (its own next occupancy: the handshake and pop_i).
// The buffer is empty and uop_ready low while rst_ni is low. With a head
// that executes in its first cycle the buffer takes one micro-op a cycle;
// with the head waiting it takes one more and then holds uop_ready low.
module uop_buf #(
  parameter int unsigned Width = 116
) (
  input  logic             clk_i,
  input  logic             rst_ni,
  // micro-op port
  input  logic             uop_valid_i,
  output logic             uop_ready_o,
  input  logic [Width-1:0] uop_data_i,
  // head, to uop_dec
  output logic             head_v_o,
  output logic [Width-1:0] head_o,
  input  logic             pop_i
);

  logic             ready_q;
  logic             a_v_q;
  logic             b_v_q;
  logic [Width-1:0] a_q;
  logic [Width-1:0] b_q;
  logic             hs;
  logic             pop_a;
  logic             pop_b;
  logic             move;
  logic             a_v_d;
  logic             b_v_d;
  logic             ready_d;

  assign hs      = uop_valid_i & ready_q;
  assign pop_b   = pop_i & b_v_q;
  assign pop_a   = pop_i & ~b_v_q;                       // A is the head only while B is empty
  assign move    = a_v_q & ~pop_a & (~b_v_q | pop_b);
  assign a_v_d   = hs | (a_v_q & ~pop_a & ~move);
  assign b_v_d   = move | (b_v_q & ~pop_b);
  assign ready_d = ~(a_v_d & b_v_d);                     // at most one held in the next cycle

  always_ff @(posedge clk_i) begin
    if (hs) begin
      a_q <= uop_data_i;
    end
    if (move) begin
      b_q <= a_q;
    end
  end

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      a_v_q   <= 1'b0;
      b_v_q   <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      a_v_q   <= a_v_d;
      b_v_q   <= b_v_d;
      ready_q <= ready_d;
    end
  end

  assign uop_ready_o = ready_q;
  assign head_v_o    = a_v_q | b_v_q;
  assign head_o      = b_v_q ? b_q : a_q;

  // ---------------------------------------------------------------- assertions
`ifndef SYNTHESIS
  // Judged only once the internal reset has acted: flops start unknown in
  // simulation (random or all ones), so rst_ni may be low for one edge by
  // chance before the reset pipeline (10.2) brings the real reset.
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

  // uop_ready is high exactly while the buffer starts the cycle with at most one
  // micro-op (low also in the first cycle after reset); a micro-op is taken only
  // into a free A; only a held head pops.
  assert property (@(posedge clk_i) disable iff (!rst_ni || !a_rst_seen)
                   ready_q == !(a_v_q && b_v_q) || (a_rst_low && !ready_q));
  assert property (@(posedge clk_i) disable iff (!rst_ni || !a_rst_seen) !hs || !a_v_q || pop_a || move);
  assert property (@(posedge clk_i) disable iff (!rst_ni || !a_rst_seen) !pop_i || head_v_o);
`endif

endmodule
