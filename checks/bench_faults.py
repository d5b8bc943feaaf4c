#!/usr/bin/env python3
"""Bench fault cases: the tile testbench must fail on every patched copy of the RTL."""

import argparse
import shutil
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import scan_shift  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
FAULTS = ROOT / "tests" / "cases" / "bench_faults"
EVAL_PERIOD = 1.25
RUN_SECONDS = 600


def expected_line(patch):
    """The text that the failure must show, from the 'caught by:' line ahead of the diff."""
    for line in patch.read_text().splitlines():
        if line.startswith("diff "):
            break
        if line.startswith("caught by: "):
            return line[len("caught by: "):].strip()
    return None


def build(folder, rtl, icg, threads):
    (folder / "icg.v").write_text(icg)
    sources = [folder / "icg.v"] + sorted((ROOT / "models").glob("*.v")) + sorted(rtl.glob("*.v"))
    sources += sorted((ROOT / "tb").glob("*.sv"))
    command = ["verilator", "--binary", "--timing", "-j", str(threads),
               "--build-jobs", str(threads), "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", "ep_tile_tb", "-CFLAGS", "-O1", "-Mdir", "obj", "-o", "bench"]
    command += [str(s) for s in sources]
    with open(folder / "build.log", "w") as log:
        result = subprocess.run(command, cwd=folder, stdout=log, stderr=subprocess.STDOUT)
    return result.returncode == 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", default=str(ROOT / "build" / "sim" / "bench_faults"),
                        help="scratch folder (default build/sim/bench_faults)")
    parser.add_argument("--threads", type=int, default=3)
    args = parser.parse_args()

    start = time.time()
    work = Path(args.work).resolve()
    faults = sorted(FAULTS.glob("*/*.patch"))
    if not faults:
        print(f"FAIL tool: no fault case under {FAULTS}")
        sys.exit(1)

    # The clock gate model comes from the kit's Liberty, as in the scan check
    kinds = scan_shift.classify(scan_shift.read_liberty(scan_shift.liberty_files()))
    icg = scan_shift.icg_models(kinds)

    failures = 0
    for patch in faults:
        test = patch.parent.name
        name = f"{test}/{patch.stem}"
        expected = expected_line(patch)
        if expected is None:
            print(f"FAIL case: {name} has no 'caught by:' line")
            failures += 1
            continue

        folder = work / test / patch.stem
        shutil.rmtree(folder, ignore_errors=True)
        rtl = folder / "rtl"
        shutil.copytree(ROOT / "rtl", rtl)
        with open(patch) as text:
            result = subprocess.run(["patch", "-s", "--fuzz=0", "-p1", "-d", str(rtl)], stdin=text,
                                    capture_output=True, text=True)
        if result.returncode != 0:
            print(result.stdout + result.stderr)
            print(f"FAIL tool: {name} does not apply to rtl/")
            failures += 1
            continue
        if not build(folder, rtl, icg, args.threads):
            print(f"FAIL tool: the bench did not build on {name}, see {folder / 'build.log'}")
            failures += 1
            continue

        # The bench reads its programs from the project's root
        command = [str(folder / "obj" / "bench"), "+verilator+seed+1", f"+test={test}",
                   f"+period_ns={EVAL_PERIOD}"]
        try:
            result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True,
                                    timeout=RUN_SECONDS)
            log = result.stdout + result.stderr
        except subprocess.TimeoutExpired:
            log = f"time-out after {RUN_SECONDS} s\n"
        (folder / "run.log").write_text(log)
        lines = log.splitlines()
        failed = [line for line in lines if line.startswith("BENCH FAIL")]
        matching = [line for line in failed if expected in line]
        if not failed and any(line.strip() == "BENCH PASS" for line in lines[-20:]):
            print(f"FAIL bench: the testbench passed {name}")
            failures += 1
        elif not matching:
            print(f"FAIL bench: {name} failed without '{expected}', see {folder / 'run.log'}")
            failures += 1
        else:
            print(f"caught {name}: {matching[0]}")

    if failures:
        print(f"bench faults: FAILED, {failures} of {len(faults)} in {time.time() - start:.0f} s")
        sys.exit(1)
    print(f"bench faults: all {len(faults)} caught in {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
