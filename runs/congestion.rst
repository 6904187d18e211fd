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

The blockage of ``west-keepout`` moved the logic out from behind the map into the densest logic, and
the overflow with it (one more edge lay at x 20 um, y 70 um). The 312 nets that still cross the map in ``pin-spread`` are the second decision
queue, which placement still draws into those rows (its pins now lie just below), and the port buffers'
loads. Each remaining edge is over by one track, and every one has free tracks. Detailed routing ended
with no marker in all runs.

``doc/congestion.png`` shows the routed wire over the free tracks of each 2 um tile, and the edges over
capacity, of the final layout. Over the south map and the west bank of the east pair, M6 is 45 to 53%
used and the worst tiles reach 75%, where the router counts a layer as full.

What limits the figure: the nets that cross a macro have one layer, and the last edges sit over the
south map, over the east pair's west bank, where the channel logic of banks 6 and 7 meets the rest of
the die, and in the row gap above that pair. A third trial, without the M6 straps over the macros, was
not run: the grid's M6 straps halve only the gcell rows that they cross (capacity 3), and most edges
over capacity were in rows without a strap.
