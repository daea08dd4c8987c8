# clos_sch metal-only ECO: a patch of the RTL made of spare cells on a released routed database

.PHONY: metal-eco metal-eco-timing metal-eco-scan-flush metal-eco-signoff metal-eco-test metal-eco-test-enable \
	metal-eco-test-register metal-eco-test-short

CHANGE ?= tests/cases/metal_change_enable.patch
METAL_NAME := $(basename $(notdir $(CHANGE)))
METAL_DIR := $(BUILD)/metal_eco
METAL_WORK := $(METAL_DIR)/$(METAL_NAME)
METAL_START ?= $(BUILD)/eco/7_eco.odb
METAL_NETLIST ?= $(SYNTH_DIR)/$(DESIGN).v
METAL_CHAINS ?= $(BUILD)/scan_chains
METAL_RULES ?= $(BUILD)/kit_update/rcx_patterns.rules
METAL_THREADS ?= 4
METAL_MAKE := $(MAKE) -f $(firstword $(MAKEFILE_LIST))

# Changed RTL and its design file
# The patch applies to a copy of rtl/. The design file lists the copies of the changed files.
$(METAL_WORK)/design.json: $(CHANGE) design.json $(DESIGN_FILES) scripts/metal_eco.py
	@rm -rf $(METAL_WORK)/rtl
	@mkdir -p $(METAL_WORK)
	cp -r rtl $(METAL_WORK)/rtl
	patch -p1 -s -d $(METAL_WORK) < $(CHANGE)
	$(PYTHON) scripts/metal_eco.py design --rtl-copy $(METAL_WORK) --out $@ --rtl-list $(METAL_WORK)/rtl_files.txt

# Synthesis of the changed RTL, with the product's script
# Its stamp holds the content of the RTL list and files, so a new copy of the same RTL is not
# synthesized again.
$(METAL_WORK)/synth/inputs.sha256: $(METAL_WORK)/design.json FORCE
	$(call stamp,$(METAL_WORK)/rtl_files.txt $$(cat $(METAL_WORK)/rtl_files.txt) $(SYNTH_SCRIPTS),$(shell $(YOSYS) -V))

$(METAL_WORK)/synth/$(DESIGN).v: $(METAL_WORK)/synth/inputs.sha256
	@mkdir -p $(@D)
	SYNTH_DIR=$(@D) RTL_FILES="$$(cat $(METAL_WORK)/rtl_files.txt)" THREADS=$(METAL_THREADS) \
		YOSYS_MAX_THREADS=$(METAL_THREADS) TMPDIR=/tmp $(YOSYS) -q -l $(@D)/synth.log -c flow/synth/synth.tcl
	@tail -n 3 $(@D)/synth.log

# Released views
# They are stamped by content alone, so that no rule of the main flow is asked to rebuild them.
$(METAL_DIR)/released.sha256: FORCE
	$(call stamp,$(METAL_NETLIST),)

$(METAL_WORK)/start.sha256: FORCE
	$(call stamp,$(METAL_START) $(METAL_CHAINS).rpt $(METAL_CHAINS).tsv $(METAL_RULES),)

# Both netlists flattened, and the spare-gate patch from their difference
define metal_netlist_json
	@mkdir -p $(@D)
	NETLIST=$(1) NETLIST_JSON=$@.new TMPDIR=/tmp $(YOSYS) -q -l $(@:.json=.log) -c flow/clos_sch/metal_eco_netlist.tcl > /dev/null
	@mv -f $@.new $@
endef

$(METAL_DIR)/released.json: $(METAL_DIR)/released.sha256 flow/clos_sch/metal_eco_netlist.tcl
	$(call metal_netlist_json,$(METAL_NETLIST))

$(METAL_WORK)/changed.json: $(METAL_WORK)/synth/$(DESIGN).v flow/clos_sch/metal_eco_netlist.tcl
	$(call metal_netlist_json,$<)

# The patch is renewed only when its content changes, so that a new script alone routes nothing again.
$(METAL_WORK)/patch.tcl: $(METAL_DIR)/released.json $(METAL_WORK)/changed.json scripts/metal_eco.py
	$(PYTHON) scripts/metal_eco.py patch --released $(METAL_DIR)/released.json --changed $(METAL_WORK)/changed.json \
		--out $@.new --report $(METAL_WORK)/patch.rpt
	@if cmp -s $@.new $@; then rm -f $@.new; touch -c -r $(METAL_WORK)/changed.json $@; else mv -f $@.new $@; fi

# Spares rewired and the changed nets routed again
$(METAL_WORK)/8_metal_routed.odb: $(METAL_WORK)/patch.tcl $(METAL_WORK)/start.sha256 \
		flow/clos_sch/metal_eco.tcl flow/clos_sch/route_details.tcl $(BACKEND_SETUP)
	$(call openroad_stage,metal_eco/$(METAL_NAME)/8_metal,flow/clos_sch/metal_eco.tcl,THREADS=$(METAL_THREADS) \
		METAL_START_DB=$(METAL_START) METAL_DIR=$(METAL_WORK) METAL_PATCH=$(METAL_WORK)/patch.tcl \
		METAL_CHAINS=$(METAL_CHAINS))

$(METAL_WORK)/8_metal.odb: $(METAL_WORK)/8_metal_routed.odb flow/clos_sch/metal_eco_finish.tcl
	$(call openroad_stage,metal_eco/$(METAL_NAME)/8_metal_finish,flow/clos_sch/metal_eco_finish.tcl,METAL_DIR=$(METAL_WORK))

# Extraction with the updated kit's rules, and the GDS
$(METAL_WORK)/8_metal.spef: $(METAL_WORK)/8_metal.odb flow/clos_sch/eco_extract.tcl
	$(call openroad_stage,metal_eco/$(METAL_NAME)/8_metal_extract,flow/clos_sch/eco_extract.tcl,THREADS=$(METAL_THREADS) \
		EXTRACT_DB=$(METAL_WORK)/8_metal.odb EXTRACT_RULES=$(METAL_RULES) EXTRACT_SPEF=$@ \
		EXTRACT_REPORT=$(METAL_WORK)/8_metal_extract.rpt)

$(METAL_WORK)/klayout.lyt: $(KIT_DIR)/KLayout/asap7.lyt
	$(call klayout_tech,$(METAL_WORK))

$(METAL_WORK)/8_metal.gds: $(METAL_WORK)/8_metal.odb $(METAL_WORK)/klayout.lyt
	$(call stream_gds,$(METAL_WORK),8_metal.def,8_metal.gds,8_gds.log)

# Timing per corner and mode on the extracted database
# Spares leave no room for resizing, so a miss stops the stage here with its paths reported.
define metal_timing_session
	CORNER=$$0 MODE=$$1 TIMING_DB=$(METAL_WORK)/8_metal.odb TIMING_SPEF=$(METAL_WORK)/8_metal.spef \
		TIMING_REPORT=$(METAL_WORK)/timing/$$0_$$1.rpt THREADS=2 \
		$(OPENROAD_RUN) flow/clos_sch/eco_timing.tcl > $(METAL_WORK)/timing/$$0_$$1.log 2>&1 \
		|| { tail -n 20 $(METAL_WORK)/timing/$$0_$$1.log; exit 255; }
endef

$(METAL_WORK)/timing.rpt: $(METAL_WORK)/8_metal.spef flow/clos_sch/eco_timing.tcl
	@mkdir -p $(METAL_WORK)/timing
	@for corner in SS TT FF; do for mode in func shift; do echo $$corner $$mode; done; done \
		| xargs -n 2 -P 2 sh -c '$(metal_timing_session)'
	@for corner in SS TT FF; do for mode in func shift; do cat $(METAL_WORK)/timing/$${corner}_$$mode.rpt; done; done > $@.new
	@cat $@.new
	@if grep -q 'WNS *-' $@.new; then \
		echo "metal eco: timing is not met after the reroute (paths in $(METAL_WORK)/timing/*_paths.rpt);" \
			"no spare rewiring repairs it"; exit 1; fi
	@mv -f $@.new $@

metal-eco-timing: $(METAL_WORK)/timing.rpt

metal-eco: $(METAL_WORK)/8_metal.spef $(METAL_WORK)/8_metal.gds $(METAL_WORK)/timing.rpt

# Scan flush of the result with the stage's chain report
$(METAL_WORK)/scan_flush/scan_flush.rpt: $(METAL_WORK)/8_metal.odb scripts/scan_flush.py scripts/scan_flush_tb.sv
	@mkdir -p $(@D)
	$(PYTHON) scripts/scan_flush.py --odb $(METAL_WORK)/8_metal.odb --chains $(METAL_WORK)/scan_chains.rpt \
		--work $(@D) > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	@mv -f $@.new $@
	@cat $@

metal-eco-scan-flush: $(METAL_WORK)/scan_flush/scan_flush.rpt

# The change's sign-off, on the groups that a metal-only change can affect
metal-eco-signoff: metal-eco
	signoff run signoff/$(DESIGN)_metal.toml -D change=$(METAL_NAME) --only logic,timing,layout,decks \
		--out build/signoff/$(METAL_NAME) -j $(METAL_THREADS)

# Tests on the released ECO database
# The first change must take spare gates and no spare flop, the second one spare flop that its chain
# flushes through, and the third must stop for want of spares near the cell timer.
METAL_SHORT := tests/cases/metal_change_parity.patch
METAL_SHORT_NAME := $(basename $(notdir $(METAL_SHORT)))

metal-eco-test-enable:
	$(METAL_MAKE) metal-eco-signoff CHANGE=tests/cases/metal_change_enable.patch
	@grep -q '^added registers:  0$$' $(METAL_DIR)/metal_change_enable/patch.rpt \
		&& ! grep -q sdfh $(METAL_DIR)/metal_change_enable/8_metal.rpt \
		|| { echo "metal eco test: metal_change_enable took a spare flop"; exit 1; }

metal-eco-test-register:
	$(METAL_MAKE) metal-eco-signoff metal-eco-scan-flush CHANGE=tests/cases/metal_change_register.patch
	@grep -q '^flop: ' $(METAL_DIR)/metal_change_register/8_metal.rpt \
		|| { echo "metal eco test: metal_change_register took no spare flop"; exit 1; }

metal-eco-test-short:
	@if $(METAL_MAKE) $(METAL_DIR)/$(METAL_SHORT_NAME)/8_metal_routed.odb CHANGE=$(METAL_SHORT) > /dev/null 2>&1; then \
		echo "metal eco test: $(METAL_SHORT_NAME) passed the stage, though its spares lie out of reach"; exit 1; fi
	@grep -ho 'metal eco: the change needs [0-9]* [a-z0-9]* spares, and .* at (.*) um (nearest module [a-z0-9]*) finds no free .*' \
		$(METAL_DIR)/$(METAL_SHORT_NAME)/8_metal.log \
		|| { echo "metal eco test: $(METAL_SHORT_NAME) stopped for another reason"; \
			tail -n 5 $(METAL_DIR)/$(METAL_SHORT_NAME)/8_metal.log; exit 1; }

metal-eco-test:
	$(METAL_MAKE) metal-eco-test-enable
	$(METAL_MAKE) metal-eco-test-register
	$(METAL_MAKE) metal-eco-test-short
	@echo "metal eco test: pass"
