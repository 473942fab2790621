Global route of the full chip
=============================

These runs took the placed and clock-tree database into global routing on
Metal2 to Metal5, with the slow and fast corners loaded, and judged each by
the router's congestion report, its congestion map and the worst paths on
global-route parasitics. The map is drawn from the congestion report of each
run, with the macros and placement guides on top.

Layer adjustments and the layout tool's noise buffers
-----------------------------------------------------

With the kit notes' adjustments (Metal2 0.65, Metal3 0.5, the rest 0.15)
the first routes already overflowed by 88,335 gcell tracks, and the repair
that the flow runs on global routes then put 13,195 buffers on 10,725 nets::

    [INFO RSZ-9970] Found 8315 net(s) ahead of set or reset pins or into blocks that switching neighbours could flip.
    [INFO RSZ-0038] Inserted 13195 buffers in 10725 nets.

Those buffers guard against crosstalk, which none of our limits asks for,
so the router's own setting for them is turned off (``tools/``). Metal2 and
Metal3 now keep 80% of their tracks and Metal4 and Metal5 90%.

Pair gaps and corridor mouths
-----------------------------

The map showed the heat along the column's west edge, at the ends of the gaps
between SRAM pairs, and in a strip east of the core beside the macros. Each
gap held about 800 repair buffers (``rebuffer``, ``load_slew``, ``fanout``)
whose wires could only leave through its west end or round the east side of
the column. The gaps now carry hard placement blockages, and Metal3 and Metal5
keep their full capacity over each corridor and 30 um in front of its mouth.
The first routes then came to 10,184 tracks over the adjusted capacity with no
gcell edge short of real tracks.

Repair on global routes
-----------------------

``repair_design`` on global routes still added 5,096 buffers for slew margin
(1,675 nets "meet their limits too narrowly") and took the demand from 1.45 to
1.72 million tracks, which failed with ``GRT-0232``. It is skipped, and a setup
repair with incremental routing runs in its place. Without any repair the
worst paths on global routes were 5 to 6 ns late. The longest wires come from
gates that the guide vote put in a distant guide, for example a state store
gate in the host band between two engine gates 700 um south of it::

    u_core.u_store.scrub_slot[2]  1370 1572  engine
    _055347_ (nor2)               1484 1848  host
    _055349_ (xnor2)              1466  873  engine
    u_core.u_loop_state_b.u_sram  1482  654

Leaving gates without a guide did not place: the cells outside the guides
needed 149% of the rows that the guides leave free (``GPL-0301``).

Corridor width
--------------

At 200 um the corridors came clean, but the taller column pushed the top
pair into the host band's wires and one gcell edge stayed short of tracks
(``GRT-0116``). At 170 um with the host band stretched to the west edge the
routes passed, but placement itself missed by 1.47 ns. The corridors stay at
140 um.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - overflow (tracks)
     - edges short
     - setup WNS (ns)
     - note
   * - adjustments 0.65 / 0.5 / 0.15
     - 88,335
     - many
     -
     - repair added 13,195 noise buffers
   * - adjustments 0.3 / 0.15
     - 24,837
     - 486
     -
     - after repair_design
   * - gaps blocked, mouths open
     - 10,184
     - 0
     - -5.16
     - repair skipped
   * - corridors 200 um
     - 20,274
     - 1
     -
     - ``GRT-0116``
   * - corridors 170 um, wide host band
     - 14,282
     - 0
     - -5.79
     - placement -1.47
   * - new RTL, corridors 140 um, 0.2 / 0.1
     - 10,781
     - 2
     - -6.54
     - setup repair on global routes, TNS -401 to -27
