# gimli-lpm implementation
#
#   make walker-place        one level through a stage (synth, floorplan, place)
#   make place               every level through placement, partitions first
#   make ci-walker           the CI flow: walker through placement, then its checks
#   make walker-congestion   a global route estimate of a placed level (minutes)
#   make pictures            runs/LEVEL_place.png of each placed level
#
# Each level's stages run with a pinned thread count (cores_LEVEL), since
# the placer and router repeat exactly only at a fixed count: 4 for the
# walker and 8 for the others, so that both partitions run side by side
# (make -j2) on 15 cores.
#
# A stage reruns only when the content of one of its inputs changed (see
# flow/stage.tcl), so a restored build folder is taken as it stands.

cores_walker := 4
cores_dispatch := 8
cores_gimli_lpm := 8
export FLOW_HOME ?= /opt/orfs/flow

STAGE := tclsh flow/stage.tcl
PYTHON ?= $(or $(PYTHON_EXE),python3)
PARTITIONS := walker dispatch
LEVELS := $(PARTITIONS) gimli_lpm

# Each level reads its own constraints/LEVEL_flow.sdc. Until that file
# exists, a working copy in the build folder stands in.
flow_sdc = $(firstword $(wildcard constraints/$(1)_flow.sdc) build/$(1)/flow.sdc)
sdc_files = $(shell tclsh flow/sdc_files.tcl $(call flow_sdc,$(1)))

rtl := $(sort $(wildcard rtl/*.sv))
flow_common := flow/platform.tcl flow/common.tcl
level_setup = flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl

# The top's floorplan takes each partition's abstract, written from this stage.
ABSTRACT_FROM ?= final
abstracts := $(foreach p,$(PARTITIONS),build/$(p)/abstract.key)

.PHONY: synth floorplan place abstracts pictures ci-walker
synth: $(addsuffix -synth,$(LEVELS))
floorplan: $(addsuffix -floorplan,$(LEVELS))
place: $(addsuffix -place,$(LEVELS))
abstracts: $(addsuffix -abstract,$(PARTITIONS))
pictures: $(addsuffix -picture,$(LEVELS))

# stages of one level
define level_rules
.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-congestion $(1)-check $(1)-picture
$(1)-synth:
	@NUM_CORES=$(cores_$(1)) $(STAGE) $(1) synth synth.v -- flow/synth.tcl flow/platform.tcl flow/$(1)/setup.tcl $(rtl)

$(1)-floorplan: $(1)-synth
	@FLOW_SDC=$(call flow_sdc,$(1)) NUM_CORES=$(cores_$(1)) $(STAGE) $(1) floorplan floorplan.odb -- \
	  build/$(1)/synth.v flow/floorplan.tcl flow/scan_replace.tcl $(flow_common) \
	  $(call level_setup,$(1)) $(call sdc_files,$(1)) $(2)

$(1)-place: $(1)-floorplan
	@FLOW_SDC=$(call flow_sdc,$(1)) NUM_CORES=$(cores_$(1)) $(STAGE) $(1) place place.odb -- \
	  build/$(1)/floorplan.key flow/place.tcl flow/repair.tcl flow/ties.tcl flow/scan_stitch.tcl $(flow_common) \
	  $(call level_setup,$(1)) $(call sdc_files,$(1)) $(wildcard flow/$(1)/spares.tcl)

$(1)-congestion: $(1)-place
	@NUM_CORES=$(cores_$(1)) $(STAGE) $(1) congestion reports/place_congestion.txt -- \
	  build/$(1)/place.key flow/congestion.tcl $(flow_common) $(call level_setup,$(1))

$(1)-check: $(1)-place
	@LEVEL=$(1) openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

$(1)-picture: $(1)-place
	@LEVEL=$(1) FLOW_DIR=$(CURDIR)/flow BUILD_DIR=$(CURDIR)/build/$(1) PICTURE_DB=build/$(1)/place.odb \
	  PICTURE_SHAPES=build/$(1)/reports/place_shapes.txt \
	  openroad -exit -no_init -no_splash flow/picture.tcl > build/$(1)/logs/picture.log
	@$(PYTHON) flow/picture.py build/$(1)/reports/place_shapes.txt runs/$(1)_place.png
	@echo "runs/$(1)_place.png"
endef

$(foreach p,$(PARTITIONS),$(eval $(call level_rules,$(p),flow/partition_grid.tcl)))
$(eval $(call level_rules,gimli_lpm,flow/gimli_lpm/power.tcl $(abstracts)))

# timing and physical views of a partition for the top
define abstract_rules
.PHONY: $(1)-abstract
$(1)-abstract: $(1)-$(ABSTRACT_FROM)
	@FLOW_SDC=$(call flow_sdc,$(1)) ABSTRACT_FROM=$(ABSTRACT_FROM) NUM_CORES=$(cores_$(1)) $(STAGE) $(1) abstract \
	  "$(1).lef $(1)_slow.lib $(1)_typical.lib $(1)_fast.lib" -- \
	  build/$(1)/$(ABSTRACT_FROM).key flow/abstract.tcl flow/timing_view.tcl $(flow_common) \
	  $(call sdc_files,$(1))
endef

$(foreach p,$(PARTITIONS),$(eval $(call abstract_rules,$(p))))
gimli_lpm-floorplan: $(addsuffix -abstract,$(PARTITIONS))

# Clock tree, routing and the final database of a level that has its clock
# settings (flow/LEVEL/clock.tcl). The final database comes from the eco
# stage for the levels in ECO_LEVELS, else from the route stage. The eco
# stage repairs only the nets and hold endpoints that fail on extracted
# parasitics and routes only the nets it changed: on the walker's routed
# database of run 29 that was 23 nets, and sign-off passed slack and
# electrical on its final database (run 46). The dispatch takes it too, since
# one net of 40 loads in a reorder buffer reached 342 ps of slew at FF once
# routed and extracted, against 320 (run 49, first attempt).
ECO_LEVELS := walker dispatch
final_from = $(if $(filter $(1),$(ECO_LEVELS)),eco,route)
define closing_rules
.PHONY: $(1)-cts $(1)-route $(1)-eco $(1)-final
$(1)-cts: $(1)-place
	@FLOW_SDC=$(call flow_sdc,$(1)) NUM_CORES=$(cores_$(1)) $(STAGE) $(1) cts cts.odb -- \
	  build/$(1)/place.key flow/cts.tcl flow/repair.tcl flow/$(1)/clock.tcl flow/port_skew.tcl $(flow_common) \
	  $(call level_setup,$(1)) $(call sdc_files,$(1))

$(1)-route: $(1)-cts
	@FLOW_SDC=$(call flow_sdc,$(1)) NUM_CORES=$(cores_$(1)) $(STAGE) $(1) route route.odb -- \
	  build/$(1)/cts.key flow/route.tcl flow/repair.tcl flow/$(1)/clock.tcl flow/port_skew.tcl $(flow_common) \
	  $(call level_setup,$(1)) $(call sdc_files,$(1))

# ECO on the routed database: slew and hold on extracted parasitics
$(1)-eco: $(1)-route
	@FLOW_SDC=$(call flow_sdc,$(1)) NUM_CORES=$(cores_$(1)) $(STAGE) $(1) eco eco.odb -- \
	  build/$(1)/route.key flow/eco.tcl flow/eco_route.tcl flow/extract.tcl flow/repair.tcl flow/$(1)/clock.tcl flow/port_skew.tcl $(flow_common) \
	  $(call level_setup,$(1)) $(call sdc_files,$(1)) $(wildcard flow/$(1)/eco_settings.tcl) \
	  $(wildcard flow/$(1)/eco_override_vt.tcl)

$(1)-final: $(1)-$(call final_from,$(1))
	@FLOW_SDC=$(call flow_sdc,$(1)) FINAL_FROM=$(call final_from,$(1)) NUM_CORES=$(cores_$(1)) \
	  $(STAGE) $(1) final "final.odb final.gds" -- \
	  build/$(1)/$(call final_from,$(1)).key flow/final.tcl flow/$(1)/clock.tcl flow/port_skew.tcl $(flow_common) \
	  $(call level_setup,$(1)) $(call sdc_files,$(1))
endef

$(foreach l,$(LEVELS),$(if $(wildcard flow/$(l)/clock.tcl),$(eval $(call closing_rules,$(l)))))

# CI: the main partition through placement, and its floorplan and scan checks
ci-walker: walker-check

# Checks that every landing runs (.ci/run). Sign-off runs each get their own
# output folder, since a run empties its folder first.
SIGNOFF_CORES ?= 6
CONFIGS := $(addprefix signoff/,$(addsuffix .toml,$(LEVELS)))

.PHONY: ci ci-configs ci-model ci-bench ci-xprop ci-gating ci-early ci-scan
ci: ci-configs ci-model ci-bench ci-xprop ci-gating ci-walker ci-scan ci-early

ci-configs:
	@for config in $(CONFIGS) signoff/dispatch_eco.toml signoff/*.limits.toml; do signoff validate $$config || exit 1; done

ci-model:
	python3 model/gimli_model.py --selftest
	python3 model/build_cases.py --check

# testbench runs, coverage and mutants on the RTL
ci-bench:
	signoff run signoff/gimli_lpm.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/ci-bench

# no control output unknown after reset, in a four-state simulation
ci-xprop:
	scripts/xprop_check.sh

# every bench run with the clock gating checker bound into the design
ci-gating:
	scripts/gating_check.sh

# scan shift through every chain of the placed walker
ci-scan: ci-walker
	$(PYTHON) scripts/scan_flush.py walker build/walker/place.odb build/walker/reports/scan_chains.txt build/scan/ci-walker

# constraints and taps of every level, on the placed walker and on the
# synthesized netlists of the others
ci-early: ci-walker dispatch-synth gimli_lpm-synth
	signoff run signoff/walker.toml --early build/walker/place.odb -j $(SIGNOFF_CORES) --out build/signoff/ci-early-walker
	signoff run signoff/dispatch.toml --early build/dispatch/synth.v -j $(SIGNOFF_CORES) --out build/signoff/ci-early-dispatch
	signoff run signoff/gimli_lpm.toml --early build/gimli_lpm/synth.v -j $(SIGNOFF_CORES) --out build/signoff/ci-early-gimli_lpm

# Hand-off views of a routed level for chip integration: GDS, abstract LEF,
# Liberty at each corner (partitions), netlist, extracted SPEF, and the
# constraints of each mode written out whole (flow/handoff.tcl)
HANDOFF := build/handoff
define handoff_rules
.PHONY: $(1)-handoff
$(1)-handoff: $(1)-final $(if $(filter $(1),$(PARTITIONS)),$(1)-abstract)
	@FLOW_SDC=$(call flow_sdc,$(1)) NUM_CORES=$(cores_$(1)) $(STAGE) $(1) handoff \
	  "handoff/$(1).lef handoff/$(1)_func.sdc handoff/$(1)_shift.sdc" -- \
	  build/$(1)/final.key flow/handoff.tcl flow/handoff_sdc.tcl $(flow_common) \
	  $(call level_setup,$(1)) $(wildcard constraints/*.sdc)
	@rm -rf $(HANDOFF)/$(1) && mkdir -p $(HANDOFF)/$(1)
	@cp build/$(1)/handoff/* $(HANDOFF)/$(1)/
	@cp build/$(1)/final.gds $(HANDOFF)/$(1)/$(1).gds
	@cp build/$(1)/final.v $(HANDOFF)/$(1)/$(1).v
	@cp build/$(1)/final.spef $(HANDOFF)/$(1)/$(1).spef
	@$(if $(filter $(1),$(PARTITIONS)),cp build/$(1)/$(1)_slow.lib build/$(1)/$(1)_typical.lib build/$(1)/$(1)_fast.lib $(HANDOFF)/$(1)/)
	@echo "$(HANDOFF)/$(1): `ls $(HANDOFF)/$(1) | tr '\n' ' '`"
endef
$(foreach l,$(LEVELS),$(if $(wildcard flow/$(l)/clock.tcl),$(eval $(call handoff_rules,$(l)))))

.PHONY: handoff handoff-reports
handoff: $(addsuffix -handoff,$(LEVELS)) dispatch_eco-handoff

# each sign-off run's report and verdict lines beside its level's views
handoff-reports:
	@for run in $(SIGNOFF_RUNS); do \
	  [ -f build/signoff/$$run/report.json ] || { echo "handoff-reports: no sign-off run of $$run"; exit 1; }; \
	  mkdir -p $(HANDOFF)/$$run/signoff; \
	  cp build/signoff/$$run/report.json $(HANDOFF)/$$run/signoff/; \
	  cp build/signoff/$$run.log $(HANDOFF)/$$run/signoff/verdict.txt; \
	done

# Sign-off from a clean checkout: every level to GDS and its hand-off views,
# the owner-override ECO on the frozen dispatch, the command's full run at
# each level and the project's own checks. The levels run side by side (make
# -j4 below): each partition's sign-off beside the top's build, and the
# top's once both partitions' runs are in, since its levels check reads them.
# Every check runs even when an earlier one fails; the last lines list the
# verdicts, and make fails when any own check failed or any run is not PASS.
OWN := build/signoff/own
OWN_CHECKS := scan-walker scan-dispatch scan-gimli_lpm xprop gating flat flat-eco targets idle
SIGNOFF_RUNS := walker dispatch gimli_lpm dispatch_eco
signoff_cores_walker := 4
signoff_cores_dispatch := 4
signoff_cores_dispatch_eco := 4
signoff_cores_gimli_lpm := 12

.PHONY: signoff signoff-levels $(addprefix signoff-,$(SIGNOFF_RUNS)) $(addprefix own-,$(OWN_CHECKS))
signoff:
	@rm -rf $(OWN) && mkdir -p $(OWN) && rm -f $(addprefix build/signoff/,$(addsuffix .verdict,$(SIGNOFF_RUNS)))
	@$(MAKE) --no-print-directory -j4 -k signoff-levels; \
	status=0; \
	for run in $(SIGNOFF_RUNS); do \
	  verdict=`cat build/signoff/$$run.verdict 2>/dev/null || echo "not run (see the make output)"`; \
	  echo "sign-off $$run: $$verdict" | tee -a $(OWN)/verdicts.txt; \
	  [ "$$verdict" = PASS ] || status=1; \
	done; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory own-$$check > $(OWN)/$$check.log 2>&1; then \
	    echo "own check $$check: PASS" | tee -a $(OWN)/verdicts.txt; \
	  else \
	    echo "own check $$check: FAIL (build/signoff/own/$$check.log)" | tee -a $(OWN)/verdicts.txt; status=1; \
	  fi; \
	done; \
	$(MAKE) --no-print-directory handoff-reports || status=1; \
	exit $$status

signoff-levels: $(addprefix signoff-,$(SIGNOFF_RUNS)) dispatch_eco-handoff

# A run's verdict goes to build/signoff/RUN.verdict, and a failed run does
# not stop the others.
define signoff_level_rule
signoff-$(1): $(2)
	@mkdir -p build/signoff
	-signoff run signoff/$(1).toml -j $(signoff_cores_$(1)) --out build/signoff/$(1) --record 2>&1 | tee build/signoff/$(1).log
	@$(PYTHON) -c "import json; print(json.load(open('build/signoff/$(1)/report.json'))['verdict'])" \
	  > build/signoff/$(1).verdict || echo "no report" > build/signoff/$(1).verdict
endef
$(eval $(call signoff_level_rule,walker,walker-handoff))
$(eval $(call signoff_level_rule,dispatch,dispatch-handoff))
$(eval $(call signoff_level_rule,gimli_lpm,gimli_lpm-handoff signoff-walker signoff-dispatch))
$(eval $(call signoff_level_rule,dispatch_eco,dispatch_eco-build))

# scan shift through every chain of a level (at the top, through the
# partitions' chains too)
define own_scan_rule
own-scan-$(1):
	$(PYTHON) scripts/scan_flush.py $(1) build/$(1)/final.odb build/$(1)/reports/scan_chains.txt $(OWN)/scan-$(1) \
	  $(if $(filter $(1),$(PARTITIONS)),,--walker-db build/walker/final.odb --dispatch-db build/dispatch/final.odb)
endef
$(foreach l,$(LEVELS),$(eval $(call own_scan_rule,$(l))))

own-xprop:
	scripts/xprop_check.sh

own-gating:
	GATING_OUT=$(OWN)/gating scripts/gating_check.sh

# flat timing of the whole engine from the sign-off runs' netlists and
# parasitics
own-flat:
	FLAT_JOBS=2 FLAT_OUT=$(OWN)/flat scripts/flat_timing.sh

# the same with the ECO'd dispatch in place of the frozen one
own-flat-eco:
	FLAT_JOBS=2 FLAT_OUT=$(OWN)/flat-eco FLAT_DISPATCH_NETLIST=build/dispatch_eco/final.v \
	  FLAT_DISPATCH_SPEF=build/dispatch_eco/final.spef scripts/flat_timing.sh

own-targets:
	$(PYTHON) scripts/targets.py build/signoff/walker build/signoff/dispatch build/signoff/gimli_lpm

own-idle:
	$(PYTHON) scripts/idle_power.py --run --out $(OWN)/idle

# feed points of the top's mesh under the bump pads, for the sign-off drop
# check (generated, committed)
.PHONY: bump-sources
bump-sources: gimli_lpm-floorplan
	openroad -exit -no_init -no_splash scripts/bump_sources.tcl

# Owner-override ECO of release 1.0. rtl/ stays as frozen: make copies it to
# build/eco/rtl and applies the patches in eco/ there, failing on any hunk
# that does not apply exactly. eco-bench runs the bench on the patched RTL,
# or with ECO_NETLIST=FILE on that dispatch netlist with the kit's cells, from
# three random starts and from all ones as the sign-off gate simulation does.
ECO_PATCHES := eco/owner_override.patch
ECO_RTL := build/eco/rtl
ECO_TESTS ?= workload uniform3 backpressure rewrite idle_gaps idle_load core_reset ring_reset full256 ring reset_overlap hot_subtree
ECO_NETLIST ?=

.PHONY: eco-rtl eco-bench dispatch_eco-synth
eco-rtl:
	@rm -rf $(ECO_RTL) && mkdir -p $(ECO_RTL) && cp rtl/*.sv $(ECO_RTL)/
	@for patch in $(ECO_PATCHES); do \
	  patch -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch -d build/eco < $$patch > build/eco/patch.log \
	    || { cat build/eco/patch.log; echo "eco-rtl: $$patch does not apply to rtl/"; exit 1; }; \
	done
	@echo "$(ECO_RTL): rtl/ with $(ECO_PATCHES)"

eco-bench: eco-rtl
	python3 scripts/eco_bench.py --rtl $(ECO_RTL) --tests "$(ECO_TESTS)" \
	  $(if $(ECO_NETLIST),--netlist $(ECO_NETLIST) --out build/eco/gatesim,--out build/eco/bench)

# the patched dispatch synthesized as the frozen one is, for the ECO's
# equivalence check and as a netlist for eco-bench before the ECO exists
dispatch_eco-synth: eco-rtl
	@mkdir -p build/dispatch_eco/reports
	cd build/eco && LEVEL=dispatch FLOW_DIR=$(CURDIR)/flow BUILD_DIR=$(CURDIR)/build/dispatch_eco TMPDIR=/tmp \
	  NUM_CORES=4 yosys -c $(CURDIR)/flow/synth.tcl > $(CURDIR)/build/dispatch_eco/synth.log 2>&1
	@cat build/dispatch_eco/reports/synth_summary.txt

# The physical ECO on the frozen dispatch's final database (build/dispatch,
# copied from the signed-off build): spare cells beside each first-stride
# SRAM rewired, metal only, and the changed nets routed again. Its final
# stage is the flow's own, with extraction in a session of its own.
eco_flow = LEVEL=dispatch FLOW_DIR=$(CURDIR)/flow BUILD_DIR=$(CURDIR)/build/dispatch_eco TMPDIR=/tmp \
  FLOW_SDC=$(call flow_sdc,dispatch) NUM_CORES=8
eco_openroad = openroad -exit -no_init -no_splash -threads 8

.PHONY: dispatch_eco-edit dispatch_eco-route dispatch_eco-final
dispatch_eco-route: build/dispatch_eco/eco.odb

# the edits without routing, for eco-bench and equiv on build/dispatch_eco/eco_edit.v
dispatch_eco-edit:
	@mkdir -p build/dispatch_eco/logs build/dispatch_eco/reports
	@$(eco_flow) ECO_EDIT_ONLY=1 $(eco_openroad) flow/dispatch/eco_override.tcl > build/dispatch_eco/logs/eco_edit.log 2>&1 \
	  || { tail -n 30 build/dispatch_eco/logs/eco_edit.log; exit 1; }
	@cat build/dispatch_eco/reports/eco_edit_summary.txt
dispatch_eco-final: build/dispatch_eco/final.odb

# the ECO in the sign-off chain, once the frozen dispatch is built
.PHONY: dispatch_eco-build dispatch_eco-handoff
dispatch_eco-build: dispatch-final
	@$(MAKE) --no-print-directory dispatch_eco-synth dispatch_eco-final

# hand-off views of the ECO'd dispatch, as for every level
dispatch_eco-handoff: dispatch_eco-build
	@$(eco_flow) ABSTRACT_FROM=final $(eco_openroad) flow/abstract.tcl > build/dispatch_eco/logs/abstract.log 2>&1 \
	  || { tail -n 30 build/dispatch_eco/logs/abstract.log; exit 1; }
	@$(eco_flow) $(eco_openroad) flow/handoff.tcl > build/dispatch_eco/logs/handoff.log 2>&1 \
	  || { tail -n 30 build/dispatch_eco/logs/handoff.log; exit 1; }
	@rm -rf $(HANDOFF)/dispatch_eco && mkdir -p $(HANDOFF)/dispatch_eco
	@cp build/dispatch_eco/handoff/* $(HANDOFF)/dispatch_eco/
	@cp build/dispatch_eco/final.gds $(HANDOFF)/dispatch_eco/dispatch.gds
	@cp build/dispatch_eco/final.v $(HANDOFF)/dispatch_eco/dispatch.v
	@cp build/dispatch_eco/final.spef $(HANDOFF)/dispatch_eco/dispatch.spef
	@cp build/dispatch_eco/dispatch_slow.lib build/dispatch_eco/dispatch_typical.lib build/dispatch_eco/dispatch_fast.lib $(HANDOFF)/dispatch_eco/
	@echo "$(HANDOFF)/dispatch_eco: `ls $(HANDOFF)/dispatch_eco | tr '\n' ' '`"

build/dispatch_eco/eco.odb: build/dispatch/final.odb flow/dispatch/eco_override.tcl $(flow_common) \
    flow/dispatch/eco_override_timing.tcl flow/dispatch/eco_override_vt.tcl flow/dispatch/port_hold.tcl \
    flow/eco_route.tcl flow/extract.tcl flow/dispatch/setup.tcl flow/dispatch/clock.tcl flow/port_skew.tcl $(call sdc_files,dispatch)
	@mkdir -p build/dispatch_eco/logs build/dispatch_eco/reports
	@echo "dispatch_eco route: running, log in build/dispatch_eco/logs/eco.log"
	@$(eco_flow) $(eco_openroad) flow/dispatch/eco_override.tcl > build/dispatch_eco/logs/eco.log 2>&1 \
	  || { tail -n 30 build/dispatch_eco/logs/eco.log; rm -f $@; exit 1; }
	@cat build/dispatch_eco/reports/eco_summary.txt

build/dispatch_eco/final.odb: build/dispatch_eco/eco.odb flow/final.tcl
	@echo "dispatch_eco final: running, log in build/dispatch_eco/logs/final.log"
	@$(eco_flow) FINAL_FROM=eco $(eco_openroad) flow/final.tcl > build/dispatch_eco/logs/final.log 2>&1 \
	  || { tail -n 30 build/dispatch_eco/logs/final.log; rm -f $@; exit 1; }
	@cat build/dispatch_eco/reports/final_summary.txt
