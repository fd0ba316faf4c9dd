"""Detailed route of the ECO's changed nets with every other net held.

To mend a violation next to a changed net, the router rips up the routed
nets around it, and a routed net without guides then has no access point
(DRT-1231). Here every routed net is held as special wiring, which the router
treats as fixed, so that it routes the nets without wires alone. The held
nets get their plain wiring back unchanged: their own wires are never
touched, and the special copies are removed after the route.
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

    # HELD NETS
    # Each routed net gets a special copy of its wiring and is marked special.
    # Its own wire is detached for the route, since the router removes the
    # plain wires of special nets when it writes its result back.
    held = []
    to_route = 0
    for net in block.getNets():
        if net.isSpecial():
            continue
        wire = net.getWire()
        if wire is None:
            if net.getGuides():
                to_route += 1
            continue
        guides = [(g.getLayer(), g.getViaLayer(), g.getBox(), g.isCongested(), g.isJumper(),
                   g.isConnectedToTerm()) for g in net.getGuides()]
        net.clearGuides()
        special = odb.dbSWire_create(net, "ROUTED")
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        while paths.getNextPath(path):
            step = odb.dbWirePathShape()
            while paths.getNextShape(step):
                shape = step.shape
                if shape.isVia():
                    x, y = shape.getViaXY()
                    via = shape.getTechVia()
                    if via is not None:
                        odb.dbSBox_create(special, via, x, y, "NONE")
                    else:
                        odb.dbSBox_create(special, shape.getVia(), x, y, "NONE")
                else:
                    box = shape.getBox()
                    odb.dbSBox_create(special, shape.getTechLayer(), box.xMin(), box.yMin(), box.xMax(),
                                      box.yMax(), "NONE")
        wire.detach()
        net.setSpecial()
        held.append((net, wire, guides))
    report(f"eco route held: {to_route} nets to route, {len(held)} routed nets held as special wiring")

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
    design.evalTclString(f"write_def {flow_dir}/7_eco_route_after.def")
    design.evalTclString(f"check_antennas -report_file {report_dir}/7_eco_antenna.txt")
    design.writeDb(os.path.join(flow_dir, "7_eco.odb"))


main()
