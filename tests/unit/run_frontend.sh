#!/bin/sh
# usage: tests/unit/run_frontend.sh
cd "$(dirname "$0")/../.." || exit 1

out=build/frontend/unit
obj=$out/obj
status=0
mkdir -p "$out"

sources="rtl/melaleuca_pkg.sv rtl/clock_gate.sv rtl/pipe_reg.sv rtl/link_in.sv rtl/event_buffer.sv
  rtl/replay.sv sim/fakeram7_64x256.sv tests/unit/icg_model.sv tests/unit/frontend_tb.sv"

# one model for each cone capacity, all in one folder so that the runtime is compiled once
# loops stay rolled, because unrolled stimulus loops tripled the compile time
for tracks in 10 13 16; do
  verilator --cc --exe --main --timing --assert --unroll-count 1 --top-module frontend_tb -GCONE_TRACKS=$tracks \
    --prefix Vct$tracks -Wno-fatal -Wno-lint -Wno-style -Mdir "$obj" -o frontend_tb$tracks $sources \
    > "$out/build$tracks.log" 2>&1 || { echo "FAIL  verilator at $tracks, see $out/build$tracks.log"; exit 1; }
done

build() {
  make -s -j "$2" -C "$obj" -f "Vct$1.mk" >> "$out/build$1.log" 2>&1 || { echo "FAIL  build at $1, see $out/build$1.log"; exit 1; }
}

# the first build compiles the runtime, then two builds share the four threads
build 10 4
build 13 2 &
job13=$!
build 16 2 &
job16=$!
wait $job13 || exit 1
wait $job16 || exit 1

run() {
  tracks=$1
  expect=$2
  shift 2
  log="$out/ct$tracks$(echo "$*" | tr -c 'a-z0-9\n' '_').log"
  "$obj/frontend_tb$tracks" "$@" > "$log" 2>&1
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

run 10 PASS +idle=16 +vphase=0 +seed=1
run 10 PASS +idle=16 +vphase=2 +seed=2
run 10 PASS +idle=4 +vphase=0 +seed=3
run 10 PASS +idle=4 +vphase=1 +seed=4
run 10 PASS +idle=4 +vphase=3 +seed=5
run 10 PASS +idle=0 +seed=6
run 13 PASS +idle=16 +vphase=1 +seed=7
run 13 PASS +idle=4 +vphase=2 +seed=8
run 16 PASS +idle=16 +vphase=3 +seed=9
run 16 PASS +idle=4 +vphase=0 +seed=10

# a flipped phi bit in the replayed tracks must be caught
run 10 FAIL +idle=4 +seed=3 +inject=10

exit $status
