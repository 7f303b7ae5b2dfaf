# revision 2, the overflow causes: a metal-only change of the base layout
# The RTL, bench and case changes are a patch, applied to a copy of the committed files beside the build
# folder. The copy synthesizes the patched RTL as the reference for equivalence, holds the revision's layout
# in its own build folder, and is the root from which the revision is signed off.
ECO := overflow_causes
ECO_PATCH := eco/$(ECO).patch
ECO_COPY := $(patsubst %/,%,$(dir $(BUILD_DIR)))/$(ECO)
ECO_BUILD := build/$(DESIGN)_$(ECO)
ECO_DIR := $(ECO_COPY)/$(ECO_BUILD)
ECO_CONFIG := signoff/$(DESIGN)_$(ECO).toml
ECO_SYNTH := $(ECO_COPY)/build/$(DESIGN)/synth/$(DESIGN).v
ECO_LOGS := $(ECO_DIR)/logs
ECO_REPORTS := $(ECO_DIR)/reports
ECO_SESSION = RESULTS_DIR=$(ECO_DIR) REPORTS_DIR=$(ECO_REPORTS)
ECO_SIGNOFF = cd $(ECO_COPY) && signoff run $(ECO_CONFIG) -D base=$(abspath $(BUILD_DIR))
ECO_EXTRA_RULES_CONFIG := $(ECO_BUILD)/$(DESIGN)_$(ECO)_extra_rules.toml

.PHONY: eco-copy eco-synth eco eco-signoff eco-own-checks eco-bench eco-views eco-reports eco-picture-file eco-extra-rules

# the copy: every committed file with the patch applied; its build folder stays
eco-copy:
	@mkdir -p $(ECO_COPY)
	find $(ECO_COPY) -mindepth 1 -maxdepth 1 ! -name build -exec rm -rf {} +
	git ls-files -z --cached --others --exclude-standard | xargs -0 cp --parents -t $(ECO_COPY)
	patch -p1 -s -d $(ECO_COPY) --no-backup-if-mismatch < $(ECO_PATCH)

eco-synth: eco-copy
	$(MAKE) -C $(ECO_COPY) synth THREADS=$(THREADS)

# the change on the base's final database, its routing spliced into the patched DEF
$(ECO_DIR)/patched.def $(ECO_DIR)/scratch.def $(ECO_DIR)/changed_nets.txt $(ECO_DIR)/used_spares.txt &: \
  $(FINAL).odb eco/$(ECO).tcl flow/settings.tcl
	@mkdir -p $(ECO_LOGS)
	$(ECO_SESSION) ECO_BASE=$(FINAL).odb $(call PNR_SCRIPT,eco/$(ECO).tcl,$(ECO_LOGS)/eco.log)
	@test -f $(ECO_DIR)/scratch.def

$(ECO_DIR)/final.def: $(ECO_DIR)/patched.def $(ECO_DIR)/scratch.def $(ECO_DIR)/changed_nets.txt scripts/splice_def.py
	python3 scripts/splice_def.py --patched $(ECO_DIR)/patched.def --scratch $(ECO_DIR)/scratch.def \
	  --changed $(ECO_DIR)/changed_nets.txt -o $@ 2>&1 | tee $(ECO_LOGS)/splice.log

$(ECO_DIR)/final.odb $(ECO_DIR)/final.v &: $(ECO_DIR)/final.def eco/$(ECO)_export.tcl
	$(ECO_SESSION) $(call PNR_SCRIPT,eco/$(ECO)_export.tcl,$(ECO_LOGS)/export.log)
	@test -f $(ECO_DIR)/final.v

$(ECO_DIR)/final.spef: $(ECO_DIR)/final.odb eco/$(ECO)_timing.tcl flow/scenes.tcl scripts/scale_spef.py
	$(ECO_SESSION) $(call PNR_SCRIPT,eco/$(ECO)_timing.tcl,$(ECO_LOGS)/timing.log)
	@test -f $@

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.def scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py --def $(ECO_DIR)/final.def --map $(LAYER_MAP) --lef $(GDS_LEFS) \
	  --gds $(GDS_CELLS) --top $(DESIGN) -o $@ 2>&1 | tee $(ECO_LOGS)/gds.log

# the GDS layers that differ from the base, of which none may lie above Metal4 and Via3
$(ECO_REPORTS)/mask_layers.txt: $(FINAL).gds $(ECO_DIR)/final.gds scripts/mask_layers.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/mask_layers.py $(FINAL).gds $(ECO_DIR)/final.gds --top $(DESIGN) -o $@.new
	mv -f $@.new $@

eco: eco-synth $(ECO_DIR)/final.def $(ECO_DIR)/final.v $(ECO_DIR)/final.spef $(ECO_DIR)/final.gds $(ECO_REPORTS)/mask_layers.txt

# the revision's sign-off from the copy's root, and the project's own checks on its layout and bench
eco-signoff: eco
	$(ECO_SIGNOFF) $(SIGNOFF_ARGS)

ECO_CHECK_FILES := $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.def $(ECO_BUILD)/final.v $(ECO_BUILD)/final.spef \
  $(ECO_BUILD)/final.gds
eco-own-checks:
	$(MAKE) -C $(ECO_COPY) -k own-checks THREADS=$(THREADS) BUILD_DIR=$(ECO_BUILD) $(ECO_CHECK_FILES:%=-o %) \
	  SCAN_NETLIST=$(ECO_BUILD)/final.v XPROP_NETLIST=$(ECO_BUILD)/final.v SPARE_USED=$(ECO_BUILD)/used_spares.txt \
	  SIGNOFF_IR_DIR=build/signoff/$(DESIGN)_$(ECO)/ir

# the patch keeps applying and its bench keeps passing
eco-bench: eco-copy
	$(ECO_SIGNOFF) --only design,bench -j $(SIGNOFF_CORES)

# the kit's extra DRC rules on the revision's GDS, as make extra-rules runs them on the base's
eco-extra-rules: eco
	sed -e 's/^extra_rules = false$$/extra_rules = true/' $(ECO_COPY)/$(ECO_CONFIG) > $(ECO_COPY)/$(ECO_EXTRA_RULES_CONFIG)
	grep -q '^extra_rules = true$$' $(ECO_COPY)/$(ECO_EXTRA_RULES_CONFIG)
	cd $(ECO_COPY) && signoff run $(ECO_EXTRA_RULES_CONFIG) -D base=$(abspath $(BUILD_DIR)) --only drc \
	  --out $(ECO_BUILD)/signoff-extra-rules 2>&1 | tee $(abspath $(ECO_LOGS))/extra_rules.log
	grep -q "^PASS  drc" $(ECO_LOGS)/extra_rules.log

# the revision's hand-off views and reports at the peak workload
ECO_SIGNOFF_FILES := SIGNOFF_REPORT=build/signoff/$(DESIGN)_$(ECO)/report.json \
  SIGNOFF_PARASITICS_DIR=build/signoff/$(DESIGN)_$(ECO)/parasitics
eco-views: eco
	$(MAKE) -C $(ECO_COPY) views THREADS=$(THREADS) BUILD_DIR=$(ECO_BUILD) $(ECO_CHECK_FILES:%=-o %) $(ECO_SIGNOFF_FILES)

eco-reports: eco
	$(MAKE) -C $(ECO_COPY) reports THREADS=$(THREADS) BUILD_DIR=$(ECO_BUILD) $(ECO_CHECK_FILES:%=-o %) $(ECO_SIGNOFF_FILES) \
	  REPORTS_AREA=

# picture of the changed region, with the used spares and the changed nets marked
ECO_PICTURE_FILE := doc/eco_overflow_causes.png
eco-picture-file: $(ECO_DIR)/final.def $(ECO_DIR)/used_spares.txt $(ECO_DIR)/changed_nets.txt
	{ awk '{print "spare", $$2}' $(ECO_DIR)/used_spares.txt; awk '{print "net", $$2}' $(ECO_DIR)/changed_nets.txt; } \
	  > $(ECO_DIR)/picture_list.txt
	$(MAKE) eco-picture ECO_PICTURE_DEF=$(ECO_DIR)/final.def ECO_PICTURE_LIST=$(ECO_DIR)/picture_list.txt \
	  ECO_PICTURE=$(ECO_PICTURE_FILE)
