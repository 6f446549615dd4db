# the project's own checks of the final database and netlist, beside the sign-off command;
# they check the database that exists and never start the flow
OWN := build/own
IDLE_ARGS ?=
FINAL_ODB ?= $(FLOW)/final.odb
SIGNOFF_FULL ?= build/signoff/full
FINAL_NETLIST = $(OWN)/$(notdir $(basename $(FINAL_ODB))).v
OWN_CHECKS := own-scan-shift own-x-after-reset own-vt-share own-floorplan own-route-layers own-clock-tree \
  own-bench-figures own-idle-patterns

.PHONY: own-checks own-netlist $(OWN_CHECKS)
own-checks: $(OWN_CHECKS)

# written once from the database, for every simulation below
own-netlist:
	python3 scripts/checks/gate_netlist.py $(FINAL_ODB)

own-scan-shift: own-netlist
	python3 scripts/checks/scan_shift.py $(FINAL_NETLIST)

own-x-after-reset: own-netlist
	python3 scripts/checks/x_after_reset.py $(FINAL_NETLIST)

own-idle-patterns: own-netlist
	python3 scripts/checks/idle_patterns.py $(FINAL_NETLIST) $(IDLE_ARGS)

own-vt-share:
	python3 scripts/checks/vt_share.py $(FINAL_ODB)

own-floorplan:
	python3 scripts/check_floorplan.py $(FLOW)/2_floorplan.odb $(FINAL_ODB)

own-route-layers:
	python3 scripts/checks/route_layers.py $(FINAL_ODB)

own-clock-tree:
	python3 scripts/checks/clock_tree.py $(FINAL_ODB)

own-bench-figures:
	python3 scripts/checks/bench_figures.py $(SIGNOFF_FULL)
