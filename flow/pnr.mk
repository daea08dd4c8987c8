# clos_sch floorplan and placement

.PHONY: floorplan place floorplan-check congestion

PNR_SETUP := flow/clos_sch/setup.tcl flow/lib/kit.tcl
FLOORPLAN_FILES := flow/clos_sch/floorplan.tcl flow/clos_sch/scan_swap.tcl flow/clos_sch/pdn.tcl flow/clos_sch/pins.tcl \
	flow/clos_sch/pin_order.tsv
OPENROAD_RUN := $(OPENROAD) -no_init -no_splash -exit

# Each stage reads the previous stage's database and writes its own, with a log and a report.
define openroad_stage
	@start=$$(date +%s); \
	$(OPENROAD_RUN) $(2) > $(BUILD)/$(1).log 2>&1 \
		|| { tail -n 30 $(BUILD)/$(1).log; exit 1; }; \
	echo "$(1): $$(( $$(date +%s) - start )) s" >> $(BUILD)/$(1).rpt; \
	cat $(BUILD)/$(1).rpt
endef

# Floorplan
$(BUILD)/2_floorplan.sha256: $(SYNTH_DIR)/$(DESIGN).v FORCE
	$(call stamp,$(SYNTH_DIR)/$(DESIGN).v $(FLOORPLAN_FILES) $(PNR_SETUP),$(shell $(OPENROAD) -version))

$(BUILD)/2_floorplan.odb: $(BUILD)/2_floorplan.sha256
	$(call openroad_stage,2_floorplan,flow/clos_sch/floorplan.tcl)

floorplan: $(BUILD)/2_floorplan.odb

# Placement
$(BUILD)/3_place.sha256: $(BUILD)/2_floorplan.odb FORCE
	$(call stamp,$(BUILD)/2_floorplan.sha256 constraints/$(DESIGN)_func.sdc flow/clos_sch/place.tcl \
		flow/clos_sch/scan_stitch.tcl $(PNR_SETUP),)

$(BUILD)/3_place.odb: $(BUILD)/3_place.sha256
	$(call openroad_stage,3_place,flow/clos_sch/place.tcl)

place: $(BUILD)/3_place.odb

# Floorplan targets held against the placed design
floorplan-check: $(BUILD)/3_place.odb
	@$(OPENROAD_RUN) scripts/check_floorplan.tcl > $(BUILD)/floorplan_check.rpt 2>&1; \
	status=$$?; grep -v '^\(OpenROAD\|Features\|This program\|Components\)' $(BUILD)/floorplan_check.rpt; exit $$status

# Global route of the placed design, for the congestion map and overflow
$(BUILD)/3_congestion.rpt: $(BUILD)/3_place.odb flow/clos_sch/congestion.tcl
	$(call openroad_stage,3_congestion,flow/clos_sch/congestion.tcl)
	@sed -n '/Final congestion report/,/^Total/p' $(BUILD)/3_congestion.log | tee -a $@

congestion: $(BUILD)/3_congestion.rpt
