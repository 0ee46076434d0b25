# Lopperon-SPU

include tools/flow.mk

.PHONY: synth floorplan place clean

synth: $(RESULTS_DIR)/1_2_yosys.v $(RESULTS_DIR)/1_2_yosys.sdc
	$(ORFS) synth

floorplan: synth
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place
	$(ORFS) 3_place.odb.def
	$(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/place_report.tcl RUN_LOG_NAME_STEM=3_place_report
	LAYOUT_DEF=$(RESULTS_DIR)/3_place.odb.def LAYOUT_IMAGE=$(BUILD_DIR)/placed.png \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -no_init flow/placed_image.tcl

clean:
	rm -rf $(BUILD_DIR)/synth $(BUILD_DIR)/results $(BUILD_DIR)/logs \
		$(BUILD_DIR)/reports $(BUILD_DIR)/objects $(BUILD_DIR)/placed.png
