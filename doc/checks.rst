Project checks
==============

These checks measure what the sign-off command does not. ``make own-checks`` runs all of them
on the final databases of both levels (``timing-checks``, ``physical-checks`` and
``scan-checks``), and ``make signoff`` runs them after the sign-off runs of both levels.

In the release 1.0 sign-off (``make signoff`` at ``2ffe8ff``) every check passes on the final
layouts of both levels (runs, Chip floorplan rebuild, Release 1.0). Each check was also seen to
fail on a bad input. Those runs were made at earlier commits, on the layouts of that time, and
each section names the commit and the layout.

Reset and scan checks
---------------------

Two short checks cover what the sign-off runs do not measure: that every control output
leaves reset with a known value, and that each level shifts its scan chains. Both run
Icarus Verilog with the PDK's cell, SRAM and pad models and write only under ``build/``.

Four-state reset check
~~~~~~~~~~~~~~~~~~~~~~

``scripts/xcheck.py`` builds ``tests/xcheck/trk_chip_xcheck_tb.sv`` with the chip RTL
(``rtl/common``, ``rtl/slice``, ``rtl/chip``) and runs it. Every register starts at X. The
testbench runs core_clk at 7.273 ns and rx_clk0 to 3 at 10 ns, each link on its own phase and
sending IDLE words, and holds rst_n low for 40 ns. From 4 core cycles after release it checks
the control outputs below for 5 us, on every change and every core_clk edge.

=================  ===========================================================
Level              Signals
=================  ===========================================================
chip ports         tx_clk, tx_data[7:0], scan_out[3:0]
each slice         evt_ready, sts_ready, sts_pass_done, snap_valid,
                   sts_cfg_full, sts_cfg_drop, sts_snap_skip
=================  ===========================================================

The slice ports are probed hierarchically. The check also needs the window to show activity:
sts_ready of every slice must rise (end of the clear sweep) and tx_clk must toggle.

Icarus 13 cannot take two constructs of the RTL, so the runner compiles a copy under
``build/xcheck/run/rtl``. Concurrent assertions are dropped with ``-gsupported-assertions``.
Array parameters (``FIELD_MASK``, ``FIELD_RESET``, ``FIELD_WIDTH``) are flattened into vectors
with part-selects, which keeps their values and indexing. Nothing else is changed.

The runner fails on an X or Z sample, on missing activity, on a build error and on a run that
does not reach its end. ``--rtl`` points it at another tree.

In the release 1.0 sign-off the check passes: the 10 control outputs are known from 4 core
cycles after release for 5,000 ns (2,065 samples, 687 tx_clk edges).

The check was written at ``e807ca8``, before the RTL freeze. On that RTL every output was also
known from release itself, and the slices reported ready 258.3 core cycles after release. With
the reset of the tx_clk divider removed from a copy of ``trk_host_tx.sv``, tx_clk was X from the
first checked sample and never toggled. With the reset of ``pend_valid`` removed from a copy of
``trk_params.sv``, sts_cfg_full of every slice was X throughout.

Scan shift check
~~~~~~~~~~~~~~~~

``scripts/scan_shift.py`` takes a placed database or a Verilog netlist of either level. For a
database it writes the netlist with OpenROAD into ``build/scan_check/<name>/`` (``--work``
chooses another folder). The chip netlist holds each slice as a black box, so for the chip the
runner also reads the slice's own netlist. ``--slice`` names it as a netlist or a database, and
by default the slice flow's latest result is taken, in the order ``6_final.v``, ``6_final.odb``,
``5_route.odb``, ``5_1_grt.odb``, ``4_cts.odb`` and ``3_place.odb``.

Each chain is traced from its ``scan_out`` bit back to its ``scan_in`` bit through scan flops,
lockup latches, buffers, inverters and pad cells. A slice instance on the way is replaced by
the slice's own chain, traced once in the slice netlist, with its clock mapped onto the clock
pin of the instance. The clock of every flop and latch is traced to a clock port through
buffers, inverters, pads, clock gates and clock muxes. In shift mode a clock gate passes its
clock and a mux passes the input that scan_mode selects. The trace must meet these rules:

- chain k runs from ``scan_in[k]`` to ``scan_out[k]``
- the chain lengths add up to the number of scan flops, which for the chip counts the top's
  flops and those of every slice instance, and no flop is without scan
- every SCE and every clock gate's test enable comes from ``scan_en`` without inversion, in
  the top and in the slice, and so does the ``scan_en`` pin of each slice instance
- two consecutive flops on different clocks with the same active edge have a lockup latch
  between them
- a lockup latch is clocked by the flop ahead of it and is open in the phase after that flop's
  edge, so it holds the bit for half a period, and its RESET_B is tied high
- no chain leaves the top or a slice (through a pad or a slice pin) from the first stage of a
  synchronizer
- each chain shifts in as many cycles as it holds flops

A falling-edge flop followed by a rising-edge flop on another clock needs no latch, because
the two edges are half a period apart. This is the case at the head of chain 3, where the
tx_clk flop (on core_clk through an inverter) is followed by receiver 3's rx_clk3 flops. The
first stage of a synchronizer is found from ``trk_sync2.sv`` and ``trk_reset_sync.sv``
as the register that no other register feeds (``meta`` in both). The flattened netlist keeps
that name in the flop's instance name, and the chip check fails if no flop carries it.

The generated testbench holds scan_mode, scan_en and rst_n high, ties other inputs low and
drives every clock input from one 25 MHz clock, so the chip's clock pads (core_clk and rx_clk0
to rx_clk3) run in phase. It reads the netlists with the PDK's cell, SRAM and pad models. Pad
cells without a model (bond pads) get an empty module when they share no net with logic.
Inputs change and outputs are sampled a quarter period after the falling edge, so a
falling-edge flop at the head of a chain takes its bit at the end of the same cycle. Each chain
is loaded with a pseudo-random pattern of its length plus 16 bits, followed by enough further
bits to flush it, and all chains shift at once. Every pattern bit must appear at ``scan_out``
exactly the traced number of cycles after it entered.

The cell models have no delays. A flop whose clock passes more buffers than the clock of the
flop ahead of it would then sample a bit that has already changed, which happens at every
boundary between the top's clock tree and a slice's. Without a remedy every chip chain came out
one cycle short. The runner therefore wraps every flop and latch in a copy of the netlist with
a 0.1 ns output delay. The shift then depends only on the order of clock edges, as with ideal
clocks. Note that a missing lockup latch shifts correctly
under ideal clocks, so that fault is found by the trace alone, and hold between clock domains
is left to the sign-off timing in shift mode.

The runner fails on a mismatch, on a broken trace, on a broken rule above, on a build error,
on a simulation that does not reach its end and on a missing file. It handles any number of
chains through the widths of ``scan_in`` and ``scan_out``. The chip is checked with:

.. code-block:: make

   $(PYTHON) scripts/scan_shift.py $(CHIP_RESULTS)/6_final.odb --slice $(SLICE_RESULTS)/6_final.v --work $(BUILD)/scan_check/trk_chip

In the release 1.0 sign-off (``make scan-checks``, run by ``make signoff`` at ``2ffe8ff``) both
levels pass on their final layouts:

=========  ======  ==========  ==================  ============  =================================
Level      Chains  Scan flops  Behind clock gates  Shift cycles  Time
=========  ======  ==========  ==================  ============  =================================
trk_slice  1       2,649       502 (6 gates)       5,314         52 s, 49 s of it in simulation
trk_chip   4       14,811      2,008 (24 gates)    7,436         820 s, 810 s of it in simulation
=========  ======  ==========  ==================  ============  =================================

Every pattern bit comes out exactly the chain length after it went in. Chain 3 includes the
tx_clk flop, and the lockup latch in each chip chain adds no cycle. The chip databases are the
chip flow's, with the chains it stitches.

The runs below were made when the chip's part of the check was written (``3883195``), on the
slice's placed and routed databases of that time and on the first pass's chip placement and
clock tree (runs, Chip scan, clock trees and routing). The faulty chip inputs are copies of the
placed chip database with the four chains stitched in the chip flow's order and one fault each.

===============================================  ======  ============================================
Input                                            Result  Detail
===============================================  ======  ============================================
slice ``3_3_place_gp.odb``                       pass    one chain of 2,649 flops, 502 of them behind
                                                         6 clock gates
slice ``6_final.v``                              pass    as above
slice copy, one SCD tied low                     fail    trace broken, 1,338 of 2,665 bits differ
slice copy, two SCD connections swapped          fail    chain holds 2,648 of 2,649 flops
slice copy split into two chains                 pass    chains of 1,000 and 1,649 flops
chip ``3_place.odb`` with slice ``5_1_grt.odb``  pass    chains of 3,653, 3,644, 3,642 and 3,645
                                                         flops, 14,584 in all (3,988 in the top and
                                                         2,649 in each slice)
chip ``4_cts.odb`` with slice ``6_final.v``      pass    as above, 2,008 flops behind 24 clock gates
chip copy without chain 1's lockup latch         fail    no lockup latch between the last rx_clk1
                                                         flop and the first core_clk flop, while
                                                         the shift itself passes
chip copy, chain 3's lockup latch on core_clk    fail    the latch does not hold the rx_clk3 flop
chip copy, a first stage ahead of u_slice2       fail    chain 2 leaves the top from a synchronizer
                                                         first stage
chip copy, one SCD left open                     fail    trace broken, all 3,662 bits of chain 0
                                                         differ
===============================================  ======  ============================================

Timing checks
-------------

The chip's sign-off times each slice by its Liberty view, so it sees neither the paths inside
a slice nor the clock tree under the slice's clock pin. Two checks cover that. Both read the
chip netlist and the slice's gate netlist into one OpenSTA session, so the design is flat and
every slice flop is timed with its own parasitics. They run one session per mode and corner,
two at a time with one thread each, and write only under ``build/checks/``. For the hand-off,
the Link lanes table is generated from the same sessions as the clock check, and the Pin orders
from the final databases.

Flat design
~~~~~~~~~~~

A session reads the Liberty files of its corner for the standard cells, the pads and both
SRAMs, never the slice's timing view. Every instance of ``trk_slice`` in the chip netlist is a
slice (``--slice-module``), wherever the floorplan puts it and however many there are. The
slice netlist read after the chip netlist gives each instance its gates before ``trk_chip`` is
linked. The chip SPEF is read once and the slice SPEF once for each instance
(``read_spef -path u_sliceK``). The chip SDC follows with SIGNOFF_MODE set and
``::clock_tree_built`` at 1, so every clock is propagated.

==================  =============================================  ==========================================
Argument            Default                                        Also accepts
==================  =============================================  ==========================================
``--chip``          chip ``6_final.odb``                           a netlist
``--chip-spef``     see below                                      a path, ``{corner}`` in the name,
                                                                   ``estimate``
``--slice``         slice ``6_final.odb``                          a netlist
``--slice-spef``    see below                                      as ``--chip-spef``
``--sdc``           ``constraints/trk_chip.sdc``
``--corners``       ``slow,fast``
==================  =============================================  ==========================================

By default each level takes the SPEF that its sign-off run extracted
(``build/signoff/trk_chip/parasitics/{corner}.spef`` and the same under ``trk_slice``), with
maximum RC at slow and minimum RC at fast. It does so only when that run's ``report.json``
lists the database among its inputs with the hash the file still has. Otherwise it takes the
SPEF beside the database (``6_final.spef``), which the flow extracts once for all corners.
``--chip-signoff`` and ``--slice-signoff`` name other runs. The first lines of every run name
the SPEF files it read.

For a database the runner writes the netlist with OpenROAD under ``build/checks/netlists/``.
With ``estimate`` it also writes parasitics estimated from placement with the platform's layer
RC. This serves databases that have not been extracted yet, and its figures are estimates.
``{corner}`` stands for ``slow_1p08V_125C`` or ``fast_1p32V_m40C``, the names of the sign-off
run's extracted files.

Every line of the tool's output must be a record of the script or one of three expected
messages, which are counted and printed:

* black boxes for the pad-ring cells that have no timing view (bond pads, corners, fillers)
* no common period between core_clk and the asynchronous link clocks
* a slice output that the chip leaves open (sts_pass_bad), whose SPEF pin has no outer net

A check also fails when no slice is found or a slice is not linked from its netlist, when a net
with loads has no parasitics, on any other message, on a missing input, on a crash and on a
time-out (30 minutes a session, ``--timeout``). Nets at the chip's ports are exempt from the
parasitics rule and counted, because the placement estimate leaves them out.

Flat timing
~~~~~~~~~~~

``scripts/flat_timing.py`` runs the func and shift modes at the slow and fast corners. For
each capture clock it reports the setup and hold WNS, the TNS and the number of failing
endpoints. The setup side includes recovery and the max_delay bounds, the hold side removal.
For each slice and each direction it gives the worst setup and hold path through the slice's
pins and the number of failing endpoints behind them. It also lists the worst paths of each
side and marks those that start and end on different levels.

Any negative slack fails the check, and so does a clock that captures no path or a slice
boundary that no path crosses. The tables are written to ``groups.csv`` and ``boundary.csv``
and the full paths to ``<mode>_<corner>_paths.rpt`` in ``build/checks/flat/``.
``--ideal-clocks`` keeps the clocks ideal, for a chip database without a clock tree.

Link lanes
~~~~~~~~~~

``scripts/clock_checks.py`` runs the func mode at the slow and fast corners on the same flat
design. For each of the 32 receive lanes and the 8 transmit lanes it gives the setup slack,
the hold slack and the clock-to-data offset, and writes them to
``build/checks/clocks/lanes.csv``.

* The receive offset is the clock-minus-data arrival at the capture flop. It is the clock
  insertion from the rx_clk pad to the capture flop less the delay from the data pad to D, as
  the setup check sees them (clock early, data late). The setup slack is then about 3.5 ns plus
  the offset, less setup time and uncertainty.
* The transmit offset is the data arrival at the tx_data pad less the arrival at the tx_clk pad
  of the rise before the capturing one (data late, clock early). By design it is half a core
  period (3.64 ns) plus the mismatch of the two paths.

A lane must reach exactly one endpoint for setup and one for hold, and a lane that does not is
reported and fails. The spread of a link is its largest receive offset less its least.

Clock insertion and skew
~~~~~~~~~~~~~~~~~~~~~~~~

Insertion is the late arrival at the clock edge that triggers a sink, less the time of that
edge at the clock's source. It therefore includes the pad and the SDC's driving cell. Skew is
the largest insertion less the smallest in a set of sinks.

The sinks of the core clock are every register and SRAM clock pin of core_clk and of each clock
generated from it on an inner pin (tx_clk_div), all referred to the core_clk pad. The rules
are these:

* The register that a generated clock comes from is not a sink. Its clock pin starts the
  generated clock's tree, so its delay is already part of the insertion of every sink of that
  clock. For tx_clk_div this is the divider
  (``u_host.divider``). The runner finds it by tracing back from the generated clock's source
  pin in the SDC, so no instance name is written into the check. ``--keep-generated-sources``
  counts it again.
* A slice's sinks are the slice's own register and SRAM clock pins. Each is timed through the
  slice's clock pin in the flat design, so its insertion is the top's arrival at that pin plus
  the slice's own insertion from its netlist and extracted parasitics. The chip's tree is thus
  judged on the top's sinks against each slice's pin plus its internal insertion.
* The flop that drives tx_clk is a sink on the falling edge of core_clk.
* Lockup latches are not edge-triggered and are not sinks.

The timer keeps no arrival on a hierarchical pin, so the runner times each slice's clock pin at
the cell inputs that the pin drives inside the slice (its first clock buffers), and reports
that arrival and the insertion from there to the slice's sinks. A register clock pin that no
clock reaches fails the check, since it would otherwise drop out of the sink set unseen.

The rx_clk insertion is taken over every flop of the link, the capture flops included.

==============================================================  =======
Figure                                                          Limit
==============================================================  =======
clock-to-data spread over a link's 8 capture flops              0.4 ns
rx_clk insertion at every flop of its link                      3.5 ns
core clock insertion at every sink                              5.9 ns
skew within the top's own sinks                                 0.6 ns
skew within one slice's sinks                                   0.6 ns
skew over every sink of the chip                                0.8 ns
==============================================================  =======

Each limit has an argument of its own (``--spread-limit``, ``--rx-insertion-limit``,
``--core-insertion-limit``, ``--top-skew-limit``, ``--slice-skew-limit``,
``--chip-skew-limit``). The check fails on a negative lane slack, on a figure above its limit,
on a generated clock from an inner pin whose source register is not found, on a clock at
register pins that is neither core_clk, a link clock nor a generated clock, on a slice whose
clock pin is not timed, and when the slow or the fast corner is not measured.

The clock-pin slew is held to a limit only where an SDC sets ``set_max_transition`` on
clocks. The runner reads ``constraints/trk_chip.sdc`` and ``constraints/trk_slice.sdc``. Neither
sets one, so it prints N/A with that reason. When one is set, the shift mode is timed as well
and the slew at every register clock pin is held to the smallest limit in both modes at both
corners. An SDC that cannot be read fails the check, and so does a limit that is not a number.

Lane table and pin orders
~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/lane_table.py`` writes the Link lanes table for the hand-off. It takes the same design
arguments and runs the same func sessions as the clock check, through that check's code. The
table holds all 40 lanes with setup and hold slack and offset at both corners, and each link's
spread and rx_clk insertion against their limits. Its first lines name the chip and slice
databases, the SPEF files, the SDC and the commit (``git rev-parse --short HEAD``). A lane or
link that misses stays in the table, marked MISS, and the runner then ends with
``LANE_TABLE FAIL``. When a lane, a corner or an input is missing, it fails without writing
the table.

``scripts/pin_order.py`` writes the Pin orders from the final databases of both levels, read
with OpenROAD.

* Chip pads are the cells of LEF class PAD INPUT, OUTPUT, INOUT and POWER. Each is put on the
  die edge nearest to it and placed along that edge by its centre, from the west or south end.
  The signal of a pad is the chip port on its nets, and that of a supply pad is the net on its
  own supply pin (``iovdd`` on ``sg13g2_IOPadIOVdd``). Corner and filler cells and bond pads
  are left out. The orientation and origin of each slice instance follow.
* Slice pins are the signal pins of the slice's own database, with layer and position, on the
  edge nearest to each pin shape. The interface group comes from the port name (clock and
  reset, scan, event, configuration, snapshot, status), and a summary of the groups along each
  edge comes first.

The runner fails on a missing database, a signal pad that does not reach exactly one chip
port, a supply pad without a net on its own pin, and a slice pin without a shape.

Results
~~~~~~~

In the release 1.0 sign-off, ``make signoff`` at ``2ffe8ff`` ran every check on the final
databases of both levels, with the parasitics of both sign-off runs, and every check passed
(runs, Chip floorplan rebuild, Release 1.0). The targets run these commands:

.. code-block:: make

   $(PYTHON) scripts/flat_timing.py --chip $(CHIP_FINAL).odb --slice $(SLICE_FINAL).odb
   $(PYTHON) scripts/clock_checks.py --chip $(CHIP_FINAL).odb --slice $(SLICE_FINAL).odb
   $(PYTHON) scripts/lane_table.py --chip $(CHIP_FINAL).odb --slice $(SLICE_FINAL).odb
   $(PYTHON) scripts/pin_order.py --chip $(CHIP_FINAL).odb --slice $(SLICE_FINAL).odb

Flat timing finds no negative slack in either mode at either corner. The least setup slack is
+0.348 ns (core_clk, func, slow) and the least hold slack +0.067 ns (tx_clk_div, func, fast).

The lane figures below are those of the Link lanes table that the same run wrote:

=====================================  ===================  ===================  =======
Figure                                 Slow                 Fast                 Limit
=====================================  ===================  ===================  =======
least receive setup / hold slack       2.312 / 0.667 ns     2.846 / 0.713 ns
least transmit setup / hold slack      3.127 / 1.716 ns     3.561 / 2.037 ns
receive offset                         -0.525 to -0.503 ns  -0.217 to -0.203 ns
transmit offset                        4.496 to 4.617 ns    4.046 to 4.122 ns
spread, links 0 to 3                   0.003 to 0.015 ns    0.002 to 0.012 ns    0.4 ns
rx_clk insertion, largest              2.942 ns (link 3)    1.347 ns (link 3)    3.5 ns
=====================================  ===================  ===================  =======

At slow the core clock's skew is 0.432 ns among the top's own sinks (2.750 to 3.183 ns, the
transmit registers latest), 0.432 ns over every sink of the chip and 0.246 ns inside each
slice, against 0.6, 0.8 and 0.6 ns. At fast the top's skew is 0.241 ns. The latest sink sees the
clock at 3.183 ns, against 5.9 ns.

Failing inputs
~~~~~~~~~~~~~~

Each check was run on a bad input at ``cfa031e``, on the first pass's final layout (runs, Chip
scan, clock trees and routing). The bad copies of the SDC are under ``build/checks/bad/``.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Bad input and command
     - Failing line
   * - the divider counted as a sink, ``clock_checks.py --keep-generated-sources``
     - ``slow: skew 4.175 ns in top, above 0.6 ns, from u_host.divider$_DFF_PN0_/CLK to
       u_host.tx_clk$_DFF_N_/CLK``
   * - tx_clk_div removed from a copy of the SDC,
       ``clock_checks.py --sdc trk_chip_no_divided_clock.sdc``
     - ``slow: no clock reaches 135 register clock pins, first
       u_host.byte_position[0]$_DFFE_PN0P_/CLK`` and ``slow: lane tx_data[0] reaches 0 setup
       endpoints, not 1``, with the divider back among the sinks
   * - slice skew limit of 0.4 ns, ``clock_checks.py --slice-skew-limit 0.4``
     - ``slow: skew 0.409 ns in u_slice0, above 0.4 ns``, the same for the other three slices
   * - one corner, ``clock_checks.py --corners slow``
     - ``CLOCK_CHECKS FAIL: corner fast not measured (and 18 more)``
   * - missing chip SPEF, ``clock_checks.py --chip-spef missing_{corner}.spef``
     - ``CLOCK_CHECKS FAIL: missing chip SPEF build/checks/bad/missing_slow_1p08V_125C.spef``
   * - missing chip SPEF, ``lane_table.py --chip-spef missing_{corner}.spef``
     - ``LANE_TABLE FAIL: missing chip SPEF build/checks/bad/missing_slow_1p08V_125C.spef``, and
       no table is written
   * - missing slice SPEF, ``flat_timing.py --slice-spef missing.spef``
     - ``FLAT_TIMING FAIL: missing slice SPEF build/checks/bad/missing.spef``
   * - core_clk at 3 ns in a copy of the SDC,
       ``flat_timing.py --modes func --corners fast --sdc trk_chip_period3.sdc``
     - ``FLAT_TIMING FAIL: func/fast: core_clk setup WNS -0.9933 ns (and 7 more)``, where the
       good run has +3.280 ns
   * - missing slice database, ``pin_order.py --slice missing.odb``
     - ``PIN_ORDER FAIL: no database at build/checks/bad/missing.odb``
   * - the first 3 MB of the slice database, ``pin_order.py --slice truncated.odb``
     - ``PIN_ORDER FAIL: openroad could not read build/checks/bad/truncated.odb (exit -6: terminate
       called after throwing an instance of 'std::ios_base::failure[abi:cxx11]')``

Physical checks
---------------

Five checks measure physical facts of the two levels that the sign-off runs do not judge:
utilization by the plan's definition, the channels between the slices, the density of the
chip's placed windows, the IR drop of both levels together with the current density of the
supply grid, and the TopMetal2 wide-line spacing TM2.bR. Each runner reads databases or GDS files of the flow, or the output of a
sign-off run, and writes only under ``build/physical_checks/``. It prints a table and ends on
one line, ``<CHECK> PASS`` or ``<CHECK> FAIL: reason``, with exit status 1 on a failure. A
missing file or report item, a line that cannot be parsed, a crash and a time-out all fail.
OpenROAD runs with two threads.

Utilization
~~~~~~~~~~~

``scripts/utilization.py`` measures both levels. Utilization is the standard-cell area after
synthesis and scan insertion over the core area less the outlines of the macros (SRAMs and,
at the top, the slices). The figure is taken from ``2_1_floorplan.odb``, in which the
floorplan hook has already replaced every flop by its scan twin, while no fill has been added.
The kit has no tap cells, so ``2_floorplan.odb`` holds the same cells. Cells of LEF class
CORE count, except spacers (fill and decap), well taps, end caps and antenna diodes. Pads,
corner and filler pads and bond pads stand outside the core and are not counted.

=========  ======  =========
Level      Target  Tolerance
=========  ======  =========
trk_slice  52%     2 points
trk_chip   50%     2 points
=========  ======  =========

The check fails outside the tolerance and on a floorplan database with no scan flop. For
information it also gives two figures from ``6_final.odb``: the same cell classes, and every
standard cell including fill, decap, tap and antenna cells. A missing final database fails.
``--levels`` limits the run to one level, and ``--slice-target``, ``--chip-target`` and
``--tolerance`` change the limits.

In the release 1.0 sign-off (``make utilization``, run by ``make signoff`` at ``2ffe8ff``) the
chip's top reads 49.30% after scan against its 50% target. The release record gives no figure
for the slice, whose floorplan was sized to 51.95% with 327,817 um2 of cells after scan (runs,
Slice synthesis and core size, Core size).

The slice die is 954.24 x 971.46 um with a core of 944.64 x 963.90 um less 279,542 um2 of
SRAM outlines. The chip die is 2838.24 x 3061.80 um with a core of 2098.08 x 2320.92 um less
3,991,424 um2 of slice and snapshot-buffer outlines.

Slice channels
~~~~~~~~~~~~~~

``scripts/channels.py`` reads a chip database (the final one by default) and finds the four
trk_slice instances. Each must sit in its corner of the 2 x 2 array (u_slice0 south-west,
u_slice1 north-west, u_slice2 north-east, u_slice3 south-east). The gap between the outlines
of every adjacent pair must be positive and at most 40 um (``--limit``). The table also counts
the standard cells placed in each channel and lists the gap from a slice to every other macro
that faces it with no macro in between. Neither of these is judged.

In the release 1.0 sign-off (``make channels``, run by ``make signoff`` at ``2ffe8ff``) the
channels are 20.16 um (north-south) and 18.90 um (east-west) wide, as the floorplan sets them.

Window density
~~~~~~~~~~~~~~

``scripts/window_density.py`` reads a placed chip database (``3_place.odb``) and measures the
standard-cell area over the free row area in every 100 x 100 um window, stepped by 10 um over
the core, on 2 um bins. Free rows are the row area less hard placement blockages and macros. A
window is judged when at least half of it is free rows. Each window must be at most 70% full
(``--limit``), every standard cell must be placed, and the densest windows overall and within
150 um of each corner of the slice array are listed. ``make chip-window-density`` runs it in
CI on the placement that CI makes with stand-in slice views, and ``make window-density`` in
``make own-checks`` on the placed database of the build.

In the release 1.0.1 build's sign-off (``make signoff`` at ``e048ccc``, runs, Release 1.0.1)
the worst window is 69.66% at (2360, 1170) um, and 69.24% at (2330, 540) um next; in CI it is
68.15% at (2330, 1070) um. In the working build at ``7f91f39`` it was 68.95% at (2330, 1690)
um. On bad inputs it failed as below: the placed database of the unchanged flow at
``6674a36`` (runs, Release 1.0.1), the working build's placement with ``--limit 0.65``, the
working build's floorplan database, whose cells are not placed, and a missing database::

    WINDOW_DENSITY FAIL: worst window 82.55 % at (2330.08, 1370.44), 74 windows over 70 %
    WINDOW_DENSITY FAIL: worst window 68.95 % at (2330.08, 1690.44), 73 windows over 65 %
    WINDOW_DENSITY FAIL: worst window 365.49 % at (370.08, 370.44), 1 windows over 70 %, 19363 standard cells not placed
    WINDOW_DENSITY FAIL: no database at /nonexistent.odb

Power
~~~~~

``scripts/power_check.py`` reads the sign-off runs of both levels
(``build/signoff/trk_slice`` and ``build/signoff/trk_chip`` unless named).

The static IR drop of each rail is taken from the ``ir`` check of each run's
``report.json`` (items ``drop/VDD`` and ``drop/VSS``). The worst drop inside the slice and
the worst drop of the top are added, although they occur at different places, so the sum is
an upper bound. It must stay within 3% of 1.2 V (36 mV) on each rail. The split of the plan,
1.0% inside a slice and 2.0% at the top, is held by the sign-off runs themselves.

Current density is judged on every segment of the power-grid model, against the technology
LEF's ``DCCURRENTDENSITY AVERAGE``, read as mA per um of width on a routing layer and mA per
cut on a cut layer.

=====================  ===============
Layer                  DC limit
=====================  ===============
Metal1                 1 mA/um
Metal2 to Metal5       2 mA/um
TopMetal1              15 mA/um
TopMetal2              16 mA/um
Via1 to Via4           0.4 mA/cut
TopVia1                1.4 mA/cut
TopVia2                10 mA/cut
=====================  ===============

The segment currents come from the sign-off run's ``ir/VDD.current.csv`` and
``ir/VSS.current.csv``. Widths and cut counts come from the database that the run judged,
which is found among the run's inputs and must still have the hash recorded there. The width
of a straight segment is the width across it of the widest supply shape (wire, via
enclosure, port or cell pin) that holds both of its ends. The solver links a cell's pin node
to the rail by a slanted segment, which is given the width of the widest shape at either end.
A via segment takes the cut count of the nearest via on its cut layer within 2 um. A segment
or via that cannot be matched gets the layer's minimum width or one cut, and is counted in
the column "assumed".

When a run folder holds no current files, the check runs ``analyze_power_grid`` itself
(``scripts/power_check.tcl``) on the final database with typical Liberty (1.2 V, 25 C), the
func mode of the constraints, the SPEF beside the database (else placement estimates) and
the default switching activity. At the top each slice then draws the power_mw of the slice's
sign-off run. ``--density-share`` scales the limits, and ``--ir-limit`` the IR limit.

In the release 1.0 sign-off (``make power-check``, run by ``make signoff`` at ``2ffe8ff``) the
check passes on the sign-off runs of both levels:

=====  ==============  ==========  ======
Rail   Top of chip     Sum         Limit
=====  ==============  ==========  ======
VDD    1.683%          1.762%      3%
VSS    1.490%          1.582%      3%
=====  ==============  ==========  ======

The slice's own drop is 0.091% on its worse rail. The highest current density is 0.805 mA/um,
on the chip's Metal1, against 1 mA/um. The release record keeps no figures by layer.

The figures by layer below are from the slice's first sign-off layout (runs, Slice sign-off,
Passed), which drew 51.86 mW with a static drop of 0.139% on VDD and 0.187% on VSS:

=========  ================  ================  ==========
Layer      Worst VDD         Worst VSS         Limit
=========  ================  ================  ==========
Metal1     0.328 mA/um       0.374 mA/um       1 mA/um
Via1-Via4  0.019 mA/cut      0.024 mA/cut      0.4 mA/cut
Metal4     0.013 mA/um       0.017 mA/um       2 mA/um
Metal5     0.010 mA/um       0.010 mA/um       2 mA/um
TopVia1    0.046 mA/cut      0.060 mA/cut      1.4 mA/cut
TopMetal1  0.000 mA/um       0.000 mA/um       15 mA/um
=========  ================  ================  ==========

On that layout every segment of the slice matched a drawn shape or via. TopMetal1 carries no
current in this model, since its straps are the pins that feed the grid. The own analysis of
the same database at the default activity drew 119 mW, and there the Metal1 rails beside the
easternmost TopMetal1 strap reached 1.31 mA/um on VDD and 1.60 mA/um on VSS (5 and 7 segments
over). The rails therefore kept a margin of about 2.7 at the workload's power and none at that
higher power.

TopMetal2 wide-line spacing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

TM2.bR is a recommended rule of the kit (``rule_decks/beol/5_25_topmetal2.drc`` and the rule
table of the DRC documentation): TopMetal2 lines keep 5 um apart where one of them is wider
than 5 um and they run in parallel for more than 50 um. Lines inside an inductor (IND) are not
checked. The core ring and straps of the chip are on TopMetal2, so we check this rule on
every final GDS.

``scripts/tm2_spacing.py`` takes a GDS (the chip's ``6_final.gds`` by default) and reads only
TopMetal2 and IND with the KLayout Python module. The values come from the kit's
``sg13g2_tech_default.json`` and the layer numbers from ``layers_def.drc``. The check repeats
the deck's expression: the TopMetal2 shapes less IND are sized down and up by half the width
limit, and every TopMetal2 edge closer than 5 um to such a wide part, over a projection of
more than 50 um, is a marker. The runner stops if that expression changes in a new kit.

The deck's two-layer check is shielded by the wide line's own copy, so it never flags two wide
lines that face each other. The check therefore adds a spacing check of the wide parts among
themselves ("wide pair" in the table). Markers are listed with their centre, space and run,
and written to ``build/physical_checks/tm2_spacing/<name>.lyrdb`` for KLayout.
``--add-shape LEFT BOTTOM RIGHT TOP`` adds a TopMetal2 box (um) before the check, to try a
change without editing the GDS.

The sign-off run's DRC also executes TM2.bR as part of the kit's deck. This check adds the
case of two wide lines and lists the markers by place.

When the check was written (``3883195``), a test layout of seven cases (widths of 4, 6 and
10 um, spaces of 3 to 5.1 um, runs of 40 to 100 um, one case under IND) gave the same two
markers in the kit's deck run with ``tables=topmetal2`` and in this check. The check also
flagged the pair of 10 um lines 4 um apart.

In the release 1.0 sign-off (``make tm2-spacing``, run by ``make signoff`` at ``2ffe8ff``) the
final GDS files of both levels pass with no marker. The slice holds no TopMetal2, which it leaves to
the chip.

Failing inputs
~~~~~~~~~~~~~~

Each check was run on a bad input at ``3883195`` and failed as below (paths shortened, ``$S`` and
``$C`` being the slice and chip result folders). The chip's databases were then those of the
first pass, whose floorplan had 39.84 um and 37.80 um channels and a free core of 819,436 um2
(runs, Chip floorplan sizing, Inputs and Derivation), and the chip had no sign-off run yet. The slice's were those of
its first sign-off layout (runs, Slice sign-off).

.. list-table::
   :header-rows: 1

   * - Command
     - Last line
   * - ``utilization.py --levels trk_chip --tolerance 0.2``
     - ``UTILIZATION FAIL: trk_chip utilization 50.28% is +0.28 points from 50% (and 1 more)``
   * - ``utilization.py --levels trk_slice --slice-floorplan truncated.odb`` (the first 3 MB of
       ``2_1_floorplan.odb``)
     - ``UTILIZATION FAIL: trk_slice: openroad could not read truncated.odb (exit -6: terminate
       called after throwing an instance of 'std::ios_base::failure[abi:cxx11]')``
   * - ``channels.py $C/4_cts.odb --limit 38``
     - ``CHANNELS FAIL: channel u_slice0 - u_slice3 is 39.84 um wide, over 38 um (and 1 more)``
   * - ``power_check.py``
     - ``POWER FAIL: trk_chip: no sign-off report at build/signoff/trk_chip/report.json (and 1
       more)``
   * - ``power_check.py --density-share 30``
     - ``fail: trk_slice VSS Metal1: 1 segment over 0.3 mA/um, worst 0.374 mA/um at (439.22,
       563.08)``
   * - ``power_check.py --slice bad_run`` (a copy with one line of ``VSS.current.csv`` spoilt)
     - ``fail: trk_slice: unparsed line 1000 of bad_run/ir/VSS.current.csv``
   * - ``tm2_spacing.py $S/6_final.gds --add-shape 100 100 200 110 --add-shape 100 113 200 115``
     - ``TM2_SPACING FAIL: 1 TM2.bR violation, first at (150.000, 111.500) um with 3.000 um
       space``

Run times
~~~~~~~~~

The times below are from the same runs at ``3883195``.

==============================================  ======
Run                                             Time
==============================================  ======
utilization.py, both levels                     2.5 s
channels.py on the chip                         1 s
power_check.py from the slice's sign-off run    8 s
power_check.py, own analysis of the slice       60 s
tm2_spacing.py on the slice GDS                 1 s
==============================================  ======

Route checks
------------

Held markers
~~~~~~~~~~~~

``scripts/held_markers.py`` judges the route margin that release 1.0.1 asks for: no marker of
a chip route may stand through five iterations in a row. Both chip routes (the base route and
the repaired database's route with its antenna rounds) write the router's markers after every
iteration (``-drc_report_iter_step 1``), and each antenna round's route writes them under a
name of its own (``flow/chip/route_reports.tcl``). For each call of the router that the route's
log shows, the check reads the report of every iteration, requires each to hold as many markers
as the log gives for that iteration, and follows each marker from one iteration to the next:
the same kind, layer and nets, with boxes that overlap or lie within 0.5 um. The router writes
no report after its first iteration, so a marker found from the second on is counted from the
first. ``make held-markers`` runs it on both routes in ``make own-checks``; a route written
with reports every five iterations, as before ``7670317``, fails it as not judged.

The cases in ``tests/cases/held_markers`` (written by ``scripts/gen_held_marker_cases.py``)
hold a clean route, on which it passes, and six bad inputs, on which it fails: a marker held
from the 3rd to the 7th iteration, one held from the first, one held in an antenna round's
route, a line that it does not know, a report whose count differs from the log's, and a
missing report. ``make held-markers-cases`` runs them in CI; when the check was added the clean case
passed and each bad case failed::

    held: route: Short on Metal2, net:VSS net:_00001_, (751.075, 513.935) - (751.275, 514.225) um, held from iteration 3 to 7
    held: route: Short on Metal2, net:VSS net:_00001_, (751.075, 513.935) - (751.275, 514.225) um, held from iteration 1 to 5
    held: antenna round 1: Short on Metal4, net:_00004_ net:_00005_, (300.000, 400.000) - (300.200, 400.200) um, held from iteration 1 to 5
    error: tests/cases/held_markers/unparsed/drc.rpt-2.rpt:4: line not understood: '\tcomment: unknown'
    error: tests/cases/held_markers/count/drc.rpt-3.rpt: 1 markers, the log gives 0 for iteration 4
    error: tests/cases/held_markers/missing/drc.rpt-2.rpt: missing

On the working build's routes at ``8dc9d36``, whose reports were written every five
iterations, it failed as not judged (``eco/5_route_drc.rpt-1.rpt: missing``). In the release
1.0.1 build's sign-off (``make signoff`` at ``e048ccc``) it failed on both chip routes: 52
markers held on the base route (the longest ten iterations) and 41 on the repaired route and
its antenna rounds (runs, Release 1.0.1, Held markers on the routes of 812ee89).
