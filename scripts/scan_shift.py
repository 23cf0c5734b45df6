#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LIBS = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELL_MODELS = [
    LIBS / "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    LIBS / "sg13g2_stdcell/verilog/sg13g2_udp.v",
]
SRAM_MODELS = LIBS / "sg13g2_sram/verilog"
SHIFT_PERIOD = 40.0    # ns, 25 MHz
EXTRA_BITS = 16

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)?\s*\)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)

# Cells the chain may pass through between two scan flops: input pin, output pin, inversion.
# Lockup latches pass the bit on without adding a shift cycle.
THROUGH = [
    (re.compile(r"sg13g2_(buf|dlygate)\w*"), "A", "X", 0),
    (re.compile(r"sg13g2_inv\w*"), "A", "Y", 1),
    (re.compile(r"sg13g2_dl(hq|hr|hrq|lr|lrq)\w*"), "D", "Q", 0),
]


def fail(message):
    print(f"SCAN SHIFT FAIL: {message}")
    sys.exit(1)


def run(command, log, **options):
    result = subprocess.run(command, capture_output=True, text=True, **options)
    log.write_text(result.stdout + result.stderr)
    return result


def strip_name(name):
    return name.strip()


# NETLIST
def write_netlist(database, work):
    netlist = work / "netlist.v"
    script = work / "write_netlist.tcl"
    script.write_text(f"read_db {{{database}}}\nwrite_verilog {{{netlist}}}\nexit\n")
    result = run(["openroad", "-no_init", "-no_splash", "-exit", str(script)], work / "openroad.log")
    if result.returncode != 0 or not netlist.is_file():
        fail(f"openroad could not write the netlist (see {work / 'openroad.log'})")
    return netlist


def parse_netlist(text, top):
    modules = re.findall(r"^module\s+(\w+)", text, re.M)
    if not modules:
        fail("no module in the netlist")
    top = top or modules[-1]
    start = re.search(rf"^module\s+{top}\b", text, re.M)
    if not start:
        fail(f"module {top} is not in the netlist")
    body = text[start.start():text.index("endmodule", start.start())]

    ports = {}
    for direction, msb, lsb, name in PORT.findall(body):
        ports[name] = (direction, int(msb) if msb else None, int(lsb) if lsb else None)

    instances = {}
    for cell, name, pins in INSTANCE.findall(body):
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        instances[strip_name(name)] = (cell, {pin: strip_name(net or "") for pin, net in PIN.findall(pins)})
    return top, ports, instances


def port_bits(ports, name):
    if name not in ports:
        fail(f"port {name} is missing")
    _, msb, lsb = ports[name]
    if msb is None:
        return [name]
    return [f"{name}[{bit}]" for bit in range(min(msb, lsb), max(msb, lsb) + 1)]


# STRUCTURAL TRACE
# Each chain is followed back from its scan_out bit to a scan_in bit, counting scan flops.
def trace_chains(ports, instances, scan_flops):
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin in ("Q", "Q_N", "X", "Y"):
            if pin in pins:
                drivers[pins[pin]] = (name, pin)

    inputs = set(port_bits(ports, "scan_in"))
    chains = []
    for index, output in enumerate(port_bits(ports, "scan_out")):
        net = output
        flops = []
        seen = set()
        inversion = 0
        problem = None
        while net not in inputs:
            if net not in drivers:
                problem = f"net {net} has no cell driver and is no scan input"
                break
            name, pin = drivers[net]
            if name in seen:
                problem = f"loop at {name}"
                break
            seen.add(name)
            cell, pins = instances[name]
            if name in scan_flops:
                flops.append(name)
                inversion ^= pin == "Q_N"
                net = pins.get("SCD", "")
                continue
            for pattern, input_pin, output_pin, inverts in THROUGH:
                if pattern.fullmatch(cell) and pin == output_pin:
                    net = pins.get(input_pin, "")
                    inversion ^= inverts
                    break
            else:
                problem = f"chain passes {cell} {name}, which is neither a scan flop nor a buffer"
                break
        chains.append({"index": index, "flops": len(flops), "inversion": inversion,
                       "source": net if problem is None else None, "problem": problem,
                       "names": list(reversed(flops))})
    return chains


def trace_buffers(net, instances):
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin in ("X", "Y"):
            if pin in pins:
                drivers[pins[pin]] = (cell, pins, pin)
    inversion = 0
    for _ in range(64):
        if net not in drivers:
            break
        cell, pins, pin = drivers[net]
        for pattern, input_pin, output_pin, inverts in THROUGH[:2]:
            if pattern.fullmatch(cell) and pin == output_pin:
                net = pins.get(input_pin, "")
                inversion ^= inverts
                break
        else:
            break
    return net, inversion


# TESTBENCH
def write_testbench(path, top, ports, chains, total_bits, pattern_file):
    count = len(chains)
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    lines.append(f"  logic [{count - 1}:0] scan_in_bits = '0;")
    lines.append(f"  wire  [{count - 1}:0] scan_out_bits;")
    lines.append("  logic shift_clock = 1'b0;")
    lines.append(f"  logic [{total_bits - 1}:0] pattern [{count}];")
    lines.append(f"  logic [{total_bits - 1}:0] captured [{count}];")
    lines.append("")

    connections = []
    for name, (direction, msb, lsb) in ports.items():
        width = 1 if msb is None else abs(msb - lsb) + 1
        if name == "scan_in":
            connections.append(f".scan_in(scan_in_bits)")
        elif name == "scan_out":
            connections.append(f".scan_out(scan_out_bits)")
        elif direction != "input":
            connections.append(f".{name}()")
        elif "clk" in name:
            connections.append(f".{name}(shift_clock)")
        elif name in ("scan_en", "scan_mode", "rst_n"):
            connections.append(f".{name}(1'b1)")
        else:
            connections.append(f".{name}({width}'d0)")
    lines.append(f"  {top} u_dut (")
    lines.append(",\n".join(f"    {connection}" for connection in connections))
    lines.append("  );")
    lines.append("")

    # Inputs change and outputs are sampled at the falling edge, half a period from the
    # capturing rise. Sample k therefore holds the bit that entered k rising edges earlier.
    lines += [
        "  initial begin",
        f"    $readmemb(\"{pattern_file}\", pattern);",
        f"    for (int k = 0; k < {total_bits}; k++) begin",
        f"      for (int c = 0; c < {count}; c++) begin",
        "        captured[c][k] = scan_out_bits[c];",
        "        scan_in_bits[c] = pattern[c][k];",
        "      end",
        f"      #({SHIFT_PERIOD / 2});",
        "      shift_clock = 1'b1;",
        f"      #({SHIFT_PERIOD / 2});",
        "      shift_clock = 1'b0;",
        "    end",
        f"    for (int c = 0; c < {count}; c++) begin",
        "      $display(\"CAPTURED %0d %b\", c, captured[c]);",
        "    end",
        "    $display(\"SCAN SHIFT END\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="placed database (.odb) or Verilog netlist (.v)")
    parser.add_argument("--top", help="top module, the last one in the netlist by default")
    parser.add_argument("--work", help="scratch folder, build/scan_check/<design name> by default")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    design = Path(args.design).resolve()
    if not design.is_file():
        fail(f"missing {design}")
    work = Path(args.work).resolve() if args.work else ROOT / "build/scan_check" / design.stem
    work.mkdir(parents=True, exist_ok=True)
    netlist = write_netlist(design, work) if design.suffix == ".odb" else design

    top, ports, instances = parse_netlist(netlist.read_text(), args.top)
    scan_flops = {name for name, (cell, pins) in instances.items() if "SCD" in pins and "SCE" in pins}
    if not scan_flops:
        fail("no scan flops in the netlist")

    # CHAINS
    chains = trace_chains(ports, instances, scan_flops)
    problems = [f"chain {chain['index']}: {chain['problem']}" for chain in chains if chain["problem"]]
    traced = sum(chain["flops"] for chain in chains)
    if not problems and traced != len(scan_flops):
        problems.append(f"chains hold {traced} of the {len(scan_flops)} scan flops")
    # CLOCK GATES
    # A clock gate passes the shift clock only through its test enable, so each SCE must come
    # from scan_en through buffers.
    gates = {name: pins for name, (cell, pins) in instances.items() if re.fullmatch(r"sg13g2_slgcp\w*", cell)}
    for name, pins in sorted(gates.items()):
        source, inverted = trace_buffers(pins.get("SCE", ""), instances)
        if source != "scan_en" or inverted:
            problems.append(f"clock gate {name} has its test enable from {source}, not scan_en")
    gated_clocks = {pins["GCLK"] for pins in gates.values() if "GCLK" in pins}
    gated_flops = sum(1 for name in scan_flops if instances[name][1].get("CLK") in gated_clocks)

    # A broken trace still runs the shift, and then the expected length is the flop count
    # spread over the chains, so the simulation shows what the broken chain does.
    for chain in chains:
        if chain["problem"]:
            chain["flops"] = len(scan_flops) // len(chains)
    longest = max(chain["flops"] for chain in chains)
    pattern_bits = longest + EXTRA_BITS
    total_bits = pattern_bits + longest

    generator = random.Random(args.seed)
    patterns = ["".join(generator.choice("01") for _ in range(total_bits)) for _ in chains]
    pattern_file = work / "pattern.mem"
    pattern_file.write_text("".join(bits[::-1] + "\n" for bits in patterns))

    # BUILD
    cells = {cell for cell, _ in instances.values()}
    models = list(CELL_MODELS)
    macros = sorted(cell for cell in cells if cell.startswith("RM_IHPSG13"))
    for macro in macros:
        models.append(SRAM_MODELS / f"{macro}.v")
    if macros:
        models.append(SRAM_MODELS / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    for model in models:
        if not model.is_file():
            fail(f"missing model {model}")

    testbench = work / "scan_shift_tb.sv"
    write_testbench(testbench, top, ports, chains, total_bits, pattern_file)
    image = work / "scan_shift.vvp"
    if image.exists():
        image.unlink()
    build = run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", str(image), str(testbench),
                 str(netlist)] + [str(model) for model in models], work / "build.log")
    if build.returncode != 0 or not image.is_file():
        errors = [line for line in build.stderr.splitlines() if "error" in line.lower()]
        fail(f"build error ({errors[0] if errors else 'see ' + str(work / 'build.log')})")

    # SHIFT
    try:
        result = run(["vvp", "-n", str(image)], work / "run.log", timeout=args.timeout, cwd=work)
    except subprocess.TimeoutExpired:
        fail(f"simulation did not finish in {args.timeout} s")
    output = result.stdout
    if "SCAN SHIFT END" not in output:
        fail(f"simulation stopped before its end (see {work / 'run.log'})")
    captured = {int(index): bits[::-1] for index, bits in re.findall(r"^CAPTURED (\d+) ([01xz]+)$", output, re.M)}
    if len(captured) != len(chains):
        fail("the simulation log lacks a chain's samples")

    # COMPARE
    # Sample k must equal the bit shifted in k cycles earlier, for every pattern bit that has
    # left the chain.
    for chain in chains:
        index = chain["index"]
        length = chain["flops"]
        sent = patterns[index]
        if chain["inversion"]:
            sent = sent.translate(str.maketrans("01", "10"))
        seen = captured[index]
        checked = total_bits - length
        errors = [bit for bit in range(checked) if seen[length + bit] != sent[bit]]
        latency = None
        for delay in range(total_bits - EXTRA_BITS + 1):
            if seen[delay:delay + EXTRA_BITS] == sent[:EXTRA_BITS]:
                latency = delay
                break
        chain["latency"] = latency
        chain["errors"] = len(errors)
        origin = "expected, trace broken" if chain["problem"] else "traced"
        print(f"chain {index}: {length} scan flops {origin}, {checked} bits checked, "
              f"{len(errors)} mismatches, first pattern bits seen after "
              f"{latency if latency is not None else 'no'} shift cycles")
        if errors:
            problems.append(f"chain {index}: {len(errors)} of {checked} bits differ, first at pattern bit {errors[0]}")
        if latency != length:
            problems.append(f"chain {index}: shift length {latency if latency is not None else 'unknown'} differs from {length} scan flops")

    measured = sum(chain["latency"] or 0 for chain in chains)
    if measured != len(scan_flops):
        problems.append(f"shift lengths add up to {measured}, the netlist has {len(scan_flops)} scan flops")

    if problems:
        for problem in problems:
            print(f"problem: {problem}")
        fail(f"{len(problems)} problem(s) in {design.name}, first: {problems[0]}")
    print(f"SCAN SHIFT PASS: {len(chains)} chain(s), {len(scan_flops)} scan flops "
          f"({gated_flops} behind {len(gates)} clock gates), "
          f"{total_bits} shift cycles at 25 MHz, every pattern bit out after exactly the chain length")


if __name__ == "__main__":
    main()
