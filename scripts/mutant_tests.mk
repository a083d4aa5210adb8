# Bench tests aimed at surviving mutants, included by the project's Makefile. Each mutant is a patch
# under tests/cases on a copy of the sources, written under build/mutant_tests, and the bench must
# fail on it with the named message.

MUTANT_TESTS_PROJECT := $(patsubst %/,%,$(dir $(patsubst %/,%,$(dir $(realpath $(lastword $(MAKEFILE_LIST)))))))
MUTANT_TESTS_BUILD := $(MUTANT_TESTS_PROJECT)/build/mutant_tests
MUTANT_BENCH := bash $(MUTANT_TESTS_PROJECT)/scripts/mutant_bench.sh $(MUTANT_TESTS_PROJECT)
MUTANT_CASES := $(MUTANT_TESTS_PROJECT)/tests/cases

.PHONY: mutant-tests mutant-tests-bad

# The runs that hold the tests, on the copy without a mutation.
mutant-tests:
	$(MUTANT_BENCH) $(MUTANT_TESTS_BUILD)/none none basic,reset_tap none

# SEED 2, MUTANT 20; SEED 4, MUTANT 5
# now_stepped stuck at 0 judges a head by the window of the step before, and lane A's window stuck
# young while it wraps, in the step cycle or between steps. Each makes a lone head leave late.
# SEED 4, MUTANT 91
# Lane A's FIFO keeps its descriptors across a lane reset, because the flag starts no clearing round.
mutant-tests-bad:
	$(MUTANT_BENCH) $(MUTANT_TESTS_BUILD)/merge_step_stuck $(MUTANT_CASES)/merge_step_stuck.patch basic \
	  'did not leave in the step that aged it'
	$(MUTANT_BENCH) $(MUTANT_TESTS_BUILD)/merge_young_wrap_step $(MUTANT_CASES)/merge_young_wrap_step.patch basic \
	  'did not leave in the step that aged it'
	$(MUTANT_BENCH) $(MUTANT_TESTS_BUILD)/merge_young_wrap_between $(MUTANT_CASES)/merge_young_wrap_between.patch basic \
	  'no descriptor of a lone burst left in the cycle after the one before it'
	$(MUTANT_BENCH) $(MUTANT_TESTS_BUILD)/fifo_lane_a_flag_stuck $(MUTANT_CASES)/fifo_lane_a_flag_stuck.patch reset_tap \
	  "written into lane A's reorder buffer after a lane reset"
