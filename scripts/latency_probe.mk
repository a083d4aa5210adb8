# Merge-to-pins latency probe, and the stall case at another FIFO depth, included by the project's
# Makefile. Both run the bench in the simulator outside the sign-off bench, which may not look inside
# the design.
#
# The probe (tests/latency/latency_probe.sv) is bound into the stitcher. It numbers core cycles as the
# bench does, by its count of rising edges, and matches every descriptor three times: at the lane pins
# (the edge that takes its second beat), at the merge output register (m_valid with m_desc) and at the
# pins (the first cycle in which rec_valid shows its record). Two figures come out of it:
#
# - merge to pins: the cycles from the one in which u_merge holds the descriptor to the one in which its
#   record is first presented, largest over the records without backpressure. Backpressure only adds
#   time in the record queue, so a record counts when rec_ready stayed high from its merge on and no
#   record that stays in the queue was ahead of it. The limit is the specification's (Flow stitcher
#   specification, section Latency). No stage count is assumed anywhere.
# - lane to merge: the fewest cycles from the lane pins to the merge output register, over all runs.
#   The sign-off bench cannot see the merge, so its figure bench_latency_cycles bounds the merge cycle
#   from the lane side with the constant LANE_TO_MERGE_CYCLES in tb/flow_stitcher_tb.sv. The probe fails
#   when that constant differs from what it measures.
#
# A stage added after the merge therefore raises bench_latency_cycles by one and the probe's merge-to-
# pins figure by one. A stage added before the merge moves the lane-to-merge time off the constant and
# fails the probe, instead of being absorbed by a calibration.
#
# make latency-probe measures 9 cycles from merge to pins against the limit of 11, so one or two more stages
# still pass. latency-probe-bad adds three, the fewest that fail, as tests/cases/record_stages.patch
# with EXTRA_RECORD_STAGES=3 between the connection update and the record queue, with the merge's
# credit window lengthened to match, and expects the limit to fail. It also adds one tap-clock stage in
# front of each lane FIFO (tests/cases/lane_stage.patch) and expects the lane-to-merge check to fail.
# The record stages stop the workload run, whose idle-timeout cases expect a lone record at the pins
# in a fixed phase of the timeout step, so the bad case reads the skew, backpressure and forwarding runs.

LATENCY_PROBE_PROJECT := $(patsubst %/,%,$(dir $(patsubst %/,%,$(dir $(realpath $(lastword $(MAKEFILE_LIST)))))))
export LATENCY_LIMIT := 11
LATENCY_PROBE_RUNS ?= workload,skew,backpressure,forwarding
LATENCY_PROBE_BAD_RUNS ?= skew,backpressure,forwarding

.PHONY: latency-probe latency-probe-bad stall-fifo-depth stall-fifo-depth-bad

latency-probe:
	bash $(LATENCY_PROBE_PROJECT)/scripts/latency_probe.sh $(LATENCY_PROBE_PROJECT)/build/latency_probe \
	  "$(LATENCY_PROBE_RUNS)" pass

latency-probe-bad:
	bash $(LATENCY_PROBE_PROJECT)/scripts/latency_probe.sh $(LATENCY_PROBE_PROJECT)/build/latency_probe_bad/record_stages \
	  "$(LATENCY_PROBE_BAD_RUNS)" latency $(LATENCY_PROBE_PROJECT)/tests/cases/record_stages.patch EXTRA_RECORD_STAGES=3
	bash $(LATENCY_PROBE_PROJECT)/scripts/latency_probe.sh $(LATENCY_PROBE_PROJECT)/build/latency_probe_bad/lane_stage \
	  "$(LATENCY_PROBE_BAD_RUNS)" lane $(LATENCY_PROBE_PROJECT)/tests/cases/lane_stage.patch

# The stall case of the skew run (tc_order_after_stall) at FIFO_DEPTH 10, on a copy whose parameter
# default is changed, since the sign-off bench overrides no parameter. Order after a stall depends on
# how long the FIFOs keep the reorder buffers full, and a merge change that lets a full lane leave
# whenever the other lane offers no head was first seen to break it at this depth. The bad case applies
# that change (tests/cases/full_lane_leaves.patch) and expects the case to fail on the order of the
# records. The skew run catches the same change at the default depth of 6.
STALL_FIFO_DEPTH ?= 10

stall-fifo-depth:
	bash $(LATENCY_PROBE_PROJECT)/scripts/stall_fifo_depth.sh $(LATENCY_PROBE_PROJECT)/build/stall_fifo_depth \
	  $(STALL_FIFO_DEPTH) pass

stall-fifo-depth-bad:
	bash $(LATENCY_PROBE_PROJECT)/scripts/stall_fifo_depth.sh $(LATENCY_PROBE_PROJECT)/build/stall_fifo_depth_bad \
	  $(STALL_FIFO_DEPTH) order $(LATENCY_PROBE_PROJECT)/tests/cases/full_lane_leaves.patch
