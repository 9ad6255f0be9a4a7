Final-layout figures
====================

``make own-final`` measures the routed netlist (``6_final.v``) with
``scripts/netlist_check.py``, which counts SLVT cells among the standard
cells (taps, fill and decap cells left out) and flops whose clock comes
from a clock gate through buffers only. ``scripts/utilization.tcl`` then
reads the final DEF and divides the area of the cells, tap cells and
macros by the core area. Fill and decap cells are spacers and count as
free area.

The run is ``make own-final`` at commit 595dbaf, on the final layout built
from commit 0df6864 with the power-grid and settings scripts of the working
tree. It took 4 s.

=====================================  ======================  =========
Figure                                 Value                   Limit
=====================================  ======================  =========
SLVT cells                             0 of 34,059 (0.0%)      28% most
Gated flops                            6,566 of 6,705 (97.9%)  90% least
Cells with taps, area                  38,323, 5,614 um^2
Macro area                             13,247 um^2
Core area                              33,828 um^2
Utilization                            55.8%
=====================================  ======================  =========

``make own-selftest`` renames every cell of a netlist copy to its SLVT
flavour, and the check fails with ``FAIL SLVT cells over 28%``.
