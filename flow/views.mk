# Views of the final layout for the chip's top, in VIEWS_DIR. The target
# reads every view back and fails if a tool can't write or read one.
VIEWS_DIR ?= $(BUILD)/views
VIEWS_WORK := $(VIEWS_DIR)/work
VIEW_CORNERS := SS TT FF
STA := sta -no_init -no_splash -exit -threads 4

SDC_PORTS := $(dir $(SDC_FUNC))txb_ports.sdc
VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/txb_$(corner).lib)
VIEW_SPEF := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/txb_$(corner).spef)
VIEW_SDC := $(addprefix $(VIEWS_DIR)/sdc/,$(notdir $(SDC_FUNC) $(SDC_SHIFT) $(SDC_PORTS)))
VIEW_SENSOR := $(addprefix $(VIEWS_DIR)/sensor/,thermal_droop_sensor.lef thermal_droop_sensor.v \
  thermal_droop_sensor_ss.lib thermal_droop_sensor_tt.lib thermal_droop_sensor_ff.lib)
VIEW_FILES := $(VIEWS_DIR)/txb.gds $(VIEWS_DIR)/txb.lef $(VIEWS_DIR)/txb.v $(VIEWS_DIR)/txb_pg.v \
  $(VIEWS_DIR)/txb_scan_chains.txt $(VIEW_LIBS) $(VIEW_SPEF) $(VIEW_SDC) $(VIEW_SENSOR)

.PHONY: views
views: $(VIEWS_WORK)/readback.log

$(VIEWS_WORK):
	mkdir -p $@ $(VIEWS_DIR)/sdc $(VIEWS_DIR)/sensor

# copies
$(VIEWS_DIR)/txb.gds: $(BUILD)/final.gds | $(VIEWS_WORK)
	cp $< $@

$(VIEWS_DIR)/txb.v: $(BUILD)/final.odb | $(VIEWS_WORK)
	cp $(BUILD)/final.v $@

$(VIEWS_DIR)/txb_scan_chains.txt: $(BUILD)/final.odb | $(VIEWS_WORK)
	cp $(BUILD)/scan_chains.txt $@

$(VIEWS_DIR)/txb_%.spef: $(SIGNOFF_OUT)/parasitics/%.spef | $(VIEWS_WORK)
	cp $< $@

$(VIEWS_DIR)/sdc/%.sdc: $(dir $(SDC_FUNC))%.sdc | $(VIEWS_WORK)
	cp $< $@

$(VIEWS_DIR)/sensor/%: macros/% | $(VIEWS_WORK)
	cp $< $@

# abstract and the netlist with supply pins
$(VIEWS_DIR)/txb.lef $(VIEWS_DIR)/txb_pg.v &: $(BUILD)/final.odb flow/scripts/views.tcl scripts/abstract_lef.py | $(VIEWS_WORK)
	IN_ODB=$(BUILD)/final.odb OUT_LEF=$(VIEWS_WORK)/txb_covered.lef OUT_PG_V=$(VIEWS_DIR)/txb_pg.v \
	  $(OPENROAD) flow/scripts/views.tcl > $(VIEWS_WORK)/views.log
	$(PYTHON_EXE) scripts/abstract_lef.py $(VIEWS_WORK)/txb_covered.lef $(VIEWS_DIR)/txb.lef M1 M2 M3 M4 M5 M6 M7 M8 M9

# The timing models are written from a copy of the func SDC without
# set_driving_cell: write_timing_model counts an input's driving cell into
# its arcs, the clock port's into every one, and the top would then read
# that much less hold from the block than flat timing gives. The top drives
# the ports with its own cells.
$(VIEWS_WORK)/sdc/txb_func.sdc $(VIEWS_WORK)/sdc/txb_ports.sdc &: $(SDC_FUNC) $(SDC_PORTS) | $(VIEWS_WORK)
	mkdir -p $(VIEWS_WORK)/sdc
	cp $(SDC_FUNC) $(VIEWS_WORK)/sdc/txb_func.sdc
	grep -q '^set_driving_cell ' $(SDC_PORTS)
	grep -v '^set_driving_cell ' $(SDC_PORTS) > $(VIEWS_WORK)/sdc/txb_ports.sdc
	! grep -n set_driving_cell $(VIEWS_WORK)/sdc/txb_func.sdc $(VIEWS_WORK)/sdc/txb_ports.sdc

$(VIEWS_DIR)/txb_%.lib: $(BUILD)/final.odb $(SIGNOFF_OUT)/parasitics/%.spef flow/scripts/timing_view.tcl $(LIBRARIES) \
    $(VIEWS_WORK)/sdc/txb_func.sdc $(VIEWS_WORK)/sdc/txb_ports.sdc
	CORNER=$* IN_ODB=$(BUILD)/final.odb SPEF=$(SIGNOFF_OUT)/parasitics/$*.spef SDC=$(VIEWS_WORK)/sdc/txb_func.sdc OUT_LIB=$@ \
	  $(OPENROAD) flow/scripts/timing_view.tcl > $(VIEWS_WORK)/timing_view_$*.log

# read-back: abstract and Liberty in OpenROAD, both netlists linked in
# OpenSTA with the SDC and parasitics, the GDS in KLayout
CHECK_LINES := grep -E '^(PASS|FAIL|Error|\[ERROR)'
$(VIEWS_WORK)/readback.log: $(VIEW_FILES) scripts/check_abstract.tcl scripts/check_netlist.tcl scripts/check_views.py
	rm -f $@
	VIEWS_DIR=$(VIEWS_DIR) TECH_LEF=$(firstword $(LEF_FILES)) CORNERS="$(VIEW_CORNERS)" \
	  $(OPENROAD) scripts/check_abstract.tcl 2>&1 | tee $(VIEWS_WORK)/check_abstract.log | $(CHECK_LINES) | tee $@.tmp
	CORNER=SS SENSOR_LIB=$(VIEWS_DIR)/sensor/thermal_droop_sensor_ss.lib NETLIST=$(VIEWS_DIR)/txb.v \
	  SDC=$(VIEWS_DIR)/sdc/$(notdir $(SDC_FUNC)) SPEF="$(VIEW_SPEF)" \
	  $(STA) scripts/check_netlist.tcl 2>&1 | tee $(VIEWS_WORK)/check_netlist.log | $(CHECK_LINES) | tee -a $@.tmp
	CORNER=FF SENSOR_LIB=$(VIEWS_DIR)/sensor/thermal_droop_sensor_ff.lib NETLIST=$(VIEWS_DIR)/txb_pg.v \
	  SDC=$(VIEWS_DIR)/sdc/$(notdir $(SDC_SHIFT)) \
	  $(STA) scripts/check_netlist.tcl 2>&1 | tee $(VIEWS_WORK)/check_netlist_pg.log | $(CHECK_LINES) | tee -a $@.tmp
	$(PYTHON_EXE) scripts/check_views.py $(VIEWS_DIR) $(VIEW_CORNERS) 2>&1 | tee -a $@.tmp
	mv $@.tmp $@
