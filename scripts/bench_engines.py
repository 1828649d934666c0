"""Testbench runs at other engine counts"""

import argparse
import json
import pathlib
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[1]
ENGINES = re.compile(r"^(\s*localparam\s+int\s+ENGINES\s*=\s*)\d+\s*;", re.M)
REPORTED = re.compile(r"lookup interval|FIGURE|CHECK R3")

# The bench check's Verilator build, so that these runs see what sign-off sees
VERILATOR_OPTIONS = [
    "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP",
    "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=", "--cc", "--main", "--exe",
    "--prefix", "Vbench", "-o", "bench", "--x-initial", "unique", "--x-assign", "unique",
    "--output-groups", "4", "--output-split-cfuncs", "1000",
]
MAKE_OPTIONS = ["OPT_FAST=-O1", "OPT_GLOBAL=-O1", "OBJCACHE="]
RUN_SECONDS = 120

# The kit's clock gate as the latch of its Liberty function, which is how
# sign-off's bench models it
CLOCK_GATE_MODEL = """
module ICGx2_ASAP7_75t_R (output logic GCLK, input logic CLK, input logic ENA, input logic SE);
  logic enable_latch;
  always_latch if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
"""


class BenchError(Exception):
    pass


def run(command, log, cwd, timeout=None):
    with open(log, "w") as handle:
        handle.write(" ".join(str(part) for part in command) + "\n")
        handle.flush()
        try:
            result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise BenchError(f"{command[0]} stopped at its time-out of {timeout} s, see {log}")
    return result.returncode


# Copy the RTL with the engine count changed
def patch_rtl(source, target, files, engines):
    target.mkdir(parents=True, exist_ok=True)
    copies = []
    for name in files:
        text = (source / pathlib.Path(name).name).read_text()
        if name.endswith("sge_pkg.sv"):
            text, count = ENGINES.subn(rf"\g<1>{engines};", text)
            if count != 1:
                raise BenchError(f"{name}: found {count} ENGINES declarations, expected one")
        copy = target / pathlib.Path(name).name
        copy.write_text(text)
        copies.append(copy)
    return copies


# Build the bench with Verilator
def build(design, rtl, work, engines, jobs):
    rtl_copy = patch_rtl(rtl, work / "rtl", design["files"], engines)
    models = work / "models.sv"
    includes = [f'`include "{ROOT / "macros" / (name + ".sv")}"' for name in design["macros"]]
    models.write_text("\n".join(includes) + "\n" + CLOCK_GATE_MODEL)
    bench = design["bench"]
    objects = work / "obj"
    if objects.exists():
        shutil.rmtree(objects)
    command = ["verilator", *VERILATOR_OPTIONS, "--timescale", bench.get("timescale", "1ns/1ps"),
               "--Mdir", str(objects), "--top-module", bench["top"],
               f"-I{ROOT / 'tb'}", f"-I{work / 'rtl'}", f"-I{ROOT}",
               str(models), *[str(path) for path in rtl_copy], *[str(ROOT / path) for path in bench["files"]]]
    if run(command, work / "verilate.log", ROOT) != 0:
        raise BenchError(f"verilator failed, see {work / 'verilate.log'}")
    if run(["make", "-s", "-C", str(objects), "-f", "Vbench.mk", f"-j{jobs}", *MAKE_OPTIONS],
           work / "compile.log", ROOT) != 0:
        raise BenchError(f"the C++ build failed, see {work / 'compile.log'}")
    return objects / "bench"


# Run one test and judge it as the bench check does
def run_test(binary, work, test, period):
    log = work / f"run.test={test}.log"
    status = run(["prlimit", "--core=0", str(binary), "+verilator+seed+1", f"+test={test}", f"+period_ns={period}"],
                 log, ROOT, RUN_SECONDS)
    lines = log.read_text().splitlines()[1:]
    printed = [line for line in lines if line.strip() and not line.startswith("- ")]
    failed = [line for line in printed if line.startswith("BENCH FAIL") or "%Error" in line
              or "Assertion failed" in line]
    passed = status == 0 and not failed and printed and printed[-1].strip() == "BENCH PASS"
    reported = [line for line in printed if REPORTED.search(line)]
    return passed, (failed[0] if failed else f"exit {status}, last line '{printed[-1] if printed else ''}'"), reported


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--engines", type=int, nargs="+", default=[1, 2])
    parser.add_argument("--tests", nargs="+", default=["write_throughput", "throughput", "core_reset"])
    parser.add_argument("--rtl", type=pathlib.Path, default=ROOT / "rtl")
    parser.add_argument("--work", type=pathlib.Path, default=ROOT / "build" / "bench_engines")
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()
    start = time.monotonic()
    failures = 0

    # Check the tools first, because a missing one must fail the target
    for tool in ("verilator", "make", "prlimit"):
        if shutil.which(tool) is None:
            print(f"FAIL  tools: {tool} is not on the PATH", flush=True)
            return 1
    design = json.loads((ROOT / "design.json").read_text())
    period = design["clocks"][0]["period_ns"]
    rtl = arguments.rtl.resolve()

    for engines in arguments.engines:
        work = arguments.work.resolve() / f"engines_{engines}"
        work.mkdir(parents=True, exist_ok=True)
        print(f"[{time.monotonic() - start:5.0f} s] building the bench with ENGINES = {engines} from {rtl}", flush=True)
        try:
            binary = build(design, rtl, work, engines, arguments.jobs)
        except (BenchError, OSError) as error:
            print(f"FAIL  engines {engines}: {error}", flush=True)
            failures += len(arguments.tests)
            continue

        for test in arguments.tests:
            print(f"[{time.monotonic() - start:5.0f} s] running +test={test} with ENGINES = {engines}", flush=True)
            try:
                passed, reason, reported = run_test(binary, work, test, period)
            except (BenchError, OSError) as error:
                passed, reason, reported = False, str(error), []
            for line in reported:
                print(f"        {line}", flush=True)
            if passed:
                print(f"PASS  engines {engines} test={test}", flush=True)
            else:
                print(f"FAIL  engines {engines} test={test}: {reason}", flush=True)
                failures += 1

    total = len(arguments.engines) * len(arguments.tests)
    print(f"bench at engine counts {' '.join(map(str, arguments.engines))}: {failures} of {total} runs failed "
          f"in {time.monotonic() - start:.0f} s", flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
