# Tool commands

SYNTH := gatesyn
ROUTER := laypnr
SIMULATOR := poppy
EQUIV := eqcheck
PICTURE := openroad
EXTRACTOR := openroad

THREADS ?= 4

# Synthesis
# $(call synthesize,TOP,FILES,SDC,OUT,MACROS,PARAMETERS,BLACKBOXES,RESETS,BLOCK_LIBS,KEEP)
synthesize = mkdir -p $(4) && rm -rf $(4)/stages && \
	SYNTH_TOP='$(1)' SYNTH_FILES='$(2)' SYNTH_SDC='$(3)' SYNTH_OUT='$(abspath $(4))' \
	SYNTH_MACROS='$(5)' SYNTH_PARAMS='$(6)' SYNTH_BLACKBOXES='$(7)' SYNTH_RESETS='$(8)' SYNTH_BLOCK_LIBS='$(9)' SYNTH_KEEP='$(10)' \
	SYNTH_THREADS=$(THREADS) \
	$(SYNTH) tools/synth.tcl > $(4)/synth.log 2>&1 || { tail -30 $(4)/synth.log; exit 1; }

# Layout stage in the router
# $(call layout,SCRIPT,LEVEL,BUILD,NETLIST,SDC,LOG,CORNER)
layout = mkdir -p $(3) && \
	FLOW_LEVEL=$(2) FLOW_BUILD=$(abspath $(3)) FLOW_NETLIST=$(abspath $(4)) FLOW_SDC=$(abspath $(5)) \
	FLOW_THREADS=$(THREADS) FLOW_CORNER=$(or $(7),slow) FLOW_HOOKS=$(abspath tools/hooks) \
	$(ROUTER) -threads $(THREADS) -no_splash -exit $(1) > $(6) 2>&1 || { tail -40 $(6); exit 1; }

# Layout picture, drawn by OpenROAD from a DEF
# $(call picture,DEF,LEFS,PNG)
picture = QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp \
	IMAGE_DEF=$(abspath $(1)) IMAGE_LEFS='$(2)' IMAGE_FILE=$(abspath $(3)) \
	$(PICTURE) -no_init -threads $(THREADS) -exit flow/image.tcl > $(3).log 2>&1 || { tail -20 $(3).log; exit 1; }

# Simulation of a testbench, one run for each plusargs entry
# $(call simulate,FILELIST,TOP,PLUSARGS,SEED)
simulate = $(SIMULATOR) sim -f $(1) --top $(2) --threads $(THREADS) $(if $(4),--seed $(4)) $(3)

# Equivalence of a netlist with scan against the RTL
# $(call equivalence,TOP,FILES,NETLIST,OUT,MACROS,PARAMETERS,CLOCKS)
equivalence = tools/equivalence.sh '$(1)' '$(2)' '$(abspath $(3))' '$(4)' '$(5)' '$(6)' '$(7)'

# Installed commands that the flow needs
TOOL_COMMANDS := $(SYNTH) $(ROUTER) $(SIMULATOR) $(EQUIV) $(PICTURE) $(EXTRACTOR) klayout signoff

.PHONY: tools-check
tools-check:
	@for tool in $(TOOL_COMMANDS); do \
	  command -v $$tool > /dev/null || { echo "tools: $$tool is not installed"; exit 1; }; \
	done
	@echo "tools: all installed"
