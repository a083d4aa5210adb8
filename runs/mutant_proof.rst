Mutant 26: proof that it is equivalent
======================================

The merge admits a descriptor only while the write buffer can take everything in flight. The Flow
stitcher specification, section "Admission at the merge", states this guard as
``in_flight + wb_count + 1 <= 16``. Line 124 of ``ts_merge`` computes it as ``buffer_ok``, a 5-bit
sum compared with 15. The mutation run of sign-off (``make mutants``) leaves one mutant of this line
alive::

    26,all,survived,,"rtl/ts_merge.sv:124: bit 2 of '{1'b0, in_flight} + wb_count' stuck at 1 in '({1'b0, in_flight} + wb_count) <= 5'd15', in the logic of u_merge.buffer_ok (Yosys's $le, pin A, bit 2 of 5)"

A 5-bit value is at most 15 exactly when its bit 4 is 0, so bits 3 to 0 of the sum cannot change
``buffer_ok``. We proved this with the equivalence checker rather than leave it as an argument.

What was run
------------

The inputs were the RTL of commit 058eea7, unchanged. Both make targets ran on 2026-12-22 from an
empty ``build/mutant_proof``::

    make mutant-proof
    make mutant-proof-bad

``tests/cases/mutate_rtl.py`` writes a copy of ``rtl/ts_merge.sv`` into the build folder with one bit
of the sum forced inside the comparison. For mutant 26 line 124 becomes::

    assign buffer_ok = (({1'b0, in_flight} + wb_count) | 5'b00100) <= 5'd15;

Both versions of ``ts_merge`` (with ``rtl/fs_pkg.sv``) are elaborated to word-level references. The
checker reads word-level cells in the golden alone, so the candidate's reference is lowered to Yosys
gate cells with ``techmap``, with no optimization. The proof pairs the 243 registers one to one, starts
both designs from any common state with no reset, and compares all 196 output bits (``a_head_pop``,
``b_head_pop``, ``m_valid``, ``m_desc``, ``m_lane``) and the next state of every register. Each
comparison runs both ways, with the RTL and the mutant each the golden once, so a fault of the lowering
would have to hide the change twice. The bad case forces bit 4 of the same sum to 0, which lets
``buffer_ok`` stay high with 16 or more entries in use. ``mutant-proof-bad`` passes only if both
directions end as "not equivalent". An answer of "no answer" (a refused input, a missing tool, a
time-out) fails both targets.

Results
-------

Both targets passed. The lines of ``make mutant-proof``::

    rtl equivalence: equivalent, 196 output bits compared, 243 registers paired one to one of 243 and 243,
      0 unpaired, from any common start state, 1 s, log build/mutant_proof/mutant_26/rtl_golden/proof.log
    rtl equivalence: equivalent, 196 output bits compared, 243 registers paired one to one of 243 and 243,
      0 unpaired, from any common start state, 1 s, log build/mutant_proof/mutant_26/mutant_golden/proof.log

==================  =======  =========  ==================================================  ===========
Case                Golden   Candidate  Result                                              Proof time
==================  =======  =========  ==================================================  ===========
Mutant 26           RTL      mutant     equivalent, certificate checked                     0.30 s
Mutant 26           mutant   RTL        equivalent, certificate checked                     0.29 s
Bit 4 stuck at 0    RTL      mutant     not equivalent, ``a_head_pop`` differs in frame 1   0.96 s
Bit 4 stuck at 0    mutant   RTL        not equivalent, ``a_head_pop`` differs in frame 2   0.75 s
==================  =======  =========  ==================================================  ===========

The proof times are the checker's own wall times. ``make mutant-proof`` took 2.4 s in all and
``make mutant-proof-bad`` 3.4 s, with under 80 MB of memory.

What is proved
--------------

- Mutant 26 and the RTL of ``ts_merge`` give the same outputs and the same next state for every input
  sequence, from every common start state. The inputs are free (``wb_count`` up to 31, any
  ``idle_timeout``), so the result holds wherever the module is placed, inside ``flow_stitcher``
  included.
- No testbench case can kill mutant 26, because no input sequence tells it apart from the RTL. The
  sign-off mutation run still lists it as survived. This proof is its written reason.

What is not proved
------------------

- The assertions of ``ts_merge`` are left out of both references. They read ``buffer_ok``, whose
  equality rests on the argument above, because the proof compares outputs and registers and not
  internal nets.
- The pass notes that the golden's clock and reset controls were not checked for their form. The
  module has one clock and a synchronous reset, so no control path is concerned.
- Both versions pass through the same front end, so a fault of elaboration common to both would not
  show.

Other probes
------------

Two further changes were run by hand through the same script, outside make. Bit 4 of the sum stuck at
1 is not the bad case of the target. The merge then never admits and ``m_desc`` is left with no
driver, so the checker refused that mutant as the candidate (no answer) and found it not equivalent as
the golden. A change that reaches only a register (``now_last_lsb`` taking the complement of
``now_eighths[0]``) was found not equivalent, with ``a_head_pop`` differing in frame 2, which shows
that next states are compared and not only the outputs of the first frame.

Mutant 95 of seed 4 on the patched copy
---------------------------------------

Seed 4's draw on the patched copy leaves mutant 95 alive (``ts_merge.sv:166``, ``admit`` stuck at 1
as the condition of the load of ``m_lane``). The merge then loads ``m_lane`` in every cycle, not
only at an admission. The key table takes ``m_lane`` into ``h1_lane`` only with ``m_valid`` or an
install search, and the lane reaches ``hit_lane`` and the record only with ``hit_valid``, which
needs a data descriptor. So only ``m_lane`` while ``m_valid`` is high can matter.

A paired proof cannot show this, because ``m_lane`` is a register whose next state differs between
the designs whenever the merge does not admit. ``tests/cases/merge_lane_view.sv`` wraps
``ts_merge`` and shows ``m_valid && m_lane`` in place of ``m_lane``. ``make mutant-proof-lane``
writes the mutant with ``tests/cases/replace_text.py`` (the load of ``m_lane`` moved out of
``if (admit)``) and proves the two wrapped versions equal both ways with ``RESET=rst_n``: the
registers are matched freely and the 196 output bits are compared in every cycle after one reset
cycle. ``make mutant-proof-lane-bad`` must find three differences: the same mutant without the
view, both ways, and a merge that loads the other lane at an admission, behind the view. Both
targets ran on commit e626614 and are now prerequisites of ``mutant-proof`` and
``mutant-proof-bad``, so CI runs them::

    rtl equivalence: equivalent after a reset on rst_n, 196 output bits compared, registers free,
      243 and 243 stores, 1 s, log build/mutant_proof/lane_every_cycle/rtl_golden/proof.log
    rtl equivalence: equivalent after a reset on rst_n, 196 output bits compared, registers free,
      243 and 243 stores, 1 s, log build/mutant_proof/lane_every_cycle/mutant_golden/proof.log
    rtl equivalence: not equivalent, the designs differ at m_lane_seen in frame 4 (lane inverted, behind the view)
    rtl equivalence: not equivalent, the designs differ at m_lane in frame 3 (no view, both ways)

What is proved is the merge's side: behind the view the mutant cannot be told from the RTL after a
reset. That the key table reads the lane only as described is our reading of ``key_table.sv``
(lines 185 to 195 and 417 to 420), not part of the proof. The sign-off mutation run still lists the
mutant as survived.

Other survivors tried
---------------------

The two ring node survivors of seed 3 were run by hand through the same script, paired and with
``RESET=rst_n``, with ``ring_node``, ``sync_bit`` and ``fs_pkg`` as inputs. Both are not equivalent
at the module's pins, because the arguments for them rest on the core's side of the handshake,
which the module proof leaves free:

- Mutant 93 (``start`` inverted for ``answer_data``): ``out_data`` differs in frame 24 (paired)
  and 56 (after a reset).
- Mutant 97 (``start_busy`` stuck at 1 in the fall of ``req``): ``req`` differs in frame 20
  (paired) and 52 (after a reset).

The other survivors argued equivalent were not put to the checker, because a paired proof compares
what each changes: a macro pin (the reorder SRAM's ``we``, the clearing word of way 2), the reset
of ``tick``, or the clock of a FIFO entry. Each stays an argument.
