# Fill probe of the write buffer and the record queue on the bench, included by the project's
# Makefile. A simulation reaches fills but bounds none of them.

FILL_PROBE_PROJECT := $(patsubst %/,%,$(dir $(patsubst %/,%,$(dir $(realpath $(lastword $(MAKEFILE_LIST)))))))
FILL_PROBE_RUNS ?= basic,workload,forwarding,cm,psn,skew,flush,reset_tap,reset_core,reset_ring,backpressure +carry,lanes_and_ring

.PHONY: fill-probe fill-probe-bad

fill-probe:
	bash $(FILL_PROBE_PROJECT)/scripts/fill_probe.sh $(FILL_PROBE_PROJECT) $(FILL_PROBE_PROJECT)/build/fill_probe "$(FILL_PROBE_RUNS)"

# One more credit of the record queue in the merge must overfill the queue, which stops the runs.
fill-probe-bad:
	! bash $(FILL_PROBE_PROJECT)/scripts/fill_probe.sh $(FILL_PROBE_PROJECT) $(FILL_PROBE_PROJECT)/build/fill_probe_bad \
	  backpressure,forwarding $(FILL_PROBE_PROJECT)/tests/cases/queue_credit_17.patch
