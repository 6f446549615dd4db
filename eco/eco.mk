# functional eco of release 1.2 on release 1.1's final database: the patched copy of the sources,
# its synthesis, the new cones of the changed registers, placement of the new cells alone, routing
# of the changed nets alone, and the final database, gds, timing, sign-off, own checks and views
ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_ORFS := $(ECO)/orfs/results/asap7/melaleuca_ipt/base
ECO_COPIED := rtl tb model tests sim
ECO_FROZEN := $(shell find $(ECO_COPIED) -name __pycache__ -prune -o -type f -print | LC_ALL=C sort)

# the three pass bits of the combiner's output register
ECO_REGISTERS := u_combiner/u_stage2/q[58]$$_DFF_P_,u_combiner/u_stage2/q[59]$$_DFF_P_,u_combiner/u_stage2/q[60]$$_DFF_P_

ECO_INPUTS_src := eco/threshold.patch eco/design_file.py design.json $(ECO_FROZEN)
ECO_INPUTS_1_synth := $(ECO)/src.stamp flow/config.mk
ECO_INPUTS_cones := $(ECO)/1_synth.v $(FLOW)/1_synth.v eco/cones.tcl eco/cells.tcl flow/libraries.tcl
ECO_INPUTS_6_1_place := $(FLOW)/final.odb $(ECO)/cones.txt eco/apply.tcl eco/cells.tcl
ECO_INPUTS_6_2_fill := $(ECO)/6_1_place.odb eco/fill.tcl
ECO_INPUTS_6_final := $(ECO)/6_2_fill.def $(FLOW)/final.def eco/route.py eco/held_wires.py eco/splice.py eco/final.tcl eco/check.tcl \
  flow/libraries.tcl

.PHONY: eco-src eco-synth eco-place eco-final eco-own eco-views ci-eco own-eco-thresholds

$(ECO)/%.stamp: FORCE
	@mkdir -p $(@D)/logs
	@echo '$(DONT_USE) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(ECO_REGISTERS)' | cat - $(ECO_INPUTS_$*) | sha1sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
.PRECIOUS: $(ECO)/%.stamp

$(ECO)/cones.stamp: $(ECO)/1_synth.v
$(ECO)/6_1_place.stamp: $(FLOW)/final.odb $(ECO)/cones.txt
$(ECO)/6_2_fill.stamp: $(ECO)/6_1_place.odb
$(ECO)/6_final.stamp: $(ECO)/6_2_fill.odb $(FLOW)/final.odb

eco-src: $(ECO_SRC)/.patched
eco-synth: $(ECO)/1_synth.v
eco-place: $(ECO)/6_2_fill.odb
eco-final: $(ECO)/6_final.gds $(ECO)/final_timing.txt

# the frozen sources copied and patched, with a design file of their own
$(ECO_SRC)/.patched: $(ECO)/src.stamp
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -a $(ECO_COPIED) $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch < eco/threshold.patch
	python3 eco/design_file.py design.json $(ECO_SRC) $(ECO)/design.json
	touch $@

# synthesis of the patched copy with the settings of release 1.1
$(ECO)/1_synth.v: $(ECO)/1_synth.stamp $(ECO_SRC)/.patched
	rm -rf $(ECO)/orfs
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ECO)/orfs \
	  DONT_USE_CELLS='$(DONT_USE)' VERILOG_FILES='$(addprefix $(CURDIR)/$(ECO_SRC)/,$(RTL))' \
	  $(ECO_ORFS)/1_2_yosys.v > $(ECO)/logs/1_synth.log 2>&1 || (tail -30 $(ECO)/logs/1_synth.log; false)
	cp $(ECO)/orfs/reports/asap7/melaleuca_ipt/base/synth_stat.txt $(ECO)/logs/1_synth_stat.txt
	cp $(ECO_ORFS)/1_2_yosys.v $@

# the fan-in cones of the changed registers in the new netlist, and in release 1.1's for the bounds
# of the eco's own targets
$(ECO)/cones.txt: $(ECO)/cones.stamp
	NETLIST=$(ECO)/1_synth.v REGISTERS='$(ECO_REGISTERS)' OUTPUT=$@ openroad -no_init -no_splash -exit eco/cones.tcl \
	  > $(ECO)/logs/cones.log 2>&1 || (tail -30 $(ECO)/logs/cones.log; false)
	NETLIST=$(FLOW)/1_synth.v REGISTERS='$(ECO_REGISTERS)' OUTPUT=$(ECO)/cones_release_1_1.txt \
	  openroad -no_init -no_splash -exit eco/cones.tcl > $(ECO)/logs/cones_release_1_1.log 2>&1 \
	  || (tail -30 $(ECO)/logs/cones_release_1_1.log; false)
	grep '^eco cones: [0-9]* cells' $(ECO)/logs/cones.log $(ECO)/logs/cones_release_1_1.log

# the cones into the routed block, dead gates swept, new cells placed with every other cell locked
$(ECO)/6_1_place.odb: $(ECO)/6_1_place.stamp
	INPUT=$(FLOW)/final.odb CONES=$(ECO)/cones.txt OUTPUT=$@ openroad -no_init -no_splash -exit eco/apply.tcl \
	  > $(ECO)/logs/6_1_place.log 2>&1 || (tail -30 $(ECO)/logs/6_1_place.log; false)
	grep '^eco:' $(ECO)/logs/6_1_place.log

$(ECO)/6_2_fill.odb: $(ECO)/6_2_fill.stamp
	INPUT=$(ECO)/6_1_place.odb FILLERS=$(ECO)/6_1_place.fillers OUTPUT=$@ openroad -no_init -no_splash -exit eco/fill.tcl \
	  > $(ECO)/logs/6_2_fill.log 2>&1 || (tail -30 $(ECO)/logs/6_2_fill.log; false)
	grep '^eco:' $(ECO)/logs/6_2_fill.log

# the changed nets routed in a scratch session and put into the placed def, then the router's own
# check of the final block around them, as a report; sign-off judges the markers
$(ECO)/6_final.odb: $(ECO)/6_final.stamp
	INPUT=$(ECO)/6_2_fill.def CHANGES=$(ECO)/6_1_place.changes OUTPUT=$(ECO)/6_3_scratch.def \
	  openroad -python -no_init -no_splash -exit eco/route.py > $(ECO)/logs/6_3_route.log 2>&1 \
	  || (tail -30 $(ECO)/logs/6_3_route.log; false)
	grep '^eco route' $(ECO)/logs/6_3_route.log
	python3 eco/splice.py $(ECO)/6_2_fill.def $(ECO)/6_3_scratch.def $(FLOW)/final.def $(ECO)/6_3_route.def
	INPUT=$(ECO)/6_3_route.def OUTPUT=$@ openroad -no_init -no_splash -exit eco/final.tcl \
	  > $(ECO)/logs/6_final.log 2>&1 || (tail -30 $(ECO)/logs/6_final.log; false)
	INPUT=$@ NETS=$(ECO)/6_3_route.def.nets REPORT=$(ECO)/logs/6_check.rpt openroad -no_init -no_splash -exit eco/check.tcl \
	  > $(ECO)/logs/6_check.log 2>&1 || (tail -30 $(ECO)/logs/6_check.log; rm -f $@; false)
	grep '^eco check: [0-9]' $(ECO)/logs/6_check.log

$(ECO)/6_final.gds: $(ECO)/6_final.odb flow/stream.py
	klayout -zz -rd def_file=$(ECO)/6_final.def -rd gds=$@ -rd platform=$(FLOW_HOME)/platforms/asap7 \
	  -rd cells='$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_R_220121a.gds $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_SL_220121a.gds' \
	  -r flow/stream.py > $(ECO)/logs/6_final_gds.log 2>&1 || (tail -30 $(ECO)/logs/6_final_gds.log; false)

$(ECO)/final_timing.txt: $(ECO)/6_final.odb flow/report.tcl constraints/func.sdc flow/corners.tcl flow/parasitics.tcl
	rm -f $@
	for corner in SS FF; do \
	  CORNERS=$$corner INPUT=$< openroad -no_init -no_splash -exit flow/report.tcl > $(ECO)/logs/final_timing_$$corner.log 2>&1 \
	    || { tail -5 $(ECO)/logs/final_timing_$$corner.log; exit 1; }; \
	  sed -n '/^timing at/,/^tns min/p' $(ECO)/logs/final_timing_$$corner.log >> $@; \
	done
	cat $@

# the eco's own checks on its netlist, and its views
ECO_BENCH := --bench $(ECO_SRC)/tb/melaleuca_ipt_tb.sv --cases $(ECO_SRC)/tests/cases
eco-own:
	$(MAKE) own-checks FINAL_ODB=$(ECO)/6_final.odb SIGNOFF_FULL=build/signoff/eco IDLE_ARGS='$(ECO_BENCH)'
	$(MAKE) own-eco-thresholds

# the new threshold test fails on release 1.1's netlist and passes on the eco's
own-eco-thresholds: eco-src
	$(MAKE) own-netlist
	$(MAKE) own-netlist FINAL_ODB=$(ECO)/6_final.odb
	python3 scripts/checks/eco_thresholds.py $(OWN)/final.v --expect fail $(ECO_BENCH)
	python3 scripts/checks/eco_thresholds.py $(OWN)/6_final.v --expect pass $(ECO_BENCH)

eco-views:
	$(MAKE) views VIEWS_ODB=$(ECO)/6_final.odb VIEWS_GDS=$(ECO)/6_final.gds VIEWS=build/views-eco

# in ci: the new function judged on the patched copy
ci-eco: eco-src
	cd $(ECO_SRC) && python3 tests/test_model.py
	signoff run signoff/melaleuca_ipt_eco.toml --only design,bench --out build/signoff-ci-eco


# the eco's changes by name, written to runs/eco_changes.txt with the run that made them
ECO_RUN ?= unnamed
.PHONY: eco-changes
eco-changes:
	python3 eco/changes_record.py $(ECO) $(ECO_RUN) runs/eco_changes.txt
