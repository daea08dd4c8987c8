# clos_sch floorplan and placement

.PHONY: floorplan place floorplan-check congestion cts grt route repair route-fix hold-fix finish gds spare-distance spare-distance-final

PNR_SETUP := flow/clos_sch/setup.tcl flow/lib/kit.tcl $(GRADE_FILES)
FLOORPLAN_FILES := flow/clos_sch/floorplan.tcl flow/clos_sch/scan_swap.tcl flow/clos_sch/pdn.tcl flow/clos_sch/pins.tcl \
	flow/clos_sch/pin_order.tsv
OPENROAD_RUN := $(OPENROAD) -no_init -no_splash -exit

# Each stage reads the previous stage's database and writes its own, with a log and a report.
define openroad_stage
	@start=$$(date +%s); \
	$(3) $(OPENROAD_RUN) $(2) > $(BUILD)/$(1).log 2>&1 \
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
	$(call stamp,$(BUILD)/2_floorplan.sha256 $(FUNC_CONSTRAINTS) flow/clos_sch/place.tcl \
		flow/clos_sch/scan_stitch.tcl flow/clos_sch/spares.tcl $(PNR_SETUP),)

$(BUILD)/3_place.odb: $(BUILD)/3_place.sha256
	$(call openroad_stage,3_place,flow/clos_sch/place.tcl)

place: $(BUILD)/3_place.odb

# Floorplan targets held against the placed design
floorplan-check: $(BUILD)/3_place.odb
	@$(OPENROAD_RUN) scripts/check_floorplan.tcl > $(BUILD)/floorplan_check.rpt 2>&1; \
	status=$$?; grep -v '^\(OpenROAD\|Features\|This program\|Components\)' $(BUILD)/floorplan_check.rpt; exit $$status

# Distance from every register to the nearest spare module, on a placed or final database, and
# its failure on a copy of the placed database without the modules of slices 3 and 4
define spare_distance
	PLACED_DB=$(1) SPARE_DISTANCES=$(2:.rpt=.tsv) $(OPENROAD_RUN) scripts/spare_distance.tcl > $(2).new 2>&1 \
		|| { grep -v '^\(OpenROAD\|Features\|This program\|Components\)' $(2).new; rm -f $(2).new; exit 1; }
	@grep -v '^\(OpenROAD\|Features\|This program\|Components\)' $(2).new > $(2)
	@rm -f $(2).new
	@cat $(2)
endef

$(BUILD)/spare_distance.rpt: $(BUILD)/3_place.odb scripts/spare_distance.tcl
	$(call spare_distance,$<,$@)

$(BUILD)/spare_distance_final.rpt: $(BUILD)/6_final.odb scripts/spare_distance.tcl
	$(call spare_distance,$<,$@)

$(BUILD)/bad/spare_distance.rpt: $(BUILD)/3_place.odb scripts/spare_distance.tcl tests/cases/drop_spare_modules.tcl
	@mkdir -p $(@D)
	PLACED_DB=$< BAD_DB=$(BUILD)/bad/no_middle_spares.odb $(OPENROAD_RUN) tests/cases/drop_spare_modules.tcl \
		> $(BUILD)/bad/no_middle_spares.log
	@if PLACED_DB=$(BUILD)/bad/no_middle_spares.odb SPARE_DISTANCES=$(BUILD)/bad/spare_distance.tsv \
		$(OPENROAD_RUN) scripts/spare_distance.tcl > $@.new 2>&1; then \
		echo "spare distance check passed a database without the modules of slices 3 and 4"; exit 1; fi
	@grep '^FAIL' $@.new
	@mv -f $@.new $@

spare-distance: $(BUILD)/spare_distance.rpt $(BUILD)/bad/spare_distance.rpt
spare-distance-final: $(BUILD)/spare_distance_final.rpt

# Global route of the placed design, for the congestion map and overflow
$(BUILD)/3_congestion.rpt: $(BUILD)/3_place.odb flow/clos_sch/congestion.tcl
	$(call openroad_stage,3_congestion,flow/clos_sch/congestion.tcl)
	@sed -n '/Final congestion report/,/^Total/p' $(BUILD)/3_congestion.log | tee -a $@

congestion: $(BUILD)/3_congestion.rpt

# Clock trees, post-tree repair at SS and FF
BACKEND_SETUP := $(PNR_SETUP) flow/clos_sch/corners.tcl flow/clos_sch/routed.tcl

$(BUILD)/4_cts.sha256: $(BUILD)/3_place.odb FORCE
	$(call stamp,$(BUILD)/3_place.sha256 $(FUNC_CONSTRAINTS) flow/clos_sch/cts.tcl $(BACKEND_SETUP),)

$(BUILD)/4_cts.odb: $(BUILD)/4_cts.sha256
	$(call openroad_stage,4_cts,flow/clos_sch/cts.tcl)

cts: $(BUILD)/4_cts.odb

# Global route
$(BUILD)/5_1_grt.sha256: $(BUILD)/4_cts.odb FORCE
	$(call stamp,$(BUILD)/4_cts.sha256 flow/clos_sch/global_route.tcl $(BACKEND_SETUP),)

$(BUILD)/5_1_grt.odb: $(BUILD)/5_1_grt.sha256
	$(call openroad_stage,5_1_grt,flow/clos_sch/global_route.tcl)

grt: $(BUILD)/5_1_grt.odb

# Detailed route
# The router is the longest stage and runs alone, so it gets more threads. Its result depends on
# their count, which is part of the stamp.
ROUTE_THREADS ?= 12

$(BUILD)/5_route.sha256: $(BUILD)/5_1_grt.odb FORCE
	$(call stamp,$(BUILD)/5_1_grt.sha256 flow/clos_sch/route.tcl flow/clos_sch/routed.tcl $(PNR_SETUP),threads $(ROUTE_THREADS))

$(BUILD)/5_route.odb: $(BUILD)/5_route.sha256
	$(call openroad_stage,5_route,flow/clos_sch/route.tcl,THREADS=$(ROUTE_THREADS))

route: $(BUILD)/5_route.odb

# Repair on extracted parasitics, with the changed nets routed again
$(BUILD)/5_3_repair.sha256: $(BUILD)/5_route.odb FORCE
	$(call stamp,$(BUILD)/5_route.sha256 $(FUNC_CONSTRAINTS) flow/clos_sch/repair.tcl \
		flow/clos_sch/route_details.tcl $(BACKEND_SETUP), \
		threads $(ROUTE_THREADS))

$(BUILD)/5_3_repair.odb: $(BUILD)/5_3_repair.sha256
	$(call openroad_stage,5_3_repair,flow/clos_sch/repair.tcl,THREADS=$(ROUTE_THREADS))

repair: $(BUILD)/5_3_repair.odb

# Nets of any router violation that the repair's reroute left, routed again
$(BUILD)/5_4_fix.sha256: $(BUILD)/5_3_repair.odb FORCE
	$(call stamp,$(BUILD)/5_3_repair.sha256 flow/clos_sch/route_fix.tcl flow/clos_sch/route_details.tcl \
		$(BACKEND_SETUP),threads $(ROUTE_THREADS))

$(BUILD)/5_4_fix.odb: $(BUILD)/5_4_fix.sha256
	$(call openroad_stage,5_4_fix,flow/clos_sch/route_fix.tcl,THREADS=$(ROUTE_THREADS))

route-fix: $(BUILD)/5_4_fix.odb

# Hold on extracted parasitics, with a hold cell at each endpoint that the repair left short
$(BUILD)/5_5_hold.sha256: $(BUILD)/5_4_fix.odb FORCE
	$(call stamp,$(BUILD)/5_4_fix.sha256 $(FUNC_CONSTRAINTS) flow/clos_sch/hold_fix.tcl \
		flow/clos_sch/route_details.tcl $(BACKEND_SETUP),threads $(ROUTE_THREADS))

# With no endpoint to mend the stage copies the database, and the copy keeps its source's date.
$(BUILD)/5_5_hold.odb: $(BUILD)/5_5_hold.sha256
	$(call openroad_stage,5_5_hold,flow/clos_sch/hold_fix.tcl,THREADS=$(ROUTE_THREADS))
	@touch $@

hold-fix: $(BUILD)/5_5_hold.odb

# Fill, final database, netlist, DEF and SPEF
$(BUILD)/6_final.sha256: $(BUILD)/5_5_hold.odb FORCE
	$(call stamp,$(BUILD)/5_5_hold.sha256 $(FUNC_CONSTRAINTS) flow/clos_sch/finish.tcl $(BACKEND_SETUP),)

$(BUILD)/6_final.odb: $(BUILD)/6_final.sha256
	$(call openroad_stage,6_final,flow/clos_sch/finish.tcl)

finish: $(BUILD)/6_final.odb

# GDS
# KLayout reads the DEF with the kit's LEFs and merges the cell layouts, which keeps every cell an
# instance. The SRAM has no layout in the kit, so its cell is left empty. The LEF paths in the
# technology file count from the DEF's real folder, so the DEF is named by its real path.
KIT_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LEFS := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(KIT_DIR)/lef/fakeregfile_64x64.lef
KIT_GDS := $(foreach vt,L R SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# The technology file of a folder, and the GDS of a DEF in that folder: folder, DEF name, GDS name, log name
define klayout_tech
	@mkdir -p $(1)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(KIT_LEFS) --reference-dir $(1)
endef

define stream_gds
	GDS_ALLOW_EMPTY='fakeregfile_64x64' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(realpath $(1))/$(2) \
		-rd in_files="$(KIT_GDS)" -rd seal_file="" -rd layer_map="" -rd out_file=$(1)/$(3:.gds=.new.gds) \
		-rd tech_file=$(1)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py > $(1)/$(4) 2>&1 \
		|| { tail -n 20 $(1)/$(4); exit 1; }
	@mv -f $(1)/$(3:.gds=.new.gds) $(1)/$(3)
	@grep -c '^\[WARNING\]' $(1)/$(4) | sed 's/^/GDS warnings: /'
endef

$(BUILD)/klayout.lyt: $(KIT_DIR)/KLayout/asap7.lyt
	$(call klayout_tech,$(BUILD))

$(BUILD)/6_final.gds: $(BUILD)/6_final.odb $(BUILD)/klayout.lyt
	$(call stream_gds,$(BUILD),6_final.def,6_final.gds,6_gds.log)

$(BUILD)/6_final.spef: $(BUILD)/6_final.odb
	@test -s $@

# Layout picture for the README, reduced to a small palette. A grade's pictures carry its name.
PICTURE_SUFFIX := $(if $(GRADE),_$(GRADE),)

runs/layout$(PICTURE_SUFFIX).png: $(BUILD)/6_final.odb
	convert $(BUILD)/6_final_full.png -resize 800x -colors 64 -define png:exclude-chunks=date,time $@
	@ls -l $@

# Picture of the routed cells by unit
runs/units$(PICTURE_SUFFIX).png: $(BUILD)/6_final.odb flow/clos_sch/unit_boxes.tcl scripts/unit_picture.py
	$(OPENROAD_RUN) flow/clos_sch/unit_boxes.tcl > $(BUILD)/unit_boxes.log 2>&1 \
		|| { tail -n 20 $(BUILD)/unit_boxes.log; exit 1; }
	$(PYTHON) scripts/unit_picture.py $(BUILD)/unit_boxes.txt $(BUILD)/units.svg
	convert $(BUILD)/units.svg -depth 8 -dither None -colors 128 -define png:exclude-chunks=date,time \
		-set comment "Generated by scripts/unit_picture.py from the routed database" $@
	@ls -l $@

gds: $(BUILD)/6_final.gds runs/layout$(PICTURE_SUFFIX).png runs/units$(PICTURE_SUFFIX).png
