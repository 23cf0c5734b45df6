#!/usr/bin/env python3
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from trk_model import (COMMIT_ADDR, PARAMETER_NAMES, PIXELS, Slice,  # noqa: E402
                       decode_track_bank, reset_parameters)

CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
MAGIC = 0x54524B534C494345
HEADER_WORDS = 8
MEMORY_WORDS = 1 << 17

# COMMAND CODES
OP_END = 0x00
OP_EVENT = 0x01
OP_MARKER = 0x02
OP_CFG = 0x03
OP_WAIT = 0x04
OP_TAKE = 0x05
OP_WAIT_DONE = 0x06
OP_RESET = 0x07
OP_WAIT_READY = 0x08
OP_CHECK = 0x09
OP_WINDOW = 0x0A
OP_POLICY = 0x0B

# Cycles kept between a commit or snap_take change and a pass start.
GUARD_BEFORE_MARKER = 8
GUARD_AFTER_START = 16
FAR = 1 << 30

ADDR = {name: index for index, name in enumerate(PARAMETER_NAMES)}


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.random = random.Random(seed)
        self.model = Slice()
        self.commands = []
        self.passes = []
        self.snapshots = []
        self.queue = []
        self.issued = 0
        self.known_done = 0
        self.take = 0
        self.drops = 0
        self.skips = 0
        self.budget = 0
        self.gap_percent = 0
        self.since_start = FAR
        self.since_cfg = FAR
        self.early_left = 0

    # COMMAND WORDS
    def _emit(self, opcode, payload, cycles):
        self.commands.append(opcode << 56 | payload)
        self.budget += cycles

    def _elapse(self, cycles):
        self.since_start += cycles
        self.since_cfg += cycles
        self.early_left -= cycles

    def _run_model(self, item):
        if item[0] == "event":
            self.model.event(item[1], item[2])
            return
        result = self.model.marker(item[1], item[2], self.take)
        start = len(self.snapshots)
        index = len(self.passes)
        self.passes.append(result.shot | result.bad << 16 | result.capture << 17
                           | result.skip << 18 | start << 44)
        for pixel, word in enumerate(result.snapshot):
            self.snapshots.append(word | pixel << 48 | (index & 0xFF) << 56)
        self.skips += result.skip

    def _flush(self):
        for item in self.queue:
            self._run_model(item)
        self.queue = []

    def _port(self, item):
        if self.queue:
            self.queue.append(item)
        else:
            self._run_model(item)

    # PORT TRAFFIC
    def event(self, pixel, timestamp, gap=0):
        self._emit(OP_EVENT, (gap & 0xFF) << 48 | (pixel & 0xFF) << 22
                   | (timestamp & 0x3FFF), 3 + gap)
        self._elapse(1 + gap)
        self._port(("event", pixel & 0xFF, timestamp & 0x3FFF))

    def marker(self, shot, bad=False, gap=0):
        shot &= 0xFFFF
        if self.since_cfg < GUARD_BEFORE_MARKER:
            self.wait(GUARD_BEFORE_MARKER - self.since_cfg)
        self._emit(OP_MARKER, (gap & 0xFF) << 48 | int(bad) << 16 | shot,
                   3 + gap)
        self._elapse(1 + gap)
        if self.issued > self.known_done or self.queue:
            self.queue.append(("marker", shot, bool(bad)))
        else:
            self._run_model(("marker", shot, bool(bad)))
            self.since_start = 0
        self.issued += 1

    # CONFIGURATION AND SNAPSHOT CONTROL
    def _control_guard(self, early):
        if early:
            if not self.queue or self.early_left <= 0:
                raise ValueError(f"{self.name}: early write with no held pass")
            return
        if self.queue:
            raise ValueError(f"{self.name}: write while a pass start is open")
        if self.since_start < GUARD_AFTER_START:
            self.wait(GUARD_AFTER_START - self.since_start)

    def cfg(self, addr, data, early=False, with_event=False):
        """With with_event, the word shares its cycle with the next event."""
        self._control_guard(early)
        self._emit(OP_CFG, int(with_event) << 24 | (addr & 0xF) << 16
                   | (data & 0xFFFF), 1)
        self._elapse(0 if with_event else 1)
        self.since_cfg = 0
        if not self.model.cfg(addr, data):
            self.drops += 1

    def param(self, name, value, early=False):
        self.cfg(ADDR[name], value, early)

    def commit(self, shot, early=False):
        self.cfg(COMMIT_ADDR, shot & 0xFFFF, early)

    def packet(self, shot, values, early=False):
        for name, value in values.items():
            self.param(name, value, early)
        self.commit(shot, early)

    def snap_take(self, value, early=False):
        self._control_guard(early)
        self._emit(OP_TAKE, int(bool(value)), 0)
        self.since_cfg = 0
        self.take = int(bool(value))

    def hold_window(self, cycles):
        """Allows early writes for the given cycles after a held marker."""
        self.early_left = cycles

    # WAITS AND CHECKS
    def wait(self, cycles):
        if cycles > 0:
            self._emit(OP_WAIT, cycles, cycles)
            self._elapse(cycles)

    def wait_done(self, outstanding=0):
        """Waits until all but the given number of issued passes are done."""
        target = self.issued - outstanding
        if target > self.known_done:
            self._flush()
            first = len(self.passes) - (self.issued - self.known_done)
            self._emit(OP_WAIT_DONE, first + (target - self.known_done),
                       700 * (target - self.known_done))
            self.known_done = target
            self.since_start = 0 if outstanding else FAR

    def check(self, skip=True):
        if self.queue:
            raise ValueError(f"{self.name}: check while a pass start is open")
        if self.since_start < GUARD_AFTER_START:
            self.wait(GUARD_AFTER_START - self.since_start)
        self.wait(GUARD_BEFORE_MARKER)
        skip = skip and self.issued == self.known_done
        self._emit(OP_CHECK, int(skip) << 49 | 1 << 48 | (self.skips & 0xFFFF) << 32
                   | (self.drops & 0xFFFF) << 16 | 1 << 8 | int(self.model.cfg_full),
                   1)

    def reset(self, cycles=1, mid_cycle=False, writes=False):
        """With writes, commits of SNAP_N 0xFFFF are driven while rst_n is low."""
        self._flush()
        self.model.reset()
        self.issued = 0
        self.known_done = 0
        self.drops = 0
        self.skips = 0
        self.since_start = FAR
        self.since_cfg = FAR
        self._emit(OP_RESET, len(self.snapshots) << 36 | int(writes) << 33
                   | len(self.passes) << 17 | int(mid_cycle) << 16 | cycles,
                   cycles + 4)

    def wait_ready(self):
        self._emit(OP_WAIT_READY, 0, 600)
        self._elapse(256)

    def window(self, start):
        self._emit(OP_WINDOW, int(start), 0)

    def policy(self, gap_percent=0, stop_percent=0):
        self.gap_percent = gap_percent
        self._emit(OP_POLICY, (stop_percent & 0xFF) << 8 | (gap_percent & 0xFF), 0)

    # OUTPUT FILE
    def write(self):
        self.wait_done()
        self.check()
        self._emit(OP_END, 0, 100)
        limit = 2 * self.budget + 5000
        if self.gap_percent:
            limit *= 2
        words = [MAGIC, len(self.commands), len(self.passes),
                 len(self.snapshots), limit]
        words += [0] * (HEADER_WORDS - len(words))
        words += self.commands + self.passes + self.snapshots
        if len(words) > MEMORY_WORDS:
            raise ValueError(f"{self.name}: {len(words)} words")
        path = CASES / f"slice_{self.name}.hex"
        with path.open("w") as stream:
            stream.write("// generated by model/gen_slice_cases.py\n")
            for word in words:
                stream.write(f"{word:016x}\n")
        captures = sum(1 for word in self.passes if word >> 17 & 1)
        print(f"{path.name}: {len(self.commands)} commands, {len(self.passes)} "
              f"passes, {captures} captures, about {self.budget} cycles")


# SCENES
class Target:
    def __init__(self, rng, depth=None, speed=None, photons=None):
        self.depth = rng.uniform(200, 15000) if depth is None else depth
        self.speed = rng.uniform(-6, 6) if speed is None else speed
        self.photons = rng.choice((0, 1, 2, 3, 4, 6)) if photons is None else photons

    def step(self):
        self.depth = min(15300.0, max(50.0, self.depth + self.speed))
        if self.depth in (50.0, 15300.0):
            self.speed = -self.speed


def shot_events(rng, targets, noise, jitter=6.0):
    events = []
    for pixel, target in targets.items():
        if target is None:
            continue
        for _ in range(rng.randint(0, target.photons)):
            time = int(round(rng.gauss(target.depth, jitter)))
            events.append((min(16383, max(0, time)), pixel))
    for _ in range(noise):
        events.append((rng.randrange(16384), rng.randrange(PIXELS)))
    events.sort()
    return [(pixel, time) for time, pixel in events]


def spread(case, events, cycles):
    """Offers the events spaced over about the given cycles."""
    if not events:
        case.wait(cycles)
        return
    slack = max(0, cycles - 2 * len(events))
    for pixel, time in events:
        gap = min(255, case.random.randint(0, 2 * slack // len(events)))
        case.event(pixel, time, gap)


# RUNS
def run_workload():
    case = Case("workload", 11)
    rng = case.random
    case.reset(4)
    case.snap_take(1)
    case.wait_ready()
    targets = {pixel: Target(rng) for pixel in range(PIXELS)}
    for pixel in rng.sample(range(PIXELS), 40):
        targets[pixel] = None
    shot = 20
    for _ in range(48):
        spread(case, shot_events(rng, targets, 12), 520)
        case.wait_done()
        case.marker(shot)
        shot += 1
        for target in targets.values():
            if target is not None:
                target.step()
    case.write()


def run_saturation():
    case = Case("saturation", 12)
    rng = case.random
    case.reset(2)
    case.snap_take(1)
    case.wait_ready()
    case.packet(0, {"ACQ_THRESH": 2, "GATE_MIN": 40, "MISS_LIMIT": 7})

    # Acquire every pixel, with saturated and tied bins.
    for pixel in range(PIXELS):
        for _ in range(3):
            case.event(pixel, (pixel % 15) * 1024 + rng.randrange(1024))
    for _ in range(20):
        case.event(7, 7 * 1024 + 5)
    for _ in range(17):
        case.event(9, 2 * 1024 + 100)
    for _ in range(16):
        case.event(9, 6 * 1024 + 100)
    for _ in range(30):
        case.event(10, 15 * 1024 + 77)
    case.event(0, 512)
    case.marker(32)
    case.event(0, 513)
    case.wait_done()
    case.marker(64)
    case.wait_done()

    # Back-to-back events inside the gates, with a measured window. Every
    # shot is a multiple of 32, so every pass is captured.
    centres = [(pixel % 15) * 1024 + 512 for pixel in range(PIXELS)]
    centres[9] = 2 * 1024 + 512
    for shot in (96, 128, 160, 192):
        burst = []
        for index in range(1400):
            pixel = rng.randrange(PIXELS)
            if index % 5 == 0:
                pixel = burst[-1][0] if burst else 1
            if index % 7 == 0 and index > 2:
                pixel = burst[-2][0]
            burst.append((pixel, min(16383, max(0, centres[pixel] + rng.randint(-60, 60)))))
        if shot == 128:
            burst[200:200] = [(33, centres[33] + rng.randint(-30, 30)) for _ in range(300)]
        for index, (pixel, time) in enumerate(burst):
            if shot == 96 and index == 100:
                case.window(1)
            if shot == 96 and index == len(burst) - 100:
                case.window(0)
            case.event(pixel, time)
        case.event(0, centres[0] + 3)
        case.marker(shot)
        # Same pixel on both sides of the bank swap.
        case.event(0, centres[0] - 3)
        case.event(0, centres[0] + 5)
        case.wait_done()
    case.marker(224)
    case.wait_done()
    for shot in (256, 288, 320, 352):
        for pixel in range(PIXELS):
            case.event(pixel, centres[pixel] + rng.randint(-20, 20))
        case.event(0, centres[0])
        case.marker(shot)
        case.wait_done(1)
    case.write()


def run_reset():
    case = Case("reset", 13)
    rng = case.random
    case.reset(1)

    # Configuration in the first cycle after reset.
    case.packet(0, {"ACQ_THRESH": 1, "SNAP_N": 2})
    case.snap_take(1)

    def traffic(first, shots, events=120):
        for shot in range(first, first + shots):
            for _ in range(events):
                pixel = rng.randrange(PIXELS)
                case.event(pixel, (pixel % 15) * 1024 + 300 + rng.randrange(40))
            case.marker(shot)
            case.wait_done()

    # Event offered at the first ready after the clear sweep.
    case.event(5, 1500)
    case.event(5, 1501)
    traffic(0, 3)
    case.reset(1)
    case.event(6, 2600)
    traffic(32, 2)

    # Reset during events, minimum length, asserted mid-cycle.
    for _ in range(200):
        case.event(rng.randrange(PIXELS), rng.randrange(15360))
    case.reset(1, mid_cycle=True)
    case.param("ACQ_THRESH", 1)
    case.commit(0)
    case.snap_take(1)
    traffic(64, 2)

    # Reset during the clear sweep, then one that sees commits while low.
    case.reset(1)
    case.wait(100)
    case.reset(1)
    traffic(96, 2)
    case.reset(4, writes=True)
    case.packet(0, {"ACQ_THRESH": 1})
    traffic(96, 2)

    # Reset during a capturing pass.
    case.packet(128, {"ACQ_THRESH": 1})
    traffic(127, 1)
    case.marker(128)
    case.wait(200)
    case.reset(1)
    traffic(128, 2)

    # Reset with a held marker and both pending sets in use.
    case.packet(300, {"GATE_MIN": 100})
    case.packet(301, {"GATE_MAX": 300})
    case.check()
    traffic(160, 1)
    case.marker(161)
    case.wait(11)
    case.marker(162)
    case.event(3, 300)
    case.reset(1, mid_cycle=True)
    case.check()
    traffic(192, 2)

    # Reset at every stage of a capturing pass, then a marker as the first
    # word after the clear sweep.
    for index, offset in enumerate((0, 1, 2, 3, 5, 8, 17, 300, 505, 515, 520,
                                    524, 526, 528, 530, 534, 540)):
        case.snap_take(1)
        for _ in range(30):
            pixel = rng.randrange(PIXELS)
            case.event(pixel, (pixel % 15) * 1024 + 300 + rng.randrange(40))
        case.marker(64 * (index + 10))
        case.wait(offset)
        case.reset(1, mid_cycle=bool(index % 2))
        case.snap_take(1)
        case.marker(32)
        case.wait_done()

    # Reset right after a marker, then a longer reset.
    for _ in range(50):
        case.event(rng.randrange(PIXELS), 4000 + rng.randrange(100))
    case.marker(224)
    case.reset(1)
    case.reset(6, mid_cycle=True)
    case.param("ACQ_THRESH", 1)
    case.commit(0)
    traffic(256, 3)
    case.write()


def run_backpressure():
    case = Case("backpressure", 14)
    rng = case.random
    case.reset(3)
    case.snap_take(1)
    case.packet(0, {"ACQ_THRESH": 2, "SNAP_N": 32})
    case.wait_ready()
    targets = {pixel: Target(rng, photons=rng.choice((2, 3, 5))) for pixel in range(PIXELS)}
    shot = 64
    for round_index in range(24):
        case.policy(gap_percent=rng.choice((0, 10, 30, 60)),
                    stop_percent=rng.choice((0, 20, 50, 80)))
        events = shot_events(rng, targets, 20)
        bad = rng.random() < 0.2
        for pixel, time in events:
            case.event(pixel, time, gap=rng.choice((0, 0, 0, 1, 2, 3)))
        case.marker(shot, bad)
        shot += 32
        if round_index % 4 == 1:
            # Markers 11 cycles apart: the second waits in the holding register.
            case.wait(11 - 1)
            case.marker(shot)
            shot += 32
            for pixel, time in shot_events(rng, targets, 8)[:40]:
                case.event(pixel, time)
        if round_index % 4 == 3:
            case.event(rng.randrange(PIXELS), 100)
            case.marker(shot, True)
            shot += 32
            case.marker(shot)
            shot += 32
        for target in targets.values():
            target.step()
        case.wait_done(rng.choice((0, 1)))
    case.write()


def run_track():
    case = Case("track", 15)
    rng = case.random
    case.reset(2)
    case.snap_take(1)
    case.packet(0, {"MISS_LIMIT": 2, "GATE_MIN": 30, "ACQ_THRESH": 0,
                    "SNAP_N": 0})
    case.wait_ready()

    # Shot i is numbered 32 i, so every good pass is captured.
    def number(index):
        return 32 * index

    # Acquire, then feed or starve in a fixed pattern per pixel.
    plan = {}
    for pixel in range(PIXELS):
        plan[pixel] = (pixel % 15 * 1024 + 200 + (pixel * 37) % 600,
                       rng.uniform(-30, 30), pixel % 8)

    def shot_events_for(shot):
        events = []
        for pixel, (base, speed, pattern) in plan.items():
            time = base + speed * shot
            if pattern == 0 and shot % 3 == 2:
                continue
            if pattern == 1 and shot >= 4:
                continue
            if pattern == 2 and shot % 2:
                continue
            count = 1 + (pixel + shot) % 3
            for _ in range(count):
                events.append((pixel, int(min(16383, max(0, time + rng.gauss(0, 4))))))
        rng.shuffle(events)
        return events

    for shot in range(0, 14):
        events = shot_events_for(shot)
        # Same pixel last before a marker and first after the next one, and
        # a same-pixel pair right before the marker.
        events.append((0, events[-1][1] if events[-1][0] == 0 else plan[0][0]))
        for pixel, time in events:
            case.event(pixel, time)
        case.marker(number(shot))
        if shot in (4, 9):
            case.marker(number(shot) + 7, bad=True)
            case.event(0, plan[0][0] + 1)
        case.wait_done()

    # Gate clamps and arithmetic limits.
    case.packet(number(20), {"GATE_MIN": 16383, "GATE_MAX": 16383, "R_MEAS": 0,
                     "P_INIT": 0, "MISS_LIMIT": 7})
    for shot in range(20, 30):
        for pixel in range(0, 32):
            case.event(pixel, 0 if pixel < 16 else 16383)
        case.event(40, 8000 + 300 * (shot % 2))
        case.marker(number(shot))
        case.wait_done()
    # Targets that run into both ends of the range, then empty and bad shots
    # that predict past the ends.
    for shot in range(30, 46):
        for _ in range(3 if shot < 42 else 0):
            for pixel in range(48, 64):
                speed = 100 + 10 * (pixel % 4)
                if pixel < 56:
                    time = 15000 + speed * (shot - 30)
                else:
                    time = 1300 - speed * (shot - 30)
                case.event(pixel, min(16383, max(0, time)))
        case.marker(number(shot), bad=shot in (43, 45))
        case.wait_done()

    case.packet(number(46), {"Q_DEPTH": 2047, "Q_VEL": 511, "R_MEAS": 65535,
                     "GATE_MIN": 0, "GATE_MAX": 5})
    for shot in range(46, 56):
        for pixel in range(0, 256, 3):
            case.event(pixel, rng.randrange(16384))
        case.marker(number(shot), bad=bool(shot % 2))
        case.wait_done()
    case.packet(number(56), {"Q_DEPTH": 0, "Q_VEL": 0, "R_MEAS": 1, "GATE_MIN": 2000,
                     "GATE_MAX": 4000, "MISS_LIMIT": 1, "ACQ_THRESH": 15})
    for shot in range(56, 68):
        for pixel in range(0, 256, 2):
            for _ in range(15 if pixel % 4 == 0 and shot % 3 == 0 else 1):
                case.event(pixel, (pixel % 15) * 1024 + 400 + shot * 7)
        case.marker(number(shot))
        case.wait_done()

    # Same-pixel pairs right before a marker, far from the other events of
    # the pixel, so that a lost one moves the mean.
    case.packet(number(68), {"GATE_MIN": 300, "GATE_MAX": 600, "MISS_LIMIT": 7,
                             "ACQ_THRESH": 1, "R_MEAS": 64, "Q_DEPTH": 4,
                             "Q_VEL": 1})
    pair_pixels = (0, 255, 1, 128)
    for shot in range(68, 80):
        for _ in range(3):
            for pixel in pair_pixels:
                case.event(pixel, (pixel % 15) * 1024 + 512 + rng.randint(-5, 5))
        pixel = pair_pixels[shot % 4]
        case.wait(shot % 3 * 4)
        case.event(pixel, (pixel % 15) * 1024 + 612)
        case.event(pixel, (pixel % 15) * 1024 + 362)
        case.marker(number(shot))
        case.wait_done()

    # Predictions whose p00 sum passes 4096 before the limit to 2047. Pixels
    # 128 to 159 are measured in their first gated shot and go on predicting,
    # and the others revert there.
    case.packet(number(80), {"Q_DEPTH": 2047, "Q_VEL": 511, "MISS_LIMIT": 7,
                             "ACQ_THRESH": 1, "P_INIT": 1024})
    for pixel in range(128, 192):
        case.event(pixel, (pixel % 15) * 1024 + 700)
    for shot in range(80, 86):
        if shot == 82:
            for pixel in range(128, 160):
                case.event(pixel, (pixel % 15) * 1024 + 300)
        case.marker(number(shot))
        case.wait_done()
    case.write()


def run_acquire():
    case = Case("acquire", 19)
    rng = case.random
    case.reset(2)
    case.snap_take(1)
    case.wait_ready()

    # Pixel 0 sees a still target 412 bins below the centre of coarse bin 5.
    # The others are spread over every part of bins 1 to 13, up to 1 bin a
    # shot, with one in each of the outer bins.
    targets = {0: Target(rng, depth=5220.0, speed=0.0, photons=6)}
    pixels = rng.sample(range(1, PIXELS), 98)
    for index, pixel in enumerate(pixels[:96]):
        offset = (index + rng.random()) * 1024 / 96
        targets[pixel] = Target(rng, depth=(1 + index % 13) * 1024 + offset,
                                speed=rng.uniform(-1, 1), photons=6)
    targets[pixels[96]] = Target(rng, depth=60.0, speed=0.5, photons=6)
    targets[pixels[97]] = Target(rng, depth=15300.0, speed=-0.5, photons=6)

    # Every pass is captured. The states of the last 16 shots are judged
    # against the targets.
    shots = 48
    judged = shots - 16
    tolerance = 4.0
    worst = 0.0
    for index in range(shots):
        events = []
        for pixel, target in targets.items():
            for _ in range(target.photons):
                time = int(round(rng.gauss(target.depth, 2.0)))
                events.append((min(16383, max(0, time)), pixel))
        for _ in range(8):
            events.append((rng.randrange(16384), rng.randrange(PIXELS)))
        events.sort()
        for time, pixel in events:
            case.event(pixel, time)
        case.marker(32 * index)
        case.wait_done()

        if case.model.params != reset_parameters():
            raise ValueError("acquire: parameters differ from their reset values")
        if len(case.snapshots) != PIXELS * (index + 1):
            raise ValueError(f"acquire: shot {index} was not captured")
        snapshot = {word >> 48 & 0xFF: word for word in case.snapshots[-PIXELS:]}
        if index >= judged:
            for pixel, target in targets.items():
                word = snapshot[pixel]
                depth = (word >> 30 & 0x3FFFF) / 16
                tracking = word >> 9 & 1
                error = abs(depth - target.depth) if tracking else float("inf")
                if error > tolerance:
                    raise ValueError(f"acquire: pixel {pixel} at {depth:.1f} bins "
                                     f"after shot {index}, target at {target.depth:.1f}")
                worst = max(worst, error)
        for target in targets.values():
            target.step()
    print(f"acquire: {len(targets)} targets tracked within {worst:.1f} bins "
          f"over the last {shots - judged} shots")
    case.write()


def run_unmeasured():
    case = Case("unmeasured", 23)
    rng = case.random
    case.reset(2)
    case.snap_take(1)
    case.wait_ready()

    # Reset parameters. Still targets anywhere in coarse bins 1 to 13 are
    # acquired in shot A = 27 with three events. A + 1 is the mismatch pass,
    # and A + 2 to A + 5 are the gated shots, each empty (0) or holding one
    # event at the target (1). A + 5 = 32 is captured. Group "late" is
    # acquired in A + 2 instead, so the capture shows it unmeasured after
    # two empty gated shots.
    acquired = 27
    patterns = {"one empty": (0, 1, 1, 1), "three empty": (0, 0, 0, 1),
                "four empty": (0, 0, 0, 0), "late": (0, 0, 0, 0)}
    sizes = {"one empty": 64, "three empty": 64, "four empty": 32, "late": 32}
    pixels = rng.sample(range(PIXELS), sum(sizes.values()))
    groups = {}
    for name, size in sizes.items():
        groups[name], pixels = pixels[:size], pixels[size:]
    depth = {}
    for index, pixel in enumerate(sum(groups.values(), [])):
        depth[pixel] = (1 + index % 13) * 1024 + rng.randrange(1024)
    first = {name: acquired + (2 if name == "late" else 0) for name in groups}

    for shot in range(acquired, acquired + 6):
        events = []
        for name, members in groups.items():
            for pixel in members:
                if shot == first[name]:
                    events += [(depth[pixel] + offset, pixel) for offset in (-1, 0, 1)]
                elif shot >= acquired + 2 and name != "late" \
                        and patterns[name][shot - acquired - 2]:
                    events.append((depth[pixel], pixel))
        events.sort()
        for time, pixel in events:
            case.event(pixel, time)
        case.marker(shot)
        case.wait_done()
    case.check()

    if len(case.snapshots) != PIXELS:
        raise ValueError("unmeasured: shot 32 was not captured")
    snapshot = {word >> 48 & 0xFF: word for word in case.snapshots}
    for name, members in groups.items():
        for pixel in members:
            word = snapshot[pixel]
            mode, miss = word >> 9 & 1, word >> 6 & 7
            found = (word >> 30 & 0x3FFFF) / 16
            if name == "four empty":
                good = mode == 0
            elif name == "late":
                good = mode == 1 and miss == 2 and word >> 18 & 0xFFF == 0
            else:
                # one measurement takes the depth most of the way from the
                # bin's centre, three take it to the target
                centre = (depth[pixel] >> 10) * 1024 + 512
                tolerance = 4 if name == "one empty" else 4 + abs(centre - depth[pixel]) / 10
                good = mode == 1 and miss == 0 and abs(found - depth[pixel]) <= tolerance
            if not good:
                raise ValueError(f"unmeasured: {name} pixel {pixel}, target "
                                 f"{depth[pixel]}, mode {mode} miss {miss} at {found:.1f}")
    print(f"unmeasured: {sum(sizes.values())} pixels as expected at shot 32")
    case.write()


def run_gain():
    case = Case("gain", 18)
    rng = case.random
    rounds = ((1024, 64, 4, 1), (1, 0, 0, 3), (7, 65535, 2047, 2),
              (300, 400, 511, 2), (1500, 9000, 120, 1), (600, 200, 8, 1))
    for round_index, (p_init, r_meas, q_depth, acq_thresh) in enumerate(rounds):
        # The last round gives pixel p exactly p events, one count each.
        every_count = round_index == len(rounds) - 1
        case.reset(1)
        case.snap_take(1)
        case.packet(0, {"P_INIT": p_init, "R_MEAS": r_meas, "Q_DEPTH": q_depth,
                        "Q_VEL": rng.randrange(512), "ACQ_THRESH": acq_thresh,
                        "GATE_MIN": rng.choice((16, 60, 300)), "GATE_MAX": 400})
        case.wait_ready()

        # Acquisition gives a known state, the mismatch pass predicts it,
        # and the third pass corrects it with a known count and sum.
        bins = [rng.randrange(15) for _ in range(PIXELS)]
        for _ in range(acq_thresh):
            for pixel in range(PIXELS):
                case.event(pixel, bins[pixel] * 1024 + rng.randrange(1024))
        case.marker(32)
        case.wait_done()
        case.marker(64)
        case.wait_done()
        gates = [decode_track_bank(word) for word in case.model.banks[case.model.bank]]
        events = []
        for pixel in range(PIXELS):
            low, high = gates[pixel][0], gates[pixel][1]
            count = pixel if every_count else 1 + (pixel * 7) % 17
            for _ in range(count):
                events.append((pixel, rng.randint(low, high)))
        rng.shuffle(events)
        for pixel, time in events:
            case.event(pixel, time)
        case.marker(96)
        case.wait_done()
        for pixel in range(PIXELS):
            case.event(pixel, bins[pixel] * 1024 + 512 + rng.randint(-20, 20))
        case.marker(128)
        case.wait_done()
    case.write()


def run_config():
    case = Case("config", 16)
    rng = case.random
    case.reset(2)
    case.snap_take(1)
    case.wait_ready()

    # Shots step by 32, so most passes are captured.
    step_size = 32
    shot = 32 * 40

    def feed(events=60):
        for _ in range(events):
            pixel = rng.randrange(PIXELS)
            case.event(pixel, (pixel % 15) * 1024 + 500 + rng.randrange(20))

    def random_values():
        names = rng.sample(PARAMETER_NAMES, rng.randint(1, 4))
        values = {}
        for name in names:
            if name == "SNAP_N":
                values[name] = rng.choice((0, 31, 32, 64, 0x10020))
            else:
                values[name] = rng.randrange(1 << 16)
        return values

    # Pending sets due now, due later, merged, and full with a drop.
    for step in range(48):
        feed()
        case.marker(shot)
        phase = rng.choice((16, 17, 40, 100, 200, 300, 400, 500, 515, 525,
                            530, 535, 540, 560, 600))
        case.wait(phase - 16)
        kind = step % 6
        ahead = shot + step_size
        if kind == 0:
            case.packet(ahead, random_values())
            case.packet(ahead, random_values())
        elif kind == 1:
            case.packet(ahead + step_size, random_values())
            case.packet(ahead + 2 * step_size, random_values())
            case.check()
            case.packet(ahead + 3 * step_size, random_values())
            case.packet(ahead + 2 * step_size, random_values())
        elif kind == 2:
            case.packet(shot - 5, random_values())
        elif kind == 3:
            case.packet(shot + 1, {"ACQ_THRESH": 1, "SNAP_N": 0})
            case.packet(shot + 40000, {"ACQ_THRESH": 2})
        elif kind == 4:
            case.packet(shot + 32768, random_values())
        else:
            case.packet(ahead, random_values())
            case.packet(ahead + 5, random_values())
            case.packet(ahead + 9 * step_size, random_values())
        case.check()
        case.wait_done()
        case.check()
        shot += step_size
        if kind == 4:
            # Jump half the shot range, so the far set becomes due with others.
            shot += 32768
        shot &= 0xFFFF

    # Writes while a marker waits in the holding register.
    for step in range(6):
        feed()
        case.marker(shot)
        shot += step_size
        case.wait(11 - 1)
        case.marker(shot, bad=(step == 2))
        case.hold_window(300)
        case.packet(shot, {"ACQ_THRESH": 1 + step % 3, "Q_DEPTH": 50 * step},
                    early=True)
        case.snap_take(step % 2, early=True)
        case.wait_done(1)
        case.packet(shot, {"MISS_LIMIT": 1 + step})
        case.check()
        shot += step_size
        case.wait_done()
        case.snap_take(1)

    # Serial comparison across the wrap.
    shot = 65536 - 3 * step_size
    case.packet(2, {"P_INIT": 100})
    case.packet(65520, {"GATE_MIN": 77})
    for _ in range(8):
        feed()
        case.marker(shot)
        case.wait_done()
        case.check()
        shot = (shot + step_size) & 0xFFFF

    # A later set written while the earlier one is pending leaves it alone.
    case.reset(2)
    case.snap_take(1)
    case.wait_ready()
    shot = 32 * 100
    feed()
    case.marker(shot)
    case.wait_done()
    case.packet(shot + step_size, {"R_MEAS": 40, "ACQ_THRESH": 15, "SNAP_N": 32})
    case.packet(shot + 2 * step_size, {"R_MEAS": 60000, "ACQ_THRESH": 1,
                                       "SNAP_N": 64})
    case.check()
    for _ in range(3):
        feed(200)
        shot += step_size
        case.marker(shot)
        case.wait_done()
        case.check()

    # Set 1 loaded alone. The later shot is committed first and takes set 0,
    # so the earlier shot's pass loads GATE_MIN 300 from set 1 as it acquires.
    # Its gates are used two shots later, for events 100 to 249 bins outside
    # the acquired coarse bins that only the wider gate takes in.
    case.reset(2)
    case.snap_take(1)
    case.wait_ready()
    shot = 32 * 200
    case.packet(shot + 2 * step_size, {"GATE_MIN": 16})
    case.packet(shot, {"GATE_MIN": 300})
    case.check()
    pixels = rng.sample(range(PIXELS), 64)
    bins = {pixel: 1 + index % 13 for index, pixel in enumerate(pixels)}
    for _ in range(3):
        for pixel in pixels:
            case.event(pixel, bins[pixel] * 1024 + 500 + rng.randrange(20))
    case.marker(shot)
    case.wait_done()
    case.check()
    case.marker(shot + 1)
    case.wait_done()

    for index, pixel in enumerate(pixels):
        outside = 100 + rng.randrange(150)
        if index % 2:
            case.event(pixel, bins[pixel] * 1024 + 1023 + outside)
        else:
            case.event(pixel, bins[pixel] * 1024 - outside)
    shot += step_size
    case.marker(shot)
    case.wait_done()
    case.check()
    snapshot = {word >> 48 & 0xFF: word for word in case.snapshots[-PIXELS:]}
    for pixel in pixels:
        centre = (bins[pixel] << 14) + (512 << 4)
        if not snapshot[pixel] >> 9 & 1 or snapshot[pixel] >> 30 & 0x3FFFF == centre:
            raise ValueError(f"config: pixel {pixel} not measured through the wide gate")

    # Set 0 follows alone.
    feed()
    shot += step_size
    case.marker(shot)
    case.wait_done()
    case.check()
    case.write()


def run_snapshot():
    case = Case("snapshot", 17)
    rng = case.random
    case.reset(2)
    case.snap_take(1)
    case.wait_ready()
    case.packet(0, {"ACQ_THRESH": 1})

    def feed():
        for _ in range(40):
            pixel = rng.randrange(PIXELS)
            case.event(pixel, (pixel % 15) * 1024 + 100 + rng.randrange(30))

    shots = [30, 31, 32, 33, 64, 65]
    for shot in shots:
        feed()
        case.marker(shot)
        case.wait_done()

    # Period changes: 33, below 32, wide, and zero.
    for period, values in ((33, (66, 67, 99, 96)), (5, (96, 100, 128)),
                           (1000, (1000, 1001, 2000, 64)), (0, (64, 96, 65504, 0))):
        case.packet(values[0], {"SNAP_N": period})
        for shot in values:
            feed()
            case.marker(shot)
            case.wait_done()
        case.check()

    # snap_take low skips a due capture.
    case.packet(130, {"SNAP_N": 32})
    for shot, take in ((128, 0), (160, 0), (161, 0), (192, 1), (224, 0), (256, 1)):
        case.snap_take(take)
        feed()
        case.marker(shot)
        case.wait_done()
        case.check()

    # snap_take falls during a capture, which goes on.
    case.snap_take(1)
    feed()
    case.marker(288)
    case.wait(120)
    case.snap_take(0)
    case.wait_done()
    case.check()

    # Bad markers at multiples never capture.
    case.snap_take(1)
    for shot in (320, 352):
        feed()
        case.marker(shot, bad=True)
        case.wait_done()
    case.check()
    case.write()


def run_random(seed):
    case = Case(f"random{seed}", 100 + seed)
    rng = case.random
    case.reset(rng.randint(1, 4), mid_cycle=rng.random() < 0.5)
    case.snap_take(1)
    case.packet(0, {"ACQ_THRESH": rng.randint(1, 4), "MISS_LIMIT": rng.randint(1, 7),
                    "GATE_MIN": rng.randint(4, 200), "GATE_MAX": rng.randint(100, 2000),
                    "R_MEAS": rng.randint(0, 2000), "Q_DEPTH": rng.randint(0, 100),
                    "Q_VEL": rng.randint(0, 40), "SNAP_N": rng.choice((32, 40, 0))})
    case.wait_ready()
    targets = {pixel: Target(rng) for pixel in range(PIXELS)}
    shot = rng.randrange(2048) * 32
    for _ in range(70):
        case.policy(gap_percent=rng.choice((0, 0, 20, 50)),
                    stop_percent=rng.choice((0, 30, 70)))
        events = shot_events(rng, targets, rng.randint(0, 40))
        for index, (pixel, time) in enumerate(events):
            # A packet for a later shot shares cycles with the events.
            if index == 20 and case.issued == case.known_done and rng.random() < 0.5:
                name = rng.choice(PARAMETER_NAMES)
                value = rng.randrange(1 << 16) if name != "SNAP_N" else 64
                case.cfg(ADDR[name], value, with_event=True)
                case.event(pixel, time)
                case.cfg(COMMIT_ADDR, (shot + 32) & 0xFFFF, with_event=True)
            case.event(pixel, time, gap=rng.choice((0, 0, 1, 4)))
        case.marker(shot, bad=rng.random() < 0.15)
        if rng.random() < 0.15:
            shot = (shot + 1) & 0xFFFF
        else:
            shot = ((shot | 31) + rng.choice((1, 1, 1, 33))) & 0xFFFF
        choice = rng.random()
        if choice < 0.3:
            case.wait_done()
            name = rng.choice(PARAMETER_NAMES)
            value = rng.randrange(1 << 16)
            if name == "SNAP_N":
                value = rng.choice((0, 31, 32, 64))
            case.packet(shot + rng.randint(-3, 3), {name: value})
            case.check()
        elif choice < 0.4:
            case.wait_done()
            case.snap_take(rng.random() < 0.7)
        elif choice < 0.45:
            case.wait(rng.randint(0, 600))
            case.reset(rng.randint(1, 3), mid_cycle=rng.random() < 0.5)
            case.snap_take(1)
        elif choice < 0.7:
            case.wait_done(1)
        for target in targets.values():
            target.step()
    case.write()


def main():
    CASES.mkdir(parents=True, exist_ok=True)
    run_workload()
    run_saturation()
    run_reset()
    run_backpressure()
    run_track()
    run_acquire()
    run_unmeasured()
    run_gain()
    run_config()
    run_snapshot()
    run_random(1)
    run_random(2)


if __name__ == "__main__":
    main()
