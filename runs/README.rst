Astilbe-SSU: runs
=================

The runs of the flow, of sign-off and of the own checks that decided
something, failed ones included, with the figures each produced and the
report that holds them.

1. Files
--------

1. ``signoff.csv``: the main figures of the last recorded sign-off run of
   each level, written by ``signoff run signoff/NAME.toml --record``. The
   sign-off ``record`` check compares a run against it (2%, a slack 2% of
   the period). Only a recorded run changes it.
2. ``table.csv``: one row a run (columns in 2), written from the sources
   in 4; not generated.
3. ``NNN_name.rst``: one record a run, or a group of runs made for one
   decision, numbered in the order the runs were made. Each gives date and
   commit, configuration (level, stage, THREADS, corner, parasitics), the
   command, what was seen (figures with their report), what was decided,
   and what changed after.

2. Columns of table.csv
-----------------------

1. ``run``: the record number; ``id``: the run within the record (a, b, ...).
2. ``date``: date and time (UTC) of the commit that first records the run
   (git log). Scratch runs were made before that commit and kept no
   database.
3. ``recorded_in``, ``flow_commit``, ``rtl_commit``: commits. A flow
   written ``~b1be2b2`` is the uncommitted flow that commit b1be2b2 then
   holds (a scratch run); ``7170fc2 (no centring)`` is that flow without
   its one change under test.
4. ``level``: ``ssu_slice``, ``ssu_top``, or ``both``.
5. ``stage``: the stage reached (``1_synth`` to ``7_eco``; ``eco`` is the
   ECO stage before it became 7_eco), ``signoff`` (a whole sign-off run),
   ``signoff --only X`` or ``--early``, or ``checks`` (the own checks over
   the hierarchy).
6. ``threads``: OpenROAD's THREADS, or sign-off's ``-j``.
7. ``parasitics``: ``placement``, ``grt`` (global-route estimate), ``rcx``
   (the flow's own extraction, the platform's rules), ``signoff`` (sign-off's
   extraction).
8. ``setup_wns_ps``, ``setup_tns_ps``: func mode, SS (0.63 V, 100 C), 5%
   OCV, 35 ps setup uncertainty (the requirements, Exit).
9. ``hold_wns_ss_ps``, ``hold_wns_ff_ps``: func mode, 8 ps hold uncertainty.
10. ``grt_overflow``: the global route's total overflow (``0`` for none).
11. ``drc``: detailed-router markers of the flow, or the sign-off DRC deck's
    violations for sign-off rows.
12. ``die_um2``, ``util_pct``: die area; cells, taps and macros over the
    core.
13. ``cells``: cells placed (taps and fill aside), or synthesised cells for
    ``1_synth`` rows.
14. ``result``: what the run ended with, or the sign-off verdict.
15. ``source``: the report of the figures. A path under ``reports/`` is the
    committed excerpt; ``COMMIT:path`` is a file as committed then (read
    with ``git show``); ``build/...`` is the build folder, which the next
    run of the same stage overwrites.
16. ``-``: not measured, or not known from any source.

3. Records
----------

=====  =================================================  ==========================
No.    Run                                                Decided
=====  =================================================  ==========================
001    First placement of both levels, early checks       floorplan stands; regions
002    Top synthesis at MERGE_PORTS 2, 3, 4                MERGE_PORTS = 4
003    Function sign-off at 10564a1                        RTL freeze basis
004    Top placement scratch runs (east end, regions)      east end 48 um, regions
005    Top clock root scratch runs                         root mux fixed, BUFx12
006    Slice first clock tree and route                    SRAM clocks, hold margin
007    Slice first whole sign-off                          ECO needed
008    ECO: the resizer on the routed database             own Vt swaps
009    Slice at 8 threads                                  THREADS default 8
010    Top clock tree: datapath gate free and centred      gate centred
011    Top global route with the 90 um spine               spine 100 um, gap 20 um
012    Top tie-cell fanout                                 one tie cell a load
013    Top scan wires to the far slices                    150 um wire limit
014    Slice ECO with hold buffers (scratch)               lock, pad, reroute, retry
015    Pass A: ssu_slice to 7_eco                          -
016    Pass A: ssu_slice whole sign-off                    slice OPEN (mutants)
017    Pass A: ssu_top to 7_eco                            -
018    Pass A: the 7_eco DRC report lost                   command as a list
019    Pass A: own checks over the hierarchy               misses listed
020    Pass A: ssu_top whole sign-off, recorded            pending rows
021    Top sign-off, structure only                        [[allow]] entries
022    Pass A: ssu_top whole sign-off, second run          top OPEN
023    Slice clock tree probes                            ICGx4, BUFx16f tree
024    Top clock structure probes                         specification 10.9
025    Pass B: ssu_slice at 54%, to 7_eco                 -
026    Pass B: ssu_top to 7_eco                           strap at pin edge next
027    Top with the micro-op buffer, to 4_cts (side)      buffer lands
028    Pass B: ssu_slice whole sign-off, recorded         slice PASS
029    Pass B: ssu_top whole sign-off, recorded           top FAIL, pending rows
030    Pass B: own checks over the hierarchy              skew met
031    Pass C: ssu_top to 7_eco (grid halo 1.0 um)        0 router markers
032    Pass C: ssu_slice whole sign-off at 448e061        slice PASS
033    Pass C: ssu_top whole sign-off of 031              ir, slack fail
034    Pass C: own checks on 031                          grid halo 0.5 um
035    Pass C: ssu_top to 7_eco again                     setup +14.2 ps
036    Pass C: ssu_top whole sign-off, recorded           top PASS
037    Pass C: own checks on 035                          flat misses listed
038    Pass C: ssu_slice whole sign-off at e05b231        slice PASS
039    Slice budgets for the flat reading (scratch)       scan_out 1,040 ps, lane hold
040    Slice ECO with a hold floor (scratch)              not landed
041    Top chains ending on their nearest flop (scratch)  not landed
042    Release run of df85e2a (make signoff)              top FAIL, 1.0 not marked
043    Top ECO: SDC before or after SPEF (scratch)        order kept
044    Closure build: leaf trim, 7_eco second pass        skew met; top slack, cap
045    Closure build: 7_eco skew and capacitance repair   both levels PASS; checks pass
046    SI judged at the skew; release run of 221dc46      FF hold +11.0 ps (scratch)
047    Release run of 7aeae70 stopped; chain tails; ECO   top -16.7 ps, 666 markers
048    ECO routes the whole block; release run fa9a4d9    both PASS; checks 1 miss
049    Derated views; shift-mode port hold (probes)       view hold +23 ps FF
050    ECO routes only the changed nets (scratch)         changed nets only
051    Release run of c2b74cf, stopped at 4_cts           ECO buffers misplaced
052    Release runs of 72d6518 (stopped), 7f2f1ec         stopped: machine replaced
053    Release run of d5db0f0: SRAM model, skew, proof    skew 118.2 ps, a miss
054    Clock window at 7_eco; make signoff at 6a05ad8     skew 87.4 ps, met
=====  =================================================  ==========================

4. Sources, and what is lost
----------------------------

1. Figures come from the committed excerpts under ``reports/``, from files
   as committed earlier (``git show COMMIT:path``), from sign-off's
   ``build/signoff/NAME/report.json``, from the build folder's
   ``build/BLOCK/reports/*.summary.txt`` and ``build/BLOCK/logs/*.log``,
   from commit messages and from earlier README text.
2. The build folder holds the last run of each stage only:
   ``build/BLOCK/logs/STAGE.log`` of pass A replaced every earlier log.
   Scratch runs (an uncommitted flow, or a stage run outside make) kept no
   database or report; what they showed survives only in flow comments,
   commit messages and README text, which each record quotes and names.
3. A record says where each figure came from, and says so where a log line
   is lost.
