Four-state reset run
====================

``tests/four_state_tb.sv`` runs the RTL in the four-state simulator from a
start in which every register and SRAM word is unknown. Reset is held for
three rising edges. From the third edge on, ``in_ready``, ``out_valid`` and
``scan_out`` must be known in every cycle. ``out_data`` is pure data and is
not checked.

The observable effects of the control registers are checked on the way.
Both handshake outputs are low during reset, and ``in_ready`` is high in
the first cycle after it. A pixel beat sent with the enable at its default
is dropped. Width 8, height 4 and enable 1 are then written, and one frame
of 8 beats is sent. The weight banks were never written, so the output data
are unknown, but the 16 output beats must arrive with known handshakes, and
the block must return to ``in_ready`` high and ``out_valid`` low.

The run is ``make own-four-state`` at commit 8dd6ecf. It took under 1 s.

=====================================  ===================================
Figure                                 Value
=====================================  ===================================
Reset edges                            3
Cycles checked                         258
Output beats                           16 of 16
Unknown control outputs                0
=====================================  ===================================

``make own-selftest`` removes the reset of the skid buffer's count in a copy
of ``ksr_input.sv``. The run then fails from the first cycle after reset
(``FAIL cycle 4: in_ready unknown``).

A register whose reset value is also loaded in the first cycle after reset
is not caught. The active enable is one such register, because its clock
gate stays open for one more cycle and copies the shadow, which has reset.
