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
