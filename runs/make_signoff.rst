make signoff from a clean checkout
==================================

Release run, from a clean checkout of 2e8a809
----------------------------------------------

``make signoff`` and then ``make handoff`` were run once in a fresh clone of
2e8a809, with an empty build folder, at 8 threads. ``make signoff`` now holds
the release bars (``signoff run signoff/harlane_ec.toml --release``). It
rebuilt the layout from synthesis to the filled GDS in about a quarter of an hour, and its
DEF equals run 12's byte for byte (sha256 ``f2273a08fa7e79a7``); the final
floorplan check and every target passed, and the sign-off took 62 minutes in
all and ended

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1330 s
         fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1295.28, 810.81) in harlane_ec [open: tool: ...]
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       2 of 2 items passed, 43 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL harlane_ec (not signed off): 29 passed; failed: drc; not applicable: lock, frozen, rebuilt, levels

Every check passed but the one open row, the PDK's global TopMetal2 density,
which the release bars count as a failure since nothing may be open there.
The record check found every figure within 2% of ``runs/signoff.csv``: slow
setup slack 0.449 ns, fast hold slack 0.101 ns, wire 4.42 m and 145.8 mW,
as in run 12. The lock check is not applicable in a clone, which has no
locked copy beside it.

``make handoff`` then wrote every view from that layout in under two minutes
and passed its read-back: the abstract and the three timing models equal the
working tree's byte for byte, and the GDS holds the same shapes in another
order, since the fill's threads finish in any order.

Run 9, from a clean checkout of db0c20f
---------------------------------------

``make signoff`` rebuilds every result from a clean checkout: synthesis,
floorplan, placement, clock tree, routing, the ECO stage and the GDS, then
the project's target scripts (``make targets``), then the whole sign-off. It
was run in a fresh clone with an empty build folder, at 8 threads.

First attempts, at 9e318d9
--------------------------

The first attempt built the layout to GDS in under two minutes, and its DEF
equals run 9's byte for byte (SHA-256 f10eea37). It then stopped in the
targets: the power target's build of the bench on the RTL ended in error 1.
That build names the cell models among its libraries but did not wait for
them, and in a clean build folder they were written only later, by the
gate-level bench, whose rule then built the RTL bench again without error.
A second clean checkout at 99a86b5 stopped in the same place, which showed
the cause, and db0c20f makes the RTL bench wait for the cell models.

The second attempt, in the same folder, rebuilt nothing of the layout, passed
every target and ran the sign-off, which ended

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2394 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       1 of 1 items passed, 28 s
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for harlane_ec: run once with --record, and commit it
   SIGNOFF FAIL harlane_ec (not signed off): 29 passed; failed: record; not applicable: lock, frozen, rebuilt, levels

Every other check passed. The record check failed because that checkout
predates 935bec4, which committed ``runs/signoff.csv``. The lock check is not
applicable in a clone that has no copy of the locked limits beside it.

Targets of the rebuilt layout
-----------------------------

The targets of the second attempt ran on the DEF that equals run 9's, so
they are run 9's figures.

=============  ====================================================  =======
Target         Figure                                                Verdict
=============  ====================================================  =======
utilization    53.21% at detailed placement, aspect 1.6006:1         PASS
clock gating   92.55% of 6590 flops behind two gate levels           PASS
hold buffers   1.06% of the standard-cell area                       PASS
clock skew     every unit keeps the macro lead (history 1.069 ns)    PASS
power          idle cells 6.8%, two-port cells 33.9%, SRAM 25.1%     PASS
IR drop        idle 0.12% (VDD), two-port 0.20% (VDD)                PASS
scan shift     8 chains of 817 and 818 flops, no bit wrong           PASS
reset from X   no unknown control output after reset                 PASS
=============  ====================================================  =======

The clock skew there used the typical extraction at both corners, since no
sign-off run had yet read that layout.

From a clean checkout of db0c20f
--------------------------------

A fresh clone of db0c20f, with an empty build folder, ran ``make signoff``
in 58.6 minutes: under two minutes for the layout, whose DEF again equals
run 9's (f10eea37), 20 minutes for the targets, which all passed with the
figures above, and 42 minutes for the sign-off, most of them in the DRC
deck. It ended

.. code-block:: text

   PASS  slack        60 of 60 items passed, 200 s
   PASS  lvs          10 of 10 items passed, 683 s
   PASS  drc          3 of 3 items passed, 2501 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       1 of 1 items passed, 27 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS harlane_ec: 30 passed; not applicable: lock, frozen, rebuilt, levels

with every other check passed as well. The record check found all 21
figures within 2% of ``runs/signoff.csv``. The lock check is not applicable
in a clone with no copy of the locked limits beside it; in the working
checkout it passes. Metal density was not checked by the DRC deck.
