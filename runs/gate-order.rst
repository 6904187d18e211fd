gate-order
==========

``make synth place cts route final gds views`` was run at 1440804, which stitches the scan chains
clock gate by clock gate, on the same RTL as `trunks <trunks.rst>`_, followed by the sign-off command's
layout checks.

Results
-------

The stitch left 18 scan hops between flops behind different clock gates, against 1,396 before, and
hold repair added 2,500 fewer buffers. The routed block has 2,700 fewer cells, and sign-off read setup
and hold as before. All 26 chains shift, and the placed and final netlists are equivalent to the RTL.

Sign-off failed one item, which the flow had not checked::

    FAIL  electrical   12 of 13 items passed, 393 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n

Setup repair after the clock tree had rebuilt the reset logic behind ``rst_n`` (up to the reset
synchronizer and the ready outputs, which ``rst_n`` reaches in the same cycle) and left the port
driving an OA222 beside a buffer. In trunks the same repair had left a buffer there by chance. The
clock tree and global routing stages now give input ports back their buffers after repair and stop on an
output without one, and from global routing on the port buffers are kept as they are (10d3f5c).

The router left no marker, but the wiring check of the routing stage found three loops of M1 on clock
leaf nets, which sign-off's routing check does not count. The first global route had four gcell edges
over the adjusted capacity, all with free tracks.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - `trunks <trunks.rst>`_
     - gate-order
   * - scan hops across clock gates
     - 1,396
     - 18
   * - hold buffers in the final netlist
     - 5,922
     - 3,451
   * - cells after routing, utilization after fill
     - 55,893, 57.89%
     - 53,218, 57.35%
   * - setup and hold WNS after routing, flow
     - +9.0 ps, +7.3 ps
     - +5.9 ps, +4.4 ps
   * - sign-off setup and hold slack
     - +70.9 ps, +13.0 ps
     - +122.1 ps, +12.9 ps
   * - sign-off clock latency, skew, port skew
     - 269.9 ps, 19.2 ps, 8.2 ps
     - 267.2 ps, 26.9 ps, 12.9 ps
   * - clock tree target, insertion and skew at the slow corner
     - 306.1 ps, 29.4 ps
     - 307.2 ps, 40.6 ps

DRC, LVS, IR drop and power were not part of this run.
