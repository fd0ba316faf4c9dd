SRS covariance assembler
========================

The SRS covariance assembler (``sca``) takes uplink SRS channel estimates for
32 antenna elements, projects each vector onto 32 beams, tracks beam power for
each of 32 SRS ports and keeps, for every port, the covariance of its
``TRACKED_BEAMS`` strongest beams. It is one flat ASAP7 hard macro clocked at
1228.8 MHz (813.8 ps). The baseband chip carries two copies, one per 100 MHz
carrier. A 265-wire downlink antenna bus passes through the block with exactly
two cycles of latency.

The ports, the registers, the latencies and the outcome wherever two requests
meet are specified in the SRS covariance assembler interface. Limits that
this document calls the specification's requirements come from the customer.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - name
     - value
     - meaning
   * - ``TRACKED_BEAMS`` (K)
     - 3
     - beams tracked per port, chosen as described under Sizing
   * - E
     - K(K+1)/2 = 6
     - covariance entries per port
   * - ``COV_BANKS`` (NB)
     - ceil(E/2) = 3
     - covariance banks
   * - ``SCAN_CHAINS``
     - 8
     - scan chains (7 on ``clk``, 1 on ``hclk``)

Frame and phase
---------------

The core runs on a four-cycle frame. A free-running phase counter, cleared by
the core reset, numbers the cycles of a frame 0 to 3. Beat k of a vector is
accepted only in phase k, so every bank access of a vector has a fixed phase
and live accumulation, merge and readout never meet on a bank port by chance.
A source that pauses inside a vector resumes in the same phase of a later
frame. One vector per frame is the full rate of one vector per four cycles.

Input vector
------------

A vector is four beats of ``s_axis_srs_tdata[255:0]``. Each beat holds the
eight elements of one row of one polarization:

.. list-table::
   :header-rows: 1

   * - beat
     - polarization
     - row m
   * - 0
     - 0
     - 0
   * - 1
     - 0
     - 1
   * - 2
     - 1
     - 0
   * - 3
     - 1
     - 1

Element n (column, 0 to 7) of a beat lies in ``tdata[32n+31:32n]`` with the
in-phase part in the low half and the quadrature part in the high half. Both
are 16-bit two's complement with 15 fraction bits (Q1.15).

``s_axis_srs_tuser[6:0]`` is {hop_last, hop_first, port[4:0]} and is taken
from beat 0. ``s_axis_srs_tlast`` is expected on beat 3 only. Beats are
counted by phase, never by ``tlast``.

Number formats
--------------

All arithmetic is two's complement unless stated. ``>>`` is an arithmetic
shift, so ``(v + 2^(k-1)) >> k`` rounds half up (towards plus infinity).
``sat_n`` clamps to the range of an n-bit signed number.

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - binary point (fraction bits)
     - range
   * - input element (I, Q)
     - 16
     - 15
     - [-1, 1)
   * - row DFT output X
     - 20
     - 15
     - below ±2^19 in integer units
   * - column DFT output Y
     - 21
     - 15
     - below ±2^20 in integer units
   * - product beam (I, Q)
     - 12
     - 7
     - [-2048, 2047]
   * - power beam (I, Q)
     - 8
     - 3
     - [-128, 127]
   * - beam power
     - 16 unsigned
     - 6
     - [0, 32768] per vector
   * - power word lane
     - 16 unsigned, saturating
     - 6
     - [0, 65535]
   * - product (real, imaginary)
     - 20
     - 9
     - [-2^18, 2^18]
   * - covariance entry (real, imaginary)
     - 32
     - 9
     - wraps modulo 2^32

The fraction bits of a product are those of the product beam squared (14)
less the five bits dropped by its rounding. Those of a power lane are the
power beam's squared (6).

Row DFT
-------

Each beat gives an 8-point DFT along its row, with bin r (0 to 7) defined by
``X[r] = sum over n of x[n] * exp(-j*2*pi*n*r/8)``. It is computed exactly as
the following radix-2 decimation in frequency, whose only rounding is the
twiddle multiply. Intermediate values are wide enough never to wrap.

1. For n = 0 to 3: ``a[n] = x[n] + x[n+4]`` and ``a[n+4] = x[n] - x[n+4]``.
2. Twiddles on the lower half, with ``a[k] = p + jq``:

   * ``a[4]`` is unchanged
   * ``a[5] = R(p + q) + j R(q - p)``
   * ``a[6] = q - jp`` (multiply by -j)
   * ``a[7] = R(q - p) + j R(-p - q)``

   where ``R(u) = (u * 23170 + 2^14) >> 15``. The twiddle constant 23170 is
   1/sqrt(2) rounded to 15 fraction bits (0x5A82).
3. In each half h = 0 and 4: ``b[h] = a[h] + a[h+2]``,
   ``b[h+1] = a[h+1] + a[h+3]``, ``b[h+2] = a[h] - a[h+2]`` and
   ``b[h+3] = -j (a[h+1] - a[h+3])``.
4. For h = 0, 2, 4, 6: ``c[h] = b[h] + b[h+1]`` and ``c[h+1] = b[h] - b[h+1]``.
5. The bins are bit-reversed: ``X[0..7] = c[0], c[4], c[2], c[6], c[1], c[5], c[3], c[7]``.

Column DFT and beam order
-------------------------

The column DFT pairs the two rows of a polarization:
``Y[c][r] = X_row0[r] + (-1)^c X_row1[r]`` for column bin c = 0 or 1. The beam
index is ``b = 16*pol + 8*c + r``, so beam group ``g = b div 8 = 2*pol + c``
holds eight beams with consecutive r. Groups leave the column DFT in the order
0, 1, 2, 3, one per cycle, each in a fixed phase.

Each beam is rounded twice from Y, on the real and imaginary part alike:

* product beam: ``sat_12((Y + 2^7) >> 8)``
* power beam: ``sat_8((Y + 2^11) >> 12)``

Beam power and the power banks
------------------------------

Beam power is ``I*I + Q*Q`` of the power beam, at most 32768. The 32 powers of
a port lie in eight 64-bit power words: word ``w = b div 4`` holds beams 4w to
4w+3, beam 4w+l in bits ``[16l+15:16l]``. Word w of port p lives in power bank
``w mod 4`` at address ``2p + w div 4``.

A power update adds the vector's power to each lane with unsigned saturation
at 65535. The first update of a port's hop writes the vector's power instead.
A hop of port p starts with the first vector of p after reset, after p's
previous hop end, or with any vector tagged hop_first.

A beam saturates once its mean power over the hop exceeds 65535/N for a hop of
N vectors. For N = 1024 that is a mean power of 64, a mean power-beam magnitude
of 8 (a product-beam magnitude of 128, about 24 dB below the full scale of the
product beam). Saturated beams then rank by the tie-break below.

Hop end and beam selection
--------------------------

A vector tagged hop_last closes its port's hop. The selector takes the power
written by that vector's eight power-word updates, so its hop power needs no
extra bank read. It keeps the K beams with the largest power. Ties go to the
lower beam index, which is the same as ranking by the key
``{power[15:0], 31 - b}``. The new beam set is kept in ascending beam order,
with the selected beams' hop powers.

Every port starts from reset with the beam set {0, 1, ..., K-1}, which is
{0, 1, 2} at K = 3.

Covariance
----------

For the port's current beam set S (ascending) the vector gives the E entries
``C(i,k) = b_S[i] * conj(b_S[k])`` of the product beams, i <= k. Entries are
numbered with the diagonals first, then the upper triangle row by row. At
K = 3 the numbering and the bank map below give:

.. list-table::
   :header-rows: 1

   * - entry
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - (i,k)
     - (0,0)
     - (1,1)
     - (2,2)
     - (0,1)
     - (0,2)
     - (1,2)
   * - bank, address
     - 0, 2p
     - 1, 2p
     - 2, 2p
     - 0, 2p+1
     - 1, 2p+1
     - 2, 2p+1

With ``b_i = ai + j*bi`` and ``b_k = ak + j*bk``, the product is rounded part by
part to 20 bits:

* real: ``(ai*ak + bi*bk + 2^4) >> 5``
* imaginary: ``(bi*ak - ai*bk + 2^4) >> 5``

Each part is at most 2^18 in magnitude, and a diagonal's imaginary part is
exactly zero. A covariance word is ``{imaginary[31:0], real[31:0]}``. Entry e
of port p lives in covariance bank ``e mod NB`` at address ``2p + e div NB``.
The product unit updates entries 0 to NB-1 in phase 0 and entries NB to E-1 in
phase 2 of the same frame. An update adds the sign-extended product to the
word, wrapping modulo 2^32.

Merge
-----

Every hop end of port p produces one merge of p, with the old set S (the
port's current set) and the new set S' from the selector. The merge replaces
each of the port's E entries:

* Entry (i,k) of S' whose beams S'[i] and S'[k] are both in S takes old entry
  (j,l) with S[j] = S'[i] and S[l] = S'[k], after forgetting. Both sets are in
  ascending order, so j < l whenever i < k and no conjugation is needed.
* Forgetting is ``R - (R >> s)`` on the real and imaginary parts, with s = 1
  or 2 from ``CTRL.SHIFT2``.
* A diagonal (i,i) whose beam is new is seeded with real part ``P << 3`` and
  imaginary part zero, where P is the beam's hop power. The shift converts
  power units (6 fraction bits) to covariance units (9 fraction bits).
* An off-diagonal entry with a new beam starts at zero.

After the merge, the port's beam set is S'. A merge happens at every hop end,
whether or not the set changed.

Overflow bound
--------------

Let ``|R| <= 2^30`` before a merge. Forgetting with s = 2 gives
``R - floor(R/4)``, which lies between 3R/4 and 3R/4 + 3/4, so its magnitude is
at most 3*2^28 (it is an integer). A hop of at most 1,024 vectors adds at most
1024 * 2^18 = 2^28 to each part, so the magnitude stays at or below 2^30 at the
next hop end and never reaches 2^31. A seed is below 2^19. With s = 1 the bound
is 2^29. The bound holds by induction from the zero state after reset.

A hop longer than 1,024 vectors is a protocol error. It is not detected. The
entries stay exact for at least 4,096 vectors per hop, because
2^30 + 4096 * 2^18 = 2^31, and wrap modulo 2^32 beyond that. Power saturates
as usual.

Accumulator bank
----------------

Each of the seven banks (``u_pwr_bank[0]`` to ``[3]`` and ``u_cov_bank[0]``
to ``[2]``, each holding ``u_bank``) is a read-modify-write pipeline around
one 1R1W 64x64 macro (``fakeregfile_64x64`` behind ``sca_ram_64x64``). A
request is registered in the bank first, so that the SRAM pins are driven only
from registers, and issues to the macro in the next cycle.

The macro registers its read address on the clock edge and returns data after
it. An update issued in cycle t drives the read address in t. In t+1 the read
data passes a three-way forwarding select and the adder, and the sum is
captured in R1. R1 drives the write pins in t+2, and the write lands at the
end of t+2. R2 holds the previous R1.

A read issued in cycle t of an address that an update issued in t-1 also
addresses takes R1, and one issued in t-2 takes R2. Otherwise it takes the
macro's data. The macro's data for a read on the edge that writes the same
address is undefined and is never used. The select is registered in t from
address compares. Every read, whether live, merge or readout, passes the same
select, so it sees every update issued before it.

An update either adds its operand or writes it. Power banks add in four 16-bit
unsigned saturating lanes and covariance banks in two 32-bit wrapping lanes.

Register-file clock gates
~~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.4 both clocks of every macro are gated. In release 1.3 the two
clock pins of the seven macros toggled in every cycle and took 46.3 of the
block's 104.2 mW on the workload at TT. In that workload the read enable
(``ren_in``) is high in 52% of cycles in the covariance banks and 31% in the
power banks, and the write enable (``wen_in``) in 52% and 42%. Gating each pin
with its own enable is estimated to save about 26 mW. The goal from release 1.4
is at most 82.0 mW on the same workload at TT.

``sca_ram_64x64`` holds two gates, each driving one macro clock pin:

.. list-table::
   :header-rows: 1

   * - gate
     - macro pin
     - enable
     - register in ``sca_acc_bank``
   * - ``u_read_gate``
     - ``rclk``
     - ``read_enable``
     - ``issue_read_enable``
   * - ``u_write_gate``
     - ``wclk``
     - ``write_enable``
     - ``r1_write``

The test enable of both gates is ``test_mode``, as for every other clock gate,
and ``sca_acc_bank`` connects its ``test_mode`` to ``u_ram``. Each gate is an
``ICGx4_ASAP7_75t_L`` in the wrapper ``sca_macro_clock_gate``. The macro clock
pin and its wire load the gate with about 25 fF, and the x1 cell of
``sca_clock_gate`` would give the pin a slower edge than the macro is
characterised for.

The gates change no value that the bank samples. The macro does nothing on a
clock edge whose enable is low, so only edges that it ignores are removed. It
holds ``rdata_out`` until its next read, and the bank takes the macro's data
only in the cycle after a read, through a forwarding select that is set by
that read. The bank therefore behaves as in release 1.3, cycle for cycle.

The frozen RTL is not changed. The gates come as a patch to a copy of it. In
release 1.4 they were built as an ECO on the routed database of release 1.3
(level ``sca_eco1``); from release 1.5 the patched copy goes through the
whole flow and level ``sca``. The place of the gates on the tree is given
under Clock tree.

Bank ports by phase
-------------------

.. list-table::
   :header-rows: 1

   * - phase
     - power bank update
     - covariance bank read
     - covariance bank update
   * - 0
     - live (power groups)
     - live entries 0 to NB-1
     - live entries 0 to NB-1
   * - 1
     - live (power groups)
     - merge or readout, entries 0 to NB-1
     - merge write, entries 0 to NB-1
   * - 2
     - live (power groups)
     - live entries NB to E-1
     - live entries NB to E-1
   * - 3
     - live (power groups)
     - merge or readout, entries NB to E-1
     - merge write, entries NB to E-1

Each power bank sees two updates per frame, two phases apart. A merge write is
an update in write mode issued in a free phase, so it passes R1 and is
forwarded like any other update.

Merge and readout scheduling
----------------------------

The two free read slots of a frame (phases 1 and 3) are granted as one unit,
to one merge or one readout, never split. The owner of a frame is decided in
phase 2 of the frame before it. A merge runs over three frames:

* frame F: read the E entries in the free read slots and register them
* frame F+1: forget, re-index and seed, from registers
* frame F+2: write the E new entries as write-mode updates in phases 1 and 3,
  and in phase 2 switch the port's beam set and clear its merge-pending flag

Reads and writes use separate macro ports, so a merge can start in every frame.
Merges wait in a queue of 32 entries, one per port at most, and start in the
order of their hop ends. The selector pushes a merge into the queue once it
has ranked the hop's power. The merge at the head of the queue can take a
frame only when its push and the covariance updates of its hop-last vector
are far enough ahead of the decision. The interface gives the cycles under
Latencies.

Merges have priority over readouts. A waiting readout counts every slot
decision after its acceptance that does not grant it, and the count holds
at 64. From then on it takes the next frame in which its port is free,
ahead of any merge. A port is free when it has no merge pending in phase 3
of the frame before the decision. Phase 3 is the one cycle in which a port
whose merge has just written is free before the beat 0 of its next vector
issues, so a readout finds its port free at least once per merge of that
port. A vector whose beat 0 issues after that sample reaches the covariance
banks at least three frames after the read frame, so the readout still
returns whole vectors.

A readout therefore waits at most 64 frames plus the time until its port's
merge has written, which is at most 34 frames because the queue holds one
merge per port. Merges lose at most one frame in 65 to readouts.

A readout of port p reads entries 0 to NB-1 in phase 1 and NB to E-1 in phase
3 of its frame, and takes p's beam set when the frame is granted. It returns
whole vectors and the beam set that belongs to them.

Hop interlock
-------------

Port p's merge is pending from the acceptance of beat 0 of its hop-last vector
until phase 2 of the merge's write frame. While it is pending:

* Beat 0 of the next vector of p is accepted in phase 0 into a hold register of
  the input slice, and ``s_axis_srs_tready`` then stays low. Every vector
  behind it waits at the source. The held beat moves on in phase 0 of the frame
  after the merge's writes, and beat 1 can be accepted in the next cycle.
* A readout request for p waits. The slot decisions that pass meanwhile count
  towards its 64 like any other that does not grant it.

Readout
-------

``cov_req_valid`` and ``cov_req_port`` ask for one port's covariance. The
result leaves on ``cov_tdata[127:0]`` as ceil(E/2) beats, three at K = 3. Beat
k holds entry 2k in bits [63:0] and entry 2k+1 in bits [127:64]. When E is
odd, bits [127:64] of the last beat are zero. ``cov_tuser[5K-1:0]`` holds the beam set, beam S[i] in
bits [5i+4:5i], on every beat, and ``cov_tlast`` marks the last beat. One
request is served at a time.

Throughput
----------

The input takes one vector per frame, which is four cycles per vector or
307.2 million vectors per second. Only the initialization sweep and the hop
interlock can hold it.

A merge holds the input only when the next vector of its port arrives before
the merge has written. We count frames from f, the frame in which beat 0 of a
hop-last vector is accepted. With no merge queued ahead, the merge reads in
frame f + 9 and writes in frame f + 11, and the next vector of the port enters
the pipeline in frame f + 12 (interface, section Latencies). With
port-interleaved traffic that vector comes in frame f + 32, so a merge may
start up to 20 frames late before the input waits.

A merge needs one frame. When hops average two vectors or more, hop ends come
at most every second frame on average and the merge queue drains between
bursts. The worst burst is every port ending a hop in the same round. It
brings 32 merges in 32 frames, which are served at one per frame as they
arrive. A readout that ages out during the burst delays the merges behind it
by one frame, well inside the 20 frames. The input therefore keeps one vector
per frame at any readout load while hops average two vectors or more.

We give merges priority because alternating grants would halve the merge rate
whenever a readout waits. The burst above would then finish the merge of port
31 about 64 frames after the first hop end, while its next vector is due 32
frames after its last.

Three patterns of traffic cause waits, and the interface gives their rules
under Waits:

* A port whose next hop follows at once loses 11 frames at the input, because
  its next vector enters in frame f + 12 instead of f + 1.
* One-vector hops on all 32 ports end a hop in every frame, so merges take
  every frame. Each readout that ages out puts the merge queue one frame
  further behind, and the queue never catches up while this traffic lasts.
  Once the lag passes 20 frames the next vector of a port can arrive before
  its merge has written, and the input slows to no less than 64 vectors in
  65 frames. Readouts are still served, each within 64 frames plus the time
  until its port's merge has written.
* One-vector hops of a single port, back to back, keep that port pending
  almost all the time. A readout of that port still finds it free once per
  merge.

Registers and resets
--------------------

The registers live in the core domain and are reached from the 32-bit
AHB-Lite port on ``hclk`` through a toggle handshake. The interface gives the
map and the outcome of each access under Registers and Resets.

* ``rst_n`` is asserted asynchronously and released through ``sca_sync`` in
  the core domain, then used synchronously. It resets the core, the banks (by
  an initialization sweep that writes zero to all 64 words of every bank), the
  beam-set table and the configuration.
* ``s_ahb_hresetn`` is synchronous to ``hclk`` for its release. Its assertion
  may be asynchronous. It resets the AHB-Lite slave and the handshake, and the
  configuration is kept. The pin resets the slave's state and outputs
  directly, so an address phase on the first edge at which it is high is
  taken. The handshake takes it from one ``hclk`` flop, ``hresetn_q``, which
  clears the request toggle at the next edge and is also the start of the
  copy for the core domain through ``sca_sync``. The crossing therefore starts
  at a register and not at the pin, and both sides of the handshake are
  cleared from one sample of the pin.
* The bus pipeline has no reset.

Each side of the handshake passes the other side's toggle through a two-flop
synchronizer and two more flops. The two flops are cleared by the side's own
copy of the other reset, which always arrives before a toggle that this reset
has moved. The flops of the handshake are cleared as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - flops
     - domain
     - cleared by
   * - request toggle
     - ``hclk``
     - ``hresetn_q`` showing ``s_ahb_hresetn``, or the ``hclk`` copy of
       ``rst_n``
   * - two flops after the acknowledge synchronizer
     - ``hclk``
     - the ``hclk`` copy of ``rst_n``, and from the edge after the first at
       which ``hresetn_q`` shows ``s_ahb_hresetn`` to the fourth edge after
       the last
   * - acknowledge toggle
     - ``clk``
     - the core reset or the ``clk`` copy of ``s_ahb_hresetn``
   * - two flops after the request synchronizer
     - ``clk``
     - the ``clk`` copy of ``s_ahb_hresetn``, until two ``clk`` edges after
       it is released

An acknowledge that the core raised before ``s_ahb_hresetn`` can still be in
the acknowledge synchronizer after the release, because the core serves an
issued access until its copy of the reset arrives. Let L be the first
``hclk`` edge at which ``hresetn_q`` shows the reset and M the last. The
``clk`` copy shows it within two ``clk`` edges of L, three if its
synchronizer resolves late, and the acknowledge toggle is cleared at the next
edge, so its last change comes within four ``clk`` edges (3.3 ns) of L, before
edge L + 2. The ``hclk`` synchronizer passes that change by edge L + 3, or
L + 4 if it resolves late. The two flops behind it are cleared from L + 1 to
M + 4, which covers L + 4 because M is not before L, and the slave issues no
access before edge M + 4. From the issue on, the two flops hold either their
cleared value or what the acknowledge toggle shows after its reset, so no
acknowledge raised before the reset completes an access after it. This holds
wherever in an access the reset comes, and also where ``hresetn_q`` takes an
asynchronous fall one edge late and shows a reset of two sampled edges on one
edge only.

An address phase on the first edge at which the pin is high (M + 1) would be
issued at M + 2, so the first access after the reset gets two more wait
states: 10 ``hclk`` cycles from its address phase to the edge with
``s_ahb_hreadyout`` high. An address phase on the second edge gets one more,
and one from the third edge on none (interface, Latencies).

The slave's state and output flops take the pin directly, so an asynchronous
fall can reach them one edge before or after ``hresetn_q``. Where the state
machine takes it first, an access issued at that edge is still served, as
the interface allows for an access that waits for its acknowledge when the
reset comes. An address phase offered while the pin is low is not taken and
does not load the hold registers, which the core reads for that access.
Where ``hresetn_q`` takes it first, the request toggle and its clearing
follow ``hresetn_q`` alike, and the core's copy of the reset arrives before
either.

Each reset must last long enough for the other side to see it. The core reset
must also outlast the crossing of the cleared request toggle, because it does
not clear the two flops behind the request synchronizer. This sets the minimum
pulse widths that the interface requires under Resets:

* ``rst_n``. The ``hclk`` copy of the core reset clears the request toggle
  within three ``hclk`` edges of the pin (7.5 ns), and the cleared toggle
  reaches the last of the two flops within four ``clk`` edges (3.3 ns). The
  10.8 ns are 13.2 ``clk`` cycles, of which the two-flop release of the core
  reset covers two. A pulse of 16 cycles leaves 4.8 cycles (3.9 ns), enough
  for one synchronizer on each side to resolve a cycle late. A shorter pulse
  can let the core serve the last register access again after its reset.
* ``s_ahb_hresetn``. Its ``clk`` copy is taken from ``hresetn_q``, the flop
  whose sample clears the request toggle at the next edge, so the copy is low
  for a whole ``hclk`` period (three ``clk`` cycles) per edge at which it
  shows the reset, the ``clk`` synchronizer always sees it, and it clears the
  two flops behind the request synchronizer before the cleared toggle reaches
  them. We require two sampled edges, so that ``hresetn_q`` shows the reset
  on at least one edge even where it takes the asynchronous fall late.

On the way out of ``s_ahb_hresetn`` the copy must release the two flops only
after the cleared toggle has passed the synchronizer. The request toggle is
cleared for the last time on the edge at which ``hresetn_q`` rises, and
that edge also releases the ``clk`` copy. Both crossings are held to one
``clk`` period, so the cleared toggle can be taken one ``clk`` edge after the
copy, and the first stage of its synchronizer can resolve a cycle late. The
two flops behind the request synchronizer are therefore released two ``clk``
edges after the copy, when the synchronizer shows the cleared toggle. Where
``hresetn_q`` shows the reset on two edges or more, the toggle is cleared an
``hclk`` period before the release and the delay is not needed. It matters
for a reset that ``hresetn_q`` shows on one edge only. The two flops follow
the synchronizer again within 5.7 ns of the release edge (M + 1), even with
a late first stage, which is before an access can be issued at M + 4, so the
first access keeps its latency.

Both clocks must run while either reset is asserted.

Downlink bus
------------

``dl_out_*`` equal ``dl_in_*`` two ``clk`` cycles earlier, always, through two
register stages without reset.

Test
----

Every flop is on a scan chain except the first stage of each synchronizer.
Chains are split by domain and balanced. ASAP7's scan flop has only an inverted
output, so chains invert. ``scan_out`` is gated by ``scan_en``, so it is
constant in functional mode. Register groups with a common enable are clocked
through ``sca_clock_gate`` (an ICG cell) whose test enable is ``test_mode``.
From release 1.4 the macro clocks are gated as well, under the same test
enable (Register-file clock gates).

Sizing
------

``TRACKED_BEAMS`` K sets E = K(K+1)/2 entries per port and NB = ceil(E/2)
covariance banks, beside the four power banks. The specification's
requirements plan K = 4 and let the architects choose K from three to five
within ten macros.

.. list-table::
   :header-rows: 1

   * - K
     - E
     - covariance banks
     - macros
     - readout beats
     - ``cov_tuser`` bits
   * - 3
     - 6
     - 3
     - 7
     - 3
     - 15
   * - 4
     - 10
     - 5
     - 9
     - 5
     - 20
   * - 5
     - 15
     - 8
     - 12
     - 8
     - 25

K = 5 needs twelve macros and is out of range. K is set once, after the first
synthesis and placement, to the value whose placed-cell count comes nearest
50,000. By this rule K is 3. The RTL, the port widths, the bank map, the ID
register and the floorplan script follow the parameter of ``sca``. The
overflow bound and the number formats do not depend on K.

Sizing record
~~~~~~~~~~~~~

Both values were synthesized and placed with the same RTL and flow. K = 4
gave 109,510 synthesized and 112,195 placed cells with nine macros, and K = 3
gave 87,029 and 88,698 with seven. Both lie far above the estimate of 50,000,
so the rule sets K = 3 (run record Sizing run). The estimate did not allow for
the kit's flops: each maps to a flop with an inverted output only, and about
15,000 inverters came with 16,636 flops at K = 4.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 50fb823. From then on an RTL change needs a
reason from a report, a review finding or a failing test, written in its
commit message and in a run record, and it goes through the full sign-off
run again. The outline was fixed at the same point (Die size).

Floorplan
---------

Data flows from west to east. The input pins and the DFT sit on the west
side, the banks stand in three macro columns in the middle, and the readout,
the registers and the bus take the east side.

Die size
~~~~~~~~

We size the die from a placed design, because scan, repair and the clock
tree add cells after synthesis. Before the first placement we estimated that
the synthesized area would be 20 to 40% below the area with scan, repair and
the clock tree in. That range is an estimate, and no run measured it. The
rule is:

- core area = (placed standard-cell area + macro area) / 0.53
- die height = 1.4 x die width
- a core margin of 1.08 um (four rows) on each side, which keeps the rows
  clear of the pins

With about 50,000 placed cells of roughly 0.14 um² (7,000 um²) and seven
macros of 8.36 x 28 um (1,639 um²), the core is 16,299 um². The die is then
109.8 x 153.7 um, with a core of 107.6 x 151.5 um.

At RTL freeze the same rule was applied to the synthesized netlist of the
frozen RTL (11,355 um² of cells, ``runs/layout-3.rst``), scaled by a
placed-area factor of 1.07 and 1% for taps. The factor is the growth in cell
area from synthesis to placement, before the tree, of an early placed run
that has no record of its own, and it was the flow setting
``PLACED_AREA_FACTOR`` until the outline was fixed. The rule gave a die of
138.672 x 194.130 um, and ``placement-3`` reached 53.2% there. This outline
is now fixed, and the floorplan check fails any other.

Macro columns
~~~~~~~~~~~~~

No column holds more than four macros, so the tallest is 112 um and leaves
39.5 um of the core height at the nominal size. Each macro of a column is
lowered from its row position until its pins sit on the M4 tracks, which
leaves gaps of under 48 nm between the macros. No cell fits there, so there
is no gap to block. Each column is centred on the middle of the core height,
with its banks in ascending order from the north (bank 0 at the top).

.. list-table::
   :header-rows: 1

   * - column
     - banks
     - orientation
     - pins face
   * - power
     - ``u_pwr_bank[0]`` to ``[3]``
     - R0
     - west, to the power update logic
   * - covariance A
     - ``u_cov_bank[0]`` and ``[1]``
     - MY
     - east, into the channel
   * - covariance B
     - ``u_cov_bank[2]``
     - R0
     - west, into the channel

The power column and column A stand back to back. Every macro side that faces
cells has a 2 um halo, and rows stop 1.08 um above and below a column. Row
segments shorter than 14 um are removed, because such a row cannot hold a tap
within the kit's distance. The macro pins are on M4 at the macro edge,
0.096 um apart, and reach the update logic straight across the halo.

Regions
~~~~~~~

The floorplan script places the columns by shares of the core width:

- the west region, from the core edge to the power column with its halo,
  takes 38% of the core width
- the channel, from column A to column B with both halos, takes 26%
- the east region, from column B to the core edge with its halo, takes the
  rest, and must be at least 16 um wide (14 um of rows beside the 2 um halo)

The 38 to 26 split follows the estimated logic of the west region and the
channel. If the east region falls short of 16 um, the shortfall is taken from
the west region and the channel alike. Each column edge is rounded to the
0.054 um site.

At the frozen die the core is 136.512 um wide (138.672 um less two margins
of 1.08 um). The three columns take 25.08 um and their four halos 8 um, which
leaves 103.4 um of rows. The east region gets 136.512 x 0.36 - 25.08 =
24.06 um, or 24.04 um once the column edges are rounded to the site, so no
shortfall is taken. In die coordinates, with each region's rows outside the
halos:

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - region
     - x in the die (um)
     - contents
   * - west
     - 1.08 to 50.97
     - input slice at the pins, row and column DFT, squarers, beam buffer,
       power update logic, selector and beam-set table
   * - power column, column A
     - 52.974 to 69.694
     - four power banks and covariance banks 0 and 1
   * - channel
     - 71.69 to 103.19
     - product unit and merge in the middle, covariance update logic
       against the pins of both covariance columns
   * - column B
     - 105.192 to 113.552
     - covariance bank 2
   * - east
     - 115.55 to 137.59
     - readout, registers and synchronizers, bus pipeline

These x positions are worked out from the script's shares and the macro
width, and the columns of ``route-6`` stood at the same places (power column
at x = 52.974 um, column B at 105.192 um). At the nominal die under Die
size, with a core 107.6 um wide, the east region would get only 13.7 um, and
the script would take about 1.2 um each from the west region and the channel
to bring it to 16 um.

The bus has no logical tie to the block, so it crosses the east region, where
there is least logic. Stage 1 is placed under the north pins and stage 2 over
the south pins, each register in line with its own pin, about 170 um apart.

Pins
~~~~

Pins on the west and east edges use M4, and pins on the north and south
edges use M5. No signal pin uses M6 or M7. The floorplan script spreads each
group of ports evenly over its stretch of edge and puts every pin on a track
of its layer. Both layers have a 0.048 um pitch, so an edge holds at most
1 / 0.048 = 20.8 pins per um.

.. list-table::
   :header-rows: 1
   :widths: 10 50 14 26

   * - edge
     - ports
     - pins
     - stretch of edge (um)
   * - west
     - ``s_axis_srs_*`` in two halves, ``clk`` and ``rst_n`` between them
     - 268
     - y = 2.0 to 192.1, ``clk`` and ``rst_n`` within 1 um of the middle
   * - east
     - ``s_ahb_*`` below the middle, ``hclk`` at the middle, ``cov_*`` above
     - 241
     - y = 2.0 to 192.1
   * - north
     - ``dl_in_*``, over the east region
     - 265
     - x = 114.552 to 137.672
   * - south
     - ``dl_out_*`` over the east region, ``scan_*`` and ``test_mode`` at the
       west end
     - 265 and 18
     - x = 114.552 to 137.672, and x = 2.0 to 12.0

The middle of the west and east edges is y = 97.065 um, half way up the core.
The SRS pins take the west edge, where the input slice sits, and the
covariance and AHB-Lite pins take the east edge, beside the readout and the
registers.

The bus pins start 1 um east of column B (113.552 + 1 um) and end 1 um short
of the die's east edge (138.672 - 1 um). That is 23.1 um for 265 pins,
0.087 um apart on average, or about 1.8 tracks. On ``release-1.1`` the pin
centres lie at x = 114.6 to 137.6 um (``doc/integration.rst``). At one pin
per track the bus would need 265 x 0.048 = 12.7 um, so the east region has
room to spare. Every bus bit has its north and south pins at the same x, so
each of the 265 wires can run straight down through the block.

Power grid
----------

- M1 and M2 carry the rails along every row.
- M5 (vertical) and M6 (horizontal) straps cross the core. Over the macros the
  M5 straps land on the macros' M4 supply rails.
- M7 carries vertical straps.
- M8 (horizontal) and M9 (vertical) form the top mesh. Its M9 straps are the
  VDD and VSS pins of the block.

Signals use M1 to M7 only. The straps start from the kit's 5.4 um pitch on M5
and M6, and the grid script sets their widths and pitches to meet the drop
budget below. The bus needs 265 vertical tracks over the east region. At the
frozen die that region offers about 500 M5 tracks and 375 M7 tracks (24.04 um
at pitches of 0.048 and 0.064 um), less the straps.

Static IR drop is at most 3% per rail, seen from the M9 pins at the typical
corner, which is 21 mV at 0.7 V. The power is that of the workload run, with
2 mW added to each macro on top of its Liberty power (14 mW for the seven). The
3% is the share of the block. The drop of the chip's grid down to the M9 pins
adds to it and is budgeted at the chip level.

Clock tree
----------

The ``clk`` root is at the west edge. The tree for the flops is balanced over
the whole die, because the registers on port paths sit at all four edges and
must arrive within 40 ps of the mean arrival, which is 5% of the period. The
clock gates of ``sca_clock_gate`` are part of this tree.

The clock pins of the seven macros (``rclk`` and ``wclk``) are each driven by
a clock gate of their own (Accumulator bank, Register-file clock gates). The
gates' clock inputs are left off the tree while it is built. Each gate is
then placed at a point of the tree, and fed from it, chosen for the gate's
delay so that its pin sits about 40 ps ahead of the mean arrival at the
bank's flops. The reason is hold at the
macro inputs at FF. The macro needs 50 ps of hold plus 10% for its typical
view and 8 ps of uncertainty, 63 ps in all. The registers that drive its pins
give only 27 to 42 ps of clock-to-output at FF after the early derate. That
range is a hand estimate from the Liberty tables at FF, made before any
layout. With the macro clock 40 ps early, data changes 67 to 82 ps after the
macro's edge, 4 to 19 ps more than needed, and no delay cell is needed on the
R1 net. The early clock also gives the read path of the loop 40 ps (see
Timing budgets), and costs the write and address pins 40 ps, which they have
to spare.
Sign-off leaves macros out of the mean arrival, so the offset moves no port
budget.

Note that the fastest drivers keep only 4 ps (67 less 63 ps, from the same
estimate), before OCV on the clock at FF.
A macro input that still misses hold gets a copy of R1 for itself, and the
delay cells go on that copy instead of the loop.

The ``hclk`` root is at the east edge, next to the AHB-Lite pins. Its tree
serves the slave and its half of the handshake, and its port registers are
held to the same 40 ps. In shift mode both clocks run at 10 ns on the same
trees, and ``test_mode`` opens the clock gates. The shift constraints time
``test_mode`` as an input rather than hold it by case analysis, so that the
clock passes the gates in the timer and the registers behind them are
checked for setup and hold in shift mode too.

Timing budgets
--------------

Each budget is the library delay at SS (0.63 V, 100 C) that a path may have
before the 5% late derate. The terms are:

- the period T, 813.8 ps for ``clk`` and 2,500 ps for ``hclk``
- the setup uncertainty U, 25 ps on ``clk`` and 75 ps on ``hclk``
- 25 ps of setup at the capturing flop
- the macro's 218 ps clock-to-output and 50 ps setup and hold, raised by 10%
  to 239.8 ps and 55 ps because the macro has a typical view only
- OCV on the clock, 10 ps between two registers for the part of the tree
  they do not share, and 15 ps at a port, where the register's insertion
  of up to 300 ps is derated by 5% against the mean arrival
- the 40 ps that a port register may sit from the mean arrival
- about 78 ps of clock-to-output for the flop that starts a path (SDFHx1 at
  SS, 40 ps input slew, 3 fF)

The accumulator loop shows the arithmetic. From the macro's clock edge the
read path has 813.8 - 25 - 239.8 - 25 - 10 = 514.0 ps, and the derate leaves
514.0 / 1.05 = 489.5 ps of library delay. With the macro clock 40 ps early the
read data starts 40 ps sooner, which gives 554.0 / 1.05 = 527.6 ps. The other
rows follow in the same way, with D the port delay from the interface:

- (T - U - 25 - 10) / 1.05 - 78 from register to register
- (T - U - 55 - 40 - 10) / 1.05 - 78 from a register to a macro pin
- (T - U - D - 25 - 40 - 15) / 1.05 from an input port to a register
- (T - U - D - 40 - 15) / 1.05 from a register's clock pin to an output port

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - path
     - from, to
     - budget (ps)
   * - accumulator read, macro clock 40 ps early
     - macro clock pin, R1
     - 528
   * - accumulator read, balanced macro clock
     - macro clock pin, R1
     - 490
   * - accumulator forward
     - R1, R1
     - 640
   * - merge compute, with wire across the channel
     - read data register, merge result register
     - 640
   * - macro inputs, macro clock 40 ps early
     - R1 and request registers, macro pins
     - 573
   * - SRS input
     - pins, input slice
     - 389
   * - ``s_axis_srs_tready``
     - slice register, pin
     - 413
   * - covariance port in
     - pins, registers
     - 332
   * - covariance port out
     - registers, pins
     - 356
   * - bus in
     - pins, stage 1
     - 294
   * - bus out
     - stage 2, pins
     - 318
   * - bus stage 1 to stage 2, about 145 um of buffered wire
     - stage 1, stage 2
     - 640
   * - AHB-Lite in
     - pins, registers
     - 1,186
   * - AHB-Lite out
     - registers, pins
     - 1,210

The scan ports have 4 ns each way on a 10 ns clock, which no path comes near.
The address and data of the register handshake are held while their toggle
passes four flops, and each direction is bounded to one ``clk`` period
(813.8 ps) with clock latencies ignored. Hold at the macro inputs is covered
under Clock tree.

The RTL freeze criterion is placed timing at SS, with scan flops, clock
gates, 5% OCV and uncertainty, within 5% of the period (41 ps). SLVT cells
stay at most 25% of all cells.

Verification
------------

The Python reference model is bit-exact to the RTL and comes before it. The
self-checking testbench is written from this specification and the interface,
not from the RTL. It reads case files from the model's generator, compares
each result with the model and checks the rules of the interface.
A run is selected by ``+test=NAME``, a few take a case file or load settings
as further arguments, and the twelve runs together must take less than 40 s.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - run
     - shows
   * - ``workload``
     - Sustained port-interleaved traffic with readouts, against the model.
       It prints ``FIGURE cycles_per_vector``, which must be at most 4.0, and
       gives the activity for power.
   * - ``merge_sets``
     - Hop-end merges with every kind of set change (an unchanged set, kept
       beams that move, new beams that are seeded) and a hop whose strongest
       beams lie in polarization 1.
   * - ``saturation``
     - Hops with several saturated beams, ranked by the tie-break and seeded
       from 65535, and beam values that saturate in rounding.
   * - ``backtoback +backpressure=20``
     - Ports whose next hop follows at once, with exact results, and
       ``cov_tready`` low in 20% of cycles.
   * - ``readout_live +backpressure=25``
     - Readouts against live traffic and merges, each equal to an admissible
       state of the port with its beam set, and ``cov_tready`` low in 25% of
       cycles.
   * - ``hopend_burst``
     - Two sections. The first has rounds of 32 hop ends (hops of 1, 2, 4
       and 1 vectors) with a readout request behind every vector, and prints
       ``FIGURE burst_cycles_per_vector``, which must be at most 4.0. The
       second has 80 rounds of one-vector hops on all ports with a request
       always waiting, and every first result beat must leave within 416
       cycles of its request's acceptance.
   * - ``proto``
     - ``tlast`` on a wrong beat, tags that change inside a vector, pauses
       inside a vector, hop_last without hop_first, hop_first in the middle
       of a hop and a hop of 1,100 vectors, with STATUS and its clearing, the
       register map and pipelined AHB-Lite transfers.
   * - ``forget2``
     - Merges with SHIFT2 set, and a change of SHIFT2 between hops.
   * - ``rst_core +case=merge_sets``
     - ``rst_n`` alone in mid-traffic, four times, with AHB-Lite accesses at
       each step of the handshake and during the reset, an access on the first
       ``hclk`` edge after release, the sweep, the bus running through, and
       the ``merge_sets`` case after the last release.
   * - ``rst_ahb +case=forget2``
     - ``s_ahb_hresetn`` alone, asserted between ``hclk`` edges, with an
       access in flight, a transfer in the first cycle after release and CTRL
       read back, three times before and four times during the ``forget2``
       case. Before the case, 36 rounds in which the reset falls behind a
       CTRL write, after the core may have served it, low on two or three
       sampled edges, followed by a read of ID or a write of CTRL on the first
       edge after release. After the case, a reset with no access in flight
       after a STATUS write that a later event undoes, and a reset behind a
       CTRL write with an address phase offered while the pin is low. Every
       first access after release takes 8 to 10 ``hclk`` cycles.
   * - ``stalls +case=readout_live +gaps=20 +backpressure=60``
     - The ``readout_live`` case with idle cycles from the source before 20%
       of the beats and ``cov_tready`` low in 60% of cycles.
   * - ``readout_hold +case=hopend_burst``
     - The ``hopend_burst`` case with the first result beat held for 1,500
       cycles by ``cov_tready``. It prints ``FIGURE hold_cycles_per_vector``,
       which must be at most 4.0, since a held result must not stop the
       input.

Project scripts cover what the sign-off command does not measure:

- scan shift simulation, which shifts a pattern through each chain of the
  final netlist and checks it at ``scan_out`` with the chain's inversion
- four-state reset simulation in Icarus, in which no control output is
  unknown after reset (the bus outputs have no reset and become known two
  cycles after their inputs)
- bus latency on the final netlist, exactly two cycles
- per-bank loop slack, the worst slack of each of the seven accumulator loops
  at SS with OCV, with the SLVT cells on those paths
- SLVT share, at most 25% of cells
- utilization of the placed design against 53%
- skew and insertion, with the port registers within 40 ps of the mean, the
  macro clock pins about 40 ps early, and the insertion of both trees
- floorplan check in CI, which holds the placed design and the flow settings
  to the utilization, halos, pin edges, macro columns and orientation, scan
  chains and routing layers above

The sign-off command judges the rest, from simulation of the netlists,
coverage and mutants to timing at every corner, the power grid, IR drop, DRC
and LVS.
