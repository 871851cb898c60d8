# Hand-off views

.PHONY: views


views: $(VIEWS)/$(BLOCK).lef

# Views, one openroad session for each corner
$(BUILD)/views.md5: $(BUILD)/12_final.odb FORCE
	$(call stamp,views,$< flow/stages/views.tcl flow/stages/extract.tcl $(LIBRARY) $(SDC))

$(VIEWS)/$(BLOCK).lef: $(BUILD)/views.md5
	@mkdir -p $(VIEWS)
	FLOW_DESIGN=$(BUILD)/12_final.odb FLOW_SPEF=$(VIEWS)/$(BLOCK)_TT.spef \
	  $(OPENROAD) -no_init -exit flow/stages/extract.tcl 2>&1 | tee $(BUILD)/logs/13_extract.log
	cp $(VIEWS)/$(BLOCK)_TT.spef $(VIEWS)/$(BLOCK)_SS.spef
	cp $(VIEWS)/$(BLOCK)_TT.spef $(VIEWS)/$(BLOCK)_FF.spef
	for view in SS TT FF abstract; do \
	  FLOW_VIEW=$$view $(OPENROAD) -no_init -exit flow/stages/views.tcl 2>&1 \
	    | tee $(BUILD)/logs/13_views_$$view.log || exit 1; \
	done
