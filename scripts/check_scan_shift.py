"""Scan shift check"""

import argparse
import json
import pathlib
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "tb" / "gate"))

from gatesim import GateSimError, Netlist, cell_models, compile_bench, escape, run_bench  # noqa: E402

HEAD = [0, 1] * 8 + [1] + [0] * 31
RECORDED = 11
GROUP = 32


class Report:
    def __init__(self):
        self.failures = 0

    def item(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}", flush=True)
        if not passed:
            self.failures += 1


def maximal_sequence(length, offset):
    """Bits of the order-11 m-sequence (x^11 + x^9 + 1), in which every
    window of 11 bits is unique within its period of 2047."""
    state = 1
    bits = []
    for _ in range(offset + length):
        bit = ((state >> 10) ^ (state >> 8)) & 1
        state = ((state << 1) | bit) & 0x7FF
        bits.append(bit)
    return bits[offset:]


# Count the inverters on each link, whatever flop or port drives it
def link_inversions(netlist, chain):
    inversions = []
    missing = []
    for name in chain["flops"]:
        instance = netlist.instances.get(name.replace("\\", ""))
        if instance is None or "SI" not in instance.pins:
            missing.append(name)
            inversions.append(0)
            continue
        inversions.append(netlist.source(instance.pins["SI"])[2])
    return inversions, missing


# Find the delay and polarity at which the samples repeat the pattern
def alignment(samples, pattern, minimum=32):
    for delay in range(1, len(samples) - minimum + 1):
        window = samples[delay:]
        for polarity in (0, 1):
            if all(sample == str(pattern[index] ^ polarity) for index, sample in enumerate(window)):
                return delay, polarity
    return None, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, type=pathlib.Path)
    parser.add_argument("--chains", required=True, type=pathlib.Path)
    parser.add_argument("--work", required=True, type=pathlib.Path)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()
    report = Report()

    try:
        # Read the chains and the netlist
        for path in (arguments.netlist, arguments.chains):
            if not path.exists():
                raise GateSimError(f"{path} does not exist")
        chains = json.loads(arguments.chains.read_text())["chains"]
        if len(chains) != 8:
            raise GateSimError(f"{arguments.chains} lists {len(chains)} chains, not 8")
        print(f"reading {arguments.netlist}", flush=True)
        netlist = Netlist(arguments.netlist)
        chained = sum(len(chain["flops"]) for chain in chains)
        print(f"{len(netlist.instances)} cells, {chained} chained flops", flush=True)

        polarities = []
        outputs = []
        for chain in chains:
            inversions, missing = link_inversions(netlist, chain)
            if missing:
                raise GateSimError(f"chain {chain['chain']}: {len(missing)} flops missing from the netlist, "
                                   f"first {missing[0]}")
            running = []
            total = 0
            for links in inversions:
                total += links + 1
                running.append(total & 1)
            polarities.append(running)
            outputs.append(netlist.source(chain["scan_out"])[2] & 1)

        # Write the pattern, one bit a chain each cycle
        longest = max(len(chain["flops"]) for chain in chains)
        cycles = longest + len(HEAD) + RECORDED
        patterns = [HEAD + maximal_sequence(cycles - len(HEAD), 151 * index + 1) for index in range(8)]
        arguments.work.mkdir(parents=True, exist_ok=True)
        pattern_file = arguments.work / "pattern.txt"
        pattern_file.write_text("".join(
            "".join(str(patterns[chain][cycle]) for chain in reversed(range(8))) + "\n" for cycle in range(cycles)))

        # Write the task that records every flop in chain order
        names = [escape(name) for chain in chains for name in chain["flops"]]
        lines = ["task record_flops;", "  begin"]
        for start in range(0, len(names), GROUP):
            group = ", ".join(f"dut.{name}.QN" for name in names[start:start + GROUP])
            lines.append(f"    $fwrite(snapshots, \"%b\", {{{group}}});")
        lines += ["    $fwrite(snapshots, \"\\n\");", "  end", "endtask", ""]
        (arguments.work / "scan_flops.vh").write_text("\n".join(lines))

        # Compile and run
        samples_file = arguments.work / "samples.txt"
        snapshots_file = arguments.work / "snapshots.txt"
        for stale in (samples_file, snapshots_file):
            stale.unlink(missing_ok=True)
        models = cell_models(arguments.work.parent / "models")
        compiled = arguments.work / "scan.vvp"
        print(f"compiling with {len(models)} cell model files", flush=True)
        defines = [f"CYCLES={cycles}", f"RECORDED={RECORDED}", f'PATTERN="{pattern_file}"',
                   f'SAMPLES="{samples_file}"', f'SNAPSHOTS="{snapshots_file}"']
        seconds, _ = compile_bench(compiled, [ROOT / "tb" / "gate" / "sge_scan_tb.sv", arguments.netlist, *models],
                                   defines, [arguments.work])
        print(f"compiled in {seconds:.0f} s, shifting {cycles} cycles", flush=True)
        seconds, lines = run_bench(compiled, arguments.work / "scan.log", arguments.timeout)
        if not any(line.startswith("shift done") for line in lines):
            raise GateSimError("the simulation did not finish its shift")
        print(f"simulated in {seconds:.0f} s", flush=True)
        samples = samples_file.read_text().split()
        snapshots = snapshots_file.read_text().split()
        if len(samples) != cycles or len(snapshots) != RECORDED or any(len(line) != len(names) for line in snapshots):
            raise GateSimError(f"expected {cycles} samples and {RECORDED} snapshots of {len(names)} flops, "
                               f"read {len(samples)} and {len(snapshots)}")
    except (GateSimError, OSError, ValueError, KeyError) as error:
        report.item("scan shift simulation", False, str(error))
        print(f"check_scan_shift: {report.failures} failed")
        sys.exit(1)

    # Judge each chain's output and the flops' contents
    position = 0
    for index, chain in enumerate(chains):
        length = len(chain["flops"])
        pattern = patterns[index]
        stream = [line[7 - index] for line in samples]
        expected = polarities[index][-1] ^ outputs[index]
        delay, polarity = alignment(stream, pattern)
        if delay is None:
            detail = "the pattern never appears at scan_out"
        else:
            detail = f"pattern out after {delay} cycles, {'inverted' if polarity else 'true'}"
        report.item(f"chain {index} shift", delay == length and polarity == expected,
                    f"{length} flops on {chain['clock']}, expected {length} cycles, "
                    f"{'inverted' if expected else 'true'}; {detail}")

        wrong = []
        for snapshot, line in enumerate(snapshots):
            edge = cycles - RECORDED + snapshot
            for place, name in enumerate(chain["flops"]):
                value = pattern[edge - place] ^ polarities[index][place]
                if line[position + place] != str(value):
                    wrong.append(name)
        wrong = list(dict.fromkeys(wrong))
        report.item(f"chain {index} order", not wrong,
                    f"{length - len(wrong)} of {length} flops hold their place's bit in {RECORDED} snapshots"
                    + (f", wrong {wrong[:4]}" if wrong else ""))
        position += length

    print(f"check_scan_shift: {report.failures} failed")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    start = time.monotonic()
    try:
        main()
    finally:
        print(f"check_scan_shift: {time.monotonic() - start:.0f} s", flush=True)
