ECO_START ?= build/flow/results/asap7/yawl_dlog/base
ECO_ODB ?= $(ECO_START)/6_final.odb
ECO_DESIGN ?= $(ECO_ODB)
ECO_KIT := build/eco/kit
ECO_BASELINE := build/eco/baseline
ECO_PLATFORM := $(FLOW_HOME)/platforms/asap7
ECO_FLAVOURS := $(shell sed -n 's/^export ASAP7_USE_VT = //p' flow/config.mk)
ECO_OPENROAD := openroad -exit -no_init -threads 4

.PHONY: eco-kit eco-banned eco-baseline

# updated Liberty, layer RC and extraction rules, and the list of banned cells
eco-kit: $(ECO_KIT)/banned_cells.txt

$(ECO_KIT)/banned_cells.txt: eco/kit_update.py flow/config.mk
	python3 eco/kit_update.py --platform $(ECO_PLATFORM) --flavours $(ECO_FLAVOURS) --out $(ECO_KIT) --jobs 4

# banned instances by cell and unit; ECO_DESIGN may also name a netlist
ECO_LEFS := $(ECO_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach tag,$(patsubst %VT,%,$(ECO_FLAVOURS)),$(ECO_PLATFORM)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
  $(ECO_PLATFORM)/lef/fakeregfile_128x64.lef $(ECO_PLATFORM)/lef/fakeram_256x128.lef

eco-banned: $(ECO_KIT)/banned_cells.txt
	BANNED_DESIGN=$(ECO_DESIGN) BANNED_CELLS=$(ECO_KIT)/banned_cells.txt BANNED_TOP=yawl_dlog \
	  BANNED_LEFS="$(ECO_LEFS)" $(ECO_OPENROAD) eco/check_banned.tcl | grep -v -E "^(OpenROAD|Features|This program|Components|\[INFO ORD-0030)"

# timing of a routed database with the stock and the updated kit, SS and FF, extracted both ways
# SIGNOFF_MODE holds scan_en at 0, as sign-off does in mode func.
ECO_SESSION := ECO_PLATFORM=$(ECO_PLATFORM) ECO_KIT=$(ECO_KIT) ECO_ODB=$(ECO_ODB) SIGNOFF_MODE=1 \
  ECO_SDC_FILES="constraints/func.sdc constraints/interfaces.sdc" \
  ECO_MACRO_LIBS="$(ECO_PLATFORM)/lib/NLDM/fakeregfile_128x64.lib $(ECO_PLATFORM)/lib/NLDM/fakeram_256x128.lib"

eco-baseline: $(ECO_KIT)/banned_cells.txt
	mkdir -p $(ECO_BASELINE)
	ECO_ODB=$(ECO_ODB) ECO_RULES=$(ECO_PLATFORM)/rcx_patterns.rules ECO_SPEF=$(ECO_BASELINE)/stock.spef \
	  $(ECO_OPENROAD) eco/extract.tcl > $(ECO_BASELINE)/extract_stock.log
	ECO_ODB=$(ECO_ODB) ECO_RULES=$(ECO_KIT)/rcx_patterns.rules ECO_SPEF=$(ECO_BASELINE)/updated.spef \
	  $(ECO_OPENROAD) eco/extract.tcl > $(ECO_BASELINE)/extract_updated.log
	for corner in SS FF; do \
	  $(ECO_SESSION) ECO_CORNER=$$corner ECO_LABEL=stock ECO_LIB_DIR=$(ECO_PLATFORM)/lib/NLDM \
	    ECO_SPEF=$(ECO_BASELINE)/stock.spef $(ECO_OPENROAD) eco/baseline.tcl > $(ECO_BASELINE)/stock_$$corner.log; \
	  $(ECO_SESSION) ECO_CORNER=$$corner ECO_LABEL=updated ECO_LIB_DIR=$(CURDIR)/$(ECO_KIT)/lib \
	    ECO_SPEF=$(ECO_BASELINE)/updated.spef $(ECO_OPENROAD) eco/baseline.tcl > $(ECO_BASELINE)/updated_$$corner.log; \
	done
	for name in stock updated; do \
	  awk -v name=$$name '/^\*D_NET/ { total += $$3 } END { printf "baseline %-12s net capacitance %.2f pF\n", name, total }' $(ECO_BASELINE)/$$name.spef; \
	done
	grep -h -E "^baseline (stock|updated) (SS|FF)( +(setup|hold|xor)|: failing)" $(ECO_BASELINE)/stock_SS.log $(ECO_BASELINE)/updated_SS.log $(ECO_BASELINE)/stock_FF.log $(ECO_BASELINE)/updated_FF.log

# ECO on the frozen routed database, in a flow folder of its own
ECO_WORK := $(CURDIR)/build/eco/flow
ECO_RESULTS := $(ECO_WORK)/results/asap7/yawl_dlog/base
ECO_FROZEN := $(abspath $(ECO_START))
ECO_SWAP_MARGIN ?= 20
ECO_SETUP_MARGIN ?= 10
ECO_MAX_WIRE_UM ?= 100
ECO_ROUTE_ROUNDS ?= 8
# global: pin access, global route and detailed route of the whole design after the changed cells
# are legalized; all: every wire destroyed, old guides kept and incremental guides for the changed
# nets; changed: the changed nets alone, routed among the old wires
ECO_ROUTE_SCOPE ?= global
# The router runs to its own end: on run fourth-pass's database, runs cut at 20 iterations left 20
# markers and then 38, while the post-route stage's run of the whole design ended at 0.
ECO_ROUTE_END_ITER ?= 0
# The rounds after the first route the nets at and near the markers alone, each for at most 30
# iterations of the router, among the nets whose guides lie within 1, 2, 4 ... um of the markers
# (flow/incremental_route.tcl).
ECO_ROUTE_LATER_END_ITER ?= 30
ECO_ROUTE_GROWTH ?= 2
# With ECO_POST = 1 a second repair and route follow the route stage: repair on the routed ECO's
# own extraction, with the clock nets' parasitics of the frozen wires, and a route on the routed
# ECO's guides, those of the clock nets taken from the frozen database, a check of that route by the
# router's checker with scripted wire edits for its markers, and then a pass by threshold voltage
# alone on the extraction of the result.
ECO_POST ?= 1

# Threads of each flow session of the ECO. The router's result can change with the count, so a
# run's record gives it.
ECO_CORES ?= 8

# The kit update has the platform's file names, so LIB_DIR brings in the updated Liberty at every
# corner. The banned cells join the flow's own dont_use list.
ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ECO_WORK) NUM_CORES=$(ECO_CORES) \
  LIB_DIR=$(CURDIR)/$(ECO_KIT)/lib LAYER_PARASITICS_FILE=$(CURDIR)/$(ECO_KIT)/setRC.tcl \
  RCX_RULES=$(CURDIR)/$(ECO_KIT)/rcx_patterns.rules \
  DONT_USE_CELLS="$(FLOW_DONT_USE) $(shell cat $(ECO_KIT)/banned_cells.txt 2>/dev/null)"

# Repair buffers the nets whose pins come within 10% of a slew or capacitance limit on the extracted
# wires, or within 30% on the estimate where repair_design changed the driver or loads, and a buffer
# must clear 30% on the estimate of its new wires. The estimate is optimistic on long nets: the ECO
# of run ninth-pass had no miss on it after its second repair and 30 pins up to 367.9 ps against
# 320 ps on the wires routed after that.
ECO_SLEW_FIND_MARGIN_PCT ?= 10
ECO_SLEW_NEW_MARGIN_PCT ?= 30
ECO_SLEW_FIX_MARGIN_PCT ?= 30
ECO_SLEW_NEAR_UM ?= 10

ECO_STAGES = ECO_SLEW_FIND_MARGIN_PCT=$(ECO_SLEW_FIND_MARGIN_PCT) ECO_SLEW_NEW_MARGIN_PCT=$(ECO_SLEW_NEW_MARGIN_PCT) \
  ECO_SLEW_FIX_MARGIN_PCT=$(ECO_SLEW_FIX_MARGIN_PCT) \
  ECO_SLEW_NEAR_UM=$(ECO_SLEW_NEAR_UM) ECO_FLOW_DIR=$(CURDIR)/flow ECO_DIR=$(CURDIR)/eco ECO_START_ODB=$(ECO_FROZEN)/6_final.odb ECO_SPEF=$(ECO_RESULTS)/eco_0_start.spef \
  ECO_BANNED=$(CURDIR)/$(ECO_KIT)/banned_cells.txt ECO_SWAP_MARGIN=$(ECO_SWAP_MARGIN) \
  ECO_SWAP_ODB=$(ECO_RESULTS)/eco_1_swap.odb ECO_SWAP_LIST=$(ECO_RESULTS)/eco_1_swap.txt \
  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_MAX_WIRE_UM=$(ECO_MAX_WIRE_UM) ECO_REPAIR_ODB=$(ECO_RESULTS)/eco_2_repair.odb \
  ECO_ROUTE_ROUNDS=$(ECO_ROUTE_ROUNDS) ECO_ROUTE_SCOPE=$(ECO_ROUTE_SCOPE) ECO_ROUTE_END_ITER=$(ECO_ROUTE_END_ITER) \
  ECO_ROUTE_LATER_END_ITER=$(ECO_ROUTE_LATER_END_ITER) ECO_ROUTE_GROWTH=$(ECO_ROUTE_GROWTH) ECO_ROUTE_ODB=$(ECO_RESULTS)/eco_3_route.odb

.PHONY: eco eco-swap eco-repair eco-route eco-post eco-drc eco-final-repair eco-finish eco-changes eco-frozen eco-slvt eco-checks eco-handoff

# Each stage starts from the database of the stage before it, so make runs again only the stages
# after a changed script or database.
eco: eco-finish
eco-swap: $(ECO_RESULTS)/eco_1_swap.odb
eco-repair: $(ECO_RESULTS)/eco_2_repair.odb
eco-route: $(ECO_RESULTS)/eco_3_route.odb
eco-post: $(ECO_RESULTS)/eco_6_vt.odb
eco-final-repair: $(ECO_RESULTS)/eco_8_vt.odb
eco-drc: $(ECO_RESULTS)/eco_5_drc.txt
eco-finish: $(ECO_RESULTS)/6_final.gds

ECO_ROUTED := $(if $(filter 1,$(ECO_POST)),$(ECO_RESULTS)/eco_8_vt.odb,$(ECO_RESULTS)/eco_3_route.odb)

# frozen wires, extracted with the updated rules
$(ECO_RESULTS)/eco_0_start.spef: $(ECO_FROZEN)/6_final.odb $(ECO_KIT)/banned_cells.txt
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/extract.tcl RUN_LOG_NAME_STEM=eco_0_extract \
	  ECO_ODB=$< ECO_RULES=$(CURDIR)/$(ECO_KIT)/rcx_patterns.rules ECO_SPEF=$@

# banned instances to permitted cells of the same function, by setup slack at SS
$(ECO_RESULTS)/eco_1_swap.odb: $(ECO_RESULTS)/eco_0_start.spef eco/swap.tcl
	$(ECO_ORFS) run CORNERS=slow RUN_SCRIPT=$(CURDIR)/eco/swap.tcl RUN_LOG_NAME_STEM=eco_1_swap $(ECO_STAGES)

# slew, capacitance, setup and hold at SS and FF under the new capacitance
$(ECO_RESULTS)/eco_2_repair.odb: $(ECO_RESULTS)/eco_1_swap.odb eco/repair.tcl flow/slew_buffers.tcl
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/repair.tcl RUN_LOG_NAME_STEM=eco_2_repair $(ECO_STAGES)

# legalization of changed cells, incremental global and detailed route, fill
$(ECO_RESULTS)/eco_3_route.odb: $(ECO_RESULTS)/eco_2_repair.odb eco/route.tcl flow/incremental_route.tcl
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/route.tcl RUN_LOG_NAME_STEM=eco_3_route $(ECO_STAGES)

# the routed ECO extracted, repaired again and routed on its own guides
$(ECO_RESULTS)/eco_4_route.spef: $(ECO_RESULTS)/eco_3_route.odb
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/extract.tcl RUN_LOG_NAME_STEM=eco_4_extract \
	  ECO_ODB=$< ECO_RULES=$(CURDIR)/$(ECO_KIT)/rcx_patterns.rules ECO_SPEF=$@

$(ECO_RESULTS)/eco_4_repair.odb: $(ECO_RESULTS)/eco_4_route.spef eco/repair.tcl flow/slew_buffers.tcl eco/clock_spef.py
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/repair.tcl RUN_LOG_NAME_STEM=eco_4_repair $(ECO_STAGES) \
	  ECO_SWAP_ODB=$(ECO_RESULTS)/eco_3_route.odb ECO_SPEF=$< ECO_CLOCK_SPEF=$(ECO_RESULTS)/eco_0_start.spef \
	  ECO_REPAIR_ODB=$@

$(ECO_RESULTS)/eco_5_route.odb: $(ECO_RESULTS)/eco_4_repair.odb eco/route.tcl flow/incremental_route.tcl
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/route.tcl RUN_LOG_NAME_STEM=eco_5_route $(ECO_STAGES) \
	  $(ECO_ROUTE_5) ECO_ROUTE_ODB=$@

# markers that the router left without reporting them, found by its checker on the whole design
# and mended by the scripted wire edits of eco/wire_patches.tcl, or, for a marker without an edit,
# by the route stage again, which routes its nets and those near it once more (eco/route.tcl)
# ECO_DRC_STAGE runs the edits: stage name, start, result, and the settings of the route stage that
# made the start, which runs again with the markers that have no edit, and the edits once more
ECO_DRC_STAGE = $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/drc_fix.tcl RUN_LOG_NAME_STEM=$(1) $(ECO_STAGES) \
	  ECO_DRC_START=$(2) ECO_DRC_ODB=$(3) ECO_DRC_REROUTE=$(basename $(3))_markers.txt && \
	{ test ! -e $(basename $(3))_markers.txt || { \
	  $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/route.tcl RUN_LOG_NAME_STEM=$(1)_route $(ECO_STAGES) $(4) \
	    ECO_ROUTE_MARKERS=$(basename $(3))_markers.txt ECO_ROUTE_ODB=$(basename $(3))_route.odb && \
	  $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/drc_fix.tcl RUN_LOG_NAME_STEM=$(1)_again $(ECO_STAGES) \
	    ECO_DRC_START=$(basename $(3))_route.odb ECO_DRC_ODB=$(3) ECO_DRC_REROUTE=$(basename $(3))_markers_again.txt && \
	  test ! -e $(basename $(3))_markers_again.txt; }; } || { rm -f $(3); false; }

ECO_ROUTE_5 = ECO_START_ODB=$(ECO_RESULTS)/eco_3_route.odb ECO_REPAIR_ODB=$(ECO_RESULTS)/eco_4_repair.odb \
  ECO_ROUTE_SCOPE=all ECO_CLOCK_GUIDES=$(ECO_FROZEN)/6_final.odb
ECO_ROUTE_7 = ECO_START_ODB=$(ECO_RESULTS)/eco_6_vt.odb ECO_REPAIR_ODB=$(ECO_RESULTS)/eco_7_repair.odb \
  ECO_ROUTE_SCOPE=all ECO_CLOCK_GUIDES=$(ECO_FROZEN)/6_final.odb

$(ECO_RESULTS)/eco_5_drc.odb: $(ECO_RESULTS)/eco_5_route.odb eco/drc_fix.tcl eco/wire_patches.tcl eco/route.tcl
	$(call ECO_DRC_STAGE,eco_5_drc,$<,$@,$(ECO_ROUTE_5))

$(ECO_RESULTS)/eco_5_drc.txt: $(ECO_RESULTS)/eco_5_drc.odb
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/drc_fix.tcl RUN_LOG_NAME_STEM=eco_5_drc_check $(ECO_STAGES) \
	  ECO_DRC_START=$< ECO_DRC_REPORT=$@

# the last misses by threshold voltage alone, on the second route's own extraction
ECO_VT_MARGIN_PS ?= 3

$(ECO_RESULTS)/eco_6_route.spef: $(ECO_RESULTS)/eco_5_drc.odb $(ECO_RESULTS)/eco_5_drc.txt
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/extract.tcl RUN_LOG_NAME_STEM=eco_6_extract \
	  ECO_ODB=$< ECO_RULES=$(CURDIR)/$(ECO_KIT)/rcx_patterns.rules ECO_SPEF=$@

$(ECO_RESULTS)/eco_6_vt.odb: $(ECO_RESULTS)/eco_6_route.spef eco/vt_fix.tcl
	$(ECO_ORFS) run CORNERS="slow fast" RUN_SCRIPT=$(CURDIR)/eco/vt_fix.tcl RUN_LOG_NAME_STEM=eco_6_vt $(ECO_STAGES) \
	  ECO_ROUTE_ODB=$(ECO_RESULTS)/eco_5_drc.odb ECO_SPEF=$< ECO_VT_MARGIN_PS=$(ECO_VT_MARGIN_PS) ECO_VT_ODB=$@

# slew and capacitance misses and setup on the extraction of the threshold-voltage pass, mended as
# in the repairs with sizes and buffers, and hold, and then the third route of the whole design on
# its guides, the router's checker, an extraction and the threshold-voltage pass again. With no
# change the pass's database goes through.
# In a rerun of run ninth-pass's ECO with the slew step in its repairs, the second route took a
# BUFx24 that the second repair had added on scan_en to 350.6 ps at 90 loads, which that repair's
# estimate had put more than 30% under the limit.
# The margin allows for the third route's wires on the changed nets, which the repair estimates: in
# a rerun of run tenth-pass's ECO, the repair ended at +15.2 ps at SS on its estimate, and the third
# route's extraction read -0.9 ps, +1.0 ps after the threshold-voltage pass.
ECO_ROUTED_SETUP_MARGIN ?= 25

$(ECO_RESULTS)/eco_7_repair.odb: $(ECO_RESULTS)/eco_6_vt.odb eco/repair.tcl flow/slew_buffers.tcl
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/repair.tcl RUN_LOG_NAME_STEM=eco_7_repair $(ECO_STAGES) \
	  ECO_SWAP_ODB=$< ECO_SPEF=$(ECO_RESULTS)/eco_6_route.spef ECO_ROUTED_REPAIR=1 \
	  ECO_ROUTED_SETUP_MARGIN=$(ECO_ROUTED_SETUP_MARGIN) ECO_REPAIR_ODB=$@

# When the third route or the checker's route after it still has markers after its last round
# (a reason in a *-failed.txt, or the checker's markers in eco_7_drc_markers_again.txt), the final
# repair is dropped and the threshold-voltage pass's database goes on, with the reason in
# eco_8_vt.txt; the ECO's sign-off then reads the timing of that database. Any other failure
# stops the ECO.
ECO_THIRD_ROUTE_MISSES := $(ECO_RESULTS)/eco_7_route-failed.txt $(ECO_RESULTS)/eco_7_drc_route-failed.txt \
  $(ECO_RESULTS)/eco_7_drc_route_markers-failed.txt $(ECO_RESULTS)/eco_7_drc_markers_again.txt

$(ECO_RESULTS)/eco_8_vt.odb: $(ECO_RESULTS)/eco_7_repair.odb eco/route.tcl eco/drc_fix.tcl eco/vt_fix.tcl flow/incremental_route.tcl
	rm -f $(ECO_THIRD_ROUTE_MISSES) $(ECO_RESULTS)/eco_8_vt.txt
	if grep -q -x "changes 0" $(ECO_RESULTS)/eco_7_repair.txt; then \
	  cp $(ECO_RESULTS)/eco_6_vt.odb $@; \
	  echo "eco_8: the final repair changed no cell; eco_6_vt.odb goes on" > $(ECO_RESULTS)/eco_8_vt.txt; \
	elif $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/route.tcl RUN_LOG_NAME_STEM=eco_7_route $(ECO_STAGES) \
	    $(ECO_ROUTE_7) ECO_ROUTE_ODB=$(ECO_RESULTS)/eco_7_route.odb && \
	  { $(call ECO_DRC_STAGE,eco_7_drc,$(ECO_RESULTS)/eco_7_route.odb,$(ECO_RESULTS)/eco_7_drc.odb,$(ECO_ROUTE_7)); } && \
	  $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/drc_fix.tcl RUN_LOG_NAME_STEM=eco_7_drc_check $(ECO_STAGES) \
	    ECO_DRC_START=$(ECO_RESULTS)/eco_7_drc.odb ECO_DRC_REPORT=$(ECO_RESULTS)/eco_7_drc.txt && \
	  $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/extract.tcl RUN_LOG_NAME_STEM=eco_8_extract \
	    ECO_ODB=$(ECO_RESULTS)/eco_7_drc.odb ECO_RULES=$(CURDIR)/$(ECO_KIT)/rcx_patterns.rules ECO_SPEF=$(ECO_RESULTS)/eco_8_route.spef && \
	  $(ECO_ORFS) run CORNERS="slow fast" RUN_SCRIPT=$(CURDIR)/eco/vt_fix.tcl RUN_LOG_NAME_STEM=eco_8_vt $(ECO_STAGES) \
	    ECO_ROUTE_ODB=$(ECO_RESULTS)/eco_7_drc.odb ECO_SPEF=$(ECO_RESULTS)/eco_8_route.spef \
	    ECO_VT_MARGIN_PS=$(ECO_VT_MARGIN_PS) ECO_VT_ODB=$@; then \
	  echo "eco_8: the final repair's cells routed; eco_8_vt.odb is the threshold-voltage pass on the third route" \
	    > $(ECO_RESULTS)/eco_8_vt.txt; \
	else \
	  miss=$$(for file in $(ECO_THIRD_ROUTE_MISSES); do \
	    case $$file in \
	      *_again.txt) test ! -e $$file || echo "the checker's route left $$(grep -c 'violation type' $$file) markers";; \
	      *) test ! -e $$file || cat $$file;; \
	    esac; done); \
	  test -n "$$miss" || { echo "eco_8: the third route stopped with no record of markers"; exit 1; }; \
	  rm -f $@; cp $(ECO_RESULTS)/eco_6_vt.odb $@; \
	  { echo "eco_8: MISS: $$miss"; \
	    echo "eco_8: the final repair is dropped and eco_6_vt.odb goes on"; } | tee $(ECO_RESULTS)/eco_8_vt.txt; \
	fi

# final views as the frozen flow writes them, SPEF with the updated rules, GDS bounded by the L
$(ECO_RESULTS)/6_final.gds: $(ECO_ROUTED) scripts/gds_boundary.py
	cp $< $(ECO_RESULTS)/5_route.odb
	cp $(ECO_FROZEN)/6_final.sdc $(ECO_RESULTS)/5_route.sdc
	$(ECO_ORFS) do-finish
	$(ECO_ORFS) do-gds
	$(PYTHON_EXE) scripts/gds_boundary.py $(ECO_RESULTS)/6_final.def $@ || { rm -f $@; exit 1; }

# own checks of the ECO's database, or of the one that ECO_FINAL names
ECO_FINAL ?= $(ECO_RESULTS)/6_final.odb
ECO_QUIET := grep -v -E "^(OpenROAD|Features|This program|Components|\[INFO ORD-0030)"

eco-changes:
	CHANGES_FROZEN=$(ECO_FROZEN)/6_final.odb CHANGES_ODB=$(ECO_FINAL) CHANGES_LIMIT_PCT=20 \
	  $(ECO_OPENROAD) eco/check_changes.tcl | $(ECO_QUIET)

eco-frozen:
	FROZEN_START=$(ECO_FROZEN)/6_final.odb FROZEN_ODB=$(ECO_FINAL) $(ECO_OPENROAD) eco/check_frozen.tcl | $(ECO_QUIET)

eco-slvt:
	$(MAKE) --no-print-directory slvt SLVT_ODB=$(ECO_FINAL)

eco-checks:
	status=0; \
	$(MAKE) --no-print-directory eco-banned ECO_DESIGN=$(ECO_FINAL) || status=1; \
	$(MAKE) --no-print-directory eco-changes || status=1; \
	$(MAKE) --no-print-directory eco-frozen || status=1; \
	$(MAKE) --no-print-directory eco-slvt || status=1; \
	exit $$status

# hand-off views of the ECO, by the frozen design's own target on the ECO's flow folder and the
# updated Liberty
ECO_HANDOFF := build/eco/handoff

eco-handoff:
	$(MAKE) --no-print-directory handoff HANDOFF=$(ECO_HANDOFF) FLOW_WORK=$(ECO_WORK) LIB_DIR=$(CURDIR)/$(ECO_KIT)/lib
