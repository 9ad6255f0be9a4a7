Placement of the complete RTL
=============================

The run is ``make place picture check equiv`` at commit 2bdd403, the first
commit that holds every unit. Timing is at SS with ideal clocks, placement
parasitics and the flow SDC, which leaves ``scan_en`` free. The figures on
SRAM paths are estimates, because the SRAM views are typical only.

.. image:: place.png

=====================================  ======================================
Figure                                 Value
=====================================  ======================================
Synthesized cells, registers           28,065, 6,705
Placed standard cells (no taps)        30,377, 5,143 um^2
Tap cells                              4,356
Utilization (cells, taps, macros)      52.1%
Setup WNS, TNS                         +17.6 ps, 0
Gated flops                            6,566 of 6,705 (97.9%)
SLVT cells                             0
Scan chains                            12 of 558 to 559 flops
Placed netlist against the RTL         equivalent, with ``scan_en`` at 0
Global route of the placed design      20 gcell edges over the adjusted
                                       capacity, all with free tracks
=====================================  ======================================

The worst paths end in the classifier's angle and sum registers and in the
second carry-save stage of the filter array::

  u_classify.angle_q[0]$_DFF_P_/D                                          17.64 (MET)
  u_conv.g_phase[1].g_level[2].g_held.g_row[8].g_bit[9].g_flop.held$_DFF_P_/D  18.68 (MET)
  u_classify.sum_yy_q[23]$_DFF_P_/D                                        19.79 (MET)

SRAM reads into the line buffer's read word keep 246 ps, the SRAM enables
108 ps, and the worst output port 178 ps.

Line-buffer pin channels
------------------------

Without a blockage the placer filled the line buffers' 10 um pin channels
with logic, which takes tracks from the 373 SRAM nets that each channel
carries. A soft placement blockage over each channel keeps global placement
out of it, and detailed placement still puts a few cells there. Hard and
partial blockages failed: they cover the channel's tap cells, which fails
the placement check, and the partial ones moved cells by up to 106 um in
legalization. Both runs below are on the RTL of commit 2bdd403.

===================================  ===============  ============
Figure                               No blockage      Soft blockage
===================================  ===============  ============
Cells in the lb0/lb1 channel         345              108
Cells in the lb2/lb3 channel         420              152
Cells in the lb4 channel             1,419            68
Setup WNS                            +15.6 ps         +17.6 ps
Legalized wire length (HPWL)         277,870 um       294,210 um
Global route, edges over capacity    8                20
===================================  ===============  ============

The channel counts take every cell whose origin lies in the channel's width
and below the SRAM tops. The weight-bank channels carry no blockage, since
the next-weight registers belong at the banks' read pins. Detailed routing
was not run, so the effect on the router is not yet known.
