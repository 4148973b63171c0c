#!/bin/bash
set -euo pipefail
if [ $# -lt 3 ]; then
  echo "usage: eco/synth.sh mtt|mtt_walker SOURCE_DIR OUT_DIR [count]"
  exit 1
fi
level=$1
source_dir=$(realpath "$2")
out=$(realpath -m "$3")
root=$(realpath "$(dirname "$0")/..")
flow_home=${FLOW_HOME:-/opt/orfs/flow}
dont_use='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*'
mkdir -p "$out/logs" "$out/reports" "$out/objects"
# The counting synthesis maps each module on its own, then flattens.
script=()
if [ "${4:-}" = count ]; then
  script=(SYNTH_SCRIPT="$root/eco/synth_count.tcl")
fi

case $level in
  mtt_walker)
    contexts=$(sed -nE 's/^\s*parameter\s+(int\s+unsigned\s+)?WALK_CONTEXTS\s*=\s*([0-9]+).*/\2/p' \
      "$source_dir/rtl/walker/mtt_walker.sv" | head -1)
    walker_rtl=$(ls "$source_dir"/rtl/walker/*.sv | tr '\n' ' ')
    files="$source_dir/rtl/mtt_pkg.sv $source_dir/rtl/mtt_clock_gate.sv $source_dir/rtl/mtt_sram_256x128.sv $walker_rtl"
    extra=(WALKER_RTL="$walker_rtl" WALK_CONTEXTS="$contexts")
    ;;
  mtt)
    files=$(python3 -c "import json,sys; print(' '.join('$source_dir/' + f for f in json.load(open('$root/designs/mtt.json'))['files']))")
    extra=(TOP_SYNTHESIS=1)
    ;;
  *)
    echo "synth.sh: unknown level $level"; exit 1 ;;
esac

make --no-print-directory -f "$flow_home/Makefile" \
  DESIGN_CONFIG="$root/flow/orfs/$level/config.mk" \
  PROJECT_ROOT="$root" \
  RESULTS_DIR="$out" LOG_DIR="$out/logs" REPORTS_DIR="$out/reports" OBJECTS_DIR="$out/objects" \
  NUM_CORES=1 DONT_USE_CELLS="$dont_use" ADDER_MAP_FILE= \
  VERILOG_FILES="$files" "${extra[@]}" "${script[@]}" \
  do-yosys-canonicalize do-yosys
