# Rawson-AEC build

LANES ?= 2
FLOW_DIR ?= build/flow
PYTHON ?= python3
OPENROAD ?= openroad

include tools/tools.mk

RTL := $(sort $(wildcard rtl/*.sv))
NETLIST := $(FLOW_DIR)/synth/rawson_aec.v
PLACED_DEF := $(FLOW_DIR)/rawson_aec.def
FINAL_DIR := $(FLOW_DIR)/final
FINAL_DEF := $(FINAL_DIR)/rawson_aec.def
FINAL_GDS := $(FINAL_DIR)/rawson_aec.gds
KLAYOUT ?= klayout
KIT_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef

.PHONY: synth floorplan scan power global spares stitch place cts route eco final gds clock-report clock-report-routed place-checks check-floorplan check-spares check-decap place-early place-image route-image views xor xor-test readback integration-tables FORCE

# Content stamps
# A stamp holds the hash of a file and is rewritten only when the hash
# changes, so a stage is redone when the content of its inputs changes, not
# their dates.
STAMPS := $(FLOW_DIR)/stamps
stamp = $(patsubst %,$(STAMPS)/%.sha,$(1))

$(STAMPS)/%.sha: % FORCE
	@mkdir -p $(dir $@)
	@sha256sum $< | cut -d ' ' -f 1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(STAMPS)/lanes: FORCE
	@mkdir -p $(dir $@)
	@echo $(LANES) | cmp -s - $@ || echo $(LANES) > $@

FORCE:

# Synthesis
synth: $(NETLIST)

$(NETLIST): $(call stamp,$(RTL) tools/synth.tcl flow/settings.tcl constraints/func.sdc) $(STAMPS)/lanes
	@mkdir -p $(dir $@)
	@echo "synthesis at LANES=$(LANES)"
	@$(SYNTH_RUN) $(FLOW_DIR)/synth $(LANES) $(RTL) > $(FLOW_DIR)/synth/synth.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/synth/synth.log; exit 1; }
	@cat $(FLOW_DIR)/synth/units.tsv

# Layout stages
# Each stage reads the database of the one before and saves its own.
FLOW_COMMON := flow/common.tcl flow/settings.tcl tools/layout_hooks.tcl constraints/func.sdc

define stage
$(FLOW_DIR)/$(1).odb: $(call stamp,$(2) $(FLOW_COMMON))
	@echo "layout stage $(1)"
	@FLOW_DIR=$(FLOW_DIR) $(PNR_RUN) $(firstword $(filter flow/%,$(2))) > $(FLOW_DIR)/$(1).log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/$(1).log; exit 1; }
endef

$(eval $(call stage,1_floorplan,flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pins_release_1.0.tsv $(NETLIST)))
$(eval $(call stage,2_scan,flow/scan_swap.tcl $(FLOW_DIR)/1_floorplan.odb))
$(eval $(call stage,3_power,flow/power.tcl $(FLOW_DIR)/2_scan.odb))
$(eval $(call stage,4_global,flow/place_global.tcl $(FLOW_DIR)/3_power.odb))
$(eval $(call stage,5_spares,flow/spares.tcl $(FLOW_DIR)/4_global.odb))
$(eval $(call stage,6_stitch,flow/scan_stitch.tcl $(FLOW_DIR)/5_spares.odb))
$(eval $(call stage,7_detail,flow/place_detail.tcl $(FLOW_DIR)/6_stitch.odb))

$(eval $(call stage,8_cts,flow/cts.tcl $(FLOW_DIR)/7_detail.odb))
$(eval $(call stage,10_route,flow/route.tcl $(FLOW_DIR)/8_cts.odb))
$(eval $(call stage,11_eco,flow/eco.tcl $(FLOW_DIR)/10_route.odb))

$(PLACED_DEF): $(FLOW_DIR)/7_detail.odb

floorplan: $(FLOW_DIR)/1_floorplan.odb
scan: $(FLOW_DIR)/2_scan.odb
power: $(FLOW_DIR)/3_power.odb
global: $(FLOW_DIR)/4_global.odb
spares: $(FLOW_DIR)/5_spares.odb
stitch: $(FLOW_DIR)/6_stitch.odb
place: $(FLOW_DIR)/7_detail.odb
cts: $(FLOW_DIR)/8_cts.odb
route: $(FLOW_DIR)/10_route.odb
eco: $(FLOW_DIR)/11_eco.odb
final: $(FINAL_DEF)
gds: $(FINAL_GDS)

# Final views: DEF and netlist of the routed design, and the filled GDS
$(FINAL_DEF): $(FLOW_DIR)/11_eco.odb $(call stamp,flow/final.tcl $(FLOW_COMMON))
	@mkdir -p $(dir $@)
	@echo "final DEF and netlist"
	@FLOW_DIR=$(FLOW_DIR) $(PNR_RUN) flow/final.tcl > $(FLOW_DIR)/final.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/final.log; exit 1; }

$(FINAL_GDS): $(FINAL_DEF) $(call stamp,flow/gds.py flow/fill.py)
	@echo "GDS merge and fill"
	@$(KLAYOUT) -zz -rd def_file=$(FINAL_DEF) -rd out_file=$(FINAL_DIR)/unfilled.gds -r flow/gds.py > $(FINAL_DIR)/gds.log 2>&1 \
	  || { tail -20 $(FINAL_DIR)/gds.log; exit 1; }
	@$(KLAYOUT) -zz -rd in_file=$(FINAL_DIR)/unfilled.gds -rd out_file=$@ -r flow/fill.py > $(FINAL_DIR)/fill.log 2>&1 \
	  || { tail -20 $(FINAL_DIR)/fill.log; exit 1; }
	@cat $(FINAL_DIR)/fill.log

# Fill shapes of a filled GDS: GDS, list
define fill_boxes
$(2): $(1) $(call stamp,flow/fill_boxes.py)
	@$(KLAYOUT) -zz -rd in_file=$(1) -rd out_file=$(2) -r flow/fill_boxes.py > $(2:.txt=.log) 2>&1 \
	  || { tail -20 $(2:.txt=.log); exit 1; }
	@tail -1 $(2:.txt=.log)
endef

FINAL_FILL := $(FINAL_DIR)/fill_boxes.txt
$(eval $(call fill_boxes,$(FINAL_GDS),$(FINAL_FILL)))

# Timing after fill
# The sign-off's extraction reads no fill of a DEF, so a copy of each final
# DEF holds every fill shape as a VSS wire, a grounded model that adds at
# least the capacitance of the floating fill, and the sign-off's timing
# checks run on that copy. The copy's folder links the netlist and GDS of
# the layout it was made from.
FILL_CHECKS := parasitics,corners,slack,clocks,electrical
FILL_SIGNOFF := build/signoff_fill

.PHONY: timing-after-fill timing-after-fill-base timing-after-fill-eco

timing-after-fill: timing-after-fill-base timing-after-fill-eco

# Filled copy of one layout: layout, final DEF, fill list, copy folder,
# sign-off configuration, its folder variable, netlist and GDS links
define fill_timing
$(4)/final/rawson_aec.def: $(2) $(3) $(call stamp,flow/fill_timing.tcl flow/fill_model.tcl flow/settings.tcl)
	@mkdir -p $(4)/final $(4)/synth
	@echo "$(1) layout: final DEF with the fill as grounded metal"
	@FILL_SOURCE_DEF=$(2) FILL_BOXES=$(3) FILL_DEF=$$@ $(PNR_RUN) flow/fill_timing.tcl > $(4)/fill_timing.log 2>&1 \
	  || { tail -20 $(4)/fill_timing.log; exit 1; }
	@grep '^fill model: ' $(4)/fill_timing.log
	@ln -sfn $(abspath $(7)) $(4)/synth/rawson_aec.v
	@ln -sfn $(abspath $(8)) $(4)/final/rawson_aec.gds

timing-after-fill-$(1): $(4)/final/rawson_aec.def
	signoff run $(5) --only $(FILL_CHECKS) -D $(6)=$(4) --out $(FILL_SIGNOFF)/$(1)
endef

$(eval $(call fill_timing,base,$(FINAL_DEF),$(FINAL_FILL),build/flow_fill,signoff/rawson_aec.toml,flow,$(NETLIST),$(FINAL_GDS)))

# Hand-off views
# Each layout gets a folder of its own, the base from its repaired database
# and the ECO from its freeze database. The timing model and parasitics of
# each corner come from a session of its own, the abstract and the netlists
# from the slow corner's, and the constraints of each mode at each corner,
# with the port budgets as numbers, from one more session each.
# handoff.sha256 then lists every file that chip top receives with its
# checksum, the filled GDS included. The list does not make the GDS, which
# could rebuild the layout, so a missing GDS fails it.
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift
VIEWS_DIR := $(FLOW_DIR)/views

.PHONY: views-base views-eco readback-base readback-eco

# Constraints of one mode: layout, database, folder, mode
define view_sdc
$(3)/rawson_aec_$(4)_%.sdc: $(3)/rawson_aec_%.lib $(call stamp,constraints/$(4).sdc)
	@echo "$(1) constraints of the $(4) mode at the $$* corner"
	@FLOW_DIR=$(FLOW_DIR) VIEW_DB=$(2) VIEWS_DIR=$(3) VIEW_CORNER=$$* VIEW_MODE=$(4) $(PNR_RUN) flow/views.tcl \
	  > $(3)/$(4)_$$*.log 2>&1 || { tail -20 $(3)/$(4)_$$*.log; exit 1; }
endef

# Views of one layout: layout, database, folder, filled GDS, its fill list
define layout_views
VIEW_FILES_$(1) := $(3)/rawson_aec.lef $(3)/rawson_aec.v $(3)/rawson_aec_pg.v \
  $(foreach corner,$(VIEW_CORNERS),$(3)/rawson_aec_$(corner).lib $(3)/rawson_aec_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(3)/rawson_aec_$(mode)_$(corner).sdc))

views-$(1): $(3)/handoff.sha256

$(3)/rawson_aec_%.lib $(3)/rawson_aec_%.spef: $(2) $(5) $(call stamp,flow/views.tcl flow/fill_model.tcl $(FLOW_COMMON))
	@mkdir -p $(3)
	@echo "$(1) views at the $$* corner"
	@FLOW_DIR=$(FLOW_DIR) VIEW_DB=$(2) VIEWS_DIR=$(3) VIEW_CORNER=$$* VIEW_FILL=$(5) $(PNR_RUN) flow/views.tcl > $(3)/$$*.log 2>&1 \
	  || { tail -20 $(3)/$$*.log; exit 1; }

$(3)/rawson_aec.lef $(3)/rawson_aec.v $(3)/rawson_aec_pg.v: $(3)/rawson_aec_slow.lib
	@test -f $$@ || { echo "views: $$@ missing after the slow corner"; exit 1; }

$$(foreach mode,$(VIEW_MODES),$$(eval $$(call view_sdc,$(1),$(2),$(3),$$(mode))))

$(3)/handoff.sha256: $$(VIEW_FILES_$(1)) FORCE
	@test -f $(4) || { echo "views: no filled GDS at $(4)"; exit 1; }
	@cd $(3) && sha256sum $$(notdir $$(VIEW_FILES_$(1))) $(shell realpath -m --relative-to=$(3) $(4)) > handoff.sha256
	@echo "views: $$@ lists $$$$(wc -l < $$@) files of the $(1) layout"
endef

$(eval $(call layout_views,base,$(FLOW_DIR)/11_eco.odb,$(VIEWS_DIR),$(FINAL_GDS),$(FINAL_FILL)))

views: views-base views-eco

# Read-back of the hand-off views
# A top holds the block's abstract and slow timing model and takes the
# handed-off functional constraints. Its port slacks are compared with the
# routed block's own, timed flat with the sign-off's constraints. In the
# functional mode the flat timing ends the max-delay path of rst_n at the
# test-mode reset bypass mux, whose arc case analysis disables, and the model
# keeps only the synchronizer's recovery check, so rst_n is reported but not
# judged. READBACK_SDC=FILE reads another constraints file in place of the
# handed-off one.
READBACK_DIR := build/readback

# Read-back of one layout: layout, database, views folder
define layout_readback
READBACK_ENV_$(1) := FLOW_DIR=$(FLOW_DIR) READBACK_DB=$(2) VIEWS_DIR=$(3) READBACK_DIR=$(READBACK_DIR)/$(1)
READBACK_SDC_$(1) := $(or $(READBACK_SDC),$(3)/rawson_aec_func_slow.sdc)

readback-$(1):
	@mkdir -p $(READBACK_DIR)/$(1)
	@echo "readback of the $(1) layout: flat block with the sign-off's constraints"
	@$$(READBACK_ENV_$(1)) READBACK_LABEL=flat READBACK_SDC=constraints/func.sdc $(PNR_RUN) scripts/readback_flat.tcl \
	  > $(READBACK_DIR)/$(1)/flat.log 2>&1 || { tail -20 $(READBACK_DIR)/$(1)/flat.log; exit 1; }
	@echo "readback of the $(1) layout: flat block with $$(READBACK_SDC_$(1))"
	@$$(READBACK_ENV_$(1)) READBACK_LABEL=handoff READBACK_SDC=$$(READBACK_SDC_$(1)) $(PNR_RUN) scripts/readback_flat.tcl \
	  > $(READBACK_DIR)/$(1)/handoff.log 2>&1 || { tail -20 $(READBACK_DIR)/$(1)/handoff.log; exit 1; }
	@echo "readback of the $(1) layout: top with the abstract and the timing model"
	@$$(READBACK_ENV_$(1)) READBACK_SDC=$$(READBACK_SDC_$(1)) $(PNR_RUN) scripts/readback_top.tcl \
	  > $(READBACK_DIR)/$(1)/top.log 2>&1 || { tail -20 $(READBACK_DIR)/$(1)/top.log; exit 1; }
	@$(PYTHON) scripts/readback_compare.py $(READBACK_DIR)/$(1)/ports_flat.txt $(READBACK_DIR)/$(1)/ports_handoff.txt \
	  $(READBACK_DIR)/$(1)/ports_top.txt --report $(READBACK_DIR)/$(1)/readback.rpt --model-gap rst_n
endef

$(eval $(call layout_readback,base,$(FLOW_DIR)/11_eco.odb,$(VIEWS_DIR)))

readback: readback-base readback-eco

# XOR of the layers below Metal1 between the base and the ECO GDS
BASE_GDS ?= $(FINAL_GDS)
XOR_DIR := build/xor

xor:
	@test -n "$(ECO_GDS)" || { echo "xor: name the ECO's GDS with ECO_GDS=FILE"; exit 2; }
	$(PYTHON) scripts/xor_base_layers.py $(BASE_GDS) $(ECO_GDS)

# The same against a copy of the base with one cell moved by a site, which
# must end in a difference (exit 1) on the layers of that cell
xor-test:
	@mkdir -p $(XOR_DIR)
	$(PYTHON) scripts/gds_move_cell.py $(BASE_GDS) $(XOR_DIR)/moved_cell.gds
	$(PYTHON) scripts/xor_base_layers.py $(BASE_GDS) $(XOR_DIR)/moved_cell.gds; test $$? -eq 1

# Pin and feed point tables of the integration guide, from the routed DEF
# and the power grid stage's feed points
integration-tables:
	$(PYTHON) scripts/integration_tables.py --def $(FINAL_DEF) --sources $(FLOW_DIR)/power_sources.toml --doc doc/integration.rst

# Clock report of the tree: insertion delay and skew by group
clock-report: $(FLOW_DIR)/8_cts.odb scripts/clock_report.tcl
	CLOCK_DB=$(FLOW_DIR)/8_cts.odb CLOCK_REPORT=$(FLOW_DIR)/clock_report.txt $(PNR_RUN) scripts/clock_report.tcl

# The same on the routed and repaired design, with extracted wires
clock-report-routed: $(FLOW_DIR)/11_eco.odb scripts/clock_report.tcl
	CLOCK_DB=$(FLOW_DIR)/11_eco.odb CLOCK_EXTRACT=1 CLOCK_REPORT=$(FLOW_DIR)/clock_report_routed.txt $(PNR_RUN) scripts/clock_report.tcl

# Placement checks
place-checks: check-floorplan check-spares

check-floorplan: $(PLACED_DEF)
	$(PYTHON) scripts/check_floorplan.py $(PLACED_DEF) $(addprefix --lef ,$(KIT_LEFS))

check-spares: $(PLACED_DEF)
	$(PYTHON) scripts/check_spares.py $(PLACED_DEF) $(addprefix --lef ,$(KIT_LEFS))

check-decap: $(FINAL_DEF)
	$(PYTHON) scripts/check_decap.py $(FINAL_DEF) $(addprefix --lef ,$(KIT_LEFS))

# Early sign-off of the placed design: constraints in every mode and corner
place-early: $(PLACED_DEF)
	signoff run signoff/rawson_aec.toml --early $(PLACED_DEF)

# Picture of the placed design
place-image: $(FLOW_DIR)/placed.png

$(FLOW_DIR)/placed.png: $(PLACED_DEF) scripts/place_image.tcl
	QT_QPA_PLATFORM=offscreen PLACED_DEF=$(PLACED_DEF) IMAGE=$@ $(OPENROAD) -exit scripts/place_image.tcl

# Picture of the routed design, with the signal layers and TopMetal2 shown
route-image: $(FLOW_DIR)/routed.png

$(FLOW_DIR)/routed.png: $(FINAL_DEF) scripts/place_image.tcl
	QT_QPA_PLATFORM=offscreen PLACED_DEF=$(FINAL_DEF) IMAGE=$@ HIDDEN_LAYERS="Metal1 TopMetal1" $(OPENROAD) -exit scripts/place_image.tcl

# Unit benches
# The unit bench scripts of tb/unit name their design files one by one and
# predate the clock gates inside the lanes, the delay lines, the memory BIST
# and the SRAM wrappers. Each is run from a copy in the build folder with the
# clock gate wrapper, and for the lanes the cell models, added to its list.
UNIT_BUILD := build/unit

.PHONY: unit-benches

unit-benches:
	@mkdir -p $(UNIT_BUILD)/scripts
	@sed -e 's|^root=.*|root="$(CURDIR)"|' -e 's|^\(    tb_mbist)  *echo \)|\1aec_clock_gate |' \
	  tb/unit/run_unit.sh > $(UNIT_BUILD)/scripts/run_unit.sh
	@sed -e 's|^root=.*|root="$(CURDIR)"|' \
	  -e 's|^macro=(\(.*\))$$|macro=(\1 --timescale 1ns/1ps "$$root/rtl/aec_clock_gate.sv" "$$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v" "$$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v")|' \
	  tb/unit/run_lanes.sh > $(UNIT_BUILD)/scripts/run_lanes.sh
	@grep -q 'tb_mbist) *echo aec_clock_gate' $(UNIT_BUILD)/scripts/run_unit.sh \
	  && grep -q 'aec_clock_gate.sv' $(UNIT_BUILD)/scripts/run_lanes.sh \
	  || { echo "unit benches: the file lists of tb/unit could not be extended"; exit 1; }
	BUILD_DIR=$(CURDIR)/$(UNIT_BUILD) sh $(UNIT_BUILD)/scripts/run_unit.sh
	bash $(UNIT_BUILD)/scripts/run_lanes.sh $(UNIT_BUILD)/lanes 3
	bash tb/unit/run_transform.sh $(UNIT_BUILD)/transform

# TAP reset alone in the filter pass, after a BIST run
# Each target builds the testbench with tests/tap_reset/tap_reset_run.sv
# bound into it (about 5 minutes with 3 jobs) and runs it (about 20 s).
# tap-reset-fault passes only when the run fails on the BIST clock gate fault.
.PHONY: tap-reset tap-reset-fault

tap-reset:
	tests/tap_reset/run.sh

tap-reset-fault:
	tests/tap_reset/run.sh --fault

# CTRL.CLEAR just before a block end, and spectrum writes at -2^19
# Each target builds the model case bench of tests/case_bench at LANES=2 and,
# by a parameter override, at LANES=4 (about 20 s each), then runs its runs
# at both values with SWEEP_JOBS at a time. clear-block-end lands the clear
# 0 to 511 cycles before a block's last strobe (about 16 minutes with 4
# jobs), spectrum-write runs the two spectrum cases (about a minute).
# SWEEP_RTL=DIR runs either on another copy of the RTL.
SWEEP_RTL ?= rtl
SWEEP_JOBS ?= 4

.PHONY: clear-block-end spectrum-write

clear-block-end:
	RTL_DIR=$(abspath $(SWEEP_RTL)) JOBS=$(SWEEP_JOBS) tests/clear_block_end/run.sh

spectrum-write:
	RTL_DIR=$(abspath $(SWEEP_RTL)) JOBS=$(SWEEP_JOBS) tests/spectrum_write/run.sh

# CTRL.CLEAR written during phase B, whose clear starts 0 to 511 cycles
# before the next block's last strobe
# The target builds the case bench with the clear start probe bound, at
# both LANES values as above, and runs the offsets as eight runs of 128,
# SWEEP_JOBS at a time, on SWEEP_RTL (about 10 minutes a run, 43 minutes
# with 2 jobs).
.PHONY: clear-behind-phase-b

clear-behind-phase-b:
	RTL_DIR=$(abspath $(SWEEP_RTL)) JOBS=$(SWEEP_JOBS) tests/clear_behind_phase_b/run.sh

# A2_c and A3_c written between blocks with ADAPT_EN off
# coefficient-write builds the case bench at LANES=4 and LANES=2 (about a
# minute each) and runs the case coefficient_write on SWEEP_RTL (about 15 s
# each). coefficient-write-fault passes only when the run at LANES=4 fails on
# a copy of rtl/ whose lane coefficient gate lacks coef_loaded.
.PHONY: coefficient-write coefficient-write-fault

coefficient-write:
	RTL_DIR=$(abspath $(SWEEP_RTL)) JOBS=2 tests/coefficient_write/run.sh

coefficient-write-fault:
	JOBS=2 tests/coefficient_write/run.sh --fault

# MBIST_STATUS sampled across the end of a BIST run
# mbist-done-poll builds a bench of its own with a late SRAM cell and a
# report probe bound in (about 20 s) and runs 41 BIST runs (about 10 s). It
# fails on any capture that shows DONE with a fail bit missing, and runs in
# test. mbist-done-poll-fault passes only when the run fails on a report that
# sets DONE before it takes the last fail flag and on one that never takes it.
.PHONY: mbist-done-poll mbist-done-poll-fault

mbist-done-poll:
	RTL_DIR=$(abspath $(SWEEP_RTL)) JOBS=2 tests/mbist_done_poll/run.sh

mbist-done-poll-fault:
	JOBS=2 tests/mbist_done_poll/run.sh --fault
	JOBS=2 tests/mbist_done_poll/run.sh --fault-idle

# Clock gating checks
# gating-checks builds the testbench twice, with the pulse checks and trace
# probes of tests/gating bound in, once on rtl/ and once with the clock
# gates of release 1.1 open (about 5 minutes each with 2 jobs), runs the 8
# bench runs on both and compares their ports and SRAM writes. gating-checks-fault passes
# only when the pulse checks fail on read_gate_early.patch and
# bist_gate_hold.patch and the comparison fails on even_gate_late.patch.
.PHONY: gating-checks gating-checks-fault

gating-checks:
	tests/gating/run.sh

gating-checks-fault:
	tests/gating/run.sh --fault

# Release 1.0
# The layout of release 1.0, rebuilt from its commit in a folder of its own:
# the start of the drop-in comparison of release 1.1 (pins, pin order,
# outline, supply taps and TopMetal2 straps) and the base of the power split.
REL10_COMMIT := e13f8ac974b4341df56f1e7750d2c4a1bb9fa24a
REL10_DIR := build/release_1.0
REL10_DEF := $(REL10_DIR)/flow/final/rawson_aec.def

.PHONY: release-1.0

release-1.0: $(REL10_DEF)

$(REL10_DEF):
	@rm -rf $(REL10_DIR)
	@mkdir -p $(REL10_DIR)/src
	@echo "release 1.0: layout from commit $(REL10_COMMIT) in $(REL10_DIR)"
	@git archive $(REL10_COMMIT) | tar -x -C $(REL10_DIR)/src
	@$(MAKE) -C $(REL10_DIR)/src final FLOW_DIR=$(CURDIR)/$(REL10_DIR)/flow > $(REL10_DIR)/make.log 2>&1 \
	  || { tail -20 $(REL10_DIR)/make.log; exit 1; }
	@md5sum $@

# Freeze ECO
# The patch in eco/ goes to a copy of the RTL, so that rtl/ still builds the
# base. The layout stage changes the base's repaired database on spare cells
# and metal alone, in a folder of its own.
ECO_PATCH := eco/freeze.patch
ECO_BUILD := build/eco
ECO_RTL := $(patsubst rtl/%,$(ECO_BUILD)/rtl/%,$(RTL))
ECO_NETLIST := $(ECO_BUILD)/synth/rawson_aec.v
ECO_BASE_DIR ?= $(FLOW_DIR)
ECO_DIR ?= build/flow_eco
ECO_DB := $(ECO_DIR)/12_freeze.odb
ECO_FINAL_DIR := $(ECO_DIR)/final
ECO_DEF := $(ECO_FINAL_DIR)/rawson_aec.def
ECO_GDS := $(ECO_FINAL_DIR)/rawson_aec.gds
ECO_SCRIPTS := flow/eco_freeze.tcl flow/eco_freeze_edits.tcl rtl/aec_regs.sv

.PHONY: eco-rtl eco-synth eco-layout eco-gds

eco-rtl: $(ECO_RTL) $(ECO_BUILD)/design.json

# The patch also adds the FREEZE runs to the copy of the bench list, which
# then names the patched RTL.
$(ECO_RTL) $(ECO_BUILD)/design.json &: $(call stamp,$(RTL) design.json $(ECO_PATCH))
	@rm -rf $(ECO_BUILD)/rtl $(ECO_BUILD)/design.json
	@mkdir -p $(ECO_BUILD)/rtl
	@cp $(RTL) $(ECO_BUILD)/rtl/
	@cp design.json $(ECO_BUILD)/design.json
	@patch -d $(ECO_BUILD) -p1 --fuzz=0 --no-backup-if-mismatch < $(ECO_PATCH)
	@sed -i 's|"rtl/|"$(ECO_BUILD)/rtl/|' $(ECO_BUILD)/design.json
	@echo "wrote $(ECO_BUILD)/rtl and $(ECO_BUILD)/design.json"

# Synthesis of the ECO RTL, for its own sign-off and proofs
eco-synth: $(ECO_NETLIST)

$(ECO_NETLIST): $(ECO_RTL) $(call stamp,tools/synth.tcl flow/settings.tcl constraints/func.sdc) $(STAMPS)/lanes
	@mkdir -p $(dir $@)
	@echo "synthesis of the ECO RTL at LANES=$(LANES)"
	@$(SYNTH_RUN) $(ECO_BUILD)/synth $(LANES) $(ECO_RTL) > $(ECO_BUILD)/synth/synth.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/synth/synth.log; exit 1; }
	@cat $(ECO_BUILD)/synth/units.tsv

# The ECO's synthesized netlist for its sign-off: the base's synthesized
# netlist with the ECO's edits on cells of the spares' names, those that the
# layout stage recorded. It shares the routed ECO's structure, as the base's
# synthesized netlist shares the base layout's.
ECO_SYNTH_EDITED := $(ECO_BUILD)/synth_edited/rawson_aec.v

.PHONY: eco-synth-edited

eco-synth-edited: $(ECO_SYNTH_EDITED)

$(ECO_SYNTH_EDITED): $(NETLIST) $(ECO_DB) $(call stamp,flow/eco_freeze_synth.tcl flow/eco_freeze_edits.tcl rtl/aec_regs.sv $(FLOW_COMMON))
	@mkdir -p $(dir $@)
	@echo "freeze ECO edits on the base's synthesized netlist"
	@FLOW_DIR=$(ECO_BASE_DIR) ECO_BASE_NETLIST=$(NETLIST) ECO_SPARES=$(ECO_DIR)/freeze_spares.txt ECO_SYNTH_NETLIST=$@ \
	  $(PNR_RUN) flow/eco_freeze_synth.tcl > $(dir $@)edit.log 2>&1 \
	  || { tail -20 $(dir $@)edit.log; exit 1; }
	@grep '^freeze: ' $(dir $@)edit.log

# Spare cells and metal on the base's database, then the final DEF and
# netlist beside it
eco-layout: $(ECO_DEF)

$(ECO_DB): $(call stamp,$(ECO_BASE_DIR)/11_eco.odb $(ECO_SCRIPTS) $(FLOW_COMMON))
	@mkdir -p $(ECO_DIR)
	@echo "freeze ECO on $(ECO_BASE_DIR)/11_eco.odb"
	@FLOW_DIR=$(ECO_BASE_DIR) ECO_DIR=$(ECO_DIR) $(PNR_RUN) flow/eco_freeze.tcl > $(ECO_DIR)/12_freeze.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/12_freeze.log; exit 1; }
	@grep '^freeze: ' $(ECO_DIR)/12_freeze.log

$(ECO_DEF): $(ECO_DB)

# GDS merge and metal fill of the ECO, as for the base
# Fill draws only on Metal2 and above, so the layers below Metal1 stay those
# of the base.
eco-gds: $(ECO_GDS)

# The GDS follows the database, since the DEF beside it has no recipe of its
# own and make would not see it change within one call.
$(ECO_GDS): $(ECO_DB) $(call stamp,flow/gds.py flow/fill.py)
	@echo "GDS merge and fill of the ECO"
	@$(KLAYOUT) -zz -rd def_file=$(ECO_DEF) -rd out_file=$(ECO_FINAL_DIR)/unfilled.gds -r flow/gds.py > $(ECO_FINAL_DIR)/gds.log 2>&1 \
	  || { tail -20 $(ECO_FINAL_DIR)/gds.log; exit 1; }
	@$(KLAYOUT) -zz -rd in_file=$(ECO_FINAL_DIR)/unfilled.gds -rd out_file=$@ -r flow/fill.py > $(ECO_FINAL_DIR)/fill.log 2>&1 \
	  || { tail -20 $(ECO_FINAL_DIR)/fill.log; exit 1; }
	@cat $(ECO_FINAL_DIR)/fill.log

# Hand-off views of the ECO and their read-back, beside its layout
ECO_FILL := $(ECO_FINAL_DIR)/fill_boxes.txt
$(eval $(call fill_boxes,$(ECO_GDS),$(ECO_FILL)))
$(eval $(call fill_timing,eco,$(ECO_DEF),$(ECO_FILL),build/flow_eco_fill,signoff/rawson_aec_eco.toml,eco,$(ECO_SYNTH_EDITED),$(ECO_GDS)))

$(eval $(call layout_views,eco,$(ECO_DB),$(ECO_DIR)/views,$(ECO_GDS),$(ECO_FILL)))
$(eval $(call layout_readback,eco,$(ECO_DB),$(ECO_DIR)/views))

# FREEZE writes beside a coefficient step, on the ECO RTL
# The run binds probes into the coefficient unit and the register file, so it
# is built here with the probe file rather than by the sign-off's bench.
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
FREEZE_EDGE_DIR := $(ECO_BUILD)/freeze_edge

.PHONY: freeze-edge

freeze-edge: $(ECO_RTL)
	@mkdir -p $(FREEZE_EDGE_DIR)
	@echo "freeze edge: building the bench on the ECO RTL"
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -DFUNCTIONAL -DFREEZE_REVISION -MAKEFLAGS "OPT_FAST=-O1" --top-module rawson_aec_tb \
	  --Mdir $(FREEZE_EDGE_DIR) -o bench \
	  $(SRAM_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	  $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	  $(CELL_MODELS)/sg13g2_udp.v -v $(CELL_MODELS)/sg13g2_stdcell.v \
	  $(ECO_RTL) tb/rawson_aec_tb.sv tb/rawson_aec_step_probe.sv > $(FREEZE_EDGE_DIR)/build.log 2>&1 \
	  || { tail -20 $(FREEZE_EDGE_DIR)/build.log; exit 1; }
	@echo "freeze edge: running +test=freeze_edge"
	@$(FREEZE_EDGE_DIR)/bench +verilator+seed+1 +test=freeze_edge > $(FREEZE_EDGE_DIR)/run.log 2>&1; \
	  grep '^bench.*done\|^ERROR\|^BENCH' $(FREEZE_EDGE_DIR)/run.log | tail -4; \
	  grep -qx 'BENCH PASS' $(FREEZE_EDGE_DIR)/run.log && ! grep -q '^ERROR\|BENCH FAIL\|%Error' $(FREEZE_EDGE_DIR)/run.log

# Drop-in checks against release 1.0
# The pin table that flow/pins.tcl places from is written from release 1.0's
# final DEF and committed. The tap check compares the TopMetal2 straps of a
# final DEF and the sign-off configuration's feed points with release 1.0's,
# whose configuration is taken from its commit.
PIN_TABLE := flow/pins_release_1.0.tsv
TAPS_DIR := build/taps
TAPS_CHECK := $(PYTHON) scripts/check_taps.py --release-def $(REL10_DEF)

.PHONY: pin-table check-taps check-taps-eco check-taps-test

pin-table: $(REL10_DEF)
	$(PYTHON) scripts/pin_table.py $(REL10_DEF) $(PIN_TABLE)

$(TAPS_DIR)/release_1.0_%.toml: FORCE
	@mkdir -p $(TAPS_DIR)
	@git show $(REL10_COMMIT):signoff/$*.toml > $@

check-taps: $(FINAL_DEF) $(REL10_DEF) $(TAPS_DIR)/release_1.0_rawson_aec.toml
	$(TAPS_CHECK) --release-config $(TAPS_DIR)/release_1.0_rawson_aec.toml --def $(FINAL_DEF) --config $(SIGNOFF_CONFIG)

check-taps-eco: $(ECO_DEF) $(REL10_DEF) $(TAPS_DIR)/release_1.0_rawson_aec_eco.toml
	$(TAPS_CHECK) --release-config $(TAPS_DIR)/release_1.0_rawson_aec_eco.toml --def $(ECO_DEF) --config $(SIGNOFF_ECO_CONFIG)

# The same on a copy of the configuration with one VDD feed point moved 10 um
# south, off its strap, and on a copy of the DEF with one VDD strap moved
# 4 um north. Each must fail with its own message.
check-taps-test: $(FINAL_DEF) $(REL10_DEF) $(TAPS_DIR)/release_1.0_rawson_aec.toml
	$(PYTHON) scripts/move_supply_shape.py tap $(SIGNOFF_CONFIG) $(TAPS_DIR)/moved_tap.toml --dy -10
	@$(TAPS_CHECK) --release-config $(TAPS_DIR)/release_1.0_rawson_aec.toml --def $(FINAL_DEF) \
	  --config $(TAPS_DIR)/moved_tap.toml > $(TAPS_DIR)/moved_tap.log; status=$$?; cat $(TAPS_DIR)/moved_tap.log; \
	  test $$status -eq 1 && grep -q 'lies on no TopMetal2 strap of VDD' $(TAPS_DIR)/moved_tap.log
	$(PYTHON) scripts/move_supply_shape.py strap $(FINAL_DEF) $(TAPS_DIR)/moved_strap.def --index 1 --dy 4
	@$(TAPS_CHECK) --release-config $(TAPS_DIR)/release_1.0_rawson_aec.toml --def $(TAPS_DIR)/moved_strap.def \
	  --config $(SIGNOFF_CONFIG) > $(TAPS_DIR)/moved_strap.log; status=$$?; cat $(TAPS_DIR)/moved_strap.log; \
	  test $$status -eq 1 && grep -q 'VDD strap .* of release 1.0 is missing' $(TAPS_DIR)/moved_strap.log
	@rm -f $(TAPS_DIR)/moved_strap.def
	@echo "taps self-test: the moved tap and the moved strap both fail"

include tools/equiv.mk
include tools/verify.mk

# Model, bench and sign-off checks
# Each check runs under its key in signoff/pending, so that a listed miss is
# reported and lets the rest go on.
CHECK := scripts/run_check.sh
SIGNOFF_CONFIG := signoff/rawson_aec.toml
SIGNOFF_OUT := build/signoff

.PHONY: test cases signoff-ci ci ci-layout ci-netlists ci-summary figures

test:
	$(CHECK) model $(PYTHON) -m pytest -q model
	$(CHECK) mbist_done_poll $(MAKE) mbist-done-poll

cases:
	$(PYTHON) model/gen_cases.py

signoff-ci:
	$(CHECK) signoff-ci signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci

# Layout through detailed routing, and its checks
ci-layout: place final
	$(CHECK) place_slack $(PYTHON) scripts/check_slack.py $(FLOW_DIR)/7_detail.log
	$(CHECK) route $(PYTHON) scripts/check_route.py $(FLOW_DIR)/10_route.log
	$(CHECK) floorplan $(PYTHON) scripts/check_floorplan.py $(PLACED_DEF) $(addprefix --lef ,$(KIT_LEFS))
	$(CHECK) spares $(PYTHON) scripts/check_spares.py $(PLACED_DEF) $(addprefix --lef ,$(KIT_LEFS))
	$(CHECK) spares_routed $(PYTHON) scripts/check_spares.py $(FINAL_DEF) $(addprefix --lef ,$(KIT_LEFS))
	$(CHECK) decap $(PYTHON) scripts/check_decap.py $(FINAL_DEF) $(addprefix --lef ,$(KIT_LEFS))
	$(CHECK) taps $(MAKE) check-taps
	$(CHECK) taps_test $(MAKE) check-taps-test
	$(CHECK) early signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(SIGNOFF_OUT)/early

# Equivalence and simulation of the netlists
ci-netlists: final
	$(CHECK) equiv_synth $(MAKE) equiv-synth
	$(CHECK) equiv_place $(MAKE) equiv-place
	$(CHECK) four_state $(MAKE) four-state
	$(CHECK) scan_shift $(MAKE) scan-shift
	$(CHECK) mbist_netlist $(MAKE) mbist-netlist
	$(CHECK) mbist_fault $(MAKE) mbist-netlist-fault

ci:
	@rm -f build/ci/results.txt
	$(MAKE) test
	$(MAKE) signoff-ci
	$(MAKE) ci-layout
	$(MAKE) ci-netlists
	$(MAKE) ci-summary

ci-summary:
	@echo "ci: checks listed in signoff/pending: $$(awk '$$2 == "listed" {print $$1}' build/ci/results.txt | tr '\n' ' ')"
	@echo "$$(awk '$$2 == "pass"' build/ci/results.txt | wc -l) passed, $$(awk '$$2 == "listed"' build/ci/results.txt | wc -l) listed, $$(awk '$$2 == "fail"' build/ci/results.txt | wc -l) failed"

# Sign-off of the base and the FREEZE ECO from a clean checkout
# Every step runs under its key, so that one failure lets the rest go on and
# the summary lists it. The two sign-off runs go one after the other to keep
# their memory within the machine's.
SIGNOFF_ECO_CONFIG := signoff/rawson_aec_eco.toml

.PHONY: signoff signoff-layouts signoff-eco-checks signoff-runs

signoff:
	@mkdir -p build
	@rm -f build/ci/results.txt
	@date +%s > build/signoff_start.txt
	-$(MAKE) test
	-$(MAKE) signoff-layouts
	-$(MAKE) ci-netlists
	-$(MAKE) signoff-eco-checks
	-$(MAKE) signoff-runs
	@echo "signoff: took $$(( ($$(date +%s) - $$(cat build/signoff_start.txt)) / 60 )) minutes"
	@$(MAKE) -s ci-summary
	@! grep -q ' fail$$' build/ci/results.txt

signoff-layouts:
	$(MAKE) ci-layout
	$(CHECK) gds $(MAKE) gds
	$(CHECK) eco_layout $(MAKE) eco-rtl eco-synth eco-layout eco-gds eco-synth-edited

signoff-eco-checks:
	-$(CHECK) freeze_edge $(MAKE) freeze-edge
	-$(CHECK) equiv_eco $(MAKE) equiv-eco
	-$(CHECK) mbist_eco $(MAKE) mbist-netlist-eco
	-$(CHECK) scan_shift_eco $(MAKE) scan-shift-eco
	-$(CHECK) xor $(MAKE) xor
	-$(CHECK) xor_test $(MAKE) xor-test
	-$(CHECK) taps_eco $(MAKE) check-taps-eco
	-$(CHECK) eco_spares $(PYTHON) scripts/check_eco_spares.py $(ECO_DIR)/12_freeze.log $(SIGNOFF_ECO_CONFIG)
	-$(CHECK) views $(MAKE) views
	-$(CHECK) clear_block_end $(MAKE) clear-block-end
	-$(CHECK) clear_behind_phase_b $(MAKE) clear-behind-phase-b
	-$(CHECK) spectrum_write $(MAKE) spectrum-write
	-$(CHECK) coefficient_write $(MAKE) coefficient-write

signoff-runs:
	-$(CHECK) release_1.0 $(MAKE) release-1.0
	-$(CHECK) signoff_base signoff run $(SIGNOFF_CONFIG)
	-$(CHECK) signoff_eco signoff run $(SIGNOFF_ECO_CONFIG)
	-$(CHECK) timing_fill_base $(MAKE) timing-after-fill-base
	-$(CHECK) timing_fill_eco $(MAKE) timing-after-fill-eco

# Pictures for the documents, made from the layout by the two scripts below
figures: $(FLOW_DIR)/placed.png $(FLOW_DIR)/routed.png
	$(PYTHON) scripts/shrink_image.py $(FLOW_DIR)/placed.png doc/figures/placed.png --width 800
	$(PYTHON) scripts/shrink_image.py $(FLOW_DIR)/routed.png doc/figures/routed.png --width 800
