DESIGN_TOP   := gemv
NUM_THREADS  ?= 4

# SPEED GRADES AND REVISIONS
# Both grades build the same RTL into the same outline and pins. gemv is the
# released 1.12 GHz macro; gemv_fast is the 1.2 GHz grade, built in a folder of
# its own, with its settings read after the shared ones and SLVT cells free for
# layout repair. gemv_eco1 is ECO 1 on the released layout. gemv_b, revision B,
# builds the RTL with ECO 1's patch afresh into the released outline and pins,
# with spare cells added after global placement. gemv_b_eco2 is ECO 2 on
# revision B's routed layout, made in metal alone with its spare cells. The constraints take the
# period from CLOCK_PERIOD (ps).
GRADE ?= gemv

# A level's sources and constraints come from this file or the command line. A
# calling make exports its own level's, which must not reach another level's.
$(foreach variable,RTL_FILES SDC_FUNC SDC_SHIFT,$(if $(filter environment,$(origin $(variable))),$(eval undefine $(variable))))

ifeq ($(GRADE),gemv)
  CLOCK_PERIOD   := 893
  BUILD_DIR      ?= build
  LAYOUT_VT      ?= LVT RVT
  GRADE_SETTINGS :=
  GRADE_INPUTS   :=
  DESIGN_JSON    := design.json
else ifeq ($(GRADE),gemv_fast)
  CLOCK_PERIOD   := 833
  BUILD_DIR      ?= build/fast
  LAYOUT_VT      ?= LVT RVT SLVT
  GRADE_SETTINGS := flow/settings_fast.tcl
  GRADE_INPUTS   := flow/pins_gemv.tcl
  DESIGN_JSON    := design_fast.json
else ifeq ($(GRADE),gemv_eco1)
  CLOCK_PERIOD   := 893
  BUILD_DIR      ?= build/eco1
  LAYOUT_VT      ?= LVT RVT
  GRADE_SETTINGS :=
  GRADE_INPUTS   :=
  DESIGN_JSON    := design_eco1.json
  ECO_SOURCE_DIR := $(BUILD_DIR)/src
  ECO_PATCHES    := eco/eco1_rtl.patch eco/eco1_bench.patch
  ECO_ON_RELEASED := 1
else ifeq ($(GRADE),gemv_b)
  CLOCK_PERIOD   := 893
  BUILD_DIR      ?= build/revb
  LAYOUT_VT      ?= LVT RVT
  GRADE_SETTINGS := flow/settings_b.tcl
  GRADE_INPUTS   := flow/pins_gemv.tcl
  DESIGN_JSON    := design_b.json
  ECO_SOURCE_DIR := $(BUILD_DIR)/src
  ECO_PATCHES    := eco/eco1_rtl.patch eco/eco1_bench.patch
  SPARE_STAGE    := 3_spares
else ifeq ($(GRADE),gemv_b_eco2)
  CLOCK_PERIOD   := 893
  BUILD_DIR      ?= build/eco2
  LAYOUT_VT      ?= LVT RVT
  GRADE_SETTINGS := flow/settings_b.tcl
  GRADE_INPUTS   := flow/pins_gemv.tcl
  DESIGN_JSON    := design_b_eco2.json
  ECO_SOURCE_DIR := $(BUILD_DIR)/src
  ECO_PATCHES    := eco/eco1_rtl.patch eco/eco1_bench.patch eco/eco2_rtl.patch eco/eco2_bench.patch
  SPARE_STAGE    := 3_spares
  SPARE_USED     := eco/eco2_spares.txt
  METAL_ECO      := 1
else ifeq ($(GRADE),gemv_compact)
  CLOCK_PERIOD   := 893
  BUILD_DIR      ?= build/compact
  LAYOUT_VT      ?= LVT RVT
  GRADE_SETTINGS := flow/settings_compact.tcl
  GRADE_INPUTS   := flow/pins_gemv.tcl
  DESIGN_JSON    := design_compact.json
  ECO_SOURCE_DIR := $(BUILD_DIR)/src
  ECO_PATCHES    := eco/eco1_rtl.patch eco/eco1_bench.patch eco/eco2_rtl.patch eco/eco2_bench.patch
  SPARE_STAGE    := 3_spares
else ifeq ($(GRADE),gemv_compact_lp)
  CLOCK_PERIOD   := 893
  BUILD_DIR      ?= build/compact_lp
  LAYOUT_VT      ?= LVT RVT
  GRADE_SETTINGS := flow/settings_compact_lp.tcl
  GRADE_INPUTS   := flow/pins_gemv.tcl
  DESIGN_JSON    := design_compact_lp.json
  ECO_SOURCE_DIR := $(BUILD_DIR)/src
  ECO_PATCHES    := eco/eco1_rtl.patch eco/eco1_bench.patch eco/eco2_rtl.patch eco/eco2_bench.patch eco/lp_rtl.patch
  ECO_NEW_RTL    := rtl/gemv_isolate.sv
  SPARE_STAGE    := 3_spares
  POWER_LIMITS   := --full-limit-mw 16.3 --idle-limit-mw 0.194
  REVISION_OF    := gemv_compact
  REVISION_SYN_DIR := build/compact/syn
else ifeq ($(GRADE),gemv_ras)
  CLOCK_PERIOD   := 893
  BUILD_DIR      ?= build/ras
  LAYOUT_VT      ?= LVT RVT
  GRADE_SETTINGS := flow/settings_ras.tcl
  GRADE_INPUTS   := flow/pins_gemv.tcl
  DESIGN_JSON    := design_ras.json
  ECO_SOURCE_DIR := $(BUILD_DIR)/src
  ECO_PATCHES    := eco/eco1_rtl.patch eco/eco1_bench.patch eco/eco2_rtl.patch eco/eco2_bench.patch eco/lp_rtl.patch \
                    eco/ras_rtl.patch $(wildcard eco/ras_bench.patch)
  ECO_NEW_RTL    := rtl/gemv_isolate.sv
  SPARE_STAGE    := 3_spares
  REVISION_OF    := gemv_compact_lp
  REVISION_SYN_DIR := build/compact_lp/syn
  REVISION_PROOF := 1
  BANK_MACRO     := fakeram7_256x34
  MACRO_MODELS   := macros/ras/*.sv macros/ras/*.v
  SDC_FUNC       := constraints/gemv_ras_func.sdc
  SDC_SHIFT      := constraints/gemv_ras_shift.sdc
else
  $(error GRADE is gemv, gemv_fast, gemv_eco1, gemv_b, gemv_b_eco2, gemv_compact, gemv_compact_lp or gemv_ras, not $(GRADE))
endif
BANK_MACRO   ?= fakeram7_256x32
MACRO_MODELS ?= macros/*.v
LAST_STAGE   := $(if $(ECO_ON_RELEASED),9_eco1,$(if $(METAL_ECO),9_eco2,8_eco))
PLACE_INPUT  := $(if $(SPARE_STAGE),$(SPARE_STAGE),3_gpl)
SYN_DIR      := $(BUILD_DIR)/syn
PNR_DIR      := $(BUILD_DIR)/pnr
EQ_DIR       := $(BUILD_DIR)/equivalence
STAMP_DIR    := $(BUILD_DIR)/stamps
HANDOFF_DIR  := $(BUILD_DIR)/handoff

# DESIGN
# An ECO builds from a copy of the sources with its patches applied (see ECO SOURCES).
RTL_BASE  := rtl/gemv_pkg.sv $(filter-out rtl/gemv_pkg.sv,$(sort $(wildcard rtl/*.sv)))
RTL_FILES ?= $(if $(ECO_SOURCE_DIR),$(addprefix $(ECO_SOURCE_DIR)/,$(RTL_BASE) $(ECO_NEW_RTL)),$(RTL_BASE))
SDC_FUNC  ?= constraints/gemv_func.sdc
SDC_SHIFT ?= constraints/gemv_shift.sdc

# KIT
# Referenced in place; nothing of the kit is copied into the repository.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
SYN_VT       ?= LVT RVT

vt_tag     = $(patsubst %VT,%,$(1))
slow_libs  = $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_SS_nldm_220122.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_SS_nldm_211120.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_AO_$(1)_SS_nldm_211120.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_OA_$(1)_SS_nldm_211120.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_SS_nldm_220123.lib

fast_libs  = $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_FF_nldm_220122.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_FF_nldm_211120.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_AO_$(1)_FF_nldm_211120.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_OA_$(1)_FF_nldm_211120.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_FF_nldm_220123.lib

SYN_LIBS   := $(foreach vt,$(SYN_VT),$(call slow_libs,$(vt)))
SLOW_LIBS  := $(foreach vt,$(LAYOUT_VT),$(call slow_libs,$(vt)))
FAST_LIBS  := $(foreach vt,$(LAYOUT_VT),$(call fast_libs,$(vt)))
MACRO_LIBS := $(LIB_DIR)/$(BANK_MACRO).lib $(LIB_DIR)/fakeregfile_64x64.lib
TECH_LEF   := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SC_LEFS    := $(foreach tag,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
MACRO_LEFS := $(PLATFORM_DIR)/lef/$(BANK_MACRO).lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
SC_GDS     := $(foreach tag,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt

NETLIST       := $(SYN_DIR)/$(DESIGN_TOP).v
LAYOUT_STAGE  ?= 4_place
EQ_STAGE      ?= 4_place
EQ_NETLIST    ?= $(PNR_DIR)/$(EQ_STAGE).v

export DESIGN_TOP NUM_THREADS RTL_FILES SDC_FUNC SDC_SHIFT PLATFORM_DIR SYN_LIBS SLOW_LIBS FAST_LIBS MACRO_LIBS
export GRADE CLOCK_PERIOD
export GRADE_SETTINGS_FILE := $(if $(GRADE_SETTINGS),$(abspath $(GRADE_SETTINGS)))
export TECH_LEF SC_LEFS MACRO_LEFS NETLIST
export SYN_DIR := $(abspath $(SYN_DIR))
export PNR_DIR := $(abspath $(PNR_DIR))
export EQ_DIR  := $(abspath $(EQ_DIR))
export HANDOFF_DIR := $(abspath $(HANDOFF_DIR))

include tools/tools.mk

LAYOUT_COMMON  := flow/common.tcl flow/settings.tcl $(GRADE_SETTINGS) $(wildcard $(HOOK_DIR)/*.tcl)
LAYOUT_REPORTS := flow/reports.tcl flow/clock_report.tcl $(SDC_FUNC) $(SDC_SHIFT)

.PHONY: all syn floorplan pdn gpl place cts grt route eco gds handoff layout equivalence equivalence-selftest \
  check-layout picture \
  clean-layout FORCE
all: place equivalence check-layout picture
layout: handoff gds

syn:       $(NETLIST) $(SYN_DIR)/reset_registers.txt
floorplan: $(PNR_DIR)/1_floorplan.odb
pdn:       $(PNR_DIR)/2_pdn.odb
gpl:       $(PNR_DIR)/3_gpl.odb
place:     $(PNR_DIR)/4_place.odb
cts:       $(PNR_DIR)/5_cts.odb
grt:       $(PNR_DIR)/6_grt.odb
route:     $(PNR_DIR)/7_route.odb
eco:       $(PNR_DIR)/8_eco.odb
gds:       $(PNR_DIR)/final.gds $(PNR_DIR)/$(DESIGN_TOP)_routed.png
handoff:   $(HANDOFF_DIR)/manifest.txt

# GRADE DESCRIPTION
# design_fast.json is generated by this rule from design.json, with the 1.2 GHz
# grade's period, and committed for the grade's sign-off runs.
design_fast.json: design.json
	sed -e 's/"period_ns": 0.893/"period_ns": 0.833/' -e 's/"target_ns": 0.893/"target_ns": 0.833/' $< > $@
	@grep -q '"period_ns": 0.833' $@ || { echo "design_fast.json: no 0.833 ns clock"; exit 1; }

# ECO SOURCES
# An ECO's RTL, bench and model, and revision B's, are the released files with
# the ECO's patches applied, in a copy under the level's build folder;
# design_eco1.json is generated by this rule from design.json, with the copy's
# paths, and committed.
design_eco1.json: design.json
	sed -e 's#"rtl/#"build/eco1/src/rtl/#' -e 's#"tb/gemv_tb.sv"#"build/eco1/src/tb/gemv_tb.sv"#' \
	  -e 's#"model/gemv_model.sv"#"build/eco1/src/model/gemv_model.sv"#' $< > $@
	@grep -q '"build/eco1/src/rtl/gemv_rob.sv"' $@ || { echo "design_eco1.json: no patched RTL"; exit 1; }

# design_b.json is generated by this rule from design.json, with the paths of
# revision B's copy of the patched sources, and committed.
design_b.json: design.json
	sed -e 's#"rtl/#"build/revb/src/rtl/#' -e 's#"tb/gemv_tb.sv"#"build/revb/src/tb/gemv_tb.sv"#' \
	  -e 's#"model/gemv_model.sv"#"build/revb/src/model/gemv_model.sv"#' $< > $@
	@grep -q '"build/revb/src/rtl/gemv_rob.sv"' $@ || { echo "design_b.json: no patched RTL"; exit 1; }

# design_compact.json is generated by this rule from design.json, with the
# paths of the compact derivative's copy of the patched sources, and committed.
design_compact.json: design.json
	sed -e 's#"rtl/#"build/compact/src/rtl/#' -e 's#"tb/gemv_tb.sv"#"build/compact/src/tb/gemv_tb.sv"#' \
	  -e 's#"model/gemv_model.sv"#"build/compact/src/model/gemv_model.sv"#' $< > $@
	@grep -q '"build/compact/src/rtl/gemv_rob.sv"' $@ || { echo "design_compact.json: no patched RTL"; exit 1; }

# design_compact_lp.json is generated by this rule from design.json, with the
# paths of the low-power revision's copy of the patched sources, and committed.
design_compact_lp.json: design.json
	sed -e 's#^\( *\)"rtl/gemv_clock_gate.sv",#&\n\1"rtl/gemv_isolate.sv",#' -e 's#"rtl/#"build/compact_lp/src/rtl/#g' \
	  -e 's#"tb/gemv_tb.sv"#"build/compact_lp/src/tb/gemv_tb.sv"#' \
	  -e 's#"model/gemv_model.sv"#"build/compact_lp/src/model/gemv_model.sv"#' $< > $@
	@grep -q '"build/compact_lp/src/rtl/gemv_isolate.sv"' $@ || { echo "design_compact_lp.json: no patched RTL"; exit 1; }

# design_ras.json is generated by this rule from design.json, with the paths
# of the parity-protected derivative's copy of the patched sources, its bank
# macro and one run that adds the fault-injection tests, and committed.
design_ras.json: design.json
	sed -e 's#^\( *\)"rtl/gemv_clock_gate.sv",#&\n\1"rtl/gemv_isolate.sv",#' -e 's#"rtl/#"build/ras/src/rtl/#g' \
	  -e 's#"tb/gemv_tb.sv"#"build/ras/src/tb/gemv_tb.sv"#' \
	  -e 's#"model/gemv_model.sv"#"build/ras/src/model/gemv_model.sv"#' \
	  -e 's#"fakeram7_256x32"#"fakeram7_256x34"#' -e 's#"+test=bursts +seed=1"#"+test=bursts +seed=1 +faults=1"#' $< > $@
	@grep -q '+faults=1' $@ || { echo "design_ras.json: no run with the fault tests"; exit 1; }
	@grep -q '"build/ras/src/rtl/gemv_isolate.sv"' $@ || { echo "design_ras.json: no patched RTL"; exit 1; }
	@grep -q '"fakeram7_256x34"' $@ || { echo "design_ras.json: no 256x34 bank macro"; exit 1; }

# constraints/gemv_ras_func.sdc and constraints/gemv_ras_shift.sdc are generated
# by this rule from the shared constraints, with the derates on the 256x34 bank
# macro, and committed.
constraints/gemv_ras_%.sdc: constraints/gemv_%.sdc
	{ echo '# Generated by make $@ from $<, with the 256x34 bank macro; do not edit.'; \
	  sed -e 's#fakeram7_256x32#fakeram7_256x34#g' $<; } > $@
	@grep -q 'fakeram7_256x34' $@ || { echo "$@: no bank macro derate"; exit 1; }

# The parity-protected derivative's sign-off holds its outline, pins and ports
# to the low-power revision's routed DEF. This level's configuration knows only
# the 256x34 bank, so the start is a copy of that DEF with the bank macros'
# master renamed; outline, pins and ports are untouched by the rename.
build/ras/frozen_start.def: build/compact_lp/pnr/final.def
	@mkdir -p $(@D)
	sed -e 's/ fakeram7_256x32 / fakeram7_256x34 /' $< > $@
	@test "$$(grep -c ' fakeram7_256x34 ' $@)" = 8 || { echo "$@: not 8 bank macros"; exit 1; }

# design_b_eco2.json is generated by this rule from design.json, with the paths
# of ECO 2's copy of the patched sources, and committed.
design_b_eco2.json: design.json
	sed -e 's#"rtl/#"build/eco2/src/rtl/#' -e 's#"tb/gemv_tb.sv"#"build/eco2/src/tb/gemv_tb.sv"#' \
	  -e 's#"model/gemv_model.sv"#"build/eco2/src/model/gemv_model.sv"#' $< > $@
	@grep -q '"build/eco2/src/rtl/gemv_rob.sv"' $@ || { echo "design_b_eco2.json: no patched RTL"; exit 1; }

.PHONY: eco-sources
eco-sources: $(if $(ECO_SOURCE_DIR),$(ECO_SOURCE_DIR)/sources.sha256)

# The copy is made afresh on every call; files whose content is unchanged keep
# their dates, and the stamp lists the sums of the patched files.
ifneq ($(ECO_SOURCE_DIR),)
$(ECO_SOURCE_DIR)/sources.sha256: FORCE
	@rm -rf $(ECO_SOURCE_DIR).new && mkdir -p $(ECO_SOURCE_DIR).new $(ECO_SOURCE_DIR)
	@cp -r rtl tb model $(ECO_SOURCE_DIR).new/
	@for patch in $(ECO_PATCHES); do \
	  patch -s -p1 -d $(ECO_SOURCE_DIR).new --no-backup-if-mismatch -r - < $$patch || \
	    { echo "eco-sources: $$patch does not apply"; exit 1; }; \
	done
	@cd $(ECO_SOURCE_DIR).new && find . -type f | sort | while read -r file; do \
	  mkdir -p $(abspath $(ECO_SOURCE_DIR))/$$(dirname $$file); \
	  cmp -s $$file $(abspath $(ECO_SOURCE_DIR))/$$file || cp $$file $(abspath $(ECO_SOURCE_DIR))/$$file; \
	done
	@rm -rf $(ECO_SOURCE_DIR).new
	$(call content_stamp,$(RTL_FILES) $(ECO_SOURCE_DIR)/tb/gemv_tb.sv $(ECO_SOURCE_DIR)/model/gemv_model.sv,$(ECO_PATCHES))
endif

# RELEASED PINS
# flow/pins_gemv.tcl is generated by this rule from the released grade's
# floorplan and committed; the 1.2 GHz grade takes its pin shapes from it.
.PHONY: pin-places
pin-places:
	$(MAKE) floorplan GRADE=gemv
	python3 scripts/pin_places.py --def build/pnr/1_floorplan.def --output flow/pins_gemv.tcl

# The committed list must equal one written afresh from the released floorplan.
.PHONY: pin-places-check
pin-places-check:
	$(MAKE) floorplan GRADE=gemv
	@mkdir -p build/checks
	python3 scripts/pin_places.py --def build/pnr/1_floorplan.def --output build/checks/pins_gemv.tcl
	@cmp flow/pins_gemv.tcl build/checks/pins_gemv.tcl || \
	  { echo "pin-places-check FAIL: flow/pins_gemv.tcl differs from the released floorplan's pins"; exit 1; }
	@echo "pin-places-check PASS: flow/pins_gemv.tcl equals the released floorplan's pins"

# COMPACT DERIVATIVE'S PINS
# flow/pins_compact.tcl is generated by this rule from the compact derivative's
# routed DEF and committed; the layout check holds the low-power revision to
# its die and pin shapes.
.PHONY: pin-places-compact
pin-places-compact:
	$(MAKE) layout GRADE=gemv_compact
	python3 scripts/pin_places.py --def build/compact/pnr/final.def --output flow/pins_compact.tcl \
	  --source-name final.def --frozen-level "compact derivative" --target pin-places-compact

# CONTENT STAMPS
# A stage runs again only when the content of its inputs or settings changes:
# each stamp is rewritten on every call but keeps its date while its sums stay.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

$(STAMP_DIR)/syn.sha256: $(if $(ECO_SOURCE_DIR),$(ECO_SOURCE_DIR)/sources.sha256) FORCE
	$(call content_stamp,$(RTL_FILES) $(SDC_FUNC) tools/synth.tcl tools/equivalence.sh,$(CLOCK_PERIOD) $(SYN_VT) $(SYN_LIBS) $(MACRO_LIBS))

$(STAMP_DIR)/floorplan.sha256: $(NETLIST) FORCE
	$(call content_stamp,$(NETLIST) $(SDC_FUNC) flow/floorplan.tcl $(LAYOUT_COMMON) $(GRADE_INPUTS),$(SLOW_LIBS))

$(STAMP_DIR)/pdn.sha256: $(PNR_DIR)/1_floorplan.odb FORCE
	$(call content_stamp,$(PNR_DIR)/1_floorplan.odb flow/pdn.tcl $(LAYOUT_COMMON),)

$(STAMP_DIR)/gpl.sha256: $(PNR_DIR)/2_pdn.odb $(SYN_DIR)/reset_registers.txt FORCE
	$(call content_stamp,$(PNR_DIR)/2_pdn.odb $(SYN_DIR)/reset_registers.txt flow/gpl.tcl flow/scan.tcl flow/checks.tcl $(LAYOUT_COMMON),)

$(STAMP_DIR)/spares.sha256: $(PNR_DIR)/3_gpl.odb FORCE
	$(call content_stamp,$(PNR_DIR)/3_gpl.odb $(SYN_DIR)/reset_registers.txt flow/spares.tcl flow/scan.tcl flow/checks.tcl $(LAYOUT_COMMON),)

$(STAMP_DIR)/place.sha256: $(PNR_DIR)/$(PLACE_INPUT).odb FORCE
	$(call content_stamp,$(PNR_DIR)/$(PLACE_INPUT).odb flow/place.tcl $(LAYOUT_COMMON),)

$(STAMP_DIR)/cts.sha256: $(PNR_DIR)/4_place.odb FORCE
	$(call content_stamp,$(PNR_DIR)/4_place.odb flow/cts.tcl $(LAYOUT_COMMON) $(LAYOUT_REPORTS),$(FAST_LIBS))

$(STAMP_DIR)/grt.sha256: $(PNR_DIR)/5_cts.odb FORCE
	$(call content_stamp,$(PNR_DIR)/5_cts.odb flow/grt.tcl $(LAYOUT_COMMON) $(LAYOUT_REPORTS),)

$(STAMP_DIR)/route.sha256: $(PNR_DIR)/6_grt.odb FORCE
	$(call content_stamp,$(PNR_DIR)/6_grt.odb flow/drt.tcl $(LAYOUT_COMMON) $(LAYOUT_REPORTS),)

# ECO_PARASITICS may name a sign-off run's parasitics folder for the ECO round.
$(STAMP_DIR)/eco.sha256: $(PNR_DIR)/7_route.odb FORCE
	$(call content_stamp,$(PNR_DIR)/7_route.odb flow/eco.tcl $(LAYOUT_COMMON) $(LAYOUT_REPORTS),$(ECO_PARASITICS))

$(STAMP_DIR)/gds.sha256: $(PNR_DIR)/$(LAST_STAGE).odb FORCE
	$(call content_stamp,$(PNR_DIR)/final.def flow/gds.py,$(SC_GDS) $(KLAYOUT_TECH))

$(STAMP_DIR)/handoff.sha256: $(PNR_DIR)/final.gds FORCE
	$(call content_stamp,$(PNR_DIR)/final.odb $(PNR_DIR)/final.gds flow/handoff.tcl scripts/scan_chains.py $(SDC_FUNC) $(SDC_SHIFT) $(LAYOUT_COMMON) $(if $(SPARE_STAGE),scripts/spares.py) $(SPARE_USED) $(if $(METAL_ECO),scripts/mask_layers.py $(ECO_BASE_DIR)/final.gds),)

$(STAMP_DIR)/equivalence.sha256: $(EQ_NETLIST) $(SYN_DIR)/reset_registers.txt FORCE
	$(call content_stamp,$(EQ_NETLIST) $(SYN_DIR)/reference/ref.v tools/equivalence.sh,)

# SYNTHESIS
$(NETLIST): $(STAMP_DIR)/syn.sha256
	@mkdir -p $(SYN_DIR)
	@rm -f $(SYN_DIR)/time.txt
	$(run_synthesis)
	@cat $(SYN_DIR)/cell_counts.rpt | head -20

$(SYN_DIR)/reset_registers.txt: $(NETLIST)
	$(run_reference)

# LAYOUT
$(PNR_DIR)/1_floorplan.odb: $(STAMP_DIR)/floorplan.sha256
	@mkdir -p $(PNR_DIR)
	$(call run_layout,1_floorplan,floorplan)

$(PNR_DIR)/2_pdn.odb: $(STAMP_DIR)/pdn.sha256
	$(call run_layout,2_pdn,pdn)

$(PNR_DIR)/3_gpl.odb: $(STAMP_DIR)/gpl.sha256
	$(call run_layout,3_gpl,gpl)

# Revision B's spare cells come between global placement and legalization.
$(PNR_DIR)/3_spares.odb: $(STAMP_DIR)/spares.sha256
	$(call run_layout,3_spares,spares)
	@head -2 $(PNR_DIR)/3_spares.rpt

$(PNR_DIR)/4_place.odb: $(STAMP_DIR)/place.sha256
	$(call run_layout,4_place,place)
	@cat $(PNR_DIR)/4_place_summary.rpt

$(PNR_DIR)/5_cts.odb: $(STAMP_DIR)/cts.sha256
	$(call run_layout,5_cts,cts)
	@cat $(PNR_DIR)/5_cts_summary.rpt | head -12

$(PNR_DIR)/6_grt.odb: $(STAMP_DIR)/grt.sha256
	$(call run_layout,6_grt,grt)
	@cat $(PNR_DIR)/6_grt_summary.rpt | head -12

# The route stage also writes final.odb, final.def, final.v and the SPEF of
# each corner; the ECO stage writes them again only if it changes the design.
$(PNR_DIR)/7_route.odb: $(STAMP_DIR)/route.sha256
	$(call run_layout,7_route,drt)
	@cat $(PNR_DIR)/7_route_summary.rpt | head -12

$(PNR_DIR)/8_eco.odb: $(STAMP_DIR)/eco.sha256
	$(call run_layout,8_eco,eco)
	@cat $(PNR_DIR)/8_eco_summary.rpt | head -12

$(PNR_DIR)/final.def: $(PNR_DIR)/$(LAST_STAGE).odb ;

# ECO ON THE RELEASED LAYOUT
# The ECO starts from the released grade's routed database, built first by its
# own make call. Its new netlist is the patched RTL's synthesis with the released
# scan structure, written by eco_netlist.py.
ifneq ($(ECO_ON_RELEASED),)
ECO_BASE_DIR := $(abspath build/pnr)
RELEASED_THREADS := 4
export ECO_BASE_DIR
export ECO_NETLIST := $(PNR_DIR)/eco1_netlist.v
export ECO_TARGETS := $(abspath eco/eco1_targets.txt)

.PHONY: eco-base
eco-base:
	$(MAKE) gds GRADE=gemv BUILD_DIR=build NUM_THREADS=$(RELEASED_THREADS) RTL_FILES="$(RTL_BASE)"

$(PNR_DIR)/eco1_netlist.v: $(NETLIST) eco-base scripts/eco_netlist.py
	@mkdir -p $(PNR_DIR)
	python3 scripts/eco_netlist.py --synth $(NETLIST) --released $(ECO_BASE_DIR)/final.v --output $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(STAMP_DIR)/eco1.sha256: $(PNR_DIR)/eco1_netlist.v FORCE
	$(call content_stamp,$(PNR_DIR)/eco1_netlist.v $(ECO_BASE_DIR)/final.def $(ECO_BASE_DIR)/final_SS.spef $(ECO_BASE_DIR)/final_FF.spef flow/eco1.tcl eco/eco1_targets.txt $(HOOK_DIR)/eco/netlist.tcl $(LAYOUT_COMMON) $(LAYOUT_REPORTS),)

$(PNR_DIR)/9_eco1.odb: $(STAMP_DIR)/eco1.sha256
	$(call run_layout,9_eco1,eco1)
	@cat $(PNR_DIR)/9_eco1_summary.rpt | head -12
endif

# METAL-ONLY ECO ON REVISION B
# ECO 2 starts from revision B's routed database, built first by its own make
# call from revision B's copy of the sources, and only reconnects cells that
# stand in it (flow/eco2.tcl). The patched RTL is synthesized as the reference
# of the equivalence checks, not laid out.
ifneq ($(METAL_ECO),)
REVB_DIR := $(abspath build/revb/pnr)
REVB_THREADS := 4
export ECO_BASE_DIR := $(REVB_DIR)

.PHONY: revb-base
revb-base:
	$(MAKE) gds GRADE=gemv_b BUILD_DIR=build/revb NUM_THREADS=$(REVB_THREADS) \
	  RTL_FILES="$(addprefix build/revb/src/,$(RTL_BASE))"

$(STAMP_DIR)/eco2.sha256: revb-base FORCE
	$(call content_stamp,$(REVB_DIR)/final.def $(REVB_DIR)/final.odb $(REVB_DIR)/final_SS.spef $(REVB_DIR)/final_FF.spef flow/eco2.tcl $(LAYOUT_COMMON) $(LAYOUT_REPORTS),$(SLOW_LIBS) $(FAST_LIBS))

$(PNR_DIR)/9_eco2.odb: $(STAMP_DIR)/eco2.sha256
	@mkdir -p $(PNR_DIR)
	$(call run_layout,9_eco2,eco2)
	@cat $(PNR_DIR)/eco2_change.rpt

# The plan's figures: the edit on revision B with placement estimates, before
# any routing (build/eco2/pnr/eco2_plan.rpt).
.PHONY: eco2-plan
eco2-plan: revb-base
	@mkdir -p $(PNR_DIR)
	ECO2_PLAN=1 $(call run_layout,eco2_plan,eco2)
	@cat $(PNR_DIR)/eco2_plan.rpt

layout: $(NETLIST) $(SYN_DIR)/reset_registers.txt
endif

$(PNR_DIR)/%.v $(PNR_DIR)/%.def: $(PNR_DIR)/%.odb ;

# GDS
# The kit's cell layouts are merged into the routed DEF. The SRAM macros have no
# layout in the kit and stay empty cells, as abstracts.
$(PNR_DIR)/final.gds: $(STAMP_DIR)/gds.sha256
	$(TIMED) $(PNR_DIR)/final_gds.time python3 flow/gds.py --def $(PNR_DIR)/final.def --output $@ \
	  --tech $(KLAYOUT_TECH) --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) --gds $(SC_GDS) \
	  --allow-empty 'fakeram7_.*' 'fakeregfile_.*' > $(PNR_DIR)/final_gds.log 2>&1 || { tail -20 $(PNR_DIR)/final_gds.log; exit 1; }
	@tail -3 $(PNR_DIR)/final_gds.log

$(PNR_DIR)/$(DESIGN_TOP)_routed.png: $(PNR_DIR)/final.gds flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(abspath $(PNR_DIR)/final.def) IMAGE_FILE=$(abspath $@) IMAGE_ROUTING=1 \
	  openroad -no_splash -exit flow/picture.tcl > $(PNR_DIR)/picture_routed.log 2>&1 || { tail -20 $(PNR_DIR)/picture_routed.log; exit 1; }

# SPARE CELLS
# Revision B's modules are whole, tied and within reach of every logic cell.
# A metal-only level lists the spare cells that its change uses in SPARE_USED;
# the check fails where the routed layout uses others, and expects none without it.
SPARE_CHECK = python3 scripts/spares.py --def $(PNR_DIR)/final.def --settings $(GRADE_SETTINGS) \
  --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) $(if $(SPARE_USED),--expect-used-file $(SPARE_USED),--expect-used)
MASK_LAYERS = python3 scripts/mask_layers.py --layer-map $(PLATFORM_DIR)/KLayout/asap7.lyp $(KLAYOUT_TECH)

# HAND-OFF VIEWS
# One session a corner, from a copy of the constraints without the port driving
# cells, which the timing views would otherwise count into every arc.
$(HANDOFF_DIR)/manifest.txt: $(STAMP_DIR)/handoff.sha256
	@rm -rf $(HANDOFF_DIR)
	@mkdir -p $(HANDOFF_DIR)/work
	grep -v '^ *set_driving_cell' $(SDC_FUNC) > $(HANDOFF_DIR)/work/views.sdc
	HANDOFF_CORNER=SS $(call run_layout,handoff_SS,handoff)
	HANDOFF_CORNER=FF $(call run_layout,handoff_FF,handoff)
	HANDOFF_CORNER=SS HANDOFF_MODE=shift $(call run_layout,handoff_shift,handoff)
	python3 scripts/scan_chains.py $(PNR_DIR)/final.v --order $(HANDOFF_DIR)/$(GRADE)_scan_chains.txt \
	  > $(HANDOFF_DIR)/work/scan_chains.log || { cat $(HANDOFF_DIR)/work/scan_chains.log; exit 1; }
	cp $(PNR_DIR)/final.gds $(HANDOFF_DIR)/$(GRADE).gds
	cp $(PNR_DIR)/final.v $(HANDOFF_DIR)/$(GRADE).v
	$(if $(SPARE_STAGE),$(SPARE_CHECK) --list $(HANDOFF_DIR)/$(GRADE)_spares.txt > $(HANDOFF_DIR)/work/spares.log \
	  || { cat $(HANDOFF_DIR)/work/spares.log; exit 1; })
	$(if $(METAL_ECO),$(MASK_LAYERS) --base $(ECO_BASE_DIR)/final.gds --eco $(PNR_DIR)/final.gds \
	  --output $(HANDOFF_DIR)/$(GRADE)_masks.txt > $(HANDOFF_DIR)/work/masks.log || { cat $(HANDOFF_DIR)/work/masks.log; exit 1; })
	cd $(HANDOFF_DIR) && sha256sum $(GRADE)* > manifest.txt
	@cat $(HANDOFF_DIR)/manifest.txt

# EQUIVALENCE
equivalence: $(EQ_DIR)/pass
$(EQ_DIR)/pass: $(STAMP_DIR)/equivalence.sha256
	@mkdir -p $(EQ_DIR)
	@rm -f $@ $(EQ_DIR)/time.txt
	$(call run_equivalence,$(EQ_NETLIST))
	@cat $(EQ_DIR)/equivalence.log
	@touch $@

# The low-power revision's synthesis against the compact derivative's patched
# RTL, whose reference the compact derivative's synthesis writes.
.PHONY: equivalence-revision
equivalence-revision: $(NETLIST) $(SYN_DIR)/reset_registers.txt
	$(if $(REVISION_OF),,$(error GRADE $(GRADE) is no revision of another level))
	$(MAKE) syn GRADE=$(REVISION_OF)
	@mkdir -p $(EQ_DIR)
	$(if $(REVISION_PROOF),$(MAKE) equivalence-against SYN_DIR=$(abspath $(PROOF_DIR))/narrow NETLIST=$(PROOF_DIR)/narrow/$(DESIGN_TOP).v \
	  MACRO_LIBS="$(LIB_DIR)/fakeram7_256x32.lib $(LIB_DIR)/fakeram7_256x34.lib $(LIB_DIR)/fakeregfile_64x64.lib",$(call run_equivalence_against,$(REVISION_SYN_DIR)))

.PHONY: equivalence-against
equivalence-against:
	@mkdir -p $(EQ_DIR)
	$(call run_equivalence_against,$(REVISION_SYN_DIR))

# The parity-protected derivative is compared with the low-power revision on a
# proof copy: its RTL with the ROB's poison tied to 0 is synthesized under
# build/ras/proof, and the netlist's bank macros are narrowed to 32 bits and
# its ROB bits 47:46 written 0 (scripts/narrow_macros.py), since the earlier
# level has no such pins or bits. The synthesis stage netlists that guide the
# proof are narrowed the same way into build/ras/proof/narrow/stages.
ifneq ($(REVISION_PROOF),)
PROOF_DIR := $(BUILD_DIR)/proof
PROOF_RTL := $(addprefix $(PROOF_DIR)/src/,$(RTL_BASE) $(ECO_NEW_RTL))

.PHONY: proof-netlist
proof-netlist: eco-sources
	@rm -rf $(PROOF_DIR)/new && mkdir -p $(PROOF_DIR)/new $(PROOF_DIR)/src/rtl
	@cp $(ECO_SOURCE_DIR)/rtl/*.sv $(PROOF_DIR)/new/
	$(PYTHON) scripts/narrow_macros.py rtl $(PROOF_DIR)/new/gemv_rob.sv
	@for file in $(PROOF_DIR)/new/*.sv; do \
	  cmp -s $$file $(PROOF_DIR)/src/rtl/$$(basename $$file) || cp $$file $(PROOF_DIR)/src/rtl/; done
	@rm -rf $(PROOF_DIR)/new
	$(MAKE) syn SYN_DIR=$(abspath $(PROOF_DIR))/syn STAMP_DIR=$(PROOF_DIR)/stamps RTL_FILES="$(PROOF_RTL)"
	$(PYTHON) scripts/narrow_macros.py stages $(PROOF_DIR)/syn/stages $(PROOF_DIR)/narrow/stages
	$(PYTHON) scripts/narrow_macros.py netlist $(PROOF_DIR)/syn/$(DESIGN_TOP).v $(PROOF_DIR)/narrow/$(DESIGN_TOP).v

equivalence-revision: proof-netlist

# MODULE-BY-MODULE PROOF
# The flat proof above ends undecided: its stage hints come from this level's own
# reference, whose registers are numbered apart from the earlier level's. Here each
# module that the parity patch leaves untouched must be identical in text, and each
# changed module (the top among them) is proved against its low-power counterpart
# on the low-power ports, with the untouched modules inside the top as boxes. The
# proof copy narrows the bank macro, writes the ROB entry's poison and parity bits
# as 0 and ties the arriving row's poison to 0 (scripts/module_proof.py). Every
# unit's netlist is also proved against the proof copy's own RTL. The earlier
# level's patched sources are written into the proof's own folder, so that the
# proof never rewrites another level's build beside it.
MODULE_PROOF_DIR   := $(BUILD_DIR)/module_proof
REVISION_RTL       := $(MODULE_PROOF_DIR)/revision/rtl
MODULE_PROOF_JOBS  ?= 2
MODULE_PROOF        = PROOF_MACRO_LIBS="$(LIB_DIR)/fakeram7_256x32.lib $(LIB_DIR)/fakeregfile_64x64.lib" \
  $(PYTHON) scripts/module_proof.py

.PHONY: module-proof module-proof-selftest
module-proof: eco-sources
	$(MAKE) eco-sources GRADE=$(REVISION_OF) ECO_SOURCE_DIR=$(abspath $(MODULE_PROOF_DIR))/revision
	$(PYTHON) scripts/module_proof.py text $(REVISION_RTL) $(ECO_SOURCE_DIR)/rtl proof/units.txt | tee $(MODULE_PROOF_DIR)/text.txt
	$(PYTHON) scripts/module_proof.py copy $(ECO_SOURCE_DIR)/rtl $(MODULE_PROOF_DIR)/copy
	$(MODULE_PROOF) run $(REVISION_RTL) $(MODULE_PROOF_DIR)/copy proof/units.txt $(MODULE_PROOF_DIR)/units $(MODULE_PROOF_DIR)/summary.txt --jobs $(MODULE_PROOF_JOBS)

# The text check must find a changed line in an untouched module, and the proof a
# wrong term planted in the lane.
module-proof-selftest: eco-sources
	$(MAKE) eco-sources GRADE=$(REVISION_OF) ECO_SOURCE_DIR=$(abspath $(MODULE_PROOF_DIR))/revision
	@rm -rf $(MODULE_PROOF_DIR)/selftest && mkdir -p $(MODULE_PROOF_DIR)/selftest
	@cp -r $(ECO_SOURCE_DIR)/rtl $(MODULE_PROOF_DIR)/selftest/changed
	@sed -i '0,/assign /s//assign \/\* changed \*\/ /' $(MODULE_PROOF_DIR)/selftest/changed/gemv_reset.sv
	@if $(PYTHON) scripts/module_proof.py text $(REVISION_RTL) $(MODULE_PROOF_DIR)/selftest/changed proof/units.txt \
	  > $(MODULE_PROOF_DIR)/selftest/text.txt; then cat $(MODULE_PROOF_DIR)/selftest/text.txt; \
	  echo "module proof self-test FAIL: a changed untouched module passed the text check"; exit 1; fi
	@grep '^FAIL' $(MODULE_PROOF_DIR)/selftest/text.txt
	$(PYTHON) scripts/module_proof.py copy --plant $(ECO_SOURCE_DIR)/rtl $(MODULE_PROOF_DIR)/selftest/copy
	$(MODULE_PROOF) selftest $(REVISION_RTL) $(MODULE_PROOF_DIR)/selftest/copy proof/units.txt \
	  $(MODULE_PROOF_DIR)/selftest/units
endif

equivalence-selftest: $(EQ_NETLIST) $(SYN_DIR)/reset_registers.txt
	@mkdir -p $(EQ_DIR)
	$(call run_equivalence_selftest,$(EQ_NETLIST))

# LAYOUT CHECK AND PICTURE
# The compact derivative's settings give its outline, its die-area bound and the
# released pin order, so the check reads them after the shared ones.
CHECK_SETTINGS := $(if $(filter gemv_compact gemv_compact_lp gemv_ras,$(GRADE)),$(GRADE_SETTINGS))
check-layout: $(PNR_DIR)/$(LAYOUT_STAGE).def $(SYN_DIR)/reset_registers.txt
	python3 scripts/check_layout.py --def $(PNR_DIR)/$(LAYOUT_STAGE).def --settings flow/settings.tcl $(CHECK_SETTINGS) \
	  --floorplan $(PNR_DIR)/1_floorplan.json --resets $(SYN_DIR)/reset_registers.txt --lef $(SC_LEFS) $(MACRO_LEFS)
	python3 scripts/check_layout.py --self-test --def $(PNR_DIR)/$(LAYOUT_STAGE).def --settings flow/settings.tcl $(CHECK_SETTINGS) \
	  --floorplan $(PNR_DIR)/1_floorplan.json --resets $(SYN_DIR)/reset_registers.txt --lef $(SC_LEFS) $(MACRO_LEFS)

picture: $(PNR_DIR)/$(DESIGN_TOP)_placed.png
$(PNR_DIR)/$(DESIGN_TOP)_placed.png: $(PNR_DIR)/4_place.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(abspath $<) IMAGE_FILE=$(abspath $@) \
	  openroad -no_splash -exit flow/picture.tcl > $(PNR_DIR)/picture.log 2>&1 || { tail -20 $(PNR_DIR)/picture.log; exit 1; }

clean-layout:
	rm -rf $(PNR_DIR) $(EQ_DIR) $(HANDOFF_DIR) $(STAMP_DIR)/floorplan.sha256 $(STAMP_DIR)/pdn.sha256 \
	  $(STAMP_DIR)/gpl.sha256 $(STAMP_DIR)/spares.sha256 $(STAMP_DIR)/place.sha256 $(STAMP_DIR)/cts.sha256 $(STAMP_DIR)/grt.sha256 \
	  $(STAMP_DIR)/route.sha256 $(STAMP_DIR)/eco.sha256 $(STAMP_DIR)/gds.sha256 $(STAMP_DIR)/handoff.sha256 \
	  $(STAMP_DIR)/equivalence.sha256

include scripts/checks.mk
include formal/formal.mk

# SIGN-OFF
# The machine's sign-off command judges what the flow builds; each group run gets
# its own output folder, since a run empties the folder it writes to.
SIGNOFF        ?= signoff
SIGNOFF_CONFIG := signoff/$(GRADE).toml
SIGNOFF_JOBS   ?= 4

.PHONY: ci ci-grade ci-eco signoff signoff-checks doc-picture

# Landing checks: function on the RTL, the flow through placement with the proof
# of the placed netlist against the RTL and its self-test, the early sign-off run
# on the placed DEF, and the floorplan, scan and threshold-voltage targets. The
# 1.2 GHz grade runs the bench at its period and repeats the flow, the proof, the
# early run and the Vt count, and so do the compact derivative on its patched
# RTL, in its own outline, its low-power revision, held to the compact
# derivative's die and pins, and the parity-protected derivative, held to the
# same die and pins, whose bench also runs the fault-injection tests. Each ECO level runs the bench on its patched RTL.
# The levels run side by side, and so do a grade's steps once its placement
# stands. Each step writes only its own level's build and sign-off folders and
# leaves a mark in build/ci when it passes. The sub-make goes on past a failure
# (-k), so the last line counts every failed step.
CI_GRADES := gemv gemv_fast gemv_compact gemv_compact_lp gemv_ras
CI_ECOS   := gemv_eco1 gemv_b gemv_b_eco2
CI_STEPS  := $(foreach grade,$(CI_GRADES),$(addprefix $(grade).,function layout proof early checks)) \
  $(addsuffix .bench,$(CI_ECOS))
CI_MARKS  := build/ci

# Thread counts are fixed whatever the caller gives, so that runs repeat. At
# most 8 steps run at once, a grade's tools on 4 threads each and an ECO bench
# on 2, for a machine of about 15 cores.
CI_JOBS        := 8
CI_THREADS     := 4
CI_ECO_THREADS := 2

ci:
	@rm -rf $(CI_MARKS) && mkdir -p $(CI_MARKS)
	-$(MAKE) -k -j $(CI_JOBS) --output-sync=target $(addprefix ci-grade.,$(CI_GRADES)) $(addprefix ci-eco.,$(CI_ECOS))
	@failed=""; for step in $(CI_STEPS); do [ -e $(CI_MARKS)/$$step ] || failed="$$failed $$step"; done; \
	  set -- $$failed; echo "ci: $$(( $(words $(CI_STEPS)) - $$# )) passed, $$# failed$${1:+ ($$*)}"; [ $$# -eq 0 ]

.PHONY: $(addprefix ci-grade.,$(CI_GRADES)) $(addprefix ci-eco.,$(CI_ECOS))
$(addprefix ci-grade.,$(CI_GRADES)): ci-grade.%:
	$(MAKE) ci-grade GRADE=$* NUM_THREADS=$(CI_THREADS) SIGNOFF_JOBS=$(CI_THREADS) CHECKS_THREADS=$(CI_THREADS)

$(addprefix ci-eco.,$(CI_ECOS)): ci-eco.%:
	$(MAKE) ci-eco GRADE=$* SIGNOFF_JOBS=$(CI_ECO_THREADS)

# ONE GRADE
ifeq ($(GRADE),gemv)
  CI_FUNCTION := lock,design,bench,coverage,mutants
  CI_PROOF    := equivalence equivalence-selftest
  CI_CHECKS   := vt-mix scan-shift xprop xprop-placed
else ifeq ($(GRADE),gemv_ras)
  CI_FUNCTION := lock,design,bench
  CI_PROOF    := equivalence module-proof module-proof-selftest
  CI_CHECKS   := vt-mix skid-proof skid-proof-selftest
else
  CI_FUNCTION := lock,design,bench
  CI_PROOF    := equivalence
  CI_CHECKS   := vt-mix
endif
ci_pass = @mkdir -p $(CI_MARKS) && touch $(CI_MARKS)/$(GRADE).$(1)

# A step's own make runs its goals one at a time, since the flow and the checks
# were written for that (the four-state runs share one folder of cell models).
ifdef CI_SERIAL
.NOTPARALLEL:
endif

.PHONY: ci-function ci-layout ci-proof ci-early ci-checks
ci-grade: ci-function ci-layout ci-proof ci-early ci-checks
ci-proof ci-early ci-checks: ci-layout

ci-function: $(if $(ECO_SOURCE_DIR),eco-sources)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only $(CI_FUNCTION) -j $(SIGNOFF_JOBS) --out $(BUILD_DIR)/signoff-ci
	$(call ci_pass,function)

# A level built from patched sources makes its copy once, before its bench and
# its flow start side by side. The released grade's floorplan is compared with
# the pins that the 1.2 GHz grade reads. The comparison makes that floorplan again, so it must follow the
# placement in the same folder and never run beside the other steps' makes.
ci-layout: $(if $(ECO_SOURCE_DIR),eco-sources)
	$(MAKE) place check-layout LAYOUT_STAGE=4_place CI_SERIAL=1
	$(if $(filter gemv,$(GRADE)),$(MAKE) pin-places-check CI_SERIAL=1)
	$(call ci_pass,layout)

ci-proof:
	$(MAKE) $(CI_PROOF) EQ_STAGE=4_place CI_SERIAL=1
	$(call ci_pass,proof)

ci-early:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(PNR_DIR)/4_place.def -j $(SIGNOFF_JOBS) --out $(BUILD_DIR)/signoff-early
	$(call ci_pass,early)

ci-checks:
	$(MAKE) $(CI_CHECKS) CHECKS_PLACED=$(PNR_DIR)/4_place CI_SERIAL=1
	$(call ci_pass,checks)

# An ECO level's patches apply to a copy of the released sources, and the bench
# passes on the patched RTL. Revision B builds ECO 1's patch, and ECO 2 adds its
# own on top. Their layouts and whole sign-off runs are in make signoff.
ci-eco:
	$(MAKE) eco-sources CI_SERIAL=1
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(BUILD_DIR)/signoff-ci
	$(call ci_pass,bench)

# Everything from a clean checkout to GDS and the hand-off views, then the whole
# sign-off run and the project's own checks on the routed layout.
# With no GRADE on the command line, every level runs in turn: both grades, ECO 1
# on the released layout, revision B, ECO 2 on revision B's layout, the compact
# derivative, its low-power revision and the parity-protected derivative.
ifeq ($(origin GRADE),file)
signoff:
	$(MAKE) signoff GRADE=gemv
	$(MAKE) signoff GRADE=gemv_fast
	$(MAKE) signoff GRADE=gemv_eco1
	$(MAKE) signoff GRADE=gemv_b
	$(MAKE) signoff GRADE=gemv_b_eco2
	$(MAKE) signoff GRADE=gemv_compact
	$(MAKE) signoff GRADE=gemv_compact_lp
	$(MAKE) signoff GRADE=gemv_ras
else
signoff: layout $(if $(filter gemv_ras,$(GRADE)),build/ras/frozen_start.def)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out $(BUILD_DIR)/signoff/$(GRADE)
	$(MAKE) signoff-checks
endif

signoff-checks:
	$(MAKE) vt-mix scan-shift xprop-placed idle-power checks-selftest $(if $(SPARE_STAGE),spares) $(if $(METAL_ECO),mask-layers) \
	  $(if $(REVISION_OF),$(if $(REVISION_PROOF),module-proof module-proof-selftest skid-proof skid-proof-selftest,equivalence-revision)) CHECKS_PLACED=$(PNR_DIR)/final CHECKS_SPEF=$(HANDOFF_DIR)/$(GRADE)_SS.spef

# The layer comparison finds a shape added to one layer of a copy, and fails on
# a file that it cannot read.
.PHONY: mask-layers
mask-layers: $(PNR_DIR)/final.gds
	$(MASK_LAYERS) --self-test --base $(PNR_DIR)/final.gds

.PHONY: spares spare-list
spares: $(PNR_DIR)/final.def
	$(SPARE_CHECK)
	$(SPARE_CHECK) --self-test

# doc/gemv_b_spares.txt and doc/gemv_b_eco2_spares.txt are generated by this
# target from each level's routed DEF, as the hand-off's list is, and committed.
spare-list: $(PNR_DIR)/final.def
	$(SPARE_CHECK) --list doc/$(GRADE)_spares.txt

# README PICTURE
# doc/gemv_layout.png and doc/gemv_fast_layout.png are generated by this target from
# each grade's routed DEF (cells, macros and signal wires, without supply nets and
# fill) and committed.
doc-picture: doc/$(GRADE)_units.png
doc-picture: $(PNR_DIR)/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(abspath $(PNR_DIR)/final.def) IMAGE_FILE=$(abspath doc/$(GRADE)_layout.png) \
	  IMAGE_ROUTING=1 IMAGE_RESOLUTION=0.45 openroad -no_splash -exit flow/picture.tcl > $(PNR_DIR)/picture_doc.log 2>&1 \
	  || { tail -20 $(PNR_DIR)/picture_doc.log; exit 1; }

# doc/gemv_compact_congestion.png is generated by this target from the DEF of
# the global-route stage: the open router routes the same placement globally
# with the flow's layers and track adjustments, and its congestion map is drawn.
.PHONY: congestion-picture
congestion-picture: $(PNR_DIR)/6_grt.def flow/congestion_picture.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(abspath $(PNR_DIR)/6_grt.def) IMAGE_FILE=$(abspath doc/$(GRADE)_congestion.png) \
	  REPORT_FILE=$(abspath $(PNR_DIR)/6_grt_open_congestion.rpt) openroad -no_splash -exit flow/congestion_picture.tcl \
	  > $(PNR_DIR)/picture_congestion.log 2>&1 || { tail -20 $(PNR_DIR)/picture_congestion.log; exit 1; }

# doc/gemv_b_spares.png is generated by this target from revision B's routed
# DEF, with the spare modules and their reach over the placement, and committed.
.PHONY: spare-picture
spare-picture: $(PNR_DIR)/final.def flow/spare_picture.py
	python3 flow/spare_picture.py --def $(PNR_DIR)/final.def --settings $(GRADE_SETTINGS) \
	  --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) --output doc/$(GRADE)_spares.png

# doc/gemv_eco1_patch.png and doc/gemv_eco1_patch_zoom.png are generated by
# this target from the released and the ECO's routed DEF, with the ECO's new
# cells in red, and committed.
.PHONY: eco-picture
eco-picture: $(PNR_DIR)/final.def flow/eco_picture.py
	python3 flow/eco_picture.py --released $(ECO_BASE_DIR)/final.def --eco $(PNR_DIR)/final.def \
	  --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) --output doc/$(GRADE)_patch.png
	python3 flow/eco_picture.py --released $(ECO_BASE_DIR)/final.def --eco $(PNR_DIR)/final.def \
	  --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) --output doc/$(GRADE)_patch_zoom.png --zoom 125 45 172 75 --width 1000

# doc/gemv_b_eco2_patch.png and doc/gemv_b_eco2_patch_zoom.png are generated by
# this target from revision B's and ECO 2's routed DEF, with the rewired cells
# and the wires of the changed nets, and committed.
.PHONY: metal-eco-picture
metal-eco-picture: $(PNR_DIR)/final.def flow/metal_eco_picture.py
	python3 flow/metal_eco_picture.py --released $(ECO_BASE_DIR)/final.def --eco $(PNR_DIR)/final.def \
	  --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) --output doc/$(GRADE)_patch.png
	python3 flow/metal_eco_picture.py --released $(ECO_BASE_DIR)/final.def --eco $(PNR_DIR)/final.def \
	  --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) --output doc/$(GRADE)_patch_zoom.png --zoom 133 47 173 69 --width 1200

# doc/gemv_units.png and doc/gemv_fast_units.png are generated by this rule from the
# placed DEF, with the cells coloured by unit and the SRAMs outlined, and committed.
doc/$(GRADE)_units.png: $(PNR_DIR)/4_place.def flow/unit_picture.py
	python3 flow/unit_picture.py --def $(PNR_DIR)/4_place.def --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) \
	  --output $@ > $(PNR_DIR)/picture_units.log 2>&1 || { tail -20 $(PNR_DIR)/picture_units.log; exit 1; }
