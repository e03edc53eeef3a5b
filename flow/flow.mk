FLOW_WORK := $(CURDIR)/build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/yawl_dlog/base
FLOW_CONSTRAINTS := constraints/func.sdc constraints/interfaces.sdc

# The platform's own list, which bars every xp cell, overwrites DONT_USE_CELLS, so the team's
# list goes on the command line.
FLOW_DONT_USE := DFFHQx4_ASAP7_75t_* SDF* ICG*

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) NUM_CORES=8 \
  DONT_USE_CELLS="$(FLOW_DONT_USE)"

.PHONY: synth floorplan place check-floorplan check-constraints flow-ci cts global-route detailed-route route-repair route-eco route-final-swap route finish flow-report clock-report gate-paths place-picture route-picture flow-clean

$(FLOW_WORK)/yawl_dlog.sdc: $(FLOW_CONSTRAINTS)
	mkdir -p $(FLOW_WORK)
	cat $^ > $@

synth: $(FLOW_WORK)/yawl_dlog.sdc
	$(ORFS) synth

floorplan: synth
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place

check-floorplan: place
	$(ORFS) run NUM_CORES=2 RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

check-constraints: place
	$(ORFS) run NUM_CORES=2 RUN_SCRIPT=$(CURDIR)/scripts/check_constraints.tcl RUN_LOG_NAME_STEM=check_constraints

# the flow's part of CI
flow-ci: check-floorplan check-constraints

# Each stage below starts again from the database of the stage before it, without checking what
# that database was built from.
cts:
	$(ORFS) do-cts

global-route:
	$(ORFS) do-5_1_grt

detailed-route:
	$(ORFS) do-5_2_route
	cp $(FLOW_RESULTS)/5_2_route.odb $(FLOW_RESULTS)/5_2_route_drt.odb
	$(MAKE) route-repair

# repair on extracted wires after detailed routing, from the router's own database
route-repair:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_repair.tcl RUN_LOG_NAME_STEM=5_2_route_repair \
	  ROUTE_REPAIR_STAGE=5_2_route_drt ROUTE_REPAIR_MARGIN_PS=0
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_swap.tcl RUN_LOG_NAME_STEM=5_2_route_swap \
	  ROUTE_REPAIR_STAGE=5_2_route_drt ROUTE_SWAP_OUTPUT=5_2_route_swap
	$(MAKE) route-eco

# new and resized cells after detailed routing, with an incremental route of their nets
# Setup keeps 10 ps: sign-off read the worst setup endpoint 3.2 ps worse than route repair did in
# run third-pass. The clock trim aims the port registers of clk at the 75th percentile of their
# arrivals at SS; a BUFx2 in front of a tree buffer added about 30 ps there. It runs only when a
# port register lies more than 40 ps from their mean, which leaves 10 ps of sign-off's 50 ps window
# for the other corners and sign-off's own extraction.
ROUTE_ECO_SETTINGS := ROUTE_ECO_CLOCK_SLEW_PS=60 ROUTE_ECO_CLOCK_SLEW_MARGIN_PS=10 \
  ROUTE_ECO_CLOCK_BUFFER=BUFx8_ASAP7_75t_L ROUTE_ECO_SETUP_MARGIN=10 ROUTE_ECO_HOLD_MARGIN=5 ROUTE_ECO_ROUNDS=5 ROUTE_ECO_WIDEN=2 \
  ROUTE_ECO_SCOPE=all ROUTE_ECO_END_ITER=0 ROUTE_ECO_SLEW_MARGIN=10 \
  ROUTE_ECO_SLEW_FIND_PCT=10 ROUTE_ECO_SLEW_NEW_PCT=30 ROUTE_ECO_SLEW_FIX_PCT=30 ROUTE_ECO_SLEW_NEAR_UM=10 \
  ROUTE_ECO_TRIM_PERCENTILE=75 ROUTE_ECO_TRIM_WINDOW_PS=40 ROUTE_ECO_TRIM_DELAY_PS=30 ROUTE_ECO_TRIM_BUFFER=BUFx2_ASAP7_75t_R

route-eco:
	$(ORFS) run NUM_CORES=4 CORNERS=typ RUN_SCRIPT=$(CURDIR)/flow/clock_slew.tcl RUN_LOG_NAME_STEM=5_2_clock_slew $(ROUTE_ECO_SETTINGS)
	$(ORFS) run CORNERS="slow typ fast" RUN_SCRIPT=$(CURDIR)/flow/route_eco.tcl RUN_LOG_NAME_STEM=5_2_route_eco $(ROUTE_ECO_SETTINGS)
	$(MAKE) route-final-swap
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

# The post-route stage repairs on the router's extraction and then routes every wire again, which
# moved log_ready's worst path from +31.3 to -12.9 ps at SS in run eighth-pass. The swaps of route
# repair run once more on the extraction of the new wires, with 5 ps of margin for the 2 ps by
# which sign-off read that path worse; they keep every outline and wire.
route-final-swap:
	cp $(FLOW_RESULTS)/5_2_route.odb $(FLOW_RESULTS)/5_2_route_eco.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_repair.tcl RUN_LOG_NAME_STEM=5_2_route_final_repair \
	  ROUTE_REPAIR_STAGE=5_2_route_eco ROUTE_REPAIR_MARGIN_PS=5
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_swap.tcl RUN_LOG_NAME_STEM=5_2_route_final_swap \
	  ROUTE_REPAIR_STAGE=5_2_route_eco ROUTE_SWAP_OUTPUT=5_2_route

route:
	$(ORFS) do-route

# def2stream takes the die rectangle as the GDS boundary, so the L replaces it
finish:
	$(ORFS) do-finish
	$(ORFS) do-gds
	$(PYTHON_EXE) scripts/gds_boundary.py $(FLOW_RESULTS)/6_final.def $(FLOW_RESULTS)/6_final.gds

# slack at both corners, clock tree and cell counts of one stage's database (STAGE=4_cts)
flow-report:
	$(ORFS) run NUM_CORES=2 RUN_SCRIPT=$(CURDIR)/flow/stage_report.tcl RUN_LOG_NAME_STEM=report_$(STAGE) REPORT_STAGE=$(STAGE)

# insertion delay and skew of each clock over every register, at SS and TT (STAGE=4_cts), and the
# clock tree's targets at SS; fails when a target is missed that signoff/pending does not list
clock-report:
	status=0; for corner in slow typ; do \
	  $(ORFS) run NUM_CORES=2 CORNERS=$$corner RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl \
	    CLOCK_STAGE=$(STAGE) RUN_LOG_NAME_STEM=clock_$(STAGE)_$$corner | grep -E "^CLOCK|^  |clock report" || status=1; \
	done; exit $$status

# worst setup paths from the control inputs to clock-gate enables, final database, SS
gate-paths:
	$(ORFS) run NUM_CORES=2 CORNERS=slow RUN_SCRIPT=$(CURDIR)/scripts/port_gate_paths.tcl RUN_LOG_NAME_STEM=port_gate_paths \
	  | grep -E "^PORT|VIOLATED|MET"

# layout pictures
place-picture:
	$(ORFS) -B 3_place.odb.def
	$(PYTHON_EXE) scripts/layout_picture.py $(FLOW_RESULTS)/3_place.odb.def $(FLOW_WORK)/yawl_dlog_place.png

route-picture:
	$(PYTHON_EXE) scripts/layout_picture.py $(FLOW_RESULTS)/6_final.def $(FLOW_WORK)/yawl_dlog_route.png

flow-clean:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects
