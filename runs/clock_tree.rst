Clock tree
==========

``scripts/clock.tcl`` reads the final DEF with its extracted parasitics and
the functional SDC, propagates the clock and takes the arrival of the rising
edge at every register clock pin, one corner a session. The derates of the
SDC are removed first, because they would count as skew. The mean is taken
over the flops, and the SRAMs' clock pins are listed apart.

Port registers are the flops that an input reaches (stream inputs,
``out_ready``, ``rst_n`` and ``scan_in``) and the flops that reach an
output. ``scan_en`` is left out, because it is constant in every mode and
reaches every flop. Each port register must lie within 30 ps of the mean
arrival at every corner, as the sign-off rules ask on ASAP7.

The run is ``make own-clock`` at commit 8dd6ecf, on the final layout of run R7
(flow of commit 7489346, with the 20 ps hold margin at the SRAM inputs). It took 4 s. Times are in ps, and early and late give the port
registers' range around the mean.

======  =====  =====  =====  =====  =====  ==========  =====  =====  =====  ========
Corner  Flops  Min    Mean   Max    Skew   SRAMs       Ports  Early  Late   Outside
======  =====  =====  =====  =====  =====  ==========  =====  =====  =====  ========
SS      6,705  228.1  239.3  252.5  24.4   232 to 243  202    -9.4   +7.3   0
TT      6,705  167.2  176.3  188.6  21.4   173 to 179  202    -7.2   +5.7   0
FF      6,705  129.5  140.5  151.9  22.5   137 to 143  202    -6.4   +4.8   0
======  =====  =====  =====  =====  =====  ==========  =====  =====  =====  ========

Every port register is within the window at all three corners. ASAP7 has
one set of extraction rules, so the three corners differ only in their
cell views.

``make own-selftest`` moves the clock pin of the ``in_ready`` flop onto the
clock port's net in a copy of the DEF, and the script then fails at every
corner (``FAIL clock SS: port register u_input.in_ready$_SDFF_PP0_ -234.2
ps from the mean, window 30 ps``).
