Setup repair on the placement
=============================

The first placements of the full design (runs 1 and 2) missed setup at the
slow corner by 0.41 and 0.78 ns. Every failing endpoint was the sticky fail
flag of a BIST collar (``u_collar.fail``), 12 lanes and both history
memories, reached from the memory's read data:

.. code-block:: text

   u_core.g_channel[1].u_channel.g_lane[0].u_lane.u_sram.u_macro/A_DOUT[6]  5.562
   _078292_/Y (sg13g2_xnor2_1)                                              5.797
   _078293_/Y (sg13g2_nand4_1)                                              6.494
   ...
   u_core.g_channel[1].u_channel.g_lane[0].u_lane.u_sram.u_collar.fail/D    7.317
   slack                                                                   -0.409

The memory's clock-to-output is 5.4 ns before derating, so the 32-bit compare
and its reduction have about 1.3 ns. After synthesis the reduction used weak
gates (a ``nand4_1`` with a 0.68 ns output slew) that placement alone did not
resize.

A setup repair after the design repair and before legalizing now resizes and
rebuffers those cones with ideal clocks. Hold is left to the repair after the
clock tree.

=================  ============  ==============
Figure             Without (2)   With (3)
=================  ============  ==============
WNS (ns)           -0.784        +0.097
TNS (ns)           -3.962        0.000
Failing endpoints  14            0
Area (um2)         2,580,155     2,573,848
=================  ============  ==============

The repair takes 7 s. It removed 2,471 buffers, inserted 1,678 and resized
3,934 cells. The worst paths are still the collar compares (+0.10 to
+0.14 ns), then the residual subtract in ``u_core.u_residual`` (+0.25 ns) and
the read-data registers of the lanes (+0.31 ns). The placed netlist, scan
chains included, was proved equal to the RTL with ``scan_en`` held low.

Not checked: routing, extracted parasitics, the clock tree and its macro lead,
and the ``shift`` and ``mbist`` modes beyond the early constraint check.
