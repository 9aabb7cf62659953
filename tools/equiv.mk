# Rawson-AEC equivalence

VERIFY_DIR ?= build/verify
SYNTH_NETLIST ?= $(NETLIST)
PLACED_DB ?= $(FLOW_DIR)/7_detail.odb
PLACED_NETLIST := $(VERIFY_DIR)/layout/placed.v
FINAL_NETLIST ?= $(FINAL_DIR)/rawson_aec.v

.PHONY: equiv equiv-synth equiv-place

equiv: equiv-synth equiv-place

# Synthesized netlist against the RTL
equiv-synth: $(SYNTH_NETLIST)
	LANES=$(LANES) tools/equiv.sh synth $(SYNTH_NETLIST) $(VERIFY_DIR)/equiv_synth

# Netlist of the placed, stitched database
$(PLACED_NETLIST): $(PLACED_DB) tools/layout_netlist.tcl
	@mkdir -p $(dir $@)
	@echo "writing $@ from $(PLACED_DB)"
	@LAYOUT_DB=$(PLACED_DB) LAYOUT_NETLIST=$@ $(PNR_RUN) tools/layout_netlist.tcl > $(dir $@)placed.log 2>&1 \
	  || { tail -20 $(dir $@)placed.log; exit 1; }

# Routed netlist of the final views against the RTL, through the placed one
# The final views write the routed netlist beside the DEF.
$(FINAL_NETLIST): $(FINAL_DEF)

equiv-place: $(PLACED_NETLIST) $(FINAL_NETLIST)
	LANES=$(LANES) tools/equiv.sh place $(PLACED_NETLIST) $(VERIFY_DIR)/equiv_place
	tools/equiv.sh route $(PLACED_NETLIST) $(FINAL_NETLIST) $(VERIFY_DIR)/equiv_route

# Freeze ECO against the ECO RTL
# The routed ECO is proved as the base is, through the placed database with
# the same spare cells rewired, whose netlist has no clock tree.
ECO_VERIFY_DIR ?= $(VERIFY_DIR)/eco
ECO_RTL_DIR ?= $(ECO_BUILD)/rtl
ECO_PLACED_NETLIST := $(ECO_VERIFY_DIR)/placed.v
ECO_FINAL_NETLIST := $(ECO_FINAL_DIR)/rawson_aec.v

.PHONY: equiv-eco equiv-eco-synth equiv-eco-edited equiv-eco-place

equiv-eco: equiv-eco-synth equiv-eco-edited equiv-eco-place

# Synthesized ECO netlist against the ECO RTL
equiv-eco-synth: $(ECO_NETLIST) $(ECO_RTL)
	LANES=$(LANES) RTL_DIR=$(ECO_RTL_DIR) tools/equiv.sh synth $(ECO_NETLIST) $(ECO_VERIFY_DIR)/equiv_synth

# The base's synthesized netlist with the ECO's edits, which the ECO's
# sign-off takes as its synthesized netlist, against the ECO RTL
equiv-eco-edited: $(ECO_SYNTH_EDITED) $(ECO_RTL)
	LANES=$(LANES) RTL_DIR=$(ECO_RTL_DIR) tools/equiv.sh synth $(ECO_SYNTH_EDITED) $(ECO_VERIFY_DIR)/equiv_edited

# Netlist of the placed database with the ECO's edits on the same spares
$(ECO_PLACED_NETLIST): $(ECO_BASE_DIR)/7_detail.odb $(ECO_DB) flow/eco_freeze_placed.tcl flow/eco_freeze_edits.tcl
	@mkdir -p $(dir $@)
	@echo "writing $@ from $(ECO_BASE_DIR)/7_detail.odb with the spares of $(ECO_DIR)"
	@FLOW_DIR=$(ECO_BASE_DIR) ECO_SPARES=$(ECO_DIR)/freeze_spares.txt ECO_PLACED_NETLIST=$@ \
	  $(PNR_RUN) flow/eco_freeze_placed.tcl > $(dir $@)placed.log 2>&1 \
	  || { tail -20 $(dir $@)placed.log; exit 1; }

$(ECO_FINAL_NETLIST): $(ECO_DEF)

# Placed ECO netlist against the ECO RTL, then the routed ECO netlist against it
equiv-eco-place: $(ECO_PLACED_NETLIST) $(ECO_FINAL_NETLIST) $(ECO_RTL)
	LANES=$(LANES) RTL_DIR=$(ECO_RTL_DIR) tools/equiv.sh place $(ECO_PLACED_NETLIST) $(ECO_VERIFY_DIR)/equiv_place
	tools/equiv.sh route $(ECO_PLACED_NETLIST) $(ECO_FINAL_NETLIST) $(ECO_VERIFY_DIR)/equiv_route
