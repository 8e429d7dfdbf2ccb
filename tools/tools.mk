# Tool commands

# Synthesis runs a Tcl script with its settings in the environment
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = gatesyn $(SYNTH_SCRIPT)

# Release 1.1 synthesizes with a copy that records and reuses the operators of a run
SYNTH_SCRIPT_1_1 := tools/synth_1_1.tcl
SYNTH_RUN_1_1 = gatesyn $(SYNTH_SCRIPT_1_1)

# Layout stages are OpenROAD Tcl scripts
PNR_RUN = laypnr -exit

# Release 1.4's trunk stage routes the trunk nets first with the router's own commands
ROUTE_FIRST_HOOK := tools/route_first.tcl

# Check that the team's tools are installed
TEAM_TOOLS := gatesyn laypnr poppy eqcheck
.PHONY: tools-present
tools-present:
	@for command in $(TEAM_TOOLS); do \
	    command -v $$command > /dev/null || { echo "tools-present: $$command is not installed on this machine"; exit 1; }; \
	done
	@echo "tools-present: $(TEAM_TOOLS) found"
