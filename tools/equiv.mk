# Rawson-AEC equivalence

VERIFY_DIR ?= build/verify
SYNTH_NETLIST ?= $(NETLIST)
FINAL_NETLIST ?= $(FINAL_DIR)/rawson_aec.v

.PHONY: equiv equiv-synth equiv-place

equiv: equiv-synth equiv-place

# Synthesized netlist against the RTL
equiv-synth: $(SYNTH_NETLIST)
	LANES=$(LANES) tools/equiv.sh synth $(SYNTH_NETLIST) $(VERIFY_DIR)/equiv_synth

# Netlist of the routed layout against the RTL
# The final views write this netlist beside the DEF.
$(FINAL_NETLIST): $(FINAL_DEF)

equiv-place: $(FINAL_NETLIST)
	LANES=$(LANES) tools/equiv.sh place $(FINAL_NETLIST) $(VERIFY_DIR)/equiv_place
