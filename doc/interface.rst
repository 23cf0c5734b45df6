Horizon-TRK interfaces
======================

Chip ports
----------

Every chip port passes through an I/O pad. Supply pads are not listed.

=============  =====  =====  ====================================================
Port           Dir    Width  Function
=============  =====  =====  ====================================================
core_clk       in     1      core clock, 137.5 MHz in func, 25 MHz in shift
rst_n          in     1      asynchronous reset, active low
scan_en        in     1      scan shift enable
scan_mode      in     1      scan mode: clocks from pads, reset synchronizers
                             bypassed, link resets and slice SRAMs held off
scan_in        in     4      scan chain inputs
scan_out       out    4      scan chain outputs, held low while scan_mode is
                             low
rx_clk0..3     in     1      forwarded clock of sensor link k, 100 MHz in func,
                             25 MHz in shift
rx_data0..3    in     8      data lanes of sensor link k
tx_clk         out    1      forwarded host clock, core_clk / 2
tx_data        out    8      host data lanes
=============  =====  =====  ====================================================

scan_en and scan_mode must be low in func, where scan_in has no effect. While the
core domain is in reset, tx_data is 0x00 and tx_clk is high from the first falling
core_clk edge. The tx_clk flop has no reset and follows the divider, which is held
low in reset. The pads, the pin timing and the reset sequence are in the Horizon-TRK
integration notes (Pad ring, Board load and link timing, Resets).

Slice ports
-----------

Every functional input is registered at the slice's edge and every output comes
from a register, so each side of the boundary sees a register-to-pin path. rst_n,
scan_en and scan_mode go to the logic directly, and scan_in enters the chain.

=================  =====  =====  ==============================================
Port               Dir    Width  Function
=================  =====  =====  ==============================================
core_clk           in     1      core clock
rst_n              in     1      reset, asserted asynchronously and released
                                 synchronously to core_clk by the chip
scan_en            in     1      scan shift enable
scan_mode          in     1      scan mode, holds the SRAM chip enables off
scan_in            in     1      scan chain input
scan_out           out    1      scan chain output, tied low in the RTL and
                                 driven by the last chain flop after stitching
evt_valid          in     1      a word is offered in this cycle
evt_ready          out    1      the slice can take words (see below)
evt_marker         in     1      1: shot-end marker, 0: event
evt_bad            in     1      marker: the frame is bad
evt_pixel          in     8      event: pixel within the slice
evt_ts             in     14     event: timestamp, bins
evt_shot           in     16     marker: shot number
cfg_valid          in     1      configuration word
cfg_addr           in     4      parameter index 0 to 8, or 0xF for commit
cfg_data           in     16     parameter value, or shot number at commit
snap_take          in     1      the slice's snapshot buffer may be written
snap_valid         out    1      snapshot word
snap_addr          out    8      pixel
snap_data          out    48     snapshot word
sts_ready          out    1      clear sweep finished
sts_pass_done      out    1      one-cycle pulse at the end of a pass
sts_pass_shot      out    16     shot number of that pass
sts_pass_bad       out    1      that pass was for a bad shot end (unused at
                                 the chip)
sts_pass_capture   out    1      that pass captured a snapshot
sts_pass_cycles    out    10     cycle of that pass's last write (unused at
                                 the chip)
sts_snap_skip      out    1      one-cycle pulse: a due capture was skipped
sts_cfg_full       out    1      both pending sets are in use
sts_cfg_drop       out    1      one-cycle pulse: a commit was dropped
=================  =====  =====  ==============================================

Event port
~~~~~~~~~~

A word enters the slice in every cycle in which evt_valid is high at the
slice's pins. evt_ready is registered. The sender must keep evt_valid low
from the third cycle after evt_ready is low at the slice's pins, until it sees
evt_ready high again. An 8-entry skid buffer behind the input register holds
the words in flight, and evt_ready is high while it holds at most three, so no
word is lost when ready falls and back-to-back events keep the event path
busy. While rst_n is asserted or the clear sweep runs, evt_ready is low.

The slice accepts a word when it leaves the skid buffer, in order. Events go
to the current bank's datapath, one every two cycles. A marker is accepted
once the events ahead of it have been read, in a cycle with no event read on
its edge, so that the last event's write lands by cycle 2 of the pass. That
cycle is cycle 0 of the pass, from which ``sts_pass_cycles`` and the 530-cycle
pass bound count. A marker that finds the previous pass still running waits
in the holding register, and its cycle 0 is when the pass starts. The time a
marker spends in the skid buffer behind queued events is at most 16 cycles
and is part of the chip's 540-cycle bound, not the slice's.

Registers
---------

Registers are written only by configuration packets on link 0 and cannot be
read back. Their effect shows in the host frames.

=========  =============  =======  ==========================================
Address    Name           Reset    Effect
=========  =============  =======  ==========================================
0x00       LINK_ENABLE    0x000F   bit k enables link k, at commit. A
                                   disabled link ignores frame words and
                                   still passes configuration words
0x01       LINK_RESET     0x0000   bit k requests a reset of link k, at
                                   commit. The bits clear themselves
0x10       R_MEAS         64       measurement variance of one photon,
                                   unsigned Q12.4 bins^2
0x11       Q_DEPTH        4        depth process noise, Q.4 bins^2 (11 bits)
0x12       Q_VEL          1        velocity process noise, Q.4 (9 bits)
0x13       GATE_MIN       16       least gate half-width, and the margin
                                   around an acquired pixel's coarse bin,
                                   bins (14 bits)
0x14       GATE_MAX       256      largest gate half-width, bins (14 bits)
0x15       ACQ_THRESH     3        search-bin count that acquires (4 bits,
                                   0 is taken as 1)
0x16       MISS_LIMIT     4        empty shots that revert to search (3 bits,
                                   0 is taken as 1)
0x17       SNAP_N         32       snapshot period in shots, values below 32
                                   are taken as 32
0x18       P_INIT         1024     depth variance at acquisition, Q7.4 (11
                                   bits, 0 is taken as 1)
=========  =============  =======  ==========================================

Writes to other addresses are ignored but count as data words, and values
wider than a field keep their low bits. Within a packet the last write to an
address wins. LINK_ENABLE and LINK_RESET act at the packet's commit. A
LINK_RESET bit is a one-cycle request, so every packet that writes it with bit
k set starts another reset of link k.

LINK_ENABLE and LINK_RESET reach the links' core sides at the fourth core_clk
rise after the rise that reads the CFG_END out of link 0's FIFO. When the delivery of an earlier
packet is still under way, the commit waits for it, at most n + 9 more cycles
for a delivery of n fields, and a bad shot end that waits at link 0 for room at
its slice holds the CFG_END back for as long. A new LINK_ENABLE value reaches
the rx side at the second or third rx_clk rise after the core side. The slice parameters (0x10 to 0x18)
reach every slice as ``cfg_addr`` 0 to 8 and are applied by shot number through
the pending sets. Within a slice a newly loaded SNAP_N already applies to the
capture decision of the pass that loads it.

A packet that writes no slice parameter sends nothing to the slices. A packet
that writes one is dropped whole, with its LINK_ENABLE and LINK_RESET values,
when a slice whose link is running has both pending sets in use. Configuration
words that arrive on links 1 to 3 are read out of their FIFOs and discarded
without a count.

Configuration port of the slice
-------------------------------

``cfg_valid`` with ``cfg_addr`` 0 to 8 writes the staging set and marks the
field written. A packet with n slice fields is delivered one field a cycle
from the fourth to the (n + 3)th core_clk rise after the rise that reads its
CFG_END out of link 0's FIFO, and its commit word follows at the (n + 4)th. The delivery holds the
configuration unit for n + 9 cycles, the last 8 of them so that
``sts_cfg_full`` shows the commit. A packet whose CFG_END is read meanwhile
waits, and a third packet that starts during that wait is dropped. ``cfg_addr`` 0xF commits the staging set with the shot number in
``cfg_data``. It merges into the pending set with that number, or else takes a
free one, and otherwise is dropped with a pulse on ``sts_cfg_drop``. A commit
with nothing staged still takes a pending set. Other addresses are ignored.
``sts_cfg_full`` shows a commit within 8 cycles.

Status port of the slice
------------------------

``sts_pass_done`` pulses for one cycle after the last write of every pass.
``sts_pass_shot``, ``sts_pass_bad``, ``sts_pass_capture`` and
``sts_pass_cycles`` are valid in that cycle and hold until the next pass ends.
``sts_snap_skip`` pulses at cycle 14 of a pass whose capture was due while
``snap_take`` was low (``snap_take`` is sampled at cycle 0). The first snapshot word leaves the slice within 24
cycles of cycle 0.

Host status
-----------

The per-slice status bytes of each host frame give the counts since the
previous frame.

=================  ===========================================================
Field              Counted
=================  ===========================================================
longest pass       core cycles from the marker's last byte at the pins to
                   ``sts_pass_done`` at the top, the longest of the period
dropped events     events outside a frame, with another link's pixel, held
                   back after reset or a link reset, or lost to a full FIFO
bad frames         bad shot ends, from the receiver or inserted on the core
                   side
skipped captures   captures that were due while the buffer was being sent
dropped packets    slice 0: configuration packets dropped for any reason and
                   slice 0's dropped commits. Other slices: their dropped
                   commits
=================  ===========================================================

The top registers ``sts_snap_skip`` and counts a skipped capture at the end
of cycle 15 of its pass. It is in the status of a frame whose counts are
copied after that cycle, and otherwise in the next frame's.

The longest-pass figure is measured on the core side from the cycle the
shot-end entry is read out of the FIFO, plus a fixed offset of 5 cycles: the
7 cycles from the last byte at the pins to the FIFO read (2 rx_clk cycles to
the FIFO write, then up to one core cycle of phase, two synchronizer stages
and the registered empty flag, rounded up) less the 2 return registers of
``sts_pass_done``. Time
that an entry waits in the FIFO behind a stalled slice is not counted. A bad
shot end inserted on the core side has no byte at the pins, so its pass is
left out of the figure, although it still delays the pass after it. A shot
end that arrives less than 540 cycles after the previous one waits for that
pass, and the wait is part of its figure.

Requests that meet
------------------

Each table gives the outcome when two requests meet on one address or resource.

Slice
~~~~~

========================================  ============================================================
Case                                      Outcome
========================================  ============================================================
Same pixel in back-to-back events         The second event takes the first one's result register
                                          (bypass), so both are counted.
Same pixel last in shot n-1, first in     No bypass. The bypass needs the previous read in the same
shot n+1                                  datapath exactly two cycles earlier and is cleared at every
                                          swap.
Event for a pixel that the running pass   The event goes to the other bank and counts for the next
updates                                   shot. The pass reads and writes only the bank that it owns
                                          and the track state, so an event access and a pass access
                                          never meet on one bank (asserted as bank0_exclusive and
                                          bank1_exclusive).
Event right behind a marker               It goes to the other bank in the next cycle. The marker is
                                          accepted only after the events ahead of it have been read,
                                          and the pass reads pixel 0 at cycle 3, after their last
                                          write.
Marker while a pass runs                  It waits in the one-entry holding register, and events
                                          behind it wait at the port. A link lets at most two markers
                                          be outstanding, so a third waits in the link's head register
                                          at the top and the link FIFO fills behind it.
========================================  ============================================================

Configuration
~~~~~~~~~~~~~

========================================  ============================================================
Case                                      Outcome
========================================  ============================================================
Configuration during a pass               The running pass keeps the parameters that it loaded at its
                                          start. Slice parameters committed during the pass wait in a
                                          pending set for the next good pass whose shot is at or past
                                          their number. LINK_ENABLE and LINK_RESET act at the commit
                                          and do not stop a pass that has started.
Commit word and pass start in one cycle   The pass loads first, then the commit is merged. A set
                                          committed at cycle 0 applies from the next pass whose shot
                                          is at or past its number.
Two packets for one shot number           They merge into one pending set, the later value of each
                                          field winning.
Two pending sets due at one pass          Both load, the older number first, so the newer set's value
                                          wins on a field that both wrote.
Pass for a bad shot end while a pending   Nothing loads. The set waits for the next good pass.
set is due
Commit at a slice with both pending sets  The commit is dropped with a pulse on sts_cfg_drop and
in use                                    counted in that slice's dropped packets. The configuration
                                          unit refuses such a packet beforehand while the slice's link
                                          is running, so this happens at a slice whose link is down.
Configuration packet while the previous   It waits for the delivery to finish. A third packet during
one is still delivered                    that wait is dropped and counted.
CFG_HEAD inside an open packet            The open packet is dropped and counted, and the new one
                                          starts.
Link reset of link 0, or rx_clk0          The packet stays open and is dropped and counted once at the
stopped, while a packet is open           next CFG_HEAD or CFG_END.
Configuration packet inside a frame       The frame is not affected, since configuration words are
                                          outside the frame CRC and do not mark the frame bad. The
                                          configuration unit drops the packet at its CFG_END and
                                          counts it once in slice 0's dropped packets.
========================================  ============================================================

Snapshot and host link
~~~~~~~~~~~~~~~~~~~~~~

========================================  ============================================================
Case                                      Outcome
========================================  ============================================================
Snapshot capture and host reads on one    They do not meet. A buffer's snap_take is low from 32 core
buffer                                    cycles before a frame starts until the transmitter has
                                          issued that buffer's last read, and a frame does not start
                                          while any capture runs. A write and a read at the buffer's
                                          pins in one cycle would give the port to the read and lose
                                          the word.
Capture while its buffer is sent          ``snap_take`` is low, so the capture is skipped and counted.
                                          The buffer keeps its old contents.
Host frame due while a capture runs       The frame waits for the capture to end.
Captures of two shots before a frame      The later shot is queued, and its frame follows the earlier
starts                                    one after the last byte and the 32-cycle guard, without
                                          waiting for its slices. A slice that already holds the
                                          later shot is sent with those contents, marked stale, in
                                          the earlier frame. A third shot whose first capture ends
                                          while one is queued gets no frame.
Capture that ends after its shot's frame  No frame follows if it ends before the next frame starts.
has started                               The buffer keeps the capture and is sent, marked stale, in
                                          the next frame.
Frame start while a frame is being sent   The new frame waits for the current frame's last byte, then
                                          the 32-cycle guard and a tx_clk_div edge. A slice that
                                          skipped the capture because its buffer was still being sent
                                          is waited for no longer than 2,048 core cycles from the
                                          first finished capture, and is then sent from its last
                                          contents, marked stale.
rst_n during a host frame                 The frame stops at once and tx_data returns to 0x00. Buffers
                                          are stale after reset.
========================================  ============================================================

Links and resets
~~~~~~~~~~~~~~~~

========================================  ============================================================
Case                                      Outcome
========================================  ============================================================
SHOT_START inside an open frame           The frame is marked bad and stays open, and the next
                                          SHOT_END closes it with the newer shot number. One pass
                                          follows, for a bad shot end.
Shot end while the FIFO is full           The shot-end entry waits in a one-entry register on the rx
                                          side and is written as soon as the FIFO has room. Event
                                          words that arrive meanwhile are dropped and counted in the
                                          next shot end's dropped field. Shot starts, shot ends and
                                          configuration words that arrive meanwhile are dropped
                                          without a count, and a frame whose SHOT_START was lost ends
                                          in a bad shot end numbered as the previous frame plus one.
Link reset in mid-frame                   The core side closes the open frame with a bad shot end
                                          numbered as the frame. It counts as a bad frame and is left
                                          out of the longest-pass figure. The head entry and the FIFO
                                          contents are discarded without a count. The receiver hunts
                                          for alignment again, and the core side holds back events and
                                          shot ends until the next shot start, counting the events as
                                          dropped. The frame's own SHOT_END, if it arrives after
                                          alignment, is held back too and adds no pass.
Link reset while an entry crosses the     The read side stays in reset until the acknowledge returns,
FIFO                                      so both pointers restart together and the entry is lost. An
                                          open frame is closed with a bad shot end on the core side.
LINK_RESET while a link reset runs        A request during the request phase is covered by the running
                                          reset. A request while the acknowledge falls runs the
                                          handshake once more.
LINK_ENABLE cleared in mid-frame          The core side closes the open frame with a bad shot end.
                                          Entries read while the link is disabled are discarded and
                                          their events counted as dropped. Once the disable has
                                          crossed, the rx side ignores frame words without a count and
                                          still passes configuration words. After the link is enabled
                                          again, events wait for the next shot start.
rx_clk stops in mid-frame                 After 16 core cycles with no rx_clk edge the core side
                                          closes the open frame with a bad shot end and requests a
                                          link reset. The FIFO read side is held until the clock
                                          returns and the handshake ends, so the head entry and the
                                          entries still in the FIFO are lost without a count.
rst_n during an event transfer            The slice refuses words until its clear sweep has ended.
                                          Words in flight are lost.
========================================  ============================================================
