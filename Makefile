DESIGN_TOP   := gemv
NUM_THREADS  ?= 4
BUILD_DIR    ?= build
SYN_DIR      := $(BUILD_DIR)/syn
PNR_DIR      := $(BUILD_DIR)/pnr
EQ_DIR       := $(BUILD_DIR)/equivalence
STAMP_DIR    := $(BUILD_DIR)/stamps
HANDOFF_DIR  := $(BUILD_DIR)/handoff

# DESIGN
RTL_FILES ?= rtl/gemv_pkg.sv $(filter-out rtl/gemv_pkg.sv,$(sort $(wildcard rtl/*.sv)))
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
SLOW_LIBS  := $(SYN_LIBS)
FAST_LIBS  := $(foreach vt,$(SYN_VT),$(call fast_libs,$(vt)))
MACRO_LIBS := $(LIB_DIR)/fakeram7_256x32.lib $(LIB_DIR)/fakeregfile_64x64.lib
TECH_LEF   := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SC_LEFS    := $(foreach tag,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
SC_GDS     := $(foreach tag,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt

NETLIST       := $(SYN_DIR)/$(DESIGN_TOP).v
LAYOUT_STAGE  ?= 4_place
EQ_STAGE      ?= 4_place

export DESIGN_TOP NUM_THREADS RTL_FILES SDC_FUNC SDC_SHIFT PLATFORM_DIR SYN_LIBS SLOW_LIBS FAST_LIBS MACRO_LIBS
export TECH_LEF SC_LEFS MACRO_LEFS NETLIST
export SYN_DIR := $(abspath $(SYN_DIR))
export PNR_DIR := $(abspath $(PNR_DIR))
export EQ_DIR  := $(abspath $(EQ_DIR))
export HANDOFF_DIR := $(abspath $(HANDOFF_DIR))

include tools/tools.mk

LAYOUT_COMMON  := flow/common.tcl flow/settings.tcl $(wildcard $(HOOK_DIR)/*.tcl)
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

# CONTENT STAMPS
# A stage runs again only when the content of its inputs or settings changes:
# each stamp is rewritten on every call but keeps its date while its sums stay.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

$(STAMP_DIR)/syn.sha256: FORCE
	$(call content_stamp,$(RTL_FILES) $(SDC_FUNC) tools/synth.tcl tools/equivalence.sh,$(SYN_VT) $(SYN_LIBS) $(MACRO_LIBS))

$(STAMP_DIR)/floorplan.sha256: $(NETLIST) FORCE
	$(call content_stamp,$(NETLIST) $(SDC_FUNC) flow/floorplan.tcl $(LAYOUT_COMMON),$(SLOW_LIBS))

$(STAMP_DIR)/pdn.sha256: $(PNR_DIR)/1_floorplan.odb FORCE
	$(call content_stamp,$(PNR_DIR)/1_floorplan.odb flow/pdn.tcl $(LAYOUT_COMMON),)

$(STAMP_DIR)/gpl.sha256: $(PNR_DIR)/2_pdn.odb $(SYN_DIR)/reset_registers.txt FORCE
	$(call content_stamp,$(PNR_DIR)/2_pdn.odb $(SYN_DIR)/reset_registers.txt flow/gpl.tcl flow/scan.tcl flow/checks.tcl $(LAYOUT_COMMON),)

$(STAMP_DIR)/place.sha256: $(PNR_DIR)/3_gpl.odb FORCE
	$(call content_stamp,$(PNR_DIR)/3_gpl.odb flow/place.tcl $(LAYOUT_COMMON),)

$(STAMP_DIR)/cts.sha256: $(PNR_DIR)/4_place.odb FORCE
	$(call content_stamp,$(PNR_DIR)/4_place.odb flow/cts.tcl $(LAYOUT_COMMON) $(LAYOUT_REPORTS),$(FAST_LIBS))

$(STAMP_DIR)/grt.sha256: $(PNR_DIR)/5_cts.odb FORCE
	$(call content_stamp,$(PNR_DIR)/5_cts.odb flow/grt.tcl $(LAYOUT_COMMON) $(LAYOUT_REPORTS),)

$(STAMP_DIR)/route.sha256: $(PNR_DIR)/6_grt.odb FORCE
	$(call content_stamp,$(PNR_DIR)/6_grt.odb flow/drt.tcl $(LAYOUT_COMMON) $(LAYOUT_REPORTS),)

# ECO_PARASITICS may name a sign-off run's parasitics folder for the ECO round.
$(STAMP_DIR)/eco.sha256: $(PNR_DIR)/7_route.odb FORCE
	$(call content_stamp,$(PNR_DIR)/7_route.odb flow/eco.tcl $(LAYOUT_COMMON) $(LAYOUT_REPORTS),$(ECO_PARASITICS))

$(STAMP_DIR)/gds.sha256: $(PNR_DIR)/8_eco.odb FORCE
	$(call content_stamp,$(PNR_DIR)/final.def flow/gds.py,$(SC_GDS) $(KLAYOUT_TECH))

$(STAMP_DIR)/handoff.sha256: $(PNR_DIR)/final.gds FORCE
	$(call content_stamp,$(PNR_DIR)/final.odb $(PNR_DIR)/final.gds flow/handoff.tcl scripts/scan_chains.py $(SDC_FUNC) $(SDC_SHIFT) $(LAYOUT_COMMON),)

$(STAMP_DIR)/equivalence.sha256: $(PNR_DIR)/$(EQ_STAGE).v $(SYN_DIR)/reset_registers.txt FORCE
	$(call content_stamp,$(PNR_DIR)/$(EQ_STAGE).v $(SYN_DIR)/reference/ref.v tools/equivalence.sh,)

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

$(PNR_DIR)/final.def: $(PNR_DIR)/8_eco.odb ;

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

# HAND-OFF VIEWS
# One session a corner, from a copy of the constraints without the port driving
# cells, which the timing views would otherwise count into every arc.
$(HANDOFF_DIR)/manifest.txt: $(STAMP_DIR)/handoff.sha256
	@rm -rf $(HANDOFF_DIR)
	@mkdir -p $(HANDOFF_DIR)/work
	grep -v '^ *set_driving_cell' $(SDC_FUNC) > $(HANDOFF_DIR)/work/$(DESIGN_TOP)_views.sdc
	HANDOFF_CORNER=SS $(call run_layout,handoff_SS,handoff)
	HANDOFF_CORNER=FF $(call run_layout,handoff_FF,handoff)
	HANDOFF_CORNER=SS HANDOFF_MODE=shift $(call run_layout,handoff_shift,handoff)
	python3 scripts/scan_chains.py $(PNR_DIR)/final.v --order $(HANDOFF_DIR)/$(DESIGN_TOP)_scan_chains.txt \
	  > $(HANDOFF_DIR)/work/scan_chains.log || { cat $(HANDOFF_DIR)/work/scan_chains.log; exit 1; }
	cp $(PNR_DIR)/final.gds $(HANDOFF_DIR)/$(DESIGN_TOP).gds
	cp $(PNR_DIR)/final.v $(HANDOFF_DIR)/$(DESIGN_TOP).v
	cd $(HANDOFF_DIR) && sha256sum $(DESIGN_TOP)* > manifest.txt
	@cat $(HANDOFF_DIR)/manifest.txt

# EQUIVALENCE
equivalence: $(EQ_DIR)/pass
$(EQ_DIR)/pass: $(STAMP_DIR)/equivalence.sha256
	@mkdir -p $(EQ_DIR)
	@rm -f $@ $(EQ_DIR)/time.txt
	$(call run_equivalence,$(PNR_DIR)/$(EQ_STAGE).v)
	@cat $(EQ_DIR)/equivalence.log
	@touch $@

equivalence-selftest: $(PNR_DIR)/$(EQ_STAGE).v $(SYN_DIR)/reset_registers.txt
	@mkdir -p $(EQ_DIR)
	$(call run_equivalence_selftest,$(PNR_DIR)/$(EQ_STAGE).v)

# LAYOUT CHECK AND PICTURE
check-layout: $(PNR_DIR)/$(LAYOUT_STAGE).def $(SYN_DIR)/reset_registers.txt
	python3 scripts/check_layout.py --def $(PNR_DIR)/$(LAYOUT_STAGE).def --settings flow/settings.tcl \
	  --floorplan $(PNR_DIR)/1_floorplan.json --resets $(SYN_DIR)/reset_registers.txt --lef $(SC_LEFS) $(MACRO_LEFS)
	python3 scripts/check_layout.py --self-test --def $(PNR_DIR)/$(LAYOUT_STAGE).def --settings flow/settings.tcl \
	  --floorplan $(PNR_DIR)/1_floorplan.json --resets $(SYN_DIR)/reset_registers.txt --lef $(SC_LEFS) $(MACRO_LEFS)

picture: $(PNR_DIR)/$(DESIGN_TOP)_placed.png
$(PNR_DIR)/$(DESIGN_TOP)_placed.png: $(PNR_DIR)/4_place.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(abspath $<) IMAGE_FILE=$(abspath $@) \
	  openroad -no_splash -exit flow/picture.tcl > $(PNR_DIR)/picture.log 2>&1 || { tail -20 $(PNR_DIR)/picture.log; exit 1; }

clean-layout:
	rm -rf $(PNR_DIR) $(EQ_DIR) $(HANDOFF_DIR) $(STAMP_DIR)/floorplan.sha256 $(STAMP_DIR)/pdn.sha256 \
	  $(STAMP_DIR)/gpl.sha256 $(STAMP_DIR)/place.sha256 $(STAMP_DIR)/cts.sha256 $(STAMP_DIR)/grt.sha256 \
	  $(STAMP_DIR)/route.sha256 $(STAMP_DIR)/eco.sha256 $(STAMP_DIR)/gds.sha256 $(STAMP_DIR)/handoff.sha256 \
	  $(STAMP_DIR)/equivalence.sha256

include scripts/checks.mk

# SIGN-OFF
# The machine's sign-off command judges what the flow builds; each group run gets
# its own output folder, since a run empties the folder it writes to.
SIGNOFF        ?= signoff
SIGNOFF_CONFIG := signoff/gemv.toml
SIGNOFF_JOBS   ?= 4

.PHONY: ci signoff signoff-checks doc-picture

# Landing checks: function on the RTL, the flow through placement with the proof
# of the placed netlist against the RTL and its self-test, the early sign-off run
# on the placed DEF, and the floorplan, scan and threshold-voltage targets.
ci:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(BUILD_DIR)/signoff-ci
	$(MAKE) place check-layout LAYOUT_STAGE=4_place
	$(MAKE) equivalence equivalence-selftest EQ_STAGE=4_place
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(PNR_DIR)/4_place.def -j $(SIGNOFF_JOBS) --out $(BUILD_DIR)/signoff-early
	$(MAKE) vt-mix scan-shift xprop xprop-placed CHECKS_PLACED=$(PNR_DIR)/4_place
	@echo "ci: 5 passed, 0 failed"

# Everything from a clean checkout to GDS and the hand-off views, then the whole
# sign-off run and the project's own checks on the routed layout.
signoff: layout
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out $(BUILD_DIR)/signoff/gemv
	$(MAKE) signoff-checks

signoff-checks:
	$(MAKE) vt-mix scan-shift xprop-placed idle-power checks-selftest \
	  CHECKS_PLACED=$(PNR_DIR)/final CHECKS_SPEF=$(HANDOFF_DIR)/$(DESIGN_TOP)_SS.spef

# README PICTURE
# doc/gemv_layout.png is generated by this target from the routed DEF (cells, macros and
# signal wires, without supply nets and fill) and committed.
doc-picture: doc/$(DESIGN_TOP)_units.png
doc-picture: $(PNR_DIR)/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(abspath $(PNR_DIR)/final.def) IMAGE_FILE=$(abspath doc/$(DESIGN_TOP)_layout.png) \
	  IMAGE_ROUTING=1 IMAGE_RESOLUTION=0.45 openroad -no_splash -exit flow/picture.tcl > $(PNR_DIR)/picture_doc.log 2>&1 \
	  || { tail -20 $(PNR_DIR)/picture_doc.log; exit 1; }

# doc/gemv_units.png is generated by this rule from the placed DEF, with the cells
# coloured by unit and the SRAMs outlined, and committed.
doc/$(DESIGN_TOP)_units.png: $(PNR_DIR)/4_place.def flow/unit_picture.py
	python3 flow/unit_picture.py --def $(PNR_DIR)/4_place.def --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) \
	  --output $@ > $(PNR_DIR)/picture_units.log 2>&1 || { tail -20 $(PNR_DIR)/picture_units.log; exit 1; }
