#!/bin/sh
# usage: tests/unit/run_lane.sh
cd "$(dirname "$0")/../.." || exit 1

out=build/lane/unit
cases=tests/cases/lane
status=0
mkdir -p "$out"

# the committed cases must be what the reference writes
python3 tests/unit/lane_ref.py --out "$out/cases" > "$out/ref.log" || exit 1
if ! diff -q "$out/cases/stream.txt" "$cases/stream.txt" > /dev/null; then
  echo "FAIL  $cases differs from tests/unit/lane_ref.py"
  status=1
fi

sources="rtl/melaleuca_pkg.sv rtl/clock_gate.sv rtl/pipe_reg.sv rtl/compressor_4to2.sv
  rtl/compressor_tree.sv rtl/booth_rows.sv rtl/prefix_adder.sv rtl/leading_one.sv
  sim/fakeram_256x64.sv sim/fakeram_256x128.sv rtl/sram_beamspot.sv rtl/sram_likelihood.sv
  rtl/lane.sv tests/unit/icg_model.sv tests/unit/lane_tb.sv"

# unknown values become random, so a lost SRAM read shows as a wrong key
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  -Wno-TIMESCALEMOD --x-assign unique --x-initial unique -CFLAGS -O0 \
  --top-module lane_tb -Mdir "$out/verilator" -o lane_sim $sources > "$out/verilator.log" 2>&1 || {
  echo "FAIL  Verilator build, see $out/verilator.log"
  exit 1
}
iverilog -g2012 -o "$out/icarus" -s lane_tb $sources || exit 1

run() {
  expect=$1
  name=$2
  shift 2
  log="$out/$name.log"
  "$@" > "$log" 2>&1
  result=$(grep '^BENCH' "$log" | tail -n 1)
  if [ "$result" = "BENCH $expect" ] && [ "$expect" = FAIL ]; then
    echo "pass  $name rejected: $(grep -m 1 ERROR "$log")"
  elif [ "$result" = "BENCH $expect" ]; then
    echo "pass  $name: $(grep 'keys checked' "$log")"
  else
    echo "FAIL  $name, expected BENCH $expect, see $log"
    grep -m 5 -e ERROR -e BENCH "$log"
    status=1
  fi
}

run PASS seed1 "$out/verilator/lane_sim" +case=$cases +seed=1 +verilator+rand+reset+2 +verilator+seed+1
run PASS seed2 "$out/verilator/lane_sim" +case=$cases +seed=2 +reset_word=700 \
  +verilator+rand+reset+2 +verilator+seed+2
run PASS four_state vvp -n "$out/icarus" +case=$cases +words=900 +reset_word=800

# one expected key with a bit flipped must fail the bench
mkdir -p "$out/bad"
python3 - "$cases/stream.txt" "$out/bad/stream.txt" <<'PYTHON'
import sys
lines = open(sys.argv[1]).read().split("\n")
valid = [index for index, line in enumerate(lines) if line.startswith("W 1 ")]
fields = lines[valid[len(valid) // 3]].split()
fields[-1] = f"{int(fields[-1], 16) ^ 0x8:05x}"
lines[valid[len(valid) // 3]] = " ".join(fields)
open(sys.argv[2], "w").write("\n".join(lines))
PYTHON
run FAIL flipped_key "$out/verilator/lane_sim" +case=$out/bad +seed=1

exit $status
