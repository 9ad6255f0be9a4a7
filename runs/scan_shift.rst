Scan shift
==========

The scan shift simulation runs the routed netlist (``6_final.v``) with the
platform's cell models and the project's SRAM models in the four-state
simulator, with ``scan_en`` high and the clock at the 10 ns shift period.
The functional inputs take random values in every cycle. The testbench is
written by ``scripts/scan_bench.py`` from the netlist and the chain file
(``3_2_scan_chains.tsv``), so it follows every new stitching.

Every flop gets a 13-bit code from its row in the chain file. Thirteen
passes of 559 shifts load one code bit a pass into every flop, so any two
flops of the design differ in at least one pass. After each pass every flop
is compared with its code bit, inverted where the chain file says so. Across
all shifts ``scan_out`` must stay unknown for as many edges as the chain is
long and then repeat ``scan_in`` with the chain's parity. The nine SRAM
enables (``ce_in``) must be low in both clock phases of every shift.

The run is ``make own-scan`` at commit 8dd6ecf, on the final layout of run R7
(flow of commit 7489346, with the 20 ps hold margin at the SRAM inputs). It took 3 s.

=====================================  ===================================
Figure                                 Value
=====================================  ===================================
Chains, flops                          12, 6,705
Chain lengths                          559 (chains 0 to 8), 558 (9 to 11)
``scan_out`` parity                    inverted on 559, true on 558
Shift edges                            7,826
Faults (order, parity, length, SRAM)   0
=====================================  ===================================

``make own-selftest`` plants two faults in copies of the netlist. Two flops
of chain 0 with their names exchanged fail as
``FAIL chain 0 position 3 (...) holds 0 after pass 4, expected 1``, and one
SRAM enable tied to ``scan_en`` fails as
``FAIL u_linebuf.u_lb0.u_ram ce_in is 1 with scan_en high``.

The simulation has no delays, so it shows the connections and the clock
gates' test enable, not hold on the shift paths, which the sign-off timing
covers in the ``shift`` mode.
