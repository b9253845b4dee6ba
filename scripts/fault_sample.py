#!/usr/bin/env python3
"""Sampled stuck-at faults of the grade, simulated in Icarus."""

import argparse
import math
import random
import re
import subprocess
import time
import traceback
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import netlist_sim as sim
import patterns_check as patterns

say = sim.say

FAULT_LINE = re.compile(r'(\S+) (\S+) (\w+) ([01]) "([^"]*)" (rep|eq) (-?\d+) (.+)')
CLASSES = ("DT", "DT-chain", "PT", "AU", "TI", "UU", "RE", "ND")
CONFIDENCE = 0.95
WIRE = "sample_fault_{}"


class SampleError(Exception):
    pass


# Fault list

def read_faults(path):
    """Return the faults of a grade's fault list, by class."""
    path = Path(path)
    if not path.is_file():
        raise SampleError(f"no fault list {path}")
    by_class = {name: [] for name in CLASSES}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("#") or not line.strip():
            continue
        match = FAULT_LINE.fullmatch(line)
        if not match or match.group(1) not in by_class:
            raise SampleError(f"{path}:{number}: unreadable fault line '{line[:120]}'")
        kind, cell, pin, stuck, unit, role, pattern, cause = match.groups()
        by_class[kind].append({"class": kind, "cell": cell, "pin": pin, "stuck": int(stuck), "unit": unit,
                               "role": role, "pattern": int(pattern), "cause": cause, "line": number})
    if not any(by_class.values()):
        raise SampleError(f"{path} holds no faults")
    return by_class


def draw(by_class, args):
    """Draw the seeded sample: DT, DT-chain, then ND ahead of AU."""
    generator = random.Random(args.seed)
    notes = []

    def take(kind, count):
        pool = by_class[kind]
        if count > len(pool):
            notes.append(f"{kind}: {count} asked, the list holds {len(pool)}, all taken")
        return generator.sample(pool, min(count, len(pool)))

    sample = {"DT": take("DT", args.dt), "DT-chain": take("DT-chain", args.chain)}
    not_decided = take("ND", args.nd)
    short = args.nd - len(not_decided)
    sample["AU/ND"] = not_decided + take("AU", args.au + short)
    return sample, notes


# Netlist copy with a forcible wire on every sampled pin

def split_pins(text, faults):
    """Put a wire of its own on each fault's pin, so that forcing it touches only that pin.

    An input pin reads its new wire, which an assignment drives from the old
    connection, so forcing the wire is a branch fault. An output pin drives
    its new wire, which drives the old net, so forcing it is the stem fault."""
    if WIRE.format("") in text:
        raise SampleError(f"the netlist already holds a name starting {WIRE.format('')}")
    blocks = patterns.netlist_blocks(text)
    directions = patterns.model_directions([sim.CELLS / "sg13g2_stdcell.v"])
    edits = {}
    assigns = []
    for index, fault in enumerate(faults):
        block = blocks.get(fault["cell"])
        if block is None:
            raise SampleError(f"fault {fault['cell']}/{fault['pin']} names no instance of the netlist")
        wire = WIRE.format(index)
        pins = directions.get(block["cell"], {})
        if fault["pin"] not in pins:
            raise SampleError(f"{block['cell']} {fault['cell']} has no pin {fault['pin']} in the kit's models")
        if (fault["cell"], fault["pin"]) in edits:
            fault["wire"] = edits[(fault["cell"], fault["pin"])]
            continue
        connection = block["pins"].get(fault["pin"], "")
        end = " " if connection.startswith("\\") else ""
        if connection and pins[fault["pin"]] == "input":
            assigns.append(f" assign {wire} = {connection}{end};")
        elif connection:
            assigns.append(f" assign {connection}{end} = {wire};")
        edits[(fault["cell"], fault["pin"])] = wire
        fault["wire"] = wire

    # Rewrite the connection lists from the back, so that earlier spans hold
    by_instance = {}
    for (name, pin), wire in edits.items():
        by_instance.setdefault(name, {})[pin] = wire
    for name in sorted(by_instance, key=lambda name: blocks[name]["span"][0], reverse=True):
        start, end = blocks[name]["span"]
        pins = dict(blocks[name]["pins"])
        pins.update(by_instance[name])
        body = ",\n    ".join(f".{pin}({connection}{' ' if connection.startswith(chr(92)) else ''})"
                               for pin, connection in pins.items())
        text = text[:start] + body + text[end:]

    # Declare the wires ahead of the netlist's own
    first = text.index("\n wire ")
    last = text.rindex("endmodule")
    declarations = "".join(f"\n wire {wire};" for wire in sorted(set(edits.values())))
    return text[:first] + declarations + text[first:last] + "\n".join(assigns) + "\n" + text[last:]


def unknown_srams(work):
    """Write the SRAM macros as black boxes whose read data is always unknown, as the grade takes them.

    The parallel runs clock the macros once for each load instead of once
    for each shift cycle, and nothing keeps the macros from writing while
    the chains shift, so the read data of the kit's models is not what a
    tester would see."""
    paths = []
    for macro in sim.SRAM_MACROS:
        text = (sim.SRAMS / f"{macro}.v").read_text()
        start = text.index(f"module {macro}")
        ports = text[start:text.index("`ifdef FUNCTIONAL", start)]
        width = re.search(r"output\s+\[(\d+):0\]\s+A_DOUT", ports)
        if not width:
            raise SampleError(f"no A_DOUT output found in the kit's model of {macro}")
        paths.append(Path(work) / f"{macro}_unknown.v")
        paths[-1].write_text(f"{ports}\n    assign A_DOUT = {{{int(width.group(1)) + 1}{{1'bx}}}};\n\nendmodule\n")
    return paths


def select_module(faults):
    """A second top module that forces the fault named by +fault= from time 0."""
    lines = ["module fault_select;", "    integer fault;", "    initial begin",
             "        if (!$value$plusargs(\"fault=%d\", fault)) begin",
             "            $display(\"FAULT SELECT none\");",
             "        end else begin",
             "            case (fault)"]
    for index, fault in enumerate(faults):
        lines.append(f"                {index}: force atpg_tb.dut.{fault['wire']} = 1'b{fault['stuck']};")
    lines += ["                default: fault = -1;",
              "            endcase",
              "            if (fault < 0) $display(\"FAULT SELECT unknown\");",
              "            else $display(\"FAULT SELECT %0d\", fault);",
              "        end",
              "    end",
              "endmodule", ""]
    return "\n".join(lines)


# Runs

def run_record(cycles, states, plusargs, loads):
    """Return a run with the strobe of every cycle and the unload of every compare cycle."""
    strobes, unloads = [], {}
    records = iter(states)
    for number, line in enumerate(cycles.lines, 1):
        fields = line.split(" ")
        strobes.append(fields[3])
        if int(fields[1]) & patterns.FORCE_LOAD:
            next(records)
        if int(fields[1]) & patterns.COMPARE_FLOPS:
            unloads[number] = next(records)
    return {"plusargs": plusargs, "cycles": len(cycles.lines), "loads": loads, "notes": cycles.notes,
            "strobes": strobes, "unloads": unloads}


def write_run(work, name, header, pattern_list):
    """Write the cycle and state files of a parallel run."""
    cycles, states = patterns.parallel_cycles(header, pattern_list)
    cycles.write(work / f"{name}_cycles.txt")
    (work / f"{name}_states.txt").write_text("\n".join(states) + "\n")
    plusargs = [f"+cycles={work / f'{name}_cycles.txt'}", f"+states={work / f'{name}_states.txt'}"]
    return run_record(cycles, states, plusargs, len(pattern_list))


def write_chain_run(work, header, flush):
    cycles = patterns.serial_cycles(header, flush, [])
    cycles.write(work / "chain_cycles.txt")
    return run_record(cycles, [], [f"+cycles={work / 'chain_cycles.txt'}"], 0)


def compare_dump(path, run, flops):
    """Count the values of a bench dump that oppose a known expected value, and those unknown.

    The bench counts an x against a known value as a mismatch. The grade
    counts it as possibly detected, not detected, so the two are told apart
    here from the outputs and flop states that the bench wrote."""
    opposed = unknown = 0
    first = None
    seen = {"o": 0, "s": 0}
    for line in Path(path).read_text().splitlines():
        fields = line.split(" ")
        if len(fields) != 3 or fields[0] not in seen or not fields[1].isdigit():
            raise SampleError(f"unreadable dump line in {path}: '{line[:80]}'")
        kind, cycle, bits = fields[0], int(fields[1]), fields[2]
        expected = run["strobes"][cycle - 1] if kind == "o" else run["unloads"].get(cycle)
        if expected is None or len(bits) != len(expected):
            raise SampleError(f"dump line of cycle {cycle} in {path} does not fit the run")
        seen[kind] += 1
        for position, (got, want) in enumerate(zip(bits, expected)):
            if want == "x" or got == want:
                continue
            if got in "01":
                opposed += 1
                if first is None:
                    where = patterns.BENCH_OUTPUTS[position] if kind == "o" else \
                        "chain {} position {} {}".format(*flops[len(flops) - 1 - position])
                    first = f"{run['notes'][cycle - 1]}: {where} is {got}, expected {want}"
            else:
                unknown += 1
    if seen["o"] != run["cycles"] or seen["s"] != len(run["unloads"]):
        raise SampleError(f"{path} holds {seen['o']} output and {seen['s']} flop records, the run has "
                          f"{run['cycles']} and {len(run['unloads'])}")
    return opposed, unknown, first


def simulate(vvp, job, timeout, flops):
    """Run one job of the bench and return what it showed."""
    run = job["run"]
    dump = Path(job["log"]).with_suffix(".dump")
    command = ["vvp", "-n", str(vvp)] + run["plusargs"] + [f"+dump={dump}"]
    if job["index"] is not None:
        command.append(f"+fault={job['index']}")
    start = time.time()
    code = None
    with open(job["log"], "w") as out:
        out.write(" ".join(command) + "\n")
        out.flush()
        try:
            code = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            pass
    lines = Path(job["log"]).read_text(errors="replace").splitlines()
    outcome = {"seconds": time.time() - start, "problem": None, "mismatches": 0, "load_errors": 0, "first": "-",
               "opposed": 0, "unknown": 0}
    result = patterns.bench_result(lines)
    selected = "none" if job["index"] is None else str(job["index"])
    if code is None:
        outcome["problem"] = f"stopped after {timeout} s"
    elif result is None:
        outcome["problem"] = f"no result line (exit {code})"
    elif code != 0 or result["errors"]:
        outcome["problem"] = f"bench error (exit {code})"
    elif f"FAULT SELECT {selected}" not in lines:
        outcome["problem"] = f"fault {selected} not confirmed by the bench"
    elif result["cycles"] != run["cycles"] or result["loads"] != run["loads"]:
        outcome["problem"] = (f"ran {result['cycles']} of {run['cycles']} cycles and {result['loads']} of "
                              f"{run['loads']} loads")
    if result:
        outcome["mismatches"] = result["pin_mismatches"] + result["flop_mismatches"]
        outcome["load_errors"] = result["load_errors"]

    # Sort the mismatches into opposed and unknown values, and keep the dump only where there are some
    if outcome["mismatches"] and not outcome["problem"]:
        try:
            opposed, unknown, first = compare_dump(dump, run, flops)
        except (OSError, SampleError) as error:
            outcome["problem"] = str(error)
        else:
            outcome.update(opposed=opposed, unknown=unknown, first=first or "-")
            if opposed + unknown != outcome["mismatches"]:
                outcome["problem"] = (f"the dump holds {opposed + unknown} mismatches, the bench counted "
                                      f"{outcome['mismatches']}")
    elif dump.exists():
        dump.unlink()
    return outcome


def judge(job, outcome):
    """Return what Icarus showed for a job, and whether that agrees with the fault's class.

    Detected means a value opposite to a known expected one, as in the
    grade. An unknown value against a known one is possibly detected, which
    a DT or DT-chain fault must not rest on and an AU fault may show."""
    if outcome["problem"]:
        return "not simulated", False
    if outcome["opposed"]:
        shown = "detected"
    elif outcome["mismatches"]:
        shown = "possibly detected"
    else:
        shown = "not detected"
    kind = job["kind"]
    if kind == "good":
        return shown, shown == "not detected" and not outcome["load_errors"]
    if kind in ("DT", "DT-chain"):
        return shown, shown == "detected"
    if kind == "AU":
        return shown, shown != "detected" and not outcome["load_errors"]
    return shown, True


def upper_bound(failures, trials, confidence=CONFIDENCE):
    """One-sided upper confidence bound of a binomial rate (Clopper-Pearson)."""
    if trials == 0:
        return 1.0
    if failures == 0:
        return 1 - (1 - confidence) ** (1 / trials)
    low, high = failures / trials, 1.0
    for _ in range(60):
        middle = (low + high) / 2
        tail = sum(math.comb(trials, k) * middle ** k * (1 - middle) ** (trials - k) for k in range(failures + 1))
        low, high = (middle, high) if tail > 1 - confidence else (low, middle)
    return high


# Main

def run_sample(args):
    start = time.time()
    work = Path(args.work)
    (work / "logs").mkdir(parents=True, exist_ok=True)
    (work / "runs").mkdir(exist_ok=True)

    # Read the fault list and draw the sample
    say(f"Reading {args.faults}")
    by_class = read_faults(args.faults)
    say("Fault list: " + ", ".join(f"{kind} {len(faults):,}" for kind, faults in by_class.items()))
    sample, notes = draw(by_class, args)
    for note in notes:
        say(f"  {note}")
    nd_count = sum(fault["class"] == "ND" for fault in sample["AU/ND"])
    say(f"Sample of seed {args.seed}: {len(sample['DT'])} DT, {len(sample['DT-chain'])} DT-chain, "
        f"{nd_count} ND and {len(sample['AU/ND']) - nd_count} AU")
    for group, asked in (("DT", args.dt), ("DT-chain", args.chain), ("AU/ND", args.au + args.nd)):
        if asked and not sample[group]:
            raise SampleError(f"no {group} fault to sample in {args.faults}")

    # Read the patterns and the netlist, and give each sampled pin its wire
    header, flush, pattern_list, netlist = patterns.load_inputs(args, args.netlist)
    for index, pattern in enumerate(pattern_list):
        if pattern["number"] != index:
            raise SampleError(f"pattern {pattern['number']} is at index {index}: the grade's pattern numbers "
                              f"count from 0 in file order")
    for fault in sample["DT"]:
        if not 0 <= fault["pattern"] < len(pattern_list):
            raise SampleError(f"DT fault {fault['cell']}/{fault['pin']} names pattern {fault['pattern']}, "
                              f"the file holds 0 to {len(pattern_list) - 1}")
    faults = sample["DT"] + sample["DT-chain"] + sample["AU/ND"]
    text = split_pins(netlist["text"], faults)
    netlist_file = work / "netlist_faults.v"
    netlist_file.write_text(text)
    say(f"Netlist copy with {len({fault['wire'] for fault in faults})} pins on wires of their own")

    # Compile the bench once for every run
    (work / "fault_select.v").write_text(select_module(faults))
    (work / "stub_models.v").write_text(patterns.STUB_MODELS)
    flops = patterns.flop_tasks(header, work / "atpg_flops.vh")
    sources = [sim.PROJECT / "tests" / "atpg_tb.v", netlist_file, work / "stub_models.v", work / "fault_select.v"]
    sources += sim.cell_models(work) + sim.sram_models(work, unknown_srams(work) if args.sram == "unknown" else [])
    flags = ["-DATPG_PARALLEL", f"-DATPG_FLOPS={flops}", "-s", "fault_select"]
    vvp = patterns.compile_bench("fault_sample", sources, work, flags)

    # Write the cycle files: patterns for AU and ND, the chain test, each DT pattern alone
    runs = work / "runs"
    subset = pattern_list[:args.au_nd_patterns] if args.au_nd_patterns else pattern_list
    wide = write_run(runs, "au_nd", header, subset) if sample["AU/ND"] else None
    chain = write_chain_run(runs, header, flush) if sample["DT-chain"] else None
    used = sorted({fault["pattern"] for fault in sample["DT"]})
    alone = {number: write_run(runs, f"pattern_{number}", header, [pattern_list[number]]) for number in used}
    say(f"Runs: {len(subset)} of {len(pattern_list)} patterns for AU and ND, the chain test of "
        f"{flush['cycles'] + 1} cycles, {len(used)} patterns for the DT sample")

    # List the jobs, longest first, with the good machine on every run that a fault uses
    jobs = [{"kind": "good", "name": f"good machine, pattern {number} alone", "index": None, "run": alone[number]}
            for number in used]
    for group, run, what in (("AU/ND", wide, f"the {len(subset)} AU and ND patterns"),
                             ("DT-chain", chain, "the chain test")):
        if sample[group]:
            jobs.append({"kind": "good", "name": f"good machine, {what}", "index": None, "run": run})
    for index, fault in enumerate(faults):
        if fault["class"] == "DT":
            run = alone[fault["pattern"]]
        else:
            run = chain if fault["class"] == "DT-chain" else wide
        jobs.append({"kind": fault["class"], "index": index, "fault": fault, "run": run,
                     "name": f"{fault['class']} {fault['cell']}/{fault['pin']} stuck at {fault['stuck']}"})
    jobs.sort(key=lambda job: -job["run"]["cycles"])
    for number, job in enumerate(jobs):
        job["log"] = work / "logs" / f"job_{number}.log"

    # Simulate the jobs, at most --jobs of them side by side
    say(f"Simulating {len(jobs)} jobs, {args.jobs} at a time")
    done = [0]

    flop_names = [(chain, place + 1, cell[0]) for chain, entry in enumerate(header["chains"])
                  for place, cell in enumerate(entry["cells"])]

    def work_on(job):
        outcome = simulate(vvp, job, args.timeout, flop_names)
        job.update(outcome)
        job["shown"], job["agrees"] = judge(job, outcome)
        done[0] += 1
        pattern = f", pattern {job['fault']['pattern']}" if job["kind"] == "DT" else ""
        say(f"  [{done[0]}/{len(jobs)}] {job['name']}{pattern}: {job['shown']}, "
            f"{'agrees' if job['agrees'] else 'DISAGREES'}, {job['opposed']} opposed and {job['unknown']} unknown"
            f"{', ' + str(job['load_errors']) + ' load errors' if job['load_errors'] else ''}"
            f"{', ' + job['problem'] if job['problem'] else ''} ({job['seconds']:.0f} s)")

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        list(pool.map(work_on, jobs))
    return report(args, work, jobs, by_class, notes, len(subset), len(pattern_list), start)


def report(args, work, jobs, by_class, notes, subset, total, start):
    counts = {}
    for job in jobs:
        row = counts.setdefault(job["kind"], {"agree": 0})
        row[job["shown"]] = row.get(job["shown"], 0) + 1
        row["agree"] += job["agrees"]
    bad = [job for job in jobs if not job["agrees"]]
    noted = [job for job in jobs if job["agrees"] and job["kind"] in ("AU", "ND") and job["shown"] != "not detected"]

    # Write one line a fault
    lines = ["# class cell pin stuck pattern shown agrees opposed unknown load_errors seconds first_opposed"]
    for job in sorted((job for job in jobs if job["index"] is not None), key=lambda job: job["index"]):
        fault = job["fault"]
        lines.append(f"{fault['class']} {fault['cell']} {fault['pin']} {fault['stuck']} {fault['pattern']} "
                     f"{job['shown'].replace(' ', '_')} {'yes' if job['agrees'] else 'no'} {job['opposed']} "
                     f"{job['unknown']} {job['load_errors']} {job['seconds']:.0f} {job['first']}")
    (work / "results.txt").write_text("\n".join(lines) + "\n")

    # Bound the DT count
    dt_jobs = [job for job in jobs if job["kind"] == "DT"]
    dt_failures = sum(not job["agrees"] for job in dt_jobs)
    bound = upper_bound(dt_failures, len(dt_jobs))
    dt_total = len(by_class["DT"])
    real = math.floor(dt_total * (1 - bound))

    # Write the summary
    elapsed = time.time() - start
    summary = [f"Fault sample of {args.faults}, seed {args.seed}",
               f"Netlist {args.netlist}", f"Patterns {args.patterns} ({total} patterns)",
               "SRAM read data: " + ("always unknown, as in the grade" if args.sram == "unknown" else
                                     "the kit's SRAM models"), ""]
    columns = ("detected", "possibly detected", "not detected", "not simulated")
    summary.append(f"{'class':10}{'sampled':>8}{'detected':>10}{'possibly':>10}{'not det.':>10}{'not run':>9}"
                   f"{'agree':>7}")
    for kind in ("DT", "DT-chain", "AU", "ND", "good"):
        row = counts.get(kind, {"agree": 0})
        summary.append(f"{kind:10}{sum(row.get(column, 0) for column in columns):>8}"
                       + "".join(f"{row.get(column, 0):>{width}}" for column, width in zip(columns, (10, 10, 10, 9)))
                       + f"{row['agree']:>7}")
    summary.append("")
    summary.append(f"DT faults were run on their detecting pattern alone, DT-chain faults on the chain test, "
                   f"AU and ND faults on {subset} of {total} patterns, and the good machine on each of these runs.")
    summary.append("Detected means an output or flop opposite to a known expected value, possibly detected an "
                   "unknown value against a known one.")
    summary.append(f"DT: {len(dt_jobs) - dt_failures} of {len(dt_jobs)} agree. One-sided {CONFIDENCE:.0%} upper "
                   f"bound on the disagreement rate: {100 * bound:.2f}%, so at least {real:,} of the "
                   f"{dt_total:,} DT faults are detected at {CONFIDENCE:.0%} confidence.")
    nd_row = counts.get("ND", {})
    summary.append(f"ND faults detected by the patterns in Icarus: {nd_row.get('detected', 0)} of "
                   f"{sum(nd_row.get(column, 0) for column in columns)}, possibly detected: "
                   f"{nd_row.get('possibly detected', 0)}.")
    for note in notes:
        summary.append(f"Sample note: {note}.")
    summary.append("")
    def describe(job):
        pattern = f" pattern {job['fault']['pattern']}" if job["kind"] == "DT" else ""
        if job["kind"] in ("AU", "ND"):
            pattern = f" ({job['fault']['cause']})"
        return (f"  {job['name']}{pattern}: {job['shown']}, {job['opposed']} opposed and {job['unknown']} unknown "
                f"values, {job['load_errors']} load errors, first opposed {job['first']}"
                f"{', ' + job['problem'] if job['problem'] else ''}, log {job['log']}")

    summary.append("Disagreements and faults not simulated:" if bad else "No disagreement, every job simulated.")
    summary += [describe(job) for job in bad]
    if noted:
        summary.append("AU and ND faults that agree but that Icarus detected or possibly detected:")
        summary += [describe(job) for job in noted]
    summary.append("")
    summary.append(f"{len(jobs)} simulations, {args.jobs} side by side, {elapsed / 60:.1f} min")
    (work / "summary.txt").write_text("\n".join(summary) + "\n")
    say("")
    for line in summary:
        say(line)

    def agreed(kind):
        row = counts.get(kind, {"agree": 0})
        return f"{row['agree']}/{sum(row.get(column, 0) for column in columns)}"

    detail = (f"DT {agreed('DT')}, DT-chain {agreed('DT-chain')}, AU {agreed('AU')} agree, ND "
              f"{nd_row.get('detected', 0)}/{sum(nd_row.get(column, 0) for column in columns)} detected, "
              f"{len(bad)} disagreements or failed runs, summary in {work / 'summary.txt'}")
    return not bad, detail


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="netlist the patterns were made on")
    parser.add_argument("--patterns", required=True, help="pattern file that was graded")
    parser.add_argument("--faults", required=True, help="fault list of the grade")
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--dt", type=int, default=200, help="DT faults to sample")
    parser.add_argument("--chain", type=int, default=100, help="DT-chain faults to sample")
    parser.add_argument("--nd", type=int, default=25, help="ND faults to sample, ahead of AU")
    parser.add_argument("--au", type=int, default=25, help="AU faults to sample, plus any ND shortfall")
    parser.add_argument("--au-nd-patterns", type=int, default=0, help="first patterns for AU and ND, 0 for all")
    parser.add_argument("--sram", choices=["unknown", "kit"], default="unknown",
                        help="SRAM read data always unknown, as in the grade, or the kit's models")
    parser.add_argument("--jobs", type=int, default=4, choices=range(1, 5), help="simulations side by side")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds a simulation may take")
    args = parser.parse_args()
    try:
        passed, detail = run_sample(args)
    except (SampleError, patterns.PatternError) as error:
        passed, detail = False, str(error)
    except Exception as error:
        traceback.print_exc()
        passed, detail = False, f"the check stopped: {error!r}"
    sim.finish("FAULT SAMPLE", passed, detail)


if __name__ == "__main__":
    main()
