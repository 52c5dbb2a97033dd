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

# -----------------------------------------------------------------------------
# Link-array proofs (top survivors 0 and 24)
# -----------------------------------------------------------------------------
# rtu_egress of release 5.0 with the link array's two-state model and its
# read gate inside both designs, so that an address without a read edge
# reaches nothing that is compared
LINKS_PROOF = PLATFORM_DIR=$(REAL_BUILD)/platform SYNTHESIS_TOOL=$(SYNTHESIS_TOOL) \
              EQUIVALENCE_TOOL=$(EQUIVALENCE_TOOL) RTL_DIR=$(LID8K_SRC)/rtl \
              MODELS=tests/cases/proof_fakeregfile_128x64.v \
              bash tools/mutant_proof.sh $(MUTANT_DIR)
LINKS_ARGS  = rtu_egress core_clk rst_n enables

# The set-up proves the released egress equal to itself, and must end not
# equal (exit 1, not 2) on a mutant that reads the neighbouring word
.PHONY: mutant-links-case mutant-links
mutant-links-case: $(PLATFORM) $(LID8K_STAMP)
	$(LINKS_PROOF) links_control $(LINKS_ARGS) none scan_en
	$(LINKS_PROOF) links_read_address $(LINKS_ARGS) \
	    tests/cases/mutant_links_read_address.patch scan_en; \
	status=$$?; [ $$status -eq 1 ] || \
	    { echo "mutant-links-case: wanted exit 1 on the wrong read address, got $$status"; exit 1; }

# The survivors as drawn, one VL each. Their attempts end without an answer
# (runs/mutant_survivors.rst, section 12), so this target reports and does
# not fail.
mutant-links: $(PLATFORM) $(LID8K_STAMP)
	-PROOF_THREADS=6 PROOF_WALL_S=3600 $(LINKS_PROOF) links_top0_more_vl2 $(LINKS_ARGS) \
	    tests/cases/mutant_top0_more_vl2.patch scan_en
	-PROOF_THREADS=6 PROOF_WALL_S=3600 $(LINKS_PROOF) links_top24_dequeue_vl5 $(LINKS_ARGS) \
	    tests/cases/mutant_top24_dequeue_vl5.patch scan_en
