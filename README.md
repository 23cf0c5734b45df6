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
around the array. The global route has no overflowing gcell, which would be
drawn white. The routed chip, from its final database, is in
`doc/images/trk_chip_routed.png`, and the routed slice in
`doc/images/trk_slice_routed.png`.

## Status

`trk_slice` is signed off: `make signoff-slice` on its routed layout gives
SIGNOFF PASS (29 passed), recorded in `runs/signoff.csv` at `f155648`.
`trk_chip` is not. Its rebuilt floorplan now reaches a global route without
overflow and a detailed route without markers or antenna violations. An
unrecorded sign-off run of that layout, stopped before its drc, lvs and
routing checks ended, found a reset synchronizer flop whose clock pin the
clock-tree stage leaves unconnected, a name clash that keeps the final
netlist from simulating, eight trunk nets read as partly extracted, setup
-0.901 ns inside receiver 0, and no post-route repair of slew and
capacitance. The chip's last recorded sign-off is still the first pass's.
The RTL was frozen at `8c55097`; each change since then names its reason in
its commit and in doc/plan.rst, RTL freeze.

Figures come from the runs named in the tables, each made with the flow,
RTL and configuration of the commit given beside it. The chip's are from the
runs in runs, Chip floorplan rebuild.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Slice pass length, marker accepted to last write | at most 530 cycles | 526 | slice sign-off, bench | `f155648` |
| Slice event rate, back-to-back events | at least 500 per 1,000 cycles | 500.6 | slice sign-off, bench | `f155648` |
| Chip events accumulated per link, 21 M/s offered | at least 20 per us | 21.00 | `make bench-trk_chip` | `32c68e4` |
| Chip pass length from the marker's last byte at the pins | at most 540 cycles | 536 | `make bench-trk_chip` | `32c68e4` |
| Mutants caught, slice | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | slice sign-off, mutants | `14e68f1` |
| Mutants caught, chip | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | `signoff run --only mutants` | `32c68e4` |
| Line and branch coverage, slice | 90% each | 98.9%, 99.0% | slice sign-off, coverage | `14e68f1` |
| Line and branch coverage, chip | 90% each | 97.2%, 95.4% | `signoff run --only coverage` | `32c68e4` |
| Slice setup and hold, extracted, both modes and corners | no violation | setup +0.140 ns, hold +0.054 ns | slice sign-off, slack | `f155648` |
| Slice clock pin slew at typical | at most 150 ps | 69.6 ps | slice sign-off, clocks | `f155648` |
| Slice electrical | no violation | none (worst capacitance 276.1 fF against 300) | slice sign-off | `f155648` |
| Slice DRC, LVS, antennas, IR drop | clean, IR at most 1.0% | clean; IR 0.137% | slice sign-off | `f155648` |
| Slice die area | at most 935,000 um2 | 927,006 um2 | slice sign-off | `f155648` |
| Chip die area | at most 8,700,000 um2 | 8,690,127 um2 (2838.24 x 3061.80 um) | chip floorplan | `1ccdb46` |
| Chip global route | no overflow | 0, with 15%, 5% and 0% of Metal2, Metal3 and the layers above held back; 3.42 m of wire | runs, Chip floorplan rebuild | `2071c07` |
| Chip timing on the tree, func, slow | no violation | core_clk -0.090 ns, tx_clk_div -0.528 ns, TNS -1.07 ns; fast corner met; hold met at both | runs, Chip floorplan rebuild | `2071c07` |
| Chip timing at global route, after its repairs, func | no violation | slow: core_clk +0.028 ns, tx_clk_div +0.224 ns, TNS 0; fast: hold -0.040 ns (rx_clk2), -0.018 ns (core_clk), TNS -0.06 ns | runs, Chip floorplan rebuild | `2071c07` |
| Chip detailed route | no marker | 0 markers, 0 antenna violations, after five routes and four antenna repairs (250 diodes), 2.94 m of wire | runs, Chip floorplan rebuild | `c071e14` |
| Chip setup and hold, routed, sign-off | no violation | setup -0.901 ns at slow (func), recovery -0.235 ns; hold met (unrecorded run, trunk nets partly extracted) | runs, Chip floorplan rebuild | `c071e14` |
| Chip clock pin slew at typical | at most 150 ps | 556.4 ps at the host divider, 33 pins over (unrecorded run) | runs, Chip floorplan rebuild | `c071e14` |
| Chip electrical, routed | no violation | slew on 39 pins and capacitance on 22 at slow, worst 485 fF against 300 (unrecorded run, no post-route repair) | runs, Chip floorplan rebuild | `c071e14` |
| Chip antennas, routed | no violation | none (unrecorded run; the stricter check across the slice edge not run) | runs, Chip floorplan rebuild | `c071e14` |
| Chip DRC, LVS | clean | not run on the routed revised floorplan | none | |
| Top utilization after scan, by the plan's definition | 50% | 49.30% | `scripts/utilization.py` | `2071c07` |
| Channels between slices | at most 40 um | 20.16 um and 18.90 um | `scripts/check_chip_floorplan.py` | `1ccdb46` |
| Top's strips after placement | sized from their contents | west 60.4%, east 58.3%, south 50.7%, north 54.1% | runs, Chip floorplan rebuild | `2071c07` |

The project's own checks (`doc/checks.rst`) last ran on the first pass's
databases (layouts of `e7ec828`), since the chip has no new final one:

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
  `doc/interface.rst`, `doc/design_review.rst`), the integration notes
  (`doc/integration.rst`), the reference model and cases, the RTL of both
  levels, and self-checking benches with coverage and mutants above the bar.
* `trk_slice`: SIGNOFF PASS on its routed layout (runs, Slice rebuild). The
  kit's density rules are whole-die rules, so they are judged on the chip's
  GDS, which holds the slices; the slice carries its own fill on Metal1 to
  Metal5 for it and leaves the top metals to the chip's grid and routes. On
  the slice alone the whole-die minimums miss (Metal1 34.79%, Metal2 30.91%,
  Metal3 31.70% against 35%, TopMetal1 8.70% and TopMetal2 0% against 25%)
  and no 800 um window does.
* The chip's floorplan rebuilt from the data flow, with a floorplan check in
  CI (`scripts/check_chip_floorplan.py`), the core clock and reset trunks,
  and a global route without overflow. The snapshot reads reach the host as
  a byte stream from beside each pair of buffers, the host's status copy has
  two divided periods to tx_data (asserted in the RTL), and the cells that
  the placer leaves over the array leave it in connected groups.
* The chip's gate-level stops: the 4 ns stop (the bench released the slices
  on the reset synchronizer's power-up state) and the stop in the shift
  window of the final netlist (runs, Chip gate-level simulation).
* `make views` writes each level's hand-off views (netlist, SPEF per corner,
  SDC per mode, and the chip's LEF and Liberty) and `make views-check` reads
  them back.

Open (each sign-off miss has a row in `signoff/pending`):

* **Chip sign-off.** Found on the routed layout by the unrecorded run:
  `u_reset_sync.meta` has no clock from the clock-tree stage on; the trunk
  script names an instance and a net `core_clk_arm_east`, so the final
  netlist does not build for simulation; eight trunk nets read as partly
  extracted; setup misses by 0.901 ns at slow and recovery by 0.235 ns; the
  divider on the pad net sees 556.4 ps of clock slew; 39 slew and 22
  capacitance misses wait for a post-route repair. DRC and LVS were not run
  on it, and neither were the hand-off views. The flow's own mode also times
  tx_data from host registers clocked by core_clk through the clock mux, a
  pairing that neither sign-off mode has, and its repair at global route
  spent its iterations there (-1.169 ns); the SDC's flow branch should cut
  that setup path.
* **Own checks.** core_clk skew, lane hold and flat timing fail on the first
  pass's layouts, and the current-density miss near the south-west slice is
  unmeasured on the new grid.
* **Per-lane table and pin orders** are generated by `scripts/lane_table.py`
  and `scripts/pin_order.py` from final databases, which the chip does not
  have yet.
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
| `make slice-eco`, `slice-eco-views` | the slice's scripted ECO rounds on its routed layout, and the views of the last round, which sign-off reads |
| `make chip-place`, `chip-cts`, `chip-grt`, `chip-route`, `chip-final`, `chip-fill` | the chip flow by stage, and the filled GDS |
| `make chip-floorplan-check`, `chip-place-check` | the chip's floorplan, and with the placed database its channels' cells |
| `make chip-place-image`, `chip-grt-image` | the placement picture, and the global route's with its overflow |
| `make early` | `signoff run --early` at both levels |
| `make views`, `views-check` | each level's hand-off views into `build/views`, and their read-back check |
| `make signoff` | both levels to GDS, the sign-off of each (recorded), then `own-checks` |
| `make own-checks` | flat timing, clocks, the per-lane table, utilization, channels, power, TopMetal2 spacing, pin orders, scan shift |

Each flow stage reruns when the content of its inputs changes. `build/` holds
every generated file. The runs table and the records of each run are in
`runs/`.
