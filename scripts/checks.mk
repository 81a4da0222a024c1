# PROJECT CHECKS
include tools/checks_tools.mk

PYTHON         ?= python3 -B
CHECKS_DIR     := $(BUILD_DIR)/checks
CHECKS_SYNTH   ?= $(NETLIST)
CHECKS_PLACED  ?= $(PNR_DIR)/4_place
CHECKS_SPEF    ?=
CHECKS_THREADS ?= 4

.PHONY: vt-mix idle-power scan-chains scan-shift xprop xprop-placed checks checks-selftest

checks: vt-mix scan-shift xprop xprop-placed idle-power

# VT MIX
vt-mix:
	$(PYTHON) scripts/vt_mix.py $(CHECKS_SYNTH)
	$(PYTHON) scripts/vt_mix.py $(CHECKS_PLACED).def

# SCAN
scan-chains:
	@mkdir -p $(CHECKS_DIR)/scan
	$(PYTHON) scripts/scan_chains.py $(CHECKS_PLACED).v --output $(CHECKS_DIR)/scan/chains.json

scan-shift: scan-chains
	$(PYTHON) scripts/scan_shift.py $(CHECKS_PLACED).v --chains-file $(CHECKS_DIR)/scan/chains.json --macro-models "$(MACRO_MODELS)" \
	    --out $(CHECKS_DIR)/scan --jobs $(CHECKS_THREADS)

# FOUR-STATE RUN FROM AN UNKNOWN START
xprop:
	$(PYTHON) scripts/xprop.py --simulator "$(XPROP_SIM)" --design $(DESIGN_JSON) --macro-models "$(MACRO_MODELS)" --out $(CHECKS_DIR)/xprop/rtl
	$(PYTHON) scripts/xprop.py --simulator "$(XPROP_SIM)" --design $(DESIGN_JSON) --macro-models "$(MACRO_MODELS)" --netlist $(CHECKS_SYNTH) --out $(CHECKS_DIR)/xprop/synth

xprop-placed:
	$(PYTHON) scripts/xprop.py --simulator "$(XPROP_SIM)" --design $(DESIGN_JSON) --macro-models "$(MACRO_MODELS)" --netlist $(CHECKS_PLACED).v --out $(CHECKS_DIR)/xprop/placed

# IDLE POWER
idle-power:
	$(PYTHON) scripts/idle_power.py --design $(DESIGN_JSON) --netlist $(CHECKS_PLACED).v --def $(CHECKS_PLACED).def --macro-models "$(MACRO_MODELS)" \
	    $(if $(CHECKS_SPEF),--spef $(CHECKS_SPEF)) $(POWER_LIMITS) --out $(CHECKS_DIR)/power --jobs $(CHECKS_THREADS)

# FAULTY INPUTS
checks-selftest:
	$(PYTHON) scripts/checks_selftest.py --simulator "$(XPROP_SIM)" --design $(DESIGN_JSON) --macro-models "$(MACRO_MODELS)" --synth $(CHECKS_SYNTH) \
	    --placed $(CHECKS_PLACED) --power-dir $(CHECKS_DIR)/power --out $(CHECKS_DIR)/selftest

# WORST PATHS
# Register-to-register setup at SS in func, and hold at FF in both modes, on
# the routed layout with the flow's parasitics. A report, not a check.
REPORT_DIR := $(BUILD_DIR)/reports
PATH_RUNS  := func:SS:setup func:FF:hold shift:FF:hold

# The worst setup path from one input port of the routed layout, with its pins,
# on the sign-off run's SS parasitics where that run has written them (else the
# flow's), for scripts/path_terms.py.
PATH_PORT      ?= r_ready
PATH_SPEF      ?= $(firstword $(wildcard $(BUILD_DIR)/signoff/$(GRADE)/parasitics/SS.spef) $(PNR_DIR)/final_SS.spef)

.PHONY: port-path
port-path: $(PNR_DIR)/final.def
	@mkdir -p $(REPORT_DIR)
	DEF_FILE=$(PNR_DIR)/final.def SPEF_FILE=$(PATH_SPEF) PATH_SDC=$(SDC_FUNC) PATH_PORT=$(PATH_PORT) \
	  openroad -threads $(CHECKS_THREADS) -no_splash -exit scripts/port_path.tcl > $(REPORT_DIR)/port_path_$(PATH_PORT).rpt 2>&1 \
	  || { tail -20 $(REPORT_DIR)/port_path_$(PATH_PORT).rpt; exit 1; }
	@echo "$(REPORT_DIR)/port_path_$(PATH_PORT).rpt from $(PATH_SPEF)"
	$(PYTHON) scripts/path_terms.py $(GRADE) $(REPORT_DIR)/port_path_$(PATH_PORT).rpt

.PHONY: worst-paths
worst-paths:
	@mkdir -p $(REPORT_DIR)
	@for run in $(PATH_RUNS); do \
	  set -- $$(echo $$run | tr : ' '); \
	  sdc=$$( [ $$1 = func ] && echo $(SDC_FUNC) || echo $(SDC_SHIFT) ); \
	  PATH_MODE=$$1 PATH_CORNER=$$2 PATH_CHECK=$$3 PATH_SDC=$$sdc DEF_FILE=$(PNR_DIR)/final.def \
	    SPEF_FILE=$(PNR_DIR)/final_$$2.spef openroad -no_splash -exit scripts/worst_paths.tcl \
	    > $(REPORT_DIR)/worst_$$1_$$2_$$3.rpt 2>&1 || { tail -20 $(REPORT_DIR)/worst_$$1_$$2_$$3.rpt; exit 1; }; \
	  grep -A12 'worst register-to-register' $(REPORT_DIR)/worst_$$1_$$2_$$3.rpt; \
	done
