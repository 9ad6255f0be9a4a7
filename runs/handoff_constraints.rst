Handed-off constraints
======================

The project's constraints count every port delay from the clock arrival at
the register nearest the block's mean arrival. They ask the sign-off's
port-budget script for that register at run time (``-reference_pin``), and
the timer then adds the register's late arrival to every delay of a max
path and its early arrival to every delay of a min path. A parent's timing
tools do not have that script. ``make views`` therefore writes each mode's
constraints once for each corner that the sign-off times
(``koala_sr.MODE.CORNER.sdc``), with the arrivals as numbers and nothing
sourced.

Each corner has a session of the open timer that the sign-off runs
(``flow/handoff_constraints.tcl``). It reads the final DEF, the hand-off
extraction (``6_final.handoff.spef``, written by the same open extractor and
rules as the sign-off's) and the ``func`` constraints, so that the
sign-off's port-budget script chooses the register nearest the mean exactly
as in the sign-off. It then reads that register's late and early arrival of
the rising clock edge with the derates. The project's mode constraints and
port budgets are written out with ``-clock clk`` in place of the script's
words. Each input delay gets the arrival added and each output delay gets
it subtracted, the late one on ``-max`` and the early one on ``-min``. The
file's opening comment names the corner, the register and both arrivals.
The session fails where a port delay or a ``source`` line is left that it
cannot resolve.

Comparison with the sign-off
----------------------------

``make handoff-check`` times the final layout with each handed-off file in
its own session of the open timer, one mode and corner a session. It reads
the database, the extraction and the libraries that the last whole sign-off
read (``build/signoff-full``, with its run-time copies of the sequential
libraries) and times as the sign-off does, with propagated clocks and
on-chip variation. A port's slack is the least slack of the endpoints whose
worst path starts or ends at the port, on both sides. The script
``scripts/handoff_compare.py`` takes the same figure from the sign-off's
own timing tables and fails where the two differ by more than 1 ps, or
where a port is timed on one side only. ``clk`` and ``scan_en`` have no
port slack. Every other port is compared for setup and hold in both modes
at SS, TT and FF.

The three tables below and ``handoff_constraints.csv``, which holds all
1,800 port slacks, are written by ``make handoff-check``. Rerunning it
renews them.

.. csv-table:: Run
   :file: handoff_constraints_run.csv
   :header-rows: 1

.. csv-table:: Port slacks by mode, corner and check
   :file: handoff_constraints_summary.csv
   :header-rows: 1

Every port slack agrees within 0.005 ps, and the sign-off chose the same
register at each corner.

First version
-------------

The first version resolved the arrivals in the router's views sessions, on
the router's own extraction. At commit 7349d0f, on the layout of run R5,
the port slacks agreed within 0.87 ps. On the layout of run R7 the TT
figures moved by 1.13 ps for every port, and 600 of the 1,800 slacks failed
the check. The router's timer chose another register than the sign-off at
every corner (``u_weights.pending_data_q[147]`` against
``u_config.g_word[2].part[38]`` at TT), and the arrivals of the same
register differed by up to a picosecond, since hundreds of registers lie
within a picosecond of the mean.

The router's extraction was also compared with the sign-off's on the
final DEF of R7. Over the 39,476 nets, the router's total wire capacitance
is 7.6% higher (median net 9.8%), while the open extractor with the
platform's rules and via resistances gives the sign-off's SPEF line for
line. The delivered SPEF, the timing models and the arrivals are now all
taken from that extraction, and the arrivals from the open timer.

With the delivered parasitics
-----------------------------

``make handoff-spef`` times the handed-off files as above but with the
delivered SPEF (``koala_sr.spef``) in place of the sign-off's. It is a
measurement and does not fail. Before the change the delivered SPEF was
the router's extraction, and the port slacks came out optimistic by up to
6.5 ps for setup (``in_data[5]`` at SS) and 7.7 ps for hold
(``out_data[18]`` at SS). The delivered SPEF is now the sign-off's
extraction of the same layout, and the table equals the one above.

.. csv-table:: Port slacks with the delivered SPEF against the sign-off's
   :file: handoff_delivered_spef_summary.csv
   :header-rows: 1

Check on a bad input
--------------------

In ``build/koala_sr/views/koala_sr.func.ss.sdc`` of the first version the
late arrival was raised by hand from 249.9717 to 251.9717 ps, and ``make
handoff-check`` was run.
It failed with exit 2 and 150 lines like these::

  FAIL in_cfg func ss setup: 309.21 ps against 310.71 ps
  FAIL in_data[0] func ss setup: 315.61 ps against 317.11 ps

The file was then restored and the check passed again. The guard that
stops on an unresolved delay was tried on a copy of the constraints in
which one output delay carried ``-add_delay`` before ``-max``. The TT
session stopped with
exit 1 and ``port budgets left unresolved: set_output_delay {*}$outside
-add_delay -max $port_delay [get_ports in_ready]``.

What is not checked
-------------------

The open timer on its own (``sta`` 3.1.0, without the layout database)
read the delivered netlist, ``koala_sr.spef`` and ``koala_sr.func.ss.sdc``
and timed them with no error or warning on the constraints. No other
timer was tried.

Paths between registers are the same in both files and are not compared.
The handed-off files keep the project's Tcl variables and ``expr``, which
every Tcl-based timer reads, so a parser without Tcl is not served.
