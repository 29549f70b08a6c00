# Astilbe-SSU: review table

One row per finding of the plan's design review (DR-1 to DR-14), and of the second review (cases C1 to C5, doc/design_review.rst). "Shown by" is the test or run that must show the fix; "State" says what that run gave, and names the run. A row is closed only when its run has shown it.

| # | Finding | Fix in the specification | Shown by | State |
|---|---|---|---|---|
| DR-1 | Element order on a shared column | Top grants in element order; a plan record selects each column (7.3, 8.3); no `taken` | bench `+test=stalls` (random lane stalls, VL mod 8 != 0); assertion in `steer` (no column carries two words) | closed: `+test=stalls` passes (bench, commit of this table); `steer` asserts one word a column |
| DR-2 | Flow-control round trip | Superseded by grants: no held word, no round trip on the data path (14.1); address queue of 3 a slice covers the 4-cycle grant loop (7.2) | FIGURE contig_cycles; top cell count at first synthesis | closed: FIGURE contig_cycles 70 against 64 + 9 (bench); top counted at first synthesis (README 3.1) |
| DR-3 | Reset behind root clock gates | Reset force on every enable for reset + 2 cycles (10.4) | bench `+test=reset`; sign-off gatesim from all-ones and random starts | closed: `+test=reset` passes; sign-off gatesim passes on the final netlists of both levels from three random starts and all ones (pass A, README 3.5, 3.6) |
| DR-4 | Lane beats and BIST into a gated slice | Ungated `lane_ready`; wake on `ctl_wake`, registered `lane_valid`; beats only for a held descriptor (5.3, 10.3) | bench `+test=stalls` (beats with the micro-op after an idle gap); `+test=bist` from idle | closed: `+test=stalls` (beats with the micro-op after an idle gap) and `+test=bist` from idle pass |
| DR-5 | Credits into gated domains | Credit counter and input flop ungated (4.2, 10.3) | bench `+test=credits` (late returns across idle gaps, CREDIT_STATE read back) | closed: `+test=credits` passes (late returns across idle gaps, CREDIT_STATE read back) |
| DR-6 | Line-crossing segments on one column | One word a crossing segment; the top splits it from the offset (8.2, 8.4) | bench `+test=strided` (FIGURE contig_misaligned_cycles against 65 + 9), `+test=cross` | closed: FIGURE contig_misaligned_cycles 70 (65 lines + 5); `+test=cross` passes |
| DR-7 | Back-to-back stores reuse staging words | Double buffering by regions (5.5) | bench `+test=workload` (FIGURE busy_pct over the peak window) | closed: FIGURE busy_pct 100 over the peak window (bench) |
| DR-8 | BIST started with a store in flight | BIST_START is a barrier; lanes held; staging cleared after (11.1) | bench `+test=bist` | closed: `+test=bist` passes (store's writes correct, BIST passes, exact BIST duration of specification 11.3) |
| DR-9 | Latency with small segments | Age limit of 3 plan cycles, flag registered a cycle ahead (8.2, 9.1) | FIGURE latency_cycles from `+test=workload` (every NF x EEW, zero stride) at most 9 | closed: FIGURE latency_cycles 9 over every NF x EEW with zero stride (`+test=workload`) |
| DR-10 | Spine short of tracks at the east mouth | Data-only column buses, 513 wires a column (14.2); spine sized from the first global route | top global route with no overflow; congestion map | shown: the plan's 90 um spine overflowed 8,087 times at the east mouth (flow of 7170fc2); at 100 um with a 20 um east gap the top routes with no overflow and no DRC marker (pass A, README 3.3, 3.6); the mouth reads 81% of its tracks at placement, over the plan's 60% |
| DR-11 | Top size over its estimate | One port register a column, no landing queues; count at first synthesis; MERGE_PORTS from the count | cell count per level at first synthesis (README) | shown, over estimate: top 34,865 cells at first synthesis against 16,000 (README 3.1) |
| DR-12 | IR drop with one source point a bump | Points spread over each pad, pad-wide M9 straps (plan 6) | sign-off ir at both levels; IR maps at peak and 1.25 x peak | shown at peak: sign-off ir passes at both levels (pass A); own IR maps from the bumps: top at the slice pins plus slice 1.585% (VDD) and 1.192% (VSS) at peak, 1.981% and 1.489% at 1.25 x peak (README 3.7) |
| DR-13 | SRAM power counted twice | Power view without the placeholder internal power, arcs checked equal to the kit's | views check; power report with 2 mW a SRAM | shown: view check passes and fails on a changed arc; sign-off power at both levels and the own power check count 2 mW a SRAM, 64 mW for the 32 (README 3.5, 3.7) |
| DR-14 | Skew over gated and ungated branches | Few ungated flops beside each root; tree below the root gate | skew at the first tree; flat timing over the hierarchy | open: skew over the hierarchy's flops 358.8 ps at SS against 100 ps (flat check, pass A, README 3.7); within a slice 67.1 ps; the top's tree needs rework (README 5, item 4) |
| C1 | `taken` caps a slice at a word every 3 cycles | Grants, fixed timing after a grant (7.3, 7.4) | FIGURE contig_cycles | closed: FIGURE contig_cycles 70 |
| C2 | Slices read ahead and break the latency | Addresses ahead, in-order grants (7.2, 8.2) | `+test=scatter` FIGURE latency_cycles, scatter_cycles | closed: `+test=scatter`: latency_cycles 7, scatter_cycles 261 |
| C3 | New credit count with credits outstanding | Counter of writes outstanding (4.2) | `+test=credits` | closed: `+test=credits` passes (depth rewritten with writes outstanding) |
| C4 | Next store overwrites staging in use | Regions per store (5.5) | `+test=vl_edges` | closed: `+test=vl_edges` passes (back-to-back IEW 32 and EEW 64 NF 8 stores) |
| C5 | 64-byte crossing segment split unknown | Offset on the address channel; top forms masks (14.2) | `+test=cross` | closed: `+test=cross` passes (NF 8 EEW 64 at offsets 8 and 40) |

## Known mutant survivors

Sign-off's mutants check (the draw of the RTL as committed; runs named in the README) leaves these survivors. Each was read against the specification; none is shown at the top's ports under the specified protocol, so no bench check can catch it. The design is not changed to remove them.

| level, mutant | change | why no port shows it |
|---|---|---|
| slice 5 | `wake_q` reset value stuck at 1 | the gate stays open one cycle after reset, while every flop is freshly reset and idle: power only |
| slice 7, top 15 | root gate enable stuck at 1 | the clock never stops; every gated flop is at its idle fixed point when the gate would close (specification 10.6): power only |
| slice 8 | `ctl_busy \|\| lane_busy` inverted in the slice's busy term | idle: the gate stays open (power only); busy with a store: `ctl_wake` already holds the gate open, since a store stays open until its last line write (8.1) |
| slice 16, top 16 | descriptor-queue busy or slice busy stuck at 1 | the gate never closes: power only |
| slice 25 | registered `lane_valid` wake stuck at 0 | a beat is accepted only for a held descriptor, which comes after 2 cycles of `ctl_wake` (7.1): the wake term is always covered |
| slice 29 | case label of EEW 16 in the field assembly, bit 0 inverted | changes only segment byte 58 at EEW 16, byte 2 of a zero-extended 16-bit field, always 0; it differs only with grants to one slice in consecutive cycles, which 7.3 forbids (asserted) |
| slice 30 | BIST-end clear of the staging-done flags stuck off | BIST starts only with no store open, and each slice clears the flags at its last read, so they are already clear when BIST ends |
| top 12 | column valid register stuck at 1 | slices deliver `sub_valid` exactly when the plan record says (7.4, asserted in `steer`): the term equals the record's bit |
| top 19 | column valid dropped from the datapath gate enable | a column is valid only while its store is open, which already holds the enable |
| top 101 | lane busy stuck at 1 | the slice gate never closes: power only |

At the slice level this leaves 23 of 30 caught against a bar of 26: the check stays failing and is listed in signoff/pending.
