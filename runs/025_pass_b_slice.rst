025 Pass B: ssu_slice at 54%, to 7_eco
======================================

1. Date and commit: 2026-12-23 03:54-04:53; flow of 7f21fba (the ECO's
   slew swap added before its 7_eco, 04:49), RTL of 10564a1.
2. Configuration: ``ssu_slice``, all stages; THREADS 8; func, SS and FF.
   Outline at 54% of the synthesised cells grown by the taps' 1.3%.
3. Command: ``make slice-final slice-views`` (run twice: the second reran
   7_eco with the slew swap, GDS, pictures and views).
4. Seen (``reports/route/ssu_slice_5_route.summary.txt``,
   ``ssu_slice_7_eco.summary.txt``, ``ssu_slice_7_eco.swaps.txt``):

   =========  ======================  ==================  ===========  ======
   stage      setup WNS / TNS (SS)    hold WNS SS / FF    mean clock   cells
   =========  ======================  ==================  ===========  ======
   3_place    +20.1 ps / 0            +59.0 ps / -        -            24,612
   4_cts      +2.3 ps / 0             +46.5 / +17.6 ps    427.4 ps     25,471
   5_route    -5.7 ps / -65.6 ps      +39.5 / +11.0 ps    439.9 ps     25,586
   6_final    -3.6 ps / -13.3 ps      +28.6 / +10.8 ps    413.6 ps     25,586
   7_eco      +4.6 ps / 0             +29.0 / +10.8 ps    413.6 ps     25,586
   =========  ======================  ==================  ===========  ======

   1. Die 99.036 x 76.680 um (7,594.1 um2, in the goal's 7,480-7,660);
      utilisation 54.0% at floorplan, 57.8% routed; SLVT 2.0%.
   2. 7_eco: 56 Vt swaps for setup, 1 for slew (``_29482_`` AO21x1 R to L,
      ``sub_data[31]_reg/D`` at 321.5 ps against 320 ps), no new cell.
   3. Clock at SS: sinks 394.1-446.5 ps (52.4 ps, the SRAMs' clock pins
      last), with the port's driver model; the views publish a clock tree
      path of 254.3-320.9 ps at SS.
   4. Whole sign-off of the 7_eco before the slew swap (``signoff run
      signoff/ssu_slice.toml -j 6 --out build/signoff/slice_s2``, not
      recorded, with the bench's clock-gate checks then in the working
      tree): SIGNOFF FAIL, 27 pass, mutants among them; failed: electrical
      (the one slew pin above) and record (figures against pass A's).

5. Decided: the slice's views of this 7_eco feed the top (record 026).
6. Changed after: none.
