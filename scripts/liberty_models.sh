#!/bin/bash
set -euo pipefail

# Verilog models of every typical-corner ASAP7 cell, written to $1. Clock
# gates and latches are left out, their models are in tests/cells.
out=${1:?}
lib_dir=${ASAP7_LIB_DIR:-$FLOW_HOME/platforms/asap7/lib/NLDM}
export TMPDIR=/tmp

read_libs=""
for vt in LVT RVT SLVT; do
  for lib in AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz OA_${vt}_TT_nldm_211120.lib.gz \
             SIMPLE_${vt}_TT_nldm_211120.lib.gz SEQ_${vt}_TT_nldm_220123.lib; do
    if [ ! -f "$lib_dir/asap7sc7p5t_$lib" ]; then
      echo "error: no Liberty $lib_dir/asap7sc7p5t_$lib" >&2
      exit 1
    fi
    read_libs="$read_libs read_liberty -ignore_miss_func $lib_dir/asap7sc7p5t_$lib;"
  done
done
yosys -q -l "$out.log" -p "$read_libs delete DLL*; write_verilog -noattr $out" > /dev/null 2>&1 || {
  tail -5 "$out.log" >&2
  exit 1
}
