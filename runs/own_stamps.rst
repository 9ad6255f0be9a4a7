Content stamps of the own measurements
======================================

Each own measurement writes its figures to a result file, and the make
target prints that file. The result depends on a stamp alone. The stamp
holds the SHA-256 sum and path of every input, then one line of settings,
and ``scripts/own_stamp.py`` rewrites it only when that text changes. The
stamp rule runs on every call. A new date on an input therefore leaves the
stamp and the result as they are. New content rewrites the stamp, and the
result is made again. A result is written through a ``.part`` file and
only when the measurement passes, so a failing measurement runs again on
the next call. Stamps lie in ``stamps/`` beside the results that they
guard, inside the release's own folder (``build/own``,
``build/own-bilinear``, ``build/own-1g25``, ``build/own-compact``), so
two releases never share one.

======================  ===============================  ===================================  =======================
Target                  Result                           Inputs summed                        Settings
======================  ===============================  ===================================  =======================
``own-scan``            ``final/scan/result.txt``        netlist, chains, cell models, SRAM   simulator release,
                                                         models, scan bench script            command
``own-four-state``      ``final/four_state/result.txt``  RTL, four-state bench, cell and      simulator release,
                                                         SRAM models                          command
``own-gates``           ``gates.txt``                    RTL, model, bench, cell and SRAM     simulator release,
                                                         models, gate script                  command, period
``own-power``           ``final/power/result.txt``       per workload: activity, DEF, SPEF,   layout tool release,
                                                         constraints, power scripts; report:  views, LEFs, period,
                                                         the session logs, idle window and    scope
                                                         activity, DEF, sign-off report if
                                                         present
``own-isolation``       ``final/isolation/result.txt``   netlist, probe, bench, runs, idle    simulator release,
                                                         window                               period
``own-clock``           ``final/clock/result.txt``       DEF, SPEF, constraints, clock        views of SS, TT and FF,
                                                         scripts                              period, window
``own-final``           ``final/final.txt``              netlist, DEF, netlist and            layout tool release,
                                                         utilization scripts                  LEFs
``own-sram``            ``final/sram/result.txt``        DEF, sign-off FF and SS parasitics,  views of FF and SS,
                                                         constraints, SRAM scripts            period, hold margin
``own-floorplan``       ``final/floorplan.txt``          DEF, chains, check script, common    checker release, LEFs
                                                         and derived settings
``own-selftest``        ``selftest.txt``                 netlist, DEF, chains, constraints,   both releases, period
                                                         idle log, every script it drives,
                                                         ``own.mk``, activity and runs as
                                                         they stand
``own-check-selftest``  ``check-selftest.txt``           placed DEF and databases, chains,    both releases, LEFs,
                                                         flow constraints, check and flow     threads
                                                         scripts
======================  ===============================  ===================================  =======================

The activity programs, the idle RTL log, the idle window and the SAIF
files are stamped in the same way. A run's stamp sums the stamp of its
program, not the program, because the simulator need not rebuild a program
bit for bit. ``make own-compact`` and ``make own-compact-selftest``
measure the compact derivative (``GRADE=compact``: build/koala_sr_compact,
the patched sources, 0.889 ns, sign-off run build/signoff-compact, the
bilinear workload).

Demonstration on release 1.0
----------------------------

The run used commit d120d89 on copies of release 1.0's final DEF, SPEF,
netlist and chain file in ``build/stamp-demo/koala_sr``, with an own
folder of its own and release 1.0's sign-off parasitics::

  V="OWN_BUILD=build/stamp-demo/koala_sr OWN=build/stamp-demo/own"
  make own-floorplan own-sram $V

The first call wrote both stamps (``stamp .../stamps/floorplan: new``)
and measured (floorplan check pass, SRAM hold worst 26.7 ps at FF, setup
worst 302.7 ps at SS). The same call was then repeated after each step
below.

==================================  ===============================  ===================  ====
Step                                Stamp message                    Measurements         Time
==================================  ===============================  ===================  ====
Call again                          none                             none, figures shown  1 s
``touch`` of the DEF                none                             none, figures shown  0 s
Comment line appended to the DEF    floorplan and sram: changed DEF  both made again      43 s
Line removed, sum as release 1.0's  floorplan and sram: changed DEF  both made again      45 s
Call again                          none                             none                 0 s
Release 1.1's DEF and chains (a)    floorplan: changed chains, DEF   both made again      43 s
Release 1.0's files copied back     floorplan: changed chains, DEF   both made again      45 s
==================================  ===============================  ===================  ====

(a) Copied in with ``cp -p``, so dated 05:17, older than the results.

Restored content is measured again, not taken as current, because the
results then in the folder belonged to the planted DEF. The release 1.1
step is the case that dates miss: its files are older than the results,
so date rules would have kept release 1.0's figures for release 1.1's
layout. The SRAM check read release 1.1's DEF with release 1.0's sign-off
parasitics in that step, so its figures there show only that it ran.

Missing inputs
--------------

With the chain file moved away, the call stopped before any measurement::

  make: *** No rule to make target 'build/stamp-demo/koala_sr/3_2_scan_chains.tsv',
  needed by 'build/stamp-demo/own/final/stamps/floorplan'.  Stop.

An input that is summed but not built (the activity that ``own-selftest``
reads) stops the stamp itself. ``make own-selftest`` in the same folder,
where no power run had been made, exited with status 2::

  FAIL stamp build/stamp-demo/own/stamps/selftest: input build/stamp-demo/own/final/power/workload.saif,
  ... missing or not a file

``make own-stamp-selftest`` runs the stamp script on small files: a second
call and a ``touch`` keep the stamp's date, an appended line and new
settings rewrite it, restored content gives the first stamp again, and a
missing input exits 1 and keeps the old stamp. It ends ``10 passed, 0
failed``. A copy of the script that rewrote the stamp on every call made
it fail (``selftest stamp_same: unexpected result``).

Every release
-------------

``make own-floorplan own-final`` ran once on each release's final layout.
The layout files were given to make with ``-o`` so that the call could not
start a layout stage. Each call wrote new stamps and measured.

=========  =========================  ================  ===========  ===============================================
Release    Own folder                 Floorplan check   Utilization  Gated flops
=========  =========================  ================  ===========  ===============================================
1.0        build/own                  pass              55.9%        6566 of 6705 (97.9%)
1.1        build/own-bilinear         pass              55.9%        6568 of 6714 (97.8%)
1.2        build/own-1g25             pass              58.3%        6568 of 6714 (97.8%)
1.3        build/own-compact          pass, 30 spare    71.0%        6568 of 6714 (97.8%), spare flops excluded;
                                      flops                          97.4% with the 30 spare flops counted as
                                                                     ungated
=========  =========================  ================  ===========  ===============================================

The gated-flop figure of releases 1.0 to 1.2 prints as before, on the
synthesized, placed and final netlists alike. The 90% limit is held on the
figure without spare flops. ``make own-selftest`` on release 1.0 passed
all 14 planted faults through the stamped targets (1 min 9 s), and a
second call after a ``touch`` of ``scripts/own_selftest.py`` took 0.7 s.
``make own-check-selftest`` on release 1.0 passed its 20 cases (50 s).
``make -n own``, ``make -n eco-own`` and ``make -n own-1g25`` resolve.
``make -n own-compact`` stops at the derivative's missing sign-off
parasitics (build/signoff-compact), which ``own-sram`` reads.

Not checked
-----------

- The power, isolation, scan, four-state and gate runs were not made under
  the stamps on any release, and nothing of the derivative's own set ran
  but ``own-floorplan`` and ``own-final``.
- The first call in an existing own folder measures everything again,
  since no stamp is there yet.
- A stamp holds paths, so the same content at another path is measured
  again.
- Platform files (Liberty views, LEFs, the kit's cell models) and the
  sign-off's own constraint procedures that the port constraints source are
  named in the settings, not summed, as in the flow's stage sums. The make
  rule that ``own-check-selftest`` runs its flow gates through is not
  summed.
