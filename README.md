# Horizon-TRK

Horizon-TRK is a per-pixel Kalman range tracker for an automotive SPAD lidar,
on its own die in IHP SG13G2 with a 137.5 MHz core clock. It takes photon
events from four source-synchronous sensor links (8 lanes and a forwarded
100 MHz clock each), keeps a depth and velocity track for each of 1,024
macro-pixels, and sends depth, velocity and confidence to the host every 32 or
more shots. The die is `trk_chip`: pad ring, link receivers, configuration,
four snapshot SRAMs and the host transmitter, around four copies of the
hardened slice `trk_slice` (256 pixels, three SRAMs each).

<img src="doc/images/trk_chip_grt.png" width="320" alt="trk_chip at global route">

`trk_chip` at global route (2.84 x 3.06 mm): the slices in a 2 x 2 array,
mirrored so that each faces its outer strip, the snapshot SRAMs beside their
slices' snapshot pins, and the top's cells coloured by unit in the strips
around the array. Overflowing gcells of the global route are white. The
routed slice is in `doc/images/trk_slice_routed.png`.

## Status

The chip's floorplan has been rebuilt from the data flow (doc/plan.rst,
Floorplan), and the slice hardened again with every signal pin on its west
edge. The slice has a new layout, a routed ECO and a recorded sign-off run:
SIGNOFF FAIL, 25 passed. Its drc fails on density, which the slice alone
cannot meet, and electrical is open on one pin. Its slack and clocks checks
passed but were reported failed, because their pending rows from the first
pass no longer covered a miss; the rows are now removed. The chip's new
floorplan has been taken through placement, its clock and reset trunks and a
global route that still overflows, so it has no new layout, and its last
recorded sign-off is that of the first pass. Nothing is signed off. The RTL
was frozen at `8c55097`; the changes since then each name their reason
(scan_out gated, the snapshot read pipeline and its shared pair registers).

Figures come from the runs named in the tables, each made with the flow,
RTL and configuration of the commit given beside it; later commits change
only the documents. The slice's sign-off
figures are from `make signoff-slice`, also in `runs/signoff.csv`; the chip's
are from the global-route runs in runs, Chip floorplan rebuild.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Slice pass length, marker accepted to last write | at most 530 cycles | 526 | slice sign-off, bench | `14e68f1` |
| Slice event rate, back-to-back events | at least 500 per 1,000 cycles | 500.6 | slice sign-off, bench | `14e68f1` |
| Chip events accumulated per link, 21 M/s offered | at least 20 per us | 21.00 | `make bench-trk_chip` | `8a3bfa8` |
| Chip pass length from the marker's last byte at the pins | at most 540 cycles | 536 | `make bench-trk_chip` | `8a3bfa8` |
| Mutants caught, slice | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | slice sign-off, mutants | `14e68f1` |
| Mutants caught, chip | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 (first pass) | chip sign-off, mutants | `e7ec828` |
| Line and branch coverage, slice | 90% each | 98.9%, 99.0% | slice sign-off, coverage | `14e68f1` |
| Line and branch coverage, chip | 90% each | 97.2%, 95.2% | `signoff run --only coverage` | `883bd2d` |
| Slice setup and hold, extracted, both modes and corners | no violation | setup +0.011 ns, hold +0.054 ns | slice sign-off, slack | `14e68f1` |
| Slice clock pin slew at typical | at most 150 ps | 69.6 ps | slice sign-off, clocks | `14e68f1` |
| Slice electrical | no violation | capacitance on 1 pin (302.3 fF against 300), no slew miss | slice sign-off | `14e68f1` |
| Slice DRC, LVS, antennas, IR drop | clean, IR at most 1.0% | DRC clean but for 8 density markers (whole-die minimums, Metal2 windows); LVS and antennas clean; IR 0.137% | slice sign-off | `14e68f1` |
| Slice die area | at most 935,000 um2 | 927,006 um2 | slice sign-off | `14e68f1` |
| Chip die area | at most 8,700,000 um2 | 8,690,127 um2 (2838.24 x 3061.80 um) | chip floorplan | `1ccdb46` |
| Chip global route | no overflow | 1,602 (TopMetal2 1,252, Metal5 255), mostly in the east pad cells where the east strip runs out of tracks | runs, Chip floorplan rebuild | `1ccdb46` |
| Chip timing on the tree, func, slow | no violation | core_clk -4.282 ns, tx_clk_div -2.585 ns, TNS -53.33 ns; hold met at both corners. An earlier run with overflow 4,011 read -0.512 ns, TNS -6.80 ns | runs, Chip floorplan rebuild | `1ccdb46` |
| Chip DRC, LVS | clean | no layout of the revised floorplan yet | none | |
| Top utilization after scan, by the plan's definition | 50% | 48.82% | `scripts/utilization.py` | `1ccdb46` |
| Channels between slices | at most 40 um | 20.16 um and 18.90 um | `scripts/check_chip_floorplan.py` | `1ccdb46` |
| Top's strips after placement | sized from their contents | west 58.6%, east 57.8%, south 53.3%, north 54.0% | runs, Chip floorplan rebuild | `1ccdb46` |

The project's own checks were rewritten for this pass (`doc/checks.rst`, at
`cfa031e`) and run on the first pass's databases (layouts of `e7ec828`), since
the chip has no new final one:

| Check | Limit | Measured | Result |
|---|---|---|---|
| Scan shift, slice and chip | every chain shifts exactly | slice 1 chain of 2,649 flops; chip 4 chains (first pass) | pass |
| rx clock-minus-data spread at the capture flops | at most 400 ps | 4 to 18 ps | pass |
| rx_clk insertion with the pad | at most 3.5 ns | up to 3.028 ns at slow | pass |
| core_clk insertion | at most 5.9 ns | up to 4.888 ns at slow (the tx_clk flop) | pass |
| core_clk skew, divider left out | 0.6 ns a level, 0.8 ns chip-wide | slices 0.409 ns; top and chip 2.788 ns at slow | fail |
| Per-lane table, 40 lanes | no negative slack | 16 lane hold misses at slow, worst tx_data -0.225 ns | fail |
| Flat timing, both levels | no negative slack | core_clk setup -2.853 ns at slow in func | fail |
| Static IR drop, both levels summed | at most 3% | VDD 2.014%, VSS 1.688% (first pass) | pass |
| Current density | the LEF's DC limits | 4 chip VDD Metal1 segments at up to 1.258 mA/um (first pass) | fail |
| TopMetal2 spacing (TM2.bR) | no marker | none (first pass) | pass |

## What is closed and what is open

Closed:

* The specification, interfaces and review table (`doc/plan.rst`,
  `doc/interface.rst`, `doc/design_review.rst`), the reference model and
  cases, the RTL of both levels, and self-checking benches with coverage and
  mutants above the bar.
* The slice rebuilt for the mirrored array: every signal pin on its west
  edge, read registers at the macro pins, the clock tree moved to its sinks,
  the flow's parasitics at sign-off's scale, setup and clock slew met at
  sign-off, and a routed ECO that converged (runs, Slice rebuild).
* The chip's floorplan rebuilt: mirrored slices, buffers beside their
  slices' snapshot pins, 20 um channels closed to signals, the strips sized
  from their contents within the die-area goal, and a floorplan check in CI
  (`scripts/check_chip_floorplan.py`, seen to fail on a slice turned R0).
* The core clock and reset trunks, built by script up the column channel to
  a tap in each strip (`flow/chip/clock_tree.tcl`).
* The reset and scan pins' constraints: rst_n bounded at every synchronizer
  and held high in shift, scan pins timed in shift only, scan_out held low
  behind scan_mode, the rx capture flops listed as offset registers.
* The chip's 4 ns gate-level stop: the testbench released the slices on the
  reset synchronizer's power-up state. It now resets through the scan bypass.

Open (each sign-off miss has a row in `signoff/pending`):

* **Chip global route.** 1,602 overflow, mostly inside the east pad cells,
  where the router takes the layers it lacks in the east strip (with the pad
  rows closed, the overflow sat in the strip). Next: the byte-stream read
  bus that the plan allows. No detailed route, DRC, LVS, antenna or
  electrical result exists for the new floorplan.
* **Chip timing.** On the tree of the last run: core_clk -4.282 ns at slow,
  tx_clk_div -2.585 ns, TNS -53.33 ns, hold met. The worst register path is
  a link's status counter whose logic the placer left over the slices and
  which was then split across the array (an earlier run read -0.512 ns with
  more overflow). Next: fences per receiver.
* **Slice.** Density: the global minimums (35% on Metal1 to Metal3, 25% on
  the top metals) are whole-die rules that the slice alone misses, and
  Metal2 misses 25% in three 800 um windows, since the fill keeps Metal2
  0.6 um from Metal2 where the rule allows 0.42. One pin's capacitance,
  302.3 fF against 300. The own checks still read the base slice database,
  not the ECO's.
* **Chip gate-level simulation.** The final netlist's reset_chip run stops in
  its scan shift window on the slice assertion `no_overflow`, since a shift
  drives scan data into a slice's event port while its reset is released.
  Disabling the slices' assertions in scan mode would end it, but that is a
  change to the assertions, so it is left open.
* **Own checks.** core_clk skew, lane hold and flat timing fail on the first
  pass's layouts; the current-density miss near the south-west slice is
  unmeasured on the new grid.
* Listed weaknesses, kept with their reasons:
  * Pass telemetry leaves out the time an entry waits in the link FIFO. The
    pass length counts from the receiver's capture with the crossing's
    latency as a fixed offset, which holds while no marker waits, as in
    normal running (doc/plan.rst, Sizes and margins).
  * The link FIFO's full flag is not used at chip level. The slice drains
    events at 68.75 M/s against at most 25 M words/s from a link, so the
    FIFO does not fill at the specified rates, and an overflow would drop
    words without a count.
  * The stricter antenna check across the slice edge (an abstract has no
    antenna values) is not run, since the chip has no new layout for it.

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
| `make chip-place`, `chip-cts`, `chip-grt`, `chip-route`, `chip-final`, `chip-fill` | the chip flow by stage, and the filled GDS |
| `make chip-floorplan-check`, `chip-place-check` | the chip's floorplan, and with the placed database its channels' cells |
| `make chip-place-image`, `chip-grt-image` | the placement picture, and the global route's with its overflow |
| `make early` | `signoff run --early` at both levels |
| `make signoff` | both levels to GDS, the sign-off of each (recorded), then `own-checks` |
| `make own-checks` | flat timing, clocks, the per-lane table, utilization, channels, power, TopMetal2 spacing, pin orders, scan shift |

Each flow stage reruns when the content of its inputs changes. `build/` holds
every generated file. The runs table and the records of each run are in
`runs/`.
