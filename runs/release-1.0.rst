release-1.0
===========

Release 1.0 is commit c7509e4. ``make signoff SIGNOFF_FLAGS=--release`` was run in a fresh clone of
that commit, beside the lock folder, with an empty build folder. It rebuilt every stage from synthesis
to the GDS and the hand-off views, ran the target scripts and the view check with their bad cases, the
whole sign-off command with the release bars (``signoff run --release``), the IR maps and the timing
comparison. It took 36 minutes, on 8 threads for the layout and the machine's 15 cores for the sign-off
run (1,189 s for its longest check, ``rtl``). The layout is the one of run `closure-2 <closure-2.rst>`_:
the final DEF is the same file, and every figure of the sign-off run and of the target scripts
repeated, the bench's simulation time aside. A first cut at commit d3c4535 also passed
(`release-rc1 <release-rc1.rst>`_).

Results
-------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  slack        39 of 39 items passed, 295 s
    PASS  mutants      2 of 2 items passed, 779 s
            note: survivor 12 (all): rtl/snc_sram_256x64.sv:17: 'ce & ~rst' stuck at 1, ...
    PASS  drc          3 of 3 items passed, 803 s
            note: the deck ran on 50 of the die's 247 windows; --seed draws others
    PASS  ir           2 of 2 items passed, 960 s
    PASS  rtl          7 of 7 items passed, 1189 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS snc_router: 31 passed; not applicable: frozen, antenna, levels

The checks that do not apply are ``frozen`` (no ECO), ``antenna`` (ASAP7 has no antenna rules) and
``levels`` (one flat level). ``signoff/pending`` is empty, so nothing was open. The target scripts,
the view check and every bad case passed::

    FIGURE clock_insertion_ps_slow 280.143
    FIGURE clock_skew_ps_slow 33.682
    FIGURE slvt_pct 3.56
    FIGURE clock_gated_pct 98.425
    FIGURE unit_gate_distance_um 7.665
    FIGURE idle_power_pct 3.175
    FIGURE quarter_power_pct 35.981
    FIGURE scan_chains_shifted 26/26
    FIGURE scan_capture_mismatches 0
    FIGURE unknown_control_samples 0
    FIGURE sram_reset_enables_netlist 0
    FIGURE views_gap_ps_slow 4.157
    FIGURE views_gap_ps_fast 3.41

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - throughput, uncontended latency (bench)
     - 1.81 requests a cycle, 8 cycles
   * - setup and hold slack, ``func`` and ``shift``
     - +45.8 ps (slow corner), +10.4 ps (fast corner)
   * - ``clk`` insertion and skew, slow corner (clock tree script; sign-off)
     - 280.1 ps, 33.7 ps; 242.9 ps, 28.2 ps
   * - standard-cell power idle, quarter, full load; ratios
     - 0.419, 4.753, 13.209 mW; 3.18%, 35.98%
   * - sign-off power at full load, IR drop VSS, VDD
     - 47.81 mW, 1.516%, 1.045%
   * - placed cells, synthesized cells, utilization
     - 41,399, 36,345, 56.2%
   * - mutants caught, all and control; coverage of lines and branches
     - 29 of 30, 20 of 20; 99.5%, 99.0%
   * - gcell edges over capacity at the first global route; router markers
     - 6; 0
   * - flow setup and hold at its last stage
     - +35.6 ps, +11.6 ps

Views
-----

The small views are committed in ``views/`` and the ``rebuilt`` check held them equal to the ones
that this run built. The GDS, the netlist and the SPEF are built, not committed. Their SHA-256 sums:

.. list-table::
   :header-rows: 1

   * - file (under ``build/snc_router/``)
     - size
     - SHA-256
   * - ``final/final.gds``
     - 83,420,760 bytes
     - ``581c7109fcb714e440f15e3fded8473e51c7bb1a50051640c1ee82165cdbd650``
   * - ``final/final.v``
     - 5,341,420 bytes
     - ``ec892130a9366e924268b88f872277ba73cc06b9318936affdd320dc342f2205``
   * - ``final/final.spef``
     - 64,144,245 bytes
     - ``b56fcd15127475ca46e611e1b959e3e39ce83897879d6eda95f5c1153d1a1629``
   * - ``views/snc_router.v``
     -
     - ``9604d9af7b5532e5fc628594434005bde9eda2cb0429b7c4d78893fd85f3ae39``
   * - ``views/snc_router_slow.spef``
     -
     - ``01d12044165ca32a3d1204fbd71923127708ccdd6382b7decac0ef0435b28a22``
   * - ``views/snc_router_fast.spef``
     -
     - ``b56fcd15127475ca46e611e1b959e3e39ce83897879d6eda95f5c1153d1a1629``
   * - ``views/snc_router.lef`` (committed)
     -
     - ``6a0a9273f8a21146a0158bd795c0a3fdc29a245689caf277e04756b4ac058490``
   * - ``views/snc_router_slow.lib`` (committed)
     -
     - ``d757ffd0077f60cd20614c9ea70b78299f1f71132c374c9529363dda99e8751a``
   * - ``views/snc_router_fast.lib`` (committed)
     -
     - ``9dd2e666439d33d02acf0a8097bf1352599e5317b8dc2cf329dcbb1ed280395e``
   * - ``views/snc_router_func.sdc`` (committed)
     -
     - ``ba615e4cd03f2b973d4741efb21bd43751360e407bd020a53b527b82cf23ff5a``
   * - ``views/snc_router_shift.sdc`` (committed)
     -
     - ``850ac5d431016e2b4f87cd87a6f8c117a8d34f2cf245b9a926f2382e40748b33``

The SPEF of the fast view is the file that the finish stage writes. The slow view's, from the same
extraction rules, differs from it in 27 lines, capacitances and resistances that agree to five digits.

DRC coverage
------------

The DRC deck checks a random draw of 50 of the die's 247 windows a run. Three more draws were run on
the release layout, side by side, each with ``signoff run --only drc --seed N -j 4`` in a folder of its
own. All passed::

    seed    time     markers in rules that stock blocks break too (not judged)
    (run)    803 s   45,608 in 15 rules
    2       1100 s   48,247 in 13 rules
    3        976 s   45,304 in 13 rules
    4       1014 s   44,679 in 15 rules

The report names neither the windows nor their places, so the union of the four draws is not known,
and how much of the die DRC has covered on this layout cannot be said from it. Four draws of 50 were
run. The first cut's layout (`release-rc1 <release-rc1.rst>`_) also passed four draws.

Left out or not proved
----------------------

- The equivalence check is not a full proof for 529 of its 27,422 compare points (SRAM write data of
  bank 7 among them), which rest on 20,000 random cycles.
- The SRAMs have typical-only views, so paths, power and IR drop through them are estimates, and they
  are black boxes to DRC and LVS. ASAP7 has no LVS deck: the GDS's metal and vias were traced to the
  cells' pins, and no device was extracted.
- Power is counted from a run without cell delays, so glitch power is left out.
- Sign-off hold at the fast corner is +10.4 ps, 0.4 ps above the aim of 10 ps.
