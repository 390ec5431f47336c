Route stopped at the setup floor
================================

After the reset synchronizer's test bypass was rebuilt from one kit cell (commit ``dd5a9b0``), ``make picture`` rebuilt the flow from synthesis (54,319 cells) and the route stage stopped after global routing, as it is meant to:

.. code-block:: text

   route: global ss wns_ps -207.4 tns_ps -32424.5 hold_wns_ps -12.8
   route: global ff wns_ps 206.2 tns_ps 0.0 hold_wns_ps -14.6
   Error: route.tcl, 20 setup misses by 207.4 ps at global route, beyond the -150 ps floor for detailed routing

The miss was already in the placement (WNS -176.8 ps, TNS -22,200 ps at SS), on paths inside the delta unit such as ``u_delta.started[13]`` to ``u_delta.pass_slots[4]``, and the clock tree stage could not recover it (-203.0 ps after repair).
It belongs to the netlist, not to the back end, so no setting was changed.
The GDS, the views and the last sign-off (``signoff_fourth.rst``) are from the netlist before this commit.
