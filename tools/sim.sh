# Simulator command lines for the test scripts

# build the two-state model of a bench once for all runs
verilator_build() {
  filelist=$1
  outdir=$2
  top=${3:-sorrento_ce_tb}
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --top-module "$top" -f "$filelist" -Mdir "$outdir" -o tb --build-jobs "${BENCH_JOBS:-8}"
}

verilator_run() {
  outdir=$1
  shift
  "$outdir/tb" "$@"
}

# the four-state simulator compiles and runs in one call
fourstate_run() {
  filelist=$1
  cachedir=$2
  shift 2
  poppy sim --timescale 1ns/1ps --cache "$cachedir" -f "$filelist" --top sorrento_ce_tb "$@"
}

# a small four-state test with its own top and files
fourstate_test() {
  top=$1
  shift
  poppy sim --timescale 1ps/1ps --top "$top" "$@"
}

# a netlist bench from a random two-state start of one module, compiled and run in one call
random_start_run() {
  seed=$1
  module=$2
  top=$3
  filelist=$4
  shift 4
  poppy sim --timescale 1ns/1ps -nospecify --top "$top" --two-state=random:"$seed" \
    --two-state-module "$module" -f "$filelist" "$@"
}
