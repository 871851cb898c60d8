# Routing, ECO, fill, GDS and views

.PHONY: grt route eco final gds route-picture

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

grt: $(BUILD)/9_grt.odb
route: $(BUILD)/10_route.odb
eco: $(BUILD)/11_eco.odb
final: $(BUILD)/12_final.odb
gds: $(BUILD)/12_final.gds
route-picture: runs/routed_layout.png

# Global and detailed route
$(BUILD)/grt.md5: $(BUILD)/8_cts.odb FORCE
	$(call stamp,grt,$< flow/stages/grt.tcl flow/lib/slice.tcl $(LIBRARY) $(SDC))

$(BUILD)/9_grt.odb: $(BUILD)/grt.md5
	$(OPENROAD) -no_init -exit flow/stages/grt.tcl 2>&1 | tee $(BUILD)/logs/9_grt.log

$(BUILD)/route.md5: $(BUILD)/9_grt.odb FORCE
	$(call stamp,route,$< flow/stages/route.tcl flow/lib/slice.tcl $(LIBRARY) $(SDC))

$(BUILD)/10_route.odb: $(BUILD)/route.md5
	$(OPENROAD) -no_init -exit flow/stages/route.tcl 2>&1 | tee $(BUILD)/logs/10_route.log

# Parasitics of the routed layout, in a session that writes no database
$(BUILD)/10_route.spef: $(BUILD)/10_route.odb flow/stages/extract.tcl
	FLOW_DESIGN=$< FLOW_SPEF=$@ $(OPENROAD) -no_init -exit flow/stages/extract.tcl 2>&1 \
	  | tee $(BUILD)/logs/10_extract.log

# ECO on the routed database. ECO_SPEF may name other parasitics of the same layout,
# for example ECO_SPEF="build/signoff/guastalla_ec/parasitics/{corner}.spef", and ECO_SDC
# other constraints, for example a shorter clock period to rehearse a repair.
ECO_SPEF ?=
ECO_SDC ?= $(SDC)
export ECO_SPEF ECO_SDC
ECO_PARASITICS := $(if $(ECO_SPEF),$(subst {corner},ss,$(ECO_SPEF)) $(subst {corner},ff,$(ECO_SPEF)),$(BUILD)/10_route.spef)

$(BUILD)/eco.md5: $(BUILD)/10_route.odb $(ECO_PARASITICS) FORCE
	$(call stamp,eco,$(BUILD)/10_route.odb $(ECO_PARASITICS) flow/stages/eco.tcl flow/$(BLOCK)/eco.tcl \
	  flow/lib/slice.tcl $(LIBRARY) $(ECO_SDC),$(ECO_SPEF))

$(BUILD)/11_eco.odb: $(BUILD)/eco.md5
	$(OPENROAD) -no_init -exit flow/stages/eco.tcl 2>&1 | tee $(BUILD)/logs/11_eco.log

# Fill, final database, DEF and netlist
$(BUILD)/final.md5: $(BUILD)/11_eco.odb FORCE
	$(call stamp,final,$< flow/stages/final.tcl flow/lib/slice.tcl $(LIBRARY))

$(BUILD)/12_final.odb: $(BUILD)/final.md5
	$(OPENROAD) -no_init -exit flow/stages/final.tcl 2>&1 | tee $(BUILD)/logs/12_final.log

$(BUILD)/12_final.def $(BUILD)/12_final.v: $(BUILD)/12_final.odb

# GDS from the final DEF, with the cells' own layouts as instances
$(BUILD)/gds.md5: $(BUILD)/12_final.def FORCE
	$(call stamp,gds,$< flow/stages/gds.py $(BUILD)/12_final.layout)

$(BUILD)/12_final.gds: $(BUILD)/gds.md5
	$(KLAYOUT) -zz -r flow/stages/gds.py -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd design=$(BUILD)/12_final.def -rd top_name=$(BLOCK) \
	  -rd lefs="$$(sed -n 1p $(BUILD)/12_final.layout)" -rd cell_gds="$$(sed -n 2p $(BUILD)/12_final.layout)" \
	  -rd empty_cells='fakeram.*' -rd out=$@.tmp 2>&1 | tee $(BUILD)/logs/12_gds.log
	mv $@.tmp $@

# Picture of the routed layout
runs/routed_layout.png: $(BUILD)/12_final.gds flow/stages/route_picture.py
	$(KLAYOUT) -zz -r flow/stages/route_picture.py -rd gds=$< -rd out=$@
