top-10 and top-11: first top clock trees
========================================

Both runs placed the top on lane views written from the lane's global-route
database (lane-route-2), built the tree with the lanes as macro sinks and
stopped at global routing. top-10 ran on ``6eb5098`` plus the post-tree
edits of ``d72f17f`` (divide-by-zero guard, ``aclk`` delay, 40% buffer cap),
top-11 on ``d72f17f``.

Tree
----

.. list-table:: Register clock arrival after the tree and repair (ps)
   :header-rows: 1

   * - run
     - corner
     - min
     - mean
     - max
     - spread
   * - top-10
     - SS
     - 544.6
     - 621.0
     - 760.1
     - 215.5
   * - top-11
     - SS
     - 600.5
     - 662.5
     - 818.4
     - 217.9

``aclk`` got a short tree of its own (mean 131 ps against 635 ps for
``clk``), so every ``aclk`` to ``clk`` crossing missed hold by about 500 ps
and hold repair stopped at the resizer's cap:

.. code-block:: text

   [INFO RSZ-0032] Inserted 10262 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The post-tree hook now puts a chain of buffers between the ``aclk`` port and
its tree (16 BUFx4, mean 633.9 ps against 634.9 ps for ``clk``). Hold repair
then met hold, but still needed 15,041 buffers in top-10 and 12,744 in
top-11, nearly all on scan-in pins, because the chains follow the placement
and join registers on gated branches whose arrivals differ by up to the
spread above. The cap is raised to 40% of the instances for this reason.

Setup after the tree
--------------------

top-10 read WNS -462.5 ps and TNS -237,165 ps at SS on placement
parasitics. The 2,661 failing endpoints group as follows:

.. code-block:: text

   1258 u_read_return -> u_merge_buffer    grant copies to the tag FIFO entries
   1120 u_wq<k>       -> u_lane<k>         write queue heads to the lane's wr_ pins
     85 u_lane3       -> u_read_return     rd_valid to the arbiter and skid copies
      1 u_lane3       -> u_read_gate       rd_valid to the read gate enable, -462.5

The worst path runs from ``u_lane3/rd_valid`` into the enable of
``u_read_gate``, clocked at 224 ps near the root of the tree while the lane's
output leaves 1,000 ps after the lane's clock pin. No placement can close
that, so the RTL was changed in ``d72f17f``: a register of each lane's busy
flag and valids, and of ``host_wr_valid``, wakes the top's gates, and the
readies on that side stay low until the gate passes the next edge (the same
pattern as the lane's wake register, review item C1). The lane's busy flag
rises several cycles before its first read beat, so decode latency stays at
7 (top bench run s2_top_bench3). A first version that woke the read gate
from the valids alone gave 9 cycles after a core reset (run s2_top_bench2),
against the limit of 8.

The other groups are skew. In top-10 the write queue heads are clocked at
820 to 861 ps, 200 ps after the mean, while the lane clock pins see the edge
at 204 to 273 ps; the tag FIFO entries are clocked at 590 ps and the grant
copies that feed them at 780 ps. In top-11 the lanes' clock pins are clocked
at 274 to 355 ps, while the lane view asks for about 135 ps (the register
mean less the lane's 528 ps of insertion), so the lane registers run 150 ps
behind the top's. The stock tree does not balance the gated branches or the
lanes' insertion well enough here, and a tree of our own (a trunk to the
lane pins and the gates, with branches balanced by hand) is the main work
left for timing closure.

Routing
-------

Both runs stopped in the first step of global routing:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_merge_buffer.u_bank0.u_macro/rdata_out[0] (fakeregfile_128x64).

The merge banks stood turned (R90). Turned, every pin of a bank lies on one
M4 track along its south edge, 48 nm from the next, so no pin can leave on
M4 and a via to M5 would break spacing to its neighbours. top-11 moved the
row onto the M4 track pitch (the warnings DRT-0419 went away) and still had
no access point. From top-12 on, the banks stand upright in facing pairs
across 14.04 um channels, as the lane's banks do.

top-12: upright banks, final lane views
---------------------------------------

top-12 ran on ``563163a``'s top scripts (upright banks in facing pairs) with
the lane views written from lane-route-2's final database, one corner a
session (the slow view's clock tree path is 528 ps). The tree gave a spread
of 283 ps at SS (581.1 to 864.5 ps, mean 677.0), setup WNS -482.8 ps and
TNS -184,723 ps on placement parasitics, and hold +6.8 ps after 14,570 hold
buffers. Global routing ran without repair (``SKIP_INCREMENTAL_REPAIR``) and
did not converge. The congestion reports of its extra iterations:

.. code-block:: text

   iteration   congested gcells   total overflow
   5           12,373             21,387
   10           9,513             24,283
   15          10,481             22,583
   20          10,841             21,707
   25          11,443             17,933

10,000 of the 10,841 gcells at iteration 20 are horizontal, between x = 150
and 350 um, which is the centre of the strip under and beside the bank row.
We stopped the run after about 80 minutes, so the top has
no detailed route, GDS or whole sign-off run yet. The strip with upright
banks needs more height or a different bank row, and the top tree needs
balancing of its own, before the top is routed again.
