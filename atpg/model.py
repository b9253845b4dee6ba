#!/usr/bin/env python3
"""ATPG model of the chip netlist."""

import argparse
import hashlib
import os
import re
import sys
import time
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
import units  # noqa: E402

KIT = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2" / "libs.ref"
LIBERTY = KIT / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_VERILOG = KIT / "sg13g2_sram" / "verilog"

# Cells without logic, counted apart
NO_LOGIC = re.compile(r"^sg13g2_(fill_\d+|decap_\d+|antennanp|Filler\d+|Corner|IOPad(Vdd|Vss|IOVdd|IOVss))$")

# Sequential cells and the pin order the engine expects
FLOPS = {"sg13g2_sdfrbpq_1": ["D", "SCD", "SCE", "CLK", "RESET_B"],
         "sg13g2_sdfrbpq_2": ["D", "SCD", "SCE", "CLK", "RESET_B"],
         "sg13g2_dfrbpq_1": ["D", "CLK", "RESET_B"]}
CLOCK_GATES = {"sg13g2_slgcp_1": ["GATE", "SCE", "CLK"]}
PADS = {"sg13g2_IOPadIn": ("padin", "input", "pad", "p2c"),
        "sg13g2_IOPadOut16mA": ("padout", "output", "pad", "c2p")}


def say(message):
    print(message, flush=True)


def read_liberty(path):
    """Return {cell: (inputs, output, function)} of the single-output combinational cells."""
    cells = {}
    name = None
    pins = {}
    current = None
    for line in open(path):
        match = re.match(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            if name:
                cells[name] = pins
            name, pins, current = match.group(1), {}, None
            continue
        match = re.match(r'^\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if match and name:
            current = match.group(1)
            pins[current] = {}
            continue
        match = re.match(r'^\s*(direction|function)\s*:\s*"?([^";]+)"?\s*;', line)
        if match and current:
            pins[current][match.group(1)] = match.group(2).strip()
    if name:
        cells[name] = pins
    functions = {}
    for cell, pins in cells.items():
        outputs = [pin for pin, attrs in pins.items() if attrs.get("direction") == "output"]
        inputs = [pin for pin, attrs in pins.items() if attrs.get("direction") == "input"]
        if len(outputs) == 1 and "function" in pins[outputs[0]]:
            functions[cell] = (inputs, outputs[0], pins[outputs[0]]["function"])
    return functions


def to_rpn(function, inputs):
    """Translate a Liberty function into postfix tokens over input indices."""
    tokens = re.findall(r"[A-Za-z_]\w*|[!'()*&+|^]|[01]", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return primary() + ["!"]
        if token == "(":
            result = expression()
            if take() != ")":
                raise ValueError(f"unbalanced function {function}")
        elif token in ("0", "1"):
            result = [token]
        elif token in inputs:
            result = [f"i{inputs.index(token)}"]
        else:
            raise ValueError(f"unknown name {token} in {function}")
        while peek() == "'":
            take()
            result = result + ["!"]
        return result

    def product():
        result = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            result = result + primary() + ["&"]
        return result

    def xor_term():
        result = product()
        while peek() == "^":
            take()
            result = result + product() + ["^"]
        return result

    def expression():
        result = xor_term()
        while peek() in ("+", "|"):
            take()
            result = result + xor_term() + ["|"]
        return result

    result = expression()
    if position != len(tokens):
        raise ValueError(f"trailing tokens in {function}")
    return result


def read_sram_ports():
    """Return {macro: [(pin, direction, width)]} from the kit's SRAM models."""
    ports = {}
    for path in SRAM_VERILOG.glob("RM_IHPSG13_1P_*_bm_bist.v"):
        text = path.read_text()
        module = re.search(r"^\s*module\s+(\w+)", text, re.M)
        if not module:
            continue
        entries = []
        for direction, msb, pin in re.findall(r"^\s*(input|output)\s*(?:\[(\d+):0\])?\s*(\w+)\s*;", text, re.M):
            entries.append((pin, direction, int(msb) + 1 if msb else 1))
        ports[module.group(1)] = entries
    return ports


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def parse_netlist(path):
    """Return (ports, instances) of a flat structural netlist."""
    text = Path(path).read_text()
    modules = re.findall(r"^module\s+(\w+)", text, re.M)
    if len(modules) != 1:
        raise SystemExit(f"{path}: expected one flat module, found {len(modules)}")
    if re.search(r"^\s*assign\s", text, re.M):
        raise SystemExit(f"{path}: assign statements are not supported")
    ports = []
    for direction, msb, lsb, names in re.findall(r"^\s*(input|output)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = name.strip()
            if msb:
                for bit in range(int(lsb), int(msb) + 1):
                    ports.append((direction, f"{name}[{bit}]"))
            else:
                ports.append((direction, name))
    instances = []
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.M | re.S)
    for master, name, body in pattern.findall(text):
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)", body):
            value = value.strip()
            if value.startswith("{"):
                pins[pin] = [clean(net) for net in value[1:-1].split(",")]
            elif value:
                pins[pin] = clean(value)
        instances.append((master, clean(name), pins))
    return ports, instances


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()
    start = time.time()
    if not LIBERTY.exists():
        raise SystemExit(f"no Liberty at {LIBERTY}: is PDK_ROOT set?")

    digest = hashlib.sha256(Path(args.netlist).read_bytes()).hexdigest()
    say(f"Netlist {args.netlist}, sha256 {digest}")
    functions = read_liberty(LIBERTY)
    srams = read_sram_ports()
    ports, instances = parse_netlist(args.netlist)
    say(f"Read {len(instances)} instances, {len(ports)} port bits, {len(functions)} combinational cell functions")

    nets = {}

    def net_id(name):
        if name not in nets:
            nets[name] = len(nets)
        return nets[name]

    types = {}
    lines = []
    apart = Counter()
    kinds = Counter()
    port_direction = dict((name, direction) for direction, name in ports)
    for master, name, pins in instances:
        if NO_LOGIC.match(master):
            apart[master] += 1
            continue
        unit = (units.unit_of(name, master) or "-").replace(" ", "~")
        if master in FLOPS:
            order, output, kind = FLOPS[master], "Q", "flop"
        elif master in CLOCK_GATES:
            order, output, kind = CLOCK_GATES[master], "GCLK", "icg"
        elif master in PADS:
            tag, direction, pad, core = PADS[master]
            if port_direction.get(pins.get(pad)) != direction:
                raise SystemExit(f"pad {name} is not on an {direction} port")
            lines.append(f"{tag} {name} {pins[pad]} {net_id(pins[core]) if core in pins else -1}")
            kinds[tag] += 1
            continue
        elif master in srams:
            inputs, outputs = [], []
            for pin, direction, width in srams[master]:
                value = pins.get(pin)
                bits = value if isinstance(value, list) else [value]
                if isinstance(value, list) and len(value) != width:
                    raise SystemExit(f"{name}.{pin}: {len(value)} bits connected, {width} expected")
                ids = [net_id(bit) if bit else -1 for bit in bits]
                (outputs if direction == "output" else inputs).extend(ids)
            lines.append(f"sram {name} {unit} {len(inputs)} {' '.join(map(str, inputs))} "
                         f"{len(outputs)} {' '.join(map(str, outputs))}")
            kinds["sram"] += 1
            continue
        elif master in functions:
            order, output, function = functions[master]
            kind = "tie" if function in ("0", "1") else "comb"
            if master not in types:
                types[master] = (kind, order, output, to_rpn(function, order))
        else:
            raise SystemExit(f"no model for cell {master} ({name})")
        if master not in types:
            types[master] = (kind, order, output, [])
        connected = [net_id(pins[pin]) if isinstance(pins.get(pin), str) else -1 for pin in order]
        out = net_id(pins[output]) if isinstance(pins.get(output), str) else -1
        lines.append(f"cell {master} {name} {unit} {' '.join(map(str, connected))} {out}")
        kinds[kind] += 1

    with open(args.output, "w") as out:
        out.write(f"# generated by atpg/model.py from {args.netlist}; do not edit\n")
        out.write(f"netlist_sha256 {digest}\n")
        out.write(f"nets {len(nets)}\n")
        for name, index in nets.items():
            out.write(f"net {index} {name}\n")
        for master, (kind, order, output, rpn) in sorted(types.items()):
            out.write(f"type {master} {kind} {len(order)} {' '.join(order)} {output} {len(rpn)} {' '.join(rpn)}\n")
        for direction, name in ports:
            out.write(f"port {direction} {name}\n")
        for line in lines:
            out.write(line + "\n")
        for master, count in sorted(apart.items()):
            out.write(f"apart {master} {count}\n")
    say("Cells by kind: " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))
    say("Counted apart: " + ", ".join(f"{master} {count}" for master, count in sorted(apart.items())))
    say(f"Wrote {args.output} ({len(nets)} nets) in {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
