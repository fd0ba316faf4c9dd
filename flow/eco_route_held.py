"""Detailed route of the ECO's changed nets with every other net held.

To mend a violation next to a changed net, the router rips up the routed
nets around it, and a routed net without guides then has no access point
(DRT-1231). Here every routed net is held as special wiring, which the router
treats as fixed, so that it routes the nets without wires alone. The held
nets get their plain wiring back unchanged: their own wires are never
touched, and the special copies are removed after the route.

The router does not hold new wires to the corner-spacing and end-of-line
rules against special wiring (release-1.5b, release-1.6a), so
flow/eco_route_check.py checks the result with every net plain.
"""
import os
import sys

import odb
from openroad import Design, Tech


def main():
    flow_dir = os.environ["FLOW_DIR"]
    report_dir = os.path.join(flow_dir, "reports")
    tech = Tech()
    design = Design(tech)
    design.evalTclString(f"set_thread_count {int(os.environ['NUM_CORES'])}")
    design.readDb(os.path.join(flow_dir, "7_eco_placed.odb"))
    block = design.getBlock()

    def report(line):
        print(line, flush=True)
        with open(os.path.join(report_dir, "7_eco.txt"), "a") as handle:
            handle.write(line + "\n")

    design.evalTclString(f"write_def {flow_dir}/7_eco_route_before.def")

    # NETS ON THE CHANGED CELLS
    # A held wire is never moved, and the router does not check it against
    # the cells, so a routed net with a shape on a new or moved cell's pins or
    # obstructions would stay shorted to it (LVS on eco1-dev-4 and
    # eco1-dev-5: net2872 over the M2 clock pin of the new read gate of
    # u_cov_bank[0]). Such nets are routed again with the changed nets, from
    # their own guides. The changed cells are those with every signal pin on
    # a net to route, since the ECO sessions take the wires of every net on a
    # new, resized or moved cell.
    margin = block.micronsToDbu(0.1)
    cell_shapes = {}
    cell_count = 0
    for inst in block.getInsts():
        nets = [iterm.getNet() for iterm in inst.getITerms()
                if iterm.getNet() is not None and iterm.getSigType() not in ("POWER", "GROUND")]
        if not nets or not all(net.getWire() is None and not net.isSpecial() for net in nets):
            continue
        cell_count += 1
        master = inst.getMaster()
        boxes = list(master.getObstructions())
        for mterm in master.getMTerms():
            if mterm.getSigType() in ("POWER", "GROUND"):
                continue
            for mpin in mterm.getMPins():
                boxes.extend(mpin.getGeometry())
        transform = inst.getTransform()
        for box in boxes:
            corners = [odb.Point(box.xMin(), box.yMin()), odb.Point(box.xMax(), box.yMax())]
            for corner in corners:
                transform.apply(corner)
            xs = sorted(corner.x() for corner in corners)
            ys = sorted(corner.y() for corner in corners)
            cell_shapes.setdefault(box.getTechLayer().getName(), []).append(
                (xs[0] - margin, ys[0] - margin, xs[1] + margin, ys[1] + margin))

    # Each shape as (via or None, x, y, layer, box, boxes by layer name).
    def wire_shapes(wire):
        shapes = []
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        while paths.getNextPath(path):
            step = odb.dbWirePathShape()
            while paths.getNextShape(step):
                shape = step.shape
                if shape.isVia():
                    x, y = shape.getViaXY()
                    via = shape.getTechVia() or shape.getVia()
                    parts = [(box.getTechLayer().getName(),
                              (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()))
                             for box in via.getBoxes()]
                    shapes.append((via, x, y, None, None, parts))
                else:
                    layer = shape.getTechLayer()
                    box = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
                    shapes.append((None, 0, 0, layer, box, [(layer.getName(), box)]))
        return shapes

    def on_cells(shapes):
        for shape in shapes:
            for layer, (bx0, by0, bx1, by1) in shape[5]:
                for x0, y0, x1, y1 in cell_shapes.get(layer, ()):
                    if bx1 >= x0 and bx0 <= x1 and by1 >= y0 and by0 <= y1:
                        return True
        return False

    # HELD NETS
    # Each routed net gets a special copy of its wiring and is marked special.
    # Its own wire is detached for the route, since the router removes the
    # plain wires of special nets when it writes its result back.
    held = []
    on_changed = []
    to_route = 0
    for net in block.getNets():
        if net.isSpecial():
            continue
        wire = net.getWire()
        if wire is None:
            if net.getGuides():
                to_route += 1
            continue
        shapes = wire_shapes(wire)
        if on_cells(shapes):
            odb.dbWire_destroy(wire)
            on_changed.append(net.getName())
            to_route += 1
            continue
        guides = [(g.getLayer(), g.getViaLayer(), g.getBox(), g.isCongested(), g.isJumper(),
                   g.isConnectedToTerm()) for g in net.getGuides()]
        net.clearGuides()
        special = odb.dbSWire_create(net, "ROUTED")
        for via, x, y, layer, box, low in shapes:
            if via is not None:
                odb.dbSBox_create(special, via, x, y, "NONE")
            else:
                odb.dbSBox_create(special, layer, *box, "NONE")
        wire.detach()
        net.setSpecial()
        held.append((net, wire, guides))
    routed = [net for net in block.getNets()
              if not net.isSpecial() and net.getWire() is None and net.getGuides()]
    report(f"eco route held: {to_route} nets to route, {len(on_changed)} of them routed nets with wires on"
           f" the {cell_count} changed cells ({', '.join(on_changed) if on_changed else 'none'}),"
           f" {len(held)} routed nets held as special wiring")

    # DETAILED ROUTE
    # The access points that the route stage stored stay on the pins of the
    # held nets, for which this route makes none, and writing the result
    # back then crashed the router (signal 11 in updateDbAccessPoints). They
    # are cleared, and the router makes them again for every pin.
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            iterm.clearPrefAccessPoints()
    for lib in tech.getDB().getLibs():
        for master in lib.getMasters():
            master.clearPinAccess(0)
    design.evalTclString(
        f"set_routing_layers -signal {os.environ['MIN_ROUTING_LAYER']}-{os.environ['MAX_ROUTING_LAYER']}"
        f" -clock {os.environ['MIN_CLK_ROUTING_LAYER']}-{os.environ['MAX_ROUTING_LAYER']}")
    design.evalTclString(
        f"detailed_route -output_drc {report_dir}/7_eco_drc.rpt -drc_report_iter_step 1 -verbose 1")
    violations = int(design.evalTclString("drt::detailed_route_num_drvs"))

    # HELD NETS BACK
    for net, wire, guides in held:
        net.destroySWires()
        net.clearSpecial()
        wire.attach(net)
        for layer, via_layer, box, congested, jumper, to_term in guides:
            guide = odb.dbGuide_create(net, layer, via_layer, box, congested)
            guide.setIsJumper(jumper)
            guide.setIsConnectedToTerm(to_term)
    report(f"eco route held: {to_route} nets routed, {violations} violations left")
    if violations:
        sys.exit(f"eco route held: {violations} routing violations")

    # BOX TO CHECK
    # The routed nets and the box of their wires, 1 um wider on each side,
    # for flow/eco_route_check.py.
    boxes = [box for net in routed if net.getWire() is not None
             for shape in wire_shapes(net.getWire()) for layer, box in shape[5]]
    if not boxes:
        sys.exit("eco route held: the routed nets have no wires to check")
    grow = block.micronsToDbu(1.0)
    area = (min(box[0] for box in boxes) - grow, min(box[1] for box in boxes) - grow,
            max(box[2] for box in boxes) + grow, max(box[3] for box in boxes) + grow)
    with open(os.path.join(flow_dir, "7_eco_route_routed.txt"), "w") as handle:
        handle.write(" ".join(str(value) for value in area) + "\n")
        handle.write("".join(net.getName() + "\n" for net in routed))
    design.evalTclString(f"write_def {flow_dir}/7_eco_route_after.def")
    design.evalTclString(f"check_antennas -report_file {report_dir}/7_eco_antenna.txt")
    design.writeDb(os.path.join(flow_dir, "7_eco.odb"))


main()
