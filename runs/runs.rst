Runs
====

Each row is one layout of the complete RTL. Setup and TNS are at SS, hold
is the worst corner's (FF in every run), and overflow counts the gcell edges
over their adjusted capacity after the global-route repair. Figures come
from the whole sign-off where it ran, and from the flow's own stage logs
otherwise. DRC counts markers of rules that stock blocks do not break, in
the windows that the deck sampled. The area is the standard-cell area
without taps and fill, and the utilization counts cells, taps and macros
over the core.

===  ===================  ==============  =======  ====  =====  ========  ======  ========  =============================
Run  Built from           Stage reached   WNS ps   TNS   Hold   Overflow  DRC     Area um2  Record
                                                           ps
===  ===================  ==============  =======  ====  =====  ========  ======  ========  =============================
P1   commit 2bdd403       detailed place  +17.6    0     n/a    20        n/a     5,143     place.rst (52.1%, ideal
                                                                                            clocks)
R1   RTL df12349, flow    sign-off        +37.0    0     +10.4  1         57      5,438     route.rst; failed ir and drc
     6ed467b
R2   R1 with M9 12.5 um,  sign-off, ir    n/a      n/a   n/a    n/a       0       n/a       power_grid.rst; VSS 4.02%
     two-cut stacks       and drc only
R3   R1 with two-cut      sign-off, ir    n/a      n/a   n/a    n/a       n/a     n/a       power_grid.rst; VSS 4.38%
     stacks               only
R4   commit 28fa664       sign-off, ir    n/a      n/a   n/a    0         n/a     n/a       power_grid.rst; VSS 2.42%
                          only
R5   commit 6b6714c       sign-off        +38.1    0     +10.0  0         0       5,490     signoff.rst; 55.8%,
                                                                                            SIGNOFF PASS
R6   clean clone of       sign-off and    +38.1    0     +10.0  0         0       5,490     this page; SIGNOFF PASS,
     commit e8b0ea9       own scripts                                                       same layout as R5
R7   flow 7489346,        sign-off        +45.1    0     +9.9   1         0       5,540     sram_hold.rst; 55.9%,
     RTL 4a846c2          --release,                                                        SIGNOFF PASS after
                          --record                                                          --record
R8   clean clone of       sign-off,       +45.1    0     +9.9   1         0       5,540     release.rst; release 1.0,
     commit ea0a505       --release and                                                     same layout as R7
                          own scripts
R9   ECO stage 2471d5f    sign-off and    +45.1    0     +9.9   n/a       0       5,547     eco_bilinear.rst; release
     on the R8 layout     own scripts                                                       1.1, SIGNOFF PASS
R10  clean clone of       sign-off,       +45.1    0     +9.9   n/a       0       5,547     release.rst; releases 1.0
     commit 1d788de       --release and                                                     and 1.1, same layouts as
                          own scripts                                                       R8 and R9
P2   speed grade trials   detailed place  -55.9    n/a   n/a    n/a       n/a     n/a       speed_grade.rst; four
     at 800 ps            and tree        to                                                synthesis and threshold
                                          +42.1                                             trials
R11  speed grade flow     sign-off        +27.2    0     +7.6   n/a       0       6,334     speed_grade.rst; release
     before 6a4ea03,                                                                        1.0's grid, VSS 2.67%;
     release 1.0's grid                                                                     all passed but rebuilt
                                                                                            and record
R12  R11 with wider M6    sign-off, ir    n/a      n/a   n/a    n/a       n/a     n/a       speed_grade.rst; VSS 2.66%
     in the logic band    only
R13  R12 with wider M5    sign-off, ir    n/a      n/a   n/a    n/a       n/a     n/a       speed_grade.rst; VSS 2.51%
                          only
R14  commit 6a4ea03,      sign-off,       +41.8    0     +10.5  0         0       6,357     speed_grade.rst; release
     grid of R13          --record and                                                      1.2 at 800 ps, SIGNOFF
                          own scripts                                                       PASS
R15  clean clone of       sign-off,       +41.8    0     +10.5  0         0       6,357     release.rst; releases 1.0,
     commit 558dd5e       --release and                                                     1.1 and 1.2, same layouts
                          own scripts                                                       as R8, R9 and R14
P3   compact synthesis    detailed place  +15.4    0     +8.8   1         n/a     n/a       compact.rst; release 1.0's
     trials               and global      and                                               synthesis kept; 1.2's
                          route           +40.0                                             +40.0 ps at 72%
P4   compact first        sign-off, then  +42.5    0     +5.6   1         0       n/a       compact.rst; grids G1 and
     layout and grid      ir only                                                           G2, four bump offsets;
     trials                                                                                 VDD 1.59 to 1.88%
R16  commit 1b371ca,      sign-off,       +30.8    0     +10.4  2         0       5,652     compact.rst; release 1.3,
     compact derivative   --record and                                                      70.6%, SIGNOFF PASS
                          own scripts
R17  clean clone of       sign-off,       +30.8    0     +10.4  n/a       0       5,652     release.rst; cut off by a
     commit f42e6b3       --release of                                                      shutdown before --release
                          1.0 and 1.1                                                       of 1.2 and 1.3 ended
R18  clean clone of       sign-off,       +30.8    0     +10.4  2         0       5,652     release.rst; releases 1.0
     commit 56bdf9c       --release and                                                     to 1.3, same layouts as
                          own scripts                                                       R8, R9, R14 and R16
Q1   release 1.4's first  stage timing    -38.0    n/a   n/a    n/a       n/a     5,652     compact_eco.rst; a scan
     map                  and frozen                                                        branch on a functional
                                                                                            net
Q2   hold-buffer scan     sign-off, some  +30.8    0     +10.4  n/a       n/a     5,652     compact_eco.rst; routing:
     links                checks                                                            Min_Area 7 on M2, 3 on M3
Q3   open vias go with    routing and     n/a      n/a   n/a    n/a       n/a     5,652     compact_eco.rst; routing:
     the stub             frozen                                                            Min_Area 5 on M2
R19  commit 75b4401,      sign-off,       +30.8    0     +10.4  n/a       0       5,652     compact_eco.rst; release
     release 1.4's        --record and                                                      1.4, 45 nets rerouted,
     metal-only fix       own scripts                                                       SIGNOFF PASS
R20  clean clone of       sign-off,       +30.8    0     +10.4  n/a       0       5,652     release.rst; releases 1.0
     commit 3aa3858       --release and                                                     to 1.4, same layouts as
                          own scripts                                                       R8, R9, R14, R16 and R19
L0   release 1.5's        sign-off        +27.3    0     +7.4   n/a       n/a     n/a       compact_lp.rst; release
to   power trials         power (and                                                        1.4's RTL and then the
L10                       timing for L3,                                                    patch, 16.398 to 19.717 mW
                          L5)
R21  commit baa010a,      sign-off,       +32.3    0     +3.7   n/a       0       5,374     compact_lp.rst; release
     release 1.5          --record and                                                      1.5, 16.405 mW, SIGNOFF
                          own scripts                                                       PASS
R22  clean clone of       sign-off,       +32.3    0     +3.7   n/a       0       5,374     release.rst; releases 1.0
     commit 4453e8d       --release and                                                     to 1.5, same layouts as
                          own scripts                                                       R8, R9, R14, R16, R19, R21
R23  release 1.6,         sign-off and    +41.1    0     +4.3   n/a       0       5,291     sets8.rst; release 1.6,
     layout S1            --record                                                          15.987 mW, SIGNOFF PASS
R24  commit 3297bfa,      sign-off and    +41.1    0     +4.3   n/a       0       5,291     sets8.rst; same layout as
     layout S1 rebuilt    own scripts                                                       R23, SIGNOFF PASS
R25  clean clone of       sign-off,       +41.1    0     +4.3   n/a       0       5,291     release.rst; releases 1.0
     commit 373ca40       --release and                                                     to 1.6, same layouts as
                          own scripts                                                       R8 to R21 and R23
R26  clean clone of       sign-off,       +41.1    0     +4.3   n/a       0       5,291     release.rst; releases 1.0
     commit 5eef347,      --release and                                                     to 1.6 again, same
     SRAM check derate    own scripts                                                       layouts as R25
R27  clean clone of       sign-off and    +41.1    0     +4.3   n/a       0       5,291     release.rst; releases 1.0
     commit 0c98b68,      own scripts                                                       to 1.6 again, same
     assertions off in                                                                      layouts as R25
     scan tests
===  ===================  ==============  =======  ====  =====  ========  ======  ========  =============================

R5 is the same layout as R4, with the bumps of commit 6b6714c, signed off
twice: once in full and once with ``--record``, which wrote
``runs/signoff.csv``.

R6 is ``make signoff`` in a fresh clone of commit e8b0ea9 with an empty
HOME and a new build folder. It rebuilt every stage from synthesis to GDS,
ran the whole sign-off and then the own measurement scripts (``make own``).
Its first attempt stopped at the sign-off command with ``SIGNOFF ERROR:
there are two lists of open items, tb/pending and signoff/pending; keep
one``, because an empty signoff/pending had been committed beside
tb/pending. With that file removed, the same clone gave::

  SIGNOFF PASS koala_sr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals run R5: setup +38.1 ps at SS, hold +10.0 ps at FF and
+23.8 ps at SS, drop 1.64% on VDD and 2.42% on VSS, 34,059 cells, 0
judged DRC markers and the same power figures from ``make own``. The flow
and the own scripts took 8 min 39 s, and the sign-off and the own scripts
again 13 min 24 s, on 8 threads.

R7 is the layout of the flow constraints that hold every SRAM input to
20 ps of hold at FF (review finding F3, run record "SRAM input hold"). The
flow ran from synthesis to GDS in under two minutes on 8 threads, and a
clean clone built the same final DEF on 4 threads. The first whole sign-off
of it, ``signoff run signoff/koala_sr.toml --release -j 8``, passed every
check but ``record``, because the wire length had grown 2.7% (337,739 um
against 328,840 um), beyond the 2% that the record allows::

  FAIL  record       16 of 17 items passed, 0 s
        fail wire_length_um: 3.3774e+05, recorded as 3.2884e+05 (within 6.58e+03)

The release bars added nothing else to fail. ``signoff run
signoff/koala_sr.toml --record -j 8 --out build/signoff-full`` then
renewed ``runs/signoff.csv`` on the same layout. The worst hold path at FF
is now between two classifier flops (+9.9 ps), and the least SRAM input has
26.7 ps. The global route's repair left one track of overflow on one gcell
edge, which detailed routing resolved with no violation.

R8 is the release run of release 1.0 (run record "Releases"): ``make
signoff`` in a fresh clone of commit ea0a505, then ``--release`` on the
same build. Both gave ``SIGNOFF PASS`` with 30 checks passed, and the
final DEF was the one of R7.

R9 is the ECO of release 1.1 on the final layout of R8 (run record
"Release 1.1 ECO"): 45 cells added by the scripted ECO stage, no start cell
moved, removed or resized, 125 nets with changed wires, and ``SIGNOFF
PASS`` with 31 checks in its own configuration, ``[frozen]`` included. The
stage routes incrementally, so no global-route overflow is reported.

R10 is the release run of release 1.1 (run record "Releases"): ``make
signoff`` in a fresh clone of commit 1d788de, which rebuilt and signed off
both releases, then ``--release`` on each configuration. Every check gave
``SIGNOFF PASS`` (30 checks for release 1.0, 31 for release 1.1), on the
final DEFs of R8 and R9. The row gives the release 1.1 figures.

P2 are the trials of the speed grade at 800 ps (run record "Release 1.2
speed grade"): the synthesis of release 1.0 placed at -55.9 ps, LVT alone
at -15.8 ps, LVT with SLVT open to repair at +7.6 ps (9.3% SLVT after the
tree), and synthesis with the full adder kept out at +42.1 ps with no SLVT,
which was kept. The figures are at detailed placement with ideal clocks.

R11 is the first complete layout of the speed grade, with release 1.0's
grid, signed off in full with ``-D build=build/try_B``: every check passed
but ``rebuilt`` (no views committed yet) and ``record``. R12 and R13 are
``--only ir`` on layouts rebuilt with wider M6 straps in the logic band and
then wider M5 straps too. R14 is the speed grade's layout with the grid of
R13, at commit 6a4ea03: ``SIGNOFF PASS`` with 30 checks, once more with
``--record``, which wrote its rows of ``runs/signoff.csv``, and the own
scripts (``make own-1g25``).

P3 are the synthesis trials of the compact derivative (run record
"Release 1.3 compact derivative"): release 1.0's synthesis placed at +15.4
ps and reached +27.5 ps at global route; release 1.2's placed at +40.0 ps
and reached +27.7 ps, with 753 um2 more cells (72% against 69% at
placement). Release 1.0's was kept. The row gives the first's figures.

P4 is the derivative's first complete layout (grid G1, bumps low in x and
y), signed off in full with every check passing but ``record``, and then
``--only ir`` for the four bump offsets on G1 and three on G2, where the
banks' M5 straps stand at half pitch. The row gives the whole sign-off's
figures; the drops are in the run record.

R16 is the derivative's layout at commit 1b371ca (grid G2, bumps low in x
and high in y, DEF 5feddbe2...): ``SIGNOFF PASS`` with 30 checks and
``--record``, and the own scripts (``make own-compact``). The area
includes the spare cells, and the overflow counts 2 gcell edges over the
adjusted capacity with free tracks.

R15 is the release run of release 1.2 (run record "Releases"): ``make
signoff`` in a fresh clone of commit 558dd5e, which rebuilt and signed off
all three releases, then ``--release`` on each configuration. Every
sign-off gave ``SIGNOFF PASS`` on the final DEFs of R8, R9 and R14. The row
gives the release 1.2 figures.

R17 was the first release run of release 1.3: ``make signoff`` in a fresh
clone of commit f42e6b3 gave ``SIGNOFF PASS`` for all four releases on the
final DEFs of R8, R9, R14 and R16, and ``--release`` passed on releases 1.0
and 1.1. The machine was shut down while the ``--release`` runs of releases
1.2 and 1.3 were still going, and their verdicts and the run's logs were
lost (its overflow was not read), so R17 is not a release run.

R18 is the release run of release 1.3 (run record "Releases"): ``make
signoff`` in a fresh clone of commit 56bdf9c, which rebuilt and signed off
all four releases on the final DEFs of R8, R9, R14 and R16, then
``--release`` on each configuration. The row gives the release 1.3
figures; the overflow is that of the derivative's rebuilt global route log
(2 gcell edges, as in R16).

Q1 to Q3 and R19 are layouts of release 1.4's metal-only stage on release
1.3's final DEF (run record "Release 1.4 metal-only fix"). Q1's setup is
the stage's own timing on the router's extraction; Q2's figures come from
a sign-off run of frozen, electrical, slack, clocks, equiv, routing and
LVS. No global route runs on the whole design in this stage, so there is
no overflow to report. R19 is ``SIGNOFF PASS`` with 30 checks and
``--record`` (final DEF 57d33a4b...), and the own scripts (``make
own-compact-eco``).

L0 to L10 are the trial layouts of release 1.5 (run record "Release 1.5
low-power revision"), each in a build folder of its own and judged by the
sign-off's power check; their row gives L0's setup and hold, the flow's
own figures. R21 is ``SIGNOFF PASS`` with 30 checks and ``--record`` on
the layout of L9's settings with the patch (final DEF 94cbe2de...), and
the own scripts (``make own-compact-lp``). Its area is the
sign-off's cell area.

R22 is the release run of release 1.5 (run record "Releases"): ``make
signoff`` in a fresh clone of commit 4453e8d, which rebuilt and signed off
all six releases on the final DEFs of R8, R9, R14, R16, R19 and R21, then
``--release`` on each configuration in two rounds of three. The row gives
the release 1.5 figures.

R20 is the release run of release 1.4 (run record "Releases"): ``make
signoff`` in a fresh clone of commit 3aa3858, which rebuilt and signed off
all five releases on the final DEFs of R8, R9, R14, R16 and R19, then
``--release`` on each configuration. The row gives the release 1.4 figures.

R23 is release 1.6's sign-off with ``--record`` on its only layout, S1
(run record "Release 1.6 eight-set derivative"; final DEF 519ac3e7...).
R24 is a second whole sign-off of S1, rebuilt from the committed files
with the same final DEF sum, whose report the own scripts read (``make
own-sets8``) and whose DRC draw is the first of release 1.6's coverage.

R25 is the release run of release 1.6 (run record "Releases"): ``make
signoff`` in a fresh clone of commit 373ca40, which rebuilt and signed off
all seven releases on the final DEFs of R8, R9, R14, R16, R19, R21 and R23,
then ``--release`` on each configuration in three rounds. The row gives the
release 1.6 figures.

R26 signed off all seven releases again (run record "Releases", section
"Sign-off again with the SRAM check derate"): ``make signoff`` in a fresh
clone of commit 5eef347, with SRAM setup checked at 55 ps and the
assertions that skip scan shift, on the final DEFs of R25, then
``--release`` on each configuration. The row gives the release 1.6 figures.

R27 signed off all seven releases again (run record "Releases", section
"Sign-off again with assertions off in scan tests"): ``make signoff`` in a
fresh clone of commit 0c98b68, whose RTL switches the design's concurrent
assertions off from the first shift edge of a scan test until its reset,
on the final DEFs of R25. The row gives the release 1.6 figures.
