Outline
=======

The outline is a 1.5:1 rectangle whose core holds the netlist as it enters
placement at a starting utilization of 54%. That netlist is the checkpoint
after pin placement: the synthesized cells with every flop swapped for its
scan twin, the tap cells and the nine SRAMs. ``make outline`` measures it and
picks the row count and site count, and ``flow/settings.tcl`` holds the
result as ``core_rows`` and ``core_sites``.

The die must be exactly 1.5:1 on whole rows and sites, with three rows and
21 sites of margin on each side. With a row height of 0.27 um and a site
width of 0.054 um, the die width in sites is 7.5 times its height in rows,
so the row count is kept even. Of those outlines, the one whose core area is
nearest to the target is taken.

The figures below come from ``make outline`` on the netlist synthesized from
the RTL of commit df12349, run a second time on the outline that the first
run chose, which changes the tap count slightly.

=====================================  ==============================
Figure                                 Value
=====================================  ==============================
Standard cells, taps included          31,957
Standard-cell area                     5,015.0 um^2
Macro area (5 line buffers, 4 banks)   13,246.8 um^2
Core area at 54%                       33,818.2 um^2
Core                                   225.342 x 150.120 um
Rows, sites                            556, 4,173
Core area as built                     33,828.3 um^2
Die                                    227.610 x 151.740 um
Die area                               34,537.5 um^2
Starting utilization                   53.98%
=====================================  ==============================

The previous outline of 570 rows by 4,278 sites (core 231.0 x 153.9 um) came
from the first estimate of 6,000 um^2 of cells and started at 51.4%.

``make outline`` on the netlist synthesized from the frozen RTL of commit
4a846c2 gave the same 31,957 cells and the same outline, so the outline
above is the frozen one.

When the RTL changes after freeze, ``make outline`` prints the new row and
site counts, and a line that names the settings when they differ.
