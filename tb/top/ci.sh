#!/bin/bash
# Runs the top-level tests of a list (tests/cases/top/ci.txt by default) side by side and checks each against its listed outcome
set -uo pipefail
cd "$(dirname "$0")/../.."
list=${1:-tests/cases/top/ci.txt}
[[ -f $list ]] || { echo "top: missing list $list"; exit 1; }
build=${TOP_BUILD:-build/top}
mkdir -p "$build"
durations=${TOP_DURATIONS:-tests/cases/top/durations.txt}
[[ -f $durations ]] || { echo "top: missing duration list $durations"; exit 1; }

names=()
expected=()
reasons=()
while read -r name outcome reason; do
    [[ -z "$name" || "$name" == \#* ]] && continue
    [[ $outcome == pass || $outcome == miss || ( $outcome == fail && -n $reason ) ]] \
        || { echo "top: $list: cannot read '$name $outcome $reason'"; exit 1; }
    names+=("$name")
    expected+=("$outcome")
    reasons+=("$reason")
done < "$list"
(( ${#names[@]} )) || { echo "top: $list lists no test"; exit 1; }

# Simulator of each test
declare -A simulator
while read -r name tool; do
    simulator[$name]=$tool
done < <(sed -n 's/^test \([^ ]*\) \([^ ]*\).*/\1 \2/p' tests/cases/top/tests.txt)
for name in "${names[@]}"; do
    [[ -n ${simulator[$name]:-} ]] || { echo "top: no test $name in tests/cases/top/tests.txt"; exit 1; }
done

# Longest first, by the seconds of an earlier run. A test without a figure
# goes first, because it may be long.
declare -A seconds
while read -r name time; do
    [[ -z "$name" || "$name" == \#* ]] && continue
    [[ $time =~ ^[0-9]+$ ]] || { echo "top: $durations: cannot read '$name $time'"; exit 1; }
    seconds[$name]=$time
done < "$durations"
order=()
while read -r _ index; do
    order+=("$index")
done < <(for index in "${!names[@]}"; do
             echo "${seconds[${names[$index]}]:-999999} $index"
         done | sort -k1,1nr -k2,2n)

# Jobs: TOP_JOBS, or else the machine's cores less the jobs that the stages
# running beside this one declare in TOP_BESIDE/*.jobs, read again before
# every start, so that the list takes the cores that those stages give back
slots() {
    local free count file
    if [[ -n ${TOP_JOBS:-} ]]; then
        echo "$TOP_JOBS"
        return
    fi
    free=$(nproc)
    for file in "${TOP_BESIDE:-/nonexistent}"/*.jobs; do
        [[ -f $file ]] && read -r count < "$file" && [[ $count =~ ^[0-9]+$ ]] && free=$((free - count))
    done
    echo $(( free < 4 ? 4 : free ))
}

# One build per simulator, all side by side before any test. A test starts
# only once its simulator is built, and a failed build fails its tests
# without running them.
declare -A built
for index in "${order[@]}"; do
    name=${names[$index]}
    tool=${simulator[$name]}
    [[ $tool == lint || -n ${built[$tool]:-} ]] && continue
    built[$tool]=running
    rm -f "$build/ci_build_$tool.status"
    ( TOP_BUILD_ONLY=1 bash tb/top/run.sh "$name" > "$build/ci_build_$tool.log" 2>&1
      echo $? > "$build/ci_build_$tool.status" ) &
done
start=$SECONDS

waiting=("${order[@]}")
while (( ${#waiting[@]} )); do
    for tool in "${!built[@]}"; do
        [[ ${built[$tool]} == running && -f $build/ci_build_$tool.status ]] || continue
        if [[ $(cat "$build/ci_build_$tool.status") == 0 ]]; then
            built[$tool]=done
        else
            built[$tool]=failed
            echo "top: the $tool build failed (log $build/ci_build_$tool.log)"
            tail -5 "$build/ci_build_$tool.log"
        fi
    done

    # First waiting test whose simulator is ready
    next=""
    for position in "${!waiting[@]}"; do
        index=${waiting[$position]}
        state=${built[${simulator[${names[$index]}]}]:-done}
        if [[ $state == failed ]]; then
            name=${names[$index]}
            echo 1 > "$build/ci_$name.status"
            echo "run.sh: $name not run, because its simulator did not build" > "$build/ci_$name.log"
            unset "waiting[$position]"
        elif [[ $state == done && -z $next ]]; then
            next=$position
        fi
    done
    waiting=("${waiting[@]}")
    if [[ -z $next ]]; then
        (( ${#waiting[@]} )) || break
        if [[ -z $(jobs -rp) ]]; then
            for tool in "${!built[@]}"; do
                if [[ ${built[$tool]} == running ]]; then
                    built[$tool]=failed
                    echo "top: the $tool build ended without a status (log $build/ci_build_$tool.log)"
                fi
            done
        fi
        wait -n
        continue
    fi

    running=$(jobs -rp | wc -l)
    if (( running >= $(slots) )); then
        wait -n
        continue
    fi
    index=${waiting[$next]}
    unset "waiting[$next]"
    waiting=("${waiting[@]}")
    name=${names[$index]}
    rm -f "$build/ci_$name.status"
    ( bash tb/top/run.sh "$name" > "$build/ci_$name.log" 2>&1; echo $? > "$build/ci_$name.status" ) &
done
wait

passed=0
failed=0
misses=()
: > "$build/durations.txt"
for index in "${!names[@]}"; do
    name=${names[$index]}
    log=$build/ci_$name.log
    status=$(cat "$build/ci_$name.status" 2>/dev/null || echo none)
    # A miss is a test that ran and found a mismatch, never a run that broke.
    # A check fed a bad input, or a planted fault, must fail with its own message.
    if [[ $status == 0 ]] && grep -q "passed$" "$log"; then
        outcome=pass
    elif [[ $status == 1 ]] && grep -q -E "tb_(top|xcheck): FAIL" "$log"; then
        outcome=miss
        if [[ ${expected[$index]} == fail ]] && grep -E "tb_(top|xcheck): FAIL" "$log" | grep -q -F "${reasons[$index]}"; then
            outcome=fail
        fi
    else
        outcome="broken (status $status)"
    fi
    grep -h -E "finished in|lines/s|MB/s|after the last scanned line|lines a wall second" "$log" | sed "s/^run.sh:/top:/"
    sed -n "s/^run.sh: $name finished in \([0-9]*\) s.*/$name \1/p" "$log" >> "$build/durations.txt"
    if [[ $outcome == "${expected[$index]}" ]]; then
        passed=$((passed + 1))
        [[ $outcome == miss ]] && misses+=("$name")
        echo "top: $name $outcome, as listed"
    else
        failed=$((failed + 1))
        echo "top: $name $outcome, listed as ${expected[$index]} (log $log)"
        tail -5 "$log"
    fi
done
(( ${#misses[@]} )) && echo "top: listed misses still failing: ${misses[*]}"
echo "top: $passed passed, $failed failed, $((SECONDS - start)) s after the builds started"
echo "top: each test's seconds are in $build/durations.txt, in the form of $durations"
(( failed == 0 ))
