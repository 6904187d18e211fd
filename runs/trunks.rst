trunks
======

``make synth place cts route final gds views`` was run at 4574071, with the clock trunks at the least
width and double spacing, two sites between the north bank pairs and every ``scan_en`` load behind the
scan enable tree. The RTL now gives 43,518 cells and 8,830 flops, so the core is 191.8 x 128.0 um. The
run then went on to the sign-off command's layout checks as for `scan-gates <scan-gates.rst>`_, the
project's clock tree, Vt, clock gating and scan shift targets, and the equivalence check on the placed
and the final netlist.

Results
-------

Every layout check of the sign-off command passed, with hold at +13.0 ps where the flow reads +7.3 ps,
so the flow is now the more pessimistic of the two for hold as it already was for setup::

    PASS  slack        39 of 39 items passed, 528 s
    PASS  clocks       16 of 16 items passed, 1335 s
    figures: ... setup_slack_ns=0.070874 hold_slack_ns=0.013033

The first global route overflowed by one track on one M6 edge at (156.8, 70.7) um, where a bank trunk
meets the channel of the east pair, and the router's extra passes cleared it. Detailed routing left no
marker.

The worst setup paths after routing start at ports and go through a long cone in one cycle. They meet,
but they set the slack:

- ``req1_addr[1]`` into ``u_ingress1.hash_addr[1]`` (+9.0 ps), the 400 ps mesh budget and the hash,
- ``rcl_ready`` into ``u_recall.used`` and ``u_recall.recall_free`` (+17.6 ps, and -57 ps at
  placement), the recall free list,
- the merged entry into ``g_bank[4]`` SRAM write data (+18.7 ps).

Half of the 5,922 hold buffers (2,911) sat on scan inputs. Of the 1,396 scan hops between flops
behind different clock gates, 1,389 were buffered, against 38 of the 5,710 hops within one leaf net.
That led to stitching the chains gate by gate (1440804).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - `scan-gates <scan-gates.rst>`_
     - trunks
   * - cells and flops after synthesis
     - 46,242 and 9,283
     - 43,518 and 8,830
   * - setup and hold WNS after routing, flow
     - +7.0 ps, +5.1 ps
     - +9.0 ps, +7.3 ps
   * - clock insertion and skew at the slow corner, flow
     - 341.0 ps, 38.6 ps
     - 306.1 ps, 22.6 ps
   * - sign-off setup and hold slack
     - +105.5 ps, -0.075 ps
     - +70.9 ps, +13.0 ps
   * - sign-off clock latency, skew, port skew
     - 272.0 ps, 30.1 ps, 17.4 ps
     - 269.9 ps, 19.2 ps, 8.2 ps
   * - cells after routing, utilization after fill
     - 57,980, 57.27%
     - 55,893, 57.89%
   * - router markers
     - 0
     - 0

The RTL changed between the two runs, so the gain in clock skew is not the trunks' alone. The clock
tree target reads 306.1 ps of insertion and 29.4 ps of skew at the slow corner against 350 ps and
80 ps, SLVT is 7.7% of the cells, the unit clock gates stand at most 7.6 um from ``clk``, and all 26
chains shift. ``--only drc,lvs`` was run afterwards on the same GDS, and both passed, with the DRC
deck on 56 of the die's 280 windows and the SRAMs as black boxes. IR drop and power were not run.
