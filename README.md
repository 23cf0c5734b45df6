# Horizon-TRK

Horizon-TRK is a per-pixel Kalman range tracker for an automotive SPAD lidar,
on its own die in IHP SG13G2 with a 137.5 MHz core clock. It takes photon
events from four source-synchronous sensor links (8 lanes and a forwarded
100 MHz clock each), keeps a depth and velocity track for each of 1,024
macro-pixels, and sends depth, velocity and confidence to the host every 32 or
more shots. The die is `trk_chip`: pad ring, link receivers, configuration,
four snapshot SRAMs and the host transmitter, around four copies of the
hardened slice `trk_slice` (256 pixels, three SRAMs each).

<img src="doc/images/trk_chip_routed.png" width="320" alt="trk_chip routed">

`trk_chip` as routed at `b803637` with the mends and the layer rule
(2.84 x 3.06 mm), the GDS that the sign-off below read: the slices in a
2 x 2 array, mirrored so that each faces its outer strip, the snapshot SRAMs
beside their slices' snapshot pins, and the top's cells in the strips around
the array, inside the pad ring. The global route picture
`doc/images/trk_chip_grt.png` is release 1.0's and the corner maps
`doc/images/trk_chip_corner_*.png` are the release 1.0.1 build's. The routed
slice `doc/images/trk_slice_routed.png` is the GDS signed off at `aa52f8d`,
with the mends.

## Status: both levels are laid out with the five mends and the chip's layer rule; the slice is signed off, the chip's sign-off fails on two macro-input slews and 2.04% IR drop; `make signoff` from a clean checkout runs through both levels' flows and sign-offs

Main holds five mends of the RTL, each with a bench run that fails on the
RTL before it and passes after it, and the specification's gaps settled in
doc/plan.rst, doc/interface.rst and doc/integration.rst:

| Mend | Unit | Bench run | Before the mend | After |
|---|---|---|---|---|
| A pixel acquired and not yet measured gates its whole coarse bin and GATE_MIN on either side; its first measurement leaves the velocity alone | `trk_kalman` | slice `acquire` (97 targets anywhere in their bins, reset parameters) | 1,113 of 1,584 judged target states more than 4 bins off or searching | every target within 4 bins over the last 16 shots (worst 2.2 bins) |
| Such a pixel counts its empty shots (in its velocity field, its velocity being 0) and reverts only after MISS_LIMIT of them | `trk_kalman` | slice and chip `unmeasured` (first gated shot empty, then one event a shot) | every such pixel searching at the capture | tracking within 4 bins; four empty shots revert |
| IDLE read one or three bytes late is an illegal word while aligned, so a slip returns the receiver to hunting | `trk_rx_align`, `trk_rx_framer` | chip `link_errors` (slips of 1, 2 and 3 bytes between frames) | 214 mismatches, 44 packets dropped on slice 0 | no mismatch, all four links realign |
| A shot whose first capture ends while a frame waits is queued and framed after it | `trk_snap_buffers` | chip `snap_phase` (SNAP_N 32 on slice 0, 33 on the others) | one frame (1088), 1089 never sent | frames for 1088 (fresh 0x1) and 1089 (fresh 0xE) |
| A starting link reset takes no head entry, so it counts nothing | `trk_link_core` | chip `reset_sweep` against the exact model | slice 2: 3 dropped events | 0 |

The chip's flow now routes signals and clocks on Metal2 to Metal5 and leaves
TopMetal1 and TopMetal2 to the grid, as the specification's layer rule asks,
and `scripts/check_chip_floorplan.py` holds `flow/chip/route.mk` to it in CI
and the routed wires in `make own-checks` (`make chip-layers`).

The slice was laid out with the mends on main's flow (RTL of `145f036`,
slice flow of `aa52f8d`: the channel mouths beside the track macro kept
free of cells, and the repair rounds' detailed route on the flow's threads),
in a clone mounted at the checkout's path and built from an empty folder
through `make slice-eco-views`, and `make signoff-slice` on that build gave
**SIGNOFF PASS** for `trk_slice`, 29 passed (`doc/images/trk_slice_routed.png`
is its GDS).

The chip was then laid out on that slice's views with the flow of `b803637`,
in the same build: the global route's repair runs up to eight rounds when
the legalizer stops it on a wire buffer over the array (`f75d1fd`), and a
sink that hangs behind a buffer chain doubling back round the array is taken
from the chain's nearest buffer before the route (`b803637`,
`flow/chip/buffer_detours.tcl`: 45 sinks; global route setup at slow
-1.462 ns before, -0.300 ns after). Both routes and the repair reached 0
markers and 0 antenna violations. `make signoff` on that build gave
**SIGNOFF PASS** for `trk_slice` again (29 passed) and **SIGNOFF FAIL** for
`trk_chip` (27 passed; failed routing, ir and electrical), and `make
own-checks` failed on the window bound and the held markers (recorded in
`runs/signoff.csv`; runs, Functional mends and the chip's routing layers,
The chip's route on the signed-off slice's views):

| Chip item | Result |
|---|---|
| Setup, hold (func) | +0.094 ns (slow), +0.040 ns (fast); shift +2.089 ns, +0.081 ns; flat timing of both levels +0.094 ns, +0.037 ns |
| DRC, LVS, antennas, router markers | clean, clean, 0, 0 |
| Signal and clock layers | Metal2 to Metal5: 2.63 m of wire, none on TopMetal1 or TopMetal2 (sign-off's figures); `make chip-layers` passes |
| Sign-off's layer count (`routing`, top_layer) | **fail**, a fault of the sign-off: the 57 nets it counts above Metal5 are the signal pads' ports, each at its own bond pad on TopMetal2; pending row `trk_chip:routing:top_layer` |
| Electrical | **fail**: snapshot buffer 3's A_DIN[4] 0.715 ns against 0.595 ns at slow, and A_DIN[5] at typical and fast (pending row `trk_chip:electrical`) |
| Static IR drop | **fail**: VDD 2.038% against 2%, at a clock buffer in the column channel (pending row `trk_chip:ir:drop/VDD`); both levels summed 2.121% against 3% (`make power-check` passes) |
| Placed window density | **fail**: 70.98% at (2330, 1080) um, 17 windows over 70% (pending row `own:place:window`) |
| Held markers | **fail**: base route 10, repaired route with its antenna rounds 34 (pending row `own:route:held`) |
| Clocks, lanes, scan, power, bench, gate-level, equivalence | pass: clock pin slew 83.8 ps, top skew 0.484 ns; 272.3 mW; 24 of 24 gate-level runs |

With the pending rows, `make signoff` would end SIGNOFF OPEN at the chip,
which is not a sign-off.

`make signoff` from a clean checkout of `35c71c4` stopped in the routed
repair's detailed route (DRT-0222, a pin outside every guide of its net),
before either level's sign-off. Since `b27d562` the repair's second session
takes every net's guides out with its wires, the global route stage moves
cells after its route only inside the router's incremental session, and
`make signoff` signs the slice off before the chip's flow starts. `make
probe-stale-guides` stops the detailed router with the same error on the
slice, with a moved buffer's single-pin net that keeps its guides, and not
once they are taken out; `make probe-grt-moves` shows the moves.

A `make signoff` of `a0d925b` from an empty build folder (continued at
`607083f`, whose changes are documents only, from the chip's global route)
ran through both levels: the routed repair took the guides of 27,264 nets
out (none with a single pin), its route reached 0 markers and 0 antenna
violations, the slice's sign-off gave **SIGNOFF PASS** (29 passed) and the
chip's the result in the table above, with every figure recorded in
`runs/signoff.csv` unchanged (runs, Functional mends and the chip's routing
layers, Make signoff from a clean checkout). The chip figures above were
first measured on a build whose stages before the route ran at `aed760d`;
this clean build gave the same sign-off figures, window figure and held
markers (10 and 34).

What else was measured on these commits (runs, Functional mends and the
chip's routing layers). The benches, coverage and mutants ran at `007294e`;
the slice's layout and sign-off at `aa52f8d`; the chip's stand-in route at
`b463340`, the window figure in CI at `990680d`, `0823d0d` and `e26f81e`:

| Item | Result | Run |
|---|---|---|
| Slice bench, 12 runs | pass; pass length 526 cycles, 500.6 events per 1,000 cycles | `make bench-trk_slice` |
| Chip bench, 12 runs | pass; pass length 536 cycles from the pins, 21.00 events/us per link | `make bench-trk_chip` |
| Coverage | slice lines 98.9%, branches 99.1%; chip lines 97.3%, branches 95.9% | `make coverage` |
| Mutants | slice 29 of 30, 20 of 20 in control; chip 28 of 30, 19 of 20 | `make mutants` |
| Slice detailed route | 0 markers in the 8th iteration (18 minutes on 6 threads), 0 antenna violations after five antenna rounds; before the mouths were cleared, 1 marker held from the 40th iteration to the 43rd, when the route was stopped | slice flow, `5_2_route.log` |
| Slice sign-off | **SIGNOFF PASS**, 29 passed: setup +0.276 ns (func, slow), hold +0.037 ns (func, fast), shift setup +19.39 ns and hold +0.074 ns; DRC 0, LVS clean, IR drop 0.079%; clock pin slew 39.4 ps at typical; die 930,613 um2; 0 router markers, 1.23 m of wire | `make signoff-slice` |
| Chip global route with signals to Metal5, on CI's stand-in slice views | overflow 0 with the band under the slices at 58.88 um (112 at 51.32 um); setup -1.135 ns and hold -0.111 ns after its repair | chip flow on the stand-in, `5_1_grt.log` |
| Chip placement windows on CI's stand-in views | 68.71% at (460, 480) um, routability-driven placement off | `make chip-window-density` |

Open: the chip's sign-off. Its electrical and IR misses need a repair of
the routed chip (two macro-input slews) and of its grid near the column
channel's clock buffers; its window and held-marker misses are the project's
own bounds; its layer count is the sign-off's fault, with the routed wires
held to Metal5 by `make chip-layers`. The clean build of `a0d925b` repeated
the recorded chip figures at the checkout's path; a build at a path of
another length is not shown to repeat them (pending row
`own:determinism:path`). Also open: routability-driven placement, turned
off to hold the windows; a second measurement through the whole-bin gate can
take a wrong velocity from noise (a pixel then acquires again); untested
corners of the mends: the `!new_capture` term of the frame start, a third
shot finishing while one is queued, and the link-0 configuration and
stopped-clock paths of the head-entry mend; `buffer_detours.tcl` judges
distance as Manhattan length between points that face a common side of the
array, which a route around a buffer macro can exceed. Release 1.0.1 below
was signed off on the RTL and flow of `e048ccc`, before the mends; its chip
routed signals up to TopMetal2, which the specification's layer rule no
longer allows, so it is not a sign-off of main.

## Release 1.0.1: signed off before the mends

Release 1.0 is commit `2ffe8ff`. In a fresh clone checked out at that commit,
`make signoff` built both levels and signed them off, and `signoff run
--release` then ran at both levels on the same build:

| Level | `make signoff` (recorded in `runs/signoff.csv`) | `signoff run --release` |
|---|---|---|
| `trk_slice` | **SIGNOFF PASS**, 29 passed | **SIGNOFF PASS**, 30 passed |
| `trk_chip` | **SIGNOFF PASS**, 30 passed | **SIGNOFF PASS**, 31 passed |

That build grew over several runs of `make`, and a clean build of its
flow did not close the chip's route (below), so release 1.0.1 was made to
rebuild from a clean checkout.

Release 1.0.1 is the flow of commit `e048ccc`. It was built once, in a
fresh clone from an empty build folder, mounted at the checkout's path:
the slice from 12:05 UTC (at `5e939e1`, then `6507ecf` and `812ee89`,
whose slice inputs are the same), the chip from 19:33 UTC at `812ee89`,
and its final stage again at `e048ccc`, which ties the supply pins of four
dont-touch reset buffers that the first sign-off found on no net (the
layout does not change). Then, on the same build:

| Level | `make signoff` (recorded in `runs/signoff.csv`) | `signoff run --release` |
|---|---|---|
| `trk_slice` | **SIGNOFF PASS**, 29 passed | **SIGNOFF PASS**, 30 passed |
| `trk_chip` | **SIGNOFF PASS**, 30 passed | **SIGNOFF PASS**, 31 passed |

The slice's figures are release 1.0's (setup +0.520 ns, hold +0.074 ns,
the same layout); the chip's are in the tables below. Every project check
of `make own-checks` passes on the same layouts but the new held-marker
check (`make held-markers`, below), so `make signoff` exits with a failure.
The sign-off's checks that are not applicable are `frozen` and `rebuilt`
(nothing is frozen or committed as a view), `faults` (no project fault is
listed), `record` in the recording run and, for the slice, `levels` (it
has no hardened block). The commits after `e048ccc` add records,
documents and the release build's generated tables, which no stage reads.

What release 1.0.1 set out to do, and where it stands (runs, Release
1.0.1):

* **Rebuild.** The slice rebuilds exactly: every stage of the release
  build equals the working build's and, but for the global route, the
  clean build of `2662054`'s, and it signs off with release 1.0's
  figures. The chip's stages rebuild exactly up to placement (synthesis `46c009e6`, floorplan
  `d6ecfdfc`, placement `2d7330f5` in both builds). Its tree stage does
  not: from equal files at the same path, with the environment cleared
  and the process's addresses fixed (`flow/chip/chip.mk`), the release
  build and the working build wrote different trees, which differ in one
  clock net (core_clk_south, average sink wire length 1037.98 against
  1037.99 um), and every later stage differs with them. Open.
* **Room at the array's corners.** No 100 um window of the top's rows is
  over 70% after placement (69.66% at (2360, 1170) um in the release
  build; CI holds the bound on its stand-in views, 68.15%). The global
  route has no overflow, and its corner maps
  (`doc/images/trk_chip_corner_*.png`, release build) show 92, 52, 53 and
  34 gcells over 90% at the south-west, north-west, north-east and
  south-east corners, none over capacity. Closed.
* **Route margin.** Both chip routes of the release build reach 0 markers:
  the base route in its 14th iteration (24 min 47 s on 12 threads), the
  repaired database's route in its 10th (22 min 46 s; the stage with three
  antenna rounds 38 min 54 s). But markers stand five iterations and more
  (`make held-markers`: 52 on the base route, the longest ten iterations,
  41 on the repaired route and its antenna rounds), most of them along the
  top edge of the south snapshot buffers (y 484 to 489 um, Metal4 and
  Metal5) and at slice 0's south-west corner. Open.

The chip's route closed with a repair of the routed database on its
extraction that also balances the top's clock pins again
(`flow/chip/clock_balance.tcl`), since the tree's balance on placement
estimates had left 0.707 ns of skew among the top's registers on the route
(runs, Chip floorplan rebuild, Clock balance on the route). The RTL was
frozen at `8c55097`; each change since then names its reason in its commit
and in doc/plan.rst, RTL freeze.

Figures come from the runs named in the tables, each made with the flow,
RTL and configuration of the commit given beside it. The chip's rows are
the release 1.0.1 build's; the slice's are release 1.0's sign-off, whose
layout the release 1.0.1 build made again and signed off with the same
setup, hold, bench, area and IR figures.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Slice pass length, marker accepted to last write | at most 530 cycles | 526 | slice sign-off, bench | `2ffe8ff` |
| Slice event rate, back-to-back events | at least 500 per 1,000 cycles | 500.6 | slice sign-off, bench | `2ffe8ff` |
| Chip events accumulated per link, 21 M/s offered | at least 20 per us | 21.00 | chip sign-off, bench | `e048ccc` |
| Chip pass length from the marker's last byte at the pins | at most 540 cycles | 536 | chip sign-off, bench | `e048ccc` |
| Mutants caught, slice | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | slice sign-off, mutants | `2ffe8ff` |
| Mutants caught, chip | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | chip sign-off, mutants | `e048ccc` |
| Line and branch coverage, slice | 90% each | 98.9%, 99.0% | slice sign-off, coverage | `2ffe8ff` |
| Line and branch coverage, chip | 90% each | 97.2%, 95.4% | chip sign-off, coverage | `e048ccc` |
| Slice setup and hold, extracted, both modes and corners | no violation | setup +0.520 ns, hold +0.074 ns | slice sign-off, slack | `2ffe8ff` |
| Slice clock pin slew at typical | at most 150 ps | 35.8 ps | slice sign-off, clocks | `2ffe8ff` |
| Slice electrical | no violation | none (worst capacitance 256.7 fF against 300; worst slew 0.577 ns against 0.595 at a track macro input) | slice sign-off, electrical | `2ffe8ff` |
| Slice DRC, LVS, antennas, IR drop | clean, IR at most 1.0% | clean; IR 0.091% | slice sign-off | `2ffe8ff` |
| Slice die area | at most 935,000 um2 | 927,006 um2 | slice sign-off, goals | `2ffe8ff` |
| Chip die area | at most 8,700,000 um2 | 8,690,123 um2 (2838.24 x 3061.80 um) | chip sign-off, goals | `e048ccc` |
| Size | about 77,000 cells and 16 SRAMs placed (slice about 15,000 with 3 SRAMs, top about 17,000 with 4) | slice 19,419 and top 19,570 cells at synthesis (standard cells before scan replacement, ABC buffers and ties included, SRAMs and slices left out, the top's 57 signal pads counted and its 24 supply pads not), 97,246 with four slices, 16 SRAMs placed | release 1.0 sign-off, `synth_cells` in `runs/signoff.csv` | `2ffe8ff` |
| Chip global route | no overflow | 0 (the base route and the repaired database's route) | release 1.0.1 build, `5_1_grt.log` of both | `812ee89` |
| Chip placement, densest 100 um window of the top's rows (1.0.1) | at most 70% | 69.66% at (2360, 1170) um, east strip; no register word split | release 1.0.1 build, `make window-density` in `make signoff` | `e048ccc` |
| Chip placement on CI's stand-in slice views, densest window (1.0.1) | at most 70% | 68.15% at (2330, 1070) um, east strip | CI, `make chip-window-density` | `96bd5a8` |
| Chip base detailed route (1.0.1) | 0 markers, none held five iterations | 0 in the 14th iteration, 24 min 47 s on 12 threads; **52 markers held five iterations or more, the longest ten** (`make held-markers` fails) | release 1.0.1 build, `make chip-route` | `812ee89` |
| Chip repaired database's detailed route (1.0.1) | 0 markers, none held five iterations | 0 in the 10th iteration, 22 min 46 s on 12 threads; three antenna rounds of 9, 8 and 4 iterations, stage 38 min 54 s; **41 markers held five iterations or more** | release 1.0.1 build, `make chip-eco` | `812ee89` |
| Chip global route at the array's corners (1.0.1) | no overflow | 0; gcells over 90% SW 92, NW 52, NE 53, SE 34 (`doc/images/trk_chip_corner_*.png`) | release 1.0.1 build, `flow/chip/corner_congestion.tcl` on its global route | `812ee89` |
| Main: slice and chip benches, coverage, mutants | as above | pass (526 and 536 cycles, 500.6 events per 1,000 cycles, 21.00 events/us); coverage slice 98.9%, 99.1%, chip 97.3%, 95.9%; mutants slice 29 of 30, 20 of 20, chip 28 of 30, 19 of 20 | `make bench coverage mutants` | `007294e` |
| Main: slice setup and hold, extracted, both modes and corners | no violation | setup +0.276 ns, hold +0.037 ns | slice sign-off, slack | `aa52f8d` |
| Main: slice DRC, LVS, antennas, IR drop | clean, IR at most 1.0% | clean; IR 0.079% | slice sign-off | `aa52f8d` |
| Main: slice die area | at most 935,000 um2 | 930,613 um2 (954.24 x 975.24 um) | slice sign-off, goals | `aa52f8d` |
| Main: slice detailed route | 0 markers | 0 in the 8th iteration, 18 minutes on 6 threads; each of the two repair rounds routed to 0 | slice flow, `5_2_route.log`, `5_4_eco.log` | `aa52f8d` |
| Main: chip global route on the signed-off slice's views | no overflow; no violation | overflow 0; setup -0.300 ns at slow (TNS -5.50 ns), hold +0.058 ns at fast after its repair (-1.462 ns and -0.020 ns before the buffer chains' sinks were moved) | chip flow, `5_1_grt.log` and the stage judge | `b803637` |
| Main: chip detailed routes | 0 markers, none held five iterations | base route 0 in the 8th iteration (25 min 6 s on 12 threads); repaired route 0 in the 6th, two antenna rounds (64 and 6 nets), 0 antenna violations (37 min 41 s); **markers held five iterations or more: 10 and 34** (`make held-markers` fails) | chip flow, `make chip-route`, `make chip-eco` | `b803637` |
| Main: chip setup and hold, extracted, both modes and corners | no violation | func setup +0.094 ns (slow), hold +0.040 ns (fast); shift +2.089 ns, +0.081 ns | chip sign-off, slack | `b803637` |
| Main: chip DRC, LVS | clean | clean, clean | chip sign-off | `b803637` |
| Main: chip electrical | no violation | **2 pins over**: snapshot buffer 3's A_DIN[4] 0.715 ns against 0.595 ns (slow), A_DIN[5] at typical and fast | chip sign-off, electrical | `b803637` |
| Main: chip IR drop, static | at most 2% at the chip | **VDD 2.038%**, at a clock buffer in the column channel | chip sign-off, ir | `b803637` |
| Main: chip placement, densest 100 um window | at most 70% | **70.98%** at (2330, 1080) um, 17 windows over | `make window-density` in `make signoff` | `b803637` |
| Main: chip clock pin slew at typical, power | at most 150 ps; reported | 83.8 ps; 272.3 mW | chip sign-off, clocks and power | `b803637` |
| Main: chip global route on CI's stand-in views, signals on Metal2 to Metal5 | no overflow; no violation | overflow 0 (112 before the band change); **setup -1.135 ns, hold -0.111 ns** (tx_clk_div, fast) after its repair | chip flow on the stand-in, `5_1_grt.log` | `b463340` |
| Main: chip placement on CI's stand-in views, densest window | at most 70% | 68.71% at (460, 480) um | CI, `make chip-window-density` | `e26f81e` |
| Chip signal and clock layers | Metal2 to Metal5; TopMetal1 and TopMetal2 for the grid only | held on main's layout: 2.63 m of signal and clock wire on Metal2 to Metal5, none on TopMetal1 or TopMetal2; the sign-off's layer count fails on the pads' own bond pads (a fault of the sign-off, pending row `trk_chip:routing:top_layer`); the release 1.0.1 flow had routed signals up to TopMetal2 | chip sign-off, routing; `make chip-layers` | `b803637` |
| Chip detailed route and antennas | no marker | 0 markers, 0 antenna violations; 2.34 m of wire | chip sign-off, routing and antenna | `e048ccc` |
| Chip setup, extracted, func and shift, slow | no violation | func +0.307 ns, shift +1.793 ns | chip sign-off, slack | `e048ccc` |
| Chip hold, recovery and removal, both modes and corners | no violation | func +0.013 ns, shift +0.098 ns (fast) | chip sign-off, slack | `e048ccc` |
| Chip clock pin slew at typical | at most 150 ps | 86.8 ps | chip sign-off, clocks | `e048ccc` |
| Chip electrical | no violation | none at any corner | chip sign-off, electrical | `e048ccc` |
| Chip DRC | clean | 0 markers, density rules included | chip sign-off, drc | `e048ccc` |
| Chip LVS | clean | clean (slices and kit cells as black boxes) | chip sign-off, lvs | `e048ccc` |
| Chip gate-level simulation | every case | 20 of 20 (ten cases, two netlists, four starts each) | chip sign-off, gatesim | `e048ccc` |
| Chip IR drop, static | at most 2% at the chip | VDD 1.876%, VSS 1.705% | chip sign-off, ir | `e048ccc` |
| Chip power at the workload, typical | reported | 268.3 mW (207.0 mW in the SRAMs) | chip sign-off, power | `e048ccc` |

The project's own checks (`doc/checks.rst`), on the final layouts of both
levels with the sign-off runs' parasitics (`make own-checks`, run by
`make signoff` in the release 1.0.1 build at `e048ccc`):

| Check | Limit | Measured | Result | Run | Commit |
|---|---|---|---|---|---|
| Flat timing, both levels | no negative slack | setup +0.307 ns (core_clk, func, slow); hold +0.013 ns (core_clk into tx_clk_div, func, fast) | pass | `make flat-timing` in `make signoff` | `e048ccc` |
| core_clk skew, tx_clk_div referred to the core_clk pad, divider left out | 0.6 ns a level, 0.8 ns chip-wide | top 0.516 ns, chip 0.630 ns, each slice 0.247 ns at most at slow; top 0.315 ns at fast | pass | `make clock-checks` in `make signoff` | `e048ccc` |
| core_clk insertion, latest sink | at most 5.9 ns | 3.450 ns at slow | pass | `make clock-checks` in `make signoff` | `e048ccc` |
| rx_clk insertion with the pad | at most 3.5 ns | at most 2.915 ns (link 3, slow) | pass | `make clock-checks` in `make signoff` | `e048ccc` |
| Per-lane table, 40 lanes (`doc/lanes.rst`) | no negative slack | every lane meets at both corners; least receive hold +0.669 ns at slow | pass | `make lane-table` in `make signoff` | `e048ccc` |
| rx clock-minus-data spread at the capture flops | at most 400 ps | at most 9 ps | pass | `make lane-table` in `make signoff` | `e048ccc` |
| Static IR drop, both levels summed | at most 3% | VDD 1.954%, VSS 1.799% | pass | `make power-check` in `make signoff` | `e048ccc` |
| Current density | the LEFs' DC limits | worst 0.497 mA/um on chip Metal1 (VSS) against 1 | pass | `make power-check` in `make signoff` | `e048ccc` |
| TopMetal2 spacing (TM2.bR) | no marker | none | pass | `make tm2-spacing` in `make signoff` | `e048ccc` |
| Utilization, channels | plan's figures | 49.30% after scan against 50%; channels 20.16 and 18.90 um | pass | `make utilization`, `make channels` in `make signoff` | `e048ccc` |
| Pin orders (`doc/pin_order.rst`) | written from the final databases | written | pass | `make pin-order` in `make signoff` | `e048ccc` |
| Placed window density (1.0.1) | at most 70% in every 100 um window | 69.66% at (2360, 1170) um | pass | `make window-density` in `make signoff` | `e048ccc` |
| Held markers, both chip routes (1.0.1) | none held five iterations in a row | base route 52 (the longest ten iterations), repaired route and its antenna rounds 41 | **fail** | `make held-markers` in `make signoff` | `e048ccc` |
| Four-state reset check, scan shift of both levels | control outputs known; every chain shifts exactly | 10 outputs known 4 cycles after release; slice chain of 2,649 flops and the chip's 4 chains of 14,811 flops shift exactly | pass | `make scan-checks` in `make signoff` | `e048ccc` |

## What is closed and what is open

Closed:

* Main's layout of both levels with the five mends and the layer rule
  (`b803637`): `make signoff` gives SIGNOFF PASS at `trk_slice` (29
  passed); the chip's routes reach 0 markers and 0 antenna violations, its
  setup (+0.094 ns) and hold (+0.040 ns) are met at both modes and corners,
  DRC and LVS are clean, and no signal or clock wire lies above Metal5
  (`make chip-layers`). The chip's sign-off itself is open (below).
* Release 1.0 (`2ffe8ff`): `make signoff` gives SIGNOFF PASS at `trk_slice`
  and `trk_chip` with every own check passing, and `signoff run --release`
  passes at both levels.
* Release 1.0.1's sign-off (`e048ccc`, a clean build from an empty folder):
  `make signoff` gives SIGNOFF PASS at `trk_slice` (29 passed) and
  `trk_chip` (30 passed), and `signoff run --release` passes at both levels
  (30 and 31 passed). Chip setup +0.307 ns, hold +0.013 ns (core_clk into
  tx_clk_div at fast), DRC and LVS clean, IR VDD 1.876%.
* The held-marker check (`scripts/held_markers.py`, `make held-markers`):
  both chip routes write their markers after every iteration, the antenna
  rounds under names of their own, and the check follows each marker
  through them; its cases run in CI and it fails on each bad one
  (doc/checks.rst, Held markers).
* The specification, interfaces and review table (`doc/plan.rst`,
  `doc/interface.rst`, `doc/design_review.rst`), the integration notes
  (`doc/integration.rst`), the reference model and cases, the RTL of both
  levels, and self-checking benches with coverage and mutants above the bar.
* The chip's floorplan from the data flow, with a floorplan check in CI
  (`scripts/check_chip_floorplan.py`), the core clock, divided clock and
  reset trunks, and global routes without overflow.
* Room at the array's corners for release 1.0.1: the turning areas half
  reserved during placement, the corner buffers moved along their sides, the
  host registers spread along the east strip and a placement density of
  0.58. No 100 um window of the top's rows is over 70% after placement
  (69.66% at most in the release 1.0.1 build, 68.15% in CI, where
  `make chip-window-density` holds the bound). The global route has no
  overflow at any corner (corner maps from the release 1.0.1 build).
* Split register words: the column channel's two mouths are reserved during
  placement like the corners, and a word that the placer leaves in two
  opposite strips is joined whole on one side. Link 1's status count, whose
  split read core_clk -2.298 ns at the tree stage, stays whole; the working
  build's tree stage read +0.087 ns at `3a1d8cf` and +0.133 ns at
  `8dc9d36` (runs, Release 1.0.1, The status counts and the column
  channel's mouths).
* A scripted repair of the routed chip on its extracted parasitics
  (`make chip-eco`: `flow/chip/eco.tcl`, `flow/chip/clock_balance.tcl`,
  `flow/chip/eco_place.tcl`), which balances the top's clock pins, resizes
  weak buffers, repairs setup with 0.3 ns and hold with 0.1 ns to spare,
  and is routed anew with its antenna repair.
* `make views` writes each level's hand-off views (netlist, SPEF per corner,
  SDC per mode, and the chip's LEF, Liberty and filled GDS) from the final
  databases, and `make views-check` reads them back: on release 1.0's
  build both ran and all 16 read-back checks pass; they were not run on
  release 1.0.1's. The per-lane table (`doc/lanes.rst`) and the pin orders
  (`doc/pin_order.rst`) are generated from the release 1.0.1 build's final
  databases.

Open:

* The chip's sign-off with the five mends and the layer rule (`b803637`):
  two slews at snapshot buffer 3's data inputs, VDD drop 2.038% against 2%,
  the placed window bound (70.98%) and held markers (10 and 34) are unmet,
  and the sign-off counts the pads' bond pads against the layer rule
  (pending rows `trk_chip:electrical`, `trk_chip:ir:drop/VDD`,
  `own:place:window`, `own:route:held`, `trk_chip:routing:top_layer`).
* The chip does not yet rebuild exactly. The release build and the working
  build at `812ee89` wrote equal files up to placement and different trees
  from them (4_1_cts `d3798d482717baed65ff` against
  `1a3cfd9be55d7be5e5c0`), although both ran at one path with the
  environment cleared and the addresses fixed; a path of another length
  gives another tree again. Run by hand in pairs side by side, the tree
  stage repeated on six threads and on one. What else it reads that differs
  between two runs of the flow was not found; the next step is the stage on
  one thread, with both builds made again. Pending row
  `own:determinism:path` (runs, Release 1.0.1, The tree stage and the
  process's addresses).
* Route margin: both chip routes of the release build close, but hold
  markers five iterations and more (base route 52, the longest ten
  iterations; repaired route 41 with its antenna rounds; the working
  build's 16 and 18). Most stand along the top edge of the south snapshot
  buffers (y 484 to 489 um, Metal4 and Metal5) and at slice 0's south-west
  corner, where the clean build of `2662054` held its short. The band
  between the south buffers and the slices is the next floorplan change
  (runs, Release 1.0.1, Held markers on the routes of 812ee89). On main's
  layout (`b803637`) the routes hold 10 and 34 markers, the longest six
  iterations; `make held-markers` fails; pending row `own:route:held`.
* The router writes no report after its first iteration, so the held
  marker check counts a marker found from the second iteration's report
  on as standing from the first; most of the held markers above are of
  that kind.
* The chip's hold margin is thin: +0.013 ns at the fast corner in func
  mode, on a scan-chain link from a core_clk register to a tx_clk_div
  register (`u_link3.u_core.stat_pass_max[8]` into the SCD pin of
  `u_snap.word_south[44]`); the routed repair's own estimate was +0.10 ns.
* The window bound holds with little margin: 69.66% in the release build
  and 68.15% in CI, against 70%; the east strip, which holds link 3's
  receiver FIFO and core, has the densest windows.
* The band between slice 0 and buffer 0 is still the most used part of the
  chip's global route: 92 gcells over 90% in the south-west corner's 300 um
  square, none over capacity (`doc/images/trk_chip_corner_sw.png`).
* The slice's flow does not clear its environment or fix its addresses; its
  stages were equal in every build compared, but nothing shows that its
  tree builder is free of the dependence found at the chip.
* `signoff/pending` holds the project's own rows `own:determinism:path`,
  `own:route:held` and `own:place:window`, the chip's unmet sign-off items
  `trk_chip:electrical` and `trk_chip:ir:drop/VDD`, and the sign-off's fault
  `trk_chip:routing:top_layer` (above).
* Listed weaknesses, kept with their reasons:
  * Pass telemetry leaves out the time an entry waits in the link FIFO. The
    pass length counts from the receiver's capture with the crossing's
    latency as a fixed offset, which holds while no marker waits, as in
    normal running (doc/plan.rst, Sizes and margins).
  * The link FIFO's full flag is not used at chip level. The slice drains
    events at 68.75 M/s against at most 25 M words/s from a link, so the
    FIFO does not fill at the specified rates. If it did, dropped events
    would be counted but dropped shot starts and configuration words would
    not.
  * The chip bench switches every assertion off during its scan shift
    window, because the slices in a gate-level run are their RTL, which does
    not shift but runs on the scan data that the top shifts past its ports.
  * The chip's Liberty view has no arcs for tx_data, whose registers are on
    a clock generated at an internal pin, so the host link is timed from the
    netlist, SPEF and SDC.
  * The stricter antenna check across the slice edge (an abstract has no
    antenna values) was not run.
  * The two-corner repairs (tree, global route, routed repair) leave the
    transmit lanes out, and hold into tx_clk_div to sessions with the fast
    corner alone, because several loaded corners mix the generated clocks'
    latencies.
  * The sign-off's `rtl` check compares the chip only with scan held off
    (scan_en, scan_mode and the slices' scan_in at 0) and leaves scan_out
    out; the scan chains are checked by the own scan shift check.

## Building

The project needs the installed `signoff` command (the sign-off; only its
SIGNOFF PASS counts as signed off), OpenROAD
with OpenROAD-flow-scripts (`FLOW_HOME`), Yosys, Verilator, Icarus Verilog,
KLayout, Python 3 and the IHP SG13G2 kit under `PDK_ROOT`.

The test command is `make ci`, which `.ci/run` calls: both benches, their
coverage and mutants, the slice through global placement with its floorplan
check, early sign-off of both levels (the slice on its global placement, the
chip on its placement), the four-state reset check, the slice's scan shift,
the chip's floorplan and placed databases against its array, buffer and
channel rules, the placed chip's 100 um windows against their 70% bound, and
the held-marker check on its cases.
CI places the chip on stand-in slice views, since it builds no slice layout.
Other targets:

| Target | Does |
|---|---|
| `make cases` | regenerates `tests/cases/` from the model |
| `make bench`, `coverage`, `mutants` | those sign-off checks at both levels |
| `make slice-place`, `slice-cts`, `slice-route`, `slice-final`, `slice-views` | the slice flow by stage, and its LEF, Liberty and GDS in `build/views/trk_slice` |
| `make slice-eco`, `slice-eco-views` | the slice's scripted ECO rounds on its routed layout, and the views of the last round, which sign-off reads |
| `make chip-place`, `chip-cts`, `chip-grt`, `chip-route`, `chip-final`, `chip-fill` | the chip flow by stage, and the filled GDS |
| `make chip-eco` | the repair of the routed chip on its extracted parasitics, with the top's clock pins balanced again, routed anew as the variant `eco` with its antenna repair; `chip-final` reads the result |
| `make chip-floorplan-check`, `chip-place-check` | the chip's floorplan, and with the placed database its channels' cells |
| `make chip-place-image`, `chip-grt-image` | the placement picture, and the global route's with its overflow |
| `make chip-window-density` | the placed chip's densest 100 um windows against the 70% bound, and a density map |
| `make chip-corner-congestion` | the global route's gcell use at each corner of the slice array, drawn into `doc/images/trk_chip_corner_*.png` |
| `make digests` | the sha1 and a content digest of every stage database of both levels, for comparing two builds |
| `make early` | `signoff run --early` at both levels |
| `make views`, `views-check` | each level's hand-off views into `build/views`, and their read-back check |
| `make signoff` | both levels to GDS, the sign-off of each (recorded), then `own-checks` |
| `make own-checks` | flat timing, clocks, the per-lane table, utilization, channels, window density, power, TopMetal2 spacing, pin orders, scan shift, held markers |
| `make held-markers`, `held-markers-cases` | the held-marker check on both chip routes, and on its own cases in `tests/cases/held_markers` |

Each flow stage reruns when the content of its inputs changes. `build/` holds
every generated file. The runs table and the records of each run are in
`runs/`.
