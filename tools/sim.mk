# BENCH SETTINGS
# DESIGN_JSON names the sources, the bench, its runs and its cases. A patched
# copy of another release has its own, such as build/r11/src/design.json, and
# then takes a BENCH_DIR of its own too.
DESIGN_JSON ?= design.json
BENCH_DIR ?= build/bench
BENCH_LONG_RUNS ?= long
BENCH_PERIOD_NS ?= 0.8333
BENCH_JOBS ?= 4

design_field = $(shell python3 -c 'import json; design = json.load(open("$(DESIGN_JSON)")); print($(1))')

BENCH_RUNS ?= $(call design_field," ".join(run.partition("=")[2] for run in design["bench"]["plusargs"]))
BENCH_RTL := $(call design_field," ".join(design["files"]))
BENCH_TOP := $(call design_field," ".join(design["bench"]["files"]))
BENCH_CASES := $(call design_field,design["bench"]["data"][0])
BENCH_MODEL := $(call design_field,design["model"])
BENCH_INCLUDE := $(patsubst %/,%,$(dir $(BENCH_TOP)))
BENCH_MACROS := $(wildcard $(BENCH_INCLUDE)/macros/*.sv)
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
	  --timescale 1ns/1ps --top-module tb_beam_decoder -I$(BENCH_INCLUDE) -j $(BENCH_JOBS) \
	  -Mdir $(BENCH_DIR)/verilator -o tb_beam_decoder \
	  $(BENCH_RTL) $(BENCH_MACROS) $(BENCH_CELLS) $(BENCH_TOP) > $(BENCH_DIR)/verilator.log 2>&1 \
	  || (tail -40 $(BENCH_DIR)/verilator.log; exit 1)

.PHONY: bench-build bench bench-long bench-4state bench-xstate bench-netlist r11-bench-netlist model-check cases \
  cases-current unit FORCE

FORCE:

bench-build: $(BENCH_BINARY)

# A run passes when the last line it prints, ahead of the simulator's own report lines, is BENCH PASS.
BENCH_VERDICT = grep -v '^- ' $(1) | grep -v '^poppy: ' | tail -1

define bench_verdict
	@$(call BENCH_VERDICT,$(1)) | grep -qx 'BENCH PASS' || (echo "$(2): `$(call BENCH_VERDICT,$(1))`"; exit 1)
endef

$(BENCH_DIR)/run_%.log: $(BENCH_BINARY) $(BENCH_CASES)/%.hex FORCE
	$(BENCH_BINARY) +test=$* +period_ns=$(BENCH_PERIOD_NS) > $@ 2>&1 || true
	@echo "$* `$(call BENCH_VERDICT,$@)` (`grep -o 'walltime [0-9.]* s' $@`)"

bench: $(foreach run,$(BENCH_RUNS),$(BENCH_DIR)/run_$(run).log)
	@for run in $(BENCH_RUNS); do $(call BENCH_VERDICT,$(BENCH_DIR)/run_$$run.log) | grep -qx 'BENCH PASS' \
	  || { echo "$$run failed"; status=1; }; done; exit $${status:-0}

bench-long: $(foreach run,$(BENCH_LONG_RUNS),$(BENCH_DIR)/run_$(run).log)
	@for run in $(BENCH_LONG_RUNS); do $(call BENCH_VERDICT,$(BENCH_DIR)/run_$$run.log) | grep -qx 'BENCH PASS' \
	  || { echo "$$run failed"; status=1; }; done; exit $${status:-0}

# POPPY, FOUR STATES
POPPY_FLAGS := --top tb_beam_decoder -I$(BENCH_INCLUDE) --timescale 1ns/1ps --threads 1 --build-threads $(BENCH_JOBS) \
  --cache $(BENCH_DIR)/poppy/cache

$(BENCH_DIR)/poppy/files.f: $(BENCH_SOURCES) $(BENCH_CELLS)
	mkdir -p $(dir $@)
	printf '%s\n' $(BENCH_RTL) $(BENCH_MACROS) $(BENCH_CELLS) $(BENCH_TOP) > $@

$(BENCH_DIR)/poppy/run_%.log: $(BENCH_DIR)/poppy/files.f $(BENCH_CASES)/%.hex FORCE
	poppy sim -f $< $(POPPY_FLAGS) +test=$* +period_ns=$(BENCH_PERIOD_NS) > $@ 2>&1 || true
	@echo "$* four-state: `$(call BENCH_VERDICT,$@)`"

bench-4state: $(foreach run,$(BENCH_RUNS),$(BENCH_DIR)/poppy/run_$(run).log)
	@for run in $(BENCH_RUNS); do $(call BENCH_VERDICT,$(BENCH_DIR)/poppy/run_$$run.log) | grep -qx 'BENCH PASS' \
	  || { echo "$$run failed in four states"; status=1; }; done; exit $${status:-0}

# No control output may be unknown after reset; this holds only where X exists.
bench-xstate: $(BENCH_DIR)/poppy/run_xstate.log
	$(call bench_verdict,$<,xstate four-state)

# BENCH ON A NETLIST
# One run of the bench on a layout's netlist, in four states from unknown flops,
# with the kit's cell models and the bench's macro models. Taps and fill have
# no logic and become empty modules.
NETLIST ?= build/flow/final/beam_decoder.v
NETLIST_RUN ?= workload
NETLIST_DIR := $(BENCH_DIR)/netlist
NETLIST_MODELS := $(NETLIST_DIR)/models
NETLIST_LOG = $(NETLIST_DIR)/run_$(NETLIST_RUN)_$(subst /,_,$(basename $(NETLIST))).log
BENCH_PACKAGE := $(filter %/beam_pkg.sv,$(BENCH_RTL))

$(NETLIST_MODELS)/cells.v $(NETLIST_MODELS)/clock_gates.v &: tests/scan/cell_models.py
	python3 tests/scan/cell_models.py $(NETLIST_MODELS)

bench-netlist: $(NETLIST_MODELS)/cells.v $(NETLIST) $(BENCH_CASES)/$(NETLIST_RUN).hex
	@mkdir -p $(NETLIST_DIR)
	sed -n 's/^ *\(\(TAPCELL\|FILLER\|DECAP\)[A-Za-z0-9_]*\) .*/\1/p' $(NETLIST) | sort -u \
	  | sed 's/.*/module &; endmodule/' > $(NETLIST_DIR)/physical.v
	@start=$$(date +%s); \
	poppy sim $(NETLIST_MODELS)/cells.v $(NETLIST_MODELS)/clock_gates.v $(NETLIST_DIR)/physical.v $(NETLIST) \
	  $(BENCH_MACROS) $(BENCH_PACKAGE) $(BENCH_TOP) --top tb_beam_decoder -I$(BENCH_INCLUDE) --timescale 1ns/1ps \
	  -nospecify --threads 1 --build-threads $(BENCH_JOBS) --cache $(NETLIST_DIR)/cache \
	  +test=$(NETLIST_RUN) +period_ns=$(BENCH_PERIOD_NS) > $(NETLIST_LOG) 2>&1; \
	verdict=`$(call BENCH_VERDICT,$(NETLIST_LOG))`; \
	echo "$(NETLIST_RUN) on $(NETLIST): $$verdict in $$(($$(date +%s) - start)) s"
	$(call bench_verdict,$(NETLIST_LOG),$(NETLIST_RUN) on $(NETLIST))

# Release 1.1's new run on a netlist. On release 1.0's final netlist it must
# fail, and on the ECO netlist of release 1.1 it must pass.
r11-bench-netlist: r11-src
	$(MAKE) bench-netlist DESIGN_JSON=build/r11/src/design.json BENCH_DIR=build/r11/bench NETLIST=$(NETLIST) \
	  NETLIST_RUN=drop_flags

# MODEL AND CASES
model-check:
	python3 $(BENCH_MODEL) --self-test

cases:
	python3 $(dir $(BENCH_MODEL))gen_cases.py

# The case files must equal those that the model generates now.
cases-current:
	rm -rf $(BENCH_DIR)/cases
	python3 $(dir $(BENCH_MODEL))gen_cases.py --out $(abspath $(BENCH_DIR))/cases > /dev/null
	diff -r $(BENCH_CASES) $(BENCH_DIR)/cases

# UNIT BENCHES
# Those of the sources beside DESIGN_JSON, so build/r11/src/design.json runs the
# patched unit benches on the patched RTL.
unit:
	bash $(dir $(DESIGN_JSON))tests/unit/run_all.sh
