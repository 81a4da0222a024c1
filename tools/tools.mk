# SYNTHESIS, PLACE AND ROUTE, AND EQUIVALENCE TOOLS
SYNTHESIS   := gatesyn
PLACE_ROUTE := laypnr
EQUIVALENCE := eqcheck
HOOK_DIR    := $(CURDIR)/tools/hooks
export HOOK_DIR

# Wall time and peak memory of each run go to the stage's log.
TIMED = /usr/bin/time -f "elapsed %e s, peak memory %M kB" -a -o

# run_synthesis: netlist, reports and the stages that guide the equivalence check
define run_synthesis
	$(TIMED) $(SYN_DIR)/time.txt $(SYNTHESIS) $(CURDIR)/tools/synth.tcl > $(SYN_DIR)/synth.log 2>&1 || { tail -30 $(SYN_DIR)/synth.log; exit 1; }
endef

# run_reference: the RTL as word-level reference, and the registers that reset sets
define run_reference
	$(TIMED) $(SYN_DIR)/time.txt $(CURDIR)/tools/equivalence.sh reference > $(SYN_DIR)/reference.log 2>&1 || { tail -30 $(SYN_DIR)/reference.log; exit 1; }
endef

# run_layout STAGE: one stage script of flow/
define run_layout
	$(TIMED) $(PNR_DIR)/$(1).time $(PLACE_ROUTE) -no_splash -threads $(NUM_THREADS) -exit -log $(PNR_DIR)/$(1).log $(CURDIR)/flow/$(2).tcl > /dev/null 2>&1 || { tail -40 $(PNR_DIR)/$(1).log; exit 1; }
endef

# run_equivalence NETLIST: the flow's last netlist against the RTL; only exit 0 passes
define run_equivalence
	$(TIMED) $(EQ_DIR)/time.txt $(CURDIR)/tools/equivalence.sh prove $(1) $(EQ_DIR)/run > $(EQ_DIR)/equivalence.log 2>&1 || { cat $(EQ_DIR)/equivalence.log; exit 1; }
endef

# run_equivalence_selftest NETLIST: the same job on a copy with r_valid inverted must find the difference
define run_equivalence_selftest
	$(CURDIR)/tools/equivalence.sh selftest $(1) $(EQ_DIR)/selftest > $(EQ_DIR)/selftest.log 2>&1 || { cat $(EQ_DIR)/selftest.log; exit 1; }
	@tail -2 $(EQ_DIR)/selftest.log
endef

# run_equivalence_against SYN_DIR: this level's synthesis against the RTL of the level built in SYN_DIR
define run_equivalence_against
	$(TIMED) $(EQ_DIR)/against_time.txt $(CURDIR)/tools/equivalence.sh against $(1) $(NETLIST) $(EQ_DIR)/against > $(EQ_DIR)/against.log 2>&1 || { cat $(EQ_DIR)/against.log; exit 1; }
	@cat $(EQ_DIR)/against.log
endef
