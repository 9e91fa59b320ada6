#!/usr/bin/env python3
# ============================================================================
# run_scan_tests.py  Shift simulation through every placed scan chain
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BUILD = ROOT / "build" / "scan"
TESTS = ROOT / "tests" / "scan"
DESIGN = "flint_det"
CHAINS = 16
EXTRA_CYCLES = 100

KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
MACROS = ["fakeram_256x64", "fakeram7_128x64", "fakeram7_256x32"]

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)|([()\[\]{}.,;:=])")


# ============================================================================
# Netlist
# ============================================================================

def write_netlist(stage, netlist):
    environment = dict(os.environ, DESIGN=DESIGN, BUILD_DIR=f"build/{DESIGN}",
                       SCAN_STAGE=stage, SCAN_NETLIST=str(netlist))
    log = BUILD / f"write_{stage}.log"
    command = ["openroad", "-no_init", "-exit", str(TESTS / "write_netlist.tcl")]
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, cwd=ROOT, env=environment, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        print(f"        {error}")
        return False
    return result.returncode == 0 and netlist.exists()


def net_name(tokens):
    # A single bit: plain or escaped name, or a bit of a port bus
    if len(tokens) == 1 and tokens[0][0] in "\\n":
        return tokens[0][1]
    if len(tokens) == 4 and tokens[0][0] == "n" and tokens[1][1] == "[" and tokens[3][1] == "]":
        return f"{tokens[0][1]}[{tokens[2][1]}]"
    return None


def tokenize(text):
    for match in TOKEN.finditer(text):
        escaped, name, number, mark = match.groups()
        if escaped is not None:
            yield ("\\", escaped)
        elif name is not None:
            yield ("n", name)
        elif number is not None:
            yield ("#", number)
        else:
            yield ("p", mark)


def read_netlist(path):
    text = path.read_text()
    start = text.index(f"module {DESIGN} ")
    body = text[start:text.index("endmodule", start)]
    instances = {}
    assigns = {}
    statement = []
    for token in tokenize(body):
        if token != ("p", ";"):
            statement.append(token)
            continue
        if len(statement) > 2 and statement[0][0] == "n" and statement[0][1] not in (
                "module", "input", "output", "inout", "wire", "assign"):
            master = statement[0][1]
            name = statement[1][1]
            pins = {}
            index = 3
            while index < len(statement) - 1:
                if statement[index][1] != ".":
                    index += 1
                    continue
                pin = statement[index + 1][1]
                depth = 0
                expression = []
                index += 2
                while True:
                    kind, value = statement[index]
                    if value == "(":
                        depth += 1
                        if depth == 1:
                            index += 1
                            continue
                    if value == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    expression.append((kind, value))
                    index += 1
                pins[pin] = net_name(expression)
                index += 1
            instances[name] = (master, pins)
        elif statement and statement[0][1] == "assign":
            equals = statement.index(("p", "="))
            assigns[net_name(statement[1:equals])] = net_name(statement[equals + 1:])
        statement = []
    return instances, assigns


# ============================================================================
# Cell models
# ============================================================================

def kit_directions(stdcell):
    # Port order and direction of every kit module
    modules = {}
    header = re.compile(r"^module\s+(\w+)\s*(?:\(([^)]*)\))?\s*;(.*?)^endmodule", re.M | re.S)
    declaration = re.compile(r"^\s*(input|output|inout)\s+([^;]+);", re.M)
    for name in KIT_FILES:
        for match in header.finditer((stdcell / name).read_text()):
            ports = [port.strip() for port in (match.group(2) or "").split(",") if port.strip()]
            directions = {}
            for kind, names in declaration.findall(match.group(3)):
                for port in names.split(","):
                    directions[port.strip()] = kind
            modules[match.group(1)] = (ports, directions)
    return modules


def macro_stub(master):
    # A black box with the macro's ports, outputs left undriven
    lef = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lef" / f"{master}.lef"
    buses = {}
    pin = None
    for line in lef.read_text().splitlines():
        words = line.split()
        if words[:1] == ["PIN"]:
            pin = words[1]
        elif words[:1] == ["DIRECTION"] and pin is not None:
            base, _, bit = pin.partition("[")
            entry = buses.setdefault(base, [words[1].lower(), -1])
            if bit:
                entry[1] = max(entry[1], int(bit.rstrip("]")))
            pin = None
    lines = [f"module {master} ("]
    declarations = []
    for base, (direction, top) in buses.items():
        if base in ("VDD", "VSS"):
            continue
        width = f" [{top}:0]" if top >= 0 else ""
        declarations.append(f"  {direction}{width} {base}")
    lines.append(",\n".join(declarations))
    lines.append(");")
    lines.append("endmodule")
    return lines


def write_models(masters, modules, path):
    # The kit ships Verilog for RVT only, so LVT and SLVT names are bound to
    # the RVT models. Flop outputs get 1 ps, so that a clock that passes
    # buffers in delta cycles never races the data it shifts.
    lines = [
        "// Generated by tests/scan/run_scan_tests.py",
        "`timescale 1ps/1ps",
    ]
    missing = []
    for master in sorted(masters):
        if master in MACROS:
            lines += macro_stub(master)
            continue
        if master in modules:
            continue
        base = re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", master)
        if base == master or base not in modules:
            missing.append(master)
            continue
        ports, directions = modules[base]
        sequential = re.match(r"(DFF|SDF)", master) is not None
        lines.append(f"module {master} ({', '.join(ports)});")
        for port in ports:
            lines.append(f"  {directions[port]} {port};")
        connections = []
        for port in ports:
            if sequential and directions[port] == "output":
                lines.append(f"  wire {port}_cell;")
                lines.append(f"  assign #1 {port} = {port}_cell;")
                connections.append(f".{port}({port}_cell)")
            else:
                connections.append(f".{port}({port})")
        lines.append(f"  {base} u_cell ({', '.join(connections)});")
        lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")
    return missing


def output_pins(master, modules):
    base = re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", master)
    ports, directions = modules.get(base, ([], {}))
    return {port for port in ports if directions.get(port) == "output"}


# ============================================================================
# Chain trace
# ============================================================================

def trace_chains(instances, assigns, modules):
    drivers = {}
    for name, (master, pins) in instances.items():
        if master in MACROS:
            continue
        for pin in output_pins(master, modules):
            net = pins.get(pin)
            if net is not None:
                drivers[net] = (name, pin)

    chains = []
    faults = []
    seen = {}
    for chain in range(CHAINS):
        net = f"scan_out[{chain}]"
        flops = []
        inverters = 0
        steps = 0
        while net != f"scan_in[{chain}]":
            steps += 1
            if steps > len(instances) + len(assigns):
                faults.append(f"chain {chain}: loop after {len(flops)} flops")
                break
            if net in assigns:
                net = assigns[net]
                continue
            if net is None:
                faults.append(f"chain {chain}: unconnected or constant scan input after {len(flops)} flops")
                break
            if net not in drivers:
                faults.append(f"chain {chain}: reaches {net} instead of scan_in[{chain}] after {len(flops)} flops")
                break
            name, pin = drivers[net]
            master, pins = instances[name]
            if master.startswith("SDFH") and pin == "QN":
                if name in seen:
                    faults.append(f"chain {chain}: flop {name} already on chain {seen[name]}")
                    break
                seen[name] = chain
                flops.append(name)
                net = pins.get("SI")
            elif master.startswith(("BUF", "HB")):
                net = pins.get("A")
            elif master.startswith("INV"):
                inverters += 1
                net = pins.get("A")
            else:
                faults.append(f"chain {chain}: net {net} is driven by {master} {name}")
                break
        flops.reverse()
        chains.append((flops, inverters))

    scan_flops = [name for name, (master, _) in instances.items() if master.startswith("SDFH")]
    stray = [name for name in scan_flops if name not in seen]
    if stray:
        faults.append(f"{len(stray)} scan flops on no chain (e.g. {stray[0]})")
    return chains, len(scan_flops), faults


def hierarchical(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return f"\\{name} "


def write_header(chains, instances, netlist, path):
    lengths = ", ".join(f"16'd{len(flops)}" for flops, _ in reversed(chains))
    inverts = "".join(str((len(flops) + inverters) % 2) for flops, inverters in reversed(chains))
    longest = max(len(flops) for flops, _ in chains)
    lines = [
        f"// Generated by tests/scan/run_scan_tests.py from {netlist.name}",
        f"localparam int LONGEST = {longest};",
        f"localparam int CYCLES = {longest + EXTRA_CYCLES};",
        f"localparam logic [CHAINS*16-1:0] CHAIN_LENGTHS = {{{lengths}}};",
        f"localparam logic [CHAINS-1:0] CHAIN_INVERTS = {CHAINS}'b{inverts};",
    ]
    for chain, (flops, _) in enumerate(chains):
        clock = instances[flops[-1]][1].get("CLK") if flops else None
        if clock is None:
            lines.append(f"assign clock_probe[{chain}] = 1'b0;")
        else:
            lines.append(f"assign clock_probe[{chain}] = dut.{hierarchical(clock)};")
    path.write_text("\n".join(lines) + "\n")


# ============================================================================
# Simulation
# ============================================================================

def simulate(netlist, models, header, stdcell, log):
    image = BUILD / "scan_shift.vvp"
    sources = [str(TESTS / "scan_shift_tb.sv"), str(netlist), str(models)]
    sources += [str(stdcell / name) for name in KIT_FILES]
    command = ["iverilog", "-g2012", "-o", str(image), "-s", "scan_shift_tb", "-I", str(header.parent)] + sources
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=900)
        if result.returncode != 0:
            errors = [line for line in result.stderr.splitlines() if "sorry: ifnone" not in line]
            log.write_text(result.stderr)
            print("\n".join(errors[:20]))
            return None
        result = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=900)
    except (OSError, subprocess.TimeoutExpired) as error:
        print(f"        {error}")
        return None
    output = result.stdout + result.stderr
    if result.returncode != 0:
        print(f"        simulator exited with code {result.returncode}")
        output += f"simulator exited with code {result.returncode}\n"
    log.write_text(output)
    return output


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", default="6_detail_place", help="checkpoint in build/flint_det")
    parser.add_argument("--netlist", help="simulate this netlist instead of writing one")
    parser.add_argument("--build", help="working folder under the project's root (default build/scan), "
                        "so that two runs can go side by side")
    arguments = parser.parse_args()
    global BUILD
    if arguments.build:
        BUILD = ROOT / arguments.build

    BUILD.mkdir(parents=True, exist_ok=True)
    start = time.time()
    results = []

    def report(passed, label, detail=""):
        results.append(passed)
        print(f"{'PASS' if passed else 'FAIL'}  {label}{': ' + detail if detail else ''}")

    # Netlist of the placed database
    if arguments.netlist:
        netlist = Path(arguments.netlist).resolve()
        written = netlist.exists()
    else:
        netlist = BUILD / f"{DESIGN}_{arguments.stage}.v"
        database = ROOT / "build" / DESIGN / f"{arguments.stage}.odb"
        if netlist.exists():
            netlist.unlink()
        written = database.exists() and write_netlist(arguments.stage, netlist)
    report(written, "netlist", str(netlist.relative_to(ROOT) if netlist.is_relative_to(ROOT) else netlist))
    if not written:
        print(f"0 passed, {1 + 1 + CHAINS + 1} failed")
        return 1

    # Chain trace from each scan_out back to its scan_in
    try:
        stdcell = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/verilog/stdcell"
        modules = kit_directions(stdcell)
        instances, assigns = read_netlist(netlist)
        chains, scan_flops, faults = trace_chains(instances, assigns, modules)
    except (OSError, KeyError, ValueError, IndexError) as error:
        print(f"FAIL  chain trace: netlist or kit models not readable ({error})")
        print(f"1 passed, {1 + CHAINS + 1} failed")
        return 1
    print(f"{len(instances)} cells, {scan_flops} scan flops")
    print("chain  flops  inverters  inverting")
    for chain, (flops, inverters) in enumerate(chains):
        print(f"{chain:5d}  {len(flops):5d}  {inverters:9d}  {'yes' if (len(flops) + inverters) % 2 else 'no':>9}")
    for fault in faults:
        print(f"        {fault}")
    traced = sum(len(flops) for flops, _ in chains)
    report(not faults, "chain trace", f"{traced} of {scan_flops} scan flops on {CHAINS} chains")

    # Models and generated parameters
    masters = {master for master, _ in instances.values()}
    models = BUILD / "cell_models.v"
    missing = write_models(masters, modules, models)
    if missing:
        print(f"        no kit model for {', '.join(missing)}")
    header = BUILD / "scan_chains.svh"
    write_header(chains, instances, netlist, header)

    # Shift simulation
    output = simulate(netlist, models, header, stdcell, BUILD / "scan_shift.log") if not missing else None
    lines = (output or "").splitlines()
    finished = any(line.startswith("BENCH ") for line in lines)
    for label in [f"chain {chain}" for chain in range(CHAINS)] + ["clock"]:
        line = next((line for line in lines if re.match(rf"(PASS|FAIL) {label}:", line)), None)
        if line is None:
            report(False, label, "no result from the simulation")
        else:
            report(line.startswith("PASS") and finished, label, line.split(":", 1)[1].strip())

    failed = results.count(False)
    print(f"run time {time.time() - start:.0f} s")
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
