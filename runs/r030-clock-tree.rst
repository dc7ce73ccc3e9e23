Clock tree evened out on the routed wires
==========================================

The layouts of run repair-1 failed the project's clock tree check: register
skew at FF was 28.5 ps in the base and its 1.0 GHz and 1.1 GHz revisions,
27.6 ps in the tolerance revision, 25.7 ps in the low-power revisions and
21.3 ps in the 16-disparity derivative, against the specification's bound
of 19 ps, and the 1.1 GHz revision's insertion delay was 378.8 ps at SS
against 363.6 ps. Run clock-tree-1 finds the cause, mends it in the
routing stage and lays every configuration out again (commits adfdcc8 and
5e48c10).

Cause
-----

The base's tree was measured twice at FF, with the early arrivals of
core_clk's registers: at the tree stage on the placement's wire estimates,
and after routing on the extracted wires (``route.spef``):

.. list-table::
   :header-rows: 1

   * - Branch below the third level
     - Registers
     - At the tree stage (ps)
     - Routed (ps)
     - Change (ps)
   * - east, ungated (WTA)
     - 5,842
     - 223.1
     - 197.0
     - -26.1
   * - east, behind the array clock gate
     - 4,707
     - 225.6
     - 202.6
     - -23.0
   * - west, with the fill unit's gate
     - 1,501
     - 228.5
     - 216.4
     - -12.1
   * - far west, ungated
     - 688
     - 230.8
     - 217.3
     - -13.5

The tree builder had balanced the tree to 7.2 ps on its estimates, and the
estimate alone spread the registers over 14.5 ps at FF. Routed, every
branch came earlier, the eastern ones about twice as much as the western
ones. The routed clock nets carry 0.13 fF/um, against the 0.17 and
0.19 fF/um that the estimates take for M5 and M4, so a branch gains the
more, the more of its delay lies in wire: the ungated east has eight
stages where the western branches have nine, among them the fill unit's
clock gate. At the split below the second level the eastern nets took 27.6 ps
routed against 33.1 estimated, and the western ones 38 against 34 to 36.
The spread grew to 26.8 ps of early arrivals at FF and 35 ps at SS, with
the fill unit's gated branch last at both corners. Release 1.8's tree,
from the same flow on the netlist before the RTL repair, had met the bound
(run release-1.8).

Attempts
--------

Each attempt was judged on the routed base with the router's extraction,
which gives the same arrivals as sign-off's within 0.1 ps.

1. **Price the clock wires at their routed values.** ``set_wire_rc
   -clock`` with the routed capacitance left the tree unchanged: the tree
   builder prices the wires on the clock layers' values. With M4 and M5
   at their routed capacitance for the tree alone, the tree came 80 ps
   shallower (insertion 313 to 329 ps on its estimate, 312 ps at SS
   routed), but its routed registers spread over 33.2 ps at FF, with the
   register port's leaf 10 ps after the rest.
2. **No non-default rule on the trunk.** Only 8 trunk nets carry one, and
   the routed spread at FF fell only from 26.8 to 23.6 ps.
3. **The router's own evening of a routed tree** (``repair_clock_tree
   -no_timing``, rerouting and extracting in each round): 26.8 to 22.5 ps at
   FF and 35 to 20 ps at SS, with the latest arrival at SS 7 ps later.
   With attempt 1 beneath it, 30.8 ps at FF.
4. **Flavours on the routed tree, from the root down** (kept). Each clock
   buffer or gate whose registers all come late takes the next faster
   threshold flavour, one whose registers all come early the next slower
   one, and one whose registers span both leaves the choice to the cells
   below it. Flavours share a footprint, so no wire moves. A first version
   judged only the arrivals at FF and spread the registers over 64 ps at
   SS, since a flavour step moves the arrivals about three times as far
   at SS as at FF (2.1 to 2.6 ps faster and 3.0 to 5.5 ps slower at FF,
   5.8 to 9.2 and 9.8 to 15.1 ps at SS). The kept version watches both
   corners, and a second version took the latest register ahead of four
   SRAM pins at SS, which the specification forbids, so branches that
   clock SRAMs alone now take faster flavours while their pins come near
   the latest register, and no pass may take the latest register before
   an SRAM pin.

The low-power tree needed more: its volume slots' request registers,
behind SRAM gates of the fastest flavour, come last at FF and among the
first at SS, so no flavour below those gates brings them in. With the
base's settings its registers kept 17.9 ps of skew at FF. The low-power
revisions and the derivative run the slower passes first, let the
registers spread over 50 ps at SS (late arrivals, some 45 ps midway) and
let the latest late arrival at SS rise to 380 ps, which gave 15.7 ps.

The stage is ``flow/clock_even.tcl``, run from ``flow/route.tcl`` after the
extraction and ahead of the routed hold repair; its settings are in
``flow/settings.tcl`` and ``flow/low_power/settings.tcl``. It replaces the
leaf-window pass that the compact derivative and the low-power revision
had used.

Results
-------

All ten configurations were laid out again at commit 5e48c10 with
``THREADS=8`` (the base with its three ECO revisions, the compact
derivative with its power-up fix, the low-power revision with its 1.0 GHz
revision, the derivative with its 1.0 GHz revision). The stage gave 245
clock cells another flavour in the base, 205 in the compact derivative, 264
in the low-power revision and 327 in the derivative, and the routed hold
repair then added 231, 276, 132 and 142 cells.

``make clock-tree`` on sign-off's parasitics of the recording runs below
(``CLOCK_TREE_LAYOUTS`` naming their folders), and a recording run of the
figure-giving checks (bench, placement, constraints, exceptions, slack,
power, size and routing) for each configuration, which wrote its rows in
``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Skew at FF, repair-1 (ps)
     - Skew SS / TT / FF (ps)
     - Insertion at SS (bound)
     - Setup at SS, repair-1 / now (ps)
     - Hold at FF, repair-1 / now (ps)
     - Power, repair-1 / now (mW)
   * - ``sgm``
     - 28.5
     - 23.5 / 13.4 / 15.6
     - 348.2 (416.6)
     - +108.3 / +96.3
     - +1.8 / +0.3
     - 112.12 / 112.38
   * - ``sgm_ghz``
     - 28.5
     - 23.5 / 13.4 / 15.7
     - 348.2 (400.0)
     - +66.7 / +54.4
     - +2.4 / +1.4
     - 115.09 / 115.37
   * - ``sgm_1100``
     - 28.5
     - 23.5 / 13.4 / 15.7
     - 348.2 (363.6)
     - +6.3 / +5.3
     - +2.4 / +2.3
     - 122.31 / 122.62
   * - ``sgm_tolerance``
     - 27.6
     - 25.8 / 13.4 / 15.0
     - 350.6 (416.6)
     - +0.8 / +2.6
     - +2.4 / +1.4
     - 112.15 / 112.41
   * - ``sgm_compact``
     - 17.6
     - 34.8 / 14.2 / 9.2
     - 313.1 (416.6)
     - +153.2 / +149.5
     - +1.7 / +1.4
     - 112.54 / 112.76
   * - ``sgm_compact_reset``
     - 17.6
     - 34.8 / 14.2 / 9.2
     - 313.1 (416.6)
     - +153.2 / +149.5
     - +1.7 / +1.4
     - 112.54 / 112.76
   * - ``sgm_low_power``
     - 25.7
     - 39.1 / 15.9 / 15.7
     - 351.3 (416.6)
     - +140.7 / +145.8
     - +1.6 / +1.2
     - 94.08 / 94.27
   * - ``sgm_low_power_ghz``
     - 25.7
     - 39.1 / 15.9 / 15.6
     - 351.3 (400.0)
     - +111.4 / +117.9
     - +3.0 / +2.2
     - 96.30 / 96.49
   * - ``sgm_d16``
     - 21.3
     - 40.0 / 17.4 / 8.5
     - 348.1 (416.6)
     - +171.4 / +163.7
     - +0.7 / +1.3
     - 74.45 / 74.56
   * - ``sgm_d16_ghz``
     - not measured
     - 40.0 / 17.4 / 8.5
     - 348.1 (400.0)
     - +129.8 / +122.1
     - +2.1 / +2.5
     - 76.13 / 76.24

Skew is the register skew, midway between early and late arrivals, in the
functional mode; the scan shift mode gives the same. Every SRAM pin comes
before the latest register at every corner. Hold at FF is thinner in the
base (+0.3 ps) than before. The low-power recording run was made twice:
the first ran the routing check out of memory beside three other runs
(``openroad exited with -9``), and the second, alone, passed.

.. figure:: pictures/clock-tree-1-sgm.png
   :width: 480

   The routed base of run clock-tree-1.
