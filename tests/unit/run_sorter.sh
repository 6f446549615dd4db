#!/bin/sh
# usage: tests/unit/run_sorter.sh [folder holding ct16/ and ct13/, default tests/cases/sorter]
cd "$(dirname "$0")/../.." || exit 1

out=build/sorter/unit
cases=${1:-tests/cases/sorter}
status=0
mkdir -p "$out"

# the committed cases must be what the reference writes
python3 tests/unit/sorter_ref.py --out "$out/cases" > "$out/ref.log" || exit 1
if [ -z "$1" ] && ! diff -r -q "$out/cases" "$cases"; then
  echo "FAIL  $cases differs from tests/unit/sorter_ref.py"
  status=1
fi

sources="rtl/melaleuca_pkg.sv rtl/clock_gate.sv rtl/pipe_reg.sv rtl/sorter.sv rtl/combiner.sv
  rtl/result_out.sv tests/unit/icg_model.sv tests/unit/sorter_tb.sv"

for tracks in 16 13; do
  iverilog -g2012 -o "$out/sim$tracks" -s sorter_tb -P sorter_tb.CONE_TRACKS=$tracks $sources || exit 1
done

run() {
  tracks=$1
  shift
  log="$out/ct$tracks$(echo "$*" | tr -c 'a-z0-9\n' '_').log"
  vvp -n "$out/sim$tracks" +case="$cases/ct$tracks" "$@" > "$log" 2>&1
  if [ "$(grep '^BENCH' "$log" | tail -n 1)" = "BENCH PASS" ]; then
    echo "pass  $(grep 'results checked' "$log")"
  else
    echo "FAIL  CONE_TRACKS $tracks $*, see $log"
    grep -m 5 -e ERROR -e BENCH "$log"
    status=1
  fi
}

run 16 +idle=16
run 16 +idle=4
run 16 +idle=0 +seed=1
run 13 +idle=4
run 13 +idle=0 +seed=2

exit $status
