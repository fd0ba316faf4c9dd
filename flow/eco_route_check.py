"""Router's check of the held route's result, with every net plain.

The check runs in a session of its own on 7_eco.odb: in the session of the
held route, the router's check still sees the held nets as special wiring
and finds nothing. It covers the box of the routed nets that
flow/eco_route_held.py wrote to 7_eco_route_routed.txt, and exits with 3
where a routed net is in a violation, so that eco_route.sh routes the
changed nets again without holding the others.
"""
import os
import sys

from openroad import Design, Tech


def main():
    flow_dir = os.environ["FLOW_DIR"]
    report_dir = os.path.join(flow_dir, "reports")
    tech = Tech()
    design = Design(tech)
    design.evalTclString(f"set_thread_count {int(os.environ['NUM_CORES'])}")
    design.readDb(os.path.join(flow_dir, "7_eco.odb"))
    block = design.getBlock()

    with open(os.path.join(flow_dir, "7_eco_route_routed.txt")) as handle:
        area = [int(value) for value in handle.readline().split()]
        routed = {line.strip() for line in handle if line.strip()}
    if len(area) != 4 or not routed:
        sys.exit("eco route check: 7_eco_route_routed.txt holds no box or no net")
    design.evalTclString(
        f"set_routing_layers -signal {os.environ['MIN_ROUTING_LAYER']}-{os.environ['MAX_ROUTING_LAYER']}"
        f" -clock {os.environ['MIN_CLK_ROUTING_LAYER']}-{os.environ['MAX_ROUTING_LAYER']}")
    check_file = os.path.join(report_dir, "7_eco_check_drc.rpt")
    if os.path.exists(check_file):
        os.remove(check_file)
    design.evalTclString(f"drt::check_drc -box {{{' '.join(str(value) for value in area)}}}"
                         f" -output_file {check_file}")

    # Only a violation with a routed net counts. The others lie between held
    # nets, as the route stage left them, and the check finds such ones
    # that the route stage's own count does not.
    found = 0
    among_held = 0
    beside = set()
    with open(check_file) as handle:
        for line in handle:
            if not line.strip().startswith("srcs:"):
                continue
            names = {source[4:] for source in line.split()[1:] if source.startswith("net:")}
            if names & routed:
                found += 1
                beside.update(names - routed)
            else:
                among_held += 1
    microns = ", ".join(f"{block.dbuToMicrons(value):.3f}" for value in area)
    line = (f"eco route check: {found} violations with a routed net in ({microns}) um"
            f" ({among_held} more between held nets), {len(beside)} held nets in them"
            f" ({', '.join(sorted(beside)) if beside else 'none'})")
    print(line, flush=True)
    with open(os.path.join(report_dir, "7_eco.txt"), "a") as handle:
        handle.write(line + "\n")
    if found:
        sys.exit(3)


main()
