=================================
Astilbe-SSU: integration guide
=================================

Scope: what a chip integrator needs to place the block ``ssu_top`` and hook
it up: views, outline and pins, supply, clock, reset, scan, memory BIST,
constant and reserved pins, and which figures are estimates. Ports and
registers in detail: the interface. Function and budgets: the
specification.

1. Figures in this guide
========================

The block handed over is release 1.0: commit fa9a4d9 and its release run,
``make signoff`` in a clean clone with an empty build folder, begun at
commit 3929f3e and continued at fa9a4d9 (THREADS 8, RTL of commit 6529632,
signoff 1.6d; record 048). Every measured figure in this guide is that
run's unless it names another. Its parts are named as the results name
them: "flow" is a stage's own report (7_eco, own extraction; record 048 d);
"sign-off" is ``signoff run --record`` of each level (slice record 048 d,
top record 048 f); "own checks" is ``make checks`` on both 7_eco databases
(record 048 e). Both levels are SIGNOFF PASS (slice 28 checks, top 29); the
own checks miss one limit (7.3, 11).

2. Views and where make puts them
=================================

``make handoff`` writes one folder a level, ``build/handoff/ssu_slice/`` and
``build/handoff/ssu_top/``, with a ``README.md`` naming the source commit and
an ``MD5SUMS``, and then checks the set (``make check-handoff`` also shows the
check failing on spoiled copies). BLOCK below is ``ssu_top`` or
``ssu_slice``; both levels are handed over, since the top's netlist
instantiates ``ssu_slice`` eight times and each slice ``fakeregfile_64x64``
four times.

.. list-table::
   :header-rows: 1
   :widths: 22 32 46

   * - view
     - file in ``build/handoff/BLOCK/``
     - made from
   * - GDS
     - ``BLOCK.gds``
     - a copy of ``build/BLOCK/7_eco.gds`` (KLayout stream of 7_eco.def);
       the top's holds the slices' layout, merged with their cells
       prefixed; the staging SRAMs are empty cells (the kit ships no
       layout)
   * - abstract LEF
     - ``BLOCK.lef``
     - pins, supply pins and obstructions of the layers used; the slice's
       from ``make slice-views`` on 7_eco, the top's written by the
       hand-off from its final database
   * - Liberty SS, TT, FF
     - ``BLOCK_SS.lib``, ``BLOCK_TT.lib``, ``BLOCK_FF.lib``
     - timing model at one corner a session, ``func`` mode only
       (``scan_en`` held at 0), from the SDC without ``set_driving_cell``;
       the top's with the slice's view of the same corner and the top's
       SPEF; each carries the kit's nominal voltage and temperature. The
       setup and hold constraints at the input pins include the SDC's 5%
       derates (the model writer leaves them out: up to 42 ps at SS on the
       slice) and, for hold, a clock slew of 40 ps at the clock pin; each is
       the larger of the derated measurement and the model moved by the
       derates (record 049). Behind the slice's root clock gate the
       hold constraints stand up to 7.9 ps above the timer's own path, so the
       views read hold up to about 15 ps worse than flat timing at FF
   * - final netlist
     - ``BLOCK.v``
     - a copy of ``build/BLOCK/7_eco.v`` (stitched chains, tree and repair
       cells; no taps or fill)
   * - SPEF
     - ``BLOCK.spef``
     - a copy of ``build/BLOCK/7_eco.spef``: the platform's one set of
       extraction rules, so one SPEF serves SS, TT and FF
   * - SDC, one a mode
     - ``BLOCK_func.sdc``, ``BLOCK_shift.sdc``
     - the committed SDC of each mode with its case analysis, read on the
       final database with its SPEF and written back
   * - scan chain order
     - not in the folder: ``build/BLOCK/reports/scan_chains.txt``
     - traced from 7_eco by the flow (7)

The hand-off stops unless the slice's views are of its final stage 7_eco,
the views the top is built on. The SRAM's own views are the
kit's: ``fakeregfile_64x64.lef`` and its one Liberty (typical only, 10.1);
the project's power view of it (``build/views/fakeregfile_64x64.lib``: the
kit's arcs, no internal power or leakage) serves power analysis only.

3. Placement
============

3.1 Outline: 494.208 x 265.680 um (131,301 um2, aspect 1.860; flow, 7_eco,
record 048 d), origin at the lower left, core inset 1.08 um. Place the
block R0 on the chip's bump grid (4): the outline is not a multiple of
50 um, so a mirrored or rotated block moves its M9 bundles off the bump
columns and swaps VDD and VSS columns.

3.2 Layers: the block uses M1-M7 for signals and M8-M9 for its grid; nothing
of the chip routes over it. The chip's bump pads sit above the block's M9.

3.3 Pins (specification 13.9). No committed report gives release 1.0's
position of each pin: the pin placer spreads them within the windows below,
and the abstract LEF of the hand-off (2) holds them. The windows are derived
from specification 13.4, 13.5 and 13.9 with release 1.0's slice, 99.036 x
76.680 um (the results, 12.2): slice l (l = 0-3) at x = 6 + l x 107.036 um,
the spine from y = 6 + 76.680 = 82.680 um to 182.680 um.

.. list-table::
   :header-rows: 1
   :widths: 30 14 10 46

   * - pins
     - edge
     - layer
     - where
   * - lane l (70 pins: ``lane_valid[l]``, ``lane_ready[l]``, 64 data,
       4 tag), l = 0-3
     - south
     - M5
     - under slice l, over the middle 60% of its width: x 25.8-85.2,
       132.8-192.3, 239.9-299.3 and 346.9-406.3 um for l = 0-3
   * - lane l, l = 4-7
     - north
     - M5
     - over slice l, the same x as lane l - 4
   * - ``lw_*``, ``lw_credit`` (626 pins)
     - east
     - M4
     - the full height between the 6 um edge rows: y 6.0-259.7 um
   * - ``uop_*``, ``st_*``, ``scan_*``, ``clk``, ``scan_clk``, ``rst_n``
       (248 pins)
     - west
     - M4
     - within the spine's height: y 82.7-182.7 um
   * - VDD, VSS
     - top face
     - M9
     - the bump bundles (4); no supply pin on an edge

The register file that drives the lanes is adjacent to the north and south
edges (lane budget 500 ps, requirements 6); issue is on the west (680 ps),
the store queue on the east (560 ps).

4. Supply hookup
================

4.1 One supply, VDD and VSS (requirements, reference documents). The block
is fed only through its M9 straps from the package bumps (requirements 8):
bumps at 50 um pitch from the block's origin, the first at (25, 25) um;
columns at x = 25 + 50i um alternate VDD (even i) and VSS (odd i); rows at
y = 25 + 50j um. Release 1.0's outline (3.1) holds 10 columns and 5 rows:
25 VDD and 25 VSS bumps (derived by this rule; the sign-off grid check
passes on them, record 048 f). Under each column is a bundle of five 2.0 um
M9 straps at 2.2 um spacing (18.8 um wide) for a 16 um pad (specification
15.1, 15.2).

4.2 Voltages: 0.63 V at SS (100 C), 0.70 V at TT (25 C), 0.77 V at FF (0 C),
the kit's corners.

4.3 Load (own checks, peak window at TT, record 048 e): standard cells
71.676 mW, SRAMs 64 mW (2 mW each, requirements 8), 135.676 mW in all,
about 194 mA at 0.70 V, about 7.8 mA a VDD bump on average (derived: the
total over 0.70 V and the 25 VDD bumps; the east end draws most). Idle
(clock running, no micro-ops): standard cells 3.779 mW, 5.27% of peak.

4.4 Static IR drop (own checks, sources spread over each pad as sign-off
takes them, record 048 e): the top's drop at the slice pins plus the
slice's own, at peak VDD 2.087% and VSS 1.590%, at 1.25 x peak VDD 2.608%
and VSS 1.987%, against 3% (Exit). The top's own cells drop most at the
east end: VDD 1.379% at 1.25 x peak at (480.0, 139.1) um. The figures
assume ideal bumps: package and bump resistance are the chip's.

5. Clock
========

5.1 ``clk`` (west edge, M4) is the core clock, 800 MHz, period 1.250 ns,
uncertainty 35 ps setup and 8 ps hold (Exit), 5% OCV. The block's SDC
expects a ``BUFx2_ASAP7_75t_R`` driving ``clk`` and every other input, and
10 fF on every output.

5.2 Latency seen at ``clk``: the mean clock arrival at the block's
registers is 802.9 ps at SS and 458.9 ps at FF (flow, 7_eco, record 048 d;
sign-off's clocks check reads the same mean, and 585.6 ps at TT, record
048 f). The I/O budgets (specification 2.3) count from this mean arrival,
not from the edge at ``clk``: the chip's registers that drive or capture
the block's ports should be clocked at about the time the block's
registers are, so the chip's tree takes ``clk`` as a sink with this
insertion delay. Core-clock skew over the flip-flops of the top and the
eight slices is 80.8 ps at SS and 78.4 ps at FF, against 100 ps over every
register clock pin (Exit; specification 10.10; own checks, flat, record 048
e); release 1.0's spread with the lockup latches and the SRAMs' clock pins
was not measured; port-register skew 30.2, 36.2 and 42.2 ps at
SS, TT and FF, against 62.5 ps (sign-off clocks, record 048 f).

5.3 ``scan_clk`` (west edge): 100 MHz, used only in ``shift`` mode through the
root mux; in ``func`` mode it may run or be held. The block has no other
clock and no clock output.

6. Reset
========

6.1 ``rst_n`` (west edge, M4) is synchronous and active low; it lands on a
flop (budget 680 ps) and reaches the top's flops through two more flops and
each slice through one more (specification 10.2, 10.11). ``clk`` must run
while it is low: the block has no asynchronous reset, and its clock gates
are forced open during the reset.

6.2 Length: ``rst_n`` is held low for at least 5 cycles, so that reset edge
5, which resets the slices' ``lane_ready`` flops, samples it low
(specification 10.2, which counts the reset edges). Outputs: a line write or
status word may still leave after reset edges 1-3; ``lw_valid``,
``st_valid`` and ``uop_ready`` are 0 from reset edge 4 and ``lane_ready``
from reset edge 5, while ``rst_n`` stays low.

6.3 Release: with ``rst_n`` high from cycle c, ``uop_ready`` is high from
cycle c + 4, the micro-op buffer empty (interface, 4.1 and 10.7); the slices leave
reset 3 cycles after the top, before any descriptor can reach them.

6.4 The store queue: reset it with the block, or make it return no credit
for a line write made before the block's reset: after reset the block
counts none outstanding, and a late credit either sets STATUS.credit_error
or lets the block overdraw the queue (interface, 10.6).

7. Scan chains
==============

7.1 40 chains, ``scan_in[k]`` to ``scan_out[k]``, as the flow traces them on
both levels' 7_eco (the top's lengths: record 048 d).

.. list-table::
   :header-rows: 1
   :widths: 22 30 12 14 22

   * - k
     - where
     - flops
     - lockup latches
     - ``scan_out`` vs ``scan_in``
   * - 4s, 4s + 1, 4s + 2
     - slice s (s = 0-7), chains 0-2
     - 736
     - 0
     - not inverted
   * - 4s + 3
     - slice s, chain 3
     - 744
     - 1 (DLLx1)
     - not inverted
   * - 32
     - top
     - 801
     - 0
     - inverted
   * - 33, 34, 36, 37
     - top
     - 808
     - 0
     - not inverted
   * - 35, 38
     - top
     - 809
     - 0
     - inverted
   * - 39
     - top, ungated domain
     - 609
     - 0
     - inverted

29,876 flops in all (8 x 2,952 + 6,260), 8 lockup latches (specification
10.8, 12.3). SDFH scan flops have QN only, so each
flop inverts the shifted bit; a lockup latch (transparent while its clock
is low, on the launching flop's clock) does not. No chain crosses between a
slice and the top. Each element's position, pins, clock domain and
inversion: the chain order file (2).

7.2 Shift: set ``scan_mode`` = 1 and ``scan_en`` = 1 (both static in the
mode), then clock ``scan_clk`` at up to 100 MHz. The root clock mux (an
INVx2 and an AO22x2) is not glitch-free: hold ``clk`` and ``scan_clk`` low
while ``scan_mode`` changes, keep ``scan_clk`` low while unused, and reset
the block after the return to ``func`` (review CK-9); ``clk`` is not used (the
root mux selects ``scan_clk``). Every clock gate passes the clock by its
test enable. Budgets in ``shift``: 40% of the period outside, each way, at
every port. 809 shift cycles fill the longest chain. The final netlists
flush every chain with no error: 909 cycles of ``scan_clk``, 6,524 bits
checked; the flush of a copy with one SI pin tied off fails (47 errors), as
it must (own checks, record 048 e).

7.3 Capture: the requirements name two modes, ``func`` and ``shift``; a
capture with ``scan_en`` = 0 is not a timed mode of this block. Timing of
``shift`` is signed off at SS with hold at SS and FF, and sign-off meets it
at both levels (record 048 d, f). The own flat check reads ``shift``-mode
hold at FF -4.9 ps from the input port ``lane_valid[6]`` into slice 6's
input flop (``lane_data`` of lane 6 to -3.5 ps), and -3.3 ps on the chains'
pins (``scan_in[2]`` into slice 0), against 0 ps of hold outside the block
(specification 2.3; record 048 e; README, open items 19).

8. Memory BIST
==============

8.1 BIST runs in ``func`` mode (``scan_mode`` = 0, ``scan_en`` = 0) at the
core clock, started by a configuration packet (requirements 5;
specification 11). Sequence:

1. Send BIST_START on the micro-op port: ``uop_data`` = 0x0000...000A (op
   10, every other bit 0). It is a barrier: the block finishes every open
   store first.
2. BIST_START waits at the head of the micro-op buffer and leaves it exactly
   650 cycles after the BIST can start (the accepting cycle for a
   BIST_START taken into an empty buffer, or the last line write of the
   stores open then); one more micro-op is taken behind it, and
   ``uop_ready`` is low until cycle 651 (interface, 4.1). Lanes are not
   ready meanwhile.
3. Read BIST_RESULT: CFG_READ of address 0x04, ``uop_data`` = 0x049.
   ``st_valid`` comes in the cycle after the read executes (cycle 652 for a
   read right behind BIST_START) with ``st_data``:
   [8] done, [9] pass, [7:0] one fail bit a slice, and for the
   lowest-numbered failing slice [26:24] the slice, [17:16] the SRAM and
   [23:18] the address of its first miscompare. STATUS (address 0x01,
   ``uop_data`` = 0x019) gives done and pass in bits 2 and 3.

8.2 The staging state of every slice is cleared when its BIST ends; stores
after it run as usual. BIST_RESULT and STATUS keep the result until the next
BIST or reset.

8.3 BIST passes on the final netlists of both levels and detects an
injected stuck-at bit (sign-off ``gatesim`` at both levels, records 048 d
and f: 12 bench runs on the synthesised and final netlists from random and
all-ones starts). The fault is injected through the bench's SRAM model, not
on silicon.

9. Constant outputs and reserved inputs
=======================================

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - pins
     - value and reason
   * - ``lw_addr[5:0]``
     - always 0: the byte address of a 64-byte line (specification 2);
       tie cells
   * - ``st_data[31:27]``
     - always 0: no register has content above bit 26, unlisted bits read 0
       (specification 4, 4.1); tie cells
   * - ``uop_data[127:116]``
     - reserved in every micro-op and packet (specification 3), not read
       by the block: drive 0
   * - ``lane_tag`` values 9-15
     - reserved: a beat with one is taken, dropped and sets
       STATUS.lane_error

Sign-off lists these constant outputs and unread inputs as allowed, with
these reasons.

10. Estimates
=============

10.1 Figures that rest on the staging SRAM's kit model are estimates: its
Liberty holds one typical corner (TT, 0.70 V, 25 C). Release 1.0 used it
at SS and FF with a further 10% early and late derate in the slice's SDC;
since commit 6b8c5a6 the SS and FF views scale it by the kit's own
flip-flop ratios (x 1.659 at SS, x 0.650 at FF; specification 5.7). Either
way the SRAM's arcs at SS and FF are not characterised; its power is the requirements' 2 mW each, not
a model's; its layout is an empty cell in the GDS (abstract LEF only), so
DRC and LVS see its abstract, and the chip must merge the SRAM's real
layout.

10.2 Other estimates: power is zero-delay gate-level power from the bench's
activity at TT (no glitches); static IR drop only (no dynamic drop; ASAP7
gives no current-density limits); the IR figures assume ideal bumps (4.4);
the per-bump current (4.3) is a mean.

10.3 Measured, release 1.0 (release run of fa9a4d9, record 048; the
results, 11 and 12.2):

.. list-table::
   :header-rows: 1
   :widths: 40 34 26

   * - figure
     - release 1.0
     - run
   * - top setup WNS, func, SS
     - +11.0 ps
     - sign-off (record 048 f)
   * - top hold WNS, FF
     - +17.3 ps
     - sign-off (record 048 f)
   * - slice setup WNS (SS) / hold WNS (FF)
     - +4.36 ps / +6.20 ps
     - sign-off (record 048 d)
   * - flat setup WNS, func, SS
     - +7.7 ps
     - own checks (record 048 e)
   * - flat hold WNS at FF, func / shift
     - +6.2 ps / -4.9 ps (miss, 7.3)
     - own checks (record 048 e)
   * - core-clock skew over the hierarchy, SS / FF
     - 80.8 / 78.4 ps (limit 100 ps)
     - own checks (record 048 e)
   * - mean clock arrival at the block's registers, SS / FF
     - 802.9 / 458.9 ps
     - flow, 7_eco (record 048 d)
   * - static IR drop at 1.25 x peak, VDD / VSS
     - 2.608% / 1.987% (limit 3%)
     - own checks (record 048 e)
   * - standard-cell power, peak / idle, TT
     - 71.676 mW / 3.779 mW (5.27%)
     - own checks (record 048 e)
   * - SLVT share, slice / top
     - 2.07% / 12.98%
     - own checks (record 048 e)
   * - placed cells, top (without buffers)
     - 59,916 (33,225)
     - flow, 7_eco (record 048 d)
   * - latency, contiguous, scattered
     - 9, 70, 261 cycles
     - sign-off bench (records 048 d, f)

11. Open at hand-off
====================

Release 1.0 is signed off at both levels (SIGNOFF PASS: slice 28 checks,
top 29; record 048 d, f), not in full: the own checks miss flat hold in
``shift`` mode at FF by 4.9 ps on paths from input ports into slice 6 (7.3; README,
open items 19). Its slice views come from the flow of commit fa9a4d9, whose
setup and hold constraints at the slice's input pins leave the SDC's
derates out (up to 42.3 ps at SS, 24.7 ps at FF; record 049 a, c); the
derated views that section 2 describes come from the flow since commit
c2b74cf, not yet through a release run (README, open items 19).
