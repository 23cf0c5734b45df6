Chip floorplan sizing
=====================

The top's core holds the 2 x 2 slice array, a south strip for the snapshot buffers, the host
transmitter, configuration, reset and scan, and the receiver strips along the west and north
edges. The slice array sits flush with the core's east edge. We size the receiver strips so that
the top's own standard cells reach 50% utilization, with utilization taken as cell area after
synthesis and scan over the core area less the slice and snapshot-buffer outlines.

Inputs
------

=============================================  ===========================
Item                                           Value
=============================================  ===========================
Top cells after synthesis (no pads, slices)    23,442
Top cell area after synthesis                  419,055 um2
Flops (each +14.5 um2 as sg13g2_sdfrbpq_1)     5,008
Top cell area after scan, A                    491,747 um2
Slice outline (stand-in abstract)              950.88 x 952.56 um
Snapshot buffer outline                        596.48 x 118.78 um
Channels between slices                        39.84 um (x), 37.8 um (y)
South strip, s                                 321.3 um
=============================================  ===========================

The south strip holds two rows of buffers facing each other across a 50 um channel
(2 x 118.78 + 50 = 287.6 um) and leaves about 34 um below the slices.

Derivation
----------

With w the west strip and the north strip equal to it::

   free = (w + 1941.6) (321.3 + 1942.92 + w) - 4 (950.88 x 952.56) - 4 (596.48 x 118.78)
        = (w + 1941.6) (w + 2264.22) - 3,906,481
   free = 2 A = 983,494 um2  gives  w = 114.3 um

We round to whole sites and rows: w = 114.24 um (238 sites), north strip 113.4 um (30 rows).

=====================================  =================================
Result                                 Value
=====================================  =================================
Core                                   2055.84 x 2377.62 um at (370.08, 370.44)
Die                                    2796.0 x 3118.5 um
Free area                              981,528 um2
Utilization (A / free)                 50.1%
=====================================  =================================

The figures rest on the slice stand-in abstract. When the slice's own abstract changes its
outline, the array and the strips move with it and the derivation is redone.

The receivers hold most of the top's cells, but the strips take only about 0.44 mm2 of the free
area, so the placer spreads receiver logic into the south strip and toward the channels' mouths.
Soft blockages keep it out of the channels themselves.
