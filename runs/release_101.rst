Release 1.0.1
=============

Release 1.0 was signed off in a build folder that had grown over several runs
of ``make`` as the flow's commits came in. A build of ``2662054`` from an empty
folder, with one ``make signoff SIGNOFF_JOBS=12``, rebuilt the slice and signed
it off exactly as recorded (SIGNOFF PASS, setup +0.51997 ns, hold +0.07404 ns,
cell area and wire equal to ``runs/signoff.csv``). The chip did not close.
Its routed repair started from another layout than the release's (top clock
spread 0.439, 0.552 and 0.379 ns predicted, against 0.436, 0.547 and 0.388 ns
in Chip floorplan rebuild, Clock balance on the route), and its repaired
database's detailed route kept one Metal5 short from its 21st iteration to at
least its 53rd, 2 h 39 min in::

    violation type: Short
      srcs: net:_05748_ net:snap_addr\[6\]
      bbox = (439.6400, 543.2600) - (439.8400, 543.4600) on Layer Metal5

That is the south-west corner of the slice array, where the release's own
build had done most of its late route work. These runs find where two builds
of one commit part, and give the array's corners room.

Where two builds part
---------------------

The release build's folder went with the machine that held it, so its
databases and logs could not be compared. Only the clean build's stage hashes
and this record remain of it.

The slice was built again from an empty folder at ``6674a36``. Its flow reads
the same content as at ``2662054``: the commits between changed the stamps,
and made the ECO rounds stop reading the sign-off's parasitics, which neither
build had. Stage files by sha1, first 20 hex digits:

====================  ====================  ====================
Stage                 Clean build           Build at 6674a36
====================  ====================  ====================
base/1_synth          07d685465038080195d6  equal
base/2_floorplan      624344759260ee7157cb  equal
base/3_3_place_gp     f421b40b3204f421a992  equal
base/3_place          cdff01b3bb398f04a4b7  equal
base/4_cts            5643a1c87f24d47cbe69  equal
base/5_1_grt          7ef983dde569972d36af  696b07b83142be5413bd
base/5_route          291f4083d2eabd66fb7e  equal
eco/5_route           b1d6d092f4d4fe0dfd12  equal
====================  ====================  ====================

The global route's file differs in every run. Four routes of the one
``4_cts.odb`` on six threads wrote four different files: the two above and
two in earlier runs of this job, whose folders are gone. Two routes of the
same input with ``NUM_CORES=1`` wrote the same file (``c9ac7782714ab30f7772``,
839 s each against 222 s on six threads). Read back by
``scripts/db_digest.tcl``, the six-thread file above and both one-thread
files have equal DEF, guides and preferred access points (content digest
``7be703056e044b984b83``, as had the two six-thread files of the earlier
runs, whose bytes parted in one list of the pin access data, 249 entries
against 248). The pin access on several threads fills that list in the order
its threads finish. The detailed route computes its own pin access, so
``5_route`` is equal. The chip's global route now runs
on one thread (``flow/chip/route_layers.tcl``): 26.5 min on the corner layout
below, against 12 to 20 min on four threads.

Stage inputs that the content hash missed, fixed at ``b43419f``:

* The chip's floorplan stage repairs timing with the margins in
  ``backend.mk``, the routing layers in ``route.mk`` and the wire estimates in
  ``corner_rc.tcl``, none of which it hashed. A change to any of them left an
  earlier floorplan in place.
* The chip's synthesis reads the slice's typical Liberty for its black box,
  which it did not hash.
* The chip's stages called the flow's synth, floorplan and place targets,
  which redo a step when one of its inputs carries a newer date, so a
  checkout or a copied view could redo part of a stage that the hash had
  passed. They now call the flow's do- steps.
* The slice's stages did not hash ``backend.mk`` and ``slice.mk``.
* The slice's ECO rounds read parasitics from ``build/signoff/trk_slice.pre``
  and ``build/signoff/trk_slice.eco`` when those folders existed, which only
  a sign-off run made by hand creates.
* The chip's final stage did not hash the GDS files that it merges, the
  slice's among them.

Which of these parted the release's chip from the clean build's cannot be
told without the release's folder. The first and the third can each leave a
stage of an earlier commit in a folder that is built over several commits,
and the release's was.

The chip was then built twice at ``7f91f39`` from the same slice views, side
by side on six threads: the working build in ``build/`` and a second one in a
folder of its own, run at the same checkout path so that the stamps read
alike. Every stage file is equal:

================  ====================  ====================
Stage             Working build         Second build
================  ====================  ====================
1_synth           46c009e674b339bc3fe0  equal
2_floorplan       760330985eeab256141d  equal
3_3_place_gp      6587a6ce58c70ea69e3b  equal
3_place           388faf23e57394a4349d  equal
4_1_cts           8363fec5d70bc0297cfd  equal
4_cts             c364f9c293fdceb218fe  equal
5_1_grt           d8446008dca03d8ea7eb  equal
================  ====================  ====================

The synthesis is also the clean build's (``46c009e6...``); the floorplan on
differs from it by the changes below. The detailed routes were not run
twice.

The slice's stamps name their inputs by absolute path, so a build folder
moved under another checkout path rebuilds the slice from its synthesis.
That costs time but never gives a stale stage, and it was left as it is.

Corners of the array
--------------------

Each idea ran in a clone of its own, with the slice's views taken from its
placed database, through ``make chip-grt`` on four threads. Those views have
no slice clock tree, so the tree balances the taps to a 10 ns target and
every one of these runs, the unchanged flow included, reads core_clk about
-4.2 to -4.6 ns at the global route (recovery from
``u_reset_sync.released`` to ``u_host.divider``). Timing was left to the
full build. Window density is ``scripts/window_density.py`` on ``3_place``,
with windows judged when at least half of them is free rows, and in
brackets when a quarter is. Corner gcells are those of the 300 x 300 um
square at each corner outside the macros whose usage is over 90% of their
capacity, summed over the layers of each direction
(``flow/chip/corner_congestion.tcl``), on ``5_1_grt``:

==================================  ==============  =========  ==========================  =====================
Run                                 Worst window    Over 70%   Corner windows SW NW NE SE  Gcells over 90%
==================================  ==============  =========  ==========================  =====================
unchanged flow (``6674a36``)        82.6% (97.0%)   74 (144)   64.4 66.5 65.6 66.0         156 63 68 135
A: reserve, ring reach, host 1/row  70.8% (70.8%)   1 (3)      63.1 67.1 62.8 66.0         148 69 44 46
B: A, buffers 60.48 um inward       73.6% (73.6%)   26 (44)    65.3 65.8 66.8 66.8         not run
C: A, host every other row          69.3% (72.3%)   0 (11)     65.2 65.6 64.4 65.3         not run
D: A, density 0.58                  71.9% (71.9%)   3 (6)      63.3 64.9 62.9 66.4         151 61 47 38
E: C, density 0.58                  68.0% (72.2%)   0 (7)      61.9 65.6 64.9 66.4         113 73 57 75
F: E, band under the slices 58.88   68.7% (78.4%)   0 (15)     68.7 64.8 65.6 64.3         stopped
==================================  ==============  =========  ==========================  =====================

* The unchanged flow's worst windows are the host registers, two to a row
  against slice 3's edge (82.6% at (2330, 1370) um, 97.0% in a 100 um
  window that is 38% rows).
* The reserve takes every other pair of rows in each turning area out of the
  placer's reach (``flow/chip/corner_reserve.tcl``), and the corner windows
  fell by 1 to 3 points. Ring buffers 40 um along their sinks' side leave the
  turning area to the nets that cross it.
* B moved every buffer 60.48 um toward the column channel to open a way
  beside it: the band under the slices then grew denser at both ends (26
  windows over 70%) and core_clk at placement read -1.869 ns against A's
  +0.234 ns. Dropped.
* In A and D the last window over 70% is the host registers, one to a row.
  On every other row (C, E) they stay under it.
* In brackets, the windows over 70% are slivers of rows along slice 3's pin
  edge, over the buffers' bands and at the column channel's north mouth, 25
  to 40% of a window. They are not judged by the bound.
* Every map keeps the south-west band between slice 0 and buffer 0 the
  hottest part of the corner: slice 0's snapshot and status nets and the
  configuration words of link 0 run along it, and only Metal3, Metal5 and
  TopMetal2 cross it flat. F gave it two more rows from the north strip. Its
  global route converged without overflow, but the repair after it then
  stopped on four wire buffers that the legalizer could not place within its
  reach (DPL-0036 on ``wire17242`` to ``wire17245``), and F was not pursued.
* E is the layout taken: the reserve, the ring buffers' reach, the host
  registers on every other row and a placement density of 0.58. Against the
  unchanged flow its gcells over 90% fell from 156 to 113 at the south-west
  corner and from 135 to 75 at the south-east, and rose from 63 to 73 at the
  north-west, all without overflow.

The maps ``doc/images/trk_chip_corner_before_*.png`` are the unchanged flow's
run in the table, and ``doc/images/trk_chip_corner_*.png`` the working build's
below, whose gcells over 90% are 107, 68, 59 and 50 (SW, NW, NE, SE) with the
routed slice's views.

A's first tree stopped in the setup repair at the slow corner: the repair had
sized ``core_reset_repeater_low`` in the column channel's pocket up to
``sg13g2_buf_16``, which overlapped slice 3 (DPL-0033). The four reset buffers
of the pockets are dont-touch since (``flow/chip/clock_tree.tcl``).

The working build at ``7f91f39``
---------------------------------

With the routed slice's views the placement of layout E read core_clk -2.298
ns at the tree stage. Link 1's status count (``u_link1.u_core.stat_bad``)
had bits 12 and 13 in the south strip and the others in the north, and its
carry went around the array twice. ``flow/chip/split_words.tcl`` joins a
register word whose bits lie in opposite strips, but it groups a word's bits
by their carry through nets of at most six pins, and the upper bits were left
in a group of two, under the four it joins. Bits left in groups under four
now join the base name's largest group. At the tree stage of the next build::

    Word u_link1.u_core.stat_bad: 2 of 12 bits joined from S to N, 3 cells with them

Stage judges of the working build (func, ``flow/chip/stage_judge.tcl``)
against the clean build of ``2662054``:

=================  =====================  =====================
Stage, figure      Clean build            Working build
=================  =====================  =====================
4_cts, core_clk    setup -0.118           setup +0.029, TNS 0
4_cts, hold        slow +0.289            slow +0.268, fast +0.081
5_1_grt, core_clk  setup -1.124, TNS -82  setup +0.244, TNS 0
5_1_grt, rx_clk    rx_clk0 -1.064         least +0.019 (rx_clk3)
5_1_grt, hold      fast -0.08             fast +0.075
5_1_grt, overflow  0                      0
=================  =====================  =====================

The placed top's worst window is 68.95% at (2330, 1690) um in the east strip,
none is over 70%, and the corner windows are 61.7, 66.3, 63.7 and 64.9% (SW,
NW, NE, SE). The chip's global route took 17 min 20 s on one thread.

Route margin
~~~~~~~~~~~~

The working build's base detailed route (``NUM_CORES=12``, antenna repair
left to the repaired database's route) reached 0 markers in its 13th
iteration, in 33 min 52 s, against 21 iterations and 69 min in the clean
build of ``2662054``. Markers by iteration::

    working build  30867 15899 15051 1998 394 158 55 27 27 1 1 1 0
    clean build    32164 17084 16050 3323 787 428 293 260 200 179 83 76 76 6 5 5 1 1 1 1 0

No marker stayed through five iterations in a row: the last one stayed three.
The routed repair then read setup -0.38 ns and hold +0.02 ns on the base
route's extraction, and +0.39 ns and +0.10 ns after its edits, with the top's
clock spread 0.363 ns, then 0.481 ns after its resizing and 0.447 ns
predicted after one edit::

    Clock balance: spread of the top's registers 0.481 ns, 0.447 ns predicted after 1 edits
    Clock balance: clock_delay_2 (sg13g2_dlygate4sd1_1, 0.360 ns) taken out

The repaired database's global route took 17 min 29 s on one thread without
overflow (core_clk +0.249 ns, hold +0.074 ns at fast). Its detailed route
reached 0 markers in its 16th iteration, 35 min 52 s in, where the clean
build's held one marker from its 21st iteration to at least its 53rd::

    working build  29748 14522 13955 2032 364 195 113 89 87 87 51 20 20 1 1 0
    clean build    30981 16648 15337 2575 783 429 334 255 238 219 129 93 54 54 8 7 7 4 4 2 2 1 ... 1

No marker stayed through five iterations. The route's antenna repair then
started its first round (4,957 markers in its first iteration after the
diodes went in), which had not finished when this record was written; the
final database, its fill and the chip's sign-off were not run on this build.

The join of split words taken back
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

CI places the chip on stand-in slice views. At ``7f91f39`` the join above
moved three of link 1's status count bits and 25 cells of their cone into the
north mouth of the column channel there, and the window at (1360, 2460) um
read 73.26% (16 windows over 70%), where it read 67.19% at ``ab81782``. With
the cone spread to three times its extent it read 72.37%, and 68.16% on the
routed slice's views. The join was taken back at ``e47131f``, so the flow at
that commit places as ``ab81782`` does, and on the routed slice's views the
count splits again (core_clk -2.298 ns at the tree stage). The count is a
16-bit saturating counter in each link's core, stepped by its link and read
and cleared by the host transmitter in the east strip, so the placer pulls it
to the strips' middle, at the mouths of the column channel. Its place, and
that of the other status counts, is to be set from that data flow.

The status counts and the column channel's mouths
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Where the count belongs follows from what reaches it: its step (one bit for
the error count, twelve for the drop count) from its link's core, its clear
from the snapshot unit, and its value to the host's status register, which
the host loads once a frame. Whichever strip holds it, the count crosses the
array once. What broke timing was the split, not the side, and what broke
the window bound was the join landing in the north mouth of the column
channel, already the top's densest window. So the flow now keeps both from
happening:

* The column channel's two mouths (the strips' rows within 100 um of the
  array's edge and of the channel's middle) are reserved during placement
  like the corners' turning areas, every other pair of rows blocked
  (``flow/chip/corner_reserve.tcl``, 28 blocked row pairs in all).
* The join groups a word's bits as before, then adds every group whose bits
  lie within the index span of the base name's largest group of four or
  more. On the stand-in views the carry test had left bits 11 to 14 of link
  1's status count a group of four, so the earlier rule, which added groups
  under four, joined only three of its eight southern bits. A packed array
  of four links' 8-bit counts under one name keeps one group a count.
* The joined word goes to the strip with more of its connections unless the
  other strip's 100 um window stays more than two points emptier once the
  moved cells are added. Tried on CI's placement at ``5e939e1`` (join and
  detailed placement only), the seven southern bits and 51 cells went north
  (window estimates 62.6% against 71.3%) and the worst window read 68.68%.

Runs of chip synthesis to the tree stage on the routed slice views of the
working build (the slice of ``7f91f39``), and of CI's placement on stand-in
views:

====================================  ===============  ===================
Run                                   Routed views     Stand-in views (CI)
====================================  ===============  ===================
Join rules above, no mouth reserve    2 bits joined    7 bits joined, S to N
  worst window                        n/a              72.61% (north mouth)
  core_clk at the tree stage          +0.031 ns        not run
Join rules and mouth reserve          no word split    no word split
  worst window                        69.63% (east)    67.98% (east)
  core_clk at the tree stage          -0.006 ns        not run
====================================  ===============  ===================

A join of words whose bits lie in any two strips, adjacent ones too, was
tried on the placed databases of both runs (join and detailed placement
only) and dropped: it took words that merely stand around a corner, such as
23 bits of link 0's alignment word from the south strip to the west, and on
the routed views it moved 15 of the 16 bits of link 2's error count from the
east strip to the north mouth to meet one bit there, since the north window
read emptier. The join stays between opposite strips.

With the reserve no register word was split, so the join moved nothing in
either run. The -0.006 ns at the tree stage is the reset pad's 7 ns path to
the reset synchronizer through a ring buffer, which the repairs after the
tree own; the worst path of the core_clk group read +0.131 ns.
The east strip's windows, at 67 to 69.6%, hold link 3's receiver FIFO and
core; the top's rows are 58.5% full on average after placement, so the bound
has one to three points of margin wherever the placement lands.

The working build at ``3a1d8cf``
--------------------------------

The working build's slice was made again from its global route on, on one
thread (``8c62ff1``): the global route wrote ``70f45502d173280a2a3b`` and the
detailed route ``291f4083d2eabd66fb7e``, the clean build of ``2662054``'s
file, so its later stages and its views stood as they were. Its chip was then
built at ``3a1d8cf`` from synthesis, which was equal to the earlier builds'
(``46c009e674b339bc3fe0``), up to its filled database:

=================  ==========================================================
Stage              Working build at ``3a1d8cf``
=================  ==========================================================
3_place            no word split (join moved nothing); worst window 69.63% at
                   (2330, 720) um, east strip; corners 64.7, 64.3, 64.7, 67.3%
4_cts              core_clk +0.087 ns, TNS 0; hold slow +0.269, fast +0.080
5_1_grt            core_clk +0.259 ns, TNS 0; hold fast +0.028; no overflow;
                   16 min 3 s on one thread
base route         0 markers in the 20th iteration, 31 min 36 s on 12 threads
repaired route     0 markers in the 22nd iteration, 22 min 25 s; with its
                   three antenna rounds 46 min 48 s
=================  ==========================================================

A build of the same chip inputs at another path (a clone at
``/var/cache``, with the views given by their path there) gave equal files
up to the detailed placement (``2c5bd02e59efcb57899f``) and parted at the
tree stage (4_1_cts ``8aba239b22a9ee7520a5`` against
``db780ba464baebd0e027``, core_clk -0.006 ns against +0.087 ns at the tree
stage's judge). Built again from synthesis in that clone mounted at the
checkout's path, the tree was the working build's file. A build is repeated
exactly at one path.

Markers by iteration::

    base route      30812 15780 14715 2128 355 171 92 44 44 6 2 2 2 2 1 1 1 1 1 0
    repaired route  30836 15588 14980 1852 188 69 39 32 28 26 18 18 4 4 4 4 2 2 2 2 2 0

Both routes end at 0 markers, but each held a marker for more than five
iterations, so neither meets the route margin that release 1.0.1 asks for.
The held markers are Metal2 shorts between a signal and a supply net where a
standard cell's pin lies under one of the core grid's TopMetal1 straps, at a
Metal1 rail::

    base route, 11th to 19th iteration
      srcs: net:_04196_ net:VSS
      bbox = (751.0750, 513.9350) - (751.2750, 514.2250) on Layer Metal2
    repaired route, from the 16th iteration to the 21st
      srcs: net:_04196_ net:VSS
      bbox = (751.1150, 513.9350) - (751.2950, 514.2250) on Layer Metal2

The strap's VSS stack from Metal1 to TopMetal1 at that rail is one row of ten
cuts on every layer, 3.98 um wide, so its pads on Metal2 to Metal5 take the
strap's whole width (``via1_2_4000_440_1_10_410_410`` at (748.09, 513.86) to
(752.07, 514.30) um). The nor2 ``_18465_``, which the net's A pin belongs to,
stands under it in the row below that rail (750.72 to 752.64 um). The other markers of the later
iterations, in both routes, lie at the same kind of crossing (x = 2430.7,
451.4 and 1890.95 um, each at a strap's edge; reports of the 10th and 15th
iterations of each route). At every rail, each strap (one in 60 um) takes
about eight Metal2 tracks of 0.48 um.

The core grid's stacks are now two cuts a layer (``add_pdn_connect ...
-max_columns 2`` in ``flow/chip/pdn.tcl``). A build of that flow on the same
views, at the checkout's path, changed its placement with the floorplan
(3_place ``2d7330f50b1d40962876``, worst window 69.66% at (2360, 1170) um,
no word split), read core_clk +0.133 ns at the tree stage, and its global
route had 741,776 Metal2 resources against 695,897, without overflow
(core_clk +0.189 ns, 15 min 39 s). Its base detailed route reached 0
markers in its 15th iteration, in 37 min 3 s on 12 threads beside other
runs::

    30491 15574 14401 1837 343 234 202 117 86 83 53 50 48 48 0

No marker at a supply stack remained in the report after the 11th
iteration. Its 53 markers were shorts on Metal3 to Metal5 along the bottom
edge of slices 0 and 3 (y = 542 to 543 um, the most at slice 0's south-west
corner) and along the top edge of the south buffers (y = 486 to 489 um). No
marker of the report after the 6th iteration stands at the same place in
the report after the 11th; the router writes a report every five
iterations, so a marker held five iterations between two reports is not
ruled out.

On the base route's extraction the routed repair read setup +0.37 ns and hold
+0.07 ns, with the top's clock spread 0.428 ns, and made no edit::

    Clock balance: spread of the top's registers 0.428 ns, 0.428 ns predicted after 0 edits
    ECO the route meets every limit, no edit

Its repaired database's global route took 12 min 19 s (``88025ab77e9b``;
core_clk +0.205 ns, hold +0.080 ns at fast, no overflow),
and the detailed route reached 0 markers in its 13th iteration, 27 min 21 s
in beside the release build, before its antenna repair::

    30467 15208 14267 1784 282 134 113 101 93 89 30 30 0

Here too no marker of the 6th iteration's report stands at the same place in
the 11th's.

The tree stage and the process's addresses
------------------------------------------

The chip's tree stage (``do-4_1_cts``: the tree builder, its detailed
placement and its repair) was run alone, again and again, on copies of one
placed database and its views, each copy mounted at the path named below.
Stage files by sha1, first 20 hex digits. On the placement of ``3a1d8cf``
(3_place ``2c5bd02e59efcb57899f``):

=======================  ========  ===========  ============================
Path                     Threads   Addresses    4_1_cts
=======================  ========  ===========  ============================
/work/main               6         random       ``db780ba464baebd0e027`` (2,
                                                one with a variable added),
                                                ``8aba239b22a9ee7520a5`` (3,
                                                six runs side by side)
/tmp/abcde               6         random       ``db780ba464baebd0e027``
/var/cache/trk-pdB       6         random       ``bdab3cc67214963b066e``,
                                                ``c51dcf1eb51144dc57ba`` (3)
/work/main               1         random       ``db780ba464baebd0e027`` (2),
                                                ``298b379ffe3a4e4bc3f0``
                                                (a variable added)
/tmp/abcde               1         random       ``db780ba464baebd0e027``
/var/cache/trk-pdT2      1         random       ``db780ba464baebd0e027``
/var/cache/trk-pdB       1         random       ``421ecd15c082b72dcc96`` (2)
/work/main, /tmp/abcde   6         fixed        ``8aba239b22a9ee7520a5`` (2)
/var/cache/trk-pdB       6         fixed        ``c51dcf1eb51144dc57ba`` (3)
=======================  ========  ===========  ============================

On the placement of ``8dc9d36`` (3_place ``2d7330f50b1d40962876``), whose
working build's tree was ``66655491c198b4d4a603`` (six threads, beside
other builds):

=================================  ========  ===========  ======================
Path and environment               Threads   Addresses    4_1_cts
=================================  ========  ===========  ======================
/work/main                         6         random       ``3b0e0b9df3ceb7209f43``
/work/main                         1         random       ``70f881a3ac86b9717602``,
                                                          ``5d682ab63e68bb297980``
/work/main                         6         fixed        ``63811b2c00d7d47de0e5`` (2)
/work/main, a variable added       6         fixed        ``d216780385439c9d7791``
/work/main, cleared environment    6         fixed        ``3b0e0b9df3ceb7209f43`` (2,
                                                          one called with other
                                                          variables and from
                                                          another folder)
/tmp/abcde, cleared environment    6         fixed        ``3b0e0b9df3ceb7209f43``
/var/cache/trk-pdLONGPATHX,        6         fixed        ``6104e25814b5e732c730``
cleared environment
=================================  ========  ===========  ======================

The first line of the logs that differs is the tree builder's report of the
first clock net, core_clk_south (its average sink wire length: 1004.92,
1003.89 or 1004.14 um), with the same buffer counts on every net. So the
tree builder's result follows where its objects lie in memory: with the
addresses random it changes from run to run, on one thread as on six, and
with them fixed it follows the length of the environment and of the paths
(two paths of one length gave one file). A thread race is not the cause,
since one thread varied too.

The chip's flow therefore runs every database stage with the process's
address randomization off (``setarch --addr-no-randomize``) in an
environment cleared to the machine's tool settings (``PATH``, ``HOME``,
``PDK_ROOT``, ``FLOW_HOME`` and ``PYTHON_EXE``), ``dc7104c``. Two builds of
one commit at one checkout path on one machine then read the same
environment, whatever the caller's shell or make's command line holds. A
build at a checkout path of another length, or with other tool settings,
can still give another tree; that stays open (pending row
``own:determinism:path``). The slice's flow was left as it was: its stages
were equal in every build compared (above), though nothing shows that its
tree builder is free of the same dependence.

The working build at ``dc7104c`` was rebuilt from its tree stage on (the
stages before it read the same inputs and were left in place); its tree
is ``1a3cfd9be55d7be5e5c0``. The calls above left out ``PYTHON_EXE``, which
the flow keeps, so their files are not the flow's.

That is not enough. The release build's tree stage at ``812ee89``, run by
the flow at the same path from the same files (every file of the chip's
results and objects folders before the stage equal, the slice's views
too), wrote ``d3798d482717baed65ff`` against the working build's
``1a3cfd9be55d7be5e5c0``; the logs first part at the report of
core_clk_south's tree (average sink wire length 1037.98 against 1037.99
um). Run again by hand in pairs on the release's placed database, with the
environment cleared and the addresses fixed, each pair ran side by side
and agreed: ``440ef58ac1eab602e132`` twice on six threads and
``3b0e0b9df3ceb7209f43`` twice on one (``NUM_CORES`` given on the command
line, which the flow does not, so these are not the flow's files either).
What else the tree builder reads that differs between two runs of the flow
was not found. The next step is the tree stage on one thread as well, with
both builds made again from it; that was not done in this build.

The global route on the new tree
--------------------------------

With the fixed environment the working build's tree stage wrote
``1a3cfd9be55d7be5e5c0`` (core_clk +0.068 ns at slow, at ``812ee89``). Its
global route stopped in the repair of slews and loads, about half-way
through its nets, with three wire buffers that the legalizer could not
place (DPL-0036)::

    wire13921  (1891.2, 1515.8) um  net from wire11561 (2383.2, 1523.3) to ring_buffer_39 (427.2, 2460.8)
    wire13922  (961.0, 1515.8) um   net from wire11559 (425.8, 1534.7) to ring_buffer_36 (2380.8, 2468.3)
    wire13923  (1716.0, 1527.1) um  net from wire11543 (2378.4, 1580.0) to ring_buffer_41 (423.4, 2460.8)

Each net ran from the middle of the east or west strip to a ring buffer
that the corner split (``flow/chip/ring_buffers.tcl``) had put on the
opposite side, 40 um below the array's top corner. The split puts its
buffer on the sinks' side at the corner nearest the driver, so where the
driver faces one side only the net left still joins opposite sides; the
router takes it around the array, but the repair buffers it along its
Steiner tree, which here ran straight through the channel between the
slices, 900 um from any row. A repair run again after moving the cells
beside the array stopped at once on ``EST-0104`` (inconsistent parasitics
state), so that retry (``93c7c2d``) was taken out again.

All 20 nets that the split makes at the global route were of that kind on
this tree. ``flow/chip/ring_sides.tcl`` (``812ee89``) gives each a buffer
on the side between, at the corner of the driver's side nearest the
driver, where the split would put a buffer of that side, so that every net
left joins adjacent sides. The global route then ran through in 680 s on
one thread without overflow (``7d17b058f650e50fc734``; core_clk +0.196 ns
at slow; hold at fast +0.079 ns on core_clk and +0.062 ns on rx_clk0, the least).

Corner maps of the release build
--------------------------------

``doc/images/trk_chip_corner_*.png`` are drawn from the release build's
global route at ``812ee89`` (``c1350bba58b444929938``), by
``flow/chip/corner_congestion.tcl`` and ``corner_congestion.py`` as ``make
chip-corner-congestion`` runs them::

    SW corner (440.16, 540.54) um: core gcells 744 outside macros, over 90% 92, over 100% 0
    NW corner (440.16, 2502.36) um: core gcells 672 outside macros, over 90% 52, over 100% 0
    NE corner (2368.80, 2502.36) um: core gcells 912 outside macros, over 90% 53, over 100% 0
    SE corner (2368.80, 540.54) um: core gcells 984 outside macros, over 90% 34, over 100% 0

The working build at ``7f91f39`` had 107, 68, 59 and 50 gcells over 90%.

Held markers on the routes of ``812ee89``
-----------------------------------------

Both chip routes now write the router's markers after every iteration, and
``scripts/held_markers.py`` follows each one through them (doc/checks.rst,
Held markers). Each base route reached 0 markers, but each held markers
five iterations and more:

==================  ==========================================  =====================================
Base route          Markers by iteration                         Held five iterations or more
==================  ==========================================  =====================================
working build       30601 14973 13984 1716 182 31 28 28 0        16; the longest 5; 20 min 13 s
                    (``b3d034fd85d51438b293``)
release build       30440 15388 14186 1702 180 86 44 40 36 36    52; the longest 10; 24 min 47 s
                    9 7 7 0 (``46af1eda0ea33966f86f``)
==================  ==========================================  =====================================

By place (a marker's box within 0.5 um from one iteration to the next; a
marker found from the second iteration's report on is counted from the
first):

===================================  ==============  =============================================
Place                                Working build   Release build
===================================  ==============  =============================================
top edge of the south snapshot       7 (4th-8th)     34, 26 of them from the 3rd to the 10th;
buffers, y 484 to 489.2 um, Metal4                   buffer 3's write_data and macro_dout nets
and Metal5                                           against each other and, on Metal4, against
                                                     the SRAM's VDD and VSS pins
bottom edge of slices 0 and 3, y     6 (1st-5th)     14 (1st-7th), Metal2 and Metal5
500 to 550 um
north-east corner (2373, 2504) um    none            3 (4th-8th), Metal2
elsewhere                            3 (1st-5th)     1 (6th-10th), north strip, Metal5
===================================  ==============  =============================================

The repaired databases' routes, with their antenna rounds (the release
build's routed repair resized 342 weak buffers, added 15 hold buffers and
one clock edit; setup +0.33 ns and hold +0.10 ns on its extraction after,
top clock spread 0.406 ns predicted):

==================  =============================================  ==========================================
Repaired route      Markers by iteration                            Held five iterations or more
==================  =============================================  ==========================================
working build       30240 15149 14693 1566 177 68 68 2 1 1 1 0;     18: route 8 (east strip, slice 0's
                    antenna rounds of 8, 6 and 4 iterations;         south-west corner, west strip), antenna
                    route 21 min 36 s (``049ac0e93de13884f0e7``)     rounds 10 (east strip, the corner)
release build       30593 15512 14601 1747 182 47 20 14 14 0;       41: route 19 (east strip at (2393, 1597)
                    antenna rounds of 9, 8 and 4 iterations;         um, slice 0's south-west corner, one at
                    route 22 min 46 s, stage 38 min 54 s             buffer 3's top edge, 5th to 9th), antenna
                    (``b1d5af23650ae659d6de``)                       rounds 22 (slice 0's south-west corner on
                                                                     Metal3 at (440, 543) um, the north strip,
                                                                     the buffers' top edge)
==================  =============================================  ==========================================

All but five of the release's held markers on these routes, and all but
one of the working build's, stand from the first iteration to the fifth,
counted from the first because the router writes no report after it. The corner held in the antenna round at (439.6 to 441.1,
543.3) um is where the clean build of ``2662054`` held its Metal5 short.

The routes close, but not with the margin that release 1.0.1 asks for.
Most held markers stand in the band between the south snapshot buffers and
the slices above them, where supply shapes on Metal4 end at the buffers'
top edge and the nets between slices 0 and 3 and their buffers run along
and across it. That band is the next floorplan change; it was not made
in this build.

The release build, first part
-----------------------------

The release build runs in a fresh clone mounted at the checkout's path, from
an empty build folder. Its first part, ``make slice-eco-views`` at
``5e939e1``, began at 12:05 UTC and stopped with the machine's session in
the slice's second ECO round (``patch``). Its second part, ``make signoff
SIGNOFF_JOBS=12`` on the same folder, ran at ``6507ecf`` from 17:37 UTC,
which ran that round again from its start, and was stopped once the slice's
views were written and taken on at ``812ee89`` from the chip's synthesis
(the commits between change ``flow/chip``, ``.ci``, the checks, the records
and the pending list, so the slice's stamps held). Stage files by sha1,
first 20 hex digits:

====================  ====================  ====================  ====================
Slice stage           Clean build 2662054   Working build         Release build
====================  ====================  ====================  ====================
base/1_synth          07d685465038080195d6  equal                 equal
base/2_floorplan      624344759260ee7157cb  equal                 equal
base/3_3_place_gp     f421b40b3204f421a992  equal                 equal
base/3_place          cdff01b3bb398f04a4b7  equal                 equal
base/4_cts            5643a1c87f24d47cbe69  equal                 equal
base/5_1_grt          7ef983dde569972d36af  70f45502d173280a2a3b  70f45502d173280a2a3b
base/5_route          291f4083d2eabd66fb7e  equal                 equal
eco/5_route           b1d6d092f4d4fe0dfd12  equal                 equal
====================  ====================  ====================  ====================

The working build's slice global route is its one-thread route above, the
clean build's a six-thread one. The slice's ECO stage took 2 h 53 min in the
release build, beside three chip builds, against 56 min in the working
build's earlier run of it.

The chip stages of the working build at ``8dc9d36`` (built at the checkout's
path on the working build's slice views), against which the release build's
will be read:

====================  ====================
Chip stage            Working build
====================  ====================
base/1_synth          46c009e674b339bc3fe0
base/2_floorplan      d6ecfdfc872af55dddcc
base/3_3_place_gp     2a27e67d79d3f3a1d065
base/3_place          2d7330f50b1d40962876
base/4_cts            4130a97777bd727d46a9
base/5_1_grt          c1b53bb18f84518693ea
base/5_4_drt          68453753ba14481992f4
base/5_5_eco_edit     b9bf0ef8594c41292815
eco/5_1_grt           88025ab77e9b46319d81
eco/5_route           a2357e5bf74339c390b9
base/6_final          df675c5ec9bdc8bae8d6
====================  ====================

Its repaired route's stage, with three antenna rounds (68 nets and 105
diodes, then 14 and 39, then 3 and 18), took 57 min 55 s.

CI (``.ci/run`` in a fresh clone with an empty HOME) passed at ``3a1d8cf``
(worst window 67.98% at (2330, 1740) um), at ``8dc9d36`` (68.15% at (2330,
1070) um, where the two-cut stacks changed the placement) and at
``12f6d13``; then at ``dc7104c``, ``5827cf5`` (with the held-marker
cases), ``9648680`` and ``96bd5a8`` (68.15% at (2330, 1070) um each).

The release build, second part
------------------------------

The release build's slice stages, including the second ECO round that
part 2 ran again, equal the working build's (sha1, first 20 hex digits;
``patch/6_final`` ``1d25a72da11f000fb562`` in both), and its views (LEF
and the three Liberty files) are the working build's files. Only the
slice's filled GDS differs in its bytes.

The chip at ``812ee89``, against the working build rebuilt at the same
commit from its tree stage on:

====================  ====================  ====================
Chip stage            Release build         Working build
====================  ====================  ====================
base/1_synth          46c009e674b339bc3fe0  equal
base/2_floorplan      d6ecfdfc872af55dddcc  equal
base/3_3_place_gp     2a27e67d79d3f3a1d065  equal
base/3_place          2d7330f50b1d40962876  equal
base/4_1_cts          d3798d482717baed65ff  1a3cfd9be55d7be5e5c0
base/4_cts            2550c32f6cb58de693f0  ff8d9b97e7b8e9882479
base/5_1_grt          c1350bba58b444929938  7d17b058f650e50fc734
base/5_4_drt          d79aa1b070f09166e49c  3083784727299ac0b191
base/5_5_eco_edit     4992a9936c3deeca7590  d86f41fb64460100cf9f
eco/5_1_grt           4d4219993c9cf53a0c89  d25b25911bb6f473389f
eco/5_route           66f837e6908e2bf6ea76  7659d733429a0b5837fc
====================  ====================  ====================

The release build's stage judges: tree core_clk +0.130 ns (hold +0.079 ns
at fast); global route +0.321 ns, hold +0.079 ns, no overflow, 700 s on one
thread; the routed repair on the base route's extraction read setup +0.28
ns and hold +0.08 ns and a top clock spread of 0.527 ns, made two clock
edits (0.406 ns predicted), resized 342 weak buffers and added 15 hold
buffers (setup +0.33 ns, hold +0.10 ns after); its global route +0.313 ns,
hold +0.080 ns at fast, no overflow, 676 s.

Sign-off of the release build. ``make signoff SIGNOFF_JOBS=12`` at
``812ee89`` passed at the slice (29 passed) and failed one check at the
chip::

    FAIL  grid         10 of 11 items passed, 50 s
            fail pins: 8 supply pins are on no net of their kind (global_connect ties cells that were
            added late): core_reset_repeater_high/VDD, core_reset_repeater_high/VSS, slice_reset_low/VDD, ...

The four reset buffers in the column channel's pockets are dont-touch
since ``6735b02``, and the final report's global_connect skips dont-touch
cells; the database also refuses a connection to them (ODB-0369).
``e048ccc`` ties their supply pins before the final report
(``flow/chip/supply_pins.tcl``). The same folder's ``make signoff
SIGNOFF_JOBS=12`` at ``e048ccc`` ran the chip's final stage again (no
other stage) and then:

=========  ====================================  ==================================
Level      ``make signoff``                      ``signoff run --release``
=========  ====================================  ==================================
trk_slice  SIGNOFF PASS, 29 passed               SIGNOFF PASS, 30 passed
trk_chip   SIGNOFF PASS, 30 passed               SIGNOFF PASS, 31 passed
=========  ====================================  ==================================

The chip: setup +0.307 ns (func, slow; shift +1.793 ns), hold +0.013 ns
(func, fast, ``u_link3.u_core.stat_pass_max[8]`` into
``u_snap.word_south[44]``, core_clk into tx_clk_div; shift +0.098 ns),
clock pin slew 86.8 ps, no electrical miss, DRC 0 markers, LVS clean,
gate-level simulation 20 of 20, IR VDD 1.876% and VSS 1.705%, 268.3 mW,
2.34 m of wire, cell area 518,973 um2. The slice: setup +0.520 ns, hold
+0.074 ns, as recorded for release 1.0.

The own checks passed but the held-marker check: flat timing (setup
+0.307 ns, hold +0.013 ns), clocks (top skew 0.516 ns, chip 0.630 ns at
slow; core_clk insertion 3.450 ns; rx_clk at most 2.915 ns), the lane table
(least receive hold +0.669 ns at slow, spread at most 9 ps), utilization,
channels, window density (69.66% at (2360, 1170) um), power (summed VDD
1.954%, VSS 1.799%; worst current 0.497 mA/um on chip Metal1), TopMetal2
spacing, pin orders, the four-state reset check and the scan shift of both
levels (the chip's 4 chains of 14,811 flops in 1,021 s). The held-marker
check, which ``make signoff`` runs last, failed on both chip routes as
above::

    HELD MARKERS FAIL: 52 held 5 iterations or more
    HELD MARKERS FAIL: 41 held 5 iterations or more
    make: *** [Makefile:59: signoff] Error 1

``signoff run --release`` ran at both levels on the same build, each with
its own output folder, and passed: the slice with 30 checks passed, the
chip with 31.
