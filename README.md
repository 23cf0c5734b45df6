# Horizon-TRK

Horizon-TRK is a per-pixel Kalman range tracker for an automotive SPAD lidar,
on its own die in IHP SG13G2 with a 137.5 MHz core clock. It takes photon
events from four source-synchronous sensor links (8 lanes and a forwarded
100 MHz clock each), keeps a depth and velocity track for each of 1,024
macro-pixels, and sends depth, velocity and confidence to the host every 32 or
more shots. The die is `trk_chip`: pad ring, link receivers, configuration,
four snapshot SRAMs and the host transmitter, around four copies of the
hardened slice `trk_slice` (256 pixels, three SRAMs each).

<img src="doc/images/trk_chip_routed.png" width="320" alt="trk_chip from its filled GDS">

`trk_chip` from its filled GDS (2.78 x 3.10 mm): the pad ring, the four
slices in a 2 x 2 array, the four snapshot SRAMs in the south-east, the link
receivers in the west and north strips. The routed slice alone is in
`doc/images/trk_slice_routed.png`.

## Targets and results

The first full pass took both levels from placement to GDS and through a
whole sign-off run, with misses. The RTL is frozen at `8c55097`. The figures
come from the runs named in the table, made with the flow and configuration of
commit `cac4e1b`, except that the chip's layout was built with the SDC of
`7bf13d8` (a 10 ns rst_n bound, now 7 ns; runs, Chip scan, clock trees and
routing). Sign-off figures are from `make signoff-slice` and `make
signoff-chip`, also in `runs/signoff.csv`. Sign-off verdicts: slice SIGNOFF
FAIL (26 passed; slack, clocks, electrical failed, run before their rows were
listed), chip SIGNOFF OPEN (18 passed; every failure on the pending list).
Every miss has a row in `signoff/pending`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Slice pass length, marker accepted to last write | at most 530 cycles | 526 | slice sign-off, bench |
| Slice event rate, back-to-back events | at least 500 per 1,000 cycles | 500.6 | slice sign-off, bench |
| Chip events accumulated per link, 21 M/s offered | at least 20 per us | 21.00 | chip sign-off, bench |
| Chip pass length from the marker's last byte at the pins | at most 540 cycles | 536 | chip sign-off, bench |
| Mutants caught, slice | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | slice sign-off, mutants |
| Mutants caught, chip | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | chip sign-off, mutants |
| Line and branch coverage, slice | 90% each | 98.9%, 99.0% | slice sign-off, coverage |
| Line and branch coverage, chip | 90% each | 97.2%, 95.1% (the slice's two reciprocal tables excluded, covered by the slice bench) | chip sign-off, coverage |
| Slice setup and hold, extracted, both modes and corners | no violation | setup -0.178 ns on 4 of 5,529 endpoints; hold +0.064 ns | slice sign-off, slack |
| Slice clock skew, slow corner | at most 0.6 ns | 0.514 ns (latency 1.245 to 1.759 ns) | `make slice-final`, final report |
| Slice DRC, LVS, antennas, IR drop | clean, IR at most 1.0% | clean, clean, clean, VDD 0.139% and VSS 0.187% | slice sign-off |
| Slice electrical and clock slew | no violation | slew on 11 pins, capacitance on 13, clock pin slew 239.88 ps at typ (limit 150) | slice sign-off |
| Chip setup and hold | no violation | register paths: setup -2.851 ns on 255 of 8,438 endpoints, hold -0.593 ns; the reset and scan pins: -2.979 ns (scan_out output setup), -2.578 ns (rst_n removal); flat timing of both levels -2.080 ns (`make flat-timing`) | chip sign-off, slack |
| Chip global route | no overflow | overflow 20,540 (Metal2 to TopMetal2) | `make chip-grt` |
| Chip DRC, LVS | clean | DRC 28 of 31 rules fail, LVS 910 shorts, both from the unfinished route | chip sign-off |
| Utilization after scan, by the plan's definition | slice 52%, top 50% | 51.95%, 50.28% | `scripts/utilization.py` |
| Channels between slices | at most 40 um | 39.84 um and 37.80 um | `scripts/channels.py` |
| Slice size | about 15,000 cells | 19,644 standard cells at synthesis | slice sign-off, size |
| Top's own size | about 17,000 cells | 15,370 at `EVENT_FIFO_DEPTH` 8 | runs: Event FIFO depth |

The slice's standard-cell area is 327,817 um2 after scan replacement
(51.95% of its free core, die 954.24 x 971.46 um) and 385,241 um2 routed. The
top's is 411,992 um2 after scan replacement (50.28%, die 2783.04 x
3095.82 um) and 506,707 um2 routed.

The project's own checks on the final databases (`make own-checks`,
`doc/checks.rst`):

| Check | Limit | Measured | Result |
|---|---|---|---|
| Scan shift, slice and chip | every chain shifts exactly | slice 1 chain of 2,649 flops; chip 4 chains, 14,584 flops, 1 lockup latch each | pass |
| Four-state reset | no control output unknown | 10 outputs known 4 cycles after release | pass |
| rx clock-minus-data spread at the capture flops | at most 400 ps | 4 to 16 ps | pass |
| rx_clk insertion with the pad | at most 3.5 ns | 1.843 to 2.876 ns at slow | pass |
| core_clk insertion with the pad | at most 5.9 ns | 4.723 ns at slow | pass |
| core_clk skew | 0.6 ns a level, 0.8 ns chip-wide | slices 0.409 ns; top and chip 4.039 ns at slow | fail |
| Per-lane table, 40 lanes | no negative slack | 19 lane hold misses, worst rx_data3[0] -0.097 ns | fail |
| Flat timing, both levels | no negative slack | core_clk setup -2.080 ns at slow, hold -0.127 ns at fast | fail |
| Static IR drop, both levels summed | at most 3% | VDD 2.014%, VSS 1.688% | pass |
| Current density | the LEF's DC limits | 4 chip VDD Metal1 segments at up to 1.258 mA/um (1 mA/um) | fail |
| TopMetal2 spacing (TM2.bR) | no marker | none on the filled chip GDS and the slice GDS | pass |
| Clock pin slew | where the SDC limits it | no SDC sets a clock slew limit | N/A |
| Utilization, channels | 52% and 50%; at most 40 um | 51.95% and 50.28%; 39.84 and 37.80 um | pass |

## What is closed and what is open

Closed:

* The specification (`doc/plan.rst`), the interfaces (`doc/interface.rst`)
  and the review table (`doc/design_review.rst`).
* A bit-exact reference model and generated cases (`model/`, `tests/cases/`).
* The RTL of both levels at full size, frozen at `8c55097`.
* Self-checking benches of both levels, coverage and mutants above the bar.
* The slice from RTL to GDS: routed with no marker and no antenna violation,
  DRC and LVS clean at sign-off, views written one corner a session.
* Four scan chains at the chip with lockup latches, and the chip taken to a
  GDS and a whole sign-off run.
* The project's own checks, run by `make own-checks` (`doc/checks.rst`).

Open (each sign-off miss has a row in `signoff/pending`):

* **Chip floorplan does not route.** The slices block Metal1 to Metal5, and
  the middle channel between them carries about 300 nets (slices 0 and 1's
  snapshot outputs, slices 2 and 3's inputs) against about 175 vertical
  tracks. The global route overflows by 20,540 with TopMetal1 and TopMetal2
  open, and the detailed route stops after one pass with its markers. The
  next floorplan must give those nets room: snapshot buffers beside their
  slices, slices 2 and 3 mirrored toward the east strip, or a layer kept free
  over the slices. Record: runs, Chip scan, clock trees and routing.
* **Chip timing** after the global route without its repairs, the top's
  core_clk skew, and the reset and scan pins, whose budgets the SDC now sets
  at the pin edge (the lock refuses a mean-arrival reference): against about
  3.4 ns of core_clk insertion their removal, hold and output setup miss by up
  to 2.98 ns (`--only` run in runs, Chip scan, clock trees and routing).
* **Slice setup, slew, capacitance and clock slew** at sign-off. The routed
  ECO (`make slice-eco`) clears them in its own timing but its detailed route
  did not converge (runs, Slice ECO).
* **Chip gate-level simulation** stops at 4 ns of every run on the slice's
  assertion `bank1_exclusive` (`trk_bank_ctrl.sv`), from seed 1 and from an
  all-ones power-up. The slice's own gate-level runs pass. Not diagnosed yet.
* The four chains rewire each slice's `scan_in`, which the sign-off's equiv
  and rtl checks report as a differing macro input.
* Pass telemetry leaves out the time an entry waits in the link FIFO, and the
  FIFO full flag is not used at chip level.
* The slice's `scan_mode` port is read by nothing inside the slice; its RTL
  comment says it is used once the chain is stitched, which is not so.
* Stricter antenna checks across the slice edge (an abstract has no antenna
  values) are not run.

## Building

The project needs the installed `signoff` command (the sign-off), OpenROAD
with OpenROAD-flow-scripts (`FLOW_HOME`), Yosys, Verilator, Icarus Verilog,
KLayout, Python 3 and the IHP SG13G2 kit under `PDK_ROOT`.

The test command is `make ci`, which `.ci/run` calls: both benches, their
coverage and mutants, the slice through global placement with its floorplan
check, early sign-off of both levels, the four-state reset check and the
slice's scan shift. Other targets:

| Target | Does |
|---|---|
| `make cases` | regenerates `tests/cases/` from the model |
| `make bench`, `coverage`, `mutants` | those sign-off checks at both levels |
| `make slice-place`, `slice-cts`, `slice-route`, `slice-final`, `slice-views` | the slice flow by stage, and its LEF, Liberty and GDS in `build/views/trk_slice` |
| `make chip-place`, `chip-cts`, `chip-grt`, `chip-route`, `chip-final`, `chip-fill` | the chip flow by stage, and the filled GDS |
| `make early` | `signoff run --early` at both levels |
| `make signoff` | both levels to GDS, the sign-off of each (recorded), then `own-checks` |
| `make own-checks` | flat timing, lanes and clocks, utilization, channels, power, TopMetal2 spacing, scan shift |

Each flow stage reruns when the content of its inputs changes. `build/` holds
every generated file. The runs table and the records of each run are in
`runs/`.
