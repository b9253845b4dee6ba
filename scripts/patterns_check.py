#!/usr/bin/env python3
"""Scan pattern simulations on the chip netlist: parallel load, serial with SDF, planted faults."""

import argparse
import bisect
import gzip
import hashlib
import re
import shutil
import subprocess
import sys
import time
import traceback
from pathlib import Path

import netlist_sim as sim

FORMAT_LINE = "format das_demod-scan-patterns 1"

# Pins of the bench in the order of its cycle file, first character first
BENCH_INPUTS = ["adc_clk"] + [f"adc_data[{bit}]" for bit in range(13, -1, -1)] + \
    ["pulse_start", "rst_n", "scan_en", "spi_cs_n", "spi_mosi", "spi_sck", "test_mode"]
BENCH_OUTPUTS = ["out_clk", "out_frame", "out_valid", "spi_miso"] + [f"out_data[{bit}]" for bit in range(7, -1, -1)]

# Actions of a bench cycle
FORCE_LOAD = 1
COMPARE_FLOPS = 2

# Cells whose SDF entries the kit's models cannot take, and why
SDF_EXCEPTIONS = set(sim.SRAM_MACROS)
SDF_EXCEPTION_REASON = ("the kit's SRAM models have no specify block in their FUNCTIONAL form (the timed form "
                        "takes its nets from timing-check delayed signals, which Icarus only aliases), and "
                        "Icarus's SDF reader stops the whole file at their bus pins; the read data is given "
                        "the SDF's smallest A_CLK to A_DOUT delay instead")

# Cells without logic that the kit has no model for
STUB_MODELS = "module bondpad_70x70 (pad);\n    inout pad;\nendmodule\n"

REPORT_LIMIT = 20


class PatternError(Exception):
    pass


say = sim.say


# Pattern file

def open_text(path):
    path = Path(path)
    if not path.is_file():
        raise PatternError(f"no pattern file {path}")
    try:
        if path.suffix == ".gz":
            with gzip.open(path, "rt") as handle:
                return handle.read()
        return path.read_text()
    except (OSError, EOFError, UnicodeDecodeError) as error:
        raise PatternError(f"cannot read {path}: {error}")


def bit_string(text, length, where, allowed="01X"):
    if len(text) != length:
        raise PatternError(f"{where}: {len(text)} characters, expected {length}")
    bad = set(text) - set(allowed)
    if bad:
        raise PatternError(f"{where}: characters {''.join(sorted(bad))} outside {allowed}")
    return text


def read_patterns(path):
    """Read and check a pattern file, returning its header, flush and patterns."""
    text = open_text(path)
    records = []
    for number, line in enumerate(text.splitlines(), 1):
        if line.startswith("#") or not line.strip():
            continue
        if line != line.strip() or "  " in line:
            raise PatternError(f"line {number}: fields must be separated by single spaces")
        records.append((number, line.split(" ")))
    if not records:
        raise PatternError("the file holds no records")
    position = 0

    def take(keyword, count=None):
        nonlocal position
        if position >= len(records):
            raise PatternError(f"the file ends where '{keyword}' is expected")
        number, fields = records[position]
        if fields[0] != keyword:
            raise PatternError(f"line {number}: '{fields[0]}' where '{keyword}' is expected")
        if count is not None and len(fields) != count:
            raise PatternError(f"line {number}: '{keyword}' has {len(fields)} fields, expected {count}")
        position += 1
        return number, fields

    def peek():
        return records[position][1][0] if position < len(records) else None

    def take_chains(keywords, lengths):
        """Take one line of each keyword for each chain, in any order."""
        found = {keyword: [None] * len(lengths) for keyword in keywords}
        for _ in range(len(keywords) * len(lengths)):
            keyword = peek()
            if keyword not in keywords:
                take(" or ".join(keywords))
            number, fields = take(keyword, 3)
            chain = integer(fields[1], number, "chain")
            if chain >= len(lengths) or found[keyword][chain] is not None:
                raise PatternError(f"line {number}: {keyword} of chain {chain} is not expected here")
            found[keyword][chain] = bit_string(fields[2], lengths[chain], f"line {number}")
        return [found[keyword] for keyword in keywords]

    def integer(field, number, name):
        if not re.fullmatch(r"[0-9]+", field):
            raise PatternError(f"line {number}: {name} '{field}' is not a number")
        return int(field)

    # Header
    number, fields = take("format")
    if " ".join(fields) != FORMAT_LINE:
        raise PatternError(f"line {number}: '{' '.join(fields)}', expected '{FORMAT_LINE}'")
    number, fields = take("netlist_sha256", 2)
    if not re.fullmatch(r"[0-9a-f]{64}", fields[1]):
        raise PatternError(f"line {number}: netlist_sha256 is not 64 hex digits")
    header = {"sha256": fields[1], "constants": {}, "chains": []}
    for keyword in ("inputs", "outputs"):
        number, fields = take(keyword)
        count = integer(fields[1], number, f"{keyword} count") if len(fields) > 1 else -1
        if count != len(fields) - 2 or count == 0:
            raise PatternError(f"line {number}: {keyword} count does not match its pin list")
        if len(set(fields[2:])) != count:
            raise PatternError(f"line {number}: a pin is listed twice in {keyword}")
        header[keyword] = fields[2:]
    while peek() == "constant":
        number, fields = take("constant", 3)
        if fields[1] not in header["inputs"] or fields[2] not in ("0", "1"):
            raise PatternError(f"line {number}: constant must name an input pin and 0 or 1")
        header["constants"][fields[1]] = fields[2]
    number, fields = take("chains", 2)
    chain_count = integer(fields[1], number, "chain count")
    if chain_count == 0:
        raise PatternError(f"line {number}: no chains")
    for index in range(chain_count):
        number, fields = take("chain", 5)
        if integer(fields[1], number, "chain index") != index:
            raise PatternError(f"line {number}: chain {fields[1]} where chain {index} is expected")
        if fields[2] not in header["inputs"] or fields[3] not in header["outputs"]:
            raise PatternError(f"line {number}: scan pins {fields[2]} and {fields[3]} are not an input and an output")
        length = integer(fields[4], number, "chain length")
        if length == 0:
            raise PatternError(f"line {number}: chain {index} is empty")
        header["chains"].append({"scan_in": fields[2], "scan_out": fields[3], "length": length,
                                 "cells": [None] * length})
    names = set()
    while peek() == "cell":
        number, fields = take("cell", 6)
        chain = integer(fields[1], number, "cell chain")
        place = integer(fields[2], number, "cell position")
        if chain >= chain_count or not 1 <= place <= header["chains"][chain]["length"]:
            raise PatternError(f"line {number}: no position {place} in chain {chain}")
        if header["chains"][chain]["cells"][place - 1] is not None:
            raise PatternError(f"line {number}: chain {chain} position {place} given twice")
        if fields[3] in names:
            raise PatternError(f"line {number}: instance {fields[3]} given twice")
        if fields[4] not in ("0", "1") or fields[5] not in ("0", "1"):
            raise PatternError(f"line {number}: parities must be 0 or 1")
        names.add(fields[3])
        header["chains"][chain]["cells"][place - 1] = (fields[3], int(fields[4]), int(fields[5]))
    for index, chain in enumerate(header["chains"]):
        missing = chain["cells"].count(None)
        if missing:
            raise PatternError(f"chain {index} has {missing} positions without a cell line")
    inputs = header["inputs"]
    outputs = header["outputs"]

    # Chain test
    number, fields = take("flush", 2)
    cycles = integer(fields[1], number, "flush cycles")
    number, fields = take("flush_pi", 2)
    flush = {"cycles": cycles, "pi": bit_string(fields[1], len(inputs), f"line {number}")}
    flush["in"], flush["out"] = take_chains(("flush_in", "flush_out"), [cycles] * chain_count)
    check_constants(header, flush["pi"], "flush_pi")

    # Stuck-at patterns
    patterns = []
    while position < len(records):
        number, fields = take("pattern", 3)
        given = integer(fields[1], number, "pattern number")
        if patterns and given != patterns[-1]["number"] + 1 or not patterns and given > 1:
            expected = f"{patterns[-1]['number'] + 1}" if patterns else "0 or 1"
            raise PatternError(f"line {number}: pattern {given} where pattern {expected} is expected")
        if fields[2] not in ("capture", "reset"):
            raise PatternError(f"line {number}: pattern kind '{fields[2]}' is neither capture nor reset")
        pattern = {"number": given, "kind": fields[2], "line": number}
        lengths = [chain["length"] for chain in header["chains"]]
        number, fields = take("pi", 2)
        pattern["pi"] = bit_string(fields[1], len(inputs), f"line {number}")
        pattern["load"], = take_chains(("load",), lengths)
        number, fields = take("po", 2)
        pattern["po"] = bit_string(fields[1], len(outputs), f"line {number}")
        pattern["unload"], = take_chains(("unload",), lengths)
        take("end", 1)
        where = f"pattern {pattern['number']}"
        check_constants(header, pattern["pi"], where)
        pins = dict(zip(inputs, pattern["pi"]))
        if pattern["kind"] == "capture" and pins.get("scan_en") != "0":
            raise PatternError(f"{where}: scan_en is {pins.get('scan_en')} in a capture pattern")
        if pattern["kind"] == "reset":
            if pins.get("rst_n") != "0":
                raise PatternError(f"{where}: rst_n is {pins.get('rst_n')} in a reset pattern")
            if set(pattern["po"]) != {"X"}:
                raise PatternError(f"{where}: a reset pattern strobes outputs")
        patterns.append(pattern)
    return header, flush, patterns


def check_constants(header, pins, where):
    for pin, value in zip(header["inputs"], pins):
        constant = header["constants"].get(pin)
        if constant is not None and value not in ("X", constant):
            raise PatternError(f"{where}: {pin} is {value}, against its constant {constant}")


def check_against_netlist(header, netlist):
    """Check the pins and the cell list against the netlist's ports and scan flops."""
    inputs = set(netlist["inputs"]) - {"scan_clk"}
    if set(header["inputs"]) != inputs:
        raise PatternError(f"inputs differ from the netlist's input pins without scan_clk: "
                           f"{sorted(set(header['inputs']) ^ inputs)}")
    if set(header["outputs"]) != set(netlist["outputs"]):
        raise PatternError(f"outputs differ from the netlist's output pins: "
                           f"{sorted(set(header['outputs']) ^ set(netlist['outputs']))}")
    for pins, bench in ((netlist["inputs"], BENCH_INPUTS + ["scan_clk"]), (netlist["outputs"], BENCH_OUTPUTS)):
        if set(pins) != set(bench):
            raise PatternError(f"the netlist's pins differ from the bench's: {sorted(set(pins) ^ set(bench))}")
    for pin in ("scan_en", "rst_n"):
        if pin not in header["inputs"]:
            raise PatternError(f"inputs lack {pin}")
    listed = {cell[0] for chain in header["chains"] for cell in chain["cells"]}
    unknown = listed - netlist["scan_flops"]
    unlisted = netlist["scan_flops"] - listed
    if unknown:
        raise PatternError(f"{len(unknown)} cell lines name no scan flop of the netlist, such as {sorted(unknown)[0]}")
    if unlisted:
        raise PatternError(f"{len(unlisted)} scan flops of the netlist have no cell line, such as {sorted(unlisted)[0]}")


# Netlist

def read_netlist(path):
    """Return the ports, the scan flop names and the text of a netlist."""
    text = Path(path).read_text()
    header = re.search(rf"^module\s+{sim.LEVEL}\s*\(", text, re.M)
    if not header:
        raise PatternError(f"{path} holds no module {sim.LEVEL}")
    ports = {"input": [], "output": []}
    body_end = text.index(";", header.end())
    for kind, msb, lsb, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;",
                                           text[:text.index("\n wire", body_end)], re.M):
        if msb:
            step = 1 if int(lsb) >= int(msb) else -1
            ports[kind] += [f"{name}[{bit}]" for bit in range(int(msb), int(lsb) + step, step)]
        else:
            ports[kind].append(name)
    flops = set()
    for cell, name in re.findall(r"^\s*(sg13g2_sdfrbpq_\d+)\s+\\?(\S+)\s*\(", text, re.M):
        flops.add(name)
    return {"text": text, "inputs": ports["input"], "outputs": ports["output"], "scan_flops": flops}


def plant_stuck(text, target):
    """Tie one instance pin to a constant, given as instance/pin=value."""
    match = re.fullmatch(r"(.+)/(\w+)=([01])", target)
    if not match:
        raise PatternError(f"stuck-at fault '{target}' is not instance/pin=0|1")
    name, pin, value = match.groups()
    found = re.search(r"\s\\?" + re.escape(name) + r"\s+\(", text)
    if not found:
        raise PatternError(f"no instance {name} in the netlist")
    end = text.index(");", found.end())
    body = text[found.start():end]
    connection = re.search(r"\." + pin + r"\(([^()]*)\)", body)
    if not connection:
        raise PatternError(f"instance {name} has no pin {pin}")
    body = body[:connection.start()] + f".{pin}(1'b{value})" + body[connection.end():]
    say(f"Planted {name}/{pin} stuck at {value} (was on net {connection.group(1).strip()})")
    return text[:found.start()] + body + text[end:]


# Tester cycles

def pin_map(names, string):
    return dict(zip(names, string))


def bench_string(values, order):
    return "".join({"0": "0", "1": "1"}.get(values.get(pin, "X"), "x") for pin in order)


class Cycles:
    """Tester cycles for the bench, with a note of what each one is."""

    def __init__(self, header):
        self.header = header
        self.lines = []
        self.notes = []

    def add(self, pulse, pins, strobes, note, action=0):
        values = dict(pins)
        values.update(self.header["constants"])
        self.lines.append(f"{int(pulse)} {action} {bench_string(values, BENCH_INPUTS)} "
                          f"{bench_string(strobes, BENCH_OUTPUTS)}")
        self.notes.append(note)

    def write(self, path):
        Path(path).write_text("\n".join(self.lines) + "\n")


def shift_pins(header, pi, rst_n="1"):
    pins = pin_map(header["inputs"], pi)
    pins["scan_en"] = "1"
    pins["rst_n"] = rst_n
    return pins


def chain_bit(bit, parity):
    return bit if bit == "X" else str(int(bit) ^ parity)


def parallel_cycles(header, patterns):
    """Cycles of the parallel run, and the load and unload records in the order the bench reads them."""
    cycles = Cycles(header)
    states = []
    previous = None
    for pattern in patterns:
        number = pattern["number"]

        # Last shift cycle: force the load, compare the previous unload
        pins = shift_pins(header, pattern["pi"])
        for chain, load in zip(header["chains"], pattern["load"]):
            pins[chain["scan_in"]] = chain_bit(load[0], chain["cells"][0][1])
        action = FORCE_LOAD
        states.append(flop_string(header, pattern["load"]))
        if previous:
            action |= COMPARE_FLOPS
            states.append(flop_string(header, previous["unload"]))
        note = f"pattern {number} load" + (f", pattern {previous['number']} unload" if previous else "")
        cycles.add(previous is not None and previous["kind"] == "capture", pins, {}, note, action)

        # Capture cycle, starting with the load edge
        strobes = pin_map(header["outputs"], pattern["po"])
        cycles.add(True, pin_map(header["inputs"], pattern["pi"]), strobes, f"pattern {number} capture")
        previous = pattern

    # Compare the last unload
    if previous:
        pins = shift_pins(header, previous["pi"])
        for chain in header["chains"]:
            pins[chain["scan_in"]] = "0"
        cycles.add(previous["kind"] == "capture", pins, {}, f"pattern {previous['number']} unload",
                   COMPARE_FLOPS)
        states.append(flop_string(header, previous["unload"]))
    return cycles, states


def flop_string(header, strings):
    """Join chain strings into one bench record, the last flop first."""
    bits = []
    for chain, string in zip(header["chains"], strings):
        bits.extend(string)
    return "".join("x" if bit == "X" else bit for bit in reversed(bits))


def serial_cycles(header, flush, patterns):
    """Cycles of the serial run: reset, flush, then each pattern shifted in and out."""
    cycles = Cycles(header)
    chains = header["chains"]

    # Shift for the longest chain. A shorter chain takes 0 in its first
    # cycles, whose bits fall off its end, and its unload ends after its
    # own length.
    length = max(chain["length"] for chain in chains)

    # Reset cycle and chain flush
    pins = shift_pins(header, flush["pi"], rst_n="0")
    for chain in chains:
        pins[chain["scan_in"]] = "0"
    cycles.add(False, pins, {}, "flush reset")
    for shift in range(1, flush["cycles"] + 1):
        pins = shift_pins(header, flush["pi"])
        strobes = {}
        for index, chain in enumerate(chains):
            pins[chain["scan_in"]] = flush["in"][index][shift - 1]
            strobes[chain["scan_out"]] = flush["out"][index][shift - 1]
        cycles.add(shift > 1, pins, strobes, f"flush shift {shift}")

    # Load each pattern while the previous one unloads
    previous = None
    pulse = True
    for pattern in patterns + [None] if patterns else []:
        for shift in range(1, length + 1):
            pins = shift_pins(header, (pattern or previous)["pi"])
            strobes = {}
            for index, chain in enumerate(chains):
                place = length - shift
                pins[chain["scan_in"]] = "0"
                if pattern and place < chain["length"]:
                    pins[chain["scan_in"]] = chain_bit(pattern["load"][index][place], chain["cells"][place][1])
                place = chain["length"] - shift
                if previous and place >= 0:
                    strobes[chain["scan_out"]] = chain_bit(previous["unload"][index][place], chain["cells"][place][2])
            what = f"pattern {pattern['number']} load" if pattern else "final"
            if previous:
                what += f", pattern {previous['number']} unload"
            cycles.add(pulse or shift > 1, pins, strobes, f"{what} shift {shift}")
        if pattern:
            cycles.add(True, pin_map(header["inputs"], pattern["pi"]),
                       pin_map(header["outputs"], pattern["po"]), f"pattern {pattern['number']} capture")
            pulse = pattern["kind"] == "capture"
        previous = pattern
    return cycles


# SDF

def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def plain_names(text):
    """Rename every escaped instance to a plain identifier, returning the new text and the name map.

    Icarus reads a dot in an SDF instance or pin path as a hierarchy divider,
    escaped or not, so the netlist's flat names such as u_core.u_spi.x could
    not be matched. The connections are left as they are."""
    taken = set(re.findall(r"^\s*\w+\s+(\w+)\s*\(", text, re.M))
    renames = {}

    def rename(match):
        name = match.group(4)
        plain = re.sub(r"\W", "_", name)
        if plain[0].isdigit():
            plain = "n_" + plain
        candidate, count = plain, 0
        while candidate in taken:
            count += 1
            candidate = f"{plain}_{count}"
        taken.add(candidate)
        renames[name] = candidate
        return f"{match.group(1)}{match.group(2)}{match.group(3)}{candidate}{match.group(5)}"

    pattern = re.compile(r"^(\s*)(?!wire\b|input\b|output\b|inout\b)(\w+)(\s+)\\(\S+)(\s+\()", re.M)
    return pattern.sub(rename, text), renames


def pin_path(path, renames):
    """Split an SDF pin path at its last unescaped dot into a plain instance name and a pin."""
    match = re.fullmatch(r"(.*[^\\])\.([^.]+)", path)
    if not match:
        return None, unescape(path)
    instance = unescape(match.group(1))
    return renames.get(instance, instance), match.group(2)


def delay_values(text, selection):
    """Return the delays of an SDF delay list, taking the selected value of each triple."""
    values = []
    for triple in re.findall(r"\(([^()]*)\)", text):
        parts = triple.split(":")
        value = parts[selection] if len(parts) == 3 else parts[0]
        values.append(float(value) if value else 0.0)
    return values


def read_sdf(path, renames, selection):
    """Read an SDF, returning a copy for Icarus, its cell entries and its interconnects.

    Icarus 13 looks up each INTERCONNECT by searching the whole design, which
    takes hours on this netlist, so the interconnect delays are put into the
    netlist copy instead. It ignores COND entries and TIMINGCHECK blocks, and
    its parser gives up on the whole file at a COND with a single &, so those
    lines are blanked too. The copy keeps every line at its number, so that
    Icarus's messages point at the entries of the source."""
    lines = Path(path).read_text().splitlines()
    entries = []
    interconnects = []
    iopaths = {}
    current = None
    index = 0
    while index < len(lines):
        stripped = lines[index].strip()
        if stripped.startswith("(CELL") and not stripped.startswith("(CELLTYPE"):
            current = {"line": index + 1, "type": None, "instance": None, "iopaths": set(), "conds": set(),
                       "checks": 0}
            entries.append(current)
        elif stripped.startswith("(CELLTYPE"):
            current["type"] = stripped.split('"')[1]
        elif stripped.startswith("(INSTANCE"):
            name = unescape(stripped[len("(INSTANCE"):-1].strip())
            current["instance"] = renames.get(name, name)
            current["instance_line"] = index
        elif stripped.startswith("(INTERCONNECT"):
            fields = stripped.split(" ", 3)
            interconnects.append({"line": index + 1, "source": pin_path(fields[1], renames),
                                  "load": pin_path(fields[2], renames),
                                  "delays": delay_values(fields[3], selection)})
        elif stripped.startswith(("(COND", "(TIMINGCHECK")):
            first = index
            depth = stripped.count("(") - stripped.count(")")
            while depth > 0:
                index += 1
                depth += lines[index].count("(") - lines[index].count(")")
            if stripped.startswith("(COND"):
                block = " ".join(line.strip() for line in lines[first:index + 1])
                arc = re.search(r"\(IOPATH (\((?:posedge|negedge) \S+\)|\S+) (\S+)", block)
                current["conds"].add(arc.groups() if arc else block)
            else:
                current["checks"] += 1
            for blank in range(first, index + 1):
                lines[blank] = ""
        elif stripped.startswith("(IOPATH"):
            arc = re.match(r"\(IOPATH (\((?:posedge|negedge) \S+\)|\S+) (\S+) (.*)", stripped)
            current["iopaths"].add(arc.group(1, 2))
            iopaths[(current["instance"], arc.group(1), arc.group(2))] = delay_values(arc.group(3), selection)
        index += 1

    # Leave out the design's own entry, which holds only interconnects, and
    # the SRAM entries: Icarus's parser gives up on the whole file at their
    # bus pins (IOPATH A_CLK A_DOUT[0])
    for position, entry in enumerate(entries):
        entry["end"] = entries[position + 1]["line"] - 1 if position + 1 < len(entries) else len(lines) - 1
        entry["left_out"] = entry["type"] in SDF_EXCEPTIONS
        if not entry["instance"] or entry["left_out"]:
            for blank in range(entry["line"] - 1, entry["end"]):
                lines[blank] = ""
    return lines, entries, interconnects, iopaths


def netlist_blocks(text):
    """Return every instance of a netlist as name -> cell, pin connections and text span."""
    blocks = {}
    for match in re.finditer(r"^[ \t]*(\w+)[ \t]+(\w+|\\\S+)\s*\((.*?)\);", text, re.M | re.S):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {}
        for pin, connection in re.findall(r"\.(\w+)\(((?:[^()]|\([^()]*\))*)\)", body):
            pins[pin] = connection.strip()
        blocks[name.lstrip("\\")] = {"cell": cell, "pins": pins, "span": match.span(3), "whole": match.span(0)}
    return blocks


def net_name(expression):
    return expression.strip().lstrip("\\").strip()


def pin_element(pins, pin):
    """Return a pin's net, or one bit's net of a bus pin connected by a concatenation."""
    match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
    base, bit = (match.group(1), int(match.group(2))) if match else (pin, None)
    if base not in pins:
        return base, None, None
    connection = pins[base]
    if bit is None:
        return base, None, connection
    if not connection.startswith("{"):
        return base, bit, None
    elements = [element.strip() for element in connection[1:-1].split(",")]
    if bit >= len(elements):
        return base, bit, None
    return base, bit, elements[len(elements) - 1 - bit]


def apply_interconnects(text, interconnects, overrides):
    """Put the interconnect delays into a netlist copy as delayed assignments to each load pin.

    Each entry's two pins must be on one net of the netlist, else it counts
    as unmatched. Delays below half a picosecond round to nothing and are
    left out."""
    blocks = netlist_blocks(text)
    edits = {}
    wires = []
    counts = {"applied": 0, "under 1 ps": 0, "to bond pads": 0}
    unmatched = []
    for entry in interconnects:
        source, load = entry["source"], entry["load"]
        if source[0] is None:
            driven = source[1]
        elif source[0] in blocks:
            driven = pin_element(blocks[source[0]]["pins"], source[1])[2]
        else:
            driven = None
        if load[0] is None:
            loaded = load[1]
        elif load[0] in blocks:
            loaded = pin_element(blocks[load[0]]["pins"], load[1])[2]
        else:
            loaded = None
        if driven is None or loaded is None or net_name(driven) != net_name(loaded):
            unmatched.append(entry)
            continue
        if load[0] is not None and blocks[load[0]]["cell"] == "bondpad_70x70":
            counts["to bond pads"] += 1
            continue
        delays = overrides.get(load, entry["delays"])
        if max(delays) < 0.0005:
            counts["under 1 ps"] += 1
            continue
        rise, fall = (delays + delays)[:2]
        net = f"sdf_net_{len(wires)}"
        if load[0] is None:
            # An output port: delay from the driving pin to the port
            base, bit, _ = pin_element(blocks[source[0]]["pins"], source[1])
            edits.setdefault(source[0], {})[(base, bit)] = net
            wires.append(f" assign #({rise:.4f}, {fall:.4f}) {driven} = {net};")
        else:
            base, bit, _ = pin_element(blocks[load[0]]["pins"], load[1])
            edits.setdefault(load[0], {})[(base, bit)] = net
            end = " " if loaded.startswith("\\") and not loaded.endswith(" ") else ""
            wires.append(f" assign #({rise:.4f}, {fall:.4f}) {net} = {loaded}{end};")
        counts["applied"] += 1

    # Rewrite the connections of every instance with a delayed pin
    pieces = []
    last = 0
    for name in sorted(edits, key=lambda name: blocks[name]["span"][0]):
        block = blocks[name]
        pins = dict(block["pins"])
        for (base, bit), net in edits[name].items():
            if bit is None:
                pins[base] = net
            else:
                elements = [element.strip() for element in pins[base][1:-1].split(",")]
                elements[len(elements) - 1 - bit] = net
                pins[base] = "{" + ",\n    ".join(
                    element + (" " if element.startswith("\\") else "") for element in elements) + "}"
        body = ",\n    ".join(f".{pin}({connection}{' ' if connection.startswith(chr(92)) else ''})"
                               for pin, connection in pins.items())
        pieces.append(text[last:block["span"][0]])
        pieces.append(body)
        last = block["span"][1]
    pieces.append(text[last:])
    text = "".join(pieces)

    # Declare the new nets ahead of the first instance, and assign them at the end
    first = text.index("\n wire ")
    end = text.rindex("endmodule")
    declarations = "".join(f"\n wire sdf_net_{index};" for index in range(len(wires)))
    text = ("`timescale 1ns/1ps\n" + text[:first] + declarations + text[first:end] + "\n".join(wires) + "\n"
            + text[end:])
    return text, blocks, counts, unmatched


def model_directions(files):
    """Return the port directions of every module in the model files."""
    directions = {}
    for path in files:
        text = Path(path).read_text()
        for module in re.finditer(r"^\s*module\s+(\w+)\s*\(.*?\);(.*?)^\s*endmodule", text, re.M | re.S):
            ports = directions.setdefault(module.group(1), {})
            for kind, names in re.findall(r"^\s*(input|output|inout)\s+(?:\[[^\]]*\]\s*)?([\w\s,]+);",
                                          module.group(2), re.M):
                for name in names.split(","):
                    ports.setdefault(name.strip(), kind)
    return directions


def split_into_parts(text, directions, size=512):
    """Move the instances of a flat netlist into modules of a few hundred each.

    Icarus finds an SDF instance by scanning every instance of its scope, so
    on the flat netlist of 290,000 instances (fill included) the annotation
    takes hours. In parts of 512 each lookup scans two short lists. Returns
    the new text and the path of every instance."""
    blocks = netlist_blocks(text)
    names = sorted(blocks, key=lambda name: blocks[name]["whole"][0])
    first = text.rindex("\n", 0, blocks[names[0]]["whole"][0]) + 1
    last = blocks[names[-1]]["whole"][1]
    header, tail = text[:first], text[last:]

    # Nets of each part, with the pin directions on them
    def elements(connection):
        if connection.startswith("{"):
            return [element.strip() for element in connection[1:-1].split(",")]
        return [connection] if connection else []

    parts = [names[index:index + size] for index in range(0, len(names), size)]
    users = {}
    part_nets = []
    for number, part in enumerate(parts):
        nets = {}
        for name in part:
            block = blocks[name]
            ports = directions.get(block["cell"], {})
            for pin, connection in block["pins"].items():
                for element in elements(connection):
                    if re.fullmatch(r"\d*'[bh][0-9a-fA-FxXzZ]+", element):
                        continue
                    net = net_name(element)
                    nets.setdefault(net, set()).add(ports.get(pin, "inout"))
                    users.setdefault(net, set()).add(number)
        part_nets.append(nets)
    for line in tail.splitlines():
        for net in re.findall(r"(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)", line.replace("assign", "")):
            users.setdefault(net_name(net), set()).add(-1)
    port_bits = set()
    for net in re.findall(r"^\s*(?:input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", header, re.M):
        msb, lsb, name = net
        if msb:
            port_bits.update(f"{name}[{bit}]" for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1))
        else:
            port_bits.add(name)
    for bit in port_bits:
        users.setdefault(bit, set()).add(-1)

    # Write each part as a module, its shared nets as ports
    def local(net):
        return f"\\{net} " if not re.fullmatch(r"[A-Za-z_][\w$]*", net) else net

    modules = []
    instances = []
    paths = {}
    shared_nets = set()
    for number, (part, nets) in enumerate(zip(parts, part_nets)):
        ports = [net for net in nets if users[net] != {number}]
        shared_nets.update(ports)
        lines = [f"module das_demod_part_{number} (" + ", ".join(local(net) for net in ports) + ");"]
        for net in ports:
            kinds = nets[net]
            kind = "output" if "output" in kinds else "inout" if "inout" in kinds else "input"
            lines.append(f" {kind} {local(net)};")
        lines += [f" wire {local(net)};" for net in nets if users[net] == {number}]
        for name in part:
            start, end = blocks[name]["whole"]
            block = re.sub(r"\(([A-Za-z_]\w*)\[(\d+)\]\)", r"(\\\1[\2] )", text[start:end])
            lines.append(block)
            paths[name] = f"part_{number}.{name}"
        lines.append("endmodule\n")
        modules.append("\n".join(lines))
        connections = ", ".join(net if net in port_bits else local(net) for net in ports)
        instances.append(f" das_demod_part_{number} part_{number} ({connections});")

    # Keep the top's declarations of the nets that it still carries
    kept = []
    for line in header.splitlines():
        match = re.fullmatch(r"\s*wire\s+(\\\S+ ?|\w+)\s*;", line)
        if match and net_name(match.group(1)) not in shared_nets and -1 not in users.get(net_name(match.group(1)), ()):
            continue
        kept.append(line)
    text = "\n".join(kept) + "\n" + "\n".join(instances) + tail + "\n" + "\n".join(modules)
    return text, paths


def hold_fault_target(header, renames, blocks, interconnects, iopaths, position):
    """Pick a chain 0 flop, and a clock delay on it larger than its scan data path."""
    chain = header["chains"][0]
    name = renames.get(chain["cells"][position - 1][0], chain["cells"][position - 1][0])
    previous = renames.get(chain["cells"][position - 2][0], chain["cells"][position - 2][0])
    wire_delays = {entry["load"]: entry["delays"] for entry in interconnects}

    # Walk the scan data path back to the previous flop's Q
    drivers = {}
    for other, block in blocks.items():
        for pin in ("X", "Y", "Q"):
            if pin in block["pins"]:
                drivers[net_name(block["pins"][pin])] = (other, pin)
    path = 0.0
    steps = []
    load = (name, "SCD")
    net = net_name(blocks[name]["pins"]["SCD"])
    while True:
        source, pin = drivers[net]
        path += max(wire_delays.get(load, [0.0]))
        if source == previous:
            arc = max(iopaths.get((source, "CLK", "Q"), [0.0]))
            path += arc
            steps.append(f"clock to Q {arc:.3f} ns")
            break
        cell = blocks[source]["cell"]
        if not cell.startswith(("sg13g2_buf", "sg13g2_dlygate")):
            raise PatternError(f"the scan path into {name} passes {cell} {source}")
        arc = max(iopaths.get((source, "A", pin), [0.0]))
        path += arc
        steps.append(f"{cell} {arc:.3f} ns")
        load = (source, "A")
        net = net_name(blocks[source]["pins"]["A"])
    clock = wire_delays.get((name, "CLK"))
    if clock is None:
        raise PatternError(f"no interconnect entry on {name}.CLK")
    delay = max(clock) + path + 1.0
    return (name, "CLK"), delay, path, steps


def parse_sdf_messages(lines, entries):
    """Sort Icarus's SDF messages by the cell entry that they name."""
    starts = [entry["line"] for entry in entries]
    bad_cells = {}
    other = []
    for text in lines:
        match = re.match(r"SDF (ERROR|WARNING): [^:]+:(\d+): (.*)", text)
        if not match:
            if text.startswith(("SDF ERROR", "SDF WARNING", "ERROR:")):
                other.append(text)
            continue
        level, number, message = match.groups()
        index = bisect.bisect_right(starts, int(number)) - 1
        if index >= 0 and entries[index]["line"] <= int(number) <= entries[index]["end"]:
            bad_cells.setdefault(index, []).append(f"{level}: {message}")
        else:
            other.append(text)
    return bad_cells, other


def sram_model(work, read_delay):
    """Write the kit's SRAM core model with the given read delay, in ns."""
    source = (sim.SRAMS / "RM_IHPSG13_1P_core_behavioral_bm_bist.v").read_text()
    delayed, count = re.subn(r"assign\s+A_DOUT\s*=\s*dr_r\s*;", f"assign #({read_delay:.4f}) A_DOUT = dr_r;", source)
    if count != 1:
        raise PatternError("no read data assignment found in the kit's SRAM model")
    target = Path(work) / "RM_IHPSG13_1P_core_behavioral_bm_bist_sdf.v"
    target.write_text(delayed)
    return [sim.SRAMS / f"{macro}.v" for macro in sim.SRAM_MACROS] + [target]


# Simulation

def compile_bench(name, sources, work, flags):
    output = Path(work) / f"{name}.vvp"
    command = ["iverilog", "-g2012", "-o", str(output), "-s", "atpg_tb", f"-I{work}", f"-I{sim.BENCH_INCLUDE}"]
    command += [f"-D{define}" for define in sim.DEFINES] + flags + [str(source) for source in sources]
    say(f"Compiling {name} ({len(sources)} files)")
    start = time.time()
    result = subprocess.run(command, capture_output=True, text=True)
    log = Path(work) / f"{name}_compile.log"
    log.write_text(" ".join(command) + "\n" + result.stdout + result.stderr)

    # Count the notes that Icarus gives on every cell model or forced flop
    notes = {"ifnone with an edge-sensitive path": 0, "Timing checks are not supported": 0,
             "procedural continuous assignments are not yet fully supported": 0}
    for line in (result.stdout + result.stderr).splitlines():
        note = next((note for note in notes if note in line), None)
        if note:
            notes[note] += 1
        elif line.strip():
            say(f"  {line}")
    if result.returncode != 0:
        raise PatternError(f"iverilog failed on {name}, see {log}")
    say(f"Compiled in {time.time() - start:.0f} s")
    for note, count in notes.items():
        if count:
            say(f"  {count} notes '{note}', see {log.name}")
    return output


def run_bench(vvp, plusargs, log, extra=()):
    """Run a compiled bench, echoing its progress, and return its output lines and run time."""
    command = ["vvp", "-n", str(vvp)] + list(extra) + list(plusargs)
    if shutil.which("stdbuf"):
        command = ["stdbuf", "-oL"] + command
    start = time.time()
    annotated = None
    lines = []
    with open(log, "w") as out:
        out.write(" ".join(command) + "\n")
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            out.write(line)
            line = line.rstrip("\n")
            lines.append(line)
            if line.startswith("SDF annotated"):
                annotated = time.time()
                say(f"  | {line} in {annotated - start:.0f} s")
            elif line.startswith("  cycle "):
                say(f"  | {line} ({time.time() - start:.0f} s)")
            elif not line.startswith(("SDF ", "ERROR: NULL")) and "$finish called" not in line:
                say(f"  | {line}")
        process.wait()
    end = time.time()
    return process.returncode, lines, end - start, end - (annotated or start)


def bench_result(lines):
    for line in lines:
        if line.startswith("ATPG DONE "):
            return {key: int(value) for key, value in re.findall(r"(\w+)=(\d+)", line)}
    return None


def describe_mismatches(lines, header, notes, states_notes=None):
    """Name the flops and pins of the bench's first mismatch lines."""
    flops = [cell for chain_index, chain in enumerate(header["chains"])
             for cell in [(chain_index, place + 1, cell[0]) for place, cell in enumerate(chain["cells"])]]
    shown = 0
    for line in lines:
        match = re.match(r"MISMATCH cycle (\d+) output (\d+) is (\S+), expected (\S+)", line)
        if match:
            cycle, pin, got, expected = match.groups()
            say(f"  {notes[int(cycle) - 1]}: {BENCH_OUTPUTS[int(pin)]} is {got}, expected {expected}")
            shown += 1
        match = re.match(r"(MISMATCH|LOAD ERROR) cycle (\d+) .*flop (\d+) (?:is|holds) (\S+).* (\S+)$", line)
        if match:
            kind, cycle, index, got, expected = match.groups()
            chain, place, name = flops[int(index)]
            what = "after the load" if kind == "LOAD ERROR" else "at unload"
            say(f"  {notes[int(cycle) - 1]}: chain {chain} position {place} {name} is {got} {what}, expected {expected}")
            shown += 1
        if shown >= REPORT_LIMIT:
            break


def load_inputs(args, netlist_path):
    """Read the pattern file and the netlist, and check one against the other."""
    say(f"Reading {args.patterns}")
    header, flush, patterns = read_patterns(args.patterns)
    say(f"Pattern file: {len(patterns)} patterns, {len(header['chains'])} chains of "
        f"{', '.join(str(chain['length']) for chain in header['chains'])}, flush of {flush['cycles']} cycles")
    if not patterns:
        raise PatternError("the file holds no pattern")
    if not Path(netlist_path).is_file():
        raise PatternError(f"no netlist {netlist_path}")
    digest = hashlib.sha256(Path(netlist_path).read_bytes()).hexdigest()
    if digest != header["sha256"]:
        raise PatternError(f"netlist {netlist_path} has sha256 {digest}, the pattern file was made on "
                           f"{header['sha256']}")
    say(f"Netlist sha256 {digest[:16]}... matches the pattern file")
    netlist = read_netlist(netlist_path)
    check_against_netlist(header, netlist)
    say(f"Pins and {len(netlist['scan_flops'])} scan flops agree with the netlist")
    return header, flush, patterns, netlist


def flop_tasks(header, path):
    names = [cell[0] for chain in header["chains"] for cell in chain["cells"]]
    lines = ["task force_flops;", "    begin"]
    lines += [f"        force dut.\\{name} .int_fwire_d = load_state[{index}];" for index, name in
              enumerate(names)]
    lines += ["    end", "endtask", "", "task release_flops;", "    begin"]
    lines += [f"        release dut.\\{name} .int_fwire_d;" for name in names]
    lines += ["    end", "endtask", "", "task sample_flops;", "    begin"]
    lines += [f"        seen[{index}] = dut.\\{name} .Q;" for index, name in enumerate(names)]
    lines += ["    end", "endtask", ""]
    Path(path).write_text("\n".join(lines))
    return len(names)


def run_parallel(args):
    start = time.time()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    header, flush, patterns, netlist = load_inputs(args, args.netlist)
    if args.patterns_limit:
        patterns = patterns[:args.patterns_limit]
    netlist_file = Path(args.netlist)
    if args.stuck:
        netlist_file = work / "netlist_stuck.v"
        netlist_file.write_text(plant_stuck(netlist["text"], args.stuck))

    # Bench inputs
    cycles, states = parallel_cycles(header, patterns)
    cycles.write(work / "parallel_cycles.txt")
    (work / "parallel_states.txt").write_text("\n".join(states) + "\n")
    flops = flop_tasks(header, work / "atpg_flops.vh")
    (work / "stub_models.v").write_text(STUB_MODELS)
    say(f"Parallel run: {len(patterns)} patterns in {len(cycles.lines)} cycles, {flops} flops loaded by force")

    sources = [sim.PROJECT / "tests" / "atpg_tb.v", netlist_file, work / "stub_models.v"]
    sources += sim.cell_models(work) + sim.sram_models(work)
    vvp = compile_bench("parallel", sources, work, ["-DATPG_PARALLEL", f"-DATPG_FLOPS={flops}"])
    plusargs = [f"+cycles={work / 'parallel_cycles.txt'}", f"+states={work / 'parallel_states.txt'}"]
    if args.dump:
        plusargs.append(f"+dump={args.dump}")
    code, lines, seconds, _ = run_bench(vvp, plusargs, work / "parallel.log")
    result = bench_result(lines)
    if result is None:
        return False, f"the bench gave no result (exit {code}), see {work / 'parallel.log'}"
    describe_mismatches(lines, header, cycles.notes)
    mismatches = result["pin_mismatches"] + result["flop_mismatches"]
    detail = (f"{len(patterns)} patterns, {result['cycles']} cycles, {result['flop_compares']} flop and "
              f"{result['strobes']} output compares, {mismatches} mismatches "
              f"({result['flop_mismatches']} flop, {result['pin_mismatches']} output), "
              f"{result['load_errors']} load errors in {result['load_checks']} loaded flops, "
              f"{seconds:.0f} s simulation, {time.time() - start:.0f} s in all")
    passed = (code == 0 and result["errors"] == 0 and mismatches == 0 and result["load_errors"] == 0
              and result["cycles"] == len(cycles.lines) and result["loads"] == len(patterns)
              and result["flop_compares"] > 0)
    if result["cycles"] != len(cycles.lines):
        detail += f"; stopped at cycle {result['cycles']} of {len(cycles.lines)}"
    return passed, detail


def run_serial(args):
    start = time.time()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    header, flush, patterns, netlist = load_inputs(args, args.netlist)
    total = len(patterns)
    patterns = patterns[:args.patterns_limit]
    if not Path(args.sdf).is_file():
        raise PatternError(f"no SDF {args.sdf}")
    selection = 0 if args.corner == "fast" else 2

    # Plain instance names, and the SDF's cell entries for Icarus
    text, renames = plain_names(netlist["text"])
    say(f"Renamed {len(renames)} escaped instances to plain names for the SDF")
    sdf_lines, entries, interconnects, iopaths = read_sdf(args.sdf, renames, selection)
    sdf = work / f"{sim.LEVEL}_{args.corner}.sdf"
    cells = [entry for entry in entries if entry["instance"]]
    say(f"SDF {args.sdf}: {len(cells)} cell entries, {len(interconnects)} interconnects, "
        f"{'max' if selection == 2 else 'min'} values")

    # Check each cell entry against the netlist's instance and its arcs
    blocks = netlist_blocks(text)
    wrong = [entry for entry in cells if blocks.get(entry["instance"], {}).get("cell") != entry["type"]]
    for entry in wrong[:5]:
        say(f"  {entry['type']} {entry['instance']} (line {entry['line']}) is not in the netlist as such")
    conds = sum(len(entry["conds"]) for entry in cells)
    bare = sum(len(entry["conds"] - entry["iopaths"]) for entry in cells)
    checks = sum(entry["checks"] for entry in cells)
    say(f"{len(cells) - len(wrong)} cell entries name a netlist instance of their type, {len(wrong)} do not")
    say(f"Left to the plain arcs: {conds} COND arcs ({bare} without a plain IOPATH of the same pins), "
        f"{checks} TIMINGCHECK blocks not run")

    # Put the interconnect delays into the netlist copy
    overrides = {}
    if args.hold_fault:
        position = header["chains"][0]["length"] // 2
        target, delay, path, steps = hold_fault_target(header, renames, blocks, interconnects, iopaths, position)
        overrides[target] = [delay, delay]
        say(f"Planted a hold fault: {target[0]}.CLK delayed to {delay:.3f} ns against a scan data path of "
            f"{path:.3f} ns from the flop ahead of it ({', '.join(steps)})")
    text, blocks, counts, unmatched_wires = apply_interconnects(text, interconnects, overrides)
    models = [sim.CELLS / "sg13g2_stdcell.v", sim.PADS] + [sim.SRAMS / f"{macro}.v" for macro in sim.SRAM_MACROS]
    text, paths = split_into_parts(text, model_directions(models))
    timed_netlist = work / "netlist_timed.v"
    timed_netlist.write_text(text)
    for entry in (entry for entry in cells if not entry["left_out"]):
        line = sdf_lines[entry["instance_line"]]
        sdf_lines[entry["instance_line"]] = line[:line.index("(INSTANCE")] + \
            f"(INSTANCE {paths.get(entry['instance'], entry['instance'])})"
    sdf.write_text("\n".join(sdf_lines) + "\n")
    say(f"Netlist copy in {len(set(path.split('.')[0] for path in paths.values()))} parts of up to 512 instances, "
        f"for Icarus's instance lookup")
    say(f"SDF interconnects: {len(interconnects) - len(unmatched_wires)} matched ({counts['applied']} put into "
        f"the netlist copy, {counts['under 1 ps']} under 1 ps, {counts['to bond pads']} to bond pads), "
        f"{len(unmatched_wires)} unmatched")
    for entry in unmatched_wires[:10]:
        say(f"  unmatched interconnect, line {entry['line']}: {entry['source']} to {entry['load']}")

    # SRAM read data from the SDF
    reads = [min(values) for (instance, source, _), values in iopaths.items()
             if source == "A_CLK" and blocks.get(instance, {}).get("cell") in SDF_EXCEPTIONS]
    sram_delay = min(reads) if reads else sim.Q_DELAY_NS
    say(f"SRAM read delay {sram_delay:.3f} ns, the smallest A_CLK to A_DOUT of the SDF")

    # Bench inputs
    cycles = serial_cycles(header, flush, patterns)
    cycles.write(work / "serial_cycles.txt")
    say(f"Serial run at the {args.corner} corner: flush of {flush['cycles']} cycles and {len(patterns)} of "
        f"{total} patterns in {len(cycles.lines)} cycles of 40 ns")

    (work / "stub_models.v").write_text(STUB_MODELS)
    sources = [sim.PROJECT / "tests" / "atpg_tb.v", timed_netlist, work / "stub_models.v",
               sim.CELLS / "sg13g2_stdcell.v", sim.CELLS / "sg13g2_udp.v", sim.PADS]
    sources += sram_model(work, sram_delay)
    flags = ["-gspecify", "-Tmin" if selection == 0 else "-Tmax", f'-DATPG_SDF="{sdf}"']
    vvp = compile_bench(f"serial_{args.corner}", sources, work, flags)
    plusargs = [f"+cycles={work / 'serial_cycles.txt'}"]
    if args.cycles:
        plusargs.append(f"+limit={args.cycles}")
    if args.dump:
        plusargs.append(f"+dump={args.dump}")
    log = work / f"serial_{args.corner}.log"
    code, lines, seconds, cycling = run_bench(vvp, plusargs, log, extra=["-sdf-warn"])
    result = bench_result(lines)

    # Count the cell entries that Icarus took
    bad_cells, other = parse_sdf_messages(lines, entries)
    for index, entry in enumerate(entries):
        if entry["instance"] and entry["left_out"]:
            bad_cells.setdefault(index, ["left out of the copy for Icarus"])
    excepted = [index for index in bad_cells if entries[index]["type"] in SDF_EXCEPTIONS]
    unmatched = [index for index in bad_cells if index not in excepted]
    say(f"SDF cells: {len(cells) - len(bad_cells)} matched by Icarus, {len(bad_cells)} unmatched, "
        f"of which {len(excepted)} excepted because {SDF_EXCEPTION_REASON}")
    if any("Invalid DELAYFILE" in message or "Too many errors" in message for message in other):
        say("  Icarus stopped reading the SDF, so the entries after its last message were not annotated")
    for index in unmatched[:10]:
        entry = entries[index]
        say(f"  unmatched {entry['type']} {entry['instance']} (line {entry['line']}): {bad_cells[index][0]}")
    for message in other[:10]:
        say(f"  SDF message outside any cell entry: {message}")

    if result is None:
        return False, f"the bench gave no result (exit {code}), see {log}"
    describe_mismatches(lines, header, cycles.notes)
    mismatches = result["pin_mismatches"]
    detail = (f"flush and {len(patterns)} patterns, {result['cycles']} cycles, {result['strobes']} output compares, "
              f"{mismatches} mismatches, SDF cells {len(cells) - len(bad_cells)} matched {len(bad_cells)} unmatched "
              f"({len(excepted)} SRAM excepted), interconnects {len(interconnects) - len(unmatched_wires)} matched "
              f"{len(unmatched_wires)} unmatched, {seconds:.0f} s simulation "
              f"({seconds - cycling:.0f} s annotation, {1000 * cycling / max(result['cycles'], 1):.0f} ms a cycle), "
              f"{time.time() - start:.0f} s in all")
    passed = (code == 0 and result["errors"] == 0 and mismatches == 0 and result["strobes"] > 0
              and result["cycles"] == len(cycles.lines) and not unmatched and not unmatched_wires
              and not other and not wrong and not bare and patterns)
    if result["cycles"] != len(cycles.lines):
        detail += f"; stopped at cycle {result['cycles']} of {len(cycles.lines)}"
    return passed, detail


def flip_unload(args):
    """Write a copy of a pattern file with one expected unload bit inverted."""
    text = open_text(args.patterns)
    lines = text.split("\n")
    for index, line in enumerate(lines):
        match = re.match(r"(unload \d+ )(X*)([01])", line)
        if match:
            bit = "1" if match.group(3) == "0" else "0"
            lines[index] = match.group(1) + match.group(2) + bit + line[match.end():]
            say(f"Line {index + 1}: {match.group(1).strip()} position {len(match.group(2)) + 1} "
                f"changed from {match.group(3)} to {bit}")
            break
    else:
        raise PatternError("no unload bit of 0 or 1 to change")
    with gzip.open(args.out, "wt") as handle:
        handle.write("\n".join(lines))
    say(f"Wrote {args.out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    parallel = commands.add_parser("parallel", help="every pattern with the flops loaded directly")
    serial = commands.add_parser("serial", help="flush and patterns shifted through the pads, with SDF")
    for command in (parallel, serial):
        command.add_argument("--netlist", required=True, help="netlist the patterns were made on")
        command.add_argument("--patterns", required=True, help="pattern file")
        command.add_argument("--work", required=True, help="scratch folder")
        command.add_argument("--dump", help="write the outputs and flop states that the bench saw")
    parallel.add_argument("--stuck", help="plant a stuck-at fault, instance/pin=0|1")
    parallel.add_argument("--patterns-limit", type=int, default=0, help="apply only the first patterns")
    serial.add_argument("--corner", required=True, choices=["slow", "fast"])
    serial.add_argument("--sdf", required=True, help="SDF of the final layout at the corner")
    serial.add_argument("--patterns-limit", type=int, default=16, help="patterns after the flush")
    serial.add_argument("--cycles", type=int, default=0, help="stop after this many cycles (a timing run)")
    serial.add_argument("--hold-fault", action="store_true", help="delay one chain flop's clock past its hold")
    flip = commands.add_parser("flip", help="copy a pattern file with one unload bit inverted")
    flip.add_argument("--patterns", required=True)
    flip.add_argument("--out", required=True)
    args = parser.parse_args()

    if args.command == "flip":
        try:
            flip_unload(args)
        except PatternError as error:
            sys.exit(f"flip: {error}")
        return
    name = "PATTERNS PARALLEL" if args.command == "parallel" else f"PATTERNS SERIAL {args.corner.upper()}"
    try:
        passed, detail = (run_parallel if args.command == "parallel" else run_serial)(args)
    except PatternError as error:
        passed, detail = False, str(error)
    except Exception as error:
        traceback.print_exc()
        passed, detail = False, f"the check stopped: {error!r}"
    sim.finish(name, passed, detail)


if __name__ == "__main__":
    main()
