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

Each corner's views session reads the final layout and its extraction
with the flow constraints, asks that script for the register nearest the
mean with the ports' driving cells in place, and reads that register's
late and early arrival of the rising clock edge with the derates. The
project's mode constraints and port budgets are then written out with
``-clock clk`` in place of the script's words. Each input delay gets the
arrival added and each output delay gets it subtracted, the late one on
``-max`` and the early one on ``-min``. The file's opening comment names
the corner, the register and both arrivals. The views session fails where
a port delay or a ``source`` line is left that it cannot resolve.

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

Every port slack agrees within 1 ps. The differences are the same for
every port of a mode, corner and check, and equal the difference between
the arrival folded in and the arrival that the sign-off counts from. An
input's setup slack moves by the late arrival, an output's by the same
amount in the other direction, and hold by the early arrival.

The views session and the sign-off pick different registers (the sign-off
takes ``u_weights.pending_data_q[54]`` at SS, ``u_classify.sum_yy_q[4]``
at TT and ``u_classify.sum_yy_q[7]`` at FF), because the views session
times the router's own extraction and the flow's libraries, and hundreds
of registers lie within a picosecond of the mean. On the layout of the run
above, the mean itself differed by 0.7 ps at SS (231.0 ps in the views
session against 231.7 ps in the sign-off), and SS hold kept about 0.1 ps of
the 1 ps. A later layout
can exceed it with no fault in the constraints, and the check must then be
read as a warning on the extraction, not as a wrong delay.

With the delivered parasitics
-----------------------------

The parent gets the flow's extraction (``koala_sr.spef``), not the
sign-off's. ``make handoff-spef`` times the handed-off files as above but
with that SPEF, and writes ``handoff_delivered_spef.csv`` and the table
below. It is a measurement and does not fail.

.. csv-table:: Port slacks with the delivered SPEF against the sign-off's
   :file: handoff_delivered_spef_summary.csv
   :header-rows: 1

Here the differences vary by port, because the two extractions differ on
the port nets. In the run of the first table, on the layout that the sign-off
read, the delivered SPEF was optimistic by up to 6.5 ps for setup
(``in_data[5]`` at SS) and by up to 7.7 ps for hold (``out_data[18]`` at
SS), and at FF by up to 3.3 ps and 3.5 ps. The integration notes give the
margin that the parent keeps for this.

Check on a bad input
--------------------

In ``build/koala_sr/views/koala_sr.func.ss.sdc`` the late arrival was raised
by hand from 249.9717 to 251.9717 ps, and ``make handoff-check`` was run.
It failed with exit 2 and 150 lines like these::

  FAIL in_cfg func ss setup: 309.21 ps against 310.71 ps
  FAIL in_data[0] func ss setup: 315.61 ps against 317.11 ps

The file was then restored and the check passed again. The guard in the
views session was tried on a copy of the constraints in which one output
delay carried ``-add_delay`` before ``-max``. The TT session stopped with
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
