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
                             bypassed
scan_in        in     4      scan chain inputs
scan_out       out    4      scan chain outputs
rx_clk0..3     in     1      forwarded clock of sensor link k, 100 MHz
rx_data0..3    in     8      data lanes of sensor link k
tx_clk         out    1      forwarded host clock, core_clk / 2
tx_data        out    8      host data lanes
=============  =====  =====  ====================================================

Slice ports
-----------

Every input is registered at the slice's edge and every output comes from a
register, so each side of the boundary sees a register-to-pin path.

=================  =====  =====  ==============================================
Port               Dir    Width  Function
=================  =====  =====  ==============================================
core_clk           in     1      core clock
rst_n              in     1      reset, asserted asynchronously and released
                                 synchronously to core_clk by the chip
scan_en            in     1      scan shift enable
scan_mode          in     1      scan mode
scan_in            in     1      scan chain input
scan_out           out    1      scan chain output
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
sts_pass_bad       out    1      that pass was for a bad shot end
sts_pass_capture   out    1      that pass captured a snapshot
sts_pass_cycles    out    10     cycle of that pass's last write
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
