Power-up fix, a metal-only ECO of the compact derivative
========================================================

Run reset-1: the power-up fix revision ``sgm_compact_reset``, made on the
routed derivative of run compact-s13 by rewiring its spare cells, at
960 MHz. The fix is the design review's P1 with the changes H1 to H5: a
two-stage synchronizer of the raw ``reg_rst_n`` on the ungated
``core_clk``, with the scan bypass of the other reset synchronizers,
gates the ``access`` flip-flop alone, and ``ID`` reads revision 0x03. The
RTL and tests are ``eco/sgm_compact_reset_rtl.patch`` and
``eco/sgm_compact_reset_tests.patch``; ``make compact-reset`` builds the
layout in ``build/compact_reset``.

Changed cones
-------------

``scripts/eco_cones.py`` compares the base's and the patched synthesized
netlists, with the routed derivative as a third, from 16,384 random values
at the ports and register outputs. The derivative matched its synthesized
netlist at every endpoint, and four endpoints changed::

   Endpoints whose next state differs (4):
     changed  u_regs.access$_SDFF_PP0_/D
     changed  u_regs.read_hold[9]$_DFFE_PP_/D
     new      u_regs.u_reg_reset_sync.first_stage$_DFF_P_/D
     new      u_regs.u_reg_reset_sync.second_stage$_DFF_P_/D

The synthesized patch would take 14 cells of eight kinds (AND3, OAI211 and
OAI221 among them), which the spares do not hold. The patch in spare kinds,
``eco/sgm_compact_reset.spares``, keeps the old next-state nets of the two
changed registers and adds to them: ``access`` takes the old value AND the
register side out of reset (an AOI21 over the bypass's two NAND2 terms and
the inverted old value), and ``read_hold[9]`` takes the old value OR a read
of address 0 (three NAND2, two NOR2, a NAND2 and an OAI21 over the command
flip-flops' QN). The ECO stage stops unless the patch drives exactly the
endpoints that the comparison found, so the H1 fault (41 changed cones) is
caught there.

Spares used
-----------

Each patch cell takes the nearest free spare of its kind to the pins it
reads. A flip-flop must hang on a leaf that reaches ``core_clk`` through
buffers alone and must not end its chain.

.. list-table::
   :header-rows: 1

   * - Patch cells
     - Spares
     - Place (um)
   * - Both synchronizer stages, their two inverters, the bypass's two
       NAND2, the access AOI21 and one NOR2
     - group 59, beside the handshake (flops on ``clknet_leaf_53_core_clk``,
       ungated)
     - 3.9 to 5.8, 38.6 to 39.7
   * - Two inverters of the old next states
     - group 12
     - 5.5 to 5.8, 34.3 to 34.6
   * - Two address NAND2, the address NOR2 and the write inverter
     - group 14
     - 4.5 to 5.6, 76.4
   * - One address NAND2, the ID NAND2 and the OAI21
     - group 13
     - 4.6 to 6.9, 55.4

Seventeen spares in four groups of the west strip, the farthest 14.1 um
from its aim. The full list, with each spare's leaf, is
``build/compact_reset/reports/spares_used.tsv``.

Routing only the changed nets
-----------------------------

34 nets changed: 15 new nets of the spare outputs, 15 nets that lost a pin
or were routed below V4 alone and are routed again, and 4 nets that gained
pins and reach V4 and above (``reg_rst_n`` behind its port buffer,
``scan_mode``, ``u_reg_reset``'s mode inverter and one command address
QN). Those four keep their wires, and the router adds their new branches.

The router moves the wires of regular nets around those it routes, so the
routing runs in a session of its own from the edited DEF: every other net
becomes special wiring, which the router sees as a blockage. An extended
net's old wires become its own special wiring; its old pins, which lie
under its own held vias, leave it, and the new branch joins the nearest
old pin at another access point. The session routes on M2 to M4 and
reports 33 violations that exist only there (old pins left off their
nets under held vias). ``scripts/def_splice.py`` splices the routed nets
into the edited DEF, an extended net keeping its old routing, and the
views stage checks the spliced layout:

.. code-block:: text

   Branch: scan_mode joins its old pin u_reg_reset.u_mode_invert/A, 5.1 um from its new pins
   Branch: net3599 joins its old pin u_reg_reset.u_sync.first_stage$_DFF_P_/D, 5.8 um from its new pins
   [INFO DRT-9905] check_wiring: 0 faults.
   ECO checks: 0 antenna violations, 0 routing violations, 0 wiring faults

A first splice, in which the new branches were joined to a pin placed on
the old wires, overlapped them: the wiring check found 17 overlaps and a
loop, and the timer one load without a resistive path.

.. image:: pictures/sgm_compact_reset_nets.png
   :width: 240

The new wires of the west strip from 30 to 82 um: M2 blue, M3 red, M4
green, used spares black and free spares light blue.

Mask layers
-----------

``make mask-layers`` compares the derivative's and the revision's GDS:

.. code-block:: text

   M2   20/0   769001  769152  0.7535  changed
   V1   21/0  1979118 1979135  0.0321  expected
   V2   25/0   271870  271951  0.0723  changed
   M3   30/0   524128  524322  4.5681  changed
   V3   35/0    87810   87858  0.0242  changed
   M4   40/0   189466  189539  0.3681  changed
   mask-layers: passed, changed layers: M2 V1 V2 M3 V3 M4

M1, every layer under it, the implant and marker layers and every layer
from V4 up are unchanged. ``make mask-layers-fault`` plants a 0.2 um
square on M1 and fails with ``held layers changed: M1``.

Timing
------

The patch sits on paths of the register port, far from the worst ends.
On the flow's extraction the paths through any spare's output have
+206.2 ps of setup at SS and +2.8 ps of hold at FF, the latter a spare
flip-flop's scan hop. Sign-off's figures are those of the derivative:

.. list-table::
   :header-rows: 1

   * - Figure
     - compact-s13
     - reset-1
   * - Setup at SS, ``func``
     - +145.6 ps
     - +145.6 ps
   * - Hold at FF
     - +1.7 ps
     - +1.7 ps
   * - Power on the workload, TT
     - 112.51 mW
     - 112.51 mW
   * - Wire length
     - 398,050 um
     - 398,280 um

No hold repair was needed, so no spare buffer was used. The stage has no
hold repair of its own: it reports hold on the extracted wires
(``sgm_compact_reset_hold_patch.rpt`` through the spares) and leaves a
miss to sign-off, which would fail it.

Sign-off of reset-1
-------------------

``make signoff-compact-reset SIGNOFF_FLAGS=--record``:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  crossings    7 of 7 items passed
   PASS  frozen       17 of 17 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS sgm_compact_reset: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   frozen: ports, pins, pin_order, outline, clock_tree, placement, base_layers and layers
           V4, M5, V5, M6, V6, M7, V7, M8, V8, M9: 0 changes
           cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 34
   equiv:  12914 of 12914 registers' next states proved equal to the synthesised netlist
   crossings: reset/reg_rst_n 2 crossings
   gatesim: final/test=power_up,seed=1 passes from seed1, seed2, seed3, ones

The changed cells figure is 0%: 17 spares are rewired and no cell is
added, removed, resized or moved. Sign-off's held layers leave out M1,
because a layer there holds the vias on it too and each spare connection
needs a V1 cut on an M1 pin; the M1 mask is held by the GDS comparison.

Own checks
----------

``make own-checks-compact-reset``: the changed cells against the
derivative (0.00%), the mask layers and their planted fault, the scan
shift through all eight chains of the revision's chain list, the SLVT
share, the four-state reset test on the patched RTL, and the floorplan,
spare and scan targets. The revision's chains are the derivative's: the
two spare flip-flops that became the synchronizer stay on chain 2, at
positions 1,824 and 1,827 of 1,838, so neither ends it.
