DESIGN := skate_spa
DESIGN_JSON ?= design.json
BUILD_DIR ?= build/$(DESIGN)
THREADS ?= 4
SIGNOFF_CORES ?= 8

SIGNOFF_CONFIG := signoff/$(DESIGN).toml
SDC_FILE := constraints/$(DESIGN).sdc
PINS_FILE := constraints/$(DESIGN).pins
SYNTH_DIR := $(BUILD_DIR)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v
STAMPS := $(BUILD_DIR)/stamps
LOGS := $(BUILD_DIR)/logs

DESIGN_KEY = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get(sys.argv[2]) or []))' $(DESIGN_JSON) $(1) 2>/dev/null)
RTL_FILES := $(call DESIGN_KEY,files)
RTL_INCLUDES := $(call DESIGN_KEY,inc)
# the bench's clock period, which sets the windows of the power reports
CORE_PERIOD_NS := $(shell python3 -c 'import json, sys; print(next(c["period_ns"] for c in json.load(open(sys.argv[1]))["clocks"] if c["port"] == "clk"))' $(DESIGN_JSON) 2>/dev/null)

# layout stages, each reading the database of the one before
STAGES := 2_floorplan 3_scan_swap 4_pdn 5_place_global 5_spares 6_scan_stitch 6_fanout_trees 7_place_detail
PLACED := $(BUILD_DIR)/7_place_detail
EQUIVALENCE_NETLIST ?= $(PLACED).v
FLOW_COMMON := flow/settings.tcl $(SDC_FILE) $(PINS_FILE)

# settings that the layout scripts take from the environment count as stage inputs
FLOW_VARIABLES := CORE_UTILIZATION CORE_WIDTH CORE_HEIGHT PLACE_DENSITY GPL_TIMING_DRIVEN GPL_ROUTABILITY_DRIVEN GPL_KEEP_RESIZE PLACE_SEED
FLOW_SETTINGS := $(foreach name,$(FLOW_VARIABLES),$(name)=$($(name)))

export RESULTS_DIR := $(BUILD_DIR)
export REPORTS_DIR := $(BUILD_DIR)/reports
export NUM_CORES := $(THREADS)
export SYNTH_NETLIST
export SDC_FILE
export PINS_FILE

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: all synth floorplan place cts route final gds views bench equivalence early check-floorplan check-floorplan-cases model-tests picture ci signoff clean hold-cells scan-hold-loss extra-rules tree-timing FORCE

all: place

# a stamp holds the digests of a step's inputs and settings, and is rewritten only when they
# change, so steps rerun on new content and never on a new date alone
# $(call stamp,FILES,SETTINGS)
define stamp
	@mkdir -p $(@D)
	@{ echo '$(2)'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

include tools/tools.mk

# synthesis
$(SYNTH_DIR)/files.txt: FORCE
	@test -n "$(RTL_FILES)" || { echo "no RTL files in $(DESIGN_JSON)"; exit 1; }
	@mkdir -p $(@D)
	@printf '%s\n' $(addprefix +incdir+,$(RTL_INCLUDES)) $(RTL_FILES) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(STAMPS)/synth: $(SYNTH_DIR)/files.txt $(RTL_FILES) $(SDC_FILE) tools/synth.tcl FORCE
	$(call stamp,$(SYNTH_DIR)/files.txt $(RTL_FILES) $(SDC_FILE) tools/synth.tcl,$(DESIGN) $(SYNTH_TOOL_VERSION))

$(SYNTH_NETLIST): $(STAMPS)/synth
	@mkdir -p $(LOGS)
	$(SYNTH_RUN)

synth: $(SYNTH_NETLIST)

# layout
$(STAMPS)/2_floorplan: $(STAMPS)/synth flow/2_floorplan.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$< flow/2_floorplan.tcl $(FLOW_COMMON),$(PNR_TOOL_VERSION) $(FLOW_SETTINGS))

$(BUILD_DIR)/2_floorplan.odb: $(STAMPS)/2_floorplan | $(SYNTH_NETLIST)
	@mkdir -p $(LOGS)
	$(call PNR_RUN,2_floorplan)

# $(call layout_stage,PREVIOUS,STAGE[,MORE_INPUTS])
define layout_stage
$(STAMPS)/$(2): $(STAMPS)/$(1) flow/$(2).tcl $(FLOW_COMMON) $(3) FORCE
	$$(call stamp,$$< flow/$(2).tcl $(FLOW_COMMON) $(3),$(PNR_TOOL_VERSION) $(FLOW_SETTINGS))

$(BUILD_DIR)/$(2).odb: $(STAMPS)/$(2) | $(BUILD_DIR)/$(1).odb
	$$(call PNR_RUN,$(2))
endef
$(eval $(call layout_stage,2_floorplan,3_scan_swap))
$(eval $(call layout_stage,3_scan_swap,4_pdn,flow/pdn_bridge.tcl))
$(eval $(call layout_stage,4_pdn,5_place_global,flow/read_registers.tcl))
$(eval $(call layout_stage,5_place_global,5_spares,scripts/spare_sites.py))
$(eval $(call layout_stage,5_spares,6_scan_stitch))
$(eval $(call layout_stage,6_scan_stitch,6_fanout_trees))
$(eval $(call layout_stage,6_fanout_trees,7_place_detail,flow/read_registers.tcl))

$(PLACED).def $(PLACED).v &: $(PLACED).odb
	$(call PNR_EXPORT,$(PLACED))

# clock tree, repair, routing and the finish, timed in every mode at the slow and fast corners
SCENES := flow/scenes.tcl
$(eval $(call layout_stage,7_place_detail,8_cts,$(SCENES) flow/trunk.tcl))
$(eval $(call layout_stage,8_cts,8_scan_order,$(SCENES)))
$(eval $(call layout_stage,8_scan_order,9_repair,$(SCENES) flow/path_classes.tcl))
$(eval $(call layout_stage,9_repair,10_route_global,$(SCENES) flow/path_classes.tcl))
$(eval $(call layout_stage,10_route_global,11_route_detail,$(SCENES) flow/trunk.tcl))
$(eval $(call layout_stage,11_route_detail,12_finish,$(SCENES) scripts/scale_spef.py))
# the eco stage always runs after the finish, and rewrites the final files whether or not it repairs
$(eval $(call layout_stage,12_finish,13_eco,$(SCENES) flow/trunk.tcl scripts/scale_spef.py))

FINAL := $(BUILD_DIR)/final
$(FINAL).def $(FINAL).odb $(FINAL).v $(FINAL).spef &: $(BUILD_DIR)/13_eco.odb
	@test -f $(FINAL).def -a -f $(FINAL).odb -a -f $(FINAL).v -a -f $(FINAL).spef

# gds: the routed DEF with the kit's cell and macro layouts merged in by klayout
PYTHON_EXE ?= python3
PLATFORM_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/ihp-sg13g2
LAYER_MAP := $(PLATFORM_DIR)/sg13g2.map
GDS_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(foreach name,$(MACRO_NAMES),$(firstword $(wildcard $(PLATFORM_DIR)/lef/$(name).lef $(KIT_LIBS)/sg13g2_sram/lef/$(name).lef)))
GDS_CELLS = $(KIT_LIBS)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach name,$(MACRO_NAMES),$(KIT_LIBS)/sg13g2_sram/gds/$(name).gds)

$(STAMPS)/gds: $(STAMPS)/13_eco scripts/merge_gds.py FORCE
	$(call stamp,$< scripts/merge_gds.py,$(GDS_LEFS) $(GDS_CELLS))

$(FINAL).gds: $(STAMPS)/gds | $(FINAL).def
	@mkdir -p $(LOGS)
	$(PYTHON_EXE) scripts/merge_gds.py --def $(FINAL).def --map $(LAYER_MAP) --lef $(GDS_LEFS) \
	  --gds $(GDS_CELLS) --top $(DESIGN) -o $@ 2>&1 | tee $(LOGS)/gds.log

# hand-off views: the abstract, a timing view a corner, the constraints of each mode, the pin table and
# copies of the final files
VIEWS_DIR := $(BUILD_DIR)/views
VIEW_SPEFS = $(VIEW_CORNERS:%=$(VIEWS_DIR)/$(DESIGN)_%.spef)
HANDOFF_DIR := $(BUILD_DIR)/handoff
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_MODES := func shift capture
HANDOFF_SDC := $(VIEW_MODES:%=$(VIEWS_DIR)/$(DESIGN)_%.sdc)
VIEW_INPUTS := $(FINAL).odb flow/14_views.tcl flow/settings.tcl $(VIEWS_DIR)/$(DESIGN)_func.sdc
VIEWS := $(addprefix $(VIEWS_DIR)/$(DESIGN),.gds .lef .v .pins _pins.csv $(VIEW_CORNERS:%=_%.lib) $(VIEW_CORNERS:%=_%.spef)) $(HANDOFF_SDC)
SIGNOFF_REPORT ?= build/signoff/$(DESIGN)/report.json
OPEN_TIMER := sta -no_init -no_splash -threads $(THREADS) -exit

# reference registers of the port budgets and the source constraints' slacks, a session a mode and corner
HANDOFF_REFERENCES := $(foreach mode,$(VIEW_MODES),$(VIEW_CORNERS:%=$(HANDOFF_DIR)/$(mode)_%.tsv))
$(HANDOFF_REFERENCES): $(HANDOFF_DIR)/%.tsv: $(FINAL).odb $(VIEW_SPEFS) $(SDC_FILE) flow/settings.tcl scripts/clock_reference.tcl
	@mkdir -p $(@D) $(LOGS)
	REFERENCE_MODE=$(firstword $(subst _, ,$*)) REFERENCE_CORNER=$(subst $(firstword $(subst _, ,$*))_,,$*) REFERENCE_OUTPUT=$@ \
	  REFERENCE_SPEF=$(VIEWS_DIR)/$(DESIGN)_$(subst $(firstword $(subst _, ,$*))_,,$*).spef \
	  $(call PNR_SCRIPT,scripts/clock_reference.tcl,$(LOGS)/reference_$*.log)
	test -s $@

# every port budget as a plain number, one file a mode
$(HANDOFF_SDC) &: $(HANDOFF_REFERENCES) $(SDC_FILE) scripts/handoff_sdc.tcl
	tclsh scripts/handoff_sdc.tcl $(SDC_FILE) $(HANDOFF_DIR) $(VIEWS_DIR) $(DESIGN) "$(VIEW_MODES)" "$(VIEW_CORNERS)"

# the abstract is written in the session of the slow corner
$(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN)_slow_1p08V_125C.lib &: $(VIEW_INPUTS) $(VIEWS_DIR)/$(DESIGN)_slow_1p08V_125C.spef
	@mkdir -p $(LOGS)
	$(call PNR_VIEW,slow_1p08V_125C)
	test -f $(VIEWS_DIR)/$(DESIGN).lef

$(VIEWS_DIR)/$(DESIGN)_%.lib: $(VIEW_INPUTS) $(VIEWS_DIR)/$(DESIGN)_%.spef
	@mkdir -p $(LOGS)
	$(call PNR_VIEW,$*)

$(addprefix $(VIEWS_DIR)/$(DESIGN).,gds v): $(VIEWS_DIR)/$(DESIGN).%: $(FINAL).%
	@mkdir -p $(@D)
	cp $< $@

# Each corner's parasitics are sign-off's own extraction of the final layout, which scales the wire capacitance
# by corner. The flow's single extraction read setup at slow 0.22 ns better than sign-off on a wire-bound path
# of release 1.2, more than the views check allows.
SIGNOFF_PARASITICS_DIR ?= build/signoff/$(DESIGN)/parasitics
$(VIEW_SPEFS): $(VIEWS_DIR)/$(DESIGN)_%.spef: $(SIGNOFF_REPORT)
	@mkdir -p $(@D)
	test -s $(SIGNOFF_PARASITICS_DIR)/$*.spef
	cp $(SIGNOFF_PARASITICS_DIR)/$*.spef $@

$(VIEWS_DIR)/$(DESIGN).pins: $(PINS_FILE)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(DESIGN)_pins.csv: $(FINAL).def $(PINS_FILE) scripts/pin_table.py
	@mkdir -p $(@D)
	python3 scripts/pin_table.py --def $(FINAL).def --pins $(PINS_FILE) -o $@

# the views check times each mode in the open timer, against sign-off's figures and the source constraints'
VIEW_CHECK = VIEWS_DIR=$(VIEWS_DIR) TECH_LEF=$(TECH_LEF) VIEW_CORNERS="$(VIEW_CORNERS)" \
  openroad -no_init -no_splash -exit scripts/check_views.tcl
views views-cases: export KIT_LIBS := $(KIT_LIBS)
views views-cases: export MACRO_NAMES := $(MACRO_NAMES)
views views-cases: export VIEW_TIMER := $(OPEN_TIMER)
views views-cases: export SIGNOFF_REPORT := $(SIGNOFF_REPORT)
views views-cases: export HANDOFF_REFERENCE_DIR := $(HANDOFF_DIR)
views: views-lef

views-lef: $(VIEWS_DIR)/$(DESIGN).lef
	python3 scripts/check_lef.py $< --limits signoff/$(DESIGN).limits.toml

# each check of the views must fail on a bad view
views-cases: $(VIEWS)
	python3 scripts/check_lef.py tests/cases/views/good.lef
	$(call expect_failure,python3 scripts/check_lef.py tests/cases/views/obstruction_gap.lef,Metal5 is not obstructed)
	$(call expect_failure,python3 scripts/check_lef.py tests/cases/views/strap_pin.lef,holds no tap)
	$(call expect_failure,VIEW_MODES=func VIEW_SDC_func=tests/cases/views/func_helper.sdc $(VIEW_CHECK),sources the sign-off helper)
	$(call expect_failure,VIEW_MODES=func VIEW_SDC_func=tests/cases/views/func_long_period.sdc $(VIEW_CHECK),more than 0.194 ns apart)

# reports at the peak workload: the bench's workload on the final netlist gives the activity
HANDOFF_REPORTS := $(REPORTS_DIR)/handoff
WORKLOAD_CASES := $(wildcard tests/cases/workload/*)

# The sign-off power check judges the first workload field's lines, from its first accepted height to its
# last. A second run takes the readout, from the last height to the field's last record, for comparison.
# The simulator counts activity from a given time to the end of the run, so each run stops at the end of
# its window, and the bench's time precision is 1 ps.
WORKLOAD_WINDOWS := lines readout
WORKLOAD_ACTIVITY := $(WORKLOAD_WINDOWS:%=$(HANDOFF_DIR)/workload_%.saif)
WORKLOAD_FIGURES := $(HANDOFF_DIR)/workload_figures.txt
WORKLOAD_FILES = +incdir+tb rtl/skate_spa_pkg.sv tb/skate_spa_tb.sv $(FINAL).v $(SIM_MODELS)

# The windows are taken from a whole workload run on the final netlist and not from the sign-off bench,
# because the bench delays its register writes at random and the two simulators draw different numbers,
# so the field starts at another time here. The reports hold both runs' windows to the same length.
FIELD_NS = $(shell sed -n 's/^FIGURE field_$(1)_ns \([0-9]*\)$$/\1/p' $(WORKLOAD_FIGURES) 2>/dev/null)
WINDOW_FROM_lines = $(call FIELD_NS,start)
WINDOW_FROM_readout = $(call FIELD_NS,lines_end)
WINDOW_STOP_lines := +stop_at_lines_end
WINDOW_STOP_readout := +stop_at_field_end
WINDOW_MESSAGE_lines := BENCH STOP at the last height of the first field
WINDOW_MESSAGE_readout := BENCH STOP at the end of the first field

# the figures are rewritten only when they change, so the activity runs follow new figures alone
$(WORKLOAD_FIGURES): $(FINAL).v rtl/skate_spa_pkg.sv tb/skate_spa_tb.sv $(WORKLOAD_CASES) FORCE
	@mkdir -p $(@D) $(LOGS)
	@test -n "$(CORE_PERIOD_NS)" || { echo "no period of clk in $(DESIGN_JSON)"; exit 1; }
	printf '%s\n' +test=workload +period_ns=$(CORE_PERIOD_NS) $(WORKLOAD_FILES) > $(HANDOFF_DIR)/workload_figures.f
	$(call TIMED_SIM,skate_spa_tb) $(HANDOFF_DIR)/workload_figures.f > $(LOGS)/workload_figures.log 2>&1 \
	  || { tail -20 $(LOGS)/workload_figures.log; exit 1; }
	grep -q "^BENCH PASS" $(LOGS)/workload_figures.log
	grep "^FIGURE " $(LOGS)/workload_figures.log > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(WORKLOAD_ACTIVITY): $(HANDOFF_DIR)/workload_%.saif: $(WORKLOAD_FIGURES)
	@test -n "$(WINDOW_FROM_$*)" || { echo "no start of the $* window in $(WORKLOAD_FIGURES)"; exit 1; }
	@mkdir -p $(@D) $(LOGS)
	printf '%s\n' +test=workload +period_ns=$(CORE_PERIOD_NS) $(WINDOW_STOP_$*) $(call ACTIVITY_OPTIONS,$@,skate_spa_tb.dut,$(WINDOW_FROM_$*)000) \
	  $(WORKLOAD_FILES) > $(HANDOFF_DIR)/workload_$*.f
	$(call CHECK_SIM,skate_spa_tb) $(HANDOFF_DIR)/workload_$*.f 2>&1 | tee $(LOGS)/workload_$*.log
	grep -q "$(WINDOW_MESSAGE_$*)" $(LOGS)/workload_$*.log
	test -s $@

# Power and drop run in OpenROAD from the DEF. The layout tool's own analysis gave 28 mW where OpenROAD
# and sign-off give 37, and a grid of half as many resistors with three times the drop, and OpenROAD
# can't read the layout tool's newer database. The clock gates, drop and segment currents are taken
# with the lines' activity only.
POWER_REPORTS := $(WORKLOAD_WINDOWS:%=$(HANDOFF_REPORTS)/power_%.txt)
$(POWER_REPORTS): $(HANDOFF_REPORTS)/power_%.txt: $(HANDOFF_DIR)/workload_%.saif $(FINAL).def $(FINAL).spef \
  $(VIEWS_DIR)/$(DESIGN)_func.sdc scripts/workload_session.tcl scripts/workload_power.tcl
	@mkdir -p $(@D) $(LOGS)
	LAYOUT_FILE=$(FINAL).def REPORT_DIR=$(@D) ACTIVITY_FILE=$< ACTIVITY_SCOPE=skate_spa_tb/dut WORKLOAD_WINDOW=$* \
	  ANALYZE_GRID=$(if $(filter lines,$*),1,0) HANDOFF_SDC=$(VIEWS_DIR)/$(DESIGN)_func.sdc \
	  openroad -no_init -no_splash -exit -threads $(THREADS) scripts/workload_power.tcl 2>&1 | tee $(LOGS)/workload_power_$*.log
	test -s $@
	$(if $(filter lines,$*),test -s $(@D)/VDD.current.csv -a -s $(@D)/VSS.current.csv -a -s $(@D)/clock_gates.tsv)

# power by unit and by clock gate: a session a window dumps every instance's power and pins, and the report
# takes the units, the clock tree and the gates' enables from the dumps
INSTANCE_DUMPS := $(WORKLOAD_WINDOWS:%=$(HANDOFF_DIR)/instances_%.txt)
$(INSTANCE_DUMPS): $(HANDOFF_DIR)/instances_%.txt: $(HANDOFF_DIR)/workload_%.saif $(FINAL).def $(FINAL).spef \
  $(VIEWS_DIR)/$(DESIGN)_func.sdc scripts/workload_session.tcl scripts/unit_power.tcl
	@mkdir -p $(@D) $(LOGS)
	LAYOUT_FILE=$(FINAL).def ACTIVITY_FILE=$< ACTIVITY_SCOPE=skate_spa_tb/dut HANDOFF_SDC=$(VIEWS_DIR)/$(DESIGN)_func.sdc \
	  UNIT_DUMP=$@ openroad -no_init -no_splash -exit -threads $(THREADS) scripts/unit_power.tcl 2>&1 | tee $(LOGS)/unit_power_$*.log
	test -s $@

UNIT_POWER = python3 scripts/unit_power.py --limits signoff/$(DESIGN).limits.toml
# $(call unit_power_window,WINDOW,DUMP,POWER REPORT,ACTIVITY)
unit_power_window = --$(1) $(2) $(3) $(4)

$(HANDOFF_REPORTS)/unit_power.txt: $(INSTANCE_DUMPS) $(POWER_REPORTS) $(WORKLOAD_ACTIVITY) scripts/unit_power.py \
  scripts/handoff_reports.py
	$(UNIT_POWER) --figures $(WORKLOAD_FIGURES) -o $@ $(foreach window,$(WORKLOAD_WINDOWS),$(call unit_power_window,$(window),\
	  $(HANDOFF_DIR)/instances_$(window).txt,$(HANDOFF_REPORTS)/power_$(window).txt,$(HANDOFF_DIR)/workload_$(window).saif))

unit-power: $(HANDOFF_REPORTS)/unit_power.txt

# the ten worst paths of each mode, setup at slow and hold at fast, on the hand-off views
HANDOFF_TIMING := $(foreach mode,$(VIEW_MODES),$(HANDOFF_REPORTS)/timing_$(mode)_setup.rpt $(HANDOFF_REPORTS)/timing_$(mode)_hold.rpt)
$(HANDOFF_REPORTS)/timing_%.rpt: $(VIEWS) scripts/time_view.tcl
	@mkdir -p $(@D)
	VIEW_DESIGN=$(DESIGN) VIEW_MODE=$(firstword $(subst _, ,$*)) VIEW_SDC=$(VIEWS_DIR)/$(DESIGN)_$(firstword $(subst _, ,$*)).sdc \
	  VIEW_CORNER=$(if $(filter %_setup,$*),slow_1p08V_125C,fast_1p32V_m40C) VIEW_SIDE=$(if $(filter %_setup,$*),max,min) \
	  VIEW_NETLIST=$(VIEWS_DIR)/$(DESIGN).v VIEW_SPEF=$(VIEWS_DIR)/$(DESIGN)_$(if $(filter %_setup,$*),slow_1p08V_125C,fast_1p32V_m40C).spef \
	  KIT_LIBS=$(KIT_LIBS) \
	  MACRO_NAMES="$(MACRO_NAMES)" VIEW_REPORT=$@ $(OPEN_TIMER) scripts/time_view.tcl
	test -s $@

HANDOFF_REPORTS_RUN = python3 scripts/handoff_reports.py --tech-lef $(TECH_LEF) --limits signoff/$(DESIGN).limits.toml

# a revision made in metal alone has the base's cells, so its reports leave the area out
REPORTS_AREA ?= area
reports: $(POWER_REPORTS) $(HANDOFF_TIMING) unit-power $(REPORTS_AREA)
	$(HANDOFF_REPORTS_RUN) --reports $(HANDOFF_REPORTS) --def $(FINAL).def --figures $(WORKLOAD_FIGURES) \
	  --signoff-report $(SIGNOFF_REPORT) --lines-activity $(HANDOFF_DIR)/workload_lines.saif \
	  --readout-activity $(HANDOFF_DIR)/workload_readout.saif

# the reports stop on a drop file that they can't read, on a window that is reversed or empty, on a
# window of another length than sign-off's, and on activity that does not cover its window
REPORT_CASES := tests/cases/reports
# $(call REPORT_CASE,FIGURES,SIGN-OFF REPORT,LINES ACTIVITY,READOUT ACTIVITY)
REPORT_CASE = $(HANDOFF_REPORTS_RUN) --reports $(REPORT_CASES)/unreadable --def /dev/null \
  --figures $(REPORT_CASES)/windows/$(1).txt --signoff-report $(REPORT_CASES)/windows/$(2).json \
  --lines-activity $(REPORT_CASES)/windows/$(3).saif --readout-activity $(REPORT_CASES)/windows/$(4).saif

reports-cases:
	$(call expect_failure,$(call REPORT_CASE,figures,signoff,lines,readout),cannot read the row)
	$(call expect_failure,$(call REPORT_CASE,figures_reversed,signoff,lines,readout),the lines window of .* is empty or reversed)
	$(call expect_failure,$(call REPORT_CASE,figures,signoff,lines,readout_empty),the readout window is empty)
	$(call expect_failure,$(call REPORT_CASE,figures,signoff_long,lines,readout),the lines window on the final netlist lasts)
	$(call expect_failure,$(call REPORT_CASE,figures,signoff,lines,lines),the readout activity lasts)

# the unit report passes a small design, and stops on group totals or a total that differ from report_power's,
# on a window that is empty or reversed, on an enable that the activity lacks and on a line it cannot read;
# it names a pin that the dump skipped because the timer gave its net as NULL
UNIT_CASES := tests/cases/unit_power
# $(call UNIT_CASE,FIGURES,DUMP,POWER REPORT,READOUT ACTIVITY)
UNIT_CASE = $(UNIT_POWER) --figures $(UNIT_CASES)/$(1).txt -o $(CHECKS_DIR)/unit_power.txt \
  $(call unit_power_window,lines,$(UNIT_CASES)/$(2).txt,$(UNIT_CASES)/$(3).txt,$(UNIT_CASES)/lines.saif) \
  $(call unit_power_window,readout,$(UNIT_CASES)/$(2).txt,$(UNIT_CASES)/$(3).txt,$(UNIT_CASES)/$(4).saif)

unit-power-cases:
	@mkdir -p $(CHECKS_DIR)
	$(call UNIT_CASE,figures,instances,power,readout)
	$(call expect_failure,$(call UNIT_CASE,figures,instances,power_apart,readout),the lines dump's Sequential power is)
	$(call expect_failure,$(call UNIT_CASE,figures_empty,instances,power,readout),the lines window of .* is empty or reversed)
	$(call expect_failure,$(call UNIT_CASE,figures_reversed,instances,power,readout),the readout window of .* is empty or reversed)
	$(call expect_failure,$(call UNIT_CASE,figures,instances,power,readout_no_enable),the enable en of u_blob.u_gate.u_cell is not in)
	$(call expect_failure,$(call UNIT_CASE,figures,instances_unreadable,power,readout),instances_unreadable.txt:8: cannot read the line)
	$(call expect_failure,$(call UNIT_CASE,figures,instances,power_total_apart,readout),the lines window's units and spares sum to 0.3181 mW and report_power's total is 0.3281 mW)
	$(call UNIT_CASE,figures,instances_skipped,power,readout) | grep -q '1 pins were left out of the readout dump because the timer gave their net as NULL: u_labeler.free_vec\[0\]\$$_DFFE_PN0P_/RESET_B'

# placed cells, area and leakage at slow by kind, unit and net of a final layout, held to the movable area
# that the last placement printed; AREA_DIR points it at another build's final files, which it only reads
AREA_DIR ?= $(BUILD_DIR)
AREA_STAGES := 7_place_detail 8_cts 9_repair 10_route_global 11_route_detail 12_finish 13_eco
AREA_REPORT = python3 scripts/area_report.py --lef $(wordlist 2,$(words $(GDS_LEFS)),$(GDS_LEFS)) \
  --liberty $(STDCELL_SLOW_LIB) $(MACRO_SLOW_LIBS)

area:
	@mkdir -p $(REPORTS_DIR) $(CHECKS_DIR)
	$(AREA_REPORT) --def $(AREA_DIR)/final.def --netlist $(AREA_DIR)/synth/$(DESIGN).v \
	  --placement-log $(AREA_STAGES:%=$(AREA_DIR)/logs/%.log) --session "$(CHECK_TCL)" --database $(AREA_DIR)/final.odb \
	  --work $(CHECKS_DIR)/area -o $(REPORTS_DIR)/area.txt

# the report passes a small design, and stops on a cell of no kind, a missing section and a movable area
# that differs from the placement's or that the log lacks
AREA_CASES := tests/cases/area_report
# $(call AREA_CASE,LAYOUT,PLACEMENT LOG)
AREA_CASE = $(AREA_REPORT) --def $(AREA_CASES)/$(1).def --netlist $(AREA_CASES)/good.v \
  --placement-log $(AREA_CASES)/$(2).txt -o $(CHECKS_DIR)/area_case.txt

area-cases:
	@mkdir -p $(CHECKS_DIR)
	$(call AREA_CASE,good,placement)
	$(call expect_failure,$(call AREA_CASE,unknown_kind,placement),cell mystery9 (sg13g2_nand2_1) is of no kind)
	$(call expect_failure,$(call AREA_CASE,good,placement_apart),differs from the placement's 382.84 um^2)
	$(call expect_failure,$(call AREA_CASE,no_nets,placement),no_nets.def has no NETS section)
	$(call expect_failure,$(call AREA_CASE,good,placement_no_area),placement_no_area.txt gives no movable instances area)

.PHONY: views-lef views-cases reports reports-cases unit-power unit-power-cases area area-cases

floorplan: $(BUILD_DIR)/2_floorplan.odb

place: $(PLACED).def $(PLACED).v

cts: $(BUILD_DIR)/9_repair.odb

route: $(BUILD_DIR)/11_route_detail.odb

final: $(FINAL).def $(FINAL).v

gds: $(FINAL).gds

# every view read back by the open tools and held against the netlist's ports
views: $(VIEWS)
	VIEWS_DIR=$(VIEWS_DIR) TECH_LEF=$(TECH_LEF) VIEW_CORNERS="$(VIEW_CORNERS)" \
	  openroad -no_init -no_splash -exit scripts/check_views.tcl 2>&1 | tee $(LOGS)/views_check.log

# checks
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES)

equivalence: $(EQUIVALENCE_NETLIST)
	$(EQUIVALENCE_RUN)

early: $(PLACED).def
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED).def

check-floorplan: $(PLACED).odb
	python3 scripts/check_floorplan.py

# the check passes a good floorplan and must fail one with a pin on the wrong edge
check-floorplan-cases:
	python3 scripts/check_floorplan.py tests/cases/floorplan/floorplan_good.def --stage floorplan --only pins,macros,layers
	if python3 scripts/check_floorplan.py tests/cases/floorplan/floorplan_pin_south.def --stage floorplan --only pins; then \
	  echo "the floorplan check passed a pin on the south edge"; exit 1; fi

model-tests:
	python3 -m pytest model -q

picture: $(FINAL).def
	PICTURE_DEF=$(FINAL).def QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl

# bench first, then the layout chain, which stops at its first failure
ci:
	status=0; \
	$(MAKE) --no-print-directory bench || status=1; \
	$(MAKE) --no-print-directory model-tests check-floorplan-cases own-check-cases reports-cases xprop range-checks gate-checks hold-checks \
	  mask-layers-cases || status=1; \
	$(MAKE) --no-print-directory place check-floorplan scan-shift equivalence early || status=1; \
	exit $$status

# sign-off reads the files named in its configuration
SIGNOFF_FILES := $(SYNTH_NETLIST) $(BUILD_DIR)/final.def $(BUILD_DIR)/final.gds

# the whole sign-off, then the project's own checks on the final layout and the sign-off's current files
SIGNOFF_ARGS ?=
signoff: $(SIGNOFF_FILES)
	status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory -k own-checks SCAN_NETLIST=$(FINAL).v XPROP_NETLIST=$(FINAL).v || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD_DIR)

# hold cells by the pin they serve, on the repaired placement unless another layout and parasitics are given
HOLD_LAYOUT ?= $(BUILD_DIR)/9_repair.odb
HOLD_PARASITICS ?= placement
# reset release and the latency of the high-fanout trees on the final layout
tree-timing:
	@mkdir -p $(LOGS)
	$(call PNR_SCRIPT,scripts/tree_timing.tcl,$(LOGS)/tree_timing.log)

hold-cells:
	HOLD_LAYOUT=$(HOLD_LAYOUT) HOLD_PARASITICS=$(HOLD_PARASITICS) HOLD_REPORT=$(REPORTS_DIR)/hold_cells.txt \
	  $(CHECK_TCL) scripts/hold_cells.tcl

# hold lost at the scan data inputs from the global routes to the extracted layout, which sets their margin
scan-hold-loss:
	python3 scripts/scan_hold_loss.py --session "$(CHECK_TCL)" --work $(CHECKS_DIR)/scan_hold_loss \
	  --early $(BUILD_DIR)/10_route_global.odb global_routing --late $(FINAL).odb $(FINAL).spef
	for pins in sram data; do \
	  python3 scripts/scan_hold_loss.py --session "$(CHECK_TCL)" --work $(CHECKS_DIR)/scan_hold_loss --pins $$pins \
	    --early $(BUILD_DIR)/10_route_global.odb global_routing --late $(FINAL).odb $(FINAL).spef || exit 1; \
	done

FORCE:

# own checks
CHECKS_DIR ?= $(BUILD_DIR)/checks
SCAN_NETLIST ?= $(PLACED).v
XPROP_NETLIST ?= $(SYNTH_NETLIST)
ROUTED_LAYOUT ?= $(FINAL).def
# The checks that time the routed layout read sign-off's own extraction of it once sign-off has run, so
# that they give sign-off's figures; before that, the flow's extraction at slow.
ROUTED_SPEF_SLOW ?= $(firstword $(wildcard $(SIGNOFF_PARASITICS_DIR)/slow_1p08V_125C.spef) $(wildcard $(FINAL).spef))
ROUTED_SPEF_FAST ?= $(wildcard $(SIGNOFF_PARASITICS_DIR)/fast_1p32V_m40C.spef)
SIGNOFF_IR_DIR ?= build/signoff/$(DESIGN)/ir
TECH_LEF := $(or $(PLATFORM_DIR),$(or $(FLOW_HOME),/opt/orfs/flow)/platforms/ihp-sg13g2)/lef/sg13g2_tech.lef
SRAM_MODELS := $(KIT_LIBS)/sg13g2_sram/verilog
SIM_MODELS := $(KIT_LIBS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT_LIBS)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(foreach name,$(MACRO_NAMES),$(SRAM_MODELS)/$(name).v) \
  $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
CASES := tests/cases

.PHONY: own-checks own-check-cases scan-shift scan-shift-cases xprop xprop-netlist xprop-cases clock-tree clock-tree-cases \
  clock-trunk clock-trunk-cases capture-hold capture-hold-cases supply-em supply-em-cases grid-map grid-map-cases range-checks gate-checks hold-checks \
  bench-four-state bench-four-state-cases spare-cells spare-cells-cases

# the bad cases are judged by each check alone, whatever signoff/pending lists
%-cases: export CHECK_PENDING := /dev/null

# $(call expect_failure,COMMAND,MESSAGE): the command must fail and say why
define expect_failure
	@mkdir -p $(CHECKS_DIR)
	@if $(1) > $(CHECKS_DIR)/expected.log 2>&1; then cat $(CHECKS_DIR)/expected.log; echo "a bad case passed"; exit 1; fi
	@grep -q "$(2)" $(CHECKS_DIR)/expected.log || { cat $(CHECKS_DIR)/expected.log; echo "failed without '$(2)'"; exit 1; }
	@echo "failed as expected: $(2)"
endef

own-checks: scan-shift xprop xprop-netlist clock-tree clock-trunk capture-hold supply-em bench-four-state spare-cells

own-check-cases: scan-shift-cases xprop-cases clock-tree-cases clock-trunk-cases capture-hold-cases supply-em-cases \
  grid-map-cases bench-four-state-cases unit-power-cases spare-cells-cases area-cases

SCAN_SHIFT = python3 scripts/scan_shift.py --models $(SIM_MODELS) --simulate "$(call CHECK_SIM,scan_shift_tb)"

scan-shift:
	$(SCAN_SHIFT) --netlist $(SCAN_NETLIST) --report $(REPORTS_DIR)/scan_chains.txt --work $(CHECKS_DIR)/scan_shift

scan-shift-cases:
	$(SCAN_SHIFT) --netlist $(CASES)/scan_shift/good.v --work $(CHECKS_DIR)/scan_shift_good
	$(call expect_failure,$(SCAN_SHIFT) --netlist $(CASES)/scan_shift/sce_tied.v --work $(CHECKS_DIR)/scan_shift_bad,chain 3 mismatches)

XPROP = python3 scripts/xprop.py --models $(SIM_MODELS) --simulate "$(call CHECK_SIM,xprop_tb)"

xprop:
	$(XPROP) --work $(CHECKS_DIR)/xprop

xprop-netlist:
	$(XPROP) --netlist $(XPROP_NETLIST) --work $(CHECKS_DIR)/xprop_netlist

xprop-cases:
	$(XPROP) --netlist $(CASES)/xprop/reset.v --work $(CHECKS_DIR)/xprop_good
	$(call expect_failure,$(XPROP) --netlist $(CASES)/xprop/no_reset.v --work $(CHECKS_DIR)/xprop_bad,irq x)

# $(call layout_check,SCRIPT,LAYOUT,SDC)
layout_check = CHECK_LAYOUT=$(2) CHECK_SDC=$(3) CHECK_SPEF_SLOW=$(ROUTED_SPEF_SLOW) CHECK_SPEF_FAST=$(ROUTED_SPEF_FAST) \
  $(CHECK_TCL) scripts/$(1).tcl

clock-tree:
	$(call layout_check,clock_tree,$(ROUTED_LAYOUT),$(SDC_FILE))

clock-tree-cases:
	$(call layout_check,clock_tree,$(CASES)/clock_tree/balanced.def,$(CASES)/clock_tree/case.sdc)
	$(call expect_failure,$(call layout_check,clock_tree,$(CASES)/clock_tree/skewed.def,$(CASES)/clock_tree/case.sdc),FAIL clock_skew)
	$(call expect_failure,$(call layout_check,clock_tree,$(CASES)/clock_tree/register_skew.def,$(CASES)/clock_tree/case.sdc),FAIL clock_register_skew: clk registers' skew)
	$(call expect_failure,$(call layout_check,clock_tree,$(CASES)/clock_tree/macro_early.def,$(CASES)/clock_tree/case.sdc),FAIL clock_macro_lead: clk macro lead 0.5)
	$(call expect_failure,$(call layout_check,clock_tree,$(CASES)/clock_tree/macro_late.def,$(CASES)/clock_tree/case.sdc),FAIL clock_macro_lead: clk macro lead -)
	$(call expect_failure,$(call layout_check,clock_tree,$(CASES)/clock_tree/no_tree.def,$(CASES)/clock_tree/case.sdc),no clock tree on clk)

clock-trunk:
	$(call layout_check,clock_trunk,$(ROUTED_LAYOUT),$(SDC_FILE))

clock-trunk-cases:
	$(call layout_check,clock_trunk,$(CASES)/clock_trunk/good.def,)
	$(call expect_failure,$(call layout_check,clock_trunk,$(CASES)/clock_trunk/no_rule.def,),net clk has no non-default rule)
	$(call expect_failure,$(call layout_check,clock_trunk,$(CASES)/clock_trunk/unrouted.def,),net clk is not routed)
	$(call expect_failure,$(call layout_check,clock_trunk,$(CASES)/clock_trunk/delay_no_rule.def,),net axi_delayed has no non-default rule)
	$(call expect_failure,$(call layout_check,clock_trunk,$(CASES)/clock_trunk/taper.def,),net axi_clk has a wire 0.200 um wide and 1.04 um long on Metal3)
	$(call layout_check,clock_trunk,$(CASES)/clock_trunk/short.def,)
	$(call expect_failure,$(call layout_check,clock_trunk,$(CASES)/clock_trunk/pieces.def,),net axi_delayed has no wire longer than 1 um and pieces over 15.20 um)

capture-hold:
	$(call layout_check,capture_hold,$(ROUTED_LAYOUT),$(SDC_FILE))

capture-hold-cases:
	$(call layout_check,capture_hold,$(CASES)/capture_hold/good.def,$(CASES)/capture_hold/case.sdc)
	$(call expect_failure,$(call layout_check,capture_hold,$(CASES)/capture_hold/late_capture.def,$(CASES)/capture_hold/case.sdc),u_wrap hold slack -)
	$(call expect_failure,$(call layout_check,capture_hold,$(CASES)/capture_hold/no_bypass.def,$(CASES)/capture_hold/case.sdc),no capture path)

SUPPLY_EM = python3 scripts/supply_em.py --tech-lef $(TECH_LEF)

# SUPPLY_EM_SCALE gives the figures at another power: 1.25 times that power over the one that sign-off checked
SUPPLY_EM_SCALE ?= 1.25
supply-em:
	$(SUPPLY_EM) --scale $(SUPPLY_EM_SCALE) --def $(ROUTED_LAYOUT) $(SIGNOFF_IR_DIR)/VDD.current.csv $(SIGNOFF_IR_DIR)/VSS.current.csv

supply-em-cases:
	$(SUPPLY_EM) --def $(CASES)/em/grid.def $(CASES)/em/good/VDD.current.csv
	$(call expect_failure,$(SUPPLY_EM) --def $(CASES)/em/grid.def $(CASES)/em/over/VDD.current.csv,TopMetal1 carries)
	$(call expect_failure,$(SUPPLY_EM) --def $(CASES)/em/grid.def $(CASES)/em/unreadable/VDD.current.csv,cannot read)
	$(call expect_failure,$(SUPPLY_EM) --def $(CASES)/em/grid.def $(CASES)/em/missing/VDD.current.csv,missing)

# every bench case of design.json on the RTL in four states from an unknown start, where sign-off's bench is
# two-state; a case that the bench does not know must fail
BENCH_FOUR_STATE = python3 scripts/bench_four_state.py --simulate "$(call FOUR_STATE_SIM,skate_spa_tb)" --models $(SIM_MODELS) \
  --jobs $(THREADS)
bench-four-state:
	@mkdir -p $(LOGS)
	$(BENCH_FOUR_STATE) --work $(CHECKS_DIR)/four_state 2>&1 | tee $(LOGS)/bench_four_state.log

bench-four-state-cases:
	$(call expect_failure,$(BENCH_FOUR_STATE) --work $(CHECKS_DIR)/four_state_cases --cases +test=no_such_case,unknown test)

# spare groups of the final layout: the mix of each group, every logic cell within 200 um of a group's
# center, and the spares' ties, clocks and scan connections in the netlist
SPARE_CELLS = python3 scripts/spare_cells.py --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef

# after a change, SPARE_USED lists the spares that it took
SPARE_USED ?=
spare-cells:
	$(SPARE_CELLS) --def $(FINAL).def --netlist $(FINAL).v --limit 200 $(if $(SPARE_USED),--used $(SPARE_USED))

# the cases sit on a 400 by 200 um die with one clock, so they take a 120 um limit
SPARE_CASE = $(SPARE_CELLS) --limit 120 --clock-ports clk --core-reset rst_n --def $(CASES)/spare_cells/$(1).def --netlist $(CASES)/spare_cells/$(1).v

spare-cells-cases:
	$(call SPARE_CASE,good)
	$(call expect_failure,$(call SPARE_CASE,no_xor),group g02 has 0 xor2)
	$(call expect_failure,$(call SPARE_CASE,far_cell),far_and at .* over the 120 um limit)
	$(call expect_failure,$(call SPARE_CASE,tied_clock),spare_g01_flop_1 CLK is on tie-high net)
	$(call expect_failure,$(call SPARE_CASE,off_chain),spare_g02_flop_1 SCD is not driven)
	$(call expect_failure,$(call SPARE_CASE,floating_input),spare_g01_nand2_1 input B is floating)
	$(call expect_failure,$(call SPARE_CASE,wrong_master),spare_g01_nand2_1 is sg13g2_nand2_2)
	$(call expect_failure,$(call SPARE_CASE,tied_gate),spare_g02_clock_gate GATE is on tie-low net)
	$(call expect_failure,$(call SPARE_CASE,no_spares),no spare groups)
	$(call expect_failure,$(call SPARE_CASE,malformed),cannot parse the placement of reg_1)
	$(call expect_failure,$(call SPARE_CASE,no_such_case),missing)
	$(call SPARE_CASE,used_spares) --used $(CASES)/spare_cells/used_spares.txt
	$(call expect_failure,$(call SPARE_CASE,used_spares),spare_g01_nand2_0 A is on net reg_0_q)
	$(call expect_failure,$(call SPARE_CASE,used_spares) --used $(CASES)/spare_cells/used_spares_short.txt,spare_g01_nand2_0 output Y is connected)

# assertions bound to the RTL on the index reads that synthesis flags and on the labeler's rank, in every bench
# run, and each index forced out of range once; sign-off's bench refuses a bench that reaches inside the design
range-checks:
	python3 scripts/range_checks.py --simulate "$(call BENCH_SIM,skate_spa_tb)" --models $(SIM_MODELS) \
	  --work $(CHECKS_DIR)/range

# every bench case with the new clock gates forced open and an assertion on each gated group: a group may
# change only in a cycle whose enable is high; each forced fault holds one enable low and must be caught
gate-checks:
	python3 scripts/range_checks.py --simulate "$(call BENCH_SIM,skate_spa_tb)" --models $(SIM_MODELS) \
	  --work $(CHECKS_DIR)/gates --checks tests/checks/clock_gate_checks.sv --faults tests/cases/gate_checks \
	  --expected tests/cases/gate_checks/expected.json

# every bench case with the segment queue's hold counted again by the plan's rules from the queue's ports; each
# forced fault sets one rule tighter and must be caught
hold-checks:
	python3 scripts/range_checks.py --simulate "$(call BENCH_SIM,skate_spa_tb)" --models $(SIM_MODELS) \
	  --work $(CHECKS_DIR)/hold --checks tests/checks/queue_hold_checks.sv --faults tests/cases/hold_checks \
	  --expected tests/cases/hold_checks/expected.json --fault-test +test=workload

# The kit's extra DRC rules, which a release leaves out above 10,000 cells, run once on the final layout in a
# folder of their own. They take over an hour on one core.
EXTRA_RULES_DIR := $(BUILD_DIR)/signoff-extra-rules
extra-rules:
	@mkdir -p $(LOGS)
	sed -e 's/^extra_rules = false$$/extra_rules = true/' -e 's|"build/$(DESIGN)/|"$(BUILD_DIR)/|' signoff/$(DESIGN).toml \
	  > $(BUILD_DIR)/$(DESIGN)_extra_rules.toml
	grep -q '^extra_rules = true$$' $(BUILD_DIR)/$(DESIGN)_extra_rules.toml
	signoff run $(BUILD_DIR)/$(DESIGN)_extra_rules.toml --only drc --out $(EXTRA_RULES_DIR) 2>&1 | tee $(LOGS)/extra_rules.log
	grep -q "^PASS  drc" $(LOGS)/extra_rules.log

# current map of the grid from sign-off's drop check: taps, horizontal current across the macro halos and the
# corridor, the worst rail of each net with its via stacks, and a picture of each net's share of its limit
GRID_MAP_COLUMNS ?= 150,276,1777,3278,3400
grid-map:
	@mkdir -p $(REPORTS_DIR)
	python3 scripts/grid_map.py --ir-dir $(SIGNOFF_IR_DIR) --def $(ROUTED_LAYOUT) --tech-lef $(TECH_LEF) \
	  $(addprefix --macro-lef ,$(wordlist 3,$(words $(GDS_LEFS)),$(GDS_LEFS))) --limits signoff/$(DESIGN).limits.toml \
	  --columns $(GRID_MAP_COLUMNS) --picture $(REPORTS_DIR)/grid_map.png -o $(REPORTS_DIR)/grid_map.txt

grid-map-cases:
	$(call expect_failure,python3 scripts/grid_map.py --ir-dir $(CASES)/em/unreadable --def $(CASES)/em/grid.def \
	  --tech-lef $(TECH_LEF) --limits signoff/$(DESIGN).limits.toml -o /dev/null,FAIL grid map: .*cannot read)

include eco/mask_layers.mk
