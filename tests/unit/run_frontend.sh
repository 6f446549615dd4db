#!/bin/sh
# usage: tests/unit/run_frontend.sh
cd "$(dirname "$0")/../.." || exit 1

out=build/frontend/unit
status=0
mkdir -p "$out"

sources="rtl/melaleuca_pkg.sv rtl/clock_gate.sv rtl/pipe_reg.sv rtl/link_in.sv rtl/event_buffer.sv
  rtl/replay.sv sim/fakeram7_64x256.sv tests/unit/icg_model.sv tests/unit/frontend_tb.sv"

for tracks in 16 13; do
  verilator --binary --timing -j 4 --top-module frontend_tb -GCONE_TRACKS=$tracks \
    -Wno-fatal -Wno-lint -Wno-style -Mdir "$out/obj$tracks" -o frontend_tb $sources \
    > "$out/build$tracks.log" 2>&1 || { echo "FAIL  build, see $out/build$tracks.log"; exit 1; }
done

run() {
  tracks=$1
  expect=$2
  shift 2
  log="$out/ct$tracks$(echo "$*" | tr -c 'a-z0-9\n' '_').log"
  "$out/obj$tracks/frontend_tb" "$@" > "$log" 2>&1
  verdict=$(grep '^FRONTEND' "$log" | tail -n 1 | cut -d ' ' -f 2)
  if [ "$verdict" = "$expect" ] && [ "$expect" = FAIL ]; then
    echo "ok    CONE_TRACKS $tracks $*: failed as it must, $(grep -c '^ERROR' "$log") errors"
  elif [ "$verdict" = "$expect" ]; then
    echo "ok    CONE_TRACKS $tracks $*: $(grep '^idle' "$log" | cut -d : -f 2)"
  else
    echo "FAIL  CONE_TRACKS $tracks $* gave ${verdict:-nothing}, expected $expect, see $log"
    grep -m 5 -e ERROR -e '%Error' "$log"
    status=1
  fi
}

run 16 PASS +idle=16 +vphase=0 +seed=1
run 16 PASS +idle=16 +vphase=2 +seed=2
run 16 PASS +idle=4 +vphase=0 +seed=3
run 16 PASS +idle=4 +vphase=1 +seed=4
run 16 PASS +idle=4 +vphase=3 +seed=5
run 16 PASS +idle=0 +seed=6
run 13 PASS +idle=16 +vphase=1 +seed=7
run 13 PASS +idle=4 +vphase=2 +seed=8

# a flipped phi bit in one replayed track must be caught
run 16 FAIL +idle=4 +seed=3 +inject=20

exit $status
