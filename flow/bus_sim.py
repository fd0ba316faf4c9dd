#!/usr/bin/env python3
import argparse

import netlist_sim


def main():
    parser = argparse.ArgumentParser()
    netlist_sim.add_arguments(parser, "8_final.odb", "build/bus_sim")
    parser.add_argument("--latency", type=int, default=2, help="expected latency in clk cycles")
    parser.add_argument("--cycles", type=int, default=2000, help="clk cycles in each reset phase")
    arguments = parser.parse_args()

    binary = netlist_sim.build(arguments, "sca_bus_tb", "tb/sca_bus_tb.sv")
    netlist_sim.simulate(binary, [f"+latency={arguments.latency}", f"+cycles={arguments.cycles}"])


if __name__ == "__main__":
    main()
