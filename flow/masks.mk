# ============================================================================
# masks.mk : mask layers that differ between two layouts
# ============================================================================

MASKS_LYP     := $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyp
MASKS_METAL   := 'met*' 'via*' 'mcon*'
MASKS_COMPARE  = $(KLAYOUT_PYTHON) scripts/compare_masks.py --top $(DESIGN) --lyp $(MASKS_LYP)
MASKS_CHANGED := $(STAGES)/changed_masks

.PHONY: masks-fails

# The comparison must fail on a copy with a met2 strap added, a poly shape
# moved inside one cell and one placed cell moved by a site.
$(MASKS_CHANGED).gds: $(FINAL)/$(DESIGN).gds $(call content,tests/cases/change_masks.py)
	mkdir -p $(BUILD)
	$(KLAYOUT_PYTHON) tests/cases/change_masks.py $< $@ --top $(DESIGN)

masks-fails: $(MASKS_CHANGED).gds $(call content,scripts/compare_masks.py)
	$(MASKS_COMPARE) --old $(FINAL)/$(DESIGN).gds --new $< --allow $(MASKS_METAL) > $(MASKS_CHANGED).txt; \
	status=$$?; grep -E '^(FAIL|PASS)' $(MASKS_CHANGED).txt; test $$status -eq 1
	grep -q '^FAIL  layer poly.drawing differs outside the allowed layers$$' $(MASKS_CHANGED).txt
	grep -q '^FAIL  layer diff.drawing differs outside the allowed layers$$' $(MASKS_CHANGED).txt
	grep -q '^FAIL  layer li1.drawing differs outside the allowed layers$$' $(MASKS_CHANGED).txt
	grep -q '^PASS  layer met2.drawing differs inside the allowed layers$$' $(MASKS_CHANGED).txt
	grep -q '^| sky130_fd_sc_hd__[a-z0-9_]* *| poly.drawing ' $(MASKS_CHANGED).txt
