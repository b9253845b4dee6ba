"""Units of the chip by instance name."""

import re

LOGIC_UNITS = [
    ("u_core.u_channelizer.", "channelizer"),
    ("u_core.u_conj_product.", "conjugate product"),
    ("u_core.u_combiner.", "combiner"),
    ("u_core.u_cordic.", "CORDIC"),
    ("u_core.u_unwrap.", "unwrap"),
    ("u_core.u_framer.", "framer"),
    ("u_core.u_spi_regs.", "SPI and registers"),
    ("u_core.u_mbist.", "BIST"),
]

PREFIXES = LOGIC_UNITS + [
    ("u_core.g_iq[", "SRAM wrappers"),
    ("u_core.g_phase[", "SRAM wrappers"),
    ("u_core.u_reset_sync.", "clock, reset and test"),
]

CLOCK_TREE = ("clkbuf", "clkdly", "clkload", "split_", "clkskew")


def unit_of(name, master):
    """Unit that a cell's name or master decides, or None for repair and synthesis cells."""
    if "IOPad" in master or master.startswith(("sg13g2_Corner", "sg13g2_Filler")):
        return "pads"
    if name.startswith("spare_"):
        return "spares"
    if name.startswith(CLOCK_TREE) or master == "sg13g2_slgcp_1" or "clock_mux" in name:
        return "clock, reset and test"
    if master.startswith("RM_IHPSG13") or re.match(r"sg13g2_s?df", master):
        for prefix, unit in PREFIXES:
            if name.startswith(prefix):
                return unit
        return "other registers"
    return None
