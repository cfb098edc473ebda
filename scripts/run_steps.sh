#!/usr/bin/env bash
# Runs make targets one after another, keeps going past a failure, and prints the tally.
set -u
passed=0
failed=0
failures=()
mkdir -p build/ci
for target in "$@"; do
    start=$(date +%s)
    if make --no-print-directory "$target" > "build/ci/$target.log" 2>&1; then
        passed=$((passed + 1))
        verdict=PASS
    else
        failed=$((failed + 1))
        failures+=("$target")
        verdict=FAIL
    fi
    echo "$verdict $target ($(( $(date +%s) - start )) s)"
    [ "$verdict" = PASS ] || tail -n 25 "build/ci/$target.log" | sed 's/^/    /'
done
[ $failed -eq 0 ] || echo "failed: ${failures[*]}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
