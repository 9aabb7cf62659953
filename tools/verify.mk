# Rawson-AEC simulation checks

VERIFY_DIR ?= build/verify
SYNTH_NETLIST ?= $(NETLIST)
FINAL_NETLIST ?= $(FINAL_DIR)/rawson_aec.v
SCAN_REPORT ?= $(FLOW_DIR)/scan_chains.txt

.PHONY: four-state four-state-netlist scan-shift

# Four states from reset, on the RTL and on the synthesized netlist
four-state:
	VERIFY_DIR=$(VERIFY_DIR) tools/four_state.sh rtl

four-state-netlist: $(SYNTH_NETLIST)
	VERIFY_DIR=$(VERIFY_DIR) tools/four_state.sh netlist $(SYNTH_NETLIST)

# Scan shift through every chain of the routed netlist
scan-shift: $(FINAL_NETLIST)
	VERIFY_DIR=$(VERIFY_DIR) tools/scan_shift.sh $(FINAL_NETLIST) $(SCAN_REPORT)
