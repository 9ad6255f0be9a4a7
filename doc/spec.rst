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
line-buffer SRAMs, four 64x256 weight-bank SRAMs and 34,642 standard cells
as routed in release 1.0, against about 48,000 in the plan. Release 1.1 adds
a bilinear-only mode as an ECO of 45 cells on that layout (section "Release
1.1"). Its ports, packets, registers and the outcome of colliding requests
are specified in the KOALA-SR interface document.

Size and RTL freeze
-------------------

The RTL is frozen at commit 4a846c2. Every later change of the RTL names its
reason (a report, a review finding or a failing test) in its commit. The
only later changes are to assertions (review findings F1 and F2 of the
design review, mutant survivors and scan tests, the last including the
immediate assertion ``scan_test`` that turns the concurrent assertions off
and on), and synthesis of the RTL with them gives the same netlist. The
RTL of release 1.1 is this RTL with the patch of section "Release 1.1",
which is applied to a copy, so the frozen files stay as they are.

TAPS sets the size of the filter array and may lie between 21 and 25. At
the first synthesis with TAPS = 25 the block had 28,065 cells, and the
first placement 30,377 standard cells without taps (run record "Placement
of the complete RTL"). The routed block of run R5 has 34,059 standard
cells (run record "Sign-off of the routed layout"), and that of run R7,
with the hold buffers at the SRAM inputs, 34,642. This is below the
planned 48,000 even at the largest value, so TAPS is 25. No logic was added
to reach the planned count.

Throughput
----------

The block processes one input pixel every two cycles, 562.5 Mpixel/s at
1.125 GHz. The active rate of 4K60 is 3840 x 2160 x 60 = 497.7 Mpixel/s,
which leaves a margin of 13%. A 3840 x 2160 frame takes 2 x 3840 x 2160
cycles for its pixels and 4W + 38 = 15,398 cycles for its end, or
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
   :widths: 25 75

   * - Module
     - Function
   * - ``ksr_input``
     - Two-entry skid buffer, configuration split, unpack register with the
       frame's row and beat counts, end-of-frame hold of ``in_ready``,
       credit gate for slots
   * - ``ksr_config``
     - Packet decoder, shadow and active control registers, weight word
       assembly
   * - ``ksr_ctrl``
     - Reset register, frame phase, column and centre-row counters,
       line-buffer word position, slot kind and charge
   * - ``ksr_linebuf``
     - Three-stage slot pipeline, five line-buffer SRAMs, one read and one
       write-back per word, top and bottom replication
   * - ``ksr_window``
     - Newest column, four-entry column ring, first two columns of a row,
       five window columns with edge replication, array controls
   * - ``ksr_classify``
     - Gradients, products, column and patch sums, compares, class, fetch
       address, copy of the frame's classifier settings
   * - ``ksr_weights``
     - Pending weight write, four weight banks, next and active weight
       registers
   * - ``ksr_conv``, ``ksr_lane``
     - Operand registers, 2 x TAPS Booth lanes, two carry-save tree stages,
       add, round and saturate
   * - ``ksr_base``
     - Bilinear base and its delay to the residuals
   * - ``ksr_recon``
     - Add and clamp, beat packing
   * - ``ksr_outq``
     - Output queue of eight entries and the output register
   * - ``ksr_cg``, ``ksr_lb_ram``, ``ksr_wb_ram``
     - Clock gate, line-buffer SRAM and weight-bank SRAM wrappers

The plan estimated about 6,800 flops and 39,000 cells from synthesis, and
about 46,000 cells once scan, the clock tree and repair are added. The first
synthesis of the complete RTL at TAPS = 25 gave 6,705 flops in 28,065
cells, and placement 30,377 standard cells and 4,356 taps (run record
"Placement of the complete RTL"). TAPS stays at 25, the value of its range
that comes nearest to 48,000 placed cells.

Slot pipeline
~~~~~~~~~~~~~

A slot is released by the credit gate in the input unit, and the stages
behind the gate never stall. The table follows a slot released in cycle S.
A register named in a row is loaded at the end of that cycle.

=====  ================================================================
Cycle  Stage
=====  ================================================================
S      ``slot_go``, SRAM address and select when the slot starts a
       line-buffer word
S+1    SRAM read of that word
S+2    Read word
S+3    Column with top and bottom replication, as ``col_pix``
S+4    ``col_valid``, the column enters the window and the classifier
S+13   The slot's centre pixel in the array, output row 2y
S+14   The same pixel, output row 2y + 1
S+19   ``beat_valid`` of the beat that the slot completes
=====  ================================================================

The slot-to-beat latency of 19 cycles sizes the output queue (section
"Flow control").

Window
~~~~~~

The window holds five columns of five pixels. A column that enters in cycle
T (``col_valid``) is registered as the newest column at the end of T, waits
in a four-entry column ring, and shifts into the window at the end of T+8.
The array computes the column's centre pixel for row 0 in T+9 and for row 1
in T+10. Four ring entries cover the four slots in flight at full rate.

The first two columns of a row arrive while the window still finishes the
previous row, so they wait in two registers of their own. For centres W-2
and W-1 the window keeps its newest column, which repeats column W-1 at the
right. For centre 0 it loads column 0 three times, column 1 and column 2 at
once, which repeats column 0 at the left, and centre 1 follows by a plain
shift.

Class to weights
~~~~~~~~~~~~~~~~

The last window column of patch pc is column 2pc+3, and the classifier's
inputs are complete one slot earlier, when column 2pc+2 enters in cycle T.
From column 2pc+3 entering the window to the patch's weights in the active
registers the budget is 13 cycles, SRAM read included. A register named in
a row is loaded at the end of that cycle.

=====  =================================================================
Cycle  Stage
=====  =================================================================
T      Gradients gx and gy of the new gradient column
T+1    Squares and cross products (12 x 12 bits)
T+2    Column sums, the two previous column sums, patch sums Sxx, Syy
       and Sxy
T+3    A, Sxy, Sxx + Syy and the strength compare
T+4    Angle, \|A\| + \|B\| and the coherence product
T+5    Coherence compare and class, fetch address ``{WSET, class}`` in
       the SRAM address register
T+6    SRAM read of the four banks
T+7    Next weight registers
T+8    Active weight registers
=====  =================================================================

At full rate column 2pc+3 enters in T+2, so the path takes 7 of the 13
cycles, and the array uses the weights from T+9. The assertion
``weight_latency`` in ``ksr_window`` checks that the active registers load
eight cycles after the patch's ``col_valid``. The coherence product has a
stage of its own because a compare stage that also formed it was estimated
at about 810 of 889 ps.

The classifier forms one gradient column per slot, the three 2x2 block
positions between the previous column and the new one, and keeps the
column sums of the last two for the next patch. A patch covers two input
rows, and its class is formed and fetched in the pass of each of them with
the same result, so the banks are read once per patch period.

At a row's first slot (k = 0) both edge gradient columns pair a column with
itself. The previous row's column W-1 completes that row's last patch, and
the new row's column 0 starts its first patch. Both have gx = 0, so the x
lane carries the new column 0 and the y lane the old column W-1, and the
sums stage routes them to the new row's stored sums and to the old row's
patch. The classes at both edges of a row are exact by construction. The
first tail slot completes the frame's last patch in the same way.

Filter array
~~~~~~~~~~~~

The array has 2 x TAPS lanes, one per tap of each of the two phases of a
cycle. A lane multiplies a 10-bit unsigned pixel by an 8-bit signed weight,
given as four radix-4 Booth digits, and leaves the product as a sum row and
a carry row. Lane operands hold when a cycle carries no pixel, which
isolates the multipliers (section "Operand isolation").

``ksr_conv``, ``ksr_base`` and ``ksr_recon`` form one group whose
``LATENCY`` is 5 cycles, from the last valid cycle V of a beat's last pixel
(x0 + 1, row 1) to ``beat_valid``. A register named in a row is loaded at
the end of that cycle.

=====  =================================================================
Cycle  Stage
=====  =================================================================
V      Operand registers. Pixel operands once per pixel, in its first
       cycle. Weight operands in every valid cycle, as Booth digits,
       with the counts of negative weights
V+1    First tree register, the lanes and three carry-save levels
V+2    Second tree register, two rows
V+3    Residual: add, (sum + 64) >>> 7, saturate to -1023 and +1023
V+4    Beat: base + residual, clamp to 0 to 1023, one quarter of the beat
       (two pixels of one row of one input pixel)
V+5    ``beat_valid``
=====  =================================================================

Each phase's tree starts with 2 x TAPS + 3 rows, 53 at TAPS = 25. A lane
leaves out 64 for a negative weight, and three rows give it back, each
counting the negative weights of one group of taps. The counts are formed
ahead of the operand register, in three groups because one count of all
taps takes most of a cycle. Three carry-save levels leave 16 rows at the first tree register.
There a constant row joins, which takes back the offset of 174,080 per lane
that keeps the Booth rows positive and adds the rounding half of 64. Six
more levels leave the two rows of the second tree register.

The base is formed from the window in each valid cycle and is delayed by
four registers to meet the residual in V+4.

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
``col_first``       1      First slot of a frame
==================  =====  ===================================================

The classifier's settings inputs (``set_strength``, ``set_coherence`` and
``set_wset``) are the active STRENGTH, COHERENCE and WSET registers, which
it copies when ``col_first`` passes.

The slot that brings column k of input row y is centred on pixel x = k - 2
of centre row y - 2 when k >= 2, and on x = W - 2 + k of centre row y - 3
when k < 2. Rows therefore follow each other without a bubble, and the
window's edge multiplexers replicate the columns at both ends of a row. The
two flush rows have y = H and H + 1, for centre rows H - 2 and H - 1. The
two tail slots are centred on W - 2 and W - 1 of centre row H - 1. A slot
completes an output beat when its centre x is odd and its centre row lies in
0 to H - 1.

The window side returns ``frame_fetched``, a pulse six cycles after the
second tail slot's ``col_valid``, when the fetch for the frame's last patch
has been issued. It also returns ``wgt_wr_busy``, high from the cycle after
``wgt_wr_valid`` until the word has been written. Weight writes travel as
``wgt_wr_valid``, ``wgt_wr_addr`` (8 bits, ``{set, class, phase}``) and
``wgt_wr_data`` (200 bits, tap t at [8t+7:8t]).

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
which sets the largest WIDTH. A slot that starts a word reads it, and one
cycle later the previous word is written back with the new row in it. Only
the SRAM that holds the word is enabled. Four of every six cycles are left
free at full rate.

The weight banks are read together once per patch period, 4 x 8 x TAPS bits
(800 bits at TAPS = 25), which leaves three of every four cycles free at full
rate. A complete weight word waits in a pending register for the first
cycle without a fetch, so a fetch is never delayed. Fetches are at least
four cycles apart, so a write waits at most one cycle.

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
released only while the free places in the output queue and its output
register exceed the beats that have been charged and not yet written into
the queue. The queue therefore never overflows.

The queue has 8 entries and the output register, 640 + 80 data flops. A
charged slot holds its credit from its release until its beat leaves the
output register, which takes the slot-to-beat latency of 19 cycles and about
7 more. At full rate a charged slot comes every 4 cycles, so the full rate
needs (19 + 7) / 4 = 6.5 credits. Six entries and the output register are
therefore the fewest that keep one pixel per two cycles. Eight entries and
the output register keep it up to a latency of 9 x 4 - 7 = 29 cycles, which
leaves room for later pipeline stages.

``in_ready`` and ``out_valid`` come from flops. ``in_valid`` enters a
two-entry skid buffer, and ``in_ready`` is high only while the buffer will
hold one beat at most. ``out_ready`` drives only the load enable of the
output register and the read side of the queue, about 90 flops behind a
buffer tree, within the 507 ps left by the port delay. A registered
``out_ready`` would repeat or lose beats.

A configuration beat waits at the head of the skid buffer while a weight
write is pending (``wgt_wr_valid`` or ``wgt_wr_busy`` high), so the pending
word is never overwritten before its write. Beats behind it wait too, and
``in_ready`` falls once the buffer is full. A pixel beat at the head is not
held by a pending write.

At the end of a row the window shifts two replicated columns while the first
columns of the next row arrive. At the end of a frame the input unit issues
two replicated input rows (centre rows H - 2 and H - 1, output rows 2H - 4
to 2H - 1, W beats) and then two tail slots. All of them pass the credit
gate, and the second tail slot is charged one beat. ``in_ready`` falls at
the edge that accepts the frame's last pixel beat. It rises again two cycles
after ``frame_fetched``, once the control unit has ended the frame and the
active registers have taken the shadows. Weight writes and control writes
behind the last pixel beat therefore cannot reach the frame.

Frame settings
--------------

A frame's settings cannot change under it. An active register changes only
while no frame is in progress and in the cycle that ends a frame, which
comes after the frame's last class fetch. The input and control units read
WIDTH and HEIGHT from the active registers, and the line buffer and the
window keep no settings. The classifier keeps its own copies of STRENGTH,
COHERENCE and WSET, loaded when the frame's first slot (``col_first``)
passes.

==================  ==========================================  =============
Setting             Used by                                     Copy
==================  ==========================================  =============
WIDTH               Input unit (beats per row), control unit    none
                    (end of row)
HEIGHT              Input unit (rows per frame), control unit   none
                    (last row and flush rows)
STRENGTH            Classifier                                  classifier
COHERENCE           Classifier                                  classifier
WSET                Classifier (fetch address)                  classifier
BILINEAR            Residual register (release 1.1)             classifier,
                                                                then with
                                                                each fetch
==================  ==========================================  =============

Reset
-----

``rst_n`` is registered once at its pin in ``ksr_ctrl``, and the registered
reset is buffered to the control state only. Datapath registers have no
reset, because a valid bit qualifies each of them. The pin's ``rst_n`` also
enters the D inputs of the ``in_ready`` and ``out_valid`` flops, so both are
low from the first edge that samples reset.

A reset must last at least 2 consecutive edges. The first edge registers
``rst_n`` at the pin, and at the second the registered reset clears the
ungated control flops and sets the enable flops of every gated group with
reset values. Those groups take their values at the next edge, which for
the shortest reset is the first edge that samples ``rst_n`` high. No group
keeps an unknown or old value. The control registers take their defaults,
beats in flight are dropped and SRAM contents are kept. In the cycle after
the first edge that samples ``rst_n`` high, the control state is out of
reset and ``in_ready`` is high. The behaviour at the ports, including the
first cycle after reset and the discard of configuration beats, is given in
the interface document, section "Reset".

Clocking and clock gating
-------------------------

``clk`` is the only clock. It enters at the east end of the north edge.
Register groups sit behind ``ksr_cg`` instances, each an ICGx2 cell whose
test enable is ``scan_en``. At least 90% of flops are gated, and the design
aims at 92%. Synthesis of the complete RTL gated 6,566 of 6,705 flops
(97.9%) and left 139 ungated (run record "Placement of the complete RTL").

The gating groups are:

* each skid-buffer entry, and the unpack register with the frame's row and
  beat counts
* the slot counters of the control unit
* the shadow registers, the active registers and each of the five parts of
  a weight word
* each of the line buffer's three slot stages, its SRAM address, the read
  word, each column of the write word and the column register
* each SRAM
* the newest column, each column-ring entry, the two registers for a row's
  first columns and each window column
* each classifier stage and the classifier's settings copy
* the pending weight write, each bank's next register and the shown and
  waiting halves of the active registers
* the pixel operands, the weight operands, each tree stage and the residual
* each stage of the base delay and each quarter of the beat
* each output-queue entry and the output register

Gate enables are computed one cycle ahead and registered, and one enable
flop serves every group with the same timing. Where a stage valid already
has that timing, it serves as the enable. The path into each ICG therefore
starts at a flop and settles within the cycle, like the multiplier paths.
The ungated flops are the reset register, the pointers and counts of the
skid buffer and the queue, the valid bits, the frame phase, the credit
count, the enable flops and a few address registers.

Clock-gate enables
~~~~~~~~~~~~~~~~~~

Every gate opens in the cycles in which its registers must load, and in no
other cycle. The table gives those cycles for every gate, in terms of
events that can be checked at the units' boundaries. A register named is
loaded at the end of the cycle given. S is a cycle in which a slot is
released (``slot_go``), T a cycle in which a column enters the window side
(``col_valid``), F a cycle in which the classifier requests a fetch
(``fetch``) and V a valid array cycle (``valid`` of ``ksr_conv``). A reset
cycle is one in which the registered reset is low. Gates in a generate loop
share one row, with the index in the instance path.

Some groups open in more cycles than they load in, because their enable
flop is shared or computed before the load condition is known. The skid
buffer entries take ``in_data`` whenever ``in_ready`` is high, the weight
word parts and the queue entries open while their beat is due, and the
classifier's settings copy opens with every column but loads only at
``col_first``. Those cycles are part of the rule, and the gate must stay
closed outside them.

.. list-table::
   :header-rows: 1
   :widths: 28 30 42

   * - Gate
     - Registers
     - Opens in
   * - ``u_input.g_skid[i].u_cg``
     - Skid-buffer entry i (``in_cfg`` and ``in_data``)
     - Every cycle in which ``in_ready`` is high and the write pointer
       selects entry i
   * - ``u_input.u_unpack_cg``
     - Unpack register, the frame's row and beat counts
     - Every cycle in which a pixel beat moves from the skid buffer into the
       unpack register. Only while the skid buffer holds a beat and the
       unpack register is empty or hands its last pixel to a slot released
       in that cycle.
   * - ``u_ctrl.u_count_cg``
     - Column, centre row, word, word column, flush and tail flags
     - S, and the cycle after each reset cycle
   * - ``u_config.g_word[k].u_cg``
     - Part k of the weight word (40 bits)
     - From the cycle after the header (k = 0) or data beat k - 1 of a
       weight packet is taken until data beat k is taken or a pixel beat
       ends the packet
   * - ``u_config.u_shadow_cg``
     - Shadow control registers
     - While a control data beat is due, from the cycle after its header is
       taken until the beat is taken or a pixel beat ends the packet, and
       the cycle after each reset cycle
   * - ``u_config.u_active_cg``
     - Active control registers
     - While a control data beat is due, the cycle after ``frame_fetched``
       (the cycle that ends a frame), and the cycle after each reset cycle
   * - ``u_linebuf.u_stage1_cg``, ``u_stage2_cg``, ``u_stage3_cg``
     - Slot stages 1, 2 and 3
     - S, S+1 and S+2
   * - ``u_linebuf.u_access_cg``
     - SRAM address, write flag, write-back address and select
     - S and S+1, and the cycle after each reset cycle
   * - ``u_linebuf.u_lb0.u_cg`` to ``u_lb4.u_cg``
     - Line-buffer SRAM
     - S+1 of a slot that starts a word held in that SRAM (read), and S+2 of
       a slot that starts a word, for the SRAM of the previous word
       (write-back). At most one is open in any cycle.
   * - ``u_linebuf.u_read_cg``
     - Read word (120 bits)
     - S+2 of a slot that starts a word, the cycle after its SRAM read
   * - ``u_linebuf.g_write[j].u_cg``
     - Column j of the write word (40 bits)
     - S+3 of a slot that is not a tail slot and whose column is column j of
       its word
   * - ``u_linebuf.u_col_cg``
     - ``col_pix``, ``col_x``, ``col_c``, ``col_tail``, ``col_first``
     - S+3
   * - ``u_window.u_cg_stage``
     - Newest column
     - T
   * - ``u_window.g_ring[e].u_cg``
     - Column-ring entry e
     - T+1 of a column written to entry e (every fourth column)
   * - ``u_window.u_cg_first``, ``u_cg_second``
     - First and second column of a row
     - T+8 of column 0 and of column 1, tail slots excluded
   * - ``u_window.g_column[dx].u_cg``
     - Window column dx
     - T+8 of every column, tail slots included
   * - ``u_classify.u_cg_lane``
     - Gradient lanes and slot tags
     - T
   * - ``u_classify.u_cg_setting``
     - Copy of STRENGTH, COHERENCE and WSET
     - T. Only the column with ``col_first`` loads new values.
   * - ``u_classify.u_cg_product``, ``u_cg_store``
     - Squares and cross products, stored column sums
     - T+1 and T+2
   * - ``u_classify.u_cg_sum``, ``u_cg_term``, ``u_cg_coherence``
     - Patch sums, terms, angle and coherence product
     - T+2, T+3 and T+4 of a column that completes a patch. That is a
       column whose centre x is even, or the first tail slot, with its
       centre row in 0 to H-1.
   * - ``u_weights.u_cg_pending``
     - Pending weight word and its address
     - The cycle in which a complete weight word arrives (``wgt_wr_valid``)
   * - ``u_weights.u_wb0.u_cg`` to ``u_wb3.u_cg``
     - Weight-bank SRAM
     - F+1 (all four banks), and the cycle that writes a pending word into
       that bank. A write follows a cycle with the word pending, no fetch
       and no write.
   * - ``u_weights.g_next[b].u_cg``
     - Next weight register of bank b
     - F+2
   * - ``u_weights.g_active[p].u_cg_shown``, ``u_cg_waiting``
     - Shown and waiting halves of the active weights, phases p and p+2
     - Every valid array cycle, and the cycle in which a patch's weights
       load (``wgt_load``)
   * - ``u_conv.u_pixel_cg``
     - Pixel operands
     - V with ``row`` low, the first cycle of each pixel
   * - ``u_conv.u_weight_cg``
     - Weight operands as Booth digits, negative-weight counts, row and
       parity of the cycle
     - V
   * - ``u_conv.u_first_cg``
     - First tree register, row and parity
     - V+1
   * - ``u_conv.u_second_cg``
     - Second tree register, ``ahead_row`` and ``ahead_odd``
     - V+2
   * - ``u_conv.u_final_cg``
     - Residuals
     - V+3
   * - ``u_base.g_stage[s].u_cg``
     - Base delay stage s
     - V+s
   * - ``u_recon.g_quarter[q].u_cg``
     - Quarter q of the beat
     - V+4 of a valid cycle with q = 2 ``row`` + ``odd``
   * - ``u_outq.g_entry[i].u_cg``
     - Queue entry i (80 bits)
     - Every cycle in which a charged beat is owed to the queue (charged at
       its slot's release and not yet written) and the write pointer selects
       entry i. The beat is written in one of them.
   * - ``u_outq.u_out_cg``
     - ``out_data``
     - Every cycle in which the queue holds a beat, and the cycle after a
       beat moves from the queue to ``out_data``

The rules of ``ksr_conv`` are checked as part of its operand isolation
(section "Operand isolation"). Every other rule is checked by an assertion
named after its gate (``read_cg`` for ``u_read_cg``, ``skid_cg`` for
``g_skid[i].u_cg``) in the gate's module, or in ``koala_sr`` where its
events come from other units (``base_cg``, ``shown_cg``, ``waiting_cg``).
The assertions compare the gate's ``en`` pin with the rule, so they run in
every testbench run. The window's first and second column gates must also
stay closed from the second cycle of a reset on (``first_cg_reset``,
``second_cg_reset``). The rules that look back over several cycles are not
checked in the cycles that follow a reset by less than that depth.
``scan_en`` opens every gate while the counters, queue pointers and port
handshakes go on as in ``func``, so a shift can leave a state that no run
from reset reaches, and the capture cycles of a scan test run on from it.
No rule is therefore checked from the first shift edge of a scan test until
the reset that ends it. The pass action of one immediate assertion in
``koala_sr``, ``scan_test``, which holds by construction, switches the
design's concurrent assertions off at every edge with ``scan_en`` high and
on again at an edge in ``func`` that samples the registered reset low
(``$assertcontrol``, assertion type 1). From there the rules see the reset
as they see the one at power-up. Synthesis ignores assertions, so the
block drives nothing. It is in every release, because the patches of
releases 1.1 to 1.6 leave it as it is.

Operand isolation
~~~~~~~~~~~~~~~~~

The multiplier lanes are isolated by holding their operands. Every input of
a lane comes from an operand register of ``ksr_conv``, and these registers
are clocked only in cycles that carry a pixel:

* ``pixel_operand``, TAPS x 10 bits, one pixel per tap, shared by the lanes
  of both phases, behind ``u_pixel_cg``
* ``digit_operand``, 2 x TAPS x 12 bits, the four Booth digits of each
  lane's weight, behind ``u_weight_cg``
* the sign counts, three per phase, which form the tree's first rows beside
  the lanes, behind ``u_weight_cg``

In a cycle without a pixel the gates stay closed, so the operands keep the
last pixel's values. The Booth rows, the partial products, the two
carry-save levels inside each lane and the three levels up to the first
tree register are combinational logic fed only by these registers and by
constants, so none of their nets changes. No operand is forced to zero
while idle, because that would switch every lane twice per pixel.

The three pipeline stages behind the operands follow the valid pipeline.
``u_first_cg`` opens one cycle after each valid cycle, when the lanes hold
that cycle's operands, and the first tree register takes the 16 rows.
``u_second_cg`` and ``u_final_cg`` open one and two cycles later for the
second tree register and the residual register. In a cycle without a pixel
each stage keeps its last value, so the six carry-save levels between the
tree registers and the final adder are also still.

The gates of ``ksr_conv`` open by these rules, where V is a cycle with
``valid`` high. ``scan_en`` opens every gate, so operands and trees also
change during scan shift.

===============  =====================================  ====================  ==========================
Gate             Registers                              Enable                Open in
===============  =====================================  ====================  ==========================
``u_pixel_cg``   Pixel operands                         ``valid & ~row``      V with ``row`` low, the
                                                                              first cycle of a pixel
``u_weight_cg``  Booth digits, sign counts, ``row``     ``valid``             Every V
                 and ``odd`` of the first stage
``u_first_cg``   First tree register, ``row`` and       ``stage_valid[0]``    V+1
                 ``odd`` of the second stage
``u_second_cg``  Second tree register, ``ahead_row``    ``stage_valid[1]``    V+2
                 and ``ahead_odd``
``u_final_cg``   Residual register                      ``stage_valid[2]``    V+3
===============  =====================================  ====================  ==========================

Assertions in ``ksr_conv`` check the scheme in every testbench run. Each
operand register and the sign counts must keep their value after a cycle
without a load (``pixel_hold``, ``digit_hold``, ``count_hold``), and each
gate's enable may be high only in the cycles of its rule (``pixel_gate``
to ``final_gate``). The checks sample at the falling edge of ``clk``. The
routed netlist is checked by ``make own-isolation``, which counts the
changes on the operand and tree nets in the ``idle`` and ``hd1080`` runs
and fails on any change in a cycle without a pixel. A cycle has a pixel
when an operand load happened at the edge that starts it or at the edge
before, since the second tree stage changes one cycle after the first. Its
result stands in the run record "Standard-cell power", section "Operand
isolation".

Scan
----

After the floorplan every flop is replaced by an SDFH scan flop. Twelve
chains are stitched by location after global placement, 558 or 559 flops
each at 6,705 flops (run record "Placement of the complete RTL"). One load
takes about 5.6 us at the 100 MHz shift clock. Each chain takes one sector
of the die by bearing from the scan pins and runs out along one half of it
and back along the other, so that both ends lie near ``scan_in`` and
``scan_out`` at the east end of the north edge. SDFH has only a QN output,
so each flop inverts its scan data. The chain file records every chain's
flop order and its inversion parity.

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

Outline
~~~~~~~

The core area is the cell area as the netlist enters placement (scan flops
and taps included) plus the macro area, divided by a starting utilization
of 54%. The die is exactly 1.5:1 on whole rows (0.27 um) and sites
(0.054 um), with margins of 3 rows and 21 sites on each side. Its width in
sites is then 7.5 times its height in rows, so the row count is even. Of
those outlines, the one whose core area comes nearest to the target is
taken. The outline is fixed at RTL freeze by this rule.

The figures below fix the outline. They were measured on the netlist
synthesized from the RTL of commit df12349 and again on the frozen RTL of
commit 4a846c2, which gave the same cell count and outline (run record
"Outline").

==========================================  ==================
Item                                        Value
==========================================  ==================
5 x ``fakeram_256x128``, 16.72 x 84.0 um    7,022.4 um^2
4 x ``fakeram7_64x256``, 33.25 x 46.8 um    6,224.4 um^2
Standard cells and taps                     5,015.0 um^2
Core at 54%                                 33,818.2 um^2
Core, 556 rows of 4,173 sites               225.342 x 150.120 um
Die                                         227.610 x 151.740 um
Starting utilization                        53.98%
==========================================  ==================

Macros
~~~~~~

The macros stand along the south edge, with their origins on the M4 pitch
so that their M4 pins land on tracks. Their pins are on M4 at the west edge,
and they are never rotated by 90 degrees. A macro can be mirrored east to
west to turn its pins east. Every macro keeps a halo of 2 um free of cells.

The five line-buffer SRAMs stand in a row from the west edge of the core.
``u_lb0`` is mirrored and faces ``u_lb1`` across a shared channel of 10 um.
``u_lb2`` is mirrored and stands back to back with ``u_lb1``, facing
``u_lb3`` across the second channel. ``u_lb4`` is mirrored, stands back to
back with ``u_lb3`` and has the third channel to itself. A soft placement
blockage over each channel keeps global placement out of it. The row is
5 x 16.72 + 3 x 10 = 113.6 um wide and 84 um high, which leaves a band of
about 66 um for logic above it in the current outline.

Each line-buffer SRAM has 267 signal pins at a pitch of 0.288 um, one in six
M4 tracks, along its 84 um edge. A pair brings 373 nets to the north end of
its channel (the shared 120-bit write word, 8 address bits and write
enable, and per SRAM 120 read bits, ``ce_in`` and the gated clock). The
vertical layers M3, M5 and M7 (pitches 36, 48 and 64 nm) give 64 tracks per
um. At about 60% usable, 10 um carry 385 nets.

The four weight banks stand in two columns of two, unmirrored, so that
their pins face west. The east column (``u_wb2`` below ``u_wb3``) stands at
the east edge of the core and faces a channel of 15 um that separates it
from the west column (``u_wb0`` below ``u_wb1``). The west column faces the
gap to the line buffers, 30.2 um wide in the current outline. In each
column the upper bank stands 0.48 um above the lower one, so that wires
into the upper bank's lowest pins keep their M4 spacing from the bank
below. A column is 94.08 um high, which leaves a band of about 56 um for
logic above it in the current outline.

Each bank's ``rd_out`` and ``wd_in`` pins use every M4 track (48 nm) over
12.3 um each. The 200 read bits in use at TAPS = 25 fill 9.6 um with no free
track between them, so the next weight register stands at the ``rd_out``
pins. Its 200 SDFHx1 flops (1.35 x 0.27 um) fill the 45 rows beside the
``rd_out`` span at 4.4 flops a row, 6 um of row or about 9.2 um at 65% fill.
The 209 write, address and control nets need another 5.4 um at 38 usable
tracks per um. Each bank therefore faces a channel of at least 15 um, which
carries no blockage because the next weight registers belong in it.

Pins
~~~~

The 152 signal pins are on M7 at a pitch of 1.28 um, with 5.12 um between
the five groups of the pin order. They span
151 x 1.28 + 4 x 5.12 = 213.76 um, centred on the north edge and aligned to
the M7 tracks, which leaves about 6.9 um at each end of the current die.

Logic placement
~~~~~~~~~~~~~~~

Global placement is timing and routability driven and sets no regions. In
the placement of the complete RTL the logic fills the band above the macros
and the gap between the line buffers and the weight banks (run record
"Placement of the complete RTL").

Power grid
----------

The rails are on M1 and M2. Straps run on M5 (vertical, 0.12 um) and M6
(horizontal, 0.288 um), both at a 5.4 um pitch, down to the rails and over
the macros to their M4 supply pins. The M5 straps start 2 um in, which keeps
each of them at least 0.3 um off the SRAMs' pin edges, where the vias from
M4 to M5 would fail. The main mesh is on M8 (horizontal, one pair of
straps every 10.8 um, midway between the M6 pairs) and M9 (vertical, one
pair every 10 um, the two rails 5 um apart), with straps 1.6 um wide, and
its M8 and M9 straps are the block's supply pins. Every M6 strap reaches M9
through via stacks of two cuts across, whose M7 landings (0.63 um) are the
only supply metal on M7. Signals route on M1 to M7.

The SoC feeds each rail through bumps on a 50 um pitch, so the IR analysis
feeds each rail at those points on M9 and not along whole straps. A rail's
bumps stand 25 um off the other rail's in both directions, which gives 5 x 3
feed points on VDD and 4 x 3 on VSS in this core (run record "Power grid
and static drop"). The static IR drop must stay within 3% of
the supply on each rail, 21 mV at the typical corner's 0.7 V.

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
derate) before the SRAM clock. The derate raises their setup checks and
leaves their hold checks at the view's 50 ps, because a derate below one
would shorten them. The layout flow repairs hold at these inputs to 20 ps
beyond the clock's uncertainty, and it checks their setup at the view's 50
ps, with which the released layouts were built.

Synthesis and repair start from LVT and RVT cells and use SLVT only on
paths that need it, to keep SLVT within 28% of cells. Every timing exception
is listed with its reason in the constraints.

Verification
------------

A SystemVerilog reference model implements the function above. The
self-checking testbench is written from this specification and the
interface document, apart from the RTL. In every run it compares each
output beat with the model, checks that ``out_valid`` and ``out_data`` hold
until a beat is taken, that ``in_ready`` and ``out_valid`` are low during
reset and ``in_ready`` high in the first cycle after it, and that
``in_ready`` stays low for at least 4W + 4 cycles after a frame's last pixel
beat. A watchdog ends a run that stops.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Content
   * - ``test=workload``
     - Sustained 128 x 96 stream, ``out_ready`` high. Prints
       ``FIGURE cycles_per_pixel N`` over input rows 2 to H-3, which must be
       at most 2.0. Gives the full-load activity. In release 1.1,
       ``+bilinear`` sets BILINEAR before ENABLE, and only the power script
       passes it.
   * - ``test=idle``
     - A 32 x 8 frame, then 20,000 cycles without input between
       ``FIGURE idle_start_ns`` and ``FIGURE idle_end_ns``, then a 16 x 4
       frame
   * - ``test=hd1080``
     - 64 x 64 picture at one pixel per nine cycles
   * - ``test=backpressure``
     - 64-pixel rows. ``out_ready`` low across rows 0 to 2, which must be
       taken, and across a frame end with packets behind its last pixel
       beat. Random ``out_ready`` with input gaps on back-to-back frames,
       then long bursts.
   * - ``test=frames``
     - Five back-to-back frames, each with new thresholds and weight set.
       Settings written during a frame, the set in use rewritten right
       behind a frame's last pixel beat, a new size written during a frame.
       In release 1.1, ten frames with BILINEAR set in frames 0, 5 and 8,
       changed during frames in both directions, and the weights must
       change the last beat before and the first beat after each change of
       mode.
   * - ``test=config``
     - Pixel beats while ENABLE is 0, unknown targets, illegal values and
       addresses, packets cut by pixel beats inside and at the start of a
       frame, ENABLE cleared during a frame and set again, upper bits of
       values ignored. In release 1.1, writes of 3, 8, 1 and 0xFFFFFFFE to
       0x06 and of 1, 0xFFFFFFFF, 0 and 0xFFFFFFFE to 0x07, each followed by
       a frame.
   * - ``test=reset``
     - Reset in mid-traffic with the shortest pulse, inside a weight packet,
       during the end-of-frame hold, right after a weight word and with a
       beat waiting at ``out_ready`` low. Defaults after reset, the discard
       of configuration beats before the first pixel beat, the default
       HEIGHT at the narrowest WIDTH. In release 1.1, a bilinear frame before
       any weight is written, and a reset in a bilinear frame after which
       the default BILINEAR = 0 must hold.
   * - ``test=wide``
     - 3,840-pixel rows with ``out_ready`` low across rows 0 to 2 and across
       the frame end
   * - ``test=classes``
     - Every class and every weight set, saturation of the residual and
       clamping of the output both ways
   * - ``test=scan``
     - Weights intact after ``scan_en`` has been high with the clock running,
       then reloaded and a frame compared
   * - ``test=stress``
     - Random frames, packets, input gaps, withdrawn beats and
       ``out_ready``, with resets between frames and in mid-frame, at seeds
       1 and 2. In release 1.1 a random write to 0x06 sets or clears
       BILINEAR, and about a quarter of the frames are bilinear.

The latency from a patch's last column to its weights cannot be seen from
the ports. It is covered by the assertion ``weight_latency`` in
``ksr_window`` and by the placed timing report. The assertion
``fetched_pulse`` in ``ksr_classify`` checks that ``frame_fetched`` pulses
exactly six cycles after the second tail slot's ``col_valid``.

The project's own scripts cover what the sign-off command does not measure.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Script
     - Checks
   * - Gated-flop count (``scripts/netlist_check.py``)
     - Share of gated flops, at least 90%, and SLVT share, at most 28%, on
       the synthesized and placed netlists
   * - Floorplan and scan check (``scripts/floorplan_check.tcl``)
     - Outline aspect, utilization, macro orientation, channels and halos,
       supply pins, routing layers, pin side and order, scan chains
   * - Placed timing report
     - Classifier stages, SRAM paths and stream ports after placement
   * - Scan shift simulation
     - A pattern through every chain on the netlist, no SRAM enabled during
       shift
   * - Four-state simulation
     - No control output or control register unknown after reset
   * - Scan test in mid-frame (``tests/scan_frame_tb.sv``)
     - A frame stopped part way, then 200 shift cycles, or 12 that end
       while the pipeline still drains, with and without capture cycles,
       and the reset and reload that end a scan test. Cases that offer the
       frame's pixel beats in every cycle of a 559-cycle shift, which the
       block takes, and then run 3,000 capture cycles at the functional
       clock, and cases with three capture stretches (3,000, 1,500 and 750
       cycles, at 889 ps and 10 ns in turn) with random pixel beats and
       ``out_ready``, each stretch followed by a shift. No concurrent
       assertion may fail (they are off from the first shift edge until
       the reset), and the same frame after the reset and reload must give
       the output beats that it gave before.
   * - Power
     - Standard-cell power of the three workloads on the routed design
   * - Gate check (``scripts/gate_selftest.py``)
     - Each clock gate outside the filter array held open in turn, and each
       mutant of the sign-off draws that opens a gate more often, must fail
       the gate's assertion in the simulator
   * - Operand isolation
     - No change on the lane operand and carry-save tree nets of the routed
       netlist in a cycle without a pixel, in the idle and hd1080 runs

The gate check (``make own-gates``) runs on the RTL alone and is itself
the test of the gate assertions. Its results stand in the run record
"Mutant survivors". The scan shift simulation (``make own-scan``), the
four-state simulation (``make own-four-state``), the power script
(``make own-power``) and the isolation count (``make own-isolation``) run
in ``make own`` on the routed design, and each fails on a planted bad input
in ``make own-selftest``. Their figures stand in the run records "Scan
shift", "Four-state reset run" and "Standard-cell power".

The scan test in mid-frame (``make scan-frame``) also runs on the RTL
alone, on the copy of every release with that copy's macro models, and
fails if any copy fails.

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

Release 1.1
-----------

Release 1.1 adds the bilinear-only mode of the interface document (control
register BILINEAR at 0x06). It is built as an ECO on the routed layout of
release 1.0, so the RTL, bench and scripts of release 1.0 stay as they are,
and make rebuilds its final layout exactly. The RTL, model and bench
changes are one patch (``eco/bilinear.patch``), which make applies to a copy
(``make eco-source``).

Flag path
~~~~~~~~~

BILINEAR travels with the data like WSET. Each copy below is loaded at the
end of the cycle named, and every copy but the shadow and the active
register is reset to 0, so that no flag from before a reset reaches a patch
after it.

==================================  ===================================  ==============
Register                            Loaded                               Clock
==================================  ===================================  ==============
``u_config.shadow_bilinear``        Control write to 0x06, bit 0         shadow gate
``u_config.bilinear``               As the other active registers        active gate
``u_classify.bilinear_q``           ``col_valid`` and ``col_first``      free
``u_weights.fetched_bilinear_q``    Class fetch (T+5), never a write     free
``u_weights.next_bilinear_q``       ``arrive_q`` (T+7)                   free
``u_weights.shown_bilinear_q``      ``wgt_load`` (T+8)                   free
``u_conv.first_bilinear``           Every cycle, beside the operands     free
``u_conv.second_bilinear``          Every cycle                          free
``u_conv.ahead_bilinear``           Every cycle                          free
==================================  ===================================  ==============

The filter array's copies need no enable, because ``stage_valid`` is a plain
three-cycle delay of ``valid``, so ``ahead_bilinear`` holds the flag of the
pixel whose residual the residual register takes. With it set, each of the
22 residual bits is loaded with 0, and the output is the base. The fetched
flag must hold until the next registers take the word, which the assertion
``fetch_spacing`` in ``ksr_weights`` checks (no fetch while ``read_q`` or
``arrive_q`` is set). The seven reset copies stand on the free clock because
their gates in release 1.0 do not open during reset. They add seven ungated
flops to 6,705. No clock gate was added. The shadow and active flags load
under the existing gates of their groups, whose rules and assertions in
section "Clock-gate enables" cover them.

The netlist edit
~~~~~~~~~~~~~~~~

No tool computes a functional patch, and a new synthesis of the changed
units would rename every gate of them, so the netlist edit is written by
hand from the patched RTL (``flow/eco_bilinear.tcl``). It finds every
existing net from register names and pin directions, and takes a decoded
signal as the nearby net whose Liberty function of the registers is the
RTL's expression. Before placement it checks each new flop's next-state
function against its RTL expression over every input.

=========================================  ===========  =====================================
Cells                                      Master       Function
=========================================  ===========  =====================================
The nine flag registers                    SDFHx1       The registers of the table above
``bilinear_write``, ``bilinear_write_n``   AND5, OR5    Control write to 0x06, both polarities
``bilinear_shadow_mux``                    AOI221       Shadow next value with reset
``bilinear_active_hold``,                  NOR3, AO21   Active next value
``bilinear_active_mux``
``bilinear_classify_keep``,                AO32,        Classifier copy at the first column
``bilinear_classify_mux``                  AOI211
``bilinear_fetched_mux``,                  AOI221 (3)   Fetched, next and shown copies
``bilinear_next_mux``,
``bilinear_shown_mux``
``bilinear_first_reset`` to                NOR2 (3)     Array copies with reset
``bilinear_ahead_reset``
``bilinear_ahead_buffer``                  BUFx4        Drives the 22 clear gates
``bilinear_clear_P_B`` (22)                AND2x2       At the D pin of residual bit B of
                                                        phase P, old D and not the flag
=========================================  ===========  =====================================

That is 45 cells. No start cell is removed, resized or moved. The buffer is
needed because the residual registers of the two phases stand about 60 um
apart, and the flag flop alone drove the 22 gates at 368 ps of slew against
the 320 ps limit.

Each new flop is an SDFH scan flop that joins the chain whose flop is
nearest to it, right after that flop, and the nine are spread so that the
three chains of 558 flops get one each and six chains of 559 get one each.
The chains then hold 559 or 560 flops. Each flop's scan enable is that of
the flop before it. The chain file of release 1.1 is a view of its own
(``views/koala_sr_bilinear.scan_chains.tsv``).

The new cells are placed on free sites next to their connections, with
fill taken out only under them and put back in the gaps, while every start
cell is locked. Only nets whose pins changed are routed again, in an
incremental global route and a detailed route. The router also changed the
wires of 11 neighbouring signal nets. New clock sinks go only on leaves that
clock no port register, and the Liberty arcs of both releases are compared
(integration notes, "Release 1.1").

Left unchanged
~~~~~~~~~~~~~~

Ports, pins, pin order, outline, every start cell and its place, the clock
tree's cells and places, the power grid, the constraints and the release
1.0 views. Class fetches and weight writes go on in the bilinear mode as in
release 1.0, so the power in that mode stays near full load.

Release 1.2
-----------

Release 1.2 is a speed grade of release 1.1: the same RTL (release 1.0
with ``eco/bilinear.patch``), the same function and bilinear-only mode, the
same outline, pins, pin order, memories and scan, closed at 1.25 GHz. Its
throughput is 625 Mpixel/s at two cycles per input pixel. It is laid out
anew in a build of its own (``make GRADE=1g25``), so releases 1.0 and 1.1
keep their layouts.

==============================  ===================================
Item                            Value in release 1.2
==============================  ===================================
Clock in ``func``               0.800 ns
Clock in ``shift``              10 ns
Setup and hold uncertainty      27 ps and 8 ps
Derate, cells and nets; SRAMs   5%; 10%
Input and output delay          320 ps (40%), minimum 0
Port-register window            30 ps from the mean clock arrival
SLVT share                      at most 28% of cells
SRAM power for the drop         1.667 mW a line buffer, 2.778 mW a
                                weight bank
==============================  ===================================

A port path keeps 800 - 320 - 27 = 453 ps for the block's own logic, before
derate. 1080p60's 124.4 Mpixel/s is one pixel per ten cycles at 1.25 GHz;
the partial-load workload keeps release 1.0's one pixel per nine cycles,
which is the busier of the two.

No RTL change was needed. The carry-save trees of the convolution are
synthesized from gates rather than from the kit's full adder, whose sum
output took 35 to 70 ps a level at SS; with the full adder eight levels of
the tree in one cycle missed 800 ps by 56 ps at placement. The speed grade
uses LVT and RVT cells only. Its power grid has M5 straps 0.216 um wide and,
above the macros, M6 straps 0.544 um wide; the rails, M8 and M9 straps,
pins and bumps are release 1.0's.

Release 1.4
-----------

Release 1.4 adds the fixed-class mode of the interface document (control
register FIXED at 0x07) to release 1.3, the compact derivative. It is made
as a metal-only change of release 1.3's routed layout: release 1.3's spare
cells are rewired, and no cell is added, removed, moved or resized. The RTL,
model and bench changes are one patch (``eco/fixed_class.patch``), which make
applies after ``eco/bilinear.patch`` to a copy of its own (``make
fixed-source``), so releases 1.0 to 1.3 keep their sources and layouts.

FIXED is a frame setting like WSET, with three copies.

==============================  ===================================  ==============
Register                        Loaded                               Clock
==============================  ===================================  ==============
``u_config.shadow_fixed``       Control write to 0x07, bit 0; reset  shadow gate
``u_config.fixed``              As the other active registers        active gate
``u_classify.fixed_q``          ``col_first``, with ``wset_q``       setting gate
==============================  ===================================  ==============

The classifier's copy goes to the weights unit as ``fetch_fixed``. There the
class bits ``fetch_addr[3:0]`` are masked to 0 on the fetch leg of the
address register's multiplexer, ahead of ``addr_q``, so a class fetch of a
frame with FIXED set reads class 0 of the frame's set, and a weight write,
which takes the other leg, keeps its own address. The mask sits on the paths
from the classifier's ``angle_q``, ``strong_4_q`` and coherence compare to
``addr_q``; in release 1.3's layout these had 145.7 ps of setup slack at SS or
more (run record "Release 1.4 metal-only fix", read on release 1.3's
layout). The classifier's own registers are untouched.

In the layout the three copies are spare flops of clusters 12, 19 and 18,
and 15 spare gates build the address decode, the two multiplexers with
reset and the mask. Bits 1 to 3 of the class take a masked fetch select on
their multiplexers, and bit 0, whose coherence compare reaches its
multiplexer on two pins, a NOR ahead of its D pin. The committed map
``eco/fixed_class_map.tsv`` lists every pin change with its reason.

With its active FIXED held at 0, the RTL of release 1.4 is proved equal to
release 1.1's patched RTL (``make fixed-proof``), both against release 1.3's
synthesized netlist; held at 1 the proof fails, as it must.

The testbench of release 1.4 follows writes to 0x07 in the model, so the
``config`` and ``stress`` runs, which write 0x07 as no register in earlier
releases, check FIXED as well. Its own cases are the test ``fixed``
(``+test=fixed``), and since sign-off takes at most twelve bench runs, the
``config`` run goes on with them after a reset.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Check
   * - FIXED set
     - Every patch at class 0 while the computed classes spread, against
       the model
   * - Written during a frame
     - Takes effect at the next frame, both ways, once right behind a
       frame's first pixel beat
   * - Reset
     - Default 0 after reset, reset in a FIXED frame, reset after a shadow
       write
   * - With BILINEAR and each WSET
     - Sets 0 to 3 with FIXED set; BILINEAR changed during frames
   * - Field and address
     - Writes of 2, 3, 0xFFFFFFFE and 0x80000001 give 0, 1, 0 and 1; writes
       to 0x08, 0x0F, 0x17, 0x47, 0x87 and 0xFF are ignored
   * - Weight write during a FIXED frame
     - Classes 1 to 15 of an idle set rewritten during a FIXED frame, then
       read back by frames with FIXED at 0 (design review, row I2)

Release 1.5
-----------

Release 1.5 is the low-power revision of the compact derivative. Its
function is release 1.4's, with the FIXED register as ordinary logic, and
it is laid out anew in release 1.3's slot with the same outline, ports,
pins and pin order. The chip gives it a standard-cell budget at full load
of at most 17.40 mW (the sign-off's ``power_mw - macro_power_mw`` on the
test ``workload``, functional mode, TT), 90% of release 1.3's 19.33 mW;
the SRAM allowance is unchanged. The RTL is release 1.1's patched copy with
``eco/fixed_class.patch`` and then ``eco/low_power.patch`` applied to a
copy of its own (``make lp-source``), so releases 1.0 to 1.4 keep their
sources and layouts.

The power patch changes how the weights unit holds the two active weight
pairs. The array sees phases 0 and 1 in one cycle and phases 2 and 3 in
the next. In release 1.4 the pair that the array saw and the pair that
waited swapped registers at every array step, so 800 flops changed at
every cycle of full load. In release 1.5 each pair stays in its own
registers from one load to the next, and a select picks the pair that the
array sees.

==================================  ===================================  ===================
Register                            Loaded                               Clock
==================================  ===================================  ===================
``g_active[p].shown_word_q``        ``next_q[p]`` at a weight load       load gate
``g_active[p].waiting_word_q``      ``next_q[p+2]`` at a weight load     load gate
``u_weights.pair_q``                0 at a load, inverted at a step      ``clk``, enable
                                    without one; no reset                ``wgt_step``
==================================  ===================================  ===================

The array's weights are ``pair_q ? waiting_word_q : shown_word_q`` for each
lane p. A load comes only with a step (``wgt_step`` is the valid cycle or
the load), so a load shows the first pair of the next weights and hides
the second, and each step after it shows the pair that waited, as release
1.4's swap did. Like the words, the select has no reset: the first load of
a frame sets it before a valid pixel uses the weights.

Assertions in ``ksr_weights`` check the select (it clears at a load, flips
at a step without one and holds otherwise) and, outside scan tests, that
the pair that the array sees and the pair that waits follow release 1.4's
swapping registers at every edge. The assertions of the top level on the
active gates now ask for the load alone. The equivalence checker proves
release 1.5's RTL against its netlist, but its proof of release 1.4's RTL
against that netlist ends without an answer, so the change is held by
these assertions on every run of the locked testbench and by the patch's
mutants (``make own-lp-mutants``).

Release 1.6
-----------

Release 1.6 is the eight-set derivative of release 1.5, for a chip whose
picture modes switch between up to eight weight sets from frame to frame
without reloading. Two ``fakeram7_256x256`` weight banks hold eight sets in
place of release 1.5's four ``fakeram7_64x256`` banks and four sets. The
function is otherwise release 1.5's, and so are the line buffers, the clock,
the modes, the power budget and the targets. It is laid out anew in release
1.3's slot with the same outline, ports, pins and pin order, as the level
``koala_sr_sets8`` in a build of its own (``make GRADE=sets8``, or ``make
sets8-TARGET``). The RTL is release 1.5's patched copy with
``eco/eight_sets.patch`` applied after ``eco/bilinear.patch``,
``eco/fixed_class.patch`` and ``eco/low_power.patch`` (``make
sets8-source``), so releases 1.0 to 1.5 keep their sources and layouts.

Weight sets
~~~~~~~~~~~

WSET's field is [2:0], and a weight word's header address is
``{set[2:0], class[3:0], phase[1:0]}`` in bits [8:0] (KOALA-SR interface,
section "Eight weight sets"). The configuration unit keeps nine header bits,
and ``wgt_wr_addr`` is 9 bits wide. A control register header still decodes
bits [7:0] alone, so its bit 8 has no effect and writes above 0x07 are
ignored as before. The classifier's copy of WSET is 3 bits, and the fetch
address ``fetch_addr`` is ``{WSET[2:0], class[3:0]}``, 7 bits. With header
bit 8 and WSET bit 2 at 0 the block behaves exactly as release 1.5.

Memories
~~~~~~~~

The line buffers are release 1.0's. Each weight bank holds the phases of one
column offset i, and word j of a class holds phase p = 2j + i.

==========  ====================  ==========================================  ==============================
Instance    Macro                 Word                                        Address
==========  ====================  ==========================================  ==============================
``u_wb0``   ``fakeram7_256x256``  Phase 0 (j = 0) or phase 2 (j = 1), TAPS    ``{set[2:0], class[3:0], j}``
                                  x 8 bits, the rest written 0
``u_wb1``   ``fakeram7_256x256``  Phase 1 (j = 0) or phase 3 (j = 1), TAPS    ``{set[2:0], class[3:0], j}``
                                  x 8 bits, the rest written 0
==========  ====================  ==========================================  ==============================

Eight sets of 16 classes in two words fill the 256 words of a bank. A weight
word goes to bank ``phase[0]`` at word ``{set, class, phase[1]}``. A class
fetch reads both banks twice in consecutive cycles, first word 0 (phases 0
and 1, the pair that the array uses first) and then word 1 (phases 2 and 3).
That is 4 x 8 x TAPS bits per fetch as before, 800 bits at TAPS = 25.

The block contains seven macros, the five line buffers and the two weight
banks. This departs from the requirements, which ask for four 64x256 weight
banks, one per output phase, holding four sets, and nine macros in all. The
wrappers hold ``ce_in`` low while ``scan_en`` is high, as before. The
project's own behavioural model of ``fakeram7_256x256`` is written like that
of ``fakeram7_64x256``. A write replaces the whole word, and read data exist
only in the cycle after a read.

Class to weights
~~~~~~~~~~~~~~~~

The second read takes one more cycle. Release 1.6 spends it on the waiting
pair of active weights (phases 2 and 3), which loads one cycle after the
shown pair, because the array uses phases 2 and 3 one cycle after phases 0
and 1. The pixel side is unchanged, so the assertions ``weight_latency``,
``column_cg``, ``first_cg`` and ``second_cg`` in ``ksr_window`` stay as
they are. The table continues the one in section "Class to weights" from
T+5, and a register named in a row is loaded at the end of that cycle.

=====  =================================================================
Cycle  Stage
=====  =================================================================
T+5    Coherence compare and class, fetch address ``{WSET[2:0], class}``
       with j = 0 in the SRAM address register
T+6    Read of word 0 of both banks
T+7    Read of word 1 of both banks, first next weight registers
       (phases 0 and 1)
T+8    Second next weight registers (phases 2 and 3), shown pair of the
       active weight registers
T+9    Waiting pair of the active weight registers
=====  =================================================================

At full rate column 2pc+3 enters in T+2, so the shown pair is loaded after
7 of the 13 cycles, as in release 1.5, and the waiting pair after 8. The
array uses the shown pair from T+9 and the waiting pair from T+10. Counted
from a fetch in cycle F (T+5), both banks' ``ce_in`` is high in F+1 and F+2,
the first next weight registers load at the end of F+2 and the second at
the end of F+3, ``wgt_load`` is high in F+3, and ``waiting_load_q`` is high
in F+4.

Weight writes
~~~~~~~~~~~~~

Fetches are at least four cycles apart, so at full rate the banks are read
in two of every four cycles. A complete weight word waits in the pending
register until a cycle that is neither a fetch cycle nor the cycle after one
(``write_go``), and its bank takes it at the end of the next cycle. The
write therefore never meets a read, a fetch is never delayed, and a word
waits at most two cycles. Both reads of a fetch see the banks either before
or after a write. A write enables only the bank of its phase.

A configuration beat right behind a weight word's last data beat waits at
the head of the skid buffer while ``wgt_wr_valid`` or ``wgt_wr_busy`` is
high. The word is valid in the cycle after that beat is taken and pending
from the next cycle until the cycle in which its bank takes it. The beat is
therefore held for three cycles when the word does not wait, and for four
or five when it waits one or two, against three or four in release 1.5.

Clock-gate enables
~~~~~~~~~~~~~~~~~~

These rows take the place of the weight-bank, next weight and active weight
rows of section "Clock-gate enables". The others are unchanged.

.. list-table::
   :header-rows: 1
   :widths: 28 30 42

   * - Gate
     - Registers
     - Opens in
   * - ``u_weights.u_wb0.u_cg``, ``u_wb1.u_cg``
     - Weight-bank SRAM
     - F+1 and F+2 (both banks), and the cycle that writes a pending word
       into that bank. A write follows a cycle with the word pending that
       is no fetch cycle, no cycle after a fetch and no write cycle.
   * - ``u_weights.g_next[b].u_cg``
     - First next weight register of bank b (phase b)
     - F+2 (``arrive_q``)
   * - ``u_weights.g_next[b].u_cg_second``
     - Second next weight register of bank b (phase b + 2)
     - F+3 (``second_q``)
   * - ``u_weights.g_active[p].u_cg_shown``
     - Shown word of lane p (phase p)
     - The cycle in which a patch's weights load (``wgt_load``)
   * - ``u_weights.g_active[p].u_cg_waiting``
     - Waiting word of lane p (phase p + 2)
     - The cycle after that load (``waiting_load_q``)

``waiting_load_q`` has no reset, like the shown pair's enable, so a load in
a reset cycle fills both pairs.

Assertions
~~~~~~~~~~

Every assertion that the two banks and the new timing break is restated in
``eco/eight_sets.patch`` rather than dropped. Only release 1.5's ``wb2_cg``
and ``wb3_cg`` leave, with the banks that they named. The other assertions
are unchanged, among them ``pair_load``, ``pair_turn``, ``pair_hold``,
``pair_step``, ``shown_cg``, ``next_ready``, ``fetch_spacing`` and
``pending_cg``.

.. list-table::
   :header-rows: 1
   :widths: 22 14 12 52

   * - Assertion
     - Module
     - Status
     - Checks
   * - ``waiting_cg``
     - ``koala_sr``
     - restated
     - The waiting gates open exactly one cycle after ``wgt_load``
   * - ``pair_loaded``
     - ``ksr_weights``
     - restated
     - After a load the array sees the first next weight words (phases 0
       and 1)
   * - ``pair_loaded_second``
     - ``ksr_weights``
     - restated
     - One edge later the waiting pair holds the second next weight words
       (phases 2 and 3). With ``pair_loaded`` it restates release 1.5's
       ``pair_loaded``.
   * - ``pair_swapped``
     - ``ksr_weights``
     - restated
     - A step without a load shows the pair that waited, which is the
       second pair just loaded when the step follows a load
   * - ``pair_kept``
     - ``ksr_weights``
     - restated
     - An edge without a step keeps both pairs, apart from the waiting
       pair's own load
   * - ``next_cg``
     - ``ksr_weights``
     - restated
     - Each bank's first next weight gate opens two cycles after a fetch
   * - ``wb0_cg``, ``wb1_cg``
     - ``ksr_weights``
     - restated
     - A bank gate opens in the two cycles after a fetch and in the cycle
       of its own write
   * - ``wb_cg_write``
     - ``ksr_weights``
     - restated
     - A write is issued only with a word pending, outside a fetch cycle
       and the cycle after it, and not right after a write
   * - ``next_second_cg``
     - ``ksr_weights``
     - new
     - Each bank's second next weight gate opens three cycles after a fetch
   * - ``fetch_apart``
     - ``ksr_weights``
     - new
     - No fetch within three cycles after a fetch
   * - ``first_read``
     - ``ksr_weights``
     - new
     - In the cycle after a fetch both banks are read at word 0 of the
       fetched class, with FIXED's mask applied
   * - ``second_read``
     - ``ksr_weights``
     - new
     - Two cycles after a fetch both banks are read at word 1 of the same
       class
   * - ``write_apart``
     - ``ksr_weights``
     - new
     - A write cycle is neither read cycle of a fetch and enables only the
       bank of its phase
   * - ``write_wait``
     - ``ksr_weights``
     - new
     - A pending word waits at most two cycles
   * - ``waiting_ready``
     - ``ksr_weights``
     - new
     - The waiting pair loads only in the cycle after the second words
       arrive

Each restated and new assertion must fail once on a planted edit of the
logic that it checks. Mutants of the patched logic (header bit 8 dropped,
the two banks or the two reads swapped, a write that ignores its bank's
reads) must be killed, or a surviving one gets a better test.

Power grid allowance
~~~~~~~~~~~~~~~~~~~~

Each bank serves two reads per patch. The allowance for the static drop
keeps the 10 mW of the four weight banks in the two macros, which departs
from the requirements' 2.5 mW per weight-bank SRAM.

==========================  =====  ===========  ===========
Macro                       Count  Power (mW)   Total (mW)
==========================  =====  ===========  ===========
``fakeram_256x128``         5      1.5          7.5
``fakeram7_256x256``        2      5.0          10.0
==========================  =====  ===========  ===========

The 5.0 mW per bank is an estimate. The kit's Liberty view of
``fakeram7_256x256`` differs from that of ``fakeram7_64x256`` only in area
and address width, so the same energy per read is assumed. The seven
macros stand on the south edge, where all 17.5 mW enter.

Verification
~~~~~~~~~~~~

Sets 0 to 3 must behave as in release 1.5. No equivalence proof can show
this, because the memory map and the read schedule change, so the locked
runs are the evidence. The locked testbench is not edited. Four of its runs
(``frames``, ``config`` and ``stress`` at seeds 1 and 2) fill the fields
that release 1.5 ignores with random bits, header bit 8 and WSET bit 2
among them. On the derivative about half of each set's words and half of
the frames of those runs would move to sets 4 to 7, and the frames would
read words that the stimulus never wrote.

``eco/eight_sets.patch`` therefore makes one edit to the locked stimulus in
the derivative's copy. The noise leaves header bit 8 and WSET bit 2 at 0,
since header noise starts at bit 9 and WSET noise at bit 3. This is the
only change to the locked stimulus, and every other run and line stays as
it is. The patched model follows header bit 8 and WSET bit 2 in every run.

The sign-off takes at most twelve bench runs and the locked bench uses all
twelve, so the derivative's cases join existing runs.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Check
   * - Each set
     - A frame on each of the eight sets, against the model
   * - Sets 4 to 7
     - Every class of each set
   * - Sets differing in bit 2 alone
     - Two such sets hold different words, and one is written during a
       frame that uses the other, which keeps its own weights
   * - Ignored fields
     - Header bits [35:9] and WSET bits [31:3] set, with no effect
   * - FIXED and BILINEAR
     - Both modes on sets 4 to 7
   * - Writes at full fetch rate
     - Weight words back to back while fetches run at full rate

The ``classes`` run carries a frame on each of the eight sets and every
class of sets 4 to 7. After its four frames on sets 0 to 3 it writes sets 4
to 7 with other tap styles, which differ from sets 0 to 3 in set bit 2
alone, and runs frames on pictures chosen so that each set reaches all 16
classes at its own thresholds. The run fails if a set is never used or a
class of sets 4 to 7 is never reached.

The ``frames`` run carries the bit-2 partners and the writes at full fetch
rate, after its locked part. Set 5 is written again during a frame on set
1, and set 2 during a frame on set 6, with weight words interleaved with
the pixel beats. Each word follows two pixel beats and up to three
one-beat headers of other targets, so 64 words arrive while the frame's
pixels come at about 8.3 cycles per beat against 8 at full rate, and
pending words wait zero, one or two cycles. Frames on sets 5 and 2 then
read the new words. The run fails unless at least 64 words went to each
partner during a frame on the other, and all 64 words of the interleaved
stretch were taken within nine cycles per pixel beat.

The ``config`` run carries the ignored fields and the two modes on sets 4
to 7. It writes sets 4 to 7 with header bits [35:9] all set, selects each
set with WSET bits [31:3] all set, and runs a normal, a FIXED and a
BILINEAR frame on each. The run fails unless 256 such headers and four such
WSET writes were seen and each frame used the set and mode it was given.
Every frame of these runs is compared with the model.

The twelve runs together simulate in 3.53 s (``rtl_simulation_s``)
against the design file's 40 s. The sign-off's bench check, with the
bench's build, took 43 s at four threads beside three DRC draws.
