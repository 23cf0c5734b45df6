Slice rebuild
=============

The chip now places its four slices R0 (south-west), MX (north-west), R180 (north-east) and
MY (south-east), so that the west edge of every copy faces its own outer strip. We rebuilt the
slice from synthesis for that pin plan, with one RTL change, and changed the flow where the
last sign-off found its misses. The die (954.24 x 971.46 um) and the macro stack are unchanged.

Pins
----

Every signal pin is on the west edge, on Metal3, at the flow's minimum distance of two tracks
(0.84 um). Only the clock and reset are on the east edge, which faces the channel between the
slices.

==============================  =====  ======  ===================
Group                           Pins   Edge    y (um)
==============================  =====  ======  ===================
snapshot and status             91     west    273.84 to 349.44
events                          42     west    422.52 to 456.96
configuration and scan          25     west    730.80 to 750.96
``core_clk``, ``rst_n``         2      east    481.32, 482.16
==============================  =====  ======  ===================

Half the die height is 485.73 um. The configuration and scan pins were first placed beside the
track macro (625 to 646 um), in the west channel, where global routing then overflowed. They
moved into the upper band, and global routing now holds back less (see below). ``scripts/check_floorplan.py`` holds the
placed slice to these sides.

Scan mode and the SRAM enables
------------------------------

``scan_mode`` was an unread input of the slice. A shift loads random values into the bank
controller, and the macro enables follow them, so a shift could write random words into the
track state and the banks. The chip enable of each macro (``A_MEN``) is now the controller's
enable gated by ``~scan_mode``, one AND gate per macro. Writes and reads are both held off in
scan mode. ``verilator --lint-only -Wall`` reports only TIMESCALEMOD, which the kit's cell
models bring in, and Yosys elaborates the slice with ``read_slang`` without a warning. The bench
and the equivalence of RTL and netlist pass (``--only lock,design,bench,equiv``, 4 of 4). The
``[[allow]]`` entry for the unread input is gone from ``signoff/trk_slice.toml``, and
``structure`` passes without it.

Setup gap between flow and sign-off
-----------------------------------

On the same layout the flow read +0.227 ns of setup and sign-off -0.178 ns. Both sessions
extract with the same rules and read the same SDC, derates and Liberty files. The SPEF bodies
are identical, and only the capacitance unit differs: sign-off scales every capacitance by 1.12
at the slow corner and by 0.88 at the fast one. We read the old ``6_final.odb`` twice in one
session with the flow's extraction:

.. code-block:: text

   SPEF                            *C_UNIT    worst slack max
   flow 6_final.spef               1 PF       0.227
   sign-off slow_1p08V_125C.spef   1.12 PF    -0.178

   u_evt0.update_ts[7]$_DFFE_PP_/Q   268 fF -> 298 fF, 1.276 ns -> 1.382 ns
   _30876_/Y (sg13g2_inv_1)          214 fF -> 238 fF, 1.756 ns -> 1.944 ns

The whole gap is that scale. The flow now uses it too (``flow/slice/corner_rc.tcl``, set as
``LAYER_PARASITICS_FILE``). The platform's wire values are set once for each corner at 1.12
(slow), 1.0 (typical) and 0.88 (fast), so placement, tree and global-route repairs see the
sign-off loads. An extracted SPEF is read for each corner as a copy whose ``*C_UNIT`` carries
the scale. The final report, the ECO session and the timing views read it that way.

Read registers
--------------

The track macro's ``A_DOUT[32]`` drove 100.4 fF against its 64 fF limit, since its read
register stood far from the pin. ``flow/slice/read_registers.tcl`` now places the register
that each ``A_DOUT`` pin drives in the two rows just outside the halo, centred on the pin, and
holds it FIRM through global placement. The pins are 11.24 um apart and the register is 16.8 um
wide, so neighbours alternate between the rows. The scan chain is stitched after that, so it
takes the registers in order. ``connect_supplies.tcl`` releases them before legalization.

We tried leaving bank 0's registers to the placer, because its fixed registers draw part of the
update pipeline into the upper band. The placer then put half of them below the track macro,
and global routing overflowed by 801 over the macro. All three macros keep their registers at
the pins.

Repairs overfix by 20% (``CAP_MARGIN`` and ``SLEW_MARGIN``), since nothing repairs after
detailed routing.

Clock tree
----------

The 55 clock pins over 150 ps at the typical corner all hung on 13 nets whose buffer stood on
the far side of the track macro from its registers (for example ``clkbuf_5_17_0_u_evt0.data_clk``
at y = 563 um driving registers at 805 to 816 um). Branch points of the tree fall over the
macro and are legalized beside it. ``flow/slice/repair_clocked.tcl`` now handles every clock net
right after the tree is built. Points are sorted into bands by the macros below them, and a pin
in the channels beside the macros counts for every band. A clock buffer whose sinks all lie
across a macro moves to their centroid. Otherwise the far sinks get an ``sg13g2_buf_8`` at their
centroid. The leaf clusters stay at 8 sinks, which is the kit's fanout limit.

Metal fill
----------

A make stage after the final GDS (``slice-fill``) fills Metal1 to Metal5 with the chip's script,
``flow/chip/fill.py -rd layers=Metal1,Metal2,Metal3,Metal4,Metal5``, into
``6_final_filled.gds``. TopMetal1 keeps the grid's straps. The views stage copies that file to
``build/views/trk_slice/trk_slice.gds``, and sign-off now reads it with the kit's density rules
(``[decks] density = true``). The fill takes about half a minute. The figures below are from
the kit's density deck on the base variant's filled GDS.

===========  ================  ==============  =========
Layer        Fill, % of die    Global density  Minimum
===========  ================  ==============  =========
Metal1       2.60              33.96%          35%
Metal2       5.66              26.10%          35%
Metal3       5.12              29.69%          35%
Metal4       24.69             41.96%          35%
Metal5       29.10             46.27%          35%
TopMetal1    none              8.70%           25%
===========  ================  ==============  =========

Metal1 and Metal3 to Metal5 meet the 25% minimum in every 800 um window. Metal2 misses it in three
windows (23.91 to 24.61%), since the script keeps Metal2 fill 0.6 um from other Metal2, against
the 0.42 um of MFil.c. A copy of the script with 0.42 um on Metal2 alone, run on this GDS, lifted
Metal2 to 29.40% and cleared all three windows. The global minimums (M1.j, M2.j, M3.j, TM1.c,
TM2.c) are rules for a whole die. The slice alone cannot meet them, because its TopMetal1 is only
the grid and it has no TopMetal2.

Placement, tree and routes
--------------------------

The first full run fixed the read registers of all three macros and held back 10% of each
layer in global routing. The update pipeline then straddled the track macro. Global routing
estimated -3.36 ns before repair (``u_track.read_data[32]`` to ``u_kalman.s1_state[50]``, four
nets of 104 to 228 fF across the band, each estimated at 40 to 68 fF in placement), the repair
added 256 buffers, and the incremental route overflowed by one track in two gcells of the west
channel. With the configuration and scan pins moved above the track macro and 5% held back
(``route_layers.tcl``), global routing had no overflow, and its repair took setup from -1.933 ns
to +0.161 ns with 166 buffers.

.. code-block:: text

   Total           694904        155596           22.39%             0 /  0 /  0
   [INFO RSZ-0094] Found 218 endpoints with setup violations.
   [INFO RSZ-0040] Inserted 166 buffers.
   [INFO DRT-0199]   Number of violations = 14077.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO GRT-0012] Found 26 antenna violations.
   [INFO ANT-0002] Found 5 net violations.
   [INFO ANT-0002] Found 0 net violations.
   Elapsed time: 36:50.85[h:]min:sec. CPU time: user 8852.11 sys 43.69 (402%).

The detailed route converged in six passes and two rounds of diodes (86 antenna cells in all),
in 37 minutes on 6 threads. Every figure below is from ``report_backend.tcl`` at sign-off's
capacitance scale.

=================================  ===========  ===========  ===========  ====================
Stage                              Setup slow   Hold slow    Hold fast    Clock pins at typ
=================================  ===========  ===========  ===========  ====================
detailed placement, ideal clocks   +0.611 ns    +0.010 ns    -0.002 ns    n/a
clock tree, repaired               +0.429 ns    +0.254 ns    +0.101 ns    56.2 ps, none over
global route, repaired             +0.061 ns    +0.296 ns    +0.101 ns    63.6 ps, none over
routed, extracted                  +0.011 ns    +0.255 ns    +0.030 ns    89.0 ps, none over
=================================  ===========  ===========  ===========  ====================

ECO
---

The four electrical misses were cleared by the ECO stage (``make slice-eco``) on the base
``5_route.odb``, with the parasitics of a sign-off run on that layout
(``SLICE_ECO_SPEF_DIR=build/signoff/trk_slice.pre/parasitics``). Three changes to
``flow/slice/eco.tcl`` follow from the last ECO, whose route did not converge:

* The incremental global route holds back the same share of each layer as the flow's
  (``route_layers.tcl``, sourced before ``-start_incremental``).
* The 20 um beside each macro's pin edge, where the read registers stand, is blocked while new
  cells are legalized.
* The router writes its markers every other pass (``-drc_report_iter_step 2``).

A first attempt marked the cells in those rows ``dont_touch``. ``insert_buffer`` then failed on
``kalman_out_pixel[1]``, whose loads include such cells, so the rows are only blocked now, and a
failed buffer insertion is a warning. The setup margin of the edit is 0.05 ns, since the flow and
sign-off now agree.

.. code-block:: text

   ECO before: slew violators 2, capacitance violators 2, clock pins over 0.15 ns at typ 0
   [INFO RSZ-0038] Inserted 6 buffers in 44 nets.
   ECO buffered 3 drivers
   ECO edited: slew violators 0, capacitance violators 0, clock pins over 0.15 ns at typ 0
   ECO new or resized cells: 13
   ECO nets to route: 27, wires destroyed: 17

The first routing pass still works over the whole slice (6,852 markers). The markers sat in the
two channels beside the track macro, mostly where the west channel opens into the lower band.
The route reached zero after 13 passes in 47 minutes, of which the last pass took 20 minutes on
one thread. Two rounds of diodes followed (36 nets and 57 diodes, then 5 nets and 11 diodes),
each a further route of 16 to 18 passes. ``make slice-eco`` took 2 h 27 min on 6 threads. The
flow's final report of the ``eco`` variant reads +0.011 ns of setup at the slow corner and
+0.054 ns of hold at the fast one.

``make slice-eco-views`` fills the ``eco`` variant's GDS and writes its views over the base
views in ``build/views/trk_slice``. ``signoff/trk_slice.toml`` now names the ``eco`` variant's
``6_final.odb``.

Sign-off
--------

Sign-off ran twice with ``make signoff-slice SIGNOFF_JOBS=4``, first on the base variant (11.6
minutes) and then on the ``eco`` variant with its filled view GDS, which wrote the figures in
``runs/signoff.csv``. Both end the same way:

.. code-block:: text

   SIGNOFF FAIL trk_slice (not signed off): 25 passed; failed: drc, slack, clocks; open: electrical
   fail pending/*: nothing fails under the pending row trk_slice:slack: remove the row
   fail pending/*: nothing fails under the pending row trk_slice:clocks: remove the row
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst hold9682/X 302.3 fF (at most 300)

Slack and clocks fail only on their pending rows, under which nothing fails any more. Sign-off's
setup slack now agrees with the flow's within a picosecond.

=====================================  ====================  ====================  ====================
Figure                                 Before                Base                  ECO
=====================================  ====================  ====================  ====================
Setup slack, slow (func)               -0.178 ns (4 miss)    +0.011 ns             +0.011 ns
Setup slack, flow's own extraction     +0.227 ns             +0.011 ns             +0.011 ns
Hold slack, fast (func)                +0.064 ns             +0.030 ns             +0.054 ns
Hold slack, slow (func)                +0.155 ns             +0.255 ns             +0.251 ns
Clock-pin slew at typ                  239.88 ps, 55 over    68.5 ps               69.6 ps
Slew violators, slow                   11                    2                     0
Capacitance violators, slow            13                    2                     1 (302.3 fF)
Capacitance violators, typ and fast    6 and 3               0                     0
Worst ``A_DOUT`` load, fast            80.2 fF               n/a                   9.5 fF
Port registers from mean arrival       0.214 ns              0.261 ns              0.203 ns
DRC without density, LVS, antenna      pass                  pass                  pass
Density rules                          not checked           6 fail                6 fail
Power                                  51.86 mW              51.67 mW              51.65 mW
IR drop, worst rail                    0.187%                0.137%                0.137%
Wire length                            1,132,197 um          1,156,815 um          1,157,202 um
Die area                               927,006 um2           927,006 um2           927,006 um2
=====================================  ====================  ====================  ====================

The base missed on ``_32833_`` (``sg13g2_xor2_1`` above the track macro) driving ``_32834_``
below it through a channel, and on two ``sg13g2_dlygate4sd3_1`` hold cells (``hold9708``,
``hold9709``) that each drive a long net. The ECO cleared those four. Its route moved other
nets in the channels, and ``hold9682`` now drives 302.3 fF at the slow corner (271.1 fF at typical).

Open
----

* ``hold9682/X`` is 2.3 fF over its 300 fF limit at the slow corner. Another ECO round would
  clear it, at about two and a half hours a round. All three capacitance misses of the two runs
  are hold cells that drive long nets.
* Density fails on the global minimums and on Metal2 in three windows, as set out above.
* The pending rows for slack and clocks must go, and the electrical row needs the new figure.
* The chip was not rebuilt with the new views, so the chip's windows over the slices were not
  checked with the slice's fill.
* The plan's slice floorplan still describes the old pin sides (inputs west, outputs and clock
  east, scan south).

Closing round
-------------

The recorded sign-off of the ``eco`` variant left ``hold9682/X`` at 302.3 fF against its 300 fF
limit, and the density rules failing on the slice alone.

Capacitance
~~~~~~~~~~~

``hold9682`` drove 297.3 fF at the slow corner on the base layout, so the first ECO round, which
buffered only drivers over a limit, left it alone. That round's route then took the net to
302.3 fF. ``flow/slice/eco.tcl`` now also gives an ``sg13g2_buf_8`` to every driver within a
margin of its capacitance limit (``SLICE_ECO_LOAD_MARGIN``).

We first reran the whole round from the base route with a 10% margin. It buffered 20 drivers (2
over the limit, 18 within it) and left 62 nets to route. The route ran far slower than the last
round's, with 10,722 markers after the first pass against 6,852, and 723 after the tenth, when we
stopped it at 68 minutes. Two rounds of diodes would still have followed.

The ECO now runs in two rounds (``flow/slice/eco.mk``). The first (``eco``) is the round recorded
above. The second (``patch``) starts from the first round's ``5_route.odb`` with the parasitics of
a sign-off run on that layout (``build/signoff/trk_slice.eco/parasitics``) and a 5% margin, which
takes in ``hold9682`` (302.3 fF) and ``u_kalman.correction_p01[13]`` (291.4 fF). The next driver
lies at 277.9 fF. The router keeps routed nets as they are in its first three passes, so only the
12 changed nets were routed again.

.. code-block:: text

   ECO before: slew violators 0, capacitance violators 1, clock pins over 0.15 ns at typ 0, drivers within 5% of their capacitance limit at slow 2
   [INFO RSZ-0038] Inserted 3 buffers in 38 nets.
   ECO buffered 2 drivers
   [INFO RSZ-0051] Resized 1 instances: 1 up, 0 up match, 0 down, 0 VT
   ECO new or resized cells: 6
   ECO nets to route: 12, wires destroyed: 7
   [INFO DRT-0199]   Number of violations = 303.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 3 net violations.
   [INFO GRT-0015] Inserted 4 diodes.
   [INFO ANT-0002] Found 0 net violations.

The route took 12.5 minutes and the route after the diodes 3 more. ``make slice-eco`` took 18
minutes on 6 threads and ``make slice-eco-views`` 5. The session now removes the fillers before it
reads the parasitics. The first round leaves its fillers with their supply pins connected, and
removing them after the SPEF was read stopped ``repair_design`` with ``EST-0104 inconsistent
parasitics state``.

Fill and density
~~~~~~~~~~~~~~~~

The slice's fill (``SLICE_FILL_ARGS`` in ``flow/slice/slice.mk``) keeps 0.42 um from Metal2 to
Metal5 shapes, as MFil.c allows, and reaches to 1 um from the slice's edge instead of 10 um. The
chip's fill keeps 1 um outside the slice, so fill on either side stays 2 um apart. Metal1 fill
keeps the script's fixed 1 um from Metal1, so only the edge adds to it. The table gives each
layer's metal and fill together as a share of the die:

===========  ========================  ======================  ==============================
Layer        ``eco``, script default   ``eco``, 0.42 um        ``patch``, 0.42 um, 1 um edge
===========  ========================  ======================  ==============================
Metal1       33.97%                    33.97%                  34.79%
Metal2       26.02%                    29.88%                  30.91%
Metal3       29.50%                    30.40%                  31.70%
Metal4       41.39%                    42.75%                  43.52%
Metal5       46.04%                    47.27%                  48.41%
TopMetal1    8.70%                     8.70%                   8.70%
===========  ========================  ======================  ==============================

``signoff/trk_slice.toml`` now sets ``density = false``, since the density rules are judged on the
chip's GDS, which holds the slices. We ran the kit's ``density.drc`` once with KLayout on the
filled view GDS of the ``patch`` variant (2 minutes on 2 threads). It flags only the whole-die
minimums below, and no 800 um window. The deck reports failing windows alone, so the lowest
windows come from our own 800 um windows at a 400 um step, clipped to the die, with one more row
and column flush with the top and right edges.

=========================  ==================  ==================  ========
Rule                       Figure              Limit               Result
=========================  ==================  ==================  ========
M1.j, Metal1 global        34.79%              at least 35%        fail
M2.j, Metal2 global        30.91%              at least 35%        fail
M3.j, Metal3 global        31.70%              at least 35%        fail
M4.j, M5.j global          43.52%, 48.41%      at least 35%        pass
TM1.c, TopMetal1 global    8.70%               at least 25%        fail
TM2.c, TopMetal2 global    0.00%               at least 25%        fail
M1Fil.h to M5Fil.h         30.71%, 28.76%,     at least 25%        pass
                           29.56%, 39.63%,
                           47.35% (lowest)
M1Fil.k to M5Fil.k         54.58% (highest)    at most 75%         pass
AFil.g, Activ global       35.02%              35% to 55%          pass
GFil.g, GatPoly global     19.51%              at least 15%        pass
=========================  ==================  ==================  ========

With the old fill, the same windows put Metal2 at 23.71%. The main and extra DRC rules found no
marker on the new fill (``signoff run ... --only drc`` on the first round's layout, 24 minutes on
2 jobs), and the recorded run below found none on the ``patch`` layout.

Sign-off
~~~~~~~~

``make signoff-slice SIGNOFF_JOBS=4`` on the ``patch`` variant took 11 minutes and wrote
``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 142 s
   FAIL  electrical   19 of 20 items passed, 138 s
         fail pending/*: nothing fails under the pending row trk_slice:electrical: remove the row
   FAIL  drc          3 of 4 items passed, 626 s
         fail pending/*: nothing fails under the pending row trk_slice:drc: remove the row
   SIGNOFF FAIL trk_slice (not signed off): 27 passed; failed: drc, electrical; not applicable: frozen, rebuilt, levels, faults, record

Both failures are the pending rows, under which nothing fails any more. Every other check passed.
With the two rows removed, the same command on the same layout gave:

.. code-block:: text

   SIGNOFF PASS trk_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... setup_slack_ns=0.13979 hold_slack_ns=0.053753 ... power_mw=51.656

=====================================  ====================  ====================
Figure                                 ``eco``               ``patch``
=====================================  ====================  ====================
Setup slack, slow (flow)               +0.011 ns             +0.140 ns
Setup slack, slow (sign-off)           +0.011 ns             +0.140 ns
Setup slack, fast (flow, sign-off)     +2.413, +3.267 ns     +2.426, +3.264 ns
Hold slack, slow (flow, sign-off)      +0.251, +0.251 ns     +0.251, +0.251 ns
Hold slack, fast (flow, sign-off)      +0.054, +0.054 ns     +0.054, +0.054 ns
Clock-pin slew at typ                  69.6 ps               69.6 ps
Capacitance violators, slow            1 (302.3 fF)          0 (worst 276.1 fF)
Slew violators, slow                   0                     0
DRC, LVS, antenna                      pass                  pass
Density rules in sign-off              6 fail                not run (see above)
IR drop, worst rail                    0.137%                0.137%
Power                                  51.65 mW              51.66 mW
Wire length                            1,157,202 um          1,159,637 um
=====================================  ====================  ====================

Open
~~~~

* Metal1 to Metal3 and both top metals stay below their whole-die minimums on the slice alone.
  Only the chip's GDS can judge them, and the chip was not rebuilt with these views, so its 800 um
  windows over the slices were not measured with this fill.
* The first round's stamps are out of date, since ``eco.tcl`` changed after it ran. ``make
  slice-eco-first`` would route it again from the base route, and the ``patch`` round would then
  follow its new ``5_route.odb``.
* After a comment in ``eco.mk`` changed, the ``patch`` round's stamps were written again by hand.
  The inputs with the old comment give the hash of the run.

Clock skew
----------

The project's clock check (``scripts/clock_checks.py``) read 0.771 ns of core_clk skew inside
each slice at slow on the signed-off ``patch`` layout, against 0.6 ns a level. From the slice's
clock pin the earliest sink was ``u_kalman.s5_state[9]`` at 1.099 ns and the latest the track
macro's ``A_CLK`` at 1.870 ns.

Over the track macro Metal1 to Metal3 are blocked and Metal4 holds the macro's supply pins, so a
clock wire between the bands above and below the macro can only pass at its ends. The placement
estimate draws it straight across. 30 clock loads hung on nets that crossed the macro inside its
width, among them the tree builder's nine-buffer delay chain for bank 0 and the track macro, whose
first net read 51 fF at the tree stage, 114 fF after global route and 217 fF in sign-off's SPEF.
The same layout reads 0.390 ns of skew on the tree stage's estimate, 0.625 ns on the global
route's and 0.771 ns extracted, so the tree looked balanced when it was built.

``flow/slice/clock_bands.tcl`` now runs before the tree. It finds the macro that divides the core
into bands, and every clock net reaches its loads in the far band through a ``sg13g2_buf_16`` in
the nearer end channel, with a second buffer beside each far macro clock pin. A clock gate with
far loads gets buffers beside it for both groups, and the tree builder leaves the gate's own net
to them. After the tree, ``repair_clocked.tcl`` moves a branch up a delay chain while its sinks
lie more than half a buffer above the mean arrival: the builder sized its chains before any chain
existed, and each chain sped up the unpadded branches.

Measured from the slice port at slow, one corner a session, on the base placement rebuilt with
2 threads in a scratch build:

=================================  ================  ================
Stage and parasitics               Before            After
=================================  ================  ================
Tree stage, placement estimate     0.390 ns          0.158 ns
Global route estimate              0.625 ns          0.161 ns
Global route estimate, fast        0.331 ns          0.085 ns
Setup, hold after global route     +0.061, +0.101    +0.120, +0.101
Worst clock pin at typ             63.6 ps           50.4 ps
=================================  ================  ================

The bulk of the registers now arrives about 0.28 ns later, 1.70 to 1.86 ns from the port at the
tree stage.

Clean build
~~~~~~~~~~~

``make slice-eco-views`` from a clean clone (flow of ``83dd1b3``, 6 threads) found three faults
in the make files and the ECO rounds:

* The ``patch`` round did not wait for the ``eco`` round's route and stopped on the missing
  ``eco/5_route.odb`` (fixed in ``b264e62``).
* The chip's make asked for the base variant's views once the slice was routed, which would have
  written the pre-ECO slice's Liberty and GDS over the last round's (fixed in ``f0382f9``).
* The first round's detailed route stopped on DRT-1010 (a saved wire at a macro or block pin read
  back as non-orthogonal). The recorded rounds had not met it. Clearing the nets that it named
  brought up 18 and then 17 others each time, 160 nets in eight tries, all of them among the 1,196
  nets whose wire ends in an extended point (POINT_EXT). Clearing those 1,196 before the route
  gave 210,666 markers in the first pass and connectivity breaks on 2,198 nets (DRT-0206), so that
  was not kept. Each round now clears every signal wire when the router stops on DRT-1010 and
  routes the slice again from its guides (``83dd1b3``): 0 markers after about 10 minutes, then 26
  and 2 antenna nets repaired in the first round, 16 and 3 in the second.

A sign-off run on the result (``signoff run signoff/trk_slice.toml -j 4`` in the clean clone, not
recorded) gave SIGNOFF FAIL on slack and electrical, with every other check passing:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst hold9716/X 307.9 fF (at most 300)
   FAIL  slack        41 of 42 items passed
         fail setup/func/slow_1p08V_125C: -0.28399 ns (at least 0), u_kalman.s10_state[63]$_DFF_P_/Q
         to u_kalman.out_track[35]$_SDFF_PN0_/D; 3 of 5529 endpoints miss, by 0.4257 ns in all

===============================  =====================  ============================
Figure                           Recorded (``patch``)   Clean build, clock bands
===============================  =====================  ============================
Clock skew (sign-off)            n/a                    0.249 ns
Worst clock pin at typ           69.6 ps                38.8 ps
Setup, slow                      +0.140 ns              -0.284 ns
Hold, fast                       +0.054 ns              +0.068 ns
Worst capacitance, slow          276.1 fF               307.9 fF
IR drop                          0.137%                 0.091%
===============================  =====================  ============================

The failing path leaves ``s10_state[63]`` through a chain of ``sg13g2_buf_1`` cells that drive 226
and 262 fF with 1.4 to 1.6 ns of slew. The flow's own final report reads the same -0.284 ns, so
flow and sign-off agree. The ``patch`` round had read +0.23 ns before its new route, and the new
route of the whole slice moved these loads after the repair had judged them. The own clock
check was not run on this layout, since the chip was not rebuilt on it.

Each round now repairs setup to 0.5 ns and buffers drivers within 10% of their capacitance limit
(``439e66e``). In the clean clone the first round took the base route from -0.15 ns to +0.50 ns
of setup, and the second round read that round's new route at +0.34 ns of setup and +0.07 ns of
hold, with no slew or capacitance violator and 9 drivers within 10% of their limit. The second
round was still routing when this stop ended, so its result has no sign-off yet.

The second round's route
~~~~~~~~~~~~~~~~~~~~~~~~

The second round finished in the clean clone at the start of the next stop (its router stopped on
DRT-1010 again and routed the whole slice, 1 antenna net left after five diode rounds), and was
signed off there (``signoff run signoff/trk_slice.toml -j 4 --record --out build/signoff/trk_slice``
in the clone; its record was not kept):

.. code-block:: text

   FAIL  antenna      0 of 1 items passed
         fail nets: 1 nets break an antenna rule: kalman_out_bank[39] on Metal2 at hold9615/A
         (ratio 250.45, at most 200.00)
   FAIL  slack        41 of 42 items passed
         fail setup/func/slow_1p08V_125C: -0.32565 ns (at least 0), u_track.read_data[33]$_DFF_P_/Q
         to u_kalman.s1_state[46]$_SDFF_PP0_/D; 11 of 5529 endpoints miss, by 1.833 ns in all

Every other check passed. The round's edit had read +0.49 ns on its estimates. On the failing
path the round's own buffer (``rebuffer9977``, ``sg13g2_buf_1``) drove 189 fF after the new route
(1.10 ns) and a placement buffer (``place7455``, ``sg13g2_buf_2``) 199 fF, where the resizer had
estimated the new nets by placement, with no sight of the detours around the track macro. On the
same database the global route's estimate read -0.11 ns where extraction read -0.33 ns. The
rounds now estimate each net they change on a global route of their own and add no
``sg13g2_buf_1`` or ``sg13g2_buf_2`` (``d49facf``).

The antenna loop inserted a diode in each of its five rounds on ``kalman_out_bank[39]``, and the
router connected each away from the Metal2 run at ``hold9615/A``, so the ratio stayed at 250.45.

Rounds on a global route of their own
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A second clean clone built the slice with the rounds' new estimate (flow of ``a45744d``, 6
threads, base route to views in about 1 h 30 min). The first try of ``d49facf``, which took the
estimate from the saved guides, held its first round (+0.29 ns on the edit, +0.25 ns extracted on
its new route) but stopped the second round in the resizer (RSZ-0074 on
``kalman_out_bank[62]``, whose guides miss an antenna diode). With every net routed afresh at
the round's start (``a45744d``):

==============================  ===========================  ===========================
Round                           Edit (estimate)              Its new route (extracted)
==============================  ===========================  ===========================
first (from the base route)     +0.29 ns                     +0.20 ns, no violator
second                          +0.52 ns                     -0.028 ns at sign-off
==============================  ===========================  ===========================

The antenna rounds went from 68 nets to 9, 1, 1 and 0 in the first round and from 46 to 5, 1 and 0
in the second. The second round's sign-off
(``signoff run signoff/trk_slice.toml -j 8 --record --out build/signoff/trk_slice`` in the clone,
whose record was not kept):

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst hold9678/X 304 fF (at most 300)
   FAIL  slack        41 of 42 items passed
         fail setup/func/slow_1p08V_125C: -0.028166 ns (at least 0), u_kalman.s10_state[63]$_DFF_P_/Q
         to u_kalman.out_track[35]$_SDFF_PN0_/D; 1 of 5529 endpoints miss, by 0.02817 ns in all
   SIGNOFF FAIL trk_slice (not signed off): 26 passed; failed: slack, electrical

Every other check passed: antenna, DRC, LVS, clocks (skew 0.243 ns), IR drop (0.091%), gate-level
simulation. The failing path is the first clean build's: a fanout tree of placement buffers
(``sg13g2_buf_1`` ``place8392`` at 208 fF, 1.11 ns) and a delay cell on it (``fanout9943``,
``sg13g2_dlygate4sd3_1``, 217 fF, 1.96 ns). Those nets were light on the first round's route and
grew on the second's, so each new route of the whole slice still moves weak drivers' loads by
more than the round's 0.5 ns margin covers.

A third round on that result was run as a probe outside the make (flow variant ``trim``, reading
the sign-off run's parasitics, ``build/signoff_slice_trim.toml`` naming its layout, ``signoff run
build/signoff_slice_trim.toml -j 8 --out build/signoff/trk_slice.trim``, not recorded). Its edit
read +0.53 ns, and on its own new route sign-off read setup -0.118 ns on the same endpoint and a
new capacitance miss at the track macro's ``A_DOUT[36]`` (170.8 fF against 64 at slow), which the
round had buffered below its limit before the route. A further round therefore does not close the
slice while every round routes the whole slice again; the same path (``s10_state[63]`` to
``out_track[35]``) has failed in all three clean builds.

Weak drivers in the rounds
~~~~~~~~~~~~~~~~~~~~~~~~~~

The failing path of the clean build at ``a45744d`` ran through ``fanout9943``, an
``sg13g2_dlygate4sd3_1`` at 217 fF (1.96 ns). That cell is not in the base route; the first
round added it. With ``sg13g2_buf_1`` and ``sg13g2_buf_2`` barred, the resizer took the delay
cell as its smallest buffer for fanout repair: the first round's route holds five such
``fanout`` delay cells and the second round's ten (an odb count of masters by name prefix on
``eco/5_route.odb`` and ``patch/6_final.odb`` in the clone). On the same sign-off parasitics,
108 cells of ``sg13g2_buf_1``, ``sg13g2_buf_2`` or ``sg13g2_dlygate4sd3_1`` drive more than
100 fF at slow, 65 more than 150 fF and 25 more than 200 fF; most are the base flow's placement
buffers, and the failing path had two of them in series (``place8392``, ``sg13g2_buf_1`` at
208 fF, 1.11 ns).

The first round's layout of that build was signed off alone as a probe (its final stage and
fill run by hand in the clone, ``build/signoff_slice_r1.toml`` naming it, ``signoff run
build/signoff_slice_r1.toml -j 4 --out build/signoff/trk_slice.r1``, stopped in drc once slack
and electrical had reported, not recorded):

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 157 s
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst hold9728/X 300.6 fF (at most 300)
   PASS  slack        42 of 42 items passed, 158 s

Setup there was +0.200 ns at slow, as the second round's own extraction had read, and the one
miss was again a delay cell, a hold cell of the base flow on a long net.

The rounds now (``fd50f30``) bar the delay cells everywhere but in the hold repair, and after
``repair_design`` they make every ``sg13g2_buf_1`` or ``sg13g2_buf_2`` that drives more than
150 fF at slow (half of ``sg13g2_buf_1``'s limit) an ``sg13g2_buf_4``, and give every delay cell
above that load an ``sg13g2_buf_4`` that takes its net, so that the delay stays for hold. Such an
insertion ahead of ``repair_design`` stopped the resizer's legalizer on signal 8, and an
insertion without a location did the same there, so the buffers start at their delay cells. The
rounds ran in the second clean clone on its base route (flow of ``a45744d``, whose base stages
are unchanged since), 6 threads:

==============================  ===========================  ===========================
Round                           Edit (estimate)              Its new route (extracted)
==============================  ===========================  ===========================
first (from the base route)     +0.50 ns; 61 buffers         +0.32 ns, no slew or
                                resized, 14 delay cells      capacitance violator
                                buffered, 112 cells moved
second                          +0.54 ns; 3 resized, 2       +0.520 ns at sign-off
                                buffered, 16 cells moved
==============================  ===========================  ===========================

The first round took 35 minutes (antenna rounds from 72 nets to 3, 1 and 0) and the second 29
(32 to 3 and 0). The second round's layout was signed off and recorded at ``fd50f30``
(``signoff run signoff/trk_slice.toml -j 8 --record --out build/signoff/trk_slice`` in the
clone; ``runs/signoff.csv`` is its record):

.. code-block:: text

   PASS  slack        42 of 42 items passed, 44 s
   PASS  electrical   19 of 19 items passed, 44 s
   PASS  clocks       10 of 10 items passed, 67 s
   PASS  lvs          10 of 10 items passed, 239 s
   PASS  ir           2 of 2 items passed, 250 s
   PASS  drc          3 of 3 items passed, 509 s
   SIGNOFF PASS trk_slice: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   figures: ... cell_area_um2=3.8918e+05 wire_length_um=1.1336e+06 power_mw=51.743
   period_ns=7.273 setup_slack_ns=0.51997 hold_slack_ns=0.07404 ...

Setup is +0.520 ns at slow (``u_kalman.correction_high[0]`` to ``u_kalman.s8_state[49]``), hold
+0.074 ns at fast, the worst load 256.7 fF against 300, the worst slew
``u_bank0.u_macro/A_DIN[16]`` at 0.577 ns against 0.595, core_clk skew 0.235 ns and port skew
0.148 ns at slow, IR drop 0.091%. ``lock`` is not applicable in the clone, which has no lock
beside it; in the project's checkout the lock compares equal (``signoff lock``). The slew at
``A_DIN[16]`` is the slimmest margin (3%) and is not among the nets that the rounds strengthen.
