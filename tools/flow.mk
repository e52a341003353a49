GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
FLOW_THREADS ?= 8
FLOW_TOOL_SETUP ?= tools/layout_setup.tcl

PLATFORM_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/ihp-sg13g2
SRAM_DIR ?= $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACRO ?= RM_IHPSG13_2P_256x32_c2_bm_bist
SLOW_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(SRAM_MACRO)_slow_1p08V_125C.lib

# $(call synthesize,OUT,TOP,SDC,FILES): an SDC reads only below its own
# folder and the project's (DESIGN_HOME), so that a joined SDC in the build
# folder still reads the grade table.
synthesize = DESIGN_HOME=$(CURDIR) $(GATESYN) tools/synth.tcl $(1) $(2) $(3) $(4) > $(1)/log.txt 2>&1 \
  || { tail -20 $(1)/log.txt; exit 1; }

# $(call synthesize_unit,OUT,TOP,SDC,FILES,PARAMETERS): one unit as its own
# top, with the block's settings and PARAMETERS as NAME=VALUE words
synthesize_unit = $(call synthesize,$(1),$(2),$(3),$(4) $(5))

# $(call layout,STAGE,IN,SDC,OUT): one layout stage, from the previous stage's database
layout = FLOW_IN=$(2) FLOW_SDC=$(3) FLOW_OUT=$(4) FLOW_TOOL_SETUP=$(FLOW_TOOL_SETUP) \
  $(LAYPNR) -threads $(FLOW_THREADS) -no_init -no_splash -exit flow/$(1).tcl > $(4)/log.txt 2>&1 \
  || { tail -20 $(4)/log.txt; exit 1; }

# $(call view,VIEW,IN,SDC,SPEF,OUT,LOG): the abstract, or the timing model of
# the corner that VIEW names, each in a session of its own at four threads
VIEW_THREADS ?= 4
view = FLOW_VIEW=$(1) FLOW_IN=$(2) FLOW_SDC=$(3) FLOW_SPEF=$(4) FLOW_OUT=$(5) FLOW_TOOL_SETUP=$(FLOW_TOOL_SETUP) \
  $(LAYPNR) -threads $(VIEW_THREADS) -no_init -no_splash -exit flow/views.tcl > $(6) 2>&1 \
  || { tail -20 $(6); exit 1; }

# $(call layout_check,SCRIPT,IN,SDC,OUT,LOG): a check in a fresh session
layout_check = FLOW_IN=$(2) FLOW_SDC=$(3) FLOW_OUT=$(4) FLOW_TOOL_SETUP=$(FLOW_TOOL_SETUP) \
  $(LAYPNR) -threads $(FLOW_THREADS) -no_init -no_splash -exit $(1) > $(5) 2>&1 \
  || { tail -20 $(5); exit 1; }

# $(call equivalence,DIR,TOP,NETLIST,STAGES,FILES): the netlist against the RTL,
# with scan held off and the scan outputs left out of both sides (NETLIST
# comes without them). The checker wants a real folder and its inputs one
# folder below it. The RTL reads past the end of small arrays (the reference's
# findings name an x of an index), so an x of the reference may take any value;
# datapath registers have no reset, so their first value is chosen after it.
SCAN_OUTPUTS = --remove-port scan_out
empty :=
comma := ,
space := $(empty) $(empty)
LIB_LIST = $(subst $(space),$(comma)$(space),$(strip $(patsubst %,'%',$(SLOW_LIBS))))
equivalence = set -e; dir=$$(realpath $(1)); mkdir -p $$dir/in; \
  $(GATESYN) ref --top $(2) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) $(foreach define,$(DEFINES),-D $(define)) $(SCAN_OUTPUTS) -o $$dir/in/ref.v $(5) > $$dir/ref.log 2>&1; \
  cp $(3) $$dir/in/net.v; \
  cp -r $(4) $$dir/in/stages; \
  printf '%s\n' "input_paths:" \
    "  - ['in/ref.v', 'in/ref.v.boxes']" \
    "  - ['in/net.v', 'in/ref.v.boxes']" \
    "verilog_design1_top: '$(2)'" \
    "verilog_design2_top: '$(2)'" \
    "liberty_files: [$(LIB_LIST)]" \
    "mode: replace" "golden_x: dont_care" "coarse_cells: true" \
    "clock: ['clk', 'aclk']" "control_rule: off" \
    "constants: {scan_en: 0, test_mode: 0}" \
    "reset: {rst_n: 0, aresetn: 0}" "reset_cycles: 24" "unset_registers: chosen_after_reset" \
    "hints: ['in/stages']" "budget_wall_s: 1800" > $$dir/job.yaml; \
  cd $$dir && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 || { tail -20 eqcheck.log; exit 1; }

# $(call picture,DEF,PNG): a placement picture from the DEF, without a display
OPENROAD ?= openroad
picture = FLOW_IN=$(1) FLOW_PICTURE=$(2) FLOW_SDC= QT_QPA_PLATFORM=offscreen \
  $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl > $(2).log 2>&1 \
  || { tail -20 $(2).log; exit 1; }

# $(call layout_try,SCRIPT,IN,LOG): a check that is expected to fail; the status is left to the caller
layout_try = FLOW_IN=$(2) FLOW_SDC= FLOW_OUT=$(dir $(3)) \
  $(LAYPNR) -threads $(FLOW_THREADS) -no_init -no_splash -exit $(1) > $(3) 2>&1

# NETLIST SIMULATION
POPPY ?= poppy
STDCELL_VERILOG ?= $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
CELL_MODELS = $(STDCELL_VERILOG)/sg13g2_udp.v -v $(STDCELL_VERILOG)/sg13g2_stdcell.v

# $(call simulate,TOP,FILES,PLUSARGS,LOG): a four-state run from X with the
# kit's cell models and their timing off, and the design file's defines; the
# status is left to the caller.
# The RTL needs the models too, for its clock gate cells.
simulate = $(POPPY) sim -nospecify --threads 4 --top $(1) $(foreach define,$(DEFINES),+define+$(define)) $(CELL_MODELS) $(2) $(3) > $(4) 2>&1
