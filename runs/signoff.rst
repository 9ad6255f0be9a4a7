Sign-off of the routed layout
=============================

Run R5 built the layout with ``make gds`` from commit 6b6714c (RTL of commit
4a846c2) and passed ``signoff run signoff/koala_sr.toml -j 8 --record --out
build/signoff-full``, which took 11 minutes and wrote ``runs/signoff.csv``.
Its last line::

  SIGNOFF PASS koala_sr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. image:: route.png

The picture is ``make picture`` on the layout of run R7, which differs from
this one by the hold buffers at the SRAM inputs: routed signal and clock
wires over the cells, without the supply grid and the fill.

Figures
-------

=====================================  ====================================
Figure                                 Value
=====================================  ====================================
Die, core                              227.61 x 151.74 um, 225.34 x 150.12 um
Standard cells (no taps or fill)       34,059, 5,490 um^2
Utilization (cells, taps, macros)      55.8%
Setup slack, SS                        +38.1 ps
Hold slack, FF (SS)                    +10.0 ps (+23.8 ps)
Clock arrival, mean (SS, TT, FF)       232, 171, 137 ps
Clock skew, port registers' worst      24.4 ps, 6.7 ps (window 44.5 ps)
Clock slew at TT, worst                34.2 ps (limit 60 ps)
Static drop, VDD and VSS               1.64%, 2.42% (limit 3%)
Router and deck markers                0, 0 (29,983 in stock rules)
Power, of which macros                 41.0 mW, 22.7 mW
=====================================  ====================================

Report lines
------------

::

  slack   setup/func/SS   0.038144 ns, u_classify.cross_xy_q[0][7]$_DFF_P_/QN to u_classify.sum_xy_q[13]$_DFF_P_/D
  slack   hold/func/FF    0.009961 ns, u_linebuf.g_write[2].part[10]$_DFF_P_/QN to u_linebuf.u_lb0.u_ram/wd_in[90]
  clocks  port_skew/func/SS/clk  0.0067224 ns (at most 0.04445), u_outq.out_valid$_SDFF_PP0_/CLK at 0.225,
          mean 0.2317; 0 of 202 port registers over
  clocks  slew/func/TT    34.218 ps (at most 60); 0 of 6705 pins over
  ir      drop/VSS        2.416 % (at most 3), 16.9 mV at _41299_ (142.29, 14.85)
  placement  taps         12.42 um (at most 30); 0 cells are too far

What was not checked
--------------------

The DRC deck runs on 74 of the die's 368 windows, drawn at random. Four
more draws on the same layout (``signoff run signoff/koala_sr.toml -j 8
--only drc --seed N`` for N = 2 to 5, 6 to 8 minutes each) found no marker
either, and the windows that no draw took are unchecked. The SRAM views are typical only, so the paths into and out of
the SRAMs and their share of the drop are estimates. The worst hold path at
FF ends on an SRAM data input, where the flow keeps a 5 ps margin on its own
extraction.
