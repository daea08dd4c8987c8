# clos_sch kit-update ECO on the frozen routed database

.PHONY: eco eco-kit-report eco-timing eco-scan-flush eco-spare-distance signoff-eco eco-test

ECO_DIR := $(BUILD)/eco
ECO_RULES := $(KIT_UPDATE_DIR)/rcx_patterns.rules

# Frozen database extracted with the scaled rules
# The frozen database is hashed itself, so that the ECO follows its content alone.
$(ECO_DIR)/6_final_extract.sha256: $(BUILD)/6_final.odb $(KIT_UPDATE_DIR)/kit_update.rpt FORCE
	$(call stamp,$(BUILD)/6_final.odb $(ECO_RULES) flow/clos_sch/eco_extract.tcl $(PNR_SETUP),$(shell $(OPENROAD) -version))

$(ECO_DIR)/6_final_scaled.spef: $(ECO_DIR)/6_final_extract.sha256
	$(call openroad_stage,eco/6_final_extract,flow/clos_sch/eco_extract.tcl,EXTRACT_DB=$(BUILD)/6_final.odb \
		EXTRACT_RULES=$(ECO_RULES) EXTRACT_SPEF=$@ EXTRACT_REPORT=$(ECO_DIR)/6_final_extract.rpt)

# Banned cells swapped, repair on the scaled parasitics, changed nets routed again
# Like the routed repair, the result depends on the router's thread count.
$(ECO_DIR)/7_eco.sha256: $(ECO_DIR)/6_final_scaled.spef FORCE
	$(call stamp,$(ECO_DIR)/6_final_extract.sha256 $(KIT_UPDATE_DIR)/banned_cells.txt $(KIT_UPDATE_DIR)/setRC.tcl \
		$(FUNC_CONSTRAINTS) flow/clos_sch/eco.tcl flow/clos_sch/route_details.tcl $(BACKEND_SETUP), \
		threads $(ROUTE_THREADS))

$(ECO_DIR)/7_eco_routed.odb: $(ECO_DIR)/7_eco.sha256
	$(call openroad_stage,eco/7_eco,flow/clos_sch/eco.tcl,THREADS=$(ROUTE_THREADS) FROZEN_DB=$(BUILD)/6_final.odb \
		FROZEN_SPEF=$(ECO_DIR)/6_final_scaled.spef ECO_DIR=$(ECO_DIR) KIT_UPDATE_DIR=$(KIT_UPDATE_DIR))

# Fill, and the ECO's database, DEF and netlist
$(ECO_DIR)/7_eco_finish.sha256: $(ECO_DIR)/7_eco_routed.odb FORCE
	$(call stamp,$(ECO_DIR)/7_eco.sha256 flow/clos_sch/eco_finish.tcl $(BACKEND_SETUP),)

$(ECO_DIR)/7_eco.odb: $(ECO_DIR)/7_eco_finish.sha256
	$(call openroad_stage,eco/7_eco_finish,flow/clos_sch/eco_finish.tcl,ECO_DIR=$(ECO_DIR))

# ECO database extracted with the scaled rules, for the views and sign-off
$(ECO_DIR)/7_eco_extract.sha256: $(ECO_DIR)/7_eco.odb FORCE
	$(call stamp,$(ECO_DIR)/7_eco_finish.sha256 $(ECO_RULES) flow/clos_sch/eco_extract.tcl $(PNR_SETUP),)

$(ECO_DIR)/7_eco.spef: $(ECO_DIR)/7_eco_extract.sha256
	$(call openroad_stage,eco/7_eco_extract,flow/clos_sch/eco_extract.tcl,EXTRACT_DB=$(ECO_DIR)/7_eco.odb \
		EXTRACT_RULES=$(ECO_RULES) EXTRACT_SPEF=$@ EXTRACT_REPORT=$(ECO_DIR)/7_eco_extract.rpt)

# GDS
# The technology file's LEF paths count from the DEF's folder, so the ECO folder has its own.
$(ECO_DIR)/klayout.lyt: $(KIT_DIR)/KLayout/asap7.lyt
	$(call klayout_tech,$(ECO_DIR))

$(ECO_DIR)/7_eco.gds: $(ECO_DIR)/7_eco.odb $(ECO_DIR)/klayout.lyt
	$(call stream_gds,$(ECO_DIR),7_eco.def,7_eco.gds,7_gds.log)

# Banned cells and the SLVT share on the ECO netlist
$(ECO_DIR)/kit_cells.rpt: $(ECO_DIR)/7_eco.odb scripts/kit_cells.py
	$(PYTHON) scripts/kit_cells.py --no-banned $(ECO_DIR)/7_eco.v > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	@mv -f $@.new $@
	@cat $@

eco-kit-report: $(ECO_DIR)/kit_cells.rpt

# Scan flush of the ECO netlist: the chains must still shift through every repair buffer
$(SCAN_DIR)/eco/scan_flush.rpt: $(ECO_DIR)/7_eco.odb scripts/scan_flush.py scripts/scan_flush_tb.sv
	@mkdir -p $(@D)
	$(PYTHON) scripts/scan_flush.py --odb $(ECO_DIR)/7_eco.odb --chains $(BUILD)/scan_chains.rpt --work $(@D) > $@.new \
		|| { cat $@.new; rm -f $@.new; exit 1; }
	@mv -f $@.new $@
	@cat $@

eco-scan-flush: $(SCAN_DIR)/eco/scan_flush.rpt

# Spare modules of the ECO database: the kit update swaps none of them
$(ECO_DIR)/spare_distance.rpt: $(ECO_DIR)/7_eco.odb scripts/spare_distance.tcl
	$(call spare_distance,$<,$@)

eco-spare-distance: $(ECO_DIR)/spare_distance.rpt

eco: $(ECO_DIR)/7_eco.spef $(ECO_DIR)/7_eco.gds eco-kit-report

# Timing per corner and mode: the frozen database with the kit's and with the scaled extraction, and
# the ECO database with the scaled one. One session each, three at a time.
ECO_TIMING_RUNS := frozen_kit:$(BUILD)/6_final.odb:$(BUILD)/6_final.spef \
	frozen_scaled:$(BUILD)/6_final.odb:$(ECO_DIR)/6_final_scaled.spef \
	eco:$(ECO_DIR)/7_eco.odb:$(ECO_DIR)/7_eco.spef

define eco_timing_session
	CORNER=$$3 MODE=$$4 TIMING_DB=$$1 TIMING_SPEF=$$2 TIMING_REPORT=$(ECO_DIR)/timing/$$0_$$3_$$4.rpt THREADS=4 \
		$(OPENROAD_RUN) flow/clos_sch/eco_timing.tcl > $(ECO_DIR)/timing/$$0_$$3_$$4.log 2>&1 \
		|| { tail -n 20 $(ECO_DIR)/timing/$$0_$$3_$$4.log; exit 255; }
endef

$(ECO_DIR)/eco_timing.rpt: $(ECO_DIR)/7_eco.spef $(ECO_DIR)/6_final_scaled.spef flow/clos_sch/eco_timing.tcl
	@mkdir -p $(ECO_DIR)/timing
	@for run in $(ECO_TIMING_RUNS); do for corner in SS TT FF; do for mode in func shift; do \
		echo $$run | tr : ' '; echo $$corner $$mode; \
	done; done; done | xargs -n 5 -P 3 sh -c '$(eco_timing_session)'
	@for run in $(ECO_TIMING_RUNS); do \
		name=$${run%%:*}; echo $$name; \
		for corner in SS TT FF; do for mode in func shift; do cat $(ECO_DIR)/timing/$${name}_$${corner}_$$mode.rpt; done; done; \
	done > $@.new
	@mv -f $@.new $@
	@cat $@

eco-timing: $(ECO_DIR)/eco_timing.rpt

# The ECO's sign-off
SIGNOFF_ECO := signoff run signoff/$(DESIGN)_eco.toml

signoff-eco: eco eco-timing eco-scan-flush eco-spare-distance views
	$(SIGNOFF_ECO) $(SIGNOFF_FLAGS)

# Test of the ECO stage on a copy of the frozen database with banned cells planted in it
# (tests/cases/plant_banned.tcl). The ECO must swap every planted cell, change at most 5% of the
# cells and route without violations. It runs outside make signoff, on its own thread count.
ECO_TEST_DIR := $(BUILD)/eco_test
ECO_TEST_THREADS ?= 6

$(ECO_TEST_DIR)/6_final.odb: $(BUILD)/6_final.odb tests/cases/plant_banned.tcl $(BACKEND_SETUP)
	@mkdir -p $(@D)
	PLANT_STEP=gates PLANT_FROM=$< PLANT_TO=$(ECO_TEST_DIR)/planted_gates.odb THREADS=$(ECO_TEST_THREADS) \
		$(OPENROAD_RUN) tests/cases/plant_banned.tcl > $(ECO_TEST_DIR)/plant_gates.log 2>&1 \
		|| { tail -n 20 $(ECO_TEST_DIR)/plant_gates.log; exit 1; }
	PLANT_STEP=flops PLANT_FROM=$(ECO_TEST_DIR)/planted_gates.odb PLANT_TO=$@ THREADS=$(ECO_TEST_THREADS) \
		$(OPENROAD_RUN) tests/cases/plant_banned.tcl > $(ECO_TEST_DIR)/plant_flops.log 2>&1 \
		|| { tail -n 20 $(ECO_TEST_DIR)/plant_flops.log; exit 1; }
	@grep -h '^planted' $(ECO_TEST_DIR)/plant_gates.log $(ECO_TEST_DIR)/plant_flops.log

$(ECO_TEST_DIR)/6_final_scaled.spef: $(ECO_TEST_DIR)/6_final.odb $(KIT_UPDATE_DIR)/kit_update.rpt flow/clos_sch/eco_extract.tcl
	$(call openroad_stage,eco_test/6_final_extract,flow/clos_sch/eco_extract.tcl,THREADS=$(ECO_TEST_THREADS) \
		EXTRACT_DB=$(ECO_TEST_DIR)/6_final.odb EXTRACT_RULES=$(ECO_RULES) EXTRACT_SPEF=$@ \
		EXTRACT_REPORT=$(ECO_TEST_DIR)/6_final_extract.rpt)

$(ECO_TEST_DIR)/7_eco_routed.odb: $(ECO_TEST_DIR)/6_final_scaled.spef flow/clos_sch/eco.tcl flow/clos_sch/route_details.tcl \
		$(BACKEND_SETUP)
	$(call openroad_stage,eco_test/7_eco,flow/clos_sch/eco.tcl,THREADS=$(ECO_TEST_THREADS) \
		FROZEN_DB=$(ECO_TEST_DIR)/6_final.odb FROZEN_SPEF=$< ECO_DIR=$(ECO_TEST_DIR) KIT_UPDATE_DIR=$(KIT_UPDATE_DIR))

$(ECO_TEST_DIR)/eco_test.rpt: $(ECO_TEST_DIR)/7_eco_routed.odb scripts/eco_report.py tests/cases/eco_report_left.rpt
	$(PYTHON) scripts/eco_report.py $(ECO_TEST_DIR)/7_eco.rpt > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	$(PYTHON) scripts/eco_report.py tests/cases/eco_report_left.rpt --expect-fail >> $@.new \
		|| { cat $@.new; rm -f $@.new; exit 1; }
	@mv -f $@.new $@
	@cat $@

eco-test: $(ECO_TEST_DIR)/eco_test.rpt
