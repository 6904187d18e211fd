Interface specification
=======================

The SNC address router takes requests from two mesh request ports, decides for
each one a target cache slice, a memory channel group and the set of clusters
that must be snooped, and returns the decision on the decision port of the same
number. Lines that are placed outside the requester's cluster are tracked in a
snoop-filter shadow, so that they can be recalled when the routing mode changes
or when a cluster leaves fallback. Software configures the router over an
AHB-Lite slave on the fabric clock.

This document gives everything that is visible at the ports and registers. It is
the reference for the testbench and for the reference model. The plan
(the architecture plan) gives the pipeline and floorplan behind it.

Terms
-----

- A *line* is 64 bytes. The line address is ``line = addr[51:6]`` (46 bits).
- The chip has 32 slices and four clusters. Slice ``s`` belongs to cluster
  ``s[4:3]``, and core ``c`` belongs to cluster ``c[4:3]``. The *requester's
  cluster* is ``core[4:3]``.
- ``fold_k(x)`` is the XOR of the ``k``-bit groups of ``x``, taken from bit 0
  upwards, with the last group padded with zeros.
- ``N`` is the number of shadow banks (``SHADOW_BANKS``). The ``ID`` register
  reports it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - description
   * - ``clk``
     - Router clock, 1.0 GHz. Every port except AHB-Lite is sampled and driven on
       its rising edge.
   * - ``rst_n``
     - Reset of the ``clk`` domain, active low. Asserted asynchronously, released
       synchronously inside the router.
   * - ``hclk``
     - Fabric clock, 400 MHz, asynchronous to ``clk``. AHB-Lite is sampled and
       driven on its rising edge.
   * - ``hresetn``
     - Reset of the ``hclk`` domain, active low, synchronous to ``hclk``.

Ports
-----

Request ports (``p`` = 0, 1), valid/ready:

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - width
     - description
   * - ``req{p}_valid``
     - in
     - 1
     - request present
   * - ``req{p}_ready``
     - out
     - 1
     - router accepts; a request is accepted at a rising edge where valid and
       ready are both high
   * - ``req{p}_addr``
     - in
     - 52
     - physical byte address
   * - ``req{p}_core``
     - in
     - 5
     - requesting core
   * - ``req{p}_opcode``
     - in
     - 4
     - request type (see Opcodes)

Decision ports (``p`` = 0, 1), valid/ready:

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - width
     - description
   * - ``dec{p}_valid``
     - out
     - 1
     - decision present; held with its payload until accepted
   * - ``dec{p}_ready``
     - in
     - 1
     - mesh accepts
   * - ``dec{p}_slice``
     - out
     - 5
     - target slice
   * - ``dec{p}_chgrp``
     - out
     - 3
     - memory channel group
   * - ``dec{p}_snoop``
     - out
     - 4
     - clusters to snoop, bit ``c`` for cluster ``c``
   * - ``dec{p}_addr``, ``dec{p}_core``, ``dec{p}_opcode``
     - out
     - 52, 5, 4
     - the request, unchanged

Credit return and recall:

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - width
     - description
   * - ``crd_valid``
     - in
     - 32
     - bit ``s`` returns one credit of slice ``s`` in this cycle
   * - ``rcl_valid``
     - out
     - 1
     - recall present; held with its payload until accepted
   * - ``rcl_ready``
     - in
     - 1
     - mesh accepts
   * - ``rcl_addr``
     - out
     - 52
     - line to recall, ``{line, 6'b0}``
   * - ``rcl_owners``
     - out
     - 4
     - clusters that may hold the line
   * - ``rcl_cause``
     - out
     - 2
     - 0 mode switch, 1 end of fallback, 2 displacement (3 is never sent)

The mesh must drain the recall port without waiting on this router's request or
decision ports, because allocating requests are held while the recall queue has
no free entry. The mesh must apply the decisions of both ports and the accepted
recalls on one line in the order of their handshakes.

A map write that changes ``HOME`` or ``SLICES`` of a usable entry or makes an
entry usable, and a write that changes ``CTRL.GRANULE`` or makes a cluster's
``CLUSTER_SLICES`` byte non-zero, move the home of lines already cached without
a walk, so software flushes the regions concerned first.

AHB-Lite slave (``hclk``): ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``,
``hwrite``, ``hsize[2:0]``, ``hburst[2:0]``, ``hprot[3:0]``, ``hwdata[31:0]``,
``hready`` in, and ``hreadyout``, ``hresp``, ``hrdata[31:0]`` out.

Test: ``scan_en``, ``test_mode``, ``scan_in[25:0]`` in, ``scan_out[25:0]`` out.
In functional operation ``scan_en`` and ``test_mode`` are 0. In the RTL the scan
outputs are tied low; the scan chains are stitched by the layout flow.
With ``test_mode`` high the reset synchronizers are bypassed, so ``rst_n``
asserts and releases the ``clk`` domain directly, and with ``scan_en`` low the
router otherwise behaves as in functional operation.

Opcodes
-------

The opcode is carried through unchanged. Two registers classify it:
``ALLOC_MASK[op]`` marks opcodes that allocate the line in the requester's
cluster, and ``UNIQUE_MASK[op]`` marks allocating opcodes that take the line
unique. The reset values give the customary meaning below.

.. list-table::
   :header-rows: 1

   * - opcode
     - name
     - allocates
     - unique
   * - 0
     - ``RD_SHARED``
     - yes
     - no
   * - 1
     - ``RD_CLEAN``
     - yes
     - no
   * - 2
     - ``RD_UNIQUE``
     - yes
     - yes
   * - 3
     - ``CLEAN_UNIQUE``
     - yes
     - yes
   * - 4
     - ``MAKE_UNIQUE``
     - yes
     - yes
   * - 5 to 15
     - reads without snoop, writes, evictions and maintenance
     - no
     - no

Address hashes
--------------

.. list-table::
   :header-rows: 1

   * - value
     - definition
   * - shadow bank
     - ``fold_6(line) mod N``
   * - shadow set
     - ``line[7:0]``
   * - shadow tag
     - ``line[45:8]`` (38 bits)
   * - global slice
     - ``fold_5(line)``
   * - global channel group
     - ``fold_3(line)``
   * - map index
     - ``addr[30+2g +: 8]``, where ``g`` is ``CTRL.GRANULE`` (1, 4, 16 or 64 GiB
       regions)
   * - cluster hash start
     - ``fold_3(line)``

Affinity map
------------

The map has 256 entries, one per address region. Both ports hold identical
copies, and software writes both at once through the map window. An entry is a
32-bit word:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - description
   * - 1:0
     - ``HOME``
     - home cluster of the region
   * - 4:2
     - ``CHGRP``
     - memory channel group
   * - 12:5
     - ``SLICES``
     - allowed slices within the home cluster, bit ``k`` for slice ``8*HOME+k``
   * - 13
     - ``VALID``
     - entry in use
   * - 14
     - ``PARITY``
     - even parity over bits 13:0, computed by the router on every write
   * - 31:15
     - reserved
     - written as zero, read as zero after the first write

An entry is undefined, reserved bits included, until it is first written.
An entry is *usable* when ``VALID`` is 1 and its parity holds. A parity failure
increments ``MAP_ERRORS`` once for each request that reads the entry in SNC mode,
whatever its ``VALID`` bit.

Routing decision
----------------

The routing mode (``CTRL.MODE``) and the fallback flags are bound to a request
when it leaves the hash stage, which is no earlier than its acceptance and, when
nothing holds it, one cycle after.

*Flat routing* is used when ``CTRL.MODE`` is 1 or the entry is not usable:
``slice`` is the global slice, ``chgrp`` is the global channel group, and the
home cluster is ``slice[4:3]``.

*SNC routing* is used otherwise, with ``home = HOME`` and ``chgrp = CHGRP``:

- If the request allocates and cluster ``home`` is in fallback, the request is
  *diverted*: ``slice`` is the global slice.
- Else the *cluster hash* picks the slice. The candidates are
  ``SLICES & CLUSTER_SLICES[home]``, or ``CLUSTER_SLICES[home]`` alone when that
  is zero. Starting at bit ``fold_3(line)`` and moving upwards cyclically, the
  first candidate bit ``k`` gives ``slice = 8*home + k``. When
  ``CLUSTER_SLICES[home]`` is zero there is no candidate, and the global slice is
  used.

The request *updates* the shadow when it allocates and it is diverted, or when
the slice that either routing would give it lies outside the requester's
cluster: the global slice, or the cluster-hash slice when the entry is usable.
Checking both keeps a line tracked across a later mode switch that would move it
out of the requester's cluster. Other requests only look the shadow up.

Shadow entry
------------

Each bank holds 256 entries, one per set, as a 64-bit codeword of 57 data bits
and 7 check bits.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - description
   * - 37:0
     - ``TAG``
     - ``line[45:8]``
   * - 41:38
     - ``OWNERS``
     - clusters that may hold the line
   * - 43:42
     - ``STATE``
     - 0 invalid, 1 shared, 2 unique (3 is never written and reads as shared)
   * - 46:44
     - ``FB``
     - fallback tag: bit 46 valid, bits 45:44 the cluster whose fallback placed
       the line
   * - 47
     - ``LOST``
     - the set has lost a tracked line to an uncorrectable error
   * - 56:48
     - spare
     - written as zero
   * - 63:57
     - check bits
     - SEC-DED code below

An entry is *valid* when ``STATE`` is not 0. A lookup *hits* when the entry is
valid and ``TAG`` equals the request's tag.

The code is a Hsiao (64,57) code. Data bit ``i`` has the 7-bit column ``H[i]``:
the 35 patterns of weight 3 in increasing order for ``i`` = 0 to 34, the 21
patterns of weight 5 in increasing order for ``i`` = 35 to 55, and ``0x7F`` for
``i`` = 56. Check bit ``j`` is the XOR of the data bits whose column has bit
``j`` set. On a read, the syndrome is the stored check bits XOR the recomputed
ones. A zero syndrome is clean. A syndrome equal to a data column or of weight 1
is a single error, which is corrected. Every other syndrome is a double error.

Shadow operation
----------------

Each request looks up its set. The snoop vector of its decision is the OR of:

- ``OWNERS`` of the entry when the lookup hits,
- ``4'b1111`` when the word had a double error, or when the set's ``LOST`` bit is
  set, on a hit as on a miss,
- the bit of the home cluster when the request is diverted,
- ``rcl_owners`` of every recall for the same line that is in the recall queue
  when the decision is made, including one pushed by an earlier operation on the
  same set.

The lookup sees the entry as left by every earlier operation on its set, where
earlier means granted at the hash stage in an earlier cycle. An update is visible
to a lookup of the same set in the next cycle.

An update then writes the set:

.. list-table::
   :header-rows: 1

   * - entry before
     - entry after
     - recall
   * - hit
     - ``OWNERS`` gets the requester's cluster: ORed in for a shared allocation,
       alone for a unique one. ``STATE`` is unique when ``OWNERS`` has one bit and
       the opcode is unique, else shared. ``FB`` is the request's tag when the
       request is diverted, else unchanged.
     - none
   * - valid, other tag
     - the new line, owned by the requester's cluster, with the request's ``FB``
     - the old entry, cause 2 (displacement)
   * - invalid
     - the new line, owned by the requester's cluster, with the request's ``FB``
     - none
   * - double error
     - the new line as for an invalid entry, with ``LOST`` set
     - none

A new line's ``STATE`` is unique for a unique opcode and shared otherwise.

A diverted request's ``FB`` is ``{1, home}``, any other request's is 0. Every
write keeps ``LOST``, and a write that follows a double error sets it. An entry
that is written invalid is all zeros apart from ``LOST``. A write whose entry
would not change leaves the SRAM disabled.

Forwarding: a request (on either port) or a walker read takes its entry from
the latest earlier request or walker operation on its set instead of the SRAM
word when that operation's read slot lies one or two cycles before its own.
It then sees the entry as that operation left it. For a lookup that is the entry
it saw, where a word with a double error reads as an invalid entry with
``LOST`` set. A request's read slot is two cycles after it leaves the hash
stage, and no two operations read one bank in the same cycle. By the distance
``d`` between the two read slots:

.. list-table::
   :header-rows: 1

   * - earlier operation on the set
     - ``d`` = 1 or 2
     - ``d`` = 3
     - ``d`` = 4 or more
   * - update or walker read
     - forwarded
     - never granted (the bank's write slot)
     - SRAM word
   * - request that does not update
     - forwarded
     - SRAM word
     - SRAM word

A diagnostic command waits for three cycles without a grant on its bank, so no
operation forwards across it.

Error counting: a single error increments ``SEC_COUNT`` and a double error
``DED_COUNT``, once for each request lookup or walker read that takes its entry
from the SRAM word. A forwarded operation counts nothing. A walker read
forwarded from a lookup of a word with a double error sees an invalid entry, so
it leaves that word in place, and the next operation that takes the word from
the SRAM counts it again. Diagnostic reads count nothing.

Error log (from release 1.1): ``ERR_LOG`` tells software where an error was
found. It holds the first double error counted since the ``clk`` domain's reset
or the last clear, or, if there was none, the first single error, with its bank
and set. It logs exactly the errors that ``SEC_COUNT`` and ``DED_COUNT`` count,
also when a counter is saturated, so a forwarded lookup or walker read and a
diagnostic read log nothing. The counters and the log are cleared by their own
writes, so after a clear of one alone they need not agree. While ``VALID`` is 0
every field reads 0.

Errors are logged at the rising edge of ``clk`` at which they are added to the
counters. For a request lookup that is the seventh edge after the request
leaves the hash stage, the edge at which its decision is first offered on
``dec{p}_valid`` when ``dec{p}_ready`` is high and the decision queue holds
nothing older. The edge of a walker read is not visible at the ports. At each
edge the log changes as follows.

.. list-table::
   :header-rows: 1

   * - log before the edge
     - errors logged at the edge
     - log after the edge
   * - not valid
     - one or more
     - the first of them: a double error before a single one, then the lowest
       bank
   * - a single error
     - one or more double errors
     - the double error in the lowest bank
   * - a single error
     - single errors only
     - unchanged
   * - a double error
     - any
     - unchanged

A write to ``ERR_LOG``, whatever its data, clears it. Errors logged at the edge
at which the write takes effect are applied to the cleared log, so the log after
that edge holds the first of them by the rule above. That edge lies inside the
write's AHB-Lite transfer. Errors logged before the transfer starts are
cleared, errors logged after it completes are kept, and for an error logged
while it is in progress either can occur. A double error logged between a read
of ``ERR_LOG`` and the clearing write is cleared with the rest, so software that
must not miss one reads ``DED_COUNT``, which must be below 0xFFFF, before the
read and after the clear.
``BANK`` and ``SET`` have the layout of ``DIAG_SEL``, so the low half of
``ERR_LOG`` can be written to ``DIAG_SEL`` to read the word back.

Mode switch, fallback and recall walks
--------------------------------------

*Occupancy.* Each slice has an 8-bit occupancy counter. It increments for each
decision accepted on either decision port with that slice (by 2 when both ports
send one in the same cycle) and decrements for each ``crd_valid`` bit. It
saturates at 0 and 255. Each cluster's sum is the sum of its eight counters.

*Fallback.* Cluster ``c`` is in fallback while its sum is greater than
``THRESHOLD[c]``. The flag changes at the third rising edge of ``clk`` after the
edge that accepted the decision or sampled the credit (``OCCUPANCY`` follows at
the first and ``CLUSTER_SUM`` at the second). After a ``THRESHOLD`` write the
flag changes at the edge after the one at which the write takes effect.

*Triggers.* A write to ``CTRL`` that changes ``MODE`` sets the mode trigger.
When cluster ``c`` leaves fallback and then stays out of it for 4096 cycles (the
dwell), the trigger of cluster ``c`` is set. The trigger is set at the 4097th
rising edge after the flag falls (``STATUS`` shows it from that edge), unless
the flag rises again at one of the 4095 edges after it falls. A rise at the
4096th edge does not cancel it.

*Walks.* A walk starts as soon as ``STATUS.INIT_DONE`` is set, no walk is
running, a trigger is set and eight cycles have passed since the latest trigger.
The eight cycles let every request bound to the old mode write the shadow. The
walk takes the set triggers as its match set and clears them, and triggers that
arrive during the walk wait for the next one. It reads every set of every bank
once. A valid entry matches when the mode trigger is in the match set, or when
its ``FB`` is valid and names a cluster in the match set. A matching entry is
pushed as a recall (cause 0 when the mode trigger is in the match set, else 1)
and written invalid, keeping ``LOST``. A word with a double error that the
walker reads from the SRAM is counted, pushes nothing and is written invalid
with ``LOST`` set. The order of a walk's recalls in the queue is free.

*Walk rate.* The walker uses read slots that no port was granted, at most one
every 16 cycles in each bank. It reads a set in every bank before it reads the
next set in any bank, in increasing set order from set 0. A cycle in which a
bank wants its read and is not granted it is a refused cycle, also when no
recall entry is free, and a bank's count of refused cycles is kept while the
walker reads other banks. After 16 consecutive refused cycles the bank takes its
next read slot that no reserved write holds, as soon as a recall entry is free,
and the port that wants that bank in that cycle is held for one cycle. A forced
read can meet up to three write slots reserved before it, so a bank that is the
only one forced is read within 19 refused cycles once an entry is free. While
the walker wants a read in any bank, an allocating request is held at the hash
stage when taking an entry would leave no free recall entry, so the ports always
leave the walker one entry, and a walker read, forced or not, takes it ahead of
them. The walker makes at most one read a cycle, in the lowest-numbered bank
that it may read, a forced one first, and a diagnostic command never takes the
slot of a forced read. Every walker read also reserves a write slot, so the pace
is kept low to leave the ports their throughput during a walk.

A walk ends within ``256 * (34 + N)`` cycles of its start, whatever the request
ports carry, plus one cycle for each cycle in which recalls are queued or no
entry is free and the recall port sends nothing. Those are the cycles in which
``rcl_ready`` is low, the cycles in which the oldest queued recall waits for a
decision on its line, up to the cycle before it is offered (at most five cycles
with ``dec{p}_ready`` high, plus the cycles for which ``dec{p}_ready`` holds
such a decision back), and the first two cycles of the oldest queued recall
in the queue. An unloaded walk takes about 4096 cycles, which is also the
dwell.

*Recall queue.* Sixteen entries, sent in push order. An allocating request
reserves an entry when it leaves the hash stage and releases it if it displaced
nothing. The walker reserves one for each read. Nothing is reserved past the
sixteenth entry: an allocating request then waits at the hash stage, and the
walker pauses. A recall at the recall port is one of the sixteen and counts as
queued. A recall moves to the recall port only when it waits for no decision
(Throughput and latency), so ``rcl_valid`` is high in every cycle while recalls
are queued and the oldest of them waits for none and has been queued for two
cycles, and with ``rcl_ready`` high the port sends a recall in every such
cycle. While a recall is queued, ``rcl_valid`` is low only while the oldest
queued recall waits for a decision or is in its first two cycles in the queue.
A recall that waited is offered from the third cycle after the last of its
decisions is accepted, or from the fourth when the next decision of that port,
which takes the accepted one's place at the port in the following cycle, is on
the recall's line too. The recall counts its decisions down a cycle after each
is accepted, and until then the later decision at the port holds it.

*Initialization.* After ``rst_n`` is released, the router writes every set of
every bank invalid, with ``LOST`` clear, within 300 cycles, and then sets
``STATUS.INIT_DONE``.

Throughput and latency
----------------------

- ``req{p}_ready`` is driven from a register. It is high when ``CTRL.ENABLE``
  and ``STATUS.INIT_DONE`` are set, the router is out of reset, and the port's
  skid register will be empty. A request accepted while the request ahead of it
  is held at the hash stage waits in the skid register, and ``req{p}_ready`` is
  low from the next cycle until the skid register empties. Each port accepts up
  to one request per cycle.
- The cycle in which a request leaves the hash stage is therefore not visible at
  the request port. With ``dec{p}_ready`` high it is seven cycles before its
  decision leaves.
- A port is held at the hash stage when its bank's read slot goes to the other
  port, to a reserved write or to the walker, when its decision queue (ten
  entries) has no room for another request, when it allocates and the recall
  queue has no free entry for it (one entry stays for the walker while it wants
  a read, see Walk rate), and for one cycle for each map access from AHB-Lite.
- Two ports tie when both want one bank in one cycle, or when both allocate in
  different banks and exactly one recall entry is free for them. Only a port
  that no other rule holds takes part in a tie (decision queue room, recall
  entry, map access, reserved write or forced walker read on its bank), and a
  forced read on a bank that both ports want holds both without a tie. One
  port is granted and the other is held for that cycle. A port held in the previous
  cycle wins. When both or neither were held, the port that lost the last tie,
  of either kind, wins. Port 0 wins the first tie after the ``clk`` domain's
  reset.
- Uncontended, ``dec{p}_valid`` rises eight cycles after the edge that accepted
  the request (limit 10). With ``dec{p}_ready`` high, a decision leaves exactly
  seven cycles after its request left the hash stage, so the order in time of two
  decisions on one set is their grant order.
- Decisions leave each port in the order in which its requests were accepted.
- A decision waits until every decision on the same line that is older in grant
  order and queued at the other port has been accepted, and for nothing else
  but the decision ahead of it at its own port. It is offered from the cycle
  after the last of those decisions is accepted.
- Each port holds up to ten decisions that are not yet accepted, one for each
  credit of its decision queue. While the oldest of them waits for the other
  port, ``dec{p}_valid`` stays low and the others stay queued behind it in
  order, so no decision is lost or overwritten.
- A recall waits until every decision on its line whose request left the hash
  stage in an earlier cycle than the operation that pushed the recall has been
  accepted. A walker read counts as leaving the hash stage two cycles before its
  read slot, as a request does.
- The sustained workload (uniform addresses, one update in eight, ``dec_ready``
  and ``rcl_ready`` high) must average at least 1.6 requests per cycle over both
  ports.

Registers
---------

All registers are 32 bits wide and accessed as words (``hsize`` = 2). Registers
live in the ``clk`` domain, and a write takes effect there before its AHB-Lite
transfer completes. Reserved bits read as zero.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - ``0x534E01nn``
     - ``nn`` is ``N``
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - [0] ``ENABLE``, [1] ``MODE`` (0 SNC, 1 flat), [3:2] ``GRANULE``,
       [4] ``PARITY_FLIP`` (map writes store inverted parity, for tests)
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - [0] ``INIT_DONE``, [1] ``WALK_ACTIVE``, [7:4] fallback flags,
       [11:8] cluster triggers, [12] mode trigger, [19:16] dwell running
   * - 0x00C
     - ``ALLOC_MASK``
     - RW
     - ``0x001F``
     - [15:0] allocating opcodes
   * - 0x010
     - ``UNIQUE_MASK``
     - RW
     - ``0x001C``
     - [15:0] unique opcodes
   * - 0x014
     - ``CLUSTER_SLICES``
     - RW
     - ``0xFFFFFFFF``
     - byte ``c``: enabled slices of cluster ``c``
   * - 0x020 + 4c
     - ``THRESHOLD[c]``
     - RW
     - ``0x7FF``
     - [10:0] fallback threshold of cluster ``c``
   * - 0x030
     - ``SEC_COUNT``
     - RW
     - 0
     - [15:0] corrected errors, saturating; any write clears
   * - 0x034
     - ``DED_COUNT``
     - RW
     - 0
     - [15:0] double errors, saturating; any write clears
   * - 0x038
     - ``MAP_ERRORS``
     - RW
     - 0
     - [15:0] map parity failures, saturating; any write clears
   * - 0x03C
     - ``ERR_LOG``
     - RW
     - 0
     - [7:0] ``SET``, [11:8] ``BANK``, [16] ``DOUBLE``, [31] ``VALID`` of the
       first shadow error counted since the last clear; any write clears
   * - 0x040
     - ``DIAG_SEL``
     - RW
     - 0
     - [7:0] set, [11:8] bank
   * - 0x044
     - ``DIAG_CMD``
     - WO
     - 0
     - write 1 reads the selected word into ``DIAG_RDATA``, write 2 writes it;
       other values do nothing, and reads return 0
   * - 0x048, 0x04C
     - ``DIAG_WDATA0``, ``DIAG_WDATA1``
     - RW
     - 0
     - data bits 31:0 and 56:32 for a diagnostic write
   * - 0x050, 0x054
     - ``DIAG_FLIP0``, ``DIAG_FLIP1``
     - RW
     - 0
     - codeword bits 31:0 and 63:32 inverted after encoding on a diagnostic write
   * - 0x058, 0x05C
     - ``DIAG_RDATA0``, ``DIAG_RDATA1``
     - RO
     - 0
     - raw codeword bits 31:0 and 63:32 of the last diagnostic read
   * - 0x100 + 4s
     - ``OCCUPANCY[s]``
     - RO
     - 0
     - [7:0] occupancy of slice ``s``
   * - 0x180 + 4c
     - ``CLUSTER_SUM[c]``
     - RO
     - 0
     - [10:0] occupancy sum of cluster ``c``
   * - 0x400 + 4i
     - ``MAP[i]``
     - RW
     - none
     - affinity entry ``i``, undefined, reserved bits included, until it is
       first written

A diagnostic command waits until the selected bank has had no grant for three
cycles, then takes its next free slot, so it is ordered with requests on that
set. Steady traffic to the bank can delay it without bound, so software issues
diagnostic commands with the traffic to that bank stopped. A
diagnostic write stores the codeword as given, and a later lookup reads it with
any injected error. The command's AHB-Lite transfer completes after the word has
been read or written. A command that selects a bank of ``N`` or above gets an
ERROR response. A map access holds both request ports at
the hash stage for one cycle, writes both copies on the same edge (reads come from
copy 0), and completes its transfer after that edge.

AHB-Lite responses
------------------

- ``htrans`` IDLE or BUSY gets a zero-wait OKAY.
- ``hsel`` low is treated as IDLE.
- A transfer to an address not listed above, to an address that is not word
  aligned, or with ``hsize`` other than 2, gets an ERROR response. Writes to RO
  registers are ignored with OKAY.
- Register transfers cross to the ``clk`` domain and take wait states
  (``hreadyout`` low) until the ``clk`` side has answered.
- Every ERROR response takes two cycles, as AHB-Lite requires.

Resets
------

*Reset of the* ``clk`` *domain alone* (``rst_n`` low):

- ``req{p}_ready``, ``dec{p}_valid`` and ``rcl_valid`` fall at once, without
  waiting for an edge, so no transfer takes place on those ports while the reset
  is asserted.
- Every ``clk``-domain register returns to its reset value: configuration,
  counters, the error log, queues and walks. Requests in flight, decisions and recalls not yet
  accepted are dropped. The maps keep their contents, but ``CTRL.ENABLE`` is 0.
- A map access under way when ``rst_n`` falls completes at the next ``clk``
  edge in both copies (at the second edge when ``rst_n`` falls within a setup
  time of the first), and neither copy is accessed after that edge, so both
  copies hold the same entry, old or new. A map write whose transfer ends in
  ERROR because of the reset can therefore have been applied.
- After the release, the shadow is initialized (all tracking is dropped without
  recalls) and the request ports stay not ready until software sets
  ``CTRL.ENABLE``. A request offered in the first cycle after the release is not
  accepted.
- Every AHB-Lite transfer that the slave has started or starts while the ``clk``
  side is in reset, including one waiting for its answer, gets an ERROR response.
  The ``hclk`` side sees the release within three ``hclk`` cycles, and transfers
  complete normally from then on.
- The system must flush the lines that the shadow tracks before asserting
  ``rst_n`` alone.

*Reset of the* ``hclk`` *domain alone* (``hresetn`` low):

- The AHB-Lite slave returns to idle with ``hreadyout`` high and ``hresp`` OKAY.
  A transfer that had already crossed to the ``clk`` side is completed there, and
  its answer is discarded.
- Routing, configuration, the counters, the error log and the shadow are not
  affected.
- A transfer in the first cycle after ``hresetn`` is released is accepted. A
  register transfer after the release takes wait states until one that had
  already crossed has completed.
- A register transfer is completed on the ``clk`` side when ``hresetn`` is still
  high at the first rising edge of ``hclk`` after the edge that samples its
  address phase, and is dropped otherwise. While a transfer that had already
  crossed is still running, that edge is instead the first one after the
  answer of the earlier transfer has returned to the ``hclk`` side.

*Reset widths.* ``rst_n`` must be held low for at least four ``hclk`` cycles
with both clocks running, and ``hresetn`` for at least four ``hclk`` cycles. At
power-up the two resets must overlap by at least three ``hclk`` cycles.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two requests on one set, either port
     - the later in grant order sees the earlier one's update
   * - both ports, one bank, one cycle
     - one is held a cycle by the tie rule; its lookup sees the winner's update
   * - request and walker on one set
     - ordered by their read slots, the later one seeing the earlier one's
       entry (forwarded as Shadow operation states); a request after the
       walker's read sees the invalidated entry and the queued recall
   * - request for a line whose recall is queued
     - the recall's owners are in the snoop vector
   * - map write and requests to that region
     - requests leaving the hash stage in the cycle after the write see the new
       entry on both ports; requests leaving earlier see the old one
   * - two map writes to one entry
     - applied in AHB-Lite order
   * - ``CTRL`` write and requests
     - a request accepted after the write's transfer completes is routed by the
       new value
   * - two clusters' triggers and a mode trigger during a walk
     - all wait, and the next walk matches their union
   * - diagnostic write and requests on one set
     - ordered by their slots in the bank
   * - credit return and decision for one slice in one cycle
     - both apply; the counter changes by their difference
   * - errors counted in two banks at one edge by both ports
     - each is counted; ``ERR_LOG`` takes a double error before a single one,
       then the lowest bank
   * - errors counted by a port and the walker near one edge
     - each is counted; the walker's edge is not visible, so the log holds one
       of the single errors when only singles were counted since the clear,
       which one is free, and a double error when any was counted
   * - error counted at the edge at which a write clears ``ERR_LOG``
     - the write clears what was logged before, and the error is logged
   * - error or parity failure counted at the edge at which a write clears its
       counter
     - the count is lost, and a shadow error is still logged in ``ERR_LOG``
   * - ``ERR_LOG`` valid when ``rst_n`` is asserted alone
     - cleared; a read that completes with OKAY after the release returns 0,
       and a read while the ``clk`` side is in reset gets ERROR
   * - ``ERR_LOG`` valid when ``hresetn`` is asserted alone
     - kept; a read in the first cycle after the release returns it
