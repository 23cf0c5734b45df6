Chip placement bring-up
=======================

The first run of the chip flow on the chip RTL passed synthesis and the floorplan (pad ring,
slices, snapshot buffers, capture flops, rows and power grid) and stopped in timing-driven global
placement. No placed database or placement slack exists yet.

What ran
--------

* Synthesis with trk_slice as a black box (stand-in abstract, 950.88 x 952.56 um): 23,442 top
  cells, 419,055 um2, 5,008 flops.
* Floorplan: die 2796.0 x 3118.5 um, core 2055.84 x 2377.62 um, 57 signal pads and 24 supply pads
  in the plan's order (see runs/chip_floorplan.rst for the sizing), scan_replace on every flop,
  capture flops fixed opposite their data pads, core ring and straps on TopMetal1 and TopMetal2,
  Metal5 grid over the snapshot buffers.
* Global placement, timing-driven, with the slow and fast corners loaded.

Failures and fixes
------------------

=====================================================  ==============================================
Seen                                                   Cause and fix
=====================================================  ==============================================
``RSZ-0169 Max cap for driver ... A_DOUT[9] ...        The buffer Liberty gives max_capacitance
unreasonably small 0.000pF``                           6.4e-14 under a pF unit. chip.mk writes
                                                       run-time copies with 0.064 pF.
Exceptions written with an empty ``-from`` and         scan_replace builds new instances, so the
``-to`` after the floorplan step                       exceptions lost their pins and some widened to
                                                       a whole clock. The floorplan step now hands on
                                                       the constraints file itself.
pdngen ran for 30 minutes at ``Inserting grid: core``  The grid script called pdngen, and the stage
                                                       calls it again. The script no longer does.
``Assertion '__n < this->size()' failed`` in           Open. OpenSTA aborts in rebuffering during the
``sta::RequiredCmp::requiredsSave`` from               first timing-driven iteration (12,600 of
``rsz::Rebuffer::fullyRebuffer`` (signal 6)            21,956 nets repaired).
=====================================================  ==============================================

Open items
----------

* The timing-driven global placement abort above. Next tries are a single thread (the abort is
  under ``BfsIterator::visitParallel``) and GPL_KEEP_OVERFLOW, before any change of the design.
* Placement slack, port slack and hold at placement are not measured yet.
* The slice figures rest on the stand-in abstract, so the floorplan is an estimate until the
  slice's own abstract replaces it.
