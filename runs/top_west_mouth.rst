West mouth in global route of the top
=====================================

The work request and run descriptor ports (228 pins, ``wr_*`` and ``run_*``) enter the
west edge between bank 2 and bank 0, one track apart, alternating between M4 and M6. The
mouth is 11.88 um tall since the banks moved onto the top's tracks (y 109.656 to 121.536
um). We counted, in a global route of the top, every net whose guides cross the vertical
cut halfway along the mouth (x 45.5 um), layer by layer, against the tracks across the
cut:

.. list-table::
   :header-rows: 1

   * - layer
     - nets
     - tracks
     - use
   * - M2
     - 83
     - 308
     - 27%
   * - M4
     - 101
     - 247
     - 41%
   * - M6
     - 44
     - 185
     - 24%

All 228 nets cross on the three horizontal layers and the mouth itself has no overflow:
of the 38 overflow units that the router reported in the mouth's rows, every one lies
east of x 87 um, where the mouth meets the west channel and the response crossbar's
congestion spills into it. The pins themselves are placed as planned (``west 228 pins on
M4 and M6, y 112.016 to 119.248 um``).

This was a 5-iteration global route allowed to finish with congestion, on a database
whose routing overflowed elsewhere (142,142 track-gcells, see the top's back-end record),
so it shows the demand across the mouth, not a routed result. The stage's own report,
``build/flow/mtt/reports/7_1_west_mouth.txt``, gives the same count once global routing
converges. Detailed routing of the mouth has not been run.

Detailed route of the mouth
---------------------------

The first detailed route of the top (on the partitions' earlier views) still had 124
violations at these pins after ten passes (shorts and end-of-line spacing on M2 to M4 within
1 um of the die's edge). The top's grid has its first M5 straps at x 0.3 and 0.49 um, and
their via stacks down to the M2 rails take M4 tracks at every rail, while the pins stood on
adjacent M4 tracks within the keep-outs (7.56 um). The pins now use the whole mouth (11.88
um): the M6 pins on adjacent tracks, the M4 pins on every second track.
