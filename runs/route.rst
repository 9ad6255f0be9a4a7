First routed layout
===================

The first run through every layout stage was ``make gds`` on the netlist
synthesized from the RTL of commit df12349, with the outline of 556 rows by
4,173 sites and the flow of commit 6ed467b. It was then signed off with
``signoff run signoff/koala_sr.toml -j 8 --out build/signoff-full``. Timing
in the stage logs comes from the flow's own estimates and, from the ECO on,
from its own extraction. The SRAM views are typical only, so figures on SRAM
paths are estimates.

Stages
------

The clock tree is built from the ``clk`` pin with LVT BUFx4, BUFx8 and
BUFx12 on M5 wire values and a skew bound of 25 ps. The SRAMs' clock pins
sit behind their own clock gates, which the tree treats as sinks of the
register tree, so no SRAM hangs on a tree of its own. After the tree the
SDC is read again, so that the port delays count from the mean arrival, and
setup and hold are repaired at SS and FF with 10 ps margins.

==============  ========  ======  ==========  ==========  ====================
Stage           SS setup  SS TNS  SS hold     FF hold     Other
==============  ========  ======  ==========  ==========  ====================
Tree, before    -33.3     -239.9  -10.2       -10.8       insertion 279 to
repair                                                    289 ps, skew 9.9 ps
Tree, after     +31.8     0       +16.3       +10.0       1,205 hold buffers
repair
Global route    +24.5     0       +30.6       +10.0       1 edge over the
after repair                                              adjusted capacity
Detailed route                                            0 violations
ECO and final   +28.9     0       +31.3       +10.8       323 hold buffers
==============  ========  ======  ==========  ==========  ====================

Times are in ps.

Global routing
--------------

With the platform's usual 25% of every layer kept back, global routing left
33 to 50 gcell edges over their adjusted capacity, every one of them with
free tracks. All lay at x = 144.8 to 147.1 um, where the west column of
weight banks has its pin edge, and trials of the layer adjustments showed
that they were on M6::

  violation type: Horizontal congestion
  comment: capacity:6 usage:7 congestion:1
  bbox = (144.7800, 3.4200) - (145.3500, 3.9900) on Layer -

==========================  ==============================
Adjustment                  Edges over adjusted capacity
==========================  ==============================
0.25 on M2 to M7            33
0.25, M4 at 0.05            42
0.25, M2 at 0.10            34
0.25, M6 at 0.15            1
0.25, M6 at 0.10            0
==========================  ==============================

The trials route the placed database with the clock tree, without timing.
M6 keeps 10% back since then.

Stacked weight banks
--------------------

With the two banks of a column abutted, the router left two spacing
violations on M4 at y = 47.616 um, between the wire into ``rd_out[0]`` of
the upper bank, 0.048 um above its lower edge, and the M4 obstruction of the
bank below::

  violation type: Metal Spacing
    srcs: net:_07858_ inst:u_weights.u_wb0.u_ram
    bbox = (144.9760, 47.6160) - (145.0120, 47.6640) on Layer M4

The upper bank now stands 0.48 um (ten M4 pitches) above the lower one,
which keeps its pins on the M4 tracks, and the router closes with no
violation.

Sign-off
--------

Every check passed but three::

  FAIL  ir     fail drop/VSS: 3.1051 % (at most 3), 21.7 mV at
               u_weights.g_active[0].shown_word_q[90]$_DFF_P_ (142.155, 16.47)
  FAIL  drc    fail rule/M7.W.2: 57 of 'Max. horizontal width of M7 : 640nm'
               at (65.63, 125.89) in koala_sr, (128.13, 60.71) in koala_sr,
               (140.63, 71.89) in koala_sr and 54 more; stock blocks have none
  ERROR record runs/signoff.csv has no row for koala_sr

Setup kept 37.0 ps at SS and hold 10.4 ps at FF, and VDD dropped 2.60%. The
DRC markers and the drop both came from the power grid, and the power grid
record gives the cause and the fix. The record check only needs a run with
``--record``.
