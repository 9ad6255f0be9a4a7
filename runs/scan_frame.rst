Scan test in mid-frame
======================

A scan test may start in any state (integration notes, section "Scan"), and
the design's assertions must hold through it. ``scan_en`` opens every clock
gate, so in RTL simulation every gated register loads in every shift cycle.
The assertions on gate enables and load pulses were disabled by reset
alone, and several of them failed when shift started while a frame was in
the pipeline. The locked testbench shifts only after a frame is over, so it
never showed this.

Test
----

``tests/scan_frame_tb.sv`` drives the ports directly. Each of its 45 cases
records a reference frame, runs the same frame again and stops it after a
set number of pixel beats, shifts for 200 cycles (or 12, which end while the
pipeline still drains) at 10 ns with random ``scan_in``, with or without
four capture cycles, and ends the scan test with a reset that starts in
shift. It then reloads every weight set and the settings and compares the
same frame with the reference beat for beat. Frame sizes run from 8 x 4 to
32 x 8, and the stop points from the first pixel beat to the last. Release
1.6 also loads sets 4 to 7.

``make scan-frame`` runs the bench on the copies of releases 1.0, 1.1 (also
1.2 and 1.3), 1.4, 1.5 and 1.6 with their own macro models. It runs every
copy and fails on a failed assertion, a missing verdict, a crash or a
time-out. The run stops at the first failed assertion, and
``SCAN_FRAME_ALL=1`` lets it go on to count them all.

Fix
---

Every assertion of ``rtl/`` and of release 1.6's patch that was disabled by
reset alone is now also disabled while ``scan_en`` is high. A rule that
looks back n cycles also skips the n + 1 cycles after a shift cycle, since
a value sampled n cycles back was made by the edge before it. The first
mend skipped only n cycles, and release 1.6 then still failed
``first_read`` and ``second_read`` in the third and fourth capture cycles
after the 12-cycle shift, where a class fetch carried unknown class bits
from the shift. Those two rules now compare the address with ``===``, as
release 1.5's pair checks compare their words.

The top level's ``base_cg``, ``shown_cg`` and ``waiting_cg`` in releases 1.0
to 1.5, ``fetch_spacing`` in releases 1.1 to 1.5 and ``pair_step`` in
release 1.5 keep the reset condition alone, because the patches of those
releases hold their text unchanged. They compare registers that load in
every cycle, and none of them fails in any case. Release 1.6's patch gives
them the shift condition. The three earlier patches still apply to the
mended ``rtl/`` (two hunks with fuzz 2), and their result differs from
before only by the mend. Synthesis gives the same netlists, and the seven
final DEFs keep their sums.

Results
-------

``make scan-frame SCAN_FRAME_ALL=1``, failed assertions over all 45 cases:

.. list-table::
   :header-rows: 1

   * - Release
     - Before (RTL of commit 60859fb)
     - First mend (cf10e52)
     - After (5eef347)
   * - 1.0
     - 548: ``next_ready`` 331, ``first_cg`` 114, ``second_cg`` 103
     - 0
     - 0
   * - 1.1, 1.4, 1.5
     - 548 each, the same three
     - 0
     - 0
   * - 1.6
     - 1,295: ``next_ready`` 331, ``waiting_ready`` 331, ``first_read`` 208,
       ``second_read`` 208, ``first_cg`` 114, ``second_cg`` 103
     - 4: ``first_read`` and ``second_read`` in cases 14 and 44
     - 0

Before the mend the first failure of every copy fell in case 0 (16 x 8,
stopped after 22 of 32 pixel beats, 200 shift cycles), at shift edge 11:
``next_ready`` in releases 1.0 to 1.5 and ``first_read`` in release 1.6.
After it every frame that follows a scan test equals its reference frame in
every copy, and a passing run of the five copies takes about 15 s.

Unchecked
---------

The test runs the RTL, where the shift loads each register from its
functional input. It does not shift the stitched chains of the netlist,
which ``make own-scan`` does without assertions. Capture runs for four
cycles at most. Past that, a block left in a shifted state can reach
states that no frame reaches, and the rules are not claimed to hold there
before the reset that ends the scan test.
