Protocol models
===============

The shadow's correctness rests on two things: the message protocol between
requests, the shadow, the recall queue and the mesh, and the bank pipeline that
reads an entry in one cycle and writes it three cycles later. Each has a small
Murphi model in ``model/``, checked with rumur. The message model's first four
findings went into the Interface specification before the bank, scheduler and
recall RTL was written. ``make model`` runs both models, outside CI, and fails on
a violated invariant or assertion, a deadlock, a tool fault, or a run that does
not finish within 300 s. ``model/check.sh MODEL NAME=VALUE ...`` runs one model with
any of its constants overridden, which is how every run below is reproduced.

rumur must be installed (Debian package ``rumur``). The generated C is compiled
with ``-O2 -mcx16``, and undefined values are used for idle fields so that
empty slots do not multiply states.

Message model
-------------

``model/message.m`` holds one shadow set at transaction level. A step is one
message, and every step can interleave with every other.

- Two lines that map to the one set. Line 0 is homed in cluster 0 and its global
  slice lies in cluster 1; line 1 is the mirror image. Every routing change
  therefore moves a line between clusters.
- Two clusters, each with a cache state per line (invalid, shared or unique) and
  the set of clusters whose slices handed out its copies.
- Two ports, each with one decision credit. A request is looked up and merged at
  the moment it is granted; the snoop vector is built from the entry, the queued
  recalls, the home cluster of a diverted request and the ``LOST`` bit.
- The recall queue with its request and walker credits, drained by the mesh at
  any time.
- Mode switches, fallback of cluster 0 with its dwell, the pending triggers, and
  a walk of the set.
- One double-bit error in the stored entry.

The mesh applies a decision when the router's decision handshake completes, and
a recall when it is accepted, so decisions and accepted recalls on one line take
effect in handshake order. A slice knows every copy that it handed out itself,
so a decision needs to name only the clusters that hold copies handed out by
another slice.

The model checks:

- ownership: every copy that a cluster holds while its line is homed, or was
  handed out, outside that cluster is known to the shadow entry, to a queued
  recall, to a queued unique decision that will snoop it, or to a set marked
  ``LOST``;
- data: every decision names each cluster with a unique copy that its target
  slice does not know, and a unique decision names every cluster with any such
  copy;
- a single writer per line in the caches;
- that credits are conserved, and that no message arrives in a state that does
  not expect it: a push into a full queue, a credit returned twice, or a
  decision with no queue entry;
- deadlock: after a rule that stops new requests, switches and errors, no state
  may be reached in which no rule changes anything before every queue is empty
  and no walk is pending.

Order within a port and grant order across ports are built into the model,
because the pipeline model checks them. The order of recalls against decisions
is checked through its effect on ownership and data.

Rule switches. Each protective rule is a constant that a run can turn off:
``HOME_SNOOP`` (a diverted request snoops its home cluster), ``DIVERTED_UPDATE``
(a diverted allocation always updates), ``QUEUE_SNOOP`` (lookups take in the
owners of queued recalls), ``TRACK_OTHER_MODE`` (update when either routing
places the line outside the requester's cluster), ``DECISIONS_IN_ORDER``,
``RECALL_AFTER_DECISIONS`` and ``LOST_SNOOPS_HITS``.

Pipeline model
--------------

``model/pipeline.m`` steps one bank cycle by cycle. The rule ``cycle`` is one
clock edge. Request arrivals, recall acceptances, walk triggers and the error
are rules of their own between edges.

- The hash stage grants the read slot two cycles ahead. A slot is refused when
  the operation now in decode will write in it, since every update and every
  walker read reserves the slot at read + 3.
- Stages read, decode, merge and write, with the SRAM word carried from read to
  merge. The merge takes the entry from the write stage, else from the last
  written entry, else from the SRAM word, when that source is on the same set.
  As in the RTL, every request and walker operation is such a source, also one
  that writes nothing, with the entry as it left it. A lookup of a word with a
  double error leaves an invalid entry with ``LOST`` set and the word in place.
- Two ports with ingress registers and the tie rule: a port held in the previous
  cycle wins, and otherwise the port that lost the last tie. A port is held for
  its bank slot, for a missing decision credit (chosen freely each cycle), or
  for a missing recall credit.
- The walker: spare slots only, at most one read every two cycles, a read only
  with a walker credit in hand, a match decided at merge on the forwarded entry,
  and after ``STARVE_LIMIT`` consecutive refused cycles the next free slot, with
  the ports held.
- Recall credits: an update takes one at the hash stage and returns it at merge
  unless it displaced a line.
- One double-bit error, with ``LOST`` written by the next write and kept by every
  later one.

Every merge is compared with a reference copy of each set that is updated in
grant order. This checks that every lookup sees the latest update of its set. A
ghost count of the cycles since the last grant on each set is kept at the hash
stage, and every merge must take a forwarded entry exactly when its own grant
came one or two cycles after that one. This is the forwarding window of the
Interface specification (Shadow operation), which decides what ``SEC_COUNT``
and ``DED_COUNT`` count. A read in a slot that a write holds, a push with no
queue entry, a credit that is not conserved, and a walker refused more than
``STARVE_LIMIT + BLOCKED_SLOTS`` consecutive cycles are all errors. Deadlock is
checked as in the message model.

The entry holds valid, tag, fallback tag and ``LOST``. Owners and state are left
out. The forwarding select depends on the set alone, so a missed update that
only changes owners has a twin trace in which the same update changes the tag,
and that trace is caught. An entry kept for forwarding that no operation in the
decode or merge stage can still take is dropped at the end of each cycle, so
that states do not differ in it. The counters themselves are not modelled.

Sizes and runs
--------------

The five runs of ``make model``, on the shared build machine with other jobs
running (load average about 21 on 15 cores), took 3 min 42 s in all:

.. list-table::
   :header-rows: 1

   * - run (``model/check.sh ...``)
     - what it covers
     - states
     - time
   * - ``message``
     - queue of 2 (1 request and 1 walker credit), one mode switch from a start
       in either mode, fallback, one double error
     - 19,974,874
     - 80 s
   * - ``message REQUEST_CREDITS=2 QUEUE_DEPTH=3 FALLBACK=false SINGLE_ERROR=false``
     - two displacement recalls queued at once, one mode switch
     - 7,357,244
     - 27 s
   * - ``message MODE_SWITCHES=3 FALLBACK=false SINGLE_ERROR=false``
     - three mode switches
     - 6,661,668
     - 14 s
   * - ``pipeline``
     - two ports, one set and one tag, fallback tags, decision credit holds,
       ``STARVE_LIMIT`` 16, two walker credits
     - 8,416,076
     - 12 s
   * - ``pipeline SET_COUNT=2 TAG_COUNT=2 PORTS=1 DIRECT_OFFER=true
       CREDIT_HOLDS=false FALLBACK_TAGS=false STARVE_LIMIT=3 WALKER_CREDITS=1
       SINGLE_ERROR=true``
     - two sets and two tags, any operation each cycle, one double error
     - 9,414,836
     - 58 s

All five pass. ``message REQUEST_CREDITS=2 QUEUE_DEPTH=3 MODE_SWITCHES=0`` (a
queue of three with fallback and the double error) also passes, with 33,699,884
states in 175 s, but it is run by hand and not by ``make model``.

The table above predates forwarding from every operation and the window check.
With them, the two pipeline runs were repeated on three cores, and the message
model, which did not change, was not run again:

.. list-table::
   :header-rows: 1

   * - run
     - states
     - time on three cores
   * - ``pipeline``
     - 17,669,128
     - 147 s
   * - ``pipeline SET_COUNT=2 ...`` as above
     - 29,260,774
     - 646 s

Both pass. The second run is three times its former size. In ``make model`` on
the whole machine, with other runs beside it, all three message runs and the
first pipeline run passed (60 s for the pipeline), and the second took 319 s,
past the 300 s that ``model/check.sh`` allows. With ``STARVE_LIMIT=2`` it still
has 25,923,558 states (874 s on two cores), and ``BLOCKED_SLOTS=1`` breaks the
rule that a forced read can meet two reserved write slots, so neither is a
cut. ``make model`` now runs it with ``REQUEST_CREDITS=1``: 12,217,866 states,
144 s, pass. It then keeps one update in flight, so an update that follows
another on its set within the forwarding window, with an error in the word, is
left to the first pipeline run, which has two credits and no errors, and to the
bench's ``ecc`` run.

What the sizes leave out
------------------------

The full configuration of each model did not finish in 300 s, so each was cut.

- Message model: one set, two lines and two clusters. A walk is one visit of the
  one set, so a trigger that arrives during a walk joins it instead of waiting
  for the next walk. The grant and the merge are one step. Events between them
  commute with the merge, except the walk, and the pipeline model shows that a
  walker read granted after a request is ordered behind it. The default run
  allows one mode switch. Three switches are checked without fallback, and a
  queue of three is checked without fallback and errors. Only cluster 0 can
  enter fallback. With a fixed affinity map the fallback tag always names the
  line's home cluster, so the rule that a merge writes the request's tag (case 4
  of the Design review) cannot be told from keeping the old tag. Map writes,
  ``rst_n`` alone, the diagnostic window and the clearing of ``LOST`` are not
  modelled. Once a set is marked ``LOST`` with hits widened, the run stops
  exploring, because every later lookup snoops every cluster.
- Pipeline model: one bank. Two ports are checked with one set and one tag; two
  sets and two tags with one port that may offer any operation in any cycle,
  which produces every grant sequence that two ports can. Fallback tags are
  checked only with one set. The double error is checked only in the two-set
  run. The data run uses ``STARVE_LIMIT`` 3 and one walker credit. The walker in
  the Interface specification reads at most once in 16 cycles, so one walker
  operation per bank is in flight at a time. The model paces it at one read in
  two cycles, which only brings walker operations closer to the ports'
  operations. Allocating requests that do not update, map accesses from AHB-Lite
  and the error counters are not modelled.
- Both: the caches are modelled per cluster. Copies held by two slices of one
  cluster are not told apart.

Findings
--------

The message model found four faults in the planned rules. All four are now in
the Interface specification, and each reappears at once when its switch is
turned off:

#. A line that a cluster allocated through a slice of its own cluster was never
   tracked. A mode switch then moved its home to another cluster, and a later
   request from there read old data. An update is now made when the slice that
   either routing would give lies outside the requester's cluster.
   (``TRACK_OTHER_MODE=false``: ownership fails in 466 states.)
#. Two decisions on one line at different ports could leave out of merge order
   when one port was back-pressured. The shadow then named the wrong owner, and
   a copy escaped tracking. A decision now waits for older decisions on its line
   at the other port. (``DECISIONS_IN_ORDER=false``: 2,413 states.)
#. A displacement or walk recall could be accepted before an older decision on
   its line had left. The recall reached a cluster before that cluster received
   the line, and the line escaped tracking. A recall now waits for every decision
   on its line that was queued before its push. The model checks this per-line
   rule, and it is enough. (``RECALL_AFTER_DECISIONS=false``: 1,552 states.)
#. A set marked ``LOST`` reported every cluster only on a miss. The lost line
   could be allocated again and then hit, and the hit named only the new owner.
   ``LOST`` now widens hits too. (``LOST_SNOOPS_HITS=false``: a unique grant
   leaves a copy behind in 109,347 states.)

Checks of the settled rules:

- Case 2 of the Design review is needed as it stands: without the queue snoop
  a unique grant leaves a copy behind (9,219 states).
- Cases 1 and 3 (the home cluster's bit for a diverted request, and the update
  of every diverted allocation) are needed under the planned tracking (2,168
  and 798 states). With tracking by either routing, neither changes a result at
  cluster level. Both still protect a copy that moves between two slices of one
  cluster, which the models do not resolve, so both are kept. Scenarios 5 and 7
  below test them on a line whose slices lie in one cluster.
- Forwarding from the write stage and from the last written entry are both
  needed (2,457 and 6,211 states without them, with forwarding from writes
  only). A read is never granted in a reserved write slot. Granting every slot
  without the check fails at once. With forwarding from every operation, the
  window check fails first when either is turned off, within about 6,000 states
  without the write stage and 13,000 without the last written entry (the count
  varies between runs with the checker's threads). The window is therefore one
  or two cycles. A read three cycles after an update or walker read is never
  granted, and a read three cycles after a lookup takes the SRAM word.
- Case 5: without the forced slot the walker is refused forever. With it, a
  forced read can still meet two slots already reserved by updates granted just
  before. A walker read is therefore granted within 18 consecutive refused
  cycles, and ``BLOCKED_SLOTS=1`` fails. At one read in 16 cycles, walker reads
  in a bank are at most 16 + 18 = 34 cycles apart, so a walk ends within about
  ``256 * 34`` cycles plus the time that the walker waits for a credit. The
  Interface specification (Mode switch, fallback and recall walks) and the
  Design review (second review, case 5) were corrected to this figure, with N
  more cycles a set for forced reads that meet in several banks.
- The tie rule's preference for a port held in the previous cycle changes no
  result in one bank. Both rules alternate the two ports.
- A walker read granted after a trigger is already ordered behind every earlier
  request on its bank, and it sees their updates through forwarding. The
  eight-cycle wait before a walk is therefore not needed for the shadow's
  content. It does no harm.

Weaknesses found by reasoning, outside both models:

- The router's order rules hold only if the mesh applies decisions from both
  ports and accepted recalls on one line in the order of their handshakes. The
  Integration notes require only that an accepted recall goes ahead of later
  decisions. They should also require that a decision takes effect ahead of
  every later decision and recall on its line, from either port.
- A map write that changes a region's ``HOME`` or ``SLICES`` moves the home of
  lines already held, as a mode switch does, but starts no walk. Lines whose
  slices under both routings lay in the requester's cluster are untracked and
  are not recalled. Either software flushes the region first (to be stated in
  the Integration notes), or such a map write sets the mode trigger.
- Tracking and snoop vectors work per cluster. A line that moves between two
  slices of one cluster (the cluster-hash slice and the global slice, or after a
  mode switch) is not tracked when both lie in the requester's cluster. The new
  slice must then learn of the copies from the cluster itself. The Integration
  notes should state this.

What the models had to decide
-----------------------------

- The mesh applies decisions and accepted recalls on one line in handshake
  order, and a recall to a cluster that no longer holds the line does nothing.
- Fallback diverts only under SNC routing (as in the Interface specification).
- A walker read of an uncorrectable word pushes nothing and writes the entry
  invalid with ``LOST`` set, as the Interface specification states.
- A decision or recall that a state does not expect is an error, not a no-op:
  a queue push with no free entry, a returned credit that was not taken, a
  decision with no queue entry, and a unique grant that leaves a copy behind.

Testbench scenarios
-------------------

Each counterexample becomes a directed testbench run. The common setup: eight
banks, ``CTRL.GRANULE`` 0, map entry 0 with ``HOME`` 0 and entry 1 with ``HOME``
1, both with ``SLICES`` 0xFF and ``VALID``, default opcode masks, and
``dec_ready`` and ``rcl_ready`` high unless stated.

.. list-table::
   :header-rows: 1

   * - address
     - bank, set
     - home cluster, SNC slice
     - global slice
   * - A = ``0x0000_5000``
     - 5, 0x40
     - 0, slice 5
     - 10 (cluster 1)
   * - B = ``0x4014_1000``
     - 5, 0x40
     - 1, slice 13
     - 6 (cluster 0)
   * - C = ``0x0000_5200``
     - 5, 0x48
     - 0, slice 4
     - 2 (cluster 0)

Core 0 is in cluster 0 and core 8 in cluster 1. Opcode 0 is ``RD_SHARED``, 2 is
``RD_UNIQUE`` and 5 does not allocate. Cycles count from the first acceptance.

#. Mode switch, own-cluster line. In flat mode core 0 sends ``RD_SHARED`` B
   (slice 6, in its own cluster). The entry for B must be written with
   ``OWNERS`` 0001, because the SNC slice 13 lies in cluster 1. Switch
   ``CTRL.MODE`` to SNC. The walk must push a recall of B with ``rcl_owners``
   0001 and cause 0. Repeat from SNC with core 0 and A (slice 5), switching to
   flat: a recall of A with owners 0001.
#. Cross-port order. ``dec1_ready`` is low from cycle 0 to cycle 40. Cycle 0:
   port 1 accepts ``RD_SHARED`` A from core 8. Cycle 1: port 0 accepts
   ``RD_UNIQUE`` A from core 0. Port 0's decision must not leave before port 1's.
   After cycle 40 port 1's decision leaves with snoop 0000, then port 0's with
   snoop 0010, and the entry holds ``OWNERS`` 0001.
#. Recall behind an older decision. ``dec1_ready`` is low from cycle 0 to cycle
   40. Cycle 0: port 1 accepts ``RD_SHARED`` B from core 0. Cycle 1: port 0
   accepts ``RD_SHARED`` A from core 8, which displaces B. The recall of B
   (owners 0001, cause 2) must not be presented before port 1's decision for B
   has been accepted. Repeat with C instead of A, which displaces nothing and
   pushes nothing, and with a displacement of a line that has no queued
   decision, whose recall must leave without waiting.
#. ``LOST`` widens hits. Core 0 sends ``RD_SHARED`` B. Through the diagnostic
   window, rewrite bank 5, set 0x40 with the same entry and two codeword bits
   flipped. Core 8 sends ``RD_SHARED`` B: snoop 1111, ``DED_COUNT`` 1, and the
   entry is written for B with ``LOST`` set. Core 0 then sends ``RD_UNIQUE`` B,
   which hits: its snoop vector must be 1111, not 0010.
#. Home cluster of a diverted request (case 1). ``THRESHOLD[0]`` is 0. Core 0
   sends ``RD_SHARED`` C, which goes to slice 4 and is not tracked, since both
   of its slices lie in cluster 0. Its decision puts cluster 0 into fallback.
   Core 8 sends ``RD_UNIQUE`` C: it is diverted to slice 2 and misses, and its
   snoop vector must be exactly 0001.
#. Queued recall in the snoop vector (case 2). ``rcl_ready`` is low. Core 0
   sends ``RD_SHARED`` B, then core 8 sends ``RD_SHARED`` A, which displaces B
   (recall queued with owners 0001). Core 8 sends ``RD_UNIQUE`` B: its snoop
   vector must include bit 0. Raise ``rcl_ready`` and check the recalls of B
   and then A.
#. Diverted allocation inside the requester's cluster (case 3).
   ``THRESHOLD[0]`` is 0, and core 8 sends ``RD_SHARED`` A (slice 5), whose
   decision puts cluster 0 into fallback. Core 0 sends ``RD_SHARED`` C, which is
   diverted to slice 2 in its own cluster. The entry must be written with
   ``OWNERS`` 0001 and ``FB`` {1, 0}. Raise ``THRESHOLD[0]``. After the dwell the
   walk must push a recall of C with owners 0001 and cause 1, and none of A.
#. Forwarding from the write stage. Cycle 0: port 0 accepts ``RD_UNIQUE`` A
   from core 8. Cycle 1: port 1 accepts opcode 5 for A. The second decision's
   snoop vector must be 0010.
#. Forwarding from the last written entry and the held slot. Cycle 0: port 0
   accepts ``RD_UNIQUE`` A from core 8. Cycles 1 and 2: port 1 accepts opcode 5
   for C and then for A. The decision for A must have snoop 0010. Port 0 accepts
   opcode 5 for A in cycle 3: it is held one cycle at the hash stage by the
   update's write slot, and its snoop vector must also be 0010.
#. Walker under full load on one bank. Fill entries in bank 5, then keep both
   ports sending requests to bank 5 every cycle, half of them ``RD_UNIQUE``, and
   switch ``CTRL.MODE``. ``STATUS.WALK_ACTIVE`` must fall within ``256 * 34``
   cycles of the walk's start, and every valid entry must be recalled once.
