#!/usr/bin/env bash
set -o pipefail

if [ $# -lt 2 ]; then
  echo "usage: $0 OUT_DIR RTL_FILE..." >&2
  exit 2
fi
out=$1
shift
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out"

# BUILD
# FUNCTIONAL selects the SRAM behavioural cores without their timing checks. The "sorry" lines
# from the cell library and the RTL are unsupported specify and sensitivity details, not errors.
iverilog -g2012 -DFUNCTIONAL -s ddic_xcheck_tb -o "$out/ddic_xcheck" \
  tests/xcheck/ddic_xcheck_tb.sv "$@" \
  "$kit/sg13g2_io/verilog/sg13g2_io.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_2048x64_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  > "$out/build.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  grep -v 'sorry:' "$out/build.log" | tail -n 40
  echo "xcheck: build failed (exit $status), log in $out/build.log"
  exit 2
fi

# RUN
vvp -n "$out/ddic_xcheck" > "$out/run.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  tail -n 20 "$out/run.log"
  echo "xcheck: simulation failed (exit $status), log in $out/run.log"
  exit 2
fi

# VERDICT
# RTL assertions are listed but do not decide the verdict, which covers unknown outputs only.
grep '^KNOWN\|^UNKNOWN\|^FIGURE\|^NOTE' "$out/run.log"
assertions=$(grep -c '^ERROR' "$out/run.log")
if [ "$assertions" -ne 0 ]; then
  echo "NOTE $assertions RTL assertion messages, the first:"
  grep -m 1 -A 1 '^ERROR' "$out/run.log"
fi
if ! grep '^XCHECK' "$out/run.log"; then
  echo "xcheck: no verdict in $out/run.log"
  exit 2
fi
grep -q '^XCHECK PASS' "$out/run.log"
