baseline
========

``make synth place cts route final`` ran at fda8fd7, the flow as it was taken over, on the RTL with
26 scan chains (44,600 cells and 9,275 flops after synthesis). The run routed, but it showed two faults
of the flow.

Scan ports in functional mode
-----------------------------

The placed timing was dominated by the scan ports, which ``func`` times against their 1.25 ns budgets.
From ``8_place.paths.rpt``::

    scan_out[6] (output)                 1705.33 2953.19 -1247.86 (VIOLATED)
    scan_out[3] (output)                 -294.67  469.35 -764.01 (VIOLATED)
    scan_out[1] (output)                 -294.67  461.27 -755.94 (VIOLATED)
    u_ahb.phase_addr[7]$_SDFFE_PP0P_/SI (SDFHx1_ASAP7_75t_R) 2372.57 3438.26 -1065.69 (VIOLATED)

The chains ran straight from ``scan_in`` into the first scan input and from the last flop to
``scan_out``, so the port budgets bound in ``func`` as well as in ``shift``. Chain 6 holds the ``hclk``
flops, whose ports count from ``clk``, which is why it misses most. The register paths only missed by
48 ps. The fix is an AND with ``scan_en`` at the head and tail of every chain (run
`scan-gates <scan-gates.rst>`_).

Markers between bank pairs
--------------------------

The router left six markers, two of them on M4 where neighbouring north pairs stood back to back::

    violation type: Metal Spacing
        srcs: inst:g_bank\[1\].u_bank.u_sram.u_macro inst:g_bank\[2\].u_bank.u_sram.u_macro
        bbox = (89.6200, 88.1280) - (89.6400, 130.1280) on Layer M4

The SRAM obstructions run to the macro edge, and the floorplan left 0.02 um between the pairs, under
the 0.072 um that M4 asks of wide metal. The other four were Rect Only markers on the wide clock trunks
on M6 and M7, and the wiring check of the routing stage found two rings. The fix is a gap between pairs
(``BANK_PAIR_GAP``).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - baseline
   * - setup WNS at placement
     - -1,247.9 ps (scan ports), -48.3 ps between registers
   * - setup and hold WNS after routing
     - +5.6 ps, +5.3 ps
   * - global route usage, overflow
     - 25.5%, 0
   * - router markers, wiring faults
     - 6, 2
   * - clock insertion and skew at the slow corner
     - 335.3 ps, 37.3 ps
   * - utilization after fill
     - 56.75%

Sign-off was not run on this layout.
