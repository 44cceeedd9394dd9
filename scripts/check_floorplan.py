#!/usr/bin/env python3
import os
import re
import sys

# Outside OpenROAD, run again under its Python.
try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", os.path.abspath(__file__)] + sys.argv[1:])

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# TARGETS
# Utilization at placement may sit up to PLACED_MARGIN points under the target,
# which the clock tree and hold repair take up, and never over it.
UTILIZATION = {"rmu_slice": 52.0, "rmu_walker": 54.0}
PLACED_MARGIN = 6.0
TOP_LAYER = {"rmu_slice": "M6", "rmu_walker": "M6", "rmu_top": "M7"}
CHANNEL_MAX_UM = 12.0
EAST_STRIP_UM = 16.0  # rows east of the walker for the page-table port buffers
SCAN_CHAINS = {"rmu_slice": 4, "rmu_walker": 4, "rmu_top": 12}  # chains of the level's own flops
SCAN_LENGTH_MAX = 1000
PIN_SIDES = {
    "rmu_slice": [("*", "south")],
    "rmu_walker": [("ptw_*", "east"), ("*", "south")],
    "rmu_top": [
        ("req_*", "west"),
        ("xlt_*", "east"),
        ("cpl_*", "east"),
        ("ptw_*", "east"),
        ("s_axi_*", "north"),
        ("irq", "north"),
        ("*", "south"),
    ],
}
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


def settings(level):
    values = {}
    for path in (f"{ROOT}/flow/common.mk", f"{ROOT}/flow/{level}/config.mk"):
        for line in open(path):
            match = re.match(r"export\s+(\w+)\s*:?=\s*(.*?)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2)
    return values


def glob(pattern, name):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


class Check:
    def __init__(self, block):
        self.block = block
        self.dbu = block.getDbUnitsPerMicron()
        self.failures = []

    def um(self, value):
        return value / self.dbu

    def expect(self, condition, message):
        print(("ok    " if condition else "FAIL  ") + message)
        if not condition:
            self.failures.append(message)

    def macros(self):
        return [inst for inst in self.block.getInsts() if inst.getMaster().isBlock()]

    # UTILIZATION
    def utilization(self, level):
        core = self.block.getCoreArea()
        core_area = core.dx() * core.dy()
        used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in self.block.getInsts())
        percent = 100.0 * used / core_area
        if level in UTILIZATION:
            target = UTILIZATION[level]
            self.expect(target - PLACED_MARGIN <= percent <= target,
                        f"utilization {percent:.1f}% within {target - PLACED_MARGIN:.0f} to {target:.0f}%")
        else:
            print(f"info  utilization {percent:.1f}% (set by the partitions)")

    # MACROS AND KEEP-OUTS
    def keep_outs(self, halo_um):
        halo = round(halo_um * self.dbu)
        core = self.block.getCoreArea()
        cells = [inst for inst in self.block.getInsts()
                 if not inst.getMaster().isBlock() and inst.getMaster().getType() != "CORE_WELLTAP"]
        macros = self.macros()
        for macro in macros:
            box = macro.getBBox()
            self.expect(macro.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"),
                        f"{macro.getName()} is fixed")
            self.expect(box.xMin() >= core.xMin() and box.yMin() >= core.yMin()
                        and box.xMax() <= core.xMax() and box.yMax() <= core.yMax(),
                        f"{macro.getName()} lies inside the core")
            inside = 0
            for cell in cells:
                cell_box = cell.getBBox()
                if (cell_box.xMax() > box.xMin() - halo and cell_box.xMin() < box.xMax() + halo
                        and cell_box.yMax() > box.yMin() - halo and cell_box.yMin() < box.yMax() + halo):
                    inside += 1
            self.expect(inside == 0, f"no cell within {halo_um} um of {macro.getName()} ({inside})")
        for index, first in enumerate(macros):
            for second in macros[index + 1:]:
                a, b = first.getBBox(), second.getBBox()
                overlap = a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()
                self.expect(not overlap, f"{first.getName()} and {second.getName()} do not overlap")

    def placed(self):
        unplaced = [inst.getName() for inst in self.block.getInsts() if not inst.isPlaced()]
        self.expect(not unplaced, f"every instance is placed ({len(unplaced)} not)")
        open_supply = 0
        for inst in self.block.getInsts():
            for iterm in inst.getITerms():
                if iterm.getSigType() in ("POWER", "GROUND") and iterm.getNet() is None:
                    open_supply += 1
        self.expect(open_supply == 0, f"every supply pin is connected ({open_supply} open)")

    # MACRO ORIENTATION
    def orientation(self, name_pattern, orient, side=None):
        found = [inst for inst in self.macros() if glob(name_pattern, inst.getName())]
        self.expect(len(found) > 0, f"a macro matches {name_pattern}")
        core = self.block.getCoreArea()
        middle = (core.xMin() + core.xMax()) / 2
        for inst in found:
            self.expect(inst.getOrient() == orient, f"{inst.getName()} is {orient} ({inst.getOrient()})")
            if side:
                center = (inst.getBBox().xMin() + inst.getBBox().xMax()) / 2
                actual = "west" if center < middle else "east"
                self.expect(actual == side, f"{inst.getName()} is on the {side} side")
        return found

    def slice_macros(self):
        data0 = self.orientation("*u_data0*", "MY", "west")
        tag0 = self.orientation("*u_tag0*", "MY", "west")
        tag1 = self.orientation("*u_tag1*", "R0", "east")
        data1 = self.orientation("*u_data1*", "R0", "east")
        if data0 and tag0 and tag1 and data1:
            self.expect(data0[0].getBBox().xMax() < tag0[0].getBBox().xMin()
                        and tag1[0].getBBox().xMax() < data1[0].getBBox().xMin(),
                        "tag SRAMs sit next to the logic column, data SRAMs outside them")

    def walker_macros(self):
        self.orientation("*", "MY", "west")

    def top_macros(self):
        core = self.block.getCoreArea()
        slices = sorted((inst for inst in self.macros() if inst.getMaster().getName() == "rmu_slice"),
                        key=lambda inst: inst.getName())
        self.expect(len(slices) == 4, f"four slices ({len(slices)})")
        middle = (core.yMin() + core.yMax()) / 2
        for inst in slices:
            north = inst.getBBox().yMin() > middle
            wanted = "R0" if north else "MX"
            self.expect(inst.getOrient() == wanted,
                        f"{inst.getName()} in the {'north' if north else 'south'} row is {wanted}, port edge on the spine")
        columns = sorted({inst.getBBox().xMin() for inst in slices})
        self.expect(len(columns) == 2, "slices stand in two columns")
        if len(columns) == 2:
            west = [inst for inst in slices if inst.getBBox().xMin() == columns[0]]
            gap = self.um(columns[1] - west[0].getBBox().xMax())
            self.expect(0 < gap <= CHANNEL_MAX_UM, f"channel between the columns {gap:.1f} um, at most {CHANNEL_MAX_UM}")
        if len(columns) == 2 and slices:
            rows = sorted({inst.getBBox().yMin() for inst in slices})
            spine = (min(inst.getBBox().yMax() for inst in slices), max(rows))
            width = slices[0].getBBox().getDX()
            channels = [(columns[0] + width, columns[1]), (columns[1] + width, columns[1] + width + round(CHANNEL_MAX_UM * self.dbu))]
            logic = 0
            for inst in self.block.getInsts():
                master = inst.getMaster()
                if master.isBlock() or master.getType() == "CORE_WELLTAP" or re.match(r"(BUF|INV|HB)", master.getName()):
                    continue
                box = inst.getBBox()
                x, y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
                if any(low < x < high for low, high in channels) and not spine[0] < y < spine[1]:
                    logic += 1
            self.expect(logic == 0, f"channels beside the slice columns hold no logic ({logic} cells)")
        walkers = [inst for inst in self.macros() if inst.getMaster().getName() == "rmu_walker"]
        self.expect(len(walkers) == 1, "one walker")
        for walker in walkers:
            box = walker.getBBox()
            self.expect(walker.getOrient() == "R0", "walker is R0, page-table pins east")
            # The walker stands 16 um in from the east edge, over a strip of
            # rows for the page-table port buffers (RMU_EAST_STRIP, run top-10).
            east = (core.xMax() - box.xMax()) / self.dbu
            self.expect(east <= EAST_STRIP_UM + 1 and core.yMax() - box.yMax() < self.dbu,
                        f"walker sits in the north-east corner ({east:.1f} um from the east edge, at most {EAST_STRIP_UM + 1})")
            if len(columns) == 2:
                gap = self.um(box.xMin() - (columns[1] + slices[0].getBBox().getDX()))
                self.expect(0 < gap <= CHANNEL_MAX_UM, f"channel before the walker {gap:.1f} um, at most {CHANNEL_MAX_UM}")

    # PINS
    def pin_sides(self, level, top_layer):
        die = self.block.getDieArea()
        rules = PIN_SIDES[level]
        wrong = []
        high = []
        boxes = {}
        for bterm in self.block.getBTerms():
            if bterm.getSigType() in ("POWER", "GROUND"):
                continue
            name = bterm.getName()
            want = next(side for pattern, side in rules if glob(pattern, name.split("[")[0]) or glob(pattern, name))
            pins = bterm.getBPins()
            if not pins or not pins[0].getBoxes():
                wrong.append(f"{name} unplaced")
                continue
            box = pins[0].getBoxes()[0]
            boxes[name] = box
            edges = {"west": box.xMin() == die.xMin(), "east": box.xMax() == die.xMax(),
                     "south": box.yMin() == die.yMin(), "north": box.yMax() == die.yMax()}
            side = next((edge for edge, touches in edges.items() if touches), None)
            if side != want:
                wrong.append(f"{name} on {side}, wants {want}")
            if LAYERS.index(box.getTechLayer().getName()) > LAYERS.index(top_layer):
                high.append(name)
        self.expect(not wrong, "every port on its side" + (": " + "; ".join(wrong[:5]) if wrong else ""))
        self.expect(not high, f"no pin above {top_layer}" + (": " + ", ".join(high[:5]) if high else ""))
        if level == "rmu_top":
            walker = next((inst for inst in self.macros() if inst.getMaster().getName() == "rmu_walker"), None)
            if walker:
                beside = all(walker.getBBox().yMin() <= box.yMin() for name, box in boxes.items() if name.startswith("ptw_"))
                below = all(box.yMax() <= walker.getBBox().yMin() for name, box in boxes.items()
                            if name.startswith(("xlt_", "cpl_")))
                above = all(box.xMin() >= walker.getBBox().xMin() for name, box in boxes.items()
                            if name.startswith("s_axi_") or name == "irq")
                self.expect(beside, "ptw_ pins beside the walker")
                self.expect(below, "xlt_ and cpl_ pins beside the east region")
                self.expect(above, "s_axi_ and irq pins above the east region")

    # SCAN CHAINS
    def follow(self, net, seen):
        # The scan flop or scan output that a chain net reaches, through buffers and inverters
        for iterm in net.getITerms():
            if not iterm.isInputSignal() or iterm.getInst() in seen:
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if master.startswith("SDFH") and iterm.getMTerm().getName() == "SI":
                return inst
            if re.match(r"(BUF|INV|HB)", master):
                outputs = [term for term in inst.getITerms() if term.isOutputSignal()]
                if outputs and outputs[0].getNet():
                    found = self.follow(outputs[0].getNet(), seen | {inst})
                    if found is not None:
                        return found
        for bterm in net.getBTerms():
            if bterm.getName().startswith("scan_out"):
                return bterm
        return None

    def scan(self, level):
        flops = [inst for inst in self.block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
        plain = [inst.getName() for inst in self.block.getInsts()
                 if re.match(r"(DFF|DHL|DLL)", inst.getMaster().getName())]
        self.expect(not plain, f"every flop is a scan flop ({len(plain)} not)")
        open_enable = [inst for inst in flops if inst.findITerm("SE").getNet() is None]
        self.expect(not open_enable, f"every scan flop has its scan enable ({len(open_enable)} open)")
        chained = set()
        chains = 0
        for bterm in self.block.getBTerms():
            match = re.fullmatch(r"scan_in\[(\d+)\]", bterm.getName())
            if not match or bterm.getNet() is None:
                continue
            net = bterm.getNet()
            length = 0
            end = None
            seen = set()
            while net is not None:
                reached = self.follow(net, seen)
                if reached is None or isinstance(reached, odb.dbBTerm):
                    end = reached
                    break
                if reached in seen:
                    break
                seen.add(reached)
                length += 1
                net = reached.findITerm("QN").getNet()
            if length == 0:
                continue
            chains += 1
            chained |= seen
            bit = match.group(1)
            self.expect(end is not None and end.getName() == f"scan_out[{bit}]",
                        f"chain from scan_in[{bit}] ends on scan_out[{bit}] ({end.getName() if end else 'nowhere'})")
            self.expect(length <= SCAN_LENGTH_MAX, f"chain {bit} has {length} flops, at most {SCAN_LENGTH_MAX}")
        expected = SCAN_CHAINS[level]
        self.expect(chains == expected, f"{expected} chains of this level's own flops ({chains})")
        self.expect(len(chained) == len(flops), f"every scan flop is on a chain ({len(flops) - len(chained)} not)")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_floorplan.py LEVEL PLACED.odb")
    level, path = sys.argv[1], sys.argv[2]
    if not os.path.isfile(path):
        sys.exit(f"FAIL  {path} is missing")
    flow = settings(level)
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    check = Check(db.getChip().getBlock())

    check.expect(flow.get("MAX_ROUTING_LAYER") == TOP_LAYER[level],
                 f"flow routes up to {TOP_LAYER[level]} ({flow.get('MAX_ROUTING_LAYER')})")
    check.utilization(level)
    halo = float(flow.get("MACRO_ROWS_HALO_X", "0"))
    check.expect(halo > 0 and halo == float(flow.get("MACRO_ROWS_HALO_Y", "0")), f"macro keep-out {halo} um")
    check.placed()
    check.keep_outs(halo)
    {"rmu_slice": check.slice_macros, "rmu_walker": check.walker_macros, "rmu_top": check.top_macros}[level]()
    check.pin_sides(level, TOP_LAYER[level])
    check.scan(level)

    if check.failures:
        print(f"FLOORPLAN CHECK FAILED: {len(check.failures)} of the targets missed")
        sys.exit(1)
    print("FLOORPLAN CHECK PASSED")


if __name__ == "__main__":
    main()
