# Drops of a full lane at a stop of admission and after a record stall, and lanes below full rate past
# the order bounds, included by the project's Makefile. Each target runs one bench test in the simulator
# on a copy of the design. None of these tests is a run of the sign-off bench, whose runs already take
# longer than its note allows.
#
# stop-drops (+test=stop_drops, tc_stop_drops) keeps lane A's reorder buffer full with lane B 926 cycles
# behind at an idle timeout of 255, sends 16 REPs on lane B that each install a connection, and holds
# lane A to the interface's six drops per stop, lane B to none and every other descriptor to its record.
# A stretch of the same traffic without a stop must drop nothing. The bad case holds the merge for 20
# more cycles after each REQ or REP (tests/cases/cm_stop_longer.patch), a stop of 38 cycles, which the
# interface's 0.3 descriptors per stopped cycle puts well above six. It must fail on the drop bound first
# and on the stop that the bench measures at the pins.
#
# stop-drops-equal (+test=stop_drops_equal, tc_stop_drops_equal) gives every descriptor of both lanes one
# timestamp at an idle timeout of 255. Lane A goes first on equal timestamps, so lane B's reorder buffer
# fills and its heads leave by the full exit. 16 REPs on lane A each install a connection, and the case
# holds lane B to six drops per stop, lane A to none and every other descriptor to its record, with a
# stretch without a stop first. Its bad case is the same longer stop, and it must fail first on lane B's
# drops and on the stop seen at the pins.
#
# stall-drops (+test=stall_drops, tc_stall_drops) holds rec_ready low until the reorder buffers fill, in
# three forms: one timestamp on both lanes at full rate, so that lane B waits behind lane A's equal
# descriptors; the same with lane A at half rate, so that lane A keeps room; and lane B 400 ns behind,
# so that lane A waits behind lane B's older descriptors. After the rise a lane may drop nothing whose
# first beat comes more than 10 cycles after the merge took the other lane's last older or equal
# descriptor, or its own oldest when there is none. The lane with room may drop nothing at all, and the
# drop counters must not move in 2,000 cycles from 1,000 after the rise. The bad case keeps a lane's FIFO
# dropping after an overflow until its write side sees it empty (tests/cases/fifo_drop_until_empty.patch).
# It must fail first on lane B's bound in the equal form, and also on lane A's in the skew form.
#
# slow-lanes (+test=slow_lanes) runs lane A at half rate and lane B at 0.9 with 1,800 cycles of skew,
# each lane late in turn, at the reset timeout and at 255. Neither lane may drop, every descriptor must
# give its record and each lane must keep its own order. The bad case removes the full exit of the merge
# (tests/cases/no_full_exit.patch), so lane A, full before lane B starts at a timeout of 255, must drop.

LANE_DROPS_PROJECT := $(patsubst %/,%,$(dir $(patsubst %/,%,$(dir $(realpath $(lastword $(MAKEFILE_LIST)))))))

.PHONY: stop-drops stop-drops-bad stop-drops-equal stop-drops-equal-bad stall-drops stall-drops-bad slow-lanes \
  slow-lanes-bad

stop-drops:
	bash $(LANE_DROPS_PROJECT)/scripts/lane_drops.sh $(LANE_DROPS_PROJECT)/build/lane_drops/stop_drops stop_drops

stop-drops-bad:
	bash $(LANE_DROPS_PROJECT)/scripts/lane_drops.sh $(LANE_DROPS_PROJECT)/build/lane_drops/stop_drops_bad stop_drops \
	  $(LANE_DROPS_PROJECT)/tests/cases/cm_stop_longer.patch 'lane A dropped [0-9]+ descriptors at one stop of admission' \
	  'admission stopped for up to [0-9]+ cycles, more than 20'

stop-drops-equal:
	bash $(LANE_DROPS_PROJECT)/scripts/lane_drops.sh $(LANE_DROPS_PROJECT)/build/lane_drops/stop_drops_equal stop_drops_equal

stop-drops-equal-bad:
	bash $(LANE_DROPS_PROJECT)/scripts/lane_drops.sh $(LANE_DROPS_PROJECT)/build/lane_drops/stop_drops_equal_bad stop_drops_equal \
	  $(LANE_DROPS_PROJECT)/tests/cases/cm_stop_longer.patch 'lane B dropped [0-9]+ descriptors at one stop of admission' \
	  'admission stopped for up to [0-9]+ cycles, more than 20'

stall-drops:
	bash $(LANE_DROPS_PROJECT)/scripts/lane_drops.sh $(LANE_DROPS_PROJECT)/build/lane_drops/stall_drops stall_drops

stall-drops-bad:
	bash $(LANE_DROPS_PROJECT)/scripts/lane_drops.sh $(LANE_DROPS_PROJECT)/build/lane_drops/stall_drops_bad stall_drops \
	  $(LANE_DROPS_PROJECT)/tests/cases/fifo_drop_until_empty.patch \
	  'tc_stall_drops_equal: lane B dropped a descriptor starting [0-9]+ cycles after the merge took lane A' \
	  'tc_stall_drops_skew: lane A dropped a descriptor starting [0-9]+ cycles after the merge took lane B'

slow-lanes:
	bash $(LANE_DROPS_PROJECT)/scripts/lane_drops.sh $(LANE_DROPS_PROJECT)/build/lane_drops/slow_lanes slow_lanes

slow-lanes-bad:
	bash $(LANE_DROPS_PROJECT)/scripts/lane_drops.sh $(LANE_DROPS_PROJECT)/build/lane_drops/slow_lanes_bad slow_lanes \
	  $(LANE_DROPS_PROJECT)/tests/cases/no_full_exit.patch 'tc_slow_lanes_b_late_timeout_255: the drop count of lane A rose'
