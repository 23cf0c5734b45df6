Slice clock tree and routing
============================

The slice is taken from the detailed placement (``3_place.odb``, +0.426 ns setup with ideal
clocks) through the clock tree, global and detailed routing, fillers, the final report and the
GDS. The settings of stage 4 and later are in ``flow/slice/backend.mk``, and every stage writes
its own database under ``build/flow/trk_slice/results/ihp-sg13g2/trk_slice/base/``.
``flow/slice/report_backend.tcl`` reads each database afresh with the committed SDC, the slow
and fast corners and 5% derates, and gives the figures below.

Clock tree
----------

The kit's fanout limit of 8 holds for clock nets too, so leaf clusters take 8 sinks
(``CTS_CLUSTER_SIZE``) and the trunk is buffered every 100 um (``CTS_BUF_DISTANCE``). The tree
builder found eight clock nets: the SRAM clocks, the register tree, and the six gated clocks
behind the ``sg13g2_slgcp_1`` gates.

.. code-block:: text

   [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 2147 sinks.
   [INFO CTS-0019]  Total number of sinks after clustering: 329.
   [INFO CTS-0018]     Created 452 clock buffers.
   [INFO CTS-0016]     Fanout distribution for the current clock = 2:13, 3:18, 4:20, 5:82, 6:33, 7:38, 8:179..

Timing is not repaired by the stage itself (``SKIP_CTS_REPAIR_TIMING = 1``). The hook
``flow/slice/repair_clocked.tcl`` sets ``::clock_tree_built``, reads the SDC again so that every
port budget counts from the registers' mean clock arrival, repairs setup and hold at both
corners, legalizes and joins the new cells to the supplies. The written ``4_cts.sdc`` holds the
134 port delays once each, all with a ``-reference_pin``.

With the placement's setup margin of 0.05 ns the repair had nothing to do, since the worst
path after the tree was +0.064 ns (``scan_en`` into a clock gate's test enable, a path that exists
only in the flow's mode). Setup is expected to read worse at global route, so we repair the tree
to 0.3 ns (``SETUP_SLACK_MARGIN``) and hold to 0.1 ns (``HOLD_SLACK_MARGIN``). Neither value
reaches an earlier stage: the place stage of ORFS drops both margins, and the floorplan repairs
nothing once the ABC buffers are removed. The placement therefore came out bit for bit the same
after ``backend.mk`` was included.

.. code-block:: text

   worst slack max 0.06
   worst slack min -0.15
   repair_timing -setup_margin 0.3 -hold_margin 0.1 -repair_tns 100 -match_cell_footprint -verbose
   [INFO RSZ-0094] Found 7 endpoints with setup violations.
   [INFO RSZ-0046] Found 198 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 207 hold buffers.
   worst slack max 0.32
   worst slack min 0.10

Most hold repair is at the SRAM data and address inputs, as at placement (first endpoint
``u_track.u_macro/A_DIN[7]``, -0.146 ns before repair).

Global route
------------

The first global route, with 30% of each signal layer held back, ended in congestion:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          113316         51727           45.65%             1 /  3 / 456
   Metal3          133875         71353           53.30%             3 /  1 / 104
   Metal4          112999         13045           11.54%             1 /  3 / 1106
   Metal5          130910         16552           12.64%             1 /  1 /  7
   Total           491100        152677           31.09%             6 /  8 / 1673
   [ERROR GRT-0116] Global routing finished with congestion.

Usage was low overall. Every overflow lay between y = 540 and 700 um, the height of the track
macro (578.9 to 697.7 um), and 1,003 of the 1,170 congested gcells had no capacity at all: they
are over the macro, where Metal4 is blocked and Metal5 runs horizontally. The rest were in the
two 80 um channels beside the macro ends, with one to three tracks too few in each gcell. We
counted 349 nets with pins both above and below the macro (bank 0 read data, the pass's write
data and pixel, snapshot data), and every one of them must pass through a channel on Metal2 or
Metal4. At 30% held back the channels offer about 500 vertical tracks, shared with the nets of
the cells placed there.

With 10% held back (``flow/slice/route_layers.tcl``, in ``PRE_GLOBAL_ROUTE_TCL``) the route
has no overflow. The floorplan and placement are unchanged.

.. code-block:: text

   Metal2          146485         55663           38.00%             0 /  0 /  0
   Metal3          180696         75375           41.71%             0 /  0 /  0
   Metal4          146387          9409            6.43%             0 /  0 /  0
   Metal5          176013         11954            6.79%             0 /  0 /  0
   Total           649581        152401           23.46%             0 /  0 /  0

Repair on the global route inserted 32 buffers for slew and capacitance, 83 for setup and 115
for hold, and antenna repair added 25 diodes (99 violations before, none after). Detailed
routing starts only if the global route's setup slack is above -0.1 ns
(``SLICE_GRT_MIN_SETUP_SLACK``). The worst path is the acquisition test from bank 0's read
register to ``u_kalman.s1_acquire``, whose register drives 0.226 pF across the macro band
(1.43 ns slew at the slow corner).

Detailed route
--------------

The first detailed route placed the fillers ahead of routing. It ended with no violation
after 7 passes (28 minutes on 4 threads), but the antenna check that follows found 35 nets,
and the diodes had no room:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 13904.
   [INFO DRT-0199]   Number of violations = 7605.
   [INFO DRT-0199]   Number of violations = 7567.
   [INFO DRT-0199]   Number of violations = 723.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO GRT-0012] Found 35 antenna violations.
   [INFO DPL-0034] Detailed placement failed on the following 52 instances:
   [INFO DPL-0035]  ANTENNA_48

The stage stopped before writing its database, so the route was lost. Fillers now follow
routing in the ORFS fill stage, with ``sg13g2_fill_1`` to ``sg13g2_fill_8`` only. They have
only Metal1 rails, so they cannot touch a signal wire, which starts on Metal2.

Most violations of the first iterations are Metal2 shorts and spacing (6,240 and 2,623 after
the first pass). Metal2 and Metal3 carry 81% of the wire.

The second detailed route, without fillers, followed the first closely and reached no
violation after 9 iterations (29 minutes). Antenna repair then found 34 nets, inserted diodes and routed
again. That reroute fell quickly and then stopped falling:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   [INFO GRT-0012] Found 34 antenna violations.
   [INFO DRT-0199]   Number of violations = 2295.
   [INFO DRT-0199]   Number of violations = 628.
   [INFO DRT-0199]   Number of violations = 528.
   [INFO DRT-0199]   Number of violations = 168.
   [INFO DRT-0199]   Number of violations = 112.
   [INFO DRT-0199]   Number of violations = 58.
   [INFO DRT-0199]   Number of violations = 55.
   [INFO DRT-0199]   Number of violations = 55.

The 58 left after the sixth pass were shorts (44) and spacing (14), spread over Metal2 to
Metal5. Two guide-tile passes left 55, and the first stubborn-tile pass cleared them all.

That run ended with the session. The run that completed (``make slice-views``) adds a second
antenna repair after global routing with 30% margin on the ratio
(``flow/slice/antenna_margin.tcl``). It found nothing to repair, since the guides already passed
at the kit's ratio, and the detailed route met the same 34 nets. Four rounds of diodes followed,
each a further detailed route:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO GRT-0012] Found 34 antenna violations.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 5 net violations.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 3 net violations.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   Elapsed time: 1:32:39[h:]min:sec. CPU time: user 17879.42 sys 72.93 (322%).

The routed slice has 90 antenna diodes and no routing marker. Fill, the final report with
extraction (``6_2_report_final``), the GDS and the views followed.

Results
-------

=================================  ===========  ========  ===========  ===========  =========
Stage                              Setup slow   TNS       Hold slow    Hold fast    Overflow
=================================  ===========  ========  ===========  ===========  =========
detailed placement, ideal clocks   +0.426 ns    0         -0.020 ns    -0.002 ns    n/a
clock tree, repaired               +0.321 ns    0         +0.173 ns    +0.100 ns    n/a
global route, 30% held back        n/a          n/a       n/a          n/a          1,673
global route, 10% held back        +0.141 ns    0         +0.240 ns    +0.101 ns    0
routed, extracted                  +0.227 ns    0         +0.135 ns    +0.074 ns    n/a
=================================  ===========  ========  ===========  ===========  =========

Setup at the fast corner is +2.1 ns after the tree and +2.34 ns routed. Clock latency and skew
of the register tree, from ``report_clock_latency``:

=================================  =====================  ==========  =====================  ==========
Stage                              Latency slow           Skew slow   Latency fast           Skew fast
=================================  =====================  ==========  =====================  ==========
clock tree (placement estimate)    1.292 to 1.677 ns      0.386 ns    0.620 to 0.864 ns      0.244 ns
global route                       1.344 to 2.003 ns      0.660 ns    0.624 to 1.077 ns      0.453 ns
routed, extracted                  1.245 to 1.759 ns      0.514 ns    0.564 to 0.874 ns      0.309 ns
=================================  =====================  ==========  =====================  ==========

The skew at global route came from clock nets of the upper band detouring through the channels
beside the track macro, which the placement estimate crosses in a straight line. Extracted, the
latest register is in the update pipeline (``u_kalman.s9_state[30]``) and the skew is within the
0.6 ns that the plan allows a level. Cell area is 664,782 um2 (73% of the core with the macros),
with 2,661 buffers, 519 delay cells and 90 antenna diodes.

The detailed-route gate was seen to stop on a bound above the slack (run on ``5_1_grt.odb``
with ``SLICE_MIN_SETUP_SLACK=1.0``):

.. code-block:: text

   [ERROR FLW-0930] setup WNS 0.141 ns is below 1.0 ns after 5_1_grt
