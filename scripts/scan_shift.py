#!/usr/bin/env python3
import argparse
import math
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LIBS = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELL_MODELS = [
    LIBS / "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    LIBS / "sg13g2_stdcell/verilog/sg13g2_udp.v",
]
IO_MODELS = LIBS / "sg13g2_io/verilog/sg13g2_io.v"
SRAM_MODELS = LIBS / "sg13g2_sram/verilog"
SLICE_RESULTS = ROOT / "build/flow/trk_slice/results/ihp-sg13g2/trk_slice/base"
SLICE_STAGES = ["6_final.v", "6_final.odb", "5_route.odb", "5_1_grt.odb", "4_cts.odb", "3_place.odb"]
SYNCHRONIZERS = [ROOT / "rtl/common/trk_sync2.sv", ROOT / "rtl/common/trk_reset_sync.sv"]
SHIFT_PERIOD = 40.0    # ns, 25 MHz
EXTRA_BITS = 16

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)?\s*\)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[^\s=]+)\s*=\s*(\\\S+|[^\s;]+)\s*;", re.M)
ASSIGNMENT = re.compile(r"(\w+)\s*<=\s*([^;]+);")

SCAN_FLOP = re.compile(r"sg13g2_sdf\w*")
PLAIN_FLOP = re.compile(r"sg13g2_df\w*")
LATCH = re.compile(r"sg13g2_dl[hl]\w*")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp\w*")
CLOCK_MUX = re.compile(r"sg13g2_mux2\w*")
TIE_HIGH = re.compile(r"sg13g2_tiehi\w*")
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO", "p2c"}

# Cells a chain, a clock or a scan enable may pass through: input pin, output pin, inversion.
THROUGH = [
    (re.compile(r"sg13g2_(buf|dlygate)\w*"), "A", "X", 0),
    (re.compile(r"sg13g2_inv\w*"), "A", "Y", 1),
    (re.compile(r"sg13g2_IOPadIn"), "pad", "p2c", 0),
    (re.compile(r"sg13g2_IOPad(Tri)?Out\w*"), "c2p", "pad", 0),
]


def fail(message):
    print(f"SCAN SHIFT FAIL: {message}")
    sys.exit(1)


def run(command, log, **options):
    result = subprocess.run(command, capture_output=True, text=True, **options)
    log.write_text(result.stdout + result.stderr)
    return result


# NETLIST
def write_netlist(database, netlist, work):
    script = work / f"write_{netlist.stem}.tcl"
    script.write_text(f"read_db {{{database}}}\nwrite_verilog {{{netlist}}}\nexit\n")
    log = work / f"openroad_{netlist.stem}.log"
    result = run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "2", str(script)], log)
    if result.returncode != 0 or not netlist.is_file():
        fail(f"openroad could not write the netlist of {database} (see {log})")
    return netlist


class Netlist:
    def __init__(self, path, top=None, macros=None):
        text = path.read_text()
        modules = re.findall(r"^module\s+(\w+)", text, re.M)
        if not modules:
            fail(f"no module in {path}")
        self.top = top or modules[-1]
        start = re.search(rf"^module\s+{self.top}\b", text, re.M)
        if not start:
            fail(f"module {self.top} is not in {path}")
        body = text[start.start():text.index("endmodule", start.start())]

        self.ports = {}
        for direction, msb, lsb, name in PORT.findall(body):
            self.ports[name] = (direction, int(msb) if msb else None, int(lsb) if lsb else None)
        self.inputs = {bit for name, (direction, _, _) in self.ports.items() if direction == "input"
                       for bit in self.port_bits(name)}

        self.instances = {}
        for cell, name, pins in INSTANCE.findall(body):
            if cell in ("module", "input", "output", "wire", "inout", "assign"):
                continue
            self.instances[name.strip()] = (cell, {pin: (net or "").strip() for pin, net in PIN.findall(pins)})
        self.aliases = {target: source for target, source in ASSIGN.findall(body)}

        self.macros = macros or {}
        self.drivers = {}
        for name, (cell, pins) in self.instances.items():
            if cell in self.macros:
                outputs = {pin for pin in pins if self.macros[cell].ports.get(pin, ("",))[0] == "output"}
            elif re.fullmatch(r"sg13g2_IOPad(Tri)?Out\w*", cell):
                outputs = {"pad"}
            else:
                outputs = OUTPUT_PINS & pins.keys()
            for pin in outputs:
                self.drivers[pins[pin]] = (name, pin)
        self.scan_flops = [name for name, (cell, _) in self.instances.items() if SCAN_FLOP.fullmatch(cell)]
        self.plain_flops = [name for name, (cell, _) in self.instances.items() if PLAIN_FLOP.fullmatch(cell)]
        self.gates = [name for name, (cell, _) in self.instances.items() if CLOCK_GATE.fullmatch(cell)]

    def port_bits(self, name):
        if name not in self.ports:
            fail(f"port {name} is missing in {self.top}")
        _, msb, lsb = self.ports[name]
        if msb is None:
            return [name]
        return [f"{name}[{bit}]" for bit in range(min(msb, lsb), max(msb, lsb) + 1)]

    def resolve(self, net):
        for _ in range(16):
            if net in self.drivers or net not in self.aliases:
                break
            net = self.aliases[net]
        return net

    # Follows a net back through buffers, inverters and pads to a port bit or another driver.
    def source(self, net):
        inversion = 0
        for _ in range(256):
            net = self.resolve(net)
            if net in self.inputs or net not in self.drivers:
                return net, inversion, None
            name, pin = self.drivers[net]
            cell, pins = self.instances[name]
            for pattern, input_pin, output_pin, inverts in THROUGH:
                if pattern.fullmatch(cell) and pin == output_pin:
                    net = pins.get(input_pin, "")
                    inversion ^= inverts
                    break
            else:
                return net, inversion, name
        return net, inversion, None

    # In shift mode a clock gate passes its clock through the test enable and a clock mux
    # selects the input that scan_mode picks.
    def clock_root(self, net):
        inversion = 0
        gates = []
        for _ in range(64):
            net, inverted, driver = self.source(net)
            inversion ^= inverted
            if driver is None:
                if net in self.inputs:
                    return {"root": net, "inverted": inversion, "gates": gates, "problem": None}
                return {"root": None, "inverted": inversion, "gates": gates, "problem": f"net {net or '(none)'} has no driver"}
            cell, pins = self.instances[driver]
            if CLOCK_GATE.fullmatch(cell):
                gates.append(driver)
                net = pins.get("CLK", "")
                continue
            if CLOCK_MUX.fullmatch(cell):
                select, select_inverted, select_driver = self.source(pins.get("S", ""))
                if select == "scan_mode" and select_driver is None:
                    net = pins.get("A0" if select_inverted else "A1", "")
                    continue
            return {"root": None, "inverted": inversion, "gates": gates, "problem": f"clock passes {cell} {driver}"}
        return {"root": None, "inverted": inversion, "gates": gates, "problem": "clock path too deep"}

    def element(self, name, kind):
        cell, pins = self.instances[name]
        clock_pin = "CLK" if kind == "flop" else ("GATE_N" if "GATE_N" in pins or "_dll" in cell else "GATE")
        element = {"name": name, "kind": kind, "cell": cell, "level": "", "active_low": clock_pin == "GATE_N"}
        element.update(self.clock_root(pins.get(clock_pin, "")))
        return element


# CLOCK EDGES
# Time counts half periods from a falling edge, so rising edges come at odd values and the
# testbench changes scan_in at 0.5.
def edge(element):
    if element["kind"] == "flop":
        return "fall" if element["inverted"] else "rise"
    return "low" if element["active_low"] != bool(element["inverted"]) else "high"


def shift_cycles(elements):
    moment = 0.5
    for element in elements:
        step = math.floor(moment)
        if element["kind"] == "flop":
            capture = step + 1
            if capture % 2 != (1 if edge(element) == "rise" else 0):
                capture += 1
            moment = capture
        elif step % 2 != (0 if edge(element) == "low" else 1):
            moment = step + 1
    return math.ceil((moment - 0.5) / 2)


# STRUCTURAL TRACE
# Each chain is followed back from its scan_out bit to a scan_in bit. A hard macro on the way
# contributes its own chain, whose clocks are mapped onto the clock pins of the instance.
def trace_chain(netlist, output, macro_chains):
    inputs = set(netlist.port_bits("scan_in"))
    net = output
    elements = []
    seen = set()
    inversion = 0
    problem = None
    clock_map = {}
    while True:
        net = netlist.resolve(net)
        if net in inputs:
            break
        if net not in netlist.drivers:
            problem = f"net {net or '(none)'} has no cell driver and is no scan input"
            break
        name, pin = netlist.drivers[net]
        if name in seen:
            problem = f"loop at {name}"
            break
        seen.add(name)
        cell, pins = netlist.instances[name]
        if SCAN_FLOP.fullmatch(cell) and pin in ("Q", "Q_N"):
            elements.append(netlist.element(name, "flop"))
            inversion ^= pin == "Q_N"
            net = pins.get("SCD", "")
            if not net:
                problem = f"scan flop {name} has no SCD connection"
                break
            continue
        if LATCH.fullmatch(cell) and pin == "Q":
            elements.append(netlist.element(name, "latch"))
            net = pins.get("D", "")
            continue
        if cell in macro_chains and pin == "scan_out":
            inner = macro_chains[cell]
            if inner["problem"]:
                problem = f"{name}: {inner['problem']}"
                break
            for element in reversed(inner["elements"]):
                port = element["root"]
                if port not in clock_map:
                    clock_map[port] = netlist.clock_root(pins.get(port, "")) if port else None
                outer = clock_map[port]
                mapped = dict(element, name=f"{name}/{element['name']}", level=name)
                if outer is None:
                    mapped["problem"] = element["problem"]
                else:
                    mapped.update(root=outer["root"], problem=outer["problem"],
                                  inverted=element["inverted"] ^ outer["inverted"],
                                  gates=element["gates"] + outer["gates"])
                elements.append(mapped)
            inversion ^= inner["inversion"]
            net = pins.get("scan_in", "")
            continue
        # The scan_out gate passes the chain while scan_mode is high.
        gate = re.fullmatch(r"sg13g2_(n?)and2_\d+", cell)
        if gate and pin in ("X", "Y"):
            others = [p for p in ("A", "B") if netlist.source(pins.get(p, ""))[::2] != ("scan_mode", None)]
            if len(others) == 1:
                net = pins.get(others[0], "")
                inversion ^= bool(gate[1])
                continue
        for pattern, input_pin, output_pin, inverts in THROUGH:
            if pattern.fullmatch(cell) and pin == output_pin:
                net = pins.get(input_pin, "")
                inversion ^= inverts
                break
        else:
            problem = f"chain passes {cell} {name}, which is neither a scan element nor a buffer"
            break
    elements.reverse()
    flops = sum(1 for element in elements if element["kind"] == "flop")
    return {"flops": flops, "inversion": inversion, "source": net if problem is None else None,
            "problem": problem, "elements": elements, "cycles": shift_cycles(elements)}


def trace_chains(netlist, macro_chains):
    chains = []
    inputs = netlist.port_bits("scan_in")
    for index, output in enumerate(netlist.port_bits("scan_out")):
        chain = trace_chain(netlist, output, macro_chains)
        chain["index"] = index
        if chain["source"] is not None and inputs.index(chain["source"]) != index:
            chain["problem"] = f"starts at {chain['source']}, not {inputs[index]}"
        chains.append(chain)
    return chains


# CLOCK DOMAIN CROSSINGS
# Two flops on different clocks and the same edge need a lockup latch between them. The latch
# must be open in the phase after the launching edge, so it holds the bit for half a period.
def crossing_problems(chain):
    problems = []
    sequence = chain["elements"]
    for element in sequence:
        if element["problem"]:
            problems.append(f"clock of {element['name']} not traced ({element['problem']})")
    for previous, current in zip(sequence, sequence[1:]):
        if previous["problem"] or current["problem"]:
            continue
        if current["kind"] == "latch":
            wanted = "low" if edge(previous) == "rise" else "high"
            if previous["kind"] != "flop" or previous["root"] != current["root"] or edge(current) != wanted:
                problems.append(f"lockup latch {current['name']} ({current['root']}, open {edge(current)}) "
                                f"does not hold {previous['name']} ({previous['root']}, {edge(previous)})")
        elif previous["kind"] == "flop" and previous["root"] != current["root"] and edge(previous) == edge(current):
            problems.append(f"no lockup latch between {previous['name']} on {previous['root']} "
                            f"and {current['name']} on {current['root']}")
    return problems


def latch_reset_problems(netlist):
    problems = []
    for name, (cell, pins) in sorted(netlist.instances.items()):
        if not LATCH.fullmatch(cell) or "RESET_B" not in pins:
            continue
        source, inverted, driver = netlist.source(pins["RESET_B"])
        tied = driver is not None and TIE_HIGH.fullmatch(netlist.instances[driver][0]) and not inverted
        if not tied and not (source == "rst_n" and driver is None and not inverted):
            problems.append(f"lockup latch {name} has RESET_B from {source}, not tied high")
    return problems


# SYNCHRONIZERS
# The first stage of a synchronizer wrapper is the register that no other register feeds.
def first_stage_names():
    names = set()
    for path in SYNCHRONIZERS:
        if not path.is_file():
            fail(f"missing {path}")
        sources = {}
        for target, value in ASSIGNMENT.findall(path.read_text()):
            sources.setdefault(target, set()).update(re.findall(r"\w+", value))
        names |= {target for target, used in sources.items() if not used & sources.keys()}
    if not names:
        fail("no synchronizer first stage found in the wrappers")
    return names


def is_first_stage(name, names):
    base = name.split("/")[-1].lstrip("\\")
    return any(re.search(rf"(^|\.){stage}(\$|\[|_reg|$)", base) for stage in names)


# A chain must not leave through a pad or a macro pin from a synchronizer's first stage.
def first_stage_problems(chain, names):
    problems = []
    sequence = chain["elements"]
    for position, element in enumerate(sequence):
        last = position == len(sequence) - 1 or sequence[position + 1]["level"] != element["level"]
        if element["kind"] == "flop" and last and is_first_stage(element["name"], names):
            problems.append(f"chain {chain['index']} leaves {element['level'] or 'the top'} "
                            f"from synchronizer first stage {element['name']}")
    return problems


def scan_enable_problems(netlist, instances=None):
    problems = []
    unconnected = [name for name in netlist.scan_flops if "SCE" not in netlist.instances[name][1]]
    if unconnected:
        problems.append(f"{netlist.top}: {len(unconnected)} scan flops without SCE, first {unconnected[0]}")
    wrong = []
    for name in netlist.scan_flops:
        pins = netlist.instances[name][1]
        if "SCE" in pins:
            source, inverted, driver = netlist.source(pins["SCE"])
            if source != "scan_en" or inverted or driver is not None:
                wrong.append(f"{name} from {source}")
    if wrong:
        problems.append(f"{netlist.top}: {len(wrong)} scan flops take SCE from elsewhere than scan_en, first {wrong[0]}")

    # A clock gate passes the shift clock only through its test enable.
    for name in sorted(netlist.gates):
        source, inverted, driver = netlist.source(netlist.instances[name][1].get("SCE", ""))
        if source != "scan_en" or inverted or driver is not None:
            problems.append(f"clock gate {netlist.top}/{name} has its test enable from {source or '(none)'}, not scan_en")

    for name in instances or []:
        source, inverted, driver = netlist.source(netlist.instances[name][1].get("scan_en", ""))
        if source != "scan_en" or inverted or driver is not None:
            problems.append(f"{name} has scan_en from {source or '(none)'}")
    return problems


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

    # Every clock input takes the one shift clock, so the chip's clock pads run in phase.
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

    # Inputs change and outputs are sampled a quarter period after the falling edge, so a
    # falling-edge flop at the head of a chain takes its bit at the end of the same cycle.
    lines += [
        "  initial begin",
        f"    $readmemb(\"{pattern_file}\", pattern);",
        f"    for (int k = 0; k < {total_bits}; k++) begin",
        f"      #({SHIFT_PERIOD / 4});",
        f"      for (int c = 0; c < {count}; c++) begin",
        "        captured[c][k] = scan_out_bits[c];",
        "        scan_in_bits[c] = pattern[c][k];",
        "      end",
        f"      #({SHIFT_PERIOD / 4});",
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


def models_for(levels, work):
    cells = {cell for level in levels for cell, _ in level.instances.values()}
    models = list(CELL_MODELS)
    if any(cell.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler")) for cell in cells):
        models.append(IO_MODELS)
    macros = sorted(cell for cell in cells if cell.startswith("RM_IHPSG13"))
    for macro in macros:
        models.append(SRAM_MODELS / f"{macro}.v")
    if macros:
        models.append(SRAM_MODELS / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    for model in models:
        if not model.is_file():
            fail(f"missing model {model}")

    # Physical cells (fill, corner, bond pad) may lack a model. They get an empty one when they
    # share nets with nothing but pad pins.
    known = {level.top for level in levels}
    for model in models:
        known |= set(re.findall(r"^\s*module\s+(\w+)", model.read_text(errors="replace"), re.M))
    stubs = []
    for cell in sorted(cells - known):
        pin_names = set()
        for level in levels:
            readers = {}
            for name, (instance_cell, pins) in level.instances.items():
                if instance_cell != cell:
                    for pin, net in pins.items():
                        if pin != "pad":
                            readers.setdefault(net, name)
            for name, (instance_cell, pins) in level.instances.items():
                if instance_cell != cell:
                    continue
                shared = [net for net in pins.values() if net in readers]
                if shared:
                    fail(f"no model for {cell} ({name}, which shares {shared[0]} with {readers[shared[0]]})")
                pin_names |= pins.keys()
        pin_list = ", ".join(sorted(pin_names))
        declarations = "".join(f"  inout {pin};\n" for pin in sorted(pin_names))
        stubs.append(f"module {cell} ({pin_list});\n{declarations}endmodule\n")
    if stubs:
        stub_file = work / "stubs.v"
        stub_file.write_text("\n".join(stubs))
        models.append(stub_file)
    return models


# CLOCK-TO-OUTPUT DELAY
# The cell models have no delays, so a flop whose clock passes more buffers than its neighbour's
# samples data that neighbour has already changed. Every flop and latch is therefore wrapped with
# a 0.1 ns output delay, which makes the shift depend on clock edges alone, as with ideal clocks.
def delayed_netlists(netlist_files, levels, work):
    library = CELL_MODELS[0].read_text(errors="replace")
    used = sorted({cell for level in levels for cell, _ in level.instances.values()
                   if SCAN_FLOP.fullmatch(cell) or PLAIN_FLOP.fullmatch(cell) or LATCH.fullmatch(cell)})
    wrappers = ["`timescale 1ns/1ps", ""]
    for cell in used:
        model = re.search(rf"^module\s+{cell}\s*\((.*?)\);(.*?)^endmodule", library, re.S | re.M)
        if not model:
            fail(f"no model for {cell}")
        outputs = [pin.strip() for line in re.findall(r"^\s*output\s+([^;]+);", model.group(2), re.M)
                   for pin in line.split(",")]
        inputs = [pin.strip() for line in re.findall(r"^\s*input\s+([^;]+);", model.group(2), re.M)
                  for pin in line.split(",")]
        pins = [f".{pin}({pin}_cell)" for pin in outputs] + [f".{pin}({pin})" for pin in inputs]
        wrappers += [f"module scan_shift_{cell} ({', '.join(outputs + inputs)});",
                     f"  output {', '.join(outputs)};",
                     f"  input {', '.join(inputs)};",
                     f"  wire {', '.join(pin + '_cell' for pin in outputs)};",
                     f"  {cell} u_cell ({', '.join(pins)});"]
        wrappers += [f"  assign #0.1 {pin} = {pin}_cell;" for pin in outputs]
        wrappers += ["endmodule", ""]
    wrapper_file = work / "delayed_cells.v"
    wrapper_file.write_text("\n".join(wrappers))

    pattern = re.compile(r"^(\s*)(" + "|".join(used) + r")(\s)", re.M) if used else None
    copies = []
    for index, path in enumerate(netlist_files):
        copy = work / f"delayed_{index}_{path.stem}.v"
        text = path.read_text()
        copy.write_text(pattern.sub(r"\1scan_shift_\2\3", text) if pattern else text)
        copies.append(copy)
    return copies + [wrapper_file]


def main():
    started = time.time()
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="placed database (.odb) or Verilog netlist (.v)")
    parser.add_argument("--top", help="top module, the last one in the netlist by default")
    parser.add_argument("--slice", help="trk_slice database or netlist for a design that instantiates it, "
                                        "the slice flow's latest result by default")
    parser.add_argument("--work", help="scratch folder, build/scan_check/<design name> by default")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    design = Path(args.design).resolve()
    if not design.is_file():
        fail(f"missing {design}")
    work = Path(args.work).resolve() if args.work else ROOT / "build/scan_check" / design.stem
    work.mkdir(parents=True, exist_ok=True)
    netlist_file = write_netlist(design, work / "netlist.v", work) if design.suffix == ".odb" else design

    # SLICE NETLIST
    # The chip netlist holds trk_slice as a black box, so the slice's own netlist is read with it.
    macros = {}
    netlist_files = [netlist_file]
    if re.search(r"^\s*trk_slice\s", netlist_file.read_text(), re.M):
        if args.slice:
            slice_design = Path(args.slice).resolve()
        else:
            found = [SLICE_RESULTS / stage for stage in SLICE_STAGES if (SLICE_RESULTS / stage).is_file()]
            if not found:
                fail(f"no slice result in {SLICE_RESULTS}")
            slice_design = found[0]
        if not slice_design.is_file():
            fail(f"missing {slice_design}")
        slice_file = slice_design
        if slice_design.suffix == ".odb":
            slice_file = write_netlist(slice_design, work / "slice_netlist.v", work)
        macros["trk_slice"] = Netlist(slice_file, "trk_slice")
        netlist_files.append(slice_file)
        print(f"slice netlist from {slice_design}")

    netlist = Netlist(netlist_file, args.top, macros)
    levels = [netlist] + list(macros.values())
    slices = sorted(name for name, (cell, _) in netlist.instances.items() if cell in macros)
    scan_flops = len(netlist.scan_flops) + sum(len(macros[netlist.instances[name][0]].scan_flops) for name in slices)
    if not scan_flops:
        fail("no scan flops in the netlist")

    # CHAINS
    macro_chains = {}
    for cell, macro in macros.items():
        inner = trace_chains(macro, {})
        if len(inner) != 1:
            fail(f"{cell} has {len(inner)} chains, the chip expects one")
        macro_chains[cell] = inner[0]
    chains = trace_chains(netlist, macro_chains)
    problems = [f"chain {chain['index']}: {chain['problem']}" for chain in chains if chain["problem"]]
    traced = sum(chain["flops"] for chain in chains)
    if not problems and traced != scan_flops:
        problems.append(f"chains hold {traced} of the {scan_flops} scan flops")
    for level in levels:
        if level.plain_flops:
            problems.append(f"{level.top}: {len(level.plain_flops)} flops without scan, first {level.plain_flops[0]}")

    # ENABLES, LOCKUP LATCHES AND SYNCHRONIZERS
    for level in levels:
        problems += scan_enable_problems(level, slices if level is netlist else None)
        problems += latch_reset_problems(level)
    names = first_stage_names()
    first_stages = sum(1 for level in levels for name in level.scan_flops if is_first_stage(name, names))
    if macros and not first_stages:
        problems.append(f"no flop is named as a synchronizer first stage ({', '.join(sorted(names))})")
    for chain in chains:
        if chain["problem"]:
            continue
        problems += [f"chain {chain['index']}: {problem}" for problem in crossing_problems(chain)]
        problems += first_stage_problems(chain, names)
        if chain["cycles"] != chain["flops"]:
            problems.append(f"chain {chain['index']}: shifts in {chain['cycles']} cycles but holds {chain['flops']} flops")

    gates = len(netlist.gates) + sum(len(macros[netlist.instances[name][0]].gates) for name in slices)
    gated_flops = 0
    for level, copies in [(netlist, 1)] + [(macro, sum(1 for name in slices if netlist.instances[name][0] == cell))
                                           for cell, macro in macros.items()]:
        gated_flops += copies * sum(1 for name in level.scan_flops
                                    if level.clock_root(level.instances[name][1].get("CLK", ""))["gates"])

    # A broken trace still runs the shift, and then the expected length is the flop count
    # spread over the chains, so the simulation shows what the broken chain does.
    for chain in chains:
        if chain["problem"]:
            chain["flops"] = chain["cycles"] = scan_flops // len(chains)
    longest = max(chain["cycles"] for chain in chains)
    pattern_bits = longest + EXTRA_BITS
    total_bits = pattern_bits + longest

    generator = random.Random(args.seed)
    patterns = ["".join(generator.choice("01") for _ in range(total_bits)) for _ in chains]
    pattern_file = work / "pattern.mem"
    pattern_file.write_text("".join(bits[::-1] + "\n" for bits in patterns))

    # BUILD
    models = models_for(levels, work)
    testbench = work / "scan_shift_tb.sv"
    write_testbench(testbench, netlist.top, netlist.ports, chains, total_bits, pattern_file)
    image = work / "scan_shift.vvp"
    if image.exists():
        image.unlink()
    sources = delayed_netlists(netlist_files, levels, work)
    build = run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", str(image), str(testbench)]
                + [str(path) for path in sources + models], work / "build.log")
    if build.returncode != 0 or not image.is_file():
        errors = [line for line in build.stderr.splitlines() if "error" in line.lower()]
        fail(f"build error ({errors[0] if errors else 'see ' + str(work / 'build.log')})")

    # SHIFT
    simulation_started = time.time()
    try:
        result = run(["vvp", "-n", str(image)], work / "run.log", timeout=args.timeout, cwd=work)
    except subprocess.TimeoutExpired:
        fail(f"simulation did not finish in {args.timeout} s")
    simulation_time = time.time() - simulation_started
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
        length = chain["cycles"]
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
        origin = "expected, trace broken" if chain["problem"] else "traced"
        print(f"chain {index}: {chain['flops']} scan flops {origin}, {checked} bits checked, "
              f"{len(errors)} mismatches, first pattern bits seen after "
              f"{latency if latency is not None else 'no'} shift cycles")
        if macros and not chain["problem"]:
            domains = {}
            for element in chain["elements"]:
                if element["kind"] == "flop":
                    key = f"{element['root']}{' falling' if edge(element) == 'fall' else ''}"
                    domains[key] = domains.get(key, 0) + 1
            levels_seen = {}
            for element in chain["elements"]:
                if element["kind"] == "flop" and element["level"]:
                    levels_seen[element["level"]] = levels_seen.get(element["level"], 0) + 1
            latches = sum(1 for element in chain["elements"] if element["kind"] == "latch")
            print(f"  clocks: {', '.join(f'{root} {count}' for root, count in domains.items())}; "
                  f"{', '.join(f'{level} {count}' for level, count in levels_seen.items())}; "
                  f"{latches} lockup latch(es)")
        if errors:
            problems.append(f"chain {index}: {len(errors)} of {checked} bits differ, first at pattern bit {errors[0]}")
        if latency != length:
            problems.append(f"chain {index}: shift length {latency if latency is not None else 'unknown'} differs from {length} cycles")

    measured = sum(chain["latency"] or 0 for chain in chains)
    if measured != scan_flops:
        problems.append(f"shift lengths add up to {measured}, the netlist has {scan_flops} scan flops")

    elapsed = time.time() - started
    if problems:
        for problem in problems:
            print(f"problem: {problem}")
        fail(f"{len(problems)} problem(s) in {design.name}, first: {problems[0]}")
    print(f"SCAN SHIFT PASS: {len(chains)} chain(s), {scan_flops} scan flops "
          f"({gated_flops} behind {gates} clock gates), "
          f"{total_bits} shift cycles at 25 MHz, every pattern bit out after exactly the chain length "
          f"({elapsed:.0f} s, simulation {simulation_time:.0f} s)")


if __name__ == "__main__":
    main()
