congestion
==========

Every layout from run `port-buffers <port-buffers.rst>`_ to `release <release.rst>`_ went into
detailed routing with 51 to 60 gcell edges over the adjusted capacity at the first global route. Trial
layouts of commit 47b2ff2 were built from its floorplan on (``make route``, 8 threads) with the changes
below, and ``scripts/congestion_map.py`` drew each route's map. The pin change landed as 6df1cea.

Cause
-----

All 60 edges of ``release`` were horizontal. 43 lay over the south map (``u_map1``, x 26 to 34 um,
y 17 to 59 um), most in two rows across its whole width, 6 over the west bank of the east pair
(``g_bank[6]``) and 11 in the logic at x 57 to 63 um. A macro obstructs M1 to M4, and M5 and M7 run
north and south, so M6 is the one horizontal layer over it: 6 tracks a gcell after the 25% that the
router keeps back, against 17 to 22 beside it.

403 nets had pins on both sides of the south map at its height, against 1 for the north map, whose east
side is the first bank. The west pins were spread evenly along the edge, so the south map faced the
upper decision port 1 pins, all of request port 1 and the credit pins. Global placement put 575 flops
of the second decision queue in the rows between those pins and the map, and their writes, the port
buffers' loads and the recall registers' loads crossed the map to the join, the scheduler and the delay
lines.

Trials
------

- ``pin-spread``: the pins of each request port are spread over the height of the map that faces it
  (0.68 um apart), and the other west groups share the rest (0.14 um apart, every third M4 track). The
  rows level with the south map then face request port 1 alone, and the decision port 1 pins lie below
  the map.
- ``west-keepout``: as ``pin-spread``, with a soft placement blockage over the rows between the west
  edge and the south map. Not kept.
- ``tree-leaf-gates``: as ``pin-spread``, with the clock tree change of
  `clock-tree <clock-tree.rst>`_.
- ``closure``: the final layout (commit 780ddda), with the recall engine's gate change and the timing
  changes of `timing-agreement <timing-agreement.rst>`_.
- ``west-density``: ``closure`` with a blockage over the rows west of the south map that caps their
  cell density at 25% or 40% during global placement. Not kept.
- ``decision-pins``: ``closure`` with both decision ports between the maps in the west pin order (from
  the north: request port 0, decision ports 0 and 1, recall, credits, request port 1). Kept as
  c2ea4ee, and built again as run `closure-2 <closure-2.rst>`_.
- ``decision-pins-b``: as ``decision-pins``, with decision port 1 just above request port 1 (request
  port 0, decision port 0, recall, credits, decision port 1, request port 1). Not kept.

.. list-table::
   :header-rows: 1

   * - run
     - edges over capacity
     - over the south map
     - logic near x 60 um
     - east pair
     - nets across the south map
   * - ``release``
     - 60
     - 43
     - 11
     - 6
     - 403
   * - ``pin-spread``
     - 7
     - 2
     - 1
     - 4
     - 312
   * - ``west-keepout``
     - 61
     - 6
     - 39
     - 15
     - not counted
   * - ``tree-leaf-gates``
     - 8
     - 5
     - 1
     - 2
     - not counted
   * - ``closure`` (final layout)
     - 34
     - 24
     - 10
     - 0
     - 378
   * - ``west-density`` 25%
     - 36
     - 20
     - 16
     - 0
     - 350
   * - ``west-density`` 40%
     - 39
     - 29
     - 10
     - 0
     - 379
   * - ``decision-pins``
     - 6
     - 0
     - 2
     - 4
     - 292
   * - ``decision-pins-b``
     - 7
     - 0
     - 2
     - 5
     - 255
   * - ``closure-2`` (final layout)
     - 6
     - 0
     - 2
     - 4
     - not counted

The blockage of ``west-keepout`` moved the logic out from behind the map into the densest logic, and
the overflow with it (one more edge lay at x 20 um, y 70 um). The 312 nets that still cross the map in
``pin-spread`` are the second decision queue, which placement still draws into those rows (its pins then
lay just below), and the port buffers' loads. The figure moved between 3 and 8 with small changes of
the netlist and the flow, and ``closure``, whose netlist changed with the recall engine's gate, came out
at 34, with 554 flops of the second decision queue again behind the south map and 378 nets across it.
Capping the density of those rows moved some of the queue but not the crossings (350 and 379 nets). A
region that holds the queue's 858 registers to the core outside those rows stopped in global placement,
which keeps every other cell out of a region and found 728% utilization left for them (GPL-0301).

The cause was the decision port 1 pins beside the south map: the queue follows its pins. With both
decision ports between the maps (``decision-pins``), no edge over the south map is left, and the
second queue lies between the maps with the first. ``closure-2`` built that change from a clean checkout
with 6 edges: 4 over and beside the west bank of the east pair (``g_bank[6]``), where the channel logic
of banks 6 and 7 meets the rest of the die over M6 alone, and 2 in the logic at x 52 um. Each is over
by one track with free tracks, and detailed routing ended with no marker in all runs.

``doc/congestion.png`` shows the routed wire over the free tracks of each 2 um tile, and the edges over
capacity, of the final layout. The densest tiles (76% of the horizontal tracks) lie over the west bank
of the east pair, at y 71 um, where the router counts a layer as full at 75%.

What limits the figure: the nets to the east pair's channel that cross its west bank have M6 alone,
since the macro obstructs M1 to M4 and M5 and M7 run north and south. No attempt was made on that part.
