# Simulator command lines for the testbench

# build the Verilator model once for all runs
verilator_build() {
  filelist=$1
  outdir=$2
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --top-module sorrento_ce_tb -f "$filelist" -Mdir "$outdir" -o tb --build-jobs "${BENCH_JOBS:-8}"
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
