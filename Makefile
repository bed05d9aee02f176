# guiro-mrc build and test targets
PYTHON ?= python3
BUILD  := build
JOBS   ?= 8
MUTANT_JOBS ?= 2

.PHONY: test model-build model-test pages-test pins-test docs-check pnr-check flash-test coverage-test \
        framing-test unit unit-pixel unit-engine unit-band unit-rx synth pack synth-golden pack-golden top-test \
        top-long full-length mutants model quality pnr pnr-golden flash coverage netlist-smoke release release-test clean \
        units units-test ram-model-test

# CI checks, in the order of the README
test:
	bash tools/ci_all.sh

# Bit-exact model
model-build:
	cmake -S model -B $(BUILD)/model -DCMAKE_BUILD_TYPE=Release >/dev/null
	cmake --build $(BUILD)/model -j $(JOBS)

model-test: model-build
	cd $(BUILD)/model && ctest --output-on-failure -j $(JOBS)

# Page generator and scorer
pages-test:
	$(PYTHON) tests/pages_test.py

# Pin plan and constraints
pins-test:
	bash tests/pinplan_test.sh

# Documents parse without warnings, and the crossing table reads
docs-check:
	$(PYTHON) tools/check_docs.py doc/*.rst
	! $(PYTHON) tools/check_docs.py tests/cases/docs/malformed.rst >/dev/null
	$(PYTHON) tests/pnr_crossings_test.py
	$(PYTHON) tests/pad_enables_test.py

# Flash image builder and checker, on a tiny design and on bad images
flash-test:
	$(PYTHON) tests/flash_image_test.py

# Hold and crossing checks on small routed designs with known outcomes
pnr-check:
	bash tests/pnr_small_test.sh $(BUILD)/pnr-small

# The coverage report passes a full file and fails on a low, unreadable or unknown one
coverage-test:
	$(PYTHON) tools/coverage.py report tests/cases/coverage/full.info > /dev/null
	! $(PYTHON) tools/coverage.py report tests/cases/coverage/low.info > /dev/null
	! $(PYTHON) tools/coverage.py report tests/cases/coverage/unparsed.info > /dev/null 2>&1
	! $(PYTHON) tools/coverage.py report tests/cases/coverage/unknown.info > /dev/null 2>&1

# Host framing rule against the link's guarantees
framing-test:
	$(PYTHON) tests/framing_test.py

# Block RAM model's collisions under both simulators, and two copies that miss them
ram-model-test:
	bash tests/ram_model_test.sh $(BUILD)/ram-model

# Unit testbenches against the model
unit: unit-pixel unit-engine unit-band unit-rx

unit-pixel: model-build
	$(PYTHON) tb/unit/pixel/run.py --lint --work $(BUILD)/unit/pixel

unit-engine: model-build
	$(PYTHON) tb/unit/component_engine/run.py --and-faults

unit-band: model-build
	$(PYTHON) tb/unit/band/run.py --lint --loop-window 2 --work $(BUILD)/unit/band
	$(PYTHON) tb/unit/band/run.py --faults --work $(BUILD)/unit/band

unit-rx:
	bash tb/unit/rx/run.sh

# Top-level testbench through the pins, with its listed misses, longest
# test first; the list runner refuses a bad duration list or an unknown test,
# and run.sh a bad thread count.
# The Verilator tests run on the build without zero-delay scheduling, and
# TOP_ZERO_DELAY=1 runs them on the standard build.
TOP_ZERO_DELAY ?= 0
top-test: model-build
	TOP_DURATIONS=tests/cases/top/durations_malformed.txt bash tb/top/ci.sh | grep -q "durations_malformed.txt: cannot read"
	bash tb/top/ci.sh tests/cases/top/unknown_test.txt | grep -q "no test no_such_test in"
	TOP_THREADS=1 bash tb/top/run.sh speed | grep -q "cannot read TOP_THREADS=1"
	TOP_ZERO_DELAY=$(TOP_ZERO_DELAY) bash tb/top/ci.sh

# Whole design through synthesis and packing
synth:
	mkdir -p $(BUILD)/synth
	SYNTH_OUT=$(BUILD)/synth/guiro_mrc yosys -q -l $(BUILD)/synth/yosys.log -c flow/synth.tcl
	grep -E "LUT4|CCU2C|DP16KD|MULT18|TRELLIS_FF|EHXPLLL" $(BUILD)/synth/guiro_mrc.stat
	$(PYTHON) tools/side_check.py $(BUILD)/synth/guiro_mrc.json
	! $(PYTHON) tools/side_check.py tests/cases/synth/crossed.json > /dev/null
	! $(PYTHON) tools/side_check.py tests/cases/synth/crossed_hierarchy.json > /dev/null
	$(PYTHON) tools/divided_clock_check.py $(BUILD)/synth/guiro_mrc.json
	$(PYTHON) tools/divided_clock_check.py tests/cases/synth/gearbox_good.json > /dev/null
	$(PYTHON) tools/divided_clock_check.py tests/cases/synth/gearbox_eclk.json | grep -q "FAIL .* takes the word on CLK"
	$(PYTHON) tools/divided_clock_check.py tests/cases/synth/gearbox_divider.json | grep -q "FAIL .* divides another clock"
	$(PYTHON) tools/divided_clock_check.py tests/cases/synth/gearbox_fabric_eclk.json | grep -q "FAIL .* edge clock also reaches"
	mkdir -p $(BUILD)/synth/cases
	for name in sync_good sync_first_logic sync_gray_first sync_reset_shared; do \
	  yosys -q -p "read_verilog tests/cases/synth/$$name.v; synth_ecp5 -top $$name -json $(BUILD)/synth/cases/$$name.json" || exit 1; \
	done
	$(PYTHON) tools/sync_check.py $(BUILD)/synth/cases/sync_good.json > /dev/null
	! $(PYTHON) tools/sync_check.py $(BUILD)/synth/cases/sync_first_logic.json > /dev/null
	$(PYTHON) tools/sync_check.py $(BUILD)/synth/cases/sync_first_logic.json | grep -q "FAIL level (write_clk) into read_clk as level_sync\[0\].* drives 2: .*LUT4"
	$(PYTHON) tools/sync_check.py $(BUILD)/synth/cases/sync_gray_first.json | grep -q "FAIL gray\[3\] (write_clk) into read_clk"
	$(PYTHON) tools/sync_check.py $(BUILD)/synth/cases/sync_reset_shared.json | grep -q "FAIL reset release (pin or PLL lock) into clk as reset_sync\[0\]"
	$(PYTHON) tools/sync_check.py tests/cases/synth/gearbox_good.json | grep -q "ERROR .* no synchronizer"
	$(PYTHON) tools/sync_check.py $(BUILD)/synth/guiro_mrc.json

pack:
	bash flow/pack.sh $(BUILD)/synth/guiro_mrc.json

# Golden build: side pipelines left out
synth-golden:
	mkdir -p $(BUILD)/synth-golden
	GOLDEN=1 SYNTH_OUT=$(BUILD)/synth-golden/guiro_mrc yosys -q -l $(BUILD)/synth-golden/yosys.log -c flow/synth.tcl
	grep -E "LUT4|CCU2C|DP16KD|MULT18|TRELLIS_FF|EHXPLLL" $(BUILD)/synth-golden/guiro_mrc.stat

pack-golden:
	GOLDEN=1 bash flow/pack.sh $(BUILD)/synth-golden/guiro_mrc.json

# Each unit alone against the baseline table; the check fails on a grown or unreadable count
units:
	bash flow/unit_table.sh $(BUILD)/units

units-test:
	! $(PYTHON) tools/unit_table.py --baseline tests/cases/units/baseline.csv tests/cases/units/grown.stat > /dev/null
	! $(PYTHON) tools/unit_table.py tests/cases/units/empty.stat > /dev/null 2>&1
	$(PYTHON) tools/unit_table.py --baseline tests/cases/units/baseline.csv --misses tests/cases/units/misses.txt tests/cases/units/grown.stat > /dev/null
	! $(PYTHON) tools/unit_table.py --baseline tests/cases/units/baseline.csv --misses tests/cases/units/misses.txt tests/cases/units/within/grown.stat > /dev/null

# Planted bugs must each be caught
mutants: model-build
	$(PYTHON) tools/mutants.py run --work $(BUILD)/mutants --jobs $(MUTANT_JOBS)

# Outside CI: full-height top-level pages, protocol models, quality run, place
# and route. The long list runs on the build without zero-delay scheduling,
# compiled with gcc's profile of its first test's first 5 ms, as full-length does.
top-long: model-build
	TOP_ZERO_DELAY=$(TOP_ZERO_DELAY) TOP_PGO=1 TOP_TIMEOUT=10800 bash tb/top/ci.sh tests/cases/top/long.txt

# Two full letter pages a side at the rated line rate, with the wall-clock
# time on every log line, in a simulator of its own that is built without
# the standard's zero delay scheduling and with gcc's profile of its first
# 5 ms (runs/full-length)
full-length: model-build
	TOP_BUILD=$(BUILD)/full TOP_ZERO_DELAY=0 TOP_PGO=1 TOP_STAMPS=1 TOP_TIMEOUT=172800 bash tb/top/ci.sh tests/cases/top/full.txt

model:
	bash formal/murphi/run.sh $(BUILD)/murphi

# Line coverage of rtl/ over the CI list of top-level tests, in build/coverage
coverage: model-build
	$(PYTHON) tools/coverage.py run

# The synthesized netlist on one short page a side, against the model
netlist-smoke: model-build
	test -f $(BUILD)/synth/guiro_mrc.v || $(MAKE) synth
	bash tb/top/run.sh netlist_smoke
	bash tb/top/run.sh netlist_smoke +ram_collision_ones

quality: model-build
	$(PYTHON) tools/quality.py --set tests/cases/pages/heldout4.txt --build $(BUILD)/quality

# One netlist for both speed grades; SPEED=8 routes it for the faster part
SPEED ?= 7

pnr: synth
	bash flow/pnr.sh $(BUILD)/synth/guiro_mrc.json $(BUILD)/pnr$(SPEED) $(SPEED)

pnr-golden: synth-golden
	GOLDEN=1 bash flow/pnr.sh $(BUILD)/synth-golden/guiro_mrc.json $(BUILD)/pnr-golden$(SPEED) $(SPEED)

# Flash image from the committed seed of each build
flash:
	bash flow/flash_image.sh $(BUILD)/pnr$(SPEED)/seed1/guiro_mrc.config \
	    $(BUILD)/pnr-golden$(SPEED)/seed1/guiro_mrc.config $(BUILD)/flash$(SPEED)

# Every release item from this checkout, side by side (tools/release.sh)
release:
	bash tools/release.sh

# The release summary fails on a failed, missing or unreadable item
release-test:
	RELEASE_OUT=tests/cases/release/passed bash tools/release.sh --summary > /dev/null
	! RELEASE_OUT=tests/cases/release/failed bash tools/release.sh --summary > /dev/null
	! RELEASE_OUT=tests/cases/release/unreadable bash tools/release.sh --summary > /dev/null

clean:
	rm -rf $(BUILD)/*
