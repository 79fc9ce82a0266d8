# writes a TSV table of the cells that placement, clock tree and repair added, by class and group
import argparse
import re
import sys
from collections import defaultdict

import odb
from openroad import Design, Tech

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
REPEATER = re.compile(r"^(BUF|INV|HB|CKINV)")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}
SCAN_PINS = {"reg:SI", "reg:SE", "tile:scan_in", "tile:scan_en", "port:scan_out"}
RESET_PORTS = {"port:rst_n", "port:reg_rst_n", "port:test_mode"}
RESET_MODULES = ("u_reset_control", "u_reset_mux", "u_sync")
ORDER = ["clock tree", "hold buffers", "repair buffers", "port buffers", "tie cells", "rebuilt logic"]


def plain(name):
    return name.replace("\\", "")


def synthesized_names(path):
    with open(path) as handle:
        text = handle.read()
    names = {plain(match.group(2)) for match in INSTANCE.finditer(text) if match.group(1) not in KEYWORDS}
    if not names:
        sys.exit(f"no instances read from {path}")
    return names


def read_power(path):
    power = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            sys.exit(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"{path}:{number}: {len(fields)} fields")
            power[fields[0]] = (fields[1], float(fields[-1]))
    return power


class Layout:
    def __init__(self, synthesized):
        self.synthesized = synthesized

    def added(self, inst):
        master = inst.getMaster()
        if master.isBlock() or PHYSICAL.match(master.getName()):
            return False
        return plain(inst.getName()) not in self.synthesized

    @staticmethod
    def repeater(inst):
        return REPEATER.match(inst.getMaster().getName()) and not inst.getName().startswith("clkbuf")

    @staticmethod
    def pin_key(term):
        if isinstance(term, odb.dbBTerm):
            return "port:" + re.sub(r"\[\d+\]$", "", term.getName())
        master = term.getInst().getMaster()
        pin = re.sub(r"\[\d+\]$", "", term.getMTerm().getName())
        if master.isBlock():
            return ("sram:" if master.getName().startswith("fakeram") else "tile:") + pin
        return ("reg:" if master.isSequential() else "logic:") + pin

    @staticmethod
    def driver(net):
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                return iterm
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm
        return None

    # driver at the head of the chain of repeaters
    def root(self, inst):
        for _ in range(1000):
            inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet()]
            if not inputs:
                return None
            term = self.driver(inputs[0].getNet())
            if term is None or isinstance(term, odb.dbBTerm):
                return term
            upstream = term.getInst()
            if not self.repeater(upstream):
                return term
            inst = upstream
        sys.exit(f"repeater loop at {inst.getName()}")

    def leaves(self, inst):
        found = []
        stack = [inst]
        while stack:
            current = stack.pop()
            for output in current.getITerms():
                if not output.isOutputSignal() or not output.getNet():
                    continue
                net = output.getNet()
                for sink in net.getITerms():
                    if not sink.isInputSignal():
                        continue
                    downstream = sink.getInst()
                    if self.repeater(downstream):
                        stack.append(downstream)
                    else:
                        found.append(sink)
                found += [bterm for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
        return found


def module(term):
    if term is None or isinstance(term, odb.dbBTerm):
        return ""
    return plain(term.getInst().getName()).split(".")[0]


def hold_group(root_key, root_module, leaves):
    if any(leaf.startswith("sram:") for leaf in leaves):
        return "SRAM input pins"
    if any(leaf.startswith("tile:") for leaf in leaves):
        return "tile input pins"
    if leaves and leaves <= SCAN_PINS:
        return "scan and shift paths"
    if root_key in RESET_PORTS or root_module.startswith(RESET_MODULES):
        return "reset and synchronizers"
    if root_key.startswith("port:") or any(leaf.startswith("port:") for leaf in leaves):
        return "port registers"
    return "other registers"


def net_group(root_key, root_module, leaves, leaf_modules):
    if root_key.startswith("tile:sum_out"):
        if any(leaf.startswith("tile:sum_in") for leaf in leaves):
            return "lane sum between tiles"
        return "lane sum to the record units"
    if any(leaf.startswith("tile:beat") for leaf in leaves):
        return "pixel broadcast to the tiles"
    if any(leaf.startswith(("tile:cfg", "tile:band_enable")) for leaf in leaves):
        return "configuration bus to the tiles"
    if root_module == "u_config_loader" and "u_broadcast" in leaf_modules:
        return "configuration bus to the tiles"
    if "tile:rst" in leaves or root_key in RESET_PORTS or root_module.startswith(RESET_MODULES):
        return "reset"
    if root_key.startswith("sram:") or any(leaf.startswith("sram:") for leaf in leaves):
        return "SRAM pins"
    if root_key.startswith(("port:scan_in", "port:scan_en", "tile:scan_out")) or (leaves and leaves <= SCAN_PINS):
        return "scan"
    if root_key.startswith("port:") or any(leaf.startswith("port:") for leaf in leaves):
        return "ports"
    return "other"


def classify(layout, inst):
    name = plain(inst.getName())
    cell = inst.getMaster().getName()
    if name.startswith("clkbuf_sram"):
        return "clock tree", "SRAM leaf copies"
    if name.startswith("clkbuf"):
        return "clock tree", "tree buffers and inverters"
    if cell.startswith("TIE"):
        return "tie cells", "tile and register tie-offs"
    if not layout.repeater(inst):
        return "rebuilt logic", "cells of rebuilt cones"
    if re.match(r"^(input|output)\d+$", name):
        return "port buffers", name.rstrip("0123456789") + " ports"
    root = layout.root(inst)
    root_key = layout.pin_key(root) if root is not None else "none"
    ends = layout.leaves(inst)
    leaves = {layout.pin_key(leaf) for leaf in ends}
    if name.startswith("hold"):
        return "hold buffers", hold_group(root_key, module(root), leaves)
    leaf_modules = {module(leaf) for leaf in ends}
    return "repair buffers", net_group(root_key, module(root), leaves, leaf_modules)


def main():
    parser = argparse.ArgumentParser(prog="openroad -python scripts/added_cells.py")
    parser.add_argument("synthesized")
    parser.add_argument("layout")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--power")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    tech = Tech()
    design = Design(tech)
    if args.layout.endswith(".def"):
        if not args.lef:
            sys.exit("a DEF needs --lef")
        for lef in args.lef:
            tech.readLef(lef)
        design.readDef(args.layout)
    else:
        design.readDb(args.layout)
    block = design.getBlock()
    if block is None:
        sys.exit(f"no design in {args.layout}")
    layout = Layout(synthesized_names(args.synthesized))
    power = read_power(args.power) if args.power else {}
    dbu = block.getDbUnitsPerMicron()

    # added cells by class and group
    rows = defaultdict(lambda: [0, 0.0, 0.0])
    physical = defaultdict(lambda: [0, 0.0])
    placed = set()
    standard_power = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        name = plain(inst.getName())
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if PHYSICAL.match(master.getName()):
            kind = "taps" if master.getName().startswith("TAPCELL") else "fill and decaps"
            physical[kind][0] += 1
            physical[kind][1] += area
            continue
        if master.isBlock():
            continue
        placed.add(name)
        watts = 0.0
        if args.power:
            if name not in power:
                sys.exit(f"{name} is not in {args.power}")
            watts = power[name][1]
            standard_power += watts
        if not layout.added(inst):
            continue
        row = rows[classify(layout, inst)]
        row[0] += 1
        row[1] += area
        row[2] += watts
    removed = len(layout.synthesized - {plain(inst.getName()) for inst in block.getInsts()})

    # openroad prints its own lines on stdout, so the table goes to a file
    def milliwatts(watts):
        return f"{watts * 1e3:.3f}" if args.power else ""

    def share(watts):
        return f"{100 * watts / standard_power:.1f}" if standard_power else ""

    with open(args.out, "w") as table:
        table.write("class\tgroup\tcells\tarea_um2\tpower_mw\tpower_share_pct\n")
        total = [0, 0.0, 0.0]
        for kind in ORDER:
            for key in sorted((key for key in rows if key[0] == kind), key=lambda key: -rows[key][0]):
                cells, area, watts = rows[key]
                total = [total[0] + cells, total[1] + area, total[2] + watts]
                table.write(f"{key[0]}\t{key[1]}\t{cells}\t{area:.2f}\t{milliwatts(watts)}\t{share(watts)}\n")
        table.write(f"all added\t\t{total[0]}\t{total[1]:.2f}\t{milliwatts(total[2])}\t{share(total[2])}\n")
        table.write(f"synthesized cells taken out\t\t{-removed}\t\t\t\n")
        table.write(f"standard cells placed\t\t{len(placed)}\t\t{milliwatts(standard_power)}\t\n")
        for kind, (cells, area) in sorted(physical.items()):
            table.write(f"not counted\t{kind}\t{cells}\t{area:.2f}\t\t\n")

main()
