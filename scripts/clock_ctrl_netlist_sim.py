#!/usr/bin/env python3
# Clock controller netlist simulation

import argparse
import shlex
import subprocess
import sys
import threading
import time
from pathlib import Path

from scan_shift_sim import TraceError, base_master, read_models, read_netlist, write_variants

CONTROLLERS = ("u_clock_ctrl_a", "u_clock_ctrl_b")

# The testbench forces nets inside the kit's model of this flop, so no other cell will do.
HELD_FLOPS = ("u_test_sel1", "u_test_sel2", "u_func_sel1", "u_func_sel2")
HELD_MASTER = "DFFASRHQNx1_ASAP7_75t_R"
ROOT_CELL = "u_root_or"


def say(message):
    print(f"clock_ctrl: {message}", flush=True)


def check_cells(instances, models):
    """Fail unless each controller has the root cell and enable flops that the testbench names."""
    masters = {name: master for master, name, _ in instances}
    for controller in CONTROLLERS:
        root = f"{controller}.{ROOT_CELL}"
        if root not in masters:
            raise TraceError(f"no cell {root} in the netlist")
        if models.get(base_master(masters[root]), {}).get("Y") != "output":
            raise TraceError(f"{root} is a {masters[root]}, which has no output Y")
        for flop in HELD_FLOPS:
            name = f"{controller}.{flop}"
            if name not in masters:
                raise TraceError(f"no cell {name} in the netlist")
            if masters[name] != HELD_MASTER:
                raise TraceError(f"{name} is a {masters[name]}, and the testbench needs a {HELD_MASTER}")
        say(f"{controller}: root {root} ({masters[root]}), enable flops {HELD_MASTER}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--testbench", type=Path, default=Path("tests/clock_ctrl_netlist_tb.sv"))
    parser.add_argument("--cell-models", type=Path, required=True, help="folder of the kit's Verilog cell models")
    parser.add_argument("--skip-models", nargs="*", default=[], help="kit model files to leave out")
    parser.add_argument("--models", type=Path, nargs="*", default=[], help="further models: macros, own cells")
    parser.add_argument("--simulator", required=True, help="command that takes an argument file and runs it")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds the simulation may take")
    args = parser.parse_args()
    begun = time.time()

    # Check the inputs
    for path in (args.netlist, args.testbench, *args.models):
        if not path.is_file():
            say(f"FAIL no file {path}")
            return 1
    if not args.cell_models.is_dir():
        say(f"FAIL no cell models in {args.cell_models}")
        return 1
    args.work.mkdir(parents=True, exist_ok=True)

    # Read the cell models and the netlist
    kit_files = sorted(path for path in args.cell_models.glob("*.v") if path.name not in args.skip_models)
    models = read_models(kit_files + args.models)
    say(f"{len(models)} cell and macro models read from {args.cell_models} and {len(args.models)} more files")
    say(f"reading {args.netlist}")
    started = time.time()
    try:
        _, instances = read_netlist(args.netlist, args.top)
        say(f"{len(instances)} instances read in {time.time() - started:.0f} s")
        check_cells(instances, models)
    except TraceError as error:
        say(f"FAIL {error}")
        return 1

    # Write the file list
    variants = args.work / "cell_variants.v"
    say(f"{write_variants(variants, instances, models)} threshold variants written to {variants}")
    file_list = args.work / "files.f"
    file_list.write_text("\n".join(str(path) for path in
                                   [*kit_files, *args.models, variants, args.netlist, args.testbench]) + "\n")

    # Simulate
    command = shlex.split(args.simulator) + [str(file_list)]
    log_path = args.work / "clock_ctrl_netlist.log"
    say(f"simulating: {' '.join(command)}")
    started = time.time()
    passed = False
    failures = 0
    with log_path.open("w") as log:
        try:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        except OSError as error:
            say(f"FAIL cannot start the simulator: {error}")
            return 1
        watchdog = threading.Timer(args.timeout, process.kill)
        watchdog.start()
        for line in process.stdout:
            log.write(line)
            if line.startswith(("clock_ctrl:", "CLOCK_CTRL")) or "rror" in line:
                print(line, end="", flush=True)
            if line.startswith("CLOCK_CTRL_NETLIST PASS"):
                passed = True
            if "FAIL" in line:
                failures += 1
        code = process.wait()
        timed_out = not watchdog.is_alive()
        watchdog.cancel()
    if timed_out:
        say(f"FAIL simulation stopped after {args.timeout} s")
        return 1
    say(f"simulation ended with code {code} after {time.time() - started:.0f} s, log in {log_path}")
    if code != 0 or not passed or failures:
        say(f"FAIL on {args.netlist} after {time.time() - begun:.0f} s")
        return 1
    say(f"PASS on {args.netlist} in {time.time() - begun:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
