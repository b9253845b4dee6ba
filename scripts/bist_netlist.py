#!/usr/bin/env python3
"""Memory BIST on the chip netlist, with the kit's SRAM models and with a faulty one."""

import argparse
import concurrent.futures
import time
from pathlib import Path

import netlist_sim as sim

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("netlist", help="chip netlist (das_demod)")
parser.add_argument("--faulty-model", default=str(sim.PROJECT / "tests" / "cases" / "RM_IHPSG13_1P_1024x64_c2_bm_bist_stuck.v"),
                    help="SRAM model with a fault, replacing the kit's model of the same macro")
parser.add_argument("--faulty-bits", default="300",
                    help="BIST_FAIL expected with the faulty model, in hex (phase macros: bits 2F and 2F + 1)")
parser.add_argument("--busy-cycles", type=int, default=0,
                    help="expected busy cycles in place of the bench's own figure")
parser.add_argument("--work", default="build/checks/bist", help="scratch folder")
args = parser.parse_args()
start = time.time()
work = Path(args.work)
work.mkdir(parents=True, exist_ok=True)

# Compile the bench once with the kit's SRAM models and once with the faulty model
bench = sim.PROJECT / "tests" / "bist_tb.v"
cells = sim.cell_models(work)
runs = {
    "good": (sim.sram_models(work), "0"),
    "faulty": (sim.sram_models(work, [args.faulty_model]), args.faulty_bits),
}
binaries = {}
for name, (srams, expected) in runs.items():
    sim.say(f"{name} run: {', '.join(Path(path).name for path in srams[:-1])}, expecting BIST_FAIL {expected}")
    sources = [bench, Path(args.netlist)] + cells + srams
    binaries[name] = sim.compile_bench(f"bist_{name}", "bist_tb", sources, work)

# Run both at once, one thread each
with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
    busy = [f"+busy_cycles={args.busy_cycles}"] if args.busy_cycles else []
    futures = {name: pool.submit(sim.run_bench, binaries[name], [f"+expect_fail={runs[name][1]}"] + busy,
                                 work / f"bist_{name}.log", "BIST RESULT")
               for name in runs}
    results = {name: future.result() for name, future in futures.items()}

# Report both runs
passed = True
for name, (run_passed, lines, seconds) in results.items():
    summary = [line for line in lines if line.startswith("STATUS") or line.startswith("BIST busy")]
    sim.say(f"{name} run: {'as expected' if run_passed else 'NOT as expected'} in {seconds:.0f} s; "
            + "; ".join(summary))
    passed = passed and run_passed
sim.say(f"{time.time() - start:.0f} s in all")
sim.finish("BIST NETLIST", passed,
           "kit models pass, faulty model fails with the expected BIST_FAIL bits" if passed else
           "see " + ", ".join(str(work / f"bist_{name}.log") for name in runs))
