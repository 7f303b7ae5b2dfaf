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

# layout stages, each reading the database of the one before
STAGES := 2_floorplan 3_scan_swap 4_pdn 5_place_global 6_scan_stitch 7_place_detail
PLACED := $(BUILD_DIR)/7_place_detail
EQCHECK_NETLIST ?= $(PLACED).v
FLOW_COMMON := flow/settings.tcl $(SDC_FILE) $(PINS_FILE)

# settings that the layout scripts take from the environment count as stage inputs
FLOW_VARIABLES := CORE_UTILIZATION CORE_WIDTH CORE_HEIGHT PLACE_DENSITY GPL_TIMING_DRIVEN GPL_ROUTABILITY_DRIVEN PLACE_SEED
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
.PHONY: all synth floorplan place bench eqcheck early check-floorplan check-floorplan-cases model-tests picture ci signoff clean FORCE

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

# $(call layout_stage,PREVIOUS,STAGE)
define layout_stage
$(STAMPS)/$(2): $(STAMPS)/$(1) flow/$(2).tcl $(FLOW_COMMON) FORCE
	$$(call stamp,$$< flow/$(2).tcl $(FLOW_COMMON),$(PNR_TOOL_VERSION) $(FLOW_SETTINGS))

$(BUILD_DIR)/$(2).odb: $(STAMPS)/$(2) | $(BUILD_DIR)/$(1).odb
	$$(call PNR_RUN,$(2))
endef
$(eval $(call layout_stage,2_floorplan,3_scan_swap))
$(eval $(call layout_stage,3_scan_swap,4_pdn))
$(eval $(call layout_stage,4_pdn,5_place_global))
$(eval $(call layout_stage,5_place_global,6_scan_stitch))
$(eval $(call layout_stage,6_scan_stitch,7_place_detail))

$(PLACED).def $(PLACED).v &: $(PLACED).odb
	$(call PNR_EXPORT,$(PLACED))

floorplan: $(BUILD_DIR)/2_floorplan.odb

place: $(PLACED).def $(PLACED).v

# checks
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES)

eqcheck: $(EQCHECK_NETLIST)
	$(EQCHECK_RUN)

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

picture: $(PLACED).def
	PICTURE_DEF=$(PLACED).def QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl

# bench first, then the layout chain, which stops at its first failure
ci:
	status=0; \
	$(MAKE) --no-print-directory bench || status=1; \
	$(MAKE) --no-print-directory model-tests check-floorplan-cases || status=1; \
	$(MAKE) --no-print-directory place check-floorplan eqcheck early || status=1; \
	exit $$status

# sign-off reads the files named in its configuration; routing and the final stages come later
SIGNOFF_FILES := $(SYNTH_NETLIST) $(BUILD_DIR)/final.def $(BUILD_DIR)/final.gds

signoff: $(SIGNOFF_FILES)
	signoff run $(SIGNOFF_CONFIG)

clean:
	rm -rf $(BUILD_DIR)

FORCE:
