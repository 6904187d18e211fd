clock-gating
============

``make synth final`` and the target scripts (power, clock gating, Vt, scan shift, clock tree) ran
on fresh build folders at b6e981a, before the change, and at 505ec71, after it. Power comes from the
bench runs ``idle``, ``quarter`` and ``workload`` on the final netlist with its extracted parasitics,
and the split by unit from a second power session on the same activity, in which each clock tree
buffer counts with the unit whose sinks it drives.

Cause
-----

Quarter-load power was 48.3% of full load. The units that serve port 0 keep their gates open at half
a request a cycle, and the registers behind them clocked in every cycle whether their stage held an
operation or not. Most pipeline registers had load enables, but synthesis built them as multiplexers,
for three reasons:

- it had no clock gating turned on,
- the clock-crossing bounds named every ``clk`` register, and synthesis gives no gate to a register or
  enable on a path that a timing exception names,
- the synchronous reset reaches every enable through the test-mode bypass of the reset synchronizer,
  which the ``rst_n`` exception covers, so any register with a reset in its enable stayed ungated.

At quarter load the shadow banks with their trees drew 2.15 mW, the recall engine 1.91 mW, egress 0
1.50 mW and the monitor 0.75 mW, each over 80% of its full-load figure except the banks.

Fix
---

- Synthesis infers a gate for every enable shared by 4 to 32 bits (19227c3), and the crossing bounds
  name only the bridge and reset synchronizer registers (30770ac).
- Registers that loaded every cycle now load only when their stage holds an operation that uses them:
  the bank's recall and check fields, the egress snoop return and blocker masks, the walker's pace
  counts and the recall port's wait counts (27a2e93, a7e08b1, 89ea327).
- The bank gates close after the write edge instead of one edge later (6f9964d), and the monitor's
  counters take their reset from a register of their own, so that they can be gated (a82339a).
- The stitch stage puts the inferred gates' test enables on the scan enable tree (2167be7).
- The gated netlist has 11% less cell area, so the core shrank to 186.6 x 124.2 um and the bank
  channels were narrowed to 17 um to keep the north row (505ec71).

Results
-------

From ``make target-power`` at 505ec71::

    quarter      5759.5 to    8759.5 ns: standard cells    5.464 mW (clock network 2.326 mW), ...
    workload     5959.5 to    8959.5 ns: standard cells   13.970 mW (clock network 4.479 mW), ...
    FIGURE quarter_power_pct 39.111
    PASS power_ratios

.. list-table::
   :header-rows: 1

   * - figure
     - b6e981a
     - 505ec71
   * - cells, flops, clock gates after synthesis
     - 43,675, 8,832, 28
     - 36,793, 8,825, 418
   * - setup slack by the synthesis estimate
     - +1 ps
     - +5 ps
   * - standard-cell power idle, quarter, full load
     - 0.655, 10.015, 20.720 mW
     - 0.443, 5.464, 13.970 mW
   * - idle and quarter load over full load
     - 3.2%, 48.3%
     - 3.2%, 39.1%
   * - flops behind clock gates
     - 97.3%
     - 98.7%
   * - clock insertion and skew at the slow corner
     - 304.0 ps, 33.0 ps
     - 340.4 ps, 62.0 ps
   * - setup and hold WNS after routing, flow
     - +9.9 ps, +7.0 ps
     - +23.4 ps, +5.4 ps
   * - core
     - 192.2 x 128.0 um
     - 186.6 x 124.2 um

.. list-table::
   :header-rows: 1

   * - unit, with its clock tree
     - quarter load before (mW)
     - quarter load after (mW)
     - full load before (mW)
     - full load after (mW)
   * - shadow banks
     - 2.153
     - 0.870
     - 5.189
     - 2.665
   * - recall engine
     - 1.907
     - 0.585
     - 2.342
     - 0.712
   * - egress 0
     - 1.501
     - 0.663
     - 1.562
     - 0.892
   * - delay line 0
     - 0.785
     - 0.598
     - 0.913
     - 0.989
   * - monitor
     - 0.749
     - 0.480
     - 0.840
     - 0.601
   * - ingress 0
     - 0.527
     - 0.346
     - 0.623
     - 0.562
   * - scheduler
     - 0.318
     - 0.206
     - 0.337
     - 0.222
   * - other logic, hold buffers, root of the tree
     - 1.825
     - 1.586
     - 5.715
     - 4.828

Port 1's units draw almost nothing at quarter load in either run. The delay lines load on nearly every
cycle at full load, so their gates cost a little more there than the multiplexers did. The equivalence job
proves the synthesized, placed and final netlists equal to the RTL, all 26 chains shift, the floorplan
check and the early sign-off pass, and every bench run gives the same log as before the change.

Open points
-----------

- Clock insertion rose by 36 ps to 340.4 ps against the limit of 350 ps, since the inferred gates add
  a level below the unit gates. Ordering the chains by unit (31e64e9) brought it to 333.3 ps.
- The first global route had 4,880 gcell edges over capacity against 2,978 before, in the smaller
  core. The later passes brought both runs to 54, all with free tracks.
- Registers whose load enable holds the synchronous reset still keep their multiplexers: those of the
  configuration unit and the control registers of every unit.
- The sign-off command's layout checks, IR drop and the power of the sign-off run were not run on
  this layout.
- On the synthesized netlist, without a clock tree, the power script reads 53.0% before and 40.8%
  after. The unit gates there drive hundreds of pins with slews of several nanoseconds, which the
  Liberty tables charge far more heavily to clock gates than to flops, so only the routed figures
  are used.
