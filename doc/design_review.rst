Horizon-TRK design review
=========================

The plan was reviewed against the requirements by working concrete cases
through it. Each finding below gives the failing case, its severity, the fix
that the specification now carries, and the test or run that covers it. Test
names are the bench runs (``slice:NAME`` for ``trk_slice_tb +test=NAME``,
``chip:NAME`` for ``trk_chip_tb``) and the flow or sign-off runs.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 20

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - Holding evt_ready low while a pass writes its gates makes shot n+1's
       events (from about cycle 11 after marker n) meet a 16-entry FIFO for
       520 cycles, and about 60 events a shot are lost.
     - No event hold-off. Shot n+1 goes to the other bank. Only the next
       marker waits, in a one-entry holding register.
     - chip:workload (link_events_per_us), slice:backpressure (two markers
       11 cycles apart)
   * - R2
     - high
     - The SRAMs power up random. The first event reads an unwritten bank
       word, the first pass reads random state, and gate simulation from
       random starts cannot match the model.
     - A clear sweep of all three macros after every reset release, with
       evt_ready low. Snapshot buffers start stale. Receivers hold back events
       and markers until the first shot start after all slices are ready.
     - slice:reset, chip:reset_chip (random start); sign-off gatesim at both
       levels in the release 1.0 sign-off (make signoff at 2ffe8ff): the
       bench passes on the synthesised and final netlists from three random
       starts and from all ones
   * - R3
     - high
     - A pixel acquires at pass 100 while the other bank still holds search
       bins for shot 101, which pass 101 would decode as a count and sum.
     - A format bit in every bank word. A mode and format mismatch gives a
       predict-only update that is not a miss.
     - slice:track (acquisition and revert in consecutive shots)
   * - R4
     - high
     - A multi-word configuration reaches slices at different phases of their
       passes and is applied half old, half new, at different shots.
     - Packets carry a CRC, are staged and committed as one set with a shot
       number. Slices load sets by shot number at pass start.
     - slice:config, chip:config_phase
   * - R5
     - high
     - A stopped rx_clk or a disabled link leaves slice 2 without markers for
       ever. A link reset clears the FIFO that should carry its own bad end.
     - An rx_clk activity monitor, a bad shot end inserted on the core side,
       link reset by request and acknowledge with the read side held, and
       configuration decoding on link 0 that never stops.
     - chip:clock_stop (rx_clk stopped mid-frame), chip:reset_sweep (link
       reset in each cycle of a transfer), chip:link0_disable
   * - R6
     - high
     - The pass budget left out the receiver and crossing latency, and the
       first pass read could come before the last event's write.
     - 540 cycles from the marker's last byte at the pins: at most 10 to the
       slice port, 530 in the slice, first read at cycle 3.
     - slice pass_cycles (at most 530), chip pass_cycles (at most 540),
       slice:saturation (last event before a marker for pixel 0)
   * - R7
     - medium
     - A FIFO depth of 24 makes the Gray pointer wrap with three bits
       changing.
     - EVENT_FIFO_DEPTH is 8, 16 or 32 only, checked by an assertion.
     - chip:workload (pointer wrap); sign-off crossings at trk_chip in the
       release 1.0 sign-off (make signoff at 2ffe8ff), passed. The FIFO
       full case is driven only in the receiver's own short test.
   * - R8
     - medium
     - The snapshot buffers' supply pins are vertical Metal4 shapes that the
       top's TopMetal1 and TopMetal2 grid never crosses.
     - A horizontal Metal5 macro grid over the four buffers, joined to
       TopMetal1.
     - signoff grid and macros at trk_chip
   * - R9
     - medium
     - The last event of shot n-1 and the first of shot n+1 are for the same
       pixel. A bypass keyed on the pixel alone writes back stale counts.
     - Bypass only when the previous read in that datapath was exactly two
       cycles earlier, cleared at every swap.
     - slice:track (same pixel last in shot n-1 and first in shot n+1)
   * - R10
     - medium
     - With evt_ready registered on both sides, the top learns of a stall two
       cycles late and words in flight are lost.
     - A skid buffer sized to the round trip.
     - slice:backpressure (every phase of the port)
   * - R11
     - medium
     - A link reset delays one slice's capture until it lands while the host
       reads that buffer.
     - Capture by shot number, N of at least 32, a capture into a buffer
       being sent is skipped and counted.
     - slice:snapshot, chip:snapshot (N changes and a link reset)
   * - R12
     - low
     - The 16th event in one search bin wraps it to zero.
     - Bins, counts, sums and counters saturate, covariance is bounded, the
       gate is clamped.
     - slice:saturation, slice:track
   * - R13
     - low
     - A window with one marker in it reads 498 events per 1,000 cycles.
     - Both throughput windows are defined in the specification.
     - slice:saturation, chip:workload
   * - R14
     - low
     - The falling-edge tx_clk flop placed after a rising-edge flop in a
       chain loses a bit in shift.
     - That flop heads its chain. Status counts are kept on the core side.
     - make scan-shift-chip (4 chains, 14,811 flops, passes) and sign-off
       crossings, both in the release 1.0 sign-off (make signoff at 2ffe8ff)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 20

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - high
     - A bit error turns an event into a shot start. Closing the open frame
       there adds a pass, the real shot end then waits a whole pass, and
       passes fall behind by 510 cycles, recovering 20 a shot, so about 22
       shots overflow the FIFO.
     - A shot start inside an open frame marks the frame bad and does not
       close it. The next shot end closes it with one predict-only pass. A
       frame that lost a FIFO entry is bad.
     - chip:link_errors (false shot start)
   * - S2
     - high
     - A bad frame's corrupted shot number loads a configuration set 999
       shots early in one slice, or starts a capture.
     - A pass for a bad shot end loads no configuration and takes no
       capture. The set stays pending for the next good shot.
     - slice:snapshot (bad markers at capture shots), chip:snapshot
       (corrupted shot number in a bad frame)
   * - S3
     - high
     - Nothing says when a host frame starts. Started while slice 0 still
       writes its buffer, reads and writes meet on a single-port macro.
     - A frame for shot s starts when every running slice has captured s, or
       2,048 core cycles after the first did, and always after a capture in
       progress. A shot whose first capture ends while a frame waits is
       queued and framed next.
     - chip:snapshot, chip:workload, chip:snap_phase
   * - S4
     - medium
     - A set for shot 101 committed after link 0's marker 100 but before
       link 2's replaces the set for shot 100 that slice 2 has not loaded.
     - Two pending sets per slice, each with its shot number. Equal numbers
       merge. A packet that finds a running slice full is dropped for all and
       counted.
     - slice:config, chip:config_phase
   * - S5
     - medium
     - A configuration sent after reset but before the first shot is dropped
       by the start-up rule meant for events.
     - The start-up rule holds back only events and shot markers.
       Configuration is taken once link 0 is aligned and the core domain is
       out of reset.
     - chip:reset_chip (packet after release, before the first shot)

Closure review
--------------

The first full pass reached a layout and sign-off at both levels. Reading
what landed gave findings F1 to F13, and a reading of the revised floorplan
against the specification gave R15 to R23.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 20

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - F1
     - high
     - Every slice stood R0 with inputs west and outputs east, so the middle
       channel had to carry about 300 nets against about 175 tracks while
       the slices block Metal1 to TopMetal1. Global route overflowed by
       20,540.
     - Every slice signal pin on the slice's west edge, instances R0, MX,
       R180 and MY facing their pins outward, buffers beside their slices'
       snapshot pins, channels of about 20 um closed to signals, and a read
       pipeline across the die.
     - scripts/check_chip_floorplan.py (CI), runs: Chip floorplan rebuild
   * - F2
     - high
     - rst_n carried an input delay toward core_clk (removal -2.578 ns at
       u_reset_sync), and the scan pins had functional budgets that the
       function does not have.
     - rst_n bounded to every synchronizer by a 7 ns max delay with no
       removal check, held high in shift. Scan pins timed in shift only,
       held by case analysis in func, scan_out gated low behind scan_mode.
     - sign-off sdc, constrained and exceptions (runs: Chip floorplan
       rebuild)
   * - F3
     - medium
     - The port-skew rule failed the rx capture flops (0.906 to 1.403 ns),
       which hang on their own spine, and 19 lanes missed hold by up to
       0.097 ns at the fast corner.
     - The 32 capture flops are listed under [[timing.offset]]. On the
       revised floorplan's tree the rx lanes have at least 2.36 ns of setup
       and 0.39 ns of hold at the slow corner.
     - sign-off clocks; make lane-table in the release 1.0 sign-off (make
       signoff at 2ffe8ff): 40 lanes, every one meets, spread at most 15 ps
       (Link lanes)
   * - F4
     - medium
     - The own skew check counted the divider's clock pin (4.039 ns).
       With the sink set corrected it read 1.915 ns in the top, 2.022 ns
       chip-wide and 0.771 ns in each slice.
     - The sink set is stated in doc/checks.rst and excludes a generated
       clock's source. The core trunk is built by hand to four strip taps.
       The divider stands at the root with a trunk of its own for
       tx_clk_div, the snapshot buffers' clock pins hang on register
       leaves and early taps are delayed (0.492 ns in the top after global
       route, scratch build). The slice's clock nets cross the track macro
       through its end channels. The routed repair balances the top's
       clock pins on its extraction (runs: Chip floorplan rebuild, Clock
       balance on the route).
     - make clock-checks in the release 1.0 sign-off (make signoff at
       2ffe8ff): 0.432 ns in the top at slow, 0.432 ns chip-wide, 0.246 ns
       in each slice, passes
   * - F5
     - medium
     - Clock-pin slew 239.88 ps (slice) and 781.98 ps (chip) against
       150 ps at typical.
     - Leaf clusters of 8 within 50 um and leaf buffers of size 4 or more.
     - sign-off clocks
   * - F6
     - medium
     - The slice's flow read +0.227 ns where sign-off read -0.178 ns, the
       track macro's A_DOUT drove 100.4 fF against 64 fF, and the slice
       GDS had no fill.
     - The flow reads parasitics at sign-off's capacitance scale, read
       registers stand at the macro pins, and the slice GDS carries fill on
       Metal1 to Metal5 (runs: Slice rebuild). A second ECO round buffered
       the drivers near their capacitance limit, and the density rules are
       judged on the chip's GDS. The slice's sign-off passes.
     - make signoff-slice (SIGNOFF PASS)
   * - F7
     - medium
     - The chip's detailed route, antennas, DRC, LVS, electrical and slack
       failed on the overflowing route. Four VDD Metal1 segments carried
       1.258 mA/um against 1 mA/um.
     - Follows from F1, then repairs after the tree and an ECO stage. The
       global route has no overflow, the repairs there meet setup at slow,
       and the detailed route ends with no marker or antenna violation.
       The routed repair, the clock balance on the route and the repaired
       database's new route closed the rest (runs: Chip floorplan rebuild,
       Release 1.0).
     - sign-off of trk_chip in the release 1.0 sign-off (make signoff at
       2ffe8ff): SIGNOFF PASS, 0 DRC markers, setup +0.348 ns, hold +0.067
       ns, no electrical miss; make power-check in the same run (passes,
       worst 0.805 mA/um on Metal1)
   * - F8
     - medium
     - Every chip gate-level run stopped at 4 ns on bank1_exclusive in
       u_slice0.
     - The testbench released the slices on the reset synchronizer's
       power-up state; it now resets through the scan bypass. In the final
       netlist's shift window the slices, simulated as their RTL, ran on the
       scan data that the top shifts past their ports, and no_overflow
       fired. The bench switches assertions off for the window and on at
       its reset.
     - sign-off gatesim of trk_chip on the revised floorplan's final
       netlist, 20 of 20
   * - F9
     - low
     - The chains rewire each slice's scan_in, which equiv and rtl read as
       a differing macro input.
     - [[inserted]] holds u_slice*/scan_in at 0 for the comparison.
     - sign-off equiv and rtl of trk_chip
   * - F10
     - low
     - The slice's scan_mode port was unread and its comment wrong.
     - The slice holds its SRAMs' enables inactive while scan_mode is high.
     - sign-off bench and equiv of trk_slice
   * - F11
     - low
     - The FIFO full flag is unused at chip level, pass telemetry leaves out
       the FIFO wait, and the strict antenna deck was not run.
     - Listed in the README with their reasons.
     - README
   * - F12
     - medium
     - The chip's first-pass layout was built with an older SDC. A clean
       build of the slice later stopped on the ECO rounds' order, would
       have taken the base route's views for the chip, and met DRT-1010 in
       its first ECO round.
     - Every stage reruns on a change of its inputs' content, SDC included.
       The ECO rounds follow each other, the chip takes the last round's
       views, and a round routes the whole slice again when the router
       stops on its own wires. The recorded slice layout was built with
       sign-off parasitics made by hand between rounds and is not rebuilt
       by a clean make.
     - flow/chip/chip.mk stamps; runs: Slice rebuild, Clean build
   * - F13
     - low
     - Runs that decided something had no record.
     - A record in runs/ for each.
     - runs/index.rst
   * - R15
     - high
     - With two buffers in each of the north and south strips the west strip
       ran at 84% and the north strip at 98%.
     - Configuration in the south strip, channels of about 20 um, each
       strip sized from its own cells and nets.
     - per-strip density after placement (west 58.5%, east 57.9%, south
       53.5%, north 53.9%)
   * - R16
     - high
     - The east strip's corners must carry 256 to 299 vertical nets in a
       65 um strip.
     - East strip of 99.36 um, the read buses halved by a shared data
       register for each strip's pair of buffers, and TopMetal1 and
       TopMetal2 opened to signals outside the channels.
     - global route congestion at both east corners
   * - R17
     - low
     - A mirrored slice puts its macros at MY or R180 on the die.
     - The chip's floorplan check accepts the four slice orientations.
     - scripts/check_chip_floorplan.py
   * - R18
     - high
     - The slices' clock and reset pins face the hard-blocked column
       channel at mid-height, out of reach of the tree builder's buffers.
     - Three pockets left open in the column channel hold the trunk's own
       buffers: beside each pair of slice clock pins and at the crossing.
     - clock tree stage (runs: Chip floorplan rebuild)
   * - R19
     - high
     - The builder cannot balance the top against the slices' 1.1 to 1.5 ns
       of internal insertion, and it grouped the four snapshot buffers into
       one cluster 1.9 mm across.
     - The slices hang on the trunk ahead of the crossing, the top's sinks
       below four strip taps. Macro clusters are held to 100 um.
     - make clock-checks
   * - R20
     - medium
     - The east strip's corner count left out slice 2's snapshot port and
       used a 0.48 um pitch. About 291 nets meet 307 tracks after holdback.
     - The east strip widened to 99.36 um from the west strip, TopMetal1
       added. The payload word is shifted beside each pair's data stage, so
       each pair sends 8 nets to the host instead of 48, and the host's
       frame registers no longer fix their tie cells in the strip. The
       route holds back 25% of Metal2 and 10% of Metal4.
     - global route congestion at the east corners (runs: Chip floorplan
       rebuild, byte stream)
   * - R21
     - medium
     - The utilization counts the channels and row halos as free area. Over
       legal rows the top reads about 61%.
     - The plan's definition is kept, since the die-area goal was derived
       from it. The row-based figure is given beside it.
     - make utilization
   * - R22
     - low
     - Rows were cut after the capture flops were fixed, so 16 rows ran on
       under the slices.
     - Rows are cut in the floorplan script, ahead of the capture flops,
       2.5 um from every block (2 um left an NW.b1 marker beside snapshot
       buffer 3).
     - scripts/check_chip_floorplan.py
   * - R23
     - low
     - The chip was judged with a stand-in slice whose pins and obstructions
       differ from the real slice.
     - The chip's runs use the abstract of the placed slice.
     - runs: Chip floorplan rebuild

Routed layout review
--------------------

A first sign-off run of the routed revised floorplan, and the databases of
its flow, gave L1 to L6.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 20

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - L1
     - high
     - The reset synchronizer's first stage lost its clock pin in the tree
       builder, which dropped one of two clock sinks that the trunk script
       had moved to one point.
     - Every moved cell gets a place of its own.
     - sign-off constrained of trk_chip
   * - L2
     - medium
     - The trunk script gave eight nets the names of their drivers. The
       final netlist did not build for simulation, and sign-off read those
       nets as partly extracted.
     - Nets take names of their own, and the script refuses a taken name.
     - sign-off parasitics and gatesim of trk_chip
   * - L3
     - medium
     - With two corners loaded, tx_clk_div took the slow corner's divider
       latency at fast, and hold repair delayed the host's reset by about
       2.5 ns at slow (recovery -0.235 ns at sign-off).
     - Hold into tx_clk_div is repaired in sessions with the fast corner
       alone, after the tree and after the route.
     - sign-off slack of trk_chip
   * - L4
     - medium
     - The divider's clock pin hung on 2.1 mm of the pad's net (556.4 ps
       of slew at typical), and tx_clk_div's leaves reached registers up to
       1.5 mm from their buffers.
     - A buffer beside the divider, and a buffer for each group of far
       registers on a clock net.
     - sign-off clocks of trk_chip
   * - L5
     - medium
     - Nothing repaired the routed database: 39 slew and 22 capacitance
       misses and setup -0.901 ns at slow on extracted parasitics.
     - A repair of the routed database on its extracted parasitics, whose
       result is routed anew (the detailed router could not continue from
       its own wires).
     - sign-off electrical and slack of trk_chip
   * - L6
     - low
     - With several corners loaded, tx_clk on its output pad mixes the
       corners too, and the flow's repairs at the tree and at global route
       read the transmit lanes at -1.2 to -1.8 ns of setup where the
       one-corner judge reads +3.45 ns.
     - The routed repair leaves the lanes out, with the reason in the
       script, and so do the tree's and the global route's repairs. The
       lanes' hold is repaired with the fast corner alone.
     - stage judges (tx_data) and sign-off slack of trk_chip
   * - L7
     - high
     - The chip flow estimated wires at the kit's nominal capacitance, and
       the platform's Metal4 and Metal5 values lie 18% and about half under
       sign-off's extraction. Long nets read up to 60% light, the repairs
       left them on size-1 drivers, and a path judged met by 0.995 ns at
       global route missed by 0.624 ns at sign-off.
     - Every chip session sets the wire values at sign-off's corner scale,
       with Metal4 and Metal5 corrected by the measured ratios.
     - runs: Chip floorplan rebuild, Wire estimates; sign-off slack and
       electrical of trk_chip
   * - L8
     - medium
     - The tree builder moved each rx_clk branch buffer to its sinks'
       middle, up to 1.6 mm from its pad. The pad net of rx_clk3 carried
       392 fF and link 3's insertion reached 3.579 ns against 3.5.
     - The branch buffers stand FIRM beside their pads.
     - make lane-table (insertion)
   * - L9
     - high
     - Over the track macro only the end channels carry a clock wire
       between the slice's bands, while the tree was balanced on straight
       estimates. Skew read 0.390 ns at the tree stage and 0.771 ns at
       sign-off on the same layout.
     - Clock nets reach their far loads through a buffer in the nearer end
       channel, and delay chains that left their branches late are trimmed.
     - runs: Slice rebuild, Clock skew (0.249 ns at sign-off, clean build)
   * - L10
     - high
     - A new route of the whole slice after an ECO round's repair moved a
       weak buffer chain's loads, and setup fell from +0.23 ns to -0.284 ns.
     - The rounds repair setup with 0.5 ns and loads with 10% to spare. The
       first round's new route then read +0.34 ns of setup.
     - runs: Slice rebuild, Clean build and The second round's route (its
       sign-off read -0.326 ns through a buffer the round added, L11)
   * - L11
     - high
     - An ECO round estimated the nets it changed by placement, which has no
       sight of the detours around the track macro, so a buffer it added
       (sg13g2_buf_1) drove 189 fF after the new route (1.10 ns).
     - A round routes every net globally at its start and the resizer
       estimates each net it changes on that route; it adds no buf_1 or
       buf_2. The saved guides missed the router's antenna diodes
       (RSZ-0074), so the global route is made afresh.
     - runs: Slice rebuild, The second round's route and Rounds on a global
       route of their own (first round +0.29 ns on its edit, +0.20 ns on its
       new route; the second's new route -0.028 ns at sign-off); closed by
       L15
   * - L12
     - high
     - The chip's tie cells for macro pins were moved onto the macro's
       corner: the snapshot buffers' 632 tied inputs (test inputs and write
       masks) ran about 0.45 mm each around their buffers through the band
       under the slices, and 325 nets were routed under the south core
       edge.
     - A macro pin's tie cell goes outside the macro's edge at the pin (45
       detoured nets and 80 under the edge at global route).
     - runs: Chip floorplan rebuild, New clock trees at global route
   * - L13
     - medium
     - The core reset synchronizer's pins hung at the end of a rst_n branch
       through the array's north-west corner, 4.5 mm of wire from a pad 0.3
       mm away (-0.120 ns against the 7 ns bound at global route).
     - The synchronizer's pins get a buffer of their own on the pad's net
       before the global route.
     - runs: Chip floorplan rebuild, New clock trees at global route
   * - L14
     - high
     - The chip's repairs at the tree and at global route load the slow and
       the fast corner together. The tree's setup repair put 23 buffers in
       a row on one receiver 1 path (about 3.5 ns), and the global route's
       repair ended at +0.015 ns on its own reading where the one-corner
       judge read -0.586 ns on the same database.
     - The tree's hook repairs hold only, and setup is repaired in a
       session with the slow corner alone before hold at fast (every clock
       met at global route, core_clk +0.201 ns). A setup repair at slow
       alone after the global route was tried first and did not hold
       through a new global route.
     - runs: Chip floorplan rebuild, New clock trees at global route and
       Setup at the tree with the slow corner alone; closed by Release 1.0
       (the released layout, built with it, meets setup by 0.348 ns)
   * - L15
     - high
     - With sg13g2_buf_1 and sg13g2_buf_2 barred, the slice's ECO rounds
       took the delay cell sg13g2_dlygate4sd3_1 as their smallest buffer
       for fanout repair (1.96 ns on 217 fF on the failing path), and the
       base flow's placement buffers of those two sizes drove nets of 150 to
       300 fF, whose loads each new route of the whole slice moves.
     - Delay cells serve the hold repair alone; every buf_1 or buf_2 above
       150 fF becomes a buf_4, and every delay cell above it drives a buf_4.
     - runs: Slice rebuild, Weak drivers in the rounds (SIGNOFF PASS
       recorded, setup +0.520 ns); closed
   * - L16
     - high
     - The chip's global placer split link 1's drop counter across the
       slice array (bits 8 to 11 north, 12 to 15 south), so that its carry
       and saturation went around the array three times: -2.575 ns at the
       tree stage and -0.370 ns at global route, on the signed-off slice's
       views, where the build on older views had kept it whole.
     - Before the chains are stitched, a register word whose bits each
       depend on at least two others, and that lies in opposite strips, is
       joined on its majority side with its fan-in cells (placement timing
       -2.649 to -0.399 ns on that placement).
     - runs: Chip floorplan rebuild, A counter split across the array
       (global route -0.141 ns, from -0.370), and Release 1.0 (the chip
       built with it signed off: setup +0.348 ns); closed
   * - L17
     - high
     - The tree's balance put delay cells of 0.31 to 0.75 ns ahead of the
       top's taps on placement estimates. On the route the core taps'
       registers came about 0.4 ns earlier than estimated and the divided
       clock's did not, so the own clock check read 0.707 ns of skew among
       the top's registers against 0.6 (transmit registers 3.462 ns, a
       receiver 3 leaf 2.756 ns).
     - The routed repair balances the top's pins again on its extraction at
       slow: delay ahead of the earliest pin's tree buffers, or delay cells
       ahead of the latest pin's tap taken out or made smaller, one edit at
       a time on the predicted spread.
     - runs: Chip floorplan rebuild, Clock balance on the route (0.686 to
       0.336 ns on the probe's route, predicted and timed again) and Release
       1.0 (the own check on the released layout: 0.432 ns in the top at
       slow); closed
