# synthesis: gatesyn; layout: laypnr; equivalence: eqcheck

KIT_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
STDCELL_SLOW_LIB := $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
MACRO_NAMES := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist
MACRO_SLOW_LIBS := $(foreach name,$(MACRO_NAMES),$(KIT_LIBS)/sg13g2_sram/lib/$(name)_slow_1p08V_125C.lib)

SYNTH_TOOL_VERSION := $(shell gatesyn --version 2>/dev/null)
PNR_TOOL_VERSION := $(shell laypnr -version 2>/dev/null)

# synthesis, with the stages kept as hints for the equivalence check
define SYNTH_RUN
rm -rf $(SYNTH_DIR)/stages
gatesyn tools/synth.tcl $(DESIGN) $(SYNTH_DIR)/files.txt $(SDC_FILE) $(SYNTH_DIR) $(THREADS) 2>&1 | tee $(LOGS)/synth.log
endef

# $(call PNR_RUN,STAGE)
define PNR_RUN
laypnr -no_init -no_splash -exit -threads $(THREADS) flow/$(1).tcl 2>&1 | tee $(LOGS)/$(1).log
test -f $(BUILD_DIR)/$(1).odb
endef

# $(call PNR_EXPORT,PATH_WITHOUT_SUFFIX): DEF and netlist for the open tools and the checks
define PNR_EXPORT
EXPORT_BASE=$(1) laypnr -no_init -no_splash -exit -threads $(THREADS) tools/export.tcl 2>&1 | tee $(LOGS)/$(notdir $(1))_export.log
endef

# $(call PNR_VIEW,CORNER): the views of one corner in a session of its own
define PNR_VIEW
VIEWS_DIR=$(VIEWS_DIR) VIEW_CORNER=$(1) VIEW_SPEF=$(VIEWS_DIR)/$(DESIGN)_$(1).spef laypnr -no_init -no_splash -exit -threads $(THREADS) flow/14_views.tcl \
  2>&1 | tee $(LOGS)/14_views_$(1).log
test -f $(VIEWS_DIR)/$(DESIGN)_$(1).lib
endef

# $(call PNR_SCRIPT,SCRIPT,LOG): a layout session that runs one of the project's scripts
define PNR_SCRIPT
laypnr -no_init -no_splash -exit -threads $(THREADS) $(1) 2>&1 | tee $(2)
endef

# equivalence of the placed netlist with the rtl, scan held off and its outputs left out
EQCHECK_DIR := $(BUILD_DIR)/eqcheck
EQCHECK_WALL ?= 900
EQCHECK_REFERENCE := $(EQCHECK_DIR)/reference/$(DESIGN).v

$(EQCHECK_REFERENCE): $(STAMPS)/synth
	@mkdir -p $(@D) $(LOGS)
	gatesyn ref --top $(DESIGN) $(foreach lib,$(STDCELL_SLOW_LIB) $(MACRO_SLOW_LIBS),--lib $(lib)) \
	  $(addprefix -I ,$(RTL_INCLUDES)) --names slang --remove-port scan_out --findings $(@D)/findings.txt -o $@ $(RTL_FILES) \
	  2>&1 | tee $(LOGS)/reference.log

define EQUIVALENCE_RUN
rm -rf $(EQCHECK_DIR)/run
python3 tools/eqcheck_job.py --work $(EQCHECK_DIR)/run --top $(DESIGN) \
  --reference $(EQCHECK_REFERENCE) --netlist $(EQUIVALENCE_NETLIST) --hints $(SYNTH_DIR)/stages \
  $(foreach lib,$(STDCELL_SLOW_LIB) $(MACRO_SLOW_LIBS),--lib $(lib)) \
  --clock clk --clock axi_clk --reset rst_n=0 --reset axi_rst_n=0 --constant scan_en=0 --remove-port scan_out \
  --findings $(dir $(EQCHECK_REFERENCE))findings.txt --threads $(THREADS) --wall $(EQCHECK_WALL)
cd $$(realpath $(EQCHECK_DIR)/run) && eqcheck --config job.yaml 2>&1 | tee eqcheck.out
endef

equivalence: $(EQCHECK_REFERENCE) $(SYNTH_NETLIST)

# own checks: $(call CHECK_SIM,TOP) is given the file list last, CHECK_TCL the script
CHECK_SIM = poppy sim -nospecify --threads $(THREADS) --seed 1 --top $(1) -f
# $(call TIMED_SIM,TOP): as CHECK_SIM, at the bench's time precision of 1 ps, so its clocks keep their periods
TIMED_SIM = poppy sim -nospecify --timescale 1ns/1ps --threads $(THREADS) --seed 1 --top $(1) -f
# $(call BENCH_SIM,TOP): the bench two-state from a zeroed start, given the file list last; from a random start
# the RTL's own assertions judge registers before the first reset edge
BENCH_SIM = poppy sim -nospecify --two-state=0 --timescale 1ns/1ps --threads $(THREADS) --seed 1 --top $(1) -f
# $(call FOUR_STATE_SIM,TOP): the bench four-state from an unknown start, one thread, given the file list last
FOUR_STATE_SIM = poppy sim -nospecify --timescale 1ns/1ps --threads 1 --seed 1 --top $(1) -f
# $(call ACTIVITY_OPTIONS,FILE,SCOPE,FROM): the simulator writes the toggle activity of SCOPE to FILE,
# counted from FROM on, in ticks of the bench's time precision of 1 ps
ACTIVITY_OPTIONS = --timescale 1ns/1ps --activity $(1) --activity-scope $(2) --activity-from $(3)
CHECK_TCL := laypnr -no_init -no_splash -exit -threads $(THREADS)
