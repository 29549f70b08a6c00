040 Slice ECO with a hold floor (scratch run)
=============================================

1. Date and commit: 2026-12-23 18:49-19:20, the 7_eco stage of commit
   df85e2a with two uncommitted changes to its routed ECO, on record 039
   c's 6_final (the same database as the release build's, figure for
   figure).
2. Configuration: ``ssu_slice``, stage 7_eco run by hand (the stage script
   with make's environment), THREADS 8, SS and FF, the flow's SPEF.
3. Changes under test: (i) after the Vt swaps, hold buffers wherever hold
   is under a floor of 10 ps (before: only under 0 ps); (ii) the detailed
   route's retry looks up the instance of a DRT-1231 pin by the name as
   the router prints it, with escaped brackets, before the unescaped one.
4. Seen (the stage log, ``7_eco.drc.rpt``):

   a. First try, (i) only: 9 hold buffers (9 endpoints under 10 ps at FF),
      123 nets unrouted with their neighbours; the detailed route stopped
      with DRT-1231 on ``u_pack.seg_q\[250\]_reg/SE`` and the retry
      stopped with "an instance not found": the committed retry strips the
      backslashes and the database keeps them, so it has never worked on a
      bracketed name.
   b. Second try, (i) and (ii): the retry found the pin's net (``net1268``,
      a branch of the scan enable's buffer tree), unrouted it and routed
      again; the second detailed route ended with 269 markers (102
      end-of-line keep-out, 95 shorts, 46 metal spacing), around x 48-57 um,
      y 17-19 um. Timing: setup +2.5 ps, hold +22.9 / +9.0 ps (SS / FF).

5. Decided: neither change lands before the release build. A hold floor in
   the routed ECO needs a retry that converges on a large net first; the
   slice keeps the FF hold of record 039 c (+6.5 ps, sign-off +6.5 ps).
   The retry's name lookup is listed as a weakness (README, section 5).
6. Changed after: none.
