#!/usr/bin/env python3
"""Check a placed level against its floorplan, pin and scan targets.

Exits with 1 on any miss, and with 2 when the check cannot run.
"""

import argparse
import os
import re
import sys
from pathlib import Path

ROOT = Path(os.path.abspath(__file__)).parents[1]
sys.path.insert(0, str(ROOT / "flow" / "lib"))

try:
    import odb
except ImportError:
    odb = None

TAP_REACH = 30.0
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

# pin sides and the layers that each level may use
SLICE = {
    "utilization": 62.0,
    "signal_layers": ("M1", "M6"),
    "supply_layer": "M6",
    "scan_chains": 2,
    "sides": [
        ("west", r"rx_fast|rx_slow|scan_clk|rx_rst_n|rate_sel|rate_ack|win_sample\[\d+\]|win_valid"),
        ("east", r"(coef_value|train_symbol|cfg_target|cfg_soft_shift|soft_value|grad_sum)\[\d+\]"
                 r"|train_en|soft_valid|grad_valid"),
        ("south", r"scan_en|test_mode|scan_in\[\d+\]|scan_out\[\d+\]"),
    ],
    "middle": r"rx_fast|rx_slow|scan_clk|rx_rst_n|rate_sel|rate_ack",
    "ordered": r"win_sample\[(\d+)\]",
}

TOP = {
    "aspect": (1.4, 1.6),
    "channel": 10.0,
    "halo": 2.0,
    "sram_gap": 8.0,
    "signal_layers": ("M2", "M7"),
    "power_layers": ("M8", "M9"),
    "scan_chains": 8,
    "sides": [
        ("west", r"rx_fast|rx_slow|scan_clk|rx_rst_n|adc_sample\[\d+\]|adc_burst"),
        ("north", r"mac_\w+(\[\d+\])?|hclk|hresetn|ahb_\w+(\[\d+\])?"),
        ("east", r"ldpc_soft\[\d+\]|ldpc_valid"),
        ("south", r"scan_en|test_mode|scan_in\[\d+\]|scan_out\[\d+\]"),
    ],
    "middle": r"rx_fast|rx_slow|scan_clk|rx_rst_n",
    "ordered": r"adc_sample\[(\d+)\]",
    "slices": [f"u_slice_{index}" for index in range(4)],
    "srams": ["u_store/u_sram/u_bank_0", "u_store/u_sram/u_bank_1"],
}


class Report:
    def __init__(self):
        self.misses = 0

    def check(self, name, ok, detail):
        print(f"{'pass' if ok else 'MISS'}  {name}: {detail}")
        if not ok:
            self.misses += 1


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def load(path):
    if not path.exists():
        print(f"cannot run: {path} does not exist")
        sys.exit(2)
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    return db, db.getChip().getBlock()


def reach_dbu(block, microns):
    return int(microns * block.getDbUnitsPerMicron())


def plain(name):
    return name.replace("\\", "")


def pin_side(block, bterm):
    die = block.getDieArea()
    boxes = [pin.getBBox() for pin in bterm.getBPins()]
    if not boxes:
        return None, None, None
    box = boxes[0]
    x = (box.xMin() + box.xMax()) / 2
    y = (box.yMin() + box.yMax()) / 2
    distances = {
        "west": x - die.xMin(), "east": die.xMax() - x,
        "south": y - die.yMin(), "north": die.yMax() - y,
    }
    layer = bterm.getBPins()[0].getBoxes()[0].getTechLayer().getName()
    return min(distances, key=distances.get), (x, y), layer


def check_pins(report, block, spec):
    die = block.getDieArea()
    height = die.dy()
    wrong, unplaced, layers = [], [], set()
    positions = {}
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        side, position, layer = pin_side(block, bterm)
        if side is None:
            unplaced.append(name)
            continue
        layers.add(layer)
        positions[name] = position
        expected = [edge for edge, pattern in spec["sides"] if re.fullmatch(pattern, name)]
        if not expected or side != expected[0]:
            wrong.append(f"{name} on {side}" + (f", not {expected[0]}" if expected else ", no side given"))
    report.check("pins placed", not unplaced, f"{len(unplaced)} unplaced {unplaced[:5]}")
    report.check("pin sides", not wrong, f"{len(positions)} pins, {len(wrong)} on the wrong side {wrong[:5]}")
    far = [name for name, (x, y) in positions.items()
           if re.fullmatch(spec["middle"], name) and abs(y - (die.yMin() + height / 2)) > 0.15 * height]
    report.check("clock pins at the middle of the west edge", not far, f"{len(far)} away {far[:5]}")
    order = sorted((int(re.fullmatch(spec["ordered"], name).group(1)), y)
                   for name, (x, y) in positions.items() if re.fullmatch(spec["ordered"], name))
    reversed_pairs = [f"{a[0]}>{b[0]}" for a, b in zip(order, order[1:]) if b[1] > a[1]]
    report.check("symbol order north to south", order and not reversed_pairs,
                 f"{len(order)} pins, {len(reversed_pairs)} out of order {reversed_pairs[:5]}")
    return layers


def check_taps(report, block):
    rows = {}
    for row in block.getRows():
        rows[row.getBBox().yMin()] = row.getBBox().yMax()
    taps = {}
    cells = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        if master.getType() == "CORE_WELLTAP":
            taps.setdefault(box.yMin(), []).append((box.xMin() + box.xMax()) / 2)
        else:
            cells.append(box)
    reach = TAP_REACH * block.getDbUnitsPerMicron()
    bottoms = sorted(rows)
    far = 0
    for box in cells:
        centre = (box.xMin() + box.xMax()) / 2
        # a cell before legalization counts in the nearest row
        row = min(bottoms, key=lambda y: abs(y - box.yMin()))
        height = rows[row] - row
        # each well is shared with the row on that side
        for wells in ((row, row - height), (row, row + height)):
            near = [abs(x - centre) for row in wells for x in taps.get(row, [])]
            if not near or min(near) > reach:
                far += 1
                break
    report.check(f"taps within {TAP_REACH:g} um of every cell", far == 0 and taps,
                 f"{sum(len(v) for v in taps.values())} taps, {far} cells beyond reach")


def check_layers(report, block, spec, pin_layers, setup):
    low, high = spec["signal_layers"]
    lowest, highest = LAYER_ORDER.index(low), LAYER_ORDER.index(high)
    outside = [layer for layer in pin_layers if not lowest <= LAYER_ORDER.index(layer) <= highest]
    report.check(f"signal pins within {low}-{high}", not outside, f"pin layers {sorted(pin_layers)}")
    setting = setup.get("signal_layers", "")
    first, _, last = setting.partition("-")
    ok = (last == high and first in LAYER_ORDER
          and lowest <= LAYER_ORDER.index(first) <= LAYER_ORDER.index(last))
    report.check("routing layer setting", ok, f"signal_layers {setting}, allowed {low}-{high}")
    supply = {}
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for wire in swire.getWires():
                layer = wire.getTechLayer()
                if layer is not None:
                    supply.setdefault(layer.getName(), 0)
                    supply[layer.getName()] += 1
    top_supply = max(supply, key=LAYER_ORDER.index) if supply else None
    return supply, top_supply


def check_slice(report, block, setup, floorplan):
    spec = SLICE
    fp_db, fp_block = floorplan
    area = sum(um(fp_block, inst.getMaster().getWidth()) * um(fp_block, inst.getMaster().getHeight())
               for inst in fp_block.getInsts() if not inst.getMaster().isBlock())
    core = fp_block.getCoreArea()
    utilization = 100.0 * area / (um(fp_block, core.dx()) * um(fp_block, core.dy()))
    report.check(f"floorplan utilization {spec['utilization']:g}%",
                 abs(utilization - spec["utilization"]) <= 1.0, f"{utilization:.1f}% of the core")
    report.check("utilization setting", float(setup.get("core_utilization", 0)) == spec["utilization"],
                 f"core_utilization {setup.get('core_utilization')}")
    pin_layers = check_pins(report, block, spec)
    supply, top_supply = check_layers(report, block, spec, pin_layers, setup)
    power_pins = set()
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            for pin in bterm.getBPins():
                for box in pin.getBoxes():
                    power_pins.add(box.getTechLayer().getName())
    report.check(f"supply pins on {spec['supply_layer']}", power_pins == {spec["supply_layer"]},
                 f"supply pin layers {sorted(power_pins)}, grid layers {sorted(supply, key=LAYER_ORDER.index)}")
    report.check(f"grid up to {spec['supply_layer']}", top_supply == spec["supply_layer"],
                 f"highest supply layer {top_supply}")
    check_taps(report, block)
    check_scan(report, block, spec, setup)


def check_scan(report, block, spec, setup):
    inputs = [b for b in block.getBTerms() if re.fullmatch(r"scan_in\[\d+\]", b.getName())]
    outputs = [b for b in block.getBTerms() if re.fullmatch(r"scan_out\[\d+\]", b.getName())]
    chains = int(setup.get("scan_chains", -1))
    report.check(f"scan chains {spec['scan_chains']}",
                 chains == spec["scan_chains"] == len(inputs) == len(outputs),
                 f"setting {chains}, {len(inputs)} scan_in and {len(outputs)} scan_out ports")


def check_top(report, block, setup):
    spec = TOP
    die = block.getDieArea()
    aspect = die.dx() / die.dy()
    low, high = spec["aspect"]
    report.check("outline 3:2", low <= aspect <= high,
                 f"{um(block, die.dx()):.1f} x {um(block, die.dy()):.1f} um, {aspect:.2f}")
    insts = {plain(inst.getName()): inst for inst in block.getInsts() if inst.getMaster().isBlock()}
    missing = [name for name in spec["slices"] + spec["srams"] if name not in insts]
    report.check("macros present", not missing, f"missing {missing}")
    if missing:
        return
    wrong = [f"{name} {insts[name].getOrient()}" for name in spec["slices"] + spec["srams"]
             if insts[name].getOrient() != "R0"]
    report.check("macro orientation R0", not wrong, f"{wrong}")
    slices = [insts[name].getBBox() for name in spec["slices"]]
    order = all(a.yMin() >= b.yMax() for a, b in zip(slices, slices[1:]))
    report.check("slices stacked north to south", order,
                 ", ".join(f"{name} y {um(block, box.yMin()):.1f}" for name, box in zip(spec["slices"], slices)))
    channels = [um(block, a.yMin() - b.yMax()) for a, b in zip(slices, slices[1:])]
    report.check(f"channels at most {spec['channel']:g} um", order and max(channels) <= spec["channel"],
                 f"{[round(c, 2) for c in channels]} um")
    core = block.getCoreArea()
    srams = [insts[name] for name in spec["srams"]]
    corner = max(box.xMax() for box in (s.getBBox() for s in srams)) >= core.xMax() - 5000 and \
        max(box.yMax() for box in (s.getBBox() for s in srams)) >= core.yMax() - 5000
    report.check("SRAMs in the north-east corner", corner,
                 ", ".join(f"{plain(s.getName())} at {um(block, s.getBBox().xMin()):.1f}, "
                           f"{um(block, s.getBBox().yMin()):.1f}" for s in srams))
    halos = []
    for sram in srams:
        halo = sram.getHalo()
        if halo is None:
            halos.append(f"{plain(sram.getName())} none")
            continue
        sizes = [um(block, v) for v in (halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax())]
        if min(sizes) < spec["halo"]:
            halos.append(f"{plain(sram.getName())} {sizes}")
    report.check(f"SRAM halos {spec['halo']:g} um", not halos, f"{halos}")
    west_box, east_box = (s.getBBox() for s in srams)
    gap = um(block, east_box.xMin() - west_box.xMax())
    report.check(f"SRAM routing gap about {spec['sram_gap']:g} um", abs(gap - spec["sram_gap"]) <= 1.0,
                 f"{gap:.2f} um, at one height: {west_box.yMin() == east_box.yMin()}")
    report.check("SRAM pins face west", all(
        max(p.xMax() for m in s.getMaster().getMTerms() if m.getSigType() == "SIGNAL"
            for mp in m.getMPins() for p in [mp.getBBox()]) < s.getMaster().getWidth() / 2 for s in srams),
        "signal pins on the left edge in R0")
    sram_west = min(west_box.xMin(), east_box.xMin()) - reach_dbu(block, spec["halo"])
    sram_south = min(west_box.yMin(), east_box.yMin()) - reach_dbu(block, spec["halo"])
    misplaced = []
    for bterm in block.getBTerms():
        side, position, layer = pin_side(block, bterm)
        if side == "north" and position[0] > sram_west:
            misplaced.append(bterm.getName())
        if side == "east" and position[1] > sram_south:
            misplaced.append(bterm.getName())
    report.check("north pins west of the SRAMs, east pins south of them", not misplaced,
                 f"{len(misplaced)} misplaced {misplaced[:5]}")
    reach = int(spec["halo"] * block.getDbUnitsPerMicron())
    intruders = 0
    boxes = [s.getBBox() for s in srams]
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for sram in boxes:
            if box.xMax() > sram.xMin() - reach and box.xMin() < sram.xMax() + reach and \
                    box.yMax() > sram.yMin() - reach and box.yMin() < sram.yMax() + reach:
                intruders += 1
    report.check("keep-out around the SRAMs", intruders == 0, f"{intruders} cells inside a halo")
    pin_layers = check_pins(report, block, spec)
    supply, top_supply = check_layers(report, block, spec, pin_layers, setup)
    report.check("power grid reaches M9", top_supply == spec["power_layers"][1],
                 f"supply layers {sorted(supply, key=LAYER_ORDER.index)}")
    power_pins = {box.getTechLayer().getName() for bterm in block.getBTerms()
                  if bterm.getSigType() in ("POWER", "GROUND")
                  for pin in bterm.getBPins() for box in pin.getBoxes()}
    report.check("supply pins on M9", power_pins == {spec["power_layers"][1]}, f"{sorted(power_pins)}")
    check_taps(report, block)
    check_scan(report, block, spec, setup)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["eq_slice", "manama_eq"])
    parser.add_argument("--stage", default="detail_place", help="database to check")
    parser.add_argument("--build", help="build folder of the level")
    parser.add_argument("--flow-dir", help="folder of the level's setup")
    args = parser.parse_args()
    if odb is None:
        # odb loads only inside openroad
        command = ["openroad", "-python", "-exit", "-no_splash", os.path.abspath(__file__)] + sys.argv[1:]
        os.execvp("openroad", command)

    from flow import Level
    build = ROOT / (args.build or f"build/{args.level}")
    flow_dir = ROOT / (args.flow_dir or f"flow/{args.level}")
    env = dict(os.environ)
    env.setdefault("FLOW_HOME", "/opt/orfs/flow")
    setup = Level(args.level, flow_dir, build, None, env).setup

    db, block = load(build / f"{args.stage}.odb")
    print(f"checking {args.level} at {args.stage}")
    report = Report()
    if args.level == "eq_slice":
        check_slice(report, block, setup, load(build / "floorplan.odb"))
    else:
        check_top(report, block, setup)
    print(f"{report.misses} misses")
    sys.exit(1 if report.misses else 0)


if __name__ == "__main__":
    main()
