#!/usr/bin/env bash
# Power-up probe of a netlist over random seeds
set -u
cd "$(dirname "$0")/.."

# simulator command lines
. tools/sim.sh

netlist=${PROBE_NETLIST:-build/eco/synth/sorrento_ce.v}
work=${PROBE_DIR:-build/probe}
seeds=${PROBE_SEEDS:-100}
jobs=${PROBE_JOBS:-4}
bound=${PROBE_BOUND:-5}
seed_timeout=${PROBE_TIMEOUT:-300}
top=${PROBE_TOP:-sorrento_ce}
kit_models=${PLATFORM_DIR:-${FLOW_HOME:-}/platforms/asap7}/verilog/stdcell
start=$(date +%s)

# check the inputs
for file in "$netlist" tests/powerup_probe_tb.sv; do
  if [ ! -s "$file" ]; then
    echo "probe: FAIL missing $file"
    exit 1
  fi
done
if [ ! -d "$kit_models" ]; then
  echo "probe: FAIL no cell models in $kit_models"
  exit 1
fi
if ! [[ "$seeds" =~ ^[1-9][0-9]*$ && "$jobs" =~ ^[1-9][0-9]*$ && "$bound" =~ ^[1-9][0-9]*$ ]]; then
  echo "probe: FAIL PROBE_SEEDS, PROBE_JOBS and PROBE_BOUND must be positive whole numbers"
  exit 1
fi
rm -rf "$work/seeds"
mkdir -p "$work/seeds"
echo "probe: $netlist, seeds 1 to $seeds, $jobs at a time, commands allowed to mclk edge $bound"

# Gather a model for every cell of the netlist. The project's models in tb/models come
# first. The kit's flops, clock gates and scan flops take their data through the delayed
# nets of specify blocks and through UDP tables, and a random start of their state
# would not reach those tables, so they are skipped. Plain flops come from the kit's own dff.v, every clock gate is the project's
# ICGx1, and a scan flop is written here. LVT and SLVT cells wrap the RVT model. The kit's
# text is copied without its `timescale, which would otherwise carry over to the project's
# models and round the 1 ps delay of the set and reset model to 0.
echo "probe: gathering cell models"
python3 - "$netlist" "$kit_models" "$work/cells.v" tb/models/*.v > "$work/cells.log" 2>&1 <<'PY'
import re
import sys
from pathlib import Path

netlist, kit, out, *own_files = sys.argv[1:]
MODULE = re.compile(r"^\s*module\s+(\w+)\s*(\([^)]*\))?\s*;(.*?)^\s*endmodule", re.S | re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


def modules(path):
    text = re.sub(r"^\s*`.*$", "", Path(path).read_text(), flags=re.M)
    for match in MODULE.finditer(text):
        ports = [p.strip() for p in (match[2] or "()")[1:-1].split(",") if p.strip()]
        directions = {}
        for kind, names in re.findall(r"\b(input|output)\b\s+(?:reg\s+)?([^;]+);", match[3]):
            for name in names.split(","):
                directions[name.strip()] = kind
        yield match[1], match[0], [(p, directions.get(p, "input")) for p in ports]


text = Path(netlist).read_text()
defined = set(re.findall(r"^\s*module\s+(\w+)", text, re.M))
used = set()
for master in re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_]\w*)\s*\(", text, re.M):
    if master not in KEYWORDS and master not in defined:
        used.add(master)

own = {}
for path in own_files:
    for name, _, ports in modules(path):
        own[name] = ports
kit_text = {}
kit_ports = {}
for path in sorted(Path(kit).glob("*.v")):
    for name, text, ports in modules(path):
        if "delayed_" in text or "altos_" in text:
            continue
        kit_text[name] = text
        kit_ports[name] = ports

scan_flop = """module {name} (QN, D, SE, SI, CLK);
  output reg QN;
  input D;
  input SE;
  input SI;
  input CLK;

  always @(posedge CLK)
    QN <= SE ? ~SI : ~D;

endmodule
"""

written = {}
missing = []


def shell(name, inner, ports):
    lines = [f"module {name} ({', '.join(p for p, _ in ports)});" if ports else f"module {name};"]
    lines += [f"  {direction} {port};" for port, direction in ports]
    lines.append(f"  {inner} base ({', '.join(f'.{p}({p})' for p, _ in ports)});")
    lines.append("endmodule\n")
    return "\n".join(lines)


def provide(master):
    """Ports of a model for master, writing it to the cells file when the project has none."""
    if master in own:
        return own[master]
    if master in written:
        return written[master]
    ports = None
    variant = re.match(r"^(\w+_ASAP7_75t_)(L|SL)$", master)
    if master in kit_text:
        ports = kit_ports[master]
        text = kit_text[master] + "\n"
    elif variant:
        ports = provide(variant[1] + "R")
        if ports is not None:
            text = shell(master, variant[1] + "R", ports)
    elif re.match(r"^ICG\w+_ASAP7_75t_R$", master) and "ICGx1_ASAP7_75t_R" in own:
        ports = own["ICGx1_ASAP7_75t_R"]
        text = shell(master, "ICGx1_ASAP7_75t_R", ports)
    elif re.match(r"^SDFHx\d_ASAP7_75t_R$", master):
        ports = [("QN", "output"), ("D", "input"), ("SE", "input"), ("SI", "input"), ("CLK", "input")]
        text = scan_flop.format(name=master)
    if ports is None:
        missing.append(master)
        return None
    written[master] = ports
    sections.append(text)
    return ports


sections = ["// Cell models gathered for the power-up probe\n"]
for master in sorted(used):
    provide(master)
if missing:
    print("no model for " + ", ".join(sorted(missing)))
    sys.exit(1)
Path(out).write_text("\n".join(sections))
covered = sorted(m for m in used if m in own)
print(f"{len(used)} cell kinds: {len(covered)} from tb/models ({', '.join(covered)}), {len(written)} written to the cells file")
PY
status=$?
sed 's/^/probe: /' "$work/cells.log"
if [ $status -ne 0 ]; then
  echo "probe: FAIL cannot model every cell of $netlist"
  exit 1
fi

# List the bench's files. The simulator compiles and runs each seed in one call, with the
# netlist in two states from the seed's random start and the bench in four.
{
  echo "$work/cells.v"
  ls tb/models/*.v
  echo "$netlist"
  echo "tests/powerup_probe_tb.sv"
} > "$work/files.f"

# run one seed and report its verdict
run_seed() {
  seed=$1
  log="$work/seeds/seed_$seed.log"
  timeout "$seed_timeout" bash -c "$(declare -f random_start_run); random_start_run $seed $top powerup_probe_tb \
    '$work/files.f' +seed=$seed +bound=$bound" > "$log" 2>&1
  echo $? > "$work/seeds/seed_$seed.status"
  verdict=$(grep -E "^PROBE (PASS|FAIL)" "$log" | tail -n 1 | cut -d' ' -f2)
  last=$(sed -n 's/^probe: seed [0-9]* channel [0-9] last command at edge //p' "$log" | sort -n | tail -n 1)
  echo "probe: seed $seed ${verdict:-NONE}, last command at edge ${last:-?}"
}

# run the seeds, a few at a time
run_start=$(date +%s)
for seed in $(seq 1 "$seeds"); do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  run_seed "$seed" &
done
wait
run_seconds=$(( $(date +%s) - run_start ))

# sum up the seeds
failed=()
broken=()
largest=0
largest_at=""
for seed in $(seq 1 "$seeds"); do
  log="$work/seeds/seed_$seed.log"
  status=$(cat "$work/seeds/seed_$seed.status" 2>/dev/null || echo none)
  verdict=$(grep -E "^PROBE (PASS|FAIL)" "$log" 2>/dev/null | tail -n 1 | cut -d' ' -f2)
  while read -r channel edge; do
    if [ "$edge" -gt "$largest" ]; then
      largest=$edge
      largest_at="seed $seed channel $channel"
    fi
  done < <(sed -n 's/^probe: seed [0-9]* channel \([0-9]\) last command at edge \([0-9]*\)$/\1 \2/p' "$log" 2>/dev/null)
  if [ "$verdict" = PASS ] && [ "$status" = 0 ]; then
    continue
  elif [ "$verdict" = FAIL ]; then
    failed+=("$seed")
  else
    broken+=("$seed")
  fi
done

echo "probe: summary for $netlist"
echo "probe: seeds run: $seeds, failed: ${#failed[@]}, without a verdict: ${#broken[@]}"
for seed in "${failed[@]}"; do
  channels=$(sed -n "s/^probe: seed $seed channel \([0-9]\) last command at edge \([0-9]*\)$/\1 \2/p" \
    "$work/seeds/seed_$seed.log" | awk -v bound="$bound" '$2 > bound { printf "%schannel %s to edge %s", sep, $1, $2; sep = ", " }')
  echo "probe:   seed $seed: ${channels:-see $work/seeds/seed_$seed.log}"
done
for seed in "${broken[@]}"; do
  echo "probe:   seed $seed: no verdict (exit $(cat "$work/seeds/seed_$seed.status" 2>/dev/null || echo none)), see $work/seeds/seed_$seed.log"
done
echo "probe: largest edge with a command: $largest${largest_at:+ ($largest_at)}, bound $bound"
echo "probe: seeds took $run_seconds s, $(( $(date +%s) - start )) s in all"

if [ ${#failed[@]} -ne 0 ] || [ ${#broken[@]} -ne 0 ]; then
  echo "probe: FAIL"
  exit 1
fi
echo "probe: PASS"
