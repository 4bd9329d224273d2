Route gate and the pending list
===============================

The route gate of CI (``scripts/check_route.tcl``, Verification plan, section Route gate and equivalence) passes negative slack only where ``tb/pending`` lists it. Up to commit 432f860 it took the first word of every row as a glob pattern and called an item listed when the pattern matched the item or the item's first part. The list's one row began with ``*``, which matched every item the gate forms, so negative setup or hold slack of either block in either mode would have printed ``PENDING`` and left CI passing. Sign-off reads a key without a colon as the project's own row, so the sign-off runs still failed on slack; only the gate was loosened. The gate's failing case ran with an empty list and so never met the committed one.

What changed
------------

* ``tb/pending`` holds no row, only a comment line with the rows' form.
* The gate reads a row only as ``NAME:CHECK`` or ``NAME:CHECK:ITEM`` followed by a reason, ``*`` only in ``NAME`` and ``ITEM``, other glob characters taken as themselves. Any other row fails the gate. The items are named as sign-off's slack check names them, with the corners ``SS`` and ``FF`` (``ebu:slack:setup/func/SS``); the gate had named them ``slow`` and ``fast``, so a row written for sign-off, as ``ebu64:slack:setup/func/SS`` was in the first full pass of ``ebu64``, matched the gate only through the ``*`` row. No other script reads the list.
* ``make check-route-bad`` runs the damaged layout with an empty list, with the committed list and with ``tests/cases/bad_pending``.

Runs
----

All on the layouts rebuilt from commit 432f860's flow, ``ebu`` DEF ``6b1a9476bf62d0a4`` and ``ebu64`` DEF ``b6537f7a9b37a968``, the layouts of release 2.1.

.. list-table::
   :header-rows: 1

   * - Run
     - Gate and list
     - Result
   * - ``make check-route-bad``, ``ebu``
     - gate and list of 432f860, target of this change
     - fails: ``PENDING func setup slack at slow -517.8 ps, listed as ebu:slack:setup/func/slow``, then ``no failure on: setup slack (tb/pending)``
   * - ``make check-route-bad``, ``ebu``
     - this change
     - passes: every expected failure with the empty and the committed list, nothing listed; with ``tests/cases/bad_pending`` lines 4, 5 and 6 fail and the setup slack, -517.8 ps, is listed as ``ebu:slack:setup/func/SS``
   * - ``make TOP=ebu64 check-route-bad``
     - this change
     - passes; the damaged layout's setup slack, -795.6 ps, is listed as ``ebu64:slack:setup/func/SS`` under the well-formed row
   * - ``make ci-flow``, ``ebu``
     - this change, empty list
     - passes: ``func`` setup +4.0 ps at the slow corner, hold +3.3 ps at the fast corner; ``shift`` setup +483.8 ps, hold +3.3 ps
   * - ``make TOP=ebu64 ci-flow``
     - this change, empty list
     - passes: ``func`` setup +12.3 ps, hold +8.1 ps; ``shift`` setup +478.0 ps, hold +8.1 ps
   * - ``make signoff``, clean clone of 6ab56fb
     - this change, empty list
     - both layouts byte for byte; ``SIGNOFF PASS`` for ``ebu``, ``ebu_1500`` and ``ebu64`` with the release bars, and the failing case of the gate passes for both blocks (record of the whole sign-off runs)

The gate's slack is the router's extraction of the recovered layout, not sign-off's; sign-off's figures of the same layouts are in the record of the whole sign-off runs (``signoff.rst``). Neither layout has a miss at the gate, so nothing is listed.
