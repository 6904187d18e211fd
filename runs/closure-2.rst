closure-2
=========

``make signoff SIGNOFF_FLAGS=--record`` was run in a fresh clone of commit c2ea4ee with an empty build
folder, in 38 minutes. The only change from run `closure <closure.rst>`_ is the west pin order: both
decision ports now lie between the maps (from the north: request port 0, decision ports 0 and 1,
recall, credits, request port 1), because the second decision queue had followed its pins into the
rows west of the south map (`congestion <congestion.rst>`_).

Results
-------

As in ``closure``, every check of the sign-off command passed but ``rebuilt``, whose committed views
were those of the earlier layout. The views, the scan chain listing, the pictures, the power table and
``runs/signoff.csv`` were renewed from this build in commit c7509e4, on which
`release-1.0 <release-1.0.rst>`_ ran::

    FAIL  rebuilt      0 of 5 items passed, 1 s
    SIGNOFF FAIL snc_router (not signed off): 28 passed; failed: rebuilt; not applicable: lock, frozen,
        antenna, levels, record

.. list-table::
   :header-rows: 1

   * - figure
     - limit or aim
     - ``closure`` (780ddda)
     - ``closure-2`` (c2ea4ee)
   * - gcell edges over capacity, first global route
     - none
     - 34 (24 over the south map)
     - 6 (none over the south map)
   * - sign-off setup, hold
     - at least 0, hold at least +10 ps
     - +62.6 ps, +11.0 ps
     - +45.8 ps, +10.4 ps
   * - flow setup, hold (last stage)
     - close to sign-off
     - +54.1 ps, +11.9 ps
     - +35.6 ps, +11.6 ps
   * - ``clk`` insertion, skew, slow corner (clock tree script)
     - at most 332 ps and 60 ps
     - 279.8 ps, 25.2 ps
     - 280.1 ps, 33.7 ps
   * - sign-off clock latency, skew
     -
     - 243.9 ps, 22.1 ps
     - 242.9 ps, 28.2 ps
   * - idle, quarter over full load (standard cells)
     - at most 15% and 40%, quarter at most 37%
     - 3.34%, 35.73%
     - 3.18%, 35.98%
   * - standard cells idle, quarter, full load
     -
     - 0.445, 4.756, 13.312 mW
     - 0.419, 4.753, 13.209 mW
   * - sign-off power at full load, IR drop VSS, VDD
     - drop at most 2.4%
     - 47.92 mW, 1.643%, 1.115%
     - 47.81 mW, 1.516%, 1.045%
   * - SLVT share, flops behind gates, unit gates from the root
     - at most 35%, at least 92%, within 15 um
     - 4.4%, 98.4%, 7.7 um
     - 3.6%, 98.4%, 7.7 um
   * - placed cells (sign-off), synthesized cells
     - about 50,000 (estimate)
     - 41,320, 36,345
     - 41,399, 36,345
   * - timing models against flat timing, largest gap
     - 5 ps
     - 1.2 ps (slow), 0.9 ps (fast)
     - 4.2 ps (slow), 3.4 ps (fast)

The timing comparison kept every ``func`` row of sign-off's 20 worst within 13.3 ps, the flow the more
pessimistic; its 27 rows over 25 ps are all in ``shift``. Hold at sign-off is +10.4 ps at the fast
corner, on the AHB-Lite write data into ``u_bridge.held_wdata[4]``, where the flow reads +11.8 ps: 0.4 ps
above the aim of 10 ps. The view check's gaps grew to 4.2 ps and 3.4 ps, inside its 5 ps bar, and were
not traced further. Mutants, coverage, bench and the target scripts gave the same results as in
``closure``; the scan capture test clocked 5,150 of 8,821 flops with 0 mismatches.
