=========================
Astilbe-SSU: interface
=========================

Scope: every port of ``ssu_top`` and ``ssu_slice`` and every register that
software reads or writes, with what is seen at them cycle by cycle, and the
outcome wherever two requests meet on one address or resource. Sources: the
specification (cited by section), the RTL at commit 448e061 (``rtl/``, unit
names below), which differs from the RTL frozen at commit 10564a1 only by
the micro-op buffer ``uop_buf`` (commit 6529632; section 4), and the
reference model (cited "the model").
Where RTL, model and specification disagree, section 11 says so. Timing given
here is read from the RTL; the bench run that shows it is named where one
exists, and "read from the RTL only" says where none does.

1. Conventions
==============

1.1 Every port is synchronous to the rising edge of ``clk`` (in ``shift``
mode, of ``scan_clk``). "Cycle a" is a clock period; a signal "in cycle a"
is its value sampled at the edge that ends cycle a. A handshake happens in
the cycle in which valid and ready are both 1; nothing else is a transfer.
A sender may drop valid without a handshake: no unit keeps state on valid
alone, except the slice's registered ``lane_valid`` wake term (10.3 of the
specification), which only opens a clock gate.

1.2 "Reset edge n", "release edge n" and cycle c (``rst_n`` high from cycle
c after a reset) are as specification 10.2 and 10.11 count them.

1.3 Element, slot, lane, line and offset are as in specification 1.

2. Top ports (``ssu_top``)
==========================

Budgets count from the mean clock arrival at the block's registers
(specification 2.3). "Flop" means the port is driven by, or lands on, a flop
with at most the port buffer between.

.. list-table::
   :header-rows: 1
   :widths: 16 5 6 12 61

   * - port
     - dir
     - width
     - edge, budget
     - what is seen
   * - ``clk``
     - in
     - 1
     - west
     - core clock, 1.250 ns; must run during reset (all resets are
       synchronous)
   * - ``scan_clk``
     - in
     - 1
     - west
     - used only with ``scan_mode`` = 1; in ``func`` mode it may toggle or
       be held (the root mux's closed leg)
   * - ``rst_n``
     - in
     - 1
     - west, 680 ps
     - lands on a flop; held low for at least 5 cycles, so that reset
       edge 5, which resets the slices' ``lane_ready`` flops, samples it
       low (specification 10.2); outputs as in 10.6 and 10.7
   * - ``lane_valid[l]``
     - in
     - 8
     - S (0-3), N (4-7), 500 ps
     - lands on slice l's beat register with the handshake AND and on its
       ungated wake flop
   * - ``lane_ready[l]``
     - out
     - 8
     - S/N, 500 ps
     - slice l's ungated flop; 0 from reset edge 5 until a store is held
       (section 6); high only while a beat can be taken in that cycle
   * - ``lane_data[64l+63:64l]``, ``lane_tag[4l+3:4l]``
     - in
     - 512, 32
     - S/N, 500 ps
     - sampled only in a handshake cycle; tags 9-15 reserved (the beat is
       taken, dropped and sets the lane error)
   * - ``uop_valid``, ``uop_data``
     - in
     - 1, 128
     - west, 680 ps
     - ``uop_data`` sampled only in a handshake cycle; [127:116] not read
   * - ``uop_ready``
     - out
     - 1
     - west, 680 ps
     - flop; 0 from reset edge 4; timing: 4.1
   * - ``lw_valid``
     - out
     - 1
     - east, 560 ps
     - flop; one cycle a line write, in consecutive cycles when lines
       follow; 0 from reset edge 4; no back-pressure (credits, section 7)
   * - ``lw_data``, ``lw_mask``, ``lw_addr``
     - out
     - 512, 64, 48
     - east, 560 ps
     - flops, loaded every cycle: they hold meaning only with ``lw_valid``
       (in other cycles they show the line being built); with ``lw_valid``
       the mask is not 0 and bytes outside it are 0; ``lw_addr[5:0]`` is
       always 0
   * - ``lw_credit``
     - in
     - 1
     - east, 560 ps
     - lands on an ungated flop; 1 in a cycle returns one credit
   * - ``st_valid``
     - out
     - 1
     - west, 560 ps
     - flop; one cycle for each CFG_READ, in the cycle after it executes
       (specification 3.2; 4.1); never otherwise; 0 from reset edge 4
   * - ``st_data``
     - out
     - 32
     - west, 560 ps
     - flops, loaded only with a read and held until the next;
       ``st_data[31:27]`` always 0
   * - ``scan_mode``, ``scan_en``
     - in
     - 1, 1
     - west, 680 ps
     - static in each mode: ``func`` 0 and 0, ``shift`` 1 and 1
   * - ``scan_in``, ``scan_out``
     - in, out
     - 40, 40
     - west, 680 ps
     - chains as in specification 12.3; ``scan_out`` tied low in the RTL,
       driven by the chains' last flops once stitched

3. Slice ports (``ssu_slice``)
==============================

Each slice port is a flop at the slice's side (specification 6.1). The top's
side is named in the last column.

.. list-table::
   :header-rows: 1
   :widths: 22 5 55 18

   * - port
     - dir
     - what is seen
     - top side
   * - ``clk``
     - in
     - ``clk_root``, ungated; the slice gates it at its entry
     - root mux
   * - ``rst_n``
     - in
     - the internal reset; the slice lands it and holds its gated flops
       2 cycles longer (specification 10.11)
     - reset pipeline
   * - ``ctl_lane``
     - in
     - tied 0-7; registered while the slice is in reset
     - constant
   * - ``ctl_wake``
     - in
     - a flop: high in the cycle after one with a store open, a store at
       the head of the micro-op buffer not yet accepted by ``seq``, or
       ``bist_ctl`` out of idle (from the cycle after BIST_START's request
       to the BIST's end); high at least 2 cycles before any
       ``ctl_desc_valid`` or ``ctl_bist_start``
     - ``seq``
   * - ``ctl_desc_valid``, ``ctl_desc_*``
     - in
     - one-cycle strobe with the descriptor; the fields change only with
       the strobe; never a third descriptor while two are held
     - ``seq``
   * - ``ctl_grant``
     - in
     - one cycle a grant, never in two consecutive cycles; cycle g + 1 is
       the segment's cycle 0; only with an entry sent and not granted
     - ``merge_plan``
   * - ``ctl_bist_start``
     - in
     - one cycle; only with no store held
     - ``bist_ctl``
   * - ``sub_avalid``, ``sub_aline``, ``sub_aoff``, ``sub_aid``
     - out
     - one cycle an entry, at most one a cycle, slots in order across
       stores; at most 3 entries sent and not granted; an entry is sent 2
       cycles after its slot is picked, which needs the slot staged (pick,
       add, send)
     - ``addr_q`` landing register
   * - ``sub_valid``, ``sub_data``
     - out
     - ``sub_valid`` exactly in cycle 4 of a granted segment (cycle g + 5),
       one cycle; ``sub_data`` holds between segments
     - ``steer`` port register
   * - ``sub_err``
     - out
     - sticky lane error; cleared by reset only (not by BIST)
     - ``uop_dec`` landing flop
   * - ``bist_done``, ``bist_pass``, ``bist_fail_info``
     - out
     - ``bist_done`` 0 from the start, 1 at the end and held with the
       others until the next start or reset
     - ``bist_ctl`` landing flops
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - ``scan_en`` is the test enable of the slice's three ICGs
     - ports

4. Micro-op port
================

4.1 Handshake timing (the closing RTL: ``uop_buf``, ``uop_dec``;
specification 2.2, 3.2). A micro-op is taken in cycle a; ``rst_n`` is high
from cycle c (1.2).

a. Flops. ``u_uop_buf.a_q[115:0]`` (entry A: D = ``uop_data[115:0]``,
   enable = ``hs`` = ``uop_valid & uop_ready``) and ``b_q[115:0]`` (entry
   B: D = ``a_q``, enable = the move from A to B); ``a_v_q``, ``b_v_q`` and
   ``ready_q`` (= ``uop_ready``); ``u_uop_dec.exe_q`` (the head was taken
   in the cycle before and leaves now). ``uop_data[127:116]`` reach no flop.
b. ``uop_ready`` falls in cycle a + 1 when a micro-op is taken in cycle a
   while another is held that does not leave in cycle a: the buffer is then
   full.
c. ``uop_ready`` rises in cycle x + 1, where x is the cycle in which the
   head of the full buffer leaves.
d. The head leaves: CFG_READ, the other CFG_WRITEs and unknown op codes in
   their first head cycle; a store in the cycle after ``seq`` accepts it
   (specification 8.1), so the micro-op behind it executes 2 cycles after
   the acceptance, as with pass A's handshake; the CREDIT_DEPTH write in the
   cycle after it executes; BIST_START in cycle 650 counted from the cycle
   in which the BIST can start (specification 11.3).
e. Reset: ``uop_ready`` is 0 after reset edge 4 and stays 0 up to cycle
   c + 3; it is 1 from cycle c + 4, with the buffer empty (10.7). Micro-ops
   held in the buffer at the reset are dropped.
f. Rate: one micro-op a cycle while each head leaves in its first head
   cycle, with ``uop_ready`` staying high (``+test=stalls``: eight reads
   back to back, each answered 2 cycles after its acceptance).
g. Against pass A's handshake (``uop_dec`` alone, commit 10564a1:
   ``uop_ready`` 0 in the cycle after each acceptance and while the entry
   waited): ``st_valid`` comes 2 cycles after the acceptance only for a
   read at the head in the cycle after it, otherwise in the cycle after the
   read executes; one micro-op more is taken behind a waiting store or
   barrier, where ``uop_ready`` fell at once; after BIST, ``uop_ready``
   rises in cycle 651 (was 650), and the micro-op behind still executes in
   cycle 651 and a read there still returns in 652; the rate is one
   micro-op a cycle (was one every 2). For a stream offered continuously,
   the micro-op right behind a store or a barrier executes in the same
   cycle as before; one behind a micro-op that executes at once executes in
   the cycle after it (was 2 cycles after).
h. Synthesis (the flow's synthesis of ``ssu_top``, MERGE_PORTS = 4; pass
   C, 1_synth, flow commit 0d26a30, the first top built with the buffer):
   35,548 cells and 6,260 flops, against 34,609 and 6,142 for the RTL of
   commit 10564a1 (+939 cells, +118 flops). Fan-in of ``uop_ready_reg``:
   only ``uop_valid``, the buffer's own flops, ``u_uop_dec.exe_q`` and the
   reset flop; before, also ``u_seq.open_q``, ``u_seq.wake_d1_q``,
   ``ctl_wake`` and ``u_bist_ctl.armed_q``, ``done_q`` and ``state_q``.
   Unplaced, ideal clock, SS, with the 680 ps input delay (specification
   2.3): ``uop_valid`` to ``uop_ready_reg`` 188 ps of logic, slack
   +320 ps; ``uop_valid`` to ``a_q`` 60 ps, +446 ps.
i. Bench figures with the buffer (sign-off function runs of both levels):
   unchanged at latency 9, contiguous 70, scattered 261, misaligned 70,
   busy 100%, merge ports 4; the peak window is 266-826 ns (was
   271-831 ns).

4.2 Decode (specification 3). A micro-op at the head of the buffer executes
in its first head cycle, or waits there:

.. list-table::
   :header-rows: 1
   :widths: 18 30 22 30

   * - op
     - executes
     - leaves the buffer
     - effect
   * - store (1, 2)
     - when fewer than two stores are open and ``ctl_wake`` has been high
       in this cycle and the one before (``seq`` accepts it)
     - in the next cycle
     - the store opens; descriptor to the slices in the next cycle
   * - CFG_WRITE (8) to CREDIT_DEPTH
     - when no store is open (barrier)
     - in the next cycle
     - D = ``uop_data[17:12]``, 0 taken as 1; W kept
   * - CFG_WRITE (8) elsewhere
     - at once
     - in the same cycle
     - clear-on-write monitors cleared; other addresses: none
   * - CFG_READ (9)
     - at once
     - in the same cycle
     - ``st_valid`` in the next cycle, with the register's value in the
       executing cycle
   * - BIST_START (10)
     - requests the BIST when no store is open
     - in the cycle after ``bist_ctl`` reports the end: 650 cycles after
       the BIST can start
     - section 11 of the specification
   * - 0, 3-7, 11-15
     - at once
     - in the same cycle
     - STATUS.bad_op set

Field decode: VL 0 is taken as 1 and 257-511 as 256; IEW code 3 as 32 bits;
CFG_WRITE data bits [43:18] and every reserved bit are ignored.

5. Registers
============

Read by CFG_READ (op 9, address [11:4]); written by CFG_WRITE (op 8,
address [11:4], data [43:12]). A read returns the register as it stands in
its executing cycle, its first cycle at the head of the micro-op buffer
(4.1, 4.2: the cycle after it is taken when the buffer holds no other
micro-op then, later behind a waiting head): a monitor event or a credit in
that same cycle is not yet in it. Addresses 0x0A-0xFF read 0 and
ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 7 15 8 8 7 55

   * - addr
     - register
     - bits
     - access
     - reset
     - field and when it changes
   * - 0x00
     - CAP
     - [3:0]
     - ro
     - \-
     - MERGE_PORTS (4 as built)
   * -
     -
     - [7:4]
     - ro
     - \-
     - slices, 8
   * -
     -
     - [15:8]
     - ro
     - \-
     - staging SRAMs a slice, 4
   * -
     -
     - [23:16]
     - ro
     - \-
     - store-queue depth at reset, 16
   * -
     -
     - [31:24]
     - ro
     - \-
     - version, 1 (CAP reads 0x01100484 at MERGE_PORTS 4)
   * - 0x01
     - STATUS
     - [0]
     - ro
     - 0
     - busy: a store is open, from the cycle after its acceptance by
       ``seq`` to the cycle of its last line write on ``lw_*``
   * -
     -
     - [1]
     - ro
     - 0
     - bist_running: a BIST between its barrier and its end; reads 0 in
       every read that the micro-op order allows (11.4)
   * -
     -
     - [2]
     - ro
     - 0
     - bist_done: no BIST running and every slice's ``bist_done`` high;
       stays 1 after a BIST until the cycle after the next BIST_START
       requests its BIST (specification 3.2), or reset
   * -
     -
     - [3]
     - ro
     - 0
     - bist_pass: bist_done and every slice passed
   * -
     -
     - [4]
     - ro
     - 0
     - bad_op: sticky until reset
   * -
     -
     - [5]
     - ro
     - 0
     - lane_error: OR of the slices' sticky lane errors, one cycle late;
       1 in a read that executes 3 or more cycles after the handshake of a
       bad beat (the slice's beat register, its error flop on ``sub_err``,
       then ``uop_dec``'s landing flop); sticky until reset
   * -
     -
     - [6]
     - ro
     - 0
     - credit_error: a credit landed with W = 0; sticky until reset
   * - 0x02
     - CREDIT_DEPTH
     - [5:0]
     - rw
     - 16
     - D; written only by the barrier CFG_WRITE (4.2); reads the value in
       use (1 after a write of 0)
   * - 0x03
     - CREDIT_STATE
     - [5:0]
     - ro
     - 0
     - W: lines planned and not credited; rises when ``merge_plan`` plans
       an issue (8 cycles before the line is on ``lw_*``), falls the cycle
       after a credit lands
   * -
     -
     - [13:8]
     - ro
     - 16
     - available, max(D - W, 0); CREDIT_STATE reads 0x00001000 after
       reset (11.9)
   * - 0x04
     - BIST_RESULT
     - [7:0]
     - ro
     - 0
     - per slice: done and not passed
   * -
     -
     - [8], [9]
     - ro
     - 0
     - done, pass (as STATUS[2], [3])
   * -
     -
     - [17:16], [23:18], [26:24]
     - ro
     - 0
     - the lowest-numbered failing slice's first miscompare: SRAM,
       address, slice; 0 when all pass
   * - 0x05
     - PM_LAT_MAX
     - [7:0]
     - ro, clear on write
     - 0
     - the most cycles from a segment's cycle 0 to its line on ``lw_*``,
       over lines not delayed by credits; a write loads the latency of
       such a line on ``lw_*`` in the write's executing cycle, else 0
   * - 0x06
     - PM_STORE_CYCLES
     - [15:0]
     - ro
     - 0
     - the last completed store's cycles from its first staging read to its
       last line write, counted mod 2^16; set at that line write
   * - 0x07
     - PM_LINES
     - [15:0]
     - ro, clear on write
     - 0
     - line writes on ``lw_*``; saturates at 0xFFFF; a write sets it to 1
       if a line is on ``lw_*`` in its executing cycle, else 0
   * - 0x08
     - PM_BUSY
     - [15:0]
     - ro, clear on write
     - 0
     - plan cycles that took MERGE_PORTS elements, one cycle late;
       saturates; clear as PM_LINES
   * - 0x09
     - PM_CREDIT_STALLS
     - [15:0]
     - ro, clear on write
     - 0
     - plan cycles in which an issue waited for a credit, one cycle late;
       saturates; clear as PM_LINES

6. Lane streams
===============

6.1 A beat is taken in a handshake cycle and written to its SRAM or the
index buffer in the next cycle (``lane_in``). ``lane_ready`` rises only for a
store whose descriptor the slice holds and whose staging regions are free
(specification 5.3, 5.5); it is computed a cycle ahead from the beats still
due (at most 3 counted), the beat in flight and its own value, so a beat is
never offered room that is not there.

6.2 First beat of a store: with ``ctl_wake`` already high (a store open), a
store micro-op taken in cycle a into an empty buffer is at the head and
accepted by ``seq`` in cycle a + 1 (4.1; later behind a waiting head) and
puts its descriptor on ``ctl_desc_*`` in cycle a + 2, and ``lane_ready``
can be high from cycle a + 6; from idle, ``ctl_wake`` first needs 2 cycles, and
``lane_ready`` can be high from cycle a + 8. Read from the RTL only; the
bench presents beats before and with the micro-op (``+test=stalls``) and
checks that no ``lane_ready`` is high before the store is accepted.

6.3 Order: beats of one store before the next on each lane; tags of one
store in any order (the k-th beat of a tag is word k); lanes are
independent. Beats beyond a tag's count (while the store still has beats
due on the lane, specification 5.2), with a tag outside the store's set or
reserved, are taken, dropped, and set the lane error; the following beats
are read in order as if the bad beat were absent (the model does the same).

6.4 During BIST, and from reset edge 5 until a store is held, ``lane_ready``
is 0.

7. Line writes and credits
==========================

7.1 A line issued in plan cycle p (cycle -2 of its latest segment) is on
``lw_*`` in cycle p + 8 (cycle 6). Lines leave in plan order: within a store
in element order, and every line of a store before any line of the next
(specification 8.5). The same line may be written more than once (10.1). The
store queue applies line writes in the order they leave.

7.2 W rises at the plan of a line issue and falls in the cycle after a
credit lands on its input flop, so a credit returned in cycle t is usable by
a plan in cycle t + 2. A line issues only while W < D: at most D lines are
planned and not credited, so the store queue never holds more than D lines
from the block. D is 16 from reset.

7.3 Latency from cycle 0 to the line on ``lw_*`` is 6 to 9 cycles without a
credit stall (specification 9.1); a credit stall lengthens it and is counted
in PM_CREDIT_STALLS, and PM_LAT_MAX leaves the delayed lines out.

8. Status port
==============

``st_valid`` is high for one cycle in the cycle after each CFG_READ executes
at the buffer's head (4.1, 4.2): 2 cycles after its acceptance when it is at
the head in the cycle after, later behind a waiting head. The register's
value is in ``st_data``. Reads leave in the order they are accepted, one at
most a cycle. No other event raises ``st_valid``.

9. Test ports and modes
=======================

``func``: ``scan_mode`` = 0, ``scan_en`` = 0; memory BIST runs in this mode
through configuration packets. ``shift``: both 1, ``scan_clk`` through the
root mux, every clock gate open by its test enable; the functional state is
lost. No other combination is timed (requirements 5 name two modes). Chains,
lengths and the shift procedure: the integration guide, 7.

10. Where requests meet
=======================

10.1 Two segments on one line. Within one store, segments merge into the
open line in element order: in one plan cycle up to MERGE_PORTS of them, and
across plan cycles while the line stays open; per byte the later element
wins where they overlap (stride 0, or overlapping indexes). The open line
leaves, and a later segment on the same line opens a second line write of
that line, when the next in-order element is absent in a plan cycle (its
entry not yet sent, or its slice granted in the previous cycle), when the
open line's oldest segment has waited 3 plan cycles (age limit, 9 cycles of
latency at most), or at the store's end. Segments of different stores never
share a line write: taking the first element of the next store issues the
open line and opens the element's own, in the same plan cycle (a crossing
first element is taken one plan cycle later, 10.2). The two writes of one line
leave in order, the later one holding the later bytes. Shown by
``+test=workload`` (stride 0 latency sweep), ``+test=strided`` (zero
stride) and the bench's per-byte order check in every run.

10.2 A crossing segment and the next segment on the following line. A
crossing element on line L with the open line on L (same store): in one plan
cycle its low part merges into L, L is issued, L + 1 opens with its high
part, and the next element, if on L + 1, merges into L + 1 in the same cycle
(one issue event; specification 8.2). With the open line on another line,
taking the crossing element would be two issues: in that plan cycle the open
line is issued alone, and the crossing element is taken in the next, issuing
L with its low part only; with no line open it is taken at once in the same
way. If the next element also crosses, or lies on
L + 2, it waits a plan cycle (a second issue). Per byte, the next element's
bytes win over the crossing segment's high part. Shown by ``+test=cross``
(crossings on one column, NF 8 EEW 64 at offsets 8 and 40) and
``+test=strided`` (misaligned contiguous, 65 lines).

10.3 A credit return in the cycle of a line write. They do not meet: W
counts the line on ``lw_*`` since its plan, 8 cycles earlier, so the credit
is counted against the lines outstanding whatever line is leaving; it lands
on the input flop at the end of its cycle and lowers W one cycle later
(7.2). A credit landing when W = 0 sets STATUS.credit_error and is dropped,
also in a cycle in which a new issue is planned. Shown by ``+test=credits``
(immediate, slow and random returns; the bench counts lines outstanding
against D at every line write).

10.4 A configuration packet or a status read while a store is open.
CFG_READ executes at once and returns the value of its executing cycle
(STATUS.busy = 1; CREDIT_STATE with W counting the lines planned so far).
A clear-on-write CFG_WRITE executes at once. A CFG_WRITE of CREDIT_DEPTH
waits at the buffer's head until no store is open; one micro-op more is
taken behind it, and ``uop_ready`` is then low until the cycle after the
write leaves, so the micro-ops behind wait too; the new D holds from the
cycle after the write executes. While two stores are open, a third store
waits at the head in the same way, and a read right behind it returns in
cycle L + 4, where L is the cycle of the oldest store's last line write (the
third store accepted in L + 1, leaving in L + 2, the read executing in
L + 3). Shown by ``+test=config`` (reads during a drain), ``+test=credits``
(CREDIT_DEPTH written right behind a store) and ``+test=stalls`` (the buffer
full behind two open stores and behind a CREDIT_DEPTH write; ``uop_ready``
checked in every cycle against the bench's model of the buffer).

10.5 BIST started with stores open. BIST_START waits at the buffer's head;
one micro-op more is taken and ``uop_ready`` is then low; the open stores
take their lane beats and drain as usual. The BIST can start in the cycle of
the last of their line writes on ``lw_*``; BIST_START leaves exactly 650
cycles later, and the next micro-op executes 651 cycles after the BIST could
start, with ``uop_ready``, if low, high again in that cycle (specification
11.3). A store right behind BIST_START reaches the head in that cycle and
is accepted 2 cycles later, after the wake lead of specification 8.1 (a
CFG_READ right behind it returns in cycle 656); a store right behind a
CREDIT_DEPTH write is accepted 4 cycles after the write executes. Lanes are not ready during the BIST; the stores' writes are intact
(DR-8); each slice's staging state is cleared at its end, and the next store
takes the staging buffer its descriptor count gives. Shown by
``+test=bist`` (BIST_START right behind a 256-element store; exact
duration; a store right behind BIST_START and right behind a CREDIT_DEPTH
write, from idle and behind an open store, each with a read behind it that
fixes the store's acceptance cycle).

10.6 A reset with credits outstanding. Reset edges 1-3 may still send line
writes; from reset edge 4 W is 0 and D is 16 (a written depth is lost), so
no credit returned during the reset is counted. After release, a credit for a write made before the reset is a
credit with none outstanding, as long as W = 0: it sets STATUS.credit_error
and is dropped; once new lines are planned it is counted against them, and
the block may then hold more than D lines in the store queue. The store
queue must therefore return no credit for a write made before the block's
reset (reset it with the block; the integration guide, 6). Shown by
``+test=reset`` (held credits, reset, CREDIT_STATE read back: W 0, available
16); a late credit across the reset is read from the RTL only.

10.7 A micro-op in the first cycle after reset. ``uop_ready`` is 0 after
reset edge 4 and high from cycle c + 4 (``rst_n`` high from cycle c), the
buffer empty then (4.1): a micro-op offered in cycles c to c + 3, or
held on ``uop_*`` through the reset, waits and is taken in cycle c + 4.
Micro-ops in the buffer at the reset are dropped. A store taken in cycle
c + 4 reaches the slices after their own reset has ended (specification
10.11). Shown by ``+test=reset``: a store held on ``uop_*`` through a reset
in mid-traffic (two stores open, a store and a read in the buffer), and a
read and a store offered from the first cycle after a reset from idle, each
taken 4 cycles after ``rst_n`` rose; ``uop_ready`` is checked in every cycle
against the bench's model of the buffer.

10.8 Other meetings. Lane beats offered before their store's micro-op wait
(``lane_ready`` 0) and are taken once the descriptor is held
(``+test=stalls``, beats 6 cycles ahead). A grant and a new entry in one
cycle at a slice: a slice with 3 entries outstanding picks its next staged
slot in the cycle its grant register is loaded, so the entry follows without
a gap (``agen``). A CFG_READ of PM_LINES in the cycle of a line write misses
that line (section 5). Reset during a drain or during staging: line writes
stop by reset edge 4, and the bench checks that none leave after a reset
until a new store (``+test=reset``, DR-3).

11. Where RTL, model and specification disagree
===============================================

11.1 EEW 64 staging address. The first edition of specification 5.4 gave
32(b + floor(f/4)) + k, which for buffer 1 and fields 4-7 points past the
SRAM; the RTL (``lane_in``, ``pack``) takes it mod 64. The specification now
follows the RTL. The model has no SRAM layout.

11.2 VL field above 256. The RTL (``uop_dec``) takes 257-511 as 256; the
model takes the field as VL (a store of up to 511 elements); the first edition
of the specification said only "1-256". The specification now follows the
RTL; the model is unchanged, and no bench run sends such a field.

11.3 CREDIT_DEPTH after a write of 0. The RTL reads back 1 (the value in
use); the model reads back 0. The specification now says 1. The bench reads
CREDIT_STATE after such a write, not CREDIT_DEPTH, so no run shows the
difference.

11.4 STATUS.bist_running. The specification lists it, but BIST_START holds
the buffer's head from its first head cycle to the BIST's end, so no
CFG_READ executes while it is 1: the bit always reads 0 (so does the
model's).

11.5 Slice reset. The first edition of specification 10.4 forced the slice's
enables on for 2 cycles after reset; the RTL (``slice_ctl``) also holds the
slice's gated flops in reset for those cycles. The specification now says
so (10.4, 10.11).

11.6 Slice root enable. The RTL's enable also holds the gate open while
``lane_ready`` is high; the first edition of specification 10.3 did not list
it. Now listed.

11.7 Monitors. The RTL's 16-bit monitors saturate at 0xFFFF, a
clear-on-write counts an event of the same cycle, and PM_STORE_CYCLES
counts mod 2^16; the first edition of the specification was silent. Now in
specification 4.1 and section 5 here. The model does not model the
monitors.

11.8 Micro-op rate. Pass A's RTL took at most one micro-op every 2 cycles;
the first edition of the specification gave no rate. The closing RTL's
buffer takes one micro-op a cycle while each head executes at once (4.1),
and the specification now says so (3.2).

11.9 CREDIT_STATE at reset. The first edition of specification 4 gave its
reset value as 0; RTL and model read W = 0 and 16 credits available,
0x00001000, and the bench checks that value after each reset
(``+test=reset``). The specification now says so.
