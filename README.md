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

`trk_chip` as routed by the flow of `e79f65a` (2.84 x 3.06 mm): the slices in a 2 x 2 array,
mirrored so that each faces its outer strip, the snapshot SRAMs beside their
slices' snapshot pins, and the top's cells coloured by unit in the strips
around the array, inside the pad ring. The flow at `201a91a` gives the
global route in `doc/images/trk_chip_grt.png` (no overflowing gcell), and
the flow at `c5a1a17` the layout of the probe below, after its routed
repair and new route, in `doc/images/trk_chip_drt.png`. The routed slice is
`doc/images/trk_slice_routed.png`.

## Status

`trk_slice` is signed off from a clean build: its flow at `fd50f30`, run in
a fresh clone (`make slice-eco-views`, base stages unchanged since
`a45744d`), gives a layout whose sign-off
(`signoff run signoff/trk_slice.toml -j 8 --record`) reads **SIGNOFF PASS,
28 passed**, with setup +0.520 ns at slow, hold +0.074 ns at fast, core_clk
skew 0.235 ns and IR drop 0.091%; `runs/signoff.csv` is that run's record
(runs, Slice rebuild, Weak drivers in the rounds). Its ECO rounds route the
whole slice again, since the router stops on its own saved wires (DRT-1010),
so each round estimates the nets it changes on a global route of its own,
bars the smallest buffers and the delay cells outside the hold repair, and
makes every weak buffer above 150 fF an `sg13g2_buf_4`. The slice's earlier
signed-off layout (`f155648`) was built with rounds that read hand-made
sign-off runs and is not rebuilt by a clean checkout.

`trk_chip` is not signed off. Its recorded sign-off
(`signoff run signoff/trk_chip.toml -j 12 --record`, on the layout that the
flow of `e79f65a` built) gives **SIGNOFF OPEN, 27 passed, open: drc, slack,
electrical**: one NW.b1 marker beside snapshot buffer 3, setup -0.624 ns
inside receiver 0, and 10 slew and 7 capacitance misses at slow.

The chip's clock tree has been rebuilt for the skew limit (`4ff661e`), and
the faults that its global route then showed were fixed: tie cells at the
snapshot buffers' pins (`672b8f7`), a buffer of its own for the core reset
synchronizer (`fde598b`), and setup repaired with the slow corner alone
(`c5a1a17`). Built in a clean clone with that flow (on the slice views of an
earlier slice build), the layout went through the routed repair and its new
route of the whole chip (0 markers, two antenna rounds, 2 h 20 min). Its
sign-off as a probe, not recorded
(`signoff run signoff/trk_chip.toml -j 8 --out build/signoff/trk_chip.s8`),
gives **25 passed, open: slack**, besides three checks that a probe fails
by its nature: DRC and electrical pass and their pending rows have nothing
left under them, `levels` reads that clone's failed slice and `record` has
no row for a probe. Setup misses by 0.201 ns on 8 receiver 0 endpoints,
whose weak drivers the new route loaded more than the repair had
estimated, and hold by 0.010 ns at fast on 6 scan paths (runs, Chip
floorplan rebuild, The new route after the routed repair, signed off as a
probe). The routed repair now resizes weak buffers and keeps 0.3 ns of
setup and 0.1 ns of hold (`9fdd568`); that has not been routed yet.

On the views of the signed-off slice, the chip's global placer split link
1's drop counter across the slice array (-0.370 ns at global route).
Counters split so are now joined before the chains are stitched
(`f679dc1`), and the global route's repair, which then stopped on buffers
it had strung over the slices, keeps its changes and moves those cells
beside the array (`57ec330`). That build's global route has no overflow
and reads core_clk -0.141 ns at slow on two endpoints, every other clock
met, and hold +0.012 ns at fast. Its detailed route reached 0 markers in
47 minutes, and its antenna round, slowed by the array's south-west
corner where 30 corner buffers stand at one point, was running when this
stop landed (runs, Chip floorplan rebuild, A counter split across the
array).

The recorded chip layout (`e79f65a`) was built on the slice's timing views
from its first ECO round (`CHIP_SLICE_VIEWS=build/views_s3`, whose abstract
is the final round's), while a clean `make` builds them on the final round's
views. No
`make signoff` from a clean checkout has been run, and there is no release
1.0. The RTL was frozen at `8c55097`; each change since then names its
reason in its commit and in doc/plan.rst, RTL freeze.

Figures come from the runs named in the tables, each made with the flow,
RTL and configuration of the commit given beside it. The chip's are from the
runs in runs, Chip floorplan rebuild.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Slice pass length, marker accepted to last write | at most 530 cycles | 526 | slice sign-off, bench | `fd50f30` |
| Slice event rate, back-to-back events | at least 500 per 1,000 cycles | 500.6 | slice sign-off, bench | `fd50f30` |
| Chip events accumulated per link, 21 M/s offered | at least 20 per us | 21.00 | chip sign-off, bench | `e79f65a` |
| Chip pass length from the marker's last byte at the pins | at most 540 cycles | 536 | chip sign-off, bench | `e79f65a` |
| Mutants caught, slice | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | slice sign-off, mutants | `fd50f30` |
| Mutants caught, chip | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | `signoff run --only mutants` | `32c68e4` |
| Line and branch coverage, slice | 90% each | 98.9%, 99.0% | slice sign-off, coverage | `fd50f30` |
| Line and branch coverage, chip | 90% each | 97.2%, 95.4% | `signoff run --only coverage` | `32c68e4` |
| Slice setup and hold, extracted, both modes and corners | no violation | setup +0.520 ns, hold +0.074 ns | slice sign-off, slack | `fd50f30` |
| Slice clock pin slew at typical | at most 150 ps | 35.8 ps | slice sign-off, clocks | `fd50f30` |
| core_clk skew in the slice | at most 0.6 ns | 0.235 ns at slow | slice sign-off, clocks | `fd50f30` |
| Slice electrical | no violation | none (worst capacitance 256.7 fF against 300; worst slew 0.577 ns against 0.595 at a track macro input) | slice sign-off, electrical | `fd50f30` |
| Slice DRC, LVS, antennas, IR drop | clean, IR at most 1.0% | clean; IR 0.091% | slice sign-off | `fd50f30` |
| Slice die area | at most 935,000 um2 | 927,006 um2 | slice sign-off, goals | `fd50f30` |
| Chip die area | at most 8,700,000 um2 | 8,690,127 um2 (2838.24 x 3061.80 um) | chip sign-off, goals | `e79f65a` |
| Chip global route | no overflow | 0 (the tree's route and the repair's route) | runs, Chip floorplan rebuild | `e79f65a` |
| Chip detailed route and antennas | no marker | 0 markers, 0 antenna violations; 2.91 m of wire | chip sign-off, routing and antenna | `e79f65a` |
| Chip setup, extracted, func, slow | no violation | -0.624 ns, 25 endpoints in receiver 0 | chip sign-off, slack | `e79f65a` |
| Chip hold, recovery and removal, both modes and corners | no violation | met; worst hold +0.004 ns | chip sign-off, slack | `e79f65a` |
| Chip clock pin slew at typical | at most 150 ps | 75.96 ps | chip sign-off, clocks | `e79f65a` |
| Chip electrical | no violation | slew on 10 pins, capacitance on 7 at slow (worst 376.8 fF against 300) | chip sign-off, electrical | `e79f65a` |
| Chip DRC | clean | 1 marker (NW.b1); density rules pass | chip sign-off, drc | `e79f65a` |
| Chip LVS | clean | clean (slices and kit cells as black boxes) | chip sign-off, lvs | `e79f65a` |
| Chip gate-level simulation | every case | 20 of 20 (ten cases, two starts) | chip sign-off, gatesim | `e79f65a` |
| Chip IR drop, static | at most 2% at the chip | VDD 1.698%, VSS 1.463% | chip sign-off, ir | `e79f65a` |
| Chip power at the workload, typical | reported | 269.2 mW | chip sign-off, power | `e79f65a` |
| Top utilization after scan, by the plan's definition | 50% | 49.30% | `make utilization` | `e79f65a` |
| Channels between slices | at most 40 um | 20.16 um and 18.90 um | `make channels` | `e79f65a` |

The probe of the new clock trees' layout after its routed repair and new
route (flow of `c5a1a17`, in a clean clone on an earlier slice build's
views; `signoff run signoff/trk_chip.toml -j 8 --out build/signoff/trk_chip.s8`,
not recorded):

| Target | Specification | Measured on the probe | Run | Commit |
|---|---|---|---|---|
| Chip setup, extracted, func, slow | no violation | -0.201 ns on 8 endpoints in receiver 0 (fail) | probe sign-off, slack | `c5a1a17` |
| Chip hold, both modes and corners | no violation | -0.010 ns at fast on 6 scan paths (fail) | probe sign-off, slack | `c5a1a17` |
| Chip DRC, LVS, routing, antennas | clean | clean (0 markers, no antenna violation, 2.45 m of wire) | probe sign-off | `c5a1a17` |
| Chip electrical | no violation | none at any corner | probe sign-off, electrical | `c5a1a17` |
| Chip clock pin slew at typical | at most 150 ps | 65.0 ps | probe sign-off, clocks | `c5a1a17` |
| Chip IR drop, static | at most 2% at the chip | VDD 1.687%, VSS 1.491% | probe sign-off, ir | `c5a1a17` |
| Chip power at the workload, typical | reported | 267.7 mW | probe sign-off, power | `c5a1a17` |
| Chip gate-level simulation | every case | 20 of 20 | probe sign-off, gatesim | `c5a1a17` |
| core_clk skew, own check | 0.6 ns a level, 0.8 ns chip-wide | top 0.707 ns (fail), chip 0.707 ns, each slice 0.256 ns at slow | `scripts/clock_checks.py` on the probe | `c5a1a17` |
| rx_clk insertion with the pad; lanes | at most 3.5 ns; no negative slack, spread at most 400 ps | at most 2.941 ns (link 3); every lane meets, spread at most 10 ps | `scripts/clock_checks.py` on the probe | `c5a1a17` |

The new clock trees and this stop's chip build on the signed-off slice's
views, each on the flow's estimates:

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| core_clk skew in the top, tx_clk_div counted | at most 0.6 ns | 0.492 ns after global route (estimate) | runs, Chip floorplan rebuild, Clock skew in the top | `4ff661e` |
| core_clk insertion, latest sink | at most 5.9 ns | 3.612 ns after global route (estimate) | as above | `4ff661e` |
| Chip global route on the signed-off slice's views | no overflow, no negative slack | 0 overflow; core_clk -0.141 ns at slow on 2 endpoints (fail), other clocks met; hold +0.012 ns at fast (stage judge) | `make chip-final` in a clean clone, global route | `57ec330` |

The project's own checks (`doc/checks.rst`), on the final layouts of both
levels with the sign-off runs' parasitics (`make own-checks`, at `f66f2ba`):

| Check | Limit | Measured | Result | Run | Commit |
|---|---|---|---|---|---|
| Scan shift, slice and chip | every chain shifts exactly | chip: 4 chains, 14,811 scan flops, every bit out after exactly its chain's length | pass | `make scan-checks` on the layout of `e79f65a` | `f66f2ba` |
| Per-lane table, 40 lanes (`doc/lanes.rst`) | no negative slack | every lane meets at both corners | pass | `make lane-table` on the layout of `e79f65a` | `f66f2ba` |
| rx clock-minus-data spread at the capture flops | at most 400 ps | at most 8 ps | pass | `make lane-table` on the layout of `e79f65a` | `f66f2ba` |
| rx_clk insertion with the pad | at most 3.5 ns | link 3 3.579 ns at slow; links 0 to 2 within | fail | `make lane-table` on the layout of `e79f65a` | `f66f2ba` |
| core_clk skew, divider left out | 0.6 ns a level, 0.8 ns chip-wide | top 2.054 ns, chip 2.075 ns, each slice 0.771 ns at slow | fail | `make clock-checks` on the layout of `e79f65a` | `f66f2ba` |
| Flat timing, both levels | no negative slack | setup at slow: rx_clk0 -0.624 ns, core_clk -0.053 ns, rx_clk3 -0.013 ns; hold met | fail | `make flat-timing` on the layout of `e79f65a` | `f66f2ba` |
| Static IR drop, both levels summed | at most 3% | VDD 1.818%, VSS 1.604% | pass | `make power-check` on the layout of `e79f65a` | `f66f2ba` |
| Current density | the LEFs' DC limits | worst 0.711 mA/um on chip Metal1 against 1 | pass | `make power-check` on the layout of `e79f65a` | `f66f2ba` |
| TopMetal2 spacing (TM2.bR) | no marker | none | pass | `make tm2-spacing` on the layout of `e79f65a` | `f66f2ba` |
| Utilization, channels | plan's figures | 49.30%; channels as planned, 8 cells in the column channel (trunk) | pass | `make utilization`, `make channels` on the layout of `e79f65a` | `f66f2ba` |

## What is closed and what is open

Closed:

* The specification, interfaces and review table (`doc/plan.rst`,
  `doc/interface.rst`, `doc/design_review.rst`), the integration notes
  (`doc/integration.rst`), the reference model and cases, the RTL of both
  levels, and self-checking benches with coverage and mutants above the bar.
* `trk_slice`: SIGNOFF PASS, recorded, on the layout that its flow at
  `fd50f30` builds in a fresh clone (runs, Slice rebuild, Weak drivers in
  the rounds). The kit's density rules are whole-die rules, so they are
  judged on the chip's GDS, which holds the slices and passes them; the
  slice carries its own fill on Metal1 to Metal5.
* The chip's floorplan rebuilt from the data flow, with a floorplan check in
  CI (`scripts/check_chip_floorplan.py`), the core clock and reset trunks,
  and global routes without overflow.
* The chip's tree stage: the reset synchronizer keeps its clock pin, the
  trunk's nets have names of their own (the final netlist simulates and
  every net is extracted), the divider's clock pin and the far clock leaves
  have buffers (clock pin slew 75.96 ps), and hold into tx_clk_div is
  repaired with the fast corner alone (runs, Chip floorplan rebuild, Tree
  stage fixes).
* A scripted repair of the routed chip on its extracted parasitics
  (`make chip-eco`, `flow/chip/eco.tcl`, `flow/chip/eco_place.tcl`), whose
  result is routed anew. Routing, LVS, antennas, gate-level simulation,
  clocks, IR drop and current density pass on the result.
* The chip's flow with the new trees, the tie cells at their macro pins, the
  reset synchronizer's own buffer and setup repaired at slow alone: a
  global route without overflow that meets every clock, a detailed route
  with 0 markers and no antenna violation, and after the routed repair and
  its new route a layout whose probe sign-off passes DRC, LVS, antennas,
  electrical, clocks, IR drop and gate-level simulation (slack still open,
  see Open).
* `make views` writes each level's hand-off views (netlist, SPEF per corner,
  SDC per mode, and the chip's LEF, Liberty and filled GDS) from the final
  databases, and `make views-check` reads them back. The per-lane table
  (`doc/lanes.rst`) and the pin orders (`doc/pin_order.rst`) are generated
  from the final databases.

Open (each miss has a row in `signoff/pending`):

* **Chip sign-off**: the recorded run (`e79f65a`) reads one DRC marker,
  setup -0.624 ns in receiver 0, and 10 slew and 7 capacitance misses. The
  probe of the new trees' layout after its routed repair and new route
  passes all but slack: setup -0.201 ns on 8 receiver 0 endpoints and hold
  -0.010 ns at fast on 6 scan paths, moved there by the new route after the
  repair had met them on its estimates. The repair's new margins and weak
  buffer resizing (`9fdd568`) have not been routed yet.
* **Chip on the signed-off slice's views**: its global route reads core_clk
  -0.141 ns on two endpoints (`stat_clear` into link 1's drop counter, which
  the placement now joins on one side of the array), and its detailed route
  was in its antenna round when this stop landed. A chip layout on those views has
  to be routed, repaired, routed anew and signed off, which takes about
  five hours from placement.
* **Routed repair**: the detailed router cannot continue from a saved
  database (it reads some of its wires at macro, pad and slice pins back as
  non-orthogonal, DRT-1010), so the repaired chip is routed anew (2 h 20
  min with its antenna rounds on the last run), and that new route moves
  the loads again. Keeping the unchanged nets' wires was tried twice and
  failed (runs, Chip floorplan rebuild, Routed repair without a new route,
  tried). The slice's rounds route the whole slice again too, and close
  with their margins and weak-driver rule.
* **Clock skew**: on the probe of the new trees' layout the own check
  reads 0.707 ns in the top at slow against 0.6 (the transmit registers on
  tx_clk_div, 3.462 ns, against the earliest receiver 3 register, 2.756
  ns), 0.707 ns chip-wide against 0.8 and 0.256 ns in each slice; every
  other item of that check passes there (runs, Chip floorplan rebuild, The
  new route after the routed repair, signed off as a probe).
* **Own checks on the recorded layout**: also rx_clk3 insertion (3.579 ns)
  and flat timing, which pass on the probe.
* No `make signoff` from a clean checkout, and no release 1.0.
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

## Building

The project needs the installed `signoff` command (the sign-off), OpenROAD
with OpenROAD-flow-scripts (`FLOW_HOME`), Yosys, Verilator, Icarus Verilog,
KLayout, Python 3 and the IHP SG13G2 kit under `PDK_ROOT`.

The test command is `make ci`, which `.ci/run` calls: both benches, their
coverage and mutants, the slice through global placement with its floorplan
check, early sign-off of both levels, the four-state reset check, the
slice's scan shift, and the chip's floorplan database against its array,
buffer and channel rules. Other targets:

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
| `make early` | `signoff run --early` at both levels |
| `make views`, `views-check` | each level's hand-off views into `build/views`, and their read-back check |
| `make signoff` | both levels to GDS, the sign-off of each (recorded), then `own-checks` |
| `make own-checks` | flat timing, clocks, the per-lane table, utilization, channels, power, TopMetal2 spacing, pin orders, scan shift |

Each flow stage reruns when the content of its inputs changes. `build/` holds
every generated file. The runs table and the records of each run are in
`runs/`.
