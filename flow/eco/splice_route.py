#!/usr/bin/env python3
# Routes the changed nets of the patched top in a scratch session and splices their wires
# into the patched database. Run by openroad -python.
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


def main():
    # Settings come from the environment, since openroad -python passes no arguments.
    names = ["ECO_LEFS", "ECO_PATCHED_DEF", "ECO_CHANGED_NETS", "ECO_PATCHED_DB", "ECO_SCRATCH_DB",
             "ECO_ROUTED_DB", "ECO_ROUTED_NETS", "ECO_DRC_REPORT", "ECO_THREADS"]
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
    args.drc_report = os.environ["ECO_DRC_REPORT"]
    args.threads = int(os.environ["ECO_THREADS"])
    changed = [line.strip() for line in open(args.changed) if line.strip()]
    if not changed:
        fail("no changed nets listed")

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

    # HELD NETS
    # Every other net becomes a special net, its wires special wiring, so that the router
    # treats them as fixed metal and routes only the changed nets.
    held = 0
    shapes = 0
    for net in block.getNets():
        if net.isSpecial() or net.getName() in changed_set:
            continue
        wire = net.getWire()
        if wire is not None:
            special_wire = odb.dbSWire.create(net, "ROUTED")
            for shape in wire_shapes(wire):
                kind, name, x, y, x_min, y_min, x_max, y_max = shape
                if kind == "wire":
                    layer = tech.getDB().getTech().findLayer(name)
                    odb.dbSBox.create(special_wire, layer, x_min, y_min, x_max, y_max, "NONE")
                else:
                    via = tech.getDB().getTech().findVia(name)
                    if via is None:
                        via = block.findVia(name)
                    if via is None:
                        fail(f"via {name} of net {net.getName()} not found")
                    odb.dbSBox.create(special_wire, via, x, y, "NONE")
                shapes += 1
            odb.dbWire.destroy(wire)
        net.setSpecial()
        held += 1
    print(f"eco splice: {held} nets held as special wiring ({shapes} shapes), {len(changed)} nets to route",
          flush=True)

    # ROUTE
    # A violation against held wiring cannot be repaired by the router, so each net of the
    # held wiring that a violation names is released, and every routed net is routed again.
    # Three rounds at most.
    design.evalTclString(f"set_thread_count {args.threads}")
    design.evalTclString("set_global_routing_layer_adjustment M2-M7 0.25")
    design.evalTclString("set_routing_layers -signal M2-M7 -clock M4-M7")
    routed = list(changed)
    released = []
    for round_number in range(1, 4):
        for name in routed:
            wire = block.findNet(name).getWire()
            if wire is not None:
                odb.dbWire.destroy(wire)
        design.evalTclString("global_route -verbose")
        report = f"{args.drc_report}.{round_number}"
        design.evalTclString(f"detailed_route -output_drc {report} -verbose 1 -droute_end_iter 20")
        violations = 0
        to_release = set()
        report_lines = open(report).readlines() if os.path.exists(report) else []
        for line in report_lines:
            if line.startswith("violation type"):
                violations += 1
            if line.strip().startswith("srcs:"):
                for source in line.split()[1:]:
                    if source.startswith("net:"):
                        name = source[4:]
                        net = block.findNet(name)
                        if net is not None and net.isSpecial() and name not in changed_set:
                            to_release.add(name)
        print(f"eco splice: round {round_number}, {len(routed)} nets routed, {violations} violations,"
              f" {len(to_release)} held nets named by them", flush=True)
        if violations == 0:
            break
        if not to_release:
            fail(f"{violations} violations between routed nets remain, see {report}")
        for name in sorted(to_release):
            net = block.findNet(name)
            if net.getSigType() in ("POWER", "GROUND"):
                fail(f"a violation names the supply net {name}")
            for special_wire in list(net.getSWires()):
                odb.dbSWire.destroy(special_wire)
            net.clearSpecial()
            released.append(name)
            routed.append(name)
            changed_set.add(name)
    else:
        fail(f"violations remain after three rounds, see {report}")
    print(f"eco splice: {len(released)} held nets released and routed again: {' '.join(released)}", flush=True)
    unrouted = [name for name in routed if block.findNet(name).getWire() is None
                and len(block.findNet(name).getITerms()) + len(block.findNet(name).getBTerms()) > 1]
    if unrouted:
        fail(f"{len(unrouted)} nets unrouted, such as {unrouted[:5]}")
    design.evalTclString(f"write_db {args.scratch_db}")
    with open(args.routed_list, "w") as out:
        out.write("\n".join(routed) + "\n")

    # SPLICE
    # The patched database keeps every 1.1 wire. The changed nets get the scratch wires,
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
