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

The kept patch, from ``build/snc_router_eco2/patch.txt``, with the patched RTL synthesized without
full adders (see Timing model below)::

    registers renamed to their frozen names 324
    registers changed 364
    registers added 20
    registers removed 0
    outputs changed 0
    cells of the changed cones 3688
    cells reused from the start layout 1244
    register and gate inputs whose function is unchanged 166
    register and gate inputs rewired 224, 224 of them with too many inputs to compare
    cone cells 1714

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

From the stage log of the kept run::

    start: setup 38.4 ps, hold 11.6 ps
    patch: 1734 cells added, 1489 removed, 224 register inputs rewired
    u_egress1.out_blockers[9]$_SDFF_PP0_ moved 22.1 um toward clkbuf_leaf_17__09424_
    scan: 20 flops after u_egress0.queue_valid\[1\]$_SDFFE_PP0P_, chain 5 of 369 flops
    patch: 4521 nets to route again before repair
    global routes: setup -573.6 ps, hold 2.5 ps, hold margin of the repair 11.1 ps
    [INFO RSZ-0038] Inserted 575 buffers in 575 nets.
    [INFO RSZ-0040] Inserted 433 buffers.
    [INFO RSZ-0051] Resized 1777 instances: 344 up, 0 up match, 404 down, 1029 VT
    [INFO RSZ-0032] Inserted 19 hold buffers.
    repaired: setup 4.1 ps, hold 13.2 ps
    routed: setup 11.5 ps, hold 11.9 ps
    cells_added 2752 cells_removed 1489 cells_moved 0 nets_rerouted 5552
    route_markers 0 wiring_faults 0
    setup_ps 11.8 hold_ps 11.6

The copied cells come as synthesized and unsized, and the new path from ``dec{p}_ready`` through
the pop into the masks read -573.6 ps on the global routes. Repair of the new cells alone, with
every release cell held, closed it: it inserted 1,027 buffers and resized 1,777 new cells, and
1,018 cells remain beyond the patch's 1,734. Detailed routing took 40 passes to reach no marker.
The stage ran in 13 minutes, and the release 1.1 stage, rerun before it because the stage script
changed, gave its DEF again (``2f6f536e...``).

The incremental global route of the changed nets leaves the release's own routes in place, and its
congestion report after repair lists 1,353 gcell edges over capacity, by up to 8 tracks, over the
egresses at the west edge where the new logic and its buffers replaced the old (ECO 1 left the
release's 6). Detailed routing still ended with no marker. This stays listed.

The goals of ``signoff/snc_router_eco2.toml`` were set from the patch and from the first stage
run: at most 3,000 cells added (1,737 in the patch and about 950 repair cells), 1,600 removed
(1,486), 0 moved and 8,000 nets rerouted (4,535 before repair).

What failed on the way
----------------------

Clock leaves
~~~~~~~~~~~~

The first layout hung each new flop on the leaf of the nearest flop behind the same egress gate,
at most two new flops a leaf. Its sign-off run (``--record``) passed every check up to DRC but
``clocks``::

    FAIL  clocks
            fail slew/func/TT: 91.97 ps (at most 60), u_egress1.out_blockers[8]$_SDFF_PP0_/CLK; 8 of 8873 pins over

The egress gates have few leaves near the new flops, so the last flops went to leaves 28 to 58 um
away (``u_delay0`` and ``u_egress1`` leaves), and the long branch at the end of the leaf broke the
slew limit at its sinks. Four flops a leaf (a ``--only clocks`` run) still left two flops 28 and 35
um from their nearest leaf sink::

    fail slew/func/TT: 73.331 ps (at most 60), u_egress1.out_blockers[9]$_SDFF_PP0_/CLK; 7 of 8873 pins over

Each new flop now takes the leaf, behind its gate, whose buffer is nearest, at most four a leaf,
and a flop more than 12 um from that buffer moves toward it, with every other cell locked
(``ECO_LEAF_REACH``). In the kept run four flops moved, by 1.9 to 22.1 um, and every new flop lies
within 13.5 um of its leaf buffer. The ``clocks`` check then passed.

Timing model
~~~~~~~~~~~~

With the new leaves, every target script passed, but the view check failed::

    miss: slow: setup slack of port dec1_ready is 33.4 ps by the model and 20.9 ps flat, +12.6 ps apart
    miss: fast: setup slack of port dec0_ready is 282.6 ps by the model and 273.6 ps flat, +9.0 ps apart

The worst flat path from ``dec1_ready`` ran through the queue count's adder, a chain of three
``FAx1`` cells from ``CON`` to ``CON`` and out at ``SN``, into ``u_egress1.array_count[2]`` (20.9
ps). With the full adders' ``CON`` to ``SN`` arcs disabled in the flat session, that path read
34.9 ps and the port's worst became ``u_egress1.out_blocked`` at 33.6 ps, against the model's 33.4
ps. The block's timing model leaves that arc out, since the Liberty gives it from an output pin, so
a port path through a full adder reads optimistic in the Liberty view. The view check of
release 1.1 showed no such gap. The patched RTL is now synthesized without full adders
(``ECO_DONT_USE``), which changed the patch by a few cells (1,714 cone cells against 1,717), and
the view check passed: its largest gap is again at ``req0_addr[44]``.

Sign-off
--------

``signoff run signoff/snc_router_eco2.toml --record`` on the kept layout, in the working build folder
(33 minutes on 8 cores)::

    PASS  frozen       7 of 7 items passed, 423 s
            note: clock_tree: frozen.except allows 20 changes
            note: placement: frozen.except allows 1489 changes
    PASS  slack        39 of 39 items passed, 409 s
    PASS  clocks       16 of 16 items passed, 984 s
    PASS  equiv        6 of 6 items passed, 1456 s
    PASS  rtl          7 of 7 items passed, 1917 s
    FAIL  goals        9 of 10 items passed, 0 s
            fail nets_rerouted: 8207 (at most 8000)
    PASS  faults       1 of 1 items passed, 24 s
    SIGNOFF FAIL snc_router_eco2 (not signed off): 30 passed; failed: goals; not applicable: antenna, levels, record

The frozen check's items: ports, pins, pin order, outline, clock tree and placement each with 0
changes beyond the exceptions, and no exception that matches no change. Every other check passed.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (run ``eco1``)
     - release 1.3 (this run)
   * - sign-off setup, worst of both modes (slow)
     - +45.7 ps
     - +21.6 ps, ``dec1_ready`` to ``u_egress1.out_blockers[9]``
   * - sign-off hold, worst of both modes (fast)
     - +10.4 ps
     - +10.4 ps, the same AHB-Lite write data path
   * - ``clk`` insertion and skew, slow (clock tree script)
     - 280.1 ps, 33.5 ps
     - 290.0 ps, 43.3 ps
   * - flops, gated share
     - 8,849, 98.3%
     - 8,873, 98.3%
   * - placed cells, synthesized cells
     - 41,827, 36,437
     - 43,090, 37,295
   * - SLVT share
     - 3.6%
     - 3.8%
   * - idle and quarter over full load
     - 3.41%, 36.13%
     - 3.25%, 35.44%
   * - sign-off power at full load, static drop
     - 47.81 mW, 1.516%
     - 48.57 mW, 1.544%
   * - scan chains, longest
     - 26, 377 flops
     - 26, 377 flops (chain 5 has 369)

The goal on nets rerouted was sized from the nets that the stage drops and routes again (4,535 before
repair, 5,552 in the kept run with the repair's nets). Sign-off counts every net whose wiring differs
from the release 1.1 DEF, which also takes in the nets that detailed routing moved to clear its
markers: the route started from 7,477 markers, mostly shorts and spacing on M2 over the egresses, and
took 40 passes, and 2,655 untouched nets changed. The miss stays in ``signoff/pending`` until a
layout that disturbs fewer neighbours meets the goal.

One trial to disturb fewer neighbours was run in a scratch checkout of commit e1c928f and not kept.
The markers are mostly shorts and spacing on M2, where the new cells sit packed among the release's
pins, so the patch's logic cells kept a free site on each side in legalization, and a route that
stops with markers was called again from its wires. The first route then started from 5,854 markers
instead of 7,477, stopped after 7 passes at 846 markers, since the count no longer fell, and the second
call ended with none. The stage added 2,812 cells (60 more), and ``signoff run --only frozen,goals``
counted 8,185 nets rerouted, 22 fewer than the kept layout and still over the goal. Making the patch
itself smaller is the fix left: the queue masks' update logic is copied whole wherever its pop input
changed (Patch, above), where moving the loads of the old pop nets would touch far fewer nets.
