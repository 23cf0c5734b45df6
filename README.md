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

`trk_chip` as routed for release 1.0 (2.84 x 3.06 mm): the slices in a 2 x 2
array, mirrored so that each faces its outer strip, the snapshot SRAMs beside
their slices' snapshot pins, and the top's cells coloured by unit in the strips
around the array, inside the pad ring. Its global route, without an
overflowing gcell, is `doc/images/trk_chip_grt.png`; the routed slice is
`doc/images/trk_slice_routed.png`.

## Status: release 1.0 signed off, release 1.0.1 under way

Release 1.0 is commit `2ffe8ff`. In a fresh clone checked out at that commit,
`make signoff` built both levels and signed them off, and `signoff run
--release` then ran at both levels on the same build:

| Level | `make signoff` (recorded in `runs/signoff.csv`) | `signoff run --release` |
|---|---|---|
| `trk_slice` | **SIGNOFF PASS**, 29 passed | **SIGNOFF PASS**, 30 passed |
| `trk_chip` | **SIGNOFF PASS**, 30 passed | **SIGNOFF PASS**, 31 passed |

Every project check of `make own-checks` passes on the same layouts (table
below). The clone's stages were built over several runs of `make` as the
flow's commits came in: the slice's at `fd50f30` and the chip's up to
`2ffe8ff`; each stage reruns when the content of its inputs changes, and
none was out of date at `2ffe8ff` (`make signoff` rebuilt nothing). Commits
after `2ffe8ff` add records and documents, and a fix to the flow's stage
judge of routed databases (`flow/chip/stage_judge.tcl`), a report that no
stage reads and that changes no layout. The sign-off's checks that
are not applicable are `frozen` and `rebuilt` (nothing is frozen or
committed as a view), `faults` (no project fault is listed), `record` in
the recording run and, for the slice, `levels` (it has no hardened block).

Release 1.0.1 changes the chip's placement at the slice array's corners
and the column channel's mouths, joins register words that the placer
splits across the array, narrows the supply stacks under the core's
TopMetal1 straps, and makes the flow rebuild exactly: every stage hashes
what it reads, the global routes run on one thread, and a clean build of the
slice gives the same databases as the clean build of `2662054` at every
stage but the global route's, whose file varied from run to run on six
threads (runs, Release 1.0.1). Its layout and figures are not signed off yet: the commits after `2ffe8ff`
change the chip's flow, so the tables below still describe release 1.0,
apart from the rows marked 1.0.1, which come from the working build named
there.

The chip's route closed with a repair of the routed database on its
extraction that also balances the top's clock pins again
(`flow/chip/clock_balance.tcl`), since the tree's balance on placement
estimates had left 0.707 ns of skew among the top's registers on the route
(runs, Chip floorplan rebuild, Clock balance on the route). The RTL was
frozen at `8c55097`; each change since then names its reason in its commit
and in doc/plan.rst, RTL freeze.

Figures come from the runs named in the tables, each made with the flow,
RTL and configuration of the commit given beside it.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Slice pass length, marker accepted to last write | at most 530 cycles | 526 | slice sign-off, bench | `2ffe8ff` |
| Slice event rate, back-to-back events | at least 500 per 1,000 cycles | 500.6 | slice sign-off, bench | `2ffe8ff` |
| Chip events accumulated per link, 21 M/s offered | at least 20 per us | 21.00 | chip sign-off, bench | `2ffe8ff` |
| Chip pass length from the marker's last byte at the pins | at most 540 cycles | 536 | chip sign-off, bench | `2ffe8ff` |
| Mutants caught, slice | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | slice sign-off, mutants | `2ffe8ff` |
| Mutants caught, chip | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | chip sign-off, mutants | `2ffe8ff` |
| Line and branch coverage, slice | 90% each | 98.9%, 99.0% | slice sign-off, coverage | `2ffe8ff` |
| Line and branch coverage, chip | 90% each | 97.2%, 95.4% | chip sign-off, coverage | `2ffe8ff` |
| Slice setup and hold, extracted, both modes and corners | no violation | setup +0.520 ns, hold +0.074 ns | slice sign-off, slack | `2ffe8ff` |
| Slice clock pin slew at typical | at most 150 ps | 35.8 ps | slice sign-off, clocks | `2ffe8ff` |
| Slice electrical | no violation | none (worst capacitance 256.7 fF against 300; worst slew 0.577 ns against 0.595 at a track macro input) | slice sign-off, electrical | `2ffe8ff` |
| Slice DRC, LVS, antennas, IR drop | clean, IR at most 1.0% | clean; IR 0.091% | slice sign-off | `2ffe8ff` |
| Slice die area | at most 935,000 um2 | 927,006 um2 | slice sign-off, goals | `2ffe8ff` |
| Chip die area | at most 8,700,000 um2 | 8,690,123 um2 (2838.24 x 3061.80 um) | chip sign-off, goals | `2ffe8ff` |
| Size | about 77,000 cells and 16 SRAMs placed (slice about 15,000 with 3 SRAMs, top about 17,000 with 4) | slice 19,419 and top 19,570 cells at synthesis (standard cells before scan replacement, ABC buffers and ties included, SRAMs and slices left out, the top's 57 signal pads counted and its 24 supply pads not), 97,246 with four slices, 16 SRAMs placed | release 1.0 sign-off, `synth_cells` in `runs/signoff.csv` | `2ffe8ff` |
| Chip global route | no overflow | 0 (the base route and the repaired database's route) | runs, Chip floorplan rebuild, Clock balance on the route | `2ffe8ff` |
| Chip placement, densest 100 um window of the top's rows (1.0.1) | at most 70% | 69.66% at (2360, 1170) um, east strip; no register word split (at `3a1d8cf`: 69.63%, corners 64.7, 64.3, 64.7 and 67.3%) | working build, `make chip-window-density` | `8dc9d36` |
| Chip placement on CI's stand-in slice views, densest window (1.0.1) | at most 70% | 68.15% at (2330, 1070) um, east strip | CI, `make chip-window-density` | `8dc9d36` |
| Chip base detailed route (1.0.1) | 0 markers, none held five iterations | 0 in the 15th iteration, 37 min 3 s on 12 threads beside other runs; no marker of the report after the 6th iteration stands at the same place in the report after the 11th (reports come every five iterations). At `3a1d8cf`: 0 in the 20th iteration, with a Metal2 short at a supply stack held from the 11th to the 19th | working build, `make chip-route` | `8dc9d36` |
| Chip repaired database's detailed route (1.0.1) | 0 markers, none held five iterations | 0 in the 13th iteration, 27 min 21 s on 12 threads beside other runs, before its antenna repair; no marker of the 6th iteration's report at the same place in the 11th's. At `3a1d8cf`: 0 in the 22nd iteration, with a Metal2 short at a supply stack held from the 16th to the 21st | working build, `make chip-eco` | `8dc9d36` |
| Chip global route at the array's corners (1.0.1) | no overflow | 0; gcells over 90% SW 107, NW 68, NE 59, SE 50 (`doc/images/trk_chip_corner_*.png`) | working build, `make chip-corner-congestion` | `7f91f39` |
| Chip detailed route and antennas | no marker | 0 markers, 0 antenna violations; 2.48 m of wire | chip sign-off, routing and antenna | `2ffe8ff` |
| Chip setup, extracted, func and shift, slow | no violation | func +0.348 ns, shift +2.024 ns | chip sign-off, slack | `2ffe8ff` |
| Chip hold, recovery and removal, both modes and corners | no violation | func +0.067 ns, shift +0.080 ns (fast) | chip sign-off, slack | `2ffe8ff` |
| Chip clock pin slew at typical | at most 150 ps | 81.9 ps | chip sign-off, clocks | `2ffe8ff` |
| Chip electrical | no violation | none at any corner | chip sign-off, electrical | `2ffe8ff` |
| Chip DRC | clean | 0 markers, density rules included | chip sign-off, drc | `2ffe8ff` |
| Chip LVS | clean | clean (slices and kit cells as black boxes) | chip sign-off, lvs | `2ffe8ff` |
| Chip gate-level simulation | every case | 20 of 20 (ten cases, two netlists, four starts each) | chip sign-off, gatesim | `2ffe8ff` |
| Chip IR drop, static | at most 2% at the chip | VDD 1.683%, VSS 1.490% | chip sign-off, ir | `2ffe8ff` |
| Chip power at the workload, typical | reported | 267.1 mW (207.0 mW in the SRAMs) | chip sign-off, power | `2ffe8ff` |

The project's own checks (`doc/checks.rst`), on the final layouts of both
levels with the sign-off runs' parasitics (`make own-checks`, run by
`make signoff` at `2ffe8ff`):

| Check | Limit | Measured | Result | Run | Commit |
|---|---|---|---|---|---|
| Flat timing, both levels | no negative slack | setup +0.348 ns (core_clk, func, slow); hold +0.067 ns (tx_clk_div, func, fast) | pass | `make flat-timing` in `make signoff` | `2ffe8ff` |
| core_clk skew, tx_clk_div referred to the core_clk pad, divider left out | 0.6 ns a level, 0.8 ns chip-wide | top 0.432 ns, chip 0.432 ns, each slice 0.246 ns at slow; top 0.241 ns at fast | pass | `make clock-checks` in `make signoff` | `2ffe8ff` |
| core_clk insertion, latest sink | at most 5.9 ns | 3.183 ns at slow | pass | `make clock-checks` in `make signoff` | `2ffe8ff` |
| rx_clk insertion with the pad | at most 3.5 ns | at most 2.942 ns (link 3, slow) | pass | `make clock-checks` in `make signoff` | `2ffe8ff` |
| Per-lane table, 40 lanes (`doc/lanes.rst`) | no negative slack | every lane meets at both corners; least receive hold +0.667 ns at slow | pass | `make lane-table` in `make signoff` | `2ffe8ff` |
| rx clock-minus-data spread at the capture flops | at most 400 ps | at most 15 ps | pass | `make lane-table` in `make signoff` | `2ffe8ff` |
| Static IR drop, both levels summed | at most 3% | VDD 1.762%, VSS 1.582% | pass | `make power-check` in `make signoff` | `2ffe8ff` |
| Current density | the LEFs' DC limits | worst 0.805 mA/um on chip Metal1 against 1 | pass | `make power-check` in `make signoff` | `2ffe8ff` |
| TopMetal2 spacing (TM2.bR) | no marker | none | pass | `make tm2-spacing` in `make signoff` | `2ffe8ff` |
| Utilization, channels | plan's figures | 49.30% after scan against 50%; channels 20.16 and 18.90 um | pass | `make utilization`, `make channels` in `make signoff` | `2ffe8ff` |
| Pin orders (`doc/pin_order.rst`) | written from the final databases | written | pass | `make pin-order` in `make signoff` | `2ffe8ff` |
| Four-state reset check, scan shift of both levels | control outputs known; every chain shifts exactly | 10 outputs known 4 cycles after release; slice chain of 2,649 flops and the chip's 4 chains of 14,811 flops shift exactly | pass | `make scan-checks` in `make signoff` | `2ffe8ff` |

## What is closed and what is open

Closed:

* Release 1.0 (`2ffe8ff`): `make signoff` gives SIGNOFF PASS at `trk_slice`
  and `trk_chip` with every own check passing, and `signoff run --release`
  passes at both levels.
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
  (68.95% at most in the working build at `7f91f39`, 67.98% in CI at
  `3a1d8cf`, where
  `make chip-window-density` holds the bound).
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
  databases, and `make views-check` reads them back: on the release's build
  both ran and all 16 read-back checks pass. The per-lane table
  (`doc/lanes.rst`) and the pin orders (`doc/pin_order.rst`) are generated
  from the release's final databases.

Open:

* Release 1.0's chip did not rebuild to a closed route from a clean
  checkout. A build of `2662054` from an empty build folder, with one `make
  signoff`, rebuilt and signed off the slice exactly as recorded (SIGNOFF
  PASS, setup +0.520 ns, hold +0.074 ns). The chip's routed repair then
  started from a different layout than the release's (top clock spread
  0.439, 0.552 and 0.379 ns predicted, against 0.436, 0.547 and 0.388 ns),
  and its repaired database's detailed route held one Metal5 short (net
  `_05748_` against `snap_addr[6]` at (439.64, 543.26) um, in the array's
  south-west corner) from its 21st iteration to at least its 53rd, 2 h 39
  min in, where the release's build reached 0 markers in 55 minutes. Release
  1.0 stands as signed off in the build it was made in until release 1.0.1
  replaces it (runs, Release 1.0.1).
* Release 1.0.1 is not signed off yet. Its clean build started from an
  empty build folder in a fresh clone: the slice to its views at `5e939e1`,
  then `make signoff` at `8dc9d36`, whose slice inputs are those of
  `5e939e1` (the commits between change the chip's flow and the records).
  Its slice stages so far equal the clean build of `2662054`'s and the
  working build's (global route `70f45502d173280a2a3b`, detailed route
  `291f4083d2eabd66fb7e`). Still to come: its chip, both chip routes with
  the iteration and time of each, the sign-off of both levels, the stage
  hashes against the working build, and `signoff run --release` (runs,
  Release 1.0.1).
* Both chip routes of the working build at `3a1d8cf` held a Metal2 short
  at a supply stack under a TopMetal1 strap for more than five iterations.
  The stacks are two cuts wide since `8dc9d36`; that build's base route
  reached 0 markers in its 15th iteration and its repaired route in its
  13th (runs, Release 1.0.1, The working build at 3a1d8cf). The detailed
  router reports its markers every five iterations, so a marker held for
  five iterations between two reports is not ruled out.
* The chip of a build at another path than the checkout's parted from the
  working build's at the tree stage (4_1_cts `8aba239b22a9ee7520a5`
  against `db780ba464baebd0e027`), with equal databases before it; at the
  same path the tree was equal. The slice's stamps hash absolute paths too.
  This is the pending row `own:determinism:path`.
* The window bound holds with little margin: 69.66% in the working build
  at `8dc9d36` and 68.15% in CI, against 70%; the east strip, which holds
  link 3's receiver FIFO and core, has the densest windows.
* The corner congestion maps (`doc/images/trk_chip_corner_*.png`) and the
  corner row of the table are from the working build at `7f91f39`, before
  the mouths' reserve and the two-cut stacks; they were not drawn again.
* The band between slice 0 and buffer 0 is still the most used part of the
  chip's global route: 107 gcells over 90% in the south-west corner's 300 um
  square, none over capacity (`doc/images/trk_chip_corner_sw.png`, at
  `7f91f39`).
* `signoff/pending` holds one row, the project's own:
  `own:determinism:path` (above). Release 1.0.1's sign-off has not run.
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
channel rules, and the placed chip's 100 um windows against their 70% bound.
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
| `make own-checks` | flat timing, clocks, the per-lane table, utilization, channels, window density, power, TopMetal2 spacing, pin orders, scan shift |

Each flow stage reruns when the content of its inputs changes. `build/` holds
every generated file. The runs table and the records of each run are in
`runs/`.
