release-rc1
===========

Release 1.0 was first cut at commit d3c4535, and this is its run. It passed, and four DRC draws passed
on its layout. Afterwards the decision ports moved between the maps, which cleared the congestion over
the south map (run `congestion <congestion.rst>`_), and release 1.0 was cut again as run
`release-1.0 <release-1.0.rst>`_. This record stays for the run that it describes.

``make signoff SIGNOFF_FLAGS=--release`` was run in a fresh clone of
that commit, beside the lock folder, with an empty build folder. It rebuilt every stage from synthesis
to the GDS and the hand-off views, ran the target scripts and the view check with their bad cases, the
whole sign-off command with the release bars, the IR maps and the timing comparison. It took 34
minutes, on 8 threads for the layout and the machine's 15 cores for the sign-off run (1,124 s for its
longest check, ``rtl``). The layout is the one of run `closure <closure.rst>`_: the final DEF is the
same file, and every figure of the sign-off run and of the target scripts repeated, the bench's
simulation time aside.

Results
-------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 2 s
    PASS  slack        39 of 39 items passed, 303 s
    PASS  mutants      2 of 2 items passed, 740 s
            note: survivor 12 (all): rtl/snc_sram_256x64.sv:17: 'ce & ~rst' stuck at 1, ...
    PASS  drc          3 of 3 items passed, 755 s
            note: the deck ran on 50 of the die's 247 windows; --seed draws others
    PASS  ir           2 of 2 items passed, 902 s
    PASS  rtl          7 of 7 items passed, 1124 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS snc_router: 31 passed; not applicable: frozen, antenna, levels

The checks that do not apply are ``frozen`` (no ECO), ``antenna`` (ASAP7 has no antenna rules) and
``levels`` (one flat level). ``signoff/pending`` is empty, so nothing was open. The target scripts,
the view check and every bad case passed::

    FIGURE clock_insertion_ps_slow 279.794
    FIGURE clock_skew_ps_slow 25.162
    FIGURE slvt_pct 4.383
    FIGURE clock_gated_pct 98.425
    FIGURE unit_gate_distance_um 7.665
    FIGURE idle_power_pct 3.34
    FIGURE quarter_power_pct 35.73
    FIGURE scan_chains_shifted 26/26
    FIGURE scan_capture_mismatches 0
    FIGURE unknown_control_samples 0
    FIGURE sram_reset_enables_netlist 0
    FIGURE views_gap_ps_slow 1.196
    FIGURE views_gap_ps_fast 0.914

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - throughput, uncontended latency (bench)
     - 1.81 requests a cycle, 8 cycles
   * - setup and hold slack, ``func`` and ``shift``
     - +62.6 ps (slow corner), +11.0 ps (fast corner)
   * - ``clk`` insertion and skew, slow corner (clock tree script; sign-off)
     - 279.8 ps, 25.2 ps; 243.9 ps, 22.1 ps
   * - standard-cell power idle, quarter, full load; ratios
     - 0.445, 4.756, 13.312 mW; 3.34%, 35.73%
   * - sign-off power at full load, IR drop VSS, VDD
     - 47.92 mW, 1.643%, 1.115%
   * - placed cells, synthesized cells, utilization
     - 41,320, 36,345, 56.2%
   * - mutants caught, all and control; coverage of lines and branches
     - 29 of 30, 20 of 20; 99.5%, 99.0%
   * - gcell edges over capacity at the first global route; router markers
     - 34; 0
   * - flow setup and hold at its last stage
     - +54.1 ps, +11.9 ps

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
     - 83,374,386 bytes
     - ``f4f6a8b4cc885b8003b76615ac53458194b5691e083bf37a1a6d7a25d0f4320b``
   * - ``final/final.v``
     - 5,335,831 bytes
     - ``a815c44f4471834c7ab6795bafe10252917d044b39e4eff8d15284e6d2c704ee``
   * - ``final/final.spef``
     - 63,508,757 bytes
     - ``d9b9448354ff47dd2f0122eba78c7766c8939f3bb6f48147fcdeb9a036421cb5``
   * - ``views/snc_router.v``
     -
     - ``92e8f70908b497d466507fc76b47a99c1e525d726b82619a91e724b19ae451fb``
   * - ``views/snc_router_slow.spef``
     -
     - ``1c34e4aeabb82bf256606c9f24be946331eeb855c61fc8a723f886cc4cc2dbf7``
   * - ``views/snc_router_fast.spef``
     -
     - ``d9b9448354ff47dd2f0122eba78c7766c8939f3bb6f48147fcdeb9a036421cb5``
   * - ``views/snc_router.lef`` (committed)
     -
     - ``aec0df35ca5d919659b17740ad82106e02795f48d341a5275b68b9c90dbd7035``
   * - ``views/snc_router_slow.lib`` (committed)
     -
     - ``f17dc21866799ff9e775522ea7990c456be366c2b4f59f43fa92746a7dae09ce``
   * - ``views/snc_router_fast.lib`` (committed)
     -
     - ``929b4d94110a344f5872abc1122aee49f7a42a8fc31df9920972bed499f3726f``
   * - ``views/snc_router_func.sdc`` (committed)
     -
     - ``3b9fcff525ac893b23fc921862a61322532483896a0123c933d8f1c9fcb3fa66``
   * - ``views/snc_router_shift.sdc`` (committed)
     -
     - ``0bd86e46428473e7124810a14e919f05acfb0b18c574d8f9bb0ee2e6dcb7db75``

The SPEF of the fast view is the file that the finish stage writes. The slow view's, from the same
extraction rules, differs from it only in the node that 178 coupling capacitors name on their
neighbouring net, with the same values.

DRC coverage
------------

The DRC deck checks a random draw of 50 of the die's 247 windows a run. Three more draws were run on
the release layout, side by side, each with ``signoff run --only drc --seed N -j 4`` in a folder of its
own. All passed::

    seed    time    markers in rules that stock blocks break too (not judged)
    (run)   755 s   45,378 in 15 rules
    2       954 s   48,653 in 13 rules
    3       882 s   45,408 in 15 rules
    4       909 s   45,674 in 14 rules

The report names neither the windows nor their places, so the union of the four draws is not known,
and how much of the die DRC has covered on this layout cannot be said from it. Four draws of 50 were
run.

Left out or not proved
----------------------

- The equivalence check is not a full proof for 529 of its 27,422 compare points (SRAM write data of
  bank 7 among them), which rest on 20,000 random cycles.
- The SRAMs have typical-only views, so paths, power and IR drop through them are estimates, and they
  are black boxes to DRC and LVS. ASAP7 has no LVS deck: the GDS's metal and vias were traced to the
  cells' pins, and no device was extracted.
- Power is counted from a run without cell delays, so glitch power is left out.
