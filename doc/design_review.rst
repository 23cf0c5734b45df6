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
     - slice:reset, chip:reset_chip (random start), gate simulation from
       random starts (not run yet)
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
     - chip:workload (pointer wrap), the crossings check (not run yet). The
       FIFO full case is driven only in the receiver's own short test.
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
     - scan shift simulation and the crossings check (neither run yet)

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
       progress.
     - chip:snapshot, chip:workload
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
