Chip placement
==============

The chip is placed with the real RTL (``EVENT_FIFO_DEPTH`` = 8), scan flops in place of every
flop and the slice views written from the slice's placed database. Global placement is timing
and routability driven. Repair (``repair_design``, then ``repair_timing -setup``) runs with the
slow and fast corners loaded, ahead of detailed placement. Hold repair waits for the clock tree.

.. code-block:: text

   make chip-slice-views      # build/views/trk_slice: LEF, and one Liberty view per session
   make chip-place            # synthesis, floorplan and placement, hash-stamped
   make chip-place-judge      # func mode, one corner a session: build/flow/trk_chip/reports/3_judge_*.rpt
   make chip-place-image      # doc/images/trk_chip_place.png
   signoff run signoff/trk_chip.toml --early build/flow/trk_chip/results/ihp-sg13g2/trk_chip/base/3_place.odb \
     -j 4 --out build/signoff/trk_chip.early

.. image:: ../doc/images/trk_chip_place.png

Slice views
-----------

``flow/chip/slice_views.tcl`` reads the latest slice database from ``3_place.odb`` onwards and
writes ``trk_slice.lef`` (``write_abstract_lef -bloat_occupied_layers``) and the slow, typical
and fast Liberty views (``write_timing_model``), each in a session of its own. The driving cell
is dropped from the slice SDC for the views. A placed slice has no clock tree, and
``write_timing_model`` turned its unbuffered clock net into a clock insertion of 6.57 to 9.49 ns
at the slow corner, which put the top's paths into the slices 7 ns short. The script drops the
clock tree arcs while the source is a placed database. The stand-in views are used only when no
slice database exists.

Timing-driven placement abort
-----------------------------

OpenSTA aborted in ``RequiredCmp::requiredsSave`` from ``Rebuffer::fullyRebuffer`` during the
first timing-driven iteration. We reproduced it in one thread, and with virtual repair
(``-keep_resize_below_overflow 0``) as well, so neither a race nor kept repair is the cause. A
short reproduction places the floorplan database to an overflow of 0.63 without timing, then
runs ``repair_design`` and ``rsz::fully_rebuffer NULL``. It aborts at the same pin count
(12,600 of 21,956) as the flow.

==============================================================  ==============
SDC read in the reproduction                                    Result
==============================================================  ==============
trk_chip.sdc                                                    abort
without set_max_delay and set_false_path                        abort
without the derates                                             abort
without tx_clk_div                                              abort
without tx_clk and the tx_data delays                           completes
trk_chip.sdc, ``set_dont_touch`` on the net into tx_clk's pad   completes
==============================================================  ==============

tx_clk is a generated clock on its output port, so the net from the tx_clk register to its pad
lies on a clock's source path while the timer treats it as data. Rebuffering that net leaves
stale path tags, and the next required-time update indexes past them. ``forwarded_clock.tcl``
(``PRE_GLOBAL_PLACE_TCL``) sets ``dont_touch`` on that one net, which is a single register
output into a pad input. Timing-driven placement stays on, and no constraint changes for it.

Other faults on the way
-----------------------

* ``PDN-0179`` (unable to repair channels) on the 7.7 um row fragment between the two snapshot
  buffer columns. The columns now stand 10.08 um apart, so no row is left between them.
* ``DPL-0036`` on 36 repair buffers of slice 3's east-edge outputs, with the array flush with the
  core's east edge. The floorplan now has a 39.84 um east strip (``runs/chip_floorplan.rst``).
* The resize stage erases ``SETUP_SLACK_MARGIN``, so ``place_repair.tcl`` reads
  ``CHIP_SETUP_MARGIN``.
* In the flow's mode (scan controls free), scan_mode reached the link domains' reset pins
  through the reset bypass and was timed against an rx_clk edge (-8.0 ns recovery). Sign-off
  holds both scan controls in each mode, so the flow's SDC now sets ``set_false_path -setup``
  from them in the flow's mode alone. Their hold paths stay timed.

Results
-------

Func mode, 5% derates, setup uncertainty 0.2 ns (0.3 ns rx, 0.4 ns tx), ideal clocks,
placement parasitics, one corner a session (``place_judge.tcl``), on ``3_place.odb``. The first
column is the run before the scan_out registers, the others are the current RTL.

=====================  ==============  ==================  ==================  ==================
Group                  Setup slow,     Setup WNS slow      Hold WNS slow       Hold WNS fast
                       before
=====================  ==============  ==================  ==================  ==================
core_clk, registers    -0.261 ns       -0.670 ns           +0.013 ns           +0.060 ns
core_clk, scan_out     -1.972 ns       -0.105 ns
rx_data0 to 3          +1.765 ns       +1.765 ns           +1.336 ns           +0.990 ns
tx_data                -0.810 ns       -0.746 ns           +6.568 ns           +4.053 ns
asynchronous                           +2.260 ns
=====================  ==============  ==================  ==================  ==================

Setup TNS at the slow corner is -6.48 ns (before: -10.71 ns): -5.06 ns on the eight tx_data ports
and -1.42 ns on six core_clk endpoints, which include the scan_out ports. The floorplan is
unchanged, so utilization stays at 50.2%.

* The worst register path runs from ``u_link3.u_fifo.rd_gray[2]`` to
  ``u_link3.u_core.head_entry[2]`` (FIFO empty compare into the head register load): five logic
  stages (xor2, nor4, nor4, nand2, inv), then the load enable tree and the head multiplexer,
  7.246 ns of arrival against 6.576 ns required. About 4.5 ns of it is buffers and wire. The read
  pointer and the synchronized write pointer stand in the east strip near y = 1900 um, with most
  of the storage (342 of 496 cells) between y = 1600 and 2720 um, while 346 of the 365 core-side flops stand in the south
  strip below slice 0, so the path crosses to the south strip, back to the storage at the
  north-east corner (the head multiplexer), and south again.
* The recovery group meets by 2.26 ns. Its worst path is the core reset from
  ``u_reset_sync.released`` through a chain of nine buffers to the snapshot counters.
* tx_data is timed before the tree, with no latency on the forwarded tx_clk. Its source path adds
  the tx_clk register (0.554 ns slow, 0.233 ns fast) and its pad (4.141 ns slow, 1.748 ns fast),
  so the setup check gains about 4.7 ns (to about +3.9 ns) and the hold check loses about 2.0 ns
  (to about +4.6 ns slow and +2.1 ns fast) once the clocks are propagated.

Link 3 region
-------------

We tried to hold link 3 in one place: a region in the south strip (x = 770.4 to 1209.92 um,
the full strip height) at the mouth of the channel that leads to slice 3's event port, holding
every cell of the link except its capture flops. The event port and the ready return are
registered at both ends, and the capture-to-align wires end in flops or in the CRC, so those
are the wires that can run the length of the die. Named cells join the group by name, and
unnamed logic joins when more of its named neighbours are members than not (4,321 cells and
74,902 um2 in 141,218 um2). A power domain owns the group, since global placement keeps other
cells out of a region only then. Neither attempt placed:

* With the strip box alone, the global placer diverged (``GPL-0305``). It counts 151,052 um2 of
  fixed cells against every region, whatever the region's outline, so the region's free area was
  negative and its target density came out at -7.77.
* With a second box up the channel (soft-blocked, so it holds no cells) the outline grew to
  602,801 um2 and the region's density was 0.60, but the first timing-driven iteration stopped in
  the rebuffering of a net (``RSZ-2008``, wire step options empty).

The flow is therefore unchanged, and ``3_place.odb`` is the placement of the table above. The
next attempt places the region without timing-driven global placement, to find out whether
``RSZ-2008`` comes from the region.

Early sign-off
--------------

The first early run failed ``constrained``: the buffers' A_DIN[5:0] (24 endpoints in each mode)
were unconstrained, because the slice drives bits [5:0] of the snapshot word as constant zero and
its view has no arc for them. The SDC now holds ``u_slice*/snap_data[5:0]`` at 0. The run on the
current placement (``build/signoff/trk_chip.early2``) gives SIGNOFF PARTIAL: lock (2 items),
constrained (19), sdc (26) and exceptions (2) pass, and the tap rule does not apply to this kit.

Open items
----------

* Link 3's read side needs its cells kept together (see Link 3 region), so that core_clk
  setup meets -0.36 ns or better.
* scan_out misses by 0.105 ns behind its new register, which must stand next to its pad.
* ``chip.mk`` can hash the floorplan inputs before the synthesis stamp is rewritten, so a
  synthesis change reaches the floorplan only at the next make.
* The views come from the slice's placed database without a clock tree. They are written again
  from the slice's clock-tree or routed database once it exists.
* Clock tree, hold repair and the scan chains (stitched after placement) are next.

Registered FIFO empty flag
--------------------------

The worst paths ran from the read pointer of link 3's FIFO through the empty compare to the
load enable of the reader's head register, five logic stages and 4.5 ns of wire between the
strips. ``trk_async_fifo`` now registers its empty flag, computed from the pointer after the
cycle's read against the write pointer seen in that cycle, so the compare leaves that path. The
flag can be a cycle late and never early, and the pass telemetry offset grows from 4 to 5
cycles. All ten chip bench runs pass (pass_cycles 536), the reset check passes, and the chip
mutants catch 29 of 30 (19 of 20 in control logic).

The same flow then placed the chip at:

=====================  ==================  ==================  ==================
Group                  Setup WNS slow      Hold WNS slow       Hold WNS fast
=====================  ==================  ==================  ==================
core_clk               -0.295 ns           +0.021 ns           +0.061 ns
rx_data0 to 3          +1.765 ns           +1.336 ns           +0.990 ns
tx_data                -0.636 ns           +6.569 ns
=====================  ==================  ==================  ==================

Setup TNS at the slow corner is -5.44 ns, most of it on tx_data, which is timed against an
ideal tx_clk before the tree. Utilization stays at 50.2%.
