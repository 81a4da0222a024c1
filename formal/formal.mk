# FORMAL PROOFS
# A proof runs on a copy of the level's patched RTL, laid out as in the checkout with formal/ beside
# it, in the level's build folder. Only a proof passes: a failure, an undecided induction, a time-out
# or a missing tool fails the target.
SBY         ?= sby
FORMAL_JOBS := 1
FORMAL_DIR   = $(BUILD_DIR)/formal
SKID_FILES  := formal/kit_ports.v formal/formal_clock.v formal/gemv_rob_skid_check.sv formal/gemv_skid_formal.sv

# stage_skid DIR: the patched RTL, the clock gate model and the proof files, copied into DIR
define stage_skid
	@test "$(GRADE)" = gemv_ras || { echo "$@: the proof is written for GRADE=gemv_ras"; exit 1; }
	rm -rf $(1) && mkdir -p $(1)/rtl $(1)/tb $(1)/formal
	cp $(ECO_SOURCE_DIR)/rtl/*.sv $(1)/rtl/
	cp $(ECO_SOURCE_DIR)/tb/asap7_icg_model.sv $(1)/tb/
	cp $(SKID_FILES) $(1)/formal/
	cp formal/skid.sby $(1)/
endef

.PHONY: skid-proof skid-proof-selftest

# The output skid entry never holds a result when another arrives: a k-induction proof of the
# invariants, and cover traces that reach a full output buffer, an arrival behind it, all credit
# spent, a reset with a read in flight and the ROB clock gate closed.
skid-proof: eco-sources
	$(call stage_skid,$(FORMAL_DIR)/skid)
	cd $(FORMAL_DIR)/skid && $(SBY) -f -j $(FORMAL_JOBS) skid.sby proof reach > sby.log 2>&1 || { tail -30 sby.log; exit 1; }
	@test -e $(FORMAL_DIR)/skid/skid_proof/PASS && test -e $(FORMAL_DIR)/skid/skid_reach/PASS || { tail -30 $(FORMAL_DIR)/skid/sby.log; exit 1; }
	@grep -h -e 'summary: .*proof by' -e 'summary: .*reached cover' -e 'summary: Elapsed clock' -e 'DONE' $(FORMAL_DIR)/skid/sby.log

# The same proof on a copy whose credit count leaves reset at 3 must end in a trace of an arrival
# at a full skid entry.
skid-proof-selftest: eco-sources
	$(call stage_skid,$(FORMAL_DIR)/skid_planted)
	@test "$$(grep -c "credit <= 2'd2;" $(FORMAL_DIR)/skid_planted/rtl/gemv_rob.sv)" = 1 || { echo "$@: no single credit reset to plant in"; exit 1; }
	sed -i "s/credit <= 2'd2;/credit <= 2'd3;/" $(FORMAL_DIR)/skid_planted/rtl/gemv_rob.sv
	cd $(FORMAL_DIR)/skid_planted && { $(SBY) -f -j $(FORMAL_JOBS) skid.sby proof > sby.log 2>&1; echo $$? > sby.rc; }
	@test "$$(cat $(FORMAL_DIR)/skid_planted/sby.rc)" = 2 && test -e $(FORMAL_DIR)/skid_planted/skid_proof/FAIL && \
	  grep -q 'failed assertion .*skid_free.* step' $(FORMAL_DIR)/skid_planted/sby.log || \
	  { tail -30 $(FORMAL_DIR)/skid_planted/sby.log; echo "$@: the proof did not fail on the planted credit"; exit 1; }
	@grep -h -e 'failed assertion' -e 'DONE' $(FORMAL_DIR)/skid_planted/sby.log
	@echo "$@: PASS, the proof fails on the planted credit"
