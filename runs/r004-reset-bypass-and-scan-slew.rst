Reset bypass and scan-enable slew
=================================

Runs signoff-3 (commit c777ff7) and signoff-4 (commit af96d5c).

The second sign-off of the first routed layout left one crossing open. The
scan bypass of ``u_core_reset`` selects the reset pin in scan mode and the
synchronized reset otherwise. Synthesis had mapped that mux as an OA222
holding the consensus term of its two inputs, so with ``scan_mode`` held at
0 the pin still reached the logic:

.. code-block:: text

   fail reset/core_rst_n: core_rst_n reaches u_gate_fill.u_cell.ENA, which is
   no flip-flop, ... feeds u_fill.b_valid, u_gate_fill.u_cell.ENA, ... and 388 more

The reset synchronizer now builds its bypass from kit cells, an AND of
``scan_mode`` and the inverted pin, merged by an OR with the synchronized
reset that the inverse of ``scan_mode`` enables, and synthesis keeps them.
With ``scan_mode`` at 0 the AND is constant, and the crossing passed in
signoff-3. The same run then failed the slew limit on the scan-enable tree:

.. code-block:: text

   fail slew/func/SS: 25 pins over; worst rebuffer4767/A 0.3582 ns (at most 0.32)
   fail slew/shift/SS: 25 pins over; worst rebuffer4767/A 0.3582 ns (at most 0.32)

Both modes hold ``scan_en`` and ``scan_mode`` constant by case analysis. The
timer then carries no transition on their buffer trees, and the flow's
repair read 33 ps at a pin where sign-off reads 358 ps. Placement and the
repair on the extracted routes now lift the case analysis of the two ports
for the slew repair alone and read the constraints again. With the ports
free, the flow's own report lists no slew or capacitance violator on the
new layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-2
     - signoff-3
     - signoff-4
   * - Crossings
     - fail (reset)
     - pass
     - pass
   * - Slew misses at SS
     - 0
     - 25
     - 0
   * - Setup slack, func SS (ps)
     - +133.4
     - +147.9
     - +154.8
   * - Hold slack, worst corner (ps)
     - +0.5
     - +1.8
     - +2.4
   * - Verdict
     - OPEN
     - FAIL
     - PASS

The slew misses of signoff-3 were not new: the earlier layouts held the
same kind of tree, and their misses stayed under the limit by chance of
placement. Run signoff-4 ends in SIGNOFF PASS, and its figures stand in
``runs/signoff.csv``:

.. code-block:: text

   PASS  crossings    7 of 7 items passed, 73 s
   PASS  electrical   13 of 13 items passed, 201 s
   PASS  slack        36 of 36 items passed, 204 s
   PASS  ir           2 of 2 items passed, 654 s
   PASS  drc          3 of 3 items passed, 726 s
   SIGNOFF PASS sgm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks pass on the same layout: the scan shift through
all eight chains (seven of 1,819 or 1,820 flip-flops on ``core_clk``, one
of 78 on ``reg_clk``), the four-state reset test, the floorplan and scan
targets, and an SLVT share of 1.7%. Not checked by these runs: the shift-mode timing of the reset
bypass beyond sign-off's own slack check, which passed.
