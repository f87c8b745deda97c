#!/bin/sh
# usage: scripts/sim_cells.sh BUILD_DIR
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
out_dir=${1:?usage: sim_cells.sh BUILD_DIR}
kit=${ASAP7_VERILOG:-/opt/orfs/flow/platforms/asap7/verilog/stdcell}
out=$out_dir/asap7_sl_cells.v

mkdir -p "$out_dir"
: > "$out.tmp"

cells=$(cat "$root"/rtl/*.sv | grep -o '[A-Za-z0-9]*_ASAP7_75t_SL' | sort -u)

for cell in $cells; do
  own=$root/tb/models/cells/$cell.v
  if [ -f "$own" ]; then
    cat "$own" >> "$out.tmp"
    continue
  fi

  # kit model of the RVT cell, renamed, without its timing block
  base=${cell%_SL}_R
  found=$(grep -l "^module $base " "$kit"/asap7sc7p5t_*_RVT_*.v | head -n 1 || true)
  if [ -z "$found" ]; then
    echo "sim_cells: no model for $cell" >&2
    rm -f "$out.tmp"
    exit 1
  fi
  sed -n "/^module $base /,/^endmodule/p" "$found" \
    | sed -e '/specify/,/endspecify/d' -e '/^[[:space:]]*\/\/ Timing/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_SL/g" >> "$out.tmp"
  echo >> "$out.tmp"
done

mv "$out.tmp" "$out"
echo "$out"
