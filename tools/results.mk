# BIST RESULTS IN EQCHECK
# Release 1.5's synthesis netlist against its patched RTL, with test_mode and scan_en at 0 and
# the synthesis stages as hints. The bad case ties a macro pin in a copy of the netlist, as for
# release 1.4. Against the routed netlist eqcheck finds no relation between the registers
# (exit 2 after 95 s), as for release 1.4, whose routed netlist keeps the release 1.0 training
# queue; sign-off's equiv proves that netlist equal to this one.
ECO4_EQUIV_TARGETS = eco4-equiv eco4-equiv-bad
$(ECO4_EQUIV_TARGETS): ECO3_EQUIV_RTL = $(ECO4_RTL)
$(ECO4_EQUIV_TARGETS): ECO3_EQUIV_STAGES = $(ECO4_DIR)/synth/stages
$(ECO4_EQUIV_TARGETS): ECO3_EQUIV_REFERENCE = rtl

eco4-equiv: $(ECO4_DESIGN)
	$(call eco3_equiv,$@,$(ECO4_NETLIST),$(ECO4_DIR)/equiv,0,)

eco4-equiv-bad: $(ECO4_DESIGN)
	@test -f $(ECO4_NETLIST) || { echo "$@: FAIL (netlist $(ECO4_NETLIST) is missing)"; exit 1; }
	@mkdir -p $(ECO4_DIR)/equiv_bad
	sed '/^ *[A-Za-z0-9_]* *\\$(ECO3_EQUIV_BAD_MACRO)\.u_macro /,/); *$$/ s/\.$(ECO3_EQUIV_BAD_PIN)([^()]*)/.$(ECO3_EQUIV_BAD_PIN)(1'"'"'b1)/' \
	  $(ECO4_NETLIST) > $(ECO4_DIR)/equiv_bad/tied.v
	@test "$$(diff $(ECO4_NETLIST) $(ECO4_DIR)/equiv_bad/tied.v | grep -c '^>')" -eq 1 \
	  || { echo "$@: FAIL (pin $(ECO3_EQUIV_BAD_PIN) of $(ECO3_EQUIV_BAD_MACRO) not tied exactly once)"; exit 1; }
	$(call eco3_equiv,$@,$(ECO4_DIR)/equiv_bad/tied.v,$(ECO4_DIR)/equiv_bad/run,1,Found difference for PO: $(ECO3_EQUIV_BAD_MACRO)\.)

.PHONY: $(ECO4_EQUIV_TARGETS)
