Memory BIST on run route-8's signed-off netlist: bist-2
=======================================================

Run route-8's ``make signoff`` (commit ffa647f) ran ``make bist-netlist`` as one of its own checks,
beside ``signoff run``, on the final netlist of the signed-off database (``vesoul_rf.v``, md5
8383687b49001dc8f137b69fdcbac207), with SDF delays written by OpenROAD from that database and its
parasitics, SS on the late column and FF on the early one. The cases are those of run bist-1: in
the ``bist`` mode, a start from APB, a start from the test port, and a start with bit 77 of word 3
of bank 2's high SRAM stuck at 1 from 6 us.

.. code-block:: text

   ss: BIST CASE apb: PASS (expected PASS, reported PASS) BIST_STATUS 00000002 test_bist_done 1 test_bist_fail 0, hold 2565 cycles, req_ready fell 0.593 ns after core_clk, 68.9 to 2698.4 ns
   ss: BIST CASE port: PASS (expected PASS, reported PASS) BIST_STATUS 00000002 test_bist_done 1 test_bist_fail 0, hold 2565 cycles, req_ready fell 0.593 ns after core_clk, 2698.4 to 5153.0 ns
   ss: BIST CASE fault: PASS (expected FAIL, reported FAIL) BIST_STATUS 00002006 test_bist_done 1 test_bist_fail 1, hold 2565 cycles, req_ready fell 0.593 ns after core_clk, 6010.0 to 8638.4 ns
   bist netlist ss PASS: SDF and build 57 s, simulation 648 s
   ff: BIST CASE apb: PASS (expected PASS, reported PASS) BIST_STATUS 00000002 test_bist_done 1 test_bist_fail 0, hold 2565 cycles, req_ready fell 0.359 ns after core_clk, 68.9 to 2698.4 ns
   ff: BIST CASE port: PASS (expected PASS, reported PASS) BIST_STATUS 00000002 test_bist_done 1 test_bist_fail 0, hold 2565 cycles, req_ready fell 0.359 ns after core_clk, 2698.4 to 5153.0 ns
   ff: BIST CASE fault: PASS (expected FAIL, reported FAIL) BIST_STATUS 00002006 test_bist_done 1 test_bist_fail 1, hold 2565 cycles, req_ready fell 0.359 ns after core_clk, 6010.0 to 8638.4 ns
   bist netlist ff PASS: SDF and build 55 s, simulation 540 s
   bist netlist PASS

The target took 11 min 46 s, the two corners side by side. Both starts pass on clean macros, and
the stuck bit gives ``BIST_STATUS`` 0x2006 (done, fail, and bank 2's high half in the
failing-macro field) with ``test_bist_fail`` at 1, at both corners. ``req_ready`` falls 0.593 ns
after the ``core_clk`` pin at SS and 0.359 ns at FF, which shows the SDF in effect. The negative
run with inverted expectations was made in run bist-1 and not repeated here.

What the simulation leaves out
------------------------------

As in run bist-1, Icarus evaluates no timing check (508,034 dropped), and 95,102 conditional or bus
paths are folded into one value each. Of 183,534 wire delays, 23,455 at SS are dropped, those of
pins without a path of their own: up to 75.2 ps at flop D pins, 53.5 ps at clock-gate enables and
90.1 ps at scan enables (static in this mode). Clock pins sample up to 7.4 ps early, which is more
than the 5.4 ps hold slack at FF. The SRAM's clock to read data comes from its typical view at both
corners. Static timing stays the authority for the BIST paths.
