# ===========================================================================
# signoff.mk
# Full rebuild and sign-off of both levels
# ===========================================================================

# make signoff takes both levels from the checkout to GDS, the top ECO
# included, runs the sign-off command at each level and then the project's
# own checks, and ends with one verdict line for each. Every stage runs at
# SIGNOFF_CORES threads, so that a rerun repeats.
SIGNOFF_CORES ?= 8
SIGNOFF_LOGS  ?= $(GRADE_BUILD)/signoff_logs

SIGNOFF_STEPS = \
  "lane-layout"         "$(MAKE) --no-print-directory lane-final lane-views NUM_CORES=$(SIGNOFF_CORES)" \
  "$(LANE_NAME)"         "signoff run signoff/$(LANE_NAME).toml" \
  "top-layout"          "$(MAKE) --no-print-directory top-final top-eco NUM_CORES=$(SIGNOFF_CORES)" \
  "$(CLUSTER_NAME)"      "signoff run signoff/$(CLUSTER_NAME).toml" \
  "scan-flush-lane"     "$(MAKE) --no-print-directory -f checks/checks.mk scan-flush-lane CHECKS_LANE_ODB=$(LANE_RESULTS)/6_final.odb" \
  "scan-flush-top"      "$(MAKE) --no-print-directory -f checks/checks.mk scan-flush-top CHECKS_LANE_ODB=$(LANE_RESULTS)/6_final.odb CHECKS_TOP_ODB=$(CLUSTER_ECO_RESULTS)/6_final.odb" \
  "fourstate"           "$(MAKE) --no-print-directory fourstate" \
  "slvt-share"          "$(MAKE) --no-print-directory -f checks/checks.mk slvt-share CHECKS_LANE_ODB=$(LANE_RESULTS)/6_final.odb CHECKS_TOP_ODB=$(CLUSTER_ECO_RESULTS)/6_final.odb" \
  "partition-geometry"  "$(MAKE) --no-print-directory -f checks/checks.mk partition-geometry CHECKS_LANE_ODB=$(LANE_RESULTS)/6_final.odb CHECKS_TOP_ODB=$(CLUSTER_ECO_RESULTS)/6_final.odb" \
  "spine-latency"       "$(MAKE) --no-print-directory -f checks/checks.mk spine-latency" \
  "flat-timing-func"    "$(MAKE) --no-print-directory flat-timing" \
  "flat-timing-shift"   "$(MAKE) --no-print-directory flat-timing-shift" \
  "handoff"             "$(MAKE) --no-print-directory handoff NUM_CORES=$(SIGNOFF_CORES) HANDOFF_VIEWS_CHECK=0" \
  "views-check"         "$(MAKE) --no-print-directory views-check"

# A level's layout that fails stops nothing: its sign-off run then fails on
# the missing files, and the closing lines say so.
.PHONY: signoff
signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	@set -- $(SIGNOFF_STEPS); rm -f $(SIGNOFF_LOGS)/verdicts.txt; \
	while [ $$# -gt 0 ]; do \
	  name=$$1; command=$$2; shift 2; \
	  echo "=== $$name: $$command"; start=$$(date +%s); \
	  sh -c "$$command" > $(SIGNOFF_LOGS)/$$name.log 2>&1; status=$$?; \
	  tail -n 3 $(SIGNOFF_LOGS)/$$name.log; \
	  minutes=$$(( ($$(date +%s) - start) / 60 )); \
	  if [ $$status -eq 0 ]; then result=PASS; else result=FAIL; fi; \
	  case $$name in $(LANE_NAME)|$(CLUSTER_NAME)) \
	    result=$$(grep -o 'SIGNOFF [A-Z]*' $(SIGNOFF_LOGS)/$$name.log | tail -n 1); \
	    test -n "$$result" || result="SIGNOFF ERROR (no verdict)";; \
	  esac; \
	  echo "$$name: $$result ($$minutes min)" >> $(SIGNOFF_LOGS)/verdicts.txt; \
	done; \
	echo "=== verdicts (commit $$(git rev-parse --short HEAD 2>/dev/null || echo unknown), grade $(GRADE), $(SIGNOFF_CORES) threads)"; \
	cat $(SIGNOFF_LOGS)/verdicts.txt; \
	! grep -v -e ': PASS' -e ': SIGNOFF PASS' $(SIGNOFF_LOGS)/verdicts.txt > /dev/null
