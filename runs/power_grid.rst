Power grid and static drop
==========================

The grid has rails on M1 and M2, straps on M5 and M6 at 5.4 um and a mesh on
M8 and M9 whose straps are the block's supply pins. M6 reaches M9 through
via stacks whose M7 and M8 landings are the only supply metal on M7. The
drop analysis feeds each rail at the SoC's bumps, 50 um apart on the rail's
own M9 straps, and the power of the SRAMs is the specification's (1.5 mW a
line buffer, 2.5 mW a weight bank) on top of their Liberty figures, so the
drop is an estimate.

Cause
-----

The first signed-off layout (see the record of the first routed layout)
failed twice on the grid. The stacks from M6 to M9 were four cuts wide,
which gave M7 landings of 1.39 um where the deck allows 0.64 um (57 markers
of M7.W.2 in the sampled windows). VSS dropped 3.11% at (142.2, 16.5) um,
between the line buffers and the weight banks, where the macros' current
and the densest logic meet.

A stack of two cuts across keeps its landing at 0.63 um, but with half the
cuts the drop rose to 4.38%. The grid showed why the stacks mattered so
much: only 126 of the 252 crossings of M6 and M9 on each rail had a stack.
The M8 straps lay within a micron of every second M6 pair, and pdngen drops
a stack whose M8 landing would stand that close to a wide M8 strap of the
other rail.

Fix
---

The M8 straps now stand midway between the M6 pairs (offset 3.39 um, pitch
10.8 um), so every M6 strap has its stacks, and M8 is twice as dense. The
M9 rails stand 5 um apart (pitch 10 um), so a rail's bumps can stand 25 um
off the other rail's in both directions, and each M6 strap meets M9 every
10 um. The bump arrays are placed so that they mirror each other about the
die's centre, to within the strap pitch: VDD in five columns from x =
8.134 um and rows at 13.37, 63.37 and 113.37 um, VSS in four columns from
x = 33.134 um and rows at 38.37, 88.37 and 138.37 um.

=============================================  ======  ======  ==========  =======
Grid (run)                                     VDD     VSS     Stacks      M7.W.2
                                                               (VDD, VSS)
=============================================  ======  ======  ==========  =======
M9 25 um, stacks 4 cuts across (first run)     2.60%   3.11%   126, 126    57
M9 12.5 um, stacks 2 cuts across               n/a     4.02%   252, 252    0
M9 25 um, stacks 2 cuts across                 2.58%   4.38%   126, 126    not run
M8 between the M6 pairs, M9 10 um, new bumps   1.64%   2.42%   616, 644    0
=============================================  ======  ======  ==========  =======

The first row is the whole sign-off of the first routed layout, and the
others are ``signoff run signoff/koala_sr.toml -j 8 --only ir`` (the second
with ``drc`` too) on layouts rebuilt with each grid. In the second row the
VDD bumps fell on VSS straps, so only VSS was judged. The first three rows
had VDD bumps at x = 15.634 + 50i um, rows 25, 75 and 125 um, and VSS bumps
at x = 3.134 + 50i um, rows 50, 100 and 150 um. The drop of the last row
was confirmed by the whole sign-off of commit 6b6714c (2.42% on VSS,
16.9 mV).

The bump positions depend on the M9 pitch and offset. When the grid
settings change, the sources in the sign-off configuration must be moved
with them, or the drop check stops on a source that lies on no wire.
