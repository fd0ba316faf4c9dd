SRS covariance assembler
========================

The SRS covariance assembler (``sca``) takes uplink SRS channel estimates for
32 antenna elements, projects each vector onto 32 beams, tracks beam power for
each of 32 SRS ports and keeps, for every port, the covariance of its
``TRACKED_BEAMS`` strongest beams. It is one flat ASAP7 hard macro clocked at
1228.8 MHz (813.8 ps). The baseband chip carries two copies, one per 100 MHz
carrier. A 265-wire downlink antenna bus passes through the block with exactly
two cycles of latency.

This document is the specification of the block. The ports and registers, and
the outcome wherever two requests meet, are given in the interface
specification (``doc/interface.rst``). The requirements are those of the
statement of work for the block; the design review findings and the tests that
cover them are listed in ``doc/design_review.rst``.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - name
     - value
     - meaning
   * - ``TRACKED_BEAMS`` (K)
     - 4
     - beams tracked per port
   * - E
     - K(K+1)/2 = 10
     - covariance entries per port
   * - ``COV_BANKS`` (NB)
     - ceil(E/2) = 5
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
of 8 (a product-beam magnitude of 128, about -24 dB below full scale of the
product beam). Saturated beams then rank by the tie-break below.

Hop end and beam selection
--------------------------

A vector tagged hop_last closes its port's hop. The selector takes the power
written by that vector's eight power-word updates, so its hop power needs no
extra bank read. It keeps the K beams with the largest power. Ties go to the
lower beam index, which is the same as ranking by the key
``{power[15:0], 31 - b}``. The new beam set is kept in ascending beam order,
with the selected beams' hop powers.

Every port starts from reset with the beam set {0, 1, ..., K-1}.

Covariance
----------

For the port's current beam set S (ascending) the vector gives the E entries
``C(i,k) = b_S[i] * conj(b_S[k])`` of the product beams, i <= k. Entry numbers
are the diagonals first, then the upper triangle row by row:

.. list-table::
   :header-rows: 1

   * - entry
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
   * - (i,k)
     - (0,0)
     - (1,1)
     - (2,2)
     - (3,3)
     - (0,1)
     - (0,2)
     - (0,3)
     - (1,2)
     - (1,3)
     - (2,3)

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

Let |R| <= 2^30 before a merge. Forgetting with s = 2 gives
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

Each of the nine banks (``u_pwr_bank_0`` to ``_3``, ``u_cov_bank_0`` to
``_4``) is a read-modify-write pipeline around one 1R1W 64x64 macro
(``fakeregfile_64x64`` behind ``sca_ram_64x64``). The macro registers its read
address on the clock edge and returns data after it. An update issued in cycle
t drives the read address in t; in t+1 the read data passes a three-way
forwarding select and the adder, and the sum is captured in R1; R1 drives the
write pins in t+2 and the write lands at the end of t+2. R2 holds the previous
R1.

A read issued in cycle t of an address that an update issued in t-1 also
addresses takes R1, and one issued in t-2 takes R2. Otherwise it takes the
macro's data. The macro's data for a read on the edge that writes the same
address is undefined and is never used. The select is registered in t from
address compares. Every read, whether live, merge or readout, passes the same
select, so it sees every update issued before it.

An update either adds its operand (power: four 16-bit unsigned saturating
lanes; covariance: two 32-bit lanes) or writes it. The SRAM pins are driven
only from registers.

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
to one merge or one readout, never split. A merge runs over three frames:

* frame F: read the E entries in the free read slots and register them
* frame F+1: forget, re-index and seed, from registers
* frame F+2: write the E new entries as updates in the free phases, update the
  beam-set table and clear the port's merge-pending flag

Reads and writes use separate macro ports, so a merge can start in every frame.
A merge starts only after the covariance updates of its hop-last vector have
issued. Merges wait in a queue of 32 entries, one per port at most.

Merges have priority over readouts. A readout that has waited 64 frames with a
merge granted in each of them takes the next frame. So a readout waits at most
64 frames behind merges, and merges are never delayed by more than one frame in
65.

A readout of port p reads entries 0 to NB-1 in phase 1 and NB to E-1 in
phase 3 of its granted frame, and samples p's beam set in that frame, so it
returns whole vectors and one beam set.

Hop interlock
-------------

Port p's merge is pending from the acceptance of beat 0 of its hop-last vector
until the merge's writes issue. A vector of p whose merge is pending waits in
the input slice (``s_axis_srs_tready`` stays low in phase 0) and so does every
vector behind it. A readout request for p whose merge is pending waits too.

Readout
-------

``cov_req_valid`` and ``cov_req_port`` ask for one port's covariance. The
result leaves on ``cov_tdata[127:0]`` as ceil(E/2) = 5 beats, beat k holding
entry 2k in bits [63:0] and entry 2k+1 in bits [127:64] (zero where E is odd).
``cov_tuser[5K-1:0]`` holds the beam set, beam S[i] in bits [5i+4:5i], on every
beat, and ``cov_tlast`` marks the last beat. One request is served at a time.

Registers and resets
--------------------

The registers live in the core domain and are reached from the 32-bit
AHB-Lite port on ``hclk`` through a toggle handshake (see the interface
specification for the map and the outcome of each access).

* ``rst_n`` is asserted asynchronously and released through ``sca_sync`` in
  the core domain, then used synchronously. The clock must run while it is
  asserted. It resets the core, the banks (by an initialization sweep that
  writes zero to all 64 words of every bank), the beam-set table and the
  configuration.
* ``s_ahb_hresetn`` is synchronous to ``hclk`` for its release and drives the
  ``hclk`` registers directly. Its assertion may be asynchronous. It resets the
  AHB interface and both halves of the handshake. The configuration is kept.
* Both halves of the handshake are reset by either reset. Each side passes the
  other side's toggle through a two-flop synchronizer and two further flops
  that its own copy of the other reset clears, so that the reset copy always
  arrives before a toggle that the reset itself moved.
* The bus pipeline has no reset.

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
The SRAM clocks are not gated.
