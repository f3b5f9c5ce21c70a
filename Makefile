# Build and test targets for the PRACH extraction prototype.

SHELL := /bin/bash
export TMPDIR ?= /tmp
PYTHON ?= python3
BUILD := build
STAGE := scripts/run_stage.sh
export PYTHONPATH := $(CURDIR)/model:$(PYTHONPATH)

# SOURCES
CORE_RTL   := $(sort $(wildcard rtl/core/*.v))
CORE_LIB   := $(sort $(wildcard rtl/core/lib/*.v))
FPGA_LIB   := $(sort $(wildcard rtl/fpga/lib/*.v))
COMMON_RTL := $(sort $(wildcard rtl/common/*.v))
UNIT_RTL   := $(sort $(wildcard rtl/link/*.v rtl/bridge/*.v rtl/host/*.v rtl/eth/*.v))
FPGA_RTL   := $(sort $(wildcard rtl/fpga/*.v))
TABLES     := $(sort $(wildcard rtl/core/tables/*))
TOP_RTL    := $(FPGA_LIB) $(COMMON_RTL) $(CORE_RTL) $(UNIT_RTL) $(FPGA_RTL)
TB_MODELS  := $(sort $(wildcard tb/models/*.v))
LPF        := constraints/prach_top.lpf

DEVICE := --85k --package CABGA554 --speed 7
SEED ?= 1
PLACER ?= static

.PHONY: test lint model-test units sim sim-full rates fourstate coverage synth pack pnr pnr-seeds ooc utilization model \
  mutants clean netlist netlist-smoke release sdram-memtest sdram-lines link-latency

# CI SET
# The lint checks run first. The model tests, the unit testbenches, the top-level set, the four-state
# run, synthesis with packing and the planted faults (each in a copy of the tree) write to folders of
# their own, so they run side by side, each with its output kept together.
test:
	$(MAKE) lint
	$(MAKE) -j6 -Otarget model-test units sim fourstate pack mutants

lint:
	$(PYTHON) scripts/lint_core.py
	$(PYTHON) scripts/check_pins.py
	$(PYTHON) scripts/pin_plan.py --check
	$(PYTHON) scripts/check_clocks.py
	$(PYTHON) scripts/check_interface.py
	bash scripts/lint_rtl.sh

model-test:
	$(PYTHON) -m pytest -q tests
	$(PYTHON) tests/plant_model_fault.py

units:
	bash tb/run_units.sh

sim:
	bash tb/run_tb.sh ci

# The full-size scenarios take more than the CI time-out of an hour beside the other release steps.
FULL_TIMEOUT := 14400
sim-full:
	TB_TIMEOUT=$(FULL_TIMEOUT) bash tb/run_tb.sh full

# back-to-back full-size occasions and their rates, judged even when a scenario fails (outside CI):
# one occasion per window every 10 ms, four of format 0 every 10 ms, eight of format 0 and two of
# format 1 every 20 ms, and eight of format 0 with a tick every 10 ms, every other one a busy drop
RATES := $(BUILD)/tb_rates
RATE_LOGS = $(foreach name,$(1),$(RATES)/scenarios/$(name)/rates.log)
rates:
	status=0; \
	TB_OUT=$(CURDIR)/$(RATES) TB_JOBS=7 TB_TIMEOUT=$(FULL_TIMEOUT) bash tb/run_tb.sh full rate_f0 rate_f1 rate_f3 \
	  rate_f0_fdm4 rate_f0_fdm8 rate_f1_fdm2 rate_f0_fdm8_busy || status=1; \
	$(PYTHON) tb/scripts/check_rates.py $(call RATE_LOGS,rate_f0 rate_f1 rate_f3) || status=1; \
	$(PYTHON) tb/scripts/check_rates.py --occasions 4 $(call RATE_LOGS,rate_f0_fdm4) || status=1; \
	$(PYTHON) tb/scripts/check_rates.py --occasions 8 --period-ms 20 $(call RATE_LOGS,rate_f0_fdm8) || status=1; \
	$(PYTHON) tb/scripts/check_rates.py --occasions 2 --period-ms 20 $(call RATE_LOGS,rate_f1_fdm2) || status=1; \
	$(PYTHON) tb/scripts/check_rates.py --occasions 8 --period-ms 20 --ticks-per-window 2 \
	  $(call RATE_LOGS,rate_f0_fdm8_busy) || status=1; \
	exit $$status

# every word of both SDRAMs written and read back once, in eight ranges side by side, timed as one
# (outside CI)
SDRAM_MEMTEST := $(BUILD)/tb_memtest
SDRAM_MEMTEST_PARTS := $(foreach part,0 1 2 3 4 5 6 7,sdram_memtest_full_$(part))
sdram-memtest:
	@start=$$(date +%s); status=0; \
	rm -f $(foreach part,$(SDRAM_MEMTEST_PARTS),$(SDRAM_MEMTEST)/scenarios/$(part)/result.txt); \
	TB_OUT=$(CURDIR)/$(SDRAM_MEMTEST) TB_JOBS=8 TB_TIMEOUT=$(FULL_TIMEOUT) bash tb/run_tb.sh full \
	  $(SDRAM_MEMTEST_PARTS) || status=1; \
	for part in $(SDRAM_MEMTEST_PARTS); do \
	  grep -q "^PASS $$part " $(SDRAM_MEMTEST)/scenarios/$$part/result.txt 2>/dev/null || \
	    { echo "FAIL sdram-memtest: $$part has not passed"; status=1; }; \
	done; \
	echo "sdram-memtest: $$(( $$(date +%s) - start )) s"; \
	exit $$status

# the memory tests of the line faults from A10 up, each 50 minutes to two hours (outside CI and the
# full set)
SDRAM_LINES := $(BUILD)/tb_lines
SDRAM_LINE_NAMES := $(foreach line,a10_low a10_high a10_a11 a11_low a11_high a11_a12 a12_low a12_high,sdram_memtest_$(line))
sdram-lines:
	@start=$$(date +%s); status=0; \
	TB_OUT=$(CURDIR)/$(SDRAM_LINES) TB_JOBS=8 TB_TIMEOUT=$(FULL_TIMEOUT) bash tb/run_tb.sh full \
	  $(SDRAM_LINE_NAMES) || status=1; \
	echo "sdram-lines: $$(( $$(date +%s) - start )) s"; \
	exit $$status

# twenty relocks, seventeen after a lost clock (nine of them with training) and three after a press of
# the button, with the latency judged in every lock (outside CI and the full set: three to seven hours
# of simulation)
LINK_LATENCY := $(BUILD)/tb_latency
link-latency:
	@start=$$(date +%s); status=0; \
	TB_OUT=$(CURDIR)/$(LINK_LATENCY) TB_JOBS=1 TB_TIMEOUT=28800 bash tb/run_tb.sh full link_latency || status=1; \
	echo "link-latency: $$(( $$(date +%s) - start )) s"; \
	exit $$status

fourstate:
	bash tb/run_fourstate.sh

# line coverage of the CI and full sets together (outside CI)
coverage:
	rm -rf $(BUILD)/tb_cov/scenarios
	-COVERAGE=1 TB_OUT=$(CURDIR)/$(BUILD)/tb_cov TB_JOBS=8 bash tb/run_tb.sh ci
	-COVERAGE=1 TB_OUT=$(CURDIR)/$(BUILD)/tb_cov TB_JOBS=8 TB_TIMEOUT=$(FULL_TIMEOUT) bash tb/run_tb.sh full
	$(PYTHON) scripts/coverage_report.py $(BUILD)/tb_cov/scenarios/*/coverage.dat \
	  --uncovered $(BUILD)/tb_cov/uncovered.txt

# SYNTHESIS AND PACKING
synth:
	mkdir -p $(BUILD)/synth
	$(STAGE) synth "$(TOP_RTL) $(TABLES) rtl/host/test_rom.hex flow/synth.tcl flow/narrow_rom.ys flow/narrow_ebr.txt \
	  flow/wide_ebr.txt" \
	  "$(BUILD)/synth/prach_top.json" yosys -q -l $(BUILD)/synth/synth.log -c flow/synth.tcl
	$(PYTHON) scripts/check_crossings.py --netlist $(BUILD)/synth/prach_top.json
	$(PYTHON) scripts/check_ebr_modes.py --self-test-rom u_host.u_regs.u_test_mem.rom.0.0 \
	  $(BUILD)/synth/prach_top.json

pack: synth
	$(STAGE) pack "$(BUILD)/synth/prach_top.json $(LPF) flow/pack.sh scripts/check_io_cells.py" \
	  "$(BUILD)/pack/report.json $(BUILD)/pack/packed.json" \
	  bash flow/pack.sh

# NETLIST SMOKE TEST (outside CI)
netlist: synth
	mkdir -p $(BUILD)/netlist
	yosys -q -l $(BUILD)/netlist/write.log flow/netlist.ys

netlist-smoke: netlist
	bash tb/run_netlist.sh

# PLACE AND ROUTE (outside CI)
# PLACE_TIMEOUT (seconds, default in flow/pnr.sh) stops a placer that has not converged, and
# FALLBACK_PLACER (heap unless set empty) places a stalled seed again
pnr: synth
	SEED=$(SEED) PLACER=$(PLACER) OUT=$(BUILD)/pnr/seed$(SEED) NETLIST=$(BUILD)/synth/prach_top.json \
	  bash flow/pnr.sh

# the committed seed and three others side by side, judged together
pnr-seeds: synth
	rm -f $(BUILD)/pnr/seed[1-4]/status
	for seed in 1 2 3 4; do \
	  ( SEED=$$seed PLACER=$(PLACER) OUT=$(BUILD)/pnr/seed$$seed NETLIST=$(BUILD)/synth/prach_top.json \
	      bash flow/pnr.sh > $(BUILD)/pnr_seed$$seed.log 2>&1; \
	    echo $$? > $(BUILD)/pnr/seed$$seed/status ) & \
	done; wait
	for seed in 1 2 3 4; do echo "seed $$seed"; cat $(BUILD)/pnr/seed$$seed/summary.txt; done
	$(PYTHON) scripts/judge_seeds.py $(BUILD)/pnr --committed $(SEED)

ooc:
	bash flow/ooc.sh

utilization:
	mkdir -p $(BUILD)/synth_hier
	yosys -q -l $(BUILD)/synth_hier/synth.log -c flow/synth_units.tcl
	$(PYTHON) scripts/unit_utilization.py $(BUILD)/synth_hier/units.txt

# RELEASE RUN (outside CI): every step above from a clean checkout of COMMIT
COMMIT ?= HEAD
release:
	bash scripts/release.sh $(COMMIT)

# FORMAL PROTOCOL MODELS (outside CI)
model:
	$(MAKE) -C murphi

mutants:
	$(PYTHON) scripts/mutants.py run

clean:
	rm -rf $(BUILD)/*
