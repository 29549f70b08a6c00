=============================
Astilbe-SSU: review table
=============================

One table for every finding against the plan and the design:

- DR-1 to DR-14: the design review of the architecture plan, by reading, in
  three passes: ordinary operation, limits and mode changes, budgets;
- C1 to C5: the second review of the plan, cases that held for the plan as
  written, found by reading it against the requirements;
- M1 to M12: the survivors of sign-off's mutants check, each read against
  the specification;
- I1 to I6: cases found while reading the RTL and the model against the
  specification for the interface;
- CK-1 to CK-15: the review of the clock plan (specification 10.7-10.11),
  by reading the requirements, the plan and the specification only, before
  the plan's first build (pass B);
- UB-1 to UB-6: the review of the micro-op buffer (specification 3.2,
  interface 4.1), by reading the requirements, the plan, the specification
  and the interface only;
- RV-1 to RV-5: the review of release 1.0 (commit fa9a4d9, record 048), by
  reading its release run's reports and probing its databases.

Each row gives the failing case, its severity, the fix (specification
section) or the reason for none, the test or run that covers it, and its
state with the run that gave it. A row is closed only when its run has shown
it. Severity: 1, data lost or corrupted, a deadlock, or a bound of the
requirements or an exit criterion missed; 2, throughput, size or a budget off
the plan with no data lost; 3, power only, observability or documentation.
Runs of pass A are as the results name them.

.. list-table::
   :header-rows: 1
   :widths: 6 26 5 23 18 22

   * - #
     - failing case
     - sev.
     - fix, or reason for none
     - covered by
     - state
   * - DR-1
     - A 4 x 32-bit store on all slices: slices 0 and 4 drive column 0 in one
       cycle and a word is lost; with lane 0 stalled, element 12 heads
       column 0 before element 8 and the in-order merge deadlocks
     - 1
     - the top grants in element order; a plan record selects each column;
       no ``taken`` (7.3, 8.3)
     - bench ``+test=stalls`` (random lane stalls, VL mod 8 != 0);
       assertion in ``steer`` (no column carries two words)
     - closed: ``+test=stalls`` passes (bench, commit 10564a1); ``steer``
       asserts one word a column
   * - DR-2
     - The plan's flow-control loop is at least 4 cycles (about 370 um east
       end to slice and back); 2 entries a column halve the contiguous rate
       (about 128 cycles); 4-5 deep queues cost about 12,600 flops
     - 2
     - superseded by grants: no held word, no round trip on the data path
       (14.1); an address queue of 3 a slice covers the 4-cycle grant loop
       (7.2)
     - FIGURE contig_cycles; top cell count at first synthesis
     - closed: FIGURE contig_cycles 70 against 64 + 9 (bench); top counted
       at first synthesis (the results, 1)
   * - DR-3
     - Synchronous reset behind closed root gates: gated flops see no edge;
       ``lw_valid`` stays 1 from an all-ones start and writes garbage
     - 1
     - reset force on every enable for the reset and 2 cycles after (10.4)
     - bench ``+test=reset``; sign-off gatesim from all-ones and random
       starts
     - closed: ``+test=reset`` passes; sign-off gatesim passes on the final
       netlists of both levels from three random starts and all ones (pass
       A, the results, 5 and 6)
   * - DR-4
     - ``lane_ready`` frozen at 1 in a gated slice: beats sent before the
       micro-op wakes it are lost; a BIST start never wakes the slice
     - 1
     - ungated ``lane_ready``; wake on ``ctl_wake`` and registered
       ``lane_valid``; beats only for a held descriptor (5.3, 10.3)
     - bench ``+test=stalls`` (beats with the micro-op after an idle gap);
       ``+test=bist`` from idle
     - closed: ``+test=stalls`` (beats with the micro-op after an idle gap)
       and ``+test=bist`` from idle pass
   * - DR-5
     - A credit returned 20 cycles after the last line write reaches a gated
       counter and is lost; the unit deadlocks after a few stores
     - 1
     - credit counter and its input flop ungated (4.2, 10.3)
     - bench ``+test=credits`` (late returns across idle gaps, CREDIT_STATE
       read back)
     - closed: ``+test=credits`` passes (late returns across idle gaps,
       CREDIT_STATE read back)
   * - DR-6
     - 4 x 32-bit contiguous store at 0x1008: every element with e mod 4 = 3
       crosses, all on column 3; two words each halve the rate (about 128
       cycles against 65)
     - 2
     - one word a crossing segment; the top splits it from the offset (8.2,
       8.4)
     - bench ``+test=strided`` (FIGURE contig_misaligned_cycles against
       65 + 9), ``+test=cross``
     - closed: FIGURE contig_misaligned_cycles 70 (65 lines + 5);
       ``+test=cross`` passes
   * - DR-7
     - Field-major lane order: store n+1 waits for store n to drain the same
       words; one store every 97 cycles, so peak power and IR are measured at
       about 66% of the requirements' load
     - 1
     - double buffering by regions (5.5)
     - bench ``+test=workload`` (FIGURE busy_pct over the peak window)
     - closed: FIGURE busy_pct 100 over the peak window (bench)
   * - DR-8
     - BIST start one cycle after a 256-element store: March patterns
       overwrite undrained slots; lane beats into SRAMs under test fail good
       SRAMs
     - 1
     - BIST_START is a barrier; lanes held; staging cleared after (11.1)
     - bench ``+test=bist``
     - closed: ``+test=bist`` passes (store's writes correct, BIST passes,
       exact BIST duration of specification 11.3)
   * - DR-9
     - A 1 x 32-bit contiguous store keeps a line open 4 cycles: 10 cycles of
       latency, 22 at 1 x 8-bit, more at stride 0, against 9 (Risks)
     - 1
     - age limit of 3 plan cycles, flag registered a cycle ahead (8.2, 9.1)
     - FIGURE latency_cycles from ``+test=workload`` (every NF x EEW, zero
       stride) at most 9
     - closed: FIGURE latency_cycles 9 over every NF x EEW with zero stride
       (``+test=workload``)
   * - DR-10
     - All four column buses (about 2,520 wires) enter the east end through
       the spine; at 60 um, M4 + M6 give 2,190 tracks before straps (115%)
     - 1
     - data-only column buses, 513 wires a column (14.2); spine sized from
       the first global route (13.6)
     - top global route with no overflow; congestion map
     - shown: the plan's 90 um spine overflowed 8,087 times at the east
       mouth (flow of 7170fc2); at 100 um with a 20 um east gap the top
       routes with no overflow and no DRC marker (pass A, the results, 3 and
       6); the mouth reads 81% of its tracks at placement, over the plan's
       60%
   * - DR-11
     - Port queues, selects, repeaters and merge count 20,000-23,000 cells
       against the top's 16,000
     - 2
     - one port register a column, no landing queues; count at first
       synthesis; MERGE_PORTS from the count (8.8)
     - cell count per level at first synthesis
     - shown, over estimate: top 34,865 cells at first synthesis against
       16,000 (the results, 1)
   * - DR-12
     - One source point a bump at about 1.6 W/mm2: about 2.7% at peak, 3.4%
       at 1.25 x peak; a 1.9% + 0.5% split has no margin
     - 1
     - points spread over each pad, pad-wide M9 straps, M8 sized for the
       slice rows, 2.2% planned (15.2, 15.3)
     - sign-off ir at both levels; IR maps at peak and 1.25 x peak
     - shown at peak: sign-off ir passes at both levels (pass A); own IR
       maps from the bumps: top at the slice pins plus slice 1.585% (VDD)
       and 1.192% (VSS) at peak, 1.981% and 1.489% at 1.25 x peak (the
       results, 7)
   * - DR-13
     - The kit's SRAM view holds about 1.35 pJ a clock edge (up to about
       4 mW at 800 MHz) and sign-off adds 2 mW: about 6 mW a SRAM
     - 2
     - power view without the placeholder internal power, arcs checked equal
       to the kit's (15.4)
     - views check; power report with 2 mW a SRAM
     - shown: view check passes and fails on a changed arc; sign-off power
       at both levels and the own power check count 2 mW a SRAM, 64 mW for
       the 32 (the results, 5 and 7)
   * - DR-14
     - Trees balancing gated against free branches showed 270-330 ps of skew
       at 17,000 cells, against 100 ps over the hierarchy
     - 1
     - few ungated flops beside each root; tree below the root gate; the top
       balanced to the slices' latency (10.9, 10.10)
     - skew at the first tree; flat timing over the hierarchy
     - open: skew over the hierarchy's flops 358.8 ps at SS against 100 ps
       (flat check, pass A, the results, 7); within a slice 67.1 ps; the
       top's tree needs rework (README, open items 4)
   * - C1
     - The plan's slice waits for a registered ``taken`` before its next
       word: 3 cycles a word, 8/3 segments a cycle, about 96 cycles for the
       store that requirements 1 drain in 64
     - 1
     - grants; fixed timing after a grant (7.3, 7.4, 14.1)
     - FIGURE contig_cycles (``+test=workload``, against 256 / MERGE_PORTS
       + 9)
     - closed: FIGURE contig_cycles 70
   * - C2
     - Slices read staging as soon as staged: element 7 of a scattered store
       waits for elements 0-6, each queued word adds 8 cycles, past the
       9-cycle latency
     - 1
     - addresses sent ahead; in-order grants only when the element's line
       issue fits (7.2, 8.2, 9)
     - ``+test=scatter`` FIGURE latency_cycles (at most 9),
       scatter_cycles (at most 265)
     - closed: ``+test=scatter``: latency_cycles 7, scatter_cycles 261
   * - C3
     - A new credit count loaded while writes are outstanding: their later
       returns push the count past the store queue's depth
     - 1
     - the counter holds writes outstanding; the packet sets the depth only
       (4.2)
     - ``+test=credits`` (depth rewritten with 10 writes outstanding)
     - closed: ``+test=credits`` passes (depth rewritten with writes
       outstanding)
   * - C4
     - With 32-bit indexes or 64-bit fields a store fills the whole index
       buffer or SRAM half that the plan's fixed mapping gives the next
       store too: the next store overwrites staging in use
     - 1
     - regions per store; a store stages only when its regions are free
       (5.5)
     - ``+test=vl_edges`` (back-to-back IEW 32, and EEW 64 NF 8 stores)
     - closed: ``+test=vl_edges`` passes (back-to-back IEW 32 and EEW 64
       NF 8 stores)
   * - C5
     - A 64-byte segment at offset 8 and one at offset 40 give the same
       all-ones mask, line and crossing flag: the split point is lost
     - 1
     - offset on the address channel; the top forms masks and the split
       (7.2, 8.4, 14.2)
     - ``+test=cross`` (NF 8, EEW 64 at offsets 8 and 40)
     - closed: ``+test=cross`` passes (NF 8 EEW 64 at offsets 8 and 40)
   * - M1
     - Slice mutant 5: ``wake_q`` reset value stuck at 1
     - 3
     - none: the gate stays open one cycle after reset, while every flop is
       freshly reset and idle: power only
     - sign-off mutants (slice), with the clock-gate bench
       (``tb/ssu_gate_checks.sv``, specification 10.3, 10.4)
     - closed in the slice's function runs: caught by the clock-gate bench
       only (``ssu_gate_tb``, ``+test=config``); slice mutants 29 of 30
       against a bar of 26 with it, 22 of 30 by the own bench (commit
       89f2356, ``signoff run signoff/ssu_slice.toml --only
       design,bench,coverage,mutants``; earlier 7c9f084). Open at a
       ``--release`` run: the extra bench does not count there, and this
       mutant survives (M11)
   * - M2
     - Slice mutant 7, top mutant 15: root gate enable stuck at 1
     - 3
     - none: the clock never stops; every gated flop is at its idle fixed
       point when the gate would close (10.6): power only
     - sign-off mutants; slice: with the clock-gate bench
     - slice: as M1; top: survives, since the top's mutants check flattens
       the slices and the slice rules do not run there (10.3), with the gate
       checks bound or not (commits 7165c2a and 89f2356, M11); the top's
       check passes by its own bench, 26 of 30
   * - M12
     - Slice mutant 30 (release run of c2b74cf, record 051 d):
       ``u_mbist.bist_clr`` stuck at 0 as the condition of the clear of
       ``q_stg_done`` and ``q_ag_done`` in ``slice_ctl``
     - 3
     - none, by reading only (no proof, no test): ``bist_clr`` pulses at the
       end of a BIST run (``mbist``, ``fin_q``); BIST_START waits until no
       store is open (11.1), so every descriptor was freed before the run
       and its ``rd_free`` had cleared both words already; no store runs
       during BIST, so the clear finds them at 0
     - sign-off mutants (slice, release bars)
     - open: a survivor of the slice's release bars; the reading is not
       checked by a proof or a test
   * - M3
     - Slice mutant 8: ``ctl_busy || lane_busy`` inverted in the slice's
       busy term
     - 3
     - none: idle, the gate stays open (power only); busy with a store,
       ``ctl_wake`` already holds the gate open, since a store stays open
       until its last line write (8.1)
     - sign-off mutants (slice), with the clock-gate bench
       (``tb/ssu_gate_checks.sv``, specification 10.3, 10.4)
     - as M1
   * - M4
     - Slice mutant 16, top mutant 16: descriptor-queue busy or slice busy
       stuck at 1
     - 3
     - none: the gate never closes: power only
     - sign-off mutants; slice: with the clock-gate bench
     - slice: as M1; top: as M2
   * - M5
     - Slice mutant 25: registered ``lane_valid`` wake stuck at 0
     - 3
     - none: a beat is accepted only for a held descriptor, which comes after
       2 cycles of ``ctl_wake`` (7.1): the wake term is always covered
     - sign-off mutants (slice), with the clock-gate bench
       (``tb/ssu_gate_checks.sv``, specification 10.3, 10.4)
     - as M1
   * - M6
     - Slice mutant 29: case label of EEW 16 in the field assembly, bit 0
       inverted
     - 3
     - none: it changes only segment byte 58 at EEW 16, byte 2 of a
       zero-extended 16-bit field, always 0; it differs only with grants to
       one slice in consecutive cycles, which 7.3 forbids (asserted)
     - sign-off mutants (slice)
     - open, accepted: the one survivor of the slice's check, which passes
       at 29 of 30 with the clock-gate bench (bar 26; run as M1); also the
       one survivor with the gate checks bound into the own bench (commit
       7165c2a, M11)
   * - M7
     - Slice mutant 30: BIST-end clear of the staging-done flags stuck off
     - 3
     - none: BIST starts only with no store open, and each slice clears the
       flags at its last read, so they are already clear when BIST ends
     - sign-off mutants (slice)
     - not drawn with the clock-gate bench: mutants 1 and 10 (index-buffer
       bank enables), proved equivalent and replaced without it, are caught
       by it, so the draw ends at 29; without it (a ``--release`` run) this
       mutant is drawn again and survives, as in pass A
   * - M8
     - Top mutant 12: column valid register stuck at 1
     - 3
     - none: no input of the top reaches it: a slice reads a segment only
       on a grant (7.3) and its word is on ``sub_valid`` in cycle 4 exactly
       (7.4), so the selected slice's ``sub_valid`` equals the record's bit
       (asserted in ``steer`` in every bench run); the clock-gate checks do
       not reach it either (no gate enable)
     - sign-off mutants (top)
     - open, accepted: the top's mutants check passes by its own bench, 26
       of 30, control 19 of 20; survivors 12 (this row), 15 and 16 (M2, M4),
       20 (M9), control 101 (M10) (commit 89f2356, ``signoff run
       signoff/ssu_top.toml --only design,bench,coverage,mutants``; the same
       with the gate checks bound, commit 7165c2a; earlier 7c9f084)
   * - M9
     - Top mutant 19 (20 in the draw of the micro-op buffer's RTL): column
       valid dropped from the datapath gate enable
     - 3
     - none: no input of the top reaches it: a column is valid only for an
       element of an open store, and a store is open from its acceptance
       until its last line write has left (8.1), a term of the enable (10.3):
       the term is always covered, so the enable does not change
     - sign-off mutants (top)
     - as M8 (top mutant 20)
   * - M10
     - Top mutant 101: lane busy stuck at 1
     - 3
     - none: the slice gate never closes: power only
     - sign-off mutants (top)
     - as M8
   * - M11
     - At the release bars the slice's own bench catches 22 of 30 drawn mutants (bar 26): survivors 1 and 10 (index-buffer bank enables), 5, 7, 8, 16, 25 (root-gate enable and wake terms) and 29 (M6); the clock-gate bench, which catches all but 29, does not count at a release
     - 3
     - none in the design: a bench run of all 12 tests with each survivor on, tracing the top's outputs and the ports of slices 0 and 5 every cycle, showed no difference in any cycle for any of the eight (power-only gate enables; M6 unreachable). A port-level test cannot catch them; sign-off's proof leaves clock-gate enables aside (``signoff help function``, mutants), so the release bar is not reachable with this gating
     - sign-off mutants at commit f692a7f, slice and top, by the own bench (slice 22 of 30, control 20 of 20; top 26 of 30, control 19 of 20); the trace bench was scratch, not kept. Commit 7165c2a made ``ssu_gate_tb`` the design's own bench at both levels (``signoff run signoff/ssu_LEVEL.toml --only design,bench,coverage,mutants``; ``--release`` with ``--only`` is refused: "a release runs every check"): slice 29 of 30 (survivor 29, M6), control 20 of 20; top 26 of 30 (survivors 12, 15, 16, 20), control 19 of 20; the 12 runs 2.4 s together at each level; bench and coverage pass, but the design check fails at both levels (bench/inside: the three ``bind`` statements of ``tb/ssu_gate_checks.sv``; the design's bench may not reach inside the design, ``signoff help function``, design). Commit 89f2356 reverts it
     - open: at commit 89f2356 (command as above) the slice passes at 29 of 30 with the clock-gate bench and is at 22 of 30 by its own bench (control 20 of 20), survivors as in this row; a ``--release`` run fails the slice's mutants check. The top passes by its own bench, 26 of 30 (M8)
   * - I1
     - VL field 257-511: the RTL takes 256, the model a VL of up to 511; the
       first edition of the specification said only 1-256
     - 3
     - the specification follows the RTL (3); the model keeps the field
     - none: no bench run sends such a field
     - open: model and RTL differ (interface, 11.2)
   * - I2
     - CREDIT_DEPTH read after a write of 0: the RTL gives 1, the model 0
     - 3
     - the specification says 1 (4)
     - none: ``+test=credits`` reads CREDIT_STATE after the write, not
       CREDIT_DEPTH
     - open: model and RTL differ (interface, 11.3)
   * - I3
     - STATUS.bist_running never reads 1: BIST_START holds the micro-op
       buffer's head until the BIST ends, so no read executes meanwhile
     - 3
     - none: the bit is kept; software learns of the end from ``uop_ready``
       and BIST_RESULT
     - none
     - open (interface, 11.4)
   * - I4
     - Credits for writes made before a reset, returned after it: with
       W = 0 they set credit_error; once new lines are planned they are
       counted against them, and the block may put more than D lines in the
       store queue
     - 2
     - an integration rule: the store queue is reset with the block or
       returns no such credit (integration guide, 6.4)
     - none: ``+test=reset`` holds the credits across the reset and drops
       them
     - open (interface, 10.6)
   * - I5
     - A micro-op offered in the first cycles after reset (cycles c + 1 to
       c + 3), or held on ``uop_*`` through the reset, meets the micro-op
       buffer as the reset leaves it; pass A's bench offered none before
       cycle c + 5
     - 3
     - none needed: ``uop_ready`` is 0 up to cycle c + 3 and 1 from c + 4
       with the buffer empty; micro-ops held at the reset are dropped (3.2,
       10.11; interface, 4.1, 10.7)
     - ``+test=reset`` (a store held on ``uop_*`` through a reset in
       mid-traffic; a read and a store offered from the first cycle after
       a reset from idle; ``uop_ready`` checked in every cycle against the
       bench's model of the buffer)
     - closed: ``+test=reset`` passes, each micro-op taken 4 cycles after
       ``rst_n`` rose (function sign-off of the top with the micro-op
       buffer's RTL)
   * - I6
     - The first edition of the specification gave the EEW 64 staging address
       without mod 2 (past the SRAM for buffer 1, fields 4-7), CREDIT_STATE's
       reset value as 0 (it is 0x00001000), and left out the slice's
       2-cycle reset extension, ``lane_ready`` in the slice's gate enable and
       the monitors' saturation
     - 3
     - the specification corrected (4, 4.1, 5.4, 10.3, 10.4, 10.11)
     - ``+test=vl_edges`` and ``+test=formats`` (EEW 64 NF 8),
       ``+test=reset`` (CREDIT_STATE after reset)
     - closed: the RTL behaves as now specified, and these runs pass
       (bench, commit 10564a1); the text alone changed
   * - CK-1
     - The top's window (100 ps less the slice's own skew) is not allocated: the balance's half-buffer tolerance and the east end's own spread alone can use it
     - 1
     - 10.10 allocates the 100 ps at SS: slice S, balance step, subtree spread, margin
     - flat timing over the hierarchy (own check), SS and FF
     - open until pass B's flat check
   * - CK-2
     - The balance runs at SS on placement parasitics; the limit is judged at SS and FF on routed flat timing, where cell-dominated delay chains and wire-dominated trunk scale differently
     - 2
     - none built: a balance round on routed extraction and at FF is a planned change (10.9 e)
     - flat timing at SS and FF
     - open
   * - CK-3
     - The slice's published insertion delay has no defined reference point in its range; pass A's top was balanced to a view about 100 ps off the slice's measured latency
     - 1
     - 10.10: the reference is the middle of the clock tree path of the slice's views of its final database, the views the top reads; the flat check measures the slices' flops against the top's
     - flat timing over the hierarchy
     - open until pass B's flat check
   * - CK-4
     - The slice's port budgets (6.3) name no clock reference; referenced to the clk port the outputs would miss by the insertion delay
     - 2
     - 6.3: both levels' SDCs count the budgets from the mean clock arrival at the level's registers (2.3)
     - sign-off sdc and constrained at both levels
     - closed: both pass (slice whole run at 7f21fba)
   * - CK-5
     - The trunk is tapped along its way from the west edge, so the west end's groups need 400-500 ps of delay chain: about 50 ps of OCV pessimism on paths between the west end and the rest
     - 2
     - none built: a trunk without taps to C, the west end fed from C, is a planned change
     - sign-off slack, flat timing
     - open
   * - CK-6
     - 10.10 put all 491 ungated top flops at the west end; the credit counter and its input flop are ungated and sit in the east end
     - 3
     - 10.10 corrected: ungated flops by trunk node (121 at E in pass B)
     - 4_cts log of pass B
     - closed (text)
   * - CK-7
     - An ungated-to-gated hand-off in the top (seq to merge_plan, a clear-on-write monitor) could be lost while the datapath gate is closed, since its enable is a flop
     - 1
     - the monitors live in the ungated decoder (4.1); the datapath enable includes store open (10.3)
     - bench (12 runs) with the clock-gate checks of the gate-check bench
     - open until the gate-check bench lands
   * - CK-8
     - Clones of the root gate at each trunk node form several subtrees; a scan chain crossing them needs hold in shift at FF
     - 2
     - all clones share enable and test enable (open in shift); subtrees balanced to one target; no lockup latch
     - sign-off hold in shift at SS and FF
     - open until pass B's sign-off
   * - CK-9
     - The INVx2 + AO22x2 root mux can glitch when scan_mode changes under a running clock
     - 3
     - integration rule: both clocks low across a change of scan_mode, reset after the return to func (integration guide)
     - none (environment)
     - closed (text)
   * - CK-10
     - 'One buffer midway between each pair of columns' can be read as three buffers
     - 3
     - 10.9 c: C, then the midpoints of columns (0, 1) and (2, 3), then the four taps
     - 4_cts log of pass B
     - closed (text)
   * - CK-11
     - The balance has no exit rule: no round limit, no failure exit, tolerance sides undefined
     - 3
     - the flow stops after four rounds and writes the target and the buffer count; no failure exit yet
     - 4_cts log of pass B: 3 rounds, 140 buffers
     - open (no failure exit)
   * - CK-12
     - The sinks counted in the skew are undefined (flops, SRAM clock pins, latches, gate clock pins)
     - 3
     - 10.10: every register clock pin of the hierarchy: flops, lockup latches and SRAM clock pins
     - flat timing over the hierarchy
     - closed (text)
   * - CK-13
     - The I/O budgets' reference arrival is not given per corner
     - 2
     - 2.3: the mean arrival is taken at each corner by the SDC (at_mean_arrival)
     - sign-off constrained
     - closed: passes
   * - CK-14
     - A 1-cycle rst_n leaves the top's gated flops unreset, since the gate enable is a flop; with rst_n low for fewer than 5 cycles the slices' flops are reset at reset edge 5 after rst_n has risen, and the ports act on pre-reset state after the release (lane_ready high in cycle c; with fewer than 4 cycles also uop_ready high, line writes or status words leaving)
     - 1
     - 10.2, interface 2 and the integration guide (6.2): rst_n at least 5 cycles low, so that reset edge 5, which resets the slices' lane_ready flops, samples it low
     - bench +test=reset (resets of 6 and 8 cycles; outputs checked against 10.2 in every cycle while rst_n is low, and uop_ready against the bench's model of the buffer after it); four-state simulation at both levels (rst_n low for 4 edges, control outputs known from reset edge 5 on; fails on a 1-edge reset, as it must)
     - closed: +test=reset passes (release run of fa9a4d9, the top's sign-off bench, record 048 f)
   * - CK-15
     - The internal reset net reaches 6,142 top flops and eight slices in one cycle, with no budget
     - 2
     - timed as every net by sign-off; repair buffers it
     - sign-off slack at both levels
     - open until pass B's sign-off
   * - UB-1
     - When entry A moves to B was not defined: read as 'whenever B is free', a head that leaves in the cycle it is copied runs twice
     - 1
     - 3.2: A moves to B when A holds a micro-op that does not leave and B is empty or leaves; uop_valid not in the enable (as uop_buf's move term)
     - assertions in uop_buf; bench +test=stalls (2,039 held cycles)
     - closed (text follows the RTL)
   * - UB-2
     - A head that stays one more cycle could be accepted again (a second store, a second BIST) if the execute rule is level-sensitive
     - 1
     - 3.2: at most once; the cycle after acceptance masks the request (u_uop_dec.exe_q) and pops
     - bench runs (every store's writes against the model); uop_dec assertions
     - closed (text follows the RTL)
   * - UB-3
     - A handshake in the cycles that reset edges 1-4 sample is taken and then dropped; the interface's 10.7 held only for a full buffer
     - 2
     - 3.2: such a handshake is void, the issuer treats outstanding micro-ops as lost
     - bench +test=reset (micro-ops held through reset with the buffer full)
     - closed (text); the case with a free buffer has no bench run
   * - UB-4
     - A store right behind BIST_START or a depth write may execute later than cycle 651, by the wake rule of 8.1
     - 3
     - text follows the RTL: a store right behind BIST_START is at the head in cycle 651 and accepted in 653 (``ctl_wake`` is low in 651: no store open, none waiting, ``bist_ctl`` idle in 650); behind a CREDIT_DEPTH write, 2 cycles after it reaches the head (specification 11.3, interface 10.5)
     - bench +test=bist: four stores right behind BIST_START or a CREDIT_DEPTH write, each with a read behind it that fixes its acceptance cycle (the bench fails with 20 errors on an RTL variant that accepts them 2 cycles sooner); the datapath gate check T-O now counts descriptors against stores done (a store waiting behind BIST_START had stretched the window of the store before it: 652 false misses)
     - closed
   * - UB-5
     - Stale text: the interface's 5 and 3 and the specification's 3.2 and 11.3 in places
     - 3
     - specification 3.2 (corrected at the review) and 11.3 read again: they follow the RTL; changed, specification 10.11 (a store taken in c + 4 is accepted by ``seq`` in c + 7), 11.1 (BIST_START leaves the cycle after ``bist_ctl`` reports the end), 13.1 (``uop_buf`` at the spine's west end); interface: sources (the RTL at 448e061), 3 (``ctl_wake``: a store at the buffer's head, not in the decoder), 5 (executing cycle = first head cycle, not the cycle after acceptance; bist_done falls the cycle after BIST_START's request), 6.2 (a store is at the head in a + 1 only into an empty buffer)
     - read against the RTL at commit 448e061 (``uop_buf``, ``uop_dec``, ``seq``, ``bist_ctl``, ``ssu_top``)
     - closed: the three documents follow the RTL, and the header comments of ``seq`` and ``bist_ctl`` describe the buffer's head (commit df85e2a; comments only, the release run of record 042 synthesised them)
   * - UB-6
     - Counts stale after the buffer's 118 flops (specification 8.8, 10.8, 12.3)
     - 3
     - specification 8.8 (35,548 cells, 6,260 flops at synthesis; block 222,276), 10.8 (5,651 gated, 609 ungated = 6,260 - 5,651; the 118 by flop; 6 clones of the root gate, 7 gates at 4_cts), 10.10 (609 ungated by trunk node), 12.3 (chain 39 of 609, 29,876 flops); integration guide 1 and 7.1 (chain table); interface 4.1 h names its run
     - pass C build figures (flow commit 0d26a30, RTL of commit 6529632, THREADS 8: 1_synth, 3_place and its scan chain trace, 4_cts and its log; the slice of pass B)
     - open: the documents carry pass C's counts; left, the README's status table, which gives pass B's top (34,609 cells at synthesis, RTL before the buffer) until pass C's status replaces it
   * - RV-1
     - Flat hold in shift mode at FF -4.9 ps on input ports into slice 6 and -3.3 ps on ``scan_in[2]`` into slice 0, where sign-off through the slice's views read +17.3 ps (record 048 e)
     - 1
     - three causes (record 049 a, e, f): the slice's views left the SDC's 5% derates out of their setup and hold constraints (``write_timing_model``; 12-42 ps); shift mode times port paths into the slices 24-29 ps worse than func mode, in which alone the flow repairs; the ECO's whole-block route redrew boundary wires after its hold repair (one wire 22 ps faster). Fixes: views measured again with the derates and a 40 ps clock slew (commit fb452db); the ECO's input-port hold pass at 35 ps (8d9ebcb, 8f43485; its buffers at their pins, 72d6518); the ECO routes only the changed nets (RV-4). The D-pin check of a chained flop in shift mode stays timed: the kit's SDFHx1 gives D arcs with no ``when`` (record 049 b)
     - probes on the release run's databases (record 049 d, g): views read shift-mode hold at FF -19.8 ps on its 7_eco, +3.0 ps after the port pass on its 6_final; the whole new 7_eco on that 6_final (scratch, record 052 b): shift-mode hold at FF +3.0 ps through the views; the own flat timing check on it: every limit met, hold +6.2 ps at FF in both modes (record 052 b); ``make checks`` of the release run of 7f2f1ec
     - open: the release run of 7f2f1ec (record 052) has not reached its checks
   * - RV-2
     - The release bars: the slice's own bench catches 22 of 30 mutants (bar 26); only the clock-gate extra bench, which a release does not count, brings it to 29
     - 1
     - none found: binding the gate checks into the design's own bench fails sign-off's design check (bench/inside; commit 7165c2a, reverted 89f2356); seven survivors change no output in any cycle (M1-M5, M11) and one is unreachable (M6). ``make signoff`` runs the slice's release bars in a run of their own (6c87e16), so that the top's levels check reads the slice's whole run
     - sign-off mutants, commits 7165c2a and 89f2356 (record 049 k); the top by its own bench 26 of 30 (M8, M9)
     - open: the slice's release run fails its mutants bar
   * - RV-3
     - The top's levels check not applicable: its ``[[macro]]`` for the slice had no GDS
     - 2
     - the slice's ``7_eco.gds`` under the macro (commit c21f083)
     - ``signoff run --only levels`` on the release run of fa9a4d9: PASS (record 049 j)
     - closed by that run; the release run of 7f2f1ec repeats it
   * - RV-4
     - The top's worst slew 319.5 ps against 320 ps; setup +11.0 ps under the ECO's 20 ps margin; the ECO routed the whole top again for 4 changed nets (1 h 49 min) and gave away the closed route
     - 2
     - slew: the whole-block route drew ``_02504_`` 3.3 fF longer (267.9 to 319.5 ps) and the second pass swapped only to the limit; its swaps now work to 16 ps under it (8d9ebcb). Route: the DRT-1231 stops came from wire ends on a router worker edge inside a pin; the stage unroutes those nets with the changed ones and runs each route in a process of its own (record 050)
     - scratch on the release run's 6_final: 7 nets, 0 markers in five passes, 43 min; setup +20.1 ps by the second pass (record 050); with the derated views and the port pass, 117 nets, 0 markers, setup +20.0 ps, worst slew 302.6 ps (record 052 b)
     - open: the release run of 7f2f1ec (record 052); the ECO's port buffers stood at the slices' corners in c2b74cf (record 051 e), fixed in 72d6518
   * - RV-5
     - Port-budget readings differ between sessions and stages: the top's 7_eco summary read -47.6 ps (record 042) and -18.5 ps (record 050) where sign-off or the stage's own second pass met the paths
     - 2
     - the stages read the SDC before their parasitics or without reading the SPEF again after the SDC's loads (``signoff help timing``): 7_eco reads its SPEF again after the SDC; 6_final's and 7_eco's closing reports read extraction, SDC, SPEF (commits 8d9ebcb, c2b74cf)
     - the slice's 7_eco on the release run's 6_final in this order: setup +5.0 ps, hold +22.4 / +6.2 ps, as sign-off read that slice (+4.36 / +6.20 ps; record 048 d)
     - open: the top's readings against sign-off's in the release run of 7f2f1ec (record 052)
