#!/bin/bash
# Release run: every release item from this checkout side by side, logs and a summary in build/release
set -uo pipefail
cd "$(dirname "$0")/.."
out=${RELEASE_OUT:-build/release}

run_stage() {
    local stage=$1 start=$SECONDS status=0
    shift
    "$@" > "$out/$stage.log" 2>&1 || status=$?
    echo "$status $((SECONDS - start))" > "$out/$stage.status"
    return $status
}

# Place and route takes longest, so its netlists come first, in a folder of
# their own that CI's synthesis stage does not touch. One netlist of each
# image is routed at grade 7, the product's part, and then at grade 8.
images() {
    run_stage synth make --no-print-directory BUILD=$out synth || return
    # Block RAM reads that meet a write read zeros, then ones
    { run_stage netlist-smoke env NETLIST=$out/synth/guiro_mrc.v bash tb/top/run.sh netlist_smoke \
        && run_stage netlist-smoke-ones env NETLIST=$out/synth/guiro_mrc.v bash tb/top/run.sh netlist_smoke \
            +ram_collision_ones; } &
    run_stage synth-golden make --no-print-directory BUILD=$out synth-golden &
    local golden_job=$!
    run_stage pnr7 bash flow/pnr.sh $out/synth/guiro_mrc.json $out/pnr7 7
    run_stage pnr8 bash flow/pnr.sh $out/synth/guiro_mrc.json $out/pnr8 8 &
    wait $golden_job
    if [[ $(cut -d' ' -f1 $out/synth-golden.status) == 0 ]]; then
        run_stage pnr-golden7 env GOLDEN=1 bash flow/pnr.sh $out/synth-golden/guiro_mrc.json $out/pnr-golden7 7 &
        run_stage pnr-golden8 env GOLDEN=1 bash flow/pnr.sh $out/synth-golden/guiro_mrc.json $out/pnr-golden8 8 &
    fi
    wait
    run_stage flash bash flow/flash_image.sh $out/pnr7/seed1/guiro_mrc.config \
        $out/pnr-golden7/seed1/guiro_mrc.config $out/flash
}

# RELEASE_SKIP names items left out of this run, which the summary lists as
# skipped and which fail the release
skip=" ${RELEASE_SKIP:-} "
started() { [[ $skip != *" $1 "* ]]; }

stages=(test model quality synth pnr7 pnr8 synth-golden pnr-golden7 pnr-golden8 flash netlist-smoke
        netlist-smoke-ones top-long full-length coverage)

# Summary of the status files, and the count of items that failed or did not
# run. The table goes to a file first, because a loop inside a pipeline runs
# in a subshell and would lose the count.
summary() {
    local stage status seconds result
    failed=0
    {
        echo "# Release run of commit $(git rev-parse --short HEAD)"
        echo
        echo "| Item | Result | Minutes | Log |"
        echo "|---|---|---|---|"
    } > "$summary_file"
    for stage in "${stages[@]}"; do
        if [[ ! -f $out/$stage.status ]]; then
            started "$stage" && echo "| $stage | not run | | |" || echo "| $stage | skipped (RELEASE_SKIP) | | |"
            failed=$((failed + 1))
            continue
        fi
        if ! read -r status seconds < "$out/$stage.status" || [[ ! $status =~ ^[0-9]+$ || ! $seconds =~ ^[0-9]+$ ]]; then
            echo "| $stage | unreadable status | | $out/$stage.status |"
            failed=$((failed + 1))
            continue
        fi
        if (( status == 0 )); then
            result=pass
        else
            result="FAILED ($status)"
            failed=$((failed + 1))
        fi
        echo "| $stage | $result | $((seconds / 60)) | $out/$stage.log |"
    done >> "$summary_file"
    cat "$summary_file"
    (( failed == 0 ))
}

# --summary prints the summary of an earlier run's status files and stops
summary_file=$out/summary.md
if [[ ${1:-} == --summary ]]; then
    summary_file=$(mktemp)
    summary
    status=$?
    rm -f "$summary_file"
    exit $status
fi
mkdir -p "$out"
rm -f "$out"/*.status

# The model is built once here, so that the stages never build it at the same time
run_stage model-build make --no-print-directory model-build || exit 1

# The full-length run is the longest item and runs on one core, so it gets the
# highest priority but one (the run needs root for that, or it keeps its own):
# at -5 the scheduler weighs it only about three times a process at 0, and
# the release run reached a load of 57 on 15 cores.
# CI's test list and the coverage run wait for the grade 7 seeds, so that
# fewer processes than cores share the machine while those route.
images &
images_job=$!
started full-length && run_stage full-length nice -n -19 make --no-print-directory -o model-build full-length &
for stage in model quality; do
    started "$stage" && run_stage "$stage" make --no-print-directory -o model-build "$stage" &
done
# The long list takes six cores (RELEASE_TOP_JOBS), its five longest tests
# and one for the rest, so that the seeds and the full-length run keep theirs
started top-long && run_stage top-long env TOP_JOBS="${RELEASE_TOP_JOBS:-6}" \
    make --no-print-directory -o model-build top-long &
while [[ ! -f $out/pnr7.status ]] && kill -0 $images_job 2>/dev/null; do
    sleep 60
done
for stage in test coverage; do
    started "$stage" && run_stage "$stage" make --no-print-directory -o model-build "$stage" &
done
wait

summary
