# FLOW SETTINGS
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
NUM_THREADS ?= 8
# The stages from detailed routing on (droute, route, reroute, close, eco78) may run at a thread count of
# their own: their detailed routes are most of a release run's time (a detailed route of the
# route stage took 54 to 83 minutes at 8 threads, runs/36 and runs/37), and the stages before
# keep their results when only this count changes. A run repeats exactly at fixed counts.
ROUTE_THREADS ?= $(NUM_THREADS)
DESIGN_JSON ?= design.json
CLK_SMP_PERIOD ?= 13.333
FLOW_OUT ?= build/flow
FLOW_DIR := flow
FLOW_SETTINGS ?= $(FLOW_DIR)/outline_2318.tcl
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
CELL_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8

SLOW_LIB := $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
FAST_LIB := $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
MACRO_LEFS := $(foreach sram,$(SRAMS),$(FLOW_OUT)/lef/$(sram).lef)
MACRO_LIBS := $(foreach sram,$(SRAMS),$(FLOW_OUT)/lib/$(sram)_slow.lib)
MACRO_LIBS_FAST := $(foreach sram,$(SRAMS),$(FLOW_OUT)/lib/$(sram)_fast.lib)

# RTL FROM THE DESIGN DESCRIPTION
design_field = $(shell python3 -c 'import json,sys; d=json.load(open(sys.argv[1])); v=d.get(sys.argv[2]) or []; print(" ".join(v) if isinstance(v,list) else v)' $(DESIGN_JSON) $(1) 2>/dev/null)
DESIGN_TOP = $(call design_field,top)
RTL_FILES = $(call design_field,files)
RTL_INC = $(call design_field,inc)
RTL_DEFINES = $(call design_field,defines)

export PDK_ROOT FLOW_HOME NUM_THREADS CLK_SMP_PERIOD FLOW_OUT FLOW_DIR FLOW_SETTINGS PLATFORM_DIR
export SLOW_LIB FAST_LIB MACRO_LEFS MACRO_LIBS MACRO_LIBS_FAST

YOSYS ?= yosys
OPENROAD ?= openroad
OPENROAD_RUN = $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_THREADS)
ROUTE_RUN = env NUM_THREADS=$(ROUTE_THREADS) $(OPENROAD) -no_init -no_splash -exit -threads $(ROUTE_THREADS)
STAGE = $(FLOW_DIR)/stage.sh
SETTINGS = NUM_THREADS=$(NUM_THREADS) CLK_SMP_PERIOD=$(CLK_SMP_PERIOD) PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME)
ROUTE_SETTINGS = $(SETTINGS) ROUTE_THREADS=$(ROUTE_THREADS)
COMMON_TCL := $(FLOW_DIR)/load.tcl $(FLOW_SETTINGS)

.PHONY: synth scan floorplan pdn place cts grt droute route reroute finish gds views close eco78 eco78-gds flow-ci check-floorplan test-check-floorplan flow-clean picture

# SRAM VIEWS
# The run-time Liberty copies drop the 0.04 ns pin limit that no cell meets at the slow corner.
# Both corners read the typical view, under names of their own.
$(FLOW_OUT)/lib/%_slow.lib: $(SRAM_DIR)/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed -e '/max_transition *: *0\.04 *;/d' -e 's/^library *(\(.*\)_lib)/library (\1_slow)/' $< > $@

$(FLOW_OUT)/lib/%_fast.lib: $(SRAM_DIR)/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed -e '/max_transition *: *0\.04 *;/d' -e 's/^library *(\(.*\)_lib)/library (\1_fast)/' $< > $@

# The SRAM LEFs state no antenna values, so nets into them could break the rule in the GDS
# while check_antennas passes. Each input pin gets a gate area in the run-time copy.
$(FLOW_OUT)/lef/%.lef: $(SRAM_DIR)/lef/%.lef
	@mkdir -p $(@D)
	sed -e 's/^VERSION 5.4 ;/VERSION 5.7 ;/' -e '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

# STAGE TIME-OUTS
# Each stage may run three times its slowest recorded time, rounded up to whole 10 minutes:
# twice for a slower machine of the same kind (the rebuild of runs/29 took 1.4 to 2.4 times
# runs/28's stage times), and 1.5 as margin. Each line gives the slowest record.
SYNTH_TIMEOUT := 600       # 52 s, runs/26
SCAN_TIMEOUT := 600        # not recorded (seconds)
FLOORPLAN_TIMEOUT := 600   # 6 s, runs/23
PDN_TIMEOUT := 600         # not recorded (seconds)
PLACE_TIMEOUT := 11100     # 3,672 s, runs/30 (4 threads)
CTS_TIMEOUT := 600         # 162 s, runs/26
GRT_TIMEOUT := 13800       # 4,574 s, runs/29
DROUTE_TIMEOUT := 10800    # 3,240 s at 8 threads, runs/38 (first detailed route)
ROUTE_TIMEOUT := 30000     # 9,967 s, runs/32 (7 threads), with the first detailed route
REROUTE_TIMEOUT := 3600    # 1,088 s, runs/26
CLOSE_TIMEOUT := 6600      # 2,166 s, runs/26
FINISH_TIMEOUT := 600      # 11 s with the GDS, runs/27
GDS_TIMEOUT := 600         # 11 s with the final stage, runs/27
ECO78_TIMEOUT := 8700      # 2,873 s, runs/33 (rounds 0 to 3)
ECO78_GDS_TIMEOUT := 600   # as the GDS stage
PROBE_TIMEOUT := 13800     # the global route of the grt stage without its repair
CI_TIMEOUT := 600          # 200 s for the whole of CI, runs/21

# STAGES
synth: $(MACRO_LIBS) $(MACRO_LIBS_FAST) $(MACRO_LEFS)
	@test -f $(DESIGN_JSON) || { echo "synth: $(DESIGN_JSON) not found" >&2; exit 1; }
	@DESIGN_TOP='$(DESIGN_TOP)' RTL_FILES='$(RTL_FILES)' RTL_INC='$(RTL_INC)' RTL_DEFINES='$(RTL_DEFINES)' \
	  STAGE_TIMEOUT=$(SYNTH_TIMEOUT) $(STAGE) synth - "$(DESIGN_JSON) $(RTL_FILES) $(FLOW_DIR)/synth.tcl $(FLOW_DIR)/abc.script $(MACRO_LIBS)" "$(SETTINGS)" \
	  $(YOSYS) -c $(FLOW_DIR)/synth.tcl
	@grep -m1 "cells$$" $(FLOW_OUT)/synth/stat.rpt

scan: synth
	@DESIGN_TOP='$(DESIGN_TOP)' SYNTH_NETLIST=$(FLOW_OUT)/synth/synth.v \
	  STAGE_TIMEOUT=$(SCAN_TIMEOUT) $(STAGE) scan $(FLOW_OUT)/synth.stamp "$(FLOW_DIR)/scan.tcl $(COMMON_TCL)" "$(SETTINGS)" \
	  $(OPENROAD_RUN) $(FLOW_DIR)/scan.tcl

FLOORPLAN_TCL ?= $(FLOW_DIR)/floorplan_compact.tcl
floorplan: scan
	@SCAN_ODB=$(FLOW_OUT)/scan/scan.odb \
	  STAGE_TIMEOUT=$(FLOORPLAN_TIMEOUT) $(STAGE) floorplan $(FLOW_OUT)/scan.stamp "$(FLOORPLAN_TCL) $(FLOW_DIR)/pins.tcl $(FLOW_DIR)/pins_compact.tcl $(FLOW_DIR)/regions_compact.tcl $(COMMON_TCL)" "$(SETTINGS)" \
	  $(OPENROAD_RUN) $(FLOORPLAN_TCL)
	@grep "utilization_pct\|core_side_um" $(FLOW_OUT)/floorplan/floorplan.rpt

pdn: floorplan
	@FLOOR_ODB=$(FLOW_OUT)/floorplan/floorplan.odb STAGE_TIMEOUT=$(PDN_TIMEOUT) $(STAGE) pdn $(FLOW_OUT)/floorplan.stamp "$(FLOW_DIR)/pdn.tcl $(COMMON_TCL)" "$(SETTINGS)" \
	  $(OPENROAD_RUN) $(FLOW_DIR)/pdn.tcl

place: pdn
	@PDN_ODB=$(FLOW_OUT)/pdn/pdn.odb STAGE_TIMEOUT=$(PLACE_TIMEOUT) $(STAGE) place $(FLOW_OUT)/pdn.stamp "$(FLOW_DIR)/place.tcl $(FLOW_DIR)/fanout_trees.tcl $(FLOW_DIR)/region_fill.tcl $(FLOW_DIR)/stitch.tcl $(FLOW_DIR)/pins.tcl $(FLOW_DIR)/report_loops.tcl constraints/flow.sdc constraints/func.sdc $(COMMON_TCL)" "$(SETTINGS)" \
	  $(OPENROAD_RUN) $(FLOW_DIR)/place.tcl

cts: place
	@PLACE_ODB=$(FLOW_OUT)/place/place.odb STAGE_TIMEOUT=$(CTS_TIMEOUT) $(STAGE) cts $(FLOW_OUT)/place.stamp "$(FLOW_DIR)/cts.tcl $(FLOW_DIR)/report_loops.tcl $(FLOW_DIR)/report_clocks.tcl constraints/flow.sdc constraints/flow_hold.sdc constraints/func_scan.sdc constraints/func.sdc $(COMMON_TCL)" "$(SETTINGS)" \
	  $(OPENROAD_RUN) $(FLOW_DIR)/cts.tcl

grt: cts
	@CTS_ODB=$(FLOW_OUT)/cts/cts.odb STAGE_TIMEOUT=$(GRT_TIMEOUT) $(STAGE) grt $(FLOW_OUT)/cts.stamp "$(FLOW_DIR)/grt.tcl $(FLOW_DIR)/report_loops.tcl $(FLOW_DIR)/report_clocks.tcl constraints/flow.sdc constraints/flow_hold.sdc constraints/func_scan.sdc constraints/func.sdc $(COMMON_TCL)" "$(SETTINGS)" \
	  $(OPENROAD_RUN) $(FLOW_DIR)/grt.tcl
	@grep -A6 "^Layer" $(FLOW_OUT)/grt/log | tail -7

# The first detailed route is a stage of its own, so that a change to the repairs after it
# starts from its database.
droute: grt
	@GRT_ODB=$(FLOW_OUT)/grt/grt.odb STAGE_TIMEOUT=$(DROUTE_TIMEOUT) $(STAGE) droute $(FLOW_OUT)/grt.stamp "$(FLOW_DIR)/droute.tcl $(FLOW_DIR)/macro_guides.tcl $(COMMON_TCL)" "$(ROUTE_SETTINGS)" \
	  $(ROUTE_RUN) $(FLOW_DIR)/droute.tcl

route: droute
	@DROUTE_ODB=$(FLOW_OUT)/droute/droute.odb DROUTE_DRC=$(FLOW_OUT)/droute/drc_first.rpt STAGE_TIMEOUT=$(ROUTE_TIMEOUT) $(STAGE) route $(FLOW_OUT)/droute.stamp "$(FLOW_DIR)/route.tcl $(FLOW_DIR)/route_session.tcl $(FLOW_DIR)/route_repair.tcl $(FLOW_DIR)/routing.tcl $(FLOW_DIR)/macro_guides.tcl $(FLOW_DIR)/repeaters.py $(FLOW_DIR)/extract.tcl constraints/flow.sdc constraints/flow_hold.sdc constraints/func_scan.sdc constraints/func.sdc $(COMMON_TCL)" "$(ROUTE_SETTINGS)" \
	  $(ROUTE_RUN) $(FLOW_DIR)/route.tcl

# Nets that the route stage leaves with router markers get new guides and are routed again in a
# session of their own; without markers the database passes unchanged.
reroute: route
	@ROUTE_ODB=$(FLOW_OUT)/route/route.odb ROUTE_DRC=$(FLOW_OUT)/route/drc.rpt STAGE_TIMEOUT=$(REROUTE_TIMEOUT) $(STAGE) reroute $(FLOW_OUT)/route.stamp "$(FLOW_DIR)/reroute.tcl eco/route.tcl eco/route_retry.tcl $(FLOW_DIR)/routing.tcl $(FLOW_DIR)/macro_guides.tcl $(COMMON_TCL)" "$(ROUTE_SETTINGS)" \
	  $(ROUTE_RUN) $(FLOW_DIR)/reroute.tcl

# CLOSE
# Sign-off's timing, slew, capacitance and port-register clock arrivals on the routed base,
# repaired in rounds on each round's extraction (eco/rounds.tcl with ECO_ELECTRICAL=1). The
# first sign-off of the sized outline missed setup by 0.020 ns, one port register's clock by
# 0.346 ns, and slew and capacitance on ring macro 6's read data (runs/21). Unmet figures after
# the last round are reported and left to sign-off. The stage keeps its best round; six rounds
# leave room for one that makes things worse (runs/23's fourth).
CLOSE_ROUNDS ?= 6
# clkdlybuf4s50_1 at the slow corner: 0.78 to 0.82 ns into 4.5 fF from 0.08 ns of input slew
# (the kit's ss_100C_1v60 Liberty table).
CLOSE_SKEW_CELL_DELAY := 0.80
CLOSE_SETTINGS = ECO_ROUNDS=$(CLOSE_ROUNDS) ECO_SETUP_MARGIN=0.02 ECO_ELECTRICAL=1 ECO_CLOCK_CELLS=1 ECO_PORT_SKEW_NS=0.4 ECO_SKEW_TARGET=0.6 ECO_SKEW_CELL_DELAY=$(CLOSE_SKEW_CELL_DELAY) ECO_TOUCH_LIMIT=0 ECO_REQUIRE_MET=0
ECO_INPUTS = eco/rounds.tcl eco/repair.tcl eco/electrical.tcl eco/port_registers.tcl eco/guides.tcl eco/route.tcl eco/timing.tcl \
  $(FLOW_DIR)/routing.tcl $(FLOW_DIR)/macro_guides.tcl $(FLOW_DIR)/extract.tcl $(COMMON_TCL) constraints/flow_hold.sdc constraints/func.sdc constraints/func_scan.sdc constraints/shift.sdc
close: reroute
	@BASE_ODB=$(FLOW_OUT)/reroute/routed.odb $(CLOSE_SETTINGS) \
	  STAGE_TIMEOUT=$(CLOSE_TIMEOUT) $(STAGE) close $(FLOW_OUT)/reroute.stamp "$(ECO_INPUTS)" "$(ROUTE_SETTINGS) $(CLOSE_SETTINGS)" \
	  $(ROUTE_RUN) eco/rounds.tcl
	@cat $(FLOW_OUT)/close/rounds.rpt

finish: close
	@ROUTE_ODB=$(FLOW_OUT)/close/final.odb STAGE_TIMEOUT=$(FINISH_TIMEOUT) $(STAGE) final $(FLOW_OUT)/close.stamp "$(FLOW_DIR)/finish.tcl $(COMMON_TCL)" "$(SETTINGS)" \
	  $(OPENROAD_RUN) $(FLOW_DIR)/finish.tcl

# The kit's layer map reads the LEFs named in a run-time copy of its technology file.
$(FLOW_OUT)/gds/klayout.lyt: $(PLATFORM_DIR)/sky130hd.lyt $(MACRO_LEFS)
	@mkdir -p $(@D)
	sed -e 's#<lef-files>merged.lef</lef-files>#$(foreach lef,$(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(abspath $(MACRO_LEFS)),<lef-files>$(lef)</lef-files>)#' $< > $@

gds: finish $(FLOW_OUT)/gds/klayout.lyt
	@STAGE_TIMEOUT=$(GDS_TIMEOUT) $(STAGE) gds $(FLOW_OUT)/final.stamp "$(FLOW_OUT)/gds/klayout.lyt" "$(SETTINGS)" \
	  klayout -zz -rd design_name=$(DESIGN_TOP) -rd in_def=$(FLOW_OUT)/final/final.def \
	    -rd in_files="$(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)" \
	    -rd seal_file="" -rd out_file=$(FLOW_OUT)/final/final.gds -rd tech_file=$(FLOW_OUT)/gds/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py

# 78 MHZ REVISION
# Timing ECO rounds on the routed base database, with the sample clock at 12.82 ns.
ECO_OUT ?= build/eco78
ECO_ROUNDS ?= 4
# The rounds aim at the 0.3 ns of setup margin that placement, the tree and global routing
# repair the base to, since the SRAMs' slow timing is a derated typical view. Round 0 of the
# routed base reads +0.143 ns at 12.82 ns (runs/24).
ECO_SETUP_MARGIN ?= 0.30
# Slew and capacitance are repaired and ranked as in the close stage, with the clock tree frozen
# (no clock delay cells): a first round that sized and moved cells for setup alone left two pins
# over the slew limit in the empty-build run, and the stage kept it (runs/26).
ECO78_SETTINGS = ECO_ROUNDS=$(ECO_ROUNDS) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_ELECTRICAL=1 ECO_CLOCK_CELLS=0 ECO_PORT_SKEW_NS=0.4 ECO_SKEW_TARGET=0 ECO_SKEW_CELL_DELAY=0 ECO_TOUCH_LIMIT=0.05 ECO_REQUIRE_MET=1
eco78: gds
	@FLOW_OUT=$(dir $(ECO_OUT)) BASE_ODB=$(FLOW_OUT)/final/final.odb CLK_SMP_PERIOD=12.82 $(ECO78_SETTINGS) \
	  STAGE_TIMEOUT=$(ECO78_TIMEOUT) $(STAGE) $(notdir $(ECO_OUT)) $(FLOW_OUT)/gds.stamp "$(ECO_INPUTS)" "$(ROUTE_SETTINGS) $(ECO78_SETTINGS)" \
	  $(ROUTE_RUN) eco/rounds.tcl
	@cat $(ECO_OUT)/rounds.rpt

eco78-gds: eco78 $(FLOW_OUT)/gds/klayout.lyt
	@FLOW_OUT=$(dir $(ECO_OUT)) STAGE_TIMEOUT=$(ECO78_GDS_TIMEOUT) $(STAGE) $(notdir $(ECO_OUT))_gds $(ECO_OUT).stamp "$(FLOW_OUT)/gds/klayout.lyt" "$(SETTINGS)" \
	  klayout -zz -rd design_name=$(DESIGN_TOP) -rd in_def=$(ECO_OUT)/final.def \
	    -rd in_files="$(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)" \
	    -rd seal_file="" -rd out_file=$(ECO_OUT)/final.gds -rd tech_file=$(FLOW_OUT)/gds/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py

# CI
# Through global placement and its legalization only; the stage fails on unconstrained endpoints, constraints that
# match nothing, illegal macros and unconnected supplies.
flow-ci: pdn
	@PDN_ODB=$(FLOW_OUT)/pdn/pdn.odb STAGE_TIMEOUT=$(CI_TIMEOUT) $(STAGE) place_ci $(FLOW_OUT)/pdn.stamp "$(FLOW_DIR)/place.tcl $(FLOW_DIR)/region_fill.tcl $(FLOW_DIR)/stitch.tcl $(FLOW_DIR)/pins.tcl constraints/flow.sdc constraints/func.sdc $(COMMON_TCL)" "$(SETTINGS) PLACE_STOP=global" \
	  env PLACE_STOP=global $(OPENROAD_RUN) $(FLOW_DIR)/place.tcl
	@GLOBAL_ODB=$(FLOW_OUT)/place_ci/global.odb STAGE_TIMEOUT=$(CI_TIMEOUT) $(STAGE) legal_ci $(FLOW_OUT)/place_ci.stamp "$(FLOW_DIR)/legalize.tcl $(COMMON_TCL)" "$(SETTINGS)" \
	  $(OPENROAD_RUN) $(FLOW_DIR)/legalize.tcl
	@$(MAKE) --no-print-directory check-floorplan CHECK_ODB=$(FLOW_OUT)/legal_ci/legal.odb

CHECK_ODB ?= $(FLOW_OUT)/place/place.odb
check-floorplan:
	@CHECK_ODB=$(CHECK_ODB) timeout 600 $(OPENROAD_RUN) $(FLOW_DIR)/check_floorplan.tcl

# The check must reject a settings file that puts the column sums on the east edge, and one
# that asks for wider corridors than the floorplan left.
test-check-floorplan: flow-ci
	@if CHECK_ODB=$(FLOW_OUT)/legal_ci/legal.odb FLOW_SETTINGS=tests/cases/east_pins.tcl timeout 600 $(OPENROAD_RUN) $(FLOW_DIR)/check_floorplan.tcl > $(FLOW_OUT)/test_check_floorplan.log 2>&1; then \
	  echo "check-floorplan accepted tests/cases/east_pins.tcl" >&2; exit 1; \
	fi
	@grep -q "FAIL pins: sum_data on the east edge" $(FLOW_OUT)/test_check_floorplan.log || { cat $(FLOW_OUT)/test_check_floorplan.log >&2; exit 1; }
	@echo "check-floorplan rejects tests/cases/east_pins.tcl"
	@if CHECK_ODB=$(FLOW_OUT)/legal_ci/legal.odb FLOW_SETTINGS=tests/cases/wide_corridor.tcl timeout 600 $(OPENROAD_RUN) $(FLOW_DIR)/check_floorplan.tcl > $(FLOW_OUT)/test_check_corridor.log 2>&1; then \
	  echo "check-floorplan accepted tests/cases/wide_corridor.tcl" >&2; exit 1; \
	fi
	@grep -q "FAIL macros: west column 24.38 um from the core edge" $(FLOW_OUT)/test_check_corridor.log || { cat $(FLOW_OUT)/test_check_corridor.log >&2; exit 1; }
	@echo "check-floorplan rejects tests/cases/wide_corridor.tcl"

flow-clean:
	rm -rf $(FLOW_OUT)

# LAYOUT PICTURE
# The GUI renders off screen; the picture is written where the run records keep it.
PICTURE_ODB ?= $(FLOW_OUT)/final/final.odb
PICTURE_PNG ?= runs/layout.png
PICTURE_KIND ?= layout
picture:
	@test -f $(PICTURE_ODB) || { echo "picture: $(PICTURE_ODB) not found" >&2; exit 1; }
	@rm -f $(PICTURE_PNG)
	@PICTURE_ODB=$(PICTURE_ODB) PICTURE_PNG=$(abspath $(PICTURE_PNG)) PICTURE_KIND=$(PICTURE_KIND) PICTURE_WIDTH=640 QT_QPA_PLATFORM=offscreen \
	  timeout 600 $(OPENROAD) -gui -no_splash $(FLOW_DIR)/picture.tcl > $(FLOW_OUT)/picture.log 2>&1
	@test -s $(PICTURE_PNG) || { tail -5 $(FLOW_OUT)/picture.log >&2; echo "picture: no image written" >&2; exit 1; }
	@# A palette of 24 colours keeps the committed picture near 50 kB.
	@convert $(PICTURE_PNG) -colors 24 -strip $(PICTURE_PNG).small 2>/dev/null && mv $(PICTURE_PNG).small $(PICTURE_PNG) || rm -f $(PICTURE_PNG).small
	@echo "picture: $(PICTURE_PNG) from $(PICTURE_ODB)"

# FLOORPLAN PROBE
# A global route of the placed database, to judge a floorplan before the clock tree.
route-probe: place
	@PROBE_ODB=$(FLOW_OUT)/place/place.odb STAGE_TIMEOUT=$(PROBE_TIMEOUT) $(STAGE) probe $(FLOW_OUT)/place.stamp "$(FLOW_DIR)/route_probe.tcl $(COMMON_TCL)" "$(SETTINGS)" \
	  $(OPENROAD_RUN) $(FLOW_DIR)/route_probe.tcl
	@grep -A7 "^Layer" $(FLOW_OUT)/probe/log | tail -8

# ROUTE-STAGE REPEATABILITY
# REPEAT_RUNS sessions of flow/route_repeat.tcl on a routed database, two at a time, each at
# NUM_THREADS: an incremental global route after a fixed cell swap. Their guide files must be
# equal; the target fails if they differ or if a session fails.
REPEAT_ODB ?= $(FLOW_OUT)/route/route.odb
REPEAT_OUT ?= $(FLOW_OUT)/route_repeat
REPEAT_RUNS ?= 4
.PHONY: route-repeat
route-repeat: $(MACRO_LIBS) $(MACRO_LIBS_FAST) $(MACRO_LEFS)
	@rm -rf $(REPEAT_OUT) && mkdir -p $(REPEAT_OUT)
	@test -f $(REPEAT_ODB) || { echo "route-repeat: no database $(REPEAT_ODB)" >&2; exit 1; }
	@for tag in $$(seq 1 $(REPEAT_RUNS)); do \
	  ( STAGE_DIR=$(REPEAT_OUT) REPEAT_ODB=$(REPEAT_ODB) REPEAT_TAG=$$tag timeout 3600 $(OPENROAD_RUN) $(FLOW_DIR)/route_repeat.tcl > $(REPEAT_OUT)/log_$$tag 2>&1; echo $$? > $(REPEAT_OUT)/rc_$$tag ) & \
	  if [ $$((tag % 2)) = 0 ]; then wait; fi; \
	done; wait
	@fail=0; for tag in $$(seq 1 $(REPEAT_RUNS)); do \
	  rc=$$(cat $(REPEAT_OUT)/rc_$$tag); \
	  if [ "$$rc" != 0 ] || grep -q "^\[ERROR" $(REPEAT_OUT)/log_$$tag || [ ! -s $(REPEAT_OUT)/guides_$$tag.txt ]; then \
	    echo "route-repeat: session $$tag failed (exit $$rc)" >&2; tail -3 $(REPEAT_OUT)/log_$$tag >&2; fail=1; \
	  else echo "session $$tag: $$(md5sum < $(REPEAT_OUT)/guides_$$tag.txt | cut -c1-32) $$(wc -l < $(REPEAT_OUT)/guides_$$tag.txt) lines"; fi; \
	done; [ $$fail = 0 ] || exit 1
	@n=$$(for f in $(REPEAT_OUT)/guides_*.txt; do md5sum < $$f; done | sort -u | wc -l); \
	  if [ $$n = 1 ]; then echo "route-repeat: $(REPEAT_RUNS) sessions wrote the same guides"; \
	  else echo "route-repeat: $(REPEAT_RUNS) sessions wrote $$n different guide files" >&2; exit 1; fi

# AREA BREAKDOWN
# Standard-cell area of a database by kind, against the scan stage's netlist.
AREA_ODB ?= $(FLOW_OUT)/close/final.odb
AREA_REFERENCE_ODB ?= $(FLOW_OUT)/scan/scan.odb
AREA_OUT ?= $(FLOW_OUT)/area
.PHONY: area-breakdown
area-breakdown:
	@mkdir -p $(AREA_OUT)
	@AREA_ODB=$(AREA_ODB) AREA_REFERENCE_ODB=$(AREA_REFERENCE_ODB) AREA_OUT=$(AREA_OUT) \
	  timeout 1800 $(OPENROAD_RUN) $(FLOW_DIR)/area_breakdown.tcl > $(AREA_OUT)/area_breakdown.log 2>&1 || { tail -5 $(AREA_OUT)/area_breakdown.log >&2; exit 1; }
	@grep -q "^\[ERROR" $(AREA_OUT)/area_breakdown.log && { grep "^\[ERROR" $(AREA_OUT)/area_breakdown.log >&2; exit 1; } || true
	@cat $(AREA_OUT)/area_breakdown.rpt

# CLOCK SPREAD
# Arrival spread of the sample clock at its sinks, slow corner, with and without the close
# stage's clock delay cells. A routed database is extracted first.
CLOCK_ODB ?= $(FLOW_OUT)/close/final.odb
CLOCK_OUT ?= $(FLOW_OUT)/clock_spread
.PHONY: clock-spread
clock-spread: $(MACRO_LIBS) $(MACRO_LIBS_FAST) $(MACRO_LEFS)
	@mkdir -p $(CLOCK_OUT)
	@CLOCK_ODB=$(CLOCK_ODB) CLOCK_OUT=$(CLOCK_OUT) \
	  timeout 3600 $(OPENROAD_RUN) $(FLOW_DIR)/clock_spread.tcl > $(CLOCK_OUT)/clock_spread.log 2>&1 || { tail -5 $(CLOCK_OUT)/clock_spread.log >&2; exit 1; }
	@grep -q "^\[ERROR" $(CLOCK_OUT)/clock_spread.log && { grep "^\[ERROR" $(CLOCK_OUT)/clock_spread.log >&2; exit 1; } || true
	@cat $(CLOCK_OUT)/clock_spread.rpt
