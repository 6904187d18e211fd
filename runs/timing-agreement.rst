timing-agreement
================

The layout flow's last stage read setup -2.9 ps at the slow corner (worst path ``req0_addr[30]`` into
``u_ingress0.hash_addr[30]``) and hold +6.4 ps at the fast corner on the layout of run
`release <release.rst>`_, where the sign-off command read +90.7 ps and +13.0 ps. ``make
timing-compare`` (``scripts/timing_compare.py``) takes the 20 worst sign-off endpoints of each mode,
corner and check from a sign-off run and times the final database as the flow's last stage does, with
its constraints, parasitics and settings.

Cause
-----

On ``release`` the flow was 73 to 97 ps more pessimistic at every one of sign-off's 20 worst slow setup
endpoints (all mesh input paths), 33 to 52 ps at the fast corner, and 4 to 9 ps on hold, except at SRAM
inputs (``g_bank[0]`` write data: +6.4 ps in the flow, +71.1 at sign-off)::

    endpoint                              sign-off   flow    gap   start point
    u_egress1.blockers[1][9]$_DFFE_PP_/D      90.7   12.4  -78.2  dec0_ready
    u_egress0.blockers[0][9]$_DFFE_PP_/D      97.2    0.3  -96.9  dec1_ready
    u_ingress0.hash_addr[30]$_DFFE_PP_/D     158.2   -2.9 -161.3  req0_addr[30]  (the flow's worst)

Sessions on the same layout, changing one thing at a time, split the mean gap (ps):

.. list-table::
   :header-rows: 1

   * - flow session
     - slow setup
     - fast setup
     - fast hold
   * - as it was
     - -83.4
     - -42.9
     - -5.5
   * - the timing aim's crosstalk and fitted terms off
     - -12.5
     - -0.7
     - +0.3
   * - and sign-off's parasitics
     - -10.3
     - 0.0
     - 0.0
   * - and sign-off's reference register
     - -5.6
     - -3.6
     - 0.0
   * - and ``func.sdc`` in place of the flow's constraints
     - -5.6
     - -3.6
     - 0.0

- The flow timed under the router's sign-off aim, which adds a factor on late data and a model of
  switching neighbours. Sign-off reads the Liberty tables with its 5% derates and no crosstalk. The
  crosstalk term alone cost 130 ps on the ``hash_addr[30]`` path, whose last buffer drives a long wire
  with a 177 ps slew, and the two terms cost 64 ps of hold at the SRAM inputs. Repair worked on port
  wires and padded SRAM hold that sign-off never finds worst.
- The port budgets' reference register was picked when the constraints were read, before the wires
  and, in the routing and finish stages, before the fast corner existed. It was 5 ps late at the slow
  corner and 6 to 9 ps late at the fast one, which made input hold 8 to 11 ps better in the flow.
- Parasitics differ by about 2 ps. Derates are the same file. Leaving ``scan_en`` and ``test_mode``
  free changes no ``func`` endpoint.

Fix
---

The aim's crosstalk and fitted terms are off in every layout stage (1de616a), and the constraints are
read again once both corners and the wires are in place (47665e4). Hold is repaired to 12 ps, the
10 ps that the block keeps at sign-off and 2 ps for the two timers.

Result
------

On the layout of trial ``tree-aim`` (`clock-tree <clock-tree.rst>`_, the committed flow of 6df1cea),
``--only slack,clocks,electrical`` passed, and the flow is within 15 ps of sign-off, more pessimistic,
at every ``func`` endpoint of the table::

    func SS setup: sign-off worst 26.4 ps at u_recall.bank_done[3]$_SDFFE_PP0P_/D; flow worst 16.1 ps
    func FF hold:  sign-off worst 15.9 ps at u_port_reset_sync.u_stage2/D; flow worst 16.1 ps
    func FF setup: sign-off worst 278.8 ps at u_egress0.blockers[7][9]$_DFFE_PP_/D; flow worst 276.8 ps

.. list-table::
   :header-rows: 1

   * - run
     - flow setup, hold (ps)
     - sign-off setup, hold (ps)
     - cells
   * - ``release``
     - -2.9, +6.4
     - +90.7, +13.0
     - 46,598
   * - ``tree-aim``
     - +16.1, +16.1
     - +26.4, +15.9
     - 41,686

The view check found one more difference: the router timed the inputs of a gate that one net drives
as switching together, and sign-off times them one by one (21.1 against 34.8 ps on one AO32 gate of the
AHB-Lite write data). Every layout stage now times them one by one (89d8a12). On trial ``joint-inputs``
the flow read setup +31.7 ps and hold +13.5 ps, and 3 gcell edges over capacity; sign-off did not run
on that layout, and the final run covers it.

On the layout of run `closure <closure.rst>`_ the flow's last stage read setup +54.1 ps and hold
+11.9 ps, where sign-off read +62.6 ps and +11.0 ps, and every ``func`` row of the table was within
15.3 ps. On the release layout (runs `closure-2 <closure-2.rst>`_ and
`release-1.0 <release-1.0.rst>`_) the flow reads +35.6 ps and +11.6 ps, sign-off +45.8 ps and +10.4 ps,
and every ``func`` row is within 13.3 ps. In both, 27 rows differ by more than 25 ps, all in ``shift``.

On ``tree-aim``, 40 of the 160 rows still differ by more than 25 ps, all in ``shift``. There sign-off runs both clocks at
10 ns, while the flow times the layout once, with the functional clocks and the test inputs free, so
its worst endpoints are other ones. On sign-off's own paths (``rst_n`` into the port ready and valid
registers) the flow reads within 20 ps of sign-off, and more pessimistically. Repair no longer works on
paths that sign-off does not find worst, and the layout has 11% fewer cells.
