TOP := beam_decoder
THREADS := 4
FLOW := build/flow

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC := constraints/beam_decoder.sdc
SDC_SHIFT := constraints/beam_decoder_shift.sdc

SIGNOFF_CONFIG := signoff/beam_decoder.toml

.DEFAULT_GOAL := place

include tools/flow.mk
include tools/sim.mk

SHELL := /bin/bash

.PHONY: synth floorplan place early check picture signoff ci

# STAGE RUNS
# A stage runs again only when the contents of its inputs or its command differ
# from its last run, whose hash is kept beside the output. Newer dates alone only
# bring the output's date forward.
define run_stage
	@mkdir -p $(@D)
	@hash=$$({ sha256sum $^; echo '$(strip $(1))'; } | sha256sum | cut -d' ' -f1); \
	if [ -f $@ ] && [ "$$hash" = "$$(cat $(@D)/inputs.sha256 2>/dev/null)" ]; then \
	  echo "$(@D): inputs unchanged"; \
	  touch $@; \
	else \
	  rm -f $(@D)/inputs.sha256; \
	  echo "$(@D): running"; \
	  start=$$SECONDS; \
	  ( $(1) ) > $(@D)/log 2>&1 || { tail -30 $(@D)/log; exit 1; }; \
	  echo "$$((SECONDS - start)) s" > $(@D)/seconds; \
	  echo "$$hash" > $(@D)/inputs.sha256; \
	  echo "$(@D): done in `cat $(@D)/seconds`"; \
	fi
endef

# SYNTHESIS
synth: $(FLOW)/synth/$(TOP).v

$(FLOW)/synth/$(TOP).v: $(RTL) $(SDC) tools/synth.tcl
	$(call run_stage, FLOW_OUT=$(@D) FLOW_TOP=$(TOP) FLOW_RTL="$(RTL)" FLOW_SDC=$(SDC) \
	  THREADS=$(THREADS) $(RUN_SYNTHESIS))

# FLOORPLAN, POWER GRID AND SCAN FLOPS
LAYOUT_SETUP := flow/setup.tcl
FLOORPLAN_SCRIPTS := flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl flow/scan.tcl

floorplan: $(FLOW)/floorplan/scan.odb

$(FLOW)/floorplan/scan.odb: $(FLOW)/synth/$(TOP).v $(SDC) $(LAYOUT_SETUP) $(FLOORPLAN_SCRIPTS)
	$(call run_stage, FLOW_OUT=$(@D) FLOW_NETLIST=$< FLOW_SDC=$(SDC) THREADS=$(THREADS) \
	  $(RUN_LAYOUT) flow/floorplan.tcl)

# PLACEMENT
place: $(FLOW)/place/report/place.summary

$(FLOW)/place/place.odb: $(FLOW)/floorplan/scan.odb $(SDC) $(LAYOUT_SETUP) flow/place.tcl
	$(call run_stage, FLOW_OUT=$(@D) FLOW_IN=$< FLOW_SDC=$(SDC) THREADS=$(THREADS) \
	  $(RUN_LAYOUT) flow/place.tcl)

# TIMING AND AREA REPORTS
$(FLOW)/place/report/place.summary: $(FLOW)/place/place.odb $(SDC) $(LAYOUT_SETUP) flow/report.tcl
	$(call run_stage, FLOW_OUT=$(@D) FLOW_IN=$< FLOW_STAGE=place FLOW_SDC=$(SDC) THREADS=$(THREADS) \
	  $(RUN_LAYOUT) flow/report.tcl)
	@cat $@

# EARLY SIGN-OFF
# Constraints of both modes and the taps, judged on the placed layout.
early: $(FLOW)/place/place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW)/place/place.def --out $(FLOW)/early

# FLOORPLAN AND SCAN TARGETS
check: $(FLOW)/place/place.odb
	python3 flow/check_floorplan.py --def $(FLOW)/place/place.def --netlist $(FLOW)/synth/$(TOP).v

# PICTURE
picture: $(FLOW)/place/place.odb
	mkdir -p $(FLOW)/picture
	PICTURE_DEF=$(FLOW)/place/place.def PICTURE_PNG=$(abspath $(FLOW)/picture/place) \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(THREADS) -gui -exit flow/picture.tcl \
	  > $(FLOW)/picture/log 2>&1

# SIGN-OFF
signoff:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS)

# CONTINUOUS INTEGRATION
ci:
	bash tests/ci.sh
