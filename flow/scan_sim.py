#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

import netlist_sim


def read_chains(path):
    chains = []
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if fields and fields[0] == "chain":
            header = dict(zip(fields[0::2], fields[1::2]))
            chains.append((int(header["chain"]), header["clock"], int(header["length"])))
    chains.sort()
    if [chain[0] for chain in chains] != list(range(len(chains))) or not chains:
        sys.exit(f"scan: {path} does not number its chains from 0")
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", default=f"{netlist_sim.FLOW_DIR}/scan_chains.txt")
    netlist_sim.add_arguments(parser, "5_place.odb", "build/scan_sim")
    arguments = parser.parse_args()

    # The chain file is written by the scan stage and the database by the
    # placement after it, so a chain file newer than the database means a
    # rebuild is under way and the two do not match.
    if arguments.netlist is None:
        database = Path(arguments.database)
        if not database.exists() or database.stat().st_mtime < Path(arguments.chains).stat().st_mtime:
            sys.exit(f"scan: {database} is missing or older than {arguments.chains}")

    binary = netlist_sim.build(arguments, "sca_scan_tb", "tb/sca_scan_tb.sv")

    # SHIFT
    chains = read_chains(arguments.chains)
    plusargs = [f"+chains={len(chains)}"]
    for number, clock, length in chains:
        plusargs += [f"+length{number}={length}", f"+clock{number}={clock}"]
    netlist_sim.simulate(binary, plusargs)


if __name__ == "__main__":
    main()
