One copy of the tree helpers
============================

The reset trees and the clock trunk each had their own copy of the pin centre and the sink cut,
and the ECO's balancing of the clock top had its own copy of the clock top's register walk and
mean arrival. These now stand once in ``flow/sink_helpers.tcl``. The ECO's walk tested the clock
gate after the register test, where the clock top's walk tested it first, but a clock gate is
never taken as a register by either, so both walks return the same pins in the same order.

We held the change to the release 1.2 layout, which the flow rebuilds bit for bit at a fixed
thread count:

- synthesis through the clock tree stage from an empty build folder at 8 threads, as the release
  was built
- the routed-database ECO on a copy of the release's ``5_3_fillcell.odb`` and ``5_route.sdc``,
  at one thread

.. list-table::
   :header-rows: 1

   * - result
     - release 1.2 (sha256)
     - after the change (sha256)
     - wall time
   * - ``4_cts.def``
     - ``04dd0e49...2ee69683``
     - identical
     - 340 s to the end of the clock tree stage (257 s in it)
   * - ``4_cts.odb``
     - ``fdb4a0dc...d855804b``
     - identical
     -
   * - ``5_4_eco.odb``
     - ``027479b2...bdc19135``
     - identical, byte for byte
     - 167 s

The placement databases (``3_4_place_resized.odb``, ``3_place.odb``) and the clock tree report
were identical as well. The ECO log repeats the release's lines for the balancing, for example::

   [INFO FLW-0983] clock top on routed wires, pass 1: branch means 2.637 to 2.890 ns
   result: round 1, score 0 0.0000 0.0000

The routing and finish stages were not rerun, since they start from these unchanged databases.
The ECO at one thread matched the release's run at eight, so on this database its result does not
depend on the thread count between the two.
