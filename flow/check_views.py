#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import subprocess
import sys
from pathlib import Path

DESIGN = "sca"
DIE = (138.672, 194.130)
CORNERS = ("slow", "typical", "fast")

# Pin edges and layers of the floorplan (specification, Pins)
PIN_EDGES = {
    "west": ["s_axis_srs_*", "clk", "rst_n"],
    "east": ["cov_*", "s_ahb_*", "hclk"],
    "north": ["dl_in_*"],
    "south": ["dl_out_*", "scan_*", "test_mode"],
}
PIN_LAYERS = {"west": {"M4", "M6"}, "east": {"M4", "M6"}, "north": {"M5", "M7"}, "south": {"M5", "M7"}}
SUPPLY_LAYER = "M9"

# Ports whose budgets are compared between each timing model and the flat block
BUDGET_INPUTS = "s_axis_srs_*"
BUDGET_OUTPUTS = "cov_*"

# A model slack may differ from the flat slack without derates by this much.
# The model reads its constraints from tables over the input transition and
# its early output arcs are shifted at the block's own load, so a difference
# comes from the chip's transition or load falling between those points.
BUDGET_TOLERANCE = {"setup": 10.0, "hold": 20.0}

# OpenSTA notes the timing groups on output pins of the kit's libraries at
# every read.
KIT_MESSAGES = ("1212",)

PREAMBLE = """\
set results [open $::env(CHECK_RESULTS) w]
proc result {args} {
  puts $::results [join $args " "]
  flush $::results
}
"""


class CheckFailed(Exception):
    pass


# TOOL SESSIONS
def session(tool, name, script, work, variables):
    script_path = work / f"{name}.tcl"
    results_path = work / f"{name}.results"
    log_path = work / f"{name}.log"
    threads = os.environ.get("NUM_CORES", "4")
    if tool == "sta":
        command = ["sta", "-no_init", "-exit", "-threads", threads, str(script_path)]
        header = "".join(f"suppress_msg {number}\n" for number in KIT_MESSAGES)
    else:
        command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", threads, str(script_path)]
        header = ""
    script_path.write_text(header + PREAMBLE + script + "\nresult done\nclose $results\n")
    results_path.unlink(missing_ok=True)
    env = dict(os.environ, CHECK_RESULTS=str(results_path), **variables)
    try:
        with open(log_path, "w") as log:
            completed = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=env, timeout=1800)
    except FileNotFoundError:
        raise CheckFailed(f"{tool} is not installed")
    except subprocess.TimeoutExpired:
        raise CheckFailed(f"{name}: {tool} ran past 30 minutes, see {log_path}")
    log_lines = log_path.read_text(errors="replace").splitlines()
    if completed.returncode != 0:
        tail = " | ".join(line.strip() for line in log_lines[-3:])
        raise CheckFailed(f"{name}: {tool} exit code {completed.returncode} ({tail}), see {log_path}")
    warnings = [line for line in log_lines if re.match(r"\s*(Warning \d+|\[WARNING [A-Z]+-\d+\])", line)]
    if warnings:
        raise CheckFailed(f"{name}: {len(warnings)} warnings, first: {warnings[0].strip()}, see {log_path}")
    if not results_path.exists():
        raise CheckFailed(f"{name}: {tool} wrote no results, see {log_path}")
    results = {}
    for line in results_path.read_text().splitlines():
        fields = line.split()
        if fields:
            results.setdefault(fields[0], []).append(fields[1:])
    if "done" not in results:
        raise CheckFailed(f"{name}: the session ended before its last step, see {log_path}")
    return results


def one(results, key):
    if key not in results or len(results[key]) != 1:
        raise CheckFailed(f"result {key} is missing or repeated")
    return results[key][0]


def corner_libraries(corner):
    names = {
        "slow": ["LIB_FILES"],
        "typical": ["TC_NLDM_LIB_FILES", "ADDITIONAL_LIBS"],
        "fast": ["BC_NLDM_LIB_FILES", "ADDITIONAL_LIBS"],
    }[corner]
    files = []
    for name in names:
        if not os.environ.get(name, "").split():
            raise CheckFailed(f"{name} is not set, so the {corner} corner has no libraries")
        files += os.environ[name].split()
    return " ".join(files)


# NETLIST PORTS
def netlist_ports(netlist):
    ports = {}
    with open(netlist) as text:
        for line in text:
            match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;", line)
            if match:
                direction, high, low, name = match.groups()
                if high is None:
                    ports[name] = direction
                else:
                    step = 1 if int(high) >= int(low) else -1
                    for bit in range(int(low), int(high) + step, step):
                        ports[f"{name}[{bit}]"] = direction
            elif re.match(r"\s*(wire|[A-Za-z_]\w*\s+\\?\S+\s*\()", line) and ports:
                break
    if not ports:
        raise CheckFailed(f"{netlist} declares no ports")
    return ports


def port_edge(name):
    for edge, patterns in PIN_EDGES.items():
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return edge
    return None


# LEF
LEF_SCRIPT = """\
read_lef $::env(TECH_LEF)
read_lef $::env(CHECK_LEF)
set master [[ord::get_db] findMaster $::env(CHECK_DESIGN)]
if {$master eq "NULL"} {
  error "the LEF has no macro $::env(CHECK_DESIGN)"
}
set dbu [expr {double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]
proc microns {box} {
  return [list [expr {[$box xMin] / $::dbu}] [expr {[$box yMin] / $::dbu}] [expr {[$box xMax] / $::dbu}] [expr {[$box yMax] / $::dbu}]]
}
result class [$master getType]
result size [expr {[$master getWidth] / $dbu}] [expr {[$master getHeight] / $dbu}]
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      result pin [$mterm getName] [$mterm getSigType] [[$box getTechLayer] getName] {*}[microns $box]
    }
  }
}
foreach box [$master getObstructions] {
  result obstruction [[$box getTechLayer] getName] {*}[microns $box]
}
"""


def check_lef(views, work, ports):
    results = session("openroad", "lef", LEF_SCRIPT, work, {"CHECK_LEF": str(views / f"{DESIGN}.lef"), "CHECK_DESIGN": DESIGN})
    lines = []
    width, height = (float(value) for value in one(results, "size"))
    lines.append(f"macro {DESIGN}, class {one(results, 'class')[0]}, {width:.3f} x {height:.3f} um")
    if abs(width - DIE[0]) > 0.001 or abs(height - DIE[1]) > 0.001:
        raise CheckFailed(f"LEF size {width} x {height} um is not the fixed outline {DIE[0]} x {DIE[1]} um")

    shapes = {}
    for name, signal_type, layer, *box in results.get("pin", []):
        shapes.setdefault(name, (signal_type, []))[1].append((layer, [float(value) for value in box]))
    signals = {name: entry[1] for name, entry in shapes.items() if entry[0] not in ("POWER", "GROUND")}
    supplies = {name: entry for name, entry in shapes.items() if entry[0] in ("POWER", "GROUND")}

    missing = sorted(set(ports) - set(signals))
    extra = sorted(set(signals) - set(ports))
    if missing or extra:
        raise CheckFailed(f"LEF pins differ from the netlist ports: missing {missing[:5]}, extra {extra[:5]}")

    counts = {}
    for name, pin_shapes in sorted(signals.items()):
        edge = port_edge(name)
        if edge is None:
            raise CheckFailed(f"pin {name} has no edge in the floorplan")
        for layer, (x_min, y_min, x_max, y_max) in pin_shapes:
            on_edge = {"west": x_min <= 0.0005, "east": x_max >= width - 0.0005,
                       "south": y_min <= 0.0005, "north": y_max >= height - 0.0005}[edge]
            if not on_edge or layer not in PIN_LAYERS[edge]:
                raise CheckFailed(f"pin {name} is on {layer} at ({x_min}, {y_min}), not on the {edge} edge on {sorted(PIN_LAYERS[edge])}")
            counts[(edge, layer)] = counts.get((edge, layer), 0) + 1
    lines.append(f"signal pins {len(signals)}, the netlist's {len(ports)} ports, each on its floorplan edge:")
    for (edge, layer), count in sorted(counts.items()):
        lines.append(f"  {edge:6s} {layer} {count}")

    for name, expected in (("VDD", "POWER"), ("VSS", "GROUND")):
        if name not in supplies or supplies[name][0] != expected:
            raise CheckFailed(f"supply pin {name} ({expected}) is missing")
    for name, (signal_type, pin_shapes) in sorted(supplies.items()):
        layers = sorted({layer for layer, _ in pin_shapes})
        lines.append(f"supply pin {name} {signal_type}: {len(pin_shapes)} shapes on {' '.join(layers)}")
        if SUPPLY_LAYER not in layers:
            raise CheckFailed(f"supply pin {name} has no shape on {SUPPLY_LAYER}")

    blocked = sorted({fields[0] for fields in results.get("obstruction", [])}, key=lambda layer: (len(layer), layer))
    if not blocked:
        raise CheckFailed("the LEF has no obstruction")
    lines.append(f"obstructions on {' '.join(blocked)}")
    return lines


# NETLIST
NETLIST_SCRIPT = """\
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_DESIGN)
set cells [get_cells *]
result cells [llength $cells]
result ports [llength [get_ports *]]
foreach cell $cells {
  set master [get_property $cell ref_name]
  if {[get_property $cell liberty_cell] eq "NULL"} {
    result unlinked [get_full_name $cell] $master
  }
  if {[string match {*FILLER*} $master] || [string match {TAPCELL*} $master] || [string match {DECAP*} $master]} {
    result physical [get_full_name $cell] $master
  }
  if {[string match {fakeregfile*} $master]} {
    result macro [get_full_name $cell]
  }
}
"""


def check_netlist(views, work):
    results = session("sta", "netlist", NETLIST_SCRIPT, work, {
        "CHECK_LIBS": corner_libraries("slow"), "CHECK_NETLIST": str(views / f"{DESIGN}.v"), "CHECK_DESIGN": DESIGN})
    cells = int(one(results, "cells")[0])
    unlinked = results.get("unlinked", [])
    physical = results.get("physical", [])
    lines = [f"linked with the SS libraries: {cells} instances, {one(results, 'ports')[0]} ports, "
             f"{len(results.get('macro', []))} register-file macros"]
    if unlinked:
        raise CheckFailed(f"{len(unlinked)} instances have no library cell, first {unlinked[0]}")
    if physical:
        raise CheckFailed(f"{len(physical)} physical-only cells are in the netlist, first {physical[0]}")
    if not cells:
        raise CheckFailed("the netlist has no instances")
    lines.append("no unlinked instance, no filler, tap or decap cell")
    return lines


# SDC
SDC_SCRIPT = """\
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_DESIGN)
read_sdc $::env(CHECK_SDC)
foreach clock [all_clocks] {
  result clock [get_name $clock] [get_property $clock period]
}
"""


def project_clocks(sdc):
    clocks = {}
    for match in re.finditer(r"create_clock\s+-name\s+(\S+)\s+-period\s+([\d.]+)", Path(sdc).read_text()):
        clocks[match.group(1)] = float(match.group(2))
    if not clocks:
        raise CheckFailed(f"{sdc} creates no clock")
    return clocks


def check_sdc(views, work, mode, project_sdc):
    sdc = views / f"{DESIGN}_{mode}.sdc"
    text = sdc.read_text()
    if re.search(r"^\s*source\s", text, re.MULTILINE) or re.search(r"[\s{\"']/(opt|usr|home|work|var|tmp)/", text):
        raise CheckFailed(f"{sdc} sources a script or names a file of this machine")
    results = session("sta", f"sdc_{mode}", SDC_SCRIPT, work, {
        "CHECK_LIBS": corner_libraries("slow"), "CHECK_NETLIST": str(views / f"{DESIGN}.v"),
        "CHECK_SDC": str(sdc), "CHECK_DESIGN": DESIGN})
    clocks = {fields[0]: float(fields[1]) for fields in results.get("clock", [])}
    expected = project_clocks(project_sdc)
    if set(clocks) != set(expected) or any(abs(clocks[name] - expected[name]) > 0.001 for name in expected):
        raise CheckFailed(f"clocks {clocks} differ from the project SDC's {expected}")
    described = ", ".join(f"{name} {period:g} ps" for name, period in sorted(clocks.items()))
    return [f"read on the netlist without a warning, self-contained, clocks {described}"]


# SPEF
SPEF_SCRIPT = """\
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_DESIGN)
read_spef $::env(CHECK_SPEF)

# A driver without a load has no wire, so the extractor writes no net for it.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
set lines [split $report "\\n"]
if {![regexp {Found (\\d+) unannotated drivers} [lindex $lines 0] -> count]} {
  error "report_parasitic_annotation: [lindex $lines 0]"
}
result unannotated $count
regexp {Found (\\d+) partially unannotated drivers} $report -> partial
result partial $partial
foreach line [lrange $lines 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pins [get_pins -quiet $name]
  if {[llength $pins]} {
    set net [get_nets -quiet -of_objects $pins]
  } elseif {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    error "unannotated driver $name is neither a pin nor a port"
  }
  set loads 0
  if {$net ne "" && $net ne "NULL"} {
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    set port [get_ports -quiet [get_full_name $net]]
    if {[llength $port] && [get_property $port direction] eq "output"} {
      incr loads
    }
  }
  result driver $name $loads
}
"""


def check_spef(views, work):
    results = session("sta", "spef", SPEF_SCRIPT, work, {
        "CHECK_LIBS": corner_libraries("slow"), "CHECK_NETLIST": str(views / f"{DESIGN}.v"),
        "CHECK_SPEF": str(views / f"{DESIGN}.spef"), "CHECK_DESIGN": DESIGN})
    count = int(one(results, "unannotated")[0])
    partial = int(one(results, "partial")[0])
    drivers = results.get("driver", [])
    if len(drivers) != count:
        raise CheckFailed(f"{count} unannotated drivers reported, {len(drivers)} listed")
    loaded = [name for name, loads in drivers if int(loads) > 0]
    if loaded or partial:
        raise CheckFailed(f"{len(loaded)} loaded drivers without parasitics (first {loaded[:3]}), {partial} partly annotated")
    return [f"read on the netlist: every driver with a load is annotated; {count} drivers without a load have no net in the SPEF"]


# LIBERTY MODELS AGAINST THE FLAT BLOCK
FLAT_SCRIPT = """\
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_DESIGN)
read_sdc $::env(CHECK_SDC)
read_spef $::env(CHECK_SPEF)

proc worst_path {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    error "no path $args"
  }
  set worst [lindex $paths 0]
  foreach path $paths {
    if {[get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

set input [get_full_name [get_property [worst_path -from [get_ports -filter "direction == input" $::env(CHECK_INPUTS)] -path_delay max] startpoint]]
set output [get_full_name [get_property [worst_path -to [get_ports -filter "direction == output" $::env(CHECK_OUTPUTS)] -path_delay max] endpoint]]
result ports $input $output

foreach derate {ocv none} {
  if {$derate eq "none"} {
    unset_timing_derate
  }
  foreach side {max min} {
    result slack $derate input $side [get_property [worst_path -from [get_ports $input] -path_delay $side] slack]
    result slack $derate output $side [get_property [worst_path -to [get_ports $output] -path_delay $side] slack]
  }
}
foreach pin $::env(CHECK_REFERENCE_PINS) {
  set clock_pin [get_pins $pin]
  result reference $pin [get_property $clock_pin arrival_max_rise] [get_property $clock_pin arrival_min_rise]
}
"""

MODEL_SCRIPT = """\
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_liberty $::env(CHECK_MODEL)
set model [get_lib_cells $::env(CHECK_LIBRARY)/$::env(CHECK_DESIGN)]
read_verilog $::env(CHECK_TOP)
link_design $::env(CHECK_DESIGN)_top
result model [get_full_name $model] [llength [get_pins u_$::env(CHECK_DESIGN)/*]]
read_sdc $::env(CHECK_TOP_SDC)

proc worst_slack {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    error "no path $args"
  }
  set slack ""
  foreach path $paths {
    set value [get_property $path slack]
    if {$slack eq "" || $value < $slack} {
      set slack $value
    }
  }
  return $slack
}

foreach side {max min} {
  result slack model input $side [worst_slack -from [get_ports $::env(CHECK_INPUT)] -path_delay $side]
  result slack model output $side [worst_slack -to [get_ports $::env(CHECK_OUTPUT)] -path_delay $side]
}
"""


def sdc_commands(sdc):
    return [line for line in sdc.read_text().replace("\\\n", " ").splitlines() if line and not line.startswith("#")]


def reference_pins(commands):
    return sorted(set(re.findall(r"-reference_pin \[get_pins \{([^}]+)\}\]", "\n".join(commands))))


def port_commands(commands, port):
    suffix = f"[get_ports {{{port}}}]"
    return [command for command in commands if command.rstrip().endswith(suffix)]


def top_files(work, corner, ports, commands, input_port, output_port, reference):
    # The top mirrors the block's ports and instantiates the model.
    buses = {}
    for name in ports:
        match = re.match(r"(.+)\[(\d+)\]$", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        buses.setdefault(base, [ports[name], []])[1].append(bit)
    declarations = []
    for base, (direction, bits) in sorted(buses.items()):
        width = f" [{max(bits)}:{min(bits)}]" if bits[0] is not None else ""
        declarations.append(f"  {direction}{width} {base};")
    connections = ",\n".join(f"    .{base}({base})" for base in sorted(buses))
    top = work / f"{DESIGN}_top.v"
    top.write_text(f"// Generated by flow/check_views.py\nmodule {DESIGN}_top ({', '.join(sorted(buses))});\n"
                   + "\n".join(declarations) + f"\n  {DESIGN} u_{DESIGN} (\n{connections}\n  );\nendmodule\n")

    # The outside registers run on a virtual clock, and each port delay gets
    # the reference register's arrival that the block's SDC measures it from:
    # the late one for setup and the early one for hold.
    clock_lines = [command for command in commands
                   if re.match(r"(create_clock|set_clock_uncertainty|set_propagated_clock)\b", command)
                   and re.search(r"\bclk\b|\{clk\}", command)]
    period = re.search(r"-period ([\d.]+)", next(command for command in clock_lines if command.startswith("create_clock"))).group(1)
    lines = ["# Generated by flow/check_views.py"] + clock_lines
    lines.append(f"create_clock -name outside -period {period}")
    lines += [re.sub(r"\bclk$", "outside", command) for command in clock_lines if command.startswith("set_clock_uncertainty")]
    for port in (input_port, output_port):
        for command in port_commands(commands, port):
            match = re.match(r"(set_input_delay|set_output_delay) ([-\d.]+) (.*) -(max|min) (.*)", command)
            if match:
                name, value, before, side, after = match.groups()
                arrival = reference[0] if side == "max" else reference[1]
                value = float(value) + arrival if name == "set_input_delay" else float(value) - arrival
                command = f"{name} {value:.3f} {before} -{side} {after}"
                command = re.sub(r" -reference_pin \[get_pins \{[^}]+\}\]", "", command)
                command = command.replace("-clock [get_clocks {clk}]", "-clock [get_clocks {outside}]")
            if command.startswith(("set_load", "set_driving_cell", "set_input_delay", "set_output_delay")):
                lines.append(command)
    top_sdc = work / f"{DESIGN}_top_{corner}.sdc"
    top_sdc.write_text("\n".join(lines) + "\n")
    return top, top_sdc


def check_liberty(views, work, corner, ports, comparison):
    sdc = views / f"{DESIGN}_func.sdc"
    commands = sdc_commands(sdc)
    pins = reference_pins(commands)
    libraries = corner_libraries(corner)

    # Both timings start from an ideal edge at the clock ports, as the model
    # is written without a driver on them.
    clock_ports = re.findall(r"^create_clock .*\[get_ports \{([^}]+)\}\]$", "\n".join(commands), re.MULTILINE)
    flat_sdc = work / f"{DESIGN}_func_flat.sdc"
    flat_sdc.write_text("\n".join(command for command in commands if not (
        command.startswith("set_driving_cell") and any(command.endswith(f"[get_ports {{{port}}}]") for port in clock_ports))) + "\n")
    flat = session("sta", f"flat_{corner}", FLAT_SCRIPT, work, {
        "CHECK_LIBS": libraries, "CHECK_NETLIST": str(views / f"{DESIGN}.v"), "CHECK_SDC": str(flat_sdc),
        "CHECK_SPEF": str(views / f"{DESIGN}.spef"), "CHECK_DESIGN": DESIGN,
        "CHECK_INPUTS": BUDGET_INPUTS, "CHECK_OUTPUTS": BUDGET_OUTPUTS, "CHECK_REFERENCE_PINS": " ".join(pins)})
    input_port, output_port = one(flat, "ports")
    arrivals = {fields[0]: (float(fields[1]), float(fields[2])) for fields in flat.get("reference", [])}
    used = {pin for port in (input_port, output_port) for command in port_commands(commands, port)
            for pin in re.findall(r"-reference_pin \[get_pins \{([^}]+)\}\]", command)}
    if len(used) != 1 or next(iter(used)) not in arrivals:
        raise CheckFailed(f"the budget ports {input_port} and {output_port} do not share one reference register")
    reference = arrivals[next(iter(used))]

    top, top_sdc = top_files(work, corner, ports, commands, input_port, output_port, reference)
    model = session("sta", f"model_{corner}", MODEL_SCRIPT, work, {
        "CHECK_LIBS": libraries, "CHECK_MODEL": str(views / f"{DESIGN}_{corner}.lib"),
        "CHECK_LIBRARY": f"{DESIGN}_{corner}", "CHECK_DESIGN": DESIGN, "CHECK_TOP": str(top),
        "CHECK_TOP_SDC": str(top_sdc), "CHECK_INPUT": input_port, "CHECK_OUTPUT": output_port})
    model_name, model_pins = one(model, "model")
    if int(model_pins) != len(ports):
        raise CheckFailed(f"{model_name} has {model_pins} signal pins, the netlist {len(ports)} ports")
    lines = [f"{model_name} read and linked in a top, {model_pins} signal pins as the netlist"]
    text = (views / f"{DESIGN}_{corner}.lib").read_text()
    for clock in ("clk", "hclk"):
        block = re.search(rf'pin\("{clock}"\) \{{(.*?)\n    \}}', text, re.DOTALL)
        tree = {kind: re.findall(r'values\("([-\d.]+)"\)', body)
                for kind, body in re.findall(r"timing_type : (\w+_clock_tree_path);(.*?)\n      \}", block.group(1) if block else "", re.DOTALL)}
        if set(tree) != {"min_clock_tree_path", "max_clock_tree_path"}:
            raise CheckFailed(f"{model_name} has no clock tree path on {clock}")
        rise = [float(tree[kind][0]) for kind in ("min_clock_tree_path", "max_clock_tree_path")]
        lines.append(f"{clock} insertion in the model {rise[0]:.1f} to {rise[1]:.1f} ps (rising edge)")

    slacks = {}
    for fields in flat.get("slack", []) + model.get("slack", []):
        slacks[tuple(fields[:3])] = float(fields[3])
    failures = []
    for direction, port in (("input", input_port), ("output", output_port)):
        for side in ("max", "min"):
            try:
                ocv, none, modelled = (slacks[(kind, direction, side)] for kind in ("ocv", "none", "model"))
            except KeyError as missing:
                raise CheckFailed(f"slack {missing} is missing")
            difference = modelled - none
            check = "setup" if side == "max" else "hold"
            comparison.append((corner, port, check, ocv, none, modelled, difference, modelled - ocv))
            if abs(difference) > BUDGET_TOLERANCE[check]:
                failures.append(f"{port} {check} model {modelled:.1f} ps, flat {none:.1f} ps")
    lines.append(f"reference register arrival {reference[0]:.1f} ps late, {reference[1]:.1f} ps early (no derate)")
    if failures:
        raise CheckFailed(f"model differs from the flat block beyond the tolerance: {'; '.join(failures)}")
    return lines


# GDS
def check_gds(views):
    try:
        import klayout.db as kdb
    except ImportError:
        raise CheckFailed("the klayout Python module is not installed")
    path = views / f"{DESIGN}.gds"
    layout = kdb.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise CheckFailed(f"KLayout cannot read {path}: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [DESIGN]:
        raise CheckFailed(f"top cells are {tops}, not [{DESIGN}]")
    top = layout.top_cell()
    box = top.dbbox()
    if abs(box.left) > 0.001 or abs(box.bottom) > 0.001 or abs(box.width() - DIE[0]) > 0.001 or abs(box.height() - DIE[1]) > 0.001:
        raise CheckFailed(f"bounding box {box} is not the outline {DIE[0]} x {DIE[1]} um")
    layers = sorted(f"{info.layer}/{info.datatype}" for info in layout.layer_infos())
    masters = {}
    for instance in top.each_inst():
        name = instance.cell.name
        masters[name] = masters.get(name, 0) + instance.size()
    fillers = sum(count for name, count in masters.items() if name.startswith("FILLER"))
    empty = sorted(name for name in masters if layout.cell(name).is_empty())
    return [f"top cell {DESIGN}, {box.width():.3f} x {box.height():.3f} um at ({box.left:g}, {box.bottom:g}), "
            f"{len(layers)} layers ({' '.join(layers)})",
            f"{sum(masters.values())} instances of {len(masters)} cells, {fillers} of them filler cells; "
            f"empty cells: {' '.join(empty) if empty else 'none'}"]


# REPORT
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", default=os.environ.get("VIEW_DIR", "build/flow/sca/views"))
    parser.add_argument("--work", help="folder for the sessions and the report, by default VIEWS/check")
    parser.add_argument("--corners", default=",".join(CORNERS))
    arguments = parser.parse_args()
    views = Path(arguments.views)
    work = Path(arguments.work) if arguments.work else views / "check"
    work.mkdir(parents=True, exist_ok=True)
    corners = arguments.corners.split(",")

    sections = []
    passed = failed = 0
    comparison = []
    ports = {}

    def run(title, check, *check_arguments):
        nonlocal passed, failed
        print(f"check_views: {title}", flush=True)
        try:
            lines = check(*check_arguments)
            passed += 1
            sections.append((title, "PASS", lines))
        except (CheckFailed, OSError) as error:
            failed += 1
            sections.append((title, "FAIL", [str(error)]))

    def read_ports():
        ports.update(netlist_ports(views / f"{DESIGN}.v"))
        return [f"{len(ports)} port bits declared in {DESIGN}.v"]

    run("netlist ports", read_ports)
    run("LEF by OpenROAD read_lef", check_lef, views, work, ports)
    run("netlist by OpenSTA read_verilog and link_design", check_netlist, views, work)
    for mode in ("func", "shift"):
        project_sdc = os.environ.get(f"SDC_{mode.upper()}", f"flow/sca_{mode}.sdc")
        run(f"SDC {mode} by OpenSTA read_sdc", check_sdc, views, work, mode, project_sdc)
    run("SPEF by OpenSTA read_spef", check_spef, views, work)
    for corner in corners:
        run(f"Liberty {corner} by OpenSTA read_liberty, budgets against the flat block", check_liberty,
            views, work, corner, ports, comparison)
    run("GDS by KLayout", check_gds, views)

    report = [f"Read-back of the hand-off views in {views}", ""]
    for title, verdict, lines in sections:
        report.append(f"{verdict} {title}")
        report += [f"  {line}" for line in lines]
    if comparison:
        report += ["", "BUDGETS, MODEL AGAINST THE FLAT BLOCK (slack in ps)",
                   f"{'corner':8s} {'port':26s} {'check':6s} {'flat OCV':>9s} {'flat':>9s} {'model':>9s} "
                   f"{'model-flat':>11s} {'model-OCV':>10s}"]
        for corner, port, check, ocv, none, modelled, difference, against_ocv in comparison:
            report.append(f"{corner:8s} {port:26s} {check:6s} {ocv:9.1f} {none:9.1f} {modelled:9.1f} "
                          f"{difference:11.1f} {against_ocv:10.1f}")
        report.append("flat: netlist, SPEF and hand-off SDC without derates, ideal clock edge at clk; "
                      "flat OCV: the same with the SDC's 5% derates")
        report.append(f"model: top with the model, same port delays, drivers and loads; tolerance on model-flat "
                      f"{BUDGET_TOLERANCE['setup']:g} ps for setup, {BUDGET_TOLERANCE['hold']:g} ps for hold")
    report += ["", f"views: {passed} passed, {failed} failed"]
    (work / "check_views.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
