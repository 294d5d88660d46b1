#!/bin/bash
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${UNIT_BUILD:-$root/build/enc/unit}
mkdir -p "$build"

python3 -B "$here/make_vectors.py" "$build/vectors" --seed "${SEED:-1}"
plusargs=$(cat "$build/vectors/counts.txt")

status=0
for lanes in ${LANES_LIST:-2 3 4}; do
  out=$build/lanes$lanes
  verilator --binary --timing --timescale 1ns/100ps -j 4 -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL \
    -GLANES=$lanes --top-module tb_blk_enc -Mdir "$out" \
    "$root/rtl/ddic_pkg.sv" "$root/rtl/blk_enc_palette.sv" "$root/rtl/blk_enc_lane.sv" \
    "$root/rtl/blk_enc.sv" "$root/rtl/blk_dec.sv" "$here/lane_hold.sv" "$here/tb_blk_enc.sv" > "$out.build.log" 2>&1 \
    || { echo "LANES $lanes: build failed, see $out.build.log"; status=1; continue; }
  "$out/Vtb_blk_enc" +vectors="$build/vectors" $plusargs +verilator+seed+${SEED:-1} | tee "$out.log"
  grep -q '^TEST PASSED' "$out.log" || status=1
done

if [ -f "$root/model/blockcode.py" ]; then
  python3 -B "$here/make_vectors.py" "$build/vectors" --seed "${SEED:-1}" --model || status=1
fi
exit $status
