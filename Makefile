# ============================================================================
# Makefile : build, test and implementation targets
# ============================================================================

SHELL       := /bin/bash
BUILD       := build
RTL_FILES   := rtl/files.f
RTL_SOURCES  = $(shell cat $(RTL_FILES) 2>/dev/null)

.PHONY: all ci lint constraints judge-test model-lib model-test sim synth pack ooc pnr unit \
        bitstream model faults faults-top full icarus coverage judge netlist-smoke sim-full clean FORCE

all: ci

# ============================================================================
# CI set
# ============================================================================

ci: lint constraints judge-test model-test sim synth pack faults

lint:
	scripts/lint.sh

constraints:
	python3 scripts/gen_lpf.py --check
	python3 scripts/gen_hash.py --check
	scripts/test_check_constraints.sh

judge-test:
	scripts/test_judge_results.sh

model-lib:
	$(MAKE) -C model

model-test: model-lib
	$(MAKE) -C tests/model

sim: model-lib
	scripts/run_sim_ci.sh

faults:
	scripts/plant_faults.py run

# ============================================================================
# Synthesis and packing, redone when the inputs' content changes
# ============================================================================

$(BUILD)/synth/inputs.sha: FORCE
	@mkdir -p $(@D)
	@cat $(RTL_FILES) $(RTL_SOURCES) flow/synth.sh constraints/clocks.csv | sha256sum > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(BUILD)/synth/bng_top.json: $(BUILD)/synth/inputs.sha
	flow/synth.sh

synth: $(BUILD)/synth/bng_top.json

pack: $(BUILD)/synth/bng_top.json
	flow/pack.sh

# ============================================================================
# Outside CI
# ============================================================================

model:
	formal/murphi/run.sh

unit:
	scripts/run_port_smoke.sh
	scripts/run_table_clear.sh
	scripts/run_ds_queue.sh
	scripts/run_link_refuse.sh
	scripts/run_counter_rate.sh

ooc:
	scripts/ooc_table.sh
	scripts/ooc_link.sh
	scripts/ooc_port.sh
	scripts/ooc_core.sh

$(BUILD)/pnr/inputs.sha: $(BUILD)/synth/bng_top.json FORCE
	@mkdir -p $(@D)
	@cat $(BUILD)/synth/bng_top.json constraints/bng_top.lpf flow/pnr.sh | sha256sum > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(BUILD)/pnr/done: $(BUILD)/pnr/inputs.sha
	flow/pnr.sh
	touch $@

pnr: $(BUILD)/pnr/done

bitstream: pnr
	flow/bitstream.sh

# Whole testbench list of the release, its output folder and the known misses
RELEASE_LIST  := all
RELEASE_BENCH := $(BUILD)/tb
KNOWN_MISSES  := tests/known_misses.txt

sim-full: model-lib
	rm -f $(BUILD)/full/results.txt
	scripts/run_tb.sh --out $(BUILD)/full full || true
	python3 scripts/judge_results.py --known-misses $(KNOWN_MISSES) --run full $(BUILD)/full/results.txt

icarus:
	scripts/run_icarus_smoke.sh

# One whole testbench build per row, about 20 minutes each, so outside CI
faults-top:
	scripts/plant_faults.py run --set top --jobs 2

# Failing runs still leave coverage data, so the status of the runs is left
# to the judge target, which reads the same results.
coverage: model-lib
	rm -f $(RELEASE_BENCH)/results.txt
	scripts/run_tb.sh --out $(RELEASE_BENCH) --coverage --timeout 14400 $(RELEASE_LIST) || true
	python3 scripts/check_coverage.py --bench $(RELEASE_BENCH)

judge:
	python3 scripts/judge_results.py --known-misses $(KNOWN_MISSES) \
	  --run "$(RELEASE_LIST)" $(RELEASE_BENCH)/results.txt

netlist-smoke: synth
	scripts/run_netlist_smoke.sh

# Every step runs and records its verdict, so one failure hides no other.
# The bitstream is packed by its script alone, because a failed pnr target
# would otherwise be run again.
full:
	@rm -rf $(BUILD)/release
	@for step in lint constraints model-test unit sim sim-full coverage judge icarus \
	    faults-top netlist-smoke pnr; do \
	  scripts/release_summary.sh --step $$step $(MAKE) --no-print-directory $$step; \
	done
	@scripts/release_summary.sh --step bitstream flow/bitstream.sh
	@scripts/release_summary.sh --step checks scripts/test_release_checks.sh
	@scripts/release_summary.sh --step crossings python3 scripts/crossing_report.py \
	  --report $(BUILD)/pnr/seed1/report.json --interface sram_dq=sram_clk_int \
	  --out $(BUILD)/crossing/report.txt
	@scripts/release_summary.sh --step hold python3 scripts/check_hold.py \
	  --seed $(BUILD)/pnr/seed1 --seed $(BUILD)/pnr/seed2 --seed $(BUILD)/pnr/seed3 \
	  --seed $(BUILD)/pnr/seed4 --out $(BUILD)/release/hold.txt
	scripts/release_summary.sh

clean:
	rm -rf $(BUILD)/*
