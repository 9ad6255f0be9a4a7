Idle window check of the speed grade
====================================

The own power measurement takes the idle figure over the testbench's idle
window, from ``idle_start_ns`` to ``idle_end_ns``, which must hold exactly
20,000 clock periods. Every functional RTL and netlist run of the own
scripts gets ``+period_ns=$(OWN_PERIOD_NS)``, which is 0.889 for releases
1.0 and 1.1 and 0.8 for the speed grade (``make own-1g25``). The testbench
runs at 0.889 ns when it is given no period, so a run that misses the
plusarg measures the speed grade at release 1.0's clock, about 10% low on
every power figure, and the idle and full-load figures still agree with
each other.

``scripts/idle_window.py`` reads the window from the RTL idle run and fails
unless its length is exactly 20,000 periods, in whole picoseconds. The
power report checks it again, together with the duration of the idle
activity, and states the window and the period. The power, clock and SRAM
scripts also fail when the constraints that they read clock ``clk`` at
another period than the testbench's.

Failing run
-----------

The speed grade's sources (the patched copy under
``build/koala_sr_bilinear/src``) were run in the idle test at the
testbench's default period, and the window was then checked at the speed
grade's period. The runs were made on a working tree based on commit
fb97bfb, with the own scripts of this change not yet committed::

  S=build/koala_sr_bilinear/src
  V="GRADE=1g25 OWN=build/own-1g25-window OWN_RTL='$(ls $S/rtl/*.sv | tr '\n' ' ')' \
    OWN_MODEL=$S/model/ksr_model.sv OWN_BENCH=$S/tb/koala_sr_tb.sv \
    OWN_MACRO_MODELS='$S/tb/macros/fakeram_256x128.v $S/tb/macros/fakeram7_64x256.v'"
  eval make $V OWN_PERIOD_NS=0.889 build/own-1g25-window/idle_rtl.log
  eval make $V OWN_PERIOD_NS=0.8 own-idle-window

The first command ended in ``BENCH PASS`` with a window of 1211.707 to
18991.707 ns. The second printed the following and exited with status 2::

  python3 scripts/idle_window.py build/own-1g25-window/idle_rtl.log 0.8 build/own-1g25-window/idle_window
  FAIL idle window 1211.707 to 18991.707 ns: 17780.000 ns is 22225.0 periods of 0.800 ns, not 20000 (16000.000 ns)
  make: *** [scripts/own.mk:120: own-idle-window] Error 1

Run at the speed grade's period
-------------------------------

The window file is made from a log that depends on a file holding the
period, so the same folder with ``OWN_PERIOD_NS=0.8`` and the target
``build/own-1g25-window/idle_window`` ran the idle test again and passed::

  idle window 1090.400 to 17090.400 ns: 16000.000 ns, 20000 periods of 0.800 ns

``make own-1g25 OWN_BUILD=build/try_B OWN_SIGNOFF=build/so_tryB`` measured
the trial layout try_B at 0.8 ns, and its power report began::

  period 0.800 ns on the bench, clk 800.0 ps in constraints/koala_sr_1g25.func.sdc
  idle window 1090.400 to 17090.400 ns: 16000.000 ns, 20000.0 periods of 0.800 ns; idle activity 16000.000 ns

The sign-off run of the same layout gave the same window (``bench_idle_start_ns``
1090.4, ``bench_idle_end_ns`` 17090.4).

==========================  ==================  ==================
Idle RTL run                Testbench default   ``+period_ns=0.8``
==========================  ==================  ==================
Window start                1211.707 ns         1090.400 ns
Window end                  18991.707 ns        17090.400 ns
Length                      17,780 ns           16,000 ns
Periods of 0.8 ns           22,225              20,000
Window check at 0.8 ns      FAIL                pass
==========================  ==================  ==================

Further checks on planted faults
--------------------------------

``make own-1g25-selftest OWN_BUILD=build/try_B OWN_SIGNOFF=build/so_tryB``
also fails each of these as it should: an RTL idle log one nanosecond
longer than 20,000 periods, an idle activity file one nanosecond longer
than the window, and a copy of the functional constraints at 889 ps read
by the power, clock and SRAM scripts (``FAIL clock clk period 889.0 ps in
...koala_sr_1g25.func.sdc, the bench runs at 800 ps``).

The four-state run and the scan shift run take no period. The four-state
testbench has a clock of its own, and the scan testbench shifts at the
100 MHz of the shift mode, which is the same in every release. These
figures were taken on the trial layout try_B, not on the speed grade's
own build.
