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

``tests/scan_frame_tb.sv`` drives the ports directly. Each case records a
reference frame, runs the same frame again and stops it after a set number
of pixel beats, shifts at 10 ns with random ``scan_in``, applies the
capture cycles of the case, and ends the scan test with a reset that starts
in shift. It then reloads every weight set and the settings and compares
the same frame with the reference beat for beat. Release 1.6 also loads
sets 4 to 7.

- Cases 0 to 44 keep the stream ports idle in shift and in capture. They
  shift for 200 cycles (or 12, which end while the pipeline still drains),
  with or without four capture cycles at 10 ns. Frame sizes run from 8 x 4
  to 32 x 8, and the stop points from the first pixel beat to the last.
- Cases 45 and 46 follow the failing scan test of the last fix: a 44 x 8
  frame stopped after 1 or 4 pixel beats, a 559-cycle shift in which the
  frame's next pixel beats are offered back to back (the block takes 71 or
  69 of them), then 3,000 capture cycles at 889 ps with ``in_valid`` low.
- Cases 47 and 48 take pixel beats in a 559-cycle or a 12-cycle shift on a
  48 x 10 frame, then run three capture stretches of 3,000, 1,500 and 750
  cycles, at 889 ps, 10 ns and 889 ps, each followed by a shift. In
  capture, pixel beats are offered in random cycles and ``out_ready`` is
  random.

``make scan-frame`` runs the bench on the copies of releases 1.0, 1.1 (also
1.2 and 1.3), 1.4, 1.5 and 1.6 with their own macro models. It runs every
copy and fails on a failed assertion, a missing verdict, a crash or a
time-out. The run stops at the first failed assertion, and
``SCAN_FRAME_ALL=1`` lets it go on to count them all.

Fixes
-----

First fix (commits cf10e52 and 5eef347). Every assertion of ``rtl/`` and
of release 1.6's patch that was disabled by reset alone was also disabled
while ``scan_en`` was high, and a rule that looked back n cycles also
skipped the n + 1 cycles after a shift cycle. The top level's rules whose
text the locked patches hold kept the reset condition alone in releases
1.0 to 1.5. This covered the shift but not the capture cycles after it.

Cause of the second fault. ``scan_en`` opens every clock gate, so the gated
registers load in every shift cycle, while the ungated state (slot and
credit counters, queue pointers) and the handshakes at the ports go on as
in ``func``. A shift in which beats move leaves the pipeline in a state
that ``func`` never reaches from reset, for example a beat that arrives at
the output queue without the owed credit that opens its entry, which
``entry_cg_load`` checks. The capture cycles run on from that state until
the reset, so any rule that states an invariant of the states reached from
reset can fail in any later capture cycle.

Second fix. The pass action of one immediate assertion in ``koala_sr``,
``scan_test``, which holds by construction, calls ``$assertcontrol(4, 1)``
at every edge with ``scan_en`` high and ``$assertcontrol(3, 1)`` at an edge
with ``scan_en`` low that samples ``rst_n_q`` low: it switches the
concurrent assertions (assertion type 1) off and on, and leaves itself,
an immediate assertion, on. The design's concurrent assertions are off
from the first shift edge until the reset that ends the scan test, and
from that reset on they see the reset as they see the one at power-up.
Synthesis ignores assertions, so the block drives nothing: synthesis gives
the same netlists for releases 1.0 and 1.6, byte for byte.

Three other forms were tried first. A plain ``always`` block that calls
``$assertoff`` and ``$asserton`` works in both simulators, but sign-off's
mutant run reads the RTL with the Yosys front end, which refuses those
system tasks outside assertions ("unsupported system task"), and hiding the
block with ``translate_off`` fails sign-off's design check, which refuses
tool switches. A concurrent assertion whose action calls ``$assertoff``
switches itself off with the rest and never turns them on again. Covers
whose action calls ``$assertcontrol`` work in the project's simulator, but
Verilator, which runs sign-off's bench, does not run their actions, so the
rules failed in the first shift there.

The per-rule shift conditions of the first fix are taken out again, so ``rtl/`` and release 1.6's patch hold the rules' text
of commit 60859fb, and ``first_read`` and ``second_read`` compare the
address with ``==`` as before. The three locked patches apply without
fuzz (two hunks with an offset of 14 lines), and release 1.6's patch
changes only in the line numbers of two hunks.

Results
-------

``make scan-frame SCAN_FRAME_ALL=1``, failed assertions.

First fault, cases 0 to 44:

.. list-table::
   :header-rows: 1

   * - Release
     - Before (RTL of commit 60859fb)
     - First fix (cf10e52)
     - First fix (5eef347)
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

Before the first fix the first failure of every copy fell in case 0 (16 x
8, stopped after 22 of 32 pixel beats, 200 shift cycles), at shift edge 11.

Second fault, cases 45 to 48 on the RTL of the first fix (commit 3ff7244),
each case's first failure. The capture edge is counted from the first
edge after ``scan_en`` falls:

.. list-table::
   :header-rows: 1

   * - Case
     - Releases 1.0, 1.1, 1.4, 1.5
     - Release 1.6
   * - 45 (stop 1, 71 beats in shift)
     - ``next_ready``, capture edge 6
     - ``waiting_ready`` at capture edge 3, ``next_ready`` at 6,
       ``waiting_ready`` at 7
   * - 46 (stop 4, 69 beats in shift)
     - ``g_entry[5].entry_cg_load``, capture edge 27
     - the same
   * - 47 (three stretches)
     - ``g_entry[0].entry_cg_load`` in the first stretch, 515.3 ns after it
       starts
     - the same
   * - 48 (three stretches, 12-cycle shifts)
     - ``g_entry[0].entry_cg_load`` in the first stretch, 631.7 ns after it
       starts
     - the same

Cases 0 to 44 passed on that RTL, and every frame after the reset and
reload equalled its reference in all 49 cases, so the rules guard
functions that still work. With the second fix all five copies pass all
49 cases with 0 failed assertions and 0 faults, in about 20 s for the five.

Sign-off's RTL checks ran again on the second fix's RTL and copies:
``signoff run --only lock,design,bench,coverage,mutants`` on each of the
seven configurations (-j 2 each, the seven side by side, 283 to 330 s).
All passed on every configuration: lock, design (14 of 14), bench (15 of
15, 2.0 cycles per pixel), line and branch coverage 100%, mutants 96.7%
(93.3% in release 1.5) with 90.0% of the control mutants, and the same
survivors as before (27, 91 and 94; in release 1.5 also 0, and 28 for
27). The whole sign-off of all seven on this RTL is run R27 (run record
"Releases").

Unchecked
---------

The test runs the RTL, where the shift loads each register from its
functional input. It does not shift the stitched chains of the netlist,
which ``make own-scan`` does without assertions. No rule is checked from
the first shift edge of a scan test until its reset, by design: the rules
state invariants of the states reached from reset, and the function is
checked again by the frame after the reset and reload. ``make
scan-frame`` runs the bench at seed 1, so the random traffic of cases 47
and 48 is one draw there. As a probe outside make, the same bench ran on
the copies of releases 1.5 and 1.6 at seeds 2 to 7 (one thread each,
beside run R27): all twelve runs passed with 0 failed assertions and 0
faults.
