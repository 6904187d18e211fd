port-buffers
============

``make synth place cts route final gds views`` was run at 10d3f5c, which gives input ports their
buffers back after repair and keeps the port buffers from global routing on, followed by the sign-off
layout checks, ``--only drc,lvs``, the early sign-off of the placed design and the project's own
checks. The RTL had moved on since `gate-order <gate-order.rst>`_ (43,675 cells, 8,832 flops), and the
core grew to 192.2 x 128.0 um, so the grid stage wrote new feed points.

Results
-------

Every sign-off check that was run passed::

    PASS  electrical   13 of 13 items passed, 405 s
    PASS  slack        39 of 39 items passed, 408 s
    PASS  routing      6 of 6 items passed, 515 s
    PASS  clocks       16 of 16 items passed, 1714 s
    PASS  lvs          7 of 7 items passed, 338 s
    PASS  drc          3 of 3 items passed, 825 s

The clock tree stage restored no buffer this time, and 510 port buffers were kept from global routing
on. The early sign-off, the floorplan check with its bad case, the stage checks' bad cases, equivalence
of the placed and final netlists, the shift simulation of all 26 chains and the clock tree, Vt and clock
gating targets all passed.

The recall free list is again the worst path at placement, from ``rcl_ready`` through the free count
into ``u_recall.used[4]`` (-83.9 ps). Repair after the clock tree brings it to -0.2 ps and routing to a
pass, but it remains the path with the least room. The first global route had 54 gcell edges on M6 over
the adjusted capacity, all with free tracks, over the west half of bank 6 and east of map 1. Detailed
routing left no marker and one loop of M1 on a clock leaf net.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - `gate-order <gate-order.rst>`_
     - port-buffers
   * - sign-off electrical check
     - failed (``rst_n``)
     - passed
   * - setup and hold WNS after routing, flow
     - +5.9 ps, +4.4 ps
     - +9.9 ps, +7.0 ps
   * - sign-off setup and hold slack
     - +122.1 ps, +12.9 ps
     - +80.7 ps, +12.3 ps
   * - sign-off clock latency, skew, port skew
     - 267.2 ps, 26.9 ps, 12.9 ps
     - 263.5 ps, 27.4 ps, 13.9 ps
   * - clock tree target, insertion and skew at the slow corner
     - 307.2 ps, 40.6 ps
     - 304.0 ps, 33.0 ps
   * - cells after routing, hold buffers
     - 53,218, 3,451
     - 54,228, 3,755
   * - SLVT share, clock-gated flops
     - 9.0%, 97.3%
     - 6.6%, 97.3%

IR drop, power and the function checks were not run on this layout.
