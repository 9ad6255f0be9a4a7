Release 1.0
===========

Release 1.0 is commit ea0a505. Its RTL is the frozen RTL of commit 4a846c2
with the assertions of review findings F1 and F2 (last merged at 8dd6ecf),
which synthesize to the same netlist. Its layout flow is that of commit
7489346, with the hold margin at the SRAM inputs (finding F3), and its
hand-off views come from the scripts of commit 10d8eaf.

Run R8
------

The release run is ``make signoff`` in a fresh clone of commit ea0a505,
with an empty build folder and only ``PATH``, an empty ``HOME`` and
``TERM`` set, followed by ``signoff run signoff/koala_sr.toml --release -j 8``
on the same build. Both ran on 8 threads, and a DRC draw on 4 threads ran beside the first
ten minutes of ``make signoff``. The run started at 21:34 UTC and ended at
22:10 UTC.

==========================================  ===========  ====  ===========================
Step                                        Time         Exit  Verdict
==========================================  ===========  ====  ===========================
``make signoff`` (flow, views, check,       22 min 27 s  0     ``SIGNOFF PASS``, 30 passed
sign-off, own scripts)
``signoff run ... --release``               13 min 19 s  0     ``SIGNOFF PASS``, 30 passed
==========================================  ===========  ====  ===========================

The last lines of the two sign-off runs::

  SIGNOFF PASS koala_sr: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS koala_sr: 30 passed; not applicable: frozen, antenna, levels, faults

The checks that do not apply are ``frozen`` (no ECO freezes anything),
``antenna`` (ASAP7 has no antenna rules), ``levels`` (the SRAMs are kit
macros, not hardened blocks) and ``faults`` (no project fault is listed).
The lock check compared the limits with the locked copy, the rebuilt check
found the five committed views equal to the built ones, and the record
check found all 17 figures within 2% of ``runs/signoff.csv``.

The flow built the final DEF with the same SHA-256 as the layout of run
R7 (d315c3d0...), so every figure equals R7's. The own scripts in ``make
signoff`` passed with the figures of the run records: gate check 53 of 53,
scan shift with 0 faults, four-state run with 0 faults, power 18.515 mW at
full load with idle at 5.2% and hd1080 at 28.0%, no isolation change
without a pixel, port registers within 9.4 ps of the mean, 97.9% gated
flops, 0% SLVT, utilization 55.9%, and SRAM inputs at 26.7 ps of hold or
more at FF.

Release bars
------------

The first ``--release`` run, on the layout of R7 before its figures were
recorded (run record "Runs", R7), failed only ``record``, on a wire length
2.7% over the recorded one. The release bars themselves added no failure:
no item was open, tb/pending was empty, and the mutant bars held. After
``--record`` on that layout, the release run above passed with nothing
open.

What was not checked
--------------------

The DRC deck took 74 of the 368 windows in each run. The release layout
had eighteen clean draws in all (integration notes, section "What is estimated
or unchecked"). The SRAM figures rest on typical-only views and are
estimates.
