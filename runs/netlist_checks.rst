Netlist checks on the placed and routed levels
==============================================

Runs N1 to N3 simulated the placed netlists of both levels, built from the
RTL of commit 39c391f with the layout scripts as they stood in the working
tree before the clock-tree stage was committed. Runs N4 to N6 simulated the
routed netlists of run R4 (commit 36dea8a, RTL of 3bdc768). They are the
project's own checks; every run is zero-delay.

.. list-table::
   :header-rows: 1

   * - run
     - check
     - result
     - figures
   * - N1
     - scan shift through every chain (``make scan-sim``)
     - PASS
     - head chains of 3,452 to 3,453 flops, four lockup latches on chain 1;
       top chains of 2,111, 2,111, 2,111 and 1,024 flops (the last is the
       frame-store pass-through alone); 62,601 of 62,601 scan flops of the
       whole design on chains
   * - N2
     - four-state run of the top netlist from X (``make fourstate-sim``)
     - PASS
     - no control output unknown after reset, 17 checks
   * - N3
     - mux switch of every head, both ways in mid-frame (``make mux-sim``)
     - PASS
     - narrowest muxed-clock phase 3,367 ps on every head, narrowest output
       pulse 6,734 ps, 1,054 to 1,338 pixels checked per head
   * - N4
     - scan shift through every chain, routed netlists of R4 (``make scan-sim``
       with ``NETSIM_HEAD`` and ``NETSIM_TOP`` at the final netlists)
     - PASS
     - 20 chains: three top chains of 2,111 flops (two lockup latches on
       chain 1), the pass-through chain of 1,024, and sixteen head chains of
       3,457 (four lockup latches on every head's second chain); 193 s
   * - N5
     - four-state run of the routed top netlist of R4 (``make fourstate-sim``)
     - PASS
     - no control output unknown after reset, 17 checks; 39 s
   * - N6
     - mux switch of every head, both ways in mid-frame, routed netlists of R4
       (``make mux-sim``)
     - PASS
     - narrowest muxed-clock phase 3,367 ps on every head, narrowest output
       pulse 6,734 ps, 1,440 to 1,722 pixels checked per head over 4 to 5
       clean frames; 2,613 s

Each check failed on a bad input. The scan check failed on a head netlist
with the scan inputs of two flops swapped (100 flops on no chain), and on one
with a flop's scan enable tied low. The four-state run failed on a top
netlist with the core reset synchroniser's reset cut off (X on
``ingress_ring_ready`` from 135 ns). The mux simulation failed on a head
netlist with the UHD leg's enable tied on (pulses of 1,033 ps on the muxed
clock) and on a top netlist with a clock leaking into ``video0_de``.

Not covered: delays (every run is zero-delay), the random two-state start,
and functional clocks running while the design shifts.
