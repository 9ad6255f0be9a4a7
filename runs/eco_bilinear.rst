Release 1.1 ECO
===============

Release 1.1 adds the bilinear-only mode (control register BILINEAR at 0x06)
as an ECO on the final layout of release 1.0. The RTL, model and bench
changes are ``eco/bilinear.patch``, applied to a copy. The netlist edit is
the scripted stage ``flow/eco_bilinear.tcl`` on ``build/koala_sr/6_final.odb``,
whose DEF has the SHA-256 of run R8 (d315c3d0...). This record covers run
R9, the ECO layout of commit 2471d5f, and its sign-off.

Edit and layout
---------------

The stage adds 45 cells: nine SDFHx1 flag flops, 35 gates and one BUFx4
(specification, section "Release 1.1"). It takes 256 filler cells out from
under them and puts 16 back in the gaps. Each new flop's next-state function
was checked against its RTL expression before placement. The placement
moved no start cell (displacement 0.0). The router rerouted the 114 nets
whose pins changed, 45 new and 69 existing, from 28 violations to 0 in 5
iterations, and changed the wires of 11 other signal nets nearby. No wire of
the clock trunks changed. The stage takes about 15 s on 4 threads.

========================================  ======================  ======================
Figure (flow timing, router extraction)   Release 1.0             Release 1.1
========================================  ======================  ======================
Worst setup, SS                           +35.1 ps                +35.1 ps
Worst hold, FF                            +9.6 ps                 +9.6 ps
Worst hold, SS                            +21.7 ps                +20.8 ps
Worst setup into the residual register    +83.8 ps                +52.4 ps
Worst hold through a new cell, FF and SS  none                    +14.2 ps, +47.8 ps
Scan chains                               9 x 559, 3 x 558        6 x 560, 6 x 559
========================================  ======================  ======================

The AND gate at each residual bit costs about 31 ps of the residual path's
setup margin. The worst hold through a new cell runs from
``u_conv.ahead_bilinear`` along the scan path to
``u_weights.pending_data_q[172]``.

The first layout of the stage put the classifier's flag flop on the clock
leaf ``clknet_leaf_34_clk``, which also clocks the ``in_valid`` port register
``u_input.skid_en[0]``. Its arrival rose by 1.0 ps, and the models'
``in_valid`` setup and hold arcs moved by up to 2.0 ps (940 table values
beyond 0.5 ps and 1%). The stage now finds the registers that a data input
reaches, or that reach a data output, through logic alone (180 of them) and
gives no clock leaf of theirs a new sink. That took the ``in_valid`` figures
within 0.92 ps and 1% and the count of moved values to 145.

.. image:: eco_region.png
   :width: 360

The picture shows the changed region with the new cells and their nets
highlighted (``make eco-picture``). The flag path runs from the
configuration registers at the top to the residual registers of phase 1
(middle) and phase 0 (bottom).

Sign-off
--------

``signoff run signoff/koala_sr_bilinear.toml -j 8`` on the layout above::

  PASS  frozen       7 of 7 items passed
          note: clock_tree: frozen.except allows 9 changes
  PASS  equiv        6 of 6 items passed
  PASS  rtl          7 of 7 items passed
          note: not a full proof: 129 of 21997 compare points rest on 20000 random cycles
  PASS  goals        6 of 6 items passed
  PASS  mutants      2 of 2 items passed
  PASS  record       17 of 17 items passed
  SIGNOFF PASS koala_sr_bilinear: 31 passed; not applicable: antenna, levels, faults

It took 14 min 27 s on 8 threads. Its goals read cells_added 45 (at most
45), cells_removed, cells_moved and cells_resized 0, and it gives
nets_rerouted 125. Setup is +45.1 ps at SS and hold +9.9 ps at FF and
+22.2 ps at SS, against +45.1, +9.9 and +23.0 ps in release 1.0. The drop is
2.51% on VSS, the sign-off power 41.0 mW. The figures were first recorded
with ``--record`` on the layout before the clock-leaf change (SIGNOFF PASS
there too), and the run above passes ``record`` against them.

The four mutant draws over the patched copy gave the same survivors as
release 1.0's and one more, mutant 18 of the fourth draw, which no input
can show (run record "Mutant survivors", section "Release 1.1"). The four
mutants that fell in the new logic were all caught. Six faults planted by hand in
the new logic each fail at least one run: no forcing of the residual, 0x07
decoded as 0x06, a default of 1, no reset, bit 3 taken for bit 0, and the
flag taken from the active register instead of travelling with the data
(the last one fails ``test=frames`` on the last beats of four frames).

Equivalence with release 1.0
----------------------------

``make eco-proof`` holds the active BILINEAR of the patched RTL at a constant
in a copy (both of the register's assignments) and proves that copy, as the
golden design, against the synthesized netlist of release 1.0, from a reset
of four cycles. The release 1.0 RTL is proved against the same netlist in
the same way, so both RTLs are proved equal to one netlist. In each proof
the golden design may power up in whatever state serves, and each run of
the netlist must be one of the golden design's.

==================  ===================================================  ==========
Golden design       Result                                               Time
==================  ===================================================  ==========
Release 1.0 RTL     EQUIVALENT (exit 0), certificate accepted            about 1 min
Release 1.1, 0      EQUIVALENT (exit 0), certificate accepted            about 1 min
Release 1.1, 1      INCONCLUSIVE (exit 2), no relation between the       1,015 s
                    registers, no trace
==================  ===================================================  ==========

Held at 1 the checker finds no relation between the registers, so the copy
is not proved equal. It also finds no trace, because a differing output
needs a configured frame, which its random runs do not reach. The failing
case is therefore a missing proof, not a counterexample, and ``make
eco-proof`` gives it a budget of 300 s. Two earlier forms did not serve.
Before the flag copies had a reset, the patched copy held at 0 as the
candidate found no relation in 831 s, because its flags were free at
power-up. Against the placed, scan-stitched netlist of release 1.0 with the
reset named, the copy held at 0 was still searching after 15 minutes and
was stopped.

Own measurements
----------------

``make eco-own`` runs the project's scripts on the ECO layout with the
patched sources. Release 1.0's figures are those of its run records, and
``make own`` gave them again in the same session.

=============================================  ======================  ======================
Figure                                         Release 1.0 (R7/R8)     Release 1.1 (R9)
=============================================  ======================  ======================
Standard-cell power, full load                 18.515 mW               18.543 mW
Idle, of full load (at most 15%)               5.2%                    5.2%
1080p60, of full load (at most 40%)            28.0%                   28.1%
Full load with BILINEAR set (no target)        none                    18.438 mW (99.4%)
Flops behind clock gates (at least 90%)        6,566 of 6,705, 97.9%   6,568 of 6,714, 97.8%
SLVT cells (at most 28%)                       0 of 34,642             0 of 34,687
Utilization                                    55.9%                   55.9%
Scan shift, 12 chains                          6,705 flops, 0 faults   6,714 flops, 0 faults
Four-state run                                 0 unknown controls      0 unknown controls
Gate check                                     53 of 53                53 of 53
Operand changes without a pixel                0                       0
SRAM input hold at FF, worst                   26.7 ps                 26.7 ps
Port registers from the mean arrival, SS       -9.4 to +7.3 ps         -9.5 to +7.2 ps
Clock skew at SS                               24.4 ps                 24.5 ps
Floorplan and scan check on the final DEF      pass                    pass
=============================================  ======================  ======================

Timing views
------------

The ECO's LEF and pin list equal release 1.0's. ``make eco-liberty-diff``
compares every arc of the two timing models (``doc/liberty_eco_diff.csv``).
The 36 figures of the Liberty check all lie within 0.5 ps or 1%, the
largest being ``in_valid`` setup at SS (-0.92 ps, 0.69%) and ``in_valid``
hold at SS (+0.53 ps, 0.54%). Of 56,755 table values, 145 moved by more
than both: 124 in the ``scan_en`` hold tables at SS (up to +1.61 ps), 3 in
``in_valid`` at SS and 18 in ``in_valid`` setup at FF (up to -0.54 ps).
The rerouted scan-enable nets of the new flops changed the ``scan_en``
arrivals. A hold requirement that rose means the release 1.0 model would
be optimistic, so the chip needs the timing models of release 1.1. The
script fails on a removed arc, a short table, a cut file and a missing file
(``make eco-liberty-diff-selftest``).

What was not done
-----------------

The ``scan_en`` arcs were not held to release 1.0's, which would need the
new flops' scan enable taken from nets whose delay sets no arc. The DRC deck
runs on 74 of 368 windows a draw. Four draws on the ECO layout (the whole
sign-off, and ``--only drc --seed N -j 4`` for N = 2 to 4, 12 to 13 minutes
each) found nothing outside the rules that stock blocks break, and which
windows they left out was not recorded. The SRAM figures rest on
typical-only views and are estimates.
