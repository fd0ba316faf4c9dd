SRS covariance assembler design review
======================================

These are the findings on the architecture, each with the change it made to
the specification and the test or run that checks it. Each finding comes with
a case worked through the specification that shows the fault. Row R7 also
records a fault of the readout RTL that a bench run found later (commit
2da2703). Cases are given at K = 3, the value of ``TRACKED_BEAMS`` as built,
except where the fault only exists at the planned K = 4. Bench runs are named
by their ``+test=`` argument, with the case they play where it is not their
own.

Findings on the specification
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - A write leaves the request, seen and acknowledge toggles at 1. When
       ``rst_n`` alone clears the core half, the fabric half still holds its
       request, so the core repeats the old write after release and the next
       real access completes at once with stale data. ``s_ahb_hresetn`` alone
       fails the same way from the other side.
     - high
     - Either reset clears the handshake, and the ``hclk`` side answers ERROR
       while it sees the core in reset. The interface states the outcome for
       an access caught at each step by each reset, and the minimum reset
       pulse widths under which this holds.
     - ``rst_core`` (``merge_sets`` case), ``rst_ahb`` (``forget2`` case)
   * - R2
     - A readout of port 31 reads entries 0 to 2 in one frame. Merges then
       take every free slot for 32 frames, so entries 3 to 5 are read after
       the merge of port 31, in the new beam order, while ``cov_tuser``
       carries the old set.
     - high
     - The two free read slots of a frame go to one requester. A readout
       reads all entries in the same frame and takes the beam set when the
       frame is granted.
     - ``readout_live``, ``stalls`` (``readout_live`` case)
   * - R3
     - Old set {1, 10, 11} and new set {10, 11, 20} move old entry 5 in bank 2
       to new entry 3 in bank 0. Read in the last free slot of a frame, it had
       one cycle for the macro, the forwarding select, a 32-bit subtract, the
       re-index select and the wire across the channel before the first write
       slot.
     - high
     - A merge reads in frame F, computes from registers in F+1 and writes in
       F+2. A new merge can still start in every frame.
     - ``make loops`` (bank loops at SS with OCV), full sign-off run (setup
       at SS, which times the merge compute path with every other register
       path), ``merge_sets``
   * - R4
     - ``s_ahb_hresetn`` is released and the master starts a write in the
       next cycle. A two-flop release still holds the slave in reset at the
       edge that samples the address phase, so the write is lost with an OKAY
       response.
     - high
     - ``s_ahb_hresetn`` resets the ``hclk`` registers directly, since
       AHB-Lite releases it synchronously, and is timed as an AHB-Lite input.
       Only its copy for the core passes a synchronizer.
     - ``rst_ahb`` (write in the first cycle after release, read back)
   * - R5
     - At the planned K = 4, sized from the synthesized area, the die is
       100.6 x 140.8 um. A column of the five covariance macros is 140 um tall
       and leaves 0.8 um for halos and margins.
     - high
     - No column holds more than four macros. Covariance banks 0 and 1 stand
       mirrored against the power column, and the others stand across the
       channel (bank 2 alone at K = 3). The outline at RTL freeze comes from a
       placed run with scan and repair in.
     - floorplan check in CI
   * - R6
     - The macro needs 55 ps of hold (typical view plus 10%) and 8 ps of
       uncertainty at FF, while an LVT scan flop gives 27 to 42 ps of
       clock-to-output. The 546 macro inputs of seven macros miss by 21 to
       36 ps, which would take about 1,100 to 2,700 delay cells at the pin
       faces, some on the accumulator loop. These figures are hand
       estimates made before any layout, with the clock-to-output taken
       from the Liberty tables at FF.
     - medium
     - Each macro's clock pins are clocked about 40 ps ahead of the bank's
       flops. A pin that still needs repair gets its own copy of R1, so no
       delay cell lands on the loop.
     - full sign-off run (hold at FF). ``make design-report`` reports the
       macro clock lead at SS and FF.
   * - R7
     - With one-vector hops on 32 interleaved ports a merge waits in every
       frame and takes both free read slots, so ``cov_req_ready`` never
       rises.
     - medium
     - A readout counts every slot decision after its acceptance that does
       not grant it, up to 64, and from then on takes the next frame in which
       its port is free, sampled in phase 3.
       This replaced the alternating grants of the first specification (case
       A below). The merge queue holds 32 entries, one per port. An earlier
       version of the readout RTL counted only frames in which the readout
       asked and sampled its port too late, and starved readouts once the
       merges lagged 20 frames.
     - ``hopend_burst`` second section: 2,560 vectors of one-vector hops on
       all ports with a request always waiting, every first result beat
       within 416 cycles of acceptance. The earlier version fails it
       (readout-starvation record, readout RTL before 2da2703).
   * - R8
     - 813.8 - 25 - 239.8 - 25 - 10 leaves 514 ps, and the 5% data derate
       leaves about 490 ps of library delay for the loop, not 510. The port
       rows left out the capturing setup, the 40 ps offset of port registers
       and OCV on the insertion delay.
     - medium
     - The specification derives all budgets with these terms. The early
       macro clock brings the loop back to about 528 ps.
     - ``make loops`` (each bank's loop at SS with OCV and its SLVT cells),
       placement record (bank loops and port groups at placement)
   * - R9
     - I² + Q² of an 8-bit beam reaches 32,768, so two full-scale vectors
       saturate a power word. With four saturated beams the tie-break keeps
       beams 2, 5 and 9 and drops beam 21 whatever its real strength, and the
       seeds come from the saturated value.
     - medium
     - None in the architecture, because the specification's requirements
       set the formats. The specification places the binary point of the
       power beam with this in mind and states the level at which ranking is
       lost.
     - ``saturation``
   * - R10
     - A selector built from the hop-end text would see only the power words
       at address 2p, beams 0 to 15, and would never keep a beam of
       polarization 1.
     - low
     - A hop end reads eight power words, two from each power bank over the
       four phases.
     - ``merge_sets`` (a hop whose strongest beams lie in polarization 1)
   * - R11
     - If K = 4 synthesizes to 58,000 cells and K = 3 to about 6,000 fewer,
       the sizing rule picks K = 3, with seven macros, three readout beats and
       15 bits of beam indices.
     - low
     - None to the rule, because the specification's requirements let the
       architects choose K from three to five within ten macros. The choice
       uses placed counts, and the RTL, port widths, bank map and floorplan
       script follow K. K = 3 was chosen by this rule.
     - run record of the first placement

Later findings
--------------

Two more faults were found in the specification after the findings above.
Both changed the architecture and are fixed in the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - A
     - Readout traffic stalls the full-rate input at every hop end. With
       alternating grants and a readout always waiting, merges start only in
       every second frame. When all 32 ports end a hop in one round, the
       merge of port 31 finishes about 64 frames after the first hop end,
       while its next vector is due 32 frames after its last.
     - high
     - Merges have priority. A readout counts every slot decision after its
       acceptance that does not grant it, and after 64 it takes the next frame
       in which its port is free.
     - ``hopend_burst``, ``readout_hold`` (``hopend_burst`` case with a
       result beat held)
   * - B
     - ``s_ahb_hresetn`` may be asserted between ``hclk`` edges, since
       AHB-Lite makes only its release synchronous. The cleared request
       toggle can then cross into ``clk`` a cycle before the reset copy and be
       taken as a new write of zero into CTRL.
     - high
     - Each side passes the synchronized toggle of the other side through two
       more flops, cleared by its own copy of the other reset, so the reset
       copy always arrives first. The request toggle is cleared from
       ``hresetn_q``, the one flop that samples the pin for the handshake and
       starts the ``clk`` side's copy. On the ``clk`` side the acknowledge
       toggle is cleared by the core reset or the synchronized
       ``s_ahb_hresetn``, and the two flops by the synchronized
       ``s_ahb_hresetn`` until two ``clk`` edges after its release, since
       the last clearing of the request toggle leaves ``hclk`` on the edge
       that releases the copy. On the ``hclk`` side the two flops are cleared by
       the synchronized ``rst_n``, and after ``s_ahb_hresetn`` until the
       fourth edge after the last at which ``hresetn_q`` shows it, and no
       access is issued before then, so an acknowledge raised before the
       reset never completes an access after it (specification, Registers
       and resets).
     - ``rst_ahb``, with the reset asserted between ``hclk`` edges, also
       behind a write that the core may have served and with the first
       access on the first edge after release, and the white-box run
       ``rst_ahb +late_reset_sample``, which makes ``hresetn_q`` take a fall
       just ahead of an edge one edge after the slave's other flops, holds
       the first flop of the request synchronizer over one ``clk`` edge after
       a release that ``hresetn_q`` showed on one edge, and checks that every
       serve matches one issued access. A late synchronizer stage shows in
       neither simulation nor static timing unless it is forced, so the fix
       rests on the flop count above and the minimum reset pulse widths of
       the interface.

Findings on ECO 1
-----------------

These findings are on the plan of ECO 1, the register-file clock gates of
release 1.4, and each was fixed in the plan before the ECO was built.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R12
     - The first plan fed each gate from the net that drives its macro pin,
       the macro's BUFx4 at a tree tap up to 45 um away, and changed nothing
       else. An ICGx1 into the 25 fF pin adds 65.6 ps at FF and 143.6 ps at
       SS, while the buffer, with 45 fF less load, gains 27 and 58 ps. The
       macro clock then arrives 28 to 38 ps later at FF and 73 to 84 ps later
       at SS. At FF the data at the macro inputs changes 29 to 54 ps after the
       macro's edge, where about 63 ps are needed, and all 546 driven pins
       miss hold by 10 to 35 ps. At SS the loop from the macro to R1 falls
       from +98.9 ps to about +8 to +19 ps.
     - high
     - The two gates replace the macro's buffer on the same tap net, each
       driving one pin, and are ICGx4 cells. Into the pin and 45 um of wire
       an ICGx4 takes 33 ps at FF and 69 ps at SS, against 52 and 109 ps for
       the BUFx4. The tap is chosen again for the gate's delay, so that the
       pins lead their bank's flops by about 40 ps at SS and FF.
     - Run record of release 1.4, with the lead of both clock pins of every
       macro at SS and FF before and after the ECO, hold at FF in the
       sign-off of level ``sca_eco1``, and ``make loops`` on the ECO's
       database
   * - R13
     - An ICGx1 into the 25 fF pin gives the macro clock an edge of 133 ps at
       FF and 291 ps at SS. The macro is characterised for clock slews of 9
       to 227 ps, and the gate reaches its own limit of 320 ps with only
       2.5 fF of wire.
     - low
     - The ICGx4 of R12.
     - Slew at every macro clock pin at SS, in the electrical check of the
       sign-off of ``sca_eco1`` and in the run record of release 1.4
   * - R14
     - ``sca_acc_bank`` connects ``u_ram`` by port name, so a ``test_mode``
       input added to ``sca_ram_64x64`` alone is left open. The test enable
       of the gates floats (z in RTL, undriven in the netlist) and the
       structure check fails. Tying it low instead would make the macro
       clocks in shift depend on scan data.
     - low
     - The RTL patch also connects the bank's ``test_mode`` to ``u_ram``.
     - Structure in the sign-off of ``sca_eco1``, and the scan shift
       simulation on the ECO's netlist
