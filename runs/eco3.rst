eco3
====

ECO 3 puts the recall queue, port grant and map reset fixes (``eco/snc_router_eco3.patch``) into the
routed release 1.3 database, as ECO 2 did with the decision queue fix (``make eco3``, commit
95e9781, 8 threads). Its layout met timing and the frozen check but rerouted more nets than the
ECO's goal allows, so release 1.4 is a new layout of the same sources instead (run ``r14``).

Patch
-----

The change reaches further than ECO 2's. The port grants feed the hold of every ingress register
and the scheduler's slot state, and the recall port's order check now runs on the queue entry that
will be popped next, so its comparators read a multiplexer of the queue instead of the port
register::

    registers changed 650
    registers added 3
    registers removed 9
    outputs changed 1
    cells of the changed cones 4676
    cells reused from the start layout 941
    nets of the cones proved equal to a layout net 750 of 993 with equal simulation, 0 undecided
    register and gate inputs proved unchanged by z3 4
    register and gate inputs rewired 269, 0 of them with too many inputs to compare
    SRAM and instantiated cell inputs changed 4
    cone cells 2692

Three things had to be added to the patch script and the stage on the way, each seen on this
patch first:

- The maps' clock gate enables and ``ce_in`` changed, which the RTL comparison reports as an
  unproven input of an SRAM or instantiated cell. The script stopped there. It now compares every
  data input of those cells with its layout pin (truth table, else z3) and rewires the four that
  changed. It first took the synthesis's inferred gates (``clockgate$_N``) for such cells, since
  they keep their names, and rewired 180 of them; cells whose names hold ``$`` are now left out,
  because each synthesis numbers them anew.
- The two syntheses split the ingress registers of one enable over their inferred gates in other
  groups, and 282 registers failed the rule that a changed register's gate must clock the same
  registers as its layout gate. The rule now asks that every register of a layout gate be clocked
  in the patch by gates of one enable function (equal by truth table or z3).
- Nine registers are removed (the old port register's wait counts and release flag). The stage
  stopped on them; it now takes each out of its scan chain (the next flop, or the hold buffers in
  front of it, take its scan input) and drops it from the chain listing.

Register inputs with too many inputs for a truth table (268) are compared by z3 with
``--prove-undecided``; four were proved unchanged. The ECO 1 and ECO 2 stages were run again with
the changed script and stage and gave the same DEFs (``2f6f536e...``, ``ae69915d...``).

Layout
------

The first stage run closed at -57.7 ps setup after the default repair::

    global routes: setup -1030.0 ps, hold 13.7 ps, hold margin of the repair 11.1 ps
    repaired: setup -69.1 ps, hold 13.7 ps
    cells_added 3618 cells_removed 1906 cells_moved 0 nets_rerouted 7401
    setup_ps -57.7 hold_ps 11.8

The worst path ran from ``u_ingress0.hash_addr[49]`` through the bank compare, 18 cells of the new
grant logic and the entry count into ``u_recall.recall_free[1]``. The release's cells on it are
held, and the router's repair stopped where it judged further steps worth less than their area.
The stage now takes repair settings from a hook (``tools/eco_hooks.tcl``: high effort, close the
ends within reach, more area for slack), and the second run closed::

    repaired: setup 1.6 ps, hold 13.7 ps
    routed: setup -2.6 ps, hold 2.9 ps
    cells_added 3875 cells_removed 1906 cells_moved 0 nets_rerouted 7445
    setup_ps 4.8 hold_ps 14.2

``signoff run --only slack,electrical,frozen,goals`` on that layout::

    PASS  frozen       7 of 7 items passed, 107 s
            note: clock_tree: frozen.except allows 12 changes
            note: placement: frozen.except allows 1906 changes
    PASS  electrical   13 of 13 items passed, 168 s
    PASS  slack        39 of 39 items passed, 169 s
            fail nets_rerouted: 11848 (at most 11000)

(setup +16.6 ps and hold +14.0 ps at sign-off). The goals were first drafted before any stage run
at 3,500 cells added, 2,000 removed and 11,000 nets rerouted, from ECO 2's ratios; the first stage
run added 3,618, so they were sized again from that run as ECO 2's were (4,500 and 2,500), and the
nets goal stayed at 11,000, as sized from the 6,342 nets that the patch touched before repair. Sign-off
counts every net whose wiring differs from the release 1.3 DEF, which takes in the nets that
detailed routing moved to clear its markers: the route started from 6,353 markers, and the
incremental global route left 2,740 gcell edges over capacity after repair (ECO 2: 204).

Decision
--------

The ECO 2 record shows that spreading the new cells barely changes the count (22 nets fewer), and
a smaller patch would need the order check on a register of its own, whose load enable makes a new
clock gate, which an ECO must not add. Release 1.4 is therefore the same sources laid out anew with
the release's own flow and settings (run ``r14``): the outline, pins and pin order stay those of
release 1.0, while the placement and clock tree are new. The ECO rules, the patch script's
additions and this configuration (``signoff/snc_router_eco3.toml``) stay in the tree outside
``make signoff`` and CI, and run as above at commit 95e9781.

Not run: the whole sign-off of the ECO 3 layout (only the checks above), and its target scripts.
