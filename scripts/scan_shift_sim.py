#!/usr/bin/env python3
# Scan shift simulation

import argparse
import random
import re
import shlex
import subprocess
import sys
import threading
import time
from pathlib import Path

STATEMENT_SKIP = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
INSTANCE = re.compile(r"^(?P<master>[A-Za-z_][\w$]*)\s+(?P<name>\\\S+|[A-Za-z_][\w$]*)\s*\((?P<body>.*)\)$", re.S)
CONNECTION = re.compile(r"\.(?P<pin>\w+)\s*\(\s*(?P<expr>\{[^}]*\}|[^()]*?)\s*\)")
DECLARATION = re.compile(r"^(?P<direction>input|output|inout)\s+(?:\[(?P<msb>\d+):(?P<lsb>\d+)\]\s+)?(?P<names>.*)$", re.S)
VT_VARIANT = re.compile(r"^(?P<base>\w+_ASAP7_75t_)(?P<vt>L|SL)$")

# Cells that a chain may pass through besides its scan flops
BUFFERS = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_R$")
INVERTERS = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_R$")
SCAN_FLOPS = re.compile(r"^SDF[HL]x\d_ASAP7_75t_R$")


class TraceError(Exception):
    pass


def say(message):
    print(f"scan: {message}", flush=True)


def statements(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"^\s*`.*$", " ", text, flags=re.M)
    text = re.sub(r"\b(endmodule|endprimitive)\b", ";", text)
    for statement in text.split(";"):
        statement = statement.strip()
        if statement:
            yield statement


def net_name(expr):
    expr = expr.strip()
    if expr.startswith("\\"):
        return expr[1:].strip()
    return expr


def read_models(files):
    """Port directions of each cell model: {module: {port: direction}}."""
    models = {}
    for path in files:
        current = None
        for statement in statements(path.read_text()):
            words = statement.split()
            if words[0] == "primitive":
                current = None
                continue
            if words[0] == "module":
                current = models.setdefault(re.match(r"module\s+([\w$]+)", statement)[1], {})
                header = re.search(r"\((.*)\)", statement, re.S)
                for port in (header[1].split(",") if header else []):
                    if port.strip():
                        current.setdefault(port.strip(), None)
                continue
            if current is None:
                continue
            declaration = DECLARATION.match(statement)
            if declaration:
                for name in declaration["names"].split(","):
                    name = name.strip()
                    if name in current:
                        current[name] = declaration["direction"]
    return models


def read_netlist(path, top):
    text = path.read_text()
    ports = {}
    instances = []
    in_top = False
    for statement in statements(text):
        first = statement.split(None, 1)[0]
        if first == "module":
            in_top = re.match(r"module\s+([\w$]+)", statement)[1] == top
            continue
        if not in_top:
            continue
        if first in {"input", "output", "inout"}:
            declaration = DECLARATION.match(statement)
            width = None
            if declaration["msb"] is not None:
                width = (int(declaration["msb"]), int(declaration["lsb"]))
            for name in declaration["names"].split(","):
                ports[net_name(name)] = (declaration["direction"], width)
            continue
        if first in STATEMENT_SKIP:
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise TraceError(f"unparsed netlist statement: {statement[:120]}")
        pins = {item["pin"]: item["expr"] for item in CONNECTION.finditer(match["body"])}
        instances.append((match["master"], net_name(match["name"]), pins))
    if not ports:
        raise TraceError(f"module {top} not found in {path}")
    return ports, instances


def base_master(master):
    variant = VT_VARIANT.match(master)
    return variant["base"] + "R" if variant else master


def build_drivers(instances, models):
    drivers = {}
    missing = set()
    for master, name, pins in instances:
        directions = models.get(base_master(master))
        if directions is None:
            missing.add(master)
            continue
        for pin, expr in pins.items():
            if directions.get(pin) == "output" and not expr.startswith("{") and expr:
                drivers[net_name(expr)] = (master, name, pins)
    if missing:
        raise TraceError("no model for " + ", ".join(sorted(missing)))
    return drivers


def trace_chain(index, drivers, scan_in, scan_out, limit):
    """Walk back from scan_out[index] to scan_in[index]: the flops from scan_in on, and the polarity."""
    net = f"{scan_out}[{index}]"
    target = f"{scan_in}[{index}]"
    flops = []
    inversions = 0
    for _ in range(limit):
        if net == target:
            if not flops:
                raise TraceError(f"chain {index} holds no scan flop")
            return flops[::-1], (len(flops) + inversions) % 2
        if net.startswith(("1'b", "1'h")) or net == "":
            raise TraceError(f"chain {index} is tied to a constant ({net or 'open'}) "
                             f"ahead of {flops[-1] if flops else scan_out}")
        if net not in drivers:
            raise TraceError(f"chain {index}: net {net} has no driver "
                             f"(ahead of {flops[-1] if flops else scan_out + f'[{index}]'})")
        master, name, pins = drivers[net]
        cell = base_master(master)
        if SCAN_FLOPS.match(cell):
            flops.append(name)
            net = net_name(pins.get("SI", ""))
        elif INVERTERS.match(cell):
            inversions += 1
            net = net_name(pins.get("A", ""))
        elif BUFFERS.match(cell):
            net = net_name(pins.get("A", ""))
        else:
            raise TraceError(f"chain {index} passes through {name} ({master}), which is no buffer, "
                             f"inverter or scan flop")
    raise TraceError(f"chain {index} does not reach {target} within {limit} cells")


def write_variants(path, instances, models):
    """Each LVT and SLVT cell as a shell around the kit's RVT model, which has the same function."""
    used = sorted({master for master, _, _ in instances if VT_VARIANT.match(master)})
    lines = ["// Threshold variants of the cell models", ""]
    for master in used:
        ports = models[base_master(master)]
        lines.append(f"module {master} ({', '.join(ports)});")
        for port, direction in ports.items():
            lines.append(f"  {direction} {port};")
        connections = ", ".join(f".{port}({port})" for port in ports)
        lines.append(f"  {base_master(master)} rvt ({connections});")
        lines.append("endmodule")
        lines.append("")
    path.write_text("\n".join(lines))
    return len(used)


def write_testbench(path, top, ports, chains, args):
    count = len(chains)
    lengths = ", ".join(str(length) for length, _ in chains)
    inverts = ", ".join(f"1'b{invert}" for _, invert in chains)
    cycles = max(length for length, _ in chains) + args.pattern_bits
    seeds = ", ".join(f"32'h{random.Random(args.seed + index).getrandbits(32) | 1:08x}" for index in range(count))
    held = {args.test_mode: "1'b1", args.scan_enable: "1'b1"}
    for name in args.high_inputs:
        held[name] = "1'b1"
    connections = []
    for name, (direction, _) in ports.items():
        if name in {args.test_clock, *args.entry_clocks}:
            connections.append(f"    .{name}({name})")
        elif name == args.scan_in:
            connections.append(f"    .{name}(scan_in)")
        elif name == args.scan_out:
            connections.append(f"    .{name}(scan_out)")
        elif direction == "input":
            value = held.get(name, "'0")
            connections.append(f"    .{name}({value})")
        else:
            connections.append(f"    .{name}()")
    clock_decls = "\n".join(f"  logic {name} = 1'b0;" for name in args.entry_clocks)
    clock_toggles = "\n".join(f"      {name} = ~{name};" for name in args.entry_clocks)
    joined = ",\n".join(connections)
    text = f"""// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = {count};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit INVERTS [CHAINS] = '{{{inverts}}};
  localparam bit [31:0] SEEDS [CHAINS] = '{{{seeds}}};
  localparam int CYCLES = {cycles};
  localparam real HALF_PERIOD = {args.test_period / 2};

  logic {args.test_clock} = 1'b0;
{clock_decls}
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  bit sent [CHAINS][CYCLES];
  bit [31:0] lfsr [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int failed;

  {top} dut (
{joined}
  );

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = SEEDS[chain];
    end

    // enter test mode with the functional clocks running
    $display("scan: entering shift with the functional clocks running for {args.entry_cycles} cycles");
    repeat ({2 * args.entry_cycles}) begin
      #(HALF_PERIOD / 4);
{clock_toggles}
    end

    // let the controllers settle on the test clock
    $display("scan: {args.settle_cycles} test clock cycles to settle the clock muxes");
    repeat ({args.settle_cycles}) begin
      #HALF_PERIOD {args.test_clock} = 1'b1;
      #HALF_PERIOD {args.test_clock} = 1'b0;
    end

    // shift the pattern and compare what leaves each chain
    $display("scan: shifting %0d cycles through %0d chains", CYCLES, CHAINS);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][cycle] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
        lfsr[chain] = {{1'b0, lfsr[chain][31:1]}} ^ (lfsr[chain][0] ? 32'h80200003 : 32'h0);
      end
      #HALF_PERIOD {args.test_clock} = 1'b1;
      #HALF_PERIOD {args.test_clock} = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle + 1 >= LENGTH[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== (sent[chain][cycle + 1 - LENGTH[chain]] ^ INVERTS[chain])) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3) begin
              $display("scan: chain %0d cycle %0d: scan_out is %b, %b expected", chain, cycle + 1,
                       scan_out[chain], sent[chain][cycle + 1 - LENGTH[chain]] ^ INVERTS[chain]);
            end
          end
        end
      end
      if ((cycle + 1) % 500 == 0) begin
        $display("scan: %0d of %0d cycles shifted", cycle + 1, CYCLES);
      end
    end

    // report each chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %2d  %5d flops  %s  %5d bits compared  %5d wrong", chain, LENGTH[chain],
               INVERTS[chain] ? "inverting" : "upright  ", compared[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || compared[chain] == 0) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $display("SCAN_SHIFT FAIL: %0d of %0d chains do not shift", failed, CHAINS);
      $error("scan shift failed");
    end else begin
      $display("SCAN_SHIFT PASS: %0d chains shift", CHAINS);
    end
    $finish;
  end

endmodule
"""
    path.write_text(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--cell-models", type=Path, required=True, help="folder of the kit's Verilog cell models")
    parser.add_argument("--skip-models", nargs="*", default=[], help="kit model files to leave out")
    parser.add_argument("--models", type=Path, nargs="*", default=[], help="further models: macros, own cells")
    parser.add_argument("--simulator", required=True, help="command that takes an argument file and runs it")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--test-mode", default="test_mode")
    parser.add_argument("--test-clock", default="tclk")
    parser.add_argument("--test-period", type=float, default=10.0)
    parser.add_argument("--entry-clocks", nargs="*", default=[])
    parser.add_argument("--high-inputs", nargs="*", default=[])
    parser.add_argument("--entry-cycles", type=int, default=16)
    parser.add_argument("--settle-cycles", type=int, default=4)
    parser.add_argument("--pattern-bits", type=int, default=200)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds the simulation may take")
    args = parser.parse_args()

    if not args.netlist.is_file():
        say(f"FAIL no netlist {args.netlist}")
        return 1
    if not args.cell_models.is_dir():
        say(f"FAIL no cell models in {args.cell_models}")
        return 1
    args.work.mkdir(parents=True, exist_ok=True)

    # Read the cell models
    # The kit has RVT models only. LVT and SLVT cells get shells around them below.
    kit_files = sorted(path for path in args.cell_models.glob("*.v") if path.name not in args.skip_models)
    for path in args.models:
        if not path.is_file():
            say(f"FAIL no model {path}")
            return 1
    models = read_models(kit_files + args.models)
    say(f"{len(models)} cell and macro models read from {args.cell_models} and {len(args.models)} more files")

    # Trace the chains in the netlist
    started = time.time()
    say(f"reading {args.netlist}")
    try:
        ports, instances = read_netlist(args.netlist, args.top)
        drivers = build_drivers(instances, models)
        say(f"{len(instances)} instances read in {time.time() - started:.0f} s")
        for name in (args.scan_in, args.scan_out, args.scan_enable, args.test_mode, args.test_clock):
            if name not in ports:
                raise TraceError(f"{args.top} has no port {name}")
        chains = []
        chained = set()
        for index in range(args.chains):
            flops, invert = trace_chain(index, drivers, args.scan_in, args.scan_out, 10 * len(instances))
            shared = chained.intersection(flops)
            if shared:
                raise TraceError(f"chain {index} shares {len(shared)} flops with an earlier chain, "
                                 f"{sorted(shared)[0]} among them")
            chained.update(flops)
            chains.append((len(flops), invert))
            say(f"chain {index:2d}  {len(flops):5d} flops  {'inverting' if invert else 'upright':9s}  "
                f"from {flops[0]} to {flops[-1]}")
    except TraceError as error:
        say(f"FAIL {error}")
        return 1
    scan_flops = sum(1 for master, _, _ in instances if SCAN_FLOPS.match(base_master(master)))
    say(f"{len(chained)} of {scan_flops} scan flops lie on the {args.chains} chains")
    if len(chained) != scan_flops:
        say(f"FAIL {scan_flops - len(chained)} scan flops lie on no chain")
        return 1

    # Write the testbench and the file list
    variants = args.work / "cell_variants.v"
    say(f"{write_variants(variants, instances, models)} threshold variants written to {variants}")
    testbench = args.work / "scan_shift_tb.sv"
    write_testbench(testbench, args.top, ports, chains, args)
    file_list = args.work / "files.f"
    file_list.write_text("\n".join(str(path) for path in
                                   [*kit_files, *args.models, variants, args.netlist, testbench]) + "\n")

    # Simulate
    command = shlex.split(args.simulator) + [str(file_list)]
    log_path = args.work / "scan_shift.log"
    say(f"simulating: {' '.join(command)}")
    started = time.time()
    passed = False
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
            if line.startswith(("scan:", "SCAN_SHIFT")) or "rror" in line:
                print(line, end="", flush=True)
            if line.startswith("SCAN_SHIFT PASS"):
                passed = True
        code = process.wait()
        timed_out = not watchdog.is_alive()
        watchdog.cancel()
    if timed_out:
        say(f"FAIL simulation stopped after {args.timeout} s")
        return 1
    say(f"simulation ended with code {code} after {time.time() - started:.0f} s, log in {log_path}")
    if code != 0 or not passed:
        say("FAIL")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
