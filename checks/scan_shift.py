#!/usr/bin/env python3
"""Scan shift check of a level's final netlist: chains traced in the netlist, then shifted."""

import argparse
import gzip
import json
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LEVELS = ("ep_cluster", "ep_exchange", "ep_tile")
PARTITIONS = {"ep_tile": ("ep_cluster", "ep_exchange")}
MACRO_MODELS = ("fakeram_256x128", "fakeregfile_128x64", "fakeram7_64x256", "fakeram7_64x28")
CLOCKS = ("eval_clk", "fabric_clk")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
RING = re.compile(r"^\\?u_ring_(north|south)\.")
LIBERTY_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
LIBERTY_VTS = ("LVT", "RVT", "SLVT")

# Pseudo-random bits beyond the longest chain, so every chain is filled and flushed with margin
MARGIN = 128
# A latency is only taken as found when at least this many bits were compared at it
MIN_COMPARED = 64

failures = []


def fail(rule, message):
    failures.append((rule, message))
    print(f"FAIL {rule}: {message}", flush=True)


def stop():
    print(f"scan shift: FAILED ({len(failures)} failures)")
    sys.exit(1)


def run(command, log, cwd=None):
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, cwd=cwd, stdout=out, stderr=subprocess.STDOUT)
        except OSError as error:
            fail("tool", f"{command[0]} cannot run: {error}")
            stop()
    if result.returncode != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-20:]
        print("\n".join(tail))
        fail("tool", f"{command[0]} exited with {result.returncode}, see {log}")
        stop()


# Liberty
# Only the lines that carry pins, directions and functions are read, which keeps the
# timing tables of some 140 MB of text out of Python.
LIBERTY_LINE = re.compile(
    r"^\s*(cell|pin|ff|latch|statetable)\s*\(\s*\"?([^\")]*)\"?.*\{"
    r"|^\s*(direction|function|next_state|clocked_on|clear|preset|clock_gating_integrated_cell"
    r"|clock_gate_clock_pin|clock_gate_enable_pin|clock_gate_test_pin|clock_gate_out_pin)"
    r"\s*:\s*\"?([^\";]*)\"?\s*;")


def liberty_files():
    folder = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
    files = []
    for vt in LIBERTY_VTS:
        for group in LIBERTY_GROUPS:
            found = sorted(folder.glob(f"asap7sc7p5t_{group}_{vt}_TT_nldm_*.lib*"))
            if len(found) != 1:
                fail("model", f"expected one {group} {vt} typical Liberty file in {folder}, found {len(found)}")
                stop()
            files.append(found[0])
    return files


def read_liberty(files):
    cells = {}
    for path in files:
        opener = gzip.open if path.suffix == ".gz" else open
        keys = "cell|pin|ff|latch|statetable|direction|function|next_state|clocked_on|clear|preset|clock_gat"
        with opener(path, "rt") as text:
            lines = [line for line in text if re.match(rf"\s*({keys})", line)]
        cell = pin = None
        for line in lines:
            match = LIBERTY_LINE.match(line)
            if not match:
                continue
            group, name, attribute, value = match.groups()
            if group == "cell":
                cell = cells.setdefault(name, {"pins": {}, "state": None})
                pin = None
            elif cell is None:
                continue
            elif group == "pin":
                pin = cell["pins"].setdefault(name, {})
            elif group in ("ff", "latch", "statetable"):
                cell["state"] = {"kind": group, "vars": [v.strip() for v in name.split(",")]}
                pin = None
            elif attribute in ("next_state", "clocked_on", "clear", "preset") and cell["state"]:
                cell["state"][attribute] = value.strip()
            elif attribute == "clock_gating_integrated_cell":
                cell["icg"] = value.strip()
            elif pin is not None:
                pin[attribute] = value.strip()
    return cells


def evaluate(expression, values):
    """Value of a Liberty boolean expression, 0 or 1."""
    python = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    python = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: f"values['{m.group(1)}']", python)
    return eval(python, {"values": values}) & 1


def classify(cells):
    """Buffers and inverters, scan flops and clock gates of the library, by function."""
    kinds = {}
    for name, cell in cells.items():
        inputs = [p for p, a in cell["pins"].items() if a.get("direction") == "input"]
        outputs = [p for p, a in cell["pins"].items() if a.get("direction") == "output"]
        state = cell["state"]
        if state is None and len(inputs) == 1 and len(outputs) == 1:
            function = cell["pins"][outputs[0]].get("function")
            if function:
                table = tuple(evaluate(function, {inputs[0]: v}) for v in (0, 1))
                if table in ((0, 1), (1, 0)):
                    kinds[name] = {"kind": "wire", "input": inputs[0], "output": outputs[0],
                                   "invert": table == (1, 0)}
        elif cell.get("icg"):
            roles = {}
            for pin, attributes in cell["pins"].items():
                for role in ("clock", "enable", "test", "out"):
                    if attributes.get(f"clock_gate_{role}_pin") == "true":
                        roles[role] = pin
            kinds[name] = {"kind": "icg", "style": cell["icg"], "pins": roles}
        elif state and state["kind"] == "ff" and {"SI", "SE"} <= set(inputs) and len(outputs) == 1:
            kinds[name] = scan_flop(name, cell, inputs, outputs[0])
    return kinds


def scan_flop(name, cell, inputs, output):
    state = cell["state"]
    function = cell["pins"][output].get("function", "")
    edge = "negedge" if state.get("clocked_on", "").lstrip("(").startswith("!") else "posedge"
    shifted = set()
    for scan_in in (0, 1):
        for data in (0, 1):
            values = {pin: 0 for pin in inputs}
            values.update({"SE": 1, "SI": scan_in, "D": data})
            captured = evaluate(state["next_state"], values)
            variables = {state["vars"][0]: captured, state["vars"][1]: 1 - captured}
            shifted.add((scan_in, evaluate(function, variables)))
    if shifted == {(0, 0), (1, 1)}:
        invert = False
    elif shifted == {(0, 1), (1, 0)}:
        invert = True
    else:
        fail("model", f"{name} does not shift SI to {output} with SE high")
        stop()
    return {"kind": "scan", "output": output, "invert": invert, "edge": edge}


# Cell models
def icg_models(kinds):
    """Latch-based clock gates: GCLK = CLK & (ENA | SE) latched while CLK is low."""
    gates = []
    for name in sorted(n for n, k in kinds.items() if k["kind"] == "icg"):
        kind = kinds[name]
        pins = kind["pins"]
        if kind["style"] != "latch_posedge_precontrol" or set(pins) != {"clock", "enable", "test", "out"}:
            continue
        clock, enable, test, out = pins["clock"], pins["enable"], pins["test"], pins["out"]
        gates.append(f"""module {name} ({clock}, {enable}, {test}, {out});
  input {clock};
  input {enable};
  input {test};
  output {out};
  reg open_latch;
  always @({clock} or {enable} or {test})
    if (!{clock})
      open_latch = {enable} | {test};
  assign {out} = {clock} & open_latch;
endmodule
""")
    return "\n".join(gates)


def write_models(folder, kinds, files):
    folder.mkdir(parents=True, exist_ok=True)
    library = folder / "cells.v"
    script = folder / "cells.ys"
    lines = [f"read_liberty -ignore_miss_func -ignore_miss_dir {path}" for path in files]
    lines.append(f"write_verilog -noattr {library}")
    script.write_text("\n".join(lines) + "\n")
    run(["yosys", "-q", "-s", str(script)], folder / "cells.log")

    # Yosys reads no statetable, so the clock gates are left to the model below.
    icgs = sorted(n for n, k in kinds.items() if k["kind"] == "icg")
    written = set(re.findall(r"^module (\S+)\(", library.read_text(), re.M))
    if written & set(icgs):
        fail("model", f"the Liberty models already hold {', '.join(sorted(written & set(icgs)))}")
        stop()

    (folder / "icg.v").write_text(icg_models(kinds))
    return [library, folder / "icg.v"]


# Netlist
def netlist_files(level, netlist_dir):
    files = [netlist_dir / level / "6_final.v"]
    files += [netlist_dir / p / "6_final.v" for p in PARTITIONS.get(level, ())]
    missing = [str(f) for f in files if not f.is_file()]
    if missing:
        fail("netlist", f"missing {', '.join(missing)}")
        stop()
    return files


def read_netlist(level, files, liberty_paths, work):
    script = work / "netlist.ys"
    lines = [f"read_liberty -lib {path}" for path in liberty_paths]
    lines.append("read_verilog -lib " + " ".join(str(ROOT / "models" / f"{m}.v") for m in MACRO_MODELS))
    lines.append("read_verilog " + " ".join(str(f) for f in files))
    lines += [f"hierarchy -top {level}", "flatten", f"write_json {work / 'netlist.json'}"]
    script.write_text("\n".join(lines) + "\n")
    run(["yosys", "-q", "-s", str(script)], work / "netlist.log")
    design = json.loads((work / "netlist.json").read_text())
    return design["modules"][level], set(design["modules"])


# Chains
class Netlist:
    def __init__(self, module, kinds):
        self.module = module
        self.kinds = kinds
        self.cells = {n: c for n, c in module["cells"].items() if c["type"] != "$scopeinfo"}
        self.loads = {}
        self.drivers = {}
        for name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                direction = cell["port_directions"].get(pin)
                for bit in bits:
                    if direction == "input":
                        self.loads.setdefault(bit, []).append((name, pin))
                    elif direction == "output":
                        self.drivers.setdefault(bit, []).append(f"{name}.{pin}")
        self.port_bits = {}
        for port, data in module["ports"].items():
            for index, bit in enumerate(data["bits"]):
                if data["direction"] == "output":
                    self.port_bits.setdefault(bit, []).append((port, index))
                else:
                    self.drivers.setdefault(bit, []).append(f"{port}[{index}]")

    def net_name(self, bit):
        names = []
        for name, data in self.module["netnames"].items():
            if bit in data["bits"]:
                index = data["bits"].index(bit) + data.get("offset", 0)
                names.append(name if len(data["bits"]) == 1 else f"{name}[{index}]")
        return min(names, key=lambda n: (n.startswith("$"), len(n))) if names else str(bit)

    def kind(self, cell):
        return self.kinds.get(self.cells[cell]["type"], {"kind": None})

    def reach(self, bit):
        """Scan inputs and scan_out bits that a net reaches through buffers and inverters."""
        found = []
        seen = {bit}
        queue = [(bit, False)]
        while queue:
            net, invert = queue.pop()
            if len(self.drivers.get(net, [])) > 1:
                found.append(("drivers", net, invert))
            for port, index in self.port_bits.get(net, []):
                if port == "scan_out":
                    found.append(("port", index, invert))
            for cell, pin in self.loads.get(net, []):
                kind = self.kind(cell)
                if kind["kind"] == "scan" and pin == "SI":
                    found.append(("flop", cell, invert))
                elif kind["kind"] == "wire" and pin == kind["input"]:
                    out = self.cells[cell]["connections"].get(kind["output"], [None])[0]
                    if out is not None and out not in seen:
                        seen.add(out)
                        queue.append((out, invert != kind["invert"]))
        return found

    def trace(self, chain):
        """Stages of a chain from scan_in to scan_out, its inversion and whether it got there."""
        bit = self.module["ports"]["scan_in"]["bits"][chain]
        stages = []
        on_chain = set()
        invert = False
        where = f"scan_in[{chain}]"
        while True:
            found = self.reach(bit)
            shorted = [f[1] for f in found if f[0] == "drivers"]
            if shorted:
                net = shorted[0]
                fail("drivers", f"chain {chain}: net {self.net_name(net)} after {where} has "
                                f"{len(self.drivers[net])} drivers: {', '.join(self.drivers[net][:4])}")
                return stages, invert, False
            if not found:
                fail("broken", f"chain {chain} ends after {len(stages)} stages: {where} reaches no scan flop and no scan_out")
                return stages, invert, False
            if len(found) > 1:
                names = ", ".join(f"scan_out[{f[1]}]" if f[0] == "port" else f[1] for f in found[:4])
                fail("fork", f"chain {chain} forks after {where}: {names}")
                return stages, invert, False
            target, name, wire_invert = found[0]
            invert ^= wire_invert
            if target == "port":
                if name != chain:
                    fail("broken", f"chain {chain} ends at scan_out[{name}] after {len(stages)} stages")
                    return stages, invert, False
                return stages, invert, True
            if name in on_chain:
                fail("loop", f"chain {chain} returns to {name} after {len(stages)} stages")
                return stages, invert, False
            kind = self.kind(name)
            if kind["edge"] != "posedge":
                fail("model", f"chain {chain} passes {name}, a {kind['edge']} scan flop")
            stages.append(name)
            on_chain.add(name)
            invert ^= kind["invert"]
            bit = self.cells[name]["connections"].get(kind["output"], [None])[0]
            where = name
            if not isinstance(bit, int):
                fail("broken", f"chain {chain} ends after {len(stages)} stages: {name} drives no net")
                return stages, invert, False


def segment(name, cell):
    if RING.match(name):
        return "ring"
    path = cell.get("attributes", {}).get("hdlname", "").split(" ")
    return path[0] if len(path) > 1 else "top"


# Simulation
TESTBENCH = """`timescale 1ns/1ps
module scan_tb;
  reg clock = 1'b1;
  reg [{last}:0] scan_in = {chains}'d0;
  wire [{last}:0] scan_out;
  reg [{last}:0] stimulus [0:{cycles_last}];
  reg [8*256-1:0] response_name;
  integer cycle;
  integer response;

  {level} dut (
{connections}
  );

  initial begin
    $readmemb("stimulus.txt", stimulus);
    if (!$value$plusargs("response=%s", response_name))
      response_name = "response.txt";
    response = $fopen(response_name, "w");
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      #5 clock = 1'b0;
      scan_in = stimulus[cycle];
      #5 clock = 1'b1;
      #1 $fwrite(response, "%b\\n", scan_out);
    end
    $fclose(response);
    $finish;
  end
endmodule
"""


def testbench(level, module, chains, cycles):
    # Shift holds scan_en, test_mode and every reset pin at 1. Test mode passes the reset pins
    # straight to the logic, so no reset acts while the chains shift.
    connections = []
    for port, data in sorted(module["ports"].items()):
        width = len(data["bits"])
        if data["direction"] == "output":
            value = "scan_out" if port == "scan_out" else ""
        elif port in CLOCKS:
            value = "clock"
        elif port == "scan_in":
            value = "scan_in"
        elif port in ("scan_en", "test_mode") or port.endswith("rst_n"):
            value = f"{width}'b1" if width == 1 else f"{{{width}{{1'b1}}}}"
        else:
            value = f"{width}'d0"
        connections.append(f"    .{port}({value})")
    return TESTBENCH.format(level=level, last=chains - 1, chains=chains, cycles=cycles,
                            cycles_last=cycles - 1, connections=",\n".join(connections))


def simulate(simulator, sources, work, seeds, threads):
    responses = []
    if simulator == "icarus":
        run(["iverilog", "-g2012", "-s", "scan_tb", "-o", "scan_tb.vvp"] + [str(s) for s in sources],
            work / "compile.log", cwd=work)
        run(["vvp", "-n", "scan_tb.vvp", "+response=response0.txt"], work / "run0.log", cwd=work)
        responses.append(work / "response0.txt")
    else:
        run(["verilator", "--binary", "--timing", "-j", str(threads), "--build-jobs", str(threads),
             "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "--x-initial", "unique", "--x-assign", "unique", "--top-module", "scan_tb",
             "-CFLAGS", "-O1", "-Mdir", "obj", "-o", "scan_tb"] + [str(s) for s in sources],
            work / "compile.log", cwd=work)
        for index, seed in enumerate(seeds):
            run([str(work / "obj" / "scan_tb"), f"+verilator+seed+{seed}", "+verilator+rand+reset+2",
                 f"+response=response{index}.txt"], work / f"run{index}.log", cwd=work)
            responses.append(work / f"response{index}.txt")
    return responses


def read_response(path, chains, cycles):
    """Per chain: value bits and unknown bits as integers, bit t for clock t."""
    lines = path.read_text().split()
    if len(lines) != cycles:
        fail("sim", f"{path.name} holds {len(lines)} clocks, {cycles} expected")
        stop()
    values = [0] * chains
    unknown = [0] * chains
    for t, line in enumerate(lines):
        for chain in range(chains):
            char = line[chains - 1 - chain].lower()
            if char == "1":
                values[chain] |= 1 << t
            elif char != "0":
                unknown[chain] |= 1 << t
    return values, unknown


def compare(chain, length, invert, pattern, responses, cycles):
    """Checks one chain's response against its pattern at the traced length."""
    def window(value, lag):
        return (value >> (lag - 1)) & ((1 << (cycles - lag + 1)) - 1)

    def expected(lag):
        return window(pattern << (lag - 1), lag) ^ (window(-1, lag) if invert else 0)

    values, unknown = responses[0]
    checked = cycles - length + 1

    # Icarus shows X and Z itself. Two Verilator runs from different random initial states
    # stand in for it: a bit that differs between them depends on state the chain never set.
    unknown_bits = window(unknown, length)
    unsettled = 0
    for other_values, other_unknown in responses[1:]:
        unknown_bits |= window(other_unknown, length)
        unsettled |= window(values ^ other_values, length)
    got = window(values, length)
    if not unknown_bits and not unsettled and got == expected(length):
        return length

    for lag in range(1, cycles - MIN_COMPARED + 2):
        if lag != length and window(unknown, lag) == 0 and window(values, lag) == expected(lag):
            side = "short" if lag < length else "long"
            fail("latency", f"chain {chain}: the pattern arrives after {lag} clocks, the netlist "
                            f"traces {length} stages ({side} by {abs(lag - length)})")
            return None
    for bits, what in ((unknown_bits, "X or Z"), (unsettled, "set by the initial state")):
        if bits:
            first = (bits & -bits).bit_length() - 1 + length - 1
            fail("x", f"chain {chain}: scan_out[{chain}] is {what} in {bin(bits).count('1')} of "
                      f"{checked} checked clocks, first at clock {first}")
            return None
    wrong = got ^ expected(length)
    first = (wrong & -wrong).bit_length() - 1 + length - 1
    note = ", the pattern arrives inverted" if wrong == window(-1, length) else ""
    fail("mismatch", f"chain {chain}: {bin(wrong).count('1')} of {checked} bits differ at the traced "
                     f"length {length}, first at clock {first}{note}")
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=LEVELS)
    parser.add_argument("--netlists", default=str(ROOT / "build"),
                        help="folder with <level>/6_final.v (default build)")
    parser.add_argument("--work", help="scratch folder (default build/sim/scan_<level>)")
    parser.add_argument("--simulator", choices=("icarus", "verilator"),
                        help="default Icarus for the partitions and Verilator for the tile")
    parser.add_argument("--threads", type=int, default=3)
    args = parser.parse_args()

    start = time.time()
    level = args.level
    work = Path(args.work).resolve() if args.work else ROOT / "build" / "sim" / f"scan_{level}"
    work.mkdir(parents=True, exist_ok=True)
    simulator = args.simulator or ("verilator" if level == "ep_tile" else "icarus")
    files = netlist_files(level, Path(args.netlists).resolve())

    # Library
    liberty_paths = liberty_files()
    liberty = read_liberty(liberty_paths)
    kinds = classify(liberty)
    models = write_models(work / "cells", kinds, liberty_paths)

    # Netlist and its cell types
    module, defined = read_netlist(level, files, liberty_paths, work)
    netlist = Netlist(module, kinds)
    stubs = []
    for cell_type in sorted({c["type"] for c in netlist.cells.values()}):
        if cell_type in defined:
            continue
        users = [n for n, c in netlist.cells.items() if c["type"] == cell_type]
        if PHYSICAL_ONLY.match(cell_type) and not any(netlist.cells[n]["connections"] for n in users):
            stubs.append(f"module {cell_type} ();\nendmodule\n")
        else:
            fail("model", f"no model for {cell_type} ({len(users)} instances, e.g. {users[0]})")
    icg_types = {c["type"] for c in netlist.cells.values() if kinds.get(c["type"], {}).get("kind") == "icg"}
    for cell_type in sorted(icg_types):
        if kinds[cell_type]["style"] != "latch_posedge_precontrol":
            fail("model", f"{cell_type} is a {kinds[cell_type]['style']} clock gate, which has no model here")
    for port in ("scan_in", "scan_out", "scan_en", "test_mode"):
        if port not in module["ports"]:
            fail("ports", f"{level} has no {port} port")
    if failures:
        stop()
    (work / "stubs.v").write_text("\n".join(stubs))

    # Chains in the netlist
    chains = len(module["ports"]["scan_in"]["bits"])
    if len(module["ports"]["scan_out"]["bits"]) != chains:
        fail("ports", f"{chains} scan_in bits but {len(module['ports']['scan_out']['bits'])} scan_out bits")
        stop()
    traced = [netlist.trace(chain) for chain in range(chains)]
    scan_cells = {n for n, c in netlist.cells.items() if kinds.get(c["type"], {}).get("kind") == "scan"}
    chained = {}
    for chain, (stages, _, _) in enumerate(traced):
        for name in stages:
            chained.setdefault(name, []).append(chain)
    off_chain = sorted(scan_cells - set(chained))
    if off_chain and all(complete for _, _, complete in traced):
        fail("unchained", f"{len(off_chain)} of {len(scan_cells)} scan flops are on no chain, e.g. "
                          f"{', '.join(off_chain[:3])}")
    for chain, (stages, invert, complete) in enumerate(traced):
        if not complete:
            continue
        parts = {}
        for name in stages:
            part = segment(name, netlist.cells[name])
            parts[part] = parts.get(part, 0) + 1
        split = ", ".join(f"{part} {count}" for part, count in parts.items()) if len(parts) > 1 else ""
        print(f"chain {chain}: {len(stages)} stages, {'inverting' if invert else 'not inverting'}"
              f"{f' ({split})' if split else ''}")
    print(f"{len(scan_cells)} scan flops in {level}, {len(chained)} on the chains")
    ring = [name for name in netlist.cells if RING.match(name)]
    if ring:
        per_chain = [sum(1 for name in stages if RING.match(name)) for stages, _, _ in traced]
        print(f"{sum(per_chain)} of {len(ring)} trace ring flops on the chains "
              f"({', '.join(str(count) for count in per_chain)})")

    # every flop and latch on a chain
    plain = []
    for name, cell in netlist.cells.items():
        state = liberty.get(cell["type"], {}).get("state")
        if not state or state["kind"] not in ("ff", "latch") or cell["type"] in kinds:
            continue
        plain.append(name)
    if plain:
        ring_plain = sum(1 for name in plain if RING.match(name))
        fail("unscanned", f"{len(plain)} flops or latches are on no chain "
                          f"({ring_plain} of them in the trace ring), e.g. {', '.join(sorted(plain)[:3])}")
    if failures:
        stop()
    print(f"netlist traced in {time.time() - start:.0f} s")

    # Shift
    lengths = [len(stages) for stages, _, _ in traced]
    cycles = 2 * max(lengths) + MARGIN
    generator = random.Random(f"{level} scan shift")
    patterns = [generator.getrandbits(cycles) for _ in range(chains)]
    with open(work / "stimulus.txt", "w") as out:
        for t in range(cycles):
            out.write("".join(str((patterns[c] >> t) & 1) for c in reversed(range(chains))) + "\n")
    (work / "scan_tb.v").write_text(testbench(level, module, chains, cycles))
    sources = [work / "scan_tb.v"] + models + [work / "stubs.v"]
    sources += [ROOT / "models" / f"{m}.v" for m in MACRO_MODELS] + files
    sim_start = time.time()
    responses = simulate(simulator, sources, work, (1, 2), args.threads)
    responses = [read_response(path, chains, cycles) for path in responses]
    print(f"{simulator}: {cycles} shift clocks with scan_en, test_mode and the resets at 1, "
          f"{len(responses)} runs in {time.time() - sim_start:.0f} s")

    for chain in range(chains):
        stages, invert, _ = traced[chain]
        runs = [(values[chain], unknown[chain]) for values, unknown in responses]
        latency = compare(chain, len(stages), invert, patterns[chain], runs, cycles)
        if latency is not None:
            print(f"chain {chain}: shifts in {latency} clocks, as traced")
    if failures:
        stop()
    print(f"scan shift: PASS {level}, chains of {', '.join(str(n) for n in lengths)} stages "
          f"in {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
