b10-eco2
========

The derivative takes both ECO patches since commit a21599c, so its egress is that of ECO 2: the
output register keeps the head's whole wait mask and the one-flop wait flag beside it. Its RTL
therefore changed, and its layout with it. The layout was rebuilt on a fresh build folder from
commit b38c8e3 (``make b10-views``), its target scripts and view check were run at commit 7d74155
(``make b10-targets b10-check-views``), and the whole sign-off command was run with ``--record`` at
commit 0be2941 on that layout (40 minutes on 6 cores, beside an ECO stage run).

.. list-table::
   :header-rows: 1

   * - figure
     - run ``b10-final`` (release 1.2)
     - this run
   * - final DEF (sha256)
     - ``d87f28f2...``
     - ``57b38abf...``
   * - synthesized cells, placed cells
     - 40,237, 46,290
     - 40,307, 46,207
   * - sign-off setup and hold
     - +47.8 ps, +14.1 ps
     - +19.9 ps, +13.9 ps
   * - ``clk`` insertion and skew, slow (clock tree script)
     - 285.4 ps, 34.9 ps
     - 283.4 ps, 25.6 ps
   * - SLVT share
     - 4.4%
     - 6.9%
   * - flops behind gates, unit gate distance
     - 98.4%, 7.8 um
     - 98.4%, 7.8 um
   * - idle and quarter over full load
     - 3.69%, 35.91%
     - 3.85%, 35.87%
   * - sign-off power, static drop (VSS)
     - 54.34 mW, 1.813%
     - 54.41 mW, 1.910% (estimate)
   * - scan chains, longest, flops
     - 26, 387, 9,757
     - 26, 387, 9,759
   * - overflow at the first global route, router markers
     - 0, 0
     - 65, 0
   * - view check, largest gap (slow, fast)
     - 1.0 ps, 0.5 ps
     - 1.1 ps (``dec0_addr[34]``), 0.5 ps (``rcl_addr[28]``)

From the sign-off run::

    PASS  bench        16 of 16 items passed, 1051 s
    PASS  gatesim      24 of 24 items passed, 1861 s
    PASS  rtl          7 of 7 items passed, 1992 s
    PASS  mutants      2 of 2 items passed, 2169 s
    PASS  ir           2 of 2 items passed, 2348 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       1 of 1 items passed, 57 s
    SIGNOFF PASS snc_router_b10: 30 passed; not applicable: frozen, antenna, levels, record

The worst setup path now runs from ``u_ingress0.hash_addr[27]`` to the walker's set register
(+19.9 ps), and the worst hold path is the AHB-Lite write data, as before (+13.9 ps). The fault check
is now judged: ``sram_enable_in_reset`` planted in a copy makes the SRAM enable script fail. With
``--record`` the ``record`` check is not judged. The run wrote the same figures as the derivative's
rows already in ``runs/signoff.csv``, which a run of this layout in the working build folder before
commit b38c8e3 had written. The first global route of this layout ends 65 gcell edges over
capacity, where run ``b10-final`` had none, and detailed routing still ends with no marker.

The layout picture ``doc/layout_b10.png`` is drawn from this layout.
