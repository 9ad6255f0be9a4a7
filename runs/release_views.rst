Committed views
===============

The LEF, the two timing models, the pin list and the scan chain file of the
release are committed in ``views/``, copied there by ``make release-views``
from the views that ``make views`` writes from the final layout. They were
first committed at aeeed19 for the layout of run R5, and again at 52ba18d
for the layout of run R7, with the models written on the sign-off's
extraction. The
sign-off configuration names each of them in a ``[[rebuilt]]`` entry against
its file in ``build/koala_sr/views``.

``signoff run signoff/koala_sr.toml --only rebuilt -j 4 --out
build/so-rebuilt`` gave::

  PASS  rebuilt      5 of 5 items passed, 0 s

Two views were then altered by hand in the working tree, and not
committed. The hold arc of ``in_data[0]`` in ``views/koala_sr_ss.lib`` got
130.76 ps for 126.76 ps in its first entry, and the name in the fourth row
of ``views/koala_sr.pins.tsv`` was changed from ``in_data[0]`` to
``in_data[1]``. The same command then gave::

  FAIL  rebuilt      3 of 5 items passed, 0 s
        fail views/koala_sr_ss.lib: 1 entries differ from build/koala_sr/views/koala_sr_ss.lib:
             koala_sr/bus/in_data[0]/timing/rise_constraint/values (130.76 against 126.76)
        fail views/koala_sr.pins.tsv: differs from build/koala_sr/views/koala_sr.pins.tsv

With both files restored it passed again.

Repeatability
-------------

A rebuild must give the same files, or the check fails on every new build.
The views were written twice from the same layout, and the LEF, both
models and the pin list were equal byte for byte. The GDS merge writes no
dates into the file, and two merges of the same DEF gave the same SHA-256.

While the view hook was first placed in files that every layout stage
reads, ``make views`` redid every stage from the floorplan to the final
database twice. Both times the final DEF came out with the SHA-256 of the
DEF that the sign-off had read (434574d7...), so the layout flow repeats
exactly at 4 threads. The hook now has a file of its own, which only the
views sessions read.

Liberty comparison
------------------

``make liberty-check`` at commit 7349d0f compared 36 figures of the two
models with the block's own timing and failed on 11 of them, the setup and
hold of ``in_data[0]`` at SS and FF and of ``in_valid`` at SS, by up to
5.3 ps. The same figures agreed with the router's own timing within
0.8 ps. The cause was the router's extraction, which gave the input nets
more capacitance than the sign-off's (10.24 fF against 9.06 fF on the net
that drives ``in_data[0]``'s first hold buffer). The models are now written
on the open extractor's SPEF, which equals the sign-off's, and at commit
8dd6ecf, on the layout of run R7, all 36 figures agree within 0.85 ps and
0.2% (integration notes, section "Timing models").

Renewing the views
------------------

A new layout changes every view and the arrivals in the constraints. In
that order: ``make views release-views release-sums``, commit ``views/``
and ``doc/release_sums.csv``, run ``make signoff``, and then ``make
handoff-check handoff-spef liberty-check``, which read that sign-off, and
commit the tables that they write under ``runs/`` and ``doc/``.
