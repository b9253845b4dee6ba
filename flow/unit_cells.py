#!/usr/bin/env python3
"""Per-unit cell counts from a hierarchical Yosys stat report."""
import re
import sys

UNITS = ["channelizer", "conj_product", "combiner", "cordic", "unwrap", "framer",
         "spi_regs", "mbist", "sram_iq", "sram_phase", "clock_mux", "reset_sync"]


def parse(path):
    modules = {}
    name = None
    in_sub = False
    for line in open(path):
        header = re.match(r"^=== (.+) ===$", line)
        if header:
            name = header.group(1)
            modules[name] = {"cells": {}, "subs": {}}
            in_sub = False
            continue
        if name is None or name == "design hierarchy":
            continue
        if re.match(r"^\s+\d+\s+-\s+submodules", line):
            in_sub = True
            continue
        sub = re.match(r"^\s+(\d+)\s+-\s+(\S+)$", line)
        if in_sub and sub:
            modules[name]["subs"][sub.group(2)] = int(sub.group(1))
            continue
        cell = re.match(r"^\s+(\d+)\s+([0-9.E+]+)\s+((sg13g2|RM_IHPSG13)\S+)$", line)
        if cell:
            modules[name]["cells"][cell.group(3)] = (int(cell.group(1)), float(cell.group(2)))
    return modules


def totals(modules, name, memo):
    if name in memo:
        return memo[name]
    cells = buffers = flops = 0
    area = 0.0
    for cell, (count, cell_area) in modules[name]["cells"].items():
        if cell.startswith("RM_") or "IOPad" in cell:
            continue
        cells += count
        area += cell_area
        if re.match(r"sg13g2_buf_\d+$", cell):
            buffers += count
        if re.match(r"sg13g2_s?dfrbpq?_\d+$", cell):
            flops += count
    for sub, count in modules[name]["subs"].items():
        sub_cells, sub_buffers, sub_flops, sub_area = totals(modules, sub, memo)
        cells += count * sub_cells
        buffers += count * sub_buffers
        flops += count * sub_flops
        area += count * sub_area
    memo[name] = (cells, buffers, flops, area)
    return memo[name]


def main():
    modules = parse(sys.argv[1])
    level = sys.argv[2] if len(sys.argv) > 2 else "das_demod"
    memo = {}
    core = modules["das_core"]
    rows = []
    for unit in UNITS:
        matches = [m for m in core["subs"] if re.search(r"(^|\\)%s(\\|$)" % unit, m)]
        for module in matches:
            cells, buffers, flops, area = totals(modules, module, memo)
            count = core["subs"][module]
            rows.append((unit, count, count * cells, count * (cells - buffers), count * flops, count * area))
    top = totals(modules, level, memo)
    print("%-14s %5s %8s %10s %6s %11s" % ("unit", "inst", "cells", "no buffers", "flops", "area_um2"))
    for row in rows:
        print("%-14s %5d %8d %10d %6d %11.0f" % row)
    print("%-14s %5s %8d %10d %6d %11.0f" % (level, "", top[0], top[0] - top[1], top[2], top[3]))


main()
