#!/bin/sh
# usage: tests/unit/run_ahb.sh [plusargs for the bench, e.g. +seed=3]
cd "$(dirname "$0")/../.." || exit 1

out=build/ahb/unit
status=0
mkdir -p "$out"

common="rtl/clock_gate.sv rtl/pipe_reg.sv rtl/reset_sync.sv rtl/table_port.sv rtl/ahb_slave.sv
  sim/fakeram_256x64.sv sim/fakeram_256x128.sv tests/unit/icg_model.sv tests/unit/ahb_tb.sv"

# the second build resolves inputs that change close to a synchronizer edge at random
run() {
  name=$1
  sync=$2
  shift 2
  rm -f "$out/$name"
  # icarus says "sorry" about sensitivity to part selects, which costs speed only
  iverilog -g2012 -o "$out/$name" -s ahb_tb $sync $common > "$out/$name.build.log" 2>&1
  if [ ! -x "$out/$name" ] || grep -q -i error "$out/$name.build.log"; then
    cat "$out/$name.build.log"
    echo "FAIL  $name build, see $out/$name.build.log"
    status=1
    return
  fi
  log="$out/$name.log"
  vvp -n "$out/$name" "$@" > "$log" 2>&1
  if [ "$(grep '^AHB UNIT' "$log" | tail -n 1)" = "AHB UNIT PASS" ]; then
    echo "pass  $name $*: $(grep '^transfers' "$log")"
    echo "      $(grep '^writes under hresetn' "$log")"
  else
    grep -m 10 -e '^FAIL' "$log"
    echo "FAIL  $name $*, see $log"
    status=1
  fi
}

run plain rtl/sync_bit.sv "$@"
run jitter tests/unit/sync_bit_jitter.sv "$@"

exit $status
