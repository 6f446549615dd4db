#!/bin/sh
# usage: tests/run_bench_odd.sh
cd "$(dirname "$0")/.." || exit 1

out=build/bench/odd
mkdir -p "$out"

files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || exit 1
for file in $files; do
  [ -f "$file" ] || { echo "FAIL  design file $file is missing"; exit 1; }
done

verilator --binary --timing --timescale 1ns/1ps -j 4 --top-module odd_tb \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Mdir "$out/obj" -o odd_tb \
  tests/unit/icg_model_odd.sv sim/fakeram7_64x256.sv sim/fakeram_256x64.sv sim/fakeram_256x128.sv \
  $files tb/melaleuca_ipt_tb.sv tests/unit/odd_tb.sv \
  > "$out/build.log" 2>&1 || { echo "FAIL  build, see $out/build.log"; exit 1; }

status=0
for idle in 16 4; do
  log="$out/odd13_idle$idle.log"
  "$out/obj/odd_tb" +case=odd13 +idle=$idle +period_ns=0.943 > "$log" 2>&1
  verdict=$(grep '^BENCH ' "$log" | tail -n 1)
  if [ "$verdict" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' "$log"; then
    echo "ok    odd13 idle $idle: $(grep 'results' "$log")"
  else
    echo "FAIL  odd13 idle $idle: ${verdict:-no verdict}, see $log"
    status=1
  fi
done
exit $status
