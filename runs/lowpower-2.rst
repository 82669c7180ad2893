lowpower-2: a shared hold cell over the slew limit
==================================================

The first fix of the hold miss of run lowpower-1 put the other loads of a
delay cell's net that were within 14 ps of hold behind the same delay cell.
The hold ECO of the 2.0 flow (7 threads) then found one such net::

  delay cell at u_assembly.u_buffer_x.u_macro/wdata_in[6] shared with 1 loads of its net
  delay cells inserted: 66

Hold at FF came to +8.0 ps in the flow's own final report (clk_half
+8.3 ps, against +5.5 ps in lowpower-1), and the views were rebuilt and
committed to the working tree. The sign-off command, started with
``--record``, then failed ``electrical`` at SS in both modes::

  fail slew/func/SS: 1 pins over; worst eco_hold_284595/Y 0.3476 ns (at most 0.32)

The shared HB1xp67 drove two SRAM data pins, one of them across the
assembly band. We stopped the run there, with the other checks not yet
reached, and gave each such load a delay cell of its own at its pin, as the
ECO does for its other endpoints (run lowpower-3).
