include flow/config.mk

FLOW := build/flow
NUM_CORES ?= 8
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*
RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
ORFS_RESULTS := $(FLOW)/orfs/results/asap7/melaleuca_ipt/base

# yosys-abc hangs with a long TMPDIR where TERM is unset, as in CI
export TMPDIR := /tmp
export NUM_CORES

# $(call openroad,script): one stage in openroad, its log under build/flow/logs
openroad = openroad -no_init -no_splash -exit $(1) > $(FLOW)/logs/$(basename $(@F)).log 2>&1 \
  || (tail -30 $(FLOW)/logs/$(basename $(@F)).log; false)

.DELETE_ON_ERROR:
.PHONY: synth floorplan pdn global_place scan place cts global_route route eco final signoff own-checks ci ci-test ci-signoff ci-model image FORCE
synth: $(FLOW)/1_synth.v
floorplan: $(FLOW)/2_floorplan.odb
pdn: $(FLOW)/3_pdn.odb
global_place: $(FLOW)/4_1_global_place.odb
scan: $(FLOW)/4_2_scan.odb
place: $(FLOW)/4_3_place.odb
cts: $(FLOW)/5_1_cts.odb $(FLOW)/clock_report.txt
global_route: $(FLOW)/5_2_grt.odb
route: $(FLOW)/5_3_route.odb $(FLOW)/route_clock.txt
eco: $(FLOW)/5_4_eco.odb
final: $(FLOW)/final.gds $(FLOW)/final_timing.txt

# a stage runs again only when the content of its inputs changes
INPUTS_1_synth := design.json $(RTL) flow/config.mk
INPUTS_2_floorplan := $(FLOW)/1_synth.v flow/floorplan.tcl flow/scan_swap.tcl flow/regions.tcl flow/libraries.tcl
INPUTS_3_pdn := $(FLOW)/2_floorplan.odb flow/pdn.tcl flow/libraries.tcl flow/parasitics.tcl scripts/check_rails.tcl
INPUTS_4_1_global_place := $(FLOW)/3_pdn.odb flow/global_place.tcl flow/regions.tcl flow/libraries.tcl flow/parasitics.tcl
INPUTS_4_2_scan := $(FLOW)/4_1_global_place.odb flow/scan.tcl flow/scan_stitch.tcl flow/libraries.tcl
INPUTS_4_3_place := $(FLOW)/4_2_scan.odb flow/place.tcl flow/regions.tcl constraints/func.sdc flow/libraries.tcl flow/parasitics.tcl
INPUTS_5_1_cts := $(FLOW)/4_3_place.odb flow/cts.tcl constraints/func.sdc flow/corners.tcl flow/parasitics.tcl
INPUTS_5_2_grt := $(FLOW)/5_1_cts.odb flow/global_route.tcl constraints/func.sdc flow/corners.tcl flow/parasitics.tcl
INPUTS_5_3_route := $(FLOW)/5_2_grt.odb flow/detail_route.tcl
INPUTS_5_4_eco := $(FLOW)/5_3_route.odb flow/eco.tcl flow/eco_apply.tcl constraints/func.sdc flow/corners.tcl flow/parasitics.tcl
# the final stage reads the ECO stage's database; FINAL_FROM=5_3_route skips the ECO
FINAL_FROM ?= 5_4_eco
INPUTS_final := $(FLOW)/$(FINAL_FROM).odb flow/final.tcl

$(FLOW)/%.stamp: FORCE
	@mkdir -p $(@D)/logs
	@echo '$(DONT_USE) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER)' | cat - $(INPUTS_$*) | sha1sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
.PRECIOUS: $(FLOW)/%.stamp

$(FLOW)/2_floorplan.stamp: $(FLOW)/1_synth.v
$(FLOW)/3_pdn.stamp: $(FLOW)/2_floorplan.odb
$(FLOW)/4_1_global_place.stamp: $(FLOW)/3_pdn.odb
$(FLOW)/4_2_scan.stamp: $(FLOW)/4_1_global_place.odb
$(FLOW)/4_3_place.stamp: $(FLOW)/4_2_scan.odb
$(FLOW)/5_1_cts.stamp: $(FLOW)/4_3_place.odb
$(FLOW)/5_2_grt.stamp: $(FLOW)/5_1_cts.odb $(FLOW)/clock_report.txt
$(FLOW)/5_3_route.stamp: $(FLOW)/5_2_grt.odb
$(FLOW)/5_4_eco.stamp: $(FLOW)/5_3_route.odb $(FLOW)/route_clock.txt
$(FLOW)/final.stamp: $(FLOW)/$(FINAL_FROM).odb

# synthesis by the flow scripts, at the slow corner; the platform's list of cells not to use is replaced whole
$(FLOW)/1_synth.v: $(FLOW)/1_synth.stamp
	rm -rf $(FLOW)/orfs
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW)/orfs \
	  DONT_USE_CELLS='$(DONT_USE)' $(ORFS_RESULTS)/1_2_yosys.v > $(FLOW)/logs/1_synth.log 2>&1 \
	  || (tail -30 $(FLOW)/logs/1_synth.log; false)
	cp $(FLOW)/orfs/reports/asap7/melaleuca_ipt/base/synth_stat.txt $(FLOW)/logs/1_synth_stat.txt
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

$(FLOW)/2_floorplan.odb: $(FLOW)/2_floorplan.stamp
	NETLIST=$(FLOW)/1_synth.v OUTPUT=$@ $(call openroad,flow/floorplan.tcl)

$(FLOW)/3_pdn.odb: $(FLOW)/3_pdn.stamp
	INPUT=$(FLOW)/2_floorplan.odb OUTPUT=$@ $(call openroad,flow/pdn.tcl)
	INPUT=$@ openroad -no_init -no_splash -exit scripts/check_rails.tcl > $(FLOW)/logs/3_pdn_rails.log 2>&1 \
	  || { tail -15 $(FLOW)/logs/3_pdn_rails.log; false; }
	grep '^rails:' $(FLOW)/logs/3_pdn_rails.log

$(FLOW)/4_1_global_place.odb: $(FLOW)/4_1_global_place.stamp
	INPUT=$(FLOW)/3_pdn.odb OUTPUT=$@ $(call openroad,flow/global_place.tcl)

$(FLOW)/4_2_scan.odb: $(FLOW)/4_2_scan.stamp
	INPUT=$(FLOW)/4_1_global_place.odb OUTPUT=$@ $(call openroad,flow/scan.tcl)

$(FLOW)/4_3_place.odb: $(FLOW)/4_3_place.stamp
	INPUT=$(FLOW)/4_2_scan.odb OUTPUT=$@ $(call openroad,flow/place.tcl)

$(FLOW)/5_1_cts.odb: $(FLOW)/5_1_cts.stamp
	INPUT=$(FLOW)/4_3_place.odb OUTPUT=$@ $(call openroad,flow/cts.tcl)

# insertion delay, port register skew and clock-pin slew of the built tree, one corner a session;
# the slew at tt stops the flow above the limit less the margin that extraction adds
CLOCK_SLEW_MARGIN := 15
$(FLOW)/clock_report.txt: $(FLOW)/5_1_cts.odb scripts/clock_report.tcl
	rm -f $@
	for corner in SS TT FF; do \
	  CLOCK_SLEW_MARGIN=$(CLOCK_SLEW_MARGIN) CORNERS=$$corner INPUT=$< openroad -no_init -no_splash -exit scripts/clock_report.tcl > $(FLOW)/logs/clock_$$corner.log 2>&1 \
	    || { tail -5 $(FLOW)/logs/clock_$$corner.log; exit 1; }; \
	  sed -n '/^clock report/,$$p' $(FLOW)/logs/clock_$$corner.log >> $@; \
	done
	cat $@

$(FLOW)/5_2_grt.odb: $(FLOW)/5_2_grt.stamp
	INPUT=$(FLOW)/5_1_cts.odb OUTPUT=$@ $(call openroad,flow/global_route.tcl)

$(FLOW)/5_3_route.odb: $(FLOW)/5_3_route.stamp
	INPUT=$(FLOW)/5_2_grt.odb OUTPUT=$@ $(call openroad,flow/detail_route.tcl)

# clock-pin slew of the routed tree on extracted wires at tt, kept apart so that a miss keeps the routed database
$(FLOW)/route_clock.txt: $(FLOW)/5_3_route.odb scripts/clock_report.tcl
	CLOCK_SLEW_MARGIN=0 CORNERS=TT INPUT=$< openroad -no_init -no_splash -exit scripts/clock_report.tcl \
	  > $(FLOW)/logs/route_clock_TT.log 2>&1 || { tail -15 $(FLOW)/logs/route_clock_TT.log; exit 1; }
	sed -n '/^clock report/,$$p' $(FLOW)/logs/route_clock_TT.log > $@

# the last timing and slew repairs on extracted parasitics, routed incrementally
$(FLOW)/5_4_eco.odb: $(FLOW)/5_4_eco.stamp
	INPUT=$(FLOW)/5_3_route.odb OUTPUT=$(FLOW)/5_4_eco.swaps $(call openroad,flow/eco.tcl)
	INPUT=$(FLOW)/5_3_route.odb SWAPS=$(FLOW)/5_4_eco.swaps OUTPUT=$@ openroad -no_init -no_splash -exit flow/eco_apply.tcl \
	  > $(FLOW)/logs/5_4_eco_apply.log 2>&1 || (tail -30 $(FLOW)/logs/5_4_eco_apply.log; false)

# fill, the final database and netlist, then the gds streamed by klayout with the platform's layer map
$(FLOW)/final.odb: $(FLOW)/final.stamp
	INPUT=$(FLOW)/$(FINAL_FROM).odb OUTPUT=$@ $(call openroad,flow/final.tcl)

# timing of the routed block on extracted parasitics, one corner a session
$(FLOW)/final_timing.txt: $(FLOW)/final.odb flow/report.tcl constraints/func.sdc flow/corners.tcl flow/parasitics.tcl
	rm -f $@
	for corner in SS FF; do \
	  CORNERS=$$corner INPUT=$< openroad -no_init -no_splash -exit flow/report.tcl > $(FLOW)/logs/final_timing_$$corner.log 2>&1 \
	    || { tail -5 $(FLOW)/logs/final_timing_$$corner.log; exit 1; }; \
	  sed -n '/^timing at/,/^tns min/p' $(FLOW)/logs/final_timing_$$corner.log >> $@; \
	done
	cat $@

$(FLOW)/final.gds: $(FLOW)/final.odb flow/stream.py $(FLOW)/clock_report.txt
	klayout -zz -rd def_file=$(FLOW)/final.def -rd gds=$@ -rd platform=$(FLOW_HOME)/platforms/asap7 \
	  -rd cells='$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_R_220121a.gds $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_SL_220121a.gds' \
	  -r flow/stream.py > $(FLOW)/logs/final_gds.log 2>&1 || (tail -30 $(FLOW)/logs/final_gds.log; false)

# the whole flow to gds; every sign-off group, then the project's own checks of the final database,
# the staging case and the views; the checks run even when sign-off fails, and any failure fails the target
# SIGNOFF_ARGS=--record renews runs/signoff.csv, to be committed with the run record
SIGNOFF_ARGS ?=
signoff:
	$(MAKE) final
	signoff run signoff/melaleuca_ipt.toml $(SIGNOFF_ARGS) --out build/signoff/full; base=$$?; \
	  $(MAKE) own-checks && $(MAKE) bench-staging && $(MAKE) views && test $$base = 0

# ci: the flow through placement, held to its constraints, the grid and the floorplan
ci: $(FLOW)/4_3_place.odb
	INPUT=$< MODE=func $(call openroad,flow/ci_checks.tcl)
	INPUT=$< MODE=shift $(call openroad,flow/ci_checks.tcl)
	signoff run signoff/melaleuca_ipt.toml --early $< --out build/signoff-early
	python3 scripts/check_floorplan.py $(FLOW)/2_floorplan.odb $<

# the test command; with -k the flow runs even when the bench fails
ci-test: ci-signoff ci-model bench-staging ci

ci-model:
	python3 tests/test_model.py

ci-signoff:
	signoff run signoff/melaleuca_ipt.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci

# layout picture for the documents
image: $(FLOW)/4_3_place.odb
	INPUT=$< OUTPUT=$(FLOW)/placement_boxes.txt $(call openroad,flow/image.tcl)
	klayout -zz -rd boxes=$(FLOW)/placement_boxes.txt -rd png=runs/placement.png \
	  -rd title="melaleuca_ipt placed at $$(git rev-parse --short HEAD)" -r flow/image.py

# the project's own checks of the final database, kept in a file of their own
-include flow/own_checks.mk

# hand-off views of the final database
-include flow/views.mk

# layout picture and size by unit
include flow/image.mk

# the workload at the cone capacity of the latency limit
include sim/bench.mk
