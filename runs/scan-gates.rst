scan-gates
==========

This was the first run to GDS and views after three changes of the flow: an AND with ``scan_en`` at
each chain's head and tail, 0.54 um between neighbouring north bank pairs, and the bump feed points
committed for sign-off. ``make synth place cts route final gds views`` was run at 5ae5eaf (46,242
cells, 9,283 flops), followed by the sign-off command's layout checks (``--only
slack,electrical,clocks,placement,routing,antenna,macros,grid``).

What it gained
--------------

No scan port is timed in ``func`` any more, and all 26 ports are used: 25 chains of 367 or 368 ``clk``
flops and one of 97 ``hclk`` flops. The placed netlist is still equivalent to the RTL with ``scan_en``
at 0, and the shift simulation passes every chain. The router left no marker.

What it showed
--------------

- The test enables of the 28 unit and SRAM clock gates stayed on the ``scan_en`` port net, which spans
  the die, because the buffer tree of the stitch stage served the scan flops alone. From the clock tree
  on, where ``scan_en`` is free, they saw up to 664 ps of slew against 320 ps::

      u_map0.u_sram.u_cg.u_icg/SE           320.00  664.43 -344.43 (VIOLATED)

  Repair on global routes mended it, but the tree now takes every load of the port (ef1ce72).

- Sign-off failed hold by 0.075 ps on one scan hop, in both modes at the fast corner::

      fail hold/func/FF: -7.5e-05 ns (at least 0), g_bank[3].u_bank.s1_tag[11]$_DFFE_PP_/QN to
          g_bank[4].u_bank.s2_tag[24]$_DFFE_PP_/SI; 1 of 19201 endpoints miss

  The flow held the same path at +8.9 ps. The difference is in the clock: sign-off had the launch
  clock 4.4 ps earlier and the capture clock 7.7 ps later than the flow. Both extract with the kit's
  rules, but sign-off takes a net of a non-default rule at the layer's own width. One bank trunk read
  492 ohm and 27.8 fF in the flow and 1,593 ohm and 15.0 fF at sign-off. The trunks now use the least
  width with double spacing (8fb13fb), so both see the same wire.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - `baseline <baseline.rst>`_
     - scan-gates
   * - setup WNS at placement
     - -1,247.9 ps
     - -170.9 ps (SRAM write data behind a weak cell, mended by repair)
   * - setup and hold WNS after routing, flow
     - +5.6 ps, +5.3 ps
     - +7.0 ps, +5.1 ps
   * - router markers
     - 6
     - 0
   * - clock insertion and skew at the slow corner, flow
     - 335.3 ps, 37.3 ps
     - 341.0 ps, 38.6 ps
   * - sign-off setup and hold slack
     - not run
     - +105.5 ps (SS), -0.075 ps (FF)
   * - sign-off clock latency, skew, port skew
     - not run
     - 272.0 ps, 30.1 ps, 17.4 ps

Setup reads about 100 ps better at sign-off than in the flow, whose timer is set more pessimistic, so
the flow's setup figures are safe and its hold figures are the ones to watch.

Sign-off passed placement, grid, macros, electrical, routing and clocks. Antenna checks do not apply
on this kit. DRC, LVS, IR drop and power were not run.
