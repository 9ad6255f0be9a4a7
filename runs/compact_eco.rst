Release 1.4 metal-only fix
==========================

Release 1.4 adds the FIXED register (0x07) to release 1.3 by rewiring
release 1.3's spare cells on its routed layout: no cell was added, removed,
moved or resized, and no wire or via on V5 or above changed. The RTL, model
and bench are release 1.1's patched copy with ``eco/fixed_class.patch``
applied after it (``build/koala_sr_compact_eco/src``). ``make fixed-layout``
builds the layout in ``build/koala_sr_compact_eco`` from release 1.3's final
DEF (SHA-256 5feddbe2...) and the committed map ``eco/fixed_class_map.tsv``,
and ``signoff/koala_sr_compact_eco.toml`` signs it off with release 1.3's
limits, unchanged.

This record covers the read of the class paths before a cluster was chosen,
the mapping, the stage, its trials (runs Q1 to Q3) and the signed-off layout
(run R19).

Class paths before the fix
--------------------------

The mask sits on the paths from the classifier's class registers and
coherence compare to the weights unit's address register. No stage-report
group gives them, so ``make fixed-class-paths`` read them with the router's
timer on release 1.3's final database and its hand-off extraction (SS, no
derate), before a cluster was chosen, and again on release 1.4's:

==================================  =============  =============  ==========
Path (to ``u_weights.addr_q``)      Release 1.3    Release 1.4    Change
==================================  =============  =============  ==========
``angle_q[0]`` to ``addr_q[2]``     +581.7 ps      +580.4 ps      -1.3 ps
``angle_q[1]`` to ``addr_q[3]``     +588.9 ps      +588.6 ps      -0.3 ps
``strong_4_q`` to ``addr_q[1]``     +599.0 ps      +598.8 ps      -0.2 ps
``spread_q[0]`` to ``addr_q[0]``    +174.3 ps      +144.3 ps      -30.0 ps
``product_q[1]`` to ``addr_q[0]``   +145.7 ps      +115.4 ps      -30.3 ps
``wset_q[0]`` to ``addr_q[4]``      +604.6 ps      +604.4 ps      -0.2 ps
==================================  =============  =============  ==========

The coherence compare reaches ``addr_q[0]`` with 145.7 ps to spare, which is
room for one gate and a few microns of wire. All the logic that the fix
touches lies within about 20 um: the configuration unit at x = 60 to 68 um,
the address register at x = 70 to 72 um and the classifier's frame settings
at x = 54 um, all at y = 110 to 121 um.

Mapping
-------

The synthesized netlist of the doubly patched RTL was read beside release
1.3's. Its new logic is three registers (shadow, active and the
classifier's frame copy), the decode of address 7, two multiplexers with
reset, and the mask; it was mapped by hand onto 18 cells of three
clusters, one row a pin change (75 rows, of which 7 move pins of ordinary
cells). Each register keeps the polarity that a spare flop's only output
(QN) gives, so that each multiplexer is one AOI22 or OAI22. The mask needs
three gates: address bits 1 to 3 reach their multiplexers (OA332) on a data
pin and a fetch select, so their fetch select is replaced by
``NAND2(fetch, QN of the frame copy)``, which turns the fetch leg's term true
in a FIXED frame; bit 0's coherence compare reaches its multiplexer (AO332)
on two pins, so a NOR2 of the multiplexer's output and ``fetch AND FIXED``
takes the place of the inverter ahead of its D pin, and the inverter keeps
driving its old, now unloaded net. Functionally the mask acts only on a
fetch, so a weight write keeps its address (design review, row I2).

=========  ==============  ===================================================  =============================
Cluster    Place (um)      Cells used                                            Clock leaf of the flop
=========  ==============  ===================================================  =============================
spare_19   67.6, 119.6     flop (active FIXED), NAND2 (masked fetch select),     ``clknet_leaf_7__08430_``
                           NOR2 (``fetch AND FIXED``), NOR2 (bit 0), OAI22       (active gate, 9 um)
                           (active mux), INV, AOI22 as NOR (reset), NAND2
                           (decode)
spare_12   53.4, 104.8     flop (shadow FIXED), NAND2 (decode), OAI22 as NOR     ``clknet_leaf_3__08431_``
                           (decode), NAND2 (write to 0x07), INV, NOR2, AOI22     (shadow gate, 11 um)
                           (shadow mux), NOR2 (reset)
spare_18   33.1, 114.5     flop (frame copy), OAI22 (load at ``col_first``)      ``clknet_leaf_0__08429_``
                                                                                 (setting gate, 14 um)
=========  ==============  ===================================================  =============================

Three flops and 15 gates are used, against the plan's three and about
twenty; 27 flops and 255 gates stay free. Cluster 19 is the only one beside
both the address register and the configuration registers; cluster 12 is the
next nearest, and cluster 18 the nearest free one to a setting-clock leaf.
No BUF was needed. The flops are clocked from leaves of the gated clocks
that the RTL gives their registers, so the enables come from release 1.3's
clock gates.

The 12 chains had six of 559 flops (chains 6 to 11) and six of 560, and the
only 559-flop chain near the clusters is chain 6. Each used spare flop joins
one of chains 6, 7 and 8 on a link that a hold buffer drives and that
carries only scan data (``hold6570``, ``hold5738`` and ``hold7907``), so that
the long scan branches (45 to 95 um) load no functional net. The chains are
now nine of 560 and three of 559 flops (``views/koala_sr_compact_eco.scan_chains.tsv``).

The stage
---------

``make fixed-layout`` runs five steps in about 15 seconds:

#. A router session writes the box of every pin on a net that the map
   names (``flow/eco_fixed/pins.tcl``).
#. ``flow/eco_fixed/edit_def.py`` applies the map to release 1.3's DEF text.
   Where a pin leaves a routed net, the net's shapes on that pin (by the
   pin's LEF shapes) are cut, with the stub that the cut leaves dangling, a
   via left open on one side, back to the first shape that still joins two
   others or lands on a kept pin, and never more than a micron from the
   pin. Every other shape of the net stays. Where the cut takes every wire
   of a net (the three scan links), the net is routed anew. Pins that a cut
   parts from their driver (the unused spares of a cluster's tie net) are
   routed again to it. It writes the set of distinct changed nets.
#. ``flow/eco_fixed/route.tcl``, a scratch session on that DEF, holds every
   existing wire as a special wire of its own net, keeps on each net to be
   routed only its new pins, and gives a net that has wires a terminal on
   its nearest segment on M2 to M5, clear of the segment's ends. Global and
   detailed routing then run on M2 to M5 only.
#. ``flow/eco_fixed/splice.py`` appends the new wires to the cut DEF and
   fails on any new wire above M5 or via above V4.
#. ``flow/eco_fixed/final.tcl`` reads the result back, puts the supply
   terminals last again (where release 1.3's database holds them, so the
   abstract keeps its pin order), and writes the database, DEF, netlist and
   the router's extraction. ``flow/eco_fixed/chains.py`` writes the chain
   file.

The 45 changed nets are 18 new nets (``fixed_*``), 20 old nets that gained
pins (class, fetch, decode, reset, data, hold and load nets, the three clock
leaves and three scan-enable nets; the fetch net ``_06061_`` also lost its
three select pins), the three scan links, ``_17224_`` (the inverter output
that lost bit 0's D pin) and the three clusters' tie nets.
``make fixed-net-diff`` compares every net of the two DEFs and finds exactly
these 45 changed; given a list without ``net2094`` it fails and names that
net. The sign-off counts 45 nets rerouted (it prints no names).

Masks held: the ``[frozen]`` table keeps base layers, ports, pins, pin order
and outline, and holds the wires and vias of V0 and of V5 to Pad, with 0
changes in run R19. The new routes change M1 to M5 and V1 to V4, on M1 only
through the V1 cuts' pads; a trial with M1 held failed with 41 changes, all
V1 pads of new pin accesses.

Trials
------

=====  ===================================================  =====================================================
Run    Change                                               Result and cause
=====  ===================================================  =====================================================
Q1     First map: the spare flops join chains 6, 7 and 8    Stage timing (router's extraction) -38.0 ps at SS, on
       at links whose scan input is a functional flop's     ``u_conv.digit_operand[0][10][2]`` to the filter
       output                                               array: its QN also carried the 95 um branch to
                                                            spare_19's SI. ``frozen`` passed.
Q2     Links driven by hold buffers; the cut trims          Setup +30.8 ps, hold +10.4 ps, ``frozen``,
       dangling stubs within a micron                       ``electrical``, ``clocks``, ``equiv`` and LVS pass;
                                                            ``routing`` fails Min_Area on M2 (7) and M3 (3): a
                                                            V2 left open above a cut pin, lone V1 pads and short
                                                            stubs
Q3     A via open on one side goes with the stub            ``routing`` fails Min_Area on M2 (5): pin boxes taken
                                                            on both metals made a V1's M2 pad look joined to the
                                                            pin, and the three scan links kept only a stub
R19    Pins cut by their LEF shapes; a net whose cut takes  ``SIGNOFF PASS``, 30 checks
       every wire is routed anew
=====  ===================================================  =====================================================

The scratch session's router ends after its fifth round with about 750
violations that all involve the held wires of a net being routed and the
pins that the session took off that net (shorts, spacing and minimum area
of old shapes); its earlier rounds counted 2 to 29. The sign-off's
``routing`` and ``drc`` checks judge the spliced layout, and both pass.

Timing of the new paths
-----------------------

``make fixed-paths`` times the new and lengthened paths on run R19's layout,
extraction and constraints, with the derates that the sign-off applied:

=====================================  ==========  ========  ========  ========
Endpoint                               From        SS setup  FF setup  FF hold
=====================================  ==========  ========  ========  ========
``spare_12_flop/D`` (shadow)           input skid  +137.3    +501.1    +62.6
``spare_19_flop/D`` (active)           input skid  +65.5     +467.0    +59.8
``spare_18_flop/D`` (frame copy)       col_first   +494.1    +679.8    +61.6
``addr_q[0]/D`` (class bit 0)          coherence   +116.6    +471.8    +50.7
``addr_q[1..3]/D`` (masked select)     ``we_q``    +431.8    +657.5    +35.2
Scan input after ``spare_19_flop``     scan chain  n/a       n/a       +55.9
=====================================  ==========  ========  ========  ========

Every new path keeps more than 35 ps of hold at FF and 65 ps of setup at
SS, so no spare BUF or longer route was needed. The block's worst paths are
release 1.3's: setup +30.8 ps at SS (classifier), hold +29.7 ps at SS and
+10.4 ps at FF.

Clock leaves
------------

The own clock script (``make own-compact-eco``, flow extraction) compares
every other sink of the three leaves that gained a spare flop with its
arrival on release 1.3's layout:

===========================  =====  ==============  ==============  ==============
Leaf                         Sinks  SS (ps)         TT (ps)         FF (ps)
===========================  =====  ==============  ==============  ==============
``clknet_leaf_7__08430_``    8      +1.69 to +1.77  +1.16 to +1.23  +0.86 to +0.94
``clknet_leaf_3__08431_``    12     +1.47 to +1.55  +1.01 to +1.08  +0.75 to +0.82
``clknet_leaf_0__08429_``    8      +3.82 to +3.96  +2.54 to +2.68  +1.82 to +1.97
===========================  =====  ==============  ==============  ==============

(mean to largest change). The leaves' wires are release 1.3's; the added
load of a flop's clock pin and its branch delays their sinks by 1 to 4 ps.
The tree's range is 273.6 to 304.6 ps at SS (31.0 ps skew), against 273.4
to 304.6 ps on release 1.3.

Sign-off (run R19)
------------------

``signoff run signoff/koala_sr_compact_eco.toml --record`` on the layout of
commit 75b4401's stage (final DEF SHA-256 57d33a4b..., which the stage gives
again on every run) gave ``SIGNOFF PASS`` with 30 checks passed (antenna, levels, faults and
record not applicable; the run wrote the record's row). The run before it,
without ``--record``, had the same figures and failed only ``record``,
which had no row for the configuration.

.. code-block:: text

   PASS  frozen       16 of 16 items passed
   PASS  slack        36 of 36 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  rebuilt      8 of 8 items passed
   figures: ... setup_slack_ns=0.030759 hold_slack_ns=0.01041 ...
   SIGNOFF PASS koala_sr_compact_eco: 30 passed; not applicable: antenna, levels, faults, record

==================================  ============================  ======================
Figure                              Release 1.4 (R19)             Release 1.3 (R16)
==================================  ============================  ======================
Setup at SS                         +30.8 ps                      +30.8 ps
Hold at SS and FF                   +29.7 ps, +10.4 ps            +29.7 ps, +10.4 ps
Port registers from the mean        7.3 ps                        7.3 ps
Worst slew at SS                    308.8 of 320 ps               308.8 of 320 ps
Drop on VDD and VSS                 1.64%, 1.42%                  1.64%, 1.42%
Die                                 27,556.6 um2                  27,556.6 um2
Cells added, removed, moved,        0, 0, 0, 0; 45 nets           n/a
resized; nets rerouted
DRC beyond stock markers, LVS       0, pass                       0, pass
Mutants caught                      96.7% (control 90.0%)         96.7% (control 90.0%)
==================================  ============================  ======================

The mutant draw's survivors are 27, 91 and 94, as in releases 1.1 to 1.3;
none of them lies in the FIXED logic.

Own checks and figures
----------------------

``make own-compact-eco`` on the layout of run R19 (the map names the used
spare cells to every check):

==================================  ==========================================
Figure                              Value
==================================  ==========================================
SLVT cells                          0 of 35,739
Flops behind clock gates            97.8% (6,571 of 6,717), the 3 used spare
                                    flops as ordinary flops and the 27 free
                                    ones left out; 97.4% with the free ones
                                    counted as ungated
Full load, standard cells, TT       19.612 mW
Idle, 20,000 cycles                 5.6% of full load (limit 15%)
1080p60                             28.4% of full load (limit 40%)
Full load with BILINEAR set         99.5%, no target
Full load with FIXED set            19.020 mW, 97.0%, no target
SRAM input hold at FF               33.2 ps (own margin 20 ps)
Scan shift                          12 chains, 6,717 flops, 0 faults
Four-state run                      3 reset edges, 258 cycles, 0 faults
Gate check                          53 of 53 bad inputs fail
Floorplan and scan check            pass: 27 free and 3 used spare flops,
                                    255 free and 15 used spare gates, 30 ties
FIXED mutants                       11 of 11 killed, 2 equal at the ports
==================================  ==========================================

``make own-selftest GRADE=compact_eco`` passes: the scan-shift script
fails on a used spare flop left out of its chain and on a free one that is
clocked, as do the floorplan check's cases on release 1.3's build (``make
own-compact-selftest``).

The FIXED mutants (``scripts/fixed_mutants.py``) change one line of the
FIXED logic each and run the ``fixed`` test: a mask on the write leg, the
mask off, inverted, on all six bits or on one bit, any address or any data
bit setting FIXED, the wrong bit, no reset of the shadow, the active copy
taken from the shadow, and a frame copy stuck at 1. Each fails the bench.
Two changes are equal at the ports, run and pass as listed: a frame copy
taken on every setting-gate edge (the active copy changes only between a
frame's last fetch and the next frame's first column) and an active copy
that keeps its value through reset (its gate stays open one edge after
reset, when it takes the reset shadow). The sign-off's equivalence check
tells both apart from the RTL in a netlist.

DRC windows of the changed wires
--------------------------------

``make drc-coverage-eco`` lists the windows that hold a changed wire, a new
branch or a cut, from the stage's 45 nets (``scripts/drc_changed_windows.py``,
``runs/drc_changed_windows_compact_eco.csv``): 29 of the 294 windows. The
layout was then drawn until each had been taken or twenty draws had run,
run R19's whole sign-off counted as the first (runs/drc_coverage.rst,
section "Release 1.4"). Twenty draws ran, every one passed with no marker
outside the stock rules, and they took 26 of the 29 windows. Three were
never taken and are unchecked by DRC; all three lie at least half over an
SRAM, where the scan branches of chains 6, 7 and 8 cross:

=======  ====================  ====================  ===================
Window   x (um)                y (um)                Changed elements
=======  ====================  ====================  ===================
c05r08   48.407 to 58.089      77.451 to 87.133      7 (1 net)
c07r08   67.770 to 77.451      77.451 to 87.133      11 (3 nets)
c08r08   77.451 to 87.133      77.451 to 87.133      3 (3 nets)
=======  ====================  ====================  ===================

Over the whole die the twenty draws took 204 of the 294 windows; release
1.3's rule holds for the windows that the fix did not change, and its record
lists release 1.3's own untaken windows.

Proof
-----

``make fixed-proof`` proves release 1.4's RTL with its active FIXED held at
0, and release 1.1's RTL, equal to release 1.3's synthesized netlist (exit 0
each); with FIXED held at 1 the proof ends without an answer (exit 2), as a
difference needs a configured frame. The classifier's frame copy has no
reset, like WSET's, and the proof holds only the active copy.
