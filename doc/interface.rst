KOALA-SR interface
==================

KOALA-SR (top module ``koala_sr``) upscales a luma picture by two in each
direction. Input pixels arrive in raster order as 4-pixel beats on a
valid/ready stream, and configuration packets share that stream, marked by a
sideband bit. Output pixels leave as 8-pixel beats on a second valid/ready
stream. The block has one clock (``clk``, 889 ps) and one synchronous reset.
All rules below refer to rising edges of ``clk``.

The arithmetic that turns input pixels into output pixels is given in the
KOALA-SR specification, section "Function". This document covers what is
seen at the ports.

Ports
-----

==============  =====  =====  ==================================================
Port            Dir    Width  Function
==============  =====  =====  ==================================================
``clk``         in     1      Clock, 889 ps in ``func``, 10 ns in ``shift``
``rst_n``       in     1      Reset, synchronous, active low
``in_valid``    in     1      Input beat offered
``in_ready``    out    1      Input beat can be taken, driven from a flop
``in_cfg``      in     1      Input beat is a configuration beat
``in_data``     in     40     Four pixels, or one configuration beat
``out_valid``   out    1      Output beat offered, driven from a flop
``out_ready``   in     1      Output beat can be taken
``out_data``    out    80     Four pixels of each of two output rows
``scan_en``     in     1      Scan shift enable, 0 in ``func``
``scan_in``     in     12     Scan chain inputs
``scan_out``    out    12     Scan chain outputs
==============  =====  =====  ==================================================

The block has two modes. In ``func`` the clock period is 0.889 ns and
``scan_en`` is 0. In ``shift`` the clock period is 10 ns and ``scan_en`` is 1.
``scan_in`` is ignored in ``func``. Until the scan chains are stitched,
``scan_out`` is tied low. After stitching it carries the last flop of each
chain and has no function in ``func``.

Pin order
---------

All 152 signal pins sit on the north edge. They are placed in the order of
the table from west to east, and the bits of a bus ascend from west to east.
Their layer, pitch and positions are given in the KOALA-SR specification,
section "Pins".

============  ======================================
Position      Pins
============  ======================================
0             ``in_valid``
1             ``in_ready``
2             ``in_cfg``
3 to 42       ``in_data[0]`` to ``in_data[39]``
43 to 122     ``out_data[0]`` to ``out_data[79]``
123           ``out_valid``
124           ``out_ready``
125           ``clk``
126           ``rst_n``
127           ``scan_en``
128 to 139    ``scan_in[0]`` to ``scan_in[11]``
140 to 151    ``scan_out[0]`` to ``scan_out[11]``
============  ======================================

Handshake
---------

Both streams use the same rule. A beat is transferred at a rising edge at
which valid and ready are both high.

On the input stream ``in_ready`` comes from a flop and does not depend on
``in_valid`` in the same cycle. ``in_data`` and ``in_cfg`` are sampled only
at a transfer and may be unknown at other times. The block places no further
rule on the sender, which may withdraw a beat that has not been transferred.

On the output stream ``out_valid`` comes from a flop and does not depend on
``out_ready`` in the same cycle. Once ``out_valid`` is high, it and
``out_data`` hold their values until the beat is transferred. ``out_data`` is
undefined while ``out_valid`` is low. ``out_ready`` may change in any cycle.

Input beats act in the order in which they are transferred. A register
write affects every pixel beat behind it in the stream as soon as the
register rules below allow, and none before it. The exceptions are given
under "Where requests meet".

Pixel beats
-----------

A beat transferred with ``in_cfg`` low is a pixel beat. It carries four
10-bit unsigned pixels of one input row, with pixel ``x0 + k`` in
``in_data[10k+9:10k]`` for k = 0 to 3. ``x0`` is a multiple of 4, so a row of
W pixels takes W/4 beats.

Output beats
------------

An output beat carries the 2x2 output blocks of two neighbouring input pixels
``x0`` and ``x0 + 1`` of input row y, with ``x0`` even.

=======================  ==========================================
``out_data`` bits        Output pixel
=======================  ==========================================
``[10k+9:10k]``          row 2y, column 2x0 + k, for k = 0 to 3
``[40+10k+9:40+10k]``    row 2y + 1, column 2x0 + k, for k = 0 to 3
=======================  ==========================================

Beats leave in raster order of the input pixels, row y = 0 to H-1 in turn
and ``x0`` = 0, 2, 4, ..., W-2 within a row. A frame gives W/2 beats per
input row and W*H/2 beats in all. The beats of one frame precede those of
the next. The latency from a pixel beat to the output beats that use it is
not specified. The output of input row y needs input rows up to y + 2 and
the first pixel beat of row y + 3, which completes the row's last beat, or
the end of the frame for the last three rows.

Frames
------

A frame is W*H pixels in raster order, W/4 pixel beats per row, where W and
H are the active values of WIDTH and HEIGHT. The stream has no frame marker.

A frame starts with the first pixel beat that is transferred while no frame
is in progress and the active ENABLE is 1. That beat holds pixels 0 to 3 of
row 0. Pixel beats are counted from it, and configuration beats between them
are not counted. The frame's last pixel beat is the one that brings the
count to W*H pixels. After it, the block finishes the frame as described
under "End of frame" and then leaves the frame. From the first pixel beat to
that point the frame is in progress.

While the active ENABLE is 0, pixel beats are transferred and discarded, and
configuration beats are decoded as usual. Such beats start no frame and are
not counted.

End of frame
------------

After the transfer of a frame's last pixel beat the block completes the frame
from its own data. It issues two replicated input rows (centre rows H-2 and
H-1, W slots each) and then two tail slots, which produce the output beats of
the last two input rows. ``in_ready`` stays low while it does so and until
the frame's last class fetch from the weight banks has been issued. The frame
is then over, the control registers take their shadow values, and
``in_ready`` rises again.

``in_ready`` falls at the edge that transfers the frame's last pixel beat,
so no further beat is transferred until the frame is over.

At full rate the hold lasts 4W + 38 cycles. It lasts longer while
the output stream holds beats back, because the replicated rows and tail
slots pass the same credit rule as pixels (see "Throughput").

Configuration packets
---------------------

A configuration packet is a header beat followed by data beats, all
transferred with ``in_cfg`` high. The header's target fixes the number of
data beats.

==============  ==========================================================
Header bits     Content
==============  ==========================================================
``[39:36]``     Target
``[35:8]``      Ignored
``[7:0]``       Address
==============  ==========================================================

======  =======================  ==========
Target  Packet                   Data beats
======  =======================  ==========
0x1     Control register write   1
0x2     Weight word write        5
other   Unknown                  0
======  =======================  ==========

In release 1.6 a weight word header carries its address in bits ``[8:0]``
and ignores bits ``[35:9]`` (section "Eight weight sets"). A control register
header uses bits ``[7:0]`` in every release.

A header with an unknown target is consumed alone and has no effect. The
next beat with ``in_cfg`` high is a header again.

Packets may follow each other back to back. Pixel beats may also stand
between packets. A beat with ``in_cfg`` high that arrives while no data beats
are owed is a header.

A packet is malformed when a beat with ``in_cfg`` low is transferred while
the packet still owes data beats. A malformed packet writes nothing. The beat
with ``in_cfg`` low is then taken as a pixel beat.

After every reset, beats with ``in_cfg`` high are discarded until one beat
with ``in_cfg`` low has been transferred. That beat is handled as usual. It is
discarded, because ENABLE is 0 after reset. The sender must therefore send
one pixel beat before the first packet after each reset. This rule keeps the
remaining data beats of a packet cut by the reset from being decoded as
headers.

Control registers
-----------------

A control register write carries the value in ``[31:0]`` of its data beat.
Bits ``[39:32]`` and the bits above the register's field are ignored.

=======  ===========  ========  =======  ===================================
Address  Name         Field     Default  Legal values
=======  ===========  ========  =======  ===================================
0x00     ENABLE       [0]       0        0, 1
0x01     WIDTH        [11:0]    3840     multiple of 4, 8 to 3840
0x02     HEIGHT       [11:0]    2160     even, 4 to 4094
0x03     STRENGTH     [25:0]    0        any
0x04     COHERENCE    [7:0]     0        any
0x05     WSET         [1:0]     0        any (releases 1.0 to 1.5)
0x05     WSET         [2:0]     0        any (from release 1.6)
0x06     BILINEAR     [0]       0        0, 1 (from release 1.1)
0x07     FIXED        [0]       0        0, 1 (from release 1.4)
=======  ===========  ========  =======  ===================================

WIDTH and HEIGHT are in input pixels. STRENGTH is the threshold on
Sxx + Syy, COHERENCE the 8-bit coherence factor and WSET the weight set used
by a frame (see the KOALA-SR
specification, section "Classifier").

Each register has a shadow and an active copy. A write goes to the shadow.
The shadow is copied to the active register at once when no frame is in
progress, so a pixel beat that follows the write in the stream sees the new
value. During a frame the copy waits until the frame is over. A frame uses
the active values that it found at its first pixel beat from start to end.

A write of an illegal WIDTH or HEIGHT value is ignored, and the shadow keeps
its old value. A write to an address above 0x07 is ignored. Its data beat is
consumed. Releases 1.1 to 1.3 ignore writes above 0x06 and have no FIXED,
and release 1.0 ignores writes above 0x05 and has no BILINEAR.

Bilinear-only mode
~~~~~~~~~~~~~~~~~~

With the active BILINEAR at 1, every output pixel of a frame is the bilinear
base of the KOALA-SR specification, section "Base and output". The residual
is taken as 0, so no weight word affects the output and no clamp is needed.
With BILINEAR at 0 the block behaves as in release 1.0. Bits ``[31:1]`` of
the data beat are ignored, so a write of 8 clears BILINEAR and a write of 3
sets it.

BILINEAR is a frame setting like WSET. A frame uses the value of the active
register at its first pixel beat for every one of its output pixels, the
beats of the replicated rows and tail slots included. A write during a frame
goes to the shadow and takes effect for the next frame.

Class fetches and weight writes go on as usual in this mode, and weight
words written while it is set are kept. Power in this mode stays near full
load.

After power-up and after a scan test the weight banks hold undefined words.
Software must write BILINEAR = 1 before it writes ENABLE = 1, and must write
BILINEAR = 0 once a weight set has been loaded. The first frame that starts
after that write uses the weights.

Fixed-class mode
~~~~~~~~~~~~~~~~

With the active FIXED at 1, every patch of a frame takes class 0 of the
frame's weight set in place of the class that the classifier computes. The
output is then the bilinear base plus the residual of one programmed 5x5
filter for each phase, the same for every patch. The mode serves noisy
sources, where class changes between neighbouring patches show as texture,
and picture tuning, where one filter is tried on a whole picture. With FIXED
at 0 the block behaves as in release 1.3. Bits ``[31:1]`` of the data beat are
ignored, so a write of 2 clears FIXED and a write of 3 sets it.

FIXED is a frame setting like WSET and BILINEAR. A frame uses the value of
the active register at its first pixel beat for all of its patches, and a
write during a frame takes effect for the next frame. The classifier still
runs and every patch still fetches its weights, so power stays near full
load. Weight writes are unaffected: a word written during a frame with FIXED
set lands at the class that its header address names. With BILINEAR also
set, the output is the bilinear base and FIXED has no visible effect.

Software must load class 0 of a weight set before the first frame that uses
that set with FIXED = 1. A frame with FIXED set reads no other class of its
set, so the other classes of that set, and every class of the other sets,
may be rewritten while it runs.

Writing ENABLE never stops, restarts or recounts a frame. A cleared ENABLE
takes effect when the current frame is over, and a set ENABLE lets the next
pixel beat start a frame.

Weight words
------------

A weight word write sets the taps of one phase of one class in one weight
set. In releases 1.0 to 1.5 its header address is
``{set[1:0], class[3:0], phase[1:0]}``. The word is 200 bits, and data beat
k (k = 0 to 4) carries word bits ``[40k+39:40k]``. Tap t is the signed
8-bit weight in word bits ``[8t+7:8t]``, so each data beat holds five taps.
Word bits ``[199:8*TAPS]`` are ignored. In releases 1.0 to 1.5 the word is
written to the weight bank of ``phase`` at address ``{set, class}``, with
the bank bits above 8*TAPS written 0.

The phase is p = 2j + i, where i is the column offset and j the row offset of
the output pixel within the 2x2 output block of its input pixel.

A filter position k = 5(dy + 2) + (dx + 2), with dx and dy from -2 to 2,
numbers the 5x5 window in raster order. With TAPS = 25 - n, the first n
positions of the list 0, 4, 20, 24 are dropped. Tap t is the t-th remaining
position in raster order. TAPS is a synthesis parameter from 21 to 25,
planned at 25. The table gives the tap number of each position (a dash marks
a dropped position).

====  ===  ===  =======  =======  =======  =======  =======
k     dx   dy   TAPS 25  TAPS 24  TAPS 23  TAPS 22  TAPS 21
====  ===  ===  =======  =======  =======  =======  =======
0     -2   -2   0        --       --       --       --
1     -1   -2   1        0        0        0        0
2     0    -2   2        1        1        1        1
3     1    -2   3        2        2        2        2
4     2    -2   4        3        --       --       --
5     -2   -1   5        4        3        3        3
6     -1   -1   6        5        4        4        4
7     0    -1   7        6        5        5        5
8     1    -1   8        7        6        6        6
9     2    -1   9        8        7        7        7
10    -2   0    10       9        8        8        8
11    -1   0    11       10       9        9        9
12    0    0    12       11       10       10       10
13    1    0    13       12       11       11       11
14    2    0    14       13       12       12       12
15    -2   1    15       14       13       13       13
16    -1   1    16       15       14       14       14
17    0    1    17       16       15       15       15
18    1    1    18       17       16       16       16
19    2    1    19       18       17       17       17
20    -2   2    20       19       18       --       --
21    -1   2    21       20       19       18       18
22    0    2    22       21       20       19       19
23    1    2    23       22       21       20       20
24    2    2    24       23       22       21       --
====  ===  ===  =======  =======  =======  =======  =======

The word is written after its fifth data beat, in the first cycle in which
no class fetch reads the banks. A configuration beat right behind a weight
word is held until that word has been written, for three or four cycles in
releases 1.0 to 1.5 and for three to five in release 1.6, and the beats
behind it wait with it. With beats offered back to back, ``in_ready`` is
then low for that many cycles after the second beat behind the word. A pixel
beat is not held by a pending write. ``in_ready`` is low while the block's
two-beat input buffer is full. Outside a frame and its end, the buffer
passes one beat a cycle, so ``in_ready`` is low only while a configuration
beat is held behind a weight word. Weight words are kept through reset and
are undefined after power-up and after a scan test until they are written.

Eight weight sets
~~~~~~~~~~~~~~~~~

Release 1.6 holds eight weight sets of 16 classes. WSET's field is
``[2:0]``, and bits ``[31:3]`` of its data beat are ignored. A weight word's
header address is ``{set[2:0], class[3:0], phase[1:0]}`` in bits ``[8:0]``,
and header bits ``[35:9]`` are ignored. The banks and their addresses are
given in the KOALA-SR specification, section "Release 1.6". With header bit
8 and WSET bit 2 at 0 the block behaves exactly as release 1.5.

Sets that differ only in bit 2 are separate sets, and every rule for sets
applies to all eight. A write to set s + 4 during a frame that uses set s
leaves that frame's weights as they are.

Software for releases 1.0 to 1.5 that sets header bit 8 of a weight word or
bit 2 of a WSET value is not compatible with release 1.6. The older
releases ignore both bits, while release 1.6 takes them as bit 2 of the
set, so such writes and frames reach sets 4 to 7. Software must clear both
bits when it is to run on releases 1.0 to 1.5 and release 1.6 alike.

Reset
-----

``rst_n`` is the only reset, and it resets the whole block. It is sampled at
rising edges of ``clk`` and must be low for at least 2 consecutive edges. A
shorter pulse leaves the block in an undefined state.

``rst_n`` drives the D inputs of the ``in_ready`` and ``out_valid`` flops
directly. Both are low from the first edge that samples ``rst_n`` low until
reset ends. A handshake at that first edge is discarded on both ports. An
input beat transferred at that edge is dropped, and an output beat
transferred then belongs to the abandoned frame.

==================================  ==========================================
State                               After reset
==================================  ==========================================
Control registers, shadow, active   Defaults of the register table
Frame in progress                   Abandoned, no frame in progress
Packet in progress                  Abandoned, beats discarded until one beat
                                    with ``in_cfg`` low
Beats in flight and output queue    Dropped, ``out_valid`` low
Weight banks                        Kept
Line-buffer contents                Kept, and not used by a later frame
==================================  ==========================================

A weight word whose write is still waiting at the first reset edge is
written whole or not at all. The sender rewrites every word whose packet was
cut by the reset or whose last data beat was transferred fewer than 8 cycles
before the first reset edge.

Reset ends at the first edge that samples ``rst_n`` high. In the cycle after
that edge, ``in_ready`` is high and a beat offered then is transferred
normally, under the discard rule above. ``out_valid`` stays low until a new
frame produces output.

Throughput
----------

With ``out_ready`` high the block takes one input pixel every two cycles,
that is one pixel beat per 8 cycles on average, and gives one output beat per
4 cycles on average. Rows follow each other without a bubble. Over input rows
2 to H-3 of a frame the measured cycles per input pixel are at most 2.0.
This figure does not depend on TAPS.

The block never loses or repeats an output beat, whatever ``out_ready``
does, because every slot passes a credit check at the input (KOALA-SR
specification, section "Flow control"). The pixels of input rows 0 and 1
complete no beat and are charged nothing, so they pass the credit check
whenever the output queue or its output register has a free place, also while
``out_ready`` is low. Only beats of the previous frame that fill the queue
stop them. With the queue empty, the input then stalls after the frame's
first W/2 + 8 pixel beats, once the charged beats fill the queue.

Where requests meet
-------------------

The table gives the outcome wherever two requests can meet on one address or
resource.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Requests
     - Outcome
   * - Weight write and class fetch in one cycle
     - The fetch goes ahead and the write waits for the first cycle without a
       fetch. A fetch is never delayed. Each fetch reads each bank word whole,
       either before or after a write. In release 1.6 a fetch reads both banks
       twice, and the write waits for both reads, so they see the banks
       either both before or both after it.
   * - Weight write to a set used by the frame in progress
     - Which patches of the frame see the new word is not specified. Weights
       must be written to a set that no frame in progress uses, and WSET is
       changed afterwards. A set is idle from the frame's last pixel beat
       onward in the stream.
   * - Weight writes to one address
     - They take effect in stream order, the later one wins.
   * - Weight write behind a frame's last pixel beat, while the frame is
       still being completed
     - The write acts after the frame's last class fetch, because ``in_ready``
       falls at the edge that transfers the last pixel beat and stays low
       until then. The frame's last rows keep their weights.
   * - Weight word followed by another configuration beat
     - The configuration beat waits until the word has been written, so a
       second word never displaces the first. Beats keep their stream order.
   * - Control register write during a frame
     - It goes to the shadow. The frame keeps its active values to its last
       output beat. Of several writes to one register the last wins.
   * - BILINEAR written during a frame
     - It goes to the shadow. The frame keeps its value to its last output
       beat, and the next frame takes the new one.
   * - Weight write to a set used by a frame with BILINEAR set
     - The frame's output is the bilinear base whatever the write changes.
   * - Shadow and active register
     - The copy is made at once when no frame is in progress, and when the
       frame is over otherwise. Beats behind the last pixel beat cannot write
       a shadow before that copy.
   * - ENABLE cleared during a frame
     - The frame completes with all its output beats. Afterwards pixel beats
       are discarded.
   * - Pixel beats while ENABLE is 0
     - They are transferred and discarded, and configuration beats between
       them are decoded. A write of ENABLE = 1 takes effect at once, and the
       next pixel beat in the stream starts a frame.
   * - Pixel beat that ends a malformed packet
     - The packet writes nothing, and the beat is a pixel beat.
   * - Reset and a transfer at the first edge that samples reset
     - The handshake is discarded on both ports. The input beat is dropped,
       and the output beat belongs to the abandoned frame.
   * - Reset and a transfer in the first cycle after reset
     - ``in_ready`` is high, and the beat is transferred and handled under the
       discard rule. ``out_valid`` is low.
   * - Reset inside a configuration packet
     - The packet writes nothing. Beats with ``in_cfg`` high are discarded until
       one beat with ``in_cfg`` low has been transferred, so the rest of the
       packet is never taken as headers.
   * - Output backpressure and the end of a frame
     - The replicated rows and tail slots wait for credit like pixels. No beat
       is lost, and ``in_ready`` stays low until the frame is over.
   * - Output backpressure in rows 0 to 2
     - Rows 0 and 1 are charged nothing and are taken while the queue has a
       free place, which holds unless the previous frame's beats fill it. With
       the queue empty, the input stalls after the frame's first W/2 + 8 pixel
       beats until the queue drains.
   * - Back-to-back frames
     - The next frame's first pixel beat is taken only after the previous
       frame is over. The last output beats of a frame do not depend on the
       next frame, and each frame keeps its own settings and weight set.
   * - Scan shift and the SRAMs
     - While ``scan_en`` is high the SRAMs are neither read nor written. The
       capture cycles of a scan test can write them, so all weight words must
       be reloaded after a scan test, following a reset.
   * - Configuration beats between the pixel beats of a frame
     - The order is free. They are not counted as pixels, and the frame's
       output does not depend on where they stand.
