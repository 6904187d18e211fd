r14
===

Release 1.4 laid out anew: the frozen RTL and bench with the patches of ECO 1, ECO 2 and ECO 3
applied in copies (``release/design.json``), taken from synthesis to GDS and views by the project's
flow with the block's own settings (``make r14-views``, ``flow/release.mk``), after the ECO 3 layout
on the release 1.3 database rerouted more nets than its goal (run ``eco3``). The sign-off run with
``--record`` ran in the working build folder (8 threads, about 25 minutes with its target scripts).

Layout
------

The floorplan stage holds the outline frozen at RTL freeze, and the pins and pin order come from
the same scripts, so they are those of release 1.0::

    die_um          188.784 126.360
    core_um         186.624 124.200
    cell_area_um2   6273.9  scan_flops 8863
    macro_area_um2  6320.2
    utilization_pct 54.33

The first global route found 13 gcell edges over the adjusted capacity (6 after repair), each with
free tracks beside it, and detailed routing ended with no marker. The last stage read::

    setup_wns_slow_ps 37.1 setup_tns_slow_ps 0.0
    hold_wns_fast_ps 14.2 hold_tns_fast_ps 0.0
    utilization_pct 56.55
    route_markers 0 wiring_faults 0 antenna_violations 0

Sign-off
--------

``make r14-signoff SIGNOFF_FLAGS=--record``::

    PASS  slack        39 of 39 items passed, 254 s
    PASS  mutants      2 of 2 items passed, 654 s
    PASS  rtl          7 of 7 items passed, 1004 s
    PASS  faults       1 of 1 items passed, 26 s
    SIGNOFF PASS snc_router_r14: 30 passed; not applicable: frozen, antenna, levels, record

Every target script and the view check passed (largest model gap 2.2 ps at the slow corner, at
``req0_addr[12]``).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (``release-1.3``)
     - release 1.4 (this run)
   * - sign-off setup and hold
     - +36.9 ps, +10.4 ps
     - +42.8 ps, +14.1 ps
   * - placed cells, scan flops
     - 42,128, 8,869
     - 41,568, 8,863
   * - ``clk`` insertion and skew, slow corner
     - 292.8 ps, 46.1 ps
     - 286.9 ps, 36.4 ps
   * - SLVT share, gated flops
     - 3.6%, 98.3%
     - 3.6%, 98.3%
   * - idle and quarter over full load
     - 3.40%, 36.05%
     - 3.60%, 35.82%
   * - sign-off power, static drop at full load (estimates)
     - 47.98 mW, 1.534%
     - 48.05 mW, 1.422%
   * - workload, uncontended latency, loaded walk
     - 1.81, 8, 9,698 cycles
     - 1.81, 8, 4,473 cycles

The mutant check drew three survivors (the SRAM enable one, a bit of a port 1 recall's wait count,
and the order check's term for the decision port's output register), which ``doc/verification.rst``
answers.
