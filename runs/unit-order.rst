unit-order
==========

``make synth place cts route final gds views`` was run at 31e64e9, which differs from
`inferred-gates <inferred-gates.rst>`_ only in the order of the scan chains: the flops of each unit gate
stay together, and within a unit the groups of each inferred gate follow each other in upright strips.
The run then went on to the sign-off layout checks, ``--only drc,lvs``, the early sign-off of the
placed design and the project's own checks. This is the layout that is handed on.

Results
-------

Every sign-off check that was run passed::

    PASS  electrical   13 of 13 items passed
    PASS  slack        39 of 39 items passed, 392 s
    PASS  routing      6 of 6 items passed, 449 s
    PASS  clocks       16 of 16 items passed, 1041 s
    figures: ... setup_slack_ns=0.088128 hold_slack_ns=0.012418
    PASS  lvs          7 of 7 items passed, 209 s
    PASS  drc          3 of 3 items passed, 425 s

The DRC deck ran on 50 of the die's 247 windows, and the SRAMs are black boxes to both decks.

The hops that cross a unit gate fell from 225 to 24, the scan hops take 52.5 mm of wire instead of
57.3 mm, and 407 hops still cross one of the inferred gates. Clock skew read 30.8 ps at sign-off
against 53.8 ps. The tree is rebuilt in every run, so part of that gain may be the tree's own spread
from run to run. The insertion of 333.3 ps leaves 17 ps to the limit.

The floorplan check with its bad case, equivalence of the placed and final netlists, the shift
simulation of all 26 chains, the clock tree, Vt and clock gating targets and the early sign-off all
passed. The first global route had 51 gcell edges over the adjusted capacity, all with free tracks,
tightest at (51.3, 34.2) um, east of map 1. Detailed routing left no marker and no wiring fault.

The paths with the least room after routing are ``req0_addr`` into ``u_ingress0.hash_addr`` (+5.1 ps),
the merged entry into the write data of bank 1 (+8.5 ps) and ``rcl_ready`` into ``u_recall.used``
(+8.7 ps). At placement the worst are in the recall engine, from ``u_ingress0.hash_addr`` into
``u_recall.drain`` (-117.4 ps).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - `inferred-gates <inferred-gates.rst>`_
     - unit-order
   * - scan hops across a unit gate, across any gate
     - 225, 407
     - 24, 407
   * - scan hop wire at placement
     - 57.3 mm
     - 52.5 mm
   * - routed wire
     - 452.5 mm
     - 448.9 mm
   * - cells after routing, hold buffers
     - 46,980, 4,068
     - 46,769, 4,309
   * - setup and hold WNS after routing, flow
     - +23.4 ps, +5.4 ps
     - +5.1 ps, +7.8 ps
   * - sign-off setup and hold slack
     - +93.2 ps, +11.4 ps
     - +88.1 ps, +12.4 ps
   * - sign-off clock latency, skew, port skew
     - 285.8 ps, 53.8 ps, 25.0 ps
     - 288.3 ps, 30.8 ps, 15.9 ps
   * - clock tree target, insertion and skew at the slow corner
     - 340.4 ps, 62.0 ps
     - 333.3 ps, 54.9 ps
   * - SLVT share, clock-gated flops, farthest unit gate from ``clk``
     - 10.2%, 98.7%, 7.7 um
     - 7.2%, 98.7%, 7.7 um

IR drop, power and the function checks were not run on this layout.
