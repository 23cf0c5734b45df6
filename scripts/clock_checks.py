#!/usr/bin/env python3
import argparse
import csv
import re
from pathlib import Path

from flat_timing import (BUILD, LOAD_FIELDS, ROOT, SCRIPTS, CheckFailed, add_design_arguments, check_load, finish,
                         parse, region, resolve_design, run_sessions, session_env, table)

FIELDS = dict(LOAD_FIELDS, lane=5, lane_fault=3, clock_pin=7, slice_clock=6, generated=4)
CORNERS_NEEDED = ("slow", "fast")
BITS = range(8)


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


# MEASUREMENT
def add_clock_arguments(parser):
    add_design_arguments(parser)
    parser.add_argument("--links", default="0,1,2,3")
    parser.add_argument("--core-clock", default="core_clk")
    parser.add_argument("--memories", default=r"RM_IHPSG13_\w+", help="cells that are memories, not flops")


def measure(args, folder, modes, check):
    """Runs the clock sessions. Returns the design, {(mode, corner): records} and the problems found."""
    links = args.links.split(",")
    try:
        design = resolve_design(args, BUILD)
        sessions = {(mode, corner): session_env(design, args, mode, corner, {
            "CLOCK_LANES": "1" if mode == "func" else "0", "CLOCK_LINKS": " ".join(links)})
            for mode in modes for corner in args.corners.split(",")}
    except CheckFailed as error:
        finish(check, [str(error)])

    for note in design["notes"]:
        print(note)
    results = run_sessions(sessions, SCRIPTS / "clock_checks.tcl", folder, args.timeout, args.jobs)

    problems = [f"corner {corner} not measured" for corner in CORNERS_NEEDED if corner not in args.corners.split(",")]
    measured = {}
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
        found, ports, slices = check_load(records, args.slice_module)
        problems += [f"{where}: {problem}" for problem in found]
        records["slices"] = slices
        measured[mode, corner] = records
    return design, measured, problems


def expected_lanes(links):
    return [f"rx_data{link}[{bit}]" for link in links for bit in BITS] + [f"tx_data[{bit}]" for bit in BITS]


def lane_figures(measured, links, corners):
    """{lane: {corner: (setup, hold, offset, capture)}} and the missing lanes."""
    lanes, problems = {}, []
    for corner in corners:
        for lane, side, count in measured.get(("func", corner), {}).get("lane_fault", []):
            problems.append(f"{corner}: lane {lane} reaches {count} {side} endpoints, not 1")
    for lane in expected_lanes(links):
        lanes[lane] = {}
        for corner in corners:
            found = [values for values in measured.get(("func", corner), {}).get("lane", []) if values[0] == lane]
            if not found:
                problems.append(f"{corner}: no timing for lane {lane}")
                continue
            _, setup, hold, offset, capture = found[0]
            lanes[lane][corner] = (float(setup), float(hold), float(offset), capture)
    return lanes, problems


def link_spread(lanes, link, corner):
    """Least and most clock-minus-data offset over the link's lanes, or None."""
    offsets = [lanes[f"rx_data{link}[{bit}]"].get(corner) for bit in BITS]
    if None in offsets:
        return None
    offsets = [offset for setup, hold, offset, capture in offsets]
    return min(offsets), max(offsets)


def clock_pins(records, memories):
    """Register and memory clock pins as dicts, and pins that no clock triggers."""
    pins, problems, unclocked = [], [], []
    for clock, mark, name, cell, latency, state, slew in records["clock_pin"]:
        if clock == "-":
            if not memories.fullmatch(cell):
                problems.append(f"no clock-to-output arc found at {name}")
            continue
        if clock == "none":
            unclocked.append(name)
            continue
        if state != "prop":
            problems.append(f"{clock} is ideal at {name}")
        pins.append({"clock": clock, "mark": mark, "name": name, "cell": cell, "insertion": float(latency),
                     "slew": float(slew), "level": region(name, records["slices"]),
                     "memory": bool(memories.fullmatch(cell))})
    if unclocked:
        problems.append(f"no clock reaches {len(unclocked)} register clock pins, first {unclocked[0]}")
    return pins, problems


def link_insertion(pins, link):
    found = [pin for pin in pins if pin["clock"] == f"rx_clk{link}"]
    return max(found, key=lambda pin: pin["insertion"]) if found else None


def core_sinks(records, pins, core_clock, link_clocks, keep_sources):
    """Sinks of the core clock and of the clocks generated from inner pins, and the source registers left out."""
    problems = []
    generated = {clock for clock, source, kind, register in records["generated"]}
    unknown = {pin["clock"] for pin in pins} - generated - set(link_clocks) - {core_clock}
    problems += [f"{clock} clocks registers but is neither {core_clock}, a link clock nor a generated clock"
                 for clock in sorted(unknown)]
    inner = {}
    for clock, source, kind, register in records["generated"]:
        if kind != "inner":
            continue
        inner.setdefault(clock, set())
        if register == "-":
            problems.append(f"no source register found for generated clock {clock} at {source}")
        else:
            inner[clock].add(register)
    sources = set().union(*inner.values()) if inner else set()
    clocks = {core_clock} | set(inner)
    sinks = [pin for pin in pins if pin["clock"] in clocks and (keep_sources or pin["name"] not in sources)]
    excluded = [pin for pin in pins if pin["clock"] in clocks and not keep_sources and pin["name"] in sources]
    if not any(pin["clock"] == core_clock for pin in sinks):
        problems.append(f"no register is clocked by {core_clock}")
    for clock in inner:
        if not any(pin["clock"] == clock for pin in sinks):
            problems.append(f"no register is clocked by {clock}")

    # Each slice's clock pin, timed at the earliest cell input it drives inside the slice
    entries = {}
    for slice, pin, load, clock, mark, latency in records["slice_clock"]:
        key = (slice, clock, mark)
        if key not in entries or float(latency) < entries[key][0]:
            entries[key] = (float(latency), pin, load)
    untimed = set()
    for sink in sinks:
        if sink["level"] == "top":
            continue
        entry = entries.get((sink["level"], sink["clock"], sink["mark"]))
        if entry is None:
            untimed.add((sink["level"], sink["clock"]))
            continue
        sink["pin"] = entry
        sink["internal"] = sink["insertion"] - entry[0]
    problems += [f"no {clock} arrival at the clock pin of {slice}" for slice, clock in sorted(untimed)]
    return sinks, excluded, problems


def describe(pin):
    return f"{pin['insertion']:.3f} ({pin['name']})"


# CHECK
def main():
    parser = argparse.ArgumentParser(description="Link lanes, clock insertion, skew and clock slew of the flat chip")
    add_clock_arguments(parser)
    parser.add_argument("--slice-sdc", default=str(ROOT / "constraints/trk_slice.sdc"))
    parser.add_argument("--keep-generated-sources", action="store_true",
                        help="count the registers that generated clocks come from as sinks")
    parser.add_argument("--spread-limit", type=float, default=0.4, help="ns, clock minus data over a link's lanes")
    parser.add_argument("--rx-insertion-limit", type=float, default=3.5, help="ns, rx_clk pin to every rx_clk flop")
    parser.add_argument("--core-insertion-limit", type=float, default=5.9, help="ns, core_clk pin to every sink")
    parser.add_argument("--top-skew-limit", type=float, default=0.6, help="ns, within the top's own sinks")
    parser.add_argument("--slice-skew-limit", type=float, default=0.6, help="ns, within one slice's sinks")
    parser.add_argument("--chip-skew-limit", type=float, default=0.8, help="ns, over every sink of the chip")
    parser.add_argument("--out", default=str(BUILD / "clocks"))
    args = parser.parse_args()
    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    corners = args.corners.split(",")
    links = args.links.split(",")
    memories = re.compile(args.memories)

    # Clock slew limits decide whether shift is timed too.
    try:
        slew_limits = clock_slew_limits([args.sdc, args.slice_sdc])
    except CheckFailed as error:
        finish("CLOCK_CHECKS", [str(error)])
    modes = ["func", "shift"] if slew_limits else ["func"]
    design, measured, problems = measure(args, folder, modes, "CLOCK_CHECKS")

    # LANES
    lanes, found = lane_figures(measured, links, corners)
    problems += found
    rows = []
    with open(folder / "lanes.csv", "w", newline="") as output:
        writer = csv.writer(output)
        writer.writerow(["lane", "corner", "setup_slack_ns", "hold_slack_ns", "offset_ns", "capture"])
        for lane, by_corner in lanes.items():
            row = [lane]
            for corner in corners:
                if corner not in by_corner:
                    row += ["-", "-", "-"]
                    continue
                setup, hold, offset, capture = by_corner[corner]
                writer.writerow([lane, corner, f"{setup:.4f}", f"{hold:.4f}", f"{offset:.4f}", capture])
                row += [f"{setup:.3f}", f"{hold:.3f}", f"{offset:.3f}"]
                for side, slack in (("setup", setup), ("hold", hold)):
                    if slack < 0:
                        problems.append(f"{corner}: lane {lane} {side} slack {slack:.3f} ns")
            rows.append(row)
    print()
    print("Link lanes in func mode, ns")
    print(table(["Lane"] + [f"{name} {corner}" for corner in corners for name in ("Setup", "Hold", "Offset")], rows))

    # CLOCK-TO-DATA SPREAD
    rows = []
    for link in links:
        for corner in corners:
            found = link_spread(lanes, link, corner)
            if found is None:
                problems.append(f"{corner}: link {link} lacks receive lanes")
                continue
            least, most = found
            rows.append([f"rx_clk{link}", corner, f"{least:.3f}", f"{most:.3f}", f"{most - least:.3f}",
                         f"{args.spread_limit:.3f}"])
            if most - least > args.spread_limit:
                problems.append(f"{corner}: link {link} clock-to-data spread {most - least:.3f} ns "
                                f"above {args.spread_limit} ns")
    print()
    print("Clock-to-data spread at the capture flops, ns")
    print(table(["Clock", "Corner", "Least", "Most", "Spread", "Limit"], rows))

    # INSERTION AND SKEW
    insertion, slice_rows, skew, excluded_rows = [], [], [], []
    for corner in corners:
        records = measured.get(("func", corner))
        if records is None:
            continue
        pins, found = clock_pins(records, memories)
        problems += [f"{corner}: {problem}" for problem in found]
        for link in links:
            worst = link_insertion(pins, link)
            if worst is None:
                problems.append(f"{corner}: no flop is clocked by rx_clk{link}")
                continue
            count = sum(1 for pin in pins if pin["clock"] == f"rx_clk{link}")
            insertion.append([f"rx_clk{link}", corner, count, f"{worst['insertion']:.3f}", worst["name"],
                              f"{args.rx_insertion_limit:.3f}"])
            if worst["insertion"] > args.rx_insertion_limit:
                problems.append(f"{corner}: rx_clk{link} insertion {worst['insertion']:.3f} ns at {worst['name']}, "
                                f"above {args.rx_insertion_limit} ns")

        sinks, excluded, found = core_sinks(records, pins, args.core_clock, [f"rx_clk{link}" for link in links],
                                            args.keep_generated_sources)
        problems += [f"{corner}: {problem}" for problem in found]
        excluded_rows += [[corner, pin["clock"], pin["name"], f"{pin['insertion']:.3f}"] for pin in excluded]
        if not sinks:
            continue
        clocks = sorted({pin["clock"] for pin in sinks}, key=lambda clock: clock != args.core_clock)
        worst = max(sinks, key=lambda pin: pin["insertion"])
        insertion.append(["+".join(clocks), corner, len(sinks), f"{worst['insertion']:.3f}", worst["name"],
                          f"{args.core_insertion_limit:.3f}"])
        if worst["insertion"] > args.core_insertion_limit:
            problems.append(f"{corner}: core clock insertion {worst['insertion']:.3f} ns at {worst['name']}, "
                            f"above {args.core_insertion_limit} ns")

        for slice in records["slices"]:
            inside = [pin for pin in sinks if pin["level"] == slice and "internal" in pin]
            if not inside:
                problems.append(f"{corner}: no sink of {slice} with its clock pin timed")
                continue
            arrival, pin_name, load = inside[0]["pin"]
            internal = [pin["internal"] for pin in inside]
            slice_rows.append([slice, corner, pin_name, f"{arrival:.3f}", f"{min(internal):.3f}",
                               f"{max(internal):.3f}", f"{max(internal) - min(internal):.3f}"])

        levels = [("top", args.top_skew_limit, [pin for pin in sinks if pin["level"] == "top"])]
        levels += [(slice, args.slice_skew_limit, [pin for pin in sinks if pin["level"] == slice])
                   for slice in records["slices"]]
        levels += [("chip", args.chip_skew_limit, sinks)]
        for level, limit, chosen in levels:
            if not chosen:
                problems.append(f"{corner}: no sink in {level}")
                continue
            least = min(chosen, key=lambda pin: pin["insertion"])
            most = max(chosen, key=lambda pin: pin["insertion"])
            spread = most["insertion"] - least["insertion"]
            skew.append([level, corner, len(chosen), describe(least), describe(most), f"{spread:.3f}",
                         f"{limit:.3f}"])
            if spread > limit:
                problems.append(f"{corner}: skew {spread:.3f} ns in {level}, above {limit} ns, "
                                f"from {least['name']} to {most['name']}")

    print()
    print("Clock insertion from the clock pad, latest sink, ns")
    print(table(["Clock", "Corner", "Sinks", "Insertion", "Pin", "Limit"], insertion))
    print()
    print("Slice clock pins: arrival at the first cell inside, and insertion from there to the slice's sinks, ns")
    print(table(["Slice", "Corner", "Pin", "Arrival", "Least", "Most", "Skew"], slice_rows))
    print()
    print("Skew of the core clock's sinks, ns")
    print(table(["Level", "Corner", "Sinks", "Least", "Most", "Skew", "Limit"], skew))
    print()
    if excluded_rows:
        print("Generated clock sources, not counted as sinks, ns")
        print(table(["Corner", "Clock", "Pin", "Insertion"], excluded_rows))
    else:
        print("Generated clock sources: none left out")

    # CLOCK SLEW
    print()
    if not slew_limits:
        print(f"Clock slew: N/A, neither {args.sdc} nor {args.slice_sdc} sets a max transition on clocks")
    else:
        limit = min(value for _, value in slew_limits)
        rows = []
        for (mode, corner), records in sorted(measured.items()):
            pins, _ = clock_pins(records, memories)
            if not pins:
                problems.append(f"{mode}/{corner}: no clock pin slew")
                continue
            worst = max(pins, key=lambda pin: pin["slew"])
            rows.append([mode, corner, f"{worst['slew']:.3f}", worst["name"], f"{limit:.3f}"])
            if worst["slew"] > limit:
                problems.append(f"{mode}/{corner}: clock slew {worst['slew']:.3f} ns at {worst['name']}, "
                                f"above {limit} ns")
        print(f"Clock slew against the SDC limit of {limit} ns ({', '.join(str(path) for path, _ in slew_limits)})")
        print(table(["Mode", "Corner", "Slew", "Pin", "Limit"], rows))
    print(f"lane table in {folder / 'lanes.csv'}")
    finish("CLOCK_CHECKS", problems, shown=200)


if __name__ == "__main__":
    main()
