inferred-gates
==============

``make synth place cts route final gds views`` was run at 13e0a88, the first commit on which synthesis
infers clock gates from the register load enables, followed by the sign-off layout checks. Synthesis
gave 36,793 cells, 8,825 flops and 418 clock gates, so the core shrank to 186.6 x 124.2 um with 17 um
bank channels, and the committed feed points matched the grid.

Results
-------

Every sign-off layout check passed, with +93.2 ps of setup and +11.4 ps of hold. The router left no
marker and no wiring fault. The clock tree came closer to its limits, because an inferred gate adds a
stage below each unit gate::

    slow: 8738 sinks, 10 SRAM clock pins, latest 340.4 ps at u_recall.out_line[30]$_DFFE_PP_/CLK,
        earliest 278.4 ps at u_monitor.cluster_sum[24]$_DFFE_PP_/CLK
    FIGURE clock_insertion_ps_slow 340.373
    FIGURE clock_skew_ps_slow 62.011

The stitch grouped the flops by the nearest of the 418 gates and put the groups in order from west to
east alone. A chain therefore jumped from unit to unit: 225 scan hops crossed a unit gate, and the hops
took 57.3 mm of wire at placement, against 30.2 mm in `port-buffers <port-buffers.rst>`_. The stitch now
keeps each unit's flops together (31e64e9, run `unit-order <unit-order.rst>`_).

The worst paths at placement are in the recall engine, from the ingress hash registers into
``u_recall.drain`` (-141.9 ps) and from ``rcl_ready`` into ``u_recall.recall_free`` (-133.5 ps). Repair
closes both.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - `port-buffers <port-buffers.rst>`_
     - inferred-gates
   * - cells, flops and clock gates after synthesis
     - 43,675, 8,832, 28
     - 36,793, 8,825, 418
   * - cells after routing, hold buffers
     - 54,228, 3,755
     - 46,980, 4,068
   * - setup and hold WNS after routing, flow
     - +9.9 ps, +7.0 ps
     - +23.4 ps, +5.4 ps
   * - sign-off setup and hold slack
     - +80.7 ps, +12.3 ps
     - +93.2 ps, +11.4 ps
   * - sign-off clock latency, skew, port skew
     - 263.5 ps, 27.4 ps, 13.9 ps
     - 285.8 ps, 53.8 ps, 25.0 ps
   * - clock tree target, insertion and skew at the slow corner
     - 304.0 ps, 33.0 ps
     - 340.4 ps, 62.0 ps
   * - clock-gated flops
     - 97.3%
     - 98.7%

DRC, LVS, IR drop and power were not run on this layout.
