Release 1.0: release-1
======================

Run release-1 is ``signoff run signoff/vesoul_rf.toml --release -j 12 --out build/signoff/release``
at commit 42dc8a1, in the clone that ran run route-8, on run route-8's build folder as that run left
it. Commit 42dc8a1 is commit ffa647f, the commit of run route-8, with the hand-off LEF and Liberty
files of that build committed under ``views/``, a ``[[rebuilt]]`` entry for each in the sign-off
configuration, and the ``runs/signoff.csv`` that run route-8's ``signoff run --record`` wrote. No
flow or RTL input changed between the two runs. It started at 17:16 and ended at 17:58 UTC on
2026-12-22 (42 min, 16.3 GB).

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 3 s
   PASS  ir           2 of 2 items passed, 1522 s
   PASS  routing      6 of 6 items passed
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS vesoul_rf: 30 passed; not applicable: frozen, antenna, levels, faults

The report marks the run as a release with nothing left unrun. Against run route-8's own
``signoff run``, two checks now had something to judge:

- ``rebuilt``: the committed ``views/vesoul_rf.lef`` equals the one in ``build/handoff/``, and no
  entry of the three Liberty files differs from the built ones.
- ``record``: all 21 main figures lie within 2% of ``runs/signoff.csv``.

The figures equal run route-8's: setup +21.6 ps at SS, hold +5.4 ps at FF, no slew or load over
its limit (closest 315.8 ps at FF), IR drop 1.36% on VDD (8.57 mV) and 1.47% on VSS (9.25 mV) at
SRAM pins, 173.3 mW in the virus at SS, die 69,072 um2, and clean DRC (the deck's sample of 144 of
720 windows), LVS and routing. The not-applicable checks are those of run route-8 less
``rebuilt`` and ``record``: nothing is frozen, the kit has no antenna rules, no macro is a hardened
block, and no ``[[fault]]`` is listed.

CI passed in a clean clone with an empty HOME at commit 3a8094d, which adds to 42dc8a1 only run
records, documents and the ``run-record`` make target (5 passed, 0 failed, 11 minutes).
