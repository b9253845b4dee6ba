"""Icarus runs of the chip netlist on the kit's cell, pad and SRAM models."""

import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
if "PDK_ROOT" not in os.environ:
    raise SystemExit("PDK_ROOT is not set")
KIT = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
CELLS = KIT / "sg13g2_stdcell" / "verilog"
PADS = KIT / "sg13g2_io" / "verilog" / "sg13g2_io.v"
SRAMS = KIT / "sg13g2_sram" / "verilog"
SRAM_MACROS = ["RM_IHPSG13_1P_1024x32_c2_bm_bist", "RM_IHPSG13_1P_1024x64_c2_bm_bist"]

# FUNCTIONAL selects the SRAM models' plain behaviour. Without it their nets
# come from the timing checks' delayed signals, which Icarus only aliases.
DEFINES = ["FUNCTIONAL"]

# Level under test, from the make variable LEVEL; the benches take the chip's
# module name and ID from tests/chip.vh
LEVEL = os.environ.get("LEVEL", "das_demod")
if LEVEL == "das_demod_f3":
    DEFINES.append("DAS_DEMOD_F3")
elif LEVEL != "das_demod":
    raise SystemExit(f"unknown level {LEVEL}")
BENCH_INCLUDE = PROJECT / "tests"

# Clock-to-Q of every flop, in ns. The kit's cells have no delay, so a flop
# behind more clock buffers than its neighbour would see the neighbour's new Q.
Q_DELAY_NS = 0.1


def say(message):
    print(message, flush=True)


def cell_models(work):
    """Write the kit's cell models with a clock-to-Q delay and return the cell files."""
    source = (CELLS / "sg13g2_stdcell.v").read_text()
    delayed, count = re.subn(r"^(\s*ihp_dff\w*) \(", rf"\1 #({Q_DELAY_NS}) (", source, flags=re.M)
    if count == 0:
        raise SystemExit("no flop primitive found in the kit's cell models")
    target = Path(work) / "sg13g2_stdcell_qdelay.v"
    target.parent.mkdir(parents=True, exist_ok=True)
    if not target.exists() or target.read_text() != delayed:
        target.write_text(delayed)
    return [target, CELLS / "sg13g2_udp.v", PADS]


def sram_models(work, replacements=()):
    """Return the SRAM models: the kit's, with any macro replaced by a model file of the same module."""
    replaced = {}
    for path in replacements:
        text = Path(path).read_text()
        for name in re.findall(r"^\s*module\s+(\w+)", text, flags=re.M):
            replaced[name] = Path(path)
    files = []
    for macro in SRAM_MACROS:
        files.append(replaced.get(macro, SRAMS / f"{macro}.v"))

    # Give the read data the flops' clock-to-Q delay, for the same reason
    source = (SRAMS / "RM_IHPSG13_1P_core_behavioral_bm_bist.v").read_text()
    delayed, count = re.subn(r"assign\s+A_DOUT\s*=\s*dr_r\s*;", f"assign #({Q_DELAY_NS}) A_DOUT = dr_r;", source)
    if count != 1:
        raise SystemExit("no read data assignment found in the kit's SRAM model")
    target = Path(work) / "RM_IHPSG13_1P_core_behavioral_bm_bist_qdelay.v"
    if not target.exists() or target.read_text() != delayed:
        target.write_text(delayed)
    files.append(target)
    return files


def read_chains(path):
    """Return the chains of a chain file as (scan_in, scan_out, listed length, flop names)."""
    chains = []
    for line in Path(path).read_text().splitlines():
        if line.startswith("chain "):
            fields = line.split()
            chains.append({"scan_in": fields[3], "scan_out": fields[5], "length": int(fields[7]), "flops": []})
        elif line.strip():
            if not chains:
                raise SystemExit(f"{path}: flop listed before any chain header")
            chains[-1]["flops"].append(line.strip().replace("\\", ""))
    return chains


def compile_bench(name, top, sources, work, include_dirs=()):
    """Compile a bench and the netlist with iverilog, returning the vvp file."""
    work = Path(work)
    work.mkdir(parents=True, exist_ok=True)
    output = work / f"{name}.vvp"
    command = ["iverilog", "-g2012", "-o", str(output), "-s", top]
    command += [f"-D{define}" for define in DEFINES]
    command += [f"-I{directory}" for directory in [BENCH_INCLUDE, *include_dirs]]
    command += [str(source) for source in sources]
    say(f"Compiling {name} ({len(sources)} files)")
    start = time.time()
    result = subprocess.run(command, capture_output=True, text=True)
    log = work / f"{name}_compile.log"
    log.write_text(" ".join(command) + "\n" + result.stdout + result.stderr)

    # The kit's cells use ifnone on edge paths, which Icarus reports and skips
    messages = [line for line in (result.stdout + result.stderr).splitlines()
                if "ifnone with an edge-sensitive path" not in line and line.strip()]
    for line in messages[:20]:
        say(f"  {line}")
    if result.returncode != 0:
        raise SystemExit(f"iverilog failed on {name}, see {log}")
    say(f"Compiled in {time.time() - start:.0f} s")
    return output


def run_bench(vvp, plusargs, log, result_prefix):
    """Run a compiled bench, echoing its output, and return (passed, lines, seconds)."""
    command = ["vvp", "-n", str(vvp)] + list(plusargs)

    # Line-buffer vvp so that progress shows while it runs
    if shutil.which("stdbuf"):
        command = ["stdbuf", "-oL"] + command
    start = time.time()
    lines = []
    with open(log, "w") as out:
        out.write(" ".join(command) + "\n")
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            out.write(line)
            line = line.rstrip("\n")
            lines.append(line)
            if not line.startswith("VCD") and "$finish called" not in line:
                say(f"  | {line}")
        process.wait()
    seconds = time.time() - start
    passed = process.returncode == 0 and any(line.startswith(f"{result_prefix} PASS") for line in lines) \
        and not any(line.startswith(f"{result_prefix} FAIL") for line in lines)
    return passed, lines, seconds


def finish(name, passed, detail=""):
    """Print the closing line and exit with the result."""
    say(f"{name} {'PASS' if passed else 'FAIL'}{': ' + detail if detail else ''}")
    sys.exit(0 if passed else 1)
