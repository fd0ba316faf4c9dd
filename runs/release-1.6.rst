Release 1.6: the request flops after a one-edge AHB reset
=========================================================

Release 1.6 is release 1.5 with one more RTL patch and one more bench patch:

- ``eco/reset_release.patch`` keeps the two flops behind the request
  synchronizer cleared until two ``clk`` edges after the ``clk`` copy of
  ``s_ahb_hresetn`` releases (specification, Registers and resets);
- ``eco/tb_release.patch`` adds the test below.

The layout is a new run of the whole flow, like release 1.5's, with the scan
restitch of the tree stage changed so that it keeps the port buffers.

Fault
-----

In release 1.5 the request toggle is cleared at each ``hclk`` edge after
``hresetn_q`` shows the AHB reset, and the ``clk`` copy of the reset starts
from the same flop. Where ``hresetn_q`` takes the asynchronous fall one edge
late, a reset of two sampled edges shows on ``hresetn_q`` for one edge only.
The last clearing of the toggle and the release of the copy then leave
``hclk`` on the same edge. If ``u_request_sync`` takes the cleared toggle one
``clk`` edge after ``u_ahb_reset_sync`` takes the risen ``hresetn_q`` (path
skew, or a first stage that resolves a cycle late), ``request_delayed`` and
``request_seen`` are released while ``request_synced`` still shows the old
toggle. ``serve`` then compares the stale ``request_seen`` with the cleared
``served`` and serves the held access, twice.

Fix
---

``request_clear`` holds the two flops cleared while the copy shows the reset
and for two ``clk`` edges after it releases (``ahb_release``, two flops
behind ``u_ahb_reset_sync``). The copy still falls when ``hresetn_q`` falls,
so the order on the way into the reset and the acknowledge side's clearing
to edge M + 4 are unchanged, and so is the latency of the first access. A
release of the copy one ``hclk`` edge later, from a second flop behind
``hresetn_q``, also orders the release, but the copy then also falls an edge
later, and the acknowledge side would have needed its clearing and the first
issue one edge later, which costs the first access a wait state.

Test
----

``eco/tb_release.patch`` extends the white-box run ``rst_ahb
+late_reset_sample``. After a release that ``hresetn_q`` showed on one edge,
the bound checker holds ``u_request_sync.meta_q`` at its old value over the
next ``clk`` edge, and a new idle round keeps the bus idle for three edges
after such a release, so that a replayed STATUS write shows in STATUS. The
runs below used the bench binary that ``signoff run --only bench`` builds,
with its Verilator flags.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - design and bench
     - ``+test=rst_ahb +case=forget2 +late_reset_sample``
   * - release 1.5 RTL, release 1.5 bench
     - passes
   * - release 1.5 RTL, release 1.6 bench
     - fails at 893 ns: "core serves a read of 000 with no access issued
       since its last serve"; past the first error, in the new round:
       "STATUS reads 00000100, expected 00000101"
   * - release 1.6 RTL, release 1.6 bench
     - passes, with 9 holds of ``u_request_sync.meta_q`` (all at 1)

Without ``+late_reset_sample`` the run passes on the release 1.6 RTL; there
``hresetn_q`` shows every reset on two edges and cannot reach the fault.
``signoff run --only bench`` passed 16 of 16 on the release 1.6 RTL. The
white-box run is an ``[[extra_bench]]`` entry, which the ``coverage`` check
runs and the ``bench`` check does not.
