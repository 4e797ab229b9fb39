# ============================================================================
# resets.mk: equivalence of release 3.3, unused spares left out
# ============================================================================

# As for 3.2, eqcheck refuses registers that nothing reads beside paired
# ones, so both proofs run on copies of the routed netlist without the
# spare_* cells that the edits do not take (resets/eco.csv names those that
# they take, RESETS_USED): the RTL proof against 3.3's sources, and the paired proof with
# 3.3's own synthesized netlist as its reference. A spare left out that
# drove anything would leave its load undriven, and the proofs fail on it.
ifeq ($(RESETS),1)
EQCHECK_NET := $(BUILD)/5_route.v
EQCHECK_STRIP += ; s/^\s*\S+\s+(?!(?:$(subst $(space),|,$(strip $(RESETS_USED))))\s)spare_c\d+_\w+\s*\([^;]*\);\n//mg
endif
