KOALA-SR specification
======================

KOALA-SR is the 2x super-resolution upscaler of an 8K television picture
processor. It takes 4K60 luma in raster order from the display pipeline's
stream switch, gives every 2x2 input patch one of 16 classes from its local
gradients, and filters each input pixel with that class's 5x5 kernels, one
kernel per output phase. The filter result is a residual that is added to a
bilinear base. Every input pixel becomes a 2x2 block of output pixels, and
the output leaves as 80-bit beats that carry four pixels of each of two
output rows.

The block is hardened flat on ASAP7 as one level, ``koala_sr``, with one
clock at 1.125 GHz (889 ps at SS, 0.63 V, 100 C). It contains five 256x128
line-buffer SRAMs, four 64x256 weight-bank SRAMs and about 48,000 standard
cells as placed. Its ports, packets, registers and the outcome of colliding
requests are specified in the KOALA-SR interface document.

Throughput
----------

The block processes one input pixel every two cycles, 562.5 Mpixel/s at
1.125 GHz. The active rate of 4K60 is 3840 x 2160 x 60 = 497.7 Mpixel/s,
which leaves a margin of 13%. A 3840 x 2160 frame takes 2 x 3840 x 2160
cycles for its pixels and at least 4W + 4 = 15,364 cycles for its end, or
14.76 ms of the 16.67 ms frame period. Throughput does not depend on TAPS.

Function
--------

The arithmetic below is bit-exact. The testbench's reference model
implements this section, and the RTL must match it on every output pixel.

Picture and edge rule
~~~~~~~~~~~~~~~~~~~~~

A picture is W x H 10-bit unsigned pixels ``in(x, y)``. Pixels outside the
picture take the value of the nearest edge pixel::

   p(x, y) = in(clamp(x, 0, W-1), clamp(y, 0, H-1))

The classifier, the filter and the base all use ``p``.

Classifier
~~~~~~~~~~

Patch (pc, pr) covers the input pixels x = 2pc, 2pc+1 and y = 2pr, 2pr+1.
Its class is computed from the 4x4 pixels x = 2pc-1 to 2pc+2 and y = 2pr-1
to 2pr+2. These contain nine 2x2 blocks, each with pixels a (top left), b (top
right), c (bottom left) and d (bottom right). For every block::

   gx = (b + d) - (a + c)
   gy = (c + d) - (a + b)

The sums over the nine blocks are exact::

   Sxx = sum gx*gx      Syy = sum gy*gy      Sxy = sum gx*gy
   A = Sxx - Syy        B = 2*Sxy

The class is ``{angle[1:0], strength, coherence}``, with the angle in bits
[3:2], the strength in bit 1 and the coherence in bit 0. The angle takes the
first rule that holds, in this order:

#. angle 0 if A >= \|B\|
#. angle 1 if B > \|A\|
#. angle 2 if -A >= \|B\|
#. angle 3 otherwise

The order of the rules settles every tie. A flat patch (A = B = 0) has angle
0. The strength is 1 if Sxx + Syy >= STRENGTH. The coherence is 1 if
256 (\|A\| + \|B\|) >= COHERENCE (Sxx + Syy). With both thresholds at their
reset value of 0, a flat patch has class 3.

The bounds follow from u = d - a and v = b - c, for which gx = u + v and
gy = u - v, with \|u\| and \|v\| at most 1023.

======================  =============================  ======================
Quantity                Range                          Width
======================  =============================  ======================
gx, gy                  -2046 to 2046                  12 bits signed
gx*gx, gy*gy            0 to 4,186,116                 22 bits unsigned
gx*gy = u*u - v*v       -1,046,529 to 1,046,529        21 bits signed
Sxx, Syy, Sxx + Syy     0 to 37,675,044                26 bits unsigned
Sxy                     -9,418,761 to 9,418,761        25 bits signed
A                       -37,675,044 to 37,675,044      27 bits signed
B                       -18,837,522 to 18,837,522      26 bits signed
\|A\| + \|B\|           at most sqrt(2) (Sxx + Syy)    26 bits unsigned
Coherence product       COHERENCE (Sxx + Syy)          8 x 26 bits, 34 bits
======================  =============================  ======================

Per block gx*gx + gy*gy = 2 (u*u + v*v), so a 26-bit STRENGTH covers every
value of Sxx + Syy. The coherence compare is 34 bits wide on both sides.

Residual
~~~~~~~~

Every input pixel (x, y) gives four output pixels, at output column 2x + i
of output row 2y + j for i, j in 0 and 1. Their phase is p = 2j + i. The
filter position k = 5 (dy + 2) + (dx + 2) numbers the 5x5 window in raster
order. Of the 25 positions, TAPS are kept. With TAPS = 25 - n, the first n
positions of the list 0, 4, 20, 24 are dropped, so corners go first. Tap t
is the t-th kept position. The table of positions and taps for each TAPS
stands in the KOALA-SR interface, section "Weight words".

The weights w(p, t) are signed 8-bit values from the frame's weight set
WSET, for the class of patch (x >> 1, y >> 1), in bank p. The exact sum and
the residual are::

   sum      = sum over t of w(p, t) * p(x + dx_t, y + dy_t)
   residual = saturate((sum + 64) >>> 7, -1023, +1023)

Each lane product is 10 x 8 bits (18 bits signed). The sum is at most
25 x 128 x 1023 = 3,273,600 in magnitude and fits 23 bits signed. The shift
is arithmetic, so the rounding is half up.

Base and output
~~~~~~~~~~~~~~~

The base of phase (i, j) is a bilinear 2x upscale::

   base = (9 p0 + 3 ph + 3 pv + pd + 8) >> 4

with ``p0 = p(x, y)``, ``ph = p(x-1, y)`` for i = 0 and ``p(x+1, y)`` for
i = 1, ``pv = p(x, y-1)`` for j = 0 and ``p(x, y+1)`` for j = 1, and ``pd``
the diagonal neighbour on the same two sides. The base is at most 1023. The
output pixel is ``clamp(base + residual, 0, 1023)``. The sum before the
clamp lies in -1023 to 2046 (12 bits signed).

Units and pipeline
------------------

The pipeline runs in slots of two cycles. Each slot brings one column of
five pixels into the window, which then shifts by one column. A pixel's
four phases are computed in its own slot. The first cycle computes phases 0
and 1 (output row 2y) and the second phases 2 and 3 (row 2y + 1), so the
pixel operands change once per slot and the weight operands every cycle.
Two slots are a patch period, in which the array produces the eight output
pixels of one output beat.

.. list-table::
   :header-rows: 1
   :widths: 22 58 10 10

   * - Module
     - Function
     - Flops
     - Cells
   * - ``ksr_input``
     - Stream register, skid buffer, configuration split, one pixel per slot, credit gate for ``in_ready``
     - 150
     - 1,000
   * - ``ksr_config``
     - Packet decode, control registers with shadows, weight word assembly
     - 450
     - 2,000
   * - ``ksr_linebuf``
     - Five line-buffer SRAMs, one read and one write per word, top and bottom replication
     - 400
     - 2,500
   * - ``ksr_window``
     - Five-column window, left and right replication, operand delay
     - 700
     - 3,000
   * - ``ksr_classify``
     - Gradients, sums, compares, class, fetch address
     - 500
     - 5,000
   * - ``ksr_weights``
     - Four weight banks, one fetch per patch, next and active registers
     - 1,700
     - 3,500
   * - ``ksr_conv``, ``ksr_lane``
     - 2 x TAPS lanes in carry-save form, two adder trees, final adders
     - 1,500
     - 17,000
   * - ``ksr_base``, ``ksr_recon``
     - Bilinear base, rounding and saturation, add and clamp, beat packing
     - 200
     - 1,500
   * - ``ksr_outq``
     - Output queue, credit count for the input
     - 1,000
     - 2,500
   * - ``ksr_ctrl``
     - Reset register, frame, row and column counters, slot phase, end-of-frame flush, gate enables
     - 150
     - 1,000
   * - ``ksr_cg``, ``ksr_lb_ram``, ``ksr_wb_ram``
     - Clock gate, line-buffer SRAM and weight-bank SRAM wrappers
     -
     -

The estimates add up to about 6,800 flops and 39,000 cells from synthesis,
and about 46,000 cells once scan, the clock tree and repair are added. The
cells are counted at the first synthesis with TAPS = 25. TAPS is then set
within 21 to 25 to come nearest to 48,000 placed cells. Measured counts
stand in runs/.

Class to weights
~~~~~~~~~~~~~~~~

The last window column of patch pc is column 2pc+3, and the classifier's
inputs are complete one slot earlier, when column 2pc+2 enters. From column
2pc+3 entering the window to the patch's weights in the active registers the
budget is 13 cycles, SRAM read included. The pipeline uses 10 cycles
counted from column 2pc+2.

=====  =================================================================
Cycle  Stage
=====  =================================================================
1      Gradients of the new column
2      Squares and cross products (12 x 12 bits)
3      Column sums
4      Patch sums Sxx, Syy, Sxy
5      A, \|A\| + \|B\|, Sxx + Syy and the coherence product
6      Compares and class
7      Fetch address ``{WSET, class}``
8      SRAM read of the four banks
9      Next weight registers
10     Active weight registers
=====  =================================================================

At full rate column 2pc+3 enters two cycles after column 2pc+2, so the path
takes 8 of the 13 cycles. The coherence product has a stage of its own
because a compare stage that also formed it was estimated at about 810 of
889 ps. A gradient column is computed once, and its three position sums
serve the two patches that share it. The window delays the pixel operands by
the same count so that each pixel meets its weights in the array.

Filter array
~~~~~~~~~~~~

The array has 2 x TAPS lanes, one per tap of each of the two phases of a
cycle. A lane multiplies a 10-bit unsigned pixel by an 8-bit signed weight
and leaves the product in carry-save form. Each phase's tree reduces its
2 x TAPS rows to two over two register stages. One more stage adds, rounds
and saturates, and reconstruction takes one stage. Lane operands hold when a
cycle carries no pixel, which isolates the multipliers. The group's total
latency is the ``LATENCY`` parameter of ``ksr_conv``.

Internal interfaces
~~~~~~~~~~~~~~~~~~~

The stream side (input, configuration, line buffer, control, output queue)
feeds the window side (window, classifier, weight store) with one column per
slot. Every signal comes from a flop.

==================  =====  ===================================================
Signal              Width  Meaning
==================  =====  ===================================================
``col_valid``       1      First cycle of a slot, at least 2 cycles apart
``col_pix``         50     Row r at [10r+9:10r] is p(k, clamp(c-2+r, 0, H-1))
``col_x``           12     Column k entering, 0 to W-1
``col_c``           13     Centre row c = y - 2, signed, -2 to H-1
``col_tail``        1      Tail slot, no new column
``col_first``       1      First slot of a frame, settings bus valid
``set_width``       12     WIDTH of the frame
``set_height``      12     HEIGHT of the frame
``set_strength``    26     STRENGTH of the frame
``set_coherence``   8      COHERENCE of the frame
``set_wset``        2      WSET of the frame
==================  =====  ===================================================

The slot that brings column k of input row y is centred on pixel x = k - 2
of row y when k >= 2, and on x = W - 2 + k of row y - 1 when k < 2. Rows
therefore follow each other without a bubble, and the window's edge
multiplexers replicate the columns at both ends of a row. The two flush rows
have y = H and H + 1. The two tail slots are centred on W - 2 and W - 1 of
centre row H - 1. A slot completes an output beat when its centre x is odd
and its centre row lies in 0 to H - 1.

The window side returns ``frame_fetched``, a pulse when the fetch for the
frame's last patch has been issued, and ``wgt_wr_busy``, high while a weight
write waits for a free cycle. Weight writes travel as ``wgt_wr_valid``,
``wgt_wr_addr`` (8 bits, ``{set, class, phase}``) and ``wgt_wr_data``
(200 bits, tap t at [8t+7:8t]).

The arithmetic group takes, per cycle, ``valid``, ``row`` (j), ``odd`` (x is
odd), ``window`` (250 bits, position k at [10k+9:10k]) and ``weights``
(2 x TAPS x 8 bits, phase 2j below phase 2j+1). It returns ``beat_valid``
and ``beat`` (80 bits) into the output queue, one beat per four valid
cycles.

Memories
--------

==============  ===================  ======================================  =====================================
Instances       Macro                Word                                    Addressing
==============  ===================  ======================================  =====================================
``u_lb0`` to    ``fakeram_256x128``  3 columns x 4 previous rows x 10 bits,  Word g holds columns 3g to 3g+2, in
``u_lb4``                            120 of 128 bits, the rest written 0     SRAM g div 256 at address g mod 256
``u_wb0`` to    ``fakeram7_64x256``  TAPS x 8 bits of one phase, the rest    Address ``{set[1:0], class[3:0]}``,
``u_wb3``                            written 0                               bank = phase
==============  ===================  ======================================  =====================================

The line buffer holds 5 x 256 words of 3 columns, 3,840 columns in all,
which sets the largest WIDTH. Each word is read once and written once per
three slots, and only the SRAM that holds the word is enabled. Four of every
six cycles are left free.

The weight banks are read together once per patch, 4 x 8 x TAPS bits
(800 bits at TAPS = 25), which leaves three of every four cycles free at full
rate. A weight write waits for a cycle without a fetch, so a fetch is never
delayed.

Read data are sampled only in the cycle after a read, since the macros'
outputs are undefined otherwise. Each SRAM's clock passes through its own
``ksr_cg``. The wrappers hold ``ce_in`` low while ``scan_en`` is high, so
scan shift never reads or writes an SRAM. The project has its own
behavioural models of both macros in which a write replaces the word,
because the kit's model of ``fakeram_256x128`` ORs a write into the old word
and ``fakeram7_64x256`` has none.

Flow control
------------

The pipeline behind the input unit never stalls. Every slot, whether it
carries an input pixel, a replicated pixel of a flush row or a tail slot,
passes one credit gate in the input unit. A slot that completes a beat of
centre row 0 to H - 1 is charged one beat. Slots of input rows 0 and 1 are
charged nothing, because their beats appear only with row 2. A slot is
released only while the output queue's free entries exceed the beats that
have been charged and not yet written into the queue. The queue therefore
never overflows. It is sized at about 12 entries (960 data flops),
more than the beats in flight between the credit gate and the queue at full
rate.

``in_ready`` and ``out_valid`` come from flops. ``in_valid`` enters a
two-entry skid buffer. ``out_ready`` drives only the load enable of the
output register and the read side of the queue, about 90 flops behind a
buffer tree, within the 507 ps left by the port delay. A registered
``out_ready`` would repeat or lose beats.

At the end of a row the window shifts two replicated columns while the first
columns of the next row arrive. At the end of a frame the input unit issues
two replicated input rows (centre rows H - 2 and H - 1, output rows 2H - 4
to 2H - 1, W beats) and then two tail slots. All of them pass the credit
gate with the finished frame's settings, and the second tail slot is charged
one beat. ``in_ready`` stays low from the frame's last pixel beat until
``frame_fetched``. Weight writes and control writes behind that beat
therefore cannot reach the frame.

Frame settings
--------------

WIDTH, HEIGHT, STRENGTH, COHERENCE and WSET travel with the data. Every stage
that uses a setting keeps its own copy, loaded when the frame's first slot
(``col_first``) reaches it. The last patches of a frame keep that frame's
settings while the next frame enters behind them.

==================  ===================================================
Setting             Stages that keep a copy
==================  ===================================================
WIDTH               input, line buffer, window, control
HEIGHT              input, line buffer, control
STRENGTH            classifier
COHERENCE           classifier
WSET                classifier (fetch address)
==================  ===================================================

Reset
-----

``rst_n`` is registered once at its pin in ``ksr_ctrl``, and the registered
reset is buffered to the control state only. Datapath registers have no
reset, because a valid bit qualifies each of them. The pin's ``rst_n`` also
enters the D inputs of the ``in_ready`` and ``out_valid`` flops, so both are
low from the first edge that samples reset.

A reset must last at least 2 consecutive edges. The first edge registers
``rst_n`` at the pin, and at the second the registered reset clears the
control state. Every gated group with reset values opens its clock gate
while the registered reset is low, so that no group keeps an unknown or old
value. The control registers take their defaults, beats in flight
are dropped and SRAM contents are kept. In the cycle after the first edge
that samples ``rst_n`` high, the control state is out of reset and
``in_ready`` is high. The behaviour at the ports, including the first cycle
after reset and the discard of configuration beats, is given in the
interface document, section "Reset".

Clocking and clock gating
-------------------------

``clk`` is the only clock. It enters at the east end of the north edge.
Register groups sit behind ``ksr_cg`` instances (ICGx1 to ICGx4 cells) whose
test enable is ``scan_en``. At least 90% of flops are gated, and the design
aims at 92%. At 6,800 flops the limit allows 680 ungated flops, and the aim
leaves 544.

The gating groups are:

* the operand registers of the lanes
* each adder-tree stage
* the next and the active register of each weight bank
* each window column
* each classifier stage
* the line buffer's read-word and write-word registers
* each SRAM
* the base and reconstruction stages
* the input unpack register
* the configuration registers
* each output-queue entry

Gate enables are computed one cycle ahead and registered, and one enable
flop serves every group with the same timing. The path into each ICG
therefore starts at a flop and settles within the cycle, like the multiplier
paths. The ungated flops are the handshake flops, valid bits, counters and
enable flops. The measured counts of gated and ungated flops stand in runs/.

Scan
----

After the floorplan every flop is replaced by an SDFH scan flop. Twelve
chains, balanced to within one flop, about 567 flops each at 6,800 flops,
are stitched by placement order after global placement. They start near
``scan_in`` and end near ``scan_out`` at the east end of the north edge.
One load takes about 5.7 us at the 100 MHz shift clock. SDFH has only a QN
output, so each flop inverts its scan data. The chain file records every
chain's flop order and its inversion parity.

``scan_en`` opens every clock gate, so all registers shift in the ``shift``
mode, and it gets its own buffer tree. The SRAM wrappers hold ``ce_in`` low
while ``scan_en`` is high. Capture cycles can still write the SRAMs, so the
weights must be reloaded after a scan test. In the RTL the scan ports stand
unconnected, with ``scan_out`` tied low until stitching.

Floorplan
---------

The outline is a 1.5:1 rectangle with its long edge north. Every signal pin
sits on the north edge in the order of the interface document, section "Pin
order". Data enter in the west, turn south through the SRAMs and return
north to the output pins, which sets the placement below.

Core size
~~~~~~~~~

The core area is the cell area as the netlist enters placement (scan flops
and taps included) plus the macro area, divided by a utilization of 54%.

==========================================  ==============
Item                                        Area (um^2)
==========================================  ==============
5 x ``fakeram_256x128``, 16.72 x 84.0 um    7,022
4 x ``fakeram7_64x256``, 33.25 x 46.8 um    6,224
Standard cells, first estimate              6,000
Core at 54%                                 35,643
==========================================  ==============

A 1.5:1 core of 35,643 um^2 is about 231 x 154 um. The size is fixed at RTL
freeze from the synthesized cell area and then kept.

Macros
~~~~~~

The macros stand along the south edge. Their pins are on M4 at the west
edge, and they are never rotated by 90 degrees. A macro can be mirrored east
to west to turn its pins east.

The five line-buffer SRAMs stand side by side in the west half. Each has 267
signal pins at a pitch of 0.288 um, one in six M4 tracks, along its 84 um
edge. Two SRAMs face each other, one of them mirrored, across a shared
channel of 10 um, and the fifth has a channel of its own. A pair brings 373
nets to the north end of its channel (the shared 120-bit write word, 8
address bits and write enable, and per SRAM 120 read bits, ``ce_in`` and the
gated clock). The vertical layers M3, M5 and M7 (pitches 36, 48 and 64 nm)
give 64 tracks per um. At about 60% usable, 10 um carry 385 nets. The row is
5 x 16.72 + 3 x 10 = 113.6 um wide, within the 115.5 um west half, and 84 um
high, which leaves a 70 um band for logic above it.

The four weight banks stand in the east half in two columns of two. Each
bank's ``rd_out`` and ``wd_in`` pins use every M4 track (48 nm) over
12.3 um each. The 200 read bits in use at TAPS = 25 fill 9.6 um with no free
track between them, so the next weight register stands at the ``rd_out``
pins. Its 200 SDFHx1 flops (1.35 x 0.27 um) fill the 45 rows beside the
``rd_out`` span at 4.4 flops a row, 6 um of row or about 9.2 um at 65% fill.
The 209 write, address and control nets need another 5.4 um at 38 usable
tracks per um. Each bank therefore faces its own channel of at least 15 um.
Two columns take 2 x (33.25 + 15) = 96.5 um of the east half. They are
93.6 um high, which leaves a 60 um band for logic above them.

Logic placement
~~~~~~~~~~~~~~~

The logic fills the north band above the macros. The input unit and the
line-buffer control lie in the west under the input pins. The window and the
classifier lie in the middle, near the address pins of the weight banks. The
filter array lies north-centre above the weight banks, under the
``out_data`` pins, and the output queue next to those pins. The clock,
reset and scan pins sit at the east end.

Power grid
----------

The rails are on M1 and M2. Straps run on M5 (vertical) and M6 (horizontal)
down to the rails and over the macros to their M4 supply pins. The main mesh
is on M8 (horizontal) and M9 (vertical), and its M9 straps are the block's
supply pins. Signals route on M1 to M7, and M7 carries only via landings for
power.

The SoC feeds each rail through bumps on a 50 um pitch, so the IR analysis
feeds each rail at those points on M9 and not along whole straps. A
231 x 154 um core holds about 5 x 3 feed points per rail. The static IR
drop must stay within 3% of the supply on each rail, 21 mV at the typical
corner's 0.7 V.

==========================  =====  ===========  ===========
Macro                       Count  Power (mW)   Total (mW)
==========================  =====  ===========  ===========
``fakeram_256x128``         5      1.5          7.5
``fakeram7_64x256``         4      2.5          10.0
==========================  =====  ===========  ===========

The 17.5 mW of the macros draw 25 mA at 0.7 V. The four weight banks draw
14.3 mA of it from the east half. The standard-cell power and the drop are
measured in runs/.

Timing
------

==============================  ===================================
Item                            Value
==============================  ===================================
Clock in ``func``               0.889 ns
Clock in ``shift``              10 ns
Setup uncertainty               27 ps
Hold uncertainty                8 ps
Derate, cells and nets          5%
Derate, SRAMs                   10%
Input and output delay          355 ps, minimum 0
Port-register window            30 ps from the mean clock arrival
SLVT share                      at most 28% of cells
==============================  ===================================

Setup is met at SS (0.63 V, 100 C), and hold at SS and FF. The same
uncertainty applies in ``shift``. The SRAMs get a 10% derate because their
views are typical only, and figures on SRAM paths are estimates.

The port delays are 40% of the period, because the switch abuts the block,
and are measured from the mean clock arrival. A port path keeps
889 - 355 - 27 = 507 ps for the block's own logic, before derate. The clock
tree must leave the registers of port paths within 30 ps of the mean
arrival, since a later register takes its lateness out of those 507 ps.

An SRAM read takes 218 ps, 240 ps with derate, which leaves 622 ps for the
wire to one register and its setup. No logic stands between an SRAM output
and its register. Address, data and enables must arrive 50 ps (55 ps with
derate) before the SRAM clock.

Synthesis and repair start from LVT and RVT cells and use SLVT only on
paths that need it, to keep SLVT within 28% of cells. Every timing exception
is listed with its reason in the constraints.

Verification
------------

A SystemVerilog reference model implements the function above. The
self-checking testbench is written from this specification and the
interface document, apart from the RTL, and compares every output beat with
the model.

======================  ==============================================================
Run                     Content
======================  ==============================================================
``test=workload``       Sustained 128 x 96 stream, ``out_ready`` high. Prints
                        ``FIGURE cycles_per_pixel N`` over input rows 2 to H-3, which
                        must be at most 2.0. Gives the full-load activity.
``test=idle``           Configured, no input for 20,000 cycles
``test=hd1080``         64 x 64 picture at one pixel per nine cycles
``test=backpressure``   Random and held-low ``out_ready``, also across a frame end and
                        across rows 0 to 2. Protocol and beat-count assertions.
``test=config``         Back-to-back, truncated and unknown packets, writes during a
                        frame and right behind its last pixel beat, ENABLE cleared and
                        set again, back-to-back frames with different settings
``test=reset``          Reset in mid-traffic and inside a packet, a beat offered in
                        every cycle of reset, an access in the first cycle after it
``test=wide``           3,840-pixel rows
``test=classes``        Every class and weight set, saturation of the residual and the
                        output, class-to-weights latency assertion
``test=scan``           ``scan_en`` held high with no SRAM enabled, weights reloaded,
                        a frame compared
======================  ==============================================================

The project's own scripts cover what the sign-off command does not measure.

==============================  ==================================================
Script                          Checks
==============================  ==================================================
Gated-flop count                Share of gated flops on the synthesized and final
                                netlists, at least 90%
Four-state simulation           No control output or control register unknown
                                after reset
Scan shift simulation           A pattern through every chain on the netlist, no
                                SRAM enabled during shift
Placed timing report            Classifier stages and SRAM paths after placement
Power                           Standard-cell power of the three workloads on the
                                routed design
SLVT share                      At most 28% of cells
Floorplan check                 Utilization, keep-outs, pin sides, macro
                                orientation, chains, routing layers
==============================  ==================================================

Standard-cell power is the total less the macro power. One script measures
it on the routed design for all three workloads.

================  ======================================  ==================
Workload          Content                                 Limit
================  ======================================  ==================
Full load         ``test=workload``, 128 x 96 sustained   reference
Idle              ``test=idle``                           15% of full load
1080p60           ``test=hd1080``                         40% of full load
================  ======================================  ==================

1080p60 carries 124.4 Mpixel/s, one pixel per nine cycles at 1.125 GHz, so
its datapath activity is 2/9 (22%) of full load. The remaining 18 points of
the 40% limit cover the clock tree and the ungated flops. In the idle
workload only the clock tree up to the gates and the ungated flops toggle.
The results of every run stand in runs/.
