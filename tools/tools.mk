# SYNTHESIS
# gatesyn runs tools/synth.tcl: $(call synthesize,DESIGN_JSON,OUT_DIR)
SYNTH_TOOL = gatesyn
SYNTH_VERSION := $(shell $(SYNTH_TOOL) --version)
synthesize = $(SYNTH_TOOL) tools/synth.tcl $(1) $(2) $(THREADS)
# $(call synthesize_module,TOP,NETLIST,FILES): a late change's added logic alone
synthesize_module = $(SYNTH_TOOL) tools/synth_module.tcl $(1) $(2) $(THREADS) $(3)
# $(call synthesize_spares,TOP,NETLIST,CELLS,FILES): a metal-only change's
# logic from the spare cell types alone (CELLS separated by commas)
synthesize_spares = $(SYNTH_TOOL) tools/synth_spares.tcl $(1) $(2) $(THREADS) $(3) $(4)

# LAYOUT
# laypnr takes OpenROAD's commands and runs the OpenROAD-flow-scripts
# stages in place of openroad. Its databases are read by itself only, so
# other tools get DEF.
LAYOUT_TOOL := $(shell command -v laypnr)
LAYOUT_VERSION := $(shell $(LAYOUT_TOOL) --version)
layout_script = $(LAYOUT_TOOL) -exit -threads $(THREADS) $(1)

# SIMULATION AND EQUIVALENCE
SIMULATOR = poppy
EQUIVALENCE_TOOL = eqcheck

# CONSTRAINT WARNINGS
# laypnr reads an SDC line that names nothing with a warning only. The flow
# stops on those instead: check_sdc_log LOGS
SDC_UNMATCHED = \[WARNING STA-[0-9]+\] .*(not found|does nothing|there is no clock)
check_sdc_log = if grep -HE '$(SDC_UNMATCHED)' $(1); then \
    echo "constraints name objects that are not in the design"; exit 1; fi

# EQUIVALENCE
# prove_equivalence NETLIST,FOLDER: eqcheck against a reference of the RTL,
# with the job file tools/equiv.yaml. eqcheck refuses paths through symbolic
# links and inputs in its working folder, so it runs in the real folder
# with the inputs in in/. Scan outputs are taken off both designs, and the
# job holds scan_en and scan_mode at 0. With two clocks the job must turn
# control_rule off, so glitches and crossings go unchecked here. Only exit
# 0 is a pass.
EQUIV_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(foreach macro,2P_512x32 1P_512x64 1P_512x16 1P_256x48 1P_64x64, \
        $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_$(macro)_c2_bm_bist_slow_1p08V_125C.lib)
comma := ,
empty :=
space := $(empty) $(empty)
EQUIV_LIB_LIST = $(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(EQUIV_LIBS),'$(lib)')))
prove_equivalence = rm -rf $(2)/in && mkdir -p $(2)/in \
    && $(SYNTH_TOOL) ref --top $(DESIGN) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) --remove-port scan_out \
        --findings $(2)/in/findings.txt -o $(2)/in/ref.v $(RTL_FILES) > $(2)/reference.log 2>&1 \
    && $(PYTHON) tools/drop_output.py $(1) $(2)/in/net.v scan_out \
    && cp -r $(SYNTH_DIR)/stages $(2)/in/stages \
    && sed -e "s|@LIBS@|$(EQUIV_LIB_LIST)|" -e "s|@TOP@|$(DESIGN)|" tools/equiv.yaml > $(2)/job.yaml \
    && cd $$(readlink -f $(2)) && { $(EQUIVALENCE_TOOL) --config job.yaml > run.log 2>&1; status=$$?; \
        grep -h Verdict run.log; echo "equivalence check exit $$status"; exit $$status; }
