Chip scan, clock trees and routing
==================================

The chip is taken from synthesis to GDS with the routed slice's views (``make chip-final``, after
``make slice-views``). The settings of stage 4 and later are in ``flow/chip/backend.mk``. Each
stage database is judged in func mode, one corner a session, with ``flow/chip/stage_judge.tcl``
into ``build/flow/trk_chip/reports/STAGE_judge_CORNER.rpt``.

Scan chains
-----------

``flow/chip/scan_stitch.tcl`` runs after global placement, since the pad ring leaves that as
the first placement. It stitches four chains:

.. code-block:: text

   chain 0: 422 rx flops, 581 core flops, slice 0, scan_out register
   chain 1: 413 rx flops, 581 core flops, slice 1, scan_out register
   chain 2: 413 rx flops, 579 core flops, slice 2, scan_out register
   chain 3: 414 rx flops, 581 core flops, slice 3, scan_out register

Chain 3's 414 rx-side cells include the falling-edge tx_clk flop at its head. Its first placement
run stopped on ``[ERROR ODB-0373] Attempt to connect iterm to dont_touch net pad_tx_clk``,
since the forwarded clock's net is kept from repair. The chain now leaves that flop through a tap
buffer, so the scan wire to receiver 3 is not a branch of tx_clk.

With the chains in place the placed slack fell in the flow's mode (scan controls free), where
``scan_in`` reached the receivers' first flops and the tx_clk flop at the functional period
against core_clk (rx_clk0 -2.899 ns, core_clk -1.089 ns). Those paths exist only in shift, so the
SDC cuts them for setup outside shift, and cuts the lockup latches' paths to core_clk there. The
placed core_clk slack then read -0.549 ns.

Clock trees
-----------

``flow/chip/clock_tree.tcl`` gives each rx_clk pad a spine buffer for its eight capture flops and
a branch buffer for the rest of the receiver, and the tree builder works only on core_clk,
tx_clk_div and the four branches. The builder's wire repair still buffered the spines
(``wire12270`` took two capture flops of link 3), so ``flow/chip/repair_clocked.tcl`` removes those
buffers and checks that each spine drives exactly its capture flops. The same hook removes the
placement's rebuffer chains (34 cells) before repairing on the tree.

Three runs of the tree stage, func mode at the slow corner:

==========================================  ===========  =============  ===========
Run                                         core_clk     tx_clk_div     tx_clk_div
                                            setup        setup          hold
==========================================  ===========  =============  ===========
first tree                                  -1.798 ns    +1.096 ns      -0.795 ns
rebuffer chains removed, SDC fixed          -1.725 ns    +1.936 ns      -1.897 ns
divider at the root, hold cells on it       -3.206 ns    +3.681 ns      -3.300 ns
divider at the root, scan tap, levels       -0.721 ns    -0.050 ns      -0.302 ns
==========================================  ===========  =============  ===========

The divider of tx_clk_div sat on a leaf of the core tree (insertion about 3.3 ns), and its clock
then passed the divider, the clock mux and a tree of its own, so the host registers were
clocked about 2 ns after the core registers that feed them. Moving the divider's clock pin to the
root made it worse at first: hold repair in the flow's mode found the divider's scan path to
the next chain flop (root clock against a leaf) short by 2 ns and put seven delay cells on the
divider's output, which is the source of tx_clk_div:

.. code-block:: text

   0.511    1.301 ^ u_host.divider$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
   0.594    1.895 ^ hold14449/X (sg13g2_dlygate4sd3_1)
   ...
   0.957    6.071 ^ hold13561/X (sg13g2_dlygate4sd3_1)
   0.443    7.226 ^ u_host.u_clock_mux.u_cell/X (sg13g2_mux2_2)

The divider's scan output now leaves through a buffer of its own and the source nets are kept
from repair. The last run also has the builder balance levels around the slices' obstructions.
At the fast corner that run has core_clk setup +2.769 ns and hold +0.013 ns, tx_clk_div hold
-0.221 ns and tx_data hold +0.694 ns. At the slow corner tx_data has +4.713 ns of setup and
-0.262 ns of hold.

Global route
------------

The slices block Metal1 to Metal5 in their abstract, and the top's nets between the strips and
the slices' edges must pass the 40 um channels and the strips, which are 40 to 55 um wide on
three sides. The first global route, with Metal2 to Metal5 and 50%, 35% and 15% held back,
overflowed in the flow (``GRT-0101`` with extra iterations still running after 15 minutes). The
same route taken in a separate session on ``4_cts.odb`` with ``-allow_congestion`` and five
congestion iterations gave:

=====================================================  ========
Layers and share held back                             Overflow
=====================================================  ========
Metal2 to Metal5, 50% / 35% / 15%                      40,693
Metal2 to TopMetal2, 50% / 35% / 15%                   20,296
Metal2 to TopMetal2, 15% on every layer                14,301
the same, no TopMetal1 obstruction in the abstract     17,650
=====================================================  ========

Almost every overflowing gcell has no capacity at all, over a slice: about 80 nets were routed
straight across a slice because the channels were full (each overflows about 154 gcells, the
height of a slice). They include the write data of snapshot buffer 1, which leaves slice 1's east
edge and must pass the middle channel past slice 0 to the south-east, and clock nets of the
core tree. The middle channel carries the snapshot outputs of slices 0 and 1 and the event and
configuration inputs of slices 2 and 3, about 300 nets, against about 175 vertical tracks on
Metal2, Metal4 and TopMetal1. The floorplan therefore cannot route as planned. The chip is taken
on with TopMetal1 and TopMetal2 open to signals, 15% held back and the overflow allowed, so that
this pass reaches a layout and sign-off.

In the flow the incremental routes of the stage's repairs each took over 15 minutes on that
overflow, so the run skips them (``SKIP_INCREMENTAL_REPAIR``) and repairs antennas once.

The recorded run's global route (5 minutes, three congestion iterations) ends with:

.. code-block:: text

   Metal2          681563        140584           20.63%             0 /  5 / 8578
   Metal3          671539        147345           21.94%             4 /  1 / 7955
   Metal4          685799         77858           11.35%             1 /  6 / 2486
   Metal5          684324         60425            8.83%             8 /  1 / 627
   TopMetal1       105226         13232           12.57%             0 /  3 / 838
   TopMetal2        66131          4171            6.31%             2 /  1 / 56

Its first run stopped on ``[ERROR GRT-0116]`` in the incremental route that follows power
recovery, which the stage runs without ``-allow_congestion``. ``flow/chip/route_layers.tcl``
now passes that option to every global route of the stage.

Detailed route and GDS
----------------------

One detailed pass (``DETAILED_ROUTE_END_ITERATION = 1``) took 24 minutes on 6 threads and left
its markers:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 101961.
   [INFO DRT-0199]   Number of violations = 36584.
   Total wire length = 2840134 um.
   Total number of vias = 230570.

The first GDS merge left the slice and the snapshot buffers as empty cells
(``LEF Cell 'trk_slice' has no matching GDS/OAS cell``), since ORFS merged only the platform's
layouts. The final stage now names every layout on ``GDS_FILES``. ``flow/chip/fill.py`` then
fills the copy that sign-off reads (``6_final_filled.gds``) in about two minutes.

The layout of this pass was built with the SDC of commit ``7bf13d8``, whose rst_n bound to the
link domains was 10 ns. The specification caps a maximum delay at 7 ns, so the committed SDC
has 7 ns again and no longer has the false path to the tx_clk port. Sign-off and the own checks
read the committed SDC. ``make chip-final`` rebuilds the chip on it from synthesis.

Timing of the routed chip
-------------------------

``flow/chip/stage_judge.tcl`` on ``6_final.odb`` with the flow's extraction, func mode:

=============  ==========  ==========  ==========  ==========
Clock          Setup slow  Hold slow   Setup fast  Hold fast
=============  ==========  ==========  ==========  ==========
core_clk       +0.631 ns   +0.144 ns   +4.064 ns   +0.003 ns
rx_clk0 to 3   +1.438 ns   -0.126 ns   +2.829 ns   -0.098 ns
tx_clk_div     +1.066 ns   +0.437 ns   +4.411 ns   +0.149 ns
tx_data        +4.447 ns   +0.613 ns   +4.202 ns   +1.511 ns
=============  ==========  ==========  ==========  ==========

That view times each slice by its Liberty view. The flat check (``make flat-timing``), with both
levels' netlists and parasitics in one session, reads core_clk setup at -2.080 ns at the slow
corner (427 endpoints) and hold at -0.127 ns at the fast corner, and the slice boundary at
-0.590 ns (u_reset_sync.released to slice 1's snapshot registers' resets) and -1.117 ns (slice
2's snap_valid to u_snap.expected). The sign-off run reads -2.851 ns of setup.

Sign-off
--------

``make signoff-chip`` (``signoff run signoff/trk_chip.toml -j 10 --record``) took 30 minutes,
DRC most of it:

.. code-block:: text

   SIGNOFF FAIL trk_chip (not signed off): 16 passed; failed: gatesim, equiv, rtl, crossings,
   routing, antenna, drc, lvs, slack, clocks, electrical, sdc, constrained, levels

Bench (21.00 events per us, 536 cycles), coverage, mutants (29 of 30, 19 of 20 in control), IR
drop (1.87% against 2%), grid, macros, structure and power passed. Routing, DRC, LVS and
antennas fail on the unfinished route. Two failures were the configuration's:

* ``crossings`` found the links' synchronizers and FIFO words without a ``[[crossing]]`` entry.
  Two entries now list them, and ``signoff run --only sdc,crossings,electrical --out
  build/signoff/trk_chip.toml_fix`` passes crossings.
* ``sdc`` found the reset and scan pins' delays counted from core_clk's mean arrival, against
  budgets at the pin. An ``against = "mean"`` in the configuration passed sdc but failed the
  lock (``files that are not locked set timing.port.against``), so the SDC now sets those delays
  at the pin edge. ``signoff run --only lock,sdc,slack,constrained,exceptions --out
  build/signoff/trk_chip.sdc_fix`` passes lock, sdc and exceptions. With about 3.4 ns of core_clk
  insertion the pins' own paths then miss: scan_out output setup -2.979 ns, rst_n removal at
  the core reset synchronizer -2.578 ns, scan_in hold at the first receiver flops -1.661 ns.

The output pads' 8 pF board load is listed under ``[[timing.macro_pin]]``. The whole run, made
again with these changes and every miss listed in ``signoff/pending`` (34 minutes):

.. code-block:: text

   SIGNOFF OPEN trk_chip (not signed off): 18 passed; open: gatesim, equiv, rtl, routing, antenna,
   drc, lvs, slack, clocks, electrical, constrained, levels ``gatesim`` stops every run at 4 ns on the slice's
assertion ``bank1_exclusive`` (``trk_bank_ctrl.sv:220``) in ``u_slice0``, from seed 1 and from
an all-ones power-up, which is not yet diagnosed.

Fill and density
----------------

``make chip-fill-check`` runs the kit's density deck on the filled GDS. Every global rule except
Metal2 passes with the committed ``flow/chip/fill.py`` (sign-off reads M2.j at 34.73% against 35%).
A denser Metal2 pattern, tried in a separate run but neither committed nor signed off, brings Metal2
to 36.07% globally. It still leaves 69 markers in 800 um windows over the slices (M2Fil.h 20,
M3Fil.h 10, M4Fil.h 20, M5Fil.h 19), since the slice alone holds only 17 to 24% on Metal2 to
Metal5 and the chip's fill stays out of it. The slice's own GDS needs fill on Metal1 to Metal5
(TopMetal2 kept free for the chip's straps) and a sign-off run of its own.
