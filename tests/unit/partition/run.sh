#!/bin/sh
# =============================================================================
# run.sh: build and run the partition unit test in Verilator
# =============================================================================

set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${WORK:-$root/build/unit/partition}
vectors=$work/vectors

cd "$root"
python3 tests/unit/partition/make_vectors.py "$vectors" "$@"

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    --top-module tb_antenna_partition -f tests/unit/partition/files.f \
    --Mdir "$work/obj_dir" -o tb > "$work/verilator.log" 2>&1

"$work/obj_dir/tb" +vectors="$vectors" +verilator+rand+reset+2
