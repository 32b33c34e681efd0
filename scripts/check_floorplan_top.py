"""Hold the placed top and its flow settings to the floorplan targets: outline,
PLL keep-out, partitions, SRAMs, pin sides, utilization and routing layers.

Run under OpenROAD's Python:
    openroad -python -exit -no_init scripts/check_floorplan_top.py --odb placed.odb \
        --config flow/top/config.mk --floorplan build/frlt_top/floorplan.mk
Every rule that fails is printed, and the exit status is 1.
"""

import argparse
import os
import re
import sys

import odb

ASPECT = 3.0
UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.01
CHANNEL_MAX_UM = 12.0
KEEPOUT_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
TOP_SIGNAL_LAYER = "M7"

failures = []
passes = []


def check(condition, text):
    (passes if condition else failures).append(text)
    return condition


def read_settings(path):
    settings = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*export\s+(\w+)\s*[?:]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def box_of(rect):
    return (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


def wire_shapes(wire):
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            yield path_shape.shape


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--odb", required=True, help="placed database")
    parser.add_argument("--config", required=True, help="the top's ORFS configuration")
    parser.add_argument("--floorplan", required=True, help="floorplan.mk written by flow/top/floorplan.py")
    args = parser.parse_args()
    for path in (args.odb, args.config, args.floorplan):
        if not os.path.exists(path):
            print(f"FAIL: {path} does not exist")
            sys.exit(1)
    db = odb.read_db(odb.dbDatabase.create(), args.odb)
    if db is None or db.getChip() is None:
        print(f"FAIL: cannot read {args.odb}")
        sys.exit(1)
    block = db.getChip().getBlock()
    tech = db.getTech()
    um = block.getDbUnitsPerMicron()
    config = read_settings(args.config)
    plan = read_settings(args.floorplan)

    # Outline
    die = box_of(block.getDieArea())
    core = box_of(block.getCoreArea())
    width, height = die[2] - die[0], die[3] - die[1]
    check(abs(width / height - ASPECT) <= 0.01 * ASPECT,
          f"die {width / um:.3f} x {height / um:.3f} um is three times as wide as tall")

    # Keep-out: a sixth of the width and a quarter of the height, centred on the south edge
    keepout = (round(die[0] + width / 2 - width / 12), die[1], round(die[0] + width / 2 + width / 12), round(die[1] + height / 4))
    slack = round(0.01 * width)
    inner = (keepout[0] + slack, keepout[1], keepout[2] - slack, keepout[3] - round(0.01 * height))
    hard = [box_of(blockage.getBBox()) for blockage in block.getBlockages() if not blockage.isSoft()]
    found = [box for box in hard if covers(box, inner) and box[2] - box[0] < 1.1 * (keepout[2] - keepout[0])]
    if check(bool(found), "a hard placement blockage covers the keep-out"):
        keepout = found[0]
    for layer in KEEPOUT_LAYERS:
        check(any(obstruction.getBBox().getTechLayer().getName() == layer and covers(box_of(obstruction.getBBox()), keepout)
                  for obstruction in block.getObstructions()),
              f"a routing obstruction on {layer} covers the keep-out")
    cells = [inst.getName() for inst in block.getInsts()
             if inst.isPlaced() and overlaps(box_of(inst.getBBox()), keepout)]
    check(not cells, f"no instance in the keep-out ({len(cells)} found: {', '.join(cells[:5])})")
    rows = [row.getName() for row in block.getRows() if overlaps(box_of(row.getBBox()), keepout)]
    check(not rows, f"no row in the keep-out ({len(rows)} found)")
    wires = set()
    for net in block.getNets():
        supply = net.getSigType() in ("POWER", "GROUND")
        for swire in net.getSWires():
            for shape in swire.getWires():
                layers = [shape.getTechLayer()] if not shape.isVia() else []
                if shape.isVia():
                    via = shape.getTechVia() or shape.getBlockVia()
                    layers = [via.getBottomLayer(), via.getTopLayer()]
                if any(layer.getName() in KEEPOUT_LAYERS for layer in layers) and overlaps(box_of(shape), keepout):
                    wires.add(net.getName())
        wire = net.getWire()
        if wire is not None and not supply:
            for shape in wire_shapes(wire):
                layer = shape.getTechLayer()
                if layer is not None and layer.getName() in KEEPOUT_LAYERS and overlaps(box_of(shape.getBox()), keepout):
                    wires.add(net.getName())
                    break
    check(not wires, f"no wire on M1-M7 in the keep-out ({len(wires)} nets: {', '.join(sorted(wires)[:5])})")

    # Partitions: R0, two on each side of the keep-out along the south edge, plain channels
    lanes = {}
    srams = {}
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master == "frlt_lane":
            match = re.search(r"u_lane(\d)", inst.getName())
            lanes[int(match.group(1)) if match else inst.getName()] = inst
        elif master == "fakeregfile_128x64":
            match = re.search(r"u_sram(\d)", inst.getName())
            srams[int(match.group(1)) if match else inst.getName()] = inst
    if check(sorted(lanes) == [0, 1, 2, 3], f"partitions u_lane0 to u_lane3 present ({sorted(lanes, key=str)})"):
        for index, inst in lanes.items():
            box = box_of(inst.getBBox())
            check(inst.getOrient() == "R0", f"u_lane{index} is R0 ({inst.getOrient()})")
            check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"u_lane{index} is fixed")
            check(box[1] < keepout[3] and box[3] > keepout[3], f"u_lane{index} stands on the south side beside the keep-out")
            west = index < 2
            check(box[2] <= keepout[0] if west else box[0] >= keepout[2],
                  f"u_lane{index} is {'west' if west else 'east'} of the keep-out")
        for first, second in ((0, 1), (2, 3)):
            gap = (lanes[second].getBBox().xMin() - lanes[first].getBBox().xMax()) / um
            check(0 <= gap <= CHANNEL_MAX_UM, f"channel between u_lane{first} and u_lane{second} is {gap:.3f} um (0 to 12)")
            channel = (lanes[first].getBBox().xMax(), lanes[first].getBBox().yMin(), lanes[second].getBBox().xMin(),
                       lanes[first].getBBox().yMax())
            inside = [inst.getName() for inst in block.getInsts() if inst.isPlaced() and not inst.getMaster().isBlock()
                      and inst.getMaster().getType() not in ("CORE_WELLTAP", "ENDCAP", "CORE_SPACER")
                      and overlaps(box_of(inst.getBBox()), channel)]
            check(not inside, f"channel between u_lane{first} and u_lane{second} holds no logic ({len(inside)} cells)")

    # SRAMs: two mirrored pairs above the keep-out, each facing its channel
    if check(sorted(srams) == [0, 1, 2, 3], f"SRAMs u_sram0 to u_sram3 present ({sorted(srams, key=str)})"):
        orientations = [srams[index].getOrient() for index in range(4)]
        check(orientations.count("MY") == 2 and orientations.count("R0") == 2,
              f"two SRAMs MY and two R0 ({orientations})")
        for index, inst in srams.items():
            box = box_of(inst.getBBox())
            check(box[1] >= keepout[3] and box[0] >= keepout[0] and box[2] <= keepout[2],
                  f"u_sram{index} stands above the keep-out")
        for first, second in ((0, 1), (2, 3)):
            check(srams[first].getOrient() == "MY" and srams[second].getOrient() == "R0"
                  and srams[first].getBBox().xMax() < srams[second].getBBox().xMin(),
                  f"u_sram{first} (MY) and u_sram{second} (R0) face each other across their channel")

    # Pin sides
    rules = [("south", r"^(lane\d_data|lane\d_rst_n|rclk\d)\b"),
             ("north", r"^(core_clk|core_rst_n|cap_\w+|trig_\w+)\b"),
             ("west", r"^(hclk|hresetn|hsel|haddr|htrans|hwrite|hsize|hwdata|hready|hrdata|hreadyout|hresp|"
                      r"test_clk|test_mode|scan_en|scan_in|scan_out)\b")]
    wrong = []
    south_x = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        side = next((side for side, pattern in rules if re.match(pattern, name)), None)
        pins = bterm.getBPins()
        if side is None or not pins:
            wrong.append(f"{name} (no side or unplaced)")
            continue
        box = box_of(pins[0].getBBox())
        layer = pins[0].getBoxes()[0].getTechLayer()
        actual = ("south" if box[1] <= die[1] else "north" if box[3] >= die[3] else
                  "west" if box[0] <= die[0] else "east" if box[2] >= die[2] else "inside")
        if actual != side:
            wrong.append(f"{name} on {actual}, wants {side}")
        if layer.getRoutingLevel() > tech.findLayer(TOP_SIGNAL_LAYER).getRoutingLevel():
            wrong.append(f"{name} on {layer.getName()}")
        if side == "south":
            south_x[name] = (box[0] + box[2]) / 2
    check(not wrong, f"every pin on its edge and at most {TOP_SIGNAL_LAYER} ({len(wrong)} wrong: {', '.join(wrong[:5])})")
    if south_x:
        spans = []
        for lane in range(4):
            xs = [x for name, x in south_x.items() if re.match(rf"^(lane{lane}_|rclk{lane}$)", name)]
            spans.append((min(xs), max(xs)) if xs else None)
        check(all(spans) and all(spans[i][1] < spans[i + 1][0] for i in range(3)),
              "south pins run lanes 0 to 3 from west to east")
        for lane in range(4):
            clock = south_x.get(f"rclk{lane}")
            low, high = south_x.get(f"lane{lane}_data[17]"), south_x.get(f"lane{lane}_data[18]")
            check(None not in (clock, low, high) and min(low, high) < clock < max(low, high),
                  f"rclk{lane} stands between lane{lane}_data[17] and [18]")

    # Utilization at the floorplan: cells and macros over the core less the keep-out
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / um ** 2
    keepout_in_core = max(0, keepout[2] - keepout[0]) * max(0, keepout[3] - core[1]) / um ** 2
    try:
        starting = (float(plan["TOP_CELL_AREA"]) + float(plan["TOP_MACRO_AREA"])) / (core_area - keepout_in_core)
        check(abs(starting - UTILIZATION) <= UTILIZATION_TOLERANCE,
              f"starting utilization {100 * starting:.1f}% is 52% within one point")
    except (KeyError, ValueError):
        check(False, "floorplan settings give TOP_CELL_AREA and TOP_MACRO_AREA")
    placed_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts()) / um ** 2
    passes.append(f"placed utilization {100 * placed_area / (core_area - keepout_in_core):.1f}% (reported, not judged)")

    # Routing layers
    check(config.get("MAX_ROUTING_LAYER") == TOP_SIGNAL_LAYER, f"MAX_ROUTING_LAYER is {TOP_SIGNAL_LAYER} ({config.get('MAX_ROUTING_LAYER')})")
    level = tech.findLayer(TOP_SIGNAL_LAYER).getRoutingLevel()
    high = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        for shape in wire_shapes(net.getWire()):
            layer = shape.getTechLayer()
            if layer is not None and layer.getType() == "ROUTING" and layer.getRoutingLevel() > level:
                high.add(net.getName())
                break
    check(not high, f"no signal wire above {TOP_SIGNAL_LAYER} ({len(high)} nets)")
    for net_name in ("VDD", "VSS"):
        net = block.findNet(net_name)
        layers = set()
        if net is not None:
            for swire in net.getSWires():
                for shape in swire.getWires():
                    if not shape.isVia():
                        layers.add(shape.getTechLayer().getName())
        check({"M8", "M9"} <= layers, f"{net_name} has straps on M8 and M9")

    for text in passes:
        print(f"ok:   {text}")
    for text in failures:
        print(f"FAIL: {text}")
    print(f"floorplan check: {len(passes)} passed, {len(failures)} failed")
    sys.exit(1 if failures else 0)


main()
