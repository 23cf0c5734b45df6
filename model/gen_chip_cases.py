#!/usr/bin/env python3
import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import trk_link_model as link_model  # noqa: E402
from trk_link_model import (IDLE_WORD, LINKS, Chip, cfg_data_word,  # noqa: E402
                            cfg_end_word, cfg_head_word, event_word,
                            frame_words, packet_words, shot_end_word,
                            shot_start_word, words_crc)

WORD_TIME = 40000
BYTE_TIME = 10000
SHOT_PERIOD = 4000000
CORE_PERIOD = 7273
MIN_RESET = 40000
RESET_LEAD_CYCLES = 8

OP_WORD = 0
OP_IDLE = 1
OP_STRETCH = 2
OP_RESET = 3
OP_END = 4
OP_BYTES = 5

HEADER_WORDS = 40
HEADER_BASE = 0
HEADER_INITIAL_RESET = 4
HEADER_END_NS = 5
HEADER_FRAMES = 6
HEADER_ACCEPTED = 7
HEADER_WINDOW_START = 11
HEADER_WINDOW_END = 12
HEADER_PHASE = 13
HEADER_FLAGS = 17
HEADER_SCAN_START = 18
HEADER_SCAN_END = 19
HEADER_FRAME_START = 24
MAX_FRAMES = 16

FLAG_WORKLOAD = 1
FLAG_SPACED = 2

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..",
                     "tests", "cases")


# LINK STREAM
class LinkStream:
    """Operations for one link, with the time at which each word is taken."""

    def __init__(self, link, phase):
        self.link = link
        self.phase = phase
        self.time = phase
        self.ops = []
        self.words = []
        self.slips = []

    def word(self, word):
        self.ops.append((OP_WORD, word))
        self.time += WORD_TIME
        self.words.append((self.time, word))

    def send(self, words):
        for word in words:
            if word == IDLE_WORD and self.ops and self.ops[-1][0] == OP_IDLE:
                self.ops[-1] = (OP_IDLE, self.ops[-1][1] + 1)
                self.time += WORD_TIME
                self.words.append((self.time, word))
            elif word == IDLE_WORD:
                self.idle(1)
            else:
                self.word(word)

    def idle(self, count):
        if count <= 0:
            return
        if self.ops and self.ops[-1][0] == OP_IDLE:
            self.ops[-1] = (OP_IDLE, self.ops[-1][1] + count)
        else:
            self.ops.append((OP_IDLE, count))
        for _ in range(count):
            self.time += WORD_TIME
            self.words.append((self.time, IDLE_WORD))

    def idle_until(self, time):
        self.idle(math.ceil((time - self.time) / WORD_TIME))

    def slip(self, data):
        """Bytes between two words, which move the word phase."""
        self.ops.append((OP_BYTES, len(data) << 32 | int.from_bytes(data, "big")))
        self.time += len(data) * BYTE_TIME
        self.slips.append((self.time, data))

    def stretch(self, picoseconds):
        self.ops.append((OP_STRETCH, picoseconds))
        self.time += picoseconds

    def reset_pulse(self, length):
        self.ops.append((OP_RESET, length))
        return self.time, self.time + length


# TARGETS
class Scene:
    """Moving targets on some pixels of one link, plus noise events."""

    def __init__(self, link, rng, targets, noise):
        self.link = link
        self.rng = rng
        self.noise = noise
        pixels = rng.sample(range(256), targets)
        self.targets = {}
        for pixel in pixels:
            self.add(pixel)

    def add(self, pixel):
        depth = self.rng.uniform(1500, 14000)
        velocity = self.rng.choice((0.0, self.rng.uniform(-12, 12)))
        self.targets[pixel] = [depth, velocity]

    def events(self, per_target=3, extra=0):
        events = []
        for pixel, state in self.targets.items():
            for _ in range(per_target):
                stamp = int(round(state[0] + self.rng.gauss(0, 5)))
                events.append((self.link * 256 + pixel,
                               min(16383, max(0, stamp))))
            state[0] += state[1]
            if not 300 < state[0] < 15200:
                state[1] = -state[1]
        for _ in range(self.noise + extra):
            events.append((self.link * 256 + self.rng.randrange(256),
                           self.rng.randrange(16384)))
        self.rng.shuffle(events)
        return events

    def retarget(self, count):
        for pixel in self.rng.sample(sorted(self.targets), count):
            del self.targets[pixel]
            free = [p for p in range(256) if p not in self.targets]
            self.add(self.rng.choice(free))


# RUN
class Run:
    def __init__(self, name, seed, phases=None, offsets=None,
                 initial_reset=200000, targets=20, noise=10, workload=False):
        self.name = name
        self.rng = random.Random(seed)
        phases = phases or [0, 2300, 4700, 7100]
        if offsets is None:
            offsets = [0, 1000000, 1800000, 2600000] if workload \
                else [0, 700000, 1400000, 2100000]
        self.offsets = offsets
        self.links = [LinkStream(link, phases[link]) for link in range(LINKS)]
        self.scenes = [Scene(link, self.rng, targets, noise)
                       for link in range(LINKS)]
        self.initial_reset = initial_reset
        self.resets = []
        self.stops = []
        self.window = None
        self.scan = None
        self.workload = workload
        self.base = 0

    # SHOT TIMING
    def shot_time(self, index, link):
        return self.base + index * SHOT_PERIOD + self.offsets[link]

    def start_at(self, time):
        self.base = time

    def frame(self, link, index, shot, events=None, idle_after=None,
              words=None):
        stream = self.links[link]
        if stream.time > self.shot_time(index, link):
            raise link_model.TimingHazard(
                f"{self.name}: link {link} late for shot index {index}")
        stream.idle_until(self.shot_time(index, link))
        if words is None:
            if events is None:
                events = self.scenes[link].events()
            if idle_after is None:
                idle_after = self.rng.sample(range(len(events)),
                                             min(2, len(events)))
            words = frame_words(shot, events, set(idle_after))
        stream.send(words)
        stream.idle(2)
        return words

    def shots(self, first_index, first_shot, count, links=range(LINKS),
              **options):
        for step in range(count):
            for link in links:
                self.frame(link, first_index + step,
                           (first_shot + step) & 0xFFFF, **options)

    def packet(self, shot, writes, link=0, words=None, at=None):
        stream = self.links[link]
        if at is not None:
            self.place(link, at - 3 * WORD_TIME)
        stream.send(words if words is not None else packet_words(shot, writes))
        stream.idle(2)

    def place(self, link, time):
        """Idle and stretch so that the next word starts exactly at time."""
        stream = self.links[link]
        if time < stream.time:
            raise link_model.TimingHazard(f"{self.name}: link {link} late")
        stream.idle((time - stream.time) // WORD_TIME)
        if time > stream.time:
            stream.stretch(time - stream.time)

    def idle_all_until(self, time):
        for stream in self.links:
            stream.idle_until(time)

    def chip_reset(self, length=MIN_RESET):
        start, end = self.links[0].reset_pulse(length)
        self.resets.append((start, end))
        return start, end

    def clock_stop(self, link, length):
        stream = self.links[link]
        start = stream.time
        stream.stretch(length)
        self.stops.append((link, start - WORD_TIME, stream.time))

    # MODEL
    def evaluate(self):
        chip = Chip(CORE_PERIOD)
        lead = RESET_LEAD_CYCLES * CORE_PERIOD - CORE_PERIOD // 2
        chip.add_chip_reset(lead, lead + self.initial_reset)
        for start, end in self.resets:
            chip.add_chip_reset(start, end)
        for link, start, end in self.stops:
            chip.add_clock_stop(link, start, end)
        for stream in self.links:
            for time, word in stream.words:
                chip.add_word(stream.link, time, word)
            for time, data in stream.slips:
                chip.add_bytes(stream.link, time, data)
        frames = chip.run()
        chip.check_hazards()
        self.chip = chip
        self.frames = frames
        return frames

    def write(self):
        frames = self.evaluate()
        end = max(stream.time for stream in self.links)
        if frames:
            end = max(end, frames[-1]["end"])
        end += 20000000

        header = [0] * HEADER_WORDS
        body = []
        for stream in self.links:
            header[HEADER_BASE + stream.link] = HEADER_WORDS + len(body)
            body += stream.ops + [(OP_END, 0)]
        header[HEADER_INITIAL_RESET] = self.initial_reset
        header[HEADER_END_NS] = end // 1000
        header[HEADER_FRAMES] = len(frames)
        if self.window:
            start, stop = self.window
            for link in range(LINKS):
                header[HEADER_ACCEPTED + link] = len(self.chip.accepted[link])
            header[HEADER_WINDOW_START] = start // 1000
            header[HEADER_WINDOW_END] = stop // 1000
        for stream in self.links:
            header[HEADER_PHASE + stream.link] = stream.phase
        if self.scan:
            start, stop = self.scan
            if not any(frame["start"] < start and frame["end"] > stop
                       for frame in self.chip.cut_frames):
                raise link_model.TimingHazard(
                    f"{self.name}: no host frame across the shift window")
            header[HEADER_SCAN_START] = start // 1000
            header[HEADER_SCAN_END] = stop // 1000
        header[HEADER_FLAGS] = (FLAG_WORKLOAD if self.workload else 0) \
            | (FLAG_SPACED if self.chip.spacing_met else 0)
        if len(frames) > MAX_FRAMES:
            raise ValueError(f"{self.name}: too many frames")
        for number, frame in enumerate(frames):
            header[HEADER_FRAME_START + number] = frame["start"] // 1000

        note = (f"// generated by model/gen_chip_cases.py, run {self.name}\n")
        stimulus = os.path.join(CASES, f"chip_{self.name}_stim.hex")
        with open(stimulus, "w") as handle:
            handle.write(note)
            for value in header:
                handle.write(f"{value & 0xFFFFFFFFFF:010x}\n")
            for op, argument in body:
                handle.write(f"{op:01x}{argument & 0xFFFFFFFFF:09x}\n")
        expected = os.path.join(CASES, f"chip_{self.name}_frames.hex")
        with open(expected, "w") as handle:
            handle.write(note)
            for frame in frames:
                handle.write("\n".join(f"{code:03x}" for code in frame["codes"]))
                handle.write("\n")
        return frames


# RUNS
def run_workload():
    run = Run("workload", 101, targets=24, noise=12, workload=True)
    run.start_at(3000000)
    run.shots(0, 30, 1)
    window_start = run.shot_time(0, 0) - WORD_TIME
    run.shots(1, 31, 10)
    run.packet(41, [(0x10, 48), (0x11, 6)])
    run.shots(11, 41, 12)
    for scene in run.scenes:
        scene.retarget(6)
    run.packet(54, [(0x13, 24), (0x14, 200), (0x18, 768)])
    run.shots(23, 53, 44)
    run.window = (window_start, window_start + 67 * SHOT_PERIOD)
    run.idle_all_until(run.links[3].time + 1000000)
    return run


def corrupt(words, index, mask=1):
    words = list(words)
    words[index] ^= mask
    return words


def run_reset_chip():
    run = Run("reset_chip", 202, initial_reset=MIN_RESET, targets=14, noise=8,
              offsets=[0, 400000, 800000, 1200000])
    run.links[0].idle(2)
    run.packet(500, [(0x14, 240)])
    run.start_at(3000000)
    run.shots(0, 500, 1)
    for link in range(1, LINKS):
        run.frame(link, 1, 501)

    # reset with every link in mid-frame, then a packet right after release
    frame = frame_words(501, run.scenes[0].events())
    run.links[0].idle_until(run.shot_time(1, 0))
    run.links[0].send(frame[:40])
    run.chip_reset()
    run.links[0].idle(9)
    run.packet(62, [(0x13, 20), (0x16, 3), (0x15, 2)])

    release = run.resets[-1][1]
    run.base = release + 4000000
    run.shots(0, 62, 30)
    run.shots(30, 126, 6)

    # second reset while the frame of shot 128 is on the host link, after a
    # microsecond in shift mode
    run.links[0].idle(60)
    start, _ = run.chip_reset()
    run.scan = (start - 1500000, start - 500000)
    run.links[0].idle(9)
    run.packet(158, [(0x10, 32), (0x17, 16)])
    release = run.resets[-1][1]
    run.base = release + 4000000
    run.shots(0, 158, 4)
    run.idle_all_until(run.links[3].time + 1000000)
    return run


def run_reset_link():
    run = Run("reset_link", 303, targets=14, noise=8)
    run.start_at(3000000)
    index = 0
    for shot in range(24, 41):
        run.shots(index, shot, 1)
        if shot in (25, 26, 27):
            run.packet(shot + 1, [(0x01, 1 << (shot - 24))])
        elif shot == 28:
            run.packet(shot + 1, [(0x01, 0x1)])
            run.links[0].idle(18)
            run.packet(shot + 2, [(0x13, 28)])
        elif shot == 29:
            run.packet(shot + 1, [(0x01, 0xF)])
        elif shot == 30:
            run.packet(shot + 1, [(0x01, 0xF), (0x14, 300)])
            run.links[0].idle(18)
            run.packet(shot + 2, [(0x12, 3)])
        index += 1

    # chip reset together with a link reset in flight
    run.idle_all_until(run.shot_time(index + 18, 0))
    run.shots(index + 18, 60, 1)
    run.packet(61, [(0x01, 0x6)])
    run.chip_reset()
    run.links[0].idle(9)
    run.packet(94, [(0x11, 8)])
    release = run.resets[-1][1]
    run.base = release + 4000000
    run.shots(0, 94, 4)
    run.idle_all_until(run.links[3].time + 1000000)
    return run


def run_reset_sweep():
    run = Run("reset_sweep", 404, targets=14, noise=8)
    run.start_at(3000000)
    for step in range(13):
        shot = 6 + 2 * step
        run.shots(2 * step, shot, 1)
        if step < 12:
            run.packet(shot + 1, [(0x01, 0x4)])
        run.shots(2 * step + 1, shot + 1, 1)
        # shift link 2 against link 0 by a tenth of a word each step
        run.links[2].stretch(3333)
    run.shots(26, 32, 2)
    run.idle_all_until(run.links[3].time + 1000000)
    return run


def run_link_errors():
    run = Run("link_errors", 505, targets=14, noise=8)
    run.start_at(3000000)
    run.shots(0, 44, 1)

    # bytes gained between frames, which shift the word phase
    slips = {(48, 3): b"\xF5\xA5", (50, 1): b"\xF5", (52, 0): b"\xF5\xA5\xC3",
             (52, 2): b"\xF5\xA5\xC3"}

    index = 1
    for shot in range(45, 66):
        for link in range(LINKS):
            scene = run.scenes[link]
            stream = run.links[link]
            case = (shot, link)
            if case == (45, 1):
                words = corrupt(frame_words(shot, scene.events()), 7, 0x40)
            elif case == (46, 2):
                words = frame_words(shot, scene.events())[1:]
            elif case == (47, 3):
                words = frame_words(shot, scene.events())[:-1]
            elif case == (49, 1):
                words = frame_words(shot, scene.events())
                words.insert(25, shot_start_word(0x1234))
            elif case == (51, 2):
                words = frame_words(shot, scene.events())
                words[20:20] = [0x50000000, 0x00000001, 0xF5A5C33D,
                                0xC0000000]
            elif case == (53, 3):
                words = frame_words(shot, scene.events())
                words.insert(9, 0x40000000)
            elif case == (54, 0):
                stream.send([event_word(p, 3000 + 10 * p) for p in range(5)])
                words = frame_words(shot, scene.events())
            elif case == (55, 1):
                events = scene.events()
                events[3:3] = [(512 + p, 2000) for p in range(6)]
                words = frame_words(shot, events)
            elif case == (56, link):
                events = scene.events()
                start = shot_start_word(shot, 0xABC)
                body = [start] + [event_word(p, t, 0x7) for p, t in events]
                words = body + [shot_end_word(words_crc(body), 0x5A5)]
            elif case == (58, 1):
                stream.send([event_word(256 + p, 4000 + 10 * p)
                             for p in range(4)])
                words = frame_words(shot, scene.events())
            elif case == (60, 1):
                words = frame_words(shot, scene.events())
                words.insert(14, 0x40000000)
            elif case == (57, 0):
                stream.send([0x40000000, 0x70000000, 0x00000000])
                words = frame_words(shot, scene.events())
                words[11:11] = [0x60000000, 0xE0000000]
            else:
                words = None
            stream_words = words
            if stream_words is not None:
                run.links[link].idle_until(run.shot_time(index, link))
                run.links[link].send(stream_words)
                run.links[link].idle(2)
            else:
                run.frame(link, index, shot)
            if case in slips:
                stream.slip(slips[case])
        index += 1
    run.idle_all_until(run.links[3].time + 1000000)
    return run


def run_clock_stop():
    # Link 2 starts one rx_clk period later, so that its clock stops after
    # an odd number of edges, and link 3 after an even number.
    run = Run("clock_stop", 606, phases=[0, 2300, 14700, 7100], targets=14,
              noise=8)
    run.start_at(3000000)
    run.shots(0, 30, 3)
    index = 3
    for shot in range(33, 70):
        for link in range(LINKS):
            if link == 2 and shot == 33:
                words = frame_words(shot, run.scenes[2].events())
                run.links[2].idle_until(run.shot_time(index, 2))
                run.links[2].send(words[:12])
                run.clock_stop(2, 1200000)
                run.links[2].send(words[12:])
                run.links[2].idle(2)
            elif link == 3 and shot == 62:
                run.frame(3, index, shot)
                run.links[3].idle(4)
                run.clock_stop(3, 20000000)
            elif link == 3 and shot in (63, 64, 65, 66, 67):
                continue
            else:
                run.frame(link, index, shot)
        index += 1
    run.idle_all_until(run.links[3].time + 1000000)
    return run


def run_link0_disable():
    run = Run("link0_disable", 707, targets=14, noise=8,
              offsets=[0, 700000, 1000000, 2100000])
    run.start_at(3000000)
    run.shots(0, 0xFFFE, 4)
    index = 4
    for shot in range(2, 67):
        run.shots(index, shot, 1)
        if shot == 2:
            run.packet(3, [(0x00, 0xE)])
        elif shot == 3:
            run.packet(5, [(0x13, 30), (0x10, 24)])
        elif shot == 4:
            run.packet(5, [(0x00, 0xA)])
        elif shot == 6:
            run.packet(8, [(0x00, 0xE)],
                       at=run.shot_time(index, 0) + 3900000)
        elif shot == 33:
            run.packet(34, [(0x00, 0xF)])
        index += 1
    run.idle_all_until(run.links[3].time + 1000000)
    return run


def run_snap_phase():
    # Slice 0 drops the SNAP_N 33 commit with both pending sets held while
    # link 0 is disabled, so it captures 1088 and the others 1089.
    run = Run("snap_phase", 1111, targets=14, noise=8)
    run.start_at(3000000)
    index = 0
    for shot in range(1060, 1096):
        run.shots(index, shot, 1)
        if shot == 1060:
            run.packet(1061, [(0x00, 0xE)])
        elif shot == 1061:
            run.packet(1063, [(0x17, 32)])
            run.packet(1064, [(0x13, 20)])
        elif shot == 1065:
            run.packet(1067, [(0x17, 33)])
        elif shot == 1067:
            run.packet(1068, [(0x00, 0xF)])
        index += 1
    run.idle_all_until(run.links[3].time + 1000000)
    return run


def run_unmeasured():
    # Reset parameters. On every link, still targets anywhere in coarse bins
    # 1 to 13 are acquired in shot 27 with three events. 28 is the mismatch
    # pass and 29 the first gated shot, which is empty. Group "one empty"
    # gets one event at the target in 30, 31 and 32, and group "four empty"
    # none. 32 is captured. Shots are two shot periods apart, for the 144
    # events of shot 27 on each link.
    run = Run("unmeasured", 3232, targets=0, noise=0)
    run.start_at(3000000)
    groups = {}
    for link in range(LINKS):
        pixels = run.rng.sample(range(256), 48)
        for index, pixel in enumerate(pixels):
            depth = (1 + (index + link) % 13) * 1024 + run.rng.randrange(1024)
            groups[link, pixel] = ("one empty" if index < 40 else "four empty", depth)
    for step, shot in enumerate(range(27, 33)):
        for link in range(LINKS):
            events = []
            for (target_link, pixel), (group, depth) in groups.items():
                if target_link != link:
                    continue
                if step == 0:
                    stamps = (depth - 1, depth, depth + 1)
                elif step >= 3 and group == "one empty":
                    stamps = (depth,)
                else:
                    stamps = ()
                events += [(link * 256 + pixel, stamp) for stamp in stamps]
            run.rng.shuffle(events)
            run.frame(link, 2 * step, shot, events=events)
    run.idle_all_until(run.links[3].time + 1000000)
    run.evaluate()
    for (link, pixel), (group, depth) in groups.items():
        captured = [snapshot for _, _, shot, snapshot in run.chip.captures[link]
                    if shot == 32]
        if not captured:
            raise ValueError(f"unmeasured: slice {link} did not capture shot 32")
        word = captured[-1][pixel]
        mode, found = word >> 9 & 1, (word >> 30 & 0x3FFFF) / 16
        good = mode == 0 if group == "four empty" else \
            mode == 1 and word >> 6 & 7 == 0 and abs(found - depth) <= 4
        if not good:
            raise ValueError(f"unmeasured: {group} pixel {pixel} of slice {link}, "
                             f"target {depth}, mode {mode} at {found:.1f}")
    return run


def run_config_phase():
    run = Run("config_phase", 808, targets=14, noise=8,
              offsets=[0, 300000, 800000, 1300000])
    run.scenes[0] = Scene(0, run.rng, 6, 2)
    run.start_at(3000000)
    run.links[0].idle_until(1000000)
    run.packet(60, [(0x10, 80), (0x11, 5)])
    index = 0
    step = 0
    marker_words = {}
    for shot in range(60, 98):
        for link in range(LINKS):
            if link == 0:
                events = run.scenes[0].events()
            else:
                events = run.scenes[link].events()[:40]
            words = run.frame(link, index, shot, events=events)
            marker_words[link] = run.links[link].time - 2 * WORD_TIME
        if shot < 92:
            target = 1 + step % 3
            offset = -60000 + 10000 * (step // 3 % 13)
            run.packet(shot + 1, [(0x10, 40 + 8 * (step % 7)),
                                  (0x18, 512 + 64 * (step % 5))],
                       at=marker_words[target] + offset)
            step += 1
        elif shot == 93:
            run.packet(shot + 3, [(0x13, 20), (0x11, 2)])
            run.packet(shot + 4, [(0x14, 180)])
            run.packet(shot + 5, [(0x00, 0x0), (0x13, 40)])
        index += 1
    run.idle_all_until(run.links[3].time + 1000000)
    return run


def run_config_rules():
    run = Run("config_rules", 909, targets=14, noise=8)
    run.start_at(3000000)
    run.shots(0, 50, 1)
    index = 1
    for shot in range(51, 66):
        events = run.scenes[0].events()
        if shot == 53:
            words = frame_words(shot, events)
            words[10:10] = packet_words(shot + 1, [(0x00, 0x0)])
            run.frame(0, index, shot, words=words)
        else:
            run.frame(0, index, shot, events=events)
        for link in range(1, LINKS):
            run.frame(link, index, shot)
        stream = run.links[0]
        if shot == 51:
            run.packet(0, [], words=corrupt(
                packet_words(52, [(0x00, 0x0)]), 2, 1))
        elif shot == 52:
            words = packet_words(53, [(0x00, 0x0)], count=2)
            run.packet(0, [], words=words)
        elif shot == 54:
            run.packet(0, [], words=[cfg_end_word(0x1234)])
        elif shot == 55:
            run.packet(0, [], words=[cfg_data_word(0x00, 0x0)])
        elif shot == 56:
            stream.send([cfg_head_word(1, 57), cfg_data_word(0x00, 0x0)])
            run.packet(57, [(0x13, 12)])
        elif shot == 57:
            run.packet(59, [(0x02, 0x0), (0x1F, 59), (0x19, 7), (0x30, 0),
                            (0x14, 0xFFFF), (0x11, 0xFFFF)])
        elif shot == 58:
            run.packet(60, [(0x15, 0x10), (0x16, 0x8), (0x17, 16),
                            (0x12, 0x3FF)])
        elif shot == 60:
            writes = [(0x10, 20 + 3 * n) for n in range(15)] + [(0x18, 300)]
            run.packet(62, writes)
        if shot == 54:
            run.packet(0, [], link=2, words=packet_words(55, [(0x00, 0x0)]))
        index += 1
    run.idle_all_until(run.links[3].time + 1000000)
    return run


def run_snapshot():
    run = Run("snapshot", 1010, targets=14, noise=8)
    run.start_at(3000000)
    run.links[0].idle_until(1000000)
    run.packet(45, [(0x17, 48)])
    numbers = list(range(45, 51)) + list(range(94, 162))
    for index, shot in enumerate(numbers):
        for link in range(LINKS):
            if link == 1 and shot == 140:
                words = frame_words(shot, run.scenes[1].events())
                words[0] = shot_start_word(160)
                run.frame(1, index, shot, words=words)
            else:
                run.frame(link, index, shot)
        if shot == 97:
            run.packet(100, [(0x17, 32)])
        elif shot == 128:
            run.packet(129, [(0x01, 0x8)])
        elif shot == 136:
            run.packet(150, [(0x13, 40), (0x10, 16)])

    # Captures of shot 2240 that do not overlap, with link 2 enabled between
    # the first and the last, and two pending sets for shot numbers with bit
    # 11 set, the later committed one due first
    run.idle_all_until(max(stream.time for stream in run.links) + 100000000)
    run.offsets = [0, 5000000, 300000, 600000]
    run.start_at(max(stream.time for stream in run.links) + 1000000)
    for index, shot in enumerate(range(2234, 2243)):
        for link in range(LINKS):
            run.frame(link, index, shot)
        if shot == 2235:
            run.packet(2239, [(0x10, 16), (0x14, 4)],
                       at=run.shot_time(index, 0) + 3000000)
        elif shot == 2236:
            run.packet(2237, [(0x10, 0x0830), (0x12, 0)],
                       at=run.shot_time(index, 0) + 3000000)
        elif shot == 2239:
            run.packet(2240, [(0x00, 0xB)],
                       at=run.shot_time(index + 1, 0) - 700000)
        elif shot == 2240:
            run.packet(2241, [(0x00, 0xF)],
                       at=run.shot_time(index, 0) + 3300000)
    run.idle_all_until(run.links[1].time + 1000000)
    return run


RUNS = {
    "workload": run_workload,
    "reset_chip": run_reset_chip,
    "reset_link": run_reset_link,
    "reset_sweep": run_reset_sweep,
    "link_errors": run_link_errors,
    "clock_stop": run_clock_stop,
    "link0_disable": run_link0_disable,
    "snap_phase": run_snap_phase,
    "unmeasured": run_unmeasured,
    "config_phase": run_config_phase,
    "config_rules": run_config_rules,
    "snapshot": run_snapshot,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="*")
    parser.add_argument("--list", action="store_true")
    arguments = parser.parse_args()
    if arguments.list:
        print(" ".join(RUNS))
        return
    for name in arguments.runs or RUNS:
        run = RUNS[name]()
        frames = run.write()
        summary = ", ".join(f"{frame['shot']}/{frame['fresh']:x}"
                            for frame in frames)
        print(f"chip_{name}: {len(frames)} frames ({summary}), "
              f"ends at {max(s.time for s in run.links) / 1e6:.1f} us")


if __name__ == "__main__":
    main()
