"""Gate-level simulation in Icarus"""

import os
import pathlib
import re
import shutil
import subprocess
import threading
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
MACRO_MODELS = sorted((ROOT / "macros").glob("*.sv"))
FLAVOURS = ("L", "R", "SL")
SEQUENTIAL_OUTPUT_NS = 0.01
BUFFERS = re.compile(r"^(BUF|HB|CKBUF)")
INVERTERS = re.compile(r"^(INV|CKINV)")


class GateSimError(Exception):
    pass


def stdcell_folder():
    flow_home = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    return flow_home / "platforms" / "asap7" / "verilog" / "stdcell"


# Copy the platform's cell models for every threshold voltage
def cell_models(folder):
    """The platform's models exist for RVT only, so each file is copied once a
    flavour with its module names renamed. Every flop and latch output gets
    10 ps, so that no result depends on the order in which Icarus evaluates a
    zero-delay clock tree and the scan links behind it."""
    sources = sorted(stdcell_folder().glob("asap7sc7p5t_*.v"))
    if not sources:
        raise GateSimError(f"no ASAP7 cell models in {stdcell_folder()}")
    folder.mkdir(parents=True, exist_ok=True)
    files = []
    for source in sources:
        text = source.read_text()
        if "_SEQ_" in source.name:
            text, count = re.subn(r"^(\s*buf) (\(QN?, int_fwire_IQN?\);)",
                                  rf"\1 #({SEQUENTIAL_OUTPUT_NS}) \2", text, flags=re.M)
            if count == 0:
                raise GateSimError(f"{source.name}: no flop output found to delay")
        for flavour in FLAVOURS:
            target = folder / f"{source.stem}_{flavour}.v"
            content = re.sub(r"^(module \w+_ASAP7_75t_)R\b", rf"\g<1>{flavour}", text, flags=re.M)
            if not target.exists() or target.read_text() != content:
                partial = target.with_suffix(f".{os.getpid()}")
                partial.write_text(content)
                os.replace(partial, target)
            files.append(target)
    return files


# Compile a testbench with the netlist, the cells and the memories
def compile_bench(output, sources, defines=(), includes=()):
    iverilog = shutil.which("iverilog")
    if iverilog is None:
        raise GateSimError("iverilog is not on the PATH")
    command = [iverilog, "-g2012", "-o", str(output), "-s", "sge_gate_tb"]
    command += [f"-D{define}" for define in defines]
    command += [f"-I{folder}" for folder in includes]
    command += [str(source) for source in sources] + [str(model) for model in MACRO_MODELS]
    start = time.monotonic()
    result = subprocess.run(command, capture_output=True, text=True)
    messages = [line for line in (result.stdout + result.stderr).splitlines()
                if "sorry: ifnone with an edge-sensitive path" not in line]
    if result.returncode != 0 or not output.exists():
        raise GateSimError("iverilog failed:\n" + "\n".join(messages[-20:]))
    return time.monotonic() - start, messages


# Run a compiled bench, echoing its progress
def run_bench(compiled, log, timeout, arguments=()):
    vvp = shutil.which("vvp")
    if vvp is None:
        raise GateSimError("vvp is not on the PATH")
    start = time.monotonic()
    lines = []
    process = subprocess.Popen([vvp, "-n", str(compiled), *arguments], stdout=subprocess.PIPE,
                               stderr=subprocess.STDOUT, text=True)
    watchdog = threading.Timer(timeout, process.kill)
    watchdog.start()
    try:
        with open(log, "w") as handle:
            for line in process.stdout:
                handle.write(line)
                lines.append(line.rstrip("\n"))
                if line.startswith("progress"):
                    print(f"  {line.rstrip()}", flush=True)
        process.wait()
    finally:
        watchdog.cancel()
    elapsed = time.monotonic() - start
    if elapsed >= timeout:
        raise GateSimError(f"simulation stopped at its time-out of {timeout} s")
    if process.returncode != 0:
        raise GateSimError(f"vvp exited with {process.returncode}, see {log}")
    return elapsed, lines


def escape(name):
    """A Verilog identifier for an instance or net name as the database stores it."""
    plain = name.replace("\\", "")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain):
        return plain
    return f"\\{plain} "


class Instance:
    def __init__(self, master, name, pins, start, end):
        self.master = master
        self.name = name
        self.pins = pins
        self.start = start
        self.end = end


class Netlist:
    """The cell instances of a flat netlist written by OpenROAD."""

    STATEMENT = re.compile(r"^ (\w+) (\\\S+ |\w+) ?\((.*?)\);", re.M | re.S)
    PIN = re.compile(r"\.(\w+)\(((?:\\\S+ )|[^()]*?)\)")

    def __init__(self, path):
        self.path = pathlib.Path(path)
        self.text = self.path.read_text()
        self.instances = {}
        self.drivers = {}
        for match in self.STATEMENT.finditer(self.text):
            master, name, body = match.groups()
            if master in ("module", "input", "output", "wire", "inout"):
                continue
            pins = {pin: net.strip() for pin, net in self.PIN.findall(body)}
            instance = Instance(master, name.strip().lstrip("\\"), pins, match.start(), match.end())
            self.instances[instance.name] = instance
            for pin in ("Y", "QN", "Q", "GCLK"):
                if pin in pins:
                    self.drivers[pins[pin]] = (instance, pin)
        if not self.instances:
            raise GateSimError(f"{self.path}: no cell instances found")

    def source(self, net):
        """The flop or port behind a net, through buffers and inverters, with
        the number of inverters passed."""
        inversions = 0
        for _ in range(256):
            found = self.drivers.get(net)
            if found is None:
                return None, net, inversions
            instance, pin = found
            if BUFFERS.match(instance.master):
                net = instance.pins["A"]
            elif INVERTERS.match(instance.master):
                net = instance.pins["A"]
                inversions += 1
            else:
                return instance, pin, inversions
        raise GateSimError(f"{net}: buffer chain without an end")
