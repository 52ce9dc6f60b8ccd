Clock tree and macro lead
=========================

The tree follows the plan's clocking section. ``clk`` enters in the south
of the column gap, where a ``sg13g2_buf_16`` drives the trunk. The trunk has
one ``sg13g2_buf_8`` tap for each lane channel, at the channel's middle, and
one for the west strip, a few rows off mid-height (the east strip holds no
registers, so its tap has no load and is left out). The unit gates stand
beside the trunk at their taps: each channel's gate at its channel, and the
history, east and control gates at the strip tap, since the registers they
clock lie west of the trunk. Behind each unit gate that owns
memories a chain of ``sg13g2_buf_2`` leads to the register tree, which the
tree builder builds below the chains and the taps with clusters of 8 sinks.
The macro gates are held off the clock while the tree is built and then hang
on the unit gate through a ``sg13g2_buf_8`` for each lane column, so the
memories see the edge before the registers of their lane.

The lead of a memory is the mean clock arrival at 100 registers of its lane
(or of the history unit) less the earlier arrival at its two clock pins, at
the slow corner. The tree stage aims at 1.0 ns on placement estimates, one
buffer stage at a time, and the ECO stage reports every memory's lead on its
extracted wires.

Run 7
-----

Run 7 passed every sign-off check but one:

.. code-block:: text

   FAIL  clocks       20 of 24 items passed
         fail port_skew/func/slow_1p08V_125C/clk: 0.88873 ns (at most 0.5),
              u_core.u_history.u_sram_high.u_collar.expected[4]$_DFFE_PP0P_/CLK at 3.664, mean 2.775

The history unit's lead had needed six stages beyond the chain of three,
added behind the built tree, so the history registers came late against all
others. The arrivals on the extracted wires showed why it needed them: the
history gate's own delay was 0.96 ns, against 0.23 ns at a channel gate,
because repair had carried the head of its lead chain 1300 um west to the
history registers, and the ``sg13g2_slgcp_1`` drove that wire.

Two changes followed. The trunk's cells, the unit gates, the lead chains and
the macro buffers are now fixed in place once legalized. Where stages are
still added behind the tree, the tree is built again with the longer chains
in place and the macros held back, and at most two more stages follow.

=====================================  ==============  ==============
Figure                                 Run 7           Run 8
=====================================  ==============  ==============
Clock buffers                          1,608           1,702
Tree latency, tree's own (ns)          2.26 to 2.73    2.05 to 2.39
Stages added after the last tree       6 (history)     1 (history)
Least macro lead, extracted (ns)       1.067           1.182
Port skew at sign-off (ns)             0.889           0.244
Sign-off clocks check                  fail            pass
=====================================  ==============  ==============

The second tree is less even than the first (340 against 119 ps of its own
skew), since the builder does not pad every branch to the longest chain, but
no port register lies more than 0.25 ns from the mean. Latency and buffer
count stay high because every branch is padded to the channels' chains and
the strips' flops lie up to 1.6 mm from the trunk.
