#!/bin/bash
# builds the transpose buffer's unit testbench and runs it over a set of seeds and traffic mixes
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${1:-$root/build/transpose/unit}
seeds=${SEEDS:-10}
mkdir -p "$out"
cd "$root"

verilator --lint-only -Wall tests/unit/transpose/lint.vlt \
  rtl/sb_transpose.sv rtl/sb_write_queue.sv rtl/sb_bank_arbiter.sv rtl/sb_edge_store.sv rtl/sb_info_fifo.sv \
  rtl/sb_sram_256x128.sv rtl/sb_sram_256x32.sv rtl/sb_clock_gate.sv \
  tb/models/fakeram_256x128.sv tb/models/fakeram7_256x32.sv tb/sim/icg_model.sv \
  --top-module sb_transpose || { echo "0 passed, 1 failed"; exit 1; }

verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module tb_transpose \
  -Mdir "$out/obj" -f tests/unit/transpose/files.f -o tb_transpose > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; echo "0 passed, 1 failed"; exit 1; }

passed=0
failed=0
for seed in $(seq 1 "$seeds"); do
  for mix in "+write_idle=20 +read_idle=20" "+write_idle=0 +read_idle=0" "+write_idle=0 +read_idle=70" \
             "+write_idle=60 +read_idle=0"; do
    result=$("$out/obj/tb_transpose" +seed="$seed" +ctbs=60 $mix 2>&1 | tee "$out/seed_${seed}.log" | grep -E "^PASS|^FAIL|ERROR|Assert" | head -1)
    if [ "$result" = "PASS" ]; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      echo "seed $seed $mix: ${result:-no result}"
    fi
  done
done

paced=$("$out/obj/tb_transpose" +seed=1 +ctbs=24 +paced=1 2>&1)
echo "$paced" | grep -E "^FIGURE|^seed"
if echo "$paced" | grep -q "^PASS"; then
  passed=$((passed + 1))
else
  failed=$((failed + 1))
  echo "paced run failed"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
