# PROJECT CHECKS
# Each check judges the final layout unless CHECK_STAGE names an earlier stage
# (place, chains, cts or route).
TOP ?= beam_decoder
FLOW ?= build/flow
CHECK_FLOW ?= $(FLOW)
HELD_ALLOW ?= flow/held_registers.allow
USED_SPARES ?=
TARGETS_OPTIONS ?=
THREADS ?= 4
GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

CHECKS := build/checks
CHECK_STAGE ?= final
CHECK_FILE = $(if $(filter final,$(CHECK_STAGE)),$(TOP),$(CHECK_STAGE))
CHECK_ODB = $(CHECK_FLOW)/$(CHECK_STAGE)/$(CHECK_FILE).odb
CHECK_DEF = $(CHECK_FLOW)/$(CHECK_STAGE)/$(CHECK_FILE).def
CHECK_CHAINS = $(CHECK_FLOW)/$(CHECK_STAGE)/chains.txt
CHECK_NETLISTS = $(CHECKS)/netlist/$(CHECK_STAGE)
CHECK_SYNTH = $(CHECK_FLOW)/synth/$(TOP).v

DESIGN_JSON ?= design.json
CHECK_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
CHECK_MACROS := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["macros"]))')

.PHONY: targets targets-bad scan-shift equiv

# LAYOUT TARGETS
targets: $(CHECK_ODB)
	python3 flow/check_floorplan.py --def $(CHECK_DEF) --netlist $(CHECK_SYNTH) --stage $(CHECK_STAGE) \
	  $(if $(USED_SPARES),--used-spares $(USED_SPARES)) $(TARGETS_OPTIONS)
	python3 flow/check_held_registers.py --netlist $(if $(filter final,$(CHECK_STAGE)),$(CHECK_FLOW)/final/$(TOP).v,$(CHECK_SYNTH)) \
	  --liberty $(CHECK_LIBERTY) --allow $(HELD_ALLOW)

# Each target must fail on a copy of a good layout that misses it. The copies come
# from the layouts before and after stitching.
targets-bad: $(CHECK_FLOW)/place/place.odb $(CHECK_FLOW)/chains/chains.odb
	python3 tests/targets/bad_layouts.py --def $(CHECK_FLOW)/chains/chains.def --place-def $(CHECK_FLOW)/place/place.def \
	  --netlist $(CHECK_SYNTH) --out $(CHECKS)/targets_bad --jobs $(THREADS) $(TARGETS_OPTIONS)
	python3 tests/targets/bad_netlists.py --netlist $(CHECK_SYNTH) --liberty $(CHECK_LIBERTY) \
	  --out $(CHECKS)/held_bad --jobs $(THREADS)

# NETLISTS
# The whole netlist for simulation, and a copy without scan_out for the proof.
$(CHECK_NETLISTS)/$(TOP).v $(CHECK_NETLISTS)/$(TOP)_functional.v &: $(CHECK_ODB) tests/netlists.tcl
	@mkdir -p $(CHECK_NETLISTS)
	CHECK_LAYOUT=$(CHECK_ODB) CHECK_OUT=$(CHECK_NETLISTS) $(LAYPNR) -exit tests/netlists.tcl \
	  > $(CHECK_NETLISTS)/log 2>&1 || { tail -20 $(CHECK_NETLISTS)/log; exit 1; }

# SCAN SHIFT
# Cell models come from the kit's Liberty at run time and stay under build/.
SCAN := $(CHECKS)/scan
SCAN_MODELS := $(SCAN)/models

$(SCAN_MODELS)/cells.v $(SCAN_MODELS)/clock_gates.v $(SCAN_MODELS)/macros.v &: tests/scan/cell_models.py $(DESIGN_JSON)
	python3 tests/scan/cell_models.py $(SCAN_MODELS)

scan-shift: $(SCAN_MODELS)/cells.v $(CHECK_NETLISTS)/$(TOP).v tests/scan/tb_scan_shift.sv
	@test -f $(CHECK_CHAINS) || { echo "scan-shift: no chain list $(CHECK_CHAINS)"; exit 1; }
	@mkdir -p $(SCAN)
	@start=$$(date +%s); \
	$(POPPY) sim $(SCAN_MODELS)/cells.v $(SCAN_MODELS)/clock_gates.v $(SCAN_MODELS)/macros.v \
	  $(CHECK_NETLISTS)/$(TOP).v tests/scan/tb_scan_shift.sv --top tb_scan_shift --timescale 1ns/1ps -nospecify \
	  --threads 1 --build-threads $(THREADS) --cache $(SCAN)/cache +chains=$(CHECK_CHAINS) \
	  > $(SCAN)/$(CHECK_STAGE).log 2>&1; status=$$?; \
	grep '^chain ' $(SCAN)/$(CHECK_STAGE).log; \
	echo "scan-shift: $(CHECK_STAGE) in $$(($$(date +%s) - start)) s"; \
	[ $$status -eq 0 ] && grep -qx 'SCAN PASS' $(SCAN)/$(CHECK_STAGE).log \
	  || { tail -5 $(SCAN)/$(CHECK_STAGE).log; exit 1; }

# EQUIVALENCE
# eqcheck proves the stage's netlist against the RTL with scan_en held at 0. It
# takes its search hints from the stages that synthesis writes. It refuses a path
# through a link and inputs in its working folder, so it runs in the real folder
# with its inputs one level down. Only exit 0 passes; 2 is no answer.
EQUIV = $(CHECKS)/equiv/$(CHECK_STAGE)
EQUIV_BUDGET_S ?= 600
EQUIV_HINTS = $(CHECK_FLOW)/synth/stages
CHECK_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
CHECK_LIBERTY = $(foreach vt,LVT SLVT,$(addprefix $(CHECK_LIB_DIR)/asap7sc7p5t_,INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  SIMPLE_$(vt)_SS_nldm_211120.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
  SEQ_$(vt)_SS_nldm_220123.lib)) $(foreach macro,$(CHECK_MACROS),$(CHECK_LIB_DIR)/$(macro).lib)
CHECK_COMMA := ,
CHECK_EMPTY :=
CHECK_SPACE := $(CHECK_EMPTY) $(CHECK_EMPTY)

equiv: $(CHECK_NETLISTS)/$(TOP)_functional.v $(CHECK_RTL) tools/equiv.job
	@test -f $(EQUIV_HINTS)/hints.lec || { echo "equiv: synthesis left no stages in $(EQUIV_HINTS)"; exit 1; }
	@rm -rf $(EQUIV)
	@mkdir -p $(EQUIV)/in $(EQUIV)/out
	@echo "equiv: reference from the RTL, netlist of $(CHECK_STAGE)"
	@$(GATESYN) ref --top $(TOP) $(addprefix --lib ,$(CHECK_LIBERTY)) --remove-port scan_out --ignore-assertions \
	  --findings $(EQUIV)/in/reference.findings -o $(EQUIV)/in/reference.v $(CHECK_RTL) \
	  > $(EQUIV)/reference.log 2>&1 || { tail -20 $(EQUIV)/reference.log; exit 1; }
	@cp $< $(EQUIV)/in/
	@sed -e 's|@TOP@|$(TOP)|g' -e 's|@THREADS@|$(THREADS)|g' -e 's|@BUDGET@|$(EQUIV_BUDGET_S)|g' \
	  -e "s|@HINTS@|$$(readlink -f $(EQUIV_HINTS))|" \
	  -e "s|@LIBERTY@|$(subst $(CHECK_SPACE),$(CHECK_COMMA)$(CHECK_SPACE),$(patsubst %,'%',$(CHECK_LIBERTY)))|" \
	  tools/equiv.job > $(EQUIV)/job.yaml
	@cd "$$(readlink -f $(EQUIV))" && start=$$(date +%s) && \
	{ $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
	  grep 'Verdict' run.log; echo "equiv: $(CHECK_STAGE) in $$(($$(date +%s) - start)) s, exit $$status"; \
	  [ $$status -eq 0 ] || { tail -12 run.log | cut -c1-400; exit 1; }; }

# EQUIVALENCE OF A METAL-ONLY CHANGE
# The layout's netlist grew from the released synthesis, so no synthesis stage
# leads from the new RTL to it. The proof takes two steps: the new RTL against
# its own synthesis, with that synthesis's stages as hints, and that synthesis
# against the layout's netlist, cell for cell. Each must exit 0.
EQUIV_ECO = $(CHECKS)/equiv_eco
EQUIV_ECO_SYNTH = $(CHECK_FLOW)/synth/$(TOP).v

.PHONY: equiv-eco

equiv-eco: $(CHECK_NETLISTS)/$(TOP)_functional.v $(EQUIV_ECO_SYNTH) $(CHECK_RTL) tools/equiv.job
	@test -f $(EQUIV_HINTS)/hints.lec || { echo "equiv-eco: synthesis left no stages in $(EQUIV_HINTS)"; exit 1; }
	@rm -rf $(EQUIV_ECO)
	@mkdir -p $(EQUIV_ECO)/rtl/in $(EQUIV_ECO)/rtl/out $(EQUIV_ECO)/layout/in $(EQUIV_ECO)/layout/out
	@echo "equiv-eco: RTL against its synthesis"
	@$(GATESYN) ref --top $(TOP) $(addprefix --lib ,$(CHECK_LIBERTY)) --remove-port scan_out --ignore-assertions \
	  --findings $(EQUIV_ECO)/rtl/in/reference.findings -o $(EQUIV_ECO)/rtl/in/reference.v $(CHECK_RTL) \
	  > $(EQUIV_ECO)/rtl/reference.log 2>&1 || { tail -20 $(EQUIV_ECO)/rtl/reference.log; exit 1; }
	@sed -e 's/, scan_out);$$/);/' -e '/^  output \[15:0\] scan_out;$$/d' -e 's/\.Y(scan_out\[[0-9]*\])/.Y()/' \
	  $(EQUIV_ECO_SYNTH) > $(EQUIV_ECO)/rtl/in/$(TOP)_functional.v
	@! grep -q scan_out $(EQUIV_ECO)/rtl/in/$(TOP)_functional.v || { echo "equiv-eco: scan_out left in the synthesis"; exit 1; }
	@sed -e 's|@TOP@|$(TOP)|g' -e 's|@THREADS@|$(THREADS)|g' -e 's|@BUDGET@|$(EQUIV_BUDGET_S)|g' \
	  -e "s|@HINTS@|$$(readlink -f $(EQUIV_HINTS))|" \
	  -e "s|@LIBERTY@|$(subst $(CHECK_SPACE),$(CHECK_COMMA)$(CHECK_SPACE),$(patsubst %,'%',$(CHECK_LIBERTY)))|" \
	  tools/equiv.job > $(EQUIV_ECO)/rtl/job.yaml
	@cd "$$(readlink -f $(EQUIV_ECO)/rtl)" && start=$$(date +%s) && \
	{ $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
	  grep 'Verdict' run.log; echo "equiv-eco: RTL against synthesis in $$(($$(date +%s) - start)) s, exit $$status"; \
	  [ $$status -eq 0 ] || { tail -12 run.log | cut -c1-400; exit 1; }; }
	@echo "equiv-eco: synthesis against the netlist of $(CHECK_STAGE)"
	@$(GATESYN) ref --top $(TOP) $(addprefix --lib ,$(CHECK_LIBERTY)) --remove-port scan_out \
	  --findings $(EQUIV_ECO)/layout/in/reference.findings -o $(EQUIV_ECO)/layout/in/reference.v $(EQUIV_ECO_SYNTH) \
	  > $(EQUIV_ECO)/layout/reference.log 2>&1 || { tail -20 $(EQUIV_ECO)/layout/reference.log; exit 1; }
	@cp $< $(EQUIV_ECO)/layout/in/
	@sed -e 's|@TOP@|$(TOP)|g' -e 's|@THREADS@|$(THREADS)|g' -e 's|@BUDGET@|$(EQUIV_BUDGET_S)|g' -e '/^hints:/d' \
	  -e "s|@LIBERTY@|$(subst $(CHECK_SPACE),$(CHECK_COMMA)$(CHECK_SPACE),$(patsubst %,'%',$(CHECK_LIBERTY)))|" \
	  tools/equiv.job > $(EQUIV_ECO)/layout/job.yaml
	@cd "$$(readlink -f $(EQUIV_ECO)/layout)" && start=$$(date +%s) && \
	{ $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
	  grep 'Verdict' run.log; echo "equiv-eco: synthesis against $(CHECK_STAGE) in $$(($$(date +%s) - start)) s, exit $$status"; \
	  [ $$status -eq 0 ] || { tail -12 run.log | cut -c1-400; exit 1; }; }
