Design plan
===========

The SNC address router sits at a memory-side mesh stop of a server processor
with 32 cores, 32 cache slices and four sub-NUMA clusters of eight cores and
eight slices each. The chip carries eight of them, one at each such stop. For
every request the router chooses a target slice, a memory channel group and the
clusters that must be snooped. Lines that end up outside the requester's
cluster are recorded in a snoop-filter shadow, so that they can be recalled
when the routing mode changes or when a cluster leaves fallback.

The block is ``snc_router``, one flat level in ASAP7 at 1.0 GHz at the slow
corner (SS, 0.63 V, 100 C). It was planned at about 50,000 placed cells and
holds 41,399 at release 1.0 (run ``release-1.0``), with ten SRAM macros at
the planned bank count.

Everything visible at the ports and registers is defined in the Interface
specification, and where this plan and the specification disagree, the
specification holds. This plan covers the structure behind it. It was written
before the first synthesis, so every figure in it is an estimate unless a run
is named.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - ``func``
     - ``shift``
     - uncertainty (setup, hold)
     - enters at
     - drives
   * - ``clk``
     - 1.0 GHz
     - 100 MHz
     - 30 ps, 8 ps
     - west edge, south end, from the mesh stop's clock spine
     - routing pipeline, shadow banks, maps, monitor, recall engine,
       configuration registers
   * - ``hclk``
     - 400 MHz
     - 100 MHz
     - 75 ps, 8 ps
     - south edge
     - AHB-Lite slave and its half of the bridge

The two clocks are asynchronous. They meet only in the AHB bridge, where a
request toggle and an acknowledge toggle each pass through a two-flop
synchronizer while the address, write data and read data are held still.

Resets work as follows.

- ``rst_n`` resets the ``clk`` domain. It is asserted asynchronously into a
  reset synchronizer (``snc_reset_sync``) and released synchronously.
- ``hresetn`` resets the ``hclk`` domain and is used as a synchronous reset,
  because AHB-Lite releases it in step with ``hclk``. The slave therefore
  accepts a transfer in the first cycle after the release.
- All other logic uses synchronous resets, because the ASAP7 scan flops have
  no reset pin.
- While a domain is in reset, every clock gate of that domain is held open so
  that the reset reaches every flop, and every SRAM enable is held low. The
  map copies take their enable from one register that samples the reset on
  ``clk``, so both stop at the same edge, one edge after the rest.
- ``req{p}_ready`` is ANDed with the synchronizer output, which falls with
  ``rst_n`` without waiting for an edge. No request is taken on the edge that
  resets the ingress.
- Each half of the bridge receives the other half's reset through a
  synchronizer. While the ``clk`` half is in reset, every AHB-Lite transfer
  ends with a two-cycle ERROR, and a reset of one half alone never creates or
  loses a toggle.
- The configuration registers live in the ``clk`` domain, so a reset of
  ``hclk`` alone leaves routing untouched.
- ``test_mode`` bypasses the reset synchronizer so that the tester drives the
  reset directly.

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - clocks
   * - ``func``
     - 0
     - 0
     - 1.0 GHz and 400 MHz
   * - ``shift``
     - 1
     - 1
     - 100 MHz on both

``scan_en`` drives the SE pin of every scan flop and the test enable of every
clock gate, so every gate is open during shift. At-speed capture runs with
``scan_en`` low at the functional period and is covered by the ``func``
timing.

Units and memories
------------------

.. list-table::
   :header-rows: 1

   * - unit
     - instances
     - contents
     - cells (estimate)
     - flops (estimate)
   * - request ingress (``u_ingress0``, ``u_ingress1``)
     - 2
     - input register, line address, bank, set and global slice hashes, map
       address, slot request
     - 1,200
     - 260
   * - affinity map (``u_map0``, ``u_map1``)
     - 2
     - ``fakeram7_256x32`` behind a wrapper, entry decode, cluster hash,
       fallback select
     - 1,400
     - 100
   * - bank scheduler (``u_sched``)
     - 1
     - read and write slots of every bank, port hold, walker and diagnostic
       slots, unit clock enables
     - 1,500
     - 150
   * - shadow bank (``g_bank[i].u_bank``)
     - ``SHADOW_BANKS``
     - ``fakeram_256x64`` behind a wrapper, SEC-DED decode and encode, tag
       compare, forwarding, merge
     - 2,000 a bank
     - 450 a bank
   * - recall engine (``u_recall``)
     - 1
     - walker, 16-entry recall queue, recall port, compare of both ports'
       lines against the queue
     - 5,000
     - 1,000
   * - imbalance monitor (``u_monitor``)
     - 1
     - 32 occupancy counters, four cluster sums, fallback flags, dwell timers
     - 3,000
     - 400
   * - decision egress (``u_egress0``, ``u_egress1``)
     - 2
     - 10-entry decision queue with credit, join of the snoop result with the
       map result
     - 3,600
     - 1,640
   * - payload delay lines (``u_delay0``, ``u_delay1``)
     - 2
     - request and map result carried from the map stage to the join
     - 2,400
     - 800
   * - AHB slave and bridge (``u_ahb``, ``u_bridge``)
     - 1
     - AHB-Lite slave on ``hclk``, toggle handshake, held data
     - 800
     - 220
   * - configuration (``u_cfg``)
     - 1
     - mode, enable, thresholds, cluster slice sets, error counters,
       diagnostic window
     - 1,500
     - 380

Cell figures are totals over the instances except where marked a bank. At 8
banks they add to about 36,000 cells before scan and repair. ASAP7 breaks wide
XOR trees into many small cells, so the first synthesis can land anywhere from
about 35,000 to 55,000. ``SHADOW_BANKS`` is then chosen between 6 and 10 to
bring the design nearest 50,000 placed cells. If that still misses, this plan
is corrected to the size that was reached, which the table below does.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - cell count at the first synthesis
     - 43,518 at 8 banks (run ``first-synthesis``; 38,730 at 6, 47,598 at 10)
   * - ``SHADOW_BANKS``
     - 8, nearest 50,000 placed cells within 6 to 10
   * - cells at release 1.0
     - 36,345 synthesized and 41,399 placed (run ``release-1.0``)
   * - cells at release 1.1
     - 41,827 placed after ECO 1 (run ``eco1``)

The count fell after the first synthesis because synthesis then inferred clock
gates for shared load enables (run ``clock-gating``), which replaced the
multiplexers in front of most pipeline registers: 43,675 cells became 36,793
with the same flops. Scan, the tree and repair then added about 14%, where 15 to
20% was planned. At 10 banks the design would still have been near 46,000
placed cells and would have needed a different bank arrangement (run
``first-synthesis``), so 8 banks stay nearest the estimate, and the block is
neither padded nor cut.

The memories are one ``fakeram_256x64`` per bank (16.72 x 42.0 um, 218 ps
clock to output, typical view only) and one ``fakeram7_256x32`` per port
(8.36 x 42.0 um). Their pins all lie on the west face of the macro on M4. Each
SRAM is enabled only in a cycle in which it is read or written, and its clock
pin sits behind a clock gate that opens only in those cycles. Every SRAM enable
is held low during shift. Timing through the macros rests on the typical view,
so figures that include them are estimates.

A shadow entry is a 64-bit Hsiao SEC-DED codeword of 57 data bits (38-bit tag,
owning-cluster mask, state, fallback tag, ``LOST`` and spare bits) and 7 check
bits, laid out as the Interface specification gives in Shadow entry. A single
error is corrected and counted. A double error is counted and makes the lookup
report all four clusters, and the next write to that set sets ``LOST``. A lookup
that takes its entry from an in-flight operation counts nothing, so a stored
error is counted once.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
     - place
     - work
   * - 0
     - accept
     - west
     - the ingress register loads on ``req_valid`` and ``req_ready``
   * - 1
     - hash
     - west
     - bank, set, global slice and map address. The scheduler grants the
       bank's read slot two cycles ahead or holds the port. The map read is
       issued, and the lookup goes out on the port's broadcast bus from the
       hash stage's output register.
   * - 2
     - map
     - west and wire
     - map data, cluster hash, fallback select, target slice, channel group,
       update flag, owner and fallback tag. The lookup reaches the bank's input
       register, and the update fields follow a cycle later on their own
       field. An update reserves its write slot four cycles ahead.
   * - 3
     - read
     - bank
     - SRAM read
   * - 4
     - decode
     - bank
     - SEC-DED decode and correction, registered
   * - 5
     - merge
     - bank
     - forwarding from in-flight operations on the set, tag compare, snoop
       result, merged entry and its encoding
   * - 6
     - write
     - bank and wire
     - SRAM write of the merged entry, and the snoop result travels back west
   * - 7
     - join
     - west
     - snoop result joined with the map result and the queued recalls, written
       to the decision queue
   * - 8
     - decide
     - west
     - the decision queue's output register drives ``dec_valid``

- Each port is its own in-order stream. The hash stage is the only place where
  a request can wait. A port waits there when its bank's read slot has gone to
  the other port, to a reserved write or to the walker, when its decision
  queue has no credit, when it allocates and the recall queue has no free
  entry for it (the walker keeps one while it wants a read), and for one
  cycle when a map access is pending. Nothing after the
  hash stage stalls, so no stall signal has to cross the die.
- A map write from AHB-Lite holds both ports at the hash stage for one cycle
  and writes both copies on the same edge, so the copies never differ. A map
  read takes a cycle in the same way and reads copy 0.
- The routing mode and the fallback flags are bound to a request as it leaves
  the hash stage.
- When both ports want one bank in one cycle, or both allocate in different
  banks and only one recall entry is free for them, a port that was held in
  the previous cycle wins. Otherwise the port that lost the last tie of either
  kind wins, and port 0 wins the first. The loser waits a cycle and sees the
  winner's update through forwarding, and the order of two requests on one set
  is the order of their grants.
- An update is visible to a lookup of its set in the next cycle. The set
  compare and the forwarding from the merge stage, the write stage and the last
  written entry stay inside each bank.
- Each port broadcasts its lookup to every bank on one bus of about 60 bits,
  and each bank answers with a narrow result (hit, snoop mask, error flags).
  The wiring that leaves the west edge is therefore two buses out and a narrow
  return.

Latency
~~~~~~~

A request accepted at edge 0 drives ``dec_valid`` in cycle 8, so the
uncontended latency is 8 cycles against the specification's limit of 10. The
two spare cycles are kept for the crossbar wire. If the transport from the
hash stage to a bank or back does not fit in one cycle after placement, a
second register is added in that direction before any logic moves. Both
directions together would bring the latency to exactly 10. The Interface
specification states 8 cycles and a fixed distance of seven cycles from the
hash stage, so it must be updated with any register that is added.

The decision queue follows from the same distance. A request holds a queue
credit from leaving the hash stage until its decision is accepted, seven
cycles, and the returned credit is seen a cycle later. Eight entries therefore
sustain one request a cycle with ``dec_ready`` high, and the ten that are
built leave one entry for each transport register that may be added.

Throughput
~~~~~~~~~~

The sustained workload uses uniform addresses and one update in eight, with
``dec_ready`` and ``rcl_ready`` high. Two effects hold a port.

- Port conflicts. Both ports pick a bank at random, so they want the same
  bank in 1/N of cycles (about one in eight at 8 banks), and each port loses
  half of those cycles.
- Write-slot conflicts. The two ports make 2/8 updates a cycle, each reserving
  one write slot, spread over N banks. A port finds its bank's slot reserved in
  1/(4N) of cycles, about one in thirty at 8 banks.

.. list-table::
   :header-rows: 1

   * - banks
     - lost to port conflicts, per port
     - lost to write slots, per port
     - requests a cycle, both ports (estimate)
   * - 6
     - 1/12
     - 1/24
     - 1.75
   * - 8
     - 1/16
     - 1/32
     - 1.81
   * - 10
     - 1/20
     - 1/40
     - 1.85

The target is 1.6, so the workload has a margin of about 13% at 8 banks. These
are first-order figures. The ``workload`` run measures the real one.

The workload starts no walk. When a walk does run under this traffic, the
walker's 16-refusal rule (see below) almost never fires. Ports and writes take
a bank's slot in about a quarter of cycles, so sixteen refusals in a row
happen with a probability below 1e-9.

A running walk costs more than its reads suggest. Every walker read reserves
its bank's write slot three cycles later, and the ports bid for that slot
before the merge stage knows whether the entry matches. Each walker read
therefore takes one slot from the ports, and a port loses W/N of its cycles
when the walker makes W reads a cycle over all banks.

- At one read every two cycles in each bank, a walk that matches few entries
  would make W about 3.5 at 8 banks and leave about 0.95 requests a cycle over
  both ports for the roughly 600 cycles of the walk.
- The walker is therefore paced to one read every 16 cycles in each bank. It
  costs each port about 1/16 and keeps about 1.69, and an unloaded walk takes
  4,096 cycles, inside the bound of 256 x (34 + N) cycles at every bank count.
- The dwell after a fallback ends equals that walk length, so a cluster
  hovering at its threshold starts at most one fallback-end walk every
  4,096 cycles.

The workload figure therefore stands at 1.81 (estimate), and about 1.69 while
a walk runs.

Mode switch, fallback and recall
--------------------------------

The rules below follow the Interface specification's Routing decision, Shadow
operation and Mode switch, fallback and recall walks.

Routing and updates.

- In SNC mode the home cluster and channel group come from the affinity
  entry, and the cluster hash picks a slice within the entry's slice mask. In
  flat mode, or for an unusable entry, the global hash over all 32 slices is
  used.
- A cluster is in fallback while its occupancy sum is above its threshold. An
  allocating request whose home cluster is in fallback is diverted to the
  global slice and carries the fallback tag ``{1, home}``.
- A request updates the shadow when it allocates and either it is diverted or
  its slice lies outside its core's cluster. Every diverted allocation is
  therefore tracked, including one whose global slice falls in the requester's
  own cluster.
- An update that hits merges the requester's cluster into ``OWNERS``. A merge
  writes the request's fallback tag when that tag is valid and keeps the
  entry's tag otherwise, so a fallback walk finds every line that a fallback
  placed.
- An update that meets a valid entry with another tag displaces it. The old
  entry is pushed into the recall queue at the merge stage with cause 2.

The snoop vector of a decision is the OR of four sources:

- ``OWNERS`` of the entry on a hit,
- all four clusters on a double error, or on a miss in a set whose ``LOST`` bit
  is set,
- the home cluster's bit for every diverted request, because the line may
  still be held in its home slice,
- the owners of every recall for the same line that sits in the recall queue
  when the decision is made, including one pushed by an earlier operation on
  the set.

The last source is compared at the join stage against all 16 queue entries
for both ports. The mesh orders an accepted recall ahead of any later decision
on the same line, so no later request can reach the line before its recall.

``LOST`` is set by the first write to a set after a double error in it and is
kept by every later write, walker invalidations included. It stays set until
software clears it through the diagnostic window after the system has flushed
the tracked lines. A detected error therefore widens snoops instead of turning
into stale data.

Triggers and walks.

- A ``CTRL`` write that changes ``MODE`` sets the mode trigger. A cluster that
  leaves fallback and stays out for 4096 cycles sets its own trigger, and
  re-entering fallback during that dwell cancels it. The fallback flag itself
  follows the sum without a dwell.
- A walk starts when none is running and a trigger is set, at least eight
  cycles after the latest trigger, so that every request bound to the old mode
  has written the shadow. It takes the set triggers as its match set, and
  triggers that arrive during the walk wait for the next one.
- The walk reads every set of every bank once. An entry matches when the mode
  trigger is in the match set, or when its fallback tag names a cluster in the
  match set. A match is pushed as a recall (cause 0 for a mode switch, else 1)
  and written invalid, keeping ``LOST``. A word with a double error that the
  walker reads from the SRAM is counted, pushes nothing and is written invalid
  with ``LOST`` set. One that it takes by forwarding from a lookup is left in
  place, since the lookup has already reported all four clusters.
- A walker operation passes through the bank pipeline like an update. Its
  write slot is reserved at read + 3 when the read is granted, the merge stage
  decides the match, and the SRAM stays disabled when there is none. Requests
  forward from it as from any update.
- The walker takes read slots that no port was granted, at most one every 16
  cycles in each bank. A cycle in which a bank wants its read and is not
  granted it is refused, also when no recall entry is free. After 16 refused
  cycles in one bank it takes that bank's next read slot and the competing
  port is held for one cycle. A walk therefore ends within 256 x (34 + N)
  cycles plus one cycle for each cycle in which recalls are queued or no entry
  is free and the recall port sends nothing. The Interface specification lists
  those cycles under Walk rate.

Recall queue. The queue holds sixteen entries and sends them in push order.
An allocating request reserves an entry as it leaves the hash stage and frees
it at the merge stage if it displaced nothing. At one allocation a cycle on
each port, the four stages from map to merge hold at most eight entries. The
walker reserves an entry for each read and frees it at the merge stage on a
miss. A walker read holds its entry for about four cycles, so the other eight
entries carry about two walker reads a cycle, and more when fewer requests
allocate. The pool is shared, except that while the walker wants a read the
ports leave it the last free entry, so that allocating traffic cannot stop a
walk. A recall moves to the recall port once it waits for no decision, so the
port sends one in every cycle while recalls are queued and the oldest of them
waits for none and has been queued for two cycles.
With ``rcl_ready`` low the queue fills, allocating requests wait at the hash
stage and the walker pauses before its next read, never between a read and
its write, so nothing is lost.

After ``rst_n`` is released, an initialization walk writes every set invalid
with ``LOST`` clear within 300 cycles. The request ports stay not ready until
it has ended and software has set ``CTRL.ENABLE``.

The message protocol (requests, updates, recalls, mode switch and fallback end)
and the bank pipeline with its forwarding are model-checked, each in a small
Murphi model run by ``make model``, before the bank, scheduler and recall RTL
is written.

Floorplan
---------

Outline. Starting utilization is the cell area of the synthesized netlist with
its scan flops, plus the macros, over the core area. The estimate is 6,200 um2
of cells and 6,320 um2 of macros at 8 banks (8 x 702.2 plus 2 x 351.1). At 54%
this needs 23,200 um2, which at a width of 1.5 times the height is 187 x 124 um.
The clock tree, buffering and hold repair then add 15 to 20% to the cell area,
which takes the placed utilization to about 58 to 59%. The outline is
recomputed from the first synthesis and fixed at RTL freeze.

The outline was frozen with the RTL at a core of 186.624 x 124.200 um
(432 sites by 230 rows, 23,178.7 um2) inside a die of 188.784 x 126.360 um
(23,854.7 um2). That is 54% (53.99%) for 6,192.9 um2 of cells with their scan
flops and 6,320.2 um2 of macros, as synthesized at commit 6b2e9e6. The floorplan
stage now takes the core from the settings, and the floorplan check fails when
the starting utilization moves more than 1.5 points from 54%. The frozen RTL
(commit 557d491) starts at 53.88%.

The cell figure is the estimate for about 36,000 cells. If synthesis lands at
50,000 cells with the same average cell size, the cells take about 8,600 um2
and the 8-bank outline grows to about 204 x 136 um.

Banks. The banks are placed in facing pairs along the north and east edges.
The two macros of a pair are mirrored (MY and R0) with their pin faces toward a
shared channel. The channel was planned at 20 um, which makes a pair 53.4 um
wide and 42 um tall. The layout uses 17 um (see Open points), so a pair is
50.4 um wide.

- At 6 banks, two pairs go along the north edge and one against the east edge
  below them.
- At 8 banks, three pairs go along the north edge and one against the east
  edge.
- At 10 banks, three pairs go along the north edge and two stacked pairs
  against the east edge.

A pair's codec, forwarding and hold buffers take about 860 um2 (estimate),
which would fill its 840 um2 channel. The logic therefore fills the channel
and an apron 30 um deep below the pair, 840 + 1,603 = 2,443 um2 together, for
a density of about 35%. Hold repair is allowed five buffers on each of the
about 75 driven inputs of each macro, about 70 um2 more, which leaves the area
below 40% full. The channel mouths stay open. In the east column the channels
of the stacked pairs line up under the channel of the north-east pair, and
their apron lies below the lowest pair.

Checks. A halo of 2 um is taken on each side of a bank row and of each map. The
east edge must hold the north row plus every east row (46 um each with
halos), and the north row must fit east of the maps, which stand 25 to 35 um
in from the west edge. The table holds the cell area at the 6,200 um2
estimate for every bank count, and the last column repeats the two margins
without apron at 8,600 um2 of cells.

.. list-table::
   :header-rows: 1

   * - banks
     - core (um, estimate)
     - east height needed
     - east margin
     - east margin with apron
     - north row needed
     - north margin, maps at 25 um
     - east and north margins at 8,600 um2
   * - 6
     - 176 x 117
     - 92
     - 25
     - -5
     - 115
     - 26
     - 37 and 44
   * - 8
     - 187 x 124
     - 92
     - 32
     - 2
     - 172
     - -21
     - 44 and -4
   * - 10
     - 197 x 131
     - 138
     - -7
     - -37
     - 172
     - -11
     - 4 and 5

Two checks fail at the estimate.

- Three north pairs with halos need 172 um, and with the maps 25 um in, the
  core must be at least 208 um wide (139 um tall). At 8 banks that takes about
  9,200 um2 of cells, more than either estimate, so the 8-bank floorplan does
  not fit as drawn.
- The east column has room for its apron only at 8 banks. At 6 banks the apron
  fits once the cells exceed about 7,100 um2, which is likely because 6 banks
  are chosen when synthesis lands high. At 10 banks the three rows and the
  apron need 168 um, and 10 banks are chosen when synthesis lands low, which
  is when the core is shortest.

The floorplan check script computes these margins from the real outline and
fails on a negative one.

The rest of the floorplan is as follows.

- The two maps sit 25 to 35 um in from the west edge, R0, each level with its
  request port, so that the ingress logic lies between the pins and the map's
  pin face.
- Ingress, hash, scheduler, monitor, delay lines and egress take the west
  third. The broadcast buses run from there toward the centroid of the banks
  on M5 to M7, with their transport registers at mid-distance.
- The AHB slave, configuration and bridge sit at the south-west, near the
  AHB-Lite pins on the south edge. The recall engine sits between the banks and
  the west edge.
- Soft blockages are placed only where global routing shows overflow.
- The west edge carries the request, decision, recall and credit ports in the
  mesh stop's pin order (see Integration notes), 370 pins on about 124 um: from
  the north, request port 0, both decision ports, recall, credits and request
  port 1. The pins of each request port are spread over the height of the map
  that faces it, and the other groups share the rest of the edge, so that only
  that port's pins face a map and the decision queues lie between the maps
  (run ``congestion``). The south edge carries AHB-Lite,
  ``hclk``, ``hresetn`` and the test ports, 149 pins.
- Signals route on M1 to M7. M8 and M9 carry only power.

Clock
-----

``clk`` enters at the south-west corner, the corner farthest from the banks.
The root-level clock gates, one per unit (each ingress, each egress with its
delay line, the scheduler, each bank, the recall engine, the monitor and the
configuration), are placed together within 15 um of the root. Each gate's
enable comes from a register beside it and is computed a cycle ahead. The
scheduler knows every bank's read and write slots two to four cycles in
advance, so no enable path crosses the die.

Inputs that can arrive without warning are sampled on the ungated clock. These
are both ingress payload registers, the 32 credit flops, the AHB-Lite address
phase and the bridge synchronizers. The recall engine's reservation counts also
run on it, so that its gate opens only once an allocating grant has taken an
entry (run ``closure``), and so does the register of the maps' reset, which
must follow the reset every cycle. Together they are about 215 flops or 2.5% of
the total.
The enables of the ingress and monitor gates are derived from these samplers.
With the delay lines behind the egress gates and loading only valid data,
about 98% of flops are expected behind a gate against the required 92%. Finer
gates inside the units come from synthesis.

The gated trunks to the banks run on M6 and M7 at the least width with double
spacing, because the sign-off extraction reads a wider non-default rule at the
layer's default width (run ``trunks``).
The farthest pair is about 260 um of route from the root at the estimated
outline.

.. list-table::
   :header-rows: 1

   * - part
     - insertion at the slow corner (estimate)
   * - root buffer and unit gate
     - 60 ps
   * - trunk to the bank
     - 180 ps
   * - leaf levels
     - 60 ps
   * - nominal
     - 300 ps
   * - with the 5% late derate
     - 315 ps
   * - limit
     - 350 ps

The margin is 35 ps. The trunk is the part that grows with the outline. At
204 x 136 um the route to the farthest pair is about 290 um, which leaves the
trunk about 0.6 ps a micron. Each SRAM's clock gate hangs at the end of its
bank's trunk, at the level of the bank's leaf buffers, so the SRAM clock pin
arrives with the bank's registers and adds no level. The near west-side
branches reach their sinks about 200 ps early, and they are padded after the
tree is built to keep skew under 80 ps.

The tree is built of LVT buffers, about a fifth faster a stage than RVT at the
slow corner, and LVT counts in no limit of the Vt mix. Only clock nets that
drive buffers, or the unit gates at the root, and span 20 um or more are
trunks; the nets into gates below the root are leaf nets (run
``clock-tree``).

``hclk`` drives a small tree at the south-west behind its own unit gate.

Power and IR
------------

At idle (clocks running, no requests) every unit gate is closed. What remains
is the ungated part of the tree, the input samplers, the gate enable
registers and leakage, which is expected to stay under the 15% target. At
quarter load (0.5 requests a cycle on one port) the other port's units and most
bank cycles are gated, against the 40% target. The ``idle`` and ``quarter``
runs provide the activity for both.

The power grid uses M1 and M2 rails, M5 and M6 straps at a pitch set by the
drop budget, M7 straps over the banks, and wide M8 and M9 straps under the
bump array. The bumps sit at 50 um pitch in a checkerboard of VDD and VSS over
the block, about twelve sites at the estimated outline. M9 straps of both nets
run under every bump row, and M8 and M9 are widened over the bank row.

Each bump is modelled as feed points on every M9 strap of its net under its
landing pad, which is taken as 20 um square. That pad size is an assumption,
and the Integration notes ask the chip's bump design to confirm it.

IR limit. The limit is 3% per rail at 1.25 times full-load power. Static drop
is linear in current, so the same limit at full-load power is 3% / 1.25 = 2.4%,
which is the figure the sign-off analysis checks. For the analysis every SRAM
is active at once, at 2.5 mW a bank and 1.5 mW a map, 23 mW at 8 banks. A pair
of banks puts 5 mW on 2,117 um2, 2.4 W/mm2 before its logic, which is why the
grid is widened over the bank row. The drop inside this block adds to the drop
above the bumps, so the chip's budget has to leave this block its 3%.

Test
----

The estimate was about 8,550 flops at 8 banks (see Units and memories). The
first full synthesis (run ``first-synthesis``) gave 9,275 flops, of which 97
are on ``hclk``. At 400 flops a chain the ``clk`` flops need 24 chains and the
``hclk`` flops one chain of their own. The specification therefore has 26
chains, which leaves one spare ``clk`` chain for the flops that repair and
later changes add. The chains are stitched by the layout flow from the ASAP7
SDFH scan flops, whose scan path inverts. The reset synchronizer flops are not
scanned.

Verification and sign-off
-------------------------

The Interface specification, this plan and the Integration notes come first,
then a Python reference model and the two Murphi models, then the RTL. The
self-checking top-level testbench is written from the specification by an
author other than the RTL's. Its runs are listed below, twelve at most and
under 40 s together.

.. list-table::
   :header-rows: 1

   * - run
     - checks
   * - ``workload``
     - sustained throughput, printed as the requests-per-cycle figure, and the
       activity for full-load power
   * - ``latency``
     - uncontended latency, printed as a figure, and isolated requests after
       idle gaps
   * - ``idle``, ``quarter``
     - activity for the two power ratios
   * - ``hazards``
     - same-set and cross-port ordering, diverted requests, queued recalls
   * - ``maps``
     - map writes and reads under traffic on both ports
   * - ``walks``
     - mode switch and fallback with recall, the walker bound, a threshold
       oscillating under load
   * - ``backpressure``
     - full decision and recall queues, displacements with ``rcl_ready`` low
   * - ``ecc``
     - single and double errors through the diagnostic window, ``LOST``
   * - ``resets``
     - each reset alone in mid-traffic and mid-transfer, and an access in the
       first cycle after each reset ends

Sign-off runs the installed sign-off command against the sign-off limits, in
both modes at the slow and fast corners. The project's own scripts measure
what the command does not: utilization and the floorplan rules, clock
insertion and skew including the SRAM clock pins, the Vt mix, the clock-gated
share, the two power ratios, a shift simulation through every chain, and a
four-state simulation in which no control output is unknown after reset. The
run table and the run records hold the figures as they are made.

Derivative: ten shadow banks
----------------------------

``snc_router_b10`` is a second product of this design with ``SHADOW_BANKS`` =
10. It tracks 2,560 sets instead of 2,048, and a uniform request finds its bank
taken by the other port about one time in ten instead of one in eight. Its
function is that of release 1.4, so it has the error log, the decision
queue fix and the recall queue and map reset fixes, and its ports, pin
order, clocks, modes, budgets and targets are those of ``snc_router``. The
level, its sign-off configuration and its hand-off cell carry the derivative's
name, so that a chip can hold both blocks. It has twelve SRAM macros, ten banks
and two maps.

Sources. The RTL is that of release 1.4 with the parameter set and the top
renamed, as the patch ``derivative/snc_router_b10.patch`` on top of the three
ECO patches. A unit that turns out wrong at ten banks gets its fix in that patch,
with the failing test as the reason; the released RTL stays as it is.

Size. The first synthesis at ten banks (run ``b10-first-synthesis``) gave
40,073 cells with 9,739 flops, against 36,437 and 8,849 at eight banks in
release 1.1. Each bank adds about 1,800 cells and 445 flops. The placed count
grew by 15% from synthesis to routing at eight banks (41,827 over 36,437), so
we expect about 46,000 placed cells, close to the estimate of about 48,000.

Outline. By the same rule as the block's, width 1.5 times height at 54%
starting utilization, the 6,810.4 um2 of cells with their scan flops and the
7,724.6 um2 of macros need 26,917 um2 of core. The outline is fixed at a core
of 200.880 x 133.920 um (465 by 248 steps of 0.432 by 0.54 um, 26,901.9 um2,
54.03%) in a die of 203.040 x 136.080 um (27,629.7 um2). The floorplan check
and a sign-off goal on the die area hold it.

Bank arrangement. The table of the Floorplan section shows that the block's
arrangement has no room at ten banks, and the real outline confirms it. We
worked three arrangements through the fixed outline, each with a 42 um bank
row, 50.4 um pairs with their 17 um channels and a 30 um apron below the lowest
row. The north row stands flush with the core's north edge, so its upper halo
lies outside the core, and the apron is counted from the lowest row's edge, its
2.2 um halo included. The maps stand 25 um in from the west edge, so with the
map's 8.4 um and its halo the north row must start 35.5 um in.

.. list-table::
   :header-rows: 1

   * - arrangement
     - east edge needed (um)
     - north row needed (um)
     - margins against 133.9 and 200.9 um
   * - three north pairs, two pairs stacked on the east edge (the block's rule)
     - 42 + 2 x (8.6 + 42) + 30 = 173.3
     - 3 x 50.4 + 35.5 = 186.8
     - -39.4 and +14.1
   * - four north pairs, one pair on the east edge
     - 42 + 8.6 + 42 + 30 = 122.6
     - 4 x 50.4 + 35.5 = 237.1
     - +11.3 and -36.2
   * - three north pairs, and one row of two pairs side by side below the
       two eastern north pairs, its east pair against the east edge
     - 42 + 17.3 + 42 + 30 = 131.3
     - 186.8
     - +2.6 and +14.1

The first misses the height by a whole bank and the second misses the width
even without the maps (201.6 um for four pairs and the gaps between them). No arrangement of five pairs
along the two edges alone fits, because a column of three rows on the east edge
needs 126 um of macros plus the gaps and apron. Banks turned on their side to
stand in an east column are not used, since their M4 pins would then lie along a
horizontal edge, across the direction of the M4 tracks that reach them.

We use the third. Six banks stand along the north edge and four in the east
row, whose east pair stands against the east edge, and the row is 17.3 um below
the north row. That gap serves the two eastern north pairs as their apron, since
the east row covers the space below them, and it is as wide as a channel. The
west pair of the east row (banks 8 and 9) is the only pair off the two edges.
Both maps stand 25 um in from the west edge, each level with its request port,
and the north row starts 16.3 um east of the north map's pin face. The clock enters at the
south-west corner and the west edge keeps the block's pin order, with the pins
of each request port spread over the height of its map.

Channel room at the real cell area. Each bank adds 318 um2 of cells with scan
flops, so a pair brings about 640 um2 to its 714 um2 channel, and 730 to
760 um2 once the tree, repair and hold buffers have added 15 to 20%. At the
placement density of 0.6 the channel holds about 430 um2, so each pair spills
300 to 340 um2 into its apron or, for the two eastern north pairs, into the
17.3 um gap that they share with the east row's channel mouths. The gap has
1,340 um2 of rows between the halos for about 1,100 um2 of spill at that
density, and the east row's pairs need about 11 um of their 30 um apron.

Clock. The farthest bank clock pin (bank 5, at the north-east corner) is at
least 318 um of route from the root, against about 294 um at eight banks, where
insertion was 280 ps (run ``eco1``). At about 0.6 ps a micron on the trunk we
expect about 295 ps against the limit of 350 ps. Each SRAM's gate still hangs
at the end of its bank's trunk.

Scan. The 9,739 flops fill the same 26 chains, with the ``hclk`` flops on one
chain, so the ``clk`` chains hold about 386 flops each against the limit of 400.
The spare chain of the block is used up, and a chain count change would change
the ports.

Power. The grid and the bump array follow the outline: twelve bumps in four
columns and three rows at 50 um pitch, with the wider M8 and M9 over the banks,
which now span from the east row up to the north edge. The SRAMs draw 28 mW for
the IR analysis (ten banks at 2.5 mW and two maps at 1.5 mW), and the ten banks
put 25 mW on the bank area. The bump array is centred on the die as the
block's is, and the Integration notes give its centres for the chip's bump
design to confirm, since fewer bumps land on the die if the chip's array is
offset from them.

Conflicts and walks. The workload's bank-conflict rate falls to about 1/10,
and the throughput estimate rises from about 1.8 to about 1.85 requests a cycle.
The hash folds the line address into six bits and takes them modulo the bank
count, so banks 0 to 3 get 7/64 of the lines and banks 4 to 9 get 6/64, which
raises the chance that both ports want one bank from 0.100 to 0.101.
A walk reads 2,560 sets, at most one every 16 cycles in each bank, so an
unloaded walk still takes about 4,096 cycles and the bound of
``256 * (34 + N)`` cycles grows to 11,264.

Open points
-----------

- Floorplan fit. Three north pairs did not fit east of the maps at 8 banks
  with 20 um channels. Map 0 now sits in the north row west of bank 0, map 1
  near the south-west corner, and the channels were narrowed to 19 um at the
  first placement and to 17 um once synthesis inferred clock gates and the
  cell area fell by 11% (run ``clock-gating``). The narrower channels put more
  of each pair's logic in its apron. The routed layout of run ``rtl-freeze``
  passed the whole sign-off run, with +90.7 ps of setup slack.
- Clock insertion. With RVT buffers the tree reached its latest sink at
  342.4 ps against the limit of 350 (run ``rtl-freeze``). The tree balances
  every branch to the bank trunks, so the egress arrays' extra gate did not set
  that figure. With LVT buffers the latest sink is at 280.1 ps and the skew
  33.7 ps (run ``closure-2``).
- Congestion. The crossbar leaving the west edge meets the south map, over
  which M6 is the one horizontal layer. Spreading the request pins over the
  maps' height and placing both decision ports between the maps cut the gcell
  edges over capacity at the first global route from 60 to 6, each over by one
  track, 4 of them at the west bank of the east pair (run ``congestion``).
- Latency. A transport register added after placement changes the
  specification's latency figures.
- Decision queue. The egress holds its ten decisions in a nine-entry array
  and the output register, and in release 1.0 and 1.1 a head that waits for
  the other port's queue stays in the array, so the tenth decision overwrites
  it (run ``queue-defect``). Release 1.3 and the derivative move such a head
  up with its wait mask (ECO 2: decision queue fix).
- Recall queue and map reset. Release 1.3 sends at most one recall in two
  cycles, lets allocating traffic stop a walk, can starve one of two ports
  that allocate in different banks at a full queue, and can leave the map
  copies different when ``rst_n`` falls during a map write. Release 1.4 mends
  all four (ECO 3: recall queue, port grants and map copies in reset), and is
  the same sources laid out anew with this plan's floorplan, since as an ECO
  on the release 1.3 database the change rerouted more nets than its goal
  (run ``eco3``).
