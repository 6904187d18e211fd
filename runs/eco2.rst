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
full adders (see Timing model below) and each cone net that a layout net computes taken from the
layout once z3 proves the two equal (see Nets rerouted below)::

    registers renamed to their frozen names 324
    registers changed 364
    registers added 20
    registers removed 0
    outputs changed 0
    cells of the changed cones 3688
    cells reused from the start layout 1244
    nets of the cones proved equal to a layout net 1123 of 1123 with equal simulation, 0 undecided
    register and gate inputs whose function is unchanged 166
    register and gate inputs rewired 224, 224 of them with too many inputs to compare
    cone cells 582

The 364 changed registers are the two egresses' output words (146), queue entry masks (180), entry
valid flags (18), pointers and counts (15), output valid and wait flags (4), and the recall
engine's copies of the queue state. The output words keep their data logic (the payload
multiplexer is unchanged), and only the enable of their inferred gates, the queue pop, is rewired.
Each queue entry mask follows the other port's pop, which changed, so the cell where that pop
enters its update logic is new: 197 of the 582 cells are ``AO32``, about one a mask bit, and 79
are ``OA332``. Everything below them is taken from the layout.

What the change's logic needs, from the egress synthesized alone with the release's script (``make
eco-egress-synth`` and ``make eco2-egress-synth``): 3,834 cells and 858 flops at release 1.1,
3,917 cells and 868 flops at release 1.3, so 83 more cells and 10 more flops in each of the two
egresses. The patch adds 582 cells and removes 417, 165 more in all against 166 for the two
egresses alone.

Layout
------

From the stage log of the kept run (commit 512aee4)::

    start: setup 38.4 ps, hold 11.6 ps
    patch: 602 cells added, 417 removed, 224 register inputs rewired
    u_egress1.out_blockers[9]$_SDFF_PP0_ moved 25.9 um toward clkbuf_leaf_17__09424_
    scan: 20 flops after u_egress0.queue_valid\[3\]$_SDFFE_PP0P_, chain 5 of 369 flops
    patch: 1162 nets to route again before repair
    global routes: setup -535.5 ps, hold 0.3 ps, hold margin of the repair 11.1 ps
    [INFO RSZ-0038] Inserted 21 buffers in 21 nets.
    [INFO RSZ-0059] Removed 2 buffers.
    [INFO RSZ-0040] Inserted 83 buffers.
    [INFO RSZ-0051] Resized 955 instances: 201 up, 0 up match, 112 down, 642 VT
    [INFO RSZ-0032] Inserted 13 hold buffers.
    repaired: setup 21.3 ps, hold 13.7 ps
    routed: setup 18.4 ps, hold 11.9 ps
    repair: _52111_ drives 1 new loads through eco2_drive0
    routed again: setup 25.5 ps, hold 11.6 ps
    cells_added 718 cells_removed 417 cells_moved 0 nets_rerouted 1286
    route_markers 0 wiring_faults 0
    setup_ps 25.4 hold_ps 11.6

The copied cells come as synthesized and unsized, and the new path from ``dec{p}_ready`` through
the pop into the masks read -535.5 ps on the global routes. Repair of the new cells alone, with
every release cell held, closed it with 115 buffers and 955 resized new cells. On the extracted
wires one release cell, held in its size, broke the slew limit on its net, and its new load got a
buffer beside it, routed alone (Slew at a held driver, below). Six new flops moved 4.1 to 25.9 um
toward their leaf buffers, and every release cell stayed in place. Detailed routing started from
3,812 markers and ended with none. The stage ran in 10 minutes, and ``make eco2`` took 15 minutes
with the release 1.1 stage, which ran again because the stage script changed and gave its DEF
``2f6f536e...`` again. The final DEF is ``ae69915d...`` and the GDS ``5757e81e...``.

The congestion report of the incremental global route after repair lists 204 gcell edges over
capacity, by up to 4 tracks, over the egresses (1,353 with the first patch). Detailed routing
still ended with no marker. This stays listed.

The goals of ``signoff/snc_router_eco2.toml`` were set from the first patch and its first stage
run, before the first sign-off: at most 3,000 cells added (1,737 in that patch and about 950
repair cells), 1,600 removed (1,486), 0 moved and 8,000 nets rerouted (4,535 before repair). They
are unchanged.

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
(``ECO_LEAF_REACH``). In that run four flops moved, by 1.9 to 22.1 um, and every new flop lay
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

Nets rerouted
~~~~~~~~~~~~~

The layout with the first patch (1,714 cone cells, commit 4f344ff) passed every target script, the
view check and 30 sign-off checks, and failed one of the ECO's own goals (``--record`` in the
working build folder, 33 minutes on 8 cores)::

    PASS  frozen       7 of 7 items passed, 423 s
            note: placement: frozen.except allows 1489 changes
    PASS  slack        39 of 39 items passed, 409 s
    FAIL  goals        9 of 10 items passed, 0 s
            fail nets_rerouted: 8207 (at most 8000)
    SIGNOFF FAIL snc_router_eco2 (not signed off): 30 passed; failed: goals; not applicable: antenna, levels, record

Its stage added 2,752 cells (1,734 of the patch and 1,018 repair buffers), removed 1,489, and routed
5,552 nets again. Sign-off counts every net whose wiring differs from the release 1.1 DEF, which
also takes in the nets that detailed routing moved to clear its markers: the route started from
7,477 markers, mostly shorts and spacing on M2 over the egresses, took 40 passes, and 2,655
untouched nets changed. Its incremental global route left 1,353 gcell edges over capacity after
repair.

A trial in a scratch checkout of commit e1c928f, not kept, gave the patch's logic cells a free site
on each side in legalization and called the router again when it stopped with markers. The first
route started from 5,854 markers instead of 7,477, stopped after 7 passes at 846, and the second
call ended with none. The stage added 2,812 cells (60 more), and ``signoff run --only
frozen,goals`` counted 8,185 nets rerouted, still over the goal.

The cause was the patch's size. The queue masks' update logic (90 flops an egress) was copied
whole, although only the other port's pop had changed inside it: the two syntheses share that logic
in different ways, so hardly any copied cell equalled a layout cell in function and inputs, and the
cone walk went on down to the registers. The patch script now also simulates both netlists on the
same random register, port and macro values, takes a cone net whose values and support equal
those of a layout net as a candidate, and uses the layout net once z3 proves the two equal. All
1,123 candidates were proved, and the patch fell to 582 cells. A test in ``tests/test_eco_patch.py``
gives the script a net that random simulation cannot tell from its candidate (a 24-input AND
against one with an inverted input), and it must not be taken; with the proof skipped, the test
fails. With the smaller patch the stage added 717 cells and removed 417, and ``signoff run --only
frozen,goals`` counted 2,004 nets rerouted.

Slew at a held driver
~~~~~~~~~~~~~~~~~~~~~

The first layout with the smaller patch (commit 1d8c413) passed the frozen check and every goal,
every target script and the view check, and its sign-off run (``--record``) failed one check::

    FAIL  electrical   11 of 13 items passed, 363 s
            fail slew/func/SS: 2 pins over; worst eco2__51743_/A3 0.3746 ns (at most 0.32), _52111_/Y 0.3743 ns (at most 0.32)
    SIGNOFF FAIL snc_router_eco2 (not signed off): 29 passed; failed: electrical, goals; not applicable: antenna, levels, record

(``goals`` failed only on the pending row of the nets-rerouted goal, which then met it.) The
release inverter ``_52111_`` (``INVxp33``) had driven the old mask cell beside it. The patch took
its output as a proved twin, and the new ``AO32`` that reads it was placed 16 um away. Repair
holds every release cell in its size, so it could not mend that net, and the stage's own limit
report showed 405 ps on the extracted wires while the global routes' estimate had shown no miss.
The stage now gives the new loads of such a net a buffer beside the held driver, on the global
routes and again on the extracted wires, where the buffer is legalized and its two nets are routed
alone. The equivalence checks of that run (``equiv``, ``rtl``) passed on the patch as it stands.

Sign-off
--------

``make eco2-signoff SIGNOFF_FLAGS=--record`` on the kept layout (commit 512aee4, in the working build
folder; the target scripts and view check, then the whole sign-off command, 57 minutes with CI running
beside it)::

    PASS  electrical   13 of 13 items passed, 544 s
    PASS  slack        39 of 39 items passed, 588 s
    PASS  frozen       7 of 7 items passed, 808 s
            note: clock_tree: frozen.except allows 20 changes
            note: placement: frozen.except allows 417 changes
    PASS  equiv        6 of 6 items passed, 1885 s
    PASS  rtl          7 of 7 items passed, 2616 s
            note: not a full proof: 520 of 27566 compare points rest on 20000 random cycles (g_bank[7].u_bank.u_sram.u_macro/wd_in[57], ...
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       1 of 1 items passed, 48 s
    SIGNOFF PASS snc_router_eco2: 31 passed; not applicable: antenna, levels, record

The frozen check's items: ports, pins, pin order, outline, clock tree and placement each with 0
changes beyond the exceptions (the 20 new flops and the 417 removed cells), and no exception that
matches no change. The row of the nets-rerouted goal left ``signoff/pending``. Every target script
and the view check passed (largest gap 4.2 ps, setup of ``req0_addr[44]``, as in release 1.1).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (run ``eco1``)
     - first patch (commit 4f344ff)
     - release 1.3 (this run)
   * - cells added, removed, moved
     - n/a
     - 2,752, 1,489, 0
     - 718, 417, 0
   * - nets rerouted (sign-off), goal at most 8,000
     - n/a
     - 8,207
     - 2,004
   * - sign-off setup, worst of both modes (slow)
     - +45.7 ps
     - +21.6 ps
     - +36.9 ps, ``dec0_ready`` to ``u_egress1.blockers[8][9]``
   * - sign-off hold, worst of both modes (fast)
     - +10.4 ps
     - +10.4 ps
     - +10.4 ps, the same AHB-Lite write data path (``hwdata[4]``)
   * - ``clk`` insertion and skew, slow (clock tree script)
     - 280.1 ps, 33.5 ps
     - 290.0 ps, 43.3 ps
     - 292.8 ps, 46.1 ps
   * - flops, gated share
     - 8,849, 98.3%
     - 8,873, 98.3%
     - 8,873, 98.3%
   * - placed cells, synthesized cells
     - 41,827, 36,437
     - 43,090, 37,295
     - 42,128, 37,295
   * - SLVT share
     - 3.6%
     - 3.8%
     - 3.6%
   * - idle and quarter over full load
     - 3.41%, 36.13%
     - 3.25%, 35.44%
     - 3.40%, 36.05%
   * - sign-off power at full load, static drop
     - 47.81 mW, 1.516%
     - 48.57 mW, 1.544%
     - 47.98 mW, 1.534%
   * - gcell edges over capacity after the ECO's repair
     - 6 (release 1.0's first global route)
     - 1,353
     - 204
   * - scan chains, longest
     - 26, 377 flops
     - 26, 377 flops (chain 5 has 369)
     - 26, 377 flops (chain 5 has 369)

Not checked here: the release bars (``--release``), which the release run applies to this layout
on a clean clone.
