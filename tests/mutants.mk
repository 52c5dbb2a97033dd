# =============================================================================
# mutants.mk : proofs of the surviving mutants that no test can see
# =============================================================================

# The RTL of the release that the own checks read (RELEASE)
MUTANT_DIR   = $(REAL_BUILD)/mutant_proofs
MUTANT_RTL   = $(if $(CHECK_SOURCES),$(ECO_SRC)/rtl,rtl)
MUTANT_PROOF = PLATFORM_DIR=$(REAL_BUILD)/platform SYNTHESIS_TOOL=$(SYNTHESIS_TOOL) \
               EQUIVALENCE_TOOL=$(EQUIVALENCE_TOOL) RTL_DIR=$(MUTANT_RTL) \
               bash tools/mutant_proof.sh $(MUTANT_DIR)

# Each mutated copy is rebuilt from the released RTL with its patch in
# tests/cases. Only a proof that ends in the checker's exit 0 passes.
.PHONY: mutant-proofs mutant-pins
mutant-proofs: $(PLATFORM) $(CHECK_SOURCES)
	$(MUTANT_PROOF) port17_e3_reset rtu_lookup_reset clk core_rst_n cells \
	    tests/cases/mutant_port17_e3_reset.patch

# The four mutants that change only macro pins. Their attempts are expected to
# end not equivalent at the pin, so this target reports and does not fail.
mutant-pins: $(PLATFORM) $(CHECK_SOURCES)
	-$(MUTANT_PROOF) top0_more rtu_egress core_clk rst_n enables \
	    tests/cases/mutant_top0_more.patch scan_en
	-$(MUTANT_PROOF) top24_dequeue rtu_egress core_clk rst_n enables \
	    tests/cases/mutant_top24_dequeue.patch scan_en
	-$(MUTANT_PROOF) top17_group_ce rtu_lookup clk rst_n cells \
	    tests/cases/mutant_top17_group_ce.patch
	-$(MUTANT_PROOF) top94_lft_bank rtu_lookup clk rst_n cells \
	    tests/cases/mutant_top94_lft_bank.patch
