Hand-built clock tree
=====================

Run cts-2 left ``core_clk`` at 450.6 ps of insertion and 130.1 ps of skew at SS against 350 and
80. This run found where the time went and replaced the tree builder's ``core_clk`` tree with one
of our own (``flow/clock_gates.tcl``, ``flow/clock_tree.tcl``). All of it ran on the placed
database of commit f67ea04 (RTL 44fb2a6), with placement parasitics and the clock wires estimated
on M5. The tree stages ran at 4 threads and the full tree stage at 8.

Where the time went
-------------------

The stock tree on the new placement, with the SRAM clocks hung on the register tree as before,
gave late arrivals of 369.6 to 503.0 ps. The worst path through it reads:

.. code-block:: text

   25.7   56.0 ^ wire9808/Y (BUFx12f_ASAP7_75t_SL)
   56.5  112.5 ^ clkbuf_0_core_clk/Y (BUFx24_ASAP7_75t_SL)
   27.1  139.6 ^ delaybuf_14_core_clk/Y (BUFx24_ASAP7_75t_SL)
   28.8  168.5 ^ clkbuf_1_1_0_core_clk/Y (BUFx12_ASAP7_75t_SL)
   39.6  208.1 ^ delaybuf_6_core_clk/Y (BUFx24_ASAP7_75t_SL)
   34.9  243.0 ^ clkbuf_leaf_1_core_clk/Y (BUFx12_ASAP7_75t_SL)
   22.1  265.2 ^ u_wb_buffer.g_slot[3].u_gate.u_icg/GCLK (ICGx2_ASAP7_75t_SL)
   26.8  292.0 ^ clkbuf_0_u_wb_buffer.g_slot[3].slot_clk/Y (BUFx24_ASAP7_75t_SL)
   34.0  326.0 ^ clkbuf_1_1_0_u_wb_buffer.g_slot[3].slot_clk/Y (BUFx12_ASAP7_75t_SL)
   51.2  377.2 ^ clkbuf_leaf_7_u_wb_buffer.g_slot[3].slot_clk/Y (BUFx12_ASAP7_75t_SL)

That run used SLVT buffers and gates, which took about 65 ps off the LVT tree. The 45 RTL clock
gates drive 11,552 of the 12,620 registers, 96 to 544 each, so every gated register sits behind a
tree of three levels under its gate. The builder then padded the 1,068 ungated registers with six
delay buffers (120 ps) to match. Copying the gates so that each copy drives one small group made
the builder's own tree deeper instead (late arrivals of 421 to 523 ps, 2,095 buffers), and
building only the top net left the copies unbalanced (348 to 522 ps).

The tree
--------

Each RTL gate is copied until every copy drives at most 16 registers within 30 um, and each copy
is sized to its load (ICGx1, x2 or x4). The ungated registers get a leaf buffer for each such
group, and each SRAM a buffer 2 um from its clock pin in the center channel. These 1,381 leaf
drivers hang from an H-tree of four-way branches over the core, so every branch of a level has
the same length: a BUFx24 at the clock pin, the trunk with one repeater to the core's center, 4,
16 and 64 rectangles, and in each of the 64 one buffer for every dozen leaf drivers. The trunk and
the first three levels carry a non-default rule of double width and spacing. Copies and buffers
are placed at the centroid of what they drive, and a repeater that would land on a macro slides
along its branch.

The first version used copies of up to 32 registers, all ICGx2, one buffer per rectangle and two
repeaters on each level-one branch. Its last stage took 14 to 96 ps, because one ICGx2 cannot
drive 32 registers quickly, and it missed both limits at SS. The second version is the one in
the flow.

.. list-table::
   :header-rows: 1

   * - Tree, clock report at placement
     - SS insertion
     - SS skew
     - FF insertion
     - FF skew
     - Hold buffers
   * - Stock builder (run cts-2)
     - 450.6
     - 130.1
     - 276.7
     - 87.9
     - 10,782
   * - Hand-built, first version
     - 358.3
     - 89.5
     - 236.8
     - 54.6
     - 7,639
   * - Hand-built, second version
     - 305.2
     - 62.8
     - 211.0
     - 44.8
     - 5,408

.. code-block:: text

   clock gates: 45 in the RTL, 1205 copies added
   core_clk tree: 354 buffers, 131 of them leaf buffers for registers and SRAMs, 1381 leaf drivers
   core_clk at ss: 12628 sinks, insertion 305.2 ps (u_collector_hi.g_operand[2].value[217]$_DFF_P_/CLK), earliest 242.3 ps (u_bank3.fail_lo$_SDFFE_PP0P_/CLK), skew 62.8 ps
   core_clk SRAMs at ss: 273.8 to 296.5 ps
   core_clk at ff: 12628 sinks, insertion 211.0 ps (u_collector_hi.g_operand[2].value[225]$_DFF_P_/CLK), earliest 166.2 ps (u_bank3.fail_lo$_SDFFE_PP0P_/CLK), skew 44.8 ps
   worst slack max 1.46
   worst slack min 9.71

The gate copies share their enable nets, which first showed -429 ps of gating setup on a
collector enable that now reaches up to 17 gates. ``repair_design`` ahead of timing repair took
that to zero. On the database of the first version, ``signoff run --only equiv,crossings`` passed
(6 of 6 and 9 of 9), so the copies keep the netlist equal to the synthesized one, and the bench
passed on its netlist after global route (``gatesim``, 24 of 24). On the second version after
global route (run route-1) equivalence, crossings and structure passed again (6 of 6, 9 of 9,
7 of 7).

A review of the tree found one latent fault and five small ones (doc/design_review.rst, rows C1
to C6). The stage now stops when a leaf driver is left without a clock or the number of sinks
behind the tree differs from the number before it. Rebuilt with that check, the tree is the same
(354 buffers, 1,381 leaf drivers, late arrivals 292.9 to 376.6 ps before repair), and with one
register taken off the tree on purpose the stage stops:

.. code-block:: text

   Error: cts_bad.tcl, 16 core_clk tree: 12627 sinks behind the tree, 12628 before it

Not checked here: the tree on extracted parasitics, which the final database gives.
