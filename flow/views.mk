# HAND-OFF VIEWS
VIEW_DIR ?= build/views
VIEW78_DIR ?= build/views78
CLK_SMP_PERIOD_78 ?= 12.82
# Left empty, the views are made from the databases as they stand, for example a release run's.
VIEW_STAGE ?= gds
VIEW78_STAGE ?= eco78-gds
# Each session may take three times the slowest recorded make views, about 5 minutes for all
# of its sessions (runs/16, the 2589 um floorplan at 8 threads), by the rule of flow/flow.mk.
VIEW_TIMEOUT ?= 1200
STA ?= sta

VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift
VIEW_SDC_func := constraints/func.sdc constraints/func_scan.sdc
VIEW_SDC_shift := constraints/shift.sdc
TYPICAL_LIB := $(CELL_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib
TECH_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef

.PHONY: views views78 views-check views78-check test-views-check

# SESSIONS
# $(call view_env,DIR,DATABASE,PERIOD)
view_env = VIEW_DIR=$(1) VIEW_ODB=$(2) VIEW_PERIOD=$(3) CLK_SMP_PERIOD=$(3) TYPICAL_LIB=$(TYPICAL_LIB) TECH_LEF=$(TECH_LEF) \
  MACRO_LIBS_TYPICAL="$(foreach sram,$(SRAMS),$(1)/work/$(sram)_typical.lib)"
view_openroad = timeout $(VIEW_TIMEOUT) $(OPENROAD_RUN) $(FLOW_DIR)/views.tcl
view_sta = timeout $(VIEW_TIMEOUT) $(STA) -no_init -no_splash -threads $(NUM_THREADS) -exit $(FLOW_DIR)/views.tcl

# $(call view_run,LOG,COMMAND): a failed session or a warning in its log stops the target.
view_run = if ! $(2) > $(1) 2>&1; then tail -20 $(1) >&2; echo "views: failed, log in $(1)" >&2; exit 1; fi; \
  grep '^views:' $(1) || true; \
  if grep -E '^(Warning|\[WARNING)' $(1) >&2; then echo "views: warnings in $(1)" >&2; exit 1; fi

# BUILD
# $(call make_views,DATABASE,GDS,DIR,PERIOD)
# The typical SRAM copies are edited as the slow and fast ones in flow/flow.mk.
define make_views
@test -f $(1) || { echo "views: $(1) not found" >&2; exit 1; }
@test -f $(2) || { echo "views: $(2) not found" >&2; exit 1; }
@mkdir -p $(3)/work
@for sram in $(SRAMS); do \
  sed -e '/max_transition *: *0\.04 *;/d' -e 's/^library *(\(.*\)_lib)/library (\1_typical)/' \
    $(SRAM_DIR)/lib/$${sram}_TT_1p8V_25C.lib > $(3)/work/$${sram}_typical.lib || exit 1; \
done
@for corner in $(VIEW_CORNERS); do \
  $(call view_run,$(3)/work/$$corner.log,$(call view_env,$(3),$(1),$(4)) VIEW_STEP=corner VIEW_CORNER=$$corner VIEW_SDC="$(VIEW_SDC_func)" $(view_openroad)); \
done
@$(foreach mode,$(VIEW_MODES),$(call view_run,$(3)/work/$(mode).log,$(call view_env,$(3),$(1),$(4)) VIEW_STEP=mode VIEW_MODE=$(mode) VIEW_SDC="$(VIEW_SDC_$(mode))" $(view_openroad));)
@cp $(2) $(3)/etowah_tdi.gds
@cd $(3) && ls -l etowah_tdi*
endef

views: $(VIEW_STAGE)
	$(call make_views,$(FLOW_OUT)/final/final.odb,$(FLOW_OUT)/final/final.gds,$(VIEW_DIR),$(CLK_SMP_PERIOD))

views78: $(VIEW78_STAGE)
	$(call make_views,$(ECO_OUT)/final.odb,$(ECO_OUT)/final.gds,$(VIEW78_DIR),$(CLK_SMP_PERIOD_78))

# READ-BACK
# Each view is read by the tool that takes it at the top level: OpenSTA for the netlist with
# SPEF, SDC and the timing models, OpenROAD for the abstract, KLayout for the GDS.
define gds_check_script
import re
import sys
import klayout.db as db

def fail(message):
    print(f"views: {message}", file=sys.stderr)
    sys.exit(1)

with open(lef) as file:
    text = file.read()
macro = re.search(r"^MACRO (\S+)", text, re.M).group(1)
width, height = (float(value) for value in re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M).groups())
layout = db.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != [macro]:
    fail(f"GDS top cells {tops}, the abstract is {macro}")
box = layout.top_cell().dbbox()
print(f"views: GDS top cell {tops[0]}, box {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um, {layout.layers()} layers")
if max(abs(box.left), abs(box.bottom), abs(box.right - width), abs(box.top - height)) > 5e-4:
    fail(f"GDS box differs from the abstract's {width:.3f} x {height:.3f} um")
print(f"views: GDS matches the abstract {macro}, {width:.3f} x {height:.3f} um")
endef
export gds_check_script

# $(call check_netlist,DIR,PERIOD,CORNER,MODE)
check_netlist = $(call view_run,$(1)/check/netlist_$(3)_$(4).log,$(call view_env,$(1),,$(2)) VIEW_STEP=read-netlist VIEW_CORNER=$(3) VIEW_MODE=$(4) $(view_sta))
# $(call check_model,DIR,PERIOD,CORNER)
check_model = $(call view_run,$(1)/check/model_$(3).log,$(call view_env,$(1),,$(2)) VIEW_STEP=read-model VIEW_CORNER=$(3) $(view_sta))
# $(call check_abstract,DIR)
check_abstract = $(call view_run,$(1)/check/abstract.log,$(call view_env,$(1),,) VIEW_STEP=read-abstract $(view_openroad))
# $(call check_gds,DIR); the script goes to a file, since KLayout picks the interpreter by suffix.
check_gds = printf '%s\n' "$$gds_check_script" > $(1)/check/gds_check.py && \
  $(call view_run,$(1)/check/gds.log,timeout $(VIEW_TIMEOUT) klayout -b -rd gds=$(1)/etowah_tdi.gds -rd lef=$(1)/etowah_tdi.lef -r $(1)/check/gds_check.py)

# $(call check_views,DIR,PERIOD)
define check_views
@mkdir -p $(1)/check
@$(foreach corner,$(VIEW_CORNERS),$(call check_netlist,$(1),$(2),$(corner),func);)
@$(call check_netlist,$(1),$(2),slow,shift)
@$(foreach corner,$(VIEW_CORNERS),$(call check_model,$(1),$(2),$(corner));)
@$(call check_abstract,$(1))
@$(call check_gds,$(1))
@echo "views: every view in $(1) read back"
endef

views-check:
	$(call check_views,$(VIEW_DIR),$(CLK_SMP_PERIOD))

views78-check:
	$(call check_views,$(VIEW78_DIR),$(CLK_SMP_PERIOD_78))

# BROKEN VIEWS
# Each read-back must reject one broken copy of a base view, with the other views intact: a
# SPEF cut after half of its nets, a timing model cut short, an abstract without the sum_valid
# pin, and the GDS of another cell.
VIEW_BAD := $(VIEW_DIR)/broken
# $(call expect_failure,CHECK,LOG,MESSAGE)
expect_failure = if ( $(1) ) > /dev/null 2>&1; then echo "views: the read-back accepted a broken view ($(2))" >&2; exit 1; fi; \
  grep -q "$(3)" $(2) || { tail -20 $(2) >&2; echo "views: $(2) does not say \"$(3)\"" >&2; exit 1; }; \
  echo "views: rejected as expected, $$(grep -m1 "$(3)" $(2))"
# $(call restore_view,NAME)
restore_view = rm -f $(VIEW_BAD)/$(1) && ln -s $(abspath $(VIEW_DIR))/$(1) $(VIEW_BAD)/$(1)

test-views-check:
	@for view in etowah_tdi.v etowah_tdi.lef etowah_tdi.gds etowah_tdi_slow.spef etowah_tdi_slow.lib etowah_tdi_func.sdc; do \
	  test -f $(VIEW_DIR)/$$view || { echo "views: $(VIEW_DIR)/$$view not found, run make views first" >&2; exit 1; }; \
	done
	@rm -rf $(VIEW_BAD) && mkdir -p $(VIEW_BAD)/work $(VIEW_BAD)/check
	@for view in etowah_tdi.v etowah_tdi.lef etowah_tdi.gds etowah_tdi_slow.spef etowah_tdi_slow.lib etowah_tdi_func.sdc; do \
	  $(call restore_view,$$view); \
	done
	@ln -s $(abspath $(VIEW_DIR))/work/*_typical.lib $(VIEW_BAD)/work/

	@rm $(VIEW_BAD)/etowah_tdi_slow.spef
	@half=$$(( $$(grep -c '^\*D_NET' $(VIEW_DIR)/etowah_tdi_slow.spef) / 2 )); \
	  awk -v half=$$half '/^\*D_NET/ { nets++ } nets > half { exit } { print }' $(VIEW_DIR)/etowah_tdi_slow.spef > $(VIEW_BAD)/etowah_tdi_slow.spef
	@$(call expect_failure,$(call check_netlist,$(VIEW_BAD),$(CLK_SMP_PERIOD),slow,func),$(VIEW_BAD)/check/netlist_slow_func.log,unannotated)
	@$(call restore_view,etowah_tdi_slow.spef)

	@rm $(VIEW_BAD)/etowah_tdi_slow.lib
	@head -c $$(( $$(stat -c %s $(VIEW_DIR)/etowah_tdi_slow.lib) / 2 )) $(VIEW_DIR)/etowah_tdi_slow.lib > $(VIEW_BAD)/etowah_tdi_slow.lib
	@$(call expect_failure,$(call check_model,$(VIEW_BAD),$(CLK_SMP_PERIOD),slow),$(VIEW_BAD)/check/model_slow.log,Error)
	@$(call restore_view,etowah_tdi_slow.lib)

	@rm $(VIEW_BAD)/etowah_tdi.lef
	@sed '/^  PIN sum_valid$$/,/^  END sum_valid$$/d' $(VIEW_DIR)/etowah_tdi.lef > $(VIEW_BAD)/etowah_tdi.lef
	@$(call expect_failure,$(call check_abstract,$(VIEW_BAD)),$(VIEW_BAD)/check/abstract.log,sum_valid)
	@$(call restore_view,etowah_tdi.lef)

	@rm $(VIEW_BAD)/etowah_tdi.gds
	@ln -s $(SRAM_DIR)/gds/$(lastword $(SRAMS)).gds $(VIEW_BAD)/etowah_tdi.gds
	@$(call expect_failure,$(call check_gds,$(VIEW_BAD)),$(VIEW_BAD)/check/gds.log,top cells)
	@echo "views: 4 broken views rejected"

# SRAM PATHS
# The paths into and out of the SRAMs closest to their limits, at the slow and fast corners, on
# the base views; they rest on the SRAMs' typical-only views.
.PHONY: sram-paths
sram-paths:
	@mkdir -p $(VIEW_DIR)/check
	@$(foreach corner,slow fast,$(call view_run,$(VIEW_DIR)/check/sram_paths_$(corner).log,$(call view_env,$(VIEW_DIR),,$(CLK_SMP_PERIOD)) VIEW_STEP=read-netlist VIEW_CORNER=$(corner) VIEW_MODE=func timeout $(VIEW_TIMEOUT) $(STA) -no_init -no_splash -threads $(NUM_THREADS) -exit $(FLOW_DIR)/sram_paths.tcl);)
	@grep -h -A8 "^sram paths:" $(VIEW_DIR)/check/sram_paths_slow.log $(VIEW_DIR)/check/sram_paths_fast.log | grep "^sram paths:\|MET\|VIOLATED"

# PIN TABLE
# The generated tables of the integration notes, from a final database
PIN_TABLE_ODB ?= $(FLOW_OUT)/final/final.odb
PIN_TABLE_SOURCE ?= $(PIN_TABLE_ODB)
.PHONY: pin-table
pin-table:
	@test -f $(PIN_TABLE_ODB) || { echo "pin-table: $(PIN_TABLE_ODB) not found" >&2; exit 1; }
	@mkdir -p $(VIEW_DIR)
	@PIN_TABLE_ODB=$(PIN_TABLE_ODB) PIN_TABLE_OUT=doc/pin_table.rst PIN_TABLE_SOURCE="$(PIN_TABLE_SOURCE)" \
	  timeout 600 $(OPENROAD_RUN) $(FLOW_DIR)/pin_table.tcl > $(VIEW_DIR)/pin_table.log 2>&1 || { tail -20 $(VIEW_DIR)/pin_table.log >&2; exit 1; }
	@grep "^pin table:" $(VIEW_DIR)/pin_table.log
