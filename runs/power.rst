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

The run is ``make own-power`` at commit 8dd6ecf, on the final layout of run R7
(flow of commit 7489346, with the 20 ps hold margin at the SRAM inputs). It took about 5 minutes with the four simulations side by side. The SRAM
figures rest on the macros' typical-only views and are estimates.

==========  ===========  =========  ===========  ===========  ========
Workload    Simulated    Total mW   SRAMs mW     Cells mW     Of full
==========  ===========  =========  ===========  ===========  ========
workload    23,036 ns    23.723     5.208        18.515       100%
idle        17,780 ns    2.117      1.160        0.957        5.2%
hd1080      33,707 ns    7.286      2.093        5.193        28.0%
==========  ===========  =========  ===========  ===========  ========

The limits are 15% for idle and 40% for hd1080, so both are met. The
activity reached 136,590 of the 136,908 connected cell pins (99.8%). A
figure needs 95%.

In the idle window the combinational cells do not switch at all. The
standard-cell power is then the clock network (0.691 mW), the sequential
cells (0.250 mW) and leakage.

``make own-selftest`` fails the script twice. With the full-load activity
read for the idle run, it prints
``FAIL idle standard-cell power 100.0% of full load, limit 15%``, and with
the testbench's own scope read in place of the design's, it prints
``FAIL activity workload: under 95% of the pins annotated``.

Placed and routed
-----------------

``make own-power OWN_STAGE=place`` runs the same script on the placed
netlist (``3_place.v``) with ideal clocks and placement estimates of the
wires, at commit 539bb22 on the placement of run R5, and the routed column
is run R7. The clock tree is most of the
difference, and it weighs most in the idle figure.

==========  ===============  ===============
Workload    Placed, mW       Routed, mW
==========  ===============  ===============
workload    16.521           18.515
idle        0.323 (2.0%)     0.957 (5.2%)
hd1080      4.218 (25.5%)    5.193 (28.0%)
==========  ===============  ===============

Sign-off comparison
-------------------

The sign-off command adds the specification's 1.5 mW per line-buffer SRAM
and 2.5 mW per weight bank to the SRAMs' Liberty power, so only its
standard-cell power (``power_mw`` less ``macro_power_mw``) compares with
the table. The script prints that comparison when
``build/signoff-full/report.json`` exists, and says whether the sign-off run
read the same DEF. The sign-off run of R7 gave 18.278 mW, and the
full-load figure here is 1.3% above it::

  sign-off standard cells 18.278 mW on this layout, full load here 18.515 mW (+1.3%)

That run simulated its own models of the cells and extracted its own
parasitics, which can account for the gap.

Operand isolation
-----------------

The lanes of the convolution unit are isolated by holding their operand
registers (specification, section "Operand isolation"). ``make
own-isolation`` shows on the routed netlist that no operand net and no net
of the carry-save tree changes in a cycle without a pixel.

The nets are found by ``scripts/isolation_probe.py`` from the register
names of ``6_final.v``, which keep their RTL path. The operand nets are the
outputs of the 874 operand registers (250 ``u_conv.pixel_operand``, 600
``u_conv.digit_operand`` and 24 sign-count flops). The first tree stage is
every net on a path through combinational cells from those outputs to the D
pins of the first tree register (598 flops of ``g_level[2]``), which covers
the Booth rows, the partial products, both carry-save levels of each lane
and the three levels after them. The second stage is every net on a path
from the first tree register to the D pins of the second (80 flops of
``g_level[8]``). Scan wires from a flop to the next one's scan input lie
on no such path and are left out. The script also fails if a D input of
either tree register depends on any register other than those before it.
This gives 874 operand nets, 11,235 nets in the first stage and 1,432 in
the second.

The routed netlist runs the testbench's ``idle`` and ``hd1080`` runs in the
same two-state build as the power figures, inside
``tests/isolation_tb.sv``. A probe module generated from the net list reads
the nets and the enables of the five gates of ``ksr_conv`` at every falling
edge of ``clk``, and the bench writes one line per cycle with the enables
and the number of nets that changed since the previous cycle.
``scripts/isolation_count.py`` then sorts the cycles. An operand load
happens at a rising edge when ``u_pixel_cg`` or ``u_weight_cg`` was enabled
in the cycle before it. A cycle has a pixel if a load happened at the edge
that starts it or at the edge before, because the second stage changes one
cycle after the first, and it is without a pixel otherwise. The idle window
covers the cycles sampled between the testbench's ``idle_start_ns`` and
``idle_end_ns`` (1,211.707 and 18,991.707 ns), read from the RTL run as for
the power figures, and the netlist run must print the same start.

The run is ``make own-isolation`` at commit 8dd6ecf, on the routed netlist
of run R7, and took under a minute. Changes are given as with a pixel /
without. A first run at commit 837a1f9, on the netlist of run R5, gave the
same cycle counts and no change without a pixel either.

==========  ===========  ========  ===========  =============  ===============  ==============
Run         Window       With      Without      Operand nets   First stage      Second stage
==========  ===========  ========  ===========  =============  ===============  ==============
idle        whole run    642       21,149       171,105 / 0    2,870,641 / 0    412,837 / 0
idle        idle window  0         20,001       0 / 0          0 / 0            0 / 0
hd1080      whole run    9,184     28,729       2,115,119 / 0  36,597,138 / 0   5,277,880 / 0
==========  ===========  ========  ===========  =============  ===============  ==============

No net of either group changes in a cycle without a pixel, so nothing had
to be fixed. The hd1080 run has 8,192 operand loads, two for each of its
4,096 pixels. Its report ends::

  isolation: no lane operand or carry-save tree net changes in a cycle without a pixel

The script also checks on the same lines that ``u_pixel_cg`` opens only
with ``u_weight_cg`` and that the three stage gates open one cycle after
each other, from four cycles after reset. Both runs pass.

The per-cycle counts compare settled values, so a net that changed and
changed back within a cycle would be missed. The bench therefore also
counts every value change of each group, and the script fails unless both
totals agree. They agree in both runs. The simulation has no delays, so
glitches are not seen, but none can occur on nets whose sources hold still.
Cycles 1 and 2 are left out, because the enables of the cycles before them
are not recorded. In cycle 1, before reset has acted, 690 nets of the
second stage change at the first edge from the simulator's start state. The
``workload`` run is not counted, and scan shift opens every gate, so it is
outside the scheme.

The assertions of ``ksr_conv`` were each seen to fail once.
``signoff run signoff/koala_sr.toml --only bench -j 4`` ran on the RTL of
commit be34fe6 with one edit of ``ksr_conv.sv`` at a time, which was then
taken back. Every edit failed all twelve runs, and the first error of each
run named the assertion below.

=================  ==================================================================
Assertion          Edit
=================  ==================================================================
``pixel_hold``     Tap 7's pixel operand on the ungated clock, loaded in a pixel's
                   first cycle, held in its second and cleared otherwise. Every
                   run stopped at ``g_pixel[7].pixel_hold``.
``digit_hold``     Booth digits on the ungated clock, cleared in cycles without
                   ``valid``
``count_hold``     Sign counts on the ungated clock, cleared in cycles without
                   ``valid``
``pixel_gate``     ``u_pixel_cg`` enabled by ``valid``
``weight_gate``    ``u_weight_cg`` enabled by ``valid | stage_valid[0]``
``first_gate``     ``u_first_cg`` enabled by ``stage_valid[0] | stage_valid[1]``
``second_gate``    ``u_second_cg`` enabled by ``stage_valid[1] | stage_valid[2]``
``final_gate``     ``u_final_cg`` enabled by ``stage_valid[2] | stage_valid[1]``
=================  ==================================================================

The sign counts are checked by one assertion outside their loop. Written
inside the loop, the check failed in the sign-off's simulator on the
unchanged RTL, and the past value it reported was the same in all six
instances of the loop.

``make own-selftest`` fails both scripts. With one change on the first
stage planted in cycle 10,000 of a copy of the idle record, the count prints
``FAIL idle idle window: 1 changes in cycles without a pixel; cycle 10000
at 8890.889 ns: 0, 1, 0``. With the D input of a first tree register
rewired to the ``first_row`` flop, the net search prints
``FAIL stage 1 register inputs depend on u_conv.first_row$_DFF_P_``.

