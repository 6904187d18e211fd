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
that every transfer completes. From the first rising edge of ``hclk`` that
samples ``hresetn`` low, the slave must show ``hreadyout`` high and OKAY in every
cycle, also when a transfer was waiting for its answer.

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

Register values, STATUS flags, occupancy and cluster sums are compared when the
router is quiet. Error counts are described below.

A run ends with ``BENCH PASS`` when no check failed. Otherwise the bench prints
the first 25 errors, each with time, port and expected against seen, and ends
with ``BENCH FAIL``. ``+error_limit=N`` prints more, and a watchdog stops a run
after 300,000 cycles (``+watchdog=N``).

Error counts
~~~~~~~~~~~~

The model counts an error for every lookup and walker read that takes its entry
from the SRAM word, by the forwarding rule of the Interface specification
(Shadow operation). Each state of a set carries the counts that its own history
made, as a range, because a state may not know whether a read was forwarded. A
count becomes certain once every state of the set agrees on it. ``SEC_COUNT``
and ``DED_COUNT`` are compared with the certain counts as the lower bound, and
with the certain counts plus, for each set, the most that one of its states may
add as the upper bound. Both bounds saturate at 0xFFFF. Every run prints the
bounds that it checked last.

The counts are exact in these cases:

- A lookup whose grant and that of the last request on its set are both known.
  Grants one or two cycles apart always forward, and three or more never do.
- A walker read of a set that no request touched from the walk's earliest start
  to its end. It always counts.
- A walker read that lies between two known lookups of its set at most three
  cycles apart. It always forwards, and so does the second lookup. A state that
  puts the read after the last request on the set is dropped when the read's
  recall appeared less than six cycles after that request, since the plan
  pushes the recall at the merge stage, or when the request came after the
  walk had ended.

They stay a range in these cases:

- A grant that the ports do not pin (decision back-pressure, or a decision that
  waited behind an older one) within three cycles of the last request on its
  set. The two grants may then be two or three cycles apart.
- A lookup that may come one or two cycles after a walker read of its set, or a
  walker read that may come one or two cycles after a request, while the
  walker's position is not yet bounded by a recall, a later decision or the
  end of the walk. A walker read of a word with a double error that a lookup
  left in place keeps the word when it forwards and writes it invalid when it
  does not, and the model keeps both states.
- A lookup held by a walker read's write slot, when the ports do not show which
  forced read was of its set (the second walk of ``ecc`` in Forwarding and
  error counts).

At the end of every run the counters are exact. ``ecc`` also checks them after
each of its directed steps, exactly wherever the cases above allow.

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
       the last cycle wins, else the last loser) on at least 200 ties, and on
       40 lone ties of single requests after idle cycles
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
       walk is stretched by holding recalls back; every set of every bank
       tracked, then a switch while both ports take one bank at a time, for
       800 cycles each, port 1 updating one line of it in half of its requests
       and port 0 updating the set of every walk recall from another bank
     - every tracked line recalled once with its owners; both cluster triggers
       pending in STATUS during the mode walk, then one walk for both; from 17
       to 27 walk recalls from the busy bank in each window, at most 34 + N
       cycles apart (see Walker pace), and no second recall from a set that
       the walk has passed; the refused walker ends within 256 x (34 + N)
       cycles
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
     - every slice taken to 255 by decisions on both ports in one cycle and by
       single credits; in every bank, a single error at each of the 64
       codeword bits followed by a hit that leaves the entry as it was, and shared and
       unique allocations by one cluster that change only ``STATE``, also in
       a set marked ``LOST``; single errors in a data and a check bit, double
       errors in data and check bits, a ``STATE`` of 3, through ``DIAG_WDATA``
       and ``DIAG_FLIP``; ``DIAG_CMD`` rules; traffic afterwards
     - ``OCCUPANCY`` saturating at 255 from 253, 254 and 255, and
       ``CLUSTER_SUM``; corrected hits with the snoop vector of the clean word,
       the word read back still holding its error because the SRAM was not
       written, ``SEC_COUNT`` of 64 in each bank; one count
       for each lookup that reads the word and none for a forwarded one; all
       clusters on a double error; ``LOST`` after the next write, until a
       diagnostic write; raw words read back; the forwarding cases in the table
       below
     - m10, second review case 6
   * - ``resets``
     - ``rst_n`` alone during traffic and during a transfer waiting for its
       answer; ``hresetn`` alone during traffic and during a write waiting for
       its answer; each in idle too; an access in the first cycle after each
       reset; ``hresetn`` while a read waits for its answer, then writes and
       reads of different registers back to back from the first cycle after
       the release; writes that start during ``rst_n``, released zero to five
       cycles after their address phase; ``hresetn`` from the first falling
       ``hclk`` edge after the release of ``rst_n``, four times, after one to
       four writes
     - ports idle at once under ``rst_n``; ERROR for transfers during it;
       register values after each reset, maps kept, ``INIT_DONE`` within 300
       cycles, no acceptance before ``CTRL.ENABLE``; AHB-Lite idle from the
       first edge of ``hresetn``, the first transfer after it accepted,
       routing unaffected,
       OKAY and the right data for every transfer after ``hresetn`` and no
       trace of the cut read; ERROR for a write that started during
       ``rst_n``, which is not applied; the last write before ``rst_n`` not
       applied again
     - R2, R3, m7, m8
   * - ``models``
     - the directed scenarios of the Protocol models, on the addresses A, B and
       C given there: forwarding from the write stage and from the last written
       entry, line order across ports with ``dec1_ready`` low, a recall behind
       an older decision (and not behind other lines), 32 rounds of three
       displacements against nine lookups held at port 0 and eight at port 1
       (see Recalls against deep queues), a queued recall, a hit in a set
       marked
       ``LOST``, a diverted request and a diverted allocation in the
       requester's own cluster with all four clusters in fallback, all four
       leaving it on one credit edge, lines kept in the requester's cluster by
       one routing before each mode switch, and a walk against unique updates
       on one bank
     - the snoop vectors, entries read back through the diagnostic window,
       recall owners, causes and order, and the walk bound that the scenarios
       name; recalls leaving before younger decisions on their line and after
       older ones, and lookups at port 1 after the older ones at port 0;
       every cluster's dwell running in STATUS, with no trigger or walk, until
       30 cycles before its 4,096 have passed, and a trigger by 4,400; an
       unloaded walk lasting at least 4,000 cycles, since each bank is read at
       most once in 16 cycles
     - Protocol models, message model findings 1 to 4 and review cases 1 to 3

R8 to R11 are layout findings and are covered by flow runs, not by the
testbench.

Forwarding and error counts
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The forwarding rule of the Interface specification (Shadow operation) is
checked in these places. ``d`` is the distance between the read slots of an
operation and the last earlier one on its set.

.. list-table::
   :header-rows: 1

   * - case
     - run
     - check
   * - lookup after a lookup, ``d`` from 1 to 4, on each of the four port
       pairs
     - ``ecc``
     - ``SEC_COUNT`` exactly 1 for ``d`` of 1 and 2, and 2 for 3 and 4, with
       the decisions ``d`` cycles apart
   * - lookup one cycle after an update, either port
     - ``hazards``, ``models`` (scenarios 8 and 9), ``ecc``
     - the update's entry in the snoop vector; no count for the forwarded
       lookup
   * - lookup held by an update's write slot (``d`` never 3)
     - ``models`` (scenario 9)
     - the lookup decided a cycle late, with the update's entry
   * - walker read one cycle after a lookup, forced in a bank that a port
       looks up in every cycle, on a single and on a double error
     - ``ecc``
     - both counters exact after the walk, so neither read nor any later
       lookup of the streamed sets counted; the recall of the single error's
       line; the double error's word left in place, and counted again by the
       next lookup
   * - walker read two cycles after a lookup of its set, forced between
       lookups of two sets of one bank on the two ports
     - ``ecc``
     - the double error's word left in place; the distance, taken from the
       port held for the read, is printed
   * - walker reads of sets with errors that no request touches
     - ``ecc``
     - counted, exactly
   * - counters at 0xFFFF (release 1.1)
     - ``saturate``
     - see Saturated counters below

The reference model's tests (``make refmodel-test``) cover every ``d`` for
lookups after lookups and for walker reads after lookups, the read slot that an
update or walker read holds for its write, and a diagnostic command, after
which nothing forwards.

Walker pace
~~~~~~~~~~~

In the last walk of ``walks`` both ports send requests to one bank in every
cycle, so every read slot of that bank goes to a port. Port 0 sends lookups,
and half of the requests of port 1 update one line of the bank, so that reserved
write slots fall on the walker's forced reads. A walker read there comes after
16 cycles of pace and then 16 refused cycles, so two reads of the busy bank lie
at least 32 cycles apart. A window of 800 cycles holds at most 25 of them, and
the recall of one read made just before the window can still appear in it. The
bench therefore allows 800 / 32 + 2 = 27 walk recalls from the busy bank in
each window. Every set holds a tracked line, so that each read pushes a recall
and a walker that reads too fast shows.

The walk bound of 256 x (34 + N) cycles gives each read at most 16 cycles of
pace, 18 refused cycles and N cycles for the other banks. Two walk recalls of
the busy bank may therefore lie at most 34 + N cycles apart, and a window must
hold at least 800 / (34 + N) - 2 of them, which is 17 at eight banks. The RTL
gives 25 in every window, at most 34 cycles apart.

Each walk recall from another bank makes port 0 send an update to the same set
at once, which places a new line there. The walk has passed that set, so the
line must stay tracked, and a walker that read the set again would recall it.

Recalls against deep queues
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each of the 32 rounds in ``models`` starts with three tracked lines. With
``rcl_ready`` low, port 0 displaces the second line behind one older lookup, and
port 1 displaces the third behind three older lookups, which leave at once. The
lookup at port 0 leaves 20 cycles later, so that the wait counts of the queued
recalls run down while they wait. With both ``dec_ready`` low, port 0 then takes
nine lookups, of the third and the second line and seven others, and port 1
eight lookups of the same lines in another order, with the third line twice.
Each lookup at port 1 must wait for the older one of its line at port 0. The
first line is looked up at port 0 in the first 16 rounds and at port 1 in the
others, and then displaced from port 1. With ``rcl_ready`` high, the recalls of
the second and third lines must leave, since every lookup of their lines was
queued after the push, and the recall of the first line must wait until its
lookup has been accepted. A round pushes three recalls and takes eleven
decisions at port 0 and thirteen at port 1, so each recall lands in every entry
of the recall queue in each half, and the lookups take every place of both
decision queues. Round nine takes one more lookup at port 0, which shifts the
two queues against each other.

The rounds keep every queue below ten decisions behind one that waits for the
other port. A check after them does queue ten, and it fails on the RTL of
release 1.0 and 1.1 (run ``queue-defect``). A port whose oldest decision waits
for a decision on its line in the queue of the other port, rather than in its
output register, keeps the output register empty, so its queue holds nine
decisions, and a tenth overwrites the oldest. The decision of that oldest
request is lost, where the specification gives the queue ten entries. A lookup
of A at port 1 behind a lookup of A second in the queue of port 0, with nine
more lookups at port 1 and both ``dec_ready`` low, shows it::

   ERROR at 12561.500 ns (cycle 12561): port 1 accepted 0x90196ff25c7cd while 0xaa4e2825587b8 waited in its skid register
   ERROR at 12604.500 ns (cycle 12604): port 1 decision out of order or lost: expected addr 0x0000000005000 core 8 opcode 5, seen addr 0x887080c0749b1 core 26 opcode 9
   BENCH FAIL models: 2 errors

The check stays in the ``models`` run as a listed miss of both released
configurations (``signoff/pending``). With that run failing, the sign-off
command judges no coverage, mutant draw or gate-level run on their RTL. The
ten-bank derivative carries the fix, and every run passes on it.

Status on the RTL
-----------------

The bench was built with Verilator (``--binary --timing``) on the design's
file list, with the simulator models of the SRAMs and kit cells in
``tb/models``, and run on the RTL of commit d938441. The build takes about half
a minute and the twelve runs 8.2 s together. Every run passes.

.. list-table::
   :header-rows: 1

   * - run
     - time (s)
     - result
     - figures
   * - ``workload``
     - 0.56
     - pass
     - ``requests_per_cycle`` 1.818
   * - ``latency``
     - 0.10
     - pass
     - ``uncontended_latency_cycles`` 8
   * - ``idle``
     - 0.09
     - pass
     -
   * - ``quarter``
     - 0.19
     - pass
     - ``quarter_requests_per_cycle`` 0.493
   * - ``hazards``
     - 0.15
     - pass
     -
   * - ``maps``
     - 0.29
     - pass
     -
   * - ``walks``
     - 3.74
     - pass
     -
   * - ``fallback``
     - 1.09
     - pass
     - ``hover_requests_per_cycle`` 1.812, ``walk_requests_per_cycle`` 1.707
   * - ``backpressure``
     - 0.27
     - pass
     -
   * - ``ecc``
     - 0.15
     - pass
     -
   * - ``resets``
     - 0.28
     - pass
     -
   * - ``models``
     - 1.01
     - pass
     -

The sign-off bench check builds the bench itself and passes 16 of 16 items in
58 s, build included. Its own build reports ``requests_per_cycle`` 1.81,
``quarter_requests_per_cycle`` 0.521, ``hover_requests_per_cycle`` 1.821 and
``walk_requests_per_cycle`` 1.719.

Status at release 1.0
~~~~~~~~~~~~~~~~~~~~~

At the release commit c7509e4 (run ``release-1.0``), the whole sign-off run
with the release bars passed the bench on the RTL, 16 of 16 items with the
figures above, every run on the synthesized and the final netlist from three
random starts and from all ones (gatesim, 24 of 24 items), coverage of 99.5% of
lines and 99.0% of branches, and the mutant check described below, with 29 of
30 mutants and 20 of 20 control mutants caught. The table above was run on the RTL and
bench of commit d938441. Since then the RTL gained the clock gating and reset
changes of the RTL freeze and the recall engine's unit gate (commit 780ddda),
none of which a port shows, and the bench its later mutant checks; the
sign-off bench check above ran on the release commit.
The scan shift and scan capture tests and the SRAM enable check passed on the
final netlist of the same run.

Status at release 1.1
~~~~~~~~~~~~~~~~~~~~~

In run ``eco1`` the sign-off command, on the ECO's patched RTL and bench,
passed the bench (16 of 16 items, the twelve runs in 10.3 s), every run on the
patched synthesized netlist and the ECO's final netlist from three random
starts and from all ones (gatesim, 24 of 24 items), coverage of 99.6% of lines
and 99.1% of branches, and the mutant check with 29 of 30 mutants and 20 of 20
control mutants caught (the survivor is the SRAM enable one below). The scan
shift and capture tests and the SRAM enable check passed on the ECO's final
netlist.

Status with the forwarding checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the forwarding checks of ``ecc``, the exact counts and the ``saturate``
run of the error log's bench (all described in this document), the bench was
run on unchanged RTL as follows. Coverage, mutants, the gate-level runs and the
rest of the sign-off were not run again.

.. list-table::
   :header-rows: 1

   * - design
     - how
     - result
   * - release 1.0, 8 banks
     - sign-off bench check (``signoff/snc_router.toml``)
     - 16 of 16 items in 60 s, the twelve runs in 11.2 s of simulation
   * - release 1.1 (ECO's patch), 8 banks
     - sign-off bench check (``signoff/snc_router_eco1.toml``)
     - 16 of 16 items in 62 s, the twelve runs in 11.6 s of simulation
   * - release 1.1, 8 banks
     - ``make bench-saturate`` and ``make test-bench-saturate``
     - pass in 5.4 s of simulation, and the wrapping counter refused
   * - derivative ``snc_router_b10`` (ECO's and derivative's patches)
     - sign-off bench check (``signoff/snc_router_b10.toml``)
     - 16 of 16 items in 64 s, the twelve runs in 14.2 s of simulation
   * - derivative ``snc_router_b10``
     - ``saturate`` in Verilator on ``make b10-sources``, built as the
       sign-off builds the bench
     - pass

In ``ecc`` the forced walker read of the second walk came two cycles after a
lookup of its set at 8 and at 10 banks. ``ecc`` now takes about 164,000 cycles
at 8 banks and 186,000 at 10, which is why the watchdog moved to 300,000
cycles.

Error log (release 1.1)
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 adds ``ERR_LOG``. Its bench changes are part of the ECO's patch
(``eco/snc_router_eco1.patch``), which make applies to copies of ``rtl/`` and
``tb/``, so the bench in ``tb/`` holds no check of the error log. The model tracks
the log and compares it wherever the counters are read: exactly when every
error since the last clear was counted at a known edge, and otherwise by the
looser rules of the specification (one of the errors counted since the clear, a
double when one was certainly counted, no earlier error of the same kind,
reserved bits and every field 0 while ``VALID`` is 0). Errors are injected as
entries with one or two flipped bits through ``DIAG_FLIP`` and ``DIAG_CMD``.

.. list-table::
   :header-rows: 1

   * - case
     - run
     - check
   * - reset value
     - ``maps``, ``resets``
     - 0 after reset, and 0 after a clear of a log that held a bank and set
   * - order in time
     - ``ecc``
     - the first single is logged, a later single in a lower bank leaves it, a
       double replaces it once, and nothing changes a logged double; counter
       clears keep the log and a log clear keeps the counters
   * - two banks at one edge
     - ``ecc``
     - six bank pairs on both ports (single and single, a double in the higher
       bank with a single in the lower, double and double), and the same with a
       single already logged; both decisions must be first offered in one
       cycle, or the run fails
   * - port and walker
     - ``ecc``
     - three mode-switch walks over entries with errors, with 24 port lookups
       each: one of the singles when only singles were counted, the walker's
       double over a logged single, and the ports' double over the walker's
       singles
   * - clear against an error
     - ``ecc``
     - a single logged first, then a clearing write with random data and an
       error at 31 offsets around it, once a single and once a double: the old
       single never survives, errors before the transfer are cleared and after
       it kept, both outcomes appear, and they switch once
   * - forwarding and diagnostic reads
     - ``ecc``
     - diagnostic reads log nothing, and a lookup forwarded from the one before
       counts once
   * - ``rst_n`` alone
     - ``resets``
     - a read during the reset gets ERROR, the first read that completes OKAY
       afterwards returns 0
   * - ``hresetn`` alone
     - ``resets``
     - the log is kept, also when the reset cuts a read, and a read in the
       first cycle after the release returns it

The ``maps`` run used to expect ERROR at 0x03C as an unlisted address. That
word is now ``ERR_LOG``, so the unlisted-address check moved to 0x064.

Each new check was seen to fail on a deliberately wrong bench or model (14
variants). Weaknesses that remain:

- That a forwarded lookup logs nothing can only be seen through the counters,
  since the forwarded entry comes from an operation that already logged the
  same error.
- The edge at which a clear takes effect is only bounded from the ports.
- With singles only from the ports and the walker, the bench checks that the
  log holds one of them, as the specification allows.

The first walk of ``ecc`` (see Forwarding and error counts) also runs on the
patched bench with ``ERR_LOG`` cleared after the first lookups of the streamed
sets. The log must then hold the double error that the walker read in a set
that no request touched, since the walker's reads of the streamed sets forward
and log nothing.

Saturated counters
~~~~~~~~~~~~~~~~~~

``+test=saturate`` is a thirteenth run of the patched bench, kept out of
``design.json`` so that the twelve runs, which the mutant and gate checks
repeat, keep their length. Port 0 looks up four sets with single errors and port
1 four sets with double errors, each set in a bank of its own and each lookup
four cycles after the last one of its set, so that every lookup counts. The run
checks both counters at 0xFFFE, at 0xFFFF and 300 errors past it, and the log
holding the first double error. It then clears ``ERR_LOG`` alone: the log takes
the next single error and then a double one, while both counters stay at
0xFFFF. Cleared by their own writes, the counters count again from zero and the
log keeps its double error. The run takes about 73,000 cycles and 131,000
decisions.

``make bench-saturate`` applies the ECO's patch (``make eco-sources``) and runs
it in the simulator through ``tools/simulate.sh``, and fails unless the run's
last line is ``BENCH PASS``. ``make test-bench-saturate`` runs it on a copy with
``tests/cases/saturate_bad/counter_wraps.patch``, in which ``SEC_COUNT`` wraps
instead of saturating, and requires it to fail with the lines in
``expected.txt``. Both are part of ``make ci``. On the wrapping counter the run
reports::

   ERROR at 72662.870 ns (cycle 72663): register 0x030 300 errors past saturation reads 0x0000012b, expected 0x0000ffff
   ERROR at 72697.870 ns (cycle 72698): SEC_COUNT reads 299, expected 65535
   BENCH FAIL saturate: 3 errors

Late decisions behind the other port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Up to commit dde70b4, ``hazards``, ``walks`` and ``fallback`` failed. Two
decisions for one bank appeared in the same cycle on both ports with both ports
idle the cycle before, and a port seemed to take a request while its skid
register was full::

   ERROR at 5504.500 ns (cycle 5504): both ports left the hash stage for bank 3 in one cycle (0xac0be54bf6194, 0x689323a49a1bb)
   ERROR at 5620.500 ns (cycle 5620): port 0 accepted 0x689323a49a1b9 while 0xb283ccc2b2193 waited in its skid register
   BENCH FAIL hazards: 16 errors

After an error on a set the model no longer knows that set's state, so it stops
judging the set until the next reset, and each fault is reported at its root.
The scheduler and the skid register were right, and the decisions were late.
In ``hazards`` port 0 was granted bank 3 at cycle 5494 and port 1 at 5495, and
port 1's ``0x689323a49a1bb`` lies on the line of port 0's ``0x689323a49a196``.
Port 0's decision was accepted from its output register at 5502. Port 1's queue
read the blocker mask of its head before that edge, so the head stayed in the
queue a cycle longer and its decision appeared at 5504, eight cycles after its
grant. The decisions queued behind it slipped with it. In ``fallback`` the same
delay struck port 1 twice and then held port 0's ``0x5a5404afd57fb`` to 5694,
two cycles late. Its skid follower had in fact moved up at 5685.

The head of the queue now moves into the output register when its only blocker
is the other port's output register, and ``dec_valid`` is held low there until
that decision is accepted. The decision then leaves on the next edge, exactly
seven cycles after its grant when ``dec_ready`` is high. The other port's
``dec_ready`` stays off the queue pop, because it already drives the worst path
before repair, to the blocker masks.

.. list-table::
   :header-rows: 1

   * -
     - dde70b4
     - d938441
   * - ``hazards``
     - fail, 13 same-bank pairs and 3 skid errors
     - pass
   * - ``walks``
     - fail, 2 same-bank pairs
     - pass
   * - ``fallback``
     - fail, 4 same-bank pairs and 8 skid errors
     - pass
   * - ``hover_requests_per_cycle``, ``walk_requests_per_cycle``
     - 1.814, 1.705
     - 1.812, 1.707
   * - worst slack at synthesis, before repair
     - -152 ps
     - -156 ps
   * - total negative slack at synthesis, before repair
     - -15.5 ns
     - -8.5 ns

The path from ``dec_ready`` through the pop to the other port's blocker masks
keeps its eight cells, with one more input on its AND gate. The three failing
runs also pass in the four-state simulator and under three more seeds in Verilator. Coverage,
mutants and the gate-level runs have not been repeated on this RTL.

Routing, snoop vectors, recalls, walks, registers, error counts and AHB-Lite
responses matched the model in every other respect.

SRAM enables
------------

No port shows when an SRAM is enabled, so ``scripts/sram_enable.py``
(``make target-sram-enable``) watches the enables outside the testbench. It
binds a probe to every instance of ``fakeram_256x64`` and ``fakeram7_256x32``
and to the outputs of ``snc_reset_sync``, and runs ``idle``, ``workload`` and
``resets`` on the RTL and then on the final netlist. The bench itself is not
changed. A cycle of ``clk`` runs from one rising edge to the next, and its
enable is the value of ``ce_in`` in front of its edge, as the macro's clock gate
latches it. The check requires, for every macro and every cycle:

- a rising edge of the macro clock in every cycle with ``ce_in`` high, exactly
  one, and none in any other cycle,
- ``ce_in`` low in every cycle that starts with ``rst_n`` low or with a
  synchronizer output still low after its release,
- ``ce_in`` low in all 2,000 cycles of the window that ``idle`` marks with its
  ``steady_start_ns`` and ``steady_end_ns`` figures, which begins 200 cycles
  after the map writes and the initialization walk.

The netlist is flat, so there the reset is taken to end as many edges after
``rst_n`` as the RTL synchronizer took, which was two. An unknown enable counts
as a miss. A missing file, a run that fails or times out, a missing window, or
a design without the macros or the synchronizer stops the check with a
failure. ``make target-sram-enable`` was run on the RTL and bench of commit
130a882 and on the final netlist of run ``rtl-freeze``, which took 10 s. Both
gave the same figures.

.. list-table::
   :header-rows: 1

   * - figure
     - RTL
     - final netlist
   * - SRAM instances (8 banks, 2 maps)
     - 10
     - 10
   * - cycles in reset (``idle``, ``workload``, ``resets``)
     - 33, 33, 85
     - 33, 33, 85
   * - cycles whose macro clock edge and enable disagree
     - 0
     - 0
   * - enables in reset cycles
     - 0
     - 0
   * - enables and macro clock edges in the 2,000 idle cycles
     - 0 and 0
     - 0 and 0
   * - enabled cycles in ``workload``, all ten macros
     - 16,103
     - 16,103

In ``idle`` every bank and every map is enabled 256 times, for the
initialization walk and the map writes, and never afterwards. With all twelve
runs (``--runs`` with every run name) the check also passes on both designs in
57 s. The bad case in ``tests/cases/sram_enable_bad`` holds two macro stubs, one
with its enable tied high and one clocked by ``clk`` without a gate, and ``make
test-targets`` sees the check report both. In a scratch copy of the RTL with
every bank's wrapper enable stuck high (the mutant that survives below, on all
eight banks), the check reported each bank enabled in all 33, 33 and 85 reset
cycles and in all 2,000 idle cycles.

The check does not tie an enable to the request, walker or register access
that caused it, so a read whose data is never used would pass. It does not
look at shift mode, in which the plan also holds every enable low, nor at the
other nine runs unless they are named.

Checks seen to fail
-------------------

Every check was seen to fail once. The bench was run against a stand-in
router with some 40 deliberate faults, in a scratch folder, covering port
handshakes and payloads, request order, AHB-Lite responses, register values,
map updates, counters, the walker, the dwell and the tie rule. The
unknown-value checks were seen in the four-state simulator, since Verilator has
two states. The bench's own bounds (tie counts, recall counts, throughput
floors, the walk limits) were seen to fail with a deliberately wrong expected
value. The grant checks were seen to fail on the RTL itself.

The directed checks added to ``ecc``, ``resets`` and ``models`` for occupancy
saturation, single errors in every codeword bit, allocations that change only
``STATE``, transfers after ``hresetn``, the dwell and the walker pace were each
seen to fail with a wrong expected value or an inverted condition in a scratch
copy of the bench. The checks added later against mutant survivors (the slave
idle under ``hresetn``, a recall ahead of a younger decision on its line, the
walker pace window and the dwell of every cluster) were each seen to fail on
their mutant in the sign-off command's mutant check. So were the checks added
for the draws on release 1.1 (see Draws on release 1.1), each also in a
simulation of the draw's mutated design with only its mutant switched on.

Mutants
-------

The sign-off command's mutant check on the RTL of commit 4fbf977 caught 29 of
the 30 mutants drawn over all modules (bar 26) and 20 of the 20 in control logic
(bar 14). All twelve runs passed, in 8.6 s of simulation together. The one
survivor is a weakness that the bench cannot reach from the ports:

- an SRAM enable stuck high in every cycle, reset included (``ce & ~rst`` in
  ``snc_sram_256x64``, bank 7).

The Interface specification says nothing of SRAM enables during reset, and no
port shows this one, because the initialization after ``rst_n`` rewrites every set and the
extra reads are never used. The plan holds every SRAM enable low during reset.
A monitor bound to the SRAM macros caught the mutant in every run, but the
sign-off design check rejects a bench that reaches inside the design
(``bench/inside``), so the monitor was taken out again. The SRAM enable check
(see SRAM enables) now looks at the enables during reset from outside the
bench. The sign-off configuration lists this weakness as a fault
(``tests/faults/sram_enable_in_reset.patch``, every bank's wrapper enable
without its reset term), and the fault check sees the SRAM enable check fail on
it with 72 misses.

On the RTL of commit a82339a, with the bench before these changes, the same
check caught 27 of 30 and 18 of 20. The four survivors that the bench now
catches are these.

.. list-table::
   :header-rows: 1

   * - mutant
     - caught by
     - what the run sees
   * - ``hclk_rst`` stuck at 0 (``snc_router``), so ``hresetn`` resets neither
       the slave nor the bridge
     - ``resets``
     - ``hreadyout`` low after the edge that samples ``hresetn``, while a write
       waits for its answer
   * - bit 2 of a port 1 recall's wait count stuck at 1 (``snc_recall``, queue
       entry 15)
     - ``models``
     - in round 9 the recall waits for a younger lookup of its line held at
       port 1
   * - pace compare of one bank stuck at 1 (``snc_recall``)
     - ``walks``
     - 48 walk recalls from bank 7 in 800 cycles against traffic on both
       ports, where 27 are allowed
   * - dwell compare of one cluster stuck at 1 (``snc_monitor``)
     - ``models``
     - at the first STATUS poll, 23 cycles after the four clusters leave
       fallback, a dwell has already ended

The walker refusal count's reset, a survivor of an earlier draw, is now proved
equivalent by the check itself.

Draws on release 1.1
~~~~~~~~~~~~~~~~~~~~

The mutant check draws its mutants from each expression's text, so one seed
sees the same 50 mutants on every run. Five draws were run on the patched RTL
of release 1.1 with the bench as this document describes it, by ``signoff run
signoff/snc_router_eco1.toml --only mutants --seed N -j 6`` (runs ``mutants
seed 1`` to ``mutants seed 5``). Each reaches both bars. Before the checks
below, seed 2 caught 24 of 30 and 18 of 20, seed 3 27 of 30 and 17 of 20, and
seed 5, with part of them, 23 of 30 and 16 of 20.

With this bench the sign-off bench check passes 16 of 16 items on the patched
RTL and on the RTL of release 1.0, with the same figures as before and 9.4 s
and 8.5 s of simulation for the twelve runs. The mutant check of the release
1.0 configuration, on its default draw, catches 29 of 30 and 20 of 20, and its
survivor is the SRAM enable above.

.. list-table::
   :header-rows: 1

   * - run
     - caught, all (bar 26 of 30)
     - caught, control (bar 14 of 20)
     - survivors and their answers (below)
   * - ``mutants seed 1``
     - 28
     - 19
     - port reset synchronizer bypass (O1), scheduler gate (E7), egress 0 gate
       (E6)
   * - ``mutants seed 2``
     - 27
     - 20
     - ``hrdata`` reset value (O2), port reset synchronizer bypass (O1),
       walker lane of the recall gather (E1)
   * - ``mutants seed 3``
     - 27
     - 18
     - bank SRAM clock gate (E2), slave request (E3), port reset
       synchronizer bypass (O1); control: egress 0 snoop return (E4),
       egress 0 gate (E5)
   * - ``mutants seed 4``
     - 29
     - 20
     - refusal count of bank 7 (O4)
   * - ``mutants seed 5``
     - 26
     - 16
     - egress 1 gate (E5), walker entry check (O5), clk reset synchronizer
       (O3), monitor gate (E8); control: error count after forwarding (O6),
       recall wait count of entry 12 (E9), egress 1 head (O7), dwell count
       (E10)

These mutants survived an earlier run of the same draw and are caught now.

.. list-table::
   :header-rows: 1

   * - draw
     - mutant
     - caught by
     - what the run sees
   * - 1
     - bit 7 of the blocker mask of entry 0 read inverted (``snc_egress``,
       port 1)
     - ``models``
     - a decision at port 1 never leaves, and the router does not go quiet
   * - 1, 5
     - a port 1 push's wait count for port 0 with bit 3 stuck at 1, and with
       bit 0 inverted (``snc_recall``)
     - ``models``
     - rounds 0 and 9: a recall waits for younger decisions on its line
   * - 1, 2, 5
     - wait counts of recall queue entries: port 1's countdown of entry 10
       written to entry 14, bit 2 of port 0's count of entry 13 stuck at 1,
       bit 3 of port 1's count at the push into entry 4 stuck at 1
       (``snc_recall``)
     - ``models``
     - rounds 13, 14 and 11: a recall waits for younger decisions on its line
   * - 1 (control)
     - an entry of the port 0 decision queue never marked valid
       (``snc_egress``)
     - ``models``
     - round 2: a lookup at port 1 appears before the older one of its line
       at port 0 is accepted
   * - 2
     - ``~hclk_reset_seen`` stuck at 1 in ``take`` (``snc_bridge``)
     - ``resets``
     - after ``rst_n`` and then ``hresetn``, the last write before ``rst_n``
       is applied again (``THRESHOLD[1]`` reads 0x100)
   * - 2
     - the refusal count's clear value stuck at 1 (``snc_recall``)
     - ``walks``
     - 22 walk recalls from bank 3 in 800 cycles, up to 49 cycles apart
   * - 2 (control)
     - ``prefer1`` stuck at 1 in the tie loser (``snc_sched``)
     - ``hazards``
     - a lone tie goes to port 0 after port 1 lost the last tie
   * - 2 (control)
     - ``~bank_done`` stuck at 1 in ``walker_want`` (``snc_recall``)
     - ``walks``
     - bank 4 recalls a line placed in set 1 after the walk had passed it
   * - 3, 4 (control)
     - the blocking compare of one queue entry, of port 1 stuck at 1 and of
       port 0 stuck at 0 (``snc_recall``)
     - ``models``
     - round 6: a recall waits for a younger decision; round 2: a recall
       leaves while an older decision on its line waits
   * - 4, 5
     - the ``clk`` reset stuck at 0 in the ``hclk`` side's synchronizer, and
       ``~issued`` stuck at 0 in the ERROR of a transfer not launched
       (``snc_bridge``)
     - ``resets``
     - a write that starts during ``rst_n`` completes with OKAY

The remaining survivors change no output (E1 to E10), or change one that the
specification leaves open or that no run reaches (O1 to O7). The proofs were
made by hand from the RTL, since the check's own proof did not finish within
its minute.

- E1: walker reads reach the banks over the maintenance bus, one in a cycle,
  and every bank pushes a walker read's recall the same number of edges after
  its slot. At most one bank pushes on the walker lane in a cycle, so the line
  gathered from the banks below, whose bit 3 the mutant clears, is zero
  whenever this bank's push selects it.
- E2: a bank SRAM's clock gate with its test enable stuck at 1 also clocks the
  macro in cycles without an access. With its enable low the macro neither
  reads nor writes, and the bank uses the read data only in the cycle after a
  read, so only the macro's idle pins change.
- E3: with ``state[1]`` stuck at 0, the slave's request to the bridge also
  rises in the second cycle of an ERROR. The bridge's ``hclk`` flops run on the
  slave's gate, which is open only in the wait state and in reset. Out of
  reset no edge reaches them then. In reset the reset branches win, and the
  held address and data that may load then are loaded again by the next
  launch before the ``clk`` side can take them. The slave reads the response
  only in the wait state.
- E4: every lookup returns its bank's result in the cycle before its join, one
  result for each join, so the snoop register loaded in every cycle holds the
  same value in every cycle with a join, and no other cycle uses it.
- E5: an egress gate that is always open. The original gate is closed only at
  edges where no request of the port is between its grant and the acceptance
  of its decision and none was accepted in the cycle before. At such an edge
  every flop behind the gate loads only on a join, a pop, a result or an
  accepted decision, none of which occurs, except the blocker masks of entries
  that have left, which the next join of the entry overwrites before any read.
- E6: with ``decision_fire`` inverted in its enable, the egress 0 gate differs
  only while no request of the port is in flight. It then opens when no
  decision was accepted, which changes nothing as in E5, and stays closed at
  the edge after the last decision is accepted. Only the delayed accept flag
  and the count of joined decisions would change there, and the count that the
  recall engine reads subtracts the stale flag, so it is the same. Both are
  updated at the next open edge, before any join.
- E7: without ``granted4`` the scheduler's gate closes one edge early after
  the last grant. Only the bank gate enables would change on that edge, so the
  last bank's gate stays open until the scheduler's gate opens again. A bank
  clocked with no operation in flight keeps every flop, since its valid flags
  are zero, every other flop loads only behind a valid operation and its SRAM
  has its own gate.
- E8: the monitor's gate also opens while the dwell of cluster 2 is not
  running. On those edges its flops load only on events, pending sums, changes
  of a fallback flag or a running dwell, none of which is present.
- E9: the countdown of queue entry 12 may then also write in a push cycle, but
  it needs a valid entry, and a push always lands on an invalid one, since each
  push reserved an entry.
- E10: the value written with bit 5 inverted is the count at the end of a
  dwell, which is read only while a dwell runs, and every dwell starts by
  loading 1.
- O1: the bypass of the port reset synchronizer, with ``test_mode`` stuck at 0
  (seeds 2 and 3) or ``rst_n`` inverted at its AND term (seed 1). With
  ``rst_n`` inverted, ``resets`` now catches it: it brings the router up, runs
  traffic, resets it in mid-traffic and brings it up again, all with
  ``test_mode`` high, and the ports must stay not ready during ``rst_n`` and
  accept requests after it. With ``test_mode`` stuck at 0 the bypass becomes
  ``rst_n | second_qn``, and ``rst_n`` low forces the synchronizer's second
  stage low, so that equals ``rst_n``: the mutant changes no output (proof by
  hand). What the bypass serves is the scan test, which resets the ``clk``
  domain from its pin in test mode and may capture at once after the release.
  The scan capture script on the final netlist now asserts and releases
  ``rst_n`` before each capture on ``clk``, with no edge between, and compares
  against a run without the pulse. On the derivative's final netlist with the
  bypass's ``test_mode`` input swapped for its inverse (stuck at 0 in test
  mode), 12,454 of 175,662 captured bits were wrong, and the unchanged netlist
  gave none.
- O2: bit 26 of the value that clears ``hrdata`` in reset. It shows on
  ``hrdata`` from ``hresetn`` to the next read data phase, where AHB-Lite and
  the Interface specification give no value, and the first read loads the
  register.
- O3: the first stage of the ``clk`` reset synchronizer without its reset. The
  domain then leaves reset one edge earlier, and the specification bounds that
  edge only from the ``hclk`` side, by three ``hclk`` cycles.
- O4: bank 7's clear of its refusal count at its grant is written to bank 6.
  ``walks`` now catches it. At the end of the run the recall queue is held
  full and entries are freed one at a time while ports 0 and 1 look up banks 6
  and 7 in every cycle, so both banks count refusals from the same freed entry.
  An update of port 0 reserves the write slot that the forced read of bank 6
  would take, so bank 7 is read first, and bank 6 must take the next slot. With
  the mutant its count starts again and the read comes 17 cycles late.
- O5: port 1's allocating request left out of the entry check of a forced
  walker read, which may then take the last free recall entry and hold port
  1. ``walks`` now catches it, in the same part: at the entry freed for the
  forced read of bank 6, port 1 offers an allocating request to bank 0 for the
  hash cycle of that read, which must take the last entry and be decided 8
  cycles after its acceptance.
- O6: ``forward_last`` stuck at 0 in bank 6, which counts an error in a word
  that a lookup takes from the last written entry two cycles after an
  operation. ``ecc`` now catches it: every bank gets pairs of lookups one and
  two cycles apart, on a word with a single error and then on one with a
  double error, with ``SEC_COUNT`` and ``DED_COUNT`` cleared before each pair
  and checked exactly after it. With the mutant the pair two cycles apart in
  bank 6 counts 2.
- O7: the head compare of one entry of the port 1 queue stuck at 1, which lets
  heads before that entry wait for its blockers. ``models`` now ends with 81
  rounds in which both decision ports are held: port 0 queues a lookup of a
  line L behind another lookup, port 1 queues four lookups and then L, and
  port 1 is released alone. Its four lookups wait for nothing and must be
  accepted within 30 cycles while L waits. Between rounds, lone requests shift
  both queues, so L takes every pair of places. The same compare planted in
  the release 1.3 egress, where it feeds the head's mask, is caught there.

Draws on the release 1.2 bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the bench of release 1.2 (the checks above, forwarding and exact counts,
the saturated-counter run and the figures of the workload), the five draws were
run again on both designs. On release 1.1 the queue check of Recalls against
deep queues was taken out of a scratch copy, since the sign-off command judges
no draw while a run fails without a mutant. On the derivative the bench is
whole. The runs are ``signoff run CONFIG --only mutants --seed N``, named
``mutants seed N`` on ``snc_router_eco1`` and ``snc_router_b10`` at commit
d534eb3. Every draw reaches both bars.

.. list-table::
   :header-rows: 1

   * - draw
     - release 1.1, all and control
     - derivative, all and control
     - survivors, release 1.1 (derivative's differences)
   * - 1
     - 28, 19
     - 27, 18
     - O1, E7, E6 (also N1, N2)
   * - 2
     - 27, 20
     - 27, 20
     - O2, O1, E1
   * - 3
     - 27, 18
     - 27, 17
     - E2, E3, O1, E4, E5 (also N3)
   * - 4
     - 29, 20
     - 29, 20
     - O4
   * - 5
     - 26, 16
     - 26, 19
     - E5, O5, O3, E8, O6, E9, O7, E10 (the derivative's draw has neither O6
       nor O7 nor E10)

The derivative's egress differs from release 1.1, and ten banks move some
mutants to other places, so three survivors were its own.

- N1: bit 7 of a blocker mask read inverted at the head of the port 1 queue.
  The head moves up with that mask and waits until port 0's queue passes its
  entry 7, so the decision is late but not lost or reordered. ``models`` now
  catches it: in the second half of each held round port 0 is released first
  and then stays idle, so its lookup of L leaves while port 1's L is still
  queued, and port 1's L must be accepted within 30 cycles of ``dec1_ready``
  rising.
- N2: ``s3_kind == KIND_PORT0`` stuck at 1 in the port flag of bank 0's read
  stage (control). Bank 0 then marks its walker and diagnostic reads as port
  lookups, which send a snoop result, and a diagnostic read raises the bank's
  error events. ``models`` now writes a word with ``LOST`` set into every bank
  and reads it through ``DIAG_CMD`` while port 1 looks up another bank in
  every cycle, and the stray all-clusters snoop joins a port 1 decision.
- N3: bit 3 of the recall engine's output wait count for port 0 inverted on
  the hold input of the ``out_valid`` multiplexer. That input is taken only
  while ``out_valid`` is low, the count is read only through ``blocked0``,
  which acts only while ``out_valid`` is high, and ``out_valid`` rises only on
  a pop, which reloads the count. The mutant changes no output (proof by
  hand).

Draws on the release 1.3 bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench of release 1.3 adds the checks named above for O1, O4 to O7 and N1
and N2, each seen to fail on its mutant planted by hand in the release 1.3 and
the derivative's RTL and to pass without it. The five draws were run again with
the whole bench on both products, ``signoff run CONFIG --only mutants --seed
N`` on ``snc_router_eco2`` and ``snc_router_b10`` at commit a21599c, whose RTL
and bench are those of release 1.3. Every draw reaches both bars, and every
survivor has a proof above (E1 to E10, O1 with ``test_mode`` stuck at 0, N3) or
its reason (O2, O3).

.. list-table::
   :header-rows: 1

   * - draw
     - release 1.3, all and control
     - derivative, all and control
     - survivors (both designs unless marked)
   * - 1
     - 29, 19
     - 29, 19
     - E7, E6
   * - 2
     - 27, 20
     - 27, 20
     - O2, O1, E1
   * - 3
     - 28, 17
     - 28, 17
     - E3, O1, N3, E4, E5
   * - 4
     - 30, 20
     - 30, 20
     - none
   * - 5
     - 27, 18
     - 27, 19
     - E5, O3, E8, E9, E10 (the derivative's draw has no E10)

A mutant that makes a run hang counts as caught, as the sign-off command counts
it (one in draw 3 on both designs, and one control mutant in draw 4 on release
1.3).

Draws on the release 1.4 bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The recall port, walker and grant changes of release 1.4 moved the logic that
several earlier checks reached: the order check now runs on the queue entry
that is popped next, and the walker's checks in ``walks`` were rewritten for
the new entry rules, so O4 was no longer caught. The five draws and the
default draw were run on both products with the bench before the checks below
(``signoff run CONFIG --only mutants --seed N`` on ``snc_router_eco3``, whose
RTL and bench are release 1.4's, and on ``snc_router_b10``). Draw 5 fell below
the bar of 26 on both (25 and 24 of 30).

The bench of release 1.4 adds three checks, each seen to fail on its mutants
planted by hand in copies of both products' RTL and to pass without them:

- In ``models``, the recall that waits for a lookup held at a decision port now
  runs with the lookup held at each port in turn, must not be offered while
  the decision waits, and must be offered exactly in the third cycle after it
  is accepted (D-90, the output register's term of the order check stuck at
  0). With a younger lookup of the line right behind the older one at the same
  port, it must be offered exactly in the fourth (Interface specification,
  Recall queue).
- ``recalls_behind_waiting_recall`` in ``models`` (128 rounds, and 32 rounds
  with the other port accepting a decision in every cycle): three recalls pushed
  around lookups held at both ports, with the younger and older lookups placed
  at both ends of the wait count, in every one of the 16 queue entries. Each
  recall must be offered exactly when the order rule allows. It catches the
  wait count mutants D-28/29, S1-9, S1-23, S1-29, S1-95, S2-26/27, S2-98/99,
  S5-2 and S5-23.
- ``refusals_kept_across_banks`` in ``walks``: port 0 keeps one bank busy and
  port 1 its neighbour, and the first bank must still be read every 32 cycles
  (O4, written to bank 6 from bank 7's grant).

Each draw's mutated designs were then built again as the sign-off's bench
check builds them, with the new bench, and run with each survivor switched on.

.. list-table::
   :header-rows: 1

   * - draw
     - release 1.4, all and control (old bench)
     - with the new bench
     - survivors left (both designs unless marked)
   * - 1
     - 26, 17 (derivative 26, 18)
     - 29, 19
     - E7, E6
   * - 2
     - 26, 19
     - 27, 20
     - O2, O1, E1
   * - 3
     - 28, 18
     - 28, 18
     - E3, O1, E4, E5
   * - 4
     - 29, 20
     - 30, 20
     - none
   * - 5
     - 25, 18 (derivative 24, 19)
     - 27, 18 (derivative 26, 19)
     - E5, O3, E8, E9, E10 (release 1.4), E11 (derivative)
   * - default
     - 28, 19
     - 29, 20
     - the SRAM enable in reset (the fault check's case)

The proofs above still hold for the survivors left: release 1.4 changes none
of their logic, except that the recall engine's count of waits also moves on
the late ``decision_fire_q`` for E6 and E9, which changes nothing for the same
reasons. One survivor is new:

- E11: ``map_rst`` stuck at 0 in the map wrapper's gating. Whenever
  ``map_rst`` is 1, ``rst`` was sampled at the edge before, and that edge
  reset the map slot state and started the initialization, so the map SRAM
  enable is 0 in every such cycle, also at the release; ``scan_en`` still gates
  shift. The mutant changes no output.

The counts with the new bench come from these rebuilt runs. The sign-off's own
mutant check on the final bench ran in run ``release-1.4`` (default draw) on
both products and passed, with the SRAM enable in reset as its one survivor.
