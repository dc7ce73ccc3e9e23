Size and disparity range
========================

Run place-d32 (commit 0dcd59a) and run place-d24 (commit c8f8951).

The plan sets ``DISPARITIES`` at 32 and allows 24 where the placed count
lies far above the planned 50,000 cells. The first synthesis at 32 gave
52,474 cells. Placement with scan flip-flops, timing repair and port
buffers brought that to 56,342 standard cells, 13% over plan. The same
netlist at 24 synthesized to 47,500 cells and placed 51,249. At 24 the
downward paths shrink by a quarter, while the winner-take-all unit grows,
because it checks nine right pixels of each row instead of one.

.. list-table::
   :header-rows: 1

   * - Unit
     - Synthesized at 32
     - Placed at 32
     - Placed at 24
   * - ``u_fill``
     - 5,230
     - 
     - 4,333
   * - ``u_path_lr``
     - 6,329
     - 
     - 4,776
   * - ``u_path_tl``, ``u_path_t``, ``u_path_tr``
     - 18,923
     - 
     - 15,107
   * - ``u_wta``
     - 13,457
     - 
     - 16,211
   * - ``u_volume``
     - 3,525
     - 
     - 3,298
   * - ``u_region``, ``u_regs``, ``u_out``
     - 2,737
     - 
     - 2,735
   * - Top level, port and scan buffers
     - 2,259
     - 
     - 4,789
   * - Total
     - 52,474
     - 56,342
     - 51,249

The block is built at 24 disparities, which comes nearest the planned
size. Both placements met timing with the same floorplan rules:

.. code-block:: text

   place-d32  core 262.224 x 131.760 um  worst slack max 42.8  min 33.4
   place-d24  core 256.014 x 129.600 um  worst slack max 41.3  min 33.0

The run at 24 first stopped in the floorplan: the third row-buffer SRAM of
``u_path_t`` landed 0.04 um outside the core, because each macro of a row
was snapped to the site grid on its own and the roundings added up. The
offsets now snap as they accumulate. The placed count at 32 was taken from
the earlier floorplan, whose macro positions differ by less than one site.

Not checked in these runs: clock tree, routing, extraction, the fast corner
and the shift mode.

.. image:: pictures/place-d24.png
   :width: 100%

Cells are coloured by unit. The volume SRAMs stand in R0 and MY pairs west
of centre, the row buffers against the east edge, and each path's logic
beside its row buffers.
