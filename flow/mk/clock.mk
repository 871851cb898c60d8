# Scan stitching and clock tree

.PHONY: stitch cts

stitch: $(BUILD)/7_stitch.odb
cts: $(BUILD)/8_cts.odb

$(BUILD)/stitch.md5: $(BUILD)/6_repair.odb FORCE
	$(call stamp,stitch,$< flow/stages/stitch.tcl flow/stages/mirror.tcl flow/lib/slice.tcl $(LIBRARY) $(SDC))

$(BUILD)/7_stitch.odb: $(BUILD)/stitch.md5
	$(OPENROAD) -no_init -exit flow/stages/stitch.tcl 2>&1 | tee $(BUILD)/logs/7_stitch.log
	$(call mirror,$@,$(BUILD)/logs/7_stitch.log)

$(BUILD)/cts.md5: $(BUILD)/7_stitch.odb FORCE
	$(call stamp,cts,$< flow/stages/cts.tcl flow/stages/mirror.tcl flow/$(BLOCK)/clock.tcl flow/lib/slice.tcl $(LIBRARY) $(SDC))

$(BUILD)/8_cts.odb: $(BUILD)/cts.md5
	$(OPENROAD) -no_init -exit flow/stages/cts.tcl 2>&1 | tee $(BUILD)/logs/8_cts.log
	$(call mirror,$@,$(BUILD)/logs/8_cts.log)
