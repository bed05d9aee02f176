#!/bin/bash
# Protocol models: generate, compile and run each check with rumur
set -u

here=$(cd "$(dirname "$0")" && pwd)
build=${1:-$here/../../build/murphi}
mkdir -p "$build"
build=$(cd "$build" && pwd)

for tool in rumur cc timeout; do
    if ! command -v "$tool" >/dev/null; then
        echo "missing tool: $tool (rumur is the Debian package rumur)"
        exit 1
    fi
done

limit=300
passed=0
failed=0

printf '%-28s %-7s %10s %11s %8s  %s\n' check result states rules seconds message

# Arguments: model, size set, fault, and the message that the fault must
# give (empty for no fault). The source loses the covers tagged only for
# other size sets.
check() {
    local model=$1 config=$2 fault=$3 expect=$4
    local name=$model.$config
    local constant
    constant=CONFIG_$(echo "$config" | tr a-z A-Z)

    # A planted fault runs on one thread, which gives the shortest trace and
    # the same first error on every run. The swaps set's faults need more
    # than five minutes on one thread, so they keep all threads.
    local threads=()
    if [ "$fault" != 0 ]; then
        name=$name.fault$fault
        if [ "$config" != swaps ]; then threads=(--threads 1); fi
    fi

    local source=$build/$name.m
    local log=$build/$name.log
    local result message states rules seconds status start end
    sed -e "s/^  FAULT: 0;/  FAULT: $fault;/" -e "s/^  CONFIG: 0;/  CONFIG: $constant;/" \
        -e "/^ *cover .*-- [a-z][a-z ]*\$/{/-- \(.* \)\{0,1\}$config\( .*\)\{0,1\}\$/!d}" "$here/$model.m" > "$source"
    if ! grep -q "^  FAULT: $fault;" "$source" || ! grep -q "^  CONFIG: $constant;" "$source"; then
        result=FAIL; message="fault or size set not set"
    elif ! rumur --quiet "${threads[@]}" --output "$build/$name.c" "$source" > "$build/$name.rumur.log" 2>&1; then
        result=FAIL; message="rumur failed, see $build/$name.rumur.log"
    elif ! cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread > "$build/$name.cc.log" 2>&1; then
        result=FAIL; message="cc failed, see $build/$name.cc.log"
    else
        start=$(date +%s.%N)
        timeout "$limit" "$build/$name" > "$log" 2>&1
        status=$?
        end=$(date +%s.%N)
        seconds=$(echo "$start $end" | awk '{printf "%.1f", $2 - $1}')
        states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, \([0-9]*\) rules fired in.*/\1/p' "$log" | tail -1)
        rules=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, \([0-9]*\) rules fired in.*/\2/p' "$log" | tail -1)
        if [ "$status" = 124 ]; then
            result=FAIL; message="timed out after $limit s"
        elif [ -z "$states" ]; then
            result=FAIL; message="no state count in $log"
        elif [ -z "$expect" ]; then
            if [ "$status" = 0 ] && grep -q "No error found" "$log"; then
                result=pass; message="no error"
            else
                result=FAIL
                message=$(grep -m1 -E "Assertion failed|read of undefined|not hit|liveness|deadlock|error" "$log" | sed 's/^[[:space:]]*//')
                message=${message:-"exit status $status"}
            fi
        else
            if [ "$status" != 0 ] && grep -q "error(s) found" "$log" && grep -q -- "$expect" "$log"; then
                result=pass; message="caught: $expect"
            else
                result=FAIL; message="expected \"$expect\", exit status $status"
            fi
        fi
    fi

    printf '%-28s %-7s %10s %11s %8s  %s\n' "$name" "$result" "${states:--}" "${rules:--}" "${seconds:--}" "$message"
    if [ "$result" = pass ]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
}

# Models, each in its size sets
check band pages 0 ""
check band tickets 0 ""
check merge merges 0 ""
check merge forced 0 ""
check merge swaps 0 ""

# Planted faults and the failure that each must give
check band tickets 1 "ticket reused while a line that names it is unread"
check band pages 2 "line read before its codes were written"
check band pages 3 "line released before its components were decided"
check band pages 4 "deadlock"
check band pages 5 "record left over at the page end"
check band tickets 6 "held run names a free or merged slot"
check band pages 7 "record left over at the page end"
check merge forced 1 "code differs from the reference"
check merge merges 2 "statistics differ from the reference"
check merge forced 3 "read of undefined value in keep"
check merge swaps 4 "merge went to another survivor"
check merge swaps 5 "free ring differs from the reference"

echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
