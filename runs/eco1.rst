eco1
====

ECO 1 adds ``ERR_LOG``, the first shadow error since the last clear, to the routed database of
release 1.0 (the plan is ECO 1: first-error log, the review is in the design review's ECO 1 section).
``make eco-signoff SIGNOFF_FLAGS=--record`` was run in the working build folder on the content of the
release 1.1 candidate: the patched RTL was synthesized, the patch computed, the layout stage run on
``build/snc_router/pnr/11_finish.odb`` of release 1.0, the GDS and views built, the target scripts and
view check run on the ECO layout, and the whole sign-off command run on
``signoff/snc_router_eco1.toml`` (41 minutes in all, 24 of them the sign-off command). The release
database itself was not rebuilt; its checkpoints and logs are those of run ``release-1.0``.

Patch
-----

The registers that changed were found by an RTL comparison: both RTL versions elaborated alike, every
flop cut into an input and an output, and each output proved against its twin (20,458 points, 164
left unproven). The unproven points name the 28 new flops, the bridge's held error bit and 14 held read
data bits. The first try compared the two synthesized netlists instead, by the structure of each
register's cone and then by random simulation of both. Structure flagged 4,546 registers, because
each synthesis shares and maps logic in its own way, and the random patterns missed two of the 15
changed registers in two different draws (``held_rdata[5]``, then ``held_error``), whose changes show
only at one address. Neither was kept.

::

    registers changed 15
    registers added 28
    registers removed 0
    cone cells 734
    patch: 763 cells added, 380 removed, 15 register inputs rewired
    scan: 28 flops after u_cfg.map_error_count\[10\]$_SDFFE_PP0P_, chain 16 of 377 flops
    patch: 1635 nets to route again before repair

The goals of ``signoff/snc_router_eco1.toml`` were set from these lines before the layout was run:
cells added at most 900 (763 with room for repair buffers), removed at most 400, moved 0, nets
rerouted at most 2,500 (1,635 with room for repair and for the router's changes to neighbouring
wires).

Layout
------

The first layout tries failed or were not kept:

- Repair on extracted wires alone (the flow's ``repair_routed``) left setup at -189 ps on the rebuilt
  read multiplexer: it mended hold and slew, not setup. The copied cones come as synthesized, without
  the sizing that layout had given the old ones, on a path from ``u_bridge.cfg_addr[6]`` through 16
  gates to ``u_bridge.held_rdata[1]``.
- Repair on global routes, with every cell free, closed setup (+12.6 ps) but resized 4,118 cells and
  moved 302 of the release's cells. Old cells are now held in size and place while repair runs.
- With all 14 event registers on one clock leaf, the leaf's other flops were clocked later and scan
  hold fell to +6.6 ps. A leaf now takes at most two new flops.
- The first stage through make took the release's synthesis and layout stages along with it, because
  the view and target rules were pointed at the ECO's folders by the release's own variables: the
  release netlist was overwritten and restored from the release run. The ECO's rules now name the
  release's files by fixed paths.
- A tie cell and its net had one name, which the netlist reader of sign-off refused.

The kept stage, from the stage log::

    start: setup 35.6 ps, hold 11.6 ps
    global routes: setup -253.2 ps, hold -1.3 ps, hold margin of the repair 11.1 ps
    [INFO RSZ-0051] Resized 323 instances: 228 up, 0 up match, 1 down, 94 VT
    [INFO RSZ-0032] Inserted 45 hold buffers.
    repaired: setup 33.4 ps, hold 13.7 ps
    routed: setup 38.4 ps, hold 11.9 ps
    cells_added 808 cells_removed 380 cells_moved 0 nets_rerouted 1706
    route_markers 0 wiring_faults 0

The incremental global route of the changed nets added no gcell edge over capacity (the release's 6
remain), and detailed routing ended with no marker after 6 iterations (304 markers after the first). Hold repair on the global
routes found 7 endpoints under the 11.1 ps margin, among them scan inputs of release flops near the
new ones (``g_bank[3].u_bank.s3_double`` is the last it mended): global-route estimates read those
paths below their extracted slack, so a few of the 45 buffers sit on release nets. No release cell
changed.

Sign-off
--------

::

    PASS  rebuilt      6 of 6 items passed, 3 s
    PASS  frozen       7 of 7 items passed, 540 s
            note: clock_tree: frozen.except allows 28 changes
            note: placement: frozen.except allows 380 changes
    PASS  equiv        6 of 6 items passed, 518 s
    PASS  rtl          7 of 7 items passed, 1445 s
    PASS  slack        39 of 39 items passed, 450 s
    PASS  mutants      2 of 2 items passed, 506 s
            note: survivor 12 (all): .../rtl/snc_sram_256x64.sv:17: 'ce & ~rst' stuck at 1, ...
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF PASS snc_router_eco1: 30 passed; not applicable: antenna, levels, faults, record

``frozen`` held ports, pins, pin order, outline, clock tree and placement to the final DEF of release
1.0, with the 28 new flops and 380 removed cells as its only exceptions. It counts 808 cells added,
380 removed, 0 resized, 0 moved and 2,167 nets rerouted. ``faults`` does not apply: the project's one
fault is planted in the release configuration, whose RTL it patches.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (``release-1.0``)
     - ECO 1 (``eco1``)
   * - setup slack, slow corner, sign-off
     - +45.8 ps
     - +45.7 ps
   * - hold slack, fast corner, sign-off
     - +10.4 ps (AHB-Lite write data)
     - +10.4 ps (the same path)
   * - flow slack, setup and hold
     - +35.6 ps, +11.6 ps
     - +38.4 ps, +11.6 ps
   * - ``clk`` insertion and skew, slow corner (clock tree script)
     - 280.1 ps, 33.7 ps
     - 280.1 ps, 33.5 ps
   * - flops, gated share
     - 8,821, 98.4%
     - 8,849, 98.3%
   * - placed cells, synthesized cells
     - 41,399, 36,345
     - 41,827, 36,437
   * - SLVT share
     - 3.6%
     - 3.6%
   * - idle and quarter over full load
     - 3.18%, 35.98%
     - 3.41%, 36.13%
   * - sign-off power at full load
     - 47.81 mW
     - 47.86 mW
   * - static IR drop, VSS and VDD
     - 1.516%, 1.045%
     - 1.516%, 1.046%
   * - scan capture, flops clocked
     - 5,150 of 8,821
     - 8,849 of 8,849 (17 patterns, 0 mismatches)
   * - view check, largest gap slow and fast
     - 4.2 ps, 3.4 ps
     - 4.2 ps, 3.4 ps (``req0_addr[44]``, see ``view-gap``)
   * - coverage, lines and branches
     - 99.5%, 99.0%
     - 99.6%, 99.1%
   * - mutants, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20

Idle power rose by 0.033 mW, most of it the 14 event registers on the ungated clock, which clock
every cycle.

Not checked here
----------------

The DRC deck ran on its default draw of 50 of the die's 247 windows; other draws were not run on the
ECO layout. The mutant draw landed one of its 50 mutants in the new logic, which was proved
equivalent, so the mutant check says little about the log itself (the bench's own 14 wrong variants
do). A saturated counter that still logs is not in the bench.
