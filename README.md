# Horizon-TRK

Horizon-TRK is a per-pixel Kalman range tracker for an automotive SPAD lidar,
on its own die in IHP SG13G2 with a 137.5 MHz core clock. It takes photon
events from four source-synchronous sensor links (8 lanes and a forwarded
100 MHz clock each), keeps a depth and velocity track for each of 1,024
macro-pixels, and sends depth, velocity and confidence to the host every 32 or
more shots. The die is `trk_chip`: pad ring, link receivers, configuration,
four snapshot SRAMs and the host transmitter, around four copies of the
hardened slice `trk_slice` (256 pixels, three SRAMs each).

<img src="doc/images/trk_slice_place.png" width="320" alt="trk_slice after detailed placement">

`trk_slice` after detailed placement (0.95 x 0.97 mm): bank 0 on top, the
track-state SRAM in the middle, bank 1 mirrored at the bottom. Red is the
update pipeline, blue the two event datapaths, purple the parameters, green
the event port, grey the rest.

## Targets and results

FIGURE values come from the sign-off command's bench runs, timing from the
flow's own reports before the clock tree. Source of every figure below:
commit `8c55097`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Slice pass length, marker accepted to last write | at most 530 cycles | 526 | `signoff run signoff/trk_slice.toml --only bench` |
| Slice event rate, back-to-back events | at least 500 per 1,000 cycles | 500.6 | same, run `saturation` |
| Chip events accumulated per link, 21 M/s offered | at least 20 per us | 21.00 | `signoff run signoff/trk_chip.toml --only bench`, run `workload` |
| Chip pass length from the marker's last byte at the pins | at most 540 cycles | 536 | same, run `workload` |
| Mutants caught, slice | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | `make mutants-trk_slice` |
| Mutants caught, chip | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | `make mutants-trk_chip` |
| Line and branch coverage, slice | 90% each | 98.9%, 99.0% | `make coverage-trk_slice` |
| Line and branch coverage, chip | 90% each | 97.2%, 95.1% (the slice's two reciprocal tables excluded, covered by the slice bench) | `make coverage-trk_chip` |
| Slice placed setup slack, slow corner, core_clk | no worse than -0.36 ns | +0.426 ns (WNS), TNS 0 | `make slice-place` |
| Chip placed setup slack, slow corner, core_clk | no worse than -0.36 ns | -0.295 ns (WNS) | `make chip-place chip-place-judge` |
| Chip placed port slack, slow corner | positive | rx_data +1.765 ns; tx_data -0.636 ns against an ideal tx_clk, before its 4.7 ns of register and pad count | same |
| Slice utilization | 52% | 51.95% | `make slice-place`, `scripts/check_floorplan.py` |
| Top utilization | 50% | 50.2% | `make chip-floorplan` |
| Slice size | about 15,000 cells | 19,644 standard cells at synthesis | `make slice-synth` |
| Top's own size | about 17,000 cells | 15,370 at `EVENT_FIFO_DEPTH` 8 | runs: Event FIFO depth |
| Early sign-off (constraints) | SIGNOFF PARTIAL, no failure | PARTIAL at both levels | `make early` |

Not measured yet: clock insertion and skew, the per-lane receive and transmit
table, routed timing, IR drop, DRC and LVS. The runs table and the records of
each run are in `runs/`.

## What is closed and what is open

Closed:

* The specification (`doc/plan.rst`), the interfaces (`doc/interface.rst`)
  and the review table (`doc/design_review.rst`).
* A bit-exact reference model and generated cases (`model/`, `tests/cases/`).
* The RTL of both levels at full size, lint-clean.
* Self-checking benches of both levels: 10 runs each, all passing, and
  mutants caught above the bar at both levels.
* Constraints of both modes at both levels, passing early sign-off.
* Both levels placed on their designed floorplans within the timing bound,
  with scan flops and clock gates.

Open:

* tx_data port slack with the forwarded clock propagated, after the tree.
* The slice back end: the clock tree (+0.321 ns setup, hold met at both
  corners) and global route (+0.141 ns, no overflow) are done, and detailed
  routing reached 0 markers once; fill, GDS, views and the full sign-off of
  the slice have not run to the end. Slow-corner clock skew at global route
  is 0.66 ns against 0.6 ns.
* The chip from the clock tree on, its four scan chains, and the remaining
  own checks (flat timing, per-lane table, insertion and skew, IR drop and
  current density, TopMetal2 spacing).

## Building

The project needs the installed `signoff` command (the sign-off), OpenROAD
with OpenROAD-flow-scripts (`FLOW_HOME`), Yosys, Verilator, Python 3 and the
IHP SG13G2 kit under `PDK_ROOT`.

The test command is `make ci`, which `.ci/run` calls: both benches, their
coverage and mutants, the slice through global placement with its floorplan check, and
early sign-off of both levels. Other targets:

| Target | Does |
|---|---|
| `make cases` | regenerates `tests/cases/` from the model |
| `make bench` | `signoff run --only lock,design,bench` at both levels |
| `make mutants` | the mutants check at both levels |
| `make slice-synth`, `slice-floorplan`, `slice-place` | the slice flow by stage |
| `make chip-synth`, `chip-floorplan`, `chip-place` | the chip flow by stage |
| `make early` | `signoff run --early` at both levels |

Each flow stage reruns when the content of its inputs changes. `build/` holds
every generated file.
