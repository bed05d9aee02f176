#!/bin/bash
# CI checks: the model first, then every other chain of stages side by side; each stage's log is in build/ci
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
rm -f build/ci/*.status build/ci/*.jobs

# Jobs of each stage that runs side by side with others. The top-level list
# is left out: it takes the machine's cores less those that the running
# stages declare in build/ci/STAGE.jobs, so it grows as they finish.
declare -A stage_jobs=([top-test]=0 [mutants]=3 [unit-engine]=6 [unit-band]=3 [units]=6 [unit-rx]=2)
export MUTANT_JOBS=${stage_jobs[mutants]}
export ENGINE_JOBS=${stage_jobs[unit-engine]}
export BAND_JOBS=${stage_jobs[unit-band]}
export TOP_BESIDE=build/ci

run_stage() {
    local stage=$1 start=$SECONDS status=0
    echo "${stage_jobs[$stage]:-1}" > "build/ci/$stage.jobs"
    # $2 is empty or -o model-build
    make --no-print-directory ${2:-} "$stage" PYTHON="${PYTHON:-python3}" > "build/ci/$stage.log" 2>&1 || status=$?
    echo "$status $((SECONDS - start))" > "build/ci/$stage.status"
    rm -f "build/ci/$stage.jobs"
}

# The model is built once here, so that the other stages never build it at
# the same time. The chains follow side by side, longest first.
run_stage model-test
quick=(docs-check pins-test pnr-check pages-test flash-test framing-test coverage-test units-test release-test ram-model-test)
long=(top-test mutants unit-engine unit-band "synth pack" units unit-rx unit-pixel "synth-golden pack-golden")

# The quick checks run one after another, each whatever the last gave
for group in "${long[@]}" "${quick[*]}"; do
    (
        read -r -a chain <<< "$group"
        for stage in "${chain[@]}"; do
            run_stage "$stage" "-o model-build"
            [[ $(cut -d' ' -f1 "build/ci/$stage.status") == 0 || $group == "${quick[*]}" ]] || break
        done
    ) &
done
wait

passed=0
failed=0
for stage in model-test "${quick[@]}" ${long[*]}; do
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
