1.0 GHz timing ECO
==================

Run eco-1 (commit af96d5c, the ECO stage on the routed layout of run
signoff-4), signed off as ``sgm_ghz``.

The base revision was repaired with a setup margin of 40 ps, chosen so that
the 1.0 GHz revision would need few changes: the period drops by 41.6 ps.
At 1000 ps the routed base meets setup with room, so the ECO had no setup
path to mend:

.. code-block:: text

   Timing of the base at 1000 ps:
   worst slack max 99.0
   worst slack min 5.2
   Slack histogram, max paths in func_ss, 0 ends under 50 ps, 0 missed:
   Slack histogram, min paths in func_ff, 261 ends under 10 ps, 0 missed:
          0 to     10 ps     256

Hold does not depend on the period, but the base's sign-off read its fast
corner only 2.4 ps above zero, and sign-off reads hold up to 4.7 ps worse
than the flow's extraction. The revision therefore pads every end under
10 ps at FF. It adds 264 hold buffers with every placed cell locked, and
routes only the 256 nets that they split. No cell was resized, swapped or
moved, and the clock tree, macros, pins and grid are untouched.

.. code-block:: text

   Changed cells: 264 added, 0 removed, 0 resized, 0 swapped, 0 moved
   eco_changes: passed, 0.49% of the standard cells changed, under 3.0%
   PASS  frozen       6 of 6 items passed, 227 s
   PASS  slack        36 of 36 items passed, 172 s
   PASS  equiv        6 of 6 items passed, 134 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Base at 1041.6 ps
     - ECO at 1000 ps
   * - Setup slack, func SS (ps)
     - +154.8
     - +113.4
   * - Hold slack, worst corner (ps)
     - +2.4
     - +4.4
   * - Cell area (um2)
     - 8,053
     - 8,069
   * - Changed standard cells
     -
     - 264 (0.49%)
   * - Power (mW)
     - 112.0
     - 115.0
   * - Static IR drop
     - 1.07%
     - 1.09%

The first whole sign-off of the revision failed power and IR drop only:
the workload ran the core clock at the base's 1.042 ns. The configuration
now passes the bench its own period (``+period_ns=1.0``) ahead of the one
from ``design.json``, and the next whole run ends in SIGNOFF PASS:

.. code-block:: text

   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS sgm_ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults

The scan shift simulation passes on the ECO netlist too, and all 12,813
chain positions agree with the base's chain list. Sign-off's ``frozen``
check shows the clock tree, pins and outline unchanged.
