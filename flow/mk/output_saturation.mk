# Release 1.1: output saturation flag and count, as an ECO on the routed release 1.0 block

.PHONY: eco-sources eco-synth eco-stage eco-final eco-views eco-views-commit eco-frozen eco-build eco-signoff eco-picture

ECO_NAME := output_saturation
ECO_PATCHES := eco/$(ECO_NAME)
ECO_BUILD := build/$(ECO_NAME)
ECO_SOURCES := $(ECO_BUILD)/src
ECO_PATCH_FILES := $(sort $(wildcard $(ECO_PATCHES)/*.patch))
ECO_FROZEN_FILES := $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.svh tb/models/*.sv model/*.py))

eco-sources: $(ECO_SOURCES)/sources.done

# Patched copy of the release 1.0 sources, with the vectors of the patched model
$(ECO_BUILD)/sources.md5: FORCE
	@mkdir -p $(ECO_BUILD)
	@{ md5sum $(ECO_PATCH_FILES) $(ECO_FROZEN_FILES); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SOURCES)/sources.done: $(ECO_BUILD)/sources.md5
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)/tests
	cp -r rtl tb model $(ECO_SOURCES)/
	for patch in $(ECO_PATCH_FILES); do \
	  echo "applying $$patch"; patch -d $(ECO_SOURCES) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	cd $(ECO_SOURCES) && $(PYTHON) model/cases.py
	touch $@

# Patched RTL through the release 1.0 synthesis script, the ECO's reference netlist
ECO_RTL := $(addprefix $(ECO_SOURCES)/,$(RTL))

eco-synth: $(ECO_BUILD)/1_synth.v

$(ECO_BUILD)/synth.md5: $(ECO_SOURCES)/sources.done FORCE
	@mkdir -p $(ECO_BUILD)/logs
	@{ md5sum $(ECO_RTL) flow/stages/synth.tcl flow/lib/clock_gate_map.v $(SETUP); echo "settings: $(PARAMS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_BUILD)/1_synth.v: $(ECO_BUILD)/synth.md5
	FLOW_OUT=$(CURDIR)/$(ECO_BUILD) FLOW_RTL="$(ECO_RTL)" $(YOSYS) -q -l $(ECO_BUILD)/logs/1_synth.log -c flow/stages/synth.tcl
	@cat $(ECO_BUILD)/synth_cells.rpt

# Cones of the new and changed registers in the patched netlist
ECO_SETTINGS := $(ECO_PATCHES)/settings.tcl
ECO_ENV := FLOW_OUT=$(CURDIR)/$(ECO_BUILD) ECO_SETTINGS=$(CURDIR)/$(ECO_SETTINGS) ECO_START=$(CURDIR)/$(BUILD) PYTHON=$(PYTHON)

$(ECO_BUILD)/cones.md5: $(ECO_BUILD)/1_synth.v $(BUILD)/12_final.odb FORCE
	@mkdir -p $(ECO_BUILD)/logs
	$(call stamp,cones,$< $(BUILD)/12_final.odb flow/stages/eco_cones.tcl $(ECO_SETTINGS) $(LIBRARY))

$(ECO_BUILD)/eco_cones.tcl: $(ECO_BUILD)/cones.md5
	$(ECO_ENV) $(OPENROAD) -no_init -exit flow/stages/eco_cones.tcl 2>&1 | tee $(ECO_BUILD)/logs/11_cones.log

# Patch, place, clock, stitch, repair and route on the release 1.0 final database, in one
# session so that the incremental route follows every change
eco-stage: $(ECO_BUILD)/11_eco.odb

$(ECO_BUILD)/eco.md5: $(ECO_BUILD)/eco_cones.tcl $(BUILD)/12_final.odb $(BUILD)/12_final.def $(VIEWS)/$(BLOCK).lef FORCE
	$(call stamp,eco,$(ECO_BUILD)/eco_cones.tcl $(BUILD)/12_final.odb $(BUILD)/12_final.def $(BUILD)/scan_chains.txt \
	  $(VIEWS)/$(BLOCK)_TT.spef flow/stages/eco_function.tcl scripts/spef_drop_nets.py scripts/clock_keepouts.py \
	  flow/$(BLOCK)/eco.tcl flow/lib/slice.tcl $(ECO_SETTINGS) \
	  $(LIBRARY) $(SDC))

$(ECO_BUILD)/11_eco.odb: $(ECO_BUILD)/eco.md5
	$(ECO_ENV) $(OPENROAD) -no_init -exit flow/stages/eco_function.tcl 2>&1 | tee $(ECO_BUILD)/logs/11_eco.log

# Fill, final database, DEF and netlist of release 1.1, by the release 1.0 final stage
eco-final: $(ECO_BUILD)/12_final.odb

# Extracted timing of the routed ECO, which must hold the guard band before the fill
$(ECO_BUILD)/11_eco.spef: $(ECO_BUILD)/11_eco.odb flow/stages/extract.tcl
	FLOW_DESIGN=$< FLOW_SPEF=$@ $(OPENROAD) -no_init -exit flow/stages/extract.tcl 2>&1 | tee $(ECO_BUILD)/logs/11_extract.log

$(ECO_BUILD)/11_eco_timing.rpt: $(ECO_BUILD)/11_eco.spef flow/stages/eco_timing.tcl $(ECO_SETTINGS) $(SDC)
	$(ECO_ENV) $(OPENROAD) -no_init -exit flow/stages/eco_timing.tcl 2>&1 | tee $(ECO_BUILD)/logs/11_eco_timing.log

$(ECO_BUILD)/final.md5: $(ECO_BUILD)/11_eco.odb $(ECO_BUILD)/11_eco_timing.rpt FORCE
	$(call stamp,final,$< flow/stages/final.tcl flow/lib/slice.tcl $(LIBRARY))

$(ECO_BUILD)/12_final.odb: $(ECO_BUILD)/final.md5
	FLOW_OUT=$(CURDIR)/$(ECO_BUILD) $(OPENROAD) -no_init -exit flow/stages/final.tcl 2>&1 | tee $(ECO_BUILD)/logs/12_final.log

$(ECO_BUILD)/12_final.def $(ECO_BUILD)/12_final.v: $(ECO_BUILD)/12_final.odb

$(ECO_BUILD)/gds.md5: $(ECO_BUILD)/12_final.def FORCE
	$(call stamp,gds,$< flow/stages/gds.py $(ECO_BUILD)/12_final.layout)

$(ECO_BUILD)/12_final.gds: $(ECO_BUILD)/gds.md5
	$(KLAYOUT) -zz -r flow/stages/gds.py -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd design=$(ECO_BUILD)/12_final.def -rd top_name=$(BLOCK) \
	  -rd lefs="$$(sed -n 1p $(ECO_BUILD)/12_final.layout)" -rd cell_gds="$$(sed -n 2p $(ECO_BUILD)/12_final.layout)" \
	  -rd empty_cells='fakeram.*' -rd out=$@.tmp 2>&1 | tee $(ECO_BUILD)/logs/12_gds.log
	mv $@.tmp $@

# Hand-off views of release 1.1, by the release 1.0 views stage
ECO_VIEWS := $(ECO_BUILD)/views
ECO_COMMITTED_VIEWS := views/$(ECO_NAME)
eco-views: $(ECO_VIEWS)/$(BLOCK).lef

$(ECO_BUILD)/views.md5: $(ECO_BUILD)/12_final.odb FORCE
	$(call stamp,views,$< flow/stages/views.tcl flow/stages/extract.tcl $(LIBRARY) \
	  $(foreach mode,$(VIEW_MODES),constraints/$(mode).sdc))

$(ECO_VIEWS)/$(BLOCK).lef: $(ECO_BUILD)/views.md5
	@mkdir -p $(ECO_VIEWS)
	FLOW_OUT=$(CURDIR)/$(ECO_BUILD) FLOW_DESIGN=$(ECO_BUILD)/12_final.odb FLOW_SPEF=$(ECO_VIEWS)/$(BLOCK)_TT.spef \
	  $(OPENROAD) -no_init -exit flow/stages/extract.tcl 2>&1 | tee $(ECO_BUILD)/logs/13_extract.log
	cp $(ECO_VIEWS)/$(BLOCK)_TT.spef $(ECO_VIEWS)/$(BLOCK)_SS.spef
	cp $(ECO_VIEWS)/$(BLOCK)_TT.spef $(ECO_VIEWS)/$(BLOCK)_FF.spef
	for view in $(VIEW_MODES) $(VIEW_CORNERS) abstract; do \
	  FLOW_OUT=$(CURDIR)/$(ECO_BUILD) FLOW_VIEW=$$view $(OPENROAD) -no_init -exit flow/stages/views.tcl 2>&1 \
	    | tee $(ECO_BUILD)/logs/13_views_$$view.log || exit 1; \
	done

# Refresh the committed views of release 1.1 from its build
eco-views-commit: $(ECO_VIEWS)/$(BLOCK).lef
	@mkdir -p $(ECO_COMMITTED_VIEWS)
	cp $(addprefix $(ECO_VIEWS)/,$(COMMITTED_VIEWS)) $(ECO_COMMITTED_VIEWS)/
	@head -qn 1 $(addprefix $(ECO_COMMITTED_VIEWS)/,$(COMMITTED_VIEWS))

# Sign-off of release 1.1, and every own check on its database
ECO_SIGNOFF_OUT := build/signoff/$(ECO_NAME)
ECO_CHECKS_OUT := build/signoff/$(ECO_NAME)_checks

eco-build: $(ECO_BUILD)/12_final.gds $(ECO_BUILD)/12_final.def $(ECO_BUILD)/12_final.v $(ECO_VIEWS)/$(BLOCK).lef

eco-signoff: eco-build
	@rm -rf $(ECO_CHECKS_OUT)
	@mkdir -p $(ECO_CHECKS_OUT)
	@missed=""; \
	$(call eco_check,signoff_run,signoff run signoff/$(ECO_NAME).toml -j $(NUM_THREADS) --out $(ECO_SIGNOFF_OUT) $(if $(filter 1,$(RECORD)),--record)) \
	$(call eco_check,slice_check,FLOW_DESIGN=$(ECO_BUILD)/12_final.def $(OPENROAD) -no_init -exit flow/stages/slice_check.tcl) \
	$(call eco_check,slvt_share,$(PYTHON) scripts/check_slvt.py $(ECO_BUILD)/12_final.odb $(ECO_CHECKS_OUT)/slvt) \
	$(call eco_check,reset_sim_rtl,scripts/reset_sim.sh $(ECO_PATCHES)/design.json $(ECO_CHECKS_OUT)/reset_sim_rtl) \
	$(call eco_check,reset_sim,scripts/reset_sim.sh $(ECO_BUILD)/12_final.v $(ECO_CHECKS_OUT)/reset_sim) \
	$(call eco_check,scan_shift,$(PYTHON) scripts/scan_shift.py $(ECO_BUILD)/12_final.odb $(ECO_CHECKS_OUT)/scan_shift) \
	$(call eco_check,floorplan,scripts/check_floorplan.sh $(ECO_BUILD)/12_final.odb placed chains) \
	$(call eco_check,clock_tree,$(PYTHON) scripts/check_clock.py $(ECO_BUILD)/12_final.odb $(ECO_CHECKS_OUT)/clock \
	  --spef $(ECO_VIEWS)/$(BLOCK)_TT.spef --threads $(NUM_THREADS)) \
	$(call eco_check,liberty_models,$(PYTHON) scripts/check_model.py $(ECO_VIEWS) $(ECO_BUILD)/12_final.odb \
	  $(ECO_CHECKS_OUT)/model_check --threads $(NUM_THREADS)) \
	if [ -n "$$missed" ]; then echo "eco-signoff: missed$$missed"; exit 1; fi; \
	echo "eco-signoff: every check passed"

define eco_check
	echo "eco-signoff: $(1)"; \
	if $(2) 2>&1 | tee $(ECO_CHECKS_OUT)/$(1).log; then \
	  echo "eco-signoff: $(1) passed"; \
	else \
	  echo "eco-signoff: $(1) FAILED, see $(ECO_CHECKS_OUT)/$(1).log"; \
	  missed="$$missed $(1)"; \
	fi;
endef

# Frozen table of the sign-off configuration, from the ECO stage's new flops and swept cells
eco-frozen: $(ECO_BUILD)/11_eco.odb
	$(PYTHON) scripts/eco_frozen.py $(ECO_BUILD) signoff/$(ECO_NAME).frozen.toml

# Picture of the routed release 1.1 block
eco-picture: $(ECO_BUILD)/12_final.gds flow/stages/route_picture.py
	$(KLAYOUT) -zz -r flow/stages/route_picture.py -rd gds=$< -rd out=runs/release_1_1_layout.png
