# four-state reset simulation (Icarus)
FLOW_HOME ?= /opt/orfs/flow
XPROP_BUILD ?= build/xprop

.PHONY: xprop xprop-netlist

xprop:
	FLOW_HOME=$(FLOW_HOME) tests/xprop/run_xprop.sh --rtl rtl --out $(XPROP_BUILD)/rtl

xprop-netlist:
	@test -n "$(NETLIST)" || { echo "XPROP FAIL: no netlist, give NETLIST=path"; exit 1; }
	FLOW_HOME=$(FLOW_HOME) tests/xprop/run_xprop.sh --netlist $(NETLIST) --out $(XPROP_BUILD)/netlist
