#!/usr/bin/env python3
"""Four-state reset check of the tile RTL: no control output unknown once the resets have acted."""

import argparse
import random
import re
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import scan_shift  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent

EVAL_PERIOD = 1.25
FABRIC_PERIOD = 2.5
EVAL_RESET_CLOCKS = 16
FABRIC_RESET_CLOCKS = 8
IDLE_CLOCKS = 256

# Output ports of ep_tile. Every port must be listed, so a new port cannot slip past the check.
CONTROL_OUTPUTS = {
    "ahb_hreadyout": "fabric",
    "ahb_hresp": "fabric",
    "cyc_active": "eval",
    "cyc_idle": "eval",
    "cyc_step": "eval",
}
DATA_OUTPUTS = {
    "ahb_hrdata": "read data, loaded by a read's response and not reset",
    "xout0": "exchange bits, picked by the exchange schedule SRAM",
    "xout1": "exchange bits, picked by the exchange schedule SRAM",
    "xout2": "exchange bits, picked by the exchange schedule SRAM",
    "xout3": "exchange bits, picked by the exchange schedule SRAM",
    "ring_out": "trace ring data",
    "scan_out": "scan data",
}

# Control inside the tile: the broadcast, the partitions' status, the crossing handshake and
# the clusters' own pipeline and work flags
INTERNAL = [
    ("eval", "ctl_issue"), ("eval", "ctl_step"), ("eval", "ctl_first"), ("eval", "ctl_full"),
    ("eval", "ctl_restart"), ("eval", "ld_req"), ("eval", "sts_rvalid"), ("eval", "sts_work"),
    ("eval", "sts_eval"), ("eval", "sts_busy"), ("eval", "enable"), ("eval", "clear"),
    ("eval", "steps"), ("eval", "holdoff"), ("eval", "endguard"), ("eval", "halted"),
    ("eval", "full"), ("eval", "ack"), ("fabric", "req"),
    ("eval", "u_exchange.valid"), ("eval", "u_exchange.busy"),
]
for cluster in range(4):
    INTERNAL += [("eval", f"u_cluster{cluster}.{name}") for name in (
        "seq_valid", "seq_restart", "sch_valid", "rd_valid", "flight", "sts_work", "sts_busy",
        "u_load.request", "u_core.ev_valid", "u_core.wb_valid", "u_level_seq.outside")]

# Fabric reset start against the eval reset, in eval clocks. Each run keeps both resets at
# their minimum lengths, overlapping as the interface requires.
SCENARIOS = {"together": 0, "fabric_early": -8, "fabric_late": 8}

TESTBENCH = """`timescale 1ps/1ps
module reset_tb;
  reg eval_clk = 1'b0;
  reg fabric_clk = 1'b0;
  reg eval_rst_n = 1'b1;
  reg fabric_rst_n = 1'b1;
  reg [511:0] ring_in = 512'd0;
  reg eval_check = 1'b0;
  reg fabric_check = 1'b0;
  integer eval_edges = 0;
  integer fabric_edges = 0;
  integer unknown = 0;
  integer fabric_offset;

{output_wires}

  ep_tile dut (
    .eval_clk      (eval_clk),
    .eval_rst_n    (eval_rst_n),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (20'h00000),
    .ahb_htrans    (1'b0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'b010),
    .ahb_hready    (1'b1),
    .ahb_hwdata    (32'h00000000),
    .cyc_run       (1'b0),
    .cyc_end_req   (1'b0),
    .xin0          (16'h{xin0:04x}),
    .xin1          (16'h{xin1:04x}),
    .xin2          (16'h{xin2:04x}),
    .xin3          (16'h{xin3:04x}),
    .ring_in       (ring_in),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (5'd0),
{output_connections}
  );

  // Clocks, asynchronous to each other
  always #{eval_half} eval_clk = ~eval_clk;
  initial begin
    #{fabric_phase};
    forever #{fabric_half} fabric_clk = ~fabric_clk;
  end

  always @(posedge eval_clk)
    ring_in <= {{ring_in[510:0], ~ring_in[511] ^ ring_in[300]}};

  // Resets at their minimum lengths
  initial begin
    if (!$value$plusargs("fabric_offset=%d", fabric_offset))
      fabric_offset = 0;
    repeat (4) @(posedge eval_clk);
    if (fabric_offset < 0) begin
      fork
        assert_fabric;
        begin
          repeat (-fabric_offset) @(posedge eval_clk);
          assert_eval;
        end
      join
    end else begin
      fork
        assert_eval;
        begin
          repeat (fabric_offset) @(posedge eval_clk);
          assert_fabric;
        end
      join
    end
    repeat ({idle_clocks}) @(posedge eval_clk);
    #1;
    if (unknown == 0)
      $display("reset run: no unknown control value in %0d eval and %0d fabric clocks", eval_edges, fabric_edges);
    $finish;
  end

  task assert_eval;
    begin
      #{eval_quarter} eval_rst_n = 1'b0;
      repeat ({eval_reset_clocks}) @(posedge eval_clk);
      #{eval_quarter} eval_rst_n = 1'b1;
      eval_check = 1'b1;
    end
  endtask

  task assert_fabric;
    begin
      #{eval_quarter} fabric_rst_n = 1'b0;
      repeat ({fabric_reset_clocks}) @(posedge fabric_clk);
      #{eval_quarter} fabric_rst_n = 1'b1;
      fabric_check = 1'b1;
    end
  endtask

  // Every signal at every edge of either clock once its own domain's reset has been released,
  // on the values in place at the edge. The edges are counted from each release.
  always @(posedge eval_clk) begin
    if (eval_check)
      eval_edges = eval_edges + 1;
{eval_checks}
  end

  always @(posedge fabric_clk) begin
    if (fabric_check)
      fabric_edges = fabric_edges + 1;
{fabric_checks}
  end
endmodule
"""

CHECK = """    if ({domain}_check && ^({signal}) === 1'bx) begin
      unknown = unknown + 1;
      if (unknown <= {report_limit})
        $display("FAIL {rule}: %s is %b at %0t ps ({clock} edge), {domain} clock %0d after release", "{name}", {signal}, $time, {domain}_edges);
    end"""


def output_ports(rtl):
    text = (rtl / "ep_tile.v").read_text()
    header = text[text.index("module ep_tile"):text.index(");")]
    ports = {}
    for width, name in re.findall(r"output\s+wire\s*(?:\[(\d+):0\])?\s*(\w+)", header):
        ports[name] = int(width) + 1 if width else 1
    return ports


def testbench(ports, seed):
    generator = random.Random(seed)
    wires = []
    connections = []
    for name, width in sorted(ports.items()):
        wires.append(f"  wire [{width - 1}:0] {name};")
        connections.append(f"    .{name:<14}({name})")
    signals = [("output", domain, name, name) for name, domain in CONTROL_OUTPUTS.items()]
    signals += [("internal", domain, f"dut.{path}", path) for domain, path in INTERNAL]
    checks = {}
    for clock in ("eval", "fabric"):
        checks[clock] = [CHECK.format(rule=rule, domain=domain, signal=signal, name=name,
                                      clock=f"{clock}_clk", report_limit=20)
                         for rule, domain, signal, name in signals]
    eval_half = int(EVAL_PERIOD * 500)
    fabric_half = int(FABRIC_PERIOD * 500)
    return TESTBENCH.format(
        output_wires="\n".join(wires), output_connections=",\n".join(connections),
        xin0=generator.getrandbits(16), xin1=generator.getrandbits(16),
        xin2=generator.getrandbits(16), xin3=generator.getrandbits(16),
        eval_half=eval_half, fabric_half=fabric_half, fabric_phase=generator.randrange(1, fabric_half),
        eval_quarter=eval_half // 2, eval_reset_clocks=EVAL_RESET_CLOCKS,
        fabric_reset_clocks=FABRIC_RESET_CLOCKS, idle_clocks=IDLE_CLOCKS,
        eval_checks="\n".join(checks["eval"]), fabric_checks="\n".join(checks["fabric"]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default=str(ROOT / "rtl"), help="RTL folder (default rtl)")
    parser.add_argument("--work", default=str(ROOT / "build" / "sim" / "reset_x"),
                        help="scratch folder (default build/sim/reset_x)")
    args = parser.parse_args()

    start = time.time()
    rtl = Path(args.rtl).resolve()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    failures = 0

    # Every output port is either control or data
    ports = output_ports(rtl)
    listed = set(CONTROL_OUTPUTS) | set(DATA_OUTPUTS)
    for name in sorted(set(ports) - listed):
        print(f"FAIL ports: output {name} of ep_tile is listed neither as control nor as data")
        failures += 1
    for name in sorted(listed - set(ports)):
        print(f"FAIL ports: the check lists {name}, which is no output of ep_tile")
        failures += 1
    if failures:
        print("reset check: FAILED")
        sys.exit(1)
    print(f"control outputs: {', '.join(CONTROL_OUTPUTS)}")
    print(f"data outputs, not checked: {', '.join(DATA_OUTPUTS)}")

    # The clock gate model comes from the kit's Liberty, as in the scan check
    kinds = scan_shift.classify(scan_shift.read_liberty(scan_shift.liberty_files()))
    (work / "icg.v").write_text(scan_shift.icg_models(kinds))
    (work / "reset_tb.v").write_text(testbench(ports, "ep_tile reset"))
    sources = [work / "reset_tb.v", work / "icg.v"] + sorted(rtl.glob("*.v"))
    sources += sorted((ROOT / "models").glob("*.v"))
    command = ["iverilog", "-g2012", "-s", "reset_tb", "-o", str(work / "reset_tb.vvp")]
    try:
        result = subprocess.run(command + [str(s) for s in sources], capture_output=True, text=True)
    except OSError as error:
        print(f"FAIL tool: iverilog cannot run: {error}")
        print("reset check: FAILED")
        sys.exit(1)
    (work / "compile.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        print("FAIL tool: iverilog could not compile the RTL, see compile.log")
        print("reset check: FAILED")
        sys.exit(1)

    for scenario, offset in SCENARIOS.items():
        result = subprocess.run(["vvp", "-n", str(work / "reset_tb.vvp"), f"+fabric_offset={offset}"],
                                capture_output=True, text=True, cwd=work)
        log = result.stdout + result.stderr
        (work / f"{scenario}.log").write_text(log)
        lines = [line for line in log.splitlines() if line.startswith(("FAIL", "reset run"))]
        print(f"{scenario} (fabric reset {offset:+d} eval clocks from the eval reset):")
        print("\n".join(f"  {line}" if not line.startswith("FAIL") else line for line in lines))
        if result.returncode != 0 or not any(line.startswith("reset run") for line in lines):
            failures += 1
            if not any(line.startswith("FAIL") for line in lines):
                print(f"FAIL tool: the {scenario} run did not finish, see {work / scenario}.log")

    if failures:
        print(f"reset check: FAILED in {time.time() - start:.0f} s")
        sys.exit(1)
    print(f"reset check: PASS, {len(CONTROL_OUTPUTS)} control outputs and {len(INTERNAL)} internal "
          f"signals known in {len(SCENARIOS)} runs, {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
