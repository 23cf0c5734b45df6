Functional mends and the chip's routing layers
==============================================

Four functional faults were mended in the RTL (acquisition gate, byte slip on
an aligned link, a capture that waits behind another shot's frame, and a head
entry counted at a link reset), and the chip's signals and clocks were kept to
Metal2 to Metal5. This record covers the runs that the mends and the layer
rule led to, up to both levels' layouts and their sign-off.

Acquisition gate
----------------

With the reset parameters an acquired pixel placed its depth at the centre of
its coarse bin and gated 96 bins on either side, so a target more than about
100 bins from the centre was never measured. A pixel acquired and not yet
measured now carries miss 7 and gates its whole coarse bin with GATE_MIN on
either side, and its first measurement holds the velocity gain at 0.

In the model, 288 targets placed anywhere in bins 1 to 13 and moving up to one
bin a shot all tracked to within 4 bins after 96 shots. The slice bench's new
``acquire`` run (97 targets, 48 shots, every pass captured) fails on the old
RTL (1,113 of 1,584 judged target states more than 4 bins off or searching)
and passes on the new. The worst tracking error in its last 16 shots is
2.2 bins.

Two weaknesses remain. The pass between acquisition and the first measurement
also writes a whole-bin gate, so the second measurement comes through a
1,056-bin gate as well, with the velocity gain no longer held. In the model,
over 20 scenes of 97 targets, tracks lost after being measured were 0 with no
noise, 3 with 8 noise events a shot, 21 with 32 and 67 with 128, almost all
7 to 8 shots after acquisition; each pixel acquired again two shots later. A
mutant of bit 12 of the partial sum p00 + 2 p01 + p11 survives: p01 never
goes below 0, so the bit is never set by any input the bench can give.

The slice's global route
------------------------

The slice flow was run again on the new RTL from an empty folder, in a clone
mounted at the checkout's path. Its global route overflowed:

=========================================  ==========  ==================================
Global route                               Overflow    Note
=========================================  ==========  ==================================
5% held back on Metal2 to Metal5           266         Metal4 167, swinging 126 to 1,027
                                                       over 30 iterations
Metal4, Metal5 at 0%, 100 iterations       176         11 nets over the track macro,
                                                       15 at best (iteration 15)
also the channels beside the macro at 0%   3,719       stopped at iteration 25
no cells beside the track macro            0
=========================================  ==========  ==================================

Every overflow of the second route lay in gcells over the track macro, which
have no capacity: 11 nets (bank 0 and track read data among them) were routed
straight across it. 455 nets now have pins both above and below the macro,
against 349 in the slice route record, since parts of the update pipeline
stand on both sides of it. The channels at the macro's ends (85 um wide) also
held 405 and 555 cells, whose pins and nets took the channels' vertical
tracks. ``flow/slice/macros.tcl`` now keeps both channels beside the macro
free of cells, and the route has no overflow.

That placement reads setup -0.475 ns at slow after the global route's repair
(``5_1_report_grt.log``), against +0.197 ns after the clock tree. The worst
path runs inside the update pipeline, in the lower band, through a chain of
24 ``sg13g2_buf_1`` that the repair strung in series. The flow stops below
-0.1 ns, so the run was continued past that gate by hand
(``SLICE_GRT_MIN_SETUP_SLACK=-0.5`` on the command line) to see whether the
routed repair recovers it.

The chip's layers on the stand-in views
---------------------------------------

The chip's flow now routes signals and clocks on Metal2 to Metal5
(``flow/chip/route.mk``). It was first judged on CI's stand-in slice views,
whose LEF had pins off the manufacturing grid; the global route stopped on
them (DRT-0416). The stand-in now centres its pins on Metal3 tracks. The chip's
synthesis did not hash the slice LEF, though its database takes the slice
master from it, so the old pins stayed in the floorplan; it now does.

=========================================  ==========  ==================================
Global route on the stand-in views         Overflow    Where
=========================================  ==========  ==================================
signals to Metal5                          1           Metal5, one gcell above buffer 0
                                                       at its east end (989, 510) um
band under the slices, Metal3 at 0%        17          two gcell columns of that band, at
                                                       slice 0's west edge and buffer 0's
                                                       east end
=========================================  ==========  ==================================

The band between the south buffers and the slices (51.32 um) is where the
release 1.0.1 routes held their markers. Giving it Metal3 made the route
worse, and that change was taken back.

Placement windows on the stand-in views
---------------------------------------

CI places the chip on the stand-in views and holds every 100 um window of the
top's rows to 70%. At ``ddcab1e`` that placement repeats exactly (68.15% at
(2330, 1070) um). With the new RTL, whose synthesized area is 472 um2 larger
(5,504,427 against 5,503,955 um2 with the slices as black boxes), the windows
moved:

=========================================  ==============================
Placement on the stand-in views            Densest window
=========================================  ==============================
``ddcab1e``                                68.15% at (2330, 1070) um
new RTL, old stand-in                      71.08% at (2330, 680) um
new RTL, stand-in pins on tracks           70.62% at (2330, 1890) um
west and east strips, one row pair in      75.81% at (1070, 370) um
sixteen blocked during global placement
east strip only                            70.61% at (1660, 410) um
south strip 177.66 um                      72.17% at (2330, 960) um
capture shot and queued shot left free     71.00% at (380, 940) um
also routability-driven placement off      69.52% at (380, 2470) um
=========================================  ==============================

The snapshot buffers' new registers had joined the column of host registers
fixed on every other row of the east strip (``flow/chip/capture.tcl``),
lengthening it by 64 rows; they are now left free like the other shot
copies. The west strip's windows at slices 0 and 1's event pins then held
link 0's core side at 71.0%. With routability-driven placement off the
windows pass, and CI runs so; but the stand-in's global route then
overflowed by 84 (Metal5 42, Metal3 27) in the band under the slices, against
1 in the first route with it on. That band is the next floorplan change,
and the real views' route will decide the setting.

The slice's detailed route on that placement came down to 4 markers after 20
iterations; the session ended before its repair rounds.

The global placer reports the top's cells at 58 to 59% of the free rows,
above its 0.58 target, which it raises to 0.60 and, once timing-driven,
to 0.64 to 0.66.

Empty shots of an unmeasured pixel
----------------------------------

The acquisition mend marked a pixel acquired and not yet measured with miss
7, and the empty-shot rule reverts when miss + 1 reaches MISS_LIMIT, so such
a pixel reverted on its first empty gated shot whatever the limit. An
unmeasured pixel now keeps miss 7 as its marker in the track word, and its
count of empty shots in bits 32 to 30 of the velocity field, since its
velocity is 0 until the first measurement. The pass reads the count as the
pixel's miss, reverts after MISS_LIMIT empty shots in a row as for any
tracking pixel, and the snapshot gives the count as miss with velocity 0.

=========================================  ==============================  ==============================
Bench run                                  RTL before                      RTL after
=========================================  ==============================  ==============================
slice ``unmeasured``: 64 pixels over bins  pixel 0 searching at the        pass
1 to 13, first gated shot empty, then one  capture (snapshot word 0 all
event a shot; 64 with three empty; 32      zero)
with four; 32 acquired two shots later
chip ``unmeasured``: 40 such pixels a      frame 0 byte 63 (slice 0        pass
slice, 8 a slice with four empty shots     pixel 4) seen 00
=========================================  ==============================  ==============================

The slice's ``config`` run now also commits two sets in reverse order, so that
pending set 1 loads alone a GATE_MIN whose wider gates measure events outside
the acquired coarse bins; it catches the mutant that survived there. At
``007294e``: slice bench 12 runs, pass length 526 cycles, 500.6 events per
1,000 cycles; chip bench 12 runs, 536 cycles, 21.00 events/us; coverage slice
lines 98.9%, branches 99.1%, chip 97.3% and 95.9%; mutants slice 29 of 30
(survivor 14, the unreachable p00 sum bit) and 20 of 20, chip 28 of 30 and
19 of 20 (survivors 12, 19 and 106 as before).

The slice's placement on the final RTL
--------------------------------------

The slice flow ran again on the RTL with both mends (``145f036``), in a clone
mounted at the checkout's path. After its placement about 940 of the update
pipeline's 2,500 registers stood in the band above the track macro, near
bank 0's pins, and 1,550 below it. The clock tree read +0.319 ns of setup at
slow and the global route, after its repair, -0.545 ns:

* The worst path runs from ``u_bank_ctrl.event_bank`` (the finished bank's
  select) to ``u_kalman.s1_gate_low[3]`` through 38 ``rebuffer`` cells in
  series, 5.8 ns of the path.
* Taking every chain of three or more such cells out (111 cells in 5 chains)
  left their drivers on the long nets, and setup fell to -5.91 ns. On the
  earlier placement (clone of ``9f57001``) the same step gave -0.475 to
  -0.444 ns. The chains stand in for repeaters on nets that run round the
  track macro.
* A fence for global placement over the band above the macro, holding bank
  0's registers and the logic nearest to them (1,770 cells), kept 2,245 of
  the pipeline's registers below the macro. Setup then read -0.924 ns at
  placement, -2.000 ns after the clock tree and -4.664 ns after the global
  route's repair: the finished bank's select and read-data multiplexer were
  split between the bands and crossed the macro several times. The fence was
  not kept.

Tie cells at the slice's macro pins
-----------------------------------

The detailed route of that placement came down to 2 markers after 30
iterations and stayed there: Metal4 shorts against VDD at the track macro's
lower and upper edges. One of them was net406, from a tie cell at (132, 809)
um to the track macro's ``A_BIST_DIN[4]`` at (89, 583) um. Each constant
input of an SRAM has a tie cell of its own, and the global placer had left 24
of the track macro's 36 ties that stood more than 50 um from their pins above
the macro, across it from their pins on its lower edge (up to 329 um away).
Their nets ran round the macro through the channels at its ends.

``flow/slice/repair_placed.tcl`` now puts every tie cell of a macro pin three
rows out from the pin's edge, at the pin, before legalization (618 cells).
At ``4abf4ec``:

=========================================  ==============  ==============
Stage, setup at slow                       ties as placed  ties at pins
=========================================  ==============  ==============
detailed placement                         +0.207 ns       +0.161 ns
clock tree                                 +0.319 ns       +0.303 ns
global route after its repair              -0.545 ns       +0.015 ns
global route overflow                      0               0
=========================================  ==============  ==============

The global route now passes the flow's -0.1 ns gate, so the -0.6 ns gate was
taken back. The detailed route of the earlier placement was stopped.

The detailed route of this placement (6 threads) read 13,116 markers after its
first iteration, 396 after the 6th, 69 after the 14th and 7 after the 22nd,
about 90 minutes in. The 7 left at the 27th iteration are shorts at the track
macro's west end, where the channel beside it opens into the lower band
(x = 84 to 93 um, y = 582 um, bank 0 and track read data and the update
pipeline's output), and one on Metal4 against VDD where an update-pipeline net
crosses the macro's upper edge (163, 699 um), and 4 remained after about 30
iterations. The route was still running when this record was written; its
repair rounds, views and sign-off have not run. The detailed route of the
placement before (ties as placed) held 2 markers, Metal4 shorts against VDD
at the macro's edges, from its 30th iteration on, and was stopped.

The channel mouths beside the track macro
-----------------------------------------

That detailed route was run again from the same global route (6 threads) and
read 1 marker from its 40th iteration to its 43rd, when it was stopped: a
Metal5 short between the track macro's ``A_DIN[1]`` net and
``kalman_out_track[1]`` at (88, 583) um. The reports written every fifth
iteration put nearly every marker from the 10th on at the lower ends of the
two channels beside the track macro (x = 60 to 93 um and 860 to 880 um, y =
555 to 590 um), a few at the upper west end. There the channels' wires, about
230 nets a channel on Metal2 and Metal4 at 12 to 15 of each gcell's 15
tracks, turn onto the lower band's horizontal layers beside the macro's first
pins, and the band's cells stood up to the mouth at 78 to 91% of the area.
The guides counted 20 to 29 Metal2 and 17 to 21 Metal3 wires in the gcells
just below the west mouth.

``flow/slice/macros.tcl`` now keeps four rows (15.12 um) beyond each of the
four mouths free of cells, across the channel's width (``e827d8c``):

=========================================  ==============  ==============
Slice flow, setup at slow                  mouths placed   mouths clear
=========================================  ==============  ==============
clock tree                                 +0.303 ns       +0.315 ns
global route after its repair              +0.015 ns       +0.080 ns
hold at fast, global route after repair     +0.100 ns       +0.102 ns
global route overflow                      0               0
detailed route, markers after pass 1       13,116          13,181
detailed route, last markers               1 (pass 43,     0 (pass 8,
                                           stopped)        18 minutes)
=========================================  ==============  ==============

The detailed route of the clear mouths then ran five antenna rounds (27, 4, 2,
2 and 2 nets over the ratio, 62 diodes), each routed again to 0 markers, and
ended with 0 antenna violations; the stage took 38 minutes.

The slice's repair rounds (``flow/slice/eco.tcl``) route the whole slice again
after their edits. Their detailed route ran on one thread, since the global
route's settings set one thread for pin access and the session kept it: the
first round's second pass was at 60% about an hour after it started, and it
was stopped. The round now gives the detailed route the flow's thread count
(``aa52f8d``).

With both changes the slice was built from an empty folder through ``make
slice-eco-views`` in a clone mounted at the checkout's path. The first repair
round read setup -0.52 ns at slow on the base route's extraction (12 slew and
5 capacitance violators), +0.50 ns on its estimates after its edits (131 new
or resized cells), and routed the slice to 0 markers in its 5th iteration; the
second round read +0.29 ns on the first's extraction and routed to 0 again.
Each ended with 0 antenna violations. ``make signoff-slice`` on that build:

=========================================  ==================================
Slice sign-off at ``aa52f8d``              Result
=========================================  ==================================
verdict                                    SIGNOFF PASS, 29 passed
setup, func, slow                          +0.276 ns
hold, func, fast                           +0.037 ns
setup and hold, shift                      +19.39 ns, +0.074 ns (fast)
DRC, LVS, antennas                         0, clean, 0
IR drop                                    0.079%
clock pin slew at typical                  39.4 ps
die, cells                                 930,613 um2; 25,201 placed,
                                           395,634 um2
bench                                      526 cycles, 500.6 events per
                                           1,000 cycles
=========================================  ==================================

The band under the slices
-------------------------

With Metal5 as the top routing layer the global router gives signals no
Metal5 over the snapshot buffers: every Metal5 gcell over buffer 0 was
blocked, with or without the buffer's Metal5 stripes (54% with TopMetal1 as
the top layer). The band under the slices (51.32 um) then held the only flat
Metal3 and Metal5 tracks between the west strip and the south strip, and about
204 nets (receiver 0's logic on its way to the configuration and buffer 0's
read data) crossed it at buffer 0's east end, against about 190 tracks. The
two rows between the slices and the north buffers held no cells and hardly a
free track, so buffers 1 and 2 now stand on the slices' north edge and the
south strip takes those rows (177.66 um, band 58.88 um). The repair after the
global route then stopped twice on wire buffers that it had put over the
slices (DPL-0036); ``flow/chip/route_layers.tcl`` moves them beside the array
and repairs again, up to three times. On CI's stand-in views:

=========================================  ==========  ==============  ==================
Chip on the stand-in views                 Overflow    Densest window  Setup at slow
=========================================  ==========  ==============  ==================
band 51.32 um (``007294e``)                112         69.52%          -0.568 ns (tree);
                                                                       route stopped
band 58.88 um, north gap removed           0           68.71%          -0.710 ns (tree)
also the repair retried                    0           68.71%          -1.135 ns after the
                                                                       route's repair
=========================================  ==========  ==============  ==================

The band's columns at x = 447 and 1014 um are still full in that route, so
the real slice views may overflow there again. Hold at the global route
misses by 0.029 ns (slow) and 0.111 ns (fast) on tx_clk_div. The worst setup
path, from receiver 1's activity counter into the core's open-shot register,
crosses a chain of ``sg13g2_buf_1`` from the tree stage's repair. The north
buffers now touch the slices, whose core keeps one row (3.78 um) inside their
edge. Detailed routing was not run on the stand-in.

The chip on a placed slice's views
----------------------------------

A probe of the chip flow, in a clone on 3 threads (the flow's count is 6), took
its slice views from the slice's clock-tree database at ``4abf4ec`` (timing on
the placement's estimates) in place of CI's stand-in, and ran to the global
route on Metal2 to Metal5. Overflow was 0. Setup at slow read -1.403 ns
(TNS -25.86 ns) and hold -0.049 ns on tx_clk_div at slow, the stage judge's
figures. The worst paths, from receiver 1's ``reset_req_q`` and
``enable_q`` to its ``open_shot`` register, ran through a nand3 placed near
the configuration unit in the north strip and then through 44
``sg13g2_buf_1`` and ``sg13g2_buf_2`` cells standing in one 25 um spot,
5.4 ns of delay. The tree stage's setup repair (``flow/chip/setup_slow.tcl``)
had inserted them: it read -1.87 ns after its repair, from -2.23 ns before.
The repair now runs without buffering, and the global route's repair buffers
the long wires:

=========================================  ==============  ==============
Chip probe, setup at slow                  tree repair     tree repair
                                           buffering       not buffering
=========================================  ==============  ==============
after the tree stage's setup repair        -1.87 ns        -1.14 ns
after the global route's repair            -1.403 ns       -0.402 ns
TNS after the global route's repair        -25.86 ns       -1.18 ns
hold after the global route, worst         -0.049 ns       +0.078 ns
global route overflow                      0               0
=========================================  ==============  ==============

The second run synthesized the chip again, since the views had been written
during the first one, so its placement is not the first one's. The five paths
left that miss run from receiver 1's ``ready_q`` to its ``stat_bad`` counter
(-0.402 to -0.007 ns). The probe's figures are not the chip's:
its thread count and slice views are not the flow's.

The chip on the signed-off slice's views
----------------------------------------

The chip flow of ``aed760d`` (6 threads) then ran in the slice's build folder
on the views of the signed-off slice, through ``make chip-grt``. The tree
stage read setup -4.477 ns at slow (TNS -107.42 ns) and hold +0.081 ns at
fast, the stage judge's figures. Its worst paths run from receiver 1's
``ready_q`` to its ``stat_bad`` counter through nets of 0.3 to 0.6 pF that
the tree stage's repair, now without buffering, left to the global route's
repair (each about 1.1 ns). The global route had no overflow before its
repair. Its repair stopped three times on DPL-0036 (the legalizer could not
place the new wire buffers ``wire14464``, then ``wire14497`` and
``wire14504``, then ``wire14548`` within 500 sites and 100 rows), so the
retry in ``flow/chip/route_layers.tcl`` ran out and the stage failed; no
global-route timing exists for this build. The chip's layout with the
signed-off slice is therefore still open: the global route's repair has to
keep its buffers where rows lie within reach, and receiver 1's logic, which
the placer spreads between the west strip and the configuration unit in the
north strip, needs its long nets buffered before the route.


The chip's route on the signed-off slice's views
------------------------------------------------

The chip flow then ran on in a clone of ``1cd3ab5`` mounted at the
checkout's path, from the tree stage of the build above (the signed-off
slice's views, 6 threads, the route on 12).

The global route's repair now runs up to eight rounds when the legalizer stops
it on a wire buffer over the array (``f75d1fd``): the first four rounds
stopped after 6,000, 12,000, 22,000 and 22,000 of 27,307 nets, each on a new
buffer, and the fifth finished (43 min on one thread). Overflow was 0. Setup
at slow read -1.462 ns (TNS -23.48 ns) and hold at fast -0.020 ns, the stage
judge's figures. Every setup miss but one on tx_clk_div (-0.005 ns) ran from
receiver 1's ``ready_q`` to its ``stat_bad`` counter, and one net carried
most of it: from a nand2 in the north strip (1162, 2612 um) down the west
strip to a buffer that the placement's repair had put in the south strip
(1169, 510 um), and from there back up the west strip to a gate at
(422, 2120 um), 365 um from the chain's first buffer in the west strip:
2.75 ns where a direct path would take about 0.5 ns. The placement's repair
buffers along Steiner trees that cross the array, and ``keep_out_of_array``
moves each cell over the array to the strip nearest its pins, so a chain can
double back. The repair after the global route re-sizes and re-buffers but
does not move a sink to another buffer of its chain.

Before the route, ``flow/chip/buffer_detours.tcl`` (``b803637``) now takes
each sink of a buffer's net from the output of the chain's buffer or driver
nearest to it, where that is 300 um nearer than its driver and the two face a
common side of the array; only plain buffers are walked, so no inversion,
hold buffer or clock net changes. On the tree's database it moved 45 sinks,
among them the gate above and both reset synchronizer flops, whose reset ran
3.1 mm round the array from a buffer 0.2 mm away:

=========================================  ==============  ==============
Chip on the signed-off slice's views       sinks as        sinks moved
                                           placed          (45)
=========================================  ==============  ==============
global route: repair rounds stopped        4               3
global route: setup at slow                -1.462 ns       -0.300 ns
global route: TNS at slow                  -23.48 ns       -5.50 ns
global route: hold at fast                 -0.020 ns       +0.058 ns
global route: overflow                     0               0
base detailed route, markers               0 (8th iter.)   0 (8th iter.)
base detailed route, time on 12 threads    19 min 20 s     25 min 6 s
base route extracted: setup, hold          -0.90, +0.01    -0.11, +0.01
=========================================  ==============  ==============

The base routes' extracted figures are the repair's own readings at three
corners (``ECO before``); the second base route ran partly beside the first
route's repair. The first route's repair was stopped in its detailed route
once the second global route had read -0.300 ns; its edit had read -1.88 ns,
and its global route -2.215 ns. A probe of that edit on the first route with
its setup repair not buffering (``eco.tcl`` with ``-skip_buffering``, 3
threads, not kept) read -1.93 ns after its edits as well: the repair's
reading fell from -0.904 ns to -1.932 ns by its 7th move with no cell removed,
sized or inserted, so the fall comes from the estimates that replace the
extracted parasitics of the nets that the earlier edits (321 weak buffers
resized, 5 drivers buffered) had touched, not from the repair's buffers.

The repair of the second base route (``make chip-eco``, 12 threads) read
setup -0.11 ns (one endpoint) and hold +0.01 ns on the route's extraction,
2 slew and 2 capacitance violators; after its edits it read setup +0.15 ns
and hold +0.10 ns on its own estimates. Its global route (23 min on one
thread; no repair round stopped) read setup -0.722 ns at slow (TNS
-13.26 ns, from receiver 1's ``reset_req_q`` into its ``stamp_new``
register through corner buffers on both sides of the north-west corner) and
hold +0.031 ns at fast, overflow 0. Its detailed route reached 0 markers in
its 6th iteration, and its antenna repair then took two rounds (64 nets with
94 diodes, then 6 nets with 12 diodes), each routed to 0 markers, with 0
antenna violations at the end (37 min 41 s on 12 threads).

Then ``make signoff`` ran on that build (slice views unchanged, chip final
and fill stages, both sign-offs, ``make own-checks``):

==============================  =============================================
Item                            Result
==============================  =============================================
``trk_slice``                   **SIGNOFF PASS**, 29 passed
``trk_chip``                    SIGNOFF FAIL, 27 passed; failed: routing,
                                ir, electrical
chip setup, func                +0.094 ns (slow)
chip hold, func                 +0.040 ns (fast)
chip shift setup, hold          +2.089 ns (slow), +0.081 ns (fast)
chip router markers, DRC, LVS   0, 0, clean
chip wire                       2.63 m: Metal2 0.742, Metal3 0.815, Metal4
                                0.642, Metal5 0.432 m; TopMetal1 and
                                TopMetal2 0
chip clock pin slew, typical    83.8 ps
chip power at the workload      272.3 mW
chip electrical                 A_DIN[4] of snapshot buffer 3 at 0.715 ns
                                against 0.595 ns (slow), A_DIN[5] over at
                                typical and fast
chip IR drop, static            VDD 2.038% (24.5 mV) against 2%, at
                                tx_clk_div_channel_high in the column
                                channel (1406.84, 2036.97 um)
chip routing, top layer         57 nets above Metal5: each the bond pad of
                                a signal pad's port on TopMetal2
==============================  =============================================

A run of the chip's sign-off limited to ``routing``, ``ir`` and
``electrical`` (``--only``, its own folder) with the new pending rows ended
SIGNOFF PARTIAL with all three open, so the rows name the failed items.

The layer count takes the chip's ports, whose pins are the pads' bond pads
on TopMetal2: every net that it lists is a signal pad's, at its pad (core_clk
at 1404, 105 um, its port pin spanning 1369 to 1439 by 70 to 140 um), and the
same run measures no wire on TopMetal1 or TopMetal2. It stands in pending as
the sign-off's fault; ``make chip-layers`` holds the routed wires to Metal5.
The slew and IR misses are open: the routed repair had read no slew or
capacitance violator on its edited estimates, and the drop lies at a clock
buffer in the column channel, where release 1.0.1 read 1.876% at its worst.
Both slow data inputs are on nets that run from slice 3's ``snap_data``
pins (1414.56, 548.10 um) to the buffer's pins with no top-level cell, as
the port's other bits do; the slice's Liberty gives the same drive for
every bit of the port.

``make own-checks`` on the same layouts passed flat timing (setup
+0.094 ns, hold +0.037 ns), the clock checks (top skew 0.484 ns at slow),
the lane table, utilization, channels, power (both levels summed: VDD
2.121%, VSS 1.820% against 3%), TopMetal2 spacing, pin orders, the layer
check (no signal or clock wire above Metal5 among 27,373 routed nets), the
four-state reset check and both scan shifts. It failed two: the placed
window bound (70.98% at (2330.08, 1080.44) um in the east strip, 17 windows
over 70%; CI's stand-in placement reads 68.71%), and the held markers (base
route 10, held five iterations at most; repaired route with its antenna
rounds 34, six at most, among them Metal2 shorts at the array's south-west
corner, (440 to 450, 530) um). The lane table and pin orders in ``doc/``
were written from this build.

Make signoff from a clean checkout
----------------------------------

``make signoff`` of ``35c71c4`` from a clean checkout stopped in the routed
repair's detailed route, on two machines: ``[ERROR DRT-0222] Pin
place10316/X is not visited by any guide``, so that neither level was signed
off (the chip's flow ran before the slice's sign-off). The chip figures
above come from a build whose stages before the route ran at ``aed760d``,
which was not built from an empty folder.

The routed database keeps every net's guides: in this session's clean build
of the slice, all 24,947 signal nets of its routed base database
(``5_route.odb``) hold guides. The routed repair takes the wires of the
first route out and writes the database that the flow's global and detailed
route of the variant ``eco`` route anew; the global route writes new guides
for each net that it routes, and leaves a net with fewer than two pins
alone. ``make probe-stale-guides`` (``e21dc95``) shows what the detailed
router then does with such a net, on the slice's global route: one buffer's
net left with its driver alone (7 sinks taken off) and the buffer moved
60 um east.

==============================  =============================================
Net's guides                    Detailed router
==============================  =============================================
kept (23)                       stops: ``[ERROR DRT-0222] Pin place8552/X is
                                not visited by any guide``
taken out                       reads the guides and starts its track
                                assignment (DRT-0181), where the probe stops
                                it
==============================  =============================================

The repair's second session (``flow/chip/eco_place.tcl``) now takes every
net's guides out with its wires, and its log names each net with a single
pin among them.

The global route stage also moved cells after its route outside the
router's incremental session: when a repair stops on a buffer over the slice
array (DPL-0036), the cells over the array are moved beside it and
legalized, and those cells' nets kept their old routes. ``make
probe-grt-moves`` (``b27d562``) makes such moves on the slice's clock tree
database: a buffer moved 60 um and legalized outside a session left 2 pins
(its own A and X) outside its nets' guides, and one moved by the stage's
procedure (``move_beside_array_rerouted`` in ``flow/chip/route_layers.tcl``,
which now does the moves inside a session) none.

``make signoff`` now signs the slice off before the chip's flow starts, and
runs the chip's sign-off only where the chip's flow ended; where it failed,
the target fails.

A ``make signoff`` of ``a0d925b`` was run from an empty build folder, in a
clone at the checkout's path (the slice's stages up to its clock tree had
run once before at the same inputs, in the same folder, and were kept). It
stopped with its session in the chip's global route, and a second ``make
signoff`` at ``607083f`` (documents only changed since ``a0d925b``)
continued from the stamps: the slice's stages were kept, and the chip's ran
again from its global route.

=========================================  ==================================
Stage                                      Result
=========================================  ==================================
Slice sign-off (``make signoff-slice``)    SIGNOFF PASS, 29 passed; setup
                                           +0.276 ns, hold +0.037 ns, wire
                                           1.226 m, as recorded
Chip global route                          repair_design stopped on DPL-0036
                                           three times; 2, 1 and 3 cells
                                           moved beside the array inside a
                                           session; 71 minutes
Chip base route                            0 markers; 33 minutes
Routed repair, second session              guides taken out: 27,264 nets, 0
                                           with a single pin
Routed repair's route                      no DRT-0222; 0 markers and 0
                                           antenna violations after its
                                           antenna round; 63 minutes
Chip sign-off (``make signoff-chip``)      SIGNOFF OPEN, 27 passed; routing
                                           (top_layer), ir and electrical
                                           open at the pending rows' figures
Own checks (``make -k own-checks``)        window density fails at 70.98%
                                           (17 windows over 70%) and held
                                           markers at 10 (base route) and
                                           34 (repaired route), as
                                           recorded; the rest pass
=========================================  ==================================

The record rewrote ``runs/signoff.csv`` with no figure changed at either
level: the clean build repeats the figures of the build above, whose chip
stages before the route ran at ``aed760d``.
