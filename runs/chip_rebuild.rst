Chip floorplan rebuild
======================

The first pass stood every slice R0 with inputs west and outputs east, and its
global route overflowed by 20,540. The slice now has every signal pin on its
west edge, the four instances stand R0, MX, R180 and MY, and the strips
around the array are sized from their contents (doc/plan.rst, Floorplan).
These runs took the new floorplan from placement to a global route. They used
the slice's abstract from its placed database and then from its routed one,
through ``make chip-grt`` with the slice views named on the command line.

Placement
---------

Per-strip density after detailed placement (``flow/chip/strip_density.tcl``,
in ``reports/3_strip_density.rpt``), from the run with the host's read and
frame registers fixed in the east strip:

==============  ======  ==========  =========  =======
Region          Cells   Cells um2   Free um2   Density
==============  ======  ==========  =========  =======
west            5,682   108,634     186,045    58.4%
east            6,642   119,241     207,212    57.5%
south           5,086   89,288      171,781    52.0%
north           7,348   131,874     237,394    55.6%
column channel  0       0           39,550     0.0%
row channel     0       0           36,451     0.0%
==============  ======  ==========  =========  =======

* With soft blockages over the channels the legalizer still put logic there
  that connects across the array (the host's word register among it), and
  the tree builder put 47 of its upper branch buffers in the column channel,
  more than its rows could hold (DPL-0036). The channels are now hard
  blocked.
* Global placement then left 163 to 214 cells over the slices, out of the
  legalizer's reach (DPL-0036 again). ``flow/chip/array_keepout.tcl`` moves
  each such cell beside the array, to the side nearest the mean of its pins,
  after global placement, before detailed placement and after the repairs on
  the tree.
* The host's word register and its select delay sat at the middle of the
  die and were legalized at the channel mouths, so every read bus crossed
  the array from north to south. They are fixed in the east strip beside the
  host's pads (``flow/chip/capture.tcl``). So are the snapshot unit's frame
  registers (pending and last shot, frame state, wait and guard counts),
  whose compare logic was scattered over both mouths (core_clk setup -5.31
  ns from ``u_snap.last_shot`` to ``u_snap.pending_shot``).
* Rows were cut after the capture flops were fixed, and cut_rows keeps every
  row that a fixed cell stands on, so 16 rows ran on under the slices. They
  are now cut in the floorplan script, with 2 um halos.

Clock tree
----------

* A tree over the whole ring of strips put its branch points over the slices.
  Moved out, they gave 5.1 ns of insertion at the top's flops (func, slow,
  ``reports/4_cts_judge_slow.rpt``), and core_clk setup read -2.205 ns.
* ``flow/chip/clock_tree.tcl`` now builds the trunk: a root buffer at the
  column channel's south mouth, a repeater beside the lower slice pins, a
  centre buffer at the crossing and four arms to taps in the middle of each
  strip. The slices' clock pins hang on the trunk ahead of the crossing, in
  two pockets left open in the column channel's blockage, and their reset
  follows the same pockets. The tree builder works on each strip tap's net.
  Insertion at the top's flops came to about 3.7 ns at the slow corner.
* The builder grouped the four snapshot buffers' clock pins into one macro
  cluster 1.9 mm across. Macro clusters are now held to 100 um.
* The synchronized core reset reaches 765 registers around the whole ring in
  one cycle. The placer's buffer tree wound around the array through the
  corner buffers, and the reset synchronizer stood in the north strip
  (recovery -8.6 ns). The tree hook now moves the synchronizer and its scan
  bypass to the column channel's south mouth, removes the placer's 133
  reset buffers, and drives one net for each strip from a root buffer there,
  the north strip's through the pockets. repair_design then buffers each
  strip's net within the strip.

Timing on the tree (func, placement parasitics, ``reports/4_cts_judge_*.rpt``):

======================================  ==============  ================  ===========
Run                                     core_clk setup  tx_clk_div setup  Worst hold
======================================  ==============  ================  ===========
tree over the whole ring                -2.205          +1.999            -3.121
trunk and strip taps                    -2.387          -0.836            -0.554
corner buffers, word fixed east         -5.306          -1.057            +0.051
reset rebuilt, frame registers east     -2.073          -2.394            +0.080
======================================  ==============  ================  ===========

In the last run the core_clk figure is the recovery check at the host
divider, which is clocked at the tree's root (0.7 ns against about 3.3 ns at
the registers), and register paths read about -2.07 ns (a link's status
counters through a corner buffer). TNS is -22.75 ns at the slow corner, and
hold is met at both corners. tx_clk_div misses -2.39 ns from the status
snapshot (``u_host.status``, in the south strip) to the CRC register beside
the host. The rx lanes have 2.37 ns of setup and 0.38 ns of hold or more at
the slow corner.

Global route
------------

=========================================  ========  ==========================================
Run                                        Overflow  Where
=========================================  ========  ==========================================
first pass, every slice R0                 20,540    middle channel, across the slices
mirrored slices, Metal2 to Metal5          23,770    north to south across the array (word
                                                     register at the channel mouths)
word register fixed east, to TopMetal2     3,551     east strip, TopMetal2 and Metal5
                                                     (30 iterations)
=========================================  ========  ==========================================

* A net whose sinks lie on the side of the array opposite its driver gets a
  Steiner point over the slices, and the global router cannot move it out.
  ``flow/chip/ring_buffers.tcl`` gives each such group of sinks a buffer at
  the corner of its side nearest the driver. On the same tree database it
  brought a five-iteration route from 14,182 to 4,673.
* What remained lay along the east strip, where all four 48-bit read buses
  ran to the host: about 320 vertical nets at mid-height against about 330
  tracks. The data stage on the way is now shared by the two buffers of each
  strip, which halves that bus.

=========================================  ========  ==========================================
Run (30 iterations unless noted)           Overflow  Where
=========================================  ========  ==========================================
corner buffers, pair registers             3,415     TopMetal2 2,384: the east pad row
reset rebuilt, frame registers east        5,359     TopMetal2 2,497, Metal5 813: the east and
                                                     south pad rows, over slice 3 at the host
east strip 99.36 um, west 70.08 um         4,011     TopMetal2 2,822, Metal5 475: the east pad
                                                     row
same database, Metal2 to Metal5 only (15)  5,367     Metal3 3,561: the east pad row
pad rows closed, same database (15)        3,935     the east strip beside the host's fixed
                                                     registers and at both east corners
fixed registers two to a row               1,572     TopMetal2 1,121, Metal5 314: the east pad
                                                     row, less of it
placer's target overflow 0.03              1,602     TopMetal2 1,252, Metal5 255: the east pad
                                                     row
=========================================  ========  ==========================================

The overflow of the last runs lies mostly inside the east pad cells
(x 2518 to 2698 um), along the whole edge, on about 270 nets between the
east strip and the south or north strip (for example ``net11256`` from
(2370, 1513) to (1685, 512)). Widening the east strip by 10 um did not move
it, and neither did closing the top metals. With every layer outside the
core closed to the router (a probe on the same database, 15 iterations),
3,935 overflow remains inside the east strip: beside the host's fixed read
and frame registers, which fill the strip's width for about 200 um, and at
its north-east and south-east corners. The east side has fewer tracks than
its nets need, and the router had been taking the pad cells' own layers for
the rest. The fixed registers now stand two to a row, along the strip
instead of across its width, which brought the overflow to 1,572. The next
fix is a byte-stream read bus from a serializer at each buffer (about 12
nets for 48).

That last run's timing on the tree is worse, though: core_clk setup -8.665
ns at slow (-2.811 ns at fast), TNS -116.43 ns, tx_clk_div -2.067 ns, and
tx_data output hold -0.081 ns. Its worst path is a link's status counter
(``u_link1.u_core.stat_bad``) whose increment logic was placed over the
array and moved to both sides of it, through two corner buffers of 1.75 ns
each. The global placer ends with about 200 cells over the slices at its
default overflow target, and moving them out afterwards splits such logic.
With the placer's target overflow lowered from 0.1 to 0.03, 23 cells were
left over the slices instead of about 200. On the tree this run reads
core_clk -4.282 ns at slow and -0.252 ns at fast, tx_clk_div -2.585 ns, TNS
-53.33 ns, hold met at both corners; its worst register path is still the
same status counter (-2.90 ns), through corner buffers that the repairs on
the tree added. Fences per receiver are the next step there.
The picture of the global route is ``doc/images/trk_chip_grt.png`` (cells by
unit, overflowing gcells in white). The route was not taken to a detailed
route, so the chip has no new layout and no new sign-off run.

Timing on the tree of the run with the wider east strip (func, slow):
core_clk -0.512 ns, the recovery check at the host divider, tx_clk_div
-0.258 ns, TNS -6.80 ns, hold met at both corners. Strip densities after
placement in the last run: west 58.6%, east 57.8%, south 53.3%, north
54.0%.

Not done: a detailed route of the new floorplan, repairs at global route,
and a sign-off of the chip on it.

Tie cells, status copy and byte stream
--------------------------------------

These runs went from synthesis to the global route, each on six threads,
with the routed slice's views of its first ECO round.

* The host's fixed frame registers had taken their tie cells with them:
  ``capture.tcl`` fixed every cell whose name began ``u_host.word``, and a
  flop's tie cell carries the flop's name, so 48 tie cells stood in the east
  strip's rows up to 316 um from their flops (``net1042``: tie at (2390,
  1570), flop at (2378, 1253)). At the cut across the east strip at y = 1,400
  um they were 48 of 454 nets. Only sequential cells are fixed now, and each
  placed tie cell is moved onto its one sink before detailed placement. The
  first run with the move stopped (``ODB-0359``, a FIRM tie cell), which is
  how the cause showed.
* The host's status copy was the start of the worst tx_clk_div paths. It is
  loaded only while the host is idle, which the host RTL now asserts, and
  read from the header's seventh byte on, so its paths to tx_data get two
  divided periods (``STATUS COPY`` in the SDC).
* Cells left over the array by the placer are moved beside it in groups
  joined by their nets, so that a counter leaves by one side.
* A probe route of the third run's tree database with less held back on
  Metal2 to TopMetal2 (0.25, 0.15, 0.1 against 0.4, 0.25, 0.15) overflowed by
  2,114 against the run's 6,649. The flow took those values from the fourth
  run on, and less again (0.15, 0.1, 0.05) in the sixth.
* The payload word now shifts beside each pair's data stage (RTL, with the
  bench cycle-exact), so each pair sends the host 8 nets instead of 48.
* A probe route of the last tree database of the previous stop, with the
  slices' TopMetal1 obstruction taken out of their abstract so that signals
  could run upright over them between the slice's own straps, overflowed by
  1,504 against 1,664 for the same probe with the abstract as it is. The
  overflow lay in single-track gcells along the east strip that such routes
  do not reach, so the abstract was left unchanged.

==================================  ========  ===================  =========  ========================================
Run                                 Overflow  core_clk, tree (ns)  TNS (ns)   Where the overflow lies
==================================  ========  ===================  =========  ========================================
tie cells moved                     stopped   n/a                  n/a        ODB-0359 on a FIRM tie cell
east strip 114.72 um (die           8,432     -7.324               -228.35    south band and south-west corner: the
2853.60 x 3046.68 um)                                                         band under the slices had 36.2 um
strips back, status copy, groups    6,649     -0.426               -1.52      south-west, south pads, east pads
byte stream, less held back         1,469     -0.492               -2.40      south-west corner (800 of it)
south strip 170.10 um, divider      570       -0.327               -3.90      south-west corner, both ends of the
reset from the trunk                                                          south buffers
same tree, 0.15, 0.1, 0.05, 50      319       -0.327               -3.90      the south-west corner, mostly over
iterations                                                                    buffer 0 and slice 0's corner
==================================  ========  ===================  =========  ========================================

The core_clk figure is from ``reports/4_cts_judge_slow.rpt`` (func, slow,
placement parasitics). In the run with the wider east strip a link status
counter (``u_link1.u_core.stat_bad``) was split across the array again
(-7.324 ns). With the strips back its logic stayed together, and core_clk
read -0.426 ns with tx_clk_div +0.270 ns. The south strip's extra two rows
came from the north strip, at the same die. In that run the recovery check
at the host divider (-0.492 ns behind a hold buffer on the east reset tap)
was gone, since the divider, clocked at the root, now takes its reset from
the trunk. Every run met hold at both corners on the tree, and the fast
corner's setup.

The remaining overflow lay where slice 0's snapshot and status ports turn
from the west strip into the band above buffer 0, and at both ends of the
south buffers. Over a buffer the router found one horizontal track or none
in a gcell: the buffer blocks Metal1 to Metal4 and its Metal5 supply stripes
stood 12 um apart. They now stand 36 um apart. The first run with them
diverged in global placement (``GPL-0305``, after an 11% routability
inflation at a target overflow of 0.03), and the target is now 0.04. Two
runs then went side by side from synthesis, and the rest reused the first
one's tree:

==================================  ========  ===================  =========  ========================================
Run                                 Overflow  core_clk, tree (ns)  TNS (ns)   Where the overflow lies
==================================  ========  ===================  =========  ========================================
stripes 36 um apart, target 0.04    114       -0.090               -1.07      the band at both ends of the south
                                                                              buffers (Metal5 65, Metal3 41)
stripes 12 um, south strip 177.66   154       -0.304               -8.82      the same places
same tree as the first, 0.15,       2         -0.090               -1.07      the trunk's centre and arms at the
0.05, 0, 100 iterations                                                       crossing of the channels
same, crossing left to the column   0         -0.090               -1.07      none
channel's rule
==================================  ========  ===================  =========  ========================================

The probe route of the first tree with 0.1, 0 and 0 held back overflowed by
7: four gcells of the band over by one track each, and the trunk's three
nets at the crossing, which the row channel's rule had closed to them. The
crossing is now left to the column channel's rule, as the rest of the trunk
is. On the tree of that run tx_clk_div missed by 0.528 ns at slow (the
payload words beside the pairs now hang on its tree), and both corners met
hold. The global route's wirelength is 3.42 m.

With no overflow the flow went on to its repairs at global route, on
global-route parasitics, and to five rounds of antenna repair (485, 166, 34,
18 and 2 violations, then none). ``reports/5_1_grt_judge_*.rpt`` (func):

=============  ===================  ==================
Corner         Setup (ns)           Hold (ns)
=============  ===================  ==================
slow           core_clk +0.028,     +0.122 (rx_clk2)
               tx_clk_div +0.224,
               TNS 0
fast           met                  -0.040 (rx_clk2),
                                    -0.018 (core_clk),
                                    TNS -0.06
=============  ===================  ==================

The repair in the flow's own mode, with the scan controls free, spent its
iterations on tx_data[0] (-1.169 ns), a pairing of the host registers
clocked through the clock mux by core_clk with tx_clk that neither
sign-off mode has. The picture of this route is ``doc/images/trk_chip_grt.png``.
The detailed route started from this database.

Detailed route
--------------

The detailed route of that database ran on twelve threads (``make chip-route``,
``CHIP_ROUTE_THREADS`` in ``flow/chip/chip.mk``). Its first pass began at
37,043 markers, mostly Metal2 spacing and shorts, and ended at none after 21
iterations, in about 50 minutes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 37043.
   [INFO DRT-0199]   Number of violations = 4392.     (3rd iteration)
   [INFO DRT-0199]   Number of violations = 210.      (9th)
   [INFO DRT-0199]   Number of violations = 0.        (21st, stubborn tiles)
   Total wire length = 2938946 um.
   Total number of vias = 224151.

The last markers to clear lay where the global route had been tightest: over
the ends of the south buffers on Metal5 and at slice 0's south-west corner on
Metal2. The antenna repair then found 132 violations and put in 216 diodes,
and the route that followed cleared again, from 9,956 markers to none. Three
more rounds found 20, 1 and 1 violations and put in 32, 1 and 1 diodes, and
each route after them ended with no marker; the last check found no antenna
violation. The whole stage took about 115 minutes; the third round's tail
was slowest, with one worker on a single tile for several minutes an
iteration. The routed wire is 2.94 m long.

Routed layout
-------------

``make chip-final chip-fill`` wrote the GDS and the filled GDS. The flow's
own judge of the final database (``reports/6_final_judge_*.rpt``, func, the
platform's extraction at nominal RC) read setup met at both corners (core_clk
+1.751 ns, tx_clk_div +0.936 ns at slow) and hold -0.172 ns at slow and
-0.115 ns at fast on rx_clk2, from the capture flops of link 2 to its
aligner, and -0.005 ns on core_clk at fast.

A sign-off run of this layout was made without ``--record``
(``signoff run signoff/trk_chip.toml -j 12 --out build/signoff/trk_chip.s3``),
and it was stopped before its drc, lvs and routing checks had ended:

.. code-block:: text

   FAIL  antenna      1 of 2 items passed
         fail pending/*: nothing fails under the pending row trk_chip:antenna: remove the row
   FAIL  parasitics   0 of 3 items passed
         fail slow_1p08V_125C: 8 of 28090 loaded nets have no or partial parasitics (unrouted or open?):
         slice_reset_high, slice_reset_low, core_clk_slices_low, core_clk_slices_up, core_clk_arm_west and 3 more
   OPEN  slack        34 of 36 items passed
         fail recovery/func/slow_1p08V_125C: -0.23477 ns, u_reset_sync.released to u_host.frame_count[7]/RESET_B
         fail setup/func/slow_1p08V_125C: -0.9012 ns, u_link0.u_align.word[9] to u_link0.u_fifo.storage[3][14]/D
   OPEN  gatesim      10 of 11 items passed
         error final/build: ... Cannot add cell `\core_clk_arm_east' because a signal with the same name was
         already created
   OPEN  clocks       14 of 16 items passed
         fail slew/func/typ_1p20V_25C: 556.4 ps (at most 150), u_host.divider$_DFF_PN0_/CLK; 33 of 4218 pins over
   FAIL  constrained  14 of 19 items passed
         fail clock/func: 1 register clock pins have no clock: u_reset_sync.meta$_DFF_PN0_/CLK

Hold passed in both modes at every corner, and grid, macros, placement,
corners, sdc and exceptions passed. What it found, for the next round:

* The clock pin of ``u_reset_sync.meta`` is unconnected from the clock-tree
  stage on (it is on the core_clk pad net in ``3_place.odb`` and on no net in
  ``4_1_cts.odb``). The trunk script moves the synchronizer to the column
  channel's south mouth; where the pin is lost is not yet found. The
  synchronizer's first stage is unclocked, so this is a functional defect.
* The trunk script gives an instance and a net the same name
  (``core_clk_arm_east``), which the exported netlist cannot hold apart, so
  the final netlist does not build for simulation.
* Eight nets of the trunk, to the slices' clock and reset pins and its arms,
  read as partly extracted.
* The divider, which hangs on the core_clk pad net, sees 556.4 ps of slew at
  typical; setup at slow misses by 0.901 ns inside receiver 0 against the
  flow's +2.262 ns on the same clock, with the trunk's nets partly extracted.
* No repair ran after the route: 39 pins over their slew limit and 22 over
  their capacitance limit at slow.

Tree stage fixes
----------------

The unrecorded sign-off run's findings were traced in the databases of that
flow, and the tree stage was changed for each (``flow/chip/clock_tree.tcl``,
``flow/chip/repair_clocked.tcl``, ``flow/chip/hold_fast.tcl``):

* ``u_reset_sync.meta`` lost its clock pin inside the tree builder. The trunk
  script had moved every cell of the reset synchronizer and its scan bypass
  to one point at the column channel's south mouth. Replaying the stage on
  ``3_place.odb`` showed the pin on ``core_clk_south`` after the trunk script
  and on no net after ``clock_tree_synthesis``; with the cells set side by
  side, the same replay left it on ``clknet_leaf_25_core_clk_south_regs``.
* The trunk script named the nets after the buffers that drive them
  (``core_clk_arm_east`` and seven more). The exported netlist cannot hold
  a net and an instance of one name apart, and those were the eight nets
  that sign-off read as partly extracted. The nets now end in ``_out``, and
  the script refuses a taken name.
* The host divider hung on the core_clk pad's net at the end of 2.1 mm of
  wire. A buffer beside the pad driving that wire delayed tx_clk_div by
  0.9 ns more (hold -1.184 ns at fast into tx_clk_div, a run stopped at the
  tree), and a divider moved beside the pad drove its own loads in the host
  over the same distance (hold -1.541 ns at fast, stopped at the tree). A
  buffer beside the divider now drives its clock pin from the pad's net.
* tx_clk_div's 184 sinks got no sink clustering, and the branch buffers that
  the builder had put over the array were moved to the nearest strip, so
  that 78 clock nets hung registers 150 um or more from their driver (up to
  1.5 mm for six registers). Each group of up to eight such registers within
  60 um now gets a buffer of its own (142 buffers).
* With slow and fast loaded together, tx_clk_div takes the slow corner's
  latency up to its divider at the fast corner too. The tree's repair then
  delayed the synchronized reset into the host registers by about 2.5 ns at
  slow, which sign-off read as recovery -0.235 ns. Hold from core_clk into
  tx_clk_div is now left out of the two-corner repair and repaired in a
  session with the fast corner alone, in func mode: it read -0.92 ns before
  (467 buffers) and +0.08 ns after.

The tree stage's judge (func, one corner a session) then read setup
-0.090 ns on core_clk and +1.655 ns on tx_clk_div at slow, and hold met at
both corners (worst +0.08 ns at fast). The global route ended without
overflow after 27 extra iterations and without antenna violations; its
judge read setup met at slow (core_clk +0.172 ns, rx_clk3 +0.200 ns), hold
+0.016 ns on core_clk and -0.058 ns on tx_clk_div at fast.

Detailed route of the new tree
------------------------------

``make chip-route`` (twelve threads) ended with no marker after 84 minutes,
2.90 m of wire, and five antenna repairs of 136, 2, 1, 1 and 1 violations;
the last check still found one net over the antenna rule. A partial
sign-off of this layout, through a copy of the chip's configuration that
names its final database (``signoff run ... --only
parasitics,constrained,slack,clocks,electrical,gatesim --out
build/signoff/trk_chip.s4pre``, no sign-off), read:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  gatesim      20 of 20 items passed
   FAIL  slack        35 of 36 items passed
         fail setup/func/slow_1p08V_125C: -0.65223 ns, cfg_full[0]$_DFF_PN0_/Q to
         u_cfg.g_field[1].delivered[1]$_DFFE_PP_/D; 181 of 8898 endpoints miss
   FAIL  electrical   11 of 19 items passed
         fail slew/func/slow_1p08V_125C: 34 pins over; worst wire11152/A 3.061 ns (at most 2.507)
         fail capacitance/func/slow_1p08V_125C: 21 pins over; worst u_link0.scan_lockup/Q 420.4 fF

So the tree stage's fixes hold: every register has its clock, every net is
extracted, the final netlist simulates, no clock pin is over 150 ps at
typical, and recovery and hold are met (hold +0.043 ns).

Routed repair
-------------

The routed repair (``make chip-eco``) read the same setup, -0.65 ns at slow,
in its first session, which extracts the route with the kit's rules at
sign-off's capacitance scale. That session buffered 100 nets (67 buffers),
resized 15 cells and buffered 8 more drivers, and ended at +0.09 ns of setup,
TNS 0 and hold +0.06 ns; 13 slew and 9 capacitance violators remained on its
estimates. The second session, with the fast corner alone, found hold
+0.011 ns and left +0.055 ns.

The first tries to route the repair in place, on the first routed layout,
failed. Started before the edits, the incremental global route rebuilt each
net that the resizer touched from its detailed wires and stopped on one
(GRT-0703). Started after them, the detailed router read some of its own
wires at macro, pad and slice pins back as non-orthogonal and stopped
(DRT-1010, 27 nets); all 27 were among the 1,648 nets whose wires hold an
extended point. With those rerouted too, 1,919 nets in all, the router's
first pass ended with 392,819 markers. The repair's result is therefore
routed anew, from global route on, as the flow variant ``eco``.

The first route of the variant stopped in its global route: the route
itself had no overflow, but the repair after it put a buffer
(``wire13429``) over the slice array and the legalizer stopped
(DPL-0036). The variant's global route now reads
``flow/chip/eco_route_layers.tcl``, which moves such cells beside the array
before every legalization. The second route had no overflow, and its judge
read setup met at slow (core_clk +0.206 ns, rx_clk3 +0.329 ns, rx_clk0
+0.773 ns) and hold -0.105 ns on tx_clk_div at fast (TNS -0.49 ns) on the
global route's estimates. Its detailed route ended with no marker after 71
minutes and two antenna repairs (144 and 24 diodes), with no antenna
violation left and 2.91 m of wire.

Sign-off of the repaired layout
-------------------------------

``signoff run signoff/trk_chip.toml -j 12 --record`` (layout of the flow at
``e79f65a``) ran twice. The first run still carried the pending rows of the
earlier layout and failed on the seven rows under which nothing failed any
more (routing, lvs, parasitics, clocks, constrained, gatesim, levels). With
those rows removed, the second run read:

.. code-block:: text

   SIGNOFF OPEN trk_chip (not signed off): 27 passed; open: drc, slack, electrical
   OPEN  electrical   13 of 19 items passed
         fail slew/func/slow_1p08V_125C: 10 pins over; worst _29641_/B 2.687 ns (at most 2.507)
         fail capacitance/func/slow_1p08V_125C: 7 pins over; worst u_host.tx_clk$_DFF_N__scan_tap/X
         376.8 fF (at most 300), place10415/X 641.2 fF (at most 600)
   OPEN  slack        35 of 36 items passed
         fail setup/func/slow_1p08V_125C: -0.62415 ns, u_link0.u_align.word[10]$_DFF_PN0_/Q to
         u_link0.u_fifo.storage[0][11]$_DFFE_PP_/D; 25 of 8898 endpoints miss, by 3.667 ns in all
   OPEN  drc          3 of 4 items passed
         fail rule/NW.b1: 1 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net)
         is 1.8 um' at (1771.42, 464.12) in trk_chip
   figures: power_mw=269.25 setup_slack_ns=-0.62415 hold_slack_ns=0.003568 wire_length_um=2.9062e+06

Clocks passed with the worst clock pin at 75.96 ps at typical, IR drop read
1.698% (VDD) and 1.463% (VSS) against 2%, and the density rules passed on
the filled GDS. The remaining setup paths run from receiver 0's aligner
through its FIFO's write decode, whose size-1 fanout buffers drive up to
326 fF across receiver 0's cells, which lie along the west and south strips.
The routed repair had met setup on the first route's parasitics; the route
that followed moved those loads. The DRC marker lies between the end of a
cell row at x 1770.24 and snapshot buffer 3's west edge at x 1772.32.

Wire estimates
--------------

The failing path of the repaired layout was timed again on its variant's
global route with the flow's own estimates. Its arrival there was 10.261 ns
against sign-off's 11.885 ns, on the same cells: the aligner's nand4 drove
40 fF where sign-off extracted 72 fF, and ``fanout13358`` 246 fF where it
extracted 326 fF. The flow had judged that route met by 0.995 ns.

We compared the global route's estimate of every net (``estimate_parasitics
-global_routing -spef_file``) with sign-off's slow SPEF of the routed layout,
and fitted each net's sign-off capacitance against its guide length on each
layer. Short nets agreed. Long nets did not, for two reasons. The chip flow
estimated at the kit's nominal capacitance, while sign-off scales it by 1.12
at slow. The platform's Metal4 value is also 18% under the extracted one,
and its Metal5 value about half of it.

.. list-table:: Sign-off capacitance over the flow's estimate, repaired layout, slow
   :header-rows: 1

   * - Nets or layer
     - Platform values
     - Corrected, with corner scale
   * - nets of 50 to 100 fF (sum)
     - 1.51
     - 1.11
   * - nets of 100 to 200 fF (sum)
     - 1.43
     - 1.11
   * - nets over 200 fF (sum)
     - 1.38
     - 1.03
   * - Metal2 slope (nets over 200 um)
     - 1.12
     - 0.99
   * - Metal3 slope
     - 1.08
     - 0.97
   * - Metal4 slope
     - 1.32
     - 1.00
   * - Metal5 slope
     - 2.09
     - 0.97

``flow/chip/corner_rc.tcl`` now sets the wire values for every session of
the chip flow, the stage judges and the routed repair. Metal4 is raised by
1.18 and Metal5 by 1.87, and every value takes the corner's scale (1.12 slow,
0.88 fast). The fit leaves about 16 fF per long net that sign-off sees and
no per-length value can carry, the detailed route's vias and pin access. On
the same global route, the failing path then read +0.016 ns, against -0.624
ns at sign-off.

Three more faults went into the same run:

* The row beside snapshot buffer 3 ended 2.08 um from its west edge, and a
  cell's NWell runs 0.29 um past the row's end (NW.b1 wants 1.8 um of PWell).
  Rows now stop 2.5 um from every block. The trunk's cells in the column
  channel now start at the first site of its rows instead of a fixed 2.4 um
  margin, which the wider halo broke (FLW-0935 at the first try).
* The tree builder moves the driver of each net that it builds to the middle
  of the net's sinks, so each rx_clk branch buffer had stood beside its
  receiver's cells, up to 1.6 mm from its pad. The pad net of rx_clk3 then
  carried 392 fF with 1.09 ns of slew, and link 3's insertion reached 3.579
  ns. The branch buffers now stand FIRM on the free site nearest their pads
  (57 to 59 um from the pad pin).
* With the heavier estimates, the repair after the base global route
  buffered a net over the slice array, and the legalizer stopped (DPL-0036
  on ``wire13717``). The wrapper that moved such cells beside the array in
  the repair's route now serves every global route.
* The two-corner repairs no longer work on the transmit lanes, whose setup
  they read 1.2 to 1.8 ns short where one corner a session reads it met by
  over 3 ns. Their hold is repaired with the fast corner alone.

.. list-table:: Chip stage judges, func mode
   :header-rows: 1

   * - Stage
     - Setup at slow (ns)
     - Hold at fast (ns)
   * - tree, previous estimates
     - -0.090
     - +0.08
   * - tree, corrected estimates
     - -0.166 (core_clk)
     - +0.078 (tx_clk_div)
   * - global route, previous estimates
     - +0.172
     - -0.058 (tx_clk_div)
   * - global route, corrected estimates
     - +0.182 (core_clk), rx_clk0 +0.247
     - +0.052 (core_clk), tx_clk_div +0.098

The repair after the global route started at -0.885 ns (a reset recovery
into link 3's framer) and ended at +0.212 ns with 12 cells resized and no
buffer, and inserted 82 hold buffers. The route had no overflow.

Detailed route with the corrected estimates
-------------------------------------------

The detailed route of that global route (``make chip-route``, flow of
``201a91a``, 12 threads) took 2 h 38 min, against 84 min for the previous
tree's route. Its first pass left 36,000 markers (8,504 on the previous
repair's route), and its guide-tile iterations spent about 50 minutes on a few
dozen shorts on Metal2 at the south-west corner, between slice 0, snapshot
buffer 0 and the west strip, before they reached 0. Three antenna repairs
followed (203, 25 and 2 diodes), each with its own detailed passes, and the
route ended with no marker.

The routed repair's first session (``make chip-eco``) read this route on its
extraction at three corners:

.. code-block:: text

   ECO before
   worst slack max 0.14
   worst slack min 0.09
   ECO before: slew violators 24, capacitance violators 16, clock pins over 0.15 ns at typ 0,
   drivers within 5% of their capacitance limit at slow 22

Twelve of the slew violators and nine of the capacitance violators are the
output pads' board-side pins, which sign-off holds to the board's budgets
instead. The session buffered 60 nets (39 buffers, 8 cells resized) and 8
drivers and needed no setup or hold repair. The second session read hold
+0.09 ns at fast and legalized 54 new or resized cells. The new route of the
variant was stopped in its first detailed passes (19,198 markers after the
third): at the base route's pace it would have ended about 2.5 hours later,
after this stop.

Sign-off of the detailed route, as a probe
------------------------------------------

The detailed route was finished as it is in a scratch variant (``probe``:
``5_4_drt.odb`` copied in as its route, then the flow's finishing steps,
GDS merge and ``flow/chip/fill.py``) and signed off with a copy of the
sign-off configuration that names those files
(``signoff run build/signoff_probe5.toml -j 6 --out build/signoff/trk_chip.probe5``).
The run is not recorded, since that layout is not the flow's final one.

.. code-block:: text

   SIGNOFF FAIL signoff_probe5 (not signed off): 29 passed; failed: electrical, record
   FAIL  electrical   9 of 19 items passed
         fail slew/func/slow_1p08V_125C: 11 pins over; worst place11474/A 2.723 ns (at most 2.507)
         fail capacitance/func/slow_1p08V_125C: 7 pins over; worst
         u_link0.u_core.cfg_entry[26]$_DFFE_PP_/Q 365.9 fF (at most 300)
         fail slew/func/typ_1p20V_25C: 3 pins over; worst
         u_snap.g_buffer[3].u_buffer.u_macro/A_DIN[0] 0.5997 ns (at most 0.476)
         fail slew/func/fast_1p32V_m40C: 3 pins over; worst
         u_snap.g_buffer[3].u_buffer.u_macro/A_DIN[0] 0.5301 ns (at most 0.38)
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   figures: power_mw=268.51 setup_slack_ns=0.14424 hold_slack_ns=0.089396 wire_length_um=2.9137e+06

The record item fails only because a probe has no row in the runs table.
The probe layout is drawn in ``doc/images/trk_chip_drt.png``
(``scripts/layout_picture.py``).
DRC, LVS, routing, antennas, clocks (worst clock pin 96.6 ps at typical),
parasitics, constrained, gate-level simulation (20 of 20), IR drop (1.695%)
and power (268.5 mW) pass. Setup and hold pass in both modes at all three
corners: setup +0.144 ns at slow, hold +0.089 ns at fast. The NW.b1 marker
is gone.

What fails are the misses that the routed repair's first session found and
buffered: weak drivers on long nets at slow, and the first three data inputs
of snapshot buffer 3, whose slew limit at typical and fast lies under what
their long nets give. The flow's global-route repair had met the same limits
on its estimates, which still leave out about 16 fF a net and the detailed
route's detours.

.. list-table:: Own checks on the probe layout, with the probe's SPEF
   :header-rows: 1

   * - Check
     - Result
   * - Lane table
     - pass: every lane meets at both corners, spreads at most 15 ps, link 3's
       insertion 2.967 ns at slow (3.579 ns before the branch buffers moved)
   * - Clock checks
     - fail: core_clk skew 1.915 ns in the top and 2.022 ns chip-wide at slow
       (snapshot buffer 1's clock pin against the north byte registers on
       tx_clk_div), 0.771 ns in each slice
   * - Flat timing, both levels
     - pass: setup +0.140 ns (core_clk, slow, func), hold +0.054 ns (core_clk,
       fast), both modes
   * - Power check
     - pass: IR drop summed over the levels 1.809% (VDD) and 1.612% (VSS)
   * - Utilization, channels, TopMetal2 spacing
     - pass
   * - Scan shift (``scripts/scan_shift.py``)
     - pass: 4 chains, 14,811 scan flops, every bit out after exactly its
       chain's length (7,436 shift cycles at 25 MHz)

Repair margins at global route
------------------------------

Timed on the base global route with the same estimates, the nets behind the
probe's electrical misses read just under their limits: the link 0 flop's
Q 297 fF (366 fF extracted) against 300, ``place10892`` 282 fF (357 fF),
``place11679`` 249 fF (338 fF), and the slice-driven snapshot data nets
that load buffer 3's inputs 288 fF (348 fF). Extraction put them 9 to 36%
higher. The repair after the global route therefore meets the slew and
capacitance limits with 30% to spare (``CAP_MARGIN`` and ``SLEW_MARGIN`` set
in ``flow/chip/route_layers.tcl``, so that only the global route's repair
takes them).

Its global route (``make chip-grt`` at ``0e40dd1``) had no overflow. The
repair found 73 slew and 49 capacitance violations within the margin and
inserted 92 buffers in 100 nets with 20 cells resized, and 1,147 endpoints
within the hold margin. The judge reads setup +0.172 ns (core_clk) and
+0.244 ns (rx_clk0) at slow, and hold +0.061 ns at fast. The detailed route
of it was not started this stop, since at the last route's pace it would
end about 2.6 hours later.

A global route that held back more of Metal2 to Metal5, to ease the detailed
route, was tried in a scratch variant on the same tree (0.45 on Metal2, 0.25
on Metal3 and 0.1 above, against 0.15, 0.05 and 0): it stopped with an
overflow of 512 (162 on TopMetal2, 152 on Metal5, 107 on Metal3), so the
adjustments stay.

Detailed route with the margins
-------------------------------

The detailed route of the margins' global route (``make chip-route``, flow of ``0e40dd1``, 12
threads) reached 0 markers after 28 passes in 2 h 01 min. Antenna repair then found 134 nets (207
diodes), 16 nets (29) and 1 net (1), each followed by a further route, and the stage took 3 h 38
min in all. Each of those routes returned to the hot spot beside slice 0 and snapshot buffer 0,
where one pass stood at 70% for 14 minutes.

The routed repair's first session (``make chip-eco``, ``40c2769``) read the route on its
extraction at three corners:

.. code-block:: text

   worst slack max 0.13
   worst slack min 0.09
   ECO before: slew violators 3, capacitance violators 0, clock pins over 0.15 ns at typ 0,
   drivers within 5% of their capacitance limit at slow 9

The last route had 12 slew and 7 capacitance misses on real pins, so the 30% margins at global
route took out all but three. Until ``40c2769`` the session also counted the 13 slew and 9
capacitance misses at the output pads' own pins, which drive the board's 8 pF and which sign-off
judges against the pads' tables, so no route could have been kept. With three misses left the
session buffered their drivers, and the flow then began the new route of the whole repaired
layout. We stopped it, since it would have ended after this stop's window.

Clock skew in the top
---------------------

The project's clock check read 1.915 ns of core_clk skew in the top at slow on the probe layout
of the last stop, with tx_clk_div's registers counted from the core_clk pad. The groups, at
sign-off's extraction:

* Snapshot buffer clock pins, 2.57 to 2.60 ns: the tree builder puts macro sinks on a net of
  their own, which got four levels against the registers' nine or ten.
* The divider's clock pin, 1.351 ns: it hung through a ``sg13g2_buf_8`` on 2.1 mm of the pad's
  net in the east strip, and that branch also loaded the pad.
* tx_clk_div's registers, 3.82 to 4.48 ns: one net of 184 sinks in three groups 2.3 mm apart
  (88 in the host, 48 north and 48 south word registers) got no sink clustering and eleven
  levels.
* core_clk's registers, 3.02 to 3.60 ns: the strips' trees end at different depths, the west
  strip about 0.3 ns early.

The tree stage now places the divider, its mux and its feedback inverter at the trunk's root on
the pad's net and gives tx_clk_div a trunk of its own with a tap in the east, south and north
strips (``flow/chip/clock_tree.tcl``). The snapshot buffers' clock pins join the nearest core_clk
register leaf after the tree, far leaf groups hang on the net ahead of their leaf, early taps get
delay cells until they lie within 30 ps of the latest, with each slice counted at its pin's arrival
plus 1.5 ns of its own insertion (``CHIP_SLICE_INSERTION``), and the falling-edge flop's inverter
moves up its branch (``flow/chip/repair_clocked.tcl``). This was built in a scratch build from the
current placement on 2 threads and judged with the own clock check on estimates, one corner a
session. On the old layout the global route's estimate read within 0.02 ns of sign-off's top
skew (1.897 against 1.915 ns) and the tree stage's 14% higher.

=====================================  ==================  ==================
Figure, slow unless noted              Before              After
=====================================  ==================  ==================
Top skew, tree stage                   2.189 ns            0.435 ns
Top skew, global route                 1.897 ns            0.492 ns
Top skew, global route, fast           0.899 ns            0.352 ns
Slice pins 0/3 and 1/2, global route   1.634, 2.154 ns     1.664, 1.710 ns
Insertion, latest sink, global route   5.111 ns            3.612 ns
Setup core_clk, global route           +0.172 ns           +0.213 ns
Setup tx_clk_div, global route         +0.343 ns           +0.526 ns
Setup rx_clk, global route             +0.244 ns           +0.525 ns
Hold at fast after global route        +0.061 ns           +0.037 ns
Overflow after global route            0                   0
=====================================  ==================  ==================

Chip-wide skew stays at 0.85 ns on these estimates, held by the slice's own spread of the last
sign-off. With the slice's new tree (0.249 ns at sign-off, see Slice rebuild, Clock skew) it
would come to about 0.6 ns. Not run on this tree: detailed route, extraction, sign-off, shift
mode (the divider's output now reaches the host and the scan chain over about 2 mm through a
buffer of its own) and flat timing. A version with relay buffers for full leaf nets reached
0.407 ns at the tree stage but overflowed in 20 gcells at the south strip's corners, and was not
kept.

Sign-off of the margins route, as a probe
-----------------------------------------

The detailed route was finished as it is in the scratch variant ``probe`` (the flow's finishing
steps, the GDS merge and ``flow/chip/fill.py``) and signed off with the probe's configuration
(``signoff run build/signoff_probe5.toml -j 10 --out build/signoff/trk_chip.probe6``, 19
minutes). It is not recorded, since that layout is not what the flow finishes.

.. code-block:: text

   FAIL  electrical   13 of 19 items passed
         fail slew/func/slow_1p08V_125C: 3 pins over; worst u_snap.g_buffer[0].u_buffer.u_macro/A_DIN[36]
         0.7991 ns (at most 0.5952), u_snap.g_buffer[0].u_buffer.u_macro/A_DIN[35] 0.7595 ns (at most 0.5952)
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed, 1135 s
   SIGNOFF FAIL signoff_probe5 (not signed off): 29 passed; failed: electrical, record

=====================================  ======================  ======================
Figure                                 Probe of the last stop  This probe
=====================================  ======================  ======================
Slew misses at slow                    11 and 3 macro inputs   3 macro inputs
Capacitance misses at slow             7                       0
Setup, slow                            +0.144 ns               +0.130 ns
Hold, fast                             +0.089 ns               +0.088 ns
Worst clock pin at typ                 96.6 ps                 99.0 ps
IR drop                                1.695%                  1.695%
Power                                  268.5 mW                268.6 mW
Cell area                              520,811 um2             522,545 um2
=====================================  ======================  ======================

The three misses are data inputs of snapshot buffers 0 and 3 (``A_DIN[35]``, ``A_DIN[36]`` and
``A_DIN[2]``), the same class as the last probe's. The 30% margins at global route cleared every
other miss. The routed repair's first session saw these three and buffered their drivers, and
only the new route of the whole chip that follows was not run.

The own checks on the probe with this run's parasitics: flat timing passes (setup +0.130 ns,
hold +0.054 ns), the summed IR drop passes (VDD 1.809%, VSS 1.612%), rx_clk insertion is at most
2.972 ns (link 3), the lane table passes (setup at least 2.308 ns and hold at least 0.677 ns at
slow, spread at most 13 ps), the scan shift passes (4 chains, 14,811 scan flops, 820 s), and the
clock check fails on the old trees' skew (2.007 ns in the top, 2.115 ns chip-wide, 0.771 ns in
each slice at slow).

Routed repair without a new route, tried
-----------------------------------------

The routed repair routes the whole chip again (about 3.5 h) after any edit. This try kept the
unchanged nets' wires instead, on the margins route's repair (``5_5_eco_edit.odb``: 24 new or
resized cells, 39 nets without wires), with scratch scripts outside the flow:

* The second session's legalization without taking the wires out, then the global route (which
  routed only the 39 nets without wires; the other 27,553 kept theirs and had no new guides) and
  the detailed router: it stopped on DRT-1010 on about 20 nets, each a run of Metal2 or Metal3
  points ending in a point with its own extension at a snapshot buffer, pad or slice pin. The same
  database written to DEF and read back stopped the same way.
* The 1,652 wires holding such points written again, each such point in a path of two points:
  the router read them, and its first pass ended with 477,773 markers (477,167 after the second).
* Every wire written again with one path for each segment, stack of vias and patch: 24,436
  markers after the first pass, 23,716 after the second and 23,619 after the third, when it was
  stopped. Of the report's first 10,000 entries all were minimum-area markers, mostly on the
  single via pads of Metal2 (0.21 x 0.29 um) and Metal3; besides them 126 shorts, 48 spacing and
  1 cut spacing markers. The kept nets had no guides, so the router could not move them.

The routed repair therefore still routes anew. The margins route's three slew misses come from
one cause, seen on ``A_DIN[35]`` of snapshot buffer 0: its net's guides run straight along the
band under the slices (0.7 mm), and the detailed route took it around the buffer macro, below
the core edge and up the west strip (1.33 mm, 1.8 kOhm, 329 fF), since the band's horizontal
tracks were full at the pin. The global route's estimate had no sight of that detour.
