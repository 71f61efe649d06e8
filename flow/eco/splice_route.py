#!/usr/bin/env python3
# Routes the changed nets of a patched top in a scratch session and splices their wires
# into the patched database, which keeps every other wire of the base. Run by
# openroad -python; the settings come from the environment (see main).
import os
import sys

import odb
from openroad import Design, Tech


def fail(message):
    print(f"eco splice: FAIL {message}", flush=True)
    sys.exit(1)


def wire_shapes(wire):
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        path_shape = odb.dbWirePathShape()
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                shapes.append(("via", via.getName(), path_shape.point.getX(), path_shape.point.getY(),
                               shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
            else:
                shapes.append(("wire", shape.getTechLayer().getName(), 0, 0,
                               shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return shapes


def transformed(inst, box):
    offset = inst.getTransform().getOffset()
    orient = str(inst.getTransform().getOrient())
    sign_x = {"R0": 1, "MX": 1, "MY": -1, "R180": -1}
    sign_y = {"R0": 1, "MX": -1, "MY": 1, "R180": -1}
    if orient not in sign_x:
        fail(f"orientation {orient} of {inst.getName()}")
    xs = [offset[0] + sign_x[orient] * x for x in (box.xMin(), box.xMax())]
    ys = [offset[1] + sign_y[orient] * y for y in (box.yMin(), box.yMax())]
    return min(xs), min(ys), max(xs), max(ys)


# Held nets whose metal lies within MARGIN of a new cell's pins or obstructions on a
# routing or cut layer. The new cells stand where the base's router saw free sites, and
# the router of the scratch session cannot move held wiring, so these nets are released.
MARGIN = 50


def nets_over_new_cells(block, tech, new_cells, skip):
    routing_layers = {layer.getName() for layer in tech.getLayers()
                      if layer.getType() in ("ROUTING", "CUT")}
    boxes = {}
    for name in new_cells:
        inst = block.findInst(name)
        if inst is None:
            fail(f"new cell {name} is not in the patched DEF")
        master = inst.getMaster()
        shapes = list(master.getObstructions())
        for term in master.getMTerms():
            if term.getSigType() in ("POWER", "GROUND"):
                continue
            for pin in term.getMPins():
                shapes += list(pin.getGeometry())
        for shape in shapes:
            layer = shape.getTechLayer()
            if layer is None or layer.getName() not in routing_layers:
                continue
            x1, y1, x2, y2 = transformed(inst, shape)
            boxes.setdefault(layer.getName(), []).append((x1 - MARGIN, y1 - MARGIN, x2 + MARGIN, y2 + MARGIN))

    def near(layer, x1, y1, x2, y2):
        for bx1, by1, bx2, by2 in boxes.get(layer, []):
            if x1 < bx2 and x2 > bx1 and y1 < by2 and y2 > by1:
                return True
        return False

    conflicts = []
    for net in block.getNets():
        if net.isSpecial() or net.getName() in skip or net.getWire() is None:
            continue
        for kind, name, x, y, x1, y1, x2, y2 in wire_shapes(net.getWire()):
            if kind == "wire":
                hit = near(name, x1, y1, x2, y2)
            else:
                via = tech.findVia(name) or block.findVia(name)
                hit = any(near(box.getTechLayer().getName(), box.xMin() + x, box.yMin() + y,
                               box.xMax() + x, box.yMax() + y) for box in via.getBoxes())
            if hit:
                conflicts.append(net.getName())
                break
    return conflicts


# Held nets on the paths near the worst get a keep-out of one track's pitch on each side of
# their wires, so that no routed wire runs beside them on the same layer. Near a pin of a
# routed net the keep-out is left off, so that the pin keeps its access.
def keep_off(block, tech, keep_nets, routed_set):
    access = {}
    for name in routed_set:
        for iterm in block.findNet(name).getITerms():
            inst = iterm.getInst()
            for pin in iterm.getMTerm().getMPins():
                for shape in pin.getGeometry():
                    layer = shape.getTechLayer()
                    if layer is None:
                        continue
                    x1, y1, x2, y2 = transformed(inst, shape)
                    reach = 2 * max(layer.getPitch(), 1)
                    access.setdefault(layer.getName(), []).append((x1 - reach, y1 - reach, x2 + reach, y2 + reach))
    boxes = 0
    skipped = 0
    for name in keep_nets:
        net = block.findNet(name)
        if net is None or name in routed_set:
            continue
        for special_wire in net.getSWires():
            for box in special_wire.getWires():
                if box.isVia():
                    continue
                layer = box.getTechLayer()
                pitch = layer.getPitch()
                x1, y1, x2, y2 = box.xMin() - pitch, box.yMin() - pitch, box.xMax() + pitch, box.yMax() + pitch
                if any(x1 < ax2 and x2 > ax1 and y1 < ay2 and y2 > ay1
                       for ax1, ay1, ax2, ay2 in access.get(layer.getName(), [])):
                    skipped += 1
                    continue
                odb.dbObstruction.create(block, layer, x1, y1, x2, y2)
                boxes += 1
    return boxes, skipped


def main():
    # Settings come from the environment, since openroad -python passes no arguments.
    names = ["ECO_LEFS", "ECO_PATCHED_DEF", "ECO_CHANGED_NETS", "ECO_PATCHED_DB", "ECO_SCRATCH_DB",
             "ECO_ROUTED_DB", "ECO_ROUTED_NETS", "ECO_RELEASED_NETS", "ECO_NEW_CELLS", "ECO_ROUTE_BOX", "ECO_DRC_REPORT",
             "ECO_THREADS"]
    missing = [name for name in names if not os.environ.get(name)]
    if missing:
        fail(f"not set: {' '.join(missing)}")
    args = type("Settings", (), {})()
    args.lef = os.environ["ECO_LEFS"].split()
    args.def_file = os.environ["ECO_PATCHED_DEF"]
    args.changed = os.environ["ECO_CHANGED_NETS"]
    args.patched_db = os.environ["ECO_PATCHED_DB"]
    args.scratch_db = os.environ["ECO_SCRATCH_DB"]
    args.routed_db = os.environ["ECO_ROUTED_DB"]
    args.routed_list = os.environ["ECO_ROUTED_NETS"]
    args.released_list = os.environ["ECO_RELEASED_NETS"]
    args.new_cells = os.environ["ECO_NEW_CELLS"]
    args.placed_cells = os.environ.get("ECO_PLACED_CELLS", args.new_cells)
    args.route_box = [int(value) for value in os.environ["ECO_ROUTE_BOX"].split()]
    args.drc_report = os.environ["ECO_DRC_REPORT"]
    args.threads = int(os.environ["ECO_THREADS"])
    args.layers = os.environ.get("ECO_SIGNAL_LAYERS", "M2-M7")
    changed = [line.strip() for line in open(args.changed) if line.strip()]
    if not changed:
        fail("no changed nets listed")
    released = []
    if os.path.exists(args.released_list):
        released = [line.strip() for line in open(args.released_list) if line.strip()]

    # SCRATCH SESSION
    tech = Tech()
    for lef in args.lef:
        tech.readLef(lef)
    design = Design(tech)
    design.readDef(args.def_file)
    block = design.getBlock()
    changed_set = set(changed)
    for name in changed:
        net = block.findNet(name)
        if net is None:
            fail(f"changed net {name} is not in the patched DEF")
        if net.getWire() is not None:
            fail(f"changed net {name} still has wires")
    # Cells that stood in the base when it was routed (spares rewired by a metal-only change)
    # have no held metal over them, and are left out of this step.
    new_cells = []
    if args.placed_cells:
        new_cells = [line.strip() for line in open(args.placed_cells) if line.strip()]
    over_new_cells = nets_over_new_cells(block, tech.getDB().getTech(), new_cells, set(changed))
    print(f"eco splice: {len(over_new_cells)} held nets pass within {MARGIN} nm of the {len(new_cells)} newly placed"
          f" cells", flush=True)
    released = sorted(set(released) | set(over_new_cells))
    for name in released:
        net = block.findNet(name)
        if net is None or net.getWire() is None:
            fail(f"released net {name} has no wires in the patched DEF")
        odb.dbWire.destroy(net.getWire())
    routed = changed + released
    routed_set = set(routed)

    # HELD NETS
    # Every other net becomes a special net, its wires special wiring, so that the router
    # treats them as fixed metal and routes only the changed nets. The shapes are of type
    # COREWIRE, since the router extends the ends of untyped special wires by half their
    # width, and the corners that it then checks are not those of the base's wires.
    held = 0
    shapes = 0
    for net in block.getNets():
        if net.isSpecial() or net.getName() in routed_set:
            continue
        wire = net.getWire()
        if wire is not None:
            special_wire = odb.dbSWire.create(net, "ROUTED")
            for shape in wire_shapes(wire):
                kind, name, x, y, x_min, y_min, x_max, y_max = shape
                if kind == "wire":
                    layer = tech.getDB().getTech().findLayer(name)
                    odb.dbSBox.create(special_wire, layer, x_min, y_min, x_max, y_max, "COREWIRE")
                else:
                    via = tech.getDB().getTech().findVia(name)
                    if via is None:
                        via = block.findVia(name)
                    if via is None:
                        fail(f"via {name} of net {net.getName()} not found")
                    odb.dbSBox.create(special_wire, via, x, y, "COREWIRE")
                shapes += 1
            odb.dbWire.destroy(wire)
        net.setSpecial()
        held += 1
    print(f"eco splice: {held} nets held as special wiring ({shapes} shapes), {len(changed)} changed and"
          f" {len(released)} released nets to route", flush=True)

    # KEEP-OUT
    keep_file = os.environ.get("ECO_KEEP_OFF_NETS", "")
    if keep_file:
        keep_nets = [line.strip() for line in open(keep_file) if line.strip()]
        if not keep_nets:
            fail(f"{keep_file} lists no net")
        boxes, skipped = keep_off(block, tech.getDB().getTech(), keep_nets, routed_set)
        print(f"eco splice: keep-out of one pitch beside {len(keep_nets)} nets near the worst paths, {boxes}"
              f" boxes, {skipped} left off near routed pins", flush=True)

    # ROUTE
    # A violation against held wiring cannot be repaired by the router. The held nets that
    # a violation names are added to the released list and the stage stops with status 3,
    # so that make starts a new scratch session that routes them too.
    design.evalTclString(f"set_thread_count {args.threads}")
    design.evalTclString("set_global_routing_layer_adjustment M2-M7 0.25")
    design.evalTclString(f"set_routing_layers -signal {args.layers} -clock {args.layers}")
    design.evalTclString("global_route -verbose")
    design.evalTclString(f"detailed_route -output_drc {args.drc_report} -verbose 1 -droute_end_iter 20")
    violations = 0
    to_release = set()
    report_lines = open(args.drc_report).readlines() if os.path.exists(args.drc_report) else []
    for line in report_lines:
        if line.startswith("violation type"):
            violations += 1
        if line.strip().startswith("srcs:"):
            for source in line.split()[1:]:
                if source.startswith("net:"):
                    name = source[4:]
                    net = block.findNet(name)
                    if net is not None and net.isSpecial() and name not in routed_set:
                        to_release.add(name)
    print(f"eco splice: {len(routed)} nets routed, {violations} violations, {len(to_release)} held nets named"
          f" by them", flush=True)
    for name in sorted(to_release):
        if block.findNet(name).getSigType() in ("POWER", "GROUND"):
            fail(f"a violation names the supply net {name}")
    if to_release:
        with open(args.released_list, "w") as out:
            out.write("\n".join(released + sorted(to_release)) + "\n")
        print(f"eco splice: release {' '.join(sorted(to_release))} and route again", flush=True)
        sys.exit(3)
    if violations:
        fail(f"{violations} violations between routed nets remain, see {args.drc_report}")
    unrouted = [name for name in routed if block.findNet(name).getWire() is None
                and len(block.findNet(name).getITerms()) + len(block.findNet(name).getBTerms()) > 1]
    if unrouted:
        fail(f"{len(unrouted)} nets unrouted, such as {unrouted[:5]}")
    # The check after the splice covers only the route box, so every routed wire must lie in it.
    box_x1, box_y1, box_x2, box_y2 = args.route_box
    for name in routed:
        wire = block.findNet(name).getWire()
        if wire is None:
            continue
        for shape in wire_shapes(wire):
            if shape[4] < box_x1 or shape[5] < box_y1 or shape[6] > box_x2 or shape[7] > box_y2:
                fail(f"net {name} leaves the route box")
    design.evalTclString(f"write_db {args.scratch_db}")
    with open(args.routed_list, "w") as out:
        out.write("\n".join(routed) + "\n")

    # SPLICE
    # The patched database keeps every wire of the base. The changed nets get the scratch wires,
    # copied shape for shape, and the copy is compared with its source.
    patched_db = odb.dbDatabase.create()
    odb.read_db(patched_db, args.patched_db)
    patched = patched_db.getChip().getBlock()
    spliced = 0
    for name in routed:
        source = block.findNet(name).getWire()
        target_net = patched.findNet(name)
        if target_net is None:
            fail(f"net {name} is not in the patched database")
        if target_net.getWire() is not None:
            if name not in released:
                fail(f"changed net {name} has wires in the patched database")
            odb.dbWire.destroy(target_net.getWire())
        if source is None:
            continue
        target = odb.dbWire.create(target_net)
        target.append(source)
        if wire_shapes(target) != wire_shapes(source):
            fail(f"the wires of {name} changed in the splice")
        spliced += 1
    odb.write_db(patched_db, args.routed_db)
    print(f"eco splice: {spliced} nets spliced into {args.routed_db}", flush=True)
    print("eco splice: pass", flush=True)


if __name__ == "__main__":
    main()
