#!/bin/bash
# Builds and runs one test of tests/cases/top/tests.txt: tb/top/run.sh NAME [PLUSARG...] or --list
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
cases=tests/cases/top/tests.txt
name=${1:?usage: tb/top/run.sh NAME [PLUSARG...] or tb/top/run.sh --list}
shift
extra=("$@")
if [[ $name == --list ]]; then
    sed -n 's/^test \([^ ]*\) \([^ ]*\).*/\1 (\2)/p' "$cases"
    exit 0
fi
# TOP_BUILD moves the whole test folder, so that a coverage run leaves the CI
# build alone and a long run keeps a simulator that a later build cannot replace
build=${TOP_BUILD:-build/top}
work=$build/$name

for tool in verilator iverilog python3 cmake; do
    command -v "$tool" >/dev/null || { echo "run.sh: missing tool $tool"; exit 1; }
done

# TOP_THREADS=N builds the Verilator model with --threads N, from 2 up to the
# machine's cores, and checks its value here, ahead of the pages and builds
threads=${TOP_THREADS:-}
if [[ -n $threads ]]; then
    [[ $threads =~ ^[1-9][0-9]*$ ]] && (( threads >= 2 && threads <= $(nproc) )) \
        || { echo "run.sh: cannot read TOP_THREADS=$threads (2 to $(nproc) threads)"; exit 1; }
fi

# Test description
simulator=""
plusargs=()
front=()
back=()
regs=""
found=0
while read -r kind rest; do
    [[ -z "$kind" || "$kind" == \#* ]] && continue
    if [[ "$kind" == test ]]; then
        read -r test_name test_tool test_args <<< "$rest"
        if [[ "$test_name" == "$name" ]]; then
            found=1
            simulator=$test_tool
            read -r -a plusargs <<< "${test_args:-}"
        elif (( found )); then
            break
        fi
    elif (( found )); then
        case "$kind" in
            front) read -r -a front <<< "$rest" ;;
            back)  read -r -a back <<< "$rest" ;;
            regs)  regs=tests/cases/top/$rest ;;
            *) echo "run.sh: $cases: cannot read '$kind $rest'"; exit 1 ;;
        esac
    fi
done < "$cases"
(( found )) || { echo "run.sh: no test $name in $cases"; exit 1; }
[[ -z "$regs" || -f "$regs" ]] || { echo "run.sh: missing register file $regs"; exit 1; }

rm -rf "$work"
mkdir -p "$work"

# Register files: the test's file holds front-side addresses, and the back
# side gets the same writes one block group higher (0x1Bx becomes 0x2Bx)
side_regs() {
    local file=$1 label=$2
    grep -v -E '^\s*(#|$)' "$file" | sed 's/#.*//' | while read -r command address data; do
        # A decimal address such as 0280 must not be read as octal
        [[ $address == 0[xX]* ]] || address=10#$address
        [[ $label == back ]] && address=$(( address + 0x100 ))
        printf '%s 0x%03X %s\n' "$command" $(( address )) "$data"
    done
}
: > "$work/front.regs"
: > "$work/back.regs"
if [[ -n "$regs" ]]; then
    side_regs "$regs" front > "$work/front.regs"
    side_regs "$regs" back > "$work/back.regs"
fi
cat "$work/front.regs" "$work/back.regs" > "$work/regs.txt"

# Model, built by one test at a time. Its folder serves every TOP_BUILD, and
# so does its lock. Each page and each simulator below has a lock of its own,
# so that a test waits only for what it uses.
mkdir -p build
exec 9> build/model.lock
flock 9
model=build/model/guiro_model
if [[ ! -x $model || -n $(find model -newer $model -type f | head -1) ]]; then
    cmake -S model -B build/model -DCMAKE_BUILD_TYPE=Release > "$build/model_cmake.log" 2>&1
    cmake --build build/model -j4 >> "$build/model_cmake.log" 2>&1 \
        || { echo "run.sh: model build failed (log $build/model_cmake.log)"; exit 1; }
fi
flock -u 9

# Pages and the model's packets, one side at a time
side_pages() {
    local side=$1 label=$2
    shift 2
    local index=0
    : > "$work/$label.list"
    : > "$work/$label.bin"
    cp "$work/$label.regs" "$work/${label}_settings.regs"
    for page in "$@"; do
        IFS=: read -r page_name lines sequence top page_regs <<< "$page"
        sequence=${sequence:-$index}
        # A page's own register file is written by the testbench ahead of
        # that page and stays in force for the pages after it
        if [[ -n $page_regs ]]; then
            [[ -f tests/cases/top/$page_regs ]] || { echo "run.sh: missing register file tests/cases/top/$page_regs"; exit 1; }
            side_regs "tests/cases/top/$page_regs" "$label" > "$work/${label}_$index.page.regs"
            cp "$work/${label}_settings.regs" "$work/${label}_${index}_before.regs"
            cat "$work/${label}_$index.page.regs" >> "$work/${label}_settings.regs"
        fi
        local folder=$build/page_images/${page_name}_$lines${top:+_$top}
        mkdir -p "$build/page_images"
        exec 8> "$folder.lock"
        flock 8
        if [[ ! -f $folder/$page_name.ppm ]]; then
            python3 -m tools.pages make --name "$page_name" --out "$folder" --height "$lines" \
                ${top:+--top "$top"} \
                > "$folder.log" 2>&1 || { echo "run.sh: page generator failed (log $folder.log)"; exit 1; }
        fi
        flock -u 8
        local model_args=(--page "$folder/$page_name.ppm" --side "$side" --sequence "$sequence"
                          --packets "$work/${label}_$index.bin" --summary)
        if [[ -s $work/${label}_settings.regs ]]; then
            cp "$work/${label}_settings.regs" "$work/${label}_$index.regs"
            model_args+=(--regs "$work/${label}_$index.regs")
        fi
        "$model" "${model_args[@]}" > "$work/${label}_$index.log" 2>&1 \
            || { echo "run.sh: model failed on $page (log $work/${label}_$index.log)"; exit 1; }
        # The page under the settings before its own writes, which the
        # testbench requires to differ
        if [[ -n $page_regs ]]; then
            local before_args=(--page "$folder/$page_name.ppm" --side "$side" --sequence "$sequence"
                               --packets "$work/${label}_${index}_before.bin")
            [[ -s $work/${label}_${index}_before.regs ]] && before_args+=(--regs "$work/${label}_${index}_before.regs")
            "$model" "${before_args[@]}" > "$work/${label}_${index}_before.log" 2>&1 \
                || { echo "run.sh: model failed on $page (log $work/${label}_${index}_before.log)"; exit 1; }
        fi
        cat "$work/${label}_$index.bin" >> "$work/$label.bin"
        echo "$root/$folder/$page_name.ppm" >> "$work/$label.list"
        index=$((index + 1))
    done
}
side_pages 0 front "${front[@]}"
side_pages 1 back "${back[@]}"

# Simulator
sources=(rtl/guiro_pkg.sv rtl/component_pkg.sv)
for file in rtl/*.sv; do
    [[ $file == *_pkg.sv ]] || sources+=("$file")
done
rtl=("${sources[@]}")
sources+=(tb/models/ecp5_sim.sv tb/models/ecp5_ram_sim.sv tb/models/lvds_source.sv tb/models/sdram_model.sv
          tb/models/ft_bridge_model.sv tb/top/spi_flash_model.sv)
stamp() { find "${sources[@]}" tb/top/*.sv tb/top/*.svh tb/top/*.vlt tb/top/run.sh -newer "$1" | head -1; }

log=$work/sim.log
case "$simulator" in
    lint)
        # The golden build leaves the pipelines' clocks and sensor pins unused
        lint=(verilator --lint-only -Wall --timescale 1ns/1ps --top-module guiro_mrc_top
              tb/top/lint.vlt "${rtl[@]}" tb/top/ecp5_lint.sv tb/models/ecp5_ram_sim.sv)
        status=0
        { "${lint[@]}" && "${lint[@]}" -GGOLDEN=1 -Wno-UNUSEDSIGNAL; } > "$log" 2>&1 || status=$?
        grep "^%" "$log" | head -20 || true
        (( status == 0 )) || { echo "run.sh: $name FAILED (log $log)"; exit 1; }
        echo "run.sh: $name passed"
        exit 0
        ;;
    verilator|verilator_golden)
        # verilator_golden builds the testbench around the golden build, and
        # COVERAGE=1 builds a line-coverage model of rtl/ in its own folder
        model=$simulator
        options=()
        [[ $simulator == verilator_golden ]] && options=(-GGOLDEN=1 +define+GOLDEN_BUILD)
        if [[ ${COVERAGE:-0} == 1 ]]; then
            model=$simulator-coverage
            options+=(--coverage-line tb/top/coverage.vlt)
        fi
        # TOP_ZERO_DELAY=0 builds without the standard's scheduling of zero
        # delays. Verilator cannot prove the models' computed delays nonzero,
        # and with that scheduling on it evaluates nearly all clocked logic in
        # the active region, which takes about 60% of the run time.
        if [[ ${TOP_ZERO_DELAY:-1} == 0 ]]; then
            model=$model-nozero
            options+=(--no-sched-zero-delay)
        fi
        if [[ -n $threads ]]; then
            model=$model-threads$threads
            options+=(--threads "$threads")
        fi
        # TOP_PGO=1 compiles the C++ twice, the second time with gcc's profile
        # of a run of this test to TOP_PGO_MS simulated milliseconds (5 by
        # default), which ran the test speed 1.6 times faster
        profile=""
        if [[ ${TOP_PGO:-0} == 1 ]]; then
            model=$model-pgo
            # A threaded model updates the counters from several threads
            update=single
            [[ -n $threads ]] && update=atomic
            profile="-fprofile-generate -fprofile-update=$update"
            [[ ${TOP_PGO_MS:-5} =~ ^[1-9][0-9]*$ ]] || { echo "run.sh: cannot read TOP_PGO_MS=$TOP_PGO_MS"; exit 1; }
        fi
        binary=$build/$model/Vtb_top
        exec 9> "$build/$model.lock"
        flock 9
        if [[ ! -x $binary || -n $(stamp "$binary") ]]; then
            echo "run.sh: building the Verilator model ($simulator)"
            start=$(date +%s)
            # make keeps objects compiled with other flags, so a profiled
            # build starts from none
            [[ ${TOP_PGO:-0} == 1 ]] && rm -f "$build/$model"/*.o "$build/$model"/*.a "$build/$model"/*.gch \
                "$build/$model"/*.gcda "$binary"

            # The C++ is built with -O2 rather than Verilator's default -Os,
            # which ran the test speed 2% faster, both side by side. The
            # profile flags reach make through the environment, because
            # -MAKEFLAGS splits a value at its spaces.
            CXXFLAGS=$profile LDFLAGS=$profile \
            verilator --binary --timing -O3 -j "${JOBS:-8}" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                -MAKEFLAGS "OPT_FAST=-O2 OPT_GLOBAL=-O2 OPT_SLOW=-O1" \
                "${options[@]}" --top-module tb_top -Itb/top -Mdir "$build/$model" "${sources[@]}" tb/top/tb_top.sv \
                > "$build/$model.log" 2>&1 \
                || { tail -20 "$build/$model.log"; echo "run.sh: Verilator build failed"; exit 1; }

            # Profile and second compile. The first +limit_ms is the one
            # that the testbench reads, and a run that stops there still
            # writes its profile.
            if [[ ${TOP_PGO:-0} == 1 ]]; then
                training=$build/$model-training.log
                timeout "${TOP_TIMEOUT:-3600}" "$binary" "+dir=$root/$work" "+limit_ms=${TOP_PGO_MS:-5}" "${plusargs[@]}" \
                    > "$training" 2>&1 || true
                grep -q -E "tb_top: (PASS|FAIL at [0-9]+ ns: simulation limit of ${TOP_PGO_MS:-5} ms)" "$training" \
                    || { tail -5 "$training"; echo "run.sh: the profile run did not reach its limit (log $training)"; exit 1; }
                compgen -G "$build/$model/*.gcda" > /dev/null \
                    || { echo "run.sh: the profile run wrote no profile (log $training)"; exit 1; }
                rm -f "$build/$model"/*.o "$build/$model"/*.a "$build/$model"/*.gch "$binary"
                CXXFLAGS="-fprofile-use -fprofile-correction -Wno-missing-profile" \
                make -C "$build/$model" -f Vtb_top.mk -j "${JOBS:-8}" OPT_FAST=-O2 OPT_GLOBAL=-O2 OPT_SLOW=-O1 \
                    >> "$build/$model.log" 2>&1 \
                    || { tail -20 "$build/$model.log"; echo "run.sh: profiled C++ build failed"; exit 1; }
            fi
            # make leaves the binary alone when no generated file changed
            touch "$binary"
            echo "run.sh: Verilator model ($simulator) built in $(( $(date +%s) - start )) s"
        fi
        run=("$binary" "+dir=$root/$work" "${plusargs[@]}" "${extra[@]}")
        [[ ${COVERAGE:-0} == 1 ]] && run+=("+verilator+coverage+file+$root/$work/coverage.dat")
        ;;
    netlist)
        # The synthesized netlist (make synth) with the Yosys installation's
        # models of the logic cells and the project's models of the rest.
        # NO_INCLUDES leaves out the Yosys I/O and flip-flop wrappers, which
        # the netlist no longer uses and which ecp5_sim.sv partly defines too.
        netlist=${NETLIST:-build/synth/guiro_mrc.v}
        [[ -f $netlist ]] || { echo "run.sh: no netlist $netlist (make synth writes it)"; exit 1; }
        newer=$(find rtl -name '*.sv' -newer "$netlist" | head -1)
        [[ -z $newer ]] || { echo "run.sh: $netlist is older than $newer (make synth writes it)"; exit 1; }
        cells=$(yosys-config --datdir)/ecp5
        netlist_sources=(rtl/guiro_pkg.sv rtl/component_pkg.sv "$cells/common_sim.vh" "$cells/ccu2c_sim.vh"
                         tb/models/ecp5_sim.sv tb/models/ecp5_ram_sim.sv tb/models/ecp5_netlist_sim.sv
                         "${sources[@]: -4}"
                         "$build/netlist.v")
        binary=$build/verilator-netlist/Vtb_top
        exec 9> "$build/verilator-netlist.lock"
        flock 9
        if [[ ! -x $binary || -n $(stamp "$binary") || $netlist -nt $binary ]]; then
            echo "run.sh: building the Verilator model of the netlist"
            start=$(date +%s)
            sed 's/^\( *\)TRELLIS_IO #/\1TRELLIS_IO_SIM #/' "$netlist" > "$build/netlist.v"
            ! grep -q -E '^ *TRELLIS_IO\b' "$build/netlist.v" || { echo "run.sh: a pad of $netlist was not renamed"; exit 1; }
            # The C++ of 90,000 cells compiles in about half an hour at -O1. At -O0
            # it compiles faster but simulates about forty times slower.
            verilator --binary --timing -O2 -j "${JOBS:-8}" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                --MAKEFLAGS "OPT_FAST=${NETLIST_OPT:--O1} OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
                -Wno-SPECIFYIGN +define+NETLIST +define+NO_INCLUDES -I"$cells" -Itb/top --top-module tb_top \
                -Mdir "$build/verilator-netlist" "${netlist_sources[@]}" tb/top/tb_top.sv \
                > "$build/verilator-netlist.log" 2>&1 \
                || { tail -20 "$build/verilator-netlist.log"; echo "run.sh: Verilator build failed"; exit 1; }
            touch "$binary"
            echo "run.sh: netlist model built in $(( $(date +%s) - start )) s"
        fi
        # The log lists every block RAM collision, for a look at which reads meet a write
        run=("$binary" "+dir=$root/$work" +ram_collisions "${plusargs[@]}" "${extra[@]}")
        ;;
    icarus)
        # Icarus runs the four-state testbench, which needs no packet checker
        binary=$build/icarus/tb_xcheck.vvp
        exec 9> "$build/icarus.lock"
        flock 9
        if [[ ! -f $binary || -n $(stamp "$binary") ]]; then
            mkdir -p "$build/icarus"
            iverilog -g2012 -o "$binary" -s tb_xcheck "${sources[@]}" tb/top/tb_xcheck.sv > "$build/icarus.log" 2>&1 \
                || { tail -20 "$build/icarus.log"; echo "run.sh: Icarus build failed"; exit 1; }
        fi
        run=(vvp -n "$binary" "+dir=$root/$work" "${plusargs[@]}" "${extra[@]}")
        ;;
    *) echo "run.sh: unknown simulator $simulator"; exit 1 ;;
esac

flock -u 9

# TOP_BUILD_ONLY=1 stops here, for the planted bugs, which build each copy first
if [[ ${TOP_BUILD_ONLY:-0} == 1 ]]; then
    echo "run.sh: $name built"
    exit 0
fi

# TOP_STAMPS=1 puts the wall-clock seconds since the start in front of every
# line of the log, for the progress of long runs
start=$(date +%s)
status=0
if [[ -n ${TOP_STAMPS:-} ]]; then
    timeout "${TOP_TIMEOUT:-3600}" "${run[@]}" 2>&1 \
        | perl -ne 'BEGIN { $| = 1; $start = time } printf "%6d s: %s", time - $start, $_' > "$log" \
        || status=$?
else
    timeout "${TOP_TIMEOUT:-3600}" "${run[@]}" > "$log" 2>&1 || status=$?
fi
elapsed=$(( $(date +%s) - start ))
echo "run.sh: $name finished in $elapsed s with status $status (log $log)"
grep -E "tb_(top|xcheck): (PASS|FAIL)|sdram_model: ERROR|ft_bridge_model: ERROR" "$log" | head -5 || true

# Page figures and the simulation's own speed
grep -E "tb_top: .*(lines/s|after the last scanned line|MB/s)" "$log" | sed 's/^ *[0-9]* s: //' || true
lines=$(sed -n 's/^.*tb_top: \([0-9]*\) mask lines in all.*/\1/p' "$log")
if [[ -n $lines ]] && (( elapsed > 0 )); then
    echo "run.sh: $name: $lines mask lines in $elapsed s, $(awk -v l="$lines" -v s="$elapsed" 'BEGIN { printf "%.3f", l / s }') lines a wall second"
fi
if (( status != 0 )) || ! grep -q -E "tb_(top|xcheck): PASS" "$log"; then
    echo "run.sh: $name FAILED"
    exit 1
fi
echo "run.sh: $name passed"
