eco2
====

ECO 2 puts the decision queue fix into the routed database of release 1.1 (the plan is ECO 2:
decision queue fix, the review is in the design review's ECO 2 section). The patched RTL was
synthesized, the patch computed against the release 1.1 layout, the layout stage run on
``build/snc_router_eco1/pnr/12_eco.odb`` (``make eco2``), the GDS and views built, and the whole
sign-off command run with ``--record`` on ``signoff/snc_router_eco2.toml`` in the working build
folder. Release 1.0 and ECO 1 were rebuilt first as its starts, and both final DEFs equal those of
runs ``release-1.0`` and ``eco1`` (``make check-starts``).

Patch
-----

The first patch, computed as for ECO 1, was not kept:

- The RTL fix as the derivative had it (the wait flop replaced by the OR of the new mask) changed
  ``dec{p}_valid`` as a function of the flops, so every register that reads an accepted decision
  changed with it: the monitor's occupancy counters, cluster sums and fallback flags, and the recall
  engine's waits, 393 registers in all. The fix now keeps the wait flop beside the mask, loaded with
  the OR of the followed mask (the ECO's plan shows that the two stay equal), and ``dec{p}_valid``
  keeps its function.
- The two syntheses named 324 unchanged flops by another inferred type, such as
  ``u_monitor.occupancy[5]$_DFFE_PP_`` against ``$_SDFFE_PP0P_``, which read as 344 new and 326
  removed registers. Registers are now paired by RTL name and bit.
- Inferred clock gates are numbered anew by each synthesis (``clockgate$_48`` in the new netlist is
  ``clockgate$_55`` in the layout), so gates are now paired by the registers that they clock.
- The output registers' data inputs were to be rewired to copies of their payload multiplexer, while
  the layout's inferred gate on those registers kept the old queue pop as its enable. That patch
  would have left the old pop in place (design review R2-1). Each changed register's data input and
  its gate's enable are now compared with the layout's by truth table, an equal one is kept, and a
  changed gate enable is rewired.
- The first stage run stopped at the first copied cell: the patch named its cells ``eco_`` like ECO
  1's, and ``eco__40631_`` already existed. ECO 2's cells and nets are named ``eco2_``.
- The first gate comparison also took the gates' test enables, which synthesis ties low and the
  layout joins to ``scan_en``, and would have tied them low. Only the enable is compared now.

The kept patch, from ``build/snc_router_eco2/patch.txt``::

    registers renamed to their frozen names 324
    registers changed 364
    registers added 20
    registers removed 0
    outputs changed 0
    cells of the changed cones 3647
    cells reused from the start layout 1244
    register and gate inputs whose function is unchanged 166
    register and gate inputs rewired 224, 224 of them with too many inputs to compare
    cone cells 1717

The 364 changed registers are the two egresses' output words (146), queue entry masks (180), entry
valid flags (18), pointers and counts (15), output valid and wait flags (4), and the recall
engine's copies of the queue state. The output words keep their data logic (the payload
multiplexer is unchanged), and only the enable of their inferred gates, the queue pop, is rewired.
Each queue entry mask follows the other port's pop, which changed, so its update logic is new.

What the change's logic needs, from the egress synthesized alone with the release's script (``make
eco-egress-synth`` and ``make eco2-egress-synth``): 3,834 cells and 858 flops at release 1.1,
3,917 cells and 868 flops at release 1.3, so 83 more cells and 10 more flops in each of the two
egresses. The ECO adds far more, because the queue entry masks' update logic is copied whole
wherever its pop input changed: a cut at the flops sees a new function there, although only the
pop behind it differs. A patch that moved the loads of the old pop nets to new ones would be
smaller. The patch tool does not look for such nets, and this was not tried.

Layout
------

From the stage log::

    start: setup 38.4 ps, hold 11.6 ps
    patch: 1737 cells added, 1486 removed, 224 register inputs rewired
    scan: 20 flops after u_recall.released$_SDFFE_PP0P_, chain 11 of 369 flops
    patch: 4535 nets to route again before repair
    global routes: setup -573.3 ps, hold -11.8 ps, hold margin of the repair 11.1 ps
    [INFO RSZ-0038] Inserted 539 buffers in 538 nets.
    [INFO RSZ-0040] Inserted 419 buffers.
    [INFO RSZ-0051] Resized 1732 instances: 316 up, 0 up match, 411 down, 1005 VT
    [INFO RSZ-0032] Inserted 16 hold buffers.
    repaired: setup 9.8 ps, hold 13.7 ps
    routed: setup 10.1 ps, hold 11.9 ps
    cells_added 2699 cells_removed 1486 cells_moved 0 nets_rerouted 5506
    route_markers 0 wiring_faults 0

The copied cells come as synthesized and unsized, and the new path from ``dec{p}_ready`` through
the pop into the masks read -573.3 ps on the global routes. Repair of the new cells alone, with
every release cell held, closed it: it inserted 974 buffers and resized 1,732 new cells, and 942
repair cells remain beside the patch's 1,757. The
new flops took leaves of flops behind their egress gates, two a leaf; the farthest leaf is 58.2 um
from its flop (``u_egress1.out_blockers[8]``).

The incremental global route of the changed nets left 1,491 gcell edges over capacity after repair
(ECO 1 left the release's 6), each by up to 8 tracks, over the egresses at the west edge where the
new logic and its buffers replaced the old. Detailed routing still ended with no marker. The stage
ran in 7 minutes.

The goals of ``signoff/snc_router_eco2.toml`` were set from the patch and from this first stage
run: at most 3,000 cells added (1,757 in the patch and 942 repair cells), 1,600 removed (1,486), 0
moved and 8,000 nets rerouted (4,535 before repair).

Sign-off
--------

To be written from the sign-off run.
