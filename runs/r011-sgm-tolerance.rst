Check-tolerance revision: functional ECO at 960 MHz
===================================================

Run tolerance-1, commit fc4b7fd: the logic stage ``eco/sgm_tolerance.tcl``
and the timing steps ``eco/sgm_tolerance_timing.tcl`` on the routed
database of the 960 MHz base (the layout of run closure-1, rebuilt
unchanged), and the whole sign-off of the revision with ``--record``. The
revision ``sgm_tolerance`` makes the left-right check's tolerance T a
register field, ``CHECK`` at 0x20, and runs ``core_clk`` at 1041.6 ps with
the base's pins, outline, grid and clock tree.

Changed cones
-------------

The patched RTL (``eco/sgm_tolerance_rtl.patch``) was synthesized with the
base's script and settings, and ``scripts/eco_cones.py`` compared the two
synthesized netlists register by register. It simulates both, and the
routed base, from the same 16,384 random values at the ports, register and
SRAM outputs, and compares the next state of every register, every SRAM
input and every output port. Synthesis drew many cells anew (the patched
netlist has 47,662 cells against 47,715), but only these 14 inputs differ:

.. code-block:: text

   new      u_regs.check_register[0]$_SDFFE_PP1P_/D
   new      u_regs.check_register[1]$_SDFFE_PP0P_/D
   changed  u_regs.read_hold[0]$_DFFE_PP_/D     (read of CHECK)
   changed  u_regs.read_hold[1]$_DFFE_PP_/D     (read of CHECK)
   changed  u_regs.read_hold[8]$_DFFE_PP_/D     (ID revision 0x02)
   changed  u_regs.read_hold[9]$_DFFE_PP_/D     (ID revision 0x02)
   changed  u_wta.output_beat[14, 29, ... 119]  (the eight consistent bits)

This is what the plan expected: the two T flip-flops, the eight consistent
bits of the output beat and four read-data bits. The routed base matched
its synthesized netlist at every register, SRAM and port input but the
scan outputs, which synthesis ties low. Each changed cone was cut where it
meets a signal that the routed base already has, so the patch takes 312
base signals and adds 381 cells (2 of them registers, 32 full adders for
the difference of the two winners), and 331 base cells are read only by
the old cones.

Logic stage
-----------

The stage reads the routed base, adds the cells, rewires the twelve
changed register inputs, and sweeps the cells that nothing reads any more.
The new flip-flops become scan flip-flops on ``clknet_leaf_57_core_clk``,
an ungated leaf (151 of the core clock's leaves are ungated) among the
winner-take-all unit's registers, which their readers pull toward. Each
joins one of the two shortest core chains, so chains 2 and 3 grow from
1,819 to 1,820 flops, as chains 0 and 1 are. Only the new cells were
placed, and only the changed nets, the clock leaf among them, were routed:

.. code-block:: text

   Patch: 381 cells to add, 12 register inputs to rewire
   Sweep: 332 cells removed that only the old cones read
   Clock: 151 ungated leaves of core_clk, clknet_leaf_22_core_clk among them
   Placement: 381 cells placed, at most 29.0 um from their aim; 479267 fill cells taken out
   Routing: 755 nets, 0 violations
   Timing after the logic ECO, func_ss: setup -475.8 ps, hold 11.1 ps
   Timing after the logic ECO, func_ff: setup 290.1 ps, hold 1.9 ps

Nine ends missed setup at SS, all in the new logic: the eight consistent
bits (``u_wta.read_pixels[][] -> u_wta.output_beat[]``, -475.8 ps at worst)
and the read of ``CHECK`` (-55.0 ps). The consistent bit's path runs from
the beat's winners through the base's selection of the right winner into
the new subtraction, a chain of four full adders and the compare with T, 19
cells of the kit's slowest flavour after the register.

Two other cuts were tried on the same stage before this one and dropped.
Taking only register outputs from the base added 791 cells and removed
614, and missed by 571.2 ps, because the patched netlist's own logic was
no faster once placed. Taking a base signal only where its logic depth was
no greater than the patched netlist's added 590 and removed 466, and missed
by 546.4 ps. Both changed more cells for no gain in slack, so the stage
takes every signal that the base has, and the timing steps repair the rest.
A form of the compare from equalities with d - k and d + k, in place of the
subtraction, was also synthesized and missed by 634.0 ps, because the
extra loads slowed the base's selection. The RTL keeps the subtraction.

Timing steps
------------

The timing steps of the two timing ECOs then ran from the stage's layout
at 1041.6 ps. 413 cone swaps took setup from -475.8 to -132.9 ps, on 214
of the new cells and 199 flavour steps of 145 base cells. The router's
flavour swaps reached -47.0 ps, sizing -7.9 ps, and buffering +35.4 ps,
with 265 buffers on the consistent bits' paths. Hold repair added 58 hold
buffers. The nets of every placed or moved cell were routed again:

.. code-block:: text

   Changed cells: 323 added, 0 removed, 53 resized, 296 swapped, 24 moved; listed in build/eco-tolerance/sgm_tolerance_changes.txt
   Timing on extracted wires, func_ss: setup 31.3 ps, hold 11.6 ps
   Timing on extracted wires, func_ff: setup 318.1 ps, hold 2.9 ps
   ECO checks: 0 antenna violations, 0 routing violations

The worst setup path through the new logic at SS, on the flow's timing
with sign-off's extraction, ends on the consistent bit of pixel 6:

.. code-block:: text

   Startpoint: u_wta.read_pixels[6][4]$_DFFE_PP_
   Endpoint: u_wta.output_beat[104]$_DFFE_PP_
     122.9  486.7 ^ u_wta.read_pixels[6][4]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
      56.6  845.7 ^ eco_tolerance.u_wta._17209_/CON (FAx1_ASAP7_75t_SL)
      63.3  965.2 ^ eco_tolerance.u_wta._17217_/CON (FAx1_ASAP7_75t_SL)
      25.1 1284.7 ^ eco_tolerance.u_wta._17233_/Y (OAI22x1_ASAP7_75t_SL)
            31.3   slack (MET)

The worst hold path at FF through the new logic is the scan hop into
``u_regs.check_register[1]`` from the chain flop before it, at +15.5 ps.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold FF (ps)
     - Cells changed against the base
   * - Routed base at 1041.6 ps
     - +113.1
     - +1.4
     - 0
   * - After the logic stage
     - -475.8
     - +1.9
     - 381 added, 332 removed
   * - After the timing steps
     - +31.3
     - +2.9
     - 1,214 (2.30%)

``scripts/eco_changes.py`` counts the changes against the routed base:

.. code-block:: text

   added                704    1.34%
   removed              332    0.63%
   resized               32    0.06%
   re-flavoured         145    0.27%
   moved                 16    0.03%
   changed             1214    2.30%
   eco_changes: passed, 2.30% of the standard cells changed, under 3.0%

.. image:: pictures/sgm_tolerance_changes.png
   :width: 640

The changed cells (``scripts/layout_picture.py --changes``): added cells in
red, most of them in the winner-take-all unit north of the middle and along
the way to the register port on the west edge, flavour swaps in blue,
resized cells in orange and moved cells in green, and hold buffers at the
SRAM inputs. ``pictures/sgm_tolerance.png`` is the routed layout.

Sign-off
--------

The revision's sign-off (``signoff run signoff/sgm_tolerance.toml
--record``) reads the revision's own ``design.json`` in the patched copy,
so its RTL check, bench, coverage, gate-level runs and mutants run on the
patched sources, and its equivalence check compares the layout with the
patched RTL's synthesized netlist. The first run failed one check:

.. code-block:: text

   FAIL  gatesim      13 of 24 items passed, 468 s
         fail synth/test=registers,seed=1: fails from seed2: BENCH FAIL: op 5: read 0c gave 16fc00bb, expected 76543210

Eleven of the twelve runs failed on the synthesized netlist from one random
start state, and passed from the other three and on the final netlist. In
that start state the register side's request flip-flop powers up high, the
core leaves reset after 10 edges while the register reset has not yet
passed its synchronizer, and the core serves the request as an access with
the power-up address, write flag and data. The same start state passed
every run once the testbench released the core 5 ``reg_clk`` edges after
the register reset went low (a scratch copy of the testbench, all twelve
runs). This is in the frozen RTL of every revision, and no earlier run's
start states happened to hit it. The interface description now gives the
order at power-up, the testbench follows it (commit e419cec), and the
design review lists the finding as P1. The second run passed:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 139 s
   PASS  slack        36 of 36 items passed, 153 s
   PASS  frozen       6 of 6 items passed, 203 s
         note: clock_tree: frozen.except allows 2 changes
   PASS  bench        16 of 16 items passed, 259 s
   PASS  coverage     3 of 3 items passed, 367 s
   PASS  gatesim      24 of 24 items passed, 536 s
   PASS  ir           2 of 2 items passed, 642 s
   PASS  drc          3 of 3 items passed, 757 s
   PASS  mutants      2 of 2 items passed, 778 s
   SIGNOFF PASS sgm_tolerance: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off
   * - Setup slack, SS, functional
     - +34.7 ps
   * - Hold slack, FF
     - +2.2 ps
   * - Power on the bench's workload, TT
     - 111.9 mW (estimate)
   * - Static drop, worst rail
     - 1.07%, 7.5 mV (estimate)
   * - Mutants caught
     - 100% of all, 95% in control logic (the known survivor)
   * - Coverage
     - 100% of lines and branches
   * - Changes against the base (frozen check)
     - 704 added, 332 removed, 177 resized or swapped, 16 moved, 1,727
       nets with new wires

The frozen check allows exactly the two new flip-flops on the clock tree.
``make clock-tree`` on the revision's layout passes every bound. The two new
sinks arrive at 218.4 and 216.1 ps at FF, inside the base's register spread
of 201.4 to 219.7 ps, and the FF skew of the registers is 18.6 ps against
the bound of 19 ps (18.3 ps in the base, where a sink of the array's gated
tree now arrives 0.4 ps later).

The revision's own checks (``make own-checks-tolerance``) passed: 2.30% of
the standard cells changed, the project's equivalence proof of the layout's
netlist against the patched RTL, the scan shift through all eight chains on
the revision's own chain list (chains of 1,820, 1,820, 1,820, 1,820, 1,819,
1,819, 1,819 and 78 flops), SLVT at 1.2%, the floorplan and scan targets,
and the four-state reset test on the patched RTL. That test first failed
on the base's testbench, which expects revision 0x01 in ``ID``. The tests
patch now gives the revision's copy the new revision byte.

The 1.1 GHz power
-----------------

The testbench now steps time in femtoseconds, so the 1.1 GHz revision's
workload runs at 909.1 ps instead of 910 ps. Its power was measured again
with ``signoff run signoff/sgm_1100.toml --only power --record``, on the
layout of run eco1100-1: 121.97 mW against 121.88 mW, which
``runs/signoff.csv`` now holds. The base's sign-off with the extended
testbench gave 111.81 mW against 111.80 mW, now that its workload runs at
1041.6 ps instead of 1042 ps, within the record check's 2%.

Not run
-------

The cases at 32 disparities were generated but run only in a scratch build
with the top parameter set to 32. The revision's ``registers`` run writes
0xFFFF_FFFD where the base's writes all ones to 0x20, as the verification
page explains.
