#!/bin/bash
set -euo pipefail

# The bench at N_INTERP = 10 on a copy of the release's RTL whose top takes that
# default, since the sign-off bench builds the top as it stands (6). Two symbols
# complete in one word only at this size, so the latency run's two-symbol
# trigger cases act only here.
src=${SRC:?}
design=${DESIGN:?}
tests=${TESTS:-latency}
work=${BENCH_WORK:?}
threads=${SIM_THREADS:-3}

rm -rf "$work"
mkdir -p "$work/rtl"
cp "$src"/rtl/*.sv "$work/rtl/"
sed -i 's/parameter int N_INTERP = 6$/parameter int N_INTERP = 10/' "$work/rtl/kapok_trig.sv"
if ! grep -q 'parameter int N_INTERP = 10$' "$work/rtl/kapok_trig.sv"; then
  echo "bench_n10: FAIL, cannot run: no N_INTERP default of 6 in $src/rtl/kapok_trig.sv" >&2
  exit 1
fi
scripts/liberty_models.sh "$work/liberty_cells.v"

# the bench's main process is one large function, which compiles in minutes
# only without optimization
rtl=$(python3 -c "import json, sys; print(' '.join('$work/rtl/' + f.split('/')[-1] for f in json.load(open(sys.argv[1]))['files']))" "$design")
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
  --top-module kapok_trig_tb --Mdir "$work/obj" -o bench -j "$threads" -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O1" \
  tests/cells/asap7_cells.sv "$work/liberty_cells.v" "$src"/models/*.sv $rtl "$src/tb/kapok_trig_tb.sv" \
  > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; echo "bench_n10: FAIL, the bench did not build"; exit 1; }

status=0
for test in $tests; do
  "$work/obj/bench" +verilator+seed+1 +test=$test +period_ns=1.0 > "$work/$test.log" 2>&1 || true
  grep -a "^test \|^ERROR" "$work/$test.log" | head -6 || true
  if tail -5 "$work/$test.log" | grep -aqx "BENCH PASS"; then
    echo "bench_n10: $test PASS"
  else
    echo "bench_n10: $test FAIL"
    status=1
  fi
done
exit $status
