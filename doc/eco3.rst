ECO 3: recall queue, port grants and map copies in reset
========================================================

Release 1.3 has four faults in its recall engine, scheduler and map wrappers:

- ``rcl_valid`` falls for a cycle after each accepted recall while more are
  queued, so the port sends at most one recall in two cycles, and a flush that
  asserts ``rst_n`` at the first cycle with ``rcl_valid`` low drops the
  recalls still queued.
- A walk under steady allocating traffic outlasts its bound of
  ``256 * (34 + N)`` cycles, and with both ports allocating it does not end
  while the traffic lasts, because every freed recall entry goes to a request
  and the walker's refusals are not counted while the queue is full.
- Two ports that allocate in different banks while the recall queue is full
  hold one of them for good, because only a bank tie moves the loser of the
  last free entry.
- ``rst_n`` falling close to the ``clk`` edge of a map write can leave the two
  map copies different (one written, one not) or cut a macro clock pulse
  short, because each copy's gate takes the asynchronous reset directly.

Release 1.4 fixes all four. The RTL change is ``eco/snc_router_eco3.patch``,
applied after the patches of ECO 1 and ECO 2, and the hand-off cell keeps the
name ``snc_router``. It was laid out first as a third functional ECO on the
routed release 1.3 database, which rerouted more nets than that ECO's goal
allows, so release 1.4 is the same sources laid out anew with the outline,
pins and pin order of release 1.0 (Netlist patch and layout, below). The
ten-bank derivative takes all three patches and is laid out anew as well.

Logic
-----

.. list-table::
   :header-rows: 1

   * - item
     - release 1.3
     - release 1.4
   * - recall port
     - the head recall moves to the port register, and its order check runs
       there, registered, so the port is released a cycle after each load
     - a recall moves to the port register only once its order check has
       passed; the check runs on the head entry until it passes, then on the
       entry behind it, so the next recall is ready when the port sends if it
       waits for no decision and has been queued for two cycles
   * - walker refusals
     - a cycle counts as refused only while a recall entry is free
     - every cycle in which a bank wants its read and is not granted it
   * - recall entries during a walk
     - requests take the last free entries; a forced read waits until more
       entries are free than ports that allocate
     - while the walker wants a read, an allocating port is held when it
       would take the last free entry, and the walker takes it
   * - last free entry between two allocating ports
     - the tie rule, but only a bank tie moves the loser
     - the tie rule, and an entry tie moves the loser too
   * - map copies in reset
     - each copy's gate enable and ``ce_in`` take ``rst`` at once
     - both take one register that samples ``rst`` on ``clk`` (``map_rst``)

A passed order check stays passed. A recall waits for the decisions on its
line whose requests left the hash stage before the operation that pushed it
(Interface specification, Throughput and latency), and the count of those is
taken at the edge that gathers the push, which includes the decisions that
join their queue at that edge. All of them are therefore queued when the check
first runs, and they can only leave. So the check may run a cycle ahead on the
entry that will be popped next. A recall that
waits for a decision is offered a cycle later than in release 1.3, from the
third cycle after the last of its decisions is accepted, or the fourth when a
later decision of the same port on its line follows the accepted one at the
port (Interface specification, Recall queue).

The walk bound holds for any requests on both ports. Every bank wants its read
of a set within 16 cycles of the last read of the previous set, and is forced
16 refused cycles later. From then on the walker reads an unread bank in every
cycle in which an entry is free, except where reserved writes hold every
unread bank's slot, which a set meets at most three times, because the ports
can reserve a bank only in a cycle in which the walker takes another one.
Each set therefore ends within ``34 + N`` cycles of the previous one. The ports
always leave the walker an entry, so only a recall port that sends nothing
delays a forced read, and each cycle in which recalls are queued or no entry
is free and the port sends nothing adds at most one cycle. The Interface
specification lists those cycles under Walk rate. This derivation is by hand
from the RTL. It was checked in simulation with adversarial traffic on both
ports at 6, 8 and 10 banks (longest set 36 cycles, longest walk 8,469 cycles
against bounds of 10,240 to 11,264), and is not proved formally.

``map_rst`` samples a reset that rises asynchronously. It is one register for
both copies, so both gates see the same value, and it has nearly a cycle to
settle before the gates' latches close. A map access under way when ``rst_n``
falls completes at the next edge in both copies. After the release, the maps
are gated for one more edge than the rest of the ``clk`` domain, and no map
access can arrive then: requests read the maps only after the 256-cycle
initialization, and an access from AHB-Lite passes three registers that are
held in reset. The shadow banks keep their immediate gating, since the
initialization rewrites every set and they have no second copy.

The SRAM enable check holds the maps to the new rule: no enable from the
second edge of a reset on (``--late-reset``), and no judgement of the first
edge after power-up, before ``map_rst`` is loaded.

Netlist patch and layout
------------------------

The patch is taken as for ECO 2 (``scripts/eco_patch.py``), with three additions that this change
needs: inputs of the SRAMs and instantiated cells are compared with their layout pins and rewired
where they changed (the maps' gate enables and ``ce_in``); every register of a layout gate must be
clocked in the patch by gates of one enable, since the two syntheses split one enable over their
inferred gates differently; and removed registers leave their scan chains. Register inputs with too
many inputs for a truth table are compared by z3.

As an ECO on the routed release 1.3 database (run ``eco3``) the change kept the outline, pins, pin
order, clock tree and placement, and closed at setup +16.6 ps and hold +14.0 ps at sign-off, but
it added 3,875 cells, removed 1,906 and rerouted 11,848 nets, over its goal of 11,000. The port
grants reach the hold of every ingress register, and the order check's comparators now read the
queue through a multiplexer, so 650 registers changed and the patch holds 2,692 cells. Release 1.4
is therefore the same sources laid out anew by the release's own flow and settings (``make
r14-final``): the outline, pins and pin order are those of release 1.0, and the placement and
clock tree are new. The ECO's rules and configuration stay in the tree outside ``make signoff``
and CI.

Cases
-----

Each defect has a bench case that fails on the release 1.3 RTL and passes on release 1.4
(``make test-release13-defects`` and the runs of ``release/design.json``):

- ``resets``: traffic fills the recall queue, requests stop and every decision is accepted, a mode
  switch walks the shadow, and ``rst_n`` falls at the first edge with ``rcl_valid`` low. Every
  recall must have been accepted by then. The failing round holds ``rcl_ready`` low at random
  during the walk; with ``rcl_ready`` high throughout, the release 1.3 queue had already drained
  when ``STATUS`` showed the walk ended.
- ``walks``: a mode switch under allocating updates on both ports, and on port 0 alone, must end
  its walk within ``256 * (34 + N)`` cycles; the forced read must take a freed entry ahead of a
  waiting allocating request, at the same delay as a request would, and meet at most three write
  slots.
- ``backpressure``: each port allocates in its own bank with the queue full, and each must get at
  least a quarter of the decisions in every window of 1,000 cycles.
- ``resets`` with ``make harness``: a harness beside the bench delays copy 1's map reset by 0.3 of
  a period, ``rst_n`` falls just before the edge of a map write, and both copies must hold the same
  entry with whole macro clock pulses. The bench cannot reach inside the router, and its netlist
  runs would not build with such references, so the harness is not one of the sign-off's runs.
  Its pulse-width check cannot fail in a simulation without delays, where the gate's latch keeps
  every pulse whole.
