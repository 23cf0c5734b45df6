Chip floorplan sizing
=====================

The top's core holds the 2 x 2 slice array, a south strip for the snapshot buffers, the host
transmitter, configuration, reset and scan, and the receiver strips along the west and north
edges. An east strip of 39.84 um lies between the slice array and the core's east edge, because
the slice's outputs, clock and reset pins are on its east edge, and repair buffers for slices 2
and 3 found no row within reach of them when the array was flush with the core's edge
(DPL-0036 on 36 buffers). We size the receiver strips so that
the top's own standard cells reach 50% utilization, with utilization taken as cell area after
synthesis and scan over the core area less the slice and snapshot-buffer outlines.

The netlist has ``EVENT_FIFO_DEPTH`` = 8, and the slice outline comes from the slice's placed
database (``build/views/trk_slice/trk_slice.lef``, written by ``flow/chip/slice_views.tcl``).

Inputs
------

=============================================  ===========================
Item                                           Value
=============================================  ===========================
Top cells after synthesis (no pads, slices)    18,752
Top cell area after synthesis                  330,100 um2
Flops                                          3,976
Top cells after scan and tie-cell repair       22,044
Top cell area after scan, A (measured)         411,571 um2
Slice outline (placed slice abstract)          954.24 x 971.46 um
Snapshot buffer outline                        596.48 x 118.78 um
Channels between slices                        39.84 um (x), 37.8 um (y)
South strip, s                                 321.3 um
East strip, e                                  39.84 um
=============================================  ===========================

A is measured on the floorplan database after ``scan_replace``, so it includes the scan flops
(``sg13g2_sdfrbpq_1``) and the 3,292 tie cells that the floorplan stage gives to every flop
without a reset and to the scan inputs. An estimate from the synthesis report (flops at +14.5 um2
each) gives only 387,752 um2 and would have left the top at 53%.

The south strip holds two rows of buffers facing each other across a 50 um channel
(2 x 118.78 + 50 = 287.6 um) and leaves about 34 um below the slices. The two buffer columns stand
10.08 um apart, closer than two row halos of 6 um, so that no row fragment is left between them
that the core straps would miss (PDN-0179 with a 20.16 um gap).

Derivation
----------

With w the west strip and the north strip equal to it::

   free = (w + 39.84 + 1948.32) (321.3 + 1980.72 + w) - 4 (954.24 x 971.46) - 4 (596.48 x 118.78)
   free = 2 A = 823,142 um2  gives  w = 54.7 um

We round to whole sites and rows: w = 54.72 um (114 sites), north strip 52.92 um (14 rows).

=====================================  =================================
Result                                 Value
=====================================  =================================
Core                                   2042.88 x 2354.94 um at (370.08, 370.44)
Die                                    2783.04 x 3095.82 um
Free area                              819,436 um2
Utilization (A / free)                 50.2%
=====================================  =================================

The strips are narrow (55 um), so most receiver logic is placed in the south strip and along
the mouths of the channels. Soft blockages keep it out of the channels themselves. When the slice
abstract changes its outline or the top's cell area moves, the array and the strips move with it
and the derivation is redone.
