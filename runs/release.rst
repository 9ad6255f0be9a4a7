Releases
========

Release 1.0
-----------

Release 1.0 is commit ea0a505. Its RTL is the frozen RTL of commit 4a846c2
with the assertions of review findings F1 and F2 (last merged at 8dd6ecf),
which synthesize to the same netlist. Its layout flow is that of commit
7489346, with the hold margin at the SRAM inputs (finding F3), and its
hand-off views come from the scripts of commit 10d8eaf.

Run R8
~~~~~~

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
~~~~~~~~~~~~

The first ``--release`` run, on the layout of R7 before its figures were
recorded (run record "Runs", R7), failed only ``record``, on a wire length
2.7% over the recorded one. The release bars themselves added no failure:
no item was open, tb/pending was empty, and the mutant bars held. After
``--record`` on that layout, the release run above passed with nothing
open.

What was not checked
~~~~~~~~~~~~~~~~~~~~

The DRC deck took 74 of the 368 windows in each run. The release layout
had eighteen clean draws in all (integration notes, section "What is estimated
or unchecked"). The SRAM figures rest on typical-only views and are
estimates.

Release 1.1
-----------

Release 1.1 is commit 1d788de. Its RTL, model and bench are release 1.0's
with ``eco/bilinear.patch`` (commit 88f290c), applied to a copy. Its layout
is the ECO stage of commit 2471d5f on the final layout of release 1.0, and
its views are committed as ``views/koala_sr_bilinear*``.

Run R10
~~~~~~~

The release run is ``make signoff`` in a fresh clone of commit 1d788de,
with an empty ``HOME`` and build folder, followed by ``signoff run
--release`` on each configuration on the same build, all on 8 threads.
DRC draws on 4 threads ran beside the first 25 minutes, and the release
1.0 ``--release`` run beside the last 10 minutes of ``make signoff``. The
clone sat next to a link to the locked files, so the lock check ran in
every sign-off. The run started at 02:41 UTC and ended at 03:53 UTC.

==========================================  ===========  ====  ===============================
Step                                        Time         Exit  Verdict
==========================================  ===========  ====  ===============================
``make signoff`` (both releases: flow,      54 min 5 s   0     ``SIGNOFF PASS`` 30 (1.0) and
views, check, sign-offs, own scripts,                          31 (1.1)
proof, Liberty comparison)
``--release``, release 1.0                  14 min 0 s   0     ``SIGNOFF PASS``, 30 passed
``--release``, release 1.1                  14 min 13 s  0     ``SIGNOFF PASS``, 31 passed
==========================================  ===========  ====  ===============================

The last lines of the four sign-off runs::

  SIGNOFF PASS koala_sr: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS koala_sr_bilinear: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS koala_sr: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS koala_sr_bilinear: 31 passed; not applicable: antenna, levels, faults

The flow rebuilt release 1.0's final DEF with the SHA-256 of run R8
(d315c3d0...) and the ECO's with that of run R9 (56d1d75b...), and every
figure of both sign-offs and own scripts equals R8's and R9's. In the same
run ``make eco-proof`` printed::

  eco proof: release 1.0 and release 1.1 held at 0 proved equal to one netlist (exit 0), held at 1 not proved (exit 2)

and the Liberty comparison found 145 table values and none of the 36
figures of the Liberty check beyond 0.5 ps and 1%. The own scripts on the
ECO layout gave 18.543 mW at full load, idle 5.2%, hd1080 28.1%, 18.438 mW
with BILINEAR set (99.4%), 97.8% gated flops, 0% SLVT, utilization 55.9%,
scan shift through 12 chains of 559 and 560 flops with 0 faults, four-state
run with 0 faults, gate check 53 of 53, no operand change without a pixel,
port registers within 9.5 ps of the mean at SS, SRAM inputs at 26.7 ps of
hold or more at FF, and the floorplan and scan check passed.

A first release run, on commit 656b2f8, failed the release 1.1 sign-off
with 18 checks passed: ``make signoff`` built the ECO layout but neither
the patched copy nor its synthesis, which the sign-off reads::

  FAIL  design       2 of 4 items passed, 0 s
          fail files: 2 named files do not exist: build/koala_sr_bilinear/src/rtl/*.sv, build/koala_sr_bilinear/src/model/ksr_model.sv
  ERROR size         0 of 1 items passed, 0 s
          error run: files.synth: there is no file build/koala_sr_bilinear/1_synth.v

Commit 1d788de makes ``make signoff`` build both first. The working build
had them from earlier targets, which is why runs R9 and the CI run did not
show it.

Release 1.2
-----------

Release 1.2 is commit 558dd5e. Its RTL, model and bench are release 1.1's
(release 1.0 with ``eco/bilinear.patch``), and its layout is the speed
grade's flow of commit 6a4ea03 at 800 ps, built by ``make GRADE=1g25`` in
``build/koala_sr_1g25``. Its views are committed as
``views/koala_sr_1g25*``. From this release on, the locked files include
some that the commits of releases 1.0 and 1.1 lack, so every release is
signed off again from the head of main, whose ``make signoff`` builds all
three.

Run R15
~~~~~~~

The release run is ``make signoff`` in a fresh clone of commit 558dd5e,
with an empty ``HOME`` and build folder (only ``PATH``, ``HOME``, ``TERM``,
``FLOW_HOME`` and ``PDK_ROOT`` set), followed by ``signoff run
--release`` on each of the three configurations on the same build, each
with its own ``--out``, all on 8 threads. Three DRC draws of the speed
grade (``--only drc --seed 2`` to ``4``, 4 threads, in the working build)
ran beside the first 38 minutes of ``make signoff``. The clone sat next to
the locked files, so the lock check ran in every sign-off. The run started
at 06:07 UTC and ended at 08:05 UTC.

==========================================  ===========  ====  ===============================
Step                                        Time         Exit  Verdict
==========================================  ===========  ====  ===============================
``make signoff`` (three releases: flow,     81 min 21 s  0     ``SIGNOFF PASS`` 30 (1.0), 31
views, checks, sign-offs, own scripts,                         (1.1) and 31 (1.2)
proof, Liberty comparison)
``--release``, release 1.0                  13 min 33 s  0     ``SIGNOFF PASS``, 30 passed
``--release``, release 1.1                  11 min 43 s  0     ``SIGNOFF PASS``, 31 passed
``--release``, release 1.2                  10 min 47 s  0     ``SIGNOFF PASS``, 31 passed
==========================================  ===========  ====  ===============================

The last lines of the six sign-off runs::

  SIGNOFF PASS koala_sr: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS koala_sr_bilinear: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS koala_sr_1g25: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS koala_sr: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS koala_sr_bilinear: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS koala_sr_1g25: 31 passed; not applicable: antenna, levels, faults

The flow rebuilt the three final DEFs with the SHA-256 sums of runs R8
(d315c3d0...), R9 (56d1d75b...) and R14 (e81b58c3...), and every figure of
the sign-offs and own scripts equals theirs. tb/pending was empty, so
releases 1.0 and 1.1 passed with no open item, and the speed grade's
``record`` check found its figures within 2% of those recorded in R14. In
the same run ``make eco-proof`` printed::

  eco proof: release 1.0 and release 1.1 held at 0 proved equal to one netlist (exit 0), held at 1 not proved (exit 2)

and the Liberty comparison of releases 1.0 and 1.1 again found 145 table
values and none of the 36 figures of the Liberty check beyond 0.5 ps and
1%. The own scripts gave, for release 1.0: 18.515 mW at full load, idle
5.2%, hd1080 28.0%, SRAM input hold 26.7 ps; for release 1.1: 18.543 mW,
5.2%, 28.1%, 18.438 mW with BILINEAR set, 26.7 ps; and for release 1.2 at
800 ps: 23.900 mW, idle 5.1% over 16,000 ns (20,000 periods of 0.800 ns),
hd1080 27.9%, 23.798 mW with BILINEAR set, SRAM input hold 34.9 ps, port
registers -9.5 to +4.8 ps from the mean at SS, 97.8% gated flops and 0%
SLVT. Each release's gate check (53 of 53), scan shift and four-state run
(0 faults), operand isolation and floorplan and scan check passed.

Release 1.3
-----------

Release 1.3 is commit 56bdf9c. Its RTL, model and bench are release 1.1's
(release 1.0 with ``eco/bilinear.patch``), and its layout is the compact
derivative's flow of commit 1b371ca at 889 ps, built by ``make
GRADE=compact`` in ``build/koala_sr_compact``, in a die of 27,556.6 um2 with
30 spare-cell clusters. Its views are committed as
``views/koala_sr_compact*`` (commit 1397ab3). As for release 1.2, every
release is signed off again from the head of main, whose ``make signoff``
now builds all four. The commits between 1b371ca and 56bdf9c change no
layout stage, constraint, RTL or synthesis script; they add the
derivative's sign-off record and views, the own scripts' handling of the
spare flops, the DRC coverage scripts and their make target (not part of
``make signoff``), records and documents.

Run R17 (cut off)
~~~~~~~~~~~~~~~~~

R17 was the first release run, of commit f42e6b3: ``make signoff`` in a
fresh clone with an empty ``HOME`` and build folder (only ``PATH``,
``HOME``, ``TERM``, ``FLOW_HOME`` and ``PDK_ROOT`` set), then ``signoff run
--release`` on each configuration, 4 threads each, two at a time. It ran
beside the derivative's DRC draws and a CI run, so the machine was loaded
to about its 15 cores. ``make signoff`` ran from 13:02 to 16:17 UTC (194
min 52 s, exit 0) and gave ``SIGNOFF PASS`` with 30 (1.0), 31 (1.1), 31
(1.2) and 31 (1.3) checks on the final DEFs of R8, R9, R14 and R16
(d315c3d0..., 56d1d75b..., e81b58c3..., 5feddbe2...). ``--release`` on
releases 1.0 and 1.1 passed (``SIGNOFF PASS``, 44 min 55 s and 44 min 59
s, exit 0). The machine was then shut down while the ``--release`` runs of
releases 1.2 and 1.3 were running; their verdicts, the build and every log
of the run were lost. The figures above were read from the logs while the
run went on; R17 is not a release run of release 1.3, and R18 below took
its place.

Run R18
~~~~~~~

The release run is ``make signoff`` in a fresh clone of commit 56bdf9c,
with an empty ``HOME`` and build folder (only ``PATH``, ``HOME``, ``TERM``,
``FLOW_HOME`` and ``PDK_ROOT`` set), followed by ``signoff run
--release`` on each of the four configurations on the same build, each
with its own ``--out``. ``make signoff`` ran on 8 threads; the four
``--release`` runs ran at the same time on 3 threads each. Beside it
ran only the CI run below, in its first 16 minutes, so the machine was
loaded to about 16 threads then and to 8 to 12 after. The clone sat next
to the locked files, so the lock check ran in every
sign-off. The run started at 17:30 UTC and ended at 20:13 UTC.

==========================================  ============  ====  ===============================
Step                                        Time          Exit  Verdict
==========================================  ============  ====  ===============================
``make signoff`` (four releases: flow,      122 min 57 s  0     ``SIGNOFF PASS`` 30 (1.0), 31
views, checks, sign-offs, own scripts,                          (1.1), 31 (1.2) and 31 (1.3)
proof, Liberty comparison)
``--release``, release 1.0                  39 min 12 s   0     ``SIGNOFF PASS``, 30 passed
``--release``, release 1.1                  39 min 24 s   0     ``SIGNOFF PASS``, 31 passed
``--release``, release 1.2                  38 min 54 s   0     ``SIGNOFF PASS``, 31 passed
``--release``, release 1.3                  32 min 21 s   0     ``SIGNOFF PASS``, 31 passed
==========================================  ============  ====  ===============================

The last lines of the eight sign-off runs::

  SIGNOFF PASS koala_sr: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS koala_sr_bilinear: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS koala_sr_1g25: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS koala_sr_compact: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS koala_sr: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS koala_sr_bilinear: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS koala_sr_1g25: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS koala_sr_compact: 31 passed; not applicable: antenna, levels, faults

The final DEFs that ``make signoff`` built (SHA-256)::

  d315c3d098a69e763c9eb38ec43ad4d22c4033dbb44c15fd985a4b597a8577b9  build/koala_sr/6_final.def
  56d1d75b335c2817b30e267832dcf66fc5fae414af377fbe2fc259918a99123c  build/koala_sr_bilinear/6_final.def
  e81b58c32fee9b432880a6cff54cd9a666276ee497184739357ad01996c4cd65  build/koala_sr_1g25/6_final.def
  5feddbe23670aa6d60cb1d597d1e7e6e3d52d9a3e366051dd1f1a28b9d37b99a  build/koala_sr_compact/6_final.def

They are the sums of runs R8, R9, R14 and R16, and the clone's working
tree held no change after the run. tb/pending was empty, so every release
passed with no open item. The derivative's sign-off ran 31 checks, one more
than R16's 30, because the lock check ran here. In the same run ``make
eco-proof`` printed::

  eco proof: release 1.0 and release 1.1 held at 0 proved equal to one netlist (exit 0), held at 1 not proved (exit 2)

and the Liberty comparison of releases 1.0 and 1.1 again found 145 table
values and none of the 36 figures of the Liberty check beyond 0.5 ps and
1%. The own scripts gave the figures of R15 for releases 1.0 to 1.2 (for
release 1.0: 18.515 mW at full load, idle 5.2%, hd1080 28.0%, SRAM input
hold 26.7 ps; release 1.1: 18.543 mW, 5.2%, 28.1%, 18.438 mW with BILINEAR
set, 26.7 ps; release 1.2: 23.900 mW, 5.1%, 27.9%, 23.798 mW, 34.9 ps), and
for release 1.3 those of R16: 19.606 mW at full load, idle 5.6% over
17,780 ns (20,000 periods of 0.889 ns), hd1080 28.4%, 19.516 mW with
BILINEAR set, SRAM input hold 33.2 ps at FF, 0% SLVT, 97.8% of the flops
gated with the 30 spare flops set aside (97.4% with them counted as
ungated), clock skew 31.2 ps at SS with the port
registers -7.7 to +3.6 ps from the mean and none of the 30 spare flops
clocked at SS, TT or FF, and a final utilization of 70.6%. Each release's
gate check (53 of 53), scan shift through 12 chains and four-state run (0
faults), operand isolation and floorplan and scan check passed; the
derivative's check counted 30 spare flops, 270 spare gates and 30 ties.

Release 1.4
-----------

Release 1.4 is commit 3aa3858. Its RTL, model and bench are release 1.1's
with ``eco/fixed_class.patch`` applied after ``eco/bilinear.patch`` (commit
75b4401), and its layout is release 1.3's final layout with the metal-only
stage of ``flow/eco_fixed`` (commit d03c702 for the stage's sums; the
stage's outputs are those of commit 75b4401), built by ``make
fixed-layout`` in ``build/koala_sr_compact_eco``. Its views are committed
as ``views/koala_sr_compact_eco*`` (commit 3cad448). The commits after
d03c702 add records and documents only.

Run R20
~~~~~~~

The release run is ``make signoff`` in a fresh clone of commit 3aa3858,
with an empty ``HOME`` and build folder (only ``PATH``, ``HOME``, ``TERM``,
``FLOW_HOME`` and ``PDK_ROOT`` set), followed by ``signoff run --release``
on each of the five configurations on the same build, each with its own
``--out``, three threads each. ``make signoff`` ran on 8 threads beside the
last release 1.4 DRC draws (three at a time on two cores each) for its
first 89 minutes and a memory measurement for its first 23; the
``--release`` runs ran with nothing else on the machine. The clone sat next
to the locked files, so the lock check ran in every sign-off. The run
started at 22:17:36 UTC and ended at 00:32:18 UTC (2 h 14 min 42 s).

Before the ``--release`` runs, one ``--release`` run of release 1.0 at
three threads, the largest block, was measured on its own: the resident
memory of its process group peaked at 11.3 GB, and stayed between 5 and 7
GB for most of its 22 minutes, with short peaks of 9 to 11 GB. Five such
peaks together would pass the machine's 47 GB, so the five runs were
started 90 s apart, so that their peaks do not meet. The machine's used
memory, sampled every 5 s, peaked at 44.3 GB (4.0 GB available) at 00:15:55
UTC, and no run was stopped.

==========================================  ============  ====  ===============================
Step                                        Time          Exit  Verdict
==========================================  ============  ====  ===============================
``make signoff`` (five releases: flow,      104 min 37 s  0     ``SIGNOFF PASS`` 30 (1.0), 31
views, checks, sign-offs, own scripts,                          (1.1), 31 (1.2), 31 (1.3) and
proofs, map check, net diff, new paths)                         31 (1.4)
``--release``, release 1.0 (from 00:04:08)  25 min 1 s    0     ``SIGNOFF PASS``, 30 passed
``--release``, release 1.1 (from 00:05:38)  25 min 34 s   0     ``SIGNOFF PASS``, 31 passed
``--release``, release 1.2 (from 00:07:08)  25 min 5 s    0     ``SIGNOFF PASS``, 31 passed
``--release``, release 1.3 (from 00:08:38)  21 min 50 s   0     ``SIGNOFF PASS``, 31 passed
``--release``, release 1.4 (from 00:10:08)  22 min 0 s    0     ``SIGNOFF PASS``, 31 passed
==========================================  ============  ====  ===============================

The last lines of the ten sign-off runs::

  SIGNOFF PASS koala_sr: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS koala_sr_bilinear: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS koala_sr_1g25: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS koala_sr_compact: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS koala_sr_compact_eco: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS koala_sr: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS koala_sr_bilinear: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS koala_sr_1g25: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS koala_sr_compact: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS koala_sr_compact_eco: 31 passed; not applicable: antenna, levels, faults

The final DEFs that ``make signoff`` built (SHA-256)::

  d315c3d098a69e763c9eb38ec43ad4d22c4033dbb44c15fd985a4b597a8577b9  build/koala_sr/6_final.def
  56d1d75b335c2817b30e267832dcf66fc5fae414af377fbe2fc259918a99123c  build/koala_sr_bilinear/6_final.def
  e81b58c32fee9b432880a6cff54cd9a666276ee497184739357ad01996c4cd65  build/koala_sr_1g25/6_final.def
  5feddbe23670aa6d60cb1d597d1e7e6e3d52d9a3e366051dd1f1a28b9d37b99a  build/koala_sr_compact/6_final.def
  57d33a4b778e8b019c447358a70d29ba8eee3a7eef0e42496088e35fa48cd271  build/koala_sr_compact_eco/6_final.def

They are the sums of runs R8, R9, R14, R16 and R19, and the clone's working
tree held no change after the run. tb/pending was empty, so every release
passed with no open item. In the same run ``make signoff`` printed::

  eco proof: release 1.0 and release 1.1 held at 0 proved equal to one netlist (exit 0), held at 1 not proved (exit 2)
  fixed proof: release 1.1 and release 1.4 held at 0 proved equal to one netlist (exit 0), held at 1 not proved (exit 2)
  map check: 75 rows, 18 spare cells used, 0 faults
  net diff: 45 nets changed, 45 listed by the stage, the same

The own scripts gave release 1.4 the figures of R19: 19.612 mW at full
load, idle 5.6%, hd1080 28.4%, 19.522 mW with BILINEAR set and 19.020 mW
with FIXED set, SRAM input hold 33.2 ps at FF, 0% SLVT, 97.8% of the flops
gated (97.4% with the free spare flops as ungated), clock skew 31.0 ps at
SS with the changed leaves' other sinks 1.5 to 4.0 ps later than on
release 1.3, scan shift through 12 chains with 0 faults, the four-state
run, the gate check (53 of 53), the floorplan and scan check and the FIXED
mutants (11 of 11 killed, 2 equal at the ports).

CI
~~

``.ci/run`` (``make ci``), in a fresh clone with only ``PATH``, an empty
``HOME`` and ``TERM`` set, passed in 11 min 11 s at commit ffd345b, the
commit that records run R15, with nothing else running on the machine. It
now also runs the speed grade's lock, design and bench checks and its flow
through placement with ``--early`` and the floorplan and scan check. At
commit 3e40e2c, beside the speed grade's own scripts, it had passed in
12 min 36 s.

It now also runs the compact derivative's flow through placement with
``--early``, its floorplan and scan check and the equivalence check of its
placed netlist with the spare cells (``make GRADE=compact place early check
equiv``), and the stamps' self-test (``make own-stamp-selftest``). In a
fresh clone of commit 56bdf9c with only ``PATH``, an empty ``HOME`` and
``TERM`` set, ``.ci/run`` passed (exit 0) in 16 min 16 s, from 17:31 to
17:47 UTC, beside the ``make signoff`` of run R18 (8 threads), so about 16
threads on the 15 cores. Its last step was the equivalence check of
the derivative's placed netlist, which passed. An earlier CI run, at commit
0c31e60 beside two of R17's ``--release`` runs and two DRC draws (about 20
threads), had passed in 16 min 45 s; its log was lost with that machine.

It now also builds release 1.4's doubly patched copy and runs ``signoff run
signoff/koala_sr_compact_eco.toml --only lock,design,bench`` on it, the map's
own check and its planted faults (``make fixed-map-check
fixed-map-selftest``). In a fresh clone of commit 42baef3 with only
``PATH``, an empty ``HOME`` and ``TERM`` set, ``.ci/run`` passed (exit 0) in
12 min 43 s, from 00:33:29 to 00:46:12 UTC, after release run R20 ended and
with nothing else running on the machine.

Release 1.5
-----------

Release 1.5 is commit 4453e8d (tag ``release-1.5``). Its RTL, model and
bench are release 1.1's with ``eco/fixed_class.patch`` and then
``eco/low_power.patch`` applied (the patch as of commit a71ff46), and its
layout is built by ``make compact_lp-gds`` in ``build/koala_sr_compact_lp``
with release 1.5's settings (commit bd0cae4). Its views are committed as
``views/koala_sr_compact_lp*`` (commit baa010a). The commits after
4453e8d add records and documents only.

Run R22
~~~~~~~

The release run is ``make signoff`` in a fresh clone of commit 4453e8d at
``/work/rel22``, beside the locked files, with an empty ``HOME`` and build
folder (only ``PATH``, ``HOME`` and ``TERM`` set), followed by ``signoff
run --release`` on each of the six configurations on the same build, each
with its own ``--out``, at three threads each, in two rounds of three.
``make signoff`` ran on 8 threads beside the last eight of release 1.5's
DRC draws (three at a time on two cores each) for its first 70 minutes;
the ``--release`` runs ran with nothing else on the machine. The lock check
ran in every sign-off.

The memory check is run R20's: one ``--release`` run of release 1.0, the
largest block, peaked at 11.3 GB at three threads, so three at once stay
under 34 GB of the machine's 47 GB, and each round started its three runs
together. The machine's used memory was sampled every 10 s.

The run started at 03:10:40 UTC and ended at 05:52:50 UTC (2 h 42 min
10 s). The used memory peaked at 31.8 GB in the first round (05:11:06) and
at 24.3 GB in the second (05:33:57), and no run was stopped.

==========================================  ============  ====  ===============================
Step                                        Time          Exit  Verdict
==========================================  ============  ====  ===============================
``make signoff`` (six releases: final DEF   118 min 54 s  0     ``SIGNOFF PASS`` 30 (1.0), 31
sums, flow, views, checks, sign-offs, own                       (1.1), 31 (1.2), 31 (1.3), 31
scripts, proofs, map check, net diff, new                       (1.4) and 31 (1.5)
paths, release 1.5's mutants)
``--release``, release 1.0 (from 05:09:35)  22 min 10 s   0     ``SIGNOFF PASS``, 30 passed
``--release``, release 1.1 (from 05:09:35)  23 min 4 s    0     ``SIGNOFF PASS``, 31 passed
``--release``, release 1.2 (from 05:09:35)  22 min 32 s   0     ``SIGNOFF PASS``, 31 passed
``--release``, release 1.3 (from 05:32:39)  18 min 59 s   0     ``SIGNOFF PASS``, 31 passed
``--release``, release 1.4 (from 05:32:39)  19 min 36 s   0     ``SIGNOFF PASS``, 31 passed
``--release``, release 1.5 (from 05:32:39)  20 min 11 s   0     ``SIGNOFF PASS``, 31 passed
==========================================  ============  ====  ===============================

The last lines of the twelve sign-off runs::

  SIGNOFF PASS koala_sr: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS koala_sr_bilinear: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS koala_sr_1g25: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS koala_sr_compact: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS koala_sr_compact_eco: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS koala_sr_compact_lp: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS koala_sr: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS koala_sr_bilinear: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS koala_sr_1g25: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS koala_sr_compact: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS koala_sr_compact_eco: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS koala_sr_compact_lp: 31 passed; not applicable: antenna, levels, faults

The final DEFs that ``make signoff`` built (SHA-256)::

  d315c3d098a69e763c9eb38ec43ad4d22c4033dbb44c15fd985a4b597a8577b9  build/koala_sr/6_final.def
  56d1d75b335c2817b30e267832dcf66fc5fae414af377fbe2fc259918a99123c  build/koala_sr_bilinear/6_final.def
  e81b58c32fee9b432880a6cff54cd9a666276ee497184739357ad01996c4cd65  build/koala_sr_1g25/6_final.def
  5feddbe23670aa6d60cb1d597d1e7e6e3d52d9a3e366051dd1f1a28b9d37b99a  build/koala_sr_compact/6_final.def
  57d33a4b778e8b019c447358a70d29ba8eee3a7eef0e42496088e35fa48cd271  build/koala_sr_compact_eco/6_final.def
  94cbe2deb2431b7a1fa525c12087c6d4a218d9a374357266430325d33e3fd93f  build/koala_sr_compact_lp/6_final.def

They are the sums of runs R8, R9, R14, R16, R19 and R21, and ``make
final-def-sums`` compared all six with the committed sums at the start of
``make signoff``'s checks (each OK). The clone's working tree held no
change after the run, and tb/pending was empty, so every release passed
with no open item. In the same run ``make signoff`` printed::

  eco proof: release 1.0 and release 1.1 held at 0 proved equal to one netlist (exit 0), held at 1 not proved (exit 2)
  fixed proof: release 1.1 and release 1.4 held at 0 proved equal to one netlist (exit 0), held at 1 not proved (exit 2)
  map check: 75 rows, 18 spare cells used, 0 faults
  net diff: 45 nets changed, 45 listed by the stage, the same
  lp mutants: 17 of 17 killed, 4 equal at the ports and passing, 36 s

Release 1.5's own figures equal run R21's: 16.611 mW at full load, 0.954
mW idle (5.7%), 4.665 mW at 1080p60 (28.1%), 15.941 mW with FIXED set and
16.514 mW with BILINEAR set; the gate check (53 of 53), scan shift through
12 chains (0 faults), the four-state run (0 faults) and the floorplan and
scan check passed.

After the run, ``.ci/run`` in a fresh clone of commit c8d8ab7 with only
``PATH``, an empty ``HOME`` and ``TERM`` set passed (exit 0) in 13 min
18 s, from 05:58:19 to 06:11:37 UTC, with nothing else running. At commit
b2bab9b, beside three DRC draws, it had taken the same 13 min 18 s.

Release 1.6
-----------

Release 1.6 is commit 373ca40 (tag ``release-1.6``). Its RTL, model and
bench are release 1.5's with ``eco/eight_sets.patch`` applied after the
three earlier patches (the RTL half as of commit 7f058c1, the model and
bench as of 373ca40), and its layout is built by ``make sets8-gds`` in
``build/koala_sr_sets8`` with release 1.6's settings (commit 7f058c1),
layout S1 of run R23. Its views are committed as ``views/koala_sr_sets8*``
(commit 77a93be). The commits after 373ca40 add records and documents, and
the macro list of the DRC coverage target, which no build reads.

Run R25
~~~~~~~

The release run is ``make signoff THREADS=8`` in a fresh clone of commit
373ca40 at ``/work/rel25``, beside the locked files, with an empty ``HOME``
and build folder (only ``PATH``, ``HOME`` and ``TERM`` set), followed by
``signoff run --release -j 3`` on each of the seven configurations on the
same build, each with its own ``--out``, in three rounds (releases 1.0 to
1.2, 1.3 to 1.5, and 1.6). ``make signoff`` ran beside the last draws of
release 1.6's DRC coverage (three at a time on two cores each) until
23:18 and beside ``.ci/run`` from 23:22 to 23:42; the ``--release`` runs
ran with nothing else on the machine. The lock check ran in every
sign-off.

The memory check is run R20's: one ``--release`` run of release 1.0, the
largest block, peaked at 11.3 GB at three threads, so three at once stay
under 34 GB of the machine's 47 GB. The machine's used memory was sampled
every 10 s.

``make signoff`` ran from 22:07:27 to 01:03:46 UTC (2 h 56 min 19 s, peak
resident size of one process 7.7 GB) and exited 0. The ``--release`` runs
ran from 01:07:19 to 02:18:38 UTC in three rounds with nothing else on
the machine, and every one exited 0. The used memory peaked at 29.5 GB in
the first round (01:10:19), 23.0 GB in the second (01:44:11) and 10.3 GB
in the third (02:00:42), and no run was stopped.

==========================================  ============  ====  ===============================
Step                                        Time          Exit  Verdict
==========================================  ============  ====  ===============================
``make signoff`` (seven releases)           176 min 19 s  0     ``SIGNOFF PASS`` 30 (1.0), 31
                                                                (1.1 to 1.6)
``--release``, release 1.0 (from 01:07:19)  26 min 7 s    0     ``SIGNOFF PASS``, 30 passed
``--release``, release 1.1 (from 01:07:19)  27 min 13 s   0     ``SIGNOFF PASS``, 31 passed
``--release``, release 1.2 (from 01:07:19)  26 min 35 s   0     ``SIGNOFF PASS``, 31 passed
``--release``, release 1.3 (from 01:34:32)  21 min 17 s   0     ``SIGNOFF PASS``, 31 passed
``--release``, release 1.4 (from 01:34:32)  21 min 3 s    0     ``SIGNOFF PASS``, 31 passed
``--release``, release 1.5 (from 01:34:32)  22 min 28 s   0     ``SIGNOFF PASS``, 31 passed
``--release``, release 1.6 (from 01:57:00)  21 min 38 s   0     ``SIGNOFF PASS``, 31 passed
==========================================  ============  ====  ===============================

The last lines of the fourteen sign-off runs::

  SIGNOFF PASS koala_sr: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS koala_sr_bilinear: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS koala_sr_1g25: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS koala_sr_compact: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS koala_sr_compact_eco: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS koala_sr_compact_lp: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS koala_sr_sets8: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS koala_sr: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS koala_sr_bilinear: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS koala_sr_1g25: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS koala_sr_compact: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS koala_sr_compact_eco: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS koala_sr_compact_lp: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS koala_sr_sets8: 31 passed; not applicable: antenna, levels, faults

The final DEFs that ``make signoff`` built (SHA-256)::

  d315c3d098a69e763c9eb38ec43ad4d22c4033dbb44c15fd985a4b597a8577b9  build/koala_sr/6_final.def
  56d1d75b335c2817b30e267832dcf66fc5fae414af377fbe2fc259918a99123c  build/koala_sr_bilinear/6_final.def
  e81b58c32fee9b432880a6cff54cd9a666276ee497184739357ad01996c4cd65  build/koala_sr_1g25/6_final.def
  5feddbe23670aa6d60cb1d597d1e7e6e3d52d9a3e366051dd1f1a28b9d37b99a  build/koala_sr_compact/6_final.def
  57d33a4b778e8b019c447358a70d29ba8eee3a7eef0e42496088e35fa48cd271  build/koala_sr_compact_eco/6_final.def
  94cbe2deb2431b7a1fa525c12087c6d4a218d9a374357266430325d33e3fd93f  build/koala_sr_compact_lp/6_final.def
  519ac3e7a772f0faab633fac84c7ed0734bcf655bf0e75c46a4ef3216b657945  build/koala_sr_sets8/6_final.def

They are the sums of runs R8, R9, R14, R16, R19, R21 and R23, and ``make
final-def-sums`` compared all seven with the committed sums at the start of
``make signoff``'s checks (each OK). The clone's working tree held no
change after the run. In the same run ``make signoff`` printed::

  eco proof: release 1.0 and release 1.1 held at 0 proved equal to one netlist (exit 0), held at 1 not proved (exit 2)
  fixed mutants: 11 of 11 killed, 2 equal at the ports and passing
  fixed proof: release 1.1 and release 1.4 held at 0 proved equal to one netlist (exit 0), held at 1 not proved (exit 2)
  map check: 75 rows, 18 spare cells used, 0 faults
  net diff: 45 nets changed, 45 listed by the stage, the same
  lp mutants: 17 of 17 killed, 4 equal at the ports and passing, 46 s
  sets8 mutants: 29 of 29 killed, 153 s

Release 1.6's sign-off in ``make signoff`` gave the figures of run R23
(setup +41.1 ps at SS, hold +18.8 ps at SS and +4.3 ps at FF,
``cell_power_mw`` 15.987, drop 1.50%, port skew 12.0 ps, clock slew
34.1 ps). Its own figures equal those of ``make own-sets8`` on S1: 16.187
mW at full load, 0.941 mW idle (5.8%), 4.552 mW at 1080p60 (28.1%),
15.649 mW with FIXED set and 16.097 mW with BILINEAR set; the gate check
(54 of 54), scan shift through 12 chains (6,725 flops, 0 faults), the
four-state run (0 faults) and the floorplan and scan check passed. The gate
check of releases 1.0 to 1.5 passed 53 of 53 in each.

``.ci/run`` in a fresh clone of commit 3e0f7ac (the release commit with the
DRC coverage record and target) with only ``PATH``, an empty ``HOME`` and ``TERM`` set
passed (exit 0) in 19 min 50 s, from 23:22:43 to 23:42:33 UTC, beside
``make signoff``.

Sign-off again with the SRAM check derate
-----------------------------------------

The seven releases were signed off again on their released layouts after
two changes that every release reads. The shared port constraints add
``set_timing_derate -late 1.10 -cell_check`` on the SRAMs, because
``-cell_delay`` had scaled their delay arcs but not their check arcs, so
sign-off had checked address, data and enable setup against the view's
50 ps instead of the specification's 55 ps. Hold keeps the view's 50 ps.
The RTL's assertions skip scan shift (run record "Scan test in
mid-frame"). The flow's constraints set the check derate back to one after
the shared file: with it, global placement of release 1.0 already came out
different, and release 1.4's metal-only stage no longer applied to a new
release 1.3 layout. With it set back, the seven final DEFs rebuild byte
for byte, so no layout, ECO or new run of the flow was needed.

Run R26
~~~~~~~

``make signoff THREADS=8`` ran in a fresh clone of commit 5eef347 at
``/work/rel26``, beside the locked files, with an empty ``HOME`` and build
folder (only ``PATH``, ``HOME`` and ``TERM`` set). Once its builds were
done, ``signoff run --release -j 3`` ran on each of the seven
configurations on the same build, each with its own ``--out``, two at a
time beside it. ``.ci/run`` ran beside it from 12:31 to 12:51. The used
memory, sampled every 10 s, peaked at 33,072 MiB (13:36:11).

==========================================  ============  ====  ===============================
Step                                        Time          Exit  Verdict
==========================================  ============  ====  ===============================
``make signoff`` (seven releases, from      154 min 13 s  0     ``SIGNOFF PASS`` 30 (1.0), 31
12:31:34)                                                       (1.1 to 1.6)
``--release``, release 1.0 (from 12:56:56)  28 min 2 s    0     ``SIGNOFF PASS``, 30 passed
``--release``, release 1.1 (from 12:56:56)  28 min 20 s   0     ``SIGNOFF PASS``, 31 passed
``--release``, release 1.2 (from 13:24:58)  25 min 20 s   0     ``SIGNOFF PASS``, 31 passed
``--release``, release 1.3 (from 13:25:16)  20 min 49 s   0     ``SIGNOFF PASS``, 31 passed
``--release``, release 1.4 (from 13:50:18)  21 min 4 s    0     ``SIGNOFF PASS``, 31 passed
``--release``, release 1.5 (from 13:46:05)  21 min 32 s   0     ``SIGNOFF PASS``, 31 passed
``--release``, release 1.6 (from 14:11:22)  20 min 48 s   0     ``SIGNOFF PASS``, 31 passed
==========================================  ============  ====  ===============================

``make final-def-sums`` found all seven final DEFs equal to the committed
sums (those of runs R8, R9, R14, R16, R19, R21 and R23), and the clone's
working tree held no change after the run. Every sign-off figure equals
that of the release's own run (setup at SS +45.1, +45.1, +41.8, +30.8,
+30.8, +32.2 and +41.1 ps, hold at FF +9.9, +9.9, +10.5, +10.4, +10.4,
+3.7 and +4.3 ps for releases 1.0 to 1.6), and so do the own figures of
``make signoff`` (gate checks 53 of 53, 54 of 54 in release 1.6; the
proofs of releases 1.1 and 1.4; mutants 11 of 11, 17 of 17 and 29 of 29),
except the SRAM setup margins, which are 5.0 ps smaller.

``make own`` and its derived targets, SRAM inputs in R26 (hold at FF
against the view's 50 ps and the 20 ps margin, setup at SS against 55 ps):

=======================  ===================  ===================
Release                  Hold at FF, worst    Setup at SS, worst
=======================  ===================  ===================
1.0, 1.1                 26.7 ps              297.7 ps
1.2                      34.9 ps              160.6 ps
1.3, 1.4                 33.2 ps              193.4 ps
1.5                      25.9 ps              319.2 ps
1.6                      21.2 ps              341.2 ps
=======================  ===================  ===================

``make sram-checks`` on R26's sign-off of releases 1.0 and 1.6 shows the
library times that the sign-off's constraints apply to
``u_weights.u_wb0.u_ram/we_in``::

  release 1.0, Path Type: max
   -55.0 1033.6   library setup time
          400.0   slack (MET)
  release 1.0, Path Type: min
    50.0  202.2   library hold time
           82.4   slack (MET)
  release 1.6, Path Type: max
   -55.0 1038.2   library setup time
          446.8   slack (MET)
  release 1.6, Path Type: min
    50.0  204.3   library hold time
           65.8   slack (MET)

On release 1.0's pin, the same sign-off constraints without the check
derate read a setup time of 50.0 ps and a slack of +405.0 ps.

The layout flow still checks SRAM setup at the view's 50 ps, since its
constraints must stay as they were for the released layouts to rebuild.
Only sign-off holds a layout to the 55 ps, and the released layouts keep
at least 160.6 ps of SRAM setup slack.

Sign-off again with assertions off in scan tests
------------------------------------------------

The design's concurrent assertions are off from the first shift edge of a
scan test until the reset that ends it, and the per-rule shift conditions
of run R26's RTL are taken out (run record "Scan test in mid-frame"). The
change is to assertions alone: synthesis gives the same netlists, so no
ECO, metal change or new layout was needed, and the seven releases were
signed off again on their released layouts.

Run R27
~~~~~~~

``make signoff THREADS=8`` ran in a fresh clone of commit 0c98b68 at
``/work/rel27``, beside the locked files, with an empty ``HOME`` and build
folder (only ``PATH``, ``HOME`` and ``TERM`` set). ``.ci/run`` ran beside
it in a clone of its own with ``THREADS=3``, from 18:39:30 to 18:57:06
(17 min 36 s, exit 0), and so did a probe of the mid-frame scan test at
seeds 2 to 7 on one thread. ``--release`` was not run again: no release
is cut, and the layouts and views are the released ones.

==========================================  ============  ====  ===============================
Step                                        Time          Exit  Verdict
==========================================  ============  ====  ===============================
``make signoff`` (seven releases, from      185 min 21 s  0     ``SIGNOFF PASS`` 30 (1.0), 31
18:39:25)                                                       (1.1 to 1.6)
==========================================  ============  ====  ===============================

``make final-def-sums`` found all seven final DEFs equal to the committed
sums, and the clone's working tree held no change after the run. Every
sign-off figure equals R26's (setup at SS +45.1, +45.1, +41.8, +30.8,
+30.8, +32.2 and +41.1 ps, hold at FF +9.9, +9.9, +10.5, +10.4, +10.4,
+3.7 and +4.3 ps for releases 1.0 to 1.6; standard-cell power at full load
16.405 mW in release 1.5 and 15.987 mW in release 1.6), and so do the own
figures of ``make signoff``: gate checks 53 of 53 (54 of 54 in release
1.6), the proofs of releases 1.1 and 1.4 (held at 0 proved, held at 1
without an answer, as before), mutants 11 of 11, 17 of 17 and 29 of 29,
and the SRAM input margins of R26 (hold at FF at least 21.2 ps, setup at
SS at least 160.6 ps). Sign-off's mutant runs report the same survivors
as in R26.
