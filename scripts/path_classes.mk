# Worst path of each path class on the routed database, setup at SS and hold at FF, each corner in a
# session of its own. PATHS_RUN and PATHS_COMMIT name the database in the report.

PATHS_SCRIPTS := $(patsubst %/,%,$(dir $(realpath $(lastword $(MAKEFILE_LIST)))))
PATHS_PROJECT := $(patsubst %/,%,$(dir $(PATHS_SCRIPTS)))
PATHS_BUILD := $(PATHS_PROJECT)/build/path_classes
PATHS_DEF ?= $(FINAL_DEF)
PATHS_PARASITICS ?= $(PATHS_PROJECT)/build/signoff/full/parasitics
PATHS_RUN ?= local
PATHS_COMMIT ?= $(shell git -C $(PATHS_PROJECT) rev-parse --short HEAD)
PATHS_THREADS ?= 4

# The report names the run and its commit, so it is written under build/ and goes to runs/ only when a
# run is recorded (RECORD=1, or make signoff SIGNOFF_FLAGS=--record).
PATHS_REPORTS = $(if $(filter 1,$(RECORD))$(filter --record,$(SIGNOFF_FLAGS)),$(PATHS_PROJECT)/runs,$(PATHS_BUILD))
PATHS_REPORT ?= $(PATHS_REPORTS)/path_classes.rst

PATHS_SESSIONS := func_SS func_FF shift_SS shift_FF

# PATHS_EXTRA names a file of further classes for a database that has them, such as an ECO's.
PATHS_EXTRA ?=
PATHS_SESSION = PATHS_DEF=$(PATHS_DEF) PATHS_PARASITICS=$(PATHS_PARASITICS) PATHS_THREADS=$(PATHS_THREADS) \
  PATHS_EXTRA=$(PATHS_EXTRA) FLOW_HOME=$(FLOW_HOME) openroad -no_splash -threads $(PATHS_THREADS) -exit $(PATHS_SCRIPTS)/path_classes.tcl

.PHONY: path-classes path-classes-bad

# The four sessions run side by side. The report is written only when every session has completed.
path-classes:
	test -s $(PATHS_DEF) && test -s $(PATHS_PARASITICS)/SS.spef && test -s $(PATHS_PARASITICS)/FF.spef
	mkdir -p $(PATHS_BUILD)
	status=0; jobs=""; \
	for session in $(PATHS_SESSIONS); do \
	  PATHS_MODE=$${session%_*} PATHS_CORNER=$${session#*_} PATHS_OUT=$(PATHS_BUILD)/$$session.tsv \
	    $(PATHS_SESSION) > $(PATHS_BUILD)/$$session.log 2>&1 & jobs="$$jobs $$!"; \
	done; \
	for job in $$jobs; do wait $$job || status=1; done; \
	for session in $(PATHS_SESSIONS); do grep -H -E '^FAIL|^path_classes' $(PATHS_BUILD)/$$session.log; done; \
	test $$status -eq 0
	PATHS_REPORT=$(PATHS_REPORT) PATHS_RESULTS=$(PATHS_BUILD) PATHS_RUN=$(PATHS_RUN) PATHS_COMMIT=$(PATHS_COMMIT) \
	  tclsh $(PATHS_SCRIPTS)/path_classes.tcl

# Two classes changed at SS: the key compare to registers that do not exist, and the connection loop
# from a key table SRAM, which reaches it through no path. Then the report from that session's
# results alone, which must stop without writing the file.
PATHS_BAD := $(PATHS_BUILD)/bad

path-classes-bad:
	test -s $(PATHS_DEF) && test -s $(PATHS_PARASITICS)/SS.spef
	rm -rf $(PATHS_BAD) && mkdir -p $(PATHS_BAD)
	PATHS_MODE=func PATHS_CORNER=SS PATHS_OUT=$(PATHS_BAD)/func_SS.tsv PATHS_ONLY="key_compare conn_loop" \
	  PATHS_OVERRIDE='key_compare to {{registers u_key_table/no_such_register*}} conn_loop from {{pins u_key_table/u_way0/u_macro/clk}}' \
	  $(PATHS_SESSION) > $(PATHS_BAD)/func_SS.log 2>&1; \
	  status=$$?; grep -E '^FAIL|failures' $(PATHS_BAD)/func_SS.log; \
	  test $$status -ne 0 && \
	  grep -q '^FAIL: key_compare: registers u_key_table/no_such_register\* match nothing$$' $(PATHS_BAD)/func_SS.log && \
	  grep -q '^FAIL: conn_loop: no setup path$$' $(PATHS_BAD)/func_SS.log
	PATHS_REPORT=$(PATHS_BAD)/path_classes.rst PATHS_RESULTS=$(PATHS_BAD) PATHS_RUN=bad PATHS_COMMIT=none \
	  tclsh $(PATHS_SCRIPTS)/path_classes.tcl > $(PATHS_BAD)/report.log 2>&1; \
	  status=$$?; grep -E '^FAIL|failures' $(PATHS_BAD)/report.log; \
	  test $$status -ne 0 && test ! -e $(PATHS_BAD)/path_classes.rst && \
	  grep -q '^FAIL: func at SS: .*func_SS.tsv ends before the session completed$$' $(PATHS_BAD)/report.log && \
	  grep -q '^FAIL: shift at FF: cannot read .*shift_FF.tsv$$' $(PATHS_BAD)/report.log
