"""Four-state reset check"""

import argparse
import pathlib
import re
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "tb" / "gate"))

from gatesim import GateSimError, cell_models, compile_bench, run_bench  # noqa: E402

CONTROL = ["request_ready", "verdict_valid", "hreadyout", "hresp"]
QUALIFIED = {"verdict_data": "verdict_valid"}

# Scan outputs are test outputs. In functional mode each shows its chain's last
# flop, which may be a data flop without a reset, so they are reported only.
SCAN_OUTPUTS = [f"scan_out[{index}]" for index in range(8)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, type=pathlib.Path)
    parser.add_argument("--work", required=True, type=pathlib.Path)
    parser.add_argument("--timeout", type=int, default=900)
    arguments = parser.parse_args()
    failures = 0

    def item(name, passed, detail):
        nonlocal failures
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}", flush=True)
        failures += 0 if passed else 1

    # Compile and run the bench
    try:
        if not arguments.netlist.exists():
            raise GateSimError(f"{arguments.netlist} does not exist")
        arguments.work.mkdir(parents=True, exist_ok=True)
        models = cell_models(arguments.work.parent / "models")
        compiled = arguments.work / "reset_x.vvp"
        print(f"compiling {arguments.netlist} with {len(models)} cell model files", flush=True)
        seconds, _ = compile_bench(compiled, [ROOT / "tb" / "gate" / "sge_reset_x_tb.sv", arguments.netlist, *models])
        print(f"compiled in {seconds:.0f} s", flush=True)
        seconds, lines = run_bench(compiled, arguments.work / "reset_x.log", arguments.timeout)
        print(f"simulated in {seconds:.0f} s", flush=True)
    except (GateSimError, OSError) as error:
        item("reset simulation", False, str(error))
        print(f"check_reset_x: {failures} failed")
        sys.exit(1)

    # Read the bench's counts
    results = {}
    for line in lines:
        match = re.fullmatch(r"result\s+(\S+) samples (\d+) unknown (\d+) first ([0-9.]+)", line.strip())
        if match:
            results[match[1]] = (int(match[2]), int(match[3]), float(match[4]))
        elif line.startswith("final"):
            print(line, flush=True)

    # Judge each control output, and the data outputs while their valid is 1
    for name in CONTROL + list(QUALIFIED):
        if name not in results:
            item(name, False, "the bench reported no count")
            continue
        samples, unknown, first = results[name]
        if name in QUALIFIED and samples == 0:
            print(f"      {name}: not sampled, {QUALIFIED[name]} was never 1", flush=True)
            continue
        if samples == 0:
            item(name, False, "never sampled after reset")
            continue
        detail = f"{unknown} of {samples} samples after reset unknown"
        if unknown:
            detail += f", first at {first:.3f} ns"
        item(name, unknown == 0, detail)

    # Report the scan outputs
    for name in SCAN_OUTPUTS:
        if name not in results:
            item(name, False, "the bench reported no count")
            continue
        samples, unknown, _ = results[name]
        print(f"      {name}: {unknown} of {samples} samples after reset unknown, not judged", flush=True)

    print(f"check_reset_x: {failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    start = time.monotonic()
    try:
        main()
    finally:
        print(f"check_reset_x: {time.monotonic() - start:.0f} s", flush=True)
