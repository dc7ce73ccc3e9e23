Integration notes
=================

Quartzite-SGM is delivered as one hard block, placed twice in the
processor, once for each sensor pair. It comes in six revisions with the
same outline and pins, and in a compact derivative with a smaller outline
and the same pins in the same order. The base revision is signed off at 960 MHz. The
1.0 GHz and 1.1 GHz revisions are timing ECOs on its routed database with
its grid and clock tree. The tolerance revision is a functional ECO on the
same database that runs at 960 MHz and makes the tolerance of the
left-right check a register field. The low-power revision replaces the
base at the same footprint and pins: it has the base's function at the
ports in every cycle and is laid out afresh with gated SRAM and register
clocks, for less power on the same workload, and its 1.0 GHz revision is a
timing ECO on its routed database with its grid and clock tree. The
16-disparity derivative is a block of its own for a stereo pair whose
disparities stay below 16, with its own top module, outline and memories
and the same pins in the same order, and its 1.0 GHz revision is a timing
ECO on its routed database with its grid and clock tree. This page gives what you need
to place the block, connect it and time it at the chip level. ``make handoff``
writes the views of each revision into ``build/handoff/base``,
``build/handoff/ghz``, ``build/handoff/1100``,
``build/handoff/tolerance``, ``build/handoff/low_power`` and
``build/handoff/low_power_ghz``, those of the
compact derivative into ``build/handoff/compact``, those of its
power-up fix into ``build/handoff/compact_reset`` and those of the
16-disparity derivative into ``build/handoff/d16`` and, for its 1.0 GHz
revision, ``build/handoff/d16_ghz``. The README in each folder lists its
files.

Outline and pins
----------------

The die is 260.334 by 133.920 um, with its long edge north. The streams
sit on the north edge in the matcher's order, with ``cin_*`` in the west
half and ``res_*`` in the east half, so the matcher abuts the block's north
edge. The register port, both clocks, both resets and the scan port sit on
the west edge. The exact order is in the interface description, section Pin
order. The east and south edges carry no pins.

The supplies ``VDD`` and ``VSS`` are block pins on the M9 straps. Signals
use M2 to M7 inside the block, so M8 and M9 above it are free for the chip's
grid apart from the block's own straps.

Driving and loading the pins
----------------------------

The block's timing assumes that a ``BUFx2_ASAP7_75t_R`` drives every input,
clocks included, and that every output sees 4 fF. Every input lands on a
flip-flop and every output leaves one, so the chip sees a single cell at
each pin. The timing views are written without the input drivers, because
a model written with them counts the clock port's driver into every arc.
Drive each clock pin from a buffer no weaker than ``BUFx2_ASAP7_75t_R``.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Scan shift
   * - ``core_clk``
     - 960 MHz in the base, tolerance and low-power revisions and the
       16-disparity derivative, 1.0 GHz and 1.1 GHz in the timing ECO
       revisions, 1.0 GHz in the 1.0 GHz low-power revision
     - 100 MHz
   * - ``reg_clk``
     - 100 MHz, asynchronous to ``core_clk``
     - 100 MHz

Each clock drives one tree inside the block, built with M5 wires. The SRAM
clock pins hang on the same tree two levels above its leaves. The port
budgets count from the mean clock arrival at the block's registers, so the
chip's tree must deliver each clock to the block's pin ahead of its own
registers by the block's insertion delay. The figures below are arrivals
midway between early and late, with the sign-off derates and parasitics,
from ``make clock-tree`` (run clock-tree-1). Both modes give the same
figures.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Earliest register (ps)
     - Mean (ps)
     - Latest (ps)
     - Register skew (ps)
   * - ``core_clk``
     - SS
     - 324.7
     - 338.5
     - 348.2
     - 23.5
   * - ``core_clk``
     - TT
     - 250.9
     - 258.0
     - 264.3
     - 13.4
   * - ``core_clk``
     - FF
     - 207.7
     - 211.9
     - 223.3
     - 15.6
   * - ``reg_clk``
     - SS
     - 83.9
     - 84.5
     - 85.1
     - 1.2
   * - ``reg_clk``
     - TT
     - 59.6
     - 60.3
     - 61.0
     - 1.4
   * - ``reg_clk``
     - FF
     - 46.4
     - 47.0
     - 47.9
     - 1.5

The timing ECO revisions keep the base's tree, and their figures equal
these to within 0.1 ps. At 1.1 GHz the latest arrival at SS, 348.2 ps,
stays under the insertion bound of 40% of the period (363.6 ps) by
15.4 ps. The SRAM clock pins of ``core_clk`` arrive 326.7 to 340.6 ps at
SS and 200.1 to 218.3 ps at FF, ahead of the latest register, as the
specification's clock tree bounds require. The tolerance revision adds
two flip-flops to the ``core_clk`` tree, as its section below describes.

Resets
------

Both resets are asynchronous inputs. Each is synchronized inside the block
for assertion and release, so it may come from any source. Hold
``reg_rst_n`` low for at least 8 rising edges of ``reg_clk``, and
``core_rst_n`` for at least 8 rising edges of ``core_clk`` and 6 of
``reg_clk``, as the interface description says in section Resets. Neither reset has a timing path to the chip's
registers: each is bounded to one period of its own clock from the pin to
the first synchronizer flip-flop.

Sequence the two at power-up in every revision but the power-up fix and
the 16-disparity derivative:
assert both, and release ``core_rst_n`` no earlier than 5 rising edges of
``reg_clk`` after ``reg_rst_n`` went low. A core that leaves reset before
the register side's reset has acted can serve a request that power-up left
high, and write a random value into a configuration register. The base,
1.0 GHz, 1.1 GHz, tolerance, low-power and 1.0 GHz low-power revisions and
the compact derivative behave so. After that first reset of the register side, either reset may be
asserted alone.

The power-up fix revision (``sgm_compact_reset``) and both revisions of
the 16-disparity derivative (``sgm_d16`` and ``sgm_d16_ghz``) need no order: their core makes no register access
while ``reg_rst_n`` is low, so the resets may be released in any order. A request that is in flight when ``reg_rst_n`` is
asserted alone may be served, and then acknowledged at one of the first 3
rising edges of ``reg_clk`` after the fall or not at all, or it may be
dropped, as the interface description's Resets section gives.

Timing budgets
--------------

The streams leave 40% of the core period to the outside, the register port
50% of the register period, and the scan port 50% of its clock's period,
all counted from the mean clock arrival. The hand-off folders hold the
constraints of each mode at each corner (``<top>_func_ss.sdc`` to
``<top>_shift_ff.sdc``), with every budget resolved into numbers and a
reference pin, so that you can time the block's netlist with its SPEF
without this repository. The reference pin is the register nearest the
mean arrival at that corner, as sign-off takes it, and it can differ from
corner to corner, so time each corner with its own file. In the three
1.0 GHz folders (``ghz``, ``low_power_ghz`` and ``d16_ghz``) ``core_clk``
is timed at 1000 ps, and in the 1.1 GHz folder at 909.1 ps. The project's own
constraints are in ``constraints/``:

.. list-table::
   :header-rows: 1

   * - File
     - Mode
   * - ``constraints/sgm_func.sdc``
     - Functional, ``scan_en`` = ``scan_mode`` = 0
   * - ``constraints/sgm_shift.sdc``
     - Scan shift, ``scan_en`` = ``scan_mode`` = 1

Both read ``constraints/sgm_common.sdc``, which holds the clocks, port
budgets, derates and the bounds on the two crossings. The core period comes
from the variable ``CORE_PERIOD`` in ps (1041.6 by default, which the
tolerance revision uses, and 1000 and 909.1 for the timing ECO revisions).
Setup uncertainty stays at 31.25 ps in every revision.

Figures by revision
-------------------

The README's table gives each configuration's setup and hold slack,
cells or changed cells, die, SLVT share, power and static drop, all from
sign-off in run release-1.11. The hold buffers that each layout carries
come from the project's hold buffer report of the same run:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Hold buffers
     - Share of the standard cells
   * - ``sgm``
     - 1,099
     - 2.07%
   * - ``sgm_ghz``
     - 1,171
     - 2.21%
   * - ``sgm_1100``
     - 1,171
     - 2.21%
   * - ``sgm_tolerance``
     - 1,164
     - 2.19%
   * - ``sgm_compact`` and ``sgm_compact_reset``
     - 856
     - 1.60%
   * - ``sgm_low_power``
     - 428
     - 0.83%
   * - ``sgm_low_power_ghz``
     - 483
     - 0.94%
   * - ``sgm_d16``
     - 228
     - 0.53%
   * - ``sgm_d16_ghz``
     - 240
     - 0.55%

Power and drop rest on the SRAMs' typical-only views and on the power that
the specification assigns to them, so they are estimates. Each
configuration's power comes from the bench's workload run at its own
core period.

SRAM timing
-----------

Both SRAM types have typical views only. The block times them at every
corner with 10% more delay and 10% longer setup and hold checks (55 ps for
both), and every figure on a path that touches an SRAM is an estimate. No
SRAM pin reaches a block pin, so the chip's own timing never crosses an
SRAM. What the estimate leaves to the chip is the block as a whole: if the
SRAMs' real views are slower than the derated ones, the block's internal
setup slack at SS (the README's table) is what absorbs it, and the block
must be timed again with those views. The tolerance revision, at +2.6 ps,
and the 1.1 GHz revision, at +5.3 ps, have almost none of that room left
(run release-1.11); every other configuration keeps more than 50 ps.

Test
----

Chains 0 to 6 run on ``core_clk`` and chain 7 on ``reg_clk``, entered at
``scan_in`` and left at ``scan_out``. Hold ``scan_mode`` and ``scan_en``
high and both resets high while shifting.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flip-flops
   * - 0 to 4
     - ``core_clk``
     - 1,820 each
   * - 5 and 6
     - ``core_clk``
     - 1,819 each
   * - 7
     - ``reg_clk``
     - 78

Every chain flip-flop is an ``SDFHx1`` or a larger ``SDFHx*`` with only an
inverted output, and the chains carry no other inverter. A bit therefore
comes out of a chain inverted once for each flip-flop it passed, and the
value that position p of a chain captures appears at ``scan_out`` inverted
if the number of flip-flops from p to the end of the chain is odd. The
chain list in each hand-off folder gives chain, clock, position, flip-flop
and the inversion between that position and the previous one (1 at every
position). The 1.0 GHz and 1.1 GHz revisions have the same chains as the
base. The tolerance revision adds one flip-flop to each of two chains of
1,819, which then hold 1,820 like chains 0 to 4, and its chain list names
the two. The low-power revision has chains of its own, ordered by clock
leaf: with its five more flip-flops (the slots' ``read_done``), chains 0
to 2 hold 1,821 each and chains 3 to 6 1,820. Its 1.0 GHz revision has the
same chains.

Telling the revisions apart
---------------------------

Firmware tells the revisions apart by the revision byte of ``ID``
(bits [15:8]). The base, 1.0 GHz and 1.1 GHz revisions and the compact
derivative and the two low-power revisions have the same function and
registers and read 0x01, so they differ only in the clock that the chip
runs them at, the derivative in its outline and the low-power revisions in
their power. The tolerance revision reads 0x02 and has
``CHECK``. The power-up fix revision reads 0x03, has the base's registers
and needs no power-up order of the resets. The 16-disparity derivative
reads 0x03 as well, since it has the same function and fix, and 16 in the
disparity byte (``ID`` 0x5347_0310), which tells it apart; its 1.0 GHz
revision reads the same and differs only in its clock. The register map is in the
interface description, section Register port.

.. list-table::
   :header-rows: 1

   * - Revision
     - ``core_clk``
     - ``ID`` [15:8]
     - ``CHECK`` at 0x20
   * - Base
     - 960 MHz
     - 0x01
     - None, 0x20 reads 0
   * - 1.0 GHz
     - 1.0 GHz
     - 0x01
     - None, 0x20 reads 0
   * - 1.1 GHz
     - 1.1 GHz
     - 0x01
     - None, 0x20 reads 0
   * - Tolerance (``sgm_tolerance``)
     - 960 MHz
     - 0x02
     - Tolerance T, reset value 1
   * - Compact derivative (``sgm_compact``)
     - 960 MHz
     - 0x01
     - None, 0x20 reads 0
   * - Power-up fix (``sgm_compact_reset``)
     - 960 MHz
     - 0x03
     - None, 0x20 reads 0
   * - Low-power (``sgm_low_power``)
     - 960 MHz
     - 0x01
     - None, 0x20 reads 0
   * - Low-power, 1.0 GHz (``sgm_low_power_ghz``)
     - 1.0 GHz
     - 0x01
     - None, 0x20 reads 0
   * - 16-disparity derivative (``sgm_d16``)
     - 960 MHz
     - 0x03, with 16 in ``ID`` [7:0]
     - None, 0x20 reads 0
   * - 16-disparity, 1.0 GHz (``sgm_d16_ghz``)
     - 1.0 GHz
     - 0x03, with 16 in ``ID`` [7:0]
     - None, 0x20 reads 0

The 1.0 GHz revision
--------------------

The ECO stage ``eco/ghz.tcl`` runs on the base's routed database and only
adds cells. At 1000 ps the base meets setup by 54.0 ps on the flow's timing,
so no cell was resized, swapped or moved, and the stage pads the 65 hold
ends under its 3 ps margin with 72 hold buffers (0.14% of the standard
cells, run release-1.11). Ports, pins, outline, grid, clock tree and every
register are those of the base, as the sign-off's frozen check confirms,
and the change list in the 1.0 GHz folder names every added cell with its
place. A chip built with the base's LEF, pins and clock insertion takes
the 1.0 GHz revision without change, apart from its timing views and GDS.

The 1.1 GHz revision
--------------------

The ECO stage ``eco/sgm_1100.tcl`` runs the same steps as the 1.0 GHz one at
909.1 ps. There the base missed setup at 54 ends on the flow's timing, by
36.9 ps at worst, in the path units' recursion and the winner-take-all
unit. The stage swapped 36 cells on the paths that those ends share to a
faster threshold flavour of the same footprint (25 to LVT, 11 to SLVT),
which keeps their place and wires, and padded hold with 72 buffers: 108
changed cells, 0.20% (run release-1.11). Nothing was resized or moved. As
for the 1.0 GHz revision, the chip takes it with the base's LEF, pins and
clock insertion; only its timing views and GDS differ. Its setup margin
at SS is thin, as section SRAM timing says.

The 1.0 GHz low-power revision
------------------------------

``sgm_low_power_ghz`` is the low-power revision at 1.0 GHz. The ECO stage
``eco/sgm_low_power_ghz.tcl`` runs the base's timing ECO steps on the
low-power revision's routed database, with the clock tree, its SRAM clock
gates and their trunk pads held. At 1000 ps the revision already met setup
by 117.8 ps on the flow's timing, so nothing was swapped, resized or moved
for setup, and the stage padded the 50 hold ends under its 3 ps margin with
55 hold buffers (0.11% of the revision's standard cells, run
release-1.11). Ports, pins, outline, grid, clock tree and every register
are those of the 960 MHz low-power layout, as sign-off's frozen check
confirms, so a chip built with the low-power revision's LEF, pins and
clock insertion takes it without change, apart from its timing views and
GDS. Its scan chains are the low-power revision's, and it needs the
power-up order of the resets.

The tolerance revision
----------------------

The tolerance revision (``sgm_tolerance``) runs at 960 MHz like the base.
It adds the register ``CHECK``, whose field T sets how far the two
winners of a checked pixel may differ for it to be consistent. The other
revisions fix T at 1.

Ports, pins, pin order, outline and clock tree are those of the base. The
two flip-flops that hold T are added on a leaf of the ungated ``core_clk``
tree that already clocks the configuration registers. They sit in two
different core chains, so the revision's hand-off folder has a scan chain
list of its own, as section Test describes.

Firmware written for release 1.1 runs on this revision unchanged, unless it
demands revision 0x01 in ``ID``. It never writes ``CHECK``, so T stays at 1
and the results match the base's. ``PENALTY`` keeps its layout, and no
``PENALTY`` write changes T. Like the rest of the configuration, T returns
to 1 at a core reset and keeps its value through a register reset.

The compact derivative
----------------------

The compact derivative (``sgm_compact``) is the base's synthesized netlist
laid out again in an outline about a fifth smaller, for a chip floorplan
that needs the area back. Its function, registers and ``ID`` (revision
0x01) are the base's, and it runs ``core_clk`` at 960 MHz with the base's
constraints, budgets and drivers. It is a layout of its own, not an ECO, so
its GDS, LEF, netlist, timing views, clock insertion and scan chains are
its own (laid out in run clock-tree-1 and signed off in run
release-1.11). The power-up fix revision (``sgm_compact_reset``) is a
metal-only ECO of it: the same cells in the same places, the same pins,
tree and chains, and new wires on M2 to M4.

.. list-table::
   :header-rows: 1

   * - Item
     - Base
     - Compact derivative
   * - Die
     - 260.334 by 133.920 um, 34,864 um2
     - 233.334 by 120.960 um, 28,224 um2 (81%)
   * - Core, 2.16 um inside the die
     - 256.014 by 129.600 um
     - 229.014 by 116.640 um
   * - ``cin_*`` on the north edge, west half
     - 4.33 to 125.87 um, 1.08 um apart
     - 4.33 to 112.33 um, 0.96 um apart
   * - ``res_*`` on the north edge, east half
     - 134.51 to 256.00 um, 0.84 um apart
     - 120.97 to 229.02 um, 0.75 um apart
   * - West edge, 97 pins from ``reg_clk`` down to ``scan_out[0]``
     - 129.61 to 4.33 um, 1.31 um apart
     - 116.65 to 4.33 um, 1.17 um apart

The pins keep their order, edges and layers (north on M5, west on M4), so
the matcher still abuts the north edge; only their positions scale with
the edges. Supplies are on the M9 straps as in the base, and the power
grid is the base's on the smaller core.

Clock arrivals of the derivative (run clock-tree-1), from ``make
clock-tree`` on its sign-off parasitics, midway between early and late
(both modes give the same, and the power-up fix revision keeps the tree):

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Earliest register (ps)
     - Mean (ps)
     - Latest (ps)
     - Register skew (ps)
   * - ``core_clk``
     - SS
     - 278.3
     - 298.5
     - 313.1
     - 34.8
   * - ``core_clk``
     - TT
     - 218.3
     - 226.1
     - 232.5
     - 14.2
   * - ``core_clk``
     - FF
     - 181.6
     - 184.9
     - 190.8
     - 9.2
   * - ``reg_clk``
     - SS
     - 94.4
     - 95.7
     - 97.1
     - 2.7
   * - ``reg_clk``
     - TT
     - 70.4
     - 71.8
     - 73.1
     - 2.7
   * - ``reg_clk``
     - FF
     - 56.6
     - 58.0
     - 59.3
     - 2.7

The ``core_clk`` insertion delay is 40.0 ps shorter than the base's at SS
(mean 298.5 against 338.5 ps), within the bound of 416.6 ps, so a chip
tree balanced to the base must be balanced again for the derivative. The
SRAM clock pins arrive 263.4 to 292.7 ps at SS and 168.9 to 183.0 ps at
FF, before the latest register.

What else differs for chip integration:

- The scan chains are stitched from the derivative's placement and
  ordered by clock leaf, and hold its spare flip-flops (1,839 on each of
  the seven ``core_clk`` chains and 84 on ``reg_clk``): use the chain
  list in ``build/handoff/compact`` or ``build/handoff/compact_reset``.
- The derivative carries 61 spare groups (870 cells), listed by name
  (``spare_*``); the power-up fix revision uses 14 cells of 5 of them.
- Its utilization, timing, power and static drop stand in the README's
  table beside the base's; its grid has the base's pitches.
- Firmware cannot tell the derivative from the base: both read revision
  0x01 in ``ID`` and behave alike.


The 16-disparity derivative
---------------------------

The 16-disparity derivative (``sgm_d16``) is a block of its own for a
stereo pair whose disparities stay below 16. Its top module is
``quartzite_sgm_d16``, so its GDS, LEF and Liberty can sit in one library
beside the base's ``quartzite_sgm``. It has the low-power revision's
gated clocks, the power-up fix's register port, and five volume SRAMs and
six row buffers sized for 16 disparities (specification, section
16-disparity derivative). Its ports, register map and budgets are the
base's, ``ID`` reads 0x5347_0310, and the resets may be released in any
order at power-up. Event pairs with a disparity of 16 or more are ignored,
as pairs at or above ``DISPARITIES`` are in every revision.

The derivative's layout is that of run clock-tree-1, signed off with
``--release`` in run release-1.11, and its die is the die-area goal of its
limits (23,850 to 23,920 um2). Its views are in ``build/handoff/d16``
under the top's name: ``quartzite_sgm_d16.gds``, ``.lef``, ``.v``,
``.def`` and ``.spef``, Liberty at SS, TT and FF, and constraints by mode
and corner.

.. list-table::
   :header-rows: 1

   * - Item
     - Base
     - 16-disparity derivative
   * - Die
     - 260.334 by 133.920 um, 34,864 um2
     - 212.652 by 112.320 um, 23,885 um2 (69%)
   * - Core, 2.16 um inside the die
     - 256.014 by 129.600 um
     - 208.332 by 108.000 um
   * - ``cin_*`` on the north edge, west half
     - 4.33 to 125.87 um, 1.08 um apart
     - 4.33 to 102.01 um, 0.86 to 0.91 um apart
   * - ``res_*`` on the north edge, east half
     - 134.51 to 256.00 um, 0.84 um apart
     - 110.65 to 208.33 um, 0.67 to 0.72 um apart
   * - West edge, 97 pins from ``reg_clk`` down to ``scan_out[0]``
     - 129.61 to 4.33 um, 1.31 um apart
     - 108.01 to 4.33 um, 1.06 to 1.10 um apart
   * - SRAMs
     - 5 ``fakeram_256x128``, 9 ``fakeregfile_128x64``
     - 5 ``fakeram_256x64``, 6 ``fakeregfile_128x64``
   * - SRAM power that the grid carries
     - 4 mW a volume SRAM, 2 mW a row buffer, 38 mW in all
     - 4 mW a volume SRAM, 2 mW a row buffer, 32 mW in all

The pins keep their order, edges and layers, so the matcher still abuts
the north edge. Its standard cells, power and static drop stand in the
README's table beside the base's. The ``core_clk`` insertion delay is 325.8 ps at SS on
average (348.1 ps at the latest register, run clock-tree-1), against the
low-power revision's 351.3 ps at the latest, so a chip tree balanced to another
revision must be balanced again for the derivative. The scan chains are
the derivative's own, ordered by clock leaf: 1,642 flip-flops on chains 0
to 3, 1,641 on chains 4 to 6 and 78 on chain 7.

The supplies are ``VDD`` and ``VSS`` on the M9 straps, as in every
revision, and signals stay on M2 to M7. Sign-off's drop analysis draws
the SRAM power of the table above at each SRAM, as the specification
assigns it, so plan the chip's grid over the block for that load.
The resets need no order at power-up, as in the power-up fix revision.

The derivative at 1.0 GHz
~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative comes in two revisions under the one top
``quartzite_sgm_d16``, which differ only in the clock that the chip runs
them at:

.. list-table::
   :header-rows: 1

   * - Revision
     - ``core_clk``
     - Hand-off folder
     - Run
   * - ``sgm_d16``
     - 960 MHz (1041.6 ps)
     - ``build/handoff/d16``
     - clock-tree-1, signed off in release-1.11
   * - ``sgm_d16_ghz``
     - 1.0 GHz (1000 ps)
     - ``build/handoff/d16_ghz``
     - clock-tree-1, signed off in release-1.11

``sgm_d16_ghz`` is a timing ECO of the derivative's routed database
(``eco/sgm_d16_ghz.tcl``). At 1000 ps the derivative already met setup by
121.6 ps on the flow's timing, so nothing was swapped, resized or moved,
and the stage padded the 12 hold ends under its 3 ps margin with 12 hold
buffers (0.03% of the derivative's 43,299 standard cells, run
release-1.11). Both revisions share the pins and their order, the die of
212.652 by 112.320 um, the macros and their places, the grid, the clock
tree and its insertion delay, the scan chains, ``ID`` and the resets'
rule: no order at power-up. A chip built with the derivative's LEF, pins
and clock insertion takes the 1.0 GHz revision without change, apart from
its timing views and GDS. Its power on the bench's workload at 1.0 GHz
stands in the README's table; the SRAM power that the grid carries stays
32 mW.
