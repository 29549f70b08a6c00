# Astilbe-SSU: reference model, vector generator and bench

Scope: the Python reference model of the segment store sequencer, the generator of the bench's vector files and the self-checking bench `tb/ssu_tb.sv` of `ssu_top`. Sources: the specification (doc/specification.rst, cited by section), the requirements (R1-R9) and the design review (DR-1 to DR-14).

## 1. Files

| file | what |
|---|---|
| model/ssu_model.py | reference model, Python 3.11, standard library only |
| model/test_ssu_model.py | self-test on hand-computed cases (`cd model && python3 -m unittest`) |
| model/gen_vectors.py | writes tests/cases/vectors/RUN.txt for the twelve bench runs, seed 0x55AD2024 |
| tests/cases/vectors/*.txt | generated; committed with the generator; do not edit |
| tb/ssu_tb.sv | the bench, top module `ssu_tb` |
| mk/vectors.mk | `make vectors`, `make check-vectors`, `make model-test` |

## 2. Model

2.1 Input: micro-op words (section 3) and each lane's beats in order over all stores (section 5.1). `ssu_model.run(uops, lane_beats)` executes them in order; `Unit.store_own(op, beats)` takes one store with its own beats.

2.2 Output per store: the byte writes in element order as (address, value, element, store), addresses mod 2^48 (section 1.2); the memory image after all stores (last write wins); `lines_of` gives the one or two lines a segment touches (section 1.4).

2.3 Lane beats (5.1, 5.2): `pack_lane_words` packs field and index words from bit 0; `unpack_lane` consumes one store's beats per lane, keeps the k-th beat of each tag as word k, and drops (and counts as a lane error) a beat with a tag outside the store's set or beyond its count. A lane with no slots expects no beats.

2.4 Deterministic status words (section 4): CAP for a given MERGE_PORTS; STATUS bits bist_done, bist_pass, bad_op, lane_error, credit_error (busy and bist_running depend on timing); CREDIT_DEPTH; CREDIT_STATE for a given count of outstanding writes (D of 0 taken as 1, available max(D - W, 0)); BIST_RESULT for a set of stuck-at faults by a March C- run over every SRAM (section 11.2: backgrounds 0x5555... and its complement; the first failing slice is the lowest numbered, within it the first miscompare in time, then the lowest SRAM). PM_* registers depend on timing and are not modelled. The one timing figure the model holds is the BIST duration of section 11.3 (`BIST_CYCLES`, from the March C- operation count), which the generator writes on each `B` line.

2.5 Assumption the specification leaves implicit: within a segment, field 0 is at the lowest address and each field is little-endian (byte i of field f of element e at a(e) + f x EEW/8 + i).

## 3. Vector file format

One command a line, fields separated by one space, hex without prefix. The bench executes commands in order; stores' data lines follow their S line.

| line | meaning |
|---|---|
| `# ...` | header: generated, by what, seed |
| `T run watchdog seed` | run name, watchdog in cycles, seed of the bench's own random stalls and credit delays |
| `S n uop lines pre ne b0 .. b7` | store n (from 0): 128-bit micro-op; exact number of line writes or -1; lane beats presented `pre` cycles before the micro-op (0: the same cycle); ne element lines and b0-b7 lane beats follow |
| `E e addr nb data` | element e writes nb bytes from addr; byte i is data[8i+7:8i]: the model's per-byte write list in run-length form |
| `L lane tag data` | one lane beat, in the lane's order |
| `R uop mode value mask name` | CFG_READ; check by mode (below); name: FIGURE name or `-` |
| `W uop` | CFG_WRITE |
| `U uop` | another op code (accepted, ignored, sets STATUS.bad_op) |
| `B n` | BIST_START; it leaves the micro-op buffer exactly n cycles after the BIST can start (section 11.3: the cycle before it requests BIST at the buffer's head, or the last line write of the stores open then), so the micro-op behind it executes in cycle n + 1 and `uop_ready`, if the buffer is full, is high again then |
| `I n` | n cycles with no micro-op |
| `Q limit` | wait until every store is complete, every beat taken, every read answered and (unless credits are held) every credit returned, then 8 cycles; fail after limit cycles |
| `K mode a b` | credits: `imm a` (a cycles after each line write), `rand a b`, `hold`, `release a` (held credits a cycles apart, then imm 1), `spurious` (one credit with none outstanding) |
| `P lane pct` | lane stall: a free lane presents its next beat with probability 1 - pct/100 a cycle |
| `F en slice sram addr bit value` | stuck-at fault through ssu_fault_pkg (section 11.4) |
| `Z n [post [hold]]` | rst_n low for n cycles, then post cycles (10 if not given) before the next command; hold 1 (with post 0): the next micro-op is held on `uop_*` with `uop_valid` high through the reset, the buffer being full when rst_n falls, and taken when `uop_ready` rises after it |
| `M name` | print `FIGURE name` with the simulation time in ns |
| `N text` | a note printed in the log |

Read modes: `eq` (data & mask = value: the model's word), `cap` (bits 31:4 as the model, MERGE_PORTS 2-4; prints FIGURE merge_ports), `credit` (CREDIT_STATE from the bench's count of line writes less credits returned and the depth, in the cycle before the read executes), `lines` (PM_LINES equals the bench's count since its clear), `lat` (PM_LAT_MAX at most 9 and at least value once lines have left), `stcyc` (PM_STORE_CYCLES of the last completed store between its first-to-last line write + 6 and + value, 9 where no credit can have delayed its first line; FIGURE name), `busy` (PM_BUSY at most the window since its clear and at least value percent of it; FIGURE busy_pct), `nz`, `same` (as the last read of that address), `info`.

Exact line counts (`lines` of S): where no two elements share a line (one write per element and line, at any timing), or for contiguous stores with S = 16, 32 or 64, no lane stalls, credits returned at once and staging balanced (the store alone, or with S <= 32 and VL mod 8 = 0 right behind a strided store with NF x EEW <= 256 and VL mod 8 = 0, so that it stages in the other buffer, section 5.5): one write per line touched (section 9.2). A store that cannot overlap the one before starts staging lane by lane as that one drains; an element may then be absent in its plan cycle and the open line leaves early (8.2), so no exact count is given.

Where segments overlap, the generator changes data so that each byte address receives distinct values within a store; the bench's per-byte match then names the element and its order check is exact.

A section added to a run later draws from its own random stream (`Run.own_rng`), so that the run's earlier stores and the bench's seed (drawn last) stay as they were.

## 4. Bench

4.1 Plusargs: `+test=RUN` (tests/cases/vectors/RUN.txt), `+period_ns=P` (clk, default 1.25). scan_clk toggles at 10 ns except in the workload run (held, so the idle window sees no scan clock). Inputs change and outputs are sampled at the falling edge of clk. rst_n low for 10 cycles at the start; outputs are judged from its release.

4.2 Checks: every masked byte of each line write against the oldest open store's per-byte list (entries popped up to and including the first equal value: superseded merged writes pass, order is kept, a byte with no match fails); element order between line writes of a store (8.5); bytes outside the mask 0 and lw_addr[5:0] = 0 (2); exact line counts where given; each store ends with every entry popped; no line write without an open store or after a reset before a new store (DR-3); line writes outstanding below the depth (4.2); `uop_ready` in every cycle against the bench's model of the micro-op buffer (3.2; section 4.4); each CFG_READ answered in the cycle after it executes at the buffer's head and no other st_valid (3.2); lane_ready only while the lane's next beat belongs to a store that seq has accepted (5.3, 8.1); the CREDIT_DEPTH and BIST_START barriers and the exact BIST duration through the model (3.2, 11.1, 11.3); for a store right behind BIST_START or a CREDIT_DEPTH write with a CFG_READ right behind it, the cycle in which seq accepts the store, as the model's wake rule gives it, from that read's answer 3 cycles later (8.1; a line `checked: store N right behind ...` gives its head and acceptance cycles, counted from cycle 0 of 11.3 or from the cycle before the write executes); during a reset (`Z`), counting the cycle that drives `rst_n` low as 0, no line write after cycle 3, `lw_valid`, `st_valid` and `uop_ready` 0 from cycle 4 and `lane_ready` 0 from cycle 5, and, counting the cycle that drives `rst_n` high as 0, `uop_ready` 0 in cycles 1-3 and the buffer empty from cycle 4 (10.2). A miscompare prints a line starting `%Error`; the last line is `BENCH PASS` or `BENCH FAIL`.

4.3 Runs and FIGURE lines

| run | content | figures |
|---|---|---|
| workload | a 4 x 32-bit VL 256 contiguous store alone; 10 back-to-back (peak window over stores 3-10, PM_BUSY cleared at its start); 400 idle cycles; latency sweep over NF x EEW with stride 0 and S, VL 17 | contig_cycles, busy_pct, peak_start_ns, peak_end_ns, idle_start_ns, idle_end_ns |
| scatter | indexed IEW 32, 256 elements each on its own line; IEW 16 and 8 | scatter_cycles |
| strided | negative and zero strides, misaligned bases, wrap at 2^48, misaligned contiguous at offset 8 (65 lines); contiguous 2 x 64-bit VL 256 at offset 8 alone (65 lines: each lane's staged slots pass 16 words a field before its staging completes, 5.6) | contig_misaligned_cycles |
| formats | every NF x EEW strided and indexed (IEW 8/16/32, code 3), VL mod 8 != 0, beat orders slot-major, field-major, random | |
| vl_edges | VL 1, VL field 0, 255, 256; back-to-back pairs incl. regions that cannot overlap (5.5) | |
| credits | starvation 200 cycles, slow return, depth 16 -> 16 and 16 -> 4 with 10 outstanding, depth 0 -> 1, 63, depth write behind a store, late credits across idle (DR-5) | |
| stalls | independent lane stalls 10-60 %, lane 0 at 80 %, beats with the micro-op after 300 idle cycles, beats 6 cycles ahead of it (DR-1, DR-4); micro-op back-pressure: stores back to back with reads, writes and bad op codes between, the buffer full behind two open stores and behind a CREDIT_DEPTH barrier with the next micro-op held, eight reads one a cycle, reads behind a store's wake lead (3.2) | |
| config | every register, unlisted addresses, clear on write, read-only writes, bad op codes, lane errors, credit error, reads during a drain | |
| reset | reset during a drain, during staging, with credits outstanding (DR-3); reset in mid-traffic with two stores open, the buffer full and the next store held through the reset; a read and a store in the first cycle after a reset from idle; reset with the buffer full behind a CREDIT_DEPTH write (3.2, 10.2) | |
| bist | BIST_START right behind a 256-element store; BIST from idle (DR-8, DR-4); exact duration (11.3); a store right behind BIST_START and right behind a CREDIT_DEPTH write, each from idle and behind an open store, with a CFG_READ behind the store: acceptance after the 2-cycle wake lead (8.1, design review UB-4) | |
| bist_fault | three stuck-at faults (slice, SRAM, address, bit), then none | |
| cross | NF 8 EEW 64 at offsets 8 and 40, crossings on one column, scattered, negative and zero stride crossings (DR-6) | |

Every run prints `FIGURE merge_ports` (from CAP) and `FIGURE latency_cycles` (the largest PM_LAT_MAX read in the run), then a line with the micro-op buffer counts (cycles whose `uop_ready` was checked, cycles with a micro-op held on `uop_valid` while `uop_ready` was low, micro-ops executed), a line with the stores right behind a barrier and how many of them had their acceptance cycle shown by a read behind, and a line with the counts it checked.

4.4 Micro-op buffer model. The bench keeps the micro-ops taken at `uop_*` and not yet left, oldest first, and steps them a cycle ahead: the oldest is the head; CFG_READ, other CFG_WRITEs and other op codes execute and leave in the head's first cycle; a store is accepted by seq in the first cycle with fewer than two stores open and `ctl_wake` high in that cycle and the one before (`ctl_wake`: a store open, a store at the head or BIST running in the cycle before; 7.1, 8.1) and leaves in the next; a CREDIT_DEPTH write executes in the first head cycle with no store open (open: from seq's acceptance to the store's last line write) and leaves in the next; BIST_START requests BIST in the first head cycle c with no store open and leaves n cycles after c - 1 (the `B` line). `uop_ready` is then high in a cycle iff at most one micro-op is held at its start. A micro-op acts on the bench's state (reads capture, clears, the depth) when it executes, not when it is taken.
