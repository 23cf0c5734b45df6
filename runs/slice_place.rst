Slice placement
===============

The slice is placed with scan flops and clock gates from the first global placement. Flops are
swapped for scan flops in the floorplan stage, before the power grid. The chain is stitched after
the placement without pins, in a serpentine over 30 um bands, from ``scan_in`` to ``scan_out``
(2,649 flops), so the timing-driven global placement already sees it. Global placement is timing
and routability driven. Repair (``repair_design``, then ``repair_timing`` for setup and hold
with margins of 0.05 and 0.03 ns) runs at the slow and fast corners together ahead of detailed
placement. ``scan_en`` and ``scan_mode`` are free in the flow's SDC, so shift paths are repaired
for hold too.

Results
-------

Ideal clocks, 5% derates, 0.2 ns setup and 0.05 ns hold uncertainty, estimated parasitics.
The figures come from ``flow/slice/report_place.tcl``, which reads the committed SDC afresh.

===========================  ==============  ==============  ==============  ==============
Stage                        Setup WNS slow  Setup TNS       Hold WNS slow   Hold WNS fast
===========================  ==============  ==============  ==============  ==============
global placement (3_3)       +0.275 ns       0               -0.599 ns       -0.251 ns
detailed placement (3_5)     +0.426 ns       0               -0.020 ns       -0.002 ns
===========================  ==============  ==============  ==============  ==============

The global placement has no hold repair yet. The remaining hold misses after detailed placement
are SRAM data inputs, whose hold time is about 1 ns at the slow corner. Repair inserted 197 hold
buffers there, and legalization moved a few of them. Hold is repaired again once the clock tree
is built.

The worst setup path at both stages runs from ``u_bank_ctrl.event_bank`` to
``u_kalman.s1_acquire`` through 34 cell stages, 6.307 ns of arrival against 6.733 ns required
after detailed placement (6.458 against 6.732 after global placement).

.. code-block:: text

   Scene slow: setup WNS 0.426 ns, hold WNS -0.020 ns
   Scene fast: setup WNS 2.415 ns, hold WNS -0.002 ns

Cells by region after detailed placement (area in um2): upper band 63,954, lower band 222,587,
west channel 31,571, east channel 26,897. The bands fill to about 62% and 65% of their rows.

Checks through global placement
-------------------------------

``slice-gpl-check`` failed three times on the way.

* ``FAIL: 4076 supply pins are unconnected``. Port, repair and hold buffers are added after
  the grid and were never joined to VDD and VSS. ``global_connect`` now runs after global
  placement and after repair.
* ``[ERROR PSM-0069] Check connectivity failed on VDD`` after global placement, with
  ``PSM-0039`` for cells that are not on rows yet. After global placement the grid is now
  checked with ``-floorplanning`` (macros and fixed cells), and in full after detailed
  placement.
* ``[WARNING STA-0122] cell 'sg13g2_IOPad*' not found``, caught by the scan for constraints
  that match nothing. It comes from the dont-use list of global placement, which names pad cells
  that a slice never loads. The scan now reads the logs in which the SDC is read: the floorplan
  stage and the check itself.

On a copy of the SDC with ``sts_ready`` left out and a delay on a missing port, the check
stopped:

.. code-block:: text

   [WARNING STA-0366] port 'evt_spare' not found.
   Warning: There is 1 unconstrained endpoint.
   FAIL: check_setup found unconstrained endpoints, unclocked registers or loops

``scripts/check_floorplan.py`` passes on the placed database. On a copy with the track macro
turned to R90 it fails:

.. code-block:: text

   FAIL: u_track.u_macro is R90, the plan has R0 (only R0 and MX keep the pins facing the logic)
   FAIL: u_track.u_macro extends outside the core
   FAIL: 827 cells inside macro keep-outs, first ['_16729_ near u_track.u_macro', ...]
   check_floorplan: 3 failures in build/slice_flow_check/placed_r90.odb

Early sign-off
--------------

``signoff run signoff/trk_slice.toml --early`` on ``3_place.odb`` passes lock, constrained and
exceptions. Its sdc check fails only because the configuration has no ``[[timing.port]]``
entry, so the port budgets, driver and load have no limit to be held to. With an entry for
inputs of [0.1, 3.273] ns, outputs of [0.0, 3.273] ns, driver ``sg13g2_buf_4`` and 10 fF against
the mean arrival, a scratch copy of the configuration gave ``SIGNOFF PARTIAL`` with 22 of 22 sdc
items passed.

Not checked
-----------

The clock tree, routing, parasitics, IR drop and sign-off's own slack. The placement figures
use ideal clocks and the SRAMs' own slow and fast Liberty views.
