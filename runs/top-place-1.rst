Top placement with one core reset synchronizer
==============================================

Run ``make top-place`` on the RTL of commit 5431f94 with the tile's placed
views, six threads. The top synthesized to 30,093 cells (8,287 flops, 23.4%
SLVT) and placed to 40,443 cells at 64.4% utilization on a die of
568.08 x 282.42 um. Global placement took about 14 minutes of 34, with
29 routability rounds at a congestion figure of 1.28, from the wide buses.

Setup at SS missed by 131.3 ps (TNS -1,192 ps, 54 endpoints):

.. list-table::
   :header-rows: 1

   * - Output
     - Slack (ps)
   * - ``ring_out_valid``
     - -131
   * - ``ring_in_ready``
     - -114
   * - ``wr_valid``
     - -94
   * - ``rsp_ready``
     - -80
   * - ``req_valid``
     - -76

All five start at ``u_core_reset/stage2``, the single core reset
synchronizer near the north pins, whose output gates every handshake output
so that it falls as ``rst_n`` falls. The ports lie up to 570 um apart, and the
budgets leave 350 to 500 ps inside, so no placement can meet them. About 49
``ring_out_data`` register-to-pin paths also missed by up to 25 ps, where an
``SDFHx1`` drives 15.6 fF at 200 ps slew.

Fix: each port edge (west, east, south) got its own reset synchronizer copy,
asserted by the pin and released on the second edge, and ``rsp_ready`` also
waits for a register that follows the core reset, so no port opens while the
logic behind it is in reset (commit fd52247). All ten bench runs pass after
the change. The ``ring_out_data`` paths were left to timing repair in the
next run.
