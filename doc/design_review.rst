Design review
=============

Before design work the plan was reviewed against the requirements, by working
concrete cases through ordinary operation, limits, errors, mode changes and the
budgets. Each finding below gives the failing case, its severity, the fix taken
into the plan or the reason for none, and the run that covers it. Serious
findings are R1 to R11, minor ones m1 to m11.

No run had been made when this table was written. The last column names the
testbench run or flow stage that will cover each finding, and run names are
kept in that column only.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - Unit clock gates opened a cycle after they were needed. A request after
       an idle cycle, a lone credit return or an AHB-Lite address phase met a
       closed gate, so a payload or credit was lost and a register write hung.
     - serious
     - Inputs that arrive without warning are sampled on the ungated clock,
       and the unit enables are derived from those samplers.
     - ``latency``, ``idle``, gated-share script
   * - R2
     - A synchronous reset could not reach flops behind a closed gate, so a
       reset while idle left the mode and the queue pointers stale, and
       control outputs were unknown after power-up.
     - serious
     - Every gate is held open during its domain's reset, and SRAM enables are
       held low.
     - four-state simulation, ``resets``
   * - R3
     - Ports took transfers while the logic behind them was in reset. A
       request was accepted on the resetting edge, the first AHB-Lite transfer
       after ``hresetn`` was dropped with OKAY, and a transfer waiting across
       ``rst_n`` ended OKAY without effect.
     - serious
     - ``req_ready`` falls with the asynchronous reset, ``hresetn`` is a
       synchronous reset of the slave, and every transfer during a ``clk``
       reset ends with ERROR.
     - ``resets``
   * - R4
     - Traffic read each map every cycle, so an AHB-Lite map write never found
       a slot and ``hreadyout`` stayed low, or the two copies diverged.
     - serious
     - A map access holds both ports at the hash stage for one cycle and
       writes both copies on one edge.
     - ``maps``
   * - R5
     - An update to a set holding another valid line overwrote it, so that
       line was never recalled. Pushing it instead could overflow the recall
       queue while ``rcl_ready`` was low.
     - serious
     - The displaced entry is pushed with its own cause. Allocating requests
       reserve a queue entry at the hash stage, and the mesh drains recalls
       independently.
     - ``backpressure``
   * - R6
     - The walker's read, push and invalidate were separate steps. A request
       could merge a new owner between them and the invalidate erased it, or
       reads in flight found the queue full and their entries were lost.
     - serious
     - Walker operations pass through the bank pipeline with the write slot
       reserved at read + 3, and the walker reads only with a queue entry
       reserved.
     - bank-pipeline model, ``walks``
   * - R7
     - A cluster hovering at its threshold ended fallback every few cycles,
       each end started a full walk, throughput fell below 1.6, and a single
       pending record lost triggers.
     - serious
     - The walk waits for a dwell of one walk length (4096 cycles), each
       trigger has its own bit, and the walker uses spare slots at most one
       cycle in 16 in each bank. The plan's rate of one in two was dropped
       because every walker read also reserves a write slot, which left the
       ports about 0.95 requests a cycle during a walk.
     - ``walks``
   * - R8
     - A 20 um channel between a bank pair had to hold about 860 um2 of logic
       in 840 um2, and a soft blockage at its mouth took more.
     - serious
     - The pair's logic fills the channel and a 30 um apron below it, the
       mouths stay open, and blockages go only where global routing
       overflows.
     - placement run (density and congestion of the bank rows, placed timing
       of the bank stages)
   * - R9
     - Banks stacked singly on the east edge needed 168 um of height at 10
       banks in a core of about 137 um, and left 4 um at 8 banks.
     - serious
     - Banks go in facing pairs, and the floorplan script checks the height.
       The margins derived in the Design plan find the north row too wide at
       8 banks, which is listed there under Open points.
     - floorplan check
   * - R10
     - A clock gate for each SRAM hung on a leaf put the SRAM clock pins at
       about 385 ps, over the 350 ps limit and later than the bank's
       registers.
     - serious
     - Each SRAM gate hangs at the end of its bank's trunk, for 315 ps with
       the late derate.
     - clock tree run, insertion and skew script
   * - R11
     - One feed point for each bump gave more than 2.4% drop at full load,
       with the bank row drawing over 2 W/mm2.
     - serious
     - Each bump feeds every M9 strap of its net under a 20 um pad, M9 straps
       of both nets run under every bump row, and M8 and M9 are widened over
       the banks. The pad size is stated as an assumption for integration.
     - sign-off ir, with the IR map
   * - m1
     - Near west-side sinks arrive about 200 ps before the far banks, against
       80 ps of skew.
     - minor
     - The near branches are padded after the tree is built.
     - clock tree run, insertion and skew script
   * - m2
     - Delay lines loading every cycle would be ungated and pull the gated
       share to about 90%.
     - minor
     - The delay lines sit behind the egress gates and load only valid data.
     - gated-share script, ``idle``
   * - m3
     - The update fields come from the map read and cannot travel on the
       cycle-1 bus.
     - minor
     - They follow a cycle later on their own field, and the hash stage's
       output register serves as the transport register.
     - ``hazards``, ``latency``
   * - m4
     - Sizing the core from the repaired netlist would start below 54%.
     - minor
     - Starting utilization is defined on the synthesized netlist with scan
       flops, plus the macros.
     - floorplan check
   * - m5
     - The walker both took free slots and held ports.
     - minor
     - The walker takes free slots only. The second review's case 5 has since
       let it hold the competing port for one cycle after 16 refusals.
     - ``walks``
   * - m6
     - A held port that lost the next tie let a later lookup pass an earlier
       update on the same set.
     - minor
     - A port held in the previous cycle wins the tie, and order on a set is
       the grant order.
     - ``hazards``
   * - m7
     - Setting the enable before the initialization walk ended let lookups
       read uninitialized words.
     - minor
     - ``req_ready`` also waits for the end of the walk.
     - ``resets``
   * - m8
     - A reset of ``clk`` alone drops all tracking and resets the mode.
     - minor
     - None in the block, because the reset is meant to clear the shadow. The
       Integration notes require the system to flush tracked lines first, and
       the occupancy counters saturate at zero.
     - ``resets``
   * - m9
     - A request held at the hash stage across a mode switch would be counted
       as an old-mode request.
     - minor
     - Mode and fallback flags bind as a request leaves the hash stage.
     - ``walks``
   * - m10
     - A lookup that forwarded from an in-flight update could count the
       stored word's error a second time, or report all clusters.
     - minor
     - A forwarding lookup takes no error flags from the SRAM word.
     - ``ecc``
   * - m11
     - An ordinary allocation merging into an entry with a fallback tag could
       clear the tag.
     - minor
     - A merge keeps the tag unless the request carries its own (case 4
       below).
     - ``walks``

Second review
-------------

A second review of the plan found six cases in the recall and error rules.
Each is now settled in the Interface specification.

.. list-table::
   :header-rows: 1
   :widths: 5 35 30 12 18

   * - case
     - failing case
     - fix
     - covered by
     - status
   * - 1
     - Fallback sent a request away from a line still held in its home slice
       without snooping the home cluster, so old data could be read.
     - Every diverted request sets the home cluster's bit in its snoop
       vector.
     - ``fallback``
     - Fixed in the specification and the RTL. The run passes at commit
       a94ff43.
   * - 2
     - A line waiting in the recall queue was invisible to lookups, so a
       request could read old data before the recall reached the cluster.
     - Lookups are compared with queued and newly pushed recalls and take in
       their owners. The mesh orders an accepted recall before later
       decisions on that line.
     - ``hazards``, ``models``
     - Fixed in the specification and the RTL. The run passes at commit
       a94ff43.
   * - 3
     - A diverted allocation whose global slice fell in the requester's own
       cluster was never tracked, so it was never recalled.
     - Every diverted allocating request updates the shadow.
     - ``fallback``
     - Fixed in the specification and the RTL. The run passes at commit
       a94ff43.
   * - 4
     - A diverted allocation that merged into an existing entry kept the old
       fallback tag, so the fallback walk skipped the line.
     - A merge writes the request's fallback tag when it is valid.
     - ``fallback``
     - Fixed in the specification and the RTL. The run passes at commit
       a94ff43.
   * - 5
     - Steady traffic to one bank could refuse the walker every cycle and stop
       a walk indefinitely.
     - After 16 refused cycles the walker takes the bank's next read slot and
       holds the competing port for one cycle. A refused cycle counts also
       when no recall entry is free, and while the walker wants a read the
       ports leave it the last free entry. A walk then ends within
       256 x (34 + N) cycles at the pace of one read in 16 cycles, plus one
       cycle for each cycle that the recall port sends nothing.
     - ``walks``
     - Fixed in the specification and the RTL at commit a94ff43. Allocating
       traffic on both ports still stopped a walk in release 1.3; the entry
       rules of release 1.4 (ECO 3) close that.
   * - 6
     - A write after a double-bit error dropped the damaged entry, so a
       detected error turned into stale data.
     - A ``LOST`` bit, set by that write and kept by every write, makes misses
       in the set report all four clusters until software clears it through
       the diagnostic window after a flush.
     - ``ecc``, ``models``
     - Fixed in the specification and the RTL. The run passes at commit
       a94ff43.

Review of the first-error log (ECO 1)
-------------------------------------

Before the RTL patch of release 1.1, a reviewer who had no part in the change
received only the specification change, the plan and the ECO's plan (ECO 1:
first-error log). The reviewer worked through same-cycle errors, a walk during a
clear, the read across the bridge, scan and clock gating of the new flops, and
the ECO's placement room and routing. E1 to E3 are serious, the rest minor.
Figures are from run ``eco1``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 30 15

   * - id
     - failing case
     - fix, or reason for none
     - covered by
   * - E1
     - Software reads a single error, a double error is logged before its
       clearing write takes effect, and the write clears the double, whose
       place is then lost.
     - No change to the register, because the change asks that any write
       clears it. The specification now says so and tells software to read
       ``DED_COUNT`` before the read and after the clear.
     - ``ecc`` (clear sweeps)
   * - E2
     - The edge at which the walker counts an error is not visible at the
       ports, so a port-and-walker tie cannot be checked.
     - The specification frees which single error is logged when the walker
       counted one, and a double still wins.
     - ``ecc`` (three walks with port lookups)
   * - E3
     - Taking the clock leaf of the nearest flop could clock the log from
       another enable's gate.
     - The layout stage traces each leaf back to its source and takes only
       leaves of the same unit gate (or of the ungated clock) that synthesis
       gives the new flop. All 14 log flops hang on the configuration gate.
     - ``equiv``, ``rtl``, ``frozen`` (clock tree)
   * - E4
     - The edge at which a clear takes effect is not visible at the ports.
     - The specification bounds it by the write's transfer, with either
       outcome inside it.
     - ``ecc`` (31-offset sweeps, single switch point)
   * - E5
     - "First error" disagreed with the replacement of a single by a double.
     - Reworded: the first double error, or else the first single error.
     - specification
   * - E6
     - The counters and the log are cleared apart, and a saturated counter
       left logging open.
     - The specification says they clear independently and that a saturated
       counter still logs.
     - ``ecc`` (independent clears); saturation not in the bench, see the
       test plan
   * - E7
     - The log could read nonzero fields with ``VALID`` clear.
     - The log loads only with an error or a clear, and every field reads 0
       while ``VALID`` is 0, which the specification states.
     - ``maps``, ``ecc``, ``resets``
   * - E8
     - The nearest chain could be one of the ``hclk`` chains.
     - The new flops join a ``clk`` chain (280 flops after the insertion).
     - scan shift and capture on the ECO layout
   * - E9
     - The plan legalized new cells before the fill was removed.
     - The stage removes fill, places, then takes clock leaves and the chain
       position, routes, and fills again.
     - ECO stage
   * - E10
     - The frozen comparison seemed to need every new gate as an exception.
     - Sign-off compares the start cells alone for placement, so only the new
       flops (new clock sinks) and the removed cells are exceptions.
     - ``frozen``
   * - E11
     - New wires could land on the M6 edges over the east pair that were over
       capacity in release 1.0.
     - The incremental global route of the 1,635 changed nets adds no edge over
       capacity; the release's six remain.
     - ECO stage congestion report
   * - E12
     - The priority choice and the read multiplexer are deeper than planned.
     - Setup missed by 253 ps on global routes before repair, all of it on the
       rebuilt read multiplexer; repair of the new cells alone brought it to
       +38.4 ps in the layout flow.
     - ``slack``

Review of the ten-bank derivative
---------------------------------

Before the derivative's layout, a reviewer who had no part in it received only
the Interface specification and the plan with its section on the derivative.
The reviewer worked through the floorplan's fit and channel room at the real
cell area, clock insertion to the farthest bank, hold at the SRAM inputs, the
scan chains, the grid under the bumps, and bank conflicts and the walk at ten
banks. D1 is serious, the rest minor. Figures are from run ``b10-first``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 30 15

   * - id
     - failing case
     - fix, or reason for none
     - covered by
   * - D1
     - With a 2 um halo above the north row and below the east row, the east
       edge needs 135.3 um against the 133.9 um core, and the block's check
       still counted three rows on the east edge at ten banks.
     - The north row stands flush with the core's north edge, so its upper
       halo lies outside the core, and the apron is counted from the east
       row's edge with its halo inside it. The floorplan stage reports 131.3 um
       needed, and 30.5 um of rows remain below the east row's halo, where the
       east row's pairs need about 11 um. The floorplan stage and check now
       take east rows of side-by-side pairs from a table by bank count, and the
       plan's table states how the halos are counted.
     - floorplan stage and ``make b10-check-floorplan`` (7 of 7 rules pass)
   * - D2
     - The SRAM power for the IR analysis is 28 mW at ten banks, not 27.
     - Corrected in the plan. Sign-off takes the SRAM figures from the limits
       by macro, so its analysis was not affected.
     - ``ir``
   * - D3
     - Twelve bumps land on the die only if the chip's bump array falls on the
       centres the grid assumes; other offsets give 6 to 9 sites.
     - As for the block, the array is centred on the die, and the Integration
       notes give the derivative's bump centres for the chip's bump design to
       confirm.
     - ``ir`` with the 72 feed points of the grid stage
   * - D4
     - The bank power density used the planned 20 um channel (2,244 um2 a
       pair); with 17 um it is 2.4 W/mm2.
     - Corrected in the plan. The widened M8 and M9 cover both bank rows.
     - ``ir``
   * - D5
     - Figures of the derivative's section: the map allowance differed between
       rows, 4 x 50.4 um is 201.6 um, the north row starts 16.3 um from the
       map's pin face, the channel alone would be over 100% full after repair,
       the throughput estimate is 1.85, and the route to bank 5's clock pin is
       at least 318 um.
     - Corrected in the plan.
     - ``workload``, ``clock_tree``
   * - D6
     - The south edge has 149 pins (26 scan chains), not 145.
     - Corrected in the plan.
     - floorplan check (pins)

The reviewer also worked cases that held: the outline at 54.03%, the channel
spill of 300 to 340 um2 a pair into a gap of 1,340 um2 of rows, a clock
insertion of 294 to 326 ps by the plan's budget, hold at the SRAM inputs within
two hold buffers at the fast corner, 17 chains of 386 and 8 of 385 flops, the
hash's shares of 7/64 and 6/64 with a conflict chance of 0.101, a throughput of
about 1.85 requests a cycle, and a loaded walk of about 4,175 cycles against
the bound of 11,264.

Review of the decision queue fix (ECO 2)
----------------------------------------

Before the patch went into the layout, a reviewer who had no part in it
received only the Interface specification, the plan and the ECO's plan
(ECO 2: decision queue fix), and worked cases through them: both heads waiting
on each other's entries, a mask following entries while the other queue
moves, ``dec{p}_ready`` low while the head waits, a ``clk`` reset with both
queues full, scan and clock gating of the new flops, the new path from one
port's ``dec{p}_ready`` into the other port's masks at the frozen placement,
and the room beside the egress. Cases that held: no cycle of waits can form,
since only the younger of two decisions on one line waits; ten credits fill
nine entries and the output register without overwriting; reset clears the
masks with every gate open; a new chain stays below 400 flops; the unit gate
is open while a mask is non-zero. R2-1 to R2-4 are serious, the rest minor.

.. list-table::
   :header-rows: 1
   :widths: 5 35 30 15

   * - id
     - failing case
     - fix, or reason for none
     - covered by
   * - R2-1
     - A new mask flop hung on a leaf below a finer gate gets no edge when its
       bit must clear, so a decision waits until that gate opens. And where the
       new netlist puts a changed flop behind an inferred gate whose enable
       changed, copying only the data cone keeps the old enable.
     - Each new flop takes the leaf of a flop behind the gate that clocks it in
       the new netlist, and that gate must have a twin in the layout with the
       same registers. For every changed register the patch compares its
       clock gate's enable with the layout's, by truth table, and rewires the
       enable where it differs (the output registers' and queue entries'
       inferred gates).
     - patch report (gate inputs rewired), ``rtl`` and ``equiv`` of
       ``snc_router_eco2``, gate-level runs of the whole bench
   * - R2-2
     - ``dec{p}_valid`` is an output driven by logic, and a cone comparison of
       flop inputs alone would leave its old function, with the removed wait
       flop.
     - The wait flag stays a register beside the mask, so ``dec{p}_valid``,
       ``decision_fire`` and all their readers keep their function. The patch
       tool also compares output ports and rewires any that changed.
     - patch report (0 outputs changed), ``equiv``
   * - R2-3
     - Where both queues move at one edge, a mask loaded from the head must
       also take the other port's pop and accept of that edge.
     - The RTL applies the follow step to the loaded value: the output mask
       takes ``follow(pop ? head mask : held mask)``, and a joining entry
       ``follow(join mask)``. The ECO's plan states it.
     - ``models`` and ``hazards`` runs, with both ``dec{p}_ready`` random
   * - R2-4
     - The path from ``dec{p}_ready`` through the pop into the masks, read at
       -208.8 ps in the derivative's synthesis, may not close at the frozen
       placement, and registering ``dec{p}_ready`` would break the latency of
       a decision that joins at the edge the other is accepted.
     - Repair of the new cells closed it on the global routes (setup
       -535.5 ps before repair, +21.3 ps after, +25.5 ps routed, run
       ``eco2``); the constraints and latency are unchanged.
     - ECO stage report, sign-off ``slack``, ``latency`` run
   * - R2-5
     - Sign-off's placement comparison would fail on the new logic cells and
       repair buffers, which the exceptions do not name.
     - No fix: the frozen placement compares the start layout's cells alone,
       as for ECO 1, so new cells need no exception.
     - sign-off ``frozen``
   * - R2-6
     - The plan still said that the released block keeps the defect and that
       the derivative has the function of release 1.1.
     - The plan now gives release 1.3 as the function of both products.
     - this document set
   * - R2-7
     - A new sink on the leaf of the release's worst hold path would delay its
       capture clock, with no room to repair the old data cells.
     - The ECO holds every release cell and repairs hold on the new cells only,
       with a margin under the release's own worst slack. Sign-off hold must
       stay at least +10 ps.
     - sign-off ``slack`` at the fast corner

Review of the recall queue and map reset fix (ECO 3)
----------------------------------------------------

Before the layout was judged, a reviewer who had no part in the change
received only the plan, the Interface specification with the new rules and
the ECO's plan (ECO 3: recall queue, port grants and map copies in reset), and
worked cases through them: both ports allocating into the walker's next bank,
the walker wanting a read with one or two entries free, a forced read meeting
reserved writes, entry and bank ties alternating, ``rcl_ready`` toggling, a
recall waiting for a decision held back by ``dec{p}_ready``, the flush before
``rst_n`` alone, ``rst_n`` at several points of a map write and read, and the
walk bound. Cases that held: the tie rule starves no port; a set of a walk
takes at most 36 cycles in the worst case built, within ``34 + N``; both map
copies take a write or neither; a map read cannot make the copies differ; no
map access can arrive in the extra gated edge after the release. R3-1 and
R3-2 were reported as serious.

.. list-table::
   :header-rows: 1
   :widths: 5 35 30 15

   * - id
     - failing case
     - fix, or reason for none
     - covered by
   * - R3-1
     - A request accepted before the flush and held at the hash stage at a
       full queue can leave it after the walker has passed its set, since the
       walker now takes the freed entries first. The walk then ends, and
       ``rst_n`` drops that line's tracking.
     - The flush in the integration notes now waits until a decision has been
       accepted for every request accepted on each port before it writes
       ``CTRL``. A request held at the hash stage across a mode switch is a
       new-mode request, as before.
     - ``resets`` (the flush round waits for every decision first)
   * - R3-2
     - If a recall's check saw only decisions already queued at its push, a
       decision of a request that left the hash stage a cycle or two before
       the pushing operation would join later and be passed.
     - No fault: the count is taken at the edge that gathers the push and
       includes the decisions joining at that edge, which are all the earlier
       grants. The ECO's plan now says so.
     - ``models`` and ``hazards`` (recall order against decisions on both
       ports)
   * - R3-3
     - The clock and scan chain of the maps' reset register were not stated;
       behind a gate open only in reset it would stay set and drop the first
       map write after the release.
     - The register runs on the ungated clock (plan, Clock) and joins a
       ``clk`` chain like every new flop of an ECO.
     - every run (all 256 map entries written right after the power-up
       reset, then routing checked), ``resets``, scan capture
   * - R3-4
     - The flush notes did not say why ``rcl_valid`` low means an empty queue
       in release 1.4, where a recall just entering an empty queue is not yet
       offered.
     - The notes now state that ``STATUS.WALK_ACTIVE`` falls eight cycles
       after the walk's last read, when its last recall has been offered.
     - ``resets``
   * - R3-5
     - A recall's wait for a decision with ``dec{p}_ready`` high can last four
       cycles, not one or two.
     - The specification now says at most five (Walk rate).
     - none (a figure of the bound's additions)
   * - R3-6
     - The walk bound's additions missed the two cycles after a recall enters
       an empty queue, and diagnostic commands were not placed against a
       forced read.
     - Both are now in Walk rate. The first two cycles of the oldest queued
       recall in the queue count, and a diagnostic command never takes a
       forced read's slot.
     - ``walks`` (bound under allocating traffic)
   * - R3-7
     - Whether the port register counts as queued was not stated.
     - The specification now says that a recall at the port is one of the
       sixteen and counts as queued.
     - none
   * - R3-8
     - Whether a port held for another reason takes part in a tie, and what a
       forced read on a bank that both ports want does, were not stated.
     - Only a port that no other rule holds takes part in a tie, and such a
       forced read holds both ports without a tie.
     - ``walks``, ``backpressure``
   * - R3-9
     - How many walker reads a cycle, and in which bank first, was not stated.
     - At most one read a cycle, in the lowest-numbered bank that it may read,
       a forced one first.
     - ``walks``
   * - R3-10
     - The plan still stated the old rules (the request takes the last entry,
       ties of one bank only, SRAM enables in reset, the derivative's
       function).
     - The plan now states the rules of release 1.4.
     - this document set
