# ===========================================================================
# tests.mk
# Test targets beside the sign-off bench
# ===========================================================================

FOURSTATE_RTL   ?= rtl
FOURSTATE_BUILD ?= $(GRADE_BUILD)/fourstate

.PHONY: fourstate

fourstate:
	sh tests/fourstate/run_fourstate.sh $(FOURSTATE_RTL) $(FOURSTATE_BUILD)
