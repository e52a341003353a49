# FOUR-LANE DERIVATIVE
# LANES=4 builds level angle_engine_4lane: the same RTL with four lanes, which
# reach the top through its design file's define. It has one grade, 140 MHz,
# at which it is laid out, in folders of its own (build/flow_4lane,
# build/views_4lane), and takes the settings that differ from the base
# block's from flow/settings/4lane.tcl. LANES=4 REVISION=b builds level
# angle_engine_4lane_revb, its outline without the east strip, derived from
# its revision A's placement as the base block's revision B is
# (build/flow_4lane_revb, build/views_4lane_revb).
LANES ?= 3
ifeq ($(filter 3 4,$(LANES)),)
$(error LANES is $(LANES), not 3 or 4)
endif
export FLOW_LANES := $(LANES)
LANES_SUFFIX := $(if $(filter 4,$(LANES)),_4lane)

# FINE-ANGLE DERIVATIVE
# BINS=128 builds level angle_engine_fine: the three-lane RTL with 128 angle
# bins and 512-word banks, set by its design file's define, at 140 MHz in an
# outline of its own (build/flow_fine, build/views_fine), with the settings
# that differ from flow/settings/fine.tcl. It has no revision B.
BINS ?= 64
ifeq ($(filter 64 128,$(BINS)),)
$(error BINS is $(BINS), not 64 or 128)
endif
export FLOW_BINS := $(BINS)
BINS_SUFFIX := $(if $(filter 128,$(BINS)),_fine)
ifneq ($(BINS_SUFFIX),)
ifneq ($(LANES_SUFFIX)$(filter b,$(REVISION)),)
$(error the fine-angle derivative has three lanes and one revision)
endif
endif
SRAM_MACRO := RM_IHPSG13_2P_$(if $(BINS_SUFFIX),512,256)x32_c2_bm_bist
export FLOW_SRAM := $(SRAM_MACRO)

# A derivative has one grade, 140 MHz, and folders and settings of its own.
DERIVATIVE := $(LANES_SUFFIX)$(BINS_SUFFIX)
ifneq ($(DERIVATIVE),)
ifneq ($(filter 160,$(GRADE)),)
$(error the derivatives have one grade, 140 MHz)
endif
GRADE := 140
endif
DESIGN_JSON ?= $(if $(DERIVATIVE),designs/angle_engine$(DERIVATIVE).json,design.json)
DEFINES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)")).get("defines") or []))' 2>/dev/null)
TOP := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["top"])' 2>/dev/null)
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)
FUNC_SDC := constraints/func.sdc
GRADE_TABLE := constraints/grades.tcl

# REVISIONS
# Revision b lays out revision a's netlist again in an outline without the
# east strip, in build folders of its own.
REVISION ?= a
ifeq ($(filter a b,$(REVISION)),)
$(error REVISION is $(REVISION), not a or b)
endif
export FLOW_REVISION := $(REVISION)
REVISION_SUFFIX := $(if $(filter b,$(REVISION)),_revb)
FLOW := build/flow$(DERIVATIVE)$(REVISION_SUFFIX)
SYNTH = $(if $(REVISION_SUFFIX),build/flow$(LANES_SUFFIX),$(FLOW))/synth

# SPEED GRADES
# The layout is built once, at 160 MHz. GRADE=140 times the same layout at
# 140 MHz for its hand-off views and sign-off, with the grade file read ahead
# of each mode's constraints, into folders of its own.
GRADE ?= 160
ifeq ($(filter 140 160,$(GRADE)),)
$(error GRADE is $(GRADE), not 140 or 160)
endif
# The derivative's one grade needs no suffix, and its layout reads the grade
# file too.
GRADE_SUFFIX := $(if $(DERIVATIVE),,$(if $(filter 140,$(GRADE)),_140))
GRADE_SDC := $(if $(DERIVATIVE)$(GRADE_SUFFIX),constraints/grade_$(GRADE).sdc)
# Synthesis and the layout stages read the grade file only at four lanes. The
# base block's layout is one for both grades, so its stage stamps leave the
# grade file out: with it, a GRADE=140 target rewrote them and rebuilt the
# 160 MHz layout from synthesis, byte for byte the same.
LAYOUT_GRADE_SDC := $(if $(DERIVATIVE),$(GRADE_SDC))
GRADE_DESIGN := $(if $(GRADE_SUFFIX),designs/$(TOP)_$(GRADE).json)
SIGNOFF_CONFIG ?= signoff/angle_engine$(DERIVATIVE)$(REVISION_SUFFIX)$(if $(GRADE_SUFFIX)$(DERIVATIVE),,_160).toml
LAYOUT_SDC := $(if $(DERIVATIVE),"$(GRADE_SDC) $(FUNC_SDC)",$(FUNC_SDC))
LANES_SETTINGS := $(if $(LANES_SUFFIX),flow/settings/4lane.tcl $(if $(REVISION_SUFFIX),flow/settings/4lane_revb.tcl))$(if $(BINS_SUFFIX),flow/settings/fine.tcl)

include tools/flow.mk

.PHONY: synth floorplan place cts groute route gds signoff ci ci-base ci-4lane ci-flow equiv early reports check-floorplan-fault FORCE
.DELETE_ON_ERROR:
FORCE:

ifeq ($(TOP),)
$(error $(DESIGN_JSON) names no top and no files)
endif

# SYNTHESIS
# Revision b takes revision a's netlist and never synthesizes on its own.
ifeq ($(REVISION_SUFFIX),)
# The synthesis tool reads one SDC, so the derivative's grade file and the
# functional constraints are joined into one.
SYNTH_SDC := $(if $(DERIVATIVE),$(SYNTH)/constraints.sdc,$(FUNC_SDC))
SYNTH_WORDS := $(addprefix +define+,$(DEFINES)) $(RTL_FILES)

$(SYNTH)/inputs.sha: FORCE
	@scripts/stamp.sh $@ tools/synth.tcl $(LAYOUT_GRADE_SDC) $(FUNC_SDC) $(GRADE_TABLE) $(SYNTH_WORDS) $(TOP)

$(SYNTH)/$(TOP).v: $(SYNTH)/inputs.sha
	@mkdir -p $(SYNTH)
	$(if $(DERIVATIVE),cat $(GRADE_SDC) $(FUNC_SDC) > $(SYNTH_SDC))
	$(call synthesize,$(SYNTH),$(TOP),$(SYNTH_SDC),$(SYNTH_WORDS))
else
$(SYNTH)/$(TOP).v: FORCE
	$(MAKE) REVISION=a synth
endif

# UNIT SIZES
# Every unit of a lane and of the block synthesized alone with the block's
# settings, and the whole block at one and two lanes more, for the record of
# where the cells go. The parameterized units take the block's lane count, and
# the peak finder the scan address that the lane gives it.
UNITS := build/units
UNIT_SDC := constraints/units.sdc
UNIT_RECORD := runs/unit-sizes.rst
BLOCK_LANES := $(shell sed -n 's/^`define ANGLE_ENGINE_LANES \([0-9]*\)$$/\1/p' rtl/angle_engine.sv)
MORE_LANES := $(shell echo $$(($(BLOCK_LANES) + 1)) $$(($(BLOCK_LANES) + 2)))

# $(call unit,NAME,TOP,SDC,PARAMETERS)
define unit
$(UNITS)/$(1)/inputs.sha: FORCE
	@scripts/stamp.sh $$@ tools/synth.tcl $(3) $(if $(filter $(FUNC_SDC),$(3)),$(GRADE_TABLE)) $(RTL_FILES) $(2) $(4)

$(UNITS)/$(1)/$(2).v: $(UNITS)/$(1)/inputs.sha
	@mkdir -p $(UNITS)/$(1)
	$$(call synthesize_unit,$(UNITS)/$(1),$(2),$(3),$(RTL_FILES),$(4))

UNIT_NETLISTS += $(UNITS)/$(1)/$(2).v
endef

$(foreach name,track_sets angle_pipeline time_gate histogram_update bank_update result_queue lane axi_slave reset_control,\
  $(eval $(call unit,$(name),$(name),$(UNIT_SDC),)))
$(eval $(call unit,peak_finder,peak_finder,$(UNIT_SDC),READY_ADDRESS=238))
$(foreach name,hit_input track_input result_output register_file,\
  $(eval $(call unit,$(name),$(name),$(UNIT_SDC),LANES=$(BLOCK_LANES)))\
  $(eval $(call unit,$(name)_lanes$(word 1,$(MORE_LANES)),$(name),$(UNIT_SDC),LANES=$(word 1,$(MORE_LANES)))))
$(foreach lanes,$(MORE_LANES),\
  $(eval $(call unit,$(TOP)_lanes$(lanes),$(TOP),$(FUNC_SDC),LANES=$(lanes))))

.PHONY: unit-sizes
unit-sizes: $(UNIT_NETLISTS) build/flow/synth/$(TOP).v scripts/unit_sizes.py
	python3 scripts/unit_sizes.py --units $(UNITS) --block build/flow/synth --lanes $(BLOCK_LANES) -o $(UNIT_RECORD)

COMMON := flow/open.tcl flow/settings/common.tcl flow/settings/lanes.tcl $(LANES_SETTINGS) $(LAYOUT_GRADE_SDC) $(FUNC_SDC) constraints/shift.sdc $(GRADE_TABLE) $(FLOW_TOOL_SETUP)

# LAYOUT STAGES
# Each stage starts from the database of the one before and reruns when the
# content of its script, settings, constraints or input changes.

# $(call stage,NAME,INPUT,MORE INPUTS)
define stage
$(FLOW)/$(1)/inputs.sha: FORCE $(2)
	@scripts/stamp.sh $$@ flow/$(1).tcl $(COMMON) $(3) $(2)

$(FLOW)/$(1)/$(TOP).odb: $(FLOW)/$(1)/inputs.sha
	@mkdir -p $(FLOW)/$(1)
	$$(call layout,$(1),$(2),$(LAYOUT_SDC),$(FLOW)/$(1))
endef

# Spare groups are placed after the stitch and before the tree, so that they
# stay off the chains and the tree.
SPARE_INPUTS := flow/settings/spares.tcl flow/spare_place.tcl

ifeq ($(REVISION_SUFFIX),)
$(eval $(call stage,floorplan,$(SYNTH)/$(TOP).v,flow/settings/floorplan.tcl flow/settings/scan.tcl))
$(eval $(call stage,pins,$(FLOW)/floorplan/$(TOP).odb,flow/settings/pins.tcl flow/pin_order.txt))
$(eval $(call stage,scan_swap,$(FLOW)/pins/$(TOP).odb,flow/settings/scan.tcl))
$(eval $(call stage,pdn,$(FLOW)/scan_swap/$(TOP).odb,flow/pdn_grid.tcl flow/settings/pdn.tcl))
$(eval $(call stage,place,$(FLOW)/pdn/$(TOP).odb,flow/settings/place.tcl))
$(eval $(call stage,scan_stitch,$(FLOW)/place/$(TOP).odb,flow/settings/scan.tcl))
export FLOW_PLAN := $(FLOW)/floorplan/plan.tcl
$(eval $(call stage,spares,$(FLOW)/scan_stitch/$(TOP).odb,$(SPARE_INPUTS) $(FLOW_PLAN)))
$(eval $(call stage,detail,$(FLOW)/spares/$(TOP).odb,flow/settings/detail.tcl))
PLAN := $(FLOW)/floorplan/plan.tcl
CHAINS := $(FLOW)/scan_stitch/chains.txt
SPARES := $(FLOW)/spares/spares.txt
else
# Revision b starts from revision a's placed and stitched database, so it
# keeps revision a's netlist and chains and most of its placement.
REVISION_A := build/flow$(LANES_SUFFIX)
export FLOW_PLAN := $(REVISION_A)/floorplan/plan.tcl
export FLOW_SPARES := $(REVISION_A)/spares/spares.txt
$(REVISION_A)/detail/$(TOP).odb $(REVISION_A)/spares/spares.txt $(FLOW_PLAN) &: FORCE
	$(MAKE) REVISION=a place

$(eval $(call stage,derive,$(REVISION_A)/detail/$(TOP).odb,$(FLOW_PLAN) flow/settings/derive.tcl flow/settings/floorplan.tcl flow/pdn_grid.tcl flow/settings/pdn.tcl $(SPARE_INPUTS) $(REVISION_A)/spares/spares.txt))
$(eval $(call stage,detail,$(FLOW)/derive/$(TOP).odb,flow/settings/detail.tcl))
PLAN := $(FLOW)/derive/plan.tcl
CHAINS := $(REVISION_A)/scan_stitch/chains.txt
SPARES := $(FLOW)/derive/spares.txt
endif
$(eval $(call stage,cts,$(FLOW)/detail/$(TOP).odb,flow/settings/cts.tcl))
$(eval $(call stage,groute,$(FLOW)/cts/$(TOP).odb,flow/settings/route.tcl))
$(eval $(call stage,route,$(FLOW)/groute/$(TOP).odb,flow/settings/route.tcl))
$(eval $(call stage,eco,$(FLOW)/route/$(TOP).odb,flow/settings/eco.tcl))
$(eval $(call stage,final,$(FLOW)/eco/$(TOP).odb,))
CHECKED := $(FLOW)/$(if $(REVISION_SUFFIX),derive,spares)/$(TOP).odb
PLACED := $(FLOW)/detail/$(TOP).odb

synth: $(SYNTH)/$(TOP).v
floorplan: $(FLOW)/$(if $(REVISION_SUFFIX),derive,pdn)/$(TOP).odb
place: $(FLOW)/detail/$(TOP).odb
cts: $(FLOW)/cts/$(TOP).odb $(FLOW)/cts/clocks.txt
groute: $(FLOW)/groute/$(TOP).odb
route: $(FLOW)/route/$(TOP).odb
gds: $(FLOW)/final/$(TOP).gds $(FLOW)/final/layout.png $(FLOW)/final/clocks.txt $(SYNTH)/$(TOP).v

# Skew and insertion delay of every register and SRAM clock pin, at both corners.
$(FLOW)/cts/clocks.txt: $(FLOW)/cts/$(TOP).odb flow/report_clocks.tcl flow/sram_clock_nets.tcl
	$(call layout_check,flow/report_clocks.tcl,$<,$(LAYOUT_SDC),$(FLOW)/cts,$(FLOW)/cts/clocks.log)

# FAR CLOCK PINS
# The ECO stage's far-register criterion on the final layout. Release 2.0's
# final layout of revision A, built by make release RELEASE=2.0, holds one such
# register and must fail on it.
.PHONY: clock-wires clock-wires-fault
clock-wires: $(FLOW)/final/$(TOP).odb flow/check_clock_wires.tcl
	FLOW_SPEF=$(FLOW)/final/spef/$(TOP).CORNER.spef $(call layout_check,flow/check_clock_wires.tcl,$<,$(LAYOUT_SDC),$(FLOW)/final,$(FLOW)/final/clock_wires.txt)
	@tail -n 1 $(FLOW)/final/clock_wires.txt

CLOCK_WIRES_FAULT := build/release-2.0/tree/build/flow/final
clock-wires-fault: flow/check_clock_wires.tcl
	@test -f $(CLOCK_WIRES_FAULT)/$(TOP).odb || { echo "clock-wires-fault: no $(CLOCK_WIRES_FAULT)/$(TOP).odb, run make release RELEASE=2.0 first"; exit 1; }
	@mkdir -p build/clock_wires_fault
	@if FLOW_SPEF=$(CLOCK_WIRES_FAULT)/spef/$(TOP).CORNER.spef $(call layout_try,flow/check_clock_wires.tcl,$(CLOCK_WIRES_FAULT)/$(TOP).odb,build/clock_wires_fault/report.txt); then \
	  echo "clock-wires-fault: release 2.0's layout passed"; exit 1; fi
	@grep "^clock-wires: FAR g_lane\[1\].u_lane.u_angle_pipeline.a1_time\[5\]" build/clock_wires_fault/report.txt
	@echo "clock-wires-fault: release 2.0's far register found"

# SRAM CLOCKS
# The slew at every SRAM clock pin, the wire of each buffer of their
# distribution and the spread of each macro's two pins, against the tree
# stage's limits. FINAL_LAYOUT names another final folder, such as a release's.
# Release 3.0's final layouts break the slew and wire limits and must fail,
# revision A on lane 0 bank 0 (296 ps) and revision B on lane 2 bank 0
# (408 ps). make release RELEASE=3.0 builds them where they are missing.
FINAL_LAYOUT ?= $(FLOW)/final
SRAM_CLOCK_INPUTS := flow/sram_clock_nets.tcl flow/settings/cts.tcl

.PHONY: sram-clocks sram-clocks-fault sram-timing clock-skew clock-skew-fault
sram-clocks: $(FINAL_LAYOUT)/$(TOP).odb flow/check_sram_clocks.tcl $(SRAM_CLOCK_INPUTS)
	FLOW_SPEF=$(FINAL_LAYOUT)/spef/$(TOP).CORNER.spef $(call layout_check,flow/check_sram_clocks.tcl,$<,$(LAYOUT_SDC),$(FINAL_LAYOUT),$(FINAL_LAYOUT)/sram_clocks.txt)
	@tail -n 1 $(FINAL_LAYOUT)/sram_clocks.txt

SRAM_CLOCKS_FAULT := build/release-3.0/tree/build/flow$(REVISION_SUFFIX)/final
SRAM_CLOCKS_FAULT_MACRO := g_lane[$(if $(REVISION_SUFFIX),2,0)].u_lane.u_bank0.u_macro
SRAM_CLOCKS_FAULT_PINS = $(subst [,\[,$(subst ],\],$(SRAM_CLOCKS_FAULT_MACRO)))
SRAM_CLOCKS_FAULT_REPORT := build/sram_clocks_fault$(REVISION_SUFFIX)/report.txt
sram-clocks-fault: flow/check_sram_clocks.tcl $(SRAM_CLOCK_INPUTS)
	@test -f $(SRAM_CLOCKS_FAULT)/$(TOP).odb || $(MAKE) release RELEASE=3.0
	@mkdir -p $(dir $(SRAM_CLOCKS_FAULT_REPORT))
	@if FLOW_SPEF=$(SRAM_CLOCKS_FAULT)/spef/$(TOP).CORNER.spef $(call layout_try,flow/check_sram_clocks.tcl,$(SRAM_CLOCKS_FAULT)/$(TOP).odb,$(SRAM_CLOCKS_FAULT_REPORT)); then \
	  echo "sram-clocks-fault: release 3.0's layout passed"; exit 1; fi
	@grep "^sram-clocks: [A-Z]* " $(SRAM_CLOCKS_FAULT_REPORT)
	@tail -n 1 $(SRAM_CLOCKS_FAULT_REPORT) | grep -q "^sram-clocks: FAIL [0-9]* faults* against" || { echo "sram-clocks-fault: the check stopped before its verdict"; exit 1; }
	@grep -q "^sram-clocks: SLEW $(SRAM_CLOCKS_FAULT_PINS)/A_CLK " $(SRAM_CLOCKS_FAULT_REPORT) && grep -q "^sram-clocks: SLEW $(SRAM_CLOCKS_FAULT_PINS)/B_CLK " $(SRAM_CLOCKS_FAULT_REPORT) \
	  || { echo "sram-clocks-fault: the check did not name the clock pins of $(SRAM_CLOCKS_FAULT_MACRO)"; exit 1; }
	@echo "sram-clocks-fault: release 3.0's slow SRAM clock edges found"

# SRAM CHAIN REFUSAL
# A fault case reaches the tree stage only through the target below, which
# names it on the stage's own command line. A value left in the environment
# is not passed on, since the stage's input stamp does not hold it.
unexport FLOW_FAULT_CASE

# The tree stage on the current revision's placed database, in a folder of
# its own, with the wire limit lowered below the repeater spacing by a fault
# case. It must stop on the limit and name the chain of SRAM_CHAIN_FAULT_MACRO,
# whose repeaters stand over 100 um apart: lane 0 bank 0 in both revisions,
# lane 2 bank 0 at four lanes.
SRAM_CHAIN_FAULT := build/sram_chain_fault$(DERIVATIVE)$(REVISION_SUFFIX)
SRAM_CHAIN_FAULT_CASE := tests/cases/sram_wire_limit_lowered.tcl
SRAM_CHAIN_FAULT_MACRO ?= g_lane[$(if $(LANES_SUFFIX),2,0)].u_lane.u_bank0.u_macro
SRAM_CHAIN_FAULT_NAME = $(subst [,\[,$(subst ],\],$(SRAM_CHAIN_FAULT_MACRO)))

.PHONY: sram-chain-fault
sram-chain-fault: $(PLACED) flow/cts.tcl flow/settings/cts.tcl $(SRAM_CHAIN_FAULT_CASE)
	@rm -rf $(SRAM_CHAIN_FAULT); mkdir -p $(SRAM_CHAIN_FAULT)
	@if ( FLOW_FAULT_CASE=$(SRAM_CHAIN_FAULT_CASE) $(call layout,cts,$(PLACED),$(LAYOUT_SDC),$(SRAM_CHAIN_FAULT)) ) > /dev/null; then \
	  echo "sram-chain-fault: the tree stage built every chain under the lowered limit"; exit 1; fi
	@grep -q "^cts: settings changed by the fault case $(SRAM_CHAIN_FAULT_CASE)" $(SRAM_CHAIN_FAULT)/log.txt \
	  || { tail -n 5 $(SRAM_CHAIN_FAULT)/log.txt; echo "sram-chain-fault: the tree stage stopped before it read the fault case"; exit 1; }
	@grep "^cts: REFUSED " $(SRAM_CHAIN_FAULT)/log.txt \
	  || { tail -n 5 $(SRAM_CHAIN_FAULT)/log.txt; echo "sram-chain-fault: the tree stage stopped, but refused no chain"; exit 1; }
	@grep -q "cts: [0-9]* SRAM clock chain drivers* over the wire limit" $(SRAM_CHAIN_FAULT)/log.txt && test ! -f $(SRAM_CHAIN_FAULT)/$(TOP).odb \
	  || { echo "sram-chain-fault: the tree stage did not stop on its refusal"; exit 1; }
	@grep -q "^cts: REFUSED $(SRAM_CHAIN_FAULT_NAME): " $(SRAM_CHAIN_FAULT)/log.txt \
	  || { echo "sram-chain-fault: the tree stage did not refuse the chain of $(SRAM_CHAIN_FAULT_MACRO)"; exit 1; }
	@echo "sram-chain-fault: the tree stage refused the chain of $(SRAM_CHAIN_FAULT_MACRO)"

# Worst setup at slow and hold at fast of each SRAM's read, write side and
# read request, with the lead of its clock pins.
$(FINAL_LAYOUT)/sram_timing.txt: $(FINAL_LAYOUT)/$(TOP).odb flow/report_sram_timing.tcl $(SRAM_CLOCK_INPUTS)
	FLOW_SPEF=$(FINAL_LAYOUT)/spef/$(TOP).CORNER.spef FLOW_REPORT=$@ $(call layout_check,flow/report_sram_timing.tcl,$<,$(LAYOUT_SDC),$(FINAL_LAYOUT),$(FINAL_LAYOUT)/sram_timing.log)

sram-timing: $(FINAL_LAYOUT)/sram_timing.txt
	@cat $<

# The earliest and latest register clock pins of clk at slow and their
# branches, against the nets that the SRAM clock buffers tap. Sign-off's own
# earliest and latest sinks are named beside them when its report is there.
# Where the level's settings give clock_skew_limit, as the four-lane
# derivative's do, make clock-skew fails on a spread above it.
SIGNOFF_SINKS = build/signoff/$(SIGNOFF_NAME)/timing/func/slow_1p08V_125C/sta.tsv
$(FINAL_LAYOUT)/clock_skew.txt: $(FINAL_LAYOUT)/$(TOP).odb flow/report_clock_skew.tcl $(SRAM_CLOCK_INPUTS) FORCE
	FLOW_SPEF=$(FINAL_LAYOUT)/spef/$(TOP).CORNER.spef FLOW_REPORT=$@ FLOW_SIGNOFF_SINKS=$(SIGNOFF_SINKS) \
	  $(call layout_check,flow/report_clock_skew.tcl,$<,$(LAYOUT_SDC),$(FINAL_LAYOUT),$(FINAL_LAYOUT)/clock_skew.log)

clock-skew: $(FINAL_LAYOUT)/clock_skew.txt
	@cat $<
	@tail -n 1 $< | grep -q "^clock-skew: \(PASS\|no limit\)"

# The check with a limit of 0.10 ns, below any spread of these trees, must
# fail and name the spread against that limit.
CLOCK_SKEW_FAULT := build/clock_skew_fault$(DERIVATIVE)$(REVISION_SUFFIX)
clock-skew-fault: $(FINAL_LAYOUT)/$(TOP).odb flow/report_clock_skew.tcl $(SRAM_CLOCK_INPUTS)
	@rm -rf $(CLOCK_SKEW_FAULT); mkdir -p $(CLOCK_SKEW_FAULT)
	@FLOW_CLOCK_SKEW_LIMIT=0.10 FLOW_SPEF=$(FINAL_LAYOUT)/spef/$(TOP).CORNER.spef FLOW_REPORT=$(CLOCK_SKEW_FAULT)/report.txt \
	  $(call layout_check,flow/report_clock_skew.tcl,$<,$(LAYOUT_SDC),$(CLOCK_SKEW_FAULT),$(CLOCK_SKEW_FAULT)/log.txt)
	@if tail -n 1 $(CLOCK_SKEW_FAULT)/report.txt | grep -q "^clock-skew: \(PASS\|no limit\)"; then \
	  echo "clock-skew-fault: the check passed a limit of 0.10 ns"; exit 1; fi
	@tail -n 1 $(CLOCK_SKEW_FAULT)/report.txt | grep "^clock-skew: FAIL spread [0-9.]* ns against a limit of 0.100 ns" \
	  || { echo "clock-skew-fault: the check did not end in a verdict on the limit, see $(CLOCK_SKEW_FAULT)/report.txt"; exit 1; }

# TIMING BY PATH CLASS
# Setup at slow and hold at fast by path class, with the worst path of each
# class in cell and wire delay, on the placed, routed and final databases,
# and on the final database at the 140 MHz grade too.
$(FLOW)/%/classes.txt: $(FLOW)/%/$(TOP).odb flow/report_classes.tcl
	FLOW_REPORT=$@ $(call layout_check,flow/report_classes.tcl,$<,$(LAYOUT_SDC),$(FLOW)/$*,$(FLOW)/$*/classes.log)

$(FLOW)/final/classes_140.txt: $(FLOW)/final/$(TOP).odb flow/report_classes.tcl constraints/grade_140.sdc $(GRADE_TABLE)
	FLOW_REPORT=$@ $(call layout_check,flow/report_classes.tcl,$<,"constraints/grade_140.sdc $(FUNC_SDC)",$(FLOW)/final,$(FLOW)/final/classes_140.log)

.PHONY: timing-classes
timing-classes: $(FLOW)/detail/classes.txt $(FLOW)/route/classes.txt $(FLOW)/final/classes.txt $(if $(DERIVATIVE),,$(FLOW)/final/classes_140.txt)

# EARLIER RELEASES
# Each release is built from its own commit, which make release takes from
# the repository's history into build/release-NAME/tree and builds there with
# its own scripts, so no change of this tree reaches it. Release 1.2 builds
# release 1.1 in the same way inside its tree, so the sub-make is given this
# repository's history through GIT_DIR. make release RELEASE=1.2 builds both
# revisions' final layouts and their views and compares them with the
# checksums recorded from that release's closing run; RELEASE_GOAL=signoff
# runs that release's whole make signoff, with its own configurations. From
# release 4.0 on, the four-lane derivative is built as well, from release
# 4.1 on its revision B, and from release 5.0 on the fine-angle derivative.
RELEASE ?= 2.0
RELEASE_COMMIT_5.0 := 4540dd7bb54f462c4cce3aaa3a0731412d1e1e93
RELEASE_COMMIT_4.1 := 29c97f980e55b0c97623a7e03e6cc8f0f3733ae1
RELEASE_COMMIT_4.0 := a16fe1d6a9731b011b6230446276eff76fd5d88a
RELEASE_COMMIT_3.1 := a884947becb22983fb391e1051138a75e81685ac
RELEASE_COMMIT_3.0 := e44aae856c442b1de702919d530855c91bab3b2b
RELEASE_COMMIT_2.0 := 14664e67d6f65833c85ebf93c0bb14f51373dc34
RELEASE_COMMIT_1.2 := 98f758f1fe4c5b4f7d93a1ec62732e9f57bbd530
RELEASE_COMMIT_1.1 := f1eb89a1ff5ce3f03920dfb518f4231d49bb8514
RELEASE_COMMIT_1.0 := f0cdac2a386b88c6f119c2ac5b054c0917d8bf63
RELEASE_DIR = build/release-$(RELEASE)
RELEASE_TREE = $(RELEASE_DIR)/tree
RELEASE_GOAL ?= gds views
RELEASE_SUMS = release/$(RELEASE).sha256

$(RELEASE_DIR)/commit.txt: FORCE
	@test -n "$(RELEASE_COMMIT_$(RELEASE))" || { echo "release: no commit for release $(RELEASE)"; exit 1; }
	@mkdir -p $(RELEASE_DIR)
	@if [ "$$(cat $@ 2>/dev/null)" != "$(RELEASE_COMMIT_$(RELEASE))" ]; then \
	  rm -rf $(RELEASE_TREE) && mkdir -p $(RELEASE_TREE) && \
	  git archive $(RELEASE_COMMIT_$(RELEASE)) | tar -x -C $(RELEASE_TREE) && echo $(RELEASE_COMMIT_$(RELEASE)) > $@; fi

.PHONY: release
release: $(RELEASE_DIR)/commit.txt
ifeq ($(RELEASE_GOAL),signoff)
	GIT_DIR=$(CURDIR)/.git $(MAKE) -C $(RELEASE_TREE) signoff
else
	GIT_DIR=$(CURDIR)/.git $(MAKE) -C $(RELEASE_TREE) REVISION=a $(RELEASE_GOAL)
	GIT_DIR=$(CURDIR)/.git $(MAKE) -C $(RELEASE_TREE) REVISION=b $(RELEASE_GOAL)
	@if [ -f $(RELEASE_TREE)/designs/angle_engine_4lane.json ]; then \
	  GIT_DIR=$(CURDIR)/.git $(MAKE) -C $(RELEASE_TREE) LANES=4 $(RELEASE_GOAL); fi
	@if [ -f $(RELEASE_TREE)/signoff/angle_engine_4lane_revb.toml ]; then \
	  GIT_DIR=$(CURDIR)/.git $(MAKE) -C $(RELEASE_TREE) LANES=4 REVISION=b $(RELEASE_GOAL); fi
	@if [ -f $(RELEASE_TREE)/designs/angle_engine_fine.json ]; then \
	  GIT_DIR=$(CURDIR)/.git $(MAKE) -C $(RELEASE_TREE) BINS=128 $(RELEASE_GOAL); fi
endif
	@if [ -f $(RELEASE_SUMS) ]; then cd $(RELEASE_TREE) && sha256sum -c $(CURDIR)/$(RELEASE_SUMS); \
	else echo "release: no checksums recorded for release $(RELEASE)"; fi
	@if [ -f $(RELEASE_TREE)/designs/angle_engine_4lane.json ]; then \
	  scripts/check_netlists.sh $(RELEASE_TREE) $(NETLIST_SUMS); fi

# RELEASED NETLISTS
# The three-lane and four-lane synthesized netlists stay the ones released
# since release 4.0, whatever the fine-angle derivative adds to the RTL. A
# copy of the three-lane netlist with one instance renamed must fail.
NETLIST_SUMS := release/netlists.sha256
NETLIST_FAULT := build/netlist_fault

.PHONY: check-netlists check-netlists-fault
check-netlists:
	$(MAKE) --no-print-directory LANES=3 BINS=64 synth
	$(MAKE) --no-print-directory LANES=4 BINS=64 synth
	@scripts/check_netlists.sh . $(NETLIST_SUMS)

check-netlists-fault:
	$(MAKE) --no-print-directory LANES=3 BINS=64 synth
	$(MAKE) --no-print-directory LANES=4 BINS=64 synth
	@rm -rf $(NETLIST_FAULT); mkdir -p $(NETLIST_FAULT)/build/flow/synth $(NETLIST_FAULT)/build/flow_4lane/synth
	@sed '0,/u_bank0\.u_macro/s//u_bank0.u_memory/' build/flow/synth/$(TOP).v > $(NETLIST_FAULT)/build/flow/synth/$(TOP).v
	@cp build/flow_4lane/synth/$(TOP).v $(NETLIST_FAULT)/build/flow_4lane/synth/
	@if scripts/check_netlists.sh $(NETLIST_FAULT) $(NETLIST_SUMS) > $(NETLIST_FAULT)/report.txt 2>&1; then \
	  cat $(NETLIST_FAULT)/report.txt; echo "check-netlists-fault: the changed netlist passed"; exit 1; fi
	@cat $(NETLIST_FAULT)/report.txt
	@grep -q "^netlists: CHANGED build/flow/synth/$(TOP).v" $(NETLIST_FAULT)/report.txt \
	  && grep -q "^netlists: SAME build/flow_4lane/synth/$(TOP).v" $(NETLIST_FAULT)/report.txt \
	  || { echo "check-netlists-fault: the check did not name the changed netlist alone"; exit 1; }
	@echo "check-netlists-fault: the changed three-lane netlist found"
$(FLOW)/final/clocks.txt: $(FLOW)/final/$(TOP).odb flow/report_clocks.tcl flow/sram_clock_nets.tcl
	FLOW_SPEF=$(FLOW)/final/spef/$(TOP).CORNER.spef $(call layout_check,flow/report_clocks.tcl,$<,$(LAYOUT_SDC),$(FLOW)/final,$(FLOW)/final/clocks.log)

# GDS
# The final DEF with the kit's cell and SRAM layouts, through KLayout and the
# platform's layer map.
PLATFORM_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/$(SRAM_MACRO).lef
CELL_GDS = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_DIR)/gds/$(SRAM_MACRO).gds

$(FLOW)/final/$(TOP).gds: $(FLOW)/final/$(TOP).odb flow/gds.py
	klayout -zz -r flow/gds.py -rd lyt=$(PLATFORM_DIR)/sg13g2.lyt -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	  -rd "lefs=$(PLATFORM_LEFS)" -rd "cell_gds=$(CELL_GDS)" \
	  -rd def_file=$(FLOW)/final/$(TOP).def -rd gds_file=$@ > $(FLOW)/final/gds.log 2>&1 || { tail -20 $(FLOW)/final/gds.log; exit 1; }

$(FLOW)/final/layout.png: $(FLOW)/final/$(TOP).odb flow/picture.tcl
	$(call picture,$(FLOW)/final/$(TOP).def,$@)

# The small picture that the README and the run records show.
$(FLOW)/final/layout_small.png: $(FLOW)/final/$(TOP).odb flow/picture.tcl
	FLOW_PICTURE_WIDTH=480 $(call picture,$(FLOW)/final/$(TOP).def,$@)

.PHONY: picture
picture: $(FLOW)/final/layout_small.png

# HAND-OFF VIEWS
# The routed block as the chip takes it: abstract, a timing model at each
# corner, netlist, parasitics, GDS, stand-alone constraints of each mode and
# the pin order, with a check of them all. Each grade has its own folder, in
# which only the constraints and the timing models differ.
VIEWS := build/views$(GRADE_SUFFIX)$(DERIVATIVE)$(REVISION_SUFFIX)
FINAL := $(FLOW)/final
VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift
VIEW_SCRIPTS := flow/views.tcl flow/settings/views.tcl flow/open.tcl flow/settings/common.tcl $(FLOW_TOOL_SETUP)
MODEL_SDC := $(VIEWS)/$(TOP)_model.sdc
SDC_HELPER := /opt/signoff/sdc.tcl
STA ?= sta

# $(call mode_sdc,MODE): the name of a mode's hand-off SDC
mode_sdc = $(TOP)$(if $(filter func,$(1)),,_$(1)).sdc

# $(call mode_constraints,MODE): the committed files that a mode reads at this grade
mode_constraints = $(strip $(GRADE_SDC) constraints/$(1).sdc)

VIEW_FILES := $(TOP).lef $(TOP).v $(TOP).gds pin_order.txt \
  $(foreach mode,$(VIEW_MODES),$(call mode_sdc,$(mode))) \
  $(foreach corner,$(VIEW_CORNERS),$(TOP)_$(corner).lib $(TOP)_$(corner).spef)

MODEL_REPORTS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/model_$(corner).txt)

.PHONY: views views-fault model-fault
views: $(VIEWS)/checks.txt $(addprefix $(VIEWS)/,$(VIEW_FILES)) $(VIEWS)/insertion.txt $(MODEL_REPORTS)
	@cat $< $(VIEWS)/insertion.txt $(MODEL_REPORTS)
	@status=0; test "$$(tail -n 1 $<)" = "views: PASS" || status=1; \
	for report in $(MODEL_REPORTS); do test "$$(tail -n 1 $$report)" = "model: PASS" || status=1; done; \
	exit $$status

# Clock insertion at each corner as the timing models give it, for the
# integration notes.
$(VIEWS)/insertion.txt: scripts/view_insertion.py $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).lib)
	python3 scripts/view_insertion.py $(VIEWS) > $@

# The models are timed without the input drivers, which would otherwise count
# the clock port's driver into every arc.
$(MODEL_SDC): $(GRADE_SDC) $(FUNC_SDC) $(GRADE_TABLE)
	@mkdir -p $(VIEWS)
	$(if $(GRADE_SDC),cat $(GRADE_SDC) > $@; grep -v '^ *set_driving_cell' $(FUNC_SDC) >> $@,grep -v '^ *set_driving_cell' $(FUNC_SDC) > $@)

ifeq ($(GRADE_SUFFIX),)
$(VIEWS)/abstract.sha: FORCE $(FINAL)/$(TOP).odb
	@scripts/stamp.sh $@ $(VIEW_SCRIPTS) $(FINAL)/$(TOP).odb

$(VIEWS)/$(TOP).lef: $(VIEWS)/abstract.sha
	$(call view,abstract,$(FINAL)/$(TOP).odb,,,$(VIEWS),$(VIEWS)/abstract.log)
else
# The abstract holds no timing, so another grade takes a copy of the 160 MHz one.
BASE_VIEWS := build/views$(REVISION_SUFFIX)
$(BASE_VIEWS)/$(TOP).lef: FORCE
	@$(MAKE) --no-print-directory GRADE=160 $@

$(VIEWS)/$(TOP).lef: $(BASE_VIEWS)/$(TOP).lef
	@mkdir -p $(VIEWS)
	@cmp -s $< $@ || cp $< $@
endif

# $(call timing_view,CORNER)
define timing_view
$(VIEWS)/timing_$(1).sha: FORCE $(FINAL)/$(TOP).odb $(MODEL_SDC)
	@scripts/stamp.sh $$@ $(VIEW_SCRIPTS) $(MODEL_SDC) $(GRADE_TABLE) $(FINAL)/$(TOP).odb $(FINAL)/spef/$(TOP).$(1).spef

$(VIEWS)/$(TOP)_$(1).lib: $(VIEWS)/timing_$(1).sha
	$$(call view,$(1),$(FINAL)/$(TOP).odb,$(MODEL_SDC),$(FINAL)/spef/$(TOP).$(1).spef,$(VIEWS),$(VIEWS)/timing_$(1).log)

$(VIEWS)/$(TOP)_$(1).spef: $(FINAL)/$(TOP).odb
	@mkdir -p $(VIEWS)
	cp $(FINAL)/spef/$(TOP).$(1).spef $$@
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call timing_view,$(corner))))

# Each mode's constraints as the layout tool holds them behind the tree, with
# every port budget's reference pin resolved, so that the chip needs no helper.
# $(call constraints_view,MODE)
define constraints_view
$(VIEWS)/constraints_$(1).sha: FORCE $(FINAL)/$(TOP).odb $(call mode_constraints,$(1)) $(GRADE_TABLE)
	@scripts/stamp.sh $$@ $(VIEW_SCRIPTS) $(call mode_constraints,$(1)) $(GRADE_TABLE) $(SDC_HELPER) $(FINAL)/$(TOP).odb

$(VIEWS)/$(call mode_sdc,$(1)): $(VIEWS)/constraints_$(1).sha
	$$(call view,$(1),$(FINAL)/$(TOP).odb,"$(call mode_constraints,$(1))",,$(VIEWS),$(VIEWS)/constraints_$(1).log)
endef
$(foreach mode,$(VIEW_MODES),$(eval $(call constraints_view,$(mode))))

$(VIEWS)/$(TOP).v: $(FINAL)/$(TOP).odb
	@mkdir -p $(VIEWS)
	cp $(FINAL)/$(TOP).v $@

$(VIEWS)/$(TOP).gds: $(FINAL)/$(TOP).gds
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/pin_order.txt: flow/pin_order.txt
	@mkdir -p $(VIEWS)
	cp $< $@

# The abstract and the pin order against release 3.0's, which are kept in
# release/3.0 as its closing run wrote them, with the checksums in
# release/3.0.sha256: every pin's direction, use, layers and shapes, the
# outline and the obstructions must be the same, and every other difference,
# such as a pin's antenna figures, is named.
REFERENCE_RELEASE := 3.0
REFERENCE_VIEWS := release/$(REFERENCE_RELEASE)/views$(REVISION_SUFFIX)

.PHONY: compare-views compare-views-fault
compare-views: $(VIEWS)/$(TOP).lef $(VIEWS)/pin_order.txt scripts/compare_lef.py
	@status=0; python3 scripts/compare_lef.py $(REFERENCE_VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).lef || status=1; \
	if cmp -s $(REFERENCE_VIEWS)/pin_order.txt $(VIEWS)/pin_order.txt; then echo "views: SAME pin_order.txt as release $(REFERENCE_RELEASE)"; \
	else echo "views: DIFFERENT pin_order.txt from release $(REFERENCE_RELEASE)"; diff $(REFERENCE_VIEWS)/pin_order.txt $(VIEWS)/pin_order.txt | head -20; status=1; fi; \
	exit $$status

# A copy of the abstract with one west pin a track north must fail, on that pin.
compare-views-fault: $(VIEWS)/$(TOP).lef scripts/compare_lef.py tests/cases/lef_pin_moved.py
	@mkdir -p $(VIEWS)/faults
	@python3 tests/cases/lef_pin_moved.py $(VIEWS)/$(TOP).lef $(VIEWS)/faults/lef_pin_moved.lef > $(VIEWS)/faults/lef_pin_moved.log
	@if python3 scripts/compare_lef.py $(REFERENCE_VIEWS)/$(TOP).lef $(VIEWS)/faults/lef_pin_moved.lef > $(VIEWS)/faults/lef_pin_moved.txt; then \
	  cat $(VIEWS)/faults/lef_pin_moved.txt; echo "compare-views-fault: the moved pin passed"; exit 1; fi
	@pin=$$(sed -n 's/^lef_pin_moved: moved //p' $(VIEWS)/faults/lef_pin_moved.log); \
	grep "^lef: FAIL" $(VIEWS)/faults/lef_pin_moved.txt; \
	grep -q "^lef: MOVED pin $$pin " $(VIEWS)/faults/lef_pin_moved.txt || { echo "compare-views-fault: the check did not name pin $$pin"; exit 1; }

# CHECK OF THE VIEWS
# The timer reads each mode's committed constraints with the helper and the
# hand-off SDC alone, and writes both back into check/. The layout tool
# recomputes the abstract's antenna figures from the database, and the timer
# compares the rest. The file keeps every line of both, and ends in a pass
# only if no part failed.
VIEW_CHECKS := flow/check_views.tcl flow/read_constraints.tcl flow/check_abstract.tcl flow/settings/views.tcl \
  flow/settings/common.tcl $(foreach mode,$(VIEW_MODES),constraints/$(mode).sdc) $(GRADE_SDC) $(GRADE_TABLE) $(SDC_HELPER)

# $(call read_constraints,FOLDER,SDC,OUT): one SDC as the timer reads it
read_constraints = VIEWS_DIR=$(1) FLOW_CHECK_SDC="$(2)" FLOW_CHECK_OUT=$(3) \
  $(STA) -no_init -no_splash -exit flow/read_constraints.tcl > $(3).log 2>&1 || check_status=1;

# $(call check_views,FOLDER): every check of the views in FOLDER, into FOLDER/checks.txt
check_views = check_status=0; rm -rf $(1)/check; mkdir -p $(1)/check; \
  $(foreach mode,$(VIEW_MODES),$(call read_constraints,$(1),$(call mode_constraints,$(mode)),$(1)/check/$(mode)_committed) \
    $(call read_constraints,$(1),$(1)/$(call mode_sdc,$(mode)),$(1)/check/$(mode)_hand_off)) \
  $(call layout_try,flow/check_abstract.tcl,$(FINAL)/$(TOP).odb,$(1)/abstract_check.log) || check_status=1; \
  VIEWS_DIR=$(1) VIEW_FILES="$(VIEW_FILES)" GRADE_SDC="$(GRADE_SDC)" $(STA) -no_init -no_splash -exit flow/check_views.tcl > $(1)/checks.log 2>&1 || check_status=1; \
  grep -h '^views:' $(1)/abstract_check.log $(1)/checks.log > $(1)/checks.txt; \
  failures=$$(grep -c '^views: FAIL' $(1)/checks.txt); \
  if [ $$failures != 0 ]; then echo "views: FAIL with $$failures faults" >> $(1)/checks.txt; \
  elif [ $$check_status != 0 ]; then echo "views: FAIL a check session ended in an error" >> $(1)/checks.txt; \
  else echo "views: PASS" >> $(1)/checks.txt; fi

$(VIEWS)/checks.txt: $(VIEW_CHECKS) $(FINAL)/$(TOP).odb $(addprefix $(VIEWS)/,$(VIEW_FILES))
	@$(call check_views,$(VIEWS))

# CHECK OF THE TIMING MODELS
# Each corner's model in a shell and the final netlist with that corner's
# parasitics are timed in sessions of their own, from the hand-off SDC with
# zero port delays, and every port's slack must agree within the tolerance of
# flow/settings/views.tcl. The report ends in a pass only if no fault was
# found and both sessions ended cleanly.
MODEL_CHECKS := flow/check_model.tcl flow/model_flat.tcl flow/model_ports.tcl flow/settings/model.tcl flow/settings/views.tcl \
  flow/settings/common.tcl

# Each side is timed twice: with the chip's clock tree leaf on the clock
# ports, which is judged, and with the hand-off SDC's driver cell there.
MODEL_DRIVES := leaf cell

# $(call check_model,FOLDER,CORNER): the model of CORNER in FOLDER, into FOLDER/model_CORNER.txt
check_model = check_status=0; mkdir -p $(1)/model; rm -f $(1)/model/*_$(2).*; \
  for drive in $(MODEL_DRIVES); do \
    MODEL_DRIVE=$$drive MODEL_CORNER=$(2) VIEWS_DIR=$(1) FLOW_SPEF=$(FINAL)/spef/$(TOP).$(2).spef \
      $(call layout_try,flow/model_flat.tcl,$(FINAL)/$(TOP).odb,$(1)/model/flat_$${drive}_$(2).log) || check_status=1; \
    MODEL_DRIVE=$$drive MODEL_CORNER=$(2) VIEWS_DIR=$(1) \
      $(STA) -no_init -no_splash -exit flow/check_model.tcl > $(1)/model/model_$${drive}_$(2).log 2>&1 || check_status=1; \
  done; \
  grep -h '^model:' $(foreach drive,$(MODEL_DRIVES),$(1)/model/flat_$(drive)_$(2).log $(1)/model/model_$(drive)_$(2).log) > $(1)/model_$(2).txt; \
  if grep -q '^model: FAIL' $(1)/model_$(2).txt; then echo "model: FAIL" >> $(1)/model_$(2).txt; \
  elif [ $$check_status != 0 ] || ! grep -q '^model: PASS .' $(1)/model_$(2).txt; then \
    echo "model: a check session ended in an error" >> $(1)/model_$(2).txt; echo "model: FAIL" >> $(1)/model_$(2).txt; \
  else echo "model: PASS" >> $(1)/model_$(2).txt; fi

$(VIEWS)/model_%.txt: $(MODEL_CHECKS) $(FINAL)/$(TOP).odb $(FINAL)/spef/$(TOP).%.spef $(VIEWS)/$(TOP)_%.lib \
  $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(call mode_sdc,$(mode)))
	@$(call check_model,$(VIEWS),$*)

# CHECK OF THE VIEW CHECK
# Each case of tests/cases/views_*.sed makes a copy of the views with one view
# changed, or taken away by a case without commands. The check of the copy
# must fail, and every fault that it finds must be the one the case expects.
# The copies link the views they leave alone.
VIEW_FAULTS := $(VIEWS)/faults
VIEW_FAULT_CASES := $(sort $(wildcard tests/cases/views_*.sed))

views-fault: $(VIEW_CHECKS) $(VIEW_FAULT_CASES) $(FINAL)/$(TOP).odb $(addprefix $(VIEWS)/,$(VIEW_FILES))
	@failed=0; \
	for case in $(VIEW_FAULT_CASES); do \
	  name=$$(basename $$case .sed); copy=$(VIEW_FAULTS)/$$name; \
	  view=$$(sed -n 's/^# view: //p' $$case); expect=$$(sed -n 's/^# expect: //p' $$case); \
	  rm -rf $$copy; mkdir -p $$copy; \
	  for file in $(VIEW_FILES); do ln $(VIEWS)/$$file $$copy/$$file 2>/dev/null || cp $(VIEWS)/$$file $$copy/$$file; done; \
	  rm $$copy/$$view; \
	  if grep -q -v '^#' $$case; then sed -f $$case $(VIEWS)/$$view > $$copy/$$view; fi; \
	  if [ -f $$copy/$$view ] && cmp -s $(VIEWS)/$$view $$copy/$$view; then \
	    echo "views-fault: $$name changed nothing in $$view"; failed=$$((failed + 1)); continue; fi; \
	  $(call check_views,$$copy); \
	  sed '$$d' $$copy/checks.txt | grep '^views: FAIL' > $$copy/faults.txt; \
	  if [ "$$(tail -n 1 $$copy/checks.txt)" = "views: PASS" ]; then \
	    echo "views-fault: $$name passed the check"; failed=$$((failed + 1)); \
	  elif ! grep -q -- "$$expect" $$copy/faults.txt || grep -v -q -- "$$expect" $$copy/faults.txt; then \
	    echo "views-fault: $$name failed otherwise than expected:"; cat $$copy/faults.txt; tail -n 1 $$copy/checks.txt; failed=$$((failed + 1)); \
	  else sed "s/^/views-fault: $$name: /" $$copy/faults.txt; fi; \
	done; \
	echo "views-fault: $$failed of $(words $(VIEW_FAULT_CASES)) cases did not fail as expected"; \
	$(MAKE) --no-print-directory model-fault || failed=$$((failed + 1)); \
	test $$failed -eq 0

# Each case of tests/cases/model_*.tcl writes a faulty copy of the model that
# its view line names, in a copy of the views. The model check of that
# corner must fail on the copy, and every fault that it finds must match the
# case's expect line.
MODEL_FAULT_CASES := $(sort $(wildcard tests/cases/model_*.tcl))

model-fault: $(MODEL_CHECKS) $(MODEL_FAULT_CASES) $(FINAL)/$(TOP).odb $(addprefix $(VIEWS)/,$(VIEW_FILES))
	@failed=0; \
	for case in $(MODEL_FAULT_CASES); do \
	  name=$$(basename $$case .tcl); copy=$(VIEW_FAULTS)/$$name; \
	  view=$$(sed -n 's/^# view: //p' $$case); expect=$$(sed -n 's/^# expect: //p' $$case); \
	  corner=$$(echo "$$view" | sed -n 's/^$(TOP)_\([a-z]*\)\.lib$$/\1/p'); \
	  rm -rf $$copy; mkdir -p $$copy; \
	  for file in $(VIEW_FILES); do ln $(VIEWS)/$$file $$copy/$$file 2>/dev/null || cp $(VIEWS)/$$file $$copy/$$file; done; \
	  rm $$copy/$$view; \
	  if [ -z "$$corner" ] || ! tclsh $$case $(VIEWS)/$$view $$copy/$$view; then \
	    echo "model-fault: $$name made no faulty model"; failed=$$((failed + 1)); continue; fi; \
	  if cmp -s $(VIEWS)/$$view $$copy/$$view; then \
	    echo "model-fault: $$name changed nothing in $$view"; failed=$$((failed + 1)); continue; fi; \
	  $(call check_model,$$copy,$$corner); \
	  report=$$copy/model_$$corner.txt; \
	  sed '$$d' $$report | grep '^model: FAIL' > $$copy/faults.txt; \
	  if [ "$$(tail -n 1 $$report)" = "model: PASS" ]; then \
	    echo "model-fault: $$name passed the check"; failed=$$((failed + 1)); \
	  elif ! grep -q -- "$$expect" $$copy/faults.txt || grep -v -q -- "$$expect" $$copy/faults.txt; then \
	    echo "model-fault: $$name failed otherwise than expected:"; cat $$copy/faults.txt; tail -n 1 $$report; failed=$$((failed + 1)); \
	  else sed "s/^/model-fault: $$name: /" $$copy/faults.txt; fi; \
	done; \
	echo "model-fault: $$failed of $(words $(MODEL_FAULT_CASES)) cases did not fail as expected"; \
	test $$failed -eq 0 -a $(words $(MODEL_FAULT_CASES)) -gt 0

# SIGN-OFF
# One configuration's whole run takes about half an hour; its report is under
# build/signoff, by configuration name. make signoff rebuilds the four
# layouts from the sources (each revision A before its revision B, which
# starts from its placement), then runs four sequences side by side, each
# with its log in build/signoff-logs: revision A at both grades, revision B at
# both grades with the checks across both revisions, the four-lane derivative
# with the RTL checks that read no layout, and the derivative's revision B
# with the checks across its two revisions. It ends with the count of each.
.PHONY: signoff-run signoff signoff-a signoff-b signoff-4lane signoff-4lane-b signoff-fine
SIGNOFF_PARTS := a b 4lane 4lane-b fine
SIGNOFF_FLAGS ?=
SIGNOFF_LOGS := build/signoff-logs
# A whole sign-off run takes up to about 12 GB at its peak, and a four-lane
# one up to about 19 GB, so the sequences take turns in three slots for it,
# a four-lane run in two of them. With one slot each, the two four-lane runs
# and another met at their peaks and one was killed for memory.
SIGNOFF_SLOTS ?= 3
SIGNOFF_WEIGHT := $(if $(LANES_SUFFIX),2,1)
signoff-run: $(FLOW)/final/$(TOP).gds $(SYNTH)/$(TOP).v
ifneq ($(GRADE_DESIGN),)
	@python3 -c 'import json, sys; grade, block = (json.load(open(name)) for name in sys.argv[1:]); grade.pop("clocks"); block.pop("clocks"); sys.exit(grade != block)' \
	  $(GRADE_DESIGN) $(DESIGN_JSON) || { echo "signoff-run: $(GRADE_DESIGN) differs from $(DESIGN_JSON) in more than its clocks"; exit 1; }
endif
	scripts/slot.sh $(SIGNOFF_SLOTS) $(SIGNOFF_WEIGHT) signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS)

signoff:
	@rm -rf $(SIGNOFF_LOGS); mkdir -p $(SIGNOFF_LOGS)
	@status=0; \
	$(MAKE) --no-print-directory REVISION=a gds || status=1; \
	$(MAKE) --no-print-directory REVISION=b gds > $(SIGNOFF_LOGS)/gds_b.log 2>&1 & b=$$!; \
	$(MAKE) --no-print-directory LANES=4 gds || status=1; \
	$(MAKE) --no-print-directory LANES=4 REVISION=b gds || status=1; \
	$(MAKE) --no-print-directory BINS=128 gds || status=1; \
	wait $$b || status=1; cat $(SIGNOFF_LOGS)/gds_b.log; \
	if [ $$status != 0 ]; then echo "signoff: a layout failed"; exit 1; fi; \
	for part in $(SIGNOFF_PARTS); do \
	  $(MAKE) --no-print-directory signoff-$$part SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" > $(SIGNOFF_LOGS)/$$part.log 2>&1 & \
	done; \
	wait; \
	for part in $(SIGNOFF_PARTS); do cat $(SIGNOFF_LOGS)/$$part.log; done; \
	for part in $(SIGNOFF_PARTS); do tail -n 1 $(SIGNOFF_LOGS)/$$part.log; done; \
	for part in $(SIGNOFF_PARTS); do tail -n 1 $(SIGNOFF_LOGS)/$$part.log | grep -q "^signoff-$$part: [0-9]* passed, 0 failed$$" || status=1; done; \
	exit $$status

signoff-a:
	@passed=0; failed=0; \
	step() { if "$$@"; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "signoff-a: step failed: $$*"; fi; }; \
	step $(MAKE) --no-print-directory REVISION=a gds views; \
	step $(MAKE) --no-print-directory REVISION=a views-fault; \
	step $(MAKE) --no-print-directory REVISION=a compare-views; \
	step $(MAKE) --no-print-directory REVISION=a compare-views-fault; \
	step $(MAKE) --no-print-directory REVISION=a signoff-run; \
	step $(MAKE) --no-print-directory REVISION=a power-table; \
	step $(MAKE) --no-print-directory REVISION=a GRADE=140 views; \
	step $(MAKE) --no-print-directory REVISION=a GRADE=140 signoff-run; \
	step $(MAKE) --no-print-directory REVISION=a GRADE=140 power-table; \
	step $(MAKE) --no-print-directory REVISION=a power-low; \
	step $(MAKE) --no-print-directory REVISION=a clock-tree; \
	step $(MAKE) --no-print-directory REVISION=a sram-clocks; \
	step $(MAKE) --no-print-directory REVISION=a timing-classes; \
	step $(MAKE) --no-print-directory REVISION=a equiv; \
	step $(MAKE) --no-print-directory REVISION=a scan-sim; \
	step $(MAKE) --no-print-directory REVISION=a reset-sim; \
	step $(MAKE) --no-print-directory REVISION=a bench-4state; \
	step $(MAKE) --no-print-directory REVISION=a check-axi-clock; \
	step $(MAKE) --no-print-directory REVISION=a ci-flow; \
	step $(MAKE) --no-print-directory REVISION=a check-floorplan-fault; \
	step $(MAKE) --no-print-directory REVISION=a check-constraints-fault; \
	step $(MAKE) --no-print-directory REVISION=a check-spares; \
	step $(MAKE) --no-print-directory REVISION=a check-spares-fault; \
	step $(MAKE) --no-print-directory REVISION=a spare-inventory; \
	echo "signoff-a: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

signoff-b:
	@passed=0; failed=0; \
	step() { if "$$@"; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "signoff-b: step failed: $$*"; fi; }; \
	step $(MAKE) --no-print-directory REVISION=b gds views; \
	step $(MAKE) --no-print-directory REVISION=b views-fault; \
	step $(MAKE) --no-print-directory REVISION=b compare-views; \
	step $(MAKE) --no-print-directory REVISION=b compare-views-fault; \
	step $(MAKE) --no-print-directory REVISION=b check-floorplan-fault; \
	step $(MAKE) --no-print-directory REVISION=b signoff-run; \
	step $(MAKE) --no-print-directory REVISION=b power-table; \
	step $(MAKE) --no-print-directory REVISION=b GRADE=140 views; \
	step $(MAKE) --no-print-directory REVISION=b GRADE=140 signoff-run; \
	step $(MAKE) --no-print-directory REVISION=b GRADE=140 power-table; \
	step $(MAKE) --no-print-directory REVISION=b power-low; \
	step $(MAKE) --no-print-directory REVISION=b clock-tree; \
	step $(MAKE) --no-print-directory REVISION=b sram-clocks; \
	step $(MAKE) --no-print-directory REVISION=b timing-classes; \
	step $(MAKE) --no-print-directory REVISION=b equiv; \
	step $(MAKE) --no-print-directory REVISION=b scan-sim; \
	step $(MAKE) --no-print-directory REVISION=b reset-sim; \
	step $(MAKE) --no-print-directory REVISION=b check-axi-clock; \
	step $(MAKE) --no-print-directory REVISION=b ci-flow; \
	step $(MAKE) --no-print-directory REVISION=b check-spares; \
	step $(MAKE) --no-print-directory REVISION=b check-spares-fault; \
	step $(MAKE) --no-print-directory REVISION=b spare-inventory; \
	step $(MAKE) --no-print-directory compare-pins; \
	step $(MAKE) --no-print-directory compare-pins-fault; \
	step $(MAKE) --no-print-directory compare-builds-fault; \
	echo "signoff-b: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Release 3.0's layouts, which the SRAM clock faults of both revisions read,
# are built once in this sequence, so that no two sequences build them.
signoff-4lane:
	@passed=0; failed=0; \
	step() { if "$$@"; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "signoff-4lane: step failed: $$*"; fi; }; \
	step $(MAKE) --no-print-directory LANES=4 gds views; \
	step $(MAKE) --no-print-directory LANES=4 signoff-run; \
	step $(MAKE) --no-print-directory LANES=4 power-table; \
	step $(MAKE) --no-print-directory LANES=4 power-low; \
	step $(MAKE) --no-print-directory LANES=4 views-fault; \
	step $(MAKE) --no-print-directory LANES=4 clock-skew; \
	step $(MAKE) --no-print-directory LANES=4 clock-skew-fault; \
	step $(MAKE) --no-print-directory LANES=4 sram-clocks; \
	step $(MAKE) --no-print-directory LANES=4 sram-timing; \
	step $(MAKE) --no-print-directory LANES=4 timing-classes; \
	step $(MAKE) --no-print-directory LANES=4 equiv; \
	step $(MAKE) --no-print-directory LANES=4 scan-sim; \
	step $(MAKE) --no-print-directory LANES=4 reset-sim; \
	step $(MAKE) --no-print-directory LANES=4 bench-4state; \
	step $(MAKE) --no-print-directory LANES=4 check-axi-clock; \
	step $(MAKE) --no-print-directory LANES=4 ci-flow; \
	step $(MAKE) --no-print-directory LANES=4 check-spares; \
	step $(MAKE) --no-print-directory LANES=4 spare-inventory; \
	step $(MAKE) --no-print-directory release RELEASE=3.0; \
	step $(MAKE) --no-print-directory REVISION=a sram-clocks-fault; \
	step $(MAKE) --no-print-directory REVISION=b sram-clocks-fault; \
	step $(MAKE) --no-print-directory sram-chain-fault; \
	step $(MAKE) --no-print-directory LANES=4 sram-chain-fault; \
	step $(MAKE) --no-print-directory status-mutants; \
	step $(MAKE) --no-print-directory status-gap-fault; \
	step $(MAKE) --no-print-directory status-limit-fault; \
	step $(MAKE) --no-print-directory power-checks; \
	step $(MAKE) --no-print-directory power-checks-fault; \
	step $(MAKE) --no-print-directory power-mutants; \
	echo "signoff-4lane: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

signoff-4lane-b:
	@passed=0; failed=0; \
	step() { if "$$@"; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "signoff-4lane-b: step failed: $$*"; fi; }; \
	step $(MAKE) --no-print-directory LANES=4 REVISION=b gds views; \
	step $(MAKE) --no-print-directory LANES=4 REVISION=b signoff-run; \
	step $(MAKE) --no-print-directory LANES=4 REVISION=b power-table; \
	step $(MAKE) --no-print-directory LANES=4 REVISION=b power-low; \
	step $(MAKE) --no-print-directory LANES=4 REVISION=b views-fault; \
	step $(MAKE) --no-print-directory LANES=4 REVISION=b clock-skew; \
	step $(MAKE) --no-print-directory LANES=4 REVISION=b clock-skew-fault; \
	step $(MAKE) --no-print-directory LANES=4 REVISION=b sram-clocks; \
	step $(MAKE) --no-print-directory LANES=4 REVISION=b sram-timing; \
	step $(MAKE) --no-print-directory LANES=4 REVISION=b timing-classes; \
	step $(MAKE) --no-print-directory LANES=4 REVISION=b equiv; \
	step $(MAKE) --no-print-directory LANES=4 REVISION=b scan-sim; \
	step $(MAKE) --no-print-directory LANES=4 REVISION=b reset-sim; \
	step $(MAKE) --no-print-directory LANES=4 REVISION=b bench-4state; \
	step $(MAKE) --no-print-directory LANES=4 REVISION=b check-axi-clock; \
	step $(MAKE) --no-print-directory LANES=4 REVISION=b ci-flow; \
	step $(MAKE) --no-print-directory LANES=4 REVISION=b check-floorplan-fault; \
	step $(MAKE) --no-print-directory LANES=4 REVISION=b check-spares; \
	step $(MAKE) --no-print-directory LANES=4 REVISION=b spare-inventory; \
	step $(MAKE) --no-print-directory LANES=4 REVISION=b sram-chain-fault; \
	step $(MAKE) --no-print-directory LANES=4 compare-pins; \
	step $(MAKE) --no-print-directory LANES=4 compare-pins-fault; \
	echo "signoff-4lane-b: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The fine-angle derivative, with the checks of the released netlists and
# of the forward compare.
signoff-fine:
	@passed=0; failed=0; \
	step() { if "$$@"; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "signoff-fine: step failed: $$*"; fi; }; \
	step $(MAKE) --no-print-directory BINS=128 gds views; \
	step $(MAKE) --no-print-directory BINS=128 signoff-run; \
	step $(MAKE) --no-print-directory BINS=128 power-table; \
	step $(MAKE) --no-print-directory BINS=128 power-low; \
	step $(MAKE) --no-print-directory BINS=128 views-fault; \
	step $(MAKE) --no-print-directory BINS=128 clock-skew; \
	step $(MAKE) --no-print-directory BINS=128 clock-skew-fault; \
	step $(MAKE) --no-print-directory BINS=128 sram-clocks; \
	step $(MAKE) --no-print-directory BINS=128 sram-timing; \
	step $(MAKE) --no-print-directory BINS=128 timing-classes; \
	step $(MAKE) --no-print-directory BINS=128 equiv; \
	step $(MAKE) --no-print-directory BINS=128 scan-sim; \
	step $(MAKE) --no-print-directory BINS=128 reset-sim; \
	step $(MAKE) --no-print-directory BINS=128 bench-4state; \
	step $(MAKE) --no-print-directory BINS=128 check-axi-clock; \
	step $(MAKE) --no-print-directory BINS=128 ci-flow; \
	step $(MAKE) --no-print-directory BINS=128 check-spares; \
	step $(MAKE) --no-print-directory BINS=128 spare-inventory; \
	step $(MAKE) --no-print-directory BINS=128 sram-chain-fault; \
	step $(MAKE) --no-print-directory check-netlists; \
	step $(MAKE) --no-print-directory check-netlists-fault; \
	step $(MAKE) --no-print-directory forward-compare-fault; \
	echo "signoff-fine: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# POWER
# make power-table writes the power of a sign-off report folder by class, by
# unit and by clock gate (scripts/power_table.py). By default it reads this
# revision's sign-off run and final netlist; POWER_REPORT, POWER_NETLIST,
# POWER_SOURCE and POWER_RECORD name another run, such as release 1.2's.
SIGNOFF_NAME = $(basename $(notdir $(SIGNOFF_CONFIG)))
POWER_REPORT ?= build/signoff/$(SIGNOFF_NAME)
POWER_NETLIST ?= $(FINAL)/$(TOP).v
LEVEL_NAME := $(if $(BINS_SUFFIX),the fine-angle derivative,$(if $(LANES_SUFFIX),the four-lane derivative$(if $(REVISION_SUFFIX), in revision B),revision $(if $(REVISION_SUFFIX),B,A)))
POWER_SOURCE ?= the sign-off run of $(LEVEL_NAME)$(if $(GRADE_SUFFIX), at $(GRADE) MHz) in this tree
POWER_RECORD ?= $(FLOW)/reports/power$(GRADE_SUFFIX).rst
POWER_TITLE ?= Power of $(LEVEL_NAME)$(if $(GRADE_SUFFIX), at $(GRADE) MHz) on the bench workload
# The low-occupancy run: the bench's short windows of 1 to 255 hits, from a
# sign-off configuration that differs from the revision's in its name and
# its [power] workload alone, and whose power check alone is run.
LOW_WORKLOAD := +test=short
POWER_ROOT ?= .
LOW_CONFIG = build/power_low/$(SIGNOFF_NAME)_low.toml
LOW_REPORT = build/power_low/$(SIGNOFF_NAME)
LOW_RECORD ?= $(FLOW)/reports/power_low$(GRADE_SUFFIX).rst
POWER_COMMAND ?=

# $(call power_table,REPORT,NETLIST,SOURCE,TITLE,RECORD,COMMAND)
power_table = mkdir -p $(dir $(5)) && python3 scripts/power_table.py $(1) --netlist $(2) $(addprefix --lib ,$(SLOW_LIBS)) \
  --source "$(3)" --title "$(4)" --command "$(6)" -o $(5)

.PHONY: power-table power-low clock-tree
power-table: scripts/power_table.py scripts/cell_mix.py
	@test -f $(POWER_REPORT)/report.json || { echo "power-table: no sign-off report in $(POWER_REPORT)"; exit 1; }
	@$(call power_table,$(POWER_REPORT),$(POWER_NETLIST),$(POWER_SOURCE),$(POWER_TITLE),$(POWER_RECORD),$(or $(POWER_COMMAND),make$(if $(REVISION_SUFFIX), REVISION=b)$(if $(LANES_SUFFIX), LANES=4)$(if $(BINS_SUFFIX), BINS=128)$(if $(GRADE_SUFFIX), GRADE=$(GRADE)) power-table))

power-low: scripts/power_table.py scripts/cell_mix.py
	@mkdir -p build/power_low
	@awk '/^\[/ { table = 1 } !table && /^name = / { next } /^workload = / { print "workload = \"$(LOW_WORKLOAD)\""; next } { print } \
	  NR == 1 { print "name = \"$(SIGNOFF_NAME)-low\"" }' $(POWER_ROOT)/$(SIGNOFF_CONFIG) > $(LOW_CONFIG)
	@grep -q '^workload = "$(LOW_WORKLOAD)"' $(LOW_CONFIG) || { echo "power-low: $(SIGNOFF_CONFIG) has no [power] workload"; exit 1; }
	cd $(POWER_ROOT) && signoff run $(abspath $(LOW_CONFIG)) --only power --out $(abspath $(LOW_REPORT))
	@$(call power_table,$(LOW_REPORT),$(POWER_ROOT)/$(FINAL)/$(TOP).v,$(POWER_SOURCE) with $(LOW_WORKLOAD),Power of $(LEVEL_NAME)$(if $(GRADE_SUFFIX), at $(GRADE) MHz) on the low-occupancy run ($(LOW_WORKLOAD)),$(LOW_RECORD),$(or $(POWER_COMMAND),make$(if $(REVISION_SUFFIX), REVISION=b)$(if $(LANES_SUFFIX), LANES=4)$(if $(BINS_SUFFIX), BINS=128)$(if $(GRADE_SUFFIX), GRADE=$(GRADE)) power-low))

# The clock trees of the final layout against release 3.0's, which
# release/3.0 keeps as flow/report_clocks.tcl writes them, SRAM clock
# distribution lines included, on release 3.0's final layouts.
CLOCK_RELEASE ?= $(REFERENCE_RELEASE)
CLOCK_AGAINST = $(FLOW)/final/clocks_against_$(CLOCK_RELEASE).txt
clock-tree: $(FLOW)/final/clocks.txt scripts/compare_clocks.py
	@python3 scripts/compare_clocks.py release/$(CLOCK_RELEASE)/views$(REVISION_SUFFIX)/clocks.txt $(FLOW)/final/clocks.txt > $(CLOCK_AGAINST); \
	  status=$$?; cat $(CLOCK_AGAINST); exit $$status

# CHECKS
CHECKS := $(FLOW)/checks

$(CHECKS)/constraints_%.txt: $(CHECKED) constraints/%.sdc $(GRADE_SDC) flow/check_constraints.tcl
	@mkdir -p $(CHECKS)
	FLOW_CHECK_SDC="$(GRADE_SDC) constraints/$*.sdc" $(call layout_check,flow/check_constraints.tcl,$(CHECKED),,$(CHECKS),$@)

$(CHECKS)/layout.txt: $(CHECKED) flow/check_layout.tcl
	@mkdir -p $(CHECKS)
	$(call layout_check,flow/check_layout.tcl,$(CHECKED),,$(CHECKS),$@)

$(CHECKS)/floorplan.txt: $(CHECKED) $(PLAN) scripts/check_floorplan.tcl $(wildcard flow/settings/*.tcl) flow/pin_order.txt
	@mkdir -p $(CHECKS)
	FLOW_PLAN=$(PLAN) $(call layout_check,scripts/check_floorplan.tcl,$(CHECKED),,$(CHECKS),$@)

# A copy of the functional constraints without the budget of hit_ready must
# fail the constraint check.
.PHONY: check-constraints-fault
check-constraints-fault: $(CHECKED) tests/cases/output_delay_dropped.sed
	@mkdir -p $(CHECKS)/faults
	@sed -f tests/cases/output_delay_dropped.sed constraints/func.sdc > $(CHECKS)/faults/func.sdc
	@test "$$(diff constraints/func.sdc $(CHECKS)/faults/func.sdc | grep -c '^<')" = 2 || { echo "check-constraints-fault: the case did not take out two lines"; exit 1; }
	@if FLOW_CHECK_SDC=$(CHECKS)/faults/func.sdc $(call layout_try,flow/check_constraints.tcl,$(CHECKED),$(CHECKS)/faults/constraints_func.txt); then \
	  echo "check-constraints-fault: the constraints without the hit_ready budget passed"; exit 1; fi
	@grep -x "hit_ready" $(CHECKS)/faults/constraints_func.txt
	@grep "^Error: .*leaves [0-9]* endpoints unconstrained" $(CHECKS)/faults/constraints_func.txt

ci-flow: $(CHECKS)/constraints_func.txt $(CHECKS)/constraints_shift.txt $(CHECKS)/layout.txt $(CHECKS)/floorplan.txt
	@grep -h "^constraints: .*every endpoint\|^layout: .*legal\|^floorplan: PASS" $^

# EQUIVALENCE
# A netlist of the layout against the RTL, scan held off: make equiv proves
# the final netlist, and make equiv-checked the stitched one before the tree,
# which CI reaches without routing.
# $(call equivalence_target,NAME,DATABASE)
define equivalence_target
$(FLOW)/$(1)/result.txt: $(2) $(SYNTH)/$(TOP).v flow/equiv_netlist.tcl
	@rm -rf $(FLOW)/$(1)
	@mkdir -p $(FLOW)/$(1)
	$$(call layout_check,flow/equiv_netlist.tcl,$(2),,$(FLOW)/$(1),$(FLOW)/$(1)/netlist.log)
	$$(call equivalence,$(FLOW)/$(1),$(TOP),$(FLOW)/$(1)/netlist_without_scan_outputs.v,$(SYNTH)/stages,$(RTL_FILES))
	@echo "equivalent" > $$@
endef
$(eval $(call equivalence_target,equiv,$(FINAL)/$(TOP).odb))
$(eval $(call equivalence_target,equiv_checked,$(CHECKED)))

.PHONY: equiv-checked
equiv: $(FLOW)/equiv/result.txt
equiv-checked: $(FLOW)/equiv_checked/result.txt

# EARLY SIGN-OFF
early: $(CHECKED)
	signoff run $(SIGNOFF_CONFIG) --early $(CHECKED:.odb=.def)

# CHECK OF THE FLOORPLAN CHECK
# A copy of the stitched design with hit_valid on the east edge must fail,
# and so must one with a scan link cut.
$(CHECKS)/%.def: $(CHECKED) tests/cases/%.tcl
	@mkdir -p $(CHECKS)
	$(call layout_check,tests/cases/$*.tcl,$(CHECKED),,$(CHECKS),$(CHECKS)/$*.log)

check-floorplan-fault: $(CHECKS)/pin_on_wrong_side.def $(CHECKS)/chain_cut.def
	@if FLOW_PLAN=$(PLAN) $(call layout_try,scripts/check_floorplan.tcl,$<,$(CHECKS)/pin_on_wrong_side_check.txt); then \
	  echo "the floorplan check passed hit_valid on the east edge"; exit 1; fi
	@grep "FAULT port hit_valid lies on the east edge" $(CHECKS)/pin_on_wrong_side_check.txt
	@if FLOW_PLAN=$(PLAN) $(call layout_try,scripts/check_floorplan.tcl,$(CHECKS)/chain_cut.def,$(CHECKS)/chain_cut_check.txt); then \
	  echo "the floorplan check passed a cut scan chain"; exit 1; fi
	@grep "chain_cut:" $(CHECKS)/chain_cut.log
	@grep "FAULT chain [0-9]* breaks after" $(CHECKS)/chain_cut_check.txt

# SPARE CELLS
# The spare groups against their settings and the group list, on the checked
# database and on the final one once it exists, each in a session of its own.
# The targets take their databases as they stand and never build a stage, so
# SPARE_DATABASES, SPARE_FAULT_SOURCE and SPARE_INVENTORY_SOURCE can name any
# layout with spares.
SPARE_CHECKS := $(CHECKS)/spares
# Revision B's derived database is only globally placed, and cells still stand
# in the kept-free column until the detail stage legalizes them, so its check
# starts there.
SPARE_DATABASES ?= $(if $(REVISION_SUFFIX),$(PLACED),$(CHECKED)) $(wildcard $(FINAL)/$(TOP).odb)

.PHONY: check-spares check-spares-fault spare-inventory
check-spares:
	@test -f $(SPARES) || { echo "spares: FAIL no group list $(SPARES)"; exit 1; }
	@mkdir -p $(SPARE_CHECKS)
	@status=0; \
	for database in $(SPARE_DATABASES); do \
	  stage=$$(basename $$(dirname $$database)); log=$(SPARE_CHECKS)/$$stage.txt; \
	  if [ ! -f $$database ]; then echo "spares: FAIL no database $$database"; status=1; continue; fi; \
	  FLOW_SPARES=$(SPARES) $(call layout_try,scripts/check_spares.tcl,$$database,$$log) || status=1; \
	  grep -q '^spares: ' $$log || tail -5 $$log; \
	  grep '^spares: ' $$log | sed "s|^|$$stage: |"; \
	  tail -n 1 $$log | grep -q '^spares: PASS' || status=1; \
	done; \
	exit $$status

# Free and used spares by master and region, for the run records.
SPARE_INVENTORY_SOURCE ?= $(or $(wildcard $(FINAL)/$(TOP).odb),$(CHECKED))
SPARE_INVENTORY := $(FLOW)/spare_inventory

spare-inventory:
	@test -f $(SPARES) || { echo "spare-inventory: no group list $(SPARES)"; exit 1; }
	@test -f $(SPARE_INVENTORY_SOURCE) || { echo "spare-inventory: no database $(SPARE_INVENTORY_SOURCE)"; exit 1; }
	@mkdir -p $(SPARE_INVENTORY)
	@FLOW_SPARES=$(SPARES) $(call layout_check,scripts/spare_inventory.tcl,$(SPARE_INVENTORY_SOURCE),,$(SPARE_INVENTORY),$(SPARE_INVENTORY)/log.txt)
	@grep '^inventory:' $(SPARE_INVENTORY)/log.txt

# CHECK OF THE SPARE CHECK
# Each case of tests/cases/spare_*.tcl writes a DEF copy of the source with
# one fault and names the cell or pin that it changed. The check of the copy
# must fail, every fault that the source does not have must match the case's
# expect line, and one of them must name the changed cell or pin. The source's
# own faults are counted and left out of the comparison, so that a case still
# shows its fault on a source that fails the check, such as revision B's
# derived database before the detail stage legalizes it.
SPARE_FAULTS := $(CHECKS)/spare_faults
SPARE_FAULT_SOURCE ?= $(CHECKED)
SPARE_FAULT_CASES := spare_group_missing spare_input_floating spare_input_on_rail spare_output_driving

check-spares-fault:
	@test -f $(SPARES) || { echo "check-spares-fault: no group list $(SPARES)"; exit 1; }
	@test -f $(SPARE_FAULT_SOURCE) || { echo "check-spares-fault: no database $(SPARE_FAULT_SOURCE)"; exit 1; }
	@rm -rf $(SPARE_FAULTS)
	@mkdir -p $(SPARE_FAULTS)
	@FLOW_SPARES=$(SPARES) $(call layout_try,scripts/check_spares.tcl,$(SPARE_FAULT_SOURCE),$(SPARE_FAULTS)/source.txt); \
	if ! tail -n 1 $(SPARE_FAULTS)/source.txt | grep -q '^spares: \(PASS\|FAIL\)'; then \
	  tail -5 $(SPARE_FAULTS)/source.txt; echo "check-spares-fault: the check of the source ended without a verdict"; exit 1; fi; \
	grep '^spares: FAULT' $(SPARE_FAULTS)/source.txt > $(SPARE_FAULTS)/source.faults; \
	echo "check-spares-fault: the source has $$(wc -l < $(SPARE_FAULTS)/source.faults) faults of its own, in $(SPARE_FAULTS)/source.faults"
	@failed=0; \
	for name in $(SPARE_FAULT_CASES); do \
	  case=tests/cases/$$name.tcl; expect=$$(sed -n 's/^# expect: //p' $$case); \
	  copy=$(SPARE_FAULTS)/$$name.def; check=$(SPARE_FAULTS)/$${name}_check.txt; faults=$(SPARE_FAULTS)/$$name.faults; \
	  if ! ( $(call layout_check,$$case,$(SPARE_FAULT_SOURCE),,$(SPARE_FAULTS),$(SPARE_FAULTS)/$$name.log) ); then \
	    echo "check-spares-fault: $$name wrote no copy"; failed=$$((failed + 1)); continue; fi; \
	  changed=$$(sed -n "s/^$$name: changed //p" $(SPARE_FAULTS)/$$name.log); \
	  if FLOW_SPARES=$(SPARES) $(call layout_try,scripts/check_spares.tcl,$$copy,$$check); then \
	    echo "check-spares-fault: $$name passed the check"; failed=$$((failed + 1)); continue; fi; \
	  grep '^spares: FAULT' $$check | grep -v -x -F -f $(SPARE_FAULTS)/source.faults > $$faults; \
	  if [ -z "$$changed" ] || [ -z "$$expect" ] || ! tail -n 1 $$check | grep -q '^spares: FAIL' || \
	     ! grep -q -F -- "$$changed" $$faults || grep -v -E -q -- "$$expect" $$faults; then \
	    echo "check-spares-fault: $$name ($$changed) failed otherwise than expected:"; cat $$faults; tail -n 1 $$check; \
	    failed=$$((failed + 1)); \
	  else sed "s/^/check-spares-fault: $$name: /" $$faults; fi; \
	done; \
	echo "check-spares-fault: $$failed of $(words $(SPARE_FAULT_CASES)) cases did not fail as expected"; \
	test $$failed -eq 0

# PIN COMPARISON
# Revision B's final pins against revision A's of the same lane count (the
# base block's, or the four-lane derivative's with LANES=4): north, south and
# west pins in exactly the same shapes and layers, east pins in the same
# order. PIN_STAGE=checked compares the databases that CI reaches instead:
# revision A's after the spares and revision B's derived one.
PIN_STAGE ?= final
PINS_A := build/flow$(LANES_SUFFIX)/$(if $(filter checked,$(PIN_STAGE)),spares,final)/$(TOP).def
PINS_B := build/flow$(LANES_SUFFIX)_revb/$(if $(filter checked,$(PIN_STAGE)),derive,final)/$(TOP).def
PIN_CHECKS := build/flow$(LANES_SUFFIX)_revb/checks

.PHONY: compare-pins compare-pins-fault
compare-pins:
	@for def in $(PINS_A) $(PINS_B); do test -f $$def || { echo "pins: FAIL no $$def"; exit 1; }; done
	@tclsh scripts/compare_pins.tcl $(PINS_A) $(PINS_B)

# A copy of revision B's DEF with hit_valid two tracks north must fail.
compare-pins-fault:
	@mkdir -p $(PIN_CHECKS)
	@tclsh tests/cases/west_pin_moved.tcl $(PINS_B) $(PIN_CHECKS)/west_pin_moved.def
	@if tclsh scripts/compare_pins.tcl $(PINS_A) $(PIN_CHECKS)/west_pin_moved.def > $(PIN_CHECKS)/west_pin_moved.txt; then \
	  cat $(PIN_CHECKS)/west_pin_moved.txt; echo "compare-pins-fault: the moved west pin passed"; exit 1; fi
	@cat $(PIN_CHECKS)/west_pin_moved.txt
	@grep -q "^pins: MOVED west pin hit_valid" $(PIN_CHECKS)/west_pin_moved.txt
	@grep -q "^pins: FAIL with 1 difference " $(PIN_CHECKS)/west_pin_moved.txt

# REBUILD COMPARISON
# The final DEF and GDS of both revisions from two clean builds, byte for
# byte: make compare-builds OTHER_BUILD=DIR compares build/ with DIR.
OTHER_BUILD ?=
BUILD_CHECKS := build/rebuild

.PHONY: compare-builds compare-builds-fault
compare-builds:
	@test -n "$(OTHER_BUILD)" || { echo "compare-builds: no OTHER_BUILD"; exit 1; }
	@scripts/compare_builds.sh build $(OTHER_BUILD)

# A copy of build/'s final layouts with one byte of revision A's DEF changed
# must fail.
compare-builds-fault:
	@rm -rf $(BUILD_CHECKS)
	@for revision in flow flow_revb; do mkdir -p $(BUILD_CHECKS)/$$revision/final; \
	  cp build/$$revision/final/$(TOP).def build/$$revision/final/$(TOP).gds $(BUILD_CHECKS)/$$revision/final/; done
	@sed -i '0,/^DESIGN /s/^DESIGN .*/DESIGN angle_enginf ;/' $(BUILD_CHECKS)/flow/final/$(TOP).def
	@if scripts/compare_builds.sh build $(BUILD_CHECKS) > $(BUILD_CHECKS)/result.txt; then \
	  cat $(BUILD_CHECKS)/result.txt; echo "compare-builds-fault: the changed DEF passed"; exit 1; fi
	@grep "^builds: DIFFERENT flow/final/$(TOP).def" $(BUILD_CHECKS)/result.txt
	@test "$$(grep -c '^builds: SAME' $(BUILD_CHECKS)/result.txt)" = 3

# REPORTS
# Placed timing in both modes, the SRAM read path, the update loop, band
# utilization, wall crossings, congestion and a picture.
REPORTS := $(FLOW)/reports

$(REPORTS)/%.log: $(PLACED) constraints/%.sdc flow/report_place.tcl
	@mkdir -p $(REPORTS)
	FLOW_PLAN=$(PLAN) $(call layout_check,flow/report_place.tcl,$(PLACED),$(if $(GRADE_SDC),"$(GRADE_SDC) constraints/$*.sdc",constraints/$*.sdc),$(REPORTS),$@)

$(REPORTS)/placement.png: $(PLACED) flow/picture.tcl
	@mkdir -p $(REPORTS)
	$(call picture,$(PLACED:.odb=.def),$@)

reports: $(REPORTS)/func.log $(REPORTS)/shift.log $(REPORTS)/placement.png
	@grep -h "^report:\|GRT-9010\|^worst slack\|^tns" $(REPORTS)/func.log $(REPORTS)/shift.log

# CELL MIX
# The final netlist's logic cells by type, split by the units of the registers
# that they feed, for the choice of the spare cells. The record names the
# netlist and the run that built it, and is committed.
MIX_NETLIST ?= $(FLOW)/final/$(TOP).v
MIX_LOG ?= $(FLOW)/final/log.txt
MIX_SOURCE ?= revision $(if $(REVISION_SUFFIX),B,A)'s final netlist in release 1.0, built by the closing run at commit f0cdac2
MIX_RECORD ?= $(if $(REVISION_SUFFIX),$(FLOW)/reports/cell-mix.rst,runs/cell-mix.rst)
MIX_CHECKS := $(FLOW)/checks

# $(call cell_mix,NETLIST,RECORD)
cell_mix = python3 scripts/cell_mix.py $(1) $(addprefix --lib ,$(SLOW_LIBS)) --source "$(MIX_SOURCE)" \
  --command "make$(if $(REVISION_SUFFIX), REVISION=b) cell-mix" -o $(2)

.PHONY: cell-mix cell-mix-fault
cell-mix: $(MIX_NETLIST) scripts/cell_mix.py
	@mkdir -p $(dir $(MIX_RECORD))
	@$(call cell_mix,$(MIX_NETLIST),$(MIX_RECORD)) --layout-log $(MIX_LOG)

# A copy of the netlist with one AXI register renamed out of every unit must
# be refused, not counted on either side.
cell-mix-fault: $(MIX_NETLIST) scripts/cell_mix.py tests/cases/register_without_unit.sed
	@mkdir -p $(MIX_CHECKS)
	@copy=$(MIX_CHECKS)/register_without_unit.v; log=$(MIX_CHECKS)/register_without_unit.txt; \
	sed -f tests/cases/register_without_unit.sed $(MIX_NETLIST) > $$copy; \
	changed=$$(diff $(MIX_NETLIST) $$copy | grep -c '^>'); \
	if [ "$$changed" != 1 ]; then echo "cell-mix-fault: the rename changed $$changed lines, not one"; exit 1; fi; \
	if $(call cell_mix,$$copy,$(MIX_CHECKS)/register_without_unit.rst) > $$log 2>&1; then \
	  cat $$log; echo "cell-mix-fault: the renamed register was counted"; exit 1; fi; \
	cat $$log; grep -q "register u_bus.s_axi_bvalid.* belongs to no listed unit" $$log

# SPARE REACH
# The delay of the weakest spare over wires of the reach and other lengths,
# setup slack by floorplan region and the spares' power, on the final layout
# in a session that is never saved. REACH (um, one or more) defaults to the
# reach line of the revision's spare report.
SPARES_REPORT := $(SPARES)
REACH ?= $(shell sed -n 's/^reach //p' $(SPARES_REPORT) 2>/dev/null)
REACH_OUT := $(FLOW)/reports
REACH_INPUTS := $(FINAL)/$(TOP).odb $(foreach corner,slow typ,$(FINAL)/spef/$(TOP).$(corner).spef) $(PLAN)

.PHONY: spare-reach spare-reach-fault
spare-reach spare-reach-fault: FLOW_THREADS = 4
spare-reach: flow/spare_reach.tcl
	@test -n "$(REACH)" || { echo "spare-reach: no REACH given and no reach line in $(SPARES_REPORT)"; exit 1; }
	@for file in $(REACH_INPUTS); do test -f $$file || { echo "spare-reach: no $$file"; exit 1; }; done
	@mkdir -p $(REACH_OUT)
	@FLOW_PLAN=$(PLAN) FLOW_REACH="$(REACH)" FLOW_SPEF=$(FINAL)/spef/$(TOP).CORNER.spef \
	  $(call layout_check,flow/spare_reach.tcl,$(FINAL)/$(TOP).odb,$(LAYOUT_SDC),$(REACH_OUT),$(REACH_OUT)/spare_reach.log)
	@grep '^spare_reach:' $(REACH_OUT)/spare_reach.log

# A copy of the plan record with the SRAM halo widened to 40 um must fail,
# since registers beside the SRAMs then lie in no region.
spare-reach-fault: flow/spare_reach.tcl tests/cases/plan_halo_widened.sed
	@mkdir -p $(REACH_OUT)/faults
	@copy=$(REACH_OUT)/faults/plan_halo_widened.tcl; log=$(REACH_OUT)/faults/plan_halo_widened.log; \
	sed -f tests/cases/plan_halo_widened.sed $(PLAN) > $$copy; \
	if cmp -s $(PLAN) $$copy; then echo "spare-reach-fault: the case changed nothing in $(PLAN)"; exit 1; fi; \
	if ( FLOW_PLAN=$$copy FLOW_REACH=200 FLOW_SPEF=$(FINAL)/spef/$(TOP).CORNER.spef \
	  $(call layout_check,flow/spare_reach.tcl,$(FINAL)/$(TOP).odb,$(LAYOUT_SDC),$(REACH_OUT)/faults,$$log) ) > /dev/null; then \
	  echo "spare-reach-fault: the widened halo passed"; exit 1; fi; \
	grep -h "spare_reach: [0-9]* registers lie in no region" $$log

# CI
# Bench and model, the flow through the scan stitch with its checks, the
# equivalence proof and the early sign-off of the stitched layout. Every step
# runs, and the target fails if any of them failed.
ci:
	@mkdir -p build/ci-logs; \
	$(MAKE) --no-print-directory ci-4lane > build/ci-logs/4lane.log 2>&1 & lanes=$$!; \
	$(MAKE) --no-print-directory ci-fine > build/ci-logs/fine.log 2>&1 & fine=$$!; \
	$(MAKE) --no-print-directory ci-base; base=$$?; \
	wait $$lanes; lanes=$$?; cat build/ci-logs/4lane.log; \
	wait $$fine; fine=$$?; cat build/ci-logs/fine.log; \
	$(MAKE) --no-print-directory check-netlists check-netlists-fault; netlists=$$?; \
	test $$base -eq 0 -a $$lanes -eq 0 -a $$fine -eq 0 -a $$netlists -eq 0

ci-base:
	@passed=0; failed=0; \
	step() { if "$$@"; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "ci: step failed: $$*"; fi; }; \
	step $(MAKE) ci-flow; \
	step $(MAKE) check-spares; \
	step signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants; \
	step $(MAKE) status-mutants; \
	step $(MAKE) status-gap-fault; \
	step $(MAKE) status-limit-fault; \
	step /usr/bin/python3 -m pytest -q tests; \
	step $(MAKE) power-checks; \
	step $(MAKE) power-checks-fault; \
	step $(MAKE) power-mutants; \
	step $(MAKE) equiv-checked; \
	step $(MAKE) early; \
	step $(MAKE) REVISION=b ci-flow; \
	step $(MAKE) REVISION=b early; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The four-lane derivative's part, which runs beside the base block's: its
# revision A, then its revision B, which starts from revision A's placement.
ci-4lane:
	@passed=0; failed=0; \
	step() { if "$$@"; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "ci-4lane: step failed: $$*"; fi; }; \
	step signoff run signoff/angle_engine_4lane.toml --only lock,design,bench,coverage,mutants; \
	step $(MAKE) LANES=4 ci-flow; \
	step $(MAKE) LANES=4 check-spares; \
	step $(MAKE) LANES=4 equiv-checked; \
	step $(MAKE) LANES=4 early; \
	step $(MAKE) LANES=4 REVISION=b ci-flow; \
	step $(MAKE) LANES=4 REVISION=b compare-pins PIN_STAGE=checked; \
	step $(MAKE) LANES=4 REVISION=b equiv-checked; \
	step $(MAKE) LANES=4 REVISION=b early; \
	echo "ci-4lane: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The fine-angle derivative's part, which runs beside the others. The check
# that the base block's and the four-lane netlists stay the released ones
# follows all three parts, which build those netlists.
ci-fine:
	@passed=0; failed=0; \
	step() { if "$$@"; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "ci-fine: step failed: $$*"; fi; }; \
	step signoff run signoff/angle_engine_fine.toml --only lock,design,bench,coverage,mutants; \
	step $(MAKE) BINS=128 ci-flow; \
	step $(MAKE) BINS=128 check-spares; \
	step $(MAKE) BINS=128 equiv-checked; \
	step $(MAKE) BINS=128 early; \
	echo "ci-fine: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# NETLIST SIMULATION
# Scan shift and four-state reset runs of a netlist with stitched chains.
# NETLIST defaults to the latest layout stage that has one, in the order the
# stages are defined above, from the scan stitch on.
NETSIM := build/netsim$(DERIVATIVE)$(REVISION_SUFFIX)
CHAIN_COUNT := $(shell sed -n 's/^set chain_count //p' flow/settings/scan.tcl)
NETLIST ?= $(FLOW)/final/$(TOP).v
NETLIST_NAME = $(notdir $(patsubst %/,%,$(dir $(NETLIST))))
CHAIN_LENGTHS = $(shell awk '$$3 != "lockup" {n[$$2]++} END {for (i = 0; i < $(CHAIN_COUNT); i++) printf "+length%d=%d ", i, n[i]}' $(CHAINS))

.PHONY: scan-sim reset-sim scan-sim-fault reset-sim-fault netsim-inputs

netsim-inputs:
	@test -n "$(NETLIST)" -a -f "$(NETLIST)" || { echo "netsim: no netlist '$(NETLIST)'"; exit 1; }
	@test -f $(CHAINS) || { echo "netsim: no $(CHAINS)"; exit 1; }
	@test -n "$(CHAIN_COUNT)" || { echo "netsim: no chain count in flow/settings/scan.tcl"; exit 1; }
	@if [ $(NETLIST) -ot $(CHAINS) ]; then echo "netsim: note that $(NETLIST) is older than $(CHAINS)"; fi
	@mkdir -p $(NETSIM)/scan $(NETSIM)/reset $(NETSIM)/faults
	@echo "netsim: $(NETLIST)"

# $(call scan_run,NETLIST,LOG) and $(call reset_run,FILES,RUN,LOG)
scan_run = $(call simulate,scan_shift_tb,tb/sram_model.sv $(1) tests/scan_shift_tb.sv,$(CHAIN_LENGTHS),$(2))
# The fine-angle derivative's bank clear takes 512 cycles, so its runs wait
# 556 cycles where the base block's wait 300.
reset_run = $(call simulate,reset_x_tb,tb/sram_model.sv $(1) tests/reset_x_tb.sv,+run=$(2)$(if $(BINS_SUFFIX), +clear_wait=556),$(3))
RESET_RUNS := both core axi

# SCAN SHIFT
scan-sim: netsim-inputs
	@log=$(NETSIM)/scan/$(NETLIST_NAME).log; status=0; \
	$(call scan_run,$(NETLIST),$$log) || status=1; \
	grep -h "^chain \|^SCAN\|rror" $$log; \
	grep -q "^SCAN PASS" $$log && [ $$status = 0 ]

# The copy with chain 3 cut must fail on that chain alone.
scan-sim-fault: netsim-inputs
	@copy=$(NETSIM)/faults/scan_chain_cut.v; log=$(NETSIM)/faults/scan_chain_cut.log; \
	sed -f tests/cases/scan_chain_cut.sed $(NETLIST) > $$copy; \
	changed=$$(diff $(NETLIST) $$copy | grep -c '^>'); \
	if [ "$$changed" != 1 ]; then echo "scan-sim-fault: the cut changed $$changed lines, not one"; exit 1; fi; \
	if $(call scan_run,$$copy,$$log); then echo "scan-sim-fault: the cut chain passed"; exit 1; fi; \
	grep -h "BROKEN\|^SCAN" $$log; \
	[ "$$(grep -c BROKEN $$log)" = 1 ] && grep -q "^chain 3: .*BROKEN" $$log && grep -q "^SCAN FAIL" $$log

# FOUR-STATE RESET
# Every run goes ahead, and the target fails at the end if any failed.
reset-sim: netsim-inputs
	@status=0; \
	for run in $(RESET_RUNS); do \
	  log=$(NETSIM)/reset/$(NETLIST_NAME)_$$run.log; \
	  $(call reset_run,$(NETLIST),$$run,$$log) || status=1; \
	  grep -q "^RESET PASS" $$log || status=1; \
	  grep -h "UNKNOWN\|^RESET" $$log; \
	  log=$(NETSIM)/reset/rtl_$$run.log; \
	  $(call reset_run,$(RTL_FILES),$$run,$$log) || status=1; \
	  grep -q "^RESET PASS" $$log || status=1; \
	  grep -h "UNKNOWN\|^RESET" $$log | sed 's/^/rtl: /'; \
	done; \
	exit $$status

# The copy with the result_last register's reset tied off must show it unknown.
reset-sim-fault: netsim-inputs
	@copy=$(NETSIM)/faults/result_last_reset_open.v; log=$(NETSIM)/faults/result_last_reset_open.log; \
	sed -f tests/cases/result_last_reset_open.sed $(NETLIST) > $$copy; \
	changed=$$(diff $(NETLIST) $$copy | grep -c '^>'); \
	if [ "$$changed" != 1 ]; then echo "reset-sim-fault: the fault changed $$changed lines, not one"; exit 1; fi; \
	if $(call reset_run,$$copy,both,$$log); then echo "reset-sim-fault: the open reset passed"; exit 1; fi; \
	grep -h "UNKNOWN\|^RESET" $$log; \
	grep -q "^result_last UNKNOWN" $$log && grep -q "^RESET FAIL" $$log

# FOUR-STATE BENCH
# Every bench run of design.json in the four-state simulator, from X.
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))' 2>/dev/null)
BENCH_RUNS := $(shell python3 -c 'import json; print(" ".join(a.replace(" ", ",") for a in json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]))' 2>/dev/null)
CLK_PERIOD := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["clocks"][0]["period_ns"])' 2>/dev/null)

# The window cover check of STATUS is bound into the register file, which
# only the RTL has, so it runs here and not in sign-off's bench or netlist runs.
STATUS_CHECK := tb/status_gap_check.sv

.PHONY: bench-4state
bench-4state:
	@mkdir -p $(FLOW)/bench_4state
	@status=0; for run in $(BENCH_RUNS); do \
	  args=$$(echo $$run | tr ',' ' '); name=$$(echo $$run | tr -c 'a-z0-9_\n' '_'); \
	  log=$(FLOW)/bench_4state/$$name.log; \
	  $(call simulate,angle_engine_tb,$(RTL_FILES) $(BENCH_FILES) $(STATUS_CHECK),$$args +period_ns=$(CLK_PERIOD),$$log); rc=$$?; \
	  if [ $$rc -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then echo "bench-4state: $$run PASS"; \
	  else echo "bench-4state: $$run FAIL, see $$log"; status=1; fi; \
	done; exit $$status

# STATUS MUTANTS
# Each case in tests/cases/status_*.sed changes one line of a copy of the
# RTL. The unchanged copy must pass every bench run with the cover check
# bound in, and each case must fail one of the status runs. A case that
# changes no line, or more than one, fails the target.
STATUS_MUTANTS := build/status_mutants
STATUS_CASES := $(sort $(wildcard tests/cases/status_*.sed))
STATUS_MUTANT_RUNS := +test=status +test=status_reset

# $(call bench_run,RTL_DIR,ARGS,LOG): one bench run on the copy in RTL_DIR;
# the status is left to the caller, and a run passes only on exit 0 with
# BENCH PASS as its last line
bench_run = { $(call simulate,angle_engine_tb,$(patsubst rtl/%,$(1)/%,$(RTL_FILES)) $(BENCH_FILES) $(STATUS_CHECK),$(2) +period_ns=$(CLK_PERIOD),$(3)) \
  && [ "$$(tail -n 1 $(3))" = "BENCH PASS" ]; }

.PHONY: status-mutants status-gap-fault status-limit-fault
status-mutants:
	@test -n "$(STATUS_CASES)" || { echo "status-mutants: no tests/cases/status_*.sed"; exit 1; }
	@rm -rf $(STATUS_MUTANTS); mkdir -p $(STATUS_MUTANTS)/base
	@cp $(RTL_FILES) $(STATUS_MUTANTS)/base/
	@status=0; for run in $(BENCH_RUNS); do \
	  args=$$(echo $$run | tr ',' ' '); name=$$(echo $$run | tr -c 'a-z0-9_\n' '_'); \
	  log=$(STATUS_MUTANTS)/base/$$name.log; \
	  if $(call bench_run,$(STATUS_MUTANTS)/base,$$args,$$log); then echo "status-mutants: unchanged, $$run PASS"; \
	  else echo "status-mutants: unchanged, $$run FAIL, see $$log"; status=1; fi; \
	done; \
	for case in $(STATUS_CASES); do \
	  mutant=$$(basename $$case .sed); dir=$(STATUS_MUTANTS)/$$mutant; mkdir -p $$dir; changed=0; \
	  for file in $(RTL_FILES); do \
	    sed -f $$case $$file > $$dir/$$(basename $$file); \
	    changed=$$((changed + $$(diff $$file $$dir/$$(basename $$file) | grep -c '^>'))); \
	  done; \
	  if [ $$changed != 1 ]; then echo "status-mutants: $$mutant changed $$changed lines, not one"; status=1; continue; fi; \
	  caught=; for run in $(STATUS_MUTANT_RUNS); do \
	    name=$$(echo $$run | tr -c 'a-z0-9_\n' '_'); log=$$dir/$$name.log; \
	    if ! $(call bench_run,$$dir,$$run,$$log); then caught=$$run; break; fi; \
	  done; \
	  if [ -n "$$caught" ]; then echo "status-mutants: $$mutant caught by $$caught: $$(grep -m 1 'BENCH FAIL' $$log)"; \
	  else echo "status-mutants: $$mutant SURVIVED"; status=1; fi; \
	done; \
	echo "status-mutants: $$([ $$status = 0 ] && echo PASS || echo FAIL)"; exit $$status

# With the acceptance pulse dropped, a window of one hit is covered by
# neither bit in the cycle after its hit. The short run reads STATUS on no
# such cycle and passes without the cover check, so the check must fail it.
status-gap-fault: tests/cases/status_accepted_dropped.sed
	@dir=$(STATUS_MUTANTS)/gap_fault; rm -rf $$dir; mkdir -p $$dir; \
	for file in $(RTL_FILES); do sed -f $< $$file > $$dir/$$(basename $$file); done; \
	log=$$dir/short.log; \
	if $(call bench_run,$$dir,+test=short,$$log); then echo "status-gap-fault: the dropped pulse passed"; exit 1; fi; \
	grep -m 1 "STATUS gap" $$log || { echo "status-gap-fault: the run failed, but not on the cover check, see $$log"; exit 1; }

# With the admission limit raised to four windows, the stall run holds four
# windows in flight, and the count check must fail it.
status-limit-fault: tests/cases/admission_limit_raised.sed
	@dir=$(STATUS_MUTANTS)/limit_fault; rm -rf $$dir; mkdir -p $$dir; \
	for file in $(RTL_FILES); do sed -f $< $$file > $$dir/$$(basename $$file); done; \
	if cmp -s rtl/hit_input.sv $$dir/hit_input.sv; then echo "status-limit-fault: the case changed nothing"; exit 1; fi; \
	log=$$dir/stall.log; \
	if $(call bench_run,$$dir,+test=stall,$$log); then echo "status-limit-fault: the raised limit passed"; exit 1; fi; \
	grep -m 1 "STATUS count" $$log || { echo "status-limit-fault: the run failed, but not on the count check, see $$log"; exit 1; }

# AXI PORTS ON ACLK
# Every s_axi_ path of the final netlist starts or ends at an aclk register.
.PHONY: check-axi-clock check-axi-clock-fault
check-axi-clock: $(FLOW)/final/$(TOP).v flow/check_axi_clock.tcl
	@mkdir -p $(FLOW)/checks
	@FLOW_NETLIST=$< $(STA) -no_init -exit flow/check_axi_clock.tcl > $(FLOW)/checks/axi_clock.log 2>&1; status=$$?; \
	grep '^axi_clock:' $(FLOW)/checks/axi_clock.log; exit $$status

check-axi-clock-fault: $(FLOW)/final/$(TOP).v flow/check_axi_clock.tcl tests/cases/axi_register_on_clk.sed
	@mkdir -p $(FLOW)/checks
	@sed -f tests/cases/axi_register_on_clk.sed $< > $(FLOW)/checks/axi_on_clk.v
	@if FLOW_NETLIST=$(FLOW)/checks/axi_on_clk.v $(STA) -no_init -exit flow/check_axi_clock.tcl > $(FLOW)/checks/axi_on_clk.log 2>&1; then \
	  echo "axi_clock: the check passed a netlist with a clk register at s_axi_rdata[0]"; exit 1; \
	else grep '^axi_clock:' $(FLOW)/checks/axi_on_clk.log; fi

include tests/power.mk
include tests/fine.mk
