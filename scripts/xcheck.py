#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LIBS = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
KIT_MODELS = [
    LIBS / "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    LIBS / "sg13g2_stdcell/verilog/sg13g2_udp.v",
    LIBS / "sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v",
    LIBS / "sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v",
    LIBS / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    LIBS / "sg13g2_io/verilog/sg13g2_io.v",
]
RTL_DIRS = ["common", "slice", "chip"]
TESTBENCH = ROOT / "tests/xcheck/trk_chip_xcheck_tb.sv"

ARRAY_PARAMETER = re.compile(
    r"localparam\s+(int|logic\s*\[(\d+):0\])\s+(\w+)\s*\[(\w+)\]\s*=\s*'\{(.*?)\};", re.S)


def fail(message):
    print(f"XCHECK FAIL: {message}")
    sys.exit(1)


# Icarus 13 takes neither unpacked nor packed array parameters, so the copy flattens each one
# into a vector and turns NAME[i] into a part-select. Values and indexing are unchanged.
def flatten_array_parameters(text):
    for match in list(ARRAY_PARAMETER.finditer(text)):
        width = 32 if match.group(1) == "int" else int(match.group(2)) + 1
        name = match.group(3)
        items = [item.strip() for item in match.group(5).split(",")]
        packed = ", ".join(f"{width}'({item})" for item in reversed(items))
        text = text.replace(match.group(0),
                            f"localparam logic [{match.group(4)}*{width}-1:0] {name} = {{{packed}}};")
        text = re.sub(rf"\b{name}\[(\w+)\]",
                      lambda index: f"{name}[({index.group(1)})*{width} +: {width}]", text)
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default=str(ROOT / "rtl"), help="RTL tree with common, slice and chip")
    parser.add_argument("--work", default=str(ROOT / "build/xcheck/run"))
    parser.add_argument("--timeout", type=int, default=1200)
    args = parser.parse_args()

    rtl = Path(args.rtl).resolve()
    work = Path(args.work).resolve()
    for path in KIT_MODELS + [TESTBENCH]:
        if not path.is_file():
            fail(f"missing {path}")

    # PREPARED COPY
    copy = work / "rtl"
    shutil.rmtree(copy, ignore_errors=True)
    sources = []
    for folder in RTL_DIRS:
        files = sorted((rtl / folder).glob("*.sv"))
        if not files:
            fail(f"no sources in {rtl / folder}")
        (copy / folder).mkdir(parents=True)
        for source in files:
            target = copy / folder / source.name
            target.write_text(flatten_array_parameters(source.read_text()))
            sources.append(str(target))

    # BUILD
    # Concurrent assertions are dropped by -gsupported-assertions, because Icarus cannot run them.
    image = work / "trk_chip_xcheck.vvp"
    build = subprocess.run(
        ["iverilog", "-g2012", "-gsupported-assertions", "-s", "trk_chip_xcheck_tb",
         "-o", str(image), str(TESTBENCH)] + sources + [str(path) for path in KIT_MODELS],
        capture_output=True, text=True)
    (work / "build.log").write_text(build.stdout + build.stderr)
    if build.returncode != 0 or not image.is_file():
        errors = [line for line in build.stderr.splitlines() if "error" in line.lower()]
        fail(f"build error ({errors[0] if errors else 'see ' + str(work / 'build.log')})")

    # RUN
    try:
        run = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True,
                             timeout=args.timeout, cwd=work)
    except subprocess.TimeoutExpired:
        fail(f"simulation did not finish in {args.timeout} s")
    output = run.stdout + run.stderr
    (work / "run.log").write_text(output)
    for line in output.splitlines():
        if line.startswith(("X: ", "NO ACTIVITY: ")):
            print(line)

    if "XCHECK END" not in output:
        fail(f"simulation stopped before its end (see {work / 'run.log'})")
    verdict = [line for line in output.splitlines() if line.startswith("XCHECK PASS") or line.startswith("XCHECK FAIL")]
    if not verdict:
        fail("no verdict in the simulation log")
    print(verdict[-1])
    sys.exit(0 if verdict[-1].startswith("XCHECK PASS") and run.returncode == 0 else 1)


if __name__ == "__main__":
    main()
