Mutant survivors
================

The run is ``signoff run signoff/koala_sr.toml --only lock,design,bench,coverage,mutants``
on the RTL of commit 4a846c2 with the testbench of commit 5091ced, at the
default draw and at ``--seed 2``, ``3`` and ``4``. The bars pass at every draw
(default draw: 93% of all mutants and 90% of the control mutants caught).
Gate-level runs (``--only gatesim``) pass 24 of 24 on the synthesized and the
final netlist.

At the first draw four mutants survived. Survivor 5 (``u_window.last_tail_q``
inverted) reads right again by the next slot at full rate, so it shows only
when slots arrive an odd number of cycles apart at a frame end. The
backpressure run now drains one beat every five and then every seven cycles
through a frame end, and the mutant is caught there (last beat wrong, next
frame early, then a hang).

The survivors below were traced cycle by cycle against the unmutated design
over all twelve runs. Their ports were identical in every cycle, except for
the one marked visible.

======  ==============================================  ==============================================
Draw    Mutant                                          Why no legal input shows it
======  ==============================================  ==============================================
first   27, ``u_window.g_ring[0].entry_q[50]``          Column 1 of a row always sits at an odd slot
        inverted                                        count (rows of W slots, W a multiple of 4,
                                                        two tail slots a frame, pointers reset), and
                                                        ring entry 0 only holds even ones.
first   91, line buffer ``read_any`` stuck at 1         Differs only after a reset that lands in a
                                                        read cycle, and the read word is reloaded
                                                        before any slot uses it. Power only.
first   94, ``u_ctrl.slot_pixel`` stuck at 1            Differs only in flush, tail and idle slots,
                                                        when the unpack register is always empty.
                                                        Tail columns are ignored by the window.
2       2, row 4 multiplexer of ``stored``              The select is constant, so the input is
                                                        dead logic.
2       93, 105; 4: 100                                 Clock-gate enables that open a gate more
                                                        often. Power only.
2       98, classifier settings reload                  Reloads equal values, because the active
                                                        registers are held during a frame.
4       94, ``pop_pixel``                               As 94 above.
4       107, ``second_col_q`` without reset             Reloaded before use in every row.
4       106, constant as 1-bit signed                   Adds one fetch for centre row -1 that the
                                                        next fetch overwrites. It can delay a
                                                        waiting weight write by one cycle, which the
                                                        interface leaves free.
3       101, ``last_4_q`` inverted (visible)            ``in_ready`` rises 9 cycles earlier at each
                                                        frame end (157 instead of 166 cycles at
                                                        W = 32). The interface asks only for a hold
                                                        of at least 4W + 4 cycles, and a weight write
                                                        or a new set right behind the last pixel beat
                                                        still passes on the mutant.
======  ==============================================  ==============================================

Open: the interface does not fix the exact length of the end-of-frame hold,
so mutant 101 of the third draw stays a survivor. The comparison scripts
that traced the ports were run once and are not kept in the repository.
