Verification
============

The testbench ``snc_router_tb`` checks the router at its ports and registers
against its own model of the Interface specification. It was written from the
specification alone, without the RTL. Each run is selected by ``+test=NAME``;
the simulator adds ``+period_ns``, which sets the ``clk`` period. ``hclk`` runs
at 2.5 ns in every run, with its edges offset from those of ``clk``.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``tb/snc_tb_pkg.sv``
     - address hashes, the SEC-DED code, the routing function, and the model:
       requests, shadow sets, walks, recalls, occupancy and counters
   * - ``tb/snc_router_tb.sv``
     - clocks and resets, request, credit and ready drivers, port monitors, the
       AHB-Lite master, and the test program

Bench structure
---------------

Drivers and monitors work on the rising edge of ``clk``. The monitor samples
every port, hands accepted requests, decisions and recalls to the model, and
checks the valid/ready rules itself: a payload must not change while valid is
high and ready low, and valid must not fall before the transfer. The AHB-Lite
master runs in one block on the falling edge of ``hclk``, and tests queue
transfers to it. It checks the two-cycle ERROR, zero-wait IDLE and BUSY, and
that every transfer completes.

The model processes each request when its decision is seen, in the order of the
grants, the cycles in which requests left the hash stage. ``req_ready`` is
registered and a skid register sits in front of the hash stage, so the grant is
not visible at the request port. The decision fixes it: a decision appears
exactly seven cycles after its grant while its port is free. When the decision
port showed nothing in the cycle before, or the decision ahead of it on the port
was pinned one cycle earlier, the grant is known exactly. Otherwise the model
keeps a range, from the edge after acceptance to seven cycles before the
decision, and treats every configuration and fallback flag in that range as
possible. Runs that hold ``dec_ready`` low keep the two ports on different banks,
so that the order between them never matters for a shared set.

For every decision the model checks:

- the request fields, in per-port order, with nothing lost or duplicated,
- slice and channel group from the map entry, mode, masks and fallback flags,
- the snoop vector from the shadow set, ``LOST``, diversion and queued recalls,
- that it appears at least eight cycles after its acceptance, and never before
  an older decision on its line at the other port has gone.

On exact grants the model also checks that the two ports never take one bank in
one cycle, that a port takes no request while its skid register is full, and the
tie rule.

Each recall must match one that the model expects for its set, with its line,
owners and cause, and every expected recall must appear exactly once by the time
the router goes quiet. A displacement recall must not leave before the older
decisions on its line.

Some outcomes depend on timing that the ports do not show, so the model keeps
the alternatives and lets later observations decide:

- A mode or map write takes effect at an edge inside its AHB-Lite transfer.
  Requests in that window may see either value, but both ports must switch at one
  edge. Each observation narrows the window, and an old value seen after a new
  one is an error.
- The walker's position is not visible. Each set keeps every state that some
  order of walker visits and requests allows, and a state is dropped when a
  decision or recall contradicts it. A STATUS poll or a walker recall shows
  that a walk has started. A STATUS poll that shows it ended makes the walker
  apply to every state that it had not yet passed.
- A recall counts in a snoop vector as certain when it was still queued seven
  cycles after the hash stage, and as possible when it left during those
  cycles.

The fallback flag is taken at the third edge after the decision or credit, as
the specification states, so diversion is checked exactly.

Error counts are kept as a range where forwarding or a walk makes a count
uncertain, and the registers are compared with that range. Register values,
STATUS flags, occupancy and cluster sums are compared when the router is quiet.

A run ends with ``BENCH PASS`` when no check failed. Otherwise the bench prints
the first 25 errors, each with time, port and expected against seen, and ends
with ``BENCH FAIL``. ``+error_limit=N`` prints more, and a watchdog stops a run
after 200,000 cycles (``+watchdog=N``).

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 34 34 20

   * - run
     - drives
     - checks
     - covers
   * - ``workload``
     - both ports every cycle, uniform addresses, random map, one update in
       eight, ``dec_ready`` and ``rcl_ready`` high, random credits
     - every decision and recall; ``FIGURE requests_per_cycle`` over 3,000
       cycles after a warm-up of 500, at least 1.6
     - throughput, full-load activity
   * - ``latency``
     - single requests on each port and on both after gaps of 1, 2, 3, 12 and
       60 cycles, in different banks, lone credits after the burst, a register
       write after 500 idle cycles
     - ``FIGURE uncontended_latency_cycles``, exactly 8 for every request;
       occupancy after each lone credit; the late write
     - R1
   * - ``idle``
     - configuration, then 2,000 cycles with no request
     - registers and occupancy afterwards
     - idle activity, R1, m2
   * - ``quarter``
     - port 0 at half a request a cycle, port 1 idle
     - every decision; ``FIGURE quarter_requests_per_cycle``
     - quarter-load activity
   * - ``hazards``
     - one set back to back from one port and then both; an update and a
       lookup of its line on the other port a cycle later; both ports on one
       bank with lookups; updates on one set from both ports in one cycle
     - snoop vectors in grant order, forwarding, the tie rule (a port held in
       the last cycle wins, else the last loser) on at least 200 ties
     - m3, m6, second review case 2
   * - ``maps``
     - register resets, reserved bits, RO writes, unlisted and unaligned
       addresses, every ``hsize``, IDLE, BUSY and deselected transfers; map
       writes and reads while both ports run on the written regions; an entry
       stored with ``PARITY_FLIP``; every granule; empty cluster slice masks
     - AHB-Lite responses; both ports switch to a new entry at one edge;
       flat routing and ``MAP_ERRORS`` for the bad entry
     - R4
   * - ``walks``
     - a mode switch under load with updates racing the walker on its sets and
       ``rcl_ready`` toggling; clusters 0 and 3 leaving fallback while a mode
       walk is stretched by holding recalls back; a switch while both ports
       hammer one bank
     - every tracked line recalled once with its owners; both cluster triggers
       pending in STATUS during the mode walk, then one walk for both; the
       refused walker ends within 256 x (34 + N) cycles
     - R6, R7, m5, m9, second review case 5
   * - ``fallback``
     - a cluster pushed over its threshold by withheld credits with allocations
       homed there, some on lines already tracked; its end under full load
       while another cluster hovers at its threshold
     - diversion, the home bit, tracking of diverted lines in the requester's
       own cluster, merges taking the fallback tag; STATUS flags, dwell and
       sums; no walk while hovering; the dwell; the fallback walk's recalls;
       ``FIGURE hover_requests_per_cycle`` and ``FIGURE walk_requests_per_cycle``,
       each at least 1.6
     - R7, m11, second review cases 1, 3 and 4
   * - ``backpressure``
     - updates that each displace a line while ``rcl_ready`` is low for 450
       cycles and lookups of the displaced lines on the other port; each
       ``dec_ready`` held low, then both at random
     - allocation stops after 16 recalls, with one request held at the hash
       stage and one in the skid register; the queued recalls' owners in the
       lookups; every displaced line recalled once; twelve requests held against
       a stopped decision port; order and payloads
     - R5
   * - ``ecc``
     - single errors in a data and a check bit, double errors in data and check
       bits, a ``STATE`` of 3, through ``DIAG_WDATA`` and ``DIAG_FLIP``;
       ``DIAG_CMD`` rules; traffic afterwards
     - corrected hits; one count for each lookup that reads the word and none
       for a forwarded one; all clusters on a double error; ``LOST`` after the
       next write, until a diagnostic write; raw words read back
     - m10, second review case 6
   * - ``resets``
     - ``rst_n`` alone during traffic and during a transfer waiting for its
       answer; ``hresetn`` alone during traffic and during a transfer; each in
       idle too; an access in the first cycle after each reset
     - ports idle at once under ``rst_n``; ERROR for transfers during it;
       register values after each reset, maps kept, ``INIT_DONE`` within 300
       cycles, no acceptance before ``CTRL.ENABLE``; AHB-Lite idle during
       ``hresetn``, the first transfer after it accepted, routing unaffected
     - R2, R3, m7, m8
   * - ``models``
     - the directed scenarios of the Protocol models, on the addresses A, B and
       C given there: forwarding from the write stage and from the last written
       entry, line order across ports with ``dec1_ready`` low, a recall behind
       an older decision (and not behind other lines), a queued recall, a hit
       in a set marked ``LOST``, a diverted request and a diverted allocation in
       the requester's own cluster, lines kept in the requester's cluster by
       one routing before each mode switch, and a walk against unique updates on
       one bank
     - the snoop vectors, entries read back through the diagnostic window,
       recall owners, causes and order, and the walk bound that the scenarios
       name
     - Protocol models, message model findings 1 to 4 and review cases 1 to 3

R8 to R11 are layout findings and are covered by flow runs, not by the
testbench.

Status on the RTL
-----------------

We built the bench with Verilator (``--binary --timing``) on the design's file
list, with the simulator models of the SRAMs and kit cells in ``tb/models``, and
ran it on the RTL of commit e1c8b3f. The build takes about a minute and the
twelve runs 5.6 s together. Poppy runs the same bench with the same results.

.. list-table::
   :header-rows: 1

   * - run
     - time (s)
     - result
     - figures
   * - ``workload``
     - 0.29
     - pass
     - ``requests_per_cycle`` 1.818
   * - ``latency``
     - 0.06
     - pass
     - ``uncontended_latency_cycles`` 8
   * - ``idle``
     - 0.06
     - pass
     -
   * - ``quarter``
     - 0.13
     - pass
     - ``quarter_requests_per_cycle`` 0.493
   * - ``hazards``
     - 0.11
     - fail
     -
   * - ``maps``
     - 0.19
     - pass
     -
   * - ``walks``
     - 2.95
     - fail
     -
   * - ``fallback``
     - 0.78
     - fail
     - ``hover_requests_per_cycle`` 1.814, ``walk_requests_per_cycle`` 1.705
   * - ``backpressure``
     - 0.17
     - pass
     -
   * - ``ecc``
     - 0.09
     - pass
     -
   * - ``resets``
     - 0.19
     - pass
     -
   * - ``models``
     - 0.57
     - pass
     -

The three failures share one symptom at the grant. Two decisions for one bank
appear in the same cycle on both ports, with both ports idle the cycle before.
With each decision seven cycles after its grant, both ports took the bank in
one cycle. Otherwise one decision took longer than seven cycles. In the same
runs a port sometimes takes a request while its skid register should still be
full. In ``fallback`` at 5694 ns, port 0's request ``0x5a5404afd57fb`` was granted
at cycle 5686, ``0x5a0ff68e99b84`` waited behind it in the skid register, and the
port took ``0x80df14c96d52e`` at cycle 5685. After an error on a set the model no
longer knows that set's state, so it stops judging the set until the next reset,
and each fault is reported at its root. The sign-off command accepts one list of
open items, so the failing runs belong in ``signoff/pending``.

The sign-off bench check builds the bench itself and runs the listed plusargs in
78 s, build included. It finds the same three failures, and its checks of the
clock periods, the reset and the single ``dut`` instance pass.

Routing, snoop vectors, recalls, walks, registers, error counts and AHB-Lite
responses matched the model in every other respect.

Checks seen to fail
-------------------

Every check was seen to fail once. We ran the bench against a stand-in router
with some 40 deliberate faults, in a scratch folder, covering port handshakes
and payloads, request order, AHB-Lite responses, register values, map updates,
counters, the walker, the dwell and the tie rule. The unknown-value checks were
seen in Poppy, since Verilator has two states. The bench's own bounds (tie
counts, recall counts, throughput floors, the walk limits) were seen to fail with
a deliberately wrong expected value. The grant checks were seen to fail on the
RTL itself.
