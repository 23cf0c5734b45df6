#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import textwrap
from pathlib import Path

from clock_checks import add_clock_arguments, clock_pins, lane_figures, link_insertion, link_spread, measure
from flat_timing import BUILD, ROOT, corner_name, finish, table

CORNERS = {"slow": "1.08 V, 125 C", "fast": "1.32 V, -40 C"}


def shown(path):
    path = Path(os.path.abspath(path))
    return str(path.relative_to(ROOT)) if path.is_relative_to(ROOT) else str(path)


def paragraph(text):
    return textwrap.fill(text, 100, break_long_words=False, break_on_hyphens=False)


def lane_list(lanes):
    """Lanes grouped by bus, a whole byte written as [7:0]."""
    buses = {}
    for lane in lanes:
        bus, bit = re.fullmatch(r"(\w+)\[(\d+)\]", lane).groups()
        buses.setdefault(bus, []).append(int(bit))
    return ", ".join(f"{bus}[7:0]" if sorted(bits) == list(range(8))
                     else ", ".join(f"{bus}[{bit}]" for bit in sorted(bits)) for bus, bits in buses.items())


def commit():
    try:
        return subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=ROOT, capture_output=True, text=True,
                              check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        finish("LANE_TABLE", [f"no commit for the table: {error}"])


def changed_since_commit(path):
    """True when the file differs from its committed version."""
    result = subprocess.run(["git", "diff", "--quiet", "HEAD", "--", os.path.abspath(path)], cwd=ROOT,
                            capture_output=True)
    return result.returncode != 0


def verdict(by_corner, corners, slacks=("setup", "hold")):
    misses = [f"{side} {corner}" for corner in corners if corner in by_corner
              for side, slack in zip(slacks, by_corner[corner][:2]) if slack < 0]
    return "MISS " + ", ".join(misses) if misses else "meets", misses


def main():
    parser = argparse.ArgumentParser(description="Per-lane timing of the link ports, written as reStructuredText")
    add_clock_arguments(parser)
    parser.add_argument("--spread-limit", type=float, default=0.4, help="ns, clock minus data over a link's lanes")
    parser.add_argument("--rx-insertion-limit", type=float, default=3.5, help="ns, rx_clk pad to every rx_clk flop")
    parser.add_argument("--output", default=str(ROOT / "doc/lanes.rst"))
    parser.add_argument("--out", default=str(BUILD / "lanes"))
    args = parser.parse_args()
    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    corners = args.corners.split(",")
    links = args.links.split(",")
    revision = commit()

    design, measured, problems = measure(args, folder, ["func"], "LANE_TABLE")
    lanes, found = lane_figures(measured, links, corners)
    problems += found
    pins = {}
    for corner in corners:
        if ("func", corner) in measured:
            pins[corner], found = clock_pins(measured["func", corner], re.compile(args.memories))
            problems += [f"{corner}: {problem}" for problem in found]
    if problems:
        finish("LANE_TABLE", problems)

    # RECEIVE LANES
    misses = []
    receive = []
    for lane, by_corner in lanes.items():
        if not lane.startswith("rx_"):
            continue
        result, missed = verdict(by_corner, corners)
        misses += [(lane, f"{miss.split()[0].capitalize()} at {miss.split()[1]}") for miss in missed]
        row = [lane, by_corner[corners[0]][3].removesuffix("/D")]
        for corner in corners:
            setup, hold, offset, capture = by_corner[corner]
            row += [f"{setup:.3f}", f"{hold:.3f}", f"{offset:.3f}"]
        receive.append(row + [result])

    # LINKS
    link_rows = []
    for link in links:
        for corner in corners:
            least, most = link_spread(lanes, link, corner)
            worst = link_insertion(pins[corner], link)
            if worst is None:
                finish("LANE_TABLE", [f"{corner}: no flop is clocked by rx_clk{link}"])
            missed = []
            if most - least > args.spread_limit:
                missed.append("spread")
            if worst["insertion"] > args.rx_insertion_limit:
                missed.append("insertion")
            misses += [(f"link {link}", f"{miss.capitalize()} at {corner}") for miss in missed]
            link_rows.append([link, corner, f"{least:.3f}", f"{most:.3f}", f"{most - least:.3f}",
                              f"{worst['insertion']:.3f}", worst["name"].removesuffix("/CLK"),
                              "MISS " + ", ".join(missed) if missed else "meets"])

    # TRANSMIT LANES
    transmit = []
    for lane, by_corner in lanes.items():
        if not lane.startswith("tx_"):
            continue
        result, missed = verdict(by_corner, corners)
        misses += [(lane, f"{miss.split()[0].capitalize()} at {miss.split()[1]}") for miss in missed]
        row = [lane]
        for corner in corners:
            setup, hold, offset, capture = by_corner[corner]
            row += [f"{setup:.3f}", f"{hold:.3f}", f"{offset:.3f}"]
        transmit.append(row + [result])

    # DOCUMENT
    spefs = {level: ", ".join(f"``{shown(path)}``" for path in
                              sorted({design[f"{level}_spef_{corner}"] for corner in corners}))
             for level in ("chip", "slice")}
    corner_text = " and ".join(f"{corner} ({CORNERS.get(corner, corner_name(corner))})" for corner in corners)
    lines = [
        "Link lanes",
        "==========",
        "",
        paragraph(f"Generated by ``scripts/lane_table.py`` from ``{shown(args.chip)}`` at commit ``{revision}``. "
                  f"The slices are ``{shown(args.slice)}``. Parasitics are {spefs['chip']} for the chip and "
                  f"{spefs['slice']} for each slice. The constraints are ``{shown(args.sdc)}`` in func mode, "
                  f"with its derates, at the {corner_text} corners."
                  + (" The SDC differs from the one of that commit." if changed_since_commit(args.sdc) else "")),
        "",
        paragraph("The chip is timed flat, with every slice from its own netlist. Slack and offsets are in ns. "
                  "The offset of a receive lane is the clock-minus-data arrival at its capture flop, which is "
                  "the rx_clk insertion from the pad to the flop less the delay from the data pad to D, both as "
                  "the setup check sees them. The offset of a transmit lane is the data arrival at its pad less "
                  "the arrival at the tx_clk pad of the rise before the capturing one. A lane or link that "
                  "misses is marked MISS."),
        "",
        "Receive lanes",
        "-------------",
        "",
    ]
    headers = ["Lane", "Capture flop"] + [f"{name} {corner}" for corner in corners
                                          for name in ("Setup", "Hold", "Offset")] + ["Result"]
    lines += [table(headers, receive), ""]
    lines += [
        "Links",
        "-----",
        "",
        paragraph(f"The spread is the largest offset less the least over a link's eight lanes, at most "
                  f"{args.spread_limit * 1000:.0f} ps. The insertion is the largest rx_clk insertion, pad "
                  f"included, over every flop of the link, at most {args.rx_insertion_limit} ns."),
        "",
        table(["Link", "Corner", "Least", "Most", "Spread", "Insertion", "At", "Result"], link_rows),
        "",
        "Transmit lanes",
        "--------------",
        "",
    ]
    headers = ["Lane"] + [f"{name} {corner}" for corner in corners for name in ("Setup", "Hold", "Offset")]
    lines += [table(headers + ["Result"], transmit), ""]
    if misses:
        groups = {}
        for item, what in misses:
            groups.setdefault(what, []).append(item)
        text = [f"{what}: {lane_list(items) if items[0].startswith(('rx_', 'tx_')) else ', '.join(items)}"
                for what, items in groups.items()]
        lines += [paragraph(f"{len(misses)} figures miss. " + ". ".join(text) + "."), ""]
    else:
        lines += ["Every lane and link meets its limits.", ""]
    Path(args.output).write_text("\n".join(lines))
    print("\n".join(lines))
    print(f"written to {args.output}")
    finish("LANE_TABLE", [f"{item}: {what.lower()}" for item, what in misses])


if __name__ == "__main__":
    main()
