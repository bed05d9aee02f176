#!/bin/bash
# CI checks: quick ones in order, then the long ones side by side; each stage's log is in build/ci
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci

run_stage() {
    local stage=$1 start=$SECONDS status=0
    # $2 is empty or -o model-build
    make --no-print-directory ${2:-} "$stage" PYTHON="${PYTHON:-python3}" > "build/ci/$stage.log" 2>&1 || status=$?
    echo "$status $((SECONDS - start))" > "build/ci/$stage.status"
}

# The model is built once here, so that the parallel stages never build it at the same time
quick=(docs-check pins-test pnr-check pages-test flash-test framing-test coverage-test units-test model-test)
parallel=(unit-pixel unit-engine unit-band unit-rx top-test mutants "synth pack" "synth-golden pack-golden" units)
rm -f build/ci/*.status

for stage in "${quick[@]}"; do
    run_stage "$stage"
done
for group in "${parallel[@]}"; do
    (
        read -r -a chain <<< "$group"
        for stage in "${chain[@]}"; do
            run_stage "$stage" "-o model-build"
            [[ $(cut -d' ' -f1 "build/ci/$stage.status") == 0 ]] || break
        done
    ) &
done
wait

passed=0
failed=0
for stage in "${quick[@]}" ${parallel[*]}; do
    if [[ ! -f build/ci/$stage.status ]]; then
        failed=$((failed + 1))
        echo "ci: $stage FAILED, not run because an earlier stage of its chain failed"
        continue
    fi
    read -r status seconds < "build/ci/$stage.status"
    if [[ $status == 0 ]]; then
        passed=$((passed + 1))
        echo "ci: $stage passed in $seconds s"
    else
        failed=$((failed + 1))
        echo "ci: $stage FAILED in $seconds s, last lines of build/ci/$stage.log:"
        tail -25 "build/ci/$stage.log"
    fi
    grep -hE "^(docs|pinplan_test|pnr_small|mutants|top|pnr|rx|pack.sh|flash):|tests passed|cases passed|^Ran [0-9]+ tests|^OK|^FAILED" \
        "build/ci/$stage.log" | tail -6 | sed 's/^/    /'
done
echo "ci: $passed passed, $failed failed, $SECONDS s in all"
(( failed == 0 ))
