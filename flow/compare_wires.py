#!/usr/bin/env python3
"""Compare the wiring of every signal net between two DEF files.

Used after the ECO's route of the changed nets (flow/eco_route.sh): the DEF
before holds the nets that the route was to keep, with their wires, and the
nets to route without; the DEF after holds the route. A net counts as kept
when its routing statements are equal in both, as changed when they differ,
as routed when it had none before. Exits 1 where a file has no NETS section
or no net.

The route sets aside the non-default rule of the nets that it keeps, so the
DEF before marks their segments TAPERRULE with the rule's name and the DEF
after, written by the router, marks them TAPER; a segment's rule mark is not
counted as a change, its layer, coordinates and vias are.
"""
import argparse
import re
import sys


def read_nets(path):
    nets = {}
    inside = False
    found = False
    name = None
    parts = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not inside:
                if text.startswith("NETS "):
                    inside = found = True
                continue
            if text.startswith("END NETS"):
                break
            if text.startswith("- ") and name is None:
                name = text.split()[1]
                parts = []
            if name is None:
                continue
            parts.append(text)
            if text.endswith(";"):
                statement = " ".join(parts)
                start = statement.find("+ ROUTED")
                routing = statement[start:] if start >= 0 else ""
                routing = re.sub(r"\s+\+ (USE|PROPERTY|SOURCE|NONDEFAULTRULE|WEIGHT)\b.*", "", routing)
                routing = " ".join(re.sub(r" TAPER(RULE \S+)? ", " ", routing).split())
                nets[name] = routing
                name = None
    if not found or not nets:
        sys.exit(f"compare_wires: no NETS section or no net in {path}")
    if name is not None:
        sys.exit(f"compare_wires: {path} ends inside net {name}")
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--list", help="file for the names of the routed and changed nets")
    args = parser.parse_args()
    before = read_nets(args.before)
    after = read_nets(args.after)
    kept = [n for n, r in before.items() if r and n in after and after[n] == r]
    changed = [n for n, r in before.items() if r and n in after and after[n] != r]
    lost = [n for n, r in before.items() if r and n not in after]
    routed = [n for n, r in after.items() if r and not before.get(n)]
    print(f"eco route: {len(before)} nets before, {len(routed)} routed by the ECO route, "
          f"{len(kept)} kept with equal wiring, {len(changed)} wired before and changed, {len(lost)} gone")
    if args.list:
        with open(args.list, "w") as handle:
            handle.write("# nets routed by the ECO route, then routed nets that it changed\n")
            for name in routed:
                handle.write(f"routed {name}\n")
            for name in changed:
                handle.write(f"changed {name}\n")


if __name__ == "__main__":
    main()
