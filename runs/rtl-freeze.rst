rtl-freeze
==========

This run freezes the RTL and the outline. ``make views`` was run on a fresh build folder at a7c1191
(RTL of 4fbf977), then the whole sign-off command at 557d491 in a clone of the repository, and
``make targets test-targets`` on the same layout. It is the first layout that the whole sign-off
command has judged.

Outline
-------

The outline is the one that 54% starting utilization gave the synthesized netlist at 8 banks before
the freeze (commit 6b2e9e6: 6,192.9 um2 of cells with scan flops and 6,320.2 um2 of macros). It is now
a setting of the floorplan stage, no longer sized from the netlist, and two goals of the sign-off
configuration hold the die and core areas to it.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 188.784 x 126.360 um, 23,854.7 um2
   * - core
     - 186.624 x 124.200 um, 23,178.7 um2 (432 sites by 230 rows)
   * - starting utilization of the frozen RTL
     - 53.88%
   * - placed utilization after routing
     - 57.91%

Changes that the first checks called for
----------------------------------------

- The crossing check of the placed netlist failed on ``rst_n``::

      fail reset/rst_n: rst_n reaches g_bank[0].u_bank.u_sram.u_cg.u_icg.ENA, which is no flip-flop,
           rst_n reaches g_bank[0].u_bank.u_sram.u_macro.ce_in, which is no flip-flop, ... and 972 more

  Synthesis had merged the reset synchronizer's test bypass mux into an OA222 together with the logic
  behind it. The merged cell kept a term in which ``rst_n`` stays sensitized with ``test_mode`` held
  at 0, so case analysis no longer cut the bypass. The bypass is now an AO22 and an inverter from the
  kit inside the synchronizer wrapper (4fbf977), and the check passes with 118 crossings.
- The structure check listed ``rcl_addr[5:0]`` as constant and ``hburst``, ``hprot`` and
  ``htrans[0]`` as unread, all as the specification states. They are listed with reasons (84c426c).
- With the new netlist, setup repair after the tree removed the buffer in front of ``scan_out[9]``
  and the tree stage stopped on the bare port. Output ports now get their buffers back after repair,
  as inputs already did (a7c1191).

Results
-------

The whole sign-off run took 24 minutes and ended::

    PASS  slack        39 of 39 items passed, 513 s
    PASS  ir           2 of 2 items passed, 1250 s
    PASS  gatesim      24 of 24 items passed, 1022 s
    PASS  rtl          7 of 7 items passed, 1439 s
    figures: ... power_mw=48.473 period_ns=1 setup_slack_ns=0.090669 hold_slack_ns=0.013029
    SIGNOFF PASS snc_router: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every check passed. The lock was not applicable in the clone, which has no locked limits beside it,
and the record was written, not compared, since ``runs/signoff.csv`` did not exist yet. The mutant
check ran on the bench of that commit (27 of 30, 18 of 20 in control logic). The DRC deck covered 50
of the die's 247 windows, and the SRAMs are black boxes with typical timing only, so their paths,
power and IR share are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - value
   * - setup slack, slow corner, ``func`` and ``shift``
     - at least 0
     - +90.7 ps, +265.8 ps
   * - hold slack, fast corner
     - at least 0
     - +13.0 ps
   * - full-load power (workload's steady window, typical corner)
     -
     - 48.47 mW, of which SRAMs 34.73 mW
   * - static IR drop, worst rail (VSS)
     - 2.4%
     - 1.488% (10.4 mV), VDD 1.068%
   * - sign-off clock latency, skew, port skew, clock slew
     -
     - 297.3 ps, 38.6 ps, 18.4 ps, 32.6 ps
   * - ``clk`` insertion and skew at the slow corner (own script)
     - 350 ps, 80 ps
     - 342.4 ps, 51.0 ps
   * - idle and quarter-load power over full load (own script)
     - 15%, 40%
     - 3.36%, 38.33%
   * - SLVT share, flops behind gates, farthest unit gate
     - 35%, 92%, 15 um
     - 8.0%, 98.7%, 7.7 um
   * - coverage of lines and branches
     - 90%
     - 99.5%, 99.0%
   * - placed cells, cell area
     -
     - 46,598, 7,004.7 um2
   * - routed wire, vias, router markers
     -
     - 442.0 mm, 542,528, 0

The IR maps of both rails, ``doc/ir_vdd.png`` and ``doc/ir_vss.png``, are drawn by
``scripts/ir_map.py`` from this run's IR check. The largest drop on VSS lies at the south-west
corner, where the bump columns end, and the largest on VDD in the west third, around map 1.

Open after this run
-------------------

- The clock insertion of 342.4 ps leaves 7.6 ps to the limit. It was 333.3 ps in ``unit-order``. The
  latest sink is in egress 1, and the banks' SRAM pins land between 291 and 327 ps. The egress
  arrays sit behind two gates, the unit gate and one that synthesis inferred, so their branch has a
  gate stage more than most. A trial with the tree's skew bound raised from 50 to 65 ps, in a clone
  of 130a882 through ``make final``, gave 338.8 ps of insertion for 61.5 ps of skew (against 342.4
  and 51.0), too little to keep, and the bound was left at 50.
- The router's wiring check reports one loop on the clock leaf net ``clknet_leaf_10__09398_`` on M1.
  The sign-off routing check found no open or short.
- One mutant survives in the mutant check on the later bench, an SRAM enable held high during
  reset, which no port shows (``doc/verification.rst``).
