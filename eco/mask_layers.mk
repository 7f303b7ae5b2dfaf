.PHONY: mask-layers mask-layers-cases eco-picture

# mask layers that the eco changes against its base
MASK_LAYERS = $(PYTHON_EXE) scripts/mask_layers.py --top $(DESIGN)
MASK_BASE_GDS ?= $(FINAL).gds
MASK_ECO_GDS ?=
MASK_REPORT ?= $(REPORTS_DIR)/mask_layers.txt

mask-layers:
	@test -n "$(MASK_ECO_GDS)" || { echo "FAIL mask_layers: no MASK_ECO_GDS given"; exit 1; }
	$(MASK_LAYERS) $(MASK_BASE_GDS) $(MASK_ECO_GDS) -o $(MASK_REPORT)

# The cases are written at test time. Three must pass and list the layers that they change, and the others
# must fail and say why.
MASK_CASES := $(CHECKS_DIR)/mask_layers
# $(call MASK_CASE,ECO LAYOUT[,OPTIONS])
MASK_CASE = $(MASK_LAYERS) $(MASK_CASES)/base.gds $(MASK_CASES)/$(1).gds $(2) -o $(MASK_CASES)/$(1).txt
# $(call MASK_PASS,ECO LAYOUT,DIFFERING LAYERS)
define MASK_PASS
	$(call MASK_CASE,$(1))
	@grep -qx 'differing layers: $(2)' $(MASK_CASES)/$(1).txt || { cat $(MASK_CASES)/$(1).txt; \
	  echo "$(1) should list $(2)"; exit 1; }
endef

MASK_VIA_LAYERS := Metal1.drawing, Metal2.drawing, Via1.drawing
MASK_NARROW_ALLOW := --allow Metal3,Via2

mask-layers-cases:
	$(PYTHON_EXE) tests/cases/mask_layers/make_cases.py $(MASK_CASES)
	$(call MASK_PASS,same,none)
	$(call MASK_PASS,metal2_added,Metal2.drawing)
	$(call MASK_PASS,via_added,$(MASK_VIA_LAYERS))
	$(call expect_failure,$(call MASK_CASE,metal2_added,$(MASK_NARROW_ALLOW)),layer Metal2.drawing .* is not allowed)
	$(call expect_failure,$(call MASK_CASE,topmetal1_changed),layer TopMetal1.drawing .* is not allowed)
	$(call expect_failure,$(call MASK_CASE,cell_moved),2 instances only in base and 2 only in eco)
	$(call expect_failure,$(call MASK_CASE,cell_changed),cell definition inverter differs)
	$(call expect_failure,$(call MASK_CASE,no_top),no top cell $(DESIGN) in)
	$(call expect_failure,$(call MASK_CASE,unreadable),cannot read .*unreadable.gds)
	$(call expect_failure,$(call MASK_CASE,absent),cannot read .*absent.gds)

# picture of the eco's spare cells and nets on a routed layout
ECO_PICTURE_DEF ?= $(FINAL).def
ECO_PICTURE_LIST ?= $(BUILD_DIR)/eco/picture_list.txt
ECO_PICTURE ?= $(REPORTS_DIR)/eco_region.png
ECO_PICTURE_WIDTH ?= 1000

eco-picture:
	$(PYTHON_EXE) scripts/eco_picture.py --def $(ECO_PICTURE_DEF) --lef $(GDS_LEFS) --list $(ECO_PICTURE_LIST) \
	  --width $(ECO_PICTURE_WIDTH) -o $(ECO_PICTURE)
