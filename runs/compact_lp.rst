Release 1.5 low-power revision
==============================

Release 1.5 lays the compact derivative out anew in release 1.3's slot with
release 1.4's function, and must bring the standard-cell power at full load
(``power_mw - macro_power_mw`` of the sign-off, workload ``test=workload``,
mode ``func``, corner TT) from 19.336 mW to at most 17.40 mW. The SRAM
allowance of 17.5 mW is not part of that figure. Every lever starts from the
breakdown below.

Breakdown of release 1.4's power
--------------------------------

Every figure here comes from run R19, the sign-off of release 1.4
(``build/signoff-compact-eco``): its ``report.json``, its per-instance table
``power/instances.tsv`` (TT, full-load workload, extracted parasitics), its
activity and its TT parasitics, read with release 1.4's final netlist. The
activity comes from a zero-delay simulation, so glitch power is in no figure,
and no lever is credited with a glitch saving. ``make power-breakdown-r19``
made the tables with ``scripts/power_breakdown.py``, from the sign-off folder,
release 1.4's final netlist, the instance lists of release 1.3's and release
1.0's tree, global-route and ECO stages, and the TT Liberty files.

Its output, ``runs/power_breakdown_r19.csv``, holds every table below at four decimals
and is the same on every run. The script stops when the power table and the
netlist do not hold the same instances, or when its sums of the three
sign-off groups differ from the report's.

The stage lists name every instance of release 1.3's saved stages (release
1.4 adds no cell, so release 1.3's stages hold all of release 1.4's cells) and
of release 1.0's. ``scripts/stage_instances.tcl`` writes them in a session of
the router on each ``.odb`` (the installed openroad cannot read these
databases, schema 0.139 against its 0.129).

Sign-off groups
~~~~~~~~~~~~~~~

The sign-off puts the clock-tree buffers and the clock gates in its clock
group, every flop (the 30 spare flops included) in its sequential group and
the rest in its combinational group. The macro figure of the report is the
nine SRAM instances of the table (5.196 mW) plus the limits' allowance of
1.5 mW per line buffer and 2.5 mW per weight bank.

==============================  =======  ========  =========  =======  ======  =====
Group (run R19)                 Cells    Internal  Switching  Leakage  Total   Share
==============================  =======  ========  =========  =======  ======  =====
Clock                           685      1.368     1.874      0.002    3.244   16.8%
Sequential                      6,744    6.404     1.273      0.006    7.683   39.7%
Combinational                   28,310   3.135     5.265      0.009    8.409   43.5%
Standard cells                  35,739   10.907    8.412      0.017    19.336  100%
SRAM instances                  9        3.918     0.118      1.160    5.196
SRAM allowance                                                         17.500
==============================  =======  ========  =========  =======  ======  =====

Figures are in mW. ``power_mw`` is 42.032 and ``macro_power_mw`` 22.696, so
the standard-cell figure is 19.336 mW against the goal of 17.40 mW, and
1.936 mW (10.0%) must go. The report's internal, switching and leakage
figures (14.825, 8.530 and 1.177 mW) include the SRAM instances. Standard-cell
leakage is 0.017 mW, 0.09% of the figure.

Cell kinds
~~~~~~~~~~

Cells are sorted by the name that the stage which added them gives
(``clkbuf_*`` from the tree builder, ``hold*`` from hold repair, ``input*``
and ``output*`` from port buffering, ``rebuffer*`` and ``load_slew*`` from
repair, ``spare_*`` from the spare stage) and otherwise by master (``ICG*``,
the scan flops, ties). Logic is every other cell, synthesized or remapped by
repair.

==========================  =======  ========  =========  ======  =====
Kind (run R19)              Cells    Internal  Switching  Total   Share
==========================  =======  ========  =========  ======  =====
Clock-tree buffers          606      1.226     1.734      2.962   15.3%
Clock gates (``ICG*``)      79       0.142     0.140      0.283   1.5%
Flops                       6,714    6.404     1.273      7.683   39.7%
Hold buffers                4,319    0.306     0.162      0.469   2.4%
Repair buffers              2,236    0.186     1.074      1.263   6.5%
Port buffers                150      0.007     0.017      0.024   0.1%
Spare cells                 330      0.001     0.000      0.001   0.0%
Tie cells                   264      0.000     0.000      0.000   0.0%
Logic                       21,041   2.635     4.011      6.652   34.4%
==========================  =======  ========  =========  ======  =====

The tree builder placed buffers only (LVT BUFx4, BUFx8 and BUFx12), no
inverters. A cell's switching figure is the power of the net that it drives,
so the clock-tree buffers' and gates' switching (1.874 mW) is the clock nets'
power, the flops' clock pins included. It was split with the SPEF's wire
capacitance of the 686 clock nets and the Liberty pin capacitances, at 0.7 V
and each net's toggle rate (an estimate, 99% of the table's figure):

=====================================================  ======
Clock network (run R19, estimate)                      mW
=====================================================  ======
Clock wires                                            0.641
Flop clock pins                                        0.888
Clock-gate clock pins                                  0.187
Clock-tree buffer inputs                               0.141
Flop internal energy at the clock pin                  2.190
=====================================================  ======

The last row is part of the flops' internal 6.404 mW: the Liberty energy of
the ``CLK`` pin per clock cycle at a 40 ps edge times each flop's clock rate.
The flops' 7.683 mW is therefore about 2.19 mW of clocking inside the flop,
about 4.21 mW of other internal energy (data and output transitions) and
1.273 mW of switching on their outputs, and another 0.888 mW of their clock
pins' load is in the clock group.

Hold buffers
~~~~~~~~~~~~

Hold repair names every buffer ``hold`` and a number, in every stage that
repairs hold (the clock tree, global route and the ECO on the routed design,
each with the SRAM inputs' 20 ps margin of the flow constraints). Each
buffer is counted in the first stage list that holds it. What each buffer
serves is read from where its chain of hold buffers ends: scan links (a flop's
``SI``), SRAM inputs, register data (a flop's ``D``), other logic, or more
than one of these (mixed). Every hold buffer of both final netlists is in a
stage list, and none was removed by a later stage.

==================  =====  =====  =====  =====  =====  =====  =======
Release, stage      Scan   SRAM   Data   Logic  Mixed  All    mW
==================  =====  =====  =====  =====  =====  =====  =======
1.4, clock tree     812    624    113    89     270    1,908  0.177
1.4, global route   982    388    112    69     81     1,632  0.160
1.4, ECO            577    43     149    5      5      779    0.132
1.4, all            2,371  1,055  374    163    356    4,319  0.469
1.0, clock tree     830    803    32     63     30     1,758
1.0, global route   946    417    283    77     56     1,779
1.0, ECO            390    156    148    45     3      742
1.0, all            2,166  1,376  463    185    89     4,279
==================  =====  =====  =====  =====  =====  =====  =======

The release 1.4 names run hold4087 to hold5994 (tree), hold6130 to hold7903
(global route) and hold7904 to hold8689 (ECO). Release 1.0 has no power run
on its final netlist here, so it has counts only. Per cause, release 1.4's
hold buffers take 0.316 mW on scan links, 0.093 mW at the SRAM inputs,
0.043 mW on register data, 0.014 mW on other logic and 0.005 mW mixed. The
ECO stage's 779 are a fifth of all hold buffers. Scan links are the largest
cause in every stage and take 55% of all hold buffers.

Units
~~~~~

Instance names carry the unit only for flops, clock gates, ties and SRAMs
(``u_conv.``, ``u_weights.`` and so on). Synthesized and repair cells have
flat names (``_32892_``, ``rebuffer10``) and net names carry no hierarchy
either. Every such cell was therefore given the units whose registers, clock
gates or SRAMs its outputs reach through logic (data pins only, scan and clock
pins aside), and a cell that reaches none the units of the registers that
drive it (the output port buffers). A cell that reaches more than one unit is
split evenly between them: 998 cells with 0.551 mW, most of it switching.
The clock tree is shared and is not split.

==============  =====  =========  ===========  =============  ==========  ======
Unit (run R19)  Flops  Registers  Clock gates  Combinational  Hold bufs.  Total
==============  =====  =========  ===========  =============  ==========  ======
``u_conv``      1,586  3.378      0.028        5.919          0.144       9.469
``u_weights``   1,825  2.319      0.052        0.821          0.180       3.371
``u_classify``  701    0.635      0.029        0.583          0.005       1.251
``u_linebuf``   492    0.341      0.052        0.186          0.098       0.677
``u_window``    654    0.409      0.040        0.114          0.021       0.584
``u_outq``      741    0.255      0.024        0.104          0.008       0.390
``u_base``      80     0.143      0.034        0.100          0.004       0.281
``u_recon``     85     0.066      0.013        0.049          0.003       0.131
``u_input``     162    0.067      0.003        0.033          0.007       0.109
``u_ctrl``      46     0.041      0.002        0.016          0.000       0.059
``u_config``    342    0.032      0.004        0.014          0.000       0.050
Clock tree                                                                2.962
==============  =====  =========  ===========  =============  ==========  ======

Figures are in mW, and combinational includes the repair and port buffers.

Threshold voltage
~~~~~~~~~~~~~~~~~

No SLVT cell is used. Fill and tap cells are left out.

====================  ==========  =========  ==========  =========
Class (run R19)       LVT cells   LVT mW     RVT cells   RVT mW
====================  ==========  =========  ==========  =========
Clock-tree buffers    606         2.962      0
Clock gates           60          0.243      19          0.039
Flops                 1,424       2.575      5,290       5.107
Hold buffers          225         0.018      4,094       0.451
Repair buffers        1,171       0.555      1,065       0.708
Port buffers          1           0.000      149         0.024
Logic                 6,675       2.500      14,366      4.152
Spare and tie cells   264         0.000      330         0.001
All                   10,426      8.853      25,313      10.483
====================  ==========  =========  ==========  =========

LVT cells are 29.2% of the standard cells and take 45.8% of the power, the
clock tree's 2.962 mW included. The RVT twin's internal energy against the
LVT cell's, as the median over the entries of the TT Liberty tables, is 0.92
for SDFHx1, 0.90 for BUFx2 and BUFx8, 0.84 for FAx1 and 0.68 for INVx1. Weighted by each cell's internal power, the LVT cells outside
the tree (3.110 mW internal) would take 2.784 mW as RVT. This is more than
the few per cent assumed so far, although slower RVT edges raise the
short-circuit energy of the cells that they drive, which this estimate does
not include.

Where the power is
~~~~~~~~~~~~~~~~~~

The flops hold 7.68 mW (40%), and about 3.1 mW of that is the clock reaching
them (2.19 mW inside the flop, 0.89 mW on their clock pins). The clock tree
is the second block at 2.96 mW, with 0.64 mW in its wires. The filter array
(``u_conv``) takes 9.47 mW, almost half of the figure, and the weight store
3.37 mW, mostly in its 1,600 next and active weight registers. Hold buffers,
at 4,319 cells, are 12% of the cells but only 0.47 mW. Repair buffers take
1.26 mW, nearly all of it in the nets that they drive.

Levers
~~~~~~

The levers are ranked by the power they can reach, estimated from the
figures above, and each was judged on a routed layout with the sign-off's
power run (section "Levers on routed layouts"). Their estimated sum was
close to the 1.936 mW needed, so the RTL lever was expected to be needed
too.

====  ===============================================  ===========  =============================================
Rank  Lever                                            Reach, mW    Basis (run R19)
====  ===============================================  ===========  =============================================
1     Clock tree built for power (sinks clustered      0.8 to 1.3   Tree buffers 2.962 (internal 1.226, own
      at their gate, fewer levels and buffers,                      inputs 0.141, wires 0.641), 606 buffers for
      clock wiring on the lowest-capacitance layers)                530 leaves; about a third of the buffers
                                                                    and a fifth of the wire
2     Downsizing after routing by power recovery,      0.3 to 0.6   Logic and repair buffers 7.915 (internal
      then slew and load repair and hold at FF                      2.821); a quarter of the internal power of
                                                                    the cells with slack, and their input pins
3     Hold buffers cut at their cause (scan links by   0.3 to 0.4   Scan links 0.316 (2,371 cells), SRAM inputs
      chain order and link length, SRAM inputs'                     0.093 (1,055), ECO stage 0.132 (779)
      margin with the fewest cells)
4     LVT cells with slack returned to RVT             0.2 to 0.3   At most 0.326 for every LVT cell outside the
                                                                    tree; 0.12 more for RVT tree buffers
5     Synthesis options chosen for power               not          Needs a synthesis trial
                                                       estimated
6     RTL (finer gating of the filter array's and      up to 3.1    Flop clocking 3.08, ``u_conv`` registers
      weight registers)                                             3.378, ``u_weights`` registers 2.319
====  ===============================================  ===========  =============================================

Leakage (0.017 mW) is no lever, and SLVT stays at 0%.

What was read and what was not
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Read: run R19's report, power table, activity and TT SPEF, release 1.4's and
release 1.0's final netlists, and the stage lists of release 1.3's and
release 1.0's ``4_1_cts``, ``5_1_global_route`` and ``5_3_eco`` databases.
The clock-network split, the flop clocking and the LVT-to-RVT figures are
estimates from the Liberty tables, not sign-off figures. The nine SRAM clock
pins are left out of the clock-network split, since the Liberty files that
the script reads do not hold the SRAMs. Release
1.0 has no power figure here. The reach of each lever is an estimate until a
routed trial measures it.

Folds and common scripts
------------------------

Release 1.3 ran five stage scripts of its own from ``flow/compact``
(macros, grid, repair, detailed placement and the final stage) and its own
check file. Before any layout of release 1.5, each difference became a
setting that the common script reads, and the copies were removed.

======================  ================================================================
Common script           Setting of ``flow/settings_compact.tcl`` that it now reads
======================  ================================================================
``macros.tcl``          ``shared_channel_lane``: the fifth line buffer faces the west
                        bank column's channel, and the shared channel is checked
``pdn.tcl``             ``bank_m5_strap_pitch``: the weight banks' own m5 straps
``repair.tcl``          ``repair_start``: repair starts from the database with the
                        spare cells
``checks.tcl``          ``spare_cells``: the constraint check sets the unclocked spare
                        flops aside by name
``detail_place.tcl``,   the same as the common scripts once the check reads
``final.tcl``           ``spare_cells``
======================  ================================================================

The spare stage, which has no common counterpart, moved to
``flow/spares.tcl``. The common scripts also gained the settings that
release 1.5 uses, each off by default: ``clock_tree_options``,
``eco_recover_power`` with its margin, ``eco_repair_design_options`` and
``area_per_power`` (read by the router's hook ``power_pricing``). Releases
1.0 to 1.4 were rebuilt and compared with the committed sums of their
final DEFs (``make final-def-sums``) twice: after the folds, and after the
last change of a common script. All five matched both times, so no fold
was undone. Release 1.5's own final DEF (94cbe2de..., run R21) joined the
list once it was signed off. ``make final-def-sums-selftest`` changes one digit of release
1.0's sum and sees the comparison fail::

  build/koala_sr/6_final.def: FAILED
  sha256sum: WARNING: 1 computed checksum did NOT match
  final-def-sums-selftest: a wrong sum fails

Levers on routed layouts
------------------------

Each trial is a whole layout in a build folder of its own
(``build/lp-NAME``), made with ``make compact_lp-final B=build/lp-NAME
GRADE_SETTINGS=FILE``, where FILE holds release 1.3's settings and the
lines named below, and judged by the sign-off's power check
(``signoff run signoff/koala_sr_compact_lp.toml -D build=build/lp-NAME
--only power``). Setup and hold are the flow's own figures on its final
extraction (SS and FF), and the area is the design area of the flow's
final report, macros included. L0 to L5 run release 1.4's RTL, L6 to L10
the RTL with the power patch below.

=====  ==============================================  ======  ======  ======  ======  =======  ======  =====  =====  ======
Run    Change                                          Cells   Clock   Seq.    Comb.   Setup    Hold    Hold   Clock  Area
                                                       mW      mW      mW      mW      ps       ps      bufs.  bufs.  um2
=====  ==============================================  ======  ======  ======  ======  =======  ======  =====  =====  ======
L0     release 1.3's settings                          18.883  2.842   7.657   8.384   +27.3    +7.4    3,802  355    18,920
L1     hold margins 3 ps (tree, global route), 2 ps    18.792  2.842   7.660   8.291   +27.5    +3.7    3,445  355    18,888
       (routed design), from 10 and 5
L5     hold margins -0.1 ps, no padding                18.558  2.843   7.660   8.056   +27.4    +3.6    1,727  355    18,754
L2     RVT tree buffers, slew 70 ps, clock on M3 to    19.717  3.038   7.664   9.015   +31.1    +10.4   6,441  628    19,160
       M5, leaves of 30 sinks within 60 um
L2a    slew 70 ps at the registers, from 50            18.943  2.886   7.659   8.398   +38.2    +11.0   4,176  346    18,936
L2c    leaves of 40 sinks within 80 um                 18.820  2.824   7.661   8.335   +32.9    +11.1   3,972  365    18,915
L2d    clock on M3 to M5, priced as M4                 19.537  3.270   7.634   8.633   +37.9    +6.4    4,965  643    19,039
L3     power recovery on the routed design             18.882  2.843   7.656   8.383   +26.0    +7.4    3,808  355    18,917
L4     RVT named first for synthesis and layout        18.883  2.842   7.657   8.384   +27.3    +7.4    3,802  355    18,920
L7r    the power patch alone                           16.724  2.458   6.171   8.095   +35.4    +10.5   3,791  378    18,887
L6     the patch, synthesis to RVT alone               17.100  2.494   6.121   8.485   +50.5    +10.8   3,590  386    19,055
L7     the patch and L5                                16.593  2.455   6.173   7.965   +35.4    +3.8    1,858  378    18,732
L9     L7 with power priced at par with area in        16.405  2.244   6.229   7.932   +28.7    +3.0    1,394  314    18,726
       placement and repair
L10    L9 with leaves of 40 sinks within 80 um         16.398  2.225   6.148   8.025   +25.2    +4.9    2,037  348    18,749
=====  ==============================================  ======  ======  ======  ======  =======  ======  =====  =====  ======

L0 lays release 1.4's RTL out anew with release 1.3's settings and comes to
18.883 mW, 0.45 mW under run R19, since the new placement's wires are
shorter. Release 1.5 keeps L9's settings (``flow/settings_compact_lp.tcl``).

Clock tree
~~~~~~~~~~

The tree builder's leaves are held by the slew at the registers: each leaf
aims at 50 ps and drives up to 64 pins, and 318 of L0's 355 tree buffers
are leaves. The tree's buffers take about half of the clock group in
internal power, and the rest is the clock nets' switching, the registers'
clock pins included. Four changes of the tree alone were tried.

* RVT buffers (L2) are slower at SS, so the builder used 628 buffers for a
  latency of 387 to 424 ps in place of 251 to 273, and the clock group rose
  by 0.20 mW.
* A slew of 70 ps at the registers (L2a) saved tree buffers but raised the
  flops' internal energy, whose clock-pin table grows with the edge, and
  the clock group rose by 0.04 mW.
* Larger leaves (L2c) saved 0.06 mW for 5.6 ps less setup slack. On top of
  L9 (L10) they saved 0.007 mW for 3.5 ps, so they were left out.
* The sign-off's extraction gives M3 and M4 the least capacitance on clock
  nets (0.130 and 0.131 fF/um against 0.138 on M5 and M6 and 0.157 on M7,
  ``make layer-capacitance`` on run R19's TT extraction, runs/layer_capacitance_r19.txt), but the
  spread is under 0.075 mW for the whole tree, and the flow prices M4 above
  M5, so the builder added 288 buffers when told so (L2d). The clock stays
  on M4 to M7.

What cut the tree was placement: with power priced at par with area
(``area_per_power`` 1), placement lines each register up with the gate or
buffer that drives it, and L9 needed 314 tree buffers against L7's 378.
The clock group fell by 0.21 mW and the cells by 0.19 mW, for 6.7 ps of
setup slack. The clock slew at TT stays 35.4 ps against 60.

Hold buffers
~~~~~~~~~~~~

Hold repair pads every end that meets hold by less than the flow's
estimate of coupling and variation, for up to 0.6% of the area in each of
the three repairs, whatever the margin given. L1's smaller margins removed
357 buffers. A margin just under zero turns the padding off, and L5 removed
2,075 buffers (0.33 mW). The sign-off of L5's layout (``--only
slack,clocks,electrical``) found hold at FF 3.5 ps above zero and setup at
+33.2 ps, so the padding was not needed, and the flow's own hold figure
(+3.6 ps) agreed with the sign-off's within 0.2 ps. Most of the padding sat on
scan links, which need a buffer only between leaves whose arrivals differ
by more than the flop's clock-to-output time less its hold time and the
8 ps of uncertainty. With the padding off, release 1.5 has 466 scan-link
buffers against run R19's 2,371, so chain order and link length were not
changed. The SRAM inputs keep the flow constraints' 20 ps beyond the
uncertainty, and hold repair meets it with 569 buffers (1,055 in R19).

Recovery and threshold voltage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Power recovery on the routed design (L3, the router's ``-recover_power
100`` with a setup margin of 20 ps, followed by slew, load and hold repair)
resized about 300 cells, and the sign-off's power did not change in the
third decimal, so it stays off. The sign-off's ``slack``, ``clocks`` and
``electrical`` checks of L3's layout passed with setup at +33.3 ps, hold at
FF at +10.2 ps and the worst slew 246.7 ps at SS (``rebuffer8167``), under
release 1.4's 308.8 ps. Naming RVT first (L4) changed nothing: synthesis picks the threshold
by timing from both libraries, and the layout was the same cell for cell.
Synthesis to RVT alone (L6) cost 0.38 mW against L7r, because layout repair
then sized up and buffered the paths that RVT made slow (combinational
+0.39 mW, area +168 um2). No other synthesis option was tried, since the
patch had met the goal by then.

RTL
~~~

The weights unit held the array's two weight pairs in two registers per
lane that swapped contents at every array step, so 800 flops and their
outputs toggled on every cycle of full load (1.90 mW of run R19's
registers). The patch (``eco/low_power.patch``, after the other two)
keeps each pair in its own registers from one load to the next and adds a
select register that picks the pair the array sees: a load clears it, a
step without a load flips it, and it has no reset, like the words. L7r
saved 2.16 mW on L0 (registers 1.49, clock 0.38, since those registers'
gates now open only at a load, logic 0.29) and gained 8 ps of setup slack.

The locked bench passes on the patched copy (``signoff run
signoff/koala_sr_compact_lp.toml --only lock,design,bench``, and in run
R21). ``make lp-proof`` asked the equivalence checker to prove release
1.4's patched RTL against release 1.5's synthesized netlist with registers
free after a reset (mode ``reset``), and release 1.5's RTL against the same
netlist. The second passed. The first ended without an answer after
1,167 s (exit 2, "no relation between the registers was found"), and so
did the weights unit alone in four variants of the job (with and without
hints, with clock gates as enables, with the registers renamed), each
within 4 minutes, outside the make targets. A 200-bit model of the two
pairs, with and without clock gates, was proved equal in mode ``reset`` in
seconds. An undecided proof is no pass, so the change is held the way the
specification allows for a change of when registers load: the record
above says why the outputs cannot differ, and assertions in
``ksr_weights`` check it at every edge of every run. ``pair_load``,
``pair_turn`` and ``pair_hold`` check the select, and ``pair_loaded``,
``pair_swapped`` and ``pair_kept`` check that the pair that the array sees
and the pair that waits follow release 1.4's swapping registers outside
scan shift. These are written outside the generate loop: placed inside it,
the two-state simulator of the sign-off's bench read past values of the
loop's own signals from the wrong lane and failed every run.
``make own-lp-mutants`` plants 17 faults in the patched logic and runs
the frames, classes, hd1080 and reset tests on each: all 17 fail, each
naming the assertions that fired, among them a select that flips on every
cycle, which no port-level check saw until ``pair_hold`` was added. Four
further changes are equal at the ports and pass, each with its reason in
the script.

Release 1.5
~~~~~~~~~~~

L9's settings with the patch are the revision's layout. Against release
1.4 (run R19), the cells fall from 19.336 to 16.405 mW, 2.931 mW or 15.2%,
against the goal of 17.40 mW. Of this, about 0.45 mW comes from the new
layout itself (L0), 0.33 mW from the hold padding (L5), 2.16 mW from the
patch (L7r) and 0.19 mW from placement for power (L9).

Breakdown after the levers
--------------------------

``make power-breakdown-lp`` breaks run R21, the sign-off of release 1.5,
down in the same way (``runs/power_breakdown_lp.csv``), on release 1.5's
own tree, global-route and ECO stages.

==========================  ======  ======  =======  ======  =======
Kind                        R19             R21              Change
--------------------------  --------------  ---------------  -------
\                           Cells   mW      Cells    mW      mW
==========================  ======  ======  =======  ======  =======
Clock-tree buffers          606     2.962   314      1.889   -1.073
Clock gates                 79      0.283   79       0.355   +0.072
Flops                       6,714   7.683   6,718    6.229   -1.454
Hold buffers                4,319   0.469   1,394    0.100   -0.369
Repair buffers              2,236   1.263   2,670    1.455   +0.192
Port, tie and spare cells   744     0.026   744      0.027   +0.001
Logic                       21,041  6.652   20,846   6.351   -0.301
Standard cells              35,739  19.336  32,765   16.405  -2.931
==========================  ======  ======  =======  ======  =======

The weights unit's registers fell from 2.319 to 0.812 mW. The pair
multiplexers and the select's fanout are logic that feeds the filter
array's operand registers, so the array's combinational share rose from
5.919 to 6.499 mW, and the clock gates of the weight pairs, which now
stay shut between loads, moved power from the tree's leaves to the gates'
own outputs. Hold buffers at the scan links fell from 2,371 to 466 and at
the SRAM inputs from 1,055 to 569; no hold buffer was added by the ECO on
the routed design. No cell is SLVT, and LVT cells are 28.8% of the cells
(29.2% in R19).

Sign-off
--------

Run R21 is ``signoff run signoff/koala_sr_compact_lp.toml --record`` at
commit baa010a on the layout that commit bd0cae4's settings and patch
built (the assertions that commit a71ff46 added to the patch leave the
synthesized netlist byte for byte the same, so no stage ran again):
``SIGNOFF PASS`` with 30 checks. The goal ``cell_power_mw`` reads 16.405 mW
(``power_mw`` 39.085, ``macro_power_mw`` 22.680).

================================  ====================  =============================
Check (run R21)                   Limit                 Figure
================================  ====================  =============================
Standard-cell power, full load    at most 17.40 mW      16.405 mW (R19: 19.336)
Setup at SS, 889 ps               >= 0                  +32.3 ps
Hold at SS and FF                 >= 0                  +18.4 ps, +3.7 ps
Port registers from the mean      44.45 ps (own 30)     12.2 ps at SS
Clock slew at TT                  60 ps                 35.4 ps
Slew and load                     Liberty limits        0 over, worst slew 276.5 ps
                                                        (``hold6500``) at SS
Static IR drop, VDD and VSS       3%                    1.57%, 1.43%
Die area                          at most 27,630 um2    27,556.6 um2
Ports, pins, pin order, outline   release 1.3's         0 changes (``frozen``)
Pin list, abstract                release 1.3's         equal (``rebuilt``)
Mutants caught (control)          sign-off's bar        93.3% (90.0%)
================================  ====================  =============================

The mutant draw left 0, 28, 91 and 94. Mutant 28 (``entry_q[50]`` of the
window's first ring entry inverted) is release 1.4's mutant 27 under a new
number, and 91 and 94 are the control draw's, unchanged since release 1.1.
Mutant 0 holds the enable of the first lane's ``u_cg_waiting`` at 1, so
the waiting words take the next weights at every edge. The locked bench
does not see it: the next words change only when the next weights arrive,
one cycle before a load, and no run puts a valid pixel on the waiting pair
in that cycle. Its test is the own gate check, whose entry that holds the
same gate open fails on ``waiting_cg``, and the patch's mutant
``waiting_gate_every_step`` fails on the same assertion.

Own figures
-----------

``make own-compact-lp`` measured release 1.5's final layout with run R21's
report. Its power comes from the simulator's activity on the routed netlist
at 889 ps and the router's timer at TT, so it reads a little above the
sign-off's (16.611 against 16.405 mW, +1.3%).

==================================  ================  ================  ===============
Figure (FIXED at 0)                 Release 1.4 R19   Release 1.5 R21   Target
==================================  ================  ================  ===============
Full load, standard cells           19.612 mW         16.611 mW         at most 17.65
Idle (20,000 cycles)                1.09 mW, 5.6%     0.954 mW, 5.7%    at most 15% and
                                                                        1.09 mW
1080p60                             5.57 mW, 28.4%    4.665 mW, 28.1%   at most 40% and
                                                                        5.57 mW
Full load with FIXED set            19.020 mW         15.941 mW         none
Full load with BILINEAR set         19.52 mW          16.514 mW         none
==================================  ================  ================  ===============

The other own figures: no SLVT cell; 6,571 of 6,718 flops behind clock
gates (97.8%, or 97.4% with the 30 free spare flops counted as ungated);
the SRAM inputs' hold at FF at least 25.9 ps (1,482 pins, none under
20 ps); the clock at SS from 223.5 to 252.2 ps, with the 204 port
registers from 13.1 ps early to 4.9 ps late against the mean; scan shift
through ten chains of 560 flops and two of 559, 7,840 edges, 0 faults; the
four-state run (3 reset edges, 258 cycles, 0 faults); the gate check (53 of
53 bad inputs fail); and ``make own-compact-lp-selftest``, whose planted
faults all fail. The utilization is 69.6%, with 36,389 cells of 5,479 um2.
The floorplan and scan check passes with the 30 spare clusters free.

DRC coverage
------------

``make drc-coverage-lp`` drew release 1.5's layout by release 1.3's rule:
run R21's whole sign-off counts as the first draw, and seeds 2 to 20 ran
three at a time on two cores each, 12 to 14 minutes a draw, until twenty
draws existed (fewer than ten untaken windows was not reached). Every draw
passed with no marker outside the stock rules. 197 of the 294 windows were
taken at least once, and 97 never were: 85 of them lie at least half over
an SRAM, 8 on the die's edge outside the SRAMs and 4 elsewhere. Those 97
are unchecked by DRC; runs/drc_coverage.rst lists them by place.

