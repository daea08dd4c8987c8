# clos_sch hand-off views

.PHONY: views pin-order-check

VIEWS := $(BUILD)/views
CORNERS := SS TT FF

# The product's views come from the ECO database and its SPEF, extracted with the kit update's rules,
# and the frozen design's routed database is delivered beside them. A grade's views come from its own
# final database, which its flow extracted with the same rules.
ECO_DIR ?= $(BUILD)/eco
ifeq ($(GRADE),)
VIEWS_SOURCE := $(ECO_DIR)/7_eco
VIEWS_STAMP := $(ECO_DIR)/7_eco_extract.sha256
FROZEN_VIEWS := $(VIEWS)/frozen/$(DESIGN).odb $(VIEWS)/frozen/$(DESIGN).v $(VIEWS)/frozen/$(DESIGN).gds
else
VIEWS_SOURCE := $(BUILD)/6_final
VIEWS_STAMP := $(BUILD)/6_final.sha256
FROZEN_VIEWS :=
endif

# Timing models, one session per corner
$(VIEWS)/views.sha256: $(VIEWS_SOURCE).spef FORCE
	$(call stamp,$(VIEWS_STAMP) $(FUNC_CONSTRAINTS) flow/clos_sch/views.tcl \
		$(PNR_SETUP) /opt/signoff/sdc.tcl,)

define views_corner
	@start=$$(date +%s); \
	CORNER=$(1) VIEWS_DB=$(VIEWS_SOURCE).odb VIEWS_SPEF=$(VIEWS_SOURCE).spef VIEWS_DIR=$(VIEWS) \
		$(OPENROAD_RUN) -threads $(THREADS) flow/clos_sch/views.tcl > $(BUILD)/views_$(1).log 2>&1 \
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

# Database, netlist, SPEF and GDS
$(VIEWS)/$(DESIGN).odb: $(VIEWS_SOURCE).odb
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/$(DESIGN).v: $(VIEWS_SOURCE).odb
	@mkdir -p $(@D)
	cp $(VIEWS_SOURCE).v $@

$(VIEWS)/$(DESIGN).spef: $(VIEWS_SOURCE).spef
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/$(DESIGN).gds: $(VIEWS_SOURCE).gds
	@mkdir -p $(@D)
	cp $< $@

# Database, netlist and GDS of the frozen design
$(VIEWS)/frozen/$(DESIGN).odb: $(BUILD)/6_final.odb
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/frozen/$(DESIGN).v: $(BUILD)/6_final.odb
	@mkdir -p $(@D)
	cp $(BUILD)/6_final.v $@

$(VIEWS)/frozen/$(DESIGN).gds: $(BUILD)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

# Constraints of each mode
# The hand-off SDC stands alone: the grade is set at its top and the budget file is written in place
# of the line that sources it.
VIEWS_GRADE := $(if $(GRADE),$(GRADE),900mhz)

$(VIEWS)/$(DESIGN)_%.sdc: constraints/$(DESIGN)_%.sdc constraints/$(DESIGN)_budgets.tcl
	@mkdir -p $(@D)
	{ echo "# $(DESIGN) $* mode of the $(VIEWS_GRADE) grade, written by make views from constraints/"; \
		echo "set grade $(VIEWS_GRADE)"; \
		sed -e '/^source constraints\/$(DESIGN)_budgets.tcl$$/{r constraints/$(DESIGN)_budgets.tcl' -e 'd}' $<; } > $@

# Published pin order, the same text as doc/pin_order.rst
$(VIEWS)/pin_order.rst: flow/clos_sch/pin_order.tsv scripts/pin_order_table.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/pin_order_table.py flow/clos_sch/pin_order.tsv --output $@

# The table script must refuse a list with a short line, an unknown edge, a wrong layer or a repeated pin.
PIN_ORDER_CHECK := $(BUILD)/pin_order_check

$(PIN_ORDER_CHECK)/pin_order_check.rpt: flow/clos_sch/pin_order.tsv scripts/pin_order_table.py tests/cases/pin_order_bad.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/pin_order_table.py flow/clos_sch/pin_order.tsv --output $(@D)/good.rst 2> $@.new \
		|| { cat $@.new; exit 1; }
	$(PYTHON) tests/cases/pin_order_bad.py flow/clos_sch/pin_order.tsv $(@D) >> $@.new
	@for fault in short_line unknown_edge wrong_layer repeated_pin; do \
		if $(PYTHON) scripts/pin_order_table.py $(@D)/$$fault.tsv --output $(@D)/$$fault.rst 2> $(@D)/$$fault.log; then \
			echo "pin order table accepted $(@D)/$$fault.tsv"; exit 1; fi; \
		grep '^pin order: .*:[0-9]*: ' $(@D)/$$fault.log >> $@.new || { cat $(@D)/$$fault.log; exit 1; }; \
	done
	@mv -f $@.new $@
	@cat $@

pin-order-check: $(PIN_ORDER_CHECK)/pin_order_check.rpt

views: $(foreach corner,$(CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib) $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).odb \
	$(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN).spef $(VIEWS)/$(DESIGN).gds $(foreach mode,$(MODES),$(VIEWS)/$(DESIGN)_$(mode).sdc) \
	$(FROZEN_VIEWS) $(VIEWS)/pin_order.rst \
	$(PIN_ORDER_CHECK)/pin_order_check.rpt
