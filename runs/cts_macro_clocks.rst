SRAM clocks on the register tree
================================

The first clock tree was built on the placed netlist of the time (placed WNS -111 ps at SS).
The six SRAM clock pins were taken off ``clk`` before the tree and then hung on the leaf net whose buffer lay nearest to each macro, 9 to 40 um away.
Hold was repaired at SS and FF with a margin of 10 ps.

The macro pins then arrived 10 to 30 ps after the registers on their leaves, and those registers were slowed by the long wire to the macro:

.. code-block:: text

   u_parent_buffer.u_parent_bank0.u_sram clknet_leaf_53_clk sram 283.7 sinks 11 : 253.4 253.8 ... 272.4
   cts: ss clk registers 14061 latency_ps 223.8 mean_ps 237.4 max_ps 272.4 skew_ps 48.6 port_registers 2390 port_offset_ps 35.0

Hold repair inserted 10,771 buffers, most of them on ends that already met hold but lay within the 10 ps margin.

Each SRAM now gets a leaf buffer of its own, a copy of the nearest leaf buffer fed from the same net and placed in front of the macro pins, and the hold margin after the tree is 5 ps.

=============================  ========  ========
Figure (SS unless noted)       Before    After
=============================  ========  ========
Register skew                  48.6 ps   38.3 ps
Port registers from the mean   35.0 ps   24.7 ps
Latest register                272.4 ps  262.0 ps
Hold buffers after the tree    10,943    7,414
WNS after repair               -134.2    -127.0
Hold WNS at FF                 1.0 ps    1.0 ps
=============================  ========  ========

The setup miss came from the netlist (the path ``u_scheduler.plane_vert[2]`` to ``u_delta.candidate_tag[4]``, -111 ps before the tree) and was left to the RTL, which closed it in the next netlist.
