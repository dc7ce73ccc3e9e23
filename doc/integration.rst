Integration notes
=================

Quartzite-SGM is delivered as one hard block, placed twice in the
processor, once for each sensor pair. This page gives what you need to
place it, connect it and time it at the chip level.

Outline and pins
----------------

The die is about 2:1 with its long edge north. The streams sit on the north
edge in the matcher's order, with ``cin_*`` in the west half and ``res_*``
in the east half, so the matcher abuts the block's north edge. The register
port, both clocks, both resets and the scan port sit on the west edge. The
exact order is in the interface description, section Pin order. The east
and south edges carry no pins.

The supplies ``VDD`` and ``VSS`` are block pins on the M9 straps. Signals
use M2 to M7 inside the block, so M8 and M9 above it are free for the chip's
grid apart from the block's own straps.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Scan shift
   * - ``core_clk``
     - 960 MHz (1.0 GHz in the ECO revision)
     - 100 MHz
   * - ``reg_clk``
     - 100 MHz, asynchronous to ``core_clk``
     - 100 MHz

Both clocks drive one tree each inside the block, built with M5 wires, and
the SRAM clock pins hang on the same tree as the flip-flops. Drive each
clock pin from a buffer no weaker than ``BUFx2_ASAP7_75t_R``.

Both resets are asynchronous inputs. Each is synchronized inside the block
for assertion and release, so it may come from any source. Hold each low
for at least 8 rising edges of its own clock, as the interface description
says in section Resets.

Timing budgets
--------------

Every input lands on a flip-flop and every output leaves one. The streams
leave 40% of the core period to the outside, the register port 50% of the
register period, and the scan port 50% of its clock's period. The budgets
count from the mean clock arrival at the block's registers, so the chip's
clock tree must deliver ``core_clk`` and ``reg_clk`` at the block's pins
with the insertion delay that the timing views state. The constraints in
``constraints/`` are the block's own, by mode:

.. list-table::
   :header-rows: 1

   * - File
     - Mode
   * - ``constraints/sgm_func.sdc``
     - Functional, ``scan_en`` = ``scan_mode`` = 0
   * - ``constraints/sgm_shift.sdc``
     - Scan shift, ``scan_en`` = ``scan_mode`` = 1

Both read ``constraints/sgm_common.sdc``, which holds the clocks, port
budgets, derates and the bounds on the two crossings. The core period
comes from the variable ``CORE_PERIOD`` in ps (1041.6 by default, 1000 for
the ECO revision).

Test
----

Chains 0 to 6 run on ``core_clk`` and chain 7 on ``reg_clk``, entered at
``scan_in`` and left at ``scan_out``. Hold ``scan_mode`` and ``scan_en``
high and both resets high while shifting. The chains are built from scan
flip-flops with inverted outputs. Their lengths and the inversion at each
position come with the hand-off views.
