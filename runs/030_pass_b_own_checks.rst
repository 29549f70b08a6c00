030 Pass B: own checks over the hierarchy
=========================================

1. Date and commit: 2026-12-23 07:58-08:40, commit 7c9f084 (in a work tree
   of it beside main, with the same build folder); both levels' 7_eco of
   records 025 and 026.
2. Configuration: ``make checks`` (CHECKS_THREADS 4), beside the top's
   whole sign-off run.
3. Command: ``make checks``, then ``make checks-reports`` (excerpts under
   ``reports/timing``, ``power``, ``ir``, ``figures``, ``scan``).
4. Seen: status 1 (limits not met: flat setup at SS, flat hold at FF).

   ==========================================  ========================  ===========
   figure                                      pass B                    limit
   ==========================================  ========================  ===========
   flat setup WNS func SS                      -58.9 ps (TNS -6.20 ns)   >= 0: miss
   flat hold WNS func SS / FF                  +23.0 / -7.5 ps           >= 0: miss
   flat setup WNS shift SS                     +3,471.1 ps               >= 0
   flat hold WNS shift SS / FF                 +13.9 / -23.9 ps          >= 0: miss
   core-clock skew, all flops, func SS / FF    79.3 / 82.9 ps            <= 100 ps
   skew: top's own / within a slice / slices   59.6 / 33.0 / 75.3 ps     (SS)
   standard-cell power, peak / idle (TT)       69.88 / 3.267 mW, 4.68%   idle <= 15%
   IR at peak, VDD / VSS (top + slice)         2.080 / 1.584%            <= 2.4%
   IR at 1.25 x peak, VDD / VSS                2.599 / 1.979%            < 3%
   SLVT slice / top                            2.04 / 10.40%             <= 32%
   slice utilisation at floorplan              54.05%                    >= 54%
   widest channel; aspect                      8.004 um; 1.860           <= 12 um; 1.8-2.2
   chain flush                                 every chain passes; a     -
                                               broken copy fails
   ==========================================  ========================  ===========

   Skew: earliest ``ctl_desc_base[14]_reg`` (723.8 ps at SS), latest a
   slice 7 index-buffer word (803.1 ps); pass A read 358.8 ps.
5. Decided: the clock structure meets the hierarchy's skew limit at both
   corners; hold at FF and setup at SS stay open.
6. Changed after: none yet.

7. Moved from the flow's comments (each comment now gives the setting's
   reason and cites this record):

   a. ``flow/ssu_top/clock.tcl``, hold margin: Pass B's top sign-off had
      hold at FF +1.9 ps func and -0.5 ps shift (record 029), the flat
      timing -7.5 ps func and -23.9 ps shift at FF (this record), with 5 ps
      of margin in the top's repairs.
