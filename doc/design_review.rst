KOALA-SR design review
======================

The plan of KOALA-SR was read against the requirements before design work,
with concrete cases worked through it. Each finding below was shown with
its failing case, and the plan was corrected before the RTL was written. Findings R1 to R11 come from the review of the first plan, and
S1 to S4 from a second review of the corrected plan. A later change of the
architecture is reviewed in the same way and added here. Findings F1 to F3
come from a review of the files, reports and pictures of the first full
pass (run R5), for which no flow was run. Findings E1 to E5 come from the
review of the plan of release 1.1, the bilinear-only mode built as an ECO on
the routed layout of release 1.0. Findings G1 to G4 come from the review of
the plan of release 1.2, the speed grade at 1.25 GHz. Findings H1 to H4 come
from the review of the plan of release 1.3, the compact derivative with
spare cells. Findings I1 to I5 come from the review of the plan of release
1.4, the FIXED register made as a metal-only change with release 1.3's
spare cells. Findings J1 to J5 come from the review of the plan of release
1.5, the low-power revision of the compact derivative. Findings K1 to K5 come
from the review of the plan of release 1.6, the eight-set derivative with
two weight banks.

A covering test is a testbench run (``test=NAME``), an assertion in the RTL
or one of the project's own scripts. The results of the runs and scripts
stand in runs/.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The end-of-frame flush bypassed the credit check. With ``out_ready``
       low at a frame's last pixel and W = 128, 128 flush beats met a queue of
       about 12 entries and beats were lost. Charging a beat per released
       pixel instead deadlocked in row 0, where 24 pixels owe 12 beats that
       cannot appear before row 2.
     - serious
     - The flush is two input rows (centre rows H-2 and H-1). Every slot,
       pixel or flush, passes one credit gate in the input unit and is
       charged only for a beat whose centre row lies in 0 to H-1.
     - ``test=backpressure`` (W = 64) and ``test=wide`` (W = 3,840), with
       ``out_ready`` low across rows 0 to 2 and across a frame end, and
       ``test=stress``. Every beat is compared and counted.
   * - R2
     - After reset a write of ENABLE = 1 went to the shadow, which was
       copied only at a frame start. The first pixel beat was refused, no
       frame started and the packets behind it were blocked.
     - serious
     - A shadow is copied at once when no frame is in progress and at the
       frame's end otherwise.
     - ``test=config``: configure after reset, set ENABLE, stream, clear
       ENABLE during a frame, set it again, stream again
   * - R3
     - Frame N+1's weight set and thresholds were loaded at its start while
       frame N's last patch was still in the classifier, so the last four
       columns of output rows 2H-2 and 2H-1 used the wrong set.
     - serious
     - Frame settings travel with the data. As built, the classifier copies
       STRENGTH, COHERENCE and WSET when the frame's first slot reaches it,
       and WIDTH and HEIGHT are read from active registers that do not
       change while a frame is in progress.
     - ``test=frames``: back-to-back frames with a new weight set and
       thresholds each, last beats compared
   * - R4
     - Gated configuration registers saw no clock edge during reset, because
       their gate opened only on a pending write. They kept X after power-up
       and old values after a reset in mid-traffic.
     - serious
     - Each gated group with reset values opens its gate while reset is
       asserted. The minimum reset is 2 edges.
     - Four-state simulation (``make own-four-state``, run record
       "Four-state reset run"). ``test=reset``: defaults after a reset in
       mid-traffic.
   * - R5
     - With ``rst_n`` registered at the pin, ``in_ready`` stayed high for
       the cycle after the edge that sampled reset, and a beat offered then
       was taken and lost inside the reset logic.
     - serious
     - The pin's ``rst_n`` drives the D inputs of ``in_ready`` and
       ``out_valid``. A handshake at the first reset edge is discarded.
     - ``test=reset`` and ``test=stress``: a beat offered in every cycle of
       reset, no transfer during reset, an access in the first cycle after
       it
   * - R6
     - A registered ``out_ready`` told the block of a transfer one cycle
       late. With ``out_ready`` high a beat was taken twice, shifting the
       picture by 4 pixels, or ``out_valid`` fell without a transfer.
     - serious
     - ``out_ready`` drives the output register's load enable and the
       queue's read side directly, about 90 flops with a 507 ps budget.
     - ``test=backpressure`` and ``test=stress``: random and bursty
       ``out_ready``, output held until taken, every beat compared and
       counted
   * - R7
     - The window shifts every slot, but the array read a patch over four
       cycles in the order 2c, 2c+1, 2c, 2c+1. In the third cycle pixel 64
       of a 128-pixel row got columns 63 to 67 instead of 62 to 66, so the
       second row of every beat was wrong.
     - serious
     - The schedule is pixel-major. A pixel's four phases are computed in
       its own slot, row 2y first.
     - ``test=workload``, every beat compared with the reference model
   * - R8
     - Clock gating covered about 84% of flops. About 1,040 flops of the
       input, line buffer, base, reconstruction, control and queue pointers
       and about 97 enable flops were ungated, against at most 685 allowed.
     - serious
     - Gating groups for the line-buffer read and write words, the base and
       reconstruction stages and the input unpack register. Enable flops
       are shared by groups with the same timing. Plan 92% gated.
     - Gated-flop count (``scripts/netlist_check.py``) on the synthesized
       and placed netlists. 6,566 of 6,705 flops gated (97.9%) in the run
       record "Placement of the complete RTL".
   * - R9
     - The coherence test needs an 8 x 26-bit product, and the compare stage
       as planned took about 810 of 889 ps.
     - minor
     - ``|A| + |B|``, Sxx + Syy and the coherence product get a stage of their
       own. As built, the class-to-weights path takes 9 cycles from column
       2pc+2 and 7 from column 2pc+3, within 13.
     - Assertion ``weight_latency`` in ``ksr_window``. Placed timing report
       of the classifier stages (run record "Placement of the complete
       RTL").
   * - R10
     - A run of ``in_cfg`` beats defined a packet, so back-to-back packets
       merged into one malformed packet.
     - minor
     - The header's target fixes the length. Packets may follow back to back,
       and ``in_cfg`` falling inside a packet makes it malformed.
     - ``test=config``: back-to-back packets, truncated packets, unknown
       targets
   * - R11
     - ``scan_en`` opened the SRAM clock gates while ``ce_in`` and
       ``we_in`` shifted pattern data, so scan shift wrote random words into
       the weight banks.
     - minor
     - The SRAM wrappers hold ``ce_in`` low while ``scan_en`` is high.
       Weights are reloaded after a scan test.
     - ``test=scan``: weights intact after ``scan_en``, then reloaded. Scan
       shift simulation with a check that no SRAM is enabled during shift
       (``make own-scan``, run record "Scan shift").
   * - S1
     - A pixel beat that arrived while ENABLE was 0 was refused, and it
       blocked the packet behind it that would have set ENABLE.
     - serious
     - Pixel beats are accepted and discarded while ENABLE is 0, and
       configuration beats are still decoded. The first pixel beat after
       ENABLE becomes active starts a frame.
     - ``test=config``, ``test=reset``
   * - S2
     - The end-of-frame flush was two slots short. The last output beat of a
       frame was completed only by the next frame's first columns.
     - serious
     - Two tail slots follow the second flush row. They pass the credit gate
       with the old frame's settings, and the second is charged one beat.
     - ``test=workload``, ``test=frames`` (back-to-back frames, last beats
       compared), ``test=backpressure``
   * - S3
     - Weight writes behind a frame's last pixel beat could reach the banks
       before the fetches of its last rows and change their weights.
     - serious
     - ``in_ready`` is held low from the last pixel beat until the frame's
       last weight fetch is issued. A set is idle from that point in the
       stream.
     - ``test=frames``: the set in use rewritten right behind a frame's
       last pixel beat
   * - S4
     - After a reset inside a configuration packet, the remaining data beats
       were decoded as headers.
     - serious
     - After reset, configuration beats are discarded until one beat with
       ``in_cfg`` low has been accepted. The sender sends one such beat
       before the first packet after each reset.
     - ``test=reset``: reset inside a weight packet, beats before the first
       pixel beat discarded
   * - D1
     - The fix of R3 keeps a copy of each frame setting in every stage that
       uses it. WIDTH and HEIGHT are read from the active registers by the
       input and control units instead. Case checked: a WIDTH or HEIGHT
       write during frame N goes to the shadow and reaches the active
       register only after ``frame_fetched``, when no slot of frame N is
       left before the classifier and the last beats need no count.
     - minor
     - No change. The active registers cannot change while a frame is in
       progress, so a copy would always equal them. Only the classifier
       keeps copies (STRENGTH, COHERENCE, WSET), because its last fetch
       comes after the input unit has finished the frame.
     - ``test=frames`` and ``test=config``: settings written during a
       frame, next frame compared bit for bit
   * - F1
     - The specification requires operand isolation on the multiplier lanes,
       but the scheme was not stated. As built, the lane operand registers
       load only with a valid pixel or weight cycle, and nothing showed that
       the lanes and the carry-save tree stay still in cycles without a
       pixel.
     - minor
     - No change of the logic. The scheme and the rules of the five gates of
       ``ksr_conv`` are stated in the specification, section "Operand
       isolation", and checked by assertions in ``ksr_conv``.
     - Assertions ``pixel_hold``, ``digit_hold``, ``count_hold`` and
       ``pixel_gate`` to ``final_gate`` in every run. ``make own-isolation``
       on the routed netlist: no change on the 874 operand nets and 12,823
       tree nets in 20,001 cycles of the idle window and 28,729 cycles
       without a pixel in ``test=hd1080`` (run record "Standard-cell
       power", section "Operand isolation").
   * - F2
     - Mutants 91 (first draw), 93 and 105 (second draw) and 100 (fourth
       draw) open a clock gate more often than its registers load, and
       survived as power only. Mutant 93 holds the output register's gate
       open in every cycle. The idle and 1080p60 power targets bound exactly
       this, and no check saw it.
     - serious
     - Every gate has a rule for the cycles in which it opens (specification,
       section "Clock-gate enables"). An assertion named after each gate
       outside the filter array compares its enable with the rule in every
       testbench run. No logic changed. The five gates of ``ksr_conv`` are
       asserted with its operand isolation (F1).
     - The gate assertions (``skid_cg`` to ``out_cg``) in all twelve runs.
       ``make own-gates`` holds each gate open in turn and replays mutants
       91, 93, 105 and 100, and 107 of the fourth draw, and every case
       fails on its assertion. The
       sign-off's mutant runs simulate the mutated design without the RTL's
       assertions, so these mutants still survive there (run record "Mutant
       survivors").
   * - F3
     - The worst hold path at FF ended at line-buffer SRAM write data
       (``u_linebuf.u_lb0.u_ram/wd_in[90]``) with 10.0 ps of slack, and 155
       SRAM inputs had less than 20 ps. The SRAMs have typical views only,
       and the 10% derate on them covers the spread of the path, not the
       macro's own hold time at FF, which no view gives.
     - moderate
     - The layout flow's constraints give the SRAMs' clock pins 20 ps more
       hold uncertainty than the clock (28 ps in place of 8), so every
       repair stage holds each SRAM input to at least 20 ps at FF. Setup
       uncertainty at those pins stays at 27 ps. The sign-off's modes keep
       the plain figures.
     - ``make own-sram`` on the sign-off's parasitics: every SRAM input at
       least 20 ps of hold at FF (worst 26.7 ps) and setup met at SS (worst
       302.7 ps), run record "SRAM input hold"
   * - E1
     - The new cases needed a thirteenth bench run (``test=bilinear``), and
       the sign-off allows twelve, which release 1.0 already has. Leaving the
       cases out left the forcing logic untested and its mutants alive.
     - serious
     - The cases go into existing runs. ``test=frames`` alternates BILINEAR
       over ten back-to-back frames, with changes written during a frame,
       and requires the weights to change the last beat before and the
       first beat after each change of mode. ``test=reset`` checks the
       default after a reset in a bilinear frame, and ``test=config`` writes
       0x06 and 0x07. ``+bilinear`` on ``test=workload`` runs the workload
       with BILINEAR set, and only the power script passes it.
     - The release 1.1 sign-off's bench, coverage and mutant draws on the
       patched copy (run record "Release 1.1 ECO"). Six planted faults
       (no forcing, 0x07 decoded, wrong default, no reset, wrong bit, the
       flag taken from the active register instead of the data) each fail
       at least one run.
   * - E2
     - Synthesizing the changed units and applying the difference renames
       every gate of the unit, so the difference removes tens to hundreds
       of start cells, and the ``[frozen]`` placement check fails.
     - serious
     - The netlist edit is written by hand from the patched RTL (specification,
       section "Release 1.1"): 9 flops and 36 gates and a buffer, with one
       AND gate at the existing D pin of each of the 22 residual flops. No
       start cell is removed, resized or moved. ``files.synth`` of the ECO
       sign-off is a whole synthesis of the patched RTL.
     - The release 1.1 sign-off's ``frozen``, ``equiv``, ``rtl`` and
       ``goals`` (cells added at most 45, none removed, resized or moved).
       The ECO script also checks each new flop's next-state function
       against its RTL expression before placement.
   * - E3
     - About 16 new flops stitched into one chain made it 575 flops against
       558 and 559, which fails the balance of the floorplan and scan check.
       Non-scan flops break full scan, and renewing the committed chain file
       of release 1.0 breaks its ``[[rebuilt]]`` check.
     - serious
     - Every added flop is an SDFH scan flop. The nine go one each into the
       three chains of 558 and six of the chains of 559, after the chain
       flop nearest to each, so the chains hold 559 or 560. The views of
       release 1.1 are written under their own names, with ``[[rebuilt]]``
       entries in its own configuration.
     - The scan shift simulation through all twelve chains of the ECO
       netlist and the floorplan and scan check on the ECO layout (run
       record "Release 1.1 ECO"). ``make signoff`` still passes release
       1.0's ``rebuilt`` on views/.
   * - E4
     - Nothing checked that the views already in the chip still hold. The
       incremental route can move neighbouring wires and the clock wires
       near the port registers, which shifts the Liberty arcs, while the
       ``[frozen]`` clock tree (cells, places and sinks) still passes.
     - serious
     - The ECO's LEF must equal release 1.0's, as a ``[[rebuilt]]`` entry
       of the ECO configuration. The SS and FF Liberty arcs of both
       releases are compared, and the integration notes say which views
       the chip needs.
     - The ECO sign-off's ``rebuilt`` (LEF equal), the Liberty comparison
       of ``make eco-liberty-diff``, and the clock and SRAM-input scripts
       on the ECO layout (run record "Release 1.1 ECO").
   * - E5
     - Address 0x06 was unused in release 1.0, and its runs write there
       (``test=config`` writes 8, ``test=stress`` random values to 0x06 to
       0xFF). The release 1.0 runs therefore set BILINEAR on the patched
       design, and passing them no longer shows that the design with
       BILINEAR clear is release 1.0.
     - serious
     - The patched model follows the writes. A proof shows that the patched
       RTL with its active BILINEAR held at 0 is equal to release 1.0.
     - ``make eco-proof``: the patched RTL with the active BILINEAR held at
       0 and the release 1.0 RTL are both proved equal to the synthesized
       netlist of release 1.0. With the register held at 1 the checker
       finds no proof (exit 2, no trace), run record "Release 1.1 ECO".
   * - G1
     - Faster cells, synthesis options or new straps for the speed grade
       would rerun release 1.0 from synthesis, since one threshold list, one
       synthesis script, the common settings and the constraints at 889 ps
       feed every stage's sums. Release 1.0's final DEF would then differ
       from R8's, which fails its ``[[rebuilt]]`` views and ``record`` and
       breaks the release 1.1 ECO, a hand edit by instance name on that DEF.
     - serious
     - The speed grade is built by ``make GRADE=1g25`` (or ``make
       1g25-TARGET``) in build/koala_sr_1g25. Its threshold list, synthesis
       options and cells kept out, its constraints at 800 ps (which source
       the common port constraints) and its settings file (read after the
       common one) are set only in that call, and no stage of release 1.0
       or 1.1 sums or reads them. The hooks that read them are empty for
       release 1.0.
     - Release run R15 (run record "Releases"): the final DEFs of release
       1.0 and 1.1 keep the SHA-256 of R8 and R9, and both sign-offs give
       ``SIGNOFF PASS``. The rebuild after the hooks went in (run record
       "Release 1.2 speed grade") gave the same two DEFs.
   * - G2
     - The own power, SRAM and port scripts ran the netlist bench without
       ``+period_ns`` (the bench defaults to 0.889 ns) and read the 889 ps
       constraints, so the speed grade's full-load, idle and 1080p60
       figures would come out about 10% low and the SRAM setup check 89 ps
       optimistic. Idle and full load agree with each other, so nothing
       shows it.
     - serious
     - Every RTL and netlist run of the own scripts takes the period of the
       release it measures (``+period_ns=0.8`` for the speed grade) and its
       own constraints, and the power script fails unless the idle window
       is 20,000 periods (16,000 ns at 800 ps).
     - ``make own-1g25``: the power record gives the window in ns and the
       period. The window check was seen to fail on a run at the wrong
       period (run record "Own scripts of the speed grade").
   * - G3
     - The new lock holds files that the release 1.0 and 1.1 commits lack,
       so those commits no longer pass ``lock`` on their own, and the locked
       pending row ``*`` would let a broken 1.0 or 1.1 rebuild pass as
       ``SIGNOFF OPEN`` with exit 0.
     - serious
     - Every release is signed off again from the head of main, whose ``make
       signoff`` builds and signs off all three. Pending rows may be written
       only under the speed grade's name, and releases 1.0 and 1.1 must
       give ``SIGNOFF PASS``.
     - Release run R15 from a clean clone: three configurations, releases
       1.0 and 1.1 at ``SIGNOFF PASS`` with tb/pending empty.
   * - G4
     - The drop was 2.51% on VSS at 1.125 GHz; at 1.25 GHz about 2.79%
       before faster cells, upsizing and hold buffers, and the late remedies
       are closed: M8, M9 and the bumps are fixed by the LEF, every M6 and
       M9 crossing has a stack, wider stacks broke M7.W.2, and the VSS hot
       spot near (142, 15) um lies in the west weight-bank channel, where
       M6 tracks are already short.
     - serious
     - The grid was settled before the speed grade's first layout, in its
       own settings: M5 straps 0.216 um wide in place of 0.12, and the M6
       straps of the logic band, above the macros and away from that
       channel, 0.544 um in place of 0.288. The speed grade uses no SLVT
       cell, so none adds leakage near the hot spot.
     - The sign-off's ``ir`` on the speed grade (run R14): VSS 2.51% and VDD
       1.57%, under the working budget of 2.8% and the limit of 3%, with the
       worst point recorded; the grid options tried, with their drops and
       track cost, in run record "Release 1.2 speed grade".
   * - H1
     - Spare scan flops with tied clocks stand in no chain, so the floorplan
       and scan check fails "scan flops in no chain" and the scan-shift
       script stops on a scan flop on no chain; plain spare flops fail "not
       a scan flop"; spares made before scan stitching are stitched into
       chains that cannot shift.
     - serious
     - The spares are made in the derivative's own stage after stitching and
       before repair (``flow/spares.tcl``): 30 clusters, gates and
       ties dont_touch, flops free with CLK, SE, SI and D tied. The check
       and the scan-shift script set ``spare_*`` flops aside by name, print
       their count, and fail unless each has CLK, SE and SI tied and no
       load; the derivative's constraint check sets its unclocked spare
       flops aside by name and fails on any other.
     - The check on the derivative's placement (30 spare flops, 270 spare
       gates, 30 ties, 12 chains, pass) and the scan shift of its netlist
       through 12 chains (run R16, ``make own-compact``). The check's
       self-test: an ordinary tied flop on no chain, a spare flop with its
       clock on a clock net and one whose QN drives a gate each fail, in
       the check and in the scan-shift script; a good spare cluster passes
       both.
   * - H2
     - The floorplan check held every build to release 1.0's 60%
       utilization cap; the derivative starts at 67.8% and ends above 70%,
       so it fails on its first placement, and no outline within 27,630 um2
       can start at 54%.
     - serious
     - The derivative's outline rule (1.5:1, whole rows and sites, release
       1.0's margins, die at most 27,630 um2) takes the place of the
       starting utilization for this level only: the settings give the
       largest die area, the outline script takes the largest such die,
       and the check holds the settings' rows and sites, the margins, the
       aspect and the die area, and prints the utilization without a cap.
       Releases 1.0 to 1.2 keep the cap.
     - The check on the derivative in CI (``make GRADE=compact check``:
       496 rows by 3,723 sites, die 27,556.6 um2). Self-test: release 1.0's
       build with a utilization over its cap still fails ("utilization
       0.613 over 0.60"), and the derivative's with a die over its limit
       fails.
   * - H3
     - The check read only the common settings, so it tested the derivative
       against 10 and 15 um lanes, 2 um halos and release 1.0's zones: with
       release 1.0's macro order the fifth line buffer ends at x = 104.7 um,
       beyond the west half, and narrower lanes fail "pin channel narrower
       than 10 um".
     - serious
     - The check reads the build's own settings after the common ones, as
       the stages do. The derivative's settings hold its lanes (8.4 um),
       bank channel (15 um), halos and macro zones, which the check holds
       in place of the west and east halves.
     - The check passes on the derivative's placement (run R16). Self-test:
       a macro moved out of its zone fails on the derivative's build ("...
       outside its zone"), and on release 1.0's a line buffer beyond the
       west half still fails.
   * - H4
     - DRC coverage was planned as 74 uniform windows a draw. The
       derivative's die has 294 windows and a smaller draw (59), and the
       draws favour windows with many wires, so a uniform estimate
       overstates coverage; release 1.2's "about 150 left out" was an
       estimate of the same kind.
     - serious
     - The windows that each draw took are read from the check's own folder
       (``scripts/drc_coverage.py``), and both layouts are drawn until fewer
       than ten windows are untaken or twenty draws have run
       (``scripts/drc_draws.sh``); the windows left are listed by place as
       unchecked.
     - The coverage record of release 1.2's and the derivative's layouts
       (runs/drc_coverage.rst): windows, draws, untaken windows by place.
   * - I1
     - The flow routes clocks on M4 to M7 and signals on M2 to M7, so a clock
       leaf that gains a spare flop, and the FIXED and class nets from the
       configuration unit and classifier to the weights unit, already have
       shapes on V5 to M7. Destroying and rerouting each changed net, as a
       plain ECO round does, rewrites them and breaks the held masks; a
       rerouted leaf also moves every other sink's arrival.
     - serious
     - Every existing shape of a changed net stays. The old net is cut at
       the moved pin (its shapes on the pin and the stub left dangling,
       within a micron), and the new branches are routed on M2 to M5 in a
       scratch session where every old wire is a special wire of its own
       net, meeting the old wiring at a terminal on its nearest segment.
       A net whose only wires served the moved pin is routed anew.
     - Sign-off ``frozen`` with V0 and V5 to Pad in ``layers``, 0 changes
       (run R19). The own clock script's comparison of every other sink of
       the three changed leaves with release 1.3's arrivals.
   * - I2
     - ``addr_q`` takes ``fetch_addr`` on a fetch and the pending write
       address otherwise. A mask on ``addr_q`` would send every weight
       write made during a FIXED frame to class 0; ahead of the mux it sits
       on the paths from the classifier to ``addr_q``, whose slack no
       stage-report group gives.
     - serious
     - The mask is on the fetch leg only. The slack of the paths from
       ``angle_q``, ``strong_4_q`` and the coherence compare to ``addr_q``
       at SS was read from release 1.3's layout before a cluster was
       chosen: 145.7 ps or more (``make fixed-class-paths``).
     - Bench case in the ``fixed`` test (run after ``config``): classes 1
       to 15 of an idle set written during a FIXED frame, read back by
       frames with FIXED at 0; a copy of the RTL with the mask on
       ``addr_q`` fails it. Sign-off setup at SS on those paths (run R19).
   * - I3
     - The plan gave release 1.4 only its new tests, but the locked
       ``config`` test writes 1 and 0xFFFFFFFF to 0x07 and ``stress``
       random values to 7 to 255, as no register, so the locked tests
       would not run on the RTL that decodes 0x07.
     - serious
     - CI builds the doubly patched copy and runs ``signoff run
       signoff/koala_sr_compact_eco.toml --only lock,design,bench``; the
       patched model follows writes to 0x07. With its active FIXED held at
       0 the patched RTL is proved equal to release 1.1's patched RTL.
     - CI's bench of release 1.4; ``make fixed-proof`` (held at 0: exit 0,
       as release 1.1's RTL; held at 1: not proved, exit 2), recorded in
       runs/compact_eco.rst.
   * - I4
     - "``nets_rerouted`` must equal the map's count" cannot hold: the map
       has one row per pin change, a net feeding several gates is several
       rows and one net, a cut net is one row and two nets, and each used
       cluster's tie net changes but shows only as an old net.
     - serious
     - The stage prints the set of distinct changed nets, the tie nets
       included; ``nets_rerouted`` must equal its size and match its list
       by name.
     - The stage's list of 45 nets beside the sign-off's ``frozen``
       figures (45 nets rerouted) in runs/compact_eco.rst.
   * - I5
     - ``--release`` two at a time makes five runs three rounds of 39 to
       45 minutes after a ``make signoff`` of about 155 minutes, about 4.6
       to 4.8 hours unloaded, and a release run with that pattern (R17)
       was cut off.
     - serious
     - The five ``--release`` runs go at once at three threads each, after
       one run's peak memory is checked against the machine's, with
       nothing else running.
     - The release run's record with its start and end times
       (runs/release.rst).
   * - J1
     - The router's power recovery sizes a cell down when its extra delay
       fits the path's slack and tests neither slew nor load. Release 1.3's
       worst slew is already 308.8 of 320 ps on a hold buffer, and a buffer
       that repair sized up for slew on a long net into an SRAM input, with
       about 198 ps of setup slack, would drop a size and break
       ``electrical``. The plan's only guard was setup at +20 ps.
     - serious
     - Recovery (the setting ``eco_recover_power``) is followed by slew and
       capacitance repair and by hold repair at both corners in the same
       stage, and no lever may leave a slew or load worse than release
       1.4's worst.
     - Sign-off ``slack``, ``clocks`` and ``electrical`` of the trial with
       recovery (L3: worst slew in the record) and of the signed-off layout
       (run R21), runs/compact_lp.rst.
   * - J2
     - The goal read the unlocked configuration's ``[power]`` workload, mode
       and corner (a corner at 0.63 V cuts the figure by about a fifth with
       no saving), and the plan spoke of the block's share of the chip's
       budget while the figure counts standard cells only: a tenth of the
       whole block would have needed 21.7% from the cells, since the SRAMs'
       22.7 mW stay.
     - serious
     - The locked limits set ``mode = "func"``, ``workload =
       "test=workload"`` and ``corner = "TT"``, and release 1.5's
       configuration sets none of them. The request is the standard-cell
       budget at full load, with the SRAM allowance unchanged.
     - Sign-off ``goals`` on ``cell_power_mw`` (``power_mw -
       macro_power_mw``) at most 17.40 mW (run R21: 16.405 mW).
   * - J3
     - The fallback for a change of when a register loads was an assertion
       in the testbench, but the sign-off's ``design`` check refuses a
       bench that reaches into the design, and the locked bench has no
       hierarchical reference and uses its twelve runs already.
     - serious
     - The assertions go into the patched RTL module (``ksr_weights``): the
       pair select holds without a step, flips at a step and clears at a
       load, and the pair that the array sees and the pair that waits
       follow release 1.4's swapping registers at every edge outside scan
       shift.
     - The locked bench on the patched copy (CI and run R21) and the
       patch's mutants (``make own-lp-mutants``: 17 of 17 killed, each
       failing run naming the assertions that fired, among them a planted
       select that flips on every cycle, which no port-level test saw).
   * - J4
     - Folding flow/compact back changes scripts that releases 1.0 to 1.3
       read. A fold that moved one cell of release 1.3 would rebuild
       release 1.4 on the moved base, and its ``frozen`` check, which
       compares with the rebuilt start, would still pass, so all six
       releases would pass while release 1.4 was no longer a metal-only
       change of the built base.
     - serious
     - The final DEF sums of releases 1.0 to 1.4 are committed
       (doc/final_def_sums.sha256), ``make signoff`` compares them, and the
       folds and every common-script change were made and the five releases
       rebuilt and compared before release 1.5's own layout work.
     - ``make final-def-sums`` (five sums equal after the folds and again
       after the last common-script change); ``make
       final-def-sums-selftest`` fails the comparison on one wrong digit;
       the release run's sums (runs/release.rst).
   * - J5
     - "779 hold buffers in release 1.3 against 323 in release 1.0"
       compared the ECO stages alone: release 1.0's predate the SRAM hold
       margin, and the clock-tree stage's buffers are in neither count, so
       the lever's reach was not shown.
     - minor
     - Hold buffers are counted by name on both final netlists from every
       stage that adds them before the lever is ranked.
     - The breakdown of runs/compact_lp.rst: 4,319 hold buffers in release
       1.4 (1,908 tree, 1,632 global route, 779 ECO; 0.469 mW) and 4,279 in
       release 1.0.
   * - K1
     - Four locked runs (``frames``, ``config`` and ``stress`` at seeds 1
       and 2) put random bits into every field that release 1.5 ignores.
       Weight headers are ``{4'h2, ignored[27:0], address[7:0]}``, and WSET
       writes carry random bits above ``[1:0]``. The derivative reads header
       bit 8 and WSET bit 2, so about half of each set's words would land in
       set s + 4 and half of the frames would select it, and the scoreboard
       would stop on a class that the stimulus never wrote. Listing the
       cases as misses cannot help, because the bench check needs BENCH
       PASS and the locked pending row gives only SIGNOFF OPEN, which a
       release run refuses. Software for release 1.5 may set both bits.
     - serious
     - ``eco/eight_sets.patch`` makes one edit to the locked stimulus in the
       copy, which starts header noise at bit 9 and WSET noise at bit 3.
       The patched model follows both bits in every run, and the
       derivative's own cases cover them. The specification records the
       edit as the only change to the locked stimulus, and the interface
       document states that older software setting either bit is not
       compatible.
     - CI's bench run of the derivative (``signoff run
       signoff/koala_sr_sets8.toml --only lock,design,bench``, all twelve
       runs at BENCH PASS), and a planted mutant that drops header bit 8
       failing a case of the derivative.
   * - K2
     - The common scripts assumed four ``fakeram7_64x256`` banks. The macro
       stage checked for four and placed them by index modulo 2, which
       would stack ``u_wb1`` on ``u_wb0`` up to about y = 169 um against a
       core top near 134.7 um. The grid, the floorplan check, the Makefile
       and the own power and gate scripts named the old macro or four
       banks. A change of them in place could move a cell of releases 1.0
       to 1.5, and the plan had not repeated the order of J4.
     - serious
     - The bank count, the master and the placement become settings that
       the derivative's settings file changes. Those common-script changes
       come first, and releases 1.0 to 1.5 are rebuilt and compared with
       their committed sums before the derivative's own layout work.
     - ``make final-def-sums`` after the common-script changes, and the
       derivative's floorplan check passing on its placement and failing
       once on a planted overlap.
   * - K3
     - Release 1.5's pair select is held only by its assertions, since its
       proof against release 1.4's RTL ended without an answer. A waiting
       pair loaded one cycle after the shown pair breaks ``waiting_cg``,
       ``pair_loaded`` and ``pair_swapped``, and one more cycle on the
       pixel side changes ``weight_latency``, ``column_cg``, ``first_cg``
       and ``second_cg``. Dropped or loosened, they would leave the
       derivative's weight path without a check.
     - serious
     - The waiting pair loads one cycle after the shown pair, and the pixel
       side is unchanged (specification, section "Release 1.6"). Each
       assertion that this breaks is restated in ``eco/eight_sets.patch``
       for the new timing and none is dropped. New assertions check the
       two reads, the wait of a write and the waiting pair's load, and
       each restated or new one must fail once on a planted edit.
     - The patch's assertions firing on planted edits in the project's own
       mutant script, and the patched runs passing with them in.
   * - K4
     - The sign-off takes at most twelve bench runs and the locked bench
       uses twelve, so cases added as new runs would never run. The bench
       time against the design file's limit was not recorded.
     - minor
     - The new cases join existing runs of the copy, and the bench time is
       measured and stated.
     - The bench record of the derivative's runs with their times.
   * - K5
     - The allowance of 5.0 mW per bank departs from the requirements'
       2.5 mW per weight-bank SRAM. It keeps the 10 mW total and assumes
       the same energy per read in a macro of four times the words, since
       the kit's Liberty views differ only in area and address width. All
       17.5 mW of SRAM allowance enters at the south edge, against 12.5 mW
       there in release 1.5.
     - minor
     - The documents mark the allowance as an estimate. The drop on both
       rails is judged with ``--only ir`` on the first routed layout
       against a working budget of 2.8%.
     - Sign-off ``ir`` of the derivative at or under 3% per rail, with the
       worst point recorded.
