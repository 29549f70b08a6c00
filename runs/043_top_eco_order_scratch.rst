043 Top ECO: the SDC read before or after the SPEF (scratch runs)
=================================================================

1. Date and commit: 2026-12-23 21:20-21:40, on the release build of commit
   df85e2a (record 042): its top 6_final database and SPEF.
2. Configuration: ``ssu_top``; (a) two sessions that load 6_final at SS and
   FF the way 7_eco does, one reading the SDC with the tree built before
   the SPEF and one after it; (b) the 7_eco stage with the SDC before the
   SPEF (pass C's order), run by hand at THREADS 8 beside the release's
   top sign-off.
3. Seen:

   a. SDC after the SPEF (the release's 7_eco): ``scan_out[31]`` required
      at 1,369.5 ps, slack +21.9 ps; ``scan_out[38]`` +44.7 ps; worst path
      ``u_merge_plan.hit0_reg`` -45.5 ps. SDC before the SPEF: required
      1,299.7 ps, ``scan_out[31]`` -48.0 ps, ``scan_out[38]`` -25.1 ps, the
      same as 6_final's report and as the release 7_eco's own closing report
      (-47.6 ps), which reads the SDC again with the parasitics loaded. The
      release ECO's 131 Vt swaps reached +19.9 ps by its reading and touched
      no cell on the ``scan_out`` paths.
   b. Pass C's order: 101 Vt swaps, then no cell left to swap on the 50
      worst paths at -25.1 ps; 605 hold cells; stopped (killed) in its
      detailed route when the machine's free memory fell to 2 GB beside the
      top's sign-off.

4. Decided: the stage keeps reading the SDC after its SPEF. The top's
   sign-off (record 042) times every port path of that build as met; its
   only setup miss is an internal path (``st_col_v[0]_reg`` to
   ``col_data[214]_reg``, -10.4 ps). So the ECO's reading of the port
   budgets agrees with sign-off's, and the outlier is the stage's closing
   report, which reads the SDC a third time with the parasitics loaded and
   picks a register 70 ps earlier: the 7_eco summary's setup figure of the
   top (-47.6 ps) is not sign-off's. Why repeated reads of the SDC pick
   different registers is not found; listed (README, section 5). A revert
   to pass C's order was written and then dropped.
5. Changed after: none.
