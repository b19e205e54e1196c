# SYNTHESIS
# synthesize TOP OUT_DIR SDC FILE_LIST [blackbox=MODULE] [lib=FILE]
SYNTHESIZE = gatesyn tools/synth.tcl

# LAYOUT
# The layout tool runs one stage script and exits; its own commands stay in the hook below.
LAYOUT = laypnr -exit
LAYOUT_HOOK = tools/layout_hook.tcl

# SIMULATION
SIMULATE = poppy sim

# EQUIVALENCE
# equivalence TOP FILE_LIST NETLIST STAGES_DIR WORK_DIR [BLACKBOX]
EQUIVALENCE = tools/equiv.sh
# equivalence of two versions of a module: TOP GOLDEN_FILES CANDIDATE_FILES WORK_DIR [CLOCKS [RESETS]]
EQUIVALENCE_MODULE = tools/equiv_module.sh

TOOL_VERSIONS = gatesyn --version; laypnr -version; poppy --version; eqcheck --version

# TOOL CHECK
TOOL_COMMANDS = gatesyn laypnr poppy eqcheck
.PHONY: check-tools
check-tools:
	@for tool in $(TOOL_COMMANDS); do command -v $$tool > /dev/null || { echo "$$tool is not installed"; exit 1; }; done
	@$(TOOL_VERSIONS)
