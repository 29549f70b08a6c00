028 Pass B: ssu_slice whole sign-off, recorded
==============================================

1. Date and commit: 2026-12-23 06:03-06:13, commit 7c9f084 (in a work tree
   of it beside main, with the same build folder); the slice's 7_eco of
   record 025; signoff 1.6d.
2. Configuration: ``signoff/ssu_slice.toml``, ``-j 6``, patience 2, with
   ``--record``.
3. Command: ``signoff run signoff/ssu_slice.toml -j 6 --record --out
   build/signoff/ssu_slice``.
4. Seen (``reports/signoff/ssu_slice_whole.txt``, ``runs/signoff.csv``):
   SIGNOFF PASS, 28 checks pass; not applicable: frozen, antenna, rebuilt,
   levels, faults, record (figures written). Setup +4.6 ps at SS, +86.9 ps
   at TT, +128.7 ps at FF; hold +29.0 / +20.6 / +10.8 ps; shift setup
   +4,693 ps; clock port skew 15.9 ps, clock slew 42.9 ps; power 13.85 mW
   (TT, the SRAMs at 2 mW each); IR 0.60% (4.22 mV); die 7,594.1 um2 (goal
   7,480-7,660); mutants 29 of 30, control 20 of 20; DRC 0.
5. Decided: the slice is signed off at this commit.
6. Changed after: none to the slice.
