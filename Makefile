TOP := beam_decoder
THREADS := 4
ROUTE_THREADS := 8
FLOW := build/flow

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC := constraints/beam_decoder.sdc
SDC_SHIFT := constraints/beam_decoder_shift.sdc

SIGNOFF_CONFIG := signoff/beam_decoder_1_0_1.toml
SIGNOFF_THREADS := 8

.DEFAULT_GOAL := place

include tools/flow.mk
include tools/sim.mk
include tools/checks.mk

SHELL := /bin/bash

.PHONY: synth floorplan place chains cts route finish gds check-route ir-estimate early check picture picture-final signoff ci

# STAGE RUNS
# A stage runs again only when the contents of its inputs or its command differ
# from its last run, whose hash is kept beside the output. Dates play no part:
# every stage rule has the phony prerequisite STAGE, so that make always asks
# the hash, and an unchanged stage keeps its output and the output's date.
.PHONY: STAGE
STAGE:

define run_stage
	@mkdir -p $(@D)
	@hash=$$({ sha256sum $(filter-out STAGE,$^); echo '$(strip $(1))'; } | sha256sum | cut -d' ' -f1); \
	if [ -f $@ ] && [ "$$hash" = "$$(cat $(@D)/inputs.sha256 2>/dev/null)" ]; then \
	  echo "$(@D): inputs unchanged"; \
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

$(FLOW)/synth/$(TOP).v: $(RTL) $(SDC) tools/synth.tcl STAGE
	$(call run_stage, FLOW_OUT=$(@D) FLOW_TOP=$(TOP) FLOW_RTL="$(RTL)" FLOW_SDC=$(SDC) \
	  THREADS=$(THREADS) $(RUN_SYNTHESIS))

# FLOORPLAN, POWER GRID AND SCAN FLOPS
# A grade's own settings file changes the stages' settings (flow/setup.tcl).
# Scripts that the settings file sources are named in FLOW_SETTINGS_SOURCES.
FLOW_SETTINGS ?=
FLOW_SETTINGS_SOURCES ?=
export FLOW_SETTINGS
LAYOUT_SETUP := flow/setup.tcl $(FLOW_SETTINGS) $(FLOW_SETTINGS_SOURCES)
FLOORPLAN_SCRIPTS := flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl flow/scan.tcl

floorplan: $(FLOW)/floorplan/scan.odb

$(FLOW)/floorplan/scan.odb: $(FLOW)/synth/$(TOP).v $(SDC) $(LAYOUT_SETUP) $(FLOORPLAN_SCRIPTS) STAGE
	$(call run_stage, FLOW_OUT=$(@D) FLOW_NETLIST=$< FLOW_SDC=$(SDC) THREADS=$(THREADS) \
	  $(RUN_LAYOUT) flow/floorplan.tcl)

# PLACEMENT
place: $(FLOW)/place/report/place.summary

# A grade names here what must pass before its placement starts.
PLACE_AFTER ?=

$(FLOW)/place/place.odb: $(FLOW)/floorplan/scan.odb $(SDC) $(LAYOUT_SETUP) flow/place.tcl STAGE | $(PLACE_AFTER)
	$(call run_stage, FLOW_OUT=$(@D) FLOW_IN=$< FLOW_SDC=$(SDC) THREADS=$(THREADS) \
	  $(RUN_LAYOUT) flow/place.tcl)

# TIMING AND AREA REPORTS
$(FLOW)/place/report/place.summary: $(FLOW)/place/place.odb $(SDC) $(LAYOUT_SETUP) flow/report.tcl STAGE
	$(call run_stage, FLOW_OUT=$(@D) FLOW_IN=$< FLOW_STAGE=place FLOW_SDC=$(SDC) THREADS=$(THREADS) \
	  $(RUN_LAYOUT) flow/report.tcl)
	@cat $@

# SCAN CHAINS
chains: $(FLOW)/chains/report/chains.summary

$(FLOW)/chains/chains.odb: $(FLOW)/place/place.odb $(SDC) $(LAYOUT_SETUP) flow/chains.tcl flow/scan_chains.tcl \
    flow/scan_trace.tcl flow/spares.tcl STAGE
	$(call run_stage, FLOW_OUT=$(@D) FLOW_IN=$< FLOW_SDC=$(SDC) THREADS=$(THREADS) \
	  $(RUN_LAYOUT) flow/chains.tcl)

# CLOCK TREES
cts: $(FLOW)/cts/report/cts.summary

$(FLOW)/cts/cts.odb: $(FLOW)/chains/chains.odb $(SDC) $(SDC_SHIFT) $(LAYOUT_SETUP) flow/cts.tcl \
    flow/macro_clocks.tcl flow/scan_trace.tcl flow/scan_reorder.tcl STAGE
	$(call run_stage, FLOW_OUT=$(@D) FLOW_IN=$< FLOW_SDC=$(SDC) FLOW_SHIFT_SDC=$(SDC_SHIFT) THREADS=$(THREADS) \
	  $(RUN_LAYOUT) flow/cts.tcl)

# ROUTING
route: $(FLOW)/route/report/route.summary

$(FLOW)/route/route.odb: $(FLOW)/cts/cts.odb $(SDC) $(SDC_SHIFT) $(LAYOUT_SETUP) flow/route.tcl STAGE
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

$(FLOW)/eco/eco.odb: $(FLOW)/route/route.odb $(SDC) $(SDC_SHIFT) $(LAYOUT_SETUP) flow/eco.tcl flow/eco_extract.tcl STAGE
	$(call run_stage, FLOW_OUT=$(@D) FLOW_IN=$< FLOW_SDC=$(SDC) FLOW_SHIFT_SDC=$(SDC_SHIFT) \
	  THREADS=$(ROUTE_THREADS) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  $(RUN_LAYOUT) flow/eco.tcl)

# FILL AND FINAL DATABASE
finish: $(FLOW)/final/report/final.summary

$(FLOW)/final/$(TOP).odb: $(FLOW)/eco/eco.odb $(LAYOUT_SETUP) flow/finish.tcl flow/scan_trace.tcl STAGE
	$(call run_stage, FLOW_OUT=$(@D) FLOW_IN=$< THREADS=$(THREADS) \
	  $(RUN_LAYOUT) flow/finish.tcl)

# GDS
# The final DEF is merged with the kit's cell layouts. The SRAMs stay empty.
gds: $(FLOW)/gds/$(TOP).gds

$(FLOW)/gds/$(TOP).gds: $(FLOW)/final/$(TOP).odb flow/stream_gds.py STAGE
	$(call run_stage, python3 flow/stream_gds.py --def $(FLOW)/final/$(TOP).def --out $@)

# STAGE REPORTS
define stage_report
$(FLOW)/$(1)/report/$(1).summary: $(FLOW)/$(1)/$(2).odb $(SDC) $(SDC_SHIFT) $(LAYOUT_SETUP) flow/report.tcl \
    flow/clock_report.tcl STAGE
	$$(call run_stage, FLOW_OUT=$$(@D) FLOW_IN=$$< FLOW_STAGE=$(1) FLOW_SDC=$(SDC) FLOW_SHIFT_SDC=$(SDC_SHIFT) \
	  THREADS=$(THREADS) $$(RUN_LAYOUT) flow/report.tcl)
	@cat $$@
endef
$(eval $(call stage_report,chains,chains))
$(eval $(call stage_report,cts,cts))
$(eval $(call stage_report,route,route))
$(eval $(call stage_report,final,$(TOP)))

# ROUTED DESIGN CHECKS
ROUTE_PENDING ?= signoff/pending
ROUTE_PENDING_PREFIX ?=
# Fails on what the router and the timer left, unless signoff/pending lists it.
check-route: $(FLOW)/final/report/final.summary
	python3 flow/check_route.py --report $(FLOW)/final/report --route $(FLOW)/route --eco $(FLOW)/eco \
	  --pending $(ROUTE_PENDING) $(if $(ROUTE_PENDING_PREFIX),--key-prefix $(ROUTE_PENDING_PREFIX))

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
PICTURE_NAME ?= final
picture-final: $(FLOW)/final/$(TOP).odb
	mkdir -p $(FLOW)/picture
	PICTURE_DEF=$(FLOW)/final/$(TOP).def PICTURE_PNG=$(abspath $(FLOW)/picture/final) \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(THREADS) -gui -exit flow/picture.tcl \
	  > $(FLOW)/picture/final.log 2>&1
	convert $(FLOW)/picture/final.units.png -resize 600x -colors 64 PNG8:doc/images/$(PICTURE_NAME).png

# HAND-OFF VIEWS
# Integration views of the final layout. The small text views are committed in
# views/ and must equal these when rebuilt.
VIEWS := build/views
VIEWS_FLOW := $(FLOW)
VIEWS_DB := $(VIEWS_FLOW)/final/$(TOP).odb
SDC_CAPTURE ?=
VIEW_FILES := $(addprefix $(VIEWS)/$(TOP),.lef _ss.lib _ff.lib _func.sdc _shift.sdc _pins.csv .v .spef .gds _chains.txt) \
  $(if $(SDC_CAPTURE),$(VIEWS)/$(TOP)_capture.sdc)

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

$(VIEWS)/$(TOP)_capture.sdc: $(SDC_CAPTURE) flow/views_sdc.tcl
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
# Release 1.2's whole sign-off and its own checks, and beside them releases
# 1.0.1 and 1.1.1 and the grade's release 1.1.1 rebuilt and held to what was
# released, whatever release 1.2's verdict. Their whole sign-offs run again
# under signoff-1.0.1, signoff-1.1.1 and signoff-1333-1.1.1.
.PHONY: releases-check signoff-1.0.1 signoff-1.1.1 signoff-1333-1.1.1

signoff:
	$(MAKE) -k -j2 r12-signoff releases-check

signoff-1.0.1: r101-signoff
signoff-1.1.1: r111-signoff
signoff-1333-1.1.1: g111-signoff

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

$(R11_FLOW)/synth/$(TOP).v: $(R11_SRC)/design.json $(SDC) tools/synth.tcl STAGE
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
    flow/metal_eco.tcl flow/eco_release_1_1.tcl flow/scan_trace.tcl STAGE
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
    flow/metal_eco_timing.tcl STAGE
	$(call run_stage, FLOW_IN_DEF=$(FLOW)/final/$(TOP).def FLOW_OUT=$(@D) $(R11_TIMING))

$(R11_FLOW)/timing/after/metal_eco_timing.rpt: $(R11_FLOW)/final/$(TOP).odb $(SDC) $(SDC_SHIFT) $(LAYOUT_SETUP) \
    flow/metal_eco_timing.tcl STAGE
	$(call run_stage, FLOW_IN_DEF=$(R11_FLOW)/final/$(TOP).def FLOW_OUT=$(@D) $(R11_TIMING))

$(R11_FLOW)/timing/slack.rpt: $(R11_FLOW)/timing/before/metal_eco_timing.rpt \
    $(R11_FLOW)/timing/after/metal_eco_timing.rpt flow/slack_table.py
	python3 flow/slack_table.py $(wordlist 1,2,$^) > $@.part
	mv $@.part $@

# GDS, VIEWS AND CHECKS OF RELEASE 1.1
# The views and the project's checks are those of release 1.0, run again on the
# 1.1 layout, its synthesis and its patched sources.
.PHONY: r11-gds r11-views r11-views-check r11-checks

r11-gds: $(R11_FLOW)/gds/$(TOP).gds

$(R11_FLOW)/gds/$(TOP).gds: $(R11_FLOW)/final/$(TOP).odb flow/stream_gds.py STAGE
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

# RELEASES AS RELEASED
# The final layouts and netlists of releases 1.0.1 and 1.1.1 and of the grade's
# release 1.1.1 must equal the released ones byte for byte, as must their
# views. Each one's layout stage first holds its base to its own release:
# release 1.0's component digest (eco/base.sha256), and the final layouts and
# netlists of release 1.1 and of the grade (eco/release_1_1.sha256,
# grade/1333/release.sha256).
RELEASED_VIEWS := $(TOP).lef $(TOP)_ss.lib $(TOP)_ff.lib $(TOP)_func.sdc $(TOP)_shift.sdc $(TOP)_pins.csv

releases-check: r101-released r111-released g111-released

# CONTINUOUS INTEGRATION
ci:
	bash tests/ci.sh

# THE 1.333 GHZ GRADE
# Release 1.1's function laid out anew for a 750 ps core clock. Its sources are
# release 1.1's patched sources with the grade's own patches on top.
G1333 := build/g1333
G1333_SRC := $(G1333)/src
G1333_FLOW := $(G1333)/flow
G1333_PATCHES := eco/rtl.patch eco/tests.patch grade/1333/design.patch $(sort $(wildcard grade/1333/rtl*.patch))

.PHONY: g1333-src

g1333-src: $(G1333_SRC)/design.json

# Release 1.1's bench reads its cases from release 1.1's copy of the sources,
# so that copy is made first.
# The copy is patched in a folder of its own and then moved into place, so
# that a failed patch leaves no half-patched sources.
$(G1333_SRC)/design.json: $(G1333_PATCHES) $(R11_BASE) $(R11_SRC)/design.json
	rm -rf $(G1333_SRC).new
	mkdir -p $(G1333_SRC).new
	cp -r rtl tb tests model design.json $(G1333_SRC).new/
	for patch in $(G1333_PATCHES); do \
	  patch -s -f -d $(G1333_SRC).new -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	rm -rf $(G1333_SRC)
	mv $(G1333_SRC).new $(G1333_SRC)

.PHONY: g1333-bench g1333-bench-xstate g1333-unit g1333-cases-current

g1333-bench g1333-bench-xstate g1333-unit g1333-cases-current: g1333-%: $(G1333_SRC)/design.json
	$(G1333_FLOW_MAKE) $*

# LAYOUT OF THE GRADE
# The stages of release 1.0 in a folder of their own, on the grade's sources,
# constraints and settings. The router's and timer's results are checked
# against the grade's own keys in tb/pending.
G1333_SDC := constraints/beam_decoder_1333.sdc
G1333_SETTINGS := flow/settings_1333.tcl
G1333_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(G1333_SRC)/design.json"))["files"]))' 2>/dev/null)
G1333_FLOW_MAKE = $(MAKE) --no-print-directory FLOW=$(G1333_FLOW) RTL="$(G1333_RTL)" SDC=$(G1333_SDC) \
  SDC_CAPTURE=constraints/beam_decoder_capture.sdc FLOW_SETTINGS=$(G1333_SETTINGS) \
  PLACE_AFTER=$(G1333_FLOW)/floorplan/abstract.diff ROUTE_PENDING=tb/pending ROUTE_PENDING_PREFIX=beam_decoder_1333_ \
  SIGNOFF_CONFIG=signoff/beam_decoder_1333_1_1_1.toml DESIGN_JSON=$(G1333_SRC)/design.json CHECK_FLOW=$(G1333_FLOW) \
  CHECKS=$(G1333)/checks VIEWS_FLOW=$(G1333_FLOW) VIEWS=$(G1333)/views BENCH_DIR=$(G1333)/bench BENCH_PERIOD_NS=0.75 \
  TARGETS_OPTIONS="$(G1333_TARGETS_OPTIONS)" PICTURE_NAME=final_1333 ECO_HOLD_MARGIN=$(G1333_ECO_HOLD_MARGIN)

# The ECO stage times both corners in one session, where the port budgets take
# another reference register than in sign-off's one-corner sessions. On the
# grade's first routed layout its hold at FF read 0.8 ps above sign-off's
# (reg_wdata[0] into the register port), so the grade repairs to 2 ps above
# the 10 ps that the top assumes.
G1333_ECO_HOLD_MARGIN := 12

# The grade's checks are release 1.0's, with the synchroniser placement rule of
# its own targets.
G1333_TARGETS_OPTIONS := --synchroniser-distance 2

G1333_TARGETS := synth floorplan place chains cts route eco finish gds check-route early picture picture-final \
  views views-check targets targets-bad scan-shift equiv

.PHONY: $(addprefix g1333-,$(G1333_TARGETS))

$(addprefix g1333-,$(G1333_TARGETS)): g1333-%: $(G1333_SRC)/design.json
	$(G1333_FLOW_MAKE) $*

# The grade's layout and views are made by one call of its stages, since two
# calls side by side under make -j would build the same folder at once (seen
# as a truncated SPEF in the grade's ECO stage during make signoff).
.PHONY: g1333-released
g1333-released: $(G1333_SRC)/design.json
	$(G1333_FLOW_MAKE) finish gds views

# STARTING TABLE
# Release 1.1's final layout timed with the grade's constraints at SS, with the
# parasitics that release 1.1's own timing extracted: the failing endpoints by
# path class, as runs/grade_1333_start.rst records them.
.PHONY: g1333-start-table
g1333-start-table: $(R11_FLOW)/timing/slack.rpt
	@mkdir -p $(G1333)/start
	FLOW_CORNER=ss FLOW_IN_DEF=$(R11_FLOW)/final/$(TOP).def FLOW_SPEF=$(R11_FLOW)/timing/after/metal_eco.spef \
	  FLOW_SDC=$(G1333_SDC) FLOW_OUT=$(G1333)/start/func_ss.paths THREADS=$(THREADS) \
	  $(RUN_LAYOUT) flow/grade_start_table.tcl > $(G1333)/start/func_ss.log 2>&1 || { tail -20 $(G1333)/start/func_ss.log; exit 1; }
	python3 flow/grade_start_table.py $(G1333)/start/func_ss.paths --worst 2

# CAPTURE MASKS
# The flops that an SRAM or register file output reaches through logic alone,
# which the tester masks in scan capture (doc/integration.rst, "Scan capture").
.PHONY: g1333-capture-masks
g1333-capture-masks: $(G1333_FLOW)/final/$(TOP).v $(R11_FLOW)/final/$(TOP).v flow/sram_loaded.tcl
	@mkdir -p $(G1333)/loaded
	for layout in g1333 r11; do \
	  LOADED_NETLIST=build/$$layout/flow/final/$(TOP).v LOADED_OUT=$(G1333)/loaded/$$layout.txt THREADS=$(THREADS) \
	    $(RUN_LAYOUT) flow/sram_loaded.tcl > $(G1333)/loaded/$$layout.log 2>&1 \
	    || { tail -20 $(G1333)/loaded/$$layout.log; exit 1; }; \
	  echo "$$layout:"; cat $(G1333)/loaded/$$layout.txt; done

# HOLD BUFFERS AGAINST RELEASE 1.1
# Each flop's worst hold path at FF in the units where the grade's hold buffers
# grew, on both final layouts with their views' parasitics: where the path
# starts, the cells on it and its clock skew (runs/grade_1333_layout.rst).
# These read both layouts' views, so make releases-check and g1333-views first.
HOLD_UNITS := u_shadow u_loader u_traceback u_list

.PHONY: g1333-hold-table
g1333-hold-table: $(foreach layout,r11 g1333,$(foreach unit,$(HOLD_UNITS),$(G1333)/hold/$(layout)/$(unit).csv)) \
    flow/unit_hold.py
	python3 flow/unit_hold.py --before $(G1333)/hold/r11 --after $(G1333)/hold/g1333 --names 1.1 grade \
	  --units $(HOLD_UNITS) --rows 3

# Early and late clock arrivals at FF at the flops of the hold paths that grew.
HOLD_GROUPS := port_beat u_loader.port_beat* skid u_loader.g_skid* list u_list.* shadow u_shadow.*

.PHONY: g1333-hold-arrivals
g1333-hold-arrivals: $(R11_FLOW)/final/$(TOP).def $(G1333_FLOW)/final/$(TOP).def flow/bank_arrivals.tcl
	@mkdir -p $(G1333)/hold
	ARRIVALS_GROUPS="$(HOLD_GROUPS)" ARRIVALS_DEF=$(R11_FLOW)/final/$(TOP).def ARRIVALS_SPEF=$(R11)/views/$(TOP).spef \
	  ARRIVALS_SDC=$(SDC) THREADS=$(THREADS) $(RUN_LAYOUT) flow/bank_arrivals.tcl > $(G1333)/hold/arrivals_r11.log 2>&1 \
	  || { tail -20 $(G1333)/hold/arrivals_r11.log; exit 1; }
	ARRIVALS_GROUPS="$(HOLD_GROUPS)" ARRIVALS_DEF=$(G1333_FLOW)/final/$(TOP).def \
	  ARRIVALS_SPEF=$(G1333)/views/$(TOP).spef ARRIVALS_SDC=$(G1333_SDC) THREADS=$(THREADS) $(RUN_LAYOUT) \
	  flow/bank_arrivals.tcl > $(G1333)/hold/arrivals_g1333.log 2>&1 || { tail -20 $(G1333)/hold/arrivals_g1333.log; exit 1; }
	@for layout in r11 g1333; do echo "$$layout:"; grep ' flops: ' $(G1333)/hold/arrivals_$$layout.log \
	  || { echo "no arrivals in $$layout's log"; exit 1; }; done

# The worst hold path at FF into the loader's first skid entry, with both clock
# paths cell by cell, on both final layouts.
HOLD_PIN := u_loader.g_skid[0].entry[0]$$_DFF_P_/D

.PHONY: g1333-hold-clock
g1333-hold-clock: $(R11_FLOW)/final/$(TOP).def $(G1333_FLOW)/final/$(TOP).def flow/hold_clock_path.tcl
	@mkdir -p $(G1333)/hold
	HOLD_PIN='$(HOLD_PIN)' HOLD_DEF=$(R11_FLOW)/final/$(TOP).def HOLD_SPEF=$(R11)/views/$(TOP).spef HOLD_SDC=$(SDC) \
	  THREADS=$(THREADS) $(RUN_LAYOUT) flow/hold_clock_path.tcl > $(G1333)/hold/clock_r11.log 2>&1 \
	  || { tail -20 $(G1333)/hold/clock_r11.log; exit 1; }
	HOLD_PIN='$(HOLD_PIN)' HOLD_DEF=$(G1333_FLOW)/final/$(TOP).def HOLD_SPEF=$(G1333)/views/$(TOP).spef \
	  HOLD_SDC=$(G1333_SDC) THREADS=$(THREADS) $(RUN_LAYOUT) flow/hold_clock_path.tcl > $(G1333)/hold/clock_g1333.log 2>&1 \
	  || { tail -20 $(G1333)/hold/clock_g1333.log; exit 1; }
	@for layout in r11 g1333; do echo "$$layout:"; sed -n '/^Startpoint/,/slack/p' $(G1333)/hold/clock_$$layout.log \
	  | grep . || { echo "no path in $$layout's log"; exit 1; }; done

$(G1333)/hold/r11/%.csv: $(R11_FLOW)/final/$(TOP).def $(R11)/views/$(TOP).spef $(SDC) flow/unit_hold.tcl
	@mkdir -p $(@D)
	HOLD_UNIT=$* HOLD_DEF=$< HOLD_SPEF=$(R11)/views/$(TOP).spef HOLD_SDC=$(SDC) HOLD_OUT=$@ THREADS=$(THREADS) \
	  $(RUN_LAYOUT) flow/unit_hold.tcl > $(@:.csv=.log) 2>&1 || { rm -f $@; tail -20 $(@:.csv=.log); exit 1; }

$(G1333)/hold/g1333/%.csv: $(G1333_FLOW)/final/$(TOP).def $(G1333)/views/$(TOP).spef $(G1333_SDC) flow/unit_hold.tcl
	@mkdir -p $(@D)
	HOLD_UNIT=$* HOLD_DEF=$< HOLD_SPEF=$(G1333)/views/$(TOP).spef HOLD_SDC=$(G1333_SDC) HOLD_OUT=$@ THREADS=$(THREADS) \
	  $(RUN_LAYOUT) flow/unit_hold.tcl > $(@:.csv=.log) 2>&1 || { rm -f $@; tail -20 $(@:.csv=.log); exit 1; }

# PORT BUDGETS IN THE ROUTE STAGE
# The route stage reads the constraints before any parasitics, so the port
# budgets' reference register is chosen on a clock tree without wires, at both
# corners. On each layout's clock tree stage, flow/port_hold_stage.tcl times
# the score ports' hold into the loader at FF with the register chosen so and
# as sign-off chooses it, and flow/route_repair_trial.tcl repeats the route
# stage's repair with the register chosen so and on the estimated tree, and
# counts the hold buffers behind the score ports (runs/grade_1333_layout.rst).
# These read both layouts' clock tree stages: make releases-check and
# g1333-finish first.
PORT_HOLD := $(G1333)/port_hold
PORT_HOLD_ODB_r11 := $(FLOW)/cts/cts.odb
PORT_HOLD_SDC_r11 := $(SDC)
PORT_HOLD_SETTINGS_r11 :=
PORT_HOLD_ODB_g1333 := $(G1333_FLOW)/cts/cts.odb
PORT_HOLD_SDC_g1333 := $(G1333_SDC)
PORT_HOLD_SETTINGS_g1333 := $(G1333_SETTINGS)

.PHONY: g1333-port-hold
g1333-port-hold: $(foreach layout,r11 g1333,$(foreach order,flow signoff,$(PORT_HOLD)/$(layout)_probe_$(order).csv) \
    $(foreach budgets,flow estimate,$(PORT_HOLD)/$(layout)_trial_$(budgets).txt)) flow/port_hold.py
	python3 flow/port_hold.py $(PORT_HOLD) r11 g1333

define port_hold_rules
$(PORT_HOLD)/$(1)_probe_%.csv: $(PORT_HOLD_ODB_$(1)) $(PORT_HOLD_SDC_$(1)) flow/port_hold_stage.tcl $(LAYOUT_SETUP)
	@mkdir -p $$(@D)
	FLOW_SETTINGS=$(PORT_HOLD_SETTINGS_$(1)) PORT_HOLD_ORDER=$$* PORT_HOLD_IN=$(PORT_HOLD_ODB_$(1)) \
	  PORT_HOLD_SDC=$(PORT_HOLD_SDC_$(1)) PORT_HOLD_OUT=$$@.part THREADS=$(THREADS) \
	  $(RUN_LAYOUT) flow/port_hold_stage.tcl > $$(@:.csv=.log) 2>&1 || { tail -20 $$(@:.csv=.log); exit 1; }
	mv $$@.part $$@

$(PORT_HOLD)/$(1)_trial_%.txt: $(PORT_HOLD_ODB_$(1)) $(PORT_HOLD_SDC_$(1)) $(SDC_SHIFT) flow/route_repair_trial.tcl \
    $(LAYOUT_SETUP) $(PORT_HOLD_SETTINGS_$(1))
	@mkdir -p $$(@D)
	FLOW_SETTINGS=$(PORT_HOLD_SETTINGS_$(1)) FLOW_IN=$(PORT_HOLD_ODB_$(1)) FLOW_SDC=$(PORT_HOLD_SDC_$(1)) \
	  FLOW_SHIFT_SDC=$(SDC_SHIFT) FLOW_OUT=$$(@D) ROUTE_TRIAL_BUDGETS=$$* ROUTE_TRIAL_OUT=$$@.part THREADS=$(THREADS) \
	  $(RUN_LAYOUT) flow/route_repair_trial.tcl > $$(@:.txt=.log) 2>&1 || { tail -20 $$(@:.txt=.log); exit 1; }
	mv $$@.part $$@
endef
$(foreach layout,r11 g1333,$(eval $(call port_hold_rules,$(layout))))

# ABSTRACT BEFORE PLACEMENT
# The outline, pins and straps are fixed once the power grid stands, so the
# abstract of the grade and of release 1.2 is written from its floorplan and
# must equal release 1.0's before placement starts.
build/%/flow/floorplan/abstract.diff: build/%/flow/floorplan/scan.odb flow/views_lef.tcl views/$(TOP).lef
	VIEWS_IN=$< VIEWS_OUT=$(@D)/abstract.lef THREADS=$(THREADS) $(RUN_LAYOUT) flow/views_lef.tcl \
	  > $(@D)/abstract.log 2>&1 || { tail -20 $(@D)/abstract.log; exit 1; }
	diff views/$(TOP).lef $(@D)/abstract.lef > $@.part || { head -20 $@.part; exit 1; }
	mv $@.part $@

.PHONY: g1333-abstract
g1333-abstract: $(G1333_SRC)/design.json
	$(G1333_FLOW_MAKE) $(G1333_FLOW)/floorplan/abstract.diff

# CHECKS OF THE GRADE
# The project's own checks of the grade's layout, which the grade's release
# 1.1.1 changes in metal only.
.PHONY: g1333-checks
g1333-checks: g1333-targets g1333-targets-bad g1333-scan-shift g1333-equiv g1333-bench-xstate g1333-views-check

# RELEASES 1.0.1 AND 1.1.1 AND THE GRADE'S RELEASE 1.1.1
# Releases 1.0 and 1.1 and the 1.333 GHz grade with bs_valid, reg_ack and
# reg_rdata gated by their domain's synchronised reset. Each is a metal-only
# change of its released layout on spare cells (flow/eco_reset_outputs.tcl).
# Its sources are its base's sources patched by release/reset_outputs.patch,
# which release 1.2 also carries, and by its own design patch; the released
# sources stay as they are, so that make still rebuilds each base exactly.
#
# Each release X of r101, r111 and g111 sets:
#   X_BASE_PATCHES  patches that make its base's sources from release 1.0's
#   X_SRC_AFTER     sources made first: release 1.1's bench reads its cases
#                   from release 1.1's copy of the sources
#   X_DESIGN_PATCH  its own paths and bench runs
#   X_BASE          its base's final database, which make rebuilds
#   X_BASE_CHECK    the command that holds that base to its release
#   X_SDC, X_CAPTURE_SDC, X_SETTINGS, X_PERIOD_NS  the base's constraints and settings
#   X_HELD_ALLOW, X_USED_SPARES, X_TARGETS_OPTIONS  the base's own project checks
#   X_CONFIG        its sign-off configuration
#   X_VIEWS         the folder of its committed views
RESET_PATCH := release/reset_outputs.patch
MENDED_VIEWS = $(RELEASED_VIEWS) $(if $($(1)_CAPTURE_SDC),$(TOP)_capture.sdc)

r101_BASE_PATCHES :=
r101_SRC_AFTER :=
r101_DESIGN_PATCH := release/1.0.1/design.patch
r101_BASE := $(FLOW)/final/$(TOP).odb
r101_BASE_CHECK := python3 flow/base_digest.py --def $(FLOW)/final/$(TOP).def --expect eco/base.sha256
r101_SDC := $(SDC)
r101_CAPTURE_SDC :=
r101_SETTINGS :=
r101_PERIOD_NS := 0.8333
r101_HELD_ALLOW := flow/held_registers.allow
r101_USED_SPARES := build/r101/flow/final/eco.rpt
r101_TARGETS_OPTIONS :=
r101_CONFIG := signoff/beam_decoder_1_0_1.toml
r101_VIEWS := views

r111_BASE_PATCHES := $(R11_PATCHES)
r111_SRC_AFTER := $(R11_SRC)/design.json
r111_DESIGN_PATCH := release/1.1.1/design.patch
r111_BASE := $(R11_FLOW)/final/$(TOP).odb
r111_BASE_CHECK := sha256sum -c eco/release_1_1.sha256
r111_SDC := $(SDC)
r111_CAPTURE_SDC :=
r111_SETTINGS :=
r111_PERIOD_NS := 0.8333
r111_HELD_ALLOW := eco/held_registers.allow
r111_USED_SPARES := $(R11_FLOW)/final/eco.rpt build/r111/flow/final/eco.rpt
r111_TARGETS_OPTIONS :=
r111_CONFIG := signoff/beam_decoder_1_1_1.toml
r111_VIEWS := views/1.1.1

g111_BASE_PATCHES := $(G1333_PATCHES)
g111_SRC_AFTER := $(R11_SRC)/design.json
g111_DESIGN_PATCH := release/1333-1.1.1/design.patch
g111_BASE := $(G1333_FLOW)/final/$(TOP).odb
g111_BASE_CHECK := sha256sum -c grade/1333/release.sha256
g111_SDC := $(G1333_SDC)
g111_CAPTURE_SDC := constraints/beam_decoder_capture.sdc
g111_SETTINGS := $(G1333_SETTINGS)
g111_PERIOD_NS := 0.75
g111_HELD_ALLOW := flow/held_registers.allow
g111_USED_SPARES := build/g111/flow/final/eco.rpt
g111_TARGETS_OPTIONS := $(G1333_TARGETS_OPTIONS)
g111_CONFIG := signoff/beam_decoder_1333_1_1_1.toml
g111_VIEWS := views/1333-1.1.1

# The base of the grade's release 1.1.1 is the grade's final layout, which the
# grade's own stages build. Release 1.1.1's is release 1.1's, which the rules
# of release 1.1 above build.
# The rule stands only where FLOW is release 1.0's, since the grade's own
# stages run in a make whose FLOW is the grade's.
ifneq ($(FLOW),$(G1333_FLOW))
$(G1333_FLOW)/final/$(TOP).odb: $(G1333_SRC)/design.json STAGE
	$(G1333_FLOW_MAKE) finish
endif

define mended_release
.PHONY: $(1)-src $(1)-synth $(1)-layout $(1)-gds $(1)-views $(1)-views-check $(1)-checks $(1)-signoff \
  $(1)-released $(1)-layout-check $(1)-unmended $(1)-targets $(1)-scan-shift $(1)-equiv $(1)-bench-xstate $(1)-bench $(1)-unit $(1)-cases-current

$(1)-src: build/$(1)/src/design.json

# The copy is patched in a folder of its own and then moved into place, so
# that a failed patch leaves no half-patched sources.
build/$(1)/src/design.json: $$($(1)_BASE_PATCHES) $(RESET_PATCH) $$($(1)_DESIGN_PATCH) $(R11_BASE) \
    $$($(1)_SRC_AFTER)
	rm -rf build/$(1)/src.new
	mkdir -p build/$(1)/src.new
	cp -r rtl tb tests model design.json build/$(1)/src.new/
	for patch in $$($(1)_BASE_PATCHES) $(RESET_PATCH) $$($(1)_DESIGN_PATCH); do \
	  patch -s -f -d build/$(1)/src.new -p1 --no-backup-if-mismatch < $$$$patch || exit 1; done
	rm -rf build/$(1)/src
	mv build/$(1)/src.new build/$(1)/src

$(1)_RTL = $$(shell python3 -c 'import json; print(" ".join(json.load(open("build/$(1)/src/design.json"))["files"]))' 2>/dev/null)

# The synthesis of the mended sources is the reference of the equivalence proofs.
$(1)-synth: build/$(1)/flow/synth/$(TOP).v

build/$(1)/flow/synth/$(TOP).v: build/$(1)/src/design.json $$($(1)_SDC) tools/synth.tcl STAGE
	$$(call run_stage, FLOW_OUT=$$(@D) FLOW_TOP=$(TOP) FLOW_RTL="$$($(1)_RTL)" FLOW_SDC=$$($(1)_SDC) \
	  THREADS=$(THREADS) $$(RUN_SYNTHESIS))

# METAL-ONLY CHANGE
# The base must equal its release before the change, and every cell must keep
# its master, place and orientation through it.
$(1)-layout: build/$(1)/flow/final/$(TOP).odb
	$(MAKE) --no-print-directory -j2 build/$(1)/flow/timing/slack.rpt
	@grep -v '^net \|^rerouted ' build/$(1)/flow/final/eco.rpt
	@cat build/$(1)/flow/timing/slack.rpt

build/$(1)/flow/final/$(TOP).odb: $$($(1)_BASE) flow/base_digest.py flow/setup.tcl $$($(1)_SETTINGS) \
    flow/metal_eco.tcl flow/eco_reset_outputs.tcl flow/scan_trace.tcl STAGE
	$$(call run_stage, $$($(1)_BASE_CHECK) \
	  && FLOW_SETTINGS=$$($(1)_SETTINGS) FLOW_OUT=$$(@D) FLOW_IN=$$< ECO_CHANGE=flow/eco_reset_outputs.tcl \
	  THREADS=$(ROUTE_THREADS) $$(RUN_LAYOUT) flow/metal_eco.tcl \
	  && test "$$$$(python3 flow/base_digest.py --def $$(basename $$<).def | cut -d' ' -f2)" \
	    = "$$$$(python3 flow/base_digest.py --def $$(@D)/$(TOP).def | cut -d' ' -f2)")

# TIMING OF THE CHANGE
# Every mode at SS and FF, on the base and on the mended layout, each extracted
# once and timed one corner to a session as sign-off does.
$(1)_TIMING = FLOW_SDC=$$($(1)_SDC) FLOW_SHIFT_SDC=$(SDC_SHIFT) \
  $$(if $$($(1)_CAPTURE_SDC),FLOW_CAPTURE_SDC=$$($(1)_CAPTURE_SDC)) THREADS=4 \
  openroad -no_init -no_splash -threads 4 -exit flow/metal_eco_timing.tcl

build/$(1)/flow/timing/before/metal_eco_timing.rpt: $$($(1)_BASE) $$($(1)_SDC) $(SDC_SHIFT) $$($(1)_CAPTURE_SDC) \
    flow/setup.tcl flow/metal_eco_timing.tcl STAGE
	$$(call run_stage, FLOW_IN_DEF=$$(basename $$<).def FLOW_OUT=$$(@D) $$($(1)_TIMING))

build/$(1)/flow/timing/after/metal_eco_timing.rpt: build/$(1)/flow/final/$(TOP).odb $$($(1)_SDC) $(SDC_SHIFT) \
    $$($(1)_CAPTURE_SDC) flow/setup.tcl flow/metal_eco_timing.tcl STAGE
	$$(call run_stage, FLOW_IN_DEF=build/$(1)/flow/final/$(TOP).def FLOW_OUT=$$(@D) $$($(1)_TIMING))

build/$(1)/flow/timing/slack.rpt: build/$(1)/flow/timing/before/metal_eco_timing.rpt \
    build/$(1)/flow/timing/after/metal_eco_timing.rpt flow/slack_table.py
	python3 flow/slack_table.py $$(wordlist 1,2,$$^) > $$@.part
	mv $$@.part $$@

# GDS, VIEWS AND CHECKS
$(1)-gds: build/$(1)/flow/gds/$(TOP).gds

build/$(1)/flow/gds/$(TOP).gds: build/$(1)/flow/final/$(TOP).odb flow/stream_gds.py STAGE
	$$(call run_stage, python3 flow/stream_gds.py --def build/$(1)/flow/final/$(TOP).def --out $$@)

$(1)_MAKE = $(MAKE) --no-print-directory DESIGN_JSON=build/$(1)/src/design.json CHECK_FLOW=build/$(1)/flow \
  CHECKS=build/$(1)/checks HELD_ALLOW=$$($(1)_HELD_ALLOW) USED_SPARES="$$($(1)_USED_SPARES)" \
  TARGETS_OPTIONS="$$($(1)_TARGETS_OPTIONS)" SDC=$$($(1)_SDC) SDC_CAPTURE=$$($(1)_CAPTURE_SDC) \
  FLOW_SETTINGS=$$($(1)_SETTINGS) VIEWS_FLOW=build/$(1)/flow VIEWS=build/$(1)/views \
  BENCH_DIR=build/$(1)/bench BENCH_PERIOD_NS=$$($(1)_PERIOD_NS)

$(1)-views: build/$(1)/src/design.json build/$(1)/flow/gds/$(TOP).gds
	$$($(1)_MAKE) views

$(1)-views-check: $(1)-views
	$$($(1)_MAKE) views-check

$(1)-targets: build/$(1)/src/design.json build/$(1)/flow/synth/$(TOP).v build/$(1)/flow/final/$(TOP).odb
	$$($(1)_MAKE) targets

$(1)-scan-shift: build/$(1)/src/design.json build/$(1)/flow/final/$(TOP).odb
	$$($(1)_MAKE) scan-shift

$(1)-equiv: build/$(1)/src/design.json build/$(1)/flow/synth/$(TOP).v build/$(1)/flow/final/$(TOP).odb
	$$($(1)_MAKE) equiv-eco

$(1)-bench-xstate $(1)-bench $(1)-unit $(1)-cases-current: $(1)-%: build/$(1)/src/design.json
	$$($(1)_MAKE) $$*

$(1)-checks: $(1)-targets $(1)-scan-shift $(1)-equiv $(1)-bench-xstate $(1)-views-check

# SIGN-OFF
$(1)-signoff: $(1)-layout $(1)-gds $(1)-views build/$(1)/flow/synth/$(TOP).v
	signoff run $$($(1)_CONFIG) --release -j $(SIGNOFF_THREADS)
	$(MAKE) $(1)-checks

# BEFORE THE MEND
# The bench runs base_reset and reg_reset must fail on the release's sources
# without the RTL mend, each for the fault that the mend removes: a copy of the
# sources made with the base's patches and the release's design patch alone.
$(1)-unmended: build/$(1)/src/design.json
	rm -rf build/$(1)/unmended
	mkdir -p build/$(1)/unmended/src
	cp -r rtl tb tests model design.json build/$(1)/unmended/src/
	for patch in $$($(1)_BASE_PATCHES) $$($(1)_DESIGN_PATCH); do \
	  patch -s -f -d build/$(1)/unmended/src -p1 --no-backup-if-mismatch < $$$$patch || exit 1; done
	sed -i 's|"build/$(1)/src/|"build/$(1)/unmended/src/|' build/$(1)/unmended/src/design.json
	! grep -q '"build/$(1)/src/' build/$(1)/unmended/src/design.json
	! $$($(1)_MAKE) DESIGN_JSON=build/$(1)/unmended/src/design.json BENCH_DIR=build/$(1)/unmended/bench \
	  BENCH_RUNS="base_reset reg_reset" bench
	grep -m1 'bs_valid is not low during the core reset' build/$(1)/unmended/bench/run_base_reset.log
	grep -m1 'during the register reset' build/$(1)/unmended/bench/run_reg_reset.log
	@echo "$(1)-unmended: base_reset and reg_reset fail without the mend"

# AS RELEASED
# The final layout and netlist must equal the released ones byte for byte, and
# so must the views.
$(1)-layout-check: build/$(1)/flow/final/$(TOP).odb
	sha256sum -c $$(dir $$($(1)_DESIGN_PATCH))release.sha256

$(1)-released: $(1)-layout-check $(1)-views
	for view in $$(call MENDED_VIEWS,$(1)); do cmp $$($(1)_VIEWS)/$$$$view build/$(1)/views/$$$$view || exit 1; done
endef

$(foreach release,r101 r111 g111,$(eval $(call mended_release,$(release))))

# RELEASE 1.2
# Release 1.1's function laid out anew at 833.3 ps with a clock gate on every
# SRAM clock pin, in release 1.0's outline and pins. Its sources are release
# 1.1's patched sources with the grade's drop flags and release 1.2's own
# patches on top.
R12 := build/r12
R12_SRC := $(R12)/src
R12_FLOW := $(R12)/flow
R12_PATCHES := eco/rtl.patch eco/tests.patch release/1.2/design.patch grade/1333/rtl.patch \
  release/1.2/sram_gates.patch release/reset_outputs.patch

.PHONY: r12-src

r12-src: $(R12_SRC)/design.json

$(R12_SRC)/design.json: $(R12_PATCHES) $(R11_BASE) $(R11_SRC)/design.json
	rm -rf $(R12_SRC).new
	mkdir -p $(R12_SRC).new
	cp -r rtl tb tests model design.json $(R12_SRC).new/
	for patch in $(R12_PATCHES); do \
	  patch -s -f -d $(R12_SRC).new -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	rm -rf $(R12_SRC)
	mv $(R12_SRC).new $(R12_SRC)

# LAYOUT OF RELEASE 1.2
# The stages of release 1.0 in a folder of their own, on release 1.2's sources
# and settings with release 1.0's constraints. The router's and timer's results
# are checked against release 1.2's own keys in tb/pending.
R12_SETTINGS := flow/settings_1_2.tcl
R12_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(R12_SRC)/design.json"))["files"]))' 2>/dev/null)
R12_FLOW_MAKE = $(MAKE) --no-print-directory FLOW=$(R12_FLOW) RTL="$(R12_RTL)" \
  SDC_CAPTURE=constraints/beam_decoder_capture.sdc FLOW_SETTINGS=$(R12_SETTINGS) \
  FLOW_SETTINGS_SOURCES=flow/sram_gates.tcl \
  PLACE_AFTER=$(R12_FLOW)/floorplan/abstract.diff ROUTE_PENDING=tb/pending ROUTE_PENDING_PREFIX=beam_decoder_1_2_ \
  SIGNOFF_CONFIG=signoff/beam_decoder_1_2.toml DESIGN_JSON=$(R12_SRC)/design.json CHECK_FLOW=$(R12_FLOW) \
  CHECKS=$(R12)/checks VIEWS_FLOW=$(R12_FLOW) VIEWS=$(R12)/views BENCH_DIR=$(R12)/bench \
  TARGETS_OPTIONS="$(R12_TARGETS_OPTIONS)" PICTURE_NAME=final_1_2 ECO_HOLD_MARGIN=$(R12_ECO_HOLD_MARGIN)

# The ECO stage times both corners in one session. On release 1.2's layout it
# read 0.3 ps more hold at FF than sign-off's session of one corner (run r15),
# so hold is repaired to 11 ps for sign-off's 10.
R12_ECO_HOLD_MARGIN := 11
R12_TARGETS_OPTIONS := --synchroniser-distance 2
R12_TARGETS := synth floorplan place chains cts route eco finish gds check-route early picture picture-final \
  views views-check targets targets-bad scan-shift equiv bench bench-xstate unit cases-current

.PHONY: $(addprefix r12-,$(R12_TARGETS)) r12-abstract

$(addprefix r12-,$(R12_TARGETS)): r12-%: $(R12_SRC)/design.json
	$(R12_FLOW_MAKE) $*

r12-abstract: $(R12_SRC)/design.json
	$(R12_FLOW_MAKE) $(R12_FLOW)/floorplan/abstract.diff

# SIGN-OFF OF RELEASE 1.2
# While release 1.2 has a row in tb/pending it cannot pass --release, so its
# run is then a whole run without it, whose verdict is SIGNOFF OPEN. The
# frozen check compares its final layout with release 1.0's, so release 1.0 is
# laid out first.
R12_RELEASE = $(if $(shell grep -s '^beam_decoder_1_2' tb/pending),,--release)

.PHONY: r12-signoff r12-checks
r12-signoff: $(R12_SRC)/design.json $(FLOW)/final/$(TOP).odb
	$(R12_FLOW_MAKE) gds views
	signoff run signoff/beam_decoder_1_2.toml $(R12_RELEASE) -j $(SIGNOFF_THREADS)
	$(MAKE) r12-checks

r12-checks: r12-targets r12-targets-bad r12-scan-shift r12-equiv r12-bench-xstate r12-views-check

# POWER BY PART
# Release 1.2's workload power from its whole sign-off, split as release 1.1's
# was (runs/power_1_1.rst): macros by pin, clock tree, registers and logic by
# unit, repair and hold buffers.
.PHONY: r12-power-table r111-power-table
r12-power-table:
	python3 flow/power_split.py build/signoff/beam_decoder_1_2/power --netlist $(R12_FLOW)/final/$(TOP).v \
	  --config signoff/beam_decoder_1_2.toml

r111-power-table:
	python3 flow/power_split.py build/signoff/beam_decoder-1.1.1/power --netlist build/r111/flow/final/$(TOP).v \
	  --config signoff/beam_decoder_1_1_1.toml

# CAPTURE MASKS OF RELEASE 1.2
# The flops that an SRAM output reaches through logic alone, in release 1.2's
# final netlist, beside release 1.1's (doc/integration.rst, "Scan capture").
.PHONY: r12-capture-masks
r12-capture-masks: $(R12_FLOW)/final/$(TOP).v $(R11_FLOW)/final/$(TOP).v flow/sram_loaded.tcl
	@mkdir -p $(R12)/loaded
	for layout in r12 r11; do \
	  LOADED_NETLIST=build/$$layout/flow/final/$(TOP).v LOADED_OUT=$(R12)/loaded/$$layout.txt THREADS=$(THREADS) \
	    $(RUN_LAYOUT) flow/sram_loaded.tcl > $(R12)/loaded/$$layout.log 2>&1 \
	    || { tail -20 $(R12)/loaded/$$layout.log; exit 1; }; \
	  echo "$$layout:"; cat $(R12)/loaded/$$layout.txt; done
