#!/usr/bin/env python3
"""Writes the test cases of scripts/held_markers.py into tests/cases/held_markers/.

Each case is a folder with a route log (route.log) and the router's per-iteration reports
(drc.rpt-k.rpt, from k = 1; the router writes none after iteration 0). Run from the checkout:

    python3 scripts/gen_held_marker_cases.py

held_markers.py passes on 'clean' and fails on every other case.
"""

import os

OUT = "tests/cases/held_markers"

SHORT = ("Short", "Metal2", "net:_00001_ net:VSS", (751.075, 513.935, 751.275, 514.225))
SPACING = ("Metal Spacing", "Metal3", "net:_00002_ net:_00003_", (100.0, 200.0, 100.2, 200.2))
MOVED = ("Metal Spacing", "Metal3", "net:_00002_ net:_00003_", (100.3, 200.0, 100.5, 200.2))
OTHER = ("Short", "Metal4", "net:_00004_ net:_00005_", (300.0, 400.0, 300.2, 400.2))


def marker_text(marker):
    kind, layer, nets, box = marker
    return (f"violation type: {kind}\n\tsrcs: {nets}\n"
            f"\tbbox = ({box[0]:.4f}, {box[1]:.4f}) - ({box[2]:.4f}, {box[3]:.4f}) on Layer {layer}\n")


def log_text(calls):
    lines = ["detailed_route -output_drc drc.rpt -drc_report_iter_step 1"]
    for counts in calls:
        for index, count in enumerate(counts):
            suffix = {1: "st", 2: "nd", 3: "rd"}.get(index % 10 if index % 100 not in (11, 12, 13) else 0, "th")
            stage = "optimization" if index < 9 else "guides tiles"
            lines.append(f"[INFO DRT-0195] Start {index}{suffix} {stage} iteration.")
            lines.append(f"[INFO DRT-0199]   Number of violations = {count}.")
        lines.append("[INFO DRT-0198] Complete detail routing.")
    return "\n".join(lines) + "\n"


def write_case(name, iterations, extra_line=None, count_offset=0, antenna=None):
    """iterations: the markers after each iteration, the first (unreported) one included."""
    folder = os.path.join(OUT, name)
    os.makedirs(folder, exist_ok=True)
    for entry in os.listdir(folder):
        os.remove(os.path.join(folder, entry))
    calls = [[len(markers) for markers in iterations]]
    calls[0][-1] += count_offset
    for index, markers in enumerate(iterations[1:], 1):
        with open(os.path.join(folder, f"drc.rpt-{index}.rpt"), "w") as handle:
            handle.write("".join(marker_text(marker) for marker in markers))
            if extra_line and index == 2:
                handle.write(extra_line + "\n")
    if antenna:
        calls.append([len(markers) for markers in antenna])
        for index, markers in enumerate(antenna[1:], 1):
            with open(os.path.join(folder, f"drc_antenna1.rpt-{index}.rpt"), "w") as handle:
                handle.write("".join(marker_text(marker) for marker in markers))
    with open(os.path.join(folder, "route.log"), "w") as handle:
        handle.write(log_text(calls))


def main():
    # clean: the spacing marker moves by 0.3 um and is held four iterations (3rd to 6th);
    # the short comes and goes.
    write_case("clean", [[SHORT, OTHER], [SHORT], [SPACING], [MOVED, SHORT], [SPACING], [SPACING],
                         [OTHER], [SHORT], []],
               antenna=[[OTHER], [OTHER], [OTHER], [OTHER], []])
    # held: the short stands from the 3rd to the 7th iteration.
    write_case("held", [[OTHER], [OTHER], [SHORT], [SHORT, SPACING], [SHORT], [SHORT], [SHORT], []])
    # held_first: the short stands from the 2nd report on, so from the first iteration.
    write_case("held_first", [[SHORT], [SHORT], [SHORT], [SHORT], [SHORT, OTHER], []])
    # held_antenna: clean route, but an antenna round's route holds a marker five iterations.
    write_case("held_antenna", [[SHORT], [SPACING], []],
               antenna=[[OTHER], [OTHER], [OTHER], [OTHER], [OTHER], []])
    # unparsed: a line that the check does not know.
    write_case("unparsed", [[SHORT], [SHORT], [SPACING], []], extra_line="\tcomment: unknown")
    # count: the last report holds a marker where the log gives none.
    write_case("count", [[SHORT], [SHORT], [SPACING], [OTHER]], count_offset=-1)
    # missing: a report is gone.
    write_case("missing", [[SHORT], [SHORT], [SPACING], [OTHER], []])
    os.remove(os.path.join(OUT, "missing", "drc.rpt-2.rpt"))
    with open(os.path.join(OUT, "README.rst"), "w") as handle:
        handle.write("Held marker cases\n=================\n\n"
                     "Written by ``scripts/gen_held_marker_cases.py``; not edited by hand. Each folder\n"
                     "holds a route log and the router's per-iteration marker reports for\n"
                     "``scripts/held_markers.py``, which passes on ``clean`` and fails on every\n"
                     "other case (``make held-markers-cases``).\n")


if __name__ == "__main__":
    main()
