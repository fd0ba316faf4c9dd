Readout starvation under one-vector hops
========================================

A scratch simulation of one-vector hops on all 32 ports, interleaved at full
rate, with a readout request always waiting, served 16 readouts in 3,000
vectors, and the waits grew without bound. This simulation has no run name,
and its figures come from this record and the message of commit 2da2703:

.. code-block:: text

   readout 1 port 7: first tvalid after 399 cycles
   readout 10 port 29: first tvalid after 668 cycles
   readout 15 port 31: first tvalid after 1184 cycles
   readouts served 16

In this traffic a merge is needed in every frame, so each readout leaves the
merges one frame behind permanently. After about 20 readouts every port's
merge writes just before its next vector arrives. The readout asked for a
frame only while its port had no merge pending in the cycle before the
decision, which no longer happened, and its age counted only the frames in
which it asked, so it never became urgent.

The fix (commit 2da2703) samples the port in phase 3, the one cycle between a
merge's write and the next beat 0 of that port, and ages a waiting readout by
every frame it loses, holding at 64. A vector that issues after the sample
reaches the covariance banks three frames after the read frame, so readouts
still return whole vectors.

The bench's ``hopend_burst`` case gained a second section of 2,560 one-vector
hops with a request always waiting, which fails when a first result beat comes
more than 416 cycles after its request was accepted. On the old readout RTL:

.. code-block:: text

   fail run/test=hopend_burst: BENCH FAIL hopend_burst with 21 errors, after:
   ERROR hopend_burst cycle 6184 (5034.183 ns): readout 24 of port 23 has no
   result beat 417 cycles after its request was taken, over the limit of 416

The table compares two runs of the bench's ``hopend_burst``. The first is
the run on the old readout RTL above. The second is the bench on commit
21168a9, the commit that ``function-1`` checked (``runs/verification.rst``).
Neither has a run name of its own.

.. list-table::
   :header-rows: 1

   * - readout RTL
     - readouts served in the section
     - first result beat after acceptance (cycles)
     - cycles per vector in the section
   * - before 2da2703
     - 18, then none
     - 9 to 1,217, then never
     - 4.000
   * - 2da2703
     - 76 of 76
     - 13 to 381
     - 4.020

The input slows to 4.020 cycles per vector in this section, which the
specification allows. Full rate is claimed while hops average two vectors or
more, and the first section, whose hops average two, measures 4.000.

Not covered: a single seed only, and the request ports are random, so not
every port is read during the traffic.
