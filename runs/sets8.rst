Release 1.6 eight-set derivative
================================

Release 1.6 holds eight weight sets in two ``fakeram7_256x256`` banks in
place of release 1.5's four ``fakeram7_64x256`` banks, in release 1.3's slot
(203.31 x 135.54 um, core 201.04 x 133.92 um) with the same pins. One routed
layout, S1, was made, and run R23 signed it off at every layout and timing
check.

Floorplan
---------

Release 1.3's east half held two bank columns, each a stack of two 46.8 um
banks (94 um high) with its own 15 um pin channel, in 96.5 um of the half's
100.5 um. A 33.25 x 84 um bank takes the place of one column with that
column's channel, so the line buffers, the shared channel and the east
channel stay where they were (``flow/settings_sets8.tcl``: two banks, one
to a stack, zone 101.655 to 202.176 um in x). The banks end 10.1 um lower
than release 1.3's stacks, and the logic band above the east half gains
that height. Mirroring the banks to share one channel would free about
15 um more, which the layout did not need.

Each bank draws 5.0 mW over 1.8 times a small bank's height, 11% more
current per um of height, so the M5 straps over the banks stand at 2.4 um
instead of 2.7 um and each strap carries what it carried in release 1.3.

.. image:: sets8_place.png
   :width: 480

In the placement picture the banks stand at x = 120.7 to 153.9 and 168.9 to
202.2 um. The 800 next-weight registers sit in the channels at the banks'
``rd_out`` pins, and the window and classifier near the address pins.
``make GRADE=sets8 check`` on the placed design:

::

  die area 27556.6 um2 of at most 27630.0, core 496 rows by 3723 sites
  utilization 66.1%
  spare flops 30, spare gates 270, spare ties 30
  scan chains 12 of 560 to 561 flops
  floorplan check: pass

The floorplan self-test (``make GRADE=sets8 check-selftest``) fails as it
should on a bank turned by 90 degrees, a bank moved into another's halo,
out of its zone and out of the outline.

Timing choice
-------------

The second read of a fetch takes one more cycle. It is spent on the
waiting pair, which the array uses one cycle after the shown pair, so the
pixel side keeps release 1.5's timing and the 13-cycle bound holds
(specification, section "Release 1.6").

Trial S1 and sign-off
---------------------

Synthesis gave 27,750 cells and 6,725 registers. Placement ended with
+20.8 ps of setup slack after repair, and detailed routing with 0
violations. Run R23 is ``signoff run signoff/koala_sr_sets8.toml -j 10
--record`` on S1 (``build/signoff-sets8``), which gave ``SIGNOFF PASS`` with
30 checks. A first pass at six threads gave the same figures and failed
only ``record``, because ``runs/signoff.csv`` had no row for the
derivative.

======================================  ===================  ==============
Figure (run R23)                        Limit                Measured
======================================  ===================  ==============
Setup slack, SS                         >= 0                 +41.1 ps
Hold slack, SS and FF                   >= 0                 +18.8, +4.3 ps
Standard-cell power, full load, TT      at most 17.40 mW     15.987 mW
SRAM power (instances and allowance)                         22.576 mW
Static IR drop, VDD                     2.8% working budget  1.50%
Worst slew at SS                        308.8 ps             282.3 ps
Port registers from the mean arrival    30 ps                12.0 ps
Clock slew, TT                          60 ps                34.1 ps
Die area                                at most 27,630 um2   27,556.6 um2
Frozen ports, pins, pin order, outline  0 changes            0 changes
======================================  ===================  ==============

The drop on ``VSS`` was 1.33% in the sign-off subset ``--only ir`` on S1.
The bench took 31 s of its 40 s, compilation included, with the bench of
release 1.6's first patch.

Own figures
-----------

``make own-sets8`` measured layout S1, rebuilt from the committed files with
the same final DEF sum as run R23's, against the report of a second whole
sign-off of S1 (``signoff run signoff/koala_sr_sets8.toml -j 6``, run R24,
``SIGNOFF PASS`` with the figures of R23). Its power comes from the
simulator's activity on the routed netlist at 889 ps and the router's timer
at TT, so it reads a little above the sign-off's (16.187 against
15.987 mW, +1.3%).

==================================  ================  ================  ===============
Figure (FIXED at 0)                 Release 1.5 R21   Release 1.6 S1    Target
==================================  ================  ================  ===============
Full load, standard cells           16.611 mW         16.187 mW         at most 17.65
Idle (20,000 cycles)                0.954 mW, 5.7%    0.941 mW, 5.8%    at most 15%
1080p60                             4.665 mW, 28.1%   4.552 mW, 28.1%   at most 40%
Full load with FIXED set            15.941 mW         15.649 mW         none
Full load with BILINEAR set         16.514 mW         16.097 mW         none
SLVT cells                          0%                0%                none
Flops behind clock gates            97.8%             97.8%             none
SRAM input hold at FF, least        25.9 ps           21.2 ps           at least 20 ps
Port registers from the mean, SS    -13.1 to +4.9 ps  -13.4 to +6.7 ps  within 30 ps
==================================  ================  ================  ===============

The SRAM hold check read 1,070 input pins of the seven macros, the two
weight banks included, none under 20 ps (152 more are tied to a constant).
The clock at SS reaches the 6,725 flops from 232.0 to 255.4 ps. Scan shift
ran through five chains of 561 flops and seven of 560, 13 passes and 7,854
edges at 10 ns, with 0 faults. The four-state run (3 reset edges, 258
cycles, 0 faults), the isolation count (no operand or carry-save tree net
changes in a cycle without a pixel), and the floorplan and scan check
passed. The gate check held each of 40 gates open and 4 closed, and planted
three faults and six earlier mutant survivors. All 54 bad inputs fail on
the named assertion, the new ``u_cg_second`` gate of the second next weight
registers and the waiting pair's gate on ``waiting_load_q`` included.
``make own-sets8-selftest`` ran the own scripts' self-tests and the floorplan
check's: each of their 46 checks failed or passed as it should.

Sign-off mutant draw
--------------------

The mutant draw of run R24 caught 29 of 30 mutants (control 18 of 20), and
set aside mutants 13 and 14 by its own rule (they change only a RAM's idle
pins, unused reads or order of words, or scan mode). Its survivors are 27,
91 and 94, the same mutants as in releases 1.1 to 1.5:

======  ==============================================  ==============================================
Mutant  Change                                          Reason
======  ==============================================  ==============================================
27      ``u_window.g_ring[0].entry_q[50]`` inverted     Bit 50 is the column's ``second_column`` flag.
                                                        Column 1 of a row always enters an odd ring
                                                        entry, and entry 0 holds even ones only, so
                                                        no legal input shows it (run record "Mutant
                                                        survivors")
91      ``select != 5'd0`` stuck at 1 in                Opens the line buffers' read gate in cycles
        ``u_linebuf.read_any``                          without a read, so it is power only. The
                                                        assertion ``read_cg`` catches it (gate check
                                                        ``mutant_91_draw_1``), but the sign-off's
                                                        mutant runs carry no assertion
94      ``u_ctrl.slot_pixel`` stuck at 1                Differs only in flush, tail and idle slots,
                                                        when the unpack register is always empty
                                                        (run record "Mutant survivors")
======  ==============================================  ==============================================

Mutants of the patch
--------------------

``make own-sets8-mutants`` (``scripts/sets8_mutants.py``) plants 29 edits
in a copy of the patched RTL and runs ``frames``, ``config``, ``classes``,
``hd1080`` and ``stress`` at seed 1 on each, after the unchanged RTL has
passed all five. A mutant that names an assertion must also fail that
assertion. All 29 were killed in 184 s. The list holds the six edits that
release 1.6 asks for and one planted edit for each restated or new
assertion, so each of those assertions was seen to fail once.

====================================  ========================  ============================================
Mutant                                Runs that failed          First check or assertion that fired
====================================  ========================  ============================================
``header_bit8_dropped``               frames, config, classes   Output compare (frame on set 1 during the
                                                                partner writes)
``wset_bit2_dropped``                 frames, config, classes   Output compare (frames on sets 6 and 4)
``fetch_set_bit2_dropped``            frames, config, classes   Output compare (frames on sets 6 and 4)
``write_set_bit2_dropped``            frames, config, classes   Output compare
``write_word_from_bank_bit``          all five                  Output compare (unknown bits)
``banks_swapped``                     all five                  Output compare
``reads_swapped``                     all five                  ``first_read``, ``second_read``
``next_pairs_crossed``                all five                  Output compare
``second_read_skipped``               all five                  ``second_read``, ``wb0_cg``, ``wb1_cg``
``second_read_at_word_0``             all five                  ``second_read``
``write_in_second_read``              frames, config, stress    ``second_read``, ``write_apart``
``write_in_first_read``               frames, stress            ``first_read``, ``write_apart``
``write_right_after_write``           all five                  ``wb_cg_write``
``write_to_both_banks``               all five                  ``write_apart``, ``wb0_cg``, ``wb1_cg``
``write_to_other_bank``               all five                  ``write_apart``, ``wb0_cg``, ``wb1_cg``
``write_waits_three``                 frames, stress            ``write_wait``
``fixed_mask_dropped``                config                    Output compare (FIXED frame)
``fixed_mask_skipped_at_read``        config                    ``first_read``
``fetch_echo_three_cycles_later``     all five                  ``fetch_apart``, ``fetch_spacing``
``next_gate_a_cycle_early``           all five                  ``next_cg``
``next_second_gate_a_cycle_early``    all five                  ``next_second_cg``
``bank0_gate_on_bank1``               all five                  ``wb0_cg``
``bank1_gate_on_bank0``               all five                  ``wb1_cg``
``waiting_gate_at_load``              all five                  ``waiting_cg``
``waiting_load_on_arrival``           all five                  ``waiting_ready``, ``waiting_cg``
``shown_takes_second_pair``           all five                  ``pair_loaded``
``waiting_takes_first_pair``          all five                  ``pair_loaded_second``, ``pair_swapped``
``mux_first_pair_only``               all five                  ``pair_loaded_second``, ``pair_swapped``
``select_every_cycle``                all five                  ``pair_kept``, ``pair_hold``
====================================  ========================  ============================================

A copy of the script with one entry whose text is not in the RTL failed
with ``FAIL stale_entry: the change does not apply once to ksr_weights.sv``
and exit 1. The bench checks that each new case was exercised (each set
used, each class of sets 4 to 7 reached, 64 partner words each way, 256
filled headers and four filled WSET writes), and each of these checks
failed once when its case was taken out of a trial copy of the bench.
The writes at full fetch rate wait zero, one or two cycles in the ``frames``
run, which a trial probe of the weights unit showed (20, 10 and 10 of 40
words). The bench itself sees only the rate at the ports, and the
assertions ``write_wait`` and ``write_apart`` hold the bound.

DRC coverage
------------

``make drc-coverage-sets8`` drew layout S1 by release 1.3's rule: run R24's
whole sign-off counts as the first draw, and seeds 2 to 20 ran three at a
time on two cores each, 15 to 18 minutes a draw, until twenty draws
existed (fewer than ten untaken windows was not reached). Every draw
passed with no marker outside the stock rules. 194 of the 294 windows were
taken at least once, and 100 never were and are unchecked by DRC: 84 of
them lie at least half over one of the seven macros, 7 on the die's edge
outside the macros, and 9 in the logic (run record "DRC window coverage",
``runs/drc_coverage_koala_sr_sets8.csv``):

======  ===================  ===================
Window  x (um)               y (um)
======  ===================  ===================
c11r01  106.496 to 116.177   9.681 to 19.363
c06r02  58.089 to 67.770     19.363 to 29.044
c10r04  96.814 to 106.496    38.726 to 48.407
c02r06  19.363 to 29.044     58.089 to 67.770
c01r09  9.681 to 19.363      87.133 to 96.814
c01r12  9.681 to 19.363      116.177 to 125.859
c19r10  183.947 to 193.629   96.814 to 106.496
c19r11  183.947 to 193.629   106.496 to 116.177
c19r12  183.947 to 193.629   116.177 to 125.859
======  ===================  ===================

The edge windows never taken are c00r09, c00r10, c00r11, c00r12, c01r13,
c20r10 and c20r12.

What was not run
----------------

The release run is R25 (run record "Releases"). After a reset the
locked stimulus planner keeps only the words of sets 0 to 3, so no run uses
sets 4 to 7 after a reset.
