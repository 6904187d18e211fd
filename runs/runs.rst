Runs
====

Each row is one run of the layout flow on a fresh build folder, from the commit given. Slacks are the
flow's own at its last stage: setup at the slow corner (SS, 0.63 V, 100 C) and hold at the fast corner
(FF, 0.77 V, 0 C), both on extracted parasitics once the design is routed. Overflow counts the gcell
edges over the adjusted capacity at the first global route (in every run so far each of them still had
free tracks), DRC the router's markers after detailed routing, and the core area comes from the
floorplan stage. A run that decided something has a record of its own in this folder.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC count
     - core area (um2)
     - date
   * - `first-synthesis <first-synthesis.rst>`_
     - 92203a4
     - placement (synthesis at 6, 8 and 10 banks)
     - -1,109.9 (scan ports in ``func``; register paths -21.2)
     - -26,241
     - n/a
     - 0 (estimate)
     - n/a
     - 24,978
     - 2026-12-20
   * - `baseline <baseline.rst>`_
     - fda8fd7
     - finish
     - +5.6
     - 0
     - +5.3
     - 0
     - 6
     - 24,977
     - 2026-12-20
   * - `scan-gates <scan-gates.rst>`_
     - 5ae5eaf
     - views, sign-off layout checks
     - +7.0
     - 0
     - +5.1
     - 0
     - 0
     - 25,355
     - 2026-12-20
   * - `fit-stop <fit-stop.rst>`_
     - 8fb13fb
     - floorplan (stopped)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 24,548
     - 2026-12-20
   * - `trunks <trunks.rst>`_
     - 4574071
     - views, sign-off layout checks, DRC and LVS
     - +9.0
     - 0
     - +7.3
     - 1
     - 0
     - 24,548
     - 2026-12-20
   * - `gate-order <gate-order.rst>`_
     - 1440804
     - views, sign-off layout checks
     - +5.9
     - 0
     - +4.4
     - 4
     - 0
     - 24,548
     - 2026-12-20
   * - `port-buffers <port-buffers.rst>`_
     - 10d3f5c
     - views, sign-off layout checks, DRC and LVS
     - +9.9
     - 0
     - +7.0
     - 54
     - 0
     - 24,603
     - 2026-12-20
   * - `clock-gating <clock-gating.rst>`_
     - 505ec71
     - final, target scripts
     - +23.4
     - 0
     - +5.4
     - 54
     - 0
     - 23,179
     - 2026-12-20
   * - `inferred-gates <inferred-gates.rst>`_
     - 13e0a88
     - views, sign-off layout checks
     - +23.4
     - 0
     - +5.4
     - 55
     - 0
     - 23,178
     - 2026-12-20
   * - `unit-order <unit-order.rst>`_
     - 31e64e9
     - views, sign-off layout checks, DRC and LVS
     - +5.1
     - 0
     - +7.8
     - 51
     - 0
     - 23,178
     - 2026-12-20
   * - crossing-check (`rtl-freeze <rtl-freeze.rst>`_)
     - 6b2e9e6
     - placement, structure and crossing checks (FAIL on ``rst_n``)
     - -117.4 (placement)
     - -8,155.5
     - n/a
     - 0
     - n/a
     - 23,179
     - 2026-12-20
   * - tree-stop (`rtl-freeze <rtl-freeze.rst>`_)
     - 4fbf977
     - clock tree (stopped: ``scan_out[9]`` without a buffer)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 23,179
     - 2026-12-20
   * - `rtl-freeze <rtl-freeze.rst>`_
     - 557d491
     - views, whole sign-off (PASS), target scripts
     - +5.9
     - 0
     - +6.4
     - 60
     - 0
     - 23,179
     - 2026-12-20
   * - `release <release.rst>`_
     - 7189db1
     - make signoff from a clean checkout: whole sign-off (PASS), target scripts
     - +5.9
     - 0
     - +6.4
     - 60
     - 0
     - 23,179
     - 2026-12-20
   * - skew-bound trial (`rtl-freeze <rtl-freeze.rst>`_)
     - 130a882, tree skew bound 65 ps
     - final, clock tree script (not kept)
     - +18.4
     - 0
     - +7.7
     - 25
     - 0
     - 23,179
     - 2026-12-20
