Horizon-TRK design plan
=======================

Horizon-TRK is a standalone die beside the SPAD/TDC sensor die of a long-range
automotive lidar. It receives photon events on four source-synchronous sensor
links, keeps a two-state Kalman range track (depth and velocity) for each of
the 1,024 macro-pixels, and sends depth, velocity and confidence to the host
every 32 or more shots. It is built in IHP SG13G2 with a 137.5 MHz core clock
(7.273 ns).

The die has two levels. ``trk_slice`` tracks 256 pixels and is hardened once,
then placed four times (``u_slice0`` to ``u_slice3``). ``trk_chip`` is the die
itself: pad ring, four link receivers, configuration, snapshot buffers, the
host transmitter and the four slices. Link k carries pixels 256k to 256k+255
and feeds slice k only.

Sensor link
-----------

Each link has eight data lanes and a forwarded clock (``rx_clkK``, 100 MHz,
SDR). One byte moves per rx_clk rise, bit 7 on lane 7. A 32-bit word takes four
cycles and is sent most significant byte first.

Word kinds
~~~~~~~~~~

The kind is bits [31:28] of the word. Any other kind code is illegal.

======  ===========  ============================================================
Kind    Name         Fields
======  ===========  ============================================================
0xF     IDLE         the whole word is exactly ``0xF5A5C33C``
0x1     SHOT_START   [15:0] shot number, [27:16] ignored
0x2     EVENT        [23:14] pixel (10 bits), [13:0] timestamp (125 ps bins),
                     [27:24] ignored
0x3     SHOT_END     [15:0] CRC-16 of the frame, [27:16] ignored
0x8     CFG_HEAD     [23:16] number of data words n (1 to 16), [15:0] shot
                     number from which the packet applies
0x9     CFG_DATA     [23:16] register address, [15:0] value
0xA     CFG_END      [15:0] CRC-16 of the packet
======  ===========  ============================================================

Bits [27:24] of configuration words must be zero. The FIFO entry does not
carry them, so a packet with other values there fails its CRC. A kind-0xF
word that is not exactly the IDLE pattern is illegal. No rotation of
the IDLE pattern by one to three bytes equals the pattern, which the aligner
relies on.

Word alignment
~~~~~~~~~~~~~~

After reset or a link reset the receiver hunts. It compares the last four
received bytes with IDLE on every rx_clk cycle. The first match sets the word
phase. Four IDLE words in a row at that phase make the link aligned. Any other
word at that phase while hunting restarts the hunt.

Once aligned, four illegal words in a row return the receiver to hunting. An
open frame is then closed as bad (below). Words received while hunting are
discarded and not counted.

A byte gained or lost in the sensor's stream (a restart of its serializer, for
example) moves the word phase, and every IDLE word that follows is read one,
two or three bytes late (0x3CF5A5C3, 0xC33CF5A5 or 0xA5C33CF5). The second has
an illegal kind. The other two have the kinds of SHOT_END and CFG_END, and the
aligned receiver takes them as illegal words too, so the sensor must not send
them. The IDLE words after a slip therefore return the receiver to hunting, and
it aligns again on the IDLE words that follow, by the end of the eighth IDLE
word after the slip.

CRC-16
~~~~~~

Frames and configuration packets use CRC-16 with polynomial 0x1021
(x^16 + x^12 + x^5 + 1), initial value 0xFFFF, no reflection and no final XOR.
It runs over bytes, most significant byte of each word first. The check value
of the ASCII string ``123456789`` is 0x29B1.

* A frame's CRC covers the four bytes of its SHOT_START and of each EVENT, in
  order. IDLE words inside a frame are allowed and are not covered.
* A packet's CRC covers its CFG_HEAD and each CFG_DATA word.

Shot framing
~~~~~~~~~~~~

A frame is SHOT_START, any number of EVENT and IDLE words, and SHOT_END. The
receiver keeps the frame state in the rx_clk domain and writes these entries
into the link's event FIFO:

==========  =======  ======================================================
Entry       [31:30]  Fields
==========  =======  ======================================================
event       00       [23:14] pixel, [13:0] timestamp
shot start  01       [15:0] shot number
shot end    10       [15:0] shot number, [16] bad, [28:17] dropped events
                     (saturating)
config      11       [27:24] kind, [23:0] word bits [23:0], [29] inside a
                     frame
==========  =======  ======================================================

Rules, in the rx_clk domain:

* SHOT_START outside a frame opens one and records its shot number.
* SHOT_END inside a frame closes it. The shot-end entry is bad when the CRC
  differs, or when anything in the frame went wrong (below).
* SHOT_START inside an open frame does not close it. The frame is marked bad,
  keeps running, and the next SHOT_END closes it with the newer shot number.
  One false shot start therefore costs one shot, and never adds a pass. The
  newer shot-start entry is written to the FIFO, and the core side takes its
  number for the open frame.
* Loss of alignment closes an open frame with a bad shot end.
* While the link is disabled the rx side closes any open frame without an
  entry, ignores frame words, and still passes configuration words.
* SHOT_END outside a frame (its SHOT_START was lost) writes a bad shot end
  whose number is the previous frame's plus one (0 for the first frame after
  a reset).
* EVENT outside a frame is dropped and counted in the next shot end's dropped
  field. A disable clears this count. An illegal word inside a frame marks it
  bad, and an illegal word of a legal kind (an IDLE word read off its phase)
  is never taken as that kind.
* Configuration words are passed through with their inside-a-frame flag. The
  configuration unit drops packets that were inside a frame.
* When the FIFO is full, an entry is dropped and the open frame is marked bad.
  A shot end that finds the FIFO full waits in a one-entry register on the
  write side. Until it is written, later events are dropped and counted in the
  next shot end's dropped field, and other words are dropped without a count.

Event FIFO
~~~~~~~~~~

Each receiver writes a dual-clock FIFO of ``EVENT_FIFO_DEPTH`` entries (8, 16
or 32) with Gray-coded pointers through two-flop synchronizers. The entry
width is 32 bits. The read side is in core_clk.

Core side of a link
~~~~~~~~~~~~~~~~~~~

The link's core-side tracker reads the FIFO and follows the frame state from
the shot start and shot end entries. It forwards events and shot ends to its
slice, and configuration entries of link 0 to the configuration unit.

* Events and shot ends are dropped until the first shot start read after every
  slice reports ready (``sts_ready``), and again after a link reset, a disable
  or a stopped clock, until the next shot start. A held-back shot end adds its
  dropped field to the dropped events and does not count as a bad frame.
  Configuration entries of link 0 are never held back once link 0 is aligned
  and the core domain is out of reset.
* An event whose pixel bits [9:8] differ from the link number is dropped.
* The tracker inserts a bad shot end, numbered as the open frame, when a frame
  is open and the link is disabled, reset, or its rx_clk has stopped. The
  activity monitor calls rx_clk stopped when no rx_clk edge has been seen for
  16 core_clk cycles. With its synchronizer this is the 19th or 20th core_clk
  rise after the last rx_clk rise (131 to 145 ns). A stopped clock also
  requests a link reset, so the rx side cannot close the same frame a second
  time when its clock returns.
* Dropped events (both sides) and bad shot ends are counted here, per link,
  for the host status words.

Configuration
-------------

A packet is CFG_HEAD, n CFG_DATA words and CFG_END, on link 0, between frames.
It is dropped and counted when it was inside a frame, its CRC differs, the
number of data words differs from n, or a CFG_DATA or CFG_END arrives with no
CFG_HEAD. CFG_DATA words with no CFG_HEAD count as one dropped packet,
together with the CFG_END that ends them, and a CFG_END that follows neither a
CFG_HEAD nor such words counts as one. A packet with more data words than n
counts as one. A CFG_HEAD during a packet drops the old packet and starts a new
one. A packet with a good CRC is committed on its CFG_END as one set.

The registers are listed in the interface description. Top registers take
effect at commit. Slice parameters are delivered to every slice on its
configuration port, followed by a commit word with the packet's shot number.

Shot numbers compare by serial arithmetic. Shot s is at or past a when
``((s - a) mod 65536) < 32768``.

Pending sets
~~~~~~~~~~~~

Each slice has a staging set and two pending sets. Each pending set holds the
values written, a written-mask and its shot number. At a commit word the
staging set merges into the pending set with the same shot number, or else
into a free one. Before delivering a packet the configuration unit checks
``sts_cfg_full`` of every slice whose link is running (enabled, aligned and
with rx_clk present), and drops and counts the whole packet when any of them
has both sets in use. A slice whose link is not running and that has no free
set drops the commit and counts it. Packets that the configuration unit drops
are counted in slice 0's status byte, together with slice 0's own dropped
commits.

At the start of a pass for a good shot end, each pending set whose shot number
the marker's is at or past is loaded into the active parameters (older number
first, written fields only) and freed. A pass for a bad shot end loads nothing.

Slice
-----

Memories
~~~~~~~~

========================  ==================================  ===============
Memory                    Macro                               Word
========================  ==================================  ===============
track state               RM_IHPSG13_1P_256x64_c2_bm_bist     track word
accumulator bank 0 and 1  RM_IHPSG13_1P_256x64_c2_bm_bist     bank word
snapshot buffer (top, 4)  RM_IHPSG13_1P_256x48_c2_bm_bist     snapshot word
========================  ==================================  ===============

Every memory read drives a register at the macro with no logic between.
``A_DLY`` is tied high.

Bank word
~~~~~~~~~

Bit 63 is the format: 0 is track format, 1 is search format.

==========  ======================================================
Bits        Track format
==========  ======================================================
[62:49]     gate low, bins
[48:35]     gate high, bins
[34:27]     count, saturating at 255
[26:5]      offset sum, the sum of (timestamp - gate low)
[4:0]       zero
==========  ======================================================

In search format bits [4b+3:4b] hold bin b (b = 0 to 14), and bits [62:60]
are zero. An event with timestamp t falls in bin t[13:10]. Timestamps of
15,360 and more (bin 15) are ignored.

Event update, track format: when gate low <= t <= gate high and count < 255,
count is incremented and t - gate low is added to the offset sum. Search
format: bin t[13:10] is incremented, saturating at 15, unless t[13:10] is 15.

Track word
~~~~~~~~~~

=========  ========  =========================================================
Bits       Field     Format
=========  ========  =========================================================
[63]       mode      1 tracking, 0 searching
[62:60]    miss      consecutive empty shots; 7 from acquisition to the
                     first measurement (unmeasured)
[59:42]    depth     unsigned Q14.4 bins, d
[41:30]    velocity  signed Q6.6 bins per shot, v; when unmeasured, v is 0
                     and bits [32:30] hold the consecutive empty shots
[29:19]    p00       unsigned Q7.4 bins^2, limited to 1 to 2047
[18:9]     p01       signed Q5.4, limited to -512 to 511
[8:0]      p11       unsigned Q5.4, limited to 0 to 511
=========  ========  =========================================================

A searching pixel's track word is all zero. The clear sweep after reset writes
all-zero track words and search-format bank words with every bin at zero.

Update arithmetic
~~~~~~~~~~~~~~~~~

All values are integers. ``>>`` is an arithmetic shift (floor). ``sat(x, lo,
hi)`` limits x to [lo, hi]. Parameters are the active ones of the pass. Let c
be the bank word's count and S the offset sum.

Prediction to this shot:

* d1 = sat(d + (v >> 2), 0, 262143)
* p00_1 = sat(p00 + 2 p01 + p11 + Q_DEPTH, 1, 2047)
* p01_1 = sat(p01 + p11, -512, 511)
* p11_1 = sat(p11 + Q_VEL, 0, 511)

Measurement, for c > 0, with the reciprocal table rn(c) = floor(4096 / c + 1/2)
(rn(1) = 4096):

* z = (gate low << 4) + ((S * rn(c)) >> 8)
* r = (R_MEAS * rn(c)) >> 12
* y = z - d1

Gain. e is the position of the leading one of s = sat(p00_1 + r, 1, 65535)
(0 to 15), m = ((s << 8) >> e) - 256 is the eight bits below it, and the
table L(m) = floor(131072 / (256 + m) + 1/2):

* k0 = sat(p00_1 * L(m) * 2 >> e, 0, 1023), computed as
  ``(p00_1 * L(m)) << 1 >> e``
* k1 = sat(p01_1 * L(m) * 2 >> e, -1024, 1023), the same with a signed p01_1,
  and 0 in the first measurement after acquisition, whose innovation
  is mostly the target's place in its coarse bin

Correction:

* d = sat(d1 + ((k0 * y) >> 10), 0, 262143)
* v = sat(v + ((k1 * y) >> 8), -2048, 2047)
* p00 = sat(p00_1 - ((k0 * p00_1) >> 10), 1, 2047)
* p01 = sat(p01_1 - ((k0 * p01_1) >> 10), -512, 511)
* p11 = sat(p11_1 - ((k1 * p01_1) >> 10), 0, 511)

Two-shot prediction from the new state, for the gate written back:

* d2 = sat(d + (v >> 1), 0, 262143)
* q2 = sat(p00 + 4 p01 + 4 p11 + 2 Q_DEPTH, 0, 65535)
* w = min(GATE_MAX, GATE_MIN + (q2 >> 4))
* centre = min((d2 + 8) >> 4, 16383)
* gate low = max(0, centre - w), gate high = min(16383, centre + w)

An unmeasured pixel has not been measured since acquisition, so its d is still
the centre of its coarse bin b = d >> 14. Its gate covers the whole bin and
GATE_MIN on either side, wherever the target lies in the bin:

* gate low = max(0, (b << 10) - GATE_MIN)
* gate high = min(16383, (b << 10) + 1023 + GATE_MIN)

Per-pixel decision
~~~~~~~~~~~~~~~~~~

The pass decodes the bank word by its format bit.

=========  ==========  ========  ===============================================
Marker     Mode        Format    Action
=========  ==========  ========  ===============================================
good       tracking    track     c > 0: predict, correct, miss = 0.
                                 c = 0: predict only, miss + 1, and revert
                                 when miss + 1 is at least MISS_LIMIT.
                                 Miss is the count of empty shots, also
                                 for an unmeasured pixel.
good       searching   search    acquire when the largest bin (lowest index on
                                 a tie) reaches ACQ_THRESH, else stay.
good       mismatch    either    predict only, miss unchanged
bad        any         any       predict only, miss unchanged, no acquisition
=========  ==========  ========  ===============================================

Predict only means the new state is the prediction (d1, v, p00_1, p01_1,
p11_1). A tracking pixel's bank word is rewritten in track format with the
two-shot gate, count and sum zero. A searching pixel's bank word is rewritten
in search format with every bin zero, and its track word stays zero.

Acquisition makes the pixel unmeasured with no empty shots: mode 1, d = (bin
<< 14) + (512 << 4), v = 0, p00 = P_INIT (at least 1), p01 = 0, p11 = 64, and
the gate of the coarse bin. The pixel keeps that gate and v = 0 until the
first shot in which the gate holds an event, and reverts after MISS_LIMIT
empty shots in a row like any tracking pixel. Revert writes an all-zero track
word and a search-format bank word.

Pass schedule
~~~~~~~~~~~~~

Cycle 0 is the cycle in which the slice accepts a shot-end marker into its
pass. At cycle 0 the pass latches its parameters, loads due pending sets and
decides whether it captures a snapshot. It reads pixel i from the track state
and the finished bank at cycle 2i + 3, and writes both back at a fixed odd
latency of at most 17 cycles. ``sts_pass_done`` pulses after the last write,
and ``sts_pass_cycles`` gives the cycle of that last write, at most 530.

Events for the next shot go to the other bank from the cycle after the marker.
A second marker that arrives while the pass still owns a bank waits in a
one-entry holding register, and the events behind it wait at the port.

Snapshot
--------

A good pass captures when its shot number is a multiple of SNAP_N and
``snap_take`` was high at cycle 0. It then sends one snapshot word per pixel
on ``snap_valid``, ``snap_addr`` and ``snap_data``. A capture that is due with
``snap_take`` low is skipped and counted.

=========  ==============================================================
Bits       Snapshot word field
=========  ==============================================================
[47:30]    depth, Q14.4 bins
[29:18]    velocity, Q6.6 bins per shot
[17:10]    confidence: 255 - min(255, p00 >> 3) when tracking, else 0
[9]        mode
[8:6]      miss, consecutive empty shots
[5:0]      zero
=========  ==============================================================

Host link
---------

``tx_data[7:0]`` carries one byte per tx_clk period, launched on tx_clk_div.
Between frames it is 0x00. A frame is:

==========  =====  ============================================================
Offset      Bytes  Content
==========  =====  ============================================================
0           2      sync 0xA5, 0x5A
2           2      frame count, 0 in the first frame after reset, then
                   incremented each frame
4           2      shot number of the capture
6           1      fresh mask, bit k set when slice k's entries are from this
                   shot
7           32     per slice k = 0 to 3, 8 bytes: longest pass since the last
                   frame (16 bits), dropped events (16), bad frames (16),
                   skipped captures (8), dropped configuration packets (8)
39          6144   snapshot words, slice 0 pixel 0 first, six bytes each,
                   most significant byte first
6183        2      CRC-16 of bytes 2 to 6182
==========  =====  ============================================================

Multi-byte fields are most significant byte first. Status counts saturate and
clear when their frame is sent. A frame takes 6,185 tx_clk periods (89.96 us).

A shot waits for its frame from the end of its first capture. The frame for
shot s starts when every slice of its set has finished capturing s, or 2,048
core cycles after the first slice finished it, whichever comes first. The set
holds the slices whose links were enabled and running when the first capture
of s began, and still are. If that capture overlapped captures of other
shots, the set is taken when the earliest of them began. A capture still in
progress is always waited for. A slice whose buffer does not hold s is sent
from its last contents and marked stale. Every frame start keeps a guard of
32 core cycles. With no frame being sent, the sync byte 0xA5 leaves on
``tx_data`` 36 or 37 core cycles after ``sts_pass_done`` of the last capture
that the frame waits for: one cycle of the top's status register, the guard,
the wait for a tx_clk_div edge and two cycles to the pins.

When the first capture of another shot t ends while s waits, t is queued. At
the start of the frame for s, t takes its place and keeps the count of 2,048
cycles that began with s, which runs out while that frame is sent. The frame
for t therefore follows as soon as the frame for s and its guard are over,
whatever its slices have captured. One shot can be queued. A shot whose first
capture ends while another one is queued gets no frame.

One frame is sent for each shot number. A capture of s that ends after the
frame for s has started is sent, marked stale, in the next frame: its buffer
keeps s until then. Only a capture of s that ends after that next frame has
started as well is taken as a new shot. A slice's ``snap_take`` is low while
its buffer is being sent.

Clocks and modes
----------------

==============  ===========================  =========  ==============  ==================================
Clock           Source                       Period     Uncertainty     Drives
                                                        (setup / hold)
==============  ===========================  =========  ==============  ==================================
core_clk        pad, south edge              7.273 ns   200 / 50 ps     slices, FIFO read sides,
                                                                        configuration, snapshot, SRAMs
rx_clk0 to 3    pad of each sensor link      10 ns      300 / 50 ps     receiver k up to its FIFO write
tx_clk_div      core_clk / 2, internal       14.545 ns  400 / 50 ps     host byte registers
tx_clk          generated on the output pad  14.545 ns  400 / 50 ps     forwarded with the host link
==============  ===========================  =========  ==============  ==================================

The rx clocks are asynchronous to core_clk and to each other. tx_clk_div is
synchronous to core_clk and timed with it.

There are two modes. In ``func`` every clock runs as above. In ``shift``
(scan_mode and scan_en high) every clock comes from its pad at 25 MHz, the
tx_clk_div registers are clocked from core_clk through a clock mux, and the
reset synchronizers pass rst_n straight through.

Receive timing
~~~~~~~~~~~~~~

Data changes 0.8 to 6.5 ns after the launching rx_clk rise at the pins and is
captured on the next rise, which leaves a 4.3 ns window. With d the delay from
a data pin to its capture flop and L the clock insertion to that flop, hold
slack is about 0.8 + d - L and setup slack about 3.5 + L - d, less the flop's
own setup and hold and the uncertainty. Each nanosecond of extra clock tree
moves a nanosecond from hold to setup, so the capture flops sit on a shallow
branch of their own: one buffer after the clock pad drives a length-matched
spine to the eight capture flops, which are placed opposite their data pads.
The rest of the receiver hangs on a separate branch. The clock pad is the
middle one of its link's nine pads.

Transmit timing
~~~~~~~~~~~~~~~

The host needs data stable from 6.5 ns before to 1.0 ns after each tx_clk
rise at the pins, so data may change between 1.0 and 8.05 ns after the rise.
Data is launched on tx_clk_div, and the tx_clk pad is driven by a flop on the
falling edge of core_clk that takes the inverse of the divider. The forwarded
rise therefore leads the data change by half a core period (3.64 ns), which
leaves about 2.6 ns on the hold side and 4.4 ns on the setup side before pad
mismatch, OCV and uncertainty. A 45 to 55% core_clk duty cycle moves this by
0.36 ns. Data and clock use the same pad type into 8 pF, so the pad delays
cancel to first order.

Crossings
~~~~~~~~~

================================  =====================================================
Crossing                          Scheme
================================  =====================================================
rx_clk k to core_clk              event FIFO: Gray pointers through two-flop
                                  synchronizers, entries read behind the synchronized
                                  pointer; the aligned flag and the activity toggle
                                  through two-flop synchronizers
core_clk to rx_clk k              link reset request through a two-flop synchronizer,
                                  held until its acknowledge returns the same way
core_clk to tx_clk_div            synchronous, timed normally
rst_n to every domain             asynchronous assert, release through a two-flop
                                  reset synchronizer per domain
================================  =====================================================

Every crossing path is bounded by ``set_max_delay -ignore_clock_latency`` of at
most 7.0 ns with ``set_false_path -hold``. There are no clock groups. The
dropped-event and bad-frame counts are kept on the core side from the shot-end
entries, so no counter crosses a clock domain.

Resets
------

``rst_n`` is asynchronous and active low. Every domain has its own reset
synchronizer, so registers clear as soon as rst_n falls and leave reset two
edges of their own clock after it rises. A domain whose clock is stopped stays
in reset until its clock runs. The minimum rst_n pulse is 40 ns, four periods
of the slowest clock (rx_clk), so that every synchronizer sees the pulse even
when a clock edge falls inside it, and both sides of each FIFO are in reset at
the same time.

===================  ===================================================================
Reset                Effect
===================  ===================================================================
rst_n                every domain. Slices run their clear sweep (256 cycles) with
                     evt_ready and sts_ready low. Snapshot buffers are stale. Receivers
                     hunt for alignment, and the core side holds back events and markers
                     until the first shot start after every slice is ready.
link reset k         a request from configuration (LINK_RESET) or from a stopped rx_clk.
                     The rx side of link k is reset, the FIFO read side is held until the
                     acknowledge returns, and an open frame is closed on the core side
                     with a bad shot end. The slice and other links are not affected.
slice rst_n          the slice's own reset, driven by the chip's core_clk synchronizer.
                     The minimum is one core_clk cycle. The slice clears its macros and
                     refuses events until the sweep ends.
===================  ===================================================================

While a domain is in reset its ports accept nothing: evt_ready is low, the
FIFO's write side is held in reset with the receiver, and the host link sends
idle bytes.

Sizes and margins
-----------------

* Event rate. A link carries 25 M words/s, 20 M events/s with framing at 250
  kHz shots. A slice takes one event per two cycles (68.75 M/s), so the event
  path runs at about 30% load, and each 8-entry FIFO drains faster than it
  fills except while a marker waits.
* Pass length. 256 pixels at two cycles each take 512 issue cycles. The first
  read is at cycle 3 and the last at 513, so with a pipeline of at most 17
  cycles the last write is at 530 or earlier. The receiver, the crossing and
  the top pipeline add at most 10 cycles, within the 540 allowed from the pins.
  The shortest shot period is 550 cycles, so in normal running no marker waits.
* Host frame. 6,185 bytes at one per tx_clk period take 89.96 us. With the
  longest start delay of 2,048 core cycles (14.9 us) a frame ends 104.9 us
  after its capture, inside the 128 us of 32 shots. A queued shot, whose
  slices capture on another phase of SNAP_N, waits for the frame ahead of it
  and its frame can end about 195 us after its capture.
* Receive window. 4.3 ns of valid data leaves about 0.7 ns of hold and 3.0 ns
  of setup with matched data and clock paths.
* Cell count. The estimate was about 15,000 cells a slice and 17,000 of the
  top's own, 77,000 in all (Horizon-TRK architecture, Units and estimated
  sizes). The release 1.0 sign-off counts 19,419 cells in the slice and 19,570
  in the top at synthesis, 97,246 with four slices, and 16 SRAMs are placed.
  These counts are now the planned size. The design is neither padded nor cut
  to meet the estimate, and ``EVENT_FIFO_DEPTH`` stays at 8, the end of its
  range (8 to 32) that comes nearest the planned top size (runs, Event FIFO
  depth from the first chip synthesis). Both counts are taken before scan
  replacement and include the ABC buffers and ties. The SRAMs and slices are
  left out, and so are the 24 supply pads, but the top's 57 signal pads are
  counted.
* Cells by unit. A hierarchy-keeping synthesis of the RTL at commit
  ``6674a36`` counts 15,255 cells in the slice and 14,908 in the top, 21% and
  24% below the sign-off counts with nearly the same flops. We take only its
  shares per unit and apply them to the sign-off counts less buffers and
  ties. In the slice the update pass comes to about 11,300 cells against
  9,000. Its filter has seven multipliers of 10 to 12 bits a side, and 728 of
  its 1,239 flops carry the 73-bit pixel state down ten pipeline stages. The
  event path comes to about 3,400 against 2,000, because each bank has its own
  datapath and the event port adds an eight-entry skid buffer of about 800.
  Control comes to about 3,100 against 1,500, because the parameters are held
  four times (staging set, two pending sets, active set), which alone takes
  about 1,700. The SRAM wrappers' read data registers add about 200. Buffers,
  ties and clock gates come to 1,378 against the 2,500 planned with scan,
  since scan flops replace plain flops only at the floorplan. In the top the
  link receivers come to about 12,500 against 12,000 (about 4,300 of it in the
  four event FIFOs), and the snapshot buffers, host transmitter, status counts
  and slice pipeline to about 4,100 against 3,500. The top's 1,561 ABC buffers
  and 57 signal pads account for the rest.

Floorplan
---------

Chip
~~~~

* Pads: links 0 and 1 on the west edge (link 0 south of link 1, each centred
  on its slice row), links 2 and 3 on the north edge (link 2 west of link 3),
  the host link in the middle of the east edge, and core_clk, rst_n and scan
  on the south edge with core_clk under the column channel. Each link's nine
  pads are contiguous with the clock pad in the middle. Core and I/O supply
  pads stand on every edge.
* The slices form a 2 x 2 array: u_slice0 south-west R0, u_slice1 north-west
  MX, u_slice2 north-east R180 and u_slice3 south-east MY. Every slice signal
  pin is on the slice's west edge, so mirroring turns the pins of slices 0
  and 1 toward the west strip and those of slices 2 and 3 toward the east
  strip. Each slice's snapshot pins then lie at the corner nearest its
  buffer, and all four clock pins face the column channel at mid-height of
  their slices.
* The channels are 20.16 um (column) and 18.90 um (row). Hard placement
  blockages keep every cell out of them, and the global route closes the row
  channel and keeps only a tenth of the column channel, which carries the
  core_clk trunk and the slices' reset. No other signal crosses the array.
* West strip: receivers 0 and 1 at their pads. North strip: buffers 1 and 2
  above their slices with their pins up, and receivers 2 and 3 in the band
  between them and the pads. East strip: the host transmitter at its pads and
  the events of slices 2 and 3 on their way down from the north strip. South
  strip: buffers 0 and 3 on the core's south edge with their pins up,
  configuration between them, reset and scan control at the pads.
* Each buffer is read through a request register and a data register on the
  way, so no read path crosses the die in one cycle. The payload word that
  the host sends a byte at a time is loaded and shifted beside each pair's
  data register, so only its top byte runs to the host. Configuration,
  status and the read streams of buffers 0 and 1 run from west to east
  through the north and south strips.

The strips are sized from their contents. Cell areas after scan replacement
come from the floorplan database of ``386dad0``, where the strips were sized,
with each unnamed gate counted to the unit of the register that it drives:

==============================  ============  =================================
Unit                            Area (um2)    Strip
==============================  ============  =================================
receivers 0 and 1               145,222       west
receivers 2 and 3               141,139       north, spilling east
snapshot buffers' logic         63,622        beside each buffer, and on the way
host transmitter                43,988        east
configuration                   35,031        south
status registers and others     7,165         near the slices' status pins
total (A)                       436,167
==============================  ============  =================================

* West strip, 70.08 um: the two receivers in 70.08 x 2320.92 um would give 89%
  on their own. About a quarter of each receiver (its core-side FIFO read and
  event registers) is placed toward the south and north strips. The strip ran
  at 58.6% after placement in the last run of the rebuild's first global
  routes (runs, Chip floorplan rebuild, Global route).
* East strip, 99.36 um: sized from its tracks. At its north end it carries the
  events of slices 2 and 3 (2 x 43 nets), the north pair's byte stream with
  its two strobes and the requests (10 + 2 x 9 nets), slice 2's snapshot port
  (58) and a slice's status (33), about 250 vertical nets. At 0.42 um pitch
  the strip has 236 Metal2 and 236 Metal4 tracks, 389 of them left when the
  global route held back 25% of Metal2 and 10% of Metal4. Signals keep to
  Metal2 to Metal5, so the top metals add none. The width is taken from the
  west strip at the same die. The cells in the strip use part of these tracks, which a strip of 114.72 um
  taken from the north and south strips did not cure: the south strip's band
  then overflowed instead (runs, Chip floorplan rebuild).
* South strip, 177.66 um (47 rows): a buffer (118.78 um) on the core edge and
  a 58.88 um band under the slices for the buffers' pins and registers.
  Configuration takes the 735.68 um between buffers 0 and 3. Slice 0's
  snapshot and status ports turn from the west strip into this band, and so
  does the part of receiver 0 that the west strip cannot hold, on its way to
  the configuration. The global router closes Metal5 over a buffer when
  Metal5 is the top routing layer, so the band's Metal3 and Metal5 are the
  only flat tracks between the west strip and the south strip. At 51.32 um
  the route on the stand-in views overflowed by about 100 at both ends of
  buffer 0, one or two tracks in each gcell of the band's height there, so
  the band took the two rows that stood between the slices and the north
  buffers. Those rows held no cells and, on the route, hardly a free track.
  The band is still the most congested part of the global route at the
  south-west corner (see Corners of the array below).
* North strip, 181.44 um (48 rows): a buffer on the slices' north edge and a
  62.66 um band up to the pads for receivers 2 and 3, which also fill the
  728 um between the buffers.
* Core 2098.08 x 2320.92 um, die 2838.24 x 3061.80 um (8,690,123 um2 in the
  release 1.0 sign-off, within the goal of 8,700,000 um2). The free area is
  the core less four slices and four buffers, 878,052 um2, so A gives 49.7%
  utilization. As built, with the byte-stream read and the shared data
  registers, the top's cells come to 49.30% after scan (``make utilization``
  on the floorplan database, run by ``make signoff`` at ``2ffe8ff``).
* The global route holds back 15% of Metal2, 5% of Metal3 and nothing above,
  and the release build routes without overflow (runs, Chip floorplan
  rebuild, Clock balance on the route). Metal2 keeps the most for the cells'
  pin access.

Corners of the array
~~~~~~~~~~~~~~~~~~~~

Every net between two strips that do not face each other turns at a corner
of the slice array, and so do the slices' snapshot and status ports on their
way to the buffers:

* South-west: slice 0's snapshot and status pins at the south end of its west
  edge, into the band under the slice and along it to buffer 0's pins, and
  the configuration words of link 0 from receiver 0 in the west strip to the
  configuration unit in the south strip.
* North-west: slice 1's snapshot and status pins at the north end of its west
  edge, up to buffer 1's pins above the slice, and the nets between the west
  and north strips.
* North-east: the events of slices 2 and 3 from receivers 2 and 3 in the
  north strip, turning down the east strip, with slice 2's snapshot and
  status ports and the north strip's read stream toward the host.
* South-east: slice 3's snapshot and status ports to buffer 3, and the south
  strip's read stream into the east strip toward the host.

The corner itself is a turning area: the part of the west or east strip
beside the band where these nets run (between the south buffers' top edge
and the array, and above the north buffers). Placed at the strips' density,
the release 1.0 layout put the receivers' spill, 31 corner buffers and the
repairs' buffers there, and the south-west corner held about 390 cells in
7,400 um2 of free rows. The layout for release 1.0.1 changes four things:

* During placement every other pair of rows in each turning area is blocked,
  so the placer fills it to half density at most. The blockages are taken out
  after detailed placement (``flow/chip/corner_reserve.tcl``).
* A buffer for the nets taken around the array stands on its sinks' side,
  40 um past the corner, and not at the corner point
  (``flow/chip/ring_buffers.tcl``).
* The host read and frame registers are fixed on every other row of the east
  strip, at mid-strip and centred on the array's middle. Two to a row against
  slice 3's edge they filled a 100 um window to 97%.
* The placement density is 0.58, where it was 0.60.
* The column channel's two mouths, the strips' rows within 100 um of the
  array's edge and of the channel's middle, are reserved the same way during
  placement. The north mouth, where the channel's nets meet the snapshot
  unit's north word and link 2's receiver logic, was the top's densest window
  on CI's stand-in slice views (67.2%).

A register word that the placer leaves in two opposite strips is joined in one
of them before the scan chains are stitched (``flow/chip/split_words.tcl``):
link 1's status count, stepped by the link and read by the host transmitter,
had bits 12 and 13 south of the array and the rest north, and its carry went
around the array (core_clk -2.298 ns at the tree stage). Bits whose index lies
within the span of the word's largest group join it, and the word goes to the
strip with more of its connections unless the other strip's 100 um window
stays more than two points emptier with the moved cells.

We hold the placed top to a bound of 70% in every 100 x 100 um window of
its rows, stepped by 10 um (``scripts/window_density.py``, ``make
chip-window-density``, in CI on the placement that CI makes). A window is
judged when at least half of it is free rows, because a window that lies
mostly over a slice or a buffer measures only the sliver of rows along that
edge. The global route of each corner is drawn by ``make
chip-corner-congestion``. The runs behind these choices, and the ideas that
were dropped, are in runs, Release 1.0.1.

Chip clock trees and repairs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* core_clk: the pad's output drives a root buffer at the column channel's
  south mouth, which drives a trunk up the column channel. At its crossing
  with the row channel four arms run to a tap in the middle of each strip,
  and the tree builder grows each strip's tree below its tap only
  (``flow/chip/clock_tree.tcl``). The slices hang on the arms' net, one
  buffer below the crossing for slices 0 and 3 and one above it for slices
  1 and 2, so that both pairs see the same path. The slices' reset follows
  the trunk, and the top's synchronized reset is rebuilt the same way, one
  buffered net a strip.
* Skew budget: every register and SRAM clock pin of core_clk and tx_clk_div
  counts, referred to the core_clk pad. After the tree the top's taps are
  balanced to the latest of them and of the slices' pins plus each slice's
  own insertion (``CHIP_SLICE_INSERTION``), with delay cells ahead of an
  early tap. A slice's clock buffers stand in the channels, so a slice is
  never delayed.
* Balance on the route: the placement estimates put the core taps' registers
  about 0.4 ns later than the route does, while the divided clock's kept their
  time (runs, Chip floorplan rebuild, Clock balance on the route), so the
  routed repair balances the top's pins again on the extraction at slow
  (``flow/chip/clock_balance.tcl``). One edit at a time, chosen on the
  predicted spread: a buffer or delay cell ahead of one of the earliest pin's
  tree buffers, or a delay cell ahead of the latest pin's tap taken out or
  made smaller, while the spread falls and stays over 0.45 ns.
* The base detailed route skips its antenna repair, since the routed repair
  takes every wire out; the route of the repaired database repairs the
  antennas.
* The snapshot buffers' clock pins are held back from the tree builder and
  then join the nearest core_clk register leaf. On a strip's net the builder
  gave them a macro tree of four levels against the registers' nine, which
  clocked them 0.45 ns before the earliest register (runs, Chip floorplan
  rebuild, Clock skew in the top).
* The reset synchronizer and its scan bypass stand at the channel's south
  mouth, each cell on a place of its own: the tree builder dropped one of
  two clock sinks that stood on one point.
* rx_clk: each pad drives a spine buffer for the link's eight capture flops,
  length-matched along the core edge, and a branch buffer for the rest of
  the receiver, on which the tree builder works. The tree builder moves the
  driver of each net that it builds to the middle of its sinks, so the
  branch buffer stands FIRM on the free site nearest its pad, 57 to 59 um
  from the pad pin (runs, Chip floorplan rebuild, Wire estimates).
* tx_clk_div: the divider register, its clock mux and its feedback inverter
  stand beside the core_clk root, clocked from the pad's own net. The mux
  drives a tx_clk_div trunk: one arm up the column channel to a tap in the
  north strip, one along the south strip to the array's south-east corner,
  where it parts for taps in the east and south strips. The tree builder
  grows each tap's tree within its strip. The divider's other loads (the
  host's logic and the next scan flop) leave through a buffer of their own,
  which repair may extend and delay.
* Long clock leaves: on every clock net driven by a buffer, registers more
  than 150 um from the driver are grouped by place, at most eight within
  60 um, and each group gets a buffer of its own at its centre
  (``flow/chip/repair_clocked.tcl``).
* Repairs: the tree stage repairs setup and hold at both corners. With two
  corners loaded, tx_clk_div takes the slow corner's latency up to its
  divider at the fast corner too, so hold from core_clk into tx_clk_div is
  left out there and repaired in a session with the fast corner alone
  (``flow/chip/hold_fast.tcl``). The global route repairs again. After the
  detailed route the routed database is repaired on its extracted
  parasitics, first at three corners (clock-pin slew, slew, capacitance,
  setup, hold) and then at the fast corner alone for the hold left out
  before (``flow/chip/eco.tcl``, ``flow/chip/eco_place.tcl``). The detailed
  router cannot continue from its own wires at some macro, pad and slice
  pins, so the repaired database is routed anew from its global route, as
  the flow variant ``eco``.
* The two-corner repairs leave the transmit lanes alone: tx_clk is
  generated on its pad from core_clk, and with both corners loaded its
  latency mixes them. Their hold is repaired with the fast corner alone.
* Wire estimates: every session of the chip flow sets the platform's wire
  values at sign-off's corner scale (1.12 at slow, 0.88 at fast), with
  Metal4 raised by 1.18 and Metal5 by 1.87 to the values that sign-off's
  extraction gives on the strips' long nets (``flow/chip/corner_rc.tcl``,
  runs, Chip floorplan rebuild, Wire estimates).
* Rows stop 2.5 um from every block. A cell's NWell runs 0.29 um past the
  end of its row and a snapshot buffer's NWell reaches its edge, while NW.b1
  wants 1.8 um of PWell between them.

Slice
~~~~~

* Bank 0 along the top edge (R0, pins down), the track-state macro in the
  middle (R0, pins down), bank 1 along the bottom edge (MX, pins up).
* The core is the macro width plus two 80 um channels (944.64 um wide). Its
  height follows from the cell area after scan replacement: 327,817 um2 at
  52% plus the macros' 279,542 um2 gives 963.90 um (255 rows), for 51.95%
  utilization (runs, Slice synthesis and core size, Core size). The die is
  954.24 x 971.46 um.
* Every signal pin is on the west edge on Metal3: snapshot and status toward
  the south end, events in the middle, configuration and scan toward the
  north end. Only core_clk and rst_n are on the east edge, at mid-height, so
  that all four mirrored instances at the top present them to the column
  channel.
* The band between bank 0 and the track macro holds bank 0's event datapath.
  The larger band between the track macro and bank 1 holds bank 1's datapath
  and the update pipeline.
* Metal5 runs horizontally, so signals between the bands pass the ends of the
  track macro. The outline leaves about 80 um beside each end of the macros
  for them, and the channels beside the track macro hold no cells, so that
  their Metal2 and Metal4 tracks serve those nets alone.
* Clock nets reach their loads across the track macro through a buffer in the
  nearer end channel, with a buffer beside each far macro clock pin
  (``flow/slice/clock_bands.tcl``). Wires over the macro detour through the
  channels anyway, and a tree balanced on straight estimates clocked the track
  macro 0.77 ns after the earliest register at sign-off (runs, Slice rebuild,
  Clock skew). After the tree, branches that the tree builder's delay chains
  left late move up the chain (``flow/slice/repair_clocked.tcl``).

Power
~~~~~

* Slice grid on Metal5 (horizontal) and TopMetal1 (vertical), supply pins on
  TopMetal1. Metal5 straps cross the macros' Metal4 supply pins. Signals use
  Metal1 to Metal5.
* Chip signals and clocks use Metal2 to Metal5, the slices' own layers.
* Chip core ring and straps on TopMetal1 and TopMetal2, fed from the supply
  pads and joined to the slice pins from TopMetal2. The snapshot buffers get a
  horizontal Metal5 macro grid (2.2 um stripes 36 um apart, crossing each
  Metal4 supply pin three times) joined to TopMetal1. Wide TopMetal2 lines
  keep 5 um from parallel neighbours.
* The stack from each Metal1 rail up to a core TopMetal1 strap is two cuts
  wide (``-max_columns 2`` in ``flow/chip/pdn.tcl``). Ten cuts, the strap's
  whole width, left 3.98 um pads on Metal2 to Metal5 at every rail under
  every strap, about eight Metal2 tracks, and both detailed routes of the
  chip at ``3a1d8cf`` held a Metal2 short against such a pad, on the pin of a
  cell under the strap, for more than five iterations (runs, Release 1.0.1).
  One crossing carries the current of 60 um of one row.
* Static IR drop of 3% per rail is split 1.0% inside a slice and 2.0% from
  the pads to the slice pins and the top's cells.

Scan
----

Mux-D scan flops and clock gates with a test enable. The chip has four
chains. Chain k runs through receiver k's rx_clk flops, then top core_clk
flops, then slice k's own chain. A lockup latch sits at each change of clock
domain. The falling-edge flop that drives tx_clk heads its chain, and no chain
ends on the first stage of a synchronizer.

The chains are stitched after global placement (``flow/chip/scan_stitch.tcl``).
Receiver k's flops are ordered in a serpentine over 40 um bands, and a
``sg13g2_dllrq_1`` lockup latch, open while rx_clk is low, follows them. Each
core_clk flop joins the chain of its nearest slice while that chain has room,
which spreads the top's flops about evenly over the four chains. The scan_out
register takes the slice's scan_out on both its D and scan inputs. Chain 3
starts at the falling-edge tx_clk flop, whose output is the forwarded clock,
so the chain takes it through a tap buffer. That flop launches on the falling
edge and receiver 3's first flop captures on the next rising edge, which gives
the half period that a lockup latch would, so no latch stands between them.

RTL freeze
----------

The RTL was frozen at commit ``8c55097``. Later changes each name their
reason in the commit:

* scan_out is held low behind scan_mode, since sign-off found a functional
  budget on it that the function does not have.
* Snapshot reads cross the die through a request register at each buffer's
  pins and a pipeline stage each way, since buffers 0 and 1 stand about 2 mm
  from the host. The data stage is shared by each strip's pair of buffers,
  since four 48-bit buses overflowed the east strip.
* The slice holds its SRAMs' chip enables off while scan_mode is high, since
  the port was unread and a shift could write random words.
* The host's status copy asserts that it is loaded only while the host is
  idle, which the constraints' two-period setup on its paths to tx_data
  relies on.
* The payload word is shifted beside each pair's data register and sent to
  the host a byte at a time (8 nets a pair instead of 48), since the read
  buses still overflowed the east strip.
