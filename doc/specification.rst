=============================
Astilbe-SSU: specification
=============================

0. The design
=============

0.1 Astilbe-SSU is the segment store sequencer of a long-vector server
core, one unit in each of the CPU's 48 cores, in ASAP7 at 800 MHz (R1, R5).
It executes indexed and strided segment stores: each segment (one to eight
fields of 8 to 64 bits) goes to one address, base plus stride times element
or base plus an index element. The unit generates each segment's address,
packs its fields into a byte-masked 64-byte sub-line (split in two where the
segment crosses a line), merges adjacent segments that hit the same line and
sends one line write a cycle against store-queue credits (R1, R2).

0.2 Two levels: ``ssu_top`` (the block) and ``ssu_slice``, a hardened
partition placed eight times in two rows of four. Slice l serves vector
lane l: it stages the lane's fields in four 64x64 two-port SRAMs and its
indices in a 1,024-bit flop buffer, generates the addresses and packs one
segment every two cycles. The top decodes micro-ops and configuration
packets, steers the slices' words in element order, merges up to
``MERGE_PORTS`` segments a cycle and drives the line-write port (R1, R3;
sections 5 to 8). Single supply; full scan, root clock gating and memory
BIST (R5, R9).

0.3 Sources: the customer requirements (cited R1 to R9, Risks, Exit), the
architecture plan ("plan" with its section) and the review table (DR-1 to
DR-14, C1 to C5). Differences from the plan, with their reasons: section 14.

0.4 Reading order: 1 to 9 normal operation (terms, ports, formats,
registers, staging, slice-top protocol, top units, pipeline); 10 to 12
clocks, reset, gating, memory BIST and scan; 13, 15 and 16 the physical
plan; 14 the differences from the plan. Section numbers are those of the
first edition: project files cite them, and new material comes after the
old in each section. The interface gives what is seen at every port and
register cycle by cycle.

0.5 Figures: a limit gives its source; a measured figure names the run that
produced it (pass, record or commit, corner) where it is given. The results
hold the measured tables by run.

1. Terms
========

1.1 Store: one micro-op that writes VL segments (1 <= VL <= 256). Segment e
(element e) has NF fields (1-8) of EEW bits (8, 16, 32, 64), so
S = NF x EEW / 8 bytes (1-64), contiguous in memory from address a(e):
field 0 at the lowest address, each field little-endian.

1.2 Strided: a(e) = base + stride x e. Indexed: a(e) = base + zext(index[e]),
index EEW IEW = 8, 16 or 32 bits. 48-bit byte addresses, stride signed
48-bit, all arithmetic mod 2^48 (R1; plan 2).

1.3 Lane l = e mod 8, slot j = e div 8 (0-31). Slice l serves lane l.
n_slots(l) = number of e < VL with e mod 8 = l.

1.4 Line: 64 bytes, line address L = a[47:6], offset off = a[5:0]. A segment
crosses when off + S > 64: bytes [off, 64) go to L and bytes
[0, off + S - 64) to L + 1 (R1).

1.5 Cycle: one period of ``clk``, 1.250 ns (R5).

2. Top-level ports (``ssu_top``)
================================

.. list-table::
   :header-rows: 1
   :widths: 14 6 7 73

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 800 MHz (R5)
   * - ``scan_clk``
     - in
     - 1
     - scan shift clock, 100 MHz, asynchronous, used only with
       ``scan_mode`` = 1 (R5)
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``lane_valid``
     - in
     - 8
     - lane l beat valid (bit l)
   * - ``lane_ready``
     - out
     - 8
     - lane l beat accepted when valid and ready in one cycle
   * - ``lane_data``
     - in
     - 512
     - lane l data at [64l+63:64l]
   * - ``lane_tag``
     - in
     - 32
     - lane l tag at [4l+3:4l]: 0-7 field number, 8 index, 9-15 reserved
   * - ``uop_valid``
     - in
     - 1
     - micro-op valid
   * - ``uop_ready``
     - out
     - 1
     - micro-op accepted when valid and ready in one cycle
   * - ``uop_data``
     - in
     - 128
     - micro-op or configuration packet (section 3)
   * - ``lw_valid``
     - out
     - 1
     - line write valid, one line a cycle at most
   * - ``lw_data``
     - out
     - 512
     - line data, byte i at [8i+7:8i]; bytes outside the mask are 0
   * - ``lw_mask``
     - out
     - 64
     - byte mask
   * - ``lw_addr``
     - out
     - 48
     - byte address of the line, bits 5:0 zero
   * - ``lw_credit``
     - in
     - 1
     - one store-queue credit returned in this cycle
   * - ``st_valid``
     - out
     - 1
     - status word valid, one cycle
   * - ``st_data``
     - out
     - 32
     - status or configuration read data
   * - ``scan_mode``
     - in
     - 1
     - 1 selects ``scan_clk`` as the root clock
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; test enable of every clock gate
   * - ``scan_in``
     - in
     - 40
     - scan chain inputs: [4s+c] slice s chain c (s 0-7, c 0-3), [39:32]
       top chains
   * - ``scan_out``
     - out
     - 40
     - scan chain outputs, same numbering; tied low in the RTL, driven once
       chains are stitched

2.1 Edges (R7): ``lane_*`` of lanes 0-3 south, lanes 4-7 north; ``uop_*``,
``st_*``, ``rst_n``, ``scan_*``, ``clk``, ``scan_clk`` west; ``lw_*`` east.
Positions and layers: 13.9.

2.2 Every input lands on a flop in the receiving unit before any logic
except the handshake AND of ``lane_valid & lane_ready`` and of
``uop_valid & uop_ready``. The first enables the slice's input registers.
The second enables entry A of the micro-op buffer (3.2) and sets the
buffer's occupancy flags, ``uop_ready`` among them; ``uop_valid`` and
``uop_data`` reach nothing else. Every output is driven from a flop,
``uop_ready`` from the buffer's. The receiving unit of the lane streams is
the slice: ``lane_valid``, ``lane_data`` and ``lane_tag`` go straight to
the slice's input flops and ``lane_ready`` comes straight from the slice's
ungated ``lane_ready`` flop (5.3).

2.3 Budgets (R6): lanes 500 ps, micro-ops 680 ps, line writes, credit and
status 560 ps, each way, from the mean clock arrival at the block's
registers (10.10). The remaining ports in ``func`` mode (``rst_n``,
``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``) take the longest
functional budget, 680 ps, since the requirements give them none. In
``shift`` mode every port has 40% of the 10 ns ``scan_clk`` period outside
the block, 4,000 ps each way; in ``shift`` mode ``clk`` is an ordinary input
behind the root mux's closed leg. Hold: 0 ps outside (``-min`` 0) at every
port. Every port is driven by ``BUFx2_ASAP7_75t_R`` and loaded with 10 fF
(the top's locked limits). The budgets are locked; the derivation of the
slice's share is 6.3.

3. Micro-op and configuration packet formats (``uop_data``)
============================================================

.. list-table::
   :header-rows: 1
   :widths: 10 36 18 18 18

   * - bits
     - store (op 1 strided, 2 indexed)
     - CFG_WRITE (op 8)
     - CFG_READ (op 9)
     - BIST_START (op 10)
   * - [3:0]
     - op
     - op
     - op
     - op
   * - [6:4]
     - NF - 1
     - \-
     - \-
     - \-
   * - [8:7]
     - EEW code: 0 = 8, 1 = 16, 2 = 32, 3 = 64
     - \-
     - \-
     - \-
   * - [10:9]
     - IEW code: 0 = 8, 1 = 16, 2 = 32 (3 reserved, read as 32)
     - \-
     - \-
     - \-
   * - [19:11]
     - VL (1-256; 0 is treated as 1, 257-511 as 256)
     - \-
     - \-
     - \-
   * - [67:20]
     - base
     - \-
     - \-
     - \-
   * - [115:68]
     - stride (strided; ignored for indexed)
     - \-
     - \-
     - \-
   * - [127:116]
     - reserved, 0
     - reserved
     - reserved
     - reserved

The CFG_WRITE and CFG_READ columns show only the op: the register address of
both is bits [11:4], so it overlaps the store fields, and CFG_WRITE data is
bits [43:12]; no other bit of these packets is read. Reserved bits and the
fields marked "-" in the store and BIST_START columns are not read.

3.1 Other op codes are accepted and ignored, and set STATUS.bad_op.

3.2 Micro-ops execute in order from the head of the micro-op buffer
``uop_buf`` at the west edge. It has two entries: ``uop_data[115:0]`` lands
on entry A, enabled by the handshake AND; entry B loads from A at the end
of a cycle in which A holds a micro-op that does not leave then and B is
empty or its micro-op leaves (``uop_valid`` is not in that enable); the head
is B while it holds a micro-op, else A. ``uop_ready`` is a flop, high in a
cycle iff the buffer holds at most one micro-op at its start. Reset empties
the buffer; ``uop_ready`` is low while the internal reset acts and in the
first cycle after it, and high from cycle c + 4 (10.11). A micro-op taken in
cycle a is at the head in cycle a + 1 if no earlier one is held then, else
in the cycle after the one before it leaves.

- CFG_READ, CFG_WRITEs other than CREDIT_DEPTH, and other op codes execute
  in their first head cycle and leave in it. A CFG_READ's ``st_valid``
  rises in the cycle after it executes (cycle a + 2 for a read taken in
  cycle a and at the head in cycle a + 1).
- A store leaves in the cycle after ``seq`` accepts it (8.1).
- CFG_WRITE of CREDIT_DEPTH and BIST_START are barriers. The depth write
  executes in its first head cycle with no store open and leaves in the
  next. BIST_START requests BIST in its first head cycle with no store open
  and leaves in the cycle after ``bist_ctl`` reports the BIST's end (11.3).

Each micro-op executes, or requests, at most once: nothing executes from a
head in the cycle after its acceptance, depth write or BIST end, when it
leaves. A handshake in a cycle that reset edges 1-4 sample (10.2) is void:
the micro-op may partly execute and a read may or may not return
``st_valid``; an issuer treats micro-ops outstanding at reset as lost.
``uop_dec`` registers the cycle of ``seq``'s acceptance, of the depth write
or of ``bist_ctl``'s end, and the head leaves in the next cycle. So no term
of ``seq``, ``bist_ctl`` or ``lw_out`` reaches ``uop_ready`` except through
that flop. Behind a waiting head one more micro-op is taken; ``uop_ready``
is then low until the cycle after the head leaves. With heads that execute
at once, the buffer takes one micro-op a cycle. Cycle by cycle: the
interface, 4.1.

4. Registers (CFG_READ / CFG_WRITE address)
===========================================

.. list-table::
   :header-rows: 1
   :widths: 7 17 13 7 56

   * - addr
     - name
     - access
     - reset
     - content
   * - 0x00
     - CAP
     - ro
     - \-
     - [3:0] MERGE_PORTS, [7:4] slices (8), [15:8] staging SRAMs a slice
       (4), [23:16] store-queue default depth (16), [31:24] version (1)
   * - 0x01
     - STATUS
     - ro
     - 0
     - [0] busy (a store open), [1] bist_running, [2] bist_done,
       [3] bist_pass, [4] bad_op, [5] lane_error (any slice),
       [6] credit_error (credit returned with none outstanding)
   * - 0x02
     - CREDIT_DEPTH
     - rw
     - 16
     - [5:0] store-queue depth D (1-63; a write of 0 is taken, and read
       back, as 1)
   * - 0x03
     - CREDIT_STATE
     - ro
     - W 0, 16 available
     - [5:0] outstanding writes W, [13:8] available credits max(D - W, 0)
   * - 0x04
     - BIST_RESULT
     - ro
     - 0
     - [7:0] fail bit per slice, [8] done, [9] pass, [17:16] first failing
       slice's SRAM, [23:18] its address, [26:24] first failing slice
   * - 0x05
     - PM_LAT_MAX
     - ro, clear on write
     - 0
     - [7:0] most cycles from a segment's first staging read to the cycle
       its line write is on ``lw_*``, over line writes not delayed by
       credits
   * - 0x06
     - PM_STORE_CYCLES
     - ro
     - 0
     - [15:0] last completed store: cycles from its first staging read to
       the cycle of its last line write
   * - 0x07
     - PM_LINES
     - ro, clear on write
     - 0
     - [15:0] line writes issued
   * - 0x08
     - PM_BUSY
     - ro, clear on write
     - 0
     - [15:0] plan cycles in which ``merge_plan`` took MERGE_PORTS elements
       (DR-7)
   * - 0x09
     - PM_CREDIT_STALLS
     - ro, clear on write
     - 0
     - [15:0] cycles in which a line issue waited for a credit

4.1 Unlisted addresses read 0; writes to read-only registers other than the
clear-on-write ones are ignored. STATUS bits 4 to 6 are sticky until reset.
The 16-bit monitors saturate at 0xFFFF; a clear-on-write write clears its
monitor and counts an event of the same cycle (interface, 5).

4.2 Credits (review C3): the counter holds W, writes outstanding; it rises
when a line issue is planned and falls on ``lw_credit``. A CFG_WRITE sets D
only; W is kept, so credits outstanding across a change of D are never lost
or doubled. Available = max(D - W, 0). A credit with W = 0 sets
STATUS.credit_error and is dropped. The counter and the ``lw_credit`` input
flop are ungated (DR-5).

5. Lane streams and staging (slice)
===================================

5.1 A lane beat is 64 bits of one field (tag 0-7) or of the index (tag 8) of
one store, elements packed from bit 0: a field word holds E = 64 / EEW
consecutive slots, an index word 64 / IEW. Word k of field f holds slots
[kE, (k+1)E). Beats of one store precede those of the next on each lane;
within a store, tags may interleave in any order, and the k-th beat with tag
f is word k of field f.

5.2 Beats expected per store and lane: ceil(n_slots x EEW / 64) per field
f < NF, and for indexed stores ceil(n_slots x IEW / 64) index beats. A lane
with n_slots = 0 expects no beats. A beat with a tag outside these, or beyond
its count, is accepted, dropped and sets the slice's sticky lane error. A
beat beyond its count is seen as one only while the store still has beats
due on the lane; after its last due beat, the next beat is the next store's.

5.3 A beat is accepted only for a store whose descriptor the slice holds,
and whose staging regions (5.5) are free (DR-4, C4). ``lane_ready`` is a
registered output of an ungated flop; it is high only while the slice can
accept a beat in that cycle, and it is low whenever the slice's root gate may
close.

5.4 SRAM layout (plan 2, DR-7, C4). SRAM m (0-3) holds fields m and m + 4.
Word address of field f, word k, buffer b:

- EEW <= 32: addr = 32b + 16 floor(f/4) + k (k < EEW / 2 <= 16);
- EEW = 64: addr = 32((b + floor(f/4)) mod 2) + k (k < 32).

Writes are whole 64-bit words (write mask all ones). The first edition of this
section wrote the EEW 64 address without "mod 2", which for b = 1 and f >= 4
gives 64 + k, outside the SRAM; the RTL wraps as above (interface, 11).

5.5 Buffers. Each slice counts descriptors from reset; store n uses buffer
b = n mod 2. Regions: SRAM half b, or both halves when EEW = 64 and NF > 4
(NF x EEW > 256 bits); index half b (bits [512b+511:512b] of the 1,024-bit
``idx_buf``) when IEW <= 16, both halves when IEW = 32; strided stores use no
index region. Index word k goes to bits [64k+63:64k] of its region. Store
n+1 stages (accepts beats) only when store n's staging is complete and every
region of store n+1 is free of slots that an earlier store has still to
read. So stores overlap only when both fit (C4); the peak workload
(4 x 32-bit contiguous) always overlaps.

5.6 Slot j of a store is staged when every field word and index word that
holds it has been written.

5.7 SRAM corner model. The kit's staging SRAM ``fakeregfile_64x64`` has a
Liberty view at TT only (0.70 V, 25 C); setup is judged at SS and hold at SS
and FF (Exit). Its SS and FF views are the TT view (the project's power
view, DR-13) scaled by the kit's own TT-to-corner ratio for its cells,
derived here and applied by the views' generator at build time:

- reference arcs: clock-to-output (``rising_edge`` and ``falling_edge``,
  ``cell_rise`` and ``cell_fall``, first table entry) of every flip-flop
  (``DFF*``, ``SDF*``) in the kit's SEQ libraries of all four Vt flavours
  (RVT, LVT, SLVT, SRAM): 136 arcs;
- SS: the largest SS/TT ratio, 1.659 (SDFLx2, SRAM flavour, CLK to QN
  falling); FF: the smallest FF/TT ratio, 0.650 (the same arc); for
  comparison, BUFx2 (RVT) moves +42% / -25% and SDFHx1 (RVT) CLK to QN
  +47% / -28%;
- scaled at SS: delays, output transitions and ``min_period`` x 1.659, setup
  and hold constraints x 1.659 (read 361.7 ps against 218 ps at TT; setup
  and hold 83.0 ps against 50 ps);
- scaled at FF: delays, output transitions and ``min_period`` x 0.650 (read
  141.7 ps); setup and hold constraints kept at their TT values (x 1, above
  the 0.650 that the cells' delays move by: the pessimistic side for hold).

Both SDCs give the SRAM the 5% OCV of every cell, and nothing more. Every
figure that rests on this model (timing through the SRAMs at SS and FF) is
an estimate: the model scales the typical view and is not a characterised
corner.

6. Slice ports (``ssu_slice``)
==============================

.. list-table::
   :header-rows: 1
   :widths: 34 8 8 50

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock (from the top's root mux)
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, from the top's reset pipeline
   * - ``lane_valid``, ``lane_ready``, ``lane_data[63:0]``,
       ``lane_tag[3:0]``
     -
     -
     - this slice's lane (section 5)
   * - ``ctl_lane[2:0]``
     - in
     - 3
     - lane number, tied in the top; registered at reset
   * - ``ctl_wake``
     - in
     - 1
     - top requests the slice clock on (stores open or BIST)
   * - ``ctl_desc_valid``
     - in
     - 1
     - one cycle: a store descriptor on ``ctl_desc_*``
   * - ``ctl_desc_indexed``, ``ctl_desc_nf[2:0]``, ``ctl_desc_eew[1:0]``,
       ``ctl_desc_iew[1:0]``, ``ctl_desc_vl[8:0]``,
       ``ctl_desc_base[47:0]``, ``ctl_desc_stride[47:0]``
     - in
     - 113
     - the store's descriptor (NF - 1, codes as section 3)
   * - ``ctl_grant``
     - in
     - 1
     - read the next slot now (section 7)
   * - ``ctl_bist_start``
     - in
     - 1
     - one cycle: start memory BIST
   * - ``sub_avalid``
     - out
     - 1
     - address channel: an entry in this cycle
   * - ``sub_aline[41:0]``, ``sub_aoff[5:0]``, ``sub_aid``
     - out
     - 49
     - the entry: line address, offset, store parity (n mod 2)
   * - ``sub_valid``
     - out
     - 1
     - sub-line word valid
   * - ``sub_data[511:0]``
     - out
     - 512
     - the segment, byte i of the segment at byte (off + i) mod 64, other
       bytes 0
   * - ``sub_err``
     - out
     - 1
     - sticky lane error (5.2)
   * - ``bist_done``, ``bist_pass``
     - out
     - 1 each
     - BIST finished; no miscompare
   * - ``bist_fail_info[7:0]``
     - out
     - 8
     - first miscompare: [7:6] SRAM, [5:0] address
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, clock-gate test enable
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in/out
     - 4 each
     - slice scan chains (outputs tied low in the RTL)

6.1 Every slice port except ``clk`` is driven by a flop or lands on a flop
inside the slice; no combinational path crosses the partition edge
(plan 1).

6.2 ``ctl_lane`` is constant per instance; ``ctl_desc_*`` hold their value
while ``ctl_desc_valid`` is low (the top changes them only with it).

6.3 Slice port budgets (the project's own; the slice's sign-off
configuration holds them). By 6.1 a crossing path inside the slice is one
flop's clock-to-output (about 90 ps at SS for SDFHx1, derated) or setup time
(about 30 ps), the slice's port buffer and a short wire: about 150-250 ps.
The rest of the cycle goes to the top, where the long wires are:

- ``ctl_*``, ``rst_n``, ``scan_en``, ``scan_in`` in; ``sub_*``, ``bist_*``
  out: 900 ps outside the slice, leaving
  1,250 - 35 - 900 = 315 ps inside (margin 65-165 ps over the 150-250 ps
  above). The top's part runs up to about 420 um of spine (slice 0 to the
  east end, 13.4), about 650-750 ps at SS with repeaters and the column
  select: margin 150-250 ps.
- ``lane_*``: 600 ps outside, the top's 500 ps lane budget (2.3) plus about
  100 ps for its port buffer and the 6 um edge wire between the die edge and
  the slice's lane edge (13.1); 615 ps inside.
- ``scan_out`` out (functional mode): 1,040 ps outside, the top's 680 ps for
  ``scan_out`` (2.3) plus 360 ps for the top's wire from the farthest slice
  to the west edge (293 ps at SS from ``u_slice_7`` to ``scan_out[28]``,
  pass C) and for the flat reading over the hierarchy, whose mean arrival
  counts every flop (the own checks, record 037, read -15.8 ps there with
  900 ps); 175 ps inside, which the chain's last flop, next to the pin,
  meets with a faster flop and port buffer.
- Hold: the slice's flow repairs the ``lane_*`` inputs with 30 ps more
  margin than its other paths, for the flat reading at the top (record 037:
  -13.2 ps in shift mode at FF on ``lane_data`` into ``u_slice_4``); the
  SDCs keep 0 ps.
- ``shift``: 40% of 10 ns outside, every port, as at the top. Hold: 0 ps
  outside.

Both levels' SDCs count these budgets from the mean clock arrival at the
level's registers, taken at each corner (2.3): the slice's internal share is
timed from its own registers' mean arrival, not from the ``clk`` pin.

Measured, first placed top (RTL of commit 81c7646, SS, placement
parasitics): 377 ps from a ``sub_data`` pin to its column port register
(slack 507.6 ps); slack 295.4 ps into ``ctl_*`` pins and 317.1 ps into
``lane_*`` pins. A slice port path in the top that needs more than its share
moves the split, and this subsection with it.

7. Slice-top protocol
=====================

7.1 Descriptors. The top's ``seq`` broadcasts each accepted store's
descriptor to all eight slices in one cycle. Before it, ``ctl_wake`` has been
high for at least 2 cycles. A slice holds at most two descriptors; the top
never sends a third while two are held (8.1).

7.2 Address channel (C2: addresses ahead of staging reads). For each of its
slots in order, across stores in order, the slice computes the address once
the slot is staged (5.6), and sends one entry (``sub_avalid`` for one cycle
with line, offset and store parity). It may have at most A = 3 entries sent
and not yet granted; each ``ctl_grant`` returns one. The top holds the
entries in a 3-entry queue per slice (a landing register and two entries).

7.3 Grant. ``ctl_grant`` high in cycle g tells the slice to read its oldest
sent and ungranted slot. The slice registers it; cycle g + 1 is that
segment's cycle 0, its first staging read (read A). The top grants a slice
at most every second cycle.

7.4 Sub-line word. The segment's packed word is on ``sub_valid`` /
``sub_data`` in cycle 4 exactly (section 9). There is no hold and no
``taken``: the top has planned where every word goes (8.3), so nothing can
be lost or overtaken (DR-1 and DR-2, C1).

7.5 BIST. ``ctl_bist_start`` starts the slice's March C- (section 11);
``bist_done`` rises and stays high with ``bist_pass`` and
``bist_fail_info`` until the next start or reset.

8. Top units
============

8.1 ``seq``: accepts the store at the buffer's head (3.2) in the first
cycle in which fewer than two stores are open and ``ctl_wake`` is high in
that cycle and the one before (``ctl_wake``: high in the cycle after one
with a store open, a store waiting at the head, or ``bist_ctl`` busy with a
BIST, 11.1); a store is open from its acceptance until its last line write
has left (so a slice, which frees a descriptor after its last read, always
has room for the next). It sends the descriptor (7.1) and gives
``merge_plan`` each store's kind, NF, EEW and VL in order.

8.2 ``merge`` plan stage (``merge_plan``, the one-cycle open-line loop of
Risks): each cycle it looks at the next in-order elements e, e+1, ...
e+P-1 of the oldest store with grants left (P = MERGE_PORTS), each the head
of its slice's address queue, and takes the longest prefix such that:

- every taken element's entry is present and its slice was not granted in
  the previous cycle;
- the taken elements and the open line cause at most one line issue this
  cycle, and an issue has an available credit (4.2);
- no element of another store is taken with them.

For the taken prefix it merges by line address against the open line: an
element on the open line merges; an element on another line issues the open
line and opens its own; a crossing element merges its low part, issues that
line and opens L+1 with its high part. The open line is issued, without
waiting, in a cycle in which nothing taken merges into it (the next in-order
element absent, on another line or of another store), and at the latest in
the cycle in which its oldest segment has waited 3 plan cycles (the age
limit, DR-9): elements taken in that cycle on the open line merge into it
before it is issued, and an aged open line counts as an issue, so without a
credit nothing is taken. The age flag is registered a cycle ahead. It sends
``ctl_grant`` to each taken element's slice (a registered output) and a plan
record down a fixed pipeline to the column selects and the data stage.

8.3 ``steer`` (column selects): columns k = 0-3 join slices k and k + 4. A
set of at most P consecutive elements of one store sits in distinct columns,
so each column carries at most one word a cycle. The plan record selects, at
cycle 4, slice k or k + 4 into column k's port register.

8.4 ``merge`` data stage (``merge_data``, cycle 5): masks are formed from
offset and size; per byte the last taken element that writes it wins
(element order), over the open line's byte. It forms the issued line (to
``lw_out``) and the new open line exactly as the plan record says, so the
address loop and the data loop always agree.

8.5 ``lw_out``: the line-write register; ``lw_valid`` in cycle 6 for a line
issued with a segment taken in the same plan cycle. Line writes leave in
plan order, so bytes keep element order (per-byte write order).

8.6 ``uop_buf``: the micro-op buffer (3.2). ``uop_dec``: decode and
execution of the buffer's head, registers (section 4), ``st_*``.
``bist_ctl``: BIST barrier and results (section 11). ``clk_rst``: root clock
mux (kit cells; select ``scan_mode``), root clock gate, reset pipeline (2
flops after the landing flop; section 10).

8.7 Parameter ``MERGE_PORTS`` (2-4, R3), read back in CAP. The bench reads
it there.

8.8 Size of the top (R3; DR-11). The requirements estimate 16,000 cells for
the top. The planned size is corrected to about 35,000 cells at first
synthesis: 34,865 at MERGE_PORTS = 4, 34,647 at 2 and 34,490 at 3 (Yosys,
RVT and LVT at SS, flat, slices as black boxes; the results, 1). The cause
is the structure, not the merge ports: the four 512-bit column port
registers (2,048 flops), the open line and line-write registers (about
1,200), the eight address queues (1,176) and the plan-record pipeline set the
size at any MERGE_PORTS, so the requirements' premise that the merge ports
move the size most does not hold here, and MERGE_PORTS = 4 stands (R1 and
R3: contiguous throughput in proportion). The block then counts 221,593
cells at synthesis (2.6% over the requirements' 216,000) and 236,362 as placed (9.4%
over). With the micro-op buffer (3.2, RTL of commit 6529632) the top counts
35,548 cells at synthesis, 6,260 of them flops (pass C: flow commit 0d26a30,
THREADS 8, 1_synth, MERGE_PORTS = 4; the count includes the eight
``ssu_slice`` instances): 939 cells and 118 flops more than the flow's
synthesis of the RTL of commit 10564a1 (34,609 cells, 6,142 flops;
interface, 4.1 h), the flops all in the ungated domain (10.8). The block
then counts 8 x 23,341 + 35,548 = 222,276 cells at synthesis, 2.9% over
216,000. The locked sign-off ceiling names 32,000 logic cells planned and
48,000 at most for the top; pass A's routed top has 32,099 logic cells
(buffers and ties aside). The slice's estimate holds: 23,341 cells at
synthesis against 25,000.

9. Pipeline (Risks: 9 cycles from a segment's first staging read to its line write at the port)
===============================================================================================

.. list-table::
   :header-rows: 1
   :widths: 8 20 72

   * - cycle
     - where
     - work
   * - -2
     - top, east end
     - ``merge_plan`` takes the element; ``ctl_grant`` register
   * - -1
     - spine to slice
     - grant wire; slice grant register
   * - 0
     - slice
     - staging read A (fields 0-3, SRAMs 0-3)
   * - 1
     - slice
     - staging read B (fields 4-7); read A data selected by slot and
       registered
   * - 2
     - slice
     - read B data selected; field assembly by EEW and NF; registered
   * - 3
     - slice
     - rotate by offset; ``sub_data`` register at the slice edge
   * - 4
     - spine to east end
     - column select, wire east, column port register; masks
   * - 5
     - east end
     - byte merge into issued and open line (``merge_data``)
   * - 6
     - east end
     - ``lw_*`` valid (lw register loaded at the end of cycle 5)

9.1 Latency 6 cycles for a segment whose line issues in the plan cycle that
takes it, 7 with the line issued on the next cycle, 9 at the age limit. With
no credit stall it is never more than 9. The figure PM_LAT_MAX measures it in
the design (timestamp at cycle 0 carried with the plan record, compared with
a cycle count when the line is on ``lw_*``), and the bench reads it.

9.2 Throughput: a slice is granted every second cycle and eight slices give 4
segments a cycle; ``merge_plan`` takes up to P a cycle and issues one line a
cycle. A 256-element, 4 x 32-bit line-aligned contiguous store takes 64 plan
cycles plus latency (R1), a misaligned one 65 lines, and a fully scattered
one 256 plus latency.

10. Clocks, reset, gating
=========================

10.1 Root clock: ``clk_root = scan_mode ? scan_clk : clk``, kit cells in
``clk_rst`` (10.7). In ``func`` mode ``scan_mode`` = 0, ``scan_en`` = 0; in
``shift`` mode both are 1 (plan 1).

10.2 Reset: ``rst_n`` lands on a flop; a 2-flop pipeline gives the internal
reset to top units and to each slice's ``rst_n``, which the slice registers
again. All resets are synchronous. Reset edge n is the n-th rising edge of
``clk`` counted from the first one that samples ``rst_n`` low (reset edge
1); every count of reset edges in the project's documents is this one. The top's flops are reset at reset edge 4,
those behind a closed datapath gate at reset edge 5 (the gate's enable is a
flop, 10.3, that the reset force, 10.4, sets at reset edge 4; the gate
closes only with ``lw_valid`` at 0, 10.6). The slices' flops are reset at
reset edge 5. ``rst_n`` is held low for at least 5 cycles, so that reset
edge 5, which resets the slices' ``lane_ready`` flops, samples it low; reset
edges 1 to 5 then all sample ``rst_n`` low. Timing at the ports:
``lw_valid``, ``st_valid`` and ``uop_ready`` are 0 from reset edge 4 and
``lane_ready`` from reset edge 5, and they stay 0 while ``rst_n`` is low. A
line write or status word after reset edges 1-3 may still leave. Release:
10.11.

10.3 Root gates (R9, plan 4). Slice: one kit ICG at the slice's clock entry;
enable = ``ctl_wake`` (registered) or registered ``lane_valid`` or
``lane_ready`` or slice busy (a descriptor held, entries or reads
outstanding, BIST running) or the reset force, through the registered
gate-enable flop. Top: one gate for the datapath (address queues,
``merge_plan`` pipeline, column selects, port registers, ``merge_data``,
``lw_out``); enable = a store open, or a store at the micro-op buffer's head
not yet accepted by ``seq``, or the pipeline not empty, or ``lw_valid``, or
the reset force (``dp_busy`` in ``ssu_top``). Ungated: ``uop_buf``, ``uop_dec``, configuration and
status, ``seq`` control, the credit counter and its input flop,
``bist_ctl``, gate enables, each slice's ``lane_ready``, wake and reset
flops.

Figures the bench checks (the clock-gate rules of ``tb/ssu_gate_pkg.sv``,
judged at the kit ICG cells at every rising edge by the extra bench
``ssu_gate_tb`` on the bench's runs; edges counted as in 10.2, values as
sampled at the edge). This section names the enables' terms but no figure
for how soon a gate closes or opens; the rules hold each gate to the
tightest figure that its enable flop and registered terms give. Slice
(``ssu_slice`` ports; ``rst_n`` is the slice's, the top's internal reset):

- S-C: the root is closed at every edge whose 2 edges before it sampled
  ``ctl_wake`` and ``lane_valid`` low, from the 4th edge after the first
  edge that samples ``rst_n`` high;
- S-W: the root is open 2 edges after an edge that samples ``ctl_wake`` or
  ``lane_valid`` high outside the reset force (10.4);
- S-O: the root is open at every edge with ``ctl_desc_valid``,
  ``ctl_bist_start``, ``ctl_grant``, ``lane_ready``, ``sub_valid`` or
  ``sub_avalid`` high;
- S-B: outside the reset force, a bank is open only at the edge after an
  accepted index beat (tag 8), at most one at a time, and exactly one when
  the beat was taken.

Top (``ssu_top`` ports):

- T-C: the datapath gate is closed at every edge whose edge before it saw
  ``lw_valid`` low and every store given on ``uop_*`` complete (its last
  line write seen), from the 6th edge after the first edge that samples
  ``rst_n`` high;
- T-O: the datapath gate is open at every edge with ``lw_valid``, or any
  slice's ``sub_avalid``, ``sub_valid``, ``ctl_grant`` or
  ``ctl_desc_valid``, high, and at every edge from a store's descriptor to
  its last line write.

S-T and T-T: every gate's test enable equals ``scan_en`` (10.5). All rules
run in the RTL runs and in the slice's mutants check. In the top's mutants
check the top is flattened, so the slice rules and the slice-port terms of
T-O do not run; in a gate-level netlist the ICG cells are not seen and the
bench's summary says which gates were checked.

10.4 Reset force (DR-3): while the internal reset is asserted and for 2
cycles after, every root and bank enable is 1. In the slice the 2 cycles
after are part of the slice's internal reset: its gated flops are held in
reset for them too (10.11).

Figures the bench checks (``tb/ssu_gate_pkg.sv``, as in 10.3):

- S-F: a slice's root and both banks are open at every edge after one that
  samples the slice's ``rst_n`` low, and at the 2 edges after the first
  edge that samples it high;
- T-F: the top's datapath gate is open at every edge from reset edge 5
  (10.2) up to release edge 6 (10.11): the landing flop and the 2-flop
  pipeline, the 2 cycles of force and the enable flop.

10.5 Every ICG's test enable is ``scan_en`` (plan 4).

10.6 No output changes while its domain is gated: a gate closes only once its
``lw_valid``, ``sub_valid``, ``sub_avalid`` and ``lane_ready`` are 0.

10.7 Root clock cells. ASAP7 has no clock-mux cell: the mux is an INVx2
(``~scan_mode``) and an AO22x2 giving ``(scan_clk & scan_mode) |
(clk & ~scan_mode)``, instantiated by name so that synthesis keeps them.
``scan_mode`` is static in each mode, so the select never switches under a
running clock. The flow fixes both cells in the first row beside the ``clk``
pin on the west edge, followed by a BUFx12 that drives the root net: left to
the placer the mux sat mid-spine and the tree's latency was 1,275 ps at SS
(scratch run of the flow's development, RTL of commit 346497e).

10.8 Clock domains and gates. Top: one root gate (``u_clk_rst.u_dp_icg``,
kit ICG) gates 5,651 of the top's 6,260 flops; the 609 ungated flops are the
micro-op buffer and the other west-end units, the credit counter and its
input flop, the reset pipeline and the gate enable. Counts of pass C
(3_place, flow commit 0d26a30, RTL of commit 6529632): 6,260 flops in the
stage summary; the scan chain trace puts 5,651 behind
``u_clk_rst.u_dp_icg`` (chains 32-38) and 609 in the ungated chain 39, so
ungated = 6,260 - 5,651 = 609. Against pass A (6,142 flops, 491 ungated)
the buffer adds 118 ungated flops: ``uop_buf``'s 235 (entries A and B,
2 x 116, and ``a_v_q``, ``b_v_q``, ``ready_q``) and ``uop_dec``'s ``exe_q``,
less the 118 of pass A's entry register in ``uop_dec`` (116 data,
``ent_v_q``, ``ready_q``). As built, the root gate has a clone at each of
the six other trunk nodes (10.9 d): 7 clock gates in the top at 4_cts
(pass C), the RTL's instance at E gating 5,289 flops and each clone 19 to
90 (the flow's 4_cts log, loads by trunk node).
Slice: one root ICG at the ``clk`` entry, two bank ICGs
below it (the two halves of the index buffer, enable "a write to this half"
or the reset force); seven ungated flops (the reset landing flop, the 2-bit
force counter, the ``ctl_wake`` landing flop, the registered
``lane_valid``, the gate-enable flop and ``lane_ready``). The staging SRAMs'
clock pins are behind the root ICG. The slices' ``clk`` pins are fed from
the ungated root ``clk_root``.

10.9 Clock tree structure. The flow builds it from the placed database and
finds every object by query (the flow's clock files of each level).

Slice (built once, published with its views):

- the root ICG and the two bank ICGs are upsized to ICGx4 before the tree
  (the RTL's ICGx1 drove the tree's root at 86 ps of slew);
- the tree is built below the root ICG by the tree builder: BUFx16f at its
  root, BUFx8 to BUFx16f below, leaf clusters of at most 30 sinks within
  60 um; the few ungated flops are balanced to it;
- the staging SRAMs' clock pins are held off the tree while it is built and
  then driven by a BUFx12 of their own, a sibling of the nearest leaf buffer
  behind the same gate; clock wires on M4 and above;
- published insertion delay: the Liberty view's clock tree path at the
  ``clk`` pin, 254-321 ps at SS (rising edge, minimum to maximum; views of
  the slice's final database at commit 7f21fba).

Top, a centre-fed tree along the spine:

a. Root: the ``clk`` pin on the west edge, the root mux and a BUFx12 beside
   it (10.7).
b. Trunk: BUFx16f repeaters at most 80 um apart on the spine's centre line,
   from the root buffer to the point C midway between the first and the last
   column's slice ``clk`` pins, and on to the point E at the centre of the
   east end's clock sinks.
c. Slice tree: from C, a BUFx16f at C, then one at the midpoint of columns
   0 and 1 and one at the midpoint of columns 2 and 3, then one tap a column
   on the centre line; each tap drives the
   column's two slice ``clk`` pins, which face the spine 50 um to the north
   and to the south. Every slice pin sees the same cells and the same length
   of wire from C.
d. Subtrees: every other clock sink of the top belongs to the nearest trunk
   node (the east end's sinks to E). At each node the datapath gate's loads
   there are behind a copy of the root gate (ICGx4: the RTL's instance at E,
   clones at the other nodes, each with the same enable and test enable), and
   the ungated loads behind a buffer; each subtree's root sits at the centre
   of its sinks, and the tree builder grows the subtree below it as in the
   slice.
e. Balance: at SS on placement parasitics, the middle of each subtree's
   arrivals, and the slices' flops (the arrival at the ``clk`` pins plus the
   middle of the published clock tree path), are brought to one target, the
   latest of them, by chains of BUFx12 delay buffers ahead of each subtree's
   root and ahead of the slice tree's root. Rounds repeat with each chain's
   measured delay until every group lies within half a buffer (about 15 ps)
   of the target.
f. Leaf trim: after the balance, every leaf net of the builder (a buffer
   that drives flops and no buffer or gate; the builder's dummy loads do
   not count) and the slice tree are brought to T, the latest leaf without
   a chain, at SS on placement parasitics. A leaf more than 12 ps early
   gets a chain of buffers ahead of its driver; the chain's length and
   masters (BUFx2 to BUFx12, 28-42 ps each at SS with a light load) are
   chosen for the gap. Each of up to six rounds estimates every wire again
   and sets every chain from one reading, since a chain's input load moves
   its siblings. A leaf less than half a BUFx12 early (about 18 ps) keeps no
   chain. The subtree balance (e) alone left the leaves' middles 51 ps apart
   at placement and 109.9 ps of core-clock skew over the hierarchy at SS on
   the release build of commit df85e2a (the results, 10).
g. Clock window, on the routed database (stage 7_eco, before its repairs;
   the top's clock ECO file). The balance (e) and the trim (f) set the
   top's late (derated) arrivals against the slices' published insertion
   delay, which is nominal; routed, the slices' sinks came late against the
   top's: 118.2 ps at SS and 104.1 ps at FF over every clock pin (10.10;
   run of d5db0f0, record 053 m). The step reads every sink's latency as
   the flat check does (midway between early and late, at SS and at FF):
   the top's clock pins as they stand, and each slice as its ``clk`` pin
   plus the view's clock tree path, moved by what the flat check read
   beyond the view in that run (latest sink +15.7 ps at SS, +7.5 ps at FF;
   earliest +27.2 ps and +13.1 ps). Every leaf net of the top (a buffer
   that drives registers only) with a sink earlier than the latest sink
   less 88 ps, at either corner, gets a pad buffer ahead of its driver
   (BUFx6f to BUFx4, 21-32 ps at SS), the one whose delay covers the gap
   while the leaf's latest sink stays 4 ps inside the window, for up to
   three rounds. The 12 ps under the limit are for the new nets' wires
   and the later repairs. Shortening the slice tree's chain instead (the
   slices about 40 ps earlier at SS) left ``lane_valid`` into the slices
   29 ps short of setup.

The same tree carries ``scan_clk`` in mode ``shift`` (10.7); every gate is
open there (``scan_en`` = 1).

Pass A's top tree (superseded): a 9-level H-tree of BUFx12 under the
datapath gate moved to the centre of its sinks, mean latency 959 ps at SS;
229 address-queue landing flops hung on leaf buffers up to 320 um from their
branch, and the slices' flops arrived about 100 ps before the top's
(the results, 6 and 7).

Order of the steps at the top (the top's clock file, stage 4_cts)::

  clk pin -> root mux -> BUFx12 (floorplan)
    -> trunk along the spine's centre line, a repeater every 80 um, to the
       centre point C (midway between the first and last column's slice
       clk pins)
       C: slice tree root -> one buffer for the west pair of columns, one
                             for the east pair -> a tap at each column on
                             the centre line -> both slices' clk pins
          spine subtrees  -> a clone of each root gate for its spine flops;
                             a buffer for the spine's and the west end's
                             ungated flops
    -> trunk on east to the point E (centre of the east end's flops)
       E: east subtrees   -> the root gate for the east end's flops; a
                             buffer for the east end's ungated flops

The tree builder grows each subtree; the trunk and the slice tree stay as
placed. The balance (e) then pads each subtree's root and the slice tree's
root with delay buffers, so that the middle of every group's arrivals, the
slices' flops included (their published insertion delay: the view's clock
tree paths), meets one target; the leaf trim (f) follows.

10.10 Insertion delay and skew budget over the hierarchy. The limit is the
core-clock skew over every register clock pin of the hierarchy (flip-flops,
lockup latches and the staging SRAMs' clock pins, ``rclk`` and ``wclk``), at
most 100 ps (Exit; DR-14), in ``func`` mode at SS and FF, measured by the
flat timing check (each pin's latency taken midway between its early and
late arrival). It splits in two parts:

- the slice's own spread S over its sinks, fixed when the slice is
  hardened and the same in all eight instances;
- the top's window: the arrival at each slice's ``clk`` pin plus the
  slice's insertion delay, and the arrival at each of the top's own clock
  pins, all within 100 - S.

Allocation at SS (review CK-1): S at most 55 ps; the 4_cts balance's
step, 15 ps either side of its target; the spread of any top subtree, at
most 45 ps; the rest, margin for routing and for the FF corner. The top's
tree is balanced at 4_cts to the middle of the clock tree path that the
slice's views publish (10.9 e, f), and set on the routed database by the
clock window (10.9 g), which reads the sinks as the flat check does.

The block's insertion delay is the mean arrival at its registers from the
``clk`` pin; the I/O budgets of 2.3 count from it. Figures of the run of
commit 6a05ad8 (record 054; own extraction, 7_eco of both levels):

- the top's mean clock latency 807.0 ps at SS and 463.3 ps at FF (its
  7_eco report); the slice's own, from its ``clk`` pin, 384.7 and 197.0
  ps; the slice's views publish a clock tree path of 254.3-319.5 ps at SS
  and 141.0-176.7 ps at FF (rising edge, minimum to maximum);
- flat check at SS: the top's clock pins 791.9-826.2 ps, the slices'
  sinks 798.6-879.2 ps, S 48.4 ps (flip-flops to SRAM clock pins, worst
  of eight); skew 87.4 ps. At FF: 421.1-478.8 ps and 454.2-508.2 ps, S
  26.8 ps; skew 87.1 ps.

The slice's ungated flops are few and beside its root (DR-14); the top's
609 ungated flops (10.8) belong to the trunk node nearest them (10.9 d).

10.11 Reset release. Release edge n is the n-th rising edge of ``clk``
counted from the first one that samples ``rst_n`` high (release edge 1;
``rst_n`` is high from cycle c, the cycle that edge ends). The internal
reset (active low) is released after release edge 3; the top's flops work
from release edge 4, and ``uop_ready`` is high from cycle c + 4, the
micro-op buffer empty then (3.2), so a micro-op offered earlier waits
(interface, 10.7). Each slice registers the internal reset at release edge
4 and holds its gated flops in reset for 2 cycles more (10.4): they work
from release edge 7. The top's datapath gate passes every edge up to
release edge 6 (reset force) and follows its registered busy term after
it. A store taken on ``uop_*`` in cycle c + 4 (at the head in c + 5,
accepted by ``seq`` in c + 7) sends its descriptor after 2 cycles of
``ctl_wake`` (7.1), in the cycle after release edge 8, which each slice
captures at release edge 9, after its own reset.

11. Memory BIST (R5, DR-8)
==========================

11.1 BIST_START is a barrier: it waits at the buffer's head until no store
is open (3.2); then ``ctl_wake`` and ``ctl_bist_start`` go to every slice;
lanes stay not-ready (no descriptor is held); it leaves the buffer in the
cycle after ``bist_ctl`` reports that every slice is done (11.3). Until
then the micro-op behind it waits in the buffer and later ones on
``uop_*`` (``uop_ready`` low while two are held).
Each slice's staging state is cleared when its BIST ends.

11.2 Each slice's ``mbist`` runs March C- on its four SRAMs at once, writing
by the write port and reading by the read port: up(w0); up(r0,w1);
up(r1,w0); down(r0,w1); down(r1,w0); up(r0), with the data background
0x5555...5 for "0" and its complement for "1". A miscompare sets fail and
records the first failing SRAM and address.

11.3 BIST_RESULT gathers the slices' results (section 4); STATUS.bist_done
and bist_pass summarise. Duration: BIST_START leaves the buffer exactly
650 cycles after the cycle in which the BIST can start. That is the cycle
before it is at the head (the accepting cycle, for a BIST_START taken into
an empty buffer), or, with stores open then, the cycle of their last line
write on ``lw_*`` (8.1). Counted from that cycle: the request in cycle 1,
``bist_ctl``'s wake state from cycle 2 and the 2-cycle wake lead (7.1) put
``ctl_bist_start`` in cycle 5; each slice runs March C- in cycles 7-646
(10 x 64 operations, one a cycle); the last compare is in cycle 647,
``bist_done`` rises in cycle 648 and lands in the top in cycle 649, where
``bist_ctl`` reports the end; BIST_START leaves in cycle 650. The micro-op
behind it executes in cycle 651 (a CFG_READ there returns ``st_valid`` in
cycle 652). ``uop_ready``, if low, is high again in cycle 651. A store
right behind it is at the head in cycle 651 and is accepted by ``seq`` in
cycle 653: ``ctl_wake`` is low in cycle 651, since in cycle 650 no store is
open, none waits at the head and ``bist_ctl`` is idle (8.1); a CFG_READ
right behind that store returns ``st_valid`` in cycle 656. A store right
behind a CREDIT_DEPTH write is likewise accepted 2 cycles after it reaches
the head (4 cycles after the write executes).

11.4 The staging SRAM model reads a stuck-at fault from a package variable
that the bench sets (slice, SRAM, address, bit, value); with none set it
behaves as the macro.

11.5 BIST runs in ``func`` mode at the core clock, started by a
configuration packet (R5); its verdict is judged by simulation of the final
netlist, passing on good SRAMs and failing on the model with an injected
stuck-at bit (plan 4). The integration guide, 8, gives the packet sequence.

12. Scan
========

12.1 Full scan: every flop becomes a scan flop (no asynchronous resets
exist). Chains of at most about 1,000 flops: four per slice on its own
``scan_in``/``scan_out``, eight in the top. Lockup latches where a chain
crosses between clock-gate domains. No chain ends on a synchroniser. A
chain ends on a flop within 200 um of its ``scan_out`` port where its
domain has one: ``scan_out`` is timed in ``func`` against the 680 ps
budget (2.3), which leaves about 425 ps of wire after the flop's
clock-to-output at SS, about 450 um; the top's east-end chains otherwise
end 510-540 um from their west-edge ports (record 047).

12.2 The RTL declares the scan ports; outputs are tied low until the flow
stitches the chains.

12.3 As stitched (release run of 3929f3e: chain headers of the flow's scan
chain trace on the top's 6_final; the slice's chains unchanged since pass
A): 40 chains, 29,876 flops. Each slice: chains 0-2 of 736 flops, chain 3
of 744 flops with one lockup latch (DLLx1, transparent while its clock is
low) where it crosses from the root-gated flops to the ungated ones. Top
(``scan_in[39:32]``): one chain of 801 (``scan_in[32]``), four of 808
(33, 34, 36, 37), two of 809 (35, 38) and one of 609 (the ungated domain,
``scan_in[39]``), no lockup latch; 8 x 2,952 + 6,260 = 29,876. The chain
ends of 12.1 moved flops between the top's gated chains (pass C: five of
807, two of 808). Pass A's chain 39 held 491 flops (29,758 in all); the
118 more are the micro-op buffer's (10.8). No chain crosses between slice
and top, since each slice's
chains have their own ports. ASAP7's SDFH has QN only, so each flop inverts the
shifted bit; a chain of odd length inverts from ``scan_in`` to
``scan_out``. Chain order and inversions are written with the final
database (the integration guide, 7).

13. Floorplan
=============

13.1 Outline about 2:1. South row slices 0-3 (R0), north row 4-7 mirrored
about x (MX), lane pins facing the die edges, with 6 um of top rows between
each row of slices and its die edge (the lane port buffers). Channels
between slices at most 12 um (Exit). Spine between rows: ``uop_buf``,
``uop_dec``, ``seq``, configuration and ``bist_ctl`` at its west end;
column selects at each column; east end full height: address queues,
``merge_plan``, port registers, ``merge_data``, ``lw_out``, credit
counter.

13.2 Slice: 54% utilisation at RTL freeze (Exit), four SRAMs along the lane
edge, ``ctl_*``, ``sub_*``, ``bist_*`` pins on the spine-facing edge, lane
pins on the lane edge.

13.3 Layers: slices M1-M6, top M1-M7, M8 and M9 power only (R7). One grid
from M9 bumps (50 um pitch, VDD and VSS alternating) to the rails (R8,
plan 6; section 15).

13.4 Outline, derived. Width = west strip 6 um + 4 slice widths + 3 channels
of 8 um + east gap 20 um + east end 48 um; height = 2 x 6 um edge rows + 2
slice heights + spine 100 um; width snapped up to 0.108 um, height to
0.54 um (the row pitch). With pass A's slice (100.656 x 77.760 um, 13.11)
that is 500.688 x 267.840 um, aspect 1.869, read against "about 2:1" (R7)
as 1.8-2.2 (margin 0.069 to the lower end). The core is inset 1.08 um. The
locked goal holds the die at or under 134,200 um2 (pass A 134,104 um2); the
closing build's smaller slice (13.11) shrinks the outline and lowers the
aspect, which this subsection then states again. A slice's ``sub_*`` pins
are up to about 420 um from the east end (slice 0).

13.5 Rows and columns. Slice k (0-3) at x = 6 + k (w_s + 8) um, y = 6 um,
R0; slice k + 4 at the same x, y = 6 + h_s + 100 um, MX (w_s, h_s: the
slice's width and height). Column k is slices k and k + 4, one above the
other across the spine. The top's rows are cut for 1 um around each slice
(halo).

13.6 Spine, 100 um, derived at its east mouth, where the buses of all four
columns enter the east end: 4 x 513 column wires (14.2), 8 x 50
address-channel wires and 8 grants, about 2,460 wires, horizontal on M4
(48 nm pitch, 20.8 tracks/um) and M6 (64 nm, 15.6 tracks/um); M2 is not
counted, since the spine's cell rows use it. At 100 um that is 3,645 tracks, about 3,415 after
the M6 straps of the mesh (15.1): 72% of the tracks, over the plan's 60%
(plan 5), which would need about 120 um. The spine is therefore set by the
top's global route, not by the rule: the plan's 90 um overflowed 8,087 times,
all at the mouth (flow of commit 7170fc2, DR-10); 100 um routes with no
overflow and no DRC marker (pass A), and the mouth reads 81% of its tracks
at placement in an 8 um window (the results, 3). 100 um also keeps the
outline within 1.8-2.2 (13.4).

13.7 East end and east gap. The east end is 48 um wide over the full core
height: with the east-end units in a 68 um region (the plan's estimate) the
placer packed them into its first 25-30 um at the target density; 48 um
holds them at about 50% and brings the east end 20 um nearer the west end.
Its placement region is 245 um tall about the die's centre line (a 160 um
region left buffers unlegalised). A 20 um gap separates the last slice
column from the east end, so that the column buses turn north and south
and enter the east end along its whole west side: at 8 um the turn and the
mouth shared one 25 um window of global-route cells. The gap is not a
channel between slices (R7 limits those).

13.8 Channels: 8 um between the slices of a row (plan 5), against 12 um at
most (Exit): margin 4 um. Measured 7.968-8.016 um (pass A, the results, 7).

13.9 Pins, sides and layers. Top: lane l's 70 pins on the south (l = 0-3)
or north (l = 4-7) edge over the middle 60% of slice l's width, on M5;
``lw_*`` on the east edge over the full height between the 6 um edge rows,
on M4; ``uop_*``, ``st_*``, ``scan_*``, ``clk``, ``scan_clk`` and ``rst_n``
on the west edge within the spine's height, on M4; no supply pins at the
edges (supply from the M9 bumps, 15.2). Slice: lane pins on the lane edge
between the two inner SRAMs; ``clk``, ``rst_n``, ``ctl_*``, ``sub_*``,
``bist_*`` and ``scan_*`` on the spine-facing edge; signal pins on M5,
supply pins the M6 straps (15.1).

13.10 Macros. The eight slices: R0 in the south row, MX in the north row
(13.5). The staging SRAMs (``fakeregfile_64x64``, 8.36 x 28.0 um): four in
each slice, along the lane edge, flush with the core's south edge in slice
coordinates; the west pair mirrored (MY) and the east pair as drawn (R0), so
that the pins (the macro's west edge as drawn) face the slice centre; a
12 um cell channel in front of the outer SRAMs' pins (room for about five
hold buffers an input); a 2 um halo for the grid's connections.

13.11 Slice outline, derived. Core area = (synthesised cell area x growth +
SRAM area) / 0.54, at width over height 1.30 (the plan's 96 x 74 um shape,
which keeps the top near 2:1 around a tall spine), inset 1.08 um (4 rows and
20 sites for pin access). For the closing build the growth counts the taps
only, since Exit counts 54% at RTL freeze, at floorplan: 1.3% of the cell
area. Pass A used a growth of 1.055 (for repair buffers too) and read 52.4% at floorplan and 56.5%
routed, at 100.656 x 77.760 um (die 7,827 um2). The closing build's slice
lies in the locked band of 7,480-7,660 um2 of die (about 53.6-54.9% at
floorplan).

14. Differences from the plan, and why
======================================

14.1 Slice flow control: the plan's held word with a registered ``taken``
gives one word every 3 cycles a slice (C1), and slices reading ahead of the
merge break the 9-cycle latency on scattered stores (C2). Here the top
grants staging reads in element order from addresses sent ahead (7.2, 7.3),
and the datapath after the grant has fixed timing. The slice's 2-entry
output queue and the top's ``taken`` are therefore not built; the address
queue (3 entries of 49 bits a slice) stands in their place.

14.2 The sub-line word carries data only. The top has each segment's offset
and size from the address channel and the descriptor, so it forms masks and
splits crossing words itself (C5: a 64-byte segment at offset 8 is split at
8, not guessed from the mask). The column buses narrow from about 630 to 513
wires (DR-10).

14.3 Credits count writes outstanding, not credits left (C3, 4.2).

14.4 Staging buffers are chosen per store with regions, so a store overlaps
the one before only when both fit (C4, 5.5).

14.5 Floorplan: the spine is 100 um, not the plan's estimated 90 um (13.6,
DR-10); the east end is 48 um wide, not 68 um (13.7); a 20 um gap between
the last slice column and the east end is new (13.7).

14.6 The top's planned size is about 35,000 cells, not 16,000 (8.8, DR-11).

14.7 Scan: the plan puts lockup latches where a chain crosses between slice
and top; here no chain crosses the partition edge (each slice's chains have
their own ports), and the lockup latches sit where a chain crosses between
clock-gate domains inside a slice (12.3).

14.8 Micro-op port: a registered two-entry buffer (3.2). The plan holds
``uop_ready`` low from a barrier on (plan 2, ``bist_ctl``); here one more
micro-op is taken behind a waiting head before ``uop_ready`` falls, and the
barriers still execute only with no store open. Reason: on pass A the
worst setup paths of the top ran from ``uop_valid`` (680 ps budget, 2.3)
through the west end's decode and stall logic (the results, 6). With the
buffer the fan-in of the ``uop_ready`` flop is ``uop_valid``, the buffer
and one flop of ``uop_dec`` (2.2; interface, 4.1), and the port takes one
micro-op a cycle.

15. Power grid (R8, plan 6, DR-12)
==================================

15.1 One grid for slices and top, from the M9 bumps to the cell rails:

.. list-table::
   :header-rows: 1
   :widths: 10 54 36

   * - layer
     - straps
     - where
   * - M1, M2
     - cell rails on every row, 0.018 um
     - slices and top
   * - M5, M6
     - mesh at 5.4 um pitch: M5 0.12 um, M6 0.288 um straps in VDD/VSS
       pairs
     - slices and top; the slice's M6 straps are its supply pins; the
       top's stop 0.5 um from each slice (grid halo) and end on the first
       row's rails, 1.0-1.3 um from the slice's pins (pass C, runs/
       records 031-035)
   * - M7
     - vertical 0.544 um straps (M7's widest) in VDD/VSS pairs every
       10.8 um: 10% of M7's tracks, the rest left to the east end's fan-in
       (Risks)
     - the whole top; lands on the slices' M6 pins (V6 cuts 78 nm apart)
   * - M8
     - horizontal 2.0 um straps (M8's widest) in VDD/VSS pairs every
       6.0 um
     - the whole top
   * - M9
     - under each bump column a bundle of 5 straps of 2.0 um at 2.2 um
       spacing (18.8 um, over the 16 um pad), one net a bundle (V8 cuts
       114 nm apart)
     - the whole top

The SRAMs' M4 supply bars join the M5 mesh above them.

15.2 Bumps (R8): 50 um pitch from the die's origin, first bump at
(25, 25) um; columns alternate VDD and VSS in x, column 0 VDD; a bump every
50 um in y, so each M9 bundle below a column is one net. On pass A's outline
(13.4): 10 columns and 5 rows, 25 bumps a net. Sign-off source points: four
on each M9 strap under each pad, 20 a bump, 500 a net, read back from the
drawn grid by the script that draws it (flow/ssu_top/power_sources.toml,
generated). One point a bump would read about twice the drop (DR-12).

15.3 IR budget, derived. Exit: under 3% per rail at 1.25 x peak power;
static drop is linear in current, so 2.4% at peak. The top's drop at the
slice pins plus the slice's own drop stays at or under 2.4% at the peak
workload; the plan is 2.2% (top 1.8%, slice 0.4%), keeping 0.2% of margin.
M8 sizing by hand: each VDD column's current runs up to 50 um sideways on
M8, to the midpoint between two VDD columns 100 um apart; at 2.4 W/mm2 in the
slice rows (plan 6) and 8.4e-3 kohm/um for a 40 nm strap, 2.0 um pairs
every 6.0 um give about 0.7% (1.6 um pairs every 10.4 um gave 1.6%, over
the top's share). Pass A (the results, 7): 1.233% (top at the slice pins) +
0.352% (slice) = 1.585% for VDD at peak, 1.981% at 1.25 x peak; VSS 1.192%
and 1.489%.

15.4 SRAM power: 2 mW a staging SRAM (R8), 64 mW for the 32, added by
sign-off from the limits and by the project's power check. The project's
power view of the SRAM keeps the kit's timing arcs and drops its placeholder
internal power (about 1.35 pJ a clock edge) and leakage (DR-13).

15.5 Workloads (R8, R9): peak is the bench's window of back-to-back
contiguous four-field 32-bit stores with random data (PM_BUSY 100% over the
window); idle is the bench's window with the clock running and no
micro-ops. Standard-cell power at idle is at most 15% of peak (Exit). Pass
A: 76.76 mW at peak, 2.445 mW idle, 3.19% (TT, bench activity on the final
netlists; the results, 7).

16. Sizes and margins (summary)
===============================

Each figure is derived in the subsection named; this table only gathers
them.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - size
     - plan or limit
     - value
     - derived in
   * - top cells, first synthesis
     - 16,000 (R3)
     - about 35,000
     - 8.8
   * - slice utilisation at floorplan
     - 54% (Exit)
     - band 53.6-54.9%
     - 13.11
   * - outline, aspect
     - about 2:1 (R7)
     - 500.688 x 267.840 um, 1.869 (pass A)
     - 13.4
   * - spine
     - 90 um (plan 5)
     - 100 um
     - 13.6
   * - east end, east gap
     - 68 um (plan 5), none
     - 48 um, 20 um
     - 13.7
   * - channels between slices
     - at most 12 um (Exit)
     - 8 um
     - 13.8
   * - slice port budgets
     - project's own
     - 900 ps / 600 ps outside; ``scan_out`` 1,040 ps
     - 6.3
   * - core-clock skew over the hierarchy
     - at most 100 ps (Exit)
     - slice S + top window 100 - S
     - 10.10
   * - static IR drop at peak
     - 2.4% (Exit, linear)
     - 2.2% planned: top 1.8%, slice 0.4%
     - 15.3
   * - M8 straps
     - top's 1.8%
     - 2.0 um pairs every 6.0 um, about 0.7%
     - 15.3
