clock-tree
==========

Three trial layouts of commit 47b2ff2, each with one more change to the clock tree stage, were built
from the placed database of run `release <release.rst>`_ (``make cts route final``, 8 threads), and
the clock tree script and the sign-off checks ``slack``, ``clocks`` and ``electrical`` ran on the
last two. The changes landed as 1de616a and 2d03d07.

Cause
-----

In run ``release`` the clock tree script put the latest sink, 342.4 ps at the slow corner, in the
second egress unit, behind its unit gate and a gate that synthesis inferred. That stage did not set
the insertion. The tree builder balances every branch to the slowest, and the latest sink of every unit
lay within 17 ps of the others::

    u_egress1    342.4    g_bank[4]    335.8    u_ingress0   335.0    u_sched     330.0
    u_recall     342.3    g_bank[3]    335.7    u_egress0    334.4    g_bank[7]   325.4

The slowest branches are the bank trunks: the root buffer, the bank's unit gate, four buffers across
about 150 um of die, a leaf buffer and the SRAM gate. Every buffer of the tree was RVT, 28 to 47 ps a
stage at the slow corner. Removing the egress stage alone would have left the insertion at the banks'
336 ps, so the RTL was not changed.

The router's wiring check also reported one loop on a clock net on M1 in every run since
``unit-order``. Each loop sat at the clock pin of a clock gate below the root (``clockgate$_27`` in
``release``) on a net that the clock tree stage had made a trunk, routed on M6 and M7 with the
non-default rule. A clock gate's clock pin is several M1 islands that the cell joins by its own M2 bar
and vias. Coming down from M7, the router reached an island with a via of its own beside the cell's
via, and the two closed a loop through the pin.

Changes and figures
-------------------

- ``tree-vt``: the tree is built of LVT buffers (LVT counts in no limit of the Vt mix), and clock nets
  shorter than 20 um stay on the leaf layers.
- ``tree-leaf-gates``: nets into clock gates below the root are leaf nets, with the request pins
  spread over the map height (`congestion <congestion.rst>`_).
- ``tree-aim``: as ``tree-leaf-gates``, with the layout timed as sign-off times it, the port
  references read on wires and hold repaired to 12 ps (`timing-agreement <timing-agreement.rst>`_).

Insertion and skew are those of the clock tree script at the slow corner, SRAM clock pins included.
Latency and skew in brackets are the sign-off command's.

.. list-table::
   :header-rows: 1

   * - run
     - insertion (ps)
     - skew (ps)
     - loops on clock nets
     - sign-off setup, hold (ps)
   * - ``release``
     - 342.4 (297.3)
     - 51.0 (38.6)
     - 1
     - +90.7, +13.0
   * - ``tree-vt``
     - 288.2
     - 48.4
     - 2
     - not run
   * - ``tree-leaf-gates``
     - not run (239.1)
     - not run (26.8)
     - 0
     - +91.0, +12.1
   * - ``tree-aim``
     - 286.2 (251.4)
     - 25.9 (22.0)
     - 0
     - +26.4, +15.9

The latest sink of ``tree-aim`` is in bank 2 and the earliest in bank 7, 25.9 ps apart. The SRAM
clock pins lie from 269.2 to 284.4 ps. Of the 384 nets that ``release`` routed as trunks, 93 remain
(``tree-leaf-gates``); 94 short nets and the nets into the inferred and SRAM gates went to the leaf
layers. The two loops of ``tree-vt`` were again at clock gate pins, on the nets into the SRAM gate of
the south map and into an inferred gate of bank 2, which led to the leaf-gate rule.

Not checked on these trials: the whole sign-off, the power and the other target scripts, which the
final run covers.
