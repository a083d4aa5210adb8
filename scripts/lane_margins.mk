# LANE CAPTURE MARGINS
# Setup, hold, clock spread and pointer crossings of both lanes on the final DEF, with the sign-off
# extraction. Each corner runs in an openroad session of its own with only its own libraries.

LANE_SCRIPTS := $(patsubst %/,%,$(dir $(realpath $(lastword $(MAKEFILE_LIST)))))
LANE_PROJECT := $(patsubst %/,%,$(dir $(LANE_SCRIPTS)))
LANE_BUILD := $(LANE_PROJECT)/build/lane_margins
LANE_DEF ?= $(FINAL_DEF)
LANE_PARASITICS ?= $(LANE_PROJECT)/build/signoff/full/parasitics
LANE_SS_SPEF ?= $(LANE_PARASITICS)/SS.spef
LANE_FF_SPEF ?= $(LANE_PARASITICS)/FF.spef
LANE_RUN ?=
LANE_COMMIT ?= $(shell git -C $(LANE_PROJECT) rev-parse --short HEAD)
LANE_WINDOW ?= 200
LANE_THREADS ?= 4

# The reports carry session times and the name of the run, so they are written under build/ and go to
# runs/ only when a run is recorded (RECORD=1, or make signoff SIGNOFF_FLAGS=--record).
LANE_REPORTS = $(if $(filter 1,$(RECORD))$(filter --record,$(SIGNOFF_FLAGS)),$(LANE_PROJECT)/runs,$(LANE_BUILD))
LANE_REPORT ?= $(LANE_REPORTS)/lane_margins.rst
LANE_SUMMARY ?= $(LANE_REPORTS)/lane_margins_summary.rst

.PHONY: lane-margins lane-margins-bad

lane-margins lane-margins-bad: THREADS = $(LANE_THREADS)

# Both corner sessions side by side, then the report from their figures: $(1) folder, $(2) report,
# $(3) summary, $(4) half-width of the lane window in ps.
lane_margins_run = mkdir -p $(1) && rm -f $(1)/SS.figures $(1)/FF.figures; \
  LANE_CORNER=SS LANE_DEF=$(LANE_DEF) LANE_SPEF=$(LANE_SS_SPEF) LANE_WINDOW=$(4) LANE_FIGURES=$(1)/SS.figures \
    $(OPENROAD_CHECK) $(LANE_SCRIPTS)/lane_margins.tcl > $(1)/SS.log 2>&1 & ss=$$!; \
  LANE_CORNER=FF LANE_DEF=$(LANE_DEF) LANE_SPEF=$(LANE_FF_SPEF) LANE_WINDOW=$(4) LANE_FIGURES=$(1)/FF.figures \
    $(OPENROAD_CHECK) $(LANE_SCRIPTS)/lane_margins.tcl > $(1)/FF.log 2>&1 & ff=$$!; \
  wait $$ss; ss_status=$$?; wait $$ff; ff_status=$$?; \
  grep -h -E '^(FAIL|lane_margins)' $(1)/SS.log $(1)/FF.log; \
  LANE_BUILD=$(1) LANE_REPORT=$(2) LANE_SUMMARY=$(3) LANE_RUN='$(LANE_RUN)' LANE_COMMIT=$(LANE_COMMIT) \
    tclsh $(LANE_SCRIPTS)/lane_margins.tcl > $(1)/report.log 2>&1; report_status=$$?; \
  grep -E '^(FAIL|lane_margins)' $(1)/report.log; \
  test $$ss_status -eq 0 && test $$ff_status -eq 0 && test $$report_status -eq 0

lane-margins:
	test -s $(LANE_DEF) && test -s $(LANE_SS_SPEF) && test -s $(LANE_FF_SPEF)
	$(call lane_margins_run,$(LANE_BUILD),$(LANE_REPORT),$(LANE_SUMMARY),$(LANE_WINDOW))

# The same database with the window cut to 20 ps on either side of the edge. That is less than the
# 56 ps of uncertainty alone, so at each corner every capture flop of both lanes misses setup, hold
# or both.
lane-margins-bad:
	test -s $(LANE_DEF) && test -s $(LANE_SS_SPEF) && test -s $(LANE_FF_SPEF)
	mkdir -p $(LANE_BUILD)/bad
	($(call lane_margins_run,$(LANE_BUILD)/bad,$(LANE_BUILD)/bad/lane_margins.rst,$(LANE_BUILD)/bad/lane_margins_summary.rst,20)) \
	  > $(LANE_BUILD)/bad.log 2>&1; status=$$?; grep -E 'FAIL|failures' $(LANE_BUILD)/bad.log; \
	  test $$status -ne 0 && \
	  for lane in 'SS tapa' 'SS tapb' 'FF tapa' 'FF tapb'; do \
	    grep -q -E "^FAIL: $$lane (setup|hold): worst slack -" $(LANE_BUILD)/bad.log || exit 1; \
	  done && \
	  grep -q -E '^lane_margins: [0-9]+ failures' $(LANE_BUILD)/bad.log && \
	  ! grep -q -E '^FAIL: .*(crossing|clock|flops|parasitics|pulse|figure)' $(LANE_BUILD)/bad.log
