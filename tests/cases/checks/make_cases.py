#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# make_cases.py
# Writes the small placed designs of the check cases
# ------------------------------------------------------------------------------

"""Each case is a DEF of a few kit cells that breaks one target. The DEF files
are written at run time into the folder given as the only argument."""

import sys
from pathlib import Path

PITCH = 1080
ROW = 270

FLOP = "SDFHx1_ASAP7_75t_L"
BUFFER = "BUFx2_ASAP7_75t_L"
INVERTER = "INVx1_ASAP7_75t_L"
TIE_LOW = "TIELOx1_ASAP7_75t_L"


class Design:
    def __init__(self, name):
        self.name = name
        self.cells = []
        self.ports = []
        self.nets = {}

    def cell(self, name, master):
        self.cells.append((name, master))
        return name

    def port(self, name, direction):
        self.ports.append((name, direction))
        self.connect(name, "PIN", name)

    def connect(self, net, cell, pin):
        self.nets.setdefault(net, []).append((cell, pin))

    def text(self):
        width = PITCH * (len(self.cells) + 2)
        lines = [
            "VERSION 5.8 ;",
            'DIVIDERCHAR "/" ;',
            'BUSBITCHARS "[]" ;',
            f"DESIGN {self.name} ;",
            "UNITS DISTANCE MICRONS 1000 ;",
            f"DIEAREA ( 0 0 ) ( {width} {ROW * 20} ) ;",
            f"COMPONENTS {len(self.cells)} ;",
        ]
        for index, (name, master) in enumerate(self.cells):
            row = index % 16
            column = index // 16
            lines.append(f"    - {name} {master} + PLACED ( {PITCH * (column + 1)} {ROW * (row + 2)} ) N ;")
        lines.append("END COMPONENTS")
        lines.append(f"PINS {len(self.ports)} ;")
        for index, (name, direction) in enumerate(self.ports):
            lines.append(f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL")
            lines.append(f"      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( {216 * (index + 1)} {ROW * 19} ) N ;")
        lines.append("END PINS")
        lines.append(f"NETS {len(self.nets)} ;")
        for net, pins in self.nets.items():
            joined = " ".join(f"( {cell} {pin} )" for cell, pin in pins)
            lines.append(f"    - {net} {joined} + USE SIGNAL ;")
        lines.append("END NETS")
        lines.append("END DESIGN")
        return "\n".join(lines) + "\n"


def flop(design, name, clock, data, output, scan_in=None, scan_enable="scan_en"):
    design.cell(name, FLOP)
    design.connect(clock, name, "CLK")
    design.connect(data, name, "D")
    design.connect(output, name, "QN")
    design.connect(scan_enable, name, "SE")
    if scan_in is not None:
        design.connect(scan_in, name, "SI")


# ------------------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------------------

def fanout_over():
    """A register whose buffered output reaches 33 flops."""
    design = Design("wgrad_tile")
    design.port("clk", "INPUT")
    design.port("scan_en", "INPUT")
    design.port("data_in", "INPUT")
    flop(design, "launch", "clk", "data_in", "launch_q")
    design.cell("spread", BUFFER)
    design.connect("launch_q", "spread", "A")
    design.connect("spread_y", "spread", "Y")
    for index in range(33):
        flop(design, f"sink_{index}", "clk", "spread_y", f"sink_q_{index}")
    return design


def vt_over():
    """Ten logic cells, three of them SLVT (30%)."""
    design = Design("wgrad_tile")
    design.port("data_in", "INPUT")
    previous = "data_in"
    for index in range(10):
        flavour = "SL" if index < 3 else "L"
        name = design.cell(f"stage_{index}", f"INVx1_ASAP7_75t_{flavour}")
        design.connect(previous, name, "A")
        previous = f"stage_y_{index}"
        design.connect(previous, name, "Y")
    return design


def stages_long():
    """Two registers with 90 inverters between them."""
    design = Design("wgrad_tile")
    design.port("clk", "INPUT")
    design.port("scan_en", "INPUT")
    design.port("data_in", "INPUT")
    flop(design, "launch", "clk", "data_in", "chain_0")
    for index in range(90):
        name = design.cell(f"delay_{index}", INVERTER)
        design.connect(f"chain_{index}", name, "A")
        design.connect(f"chain_{index + 1}", name, "Y")
    flop(design, "capture", "clk", "chain_90", "capture_q")
    return design


def scan_enable_tied():
    """Two chains of three flops; the middle flop of chain 1 has its scan
    enable tied low, so that it takes D in shift."""
    return two_chains(tied=(1, 1))


def scan_enable_tied_free():
    """Two chains of three flops, every scan enable on scan_en."""
    return two_chains(tied=None)


def two_chains(tied):
    design = Design("wgrad_tile")
    for name in ("clk", "scan_en", "data_in", "scan_in[0]", "scan_in[1]"):
        design.port(name, "INPUT")
    for name in ("scan_out[0]", "scan_out[1]"):
        design.port(name, "OUTPUT")
    design.cell("tie", TIE_LOW)
    design.connect("tied_low", "tie", "L")
    for chain in range(2):
        previous = f"scan_in[{chain}]"
        for stage in range(3):
            enable = "tied_low" if (chain, stage) == tied else "scan_en"
            output = f"chain_{chain}_q_{stage}"
            flop(design, f"chain_{chain}_flop_{stage}", "clk", "data_in", output, previous, enable)
            previous = output
        design.cell(f"out_{chain}", BUFFER)
        design.connect(previous, f"out_{chain}", "A")
        design.connect(f"scan_out[{chain}]", f"out_{chain}", "Y")
    return design


def scan_flop_off_chain():
    """Two chains of three flops, and a seventh scan flop whose scan input
    is fed from data_in, so that it lies on no chain."""
    design = scan_enable_tied_free()
    flop(design, "stray_flop", "clk", "data_in", "stray_q", "data_in")
    return design


CASES = {
    "fanout_over": fanout_over,
    "vt_over": vt_over,
    "stages_long": stages_long,
    "scan_enable_tied": scan_enable_tied,
    "scan_flop_off_chain": scan_flop_off_chain,
}


def main():
    folder = Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)
    for name, build in CASES.items():
        (folder / f"{name}.def").write_text(build().text())


if __name__ == "__main__":
    main()
