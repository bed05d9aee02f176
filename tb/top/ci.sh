#!/bin/bash
# Runs the top-level tests of a list (tests/cases/top/ci.txt by default) and checks each against its listed outcome
set -uo pipefail
cd "$(dirname "$0")/../.."
list=${1:-tests/cases/top/ci.txt}
[[ -f $list ]] || { echo "top: missing list $list"; exit 1; }

passed=0
failed=0
misses=()
while read -r name expected; do
    [[ -z "$name" || "$name" == \#* ]] && continue
    log=build/top/ci_$name.log
    mkdir -p build/top
    if bash tb/top/run.sh "$name" > "$log" 2>&1; then outcome=pass; else outcome=miss; fi
    if [[ $outcome == "$expected" ]]; then
        passed=$((passed + 1))
        [[ $outcome == miss ]] && misses+=("$name")
        echo "top: $name $outcome, as listed"
    else
        failed=$((failed + 1))
        echo "top: $name $outcome, listed as $expected (log $log)"
        tail -5 "$log"
    fi
done < "$list"
(( ${#misses[@]} )) && echo "top: listed misses still failing: ${misses[*]}"
echo "top: $passed passed, $failed failed"
(( failed == 0 ))
