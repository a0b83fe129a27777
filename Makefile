TOP := beam_decoder
THREADS := 4
ROUTE_THREADS := 8
FLOW := build/flow

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC := constraints/beam_decoder.sdc
SDC_SHIFT := constraints/beam_decoder_shift.sdc

SIGNOFF_CONFIG := signoff/beam_decoder.toml
SIGNOFF_THREADS := 8

.DEFAULT_GOAL := place

include tools/flow.mk
include tools/sim.mk
include tools/checks.mk

SHELL := /bin/bash

.PHONY: synth floorplan place chains cts route finish gds check-route ir-estimate early check picture picture-final signoff ci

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

# SCAN CHAINS
chains: $(FLOW)/chains/report/chains.summary

$(FLOW)/chains/chains.odb: $(FLOW)/place/place.odb $(SDC) $(LAYOUT_SETUP) flow/chains.tcl flow/scan_chains.tcl \
    flow/scan_trace.tcl flow/spares.tcl
	$(call run_stage, FLOW_OUT=$(@D) FLOW_IN=$< FLOW_SDC=$(SDC) THREADS=$(THREADS) \
	  $(RUN_LAYOUT) flow/chains.tcl)

# CLOCK TREES
cts: $(FLOW)/cts/report/cts.summary

$(FLOW)/cts/cts.odb: $(FLOW)/chains/chains.odb $(SDC) $(SDC_SHIFT) $(LAYOUT_SETUP) flow/cts.tcl \
    flow/macro_clocks.tcl flow/scan_trace.tcl flow/scan_reorder.tcl
	$(call run_stage, FLOW_OUT=$(@D) FLOW_IN=$< FLOW_SDC=$(SDC) FLOW_SHIFT_SDC=$(SDC_SHIFT) THREADS=$(THREADS) \
	  $(RUN_LAYOUT) flow/cts.tcl)

# ROUTING
route: $(FLOW)/route/report/route.summary

$(FLOW)/route/route.odb: $(FLOW)/cts/cts.odb $(SDC) $(SDC_SHIFT) $(LAYOUT_SETUP) flow/route.tcl
	$(call run_stage, FLOW_OUT=$(@D) FLOW_IN=$< FLOW_SDC=$(SDC) FLOW_SHIFT_SDC=$(SDC_SHIFT) \
	  THREADS=$(ROUTE_THREADS) \
	  $(RUN_LAYOUT) flow/route.tcl)

# ECO
# Hold is repaired up to this margin in ps, which the top's view of the block's
# internal hold needs.
ECO_HOLD_MARGIN := 10

# Timing left over after routing is repaired on the routed database, and later
# functional or metal-only changes are made here. Where nothing needs repair,
# the database passes through unchanged.
.PHONY: eco
eco: $(FLOW)/eco/eco.odb
	@cat $(FLOW)/eco/eco.rpt

$(FLOW)/eco/eco.odb: $(FLOW)/route/route.odb $(SDC) $(SDC_SHIFT) $(LAYOUT_SETUP) flow/eco.tcl flow/eco_extract.tcl
	$(call run_stage, FLOW_OUT=$(@D) FLOW_IN=$< FLOW_SDC=$(SDC) FLOW_SHIFT_SDC=$(SDC_SHIFT) \
	  THREADS=$(ROUTE_THREADS) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  $(RUN_LAYOUT) flow/eco.tcl)

# FILL AND FINAL DATABASE
finish: $(FLOW)/final/report/final.summary

$(FLOW)/final/$(TOP).odb: $(FLOW)/eco/eco.odb $(LAYOUT_SETUP) flow/finish.tcl flow/scan_trace.tcl
	$(call run_stage, FLOW_OUT=$(@D) FLOW_IN=$< THREADS=$(THREADS) \
	  $(RUN_LAYOUT) flow/finish.tcl)

# GDS
# The final DEF is merged with the kit's cell layouts. The SRAMs stay empty.
gds: $(FLOW)/gds/$(TOP).gds

$(FLOW)/gds/$(TOP).gds: $(FLOW)/final/$(TOP).odb flow/stream_gds.py
	$(call run_stage, python3 flow/stream_gds.py --def $(FLOW)/final/$(TOP).def --out $@)

# STAGE REPORTS
define stage_report
$(FLOW)/$(1)/report/$(1).summary: $(FLOW)/$(1)/$(2).odb $(SDC) $(SDC_SHIFT) $(LAYOUT_SETUP) flow/report.tcl \
    flow/clock_report.tcl
	$$(call run_stage, FLOW_OUT=$$(@D) FLOW_IN=$$< FLOW_STAGE=$(1) FLOW_SDC=$(SDC) FLOW_SHIFT_SDC=$(SDC_SHIFT) \
	  THREADS=$(THREADS) $$(RUN_LAYOUT) flow/report.tcl)
	@cat $$@
endef
$(eval $(call stage_report,chains,chains))
$(eval $(call stage_report,cts,cts))
$(eval $(call stage_report,route,route))
$(eval $(call stage_report,final,$(TOP)))

# ROUTED DESIGN CHECKS
# Fails on what the router and the timer left, unless signoff/pending lists it.
check-route: $(FLOW)/final/report/final.summary
	python3 flow/check_route.py --report $(FLOW)/final/report --route $(FLOW)/route --eco $(FLOW)/eco \
	  --pending signoff/pending

# IR-DROP ESTIMATE
# The static drop of the final layout from a sign-off power report, in
# minutes. OpenROAD reads the DEF, since it cannot read the stage databases.
POWER_REPORT ?= build/signoff/beam_decoder/power/instances.tsv

ir-estimate: $(FLOW)/final/$(TOP).odb
	mkdir -p $(FLOW)/ir
	FLOW_IN=$(FLOW)/final/$(TOP).def FLOW_POWER=$(POWER_REPORT) FLOW_OUT=$(FLOW)/ir THREADS=$(THREADS) \
	  openroad -no_init -no_splash -threads $(THREADS) -exit flow/ir_estimate.tcl > $(FLOW)/ir/log 2>&1
	cat $(FLOW)/ir/ir_estimate.summary

# EARLY SIGN-OFF
# Constraints of both modes and the taps, judged on the placed layout.
early: $(FLOW)/place/place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW)/place/place.def --out $(FLOW)/early

# FLOORPLAN AND SCAN TARGETS
check: $(FLOW)/chains/chains.odb
	python3 flow/check_floorplan.py --def $(FLOW)/chains/chains.def --netlist $(FLOW)/synth/$(TOP).v --chains stitched

# PICTURE
picture: $(FLOW)/place/place.odb
	mkdir -p $(FLOW)/picture
	PICTURE_DEF=$(FLOW)/place/place.def PICTURE_PNG=$(abspath $(FLOW)/picture/place) \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(THREADS) -gui -exit flow/picture.tcl \
	  > $(FLOW)/picture/log 2>&1

# The README's pictures are these, scaled to 600 pixels wide by ImageMagick.
picture-final: $(FLOW)/final/$(TOP).odb
	mkdir -p $(FLOW)/picture
	PICTURE_DEF=$(FLOW)/final/$(TOP).def PICTURE_PNG=$(abspath $(FLOW)/picture/final) \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(THREADS) -gui -exit flow/picture.tcl \
	  > $(FLOW)/picture/final.log 2>&1
	convert $(FLOW)/picture/final.units.png -resize 600x -colors 64 PNG8:doc/images/final.png

# HAND-OFF VIEWS
# Integration views of the final layout. The small text views are committed in
# views/ and must equal these when rebuilt.
VIEWS := build/views
VIEWS_FLOW := $(FLOW)
VIEWS_DB := $(VIEWS_FLOW)/final/$(TOP).odb
VIEW_FILES := $(addprefix $(VIEWS)/$(TOP),.lef _ss.lib _ff.lib _func.sdc _shift.sdc _pins.csv .v .spef .gds _chains.txt)

define run_view
	@mkdir -p $(VIEWS)/log $(@D)
	( $(1) ) > $(VIEWS)/log/$(notdir $@).log 2>&1 || { rm -f $@; tail -30 $(VIEWS)/log/$(notdir $@).log; exit 1; }
endef

.PHONY: views views-check

views: $(VIEW_FILES)

$(VIEWS)/$(TOP).lef: $(VIEWS_DB) flow/views_lef.tcl
	$(call run_view, VIEWS_IN=$< VIEWS_OUT=$@ THREADS=$(THREADS) $(RUN_LAYOUT) flow/views_lef.tcl)

$(VIEWS)/$(TOP)_pins.csv: $(VIEWS_DB) flow/pin_order.tcl
	$(call run_view, VIEWS_IN=$< VIEWS_OUT=$@ THREADS=$(THREADS) $(RUN_LAYOUT) flow/pin_order.tcl)

# The kit has one extraction rule set, so one SPEF serves both corners.
$(VIEWS)/$(TOP).spef: $(VIEWS_DB) $(LAYOUT_SETUP) flow/views_spef.tcl
	$(call run_view, VIEWS_IN=$< VIEWS_OUT=$@ THREADS=$(THREADS) $(RUN_LAYOUT) flow/views_spef.tcl)

# The timing models read the functional constraints without the input drivers,
# whose delay would otherwise be counted into every arc from the clock ports.
# The drivers come back only to measure the clock latency that the models state.
$(VIEWS)/model/$(TOP).sdc: $(SDC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell ' $< > $@

$(VIEWS)/model/drivers.sdc: $(SDC)
	@mkdir -p $(@D)
	grep '^set_driving_cell ' $< > $@

$(VIEWS)/$(TOP)_%.lib: $(VIEWS_DB) $(VIEWS)/$(TOP).spef $(VIEWS)/model/$(TOP).sdc $(VIEWS)/model/drivers.sdc \
    $(LAYOUT_SETUP) flow/views_liberty.tcl flow/views_common.tcl
	$(call run_view, VIEWS_IN=$< VIEWS_SPEF=$(VIEWS)/$(TOP).spef VIEWS_SDC=$(VIEWS)/model/$(TOP).sdc \
	  VIEWS_DRIVERS=$(VIEWS)/model/drivers.sdc VIEWS_CORNER=$* VIEWS_OUT=$@ THREADS=$(THREADS) \
	  $(RUN_LAYOUT) flow/views_liberty.tcl)

$(VIEWS)/$(TOP)_func.sdc: $(SDC) flow/views_sdc.tcl
	$(call run_view, tclsh flow/views_sdc.tcl $< $@)

$(VIEWS)/$(TOP)_shift.sdc: $(SDC_SHIFT) flow/views_sdc.tcl
	$(call run_view, tclsh flow/views_sdc.tcl $< $@)

$(VIEWS)/$(TOP).v: $(VIEWS_DB)
	cp $(VIEWS_FLOW)/final/$(TOP).v $@

# Each chain's cells in shift order, with the places where the data inverts,
# for the pattern generator.
$(VIEWS)/$(TOP)_chains.txt: $(VIEWS_DB)
	cp $(VIEWS_FLOW)/final/chains.txt $@

# The SRAMs and register files have no layout in the kit and stay empty cells,
# which the copy lists as black boxes.
$(VIEWS)/$(TOP).gds: $(VIEWS_FLOW)/gds/$(TOP).gds flow/views_gds.py
	$(call run_view, python3 flow/views_gds.py --gds $< --out $@ --black-boxes $(VIEWS)/$(TOP)_black_boxes.csv \
	  --allow 'fakeram7_*' 'fakeregfile_*')
	@cat $(VIEWS)/log/$(notdir $@).log

# VIEWS AGAINST THE BLOCK
# Each port's timing through the abstract and one timing model at a time, as the
# top reads them, against the block's own timing of the routed layout.
VIEWS_CHECK := $(VIEWS)/check

views-check: $(VIEWS)/compare.txt
	sed '/^port /q' $<

$(VIEWS_CHECK)/model_%.csv: $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP)_%.lib $(VIEWS)/$(TOP)_func.sdc flow/views_check.tcl \
    flow/views_common.tcl
	$(call run_view, VIEWS_LEF=$(VIEWS)/$(TOP).lef VIEWS_LIB=$(VIEWS)/$(TOP)_$*.lib VIEWS_SDC=$(VIEWS)/$(TOP)_func.sdc \
	  VIEWS_CORNER=$* VIEWS_WORK=$(VIEWS_CHECK) VIEWS_OUT=$@ THREADS=$(THREADS) $(RUN_LAYOUT) flow/views_check.tcl)

$(VIEWS_CHECK)/block_%.csv: $(VIEWS_DB) $(VIEWS)/$(TOP).spef $(SDC) $(LAYOUT_SETUP) flow/views_block.tcl flow/views_common.tcl
	$(call run_view, VIEWS_IN=$< VIEWS_SPEF=$(VIEWS)/$(TOP).spef VIEWS_SDC=$(SDC) VIEWS_CORNER=$* VIEWS_OUT=$@ \
	  THREADS=$(THREADS) $(RUN_LAYOUT) flow/views_block.tcl)

$(VIEWS)/compare.txt: $(foreach corner,ss ff,$(VIEWS_CHECK)/model_$(corner).csv $(VIEWS_CHECK)/block_$(corner).csv) \
    flow/views_compare.py
	python3 flow/views_compare.py --check $(VIEWS_CHECK) --out $@

# SIGN-OFF
# The whole sign-off of a release on the final layout, its GDS and the views,
# then the project's own checks.
signoff: gds views
	signoff run $(SIGNOFF_CONFIG) --release -j $(SIGNOFF_THREADS)
	$(MAKE) targets scan-shift equiv bench-xstate views-check
	$(MAKE) r11-signoff

# RELEASE 1.1
# A metal-only change on the released layout. Its RTL and test changes are
# patches in eco/ on a copy of the released sources, which stay as they are, so
# that the targets above still build release 1.0.
R11 := build/r11
R11_SRC := $(R11)/src
R11_FLOW := $(R11)/flow
R11_PATCHES := eco/rtl.patch eco/tests.patch eco/design.patch
R11_BASE := $(sort $(wildcard rtl/*.sv tb/*.sv tb/macros/*.sv tests/*/* model/*.py)) design.json

.PHONY: r11-src r11-synth

r11-src: $(R11_SRC)/design.json

$(R11_SRC)/design.json: $(R11_PATCHES) $(R11_BASE)
	rm -rf $(R11_SRC)
	mkdir -p $(R11_SRC)
	cp -r rtl tb tests model design.json $(R11_SRC)/
	for patch in $(R11_PATCHES); do patch -s -d $(R11_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done

R11_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(R11_SRC)/design.json"))["files"]))' 2>/dev/null)

r11-synth: $(R11_FLOW)/synth/$(TOP).v

$(R11_FLOW)/synth/$(TOP).v: $(R11_SRC)/design.json $(SDC) tools/synth.tcl
	$(call run_stage, FLOW_OUT=$(@D) FLOW_TOP=$(TOP) FLOW_RTL="$(R11_RTL)" FLOW_SDC=$(SDC) \
	  THREADS=$(THREADS) $(RUN_SYNTHESIS))

# METAL-ONLY CHANGE
# The change starts from release 1.0's final database as make rebuilds it, and
# stops unless that base equals the released one (the digest in eco/base.sha256).
# Only spare cells take the new logic and only the nets on changed pins are
# routed again, so the 1.1 layout must keep the same digest.
.PHONY: r11-layout r11-base-check

r11-layout: $(R11_FLOW)/final/$(TOP).odb
	$(MAKE) --no-print-directory -j2 $(R11_FLOW)/timing/slack.rpt
	@cat $(R11_FLOW)/final/eco.rpt $(R11_FLOW)/timing/slack.rpt

r11-base-check: $(FLOW)/final/$(TOP).odb
	python3 flow/base_digest.py --def $(FLOW)/final/$(TOP).def --expect eco/base.sha256

# The digest must fail on a copy of the 1.1 layout with one spare cell moved.
.PHONY: r11-base-bad
r11-base-bad: $(R11_FLOW)/final/$(TOP).odb
	@mkdir -p $(R11)/bad
	awk '/^COMPONENTS /{inside = 1} inside && !moved && /^ *- spare_4_ao22_0 /{sub(/\( [0-9]+ /, "( 1080 "); moved = 1} {print}' \
	  $(R11_FLOW)/final/$(TOP).def > $(R11)/bad/moved_spare.def
	! python3 flow/base_digest.py --def $(R11)/bad/moved_spare.def --expect eco/base.sha256

$(R11_FLOW)/final/$(TOP).odb: $(FLOW)/final/$(TOP).odb eco/base.sha256 flow/base_digest.py $(LAYOUT_SETUP) \
    flow/metal_eco.tcl flow/eco_release_1_1.tcl flow/scan_trace.tcl
	$(call run_stage, python3 flow/base_digest.py --def $(FLOW)/final/$(TOP).def --expect eco/base.sha256 \
	  && FLOW_OUT=$(@D) FLOW_IN=$< ECO_CHANGE=flow/eco_release_1_1.tcl THREADS=$(ROUTE_THREADS) \
	  $(RUN_LAYOUT) flow/metal_eco.tcl \
	  && python3 flow/base_digest.py --def $(@D)/$(TOP).def --expect eco/base.sha256)

# TIMING OF THE CHANGE
# Both modes at SS and FF, before the change on release 1.0's final layout and
# after it on 1.1's, each extracted once and timed one corner to a session as
# sign-off does (runs/eco_timing_gap.rst). The two layouts are timed side by side.
R11_TIMING = FLOW_SDC=$(SDC) FLOW_SHIFT_SDC=$(SDC_SHIFT) THREADS=4 \
  openroad -no_init -no_splash -threads 4 -exit flow/metal_eco_timing.tcl

$(R11_FLOW)/timing/before/metal_eco_timing.rpt: $(FLOW)/final/$(TOP).odb $(SDC) $(SDC_SHIFT) $(LAYOUT_SETUP) \
    flow/metal_eco_timing.tcl
	$(call run_stage, FLOW_IN_DEF=$(FLOW)/final/$(TOP).def FLOW_OUT=$(@D) $(R11_TIMING))

$(R11_FLOW)/timing/after/metal_eco_timing.rpt: $(R11_FLOW)/final/$(TOP).odb $(SDC) $(SDC_SHIFT) $(LAYOUT_SETUP) \
    flow/metal_eco_timing.tcl
	$(call run_stage, FLOW_IN_DEF=$(R11_FLOW)/final/$(TOP).def FLOW_OUT=$(@D) $(R11_TIMING))

$(R11_FLOW)/timing/slack.rpt: $(R11_FLOW)/timing/before/metal_eco_timing.rpt \
    $(R11_FLOW)/timing/after/metal_eco_timing.rpt flow/slack_table.py
	python3 flow/slack_table.py $(wordlist 1,2,$^) > $@.part
	mv $@.part $@

# GDS, VIEWS AND CHECKS OF RELEASE 1.1
# The views and the project's checks are those of release 1.0, run again on the
# 1.1 layout, its synthesis and its patched sources.
.PHONY: r11-gds r11-views r11-views-check r11-checks r11-signoff

r11-gds: $(R11_FLOW)/gds/$(TOP).gds

$(R11_FLOW)/gds/$(TOP).gds: $(R11_FLOW)/final/$(TOP).odb flow/stream_gds.py
	$(call run_stage, python3 flow/stream_gds.py --def $(R11_FLOW)/final/$(TOP).def --out $@)

R11_MAKE = $(MAKE) --no-print-directory DESIGN_JSON=$(R11_SRC)/design.json CHECK_FLOW=$(R11_FLOW) \
  CHECKS=$(R11)/checks HELD_ALLOW=eco/held_registers.allow USED_SPARES=$(R11_FLOW)/final/eco.rpt \
  VIEWS_FLOW=$(R11_FLOW) VIEWS=$(R11)/views BENCH_DIR=$(R11)/bench

r11-views: $(R11_SRC)/design.json $(R11_FLOW)/gds/$(TOP).gds
	$(R11_MAKE) views

r11-views-check: r11-views
	$(R11_MAKE) views-check

r11-checks: r11-targets r11-scan-shift r11-equiv r11-bench-xstate

.PHONY: r11-targets r11-scan-shift r11-equiv r11-bench-xstate r11-bench r11-unit r11-cases-current

r11-targets: $(R11_SRC)/design.json $(R11_FLOW)/synth/$(TOP).v $(R11_FLOW)/final/$(TOP).odb
	$(R11_MAKE) targets

r11-scan-shift: $(R11_SRC)/design.json $(R11_FLOW)/final/$(TOP).odb
	$(R11_MAKE) scan-shift

r11-equiv: $(R11_SRC)/design.json $(R11_FLOW)/synth/$(TOP).v $(R11_FLOW)/final/$(TOP).odb
	$(R11_MAKE) equiv-eco

r11-bench-xstate r11-bench r11-unit r11-cases-current: r11-%: $(R11_SRC)/design.json
	$(R11_MAKE) $*

r11-signoff: r11-layout r11-gds r11-views
	signoff run signoff/beam_decoder_1_1.toml --release -j $(SIGNOFF_THREADS)
	$(MAKE) r11-checks r11-views-check

# CONTINUOUS INTEGRATION
ci:
	bash tests/ci.sh
