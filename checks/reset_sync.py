#!/usr/bin/env python3
"""Structural reset check of the tile RTL: every reset reaches its logic at an edge of the logic's clock."""

import argparse
import json
import os
import re
import subprocess
import sys
import time
from collections import defaultdict, deque
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Functional mode
CONSTANTS = {"scan_en": "1'b0", "test_mode": "1'b0"}

ICG_CELL = "ICGx1_ASAP7_75t_R"
ICG_CLOCK = "CLK"
ICG_ENABLE = "ENA"
ICG_OUT = "GCLK"

# Yosys state cells and the roles of their inputs
FLOPS = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$aldff", "$aldffe",
         "$dffsr", "$dffsre"}
LATCHES = {"$dlatch", "$adlatch", "$dlatchsr", "$sr"}
ASYNC_INPUTS = {"ARST", "AD", "ALOAD", "SET", "CLR"}
BITWISE = {"$and", "$or", "$xor", "$xnor", "$not", "$pos", "$buf", "$mux", "$bwmux"}
IGNORED = {"$scopeinfo"}
REPORT_LIMIT = 20

YOSYS_SCRIPT = """read_liberty -lib {liberty}
read_verilog -lib {models}
read_verilog {rtl}
hierarchy -check -top {top}
proc
delete -port {ports}
cd {top}
{constants}
cd ..
flatten
opt_expr -mux_undef
opt_clean
opt_expr -mux_undef
opt_clean
write_json {json}
"""


class Report:
    def __init__(self):
        self.counts = defaultdict(int)

    def fail(self, rule, text):
        self.counts[rule] += 1
        if self.counts[rule] <= REPORT_LIMIT:
            print(f"FAIL {rule}: {text}")

    def total(self):
        for rule, count in sorted(self.counts.items()):
            if count > REPORT_LIMIT:
                print(f"FAIL {rule}: {count - REPORT_LIMIT} more not shown")
        return sum(self.counts.values())


def stop(report, rule, text):
    report.fail(rule, text)
    print("reset_sync: FAILED")
    sys.exit(1)


def icg_liberty(report):
    folder = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
    found = sorted(folder.glob("asap7sc7p5t_SEQ_RVT_TT_nldm_*.lib*"))
    if len(found) != 1:
        stop(report, "tool", f"expected one SEQ RVT typical Liberty file in {folder}, found {len(found)}")
    return found[0]


def macro_clocks(models):
    """Clock of each input of each macro model, from its always blocks."""
    clocks = {}
    for path in models:
        text = re.sub(r"//.*", "", path.read_text())
        for match in re.finditer(r"module\s+(\w+)(.*?)endmodule", text, re.S):
            name, body = match.groups()
            inputs = re.findall(r"input\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?(\w+)", body)
            blocks = re.split(r"\balways\b", body)[1:]
            edges = [re.match(r"\s*@\s*\(\s*posedge\s+(\w+)", block) for block in blocks]
            own = {}
            for edge, block in zip(edges, blocks):
                if not edge:
                    continue
                for pin in inputs:
                    if re.search(rf"\b{pin}\b", block):
                        own.setdefault(pin, set()).add(edge.group(1))
            every = {edge.group(1) for edge in edges if edge}
            clocks[name] = {pin: own.get(pin, every) for pin in inputs if pin not in every}
            clocks[name].update({pin: {pin} for pin in every})
    return clocks


def run_yosys(report, rtl, models, top, work):
    sources = sorted(rtl.glob("*.v"))
    if not sources:
        stop(report, "tool", f"no RTL in {rtl}")
    if not models:
        stop(report, "tool", f"no macro models in {ROOT / 'models'}")
    script = YOSYS_SCRIPT.format(
        liberty=icg_liberty(report), models=" ".join(str(path) for path in models),
        rtl=" ".join(str(path) for path in sources), top=top,
        ports=" ".join(f"{top}/{port}" for port in CONSTANTS),
        constants="\n".join(f"connect -set {port} {value}" for port, value in CONSTANTS.items()),
        json=work / "netlist.json")
    (work / "read.ys").write_text(script)
    (work / "netlist.json").unlink(missing_ok=True)
    try:
        result = subprocess.run(["yosys", "-q", "-l", str(work / "yosys.log"), str(work / "read.ys")],
                                capture_output=True, text=True)
    except OSError as error:
        stop(report, "tool", f"yosys cannot run: {error}")
    if result.returncode != 0 or not (work / "netlist.json").exists():
        print((result.stdout + result.stderr).strip()[-2000:])
        stop(report, "tool", f"yosys could not read the RTL, see {work / 'yosys.log'}")
    return json.loads((work / "netlist.json").read_text())


class Netlist:
    def __init__(self, design, top, macros):
        module = design["modules"][top]
        self.cells = {name: cell for name, cell in module["cells"].items() if cell["type"] not in IGNORED}
        self.macros = macros
        self.inputs = {}
        self.outputs = {}
        for name, port in module["ports"].items():
            for bit in port["bits"]:
                if isinstance(bit, int):
                    (self.inputs if port["direction"] == "input" else self.outputs)[bit] = name
        self.port_bits = {name: port["bits"] for name, port in module["ports"].items()}

        self.loads = defaultdict(list)
        self.drivers = {}
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                for index, bit in enumerate(bits):
                    if not isinstance(bit, int):
                        continue
                    if directions.get(pin) == "output":
                        self.drivers[bit] = (name, pin, index)
                    else:
                        self.loads[bit].append((name, pin, index))

        # Flops are named by the register they hold, the latest declaration in their own scope
        self.names = defaultdict(list)
        for net, info in module["netnames"].items():
            if info.get("hide_name"):
                continue
            line = re.search(r":(\d+)\.", info.get("attributes", {}).get("src", ""))
            bits = info["bits"]
            offset = info.get("offset", 0)
            for index, bit in enumerate(bits):
                if isinstance(bit, int):
                    label = net if len(bits) == 1 else f"{net}[{index + offset}]"
                    self.names[bit].append((net, label, int(line.group(1)) if line else 0))

    def kind(self, name):
        kind = self.cells[name]["type"]
        if kind in FLOPS:
            return "flop"
        if kind in LATCHES:
            return "latch"
        if kind == ICG_CELL:
            return "icg"
        if kind in self.macros:
            return "macro"
        if kind.startswith("$") and not kind.startswith("$mem"):
            return "logic"
        return "unknown"

    def scope(self, name):
        match = re.match(r"\$flatten\\(.*)\.\$[^.]*$", name)
        if match:
            return match.group(1)
        return name.rsplit(".", 1)[0] if "." in name else ""

    def bit_name(self, bit, scope=""):
        names = self.names.get(bit)
        if not names:
            return f"net {bit}"
        inside = [entry for entry in names if scope and entry[0].startswith(scope + ".")]
        if inside:
            return max(inside, key=lambda entry: (entry[2], -len(entry[1])))[1]
        return min(names, key=lambda entry: (entry[0].count("."), len(entry[1])))[1]

    def label(self, name):
        cell = self.cells[name]
        if self.kind(name) in ("flop", "latch"):
            bits = [bit for bit in cell["connections"]["Q"] if isinstance(bit, int)]
            if bits:
                text = self.bit_name(bits[0], self.scope(name))
                return re.sub(r"\[\d+\]$", "", text) if len(bits) > 1 else text
        if not name.startswith("$"):
            return name
        return f"{cell['type']} at {self.source(name)}"

    def source(self, name):
        text = self.cells[name].get("attributes", {}).get("src", "")
        match = re.match(r"(?:.*/)?([^/:|]+):(\d+)", text)
        return f"{match.group(1)}:{match.group(2)}" if match else "unknown source"

    def clock_source(self, bit):
        """Top-level clock pin behind a clock net, through clock gates, or None."""
        seen = set()
        while isinstance(bit, int) and bit not in seen:
            seen.add(bit)
            if bit in self.inputs:
                return self.inputs[bit]
            driver = self.drivers.get(bit)
            if not driver:
                return None
            name, pin, index = driver
            cell = self.cells[name]
            if cell["type"] == ICG_CELL and pin == ICG_OUT:
                bit = cell["connections"][ICG_CLOCK][0]
            elif cell["type"] in ("$buf", "$pos") and pin == "Y":
                bit = cell["connections"]["A"][index] if index < len(cell["connections"]["A"]) else None
            else:
                return None
        return None

    def cell_clock(self, name, pin):
        """Clock pins that time one input of a flop, gate or macro."""
        cell = self.cells[name]
        kind = self.kind(name)
        if kind == "flop":
            return {self.clock_source(cell["connections"]["CLK"][0])}
        if kind == "icg":
            return {self.clock_source(cell["connections"][ICG_CLOCK][0])}
        if kind == "macro":
            clocks = self.macros[cell["type"]].get(pin, set())
            return {self.clock_source(cell["connections"][clock][0]) for clock in clocks} or {None}
        return {None}

    def is_clock_pin(self, name, pin):
        cell = self.cells[name]
        kind = self.kind(name)
        if kind == "flop":
            return pin == "CLK"
        if kind == "icg":
            return pin == ICG_CLOCK
        if kind == "macro":
            return self.macros[cell["type"]].get(pin) == {pin}
        return False

    def fanout(self, name, pin, index):
        """Output bits of a logic cell that one input bit can change."""
        cell = self.cells[name]
        outputs = [port for port, direction in cell.get("port_directions", {}).items() if direction == "output"]
        result = []
        for port in outputs:
            bits = cell["connections"][port]
            inputs = cell["connections"][pin]
            if cell["type"] in BITWISE and pin != "S" and len(inputs) == len(bits):
                result.append(bits[index])
            else:
                result.extend(bits)
        return [bit for bit in result if isinstance(bit, int)]

    def reach(self, starts):
        """Endpoints that nets reach through logic."""
        endpoints = []
        seen = set(starts)
        queue = deque(starts)
        while queue:
            bit = queue.popleft()
            if bit in self.outputs:
                endpoints.append(("port", self.outputs[bit], 0))
            for name, pin, index in self.loads.get(bit, []):
                if self.kind(name) != "logic":
                    endpoints.append((name, pin, index))
                    continue
                for out in self.fanout(name, pin, index):
                    if out not in seen:
                        seen.add(out)
                        queue.append(out)
        return endpoints

    def outputs_of(self, name):
        cell = self.cells[name]
        return [bit for port, direction in cell.get("port_directions", {}).items() if direction == "output"
                for bit in cell["connections"][port] if isinstance(bit, int)]


def check_cells(netlist, report):
    """Async rule and the cells the check cannot see through."""
    for name in sorted(netlist.cells):
        cell = netlist.cells[name]
        kind = netlist.kind(name)
        if kind == "flop":
            pins = sorted(set(cell["connections"]) & ASYNC_INPUTS)
            if pins:
                drivers = ", ".join(f"{pin} from {describe_driver(netlist, cell['connections'][pin][0])}"
                                    for pin in pins)
                report.fail("async", f"flop {netlist.label(name)} ({cell['type']}, {netlist.source(name)}) "
                                     f"has asynchronous {drivers}")
        elif kind == "latch":
            report.fail("async", f"latch {netlist.label(name)} ({cell['type']}, {netlist.source(name)}) "
                                 f"is open between clock edges")
        elif kind == "unknown":
            report.fail("cells", f"{name} is a {cell['type']}, which the check does not model")


def describe_driver(netlist, bit):
    if not isinstance(bit, int):
        return f"constant {bit}"
    if bit in netlist.inputs:
        return f"pin {netlist.inputs[bit]}"
    return netlist.bit_name(bit)


def endpoint_text(netlist, endpoint, bits=1):
    name, pin, index = endpoint
    if name == "port":
        return f"output {pin}"
    width = len(netlist.cells[name]["connections"][pin])
    if width == 1:
        where = pin
    elif bits == 1:
        where = f"{pin}[{index}]"
    else:
        where = f"{pin} ({bits} bits)"
    if pin in ASYNC_INPUTS:
        where = f"asynchronous {where}"
    return f"{where} of {netlist.kind(name)} {netlist.label(name)}"


def grouped(endpoints):
    """Endpoints by cell and pin, with their bit counts, in a stable order."""
    groups = defaultdict(list)
    for name, pin, index in endpoints:
        groups[(name, pin)].append(index)
    return [((name, pin, indexes[0]), len(indexes)) for (name, pin), indexes in sorted(groups.items())]


def census(netlist, endpoints):
    kinds = defaultdict(set)
    for name, pin, index in endpoints:
        if name != "port":
            kinds[netlist.kind(name)].add(name)
    flops = len(kinds["flop"])
    bits = sum(len(netlist.cells[name]["connections"]["Q"]) for name in kinds["flop"])
    return (f"{counted(flops, 'flop')} ({bits} bits), {counted(len(kinds['icg']), 'clock gate')} and "
            f"{counted(len(kinds['macro']), 'macro')}")


def counted(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "s")


def find_synchronizers(netlist, report, pins):
    """Pin rule, and the flop chains that take each reset pin."""
    synchronizers = []
    for pin in pins:
        bits = netlist.port_bits.get(pin)
        if not bits or len(bits) != 1 or bits[0] not in netlist.inputs:
            report.fail("pin", f"{pin} is no one-bit input of the top")
            continue
        bit = bits[0]
        if bit in netlist.outputs:
            report.fail("pin", f"{pin} drives output {netlist.outputs[bit]} directly")

        starts = []
        for name, port, index in netlist.loads.get(bit, []):
            kind = netlist.kind(name)
            if kind == "flop" and port == "D":
                starts.append((name, index))
            elif kind == "logic":
                endpoints = netlist.reach(netlist.outputs_of(name))
                first = f", among them {endpoint_text(netlist, grouped(endpoints)[0][0])}" if endpoints else ""
                report.fail("pin", f"{pin} reaches logic ({netlist.label(name)}) directly, and through it "
                                   f"{census(netlist, endpoints)}{first}")
            else:
                report.fail("pin", f"{pin} reaches {endpoint_text(netlist, (name, port, index))} directly")
                if kind == "flop":
                    starts.append((name, 0))
        if not starts:
            report.fail("pin", f"no flop takes {pin}")
            continue

        # A flop whose data comes from another flop on the pin is a later stage
        start_outputs = {netlist.cells[name]["connections"]["Q"][index] for name, index in starts}
        firsts = [(name, index) for name, index in starts
                  if netlist.cells[name]["connections"]["D"][index] not in start_outputs]
        for name, index in sorted(set(firsts)):
            synchronizers.append(follow_stages(netlist, report, pin, name, index))
    return [entry for entry in synchronizers if entry]


def follow_stages(netlist, report, pin, name, index):
    clock = netlist.clock_source(netlist.cells[name]["connections"]["CLK"][0])
    if clock is None:
        report.fail("domain", f"the clock of {netlist.label(name)} on {pin} is traced to no clock pin")
        return None
    stages = [name]
    bit = netlist.cells[name]["connections"]["Q"][index]
    while True:
        loads = netlist.loads.get(bit, [])
        if bit in netlist.outputs or len(loads) != 1:
            break
        after, port, after_index = loads[0]
        if netlist.kind(after) != "flop" or port != "D" or after in stages:
            break
        if netlist.clock_source(netlist.cells[after]["connections"]["CLK"][0]) != clock:
            break
        stages.append(after)
        bit = netlist.cells[after]["connections"]["Q"][after_index]
    if len(stages) < 2:
        report.fail("stages", f"{pin} is taken by one flop, {netlist.label(name)} on {clock}, whose output "
                              f"reaches {census(netlist, netlist.reach([bit]))} without a second stage")
        return None
    return {"pin": pin, "clock": clock, "stages": stages, "output": bit,
            "name": netlist.scope(stages[-1]) or netlist.label(stages[-1])}


def check_domain(netlist, report, synchronizer):
    """Domain rule: a synchronized reset stays in the domain of its synchronizer's clock."""
    clock = synchronizer["clock"]
    source = f"{synchronizer['name']} output ({clock})"
    endpoints = netlist.reach([synchronizer["output"]])
    synchronizer["endpoints"] = endpoints
    for endpoint, bits in grouped(endpoints):
        name, pin, index = endpoint
        if name == "port":
            report.fail("domain", f"{source} reaches output {pin} through logic")
            continue
        kind = netlist.kind(name)
        text = endpoint_text(netlist, endpoint, bits)
        if netlist.is_clock_pin(name, pin):
            report.fail("domain", f"{source} reaches the clock, {text}")
        elif kind == "flop" and pin in ASYNC_INPUTS:
            report.fail("domain", f"{source} reaches {text}")
        elif kind == "icg" and pin != ICG_ENABLE:
            report.fail("domain", f"{source} reaches {text}, not the gate's enable")
        elif kind not in ("flop", "icg", "macro"):
            report.fail("domain", f"{source} reaches {text}")
        else:
            found = netlist.cell_clock(name, pin)
            if found != {clock}:
                shown = ", ".join(sorted(entry or "no clock pin" for entry in found))
                report.fail("domain", f"{source} reaches {text}, clocked by {shown}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default=str(ROOT / "rtl"), help="RTL folder (default rtl)")
    parser.add_argument("--work", default=str(ROOT / "build" / "sim" / "reset_sync"),
                        help="scratch folder (default build/sim/reset_sync)")
    args = parser.parse_args()

    start = time.time()
    report = Report()
    rtl = Path(args.rtl).resolve()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    # Top, reset pins and macros from the design description
    design = json.loads((ROOT / "design.json").read_text())
    top = design["top"]
    pins = [design["reset"]["port"]] + [entry["port"] for entry in design.get("more_resets", [])]
    models = sorted((ROOT / "models").glob("*.v"))
    macros = macro_clocks(models)

    netlist = Netlist(run_yosys(report, rtl, models, top, work), top, macros)
    flops = [name for name in netlist.cells if netlist.kind(name) == "flop"]
    if not flops:
        stop(report, "tool", f"no flop found in {top}")
    print(f"{top} in functional mode ({', '.join(f'{p} = {v}' for p, v in CONSTANTS.items())}): "
          f"{len(netlist.cells)} cells, {len(flops)} flops")

    check_cells(netlist, report)
    synchronizers = find_synchronizers(netlist, report, pins)
    for synchronizer in synchronizers:
        check_domain(netlist, report, synchronizer)

    # Summary
    reset_flops = set()
    for synchronizer in synchronizers:
        endpoints = synchronizer["endpoints"]
        reset_flops |= {name for name, pin, index in endpoints if name != "port" and netlist.kind(name) == "flop"}
        print(f"synchronizer {synchronizer['name']}: {synchronizer['pin']} on {synchronizer['clock']}, "
              f"{len(synchronizer['stages'])} stages, output {netlist.bit_name(synchronizer['output'])} "
              f"reaches {census(netlist, endpoints)}")
    by_clock = defaultdict(lambda: [0, 0, 0, 0])
    for name in flops:
        clock = netlist.clock_source(netlist.cells[name]["connections"]["CLK"][0]) or "no clock pin"
        width = len(netlist.cells[name]["connections"]["Q"])
        by_clock[clock][0] += 1
        by_clock[clock][1] += width
        if name in reset_flops:
            by_clock[clock][2] += 1
            by_clock[clock][3] += width
    for clock, (count, bits, reset_count, reset_bits) in sorted(by_clock.items()):
        print(f"flops on {clock}: {count} ({bits} bits), {reset_count} ({reset_bits} bits) of them "
              f"reached by a synchronized reset")
    if not synchronizers:
        report.fail("pin", "no reset synchronizer found")

    failures = report.total()
    if failures:
        print(f"reset_sync: FAILED, {failures} failures in {time.time() - start:.0f} s")
        sys.exit(1)
    print(f"reset_sync: PASS, {len(synchronizers)} synchronizers, {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
