Final-layout figures
====================

``make own-final`` measures the routed netlist (``6_final.v``) with
``scripts/netlist_check.py``, which counts SLVT cells among the standard
cells (taps, fill and decap cells left out) and flops whose clock comes
from a clock gate through buffers only. ``scripts/utilization.tcl`` then
reads the final DEF and divides the area of the cells, tap cells and
macros by the core area. Fill and decap cells are spacers and count as
free area.

The run is ``make own-final`` at commit 8dd6ecf, on the final layout of run R7
(flow of commit 7489346, with the 20 ps hold margin at the SRAM inputs). It took 4 s.

=====================================  ======================  =========
Figure                                 Value                   Limit
=====================================  ======================  =========
SLVT cells                             0 of 34,642 (0.0%)      28% most
Gated flops                            6,566 of 6,705 (97.9%)  90% least
Cells with taps, area                  38,906, 5,664 um^2
Macro area                             13,247 um^2
Core area                              33,828 um^2
Utilization                            55.9%
=====================================  ======================  =========

``make own-selftest`` renames every cell of a netlist copy to its SLVT
flavour, and the check fails with ``FAIL SLVT cells over 28%``.
