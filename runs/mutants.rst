Mutant survivors
================

The runs are ``signoff run signoff/koala_sr.toml --only
lock,design,bench,coverage,mutants -j 4`` at the default draw and at
``--seed 2``, ``3`` and ``4``, on commit 2915ccf (the frozen RTL of commit
4a846c2 with the clock-gate assertions, and the testbench of commit
1d07c60). Each run ended ``SIGNOFF PARTIAL`` with all five checks passed,
and coverage stayed at 100% of lines and branches. The bars are 26 of 30
mutants over all modules and 14 of 20 in control logic. Synthesis of the
same commit (``make synth THREADS=4``) gives a ``1_synth.v`` identical
byte for byte to that of the frozen RTL, so the assertions change no
logic.

======  ========  ========  =================  ========
Draw    All       Control   Survivors          Checks
======  ========  ========  =================  ========
first   29 of 30  18 of 20  27, 91, 94         5 passed
second  29 of 30  17 of 20  2, 93, 98, 105     5 passed
third   30 of 30  19 of 20  101                5 passed
fourth  30 of 30  16 of 20  94, 100, 106, 107  5 passed
======  ========  ========  =================  ========

Survivors caught by assertions
------------------------------

Mutants 91, 93, 105, 100 and 107 open a clock gate more often than its
registers load. The extra loads take values that are never used or equal the old
ones, so no port shows them, and they were listed as power only. The idle
and 1080p60 power targets bound exactly such loads, so each gate now has a
rule (specification, section "Clock-gate enables") and an assertion that
compares its enable with the rule in every testbench run.

The sign-off's mutant runs simulate the mutated design as one flat netlist
without the RTL's assertions (``mutants/mutated.v`` of each run holds
none), so these mutants still survive in its verdict. They are caught by
the project's gate check, ``make own-gates`` (run on commit 2915ccf), which edits each mutant into
a copy of the RTL and runs it in the simulator:

======  =====================================================  ==========  ===================
Draw    Mutant                                                 Run         Caught by
======  =====================================================  ==========  ===================
first   91, ``select != 5'd0`` stuck at 1 in ``read_any``      test=reset  ``read_cg``
second  93, ``u_outq.out_en`` stuck at 1                       test=idle   ``out_cg``
second  105, ``!rst_n_q`` stuck at 1 in ``shadow_en``          test=idle   ``shadow_cg``
third   101, ``last_3_q`` inverted into ``last_4_q``           test=idle   ``fetched_pulse``
fourth  100, the unpack condition stuck at 1 in ``unpack_en``  test=idle   ``unpack_cg``
fourth  107, ``second_load_q`` without reset                   test=idle   ``second_cg_reset``
======  =====================================================  ==========  ===================

Mutant 91 is caught in the first cycles after the power-up reset, where the
line buffer's write flag is still unknown in the four-state run, and
mutant 107 in the second reset cycle from the same unknown start. In a
two-state run both show only after a reset that lands between a word's read
and its write-back (91) or seven cycles after a row's column 1 (107).

The same check holds each of the 40 gates open in turn in the idle run
(the 35 outside the filter array and the five of ``ksr_conv``, whose
assertions came with the operand isolation), holds four load-side gates
closed, and plants three faults of the same kind (a late line-buffer
write-back, a weight write on a fetch and a first-column gate without
reset). At commit 8dd6ecf with the ``ksr_conv`` cases added, all 53 cases
fail on their own assertion, in 27 s::

   gate check open_34_ksr_outq_u_out_cg: out_cg fails as it should
   gate check mutant_93_draw_2: out_cg fails as it should
   gate check mutant_107_draw_4: second_cg_reset fails as it should
   gate checks: 53 of 53 fail on their bad input

With the ``out_cg`` assertion renamed, the check reports two misses and
exits 2, so a lost assertion is seen.

End-of-frame hold
-----------------

Mutant 101 of the third draw still survives the testbench. The check of
commit 1d07c60 holds the start of the end-of-frame hold (``in_ready`` low in
the cycle after the last pixel beat), but this mutant moves its end.
``frame_fetched`` rises early, so ``in_ready`` rises 9 cycles earlier at each
frame end (157 instead of 166 cycles at W = 32), before the frame's last
class fetch. The interface asks for a hold of at least 4W + 4 cycles, and a
weight write or a new set right behind the last pixel beat still reaches the
banks after that fetch, so no port shows it. The assertion
``fetched_pulse`` in ``ksr_classify`` now checks that the frame's end is
reported exactly six cycles after the second tail slot, and catches the
mutant in the gate check.

Other survivors
---------------

The survivors below were traced cycle by cycle against the unmutated design
over all twelve runs. Their ports were identical in every cycle.

======  ==============================================  ==============================================
Draw    Mutant                                          Why no legal input shows it
======  ==============================================  ==============================================
first   27, ``u_window.g_ring[0].entry_q[50]``          Column 1 of a row always sits at an odd slot
        inverted                                        count (rows of W slots, W a multiple of 4,
                                                        two tail slots a frame, pointers reset), and
                                                        ring entry 0 only holds even ones.
first   94, ``u_ctrl.slot_pixel`` stuck at 1            Differs only in flush, tail and idle slots,
                                                        when the unpack register is always empty.
                                                        Tail columns are ignored by the window.
second  2, row 4 multiplexer of ``stored``              The select is constant, so the input is
                                                        dead logic.
second  98, ``column == 12'd0`` stuck at 1 in           Every column of a frame's first row reloads
        ``slot_first``                                  the classifier's settings copy with equal
                                                        values, because the active registers are
                                                        held during a frame.
fourth  94, ``!frame_active`` stuck at 0 in             While no frame is in progress the unpack
        ``pop_pixel``                                   register is empty, so a pixel beat pops as
                                                        before.
fourth  106, constant as 1-bit signed                   Adds one fetch for centre row -1 that the
                                                        next fetch overwrites. It can delay a
                                                        waiting weight write by one cycle, which the
                                                        interface leaves free.
======  ==============================================  ==============================================

Open: the clock-gate mutants and mutant 101 are caught only by assertions,
which the sign-off's mutant runs do not carry, so they stay survivors in
its verdict while its bars pass. The comparison scripts that traced the
ports of the other survivors were run once and are not kept in the
repository.

Release 1.1
-----------

The same four draws were taken over the patched copy of release 1.1
(``signoff run signoff/koala_sr_bilinear.toml``, the whole run for the
default draw and ``--only mutants --seed N -j 4`` for the others, on the
layout of run R9). The patched copy has more mutation points, so a draw
does not pick the same mutants as before, but it found the same survivors
but one.

======  ========  ========  =====================  ==============================
Draw    All       Control   Survivors              Mutants in the new logic
======  ========  ========  =====================  ==============================
first   29 of 30  18 of 20  27, 91, 94             none
second  29 of 30  17 of 20  2, 93, 98, 105         ``next_bilinear_q`` inverted,
                                                   caught
third   30 of 30  19 of 20  101                    ``shadow_bilinear`` stuck,
                                                   ``first_bilinear`` stuck at 0,
                                                   both caught
fourth  29 of 30  16 of 20  18, 94, 100, 106, 107  ``fetched_bilinear_q`` stuck
                                                   at 0, caught
======  ========  ========  =====================  ==============================

Survivors 91, 93, 105, 100, 107 and 101 are those of release 1.0, and
``make eco-own`` ran the gate check on the patched copy, 53 of 53 cases
failing on their assertions. Survivors 27, 94, 2, 98 and 106 are those of
release 1.0's table above. Mutant 98 of the second draw also reloads the
classifier's BILINEAR copy in every column of a frame's first row, with the
same value, because the active register is held during a frame.

Mutant 18 of the fourth draw is new. It inverts bit 0 of A in the angle
rule ``A >= |B|``. B = 2 Sxy is always even, so for every A the values A and
A with its lowest bit inverted lie on the same side of \|B\|, and the rule
gives the same angle. No input shows it, and no test can.
