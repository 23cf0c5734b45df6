Slice sign-off
==============

The full sign-off of the routed slice (``signoff run signoff/trk_slice.toml -j 8``) has not
run yet. It reads ``6_final.odb`` and ``6_final.gds``, and neither exists: the second detailed
route was still clearing its last 55 markers after antenna repair when this record was
written (see the slice routing record). There is no verdict and no failing item to list.

Configuration
-------------

``signoff/trk_slice.toml`` names the files that ``make slice-final`` writes
(``1_2_yosys.v``, ``6_final.odb``, ``6_final.gds`` under the base results folder). The GDS
stream now merges the SRAM's own layout (``ADDITIONAL_GDS`` in ``flow/slice/backend.mk``), which
the decks need. No other change is known to be needed before the first run.

Expected risks
--------------

* ``clocks``: at global route the register tree spans 1.344 to 2.003 ns at the slow corner, so
  port registers far from the mean can miss the 300 ps window.
* ``slack``: hold was repaired to +0.10 ns at the fast corner with the flow's single RC. Sign-off
  times the fast corner with minimum RC.
* ``routing`` and ``antenna``: the route is not finished.
