import heapq
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from trk_model import PIXELS, Slice, at_or_past  # noqa: E402

LINKS = 4

# LINK WORDS
IDLE_WORD = 0xF5A5C33C
KIND_IDLE = 0xF
KIND_SHOT_START = 0x1
KIND_EVENT = 0x2
KIND_SHOT_END = 0x3
KIND_CFG_HEAD = 0x8
KIND_CFG_DATA = 0x9
KIND_CFG_END = 0xA
LEGAL_KINDS = (KIND_SHOT_START, KIND_EVENT, KIND_SHOT_END,
               KIND_CFG_HEAD, KIND_CFG_DATA, KIND_CFG_END)
# IDLE read one and three bytes late, illegal although their kinds are legal
SLIPPED_IDLE = (0x3CF5A5C3, 0xA5C33CF5)
CONFIG_KINDS = (KIND_CFG_HEAD, KIND_CFG_DATA, KIND_CFG_END)

# FIFO ENTRIES
ENTRY_EVENT = 0
ENTRY_START = 1
ENTRY_END = 2
ENTRY_CONFIG = 3
DROPPED_MAX = 0xFFF

# REGISTERS
REG_LINK_ENABLE = 0x00
REG_LINK_RESET = 0x01
SLICE_REG_FIRST = 0x10
SLICE_REG_LAST = 0x18

# HOST FRAME
FRAME_BYTES = 6185
SNAP_OFFSET = 39
STATUS_OFFSET = 7
CRC_OFFSET = 6183
SEGMENT_BYTES = PIXELS * 6
BYTE_DONT_CARE = 0x100
BYTE_PASS_LENGTH = 0x200
BYTE_CRC = 0x300

# TIMING, PICOSECONDS
RX_PERIOD = 10000
CORE_LATENCY = 80000
PASS_CYCLES = 540
PASS_LEAST_CYCLES = 500
SHOT_END_SPACING = 550
FRAME_TIMEOUT_CYCLES = 2048
CLEAR_CYCLES = 300
STOP_CYCLES = 20
RX_SETTLE_CHIP = 50000
RX_SETTLE_LINK = 300000
RX_SETTLE_STOP = 300000
AMBIGUOUS_LEAD = 100000
COMMIT_MARGIN = 300000
COUNTER_MARGIN = 1500000
CAPTURE_MARGIN = 1000000
SHOT_START_MARGIN = 500000


class TimingHazard(Exception):
    pass


# CRC-16
def crc16(data, crc=0xFFFF):
    for byte in data:
        crc ^= byte << 8
        for _ in range(8):
            crc = ((crc << 1) ^ 0x1021) if crc & 0x8000 else crc << 1
            crc &= 0xFFFF
    return crc


def word_bytes(word):
    return (word & 0xFFFFFFFF).to_bytes(4, "big")


def words_crc(words):
    return crc16(b"".join(word_bytes(word) for word in words))


def word_kind(word):
    return (word >> 28) & 0xF


def is_legal(word):
    kind = word_kind(word)
    if kind == KIND_IDLE:
        return word == IDLE_WORD
    return kind in LEGAL_KINDS and word not in SLIPPED_IDLE


# WORD ENCODING
def shot_start_word(shot, ignored=0):
    return KIND_SHOT_START << 28 | (ignored & 0xFFF) << 16 | shot & 0xFFFF


def event_word(pixel, timestamp, ignored=0):
    return (KIND_EVENT << 28 | (ignored & 0xF) << 24 | (pixel & 0x3FF) << 14
            | timestamp & 0x3FFF)


def shot_end_word(crc, ignored=0):
    return KIND_SHOT_END << 28 | (ignored & 0xFFF) << 16 | crc & 0xFFFF


def cfg_head_word(count, shot):
    return KIND_CFG_HEAD << 28 | (count & 0xFF) << 16 | shot & 0xFFFF


def cfg_data_word(address, value):
    return KIND_CFG_DATA << 28 | (address & 0xFF) << 16 | value & 0xFFFF


def cfg_end_word(crc):
    return KIND_CFG_END << 28 | crc & 0xFFFF


def frame_words(shot, events, idle_after=(), start_ignored=0):
    """SHOT_START, EVENT words (an IDLE after each index in idle_after), SHOT_END."""
    start = shot_start_word(shot, start_ignored)
    covered = [start]
    words = [start]
    for index, (pixel, timestamp) in enumerate(events):
        word = event_word(pixel, timestamp)
        covered.append(word)
        words.append(word)
        if index in idle_after:
            words.append(IDLE_WORD)
    words.append(shot_end_word(words_crc(covered)))
    return words


def packet_words(shot, writes, count=None):
    head = cfg_head_word(len(writes) if count is None else count, shot)
    body = [head] + [cfg_data_word(address, value) for address, value in writes]
    return body + [cfg_end_word(words_crc(body))]


# FIFO ENTRY ENCODING
def event_entry(pixel, timestamp):
    return ENTRY_EVENT << 30 | (pixel & 0x3FF) << 14 | timestamp & 0x3FFF


def start_entry(shot):
    return ENTRY_START << 30 | shot & 0xFFFF


def end_entry(shot, bad, dropped):
    return (ENTRY_END << 30 | (min(dropped, DROPPED_MAX) & 0xFFF) << 17
            | int(bool(bad)) << 16 | shot & 0xFFFF)


def config_entry(kind, bits, inside):
    return (ENTRY_CONFIG << 30 | int(bool(inside)) << 29 | (kind & 0xF) << 24
            | bits & 0xFFFFFF)


# RECEIVER, RX_CLK DOMAIN
class Receiver:
    """Word alignment and shot framing of one link, byte by byte."""

    def __init__(self):
        self.last_shot = None
        self.reset()

    def reset(self):
        self.shift = 0
        self.phase = None
        self.aligned = False
        self.idle_run = 0
        self.illegal_run = 0
        self.in_frame = False
        self.frame_shot = 0
        self.frame_bad = False
        self.crc = 0xFFFF
        self.dropped = 0
        self.last_shot = None

    def _close(self, bad):
        entry = end_entry(self.frame_shot, bad, self.dropped)
        self.last_shot = self.frame_shot
        self.dropped = 0
        self.in_frame = False
        return entry

    def word(self, word):
        entries = []
        for value in word_bytes(word):
            entries += self.byte(value)
        return entries

    def byte(self, value):
        self.shift = (self.shift << 8 | value) & 0xFFFFFFFF
        if self.phase is None:
            if self.shift == IDLE_WORD:
                self.phase = 0
                self.idle_run = 1
            return []
        self.phase += 1
        if self.phase < 4:
            return []
        self.phase = 0
        return self._phase_word(self.shift)

    def _phase_word(self, word):
        if not self.aligned:
            if word == IDLE_WORD:
                self.idle_run += 1
                if self.idle_run >= 4:
                    self.aligned = True
                    self.illegal_run = 0
            else:
                self.idle_run = 0
                self.phase = None
            return []

        if not is_legal(word):
            self.illegal_run += 1
            if self.in_frame:
                self.frame_bad = True
            if self.illegal_run < 4:
                return []
            entries = [self._close(True)] if self.in_frame else []
            self.aligned = False
            self.idle_run = 0
            self.phase = None
            return entries
        self.illegal_run = 0

        kind = word_kind(word)
        if kind == KIND_IDLE:
            return []
        if kind in CONFIG_KINDS:
            return [config_entry(kind, word, self.in_frame)]
        if kind == KIND_SHOT_START:
            if self.in_frame:
                self.frame_bad = True
                self.frame_shot = word & 0xFFFF
                return []
            self.in_frame = True
            self.frame_bad = False
            self.frame_shot = word & 0xFFFF
            self.crc = crc16(word_bytes(word))
            return [start_entry(self.frame_shot)]
        if kind == KIND_EVENT:
            if not self.in_frame:
                self.dropped += 1
                return []
            self.crc = crc16(word_bytes(word), self.crc)
            return [event_entry((word >> 14) & 0x3FF, word & 0x3FFF)]
        if self.in_frame:
            return [self._close(self.frame_bad or self.crc != word & 0xFFFF)]
        if self.last_shot is None:
            raise TimingHazard("SHOT_END outside a frame with no previous frame")
        self.frame_shot = (self.last_shot + 1) & 0xFFFF
        return [self._close(True)]


# CORE SIDE OF A LINK
class CoreLink:
    """Core-side tracker: frame state, hold-off, drops and counts."""

    def __init__(self, number):
        self.number = number
        self.reset()

    def reset(self):
        self.hold = True
        self.frame_open = False
        self.frame_shot = 0
        self.enabled = True

    def entry(self, entry, ready):
        """Returns a list of ('event', pixel, ts), ('marker', shot, bad),
        ('config', entry) and ('drop', n) items."""
        kind = entry >> 30
        if kind == ENTRY_CONFIG:
            return [("config", entry)] if self.number == 0 else []
        if not self.enabled:
            return []
        if kind == ENTRY_START:
            if self.hold and not ready:
                return []
            self.hold = False
            self.frame_open = True
            self.frame_shot = entry & 0xFFFF
            return []
        if kind == ENTRY_EVENT:
            pixel = (entry >> 14) & 0x3FF
            if self.hold or pixel >> 8 != self.number:
                return [("drop", 1)]
            return [("event", pixel & 0xFF, entry & 0x3FFF)]
        if self.hold:
            return []
        self.frame_open = False
        items = [("marker", entry & 0xFFFF, (entry >> 16) & 1)]
        dropped = (entry >> 17) & 0xFFF
        if dropped:
            items.append(("drop", dropped))
        return items

    def close(self):
        """Bad shot end for an open frame, then hold until a shot start."""
        items = []
        if self.frame_open and not self.hold:
            items.append(("marker", self.frame_shot, 1))
        self.frame_open = False
        self.hold = True
        return items


# CONFIGURATION UNIT
class ConfigUnit:
    def __init__(self):
        self.reset()

    def reset(self):
        self.link_enable = 0xF
        self.open = False
        self.bad = False
        self.count = 0
        self.shot = 0
        self.writes = []
        self.crc = 0xFFFF

    def entry(self, entry):
        """Returns ('drop',), ('commit', shot, writes) or None."""
        kind = (entry >> 24) & 0xF
        inside = (entry >> 29) & 1
        word = kind << 28 | entry & 0xFFFFFF
        result = None
        if kind == KIND_CFG_HEAD:
            if self.open:
                result = ("drop",)
            self.open = True
            self.bad = bool(inside)
            self.count = (word >> 16) & 0xFF
            self.shot = word & 0xFFFF
            self.writes = []
            self.crc = crc16(word_bytes(word))
            return result
        if not self.open:
            return ("drop",)
        self.bad |= bool(inside)
        if kind == KIND_CFG_DATA:
            self.writes.append(((word >> 16) & 0xFF, word & 0xFFFF))
            self.crc = crc16(word_bytes(word), self.crc)
            return None
        self.open = False
        if (self.bad or self.crc != word & 0xFFFF
                or len(self.writes) != self.count
                or not 1 <= self.count <= 16):
            return ("drop",)
        return ("commit", self.shot, list(self.writes))


# HOST FRAME
def snapshot_bytes(words):
    return b"".join(word.to_bytes(6, "big") for word in words)


def host_frame(count, shot, fresh, status, snapshots):
    """Expected frame codes: a byte, BYTE_DONT_CARE, BYTE_PASS_LENGTH or BYTE_CRC.

    status[k] = (pass length bound, dropped, bad, skipped, cfg drops),
    snapshots[k] = list of 256 snapshot words or None when unknown. The
    pass-length field is coded as BYTE_PASS_LENGTH with the bytes of its
    upper bound.
    """
    codes = [0xA5, 0x5A]
    codes += list((count & 0xFFFF).to_bytes(2, "big"))
    codes += list((shot & 0xFFFF).to_bytes(2, "big"))
    codes.append(fresh & 0xF)
    for pass_bound, dropped, bad, skipped, cfg_drops in status:
        codes += [BYTE_PASS_LENGTH | byte
                  for byte in min(pass_bound, 0xFFFF).to_bytes(2, "big")]
        if dropped is None:
            codes += [BYTE_DONT_CARE, BYTE_DONT_CARE]
        else:
            codes += list(min(dropped, 0xFFFF).to_bytes(2, "big"))
        codes += list(min(bad, 0xFFFF).to_bytes(2, "big"))
        codes.append(min(skipped, 0xFF))
        codes.append(min(cfg_drops, 0xFF))
    for words in snapshots:
        if words is None:
            codes += [BYTE_DONT_CARE] * SEGMENT_BYTES
        else:
            codes += list(snapshot_bytes(words))
    if all(code < 0x100 for code in codes[2:]):
        codes += list(crc16(bytes(codes[2:])).to_bytes(2, "big"))
    else:
        codes += [BYTE_CRC, BYTE_CRC]
    assert len(codes) == FRAME_BYTES
    return codes


# CHIP
class Chip:
    """Event-driven model of the chip from timed link words to host frames.

    Inputs are the words of each link with the time (ps) at which their last
    byte is captured, chip resets and rx_clk stops. Orders that the spec
    leaves to timing must be clear by the margins above, else TimingHazard.
    """

    def __init__(self, period=7273):
        self.period = period
        self.queue = []
        self.sequence = 0
        self.frames = []
        self.cut_frames = []
        self.accepted = [[] for _ in range(LINKS)]
        self.words = [[] for _ in range(LINKS)]
        self.slips = [[] for _ in range(LINKS)]
        self.hazard_windows = [[] for _ in range(LINKS)]
        self.slices = [Slice() for _ in range(LINKS)]
        self.receivers = [Receiver() for _ in range(LINKS)]
        self.cores = [CoreLink(link) for link in range(LINKS)]
        self.config = ConfigUnit()
        self.log = []
        self.spacing_met = True
        self._chip_reset(0)
        self.in_reset = False
        self.generation = 0

    # INPUTS
    def _push(self, time, kind, *payload):
        heapq.heappush(self.queue, (time, self.sequence, kind, payload))
        self.sequence += 1

    def add_word(self, link, time, word):
        self.words[link].append((time, word))

    def add_bytes(self, link, time, data):
        """One to three bytes outside the word sequence, which shift its phase."""
        self.slips[link].append((time, bytes(data)))

    def add_chip_reset(self, start, end):
        self._push(start, "reset_assert")
        self._push(end, "reset_release")

    def add_clock_stop(self, link, start, end):
        self._push(start + STOP_CYCLES * self.period, "clock_stopped", link, end)
        self._push(end, "clock_resumed", link)
        self.hazard_windows[link].append(
            (start - AMBIGUOUS_LEAD, end + RX_SETTLE_STOP, "rx_clk stop"))

    # STATE
    def _chip_reset(self, time):
        for slice_model in self.slices:
            slice_model.reset()
        for receiver in self.receivers:
            receiver.reset()
        for core in self.cores:
            core.reset()
        self.config.reset()
        self.epoch = [0] * LINKS
        self.rx_block = [None] * LINKS
        self.running = [True] * LINKS
        self.ready_time = None
        self.frame_count = 0
        self.captures = [[] for _ in range(LINKS)]
        self.last_shot = None
        self.frame_busy = []
        self.pending = {}
        self.counts = []
        self.last_frame_end = 0
        self.markers = [[] for _ in range(LINKS)]
        self.last_pass = [None] * LINKS
        self.passes = []
        self.commits = []
        self.fuzzy_drops = set()

    def _count(self, time, link, field, amount=1):
        self.counts.append((time, link, field, amount))

    # MAIN LOOP
    def run(self):
        for link in range(LINKS):
            for time, word in self.words[link]:
                self._push(time, "rx", link, word)
            for time, data in self.slips[link]:
                self._push(time, "rx_bytes", link, data)
        while self.queue:
            time, _, kind, payload = heapq.heappop(self.queue)
            self._resolve_frames(time)
            getattr(self, "_on_" + kind)(time, *payload)
        self._resolve_frames(1 << 62)
        return self.frames

    def _on_reset_assert(self, time):
        self.in_reset = True
        for frame in self.frames:
            if abs(frame["end"] - time) < COUNTER_MARGIN:
                raise TimingHazard("chip reset near the end of a host frame")
        self.cut_frames += [frame for frame in self.frames if frame["end"] > time]
        self.frames = [frame for frame in self.frames if frame["end"] <= time]
        self._chip_reset(time)
        for link in range(LINKS):
            self.generation += 1
            self.epoch[link] = self.generation
            self.rx_block[link] = (time, None)

    def _on_reset_release(self, time):
        self.in_reset = False
        self.ready_time = time + CLEAR_CYCLES * self.period
        for link in range(LINKS):
            self.rx_block[link] = (self.rx_block[link][0], time + RX_SETTLE_CHIP)
            self.hazard_windows[link].append(
                (time + RX_SETTLE_CHIP, time + RX_SETTLE_CHIP, "chip reset"))

    def _rx_blocked(self, link, time):
        block = self.rx_block[link]
        if block is None:
            return False
        _, end = block
        if end is None or time < end:
            return True
        self.rx_block[link] = None
        return False

    def _on_rx(self, time, link, word):
        if self._rx_blocked(link, time):
            return
        for entry in self.receivers[link].word(word):
            self._push(time + CORE_LATENCY, "core", link, entry,
                       self.epoch[link])

    def _on_rx_bytes(self, time, link, data):
        if self._rx_blocked(link, time):
            return
        for value in data:
            for entry in self.receivers[link].byte(value):
                self._push(time + CORE_LATENCY, "core", link, entry,
                           self.epoch[link])

    def _on_core(self, time, link, entry, epoch):
        if epoch != self.epoch[link] or self.in_reset:
            return
        ready = self.ready_time is not None and time >= self.ready_time
        if entry >> 30 == ENTRY_START and self.ready_time is not None:
            if abs(time - self.ready_time) < SHOT_START_MARGIN:
                raise TimingHazard(f"link {link} shot start near slice ready")
        for item in self.cores[link].entry(entry, ready):
            self._deliver(time, link, item, time - CORE_LATENCY)

    def _deliver(self, time, link, item, pin_time=None):
        kind = item[0]
        if kind == "event":
            self.slices[link].event(item[1], item[2])
            self.accepted[link].append(time)
        elif kind == "drop":
            self._count(time, link, 1, item[1])
        elif kind == "marker":
            self._pass_bound(time, link, pin_time)
            self._marker(time, link, item[1], item[2])
        elif kind == "config":
            self._config(time, item[1])

    # MARKERS AND CAPTURES
    def _busy(self, link, time):
        busy = False
        hazard = None
        for start, end in self.frame_busy:
            segment_end = start + (SNAP_OFFSET + (link + 1) * SEGMENT_BYTES) \
                * 2 * self.period
            if abs(time - start) < CAPTURE_MARGIN:
                hazard = "capture near a host frame start"
            if start + 20000000 <= time < end + CAPTURE_MARGIN:
                hazard = "capture late in a host frame"
            if start <= time < segment_end:
                busy = True
        for pending in self.pending.values():
            if pending["first"] is None or link in pending["done"]:
                continue
            timeout = pending["first"] + FRAME_TIMEOUT_CYCLES * self.period
            if abs(time + PASS_CYCLES * self.period - timeout) \
                    < CAPTURE_MARGIN:
                hazard = "capture near a host frame time-out"
        return busy, hazard

    def _pass_bound(self, time, link, pin_time):
        """Bound of the longest-pass figure for a shot end read at time.

        The figure counts from the last byte at the pins and leaves out the
        bad shot ends inserted on the core side (pin_time None). A shot end
        that comes less than a pass after the previous one waits for that
        pass, so its bound grows by the wait. An inserted one is taken as
        if its last byte were at the pins when it is inserted.
        """
        start = time if pin_time is None else pin_time
        bound = PASS_CYCLES
        previous = self.last_pass[link]
        if previous is not None:
            previous_start, previous_bound = previous
            gap = start - previous_start
            wait = previous_bound - gap // self.period
            bound += max(0, wait)
            # Pin times are known to one rx_clk period, so the 4 us shot
            # period counts as 550 core cycles.
            if gap < SHOT_END_SPACING * self.period - RX_PERIOD:
                self.spacing_met = False
        self.last_pass[link] = (start, bound)
        if pin_time is not None:
            self.passes.append(
                (time + PASS_LEAST_CYCLES * self.period,
                 pin_time + bound * self.period, link, bound))

    def _marker(self, time, link, shot, bad):
        slice_model = self.slices[link]
        due = not bad and any(
            entry is not None and at_or_past(shot, entry.shot)
            for entry in slice_model.pending)
        for commit_time, commit_shot, full in self.commits:
            if time - commit_time < COMMIT_MARGIN and not bad and (
                    at_or_past(shot, commit_shot) or (full >> link & 1 and due)):
                raise TimingHazard(f"link {link} marker near a commit")
        self.markers[link].append((time, shot, bad,
                                   slice_model.cfg_full and due))
        busy, hazard = self._busy(link, time)
        result = slice_model.marker(shot, bool(bad), not busy)
        if (result.capture or result.skip) and hazard:
            raise TimingHazard(f"link {link} shot {shot}: {hazard}")
        self.log.append((time, link, "marker", shot, bad, result.capture,
                         result.skip))
        if bad:
            self._count(time, link, 2)
        if result.skip:
            self._count(time, link, 3)
        if result.capture:
            done = time + PASS_CYCLES * self.period
            self.captures[link].append((time, done, shot, result.snapshot))
            # A late capture of the shot last sent fills its buffer only.
            if shot == self.last_shot:
                return
            if shot not in self.pending:
                if len(self.pending) >= 2:
                    raise TimingHazard(f"capture of shot {shot} while two "
                                       "shots wait for host frames")
                for other in self.pending.values():
                    if abs(other["first"] - done) < CAPTURE_MARGIN:
                        raise TimingHazard("first captures of two shots "
                                           "finish together")
            pending = self.pending.setdefault(
                shot, {"first": None, "done": {}, "expected": None})
            pending["done"][link] = (done, result.snapshot)
            if pending["first"] is None:
                pending["first"] = done
                pending["expected"] = [
                    other for other in range(LINKS)
                    if self.cores[other].enabled and self.running[other]]

    def _resolve_frames(self, now):
        # Shots are sent in the order in which their first captures finish.
        while True:
            candidates = []
            for shot, pending in self.pending.items():
                timeout = pending["first"] + FRAME_TIMEOUT_CYCLES * self.period
                expected = pending["expected"]
                if all(link in pending["done"] for link in expected):
                    start = max(pending["done"][link][0] for link in expected)
                    start = min(start, timeout)
                else:
                    start = timeout
                candidates.append((pending["first"], start, shot))
            if not candidates:
                return
            _, start, shot = min(candidates)
            start = max(start, self.last_frame_end)
            if start > now:
                return
            self._emit_frame(start, shot, self.pending.pop(shot))

    def _emit_frame(self, start, shot, pending):
        fresh = 0
        snapshots = []
        for link in range(LINKS):
            done = pending["done"].get(link)
            if done is not None and done[0] > start:
                raise TimingHazard("capture finished after its frame started")
            # The buffer holds the last capture finished before the start.
            contents = None
            for begin, end, capture_shot, snapshot in self.captures[link]:
                if capture_shot != shot and begin - CAPTURE_MARGIN < start \
                        < end + CAPTURE_MARGIN:
                    raise TimingHazard("capture running at a host frame start")
                if end <= start:
                    contents = (capture_shot, snapshot)
            if contents is not None and contents[0] == shot:
                fresh |= 1 << link
            snapshots.append(None if contents is None else contents[1])
        status = []
        totals = [[0] * 5 for _ in range(LINKS)]
        remaining = []
        for record in self.counts:
            time, link, field, amount = record
            if abs(time - start) < COUNTER_MARGIN:
                raise TimingHazard(
                    f"status count of link {link} near a frame start")
            if time < start:
                totals[link][field] += amount
            else:
                remaining.append(record)
        self.counts = remaining
        bounds = [PASS_CYCLES] * LINKS
        remaining = []
        for record in self.passes:
            earliest, latest, link, bound = record
            if earliest < start + COUNTER_MARGIN:
                bounds[link] = max(bounds[link], bound)
            if latest > start - COUNTER_MARGIN:
                remaining.append(record)
        self.passes = remaining
        for link in range(LINKS):
            dropped = None if link in self.fuzzy_drops else totals[link][1]
            status.append((bounds[link], dropped, totals[link][2],
                           totals[link][3], totals[link][4]))
        self.fuzzy_drops = set()
        end = start + FRAME_BYTES * 2 * self.period
        codes = host_frame(self.frame_count, shot, fresh, status, snapshots)
        self.frames.append({"start": start, "end": end, "shot": shot,
                            "count": self.frame_count, "fresh": fresh,
                            "codes": codes})
        self.frame_count += 1
        self.frame_busy.append((start, end))
        self.last_frame_end = end
        self.last_shot = shot

    # CONFIGURATION
    def _config(self, time, entry):
        result = self.config.entry(entry)
        if result is None:
            return
        if result[0] == "drop":
            self._count(time, 0, 4)
            return
        _, shot, writes = result
        enable = self.config.link_enable
        full = 0
        for link in range(LINKS):
            if self.slices[link].cfg_full:
                full |= 1 << link
            for marker_time, marker_shot, bad, freed in self.markers[link]:
                if time - marker_time < COMMIT_MARGIN and not bad and (
                        freed or at_or_past(marker_shot, shot)):
                    raise TimingHazard(f"commit near a link {link} marker")
        self.commits.append((time, shot, full))
        slice_packet = any(SLICE_REG_FIRST <= address <= SLICE_REG_LAST
                           for address, _ in writes)
        if full & enable and slice_packet:
            self._count(time, 0, 4)
            self.log.append((time, 0, "packet dropped", shot))
            return
        new_enable = enable
        reset_request = 0
        slice_writes = []
        for address, value in writes:
            if address == REG_LINK_ENABLE:
                new_enable = value & 0xF
            elif address == REG_LINK_RESET:
                reset_request |= value & 0xF
            elif SLICE_REG_FIRST <= address <= SLICE_REG_LAST:
                slice_writes.append((address & 0xF, value))
        self.log.append((time, 0, "commit", shot, writes))
        if slice_writes:
            for link in range(LINKS):
                for address, value in slice_writes:
                    self.slices[link].cfg(address, value)
                if not self.slices[link].cfg(0xF, shot):
                    self._count(time, link, 4)
        self.config.link_enable = new_enable
        for link in range(LINKS):
            was = enable >> link & 1
            now = new_enable >> link & 1
            if was and not now:
                self._check_core_quiet(link, time, "link disable")
                if self.cores[link].frame_open:
                    self.fuzzy_drops.add(link)
                for item in self.cores[link].close():
                    self._deliver(time, link, item)
                self.cores[link].enabled = False
            elif now and not was:
                self._check_core_quiet(link, time, "link enable")
                self.cores[link].enabled = True
                self.cores[link].hold = True
        for link in range(LINKS):
            if reset_request >> link & 1:
                self._link_reset(time, link, RX_SETTLE_LINK, "link reset")

    def _check_core_quiet(self, link, time, reason):
        # Link 0 carries the packet itself, so its entries stay in order.
        if link == 0:
            return
        for word_time, word in self.words[link]:
            core_time = word_time + CORE_LATENCY
            if word_kind(word) in (KIND_SHOT_START, KIND_SHOT_END) \
                    and abs(core_time - time) < COMMIT_MARGIN:
                raise TimingHazard(f"{reason} of link {link} near a frame edge")

    def _link_reset(self, time, link, settle, reason):
        self.generation += 1
        self.epoch[link] = self.generation
        for item in self.cores[link].close():
            self._deliver(time, link, item)
        self.receivers[link].reset()
        self.rx_block[link] = (time, time + settle)
        # The packet that resets link 0 is itself inside the window.
        lead = 1 - CORE_LATENCY if link == 0 and reason == "link reset" \
            else -CORE_LATENCY - AMBIGUOUS_LEAD
        self.hazard_windows[link].append((time + lead, time + settle, reason))

    def _on_clock_stopped(self, time, link, end):
        self.running[link] = False
        self._link_reset(time, link, 0, "rx_clk stop")
        self.rx_block[link] = (time, end + RX_SETTLE_STOP)

    def _on_clock_resumed(self, time, link):
        self.running[link] = True

    # HAZARD CHECK
    def check_hazards(self):
        """Words inside a reset window must not change the outcome."""
        for link in range(LINKS):
            words = self.words[link]
            for start, end, reason in self.hazard_windows[link]:
                for time, _ in self.slips[link]:
                    if start - AMBIGUOUS_LEAD <= time <= end:
                        raise TimingHazard(
                            f"link {link} byte slip at {time} ps near {reason}")
                for time, word in words:
                    if start <= time <= end and word != IDLE_WORD \
                            and word_kind(word) != KIND_EVENT:
                        if end != start:
                            raise TimingHazard(
                                f"link {link} word {word:08x} at {time} ps "
                                f"inside {reason} window")
                before = 0
                for time, word in reversed(words):
                    if time > end:
                        continue
                    if word != IDLE_WORD:
                        break
                    before += 1
                after = 0
                for time, word in words:
                    if time <= end:
                        continue
                    if word != IDLE_WORD:
                        break
                    after += 1
                if before + after >= 4 and after < 6:
                    raise TimingHazard(
                        f"link {link} IDLE run of {before}+{after} at the end "
                        f"of {reason}")
