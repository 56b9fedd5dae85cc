#!/usr/bin/env bash
set -euo pipefail

netlist=${1:?netlist}
build=${2:-build/dft/reset_xcheck}
kit=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p "$build"

# COMPILE
# Flops get one unit of delay: with none, a register behind a clock gate or buffer can take the
# value its driver has just loaded at the same edge.
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s reset_xcheck_tb -o "$build/reset_xcheck.vvp" \
  tb/reset_xcheck_tb.sv \
  tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v \
  tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v \
  "$netlist" "$kit/primitives.v" "$kit/sky130_fd_sc_hd.v"

# SIMULATE
start=$SECONDS
status=0
timeout 1800 vvp -n "$build/reset_xcheck.vvp" > "$build/reset_xcheck.log" 2>&1 || status=$?
grep -E '^(PASS|FAIL|free_valid)' "$build/reset_xcheck.log" || true
echo "simulated in $((SECONDS - start)) s"

summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/reset_xcheck.log" || true)
if [ "$status" -ne 0 ] || [ -z "$summary" ]; then
  tail -n 20 "$build/reset_xcheck.log"
  echo "FAIL simulation did not complete (status $status)"
  echo "0 passed, 1 failed"
  exit 1
fi
echo "$summary"
[[ $summary == *" 0 failed" ]]
