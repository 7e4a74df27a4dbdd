# Lanier-FEC build

include tools/tools.mk

.DEFAULT_GOAL := all

SHELL := /bin/bash
BUILD := build
PARTITION := fec_channel
TOP := lanier_fec
LANES := 32
BANK := RM_IHPSG13_1P_512x64_c2_bm_bist
FIFO := RM_IHPSG13_2P_256x32_c2_bm_bist

sram_lef = $(foreach m,$(1),$(firstword $(wildcard $(FLOW_HOME)/platforms/ihp-sg13g2/lef/$(m).lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(m).lef)))
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# Sources of the design and its tests: the frozen tree, or the ECO's patched copy of it
SRC ?=
S := $(if $(SRC),$(SRC)/)
PARTITION_FILES ?= $(call design_files,$(S)designs/$(PARTITION).json)
TOP_FILES ?= $(call design_files,$(S)design.json)

P := $(BUILD)/$(PARTITION)
T := $(BUILD)/$(TOP)

# The stage of each level's last step: STAGE=tapeout for the tape-out ECO, and TOP_STAGE where
# the top's differs from the partition's
TOP_STAGE ?= $(STAGE)
PARTITION_SDC := $(S)constraints/$(PARTITION).sdc
TOP_SDC := $(S)constraints/$(TOP).sdc
FLOW_COMMON := flow/common.tcl

# Content stamps of committed inputs
# A stage depends on a stamp of each committed file that it reads, rewritten only when the
# file's content changes, so that a stage is redone on a change of content, not of date.
STAMPS := $(BUILD)/stamps
src = $(addprefix $(STAMPS)/,$(addsuffix .sha,$(1)))

$(STAMPS)/%.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $* > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

.PHONY: FORCE
FORCE:

# The top is laid out against the routed partition's views
export FLOW_PARTITION_VIEWS := $(abspath $(P)/views)
PARTITION_LEF := $(P)/views/$(PARTITION).lef
PARTITION_LIB := $(P)/views/$(PARTITION)_slow.lib

.PHONY: all partition top handoff readme-picture ir-maps ir-maps-step synth-partition floorplan-partition place-partition \
	synth-top floorplan-top place-top equivalence-partition check-floorplan check-floorplan-partition check-floorplan-top \
	early early-partition early-top model bench ci signoff drc-extra clean

all: partition top handoff eco tapeout release14

# Partition
synth-partition: $(P)/synth/synth.v

$(P)/synth/synth.v: $(call src,$(PARTITION_FILES) $(PARTITION_SDC) tools/synth.tcl tools/tools.mk)
	$(call synthesize,$(PARTITION),$(PARTITION_FILES),$(PARTITION_SDC),$(P)/synth,$(BANK),LANES=$(LANES),,core_rst_n)
	@grep -E "FLOW-040" $(P)/synth/synth.log

floorplan-partition: $(P)/1_floorplan.odb $(P)/floorplan.png

$(P)/1_floorplan.odb: $(P)/synth/synth.v $(call src,flow/floorplan.tcl flow/$(PARTITION)/config.tcl $(FLOW_COMMON))
	$(call layout,flow/floorplan.tcl,$(PARTITION),$(P),$<,$(PARTITION_SDC),$(P)/1_floorplan.log)
	@grep -E "^floorplan:" $(P)/1_floorplan.log

$(P)/2_scan.odb: $(P)/1_floorplan.odb $(call src,flow/scan_swap.tcl)
	$(call layout,flow/scan_swap.tcl,$(PARTITION),$(P),$(P)/synth/synth.v,$(PARTITION_SDC),$(P)/2_scan.log)
	@grep -E "^scan swap:" $(P)/2_scan.log

place-partition: $(P)/3_place.odb $(P)/place.png

$(P)/3_place.odb: $(P)/2_scan.odb $(call src,flow/place.tcl)
	$(call layout,flow/place.tcl,$(PARTITION),$(P),$(P)/synth/synth.v,$(PARTITION_SDC),$(P)/3_place.log)
	@grep -E "^scan chain|^3_place:" $(P)/3_place.log

partition: $(P)/6_final.gds $(P)/views/$(PARTITION).lef

$(P)/4_cts.odb: $(P)/3_place.odb $(call src,flow/cts.tcl flow/corners.tcl tools/hooks/cts.tcl)
	$(call layout,flow/cts.tcl,$(PARTITION),$(P),$(P)/synth/synth.v,$(PARTITION_SDC),$(P)/4_cts.log)

$(P)/5_2_route.odb: $(P)/4_cts.odb $(call src,flow/route.tcl)
	$(call layout,flow/route.tcl,$(PARTITION),$(P),$(P)/synth/synth.v,$(PARTITION_SDC),$(P)/5_route.log)

# The final layout comes from the whole flow, or, with P_START naming the build of an earlier
# release, from an ECO stage on that build's final layout
ifeq ($(P_START),)
$(P)/6_final.def $(P)/6_final.gds &: $(P)/5_2_route.odb $(call src,flow/finish.tcl flow/gds_merge.py)
	$(call layout,flow/finish.tcl,$(PARTITION),$(P),$(P)/synth/synth.v,$(PARTITION_SDC),$(P)/6_finish.log)
else ifeq ($(STAGE),tapeout)
$(P)/6_final.def $(P)/6_unfilled.gds &: $(P_START)/6_final.def $(call src,flow/tapeout.tcl flow/gds_merge.py)
	export FLOW_START=$(abspath $(P_START)) FLOW_TAPEOUT_DECAP=1; \
	$(call layout,flow/tapeout.tcl,$(PARTITION),$(P),$(P_START)/6_final.v,$(PARTITION_SDC),$(P)/8_tapeout.log)
	@grep -E "^tapeout:" $(P)/8_tapeout.log

# The top draws its TopMetal2 straps over the partition at one offset from the partition's origin
# in every placement, so the partition fills that layer between them
$(P)/6_final.gds: $(P)/6_unfilled.gds $(P)/6_final.def $(STAMPS)/top_straps $(call src,flow/fill.py)
	$(call fill,$(P),-rd parent_straps=$(TOP_STRAPS))
else
$(P)/6_final.def $(P)/6_final.gds &: $(P_START)/6_final.def $(call src,flow/eco.tcl flow/spares.tcl flow/gds_merge.py flow/$(PARTITION)/config.tcl)
	export FLOW_START=$(abspath $(P_START)); \
	$(call layout,flow/eco.tcl,$(PARTITION),$(P),$(P_START)/synth/synth.v,$(PARTITION_SDC),$(P)/7_eco.log)
	@grep -E "^eco:" $(P)/7_eco.log
endif

# The top's TopMetal2 straps over the partitions from release 1.3 on, as LAYER:WIDTH:STEP:OFFSET
# in um: straps of 10 um, VDD and VSS in turn every 26.14 um, the first centered 11.14 um above
# each partition's origin. The partitions stand 1254.72 um apart, 48 steps, so that the straps
# keep one offset over all four, and 3.07 um of spacing leaves a band of 10 um for fill.
TOP_STRAPS := TopMetal2:10.0:26.14:11.14

# A stamp that changes with the pattern, so that both levels' stages follow it
$(STAMPS)/top_straps: FORCE
	@mkdir -p $(@D)
	@echo '$(TOP_STRAPS)' > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

# Parasitics of each corner, one extraction each, read by the views, the flat timing and the hand-off
CORNERS := slow typical fast
spefs = $(foreach corner,$(CORNERS),$(1)/spef/$(2)_$(corner).spef)

# From release 1.3 on, one extraction on the kit's nominal rules with the technology LEF's via
# resistances, in OpenROAD, whose capacitance is scaled for the slow and fast corners as
# sign-off's is. The router's own extraction and the platform's via resistances disagree with
# sign-off's parasitics, as the plan's section on extraction shows.
SLOW_CAPACITANCE := 1.12
FAST_CAPACITANCE := 0.88

# Density fill of a level's stream, by the kit's filler and own shapes where its patterns fall short
# $(call fill,BUILD,OPTIONS)
fill = set -o pipefail; klayout -zz -r flow/fill.py -rd gds=$(1)/6_unfilled.gds -rd out=$(1)/6_final.gds \
	-rd tile=250 -rd jobs=$(THREADS) $(2) > $(1)/fill.log 2>&1 || { tail -20 $(1)/fill.log; exit 1; }; \
	grep -E "^fill: .*(in all|wrote)" $(1)/fill.log

# $(call parasitics,LEVEL,BUILD,SPEF_FOLDER,LOG)
parasitics = set -o pipefail; mkdir -p $(3) && \
	FLOW_LEVEL=$(1) FLOW_BUILD=$(abspath $(2)) FLOW_SPEF_DIR=$(abspath $(3)) FLOW_THREADS=$(THREADS) FLOW_CORNER=typical \
	$(EXTRACTOR) -threads $(THREADS) -no_splash -no_init -exit flow/parasitics.tcl > $(4) 2>&1 \
	  || { tail -20 $(4); exit 1; }; \
	grep -E "^parasitics: ([0-9]+ fill|$(1) )" $(4) && \
	python3 flow/spef_scale.py --nominal $(3)/$(1)_typical.spef --out $(3)/$(1)_slow.spef \
	  --capacitance $(SLOW_CAPACITANCE) | tee -a $(4) && \
	python3 flow/spef_scale.py --nominal $(3)/$(1)_typical.spef --out $(3)/$(1)_fast.spef \
	  --capacitance $(FAST_CAPACITANCE) | tee -a $(4)

ifeq ($(STAGE),tapeout)
$(call spefs,$(P),$(PARTITION)) &: $(P)/6_final.def $(call src,flow/parasitics.tcl flow/spef_scale.py)
	$(call parasitics,$(PARTITION),$(P),$(P)/spef,$(P)/parasitics.log)
else
$(P)/spef/$(PARTITION)_%.spef: $(P)/6_final.def $(call src,flow/extract.tcl flow/rc_rules.tcl)
	$(call layout,flow/extract.tcl,$(PARTITION),$(P),$(P)/synth/synth.v,$(PARTITION_SDC),$(P)/extract_$*.log,$*)
	@grep -E "^extract:" $(P)/extract_$*.log
endif

$(P)/views/$(PARTITION).lef $(P)/views/$(PARTITION)_slow.lib &: $(P)/6_final.def $(call spefs,$(P),$(PARTITION)) \
	$(call src,flow/views.tcl)
	$(call layout,flow/views.tcl,$(PARTITION),$(P),$(P)/synth/synth.v,$(PARTITION_SDC),$(P)/views_slow.log)
	$(call layout,flow/views.tcl,$(PARTITION),$(P),$(P)/synth/synth.v,$(PARTITION_SDC),$(P)/views_typical.log,typical)
	$(call layout,flow/views.tcl,$(PARTITION),$(P),$(P)/synth/synth.v,$(PARTITION_SDC),$(P)/views_fast.log,fast)

$(P)/final.png: $(P)/6_final.def $(call src,flow/image.tcl)
	$(call picture,$(P)/6_final.def,$(call sram_lef,$(BANK)),$@)

$(P)/floorplan.png: $(P)/1_floorplan.odb $(call src,flow/image.tcl)
	$(call picture,$(P)/1_floorplan.def,$(call sram_lef,$(BANK)),$@)

$(P)/place.png: $(P)/3_place.odb $(call src,flow/image.tcl)
	$(call picture,$(P)/3_place.def,$(call sram_lef,$(BANK)),$@)

equivalence-partition: $(P)/3_place.odb
	$(call equivalence,$(PARTITION),$(PARTITION_FILES),$(P)/3_place.v,$(P)/equivalence,$(BANK),LANES=$(LANES),core_clk)

# Top level
synth-top: $(T)/synth/synth.v

$(T)/synth/synth.v: $(PARTITION_LIB) $(call src,$(TOP_FILES) $(TOP_SDC) tools/synth.tcl tools/tools.mk)
	$(call synthesize,$(TOP),$(TOP_FILES),$(TOP_SDC),$(T)/synth,$(FIFO),,$(PARTITION),core_rst_n presetn trst_n,$(abspath $(PARTITION_LIB)),ingress_framer)
	@grep -E "FLOW-040" $(T)/synth/synth.log

floorplan-top: $(T)/1_floorplan.odb $(T)/floorplan.png

$(T)/1_floorplan.odb: $(T)/synth/synth.v $(PARTITION_LEF) $(call src,flow/top_floorplan.tcl flow/$(TOP)/config.tcl flow/$(TOP)/pins.txt $(FLOW_COMMON))
	$(call layout,flow/top_floorplan.tcl,$(TOP),$(T),$<,$(TOP_SDC),$(T)/1_floorplan.log)
	@grep -E "^floorplan:" $(T)/1_floorplan.log

$(T)/2_scan.odb: $(T)/1_floorplan.odb $(call src,flow/scan_swap.tcl)
	$(call layout,flow/scan_swap.tcl,$(TOP),$(T),$(T)/synth/synth.v,$(TOP_SDC),$(T)/2_scan.log)
	@grep -E "^scan swap:" $(T)/2_scan.log

place-top: $(T)/3_place.odb $(T)/place.png

$(T)/3_place.odb: $(T)/2_scan.odb $(call src,flow/top_place.tcl)
	$(call layout,flow/top_place.tcl,$(TOP),$(T),$(T)/synth/synth.v,$(TOP_SDC),$(T)/3_place.log)
	@grep -E "^scan chain|^3_place:" $(T)/3_place.log

top: $(T)/6_final.gds $(T)/views/$(TOP).lef $(T)/final.png

$(T)/4_cts.odb: $(T)/3_place.odb $(call src,flow/top_cts.tcl flow/top_corners.tcl flow/corners.tcl tools/hooks/cts.tcl)
	$(call layout,flow/top_cts.tcl,$(TOP),$(T),$(T)/synth/synth.v,$(TOP_SDC),$(T)/4_cts.log)

$(T)/5_2_route.odb: $(T)/4_cts.odb $(call src,flow/top_route.tcl flow/rc_rules.tcl)
	$(call layout,flow/top_route.tcl,$(TOP),$(T),$(T)/synth/synth.v,$(TOP_SDC),$(T)/5_route.log)

ifeq ($(T_START),)
$(T)/6_final.def $(T)/6_final.gds &: $(T)/5_2_route.odb $(P)/6_final.gds $(call src,flow/top_finish.tcl flow/gds_merge.py)
	$(call layout,flow/top_finish.tcl,$(TOP),$(T),$(T)/synth/synth.v,$(TOP_SDC),$(T)/6_finish.log)
else ifeq ($(TOP_STAGE),slew)
# The repair of the pins that the hand-off's extraction finds over their slew limit, on the
# start's routed database, which the router's own extraction passed
$(T)/6_final.def $(T)/6_unfilled.gds &: $(T_START)/6_final.def $(call spefs,$(T_START),$(TOP)) $(P)/6_final.gds \
	$(call src,flow/slew_eco.tcl flow/spares.tcl flow/gds_merge.py)
	export FLOW_START=$(abspath $(T_START)); \
	$(call layout,flow/slew_eco.tcl,$(TOP),$(T),$(T_START)/6_final.v,$(TOP_SDC),$(T)/9_slew.log)
	@grep -E "^(slew|6_final):" $(T)/9_slew.log

$(T)/6_final.gds: $(T)/6_unfilled.gds $(T)/6_final.def $(call src,flow/fill.py)
	$(call fill,$(T),-rd 'macros=RM_IHPSG13_\w+|$(PARTITION)')
else ifeq ($(TOP_STAGE),tapeout)
# The repair of the SRAM inputs that switching neighbours could slow past their limit, on the
# start's routed database, with the filled partition's stream, and the TopMetal2 straps re-laid
# at one offset over the partitions
$(T)/6_final.def $(T)/6_unfilled.gds &: $(T_START)/6_final.def $(P)/6_final.gds $(PARTITION_LIB) $(STAMPS)/top_straps \
	$(call src,flow/tapeout.tcl flow/top_straps.tcl flow/coupling.tcl flow/coupling_check.tcl flow/gds_merge.py tools/hooks/coupling.tcl)
	export FLOW_START=$(abspath $(T_START)) FLOW_TAPEOUT_REPAIR=$(abspath flow/coupling.tcl) FLOW_TAPEOUT_DECAP=1 \
	  FLOW_TAPEOUT_STRAPS=$(TOP_STRAPS); \
	$(call layout,flow/tapeout.tcl,$(TOP),$(T),$(T_START)/6_final.v,$(TOP_SDC),$(T)/8_tapeout.log)
	@grep -E "^(tapeout|coupling):" $(T)/8_tapeout.log
	$(call coupling_check,$(T),$(T)/coupling_check)
	@grep -E "^coupling( check)?:" $(T)/coupling_check.log | grep -v "over nominal\|reference rules"

# The partitions carry their own fill, so the top keeps clear of them as of its SRAMs
$(T)/6_final.gds: $(T)/6_unfilled.gds $(T)/6_final.def $(call src,flow/fill.py)
	$(call fill,$(T),-rd 'macros=RM_IHPSG13_\w+|$(PARTITION)')
else
# The functional patch: the new synthesis's cones of the points where it differs from the
# start's, onto the start's routed database
PLATFORM_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

$(T)/eco/patch.tcl: $(T)/synth/synth.v $(T_START)/synth/synth.v $(T_START)/6_final.def $(PARTITION_LEF) \
	$(call src,scripts/eco_patch.py flow/$(TOP)/pins.txt)
	mkdir -p $(@D)
	python3 scripts/eco_patch.py --top $(TOP) --old $(T_START)/synth/synth.v --new $(T)/synth/synth.v \
	  --routed $(T_START)/6_final.v --lib $(PLATFORM_LIB) --lef $(PARTITION_LEF) $(addprefix --lef ,$(call sram_lef,$(BANK) $(FIFO))) \
	  --pins flow/$(TOP)/pins.txt --tcl $@ --report $(T)/eco/points.txt

$(T)/6_final.def $(T)/6_final.gds &: $(T_START)/6_final.def $(T)/eco/patch.tcl $(P)/6_final.gds \
	$(call src,flow/eco.tcl flow/spares.tcl flow/gds_merge.py flow/$(TOP)/config.tcl)
	export FLOW_START=$(abspath $(T_START)) FLOW_ECO_PATCH=$(abspath $(T)/eco/patch.tcl); \
	$(call layout,flow/eco.tcl,$(TOP),$(T),$(T)/synth/synth.v,$(TOP_SDC),$(T)/7_eco.log)
	@grep -E "^eco" $(T)/7_eco.log
endif

ifneq ($(filter tapeout slew,$(TOP_STAGE)),)
$(call spefs,$(T),$(TOP)) &: $(T)/6_final.def $(PARTITION_LEF) $(call src,flow/parasitics.tcl flow/spef_scale.py)
	$(call parasitics,$(TOP),$(T),$(T)/spef,$(T)/parasitics.log)
else
$(T)/spef/$(TOP)_%.spef: $(T)/6_final.def $(PARTITION_LEF) $(call src,flow/extract.tcl flow/rc_rules.tcl)
	$(call layout,flow/extract.tcl,$(TOP),$(T),$(T)/synth/synth.v,$(TOP_SDC),$(T)/extract_$*.log,$*)
	@grep -E "^extract:" $(T)/extract_$*.log
endif

# The abstract's obstructions follow the L, so that the notch stays free for the MAC
$(T)/views/$(TOP).lef: $(T)/6_final.def $(call spefs,$(T),$(TOP)) $(call src,flow/views.tcl flow/abstract_outline.py)
	$(call layout,flow/views.tcl,$(TOP),$(T),$(T)/synth/synth.v,$(TOP_SDC),$(T)/views_slow.log)
	python3 flow/abstract_outline.py --def $(T)/6_final.def --lef $@
	$(call layout,flow/views.tcl,$(TOP),$(T),$(T)/synth/synth.v,$(TOP_SDC),$(T)/views_typical.log,typical)
	$(call layout,flow/views.tcl,$(TOP),$(T),$(T)/synth/synth.v,$(TOP_SDC),$(T)/views_fast.log,fast)

$(T)/final.png: $(T)/6_final.def $(call src,flow/image.tcl)
	$(call picture,$(T)/6_final.def,$(call sram_lef,$(FIFO)) $(abspath $(PARTITION_LEF)),$@)

# The README's pictures of the routed top and partition, committed with this rule as their generator
# The rule draws the DEFs on hand and does not depend on them, so that it never rebuilds a layout.
# A missing DEF stops the rule at read_def.
PICTURES := $(BUILD)/pictures

readme-picture:
	mkdir -p $(PICTURES) doc/images
	IMAGE_STYLE=readme IMAGE_WIDTH=480 $(call picture,$(T)/6_final.def,$(call sram_lef,$(FIFO)) $(abspath $(PARTITION_LEF)),$(PICTURES)/lanier_fec.png)
	cp $(PICTURES)/lanier_fec.png doc/images/lanier_fec.png
	IMAGE_STYLE=readme IMAGE_WIDTH=480 $(call picture,$(P)/6_final.def,$(call sram_lef,$(BANK)),$(PICTURES)/fec_channel.png)
	cp $(PICTURES)/fec_channel.png doc/images/fec_channel.png

# IR maps of both rails from the last flat IR run, for the documents
ir-maps: flat-ir
	mkdir -p doc/images
	cp $(CHECKS)/flat_ir/VDD.png doc/images/ir_vdd.png
	cp $(CHECKS)/flat_ir/VSS.png doc/images/ir_vss.png

# Maps of one step of the IR work on a common scale, redrawn from a flat IR run's tiles
IR_STEP ?= after
IR_MAP_RUN ?= $(CHECKS)/flat_ir
IR_MAP_SCALE_MV ?= 5.25

ir-maps-step:
	rm -rf $(CHECKS)/ir_maps_$(IR_STEP) && mkdir -p $(CHECKS)/ir_maps_$(IR_STEP)
	cp $(IR_MAP_RUN)/outline.csv $(IR_MAP_RUN)/VDD.tiles.csv $(IR_MAP_RUN)/VSS.tiles.csv $(CHECKS)/ir_maps_$(IR_STEP)/
	python3 scripts/flat_ir_map.py --out $(CHECKS)/ir_maps_$(IR_STEP) --supply 1.2 --scale-mv $(IR_MAP_SCALE_MV)
	mkdir -p doc/images
	cp $(CHECKS)/ir_maps_$(IR_STEP)/VDD.png doc/images/ir_vdd_$(IR_STEP).png
	cp $(CHECKS)/ir_maps_$(IR_STEP)/VSS.png doc/images/ir_vss_$(IR_STEP).png

# Hand-off of both levels with a manifest.
# GDS, netlist, LEF, Liberty and each corner's SPEF are copied as the flow wrote them. SDC of
# each mode is written from the routed layout here, each in a session of its own. With
# HANDOFF_LAYOUTS empty and both build folders given by absolute path (HANDOFF_PARTITION_DIR,
# HANDOFF_TOP_DIR), no layout rule applies, so the hand-off is taken from layouts as they
# stand, such as a scratch copy.
HANDOFF ?= $(BUILD)/handoff
HANDOFF_LAYOUTS ?= partition top
HANDOFF_PARTITION_DIR ?= $(P)
HANDOFF_TOP_DIR ?= $(T)
HANDOFF_MODES := func shift mbist
HANDOFF_SDCS := $(foreach level,$(PARTITION) $(TOP),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(level)_$(mode).sdc))

# $(call handoff_session,SCRIPT,LEVEL,BUILD,SDC,CORNER,MODE)
handoff_session = mkdir -p $(HANDOFF)/work && \
	export HANDOFF_OUT=$(abspath $(HANDOFF)) HANDOFF_MODE=$(6) FLOW_PARTITION_VIEWS=$(abspath $(HANDOFF_PARTITION_DIR)/views) && \
	( $(call layout,$(1),$(2),$(3),$(3)/6_final.v,$(4),$(HANDOFF)/work/$(@F).log,$(5)) ) && \
	grep -E "^handoff sdc:" $(HANDOFF)/work/$(@F).log || { rm -f $@; exit 1; }

# The ECO's hand-off names the ECO stage, its log and its inputs as the source of the layouts
HANDOFF_INPUTS := rtl flow constraints tools designs design.json $(if $(T_START),eco scripts/eco_patch.py)

# The tape-out ECO's GDS carry fill, and its parasitics are the kit's nominal extraction scaled
KIT_RCX_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
TAPEOUT_STAGE := $(filter tapeout,$(STAGE))
STAGE_SCRIPT := $(if $(TAPEOUT_STAGE),flow/tapeout.tcl,flow/eco.tcl)
STAGE_LOG := $(if $(TAPEOUT_STAGE),8_tapeout.log,7_eco.log)
TOP_STAGE_SCRIPT := $(if $(filter slew,$(TOP_STAGE)),flow/slew_eco.tcl:9_slew.log,$(STAGE_SCRIPT))
HANDOFF_TAPEOUT := --gds flow/fill.py fill.log --extraction flow/parasitics.tcl parasitics.log \
	--rules $(KIT_RCX_RULES) --capacitance slow=$(SLOW_CAPACITANCE) fast=$(FAST_CAPACITANCE)

handoff: $(HANDOFF_LAYOUTS) $(HANDOFF_SDCS)
	python3 scripts/handoff_collect.py --out $(HANDOFF) \
	  --level $(PARTITION) $(HANDOFF_PARTITION_DIR) $(if $(P_START),$(STAGE_SCRIPT),flow/finish.tcl) \
	  --level $(TOP) $(HANDOFF_TOP_DIR) $(if $(T_START),$(TOP_STAGE_SCRIPT),flow/top_finish.tcl) \
	  $(if $(T_START),--final-log $(STAGE_LOG)) $(if $(TAPEOUT_STAGE),$(HANDOFF_TAPEOUT)) \
	  --corners $(CORNERS) --modes $(HANDOFF_MODES) --layout-inputs $(HANDOFF_INPUTS) \
	  --sdc-script scripts/handoff_sdc.tcl

# The SDC sessions time each mode on the slow corner's extraction
$(HANDOFF)/$(PARTITION)_%.sdc: $(HANDOFF_PARTITION_DIR)/spef/$(PARTITION)_slow.spef $(call src,scripts/handoff_sdc.tcl $(PARTITION_SDC))
	@$(call handoff_session,scripts/handoff_sdc.tcl,$(PARTITION),$(HANDOFF_PARTITION_DIR),$(PARTITION_SDC),slow,$*)

$(HANDOFF)/$(TOP)_%.sdc: $(HANDOFF_TOP_DIR)/spef/$(TOP)_slow.spef $(call src,scripts/handoff_sdc.tcl $(TOP_SDC))
	@$(call handoff_session,scripts/handoff_sdc.tcl,$(TOP),$(HANDOFF_TOP_DIR),$(TOP_SDC),slow,$*)

# Release 1.2, an ECO on the layouts of release 1.1.
# The frozen tree above rebuilds release 1.1's layouts. The RTL and test changes are patches
# in eco/, applied to a copy of the sources, and a second make builds each level's ECO from
# release 1.1's final layout into its own folders, with the same rules.
ECO := $(BUILD)/eco
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCES := rtl tb tests model constraints designs design.json
ECO_VARIABLES = SRC=$(ECO)/src P=$(ECO)/$(PARTITION) T=$(ECO)/$(TOP) P_START=$(P) T_START=$(T) \
	HANDOFF=$(ECO)/handoff CHECKS=$(ECO)/checks BENCH=$(ECO)/bench PICTURES=$(ECO)/pictures

.PHONY: eco eco-src eco-checks
eco: eco-src partition top
	$(MAKE) $(ECO_VARIABLES) partition top handoff

eco-src: $(ECO)/src/design.json

# Copy the sources, apply the patches, and point the design files at the copy.
# The bench's data files stay where they are, since the bench opens them by their paths.
$(ECO)/src/design.json: $(call src,$(ECO_PATCHES) $(shell find $(ECO_SOURCES) -type f ! -name '*.pyc'))
	rm -rf $(ECO)/src && mkdir -p $(ECO)/src
	cp -r $(ECO_SOURCES) $(ECO)/src/
	find $(ECO)/src -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; patch -d $(ECO)/src -p1 -s --no-backup-if-mismatch < $$patch || exit 1; \
	done
	$(call point_design_files,$(ECO)/src)

# $(call point_design_files,ROOT): point the design files of a patched copy at the copy
point_design_files = python3 -c 'import json, sys; \
	  root = sys.argv[1]; \
	  prefix = lambda paths: [root + "/" + path for path in paths]; \
	  [json.dump(d, open(root + "/" + name, "w"), indent=2) for name in sys.argv[2:] \
	   for d in [json.load(open(root + "/" + name))] \
	   if not d.update(files=prefix(d["files"]), model=root + "/" + d["model"], \
	     bench=dict(d["bench"], files=prefix(d["bench"]["files"])), \
	     flow=dict(d["flow"], sdc=prefix(d["flow"]["sdc"])))]' \
	  $(1) design.json designs/$(PARTITION).json

# The release's lists of spare cells, committed under runs/spares with flow/spares.tcl as their
# generator: the partition's from release 1.2, which releases 1.3 and 1.4 keep, and the top's
# from release 1.4's spares step. The rule copies the lists on hand and rebuilds nothing.
.PHONY: spare-reports
spare-reports:
	mkdir -p runs/spares
	cp $(ECO)/$(PARTITION)/spares.txt runs/spares/$(PARTITION).txt
	cp $(BUILD)/release14/spares/$(TOP)/spares.txt runs/spares/$(TOP).txt

# Abstracts of the ECO against those of its start: pins, shapes, size and obstructions stay,
# and only the listed pins are new
.PHONY: lef-compare lef-compare-fails
LEF_ADDED := tdo_oe
lef_compare = python3 scripts/lef_compare.py --macro $(1) --before $(2)/views/$(1).lef --after $(3)/views/$(1).lef

lef-compare:
	test -n "$(T_START)"
	$(call lef_compare,$(PARTITION),$(P_START),$(P))
	$(call lef_compare,$(TOP),$(T_START),$(T)) $(if $(LEF_ADDED),--added $(LEF_ADDED))

# Check that a new pin that is not listed fails the comparison
lef-compare-fails:
	test -n "$(T_START)"
	mkdir -p $(CHECKS)
	@if $(call lef_compare,$(TOP),$(T_START),$(T)) > $(CHECKS)/lef_compare_fails.log 2>&1; then \
	  echo "lef compare: an unlisted new pin passed"; exit 1; \
	fi; grep -E '^lef compare: FAIL, .* is new' $(CHECKS)/lef_compare_fails.log

# Checks of the ECO's layouts, as for the frozen ones, with the power of the ECO's sign-off runs
ECO_POWER = FLAT_IR_TOP_POWER=$(BUILD)/signoff/$(TOP)_eco/power/instances.tsv \
	FLAT_IR_PARTITION_POWER=$(BUILD)/signoff/$(PARTITION)_eco/power/instances.tsv

.PHONY: eco-pictures
eco-checks:
	$(MAKE) $(ECO_VARIABLES) lef-compare lef-compare-fails
	$(MAKE) $(ECO_VARIABLES) $(ECO_POWER) checks CHECK_STAGE=6_final

# The README's pictures and IR maps of the ECO's layouts
eco-pictures:
	$(MAKE) $(ECO_VARIABLES) $(ECO_POWER) readme-picture ir-maps

# Release 1.3, an ECO on the routed layouts of release 1.2: the repair of the nets that
# switching neighbours can throw, density fill, and parasitics that agree with sign-off's.
# The RTL and the rules above stay as they are, so that make rebuilds release 1.2 first.
TAPEOUT := $(BUILD)/tapeout
TAPEOUT_VARIABLES = STAGE=tapeout SRC=$(ECO)/src P=$(TAPEOUT)/$(PARTITION) T=$(TAPEOUT)/$(TOP) \
	P_START=$(ECO)/$(PARTITION) T_START=$(ECO)/$(TOP) LEF_ADDED= \
	HANDOFF=$(TAPEOUT)/handoff CHECKS=$(TAPEOUT)/checks BENCH=$(TAPEOUT)/bench PICTURES=$(TAPEOUT)/pictures

.PHONY: tapeout tapeout-checks tapeout-pictures start-checksums spef-compare spef-compare-fails
tapeout: eco
	$(MAKE) $(TAPEOUT_VARIABLES) partition top handoff

# The start layouts against the DEF checksums of their release records
start-checksums:
	sha256sum --check runs/start.sha256

# The flow's parasitics against those of each level's last whole sign-off run, net by net.
# Both come from one engine, layout and set of rules, so that only the six digits of SPEF
# round them apart. A change of rules, via resistance, engine or layout moves nets by far more.
SPEF_COMPARE = $(CHECKS)/spef_compare
SPEF_TOLERANCE := 0.002
SIGNOFF_SUFFIX := tapeout
TOP_SIGNOFF_SUFFIX ?= $(SIGNOFF_SUFFIX)
SIGNOFF_CORNER_NAMES := slow=slow_1p08V_125C typical=typ_1p20V_25C fast=fast_1p32V_m40C

# $(call spef_compare,LEVEL,BUILD,CORNER,SIGNOFF_CORNER,FLOW_SPEF)
spef_compare = python3 scripts/spef_compare.py --flow $(or $(5),$(2)/spef/$(1)_$(3).spef) \
	--signoff $(BUILD)/signoff/$(1)_$(if $(filter $(TOP),$(1)),$(TOP_SIGNOFF_SUFFIX),$(SIGNOFF_SUFFIX))/parasitics/$(4).spef \
	--label $(1)_$(3) --tolerance $(SPEF_TOLERANCE)

spef-compare: $(call spefs,$(P),$(PARTITION)) $(call spefs,$(T),$(TOP))
	mkdir -p $(SPEF_COMPARE)
	@status=0; for pair in $(SIGNOFF_CORNER_NAMES); do corner=$${pair%%=*}; name=$${pair#*=}; \
	  $(call spef_compare,$(PARTITION),$(P),$$corner,$$name) > $(SPEF_COMPARE)/$(PARTITION)_$$corner.log || status=1; \
	  $(call spef_compare,$(TOP),$(T),$$corner,$$name) > $(SPEF_COMPARE)/$(TOP)_$$corner.log || status=1; \
	  grep -hE '^spef compare:' $(SPEF_COMPARE)/$(PARTITION)_$$corner.log $(SPEF_COMPARE)/$(TOP)_$$corner.log; \
	done; exit $$status

# Check that the partition's slow parasitics with one net's capacitance doubled fail
spef-compare-fails: $(call spefs,$(P),$(PARTITION))
	mkdir -p $(SPEF_COMPARE)/fails
	awk '/^\*D_NET/ { nets++ } nets == 1 && /^\*CAP/ { cap = 1; print; next } \
	  nets == 1 && /^\*(RES|END)/ { cap = 0 } nets == 1 && cap && NF >= 3 { $$NF = $$NF * 2 } { print }' \
	  $(P)/spef/$(PARTITION)_slow.spef > $(SPEF_COMPARE)/fails/doubled.spef
	! cmp -s $(SPEF_COMPARE)/fails/doubled.spef $(P)/spef/$(PARTITION)_slow.spef
	@if $(call spef_compare,$(PARTITION),$(P),slow,slow_1p08V_125C,$(SPEF_COMPARE)/fails/doubled.spef) \
	  > $(SPEF_COMPARE)/fails/doubled.log; then \
	  echo "spef compare: a net with twice its capacitance passed"; exit 1; \
	fi; grep -E '^  worst capacitance: .* ratio 2\.0000' $(SPEF_COMPARE)/fails/doubled.log

# The coupling analysis of a routed top in a session of its own, which fails on any flagged input
# $(call coupling_check,START,FOLDER)
coupling_check = export FLOW_START=$(abspath $(1)); \
	$(call layout,flow/coupling_check.tcl,$(TOP),$(2),$(1)/6_final.v,$(TOP_SDC),$(2).log)

# Check that the analysis fails on release 1.2's top, which it flags
# The coupling analysis of the top as laid out, after its last stage
.PHONY: coupling-check coupling-check-fails
coupling-check: $(T)/6_final.def
	@$(call coupling_check,$(T),$(CHECKS)/coupling_check); status=$$?; \
	grep -E "^coupling( check)?:" $(CHECKS)/coupling_check.log | grep -v "over nominal\|reference rules"; exit $$status

coupling-check-fails:
	@if ( $(call coupling_check,$(T_START),$(CHECKS)/coupling_check_fails) ) > /dev/null 2>&1; then \
	  echo "coupling check: release 1.2's top passed"; exit 1; \
	fi; grep -m1 -E "coupling: [0-9]+ inputs of blocks are flagged" $(CHECKS)/coupling_check_fails.log

# TopMetal2 over each partition at the top, which the partition leaves to the top's straps and
# fill, within the kit's global density window, as the partition's own density check would ask
.PHONY: partition-density partition-density-fails
partition-density: $(T)/6_final.gds
	klayout -zz -r scripts/partition_density.py -rd gds=$(T)/6_final.gds -rd partition=$(PARTITION)

# Check that a minimum above the layer's density fails
partition-density-fails: $(T)/6_final.gds
	mkdir -p $(CHECKS)
	@if klayout -zz -r scripts/partition_density.py -rd gds=$(T)/6_final.gds -rd partition=$(PARTITION) \
	  -rd min_pct=90 > $(CHECKS)/partition_density_fails.log 2>&1; then \
	  echo "partition density: a minimum of 90% passed"; exit 1; \
	fi; grep -m1 -E '^partition density: FAIL, TopMetal2' $(CHECKS)/partition_density_fails.log

# The kit's density windows that overlap the top's notch, over their part inside the L. The kit's
# deck counts a window's part outside the prBoundary as empty, so these windows fail there
# however full the block is beside the notch, which is the chip's (signoff/pending).
.PHONY: notch-density notch-density-fails
notch-density: $(T)/6_final.gds
	klayout -zz -r scripts/notch_density.py -rd gds=$(T)/6_final.gds

# Check that the same windows fail when judged over their whole area, the notch counted empty
notch-density-fails: $(T)/6_final.gds
	mkdir -p $(CHECKS)
	@if klayout -zz -r scripts/notch_density.py -rd gds=$(T)/6_final.gds -rd outline=box \
	  > $(CHECKS)/notch_density_fails.log 2>&1; then \
	  echo "notch density: the windows judged over the notch passed"; exit 1; \
	fi; grep -m1 -E '^notch density: FAIL, [0-9]+ of [0-9]+ window layers' $(CHECKS)/notch_density_fails.log

# Fill against timing. Each level is extracted with its stream's fill taken in as grounded
# metal, which bounds what the floating fill adds, and timed flat at the slow and fast
# corners, the partition alone too. The top's extraction sees the partitions and SRAMs by
# their abstracts, so their fill is left out there, as their wires are.
FILL_BOUND = $(CHECKS)/fill_bound

# $(call fill_bound,LEVEL,BUILD,CELLS_LEFT_OUT)
fill_bound = set -o pipefail; mkdir -p $(FILL_BOUND)/$(1) && \
	ln -sf $(abspath $(2)/6_final.v) $(FILL_BOUND)/$(1)/6_final.v && \
	klayout -zz -r scripts/fill_shapes.py -rd gds=$(2)/6_final.gds -rd out=$(FILL_BOUND)/$(1)/fill.txt \
	  -rd skip='$(3)' | tee $(FILL_BOUND)/$(1)/fill_shapes.log || exit 1; \
	export FLOW_FILL_SHAPES=$(abspath $(FILL_BOUND)/$(1)/fill.txt); \
	$(call parasitics,$(1),$(2),$(FILL_BOUND)/$(1)/spef,$(FILL_BOUND)/$(1)/parasitics.log) && \
	grep -q -E "^parasitics: [0-9]+ fill shapes taken in" $(FILL_BOUND)/$(1)/parasitics.log

.PHONY: fill-timing
fill-timing: $(P)/6_final.gds $(T)/6_final.gds
	$(call fill_bound,$(PARTITION),$(P),$(BANK))
	$(call fill_bound,$(TOP),$(T),$(PARTITION) $(FIFO))
	$(MAKE) FLAT_TOP_DIR=$(FILL_BOUND)/$(TOP) FLAT_PARTITION_DIR=$(FILL_BOUND)/$(PARTITION) \
	  FLAT_CORNERS="slow fast" CHECKS=$(FILL_BOUND) flat-timing flat-timing-partition

# Checks of the tape-out layouts, with the power of their sign-off runs. The abstracts are
# compared with release 1.2's, and a comparison with release 1.1's top, which lacks tdo_oe,
# must fail.
TAPEOUT_POWER = FLAT_IR_TOP_POWER=$(BUILD)/signoff/$(TOP)_tapeout/power/instances.tsv \
	FLAT_IR_PARTITION_POWER=$(BUILD)/signoff/$(PARTITION)_tapeout/power/instances.tsv

# Every check runs, and the target fails if any failed
tapeout-checks:
	@status=0; \
	$(MAKE) start-checksums || status=1; \
	$(MAKE) -k $(TAPEOUT_VARIABLES) lef-compare spef-compare spef-compare-fails coupling-check-fails || status=1; \
	$(MAKE) -k $(TAPEOUT_VARIABLES) partition-density partition-density-fails || status=1; \
	$(MAKE) -k $(TAPEOUT_VARIABLES) notch-density notch-density-fails || status=1; \
	$(MAKE) $(TAPEOUT_VARIABLES) T_START=$(T) lef-compare-fails || status=1; \
	$(MAKE) $(TAPEOUT_VARIABLES) BOUNDARY_BEFORE=$(ECO)/$(PARTITION)/views boundary-arcs || status=1; \
	$(MAKE) -k $(TAPEOUT_VARIABLES) $(TAPEOUT_POWER) checks CHECK_STAGE=6_final || status=1; \
	$(MAKE) $(TAPEOUT_VARIABLES) fill-timing || status=1; \
	exit $$status

# The README's pictures and IR maps of the tape-out layouts
tapeout-pictures:
	$(MAKE) $(TAPEOUT_VARIABLES) $(TAPEOUT_POWER) readme-picture ir-maps topmetal2-picture

# TopMetal2 over the southwest corner of the southern partition in the filled top stream: the
# top's straps, with the feed's fingers ending 250 um into the column, and the partition's fill
.PHONY: topmetal2-picture
topmetal2-picture: $(T)/6_final.gds
	klayout -zz -r scripts/topmetal2_picture.py -rd gds=$(T)/6_final.gds \
	  -rd out=doc/images/topmetal2_partition_corner.png -rd window=150,0,650,300

# Release 1.4, the RTL mends of eco/release14/ on release 1.2's sources. The mends leave the
# partition as it is, so release 1.3's partition stays. The top is laid out again from its
# synthesis, and then gets its spares and the tape-out stage as in releases 1.2 and 1.3, and a
# slew repair by the hand-off's extraction, each step in a folder of its own.
R14 := $(BUILD)/release14
R14_PATCHES := $(sort $(wildcard eco/release14/*.patch))
R14_PARTITION = STAGE=tapeout SRC=$(R14)/src P=$(TAPEOUT)/$(PARTITION) P_START=$(ECO)/$(PARTITION)
R14_RUN_VARIABLES = $(R14_PARTITION) TOP_STAGE=run T=$(R14)/run/$(TOP) T_START=
R14_SPARES_VARIABLES = $(R14_PARTITION) TOP_STAGE=spares T=$(R14)/spares/$(TOP) T_START=$(R14)/run/$(TOP)
R14_TAPEOUT_VARIABLES = $(R14_PARTITION) TOP_STAGE=tapeout T=$(R14)/tapeout/$(TOP) T_START=$(R14)/spares/$(TOP)
R14_VARIABLES = $(R14_PARTITION) TOP_STAGE=slew T=$(R14)/$(TOP) T_START=$(R14)/tapeout/$(TOP) LEF_ADDED= \
	HANDOFF=$(R14)/handoff CHECKS=$(R14)/checks BENCH=$(R14)/bench PICTURES=$(R14)/pictures \
	TOP_SIGNOFF_SUFFIX=release14

.PHONY: release14 release14-src release14-checks release14-pictures
release14: tapeout release14-src
	$(MAKE) $(R14_RUN_VARIABLES) top
	$(MAKE) $(R14_SPARES_VARIABLES) top
	$(MAKE) $(R14_TAPEOUT_VARIABLES) top
	$(MAKE) $(R14_VARIABLES) top handoff

release14-src: $(R14)/src/design.json

$(R14)/src/design.json: $(call src,$(ECO_PATCHES) $(R14_PATCHES) $(shell find $(ECO_SOURCES) -type f ! -name '*.pyc'))
	rm -rf $(R14)/src && mkdir -p $(R14)/src
	cp -r $(ECO_SOURCES) $(R14)/src/
	find $(R14)/src -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(ECO_PATCHES) $(R14_PATCHES); do \
	  echo "release 1.4: applying $$patch"; patch -d $(R14)/src -p1 -s --no-backup-if-mismatch < $$patch || exit 1; \
	done
	$(call point_design_files,$(R14)/src)

# Checks of release 1.4's layouts, with the power of their sign-off runs. The top's abstract is
# compared with release 1.3's, and the coupling check must fail on release 1.2's top.
R14_POWER = FLAT_IR_TOP_POWER=$(BUILD)/signoff/$(TOP)_release14/power/instances.tsv \
	FLAT_IR_PARTITION_POWER=$(BUILD)/signoff/$(PARTITION)_tapeout/power/instances.tsv

release14-checks:
	@status=0; \
	$(MAKE) start-checksums || status=1; \
	$(MAKE) -k $(R14_VARIABLES) P_START=$(TAPEOUT)/$(PARTITION) T_START=$(TAPEOUT)/$(TOP) lef-compare || status=1; \
	$(MAKE) -k $(R14_VARIABLES) spef-compare spef-compare-fails || status=1; \
	$(MAKE) -k $(R14_VARIABLES) coupling-check || status=1; \
	$(MAKE) -k $(R14_VARIABLES) T_START=$(ECO)/$(TOP) coupling-check-fails || status=1; \
	$(MAKE) -k $(R14_VARIABLES) partition-density partition-density-fails || status=1; \
	$(MAKE) -k $(R14_VARIABLES) notch-density notch-density-fails || status=1; \
	$(MAKE) $(R14_VARIABLES) T_START=$(T) lef-compare-fails || status=1; \
	$(MAKE) $(R14_VARIABLES) BOUNDARY_BEFORE=$(ECO)/$(PARTITION)/views boundary-arcs || status=1; \
	$(MAKE) -k $(R14_VARIABLES) $(R14_POWER) checks CHECK_STAGE=6_final || status=1; \
	$(MAKE) $(R14_VARIABLES) fill-timing || status=1; \
	$(MAKE) $(R14_VARIABLES) xprop-fails crossing-probes crossing-probes-fails || status=1; \
	exit $$status

# The README's pictures and IR maps of release 1.4's layouts
release14-pictures:
	$(MAKE) $(R14_VARIABLES) $(R14_POWER) readme-picture ir-maps topmetal2-picture

$(T)/floorplan.png: $(T)/1_floorplan.odb $(call src,flow/image.tcl)
	$(call picture,$(T)/1_floorplan.def,$(call sram_lef,$(FIFO)) $(abspath $(PARTITION_LEF)),$@)

$(T)/place.png: $(T)/3_place.odb $(call src,flow/image.tcl)
	$(call picture,$(T)/3_place.def,$(call sram_lef,$(FIFO)) $(abspath $(PARTITION_LEF)),$@)

# Checks
check-floorplan: check-floorplan-partition check-floorplan-top

check-floorplan-partition: $(P)/3_place.odb
	$(call layout,scripts/check_floorplan.tcl,$(PARTITION),$(P),$(P)/synth/synth.v,$(PARTITION_SDC),$(P)/check_floorplan.log) ; \
	status=$$?; grep -E "^check|^  " $(P)/check_floorplan.log; exit $$status

check-floorplan-top: $(T)/3_place.odb
	$(call layout,scripts/check_floorplan.tcl,$(TOP),$(T),$(T)/synth/synth.v,$(TOP_SDC),$(T)/check_floorplan.log) ; \
	status=$$?; grep -E "^check|^  " $(T)/check_floorplan.log; exit $$status

early: early-partition early-top

early-partition: $(P)/3_place.odb
	signoff run signoff/$(PARTITION).toml --early $(P)/3_place.def

early-top: $(T)/3_place.odb
	signoff run signoff/$(TOP).toml --early $(T)/3_place.def

# Testbench, one simulator run for each entry of the bench's plusargs
BENCH := $(BUILD)/bench
KIT_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
BENCH_MODELS := $(KIT_VIEWS)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_VIEWS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(foreach m,$(BANK) $(FIFO),$(KIT_VIEWS)/sg13g2_sram/verilog/$(m).v) \
	$(KIT_VIEWS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT_VIEWS)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

bench:
	mkdir -p $(BENCH)
	python3 -c 'import json; d = json.load(open("$(S)design.json")); print("\n".join(d["files"] + d["bench"]["files"]))' > $(BENCH)/files.f
	for model in $(BENCH_MODELS); do echo "-v $$model"; done >> $(BENCH)/files.f
	python3 -c 'import json; b = json.load(open("$(S)design.json"))["bench"]; [print(name, args) for name, args in b["plusargs"].items()]' > $(BENCH)/runs.txt
	@status=0; while read -r name args; do \
	  echo "bench: $$name"; \
	  $(call simulate,$(BENCH)/files.f,$$(python3 -c 'import json; print(json.load(open("$(S)design.json"))["bench"]["top"])'),$$args +period_ns=8.51) \
	    > $(BENCH)/$$name.log 2>&1 || status=1; \
	  tail -1 $(BENCH)/$$name.log; \
	done < $(BENCH)/runs.txt; exit $$status

# Reference model self-test
model:
	cd $(or $(SRC),.) && python3 -m model.selftest

# Project checks
CHECKS := $(BUILD)/checks
CHECK_STAGE ?= 3_place
PYTHON_EXE ?= python3
PLATFORM_VIEWS := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_LAYER_MAP := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
FLAT_TOP_DIR ?= $(T)
FLAT_PARTITION_DIR ?= $(P)
FLAT_INSTANCES := u_channel0 u_channel1 u_channel2 u_channel3

.PHONY: checks scan-check scan-check-partition scan-check-top xprop geometry-top-place geometry-top \
	flat-timing flat-timing-partition boundary-arcs boundary-arcs-fails flat-ir flat-ir-fails ir-hotspots ir-hotspots-fails \
	pin-file-fails

checks: scan-check xprop geometry-top flat-timing flat-ir ir-hotspots bist-tap bist-tap-fault

scan-check: scan-check-partition scan-check-top

scan-check-partition: $(P)/$(CHECK_STAGE).v
	tclsh scripts/scan_shift.tcl -top $(PARTITION) -netlist $(P)/$(CHECK_STAGE).v \
	  -order $(P)/scan_chains.txt -out $(CHECKS)/scan/$(PARTITION)

scan-check-top: $(T)/$(CHECK_STAGE).v $(P)/$(CHECK_STAGE).v
	tclsh scripts/scan_shift.tcl -top $(TOP) -netlist $(T)/$(CHECK_STAGE).v -netlist $(P)/$(CHECK_STAGE).v \
	  -order $(T)/scan_chains.txt -block $(PARTITION)=$(P)/scan_chains.txt -out $(CHECKS)/scan/$(TOP)

xprop:
	mkdir -p $(CHECKS)/xprop
	python3 -c 'import json; print("\n".join(json.load(open("$(S)design.json"))["files"]))' > $(CHECKS)/xprop/files.f
	echo $(S)tests/xprop/reset_xprop_tb.sv >> $(CHECKS)/xprop/files.f
	for model in $(BENCH_MODELS); do echo "-v $$model"; done >> $(CHECKS)/xprop/files.f
	@status=0; for seed in 1 2 3; do \
	  echo "xprop: seed $$seed"; \
	  $(call simulate,$(CHECKS)/xprop/files.f,reset_xprop_tb,,$$seed) > $(CHECKS)/xprop/seed$$seed.log 2>&1 || status=1; \
	  grep -E '^xprop: (PASS|FAIL)' $(CHECKS)/xprop/seed$$seed.log || { echo "xprop: no verdict in seed$$seed.log"; status=1; }; \
	done; exit $$status

# The top bench's crossings run with the crossing probes bound in (the bench notes, Crossing
# probes). The probes see a held crossing word change within the capture period before its
# edge, which the ports cannot show. Release 1.4's sources alone hold the probes.
PROBE_COUNT := 5
PROBE_ARGS := +test=disable,crossings,bist_status +period_ns=8.51
PROBE_CASES := $(sort $(wildcard tests/cases/probes_*.patch))
probe_files = python3 -c 'import json; d = json.load(open("$(S)design.json")); \
	print("\n".join(d["files"] + d["bench"]["files"] + ["$(S)tb/lanier_fec_tb_probes.sv"]))' > $(1) && \
	for model in $(BENCH_MODELS); do echo "-v $$model"; done >> $(1)

.PHONY: crossing-probes crossing-probes-fails
crossing-probes:
	@test -f $(S)tb/lanier_fec_tb_probes.sv || { echo "crossing probes: FAIL, no $(S)tb/lanier_fec_tb_probes.sv"; exit 1; }
	mkdir -p $(CHECKS)/probes
	$(call probe_files,$(CHECKS)/probes/files.f)
	$(call simulate,$(CHECKS)/probes/files.f,lanier_fec_tb,$(PROBE_ARGS)) > $(CHECKS)/probes/crossings.log 2>&1; \
	status=$$?; python3 scripts/probe_verdict.py --probes $(PROBE_COUNT) $(CHECKS)/probes/crossings.log || exit 1; \
	test $$status = 0 || { echo "crossing probes: FAIL, the simulator returned $$status"; exit 1; }

# Each bad input puts back one reset that could tear a held word; the probe that its first
# line names must report it
crossing-probes-fails:
	@test -n "$(PROBE_CASES)" || { echo "crossing probes: FAIL, no bad input in tests/cases"; exit 1; }
	@status=0; for case in $(PROBE_CASES); do \
	  name=$$(basename $$case .patch); work=$(CHECKS)/probes_fails/$$name; \
	  probe=$$(sed -n '1s/^expect: //p' $$case); file=$$(sed -n 's/^+++ //p' $$case); \
	  echo "crossing probes: $$name, $$file, expecting $$probe"; \
	  test -n "$$probe" -a -n "$$file" || { echo "crossing probes: FAIL, $$case names no probe or file"; status=1; continue; }; \
	  rm -rf $$work && mkdir -p $$work/$$(dirname $$file) && cp $(S)$$file $$work/$$file && \
	  patch -s -d $$work -p0 < $$case || { echo "crossing probes: FAIL, $$case does not apply"; status=1; continue; }; \
	  $(call probe_files,$$work/files.f.all) && sed "s#^$(S)$$file\$$#$$work/$$file#" $$work/files.f.all > $$work/files.f; \
	  grep -qx "$$work/$$file" $$work/files.f || { echo "crossing probes: FAIL, $$file is not in the bench's files"; status=1; continue; }; \
	  $(call simulate,$$work/files.f,lanier_fec_tb,$(PROBE_ARGS)) > $$work/crossings.log 2>&1; \
	  python3 scripts/probe_verdict.py --probes $(PROBE_COUNT) --fails $$probe $$work/crossings.log || status=1; \
	done; exit $$status

# The bad input of the four-state check: pslverr without its reset must fail every seed
XPROP_CASE := tests/cases/xprop_unreset_pslverr.patch
.PHONY: xprop-fails
xprop-fails:
	@work=$(CHECKS)/xprop_fails; file=$$(sed -n 's/^+++ //p' $(XPROP_CASE)); \
	rm -rf $$work && mkdir -p $$work/$$(dirname $$file) && cp $(S)$$file $$work/$$file && \
	patch -s -d $$work -p0 < $(XPROP_CASE) || { echo "xprop: FAIL, $(XPROP_CASE) does not apply"; exit 1; }; \
	{ python3 -c 'import json; print("\n".join(json.load(open("$(S)design.json"))["files"]))' | sed "s#^$(S)$$file\$$#$$work/$$file#"; \
	  echo $(S)tests/xprop/reset_xprop_tb.sv; for model in $(BENCH_MODELS); do echo "-v $$model"; done; } > $$work/files.f; \
	grep -qx "$$work/$$file" $$work/files.f || { echo "xprop: FAIL, $$file is not in the design's files"; exit 1; }; \
	status=0; for seed in 1 2 3; do \
	  $(call simulate,$$work/files.f,reset_xprop_tb,,$$seed) > $$work/seed$$seed.log 2>&1; \
	  if grep -q '^xprop: FAIL' $$work/seed$$seed.log; then echo "xprop: bad input failed as it should in seed $$seed"; \
	  else echo "xprop: FAIL, the bad input was not seen in seed $$seed"; status=1; fi; \
	done; exit $$status

GEOMETRY_LEFS := $(PLATFORM_VIEWS)/lef/sg13g2_tech.lef $(PLATFORM_VIEWS)/lef/sg13g2_stdcell.lef \
	$(call sram_lef,$(FIFO)) $(PARTITION_LEF)

geometry-top-place: $(T)/3_place.def
	mkdir -p $(CHECKS)/geometry
	set -o pipefail; $(PYTHON_EXE) scripts/check_top_geometry.py --def $(T)/3_place.def \
	  $(addprefix --lef ,$(GEOMETRY_LEFS)) --map $(KIT_LAYER_MAP) 2> $(CHECKS)/geometry/$(TOP)_place.warnings \
	  | tee $(CHECKS)/geometry/$(TOP)_place.log

geometry-top: $(T)/6_final.gds
	mkdir -p $(CHECKS)/geometry
	set -o pipefail; $(PYTHON_EXE) scripts/check_top_geometry.py --gds $(T)/6_final.gds --map $(KIT_LAYER_MAP) \
	  | tee $(CHECKS)/geometry/$(TOP).log

# Each corner reads that corner's extraction of both levels. FLAT_NOMINAL=1 reads the nominal
# extraction of the layout flow's last stage at every corner instead, as release 1.0 did.
FLAT_CORNERS ?= $(CORNERS)
flat_spef = $(if $(FLAT_NOMINAL),$(abspath $(1)/6_final.spef),$(abspath $(1)/spef/$(2))_$$corner.spef)

flat-timing: $(FLAT_TOP_DIR)/6_final.v $(FLAT_PARTITION_DIR)/6_final.v \
	$(if $(FLAT_NOMINAL),$(FLAT_TOP_DIR)/6_final.spef $(FLAT_PARTITION_DIR)/6_final.spef,$(call spefs,$(FLAT_TOP_DIR),$(TOP)) $(call spefs,$(FLAT_PARTITION_DIR),$(PARTITION)))
	@status=0; for corner in $(FLAT_CORNERS); do for mode in func shift mbist; do \
	  echo "flat: $$corner $$mode"; \
	  export FLAT_MODE=$$mode FLAT_SPEF=$(call flat_spef,$(FLAT_TOP_DIR),$(TOP)) FLAT_MACROS='$(BANK) $(FIFO)' \
	    FLAT_INSTANCES='$(FLAT_INSTANCES)' FLAT_PARTITION_NETLIST=$(abspath $(FLAT_PARTITION_DIR)/6_final.v) \
	    FLAT_PARTITION_SPEF=$(call flat_spef,$(FLAT_PARTITION_DIR),$(PARTITION)); \
	  ( $(call layout,scripts/flat_timing.tcl,$(TOP),$(CHECKS)/flat/$(TOP),$(FLAT_TOP_DIR)/6_final.v,$(TOP_SDC),$(CHECKS)/flat/$(TOP)/$${corner}_$${mode}.log,$$corner) ) || status=1; \
	  grep -E '^flat: (ok|FAIL|PASS|least slew|(setup|hold) slack across)' $(CHECKS)/flat/$(TOP)/$${corner}_$${mode}.log; \
	  grep -E '^flat: parasitics' $(CHECKS)/flat/$(TOP)/$${corner}_$${mode}.log; \
	done; done; exit $$status

# Check that a slew limit that no net meets fails the flat run
flat-timing-fails: $(FLAT_TOP_DIR)/6_final.v $(FLAT_PARTITION_DIR)/6_final.v $(call spefs,$(FLAT_TOP_DIR),$(TOP)) \
	$(call spefs,$(FLAT_PARTITION_DIR),$(PARTITION))
	@mkdir -p $(CHECKS)/flat_fails
	echo 'set_max_transition 0.01 [current_design]' > $(CHECKS)/flat_fails/tight.sdc
	@corner=fast; export FLAT_MODE=func FLAT_SPEF=$(call flat_spef,$(FLAT_TOP_DIR),$(TOP)) FLAT_MACROS='$(BANK) $(FIFO)' \
	  FLAT_INSTANCES='$(FLAT_INSTANCES)' FLAT_PARTITION_NETLIST=$(abspath $(FLAT_PARTITION_DIR)/6_final.v) \
	  FLAT_PARTITION_SPEF=$(call flat_spef,$(FLAT_PARTITION_DIR),$(PARTITION)) FLAT_EXTRA_SDC=$(abspath $(CHECKS)/flat_fails/tight.sdc); \
	if ( $(call layout,scripts/flat_timing.tcl,$(TOP),$(CHECKS)/flat_fails,$(FLAT_TOP_DIR)/6_final.v,$(TOP_SDC),$(CHECKS)/flat_fails/fast_func.log,fast) ) > /dev/null; then \
	  echo "flat: a slew limit of 0.01 ns passed"; exit 1; \
	fi; \
	grep -E '^flat: FAIL, [0-9]+ pins over their slew or load limit' $(CHECKS)/flat_fails/fast_func.log

flat-timing-partition: $(FLAT_PARTITION_DIR)/6_final.v \
	$(if $(FLAT_NOMINAL),$(FLAT_PARTITION_DIR)/6_final.spef,$(call spefs,$(FLAT_PARTITION_DIR),$(PARTITION)))
	@status=0; for corner in $(FLAT_CORNERS); do for mode in func shift mbist; do \
	  echo "flat: $$corner $$mode"; \
	  export FLAT_MODE=$$mode FLAT_SPEF=$(call flat_spef,$(FLAT_PARTITION_DIR),$(PARTITION)) FLAT_MACROS='$(BANK)'; \
	  ( $(call layout,scripts/flat_timing.tcl,$(PARTITION),$(CHECKS)/flat/$(PARTITION),$(FLAT_PARTITION_DIR)/6_final.v,$(PARTITION_SDC),$(CHECKS)/flat/$(PARTITION)/$${corner}_$${mode}.log,$$corner) ) || status=1; \
	  grep -E '^flat: (ok|FAIL|PASS|least slew)' $(CHECKS)/flat/$(PARTITION)/$${corner}_$${mode}.log; \
	done; done; exit $$status

# Boundary arcs of the partition's timing views at each corner. BOUNDARY_BEFORE names a folder
# of earlier views, such as those of another release, to set beside them.
BOUNDARY_BEFORE ?=
BOUNDARY_ARCS := $(CHECKS)/boundary_arcs

boundary-arcs: $(P)/views/$(PARTITION).lef
	mkdir -p $(BOUNDARY_ARCS)
	set -o pipefail; python3 scripts/boundary_arcs.py \
	  $(foreach corner,$(CORNERS),--view $(corner)=$(P)/views/$(PARTITION)_$(corner).lib \
	    $(if $(BOUNDARY_BEFORE),--before $(corner)=$(BOUNDARY_BEFORE)/$(PARTITION)_$(corner).lib)) \
	  --rst $(BOUNDARY_ARCS)/boundary_arcs.rst | tee $(BOUNDARY_ARCS)/boundary_arcs.log

# Check that a view with a table value that is no number, and one cut short, fail
boundary-arcs-fails: $(P)/views/$(PARTITION).lef
	mkdir -p $(BOUNDARY_ARCS)/fails
	awk '/values *\(/ && !done { sub(/[0-9]+\.[0-9]+/, "x.y"); done = 1 } { print }' \
	  $(P)/views/$(PARTITION)_slow.lib > $(BOUNDARY_ARCS)/fails/garbled.lib
	head -c 200000 $(P)/views/$(PARTITION)_slow.lib > $(BOUNDARY_ARCS)/fails/short.lib
	@for view in garbled short; do \
	  if python3 scripts/boundary_arcs.py --view slow=$(BOUNDARY_ARCS)/fails/$$view.lib > $(BOUNDARY_ARCS)/fails/$$view.log 2>&1; then \
	    echo "boundary arcs: the $$view view passed"; exit 1; \
	  fi; \
	  grep -E '^boundary arcs: FAIL,' $(BOUNDARY_ARCS)/fails/$$view.log || exit 1; \
	done

# Flat IR drop across both levels at 1.25 times each level's sign-off power.
# The power tables are those of each level's last whole sign-off run.
FLAT_IR_TOP_POWER ?= $(BUILD)/signoff/$(TOP)/power/instances.tsv
FLAT_IR_PARTITION_POWER ?= $(BUILD)/signoff/$(PARTITION)/power/instances.tsv
flat_ir_env = FLAT_IR_TOP_DB=$(abspath $(FLAT_TOP_DIR)/6_final.odb) FLAT_IR_PARTITION_DB=$(abspath $(FLAT_PARTITION_DIR)/6_final.odb) \
	FLAT_IR_TOP_POWER=$(abspath $(FLAT_IR_TOP_POWER)) FLAT_IR_PARTITION_POWER=$(abspath $(FLAT_IR_PARTITION_POWER))

flat-ir: $(FLAT_TOP_DIR)/6_final.odb $(FLAT_PARTITION_DIR)/6_final.odb
	@export $(flat_ir_env); \
	( $(call layout,scripts/flat_ir.tcl,$(TOP),$(CHECKS)/flat_ir,$(FLAT_TOP_DIR)/6_final.v,$(TOP_SDC),$(CHECKS)/flat_ir/flat_ir.log,typical) ); \
	status=$$?; grep -E '^flat ir: (ok|FAIL|PASS)' $(CHECKS)/flat_ir/flat_ir.log; exit $$status

# Check that a partition share under the measured one fails
flat-ir-fails: $(FLAT_TOP_DIR)/6_final.odb $(FLAT_PARTITION_DIR)/6_final.odb
	@export $(flat_ir_env) FLAT_IR_PARTITION_SHARE=0.05; \
	if ( $(call layout,scripts/flat_ir.tcl,$(TOP),$(CHECKS)/flat_ir_fails,$(FLAT_TOP_DIR)/6_final.v,$(TOP_SDC),$(CHECKS)/flat_ir_fails/flat_ir.log,typical) ) > /dev/null; then \
	  echo "flat ir: a partition share of 0.05% passed"; exit 1; \
	fi; \
	grep -E '^flat ir: FAIL, (VDD|VSS) inside the worst partition' $(CHECKS)/flat_ir_fails/flat_ir.log

# Memory BIST through the TAP on the final netlists of both levels
BIST_TAP := $(CHECKS)/bist_tap
BIST_TAP_NETLISTS := $(P)/6_final.v $(T)/6_final.v
# Fault runs as SRAM:BIT[:functional], where SRAM is the SRAM's bit of BIST_FAIL: channel 2 bank 1 bit 17,
# FIFO slice 2 bit 5, and channel 2 bank 1 bit 17 during the functional-port pass only
BIST_TAP_FAULTS ?= 9:17 18:5 9:17:functional
# Extra plusargs, such as +expect_memory=N to name another SRAM as the one that must fail
BIST_TAP_ARGS ?=

.PHONY: bist-tap bist-tap-fault

# Threads pinned for comparable run times
bist-tap bist-tap-fault: THREADS := 4

# A header ahead of every file selects the SRAM models' functional view, which has no timing checks
# to fire on the same-tick edges of a netlist without delays, and holds the fault's macros.
# $(call bist_tap_files,NAME,DEFINES)
bist_tap_files = mkdir -p $(BIST_TAP) && \
	for define in FUNCTIONAL $(2); do echo '`define' $${define/=/ }; done > $(BIST_TAP)/$(1).svh && \
	{ echo $(BIST_TAP)/$(1).svh; for model in $(BENCH_MODELS); do echo "-v $$model"; done; \
	  for netlist in $(BIST_TAP_NETLISTS); do echo $$netlist; done; echo $(S)tests/bist_tap/bist_tap_tb.sv; } > $(BIST_TAP)/$(1).f

# $(call bist_tap_run,NAME,DEFINES)
bist_tap_run = for netlist in $(BIST_TAP_NETLISTS); do \
	  test -s $$netlist || { echo "bist-tap: $$netlist is missing"; exit 1; }; \
	done; \
	$(call bist_tap_files,$(1),$(2)); \
	echo "bist-tap: $(1)"; start=$$(date +%s); \
	$(call simulate,$(BIST_TAP)/$(1).f,bist_tap_tb,$(BIST_TAP_ARGS)) > $(BIST_TAP)/$(1).log 2>&1; \
	status=$$?; \
	grep -E 'bist_tap: (run [0-9]|fault|expected|IDCODE|BIST_FAIL|traffic: .* left|PASS|FAIL|ERROR)' $(BIST_TAP)/$(1).log \
	  | grep -v ' ok$$'; \
	echo "bist-tap: $(1) took $$(( $$(date +%s) - start )) s, exit status $$status"; \
	grep -q 'bist_tap: PASS$$' $(BIST_TAP)/$(1).log || { echo "bist-tap: no PASS line in $(BIST_TAP)/$(1).log"; exit 1; }; \
	test $$status -eq 0

bist-tap:
	@$(call bist_tap_run,clean,)

bist-tap-fault:
	@failed=0; for fault in $(BIST_TAP_FAULTS); do \
	  IFS=: read -r memory bit pass <<< "$$fault"; \
	  case "$$pass" in ""|functional) ;; *) echo "bist-tap: no such fault: $$fault"; failed=1; continue ;; esac; \
	  name=stuck_$${memory}_$${bit}$${pass:+_$$pass}; \
	  defines="STUCK_MEMORY=$$memory STUCK_BIT=$$bit$${pass:+ STUCK_FUNCTIONAL_PASS}"; \
	  ( $(call bist_tap_run,$$name,$$defines) ) || failed=1; \
	done; exit $$failed

# Hot spots of each rail on the flat IR map: tiles of the top that stand a margin over the
# median of the top's tiles around them. It fails while any is left.
IR_HOTSPOTS = python3 scripts/ir_hotspots.py --def $(FLAT_TOP_DIR)/6_final.def

ir-hotspots: flat-ir
	$(IR_HOTSPOTS) --dir $(CHECKS)/flat_ir

# Check that a map with an unparsed tile, and a missing map, fail
HOTSPOT_FAILS := $(CHECKS)/ir_hotspots_fails

ir-hotspots-fails:
	rm -rf $(HOTSPOT_FAILS) && mkdir -p $(HOTSPOT_FAILS)
	cp $(CHECKS)/flat_ir/outline.csv $(HOTSPOT_FAILS)/
	sed '100s/^\([^,]*,[^,]*,[^,]*,\)[^,]*/\1n\/a/' $(CHECKS)/flat_ir/VDD.tiles.csv > $(HOTSPOT_FAILS)/VDD.tiles.csv
	@for rail in VDD VSS; do \
	  if $(IR_HOTSPOTS) --dir $(HOTSPOT_FAILS) --rails $$rail > $(HOTSPOT_FAILS)/$$rail.log; then \
	    echo "ir hotspots: the bad $$rail map passed"; exit 1; \
	  fi; \
	  grep -E '^ir hotspots: FAIL, (unparsed line|cannot read)' $(HOTSPOT_FAILS)/$$rail.log || exit 1; \
	done

# Check that a pin file without the line of one port stops the top floorplan
PIN_FILE_FAILS := $(CHECKS)/pin_file_fails
PIN_FILE_DROPPED := tdo

pin-file-fails: $(T)/synth/synth.v $(PARTITION_LEF)
	rm -rf $(PIN_FILE_FAILS) && mkdir -p $(PIN_FILE_FAILS)
	grep -v '^$(PIN_FILE_DROPPED) ' flow/$(TOP)/pins.txt > $(PIN_FILE_FAILS)/pins.txt
	test $$(wc -l < $(PIN_FILE_FAILS)/pins.txt) -eq $$(( $$(wc -l < flow/$(TOP)/pins.txt) - 1 ))
	@export FLOW_PIN_FILE=$(abspath $(PIN_FILE_FAILS)/pins.txt); \
	if ( $(call layout,flow/top_floorplan.tcl,$(TOP),$(PIN_FILE_FAILS),$<,$(TOP_SDC),$(PIN_FILE_FAILS)/floorplan.log) ) > /dev/null; then \
	  echo "pin file: the floorplan passed without a line for $(PIN_FILE_DROPPED)"; exit 1; \
	fi; \
	grep -E 'has no line for port $(PIN_FILE_DROPPED)$$' $(PIN_FILE_FAILS)/floorplan.log

# Continuous integration, about 15 minutes on 15 cores
# The bench, model and four-state runs are those of the release, on release 1.4's sources for
# the top and release 1.2's for the partition; the flow through placement runs on the frozen
# sources, which rebuild the first start.
ci: tools-check eco-src release14-src
	$(MAKE) SRC=$(R14)/src CHECKS=$(R14)/checks model
	signoff run signoff/$(TOP)_release14.toml --only lock,design,bench,coverage,mutants -j 8 --out $(BUILD)/signoff/ci-$(TOP)
	signoff run signoff/$(PARTITION)_tapeout.toml --only lock,design,bench -j 4 --out $(BUILD)/signoff/ci-$(PARTITION)
	$(MAKE) place-partition equivalence-partition check-floorplan-partition early-partition
	$(MAKE) place-top check-floorplan-top early-top geometry-top-place
	$(MAKE) SRC=$(R14)/src CHECKS=$(R14)/checks xprop xprop-fails crossing-probes crossing-probes-fails

# Sign-off of every level from a clean build, then the project's own checks
# SIGNOFF_FLAGS=--release applies the release bars.
SIGNOFF_CORES ?= 6
SIGNOFF_FLAGS ?=

# The release is 1.4: release 1.3's partition (signoff/$(PARTITION)_tapeout.toml) and release
# 1.4's top (signoff/$(TOP)_release14.toml). The configurations of the earlier releases
# (signoff/$(TOP)_tapeout.toml for 1.3, signoff/*_eco.toml for 1.2, signoff/$(PARTITION).toml and
# signoff/$(TOP).toml for 1.1) judge the layouts that they built. The partition runs first,
# since the top reads its report.
signoff: all
	@status=0; \
	signoff run signoff/$(PARTITION)_tapeout.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/$(TOP)_release14.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) release14-checks || status=1; \
	exit $$status

# The top's DRC with the kit's extra rules too, on the layout as built. The release bars leave
# them out at this size, so this is a run of its own, from a copy of the top's configuration
# with extra_rules set. On the filled top each part runs flat on one core for hours and holds
# up to 37 GB, so run it alone on the machine.
DRC_EXTRA := $(BUILD)/signoff/drc-extra

drc-extra: release14
	mkdir -p $(DRC_EXTRA)-config
	sed 's/^extra_rules = false$$/extra_rules = true/' signoff/$(TOP)_release14.toml > $(DRC_EXTRA)-config/$(TOP).toml
	grep -qx 'extra_rules = true' $(DRC_EXTRA)-config/$(TOP).toml
	signoff run $(DRC_EXTRA)-config/$(TOP).toml --only drc -j $(SIGNOFF_CORES) --out $(DRC_EXTRA)

clean:
	rm -rf $(P) $(T) $(BENCH) $(ECO) $(TAPEOUT) $(R14)
