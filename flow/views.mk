# clos_sch hand-off views

.PHONY: views

VIEWS := $(BUILD)/views
CORNERS := SS TT FF

# Timing models, one session per corner
$(VIEWS)/views.sha256: $(BUILD)/6_final.odb FORCE
	$(call stamp,$(BUILD)/6_final.sha256 constraints/$(DESIGN)_func.sdc flow/clos_sch/views.tcl $(PNR_SETUP) \
		/opt/signoff/sdc.tcl,)

define views_corner
	@start=$$(date +%s); \
	CORNER=$(1) $(OPENROAD_RUN) flow/clos_sch/views.tcl > $(BUILD)/views_$(1).log 2>&1 \
		|| { tail -n 30 $(BUILD)/views_$(1).log; exit 1; }; \
	echo "$(DESIGN)_$(1).lib: $$(grep -c '^ *pin *(' $(VIEWS)/$(DESIGN)_$(1).lib) pins," \
		"$$(grep -c '^ *timing *(' $(VIEWS)/$(DESIGN)_$(1).lib) arcs, $$(( $$(date +%s) - start )) s"
endef

# The abstract is written with the SS model.
$(VIEWS)/$(DESIGN)_SS.lib $(VIEWS)/$(DESIGN).lef &: $(VIEWS)/views.sha256
	$(call views_corner,SS)

$(VIEWS)/$(DESIGN)_TT.lib: $(VIEWS)/views.sha256
	$(call views_corner,TT)

$(VIEWS)/$(DESIGN)_FF.lib: $(VIEWS)/views.sha256
	$(call views_corner,FF)

# Netlist, SPEF and GDS
$(VIEWS)/$(DESIGN).v: $(BUILD)/6_final.odb
	@mkdir -p $(@D)
	cp $(BUILD)/6_final.v $@

$(VIEWS)/$(DESIGN).spef: $(BUILD)/6_final.odb
	@mkdir -p $(@D)
	cp $(BUILD)/6_final.spef $@

$(VIEWS)/$(DESIGN).gds: $(BUILD)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

# Constraints of each mode
$(VIEWS)/$(DESIGN)_%.sdc: constraints/$(DESIGN)_%.sdc
	@mkdir -p $(@D)
	cp $< $@

views: $(foreach corner,$(CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib) $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v \
	$(VIEWS)/$(DESIGN).spef $(VIEWS)/$(DESIGN).gds $(foreach mode,$(MODES),$(VIEWS)/$(DESIGN)_$(mode).sdc)
