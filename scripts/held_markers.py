#!/usr/bin/env python3
"""Markers that the detailed router holds over iterations.

The chip's routes write the router's markers after every iteration (flow/chip/chip.mk,
-drc_report_iter_step 1). The router numbers its iterations from 0 and writes REPORT-k.rpt after
iteration k (here the (k+1)th), and each antenna round's route under REPORT_antennaN-k.rpt
(route_reports.tcl). The route's log gives the marker count of every iteration of every call.
The router writes no report after iteration 0; a marker found from the second iteration on is
taken to have stood in the first too, so that a marker held from the first is not missed.

For each call of the router, this reads the report of every iteration, checks that each holds as
many markers as the log gives for that iteration, and follows each marker from one iteration to
the next: the same kind, layer and nets, with boxes that overlap or lie within --tolerance um. A
marker found in --limit iterations in a row or more is held, and fails the check.

It fails too when the log names no router call, when a report is missing or holds a line that it
cannot read, or when a report's count differs from the log's.

Usage: held_markers.py REPORT LOG [--limit 5] [--tolerance 0.5]
"""

import argparse
import os
import re
import sys

ITERATION_START = re.compile(r"\[INFO DRT-0195\] Start (\d+)(?:st|nd|rd|th) [a-z ]*iteration\.")
ITERATION_COUNT = re.compile(r"\[INFO DRT-0199\]\s+Number of violations = (\d+)\.")
CALL_END = re.compile(r"\[INFO DRT-0198\] Complete detail routing\.")
TYPE_LINE = re.compile(r"^violation type: (.+)$")
SRCS_LINE = re.compile(r"^\s+srcs:(.*)$")
BBOX_LINE = re.compile(
    r"^\s+bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)$")


class CheckError(Exception):
    pass


def read_calls(log):
    """Marker counts by iteration, one list for each call of the router, from the route's log."""
    calls = []
    current = None
    expected = 0
    with open(log) as handle:
        for number, line in enumerate(handle, 1):
            start = ITERATION_START.search(line)
            if start:
                index = int(start.group(1))
                if index == 0:
                    if current is not None:
                        raise CheckError(f"{log}:{number}: a router call starts before the last one ended")
                    current = []
                elif current is None or index != len(current):
                    raise CheckError(f"{log}:{number}: iteration {index} out of order")
                expected = index
                continue
            count = ITERATION_COUNT.search(line)
            if count and current is not None:
                if len(current) != expected:
                    raise CheckError(f"{log}:{number}: a second marker count for iteration {expected}")
                current.append(int(count.group(1)))
                continue
            if CALL_END.search(line):
                if current is None or not current:
                    raise CheckError(f"{log}:{number}: a router call ends without an iteration")
                calls.append(current)
                current = None
    if current is not None:
        raise CheckError(f"{log}: the last router call did not end")
    if not calls:
        raise CheckError(f"{log}: no router call found")
    return calls


def read_report(path):
    """The markers of one report, as (kind, layer, nets, box) tuples."""
    if not os.path.isfile(path):
        raise CheckError(f"{path}: missing")
    markers = []
    kind = nets = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            match = TYPE_LINE.match(line)
            if match:
                if kind is not None:
                    raise CheckError(f"{path}:{number}: a marker without its box")
                kind, nets = match.group(1).strip(), None
                continue
            match = SRCS_LINE.match(line)
            if match and kind is not None and nets is None:
                nets = tuple(sorted(match.group(1).split()))
                continue
            match = BBOX_LINE.match(line)
            if match and kind is not None and nets is not None:
                x0, y0, x1, y1 = (float(value) for value in match.group(1, 2, 3, 4))
                markers.append((kind, match.group(5), nets, (x0, y0, x1, y1)))
                kind = nets = None
                continue
            raise CheckError(f"{path}:{number}: line not understood: {line!r}")
    if kind is not None:
        raise CheckError(f"{path}: the last marker has no box")
    return markers


def near(first, second, tolerance):
    return (first[0] - tolerance <= second[2] and second[0] - tolerance <= first[2]
            and first[1] - tolerance <= second[3] and second[1] - tolerance <= first[3])


def held_runs(reports, tolerance):
    """For each iteration's markers, the number of iterations in a row that each has been found."""
    runs = []
    previous = {}
    for markers in reports:
        current = {}
        lengths = []
        for marker in markers:
            kind, layer, nets, box = marker
            key = (kind, layer, nets)
            length = 1
            for earlier_box, earlier_length in previous.get(key, []):
                if near(box, earlier_box, tolerance):
                    length = max(length, earlier_length + 1)
            lengths.append(length)
            current.setdefault(key, []).append((box, length))
        runs.append(lengths)
        previous = current
    return runs


def check(report, log, limit, tolerance):
    calls = read_calls(log)
    stem, extension = os.path.splitext(report)
    failures = []
    for call_index, counts in enumerate(calls):
        name = report if call_index == 0 else f"{stem}_antenna{call_index}{extension}"
        reports = []
        for index, count in enumerate(counts[1:], 1):
            path = f"{name}-{index}.rpt"
            # The router may leave out the report of an iteration that ends without markers.
            markers = [] if count == 0 and not os.path.exists(path) else read_report(path)
            if len(markers) != count:
                raise CheckError(f"{path}: {len(markers)} markers, the log gives {count} for iteration {index + 1}")
            reports.append(markers)
        runs = held_runs(reports, tolerance)
        # A marker found in every report from the second iteration's on is counted from the first.
        runs = [[length + 1 if length == position else length for length in lengths]
                for position, lengths in enumerate(runs, 1)]
        longest = max((max(lengths) for lengths in runs if lengths), default=0)
        label = "route" if call_index == 0 else f"antenna round {call_index}"
        print(f"{label}: {len(counts)} iterations, markers {' '.join(str(count) for count in counts)}; "
              f"longest hold {longest} iteration{'s' if longest != 1 else ''}")
        for index, (markers, lengths) in enumerate(zip(reports, runs), 1):
            for marker, length in zip(markers, lengths):
                if length == limit:
                    kind, layer, nets, box = marker
                    first = index + 1 - length + 1
                    failures.append(
                        f"{label}: {kind} on {layer}, {' '.join(nets) or 'no nets'}, "
                        f"({box[0]:.3f}, {box[1]:.3f}) - ({box[2]:.3f}, {box[3]:.3f}) um, "
                        f"held from iteration {first} to {index + 1}")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("report", help="the router's -output_drc report, e.g. .../5_route_drc.rpt")
    parser.add_argument("log", help="the route stage's log, e.g. .../5_2_route.log")
    parser.add_argument("--limit", type=int, default=5, help="iterations in a row that make a marker held")
    parser.add_argument("--tolerance", type=float, default=0.5, help="um between boxes of one marker")
    args = parser.parse_args()
    try:
        failures = check(args.report, args.log, args.limit, args.tolerance)
    except (CheckError, OSError, ValueError) as error:
        print(f"error: {error}")
        print("HELD MARKERS FAIL (not judged)")
        return 1
    for failure in failures:
        print(f"held: {failure}")
    if failures:
        print(f"HELD MARKERS FAIL: {len(failures)} held {args.limit} iterations or more")
        return 1
    print(f"HELD MARKERS PASS: no marker held {args.limit} iterations in a row")
    return 0


if __name__ == "__main__":
    sys.exit(main())
