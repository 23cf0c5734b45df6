#!/usr/bin/env python3
import argparse
import csv
import re
from pathlib import Path

from flat_timing import (BUILD, ROOT, SCRIPTS, SLICES, CheckFailed, add_design_arguments, check_load, finish,
                         parse, region, resolve_design, run_sessions, session_env, table)

FIELDS = {"slice": 4, "annotation": 2, "unannotated": 3, "annotation_text": 1, "end": 2, "lane": 5, "clock_pin": 6}


def sdc_commands(text, name):
    """Every call of an SDC command, with its continuation lines joined."""
    return [line.strip() for line in re.sub(r"\\\n", " ", text).splitlines() if re.match(rf"\s*{name}\b", line)]


def clock_slew_limits(paths):
    """Max transition limits that an SDC sets on clocks, as (file, ns)."""
    limits = []
    for path in paths:
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise CheckFailed(f"cannot read {path}: {error.strerror}")
        for command in sdc_commands(text, "set_max_transition"):
            words = command.split()[1:]
            if "-clock_path" not in words and not re.search(r"get_clocks|all_clocks", command):
                continue
            values = [word for word in words if not word.startswith("-")]
            try:
                limits.append((path, float(values[0])))
            except (IndexError, ValueError):
                raise CheckFailed(f"cannot read the clock slew limit in {path}: {command}")
    return limits


def spread_rows(lanes, links, corners, limit, problems):
    rows = []
    for link in links:
        for corner in corners:
            offsets = [float(offset) for lane, setup, hold, offset, capture in lanes[corner]
                       if lane.startswith(f"rx_data{link}[")]
            if len(offsets) != 8:
                problems.append(f"{corner}: link {link} has {len(offsets)} receive lanes")
                continue
            spread = max(offsets) - min(offsets)
            rows.append([f"rx_clk{link}", corner, f"{min(offsets):.3f}", f"{max(offsets):.3f}", f"{spread:.3f}",
                         f"{limit:.3f}"])
            if spread > limit:
                problems.append(f"{corner}: link {link} clock-to-data spread {spread:.3f} ns above {limit} ns")
    return rows


def main():
    parser = argparse.ArgumentParser(description="Lane timing, clock insertion, skew and clock slew of the flat chip")
    add_design_arguments(parser)
    parser.add_argument("--slice-sdc", default=str(ROOT / "constraints/trk_slice.sdc"))
    parser.add_argument("--links", default="0,1,2,3")
    parser.add_argument("--spread-limit", type=float, default=0.4, help="ns, clock minus data over a link's lanes")
    parser.add_argument("--rx-insertion-limit", type=float, default=3.5, help="ns, rx_clk pin to every rx_clk flop")
    parser.add_argument("--core-insertion-limit", type=float, default=5.9, help="ns, core_clk pin to every flop")
    parser.add_argument("--top-skew-limit", type=float, default=0.6, help="ns, within the top's own flops")
    parser.add_argument("--slice-skew-limit", type=float, default=0.6, help="ns, within one slice's flops")
    parser.add_argument("--chip-skew-limit", type=float, default=0.8, help="ns, over every core_clk flop")
    parser.add_argument("--memories", default=r"RM_IHPSG13_\w+", help="cells that are memories, not flops")
    parser.add_argument("--out", default=str(BUILD / "clocks"))
    args = parser.parse_args()
    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    corners = args.corners.split(",")
    links = args.links.split(",")
    memories = re.compile(args.memories)
    problems = []

    # Clock slew limits decide whether shift is timed too.
    try:
        limits = clock_slew_limits([args.sdc, args.slice_sdc])
        design = resolve_design(args, BUILD)
        modes = ["func", "shift"] if limits else ["func"]
        sessions = {(mode, corner): session_env(design, args, mode, corner, {
            "CLOCK_LANES": "1" if mode == "func" else "0", "CLOCK_LINKS": " ".join(links)})
            for mode in modes for corner in corners}
    except CheckFailed as error:
        finish("CLOCK_CHECKS", [str(error)])

    for note in design["notes"]:
        print(note)
    results = run_sessions(sessions, SCRIPTS / "clock_checks.tcl", folder, args.timeout, args.jobs)

    lanes = {}
    pins = {}
    for (mode, corner), (code, text, seconds) in results.items():
        where = f"{mode}/{corner}"
        print(f"{where}: {seconds:.0f} s, log {folder / f'{mode}_{corner}.log'}")
        records, notes, found = parse(text, FIELDS)
        problems += [f"{where}: {problem}" for problem in found]
        if code != 0:
            problems.append(f"{where}: sta ended with {code}")
        if [mode, corner] not in records["end"]:
            problems.append(f"{where}: report incomplete")
            continue
        found, ports = check_load(records)
        problems += [f"{where}: {problem}" for problem in found]
        if mode == "func":
            lanes[corner] = records["lane"]
        pins[mode, corner] = records["clock_pin"]

    # LANES
    expected = [f"rx_data{link}[{bit}]" for link in links for bit in range(8)] + [f"tx_data[{bit}]" for bit in range(8)]
    rows = []
    with open(folder / "lanes.csv", "w", newline="") as output:
        writer = csv.writer(output)
        writer.writerow(["lane", "corner", "setup_slack_ns", "hold_slack_ns", "offset_ns", "capture"])
        for lane in expected:
            row = [lane]
            for corner in corners:
                found = [values for values in lanes.get(corner, []) if values[0] == lane]
                if not found:
                    problems.append(f"{corner}: no timing for lane {lane}")
                    row += ["-", "-", "-"]
                    continue
                _, setup, hold, offset, capture = found[0]
                writer.writerow([lane, corner, setup, hold, offset, capture])
                row += [f"{float(setup):.3f}", f"{float(hold):.3f}", f"{float(offset):.3f}"]
                for check, slack in (("setup", setup), ("hold", hold)):
                    if float(slack) < 0:
                        problems.append(f"{corner}: lane {lane} {check} slack {float(slack):.3f} ns")
            rows.append(row)
    headers = ["Lane"] + [f"{name} {corner}" for corner in corners for name in ("Setup", "Hold", "Offset")]
    print()
    print("Link lanes in func mode, ns")
    print(table(headers, rows))

    # CLOCK-TO-DATA SPREAD
    print()
    print("Clock-to-data spread at the capture flops, ns")
    print(table(["Clock", "Corner", "Least", "Most", "Spread", "Limit"],
                spread_rows(lanes, links, [corner for corner in corners if corner in lanes],
                            args.spread_limit, problems)))

    # INSERTION AND SKEW
    insertion, skew, memory_rows = [], [], []
    for corner in corners:
        found = pins.get(("func", corner))
        if found is None:
            continue
        flops = {}
        for clock, name, cell, latency, state, slew in found:
            if clock == "-":
                if not memories.fullmatch(cell):
                    problems.append(f"{corner}: no clock-to-output arc found at {name}")
                continue
            if state != "prop":
                problems.append(f"{corner}: {clock} is ideal at {name}")
            if memories.fullmatch(cell):
                memory_rows.append([clock, corner, name, f"{float(latency):.3f}"])
                continue
            flops.setdefault(clock, []).append((float(latency), name))
        limits_by_clock = {f"rx_clk{link}": args.rx_insertion_limit for link in links}
        limits_by_clock["core_clk"] = args.core_insertion_limit
        for clock in list(limits_by_clock) + sorted(set(flops) - set(limits_by_clock)):
            limit = limits_by_clock.get(clock)
            if clock not in flops:
                problems.append(f"{corner}: no flop is clocked by {clock}")
                continue
            latency, name = max(flops[clock])
            insertion.append([clock, corner, len(flops[clock]), f"{latency:.3f}", name,
                              "-" if limit is None else f"{limit:.3f}"])
            if limit is not None and latency > limit:
                problems.append(f"{corner}: {clock} insertion {latency:.3f} ns at {name}, above {limit} ns")
        levels = [("top", args.top_skew_limit, lambda name: region(name) == "top")]
        levels += [(slice, args.slice_skew_limit, lambda name, slice=slice: region(name) == slice) for slice in SLICES]
        levels += [("chip", args.chip_skew_limit, lambda name: True)]
        for level, limit, member in levels:
            chosen = [(latency, name) for latency, name in flops.get("core_clk", []) if member(name)]
            if not chosen:
                problems.append(f"{corner}: no core_clk flop in {level}")
                continue
            spread = max(chosen)[0] - min(chosen)[0]
            skew.append([level, corner, len(chosen), f"{min(chosen)[0]:.3f}", f"{max(chosen)[0]:.3f}",
                         f"{spread:.3f}", f"{limit:.3f}"])
            if spread > limit:
                problems.append(f"{corner}: core_clk skew {spread:.3f} ns in {level}, above {limit} ns")
    print()
    print("Clock insertion at the flops, latest, from the clock pin through its pad, ns")
    print(table(["Clock", "Corner", "Flops", "Insertion", "Pin", "Limit"], insertion))
    if memory_rows:
        print()
        print("Clock insertion at the memories (no limit), ns")
        print(table(["Clock", "Corner", "Pin", "Insertion"], sorted(memory_rows)))
    print()
    print("core_clk skew per level, latest arrivals, ns")
    print(table(["Level", "Corner", "Flops", "Least", "Most", "Skew", "Limit"], skew))

    # CLOCK SLEW
    print()
    if not limits:
        print(f"Clock slew: N/A, neither {args.sdc} nor {args.slice_sdc} sets a max transition on clocks")
    else:
        limit = min(value for _, value in limits)
        rows = []
        for (mode, corner), found in sorted(pins.items()):
            worst = max(((float(slew), name) for clock, name, cell, latency, state, slew in found if clock != "-"),
                        default=None)
            if worst is None:
                problems.append(f"{mode}/{corner}: no clock pin slew")
                continue
            rows.append([mode, corner, f"{worst[0]:.3f}", worst[1], f"{limit:.3f}"])
            if worst[0] > limit:
                problems.append(f"{mode}/{corner}: clock slew {worst[0]:.3f} ns at {worst[1]}, above {limit} ns")
        print(f"Clock slew against the SDC limit of {limit} ns ({', '.join(str(path) for path, _ in limits)})")
        print(table(["Mode", "Corner", "Slew", "Pin", "Limit"], rows))
    print(f"lane table in {folder / 'lanes.csv'}")
    finish("CLOCK_CHECKS", problems)


if __name__ == "__main__":
    main()
