# clos_sch build

DESIGN := clos_sch
THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
YOSYS ?= yosys
OPENROAD ?= openroad
PYTHON ?= python3
export FLOW_HOME THREADS

# Speed grade
# The 900 MHz product builds in build/clos_sch. GRADE=1ghz builds the 1 GHz grade in its own folder,
# with the same stage scripts, its own settings (flow/clos_sch/grade_1ghz.tcl) and the updated kit:
# the banned cells never used, and the scaled RC estimates and extraction rules.
GRADE ?=
ifeq ($(GRADE),)
BUILD := build/$(DESIGN)
KIT_UPDATE_FILES :=
GRADE_FILES :=
else
BUILD := build/$(DESIGN)_$(GRADE)
KIT_UPDATE_DIR ?= $(BUILD)/kit_update
KIT_UPDATE_FILES := $(KIT_UPDATE_DIR)/banned_cells.txt $(KIT_UPDATE_DIR)/setRC.tcl $(KIT_UPDATE_DIR)/rcx_patterns.rules
GRADE_FILES := flow/clos_sch/grade_$(GRADE).tcl $(KIT_UPDATE_FILES)
PNR_DIR := $(BUILD)
RC_ESTIMATES := $(KIT_UPDATE_DIR)/setRC.tcl
RCX_RULES := $(KIT_UPDATE_DIR)/rcx_patterns.rules
BANNED_CELLS := $(KIT_UPDATE_DIR)/banned_cells.txt
export GRADE PNR_DIR RC_ESTIMATES RCX_RULES BANNED_CELLS
endif
SYNTH_DIR := $(BUILD)/synth

.PHONY: hold-cells hold-cells-bad all synth sdc-check kit-report kit-report-final kit-update xcheck scan-flush scan-flush-final function-check early-check floorplan-check-bad signoff signoff-frozen signoff-1ghz signoff-grade grade-build function-check-1ghz ci FORCE
.DELETE_ON_ERROR:
all: synth sdc-check kit-report

# Each stage keeps a stamp that lists the hashes of its inputs and settings. The stamp is
# rewritten only when that list changes, so a stage reruns on a change of content, not of date.
define stamp
	@mkdir -p $(@D)
	@{ echo "$(2)"; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# Synthesis
# The SRAM's behavioural model is for simulation only. Synthesis takes the macro from its Liberty.
DESIGN_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RTL_FILES := $(filter-out rtl/sram/fakeregfile_64x64.sv,$(DESIGN_FILES))
SYNTH_SCRIPTS := flow/synth/synth.tcl flow/lib/kit.tcl

$(SYNTH_DIR)/inputs.sha256: $(KIT_UPDATE_FILES) FORCE
	$(call stamp,design.json $(RTL_FILES) $(SYNTH_SCRIPTS) $(KIT_UPDATE_FILES),$(shell $(YOSYS) -V) $(FLOW_HOME))

$(SYNTH_DIR)/$(DESIGN).v: $(SYNTH_DIR)/inputs.sha256
	SYNTH_DIR=$(SYNTH_DIR) RTL_FILES="$(RTL_FILES)" YOSYS_MAX_THREADS=$(THREADS) \
		$(YOSYS) -q -l $(SYNTH_DIR)/synth.log -c flow/synth/synth.tcl
	@tail -n 3 $(SYNTH_DIR)/synth.log

synth: $(SYNTH_DIR)/$(DESIGN).v

# Constraints on the synthesized netlist, one session per mode
# The func constraints take the grade's period and budgets from the budget file.
MODES := func shift
SDC_FILES := $(foreach mode,$(MODES),constraints/$(DESIGN)_$(mode).sdc) constraints/$(DESIGN)_budgets.tcl
FUNC_CONSTRAINTS := constraints/$(DESIGN)_func.sdc constraints/$(DESIGN)_budgets.tcl

$(SYNTH_DIR)/sdc.sha256: $(SYNTH_DIR)/$(DESIGN).v FORCE
	$(call stamp,$(SYNTH_DIR)/$(DESIGN).v $(SDC_FILES) flow/synth/sdc_check.tcl flow/lib/kit.tcl /opt/signoff/sdc.tcl,$(shell $(OPENROAD) -version))

$(SYNTH_DIR)/sdc_check_%.rpt: $(SYNTH_DIR)/sdc.sha256
	MODE=$* SYNTH_DIR=$(SYNTH_DIR) $(OPENROAD) -no_init -no_splash -exit \
		-log $(SYNTH_DIR)/sdc_check_$*.log flow/synth/sdc_check.tcl > /dev/null \
		|| { tail -n 20 $(SYNTH_DIR)/sdc_check_$*.log; exit 1; }
	@cat $@

sdc-check: $(foreach mode,$(MODES),$(SYNTH_DIR)/sdc_check_$(mode).rpt)

# Cells that the kit update bans, and the SLVT share
$(SYNTH_DIR)/kit.sha256: $(SYNTH_DIR)/$(DESIGN).v FORCE
	$(call stamp,$(SYNTH_DIR)/$(DESIGN).v scripts/kit_cells.py,$(KIT_FLAGS))

# A grade is built on the updated kit, so a banned cell in any of its netlists fails the report.
KIT_FLAGS := $(if $(GRADE),--no-banned,)

$(SYNTH_DIR)/kit_cells.rpt: $(SYNTH_DIR)/kit.sha256
	$(PYTHON) scripts/kit_cells.py $(KIT_FLAGS) $(SYNTH_DIR)/$(DESIGN).v > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	@mv -f $@.new $@
	@cat $@

kit-report: $(SYNTH_DIR)/kit_cells.rpt

# The same count on the final netlist, with the clock trees and every repair cell
$(BUILD)/kit_cells_final.rpt: $(BUILD)/6_final.odb scripts/kit_cells.py
	$(PYTHON) scripts/kit_cells.py $(KIT_FLAGS) $(BUILD)/6_final.v > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	@mv -f $@.new $@
	@cat $@

kit-report-final: $(BUILD)/kit_cells_final.rpt

# The kit update: banned cells and the scaled RC estimates and extraction rules, derived from the
# installed kit, and the comparison's failure on a copy with one M6 value scaled too and on one
# with the signal wire estimate left as the kit's
KIT_UPDATE_DIR ?= $(BUILD)/kit_update

$(KIT_UPDATE_DIR)/kit_update.rpt: scripts/kit_update.py tests/cases/rcx_scale_m6.py tests/cases/rc_signal_unscaled.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/kit_update.py --out $(KIT_UPDATE_DIR) > $(KIT_UPDATE_DIR)/derive.log \
		|| { cat $(KIT_UPDATE_DIR)/derive.log; exit 1; }
	$(PYTHON) tests/cases/rcx_scale_m6.py $(KIT_UPDATE_DIR) $(KIT_UPDATE_DIR)/bad
	$(PYTHON) scripts/kit_update.py --check --out $(KIT_UPDATE_DIR)/bad --expect-fail
	$(PYTHON) tests/cases/rc_signal_unscaled.py $(KIT_UPDATE_DIR) $(KIT_UPDATE_DIR)/bad_signal
	$(PYTHON) scripts/kit_update.py --check --out $(KIT_UPDATE_DIR)/bad_signal --expect-fail
	@cat $@

$(KIT_UPDATE_DIR)/banned_cells.txt $(KIT_UPDATE_DIR)/setRC.tcl $(KIT_UPDATE_DIR)/rcx_patterns.rules: $(KIT_UPDATE_DIR)/kit_update.rpt
	@test -s $@

kit-update: $(KIT_UPDATE_DIR)/kit_update.rpt

# Four-state reset check of the synthesized netlist, and its failure on a copy with one reset removed
XCHECK_DIR := $(BUILD)/xcheck

$(XCHECK_DIR)/xcheck.sha256: $(SYNTH_DIR)/$(DESIGN).v FORCE
	$(call stamp,$(SYNTH_DIR)/$(DESIGN).v scripts/xcheck.py scripts/xcheck_tb.sv scripts/scan_flush.py rtl/sram/fakeregfile_64x64.sv tests/cases/xcheck_drop_reset.py,$(shell iverilog -V 2>&1 | head -n 1))

$(XCHECK_DIR)/xcheck.rpt: $(XCHECK_DIR)/xcheck.sha256
	$(PYTHON) scripts/xcheck.py --netlist $(SYNTH_DIR)/$(DESIGN).v --work $(XCHECK_DIR)/good > $@.new \
		|| { cat $@.new; rm -f $@.new; exit 1; }
	$(PYTHON) tests/cases/xcheck_drop_reset.py $(SYNTH_DIR)/$(DESIGN).v $(XCHECK_DIR)/bad/$(DESIGN).v >> $@.new
	$(PYTHON) scripts/xcheck.py --netlist $(XCHECK_DIR)/bad/$(DESIGN).v --work $(XCHECK_DIR)/bad --expect-fail >> $@.new \
		|| { cat $@.new; rm -f $@.new; exit 1; }
	@mv -f $@.new $@
	@cat $@

xcheck: $(XCHECK_DIR)/xcheck.rpt

# Scan flush of the stitched, placed netlist, and its failure with one scan input cut
SCAN_DIR := $(BUILD)/scan_flush

$(SCAN_DIR)/scan_flush.rpt: $(BUILD)/3_place.odb scripts/scan_flush.py scripts/scan_flush_tb.sv tests/cases/scan_cut_si.py
	@mkdir -p $(SCAN_DIR)
	$(PYTHON) scripts/scan_flush.py --odb $(BUILD)/3_place.odb --chains $(BUILD)/scan_chains.rpt --work $(SCAN_DIR) > $@.new \
		|| { cat $@.new; rm -f $@.new; exit 1; }
	$(PYTHON) tests/cases/scan_cut_si.py $(SCAN_DIR)/scan_netlist.v $(BUILD)/scan_chains.tsv 7 $(SCAN_DIR)/cut/scan_cut.v >> $@.new
	$(PYTHON) scripts/scan_flush.py --netlist $(SCAN_DIR)/cut/scan_cut.v --chains $(BUILD)/scan_chains.rpt \
		--work $(SCAN_DIR)/cut --expect-broken 7 >> $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	@mv -f $@.new $@
	@cat $@

scan-flush: $(SCAN_DIR)/scan_flush.rpt

# The same flush on the final netlist, with the clock trees and every repair buffer
$(SCAN_DIR)/final/scan_flush.rpt: $(BUILD)/6_final.odb scripts/scan_flush.py scripts/scan_flush_tb.sv
	@mkdir -p $(@D)
	$(PYTHON) scripts/scan_flush.py --odb $(BUILD)/6_final.odb --chains $(BUILD)/scan_chains.rpt --work $(@D) > $@.new \
		|| { cat $@.new; rm -f $@.new; exit 1; }
	@mv -f $@.new $@
	@cat $@

scan-flush-final: $(SCAN_DIR)/final/scan_flush.rpt

# The floorplan check must fail on a copy of the placed database with one SRAM turned, and on one with
# a pocket between the macros crowded. Arguments: the script that spoils the copy, its name, what it spoiled.
define floorplan_bad_case
	PLACED_DB=$(BUILD)/3_place.odb BAD_DB=$(BUILD)/bad/$(2).odb \
		$(OPENROAD) -no_init -no_splash -exit $(1) > $(BUILD)/bad/$(2).log
	@if PLACED_DB=$(BUILD)/bad/$(2).odb $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl \
		> $(BUILD)/bad/$(2)_check.rpt 2>&1; then \
		echo "floorplan check passed a database with $(3)"; exit 1; fi
	@grep '^FAIL' $(BUILD)/bad/$(2)_check.rpt
endef

floorplan-check-bad: export SCAN_ORDER = $(BUILD)/scan_chains.tsv
floorplan-check-bad: $(BUILD)/3_place.odb
	@mkdir -p $(BUILD)/bad
	$(call floorplan_bad_case,tests/cases/turn_macro.tcl,turned_macro,a turned SRAM)
	$(call floorplan_bad_case,tests/cases/crowd_pocket.tcl,crowded_pocket,a crowded pocket)
	$(call floorplan_bad_case,tests/cases/unchain_flop.tcl,unchained_flop,a functional flop off its chain)

# Hold cells of the final database by the path they serve (functional, scan chain, port input), and
# the report's failure on a copy with every hold cell taken out
$(BUILD)/hold_cells.rpt: $(BUILD)/6_final.odb scripts/hold_cells.tcl
	FINAL_DB=$(BUILD)/6_final.odb HOLD_REPORT=$@.new $(OPENROAD) -no_init -no_splash -exit \
		scripts/hold_cells.tcl > $(BUILD)/hold_cells.log 2>&1 || { tail -n 5 $(BUILD)/hold_cells.log; rm -f $@.new; exit 1; }
	@mv -f $@.new $@
	@head -n 6 $@

hold-cells: $(BUILD)/hold_cells.rpt

hold-cells-bad: $(BUILD)/6_final.odb
	@mkdir -p $(BUILD)/bad
	FINAL_DB=$(BUILD)/6_final.odb BAD_DB=$(BUILD)/bad/no_hold_cells.odb \
		$(OPENROAD) -no_init -no_splash -exit tests/cases/strip_hold_cells.tcl > $(BUILD)/bad/no_hold_cells.log
	@if FINAL_DB=$(BUILD)/bad/no_hold_cells.odb HOLD_REPORT=$(BUILD)/bad/hold_cells.rpt $(OPENROAD) -no_init -no_splash \
		-exit scripts/hold_cells.tcl > $(BUILD)/bad/hold_cells.log 2>&1; then \
		echo "hold cell report passed a database without hold cells"; exit 1; fi
	@grep -m 1 Error $(BUILD)/bad/hold_cells.log
	@rm -f $(BUILD)/bad/no_hold_cells.odb

# Sign-off command, by group
SIGNOFF := signoff run signoff/$(DESIGN).toml

function-check:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_function

# The 1 GHz grade's lock and its bench at 1.0 ns. The configuration names the grade's scaled extraction
# rules, which must exist even for these checks.
function-check-1ghz:
	$(MAKE) GRADE=1ghz kit-update
	signoff run signoff/$(DESIGN)_1ghz.toml --only lock,design,bench --out build/signoff_function_1ghz

early-check: $(BUILD)/3_place.odb
	$(SIGNOFF) --early $(BUILD)/3_place.odb

# The whole sign-off: every stage to GDS and the kit-update ECO on the routed database, our own
# checks, then the sign-off command on the frozen design and on the ECO. With make -j2 -k the frozen
# design's sign-off runs while the ECO is built, and each runs even when the other fails. A run that
# renews runs/signoff.csv is made with SIGNOFF_FLAGS=--record.
SIGNOFF_FLAGS ?=

signoff-frozen: gds kit-report kit-report-final kit-update xcheck scan-flush scan-flush-final floorplan-check \
		floorplan-check-bad spare-distance spare-distance-final $(BUILD)/views/pin_order.rst
	$(SIGNOFF) $(SIGNOFF_FLAGS)

# The 1 GHz grade, in its own build folder. Its build runs beside the product's; its sign-off
# compares its pins and outline with the product's routed database, so it waits for that.
signoff-1ghz: gds grade-build
	$(MAKE) GRADE=1ghz signoff-grade

grade-build:
	$(MAKE) GRADE=1ghz gds views

signoff-grade: gds kit-report kit-report-final xcheck scan-flush scan-flush-final floorplan-check floorplan-check-bad \
		spare-distance spare-distance-final views
	signoff run signoff/$(DESIGN)_$(GRADE).toml $(SIGNOFF_FLAGS)

signoff: signoff-frozen signoff-eco signoff-1ghz

# What CI runs on every landing
ci: function-check function-check-1ghz synth kit-report sdc-check xcheck place floorplan-check floorplan-check-bad scan-flush early-check \
	spare-distance pin-order-check

-include flow/pnr.mk
-include flow/eco.mk
-include flow/views.mk
-include flow/metal_eco.mk
