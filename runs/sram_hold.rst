SRAM input hold
===============

The whole sign-off of run R5 passed with hold at FF of +10.0 ps, and the
worst path ended at line-buffer SRAM write data
(``u_linebuf.u_lb0.u_ram/wd_in[90]``). The SRAMs have typical views only.
The 10% derate on them covers the spread of the path, but not the macro's
own hold time at FF, which no view gives. Every SRAM input (address, write
data, write enable and chip enable) is now held to at least 20 ps of hold
at FF.

Fix
---

The layout flow's constraints (``koala_sr.flow.sdc``) set the clock
uncertainty on the nine SRAM clock pins to 28 ps for hold, which is the
clock's 8 ps and the 20 ps margin, and repeat the clock's 27 ps for setup.
An uncertainty on a clock pin replaces the clock's, and a hold-only setting
was seen to leave setup at those pins 27 ps optimistic. Every stage that
repairs hold (clock tree, global route and the ECO on the routed design)
then works to the margin. The ``func`` and ``shift`` modes of the sign-off
keep the plain uncertainty.

Measurement
-----------

``make own-sram`` runs ``scripts/sram_pins.tcl`` on the final DEF with the
sign-off's extracted parasitics of the corner, at FF for hold and at SS for
setup, and fails when any SRAM input has less than 20 ps of hold. Inputs
tied to a constant have no path and are counted apart. They are 264
write-data bits that the design leaves unused, 8 of each line buffer's 128
and 56 of each weight bank's 256. On the
layout of R5 the script read 9.9 ps where the sign-off read 10.0 ps, because it
takes the kit's views and the sign-off a copy with the clock gates' timing
conditions removed.

"Before" is the layout of R5 with the parasitics of its sign-off, and
"after" the layout built from commit 7489346 (run R7) with the parasitics
of its sign-off run ``--release``. The script failed on the first, which is
the planted bad input for this check::

  FAIL sram FF hold: 155 input pins below 20 ps
  sram FF hold: 1482 input pins, worst 26.7 ps, 0 below 20 ps, 264 more tied to a constant

=================================  ===========  ===========
Worst over the nine SRAMs, ps      Before (R5)  After (R7)
=================================  ===========  ===========
Hold at FF, ``addr_in``            16.3         38.8
Hold at FF, ``wd_in``              9.9          26.7
Hold at FF, ``we_in``              21.8         38.8
Hold at FF, ``ce_in``              21.2         41.1
Inputs under 20 ps of hold at FF   155          0
Setup at SS, ``addr_in``           435.9        360.8
Setup at SS, ``wd_in``             400.1        302.7
Setup at SS, ``we_in``             452.0        405.0
Setup at SS, ``ce_in``             422.4        445.8
=================================  ===========  ===========

The SRAM figures rest on the macros' typical-only views and are estimates.

Whole design
------------

=====================================  ===========  ===========
Sign-off figure                        R5           R7
=====================================  ===========  ===========
Setup at SS, ps                        +38.1        +45.1
Hold at FF, ps                         +10.0        +9.9
Hold at SS, ps                         +23.8        +23.0
Placed cells                           34,059       34,642
Cell area, um2                         5,490        5,540
Wire length, um                        328,840      337,739
Static drop, worst rail                2.42%        2.51%
=====================================  ===========  ===========

The margin cost 583 cells, most of them hold buffers on write data. The worst
hold path at FF now runs between two classifier flops
(``u_classify.square_y_q[1][13]`` to ``[1][14]``), with 9.9 ps, against the
plain 8 ps uncertainty. Wire length moved by 2.7%, beyond the 2% that the
sign-off allows against ``runs/signoff.csv``, so that file is recorded again
on this layout.
