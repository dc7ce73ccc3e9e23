Placement gates
===============

Run place-gates (commit c7dffcb).

The placement stage now ends with three checks that stop the flow: an
endpoint that no constraint times, a macro that is not fixed, off the
grid, outside the core, turned other than R0 or MY or over another, and a
supply pin that is not on its supply net, with the grid's connectivity.

The first run with the checks stopped on real faults of the flow:

.. code-block:: text

   Warning: There are 2 unconstrained endpoints.
     u_core_reset.u_sync.first_stage$_DFF_P_/D
     u_reg_reset.u_sync.first_stage$_DFF_P_/D
   ...
   Open supply: scan_in_buffer_0/VDD
   Open supply: scan_in_buffer_0/VSS
   Error: place.tcl, 269 32 supply pins are not on a supply net

The two reset synchronizer inputs are asynchronous ports, bounded by
``set_max_delay`` alone in the constraints, and sign-off accepts them so.
The check names exactly those two and fails on any other. The 32 open
supply pins belonged to the 16 buffers that placement puts on the scan
ports after the floorplan's global connection. The stage now connects
supplies again before legalization, and the grid check then passes on both
nets.

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - Untimed endpoints beyond the reset inputs
     - 0
     - 0
   * - Supply pins off their net
     - 32
     - 0
   * - Macros fixed, on grid, inside, apart
     - 14 of 14
     - 14 of 14
