# BENCH SETTINGS
BENCH_RUNS ?= workload random edges margin backpressure core_reset reg_reset regs xstate conflict
BENCH_LONG_RUNS ?= long
BENCH_DIR ?= build/bench
BENCH_PERIOD_NS ?= 0.8333
BENCH_JOBS ?= 4

BENCH_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_MACROS := $(wildcard tb/macros/*.sv)
BENCH_TOP := tb/tb_beam_decoder.sv
BENCH_SOURCES := $(BENCH_RTL) $(BENCH_MACROS) $(BENCH_TOP)

# KIT CELL MODEL
# The RTL's clock gate is the LVT cell, whose Verilog the kit lacks. A renamed copy of the
# RVT model is made under the build folder, never in the repository.
KIT_SEQ_MODEL := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_CELLS := $(BENCH_DIR)/cells/icg_lvt.v

$(BENCH_CELLS): $(KIT_SEQ_MODEL)
	mkdir -p $(dir $@)
	echo '`timescale 1ns/10ps' > $@
	awk '/^primitive altos_latch \(/{copy=1} copy{print} copy && /^endprimitive/{exit}' $< >> $@
	awk '/^module ICGx2_ASAP7_75t_R /,/^endmodule/' $< | sed 's/ICGx2_ASAP7_75t_R/ICGx2_ASAP7_75t_L/' >> $@

# VERILATOR, TWO STATES
BENCH_BINARY := $(BENCH_DIR)/verilator/tb_beam_decoder

$(BENCH_BINARY): $(BENCH_SOURCES) $(BENCH_CELLS)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  --timescale 1ns/1ps --top-module tb_beam_decoder -Itb -j $(BENCH_JOBS) \
	  -Mdir $(BENCH_DIR)/verilator -o tb_beam_decoder \
	  $(BENCH_RTL) $(BENCH_MACROS) $(BENCH_CELLS) $(BENCH_TOP) > $(BENCH_DIR)/verilator.log 2>&1 \
	  || (tail -40 $(BENCH_DIR)/verilator.log; exit 1)

.PHONY: bench-build bench bench-long bench-4state bench-xstate model-check cases FORCE

FORCE:

bench-build: $(BENCH_BINARY)

# A run passes when the last line it prints, ahead of the simulator's own report lines, is BENCH PASS.
BENCH_VERDICT = grep -v '^- ' $(1) | grep -v '^poppy: ' | tail -1

define bench_verdict
	@$(call BENCH_VERDICT,$(1)) | grep -qx 'BENCH PASS' || (echo "$(2): `$(call BENCH_VERDICT,$(1))`"; exit 1)
endef

$(BENCH_DIR)/run_%.log: $(BENCH_BINARY) tests/cases/%.hex FORCE
	$(BENCH_BINARY) +test=$* +period_ns=$(BENCH_PERIOD_NS) > $@ 2>&1 || true
	@echo "$* `$(call BENCH_VERDICT,$@)` (`grep -o 'walltime [0-9.]* s' $@`)"

bench: $(foreach run,$(BENCH_RUNS),$(BENCH_DIR)/run_$(run).log)
	@for run in $(BENCH_RUNS); do $(call BENCH_VERDICT,$(BENCH_DIR)/run_$$run.log) | grep -qx 'BENCH PASS' \
	  || { echo "$$run failed"; status=1; }; done; exit $${status:-0}

bench-long: $(foreach run,$(BENCH_LONG_RUNS),$(BENCH_DIR)/run_$(run).log)
	@for run in $(BENCH_LONG_RUNS); do $(call BENCH_VERDICT,$(BENCH_DIR)/run_$$run.log) | grep -qx 'BENCH PASS' \
	  || { echo "$$run failed"; status=1; }; done; exit $${status:-0}

# POPPY, FOUR STATES
POPPY_FLAGS := --top tb_beam_decoder -Itb --timescale 1ns/1ps --threads 1 --build-threads $(BENCH_JOBS) \
  --cache $(BENCH_DIR)/poppy/cache

$(BENCH_DIR)/poppy/files.f: $(BENCH_SOURCES) $(BENCH_CELLS)
	mkdir -p $(dir $@)
	printf '%s\n' $(BENCH_RTL) $(BENCH_MACROS) $(BENCH_CELLS) $(BENCH_TOP) > $@

$(BENCH_DIR)/poppy/run_%.log: $(BENCH_DIR)/poppy/files.f tests/cases/%.hex FORCE
	poppy sim -f $< $(POPPY_FLAGS) +test=$* +period_ns=$(BENCH_PERIOD_NS) > $@ 2>&1 || true
	@echo "$* four-state: `$(call BENCH_VERDICT,$@)`"

bench-4state: $(foreach run,$(BENCH_RUNS),$(BENCH_DIR)/poppy/run_$(run).log)
	@for run in $(BENCH_RUNS); do $(call BENCH_VERDICT,$(BENCH_DIR)/poppy/run_$$run.log) | grep -qx 'BENCH PASS' \
	  || { echo "$$run failed in four states"; status=1; }; done; exit $${status:-0}

# No control output may be unknown after reset; this holds only where X exists.
bench-xstate: $(BENCH_DIR)/poppy/run_xstate.log
	$(call bench_verdict,$<,xstate four-state)

# MODEL AND CASES
model-check:
	python3 model/beam_model.py --self-test

cases:
	python3 model/gen_cases.py
