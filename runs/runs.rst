Runs
====

Each row is one run of the layout flow on a fresh build folder, from the commit given. Slacks are the
flow's own at its last stage: setup at the slow corner (SS, 0.63 V, 100 C) and hold at the fast corner
(FF, 0.77 V, 0 C), both on extracted parasitics once the design is routed. Clock insertion and skew
are those of the clock tree script at the slow corner, SRAM clock pins included, where it ran ("flow"
marks the flow's own clock report). Quarter over full load is the standard-cell power ratio of the
power script on the final netlist. Overflow counts the gcell edges over the adjusted capacity at the
first global route (in every run so far each of them still had free tracks), DRC the router's markers
after detailed routing, and the core area comes from the floorplan stage. A run that decided something
has a record of its own in this folder. A trial built on a commit with changes that landed later names
both.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - clk insertion (ps)
     - clk skew (ps)
     - quarter / full load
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
     - n/a
     - n/a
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
     - 335.3 (flow)
     - 37.3 (flow)
     - not run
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
     - 341.0 (flow)
     - 38.6 (flow)
     - not run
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
     - 306.1
     - 29.4
     - not run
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
     - 307.2
     - 40.6
     - not run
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
     - 304.0
     - 33.0
     - not run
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
     - 340.4
     - 62.0
     - 39.1%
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
     - 340.4
     - 62.0
     - not run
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
     - 333.3
     - 54.9
     - not run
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
     - n/a
     - n/a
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
     - 342.4
     - 51.0
     - 38.33%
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
     - 342.4
     - 51.0
     - 38.33%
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
     - 338.8
     - 61.5
     - not run
     - 25
     - 0
     - 23,179
     - 2026-12-20
   * - tree-vt (`clock-tree <clock-tree.rst>`_)
     - 47b2ff2, with the LVT tree and short nets of 2d03d07
     - final, clock tree script
     - +16.7
     - 0
     - +6.0
     - 288.2
     - 48.4
     - not run
     - 47
     - 0
     - 23,179
     - 2026-12-20
   * - pin-spread (`congestion <congestion.rst>`_)
     - 47b2ff2, with tree-vt and 6df1cea
     - routing
     - +2.9
     - 0
     - +7.0
     - 276.2 (flow)
     - 26.8 (flow)
     - not run
     - 7
     - 0
     - 23,179
     - 2026-12-20
   * - west-keepout (`congestion <congestion.rst>`_)
     - as pin-spread, with a soft blockage west of the south map
     - routing (not kept)
     - +13.8
     - 0
     - +6.5
     - 296.1 (flow)
     - 25.5 (flow)
     - not run
     - 61
     - 0
     - 23,179
     - 2026-12-20
   * - tree-leaf-gates (`clock-tree <clock-tree.rst>`_)
     - 47b2ff2, with 2d03d07 and 6df1cea
     - final, sign-off slack, clocks and electrical
     - +10.1
     - 0
     - +7.0
     - 275.6 (flow)
     - 25.8 (flow)
     - not run
     - 8
     - 0
     - 23,179
     - 2026-12-20
   * - aim-terms (`timing-agreement <timing-agreement.rst>`_)
     - 47b2ff2, with the timing aim's terms off of 1de616a
     - final, sign-off slack
     - +27.8
     - 0
     - +6.7
     - not run
     - not run
     - not run
     - 4
     - 0
     - 23,179
     - 2026-12-20
   * - tree-aim (`clock-tree <clock-tree.rst>`_)
     - 6df1cea
     - final, sign-off slack, clocks and electrical, clock tree and power scripts
     - +16.1
     - 0
     - +16.1
     - 286.2
     - 25.9
     - 38.66%
     - 6
     - 0
     - 23,179
     - 2026-12-20
   * - joint-inputs (`timing-agreement <timing-agreement.rst>`_)
     - 860089f
     - final
     - +31.7
     - 0
     - +13.5
     - 274.1 (flow)
     - 28.5 (flow)
     - not run
     - 3
     - 0
     - 23,179
     - 2026-12-20
   * - `closure <closure.rst>`_
     - 780ddda
     - make signoff from a clean checkout with --record: whole sign-off (FAIL on ``rebuilt`` alone, views of ``release``), target scripts, view check
     - +54.1
     - 0
     - +11.9
     - 279.8
     - 25.2
     - 35.73%
     - 34
     - 0
     - 23,179
     - 2026-12-20
   * - west-density 25% (`congestion <congestion.rst>`_)
     - 780ddda, with a density cap west of the south map
     - routing (not kept)
     - +45.9
     - 0
     - +12.5
     - 285.5 (flow)
     - 32.5 (flow)
     - not run
     - 36
     - 0
     - 23,179
     - 2026-12-20
   * - west-density 40% (`congestion <congestion.rst>`_)
     - 780ddda, with a density cap west of the south map
     - routing (not kept)
     - +40.2
     - 0
     - +12.6
     - 285.7 (flow)
     - 29.5 (flow)
     - not run
     - 39
     - 0
     - 23,179
     - 2026-12-20
   * - `release-rc1 <release-rc1.rst>`_
     - d3c4535
     - make signoff from a clean checkout with --release: whole sign-off (PASS, nothing open), target scripts, view check
     - +54.1
     - 0
     - +11.9
     - 279.8
     - 25.2
     - 35.73%
     - 34
     - 0
     - 23,179
     - 2026-12-20
   * - decision-pins (`congestion <congestion.rst>`_)
     - 780ddda, with both decision ports between the maps (c2ea4ee)
     - routing
     - +35.6
     - 0
     - +11.6
     - 280.1 (flow)
     - 29.6 (flow)
     - not run
     - 6
     - 0
     - 23,179
     - 2026-12-20
   * - decision-pins-b (`congestion <congestion.rst>`_)
     - 780ddda, with decision port 1 above request port 1
     - routing (not kept)
     - +24.6
     - 0
     - +14.7
     - 281.2 (flow)
     - 29.7 (flow)
     - not run
     - 7
     - 0
     - 23,179
     - 2026-12-20
   * - `closure-2 <closure-2.rst>`_
     - c2ea4ee
     - make signoff from a clean checkout with --record: whole sign-off (FAIL on ``rebuilt`` alone, views of ``closure``), target scripts, view check
     - +35.6
     - 0
     - +11.6
     - 280.1
     - 33.7
     - 35.98%
     - 6
     - 0
     - 23,179
     - 2026-12-20
   * - `release-1.0 <release-1.0.rst>`_
     - c7509e4
     - make signoff from a clean checkout with --release: whole sign-off (PASS, nothing open), target scripts, view check; three more DRC draws
     - +35.6
     - 0
     - +11.6
     - 280.1
     - 33.7
     - 35.98%
     - 6
     - 0
     - 23,179
     - 2026-12-20
   * - `view-gap <view-gap.rst>`_
     - b3be0d6
     - view check on the release 1.0 build; a trial buffer at the pin of ``req0_addr[44]`` on a copy of the final database, with its views (not kept)
     - +35.5 (view check's flat timing)
     - 0
     - +11.6
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 (trial route)
     - 23,179
     - 2026-12-20
   * - `eco1 <eco1.rst>`_
     - 8ac89f4 with the views, configuration and records that landed after it
     - ECO 1 on the routed release 1.0 database: patch, placement, routing, views, target scripts, view check and whole sign-off with --record (PASS)
     - +38.4
     - 0
     - +11.6
     - 280.1
     - 33.5
     - 36.13%
     - 6 (release's; none added)
     - 0
     - 23,179
     - 2026-12-21
   * - `release-1.1 <release-1.1.rst>`_
     - 45f6bc8
     - make signoff from a clean checkout with --release: release 1.0 and ECO 1 rebuilt, both whole sign-off runs (PASS, nothing open), target scripts and view checks on both layouts
     - +38.4
     - 0
     - +11.6
     - 280.1
     - 33.5
     - 36.13%
     - 6 (release's; none added)
     - 0
     - 23,179
     - 2026-12-21
   * - `b10-first <b10-first.rst>`_
     - 608be7f
     - derivative ``snc_router_b10``: first synthesis, outline, layout to GDS and views, target scripts, view check and the whole sign-off command (28 passed; views not yet committed, no record row)
     - +44.1
     - 0
     - +14.6
     - 291.1
     - 37.1
     - 35.76%
     - 0
     - 0
     - 26,902
     - 2026-12-21
   * - `gds-stream <gds-stream.rst>`_
     - acd799b
     - GDS stream of the release 1.0 final DEF, twice before and twice after the fix: time stamps were the cause
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 23,179
     - 2026-12-21
   * - `b10-final <b10-final.rst>`_
     - 208579e
     - derivative with the decision queue fix: synthesis, layout to GDS and views, target scripts, view check and the whole sign-off command with --record (SIGNOFF PASS, 29 passed)
     - +39.3
     - 0
     - +14.2
     - 285.4
     - 34.9
     - 35.91%
     - 0
     - 0
     - 26,902
     - 2026-12-21
   * - `queue-defect <queue-defect.rst>`_
     - d6a66b7
     - bench check on release 1.0 and 1.1 RTL: a decision queue loses a decision while its head waits for the other port (functional defect, fixed in the derivative)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 2026-12-21
   * - `release-1.2 <release-1.2.rst>`_
     - d534eb3
     - make signoff from a clean checkout with --release: release 1.0, ECO 1 and the derivative rebuilt, three whole sign-off runs (derivative PASS; release 1.0 and 1.1 open on the decision queue defect), target scripts and view checks
     - +39.3 (derivative)
     - 0
     - +14.2 (derivative)
     - 285.4
     - 34.9
     - 35.91%
     - 0
     - 0
     - 26,902
     - 2026-12-21
   * - `eco2 <eco2.rst>`_
     - 512aee4
     - ECO 2 (decision queue fix) on the release 1.1 database: patch with proved twins (582 cells), stage, views, target scripts, view check and the whole sign-off command with --record (SIGNOFF PASS, 31 passed, 2,004 nets rerouted). The first patch (4f344ff, 1,714 cells) failed the nets-rerouted goal at 8,207
     - +25.4 (+36.9 sign-off)
     - 0
     - +11.6 (+10.4 sign-off)
     - 292.8
     - 46.1
     - 36.05%
     - 204 (incremental global route after repair)
     - 0
     - 23,179
     - 2026-12-21
   * - `b10-eco2 <b10-eco2.rst>`_
     - b38c8e3, 0be2941
     - derivative with both ECO patches: layout to GDS and views on a fresh build folder, target scripts, view check and the whole sign-off command with --record (SIGNOFF PASS, 30 passed)
     - +19.9 (sign-off)
     - 0
     - +13.9 (sign-off)
     - 283.4
     - 25.6
     - 35.87%
     - 65
     - 0
     - 26,902
     - 2026-12-21
   * - `release-1.3 <release-1.3.rst>`_
     - e906c66
     - make signoff from a clean checkout with --release: release 1.0 and ECO 1 rebuilt as starts (byte-identical), ECO 2 and the derivative built, their target scripts, view checks and whole sign-off runs (both SIGNOFF PASS, nothing open)
     - +36.9 (release 1.3), +19.9 (derivative)
     - 0
     - +10.4 (release 1.3), +13.9 (derivative)
     - 292.8
     - 46.1
     - 36.05%
     - 204 (ECO 2's incremental route)
     - 0
     - 23,179
     - 2026-12-21
   * - `eco3 <eco3.rst>`_
     - 95e9781
     - ECO 3 on the routed release 1.3 database to GDS and views; sign-off slack, electrical, frozen and goals only (nets rerouted 11,848 over the goal of 11,000, not taken)
     - +16.6 (sign-off)
     - 0
     - +14.0 (sign-off)
     - flow
     - flow
     - n/a
     - 2,740 after repair (ECO 3's incremental route)
     - 0
     - 23,179
     - 2026-12-22
   * - `r14 <r14.rst>`_
     - 2a9ee7d
     - release 1.4 laid out anew to GDS and views, target scripts, view check and sign-off with --record (SIGNOFF PASS)
     - +42.8 (sign-off)
     - 0
     - +14.1 (sign-off)
     - 286.9
     - 36.4
     - 35.82%
     - 13
     - 0
     - 23,179
     - 2026-12-22
   * - `release-1.4 <release-1.4.rst>`_
     - 035b9ed
     - make signoff from a clean checkout with --release: release 1.4 and the derivative built from synthesis, their target scripts, view checks and whole sign-off runs (both SIGNOFF PASS, nothing open)
     - +42.8 (release 1.4), +47.3 (derivative)
     - 0
     - +14.1 (release 1.4), +14.8 (derivative)
     - 286.9
     - 36.4
     - 35.82%
     - 13 (release 1.4), 53 (derivative)
     - 0
     - 23,179
     - 2026-12-22
