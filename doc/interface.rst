SRS covariance assembler interface
==================================

The block runs on two clocks. Everything but the AHB-Lite slave runs on
``clk`` at 1228.8 MHz in four-cycle frames, whose cycles are numbered 0 to 3
by a phase counter that the core reset clears. The AHB-Lite slave runs on
``hclk`` at 400 MHz, asynchronous to ``clk``, and reaches the registers in the
core through a toggle handshake. Channel estimates enter on the west edge.
Results and register accesses use the east edge, and the downlink bus crosses
from the north edge to the south edge.

Widths below are for ``TRACKED_BEAMS`` K = 3, with E = 6 covariance entries
per port. The data formats, the beam order and the arithmetic are those of
the specification (SRS covariance assembler).

Ports
-----

Port delays count from the mean clock arrival at the registers, and their
minimum is 0. Every port is modelled with a BUFx2_ASAP7_75t_L driver and a
5 fF load.

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 7 7 9 43

   * - port
     - bits
     - dir
     - edge
     - clock
     - delay (ps)
     - meaning
   * - ``clk``
     - 1
     - in
     - west
     -
     -
     - core clock, 813.8 ps
   * - ``rst_n``
     - 1
     - in
     - west
     - none
     - asynchronous
     - core reset, active low
   * - ``hclk``
     - 1
     - in
     - east
     -
     -
     - AHB-Lite clock, 2.5 ns, may stop between accesses while neither reset
       is asserted
   * - ``s_axis_srs_tdata``
     - 256
     - in
     - west
     - ``clk``
     - 300
     - one beat, eight I/Q elements of one row of one polarization
   * - ``s_axis_srs_tvalid``
     - 1
     - in
     - west
     - ``clk``
     - 300
     - beat valid
   * - ``s_axis_srs_tready``
     - 1
     - out
     - west
     - ``clk``
     - 300
     - beat accepted, from a register
   * - ``s_axis_srs_tlast``
     - 1
     - in
     - west
     - ``clk``
     - 300
     - expected on beat 3 only, checked but not used to count beats
   * - ``s_axis_srs_tuser``
     - 7
     - in
     - west
     - ``clk``
     - 300
     - {hop_last, hop_first, port[4:0]}, taken from beat 0
   * - ``cov_req_valid``
     - 1
     - in
     - east
     - ``clk``
     - 360
     - readout request
   * - ``cov_req_ready``
     - 1
     - out
     - east
     - ``clk``
     - 360
     - request accepted
   * - ``cov_req_port``
     - 5
     - in
     - east
     - ``clk``
     - 360
     - port to read out
   * - ``cov_tdata``
     - 128
     - out
     - east
     - ``clk``
     - 360
     - two covariance entries per beat
   * - ``cov_tvalid``
     - 1
     - out
     - east
     - ``clk``
     - 360
     - result beat valid
   * - ``cov_tready``
     - 1
     - in
     - east
     - ``clk``
     - 360
     - result beat taken
   * - ``cov_tlast``
     - 1
     - out
     - east
     - ``clk``
     - 360
     - last beat of a result
   * - ``cov_tuser``
     - 5K = 15
     - out
     - east
     - ``clk``
     - 360
     - beam set of the result
   * - ``s_ahb_hresetn``
     - 1
     - in
     - east
     - ``hclk``
     - 1100
     - AHB-Lite reset, active low, released synchronously to ``hclk``
   * - ``s_ahb_hsel``
     - 1
     - in
     - east
     - ``hclk``
     - 1100
     - slave select
   * - ``s_ahb_haddr``
     - 12
     - in
     - east
     - ``hclk``
     - 1100
     - byte address
   * - ``s_ahb_hwrite``
     - 1
     - in
     - east
     - ``hclk``
     - 1100
     - write when high
   * - ``s_ahb_htrans``
     - 2
     - in
     - east
     - ``hclk``
     - 1100
     - transfer type
   * - ``s_ahb_hsize``
     - 3
     - in
     - east
     - ``hclk``
     - 1100
     - ignored
   * - ``s_ahb_hwdata``
     - 32
     - in
     - east
     - ``hclk``
     - 1100
     - write data
   * - ``s_ahb_hready``
     - 1
     - in
     - east
     - ``hclk``
     - 1100
     - previous transfer complete on the bus
   * - ``s_ahb_hreadyout``
     - 1
     - out
     - east
     - ``hclk``
     - 1100
     - this slave's transfer complete
   * - ``s_ahb_hresp``
     - 1
     - out
     - east
     - ``hclk``
     - 1100
     - 0 OKAY, 1 ERROR
   * - ``s_ahb_hrdata``
     - 32
     - out
     - east
     - ``hclk``
     - 1100
     - read data
   * - ``dl_in_data``
     - 256
     - in
     - north
     - ``clk``
     - 400
     - downlink antenna data
   * - ``dl_in_valid``
     - 1
     - in
     - north
     - ``clk``
     - 400
     - downlink valid
   * - ``dl_in_side``
     - 8
     - in
     - north
     - ``clk``
     - 400
     - downlink sideband
   * - ``dl_out_data``
     - 256
     - out
     - south
     - ``clk``
     - 400
     - ``dl_in_data`` two cycles later
   * - ``dl_out_valid``
     - 1
     - out
     - south
     - ``clk``
     - 400
     - ``dl_in_valid`` two cycles later
   * - ``dl_out_side``
     - 8
     - out
     - south
     - ``clk``
     - 400
     - ``dl_in_side`` two cycles later
   * - ``scan_en``
     - 1
     - in
     - south
     - shift
     - 4000
     - scan shift enable
   * - ``test_mode``
     - 1
     - in
     - south
     - shift
     - 4000
     - test enable of the clock gates
   * - ``scan_in``
     - 8
     - in
     - south
     - shift
     - 4000
     - scan chain inputs
   * - ``scan_out``
     - 8
     - out
     - south
     - shift
     - 4000
     - scan chain outputs

The scan and test pins sit at the west end of the south edge. They are timed
only in shift mode, where ``clk`` and ``hclk`` both run at 10 ns. In
functional mode ``scan_en`` and ``test_mode`` are held low.

Registers
---------

The registers are 32-bit words in the core. Reserved bits read 0 and ignore
writes. A sticky bit is set by its event and cleared by writing 1 to it, and
writing 0 leaves it alone. If an event and a clearing write meet in the same
core cycle, the bit stays set. ``s_ahb_hresetn`` clears no register.

.. list-table::
   :header-rows: 1
   :widths: 12 9 7 12 7 11 9 33

   * - address
     - name
     - bits
     - field
     - access
     - reset
     - cleared by
     - meaning
   * - 0x000
     - ID
     - 31:16
     - CODE
     - RO
     - 0x5CA0
     - constant
     - block code
   * - 0x000
     - ID
     - 15:8
     - REVISION
     - RO
     - 0x01
     - constant
     - register map revision
   * - 0x000
     - ID
     - 7:0
     - BEAMS
     - RO
     - K (0x03)
     - constant
     - ``TRACKED_BEAMS``, so ID reads 0x5CA00103
   * - 0x004
     - CTRL
     - 0
     - SHIFT2
     - RW
     - 0
     - ``rst_n``
     - forgetting shift s, 1 when clear and 2 when set
   * - 0x008
     - STATUS
     - 0
     - TLAST_ERR
     - W1C
     - 0
     - ``rst_n``
     - ``s_axis_srs_tlast`` was wrong on some beat
   * - 0x008
     - STATUS
     - 1
     - TAG_ERR
     - W1C
     - 0
     - ``rst_n``
     - ``s_axis_srs_tuser`` changed inside a vector
   * - 0x008
     - STATUS
     - 8
     - INIT_DONE
     - RO
     - 0
     - ``rst_n``
     - the bank initialization after ``rst_n`` has finished
   * - 0x00C to 0xFFC
     - none
     - 31:0
     -
     - RO
     - 0
     -
     - unmapped, reads 0, writes ignored, OKAY

AHB-Lite access
---------------

An address phase is taken at an ``hclk`` edge where ``s_ahb_hsel``,
``s_ahb_hready`` and ``s_ahb_htrans[1]`` are all high, so NONSEQ and SEQ start
a transfer and IDLE and BUSY do not. ``s_ahb_hsize`` and ``s_ahb_haddr[1:0]``
are ignored. Every access reads or writes the whole word at
``s_ahb_haddr[11:2]``, and a write takes all 32 bits of ``s_ahb_hwdata``.

In the data phase ``s_ahb_hreadyout`` stays low while the access crosses into
the core and its acknowledge comes back. The wait states therefore depend on
both clocks (see Latencies). Write data is taken from ``s_ahb_hwdata`` in the
first cycle of the data phase. Read data is valid on
``s_ahb_hrdata`` in the cycle in which ``s_ahb_hreadyout`` rises. The next
address phase can be taken in that same cycle. Outside its own data phases
the slave drives ``s_ahb_hreadyout`` high and ``s_ahb_hresp`` low.

An access completes with OKAY unless the core is in reset. The slave sees the
core reset through a two-flop synchronizer of ``rst_n`` in ``hclk``. While
that copy shows the reset, at the address phase or at any cycle while the
access waits for its acknowledge, the access ends with the two-cycle ERROR
response (``s_ahb_hreadyout`` low with ``s_ahb_hresp`` high, then both high)
and changes nothing. The response starts in the cycle after the first
``hclk`` edge, from the address phase on, at which that copy shows the reset.
When the acknowledge and the reset are seen in the same cycle, the response
is ERROR.

While ``s_ahb_hresetn`` is low the slave takes no transfer and drives
``s_ahb_hreadyout`` high and ``s_ahb_hresp`` low.

SRS input
---------

A vector is four beats on ``s_axis_srs_tdata``, with the element layout of
the specification, section Input vector. Beat k is transferred only in a
cycle of phase k. ``s_axis_srs_tready`` is high only in cycles of the phase
of the next beat that the slice expects, so a vector sent without pauses
takes the four cycles of one frame, and the full rate is one vector per
frame.

- ``s_axis_srs_tuser`` is taken from beat 0. Its hop_first bit starts a new
  hop of the port and its hop_last bit closes it. A vector with both bits is
  a hop of one vector.
- A hop also starts without hop_first, with the first vector of the port after
  ``rst_n`` or after the port's previous hop end.
- Beats are counted by phase. ``s_axis_srs_tlast`` is expected on beat 3 and is
  otherwise only checked.
- A source that pauses inside a vector (``s_axis_srs_tvalid`` low in the
  phase of its next beat) continues in the same phase of a later frame. The
  result is the same as without the pause.
- ``s_axis_srs_tready`` is low during the core reset and until INIT_DONE is
  set.

The hop interlock holds a port's next vector until the merge of its last hop
has been written. Beat 0 of a vector whose port has a merge pending is
accepted in phase 0 and held in the input slice. ``s_axis_srs_tready`` then
stays low, in phase 0 as in the other phases, until the merge is done. The
held beat moves on in phase 0 of the frame after the merge's write frame, and
beat 1 is accepted in phase 1 of that frame. Every vector behind the held one
waits at the source. The cycles are given under Latencies.

Readout
-------

A request is transferred when ``cov_req_valid`` and ``cov_req_ready`` are both
high, and ``cov_req_port`` is sampled then. ``cov_req_ready`` is high only
when no result is in progress, the core is out of reset and INIT_DONE is set.
It falls when a request is taken and rises again after the last beat of that
result has been transferred, so one request is served at a time.

A result is ceil(E/2) = 3 beats on ``cov_tdata``. Each entry is the 64-bit
covariance word {imaginary[31:0], real[31:0]} with 9 fraction bits, and entry
(i,k) belongs to beams S[i] and S[k] of the set S.

.. list-table::
   :header-rows: 1

   * - beat
     - ``cov_tdata[63:0]``
     - ``cov_tdata[127:64]``
     - ``cov_tlast``
   * - 0
     - entry 0, (0,0)
     - entry 1, (1,1)
     - 0
   * - 1
     - entry 2, (2,2)
     - entry 3, (0,1)
     - 0
   * - 2
     - entry 4, (0,2)
     - entry 5, (1,2)
     - 1

``cov_tuser[14:0]`` carries the beam set of the result, beam S[i] in bits
[5i+4:5i], in ascending order, and is the same on all beats of a result.

The readout reads all entries of the port in one frame, takes the beam set
when that frame is granted, and holds both until they leave. The beats of a
result follow back to back. Each is valid from the cycle after the one before
it is taken. ``cov_tready`` may be low for any time. The beat then waits, and
nothing else in the block waits for it.
While the core is in reset ``cov_tvalid`` is low, and a result in progress is
dropped without ``cov_tlast``.

Downlink bus
------------

``dl_out_data``, ``dl_out_valid`` and ``dl_out_side`` equal ``dl_in_data``,
``dl_in_valid`` and ``dl_in_side`` of two ``clk`` cycles earlier. The two
register stages have no reset, so the bus keeps running through either reset.
For the first two cycles after power-up the outputs are unknown. In shift mode
the bus registers are on the scan chains and the outputs show chain data.

Scan and test
-------------

There are eight chains, from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 6
hold the ``clk`` flops and chain 7 holds the ``hclk`` flops. Every flop is on a
chain except the first stage of each synchronizer. A chain shifts while
``scan_en`` and ``test_mode`` are high, on rising edges of its clock. The kit's
scan flop has only an inverted output, so each flop inverts. A value comes out
of a chain inverted when the chain has an odd number of flops. The chain
lengths are recorded after scan insertion. ``scan_out`` is 0 while
``scan_en`` is low. ``test_mode`` enables the clock gates. The SRAM contents
are not on the chains.

Where requests meet
-------------------

Live updates, merges and readouts use fixed phases (see the specification,
section Bank ports by phase), so they meet only where the table says.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests
     - outcome
   * - updates of one word in consecutive frames (a port's vectors back to
       back)
     - Every update counts, in the order of issue. A read one or two cycles
       after an update of the same word takes the forwarded value.
   * - live updates of different ports on one bank
     - They use different addresses. The order is free.
   * - merge of port p against live updates of p
     - They cannot overlap. The merge reads after the covariance updates of
       the hop-last vector have issued, and the next vector of p waits until
       the merge's writes have issued. The merge sees the whole hop, and the
       next vector adds to the merged entries.
   * - merge of p against live updates and merges of other ports
     - Different addresses. The order is free.
   * - readout of p against live updates of p
     - A readout that reads in frame G returns every vector of p whose
       covariance updates issued in G or earlier and none that issued later.
       Without pauses these are the vectors whose beat 0 was accepted in
       frame G-4 or earlier. It never returns part of a vector.
   * - readout of p against merges
     - A frame goes to one merge or one readout. The readout returns the
       entries and the beam set of the same state.
   * - readout of p while the merge of p is pending
     - The readout waits until the merge is done. It never returns the
       updates of a hop-last vector without its merge.
   * - vector of p while the merge of p is pending
     - It waits in the input slice, as described under SRS input.
   * - two readout requests
     - One request at a time, through ``cov_req_ready``.
   * - beam-set table
     - The set of p changes in the write frame of its merge. Vectors of p
       after the merge use the new set. A readout takes the set in force when
       its frame is granted.
   * - CTRL write against merges
     - A merge uses SHIFT2 as it is in phase 0 of its compute frame. A merge
       that computes after the core has taken the write uses the new value,
       and one that computes before uses the old. While the access waits, the
       order is free.
   * - STATUS event against a clearing write
     - The bit stays set.
   * - STATUS read against an event
     - An access whose address phase follows the beat that raised the
       event finds the bit set. For an earlier one the order is free.
   * - AHB access during the initialization sweep
     - Served normally. INIT_DONE reads 0 until the sweep ends.

Resets
------

``rst_n`` is asynchronous at the pin. It reaches the core through a two-flop
synchronizer in ``clk``. ``s_ahb_hresetn`` may be asserted at any time, but
its release is synchronous to ``hclk``, as AHB-Lite defines it. Either reset
clears the register handshake, so no access is replayed after a reset and no
write appears that the master did not make, provided the system meets these
requirements:

* ``rst_n`` is held low for at least 16 ``clk`` cycles, with ``clk`` and
  ``hclk`` running.
* ``s_ahb_hresetn`` is sampled low on at least two ``hclk`` edges, with
  ``clk`` running.

Shorter pulses can replay a held register access. The specification derives
both widths under Registers and resets.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - part
     - ``rst_n`` alone
     - ``s_ahb_hresetn`` alone
   * - core pipeline, phase counter, merge queue, pending merges
     - cleared
     - kept
   * - banks
     - written with zero by a 64-cycle sweep after release
     - kept
   * - beam sets
     - {0, 1, ..., K-1} for all ports
     - kept
   * - CTRL, STATUS
     - reset values
     - kept
   * - SRS input
     - ``s_axis_srs_tready`` low until INIT_DONE
     - runs
   * - readout
     - result in progress dropped, ``cov_req_ready`` low until INIT_DONE
     - runs
   * - AHB-Lite slave
     - runs, and answers ERROR while it sees the core reset
     - reset, takes no transfer
   * - register handshake
     - both halves cleared
     - both halves cleared
   * - downlink bus
     - runs
     - runs

An AHB access caught by one reset ends as follows. For ``rst_n`` the edges
are counted from the change of the pin, because the slave sees it through two
``hclk`` flops.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - step of the access
     - ``rst_n`` alone
     - ``s_ahb_hresetn`` alone
   * - address phase
     - Sampled on the first or second ``hclk`` edge after ``rst_n`` falls, it
       starts normally and continues as the next row. From the fourth edge
       on it gets ERROR and changes nothing. The third edge can go either
       way.
     - Sampled while ``s_ahb_hresetn`` is low, it is not taken.
   * - waiting for the acknowledge when the reset comes
     - ERROR. CTRL and STATUS hold their reset values afterwards, whether or
       not the core took the write before its reset.
     - The access is dropped and ``s_ahb_hreadyout`` rises. A write that had
       already reached the core takes effect and one that had not is lost,
       so CTRL afterwards holds the old or the new value. It is not replayed
       after the release.
   * - acknowledged
     - OKAY. The reset then returns CTRL and STATUS to their reset values.
     - OKAY. The result is kept.
   * - first access after release
     - Sampled on the first or second ``hclk`` edge after ``rst_n`` rises, it
       gets ERROR. From the fourth edge on it is served. The third edge can
       go either way.
     - Sampled on the first ``hclk`` edge at which ``s_ahb_hresetn`` is high,
       it is taken and served normally, with two more wait states (one more
       on the second edge).

When both resets are asserted, each does its own part.

Protocol errors
---------------

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - case
     - flagged
     - outcome
   * - ``s_axis_srs_tlast`` high on beat 0, 1 or 2, or low on beat 3
     - TLAST_ERR
     - The vector is still four beats, counted by phase.
   * - ``s_axis_srs_tuser`` of beat 1, 2 or 3 differs from beat 0
     - TAG_ERR
     - The vector is processed with the tags of beat 0.
   * - pause inside a vector
     - no
     - Not an error. The vector continues in the same phase of a later
       frame with the same result.
   * - hop_last without an earlier hop_first
     - no
     - Not an error. The hop started with the first vector of the port
       after its last hop end or after ``rst_n``.
   * - hop_first in the middle of a hop
     - no
     - Power accumulation restarts with this vector. No merge takes place
       and the covariance keeps accumulating until the next hop_last.
   * - more than 1,024 vectors between two merges of a port
     - no
     - Covariance entries stay exact up to 4,096 vectors and wrap modulo
       2^32 beyond. Power saturates as usual.

The 1,024-vector limit counts all vectors of a port between two of its
merges, so a hop_first in the middle of a hop does not reset the count.

Saturation
----------

- Power lanes saturate at 65535 and do not wrap. Nothing is flagged.
- Saturated beams rank by the tie-break, so among equal powers the lower beam
  index is kept. A new beam with saturated power is seeded with a real part of
  65535 << 3 = 524,280.
- Beam values saturate where rounding carries out of range, as the
  specification states under Column DFT and beam order.
- Covariance entries wrap modulo 2^32 and cannot reach that within the
  1,024-vector limit.

The specification gives the power level at which ranking is lost, under Beam
power and the power banks.

Waits
-----

We count cycles from c0, the cycle in which beat 0 of a vector is accepted,
which is always a cycle of phase 0, and frames from f, the frame that starts
with c0. The rules assume a vector without a pause inside it. A pause moves
every later step of that vector by the whole frames that it costs.

1. A hop-last vector of port p makes p's merge pending from the end of c0.
   The selector pushes the merge into the queue at c0 + 31.
2. The owner of a frame's read slots is decided in phase 2 of the frame
   before it. A merge can take the frame when it is at the head of the queue,
   its push came at least three cycles before the decision and the
   covariance updates of its hop-last vector have issued.
3. A merge reads in frame F, computes in F + 1 and writes in F + 2. In phase
   2 of F + 2 it switches p's beam set and ends p's pending merge. With no
   merge queued ahead, F is f + 9 and the next vector of p enters the
   pipeline in frame f + 12.
4. Merges start in the order of their hop ends, one per frame. A waiting
   merge gets every frame except those taken by readouts that have aged out.
5. A readout asks for a frame only when its port had no merge pending in
   phase 3 of the frame before the decision. It is granted when it asks and
   no merge can take the frame. While it waits it counts every slot decision
   after its acceptance that does not grant it, up to 64, and from 64 on it
   takes the next frame that it asks for, ahead of the merges. It therefore
   waits at most 64 frames plus the time until its port's merge has written,
   at most 34 frames, plus its latency. Its first result beat leaves at most
   416 cycles (104 frames) after the request is accepted.
6. With port-interleaved traffic the next vector of a port comes in frame
   f + 32. It does not wait as long as its merge reads by frame f + 29, which
   allows 20 frames of delay behind other merges and readouts.
7. While hops average two vectors or more, the input keeps one vector per
   frame at any readout load. The specification derives this under
   Throughput.

Special cases
~~~~~~~~~~~~~

* A port whose next hop follows at once. The next vector's beat 0 is taken
  into the hold register at c0 + 4 and enters the pipeline at c0 + 48, so
  the input loses 11 frames, and one more for each merge queued ahead and
  each readout frame granted meanwhile.
* A readout of a port that the source keeps pending. The pending merge of p
  ends in phase 2 of its write frame and starts again in phase 0 of the next
  frame if a hop-last vector of p is accepted or released from the hold
  register there. The port is free in phase 3 of each write frame, so a
  readout of p still asks once per merge of p, and a hop-last vector of p
  that starts in the decision frame updates the banks after the read frame.
* One-vector hops on all 32 ports with a readout request always waiting.
  Merges take every frame. Each readout that ages out delays the merge queue
  by one frame permanently. Once the lag passes 20 frames the next vector of a
  port can arrive before its merge has written, and the input slows to no
  less than 64 vectors in 65 frames. Every readout is still served within the
  bound of rule 5.

Latencies
~~~~~~~~~

The cycles below are those of the RTL at the nominal clocks. Cycle numbers
count from c0 as defined under Waits. For ``rst_n`` we count the rising
``clk`` edges after the pin changes, and a port transfers at an edge where
its valid and ready are both high.

.. list-table::
   :header-rows: 1
   :widths: 62 38

   * - event
     - cycle or latency
   * - beat k at the row DFT
     - c0 + k + 1
   * - power updates of beam group g issue
     - c0 + 11 + g
   * - covariance updates of entries 0 to NB-1 issue
     - c0 + 16 (phase 0)
   * - covariance updates of entries NB to E-1 issue
     - c0 + 18 (phase 2)
   * - selector pushes the merge of a hop-last vector
     - c0 + 31
   * - merge slot decision with no merge queued ahead
     - c0 + 34 (phase 2 of frame f + 8)
   * - merge reads issue
     - c0 + 37 and c0 + 39 (phases 1 and 3 of frame f + 9)
   * - merge writes issue
     - c0 + 45 and c0 + 47 (phases 1 and 3 of frame f + 11)
   * - beam set switched and pending merge ended
     - at the end of c0 + 46 (phase 2 of frame f + 11)
   * - next vector of the port enters the pipeline
     - beat 0 at c0 + 48, beat 1 accepted at c0 + 49
   * - readout request accepted in phase 0, 1 or 2, to its first slot
       decision
     - phase 2 of the next frame (of the frame after it for acceptance in
       phase 3)
   * - slot decision that grants a readout, to its first ``cov_tvalid``
     - 7 cycles
   * - readout request accepted to the first ``cov_tvalid``, no merge ready
     - 13, 12, 11 or 14 cycles for acceptance in phase 0, 1, 2 or 3
   * - each frame that a readout loses to a merge
     - 4 more cycles, at most 64 frames, plus the frames until its port's
       merge has written (at most 34)
   * - last result beat to ``cov_req_ready`` high
     - 1 cycle
   * - AHB-Lite access, address phase edge to the edge with
       ``s_ahb_hreadyout`` high
     - 8 ``hclk`` cycles (7 wait states)
   * - first access after ``s_ahb_hresetn``
     - 10 ``hclk`` cycles for an address phase on the first edge at which
       ``s_ahb_hresetn`` is high, 9 on the second, 8 from the third on
   * - ``rst_n`` low, last edge at which the SRS and readout request ports
       can transfer
     - third ``clk`` edge, and what they transfer at the first three edges is
       dropped with the reset, with no result and no STATUS bit
   * - ``rst_n`` high, INIT_DONE set (two synchronizer edges and the
       64-cycle sweep)
     - 66th ``clk`` edge
   * - ``rst_n`` high, first edge at which a readout request can transfer
     - 68th ``clk`` edge
   * - ``rst_n`` high, first edge at which an SRS beat can transfer
     - 71st ``clk`` edge, the first phase 0 after INIT_DONE

The AHB-Lite figures hold when every synchronizer resolves in one cycle. One
that resolves late adds a cycle of its clock.
