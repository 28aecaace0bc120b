# MUTANT PROOFS
# The survivors of the mutant check are proved equal to the design at the ports of the
# unit that they sit in, on the sources of the newest release (release 1.5, from
# eco4-source). The names keep release 1.1's mutant numbers, which are 14, 25 and 105 in
# release 1.5's mutant list (108 in release 1.4's). Every proof must also fail on a mutant that does change those
# ports (mutant-proofs-bad). PROOFS_RTL=$(ECO_SRC)/rtl PROOFS_DESIGN=$(ECO_DESIGN) runs them
# on release 1.1's sources.
PROOFS_DIR ?= $(BUILD)/proofs
PROOFS_SRC = tests/proofs
PROOFS_RTL ?= $(ECO4_SRC)/rtl
PROOFS_DESIGN ?= $(ECO4_DESIGN)
PROOFS_WALL_S ?= 600

# SRAM MODELS
# The fault hooks of the bench's models use strings and instance paths, which the proof
# front end cannot read. They are taken out, which leaves the fault-free macro.
PROOF_MODELS = $(addprefix $(PROOFS_DIR)/models/,fakeregfile_128x64.sv fakeregfile_64x64.sv fakeram7_64x256.sv)

$(PROOFS_DIR)/models/%.sv: tb/models/%.sv
	mkdir -p $(@D)
	sed -e '/^  function automatic/,/^  endfunction/d' -e 's/stored_word(\([a-z_]*\))/mem[\1]/' \
	  -e 's/pin_mask(\([a-z_]*\))/\1/g' $< > $@.new
	! grep -n 'dbp_fault_pkg\|stored_word\|pin_mask' $@.new
	mv $@.new $@

# SBY RUN
# $(1) target, $(2) run folder, $(3) proof folder, $(4) patch or nothing, $(5) .sby file,
# $(6) PASS, or FAIL for a bad mutant. The run folder holds the release RTL, the models,
# the proof's own files and the patched unit, renamed with _mutant. SBY works in a folder
# beside them named after the .sby file. From release 1.3 on the block also holds the test
# point unit, which is added to a whole-block file list, and the table wrappers have the
# test bypass, which TEST_BYPASS holds off in the miters. TMPDIR is set short because abc can
# hang under a long one when TERM is unset, as in CI.
define proof_sby
	@set -e; rm -rf $(2); mkdir -p $(2); \
	cp $(PROOFS_RTL)/*.sv $(BENCH_CELLS) $(PROOF_MODELS) $(3)/*.sv $(3)/*.sby $(2)/; \
	$(if $(4),unit=$$(sed -n 's#^+++ b/rtl/\([a-z0-9_]*\)\.sv.*#\1#p' $(4)); \
	  patch --quiet --no-backup-if-mismatch -r - -o - $(PROOFS_RTL)/$$unit.sv < $(4) > $(2)/$${unit}_mutant.sv; \
	  sed -i "s/^module $$unit /module $${unit}_mutant /" $(2)/$${unit}_mutant.sv; \
	  grep -q "^module $${unit}_mutant " $(2)/$${unit}_mutant.sv;) \
	if [ -f $(2)/dbp_test_points.sv ]; then \
	  sed -i 's/ ragwort_dbp\.sv / dbp_test_points.sv ragwort_dbp.sv /; s/^ragwort_dbp\.sv$$/dbp_test_points.sv\nragwort_dbp.sv/; s/^read_slang /read_slang -DTEST_BYPASS /' $(2)/$(5); \
	fi; \
	start=$$(date +%s); status=0; \
	( cd $(2) && TMPDIR=/tmp timeout $(PROOFS_WALL_S) sby -f $(5) ) > $(2)/sby.log 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	done_line=$$(grep -o 'DONE ([A-Z]*, rc=[0-9]*)' $(2)/sby.log | tail -n 1 || true); \
	if [ "$(6)" = PASS ] && [ $$status -eq 0 ] && [ "$$done_line" = "DONE (PASS, rc=0)" ]; then \
	  how=$$(grep -o 'successful proof by k-induction\|engine_0 (abc pdr) returned PASS' $(2)/sby.log | head -n 1 || true); \
	  echo "$(1): PASS ($$how, $$done_line, $$seconds s)"; \
	elif [ "$(6)" = FAIL ] && [ $$status -eq 2 ] && [ "$$done_line" = "DONE (FAIL, rc=2)" ]; then \
	  where=$$(grep -o 'failed assertion .* step [0-9]*' $(2)/sby.log | head -n 1 | sed 's/.* at //' || true); \
	  echo "$(1): PASS (the proof failed on the bad mutant at $$where, $$done_line, $$seconds s)"; \
	else \
	  tail -n 15 $(2)/sby.log; \
	  echo "$(1): FAIL (expected $(6), got $${done_line:-no result}, exit $$status, $$seconds s)"; \
	  exit 1; \
	fi
endef

# MUTANT 13
# The tbl2 table and its engine, with the block's reset behaviour checked on the block.
mutant-proof-13: $(PROOFS_DESIGN) $(PROOF_MODELS)
	$(call proof_sby,$@ reset,$(PROOFS_DIR)/mutant13_reset,$(PROOFS_SRC)/mutant13,,reset.sby,PASS)
	$(call proof_sby,$@,$(PROOFS_DIR)/mutant13,$(PROOFS_SRC)/mutant13,$(PROOFS_SRC)/mutant13/mutant.patch,miter.sby,PASS)

mutant-proof-13-bad: $(PROOFS_DESIGN) $(PROOF_MODELS)
	$(call proof_sby,$@,$(PROOFS_DIR)/mutant13_bad,$(PROOFS_SRC)/mutant13,$(PROOFS_SRC)/mutant13/bad.patch,miter.sby,FAIL)

# MUTANT 24
mutant-proof-24: $(PROOFS_DESIGN) $(PROOF_MODELS)
	$(call proof_sby,$@,$(PROOFS_DIR)/mutant24,$(PROOFS_SRC)/mutant24,$(PROOFS_SRC)/mutant24/mutant.patch,miter.sby,PASS)

mutant-proof-24-bad: $(PROOFS_DESIGN) $(PROOF_MODELS)
	$(call proof_sby,$@,$(PROOFS_DIR)/mutant24_bad,$(PROOFS_SRC)/mutant24,$(PROOFS_SRC)/mutant24/bad.patch,miter.sby,FAIL)

# MUTANT 108
# The dat0 engine has no macro behind it in its proof, which runs in the equivalence
# checker (tools/proofs.mk).
include tools/proofs.mk

# ALL
mutant-proofs: mutant-proof-13 mutant-proof-24 mutant-proof-108

mutant-proofs-bad: mutant-proof-13-bad mutant-proof-24-bad mutant-proof-108-bad

.PHONY: mutant-proofs mutant-proofs-bad mutant-proof-13 mutant-proof-13-bad mutant-proof-24 mutant-proof-24-bad
