Standard-cell power
===================

The three power figures of the specification come from one script on the
routed design. The routed netlist (``6_final.v``) runs the testbench's
``workload``, ``idle`` and ``hd1080`` runs in the simulator's two-state
mode, inside ``tests/power_tb.sv``, which wraps the unchanged testbench and
records the activity of ``dut`` as SAIF. The layout tool then reads the
final DEF, its extracted parasitics (``6_final.spef``), the functional SDC
with propagated clocks and the TT views of every threshold flavour, and
reports power once per workload. Standard-cell power is the total less the
SRAMs' power.

The workload and hd1080 figures cover their whole runs, which must end in
``BENCH PASS``. The idle figure covers the 20,000 cycles between the
testbench's ``idle_start_ns`` and ``idle_end_ns``. Both times are read
from an RTL run. Two netlist runs stop at those times, and
``scripts/saif_window.py`` takes the difference of their counts, because
the simulator's SAIF always counts from time 0. The netlist run must print
the same ``idle_start_ns`` as the RTL run.

The run is ``make own-power`` at commit 595dbaf, on the final layout built
from commit 0df6864 with the power-grid and settings scripts of the working
tree. It took 5 min 50 s with the four simulations side by side. The SRAM
figures rest on the macros' typical-only views and are estimates.

==========  ===========  =========  ===========  ===========  ========
Workload    Simulated    Total mW   SRAMs mW     Cells mW     Of full
==========  ===========  =========  ===========  ===========  ========
workload    23,036 ns    23.790     5.207        18.583       100%
idle        17,780 ns    2.117      1.160        0.957        5.1%
hd1080      33,707 ns    7.304      2.093        5.211        28.0%
==========  ===========  =========  ===========  ===========  ========

The limits are 15% for idle and 40% for hd1080, so both are met. The
activity reached 135,430 of the 135,748 connected cell pins (99.8%). A
figure needs 95%.

In the idle window the combinational cells do not switch at all. The
standard-cell power is then the clock network (0.689 mW), the sequential
cells (0.252 mW) and leakage.

``make own-selftest`` fails the script twice. With the full-load activity
read for the idle run, it prints
``FAIL idle standard-cell power 100.0% of full load, limit 15%``, and with
the testbench's own scope read in place of the design's, it prints
``FAIL activity workload: under 95% of the pins annotated``.

Placed and routed
-----------------

``make own-power OWN_STAGE=place`` runs the same script on the placed
netlist (``3_place.v``) with ideal clocks and placement estimates of the
wires, at commit 539bb22 on the same build. The clock tree is most of the
difference, and it weighs most in the idle figure.

==========  ===============  ===============
Workload    Placed, mW       Routed, mW
==========  ===============  ===============
workload    16.521           18.583
idle        0.323 (2.0%)     0.957 (5.1%)
hd1080      4.218 (25.5%)    5.211 (28.0%)
==========  ===============  ===============

Sign-off comparison
-------------------

The sign-off command adds the specification's 1.5 mW per line-buffer SRAM
and 2.5 mW per weight bank to the SRAMs' Liberty power, so only its
standard-cell power (``power_mw`` less ``macro_power_mw``) compares with
the table. The script prints that comparison when
``build/signoff-full/report.json`` exists, and says whether the sign-off run
read the same DEF. The sign-off run on this layout gave 18.345 mW, and the
full-load figure here is 1.3% above it::

  sign-off standard cells 18.345 mW on this layout, full load here 18.583 mW (+1.3%)

That run simulated its own models of the cells and extracted its own
parasitics, which can account for the gap.
