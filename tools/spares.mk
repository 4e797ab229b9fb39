# ============================================================================
# spares.mk: equivalence of release 3.2, spares left out
# ============================================================================

# eqcheck refuses registers that nothing reads beside paired ones, and every
# spare flop and clock gate is one. The proofs of 3.2 therefore run on copies
# of the netlists without the spare_* cells, and only after the spare check
# (its connection part) has shown each of them tied at its inputs and open
# at its outputs, on no chain and no clock net: the RTL
# proof as for every release, and the paired proof with 3.1's routed netlist
# as its reference.
ifeq ($(SPARES),1)
EQCHECK_LAYOUT_START := $(SPARES_START)/5_route.v
EQCHECK_NET := $(SPARES_PROOF_NET)
EQCHECK_STRIP += ; s/^\s*\S+\s+spare_c\d+_\w+\s*\([^;]*\);\n//mg
equivalence: check-spare-connections $(SPARES_START)/5_route.v
endif
