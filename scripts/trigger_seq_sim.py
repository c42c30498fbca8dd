#!/usr/bin/env python3
# Trigger sequence on the routed netlist with layout delays

import argparse
import re
import shlex
import subprocess
import sys
import threading
import time
from pathlib import Path

from scan_shift_sim import TraceError, VT_VARIANT, base_master, net_name, read_models, read_netlist
from trigger_check import check_log

CONTROLLERS = {"a": "u_clock_ctrl_a", "b": "u_clock_ctrl_b"}
CLOCK_PORTS = {"a": "mclk", "b": "hclk"}
TEST_CLOCK = "tclk"
ROOT_CELL = "u_root_or"
PULSE_GATE = "u_pulse_gate.u_icg"

# First stages of the controllers' synchronizers: the trigger and scan_en synchronizer and
# the first enable flop of each side of the glitch-free mux, whose D comes from the other
# clock or from test_mode. Their D moves against their clock by design, and the simulator
# would turn each setup or hold miss there into an unknown that never clears, where the
# second stage absorbs the metastability in silicon. Their timing checks are taken out of
# the SDF, and the phase sweep gives both ways the first stage can resolve.
FIRST_STAGES = (r"u_trigger_sync\.meta\[\d+\]", r"u_func_sel1", r"u_test_sel1")

STOPS = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|TIE)")
PATH_CELLS = re.compile(r"^(BUF|HB|INV|CKINV|AND2|OR2)\w*_ASAP7_75t_R$")
INVERTING = re.compile(r"^(INV|CKINV)")
TRIPLET = re.compile(r"\(([-\d.]*):?([-\d.]*):?([-\d.]*)\)")
MODULE = re.compile(r"^module\s+(?P<name>\w+)\b.*?^endmodule", re.S | re.M)


def say(message):
    print(f"trigger: {message}", flush=True)


def sdf_name(text):
    return text.replace("\\", "")


def first_stage(name):
    for controller in CONTROLLERS.values():
        for pattern in FIRST_STAGES:
            if re.fullmatch(re.escape(controller) + r"\." + pattern + r"(\$\w+)?", name):
                return True
    return False


def apply_edits(netlist, edits, path):
    """Copy the netlist with some pins moved to other nets: lines of instance, pin and net."""
    text = netlist.read_text()
    for line in edits.read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        instance, pin, net = line.split()
        head = re.search(r"[\s\\]" + re.escape(instance) + r"\s*\(", text)
        if not head:
            raise TraceError(f"edit names no instance {instance}")
        end = text.index(";", head.end())
        body = text[head.end():end]
        changed, hits = re.subn(r"\.(" + re.escape(pin) + r")\s*\(\s*[^()]*?\s*\)", rf".\1({net})", body)
        if hits != 1:
            raise TraceError(f"edit finds no pin {pin} on {instance}")
        text = text[:head.end()] + changed + text[end:]
        say(f"edit: {instance} pin {pin} now on {net}")
    path.write_text(text)


def check_cells(instances, models):
    """Each controller's root cell and first stages, and the tree input that its root drives."""
    masters = {name: master for master, name, _ in instances}
    probes = {}
    for key, controller in CONTROLLERS.items():
        root = f"{controller}.{ROOT_CELL}"
        if root not in masters:
            raise TraceError(f"no cell {root} in the netlist")
        root_pins = next(pins for _, name, pins in instances if name == root)
        root_net = net_name(root_pins.get("Y", ""))
        if not root_net:
            raise TraceError(f"{root} drives no net from Y")
        loads = []
        for master, name, pins in instances:
            directions = models.get(base_master(master), {})
            for pin, expr in pins.items():
                if directions.get(pin) == "input" and net_name(expr) == root_net:
                    loads.append((name, pin))
        if not loads:
            raise TraceError(f"the root net {root_net} of {controller} reaches no cell")
        stages = sorted(name for name in masters if first_stage(name) and name.startswith(controller + "."))
        # the two mux enables' first flops and the synchronizer's three (test_mode, scan_en, trigger)
        if len(stages) != 5:
            raise TraceError(f"{controller}: {len(stages)} first stages found, expected 5: {stages}")
        gate = f"{controller}.{PULSE_GATE}"
        if not masters.get(gate, "").startswith("ICG"):
            raise TraceError(f"no clock gate {gate} in the netlist")
        probes[key] = (root, sorted(loads)[0], gate)
        say(f"{controller}: root {root} ({masters[root]}) drives {root_net} into "
            f"{', '.join(f'{name}/{pin}' for name, pin in sorted(loads))}")
        say(f"{controller}: first stages {', '.join(stages)}")
    return probes


def trace_path(instances, models, root, port):
    """The cells from a port to the root's output, as hops of (cell, input, output, source):
    the source is the port or the driving cell's pin. Flops, latches and clock gates end
    the search."""
    cells = {name: (master, pins) for master, name, pins in instances}
    drivers = {}
    for master, name, pins in instances:
        for pin, expr in pins.items():
            if models.get(base_master(master), {}).get(pin) == "output":
                drivers[net_name(expr)] = (name, pin)

    def walk(name, output, depth):
        master, pins = cells[name]
        base = base_master(master)
        if depth > 40 or STOPS.match(base):
            return None
        for pin, expr in sorted(pins.items()):
            if models[base].get(pin) != "input":
                continue
            net = net_name(expr)
            if net == port:
                return [(name, pin, output, port)]
            if net in drivers:
                source = drivers[net]
                found = walk(source[0], source[1], depth + 1)
                if found:
                    return found + [(name, pin, output, f"{source[0]}/{source[1]}")]
        return None

    hops = walk(root, "Y", 0)
    if not hops:
        raise TraceError(f"no path from {port} to {root}/Y")
    for name, _, _, _ in hops:
        if not PATH_CELLS.match(base_master(cells[name][0])):
            raise TraceError(f"the path from {port} to {root} passes {name} ({cells[name][0]})")
    return [(name, pin, output, source, INVERTING.match(base_master(cells[name][0])) is not None)
            for name, pin, output, source in hops]


def path_delay(hops, rows, corner):
    """Sum the SDF delays of a path for a rising root, with the corner's end of each triplet."""
    pick = 2 if corner == "slow" else 0
    total = 0.0
    rising = True
    for name, pin, output, source, inverting in reversed(hops):
        arc = rows.get(("IOPATH", name, pin, output))
        wire = rows.get(("INTERCONNECT", source, f"{name}/{pin}"))
        if arc is None or wire is None:
            raise TraceError(f"the SDF lacks the {'arc' if arc is None else 'wire'} of {name}/{pin}")
        total += arc[0 if rising else 1][pick]
        if inverting:
            rising = not rising
        total += wire[0 if rising else 1][pick]
    return total


def write_probes(path, probes):
    lines = ["// Probes of the controllers' roots", ""]
    for key, (root, (load, pin), gate) in probes.items():
        lines.append(f"`define TRIGGER_ROOT_{key.upper()} dut.\\{root} .Y")
        lines.append(f"`define TRIGGER_TREE_{key.upper()} dut.\\{load} .{pin}")
        lines.append(f"`define TRIGGER_GATE_{key.upper()} dut.\\{gate} .GCLK")
    path.write_text("\n".join(lines) + "\n")


def write_timed_variants(path, instances, kit_files):
    """Each LVT and SLVT cell as a renamed copy of the RVT model, specify block included, so
    that the SDF rows of the variant find their paths and checks."""
    texts = {}
    for kit_file in kit_files:
        for match in MODULE.finditer(kit_file.read_text()):
            texts.setdefault(match["name"], match[0])
    used = sorted({master for master, _, _ in instances if VT_VARIANT.match(master)})
    lines = ["// Threshold variants of the cell models", "", "`timescale 1ns/10ps", "`celldefine"]
    for master in used:
        base = base_master(master)
        if base not in texts:
            raise TraceError(f"no kit model {base} for {master}")
        lines.append(re.sub(r"^module\s+\w+", f"module {master}", texts[base], count=1))
        lines.append("")
    lines.append("`endcelldefine")
    path.write_text("\n".join(lines) + "\n")
    return len(used)


def triplet(text):
    low, typical, high = TRIPLET.fullmatch(text).groups()
    values = [float(value) if value else None for value in (low, typical, high)]
    known = [value for value in values if value is not None]
    return tuple(value if value is not None else known[0] for value in values)


def delay_row(words):
    """Rise and fall triplets of an IOPATH or INTERCONNECT row."""
    return triplet(words[-2]), triplet(words[-1][:-1])


def filter_sdf(source, target, top, instances, wanted):
    """Copy the SDF without the timing checks of the synchronizer first stages, count its
    rows for the controllers and keep the delays of the wanted paths."""
    controller_cells = {name for master, name, _ in instances
                        if any(name.startswith(c + ".") for c in CONTROLLERS.values()) and not master.startswith("TIE")}
    seen = set()
    dropped = set()
    rows = {}
    header = {}
    instance = None
    skip_depth = 0
    with source.open() as reader, target.open("w") as writer:
        for line in reader:
            stripped = line.strip()
            if skip_depth:
                skip_depth += line.count("(") - line.count(")")
                continue
            if stripped.startswith("(INSTANCE"):
                instance = sdf_name(stripped[len("(INSTANCE"):].rstrip(")").strip())
                if instance in controller_cells:
                    seen.add(instance)
            elif stripped.startswith("(INTERCONNECT"):
                words = sdf_name(stripped).split()
                key = ("INTERCONNECT", words[1], words[2])
                if key in wanted:
                    rows[key] = delay_row(words)
            elif stripped.startswith("(IOPATH") and instance in wanted:
                words = stripped.split()
                if len(words) == 5:
                    rows[("IOPATH", instance, words[1], words[2])] = delay_row(words)
            elif stripped.startswith(("(DESIGN", "(TIMESCALE", "(DIVIDER")):
                key, _, value = stripped.strip("()").partition(" ")
                header[key] = value.strip('"')
            elif stripped.startswith("(TIMINGCHECK") and instance and first_stage(instance):
                dropped.add(instance)
                skip_depth = line.count("(") - line.count(")")
                continue
            writer.write(line)
    if header.get("DESIGN") != top:
        raise TraceError(f"the SDF is of design {header.get('DESIGN')!r}, not {top}")
    if "TIMESCALE" not in header:
        raise TraceError("the SDF gives no time scale")
    missing = sorted(controller_cells - seen)
    if missing:
        raise TraceError(f"the SDF has no delays for {len(missing)} controller cells: {', '.join(missing[:6])}")
    return len(seen), sorted(dropped), header, rows


def run_simulator(command, log_path, timeout):
    passed_end = False
    with log_path.open("w") as log:
        try:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        except OSError as error:
            raise TraceError(f"cannot start the simulator: {error}")
        watchdog = threading.Timer(timeout, process.kill)
        watchdog.start()
        for line in process.stdout:
            log.write(line)
            if line.startswith(("trigger:", "TRIGGER")) or re.search(r"\b(error|fatal)\b", line, re.I):
                print(line, end="", flush=True)
            if line.startswith("TRIGGER_SEQ DONE"):
                passed_end = True
        code = process.wait()
        timed_out = not watchdog.is_alive()
        watchdog.cancel()
    if timed_out:
        raise TraceError(f"simulation stopped after {timeout} s")
    if code != 0:
        raise TraceError(f"the simulator ended with code {code}, log in {log_path}")
    if not passed_end:
        raise TraceError(f"the testbench did not reach its end, log in {log_path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--sdf", type=Path, required=True)
    parser.add_argument("--corner", choices=("slow", "fast"), required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--testbench", type=Path, default=Path("tests/trigger_seq_tb.sv"))
    parser.add_argument("--cell-models", type=Path, required=True, help="folder of the kit's Verilog cell models")
    parser.add_argument("--skip-models", nargs="*", default=[], help="kit model files to leave out")
    parser.add_argument("--models", type=Path, nargs="*", default=[], help="further models: macros, own cells")
    parser.add_argument("--edits", type=Path, help="pins to move before simulating, for the failing case")
    parser.add_argument("--phase-step", type=int, default=5, help="ps between trigger phases of the sweep")
    parser.add_argument("--simulator", required=True, help="command that takes an argument file and runs it")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds the simulation may take")
    parser.add_argument("--violation", required=True,
                        help="pattern of the simulator's timing check messages, with the instance and time as groups")
    args = parser.parse_args()
    begun = time.time()

    # Check the inputs
    for path in (args.netlist, args.sdf, args.testbench, *args.models, *([args.edits] if args.edits else [])):
        if not path.is_file():
            say(f"FAIL no file {path}")
            return 1
    if not args.cell_models.is_dir():
        say(f"FAIL no cell models in {args.cell_models}")
        return 1
    args.work.mkdir(parents=True, exist_ok=True)

    try:
        # Read the cell models and the netlist
        kit_files = sorted(path for path in args.cell_models.glob("*.v") if path.name not in args.skip_models)
        models = read_models(kit_files + args.models)
        netlist = args.netlist
        if args.edits:
            netlist = args.work / "edited_netlist.v"
            apply_edits(args.netlist, args.edits, netlist)
        say(f"reading {netlist}")
        _, instances = read_netlist(netlist, args.top)
        say(f"{len(instances)} instances")
        probes = check_cells(instances, models)

        # Write the models, probes and delays
        variants = args.work / "cell_variants.v"
        say(f"{write_timed_variants(variants, instances, kit_files)} threshold variants written with their timing")
        write_probes(args.work / "trigger_probes.svh", probes)
        paths = {}
        for key, controller in CONTROLLERS.items():
            root = f"{controller}.{ROOT_CELL}"
            paths[f"{key} func"] = trace_path(instances, models, root, CLOCK_PORTS[key])
            paths[f"{key} shift"] = trace_path(instances, models, root, TEST_CLOCK)
        wanted = set()
        for hops in paths.values():
            for name, pin, output, source, _ in hops:
                wanted |= {name, ("IOPATH", name, pin, output), ("INTERCONNECT", source, f"{name}/{pin}")}
        sdf = args.work / f"{args.corner}.sdf"
        started = time.time()
        cells, dropped, header, rows = filter_sdf(args.sdf, sdf, args.top, instances, wanted)
        say(f"SDF {args.sdf}: time scale {header['TIMESCALE']}, {cells} controller cells timed, "
            f"{len(dropped)} first stages without timing checks, in {time.time() - started:.0f} s")
        if header["TIMESCALE"].replace(" ", "") != "1ps":
            raise TraceError(f"the SDF is in {header['TIMESCALE']}, and the path sums expect 1ps")
        expected = {}
        for key, hops in paths.items():
            expected[key] = (path_delay(hops, rows, args.corner), len(hops))
            say(f"{key} path: {len(hops)} cells from {hops[0][3]}, {expected[key][0]:.1f} ps in the SDF")
    except (TraceError, OSError, ValueError) as error:
        say(f"FAIL {error}")
        return 1

    # Simulate
    event_log = args.work / "events.txt"
    event_log.unlink(missing_ok=True)
    file_list = args.work / "files.f"
    # take the late end of each SS delay and the early end of each FF delay
    delay_set = "MAXIMUM" if args.corner == "slow" else "MINIMUM"
    file_list.write_text("\n".join([f"+incdir+{args.work}", *map(str, kit_files), *map(str, args.models),
                                    str(variants), str(netlist), str(args.testbench),
                                    f"+sdf={sdf}", f"+sdf_delays={delay_set}", f"+events={event_log}",
                                    f"+phase_step={args.phase_step}",
                                    ]) + "\n")
    command = shlex.split(args.simulator) + [str(file_list)]
    log_path = args.work / "simulation.log"
    say(f"simulating at the {args.corner} corner ({delay_set.lower()} delays): {' '.join(command)}")
    started = time.time()
    try:
        run_simulator(command, log_path, args.timeout)
    except TraceError as error:
        say(f"FAIL {error}")
        return 1
    say(f"simulation done in {time.time() - started:.0f} s, log in {log_path}")
    sdf.unlink()

    # Timing checks in the controllers
    # The core runs from unknown data, and its flops miss setup as scan_en moves, which does not
    # concern the roots. A check that fails in a controller does.
    violation = re.compile(args.violation)
    violations = []
    for line in log_path.read_text().splitlines():
        match = violation.search(line)
        if match:
            violations.append((int(match[2]), match[1]))
    own = []
    for tick, instance in violations:
        controller = re.search(r"\bdut\.\\?u_clock_ctrl_([ab])\.", instance)
        if controller:
            own.append((controller[1], tick, instance.split("dut.", 1)[1].lstrip("\\")))
    say(f"{len(violations)} timing checks failed, {len(own)} of them in the controllers")

    # Judge the events
    report = args.work / "report.txt"
    passed = check_log(event_log, report, args.corner, expected, own)
    say(f"{'PASS' if passed else 'FAIL'} at the {args.corner} corner in {time.time() - begun:.0f} s, report in {report}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
