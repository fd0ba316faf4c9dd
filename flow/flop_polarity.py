#!/usr/bin/env python3
"""Choose which registers keep their inverted value in the flop.

Synthesis (flow/synth.tcl) calls this on the design as Yosys holds it after
the flops are legalized to $_DFF_P_, before they are mapped. The kit's only
flop with a scan twin, DFFHQN, has an inverted output alone. A register that
keeps its value in the flop needs an inverter behind QN wherever its value
is used as it is; one that keeps the inverted value needs it in front of D.

An inverter in front of D folds into the logic that drives the register at
no cost, and one behind QN folds into the logic that the register drives in
its own module. Neither folds at a module's port, at a macro or clock-gate
pin, or between two flops. Each register therefore costs:

- keeping the inverted value: 1 where D comes straight from a module input
  or a macro output,
- keeping the value: 1 where Q goes straight to a module output, a macro or
  clock-gate pin (an instance of another module or cell),
- and for each flop that Q drives straight into D: 1 where both keep the
  same polarity.

Registers joined flop to flop take alternate polarities, so each group has
two choices; the cheaper one is taken, and on a tie the value stays in the
flop. The registers that keep the inverted value are written as a Yosys
selection, and a summary goes to the report.

The same registers, by their names in the RTL, go to a TOML file beside
the netlist, as a [[retimed]] entry for the sign-off configuration: the
comparison with the RTL matches registers by their next state, and a
register that keeps the inverted value has the inverted next state.

Synthesis names each flop after a wire that its output drives, which is
the register's port where the register drives a module output directly; the
RTL's register name is then gone from the synthesized design. The RTL as
elaborated before synthesis (RTL.json) gives each register's output bits and
every name on them, so that each flop is named by its register in the RTL.
A flop whose register is not found there keeps its value.

Usage: flop_polarity.py DESIGN.json RTL.json SELECTION REPORT TOML
"""
import collections
import json
import re
import sys

FLOP = "$_DFF_P_"


def analyse(module_name, module):
    """Return (flops, costs, edges) for one module."""
    drivers = {}
    loads = collections.defaultdict(list)
    for port_name, port in module.get("ports", {}).items():
        for bit in port["bits"]:
            if isinstance(bit, str):
                continue
            if port["direction"] == "input":
                drivers[bit] = ("port", port_name)
            else:
                loads[bit].append(("port", port_name))
    for cell_name, cell in module.get("cells", {}).items():
        directions = cell.get("port_directions", {})
        for pin, bits in cell["connections"].items():
            direction = directions.get(pin)
            for bit in bits:
                if isinstance(bit, str):
                    continue
                if direction == "output":
                    drivers[bit] = ("cell", cell_name, cell["type"], pin)
                elif direction == "input":
                    loads[bit].append(("cell", cell_name, cell["type"], pin))
                else:
                    raise SystemExit(f"polarity: {module_name}/{cell_name} pin {pin} has no direction")

    flops = {name: cell for name, cell in module.get("cells", {}).items() if cell["type"] == FLOP}
    # cost[name] = [cost if the value is kept, cost if the inverted value is kept]
    costs = {name: [0, 0] for name in flops}
    edges = collections.defaultdict(list)
    for name, cell in flops.items():
        d_bit = cell["connections"]["D"][0]
        q_bit = cell["connections"]["Q"][0]
        driver = drivers.get(d_bit) if not isinstance(d_bit, str) else None
        if driver is not None:
            if driver[0] == "port" or not driver[2].startswith("$"):
                costs[name][1] += 1
            elif driver[2] == FLOP and driver[3] == "Q":
                edges[name].append(driver[1])
                edges[driver[1]].append(name)
        if isinstance(q_bit, str):
            continue
        for load in loads[q_bit]:
            if load[0] == "port" or not load[2].startswith("$"):
                costs[name][0] += 1
                break
    return flops, costs, edges


def choose(flops, costs, edges):
    """Return the set of flops that keep the inverted value."""
    inverted = set()
    seen = set()
    for start in sorted(flops):
        if start in seen:
            continue
        # Two-colour the group joined flop to flop.
        colour = {start: 0}
        queue = [start]
        seen.add(start)
        while queue:
            name = queue.pop()
            for other in edges.get(name, []):
                if other not in colour:
                    colour[other] = 1 - colour[name]
                    seen.add(other)
                    queue.append(other)
        group = sorted(colour)

        def total(flip):
            cost = 0
            for name in group:
                polarity = colour[name] ^ flip
                cost += costs[name][polarity]
            pairs = set()
            for name in group:
                for other in edges.get(name, []):
                    pair = tuple(sorted((name, other)))
                    if pair in pairs:
                        continue
                    pairs.add(pair)
                    if (colour[name] ^ flip) == (colour[other] ^ flip):
                        cost += 1
            return cost

        # Besides the two alternations, every value may stay in its flop;
        # a tie goes to fewer registers with the inverted value.
        options = [(total_if_kept(group, costs, edges), 0, None)]
        for flip in (0, 1):
            inverted_count = sum(1 for name in group if colour[name] ^ flip)
            options.append((total(flip), inverted_count, flip))
        options.sort(key=lambda option: option[:2])
        flip = options[0][2]
        if flip is not None:
            inverted.update(name for name in group if colour[name] ^ flip)
    return inverted


def total_if_kept(group, costs, edges):
    """Inverters that the group needs with every value kept in its flops."""
    cost = sum(costs[name][0] for name in group)
    pairs = set()
    for name in group:
        for other in edges.get(name, []):
            pairs.add(tuple(sorted((name, other))))
    return cost + len(pairs)


def base_name(name):
    """A bit's name without its index: g_table[29].port_set[10] is a bit of
    g_table[29].port_set."""
    return re.sub(r"\[\d+\]$", "", name)


def bit_names(netnames):
    """Every public name of each bit, as NAME or NAME[INDEX]."""
    result = collections.defaultdict(list)
    for name, net in netnames.items():
        if net.get("hide_name"):
            continue
        width = len(net["bits"])
        offset = net.get("offset", 0)
        for position, bit in enumerate(net["bits"]):
            if isinstance(bit, str):
                continue
            index = offset + (width - 1 - position if net.get("upto") else position)
            result[bit].append(name if width == 1 and not offset else f"{name}[{index}]")
    return result


def rtl_registers(rtl):
    """For each module, every name on a register's output bit, mapped to
    the register's own name: the RTL frontend names a register's flop
    $driver$NAME; without that name, the one name that no port of the
    module has."""
    result = {}
    for module_name, module in rtl["modules"].items():
        attributes = module.get("attributes", {})
        if "blackbox" in attributes or "liberty_cell" in attributes:
            continue
        ports = set(module.get("ports", {}))
        names_of = bit_names(module.get("netnames", {}))
        names = {}
        for cell_name, cell in module.get("cells", {}).items():
            if not cell["type"].startswith("$") or "dff" not in cell["type"].lower():
                continue
            # The RTL frontend names each register's flop $driver$NAME.
            register = cell_name[len("$driver$"):] if cell_name.startswith("$driver$") else None
            q_bits = cell["connections"].get("Q", [])
            for position, bit in enumerate(q_bits):
                if isinstance(bit, str):
                    continue
                all_names = names_of.get(bit, [])
                if register is not None:
                    own = [name for name in all_names if base_name(name) == register]
                    # Where no wire keeps the register's name, its bits count
                    # from 0 along the flop's output.
                    if not own and register not in module.get("netnames", {}):
                        own = [register if len(q_bits) == 1 else f"{register}[{position}]"]
                else:
                    own = [name for name in all_names if base_name(name) not in ports]
                if len(own) != 1:
                    continue
                for name in all_names:
                    names[name] = own[0]
        result[module_name] = names
    return result


def rtl_name(names, cell_name):
    """The RTL register of a synthesized flop, or None."""
    base = cell_name[: cell_name.index("$_")] if "$_" in cell_name else cell_name
    return names.get(base)


def main():
    design_file, rtl_file, selection_file, report_file, toml_file = sys.argv[1:6]
    design = json.load(open(design_file))
    registers_of = rtl_registers(json.load(open(rtl_file)))
    lines = []
    registers = []
    summary = collections.Counter()
    for module_name, module in sorted(design["modules"].items()):
        # Library cells read from Liberty carry their own flop models.
        attributes = module.get("attributes", {})
        if "blackbox" in attributes or "liberty_cell" in attributes:
            continue
        flops, costs, edges = analyse(module_name, module)
        if not flops:
            continue
        inverted = choose(flops, costs, edges)
        names = {}
        for name in sorted(inverted):
            register = rtl_name(registers_of.get(module_name, {}), name)
            if register is None:
                summary["unnamed"] += 1
            else:
                names[name] = register
        inverted = set(names)
        kept_cost = sum(costs[name][0] for name in flops) + sum(len(v) for v in edges.values()) // 2
        new_cost = 0
        for name in flops:
            new_cost += costs[name][1 if name in inverted else 0]
        for name in flops:
            for other in edges.get(name, []):
                if name < other and (name in inverted) == (other in inverted):
                    new_cost += 1
        summary["flops"] += len(flops)
        summary["inverted"] += len(inverted)
        summary["inverters before"] += kept_cost
        summary["inverters after"] += new_cost
        path = module_name.split("$sca.", 1)[1] + "." if "$sca." in module_name else ""
        for name in sorted(inverted):
            lines.append(f"{module_name}/{name}")
            registers.append(path + names[name])
    with open(selection_file, "w") as file:
        file.write("".join(line + "\n" for line in lines))
    with open(report_file, "w") as file:
        file.write(
            f"polarity: {summary['flops']} flops, {summary['inverted']} keep the inverted value; "
            f"inverters at ports, macros, gates and between flops: {summary['inverters before']} with every "
            f"value kept, {summary['inverters after']} as chosen; {summary['unnamed']} chosen flops keep their "
            f"value because their register is not found by name in the RTL\n"
        )
    print(open(report_file).read(), end="")

    with open(toml_file, "w") as file:
        file.write("# Generated by flow/flop_polarity.py in synthesis (flow/synth.tcl); do not edit.\n")
        file.write("# The registers that keep their inverted value in the flop.\n")
        file.write("[[retimed]]\nregisters = [\n")
        file.write("".join(f'  "{name}",\n' for name in sorted(registers)))
        file.write("]\n")
        file.write(
            'reason = "synthesis keeps the inverted value in these flops, where that saves an inverter at a '
            'module port, a macro or clock-gate pin, or between two flops (flow/flop_polarity.py); '
            'their next state is the inverse of the RTL\'s, and equiv proves the layout against the '
            'synthesized netlist that has them"\n'
        )


if __name__ == "__main__":
    main()
