#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# run_all.sh : runs every unit test suite and counts the results
# ------------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/../.."
mkdir -p build/unit

passed=0
failed=0
for suite in "capture" "control" "front_end" "lanes 5" "lanes 8" "solver solver" "solver fp" "widths"; do
    name=${suite// /_}
    set -- $suite
    dir=$1
    shift
    if bash "tests/unit/$dir/run.sh" "$@" > "build/unit/$name.log" 2>&1; then
        echo "unit $name: pass"
        passed=$((passed + 1))
    else
        echo "unit $name: FAIL (build/unit/$name.log)"
        tail -5 "build/unit/$name.log"
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
