"""Clock skew and insertion delay"""

import argparse
import os
import pathlib
import re
import shutil
import subprocess
import sys
import time

import yaml

ROOT = pathlib.Path(__file__).resolve().parents[1]
LINE = re.compile(r"^(register|memory) (\S+) (\S+) (-?[0-9.]+)$")


# Measure the arrivals at one corner in a session of its own
def measure(corner, libraries, arguments, settings):
    log = arguments.work / f"clocks_{corner}.log"
    environment = dict(os.environ, CHECK_ODB=str(arguments.odb), CHECK_SDC=str(arguments.sdc),
                       CHECK_LIBS=libraries, CHECK_CLOCK_LAYER=settings["closure"]["clock_wire_layer"])
    command = [arguments.openroad, "-no_init", "-no_splash", "-threads", "1", "-exit",
               str(ROOT / "scripts" / "check_clocks.tcl")]
    print(f"measuring the {corner} corner, log {log}", flush=True)
    start = time.monotonic()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            return None, f"openroad passed its time-out of {arguments.timeout} s"
    text = log.read_text()
    if result.returncode != 0 or "arrivals done" not in text:
        errors = [line for line in text.splitlines() if "ERROR" in line or line.startswith("Error")]
        return None, f"openroad exited with {result.returncode}: {errors[:2]}"

    periods = {}
    arrivals = {}
    for line in text.splitlines():
        if line.startswith("period "):
            _, clock, period = line.split()
            periods[clock] = float(period)
            arrivals.setdefault(clock, {"register": [], "memory": []})
        elif line.startswith("parasitics:"):
            print(f"  {line}", flush=True)
        elif line.startswith(("register ", "memory ")):
            match = LINE.match(line)
            if match is None:
                return None, f"unreadable line '{line}'"
            kind, clock, pin, arrival = match.groups()
            arrivals[clock][kind].append((pin, float(arrival)))
    print(f"  {time.monotonic() - start:.0f} s", flush=True)
    return (periods, arrivals), None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True, type=pathlib.Path)
    parser.add_argument("--sdc", type=pathlib.Path, default=ROOT / "constraints" / "sge_func.sdc")
    parser.add_argument("--slow-libs", required=True)
    parser.add_argument("--fast-libs", required=True)
    parser.add_argument("--settings", type=pathlib.Path, default=ROOT / "flow" / "floorplan.yaml")
    parser.add_argument("--work", required=True, type=pathlib.Path)
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--timeout", type=int, default=1200)
    arguments = parser.parse_args()
    settings = yaml.safe_load(arguments.settings.read_text())
    limits = settings["closure"]["limits"]
    failures = 0

    def item(name, passed, detail):
        nonlocal failures
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}", flush=True)
        failures += 0 if passed else 1

    # Stop on anything that keeps the measurement from running
    missing = [str(path) for path in [arguments.odb, arguments.sdc]
               + [pathlib.Path(library) for library in (arguments.slow_libs + " " + arguments.fast_libs).split()]
               if not path.exists()]
    if shutil.which(arguments.openroad) is None:
        missing.append(arguments.openroad)
    if missing:
        item("inputs", False, f"missing {missing[:3]}")
        print(f"check_clocks: {failures} failed")
        sys.exit(1)
    arguments.work.mkdir(parents=True, exist_ok=True)

    for corner, libraries in (("slow", arguments.slow_libs), ("fast", arguments.fast_libs)):
        measured, error = measure(corner, libraries, arguments, settings)
        if error:
            item(f"{corner} corner", False, error)
            continue
        periods, arrivals = measured
        if not periods:
            item(f"{corner} corner", False, "no clock found")
            continue

        for clock, pins in sorted(arrivals.items()):
            period = periods[clock]
            registers = [arrival for _, arrival in pins["register"]]
            if not registers:
                item(f"{clock} {corner}", False, "no register clock pin")
                continue
            low, high = min(registers), max(registers)
            mean = sum(registers) / len(registers)
            print(f"{clock} at the {corner} corner: {len(registers)} registers, insertion delay {low:.1f} to "
                  f"{high:.1f} ps, mean {mean:.1f} ps, spread {high - low:.1f} ps", flush=True)
            for pin, arrival in pins["memory"]:
                print(f"  {pin:55s} {arrival:7.1f} ps, {arrival - mean:+6.1f} ps from the mean", flush=True)

            # Hold each figure to its fraction of the clock's period
            limit = limits["insertion_delay"] * period
            item(f"{clock} {corner} insertion delay", high <= limit,
                 f"largest {high:.1f} ps, limit {limit:.1f} ps")
            limit = limits["register_spread"] * period
            item(f"{clock} {corner} register spread", high - low <= limit,
                 f"{high - low:.1f} ps, limit {limit:.1f} ps")
            if pins["memory"]:
                offsets = [arrival - mean for _, arrival in pins["memory"]]
                limit = limits["memory_offset"] * period
                item(f"{clock} {corner} memory offset", max(abs(offset) for offset in offsets) <= limit,
                     f"{len(offsets)} memory clock pins {min(offsets):+.1f} to {max(offsets):+.1f} ps "
                     f"from the register mean, limit +/- {limit:.1f} ps")

    print(f"check_clocks: {failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
