from dataclasses import dataclass, field

PIXELS = 256
DEPTH_MAX = 262143
TIME_MAX = 16383
ACQUIRED = 7           # miss field of a pixel acquired and not yet measured,
                       # whose velocity field holds its count of empty shots
SEARCH_BIN_IGNORED = 15
COMMIT_ADDR = 0xF

# PARAMETERS
# (name, width, reset value), in cfg_addr order
PARAMETERS = (
    ("R_MEAS", 16, 64),
    ("Q_DEPTH", 11, 4),
    ("Q_VEL", 9, 1),
    ("GATE_MIN", 14, 16),
    ("GATE_MAX", 14, 256),
    ("ACQ_THRESH", 4, 3),
    ("MISS_LIMIT", 3, 4),
    ("SNAP_N", 16, 32),
    ("P_INIT", 11, 1024),
)
PARAMETER_NAMES = tuple(name for name, _, _ in PARAMETERS)


def reset_parameters():
    return {name: value for name, _, value in PARAMETERS}


def sat(value, low, high):
    return max(low, min(high, value))


def to_signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def at_or_past(shot, reference):
    return ((shot - reference) & 0xFFFF) < 0x8000


def reciprocal(count):
    return (8192 + count) // (2 * count)


def gain_reciprocal(mantissa):
    return (262144 + 256 + mantissa) // (2 * (256 + mantissa))


# TRACK WORD
@dataclass
class Track:
    mode: int = 0
    miss: int = 0          # consecutive empty shots
    fresh: bool = False    # acquired and not yet measured (velocity 0)
    depth: int = 0
    velocity: int = 0
    p00: int = 0
    p01: int = 0
    p11: int = 0

    def encode(self):
        miss, velocity = self.miss, self.velocity
        if self.fresh:
            miss, velocity = ACQUIRED, self.miss
        return ((self.mode & 1) << 63
                | (miss & 7) << 60
                | (self.depth & 0x3FFFF) << 42
                | (velocity & 0xFFF) << 30
                | (self.p00 & 0x7FF) << 19
                | (self.p01 & 0x3FF) << 9
                | (self.p11 & 0x1FF))

    @classmethod
    def decode(cls, word):
        state = cls(mode=(word >> 63) & 1,
                    miss=(word >> 60) & 7,
                    depth=(word >> 42) & 0x3FFFF,
                    velocity=to_signed(word >> 30, 12),
                    p00=(word >> 19) & 0x7FF,
                    p01=to_signed(word >> 9, 10),
                    p11=word & 0x1FF)
        if state.mode and state.miss == ACQUIRED:
            state.fresh = True
            state.miss = state.velocity & 7
            state.velocity = 0
        return state

    def snapshot(self):
        confidence = 255 - min(255, self.p00 >> 3) if self.mode else 0
        return ((self.depth & 0x3FFFF) << 30
                | (self.velocity & 0xFFF) << 18
                | confidence << 10
                | (self.mode & 1) << 9
                | (self.miss & 7) << 6)


# BANK WORD
def search_word(bins=None):
    word = 1 << 63
    for index, value in enumerate(bins or ()):
        word |= (value & 0xF) << (4 * index)
    return word


def search_bins(word):
    return [(word >> (4 * index)) & 0xF for index in range(15)]


def track_bank_word(gate_low, gate_high, count=0, offset_sum=0):
    return ((gate_low & 0x3FFF) << 49
            | (gate_high & 0x3FFF) << 35
            | (count & 0xFF) << 27
            | (offset_sum & 0x3FFFFF) << 5)


def decode_track_bank(word):
    return ((word >> 49) & 0x3FFF, (word >> 35) & 0x3FFF,
            (word >> 27) & 0xFF, (word >> 5) & 0x3FFFFF)


SEARCH_CLEAR = search_word()


def accumulate(word, timestamp):
    if word >> 63:
        index = timestamp >> 10
        if index == SEARCH_BIN_IGNORED:
            return word
        value = (word >> (4 * index)) & 0xF
        if value == 15:
            return word
        return word + (1 << (4 * index))
    gate_low, gate_high, count, offset_sum = decode_track_bank(word)
    if gate_low <= timestamp <= gate_high and count < 255:
        return track_bank_word(gate_low, gate_high, count + 1,
                               offset_sum + timestamp - gate_low)
    return word


# UPDATE ARITHMETIC
def predict(state, params):
    return Track(
        mode=state.mode,
        miss=state.miss,
        fresh=state.fresh,
        depth=sat(state.depth + (state.velocity >> 2), 0, DEPTH_MAX),
        velocity=state.velocity,
        p00=sat(state.p00 + 2 * state.p01 + state.p11 + params["Q_DEPTH"],
                1, 2047),
        p01=sat(state.p01 + state.p11, -512, 511),
        p11=sat(state.p11 + params["Q_VEL"], 0, 511),
    )


def correct(state, predicted, gate_low, count, offset_sum, params,
            first=False):
    inverse = reciprocal(count)
    measured = (gate_low << 4) + ((offset_sum * inverse) >> 8)
    noise = (params["R_MEAS"] * inverse) >> 12
    innovation = measured - predicted.depth

    total = sat(predicted.p00 + noise, 1, 65535)
    exponent = total.bit_length() - 1
    mantissa = ((total << 8) >> exponent) - 256
    scale = gain_reciprocal(mantissa)
    k0 = sat((predicted.p00 * scale) << 1 >> exponent, 0, 1023)
    k1 = sat((predicted.p01 * scale) << 1 >> exponent, -1024, 1023)
    if first:
        # the first measurement after acquisition: its innovation is the
        # acquisition's placement in the bin, so v and p11 are left alone
        k1 = 0

    return Track(
        mode=1,
        miss=0,
        depth=sat(predicted.depth + ((k0 * innovation) >> 10), 0, DEPTH_MAX),
        velocity=sat(state.velocity + ((k1 * innovation) >> 8), -2048, 2047),
        p00=sat(predicted.p00 - ((k0 * predicted.p00) >> 10), 1, 2047),
        p01=sat(predicted.p01 - ((k0 * predicted.p01) >> 10), -512, 511),
        p11=sat(predicted.p11 - ((k1 * predicted.p01) >> 10), 0, 511),
    )


def gate_word(state, params):
    if state.fresh:
        # acquired and not yet measured: the whole coarse bin and GATE_MIN
        bin_index = state.depth >> 14
        return track_bank_word(
            max(0, (bin_index << 10) - params["GATE_MIN"]),
            min(TIME_MAX, (bin_index << 10) + 1023 + params["GATE_MIN"]))
    depth = sat(state.depth + (state.velocity >> 1), 0, DEPTH_MAX)
    spread = sat(state.p00 + 4 * state.p01 + 4 * state.p11
                 + 2 * params["Q_DEPTH"], 0, 65535)
    half_width = min(params["GATE_MAX"], params["GATE_MIN"] + (spread >> 4))
    centre = min((depth + 8) >> 4, TIME_MAX)
    return track_bank_word(max(0, centre - half_width),
                           min(TIME_MAX, centre + half_width))


def acquire(bin_index, params):
    return Track(mode=1, miss=0, fresh=True, depth=(bin_index << 14) + (512 << 4),
                 velocity=0, p00=max(1, params["P_INIT"]), p01=0, p11=64)


def update_pixel(track_word, bank_word, good, params):
    """One pixel of a pass: returns (track word, bank word)."""
    state = Track.decode(track_word)
    search_format = bank_word >> 63

    if not state.mode:
        if good and search_format:
            bins = search_bins(bank_word)
            largest = max(bins)
            if largest >= max(1, params["ACQ_THRESH"]):
                new = acquire(bins.index(largest), params)
                return new.encode(), gate_word(new, params)
        return 0, SEARCH_CLEAR

    predicted = predict(state, params)
    if good and not search_format:
        gate_low, _, count, offset_sum = decode_track_bank(bank_word)
        if count:
            new = correct(state, predicted, gate_low, count, offset_sum,
                          params, first=state.fresh)
        else:
            new = predicted
            new.miss = state.miss + 1
            if new.miss >= max(1, params["MISS_LIMIT"]):
                return 0, SEARCH_CLEAR
    else:
        new = predicted
    return new.encode(), gate_word(new, params)


# SLICE
@dataclass
class PendingSet:
    shot: int
    values: dict = field(default_factory=dict)


@dataclass
class PassResult:
    shot: int
    bad: bool
    capture: bool
    skip: bool
    snapshot: list


class Slice:
    """Transaction-level model of one slice, in the order seen at its pass."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.track = [0] * PIXELS
        self.banks = [[SEARCH_CLEAR] * PIXELS, [SEARCH_CLEAR] * PIXELS]
        self.bank = 0
        self.params = reset_parameters()
        self.staging = {}
        self.pending = [None, None]

    @property
    def cfg_full(self):
        return all(entry is not None for entry in self.pending)

    def event(self, pixel, timestamp):
        bank = self.banks[self.bank]
        bank[pixel] = accumulate(bank[pixel], timestamp)

    def cfg(self, addr, data):
        """Returns False when a commit is dropped, else True."""
        if addr == COMMIT_ADDR:
            return self._commit(data & 0xFFFF)
        if addr < len(PARAMETERS):
            name, width, _ = PARAMETERS[addr]
            self.staging[name] = data & ((1 << width) - 1)
        return True

    def _commit(self, shot):
        values = self.staging
        self.staging = {}
        for entry in self.pending:
            if entry is not None and entry.shot == shot:
                entry.values.update(values)
                return True
        for index, entry in enumerate(self.pending):
            if entry is None:
                self.pending[index] = PendingSet(shot, dict(values))
                return True
        return False

    def _load_due(self, shot):
        due = [entry for entry in self.pending
               if entry is not None and at_or_past(shot, entry.shot)]
        due.sort(key=lambda entry: (shot - entry.shot) & 0xFFFF, reverse=True)
        for entry in due:
            self.params.update(entry.values)
        self.pending = [None if entry in due else entry
                        for entry in self.pending]

    def marker(self, shot, bad, snap_take):
        shot &= 0xFFFF
        good = not bad
        if good:
            self._load_due(shot)
        params = dict(self.params)

        due = good and shot % max(32, params["SNAP_N"]) == 0
        capture = due and bool(snap_take)

        bank = self.banks[self.bank]
        snapshot = []
        for pixel in range(PIXELS):
            self.track[pixel], bank[pixel] = update_pixel(
                self.track[pixel], bank[pixel], good, params)
            if capture:
                snapshot.append(Track.decode(self.track[pixel]).snapshot())
        self.bank ^= 1

        return PassResult(shot=shot, bad=bool(bad), capture=capture,
                          skip=due and not snap_take, snapshot=snapshot)
