#!/bin/sh
# =============================================================================
# run_bench.sh: run one top unit testbench and judge its log
# =============================================================================

set -u

# Testbench, run folder, then the command with absolute paths
bench=$1
folder=$2
shift 2
limit=${TIME_LIMIT:-120}
expect=${EXPECT:-pass}

mkdir -p "$folder"
cd "$folder" || exit 1
rm -f run.log verdict

# Run
start=$(date +%s%N)
timeout -k 10 "$limit" "$@" > run.log 2>&1
status=$?
milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))

# Verdict: pass, fail, stopped at the time limit, or error for any other end
if [ "$status" -eq 0 ] && grep -q "^PASS $bench\$" run.log && ! grep -q "FAIL " run.log; then
    verdict=pass
elif [ "$status" -eq 124 ] || [ "$status" -eq 137 ]; then
    verdict=stopped
elif grep -q "FAIL " run.log; then
    verdict=fail
else
    verdict=error
fi
echo "$verdict" > verdict

failures=$(grep -c "^FAIL " run.log)
printf "%-8s %-24s %-46s %3d failure lines %6d.%03d s\n" "$verdict" "$bench" "$folder" "$failures" \
    $((milliseconds / 1000)) $((milliseconds % 1000))

# The runs of broken copies expect fail or stopped.
if [ "$verdict" != "$expect" ]; then
    echo "expected $expect, exit status $status, log $folder/run.log:"
    tail -n 20 run.log
    exit 1
fi
