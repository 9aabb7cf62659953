# Rawson-AEC simulation checks

VERIFY_DIR ?= build/verify
SYNTH_NETLIST ?= $(NETLIST)
FINAL_NETLIST ?= $(FINAL_DIR)/rawson_aec.v
SCAN_REPORT ?= $(FLOW_DIR)/scan_chains.txt

.PHONY: four-state four-state-netlist scan-shift mbist-netlist mbist-netlist-synth mbist-netlist-fault

# Four states from reset, on the RTL and on the synthesized netlist
four-state:
	VERIFY_DIR=$(VERIFY_DIR) tools/four_state.sh rtl

four-state-netlist: $(SYNTH_NETLIST)
	VERIFY_DIR=$(VERIFY_DIR) tools/four_state.sh netlist $(SYNTH_NETLIST)

# Scan shift through every chain of the routed netlist
scan-shift: $(FINAL_NETLIST)
	VERIFY_DIR=$(VERIFY_DIR) tools/scan_shift.sh $(FINAL_NETLIST) $(SCAN_REPORT)

# Memory BIST through the TAP on the routed and synthesized netlists
mbist-netlist: $(FINAL_NETLIST)
	VERIFY_DIR=$(VERIFY_DIR) tools/mbist_netlist.sh $(FINAL_NETLIST)

mbist-netlist-synth: $(SYNTH_NETLIST)
	VERIFY_DIR=$(VERIFY_DIR) MBIST_FOLDER=mbist_synth tools/mbist_netlist.sh $(SYNTH_NETLIST)

# The same run on a copy of the routed netlist with one SRAM bit tied off, where it must fail
mbist-netlist-fault: $(FINAL_NETLIST)
	VERIFY_DIR=$(VERIFY_DIR) tools/mbist_fault.sh $(FINAL_NETLIST)

# Memory BIST and scan shift on the routed FREEZE ECO, whose chains are the base's
.PHONY: mbist-netlist-eco scan-shift-eco

mbist-netlist-eco: $(ECO_FINAL_NETLIST)
	VERIFY_DIR=$(VERIFY_DIR) MBIST_FOLDER=mbist_eco tools/mbist_netlist.sh $(ECO_FINAL_NETLIST)

scan-shift-eco: $(ECO_FINAL_NETLIST)
	VERIFY_DIR=$(VERIFY_DIR)/eco tools/scan_shift.sh $(ECO_FINAL_NETLIST) $(ECO_BASE_DIR)/scan_chains.txt
